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

For later stages
----------------

- The flow times the functional mode only. After the clock tree, the shift
  mode's hold (flop to flop along the chains) needs its own repair pass with
  ``constraints/eru_slice.shift.sdc``.
- The slice's abstract for the top must leave M4 and M6 open over the
  corridor, as the routing blockages do here.
- The SDC must be read again after the clock tree, with ``clock_tree_built``
  set, so that the port delays take the mean arrival's reference pin.
