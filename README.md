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

The detailed route of the top (left, run 17 of runs/top_lanes.rst, `make
route-top` at commit be5287a) and the routed slice (right, from the `make
check` run of commit 3938c7f; the slice's layout is unchanged since).

**Status: not signed off.** The slice is signed off: its fourth whole
sign-off run, on the frozen RTL, ended `SIGNOFF PASS eru_slice: 27 passed`
(runs/slice_signoff_4.rst). The top reaches GDS and has been through two
whole sign-off runs, but its route is not clean: the global route is 15,509
tracks short (with a fifth of M4 and M6 kept in reserve off the slices) and
the detailed route leaves 5,163 violations, 4,026 of them between the
notch-edge ports and the notch, from 176,945 (`make check` at commit
be5287a, run 17). The second whole top sign-off run was made on run 16
(f29e912), before the last placement fix. Every open item stands in
`signoff/pending` and in the table below. The RTL is frozen (see RTL freeze).

## Targets and results

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| VGETs accepted per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| Requests per slice per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| Responses per slice per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| LOAD latency, command to return | <= 10 cycles | 9 | bench, latency run | met |
| Fill latency, response to return | <= 7 cycles | 6 | bench, latency run | met |
| Coverage, lines and branches | 90% | 100%, 99.6% | sign-off, slice | met |
| Mutants caught, all and control | 26/30, 14/20 | 100%, 100% (slice); passed (top) | sign-off | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off, fourth whole run (frozen RTL) | met |
| Slice setup at SS, 690 ps | >= 0 | +3.5 ps | sign-off slack | met |
| Slice hold at FF / TT | >= 0 | +0.2 / +0.8 ps | sign-off slack | met |
| Slice DRC | none beyond a stock block's | passed | sign-off drc | met |
| Slice static IR drop | 1.0% | within 1.0% on both rails | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 67.2% after the ECO (65.0% placed) | floorplan check | met at placement |
| SLVT share | <= 28% | 17.0% (slice), 22.6% (top, run 17) | scripts/check_slvt.py, top flow | met |
| Scan chains | <= 2,000 flops a chain | slice 24 of 421; top 48 through 4 slices, 4 of up to 1,560 | scripts/check_scan.py | met |
| Scan shift | every chain | slice 24 chains; top 52 chains, 86,471 scan registers | make scan-slice, scan-top | met |
| No control output unknown after reset | all | slice netlist, top RTL and top netlist | make xcheck-slice, xcheck-top, xcheck-top-netlist | met |
| Equivalence of the final netlists with the RTL | proved | slice; top with its slices as boxes | make equiv-slice, equiv-top | met |
| Top setup at SS | >= 0 | -280.7 ps routed, with sign-off's extraction (run 17; -258.6 ps on run 16); -1.4 ps placed, -79.1 ps after the clock tree | sign-off slack, top flow | open |
| Top hold at FF | >= 0 | -10.7 ps routed, with sign-off's extraction (run 17; -33.5 ps on run 16); met after the route on placement estimates, 2,518 hold cells | sign-off slack, top flow | open |
| Top clock mean arrival at SS | as low as the L allows | 577 ps (777 ps with clk on the west edge) | top flow, alignment.rpt, run 17 | |
| Top global route | no overflow | 15,509 tracks lacking with a fifth of M4 and M6 kept off the slices; 1,833 with 5% (run 12), 211,701 first | top flow, run 17 | open |
| Top detailed route | clean | 5,163 violations, 4,026 of them between ports and the die's notch (run 17); 16,673 (run 16), 176,945 (run 9) | top flow | open |
| Top channel bands | <= 70% | 72.4% east of slice 2 and 70.4% east of slice 1 (run 17) | floorplan check | open |
| Top sign-off | SIGNOFF PASS | 20 checks passed; open routing, ir, lvs, slack, electrical, drc (7,657 markers in 16 rules); failed parasitics and clocks on pending rows since updated, levels (passed when run again after the slice's fourth run) and record (run 16 layout) | sign-off, runs/top_signoff_2.rst | open |
| Flat timing of the bus segments | >= 0 | 25 of 45 met on run 16 with sign-off's extraction, worst -258.4 ps (runs/flat_timing_3.rst) | scripts/flat_timing.tcl | open |
| Top static IR drop | 1.5% | 10.96% (VDD), 10.74% (VSS) in the trunk band east of slice 1 (16.8% in the first run) | sign-off ir, runs/top_signoff_2.rst | open |

The bench figures come from commit 20cc877 and every later one. The slice's
come from its fourth whole sign-off run, on the frozen RTL and the layout
that `make check` rebuilds at commit cac9b52. The top's flow figures come
from run 17 of runs/top_lanes.rst (commit be5287a, which `make check`
rebuilds), and its sign-off and flat timing figures from run 16 (commit
f29e912), on which the second whole sign-off run (runs/top_signoff_2.rst) and
flat timing (runs/flat_timing_3.rst) were made. The sign-off's `die_area_um2` figure reads the
top's bounding box (512,294 um2), not the L's 174,576 um2.
runs/README.rst holds the table of every run.

## Open work

- The top's route is not clean: 5,163 violations, 4,026 of them between the
  ports on the notch's edges and the notch, which the router counts as an
  obstruction, and most of the rest in the trunk's bands of the horizontal
  arm's channels and over the far slices (runs/top_lanes.rst, run 17). Our own
  extraction refuses the shorted layout, so the flow's final timing is on
  placement estimates.
- Top timing with the sign-off's extraction: setup misses by 280.7 ps at SS
  on run 17 (slice 7's returns into the corner station; 258.6 ps on run 16,
  whose worst lanes had station repeaters out of their channel), hold by
  10.7 ps at FF (33.5 ps on run 16), and run 17 misses recovery by 67.4 ps on
  the core reset into stop 7 (runs/top_lanes.rst, runs/top_signoff_2.rst).
- The top's static drop is far over its 1.5% in the trunk's bands, whose
  rails only the channels' thin M3 straps feed (doc/floorplan.rst, Power
  grid).
- 38 of the top's ports meet logic with no buffer: the slices' scan outputs,
  stitched after the port buffers are placed, and four inputs whose port
  buffers repair replaced (review finding D4): 17 on run 17, 38 on run 16.
- Band density: the band east of slice 2 is at 72.1% against 70%.
- No whole top run has been made with `--record` yet, so the sign-off's
  record check has no row to compare the top with.

## RTL freeze

The RTL is frozen as it stands at commit f634e3b, the last commit that
changed `rtl/`. From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message. The outlines
that 63% slice utilization gives, for a goal on `die_area_um2`, are the
slice's rectangle of 100.000 x 159.340 um (15,934 um2) and the top's L with
corners (0, 0), (608.526, 0), (608.526, 841.860), (498.528, 841.860),
(498.528, 164.430), (0, 164.430), 174,576 um2 (doc/specification.rst, RTL
freeze). The sign-off command's `die_area_um2` figure reads the top's
bounding box, 608.526 x 841.860 um (512,294 um2), not the polygon.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst`), ports and registers (`interface.rst`), slice and top microarchitecture, floorplan and bus plan, budgets, flow, flat timing, verification plan, protocol models, reference model, design review |
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `top/` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | the self-checking top-level testbench (twelve runs), and the scan shift and four-state reset checks (`tb/scan/`) |
| `model/` | Python reference model of the command semantics, and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by level and stage, and the shared Tcl library |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan, scan chains, flow gate, SLVT share, flat timing |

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
    make route-top        # top: detailed route, picture and GDS
    make equiv-slice equiv-top   # each level's final netlist against the RTL
    make scan-slice scan-top xcheck-slice xcheck-top   # scan shift and reset checks
    make flat-timing      # both levels timed flat, with the bus segments
    make model            # Murphi protocol models (outside CI)
    signoff run signoff/eru_slice.toml    # sign-off of a level
