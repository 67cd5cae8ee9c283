Closure of the area-recovery derivative (D0 to D2)
==================================================

The derivative ``prach_compact`` is release 1.1 (the 1.0 RTL with the
patches of ``eco/``) implemented afresh at 1.0 GHz in a die of 211.032 x
142.02 um (29,971 um2). ``make compact-TARGET`` runs the 1.0 stages in
``build/compact`` with the derivative's settings: the floorplan script
``flow/compact_floorplan.tcl``, the placement density of
``flow/compact_settings.tcl`` (0.65), the pins of the 1.0 floorplan moved
along their edges in their order, and a buffer at each input pin whose
load lies over 20 um away. The constraints, the tree with its 30 ps skew
bound, the hold margin and the router's layers are those of 1.0. The
specification's section "Area-recovery derivative" derives the outline,
the regions and the grid.

D0 ran the flow of commit ``6f3a1f8``. D2 is the same flow rebuilt from an
empty build folder at commit ``2f8b66b`` on another machine of the same
kind. It gave D0's final DEF byte for byte (``23963a93...``), and the 1.0
and 1.1 final DEFs of the same build kept ``bcf91205...`` and
``6ac96717...``. D0's flow figures below are therefore also D2's. D1 was an
attempt on D0's floorplan that was not taken.

Synthesis
---------

The derivative's synthesis stage has the inputs of the 1.1 reference
synthesis (the patched RTL, ``design.json`` at 1.0 ns and the 1.0 script),
so ``make compact-synth`` takes that stage's stamp and netlist
(``build/eco/synth/prach.v``) and runs again only if its inputs differ. In
D0 and D2 it reused the netlist: 54,790 standard cells and the 22 macros,
SLVT 3.7% of the standard cells (``units.txt``). The synthesized areas of
the units with the scan flip-flops swapped in are those of the
specification's region table (front ends 4,109 um2, lanes 2,028, FIFOs
638, peak 437, combiner 338, energy 262, registers 210, report 80, other
cells 399; 8,501 um2 with 182 um2 of taps).

D0: the first global placement
------------------------------

The floorplan reads 66.39% utilization, and the floorplan check with the
derivative's targets passed its ten items on the floorplan and again on
the placed layout. Global placement at a density of 0.65 ended at an
overflow of 0.0994 and 262,229 um of half-perimeter wire length.
``make compact-placement-record`` then counts the cell area of each unit
in each region of ``layout/regions.tsv`` (R15, R16):

======================  ========  ==========  =======  ==================================
region                  free um2  cells um2   density  largest units (um2)
======================  ========  ==========  =======  ==================================
front-end strip         6,912     3,906       56.5%    front ends 3,812, other 95
store channel           1,374     610         44.4%    FIFOs 316, front ends 198,
                                                       combiner 79
store gap               665       228         34.3%    combiner 96, front ends 48,
                                                       FIFOs 46
band                    3,169     1,916       60.5%    lanes 1,509, energy 157, other 113
strip above A           1,719     960         55.9%    peak 406, other 289, registers 210
elsewhere                         1,117
======================  ========  ==========  =======  ==================================

Every region lies at or below the plan's 60% but the band, at 60.5%. The
1,117 um2 elsewhere are the lanes and the first multiplexer level in the
eight pair channels of the energy rows, as the plan intends, and cells in
the halos' edges. The macro legality check of the sign-off (placement)
passed on the routed layout.

The route guides of the global route, over the tracks of M2 to M7 in each
gcell, give the congestion by region (``runs/compact_congestion.png``,
the die with the regions outlined in blue and the macros in grey; white
at 0, yellow at 0.5 and red at 1.0 of the tracks and above):

======================  =======  =====  =====  =====  =========
region                  gcells   mean   p90    max    over 0.8
======================  =======  =====  =====  =====  =========
front-end strip         21,627   0.35   0.66   1.32   4.6%
store channel           4,374    0.33   0.61   1.37   2.9%
store gap               2,187    0.43   0.78   1.58   9.2%
band                    9,932    0.39   0.67   1.31   3.7%
strip above A           5,408    0.38   0.67   1.22   2.6%
whole die               90,905   0.23   0.56   1.58   2.3%
======================  =======  =====  =====  =====  =========

.. image:: compact_congestion.png
   :width: 480

The store gap, 4.86 um between the east store column and the energy rows,
is the most crowded region: every wire from the FIFOs and the combiner to
the lanes crosses it. The global router's first routes overflowed by 3,864
tracks on 2,629 gcell edges, and its repair passes took that to 0, with
the tightest spot (117.4, 9.1) to (119.7, 11.4) um at 93% of what detailed
routing can fill. That spot lies in the channel between the first two
banks of buffer B, near their south end.

The worst setup path of each class of endpoint at SS, with ideal clocks
after placement and with the tree after global routing
(``path_classes_placed.txt`` and ``path_classes_global_route.txt``):

======================  ==========  ==========  ===========================================
class                   placed      global      endpoint at global route
                                    route
======================  ==========  ==========  ===========================================
lane multiplier         +5.5 ps     +30.8 ps    ``g_lane[3].u_lane.product_qi[14]``
lane accumulator        +17.0 ps    +31.6 ps    ``g_lane[6].u_lane.accumulator_q[24]``
peak unit               +31.9 ps    +25.2 ps    ``core.peak.threshold[52]``
energy unit             +33.3 ps    +31.5 ps    ``u_energy.square_q[30]``
energy bank inputs      +144.5 ps   +45.5 ps    ``g_buffer[0]...g_bank[3]...addr_in[1]``
combiner                +154.7 ps   +48.3 ps    ``core.combiner.sample[68]``
other core              +121.1 ps   +56.8 ps    ``core.control.dropped[31]``
FIFOs                   +251.3 ps   +123.6 ps   ``stream[3].fifo.read_pointer[3]``
report                  +174.1 ps   +140.4 ps   ``core.report.rpt_data[54]``
lane inputs             +183.3 ps   +179.3 ps   ``core.correlator.broadcast_q[1]``
energy read register    +283.4 ps   +218.1 ps   ``g_buffer[1].u_buffer.read_data[0]``
======================  ==========  ==========  ===========================================

The bank read path, whose wire the plan budgets at 110 um, keeps 218 ps,
so the read registers found places within the budget. The binding
classes are those of 1.0: the lane multipliers and accumulators, the peak
unit's threshold comparison and the energy unit's squares, all within
7 ps of each other at global route.

D0: the rest of the flow
------------------------

Setup at SS in ``func`` and hold at FF in ``func`` and ``shift``, as the
flow reports them:

==============  ==========  ==========  ==========  ==========
stage           core_clk    sample_clk  hclk        hold (FF)
==============  ==========  ==========  ==========  ==========
placed          +5.5 ps     +3,107.7    +700.9
tree            +25.8 ps    +2,984.1    +645.1      +10.1 ps
global route    +25.2 ps    +3,032.2    +620.4      +10.1 ps
routed          +29.2 ps    +3,078.1    +620.3      +9.9 ps
==============  ==========  ==========  ==========  ==========

After hold repair at global route, four input ports had a load over 20 um
from the pin and got a buffer there: ``core_rst_n``, ``rpt_ready``,
``sample_rst_n`` and ``scan_in[4]``. The router left no violation. The
design area is 19,320 um2, 68% of the core, against 19,345 um2 for 1.1 in
F19, and the final netlist has 3.1% SLVT, all of it chosen by synthesis
and repair: the derivative's paths needed no SLVT plan.

D1: buffer A raised, north pins over the strip (not taken)
----------------------------------------------------------

Cause: in D0 the band, at 60.5%, was the only region over the plan's 60%,
and the review (finding A6) had noted that only about 12 of the 88
AHB-Lite pins lie over the strip above buffer A, where the registers are.
Fix tried: buffer A went up by 2.16 um, one step of the macro grid, which
made the band 31.44 um high in place of 29.28 um and left buffer A a halo
below the keep-out; and the north pins were spread over the strip, still
in their order.

==================================  ==========  ==========
figure                              D0          D1
==================================  ==========  ==========
band height                         29.28 um    31.44 um
band density at global placement    60.5%       61.2%
core_clk at global route            +25.2 ps    +19.2 ps
global route overflow               0           2 tracks
                                                (D1b, store gap)
==================================  ==========  ==========

The placer filled the taller band with more cells, so its density rose
rather than fell, and global route lost 6 ps. The first detailed route of
D1 failed with 94 violations at the north pins, which the pin spreading
had put off the track grid; the pin script now snaps each pin to its
layer's track grid at least two tracks after the one before it. With
that script D0's floorplan comes out unchanged, as D2's rebuild shows. D1b, with the pins on the grid, left
2 tracks of global-route overflow in the store gap. Neither figure
improved on D0, so the floorplan went back to D0's, whose band density is
0.5 points over the plan and whose routed setup slack is +29.2 ps.

D2: the rebuild and its sign-off
--------------------------------

D2 rebuilt the 1.0, 1.1 and derivative layouts from an empty build folder
at commit ``2f8b66b`` (final DEFs ``bcf91205...``, ``6ac96717...`` and
``23963a93...``, each as before). Its whole sign-off of
``signoff/prach_compact.toml`` with ``--record`` was stopped by mistake
after 490 s, with lock, design, size, structure, equiv, frozen and grid
passed, and was then run as two parts on the same layout, each with its
own folder and 7 jobs:

* D2a, the checks that give the recorded figures, with ``--record``
  (``--only bench,size,placement,routing,sdc,constrained,exceptions,slack,power,record``),
  which wrote the derivative's 14 rows of ``runs/signoff.csv``;
* D2b, the checks that D0's whole sign-off had not reached
  (``--only mutants,gatesim,drc,faults``).

D2a passed every check that it ran:

::

   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  slack        42 of 42 items passed, 471 s
   PASS  routing      6 of 6 items passed, 734 s
   PASS  bench        17 of 17 items passed, 788 s
   PASS  exceptions   3 of 3 items passed, 1231 s
   PASS  constrained  19 of 19 items passed, 1232 s
   PASS  sdc          22 of 22 items passed, 1232 s
   PASS  power        5 of 5 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_group_cycles=1.9548e+05 synth_cells=54790 die_area_um2=29971 core_area_um2=28464 cell_area_um2=8922.9 wire_length_um=3.258e+05 power_mw=122.88 period_ns=1 setup_slack_ns=0.03825 hold_slack_ns=0.00991 timed_endpoints=41556 exceptions=10 excepted_endpoints=18262 max_delays_ns=21.638

D2b passed its four checks: the bench on the synthesized and final
netlists (24 of 24 items), the DRC deck on 66 of the die's 330 windows
with 0 errors beyond the 12 rules that stock blocks break too, the mutants
with the three survivors of 1.0 and 1.1 (27 of 30 and 20 of 20 caught), and
the four ROOT_MASK faults, each caught by the bench:

::

   PASS  gatesim      24 of 24 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 2477 s
   PASS  mutants      2 of 2 items passed, 3016 s
   PASS  faults       4 of 4 items passed, 795 s

Every check of the derivative has thus passed on D2's layout in D0, D2,
D2a or D2b, but not in one run; the release run F21 is the whole run.

The sign-off's figures against 1.1 (level ``prach_eco``, F19 and F20):

==============================  ===============  ===============
figure                          derivative (D2)  1.1 (F20)
==============================  ===============  ===============
die                             29,971 um2       37,315 um2
core                            28,464 um2       35,632 um2
placed cells                    59,978           59,819
cell area                       8,922.9 um2      8,931.3 um2
wire length                     325,800 um       323,532 um
setup at SS, func               +38.3 ps         +31.5 ps
hold at FF, func and shift      +9.9 ps          +9.3 ps
shift setup at SS               +4,926.1 ps      +4,970.9 ps
power (workload, TT)            122.9 mW         122.8 mW
synthesized cells               54,790           54,790
bench_group_cycles              195,479          195,479
==============================  ===============  ===============

The 1.1 figures are those of F20 (``runs/release_20.rst``) and its rows
of ``runs/signoff.csv``. The
sign-off counts utilization as cells and macros over the core, 67.9% for
the derivative. The wire is 0.7% longer in a core 20% smaller, and the cell
area 0.1% smaller.

The own checks of the derivative (``make compact-own-checks``) passed on
D2's layout: the scan flush through all 16 chains (9,742 flip-flops, 1,326
shift cycles), the four-state check on the patched RTL and the final
netlist, the reset fan-out, the withdrawn memory in both netlists (its
planted copy refused), SLVT at 3.1% of 59,978 standard cells, the scan
balance (longest chain 631 flip-flops, 3.6% over the mean of 608.9), the
floorplan check with the derivative's targets (10 of 10) and the seven
checks of the views that ``make compact-views`` builds, each seen to refuse
its damaged copy. The views' models lie within 5 ps of flat timing at SS,
TT and FF in both modes; the scan ports' worst differences are +1.81 and
-2.54 ps for setup and -2.21 and +1.85 ps for hold.

The closed layout's worst paths
-------------------------------

The paths below are the worst of each mode and check in D2a's timing
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), shortened to
the lines that show where the time goes.

Func setup at SS: a lane's accumulator, +38.3 ps, behind ten full adders
and the accumulator's carry logic. Its launch and
capture registers hang on the same lane clock gate:

::

   Startpoint: core.correlator.g_lane[6].u_lane.product_iq[0]$_DFF_P_
   Endpoint: core.correlator.g_lane[6].u_lane.accumulator_q[24]$_DFF_P_
     0.2130 ^ core.correlator.g_lane[6].u_lane.product_iq[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.3277 ^ core.correlator.g_lane[6].u_lane.product_iq[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.4173 v _063588_/SN (FAx1_ASAP7_75t_L)
     0.8711 v _076677_/CON (FAx1_ASAP7_75t_L)
     0.9275 v _096009_/Y (OA33x2_ASAP7_75t_L)
     1.0100 v _101331_/Y (OR3x1_ASAP7_75t_SL)
     1.1041 ^ core.correlator.g_lane[6].u_lane.accumulator_q[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.1830 ^ core.correlator.g_lane[6].u_lane.accumulator_q[24]$_DFF_P_/CLK
    -0.0300 clock uncertainty, +0.0224 reconvergence pessimism, -0.0331 setup
     1.1424 data required time
     0.0383 slack (MET)

Hold at FF, the same path in ``func`` and ``shift``: a sample input into
its front end's input register, +9.9 ps. The input delay is given at a
front-end register's clock pin (0.1084 ns), the port's net carries one
hold buffer, and the capture register's clock arrives 16.9 ps later:

::

   Startpoint: smp_tdata[17] (input port clocked by sample_clk)
   Endpoint: sample.stream[0].front_end.in_i[1]$_DFFE_PP_
     0.1084 v input external delay
     0.1278 v input4134/Y (HB1xp67_ASAP7_75t_R)
     0.1447 v sample.stream[0].front_end.in_i[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     0.1253 ^ sample.stream[0].front_end.in_i[1]$_DFFE_PP_/CLK
     0.0080 clock uncertainty, 0.0015 hold
     0.0099 slack (MET)

Shift setup at SS: the sample reset to ``smp_tready[2]``, +4,926.1 ps, the
path that binds shift in 1.0 and 1.1 too. It keeps the port's 4.0 ns
budget at the 10 ns shift clock:

::

   Startpoint: rs_s.logic_stage2$_DFF_P_
   Endpoint: smp_tready[2] (output port clocked by sample_clk)
     0.2177 ^ rs_s.logic_stage2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.3166 v rs_s.logic_stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.6169 v rebuffer1727/Y (BUFx3_ASAP7_75t_R)   fanout 12
     0.9915 ^ output4352/Y (HB1xp67_ASAP7_75t_R)
     0.9922 ^ smp_tready[2] (out)
     5.9184 data required time (4.0 ns output budget, 0.3 ns uncertainty)
     4.9261 slack (MET)

Shift hold at FF is the func path above (+9.9 ps).
