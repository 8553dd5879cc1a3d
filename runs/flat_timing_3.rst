Flat timing of run 16
=====================

``scripts/flat_timing.tcl`` timed run 16's routed top (commit f29e912,
runs/top_lanes.rst) flat with its eight slices, each slice instance with the
routed slice's SPEF by ``read_spef -path``, in one session a corner. The
top's parasitics are those that the sign-off command's extraction wrote in
the second whole top run (runs/top_signoff_2.rst), since our own extraction
refuses the layout for its shorts:

.. code-block:: text

   make flat-timing THREADS=4 BUILD_DIR=<run 16's build> \
       FLAT_TOP_DB=<run 16's 6_final.odb> \
       FLAT_TOP_PARASITICS=<sign-off's SS.spef of that run> FLAT_TOP_CLOCK=propagated

Every loaded driver has parasitics this time, where 3,641 had none on the
first routed top.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top (flat_timing_2)
     - Run 16
   * - setup WNS / TNS at SS, all paths
     - -417.7 ps / -106,290 ps
     - -258.4 ps / -156,911 ps
   * - hold WNS / TNS at FF, all paths
     - -57.4 ps / -2,619 ps
     - -33.5 ps / -1,687 ps
   * - loaded drivers without parasitics
     - 3,641
     - 0
   * - bus segments met (setup at SS and hold at FF)
     - 30 of 45
     - 25 of 45

The segments that miss, setup at SS unless marked::

    hub lanes to slice 0 commands          -101.3
    hub lanes to slice 1 commands           -93.8
    hub lanes to slice 2 commands          -195.1
    hub lanes to slice 3 commands          -227.5
    hub lanes to corner station            -109.7
    corner station to slice 4 commands      -20.7
    corner station to slice 5 commands      -90.1
    corner station to slice 6 commands     -205.9
    corner station to slice 7 commands     -258.4
    slice 5 returns to corner station       -79.2
    slice 6 returns to corner station      -120.1
    slice 7 returns to corner station      -245.2
    slice 2 returns to hub                  -95.0
    slice 3 returns to hub                 -197.5
    corner station returns to hub          -212.9
    slice 3 errors to hub                   -43.4
    slice 6 errors to corner station        -21.7
    slice 7 errors to corner station        -64.4
    corner station errors to hub            -20.2
    corner station hold to stop 4 (hold)     -3.6

The worst paths are again the lanes and the return lanes. The hub's worst
lane start is ``lane_field[1]``, one of the two bits that synthesis does not
keep in ``lane_word``: the lane order of placement (doc/floorplan.rst) finds
bits by that register's name, so these bits take the last slots and their
taps are not lined up with their lanes. The corner station's worst lane is
the one whose second station repeater was legalized into the first far
channel (runs/top_lanes.rst). Both are placement faults that can be mended
in the flow. The rest follow the wire. Timed alone on the same extraction,
``lane_word[21]`` reaches slice 3 at -75.7 ps: its stretch from the hub's
repeater to the first station takes 253.8 ps and the next one 141.3 ps,
where the budgets assumed about 110 ps for each 220 um stretch (50 ps per
100 um on M4). The segments of the horizontal arm, and the vertical arm's
beyond its second station, need shorter stretches or faster layers.
