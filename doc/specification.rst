Hawkesbury-ERU design specification
===================================

Hawkesbury-ERU is the E-register remote access unit of the node processor.
Four core clusters write commands into 4,096 memory-mapped E-registers, and
the unit turns them into single-word remote requests on eight network links
and fills the registers from the responses. Its ports and registers are
specified in doc/interface.rst. This document describes how it is built.

The scheme of external registers, address centrifuge and full/empty bits
follows "Synchronization and Communication in the T3E Multiprocessor"
(Scott, ASPLOS-VII), sections 3 to 5.

The unit is built in ASAP7 at 690 ps in two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Copies
   * - ``eru_slice``
     - 512 E-registers in four ``fakeregfile_128x64`` macros, full and error
       state, waiting-reader table, descriptor copy, vector address
       generator, centrifuge, translation table, outstanding table, outbound
       request queue, response buffer and return queue
     - ``SLICES`` (8)
   * - ``eru_top``
     - hub (port registers, command arbitration, AHB-Lite block, clock
       crossing, reset synchronizer), trunk, a bus stop beside each slice,
       corner station
     - 1

``SLICES`` is a parameter of ``eru_top`` with a range of 5 to 8. The
horizontal arm always holds four slices and the vertical arm the rest.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Drives
   * - ``clk``
     - 690 ps
     - 20 / 8 ps
     - everything but the AHB-Lite block
   * - ``hclk``
     - 1,667 ps
     - 50 / 8 ps
     - the AHB-Lite block in the hub
   * - ``clk`` and ``hclk`` in mode ``shift``
     - 10 ns
     - 50 / 8 ps
     - all scan chains

The modes are ``func`` and ``shift``. ``scan_en`` and ``test_mode`` are held
by case analysis in each. The network links run on ``clk`` because the
router abuts and shares it, so the slices have one clock and every crossing
sits in the hub.

``rst_n`` is synchronized once in the hub. The synchronized reset goes to
every slice, every stop, the corner station and ``link_rst_n`` through the
same number of registers, so that all of them leave reset in the same cycle.
Near slices get their extra stages in their stops. ``hresetn`` is used
directly by the AHB-Lite block, with recovery and removal checks. The core
domain sees it through a reset synchronizer.

Slice boundary
--------------

``eru_slice`` has one clock and no slice number. Every output comes from a
register and every input goes to a register, so each boundary path is a
wire with a known budget (doc/budgets.rst).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset from the hub, active low
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 128
     - Command, DESC or table copy from the slice's stop
   * - ``cmd_credit``
     - out
     - 1
     - One pulse for each command FIFO entry freed
   * - ``ret_valid``
     - out
     - 4
     - Port mask of a return
   * - ``ret_tag``
     - out
     - 24
     - LOAD tag for each port, port ``p`` in bits ``[6p +: 6]``
   * - ``ret_status``, ``ret_data``
     - out
     - 2, 64
     - Status and data, shared by the ports of the mask
   * - ``ret_credit``
     - in
     - 1
     - One pulse for each return buffer entry freed in the stop
   * - ``err_event``
     - out
     - 4
     - One-cycle pulses, one bit per fault class
   * - ``nreq_valid``, ``nreq_op``, ``nreq_data``, ``nreq_credit``
     - out, out, out, in
     - 1, 3, 192, 1
     - Request link
   * - ``nrsp_valid``, ``nrsp_data``, ``nrsp_credit``
     - in, in, out
     - 1, 96, 1
     - Response link
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 24, 24
     - Scan

The hub writes the number of the issuing port into bits [97:96] of every
command word other than a DESC that it sends to a slice. Those bits are
reserved at the unit's command ports, and the slice uses them to return a
LOAD on its own port. A DESC carries base bits there and needs no port. The
hub drops an opcode 15 from a port as a bad command, so only the table
copier sends that opcode to a slice.

A table copy is a command word with opcode 15 that the hub alone sends. It
uses no credit, never enters the command FIFO, and is applied at the slice's
input register, so it reaches every slice a fixed number of cycles after the
hub sends it.

.. list-table::
   :header-rows: 1

   * - Table copy bits
     - Field
   * - [127:124]
     - 15
   * - [123]
     - epoch
   * - [36:32]
     - entry index
   * - [27:0]
     - entry: ``valid``, ``node_base[15:0]``, ``limit[10:0]``

The return channel carries a port mask, so that one fill releases a waiting
reader on each port in the same cycle. The stop holds a two-entry return
buffer, and the slice holds two return credits after reset.

Slice budgets
-------------

A LOAD of a full register takes at most 3 cycles from the slice's command
input register to its return output register. A response takes at most 2
cycles from the link input register to the return output register. Two cases
may take longer, and the latency bounds allow for them: the acknowledgement
of a PUT with a waiting reader must read the macro and may take 4 cycles, and
a fill that releases more than one reader of one port releases them one per
cycle.

Top: hub, lanes, stops and corner station
-----------------------------------------

The hub at the west end registers the four command ports, arbitrates each
slice round-robin among the ports, keeps a credit counter for each slice
(8 after reset, one per FIFO entry), and drives four command lanes
``{select[7:0], data[127:0]}``. The select is one-hot per slice and
registered with the data, so a stop takes its lane with a plain AND-OR and
no compare. A lane carries only its own port's commands, so each port's
order to each slice is kept. The hub grants at most one lane to a slice in a
cycle, and a lane with every select bit set (a DESC or a table copy) is the
only valid lane in its cycle. The corner station registers the selects of
slices 4 to 7 again with the data.

A DESC needs a credit in every slice at once. While any lane has a DESC at
its head, the hub picks one DESC by a single rotating pointer, keeps each
slice's credit as it returns instead of granting it to other commands, and
sends the DESC when it holds all of them. The table copier has priority on
lane 0 for one cycle per entry and needs no credits.

A bus stop beside each slice takes the lane addressed to it into the slice.
It inserts the slice's returns, through its two-entry buffer, into the return
lanes of their ports when those slots are empty, all in one cycle when they
are free. A return lane is ``{valid, status[1:0], tag[5:0], data[63:0]}``. A
stop that has waited 8 cycles raises ``hold`` for that lane. Hold runs
against the lane's flow and keeps stops farther out from inserting. The hub
registers each return lane onto its return port.

Some stops hold a pipeline station. The stops of slices 0 to 5 register the
command that they hand their slice, after the lane tap, and the stop of slice 6
registers the four return lanes once slices 7 and 6 have inserted. The far
slices had one cycle to spare in the latency bounds, so slices 4 and 5 spend
it on their commands and slices 6 and 7 on their returns. A station's valid
bits are cleared with its slice's reset. The return station's words need no
clear, because nothing is inserted while stops 6 and 7 are in reset, so an
empty slot still carries zero data when the reset ends.

The trunk passes every stop: 4 command lanes (544 bits), 4 return lanes
(292), 8 command credits, 32 error lines and 4 hold lines. The corner station
registers all of it once where it turns north.

.. list-table::
   :header-rows: 1

   * - Path
     - Slices
     - Registers
     - Cycles
   * - LOAD of a full register
     - 0 to 3
     - port, hub lane, stop, slice input, slice (3), hub return
     - 8 of 10
   * - LOAD of a full register
     - 4 and 5
     - port, hub lane, corner, stop, slice input, slice (3), corner, hub return
     - 10 of 10
   * - LOAD of a full register
     - 6 and 7
     - port, hub lane, corner, slice input, slice (3), stop 6, corner, hub return
     - 10 of 10
   * - GET response to a waiting reader
     - 0 to 3
     - slice link input, slice (2), hub return
     - 4 of 7
   * - GET response to a waiting reader
     - 4 and 5
     - slice link input, slice (2), corner, hub return
     - 5 of 7
   * - GET response to a waiting reader
     - 6 and 7
     - slice link input, slice (2), stop 6, corner, hub return
     - 6 of 7
   * - PUT acknowledgement to a waiting reader
     - 0 to 3
     - slice link input, slice (3), hub return
     - 5 of 7
   * - PUT acknowledgement to a waiting reader
     - 4 and 5
     - slice link input, slice (3), corner, hub return
     - 6 of 7
   * - PUT acknowledgement to a waiting reader
     - 6 and 7
     - slice link input, slice (3), stop 6, corner, hub return
     - 7 of 7

The cycles are those that the bench's latency run measures, counted as the
interface specification counts them (Latency). An acknowledgement takes a
cycle more than a GET's response because the slice reads the macro for its
readers' data. The LOADs of slices 4 to 7 and the acknowledgements of slices
6 and 7 use their whole bound, so the far arm has no cycle left for another
station.

Clock crossing
--------------

The fabric domain holds the master translation table, the epoch and the
AHB-Lite block. The core domain holds the error status and the table copier.
Two four-phase handshakes, each a level request and a level acknowledge
through two-stage synchronizers, carry everything across:

- The core domain raises ``copy_request`` after either reset. The fabric
  domain answers with ``copy_grant`` once it is out of reset and has no
  write pending, and holds the table and the epoch still until the request
  falls. The copier reads the 32 entries directly, as held data, and sends
  them on lane 0.
- The fabric domain raises ``write_request`` for a table write or an
  ``ERR_STATUS`` clear, with the address and data held in registers. The core
  domain applies it (a table copy of one entry on lane 0, then a wait until
  every slice has applied it, or a clear of the sticky bits) and raises
  ``write_done``. Only then does the fabric domain write its master entry and
  complete the transfer. The fabric domain raises ``write_request`` only
  while it sees ``write_done`` low, so that an acknowledge left high by a
  reset can't complete the next write early.

If the core domain enters reset while a write is pending, the fabric domain
sees it through its synchronizer, ends the transfer with ERROR, leaves the
master entry unchanged and drops the request. The fabric domain sees
``write_done`` and the core reset through separate synchronizers, and
whichever it sees first decides the outcome. ``rst_n`` must stay low for at
least four ``hclk`` cycles, so that the fabric domain sees every core reset
and toggles the epoch before it grants the copy that follows. Both sides of both handshakes
restart from idle before the copy that follows the reset.

The sticky error bits are read from the fabric domain through one
synchronizer per bit. Each bit is independent, so a read may see one fault
and not another that happened in the same cycle.

Size
----

The first synthesis at 690 ps set the number of slices. Each level was
synthesized at full size with the project's script, and the counts include
clock gates but not the buffers, repeaters and repair cells that layout adds.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed cells
   * - ``eru_slice``
     - 31,617
     - 10,104
     - 36,216 (routed)
   * - ``eru_top``, its own cells
     - 22,186
     - 5,750
     - 38,507
   * - Unit, eight slices
     - 275,122
     - 86,582
     - 328,235

The statement of work sizes the unit at about 308,000 cells with five to
eight slices, and estimates about 35,000 cells a slice and 28,000 of the top's
own logic. The sign-off limits hold each level's synthesized count under
70,000 and 56,000 cells. Those are the size check's ceilings, twice the
estimates because synthesis settings alone move the count by half, and
not planned sizes. Seven slices would give 243,505 synthesized cells and eight
give 275,122, so ``SLICES`` stays at 8, the top of its range. The top's own
count at placement includes 3,328 port buffers, 2,619 trunk repeaters and
12,033 cells of timing repair.

RTL freeze
----------

The RTL was frozen at commit f634e3b. The freeze moved once, to the commit
that adds the trunk stations, because flat timing of the routed top (run 21
of the top closure record, on the flow's own extraction) missed setup on
trunk segments of both arms by up to 228.3 ps at SS. That change touches
``eru_stop`` and ``eru_top``, and the hub's table copier, which now waits one
cycle more for slices 4 and 5 to apply the last copy word. From here on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit
message.

At 63% slice utilization outside the corridor the outlines are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die outline (um)
     - Area (um2)
   * - ``eru_slice``
     - rectangle, 100.000 x 159.340
     - 15,934
   * - ``eru_top``
     - L polygon (0, 0), (608.526, 0), (608.526, 841.860),
       (498.528, 841.860), (498.528, 164.430), (0, 164.430)
     - 174,576

These are the figures for a goal on ``die_area_um2`` at each level. Note
that the sign-off command's ``die_area_um2`` of the top reads the L's bounding
box, 608.526 x 841.860 um (512,294 um2), and the slice's reads 15,934 um2.
