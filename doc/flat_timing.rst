Flat timing of the top and its slices
=====================================

The top is timed on the slices' Liberty views, which hide every path inside a
slice and model its clock tree as a single latency. Flat timing reads both
levels as netlists instead: the top's own cells, and each of the eight slices
as a hierarchical instance of the routed ``eru_slice`` with its own extracted
parasitics. Every bus segment is then timed from register to register across
the slice boundary, with the slice's real port logic and clock tree in the
path.

Running it
----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in six sessions of the
place-and-route tool, one corner of one mode each, and leaves its files in ``$(BUILD_DIR)/flat/``:

.. list-table::
   :header-rows: 1

   * - Session
     - Does
     - Writes
   * - ``top``
     - reads the top's database with the slice's abstract and SS view, writes
       the top's netlist and the parasitics of its own nets
     - ``eru_top.v``, ``eru_top.spef``, ``top.log``
   * - ``SS``
     - setup at SS, whole design and each segment
     - ``segments_SS.tsv``, ``summary_SS.txt``, ``SS.log``
   * - ``FF``
     - hold at FF, whole design and each segment
     - ``segments_FF.tsv``, ``summary_FF.txt``, ``FF.log``
   * - ``shift_SS``, ``shift_FF``
     - the same in the shift mode, with the scan chains as segments
     - ``segments_shift_*.tsv``, ``summary_shift_*.txt``
   * - ``report``
     - joins the corners and modes into one table, the slice ports' worst
       slacks and a checks file
     - ``segments.txt``, ``slice_ports.tsv``, ``flat.checks``

Each corner session reads the ASAP7 Liberty of its corner (LVT, SLVT and RVT),
the register file's typical view, the slice's ``6_final.v`` and the top's
netlist. It links ``eru_top`` with ``link_design -hier``, so the slices are
modules and not blocks, and stops unless there are exactly eight
``g_slice[N].u_slice`` instances of the module ``eru_slice``. The top's SPEF
is read once, and the slice's once per instance with
``read_spef -path g_slice[N].u_slice``. The slice's SPEF
(``FLAT_SLICE_SPEF``, by default ``eru_slice.spef`` in the same folder) is
OpenROAD's extraction of the slice's routed DEF (``flow/lib/extract.tcl``),
the extractor that sign-off reads both levels with; the routed top's
``6_final.spef`` comes from the same script. The top's functional SDC is read last,
with ``::clock_tree_built`` set to 1 as in the flow after the tree.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FLAT_TOP_DB``
     - ``$(TOP_DIR)/3_place/3_place.odb``
     - the top's layout database
   * - ``FLAT_TOP_PARASITICS``
     - ``placement``
     - ``placement`` or ``global_routing`` estimates, or the path of an
       extracted SPEF of the top
   * - ``FLAT_TOP_CLOCK``
     - ``ideal``
     - ``ideal`` until the top has a clock tree, then ``propagated``
   * - ``FLAT_SLICE_SPEF``
     - ``$(FLAT_DIR)/eru_slice.spef``
     - the slice's parasitics, made from ``$(SLICE_DIR)/6_final/6_final.def``

Once the top is routed, the run is
``make flat-timing FLAT_TOP_DB=$(TOP_DIR)/6_final/6_final.odb FLAT_TOP_PARASITICS=<its SPEF> FLAT_TOP_CLOCK=propagated``.
A run with ``THREADS=4`` takes about 2.5 minutes. ``make bus-plan`` then writes
the bus plan (doc/bus_plan.rst) and the slice ports' slack table
(doc/budgets_slack.rst) from the routed DEF and this run, and
``scripts/check_flat.py`` fails on any segment that misses setup or hold, on a
segment without a path and on a loaded driver without parasitics.

Clocks at the top
~~~~~~~~~~~~~~~~~

The top has no clock tree yet. Its ``clk`` net runs unbuffered from the port
to some 5,800 registers and the eight slice pins, and propagated through the
placement estimates it gives over 15 ns of latency. With
``FLAT_TOP_CLOCK=ideal`` the script therefore undoes the SDC's
``set_propagated_clock`` and propagates the clock only from each slice's clock
root (``clkbuf_0_clk/A``), with the top's wire to that pin set to zero delay
and zero slew. The slice's registers then see their own tree, as in the
slice's sign-off.

The top's registers get an ideal latency equal to the mean clock arrival of a
slice's registers at that corner (190.1 ps at SS and 118.6 ps at FF in the run
below). This is the balance that the top's tree is meant to reach and that the
port budgets (doc/budgets.rst) assume. Without it, every command segment
gained and every return segment lost about 190 ps at SS. The port budgets'
reference register is picked while the SDC is read, through the unbuilt net,
and its arrival then becomes ideal like the others.

What is left out
~~~~~~~~~~~~~~~~

- The top's clock tree: its skew and latency are ideal, as above.
- The top's routing: its nets have placement estimates (M4 to M7 average,
  with the trunk's layers as the placement gave them), not extracted
  parasitics.
- Crosstalk, and the shift mode. Only the functional mode is timed.
- Filler and tap cells of the slice netlist, which have no Liberty view and
  are linked as empty cells.

Checks
------

``flat.checks`` holds one item a line. A segment whose worst path cannot be
found is written as ``none`` and counted in ``segments_without_path``. Any
such segment fails the run, as does a missing input file, a slice that is not
linked as hierarchy, a slice clock root that is not found, or a ``read_spef
-path`` whose instance does not exist.

.. list-table::
   :header-rows: 1

   * - Item
     - Meaning
   * - ``setup_wns_ss``, ``setup_tns_ss``
     - worst and total negative setup slack over the whole design at SS (ps)
   * - ``hold_wns_ff``, ``hold_tns_ff``
     - the same for hold at FF
   * - ``unannotated_loaded_drivers_ss``, ``_ff``
     - drivers with loads that have no parasitics
   * - ``segment_setup_NAME``, ``segment_hold_NAME``
     - worst slack of each segment
   * - ``segments``, ``segments_without_path``
     - 96 functional segments (and ``shift_segments``, 10 scan chain segments), and how many had no path

Segments
--------

The segments are the station-to-station paths of the bus plan
(doc/floorplan.rst, Bus plan). The command segments end at the slice's
command input registers and the return, credit and error segments start at
its output registers, both inside the slice. The hold lines run outward,
from the hub through stops 0 to 3 to the corner station and on up stops 4 to
7. Setup is at SS and hold at FF, both in ps. The start and end are those of
the worst setup path.

The figures below are from the make check run of commit fb1e6a5 (the routed
slice and the placed top of that run).

.. list-table::
   :header-rows: 1

   * - Segment
     - Setup SS
     - Hold FF
     - Start
     - End
   * - hub lanes to slice 0 commands
     - 92.7
     - 119.0
     - ``u_hub.u_dispatch.lane_select[0]$_DFF_P_``
     - ``g_slice[0].u_slice/u_command.in_entry[58]$_DFF_P_``
   * - hub lanes to slice 1 commands
     - 55.0
     - 154.5
     - ``u_hub.u_dispatch.lane_select[17]$_DFF_P_``
     - ``g_slice[1].u_slice/u_command.in_entry[123]$_DFF_P_``
   * - hub lanes to slice 2 commands
     - 61.0
     - 180.7
     - ``u_hub.u_dispatch.lane_select[2]$_DFF_P_``
     - ``g_slice[2].u_slice/u_command.in_entry[96]$_DFF_P_``
   * - hub lanes to slice 3 commands
     - 4.3
     - 203.9
     - ``u_hub.u_dispatch.lane_select[3]$_DFF_P_``
     - ``g_slice[3].u_slice/u_command.in_entry[106]$_DFF_P_``
   * - hub lanes to corner station
     - 136.2
     - 180.6
     - ``u_hub.u_dispatch.lane_select[7]$_DFF_P_``
     - ``u_corner.lane_select_out[3]$_DFF_P_``
   * - corner station to slice 4 commands
     - 111.8
     - 86.6
     - ``u_corner.lane_select_out[0]$_DFF_P_``
     - ``g_slice[4].u_slice/u_command.in_entry[109]$_DFF_P_``
   * - corner station to slice 5 commands
     - 75.6
     - 120.7
     - ``u_corner.lane_select_out[13]$_DFF_P_``
     - ``g_slice[5].u_slice/u_command.in_entry[115]$_DFF_P_``
   * - corner station to slice 6 commands
     - 73.4
     - 160.0
     - ``u_corner.lane_data_out[493]$_DFF_P_``
     - ``g_slice[6].u_slice/u_command.in_entry[109]$_DFF_P_``
   * - corner station to slice 7 commands
     - 52.2
     - 210.9
     - ``u_corner.lane_data_out[424]$_DFF_P_``
     - ``g_slice[7].u_slice/u_command.in_entry[40]$_DFF_P_``
   * - slice 4 returns to corner station
     - 86.3
     - 69.9
     - ``g_slice[4].u_slice/u_return.ret_valid[2]$_SDFF_PP0_``
     - ``u_corner.return_word_out[208]$_DFF_P_``
   * - slice 5 returns to corner station
     - 46.9
     - 160.0
     - ``g_slice[5].u_slice/u_return.ret_tag[17]$_DFFE_PP_``
     - ``u_corner.return_word_out[213]$_DFF_P_``
   * - slice 6 returns to corner station
     - -22.7
     - 198.9
     - ``g_slice[6].u_slice/u_return.ret_data[56]$_DFFE_PP_``
     - ``u_corner.return_word_out[272]$_DFF_P_``
   * - slice 7 returns to corner station
     - 0.1
     - 234.7
     - ``g_slice[7].u_slice/u_return.error_q$_DFFE_PP_``
     - ``u_corner.return_word_out[214]$_DFF_P_``
   * - slice 0 returns to hub
     - 84.4
     - 106.1
     - ``g_slice[0].u_slice/u_return.ret_valid[1]$_SDFF_PP0_``
     - ``u_hub.u_return.ret_data[140]$_DFF_P_``
   * - slice 1 returns to hub
     - 47.2
     - 158.8
     - ``g_slice[1].u_slice/u_return.ret_valid[0]$_SDFF_PP0_``
     - ``u_hub.u_return.ret_data[69]$_DFF_P_``
   * - slice 2 returns to hub
     - 9.7
     - 191.2
     - ``g_slice[2].u_slice/u_return.ret_valid[3]$_SDFF_PP0_``
     - ``u_hub.u_return.ret_data[287]$_DFF_P_``
   * - slice 3 returns to hub
     - -8.8
     - 224.2
     - ``g_slice[3].u_slice/u_return.ret_valid[2]$_SDFF_PP0_``
     - ``u_hub.u_return.ret_data[210]$_DFF_P_``
   * - corner station returns to hub
     - 38.0
     - 199.7
     - ``u_corner.return_valid_out[2]$_DFF_P_``
     - ``u_hub.u_return.ret_data[210]$_DFF_P_``
   * - slice 0 credit to hub
     - 318.0
     - 123.0
     - ``g_slice[0].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_hub.u_dispatch.credit_return[0]$_SDFF_PP0_``
   * - slice 1 credit to hub
     - 281.1
     - 155.6
     - ``g_slice[1].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_hub.u_dispatch.credit_return[1]$_SDFF_PP0_``
   * - slice 2 credit to hub
     - 158.8
     - 213.3
     - ``g_slice[2].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_hub.u_dispatch.credit_return[2]$_SDFF_PP0_``
   * - slice 3 credit to hub
     - 124.1
     - 240.3
     - ``g_slice[3].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_hub.u_dispatch.credit_return[3]$_SDFF_PP0_``
   * - slice 4 credit to corner station
     - 263.4
     - 149.8
     - ``g_slice[4].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_corner.credit_out[0]$_DFF_P_``
   * - slice 5 credit to corner station
     - 171.2
     - 189.8
     - ``g_slice[5].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_corner.credit_out[1]$_DFF_P_``
   * - slice 6 credit to corner station
     - 95.1
     - 251.3
     - ``g_slice[6].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_corner.credit_out[2]$_DFF_P_``
   * - slice 7 credit to corner station
     - 87.4
     - 273.9
     - ``g_slice[7].u_slice/u_command.cmd_credit$_SDFF_PP0_``
     - ``u_corner.credit_out[3]$_DFF_P_``
   * - corner station credits to hub
     - 138.0
     - 221.4
     - ``u_corner.credit_out[1]$_DFF_P_``
     - ``u_hub.u_dispatch.credit_return[5]$_SDFF_PP0_``
   * - slice 0 errors to hub
     - 363.2
     - 103.6
     - ``g_slice[0].u_slice/err_event[0]$_SDFF_PP0_``
     - ``u_hub.u_errors.error_event[0]$_DFF_P_``
   * - slice 1 errors to hub
     - 220.2
     - 143.1
     - ``g_slice[1].u_slice/err_event[0]$_SDFF_PP0_``
     - ``u_hub.u_errors.error_event[4]$_DFF_P_``
   * - slice 2 errors to hub
     - 145.7
     - 197.8
     - ``g_slice[2].u_slice/err_event[0]$_SDFF_PP0_``
     - ``u_hub.u_errors.error_event[8]$_DFF_P_``
   * - slice 3 errors to hub
     - 91.4
     - 232.3
     - ``g_slice[3].u_slice/err_event[2]$_SDFF_PP0_``
     - ``u_hub.u_errors.error_event[14]$_DFF_P_``
   * - slice 4 errors to corner station
     - 209.0
     - 66.2
     - ``g_slice[4].u_slice/err_event[1]$_SDFF_PP0_``
     - ``u_corner.error_out[1]$_DFF_P_``
   * - slice 5 errors to corner station
     - 148.7
     - 178.2
     - ``g_slice[5].u_slice/err_event[2]$_SDFF_PP0_``
     - ``u_corner.error_out[6]$_DFF_P_``
   * - slice 6 errors to corner station
     - 103.0
     - 202.8
     - ``g_slice[6].u_slice/err_event[2]$_SDFF_PP0_``
     - ``u_corner.error_out[10]$_DFF_P_``
   * - slice 7 errors to corner station
     - 43.1
     - 275.6
     - ``g_slice[7].u_slice/err_event[3]$_SDFF_PP0_``
     - ``u_corner.error_out[15]$_DFF_P_``
   * - corner station errors to hub
     - 96.0
     - 227.3
     - ``u_corner.error_out[0]$_DFF_P_``
     - ``u_hub.u_errors.error_event[16]$_DFF_P_``
   * - hub hold to stop 0
     - 452.5
     - 69.4
     - ``u_hub.u_return.hold[3]$_DFF_P_``
     - ``g_slice[0].u_stop.hold_seen[3]$_DFF_P_``
   * - stop 0 hold to stop 1
     - 327.4
     - 97.0
     - ``g_slice[0].u_stop.hold_seen[2]$_DFF_P_``
     - ``g_slice[1].u_stop.hold_seen[2]$_DFF_P_``
   * - stop 1 hold to stop 2
     - 267.0
     - 87.4
     - ``g_slice[1].u_stop.hold_seen[2]$_DFF_P_``
     - ``g_slice[2].u_stop.hold_seen[2]$_DFF_P_``
   * - stop 2 hold to stop 3
     - 383.6
     - 80.9
     - ``g_slice[2].u_stop.hold_seen[2]$_DFF_P_``
     - ``g_slice[3].u_stop.hold_seen[2]$_DFF_P_``
   * - stop 3 hold to corner station
     - 292.5
     - 87.9
     - ``g_slice[3].u_stop.hold_seen[1]$_DFF_P_``
     - ``u_corner.hold_out[1]$_DFF_P_``
   * - corner station hold to stop 4
     - 475.8
     - 55.0
     - ``u_corner.hold_out[1]$_DFF_P_``
     - ``g_slice[4].u_stop.hold_seen[1]$_DFF_P_``
   * - stop 4 hold to stop 5
     - 223.0
     - 115.3
     - ``g_slice[4].u_stop.hold_seen[2]$_DFF_P_``
     - ``g_slice[5].u_stop.hold_seen[2]$_DFF_P_``
   * - stop 5 hold to stop 6
     - 229.3
     - 100.2
     - ``g_slice[5].u_stop.hold_seen[2]$_DFF_P_``
     - ``g_slice[6].u_stop.hold_seen[2]$_DFF_P_``
   * - stop 6 hold to stop 7
     - 375.5
     - 104.2
     - ``g_slice[6].u_stop.hold_seen[1]$_DFF_P_``
     - ``g_slice[7].u_stop.hold_seen[1]$_DFF_P_``

Over the whole design the run read a setup WNS of -22.7 ps and a TNS of
-86.5 ps at SS, and a hold WNS of -112.6 ps and TNS of -140.0 ns at FF. The
setup misses are the far returns into the corner station (slice 6, -22.7 ps)
and the near returns into the hub (slice 3, -8.8 ps), which the placed top
with the slice's views read as met by 8 and 20 ps. The hold misses lie on the
command ports' paths into the hub's port buffers, not on any segment. They
have not been analysed yet.
