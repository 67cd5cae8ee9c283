Release run of release 1.2 (F20)
================================

Release 1.2 is commit ``727d757``. F20 is one
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of that commit,
with ``build/`` linked to an empty folder. It rebuilt the 1.0 layout, the
ECO's and the 1.1 GHz grade's, with their GDS, views and pictures, in
747 s. It then ran the whole sign-off with the release bars and the own
checks of each level: ``prach`` and then ``prach_eco`` in one branch, and
``prach_1g1`` beside them in another, each sign-off with 5 jobs and each
set of own checks with 4 threads. The run started at 04:52:50. The memory
in use, read every 15 s, peaked at 34.2 GB of the machine's 48 GB, with
seven timer sessions open.

The synthesized netlists and final DEFs of 1.0 and of the ECO are byte for
byte those of F17 and N2 (final DEFs ``bcf91205...`` and ``6ac96717...``).
The grade's final DEF is that of K5 and K6 (``10b36e4b...``), and its
synthesized netlist ``9a8ff570...``.

Level prach
-----------

::

   PASS  slack        42 of 42 items passed, 668 s
   PASS  bench        17 of 17 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 3131 s
   PASS  gatesim      24 of 24 items passed, 3152 s
   PASS  mutants      2 of 2 items passed, 3561 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true. Every figure
equals F19's: setup +36.1 ps at SS and hold +9.3 ps at FF, shift setup
+4,971.6 ps, skew 32.4 ps, port skew 19.0 ps, IR drop 1.40%, 122.8 mW,
coverage 99.63% and 99.35%, mutants 27 of 30 and 20 of 20. The own checks
then passed, the views' seven checks among them.

Level prach_eco
---------------

The ECO's sign-off followed in the same branch:

::

   PASS  frozen       5 of 5 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 2206 s
   PASS  bench        17 of 17 items passed, 2275 s
   PASS  slack        42 of 42 items passed, 2418 s
   PASS  gatesim      24 of 24 items passed, 4016 s
   PASS  drc          3 of 3 items passed, 4132 s
   PASS  mutants      2 of 2 items passed, 4677 s
   PASS  faults       4 of 4 items passed, 547 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_eco: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` gives the verdict PASS with ``release`` true. Every figure
equals F19's: setup +31.5 ps at SS and hold +9.3 ps at FF, shift setup
+4,970.9 ps, skew 32.4 ps, port skew 19.0 ps, IR drop 1.40%, 122.8 mW,
coverage 99.64% and 99.35%, mutants 27 of 30 and 20 of 20, and 150 cells
added, none moved, removed or resized, 275 nets rerouted. This is the first
whole run of the level with the four ROOT_MASK faults, and each failed its
bench run. The own checks then passed, the equivalence of the routed ECO
netlist to the patched RTL among them.

Level prach_1g1
---------------

::

   PASS  frozen       4 of 4 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 810 s
   PASS  slack        42 of 42 items passed, 1050 s
   PASS  power        5 of 5 items passed, 1914 s
   PASS  ir           2 of 2 items passed, 2242 s
   PASS  bench        17 of 17 items passed, 2250 s
   PASS  coverage     3 of 3 items passed, 2949 s
   PASS  drc          3 of 3 items passed, 4115 s
   PASS  gatesim      24 of 24 items passed, 4242 s
   PASS  mutants      2 of 2 items passed, 4701 s
   PASS  faults       4 of 4 items passed, 586 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_1g1: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` gives the verdict PASS with ``release`` true. The recorded
figures equal K6's. The frozen check found the ports, pins, pin order and
outline equal to those of the 1.0 final DEF, and each of the four ROOT_MASK
faults failed its bench run. The bench's 12 runs took 44.4 s of simulator
time together, beside the other branch, and the sign-off noted that this
is over its 40 s.

=========================================  ==============  ==============
figure                                     1.1 (F19)       grade (F20)
=========================================  ==============  ==============
core_clk period                            1.0 ns          0.909 ns
setup at SS, func                          +31.5 ps        +31.3 ps
hold at FF, func and shift                 +9.3 ps         +9.5 ps
setup at SS, shift                         +4,970.9 ps     +4,982.1 ps
clock skew                                 32.4 ps         27.9 ps
port skew                                  19.0 ps         5.2 ps
synthesized cells                          54,790          54,997
placed cells                               59,819          59,837
SLVT share of the final netlist            3.2%            4.4%
power (estimate)                           122.8 mW        134.2 mW
IR drop (estimate)                         1.40%           1.53% (10.72 mV)
``bench_group_cycles``                     195,479         195,496
group time                                 195.5 us        177.7 us
coverage, lines and branches               99.64%, 99.35%  99.64%, 99.35%
mutants, all and control                   27 of 30, 20    27 of 30, 20
                                           of 20           of 20
=========================================  ==============  ==============

The grade's power and IR drop take the limits' memory power scaled to
0.909 ns (3.3 mW per 256x64 and 2.2 mW per 256x34). The 1.1 figures are
those of F19, which F20 did not change.

The grade's own checks then passed on its layout:

::

   scan_flush: PASS build/grade/layout/final.v
   x_check: PASS build/eco/src/rtl in 0 s
   x_check: PASS build/grade/layout/final.v in 2 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   SLVT share 4.4% of 59837 standard cells
   PASS scan-balance: longest chain 631 flops, 3.6% over the mean of 608.9 (9742 / 16), limit 10%
   check-views: 7 passed, 0 failed

Its models lie within -2.38 to +1.70 ps of flat timing in func and -2.45 to
+1.73 ps in shift, as in K5.

The run ended at 08:00:21 with ``signoff: failed: none`` and exit 0,
11,251 s in all. The ECO's own checks had ended after the grade's branch,
which ``make signoff`` then printed.

Worst paths of the grade
------------------------

The paths below are the worst of each mode and check in the sign-off's own
timing reports of the grade in F20 (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), shortened to the lines that show where the time goes.

Func setup at SS: a lane's product register, +31.3 ps. The replica register
drives 14 loads, and 15 levels of adders and majority gates follow. Four
of its gates are SLVT (the AO21, an inverter, the OA211 and an AND2):

::

   Startpoint: core.correlator.g_lane[4].u_lane.replica_i[1]$_DFF_P_
   Endpoint: core.correlator.g_lane[4].u_lane.product_ii[14]$_DFF_P_
     0.2044 ^ core.correlator.g_lane[4].u_lane.replica_i[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3092 v core.correlator.g_lane[4].u_lane.replica_i[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 14
     0.3521 v _066914_/Y (AO21x1_ASAP7_75t_SL)
     0.4796 v _081889_/Y (OA211x2_ASAP7_75t_SL)   fanout 13
     0.6073 ^ _092968_/CON (FAx1_ASAP7_75t_L)
     0.8679 v _104954_/Y (MAJx2_ASAP7_75t_L)
     1.0159 ^ core.correlator.g_lane[4].u_lane.product_ii[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.0840 ^ core.correlator.g_lane[4].u_lane.product_ii[14]$_DFF_P_/CLK
    -0.0273 clock uncertainty, +0.0232 reconvergence pessimism, -0.0327 setup
     1.0472 data required time
     0.0313 slack (MET)

Shift setup at SS: the sample reset to ``smp_tready[2]``, +4,982.1 ps, as
in 1.0 and 1.1. Shift runs every clock at 10 ns and keeps the ports' 4.0 ns
budget:

::

   Startpoint: rs_s.logic_stage2$_DFF_P_
   Endpoint: smp_tready[2] (output port clocked by sample_clk)
     0.2151 ^ rs_s.logic_stage2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.3114 v rs_s.logic_stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.5033 ^ rebuffer3036/Y (INVx4_ASAP7_75t_R)   fanout 12
     0.9369 ^ output3515/Y (BUFx4_ASAP7_75t_L)
     0.9376 ^ smp_tready[2] (out)
     4.9821 slack (MET)

Hold at FF, func and shift alike: a scan input in the peak unit, +9.5 ps.
The launching product register is SLVT, and the capturing one is clocked
18.0 ps later through the unit's clock gate:

::

   Startpoint: core.peak.product[2]$_DFF_P_
   Endpoint: core.peak.zone_max[2]$_DFFE_PP_
     0.1006 ^ core.peak.product[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     0.1304 v core.peak.product[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     0.1308 v core.peak.zone_max[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
     0.1186 ^ core.peak.zone_max[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    +0.0080 clock uncertainty, -0.0116 reconvergence pessimism, +0.0063 hold
     0.1213 data required time
     0.0095 slack (MET)
