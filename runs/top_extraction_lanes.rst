Top: sign-off's extractor in the repair stage, spaced lane selects and early lane clocks (runs 36a to 36f)
==========================================================================================================

Run 35d, the top laid out again after the port repairs (runs/port_repairs.rst),
missed every timing and drop figure by more than run 34 had before the
repairs. These runs look for the causes on run 35d's own databases, mend
them in the flow, and lay the top out again from the tree stage. Every run
used 8 threads and run 35's synthesis, floorplan, grid and placement, which
the changes below do not touch. Slacks are in ps, setup at SS and hold at FF.

Probes on run 35d
-----------------

Each probe is a session of the layout tool on run 35d's final database, with
the flow's setup script and the slice's views, on 4 threads.

The flow's extraction against sign-off's
   The flow's final extraction read setup -128.7 ps and sign-off -182.5 ps.
   Timed in one session, the worst path's far-arm stretches took 50.1, 42.2
   and 39.3 ps of wire on the flow's extraction and 59.6, 56.4 and 58.5 ps on
   sign-off's SPEF, and the hub's ``cmd_ready`` of port 1 got its clock at
   374.9 ps at FF against 402.8 ps. The flow's session already sets the
   platform's via resistances on the cut layers: the same extraction with and
   without them read -128.7 ps. OpenROAD's extraction of the final DEF with
   the platform's rules and those resistances (``flow/lib/extract.tcl``) gave
   sign-off's ``SS.spef`` byte for byte, after its header, at the top and at
   the slice. The layout tool's timer on that SPEF read -182.5 ps, sign-off's
   figure.

The layout tool's sign-off aim
   ``set_signoff_aim``, which the layout tool offers to foretell sign-off,
   read -904.3 ps with its defaults and -93.0 ps with ``-coupling 1`` on the
   same layout, against sign-off's -182.5 ps. It is not used.

Where sign-off's misses lie
   By start register on sign-off's SPEF, the corner station's lane selects
   into slices 6 and 7 were 250 of the 530 failing ends and 21.4 of the
   25 ns. Slice 3's returns into the hub followed (124 ends, -61.0 ps), then
   stop 6's station into the corner station (41, -45.3 ps) and the hub's port
   inputs (-42.8 ps, with 153 ps of buffers on a 50 um path).

Spacing on the far arm
   The long nets on late paths were routed again with twice the spacing, on
   run 35d's final database:

   .. list-table::
      :header-rows: 1

      * - Nets
        - Spacing
        - Router
        - Setup on sign-off's extractor
      * - every net of 40 um or more on a path under -40 ps (571)
        - M4 to M7
        - about 1,000 violations after 8 passes, 952 of them M7 shorts; stopped
        -
      * - the same, 100 um or more (246)
        - M6 and M7
        - 14,745 violations in its first pass; stopped
        -
      * - 100 um or more on late paths from the corner station's lane selects (48)
        - M6 and M7
        - 1 violation
        - -148.5 ps (from -182.5), TNS -18.5 ns

   The far arm's M7 is three quarters full in the far slices' corridors, so
   only the selects take the wider spacing.

The lanes' registers
   On sign-off's SPEF the hub's lanes into the corner station's lane
   registers met by 42.4 ps, and the paths from those registers into the
   stations of stops 4 and 5 met hold by 43.8 and 74.9 ps. The paths into
   the hub's lane registers met by 129.9 ps, and those out of them into stop
   3's station missed by 18.0 ps.

The runs
--------

Run 36a is run 35d's routed database (``5_route``) through the new repair
stage of commit 78f319c: after the rounds, the far lane-select nets of 100 um
or more on paths that miss are routed again at twice the spacing on M6 and
M7, hold is repaired to a 5 ps margin on OpenROAD's extraction, and the final
timing and ``6_final.spef`` come from that extraction. Runs 36b to 36f add a
clock stage that gives lane registers their clock early (a latency on their
clock pins, which the tree builder builds as skew and then removes), and run
from the tree on. The figures are the repair stage's final ones, on
OpenROAD's extraction, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock stage
     - Route
     - Setup, TNS
     - Hold
     - Cells, SLVT
   * - 35d
     - as before
     - 48 violations after two calls
     - -182.5, 25.0 ns (sign-off); -128.7 on the layout tool's extraction
     - -0.5 (sign-off)
     - 50,758, 15.2%
   * - 36a
     - run 35d's
     - run 35d's
     - -147.8, 20.5 ns (sign-off -147.75, 560 ends)
     - +2.0 (sign-off +2.2)
     - 47,381, 16.3%
   * - 36b
     - corner lanes 40 ps early
     - 15
     - -135.8, 46.8 ns
     - met
     - 52,447, 9.5%
   * - 36c
     - hub lanes 50, corner lanes 90 ps early
     - 14
     - -124.5, 9.4 ns (sign-off -124.7, 443 ends)
     - +6.2 (sign-off +7.7)
     - 47,815, 13.1%
   * - 36d
     - as 36c, the lanes' launch cells held, setup margin +40 ps
     - 4,624 after two calls; stopped
     -
     -
     -
   * - 36e
     - corner lanes 40 ps early, launch cells held, setup margin +40 ps
     - 17
     - -91.2, 27.1 ns (sign-off -91.1, 1,352 ends)
     - met (sign-off +9.1)
     - 52,338, 16.9%
   * - 36f
     - as 36c, launch cells held
     - 86
     - -125.1, 8.3 ns
     - met
     - 49,334, 15.9%

Run 36a alone, on run 35d's placement, tree and route, takes sign-off's
setup from -182.5 to -147.75 ps and hold from -0.5 to +2.2 ps; sign-off's
slack check (slack and electrical alone, 7 minutes on 4 cores) passed every
item but setup at SS, TT included, and electrical passed. Its late hold
repair added 3,728 buffers for 224 ends, against run 35d's 7,105 for 416.

On run 36c the tree put the corner's lane registers 75 ps and the hub's 38
ps before the mean at SS (47 and 24 ps at FF), and the mean arrival fell from
562 to 522 ps. The layout tool's extraction read the routed layout at -61.8
ps, against -115.7 on run 35, and its rounds on extracted wires were all
undone for violations again. Its worst path at sign-off, the corner's
``lane_data_out[279]`` into slice 7, spent 118 ps in the register and 59 ps
in the inverter behind it, since the tree stage's setup repair, which saw
these paths with slack on placement estimates once the clock came early, had
given 186 of the 528 corner registers the smallest LVT scan flop (run 35d's
had made them all ``SDFHx4`` SLVT). That repair also made 3,035 cells
larger where run 35d's made 5,147, so the far slices' error lines and the
stops' return logic came out slower.

Runs 36d to 36f hold the lane registers at ``SDFHx4`` SLVT and a lone
inverter or buffer behind them at ``INVx6`` or ``BUFx6f`` SLVT, as the
trunk's repeaters are held. With the stage's setup margin 40 ps higher the
detailed route of run 36d stalled at about 4,600 violations and was stopped.
Run 36e gave the best setup, -91.1 ps at sign-off, but its hold repair put
241 buffers in the west end of the far channel below slice 6, and sign-off's
drop rose to 19.55% (VDD) and 20.18% (VSS) there; its hub port inputs
missed by up to 67.9 ps and 1,352 ends missed in all. Run 36f, with the
placement's margin, read -125.1 ps with ten rerouted stretches still over
the slew threshold. runs/top_lane_cells_36e.patch turns the clock stage of
commit 35abe6e into run 36e's.

Run 36c is the layout kept (commit 35abe6e): the best of the runs on the
number of failing ends and on drop, with hold met at every corner.

Sign-off of run 36c
-------------------

The top's whole run on run 36c's build, on 8 cores with ``--record``
(commit 35abe6e), took 44 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL eru_top (not signed off): 25 passed; failed: clocks, levels; open: ir, slack;
   not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   OPEN  slack        47 of 48 items passed
           fail setup/func/SS: -0.12466 ns (at least 0), u_corner.lane_data_out[279]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[23]; 443 of 15470 endpoints miss, by 9.316 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 14.161 % (at most 1.5), 99.1 mV at input1144 (501.579, 512.19)
           fail drop/VSS: 14.395 % (at most 1.5), 101 mV at input1184 (498.771, 512.46)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.073648 ns (at most 0.0345), u_corner.lane_data_out[206]$_DFF_P_/CLK at 0.441, mean 0.5146; 2 of 1385 port registers over
   FAIL  levels       0 of 1 items passed
           fail eru_slice: no run of its own has judged this GDS; see 'signoff help levels'

clocks
   The two registers are corner lane registers at the ends of top scan
   chains: ``scan_in`` reaches ``lane_data_out[206]`` and ``[222]`` reaches
   ``scan_out[49]``, and the scan ports keep their delays in the functional
   mode, so sign-off counts both as port registers. The clock stage gave them
   the 90 ps advance of every corner lane register. Leaving registers on port
   paths out of the advance would mend it; that run was not made, so the item
   stands in ``signoff/pending`` as ``eru_top:clocks``, added after this run.
levels
   The slice's GDS in this build had been merged again by the make target
   (the same layout; the merge writes the date into the header), after the
   slice's sixth whole run. The slice's whole run was then made again on it
   (8 cores, ``--record``) and ended ``SIGNOFF PASS eru_slice: 28 passed``,
   and ``--only levels`` on the top, in a folder of its own, then passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 34
     - Run 35d
     - Run 36c
   * - slack, setup at SS
     - -111.5 ps, 406 endpoints, 12.8 ns
     - -182.5 ps, 530 endpoints, 25 ns
     - -124.7 ps, 443 endpoints, 9.3 ns (open)
   * - slack, setup at TT
     - met
     - -21.2 ps
     - +51.4 ps
   * - slack, hold at FF
     - +1.1 ps
     - -0.5 ps
     - +7.7 ps
   * - electrical, worst slew
     - 288 ps
     - 317 ps
     - 302 ps, against 320
   * - clocks, port skew at SS
     - passed
     - passed
     - 73.6 ps at 2 registers, against 34.5 (failed)
   * - ir, static drop
     - 13.34%, 13.27%
     - 13.75%, 13.88%
     - 14.16%, 14.40% (open)
   * - drc
     - no judged marker
     - no judged marker
     - no judged marker
   * - power
     - 429.0 mW
     - 430.6 mW
     - 37.4 mW on the workload; the change was not looked into

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
lvs, corners, parasitics, sdc, constrained, exceptions, power and goals.

Project checks on the same build: the top's floorplan check (band density
with its pending row), scan chains, SLVT, flow gate, reset checks of RTL and
netlist, port clocks, equivalence, scan shift and ``make handoff`` passed.
Flat timing, now on OpenROAD's extraction at both levels, met 215 of the 226
segment checks, setup -123.9 ps (TNS -9,289 ps) at SS and hold +1.6 ps at
FF; the eleven misses are all setup (``signoff/pending``), and the bus plan
and the budgets' slack were regenerated from it. Flat timing of run 34 and
35d read the top on the layout tool's extraction, so those figures (-71.5 and
-128.7 ps) are not on the same basis.

What was not done
-----------------

- The hub's port inputs, whose hold and setup both bind at the hub's
  registers, were not looked at further; on run 36e they missed by up to
  67.9 ps.
- Why run 36d's route stalled was not looked into.
- The clocks fix (port registers left out of the advance) was not run, and
  the static drop, 0.4% worse than run 35d's, was not looked into further.
- No run put the hold buffers of the far channels' west ends elsewhere.
