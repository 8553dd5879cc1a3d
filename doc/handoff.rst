Hand-off views
==============

The unit goes to the chip as one hardened block, ``eru_top``, which holds
eight instances of the hardened ``eru_slice``. ``make handoff`` collects what
the chip team needs of both levels in ``$(BUILD_DIR)/handoff/``: the routed
databases and GDS, the abstracts, the timing views, the netlists, the
parasitics, the top's constraints and a clock report for each corner. Every
file there comes from the routed databases that the flow already builds, or
from the committed constraints, and none is committed. How the block sits in the chip is described in the
integration notes.

Views
-----

The views below were last made on run 26 of the run record "Top: trunk
stations, repeaters and repair on extracted wires" (commit f1a97b6), and on
the slice of its fourth whole sign-off run. Release 1.0 stands on run 34
(commit 9042b26), which keeps run 26's placement, clock tree and route byte
for byte and differs in its repair stage: ten nets routed again for slew, the
supply stacks narrowed and a few repair buffers. ``make handoff`` was not run
again on run 34, so the top's netlist, SPEF and timing views of the release
are made by running it on that commit. Nor was it run on the layouts that
followed the port repairs (the slice's sixth whole sign-off run and top run
35d of the run record "Both levels after the port repairs"), whose views come
only from running it on their commit. The
Liberty views, the SPEF and the clock reports are made in sessions of
``flow/eru_top/handoff.tcl``, one step or corner to a session.

.. list-table::
   :header-rows: 1

   * - File in ``handoff/``
     - Holds
     - Made by
   * - ``eru_top/eru_top.odb``
     - routed database, a copy of ``6_final.odb``
     - ``make route-top``
   * - ``eru_top/eru_top.gds``
     - GDS with the cells and the slice's GDS merged in, a copy of
       ``6_final.gds``
     - ``make route-top``
   * - ``eru_top/eru_top.lef``
     - abstract: pins on their edges and layers, supply pins, obstructions
       by layer over the L
     - ``handoff.tcl``, step ``abstract``
   * - ``eru_top/pins.txt``
     - ports by edge, with their layers and bits
     - ``handoff.tcl``, step ``pins``
   * - ``eru_top/eru_top.v``
     - netlist without tap and filler cells, as equivalence reads it
     - ``flow/lib/netlist.tcl``
   * - ``eru_top/eru_top.spef``
     - parasitics of every routed net, by OpenROAD's extraction with the
       platform's rules and via resistances (``flow/lib/extract.tcl``), the
       extractor that sign-off reads the layout with
     - ``handoff.tcl``, step ``extract``
   * - ``eru_top/eru_top_SS.lib``, ``_TT``, ``_FF``
     - timing model of the top, one corner each
     - ``handoff.tcl``, step ``liberty``
   * - ``eru_top/eru_top.func.sdc``, ``eru_top.shift.sdc``
     - the constraints of both modes, as committed in ``constraints/``
     - copy
   * - ``clocks_SS.txt``, ``_TT``, ``_FF``
     - insertion delay of ``clk`` and ``hclk`` at their registers and at the
       slices
     - ``handoff.tcl``, step ``clocks``
   * - ``eru_slice/eru_slice.odb``, ``.gds``, ``.spef``
     - the slice's routed database, GDS and parasitics
     - ``make eco-slice``
   * - ``eru_slice/eru_slice.lef``, ``eru_slice_SS.lib``, ``_TT``, ``_FF``
     - the views that the top reads, with TT beside them
     - ``make views-slice``
   * - ``eru_slice/eru_slice.v``
     - the slice's netlist, as equivalence reads it
     - ``flow/lib/netlist.tcl``
   * - ``logs/``
     - each session's log, and the SDC of the timing views
     - all of the above

The platform's extraction rules hold one RC corner, so one SPEF serves SS, TT
and FF for each level.

Abstract
~~~~~~~~

``write_abstract_lef`` takes the die's bounding box for a polygon die. On run
17 it gave ``SIZE 608.526 BY 841.86`` and obstructed every layer over the
notch, where the router tile stands: M9 with one rectangle from (0, 164.430)
to (498.528, 841.860) um, and the implant, well and metal layers likewise.
The step therefore clips every obstruction to the L, cutting those that cross
from one arm into the notch. On run 17 that took the obstruction shapes from
314,480 to 314,605 and left none over the notch. SIZE stays the bounding box,
because LEF can give another outline only on an OVERLAP layer, which the
ASAP7 technology LEF leaves commented out. The step fails if a signal pin
lies outside the L or off its edges, or if the count of pins differs from the
ports.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` in a session of its
own, with the ASAP7 cells and the slice's view of that corner alone, from an
SDC without the ``set_driving_cell`` lines (``logs/views.sdc``) and with
``clock_tree_built`` set. The SPEF is read before the SDC and again after
it, as the route stage does, so that the port delays count from the mean
arrival on extracted clock wires. The timing model leaves out path exceptions
given with ``-to`` or ``-through`` and warns of it, so it can be tight on the
scan outputs and the synchronizer inputs.

Clock reports
~~~~~~~~~~~~~

Each report gives, at one corner, the rising-edge arrival of ``clk`` at the
top's registers, at its port registers (those behind the core and link
inputs and in front of the core and link outputs), at the eight slice clock
pins and at the slices' flops, and of ``hclk`` at its registers and its port
registers. A slice's flops stand at its pin's arrival plus the insertion
delay of its view at the pin's slew. Times count from the clock pin, since
the SDC has no driving cell. ``HANDOFF_CLOCK_WIRES=placement`` times them on
placement estimates instead of the SPEF, for a layout that extraction
refuses. The report says which wires it used.

Rebuilding
----------

.. code-block:: text

   make handoff THREADS=8           # both levels
   make handoff-slice               # the slice alone
   make handoff-top THREADS=8       # the top, with its clock reports
   make handoff-clocks HANDOFF_CLOCK_WIRES=placement THREADS=8
   make clean-handoff

The targets depend on the routed databases, the GDS and the slice's views, so
they rebuild whichever flow stage is out of date, with ``THREADS``. The
hand-off's own sessions take ``HANDOFF_THREADS`` (4). A failed step stops the
target, prints the end of its log, and leaves no output of its own.

State on runs 21 and 26
-----------------------

``make handoff`` on run 26 (commit f1a97b6, run record "Top: trunk stations,
repeaters and repair on extracted wires") made every file of both levels,
the top's SPEF and its Liberty at SS, TT and FF among them, with THREADS=8
and HANDOFF_THREADS=4. Its clock reports are the figures of the integration
notes. The slice's netlist was not compared with the one that
``make equiv-slice`` proved on that run.

``make handoff`` on run 21 (commit a64a369, run record "Top: from 5,163 router
violations to a route that extraction accepts") made every file of both
levels, the top's SPEF and its Liberty at SS, TT and FF among them, since the
flow's extraction accepts that layout. On run 17 the target had stopped, as
it must, at the top's extraction, which found 520 faults in that layout:

.. code-block:: text

   handoff: extract failed, no build/handoff/eru_top/eru_top.spef

The slice's netlist came out the same, byte for byte, as the one that
``make equiv-slice`` proved. The top's timing model leaves out path
exceptions (``-to`` and ``-through``), as write_timing_model warns.

The checks were also seen to fail on bad inputs. The abstract and pin steps
stopped on a copy of an earlier top database in which one port's pin had been
moved into the die, and ``make handoff-top`` stopped at its first copy when
the top's database was missing.
