Slice: first whole sign-off run
===============================

The routed slice of the last make run (RTL of commit ``344bc34``, 31,617
synthesized cells, ECO with 335 hold buffers) went through every check of
``signoff run signoff/eru_slice.toml``. It took 44 minutes on 4 cores beside
other work. 23 checks passed, 6 had nothing to judge, and 5 failed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  crossings    2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    constant_output: ret_status[1]; unread_input: cmd_data[112] ... (20)
   FAIL  ir           drop/VSS: 1.8619 % (at most 1), 13 mV at macro_clock_buffer_2 (26.298, 32.4)
   FAIL  drc          rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (28.95, 49.55) ...
   FAIL  slack        setup/func/SS: -0.004384 ns, cmd_data[69] to u_command.in_entry[69]; 8 endpoints
                      hold/func/FF: -0.014997 ns, cmd_data[81] to u_command.in_entry[81]; 115 endpoints
   ERROR record       runs/signoff.csv has no row for eru_slice

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 100 x 159.34 um, 98.9 x 118.3 um
   * - Placed cells, cell area
     - 36,216, 6,605 um2
   * - Utilization (cells, taps and macros over the core)
     - 66.6%
   * - Clock latency, skew, slew
     - 204 ps, 28 ps, 26.7 ps
   * - Power at the workload (macros 36.5 mW)
     - 49.1 mW
   * - Coverage, lines and branches
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 100%, 100%

Causes and what follows:

- The structure failures are ports that the slice does not need: the slice
  field of ``ereg``, the response's source node, ``test_mode``, and the
  status code that only the hub returns. They are listed under ``[[allow]]``
  with their reasons.
- The VSS drop peaks at ``macro_clock_buffer_2`` (26.3, 32.4 um), in the
  channel between the two bank columns. The grid there has not been examined
  yet.
- The M4 spacing markers sit at x = 28.9 um, on the pin edge of banks 2 and
  3, where the router's checker found nothing. The cause has not been
  examined yet.
- The slack misses are the command input registers, as in the flow (see
  slice_eco). The shift mode fails on the same paths.
- ``runs/signoff.csv`` gets its first row from a run with ``--record`` once
  these are mended.
