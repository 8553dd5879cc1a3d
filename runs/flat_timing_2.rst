Flat timing of the first routed top
===================================

``scripts/flat_timing.tcl`` timed the top of the first detailed route (run 8,
commit 0df8237, runs/top_first_route.rst) flat with its eight slices, each
slice instance with the routed slice's SPEF by ``read_spef -path``, in one
session a corner. Our own extraction refuses that layout for its shorts, so
the top's parasitics are those that the sign-off command's extraction wrote
in the first whole top run (runs/top_signoff_1.rst). The run was made by hand:

.. code-block:: text

   make flat-timing THREADS=4 FLAT_TOP_DB=build/eru_top/6_final/6_final.odb \
       FLAT_TOP_PARASITICS=<sign-off's SS.spef of that run> FLAT_TOP_CLOCK=propagated

It took about three minutes. 3,641 loaded drivers at each corner have no
parasitics, most of them on nets that the route left shorted, so their wires
count as ideal, and the figures below are optimistic where they touch them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed top, ideal clocks (flat_timing_1)
     - First routed top, propagated clocks
   * - setup WNS / TNS at SS, all paths
     - -22.7 ps
     - -417.7 ps / -106,290 ps
   * - hold WNS / TNS at FF, all paths
     - -112.6 ps
     - -57.4 ps / -2,619 ps
   * - bus segments met (setup at SS and hold at FF)
     - 43 of 45
     - 30 of 45

The segments that miss setup at SS, all on the lanes and the return lanes::

    hub lanes to slice 1 commands           -41.9
    hub lanes to slice 3 commands          -150.6
    corner station to slice 4 commands     -145.9
    corner station to slice 5 commands     -127.6
    corner station to slice 6 commands     -196.0
    corner station to slice 7 commands     -257.8
    slice 4 returns to corner station       -33.5
    slice 5 returns to corner station       -87.3
    slice 6 returns to corner station      -101.6
    slice 7 returns to corner station      -143.1
    slice 0 returns to hub                  -36.7
    slice 1 returns to hub                 -186.6
    slice 2 returns to hub                 -222.7
    slice 3 returns to hub                 -332.9
    corner station returns to hub          -277.4

Every segment meets hold at FF. The credit, error and hold lines all meet
setup with 99 ps or more. The lanes and return lanes are the buses that the
global route could not fit (runs/top_congestion.rst), so their wires detour,
and these figures follow the route rather than the bus plan's estimates.
