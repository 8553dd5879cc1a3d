Runs
====

Every run that decided something, failed ones included, has a short record
in this folder. The table below lists every run of the slice (``eru_slice``)
and of the top (``eru_top``), with a row for each stage that its record gives
figures for. Each figure was written down together with its run, in the run's
record, in this table or in the message of the commit that brought the run
in. A cell is left empty where none of them gives the figure.

Reading the table
-----------------

The commit is the one whose files built the run, where a record or a commit
message names it. Runs made between two commits, while the work went on, have
none. Slice runs used 8 threads. Top runs used 6 threads up to the ``make
check`` run at 8f76c06 and 8 threads from then on. Flat timing used 4 threads,
and the sign-off runs 4 to 6 cores.

Slacks are in ps, setup at SS and hold at FF unless another corner is named.
The setup cell says what the run was timed on: placement estimates (ideal
clocks at placement, propagated clocks after the tree), the global routes,
the flow's extraction after detailed route and the ECO, or the sign-off
command's extraction. Our extraction refuses the top's detailed routes for
their shorts, so the flow times those on placement estimates. Hold is timed
on the same basis as setup unless the cell says otherwise. TNS is in ps
unless it is marked ns.

Overflow is the global router's. For the slice it is counted in tracks over
the derated capacity, and for the top in tracks lacking by the congestion
report. The DRC cell gives either the detailed router's violations or the
markers that the sign-off command judged, and says which. Area gives the die,
and where a record has them the cell area or the slice's utilization of the
core outside the corridor. Cells are counted at the row's stage unless
marked as synthesized, together with the SLVT share and the hold cells that
the tree stage or the ECO added. The top's counts are its own cells,
without the slices.

The top's placement record numbers its runs 1 to 8, and these are listed as
placement runs. The runs numbered 1 to 17 are the later series from synthesis
to detailed route, in top_congestion (1 to 9) and top_lanes (10 to 17). Flat
timing times the top together with its eight slices, so its rows have the
level "both".

Every run
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit
     - Stage reached
     - Setup WNS, timed on
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Cells
     - Record
   * - slice
     - first placement
     - 378509c
     - placement
     - +21, placement estimate
     -
     -
     -
     -
     - utilization 64.8%
     - 30,438
     -
   * - slice
     - placement with the 75% port budgets
     -
     - placement
     - +16.5, placement estimate
     -
     -
     -
     -
     -
     - 30,438
     - `slice_clock_tree <slice_clock_tree.rst>`__
   * - slice
     - tree with the macros on it
     -
     - clock tree
     - +0.2, placement estimate
     -
     - -6.0
     -
     -
     -
     - 1,765 hold buffers
     - `slice_clock_tree <slice_clock_tree.rst>`__
   * - slice
     - tree with a buffer per macro
     -
     - clock tree
     - +0.1, placement estimate
     -
     - -7.6
     -
     -
     -
     - 765 hold buffers
     - `slice_clock_tree <slice_clock_tree.rst>`__
   * - slice
     - tree with the command registers one level earlier
     - 8192a4e
     - clock tree
     - 0.0, placement estimate
     - 0.0
     - -3.8
     -
     -
     - utilization 66.3%
     - 617 hold buffers
     - `slice_clock_tree <slice_clock_tree.rst>`__
   * - slice
     - first route
     - 8192a4e
     - global route
     - -12.3, global route
     - -260.7
     - 0.0 (SS 0.0)
     - 42
     -
     - utilization 67%
     -
     - `slice_first_route <slice_first_route.rst>`__
   * - slice
     - first route
     - 8192a4e
     - detailed route, GDS
     - +3.8, extraction with shorts allowed (an estimate)
     - 0.0
     - -22.1 (SS -31.1)
     -
     - 1,492 router violations after 10 rounds
     - utilization 67%
     -
     - `slice_first_route <slice_first_route.rst>`__
   * - slice
     - global route trial, M6 at 15%
     -
     - global route
     -
     -
     -
     - 19
     -
     -
     -
     - `slice_pin_access <slice_pin_access.rst>`__
   * - slice
     - global route trial, M6 at 10%
     -
     - global route
     -
     -
     -
     - 2
     -
     -
     -
     - `slice_pin_access <slice_pin_access.rst>`__
   * - slice
     - global route trial, pin edges on gcell edges, M6 at 25%
     -
     - global route
     -
     -
     -
     - 46
     -
     -
     -
     - `slice_pin_access <slice_pin_access.rst>`__
   * - slice
     - global route trial, M6 at 10%, M5 over the pin strips
     -
     - global route
     -
     -
     -
     - 2
     -
     -
     -
     - `slice_pin_access <slice_pin_access.rst>`__
   * - slice
     - pin access
     -
     - detailed route
     - -5.2, extraction
     - -7.8
     - +2.4 (SS +19.2)
     - 1 (M3)
     - 0 router violations after 5 rounds
     - utilization 66.5%
     - 31,320 synthesized
     - `slice_pin_access <slice_pin_access.rst>`__
   * - slice
     - first ECO, 07:24 RTL
     -
     - detailed route
     - -1.0, extraction
     -
     - +0.3
     -
     - 0 router violations
     - die 100 x 157.18 um
     - 30,004 synthesized
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - first ECO, 07:24 RTL
     -
     - ECO, GDS, views, equivalence
     - 0.0, extraction
     - 0.0
     - +0.3 (SS +13.6)
     - 0
     - 0 router violations
     - die 100 x 157.18 um, utilization 66.9%
     - 412 hold buffers in the ECO
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - first ECO, 07:24 RTL
     -
     - sign-off slack check alone
     - +2.1, sign-off
     -
     - -2.0, 10 registers
     -
     -
     -
     -
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - 07:59 RTL, command registers two levels up, second hold pass
     -
     - ECO
     - -17.4, extraction (-12.3 routed)
     -
     - +3.3 (+0.1 routed)
     -
     - 102 router violations (108 routed)
     - die 100 x 159.34 um
     - 31,651 synthesized
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - 07:59 RTL, command registers on their leaves
     -
     - ECO
     - -3.8, extraction (-3.8 routed)
     -
     - -2.5 (-4.4 routed)
     -
     - 0 router violations (0 routed)
     - die 100 x 159.34 um
     - 31,651 synthesized
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - 07:59 RTL, own leaf buffers beside the leaf
     -
     - ECO
     - +1.1, extraction (+2.1 routed)
     -
     - +0.3 (+0.3 routed)
     -
     - 0 router violations (0 routed)
     - die 100 x 159.34 um
     - 31,651 synthesized
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - 07:59 RTL, clean folder, M6 kept whole
     -
     - ECO, GDS, views, equivalence
     - -2.0, extraction
     - -2.0
     - +0.5 (SS +10.1)
     - 0
     - 0 router violations
     - die 100 x 159.34 um, utilization 66.6%
     - 31,651 synthesized
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - 07:59 RTL, clean folder, M6 kept whole
     -
     - sign-off slack check alone
     - +9.3, sign-off
     -
     - -5.8, 40 endpoints (TT -3.1)
     -
     -
     -
     -
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - last ECO run
     - 123bd90
     - global route
     - -10.3, global route
     - -136.0
     - -17.3 (SS +7.2)
     - 0
     -
     - utilization 66.4%
     - 31,621 synthesized
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - last ECO run
     - 123bd90
     - detailed route
     - -9.3, extraction
     - -62.2
     - -13.3 (SS +4.1)
     - 0
     - 0 router violations
     - utilization 66.4%
     - 31,621 synthesized
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - last ECO run
     - 123bd90
     - ECO, GDS, views, equivalence
     - -7.5, extraction
     - -43.9
     - -13.6 (SS +10.6)
     - 0
     - 0 router violations
     - die 100 x 159.34 um, utilization 66.6%
     - 36,216, SLVT 14.0%
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - last ECO run
     - 123bd90
     - sign-off slack check alone
     - -4.4, sign-off, 8 endpoints
     -
     - -15.0, 115 endpoints (TT -5.6)
     -
     -
     -
     -
     - `slice_eco <slice_eco.rst>`__
   * - slice
     - first whole sign-off
     - 344bc34 (RTL)
     - whole sign-off, 23 checks passed, 5 failed
     - -4.4, sign-off, 8 endpoints
     -
     - -15.0, 115 endpoints
     -
     - 62 M4.S.2 sign-off markers
     - die 100 x 159.34 um, core 98.9 x 118.3 um, cell area 6,605 um2, utilization 66.6%
     - 36,216
     - `slice_signoff_1 <slice_signoff_1.rst>`__
   * - slice
     - measured taps, M5 straps at 5.4 um
     -
     - ECO, GDS
     - +0.4, extraction
     - 0.0
     - 0.0 (SS 0.0)
     - 0
     - 0 router violations
     - utilization 67.0%
     -
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - measured taps, M5 straps at 5.4 um
     -
     - sign-off slack check alone
     - +0.8, sign-off
     -
     - +1.6
     -
     -
     -
     -
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - denser M5 grid, first ECO
     -
     - ECO
     - -5.8, extraction
     - -152.9
     - met
     -
     -
     -
     -
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - denser M5 grid, command paths sized again
     -
     - ECO, sign-off slack check alone
     -
     -
     - -2.4, sign-off, 20 registers
     -
     -
     -
     -
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - final run
     - 3938c7f
     - global route
     - 0.0, global route
     - 0.0
     - -9.1 (SS -5.2)
     - 1 (M3)
     -
     - utilization 66.7%
     - 31,621 synthesized
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - final run
     - 3938c7f
     - ECO, GDS, views, equivalence
     - +2.7, extraction
     - 0.0
     - +0.5 (SS +2.5)
     -
     - 0 router violations
     - die 100 x 159.34 um, utilization 67.2%
     - 36,841, SLVT 17.0%
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - final run
     - 3938c7f
     - sign-off timing groups alone
     - +3.5, sign-off (TT +44.3, FF +67.0)
     -
     - +0.2 (TT +0.8, SS +2.0)
     -
     -
     -
     -
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - second whole sign-off
     - 8f76c06
     - whole sign-off, 26 checks passed, drc failed
     - +3.5, sign-off
     -
     - +0.2
     -
     - 28 M4.S.2 sign-off markers
     - die 15,934 um2, core 11,692.8 um2, cell area 6,672.13 um2
     - 31,617 synthesized
     - `slice_signoff_2 <slice_signoff_2.rst>`__
   * - slice
     - GDS merge with empty macro cells
     - 3293f5e
     - drc and lvs alone
     -
     -
     -
     -
     - 0 judged sign-off markers (28 before the fix)
     -
     -
     - `slice_drc <slice_drc.rst>`__
   * - slice
     - third whole sign-off
     - 3293f5e
     - whole sign-off, SIGNOFF PASS
     - +3.5, sign-off
     -
     - +0.2
     -
     - 0 judged sign-off markers, 26,744 in stock rules
     - die 15,934 um2, core 11,693 um2
     - 31,617 synthesized
     - `slice_signoff_3 <slice_signoff_3.rst>`__
   * - slice
     - fourth whole sign-off, frozen RTL
     - cac9b52
     - whole sign-off, SIGNOFF PASS
     - +3.5, sign-off
     -
     - +0.2
     -
     - 0 judged sign-off markers, 26,744 in stock rules
     - die 15,934 um2, core 11,693 um2
     -
     - `slice_signoff_4 <slice_signoff_4.rst>`__
   * - top
     - first placement
     - a466196
     - placement
     - -188.8, placement estimate
     - -77,864
     -
     -
     -
     - L die, 608 x 836 um
     - 39,231, SLVT 23.4%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 1
     -
     - placement
     - -272.7, placement estimate
     - -29.0 ns
     -
     -
     -
     -
     - 39,098, SLVT 28.7%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 2
     -
     - placement
     - -143.3, placement estimate
     - -11.7 ns
     -
     -
     -
     -
     - 39,028, SLVT 19.4%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 3
     -
     - placement
     - -484.2, placement estimate
     - -179.3 ns
     -
     -
     -
     -
     - 40,612, SLVT 11.1%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 4
     -
     - placement
     - -312.4, placement estimate
     - -83.9 ns
     -
     -
     -
     -
     - 38,031, SLVT 17.0%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 5
     -
     - placement
     - +17.0, placement estimate
     - 0.0
     -
     -
     -
     -
     - 38,692, SLVT 19.0%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 6
     -
     - placement
     - +2.7, placement estimate
     - 0.0
     -
     -
     -
     -
     - 38,722, SLVT 24.6%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 7
     -
     - placement
     - -73.9, placement estimate
     - -1.3 ns
     -
     -
     -
     -
     - 39,605, SLVT 18.2%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - placement run 8
     - 78901fd
     - placement
     - +3.3, placement estimate
     - 0.0
     -
     -
     -
     - die 841.860 um tall
     - 38,507, SLVT 16.0%
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - tree 1
     -
     - clock tree
     - -107.0, placement estimate
     - -18,126
     - -3.6
     -
     -
     -
     - 42,195, SLVT 29.1%, 3,375 hold buffers
     - `top_clock_route <top_clock_route.rst>`__
   * - top
     - tree 2
     - b921386
     - clock tree
     - -185.0, placement estimate
     - -27,778
     - -2.2
     -
     -
     -
     - 41,484, SLVT 26.6%, 2,669 hold buffers
     - `top_clock_route <top_clock_route.rst>`__
   * - top
     - global route 1
     -
     - global route
     - -894.9, global route
     - -869,842
     - -135.8
     - 204,484
     -
     -
     - 41,484, SLVT 26.6%
     - `top_clock_route <top_clock_route.rst>`__
   * - top
     - global route 2, M4 and M6 at 95%
     - b921386
     - global route
     - -1,139.8, global route
     - -852,850
     - -156.7
     - 173,424
     -
     -
     - 41,484, SLVT 26.6%
     - `top_clock_route <top_clock_route.rst>`__
   * - top
     - floorplan trial, the flow's floorplan
     -
     - global route, no clock tree
     -
     -
     -
     - 208,333
     -
     -
     -
     - `top_clock_route <top_clock_route.rst>`__
   * - top
     - floorplan trial, margin 20 um, outer channel 25 um
     -
     - global route, no clock tree
     - -1.4, placement estimate
     -
     -
     - 96,991
     -
     - die 623.5 x 857.0 um
     -
     - `top_clock_route <top_clock_route.rst>`__
   * - top
     - floorplan trial, same with M4 and M6 at 95%
     -
     - global route, no clock tree
     -
     -
     -
     - 74,337
     -
     - die 623.5 x 857.0 um
     -
     - `top_clock_route <top_clock_route.rst>`__
   * - top
     - make check, slice pins on M4
     - 8f76c06
     - placement
     - +8.9, placement estimate
     - 0.0
     -
     -
     -
     -
     - 40,209, SLVT 17.3%
     - `top_congestion <top_congestion.rst>`__
   * - top
     - make check, slice pins on M4
     - 8f76c06
     - clock tree
     - -75.9, placement estimate
     - -76,420
     -
     -
     -
     -
     - 44,336, SLVT 21.8%, 2,669 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - make check, slice pins on M4
     - 8f76c06
     - global route
     - -1,167.6, global route
     - -965,443
     -
     - 211,701
     -
     -
     - 44,336, SLVT 21.8%
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 1
     -
     - placement
     - -353, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 2
     -
     - placement
     - +18.3, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 2
     -
     - clock tree
     - -28.2, placement estimate
     - -2,765
     -
     -
     -
     -
     - 3,339 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 2
     -
     - global route
     - -838.6, global route
     - -317,987
     -
     - 62,745
     -
     -
     - 38,271, SLVT 27.3%
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 3
     -
     - placement
     - -14.2, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 3
     -
     - clock tree, global route
     - -16.8, placement estimate after the tree
     - -746
     -
     - 49,467
     -
     -
     - 3,321 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 4
     -
     - placement
     - +29.6, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 4
     -
     - clock tree, global route
     - -26.5, placement estimate after the tree
     - -1,875
     -
     - 41,587
     -
     -
     - 3,620 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 5
     -
     - placement
     - +0.1, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 5
     -
     - clock tree, global route
     - -46.3, placement estimate after the tree
     - -6,743
     -
     - 52,410
     -
     -
     - 3,068 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 6
     -
     - placement
     - +2.2, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 6
     -
     - clock tree, global route
     - -73.7, placement estimate after the tree
     - -9,153
     -
     - 31,140
     -
     -
     - 3,211 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 7
     -
     - placement
     - +20.5, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 7
     -
     - clock tree, global route
     - -52.2, placement estimate after the tree
     - -8,124
     -
     - 26,247
     -
     -
     - 3,006 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 8
     - 0df8237
     - placement
     - +9.5, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 8
     - 0df8237
     - clock tree
     - -52.5, placement estimate
     - -14,483
     -
     -
     -
     -
     - 41,984, SLVT 18.8%, 4,418 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 8
     - 0df8237
     - global route
     - -469.4, global route
     - -374,831
     -
     - 21,403
     -
     -
     - 41,984, SLVT 18.8%
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 8
     - 0df8237
     - detailed route, GDS, extraction refused
     - -52.5, placement estimate
     - -14,421
     - met
     -
     - 184,858 router violations, 2,518 wiring faults
     -
     - 41,984, SLVT 18.8%
     - `top_first_route <top_first_route.rst>`__
   * - top
     - run 8, first whole sign-off
     - 0df8237
     - whole sign-off, 16 checks passed, 10 failed, drc stopped
     - -343.2, sign-off, 2,367 endpoints
     -
     - -35.0, 335 endpoints
     -
     - drc not judged, routing check 130 nets open
     -
     -
     - `top_signoff_1 <top_signoff_1.rst>`__
   * - top
     - run 9
     - 5ba543a
     - placement
     - -53.1, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 9
     - 5ba543a
     - clock tree, global route
     - -62.0, placement estimate after the tree
     - -7,347
     -
     - 19,354
     -
     -
     - 2,699 hold cells
     - `top_congestion <top_congestion.rst>`__
   * - top
     - run 9
     - 5ba543a
     - detailed route, GDS, extraction refused
     - -57.9, placement estimate
     - -7,336
     -
     -
     - 176,945 router violations, 1,820 wiring faults
     -
     -
     - `top_first_route <top_first_route.rst>`__
   * - top
     - run 10
     -
     - placement
     - -74.1, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 10
     -
     - clock tree, global route
     - -60.3, placement estimate after the tree
     - -2,241
     -
     - 7,114
     -
     -
     - 3,401 hold cells
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 11
     -
     - placement
     - -85.9, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 11
     -
     - clock tree, global route
     - -146.3, placement estimate after the tree
     - -31,802
     -
     - 5,732
     -
     -
     - 3,576 hold cells
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 12
     -
     - placement
     - +1.8, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 12
     -
     - clock tree
     - -80.4, placement estimate
     - -18,979
     -
     -
     -
     -
     - 2,830 hold cells
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 12
     -
     - global route
     - -463.9, global route
     - -259,316
     -
     - 1,833
     -
     -
     - 40,924, SLVT 24.3%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 12
     -
     - detailed route, extraction refused
     - -91.0, placement estimate
     - -20,082
     -
     -
     - 51,014 router violations
     -
     - 40,924, SLVT 24.3%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 13
     -
     - detailed route, extraction refused
     - -91.0, placement estimate
     - -20,082
     -
     - 14,476
     - 27,226 router violations
     -
     - 40,924, SLVT 24.3%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 14
     -
     - placement
     - -65.9, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 14
     -
     - clock tree, global route
     - -80.6, placement estimate after the tree
     - -19,075
     -
     - 16,674
     -
     -
     - 2,721 hold cells
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 15
     -
     - placement
     - +3.0, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 15
     -
     - clock tree, global route
     - -66.0, placement estimate after the tree
     - -11,665
     -
     - 16,555
     -
     -
     - 4,209 hold cells
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 15
     -
     - detailed route, extraction refused
     - -66.5, placement estimate
     - -11,669
     -
     -
     - 16,680 router violations
     -
     - 42,867, SLVT 23.5%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 16
     - f29e912
     - placement
     - +0.4, placement estimate
     - 0.0
     -
     -
     -
     -
     - 37,494, SLVT 20.3%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 16
     - f29e912
     - clock tree
     - -72.5, placement estimate
     - -15,396
     -
     -
     -
     -
     - 41,554, SLVT 18.9%, 3,750 hold cells
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 16
     - f29e912
     - global route
     - -392.5, global route
     - -283,635
     -
     - 16,113
     -
     -
     - 41,554, SLVT 18.9%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 16
     - f29e912
     - detailed route, GDS, extraction refused
     - -72.5, placement estimate
     - -15,390
     - -3.1, placement estimate
     -
     - 16,673 router violations
     - bounding box 608.526 x 841.860 um (512,294 um2), L 174,576 um2
     - 41,554, SLVT 18.9%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 16, second whole sign-off
     - f29e912
     - whole sign-off, 20 checks passed, drc in a run of its own
     - -258.6, sign-off, 1,515 endpoints (TT -108.5)
     - -156.8 ns
     - -33.5, 231 endpoints
     -
     - 7,657 sign-off markers in 16 rules, routing check 15,138 markers
     - bounding box 608.526 x 841.860 um (512,294 um2), L 174,576 um2
     -
     - `top_signoff_2 <top_signoff_2.rst>`__
   * - top
     - run 17
     - be5287a
     - placement
     - -1.4, placement estimate
     - -1.4
     -
     -
     -
     -
     - 37,540, SLVT 19.5%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 17
     - be5287a
     - clock tree
     - -79.1, placement estimate
     - -23,608
     -
     -
     -
     -
     - 40,620, SLVT 22.6%, 2,518 hold cells
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 17
     - be5287a
     - global route
     - -305.9, global route
     - -199,447
     -
     - 15,509
     -
     -
     - 40,620, SLVT 22.6%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 17
     - be5287a
     - detailed route, GDS, extraction refused
     - -79.1, placement estimate
     - -23,507
     - +1.1, placement estimate
     -
     - 5,163 router violations, 4,026 of them at the notch
     -
     - 40,620, SLVT 22.6%
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 17
     - be5287a
     - sign-off timing and routing checks alone
     - -280.7, sign-off, 1,264 endpoints
     - -142.9 ns
     - -10.7, 22 endpoints
     -
     - routing check 1,488 markers, 294 shorts
     -
     -
     - `top_lanes <top_lanes.rst>`__
   * - top
     - run 18
     - c6042c7
     - placement
     - -18.7, placement estimate
     - -202.9
     -
     -
     -
     -
     - 38,061, SLVT 22.9%
     - `top_closure <top_closure.rst>`__
   * - top
     - run 18
     - c6042c7
     - global route
     - -348.0, global route
     - -213,252
     -
     - 15,228
     -
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 18
     - c6042c7
     - detailed route, GDS, extraction refused
     - -80.5, placement estimate
     - -20,176
     - met, placement estimate
     -
     - router 4,285, none at the notch
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 18
     - c6042c7
     - sign-off checks alone (parasitics, slack, electrical, clocks)
     - -264.2, sign-off, 1,395 endpoints
     - -155.7 ns
     - -21.0, 190 endpoints
     -
     -
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 19
     - 513e45f
     - placement
     - -32.9, placement estimate
     - -183.6
     -
     -
     -
     -
     - 37,526, SLVT 23.8%
     - `top_closure <top_closure.rst>`__
   * - top
     - run 19
     - 513e45f
     - global route
     - -357.7, global route
     -
     -
     - 14,892
     -
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 19
     - 513e45f
     - detailed route, GDS, extraction refused
     - -92.5, placement estimate
     - -22,226
     - met, placement estimate
     -
     - router 123, 17, 16 after three calls
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 19
     - 513e45f
     - sign-off checks alone (parasitics, slack, electrical, clocks, routing)
     - -253.3, sign-off, 1,269 endpoints
     - -131.3 ns
     - -24.1, 32 endpoints
     -
     - routing check 17 markers, 1 short, no open
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 20
     - 1c32bad
     - placement (correlated wire estimates)
     - -119.2, placement estimate
     - -33,135
     -
     -
     -
     -
     - 39,499, SLVT 26.8%
     - `top_closure <top_closure.rst>`__
   * - top
     - run 20
     - 1c32bad
     - global route
     - -287.7, global route
     -
     - -27.7 at FF
     - 14,556
     -
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 20
     - 1c32bad
     - repair stage, GDS, extraction refused
     - -171.9, placement estimate
     - -79,323
     - met, placement estimate
     -
     - router 219, 29; 13 after repair
     -
     - 43,073 counted, SLVT 30.9%
     - `top_closure <top_closure.rst>`__
   * - top
     - run 20
     - 1c32bad
     - sign-off checks alone (parasitics, slack, electrical, clocks, routing)
     - -301.1, sign-off, 1,029 endpoints
     - -122.1 ns
     - -39.8, 104 endpoints
     -
     -
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 21
     - a64a369
     - placement
     - -32.9, placement estimate
     - -183.6
     -
     -
     -
     -
     - 37,526, SLVT 23.8%
     - `top_closure <top_closure.rst>`__
   * - top
     - run 21
     - a64a369
     - global route
     - -357.7, global route
     -
     -
     - 14,892
     -
     -
     -
     - `top_closure <top_closure.rst>`__
   * - top
     - run 21
     - a64a369
     - repair stage, GDS, extraction accepted
     - -228.8, flow's extraction
     - -103,978
     - -6.6 at FF, flow's extraction
     -
     - router 123, 17; 10 after repair
     -
     - 40,809 counted, SLVT 24.2%
     - `top_closure <top_closure.rst>`__
   * - top
     - run 21e, run 21 through the repair on extracted wires
     - a64a369
     - repair stage
     - -228.8, flow's extraction
     - -104,046
     - +2.8 at FF, flow's extraction
     -
     - router 9 after repair
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 22
     -
     - placement
     - +18.3, placement estimate
     -
     -
     -
     -
     -
     - SLVT 15.6%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 22
     -
     - global route
     - -208.0, global route
     -
     -
     - 16,966
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 22
     -
     - repair stage
     - -186.7, flow's extraction
     - -57.2 ns
     - +2.2 at FF, flow's extraction
     -
     - router 1,063, 7; 7 after repair
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 23
     - 7c7cd0d
     - placement
     - +4.1, placement estimate
     -
     -
     -
     -
     -
     - 39,330, SLVT 8.9%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 23
     - 7c7cd0d
     - clock tree
     - -20.1, propagated clocks
     -
     - +0.3
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 23
     - 7c7cd0d
     - global route
     - -199.2, global route
     -
     -
     - 14,857
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 23
     - 7c7cd0d
     - repair stage, GDS
     - -89.0, flow's extraction
     - -20.8 ns
     - +4.0 at FF, flow's extraction
     -
     - router 599, 8; 8 after repair
     -
     - 44,847, SLVT 12.0%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 24
     - 63d6295
     - global route
     - -165.0, global route
     -
     -
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 24
     - 63d6295
     - repair stage, GDS
     - -101.6, flow's extraction
     - -9.8 ns
     - -1.1 at FF, flow's extraction
     -
     - 7 after repair
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 25
     - 1e1f4da
     - placement
     - +46.0, placement estimate
     -
     -
     -
     -
     -
     - SLVT 17.4%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 25
     - 1e1f4da
     - clock tree
     - -17.3, propagated clocks
     - -270
     - -5.3
     -
     -
     -
     - 2,561 hold cells
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 25
     - 1e1f4da
     - global route
     - -131.2, global route
     - -23,836
     - -31.0
     - 16,801
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 25
     - 1e1f4da
     - repair stage, GDS
     - -78.2, flow's extraction
     - -9,077
     - +0.7 at FF, flow's extraction
     -
     - 7 after repair
     -
     - 44,372, SLVT 16.6%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 25, sign-off's timing, routing and ir checks
     - 53b07de
     - sign-off, 7 checks
     - -131.2, sign-off's extraction
     - -17.6 ns
     - -0.5 at FF
     -
     - 7 routing markers
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 26
     - f1a97b6
     - placement
     - +41.1, placement estimate
     -
     -
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 26
     - f1a97b6
     - clock tree
     - -44.6, propagated clocks
     - -1,875
     - met
     -
     -
     -
     - 3,098 hold cells
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 26
     - f1a97b6
     - global route
     - -152.3, global route
     - -31,645
     - -28.3
     - 15,414
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 26
     - f1a97b6
     - repair stage, GDS
     - -72.2, flow's extraction
     - -5,586
     - +3.9 at FF, flow's extraction
     -
     - 8 after repair
     -
     - 44,571, SLVT 17.0%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 26, sign-off's timing, routing and ir checks
     - f1a97b6
     - sign-off, 7 checks
     - -111.1, sign-off's extraction
     - -14.3 ns
     - +2.5 at FF
     -
     - 8 routing markers
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 27, stopped in the repair stage
     -
     - repair stage, fourth round
     - -85.1, flow's extraction
     - -8,624
     - -13.5 at FF, flow's extraction
     - 15,170 at global route
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 28, run 26's route through a repair timed with wire delays 1.35 times late
     -
     - repair stage, GDS
     - -72.1, flow's extraction
     - -5,563
     - -2.2 at FF, flow's extraction
     -
     - 8 after repair
     -
     - 43,573, SLVT 17.4%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 29, run 26's route through the repair stage with via keep-outs at slice pins
     - ec9d090
     - repair stage, GDS
     - -71.9, flow's extraction
     - -4,515
     - +3.9 at FF, flow's extraction
     -
     - 0 after repair
     -
     - 44,634, SLVT 17.1%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 29, sign-off's timing, routing and ir checks
     - ec9d090
     - sign-off, 7 checks
     - -111.8, sign-off's extraction
     - -13.0 ns
     - +1.2 at FF
     -
     - 0 routing markers
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 30, the third grid (commit dc2120a's pdn.tcl) through main's flow of 3eba66e
     -
     - global route
     - -190.9, global route
     - -40,667
     - -27.7
     - 15,148
     -
     -
     -
     - `top_power <top_power.rst>`__
   * - top
     - run 30
     -
     - repair stage, GDS
     - -138.5, flow's extraction
     - -14,885
     - +0.1 at FF, flow's extraction
     -
     - 0 after repair
     -
     - 48,967, SLVT 15.0%
     - `top_power <top_power.rst>`__
   * - top
     - run 31, the supply stacks narrowed in the grid stage (runs/top_grid_stacks_15cd990.patch)
     -
     - global route
     - -220.3, global route
     - -39,691
     - -16.9
     - 14,088
     -
     -
     -
     - `top_drc <top_drc.rst>`__
   * - top
     - run 31
     -
     - repair stage, GDS
     - -134.1, flow's extraction
     - -16,022
     - +2.7 at FF, flow's extraction
     -
     - 0 after repair
     -
     - 45,928, SLVT 17.3%
     - `top_drc <top_drc.rst>`__
   * - top
     - run 33a, run 29's route through the repair stage with the slew reroute, on 4 threads
     -
     - repair stage, GDS
     - -71.0, flow's extraction
     - -4,396
     - +3.9 at FF, flow's extraction
     -
     - 0 after repair
     -
     - 44,634, SLVT 17.1%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 33a, sign-off's parasitics, electrical and slack checks
     -
     - sign-off, 3 checks
     - -112.4, sign-off's extraction
     - -12.9 ns
     - +0.7 at FF
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 33b, run 33a's stage rebuilt from its commit, the same layout
     - bea5ffe
     - repair stage, GDS
     - -71.0, flow's extraction
     - -4,396
     - +3.9 at FF, flow's extraction
     -
     - 0 after repair, 0 routing markers at sign-off
     -
     - 44,634, SLVT 17.1%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 33c, run 29's route through the repair stage with the slew reroute and the test mode's repair, on 4 threads
     - 375a16d
     - repair stage, GDS
     - -71.6, flow's extraction
     - -4,399
     - +3.9 at FF, flow's extraction
     -
     - 0 after repair
     -
     - 44,640, SLVT 17.1%
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 33c, sign-off's timing, routing and lvs checks
     - 375a16d
     - sign-off, 5 checks
     - -111.5, sign-off's extraction
     - -12.8 ns
     - +2.2 at FF
     -
     - 0 routing markers
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - slice
     - fifth whole sign-off, make signoff from a clean checkout
     - 9042b26
     - whole sign-off, SIGNOFF PASS, 28 checks; release bars passed, 29 checks
     - +3.5, sign-off
     -
     - +0.2
     -
     - 0 judged sign-off markers
     - die 15,934 um2
     - 31,617 synthesized
     - `top_signoff_3 <top_signoff_3.rst>`__
   * - top
     - run 34, make signoff from a clean checkout: run 26's route through the repair stage with the slew reroute and the narrowed supply stacks
     - 9042b26
     - repair stage, GDS
     - -71.5, flow's extraction
     - -4,389
     - +3.8 at FF, flow's extraction
     - 15,414 at global route
     - 0 after repair
     - die 512,294 um2 (bounding box)
     - 44,648, SLVT 17.1%
     - `top_signoff_3 <top_signoff_3.rst>`__
   * - top
     - run 34, whole sign-off in make signoff
     - 9042b26
     - whole sign-off, 26 checks passed; ir and slack open; drc failed on its stale pending row alone
     - -111.5, sign-off's extraction
     - -12.8 ns
     - +1.1 at FF
     -
     - 0 judged drc markers, 0 routing markers
     -
     -
     - `top_signoff_3 <top_signoff_3.rst>`__
   * - both
     - flat timing, run 34
     - 9042b26
     - flat timing, propagated clocks, 99 of 103 functional and 10 of 10 scan segments met
     - -71.5, flow's extraction
     - -5,104
     - -0.9, one endpoint
     -
     -
     -
     -
     - `top_signoff_3 <top_signoff_3.rst>`__
   * - both
     - flat timing, run 21
     - a64a369
     - flat timing, propagated clocks, 78 of 96 functional and 10 of 10 scan segments met
     - -228.3, flow's extraction
     - -103,957
     - -12.9
     -
     -
     -
     -
     - `top_closure <top_closure.rst>`__
   * - both
     - flat timing, run 23
     - 7c7cd0d
     - flat timing, propagated clocks, 93 of 103 functional and 10 of 10 scan segments met
     - -89.0, flow's extraction
     - -22,488
     - +0.5
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - both
     - flat timing, run 25
     - 53b07de
     - flat timing, propagated clocks, 98 of 103 functional and 10 of 10 scan segments met
     - -78.2, flow's extraction
     - -9,228
     - +0.5
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - both
     - flat timing, run 26
     - f1a97b6
     - flat timing, propagated clocks, 99 of 103 functional and 10 of 10 scan segments met
     - -72.2, flow's extraction
     - -6,372
     - met
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - both
     - flat timing, run 29
     - ec9d090
     - flat timing, propagated clocks, 99 of 103 functional and 10 of 10 scan segments met
     - -71.9, flow's extraction
     - -5,202
     - -1.3, one endpoint
     -
     -
     -
     -
     - `top_trunk <top_trunk.rst>`__
   * - both
     - flat timing 1, placed top
     - fb1e6a5
     - flat timing, ideal clocks at the top, 43 of 45 segments met
     - -22.7, placement estimate on the top
     - -86.5
     - -112.6
     -
     -
     -
     -
     - `flat_timing_1 <flat_timing_1.rst>`__
   * - both
     - flat timing 2, run 8
     - 0df8237
     - flat timing, propagated clocks, 30 of 45 segments met
     - -417.7, sign-off extraction
     - -106,290
     - -57.4
     -
     -
     -
     -
     - `flat_timing_2 <flat_timing_2.rst>`__
   * - both
     - flat timing 3, run 16
     - f29e912
     - flat timing, propagated clocks, 25 of 45 segments met
     - -258.4, sign-off extraction
     - -156,911
     - -33.5
     -
     -
     -
     -
     - `flat_timing_3 <flat_timing_3.rst>`__

Sign-off checks
---------------

Whole sign-off runs, and checks run again alone, passed and failed these
checks. Their timing and DRC figures are in the table above. ``signoff.csv``
holds the figures that the slice's second whole run recorded and has no row
for the top yet, because no whole top run has been made with ``--record``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit
     - Checks passed
     - Failed or open
     - Record
   * - slice
     - first whole sign-off
     - 344bc34 (RTL)
     - 23, and 6 with nothing to judge
     - structure, ir, drc, slack, record
     - `slice_signoff_1 <slice_signoff_1.rst>`__
   * - slice
     - final run, timing groups alone
     - 3938c7f
     - slack, electrical, clocks, sdc, constrained, exceptions
     - none (the other groups were not run)
     - `slice_port_timing <slice_port_timing.rst>`__
   * - slice
     - second whole sign-off
     - 8f76c06
     - 26
     - drc
     - `slice_signoff_2 <slice_signoff_2.rst>`__
   * - slice
     - GDS merge with empty macro cells, drc and lvs alone
     - 3293f5e
     - lvs, drc with ``--seed 2`` (3 of 3)
     - drc on its pending row for M4.S.2, which was then removed
     - `slice_drc <slice_drc.rst>`__
   * - slice
     - third whole sign-off
     - 3293f5e
     - 27, SIGNOFF PASS
     - none
     - `slice_signoff_3 <slice_signoff_3.rst>`__
   * - slice
     - RTL and bench checks again alone
     - c61c39a
     - bench 15 of 15, equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24
     - none (the layout checks were not run again)
     - `slice_signoff_3 <slice_signoff_3.rst>`__
   * - slice
     - fourth whole sign-off, frozen RTL
     - cac9b52
     - 27, SIGNOFF PASS
     - none
     - `slice_signoff_4 <slice_signoff_4.rst>`__
   * - top
     - early sign-off on placement run 8
     - 78901fd
     - lock, placement, exceptions, constrained, sdc (SIGNOFF PARTIAL)
     -
     - `top_placed_timing <top_placed_timing.rst>`__
   * - top
     - run 8, first whole sign-off
     - 0df8237
     - 16 of the 26 that ended
     - structure, crossings, gatesim, lvs, parasitics, electrical, slack, clocks, ir and routing (drc was stopped after 493 of 1,037 windows)
     - `top_signoff_1 <top_signoff_1.rst>`__
   * - top
     - run 8, structure and crossings again with the crossings listed
     -
     - structure (7 of 7)
     - crossings (the fabric reset's level sampled as data)
     - `top_signoff_1 <top_signoff_1.rst>`__
   * - top
     - run 9, gatesim and lvs again after the assertion and merge fixes
     - d73c5ef
     - gatesim (24 of 24)
     - lvs (479 shorts and 92 opens, the route's)
     - `top_signoff_1 <top_signoff_1.rst>`__
   * - top
     - run 9, crossings again with every entry
     - d73c5ef
     - crossings (9 of 9)
     -
     - `top_signoff_1 <top_signoff_1.rst>`__
   * - top
     - run 16, second whole sign-off
     - f29e912
     - 20 of the 29 that ran
     - parasitics (its stale pending row), clocks, levels and record failed. Routing, ir, lvs, slack, electrical and drc (7,657 markers in 16 rules) stayed open.
     - `top_signoff_2 <top_signoff_2.rst>`__
   * - top
     - run 16, levels again after the fourth slice run
     - f29e912
     - levels (1 of 1)
     -
     - `top_signoff_2 <top_signoff_2.rst>`__
   * - top
     - run 17, timing and routing checks alone
     - be5287a
     - clocks (port skew 13.8 ps)
     - slack, electrical, parasitics and routing miss their limits
     - `top_lanes <top_lanes.rst>`__

   * - top
     - run 18, timing checks alone
     - c6042c7
     - clocks; the port buffers item of electrical
     - parasitics (its stale pending row); slack (recovery -831.8 ps, the multicycles matched no stop) and slew miss
     - `top_closure <top_closure.rst>`__
   * - top
     - run 19, timing and routing checks alone
     - 513e45f
     - clocks; recovery
     - parasitics (its stale pending row); slack, slew and routing (17 markers, 1 short) miss
     - `top_closure <top_closure.rst>`__
   * - top
     - run 20, timing checks alone
     - 1c32bad
     - clocks
     - parasitics (its stale pending row); slack and slew miss
     - `top_closure <top_closure.rst>`__
   * - top
     - run 21, timing checks alone
     - a64a369
     - clocks
     - slack (setup -253.7 ps at SS, hold -24.1 ps at FF) and slew miss
     - `top_closure <top_closure.rst>`__
   * - top
     - run 22, timing checks alone
     -
     - clocks
     - slack (setup -200.7 ps, hold -19.6 ps) and slew (982 pins) miss
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 23, seven checks alone
     - 7c7cd0d
     - parasitics, clocks, lvs (its pending row then went)
     - slack (setup -137.6 ps), slew (308 pins), ir (11.69%), routing (8 markers)
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 25, seven checks alone
     - 53b07de
     - parasitics, lvs, clocks
     - slack (setup -131.2 ps, hold -0.5 ps), slew (1,173 pins), ir (11.99%), routing (7 markers)
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 26, seven checks alone
     - f1a97b6
     - parasitics, lvs, clocks
     - slack (setup -111.1 ps), slew (10 pins), ir (12.52%), routing (8 markers)
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 26, drc alone, stopped after 209 of 1,037 windows
     - f1a97b6
     -
     - not judged; the finished windows hold four classes of the supply stacks (M4.W.2, M6.W.2, V6.S.1-2-3, M7.W.2) and markers on the windows' edges
     - `top_drc <top_drc.rst>`__
   * - top
     - run 29, seven checks alone
     - ec9d090
     - parasitics, lvs, clocks, routing (its pending row then went)
     - slack (setup -111.8 ps), slew (5 pins), ir (12.53%)
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 30, ir and routing checks alone
     -
     - ir (1.29% and 1.24%; only its stale pending row failed)
     - routing (449 M7 markers between the feed jogs and the lanes)
     - `top_power <top_power.rst>`__
   * - slice
     - fifth whole run, make signoff
     - 9042b26
     - every check (28), and the release bars (29)
     - none
     - `top_signoff_3 <top_signoff_3.rst>`__
   * - top
     - run 34, whole run in make signoff
     - 9042b26
     - 26 checks, drc among them with no judged marker
     - slack (setup -111.5 ps), ir (13.34%), drc on its stale pending row alone
     - `top_signoff_3 <top_signoff_3.rst>`__
   * - top
     - run 33a, parasitics, electrical and slack alone
     -
     - parasitics, electrical (no pin over a limit; only its stale pending row failed)
     - slack (setup -112.4 ps)
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 33b, routing and lvs alone
     - bea5ffe
     - routing, lvs
     -
     - `top_trunk <top_trunk.rst>`__
   * - top
     - run 33c, parasitics, electrical, slack, routing and lvs alone
     - 375a16d
     - parasitics, electrical, routing, lvs
     - slack (setup -111.5 ps)
     - `top_trunk <top_trunk.rst>`__
