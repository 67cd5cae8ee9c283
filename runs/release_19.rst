Release run of release 1.1 (F19)
================================

Release 1.1 is commit ``87d4982``. F19 is one
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of that commit,
with ``build/`` linked to an empty folder, pinned to 9 of the machine's
cores. It rebuilt the 1.0 layout and the ECO's, with their GDS, views and
pictures, and then ran the whole sign-off with the release bars and the own
checks, first at level ``prach`` (release 1.0) and then at level
``prach_eco`` (the ROOT_MASK ECO). Under the release bars an open item fails
and the figures are compared with ``runs/signoff.csv``.

The 1.0 synthesized netlist and final DEF are byte for byte those of F17
(md5 ``1b0550d2...`` and ``bcf91205...``), and the ECO's synthesized
netlist and final DEF those of N2 (``30290661...`` and ``6ac96717...``).
The run started at 18:12:08. The back end of both levels took 526 s.

Level prach
-----------

::

   PASS  equiv        6 of 6 items passed, 780 s
   PASS  bench        17 of 17 items passed, 797 s
   PASS  gatesim      24 of 24 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2402 s
   PASS  mutants      2 of 2 items passed, 2439 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out. Every figure equals F17's: setup +36.1 ps at SS and hold +9.3 ps
at FF, shift setup +4,971.6 ps, skew 32.4 ps, port skew 19.0 ps, IR drop
1.40%, 122.8 mW, coverage 99.63% and 99.35%, mutants 27 of 30 and 20 of
20. The own checks then passed, the views' seven checks among them.

Level prach_eco
---------------

::

   PASS  frozen       5 of 5 items passed, 291 s
   PASS  slack        42 of 42 items passed, 328 s
   PASS  lvs          7 of 7 items passed, 434 s
   PASS  bench        17 of 17 items passed, 1837 s
   PASS  coverage     3 of 3 items passed, 1900 s
   PASS  rtl          7 of 7 items passed, 1902 s
   PASS  equiv        6 of 6 items passed, 2140 s
   PASS  drc          3 of 3 items passed, 2671 s
   PASS  ir           2 of 2 items passed, 2702 s
   PASS  gatesim      24 of 24 items passed, 2718 s
   PASS  mutants      2 of 2 items passed, 3010 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out. Every figure equals N2's: setup +31.5 ps at SS and hold +9.3 ps at
FF, shift setup +4,970.9 ps, skew 32.4 ps, port skew 19.0 ps, IR drop 1.40%,
122.8 mW, coverage 99.64% and 99.35%, mutants 27 of 30 and 20 of 20, and the
frozen figures: 150 cells added, none moved, removed or resized, 275 nets
rerouted, and ports, pins, pin order, outline and placement unchanged. The
one row of ``signoff/pending`` belongs to CI's early run of this level and
was not open here.

The own checks of the ECO then passed, and the run ended at 20:16:26 with
``signoff: failed: none`` and exit 0, 7,458 s in all:

::

   scan_flush: PASS build/eco/layout/final.v
   x_check: PASS build/eco/src/rtl in 0 s
   x_check: PASS build/eco/layout/final.v in 1 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   check-withdrawn: the planted instance was refused
   SLVT share 3.2% of 59819 standard cells
   PASS scan-balance: longest chain 637 flops, 4.6% over the mean of 608.9 (9742 / 16), limit 10%
   9 passed, 0 failed, 0 open
   eco-equivalence: the 1.0 netlist was refused against the patched RTL
   check-views: every damaged copy was refused
   model less flat, over 1938 port figures: from -4.22 ps (scan_in[4] setup at ss) to +3.53 ps (scan_in[4] hold at ss)
   check-views: 7 passed, 0 failed
   signoff: failed: none

Between the refusal and the view checks, the equivalence check proved the
ECO's routed netlist equal to the patched RTL in 37 s. The ECO's views hold
func models within -2.21 to +1.56 ps of flat timing
and shift models within -4.22 to +3.53 ps, and the 1.0 views -2.21 to
+1.55 ps and -4.22 to +3.54 ps.

Worst paths
-----------

The paths below are the worst of each mode and check in the sign-off's own
timing reports of F19 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``),
shortened to the lines that show where the time goes.

Func setup at SS, 1.0: a lane's product register, +36.1 ps. The input
register drives 20 loads and takes 108 ps from its clock, and 14 full-adder
levels of the multiplier follow:

::

   Startpoint: core.correlator.g_lane[2].u_lane.input_i[1]$_DFF_P_
   Endpoint: core.correlator.g_lane[2].u_lane.product_ii[14]$_DFF_P_
     0.1990 ^ core.correlator.g_lane[2].u_lane.input_i[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     0.3069 ^ core.correlator.g_lane[2].u_lane.input_i[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   fanout 20, 12.2 fF
     0.3494 v _063830_/Y (INVx1_ASAP7_75t_SL)
     0.4287 v _064249_/Y (AO33x2_ASAP7_75t_L)
     0.6220 v _076234_/SN (FAx1_ASAP7_75t_R)
     0.8395 ^ _087778_/CON (FAx1_ASAP7_75t_L)
     1.0066 v _105561_/Y (MAJx2_ASAP7_75t_L)
     1.0908 ^ core.correlator.g_lane[2].u_lane.product_ii[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.1735 ^ core.correlator.g_lane[2].u_lane.product_ii[14]$_DFF_P_/CLK
    -0.0300 clock uncertainty, +0.0220 reconvergence pessimism, -0.0386 setup
     1.1269 data required time
     0.0361 slack (MET)

Duplicating the lane's input registers, so that none drives more than a few
partial-product gates, would take most of the 150 ps that the first two
stages spend.

Func setup at SS, 1.1: the peak unit's detection rule, +31.5 ps. A digit of
the threshold register runs through the 30 levels of the comparison and the
ECO's AND gate into ``detect``:

::

   Startpoint: core.peak.threshold[8]$_DFFE_PP_
   Endpoint: core.peak.detect$_DFFE_PP_
     0.2044 ^ core.peak.threshold[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.3062 ^ core.peak.threshold[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     0.3791 v _085682_/Y (OA22x2_ASAP7_75t_R)
     0.6204 v _102815_/Y (OA332x1_ASAP7_75t_L)
     0.8400 v _102823_/Y (AO221x1_ASAP7_75t_L)
     1.0285 ^ _105050_/Y (AND4x1_ASAP7_75t_SL)
     1.0738 ^ _106125_/Y (AO331x1_ASAP7_75t_L)
     1.1019 ^ eco_peak_detect_next/Y (AND2x2_ASAP7_75t_L)
     1.1024 ^ core.peak.detect$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     1.1751 ^ core.peak.detect$_DFFE_PP_/CLK
    -0.0300 clock uncertainty, +0.0209 reconvergence pessimism, -0.0322 setup
     1.1339 data required time
     0.0315 slack (MET)

The mute gate costs 28 ps here; muting at the retire and push terms, which
read ``detect``, instead of at its input, would give that back.

Shift setup at SS, both levels: the sample reset to ``smp_tready[2]``,
+4,971.6 ps in 1.0 and +4,970.9 ps in 1.1. Shift runs every clock at 10 ns
and keeps the ports' 4.0 ns budget, so the reset's buffer tree has ample
time:

::

   Startpoint: rs_s.logic_stage2$_DFF_P_
   Endpoint: smp_tready[2] (output port clocked by sample_clk)
     0.2116 ^ rs_s.logic_stage2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.3074 v rs_s.logic_stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.4459 v _065900_/Y (OA222x2_ASAP7_75t_R)
     0.5908 v rebuffer1589/Y (BUFx5_ASAP7_75t_R)   fanout 19, 27.2 fF
     0.7575 ^ rebuffer1765/Y (BUFx5_ASAP7_75t_R)
     0.9399 ^ output3710/Y (HB1xp67_ASAP7_75t_R)
     0.9405 ^ smp_tready[2] (out)
    -0.3000 clock uncertainty, -4.0000 output external delay
     5.9121 data required time
     4.9716 slack (MET)

Nothing needs gaining here.

Hold at FF, both levels and both modes: a scan input between two lanes,
+9.3 ps. The next lane's flip-flop is clocked 16.7 ps after the launching
one, through another lane's clock gate:

::

   Startpoint: core.correlator.g_lane[9].u_lane.replica_q[6]$_DFF_P_
   Endpoint: core.correlator.g_lane[8].u_lane.accumulator_q[6]$_DFF_P_
     0.0978 ^ core.correlator.g_lane[9].u_lane.replica_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1302 v core.correlator.g_lane[9].u_lane.replica_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1305 v core.correlator.g_lane[8].u_lane.accumulator_q[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     0.1145 ^ core.correlator.g_lane[8].u_lane.accumulator_q[6]$_DFF_P_/CLK
    +0.0080 clock uncertainty, -0.0078 reconvergence pessimism, +0.0065 hold
     0.1212 data required time
     0.0093 slack (MET)

A delay cell on this scan input, or a chain order that does not cross
between lanes' clock gates, would add margin without touching a functional
path.
