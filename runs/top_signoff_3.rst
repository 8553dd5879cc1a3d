Both levels: make signoff from a clean checkout (run 34)
========================================================

``make signoff`` ran on a clean clone of commit 9042b26, with an empty build
folder, on this machine:

.. code-block:: text

   make signoff BUILD_DIR=build SIGNOFF_RECORD=1 SIGNOFF_CORES=10 SIGNOFF_SLICE_CORES=4

It rebuilt the slice from synthesis to its ECO stage and views on 8 threads,
ran the slice's whole sign-off on 4 cores while the top was built on 8
threads, then the top's whole sign-off on 10 cores, and last the project's
own checks. The top's layout is run 34. Its placement, clock tree and
detailed route are byte for byte those of run 26 (the stage databases have
the same checksums), and its repair stage is commit 9042b26's: the via
keep-outs at slice pins of run 29, the slew reroute of runs 33a to 33c and
the narrowed supply stacks of commit adf02ae. An earlier start of the same
target on commit adf02ae, without the slew reroute, was stopped once the
reroute was merged. Its slice run had ended with ``SIGNOFF PASS`` and its
top had reached GDS with setup at -71.8 ps on the flow's extraction.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 34
   * - Router violations after repair
     - 0
     - 0
   * - Setup at SS, flow's extraction
     - -71.9 ps, TNS -4,515 ps
     - -71.5 ps, TNS -4,389 ps
   * - Hold at FF, flow's extraction
     - +3.9 ps
     - +3.8 ps
   * - Nets routed again for slew
     -
     - 10
   * - Supply-stack vias narrowed, fills trimmed
     -
     - 8,836, 2,042
   * - Cells, SLVT
     - 44,634, 17.1%
     - 44,648, 17.1%

The top's flow gate and the equivalence of its final netlist with the RTL
(``make check-flow-top equiv-top``) were run on the same build and passed.

Sign-off
--------

The slice's whole run ended:

.. code-block:: text

   SIGNOFF PASS eru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the slice's fifth whole pass. Run from a clone beside the project's
locked files, its lock check was judged this time (27 passed on the fourth run,
lock then not applicable). Its drc check ran the deck on 36 of the die's 160
windows and judged no marker.

The top's whole run, the first since run 16, ended:

.. code-block:: text

   SIGNOFF FAIL eru_top (not signed off): 26 passed; failed: drc; open: ir, slack;
   not applicable: frozen, antenna, rebuilt, faults, record

drc failed on its pending row alone. The deck ran on 1,037 of the die's
5,185 windows, judged no marker, and the check then reported:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3725 s
           fail pending/*: nothing fails under the pending row eru_top:drc: remove the row
           note: the deck ran on 1037 of the die's 5185 windows; --seed draws others
           note: 242423 markers lie in 20 rules that stock blocks break too, and are not judged

So the narrowed stacks took away the four classes of runs/top_drc.rst, and
the markers on the windows' edges that the partial run on run 26 showed are
not judged. The row went in the next commit, after which the same run would
end ``SIGNOFF OPEN`` with ir and slack open. That run was not made again.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16 (second whole run)
     - Run 34
   * - routing
     - 15,138 rule markers, 3,241 shorts
     - passed
   * - lvs
     - 662 shorts
     - passed
   * - slack, setup at SS
     - -258.6 ps, 1,515 endpoints
     - -111.5 ps, 406 of 15,464 endpoints, 12.8 ns in all (open)
   * - slack, hold at FF
     - -33.5 ps, 231 endpoints
     - +1.1 ps (``cmd1_valid`` into the hub's port 1)
   * - electrical
     - 2,616 pins over the slew limit, 38 ports without a buffer
     - passed, worst slew 288 ps against 320
   * - clocks
     - port skew over the limit at one register
     - passed
   * - ir, static drop
     - 10.96% (VDD), 10.74% (VSS)
     - 13.34% (VDD), 13.27% (VSS) (open)
   * - drc
     - 7,657 markers in 16 rules
     - no judged marker
   * - power
     - 28.4 mW
     - 429.0 mW on the workload
   * - levels, record
     - failed
     - levels passed; record wrote runs/signoff.csv

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, corners,
parasitics, sdc, constrained, exceptions and goals.

The drop rose from 12.53% on run 29 to 13.34% with the narrowed stacks, at
the same place, the west end of the far channel below slice 6 (501.2,
510.0 um). Setup moved from -111.8 to -111.5 ps and hold from +1.2 to +1.1 ps.
Recovery and removal are met in both modes at every corner (+134 ps at SS).
Run 16's record gives 28.4 mW of power where run 34 gives 429.0 mW; the
difference was not looked into.

Project checks
--------------

.. code-block:: text

   eru_slice: floorplan, scan chains, SLVT, scan shift, reset check (netlist and RTL): all passed
   eru_top: scan chains, SLVT, scan shift, reset check (RTL and netlist), port clocks, flat timing: passed
   eru_top: FAIL floorplan-top    band density east of slices 0 to 2 over 70%
   eru_top: FAIL flat-segments    222 of 226 segment checks met:
       corner station to slice 7 commands -71.5 ps, stop 6 station returns to corner station -52.0 ps,
       slice 5 returns to corner station -46.2 ps, corner station to slice 6 commands -1.0 ps
   eru_top: FAIL ir-split         slice 0.532% + top 13.336% = 13.868% (at most 2.5%) on VDD, 13.789% on VSS

Flat timing of run 34 (both levels, the flow's extraction) gives setup
-71.5 ps (TNS -5,104 ps) at SS and hold -0.9 ps at FF at one endpoint, the
hub's ``cmd_ready`` of port 1 from the ``cmd1_valid`` port, as on run 29.
The bus plan and the budgets' slack were regenerated from this run.

The whole target took 2 hours 11 minutes: 9 minutes for the slice's flow,
36 for the top's, 48 for the slice's sign-off beside it (so the top waited
12 minutes for it), 62 for the top's sign-off on 10 cores and 6 for the
project checks.

What was not run
----------------

- The top's whole run was not repeated without the stale drc row, so no run
  shows its ``SIGNOFF OPEN`` verdict. The release bars were run on the same
  build at commit 891f720, without the row, and ended ``SIGNOFF FAIL eru_top:
  28 passed; failed: ir, slack``, drc and record among the checks passed.
  The slice's release bars passed on the same build (29 checks).
- The deck ran on the windows that sign-off draws, a fifth of the die. Other
  draws (``--seed``) were not tried.
