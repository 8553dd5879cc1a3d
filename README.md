# Hawkesbury-ERU

Hawkesbury-ERU is the E-register remote access unit of a shared-memory node
processor. Four core clusters write commands into 4,096 memory-mapped
E-registers, each 64 bits with a full/empty bit, and the unit turns them into
single-word remote requests on eight network links and fills the registers
from the responses. It is built in ASAP7 at 690 ps as eight copies of one
hardened slice (`eru_slice`) placed in an L around the router tile, and a top
level (`eru_top`) that holds the crossbars, the AHB-Lite register block and
the long buses.

<img src="doc/images/eru_top_route.png" alt="routed top level" width="300"> <img src="doc/images/eru_slice_route.png" alt="routed slice" width="180">

The top after its route and repair stage (left, run 36c of the run record
runs/top_extraction_lanes.rst, built on 8 threads with the files of commit
35abe6e) and the routed slice (right, the layout of its sixth whole sign-off
run, commit 2ee868c).

**Status: the slice signed off, the top not.** Four defects at the unit's
ports were repaired in the RTL (see RTL freeze), and both levels were built
again from synthesis (runs/port_repairs.rst). The top was then laid out again
from its clock tree (runs/top_extraction_lanes.rst): the repair stage's late
steps and final timing now use OpenROAD's extraction, which gives sign-off's
parasitics exactly, the far arm's lane selects are routed at twice the
spacing, and the lane registers of the hub and the corner station get their
clock early. The slice's seventh whole run, on the same layout as its sixth,
ended `SIGNOFF PASS eru_slice: 28 passed`. The top's whole run on run 36c, at
commit 35abe6e, ended `SIGNOFF FAIL eru_top: 25 passed; failed: clocks,
levels; open: ir, slack`. Setup misses by 124.7 ps at SS (443 endpoints; run
34 before the repairs: 111.5 ps, 406), and is met at TT and FF; hold is met at
every corner. The static IR drop is 14.4% against 1.5%. Two corner lane
registers at scan-chain ends got the early clock and break the port skew
limit (clocks). levels failed because the slice's GDS had been merged again
since its own run; after the slice's seventh run on it, levels alone passes.
Routing, lvs, drc, slew and every other check pass. Every open item stands in
`signoff/pending` and in the table below. `make signoff` was not run from a
clean checkout on these layouts; each level's flow and sign-off were run by
hand on one build, in the same order.

## Targets and results

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| VGETs accepted per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| Requests per slice per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| Responses per slice per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| LOAD latency, command to return | <= 10 cycles | 10 (8 on slices 0 to 3) | bench, latency run | met |
| Fill latency, response to return | <= 7 cycles | 7, PUT acknowledgement on slices 6 and 7 (GET response 4 to 6) | bench, latency run | met |
| Coverage, lines and branches | 90% | 100%, 99.6% | sign-off, slice | met |
| Mutants caught, all and control | 26/30, 14/20 | 100%, 100% (slice, 30 of 30 and 20 of 20 with the answer to the one that had survived); top: see its sign-off row | sign-off | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (sixth and seventh whole runs, on the repaired RTL and the same layout); the release bars were passed on release 1.0's layout and not run again | sign-off, whole runs on the layout of 2ee868c | met |
| Slice setup at SS, 690 ps | >= 0 | +4.3 ps | sign-off slack | met |
| Slice hold at FF / TT | >= 0 | +1.3 / +4.1 ps | sign-off slack | met |
| Slice DRC | none beyond a stock block's | passed | sign-off drc | met |
| Slice static IR drop | 1.0% | 0.48% (VDD), 0.49% (VSS) | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 64.6% placed (66.9% of the core after the ECO) | floorplan check | met at placement |
| Die area (goals at RTL freeze) | slice 15,934 um2, top 512,294 um2 (bounding box) | 15,934 and 512,293.7 um2 | sign-off goals with placement, run alone on the slice and on run 21 | met |
| SLVT share | <= 28% | 15.2% (slice), 13.1% (top, run 36c); 30.9% on run 20, whose correlated wire estimates were taken back | scripts/check_slvt.py | met |
| Scan chains | <= 2,000 flops a chain | slice 24 of 421; top 48 through 4 slices, 4 of up to 1,915 (run 35) | scripts/check_scan.py | met |
| Scan shift | every chain | slice 24 chains; top 52 chains, 87,543 scan registers (run 36c) | make scan-slice, scan-top | met |
| No control output unknown after reset | all | slice netlist, top RTL and top netlist | make xcheck-slice, xcheck-top, xcheck-top-netlist | met |
| Equivalence of the final netlists with the RTL | proved | slice; top with its slices as boxes | make equiv-slice, equiv-top | met |
| Top setup at SS | >= 0 | -124.7 ps, 443 endpoints, 9.3 ns in all, at sign-off (run 36c; -111.5 ps and 406 on run 34, -182.5 ps and 530 on run 35d); met at TT (+51.4 ps) and FF; the flow's final timing reads -124.5 ps on the same extractor | sign-off slack, top flow | open |
| Top hold at FF | >= 0 | +7.7 ps at sign-off (run 36c), met at every corner (-0.5 ps on run 35d, +1.1 ps on run 34) | sign-off slack, top flow | met |
| Top clock mean arrival at SS | as low as the L allows | 522 ps (run 36c; 562 ps on run 35, 777 ps with clk on the west edge) | top flow, alignment report | |
| Top port skew | within 34.5 ps of the mean | 73.6 ps at SS at 2 of 1,385 port registers, corner lane registers at scan-chain ends that took the early lane clock (run 36c) | sign-off clocks | open |
| Top global route | no overflow | 16,217 tracks short of the reserve (run 36c; 16,529 on run 35), none short of the real capacity on run 17; trials on the global route alone reach 76 (runs/top_overflow.rst) | top flow | open |
| Top detailed route | clean | no router violation after the repair stage, and sign-off's routing check passes (run 36c) | top flow, sign-off routing | met |
| Top DRC | none beyond a stock block's | no judged marker on the windows that sign-off draws (run 36c, as on runs 34 and 35d); 7,657 markers in 16 rules on run 16 | sign-off drc, runs/top_drc.rst | met |
| Top channel bands | <= 70% | 75.1%, 74.0% and 74.8% in the bands east of slices 0 to 2 (run 35's placement, which run 36c keeps), since a repeater on every bit in every band; 36 to 43% on run 19 with repeaters in every second band | floorplan check | open |
| Top sign-off | SIGNOFF PASS | whole run on run 36c: SIGNOFF FAIL, 25 checks passed, clocks and levels failed, ir and slack open; levels alone passed after the slice's seventh run | sign-off, runs/top_extraction_lanes.rst | open |
| Flat timing of the bus segments | >= 0 | 92 of 103 functional segments met on run 36c, worst -123.9 ps at SS, on OpenROAD's extraction at both levels (run 35d: 97, -128.7 ps, and run 34: 99, -71.5 ps, on the layout tool's extraction); every segment's hold met at FF (+1.6 ps); the 10 scan segments met (doc/bus_plan.rst) | scripts/flat_timing.tcl, scripts/check_flat.py | open |
| Top static IR drop | 1.5% | 14.16% (VDD), 14.40% (VSS) in the far channels (run 36c, the grid that the flow builds, with its stacks narrowed for drc; 13.75% on run 35d, 13.34% on run 34); the third grid reads 1.29% and 1.24% at sign-off (run 30), but leaves 449 M7 spacing markers in the trunk's band and 67 ps of setup, so it is kept as a patch (runs/top_power.rst) | sign-off ir | open |
| Top recovery and removal | >= 0 | met at SS, TT and FF in both modes (run 36c); -67.4 ps into the far stops on run 17, with two cycles for their release | sign-off slack | met |
| Top ports | a buffer at every port | every port (run 36c, and since run 18) | sign-off electrical | met |
| Top slew at SS | <= 320 ps | no pin over, worst 302 ps (run 36c, whose repair stage routes again every net that reads over 256 ps); 5 pins over on run 29, worst 449 ps | sign-off electrical | met |

The bench figures come from commit 20cc877 and every later one, the
latency and throughput runs unchanged by the port repairs. Every sign-off
figure of the slice comes from its sixth and seventh whole runs (layout of
commit 2ee868c, testbench of 9e9abdd), which gave the same figures. Every
sign-off figure of the top, and the top's flow, flat-timing and bus-plan
figures, come from run 36c (the files of commit 35abe6e on run 35's
synthesis and placement, built on 8 threads and signed off at that commit),
unless a cell names another run. The sign-off's `die_area_um2` figure reads
the top's bounding box (512,294 um2), not the L's 174,576 um2. runs/README.rst
holds the table of every run, and runs/signoff.csv the figures that the two
last whole runs recorded. The top's power figure fell from 430.6 mW on run
35d to 37.4 mW on run 36c on the same workload; why was not looked into.

The project's own checks on the same build: the slice's all pass (floorplan,
scan chains, SLVT, flow gate, scan shift, reset checks of netlist and RTL,
equivalence). The top passes its floorplan check with the band-density
pending row, scan chains, SLVT, flow gate, scan shift, reset checks of RTL
and netlist, port clocks, equivalence and `make handoff`, and fails flat
segments (215 of 226) and the IR split (14.64% and 14.88% against 2.5%), both
open items below. `make signoff` runs all of this from a clean checkout, with
one line a level; `make release` then runs the release bars on each level.

## Open work

- Top setup at sign-off: -124.7 ps at SS on run 36c, 443 endpoints (run 34:
  -111.5 ps, 406). The worst paths are the corner station's lane data into
  slices 7 and 6; slice 7's error line into the corner station, the far
  stops' return logic and the hub's lanes into the corner station follow.
  Run 36e, which held the lanes' launch cells at SDFHx4 and INVx6 SLVT,
  read -91.1 ps but 1,352 failing endpoints and 20.2% of drop, so it was
  not kept; `runs/top_lane_cells_36e.patch` turns the clock stage of commit
  35abe6e into run 36e's and stays outside the build and CI.
- Top port skew: the two corner lane registers that start and end a top scan
  chain took the 90 ps early clock (73.6 ps from the mean at SS against 34.5).
  Leaving registers on port paths out of the advance is the fix; that run
  was not made.
- The top's static drop: 14.4%, on the grid that the flow builds, at the
  west end of the far channel below slice 6. A third grid meets the limit at
  sign-off on run 30 (1.29% and 1.24%) but leaves 449 M7 markers in the
  trunk's band and 67 ps of setup; it is kept as a patch
  (runs/top_power.rst).
- Flat timing: 11 of the 103 functional segments miss setup, now timed on
  sign-off's extractor at both levels (doc/bus_plan.rst).
- The bands east of slices 0 to 2 are about 75% full against 70%, since a
  repeater on every lane and return bit in every band keeps the trunk's
  stretches short.
- The global route is 16,217 tracks short of its reserve; the detailed route
  is clean.
- The repair on the layout tool's extraction undid all its rounds on run
  36c, for the violations that their routes brought.
- `make signoff` was not run from a clean checkout on these layouts.
- The patches in runs/ (`top_power_grid*.patch`, `top_grid_stacks_15cd990.patch`)
  hold grids and supply stacks that were tried and not kept. They stay
  outside the build and CI, and each applies to `flow/eru_top/pdn.tcl` as it
  stands at commit 35abe6e, which is unchanged since the commits they were
  made against.

## RTL freeze

The RTL was frozen at commit f634e3b. It has changed since only to repair
defects at the unit's ports, each shown by a testbench run that failed
before and passes after (commits 81c824f and 67487a0): a slice's request
credit count now stops at 255 instead of wrapping at 256, the AHB-Lite
block's status synchronizers hold their values through a fabric reset, a
fabric reset closes the command ports at a clk edge instead of between edges,
and the write address is held through a fabric reset. An RTL change needs a
reason from a report, a review finding or a failing test, named in its commit
message. The outlines
that 63% slice utilization gives, for a goal on `die_area_um2`, are the
slice's rectangle of 100.000 x 159.340 um (15,934 um2) and the top's L with
corners (0, 0), (608.526, 0), (608.526, 841.860), (498.528, 841.860),
(498.528, 164.430), (0, 164.430), 174,576 um2 (doc/specification.rst, RTL
freeze). The sign-off command's `die_area_um2` figure reads the top's
bounding box, 608.526 x 841.860 um (512,294 um2), not the polygon.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the release notes (`release_notes.rst`), the specification (`specification.rst`), ports and registers (`interface.rst`), slice and top microarchitecture, floorplan and bus plan, budgets, flow, flat timing, verification plan, protocol models, reference model, design review |
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `top/` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | the self-checking top-level testbench (twelve runs), and the scan shift and four-state reset checks (`tb/scan/`) |
| `model/` | Python reference model of the command semantics, and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by level and stage, and the shared Tcl library |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan, scan chains, flow gate, SLVT share, flat timing and its segments, the IR split, and the analyses of the run records |

## Building and testing

The project needs the tools listed in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3 with pytest, and the installed `signoff` command, which
is the project's sign-off. `build/` holds every result, and make rebuilds
each of them from the committed files.

    make check            # the test command: everything CI runs
    make bench            # the testbench, every run, in Verilator
    make bench-poppy      # the same runs in the four-state simulator
    make eco-slice        # slice: synthesis to routed GDS with the ECO stage
    make views-slice      # slice LEF and Liberty for the top
    make place-top        # top: synthesis, floorplan, power grid, placement
    make global-route-top # top: clock tree and global route
    make route-top        # top: detailed route, repair of its last violations, picture and GDS
    make equiv-slice equiv-top   # each level's final netlist against the RTL
    make scan-slice scan-top xcheck-slice xcheck-top   # scan shift and reset checks
    make flat-timing      # both levels timed flat, with the bus segments
    make bus-plan         # the bus plan and the budgets' slack, from the routed top and a flat run
    make handoff          # hand-off views of both levels under build/handoff
    make signoff          # both levels rebuilt, signed off whole, then the project's checks (outside CI)
    make release          # the sign-off command's release bars on both levels, after make signoff
    make model            # Murphi protocol models (outside CI)
    signoff run signoff/eru_slice.toml    # sign-off of a level
