# Hawkesbury-ERU

Hawkesbury-ERU is the E-register remote access unit of a shared-memory node
processor. Four core clusters write commands into 4,096 memory-mapped
E-registers, each 64 bits with a full/empty bit, and the unit turns them into
single-word remote requests on eight network links and fills the registers
from the responses. It is built in ASAP7 at 690 ps as eight copies of one
hardened slice (`eru_slice`) placed in an L around the router tile, and a top
level (`eru_top`) that holds the crossbars, the AHB-Lite register block and
the long buses.

<img src="doc/images/eru_top_place.png" alt="placed top level" width="300"> <img src="doc/images/eru_slice_route.png" alt="routed slice" width="180">

The placed top (left) and the routed slice (right), from the `make check`
runs of commits 8f76c06 (top) and 3938c7f (slice, unchanged since).

**Status: not signed off.** The slice is routed with no router violation,
meets timing at every corner and its drop limit, and passes every sign-off
check but DRC, which finds M4 spacing markers at a register file's pin edge. The top is
placed and meets timing there; its clock tree and global route exist, but it
does not route yet. Every open item stands in `signoff/pending` and in the
table below.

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
| Slice setup at SS, 690 ps | >= 0 | +3.5 ps | sign-off slack, routed slice | met |
| Slice hold at FF / TT | >= 0 | +0.2 / +0.8 ps | sign-off slack, routed slice | met |
| Slice router violations | 0 | 0 | sign-off routing | met |
| Slice DRC | none beyond a stock block's | 28 M4.S.2 markers at a register-file pin edge | sign-off drc | open |
| Slice static IR drop | 1.0% | within 1.0% on both rails | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 67.2% after the ECO (65.0% placed) | floorplan check | met at placement |
| SLVT share | <= 28% | 17.0% (slice), 17.3% (top, placed) | scripts/check_slvt.py | met |
| Top setup at SS | >= 0 | +8.9 ps placed; -75.9 ps after the clock tree | top flow | open |
| Top hold at FF | >= 0 | -51.6 ps after the clock tree | top flow | open |
| Top routing | routed, clean | global route overflows by 211,701 tracks | top flow | open |
| Top channel bands | <= 70% | 87.3% and 80.3% east of slices 1 and 3 | floorplan check | open |
| Flat timing of the bus segments | >= 0 | 43 of 45 segments met, worst -22.7 ps | scripts/flat_timing.tcl | open |
| Top static IR drop | 1.5% | not run | | open |

The bench figures come from commit 20cc877 and every later one. The slice's
come from its second whole sign-off run (runs/slice_signoff_2.rst), on the
layout that `make check` rebuilds at commit 8f76c06, and the top's from that
`make check` run. runs/README.rst holds the table of every run.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst`), ports and registers (`interface.rst`), slice and top microarchitecture, floorplan and bus plan, budgets, flow, flat timing, verification plan, protocol models, reference model, design review |
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `top/` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model of the command semantics, and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by level and stage, and the shared Tcl library |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan, flow gate, SLVT share, flat timing |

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
    make flat-timing      # both levels timed flat, with the bus segments
    make model            # Murphi protocol models (outside CI)
    signoff run signoff/eru_slice.toml    # sign-off of a level
