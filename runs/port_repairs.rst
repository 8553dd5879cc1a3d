Both levels after the port repairs (slice's sixth whole run, top runs 35 to 35d)
================================================================================

Three defects at the unit's ports were repaired in the RTL: a slice's request
credit count that wrapped at 256, the AHB-Lite block's status synchronizers
that a fabric reset cleared, and a command-port ready that a fabric reset
cleared between clk edges. The testbench then found a fourth, a table write's
address cleared by a fabric reset while the core domain could still apply the
write (commits 81c824f and 67487a0). The first reaches the slice and the rest
the top, so both levels were laid out again from synthesis on this machine,
on 8 threads, with the files of commit 2ee868c, and signed off whole.

The slice
---------

The credit repair adds a few gates to the request queue. Its first flow ended
with hold at FF 2.1 ps short on the flow's extraction, and sign-off's slack
check read the same miss:

.. code-block:: text

   fail hold/func/FF: -0.001643 ns (at least 0), u_command.in_entry[85]$_DFF_P_/QN to u_command.in_entry[45]$_DFF_P_/SI

The ECO's sizing of the command input paths had made ``in_entry[85]`` faster,
which shortens the scan path that it drives, and weighed only the hold of the
flop's own scan input. A plain hold repair after the sizing met hold (+1.2 ps)
but buffered the port paths that the sizing had balanced and left setup at
-5.3 ps. Commit 2ee868c weighs the hold of every scan input in the flop's
fanout in the sizing instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of the fifth whole sign-off (9042b26)
     - Sixth whole sign-off (2ee868c)
   * - Flow, setup at SS / hold at FF
     -
     - +2.8 / +1.4 ps
   * - Sign-off, setup at SS
     - +3.5 ps
     - +4.3 ps
   * - Sign-off, hold at FF / TT
     - +0.2 / +0.8 ps
     - +1.3 / +4.1 ps
   * - Cells at synthesis, after the ECO
     - 31,617
     - 31,544, 36,413 (SLVT 15.2%)
   * - Power
     - 49.3 mW
     - 49.5 mW

The whole run on 4 cores, with ``--record``, on the testbench of commit
9e9abdd, took 22 minutes and ended:

.. code-block:: text

   SIGNOFF PASS eru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its drc check ran the deck on 36 of the die's 160 windows and judged no
marker. An earlier whole run on the same layout, with the testbench of commit
a48b4ed and its fifteen bench runs, passed every check but design, which
allows twelve runs (``bench/runs: 15 runs (at most 12)``). The three new runs
were then folded into ``core_reset`` and ``fabric_reset``. The whole run on
that testbench (commit e72b743) passed all 28 checks too, but its mutant check
caught 29 of 30: mutant 19, bit 18 of the data that a PUT's acknowledgement
hands to the second LOAD waiting on it, survived. Commit 9e9abdd answers it
with LOADs behind PUTs of every bit pattern in the ``errors`` run, and the
run above, on that testbench, caught all 30 and all 20 of the control draw. The slice's project checks (floorplan, scan chains, SLVT,
flow gate, scan shift, the reset checks of its netlist and RTL, and the
equivalence of its final netlist) passed on the same build.

The top: run 35
---------------

Run 35 is the top from synthesis on the new slice views, with the files of
commit 2ee868c. Placement and the tree came out close to run 26, whose
placement, tree and route run 34 kept:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
     - Run 35
   * - Placement, setup on placement estimates
     - +41.1 ps
     - +22.5 ps
   * - Clock tree, setup at SS / hold at FF
     - -44.6 ps / met
     - -42.9 / -4.4 ps
   * - Global route, setup at SS / hold at FF
     - -152.3 / -28.3 ps
     - -160.6 / -22.2 ps
   * - Global route, tracks short of the reserve
     - 15,414
     - 16,529
   * - Detailed route, router violations after two calls
     - 
     - 48
   * - Repair stage, routed layout as the repair read it
     - -88.8 ps, hold -17.7 ps
     - -115.7 ps, hold -20.1 ps

The repair on extracted wires then undid all five of its rounds, each for
the violations that its own route brought:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -115.745, total -22094.750, hold slack -20.103, pins at or over limits 6.
   [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met: setup slack -115.745, ...; violations of design rules, antennas, connections 22 0 4.
   [INFO RCX-0912] Round 5 undone: it brought violations, or lost a check that was met: setup slack -115.763, ...; violations of design rules, antennas, connections 10 0 4.

On run 26 its second round was kept and mended hold. On run 35 hold stayed
at -20.1 ps at FF, at 198 link outputs of the slices (``nreq_data`` of slice
1 first), which no earlier stage may buffer. The stage also ended with three
M3 shorts that its repair of the last violations never took off:

.. code-block:: text

   violation type: Short
   	srcs: net:_01792_ net:_01794_
   	bbox = (159.5880, 107.1310) - (159.6060, 107.3930) on Layer M3

They lay 10 to 28 nm inside the east edges of slices 0, 2 and 3, between the
nets of the ``ret_data[60]`` and ``ret_data[62]`` pins, where the slice's
abstract leaves M2 and M3 open. With the shorts the flow's extraction
refused the layout, so run 35's own final figures are placement estimates.

Probes on run 35's final database, each in a session of its own:

- Hold at FF on the flow's extraction of the routed database: 198 endpoints
  under 0 ps, all ports; 658 under 10 ps; 4,885 under 25 ps, the margin of
  the repair's rounds.
- Rerouting every net whose wires come within 1.5 um of a short (463 nets)
  took the three shorts to one, in slice 2's edge. A second probe, first the
  nets at the violations and then those within 1.5 um, ended at two.

Runs 35c and 35d
----------------

Both are run 35's routed database (``5_route``) through a changed repair
stage, on 8 threads. Run 35c repaired hold after the rounds and widened the
rerouting of the last violations. It was stopped in its fourth round of
that rerouting, at one violation, once run 35d had shown the keep-outs.
Run 35d is commit 37009f8's stage: a violation on M2 or M3 inside a slice's
outline gets a blockage on both layers around it (six in all), a round that
takes no violation off is followed by one that reroutes the nets within
1.5, 3 or 5 um, and hold is repaired to a 10 ps margin after the rounds.

.. code-block:: text

   Repair round 1: 53 nets routed again, 2 violations
   Repair round 2: 2 nets routed again, 0 violations
   [INFO RCX-0912] Round 5 undone: it brought violations, or lost a check that was met: setup slack -117.834, ...; violations of design rules, antennas, connections 8 0 0.
   Scan enable repair: 130 cells added
   [INFO RSZ-0046] Found 416 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7105 hold buffers.
   Hold repair after the rounds: 7105 cells added
   Slew reroute: 1 nets over 256 ps
   Repair round 1: 19 nets routed again, 0 violations
   After timing repair: 0 violations
   Supply stacks: 8836 vias narrowed in 15 kinds, 2042 fills trimmed

The rounds on extracted wires were undone again, all five. The hold repair
after them took 416 endpoints to +8.5 ps at FF with 7,105 buffers (0.4% of
the area), about 17 an endpoint. Why it took so many an endpoint was not
looked into.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - Run 34
     - Run 35d
   * - Router violations after the repair stage
     - 0
     - 0
   * - Setup at SS
     - -71.5 ps, TNS -4,389 ps
     - -128.7 ps, TNS -12,332 ps
   * - Hold at FF
     - +3.8 ps
     - +7.9 ps
   * - Cells, SLVT
     - 44,648, 17.1%
     - 50,758, 15.2%

The worst setup path is the corner station's lane select into slice 7's
command pins, as before. The next are the hub's port inputs from
``cmd1_valid`` (-47.8 ps), whose paths hold buffers of the tree and
global-route stages lengthen, and the returns into the corner station and
the hub (-44 ps). On run 26 the kept rounds of the repair had won back
about 17 ps after routing; here none was kept. The top flow's gate passes
with the setup row in ``signoff/pending``.

Sign-off of run 35d
-------------------

The top's whole run on run 35d's build, on 8 cores with ``--record`` (commit
76b0e46; the CI trial's flow ran beside it), took 48 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN eru_top (not signed off): 27 passed; open: ir, slack;
   not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   OPEN  slack        44 of 48 items passed, 720 s
           fail setup/func/SS: -0.18247 ns (at least 0), u_corner.lane_select_out[15]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[103]; 530 of 15470 endpoints miss, by 25 ns in all
           fail setup/func/TT: -0.021205 ns (at least 0), u_corner.lane_select_out[15]$_DFF_P_/QN to g_slice[7].u_slice/cmd_data[103]; 29 of 15470 endpoints miss, by 0.3025 ns in all
           fail hold/func/FF: -0.000481 ns (at least 0), cmd1_valid to u_hub.g_port[1].u_port.cmd_ready$_DFF_PP0_/D; 1 of 15431 endpoints miss, by 0.000481 ns in all
   OPEN  ir           0 of 2 items passed, 1198 s
           fail drop/VDD: 13.754 % (at most 1.5), 96.3 mV at input1145 (501.471, 510.03)
           fail drop/VSS: 13.882 % (at most 1.5), 97.2 mV at input1156 (499.689, 507.6)
   PASS  drc          3 of 3 items passed, 2886 s
           note: the deck ran on 1037 of the die's 5185 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Check
     - Run 34
     - Run 35d
   * - slack, setup at SS
     - -111.5 ps, 406 endpoints
     - -182.5 ps, 530 of 15,470 endpoints, 25 ns in all (open)
   * - slack, hold at FF
     - +1.1 ps
     - -0.5 ps at one endpoint (open, under the slack row)
   * - electrical, worst slew
     - 288 ps
     - 317 ps against 320
   * - ir, static drop
     - 13.34%, 13.27%
     - 13.75%, 13.88% (open)
   * - drc
     - no judged marker
     - no judged marker
   * - power
     - 429.0 mW
     - 430.6 mW on the workload
   * - mutants, all and control
     - passed
     - 100%, 100%

Every other check passed: lock, design, bench, coverage, gatesim, size,
equiv, rtl, structure, crossings (with the ports' crossing entry naming
``rst_n`` alone), placement, macros, grid, routing, lvs, corners, parasitics,
sdc, constrained, exceptions, clocks, power, levels and goals.

Project checks
--------------

Run on the same build:

.. code-block:: text

   eru_slice: floorplan, scan chains, SLVT, flow gate, scan shift, reset checks (netlist and RTL), equivalence: all passed
   eru_top: scan chains, SLVT, flow gate, scan shift (52 chains, 87,543 scan registers), reset checks (RTL and netlist),
            port clocks, equivalence: passed
   eru_top: FAIL floorplan-top    band density east of slices 0 to 2: 75.1%, 74.0%, 74.8%
   eru_top: FAIL flat-segments    220 of 226 segment checks met:
       corner station to slice 7 commands -128.7 ps, slice 3 returns to hub -43.2 ps,
       corner station to slice 6 commands -32.7 ps, slice 5 returns to corner station -20.2 ps,
       stop 6 station returns to corner station -20.0 ps, slice 7 returns to stop 6 station -2.6 ps
   eru_top: FAIL ir-split         slice 0.478% + top 13.754% = 14.232% (at most 2.5%) on VDD, 14.369% on VSS

The top's scan check failed first on 64 flops that scan should hold: the
error synchronizers of the AHB-Lite block, which have no clear since the port
repairs and which the scan swap leaves out. Commit a7e8df2 lets the check take
synchronizer stages by name; it still fails on a copy of the DEF with one
ordinary flop left unswapped. Flat timing gives setup -128.7 ps (TNS
-12,071 ps) at SS and hold -1.3 ps at FF at the hub's port 1, and the bus plan
and the budgets' slack were regenerated from it.

A run of the port-clock target with a thread count other than the flow's
rebuilt the slice and the top's tree and global route in this build before it
was stopped, since the stages' stamps hold the thread count. Those stages were
restored from copies of the same build taken before, and the make targets then
found every stage up to date. The slice's sign-off runs had ended before it.
The top's reads the final databases, the slice's views and the slice's GDS;
the stray run did not reach those, but the restore swapped the slice's GDS
for the copy from which run 35d's GDS was merged, which differs from it only
in the library's date in its header.
