Top: return chain, clock entry and congestion
=============================================

These runs take the top from synthesis to global route on the slice of the
second whole sign-off run, on 8 threads, on the new build machine. They start
from the state that ``make check`` left at 8f76c06: placement +8.9 ps, the
tree's mean arrival 777 ps at SS, and a global route 211,701 tracks short.
Each run kept the fixes of the runs before it. Slacks are at SS, on
placement estimates with ideal clocks at placement and propagated clocks
after the tree, and hold cells are those that the tree stage's repair added.

Causes and fixes
----------------

Run 1 changed three things at once, each from a cause found in the earlier
record (top_clock_route). Synthesis now keeps the bus stops' borders, so that
each return lane passes the stops' insert gates in turn instead of running as
a star to the hub. ``clk`` enters on the router's edge at the inner corner of
the L, about 700 um from either end of the tree, in place of the hub's west
edge, 1.4 mm from the far slices. The top got its scan chains (see below). Its
placement failed only on ``scan_out[25]``, 1.2 mm from slice 7's last flop
(-353 ps). ``scan_out`` is read only in shift mode, so the functional mode
gives the chain ends the same four cycles as the chain inputs.

Run 2 reached global route 62,745 tracks short, from 211,701. The tree's mean
arrival fell from 777 to 578 ps. The overflow sat in the outer channel
(vertical) and over the far slices (horizontal). The guides showed the
vertical arm's M7 used only on the east 40 um of the slices, since each
station filled its slots from the east end.

Runs 3 to 5 spread the stations' repeaters across the trunk's direction, put
a station in every channel of the vertical arm, and gave each far return
stretch a repeater of its own in that row of slots. The overflow fell to
41,587 and then rose to 52,410 when the repeaters' own wires were held to M6
and M7. Counting the far stops' cells then showed the cause: their fence
reached into the outer channel beside the slices' pins, and the stops had
gone there, so every lane bit of the arm came down the outer channel:

.. code-block:: text

   g_slice[5].u_stop cells by (x, y) in 10 um bins, run 5
   (600, 370) 170   (600, 380) 271   (600, 390) 186   (600, 400) 167
   (540, 340)  19   (550, 340)   7   (530, 330)   2

Run 6 kept each far stop in the channel below its slice (31,140). Timing
repair still rebuilt the stops' return logic beside the pins, so run 7 took
the outer channel's rows beside the far slices out (26,247, outer channel
1,803). In the horizontal arm the corridors' M6 carried the lanes and the
return lanes, 804 bits for 625 tracks, and the near stops' taps and insert
gates sat below the band, so that 512 lane bits came down the 10 um channel.
Run 8 moved the lanes to M4, left M6 to the return lanes, and fenced the near
stops' cells on lane and return bits into their band (21,403).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS
     - Mean arrival (SS)
     - Tree WNS / TNS
     - Hold cells
     - Tracks lacking
   * - 8f76c06
     - before
     - +8.9
     - 776.9
     - -75.9 / -76,420
     - 2,669
     - 211,701
   * - 2
     - stops kept, clk at the corner, scan
     - +18.3
     - 578.2
     - -28.2 / -2,765
     - 3,339
     - 62,745
   * - 3
     - slots spread across the trunk
     - -14.2
     - 561.9
     - -16.8 / -746
     - 3,321
     - 49,467
   * - 4
     - a station in every far channel, far return repeaters
     - +29.6
     - 553.3
     - -26.5 / -1,875
     - 3,620
     - 41,587
   * - 5
     - repeaters' wires held to the trunk's layers
     - +0.1
     - 539.5
     - -46.3 / -6,743
     - 3,068
     - 52,410
   * - 6
     - far stops kept in their channel
     - +2.2
     - 553.9
     - -73.7 / -9,153
     - 3,211
     - 31,140
   * - 7
     - no rows beside the far slices
     - +20.5
     - 506.3
     - -52.2 / -8,124
     - 3,006
     - 26,247
   * - 8
     - lanes on M4, near stops' lane cells in the band
     - +9.5
     - 537.6
     - -52.5 / -14,483
     - 4,418
     - 21,403
   * - 9
     - the hub's second fabric reset synchronizer (RTL)
     - -53.1
     - 505.7
     - -62.0 / -7,347
     - 2,699
     - 19,354

Tracks lacking by region in run 8 (``congestion_regions.rpt``)::

    other Vertical      7455      margin Horizontal   2726
    corridor4 Vertical  1102      channel0 Vertical   1096
    corridor6 Vertical   983      corridor5 Vertical   907
    corridor2 Horizontal 835      corridor3 Horizontal 770

What is still open
------------------

- The global route is still 21,403 tracks short. The largest part is
  vertical at the near channels' mouths, where the stops' band cells meet the
  slices' pins just below the corridor, and horizontal in the port-buffer
  margin, where the link buffers and repair's buffers stand.
- With the near stops' cells in their bands, the bands east of slices 1 and
  3, which also hold the stations, are 83.7% and 81.2% full (70% is the
  plan's figure). The station repeaters and the stops now compete for them.
- After the tree, setup misses by 52.5 ps. The worst paths are the command
  ports into the hub's port registers (hold buffers in front of each
  register, as before), the far slices' returns into the corner station and
  stop 3's into the hub. Hold repair added 4,418 cells, 2,489 of them (run 7
  count) in the hub on the core ports.
- Run 9 is run 8's flow on the RTL of commit d73c5ef, whose hub takes the
  fabric reset's level through a second synchronizer (runs/top_signoff_1.rst).
  Its placement misses by 53.1 ps on the command ports into the port
  registers, which the tree's repair then brings to the figures above.
- The top was routed in detail from runs 8 and 9 for a first layout and
  sign-off run; see top_first_route.
