Top: static drop of the supply grid, from 11% to 1.3% in the trunk's band
==========================================================================

The second whole sign-off run (runs/top_signoff_2.rst) measured a static drop
of 10.96% on VDD and 10.74% on VSS in the band east of slice 1, against the
top's limit of 1.5% per rail. These runs rebuild the top's grid
(``flow/eru_top/pdn.tcl``) so that the band is fed from M8 inside it, and
measure each grid with our own analysis at the clock-tree stage.

How we measured
---------------

``scripts/ir_drop.tcl`` reads a top DEF in OpenROAD, gives every top cell its
power at TT from report_power's propagation with every input toggling at 0.02
a cycle, and runs analyze_power_grid on each rail with the M9 supply pins as
the sources. M8 and M9 take the extraction rules' resistance, as in the top's
route stage. ``scripts/ir_regions.py`` then gives the worst drop of each region
of the floorplan and fails when a rail is over the limit, a file cannot be
read or a line cannot be parsed. Each analysis took 5 minutes on one thread:

.. code-block:: text

   IR_DEF=<stage>.def IR_DIR=<out> SLICE_LEF=<slice>.lef SLICE_LIB=<slice>_TT.lib \
       openroad -no_init -no_splash -exit scripts/ir_drop.tcl
   python3 scripts/ir_regions.py --def <stage>.def --slice-lef <slice>.lef --limit 1.5 \
       VDD=<out>/VDD.voltage.csv VSS=<out>/VSS.voltage.csv

We calibrated it once on the layout of run 16, which sign-off had judged:

.. code-block:: text

   run 16 final DEF       total power   worst VDD drop
   sign-off (workload)    28.4 mW       76.7 mV  10.96 %
   ir_drop.tcl (0.02)     36.2 mW       90.3 mV  12.90 %

Region by region, sign-off's drop was 0.73 to 1.02 times ours in the bands and
the hub, 0.75 to 0.85 times in the far channels, and 1.67 times in the margin,
whose link buffers toggle more in the workload than in our estimate.

Cause
-----

On run 16 the band drew 1.7 to 2.2 mA in each channel of the horizontal arm
and 10.4 mA in the hub (sign-off's power by instance). That current reached
M8 only through the channels' 0.09 um M3 straps, about 7.3 ohm/um, from the
pair below the band and the margin's pair, 49 um apart. The margin's keep-out
for the next slice's link wires reached into the channels, so one or two of
the four straps of the channels east of slices 0 to 2 stopped at the slice's
top edge and never reached the margin's pair. The drop rose along the straps
to its peak in the middle of the band (ir_drop.tcl, channel east of slice 1,
VDD, worst cell within 1.25 um of each height):

.. code-block:: text

   y (um)       110   120   130   140   150   160   163
   reference   15.1  38.0  54.1  58.2  51.9  34.2   7.7
   grid run     3.0   5.3   4.7   5.9   6.0   3.5   0.8

Every M3 to M8 stack also had a single V5 cut. The platform's generated V5 rule
spaces its cuts 0.308 um apart to keep routing vias single, so pdngen made one
cut whatever the stack's size, and that cut was 11.8 of the stack's 15 ohm.
Three more places were over the limit for reasons of their own: the far
channels' link stretch, whose rails were fed from the east end of 50 um
(69 mV), the margin above the link pins, fed from the ends of a 65 um stretch
(49 mV), and the east end of the hub, 21 um along M8 from the nearest VDD strap
with vias, since the strap on the hub's edge overlaps it by only 1 um.

Fix
---

- Two more M8 pairs cross the horizontal arm at a third and two thirds of the
  way between the pair below the band and the margin's pair. They belong to a
  second grid of the same domain whose stacks have at most four rows of cuts,
  so each stack is 0.39 um tall and takes about 10 M4 and 7 M6 tracks where it
  stands: about 40 M4 and 28 M6 of the corridor's 833 and 625 for both pairs.
- Every M3 to M8 stack takes the technology's VIA56 in arrays
  (``-fixed_vias``), so V5 has as many cuts as V3.
- The M3 straps are 0.162 um wide west of the corner square and 0.306 um in the
  hub, so V3 to V5 have two columns of cuts in each stack (every layer three in
  the hub). The vertical arm keeps 0.09 um.
- Above the near slices and in the far channels the straps keep off the link
  pins' clusters only, not the whole 50 um stretch, and a gap between clusters
  that lacks a strap of a net gets one. The far channels' pair runs the whole
  channel, so its stacks stand in those gaps.
- One more VDD strap on M9 stands in the hub, a quarter pitch inside its east
  edge.

With the far channels' pair on the feed grid, pdngen repaired the channels
with M8 pieces of its own at other heights and with full stacks, so the pair
stayed on the core grid.

Results
-------

Both runs were made from one copy of the working tree at commit e4183d2 and
differ only in ``flow/eru_top/pdn.tcl``: ``make global-route-top`` in a side
build on 4 threads, from the main build's synthesis and floorplan of commit
513e45f. The commits between touch only later stages' wire estimates, so make
was told to keep the floorplan (``-o``). The reference run has the grid of
e4183d2, the grid run the new one.
Drops are ir_drop.tcl's at the clock-tree stage (``4_cts.def``), in mV and %
of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Region
     - Reference, VDD / VSS
     - Grid run, VDD / VSS
   * - hub band
     - 65.3 / 62.5
     - 7.4 / 8.3
   * - band east of slice 0, 1, 2, 3
     - 60.9, 58.3, 52.3, 23.1 / 53.5, 59.7, 54.9, 23.0
     - 5.5, 6.3, 6.8, 4.0 / 7.7, 7.1, 7.5, 5.0
   * - corner square, band
     - 28.4 / 27.3
     - 8.4 / 9.0
   * - margin
     - 23.4 / 17.4
     - 3.1 / 2.9
   * - below the band
     - 32.6 / 41.0
     - 6.7 / 7.5
   * - channels below slices 4, 5, 6, 7
     - 10.2, 69.1, 68.5, 81.9 / 11.2, 64.8, 69.3, 74.4
     - 9.3, 13.8, 11.4, 10.8 / 9.9, 11.8, 10.9, 9.7
   * - worst
     - 81.9 (11.69%) / 74.4 (10.63%)
     - 13.8 (1.98%) / 11.8 (1.68%)
   * - worst at placement (``3_place.def``)
     - 9.99% / 8.91%
     - 1.79% / 1.69%

The band, the hub and the corner square are now at 0.6% to 1.3%, and the
margin at 0.45% (about 0.75% at sign-off's ratio there). The far channels are
the worst place left. Their drop sits in the bottom rows of the link stretch,
between 510 and 526 um, where the pins stand too close for a strap and the
rails reach the nearest feeds 10 um away:

.. code-block:: text

   channel below slice 5, VDD, worst cell of the rows at y 333.8 to 335.6 (mV)
   x (um)  500  504  508  512  516  520  524  528  532  536  548  556
           3.4  4.2  7.0 11.5 13.7 13.8 13.0  9.3  6.2  7.0  6.8  5.1

At sign-off's ratio of 0.75 to 0.85 there, the worst far channel would be at
1.5% to 1.7%, and the other three at 1.2% to 1.4%.

Global route, tracks lacking by the congestion report:

.. list-table::
   :header-rows: 1

   * - Layer
     - Reference
     - Grid run
   * - M2, M3
     - 100, 48
     - 151, 79
   * - M4
     - 3,235
     - 3,414
   * - M5
     - 169
     - 293
   * - M6
     - 1,582
     - 1,849
   * - M7
     - 9,422
     - 9,397
   * - total
     - 14,556
     - 15,183

The grid costs 627 tracks (4%), mostly on M4, M5 and M6. By region the
horizontal arm's hub, corridors, channels and corner square take about 470 of
them (the channel east of slice 2 203, corridor 1 75), the margin 123 and the
far channels about 80. The outer channel (276 more) and the unnamed rest (383
fewer) moved the most and the other way round, and the global router gave
totals 167 apart for one grid on one placement, so region figures of a few
dozen are within its noise. Setup at SS on the global routes was -287.7 ps in
the reference and -222.5 ps in the grid run, hold at FF -27.7 and -24.8 ps.
The two placements differ, so these slacks say nothing about the grid.

What was not checked
--------------------

- Sign-off's own ir figure for the new grid. Its ir check refuses a placed
  layout: run alone on the grid run's clock-tree DEF (``--only ir``, with an
  output folder of its own), it stopped at extraction, which "found no routed
  net". The figures above are ours, calibrated on run 16 only.
- The far channels still exceed the limit by our analysis (1.98% VDD, 1.68%
  VSS at worst), so the ir item cannot leave the pending list yet.
- Detailed routing and DRC. The new pads are as wide as their cut arrays, as
  the old ones were: M4 and M5 0.16 um and M5 0.046 um in the one-column stacks,
  none of them on those layers' width tables, like the old stacks' M4, M6 and
  M7 pads that run 16's DRC flagged (M4.W.2, M6.W.2, M7.W.2).
- The extra M9 strap in the hub is a new supply pin of the top.
- Current density, and the drop inside the slices, which is the slice's own.

A routed trial, and why the grid is not in the flow yet
-------------------------------------------------------

The grid was then built into a whole top flow on 8 threads, on commit
cad5abb's other scripts (run 21 of the record "Top: from 5,163 router
violations to a route that extraction accepts"). The global route was as
above (15,183 tracks short, setup -222.5 ps), but the detailed router left
9,542 violations in its first call and 7,522 in its second, where the same
flow without the grid left 219 and 29:

.. code-block:: text

   7522: far arm 2,645, band east of slice 2 1,563, hub 1,109, band east of slice 1 581, ...
   Violations left: 1632 Lef58EolKeepOut on M2, 767 Lef58SpacingEndOfLine on M2, 693 Short on M6, 481 Short on M7, ...
     116 at ( 382.98 123.70 ) - ( 384.48 125.26 ): more nets than tracks

Most of them are M2 end-of-line faults in the hub and the bands, where the
wider M3 straps take pin access from the cells, and the stacks in the band
east of slice 2. The run was stopped there, and the grid is kept as a patch
against commit cad5abb (``runs/top_power_grid.patch``) until the stacks and
the straps' widths are fitted to the route. The flow keeps the old grid, whose
drop is the one above.

A grid that routes
------------------

Since run 16 the top draws more: a repeater on every lane bit in every band and
the trunk stations took our estimate's total from 36.2 to 46.2 mW, and the grid
that the flow builds now drops 16.9% (VDD) and 16.2% (VSS) at the clock-tree
stage of commit 53b07de, worst in the band east of slices 0 to 2. These runs
rebuild the grid in ``flow/eru_top/pdn.tcl`` once more, with the M3 straps kept
at 0.09 um, since the wider straps of the patch above took pin access from the
cells.

Each M3 strap of those channels carries about 0.05 mA per um, so the drop along
a strap between two feeds grows with the square of their distance. Trial grids,
built on the CI build's clock-tree database in place of its own, showed it. Even
below the band, where full stacks stand every 15 um, the stops' rows dropped 12.8 mV
(1.8%) with arrays of V5 cuts, and 13.5 mV in the band with three feed heights.
A second strap of the other net between every two straps in the hub and the near
channels halved both (7.6 mV at worst), but the placer then found no legal site
for 4,211 cells (DPL-0036 at commit e84b4df): flops and clock gates of 1.0 to
1.4 um, which no longer fit between straps 1.08 um apart.

The grids were built as commits of a side branch that did not land. Each is
kept as a patch of ``flow/eru_top/pdn.tcl`` against commit 53b07de, named by its
commit (``runs/top_power_grid_2497fc7.patch`` and
``runs/top_power_grid_f806612.patch``). The grid of commit 2497fc7 shortens the
straps' spans with M8 feed pairs alone:

- five feed pairs across the band, at even steps between the pair below it and
  the margin's pair, with six rows of cuts in each stack, and two more between
  the three highest pairs below the band, where the stops' logic is;
- a feed pair of its own along the middle of each far channel, the whole length
  of the channel, with four rows, in place of the core grid's pair that stopped
  short of the link pins, so the link buffers at the channel's west end are fed
  from above;
- the technology's VIA56 in arrays in every M3 to M8 stack, the margin's M3
  straps between the link pins' clusters, and one more VDD strap on M9 inside
  the hub's east edge, as in the patch.

Our estimate (``scripts/ir_drop.tcl`` and ``scripts/ir_regions.py``) at the
clock-tree stage, in mV. The reference is the CI build of commit 53b07de, the grid
run the top flow of commit 2497fc7 on 4 threads from that build's synthesis and
floorplan:

.. list-table::
   :header-rows: 1

   * - Region
     - Reference, VDD / VSS
     - Grid run, VDD / VSS
   * - hub band
     - 62.5 / 60.2
     - 7.5 / 6.5
   * - band east of slice 0, 1, 2, 3
     - 118.1, 108.8, 108.5, 34.1 / 112.0, 110.4, 113.4, 33.6
     - 6.4, 7.0, 6.4, 3.6 / 8.0, 6.4, 6.9, 4.4
   * - corner band
     - 32.4 / 32.3
     - 3.2 / 3.2
   * - margin
     - 36.8 / 20.9
     - 3.4 / 3.2
   * - corner square above the band
     - 10.6 / 11.7
     - 3.5 / 4.8
   * - channels below slices 4, 5, 6, 7
     - 13.1, 74.8, 78.9, 61.9 / 14.6, 69.8, 78.8, 56.8
     - 7.1, 6.4, 5.7, 4.9 / 9.7, 4.7, 4.0, 3.9
   * - below the band
     - 65.8 / 76.5
     - 8.0 / 7.9
   * - worst
     - 118.1 (16.87%) / 113.4 (16.20%)
     - 8.0 (1.14%) / 9.7 (1.39%)

The worst place left is the east end of the channel below slice 4 on VSS, in the
row under the slice (591.5, 173.9 um). Every region is under the limit of 1.5%,
and all but that one under 1.2%.

Sign-off's ir check, run alone on the routed grid run (``--only ir``, 1,339 s on
4 cores), gives a different worst place:

.. code-block:: text

   fail drop/VDD: 2.2561 % (at most 1.5), 15.8 mV at input635 (192.483, 160.11)
   fail drop/VSS: 1.9179 % (at most 1.5), 13.4 mV at output2312 (303.453, 160.38)

Both are port buffers in the margin above slices 1 and 2, inside the widest
cluster of link pins (18 um, from 11 to 29 um along the slice's top edge), where
the margin's M3 straps keep off the link wires and the rails are fed from the
cluster's ends. Our estimate gives 3.4 mV there, since the workload toggles these
buffers far more often. Outside the margin sign-off's worst is 8.0 mV (1.14%) on
VDD and 9.7 mV (1.39%) on VSS, at the places and values of our estimate.

Global route, tracks lacking by the congestion report. The reference was built
again on 4 threads from the same synthesis and floorplan, and gave exactly the
CI build's figures:

.. list-table::
   :header-rows: 1

   * - Layer
     - Reference
     - Grid run
   * - M2, M3
     - 616, 47
     - 651, 61
   * - M4
     - 3,539
     - 3,552
   * - M5
     - 149
     - 209
   * - M6
     - 2,324
     - 2,497
   * - M7
     - 10,126
     - 9,422
   * - total
     - 16,801
     - 16,392

The global route gave no warning, but the detailed route failed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Reference
     - Grid run
   * - router violations, two calls
     - 733, 7
     - 5,689, 5,287
   * - repair stage
     - 7 violations
     - 7,062 violations, 59 wiring faults, extraction refused
   * - setup at SS, global route
     - -131.2 ps (TNS -23.8 ns)
     - -173.6 ps (TNS -84.0 ns)
   * - setup at SS, after the route
     - -78.2 ps, the flow's extraction (repair stage)
     - -58.8 ps on placement estimates, since the repair stage got no extraction
   * - hold at FF, global route
     - -31.0 ps
     - -17.8 ps

Of the 5,287 violations after the second call, 4,328 lie in the band of the near
channels (east of slice 2 1,628, of slice 3 1,230, of slice 1 974, of slice 0
496), 746 over the far slices and none in the hub or the margin. Most are on M4:

.. code-block:: text

   1222 Lef58EolKeepOut M4   1121 Short M4   539 Cut Spacing V4   525 Lef58SpacingEndOfLine M4
    257 Short M7              185 Cut Spacing V3   161 Short M6

They are spread evenly over the band's lower 26 um rather than gathered at the
feed heights. Each feed height takes about 16 M4 and 12 M6 tracks of each net
from the trunk in every channel, about 160 of the band's 833 M4 tracks for the
five, and the trunk's lanes, which have a repeater in every band, need them. The
hub, which is six times as wide, routed clean with the same stacks. The global
router's reserve of a fifth of M4 in the channels hid this.

The clock tree came out deeper with the new grid, at the same thread count:
307 clock buffers against 212, latency 332 to 585 ps against 265 to 541 ps,
and a mean arrival at SS of 556.6 ps against 510.1 ps. Placement differs from
the reference's in about half of the cells, so the grid reaches the tree through
the placement. The worst setup path at global route is the corner station's lane
select into slice 7 in both runs, with a skew of -275.5 ps against -211.9 ps.

Commit f806612 takes the band's stacks down to three rows of cuts. Its placement
and global route came out exactly as those of commit 4eca9d3 (five feed heights of
four rows): 16,608 tracks lacking (M2 683, M3 74, M4 3,380, M5 204, M6 2,593, M7
9,674) and setup -198.3 ps at global route. Our estimate at its clock-tree stage:

.. code-block:: text

   VDD  hub band 8.4  bands east of slices 0 to 2 7.6, 8.4, 7.5  below the band 7.8
        channels below slices 4 to 7 4.8, 11.2, 8.6, 6.8   worst 11.2 mV (1.59%) at (554.4, 342.6)
   VSS  hub band 6.9  bands east of slices 0 to 2 9.1, 8.5, 8.1  below the band 9.6
        channels below slices 4 to 7 7.4, 6.7, 4.8, 4.3    worst 9.6 mV (1.37%)

The band stays near 1.2%, but with this placement the stations at the middle of
the far channels draw more, and the channel below slice 5 is over the limit on
VDD with stacks of four rows. Its detailed route was stopped in its first call,
for time, at 22,851 violations after the fifth round (the grid run had 5,689 at
the end of its first call, the reference 32,131 after its fifth round and 733 at
the end), so whether three rows route is not known.

What limits the grid
--------------------

In the near channels the drop and the trunk compete for the same M4 and M6
tracks: each row of cuts that a feed stack gains costs about 2.4 M4 tracks of
each net across every channel, and the straps cannot be made wider or denser
without taking pin access or legal sites from the cells. Five feed heights of six
rows meet 1.2% there and fail the detailed route; the reference grid, with no
feeds in the band, routes to 7 violations. How many rows the trunk can spare was
not found. The far channels' feeds need full stacks east of the link pins, where
the stations are, and sign-off's worst place is the margin's link-pin clusters,
which no strap reaches.

All runs were made on 4 threads in a build of their own, seeded from the CI build
of commit 53b07de (synthesis, floorplan and the slice). The slice's content stamps
hold the thread count, so make was told to keep the slice's views (``-o``).

What was not checked
--------------------

- Sign-off's ir figure is that of the routed grid run with its 7,062 violations,
  so it stands for the grid and not for a layout that could be signed off. It was
  not run on commit f806612.
- The reasons for the deeper clock tree were not traced further.
- Commits 4eca9d3 and f806612 were not judged by sign-off; 4eca9d3 was not
  routed, and the route of f806612 was stopped.
- DRC of the new stacks, current density, and the drop inside the slices.

A third grid
------------

This time the grid was sized from a count of tracks rather than by trying rows. On
run 26 (commit f1a97b6, the grid that the flow builds) the trunk's lanes enter each
near channel's band on 507 to 557 of its 833 M4 tracks from the west and on 338 to
398 of its 625 M6 tracks, and M4 wire covers 76 to 79% of the band's M4 track length
inside the channel (M6 60 to 64%). No lane crosses a channel on one track, since every
bit has a repeater in every band. Below the band M4 covers about 30%. A stack takes
every M4 and M6 track of its height across the channel. We counted, from each grid's
DEF, the tracks of a near band that lie within a spacing of a supply shape somewhere
in the channel:

.. list-table::
   :header-rows: 1

   * - Grid
     - Band stacks
     - M4, M6 tracks taken
   * - 2497fc7
     - five heights, six rows 0.114 um apart, each net at its own strap
     - 130, 102
   * - f806612
     - five heights, four rows (not three, see below)
     - 86, 68
   * - afc88a6
     - six heights, three rows 0.078 um apart, each net at its own strap
     - 61, 53
   * - c36ed05
     - six heights, four rows 0.078 um apart, both nets at the pair's middle
     - 34, 29

Three findings set the grid of commit c36ed05:

- pdngen applies the largest ``-max_rows`` of any feed grid to all of them, so the band
  stacks of commit f806612 had the four rows of its far-channel grid. The band now has
  the only feed grid, and the stops' feeds get six rows through a 0.7 um M8 strap in
  the core grid, since pdngen fills the strap's width with rows.
- With rows 0.078 um apart (the pitch that V6's spacing asks for, which bounds the
  stack) four rows fit in the height of three at 0.114 um.
- Both nets' stacks of a feed height stand at the pair's middle, each joined to its own
  M8 strap by an M7 jog 0.16 um wide with six V7 cuts, so a feed height takes one set of
  tracks instead of two. pdngen's single-row stacks there are removed after it has
  built the grid, so that its M8 pieces in the channels keep their length.

The far channels keep one pair along their whole length, with full stacks, as the grid
of commit 2497fc7 had in effect in the channels below slices 5 to 7 (pdngen repaired
them with M8 of its own and full stacks). Two changes address the margin. Its pair sat
so close to the slices' top edge that pdngen cut the VSS strap to short pieces in the
channels, so the margin's VSS straps over the slices had no stack at all. The pair is
now 0.2 um higher, and both straps run the whole arm. Inside each link-pin cluster, 92
narrow M3 straps (0.018 um) stand on free tracks a track clear of every M3 link pin and
0.06 um off every M5 pin, each joined to its net's rails and stacked to its margin
strap in the rows of the pair's own stacks, so that the link wires keep their straight
path and the stacks take no M4 track that the pair's stacks beside the cluster leave
open.

Our estimate (``scripts/ir_drop.tcl``, ``scripts/ir_regions.py``) at the clock-tree
stage, in mV. Run 26 was built on 8 threads, the others on 4, all from the same
synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - Region
     - Run 26, VDD / VSS
     - afc88a6
     - c36ed05
   * - hub band
     - 63.9 / 61.3
     - 9.2 / 7.8
     - 10.4 / 7.4
   * - bands east of slices 0, 1, 2
     - 115.8, 108.4, 107.3 / 110.0, 110.5, 112.2
     - 9.2, 9.2, 9.0 / 9.5, 8.1, 8.5
     - 7.0, 8.2, 7.1 / 8.2, 8.7, 7.1
   * - band east of slice 3, corner band
     - 34.9, 33.6 / 34.4, 33.5
     - 4.2, 3.7 / 5.3, 4.0
     - 4.8, 3.7 / 5.5, 4.1
   * - margin
     - 35.9 / 20.9
     - 3.8 / 3.6
     - 4.6 / 3.2
   * - below the band
     - 64.1 / 74.1
     - 7.9 / 9.0
     - 8.7 / 8.5
   * - channels below slices 4, 5, 6, 7
     - 13.3, 80.1, 87.9, 65.2 / 14.6, 72.5, 88.5, 59.3
     - 3.6, 5.8, 6.0, 5.0 / 5.6, 8.5, 7.3, 5.9
     - 3.7, 5.5, 4.6, 5.2 / 5.8, 6.6, 5.8, 4.0
   * - worst
     - 115.8 (16.54%) / 112.2 (16.03%)
     - 9.2 (1.32%) / 9.5 (1.36%)
     - 10.4 (1.49%) / 8.7 (1.24%)

The worst place of commit c36ed05 is the hub's east edge near the band's bottom (58.4,
121.8 um). In the near bands the drop rises by about 3 mV towards the channel edge
that lies 4 um from the last strap of a net (the VSS worst of the band east of slice 0
stands at 168.5 um in every grid we tried), since the rails there are fed from one
side only. Built on run 26's own clock-tree database, the same grid reads 8.0 / 9.4 mV.

Global route, tracks lacking by the congestion report:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 26
     - afc88a6
     - c36ed05
   * - M2, M3
     - 496, 58
     - 626, 71
     - 455, 52
   * - M4, M5
     - 3,140, 178
     - 3,645, 184
     - 3,578, 190
   * - M6, M7
     - 2,311, 9,231
     - 2,528, 10,066
     - 2,143, 9,642
   * - total
     - 15,414
     - 17,120
     - 16,060
   * - near channels (H)
     - 1,024
     - 1,196
     - 1,115

The detailed router, violations at the end of each call and after the repair stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
     - afc88a6
     - c36ed05
   * - first call
     - 83
     - stopped in round 7 at about 7,500
     - 8,103
   * - second call
     - 8
     -
     - 7,714
   * - repair stage
     - 8
     -
     - 7,714, of which 8 on signal nets

The first call of commit afc88a6 went 127,442, 81,257, 59,400, 48,787, 39,031 and 6,494
over its first six rounds, below run 26's counts, and then stayed between 6,800 and
7,600 for 36 passes, so it was stopped. Its markers were about 13 pairs of lanes on one
M4 track over a whole near corridor and 14 on one M7 track over a far slice's body,
where no layer allows a jog, each counted about 200 times. The near channels' bands
held 23. Commit c36ed05 showed the same picture after its first call, and its second
call cleared all of them. What is left after its repair stage is:

.. code-block:: text

   2900 Min Area M4    2900 Min Area M6    644 Min Area M5    644 Min Area M7
    378 Min Step M8     240 Metal Spacing M8      (supply nets only)
      6 Short M5          2 Lef58EolKeepOut M5   (link pins of slices 6 and 7)

The 8 on signal nets are of the same kind and place as run 26's. The rest are faults of
the stacks that the script draws itself: they were built of separate one-cut vias, one
per row, whose pads are below M4 to M7's minimum area and whose M8 pads leave 0.038 um
notches inside the strap. The router's own check (``drt::check_drc`` with fixed pairs)
finds exactly these 7,706 on the grid of commit c36ed05 built on run 26's clock-tree
database, with no routes. Commits 992287d and dc2120a build each of those stacks from one
array via per layer pair, with one pad on each metal as pdngen's arrays have, carry the
M8 strap over the jogs' cuts where pdngen ends its pieces in the channels, and give M4
and M6 rectangles only. The same check finds no fault on that grid (and none on the
flow's own). Its stacks take 37 M4 and 30 M6 tracks of a near band, and it reads
8.2 / 9.8 mV (1.16% / 1.39%) on run 26's clock-tree database, where the grid of commit c36ed05 reads 8.0
/ 9.4 mV. It was not routed: the fault was found after 03:00, and the rule for this work
allowed no detailed route to start after 03:15.

Sign-off's ir check on the routed layout of commit c36ed05 (``--only ir -j 4``, its own
output folder, 1,328 s):

.. code-block:: text

   fail drop/VDD: 1.7897 % (at most 1.5), 12.5 mV at clkbuf_11_1_0_clk (58.428, 121.77)
   pass drop/VSS: 1.1407 % (at most 1.5), 7.99 mV at clkbuf_5_4_0_clk (595.242, 342.9)

Sign-off's voltages by region (``scripts/ir_regions.py`` on its ``VDD.voltage.csv`` and
``VSS.voltage.csv``), in mV:

.. code-block:: text

                        VDD    VSS                             VDD    VSS
   hub band           12.53   7.00    margin                   3.48   3.32
   bands east of 0-2   6.21   6.49    below the band           8.83   6.33
   band east of 3      4.81   4.55    channels below 4-7       5.53   7.99
   corner band         3.54   3.14    outer channel            3.03   5.15

The margin, where the grid of commit 2497fc7 read 15.8 and 13.4 mV at sign-off, is now
at 0.5%. Everywhere but the hub band both rails are within 1.26%. The VDD failure is a
single row: the BUFx24 root of a clock subtree stands at the hub's east edge, 1.2 um
east of the last VDD strap, and the rows above and below it read 4 to 5 mV. Our
estimate gives 10.4 mV at the same cell. It is the rails' share of one cell's current,
not the feeds', and no change to the grid was tried for it.

Timing on the flow's stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26, setup at SS / hold at FF
     - c36ed05
   * - clock tree
     - -44.6 / +1.7 ps
     - -0.3 / -6.1 ps
   * - global route
     - -152.3 / -28.3 ps
     - -167.0 / -26.8 ps
   * - after the route (placement estimates)
     - -44.6 / +1.1 ps
     - -0.3 / -12.0 ps
   * - repair stage (the flow's extraction)
     - -72.2 / +3.9 ps (TNS -5,585.5 ps)
     - -99.4 / +1.8 ps (TNS -10,148.4 ps)

The worst path is the corner station's lane select into slice 7 on both, and 17 of the
27 ps it loses lie in the clock skew (-258.3 against -241.3 ps): the tree came out with
269 buffers against 381, from a placement that differs from run 26's.

Run 30: the grid of commit dc2120a, routed on 8 threads
--------------------------------------------------------

The grid of commit dc2120a was then built into the whole top flow on 8 threads, on
main's other scripts of commit 3eba66e (the repair stage of run 29), from the synthesis,
floorplan and slice of run 29's build. Its ``flow/eru_top/pdn.tcl`` is kept as
``runs/top_power_grid_dc2120a.patch`` against commit 89f2f33, and that of commit
c36ed05 as ``runs/top_power_grid_c36ed05.patch``. It routes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 29 (the flow's grid)
     - Run 30 (grid of commit dc2120a)
   * - clock tree, setup at SS / hold at FF
     - -44.6 / met (run 26)
     - -45.0 / +4.8 ps, 376 tree cells
   * - global route, tracks lacking
     - 15,414 (run 26)
     - 15,148
   * - global route, setup at SS / hold at FF
     - -152.3 / -28.3 ps (run 26)
     - -190.9 / -27.7 ps
   * - router violations, two calls
     - 83, 8 (run 26)
     - 232, 16
   * - repair stage, router violations
     - 0
     - 0 (16 nets routed again, 11 pin keep-outs)
   * - repair stage, setup at SS (flow's extraction)
     - -71.9 ps, TNS -4,515 ps
     - -138.5 ps, TNS -14,885 ps
   * - repair stage, hold at FF
     - +3.9 ps
     - +0.1 ps
   * - cells, SLVT share
     - 44,634, 17.1%
     - 48,967, 15.0%

The grid routes as cleanly as the flow's, but setup is 67 ps worse. The worst path is
the same (the corner station's lane select into slice 7), with the same skew
(-241.2 ps against -241.3 ps), and it loses in the trunk itself: 234.0 ps of wire and
285.2 ps of buffers against 181.4 and 255.5 ps, 626 ps a mm along the path against
523. Why the stretches in the vertical arm came out slower with this grid was not
traced.

Sign-off's ir and routing checks, run alone on run 30 (``--only ir,routing -j 8``, its
own output folder):

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 1128 s
           fail rules/Corner_Spacing/M7: 20 in .../routing/violations.txt: VDD and _00190_ at 33.388 147.559 um, ...
           fail rules/Lef58EolKeepOut/M7: 102 ...
           fail rules/Lef58SpacingEndOfLine/M7: 95 ...
           fail rules/Metal_Spacing/M7: 232 ...
   FAIL  ir           2 of 3 items passed, 1302 s
           fail pending/*: nothing fails under the pending row eru_top:ir: remove the row

   drop/VDD pass: 1.2943 % (at most 1.5), 9.06 mV at clkbuf_12_0_0_clk (58.644, 126.63)
   drop/VSS pass: 1.2384 % (at most 1.5), 8.67 mV at clkbuf_15_0__f_clk (270.594, 100.98)

The third grid meets the static drop limit on both rails at sign-off, the first grid to
do so. Its routing check, though, finds 449 M7 markers between a supply net (120 VDD,
132 VSS, the rest both) and signal wires, all in the trunk's band at heights of 110 to
159 um: the M7 jogs that join each feed height's stacks to their M8 straps stand too
close to the lanes' M7 wires, which the router left there and its own check did not
report. The only failing item of the ir check is the flow's pending row, which a grid
that meets the limit would remove.

So the grid is not in the flow yet. What it still needs is the jogs drawn so that the
router keeps its wires clear of them, and the cause of the slower vertical-arm
stretches found and mended, both judged on a new top run.

What was not checked
--------------------

- The grid of commit dc2120a was routed as run 30 only after this section's figures,
  which are ours on run 26's clock-tree database and the router's check of the grid
  alone. Run 30's figures are in its own section above. Sign-off's slack, electrical,
  lvs and drc checks were not run on run 30, nor flat timing.
- The clock buffer at the hub's east edge, which fails sign-off's VDD limit by 0.29
  points, was not moved or padded.
- Whether the first call of commit afc88a6 (61 M4 tracks) would have cleared in a
  second call, as that of commit c36ed05 did, was not found: it was stopped in its first.
- Sign-off's drc check, current density, and the drop inside the slices.
- Run 26's figures come from its 8-thread build, ours from 4 threads. The clock tree of
  commit c36ed05 differs from run 26's (269 clock buffers against 381), and its setup
  after the repair stage is 27.2 ps worse (-99.4 against -72.2 ps).


The far channels' feeds in the flow
-----------------------------------

From run 37c the flow's own grid runs each far channel's M8 pair the whole length of the
channel, as the grids above did, but keeps pdngen's stacks elsewhere and cuts only those
over the link pins' stretch to four rows. Sign-off's drop in the far channels fell from
137 and 141 mV (run 37a, the pair stopping short of the stretch, the slices' own power
counted) to at most 12.6 and 15.3 mV (1.80% and 2.19%), near the stretch's east end. The
trunk's band east of slices 0 and 1 is now the worst place, at 10.53% and 10.12%, with
the grid unchanged there (runs/top_port_registers_feeds.rst).
