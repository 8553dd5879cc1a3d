Verification
============

The top-level testbench (``tb/``, top module ``eru_tb``) checks ``eru_top``
from its ports alone. It was written from the Interface specification and the
latency structure of the design specification, without the RTL. It drives
the four command ports, answers the eight network links with a router and
home-memory model, reaches the register block as an AHB-Lite master, and
predicts every request and every return with its own reference model of the
E-registers. The unit is instantiated as ``dut`` with its default
``SLICES = 8``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/eru_tb_pkg.sv``
     - Word formats, the centrifuge, a seeded random generator (the same
       stimulus in every simulator) and error reporting
   * - ``tb/eru_model_pkg.sv``
     - Reference model: 4,096 registers with data, full and error state,
       eight descriptors, the translation table, the epoch, the expected
       ``ERR_STATUS``, the home memory as the model predicts it, and the
       queues of expected requests and outstanding LOADs
   * - ``tb/eru_router.sv``
     - Router and home memory of one slice, instantiated eight times
   * - ``tb/eru_ahb_master.sv``
     - AHB-Lite master for single transfers, and for a write followed by a
       read in its data phase, with a check of every response
   * - ``tb/eru_tb.sv``
     - Clocks, resets, the unit, port drivers, monitors, assertions and the
       helper tasks
   * - ``tb/eru_tests.svh``
     - The runs, included by ``eru_tb.sv``

``clk`` runs at the ``+period_ns`` that every run is given (0.690 ns) and
``hclk`` at 1.667 ns with a phase offset of 0.237 ns, so the two never keep a
fixed phase. ``rst_n`` and ``hresetn`` are asserted between clock edges and
at least 0.05 ns from any edge. ``rst_n`` is released between ``clk`` edges;
``hresetn`` is released just after a rising edge of ``hclk``, as AHB-Lite
requires.

How a command is checked
------------------------

The model acts on a command in the cycle it is taken (valid and ready at a
rising edge). It applies the command in the order of its port, so register
state, fills and faults are known at once and need no timing. A LOAD becomes
an expected return with its data and status. A register's error bit is set
by a fault and by a response with non-zero status, and cleared by a STORE
and by every fill with status 0, a PUT's acknowledgement included. A LOAD
of a register whose bit is set must return status 1 and data 0. A remote
operation becomes an expected request (operation, node, offset, operands) in
the queue of its slice and port, together with the old memory word it should
see. A translation or address-range fault, a bad command and a DESC with too
many mask bits each set the expected ``ERR_STATUS`` bit.

When a request appears on a link, the router looks for it at the head of the
four port queues of that slice. All elements of one vector command count as
the head, because the specification does not fix their order on the link.
A request that matches no head is an error. The router then executes the
request on its own home memory and checks the old word against the model's.
Its response goes out exactly 96 cycles after the request, when it holds a
response credit. The router offers the slice 8 request buffers after a core
reset, as one credit pulse a cycle, and frees a buffer as soon as it has taken
the request. The last phase of ``core_reset`` gives it more.

Returns are matched by port and tag. The specification fixes no order
between LOADs of one port, only the cases in its ordering table, so the
bench gives each outstanding LOAD of a port its own tag. A return with no
outstanding LOAD of that tag is an error, so is a LOAD that never returns.
At the end of every run the bench waits until all is quiet, reads
``ERR_STATUS`` and compares it with the model, and compares the router's home
memory with the model's word by word.

Tests that mix ports use disjoint registers. In the random run port ``p``
owns the registers with ``e[11:10] = p`` and descriptors ``2p`` and
``2p + 1``, and index bits 11 to 7 carry the port and the slice into the home
address. No two ports and no two slices then touch one home word, and every
legal interleaving gives one answer.

Checks in every run
-------------------

- No control output (``cmdN_ready``, ``retN_valid``, ``nreq_valid``,
  ``nrsp_credit``, ``link_rst_n``, ``ahb_hreadyout``, ``ahb_hresp``) is
  unknown once reset has acted, which is after ``rst_n`` has been low at 8
  clock edges. Return data and request words are known when valid.
- While ``rst_n`` or ``link_rst_n`` is low no port is ready, no return or
  request is valid and no response credit is given; ``link_rst_n`` is low
  while ``rst_n`` is. These hold at every edge, the first edge after an
  asynchronous assertion included.
- No port is ready from the fourth rising ``clk`` edge after ``hresetn``
  falls until it rises. A command taken at one of the three edges before is
  a take like any other, and the model executes it.
- ``cmdN_ready`` and ``retN_valid`` change only at a rising ``clk`` edge while
  ``rst_n`` is high. A change between edges could reach a core's flop and the
  port's own logic on different sides of an edge.
- A slice sends a request only on a credit, never reuses an outstanding
  entry while its response is out, carries the current epoch in the tag,
  and never holds more than 8 response credits at the router.
- Every AHB-Lite transfer ends with OKAY and HRESP low, or with the
  two-cycle ERROR response. HREADYOUT is high and HRESP low during the
  fabric reset.
- A watchdog ends the run with an error after 40,000 cycles (60,000 for the
  random and pressure runs), and the run stops after 20 errors.

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, after a
``SUMMARY`` line and ``FIGURE cycles``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - One port streams a VGET on each of the 512 blocks; then four ports
       each stream the consecutive blocks of two slices for 1,024 VGETs,
       measured over a window of 704 cycles (a multiple of the 8-cycle
       vector time, so the FIFOs are at the same phase at both ends). Every
       register is then read back, and a short random mix of every opcode
       follows. This is the activity run for power.
     - Throughput; O1; O3/B2
   * - ``latency``
     - Without other traffic: a LOAD of a full register from every port to
       every slice; a GET's response to one waiting LOAD; a PUT's
       acknowledgement to a waiting LOAD; four ports waiting on one register
       of every slice, slice 7 included. A second reader on one port is
       reported and not bounded.
     - Latency bounds; O4
   * - ``core_reset``
     - ``rst_n`` alone with GETs and FADDs outstanding and LOADs waiting. An
       AHB-Lite table write is in its data phase when ``rst_n`` falls, and a
       table write and an ``ERR_STATUS`` write arrive during the reset; all
       three end with ERROR and the entry keeps its value. Commands are
       presented in the first cycle after ``rst_n`` rises and are taken
       after the drain. Late responses reach the slices in the drain window
       and are dropped without an error bit. The router gives its first
       request credit 0, 1 or 2 cycles after ``link_rst_n`` rises; every
       slice gives its first response credit in the same cycle, and holds 8
       at the end.

       Request credits phase: up to here every router offers 8 request
       buffers. A second core reset follows, after which the routers of
       slices 0 to 7 offer 256, 257, 300, 511, 512, 1,023, 1,024 and 1,100
       buffers, one credit pulse a cycle. Once every router has given its
       credits, with ``TABLE[0]`` valid (node_base 0x45, limit 0x7FF), each
       slice takes one VGET of eight elements and must send them on eight
       consecutive cycles. The router also counts the slice's credits, held
       at 255, from two cycles after each pulse. A cycle without a request
       while the slice has one to send and holds a counted credit is an
       error.
     - Core reset; L1; L4; fourth case below; request credits
   * - ``fabric_reset``
     - ``hresetn`` alone with GETs and FADDs outstanding; a pending table
       write is abandoned. A GET presented just after ``hresetn`` falls goes
       through entry 0, which is invalid before the reset and after it, so it
       must fault whenever it is taken.
       A write and a read are made in the first ``hclk`` cycles after
       ``hresetn`` rises, the table reads back zero, the epoch is 0, the
       operations in flight complete and ``ERR_STATUS`` keeps its bits. A
       second pulse takes a read in its first cycle.

       Status phase: ``ERR_STATUS`` is cleared, and bad commands (opcodes 10
       to 14), one to each slice, set it to 0x44444444. Then four times
       ``hresetn`` is low for 3 or 4 ``hclk`` cycles and rises just after an
       ``hclk`` edge. A read of ``ERR_STATUS`` has its address phase at the
       first ``hclk`` edge after the release, and a read of ``STATUS`` at the
       next. They must give 0x44444444, and bit 1 set with epoch 0, while
       every port is still closed.

       Ready-edge phase: every port offers a command in every cycle, a STORE
       or a LOAD of two registers of its own in turn. ``hresetn`` falls
       0.200, 0.050, 0.100, 0.345, 0.500 and 0.640 ns before a rising
       ``clk`` edge and stays low for three ``hclk`` cycles. A command lost
       or executed twice shows in a LOAD's data or tag. At least one command
       of this phase must be taken at the edge where its port closes.
     - Fabric reset; L4; AHB-Lite map; command ports
   * - ``errors``
     - Translation faults (invalid entry, beyond the limit), address-range
       faults, both at once (range is reported), a vector half beyond its
       limit, opcodes 10 to 14, opcode 15 from a port (the table is not
       changed), vectors with ``ereg[2:0]`` not 0, a DESC with 17 mask bits,
       responses with a non-zero status, a response to a free entry and one
       with the wrong epoch, ``ERR_STATUS`` bits and their clearing, and
       AHB-Lite transfers of a byte, a halfword and to unmapped addresses,
       and writes to ``STATUS`` and ``CONFIG``. Every clear is read back at
       once. Twelve more clears, each at another phase of ``hclk`` against
       ``clk``, have a read of ``ERR_STATUS`` in their data phase, as a
       pipelined master issues it, and the read must show the bits clear.
       A PUT that the home fails sets the error bit of a register in slice 2
       and one in slice 6, so a LOAD returns status 1. A good PUT to each
       register follows, with a LOAD that waits for the acknowledgement and
       another taken after it. Both must return status 0 and the register's
       data, because the acknowledgement clears the bit. Then every slice
       gets a PUT of one register in each bank, holding all ones, 0xAAAA...,
       0x5555... or zero. The routers hold the acknowledgements until two
       LOADs from one port wait on each PUT, and both LOADs must return the
       register's data with status 0. The second LOAD is released a cycle
       after the first and takes the fill stage's held copy of the macro
       read.
     - Errors; AHB-Lite map
   * - ``ordering``
     - On every slice, a LOAD of r taken from 8 cycles before to 5 after the
       response of a GET to r (every offset from -3 to +3 must be reached),
       and a STORE and LOAD of r while a fill lands in r's bank. PUT r then
       LOAD r; two LOADs of one empty register from one port with different
       tags; four ports LOAD one empty register; STORE after GET; CAS pairs,
       one waiting for its partner's fill.
     - Ordering table; O2; first and second cases below
   * - ``desc_table``
     - Two DESCs presented in one cycle on ports 1 and 2 with the slices'
       pointers skewed and GETs streaming on ports 0 and 3. A DESC while two
       ports stream VGETs must finish within 200 cycles. A table write while
       every slice's FIFO holds waiting VGETs, with a GET through the entry
       presented in the first cycle after HREADYOUT; then a second write with
       the FIFOs empty and GETs to a near and a far slice in that cycle.
     - L2; O5/L5
   * - ``tags``
     - With its request credits withheld a slice sends exactly 8 requests.
       Then 136 GETs a slice with the responses held: all 128 entries of
       every slice are in flight at once and no further request goes out;
       then all complete and every register is read.
     - O3; request credits
   * - ``random``
     - Two seeds (``+seed=1``, ``+seed=2``): random tables and descriptors,
       then 520 random commands a port of every opcode, bad ones included,
       with a table rewrite halfway; words whose offset ends in 0x55 answer
       with status 0x3C. Every register is read at the end.
     - All of the above together
   * - ``reset_epoch``
     - The cases of the next section: a GET in the network across an
       ``hresetn`` pulse and then a core reset, its response in the drain,
       and a new GET on the same tag. Then all 128 entries of every slice
       are in flight in epoch 1 across an ``hresetn`` pulse (epoch 0) and
       must complete without an error bit, and all 128 again in epoch 0.
       GETs and FADDs outstanding at a core reset (epoch 0 to 1) whose
       responses arrive after the drain while new GETs hold their entries;
       a PUT that the home fails, followed by GET, LOAD, STORE and LOAD.
     - L1; L3; third case below
   * - ``pressure``
     - Tables, banks and lanes at their limits, in every slice. See the
       next section.
     - Waiting readers; outstanding entries; bank ports; return lanes;
       centrifuge

The sign-off command accepts at most twelve runs, so three cases are later
phases of ``core_reset`` and ``fabric_reset`` and not runs of their own: a
request credit count past 255, status reads right after a fabric reset, and
the close of the command ports at a fabric reset. A phase starts with a ``NOTE``
line that names it, so an error can be placed in its phase by its time.

The pressure run
----------------

Every part runs in all eight slices, so it reaches each slice of the unit
and the slice that the slice-level checks look at.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What it does, and what must hold
   * - Centrifuge counts
     - All 32 table entries valid. For every count from 0 to 16, a DESC with
       that many low mask ones, then GETs whose indices fill all 40 offset
       bits (all ones, and alternate bits both ways). Every index bit is
       gathered once with every count of mask ones below it, and every
       request must carry the node and offset of the model.
   * - Waiting readers
     - Four rounds. In each, one port fills the table of every slice, a
       different port each round, so every entry holds every port: one
       reader of register *lone*, seven of *first* and eight of *second*,
       all waiting on held responses. When *lone* fills, entry 0 frees below
       15 full ones. Of two LOADs that miss next, one takes it and the
       other must wait and hold up the slice: a LOAD of a full register
       behind it returns only after the held responses are released. Every
       LOAD returns once, on its own port, with its register's data.
   * - Entry pairs
     - All 128 outstanding entries of every slice in flight. Then entries
       *e*-1 and *e* are freed together, for every *e*, and two GETs back to
       back take them again. No entry may be reused while its response is
       out.
   * - Lane pressure
     - Fifteen readers in each slice, of port 0 in slices 0 to 3 and of
       port 3 in slices 4 to 7, released by responses one a cycle. The far
       slices fill the return lane, the nearer stops raise hold and the far
       stops keep returns in their buffers. Every return must carry its own
       data.
   * - Acknowledgement streams
     - For each bank, 21 PUT acknowledgements in the other three banks
       reach every slice one a cycle. A LOAD of a full register in the
       fourth bank, taken during the stream, has no other user of its bank
       and must return within the LOAD bound of 10 cycles.
   * - Bank hazards
     - STORE *r*, PUT *r*, LOAD *r*, then six FADDs of *r*'s bank, STORE *r*
       and LOAD *r* presented at offsets -14 to -4 cycles from the PUT's
       response. At six offsets the FADDs' operand reads take the bank when
       the acknowledgement arrives, so its read tries again: -12 to -7 on
       slices 0 to 3, 6 and 7, and -13 to -8 on slices 4 and 5. The first
       LOAD must return *r*'s value from before the PUT, so the STORE must
       wait for that read.
   * - Held LOADs
     - A full waiting-reader table holds LOAD *r* in D while *r* is empty.
       Three FADDs of *r*'s bank wait for outstanding entries ahead of it,
       and the three responses just before *r*'s free those entries, so
       their operand reads take the bank as *r* fills with error. The LOAD
       then completes in a later cycle and must return status 1. *r* takes
       each of the eight places of its block.
   * - Error fills
     - A VGET of every block whose home words all fail, every register read
       back (status 1); then a good VGET of every block and every register
       read back.

Cases from the second review of the plan
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Check
   * - PUT r while r holds 0x1234, then LOAD r
     - The LOAD returns 0x1234 after the acknowledgement is presented
       (``ordering``)
   * - GET r outstanding; LOAD r with tag 1 and tag 2 on port 0
     - Both return the fill's data, in different cycles, each within 7
       cycles of the response (``ordering``)
   * - Epoch 1, a GET in the network, ``hresetn`` alone (epoch 0), a core
       reset (epoch 1), a new GET on the same tag
     - The late response arrives in the drain window, the register keeps
       the reset value, no error bit is set, and a new GET with a reused tag
       gets its own data (``reset_epoch``)
   * - A core reset while a table write is pending
     - The write ends with ERROR and the entry reads its old value
       (``core_reset``)

Bounds the bench sets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Bound
     - Value
     - Reason
   * - DESC during two VGET streams
     - 200 cycles
     - From presentation until a LOAD behind it on its port has returned
       from every slice. The DESC waits for one free FIFO entry in each
       slice (one vector, 8 cycles, and the credit path), then stands behind
       at most 8 vectors (64 cycles); its LOADs then wait for a grant among
       three ports (up to 24 cycles) and up to 8 vectors more before the
       10-cycle LOAD. That is about 170 cycles.
   * - Drain window
     - 1,024 to 1,324 cycles
     - From ``link_rst_n`` rising to the first ready port; the upper end
       allows for the table copy.
   * - AHB-Lite transfer
     - 4,000 ``hclk`` cycles; 200 behind full FIFOs
     - A table write must not wait for FIFO space, so 200 cycles is ample.
   * - Request credit counted
     - 2 cycles after its pulse
     - Allows for the slice registering the pulse, so the bench's count of
       the slice's credits never runs ahead of the slice's own.
   * - Ports closed after ``hresetn`` falls
     - from the 4th rising ``clk`` edge
     - The ports close at the third rising edge after the fall. The bench
       never lets ``hresetn`` fall at a ``clk`` edge.

Results
-------

Measured with ``make bench`` (Verilator 5.046) and with the four-state
simulator's target in ``tools/sim.mk``, on the RTL of ``67487a0``, which
repairs the request credits, the status reads after a fabric reset, the
closing of the ports and the write address held through a fabric reset, with
the present testbench of twelve runs. The RTL has not changed since. Both simulators give the same figures, as they did on
the RTL of the commit that adds the trunk stations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - ``vector_gets_per_cycle`` (four ports)
     - 1.000
     - at least 1.0
   * - ``single_port_vector_gets_per_cycle``
     - 1.000
     - at least 1.0
   * - ``requests_per_slice_cycle``
     - 1.000
     - at least 1.0
   * - ``responses_per_slice_cycle``
     - 1.000
     - at least 1.0
   * - ``load_latency_cycles``
     - 10 (slices 4 to 7), 8 (slices 0 to 3)
     - at most 10
   * - ``fill_latency_cycles``
     - 7 (slices 6 and 7), 6 (slices 4 and 5), 5 (slices 0 to 3)
     - at most 7
   * - Second reader of one port after the response
     - 7 (slice 7)
     - none
   * - DESC during two VGET streams
     - 92 cycles
     - 200
   * - Drain window
     - 1,024 cycles
     - 1,024 to 1,324
   * - GET presented in the first cycle after a table write, taken
     - 1 cycle later (the port is held for the copy)
     - none

The workload run also prints ``steady_start_ns`` and ``steady_end_ns``, the
measuring window, for use as the power window.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles (Verilator)
     - Cycles (four-state)
     - Verilator (s)
     - Four-state (s)
   * - ``workload``
     - 7,417
     - 7,130
     - 0.80
     - 1.29
   * - ``latency``
     - 5,325
     - 5,325
     - 0.57
     - 0.39
   * - ``core_reset``
     - 4,110
     - 4,110
     - 0.53
     - 0.43
   * - ``fabric_reset``
     - 2,909
     - 2,909
     - 0.32
     - 0.36
   * - ``errors``
     - 4,117
     - 4,117
     - 0.44
     - 0.37
   * - ``ordering``
     - 10,263
     - 10,263
     - 1.17
     - 0.64
   * - ``desc_table``
     - 3,791
     - 3,791
     - 0.41
     - 0.49
   * - ``tags``
     - 2,223
     - 2,223
     - 0.23
     - 0.37
   * - ``random +seed=1``
     - 10,022
     - 10,106
     - 1.06
     - 1.21
   * - ``random +seed=2``
     - 9,749
     - 9,652
     - 1.10
     - 0.93
   * - ``reset_epoch``
     - 5,528
     - 5,528
     - 0.60
     - 0.59
   * - ``pressure``
     - 18,120
     - 18,120
     - 2.11
     - 2.02
   * - All runs
     -
     -
     - 9.47
     - 10.4

The workload and random runs end a few hundred cycles apart in the two
simulators, while their figures agree. Their port feeders and the drivers
run in the same time steps, and the two simulators order those processes
differently; whether this was so before the pressure run was added was not
checked. The four-state total is the wall time of the whole target, build
included. The cycles of ``core_reset`` and ``fabric_reset`` are those of the
runs with their new phases. Every other run took the same number of cycles
as before the phases were moved. The ``errors`` row is from the runs with
its acknowledgement-data case, which adds 167 cycles. The totals and the
other rows are from the runs before it, and in both simulators every other
run took the same number of cycles after the case was added.

The Verilator build takes about 80 s with three threads. Run times vary with
the load on the machine, which had a load average of about 3 on 15 cores
during these runs.

With the twelve runs, the sign-off command's design and bench checks
(``--only design,bench``, three jobs) both passed: the design check counted
12 runs (at most 12), and the bench check passed 16 of its 16 items in 54 s.
On ``81c824f``, with the three cases still runs of their own, the bench check
took all 15 runs from the design file and failed on ``fabric_reset`` alone
(18 of its 19 items passed), for the defect described below. The twelve runs
of that time, without the new phases, also passed with the bench's variables
started random and all ones, on a behavioural stand-in of the unit (see
below). The new phases were not run on the stand-in. None of the runs was
made that way on the RTL, which sign-off's gate-level check does.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run and phase
     - Result on ``67487a0``, in both simulators
   * - ``core_reset``, request credits
     - Every router gave exactly its number of credits. Every slice sent its
       eight requests on eight consecutive cycles, with no stall.
   * - ``fabric_reset``, status
     - In all four resets ``ERR_STATUS`` read 0x44444444 and ``STATUS`` bit 1
       set with epoch 0 in the first two ``hclk`` cycles, with every port
       closed.
   * - ``fabric_reset``, ready edge
     - At all six offsets every port closed at the third rising ``clk`` edge
       after ``hresetn`` fell, and ``cmdN_ready`` changed only at edges. 72
       commands were taken while ``hresetn`` was low in this phase, 24 of
       them at the edge where their port closed, and each was executed once.

``fabric_reset`` failed on ``81c824f``, which closed the ports at a ``clk``
edge but still cleared the write address with ``hresetn``. The table write
that the reset abandons is to entry 3 (node_base 0x3333). Its data reached
entry 0 of the slices, because the copier in the core domain still started
the write at the second ``clk`` edge after ``hresetn`` had cleared the write
index in the fabric domain. The cleared copy replaced it about 47 cycles
later. The GET presented just after the fall was taken before the ports
closed and went to node 0x3334, which neither table maps::

   ERROR [876.645 ns] fabric_reset: slice 5 unexpected request op 0 node 3334 offset 0020000044 ...
   ERROR [1365.560 ns] fabric_reset: AHB read of 00000080 gave 00000100, expected 00100100 (mask ffffffff)

On ``7075d03`` the ports closed at once, so only a command taken before the
fall and still waiting in a slice could meet the wrong entry, and no run
makes that case. ``67487a0`` keeps the write address and the clear flag
through a fabric reset, and the run passes there.

Two faults were seen on earlier RTL during the bench's development and are
fixed in the measured version: ``cmdN_ready`` was still high at the first
``clk`` edge after ``rst_n`` fell, and a DESC's base bits 33 and 32 came from
the number of the issuing port instead of command bits 97 and 96.

Seen to fail
------------

Each check was seen to fail once. For this we used a behavioural stand-in of
``eru_top``, written from the Interface specification and kept out of the
repository, with one fault planted at a time, in the four-state simulator
(the unknown value in the last row does not exist in Verilator):

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Planted fault
     - Run
     - First error
   * - Ports ready regardless of the reset pins
     - ``core_reset``
     - port ready during the core reset
   * - One data bit flipped on one register
     - ``random``
     - LOAD returned the wrong data
   * - PUT acknowledgement writes the response data
     - ``ordering``
     - LOAD after PUT returned 0, expected 0x1234
   * - No response-error bit
     - ``reset_epoch``
     - ``ERR_STATUS`` differs
   * - Drain window of 512 cycles
     - ``core_reset``
     - ports ready inside the drain window
   * - 9 response credits after reset
     - ``core_reset``
     - 9 response credits for an 8-entry buffer
   * - Requests sent without a credit
     - ``tags``
     - request without a credit
   * - Epoch not toggled by a core reset
     - ``reset_epoch``
     - ``STATUS`` epoch differs
   * - Fill latency 8
     - ``latency``
     - fill latency above 7
   * - LOAD latency 11
     - ``latency``
     - LOAD latency above 10
   * - 9 cycles a vector
     - ``workload``
     - four ports streamed 0.886 VGETs a cycle
   * - DESC with 17 mask bits accepted
     - ``errors``
     - unexpected request
   * - Translation fault ahead of range fault
     - ``errors``
     - ``ERR_STATUS`` differs
   * - One-cycle AHB-Lite error response
     - ``errors``
     - error response is not two cycles
   * - Table write completes during the core reset
     - ``core_reset``
     - pending write ended OKAY
   * - One waiting LOAD lost
     - ``ordering``
     - LOAD never returned
   * - Late responses fill their registers in the drain
     - ``reset_epoch``
     - LOAD returned the late data, expected 0
   * - Table copy lags the end of the write
     - ``desc_table``
     - GET used the old entry
   * - Unknown response credit after reset
     - ``workload``
     - unknown control output

The three cases for the port defects, and the two checks of every run that
came with them, were seen to fail on the RTL of ``7075d03``, before the
repair, with the same errors in Verilator and in the four-state simulator.
They were first run there as runs of their own (``credits``,
``fabric_status`` and ``ready_edge``). Once they had become phases, we built
the present bench on a scratch copy of that RTL, outside the repository, and
ran ``core_reset``, ``fabric_reset`` and ``reset_epoch`` in Verilator, and
the first two in the four-state simulator as well. The errors were the same
in both simulators:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run and phase
     - Errors on ``7075d03``
   * - ``core_reset``, request credits
     - Slices 0, 4 and 6 (256, 512 and 1,024 buffers) sent 0 of their 8
       requests in 303 cycles. Slice 1 (257 buffers) sent its 8 over 29
       cycles, and sent nothing in 21 of them while it held at least 254
       counted credits. The unit was not quiet after 6,000 cycles, with 24
       requests expected. The phases before it passed, and the errors are
       those of the ``credits`` run.
   * - ``fabric_reset``, before the new phases
     - ``cmdN_ready`` fell between edges at both falls of ``hresetn``, 0.138
       and 0.258 ns after a ``clk`` edge (8 errors).
   * - ``fabric_reset``, status
     - ``ERR_STATUS`` read 0x00000000, expected 0x44444444, and ``STATUS``
       0x00000000 in the first two ``hclk`` cycles after each of the first
       two releases, before the run stopped at 20 errors. ``cmdN_ready``
       fell 0.138 and 0.178 ns after a ``clk`` edge at those falls. As the
       ``fabric_status`` run it failed the same way after each of three
       releases.
   * - ``fabric_reset``, ready edge
     - Not reached in the full run, which stops at 20 errors in the status
       phase. In a build where a local edit of the scratch copy of the bench
       leaves out the status phase, ``cmdN_ready`` fell between edges at the
       first three offsets, 0.490, 0.640 and 0.590 ns after a ``clk`` edge
       for falls of ``hresetn`` 0.200, 0.050 and 0.100 ns before the next,
       before the run stopped at 20 errors. No port closed at an edge. As the
       ``ready_edge`` run it failed the same way at each of five offsets.
   * - ``reset_epoch``
     - ``cmdN_ready`` fell between edges at both falls of ``hresetn``, 0.138
       and 0.258 ns after a ``clk`` edge.

The ``fabric_reset`` log on that RTL, from the start of the status phase::

   NOTE  [1365.560 ns] fabric_reset: phase: status after a fabric reset
   ERROR [1426.023 ns] fabric_reset: cmd0_ready changed from 1 to 0 0.138 ns after a rising clk edge, with rst_n high and hresetn 0
   ERROR [1435.574 ns] fabric_reset: ERR_STATUS read 00000000 in the first hclk cycle after hresetn rose, expected 44444444
   ERROR [1435.574 ns] fabric_reset: STATUS read 00000000 in the second hclk cycle after hresetn rose, expected bit 1 set and epoch 0

and, with the status phase left out::

   NOTE  [1365.560 ns] fabric_reset: phase: ready at clk edges
   ERROR [1380.145 ns] fabric_reset: cmd0_ready changed from 1 to 0 0.490 ns after a rising clk edge, with rst_n high and hresetn 0
   NOTE  [1383.897 ns] fabric_reset: hresetn fell 0.200 ns before a rising clk edge; ports closed at clk edges 0 0 0 0 after it, 0 commands taken after the fall

The check that each command taken is executed once was seen to fail on a copy
of the RTL of ``81c824f`` whose port ignored a command taken at the edge where
it closes (its push also required ``open``). In ``ready_edge``, then a run of
its own and now the ready-edge phase of ``fabric_reset``, at four of the six
offsets, a STORE taken at that edge was lost and the next LOAD of its
register returned the value from before it. At the other two a LOAD was lost
and never returned::

   ERROR [793.845 ns] ready_edge: port 0 LOAD r4004 tag 11 taken in cycle 1140 returned status 0
   data 0000000000000012, expected status 0 data 0000000000000016

That copy has not been built again with the ready-edge phase in
``fabric_reset``.

The rule that a PUT's acknowledgement clears the error bit was seen to fail on
a copy of the RTL of ``b3fbc40`` whose slice keeps a set error bit through an
acknowledgement with status 0. The copy changes the error flops and the block
copy in ``eru_slice_state`` alike, because with the flops alone changed the
slice's own block-copy assertion stops the same runs first. Built with this
bench in Verilator, ``workload`` and both ``random`` seeds failed and the other
twelve of the fifteen runs of that time passed::

   ERROR [3791.205 ns] random: port 1 LOAD r1040 tag 35 taken in cycle 5485 returned status 1
   data 0000000000000000, expected status 0 data e53cd426aa089c6e

In the four-state simulator the same copy failed both ``random`` seeds, with
the same kind of error, and passed ``workload``. The ``errors`` run now
makes that case directly. On a copy made the same way, built with the
present bench, ``errors`` fails in Verilator and in the four-state simulator
on the LOAD taken after the acknowledgement, in slice 2 and in slice 6. The
LOAD that waits for the acknowledgement passes, because it takes its status
from the fill::

   ERROR [2394.645 ns] errors: port 2 LOAD r208 tag 8 taken in cycle 3462 returned status 1
   data 0000000000000000, expected status 0 data 5eed0000000000d0
   ERROR [2396.025 ns] errors: port 1 LOAD r240 tag 9 taken in cycle 3462 returned status 1
   data 0000000000000000, expected status 0 data 5eed0000000000f0

In Verilator ``workload`` and both ``random`` seeds fail on that copy as
well, and the other eleven of the fifteen runs of that time pass.

The writes to ``STATUS`` and ``CONFIG`` were seen to fail on a copy of the
RTL whose register block accepts a write to either address, in the
four-state simulator: ``errors`` reported both writes ending OKAY where
ERROR was expected.

Mutants answered
----------------

The sign-off command's mutant check left twelve mutants of the top-level
draw and six of the slice-level draw (slice 0) alive, and a later
slice-level draw of 30 left one more, in the fill stage. Each is answered by a
check of behaviour that the Interface specification or the slice
microarchitecture fixes. Every check was seen to fail on a copy of the RTL
with that one mutation made by hand, built with this bench in Verilator and
run with registers started random and assertions off, as the sign-off
command runs mutants. The same copy without a mutation passes every run. A
copy with the acknowledgement hazard of a STORE removed (the rule that a
STORE waits while an acknowledgement read of its register is pending) was
checked in the same way. No mutant turned out to be equivalent.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Mutant
     - Caught by
     - First error on the mutated copy
   * - Waiting-reader entry 10 port bit 1 stuck at 0 (slice 5)
     - ``pressure``, waiting readers
     - a LOAD returned the data of another register
   * - Waiting-reader entry 14 port not written (slice 5)
     - ``pressure``, waiting readers
     - a LOAD returned the data of another register
   * - Second free waiting-reader entry found where one is valid (slice 1)
     - ``pressure``, waiting readers
     - a LOAD never returned
   * - Waiting-reader entry 7 register written when it is not allocated
       (slice 1)
     - ``pressure``, waiting readers
     - a LOAD never returned
   * - Release picks entry 12 of port 2 beside a lower one (slice 0)
     - ``pressure``, waiting readers
     - a LOAD never returned
   * - Bank 3 marked busy by every acknowledgement read (slice 4)
     - ``pressure``, acknowledgement streams
     - a LOAD of bank 3 took 19 cycles, above 10
   * - Centrifuge count 12 under index bit 39 stuck at 0 (slice 1)
     - ``pressure``, centrifuge counts
     - unexpected request, offset bit 27 missing
   * - Centrifuge count 12 under index bit 36 compared with 13 (slice 0)
     - ``pressure``, centrifuge counts
     - unexpected request, offset bit 24 missing
   * - Entry epoch of outstanding entries 36 and 49 written while the entry
       is not taken (slice 5, two mutants)
     - ``reset_epoch``
     - response-error bit in ``ERR_STATUS`` after the responses in flight
       across ``hresetn``
   * - Entry epoch of outstanding entry 98 written every cycle (slice 0)
     - ``reset_epoch``
     - as above
   * - Entry epoch of outstanding entries 24 and 26 never written (slice 0,
       two mutants)
     - ``reset_epoch``
     - response-error bit in ``ERR_STATUS``
   * - Second free outstanding entry not found in entries 64 to 67
       (slice 0)
     - ``pressure``, entry pairs
     - a request reused entry 127 while it was in flight
   * - Stop buffer data written only without an arrival (slice 7)
     - ``pressure``, lane pressure
     - a LOAD returned wrong data
   * - Held block copy misses a fill's error bit at place 1 (slice 4)
     - ``pressure``, held LOADs
     - a LOAD returned status 0, expected 1
   * - Fill of local register 196 does not write its error bit (slice 4)
     - ``pressure``, error fills
     - a LOAD returned status 0, expected 1
   * - Copier's ``write_done`` inverted in every state
     - ``errors``, clears with a read in their data phase
     - ``ERR_STATUS`` read the bit right after its clear completed
   * - STORE without the acknowledgement hazard (every slice)
     - ``pressure``, bank hazards
     - the LOAD after the PUT returned the STORE's data
   * - Fill data bit 18 held at 0 after the acknowledgement read (slice 0)
     - ``errors``, acknowledgement data
     - the second LOAD behind a PUT returned bit 18 clear

The inverted ``write_done`` lets the fabric side see a write as done before
the core side has applied it. A table write still reaches every slice
before any command taken after its completion can be translated, so only
the ``ERR_STATUS`` clear shows it, and only to a read that follows the clear
at once, as a pipelined master issues it. The bench's master now does this
for the clears in the errors run.

The fill stage gives the first LOAD of each port the acknowledgement read
itself and keeps a copy for the LOADs it releases later. The errors run now
places two LOADs of one port behind every PUT, with data that sets and clears
every bit, so the second LOAD checks the copy in full. The copy made by
hand clears bit 18 of the held copy in every slice. Its errors run fails
only on second LOADs, both as the bench builds it and with registers started
random and assertions off. The run with random registers also reports, at
0.345 ns, a return with no LOAD outstanding. The copy without the mutation
was not run with random registers, so whether it shows the same report is
open. The sign-off command's mutant check on the new bench caught all 30
mutants of its draw, this one by the errors run, and every mutant of its
control draw that was not proved equivalent.

Points the specification leaves open
------------------------------------

- The order of returns on one port is fixed only for the cases of the
  ordering table, so the bench matches returns by tag.
- The order of a vector's elements on the link is not given; the bench
  accepts any order within one vector.
- A command whose slice field is ``SLICES`` or more cannot be made with 8
  slices, so status 2 and its error bit are not reached.
- Ports may be held for a table copy (``STATUS`` bit 1), so the bench does not
  require a port to be ready in the first cycle after a table write ends.

Scan shift and four-state reset checks
--------------------------------------

Two short gate-level checks of the layout netlists. Their files are in
``tb/scan/``, their targets in ``mk/scan.mk``, and the simulator command lines
in ``tools/scan_sim.mk``. Each target writes ``$(BUILD_DIR)/scan/NAME/passed``
only when it passes, and runs again only when the content stamp of its inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Checks
   * - ``scan-slice``
     - scan shift of the netlist of ``eru_slice/6_final/6_final.odb`` against
       ``eru_slice/3_place/scan_chains.txt``
   * - ``scan-top``
     - scan shift of the top's final netlist, with the slice netlist for the
       eight slices
   * - ``scan-selftest``
     - the scan check on eight small netlists and chain files, good and bad
   * - ``xcheck-slice``
     - four-state reset of the slice's final netlist
   * - ``xcheck-slice-rtl``
     - the same bench on the slice RTL
   * - ``xcheck-top``
     - four-state reset of the top RTL
   * - ``xcheck-top-netlist``
     - the same bench on the top's final netlist with the slice netlist

Cell models
~~~~~~~~~~~

``tb/scan/liberty_models.py`` writes a Verilog model of every cell that the
netlists use, from the installed Liberty files that synthesis reads
(``ASAP7_SS_LIBERTY``). It reads them when the check runs, so no file of the
kit is copied into the repository. Each pin's ``function`` becomes an
assignment and each ``ff`` group a register with its ``next_state``, and
``clear`` and ``preset`` become asynchronous overrides. The clock gate
(``ICGx1``, ``latch_posedge_precontrol``) gets the project's own model, a
latch that is open while CLK is low on ``ENA | SE``, with
``GCLK = CLK & latch``. The script first checks that model against the cell's
statetable. A cell that it cannot model stops the run.

The script also writes, for each scan register, its output pin and whether
that pin shows SI inverted after an edge with SE high. It takes this from
``next_state``. Every ``SDFHx*`` inverts, since it has QN only. The register
file runs on ``sim/fakeregfile_128x64.sv``.

The 169 combinational cells of the RVT groups were compared with the
platform's own Verilog models over every input combination, with no
difference. That comparison was run once by hand and is not a target.

Scan shift
~~~~~~~~~~

``tb/scan/scan_shift.py`` works in three steps.

``prepare``
   Reads the netlists and the chain file, and finds every chain flop in the
   netlist. It stops with an error if a flop is missing, is no scan register,
   or sits in two chains, or if the chain file does not parse or a line's
   count differs from its names. It writes a bench that holds the shift mode
   of ``constraints/*.shift.sdc``: ``scan_en`` and ``test_mode`` at 1, resets
   held still and inactive (``rst_n``, and ``hresetn`` in the top), all other
   inputs at 0, and every clock from one 10 ns shift clock. Each
   ``scan_in[i]`` gets its own pseudo-random stream for
   2 × longest chain + 64 cycles, so every chain fills and then unloads
   completely.

simulation
   Runs in the four-state simulator by default, or in Verilator two-state with
   ``SCAN_SIM=verilator``. After every edge the bench records ``scan_out``.
   At 16 cycles after the longest chain has filled, it also records the state
   of every chain flop in chain order.

``check``
   Reads the records. Once chain i has filled, ``scan_out[i]`` must equal its
   stream delayed by the chain's length, inverted once for each inverting
   stage listed in the chain file. An X or Z counts as wrong. The script
   finds the length it actually sees by searching for the delay and polarity
   that match. If the output carries another chain's stream, it names that
   ``scan_in``. Each flop must also hold the bit that its place in the chain
   gives, so two flops in the wrong order fail even when the length is right.
   Scan registers that are in no chain also fail the check.

The script prints, for each chain, the expected and seen length, the
expected and seen inversion, the flops in place, and PASS or FAIL, followed
by ``scan-shift: N passed, N failed`` and ``SCAN PASS`` or ``SCAN FAIL``.
For a failing chain it names the flops out of place and the place whose bit
each one holds. The exit code is 0 only on a pass, and 2 on anything it
cannot read or find.

For the top, ``compose`` builds the expected chains from the slice's chain
file. Top chain ``i`` (0 to 23) runs through chain ``i`` of
``g_slice[0].u_slice``, then ``[1]``, ``[2]`` and ``[3]``. Chain ``24 + i``
runs through slices 4 to 7 in the same way (``SCAN_TOP_ARMS``). Chains 48 to
51 come from the top's own chain file, by default
``eru_top/3_place/scan_chains.txt`` in the slice's format. Its indices are the
port indices, or set ``SCAN_TOP_CHAIN_BASE=48`` for a file that numbers them
from 0. The top flow also writes a line ``N slices through INSTANCE
scan_out[i]`` in that file for each arm chain. Each such line must name the
arm's last slice and the right slice chain, or compose stops. A flop name is a Tcl list element. Read as a list, it gives the
instance names from the top down, so a slice flop is
``{g_slice[0].u_slice} {name}``. A name with ``/`` that is no instance is
tried as a path through the netlist's modules. If the top's file lists a
chain that runs through the slices, compose stops, because it cannot tell
where the top's flops sit in that chain. A ``scan_out`` with no chain fails.

Four-state reset
~~~~~~~~~~~~~~~~

``tb/scan/xcheck_slice_tb.sv`` and ``tb/scan/xcheck_top_tb.sv`` work on the
RTL and on a netlist alike, in the four-state simulator, with every register and the register
file starting unknown.

Slice
   ``rst_n`` is low for 16 ``clk`` edges (0.690 ns), then released between
   two edges. The run then continues for 400 cycles with idle inputs: no
   command, no return or link credit, no response, and ``scan_en`` and
   ``test_mode`` low.

Top
   Power-up follows ``tb/eru_tb.sv``. ``clk`` runs at 0.690 ns and ``hclk`` at
   1.667 ns with a 0.237 ns offset. Both resets go low together.
   ``hresetn`` is released just after the 10th ``hclk`` edge, and ``rst_n``
   four ``clk`` edges later, between two edges. The run then continues for
   1,300 cycles with idle inputs: no command, no link credit or response, and
   no AHB transfer (HSEL low, HTRANS IDLE, HREADY high). The run passes the
   1,024-cycle drain window and the table copy, so the ports open during it.

Each control output is sampled at every falling edge of its clock from the
rise of its reset pin onward, and must be 0 or 1. A control output is one
that a receiver acts on in every cycle without a qualifier:

- Slice: ``cmd_credit`` and ``nrsp_credit``, whose pulses are counted;
  ``ret_valid`` and ``nreq_valid``, which qualify the return and request
  data; and ``err_event``, whose pulses are counted in ``ERR_STATUS``.
- Top: ``cmd0..3_ready``, ``ret0..3_valid``, ``nreq_valid[7:0]``,
  ``nrsp_credit[7:0]`` and ``link_rst_n`` on ``clk``, and ``ahb_hreadyout``
  and ``ahb_hresp`` on ``hclk``. This is the same set that the bench checks
  for unknowns.

Data outputs (``ret_tag``, ``ret_status``, ``ret_data``, ``ret*_data``,
``nreq_op``, ``nreq_data``, ``ahb_hrdata``) are read only under their valid
or after a completed read, and ``scan_out`` only in shift. Their unknown bits
are counted and reported, but they do not fail the check.

The bench prints one line per control bit: when it was first known, how
many samples after the release were unknown (with the first unknown value
and its time), and how often it was high. It ends with
``xcheck: N passed, N failed`` and ``XCHECK PASS`` or ``XCHECK FAIL``.

Results
~~~~~~~

These runs used a clean trial build of commit ``fbc31aa``: the slice's
``6_final.odb`` (SHA-256 ``ffae3704d4073689…``) and ``scan_chains.txt``
(``325b943f30f75546…``), with the simulator of tools/README.rst and 243 cell models.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Run
     - Result
     - Time
   * - ``scan-slice``
     - 24 chains of 421 flops (10,104 scan registers, none unchained), each
       of length 421, odd inversion, all flops in place. 906 cycles.
       ``SCAN PASS``
     - 24 s
   * - ``scan-slice`` with ``SCAN_SIM=verilator``
     - the same, two-state. ``SCAN PASS``
     - 107 s
   * - slice shift with ``rst_n`` held low (by hand)
     - ``SCAN PASS``
     - 6 s
   * - ``scan-selftest``
     - 8 cases, each with the expected verdict
     - 8 s
   * - ``xcheck-slice``
     - 11 control bits known from the second edge of the reset and never
       unknown afterwards. ``nrsp_credit`` pulses 8 times, as
       the slice description says. 299 of 310 data bits are still unknown at the end.
       ``XCHECK PASS``
     - 15 s
   * - ``xcheck-slice-rtl``
     - the same control outputs and pulses. ``XCHECK PASS``
     - 1 s
   * - ``xcheck-top``
     - 27 control bits never unknown after the release. The ports opened
       1,030 ``clk`` edges after ``rst_n`` rose, and each ``nrsp_credit``
       pulsed 8 times. ``XCHECK PASS``
     - 2 s
   * - top bench on the top RTL with the eight slices as the final slice
       netlist (by hand)
     - the same figures as the RTL. ``XCHECK PASS``
     - 59 s
   * - ``scan-top`` on a hand-made ``eru_top`` netlist (by hand)
     - Described below. ``SCAN PASS``
     - 108 s

The hand-made ``eru_top`` netlist has eight instances of the final slice
netlist, chained as the top description says (Scan), with a repeater buffer between slices
and a buffer at each ``scan_out``. Each slice has a ``DFFASRHQNx1`` reset
stage that stays out of the chains. Ten top flops form chains 48 to 51, on
``clk``, on a clock gated by an ``ICGx1`` that only ``scan_en`` opens, and on
``hclk``. The top chain file uses odb-style names, some with ``/``. In total
that is 80,842 chain flops, 3,432 cycles, chains 0 to 47 of length 1,684
(4 × 421), and chains 48 to 51 of lengths 3, 2, 4 and 1. The run took 108 s
on an idle machine and about 10 minutes while the top's layout ran alongside.
``SCAN_SIM_THREADS=8`` shortens the simulation to about 90 s.

Seen to fail
~~~~~~~~~~~~

Bad inputs came from ``tb/scan/mutate.py`` and were run through the make
targets with ``SCAN_SLICE_NETLIST``, ``SCAN_SLICE_CHAINS``,
``SCAN_TOP_NETLIST``, ``SCAN_TOP_CHAINS`` or ``SCAN_TOP_ARMS`` set. Each one
ended in ``SCAN FAIL`` or ``XCHECK FAIL`` and a make error:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Report
   * - Chain file with one flop dropped from chain 5 (place 100)
     - Chain 5 expects 420 flops and sees 421, with even/odd inversion. Flops
       after place 99 hold the bit of the next place. One scan register is in
       no chain.
   * - Netlist with two flops of chain 3 trading names (places 10 and 200)
     - Chain 3 shows the right length and inversion, 419/421 flops in place.
       Place 10 holds the bit of place 200, and place 200 that of place 10.
   * - Netlist with a flop of chain 3 and one of chain 7 trading names
     - Chains 3 and 7 each have 420/421 flops in place.
   * - Netlist with the SI nets of a chain-2 flop and a chain-9 flop swapped
     - Chain 2 sees 621 and carries the stream of ``scan_in[9]``. Chain 9
       sees 221 and carries that of ``scan_in[2]``.
   * - ``scan-top`` with no top chain file
     - ``scan_out[48..51]`` have no chain, and 10 scan registers are in no
       chain.
   * - ``scan-top`` with slices 1 and 2 listed in the wrong order
     - Chains 0 to 23 have 842/1,684 flops in place.
   * - Top chain file whose line for chain 30 names ``g_slice[6].u_slice``
     - compose stops: chain 30 leaves through ``g_slice[6].u_slice
       scan_out[6]``, and the arms give ``g_slice[7].u_slice scan_out[6]``.
   * - Slice netlist with ``nrsp_credit``'s output buffer disconnected
     - ``nrsp_credit`` is never known: 400 of 400 samples unknown, first
       ``z`` at 11.040 ns.
   * - Slice netlist with the D pin of ``u_command.cmd_credit`` open
     - ``cmd_credit`` is never known: 400 of 400 samples unknown, first
       ``x`` at 11.040 ns.

``scan-selftest`` repeats the scan cases on a small netlist every time it
runs: flops in the wrong order, a short chain, crossed chains, an inverter
in place of a hold buffer, a clock gate that ``scan_en`` does not open, a
missing flop, and a wrong count.

Not covered
~~~~~~~~~~~

- The top's final netlist came later, from its first detailed route. On it
  ``scan-top`` passed all 52 chains (86,471 scan registers, chains 0 to 47 of
  1,684 flops through four slices, chains 48 to 51 of the top's own flops),
  and ``xcheck-top-netlist`` passed its 27 control bits. CI runs both.
- The targets assume that the slices are the instances
  ``g_slice[N].u_slice`` in the top netlist, and that the top's chain file is
  at ``eru_top/3_place/scan_chains.txt`` with chains 48 to 51. They also
  assume that between the slices of an arm there are only non-inverting
  buffers. A lock-up latch, an inverter or a top flop in chains 0 to 47 would
  need a new composition.
- Both checks simulate without delays. Shift hold timing belongs to timing
  analysis with ``constraints/*.shift.sdc``.
- Only shift is simulated. Capture (``scan_en`` low with ``test_mode``
  high) and the reset bypass in test mode are not exercised.

Scan chain structure
~~~~~~~~~~~~~~~~~~~~

``scripts/check_scan.py`` follows every chain by connectivity in a placed DEF,
from ``scan_in[i]`` through buffers and inverters to each flop's SI and from
its QN to the next, until ``scan_out[i]``. It fails on a chain that ends at
another port or is cut, on a chain longer than the limit (500 flops in the
slice, 2,000 at the top), on a scan flop in no chain or in two, on a flop left
out of scan other than the asynchronously cleared ones, on a chain whose
flops change clock without a lockup latch, and on a chain whose last flop
feeds a synchronizer's first stage. At the top it also checks that chains 0
to 23 pass slices 0 to 3 and chains 24 to 47 slices 4 to 7 in order. CI runs
it on both placed DEFs (``check-scan-slice``, ``check-scan-top``).

It was seen to fail on copies of the placed DEFs with the SI pins of two
chains swapped, a chain cut, two chains of different clocks crossed, two
slices of an arm swapped on one chain, and a chain end moved onto a
synchronizer's first stage, and on a truncated DEF.
