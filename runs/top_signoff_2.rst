Top: second whole sign-off run
==============================

The layout of run 16 (commit f29e912, runs/top_lanes.rst) went through every
check of the sign-off command, in two runs with their own output folders
that together cover the whole list: drc alone, since it is most of a top's
run, and every other check beside it. Both read a copy of run 16's files
(``-D build=<copy>``), so that later flow runs could not change them:

.. code-block:: text

   signoff run signoff/eru_top.toml --only <every check but drc> -D build=<copy> --out <A> -j 4
   signoff run signoff/eru_top.toml --only drc -D build=<copy> --out <B> -j 6

The first took 65 minutes. The slice's views and GDS were those that ``make``
builds on 8 threads at the same commit.

.. code-block:: text

   SIGNOFF FAIL eru_top (not signed off): 20 passed; failed: parasitics, clocks,
   levels, record; open: routing, ir, lvs, slack, electrical; not applicable:
   frozen, antenna, rebuilt, faults; not run: drc

Against the first whole run (runs/top_signoff_1.rst) structure, crossings and
gatesim now pass in the whole run, and parasitics passes its items: every
loaded net is extracted, where 130 had no parasitics before. It failed only on
its pending row, which had nothing left to cover and has been removed.

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run (run 8)
     - Second (run 16)
   * - routing
     - 130 nets open, the router's rule classes
     - 0 nets open, 15,138 rule markers in 41 classes, 3,241 shorts traced
   * - lvs
     - 479 shorts and 92 opens (run 9, again alone)
     - 662 shorts, one of them joining VDD and VSS through signal nets
   * - slack, setup at SS
     - -343.2 ps, 2,367 endpoints
     - -258.6 ps, 1,515 endpoints (-108.5 ps at TT)
   * - slack, hold at FF
     - -35.0 ps, 335 endpoints
     - -33.5 ps, 231 endpoints
   * - electrical
     - 3,295 pins over the slew limit at SS, worst 0.769 ns
     - 2,616 pins, worst 0.869 ns; 38 ports meet logic with no buffer
   * - clocks, port skew
     - 35.0 ps at SS, one register
     - 36.1, 40.7 and 43.0 ps at SS, TT and FF, one register
   * - ir, static drop
     - 16.8% (VDD), 16.3% (VSS)
     - 10.96% (VDD), 10.74% (VSS)
   * - power
     - passed
     - passed, 28.4 mW on the workload
   * - drc
     - stopped after 493 of 1,037 windows
     - judged on all 1,037 windows (a fifth of the die's 5,185, as the
       command draws them): 7,657 markers in 16 rules that stock blocks do
       not break, the GDS equal to the database

Findings
--------

- The worst setup path is a far lane whose second station repeater was
  legalized into the first far channel, so its stretch to the third station
  runs 330 um up the outer channel on M5 and takes 376 ps
  (``trunk_repeater10516``). Timed alone on the same extraction, a lane
  whose repeaters stand where they belong still misses into slice 3 by
  75.7 ps: its 220 um stretches take 254 and 141 ps
  (runs/flat_timing_3.rst).
- The 38 ports without a buffer are the scan outputs of the slices' chains,
  which the chain stitching connects to the ports after the port buffers are
  placed (on the west edge their long wires got repair's buffers, now they
  are a few microns long), and four inputs (``cmd0_valid``, ``cmd2_valid``,
  ``cmd3_valid``, ``hresetn``) whose port buffers timing repair replaced.
- The drop sits in the band east of slice 1 again, at a clock leaf buffer,
  and fell from 16.8% to 11% when the stations were split over all four
  bands (doc/floorplan.rst, Power grid).
- levels failed because the slice's own whole run, under build/signoff,
  judged an older GDS and the RTL before the last RTL changes. The slice was
  run again whole on the frozen RTL (runs/slice_signoff_4.rst) and levels
  then again alone (below).
- record failed because runs/signoff.csv has no row for the top: no whole
  top run has yet been made with ``--record``.
- The sign-off's figure ``die_area_um2`` reads the top's bounding box,
  512,294 um2 (608.526 x 841.860 um), not the L polygon's 174,576 um2.

The drc run took 101 minutes on 6 cores. Its markers by rule:

.. code-block:: text

   V6.S.1-2-3 4,185   M4.S.2 825   M6.S.2 484   M6.W.2 415   M4.W.2 414
   M5.S.2 374   M7.W.2 339   V4.S.1-2-3 258   M7.AUX.3 144   M7.S.2 88
   V5.S.1-2-3 78   M7.S.1 30   M2.S.6 12   M6.AUX.3 6   M3.S.6 3   M6.S.1 2
   262,083 markers in 22 rules that stock blocks break too, not judged

Where these lie and how many are the router's own violations seen again has
not been looked at yet.

What was not run or not finished
--------------------------------

After the slice's fourth whole run (runs/slice_signoff_4.rst), ``levels``
was run again alone on the same copy with its own output folder, and passed
(1 of 1). ``record`` stays failed until a whole top run is made with
``--record``. No check was left out of the two runs together.
