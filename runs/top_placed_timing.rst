Top: placed timing of the trunk
===============================

The first placement of the top missed by 189 ps. These runs brought it to the
milestone target, a placed WNS within 5% of the 690 ps cycle at SS with the
locked uncertainty and 5% derates. Every run stops at placement, with ideal
clocks and wires estimated from the placement. They ran on 6 threads (the flow
documents 8), so a rerun on 8 can differ by a few ps.

Failing paths
-------------

The first run (39,231 cells, WNS -188.8 ps, TNS -77.9 ns, SLVT 23.4%) failed on
every long segment of the trunk::

    -188.8  u_corner.lane_data_out[5]            -> g_slice[7].u_slice/cmd_data[5]
    -132.7  u_corner.return_valid_out[3]         -> u_hub.u_return.ret_data[280]
    -120.3  g_slice[5].u_slice/nreq_data[155]    -> nreq_data[1115]
    -110.9  u_hub.u_dispatch.lane_dest[4]        -> g_slice[3].u_slice/cmd_data[42]
     -78.2  g_slice[7].u_slice/ret_tag[18]       -> u_corner.return_word_out[280]

Diagnosis
---------

- Each stop compared the lanes' ``dest`` with its number and fanned the result
  out to 129 AND-OR gates, about 160 ps, in the cycle that also crossed the
  arm.
- The trunk's ``BUFx4f`` repeaters stood in the middle of their channel, away
  from the line of the taps, and the weak lane registers reached the first one
  through repair's ``INVx1`` and ``INVx2`` chains. The worst path crossed the
  vertical arm at 823 ps/mm (the placer's path report), where a repeated wire
  can do about 315.
- Repair gave up early ("the target was taken to be out of reach") on paths
  through the trunk nets that it was not allowed to touch, and left the return
  lanes with chains of ``INVx1`` and ``INVx2`` at about 850 ps/mm.
- The far slices' link buffers went as far as the corner square, 200 um from
  their ports. Their M4 ports beside the corridor could also only be reached
  along their own tracks from the outer channel.

Fixes
-----

- RTL: each lane register carries a one-hot select per slice, registered with
  the data in the hub and, for the far slices, again in the corner station. A
  stop's command tap is now an AND-OR of registered selects and data. The bench
  passes with the same latencies (9 cycles for a far LOAD, 6 for a fill).
- Repeaters: a ``BUFx12f`` beside each lane register, then one in the trunk's
  band of the channels east of slices 1 and 3 and in the east part of the
  channels below slices 5 and 6. The trunk's nets keep their routing layers
  (M6 for the near lanes' data, M4 for the other near lines, M7 for the far
  arm), and the estimates follow them.
- Links: the far slices' ports stand beside their channel, on every M4 and M6
  track, and their buffers are placed beside the ports and kept with their two
  nets. The channel's M8 pair stops short of the link pins, so that its stacks
  leave M4 and M6 free for the link wires.
- Repair: ``-area_per_period 10`` and ``-close_reachable 1``.
- SDC: the scan-output multicycles, which match no path while ``scan_out`` is
  tied low, are gone. The scan-input ones stay, since they match the paths
  into the slices' scan inputs once the slice's Liberty is read. An assertion
  in ``eru_reset_pipe`` checks the condition behind the reset-stage
  multicycle in every bench run. Set on the wrong stage, it failed at the first
  release in all twelve runs.

Runs
----

Runs 1 to 7 used the slice's views from its placed database, as the first run
did, and run 8 those of the routed slice (159.340 um tall, die 841.860 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - first
     - as committed before
     - 39,231
     - -188.8
     - -77.9
     - 23.4%
   * - 1
     - lane selects, ``BUFx12f`` repeaters with layers, link pins beside the
       channel, all four scan multicycles removed
     - 39,098
     - -272.7
     - -29.0
     - 28.7%
   * - 2
     - scan-input multicycles back
     - 39,028
     - -143.3
     - -11.7
     - 19.4%
   * - 3
     - repeaters on the return lanes too, one behind every insert gate
     - 40,612
     - -484.2
     - -179.3
     - 11.1%
   * - 4
     - return repeaters only where the loads lie beyond a station
     - 38,031
     - -312.4
     - -83.9
     - 17.0%
   * - 5
     - no return repeaters, link buffers kept from global placement on, repair
       settings
     - 38,692
     - +17.0
     - 0
     - 19.0%
   * - 6
     - near stations filled from the band's bottom
     - 38,722
     - +2.7
     - 0
     - 24.6%
   * - 7
     - a station in every channel of the horizontal arm
     - 39,605
     - -73.9
     - -1.3
     - 18.2%
   * - 8
     - run 6's settings on the routed slice's views
     - 38,507
     - +3.3
     - 0
     - 16.0%

Run 1 failed on ``scan_in[27]`` into slice 4, 700 um from the west edge, once
its multicycle was gone. Runs 3 and 4 failed because synthesis merges the
insert gates of several stops into the hub's and the corner station's logic, so
a return net does not follow the stops, and the extra repeaters filled the band
east of slice 0 to 89%. In run 7 the near arm reached 460 ps/mm, but the
denser bands cost the return lanes 70 ps.

Segments in run 8 (worst slack at SS)::

    lane to near slice 3 cmd       21.2    slice 7 ret to corner        33.8
    lane to corner                136.2    corner to hub return         38.0
    corner to slice 7 cmd          69.2    slice 3 ret to hub return    21.8
    corner to slice 4 cmd         127.9    slice 5 link out            187.4

From the repeater beside the register to the last station, the trunk measures
500 ps/mm in the horizontal arm and 437 ps/mm in the vertical arm (run 8),
against 820 ps/mm before. The placer's path report gives 455 ps/mm for the
corner station to slice 7's command pins, where the first run had 823.

A last run with the files as committed, whose SDC differs from run 8's in its
comments only, gave the same 38,507 cells, +3.3 ps and 16.0% SLVT. The early
sign-off on its placement, with the slice's Liberty, ends SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passed. Every exception
matches a path. It notes that the scan-input and reset-stage multicycles need
the project's proof: the case analysis on ``scan_en`` for the first, the
assertion in ``eru_reset_pipe`` for the second.

Not checked
-----------

The clock tree, routing and their repairs have not been run, nor hold. The
floorplan check still fails on the slice pins that the mirrored slices leave
off the top's tracks, and passes every other item. The band east of slice 1 is
at 66% against its 70% limit. The drop at the west end of the far channels,
whose rails are fed from one end, has not been analysed.
