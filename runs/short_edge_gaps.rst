Gaps at short edges and corners on M2 and M3 (slice run 38, top runs 38a to 38d)
================================================================================

The top of commit b7d4e82 (run 37c) broke M3.S.6, the kit's 20 nm from corner
to corner, at (488.763, 92.781) um, a place that sign-off's drc reads only with
``--seed 2``: it checks a draw of 10 um windows of a large die. The flow's deck
that it runs also keeps an M2 or M3 S.2 marker only where it touches no edge
longer than 36 nm, so the case of that rule, a short edge facing a long one, is
never measured.

``scripts/check_gaps.py`` (``make check-gaps-slice``, ``check-gaps-top``)
measures the M2 and M3 spacing rules of the ASAP7 PDK Design Rule Manual,
section 3.12, by the lengths of the two edges that face each other (S.1 to
S.5), and corner to corner (S.6), over a level's whole GDS. Its test draws each
rule at its limit and 1 nm under it on M2 and M3; it fails each bad case. Every
run here used 8 threads. Slacks are in ps, setup at SS and hold at FF.

What the check found on commit b7d4e82
--------------------------------------

The build of b7d4e82 from a clean checkout reproduced run 37c's global route
(16,098 tracks lacking) and its detailed route (209 violations after two
calls). On the slice's GDS and on the top's routed layout before its repair
stage, streamed with the slice's GDS:

.. list-table::
   :header-rows: 1

   * - Rule
     - Slice
     - Top, slices included
     - What
   * - M3.S.2, 25 nm
     - 3,086 places at 21.0 nm
     - 24,692: 24,688 at 21.0 nm, 4 at 23.0 nm
     - the slices' supply pads (8 x 3,086), and line ends 23 nm from the ends
       of the top's M3 straps
   * - M3.S.6, 20 nm
     - none
     - 1, 19.7 nm, at (488.763, 92.781)
     - a top wire's corner by a corner of slice 3 at its east edge
   * - M3.S.4 and M2.S.4, 31 nm
     - none
     - 1 each, 14 and 29 nm
     - router violations of the routed layout that the repair stage mends
       (both in its ``drc.rpt``)

Causes and fixes
----------------

Supply pads (commit 210b574)
   ``pdngen`` draws a 90 x 34 nm M3 pad in each stack from the rails to the
   M5 straps, off the track grid, and the slice's router put a wire on the
   track beside half of them 21 nm from the pad's 34 nm side, where S.2 asks
   25 nm and the router's technology LEF 18 nm. ``clear_supply_pads`` moves
   such a side out to 17 nm from the wire on that track, under the router's
   18 nm, so the router keeps the track clear past the pad: 6,979 of the
   13,930 pads grew by 4 nm. A first try drew the pads 38 nm tall instead, so
   that their sides were long edges; that brought their long sides 24 nm from
   the line ends on the crossing tracks, at 91 places.

Strap ends (commit aa0c4b1)
   The top's M3 straps are 90 nm wide, so their ends are long edges, and the
   router held line ends 23 nm from four of them. ``guard_supply_ends`` puts an
   obstruction, supply nets excepted, over the last 11 nm of each strap and
   7 nm past its end: 636 guards.

The slice's edge (commits 5089796, 58af4fe)
   The abstract closes the slice's shapes, so the top's router holds 18 nm to
   an obstruction edge behind which lies a line end or a corner of the slice.
   Growing every M2 and M3 obstruction by 13 nm stalled the top's router
   (runs 38a and 38b below). The abstract now gets a 13 nm zone in front of
   each edge of at most 36 nm and round each convex corner of the slice's own
   shapes within 0.6 um of its outline, inside the outline and off the pins:
   0.376 um2 on M2 and 0.092 um2 on M3.

Pins (commit 0b9d90b)
   The GDS had the slice's pins on the pin purpose alone. On a slice input
   that the slice does not use no wire covers the pin, so the top's via pad on
   it stood alone, 18 x 34 nm, 18 nm from the top's wire on the next track:
   three places in run 38c. The merge now draws each block pin in metal as
   well; the slice's abstract and views came out the same bytes.

The runs
--------

Slice run 38 is the slice of commit 210b574 (its GDS re-merged with the pins
in metal at 0b9d90b): flow setup +3.4 ps, 36,669 cells, SLVT 19.7%, no router
violation, and no place under any rule of the gap check. Its sign-off on the
GDS before the pins were drawn ended ``SIGNOFF PASS`` with setup +2.2 ps and
hold +1.6 ps. Every top run below is built on it; the slice's new views gave
the top a new synthesis, so the top runs differ from run 37c everywhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract, grid
     - Global route: setup, tracks lacking
     - Detailed route
     - After repair
     - Gap check
   * - 38a
     - every M2 and M3 obstruction grown 13 nm, the growth off the pins
     - -139.9, 15,525
     - 4,584 after two calls, most of them M4 shorts and spacing in the
       channels between slices 0 to 3
     - stopped in the repair stage at about 14,700 violations
     -
   * - 38b
     - as 38a, obstructions over pins kept; strap guards
     - -141.7, 13,525
     - stopped in the first call after a hundred passes at about 5,350
     -
     -
   * - 38c
     - closed abstract; strap guards
     - -121.4, 14,719
     - 694, then 9
     - no violation; setup -37.8, TNS -1,163; hold +7.2
     - 3 M3.S.2 at 18.0 nm (via pads on unused slice pins), 4 M3.S.6 at
       18.1 to 19.7 nm (corners of slices 1 to 3); streamed by hand before
       the pins were drawn in metal
   * - 38d
     - zones at short edges and corners; strap guards
     - -144.7, 14,347
     - 909, then 42
     - no violation; setup -65.6, TNS -4,409; hold +6.4; 54,720 cells,
       SLVT 14.4%
     - no place under any rule (with the pins in metal)

Run 38d is kept: its files are those of commit 0b9d90b.

The top's whole sign-off run on run 38d, with ``--record`` and after the
slice's ninth whole run, ended ``SIGNOFF OPEN eru_top: 27 passed; open: ir,
slack``: setup -65.6 ps at SS (373 of 15,470 endpoints, 4.6 ns), met at TT
(+83.2 ps) and FF; hold +6.4 ps at FF; port skew 20.4 ps; drop 10.83% (VDD)
and 10.87% (VSS); power 433.8 mW; drc with no judged marker on the 1,037
windows it drew; routing, lvs, levels and electrical (worst slew 298 ps)
passed. A run of drc alone with ``--seed 2`` was stopped unfinished.

Flat timing of run 38d (``make flat-timing``, 4 threads) meets 217 of its 226
segment checks, with setup WNS -65.5 ps at SS and hold +5.5 ps at FF.
``make bus-plan`` on run 38d and that flat run writes doc/bus_plan.rst and
doc/budgets_slack.rst: 104 of the 113 segments are met, 94 of the 103
functional ones, and the slice pins' worst setup slack is -65.5 ps at slice
6's ``cmd_data[35]``.
