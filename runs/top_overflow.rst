Top: global route overflow against the real capacity and the reserve
====================================================================

Run 17's global route (commit be5287a) was 15,509 tracks short of the reserve
that the flow keeps for the detailed router. We measured the same route
against the tracks that are really there and found it short of none. Nearly
three quarters of the shortfall sits on the gcells at the edges of the reserve
regions, where the router's region adjustment takes far more than the region's
share. These trials take a copy of run 17's clock tree database through the
global route stage on 4 threads, change one thing at a time, and judge each
change by the overflow of the global route against both capacities. Nothing
here was routed in detail.

Capacity at the slice edges
---------------------------

The router's congestion report of run 17 lists edges at the near slices' east
edges whose capacity on M4 and M6 together is 2, in the trunk's band, for
example at channel 1's west edge::

    violation type: Horizontal congestion
        comment: capacity:2 usage:15 congestion:13
        bbox = (269.0400, 151.0500) - (269.6100, 151.6200) on Layer -

The gcell there is 0.57 um wide and straddles the slice's edge at 269.344 um.
We routed the clock tree database again with every signal net but one removed,
so that the gcells' free tracks show what blockages and adjustments leave.
With no adjustment the gcell keeps all its 12 M4 and 9 M6 tracks. None of them
is taken by the slice's abstract, the keep-outs, the grid's M9 stacks or the
cells beside the edge. The layer adjustments leave 11 and 8. The region
reserve of the channel then leaves 1 and 1, where the channel's own gcells
keep 8 and 6.

.. list-table::
   :header-rows: 1

   * - Gcell (x from, um)
     - Inside channel 1
     - No adjustment (M4, M6, M7)
     - Layer adjustments
     - With the region reserve
   * - 268.47, in the corridor
     - none
     - 12, 9, 9
     - 11, 8, 8
     - 11, 8, 8
   * - 269.04, across the slice's edge
     - 47%
     - 12, 9, 9
     - 11, 8, 8
     - 1, 1, 3
   * - 269.61 to 278.16
     - all
     - 12, 9, 9
     - 11, 8, 8
     - 8, 6, 6
   * - 278.73, across slice 2's edge
     - 60%
     - 12, 9, 9
     - 11, 8, 8
     - 5, 4, 2

A test region over slice 5's body, with a share of 0.2 on M7 and nothing else,
showed the rule. A gcell that the region covers in part keeps less the more of
it is covered (2 of 9 tracks at 80%, 4 at 60%, 5 at 40%, 7 at 20%), where a
fifth taken from the covered part would leave 7 or 8. An edge on a gcell line
is worse. On M7 it left 1 track in the first and last columns inside the
region and in the rows just outside its lower and upper edges. The die's edges
count as such lines, so the hub's west column, where the 955 core ports stand,
kept 1 of its 12 M4 tracks, and the outer channel's last column 1 of 14 on M7.
With the region's edges 0.005 or 0.02 um beyond a gcell line, the gcell beyond
kept 8 of its 9 tracks and every other gcell was as expected.

Every trunk wire crosses such gcells, on M4 and M6 at both edges of each near
channel and on M7 at the top and bottom of each far channel, and the far
slices' own wires run along the outer channel's two edge columns. Of run 17's
15,509 tracks lacking, 11,252 are on edges that touch a region's outermost
gcells.

Overflow against the real capacity
----------------------------------

``scripts/route_capacity.tcl`` reports a globally routed database by region
and layer. It takes each net's demand from its route guides and each edge's
reserved capacity from the gcell grid that the route left in the database.
It then routes the same nets again in its own session with no adjustment,
which gives the router's real capacity with its blockages and the tracks it
frees for pins inside them. The regions are those of the global route stage.
Its check that no edge has more reserved than real capacity failed twice while
it was written (873 and then 756 edges), and each time showed a thing that the
reading had missed. The database keeps the stage's layer adjustments, and a
later route of it applies them again unless they are set to zero. The clock
nets' non-default rule takes 3 tracks on M4 to M7 instead of one.

The script runs in the layout tool (see tools/) with ``ROUTE_DB`` set to the
database and ``ROUTE_REPORT`` to the report, optionally ``ROUTE_EDGES`` to a
list of every edge over either capacity and ``ROUTE_THREADS`` (4 by default).
It takes about 70 s. On run 17's database it reports::

    Region       Over real  Over res.     H res.     V res.
    hub                  0        361        361          0
    corridor1            0        967        946         21
    corridor5            0       1014          3       1011
    margin               0       1355       1350          5
    outer                0       3669         12       3657
    other                0       1549        414       1135
    Overflow: 0 tracks on 0 edges against the real capacity, 15509 on 8237 against the reserved

The same clock tree database on 4 threads instead of 8 routes to 15,676 tracks
against the reserve and 1 against the real capacity.

Trials
------

Each trial keeps the changes of the rows above it unless the row says
otherwise. Rounds are the rounds that the router spent on overflow, of those
asked for. The slack is the worst setup slack at SS on the global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Rounds
     - Over the reserve
     - Over the real capacity
     - Setup WNS (ps)
   * - run 17
     - flow of be5287a, 8 threads
     - 5
     - 15,509
     - 0
     - -305.9
   * - A
     - the same on 4 threads
     - 5
     - 15,676
     - 1
     - -351.8
   * - B
     - A with no adjustment at all
     - 5
     - 0
     - 0
     - -371.1
   * - C
     - A with the layer adjustments alone
     - 5
     - 2,351
     - 0
     - -396.9
   * - D
     - A with each region edge moved out to a gcell line and 0.01 um over it
     - 5
     - 6,436
     - 2
     - -360.9
   * - E
     - 50 rounds asked
     - 24
     - 3,238
     - 0
     - -821.5
   * - F
     - M7 keep-outs beside the slices' stacks (see pdn.tcl below)
     - 11
     - 2,473
     - 0
     - -332.3
   * - G
     - region edges to the nearest gcell line, then 0.01 um over it
     - 11
     - 1,327
     - 0
     - -556.8
   * - H
     - margin and outer channel without region reserve
     - 12
     - 902
     - 0
     - -548.5
   * - I
     - region shares 0.18 on M4 and 0.12 on M6 and M7
     - 12
     - 455
     - 0
     - -503.8
   * - J
     - 200 rounds asked
     - 80
     - 56
     - 7
     - -446.9
   * - J without H
     - margin and outer channel back in the regions
     - 105
     - 76
     - 0
     - -521.4
   * - J without I
     - shares 0.2, 0.2 and 0.15 as before
     - 79
     - 230
     - 0
     - -774.6
   * - J without H and I
     - the reserve as it is now, on fixed region edges
     - 80
     - 343
     - 0
     - -635.7
   * - J without F
     - no keep-outs at the stacks
     - 28
     - 1,312
     - 0
     - -660.1
   * - J with 5 rounds
     - route_iterations back to 5
     - 5
     - 2,560
     - 0
     - -266.9
   * - J without G
     - region edges as the flow draws them
     - 13
     - 6,130
     - 0
     - -511.6

Trial J run twice gave the same route, overflow and slacks, so a trial repeats
exactly. Small changes of the placement do not. Legalizing the placement once
more, with no cell moved by more than 0.7 um, took J without H from 76 to 255
tracks. We therefore read differences of a few hundred tracks as noise.

The detailed route of run 17 agrees with this away from the notch. Of its
1,137 violations there, 487 are in the band east of slice 0, where the global
route was short of nothing real, and 409 are on M7 and V6 over the far slices'
bodies, 215 of them on an M9 strap's stacks and 46 more within 0.3 um of one.
The margin and the outer channel, which the global route found 1,355 and 3,669
tracks short of the reserve, have none.

Proposals
---------

We propose trial J without H: the region edges mended, 200 rounds, the
keep-outs at the stacks and, as an option, the new shares. It leaves 76 tracks
against the reserve and none against the real capacity.

global_route.tcl
~~~~~~~~~~~~~~~~

Move every edge of a reserve region to the nearest gcell line and 0.01 um
beyond it, and check after the route that the router's gcells are the 0.57 um
that the edges were placed for. This alone takes run 17's flow from 15,676 to
6,436 tracks (trial D) and, with the other changes in, from 6,130 to 56. The
router chose 0.57 um (570 database units) for every trial. The check makes the
stage fail on a different size, and it was seen to fail with 0.54 um.

.. code-block:: tcl

   set gcell_size 0.57
   set reserve_sliver 0.01

   proc reserve_edge {value side limit} {
       set line [expr {round($value / $::gcell_size) * $::gcell_size}]
       if {$side eq "low"} {
           return [expr {max($line, $::gcell_size) - $::reserve_sliver}]
       }
       set last [expr {(floor($limit / $::gcell_size + 1e-9) - 1) * $::gcell_size}]
       return [expr {min($line, $last) + $::reserve_sliver}]
   }

   proc reserve_box {box} {
       lassign $box x1 y1 x2 y2
       set die [[ord::get_db_block] getDieArea]
       list [reserve_edge $x1 low [um [$die xMax]]] [reserve_edge $y1 low [um [$die yMax]]] \
           [reserve_edge $x2 high [um [$die xMax]]] [reserve_edge $y2 high [um [$die yMax]]]
   }

   # in the loop over the regions, before the adjustments
   set box [reserve_box $box]

   # after global_route
   set gcells [$block getGCellGrid]
   foreach axis {X Y} {
       lassign [$gcells getGridPattern$axis 0] origin count step
       if {[$gcells getNumGridPatterns$axis] != 1 || $origin != 0 || $step != [dbu $gcell_size]} {
           error "global route: gcells along $axis start at $origin with a step of $step, not [dbu $gcell_size]"
       }
   }

At the die's edge the outermost gcell stays outside the region, and where a
region meets the next one the two slivers overlap by 0.02 um. Rounding to the
nearest line rather than outward keeps the gcell of a far corridor's first
row, 97% corridor, out of the channel below it (trials F and G).

Ask for 200 rounds instead of 5 (``route_iterations``). With the region edges
mended the rounds converge, and the router stops by itself after about 80
(trial J, 56 tracks against 2,560 with 5 rounds). The route takes about as
long as before (41 s against 38 s on 4 threads), since each round has less to
mend. Note that more rounds send some lanes on longer detours. Trial J's
worst setup slack on the global routes is -446.9 ps against -351.8 ps in
trial A and -266.9 ps with 5 rounds, while its total is -162.2 ns against
-217.7 ns. The global routes' estimates are known to be far from placement's
(Top: lanes in line, and the router's violations from 176,945 to 5,163, What
is still open), so only the sign-off's extraction of a routed top can judge
this.

Optionally, set the channels' shares to 0.18 on M4 and 0.12 on M6 and M7. The
router rounds each adjustment down on every gcell edge, so today's 0.2 after
the layer's 0.05 leaves 8 of 12 M4 tracks, and 0.15 after 0.1 leaves 6 of 9 on
M7. That is a third in reserve, where the stage's comment means a fifth. The
new shares leave 9 of 12 on M4 and 7 of 9 on M6 and M7, and J without H and I
falls from 343 to 76 tracks. Whether the band east of slice 0 can do with the
smaller reserve only a detailed route can tell.

We do not propose to take the margin and the outer channel out of the reserve,
although run 17's detailed route was clean in both, because with the other
changes in their share of the overflow is within the noise (56 against 76).

Last, the stage's checks could carry the overflow against the real capacity
beside ``global_route_overflow``, from this script run after the stage.

pdn.tcl
~~~~~~~

Keep the router off M7 along every M9 strap over a slice's body, 0.3 um beyond
the strap on each side. Each strap reaches the slice's M6 straps through
stacks whose M7 pads stand on it every 5.4 um. The global router counts the
two to four M7 tracks between a pad and the gcell's edge as free, and the
flow's 10% on M7, rounded down, leaves one to three, which the lanes took. The
detailed router could not use them (261 of run 17's 409 M7 and V6 markers
there). With the keep-outs those edges carry no demand (M7 over the slices
from 783 to 23 tracks against the reserve, trials E and F), and without them
trial J rises from 56 to 1,312. They cost about 9 M7 tracks a strap, 8 straps
over each far slice, of the 1,360 or so that the stacks leave.

.. code-block:: tcl

   # after the slice keep-outs
   set stack_keep_out 0.3
   set m9_straps {}
   foreach net_name {VDD VSS} {
       foreach wire [[$block findNet $net_name] getSWires] {
           foreach box [$wire getWires] {
               if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                   lappend m9_straps [list [$box xMin] [$box xMax]]
               }
           }
       }
   }
   foreach inst $slices {
       set box [$inst getBBox]
       set corridor [dbu $corridor_height]
       if {[$inst getOrient] eq "MX"} {
           set body [list [expr {[$box yMin] + $corridor}] [$box yMax]]
       } else {
           set body [list [$box yMin] [expr {[$box yMax] - $corridor}]]
       }
       foreach strap $m9_straps {
           lassign $strap low high
           if {$high <= [$box xMin] || $low >= [$box xMax]} continue
           odb::dbObstruction_create $block [$tech findLayer M7] \
               [expr {max([$box xMin], $low - [dbu $stack_keep_out])}] [lindex $body 0] \
               [expr {min([$box xMax], $high + [dbu $stack_keep_out])}] [lindex $body 1]
       }
   }

The corridors have no stacks and get no keep-out. The trials made the 73
keep-outs in the global route's session, on the copy of run 17's database,
which routes as pdn.tcl's would.

place.tcl and pins.tcl
~~~~~~~~~~~~~~~~~~~~~~~

No change is proposed. What is left after trial J without H is mostly the
first row of each far corridor at its west end, where the link ports beside
the corridor climb from their buffers on M7, the corridor's only vertical
layer. There about 150 of slice 5's links and 9 trunk wires cross 19 gcells
whose M7 tracks they take nearly all of. Spreading the far link buffers over
16 columns instead of 8 (place.tcl) left 45 of corridor 5's tracks, and a
control with the buffers placed again as they were gave 255 in all against 81,
so the trial shows nothing beyond the noise. The near channels and the margin
are within a few tracks once the region edges are mended, so the pins and the
stops' cells there give no reason for a change either.

What was not run
----------------

- No trial was routed in detail. The reserve that the detailed router needs
  is judged from run 17's route alone, and the optional shares in particular
  need a detailed route.
- Zero overflow against the reserve was not reached. The best set (J) leaves
  56 tracks against the reserve and 7 against the real capacity, most at the
  far slices' own pins on their east edges, and the set we propose (J
  without H) 76 and 0.
- Timing on the global routes moved with the rounds and was not looked at
  further. Hold, repair on global routes (which runs only at zero overflow)
  and the later stages were not run.
- The real capacity is the router's own model. It counts the tracks beside
  the stacks' pads as free, which the detailed router did not find so.
- The trials started from run 17's clock tree database with the flow of the
  working tree. Its global route stage is that of be5287a.
