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
     - AHB-Lite master for single transfers, with a check of every response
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
an expected return with its data and status. A remote operation becomes an
expected request (operation, node, offset, operands) in the queue of its
slice and port, together with the old memory word it should see. A
translation or address-range fault, a bad command and a DESC with too many
mask bits each set the expected ``ERR_STATUS`` bit.

When a request appears on a link, the router looks for it at the head of the
four port queues of that slice. All elements of one vector command count as
the head, because the specification does not fix their order on the link.
A request that matches no head is an error. The router then executes the
request on its own home memory and checks the old word against the model's.
Its response goes out exactly 96 cycles after the request, when it holds a
response credit.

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
  while ``rst_n`` is. No port is ready while ``hresetn`` is low. These hold
  at every edge, the first edge after an asynchronous assertion included.
- A slice sends a request only on a credit, never reuses an outstanding
  entry while its response is out, carries the current epoch in the tag,
  and never holds more than 8 response credits at the router.
- Every AHB-Lite transfer ends with OKAY and HRESP low, or with the
  two-cycle ERROR response. HREADYOUT is high and HRESP low during the
  fabric reset.
- A watchdog ends the run with an error after 40,000 cycles (60,000 for the
  random run), and the run stops after 20 errors.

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
     - Core reset; L1; L4; fourth case below
   * - ``fabric_reset``
     - ``hresetn`` alone with GETs and FADDs outstanding; a pending table
       write is abandoned; commands presented while ``hresetn`` is low wait.
       A write and a read are made in the first ``hclk`` cycles after
       ``hresetn`` rises, the table reads back zero, the epoch is 0, the
       operations in flight complete and ``ERR_STATUS`` keeps its bits. A
       second pulse takes a read in its first cycle.
     - Fabric reset; L4
   * - ``errors``
     - Translation faults (invalid entry, beyond the limit), address-range
       faults, both at once (range is reported), a vector half beyond its
       limit, opcodes 10 to 14, opcode 15 from a port (the table is not
       changed), vectors with ``ereg[2:0]`` not 0, a DESC with 17 mask bits,
       responses with a non-zero status, a response to a free entry and one
       with the wrong epoch, ``ERR_STATUS`` bits and their clearing, and
       AHB-Lite transfers of a byte, a halfword and to unmapped addresses.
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
       and a new GET on the same tag; GETs and FADDs outstanding at a core
       reset whose responses arrive after the drain while new GETs hold
       their entries; a PUT that the home fails, followed by GET, LOAD,
       STORE and LOAD.
     - L1; L3; third case below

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

Results
-------

Measured with ``make bench`` (Verilator 5.046) and with the four-state
simulator's target in ``tools/sim.mk``, on the RTL whose sources (the files
of ``designs/eru_top.json`` in order, then ``sim/fakeregfile_128x64.sv``)
hash to SHA-256 ``791baa85549ec1a2…``. Both simulators give the same figures.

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
     - 9 (slices 4 to 7), 7 (slices 0 to 3)
     - at most 10
   * - ``fill_latency_cycles``
     - 6 (slices 4 to 7), 5 (slices 0 to 3)
     - at most 7
   * - Second reader of one port after the response
     - 6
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
     - Cycles
     - Verilator (s)
     - Four-state (s)
   * - ``workload``
     - 7,417
     - 1.32
     - 1.74
   * - ``latency``
     - 5,267
     - 0.83
     - 0.57
   * - ``core_reset``
     - 2,745
     - 0.47
     - 0.41
   * - ``fabric_reset``
     - 1,962
     - 0.35
     - 0.38
   * - ``errors``
     - 2,892
     - 0.49
     - 0.64
   * - ``ordering``
     - 10,150
     - 1.77
     - 1.01
   * - ``desc_table``
     - 3,789
     - 0.68
     - 1.09
   * - ``tags``
     - 2,218
     - 0.45
     - 0.85
   * - ``random +seed=1``
     - 10,099
     - 1.72
     - 1.75
   * - ``random +seed=2``
     - 9,362
     - 1.60
     - 1.58
   * - ``reset_epoch``
     - 4,233
     - 0.83
     - 0.52
   * - All runs
     -
     - 10.51
     - 10.54

The Verilator build takes about two minutes with three threads. Run times
vary with the load on the machine; one earlier pass of all runs took 17.7 s
in Verilator. The sign-off command's own bench check (``--only
design,bench``) passed all 11 runs on the same sources and recorded the same
figures. All runs also passed with the bench's variables started random and
all ones, on a behavioural stand-in of the unit (see below); they were not
yet run that way on the RTL, which sign-off's gate-level check does.

Two faults were seen on earlier RTL during the bench's development and are
fixed in the measured version: ``cmdN_ready`` was still high at the first
``clk`` edge after ``rst_n`` or ``hresetn`` fell, and a DESC's base bits 33
and 32 came from the number of the issuing port instead of command bits 97
and 96.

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

Points the specification leaves open
------------------------------------

- The order of returns on one port is fixed only for the cases of the
  ordering table, so the bench matches returns by tag.
- The order of a vector's elements on the link is not given; the bench
  accepts any order within one vector.
- Whether a PUT's acknowledgement with status 0 clears a register's error
  bit is not said; the bench accepts either outcome on a later LOAD.
- The fabric reset does not list ``ERR_STATUS`` among what it clears; the
  bench expects the bits to stay.
- Which table a command uses when it was taken before ``hresetn`` fell but is
  translated after the cleared copy is not said; the runs avoid the case.
- Writes to ``STATUS`` and ``CONFIG`` (read-only, at mapped addresses) are
  not said to give ERROR or be ignored; no run makes them.
- A command whose slice field is ``SLICES`` or more cannot be made with 8
  slices, so status 2 and its error bit are not reached; the fault class of
  that bit is also not given.
- Ports may be held for a table copy (``STATUS`` bit 1), so the bench does not
  require a port to be ready in the first cycle after a table write ends.
