Top: first detailed route
=========================

This run took the global route of run 8 (runs/top_congestion.rst), 21,403
tracks short, through detailed routing to a GDS, so that the top could be
judged by the sign-off command for the first time. ``route.tcl`` used to stop
on a global route with overflow. It now routes such a layout in at most 8
rounds and says so in its log::

    [WARNING FLW-0002] global route not ready: overflow 21403, setup -469.4 ps
    at SS; routing in at most 8 rounds

The router stopped after its third round, since the later rounds made more
violations than they cleared and it put the best wiring back. The run took
about 6 minutes on 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - router violations
     - 184,858
   * - of which shorts (M2 to M7)
     - 102,394, 46,382 of them on M6
   * - cut spacing (V3, V4, V6)
     - 22,713
   * - wiring faults (``check_wiring``)
     - 2,518
   * - unrouted nets
     - 0
   * - wire length
     - 1,681,025 um
   * - extraction
     - refused: ``RCX-0577``, 19,701 faults of the layout
   * - setup at SS on placement estimates
     - -52.5 ps, TNS -14,421 ps
   * - hold at FF on placement estimates
     - met

Violations by layer, as the router lists them at the end::

    Viol/Layer      M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Cut Spacing      0      0      0   1960      0   8434      0    532      0  12319      0
    eolKeepOut    7528      0   1340      0   6822      0   4502      0   8991      0   3816
    Short         3570      0   3768      0  17048      0  18052      0  46382      0  13574

The densest places are where the trunk turns north and where it ends::

    661 at ( 553.78 165.43 ) - ( 562.73 167.47 ): more nets than tracks
    546 at ( 556.02 165.63 ) - ( 567.60 167.47 ): more nets than tracks
    366 at ( 556.15 673.65 ) - ( 560.11 675.56 ): more nets than tracks

The first two lie in the channel below slice 4, just above the corner square,
where every lane bit of the vertical arm leaves the corner station, and the
third in the channel below slice 7, the last stop.

Since extraction refuses the layout, the stage times it on placement
estimates. The worst paths are the lanes into slice 7 (-52.5 ps) and slice 3
(-46.3 ps), slice 7's returns into the corner station (-51.8 ps) and the
corner station's returns into the hub (-40.8 ps). The stage's checks are held
against signoff/pending, which lists each of these figures.

Run 9
-----

The same stage on run 9 (commit d73c5ef, the hub's second fabric reset
synchronizer), which ``make check`` rebuilds from then on, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - global route, tracks lacking
     - 21,403
     - 19,354
   * - router violations
     - 184,858
     - 176,945
   * - wiring faults
     - 2,518
     - 1,820
   * - setup at SS (placement estimates)
     - -52.5 ps, TNS -14,421 ps
     - -57.9 ps, TNS -7,336 ps
   * - hold cells of the tree stage
     - 4,418
     - 2,699

What this leaves
----------------

The layout is a first GDS of the whole top, with the slices' own GDS in it,
and not a layout to sign off. Its shorts follow the global route's overflow,
so the next work is in the floorplan and the bus plan rather than in the
router: the channel above the corner square, the near channels' mouths and
the port-buffer margin (runs/top_congestion.rst, What is still open).
