Top-level microarchitecture
===========================

``eru_top`` is everything of the unit except the slices: the hub at the west
end, the trunk with a bus stop beside each slice, and the corner station where
the trunk turns north. The interface specification (doc/interface.rst) gives
the behaviour and the design specification (doc/specification.rst) the
partition. This document gives the cycle-level design of the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``eru_hub``
     - reset synchronizers and reset stages, drain counter, port gate
   * - ``eru_hub_port``
     - two-entry command buffer of one port, with the decode of its head
   * - ``eru_hub_arbiter``
     - four-way round robin, used per slice and for the DESC pointer
   * - ``eru_hub_dispatch``
     - credits, arbitration, DESC grant, rejection, lane registers
   * - ``eru_hub_return``
     - return port registers and the returns of rejected LOADs
   * - ``eru_hub_errors``
     - sticky ERR_STATUS bits
   * - ``eru_hub_copier``
     - core side of the clock crossing: table copier and write handling
   * - ``eru_ahb_regs``
     - fabric side: AHB-Lite slave, master table, epoch
   * - ``eru_stop``
     - lane tap into the slice, return insert, return buffer, hold
   * - ``eru_corner``
     - one register on every trunk line
   * - ``eru_reset_pipe``
     - reset stages, cleared at once and released one a cycle, with the
       assertion behind the SDC's multicycle on the release

Hub
---

Command ports
~~~~~~~~~~~~~

Each port has a two-entry buffer, so ``cmdN_ready`` is a flop. It is high in
the next cycle when the buffer will then hold at most one command and the
ports are open. The ports are open when the fabric domain is out of reset
(seen through its reset synchronizer and a second synchronizer,
``fabric_live``), the drain window has passed and the full table copy is
done. A fabric reset therefore closes the ports at a ``clk`` edge, the third
rising edge after ``hresetn`` falls or the fourth if it falls just at an
edge, so within four ``clk`` cycles. We keep the fabric reset off the ready
flop's clear because the cores run on through it. A ready that fell between
edges could reach a core's register in time and the port's push too late,
and the core would then count a command that the port never holds. The
ready flop is cleared asynchronously by the synchronized core reset alone,
so a core reset closes the ports at once, which is safe because it abandons
every command in flight. A fabric reset leaves the buffer's contents alone,
and they are dispatched as usual. A command is decoded on its way in, so
the buffer head offers its slice field ``e[5:3]``, whether it is a DESC,
whether it is a LOAD, and whether the hub rejects it.

Dispatch
~~~~~~~~

Each slice has a credit counter (8 after reset) and a round-robin arbiter
over the four port heads that address it. Lane ``p`` carries port ``p``'s
commands only, and a port's head goes to one slice, so a lane is never
granted twice in a cycle and each port keeps its order to each slice. A
slice is granted at most one lane a cycle. The arbiter's pointer moves past
the port it granted.

A lane is ``{select[SLICES-1:0], data[127:0]}``. The select is one-hot per
slice and registered with the data, so a lane with no select bit set is empty
and a DESC or table copy sets every bit. It takes the place of the
specification's ``{valid, dest[3:0]}``, which a stop had to compare with its
own number in the cycle of use (see Command tap). For example, port 2's LOAD to
slice 5 leaves the hub with only ``select[5]`` set on lane 2. The hub writes
the issuing port into bits [97:96] of the data, which are reserved at the
ports, because the slice sees one command input and needs the port for the
return mask. A DESC keeps its own bits [97:96], which are bits 33:32 of its
base; it makes no return, so the slice does not need its port.

A DESC needs a credit in every slice at once. While no DESC is selected, a
single rotating pointer picks one of the port heads that hold a DESC. From
then on, a slice is granted to other commands only while it holds two
credits or more, so each slice keeps one credit as it comes back. When every
slice holds a credit, the DESC goes out on its own lane with every select bit
set, as the only valid lane of the cycle, and every counter drops by one. A slice always
frees its FIFO in time, so the DESC cannot wait forever.

Rejected commands
~~~~~~~~~~~~~~~~~

The hub rejects opcode 15 from a port, and any other command but a DESC whose
slice field is ``SLICES`` or more. A rejected command leaves its port without
a lane or credit and sets the bad-command bit of its slice number, bit
``4 e[5:3] + 2`` of ERR_STATUS. A rejected LOAD also waits in a one-entry
slot of its port until the return lane of that port brings an empty slot to
the hub, and is then returned with status 2, its tag and data 0. While the
slot is full the port's next rejected LOAD waits at the port. After 8 cycles
of waiting the hub raises hold on that lane, as a stop does.

Return ports
~~~~~~~~~~~~

Each return lane arrives from the nearest stop and is registered onto
``retN_valid`` and ``retN_data``. The valid flops are cleared asynchronously
by the synchronized core reset, so no return shows while ``rst_n`` is low. Every stop leaves zero data in an empty
slot, so the hub adds a rejected return with an OR on the status and tag bits
alone, and the 64 data bits go to their register with no logic.

Table copier and clock crossing
-------------------------------

The fabric domain (``eru_ahb_regs``) holds the 32-entry master table, the
epoch and the AHB-Lite slave. The core domain (``eru_hub_copier``) holds the
copier, and ``eru_hub_errors`` holds the sticky bits. Every level signal that
crosses goes through an ``eru_sync``; the table, the epoch and the write
address and data are held still on their side while the handshake allows the
other side to read them directly.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``copy_request``
     - core
     - a full copy is wanted
   * - ``copy_grant``
     - fabric
     - table and epoch are held still
   * - ``write_request``
     - fabric
     - a table write or ERR_STATUS clear is held for the core
   * - ``write_done``
     - core
     - the write is applied in every slice, or the bits are cleared
   * - ``restart``
     - core
     - high from a core reset until the copy that follows it is done
   * - ``ports_blocked``
     - core
     - STATUS bit 1
   * - ``error_status[31:0]``
     - core
     - sticky bits, one synchronizer per bit

Full copy
~~~~~~~~~

Either reset sets ``need_copy`` in the core domain. The copier raises
``copy_request`` once ``copy_grant`` is seen low, and the fabric domain grants
it when no write is waiting or in flight. The copier then reads entry ``i``
and the epoch into its copy register in cycle ``i`` and sends it on lane 0 in
the next, so the 32 words go out in 32 consecutive cycles. A copy word has
opcode 15, the epoch in bit 123, the index in [36:32] and the entry in
[27:0]; it goes to all slices (every select bit), takes lane 0 ahead of every
command, needs no credit and is the only valid lane of its cycle. Its slice
applies it at its input register. The last word reaches that register three
cycles after it sits in the copy register in slices 0 to 3 (lane register,
stop station, input register) and in slices 6 and 7 (lane register, corner
station, input register), and four cycles after in slices 4 and 5, whose
commands pass the corner station and a stop station. The copier waits those
four cycles and then clears ``need_copy`` and ``restart``, drops the request,
and waits for the grant to fall. Commands left in the port
buffers from before a fabric reset are still granted during the copy, as
commands taken before a table change may use either entry.

Table writes and ERR_STATUS clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave takes the address phase, inserts wait states, captures
HWDATA and raises ``write_request`` once no copy is granted and the previous
``write_done`` has fallen. The core side starts a write only while no copy
is being sent. A table write becomes one copy word on lane 0, with the same
four-cycle settle, and then ``write_done``. A clear of ERR_STATUS clears the
bits in one cycle and then raises ``write_done``. On ``write_done`` the fabric
side writes the master entry, drops the request and completes the transfer
with OKAY. A new write waits until ``write_done`` has fallen.

Without contention a table write took 6 wait states in the smoke simulation.

Resets in the crossing
~~~~~~~~~~~~~~~~~~~~~~

A core reset sets ``restart``. When the fabric domain sees it rise, it
toggles the epoch and ends a pending table or ERR_STATUS write with ERROR,
leaving the master table as it was. While it sees ``restart`` high, every
table or ERR_STATUS write ends with ERROR at once. The core side's request,
done and copier state are cleared by the core reset, so both handshakes
restart from idle.

A fabric reset clears the master table, the epoch, the grant and the write
request at once. The core domain sees it through its reset synchronizer,
drops its copy request and write done, shuts the ports and sets
``need_copy``. ``restart`` is not touched by a fabric reset.

A fabric reset clears the fabric side's handshake synchronizers (request,
done and restart) to 0 and sets the synchronizer of ``ports_blocked`` to 1.
The synchronizers of ``error_status`` have no reset and follow the sticky
bits through it, so the first reads after a fabric reset return ERR_STATUS
as the core domain holds it and STATUS bit 1 set while the ports are closed.
Since the restart synchronizer starts at 0, if the core domain has not
finished the copy after a core reset when ``hresetn`` rises, the fabric
domain sees ``restart`` rise and toggles the cleared epoch to 1. Both resets
together therefore leave the epoch at 1, unless the core domain finishes its
copy while the fabric is still in reset, which it cannot do because the copy
needs the grant.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave decodes all 32 address bits. It takes word transfers (HSIZE 2,
HADDR[1:0] 0) to the map of the interface specification. Reads of TABLE,
ERR_STATUS, STATUS and CONFIG complete with no wait state, with HRDATA
registered at the end of the address phase. Writes to TABLE and ERR_STATUS
go through the handshake above. Every other transfer, writes to STATUS and
CONFIG included, gets the two-cycle ERROR response. HTRANS[0] is ignored.
The bus state, the grant, the write request and the epoch are reset by
``hresetn`` directly, so a transfer is taken in the first cycle after it
rises. The write address and data have no reset and change only when a
write is taken, because the core side sees the request fall only two
``clk`` edges after a fabric reset and may start the write until then.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - read of a register in the map
     - OKAY, no wait state
   * - write of TABLE or ERR_STATUS
     - OKAY after ``write_done``
   * - write of TABLE or ERR_STATUS while ``restart`` is seen, or when it
       rises during the wait
     - ERROR, nothing changes
   * - any other address or size, writes of STATUS or CONFIG
     - ERROR

Error status
~~~~~~~~~~~~

The slices' ``err_event`` lines come to the hub over the trunk (through the
corner station for the vertical arm) and are registered at the hub end. A
bit of the sticky register is set by its event or by a rejection in the hub,
and cleared by the core reset or a clear from the fabric. A set and a clear in
the same cycle leave the bit set. A fault reaches the sticky bits 2 ``clk``
cycles after the slice's pulse (3 for slices 4 and up), and HRDATA at most
3 ``hclk`` cycles later (two synchronizer stages and the read register).

Bus stops
---------

Command tap
~~~~~~~~~~~

A stop passes to the slice the lane whose select bit for its slice is set,
through an AND-OR of the four lanes' data and selects. The selects come from
registers (the hub's lane registers for slices 0 to 3, the corner station for
the rest), so the only logic between the trunk and the stop's output is the
select's fan-out to 129 gates and the AND-OR. The stops of slices 0 to 5
register that output (``slice_cmd_valid`` and ``slice_cmd_data``) before the
slice pins, a command station that adds a cycle, so the trunk segment ends at
a top register rather than at the slice's input register, whose clock arrives
about 140 ps earlier. The stops of slices 6 and 7 pass the lane to the slice
without a register. The valid bit of a command station is cleared with the
slice's reset, and its data register has no reset. The hub sends at most one
lane to a slice a cycle, which assertions in the hub's dispatch and in the
stop check.

Return insert
~~~~~~~~~~~~~

A return lane is ``{valid, status[1:0], tag[5:0], data[63:0]}`` and runs from
the far end of the trunk to the hub, registered by the stop of slice 6, the
corner station and the hub. At each stop it passes one gate per bit:

- ``valid_out = valid_in | want``
- ``word_out = word_in | (own_word & ~valid_in)``

where ``want`` is the stop's wish to insert into that lane and ``own_word`` is
zero unless it wants. Every stop thus leaves zero data in an empty slot, and
the far end of the trunk starts with zeros. This invariant lets the data pass
through an OR instead of a mux whose select is the late ``valid_in``; an
assertion in ``eru_hub_return`` checks it.

The stop of slice 6 registers the four lanes after its own insert, a return
station, so that the segment into the corner station starts at a top register
instead of at slice 7's pins two stops away. The station clears its valid and
word bits together with the slice's reset, so the lanes hold zeros in reset
and in the first cycle after it. A slot that stops 6 and 7 leave free for a
held lane reaches stop 5 one cycle later than before. Hold only keeps a
waiting stop from starving, so the extra cycle changes no bound.

The stop inserts a return into every lane of its port mask that is empty and
not held, all in one cycle when they are free and the rest later. Its
two-entry buffer keeps the masks of the head entry and of the one behind it
in their own registers, so ``want`` is one gate from a flop. The words stay
in two slots. While the buffer is empty, the head is the slice's return
output itself, so a return that finds its lanes free costs no cycle. What is
left of it is written into the buffer. The stop pulses ``ret_credit`` (a flop)
in the cycle after an entry has gone into all its lanes. Since the slice has
two credits, the buffer never overflows.

Hold
~~~~

A head entry that has stayed in the buffer for 8 cycles raises hold on the
lanes it still needs. Hold runs outward, against the lanes' flow, and each
stop registers the hold it receives, then passes on the OR of that and its
own. A stop does not insert into a lane that it sees held, so the slot that a
nearer stop is waiting for reaches it empty. The hub raises hold in the same
way for a rejected LOAD that has waited 8 cycles.

Corner station
--------------

The corner station registers every line of the trunk once between the arms:
the four command lanes with the far slices' select bits and the hold lines
outward, the four return lanes and the vertical slices' credit and error lines
inward, and a reset stage. Its select and valid bits have no reset. Every
source of the station is itself held in reset for longer than the cycle it
takes to flush.

Resets
------

``rst_n`` is synchronized once, by ``eru_reset_sync`` in the hub (two
stages). Its output clears every reset stage of the unit at once, so every
slice sees its reset asserted in the same moment as ``rst_n`` falls, and the
release travels through registers. The hub and every stop and slice pin
have three stages after the synchronizer, so they leave reset in the same
cycle, five ``clk`` edges after ``rst_n`` rises. ``link_rst_n`` has a fourth
stage and rises at the sixth edge, in the same cycle as the slices' own
logic.

.. list-table::
   :header-rows: 1

   * - Destination
     - Stages after the synchronizer
   * - hub control
     - hub trunk stage, two hub stages
   * - ``link_rst_n``
     - hub trunk stage, two hub stages, link stage
   * - slices 0 to 3 and their stops
     - hub trunk stage, two stop stages
   * - corner station (vertical arm)
     - hub trunk stage, corner stage
   * - slices 4 and up and their stops
     - hub trunk stage, corner stage, stop stage

Only the hub's trunk stage has a high input when the clear is released. A
later stage still has a low input then, so the clear net to the stops and the
corner needs no recovery margin to work, and the SDC gives that release two
cycles. An assertion in ``eru_reset_pipe`` checks the low input at the first
edge after every release, in every stage but the trunk stage (parameter
``INPUT_HIGH``), so each bench run proves the condition again. Set on the wrong
stage, it fails at the first release in every run.

The far stops' stages are fed from the corner's stage, whose output is still low
at the second edge after the release as well, so the SDC gives their release
three cycles. The clear crosses both arms to reach them, about 1 mm, and with
two cycles it missed recovery by 67.4 ps on run 17. Two assertions in
``eru_top`` check the corner's output at the first two edges after every
release. Pointed at the near stops' input instead, the second one fails at the
first release. In test mode
``eru_reset_sync`` passes the pin through, so scan controls every reset.

The slice registers its ``rst_n`` once more inside, so its own logic leaves
reset one cycle after its pin, at the sixth edge, together with
``link_rst_n``. Every slice does the same, so they still leave reset
together, and the router's side is out of reset before the first response
credit.

``hresetn`` is used directly as the asynchronous reset of the fabric side's
control flops. The core domain sees it through a second ``eru_reset_sync``.

The hub and the slices use the delayed reset synchronously. After it ends,
the drain counter runs for 1,024 cycles while the copier fetches the table,
and the ports open when both are done. In the smoke simulation the ports
opened 1,036 cycles after ``rst_n`` rose.

Latency
-------

Without contention, counting registers from the port's buffer to
``retN_valid``:

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Cycles (bound)
   * - LOAD, slices 0 to 3
     - port, lane, stop, slice input, slice (3), hub return
     - 8 (10)
   * - LOAD, slices 4 and 5
     - port, lane, corner, stop, slice input, slice (3), corner, hub return
     - 10 (10)
   * - LOAD, slices 6 and 7
     - port, lane, corner, slice input, slice (3), stop 6, corner, hub return
     - 10 (10)
   * - GET response to a waiting reader, slices 0 to 3
     - slice link input, slice (2), hub return
     - 4 (7)
   * - GET response to a waiting reader, slices 4 and 5
     - slice link input, slice (2), corner, hub return
     - 5 (7)
   * - GET response to a waiting reader, slices 6 and 7
     - slice link input, slice (2), stop 6, corner, hub return
     - 6 (7)
   * - PUT acknowledgement to a waiting reader, slices 0 to 3
     - slice link input, slice (3), hub return
     - 5 (7)
   * - PUT acknowledgement to a waiting reader, slices 4 and 5
     - slice link input, slice (3), corner, hub return
     - 6 (7)
   * - PUT acknowledgement to a waiting reader, slices 6 and 7
     - slice link input, slice (3), stop 6, corner, hub return
     - 7 (7)

The acknowledgement spends one more cycle in the slice, which reads the
macro for the data that its readers get. The top-level testbench's latency
run measures these cycles: 8 for LOADs on slices 0 to 3 and 10 on slices 4
to 7, GET responses of 4, 5 and 6 cycles and acknowledgements of 5, 6 and 7.
Slices 4 to 7 take the whole LOAD bound, and the acknowledgements of slices
6 and 7 the whole fill bound.

Timing
------

The long segments are the lanes from the hub's lane registers to the command
stations of stops 0 to 3, and from the corner station to the stations of
stops 4 and 5 and to the input registers of slices 6 and 7. On the return
side they run from slice 7 through stop 7 to the return station in stop 6,
from there through stops 5 and 4 to the corner station, and from the corner
station through four stops to the hub's return registers. Their logic is kept
to the select's fan-out and the AND-OR on the command side and one gate a
stop on the return side. The stations were added after flat timing of the
routed top (run 21 of the top closure record) missed setup on these
segments. The figures below come from a first synthesis of the top, made
before them, with the slices as black boxes and RVT cells alone at SS. It met
690 ps with 20 ps uncertainty and a 5% late derate by its own wire estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (slices excluded)
     - 21,990
   * - registers
     - 5,696
   * - worst slack
     - +6.0 ps (hub: port buffer count through the arbitration)
   * - logic of the corner-to-hub return path
     - 417 ps, leaving 243 ps for about 600 um of trunk
   * - logic of the hub lane to the slice 3 input pin
     - 434 ps (in the run before the last changes to the lanes)

The trunk wire itself was not part of that run. At 40 to 50 ps per 100 um,
the return path from the corner station needs about 270 ps, so the stops'
insert gates and the hub's return registers need LVT or SLVT cells to close
that segment. The trunk repeaters are added in layout and are not in the
count.

The placed top, with the trunk's repeaters and the slices' routed views,
meets 690 ps at SS with 3 ps to spare (doc/floorplan.rst, Results). Its worst
segments are the return lanes into the corner station and the hub, and the
lane selects to slice 3, each within 40 ps of failing.

Scan
----

The top's ``scan_in`` and ``scan_out`` have 52 chains. Chains 0 to 23 enter
slice 0 and run out through slices 1, 2 and 3; chains 24 to 47 enter slice 4
and run out through the vertical arm. In the RTL the slices' chains are
connected in that order, and layout connects the last slice of each arm to
``scan_out``. The ports of those chain ends (``scan_out[0:47]`` and
``scan_in[24:47]``) stand on the die's east edge, level with the slice pins
that they are wired to, so that no scan wire runs the length of an arm. The
top's own flops take chains 48 to 51: the floorplan stage
swaps every flop for its scan twin, but for the 115 with an asynchronous clear
or in a synchronizer (reset stages, synchronizers and the AHB-Lite block's
bus state), and
placement stitches them by location and by clock, so that no chain changes
clock and none needs a lockup latch. On run 35, chains 48 to 50 hold 1,915
``clk`` flops each and chain 51 the 966 ``hclk`` flops of the AHB-Lite block, so the
constraints time the ends of chain 51 from ``hclk``. ``scan_en`` and
``test_mode`` each get a buffer tree from their port.

The master table clears on an ``hclk`` edge while ``hresetn`` is low, since no
scan flop has an asynchronous clear, so ``hclk`` must run during the fabric
reset (interface specification, AHB-Lite registers).

Timing exceptions
-----------------

Each multicycle path of the functional constraints stays inside ``clk``, and
each rests on the proof or the bench assertion below. The other exceptions
are between ``clk`` and ``hclk`` or from the asynchronous reset inputs.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Why it holds
   * - from ``scan_in`` to the first flop of each chain
     - setup 4 cycles, hold at the launch edge
     - Proof: the functional mode holds ``scan_en`` at 0, every scan flop's
       SE and every clock gate's SE are ``scan_en`` (the chain check follows
       each chain), and a scan flop takes SI only with SE high, so no flop
       captures these paths in this mode.
   * - from the last flop of each chain to ``scan_out``
     - setup 4 cycles, hold at the launch edge
     - Proof: ``scan_out`` is defined only in shift mode and no logic of the
       unit or of the system reads it in functional operation (interface
       specification, Top-level ports).
   * - from the hub's core reset synchronizer to the clears of the other reset
       stages
     - setup 2 cycles, removal at the release edge
     - Assertion: ``eru_reset_pipe`` checks in every bench run that each such
       stage sees a low input at the first edge after the clear is released,
       so its release may land up to the second edge.

Decisions on the specification
------------------------------

These points are not fixed by the interface or design specification, and the
top is built as follows:

- A lane carries a registered one-hot select per slice instead of ``valid``
  and ``dest[3:0]``, so that no stop decodes a destination in the cycle in
  which it uses the lane. The latencies are unchanged.
- The slave decodes the whole 32-bit address, and a write to STATUS or CONFIG
  is an ERROR.
- Table and ERR_STATUS writes end with ERROR from a core reset until the
  table copy that follows it is done, not only while the core domain is in
  reset.
- The epoch is 1 after both resets together (cleared, then toggled). A fabric
  reset loses the epoch's history, so after both resets a late response whose
  epoch happens to be 1 is not told apart.
- A rejected LOAD returns only when its lane brings an empty slot to the hub.
  Its latency is not bounded by the interface specification.
