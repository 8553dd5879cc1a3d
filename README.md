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

The top after its route and repair stage (left, run 35d of the run record
runs/port_repairs.rst, built on 8 threads with the files of commit 37009f8)
and the routed slice (right, the layout of its sixth whole sign-off run, commit
2ee868c).

**Status: the slice signed off, the top not; both laid out again after the
port repairs.** Four defects at the unit's ports were repaired in the RTL
(see RTL freeze), so both levels were built again from synthesis and signed
off whole (runs/port_repairs.rst). The slice's run, on the testbench of
commit 9e9abdd, ended `SIGNOFF PASS eru_slice: 28 passed`. The top's run, on
run 35d at commit 76b0e46, ended `SIGNOFF OPEN eru_top: 27 passed; open: ir,
slack`. Setup misses by 182.5 ps at SS (530 endpoints, the corner station's
lane select into slice 7), hold at FF by 0.5 ps at one port input of the hub,
and the static IR drop is 13.9% against 1.5%. Routing, lvs, drc, slew,
clocks and every other check pass. Every open item stands in
`signoff/pending` and in the table below. Release 1.0 (commit 9042b26,
doc/release_notes.rst) predates the repairs. `make signoff` was not run from
a clean checkout on these layouts; each level's flow and sign-off were run
by hand on one build, in the same order.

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
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (sixth whole run, on the repaired RTL); the release bars were passed on release 1.0's layout and not run again | sign-off, whole run on the layout of 2ee868c with the testbench of 9e9abdd | met |
| Slice setup at SS, 690 ps | >= 0 | +4.3 ps | sign-off slack | met |
| Slice hold at FF / TT | >= 0 | +1.3 / +4.1 ps | sign-off slack | met |
| Slice DRC | none beyond a stock block's | passed | sign-off drc | met |
| Slice static IR drop | 1.0% | 0.48% (VDD), 0.49% (VSS) | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 64.6% placed (66.9% of the core after the ECO) | floorplan check | met at placement |
| Die area (goals at RTL freeze) | slice 15,934 um2, top 512,294 um2 (bounding box) | 15,934 and 512,293.7 um2 | sign-off goals with placement, run alone on the slice and on run 21 | met |
| SLVT share | <= 28% | 15.2% (slice), 15.2% (top, run 35d); 30.9% on run 20, whose correlated wire estimates were taken back | scripts/check_slvt.py | met |
| Scan chains | <= 2,000 flops a chain | slice 24 of 421; top 48 through 4 slices, 4 of up to 1,915 (run 35) | scripts/check_scan.py | met |
| Scan shift | every chain | slice 24 chains; top 52 chains, 87,543 scan registers (run 35d) | make scan-slice, scan-top | met |
| No control output unknown after reset | all | slice netlist, top RTL and top netlist | make xcheck-slice, xcheck-top, xcheck-top-netlist | met |
| Equivalence of the final netlists with the RTL | proved | slice; top with its slices as boxes | make equiv-slice, equiv-top | met |
| Top setup at SS | >= 0 | -182.5 ps routed, with sign-off's extraction (run 35d; -111.5 ps on run 34, -253.7 ps on run 21); -128.7 ps on the flow's own extraction (-71.5 ps on run 34) | sign-off slack, top flow | open |
| Top hold at FF | >= 0 | -0.5 ps at one endpoint with sign-off's extraction (run 35d, the hub's port 1 from `cmd1_valid`; +1.1 ps on run 34); +7.9 ps on the flow's own extraction | sign-off slack, top flow | open |
| Top clock mean arrival at SS | as low as the L allows | 562 ps (run 35; 556 ps on run 26, 777 ps with clk on the west edge) | top flow, alignment report | |
| Top global route | no overflow | 16,529 tracks short of the reserve (run 35; 15,414 on run 26), none short of the real capacity on run 17; trials on the global route alone reach 76 (runs/top_overflow.rst) | top flow | open |
| Top detailed route | clean | no router violation after the repair stage, and sign-off's routing check passes (run 35d, with keep-outs in the slices' edges; run 35 ended with 3 shorts) | top flow, sign-off routing | met |
| Top DRC | none beyond a stock block's | no judged marker on the 1,037 windows that sign-off draws (run 35d, as on run 34); 7,657 markers in 16 rules on run 16 | sign-off drc, runs/top_drc.rst | met |
| Top channel bands | <= 70% | 75.1%, 74.0% and 74.8% in the bands east of slices 0 to 2 (run 35), since a repeater on every bit in every band; 36 to 43% on run 19 with repeaters in every second band | floorplan check | open |
| Top sign-off | SIGNOFF PASS | whole run on run 35d: 27 checks passed, ir and slack open | sign-off, runs/port_repairs.rst | open |
| Flat timing of the bus segments | >= 0 | 97 of 103 functional segments met on run 35d with the flow's own extraction, worst -128.7 ps at SS (run 34: 99, -71.5 ps); every segment's hold met at FF, one port input into the hub 1.3 ps short; the 10 scan segments met (doc/bus_plan.rst) | scripts/flat_timing.tcl, scripts/check_flat.py | open |
| Top static IR drop | 1.5% | 13.75% (VDD), 13.88% (VSS) in the far channels (run 35d, the grid that the flow builds, with its stacks narrowed for drc; 13.34% on run 34); the third grid reads 1.29% and 1.24% at sign-off (run 30), but leaves 449 M7 spacing markers in the trunk's band and 67 ps of setup, so it is kept as a patch (runs/top_power.rst) | sign-off ir | open |
| Top recovery and removal | >= 0 | met at SS, TT and FF in both modes (run 35d); -67.4 ps into the far stops on run 17, with two cycles for their release | sign-off slack | met |
| Top ports | a buffer at every port | every port (run 35d, and since run 18) | sign-off electrical | met |
| Top slew at SS | <= 320 ps | no pin over, worst 317 ps (run 35d, whose repair stage routes again every net that reads over 256 ps); 5 pins over on run 29, worst 449 ps | sign-off electrical | met |

The bench figures come from commit 20cc877 and every later one, the
latency and throughput runs unchanged by the port repairs. Every sign-off
figure of the slice comes from its sixth whole run (layout of commit 2ee868c,
testbench of 9e9abdd). Every sign-off figure of the top, and the top's flow,
flat-timing and bus-plan figures, come from run 35d (commit 37009f8's repair
stage on run 35's route, signed off at commit 76b0e46), unless a cell names
another run. The sign-off's `die_area_um2` figure reads the top's bounding
box (512,294 um2), not the L's 174,576 um2. runs/README.rst holds the table of
every run, and runs/signoff.csv the figures that these two whole runs
recorded.

The project's own checks on the same build: the slice's all pass (floorplan,
scan chains, SLVT, flow gate, scan shift, reset checks of netlist and RTL,
equivalence). The top passes its scan chains, SLVT, flow gate, scan shift,
reset checks of RTL and netlist, port clocks and equivalence, and fails band
density, flat segments (220 of 226) and the IR split (14.23% and 14.37%
against 2.5%), all open items below. `make signoff` runs all of this from a
clean checkout, with one line a level; `make release` then runs the release
bars on each level.

## Open work

- Top setup with sign-off's extraction: -182.5 ps at SS on run 35d (-128.7
  ps on the flow's own extraction), against -111.5 ps on run 34. The worst
  paths are still the corner station's lane select into slice 7; the hub's
  port inputs from `cmd1_valid` and the returns into the corner station and
  the hub follow. Run 35's routed layout read 27 ps worse than run 26's, and
  the repair on extracted wires undid all five of its rounds on runs 35 and
  35d for the violations that their routes brought, where on run 26 it won
  back about 17 ps. No latency is left on the far slices for another station.
- Top hold: the hub's `cmd_ready` of port 1 misses by 0.5 ps at FF from the
  `cmd1_valid` port at sign-off (1.3 ps in flat timing), timed against an
  input delay whose reference lies inside slice 4.
- The top's static drop: 13.9%, on the grid that the flow builds. A third
  grid meets the limit at sign-off on run 30 (1.29% and 1.24%) but leaves 449
  M7 markers in the trunk's band and 67 ps of setup; it is kept as a patch
  (runs/top_power.rst).
- The bands east of slices 0 to 2 are about 75% full against 70%, since a
  repeater on every lane and return bit in every band keeps the trunk's
  stretches short.
- The global route is 16,529 tracks short of its reserve; the detailed route
  is clean.
- The repair stage's hold repair after the rounds added 7,105 buffers for 416
  endpoints on run 35d; why it took so many an endpoint was not looked into.
- `make handoff` was not run on the layouts after the port repairs, and
  `make signoff` was not run from a clean checkout on them.
- The patches in runs/ (`top_power_grid*.patch`, `top_grid_stacks_15cd990.patch`)
  hold grids and supply stacks that were tried and not kept. They stay
  outside the build and CI, and each applies to `flow/eru_top/pdn.tcl` as it
  stands at commit 76b0e46, which is unchanged since the commits they were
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
