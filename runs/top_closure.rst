Top: from 5,163 router violations to a route that extraction accepts
=====================================================================

These runs start from run 17 of the run record "Top: lanes in line, and the
router's violations from 176,945 to 5,163" (commit be5287a). Each is the top
flow on 8 threads from synthesis or placement, on the slice of its fourth
sign-off run, and keeps the fixes of the runs before it. Slacks are in ps at
SS, on placement estimates up to the route unless the row says otherwise.
The sign-off figures come from the timing and routing checks run alone on
each layout, in an output folder of their own.

Run 18: pins off the notch, a buffer at every port
--------------------------------------------------

Run 17's router log put 4,026 of its 5,163 violations between the ports on
the notch's edges and the notch, which the router counts as an obstruction on
every layer. The report showed what they were: each pin was drawn up to the
notch's edge, so its end touched the obstruction (a short of zero width) and
broke its own end-of-line rules there.

.. code-block:: text

   Short  srcs: net:nrsp_data[9] obstruction:  bbox = (60.1920, 164.4290) - (60.2100, 164.4310) on Layer M3
   Lef58SpacingEndOfLine  srcs: net:nrsp_data[393] obstruction:  bbox = (498.5280, 164.5040) - (498.5280, 164.6080) on Layer M4

Run 18 (commit c6042c7) stops every pin on those two edges 0.072 um inside
the L, beyond M6's end-of-line keep-out of 0.05 um, and puts ``clk`` and
``link_rst_n`` on M5 tracks. The scan outputs keep the buffers that
``buffer_ports`` gave them when the chains are stitched, and repair is kept
off every port buffer. The far stops' reset stages get their clear's release
three cycles (two assertions in ``eru_top`` check the corner's reset output
at the first two edges after every release). The route was given 24 rounds
instead of 8.

No violation was left at the notch, but the route ended after 213 s, on its
own, at 4,285 violations, nearly all in the trunk's bands of the horizontal
arm (band east of slice 0 1,403, slice 1 765, slice 2 692, slice 3 291) and
over the far slices (931):

.. code-block:: text

   [WARNING DRT-9910] 4285 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too little from its peak (21354 to 13382 in 16 passes).
     41 at ( 164.19 145.53 ) - ( 165.36 146.76 ): more nets than tracks

Sign-off's checks run alone on run 18 found every port buffered and every
net extracted (the parasitics row went), setup -264.2 ps at SS over 1,395
endpoints, hold -21.0 ps at FF over 190, and 1,878 pins over the slew limit.
Recovery into the far stops missed by 831.8 ps: sign-off's netlist escapes
the brackets of the stops' names, so the multicycles named none of the stops'
stages. Commit 513e45f finds them by the slice index in their names instead.

Two trials on run 18's routed database, not kept as they were: the layout
tool's own clean-up of the last markers took 4,285 to 3,983 in 19 s, and a
second call of the detailed router, from where the first had stopped, took
them to 1,430 in 190 s, 768 of them in the band east of slice 0.

Run 19: the stops' logic out of the bands, the hub's roots in line
-------------------------------------------------------------------

Two causes were found in the bands:

- A near stop's fence covered the whole channel up to the slice's top, and
  global placement put 1,080 to 1,190 of each stop's cells in the band, its
  return buffer (198 scan flops) among them, where only its lane taps and
  insert gates have to be. The bands were 71 to 73% full.
- The band east of slice 0 had the most violations in every run. Its lanes
  come from the hub's registers, which global placement leaves anywhere in
  the hub, and over slice 0's corridor they have only M4, M6 and M7. So they
  reached the first station's slots at other heights than they left the hub
  and changed heights in the band. The correlation record below found 127 of
  the hub's 533 lane roots in the port-buffer margin above the corridor.

Run 19 (commit 513e45f) ends each near stop's fence below the band, so only
the stop's cells on the lanes join the band, and it places each hub lane's root
repeater at the hub's east edge, level with its first station repeater. The
router is called again from where it stopped while a call takes off a tenth.
A side build with the fence alone routed worse than run 18 (9,273, then
7,492), with the fence and the roots it routed to 123 in its first call:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
     - Run 19
   * - trunk bands over 70% full (floorplan check)
     - east of slices 1 and 2, 70.4 and 72.4%
     - east of slices 0, 1 and 2, 71.3, 71.1 and 72.6%
     - none, the near bands at 43, 39, 42 and 36%
   * - placement, setup
     - -1.4
     - -18.7
     - -32.9
   * - after the tree, setup
     - -79.1
     - -82.7
     - -92.5
   * - global route, tracks short
     - 15,509
     - 15,228
     - 14,892
   * - detailed route, violations after each call
     - 5,163
     - 4,285
     - 123, 17, 16
   * - sign-off, setup at SS / hold at FF (alone)
     - -280.7 / -10.7
     - -264.2 / -21.0
     - -253.3 / -24.1
   * - sign-off, pins over the slew limit, worst
     - 1,135, 0.794 ns
     - 1,878, 0.851 ns
     - 1,419, 0.525 ns
   * - sign-off, recovery at SS
     - -67.4
     - -831.8
     - met

Run 19's last 16 violations were one short between two signal nets on M3 in
the outer channel and M5 wire ends at the link pins of slices 6 and 7, whose
abstract surrounds each pin with obstruction. Our extraction refused the
layout for that short. A trial that ripped up the wires of the nets at the
violations and routed them again took 16 to 10 in one round, and extraction
then accepted the layout. Commit 1c32bad makes this the top's sixth stage
(eco.tcl, from the routed database 5_route).

Run 20: wire estimates from sign-off's extraction, and a repair stage
---------------------------------------------------------------------

The study of run 17's trunk (runs: "Top: the trunk's wire estimates against
sign-off's extraction") found coupling to be most of a packed trunk wire's
capacitance, and proposed wire values that would have shown placement -240.9
ps where sign-off measured -280.9 ps. Run 20 (commit 1c32bad) took them, and
moved the repair of the router's last violations into a stage of its own
(``eco.tcl``): the nets at each violation lose their wires and are routed
again while a round gains.

Repair then worked much harder (placement -119.2 ps, TNS -33.1 ns; 39,499
cells), the global route's estimate improved to -287.7 ps and the route was
as clean as run 19's (219 and 29 after two calls, 13 after the repair stage).
But sign-off's checks alone gave a worse worst path and a broken SLVT share:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - setup at SS, sign-off
     - -253.3 ps, 1,269 endpoints, -131.3 ns
     - -301.1 ps, 1,029 endpoints, -122.1 ns
   * - hold at FF, sign-off
     - -24.1 ps, 32 endpoints
     - -39.8 ps, 104 endpoints
   * - pins over the slew limit at SS
     - 1,419
     - 889
   * - SLVT cells of the top's final DEF
     - 24.2%
     - 30.9% (limit 28%)

Commit a64a369 takes the estimates back; the record and its scripts stay.
The repair stage took run 20's 29 violations to 13 in its first round, and a
second round gained nothing, nor did one that also ripped up every signal net
with a pin within 2 um of a violation (648 nets). An M3 keep-out along the
far slices' east edges, tried once on run 20's database, left 54. What is
left is the link pins of slices 6 and 7, where the slice's abstract puts
obstruction on M5 around each 0.084 um pin and the router's wire ends 0.011 um
past it, and two shorts between signal nets on the M3 track just inside a
far slice's east edge, where two of its own pins are reached from M3.

Third calls of the router were dropped: on run 20 a third call took 29 to 12
in half an hour.

Run 21: the flow as it stands
-----------------------------

Run 21 (commit a64a369) is run 19's flow with the router called twice and the
repair stage after it. Its placement, tree and global route are run 19's to
the last figure, as are the router's two calls (123, then 17). The repair
stage took 17 to 10 in its first round and gained nothing in a second, and
the two shorts between signal nets that run 19 and run 20 had were gone, so
the flow's own extraction accepted the layout:

.. code-block:: text

   Repair round 1: 19 nets routed again, 10 violations
   Repair round 2: 10 nets routed again, 10 violations
   [INFO RCX-0443] 44791 nets finished
   worst slack max -228.8

All ten are M5 wire ends at the link pins of slices 6 and 7. The final timing
is on extracted wires for the first time: setup -228.8 ps at SS (TNS -104.0
ns; the far slices' returns into the corner station) and hold -6.6 ps at FF,
where placement estimates had met hold. The flow runs no repair on the
extracted wires yet. Flat timing of run 21 on the same extraction met 78 of
the 96 functional segments (worst -228.3 ps, slice 7's returns into the
corner station; hold -12.9 ps on slice 7's link inputs) and the 10 scan
segments, and the bus plan and the budgets' slack table were generated from
it. The top's SLVT share is 24.2%.

What was not checked
--------------------

- The slew and setup misses are the trunk's (runs: "Top: the trunk's wire
  estimates against sign-off's extraction"); these runs did not change the
  stations or the repeaters' spacing.
- The global route is still short against its reserve; the detailed router
  absorbs it (runs: "Top: the global route against the real capacity and
  the reserve").
