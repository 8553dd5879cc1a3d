Top: clock tree and global route
================================

These runs take the placed database of run 8 of the placement record (+3.3 ps
at SS on ideal clocks), as it was, through the clock tree and global route, on 6 threads, with the
views of the routed slice. Both stages time SS and FF together, each corner
with the slice's own view. Neither stage is closed, so the top was not routed
in detail and there is no final database.

Clock tree
----------

The tree builder reads each slice's ``min_clock_tree_path`` and
``max_clock_tree_path`` from its view (about 200 ps at SS and 128 ps at FF
for the pin's slew) and balanced the slices' flops against the top's
registers. In the first run they still landed early, from 14 to 35 ps at SS and
from 9 to 28 ps at FF. That made the lane selects' paths into slice 3 fail by 69 ps,
and the links' outputs changed before the mean arrival that their hold budget
counts from, so they needed hold buffers (3,375 in all). Each slice clock pin
now gets a buffer of its own, sized by measurement at both corners. The
``alignment.rpt`` of the second run::

    Corner ss: mean arrival of clk 776.9 ps
      g_slice\[0\].u_slice     pin  564.9  slew  23.6  insertion  204.5  flops  769.5  from mean   -7.4
      g_slice\[3\].u_slice     pin  577.6  slew  10.1  insertion  200.6  flops  778.2  from mean   +1.2
      g_slice\[7\].u_slice     pin  575.0  slew  23.6  insertion  204.5  flops  779.6  from mean   +2.6
      port registers: 1502, from -38.2 to +11.1 ps of the mean
    Corner ff: mean arrival of clk 518.8 ps
      port registers: 1502, from -29.6 to +0.7 ps of the mean

Hold buffers fell to 2,669, and the paths into slice 3 came up to -23 ps
(125 endpoints, the lane selects' 500 um to the slice). Every other failing
path then starts at a core port and ends in the hub's port logic::

    Startpoint: cmd1_valid (input port clocked by clk)
    Endpoint: u_hub.g_port[1].u_port.entry_data[71]$_DFFE_PP_
                          827.4  827.4   clock network delay (propagated)
                          345.0 1172.4 v input external delay
         1    0.7   15.2   40.6 1251.2 v hold97449/Y (BUFx4_ASAP7_75t_R)
         1    0.6   15.1   42.2 1463.5 v hold97427/Y (BUFx4_ASAP7_75t_R)
         1    0.8   15.6   41.4 1504.6 v hold97428/Y (BUFx4_ASAP7_75t_R)
         1    0.8   15.6   41.4 1546.0 v hold97429/Y (BUFx4_ASAP7_75t_R)
         1    0.8   11.8   30.9 1576.9 v hold97430/Y (BUFx2_ASAP7_75t_R)
                          719.9 1409.9   clock network delay (propagated)
                                -185.0   slack (VIOLATED)

The cause is the tree's depth. ``clk`` enters on the hub's west edge and
reaches the top of the vertical arm, about 1.4 mm away, through 22 levels: the
registers sit at about 777 ps at SS and 519 ps at FF. The port budgets count
from a reference register, and a path from a port gets no credit for a shared
clock path, so the 5% derates cost it about a tenth of the insertion, 78 ps
of setup at SS and 52 ps of hold at FF. Hold repair then put up to five
buffers in front of each port register's data pin, on paths that also carry
``cmd*_valid`` to the register, and setup fell from -64 ps before repair to
-185 ps after. Clock wires estimated on M7, buffers of x16 and x24 only, a
longer buffer distance, larger clusters and a looser skew bound all left the
insertion between 760 and 910 ps.

The port registers reach from 38 ps before the mean to 11 ps after it at SS,
outside the 30 ps of the clocks check. The SLVT share (26.6%) is within 28%.

Global route
------------

Global routing on M2 to M7 ended far over capacity (five rounds, then the
stage stops). The first run held back 25% of every layer. The last run keeps
95% of M4 and M6, which carry the trunk and reach no cell pin in the
corridors (see below). Tracks lacking by region in the last run, with the use
of each layer's tracks there (``congestion_regions.rpt``)::

    Region        tracks lacking (H V)   use of each layer's tracks (%)
                       H       V      M2    M3    M4    M5    M6    M7
    corridor0      14217       0       8     3   118    11   156   110
    corridor1       4926     261       5     3   116    11   145   104
    corridor2        672      24       3     3   108    10   138   100
    corridor3          6       0       1     1    86     6   120    75
    channel5         619     818      53    42    81    42   100    53
    margin         29004       0     111    74   154    66   152    53
    outer              0   94410      17    87    38    93    58    94

Overflow by layer, as the router totals it over its gcell edges:

.. list-table::
   :header-rows: 1

   * - Layer
     - First run (75% of every layer)
     - Last run (M4 and M6 at 95%)
   * - M2
     - 106,507
     - 102,696
   * - M3
     - 53,545
     - 53,323
   * - M4
     - 205,120
     - 114,766
   * - M5
     - 46,815
     - 47,028
   * - M6
     - 232,532
     - 125,969
   * - M7
     - 108,823
     - 109,854
   * - total
     - 753,342
     - 553,636
   * - tracks lacking, by the congestion report
     - 204,484
     - 173,424

The channels between the near slices have no overflow on any layer, and the
far slices' corridors are within capacity. The overflow lies where wires run
along an arm: the near corridors and the margin above them (horizontal), and
the outer channel east of the far slices (vertical), worst at slice 4's own
pins (1,478% of what detailed routing can fill at 595, 238 um).

At the middle of slice 0, 2,543 nets have pins on both sides, against about
870 trunk bits in the bus plan. Of these, 1,170 run west and are driven by
repair's buffers. Traced back, they start at the near slices' ``ret_data``
pins and the stops' slot registers, and end in ``u_hub.u_return``. Already in
the synthesized netlist, 117, 94, 113 and 124 of the ``ret_data`` pins of
slices 0 to 3 drive the hub's return gates directly, and the far slices'
pins drive the corner station's. Synthesis merges the stops' insert gates
into the hub's and the corner station's logic (as the placement record
found), so every slice's return runs to the hub on wires of its own, not
along the chain of stops. In the vertical arm the same returns go down the
10 um outer channel to the corner station.

Timing on the global routes, whose detours follow the overflow, is
-1,139.8 ps (TNS -853 ns) at SS and -156.7 ps of hold at FF in the last run
(-894.9 ps and -135.8 ps in the first). Repair was not run on them.

Ideas judged at global route
----------------------------

Two changes were judged on global routes of a placed top, with five rounds of
congestion repair and no clock tree. The floorplan one ran from synthesis to
placement in a scratch copy of the flow, with the margin above the near slices
at 20 um in place of 5 and the outer channel at 25 um in place of 10 (die
623.5 x 857.0 um, placed WNS -1.4 ps). The layer one kept 95% of the M4 and M6
tracks for routing in place of 75%, since these layers carry the trunk and
reach no cell pin in the corridors. Overflow by layer, as the router totals it
over its gcell edges:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow's floorplan
     - Margin 20 um, outer channel 25 um
     - Same, M4 and M6 at 5%
   * - M2
     - 130,555
     - 19,800
     - 9,559
   * - M3
     - 80,831
     - 20,558
     - 23,463
   * - M4
     - 202,668
     - 21,092
     - 3,893
   * - M5
     - 75,379
     - 14,108
     - 15,694
   * - M6
     - 243,120
     - 70,483
     - 10,212
   * - M7
     - 169,134
     - 27,193
     - 30,699
   * - total
     - 901,687
     - 173,234
     - 93,520
   * - tracks lacking, by the congestion report
     - 208,333
     - 96,991
     - 74,337
   * - die over 100%
     - 12.3%
     - 3.6%
     - 3.9%

With both, corridor 0 still lacks 2,119 tracks (M6 at 123%), the margin 6,928
and the outer channel 47,188 (M7 at 68% on average, many times its capacity
beside the far slices' own pins). The channels between the near slices, clear
before, now lack 1,568 to 2,771 vertical tracks. Neither change brings the
overflow near zero while the returns run as a star, so the flow keeps the
floorplan of the bus plan. The layer setting is kept: on the flow's
floorplan it took the overflow from 753,342 to 553,636.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice flops from the mean, SS
     - Hold buffers
     - WNS / TNS at SS
     - Hold WNS at FF
     - Cells
   * - placement
     - ideal clocks
     - ``-``
     - ``-``
     - +3.3 / 0
     - ``-``
     - 38,507
   * - tree 1
     - tree over all sinks, slices by their views
     - -35 to -14 ps
     - 3,375
     - -107.0 / -18,126
     - -3.6
     - 42,195
   * - tree 2
     - a sized buffer at each slice clock pin
     - -8 to +4 ps
     - 2,669
     - -185.0 / -27,778
     - -2.2
     - 41,484
   * - global route 1
     - tree 2, five rounds, no repair
     - ``-``
     - ``-``
     - -894.9 / -869,842
     - -135.8
     - 41,484
   * - global route 2
     - tree 2 rebuilt by the final scripts (same figures), M4 and M6 at 95%
     - ``-``
     - ``-``
     - -1,139.8 / -852,850
     - -156.7
     - 41,484

The tree has 263 buffers on ``clk`` and 32 on ``hclk`` (hclk at 124 to
155 ps, all in the hub). The tree's own skew is 21.9 ps by the tree builder,
with 34 ps more foreseen for routing; ``report_clock_skew`` gives 315 ps at SS,
since it counts the slices' clock pins, which lead their flops by about
200 ps.

Open
----

- The tree's insertion has to come down before the port paths can close: a
  spine of large buffers on M6 and M7 from ``clk`` along the margin and up the
  vertical arm, with the tree built below its taps, or a clock entry nearer
  the middle of the L. Hold for the core ports is better added once at the
  port buffer than in front of every register.
- The returns need their chain of stops in the netlist: synthesis must keep
  each stop's insert gates in the stop, or the lanes need a register at each
  stop. A wider margin and outer channel halve the overflow but do not clear
  it (see above); they would be worth taking with that change.
- From the tree on, ``ahb_htrans[0]`` and ``scan_in[48]`` to ``scan_in[51]``
  are reported as unconstrained endpoints (placement listed none). These
  inputs drive nothing in the netlist at either stage. Why the report changed
  with the tree was not found.
- ``route.tcl``, the picture and the GDS merge of the final stage have not
  run, so the final database and its checks file do not exist and
  ``make check-flow-top`` fails on them. ``route.tcl`` stops at once on a
  global route with overflow or with setup at SS below -30 ps; that entry
  check was seen to stop on the last global route.
