Slice first route: violations at the register-file pins
=======================================================

Global route on M2 to M6 with a quarter of every layer's capacity held back,
from the clock tree of the clock tree run::

    M6   182700   62505   34.21%   1 / 0 / 39
    Total 1714357 456950  26.65%   1 / 2 / 42
    42 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.
    worst slack max -13.0     (after repair and the incremental route: -12.3)

The setup misses are the command inputs (``u_command.in_data_q``), where hold
repair at global route took back setup slack. Detailed route then ran 10
rounds and stopped::

    1492 violations are left after 10 rounds; this layout does not close.
    Why: the count no longer falls.
    732 Metal Spacing, 237 Short, 216 Lef58EolKeepOut, 200 Lef58SpacingEndOfLine, 98 Corner Spacing, 9 Cut Spacing

Nearly all markers are on M4 at x = 9 um and x = 29 um, the edges of the two
register-file columns where their pins face the channel: signal wires that
leave the macros' M4 pins run against the ends of the macros' own M4 supply
bars (1,351 of them within a micron of those two edges). Extraction refused
the shorts, so the timing below was taken with connection faults allowed and
is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route
   * - Setup WNS (SS)
     - -12.3 ps
     - +3.8 ps
   * - Hold WNS (SS, FF)
     - 0.0, 0.0
     - -31.1, -22.1 ps
   * - Router violations
     - -
     - 1,492
   * - Unrouted nets
     - -
     - 0

Not run yet: hold repair on extracted wires, the views, equivalence on the
routed netlist and sign-off. The macro pin access needs a fix before the next
detailed route (pin access rules for the register file's M4 pins, or a keep-out
along the two pin edges), judged at global route first.
