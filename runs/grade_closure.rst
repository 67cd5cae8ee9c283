Closure of the 1.1 GHz grade (K0 to K4)
=======================================

The grade ``prach_1g1`` is release 1.1 (the 1.0 RTL with ``eco/rtl.patch``)
implemented afresh with core_clk at 0.909 ns and 27.3 ps of setup
uncertainty. ``make grade-TARGET`` runs the 1.0 stages in ``build/grade``
with the grade's settings: ``constraints/prach_1g1_func.sdc`` and
``prach_1g1_shift.sdc``, the pins of the 1.0 floorplan
(``flow/pins_from_def.tcl``) and the SLVT plan ``flow/vt_plan.tcl`` at the
end of repair at placement. Every other setting is that of 1.0: the outline,
the macro places, the grid, the placement density, the tree with its 30 ps
skew bound, the hold margin and the router's layers. K0 to K3 ran on
commits ``f13c3d7`` and ``d3c2f05``, each from a clean stage folder, with
``THREADS`` from 2 to 8. The placed and final DEFs came out the same at 2
and at 6 threads.

Synthesis
---------

Synthesis of the patched RTL against the grade's constraints gives 54,997
standard cells and the 22 macros, 202 more than the 54,795 of 1.0 (F19) and
207 more than the 54,790 of the 1.1 reference synthesis. Its estimate is
-60.2 ps of worst slack with ideal clocks and fan-out wires. Most of the
growth is in the correlator:

=======================  ==========  ==========  ==========
unit, cells              1.0 (F19)   1.1 (F19)   grade (K3)
=======================  ==========  ==========  ==========
``sample``               26,200      26,179      26,198
``core.correlator``      16,097      16,108      16,304
``stream[*]`` FIFOs      3,598       3,604       3,593
``core.peak``            3,235       3,174       3,163
``core.combiner``        2,439       2,410       2,431
``registers``            1,162       1,213       1,218
``core.control``         1,118       1,158       1,167
other                    968         966         945
total with macros        54,817      54,812      55,019
SLVT share               4.7%        3.7%        5.4%
=======================  ==========  ==========  ==========

The counts are those of ``units.txt`` beside each netlist. Synthesis takes
SLVT on its own where the estimate asks for it, 2,982 cells at the grade.
Scan, taps, buffering and repair then bring the placed design to 57,569
standard cells and 1,613 SLVT (2.8%), as repair sizes many cells back.

K0: the first placement at 0.909 ns
-----------------------------------

K0 ran the grade's flow with no SLVT plan (``GRADE_VT_PLAN`` empty) through
detailed placement. The pins came from the 1.0 floorplan (332 of 332), and
the placed slack at SS with ideal clocks was:

::

   core_clk      worst slack    -14.80 ps  TNS      -34.00 ps    8658 endpoints
   sample_clk    worst slack   3064.81 ps  TNS        0.00 ps   11252 endpoints
   hclk          worst slack    705.11 ps  TNS        0.00 ps     705 endpoints
   path delay    worst slack    245.99 ps  TNS        0.00 ps    3985 endpoints
   asynchronous  worst slack    748.57 ps  TNS        0.00 ps      18 endpoints

The worst path runs from a peak product register through the 25 levels of
the detection comparison into ``detect`` (854.3 ps of arrival against
839.5 ps required). B1 had found -56.8 ps on this path in the 1.0 GHz
layout, so synthesis at the grade's clock took back most of the deficit.
Before legalization, right after repair, 30 endpoints failed by up to
-38.9 ps (TNS -386.2 ps), and 78 lay below 15 ps:

=================================  ==========  ========  ==========
unit                               below       failing   worst
                                   15 ps
=================================  ==========  ========  ==========
``core.correlator.g_lane[*]``      42          15        -38.9 ps
``core.peak``                      20          8         -21.7 ps
``core.correlator.g_buffer[*]``    10          5         -16.8 ps
``core.correlator.u_energy``       6           2         -6.0 ps
=================================  ==========  ========  ==========

These are the lane products and accumulators, the peak unit's detection,
threshold and products, the energy buffers' read-add-write and the energy
unit's squares, the classes that B1 named. No crossing, reset or
other clock fails.

K1: the plan counted clock pins
-------------------------------

The first plan swapped every cell with a pin of negative setup slack. It
took 5,022 cells, 4,804 of them registers in the FIFOs, the front-end
control, the combiner and the lanes, and 10.2% of all cells with the taps
counted. The timer gives a register's clock pin a slack that belongs to no
data path: a FIFO register of the sample domain, whose paths all pass, read
-110.4 ps at its ``CLK``. The plan now reads data pins alone. K1's placed
slack was +39.2 ps, with about twice the SLVT that the failing cones need.

K2 and K3: SLVT on the cones
----------------------------

K2 swapped the cells with a data pin below 0 ps. K3 swaps those below
15 ps, since at 1.0 GHz (F19's build) the worst slack fell by 13 ps from
placement to global routing (28.8 to 15.6 ps), and a path that has less
than that at placement is left to sizing alone later.

==================================  ==========  ==========
plan at placement                   K2 (0 ps)   K3 (15 ps)
==================================  ==========  ==========
cells swapped                       269         711
SLVT after the plan                 2.9%        4.0%
core_clk right after the plan       +0.6 ps     +19.1 ps
core_clk placed                     +10.9 ps    +24.5 ps
==================================  ==========  ==========

K2's share is counted with the taps (1,882 of 64,996). K3's plan report
(``vt_plan.rpt``) gives the classes that took SLVT:

::

   before: core_clk worst -38.9 ps, 30 failing endpoints, TNS -386.2 ps
   after:  core_clk worst 19.1 ps, 0 failing endpoints, TNS 0.0 ps
   SLVT: 1613 of 57569 cells before (2.8%), 711 swapped, 2324 after (4.0%)

   swapped by class
     adder         240
     and-or        144
     buffer         52
     gate          141
     register      134

Full adders and majority gates of the lane multipliers and accumulators are
the largest class, then the AND-OR gates of the peak comparison. The
registers are the lane and peak registers at both ends of these paths.

K3 went on to the end of the flow. Setup at SS in ``func``, hold at FF in
``func`` and ``shift``, as the flow reports them:

==============  ==========  ==========  ==========  ==========
stage           core_clk    sample_clk  hclk        hold (FF)
==============  ==========  ==========  ==========  ==========
placed          +24.5 ps    +3,075.7    +706.3      
tree            +6.0 ps     +3,041.4    +662.8      -29.1 ps
tree, repaired  +11.7 ps    +3,040.8    +640.1      +10.0 ps
global route    +19.6 ps    +3,105.5    +622.3      +10.3 ps
routed          +20.4 ps    +3,152.1    +621.7      +10.3 ps
==============  ==========  ==========  ==========  ==========

Global routing had no overflow, with the tightest spot at 88% of what
detailed routing can fill, and the router left no violation. The design
area is 19,376 um2, 54% of the core, against 19,345 um2 in F19. The stages
from synthesis to the final database took 227 s on 6 to 8 threads.

The plan did not need the other means of the specification's closure
plan. No macro or region moved, no register was duplicated by hand, and no
delay was put into the tree beyond what the builder spends within its
30 ps bound. Hold repair runs at FF in ``func`` and ``shift`` on every
register, as in 1.0, so a register that the builder clocks later is fixed
for hold on every path into it (finding G2).

K4: the first whole sign-off
----------------------------

K4 ran the whole sign-off of ``signoff/prach_1g1.toml`` on K3's layout,
with 8 jobs, beside the CI run C7 on the machine's other cores. It took
65 min and failed two checks:

::

   PASS  frozen       4 of 4 items passed, 349 s
   PASS  slack        42 of 42 items passed, 416 s
   FAIL  exceptions   2 of 3 items passed, 1736 s
   PASS  bench        17 of 17 items passed, 1842 s
   PASS  gatesim      24 of 24 items passed, 2972 s
   PASS  mutants      2 of 2 items passed, 3415 s
   PASS  faults       4 of 4 items passed, 488 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for prach_1g1: run once with --record, and commit it

The grade's func constraints had dropped the comments above the two
``set_case_analysis`` lines, which the exceptions check takes as their
reasons; C7's early run of the grade failed on the same lines. The comments
of 1.0 went back in (``e658131``), which changed no constraint, and a
rebuild with them gave K3's final DEF byte for byte. Every other check passed,
the frozen check among them (ports, pins, pin order and outline equal to
the 1.0 layout), and each of the four ROOT_MASK faults failed its bench
run. The worst setup path at SS was a lane multiplier, +31.0 ps, and the
worst hold path at FF a scan input in the peak unit, +9.8 ps in both modes.
The IR drop was 1.53% (10.72 mV) at 134.2 mW (estimate, on typical macro
views and the limits' scaled memory power).

The own checks on K3's layout then found one miss. The shift model of
``scan_in[4]`` lay 5.98 ps from flat timing at SS, over the check's 5 ps.
The port's pin is on the south edge at x = 232.7 um, and repair had left its
only load, an inverter, 110 um away, so the port's own net carried the long
wire. The 1.0 layout has the same net (116 um, 4.22 ps in V19). Five input
ports of the grade had a load over 20 um from the pin: ``scan_in[3]``,
``scan_in[4]``, ``test_mode``, ``core_rst_n`` and ``sample_rst_n``.

K5: buffers at the input pins
-----------------------------

``flow/port_buffers.tcl`` now puts a BUFx4 at the pin of each such port
after the last hold repair at global routing, before legalization and the
incremental route. With it the grade's routed slack is +20.8 ps and hold
+10.1 ps (flow reports), and every own check passes on K5's layout:

::

   scan_flush: PASS build/grade-k5/layout/final.v
   x_check: PASS build/grade-k5/layout/final.v in 3 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   SLVT share 4.4% of 59837 standard cells
   PASS scan-balance: longest chain 631 flops, 3.6% over the mean of 608.9 (9742 / 16), limit 10%
   check-views: 7 passed, 0 failed

=====================================  ==========  ==========
worst model figure against flat, SS    K3          K5
=====================================  ==========  ==========
scan inputs, setup (shift)             -5.98 ps    +1.57 ps
scan inputs, hold (shift)              +4.21 ps    -1.85 ps
=====================================  ==========  ==========

K6: the record
--------------

K6 ran the checks that give the recorded figures (bench, size, placement,
routing, sdc, constrained, exceptions, slack, power and record) on K5's
layout with ``--record``, which added the grade's rows to
``runs/signoff.csv``. Setup at SS was +31.3 ps and hold at FF +9.5 ps in
both modes. The bench's 12 runs took 43 s together beside CI run C8, which
the sign-off noted as over its 40 s.
