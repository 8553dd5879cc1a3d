Top: sign-off drc markers on run 26, class by class
===================================================

Sign-off's drc check of run 26's top (record "Top: trunk stations, repeaters
and repair on extracted wires") cuts the GDS into windows and runs the kit's
deck on 1,037 of the die's 5,185. The windows tile the die in 61 columns and
85 rows of about 10 um, and each takes a margin of 0.6 um around it. The
check was stopped after 209 windows had finished. We read all 209 marker
databases with KLayout's Python module, together with their window GDS
files, run 26's whole GDS and the DEFs of the top and the slice. Windows
overlap by their margins, so a marker can stand in two databases. The table
gives the markers as the databases hold them and, in parentheses, the
distinct ones where they differ. Rules that stock blocks break too are left
aside.

.. list-table::
   :header-rows: 1

   * - Class
     - Markers
     - Where
     - Cause
     - Fix, level
   * - M4.W.2
     - 380 (289)
     - hub 78, corner 77, near channels 40, far channels 63, margin 16, east
       of the far slices 15
     - M4 pad of the M3 to M8 supply stacks, 1.528 um (0.844 in the
       margin's pair)
     - four rows of cuts, top
   * - M6.W.2
     - 380 (289)
     - the same stacks
     - their M6 pad, 1.514 um
     - the same
   * - V6.S.1-2-3
     - 540 (480)
     - 40 stacks over slices 4, 5 and 6
     - wide V6 cuts 34 nm apart in the stacks from M9 to the slices' M6
     - small cuts, five columns, top
   * - M7.W.2
     - 48 (40)
     - the same 40 stacks
     - their M7 pad, 1.576 um
     - the same
   * - GCUT.AUX.1
     - 1,010 (911)
     - right row ends of slices 0, 1 and 2 (821), top and slice cells (90)
     - window edge between a cell's GCUT and its gates
     - none
   * - M4.W.5
     - 180 (160)
     - hub, channels, corner, slices' edges
     - wire end cut at a window edge
     - none
   * - M5.W.5
     - 66 (56)
     - hub, channels, corner
     - the same
     - none
   * - V1.M2.EN.2
     - 44 (40)
     - corner, channels, hub
     - M2 end cap beyond a window edge
     - none
   * - M3.A.1, M3.W.1
     - 36 (35), 31 (30)
     - near channels, corner, hub
     - via pad cut at a window edge
     - none
   * - M6.W.5, M7.W.5, M2.A.1
     - 10, 8, 8 (7)
     - corner, channels, hub, margin
     - wire end or pad cut at a window edge
     - none
   * - M2.S.2, M2.S.6
     - 2, 2
     - hub
     - wire beyond a window edge
     - none
   * - ACTIVE.S.2A
     - 2 (1)
     - hub, in one flop
     - the cell's LISD beyond a window edge
     - none

Of the 2,747 markers, the 1,348 of the first four classes come from the top's
own supply grid. Every marker of the other twelve classes lies on the outer
edge of a window's margin, and the whole GDS meets the rule there. Of the
209 windows, 152 hold a judged marker.

Stacks from the M3 straps to M8
-------------------------------

Each M3 strap of the top's grid meets an M8 strap through a stack of via
arrays with their cuts 0.114 um apart, as many rows as the M8 strap's width
takes: 14 under the 1.6 um straps, 8 under the margin's 0.9 um pair, and 7 or
4 at some of the margin's crossings. The grid generator fills M4 and M5 to
the array's height, so a 14-row stack has an M4 pad of 0.046 by 1.528 um and
an M6 pad of 0.054 by 1.514 um. The deck allows 0.48 um across M4 and
0.64 um across M6. Each of the 289 distinct M4.W.2 markers is the M4 pad of
one such stack, with the M6.W.2 marker of the same stack beside it. In
window 50, in the channel between slices 4 and 5, and in the DEF:

.. code-block:: text

   M4.W.2 polygon: (579.937,335.882;579.937,337.41;579.983,337.41;579.983,335.882)
   M6.W.2 polygon: (579.933,335.889;579.933,337.403;579.987,337.403;579.987,335.889)

   NEW M6 0 + SHAPE STRIPE ( 579960 336646 ) via6_7_90_1600_14_1_114_114
   NEW M4 46 + SHAPE DRCFILL ( 579960 335882 ) ( 579960 337410 )
   NEW M4 0 + SHAPE STRIPE ( 579960 336646 ) VIA45_14_1_114_114
   NEW M3 0 + SHAPE STRIPE ( 579960 336646 ) VIA34_14_1_114_114

The die has 1,033 of these stacks, and 1,021 of them break both rules (855
of 14 rows, 131 of 8 and 35 of 7). The 12 stacks of four rows have pads of
0.388 um on M4 and 0.374 um on M6, within both limits. Run 16's 414
M4.W.2 and 415 M6.W.2 markers (record "Top: second whole sign-off run") were
the same stacks.

We propose to cap the M3 to M8 connect in ``flow/eru_top/pdn.tcl`` at four
rows of cuts (``-max_rows 4``), which gives every stack the pads of the
four-row ones. This touches the top only. A 1.6 um stack then keeps 4 of its
14 cuts on V3, V4, V6 and V7. Its single V5 cut was 11.8 of a stack's 15 ohm
on run 16 (record "Top: static drop of the supply grid", Cause), so we expect
about 23 ohm a stack and a higher drop near the stacks. The top's drop, 12.5%
on run 26, must be measured again. In return each stack blocks about a
quarter of the M4 and M6 tracks that it blocks now.

Stacks from M9 to the slices
----------------------------

The M9 straps feed each slice's M6 straps through stacks that the grid
generator builds with the technology's wide V6 rule (``M7_M6widePWR1p152``,
a cut of 0.288 by 0.032 um). The rule puts those cuts 0.532 um apart, centre
to centre, but the generated arrays, made with the connect's cut pitch of
0.114 um, have five of them side by side, 34 nm apart, in each of three rows:

.. code-block:: text

   - via6_7_1600_288_3_5_322_114 + VIARULE M7_M6widePWR1p152 + CUTSIZE 288 32
     + LAYERS M6 V6 M7 + CUTSPACING 34 82 + ENCLOSURE 12 14 0 0 + ROWCOL 3 5

The deck asks 45 nm between V6 cuts, so each stack carries 12 V6.S.1-2-3
markers (four gaps in each of three rows), and its M7 pad of 1.576 by
0.260 um is wider than the 0.64 um allowed across M7. These are the top's
shapes over a slice's outline. All 480 distinct V6.S.1-2-3 and 40 M7.W.2
markers lie on 40 of these stacks, in the windows over slices 4, 5 and 6:

.. code-block:: text

   M7.W.2 polygon: (577.012,332.201;577.012,332.461;578.588,332.461;578.588,332.201)
   V6.S.1-2-3 edge-pair: (577.334,332.201;577.334,332.233)|(577.3,332.233;577.3,332.201)

The die has 1,584 of these stacks, all over the slices. Run 16's 4,185
V6.S.1-2-3 and 339 M7.W.2 markers have the same ratio of about 12.

We propose to leave the wide rule out of the slices grid's M6 to M9 connect
(``-dont_use_vias``, naming the rule) and to cap it at five columns
(``-max_columns 5``). V6 then takes the default 0.032 um cut at the 0.114 um
pitch, as the M3 to M8 stacks do, and the M7 pad is about 0.5 um wide. This
touches the top's grid only, and the slice's layout and sign-off stand. Each
feed loses cut area: V6 goes from 15 wide cuts to 15 small ones (a ninth of
the area), V7 from 42 cuts to 15 and V8 from 28 to 10, so the drop of the
slices' supply as the top feeds it must be measured again.

Markers on the windows' edges
-----------------------------

A window's GDS holds the shapes that reach into the window or into a
margin of 0.6 um around it, each whole, and leaves out the shapes just
beyond the margin, even those that touch a shape inside it. A shape that
crosses the margin's outer edge therefore comes without the shapes beyond it
that complete it, such as a cell's gates, the rest of a wire or the M2 that
gives a via its end cap. Every marker of the twelve classes below the first
four touches or crosses that outer edge, and none lies in a window's own
area. At each of them the whole GDS holds shapes that the window lacks, and with
them the layout meets the rule. Every marked GCUT meets a gate, each marked
wire is as wide and each marked pad as large as the rule asks once its
pieces beyond the edge are merged, and each marked V1 has its 5 nm M2 end
cap. No change to the layout is called for.

The GCUT.AUX.1 columns in slices 0 to 2 are their right row ends. The end
caps there (``PHY_EDGE_ROW_*_Right``, TAPCELL_ASAP7_75t_L at slice x 99.306,
FN and S by row) are 0.108 um wide, with GCUT bars across the whole cell and
gates at 0.017 to 0.037 and 0.071 to 0.091 um. The west margin edges of
window columns 16, 27 and 38 fall at x 159.013, 268.748 and 378.482, inside
the end caps of slices 0, 1 and 2 and east of both gates. Slice 3's end
caps end at 488.214, a few nanometres short of column 49's edge, and carry
none. Both orientations of the end cap are marked alike. The other GCUT
markers sit on ordinary cells of the top and the far slices (SDFHx1,
INVx1, BUFx2, AO21x1 and others) in all four orientations, always on a
window's edge. In window 10, whose west edge is at 268.748, the end cap's
gates stand at x 268.667 to 268.687 and 268.721 to 268.741, outside the
window, while its GCUT reaches in:

.. code-block:: text

   GCUT.AUX.1 polygon: (268.65,118.373;268.65,118.417;268.758,118.417;268.758,118.373)

The wire classes are ends of routed wires and via pads cut the same way. In
window 33, whose west edge is at 29.328, a 38 nm piece of M4 is the east end
of a wire whose VIA34 and VIA45 pads and a 39 nm piece lie west of the edge.
Merged with them it runs from 29.257 to 29.341, 84 nm:

.. code-block:: text

   M4.W.5 edge: (29.341,137.256;29.341,137.232)
   M4.W.5 edge: (29.303,137.232;29.303,137.256)

The M2.S.2 and M2.S.6 markers are two via pads 18 nm apart in windows 38
and 41, at x 30.523 to 30.551. The M2 wire on the upper pad's track starts at
30.528, just beyond the windows' east edge. Without the wire the gap is
judged between two short edges (25 nm) instead of against a long one
(18 nm). The ACTIVE.S.2A marker is a gap inside one DFFASRHQNx1_ASAP7_75t_R
in windows 33 and 41, whose LISD over the gap starts at y 139.266, just
beyond their north edge.

Whether sign-off counts a marker that lies in a window's margin was not
looked at. Run 16's list, which is sign-off's own count, holds none of these
classes except M2.S.6 (12 markers on a route with many router violations).
Sign-off's list of places (drc/violations.txt), written when a drc check
ends, will show it.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Classes
     - Change in ``flow/eru_top/pdn.tcl``
     - Level
     - Cost
   * - M4.W.2, M6.W.2
     - ``-max_rows 4`` on the M3 to M8 connect
     - top
     - 4 of 14 cuts on V3, V4, V6 and V7 in 1,021 stacks, from about 15 to
       about 23 ohm a stack
   * - V6.S.1-2-3, M7.W.2
     - wide V6 rule left out and ``-max_columns 5`` on the M6 to M9 connect
     - top
     - 1,584 feeds into the slices with a ninth of the V6 area, 15 of 42 V7
       cuts and 10 of 28 V8 cuts
   * - the other twelve
     - none
     - none
     - none

Both changes need one top run from the grid stage on, then sign-off's ir,
routing and drc checks on it. Neither changes the slice, so its sign-off
stands.

What was not checked
--------------------

- Only 209 of the 1,037 windows were read, the ones that finished before the
  check was stopped. By their centres 45 lie in the hub, 47 in the corner,
  30 in the near channels, 30 in the far channels, 18 east of the far
  slices, 13 in the margin and 26 over slices 4, 5 and 6. None lies over the
  body of slices 0 to 3 or 7, so classes of the slice's own layout there can
  still appear in the other windows.
- The deck was not run by us on any file, and the rules that stock blocks
  break were not looked at.
- The fixes' effect on the drop and on routing was estimated here, not
  measured. Both were built later (below).
- Whether sign-off counts the markers in the windows' margins, as said above.

Building the fixes
------------------

Run 31 put both changes into the grid stage (``runs/top_grid_stacks_15cd990.patch``,
against commit 15cd990) and ran the top from the grid on, on 8 threads. The
grid generator took the rule's name in ``-dont_use_vias``, and its stacks came
out as proposed: four rows of cuts with 0.388 um pads on M4 and 0.374 um on M6
under every M8 strap, and a 3 by 5 array of small V6 cuts with a 0.488 um M7
pad in every feed into the slices. The route came clean, but the new grid
gave another placement, and setup with the flow's extraction fell by 62 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 31
   * - Global route, tracks short of the reserve
     - 15,414
     - 14,088
   * - Setup at SS after the tree
     - -44.6 ps
     - -42.4 ps
   * - Setup at SS at global route
     - -152.3 ps
     - -220.3 ps
   * - Router violations after route, after repair
     - 8, 0
     - 10, 0
   * - Setup at SS, flow's extraction
     - -71.9 ps, TNS -4,515 ps
     - -134.1 ps, TNS -16,022 ps
   * - Hold at FF, flow's extraction
     - +3.9 ps
     - +2.7 ps
   * - Cells, SLVT
     - 44,634, 17.1%
     - 45,928, 17.3%

The worst path is the same in both, the corner station's lane select into
slice 7's command pins. On run 31 its clock skew is 18 ps worse (-259.4
against -241.3 ps), its repeaters 26 ps slower and its wire 21 ps slower
over a stretch 38 um longer. Run 30, whose grid also changed, lost 67 ps on the
same paths. We read this as the spread that a new placement brings to these
paths, not as an effect of the vias themselves, which shrink and free tracks.
It was not traced further.

The repair stage therefore narrows the stacks on the routed database instead
(commit adf02ae): the grid stage keeps its stacks for placement and routing,
and once the last route is done each stack's vias are swapped for ones with
the same centre and fewer cuts, which lie inside the footprint that the
router kept clear. Signal wires and cells stay where they are. On run 29's
final database the step swapped 8,836 vias of 15 kinds, trimmed 2,042 of the
M4 and M5 fills between the stacks' pads to the new pads' length, and left
both supply nets in one piece, as the grid check reports. The new vias have
the cut arrays and the M4 to M7 pads that the grid generator drew on run 31.
Their M8 and M9 pads keep the old enclosures, where run 31's spanned the
whole strap, and lie inside the straps either way.
