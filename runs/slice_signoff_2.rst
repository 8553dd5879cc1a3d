Slice: second whole sign-off run
================================

The slice of the port-timing run (runs/slice_port_timing.rst), which
``make check`` rebuilds byte for byte at commit 8f76c06, went through every
check of ``signoff run signoff/eru_slice.toml --record``. It took 55 minutes
on 4 cores beside other work and ended ``SIGNOFF FAIL eru_slice: 26 passed;
failed: drc``. Against the first run, slack, structure and IR drop now pass,
and its figures are the first row of runs/signoff.csv.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm'
                      at (8.88, 52.28) in eru_slice ... ; stock blocks have none

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - Setup at SS, hold at FF
     - -4.4 ps, -15.0 ps
     - met at SS, TT and FF in both modes
   * - Static drop, VSS
     - 1.86%
     - within 1.0%
   * - M4.S.2 markers in the sampled windows
     - 62, at x = 28.9 um
     - 28, at x = 8.9 um
   * - Structure
     - ret_status[1] and 20 unread inputs
     - listed under ``[[allow]]``

The timing fix is the measured clock taps and hold pads on the command
inputs, and the drop fell once the M5 straps went to half pitch. The M4
spacing markers moved from the east bank column's pin edge to the west
column's, and the deck samples 36 of 160 windows, so both edges likely carry
them. The register file has no layout, so the GDS merge draws its LEF, whose
M4 pins end 24 nm from its own M4 supply bars. The router, which works from
the same LEF, reports no violation there. Which shapes the deck pairs has not
been examined yet, so the item stays open.
