Implementation flow
===================

The flow is a set of Tcl scripts driven by make. ``tools/tools.mk`` holds the
tool command lines, ``flow/lib/`` the steps that several stages or levels
repeat, and ``flow/<level>/`` one script per stage with the level's settings in
``setup.tcl``. Each stage reads the database of the stage before and writes its
own database and a DEF into ``$(BUILD_DIR)/<level>/<stage>/``. OpenROAD can't
read the layout tool's database, so pictures and the floorplan check read the DEF.

A stage is redone only when the content of what it reads changes. Its
``inputs.sha`` holds a hash of its input files, scripts, settings and tool
version, and make compares stamps, never dates. A comment added to the RTL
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
     - detailed route, fillers, extraction (``route.tcl``), GDS, picture
     - ``6_final/`` with ``6_final.def``, ``.gds``, ``.v``, ``.spef``,
       ``.png``, ``drc.rpt``, ``clock.rpt``
   * - ``make views-slice``
     - abstract and timing views (``views.tcl``)
     - ``views/eru_slice.lef``, ``eru_slice_{SS,TT,FF}.lib``
   * - ``make equiv-slice``
     - equivalence with the RTL
     - ``equiv/``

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
   below the corridor because the rail vias of the top row land on M4.

   The four register files are found by their master and placed by bank
   number: banks 0 and 1 in a column at the west edge (FN, pins east), banks
   2 and 3 in a second column 20 um further east (N, pins west). Their pins
   face each other across that channel, where the write data of fills and
   stores and the read data of every bank meet. Both columns stand at the
   south edge, so the link logic north of them takes the link wires that come
   down through the corridor, and the east edge stays free for the slice's own
   pins.

   Pins are placed by query: every ``nreq_*`` and ``nrsp_*`` port on the north
   edge, west half, on M3 and M5, which may cross the corridor; every other
   port on the east edge in the 30 um below the corridor, on M4 and M6. The
   clock pin sits in the middle of that band on M6, next to the bus stop,
   where the top's clock tree already runs in both arms.

Power grid
   M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and the M6 straps as
   the slice's supply pins. The grid stays inside the core, so the corridor
   gets no supply metal. The register files' M4 supply bars connect to the M5
   straps that cross them.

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
   builder balanced them apart and clocked them 140 ps after the flops, which
   cost about 1,000 hold buffers on their inputs. After the tree each macro
   gets a ``BUFx12f`` of its own beside its pins, driven from the net above the
   nearest ungated leaf, so it stands level with the leaf buffers.

   The command input registers get their own leaf buffers one level higher in
   the tree (at most 16 registers each), so they are clocked about one buffer
   earlier. Their inputs arrive at 75% of the cycle with a minimum delay of 0,
   so a late leaf left no room between hold at FF and setup at SS.

   The SDC is then read again with ``clock_tree_built`` set, so that the port
   delays count from the mean arrival, and setup is repaired, then hold, to
   the SDC's 8 ps uncertainty and a margin of 5 ps for flat timing at the top.
   ``clock.rpt`` gives skew and latency at each corner and the count of tree
   and hold cells.

Global route
   ``global_route.tcl`` routes on M2 to M6 (M1 is left to the cells' pins and
   rails, as in the platform) with every layer's capacity cut by a quarter.
   The corridor's M4 and M6 blockages stay in the database. Setup and hold
   are repaired on the global routes, and the routes are updated. The log
   gives the overflow by layer, and ``congestion.rpt`` the places.

Detailed route
   ``route.tcl`` routes in detail, writes the router's markers to
   ``drc.rpt``, fills the rows with filler cells of every threshold, writes
   ``6_final.odb``, ``6_final.def`` and ``6_final.v`` before extraction, and
   then extracts and reports timing at SS and FF. ``scripts/merge_gds.py``
   streams the DEF to ``6_final.gds`` with KLayout and the cells' GDS. The
   register file has no layout, so its LEF view (pins and obstructions) stands
   in for it. ``6_final.png`` is the picture of the routed slice.

Views
   ``make views-slice`` writes ``views/eru_slice.lef`` and one Liberty view a
   corner (``eru_slice_SS.lib``, ``_TT``, ``_FF``), each in a session with
   that corner alone, from the routed database and its SPEF, with the SDC less
   its ``set_driving_cell`` lines. The abstract drops the corridor's M4 and M6
   blockages, so the top can route its trunk there. Supply pins are the M6
   straps.

Checks
   Every layout stage writes ``<stage>.checks``: unconstrained endpoints,
   SDC queries that matched nothing, illegal macros, unconnected supply pins,
   and WNS and TNS of setup and hold at each corner. The routed stage adds the
   router's violations, unrouted nets and wiring faults.
   ``make check-flow-slice`` runs ``scripts/check_flow.py`` on them, which
   fails on any count above zero or on negative slack at the last stage,
   unless ``signoff/pending`` has a row ``eru_slice:flow:ITEM``. A row that
   covers nothing fails too. ``make check-slvt-slice`` holds the SLVT share of
   cells to 28%.

Equivalence
   ``make equiv-slice`` writes the netlist of the last layout database (the
   routed one where it exists, else the placed one) without physical-only
   cells, and proves it equal to the RTL. The reference is written from the
   RTL with the register file as a box and without ``scan_out``, which is also
   taken off a copy of the netlist. ``scan_en`` and ``test_mode`` are held at
   0. The checker's commands and job template are in ``tools/``.

For later stages
----------------

- The flow times the functional mode only. The shift mode's hold (flop to
  flop along the chains) needs its own repair pass with
  ``constraints/eru_slice.shift.sdc``.
