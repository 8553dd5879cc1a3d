Runs
====

Slice runs on 8 threads. Slacks are at SS for setup and FF for hold, in ps,
on placement estimates up to the clock tree, global routes at global route,
and extracted wires after detailed route and the ECO. Overflow is the global router's, in
tracks over the derated capacity. Area is the utilization of the core
outside the corridor.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `slice_clock_tree <slice_clock_tree.rst>`_
     - clock tree
     - 0.0
     - 0.0
     - -3.8
     - -
     - -
     - 66.3%
   * - `slice_first_route <slice_first_route.rst>`_ (global route)
     - global route
     - -12.3
     - -260.7
     - 0.0
     - 42
     - -
     - 67%
   * - `slice_first_route <slice_first_route.rst>`_ (detailed route)
     - detailed route, GDS
     - +3.8
     - 0.0
     - -22.1 (FF), -31.1 (SS)
     - -
     - 1,492
     - 67%
   * - `slice_pin_access <slice_pin_access.rst>`_
     - detailed route
     - -5.2
     - -7.8
     - +2.4 (FF), +19.2 (SS)
     - 1 (M3)
     - 0
     - 66.5%
   * - `slice_eco <slice_eco.rst>`_ (first ECO)
     - ECO, GDS, views, equivalence
     - 0.0
     - 0.0
     - +0.3 (FF), +13.6 (SS)
     - 0
     - 0
     - 66.9%
   * - `slice_eco <slice_eco.rst>`_ (07:59 RTL, ECO)
     - ECO, GDS, views, equivalence
     - -2.0
     - -2.0
     - +0.5 (FF), +10.1 (SS)
     - 0
     - 0
     - 66.6%
   * - `slice_eco <slice_eco.rst>`_ (last, global route)
     - global route
     - -10.3
     - -136.0
     - -17.3 (FF), +7.2 (SS)
     - 0
     - -
     - 66.4%
   * - `slice_eco <slice_eco.rst>`_ (last, detailed route)
     - detailed route
     - -9.3
     - -62.2
     - -13.3 (FF), +4.1 (SS)
     - -
     - 0
     - 66.4%
   * - `slice_eco <slice_eco.rst>`_ (last, ECO)
     - ECO, GDS, views, equivalence
     - -7.5
     - -43.9
     - -13.6 (FF), +10.6 (SS)
     - -
     - 0
     - 66.6%
