Release notes
=============

Release 1.0
-----------

Release 1.0 of Hawkesbury-ERU stands on commit 9042b26. Its layouts are the
ones that ``make signoff`` built from a clean checkout of that commit (run 34
of the top, in runs/top_signoff_3.rst), and the commits after it change only
records, documents and the list of open items. The port repairs that came
later (commits 81c824f and 67487a0) change the RTL of both levels, so release
1.0's layouts do not hold them. The layouts built after them are described
in the run record "Both levels after the port repairs".

The slice, ``eru_slice``, is signed off. Its whole run in ``make signoff``
ended ``SIGNOFF PASS eru_slice: 28 passed``, and the sign-off command's
release bars, run on the same build, ended:

.. code-block:: text

   SIGNOFF PASS eru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, ``eru_top``, is not signed off. Its whole run ended ``SIGNOFF FAIL``
with setup and the static drop open, and drc failed only on a pending row
that had nothing left to cover (its deck judged no marker). That row is gone
from ``signoff/pending`` since. The release bars, run on the same build at
commit 891f720 (that commit removes the row and changes no design file),
ended:

.. code-block:: text

   SIGNOFF FAIL eru_top (not signed off): 28 passed; failed: ir, slack;
   not applicable: frozen, antenna, rebuilt, faults

So drc passes with no row, and record passes against the figures that
``make signoff`` recorded. Only setup and the static drop keep the top from
release.

What is signed off
~~~~~~~~~~~~~~~~~~

- The slice at every sign-off check, with setup +3.5 ps at SS and hold
  +0.2 ps at FF at 690 ps, its drop within 1.0%, and no judged drc marker.
- The unit's function on the RTL and on both levels' final netlists: the
  testbench's twelve runs, coverage of 100% of lines and 99.6% of branches,
  the mutants, gate-level simulation, equivalence, scan shift through every
  chain and the four-state reset check. The workload gives 1.0 VGET accepted
  per cycle, and LOAD and fill latencies of 10 and 7 cycles.
- At the top, every sign-off check but slack and ir: routing, lvs, drc,
  electrical (no pin over the slew limit), clocks, parasitics, power, grid,
  macros, placement, crossings, structure, sdc, constraints, exceptions,
  levels and goals. Hold at FF is met (+1.1 ps), and so are recovery and
  removal.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on run 34
     - Reason
   * - Top setup at SS
     - -111.5 ps at sign-off, 406 endpoints, 12.8 ns in all; -71.5 ps on the
       flow's extraction
     - The corner station's lane select reaches slice 7 over four 170 um
       stretches and about 190 ps of stop logic, and stop 6's return station
       feeds the corner station through the insert logic of stops 5 and 4.
       No latency is left for another station on the far slices (LOAD 10 of
       10, fill 7 of 7). About 17 ps of the gap to the flow comes from
       sign-off's extraction putting each segment's coupling on its far node
       (runs/top_trunk.rst).
   * - Top static drop
     - 13.34% (VDD), 13.27% (VSS) against 1.5%
     - The grid feeds the far channels' rows through M3 straps and narrow
       stacks. A third grid meets the limit (1.29%, run 30) but leaves M7
       spacing markers at its feeds and lost 67 ps of setup, so it is kept
       as a patch (runs/top_power.rst).
   * - Flat timing of the bus segments
     - 99 of 103 functional segments met, worst -71.5 ps; hold -0.9 ps at
       one port input
     - The same paths as top setup. The hold miss is the hub's ``cmd_ready``
       of port 1 from ``cmd1_valid``, timed against an input delay whose
       reference lies inside slice 4.
   * - Drop of both levels together
     - 13.87% (VDD), 13.79% (VSS) against 2.5%
     - The top's drop.
   * - Channel bands
     - about 75% placed east of slices 0 to 2, against 70%
     - A repeater on every lane and return bit in every band keeps the
       stretches short (runs/top_trunk.rst).
   * - Global route reserve
     - 15,414 tracks short of the reserve, none of the real capacity on run
       17
     - The detailed route is clean regardless (runs/top_overflow.rst).

Each item has its row in ``signoff/pending``, and the README gives the
targets beside the measured results.

How to rebuild
~~~~~~~~~~~~~~

From a clean checkout of the release commit, with the tools of
``tools/README.rst`` and the sign-off command installed:

.. code-block:: text

   make signoff SIGNOFF_RECORD=1 SIGNOFF_CORES=10   # both levels to GDS, sign-off, project checks
   make release SIGNOFF_CORES=10                    # the release bars on both levels
   make handoff                                     # the hand-off views under build/handoff

The layouts repeat exactly at 8 layout threads, the default. ``make
signoff`` took 2 hours 11 minutes on this machine. ``make handoff`` was not
run again for this release: its views come from the same databases, and its
clock figures (in the integration notes) from run 26, whose placement, clock
tree and route run 34 keeps byte for byte.
