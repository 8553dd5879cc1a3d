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

The top after its route and repair stage (left, run 34 of
runs/top_signoff_3.rst, built by `make signoff` from a clean checkout of
commit 9042b26) and the routed slice (right, from the `make check` run of
commit 3938c7f; the slice's layout is unchanged since).

**Status: release 1.0, the slice signed off and the top not.** Release 1.0
stands on commit 9042b26 (doc/release_notes.rst). `make signoff` rebuilt both
levels from a clean checkout of it and ran the sign-off command whole on
each (runs/top_signoff_3.rst). The slice ended `SIGNOFF PASS eru_slice: 28
passed`, and its release bars passed too (29 checks). The top ended
`SIGNOFF FAIL eru_top: 26 passed; failed: drc; open: ir, slack`. Its drc
check judged no marker and failed only on a pending row that had nothing left
to cover, which is gone since; the top's release bars, run on the same build
after that, pass 28 checks and fail on ir and slack alone. So the top passes every check but two: setup
misses by 111.5 ps at SS (406 endpoints, the corner station's lane select
into slice 7), and the static IR drop is 13.3% against 1.5%. Hold, slew,
routing, lvs and drc are met. Every open item stands in `signoff/pending`
and in the table below. The RTL is frozen (see RTL freeze).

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
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release bars passed, 29 checks | sign-off, make signoff at 9042b26 (fifth whole run) | met |
| Slice setup at SS, 690 ps | >= 0 | +3.5 ps | sign-off slack | met |
| Slice hold at FF / TT | >= 0 | +0.2 / +0.8 ps | sign-off slack | met |
| Slice DRC | none beyond a stock block's | passed | sign-off drc | met |
| Slice static IR drop | 1.0% | within 1.0% on both rails | sign-off ir | met |
| Slice utilization outside the corridor | 63% | 67.2% after the ECO (65.0% placed) | floorplan check | met at placement |
| Die area (goals at RTL freeze) | slice 15,934 um2, top 512,294 um2 (bounding box) | 15,934 and 512,293.7 um2 | sign-off goals with placement, run alone on the slice and on run 21 | met |
| SLVT share | <= 28% | 17.0% (slice), 17.1% (top, run 34); 30.9% on run 20, whose correlated wire estimates were taken back | scripts/check_slvt.py | met |
| Scan chains | <= 2,000 flops a chain | slice 24 of 421; top 48 through 4 slices, 4 of up to 1,560 | scripts/check_scan.py | met |
| Scan shift | every chain | slice 24 chains; top 52 chains, 86,471 scan registers | make scan-slice, scan-top | met |
| No control output unknown after reset | all | slice netlist, top RTL and top netlist | make xcheck-slice, xcheck-top, xcheck-top-netlist | met |
| Equivalence of the final netlists with the RTL | proved | slice; top with its slices as boxes | make equiv-slice, equiv-top | met |
| Top setup at SS | >= 0 | -111.5 ps routed, with sign-off's extraction (run 34; -111.8 ps on run 29, -253.7 ps on run 21); -71.5 ps on the flow's own extraction | sign-off slack, top flow | open |
| Top hold at FF | >= 0 | +1.1 ps with sign-off's extraction (run 34; +1.2 ps on run 29, -0.5 ps at 8 port inputs on run 25); +3.8 ps on the flow's own extraction | sign-off slack, top flow | met |
| Top clock mean arrival at SS | as low as the L allows | 556 ps (run 26; 510 ps on run 25, 777 ps with clk on the west edge) | top flow, alignment report | |
| Top global route | no overflow | 15,414 tracks short of the reserve (run 26; 16,801 on run 25), none short of the real capacity on run 17; trials on the global route alone reach 76 (runs/top_overflow.rst) | top flow | open |
| Top detailed route | clean | no router violation after the repair stage, and sign-off's routing check passes (run 34, and run 29); 8 on run 26, 5,163 on run 17 | top flow, sign-off routing | met |
| Top DRC | none beyond a stock block's | no judged marker on the 1,037 windows that sign-off draws (run 34, with the supply stacks narrowed after routing); 7,657 markers in 16 rules on run 16 | sign-off drc, runs/top_drc.rst | met |
| Top channel bands | <= 70% | 75.5%, 74.2% and 75.0% in the bands east of slices 0 to 2 (run 26, whose placement run 34 keeps), since a repeater on every bit in every band; 36 to 43% on run 19 with repeaters in every second band | floorplan check | open |
| Top sign-off | SIGNOFF PASS | whole run in make signoff (run 34): 26 checks passed, ir and slack open, drc failed only on a stale pending row (no judged marker; the row is gone) | sign-off, runs/top_signoff_3.rst | open |
| Flat timing of the bus segments | >= 0 | 99 of 103 functional segments met on run 34 with the flow's own extraction, worst -71.5 ps at SS (run 29: 99, -71.9 ps); every segment's hold met at FF, one port input into the hub 0.9 ps short; the 10 scan segments met (doc/bus_plan.rst) | scripts/flat_timing.tcl, scripts/check_flat.py | open |
| Top static IR drop | 1.5% | 13.34% (VDD), 13.27% (VSS) in the far channels (run 34, the grid that the flow builds, with its stacks narrowed for drc; 12.53% on run 29); the third grid reads 1.29% and 1.24% at sign-off (run 30), but leaves 449 M7 spacing markers in the trunk's band and 67 ps of setup, so it is kept as a patch (runs/top_power.rst) | sign-off ir | open |
| Top recovery and removal | >= 0 | met at SS, TT and FF in both modes (run 34); -67.4 ps into the far stops on run 17, with two cycles for their release | sign-off slack | met |
| Top ports | a buffer at every port | every port (run 34, and since run 18) | sign-off electrical | met |
| Top slew at SS | <= 320 ps | no pin over, worst 288 ps (run 34, whose repair stage routes again every net that reads over 256 ps); 5 pins over on run 29, worst 449 ps | sign-off electrical | met |

The bench figures come from commit 20cc877 and every later one. Every
sign-off figure of both levels, and the top's flow figures, come from the
`make signoff` run on a clean checkout of commit 9042b26 (run 34 of the top,
runs/top_signoff_3.rst), unless a cell names another run. Run 34 keeps run
26's placement, clock tree and route byte for byte, so the clock mean
arrival, global route and band density are run 26's. Flat timing and the
generated bus plan come from run 34 with the flow's own extraction. The
sign-off's `die_area_um2` figure reads the top's bounding box (512,294 um2),
not the L's 174,576 um2. runs/README.rst holds the table of every run, and
runs/signoff.csv the figures of both levels that `make signoff` recorded.

`make signoff` rebuilds both levels, runs the sign-off command whole on each
(the slice's run beside the top's flow) and then the project's own checks,
with one line a level. On 9042b26 it took 2 hours 11 minutes and ended:

    eru_slice: SIGNOFF PASS eru_slice: 28 passed; ...; steps 8 passed, 0 failed
    eru_top: SIGNOFF FAIL eru_top (not signed off): 26 passed; failed: drc; open: ir, slack; ...; steps 8 passed, 4 failed

The top's four failing steps are its sign-off run (above), the band density,
the flat-timing segments and the IR split of both levels, all open items
below. `make release` then runs the release bars on each level.

## Open work

- Top setup with sign-off's extraction: -111.5 ps at SS on run 34 (-71.5 ps
  on the flow's own extraction). The worst paths are the corner station's
  lane select into slice 7 (four channels, 835 um, 256 ps in repeaters) and
  stop 6's return station into the corner station through the insert logic of
  stops 5 and 4. Sign-off's extraction puts each wire segment's coupling
  capacitance on the segment's far node; shared between both ends, its SPEF
  times the top at -93.9 ps instead of -111.1 ps (run 26), so about 17 ps of
  the gap lies there. Launching the last far slices' selects from higher up
  the arm (run 27) and timing the final repair with sign-off's wire delays
  (run 28) missed hold and were not kept. A new grid (runs 30 and 31) gave a
  new placement each time and lost 62 to 67 ps.
- The top's static drop: 13.3% on the grid that the flow builds, up from
  12.5% once its stacks were narrowed for drc. A third grid, sized from a
  count of the band's free tracks, meets the limit at sign-off on run 30
  (1.29% and 1.24%) and routes with no router violation. Sign-off's routing
  check still finds 449 M7 markers between its feed jogs and the lanes in the
  trunk's band, and its setup after the repair stage is 67 ps worse, which
  run 31 suggests is the spread of a new placement rather than the grid
  itself. It is kept as a patch (runs/top_power.rst).
- The bands east of slices 0 to 2 are about 75% full against 70%, since a
  repeater on every lane and return bit in every band keeps the trunk's
  stretches short.
- The global route is 15,414 tracks short of its reserve, though none short
  of the real capacity on run 17 (runs/top_overflow.rst), and the detailed
  route is clean.
- Flat hold: the hub's `cmd_ready` of port 1 misses by 0.9 ps from the
  `cmd1_valid` port, timed against an input delay whose reference lies inside
  slice 4. Sign-off, which times the slices by their views, reads +1.1 ps.
- The top's release bars, run on run 34 at commit 891f720, fail on slack and
  ir alone: 28 checks passed, drc and record among them (doc/release_notes.rst).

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
