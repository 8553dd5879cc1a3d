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
