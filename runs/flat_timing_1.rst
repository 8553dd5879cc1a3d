Flat timing, first run
======================

The first run of ``make flat-timing`` timed the placed top of the make check
run of commit fb1e6a5 together with eight copies of that run's routed slice,
with ``THREADS=4``, placement estimates on the top and ideal clocks at the
top. It took 75 s. The method and the full table are in doc/flat_timing.rst.

The first attempt propagated the clock as the SDC asks once the tree is
built. Through the top's unbuilt ``clk`` net that gave 15 to 18 ns of
latency and a setup WNS of -25 ns, which says nothing. The clock is now
ideal at the top and propagated from each slice's clock root. The second
attempt then clocked the top's registers at 0 and the slices' at about
170 ps, which moved every command segment up and every return segment down
by that much (slice 6 returns at -213 ps). The top's registers are now
clocked at a slice's mean register arrival (190.1 ps at SS, 118.6 ps at FF).

.. list-table::
   :header-rows: 1

   * - Segment (setup at SS, ps)
     - Top registers at 0
     - At the slices' mean arrival
     - Placed top on views
   * - hub lanes to slice 3 commands
     - 194.4
     - 4.3
     - 21
   * - slice 6 returns to corner station
     - -212.8
     - -22.7
     - 8 (far returns)
   * - slice 3 returns to hub
     - -199.0
     - -8.8
     - 20 (near returns)
   * - corner station returns to hub
     - 38.0
     - 38.0
     - 38

From ``flat.checks``::

    setup_wns_ss -22.7
    setup_tns_ss -86.5
    hold_wns_ff -112.6
    hold_tns_ff -140036.0
    segments 45
    segments_without_path 0

The checks were seen to fail once: with the slice's SPEF left out of the
build folder, the SS session stopped with ``flat timing: cannot read
.../eru_slice/6_final/6_final.spef`` and make ended with an error before any
table was written.

Not checked or left open:

- The hold misses at FF (up to -112.6 ps) lie on the command ports' paths
  into the hub's port buffers and were not analysed.
- 336 loaded drivers have no parasitics at each corner. They were not looked
  into, and the run does not fail on them.
- The two return segments that miss setup here met on the slice's views. The
  views model the slice's tree by its latest register, the flat run by the
  mean arrival, which the top's tree is still to reach.
- The top's clock tree and routing, crosstalk and the shift mode.
