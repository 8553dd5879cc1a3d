Top: lanes in line, and the router's violations from 176,945 to 5,163
=====================================================================

These runs start from run 9 of runs/top_congestion.rst (commit 5ba543a):
a global route 19,354 tracks short and a detailed route with 176,945
violations. Each run is the top flow from the floorplan or placement on 8
threads, on the slice of the third slice sign-off run, and keeps the fixes of
the runs before it unless the table says otherwise. Slacks are at SS in ps,
on placement estimates at placement and after the tree.

Causes and fixes
----------------

The guides of run 9 showed four causes, none of them the bus plan's capacity:

- Over the far slices M7 carries only through wires and their vias, but
  global routing kept a quarter of its tracks in reserve, so 864 trunk wires
  met 976 tracks there. Run 10 keeps a tenth (7,712 tracks short over the
  far slices fell to 785).
- The scan ports of the chains through slices 3, 4 and 7 stood on the hub's
  west edge, so 72 wires ran the length of an arm, and their repair buffers
  stood in the band east of slice 0. Run 10 puts those ports on the east edge,
  level with the slice pins.
- The near slices' input link buffers feed a slice, so placement counted them
  as the stop's glue and fenced them into the channel; the rest stood up to
  20 um beside their ports. Run 10 frees them and run 11 places every link
  buffer straight below its port (the margin went from 2,490 tracks short to
  80).
- A near stop's cells filled 6 um of the band's 40, and all its taps came
  down the channel's vertical tracks at that height:

  .. code-block:: text

     channel east of slice 0, tracks lacking by height (run 10)
     y 140: 35   141: 27   143: 89   144: 102   145: 89   146: 15   147: 21

  Spreading them evenly over the band (run 11) made it worse, since a tap
  then stood at a random height against its lanes: the channels east of
  slices 1 and 2 went to 2,000 and 883 tracks short. Run 12 takes the
  stations' slots in bit order, four lanes to a bit, and moves each stop cell
  that reads a lane level with its lanes' slots, and each insert gate level
  with its return bit. Global routing fell to 1,833 tracks short, and
  placement met timing again (+1.8 ps).

The first detailed route of that layout (run 12) left 51,014 violations,
nearly all in the channels, the margin and the corner square, where the
global route had kept only 5% of M4 and M6 in reserve. Run 13 keeps a fifth
of M4 and M6 and 15% of M7 in reserve off the slices. Its global route is
14,476 tracks short, but the detailed route halved (27,226). The largest share
was then the channel above the corner square and the corner square's top,
where the far lanes leave the corner station: its registers stood where
global placement had put them, and every bit crossed the others to reach its
column. Run 14 lines the corner station up as well, each lane register and its
repeater where the lane's row from the west meets its column to the north
(channel 4 fell from 259 to 33 tracks short), but it also lined up the hub and
moved every cell with its neighbours, so the hub's port logic and the far
stops' control spread out and placement missed by 65.9 ps. Run 15 leaves the
hub alone, moves only registers, inverters and buffers with their neighbours,
and spreads the far slices' link ports over the 50 um of router edge beside
the channel and the corridor, as the bus plan first meant (review finding B3):
the link wires that climb to the corridor's height leave the channel for the
stop. The detailed route fell to 16,680 violations. Run 16 splits the near
stations: a bit's four lanes take the bands east of slices 1 and 3 or those
east of slices 0 and 2, alternately, so that each band holds half the
repeaters.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS
     - Tree WNS / TNS
     - Hold cells
     - Tracks lacking
     - Router violations
   * - 9
     - before (5ba543a)
     - -53.1
     - -62.0 / -7,347
     - 2,699
     - 19,354
     - 176,945
   * - 10
     - M7 reserve, scan ports east, link buffers unfenced
     - -74.1
     - -60.3 / -2,241
     - 3,401
     - 7,114
     - not routed
   * - 11
     - link buffers below their ports, band cells spread
     - -85.9
     - -146.3 / -31,802
     - 3,576
     - 5,732
     - not routed
   * - 12
     - lanes in bit order, stop cells in line with them
     - +1.8
     - -80.4 / -18,979
     - 2,830
     - 1,833
     - 51,014
   * - 13
     - reserve off the slices (same placement as 12)
     - +1.8
     - -80.4 / -18,979
     - 2,830
     - 14,476
     - 27,226
   * - 14
     - corner and hub lined up, neighbours moved
     - -65.9
     - -80.6 / -19,075
     - 2,721
     - 16,674
     - not routed
   * - 15
     - hub left alone, far link ports over 50 um
     - +3.0
     - -66.0 / -11,665
     - 4,209
     - 16,555
     - 16,680
   * - 16
     - near stations split over all four bands
     - +0.4
     - -72.5 / -15,396
     - 3,750
     - 16,113
     - 16,673
   * - 17
     - station repeaters locked after the first legalization
     - -1.4
     - -79.1 / -23,608
     - 2,518
     - 15,509
     - 5,163

Where the violations of runs 15 and 16 lie, by the router's report:

.. code-block:: text

   run 15  bands east of slices 1, 3, 0, 2   3,671  1,647  1,155    893
   run 16  bands east of slices 1, 3, 0, 2   1,903    767  3,399  1,838
   run 16  far channels 3,457, hub 754, far corridors 541 to 794, margin 153
   run 16  by kind: Short 5,946, EolKeepOut 4,217, SpacingEndOfLine 3,479,
           Cut Spacing 1,988

Splitting the stations moved the violations between the bands but did not
lower their sum, and the bands' densities fell to 72.1% at most (east of
slice 2) from 84.0%. The router's log of run 16 shows two more things. Its
first round after the initial route reached 7,126 violations, and the later
rounds of the bounded route went back up to 24,601 before the route ended at
16,673. And 4,024 of the violations lie between ports and the notch of the
die, which the router counts as an obstruction and no wire mends:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7126.
   [INFO DRT-0199]   Number of violations = 24601.
   [WARNING DRT-9950] 4024 violations lie between ports or fixed metal and a
   notch of the die, which counts as an obstruction (first: clk).

The layout tool's own clean-up pass, tried once on run 16's final database
and not kept in the flow, left 15,886 markers by the router's check.
Run 16 is the layout of commit f29e912, on which the second whole sign-off
run of the top was made (runs/top_signoff_2.rst). ``make check`` of that
commit in a clean clone rebuilt the same route (16,673 violations).

Run 17
------

A probe of run 16's placement step, stopped after the first legalization,
found ``trunk_repeater10517`` still in its own channel at (602.5, 334.0) um;
it reached (600.3, 173.3) um in what follows, the setup repair and a second
legalization, since the repeaters were held only from sizing and removal.
Run 17 locks every station repeater in place after the first legalization.
No lane of the vertical arm then has a repeater more than a few rows from
its channel (34 have the first one in the corner square's top rows, against
97 lanes with repeaters out of place and 11 of them 160 um away), and the
detailed route fell to 5,163 violations, of which 4,026 lie between the
notch-edge ports and the notch:

.. code-block:: text

   run 17  notch 4,026, bands of the horizontal arm 555, over the far slices 463,
           far corridors 55, elsewhere 64

Hold at FF is met on placement estimates after the route (+1.1 ps), and
setup misses by 79.1 ps there. ``make check`` of commit be5287a rebuilds this
layout. The whole sign-off runs of runs/top_signoff_2.rst were made on run
16; on run 17 the timing checks were run alone (``--only
parasitics,slack,electrical,clocks,routing``, own output folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16 (whole run)
     - Run 17 (alone)
   * - setup at SS
     - -258.6 ps, 1,515 endpoints, -156.8 ns in all
     - -280.7 ps, 1,264 endpoints, -142.9 ns in all (slice 7's returns into
       the corner station)
   * - hold at FF
     - -33.5 ps, 231 endpoints
     - -10.7 ps, 22 endpoints
   * - recovery at SS
     - met
     - -67.4 ps, one endpoint (the core reset into stop 7's reset pipe)
   * - slew at SS
     - 2,616 pins over
     - 1,135 pins over
   * - ports without a buffer
     - 38
     - 17
   * - parasitics
     - every loaded net
     - one net (``net4489``) with none or part, an open of the route
   * - routing
     - no net open, 15,138 markers of the router's rules, 3,241 shorts
     - one net open, 1,488 markers (the 4,026 at the notch are not among
       them), 294 shorts
   * - clocks, port skew
     - 36.1 to 43.0 ps, one register over 34.5
     - 13.8 ps at most, passed

What is still open
------------------

- The detailed route is not clean (run 17: 5,163 violations, 4,026 of them at
  the notch), and extraction still refuses it, so the flow's final timing is
  on placement estimates.
- Timing on the global routes is far worse than on placement estimates (the
  lanes into slice 3 at -463.9 ps in run 12): the router's estimate gives a
  lane's 220 um repeater stretch 81 fF and 368 ps, against about 42 fF of M4
  alone. Only the sign-off's extraction of a clean route will say which is
  right.
- The tree misses by 60 to 146 ps, on the command ports into the hub's port
  registers and the long paths of the vertical arm, and the port registers
  spread up to 59 ps from the mean arrival in run 15, against 34.5 ps.
- The hub and the far corridors, where the link wires now climb, keep a few
  hundred violations each, and the ports on the notch's edges 4,024.
- In run 16, 97 of the 533 lanes that leave the corner station northward
  had a station repeater outside its own channel after placement: 77 the
  first one in the corner square's top rows, just below its channel, and 11
  the second one in the first far channel, 160 um short of its place. The
  worst setup path of the second sign-off run is such a lane, whose stretch
  to the third station runs 330 um up the outer channel on M5
  (``trunk_repeater10517``, runs/top_signoff_2.rst). Run 17 mends this (see
  above); 34 lanes keep their first repeater in the corner square's top rows.
- The ports' spacing to the notch, the router's rounds that undo their own
  progress and the clean-up pass were seen in the logs and one trial only;
  none of them has been worked on.
