Slice clock tree: register-file clocks and command input registers
==================================================================

Run on the placed slice of the first synthesis (30,438 cells, 10,248 flops,
WNS +16.5 ps at placement with the 75% command and return budgets), with the
SS and FF views loaded, 8 threads.

First tree
----------

The tree builder took the eight register-file clock pins (``rclk``, ``wclk``)
as sinks of a tree of their own and clocked them far behind the flops::

    network latency u_response.buffer_q[7][70]$_DFFE_PP_/CLK   119.6 (FF)
    network latency u_banks.g_bank[0].u_regfile.u_macro/rclk   373.4 (SS)
    Found 599 endpoints with hold violations.
    0 | ... | -86.879 | -19209.479 | u_banks.g_bank[0].u_regfile.u_macro/wdata_in[55]
    Inserted 1765 hold buffers.

Hanging the pins straight on the nearest flop's leaf net added 50 fF a macro
to that leaf. The macros' clock then came 140 ps after the earliest register
at FF, which is itself clocked about 25 ps ahead of the flops.

Fix: the pins are taken off ``clk`` before the tree, and each macro gets a
``BUFx12f`` beside its pins, driven from the net above the nearest ungated
leaf. The macros then arrive with the flops (261 against 248 ps at SS), and
hold repair needed 765 buffers.

Command inputs
--------------

The remaining hold misses were all on ``u_command.in_data_q``: the inputs
arrive at 75% of the cycle, so setup leaves them about 50 ps at SS, and their
leaf was 24 ps behind the reference register at FF::

    -7.6   slack (VIOLATED)   u_command.in_data_q[110]$_DFF_P_/D  (hold, FF)
    58 endpoints that miss hold take setup slack, which setup repair has to win back.

Fix: the command input registers get their own leaf buffers, driven from two
levels above their leaf, at most 16 registers each. Hold then needed 617
buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold buffers
     - Hold WNS (FF)
     - Setup WNS (SS)
   * - Stock (macros on the tree)
     - 1,765
     - -6.0 ps
     - +0.2 ps
   * - Macros on their own buffers
     - 765
     - -7.6 ps
     - +0.1 ps
   * - Command registers one level earlier
     - 617
     - -3.8 ps
     - 0.0 ps

Figures are on placement estimates, with ideal routing. The tree has 203
buffers, 14.6 ps of skew by the tree builder, a latency of 222 to 236 ps at SS,
and a largest sink slew of 37.5 ps. The remaining hold misses on the command
inputs were mended by the repair at global route.
