Runs
====

Slice runs on 8 threads. Slacks are at SS for setup and FF for hold, in ps,
on placement estimates up to the clock tree, global routes at global route,
and extracted wires after detailed route and the ECO. Overflow is the global router's, in
tracks over the derated capacity. Area is the utilization of the core
outside the corridor.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `slice_clock_tree <slice_clock_tree.rst>`_
     - clock tree
     - 0.0
     - 0.0
     - -3.8
     - -
     - -
     - 66.3%
   * - `slice_first_route <slice_first_route.rst>`_ (global route)
     - global route
     - -12.3
     - -260.7
     - 0.0
     - 42
     - -
     - 67%
   * - `slice_first_route <slice_first_route.rst>`_ (detailed route)
     - detailed route, GDS
     - +3.8
     - 0.0
     - -22.1 (FF), -31.1 (SS)
     - -
     - 1,492
     - 67%
   * - `slice_pin_access <slice_pin_access.rst>`_
     - detailed route
     - -5.2
     - -7.8
     - +2.4 (FF), +19.2 (SS)
     - 1 (M3)
     - 0
     - 66.5%
   * - `slice_eco <slice_eco.rst>`_ (first ECO)
     - ECO, GDS, views, equivalence
     - 0.0
     - 0.0
     - +0.3 (FF), +13.6 (SS)
     - 0
     - 0
     - 66.9%
   * - `slice_eco <slice_eco.rst>`_ (07:59 RTL, ECO)
     - ECO, GDS, views, equivalence
     - -2.0
     - -2.0
     - +0.5 (FF), +10.1 (SS)
     - 0
     - 0
     - 66.6%
   * - `slice_eco <slice_eco.rst>`_ (last, global route)
     - global route
     - -10.3
     - -136.0
     - -17.3 (FF), +7.2 (SS)
     - 0
     - -
     - 66.4%
   * - `slice_eco <slice_eco.rst>`_ (last, detailed route)
     - detailed route
     - -9.3
     - -62.2
     - -13.3 (FF), +4.1 (SS)
     - -
     - 0
     - 66.4%
   * - `slice_eco <slice_eco.rst>`_ (last, ECO)
     - ECO, GDS, views, equivalence
     - -7.5
     - -43.9
     - -13.6 (FF), +10.6 (SS)
     - -
     - 0
     - 66.6%
   * - `slice_port_timing <slice_port_timing.rst>`_ (first, ECO)
     - ECO, GDS
     - +0.4
     - 0.0
     - 0.0 (FF), 0.0 (SS)
     - 0
     - 0
     - 67.0%
   * - `slice_port_timing <slice_port_timing.rst>`_ (final, global route)
     - global route
     - 0.0
     - 0.0
     - -9.1 (FF), -5.2 (SS)
     - 1 (M3)
     - -
     - 66.7%
   * - `slice_port_timing <slice_port_timing.rst>`_ (final, ECO)
     - ECO, GDS, views, equivalence
     - +2.7
     - 0.0
     - +0.5 (FF), +2.5 (SS)
     - -
     - 0
     - 67.2%

Top runs
--------

Top runs are on 6 threads up to the make check at 8f76c06 and on 8 threads
from then on, with slacks at SS. Placement runs use placement estimates and
ideal clocks, tree runs propagated clocks, and the global route its routes.
Cells are the top's own, without the slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - SLVT
     - Cells
   * - `top_placed_timing <top_placed_timing.rst>`_ (first)
     - placement
     - -188.8
     - -77,864
     - 23.4%
     - 39,231
   * - `top_placed_timing <top_placed_timing.rst>`_ (run 5)
     - placement
     - +17.0
     - 0.0
     - 19.0%
     - 38,692
   * - `top_placed_timing <top_placed_timing.rst>`_ (run 8, routed slice)
     - placement
     - +3.3
     - 0.0
     - 16.0%
     - 38,507
   * - `top_clock_route <top_clock_route.rst>`_ (tree 1)
     - clock tree
     - -107.0
     - -18,126
     - 29.1%
     - 42,195
   * - `top_clock_route <top_clock_route.rst>`_ (tree 2, slice clock buffers)
     - clock tree
     - -185.0
     - -27,778
     - 26.6%
     - 41,484
   * - `top_clock_route <top_clock_route.rst>`_ (tree 2)
     - global route, 204,484 tracks lacking
     - -894.9
     - -869,842
     - 26.6%
     - 41,484
   * - `top_clock_route <top_clock_route.rst>`_ (M4 and M6 at 95%)
     - global route, 173,424 tracks lacking
     - -1,139.8
     - -852,850
     - 26.6%
     - 41,484
   * - make check at 8f76c06 (8 threads, slice pins on M4)
     - placement
     - +8.9
     - 0.0
     - 17.3%
     - 40,209
   * - make check at 8f76c06
     - clock tree
     - -75.9
     - -76,420
     - 21.8%
     - 44,336
   * - make check at 8f76c06
     - global route, 211,701 tracks lacking
     - -1,167.6
     - -965,443
     - 21.8%
     - 44,336
   * - `top_congestion <top_congestion.rst>`_ (run 2, stops kept, clk at the corner, scan)
     - global route, 62,745 tracks lacking
     - -838.6
     - -317,987
     - 27.3%
     - 38,271
   * - `top_congestion <top_congestion.rst>`_ (run 8)
     - clock tree
     - -52.5
     - -14,483
     - 18.8%
     - 41,984
   * - `top_congestion <top_congestion.rst>`_ (run 8)
     - global route, 21,403 tracks lacking
     - -469.4
     - -374,831
     - 18.8%
     - 41,984
   * - `top_first_route <top_first_route.rst>`_
     - detailed route, GDS; 184,858 router violations, extraction refused
     - -52.5 (placement estimates)
     - -14,421
     - 18.8%
     - 41,984
   * - `top_lanes <top_lanes.rst>`_ (run 12)
     - global route, 1,833 tracks lacking
     - -463.9
     - -259,316
     - 24.3%
     - 40,924
   * - `top_lanes <top_lanes.rst>`_ (run 12)
     - detailed route, 51,014 router violations, extraction refused
     - -91.0 (placement estimates)
     - -20,082
     - 24.3%
     - 40,924
   * - `top_lanes <top_lanes.rst>`_ (run 13 (reserve off the slices))
     - detailed route, 27,226 router violations, extraction refused
     - -91.0 (placement estimates)
     - -20,082
     - 24.3%
     - 40,924
   * - `top_lanes <top_lanes.rst>`_ (run 15)
     - detailed route, 16,680 router violations, extraction refused
     - -66.5 (placement estimates)
     - -11,669
     - 23.5%
     - 42,867
   * - `top_lanes <top_lanes.rst>`_ (run 16 (f29e912))
     - placement
     - +0.4
     - 0.0
     - 20.3%
     - 37,494
   * - `top_lanes <top_lanes.rst>`_ (run 16 (f29e912))
     - clock tree
     - -72.5
     - -15,396
     - 18.9%
     - 41,554
   * - `top_lanes <top_lanes.rst>`_ (run 16 (f29e912))
     - global route, 16,113 tracks lacking
     - -392.5
     - -283,635
     - 18.9%
     - 41,554
   * - `top_lanes <top_lanes.rst>`_ (run 16 (f29e912))
     - detailed route, GDS; 16,673 router violations, extraction refused
     - -72.5 (placement estimates)
     - -15,390
     - 18.9%
     - 41,554
   * - `top_lanes <top_lanes.rst>`_ (run 17 (be5287a))
     - placement
     - -1.4
     - -1.4
     - 19.5%
     - 37,540
   * - `top_lanes <top_lanes.rst>`_ (run 17 (be5287a))
     - clock tree
     - -79.1
     - -23,608
     - 22.6%
     - 40,620
   * - `top_lanes <top_lanes.rst>`_ (run 17 (be5287a))
     - global route, 15,509 tracks lacking
     - -305.9
     - -199,447
     - 22.6%
     - 40,620
   * - `top_lanes <top_lanes.rst>`_ (run 17 (be5287a))
     - detailed route, GDS; 5,163 router violations (4,026 at the notch), extraction refused
     - -79.1 (placement estimates)
     - -23,507
     - 22.6%
     - 40,620

Whole sign-off runs of the slice:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks passed
     - Failed
   * - `slice_signoff_1 <slice_signoff_1.rst>`_
     - 23
     - structure, ir, drc, slack, record
   * - `slice_signoff_2 <slice_signoff_2.rst>`_
     - 26
     - drc
   * - `slice_signoff_3 <slice_signoff_3.rst>`_
     - 27, SIGNOFF PASS
     - none
   * - `slice_signoff_4 <slice_signoff_4.rst>`_ (frozen RTL)
     - 27, SIGNOFF PASS
     - none

Whole sign-off runs of the top, and checks run again alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks passed
     - Failed
   * - `top_signoff_1 <top_signoff_1.rst>`_ (run 8 layout, 0df8237)
     - 16 of the 26 that ended (drc stopped)
     - structure, crossings, gatesim, lvs, parasitics, electrical, slack,
       clocks, ir, routing
   * - structure and crossings again, on the run 8 layout with the listed
       crossings
     - structure
     - crossings (the fabric reset's level sampled as data)
   * - gatesim and lvs again, run 9 layout (d73c5ef) with the slices'
       assertions waiting for the first reset and the merge's absolute LEF
       paths
     - gatesim, 24 of 24
     - lvs: 479 shorts and 92 opens, the route's
   * - crossings again, run 9 layout, with every entry
     - crossings, 9 of 9
     -
   * - `top_signoff_2 <top_signoff_2.rst>`_ (run 16 layout, f29e912),
       drc in a run of its own
     - 20 of the 29 that ran
     - parasitics (its stale pending row), clocks, levels, record; open:
       routing, ir, lvs, slack, electrical, drc (7,657 markers in 16 rules)
   * - levels again, after slice_signoff_4
     - levels, 1 of 1
     -

Flat timing:

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Segments met
   * - `flat_timing_1 <flat_timing_1.rst>`_
     - placed, ideal clocks
     - -22.7
     - -112.6
     - 43 of 45
   * - `flat_timing_2 <flat_timing_2.rst>`_
     - first route (run 8), sign-off's extraction
     - -417.7
     - -57.4
     - 30 of 45
   * - `flat_timing_3 <flat_timing_3.rst>`_
     - run 16, sign-off's extraction, every driver annotated
     - -258.4
     - -33.5
     - 25 of 45
