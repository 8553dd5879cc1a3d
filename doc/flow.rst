Implementation flow
===================

The flow is a set of Tcl scripts driven by make. ``tools/tools.mk`` holds the
tool command lines, ``flow/lib/`` the steps that several stages or levels
repeat, and ``flow/<level>/`` one script per stage with the level's settings in
``setup.tcl``. Each stage reads the database of the stage before and writes its
own database and a DEF into ``$(BUILD_DIR)/<level>/<stage>/``. OpenROAD can't
read the layout tool's database, so pictures and the floorplan check read the DEF.

A stage is redone only when the content of what it reads changes. Its
``inputs.sha`` holds a hash of its input files, scripts, settings, tool
version and thread count, and make compares
stamps, never dates. Every layout run uses 8 threads (``THREADS``), because
the placer, the tree builder and the routers give slightly different results
on another count. A comment added to the RTL
reruns synthesis, but if the netlist comes out the same, nothing after it runs
again.

Slice flow
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Output in ``$(BUILD_DIR)/eru_slice/``
   * - ``make synth-slice``
     - synthesis (``tools/synth.tcl``)
     - ``synth/eru_slice.v``, ``cells.rpt``, ``paths.rpt``
   * - ``make floorplan-slice``
     - floorplan (``floorplan.tcl``), then power grid (``pdn.tcl``)
     - ``1_floorplan/``, ``2_pdn/`` with ``2_pdn.png``
   * - ``make place-slice``
     - placement (``place.tcl``), then the floorplan check
     - ``3_place/`` with ``3_place.png``, ``3_place.rpt``,
       ``paths.tsv``, ``scan_chains.txt``
   * - ``make cts-slice``
     - clock tree and repair (``clock.tcl``)
     - ``4_cts/`` with ``clock.rpt``, ``4_cts.rpt``, ``4_cts.checks``
   * - ``make global-route-slice``
     - global route and repair (``global_route.tcl``)
     - ``5_global_route/`` with ``congestion.rpt``
   * - ``make route-slice``
     - detailed route and extraction (``route.tcl``)
     - ``5_route/`` with ``drc.rpt``, ``5_route.spef``, ``5_route.rpt``
   * - ``make eco-slice``
     - hold and setup repair on the routed database, routing of the
       touched nets, fillers (``eco.tcl``), GDS, picture
     - ``6_final/`` with ``6_final.def``, ``.gds``, ``.v``, ``.spef``,
       ``.png``, ``drc.rpt``, ``clock.rpt``
   * - ``make views-slice``
     - abstract and timing views (``views.tcl``)
     - ``views/eru_slice.lef``, ``eru_slice_{SS,TT,FF}.lib``
   * - ``make equiv-slice``
     - equivalence of ``6_final`` with the RTL
     - ``equiv/`` with ``equiv.out``, ``passed``

Synthesis
   Synthesis maps the RTL at the real clock with the functional SDC, keeps every
   register by name, infers clock gates and leaves out flops that have no scan
   twin. ``cells.rpt`` counts cells by module.

Floorplan
   The netlist's flops are swapped for their scan twins first (``SDFHx*``, by
   an odb script in ``flow/lib/scan.tcl``), with ``scan_en`` on every scan
   enable and on the test enable of every clock gate. The core is then sized
   from the swapped netlist: the width is fixed at 100 um by the bus plan, and
   the height is the least even number of rows that holds the cells, the
   macros and the taps at 63% utilization. An even count puts VSS rails on both
   core edges. The 40 um corridor lies above the core, across the whole die,
   with a placement blockage and M4 and M6 routing blockages, so the top's
   trunk has all 1,458 M4 and M6 tracks there. The core keeps a 0.54 um margin
   below the corridor because the rail vias of the top row land on M4. M2 is
   blocked over the corridor as well, so that the link wires cross it straight
   on M3 and M5. A jog there on M2 would need a via stack from M5 with an M4
   pad, and the router left such jogs as shorts with the M4 blockage at the
   north pins.

   The four register files are found by their master and placed by bank
   number: banks 0 and 1 in a column at the west edge (FN, pins east), banks
   2 and 3 in a second column 20 um further east (N, pins west). Each bank's
   origin sits on the M4 track grid (y = 0.576 um and 34.176 um), so that
   every pin, an M4 stub of 24 x 24 nm on a 0.144 um pitch, lies on an M4
   track. M4 takes wires on its tracks alone, and a pin between two tracks
   can only be reached by a via from M5. Their pins
   face each other across that channel, where the write data of fills and
   stores and the read data of every bank meet. Both columns stand at the
   south edge, so the link logic north of them takes the link wires that come
   down through the corridor, and the east edge stays free for the slice's own
   pins.

   Pins are placed by query: every ``nreq_*`` and ``nrsp_*`` port on the north
   edge, west half, on M3 and M5, which may cross the corridor; every other
   port on the east edge in the 30 um below the corridor, on M4 alone, every
   other track (281 pins take about 27 um). The clock pin sits in the middle
   of that band, also on M4, next to the bus stop, where the top's clock tree
   already runs in both arms. The slices of the vertical arm are mirrored
   (FS), and a mirrored copy can bring the pins of only one horizontal layer
   onto the top's tracks, because the M4 tracks (offset 12 nm, pitch 48 nm)
   and the M6 tracks (16 nm, 64 nm) don't line up once the slice is flipped.
   With M4 alone, the top moves each copy by less than a pitch until every
   east pin is on a track, in N and in FS. The north pins are vertical and
   keep their x in both orientations.

Power grid
   M1 and M2 rails, M5 straps at a 2.7 um pitch and M6 straps at 5.4 um, and
   the M6 straps as the slice's supply pins. The grid stays inside the core,
   so the corridor gets no supply metal. The register files' M4 supply bars
   connect to the M5 straps that cross them. The register files draw most of
   the current. With M5 at 5.4 um as well, sign-off's static analysis put
   1.86% of drop on VSS (limit 1%), at the row ends beside bank 2, and most of
   it in the M5 to M6 vias that carry the banks' current. Halving the M5 pitch
   doubles those vias: with the banks alone drawing current, the drop fell
   from 1.31% to 0.50% on VSS and from 1.33% to 0.48% on VDD. More M5 straps
   over the banks alone (1.35 um, in the macro grid) gave 1.26% and 1.42%.

   Those bars end 24 nm short of the pins, and the bars are wide metal, which
   needs 72 nm to anything on M4. A via dropped onto a pin has an M4 pad of
   46 nm, which reaches into that gap. The power-grid stage therefore puts an
   M5 obstruction (supply nets excepted) over the 0.1 um pin strip of each
   register file, from its pin edge to the start of its M4 obstruction. No
   via can then land on a pin, and the router enters every pin along its M4
   track from the channel, with a wire that ends at the pin's inner edge. The
   obstruction is made after ``pdngen``, which would otherwise cut its M5
   straps there. The 2 um halo that the tap cells leave around each bank,
   where no rows are, is the keep-out along each pin edge.

   On M2 and M3 the kit's spacing depends on the lengths of the edges that
   face each other (ASAP7 PDK Design Rule Manual, section 3.12): a line end or
   any other edge of at most 36 nm needs 25 nm to a longer edge (S.2), two
   such short edges 27 or 31 nm (S.3 to S.5), where two long edges need
   18 nm. The router's technology LEF holds 18 nm for all but line ends that
   face each other. ``pdngen`` draws a 90 x 34 nm M3 pad in each stack from
   the rails to the M5 straps, off the M3 track grid, so that a wire on the
   track beside a pad can lie 21 nm from the pad's 34 nm side.
   ``clear_supply_pads`` (``flow/lib/asap7.tcl``) moves each side that lies
   18 to 25 nm from the wire on the nearest track out to 17 nm from it, under
   the router's 18 nm, so that the router keeps that track clear past the
   pad; 6,979 of the 13,930 pads are 4 nm wider. A pad drawn taller, with
   long sides, would bring those sides 24 nm from the line ends on the tracks
   that cross it.

Placement
   A first placement by wire length gives the flops their places, and the 24
   scan chains are then stitched by location: the flops are ordered in a
   serpentine over 5 um bands of rows and cut into 24 equal chains (at most
   500 flops each, so that four slices along an arm stay within 2,000), each
   from ``scan_in[i]`` to ``scan_out[i]``. The order is written to
   ``scan_chains.txt``. Every port then gets a buffer (``scan_en`` by hand,
   since ``buffer_ports`` leaves ports under case analysis alone), the design
   is placed again for timing, and repair, detailed placement, setup repair
   and detailed placement follow. Clocks are still ideal. ``3_place.rpt`` gives
   the utilization, the SLVT share, WNS and TNS at SS with the SDC's 20 ps
   uncertainty, and the worst paths. ``paths.tsv`` lists every register within
   a tenth of the cycle of failing, with its start point, logic depth, wire
   and distance, for the RTL's authors.

Floorplan check
   ``scripts/check_floorplan.py`` reads the placed DEF and
   ``flow/eru_slice/setup.tcl`` and fails when the utilization outside the
   corridor is more than 3 points from 63%, a cell lies in the corridor, a
   corridor blockage is missing, a pin is off its side or layers, a register
   file is turned, outside the core or facing its pins to the core edge, or
   any shape is above M6. ``tests/test_check_floorplan.py`` runs it on a small
   DEF and on one fault of each kind.

Clock tree
   ``clock.tcl`` reads the placed design with the SS and FF views. Clock wires
   are estimated on M5, where the tree runs, and the tree is built of
   ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` LVT buffers under a ``BUFx24`` root,
   with a skew bound of 30 ps and a sink slew of 60 ps at SS. The eight
   register-file clock pins are taken off ``clk`` first. Left on it, the tree
   builder put them on a tree of their own, balanced apart from the flops and
   far behind them, which cost about 1,000 more hold buffers on their inputs. After the tree each macro
   gets a ``BUFx12f`` of its own beside its pins, driven from the net above the
   nearest ungated leaf, so it stands level with the leaf buffers.

   The command input registers, found from ``cmd_valid`` and ``cmd_data``
   through buffers and gates that feed one pin each (``in_valid_q`` sits
   behind its reset gate), get leaf buffers of their own, at most 16
   registers each, first beside their leaf buffer. Their inputs arrive at 75%
   of the cycle with a minimum delay of 0, both counted from the mean clock
   arrival, so their window between setup at SS and hold at FF is narrow.
   With the 5% derates the early and late clock arrivals lie about 8% either
   side of the mean, which alone takes some 55 ps at SS and 23 ps at FF, and
   a hold buffer costs twice its FF delay at SS. Which tap fits depends on the
   shape of each new tree: one level up served one netlist and put them 36 ps
   late at FF on the next, where their own buffers hung at the far end of a
   heavily loaded leaf net. Wire delay is the same at both corners, while the
   mean slows down by 1.6 times from FF to SS.

   The SDC is read again with ``clock_tree_built`` set, so that the port
   delays count from the mean arrival, and each of these buffers is then
   placed by measurement (``place_clock_taps``). For each buffer the flow
   takes the registers' mean clock arrival against the mean of all registers
   at SS and FF (as sign-off counts, not against the flow's reference pin),
   and their worst setup slack at SS and hold slack at FF. It then tries the
   tree nets whose driver stands within 40 um, six of them in the order that
   the buffer's last measured delay predicts, each with ``BUFx16f`` down to
   ``BUFx4f`` in LVT and RVT, and keeps the choice that leaves the most setup
   slack once hold at FF is met with 3 ps to spare, counting a hold buffer's
   SS delay as twice its FF delay. Every choice stays within 20 ps of the
   mean at both corners, 10 ps inside sign-off's bound for port registers. RVT
   buffers usually win, because they slow down more from FF to SS than the
   tree does, which makes the registers early at FF and not at SS.
   ``clock.rpt`` lists each buffer's tap, size, slacks and offsets before and
   after.

   Setup is then repaired, then hold. The command input registers get their
   own hold pass first (``pad_port_holds``): a register under its hold target
   gets a buffer in front of its data pin, whose size and threshold
   (``BUFx2`` in SLVT, LVT or RVT, or ``BUFx4f`` RVT) are chosen by measuring
   both corners, so that the smaller of its hold and setup margins is as large
   as it can be, and a second one where that margin grows again. The general
   repair then brings every path to the SDC's 8 ps uncertainty and a margin of
   5 ps for flat timing at the top.

   The flow times SS and FF in one session, where the port delays count from
   one reference register, the one nearest both means. It can stand several ps
   from the mean at one corner, while sign-off, one corner a session, counts
   from each corner's own mean. The command input registers therefore get a
   clock uncertainty of their own during repair (``set_port_margins``): the
   SDC's value, plus the reference's offset at the corner where it makes the
   flow optimistic, plus 3 ps for the difference between the flow's extraction
   and sign-off's (measured at 0.7 ps for hold and 2 ps, pessimistic, for
   setup on the same layout). Their hold target drops the 5 ps margin for flat
   timing, because the top holds these inputs to its own budget. Reports are
   made with the SDC's values alone.

Global route
   ``global_route.tcl`` routes signals on M2 to M6 with the capacity of M2,
   M4 and M5 cut by a quarter, M3 by a fifth and M6 not at all. M6 is the
   one horizontal layer over the register-file columns, since their
   obstructions cover M1 to M4, and it has no cell pins to reach. With a
   quarter held back there too, 39 gcell edges along the pin edge of the east
   column overflowed on M6, all with free tracks, and with a tenth held back
   one such edge was still over on the newest netlist. M3 takes the port nets down
   the die's narrow last gcell column below the east pin band, where one edge
   stayed over by a track. The corridor's M4 and M6 blockages stay in the
   database. The SDC is read again on the global routes, so that the
   reference register is chosen on them. Setup and hold are then repaired,
   with the command input registers' margins, and the routes are updated.
   The log gives the overflow by layer, and
   ``congestion.rpt`` the places.

   M1 is left to the cells. Every ASAP7 cell has its pins on M1, on the same
   36 nm pitch as the M1 tracks, and the supply rails run along each row on
   M1 as well, so a signal wire on M1 would sit on some cell's pin track and
   take away its way in. Signals therefore start on M2, as in the platform,
   and reach the cell pins by a via from M2 to M1.

Detailed route
   ``route.tcl`` routes in detail from the global routes, writes the router's
   markers to ``drc.rpt`` and saves ``5_route``. It then extracts the wires
   with the platform's rules, reads the SDC again on them (and the SPEF after
   it, since a load set later is timed wrongly until then) and reports timing
   at SS and FF, which the ECO starts from.

ECO
   ``eco.tcl`` works on the routed database. It extracts the wires with the
   platform's rules and reads the SDC again on them, as sign-off does. The
   command input registers get their margins and their own hold pass, as
   after the tree, and hold is then repaired at SS and FF to the SDC's 8 ps
   uncertainty and the 5 ps margin that flat timing at the top takes back,
   and then setup. Hold buffers sized on placement estimates, and the
   repairs' own resizing, can leave a command input path with hold to spare
   and setup short, or the other way round, once the wires are extracted.
   The register and every buffer between it and its port (the port buffer
   included) are therefore sized again, in turn, to the size and threshold
   (``SDFHx1`` to ``SDFHx4``, and ``BUFx2``, ``BUFx3`` or ``BUFx4f``, each in
   SLVT, LVT or RVT) that gives the largest of the smaller of its two margins,
   measured at both corners. A faster register gains on both checks, since an
   SLVT flop has a shorter setup time and a shorter hold time than an RVT
   one. New and resized cells are legalized, every net whose pins
   were added, resized or moved loses its wires, and the global routes are
   updated incrementally. The router then draws those nets anew, the rows are
   filled with filler cells of every threshold, and ``6_final.odb``,
   ``6_final.def`` and ``6_final.v`` are written before a last extraction,
   which gives ``6_final.spef`` and the timing of ``6_final.rpt``, with the
   SDC read again on it and its margins alone.
   ``scripts/merge_gds.py`` streams the DEF to ``6_final.gds`` with KLayout
   and the cells' GDS. The register file has no layout, so its cell stays
   empty, as in the stock flow, and sign-off takes it as a black box with its
   LEF pins. Drawn from its LEF, its own pins end 24 nm from its own supply
   bars and break M4.S.2. ``6_final.png`` is the picture of the routed slice.

Views
   ``make views-slice`` writes ``views/eru_slice.lef`` and one Liberty view a
   corner (``eru_slice_SS.lib``, ``_TT``, ``_FF``), each in a session of its
   own with that corner alone, from ``6_final`` and its SPEF, with
   ``clock_tree_built`` set and the SDC less its ``set_driving_cell`` lines.
   With several corners loaded, every view would get the slow clock to
   output, and the driving cell would be counted into every arc. The abstract
   drops the corridor's M4 and M6 blockages, so the top can route its trunk
   there, and keeps the M2 one. Supply pins are the M6 straps.

   The abstract's obstructions close the slice's shapes, so a line end or a
   corner inside the slice lies on a long obstruction edge, to which the
   top's router holds 18 nm, where the kit asks up to 31 nm from a line end
   and 20 nm from a corner (S.3 to S.6). ``scripts/abstract_clearance.py``
   reads the slice's GDS and, within 0.6 um of its outline (the top's
   keep-outs stop 0.5 um in from the edge), adds to the M2 and M3
   obstructions a zone 13 nm deep in front of each edge of at most 36 nm and
   round each convex corner, inside the outline and off the pins: 0.376 um2
   on M2 and 0.092 um2 on M3. Long edges keep the closed edge, since 18 nm is
   the kit's gap between long edges and on tracks a line end of the top does
   not face them. Growing every obstruction instead costs the top's router
   the channels between the slices (runs/short_edge_gaps.rst). The closed
   abstract is kept as ``views/eru_slice_closed.lef``.

   The GDS draws each block pin on its layer's drawing purpose as well as on
   the pin purpose (``scripts/merge_gds.py``), since the kit's rules read
   only the drawing purpose as metal, and a pin that no wire of the slice
   covers, on an input that the slice does not use, is otherwise no metal,
   while the top's router counts it into the pad of the via it lands there.

Checks
   Every layout stage writes ``<stage>.checks``: unconstrained endpoints,
   SDC queries that matched nothing, illegal macros, unconnected supply pins,
   and WNS and TNS of setup and hold at each corner. The routed stage adds the
   router's violations, unrouted nets and wiring faults.
   ``make check-flow-slice`` runs ``scripts/check_flow.py`` on them, which
   fails on any count above zero or on negative slack at the last stage,
   unless ``signoff/pending`` has a row ``eru_slice.flow.ITEM``. A row that
   covers nothing fails too. ``make check-slvt-slice`` holds the SLVT share of
   cells to 28%.

Equivalence
   ``make equiv-slice`` writes the netlist of ``6_final`` without
   physical-only cells and proves it equal to the RTL. Only a proof passes:
   any other end of the checker, an undecided point included, fails the
   target, and ``equiv/passed`` is written only on success. The reference is written from the
   RTL with the register file as a box and without ``scan_out``, which is also
   taken off a copy of the netlist. ``scan_en`` and ``test_mode`` are held at
   0. The checker's commands and job template are in ``tools/``.

For later stages
----------------

- The flow times the functional mode only. The shift mode's hold (flop to
  flop along the chains) needs its own repair pass with
  ``constraints/eru_slice.shift.sdc``.

Top flow
--------

The top (``mk/top.mk``) runs the same way on the slice's abstract and views,
from ``flow/eru_top/``. Its stages up to placement read the slice's SS view
alone. From the clock tree on, each stage times SS and FF in one session, each
corner with the slice's own view.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Output in ``$(BUILD_DIR)/eru_top/``
   * - ``make synth-top``
     - synthesis against the slice's SS view
     - ``synth/eru_top.v``
   * - ``make floorplan-top``
     - floorplan and pins, then power grid
     - ``1_floorplan/``, ``2_pdn/``
   * - ``make place-top``
     - placement, trunk repeaters, then the floorplan check
     - ``3_place/`` with ``3_place.rpt``, ``3_place.checks``
   * - ``make cts-top``
     - clock tree, slice clock buffers, setup repair at SS and hold repair
       at FF (``clock.tcl``)
     - ``4_cts/`` with ``clock.rpt``, ``alignment.rpt``, ``4_cts.checks``
   * - ``make global-route-top``
     - global route on M2 to M7, congestion by region and layer, timing on
       the routes, repair only where the route has no overflow
       (``global_route.tcl``)
     - ``5_global_route/`` with ``congestion.rpt``,
       ``congestion_regions.rpt``, ``5_global_route.checks``
   * - ``make route-top``
     - detailed route in two calls of the router (``route.tcl``), then the
       repair of its last violations, whose nets are routed again, fillers
       and extraction (``eco.tcl``), picture, GDS
     - ``5_route/`` with ``drc.rpt`` and ``5_route.checks``; ``6_final/``
       with ``6_final.def``, ``.odb``, ``.v``, ``.spef`` (when extraction
       runs), ``.png``, ``.gds``, ``drc.rpt``
   * - ``make equiv-top``
     - equivalence of ``6_final`` with the RTL, the slices as boxes compared
       at their pins
     - ``equiv/`` with ``equiv.out``, ``passed``

Power grid
   The top's rails reach M8 through M3 straps, 90 nm wide, so each strap's
   end is a long edge, and a line end facing it needs 25 nm (M3.S.2), where
   the router holds 18 nm. ``guard_supply_ends`` (``flow/lib/asap7.tcl``)
   puts a routing obstruction, supply nets excepted, over the last 11 nm of
   each M3 strap and 7 nm past its end (636 on run 38d), so the router's
   18 nm from it is 25 nm from the strap. ``clear_supply_pads`` runs here too,
   and finds no M2 or M3 pad.

Clock tree
   ``clk`` enters on the router's edge at the inner corner of the L, the
   middle of the tree's reach, which brought the mean arrival at SS from
   777 ps (entry on the hub's west edge) to about 540 ps. The tree builder
   takes the slices' insertion delay from the
   ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of their views.
   Each slice clock pin then gets a buffer of its own, whose size is chosen by
   measurement so that the slice's flops land nearest the mean arrival of the
   top's registers at both corners. ``alignment.rpt`` lists, for each corner,
   each slice's pin arrival, the view's insertion delay at the pin's slew and
   the flops' offset from the mean, and the spread of the registers on port
   paths around the mean.

   Two groups of registers get their clock early on purpose
   (``lane_advances`` in ``clock.tcl``): the hub's lane registers by 50 ps
   and the corner station's by 120 ps. They launch the commands of the two
   arms, whose paths into the far slices and into stop 3's station were the
   worst of run 35d, while the paths into them had slack to spare. The
   advance is a latency on their clock pins, which the tree builder builds as
   skew and then removes (``-latency_as_skew``). On run 36c the tree put the
   corner's registers 75 ps and the hub's 38 ps before the mean at SS (47 and
   24 ps at FF), with 90 ps asked for the corner. Hold on the paths out of
   them is repaired with the rest. Registers that a port reaches, or that
   reach a port, stay out of the advance, since sign-off holds them within
   its port skew limit of the mean (on run 36c two scan-chain ends among the
   corner's lane registers broke it).

Repair stage
   ``eco.tcl`` repairs the router's last violations, then timing on the
   layout tool's extraction in rounds that each route again. Its late steps
   time the layout on OpenROAD's extraction instead (``flow/lib/extract.tcl``,
   the platform's rules with the via resistances of its wire settings on the
   cut layers), which gave sign-off's SPEF byte for byte: the layout tool's
   own read run 35d 54 ps better at SS than sign-off, and its clock at FF up
   to 28 ps early. On that extraction the far arm's lane-select nets of 100 um
   or more on paths that miss setup are routed again with twice the spacing on
   M6 and M7, hold is repaired to a 5 ps margin, and the final timing and
   ``6_final.spef`` are made.

Global route
   ``congestion_regions.rpt`` gives, for the hub, each corridor and channel,
   the margin above the horizontal arm and the outer channel, the tracks that
   the router found lacking in each direction and the use of each layer's
   tracks by the route guides. ``global_route_overflow`` in the checks file
   is the total of tracks lacking. A route with overflow is timed but not
   repaired. A global route with overflow or with setup at SS worse than
   -30 ps is still routed in detail, for a first layout, but in at most 8
   rounds, and ``route.tcl`` warns of it (``FLW-0002``). Extraction refuses a
   layout with shorts; the stage then writes ``extraction_refused 1`` to its
   checks and times the layout on placement estimates.

Scan
   The floorplan stage swaps the top's flops for scan flops
   (``flow/eru_top/scan.tcl``), and placement stitches chains 48 to 51 by
   clock and location after global placement and connects slices 3 and 7 to
   ``scan_out``. ``make check-scan-top`` follows every chain in the placed
   DEF.

Gaps at short edges
   ``make check-gaps-slice`` and ``make check-gaps-top`` run
   ``scripts/check_gaps.py`` on each level's whole GDS, the slices in the
   top's included. It measures the M2 and M3 spacing rules of the ASAP7 PDK
   Design Rule Manual, section 3.12, by the lengths of the two edges that face
   each other (S.1 to S.5), and corner to corner (S.6), and fails on any place
   under its rule, with the places in ``6_final/gaps.txt``. It stands in for
   two things that sign-off's drc does not do on these layouts: sign-off
   checks a draw of 10 um windows of a large die, not all of it, and the
   flow's deck that it runs keeps an S.2 marker only where it touches no edge
   longer than 36 nm, so a short edge facing a long one, the case of that
   rule, is never measured, and its S.1, S.3 and S.4-5 rules drop each marker
   that touches an edge of another length class. M1 is left out (only the kit's cells draw it), and so are the
   line-end rules of M4 to M7, which sign-off does not judge.
   ``tests/test_check_gaps.py`` draws each rule at its limit and 1 nm under
   it, and the check fails each one on M2 and on M3.

Checks
   ``make check-flow-top`` reads the checks file of every top stage
   (``3_place``, ``4_cts``, ``5_global_route``, ``6_final``), as the slice's
   gate does.
