Top: port registers off the early lane clock and far channels fed from M8 (runs 37a to 37c)
===========================================================================================

Run 36c (runs/top_extraction_lanes.rst) left three things to mend at the top:
two scan-chain ends among the corner station's lane registers took the early
lane clock and broke the port skew limit, the static drop peaked at the west
end of the far channels, and the whole run's ``levels`` check failed because
the slice's GDS had been merged again. A fourth came out of the last: that
run's power was 37.4 mW against 430.6 mW on run 35d.

Every run used 8 threads and run 35's synthesis and floorplan. Slacks are in
ps, setup at SS and hold at FF.

Causes and fixes
----------------

Power and levels
   Sign-off counts each hardened slice with the power of the slice's own run,
   but only if that run judged the GDS in hand. The make target had merged the
   slice's GDS again before the top's whole run on run 36c, and the merge wrote
   new dates into the header, so ``levels`` failed and each slice counted 0 W
   (``power/instances.tsv`` of that run). Its drop of 14.16% was therefore the
   top's own cells alone. ``scripts/merge_gds.py`` now writes no time stamps:
   two merges of the slice's DEF gave the same bytes, the slice's eighth whole
   run on that GDS ended ``SIGNOFF PASS eru_slice: 28 passed`` (its figures
   unchanged), and on runs 37a and 37c the power check reads "each eru_slice
   counts with the 49.46 mW of its own run".

Port registers
   The clock stage now leaves out of the lane advance every register that an
   input other than a clock reaches, or that reaches an output, along timing
   arcs. On run 35's placement that is exactly ``lane_data_out[206]`` and
   ``[222]``, the two that failed. The corner's lanes take 120 ps instead of
   90 (run 36c read its lanes into slice 7 at -124.7 ps and the hub's lanes
   into them at -45.1 ps, so 30 ps more balances the two at about -95 ps if
   the rest stays put). Run 37b keeps 90 ps for comparison.

Far channels' feeds
   The far channels' M8 pair stopped short of the link pins' stretch, so the
   link ports' buffers at the channel's west end were fed along the rails from
   about 50 um east. The pair now runs the whole channel, and over the stretch
   its stacks keep four rows of cuts (the footprint that the repair stage
   leaves every stack), so each takes 10 M4 and 7 M6 tracks instead of 34 and
   25, and the stretch keeps 188 of its 207 M4 tracks and 141 of its 155 M6
   tracks clear, where run 36c's route used up to 163 and 112. The grid is
   otherwise unchanged, shape for shape. On run 36c's clock-tree database our
   estimate (``scripts/ir_drop.tcl``) took the four far channels from 15.5,
   76.1, 89.1 and 58.0 mV to 8.4, 8.5, 9.5 and 7.0 mV on VDD (17.0, 69.5, 89.3
   and 52.5 to 10.7, 9.5, 10.4 and 8.8 mV on VSS), the router's own check of
   the grid found nothing on the new shapes, and the global route on that
   placement lacked 16,253 tracks against 16,217. Run 37c has the new grid.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clock stage, grid
     - Tree, hold cells at the tree
     - Global route, tracks lacking, setup / hold
     - Repair stage (OpenROAD's extraction)
   * - 36c
     - hub 50 ps, corner 90 ps, every lane register; flow's grid
     - 749 cells, 3,203
     - 16,217, -98.2 / -12.6
     - -124.5, TNS 9.4 ns, 47,815 cells, clean
   * - 37a
     - hub 50, corner 120, port registers out; flow's grid
     - 602 cells, 5,743
     - 17,001, -88.0 / -36.7
     - -77.0, TNS 18.4 ns, 51,151 cells, 3 M3 shorts left
   * - 37b
     - hub 50, corner 90, port registers out; flow's grid
     - 426 cells, 6,471
     - 16,736, -100.7 / -31.5
     - -151.2, TNS 88.6 ns, 61,951 cells, 1 violation
   * - 37c
     - as 37a; far channels fed from M8
     - 706 cells, 5,677
     - 16,098, -107.5 / -22.5
     - -127.0, TNS 8.4 ns, 50,888 cells, clean

Each run's tree came out different, and each put between 5,700 and 6,500
hold buffers at the tree stage where run 36c put 3,203 (2,300 to 2,500
endpoints short of hold against 1,582). The late hold repair of the repair
stage then added 4,510 to 6,750 more. On run 37b they went to the hub's port
inputs, where up to nine hold buffers stand on a 45 um path from
``cmd1_valid``, and setup there fell to -151.2 ps. The mean clock arrival at
SS rose from 522 ps (run 36c) to 590 ps on run 37a and 575 ps on run 37c with
the 120 ps advance.

Run 37a's repair stage ended with three M3 shorts that its last route could
not clear. Its sign-off, stopped once run 37c was chosen, read setup -77.1 ps
at 609 endpoints (18.3 ns), a drop of 19.58% and 20.09% at the far channel
below slice 6 with the slices' power counted, one pin over the slew limit
(331 ps), and the three shorts in routing and lvs. Run 37c is the layout kept
(commits 5e4cee3 and 4970086).

Sign-off of run 37c
-------------------

The top's whole run on run 37c's build, on 8 cores with ``--record``, took 60
minutes and ended:

.. code-block:: text

   SIGNOFF OPEN eru_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   OPEN  slack        47 of 48 items passed
           fail setup/func/SS: -0.12665 ns (at least 0), g_slice[6].u_slice/scan_out[1] to g_slice[7].u_slice/scan_in[1]; 521 of 15470 endpoints miss, by 8.349 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 10.527 % (at most 1.5), 73.7 mV at rebuffer15661 (160.326, 136.35)
           fail drop/VSS: 10.119 % (at most 1.5), 70.8 mV at return_repeater12579 (270.972, 135)
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
           note: each eru_slice counts with the 49.46 mW of its own run
   PASS  levels       1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Check
     - Run 34
     - Run 36c
     - Run 37c
   * - slack, setup at SS
     - -111.5 ps, 406 endpoints, 12.8 ns
     - -124.7 ps, 443 endpoints, 9.3 ns
     - -126.7 ps, 521 endpoints, 8.3 ns (open)
   * - slack, setup at TT
     - met
     - +51.4 ps
     - +72.3 ps
   * - slack, hold at FF
     - +1.1 ps
     - +7.7 ps
     - +4.4 ps
   * - clocks, port skew
     - passed
     - 73.6 ps at 2 registers (failed)
     - passed
   * - ir, static drop
     - 13.34%, 13.27%
     - 14.16%, 14.40%, slices at 0 W
     - 10.53%, 10.12% (open)
   * - power
     - 429.0 mW
     - 37.4 mW, slices at 0 W
     - 434.9 mW, 395.7 mW of it the slices

Every other check passed, drc with no judged marker on the 1,037 windows drawn,
routing and lvs clean, and every pin within the slew limit (worst 302 ps). The
slice's own run that ``levels`` and ``power`` read is its eighth.

Project checks on the same build: the top's floorplan check (band density 75.2%,
74.1% and 74.8%, with its pending row), scan chains, SLVT (17.2%), flow gate,
reset checks of RTL and netlist, port clocks, equivalence, scan shift (52 chains)
and ``make handoff`` passed. Flat timing on OpenROAD's extraction at both levels
met 216 of the 226 segment checks (worst segment -50.0 ps, the corner station's
lanes into slice 7), and over all paths read setup -129.9 ps at slice 6's scan path
into slice 7 and hold -7.3 ps at the hub's port registers from the cmd ports,
where the top's own sign-off reads +4.4 ps. The IR split reads 11.01% and 10.61%
against 2.5%. The bus plan and the budgets' slack were regenerated from this run.

Where setup misses on run 37c, by start and end (sign-off's SS report):

.. list-table::
   :header-rows: 1

   * - Paths
     - Ends
     - Worst, ps
     - In all, ns
   * - slice 6's scan outputs into slice 7's scan inputs
     - 2
     - -126.7
     - 0.14
   * - the corner station's lane selects into slices 6 and 7
     - 93
     - -49.9
     - 2.84
   * - slices' returns into the hub's return registers
     - 108
     - -45.6
     - 1.43
   * - the corner station's lane data into slices 6 and 7
     - 17
     - -44.5
     - 0.33
   * - ``cmd3_valid`` into port 3's entry registers
     - 254
     - -26.1
     - 3.24
   * - far stops' return logic into the corner station, and the rest
     - 47
     - -21.9
     - 0.36

The worst two ends are scan paths between slices. The functional mode holds
``scan_en`` low, so no scan flop captures them, and the SDC already gives the
top's own scan ports four cycles on that proof (top-level design, Timing
exceptions); the paths between slices have no such exception and are timed
in one cycle, with 252 ps of hold buffers on their 271 um. With the same
exception the worst end would be -49.9 ps. It was not added, since the layout
was built without it and the flow's stages would then stand on constraints
other than the committed ones; it is the first change for the next run.

The drop now peaks in the trunk's band east of slices 0 and 1, which the flow's
grid feeds through the channels' M3 straps from the pairs below the band and in
the margin (runs/top_power.rst). The far channels read at most 12.6 mV (1.80%) on VDD and 15.3 mV (2.19%) on VSS,
near the east end of the link stretch, where run 37a read 137 and 141 mV at its
west end.

What was not done
-----------------

- The exception for the scan paths between slices, above.
- Why the trees of runs 37a to 37c asked for 50 to 100% more hold buffers
  than run 36c's was not traced.
- Run 37a's three shorts were not repaired; its sign-off was stopped after
  routing, so drc and levels did not run on it.
- The grid of the band and the hub is unchanged, so the drop stays open.
