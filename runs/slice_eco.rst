Slice ECO: hold and setup on the routed database
================================================

The routed slice now goes through an ECO stage (``eco.tcl``), and every stage
from synthesis to the views and the equivalence proof runs through make. This
record covers three netlists of the same day, because the RTL changed twice
while the work went on. All runs used 8 threads.

First ECO
---------

On the 07:24 RTL (30,004 cells after synthesis, a die of 100 x 157.18 um),
detailed routing finished clean, and extraction gave setup -1.0 ps at SS and
hold +0.3 ps at FF. The ECO repaired hold at SS and FF to the 5 ps margin,
then setup, and routed the touched nets again::

    [INFO RSZ-0046] Found 38 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 412 hold buffers.
    ECO: 412 cells added, 1018 nets to route again
    ECO route: 0 violations

That left setup 0.0 ps and hold +0.3 ps in the flow, with 30 command input
registers under the 5 ps margin. A second make from a clean folder gave a
byte-identical placement, and make redid no later stage.

Sign-off's timing (``signoff run --only slack``) of that layout read setup
+2.1 ps at SS but hold -2.0 ps at FF, on 10 command input registers
(``cmd_data[98]`` to ``u_command.in_entry[98]`` the worst). The flow times SS
and FF in one session, and the SDC's ``at_mean_arrival`` then picks one
reference register for both corners, the one nearest to both means.
Sign-off runs one corner a session and picks the register nearest to that
corner's mean, so port paths read a few ps apart.

Command inputs on the newest RTL
--------------------------------

The 07:59 RTL (31,651 cells, 10,104 registers, a die of 100 x 159.34 um) gave
a clock tree with one more level above the leaves. The command input
registers had been moved two levels up, onto leaf buffers of their own, and
that now skipped a loaded ``BUFx16f``: they came 56 ps before the reference
register at SS and still 15 ps after it at FF, since the gated branches that
set the mean slow down more than plain buffers from FF to SS. Three runs from
placement on that netlist:

.. list-table::
   :header-rows: 1

   * - Command input registers
     - Setup WNS (SS), routed / ECO
     - Hold WNS (FF), routed / ECO
     - Router violations
   * - own leaf buffers two levels up, and a second hold pass in the ECO
       that may cost setup
     - -12.3 / -17.4 ps
     - +0.1 / +3.3 ps
     - 108 / 102
   * - on their leaves, as the tree builder left them
     - -3.8 / -3.8 ps
     - -4.4 / -2.5 ps
     - 0 / 0
   * - own leaf buffers beside their leaf (``early_levels`` 1)
     - +2.1 / +1.1 ps
     - +0.3 / +0.3 ps
     - 0 / 0

The first row's violations were shorts with the corridor's M4 obstruction,
where link nets (``nreq_data``) jogged to their M5 pins at the north edge. They
did not come back in the other two runs. The second hold pass was dropped, and
the registers now get lightly loaded leaf buffers of their own beside their
leaf, which clock them a few ps early at both corners. ``in_valid_q``, behind
its reset gate, now joins them.

Last runs
---------

With M6 keeping nothing back in global routing (see ``slice_pin_access``),
a run from a clean folder on the 07:59 RTL gave overflow 0 on every layer,
0 router violations and, after the ECO, setup -2.0 ps at SS on one command
input register and hold +0.5 ps at FF. Sign-off's timing of that layout
(``signoff run --only slack``) read it differently::

    fail hold/func/TT: -0.003131 ns (at least 0), cmd_data[121] to u_command.in_entry[118]$_DFF_P_/D; 2 of 21831 endpoints miss
    fail hold/func/FF: -0.00581 ns (at least 0), cmd_data[121] to u_command.in_entry[118]$_DFF_P_/D; 40 of 21831 endpoints miss
    figures: period_ns=0.69 setup_slack_ns=0.009308 hold_slack_ns=-0.00581

Setup is met there with +9.3 ps (``u_command.in_entry[4]``, -2.0 ps in the
flow). So sign-off reads these port paths about 11 ps slower to fail setup at
SS and 6 ps nearer to failing hold at FF than the flow does. The reference
register that the SDC picks sat within 0.2 ps of each corner's mean in the
flow's session, so the gap is in the two timings of the same clock branch
(capture clock 1.7 ps later in sign-off on the first layout), not in the
reference.

Synthesis then changed (asynchronous reset flops allowed), which gave 31,621
cells. On that netlist the north link pins again left 107 shorts with the
corridor's M4 obstruction, and an M2 obstruction over the corridor now keeps
the link wires straight on M3 and M5 there. The last run, through make from
synthesis's result in 6.1 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route
     - After the ECO
   * - Setup WNS, TNS at SS
     - -10.3, -136.0 ps
     - -9.3, -62.2 ps
     - -7.5, -43.9 ps
   * - Hold WNS at SS, FF
     - +7.2, -17.3 ps
     - +4.1, -13.3 ps
     - +10.6, -13.6 ps
   * - Hold TNS at FF
     - -1,234.7 ps
     - -907.9 ps
     - -945.1 ps
   * - Overflow, router violations
     - 0
     - 0
     - 0

Every failing hold endpoint (106) is a command input register. In this
tree their own leaf buffers come off a net that the tree builder had put
deep in a branch, so they arrive 36 ps after the reference at FF
(152.1 against 116.0 ps), and a hold buffer costs more at SS than the window
holds. The equivalence checker proved the final netlist equal to the RTL
(exit 0, 17 s). Sign-off's timing agrees on the cause::

    fail setup/func/SS: -0.004384 ns (at least 0), cmd_data[69] to u_command.in_entry[69]$_DFF_P_/D; 8 of 21831 endpoints miss
    fail hold/func/FF: -0.014997 ns (at least 0), cmd_data[81] to u_command.in_entry[81]$_DFF_P_/D; 115 of 21831 endpoints miss
    fail hold/func/TT: -0.005647 ns (at least 0), cmd_data[81] to u_command.in_entry[81]$_DFF_P_/D; 48 of 21831 endpoints miss

Open
----

- The clock of the command input registers. Which tap gives them the right
  arrival depends on the shape of the tree, which changes with each netlist:
  two levels up was right for the first trees and 56 ps early at SS on the
  07:59 netlist, one level up was right there and 36 ps late at FF on the
  last. The tap should be chosen by measuring the registers' arrival at both
  corners against the mean after the tree is built.
- The gap between the flow's timing and sign-off's on those port paths (up to
  11 ps at SS and 6 ps at FF). The ECO should hold them to a margin that
  covers it.
- The 5 ps hold margin for flat timing is met by every path inside the slice.
- Sign-off as a whole (``signoff run``) was not run.
