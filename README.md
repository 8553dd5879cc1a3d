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

The top after its route and repair stage (left, run 29 of runs/top_trunk.rst,
`make route-top` at commit ec9d090) and the routed slice (right, from the
`make check` run of commit 3938c7f; the slice's layout is unchanged since).

**Status: not signed off.** The slice is signed off: its fourth whole
sign-off run, on the frozen RTL, ended `SIGNOFF PASS eru_slice: 27 passed`
(runs/slice_signoff_4.rst). The top reaches GDS with no router violation,
and sign-off's routing, lvs, parasitics and clocks checks pass on it (run 29).
With sign-off's extraction its setup misses by 111.8 ps at SS (406
endpoints, the corner station's lane select into slice 7), while hold at FF
is met (+1.2 ps) and 5 trunk-repeater pins are over the slew limit. The
static IR drop is 12.5% on the grid that the flow builds; a third grid meets
the limit at sign-off (1.29%, run 30) but is not in the flow yet, for M7
spacing markers at its feeds and a setup loss (runs/top_power.rst). Sign-off's drc check has not been run whole on the top
since run 16 (a run on run 26 was stopped after a fifth of its windows, which
show four classes of the supply stacks, runs/top_drc.rst), and no whole top sign-off run has been made since then: the
checks were run alone. Every
open item stands in `signoff/pending` and in the table below. The RTL is
frozen (see RTL freeze).

## Targets and results

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| VGETs accepted per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| Requests per slice per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| Responses per slice per cycle | >= 1.0 | 1.000 | bench, workload run | met |
| LOAD latency, command to return | <= 10 cycles | 10 (8 on slices 0 to 3) | bench, latency run | met |
| Fill latency, response to return | <= 7 cycles | 7 (5 on slices 0 to 3) | bench, latency run | met |
| Coverage, lines and branches | 90% | 100%, 99.6% | sign-off, slice | met |
| Mutants caught, all and control | 26/30, 14/20 | 100%, 100% (slice); passed (top) | sign-off | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off, fourth whole run (frozen RTL) | met |
| Slice setup at SS, 690 ps | >= 0 | +3.5 ps | sign-off slack | met |
| Slice hold at FF / TT | >= 0 | +0.2 / +0.8 ps | sign-off slack | met |
| Slice DRC | none beyond a stock block's | passed | sign-off drc | met |
| Slice static IR drop | 1.0% | within 1.0% on both rails | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 67.2% after the ECO (65.0% placed) | floorplan check | met at placement |
| Die area (goals at RTL freeze) | slice 15,934 um2, top 512,294 um2 (bounding box) | 15,934 and 512,293.7 um2 | sign-off goals with placement, run alone on the slice and on run 21 | met |
| SLVT share | <= 28% | 17.0% (slice), 17.1% (top, run 29); 30.9% on run 20, whose correlated wire estimates were taken back | scripts/check_slvt.py | met |
| Scan chains | <= 2,000 flops a chain | slice 24 of 421; top 48 through 4 slices, 4 of up to 1,560 | scripts/check_scan.py | met |
| Scan shift | every chain | slice 24 chains; top 52 chains, 86,471 scan registers | make scan-slice, scan-top | met |
| No control output unknown after reset | all | slice netlist, top RTL and top netlist | make xcheck-slice, xcheck-top, xcheck-top-netlist | met |
| Equivalence of the final netlists with the RTL | proved | slice; top with its slices as boxes | make equiv-slice, equiv-top | met |
| Top setup at SS | >= 0 | -111.8 ps routed, with sign-off's extraction (run 29; -111.1 ps on run 26, -253.7 ps on run 21); -71.9 ps on the flow's own extraction (run 29) | sign-off slack, top flow | open |
| Top hold at FF | >= 0 | +1.2 ps with sign-off's extraction (run 29; +2.5 ps on run 26, -0.5 ps at 8 port inputs on run 25); +3.9 ps on the flow's own extraction | sign-off slack, top flow | met |
| Top clock mean arrival at SS | as low as the L allows | 556 ps (run 26; 510 ps on run 25, 777 ps with clk on the west edge) | top flow, alignment report | |
| Top global route | no overflow | 15,414 tracks short of the reserve (run 26; 16,801 on run 25), none short of the real capacity on run 17; trials on the global route alone reach 76 (runs/top_overflow.rst) | top flow | open |
| Top detailed route | clean | no router violation after the repair stage, and sign-off's routing check passes (run 29); 8 on run 26, 5,163 on run 17 | top flow, sign-off routing | met |
| Top channel bands | <= 70% | 75.5%, 74.2% and 75.0% in the bands east of slices 0 to 2 (run 26), since a repeater on every bit in every band; 36 to 43% on run 19 with repeaters in every second band | floorplan check | open |
| Top sign-off | SIGNOFF PASS | checks run alone on run 29: parasitics, lvs, clocks and routing pass; slack, electrical and ir open; drc last run whole on run 16 (7,657 markers in 16 rules), and on 209 windows of run 26 (four classes of the supply stacks, runs/top_drc.rst); last whole run on run 16 (runs/top_signoff_2.rst) | sign-off, runs/top_trunk.rst | open |
| Flat timing of the bus segments | >= 0 | 99 of 103 functional segments met on run 29 with the flow's own extraction, worst -71.9 ps at SS (run 26: 99, -72.2 ps); every segment's hold met at FF, one port input into the hub 1.3 ps short; the 10 scan segments met (doc/bus_plan.rst) | scripts/flat_timing.tcl, scripts/check_flat.py | open |
| Top static IR drop | 1.5% | 12.53% (VDD), 12.51% (VSS) in the far channels (run 29, the grid that the flow builds); the third grid reads 1.29% and 1.24% at sign-off (run 30), but leaves 449 M7 spacing markers in the trunk's band and 67 ps of setup, so it is kept as a patch (runs/top_power.rst) | sign-off ir | open |
| Top recovery and removal | >= 0 | met at SS, TT and FF in both modes (run 29); -67.4 ps into the far stops on run 17, with two cycles for their release | sign-off slack | met |
| Top ports | a buffer at every port | every port (run 29, and since run 18) | sign-off electrical | met |
| Top slew at SS | <= 320 ps | 5 pins over, all trunk repeaters of the vertical arm, worst 449 ps (run 29); 10 on run 26, 1,173 on run 25, most of them scan enables | sign-off electrical | open |

The bench figures come from commit 20cc877 and every later one. The slice's
come from its fourth whole sign-off run, on the frozen RTL and the layout
that `make check` rebuilds at commit cac9b52. The top's flow figures come
from run 29 of runs/top_trunk.rst (commit ec9d090, which `make check`
rebuilds; run 29 is run 26's route through that commit's repair stage), and
its sign-off figures from the checks run alone on run 29. Flat timing and the
generated bus plan come from run 29 with the flow's own extraction. The
clock mean arrival, global route and band density are run 26's, which run 29
keeps. The sign-off's `die_area_um2` figure reads
the top's bounding box (512,294 um2), not the L's 174,576 um2.
runs/README.rst holds the table of every run.

`make signoff` rebuilds both levels, runs the sign-off command whole on each
and then the project's own checks, with one line a level. It has not yet
been run in full: a whole top run takes about two hours and was not started
on a top that still misses its timing, slew and IR limits. The checks it runs
were run one by one on the layouts named above.

## Open work

- Top setup with sign-off's extraction: -111.8 ps at SS on run 29 (-71.9 ps
  on the flow's own extraction). The worst paths are the corner station's
  lane select into slice 7 (four channels, 835 um, 256 ps in repeaters) and
  stop 6's return station into the corner station through the insert logic of
  stops 5 and 4. Sign-off's extraction puts each wire segment's coupling
  capacitance on the segment's far node; shared between both ends, its SPEF
  times the top at -93.9 ps instead of -111.1 ps (run 26), so about 17 ps of
  the gap lies there. Launching the last far slices' selects from higher up
  the arm (run 27) and timing the final repair with sign-off's wire delays
  (run 28) missed hold and were not kept.
- The top's static drop: 12.5% on the grid that the flow builds. A third grid,
  sized from a count of the band's free tracks (stacks of four close rows, both
  nets' stacks of a feed height together, narrow straps inside the link-pin
  clusters), meets the limit at sign-off on run 30 (1.29% and 1.24%) and routes
  with no router violation. Sign-off's routing check still finds 449 M7 markers
  between its feed jogs and the lanes in the trunk's band, and its setup after
  the repair stage is 67 ps worse (-138.5 ps on the flow's extraction), lost in
  the vertical arm's stretches for a reason not yet traced. It is kept as a
  patch (runs/top_power.rst).
- The bands east of slices 0 to 2 are about 75% full against 70%, since a
  repeater on every lane and return bit in every band keeps the trunk's
  stretches short.
- The global route is 15,414 tracks short of its reserve, though none short
  of the real capacity on run 17 (runs/top_overflow.rst), and the detailed
  route is clean (run 29).
- Slew: 5 pins over the limit on run 29, each the input of a vertical-arm
  repeater whose 169 um stretch runs beside other lanes its whole length, so
  that most of its capacitance is coupling. No row lies between the channels
  for a buffer, and a reroute with three times the spacing left M7 shorts.
- DRC: the top was last judged whole on run 16. A drc run on run 26 was
  stopped after 209 of its 1,037 windows, for time. In those windows the
  markers that hold against the whole GDS are four classes of the top's own
  supply stacks: pads wider than M4.W.2 and M6.W.2 allow on the M3 to M8
  stacks, and wide V6 cuts 34 nm apart (V6.S.1-2-3, M7.W.2) on the stacks
  from M9 into the slices. The fixes (fewer rows and columns of cuts, the
  small V6 cut) are proposed in runs/top_drc.rst and not built, since they
  raise each stack's resistance on a grid that already misses its drop.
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
    make model            # Murphi protocol models (outside CI)
    signoff run signoff/eru_slice.toml    # sign-off of a level
