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
   * - B4
     - ``4ef2b75``
     - bench with the second review's checks on the old RTL
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs fail
   * - P12g
     - ``890e08a``
     - S12 routed with the new power grid, IR on the bench of ``4ef2b75``
     - +20.9 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - IR drop 1.40%, 122.6 mW
   * - S15
     - ``e8b81ef``
     - synthesis after the second review
     - -22 ps (estimate)
     - 
     - 
     - 
     - 
     - 54,817 cells, 17,773 um2
   * - L15
     - ``890e08a``
     - routed, 12 lanes
     - +25.6 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - die 235.44 x 158.49 um, 54%
   * - E15
     - ``890e08a``
     - early sign-off on the placed DEF of L15
     - 
     - 
     - 
     - 
     - 
     - 
   * - F15
     - ``890e08a``
     - whole sign-off on L15, SIGNOFF PASS
     - +36.1 ps
     - 0
     - +9.3 ps
     - 
     - 0
     - 59,669 cells, 54.3%, 122.8 mW, IR drop 1.40%
   * - M16
     - ``5071062``
     - bench and mutants on the RTL, netlist simulation on L15
     - 
     - 
     - 
     - 
     - 
     - mutants 27 of 30 and 18 of 20, gatesim 24 of 24
   * - M17
     - ``d451c94``
     - bench, coverage and mutants on the RTL
     - 
     - 
     - 
     - 
     - 
     - mutants 27 of 30 and 20 of 20, coverage 99.63% lines and 99.35% branches
   * - V17
     - ``f501bed``
     - hand-off views of the final layout and their checks
     - +25.6 ps
     - 0
     - +9.9 ps
     - 
     - 0
     - die 235.44 x 158.49 um, 3 of 4 view checks passed
   * - V18
     - ``9028065``
     - hand-off views written again, models as the flat timing
     - +25.6 ps
     - 0
     - +9.9 ps
     - 
     - 0
     - 4 of 4 view checks passed
   * - C0
     - ``f501bed``
     - CI, steps one after another
     - 
     - 
     - 
     - 
     - 
     - 1,885 s, early sign-off 966 s
   * - C1
     - ``aadfb71``
     - CI, function checks beside the flow
     - 
     - 
     - 
     - 
     - 
     - 1,439 s, early sign-off 1,362 s
   * - C2
     - ``aadfb71``
     - CI, function checks beside the flow
     - 
     - 
     - 
     - 
     - 
     - 1,069 s, early sign-off 1,001 s
   * - T1
     - ``aadfb71``
     - early sign-off with the test-port constraint change, not committed
     - 
     - 
     - 
     - 
     - 
     - 268 s
   * - T2
     - ``aadfb71``
     - CI with the test-port constraint change, not committed
     - 
     - 
     - 
     - 
     - 
     - 835 s, early sign-off 300 s
   * - T3
     - ``aadfb71``
     - as T2, 6 jobs for the function checks
     - 
     - 
     - 
     - 
     - 
     - 664 s, early sign-off 527 s
   * - C3
     - ``df82066``
     - CI, 6 cores, beside the closure run
     - 
     - 
     - 
     - 
     - 
     - 942 s, early sign-off 438 s
   * - F17
     - ``df82066``
     - closure: make signoff from a clean checkout, whole sign-off with
       --record, SIGNOFF PASS, own checks passed
     - +36.1 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - die 235.44 x 158.49 um, 54,795 cells synthesized, 59,669 placed
   * - F18
     - ``867af76``
     - release 1.0: make signoff from a clean checkout with --release,
       SIGNOFF PASS, own checks passed
     - +36.1 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - as F17
   * - C4
     - ``ec1a81f``
     - CI, 8 cores, machine otherwise idle
     - 
     - 
     - 
     - 
     - 
     - 603 s, early sign-off 462 s
   * - N1
     - ``3b0dbc5``
     - ECO of release 1.1 on the routed 1.0 layout, whole sign-off of
       ``prach_eco`` with the 1.0 testbench: bench, coverage, gate
       simulation and mutants failed on 0x040, record missing
     - +31.5 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 150 cells added, 275 nets rerouted
   * - N2
     - ``464c79a``
     - ECO with all three patches, whole sign-off of ``prach_eco`` with
       --record, SIGNOFF PASS
     - +31.5 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 150 cells added, 0 moved or removed, 59,819 placed
   * - V19
     - ``d7fa5cc``
     - views of 1.0 and of the ECO, shift models added, 7 of 7 view checks
       passed on each
     - 
     - 
     - 
     - 
     - 
     - 
   * - C5
     - ``a907fb0``
     - CI with the ECO level, 6 cores beside N2's last minutes and F19
     - 
     - 
     - 
     - 
     - 
     - 1,173 s, function checks 1,046 s, ECO bench 224 s
   * - C6
     - ``6f4419c``
     - CI with the ECO level, 8 cores, machine otherwise idle
     - 
     - 
     - 
     - 
     - 
     - 810 s, function checks 676 s, ECO bench 241 s
   * - F19
     - ``87d4982``
     - release 1.1: make signoff from a clean checkout with --release,
       SIGNOFF PASS at prach and prach_eco, own checks passed on both
     - +36.1 ps (1.0), +31.5 ps (1.1)
     - 0
     - +9.3 ps
     - 0
     - 0
     - 59,669 (1.0) and 59,819 (1.1) placed cells, die 37,315 um2
   * - N3
     - ``33b346a``
     - faults of ``prach_eco`` (``--only faults``): the four ROOT_MASK
       faults, each caught by its named bench run, clean copy passed
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 faults caught, 578 s
   * - N4
     - ``438e623``
     - faults of ``prach_eco`` again, on the period-independent testbench
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 faults caught, 526 s
   * - Q0
     - ``02d6492``
     - testbench of both levels at core periods of 0.9, 0.909, 0.95 and
       1.0 ns: ``overrun`` fails below 1.0 ns
     - 
     - 
     - 
     - 
     - 
     - 11 of 12 runs below 1.0 ns, 12 of 12 at 1.0 ns
   * - Q1
     - ``438e623``
     - the same with the testbench derived from the core period
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs at every period; 21.7 to 44.2 s
   * - B1
     - ``a6dd0f1``
     - budgets of the 1.1 GHz grade: the routed layouts of F19 timed with
       core_clk at 0.909 ns and 27.3 ps of setup uncertainty
     - -52.2 ps (1.0), -56.8 ps (1.1) at 0.909 ns
     - -3,128.6 ps (1.0), -3,190.9 ps (1.1)
     - +9.3 ps, +1.5 ps with the failing cones in SLVT
     - 
     - 
     - 161 failing endpoints; 4,310 (1.0) and 4,331 (1.1) cells on
       failing paths
   * - K0
     - ``f13c3d7``
     - grade: synthesis at 0.909 ns and detailed placement with the 1.0
       settings and pins, no SLVT plan
     - -14.8 ps
     - -34.0 ps
     - 
     - 
     - 
     - 54,997 cells synthesized
   * - K1
     - ``f13c3d7``
     - grade: placement with the first SLVT plan, which counted clock pins
     - +39.2 ps
     - 0
     - 
     - 
     - 
     - 5,022 cells swapped, 10.2% SLVT with taps
   * - K2
     - ``f13c3d7``
     - grade: placement, SLVT on cones below 0 ps
     - +10.9 ps
     - 0
     - 
     - 
     - 
     - 269 cells swapped
   * - K3
     - ``f13c3d7``
     - grade: routed, SLVT on cones below 15 ps
     - +20.4 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 711 cells swapped, 4.0% SLVT; 19,376 um2, 54%
   * - K4
     - ``d342be0``
     - grade: whole sign-off of K3, FAIL on the mode pins' missing reasons
       and on the record
     - +31.0 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 59,832 placed cells; 134.2 mW, IR 1.53%
   * - K5
     - ``a2a2a7a``
     - grade: routed with buffers at five input pins; own checks passed
     - +20.8 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 59,837 cells, 4.4% SLVT
   * - K6
     - ``a2a2a7a``
     - grade: sign-off of K5 with ``--record``, the checks that give the
       recorded figures
     - +31.3 ps
     - 0
     - +9.5 ps
     - 0
     - 
     - 
   * - C7
     - ``3f2d8ef``
     - CI with the grade's branch, 8 cores beside K4: the grade's early
       sign-off failed on two missing reasons
     - 
     - 
     - 
     - 
     - 
     - 1,049 s, 11 of 12 steps passed
   * - C8
     - ``a6211a4``
     - CI with the grade's branch, 8 cores beside K6
     - 
     - 
     - 
     - 
     - 
     - 1,057 s, 12 of 12 steps passed
   * - F20
     - ``727d757``
     - release 1.2: make signoff from a clean checkout with --release,
       SIGNOFF PASS at prach, prach_eco and prach_1g1, own checks passed
       on all three
     - +31.3 ps (grade at 0.909 ns); 1.0 and 1.1 as F19
     - 0
     - +9.5 ps (grade)
     - 0
     - 0
     - 59,837 placed cells (grade), die 37,315 um2
   * - D0
     - ``6f3a1f8``
     - derivative: routed in 3,828 sites by 510 rows, placement density
       0.65; whole sign-off without record rows, own checks
     - +29.2 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - die 29,971 um2, 66.39% at the floorplan, 3.1% SLVT
   * - D1
     - ``6f3a1f8`` (floorplan changed)
     - derivative: buffer A 2.16 um higher, north pins over the strip;
       global route, then 94 violations in detailed routing (pins off the
       track grid); not taken
     - +19.2 ps (global route)
     - 0
     - 
     - 0
     - 94
     - band density 61.2%
   * - D1b
     - ``6f3a1f8`` (floorplan changed)
     - derivative: D1 with the pins on the track grid, global route; not
       taken
     - 
     - 
     - 
     - 2 tracks
     - 
     - 
   * - C9
     - ``6f3a1f8`` (working tree)
     - CI with the derivative's branch: failed at the derivative's
       floorplan check (keep-out, two cells and two M7 via shapes)
     - 
     - 
     - 
     - 
     - 
     - 924 s, 12 of 15 steps passed
   * - D2
     - ``2f8b66b``
     - derivative: D0's flow rebuilt from an empty build folder, final DEF
       byte for byte; own checks passed; sign-off stopped after 490 s
       (7 checks passed)
     - +29.2 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 59,978 cells, 3.1% SLVT
   * - D2a
     - ``2f8b66b``
     - derivative: sign-off of D2 with ``--record``, the checks that give
       the recorded figures, 9 passed
     - +38.3 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - die 29,971 um2, 122.9 mW
   * - D2b
     - ``2f8b66b``
     - derivative: sign-off of D2, mutants, gatesim, drc and faults, 4
       passed
     - 
     - 
     - 
     - 
     - 0
     - 27 of 30 and 20 of 20 mutants
   * - C10
     - ``2f8b66b``
     - CI with the derivative's branch, 8 cores
     - 
     - 
     - 
     - 
     - 
     - 1,769 s, 15 of 15 steps passed
   * - F21
     - ``c86c775``
     - release 1.3: make signoff from a clean checkout with --release,
       SIGNOFF PASS at prach, prach_eco, prach_1g1 and prach_compact, own
       checks passed on all four
     - +38.3 ps (derivative); the others as F20
     - 0
     - +9.9 ps (derivative)
     - 0
     - 0
     - 59,978 placed cells (derivative), die 29,971 um2

   * - C11
     - ``9e33176``
     - CI of the port repairs, 5 cores beside the layout runs
     - 
     - 
     - 
     - 
     - 
     - 1,842 s, 15 of 15 steps passed
   * - H0
     - ``5df9698``
     - port repairs: the four levels built afresh, after the derivative's
       M6 reserve and the ECO script's reset gate
     - +33.0 ps (1.0, flow report)
     - 0
     - +10.3 ps (1.0, flow report)
     - 0
     - 0
     - 54,671 cells synthesized (1.0, own count)
   * - H1
     - ``337de92``
     - 1.0: whole sign-off, failed electrical (test_mode buffer, 414 ps of
       slew), stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - H2
     - ``40cf557``
     - 1.0: whole sign-off after a 20% slew margin, failed electrical as
       H1, stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - P1
     - ``40cf557``
     - ECO: partial sign-off of the layout checks, failed frozen placement
       (4 cells of 1.0 moved), stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - H3
     - ``5df9698``
     - 1.0: whole sign-off, every check passed up to its mutation step,
       stopped because the testbench was changing in its checkout
     - 
     - 
     - 
     - 
     - 
     - 
   * - H4
     - ``5df9698``
     - ECO: whole sign-off, failed electrical (the stitch nets, 525 ps),
       stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - H5
     - ``5907d47``
     - 1.0: whole sign-off with ``--record``, SIGNOFF PASS (28 passed)
     - +43.9 ps
     - 0
     - +9.2 ps func, +1.3 ps shift
     - 0
     - 0
     - 59,941 placed cells, 54.39%
   * - C12
     - ``9eba986``
     - CI with the test that kills the HC_F mutant, 4 cores beside a
       sign-off
     - 
     - 
     - 
     - 
     - 
     - 1,826 s, 15 of 15 steps passed, 27 of 30 mutants
   * - H6
     - ``7daea58``
     - ECO: whole sign-off with ``--record``, 29 passed, equivalence ended
       in an error (146 lane product registers undecided)
     - +43.9 ps
     - 0
     - +6.6 ps func, +1.1 ps shift
     - 0
     - 0
     - 60,103 placed cells, 162 added
   * - H7
     - ``7daea58``
     - grade: whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +24.0 ps at 0.909 ns
     - 0
     - +9.9 ps func, +7.0 ps shift
     - 0
     - 0
     - 60,203 placed cells
   * - P2
     - ``7daea58``
     - derivative: partial sign-off of the layout checks, 15 of 15 passed
     - +29.8 ps
     - 0
     - +10.0 ps func, +9.0 ps shift
     - 0
     - 0
     - 59,582 placed cells, die 29,971 um2
   * - H8
     - ``7daea58``
     - derivative: whole sign-off with ``--record``, SIGNOFF PASS (30
       passed)
     - +29.8 ps
     - 0
     - +10.0 ps func, +9.0 ps shift
     - 0
     - 0
     - 59,582 placed cells, die 29,971 um2
   * - P3
     - ``7daea58``
     - ECO: equivalence alone at patience 8, 5 lane product registers still
       undecided after 2,160 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - J0
     - ``b692c27``
     - the four levels built from an empty folder in 8 min 38 s; the ECO's
       early sign-off tried again, its ``tool:`` row still open
     - 
     - 
     - 
     - 
     - 
     - 
   * - J1
     - ``b692c27``
     - ECO: whole sign-off with ``--release`` at patience 16, 30 passed,
       equivalence ended in an error (5 lane product registers undecided)
     - +43.9 ps
     - 0
     - +6.6 ps func, +1.1 ps shift
     - 0
     - 0
     - 60,103 placed cells, 162 added
   * - J2
     - ``b692c27``
     - 1.0: whole sign-off with ``--release``, SIGNOFF PASS (29 passed)
     - +43.9 ps
     - 0
     - +9.2 ps func, +1.3 ps shift
     - 0
     - 0
     - 59,941 placed cells, 54.39%
   * - J3
     - ``3131bce``
     - ECO: whole sign-off with the equivalence row pending, SIGNOFF OPEN
       (30 passed, equivalence open)
     - +43.9 ps
     - 0
     - +6.6 ps func, +1.1 ps shift
     - 0
     - 0
     - 60,103 placed cells, 162 added
   * - J4
     - ``3131bce``
     - grade: whole sign-off with ``--release``, SIGNOFF PASS (31 passed)
     - +24.0 ps at 0.909 ns
     - 0
     - +9.9 ps func, +7.0 ps shift
     - 0
     - 0
     - 60,203 placed cells
   * - J5
     - ``3131bce``
     - derivative: whole sign-off with ``--release``, SIGNOFF PASS (31
       passed)
     - +29.8 ps
     - 0
     - +10.0 ps func, +9.0 ps shift
     - 0
     - 0
     - 59,582 placed cells, die 29,971 um2
   * - U0
     - ``c518014``
     - the four levels built with the first form of the hold fix and the
       zones on the cyclic shifts (``settled`` cleared by the pin)
     - +28.8 ps (flow, 1.0)
     - 0
     - +10.1 ps func (flow)
     - 0
     - 
     - 1.0 synthesis 55,124 cells
   * - U1
     - ``1696972``
     - 1.0: whole sign-off on U0, stopped after crossings failed on the
       cleared ``settled`` flip-flops
     - 
     - 
     - 
     - 
     - 
     - 
   * - U2
     - ``f25bf88``
     - the four levels built in 13 min 2 s with ``settled`` as a plain
       flip-flop; own checks of every level passed
     - +15.4 ps (flow, 1.0)
     - 0
     - +10.8 ps func (flow)
     - 0
     - 
     - 1.0 synthesis 55,050 cells
   * - U3
     - ``f25bf88``
     - 1.0: whole sign-off with ``--record``, SIGNOFF PASS (28 passed)
     - +22.8 ps
     - 0
     - +10.3 ps func, +6.4 ps shift
     - 0
     - 0
     - 59,810 placed cells, 53.23% at the floorplan
   * - U4
     - ``f25bf88``
     - ECO: whole sign-off with ``--record``, SIGNOFF OPEN (29 passed,
       equivalence open on 2 lane product registers)
     - +22.7 ps
     - 0
     - +7.7 ps func, +6.4 ps shift
     - 0
     - 0
     - 59,963 placed cells, 153 added
   * - U5
     - ``f25bf88``
     - grade: whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +35.2 ps at 0.909 ns
     - 0
     - +9.4 ps func, +9.4 ps shift
     - 0
     - 0
     - 60,589 placed cells
   * - U6
     - ``f25bf88``
     - derivative: whole sign-off with ``--record``, SIGNOFF PASS (30
       passed)
     - +40.7 ps
     - 0
     - +9.2 ps func, +9.2 ps shift
     - 0
     - 0
     - 59,847 placed cells, die 29,971 um2
   * - C13
     - ``f25bf88``
     - CI on a clean clone, 8 cores: 15 steps passed in 1,186 s
     - 
     - 
     - 
     - 
     - 
     - 

Records
-------

* ``runs/trial.rst``: S16, P16 and R16, the first full-size netlist taken to
  a routed layout, and the choice of 12 lanes.
* ``runs/placement_12.rst``: S12, P12a, P12b and E12.
* ``runs/signoff_12.rst``: R12, F12 and G12, the routed layout, the first
  whole sign-off and the netlist simulation, power and IR drop after the
  bench fix.
* ``runs/review_cases.rst``: B4, the bench after the fixes of the second
  review, and M16.
* ``runs/power_grid.rst``: G12 and P12g, the IR drop and the new grid.
* ``runs/signoff_15.rst``: S15, L15, E15 and F15, the first whole sign-off
  that passed.
* ``runs/mutants_17.rst``: M17, bench checks for the FIR reset mutants and
  the occasion-number wrap.
* ``runs/views_17.rst``: V17 and V18, the hand-off views and their checks against
  the layout.
* ``runs/closure_17.rst``: F17, the closure run.
* ``runs/release_18.rst``: F18, the release run of release 1.0.
* ``runs/energy_banks_17.rst``: the rebanked energy buffers in F17, their
  paths, the withdrawn shape and the model match.
* ``runs/ci_time.rst``: C0 to C12, T1, T2 and T3, the CI step times, the
  cause of the early sign-off's time and the branches side by side, the
  grade's among them.
* ``runs/eco_root_mask.rst``: N1 and N2, the ROOT_MASK engineering change
  of release 1.1.
* ``runs/release_19.rst``: F19, the release run of release 1.1, with the
  worst paths of both levels.
* ``runs/eco_faults.rst``: N3 and N4, the faults planted in the ROOT_MASK logic
  and the bench runs that catch them.
* ``runs/bench_periods.rst``: Q0 and Q1, the testbench at core periods
  from 0.9 to 1.0 ns.
* ``runs/grade_budget.rst``: B1, the budgets of the 1.1 GHz grade on the
  layouts of F19.
* ``runs/grade_closure.rst``: K0 to K6, the closure of the 1.1 GHz grade.
* ``runs/release_20.rst``: F20, the release run of release 1.2, with the
  grade's worst paths.
* ``runs/compact_closure.rst``: D0 to D2, the closure of the area-recovery
  derivative, with its first global placement, the attempt D1 and the
  closed layout's worst paths.
* ``runs/port_repairs.rst``: H0 to H8, P1 to P3 and J0 to J5, the port
  repairs at every level and their sign-off runs.
* ``runs/port_repairs_2.rst``: U0 to U6 and C13, the second repairs of
  close reset pulses and of the zones, and their sign-off runs.
* ``runs/release_21.rst``: F21, the release run of release 1.3, with the
  derivative against 1.1.
