Slice pin access: routing at the register-file pin edges
========================================================

The first detailed route ended with 1,492 router violations, nearly all on M4
at x = 9 and 29 um, the two pin edges of the register-file columns. This run
found the cause in the macro's LEF and the placement, and routed the slice
clean. All runs used 8 threads.

Cause
-----

The register file's 212 signal pins are M4 stubs of 24 x 24 nm at the macro's
edge, 0.144 um apart. Its VDD and VSS pins are M4 bars, 96 nm wide, every
0.384 um across the whole macro, and they end 24 nm from the pins (LEF: pins
at x = 0 to 0.024, bars from x = 0.048). A bar is wide metal, which needs
72 nm of spacing to anything on M4.

The banks stood at y = 0.540 um, so every pin centre lay 12 nm off the M4
tracks (0.012 + k x 0.048 um). M4 takes wires on its tracks alone, so the
router reached the pins with a via from M5 instead. The via's M4 pad is 46 nm
long and reached 7 nm past the pin into the gap, 17 nm from the bar end. The
markers sat exactly there::

    violation type: Corner Spacing
        srcs: net:_06322_ net:VDD
        bbox = (8.8520, 1.0560) - (8.8690, 1.0560) on Layer M4

x = 8.852 is the bar end of bank 0 and 8.869 the edge of a VIA45 pad on the
M5 track at 8.892. By rule and layer the 1,492 were 726 metal spacing, 229
shorts, 192 end-of-line spacing and 190 end-of-line keep-out on M4, 98
corner spacing, and a few dozen on M5, V5 and M6.

Fix
---

- The banks' origins are put on the M4 track grid (y = 0.576 and 34.176 um),
  so every pin lies on a track.
- An M5 obstruction, supply nets excepted, covers the 0.1 um pin strip of each
  bank, from its pin edge to its M4 obstruction. No via can land on a pin,
  and the router enters every pin along its M4 track. Its wire ends at the
  pin's inner edge, which the bar's spacing check does not count against.
- The 2 um row halo around each bank stays as the keep-out along the pin
  edges. The channel and the orientation are unchanged.

Overflow
--------

The global route of the first run had 42 gcell edges over the derated
capacity (39 on M6), along the pin edge of the east column at x = 28.5 to
29.6 um, all with free tracks. Over the columns only M6 runs horizontally,
since the macros' obstructions cover M1 to M4. Trials on that run's clock
tree, each a global route of about 2 s:

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow
   * - all layers 25% held back (first run)
     - 42
   * - M6 15%
     - 19
   * - M6 10%
     - 2
   * - banks moved so the pin edges fall on gcell edges, M6 25%
     - 46
   * - M6 10%, M5 obstruction over the pin strips
     - 2

Moving the pin edges onto gcell edges made it worse, and was dropped. M6 kept
10% back at first. On the next netlist one edge was left over, on M3, in the
die's last gcell column below the east pin band (capacity 29, usage 30), where
the port nets of ``cmd_data`` and ``ret_*`` run down the edge. M3 keeps 20%
back since then, which cleared it. On the newest netlist one M6 edge at the
east column's pin edge ran over again (capacity 6, usage 7, ``u_return``
nets crossing the column), also with 5%, so M6 now keeps nothing back.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Pin access fix
   * - Global route overflow
     - 42 (M6 39, M3 2, M5 1)
     - 1 (M3), then 0 with M3 at 20%
   * - Router violations
     - 1,492 after 10 rounds, not converging
     - 0 after 5 rounds (3,698 in the first)
   * - Detailed route time
     - about 4 min
     - 31 s
   * - Setup WNS at SS, extracted
     - +3.8 ps (shorts allowed, an estimate)
     - -5.2 ps, TNS -7.8 ps
   * - Hold WNS at SS and FF, extracted
     - -31.1 and -22.1 ps
     - +19.2 and +2.4 ps

The right column is the run on the RTL of that hour (31,320 cells after
synthesis), with the M6 setting alone. The remaining setup misses were the
command input registers (``u_command.in_entry``), which the ECO stage
(``slice_eco``) takes on.
