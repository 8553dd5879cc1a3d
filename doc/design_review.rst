Design review
=============

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. The table keeps each fault they showed, with
its failing case, the fix now in the design and the test or run that covers
it. Rows R1 to R4 come from a second reading of the plan against the
requirements. Rows D1 to D8 are faults that the sign-off runs and routes of the
top found later. The state column says what has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - O1
     - high
     - VGETs to registers 0, 8, 16 and so on all landed in slice 0 when the
       slice was the top field of the index, so the unit took one VGET per 8
       cycles.
     - Slices are interleaved by 8-register block: slice ``e[5:3]``, local
       index ``{e[11:6], e[2:0]}``.
     - Bench run ``workload``: ``vector_gets_per_cycle`` at least 1.0.
     - passed: 1.000 VGET per cycle, one port and four
   * - O2
     - high
     - A LOAD reads r empty and the fill of r arrives before the LOAD takes
       its waiting-reader entry, so the LOAD waits forever. A read in a row's
       write cycle returns old data because the macro has no read-through.
     - Fill-to-LOAD compare in every stage from state read to allocation; a
       state read in the fill's cycle sees the fill; write-to-read bypass; a
       STORE that loses its bank to a fill stalls one cycle.
     - Pipeline model; bench run ``ordering`` (LOAD swept from 3 cycles
       before to 3 after the response; STORE then LOAD with a fill to the
       same bank).
     - passed in the pipeline model and the bench
   * - O3 / B2
     - high
     - With 64 outstanding entries and a 100-cycle round trip a slice issues
       only 0.64 requests a cycle.
     - 128-entry outstanding table, tag ``{epoch, entry[6:0]}``; the bench's
       home answers in 96 cycles, which the specification states with the
       throughput.
     - Bench runs ``workload`` (requests and responses per slice cycle at
       least 1.0) and ``tags`` (every entry in flight).
     - passed: 1.000 requests and responses per slice cycle
   * - O4
     - medium
     - Four ports LOAD one empty register of the far slice; a single return
       channel releases them in four successive cycles and misses the 7-cycle
       bound.
     - The return channel carries a port mask and a tag per port, and the
       stop inserts into every lane of the mask in one cycle.
     - Bench run ``latency``: four ports wait on one register of slice 7,
       ``fill_latency_cycles`` at most 7.
     - passed: fill latency 7 since stop 6's return station (6 before it)
   * - O5 / L5
     - medium
     - A table write completes while its copy waits for credits behind full
       FIFOs, so GETs in that window use the old entry although the register
       reads back the new one.
     - Table copies bypass the FIFO and need no credit, have priority on lane
       0, and the write completes only once every slice applied the copy.
     - Bench run ``desc_table``: FIFOs full of VGETs, table write, GET in the
       first cycle after ``HREADYOUT``.
     - passed in the bench
   * - L1
     - high
     - A GET with tag 0 is in flight, a core reset follows, a new GET reuses
       tag 0, and the old response fills the new register.
     - An epoch bit in the fabric domain, toggled at each core reset, carried
       in the tag; stale and free-entry responses are dropped; a drain window
       after each core reset (see R3).
     - Message model; bench runs ``core_reset`` and ``reset_epoch``.
     - passed in the message model and the bench
   * - L2
     - high
     - Ports 1 and 2 each hold a DESC, slice 0 grants lane 1 and slice 1
       grants lane 2, and neither broadcast can go; or streaming VGETs keep
       the eight credits from ever being free together.
     - Unit-wide DESC grant by one rotating pointer; the hub keeps returning
       credits until it holds all eight.
     - Message model (deadlock); bench run ``desc_table``.
     - passed in the message model (no deadlock) and the bench
   * - L3
     - high
     - PUT r leaves r full, a GET r follows, and the PUT's error response
       fills r and releases waiting commands before the GET's data arrives.
     - PUT and VPUT empty their registers until the acknowledgement, which
       sets full with the data unchanged.
     - Message model (one operation per register); bench run
       ``reset_epoch`` with the home failing the PUT.
     - passed in the message model and the bench
   * - L4
     - high
     - A re-synchronized ``hresetn`` made the AHB-Lite block ignore a write in
       the first cycle after reset. Link credits were lost when the router
       and a slice left reset in different cycles.
     - ``hresetn`` is used directly with recovery and removal checks;
       ``rst_n`` is synchronized once and sent at equal depth to every slice
       and out as ``link_rst_n``.
     - Bench runs ``fabric_reset`` (transfer in the first cycle) and
       ``core_reset`` (credit counts after reset).
     - passed in the bench
   * - B1
     - high
     - A 90 by 90 um slice had 103% cell density outside a corridor that
       holds no cells.
     - No cells in the corridor; utilization 63% over the core outside it.
     - Slice floorplan and placement; the floorplan check.
     - placed slice: 65.0% outside the corridor, no cell in it
   * - B3
     - medium
     - A 10 um channel in the vertical arm holds 364 M4 and M6 tracks against
       295 link wires and about 720 stop connections.
     - In FS the slice's unused corridor lies above its channel and carries
       the stop taps, repeater jogs and link fan-out.
     - Top pin placement and global route: no overflow in each vertical
       channel.
     - open: the detailed route is clean in the far channels and corridors
       and sign-off's routing check passes (run 29, via keep-outs at the link
       pins of slices 6 and 7, runs/top_trunk.rst); the global route is still
       short of its reserve (15,414 tracks in all on run 26; the corridors of slices 4 to
       6 about 1,000 tracks each on run 21), though of no real track on
       run 17 (runs/top_overflow.rst)
   * - B4
     - medium
     - A 30 um corridor gave 1,093 tracks for about 900 bits, over capacity
       after the usual global-route derating.
     - Corridor 40 um (1,458 tracks); segment budgets use 50 ps per 100 um on
       M4 and count the insert gates.
     - Top global route per layer in each corridor; flat timing of the trunk
       segments.
     - open: the near corridors route clean (runs 21 to 26), but the global
       route is still short of its reserve over corridors 1 and 3 (about 900
       tracks each on run 21), and flat timing of run 29 meets 99 of 103
       functional segments, worst -71.9 ps, every near command segment met
       (runs/top_trunk.rst, doc/bus_plan.rst)
   * - B5
     - medium
     - A repeater per bit in every channel plus a stop needs about 363 um2 in
       a 300 um2 band.
     - Repeaters in every second channel; the stops' insert gates repeat the
       return lanes; each band at most 70% dense. Only a stop's cells on the
       lanes stand in the band, the rest of the stop below it.
     - Top placement density map, global route, flat timing.
     - open again: run 19 held the near bands at 36 to 43% with repeaters in
       every second band (runs/top_closure.rst), but those 220 um stretches
       took 200 to 230 ps on run 21's extraction, and with a repeater in every
       band from run 22 on the bands east of slices 0 to 2 are 74.2 to 75.5%
       full on runs 23 to 26 (runs/top_trunk.rst; signoff/pending)
   * - R1
     - high
     - A LOAD waiting on a PUT gets the acknowledgement's empty data instead
       of the register's value.
     - A PUT acknowledgement leaves the data alone; a waiting or matching
       LOAD reads the macro with priority over the pipeline (up to 4 slice
       cycles, which still meets 7).
     - Pipeline model; bench run ``ordering`` (PUT then LOAD).
     - passed in the pipeline model and the bench
   * - R2
     - high
     - Two waiting LOADs of one register from one port; the return channel
       holds one tag per port, so one LOAD never returns.
     - The fill's data is kept and the readers of one port are released one
       per cycle; later fills wait.
     - Pipeline model; bench run ``ordering``.
     - passed in the pipeline model and the bench
   * - R3
     - high
     - ``hresetn`` alone clears the epoch, a core reset toggles it back, and a
       stale response matches a new operation's tag.
     - After every core reset the ports stay not ready for a drain window of
       1,024 cycles, in which stale responses find free entries and are
       dropped.
     - Message model; bench run ``reset_epoch``.
     - passed in the message model and the bench
   * - R4
     - medium
     - A table write pending at a core reset either hangs the bus or is
       applied after reset although the bus was told it failed.
     - A core reset ends a pending table write with ERROR and leaves the
       master entry unchanged; both handshakes restart before the full copy.
     - Bench run ``core_reset``.
     - passed in the message model (tables run) and the bench
   * - D1
     - medium
     - The copier and the port gate sampled the fabric reset synchronizer's
       output, which falls with ``hresetn`` without regard to ``clk``, so a
       fabric reset next to a ``clk`` edge could upset them.
     - A second synchronizer for that level in the core domain; only the
       ports' immediate clear of ``cmdN_ready`` takes it directly.
     - Sign-off crossings; bench run ``fabric_reset``.
     - passed: crossings 9 of 9 on the run-9 top, all bench runs
   * - D2
     - low
     - In the top's gate-level simulation the slices' registers start at
       drawn values, and their assertions were judged at the first edge,
       before any reset.
     - Each assertion also waits until its reset has been low once.
     - Sign-off gatesim of the top.
     - passed: 24 of 24
   * - D3
     - medium
     - The trunk bands of the horizontal arm keep M4 to M7 free, so the
       rails of the station repeaters and stop cells there are fed only by
       the channel's thin M3 straps, from M8 pairs up to 40 um away.
     - The near stations split by bit over all four bands, which halves the
       repeaters' current in each; no stiffer feed yet.
     - Sign-off ir of the top.
     - open: 10.96% static drop east of slice 1 on run 16, from 16.8%
       (limit 1.5%)
   * - D4
     - medium
     - 38 of the top's ports meet logic with no buffer: the slices' scan
       outputs, which the chain stitching connects after the port buffers
       are placed, and four inputs whose port buffers timing repair replaced.
     - The stitching feeds each scan output's own port buffer, and repair is
       kept off every port buffer.
     - Sign-off electrical of the top (port_buffers).
     - passed on runs 18 and 19 (runs/top_closure.rst)
   * - D5
     - medium
     - 97 of the 533 lanes that leave the corner station northward have a
       station repeater outside its own channel after placement, 11 of them
       160 um short of it; the worst setup path of the top is one of these.
       They leave it in the setup repair and second legalization that
       follow the first legalization.
     - The station repeaters are locked in place after the first
       legalization.
     - A count of each lane's repeaters by channel in the placed DEF; sign-off
       slack of the top.
     - passed in run 17: no repeater more than a few rows out of its channel
       (34 lanes keep the first one in the corner square's top rows), and the
       detailed route fell from 16,673 violations to 5,163
       (runs/top_lanes.rst)
   * - D6
     - medium
     - The core reset's clear reaches the far stops' reset stages across both
       arms, about 1 mm, and missed recovery by 67.4 ps with the two cycles
       that the SDC gave every stage (run 17).
     - The far stops' stages are fed from the corner's stage, still low at the
       second edge after the release, so their release gets three cycles; two
       assertions in ``eru_top`` check the corner's output at both edges.
     - Bench run ``core_reset`` (and every run, at its first reset); sign-off
       slack, recovery.
     - passed: recovery met on run 19; pointed at the near stops' input the
       second assertion fails at the first release
   * - D7
     - medium
     - The ports on the notch's edges were drawn up to the edge, which the
       router counts as an obstruction on every layer, so each pin's end broke
       its own end-of-line rules there: 4,026 of run 17's 5,163 violations.
     - Those pins stop 0.072 um inside the L, past M6's end-of-line keep-out.
     - Router report of the top's route.
     - passed from run 18: no violation at the notch
   * - D8
     - high
     - The reset stages' multicycles named the stops' stages with escaped
       brackets, which sign-off's netlist writes otherwise, so sign-off timed
       every stop's release in one cycle (recovery -831.8 ps, run 18).
     - The SDC finds the stops' stages by the slice index in their names.
     - Sign-off slack; the patterns matched on the synthesized and the final
       netlist in the static timing tool (15 and 25 stages).
     - passed on run 19

The platform's simulation model of the register file has one address port
and ORs write data into the row, so the project uses its own model written
from the macro's LEF and Liberty pins. The macro's Liberty is typical only,
so its timing at SS is an estimate.
