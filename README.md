# Hawkesbury-ERU

Hawkesbury-ERU is the E-register remote access unit of a shared-memory node
processor. Four core clusters write commands into 4,096 memory-mapped
E-registers, each 64 bits with a full/empty bit; the unit turns them into
single-word remote requests on eight network links and fills the registers
from the responses. It is built in ASAP7 at 690 ps as eight copies of one
hardened slice (`eru_slice`) placed in an L around the router tile, and a top
level (`eru_top`) that holds the crossbars, the AHB-Lite register block and
the long buses.

![placed top level](doc/images/eru_top_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size on their floorplans; the slice is also routed. The open items are listed
below and in `signoff/pending`.

## Targets and results

Figures come from commit `PENDING` (see runs/README.rst for each run).

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 690 ps | see runs | open |
| VGETs accepted per cycle | >= 1.0 | 1.000 | met (bench) |
| Requests per slice per cycle | >= 1.0 | 1.000 | met (bench) |
| Responses per slice per cycle | >= 1.0 | 1.000 | met (bench) |
| LOAD latency, command to return | <= 10 cycles | 9 | met (bench) |
| Fill latency, response to return | <= 7 cycles | 6 | met (bench) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`specification.rst`), ports and registers (`interface.rst`), slice and top microarchitecture, floorplan and bus plan, budgets, flow, verification plan, protocol models, design review |
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `top/` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model of the command semantics, and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by level and stage, and the shared Tcl library |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan, flow gate, SLVT share) |

## Building and testing

The project needs the tools listed in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3 with pytest, and the installed `signoff` command, which is
the project's sign-off.

    make bench            # the testbench, every run, in Verilator
    make place-slice      # slice: synthesis, floorplan, power grid, placement
    make place-top        # top: slice views, synthesis, floorplan, placement
    make model            # Murphi protocol models (outside CI)
    make check            # the CI checks; this is the test command

`build/` holds every result and is rebuilt by make from committed files.
