Runs
====

Slice runs on 8 threads. Slacks are at SS for setup and FF for hold, in ps,
on placement estimates up to the clock tree, global routes at global route,
and extracted wires after detailed route. Overflow is the global router's, in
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
