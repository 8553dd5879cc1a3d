Top floorplan and bus plan
==========================

``eru_top`` places its eight slices in an L around the router tile. The
horizontal arm runs west to east along the south edge: the hub, slices 0 to 3
in orientation N, and a corner square that holds the corner station. The
vertical arm stands on the corner square and holds slices 4 to 7, mirrored
(FS). The router tile fills the notch north of the horizontal arm and west of
the vertical arm, so every slice has its link edge against the router. The
trunk leaves the hub eastward through the corridors of slices 0 to 3 on M4 and
M6, is registered once by the corner station, and turns north over slices 4 to
7 on M7.

All sizes below follow from the slice's real size, which the slice flow sets:
100.000 um wide (fixed by this plan) and 159.340 um tall, of which the top
40 um in N are the corridor. The flow scripts (``flow/eru_top/``) compute every
place from the slice's LEF, so a new slice size moves the whole floorplan.
``make place-top`` writes the picture of the placed top to
``$(BUILD_DIR)/eru_top/3_place/3_place.png``, and ``make floorplan-top`` the
power grid's to ``2_pdn/2_pdn.png``.

Outline
-------

The die is an L-shaped polygon, 608.526 um wide and 841.860 um tall. The
place-and-route tool takes polygon die and core areas in
``initialize_floorplan`` and makes its rows inside the polygon, the power grid
and the placer keep to it, and OpenROAD reads the polygon back from the DEF for
the pictures, so no rectangle with a blocked notch is needed. The pin placer
leaves the notch's edges alone, so the router-edge pins are placed one by one.
Global and detailed routing run on the polygon (runs/top_first_route.rst).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Holds
   * - hub
     - 0 to 59.616
     - 0 to 164.430
     - port registers, dispatch, return ports, AHB-Lite block, resets
   * - slice ``s`` (0 to 3), N
     - 59.616 + 109.728 ``s``, 100 wide
     - 0 to 159.340
     - slice, with its corridor from 119.340 to 159.340
   * - channel east of slice ``s``
     - 9.728 wide
     - 0 to 159.340
     - bus stop ``s``, with its lane taps and insert gates in the trunk's
       band, and half the horizontal arm's trunk repeaters
   * - port-buffer margin
     - 0 to 498.528
     - 159.340 to 164.430
     - link port buffers of slices 0 to 3, and ``clk``'s port at its east end
   * - corner square
     - 498.528 to 608.526
     - 0 to 164.430
     - corner station, trunk turn
   * - slice ``s`` (4 to 7), FS
     - 498.528 to 598.528
     - 174.428, 343.724, 513.020, 682.316, each 159.340 tall
     - slice, with its corridor in the bottom 40 um
   * - channel below slice ``s`` (4 to 7)
     - 498.528 to 608.526
     - 9.956 to 9.998 tall
     - bus stop ``s``, link fan-out, trunk and return repeaters
   * - outer channel
     - 598.528 to 608.526
     - 164.430 to 841.860
     - wires to the far slices' own pins; no rows beside the slices
   * - router tile (outside the die)
     - 0 to 498.528
     - 164.430 to 841.860
     -

Sizes
-----

The arm is one slice tall plus the 5 um port-buffer margin, rounded up to a
whole row: 159.340 + 5.090 = 164.430 um (609 rows). The width is the hub, four
slices with their channels, the corner square and the outer channel:

    59.616 + 4 (100.000 + 9.728) + 100.000 + 9.998 = 608.526 um

The vertical arm adds four channels and four slices, and the die's top is
rounded up to a row:

    164.430 + 9.998 + 3 x 9.956 + 4 x 159.340 = 841.656 um, so 841.860 um

Every slice origin lies on the site grid and puts the slice's pins on the top's
tracks. In x that is a 0.432 um grid (M3 and M5 pitches and the site width),
and the flow moves each place down to it, never up, so a channel comes out at
most 10 um: 9.728 um in the horizontal arm, 9.956 to 9.998 um in the vertical
arm, 9.998 um for the outer channel.

.. list-table::
   :header-rows: 1

   * - Area
     - um2
   * - die (L)
     - 174,576
   * - eight slices
     - 127,472 (73%)
   * - top's own area (hub, channels, margin, corner square, outer channel)
     - 47,104
   * - hub
     - 9,802
   * - top's cells after synthesis (23,743)
     - 3,376
   * - top's cells after placement (37,319, with port buffers, trunk and
       return repeaters and repair buffers)
     - 5,980

The top's rows are therefore about 13% full after placement on average, but
the channels' trunk bands are 60% to 84% full (see Placement). The room is in the
corner square and the hub, and the channels are what limits the trunk.

Slices
------

The slices are found by their master, ordered by the index in their instance
names (``g_slice[s].u_slice``), and placed with ``place_macro``. Slices 0 to
3 stand in orientation N on the south edge, with their link pins (north edge,
west half, M3 and M5) against the router's edge and their own pins (east edge,
just below the corridor, M4 and M6) facing the channel and the stop east of
them. Slices 4 to 7 are mirrored about the x axis (FS), never rotated: their
link pins face the channel below, their corridor lies just above that channel,
and their own pins stay on the east edge, now just above the corridor, facing
the outer channel.

Mirroring moves a pin's height to the slice's height less it, and the ASAP7
tracks of M4 (0.012 um offset, 0.048 um pitch) and M6 (0.016 um, 0.064 um)
are a quarter pitch off their mirror images. No mirrored place puts pins of
both layers on track: a pin on M4 needs the origin plus the height at 0.024
modulo 0.048, one on M6 needs 0.032 modulo 0.064, and both cannot hold. The
floorplan takes the place that puts most pins on track and reports the rest,
and the floorplan check fails while any slice pin is off track. The slice's
own pins and its clock pin must therefore share one horizontal layer (M4,
where 281 pins at two tracks take 27 um of the edge).

Pins
----

Every port is placed by script. A near slice's link ports stand straight
above the slice pins they feed, on the same layer, at the router's edge, so
each link is a 5 um wire through the margin. A far slice's link ports spread
evenly over the 50 um of router edge beside the channel below it and the
slice's corridor, on every sixth M4 and M6 track, in the order of the slice
pins from west to east. The link pins come down into that channel, so each
link runs west along it, and one whose port stands beside the corridor climbs
on M7 at the channel's west end (the corridor has no other vertical layer) and
runs on over the corridor's M4 or M6. With the ports beside the channel
alone, on every track there, the links took the channel's horizontal tracks
from the stop. The hub's ports go to its west edge, where the pin placer
orders them against the hub's logic.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Layers
     - Slots
   * - ``cmd*``, ``ret*``, ``ahb_*``, ``hclk``, resets, ``scan_en``,
       ``test_mode``, ``scan_in[23:0]``, ``scan_*[51:48]``
     - 955
     - west edge of the hub, 0 to 163.350 um
     - M4, M6
     - 2,977 at two tracks
   * - ``scan_out[47:0]``, ``scan_in[47:24]``
     - 72
     - east edge, level with the scan pins of slices 3, 4 and 7
     - as the slice pins (M4)
     - one a slice pin
   * - link ports of slice ``s`` (0 to 3)
     - 295 each
     - north edge, above the slice's own link pins
     - M3, M5 as the slice pins
     - one a slice pin
   * - link ports of slice ``s`` (4 to 7)
     - 295 each
     - notch edge x = 498.528, beside the channel and the corridor (50 um)
     - M4, M6
     - every sixth track
   * - ``link_rst_n``
     - 1
     - north edge above the hub
     - M5
     -
   * - ``clk``
     - 1
     - north edge, 20 um west of the L's inner corner, the middle of the
       tree's reach (about 700 um to the hub's west end and to slice 7)
     - M5
     -

Power grid
----------

The top routes signals on M1 to M7 and keeps its own straps on M8 and M9. Its
rows reach them through short M3 straps, which are the only supply metal that
the trunk meets where it crosses a channel: M3 runs along the trunk's wires,
not across them, and the rails reach it through V2 alone.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, pitch (um)
     - Where
   * - M1, M2
     - rails
     - 0.018, 0.54
     - every row
   * - M3
     - VDD and VSS straps
     - 0.090, 4.32 a pair
     - wherever the top has rows, but off the link wires above slices 0 to 3
   * - M8
     - VDD and VSS pairs
     - 1.6 with 1.0 spacing for the 8 pairs below the trunk's band and the
       pair along each channel of the vertical arm, 0.9 with 0.5 spacing for
       the pair in the margin
     - never over a slice and never in the trunk's band; along the whole
       length of the vertical arm's channels, with four rows of cuts in its
       stacks over the link pins' stretch
   * - M9
     - VDD and VSS straps, the top's supply pins
     - 1.6, 21.6 a pair
     - over the whole die

Vias join M2 to M3, M3 to M8 (stacked, blocking M4 to M7 under the pair), M8
to M9, and M9 to the slices' M6 supply straps (stacked through M7 and M8).
Every stack has a cut pitch of 0.114 um, which the V6 and V8 spacing rules ask
for. Over a far slice each M9 strap's stacks block about 26 M7 tracks on the
slice's body, and none over its corridor, where the slice has no supply.

The drop limit is 1.5% at the top (9.45 mV at 0.63 V), 1.0% being the slice's
share. In a far channel the M8 pair runs the whole channel, so the link
buffers at its west end are fed from above. Over the link pins' stretch,
where the link wires run west on M4 and M6, the pair's stacks keep four rows
of cuts instead of pdngen's fourteen, so each stack takes 10 M4 and 7 M6
tracks instead of 34 and 25, and the stretch keeps 188 of its 207 M4 tracks
and 141 of its 155 M6 tracks clear. A pair that stops short of the stretch
feeds its rails from their east end only, and they then drop up to 20% at
sign-off (run 37a). The margin's rails above a near slice's link
pins are fed from the straps at both ends of a 65 um stretch.

The weakest part is the trunk's band in the horizontal arm's channels. Its
rails are fed only by the channel's M3 straps, from the M8 pairs below the
band and in the margin, up to 25 um away, and it holds a station's repeaters
and a stop's taps. The first whole sign-off run of the top measured 16.8% of
drop there (runs/top_signoff_1.rst). A 0.09 um M3 strap has about 7 ohm/um,
and the band draws a few milliamperes, so the limit needs a feed some ten
times stiffer. Each M8 pair inside the band would take about 24 M4 and 18 M6
tracks from the trunk where its stacks stand, and wider or denser M3 straps
would take the channel's vertical tracks, which its taps need. Splitting the
stations over all four bands halves the current of the two that held them.
The drop is still open.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Route and layers
     - Stations
     - Repeaters
   * - trunk, horizontal arm: 4 command lanes of 128 data bits and 8 selects,
       4 return lanes of 73 bits, 8 credit, 32 error and 4 hold lines (880
       wires)
     - hub to corner square through the corridors of slices 0 to 3: the lanes
       and other lines on M4 (M5 for jogs), the return lanes on M6 (M7)
     - hub lane registers and the corner station
     - command lanes: by script, a ``BUFx12f`` beside each lane register and
       one in the trunk's band of the channels east of slices 1 and 3, or of
       slices 0 and 2, alternately by bit (220 um apart), spread over the
       band's height. Return lanes: the stops' insert
       gates, fenced into each stop's band and sized by repair. Other lines:
       repair, at most 220 um of unbuffered wire
   * - trunk, vertical arm (the corner station's outputs and the far slices'
       returns)
     - corner north over slices 4 to 7 on M7, taps in each channel on M6
     - corner station
     - command lanes: by script, a ``BUFx12f`` beside each register of the
       corner station and one in every channel below slices 4 to 7 (170 um
       apart), spread over the channel's width. Return lanes: the stops' insert
       gates and a ``BUFx12f`` for each stretch in the same rows of slots
   * - slice connection: command, returns, credits, errors (281 wires)
     - stop to the slice's east-edge pins, M2 to M6; far slices up the outer
       channel
     - slice input and output registers
     - none
   * - links (295 wires a slice)
     - near slices straight up through the margin on M3 and M5; far slices
       west along their channel on M4 and M6
     - slice link registers
     - top port buffers

The bus plan above is what the flow builds (``flow/eru_top/place.tcl``,
Trunk nets and Trunk repeaters). The first detailed route of the top
(runs/top_first_route.rst) followed it but is not clean: its global route was
21,403 tracks short, most at the near channels' mouths, where the stops'
band cells meet the slices' pins, in the port-buffer margin, and in the
channel above the corner square, where every lane bit of the vertical arm
leaves the corner station, and the detailed route left 184,858 violations,
102,394 of them shorts. runs/top_congestion.rst follows the overflow from
211,701 tracks down to that figure.

Tracks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Place
     - Tracks
     - Demand
   * - corridor, 40 um: M4 at 0.048, M6 at 0.064 um
     - 833 + 625 = 1,458
     - 880 trunk wires (60%)
   * - over a far slice, 100 um of M7 at 0.064 um
     - 1,562, about 1,320 with the M9 stacks
     - 864 trunk wires (65%)
   * - channel of the vertical arm, 10 um of M4 and M6
     - 362 over the link pins' stretch, less 17 where a four-row stack
       stands, about 210 east of it
     - 295 link wires and the stop's taps, with the 1,458 corridor tracks
       above it, which the trunk leaves free in FS
   * - channel of the horizontal arm, 9.728 um of M3, M5 and M7
     - 270 + 202 + 152
     - the stop's taps down to the slice pins

The corridor's split between M4 and M6 matters: with the lanes and the return
lanes both on M6, the corridor's M6 had 804 bits for its 625 tracks, so the
lanes moved to M4 (612 bits with the other lines, of 833 tracks) and the return
lanes keep M6 (292 of 625). The horizontal arm's channel is the tightest
place: its 624 vertical tracks must take the stop's connections down to the
slice's pins and every cell pin of the stop's band, and global routing still
found it short (runs/top_congestion.rst, run 8).

Segment delays
~~~~~~~~~~~~~~

The estimates use 40 ps per 100 um of repeated M6 or M7, 50 ps on M4, 75 ps
from a register's clock to its first repeater, 40 ps for each insert gate and
60 ps for a stop's lane tap (the select's fan-out and the AND-OR). A slice's
part of its own ports is the slice budget (doc/budgets.rst): the top has
517.5 ps of each command and return path and 414 ps of each other boundary
path. The last two columns are the worst slack that placement reached on that
segment (SS, ideal clocks, before clock tree and routing), in the first run,
when a stop still decoded the lane's destination, and in the last placement
run before the stops were kept as modules (see Results). Flat timing of the
first routed top, whose lanes and return lanes detour round the global
route's overflow, is in runs/flat_timing_2.rst: there the lanes miss by up to
257.8 ps and the return lanes by up to 332.9 ps.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
     - Estimate
     - Budget
     - First run
     - Latest
   * - hub lane register to the farthest near slice's command pins (stop 3)
     - 495 um
     - 360 ps
     - 517.5 ps
     - -111 ps
     - 21 ps
   * - hub lane register to the corner station
     - 470 um
     - 305 ps
     - 670 ps
     - 18 ps
     - 136 ps
   * - corner station to the farthest far slice's command pins (stop 7)
     - 600 um
     - 375 ps
     - 517.5 ps
     - -189 ps
     - 69 ps
   * - farthest far slice's returns through stops 7 to 4 to the corner station
     - 560 um, 4 gates
     - 405 ps
     - 517.5 ps
     - -101 ps
     - 34 ps
   * - corner station through stops 3 to 0 to the hub's return register
     - 470 um, 4 gates
     - 465 ps
     - 670 ps
     - -133 ps
     - 38 ps
   * - far slices' credit and error lines to the corner station
     - 600 um
     - 245 ps
     - 414 ps
     - 33 ps
     - 96 ps
   * - far slices' link outputs to their ports (240 ps outside)
     - under 60 um
     - 20 ps
     - 414 ps
     - -120 ps
     - 187 ps
   * - hub's return register to the return ports (345 ps outside)
     - under 60 um
     - 100 ps
     - 325 ps
     - 85 ps
     - 76 ps

Placement
---------

While global placement runs, the hub, each stop and the corner station are
fenced to their part of the floorplan: the hub to its 60 um, each near stop
to its channel from below its slice's own pins up to the trunk's band, with
only its cells on lane and return bits (taps and insert gates) in the band, each far stop to the channel below its slice, and the corner
station to the upper half of the corner square. The outer channel has no rows
beside the far slices, so it takes wires only: when it had rows, the far
stops and then timing repair's rebuilt return logic went there, beside the
slices' pins, and every lane bit of the arm followed them (runs/top_congestion.rst). Synthesis moves
some of each module's logic up to the top level (the stops' lane multiplexers,
for example), so a top-level cell joins a stop when its output reaches that
stop or its slice within three gates, and an inverter behind the hub or the
corner station joins that. Without the fences the placer spread the hub's
cells over the whole arm and gathered the far stops at the corner station,
500 um from their slices. The fences are removed before repair, since the
placer keeps every other cell out of them.

The trunk gets its repeaters by script. A net that carries a lane from the hub
to the near stops and the corner station, or from the corner station to the
far stops, gets a ``BUFx12f`` beside its register and one at each station with
loads at or beyond it: in the trunk's band of the channels east of slices 1
and 3, or 0 and 2, and in every channel of the vertical arm. Successive repeaters go
across the trunk's direction (a column over the band's whole height, or a row
over the channel's whole width), so that the bits leave a station on tracks
spread over its length; filled from the east end, the vertical arm's trunk
took only the east 40 um of M7 over the slices. Each far return stretch gets a
repeater in the same rows, held with its wire. Each repeater
drives the taps beyond it. The repeaters and every net with more than one stop
on it are kept from repair, which would otherwise build a tree of its own for
each stop. The last stretch of a select, which serves one stop, is left to
repair for its tree of 129 loads. The hub's registers are weak and may stand
anywhere in the hub, so each lane gets a root repeater at the hub's east edge,
level with the lane's first station repeater, and the hub, which has every
layer, takes the climb from the register to it. The lanes then leave the hub
in the order of the stations' slots, where over slice 0's corridor they could
only change heights in the band east of slice 0 (runs/top_closure.rst). The corner station's registers and their repeaters stand where a lane's
row from the west meets its column to the north, so that the trunk turns
without its bits crossing each other. The stations' repeaters are locked in
place once they are legal: the setup repair that follows had moved some of
the vertical arm's up to 160 um out of their channel (runs/top_lanes.rst).

The trunk's nets are given the layers they will be routed on, and the
estimates follow them: in the horizontal arm the lanes and other lines M4
and M5 and the return lanes M6 and M7, and in the vertical arm M7 and M6 for
all of them. A repeater's own wire keeps the layers of the net it was cut
from. Every other net takes the average of M4 to M7.

The spacing comes from a chain of twelve repeaters timed at SS with the same
estimates, on straight wires with no taps:

.. list-table::
   :header-rows: 1

   * - Repeater
     - M6
     - M7
     - M4
   * - ``BUFx4f`` (the first run's), 150 um
     - 561 ps/mm
     - 503 ps/mm
     - 684 ps/mm
   * - ``BUFx12f``, 150 um
     - 417 ps/mm
     - 385 ps/mm
     - 561 ps/mm
   * - ``BUFx12f``, 200 um
     - 427 ps/mm
     - 391 ps/mm
     - 606 ps/mm
   * - ``BUFx12f`` SLVT, 150 um
     - 372 ps/mm
     - 343 ps/mm
     - 514 ps/mm
   * - ``INVx13`` SLVT, 100 um
     - 346 ps/mm
     - 325 ps/mm
     - 474 ps/mm

The optimum is flat between 125 and 200 um, so the stations fall in channels
that lie at that spacing. Inverters do better still, but a chain of them would
invert every other tap. The repeaters are LVT to keep the SLVT share down.
With the taps, the placed trunk measures about 560 ps/mm in the horizontal arm
(each tap hangs 30 to 55 um below the corridor) and 450 ps/mm in the vertical
arm, from the repeater beside the register to the last station, against about
820 ps/mm in the first run. A repeater in every channel of the horizontal arm
brought that arm to 460 ps/mm, but the return lanes lost 70 ps to the denser
bands (61% east of slice 0), so each bit keeps every second channel. One half
of the bits takes the bands east of slices 1 and 3, the other half those east
of slices 0 and 2, so that each band holds half the repeaters: with them all
east of slices 1 and 3, those bands were 84% and 80% full and held most of the
router's violations in the horizontal arm (runs/top_lanes.rst).

The return lanes have no repeaters of their own. Each stop's insert gate
drives the next stretch, and repair sizes it. A try with repeaters on the
return lanes as well failed, because synthesis merges the insert gates of
several stops into the hub's or the corner station's logic, so that a return
net no longer follows the stops. It reached -484 ps, and the band east of
slice 0 went to 89%.

The stations take their slots in bit order, four lanes to a bit, so that the
four lanes of one command bit run side by side along the whole arm. A stop's
tap for that bit reads all four, so after the repeaters are in, each stop cell
that reads a lane is moved level with its lanes' slots (across the channel in
the vertical arm), and each insert gate level with its return bit, which has
the same place in every stop. Left where global placement put them, a near
stop's cells filled about 6 um of the band's 40, and every tap came down the
channel's vertical tracks at that height. Spread evenly over the band instead,
in no relation to the lanes, they overflowed the channels more than before.

Every slice's link buffers are kept from the placer's buffering and from
repair with their two short nets, and placed by hand after global placement.
A near slice's buffers stand straight below their ports in the lowest four
rows of the margin, neighbours in successive rows. A far slice's stand beside
their ports in the west end of the channel below the slice. Left to the placer
and repair, some far ones went to the corner square, 200 um from their ports,
and slices 5 and 6 missed by 120 ps on their link outputs. Near ones stood up
to 20 um beside their ports, and their wires took the margin's horizontal
tracks. The near slices' input link buffers had also been counted as the
stops' glue, since they feed the slice, and fenced into the channels.

The channels' bands where the trunk crosses are held to 70% density during
global placement. Every other net gets a buffer at least every 220 um, and
setup repair follows. Repair may spend area at 10% of area for 1% of the
period, since the top's rows are a quarter full, and goes on closing the paths
within its reach while others miss. Without that, the first runs' repair
stopped early on a path it could not mend and left chains of ``INVx1`` and
``INVx2`` at about 850 ps/mm on the return lanes.

Routing keep-outs stop the top's router from using a slice's layers: M1 to M6
over its body and all but M4 and M6 over its corridor, 0.5 um in from its
edges where its pins are. The abstract alone leaves the body open wherever the
slice has drawn nothing, and the first global route used it for 1,000 wires.

Global routing keeps 5% of M4 and M6 and 10% of M7 in reserve over the
slices, where the trunk runs straight and reaches no pin, and a fifth of M4
and M6 and a further 15% of M7 off them, where the trunk's layers meet cells,
repeaters and the stations' vias. With the small reserve everywhere, the
global route was 1,833 tracks short but the detailed router left 51,014
violations in the channels, the margin and the corner square; with the
larger reserve off the slices it is about 15,000 tracks short and the
detailed route has half the violations (runs/top_lanes.rst).

Results
-------

The first run placed the top on the slice's views written from its placed
database (the routed slice was not there yet). The latest run, after the
changes above, used the views of the routed slice, which is 159.340 um tall, so
the die grew to 608.526 x 841.860 um and the arm to 164.430 um. The sizes
earlier in this document are still those of the first run's slice. Both
netlists were synthesized at the real clocks against the views they were
placed with.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Latest run
   * - top's own cells after synthesis
     - 22,186 (5,750 registers)
     - 22,708 (5,758 registers)
   * - top's own cells after placement
     - 39,231 (3,328 port buffers, 2,619 trunk repeaters, 12,033 other
       added cells)
     - 38,507 (3,236 trunk repeaters)
   * - WNS / TNS at SS, functional mode
     - -189 ps / -77.9 ns
     - +3.3 ps / 0
   * - SLVT share of the top's cells
     - 23.4%
     - 16.0%
   * - channel bands, horizontal arm (east of slices 0 to 3)
     - 29%, 35%, 17%, 26%
     - 46%, 66%, 24%, 46%
   * - channels, vertical arm (below slices 4 to 7)
     - 11%, 17%, 16%, 18%
     - 13%, 20%, 20%, 14%

The worst paths left are within 40 ps of failing: the hub's port count through
the arbitration (3 ps), the far returns into the corner station (8 ps), the
near returns into the hub's return registers (20 ps) and the lane selects to
slice 3 (21 ps). Repair closes to the target and no further, so these small
slacks say only that the target is met. The run record
(runs/top_placed_timing.rst) gives the runs in between.

The clock tree and a global route have since run in the flow (run record
runs/top_clock_route.rst), and neither is closed. The tree reaches the slices
so that their flops land within 12 ps of the top's registers, but its
insertion of about 780 ps at SS costs every port path some 80 ps under the 5%
derates, and the hub's port paths miss by up to 185 ps once hold is repaired.
The global route confirms the two places over capacity that are named under
Tracks, and finds the cause: synthesis merges the stops' insert gates into the
hub's and the corner station's logic, so each slice's return runs to the hub
(or, in the vertical arm, to the corner station) on wires of its own. Slice 0's
corridor then carries 118% of its M4 tracks and 156% of its M6 tracks, the
margin up to 154%, and the outer channel 93% of M5 and 94% of M7 on average
and many times its capacity beside slice 4's own pins. The channels of the
horizontal arm have no overflow on any layer. A margin of 20 um and an outer
channel of 25 um halved the overflow in a trial, but did not clear it. The top
has not been routed in detail. The floorplan check fails on the slice pins that the mirrored
slices leave off the top's tracks (see Slices), and passes every other item.
The band east of slice 1 is at 66%, near its 70% limit, with the trunk's
repeaters of that station.
