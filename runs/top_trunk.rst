Top: trunk stations, repeaters and repair on extracted wires
============================================================

These runs follow run 21 of the record "Top: from 5,163 router violations to
a route that extraction accepts" (commit a64a369), whose flat timing missed
setup on 18 of the 96 functional bus segments by up to 228.3 ps. Each is the
top flow on 8 threads, on the slice of its fourth sign-off run. Slacks are in
ps at SS for setup and at FF for hold.

Where run 21 lost its time
--------------------------

``report_failing_paths`` on run 21's extraction split each late path into
launch, logic, buffers and wire, and gave what the best repeated wire would
take on the path's layers:

.. code-block:: text

   end                          start                   slack  logic  buffer  wire  best wire  length
   u_corner.return_word_out     slice 7 ret_valid      -228.8  246.9   218.8  255.3      184.2   800.7
   slice 7 cmd_data             u_corner.lane_data_out -153.9   44.1   272.1  288.9      205.6   677.9
   u_hub.u_return.ret_data      slice 3 ret_valid      -139.4  156.0    93.1  362.1      168.1   520.5
   slice 3 cmd_data             u_hub lane_word        -128.7   72.5   201.3  304.0      162.5   518.4

The paths showed three causes:

- A command captured in a slice pays the slice's input path and 65 to 75 ps
  of library setup against a clock pin that arrives about 250 ps before the
  top's registers. A register in the stop gains about 140 ps on every
  command segment.
- In the horizontal arm the lanes had a repeater only every other band, and
  a 220 um stretch on M4 took 200 to 233 ps (``trunk_repeater9107`` 202.6
  ps into 68 fF). The near return stretches had none: each insert gate, an
  AO21x2, drove 110 um of M6 with a slew of 176 to 211 ps, 105 to 131 ps a
  stretch.
- In the vertical arm each return stretch passed a stop's insert logic and
  a BUFx2 or BUFx3 that global placement had put on it (below).

Run 21e: repair on extracted wires alone
----------------------------------------

Run 21e is run 21's routed database (``5_route``) through a repair stage
that, after the router's last violations, runs the layout tool's repair on
extracted wires (``repair_extracted`` in ``tools/layout_hooks.tcl``) and
then the violations again. With the link nets freed for hold buffers:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -228.830, total -104074.288, hold slack -14.669, pins at or over limits 670.
   [INFO RCX-0911] Round 1 kept: setup slack -228.825, total -104045.806, hold slack 2.820, pins at or over limits 308.

Hold at FF went from -14.7 to +2.8 ps and the flow's count of pins over a
slew or load limit from 670 to 308, with 9 router violations left. Setup did
not move: every late path ran through repeaters and nets held from repair.

Run 22: stations, a repeater in every band, near return repeaters
-----------------------------------------------------------------

Run 22 (commit 78095d5's RTL but for the table copier's extra settle cycle
and with the return station's words cleared; the flow of 803a82f but for the
return stretches' hold during global placement) adds:

- the trunk stations (design specification, Top: hub, lanes, stops and
  corner station): stops 0 to 5 register the command they hand their slice,
  stop 6 registers the four return lanes after slices 7 and 6 insert;
- a repeater in every band of the horizontal arm for every lane bit;
- a repeater for every near return stretch, at the west side of its stop's
  band, at its bit's height;
- the lane and return keys. ``lane_key`` and ``return_key`` in the placement
  script matched ``lane_word[12]`` and ``ret_data[4]``, while the database
  names those cells ``lane_word\[12\]``, so every key had been 100,000 since
  the keys were written: the lanes were never put in bit order and the near
  stops' insert gates never lined up with their return bits;
- the repair on extracted wires of run 21e, and the trunk's repeaters free for
  sizing there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21
     - Run 22
   * - placement, setup (estimates)
     - -32.9
     - +18.3, SLVT 15.6%
   * - global route, setup / overflow
     - -357.7 / 14,892
     - -208.0 / 16,966
   * - router violations, two calls
     - 123, 17
     - 1,063, 7
   * - repair stage, setup / TNS (flow's extraction)
     - -228.8 / -104.0 ns
     - -186.7 / -57.2 ns
   * - repair stage, hold
     - -6.6
     - +2.2
   * - repair stage, router violations
     - 10
     - 7
   * - sign-off, setup at SS
     - -253.7, 1,270 endpoints, 131.3 ns
     - -200.7, 1,199 endpoints, 89.1 ns
   * - sign-off, hold at FF
     - -24.1, 32 endpoints
     - -19.6, 224 endpoints (scan inputs in the corner station)
   * - sign-off, pins over the slew limit at SS
     - 1,419, worst 0.525 ns
     - 982, worst 0.803 ns

The near commands closed to -30 ps, and the worst path became stop 6's
return station into the corner station (-186.7 ps), through stops 5 and 4:

.. code-block:: text

   g_slice[6].u_stop.return_word_out[284]/QN      79.4   577.4
   return_repeater14941/Y  (BUFx12f)               26.0   626.0
   rebuffer4712/Y          (BUFx2)                 40.4   666.4
   rebuffer17535/Y         (BUFx3, 42.2 fF)        52.5   718.8
   g_slice[5].u_stop._1855_/Y (AO221x1)           146.3   865.1
   ...
   u_corner.return_word_out[284]/D                       1252.1   required 1065.3

The return stretch's net had been held from repair since run 19, and 2,024
of its 2,329 stretches still had a BUFx2 or BUFx3 on them, ahead of the
repeater: timing-driven global placement had buffered them before the
repeaters went in, and the repeater then drove a few microns into a weak
buffer that drove the 170 um stretch. The trunk's lanes, held from the start
of placement, had none. Channel 6 also held the return station's 292 flops
and their word clear, and its horizontal overflow at global route rose from
99 to 1,012 tracks.

Sign-off's slew count rose to 982 pins, but 900 of them are scan enables
(``SE`` of the port buffers' entries, the master table, and the corner
station's lane and return registers), which are constant in both modes, so
neither the placement repair nor the repair on extracted wires had looked at
them. Sign-off's hold misses at FF are scan inputs in the corner station,
where the flow's extraction read 22 ps more slack than sign-off's.

Run 23: the return stretches held through placement
---------------------------------------------------

Run 23 holds every return stretch from the start of placement, as the lanes
are held, drops the return station's word clear (nothing is inserted while
stops 6 and 7 are in reset, so the station loads zero words for the whole
reset), and gives the repair on extracted wires a hold margin of 25 ps, a
slew margin of 20% and the nets under case analysis. The table copier waits
one more cycle, for slices 4 and 5 to apply the last copy word.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 22
     - Run 23
   * - placement, setup (estimates)
     - +18.3, SLVT 15.6%
     - +4.1, SLVT 8.9%, 39,330 cells
   * - placement, band density east of slices 0 to 2 (at most 70%)
     - not read
     - 75.3%, 74.3%, 75.0%
   * - clock tree, setup at SS / hold at FF
     -
     - -20.1 / +0.3
   * - global route, setup / overflow
     - -208.0 / 16,966
     - -199.2 / 14,857
   * - router violations, two calls
     - 1,063, 7
     - 599, 8
   * - repair stage, setup / TNS (flow's extraction)
     - -186.7 / -57.2 ns
     - -89.0 / -20.8 ns
   * - repair stage, hold at FF
     - +2.2
     - +4.0 (the flow's own check); +0.5 in the repair's rounds
   * - repair stage, router violations
     - 7
     - 8, at the link pins of slices 6 and 7
   * - cells after the repair stage
     -
     - 44,847, SLVT 12.0%

The repair on extracted wires logged, for run 23:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -88.819, total -21167.005, hold slack -17.708, pins at or over limits 13.
   [INFO RCX-0911] Round 1 kept: setup slack -88.980, total -21149.155, hold slack -0.352, pins at or over limits 10.
   [INFO RCX-0911] Round 2 kept: setup slack -89.010, total -21159.185, hold slack 0.515, pins at or over limits 10.

Flat timing of run 23 on the flow's own extraction (``make flat``, 4 threads) met
93 of the 103 functional segments and all 10 scan segments; its worst setup was
-89.0 ps (TNS -22,488 ps) in the functional mode, +269.1 ps in the shift mode,
and hold +0.5 ps at FF in both. The segments that missed setup at SS:

.. code-block:: text

   corner station lanes to slice 6 commands      -77.8
   corner station lanes to slice 7 commands      -76.2
   slice 7 returns to stop 6 station             -58.1
   hub lanes to stop 3 station                   -54.6
   slice 5 returns to corner station             -41.9
   hub lanes to stop 2 station                   -41.1
   slice 3 returns to hub                        -36.8
   stop 6 station returns to corner station      -22.5
   corner station returns to hub                 -15.4
   hub lanes to stop 0 station                   -12.5

On the flow's extraction run 23 gains 140 ps of worst setup over run 21 and
98 ps over run 22, with a fifth of run 21's TNS. Its placement, though, breaks
the channel bands' limit that the top floorplan check holds (at most 70% in
each band where the trunk crosses): the bands east of slices 0 to 2 are 74.3
to 75.3% full. Of the band east of slice 1's 389 um2, the lane repeaters
(BUFx12f) take 139 um2, the return repeaters 75 um2, the stop's taps and
insert gates 60 um2, and tap and end cells 17 um2. Swapping the bands'
repeaters for a smaller buffer on run 23's global routes (``replace_cell``,
then timing on the same routes) cost every stretch about 12 ps with BUFx10
(3,290 repeaters; the hub's lanes into the corner station -65.7 to -113.7 ps)
and 16 ps with BUFx12, which would give the bands 63% and 69%. The trunk's
setup is the larger miss, so run 23 keeps BUFx12f and the row
``eru_top.floorplan.band density`` lists the bands. Run 22's band figures were
not written down.

Sign-off on run 23
------------------

The routed top of run 23, rebuilt exactly by a clean-clone trial of the CI
script at commit 7c7cd0d (same figures at every stage), went through the
sign-off command's parasitics, slack, electrical, clocks, routing, lvs and ir
checks in one run of 4 cores:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 459 s
   OPEN  electrical   7 of 13 items passed, 459 s
           fail slew/func/SS: 308 pins over; worst trunk_repeater6556/A 0.4517 ns (at most 0.32)
   OPEN  slack        47 of 48 items passed, 459 s
           fail setup/func/SS: -0.13758 ns (at least 0), u_corner.lane_select_out[3]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[60]; 1109 of 15464 endpoints miss, by 43 ns in all
   FAIL  lvs          7 of 8 items passed, 509 s
           fail pending/*: nothing fails under the pending row eru_top:lvs: remove the row
   OPEN  ir           0 of 2 items passed, 767 s
           fail drop/VDD: 11.685 % (at most 1.5), 81.8 mV at input1171 (500.877, 510.03)
           fail drop/VSS: 11.872 % (at most 1.5), 83.1 mV at input1178 (499.419, 509.76)
   PASS  clocks       16 of 16 items passed, 1043 s
   OPEN  routing      5 of 7 items passed, 1422 s
   figures: wire_length_um=1.5465e+06 period_ns=0.69 setup_slack_ns=-0.13758 hold_slack_ns=0.000823

Hold at FF is met with sign-off's extraction for the first time (+0.8 ps),
LVS finds nothing but its own pending row (which goes), and the routing
check's 8 markers are the router's 8 at the link pins of slices 6 and 7.
Sign-off's setup figure is 49 ps worse than the flow's on the same paths,
and the slew count fell from 982 (run 22) to 308 pins. The static drop is
still that of the grid of run 16.

Run 24: one driver for each stop's lane select
----------------------------------------------

On run 23's global routes the hub's select into stop 3 passed a BUFx3 and a
BUFx2 that drove 43 loads, and it missed by 35 ps more than the lane data
beside it. Each select fans out to the 128 tap gates of its stop. Run 24
(commit 63d6295) turns every stop-side buffer of a select net with more than
32 loads into one BUFx24, holds that net through global placement and frees
it after, and routes the near arm's 36 single-stop lines on M6 and M7.

The hub's selects into the stations went from -45 to -199 ps to between +31
and -34 ps on the global routes. After the repair stage the worst setup was
-101.6 ps (the corner station's select into slice 7), TNS -9.8 ns (run 23:
-89.0 ps, -20.8 ns), hold at FF -1.1 ps and 7 router violations. The worst
path moved, and the total fell by half.

Run 25: setup repair with a margin
----------------------------------

Run 23 met setup by 4.1 ps on placement estimates and missed by 89.0 ps on
the flow's extraction of the same paths. Their global routes began at x1
registers and inverters with slews of 100 ps and passed AO21x1 insert gates
that drove 16 fF, cells that a repair aimed at zero slack had no reason to
size up. Run 25 (commit 1e1f4da, on 63d6295) gives the placement and tree
repairs a setup margin of 60 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24
     - Run 25
   * - placement, setup (estimates)
     -
     - +46.0, SLVT 17.4%
   * - clock tree, setup at SS / hold at FF
     -
     - -17.3 / -5.3
   * - global route, setup / overflow
     - -165.0 /
     - -131.2 / 16,801
   * - repair stage, setup / TNS (flow's extraction)
     - -101.6 / -9.8 ns
     - -78.2 / -9.1 ns
   * - repair stage, hold at FF
     - -1.1
     - +0.7
   * - repair stage, router violations
     - 7
     - 7, at the link pins of slices 6 and 7
   * - cells after the repair stage
     -
     - 44,372, SLVT 16.6%

The repair on extracted wires logged, for run 25:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -77.625, total -5895.521, hold slack -31.503, pins at or over limits 305.
   [INFO RCX-0911] Round 1 kept: setup slack -78.208, total -5965.651, hold slack -25.908, pins at or over limits 10.
   [INFO RCX-0912] Round 4 undone: most of its cells did not route and went back (RCX-0953), and the rest won too little: setup slack -78.240, total -6410.562, hold slack 0.774, pins at or over limits 12; violations of design rules, antennas, connections 7 0 0.

The worst paths of run 25 after the repair stage (the flow's path table, ps):

.. code-block:: text

   end                       start                          slack   skew  buffer  wire  best wire  length
   slice 7 cmd_data[124]     u_corner.lane_select_out[7]    -78.2  -218.1  261.7  214.7    202.4    796.8
   slice 6 cmd_data[18]      u_corner.lane_data_out[146]    -58.5  -238.9  187.0  230.4    153.3    545.5
   u_corner.return_word_out  slice 5 stop head_mask_q[3]    -44.6   -79.8  126.5  229.9     70.4    370.9
   slice 4 stop second_mask  slice 5 ret_valid              -26.2  +125.6   56.0  230.2     87.8    391.6
   hub port 2 entry_data     cmd2_data[71]                  -16.3   -80.7  187.0    3.0      5.0     23.9

The corner station's select into slice 7 spends 476 ps in buffers and wire
over 797 um, where the best repeated wire would take 202 ps. The hub's port
inputs miss by 15 ps at most: their 345 ps input budget meets a clock that
reaches the port registers 80 ps early.

Sign-off and flat timing on run 25
----------------------------------

Run 25 was rebuilt exactly by the CI script at commit 53b07de (same figures at
every stage) and went through the sign-off command's parasitics, slack,
electrical, clocks, routing, lvs and ir checks in one run of 4 cores:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 843 s
   OPEN  electrical   7 of 13 items passed, 844 s
           fail slew/func/SS: 1173 pins over; worst trunk_repeater6467/A 0.6284 ns (at most 0.32)
   OPEN  slack        45 of 48 items passed, 844 s
           fail setup/func/SS: -0.13123 ns (at least 0), u_corner.lane_data_out[146]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[18]; 609 of 15464 endpoints miss, by 17.58 ns in all
           fail hold/func/FF: -0.000547 ns (at least 0), cmd1_data[70] to u_hub.g_port[1].u_port.entry_data[70]$_DFFE_PP_/D; 8 of 15425 endpoints miss
   PASS  lvs          7 of 7 items passed, 977 s
   OPEN  ir           0 of 2 items passed, 1667 s
           fail drop/VDD: 11.985 % (at most 1.5), 83.9 mV at clkbuf_2_1_0_clk (499.122, 334.53)
   PASS  clocks       16 of 16 items passed, 2064 s
   OPEN  routing      5 of 7 items passed, 2685 s

Against run 23, setup improved from -137.6 to -131.2 ps and its total from 43
to 17.6 ns, and 8 hub port inputs miss hold at FF by 0.5 ps at most. The
routing check's 7 markers are the router's 7 at the link pins of slices 6 and
7. Two findings came from the reports:

- The worst setup path runs through ``trunk6468``, a lane net of 80.6 fF whose
  repeater drives a 330 um stretch from the channel below slice 4 to the one
  below slice 6 (slew 0.50 ns at its end in the flow's timing). Six lane
  repeaters of the channel below slice 5 were legalized into the top row of
  the channel below slice 4. The legalizer counts rows, and past a slice's
  edge the next row lies in the next channel, 160 um away. Those six nets are
  the only trunk stretches over 300 um of 7,667.
- 1,088 of the 1,173 slew misses are scan enables (``SE`` of the AHB-Lite
  table and the hub's port entries), for example an INVx2 that the placement's
  setup repair put 130 um from its 12 loads. Under the functional case
  analysis the flow's timing gives their drivers no slew, so the flow counted
  6 pins over the limit where sign-off counts 1,173.

Flat timing of run 25 on the flow's own extraction (``make flat-timing``, 4
threads) met 98 of the 103 functional segments and all 10 scan segments. Its
worst setup was -78.2 ps (TNS -9,228 ps) in the functional mode and +237.8 ps
in the shift mode, and hold at FF +0.5 ps in both. The segments that missed
setup at SS:

.. code-block:: text

   corner station to slice 7 commands          -78.2
   corner station to slice 6 commands          -58.5
   slice 5 returns to corner station           -34.8
   stop 6 station returns to corner station    -23.3
   slice 3 returns to hub                       -4.1

Run 26: repeaters kept in their channels, scan enables at their real slews
--------------------------------------------------------------------------

Run 26 takes both findings of run 25's sign-off into the placement script:

- A station's slots in a channel of the vertical arm keep off the channel's
  bottom and top rows, so that a repeater that the legalizer moves finds a
  site in its own channel. The placement log now counts the station
  repeaters legalized more than 10 um from their slots: none on run 26.
- After the placement's setup repair, and after the tree stage's hold
  repair, a design repair runs with the scan enable's case analysis lifted
  and a slew margin of 20%, so that its nets are repaired at the slews that
  sign-off reads. In placement it inserted 159 buffers on 149 nets and
  resized 130 cells; after the tree it found nothing left to repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25
     - Run 26
   * - placement, setup (estimates)
     - +46.0
     - +41.1
   * - clock tree, setup at SS / hold at FF
     - -17.3 / -5.3
     - -44.6 / met, 413 tree cells (254), 3,098 hold cells (2,561)
   * - global route, setup / overflow
     - -131.2 / 16,801
     - -152.3 / 15,414
   * - repair stage, setup / TNS (flow's extraction)
     - -78.2 / -9.1 ns
     - -72.2 / -5.6 ns
   * - repair stage, hold at FF
     - +0.7
     - +3.9
   * - repair stage, router violations
     - 7
     - 8, at the link pins of slices 6 and 7
   * - trunk stretches over 300 um
     - 6 of 7,667
     - none
   * - cells after the repair stage
     - 44,372, SLVT 16.6%
     - 44,571, SLVT 17.0%

The corner station's lanes into slice 6 went from -58.5 to -6.6 ps. The worst
paths after the repair stage are now the corner station's select into slice 7
(-72.2 ps, 835 um) and stop 6's return station into the corner station through
the insert logic of stops 5 and 4 (-60.3 ps, 228 ps of it in gates). The tree
differs from run 25's, since the placement does, and the global route's figure
moved the other way; neither change touches the clock.

Sign-off's seven checks on run 26 (parasitics, slack, electrical, clocks,
routing, lvs and ir, one run of 4 cores):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 781 s
   OPEN  electrical   7 of 13 items passed, 1051 s
           fail slew/func/SS: 10 pins over; worst trunk_repeater10393/A 0.4492 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1053 s
   OPEN  slack        47 of 48 items passed, 1053 s
           fail setup/func/SS: -0.11105 ns (at least 0), u_corner.lane_select_out[15]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[20]; 452 of 15464 endpoints miss, by 14.27 ns in all
   OPEN  ir           0 of 2 items passed, 1792 s
           fail drop/VDD: 12.518 % (at most 1.5), 87.6 mV at input1143 (501.201, 510.03)
   PASS  clocks       16 of 16 items passed, 2511 s
   OPEN  routing      5 of 7 items passed, 3176 s
   figures: wire_length_um=1.5892e+06 period_ns=0.69 setup_slack_ns=-0.11105 hold_slack_ns=0.002491

The slew misses fell from 1,173 pins to 10, hold at FF is met (+2.5 ps), and
setup improved from -131.2 to -111.1 ps. The routing check's 8 markers are the
router's 8 at the link pins of slices 6 and 7.

Flat timing of run 26 on the flow's own extraction met 99 of the 103 functional
segments and all 10 scan segments, with setup -72.2 ps (TNS -6,372 ps) in the
functional mode and hold met at FF. The misses were the corner station's lanes
into slice 6 (-6.6 ps) and slice 7 (-72.2 ps), and the returns of slice 5
(-46.9 ps) and of stop 6's station (-60.3 ps) into the corner station.

Where sign-off's extra 39 ps come from
--------------------------------------

The flow's timing session of run 26, given sign-off's SS extraction in place of
its own, gives exactly sign-off's figures (-111.1 ps, TNS -14.3 ns), so the gap
lies in the parasitics alone. On sign-off's worst path (the corner station's
``lane_select_out[15]`` into slice 7's ``cmd_data[20]``) the two extractions
compare as follows, in ps at SS:

.. code-block:: text

                                             flow   sign-off
   launch clock at the register              617.0    638.9
   wire, repeater 10920 to 10919 (170 um)     44.3     57.6
   wire, repeater 10919 to 10918              30.4     37.9
   wire, repeater 10918 to 10917              28.1     41.1
   stop 7's tap and drivers to the pin       187.8    187.3
   slack                                     -64.5   -111.1

The trunk nets have the same total resistance and capacitance in both files
(``trunk10919``: 2,525 and 2,538 ohm, 26.2 and 26.2 fF), but sign-off's has 9 to
14 resistors a net where the flow's has 50 to 55, and its wire delays come out
about 30% longer on each 170 um stretch. The clock's arrival differs by about
20 ps at both ends and largely cancels. The repair on the flow's extraction
therefore stops about 40 ps short of what sign-off reads on the long trunk
stretches. A lead for the next runs is a late net-delay derate of about 1.3 on
the trunk's nets in the flow's own repair session, outside the SDC that
sign-off reads.

Where sign-off puts a wire's coupling
-------------------------------------

Sign-off's SPEF of run 26 splits each wire segment's ground capacitance between
the segment's two end nodes, as a pi section, but puts the segment's whole
coupling capacitance on the node where the segment ends, the second node of
its resistor in ``*RES``. On the trunk those are the far ends, seen from the
driver. ``trunk10918`` (169 um of M7) has one 1,971.5 ohm resistor for the
stretch, 2.3 fF of ground capacitance on each of its ends and about 15 fF of
coupling on the far end alone (lines of its ``*D_NET``, in pF and ohm):

.. code-block:: text

   *CAP
   5 *34525:40 0.0022616
   6 *34525:38 0.00227999
   32 *34525:40 *34822:110 0.00615314
   46 *34525:40 *38162:122 0.0061092
   *RES
   8 *34525:38 *34525:40 1971.5

The flow's extraction spreads the same 25 fF over 50 resistors. The Elmore
delay from the driver to the next repeater is 38.2 ps in sign-off's file and
28.4 ps in the flow's (``trunk10919``: 34.7 and 31.1 ps). Coupling is three
quarters of a trunk net's capacitance, so where it sits decides most of the
stretch's delay.

To size this, ``scripts/spef_split_coupling.py`` wrote a copy of sign-off's SS
SPEF with half of each coupling capacitor moved to the first node of its
segment, totals unchanged, and the flow's timing session of run 26 read each
file in turn (one thread each, SS alone):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS
     - Setup TNS
     - Slew at ``trunk_repeater10393/A``
   * - the flow's extraction
     - -72.2 ps
     - -5.56 ns
     - 377 ps
   * - sign-off's extraction
     - -111.1 ps
     - -14.30 ns
     - 449 ps
   * - sign-off's, coupling shared between segment ends
     - -93.9 ps
     - -7.47 ns
     - 393 ps

Where the coupling sits accounts for 17 of the 39 ps on the worst path and for
6.8 of the 8.7 ns of TNS between the two extractions. The rest was not traced.
We read the far-end lumping as pessimism in sign-off's extraction of long wires,
but it does not change what is open: the trunk misses setup on the flow's own
extraction too (-72.2 ps), and sign-off's figure stays the one that counts.

Run 27: the last far slices' selects launched higher up the arm
---------------------------------------------------------------

Run 27 tried to move part of the select's stretch from the corner station's
segment into the hub's, which had 110 ps to spare on run 25. On run 26's
placement script, the select registers of slices 6 and 7 (8 of the corner
station's 16), with their inverters and roots, were moved after global
placement to the middle row of the channel below slice 5, and their nets got
repeaters only in the channels above it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
     - Run 27
   * - placement, setup (estimates)
     - +41.1
     - +70.2
   * - clock tree, setup at SS / hold at FF
     - -44.6 / met
     - -2.2 / -18.1
   * - global route, setup / overflow
     - -152.3 / 15,414
     - -144.6 / 15,170
   * - repair stage, setup / hold at FF, flow's extraction, first three rounds
     - -72.1 to -72.2 / -1.2 to +3.9
     - -85.2 to -85.1 / -13.5

The repair stage's rounds did not move its hold miss, and the run was stopped in
its fourth round. Run 27's paths were not read before it was stopped, so the cause
of both misses is not known. The change was not kept, and the flow stays at run 26.

Run 28: the repair on extracted wires timed with sign-off's wire delays
------------------------------------------------------------------------

Run 28 is run 26's routed database (``5_route``) through a repair stage that
times data wires 1.35 times late during the repair on extracted wires (the
SDC's 5% with the 30% of the previous section), and with the SDC's own derate
again for the stage's reports. Under the derate the routed layout read
-120.3 ps, near sign-off's -111.1 ps, but the repair found nothing to win:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -120.290, total -19055.592, hold slack -1.190, pins at or over limits 7.
   [INFO RCX-0911] Round 1 kept: setup slack -120.289, total -19051.082, hold slack -1.190, pins at or over limits 6.
   [INFO RCX-0912] Round 4 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack -120.280, total -20678.931, hold slack -1.190, pins at or over limits 6; ...

Rounds 2 to 4 were undone, and with them the hold repair that run 26's second
round had made: the stage ended at setup -72.1 ps (TNS -5,563 ps), hold -2.2 ps
at FF on one endpoint, and 8 router violations. The trunk's late stretches are
held by their wires, which sizing cannot shorten, so the derate was not kept.

Run 29: via keep-outs at the slices' pins, scan enables on extracted wires
--------------------------------------------------------------------------

Run 29 is run 26's routed database (``5_route``) through the repair stage of
commit ec9d090, which takes on two of run 26's sign-off items.

- Routing. All 8 of run 26's violations were at link pins of slices 6 and 7,
  which face down the arm. Their nets (``net1941`` to ``nreq_data[88]`` of
  slice 7, for example) came over the slice's corridor on M7 and M6, where the
  abstract leaves those layers open to the top, and dropped onto the pin with a
  VIA56. The via's M5 pad reaches 11 nm past the 84 nm pin into the slice's own
  M5 beside it, so the router could not mend them by rerouting, only by leaving
  the pin on M5. The stage now puts V4 and V5 blockages 0.3 um either side of
  each slice pin named at a violation and 0.4 um into the outline, and routes
  the nets again.
- Slew. Five of run 26's ten misses were scan-enable pins of the hub at up to
  321 ps. The repair on extracted wires keeps the scan enable under case
  analysis, where its slew does not propagate; lifted, the flow's own
  extraction reads 327 ps there. The stage now repairs the design once more
  with it lifted, as placement and the tree stage do, and routes the changed
  nets.

.. code-block:: text

   Repair round 1: 8 nets routed again, 0 violations
   [INFO RSZ-0034] Found 49 slew violations.
   [INFO RSZ-0038] Inserted 62 buffers in 59 nets.
   After timing repair: 0 violations

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Run 26
     - Run 29
   * - router violations after the stage
     - 8
     - 0
   * - setup at SS, flow's extraction
     - -72.2 ps, TNS -5,586 ps
     - -71.9 ps, TNS -4,515 ps
   * - hold at FF, flow's extraction
     - +3.9 ps
     - +3.9 ps
   * - cells, SLVT share
     - 44,571, 17.0%
     - 44,634, 17.1%

The other five slew misses are trunk stretches in the vertical arm, such as
``trunk10394`` from the channel below slice 4 to the one below slice 5. It has
169 um of M7 like any other stretch, but runs beside other lanes over its whole
length, so 57 of its 70 fF is coupling (a typical stretch has 20 of 26 fF), and
the next repeater sees 377 ps on the flow's extraction and 449 ps on
sign-off's. No row lies between the channels for a buffer. A first version of
the stage routed such nets again with three times the spacing on M6 and M7; the
router then left about 510 M7 shorts between two of them and their neighbours
after four passes, and the step was dropped.

Sign-off's seven timing, routing and layout checks, run alone on run 29
(``--only parasitics,slack,electrical,clocks,routing,lvs,ir``, 4 cores, about
40 minutes):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 678 s
   OPEN  electrical   7 of 13 items passed, 830 s
           fail slew/func/SS: 5 pins over; worst trunk_repeater10393/A 0.4485 ns (at most 0.32), trunk_repeater9408/A 0.4092 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 832 s
   OPEN  slack        47 of 48 items passed, 832 s
           fail setup/func/SS: -0.11179 ns (at least 0), u_corner.lane_select_out[15]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[20]; 406 of 15464 endpoints miss, by 12.99 ns in all
   OPEN  ir           0 of 2 items passed, 1603 s
           fail drop/VDD: 12.528 % (at most 1.5), 87.7 mV at input1143 (501.201, 510.03)
   PASS  clocks       16 of 16 items passed, 2079 s
   FAIL  routing      6 of 7 items passed, 2435 s
           fail pending/*: nothing fails under the pending row eru_top:routing: remove the row
   figures: wire_length_um=1.5893e+06 period_ns=0.69 setup_slack_ns=-0.11179 hold_slack_ns=0.00115

The routing check finds no marker and no open net, so its pending row went,
and the slew misses are the five trunk pins alone. Setup is as on run 26, with
46 fewer failing endpoints and 1.3 ns less in all, and hold at FF is met by
1.2 ps.

Flat timing of run 29 on the flow's own extraction meets the same 99 of the 103
functional segments and the 10 scan segments. Setup is -71.9 ps (TNS -5,202
ps), and hold at FF now misses by 1.3 ps at one endpoint, in both modes: the
hub's ``cmd_ready`` of port 1, from the ``cmd1_valid`` port through a hold
buffer. Flat timing counts the port's input delay from the earliest register
that it reaches, inside slice 4 (313.6 ps), where the flow's session counts it
from the slices' views. Run 26 met it by 0.0 ps in the same report. Every
segment's hold is met.

What was not checked
--------------------

- The slice is unchanged, so its sign-off stands; the top's views of it were
  not written again.
- Sign-off's drc check on any of these runs: on run 21 it drew about 70 of
  its 1,037 windows in 32 minutes at 4 cores and was stopped, so no DRC figure
  exists after run 16.
- Sign-off's lvs and ir checks on run 22, any sign-off check on runs 24, 27
  and 28, and flat timing of runs 24, 27 and 28.

Trunk slew at sign-off
----------------------

Run 29's five pins over the slew limit at SS are the far ends of trunk
stretches in the vertical arm that go round. ``trunk10394``, for example,
leaves its repeater in the channel below slice 4 at x = 560 um, steps 56 um
west on M6, climbs the arm on M7 at x = 503.8 um for 123 um between
``trunk6559`` and ``return11988``, one track from each, and steps back east in
the channel below slice 5 to ``trunk_repeater10393`` at x = 559 um. It has
303 um of wire (190 um of M7 and 112 um of M6) for 170 um between its pins,
4,266 ohm where a straight stretch such as ``trunk10919`` has 2,525, and 67 fF,
of which 27 fF couple to the two lanes beside it. The global route already
gave it that path (its guide in ``5_global_route``), in the far slices'
corridors, which the global route's congestion report puts 1,080 to 1,201
vertical tracks short of the reserve. The other four stretches carry 98 to
124 um of M6, or 53 um and 204 vias (``trunk10119``). Of the 2,439 vertical-arm stretches with more than 150 um of
M7, 63 carry more than 50 um of M6 and 11 more than 100 um.

The flow saw most of this. On its own extraction of run 29 the five pins read
293 to 376 ps, three of them over the limit. The repair on extracted wires put
buffers on four such nets where their wires went round (``RCX-0926``,
``RCX-0927``), but it ended with

.. code-block:: text

   [WARNING RCX-0952] 3 pin(s) are past their library's limit of slew or load (3 when the repair began), the worst by 18 %: trunk_repeater10393/A.

Sign-off read 1.06 to 1.19 times the flow's slew on the five pins, and at most
1.21 times on the 65 trunk and return pins that the flow read over 200 ps. Each pin that sign-off read over 320 ps read at least
293 ps on the flow.

What we tried
~~~~~~~~~~~~~

We tried each candidate on run 29's final layout in a session of the layout
tool, timed with the flow's extraction or with sign-off's SPEF of run 29.

- A stronger driver gains little, because the stretch's 4.3 kohm of wire
  dominates. On sign-off's parasitics a BUFx16f in place of the BUFx12f took
  ``trunk_repeater10393/A`` from 448.6 to 439.3 ps (a BUFx24 to 431.5 ps), and
  the next two pins gained 7.5 to 8.3 ps.
- A rule of double width cannot be drawn. The width table of M6 and M7 holds
  0.032, 0.16, 0.288 um and wider, so the router draws such nets at the least
  width, as taper (``DRT-9973``).
- No row lies between the vertical arm's channels to split a stretch.
- Taking the wires off the nine stretches that the flow read over 256 ps and
  routing them again on their own removed the detours. With no rule the router
  needed eighteen passes (up to 366 violations) to reach none, and setup on the
  flow's extraction went from -71.9 to -74.9 ps. With the rule of double width,
  which the global route counts as two tracks, the incremental global route
  also routed the nets around the congestion again (``GRT-0752``), the router
  reached no violation in its second pass, and setup read -70.9 ps. A rule of
  double spacing gave lower slews but left a short at a slice pin and setup at
  -81.0 ps.

The change
~~~~~~~~~~

After the repair of the scan enables, the repair stage (commit bea5ffe)
extracts the layout and takes every signal net whose slowest load reads over
256 ps at SS. That is the 320 ps limit less the repair's 20% margin, and it
allows a ratio of 1.25 between sign-off's slew and the flow's. Each such net
gets the rule of double width on M6 and M7, which the router draws at the
least width and the global route counts as two tracks. It loses its wires and
is routed again on its own, and the rounds for the router's violations follow
as before. The stage logs every net before and after and writes their counts to
its checks (``slew_reroutes``, ``slew_reroutes_over``). On run 29's route it
took ten nets, the nine stretches and ``net29516`` (a repair's BUFx2 into
stop 6, with 147 um of wire for 65 um between its pins), and each read under
256 ps once rerouted:

.. code-block:: text

   Slew reroute: trunk10394, 376.3 ps, 302.9 um
   Slew reroute: 10 nets over 256 ps
   Slew rerouted: trunk10394, 127.5 ps, 176.6 um
   Slew rerouted: trunk10119, 218.8 ps, 217.6 um

The five pins, in ps at SS (runs 29 and 33a):

.. list-table::
   :header-rows: 1

   * - Load pin
     - Wire, um
     - Flow
     - Sign-off
   * - ``trunk_repeater10393/A``
     - 302.9 to 176.6
     - 376.3 to 127.5
     - 448.6 to 168.3
   * - ``trunk_repeater9408/A``
     - 314.6 to 175.4
     - 360.7 to 99.5
     - 409.2 to 120.4
   * - ``trunk_repeater8598/A``
     - 318.5 to 206.5
     - 330.9 to 126.7
     - 382.7 to 142.1
   * - ``trunk_repeater10857/A``
     - 280.5 to 274.6
     - 292.8 to 202.2
     - 345.0 to 218.9
   * - ``trunk_repeater10118/A``
     - 226.4 to 217.6
     - 304.4 to 218.8
     - 322.4 to 241.3

Runs 33a to 33c
~~~~~~~~~~~~~~~

Each run is run 29's routed database (``5_route``, run 26's route on 8
threads) through the repair stage on 4 threads. The earlier stages' stamps
hold the 8 threads that built them, so ``make route-top THREADS=4`` was given
``-o`` for ``5_route.odb`` and the slice's GDS, and only the repair stage ran.
Up to the new step the stage logged the same repair as run 29 on 8 threads.

- Run 33a is the change above, before its comments were settled. Its final
  netlist is run 29's, byte for byte, since the reroute adds no cell.
- Run 33b is the same stage rebuilt from commit bea5ffe. It wrote the same
  database, DEF, netlist and reports as run 33a, byte for byte, and the same
  GDS but for its time stamps, so sign-off's routing and lvs checks ran on it
  and the other figures of run 33a stand for it.
- Run 33c, from commit 375a16d, also repairs the test mode's tree on extracted
  wires. Sign-off read 288.5 ps at ``g_slice[0].u_slice/test_mode`` on run 33a,
  where the flow, with the input under case analysis, read 54.5 ps (263.5 ps
  without it), so the stage now lifts test mode together with the scan
  enables for that repair. It added 6 buffers there (68 cells in that repair,
  against 62) and took the same ten nets for the reroute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 33a and 33b
     - Run 33c
   * - sign-off, pins over the slew limit at SS
     - 5, worst 448.5 ps at ``trunk_repeater10393/A``
     - none, worst 288.5 ps at ``g_slice[0].u_slice/test_mode``
     - none, worst 288.2 ps at ``g_slice[4].u_stop._1721_/B``
   * - sign-off, setup at SS
     - -111.8 ps, 406 endpoints, 13.0 ns
     - -112.4 ps, 405 endpoints, 12.9 ns
     - -111.5 ps, 407 endpoints, 12.8 ns
   * - sign-off, hold at FF
     - +1.2 ps
     - +0.7 ps
     - +2.2 ps
   * - flow's extraction, setup at SS
     - -71.9 ps, TNS -4,515 ps
     - -71.0 ps, TNS -4,396 ps
     - -71.6 ps, TNS -4,399 ps
   * - flow's extraction, hold at FF
     - +3.9 ps
     - +3.9 ps
     - +3.9 ps
   * - router violations after the stage
     - 0
     - 0
     - 0
   * - cells, SLVT share
     - 44,634, 17.1%
     - 44,634, 17.1%
     - 44,640, 17.1%
   * - sign-off checks
     - seven; parasitics, lvs, clocks and routing passed
     - parasitics, electrical and slack (33a); routing and lvs passed (33b)
     - parasitics, electrical, slack, routing and lvs; all but slack passed

On run 33a sign-off's electrical check failed only on its pending row, which
then went:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 613 s
           fail pending/*: nothing fails under the pending row eru_top:electrical: remove the row

On run 33c every check that ran passed but slack, whose worst path is run 29's
(the corner station's ``lane_select_out[15]`` into slice 7's
``cmd_data[20]``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 859 s
   OPEN  slack        47 of 48 items passed, 863 s
           fail setup/func/SS: -0.11149 ns (at least 0), u_corner.lane_select_out[15]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[20]; 407 of 15464 endpoints miss, by 12.83 ns in all
   PASS  routing      6 of 6 items passed, 1261 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Setup at sign-off moved by -0.6 ps on run 33a and +0.3 ps on run 33c, and hold
at FF by -0.5 and +1.0 ps. The routing check's note matches what the router
drew for the ten nets.

Weak points and what went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 256 ps threshold rests on the ratios seen on run 29. Lower down the
  ratio is wider: ``g_slice[4].u_stop._1721_/B`` on ``return11996``, a
  straight 214 um return stretch, read 197 ps on the flow and 288 ps at
  sign-off on runs 29 to 33c (1.46 times), and pins under 200 ps reach 1.67
  times. Such a stretch is not taken, and routing it again would not help,
  since it does not go round.
- A reroute only helps a stretch that goes round. The stage counts the nets
  that still read over 256 ps afterwards (``slew_reroutes_over``), but the
  flow gate does not judge that item.
- The rule of double width stays on the ten nets in the database and the DEF.
  A router or a check that drew or judged it at its own width would find wires
  that M6 and M7 cannot carry.
- Sign-off's clocks, ir and drc checks were not run on runs 33a to 33c, nor
  flat timing, ``make check``, or the equivalence and scan checks of run 33c's
  netlist, which has the 6 new buffers on the test mode's tree. The flow gate
  passes on run 33c.
