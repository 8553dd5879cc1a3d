Top: first whole sign-off run
=============================

The first routed top (run 8, commit 0df8237, runs/top_first_route.rst) went
through every check of ``signoff run signoff/eru_top.toml -j 6 --record``,
on the slice of the third slice run. The layout has 184,858 router
violations, so its layout and timing checks were expected to fail; the run
was made to see every check once and to find what the layout does not
explain. Its checks up to routing took 67 minutes on 6 cores beside other
work.

.. code-block:: text

   PASS  lock, design, size, bench, equiv, rtl, coverage, placement, grid,
         macros, mutants, corners, power, exceptions, constrained, sdc
   FAIL  structure    fail unread_input: ahb_htrans[0]
   FAIL  crossings    fail unlisted/func: 1063 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 24: Assertion failed in eru_tb.dut.u_g_slice[1].u_slice.u_return.a_queue_overflow
   FAIL  lvs          fail gds/cells: g_slice[4].u_slice (eru_slice) is not at its place in the GDS, ...
   FAIL  parasitics   130 of 45973 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   slew/func/SS: 3295 pins over; worst trunk_repeater9462/A 0.7688 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.34318 ns, u_corner.return_word_out[6] to u_hub.u_return.ret_data[6];
                      2367 of 13408 endpoints miss; hold/func/FF: -0.034967 ns, 335 endpoints
   FAIL  clocks       port_skew/func/SS/clk: 0.035019 ns (at most 0.0345), 1 of 1386 port registers over
   FAIL  ir           drop/VDD: 16.805 % (at most 1.5), 118 mV at trunk_repeater9201 (278.208, 142.83)
   FAIL  routing      3 of 44: 130 signal nets open, and the router's own rule classes

Findings and fixes
------------------

Four failures were not the route's, and each got a fix at its cause:

- structure: the AHB-Lite slave treats NONSEQ and SEQ alike and never reads
  ``HTRANS[0]``. The interface specification now says so, and the
  configuration allows the unread input with that reason.
- crossings: the top's configuration listed no crossing. It now lists the
  handshake synchronizers, the data they qualify, the resets and the
  test-mode bypass. Listing them showed a real fault: the copier and the port
  gate sampled the fabric reset synchronizer's output, which falls with
  ``hresetn`` without regard to ``clk``. The hub now takes that level through a
  second synchronizer (commit d73c5ef); only the ports' immediate clear of
  ``cmdN_ready`` uses it directly, and that entry is listed as ``other`` with
  its reason.
- gatesim: in this simulation the top is the netlist and the slices are RTL,
  so the slices' registers start at drawn values, and their assertions read
  a reset register without a reset of its own, live at the first edge. The
  slices' assertions now wait for the first reset (commit f634e3b). The
  check then passed 24 of 24 on the run-9 top.
- lvs: the GDS merge took the slice's abstract by a path relative to the
  DEF's folder, did not find it and put the four mirrored slices out of
  place. It now passes absolute LEF paths (commit 470a1e2), and the merged
  top has every slice in place.

The others follow the route: the opens and rule classes of the routing
check are the router's violations, the slew and slack misses are the wires
that detour round the overflow (flat timing of this layout, runs/flat_timing_2.rst),
and the missing parasitics are on shorted nets. The static drop of 16.8% lies
in the trunk's band of the channel east of slice 1, where the station's
repeaters and the stop's band cells stand on rails that only the channel's
0.09 um M3 straps feed, from the M8 pairs below the band and in the margin,
up to 40 um away, since the grid keeps M4 to M7 free in the band for the
trunk. The one port register outside the skew limit is a slot register of
stop 7, 35.0 ps from the mean against 34.5.

What was not run or not finished
--------------------------------

The drc check runs the deck window by window, and had finished 493 of its
1,037 windows after about 100 minutes when the run was stopped, so drc is not
judged; its windows were cut from the first GDS, with the mirrored slices out
of place. The checks that the fixes above changed were run again alone,
each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run (run 8)
     - Again alone
   * - structure
     - ``ahb_htrans[0]`` unread
     - 7 of 7 (run 8 layout)
   * - crossings
     - 1,063 crossings unlisted
     - 9 of 9 (run 9 layout, commit d73c5ef's hub): four entries listed as
       ``other`` with their reasons, which the check prints as not verified
   * - gatesim
     - 0 of 24
     - 24 of 24 (run 9 layout)
   * - lvs
     - the four mirrored slices out of place in the GDS
     - the slices in place; 479 shorts and 92 opens, the route's (run 9
       layout)

Getting the crossings to pass took three more entries after the first
listing. Each time the check named the next register that one of the resets
reaches through a synchronizer's clear (the ports' ready and return valid,
and the reset stages that carry the core reset out to the stops). A second
whole run waits for a top that routes.
