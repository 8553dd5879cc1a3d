Top: the trunk's wire estimates against sign-off's extraction
==============================================================

We priced the top's trunk stretches three ways on run 17 (commit be5287a):
by sign-off's extraction of the routed top, by the flow's placement estimate
and by its global-route estimate. The extraction is the SPEF of the timing
checks that were run alone on run 17, and it times the top at -280.9 ps at SS
here (sign-off reported -280.7 ps with its own copy of the register
libraries). The placement estimate is made on the clock tree's database, which
holds exactly the cells and places of the routed one (only fillers and taps
differ), with the wire values that the flow's stages set. The global-route
estimate is made on the global route's database. Every session read run 17's
databases with the flow scripts and constraints of the working tree at commit
0ba8a27, whose changes to timing since be5287a are the reset stages'
multicycles, on no trunk path.

Each source is timed in a session of its own in the layout tool
(``$(LAYOUT_TOOL)`` of the make include), on 4 threads, with run 17's stage
folders linked beside the session's folder, since the flow's stages read their
input from there. Sign-off's session picks the sample, and every other session
times the same paths pin by pin. The changes tried in the session alone are
``drivers``, ``roots`` and ``stations``.

.. code-block:: text

   STAGE_DIR=<folder>/<session> LAYOUT_THREADS=4 SLICE_LEF=... SLICE_LIB=... SLICE_FAST_LIB=... \
       CORRELATE_SOURCE=signoff|placement|global_route CORRELATE_PATHS=<folder>/paths.tsv \
       CORRELATE_SPEF=<sign-off's SS.spef> [CORRELATE_PROPOSAL=<script>] [CORRELATE_CHANGE=<changes>] \
       <layout tool> -exit scripts/correlate_paths.tcl
   python3 scripts/correlate_stretches.py --signoff <folder>/signoff --estimate placement=<folder>/placement ...
   python3 scripts/correlate_population.py --signoff-spef <SS.spef> --estimate placement=<estimate SPEF> ...

A session takes 5 to 15 s and up to 1.3 GB. The two Python scripts take 6 and
25 s.

Sample
------

The sample comes from the worst path at SS of eleven classes of trunk path on
sign-off's extraction. From each path it takes the two stretches of 100 um or
more with the longest wire delay, 20 stretches in all. A stretch runs from its
driver's pin to one load's pin. Dist is their Manhattan distance and Path the
length of the routed wire between them, in um.

==  =================  =====================  ======================  ====  ====  ==========================  ====  =====
#   Path class         Driver                 Load                    Dist  Path  Layers on the path          Vias  Loads
==  =================  =====================  ======================  ====  ====  ==========================  ====  =====
1   slice 7 returns    rebuffer20619/Y        stop 6 _1500_/B         166   168   M7 166                      18    1
2   slice 7 returns    rebuffer6177/Y         stop 5 _1559_/B         165   166   M7 165                      15    1
3   slice 5 returns    rebuffer17270/Y        rebuffer17271/A         163   191   M6 28, M7 162               22    1
4   corner to slice 7  trunk_repeater10537/Y  trunk_repeater10536/A   172   200   M6 30, M7 169               52    2
5   corner to slice 7  trunk_repeater10536/Y  trunk_repeater10535/A   170   172   M6 3, M7 169                24    2
6   corner to slice 5  trunk_repeater12636/Y  trunk_repeater12635/A   174   179   M6 8, M7 171                34    1
7   corner to slice 5  load_slew14869/Y       slice 5 cmd_data[104]   118   126   M4 16, M5 53, M6 34, M7 22  66    1
8   hub to slice 3     trunk_root9597/Y       trunk_repeater9596/A    268   291   M2 9, M3 2, M4 228, M5 52   142   2
9   hub to slice 3     trunk_repeater9596/Y   trunk_repeater9595/A    219   221   M4 219, M5 1                23    3
10  hub to slice 1     trunk_root8541/Y       trunk_repeater8540/A    265   274   M2 5, M4 223, M5 45         116   2
11  hub to corner      trunk_root8483/Y       trunk_repeater8482/A    265   305   M2 2, M4 225, M5 78         134   1
12  hub to corner      trunk_repeater8482/Y   trunk_repeater8481/A    220   254   M4 219, M5 35               22    1
13  slice 3 returns    remap16223/Y           remap17855/B            109   136   M6 109, M7 27               76    1
14  slice 3 returns    rebuffer15806/Y        hub ret_data[128]/D     152   173   M6 150, M7 23               69    1
15  corner returns     remap16330/Y           remap16547/B            115   150   M6 113, M7 36               103   1
16  corner returns     rebuffer19359/Y        hub ret_data[52]/D      129   161   M6 127, M7 34               89    1
17  slice 7 errors     load_slew14617/Y       rebuffer18621/A         172   175   M5 1, M6 3, M7 170          22    1
18  slice 7 errors     rebuffer18621/Y        rebuffer33048/A         166   169   M5 3, M6 2, M7 163          25    1
19  corner errors      rebuffer3750/Y         rebuffer3751/A          110   111   M2 2, M4 102, M6 6          16    1
20  corner errors      rebuffer3751/Y         u_hub.u_errors._223_/A  128   129   M3 1, M6 118, M7 10         16    1
==  =================  =====================  ======================  ====  ====  ==========================  ====  =====

The second table gives each stretch's resistance from driver pin to load pin
(ohm), and the part of sign-off's figure that the path's vias make at the
platform's cut values. C is the capacitance of the net's whole wire (fF), with
sign-off's coupling to other nets and the coupling that a short between two of
its neighbours counts twice. Stage is the driver's delay and the wire's at SS
(ps), and Slew is at the load. The placement (pl.) and global-route (gr.)
columns are the flow's estimates.

==  ====  ====  =====  =====  ====  =====  =====  =====  =====  =====  ===  ===  ====  ===
#   R     vias  R pl.  R gr.  C     coup.  short  C pl.  C gr.  Stage  pl.  gr.  Slew  pl.
==  ====  ====  =====  =====  ====  =====  =====  =====  =====  =====  ===  ===  ====  ===
1   2323  216   2187   2331   64.8  54.7   15.1   24.7   32.1   104    43   53   260   71
2   2279  182   2175   2297   50.6  45.5   14.9   24.6   35.0   86     43   56   210   70
3   2651  263   2140   2692   48.1  42.5          24.2   43.6   94     40   70   254   86
4   2995  495   2261   3244   46.7  38.0          26.0   36.6   121    70   98   207   89
5   2440  272   2230   2395   45.2  39.9          25.8   35.2   123    70   92   206   87
6   2600  347   2278   2481   45.5  40.5          25.9   38.5   98     55   72   220   87
7   2773  739   1939   2614   27.7  21.2          19.9   26.8   90     69   81   142   84
8   7538  2043  5506   5717   68.9  55.1          50.1   77.0   286    144  215  784   354
9   4334  320   4560   4778   33.8  27.2          42.5   69.9   191    155  234  254   254
10  6766  1660  5437   5621   68.2  57.0          49.4   76.0   251    142  210  674   345
11  7343  1678  5444   8696   68.7  53.6          49.5   66.7   241    152  286  617   338
12  4913  292   4567   5577   48.6  40.2          41.5   75.9   219    154  285  383   249
13  2352  692   1391   1787   30.0  21.1          19.1   26.1   134    93   117  227   133
14  2725  625   1904   2246   44.5  35.4          26.5   42.0   110    74   100  206   105
15  2858  980   1471   2177   38.0  29.5          20.2   30.5   141    82   114  264   124
16  2755  789   1641   2733   36.1  24.8          22.7   34.2   100    66   93   193   102
17  2455  249   2842   2551   46.1  41.5          27.4   32.3   132    91   98   210   105
18  2475  268   2751   2531   43.9  39.3          26.5   32.8   137    90   98   227   112
19  2190  207   1875   1588   15.8  12.2          20.1   32.4   89     96   127  141   129
20  1802  218   2165   1744   27.7  20.2          23.2   22.7   103    82   96   163   105
==  ====  ====  =====  =====  ====  =====  =====  =====  =====  =====  ===  ===  ====  ===

Both tables are from the text output of ``scripts/correlate_stretches.py``
for run 17. Over the 20 stretches the stage delays and the load cells' delays
add up to 3,919 ps on sign-off's extraction, 2,629 ps on the placement
estimate and 3,624 ps on the global route's.

Where the stretches lose
------------------------

Coupling is most of it. It makes 69% to 90% of the sample's capacitance, and
80% on average over the long trunk nets. A trunk wire with a neighbour at the
least spacing on both sides measures about 0.25 fF/um on M4, M6 and M7 (0.03
to ground and 0.11 to each neighbour), where the estimates price 0.15 (M7) to
0.19 (M4). The far arm's stretches (1 to 6, 17 and 18) carry 44 to 65 fF over
about 170 um against 24 to 27 fF in the placement estimate, and their wire
delay is two to four times the estimate's.

The route's shorts add to it. Where the router left two nets on one track, a
neighbour couples to both, and the extraction counts that coupling twice.
Stretches 1 and 2, on the worst path, carry 15 fF of it each. Scaled by their
capacitance, that is about 50 ps of the worst path's 280.9 ps, which a clean
route gives back. It touches 7% of the far arm's long nets.

Vias and detours cost the hub's lanes and the horizontal arm's return lanes.
The hub's lane repeaters stand beside their registers, and 127 of the 533 in
the hub stand in the rows of the port-buffer margin, above the corridor. Their
lanes run east along the margin, where the near slices' link buffers and link
wires break up M4, before they drop into the corridor. Stretch 11 runs all of
its 225 um of M4 in the margin, and stretch 8 takes 49 pieces of M4 joined by
142 vias, 2.0 kohm of its 7.5 kohm. Its load then sees 784 ps of slew, which
costs the first station's repeater 109 ps where about 25 ps would be usual.
These first stretches, 265 um from the hub's repeater to the band east of
slice 1, are the ones that took 254 ps on run 16 (Flat timing of run 16), and
they take 241 to 286 ps on run 17. The return lanes of the horizontal arm (13
to 16) detour by 14% to 30% and climb between M6 and M7 with 69 to 103 vias,
0.6 to 1.0 kohm, so their resistance is 1.4 to 1.9 times the estimate.

The layers hold. The lanes stay on M4 with M5 jogs, the return lanes on M6
with 23 to 36 um of M7, and the far arm on M7.

Drivers matter on the horizontal arm's return lanes only. The far arm's
lanes and return lanes are driven by BUFx12f repeaters or large inverters and
are limited by their wire. The near return stretches are driven by the stops'
insert gates (AO21x2) and by repair's BUFx3 and BUFx4, sized for about 20 fF,
and meet 30 to 44 fF. On sign-off's extraction, giving every driver of a wire
of 100 um or more at least a BUFx12f, an AO21x2 or an INVx8 of its threshold
(1,504 cells) gains 13 to 18 ps on the return lanes into the hub, 98 ps on
the far error lines and nothing on the worst path.

The taps cost nothing measurable. A lane's taps add at most 5.6 um of wire to
its stretch, since the stops' cells stand level with their lanes.

The plan's segment figures (Top floorplan and bus plan, Segment delays)
compare with the stretches at SS on sign-off's extraction as follows.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Plan
     - Run 17 (stretches)
   * - far lanes on M7, channel to channel (170 um)
     - 40 ps per 100 um
     - 56 to 73 ps per 100 um (4 to 6)
   * - far return lanes (166 um and the next insert gate)
     - 106 ps
     - 146 and 170 ps (1, 2)
   * - lanes on M4, station to station (220 um)
     - 50 ps per 100 um
     - 87 and 100 ps per 100 um (9, 12)
   * - lanes from the hub's repeater to the first station (265 um)
     - 50 ps per 100 um
     - 91 to 107 ps per 100 um (8, 10, 11)
   * - near return lanes, insert gate and 110 um of M6
     - 84 ps
     - 134 and 141 ps (13, 15)

The estimates
-------------

``scripts/correlate_population.py`` compares every net of 15 fF or more in
the placement estimate, 5,951 nets, by the arm of its driver and the layer of
most of its wire. The figures are sign-off's capacitance over the estimate's,
the mean and the 90th percentile, and the mean of the same ratio for the
resistance to the farthest load. Most nets of the first three classes are
trunk nets, held to their layers.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Placement C (p90), R
     - Global route C (p90), R
   * - horizontal arm, mostly M4 (lanes, other lines)
     - 1,438
     - 1.05 (1.34), 1.07
     - 0.66 (0.86), 0.91
   * - horizontal arm, mostly M6 (return lanes)
     - 1,425
     - 1.43 (1.70), 1.30
     - 0.89 (1.04), 1.02
   * - vertical arm, mostly M7
     - 2,572
     - 1.25 (1.74), 1.13
     - 0.97 (1.31), 1.00
   * - the hub's lane repeaters in the margin
     - 127
     - 1.12 (1.38), 1.14
     - 0.76 (0.98), 0.94
   * - clock nets
     - 17
     - 0.99 (1.23), 0.96
     - 0.79 (0.91), 0.78

The placement estimate prices the horizontal arm's lanes right on average,
but sign-off measures a tenth of them a third or more above it. It measures
the return lanes 1.43 times the estimate and the far arm 1.25 times, with a
long tail. The lanes' run record asked which estimate of a lane's 220 um
stretch was right, 81 fF on the global route or about 42 fF of M4 (Top: lanes
in line, and the router's violations from 176,945 to 5,163, What is still
open). Sign-off measures 34 and 49 fF on the two such stretches of the
sample, and the global route overprices M4 by half while it gets M6 and M7
right on average. Over all nets, sign-off measures the short ones (under
2 fF) 8% above the placement estimate and the long ones (15 fF or more) 24%
above it.

Proposal
--------

Estimates
~~~~~~~~~

``scripts/correlate_place_estimates.tcl`` holds the proposed settings for
every stage that times on placement estimates (placement, the clock tree and
the detailed route's fallback), to be sourced after the stage's own
``set_wire_rc``. Every net's capacitance is raised 1.15 times. The trunk is
priced so that sign-off measures no more than the estimate on three trunk nets
in four, with the mean resistance of each class.

.. list-table::
   :header-rows: 1

   * - Layer
     - Trunk's capacitance (fF/um)
     - Trunk's resistance (ohm/um)
     - Weight set (platform's value)
   * - M2
     -
     -
     - 0.0822 (0.1845)
   * - M3
     -
     -
     - 0.0733 (0.1540)
   * - M4
     - 0.22 (0.19 now)
     - 21.7 (20.3)
     - 0.1384 (0.1894)
   * - M5
     - 0.22 (0.17)
     - 20.7 (19.3)
     - 0.1470 (0.1716)
   * - M6
     - 0.28 (0.18)
     - 15.4 (11.9)
     - 0.1761 (0.1761)
   * - M7
     - 0.22 (0.15)
     - 14.2 (12.5)
     - 0.1470 (0.1470)

The layer capacitances are weights, because the layout tool prices a net
held to its layers at the direction's signal capacitance times the layer's
value over the mean of that direction's routing layers (M2, M4 and M6, or M3,
M5 and M7). We found the rule by setting one layer at a time, and the weights
give the targets exactly. Raising M4 to M7 instead would also raise the
clock tree's trunks, which take the layer values themselves. In a trial that
did, the clock nets' estimate went from 1,787 to 3,735 fF, against 1,799 fF
measured. M6 and M7 therefore keep the platform's values, and the weights are
made up on M2 and M3, to which no trunk or clock net is held. The commands
are OpenROAD's, but the rule is the layout tool's own, so these lines may
belong with the tool's hooks.

``scripts/correlate_route_estimates.tcl`` does the same for the global route,
whose estimate takes each layer's value per micron of guide. M4 goes to
0.140 fF/um and M7 to 0.168, so that sign-off measures no more than the
estimate on three trunk nets in four.

Re-estimated with the two scripts, the worst slack of each class at SS is
as follows (ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off
     - Placement now
     - Proposed
     - Global route now
     - Proposed
   * - slice 7 returns to corner station
     - -280.9
     - -79.1
     - -196.5
     - -214.6
     - -285.0
   * - slice 5 returns to corner station
     - -36.8
     - 89.9
     - 41.4
     - 34.1
     - 3.5
   * - corner station to slice 7 commands
     - -159.2
     - -61.8
     - -163.5
     - -181.7
     - -153.5
   * - corner station to slice 5 commands
     - -48.6
     - 22.2
     - -67.0
     - -109.2
     - -73.1
   * - hub lanes to slice 3 commands
     - -174.6
     - -67.7
     - -152.2
     - -305.9
     - -219.7
   * - hub lanes to slice 1 commands
     - -51.4
     - 70.3
     - 20.8
     - -136.4
     - -89.2
   * - hub lanes to corner station
     - -51.1
     - 102.5
     - 23.3
     - -252.7
     - -141.6
   * - slice 3 returns to hub
     - -173.7
     - -43.6
     - -218.0
     - -196.2
     - -212.6
   * - corner station returns to hub
     - -167.7
     - -44.0
     - -240.9
     - -211.7
     - -218.9
   * - slice 7 errors to corner station
     - -85.7
     - 57.2
     - 10.3
     - 33.1
     - -40.2
   * - corner station errors to hub
     - 43.1
     - 68.8
     - 25.4
     - -60.4
     - -8.1
   * - design WNS / TNS (ns)
     - -280.9 / -143.1
     - -79.1 / -23.5
     - -240.9 / -126.9
     - -305.9 / -199.0
     - -285.0 / -177.2

With the proposal the placement estimate sees most of what sign-off measures.
The sample's stage and load-cell delays add up to 3,227 ps (sign-off 3,919),
and over the long nets sign-off's capacitance is 0.89, 0.95 and 0.86 of the
estimate on average for the three trunk classes, and 1.15, 1.11 and 1.19 at
the 90th percentile. The clock nets' ratio moves from 0.99 to 1.04. What
placement still misses is the worst path's shorts (slice 7's returns), the
margin's zigzag of the hub's lanes (slice 1 and corner station) and the far
error lines, which are general nets. It now overprices the return lanes into
the hub by 44 to 73 ps.

Repair and placement
~~~~~~~~~~~~~~~~~~~~

- The hub's lane repeaters should stand below the margin, level with their
  lanes' slots, as the corner station's registers do. The estimates cannot
  show this, since the distance stays the same. Moving the 260 repeaters whose
  first station is east of slice 1 to the hub's east edge, still in the
  margin, gained nothing on the proposed estimates.
- A station in every band of the horizontal arm, 110 um apart, gains 29 ps on
  the lanes to slice 3, 21 ps on those to slice 1 and 47 ps on those to the
  corner station, on the proposed estimates. It takes 948 more BUFx12f, about
  62 um2 in each band of 389 um2, which would take the two fullest bands from
  72.4% and 70.4% to about 88% and 86%. The re-plan must weigh it against
  wider channels.
- With the proposed estimates, repair sees the near return lanes' load and
  sizes their drivers. The same resizing as above gains 11 to 16 ps on the
  return lanes into the hub and 42 ps on the far error lines, on the proposed
  estimates.
- The far arm's stretches are fixed by its channels, 170 um apart, and
  limited by their wire. A clean route removes the double-counted coupling,
  and the re-plan's budgets should take about 70 ps per 100 um of M7 and
  100 ps per 100 um of M4, not 40 and 50.

What was not checked
--------------------

- No flow run was made with the proposal. Placement's repair will then buffer
  and size more, and the bands' density under it is unknown.
- The changes above were tried in the session alone. The added repeaters were
  not legalized, and their nets were priced as general nets (0.21 fF/um
  against the trunk's 0.22).
- Hold at FF and the TT corner were not compared. Sign-off's three SPEFs are
  one extraction.
- Placement's own stage (ideal clocks, before the tree's repair) was not
  compared, only the tree's database with the same cells as the route.
- The double-counted coupling comes from the router's short markers, and the
  50 ps it costs the worst path is a scaling, not a new extraction.
- The hub's repeaters below the margin were not tried.
- The global route's values come from a route 15,509 tracks short. A route
  with less overflow may detour less and need others.
- The weights rest on the layout tool's pricing rule as found by trial, which
  another version of the tool may change.
