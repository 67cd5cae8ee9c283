Runs
====

Each run is named by its identifier below, and every figure in the
documents names the run that made it. Setup slack is at SS (0.63 V, 100 C)
in ``func`` with the 5% derates of the constraints. Placement slack uses
placement parasitics and ideal clocks. Utilization counts cells, taps and
macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS
     - core_clk TNS
     - hold (FF)
     - overflow
     - DRC
     - area
   * - S16
     - ``f17c08f``
     - synthesis, 16 lanes
     - -101 ps (estimate)
     - 
     - 
     - 
     - 
     - 58,551 cells, 18,340 um2
   * - P16
     - ``d289013``
     - detailed placement, 16 lanes
     - -3.5 ps
     - -6.2 ps
     - 
     - 
     - 
     - core 235.44 x 156.87 um, 52.95%
   * - R16
     - ``d289013``
     - routed, 16 lanes
     - +19.1 ps
     - 0
     - +11.0 ps
     - 0
     - see record
     - core 235.44 x 156.87 um
   * - S12
     - ``69f6e54``
     - synthesis, 12 lanes
     - -88 ps (estimate)
     - 
     - 
     - 
     - 
     - 54,137 cells, 17,714 um2
   * - P12a
     - ``ab9fc2f``
     - detailed placement, 12 lanes
     - -6.0 ps
     - -7.7 ps
     - 
     - 
     - 
     - core 231.12 x 154.17 um, 52.97%
   * - P12b
     - ``ddf2914``
     - detailed placement, 12 lanes
     - +21.5 ps
     - 0
     - 
     - 
     - 
     - core 231.12 x 154.17 um, 52.97%
   * - E12
     - ``ddf2914``
     - early sign-off on P12b
     - 
     - 
     - 
     - 
     - 
     - 
   * - R12
     - ``78acef0``
     - routed, 12 lanes
     - +26.2 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - die 235.44 x 158.49 um, 59,364 cells
   * - F12
     - ``78acef0``
     - whole sign-off on R12
     - +33.7 ps
     - 0
     - +8.6 ps
     - 
     - 0
     - 54.2%
   * - G12
     - ``9bf5347``
     - netlist simulation, power, IR on R12
     - 
     - 
     - 
     - 
     - 
     - 122.7 mW, IR drop 6.29%

Records
-------

* ``runs/trial.rst``: S16, P16 and R16, the first full-size netlist taken to
  a routed layout, and the choice of 12 lanes.
* ``runs/placement_12.rst``: S12, P12a, P12b and E12.
* ``runs/signoff_12.rst``: R12, F12 and G12, the routed layout, the first
  whole sign-off and the netlist simulation, power and IR drop after the
  bench fix.
