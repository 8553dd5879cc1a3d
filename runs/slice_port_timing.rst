Slice command inputs: clock taps by measurement, pins on M4, power grid
=========================================================================

The command input registers (``u_command.in_entry``, ``in_valid_q``) were the
last timing misses of the slice, at SS for setup and at FF and TT for hold.
Their inputs arrive at 75% of the cycle and may change right after the edge,
both counted from the mean clock arrival. This record covers the change from
a fixed tap to one chosen by measurement, the east pins on M4 alone, and a
denser M5 grid. All runs used 8 threads, through make from synthesis, on the
same RTL (31,621 cells after synthesis).

Cause
-----

On the last netlist the registers' own leaf buffers hung at the far end of a
loaded leaf net (``clknet_leaf_63_clk``, 49 fF). Wire delay is the same at SS
and FF while the tree slows down 1.6 times, so these registers came 6 ps
early at SS and 12 ps late at FF against the mean::

    early_clock_buffer_1/Y (BUFx12f_ASAP7_75t_L)   42.1 ps at SS, 41.9 ps at FF
    u_command.in_entry[102]: setup -5.0 ps (SS), hold +2.0 ps (FF), three hold buffers

The window between the two checks is narrow. The reference register's late
arrival and the capture register's early one each lie about 8% of the
latency from the mean, and a hold buffer costs twice its FF delay at SS.
After the tree the flow's own estimate of what a group keeps for both checks
ranged from -25 to +26 ps (``doc/budgets.rst`` has the sums), which is why a
fixed tap was right on one tree and wrong on the next.

The flow and sign-off also read these paths apart. On the last ECO's layout,
the flow's SPEF in a session of ours read setup -6.4 and hold -14.4 ps, and
sign-off's own SPEF in the same session -4.37 and -15.13 ps, against
sign-off's -4.384 and -14.997. The extraction accounts for 2 ps of setup
(the flow pessimistic) and 0.7 ps of hold. The rest of the gap in the flow's
report came from reading the SDC before the wires, so that the reference
register was picked on a timing without them.

Fix
---

- After the tree, each of the registers' buffers is moved by measurement
  (``place_clock_taps``) to the nearby tree net and size, LVT or RVT, that
  leaves the most setup slack at SS once hold at FF is met, within 20 ps of
  the mean at both corners. RVT buffers won nearly everywhere, since they
  slow down more from FF to SS than the tree does.
- These registers get their own hold pass (``pad_port_holds``), which sizes
  each buffer in front of a data pin by measuring both corners. In the ECO
  the register itself and every buffer between it and its port are sized
  again to balance its two margins, the scan input's hold included. Most of
  the registers end as SLVT flops (107 of 126), which have both a shorter
  setup and a shorter hold time than the RVT ones.
- During repair they carry a clock uncertainty of their own
  (``set_port_margins``): the SDC's, the reference register's offset where it
  makes the flow optimistic, and 3 ps for the extraction, without the 5 ps
  flat-timing margin. Reports use the SDC's values alone.
- The SDC is read again after global routing and after each extraction.
- East pins and the clock are on M4 only, so that a mirrored copy can put all
  of them on the top's tracks.
- M5 straps at 2.7 um, for the static drop beside the register files.

Clock taps of the final run (ps against the mean, SS then FF, from
``4_cts/clock.rpt``)::

    early_clock_buffer_1   clknet_leaf_76_clk BUFx12f_L -> clknet_leaf_103_clk BUFx4f_R   -2.1 -0.0 -> 12.1 2.2
    early_clock_buffer_10  clknet_leaf_79_clk BUFx12f_L -> clknet_leaf_107_clk BUFx4f_R   -6.8 -3.2 -> 14.4 4.6

The first run, with M5 still at 5.4 um, met both checks in the flow after the
ECO, and sign-off's slack group passed all 36 items (setup +0.8 ps, hold
+1.6 ps). The denser grid gave a new placement and tree. On it the flow's
ECO first read setup -5.8 ps at SS (TNS -152.9 ps) with hold to spare on the
same registers. Sizing the buffers of each command input path again gave
-0.5 ps and -1.6 ps in the flow, and sign-off then failed hold at FF on 20
registers by up to 2.4 ps (``cmd_data[43]`` to ``in_entry[43]``, whose path
was already three ``BUFx2`` RVT). No buffer step is that fine, but the
register's own size and threshold are: on ``in_entry[43]`` an ``SDFHx2`` SLVT
gave hold +0.3 ps and setup +14.1 ps, against -1.6 and +5.4 ps for the RVT
flop. With the register sized too, and its scan input's hold counted (the
first try left ``in_entry[122]/SI`` at -2.9 ps), the flow met every check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last run before
     - Final run
   * - Flow, setup WNS at SS after the ECO
     - -7.5 ps (TNS -43.9)
     - +2.7 ps
   * - Flow, hold WNS at FF and SS after the ECO
     - -13.6 ps (TNS -945.1), +10.6 ps
     - +0.5 ps, +2.5 ps
   * - Sign-off setup at SS, func
     - -4.4 ps (8 endpoints)
     - +3.5 ps (TT +44.3, FF +67.0)
   * - Sign-off hold at TT, func and shift
     - -5.6 ps (48 endpoints)
     - +0.8 ps
   * - Sign-off hold at FF, func and shift
     - -15.0 ps (115 endpoints)
     - +0.2 ps (SS +2.0 ps)
   * - ECO cells
     - 
     - 649 (100 on the command inputs), 167 cells sized again
   * - Global route overflow, router violations
     - 0, 0
     - 1 (M3), 0
   * - Cells after the ECO, SLVT
     - 36,216, 14.0%
     - 36,841, 17.0%

Slice pins on the top's tracks (``scripts/check_floorplan_top.py`` on the
top's floorplan made from the final views)::

    PASS  slice pins on track: 0 slice pin places off the top's tracks

The same DEF read with the previous abstract gives 484 places off track.
The equivalence checker proved the final netlist equal to the RTL (exit 0).
Sign-off's slack, electrical, clocks, sdc, constrained and exceptions
groups were run on the final layout::

    PASS  electrical   13 of 13 items passed, 247 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 860 s
    PASS  constrained  19 of 19 items passed, 860 s
    PASS  clocks       10 of 10 items passed, 861 s
    PASS  sdc          20 of 20 items passed, 862 s
    figures: period_ns=0.69 setup_slack_ns=0.003494 hold_slack_ns=0.000165

The other sign-off groups (ir, drc and the rest) were not run on this layout.

Open
----

- Sign-off's static drop was checked on the previous layout only (1.86% on
  VSS, limit 1%). The denser M5 grid was judged by the flow's own analysis
  with the banks alone drawing current.
- The top's floorplan was built from the final views for the pin check
  alone. Its keep-outs, placed later, were not checked.
- The flow's margins on these registers are thin: the last ECO left +0.5 ps
  of hold at FF, and a new netlist can land either side.
