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

The top after its route and repair stage (left, run 38d of the run record
runs/short_edge_gaps.rst, built on 8 threads with the files of commit
0b9d90b) and the routed slice (right, slice run 38 of the same record and
commit).

**Status: the slice signed off, the top not.** The slice's whole sign-off
run on slice run 38 ended `SIGNOFF PASS eru_slice: 28 passed` with --record.
The top's whole run on run 38d, at commit 0b9d90b with the pending items
that `signoff/pending` lists, ended
`SIGNOFF OPEN eru_top: 27 passed; open: ir, slack`, so nothing failed outside
the pending list; its drc found no judged marker on the 1,037 windows of 5,185 that it
drew, and levels passed on the slice's run. Setup misses by 65.6 ps at SS
(373 endpoints, 4.6 ns in all), at the corner station's lanes into slices 6
and 7; it is met at TT (+83.2 ps) and FF, and hold is met at every corner
(+6.4 ps at FF). The static IR drop is 10.9% against 1.5%.
`scripts/check_gaps.py` measures the M2 and M3 spacing rules by the lengths
of the facing edges over each level's whole GDS (`make check-gaps-slice`,
`check-gaps-top`, in CI), because sign-off's drc checks a draw of windows of
a large die and its deck does not measure a short edge that faces a long
one. It finds no place on either level. Every open item stands in
`signoff/pending` and in the table below. `make signoff` was not run from a
clean checkout on these layouts: each level's flow was run by hand in a
worktree of the same files, its build copied into one build, and each
level's sign-off run there.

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
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (ninth whole run, --record, on slice run 38, the GDS of commit 0b9d90b); the release bars were passed on release 1.0's layout and not run again | sign-off, whole run | met |
| Slice setup at SS, 690 ps | >= 0 | +2.2 ps (slice run 38) | sign-off slack | met |
| Slice hold at FF / TT | >= 0 | +1.6 / +4.6 ps (slice run 38) | sign-off slack | met |
| Slice DRC | none beyond a stock block's | passed on the 36 windows of 160 that sign-off draws (slice run 38) | sign-off drc | met |
| Slice gaps at short edges and corners, M2 and M3, whole GDS | none under the kit's rules | none (slice run 38) | scripts/check_gaps.py | met |
| Slice static IR drop | 1.0% | 0.48% (VDD), 0.49% (VSS) (slice run 38) | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 64.6% placed (67.4% of the core after the ECO, slice run 38) | floorplan check | met at placement |
| Die area (goals at RTL freeze) | slice 15,934 um2, top 512,294 um2 (bounding box) | 15,934 and 512,293.7 um2 | sign-off goals with placement, run alone on the slice and on run 21 | met |
| SLVT share | <= 28% | 19.7% (slice run 38), 14.4% (top, run 38d) | scripts/check_slvt.py | met |
| Scan chains | <= 2,000 flops a chain | slice 24 of 421; top 48 through 4 slices, 4 of up to 1,915 (run 35) | scripts/check_scan.py | met |
| Scan shift | every chain | slice 24 chains (slice run 38); top 52 chains (run 38d) | make scan-slice, scan-top | met |
| No control output unknown after reset | all | top RTL and top netlist (run 38d); slice netlist (slice run 38) | make xcheck-slice, xcheck-top, xcheck-top-netlist | met |
| Equivalence of the final netlists with the RTL | proved | top with its slices as boxes (run 38d); slice (slice run 38) | make equiv-slice, equiv-top | met |
| Top setup at SS | >= 0 | -65.6 ps, 373 endpoints, 4.6 ns in all, at sign-off (run 38d), at the corner station's lanes into slices 6 and 7; met at TT (+83.2 ps) and FF (+134.9 ps); the flow's final timing reads -65.6 ps on the same extractor | sign-off slack, top flow | open |
| Top hold at FF | >= 0 | met at every corner at sign-off (run 38d), +6.4 ps at FF; the flow reads +6.4 ps at FF | sign-off slack, top flow | met |
| Top clock mean arrival at SS | as low as the L allows | 496 ps at sign-off, the mean over the port registers (run 38d) | sign-off clocks, top flow | |
| Top port skew | within 34.5 ps of the mean | 20.4 ps at SS, no port register over (run 38d) | sign-off clocks | met |
| Top global route | no overflow | 14,347 tracks short of the reserve (run 38d) | top flow, runs/top_overflow.rst | open |
| Top detailed route | clean | 42 violations after two calls and none after the repair stage (run 38d), and sign-off's routing check passes | top flow, sign-off routing | met |
| Top DRC | none beyond a stock block's | no judged marker on the 1,037 windows of 5,185 that sign-off drew (run 38d); no other draw of windows was run to its end on run 38d | sign-off drc, runs/top_drc.rst | met on the drawn windows |
| Top gaps at short edges and corners, M2 and M3, whole GDS | none under the kit's rules | none over the whole die, the slices in it (run 38d) | scripts/check_gaps.py | met |
| Top channel bands | <= 70% | 75.4%, 74.6% and 75.1% in the bands east of slices 0 to 2 (run 38d), since a repeater on every bit in every band | floorplan check | open |
| Top sign-off | SIGNOFF PASS | whole run on run 38d, with --record: SIGNOFF OPEN, 27 checks passed, ir and slack open, nothing else failed | sign-off, runs/short_edge_gaps.rst | open |
| Flat timing of the bus segments | >= 0 | 94 of 103 functional segments met on run 38d, worst -65.5 ps at SS (the corner station's lanes into slice 6), on OpenROAD's extraction at both levels; hold met at FF over all paths (+5.5 ps); the 10 scan segments met | scripts/flat_timing.tcl, scripts/check_flat.py | open |
| Top static IR drop | 1.5% | 10.83% (VDD), 10.87% (VSS) in the trunk's bands east of slices 0 and 2 (run 38d, each slice counted with its own run's 49.5 mW); the third grid reads 1.29% and 1.24% at sign-off (run 30) but leaves 449 M7 spacing markers in the trunk's band and 67 ps of setup, so it is kept as a patch (runs/top_power.rst) | sign-off ir | open |
| Top recovery and removal | >= 0 | met at SS, TT and FF in both modes (run 38d) | sign-off slack | met |
| Top ports | a buffer at every port | every port (run 38d, and since run 18) | sign-off electrical | met |
| Top slew at SS | <= 320 ps | no pin over, worst 298 ps (run 38d) | sign-off electrical | met |

The bench figures come from commit 20cc877 and every later one, the
latency and throughput runs unchanged by the port repairs. Every sign-off
figure of the slice comes from its ninth whole run, on slice run 38 (the GDS
of commit 0b9d90b, testbench of 9e9abdd), unless a cell names another
layout. Every sign-off figure of the top, and the top's flow, gap-check and
flat-timing figures, come from run 38d (the files of commit 0b9d90b, built
from synthesis on 8 threads on slice run 38, and signed off with the pending
items that signoff/pending lists), unless a cell names another run, and so do
the bus plan and the budgets' slack (doc/bus_plan.rst, doc/budgets_slack.rst).
runs/README.rst holds the table of every run, and
runs/signoff.csv the figures that the last whole runs recorded: the slice's ninth whole run and the top's run on run 38d.
The top's power is 433.8 mW on the workload (run 38d), 37.6 mW of it the top's own cells, the eight slices counted at their own run's
49.5 mW each.

The project's own checks on the same build: the slice passes its floorplan
check, scan chains, SLVT, flow gate and gap check on slice run 38, and
scan shift, the reset check of its netlist and equivalence on it; its reset
check of the RTL is unchanged. The top passes its floorplan check with the band-density
pending row, scan chains, SLVT, flow gate, gap check, scan shift, reset check
of the netlist and equivalence on run 38d, and fails flat segments (217 of
226) and the IR split (11.31% and 11.36% against 2.5%), both open items below; its reset check of the RTL is
unchanged, and the port clocks and `make handoff` were not run again on run
38d. `make signoff` runs all of this from a clean checkout, with one line a
level; `make release` then runs the release bars on each level.

## Open work

- Top setup at sign-off: -65.6 ps at SS on run 38d, 373 endpoints, 4.6 ns.
  The flow reads the corner station's lanes into slices 6 and 7 at -65.6 and
  -64.5 ps, its lane selects into slice 7 at -30.0 ps, stop 6's station's
  returns into the corner station at -27.2 ps and slice 3's returns into the
  hub at -25.2 ps. The scan paths between slices 6 and 7, which have no
  multicycle exception, were not traced on run 38d.
- The top's static drop: 10.83% (VDD) and 10.87% (VSS) on run 38d, in the
  trunk's bands east of slices 0 and 2, which the flow's grid feeds through
  the channels' M3 straps. A third grid meets the limit at sign-off on run 30
  (1.29% and 1.24%) but leaves 449 M7 markers in the trunk's band and 67 ps
  of setup; it is kept as a patch (runs/top_power.rst).
- Flat timing of run 38d: 9 of the 103 functional segments miss setup, the
  worst the corner station's lanes into slice 6 at -65.5 ps; hold is met at
  FF (+5.5 ps) (doc/bus_plan.rst).
- The bands east of slices 0 to 2 are 75.4%, 74.6% and 75.1% full against
  70%, since a repeater on every lane and return bit in every band keeps the
  trunk's stretches short.
- The global route is 14,347 tracks short of its reserve (run 38d); the
  detailed route is clean.
- Sign-off's drc was run to its end on run 38d with one draw of windows,
  the default one (1,037 of 5,185 windows, no judged marker); a run with
  `--seed 2` was stopped unfinished. The deck's rules are not checked on the
  windows outside the draw; the gap check covers the M2 and M3 spacing rules
  on the whole die.
- `make signoff` was not run from a clean checkout on these layouts.
- The patches in runs/ (`top_power_grid*.patch`, `top_grid_stacks_15cd990.patch`)
  hold grids and supply stacks that were tried and not kept. They stay
  outside the build and CI, and each applies to `flow/eru_top/pdn.tcl` as it
  stood at commit 35abe6e, unchanged from the commits they were made against
  until the far channels' feeds of commit 5e4cee3.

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
| `scripts/` | the project's own checks: floorplan, scan chains, flow gate, SLVT share, gaps at short edges, flat timing and its segments, the IR split, and the analyses of the run records |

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
    make check-gaps-slice check-gaps-top   # M2 and M3 gaps at short edges and corners, whole GDS
    make scan-slice scan-top xcheck-slice xcheck-top   # scan shift and reset checks
    make flat-timing      # both levels timed flat, with the bus segments
    make bus-plan         # the bus plan and the budgets' slack, from the routed top and a flat run
    make handoff          # hand-off views of both levels under build/handoff
    make signoff          # both levels rebuilt, signed off whole, then the project's checks (outside CI)
    make release          # the sign-off command's release bars on both levels, after make signoff
    make model            # Murphi protocol models (outside CI)
    signoff run signoff/eru_slice.toml    # sign-off of a level
