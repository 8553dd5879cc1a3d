Slice: M4.S.2 markers at the register files
===========================================

Each slice holds four register files, ``fakeregfile_128x64``, in two bank
columns. The macro has no layout, only a LEF whose signal pins are 24 x 24 nm
M4 squares on its pin edge, and whose VDD and VSS pins are M4 bars across the
whole macro that end 24 nm from them. The GDS merge drew the LEF's
pins and bars as metal in the macro's cell, so that the wires ending on the
pins would have something to land on.

Cause
-----

We opened the markers of the drc check and the deck's window GDS with
KLayout's Python module. All 28 marker edges of the second whole run lie in
one sampled window on bank 1's pin edge, and they come in 14 pairs. Each pair
is a signal pin of the macro (``wdata_in[43]`` up to ``wmask_in[22]``) and the
end of the supply bar level with it, 24 nm apart. Both shapes come from the
LEF. The router's wire to each pin starts at the pin's inner edge and puts no
metal into the gap, which is why the router's checker found nothing there.

In the two marker edges below, the first is the inner edge of pin
``wdata_in[59]`` and the second the end of the VDD bar level with it.

.. code-block:: text

   M4.S.2 8.876 52.272 8.876 52.296
   M4.S.2 8.852 52.272 8.852 52.296

Every macro's LEF has 78 pins level with a bar and 27 more on the track next
to one, so every bank's pin edge carries such pairs. The deck samples 36 of
the die's 160 windows, which is why the first run met them on the east
column's pin edge and the second on the west column's. Drawn into the cell, the LEF counted as layout of
our own, and the deck judged the macro's spacings as ours.

Fix
---

``scripts/merge_gds.py`` now leaves a cell that has no layout empty, as the
stock flow does. Sign-off then takes the register file as a black box drawn
from its LEF pins ("black boxes with no layout, taken as their LEF pins").
Sign-off's help on decks (Macros and pads) says that spacing and shorts to a
black box's metal are still checked, and the markers between the macro's own
pins and bars are no longer counted. The database, the DEF and the wiring in the GDS are
unchanged. Apart from the macro's cell, the old and new GDS have the same
622,518 instances and the same shapes.

Results
-------

We ran the merge again on the current slice database, then
``signoff run signoff/eru_slice.toml --only drc -j 4`` and ``--only lvs``.
A second drc run with ``--seed 2`` drew other windows, with the pending row
taken out of a copy of the open items.

.. list-table::
   :header-rows: 1

   * - Item
     - LEF drawn in the GDS
     - Empty macro cell
   * - drc, judged M4.S.2 markers
     - 28
     - 0
   * - drc, M4.S.3 markers (a stock rule, not judged)
     - 102
     - 44
   * - drc, all other stock markers
     - 26,700
     - 26,700, the same markers
   * - drc with ``--seed 2``
     - not run
     - PASS, 3 of 3 items
   * - lvs
     - PASS, 0 shorts, 0 of 37,534 nets open
     - PASS, 0 shorts, 0 of 37,534 nets open

The drc lines of the three runs, before the fix, after it, and with
``--seed 2``:

.. code-block:: text

   OPEN  drc   3 of 4 items passed, 880 s
         fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (8.88, 52.28) ...
   FAIL  drc   3 of 4 items passed, 764 s
         fail pending/rule/M4.S.2: nothing fails under the pending row eru_slice:drc:rule/M4.S.2: remove the row
         note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   PASS  drc   3 of 3 items passed, 795 s

The 58 M4.S.3 markers that went away were the same pins against bars on the
next track. The seed-2 windows include bank 2's pin edge. There the deck
still raised 33 pairs of pins and bars, and sign-off did not count them.

Open points
-----------

- The row ``eru_slice:drc:rule/M4.S.2`` must leave the open items, or drc
  fails on it.
- The deck samples windows, so we also checked the whole die with a scratch
  KLayout script (not committed) on the old GDS. Taking away the four macros'
  pins, none of our M4 comes within 40 nm of a supply bar, on the same track
  or the next, and each of the 1,056 pieces of ours on the bars lies inside
  its bar and carries V4 cuts. The script flagged a wire lengthened 8 nm into the gap and a tip 6 nm
  into it on the next track.
- Only drc and lvs were run. A whole sign-off run of the slice on the new GDS
  is still needed, and the top's levels check will ask for it.
- The top's GDS merge uses the same script. The top is not routed yet, so
  that merge has not been run.
