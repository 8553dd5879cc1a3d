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

The top after its route and repair stage (left, run 37c of the run record
runs/top_port_registers_feeds.rst, built on 8 threads with the files of commit
4970086) and the routed slice (right, the layout of its sixth whole sign-off
run, commit 2ee868c).

**Status: the slice signed off, the top not.** Four defects at the unit's
ports were repaired in the RTL (see RTL freeze), and both levels were built
again from synthesis (runs/port_repairs.rst). The top was then laid out again
twice: from its clock tree (runs/top_extraction_lanes.rst) and, in run 37c,
from its power grid (runs/top_port_registers_feeds.rst). Run 37c keeps the
registers on port paths off the early lane clock, gives the corner station's
lane registers their clock 120 ps early, and feeds the far channels' link
stretches from their own M8 pair. The GDS merge now writes no time stamps, so
a merge again no longer breaks the tie between the slice's GDS and its own
sign-off run. The slice's eighth whole run ended `SIGNOFF PASS eru_slice: 28
passed`. The top's whole run on run 37c, at commit 4970086 with the pending
list of this README's commit, ended `SIGNOFF OPEN eru_top: 27 passed;
open: ir, slack`, so nothing failed outside the pending list. Setup misses by
126.7 ps at SS (521 endpoints, 8.3 ns in all; run 34 before the repairs: 111.5 ps, 406,
12.8 ns), and the worst two endpoints are scan paths between slices 6 and 7,
which carry no data in the functional mode but are timed in one cycle there;
every other endpoint misses by at most 49.9 ps. Setup is met at TT and FF,
hold at every corner. The static IR drop is 10.5% against 1.5% (14.4% on run
36c, whose sign-off left the slices' power out). Every open item stands in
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
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (sixth, seventh and eighth whole runs, on the repaired RTL and the same layout, the eighth on the GDS merged without time stamps); the release bars were passed on release 1.0's layout and not run again | sign-off, whole runs on the layout of 2ee868c | met |
| Slice setup at SS, 690 ps | >= 0 | +4.3 ps | sign-off slack | met |
| Slice hold at FF / TT | >= 0 | +1.3 / +4.1 ps | sign-off slack | met |
| Slice DRC | none beyond a stock block's | passed | sign-off drc | met |
| Slice static IR drop | 1.0% | 0.48% (VDD), 0.49% (VSS) | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 64.6% placed (66.9% of the core after the ECO) | floorplan check | met at placement |
| Die area (goals at RTL freeze) | slice 15,934 um2, top 512,294 um2 (bounding box) | 15,934 and 512,293.7 um2 | sign-off goals with placement, run alone on the slice and on run 21 | met |
| SLVT share | <= 28% | 15.2% (slice), 17.2% (top, run 37c); 30.9% on run 20, whose correlated wire estimates were taken back | scripts/check_slvt.py | met |
| Scan chains | <= 2,000 flops a chain | slice 24 of 421; top 48 through 4 slices, 4 of up to 1,915 (run 35) | scripts/check_scan.py | met |
| Scan shift | every chain | slice 24 chains; top 52 chains (run 37c) | make scan-slice, scan-top | met |
| No control output unknown after reset | all | slice netlist, top RTL and top netlist | make xcheck-slice, xcheck-top, xcheck-top-netlist | met |
| Equivalence of the final netlists with the RTL | proved | slice; top with its slices as boxes | make equiv-slice, equiv-top | met |
| Top setup at SS | >= 0 | -126.7 ps, 521 endpoints, 8.3 ns in all, at sign-off (run 37c; -124.7 ps and 443 on run 36c, -111.5 ps, 406 and 12.8 ns on run 34); the worst two endpoints are slice 6's scan outputs into slice 7's scan inputs, the rest miss by at most 49.9 ps; met at TT (+72.3 ps) and FF; the flow's final timing reads -127.0 ps on the same extractor | sign-off slack, top flow | open |
| Top hold at FF | >= 0 | +4.4 ps at sign-off (run 37c), met at every corner (+7.7 ps on run 36c, +1.1 ps on run 34) | sign-off slack, top flow | met |
| Top clock mean arrival at SS | as low as the L allows | 569 ps at sign-off (run 37c, with the corner's lanes 120 ps early; 515 ps on run 36c, 777 ps with clk on the west edge) | sign-off clocks, top flow | |
| Top port skew | within 34.5 ps of the mean | 23.8 ps at SS, no port register over (run 37c; 73.6 ps at 2 registers on run 36c) | sign-off clocks | met |
| Top global route | no overflow | 16,098 tracks short of the reserve (run 37c; 16,217 on run 36c), none short of the real capacity on run 17; trials on the global route alone reach 76 (runs/top_overflow.rst) | top flow | open |
| Top detailed route | clean | no router violation after the repair stage, and sign-off's routing check passes (run 37c) | top flow, sign-off routing | met |
| Top DRC | none beyond a stock block's | no judged marker on the windows that sign-off draws (run 37c, as on runs 34, 35d and 36c); 7,657 markers in 16 rules on run 16 | sign-off drc, runs/top_drc.rst | met |
| Top channel bands | <= 70% | 75.2%, 74.1% and 74.8% in the bands east of slices 0 to 2 (run 37c), since a repeater on every bit in every band; 36 to 43% on run 19 with repeaters in every second band | floorplan check | open |
| Top sign-off | SIGNOFF PASS | whole run on run 37c: SIGNOFF OPEN, 27 checks passed, ir and slack open, nothing else failed | sign-off, runs/top_port_registers_feeds.rst | open |
| Flat timing of the bus segments | >= 0 | 93 of 103 functional segments met on run 37c, worst -50.0 ps at SS, on OpenROAD's extraction at both levels (run 36c: 92, -123.9 ps; run 34: 99, -71.5 ps on the layout tool's extraction); every segment's hold met at FF, but the hub's port registers miss hold by up to 7.3 ps from the cmd ports; the 10 scan segments met (doc/bus_plan.rst) | scripts/flat_timing.tcl, scripts/check_flat.py | open |
| Top static IR drop | 1.5% | 10.53% (VDD), 10.12% (VSS) in the trunk's band east of slices 0 and 1 (run 37c, each slice counted with its own run's 49.5 mW); the far channels, now fed from their own M8 pair, read at most 1.80% and 2.19% (run 37a, without that pair: 19.58% and 20.09% there); run 36c read 14.16% with the slices left at 0 W, run 34 13.34%; the third grid reads 1.29% and 1.24% at sign-off (run 30) but leaves 449 M7 spacing markers in the trunk's band and 67 ps of setup, so it is kept as a patch (runs/top_power.rst) | sign-off ir | open |
| Top recovery and removal | >= 0 | met at SS, TT and FF in both modes (run 37c); -67.4 ps into the far stops on run 17, with two cycles for their release | sign-off slack | met |
| Top ports | a buffer at every port | every port (run 37c, and since run 18) | sign-off electrical | met |
| Top slew at SS | <= 320 ps | no pin over, worst 302 ps (run 37c, whose repair stage routes again every net that reads over 256 ps); 5 pins over on run 29, worst 449 ps | sign-off electrical | met |

The bench figures come from commit 20cc877 and every later one, the
latency and throughput runs unchanged by the port repairs. Every sign-off
figure of the slice comes from its sixth to eighth whole runs (layout of
commit 2ee868c, testbench of 9e9abdd), which gave the same figures. Every
sign-off figure of the top, and the top's flow, flat-timing and bus-plan
figures, come from run 37c (the files of commit 4970086 on run 35's
synthesis and floorplan, built on 8 threads and signed off with the pending
list of this README's commit), unless a cell names another run. The
sign-off's `die_area_um2` figure reads the top's bounding box (512,294 um2),
not the L's 174,576 um2. runs/README.rst holds the table of every run, and
runs/signoff.csv the figures that the two last whole runs recorded. The top's
power is 434.9 mW on the workload, 395.7 mW of it the eight slices at their
own run's 49.5 mW; run 36c's 37.4 mW left the slices out, since their GDS had
been merged again after the slice's own run.

The project's own checks on the same build: the slice's all pass (floorplan,
scan chains, SLVT, flow gate, scan shift, reset checks of netlist and RTL,
equivalence). The top passes its floorplan check with the band-density
pending row, scan chains, SLVT, flow gate, scan shift, reset checks of RTL
and netlist, port clocks, equivalence and `make handoff`, and fails flat
segments (216 of 226) and the IR split (11.01% and 10.61% against 2.5%), both
open items below. `make signoff` runs all of this from a clean checkout, with
one line a level; `make release` then runs the release bars on each level.

## Open work

- Top setup at sign-off: -126.7 ps at SS on run 37c, 521 endpoints, 8.3 ns
  (run 34: -111.5 ps, 406, 12.8 ns). The worst two endpoints are slice 6's
  scan outputs into slice 7's scan inputs. The functional mode holds
  `scan_en` low, so no flop captures them, but unlike the top's own scan
  ports they have no exception and are timed in one cycle, over 252 ps of
  hold buffers. The same four-cycle exception, on the same proof, is the
  first change for the next run; with it the worst endpoint would be the
  corner station's lane selects into slice 7 at -49.9 ps. Port 3's
  `cmd3_valid` into the hub (254 endpoints, up to -26.1 ps) and slice 3's
  returns into the hub (-45.6 ps) follow.
- The trees of runs 37a to 37c asked for 5,700 to 6,500 hold buffers at the
  tree stage against run 36c's 3,203; why was not traced. On run 37b they
  went to the hub's port inputs and setup there fell to -151.2 ps.
- The top's static drop: 10.5%, in the trunk's band east of slices 0 and 1,
  which the flow's grid feeds through the channels' M3 straps. A third grid
  meets the limit at sign-off on run 30 (1.29% and 1.24%) but leaves 449 M7
  markers in the trunk's band and 67 ps of setup; it is kept as a patch
  (runs/top_power.rst).
- Flat timing: 10 of the 103 functional segments miss setup, and the hub's
  port registers miss hold by up to 7.3 ps from the cmd ports, where the
  top's own sign-off reads +4.4 ps (doc/bus_plan.rst).
- The bands east of slices 0 to 2 are about 75% full against 70%, since a
  repeater on every lane and return bit in every band keeps the trunk's
  stretches short.
- The global route is 16,098 tracks short of its reserve; the detailed route
  is clean.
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
