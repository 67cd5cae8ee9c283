Release run of release 1.3 (F21)
================================

Release 1.3 is commit ``c86c775``. F21 is one
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of that commit,
with ``build/`` linked to an empty folder. It rebuilt the 1.0 layout, the
ECO's, the 1.1 GHz grade's and the derivative's, with their GDS, views and
pictures, in about 28 minutes, beside the last 15 minutes of D2b. It then
ran the whole sign-off with the release bars and the own checks of each
level in two branches: ``prach`` and then ``prach_eco`` in one, and
``prach_1g1`` and then ``prach_compact`` in the other, each sign-off with
5 jobs and each set of own checks with 4 threads. The run started at
11:36:47. The memory in use, read every 15 s, peaked at 38,014 MiB (37.1 GiB) of
the machine's 47 GiB, at 12:13:06, eight minutes into the first sign-offs
of both branches.

An earlier start of the same command at 11:06:51 was stopped after its
builds, because its clone lay where the sign-off finds no lock and its
lock check read N/A; F21's clone lies where the lock is found, and the
lock check passed at every level.

The synthesized netlists and final DEFs of 1.0, the ECO and the grade are
byte for byte those of F20 (final DEFs ``bcf91205...``, ``6ac96717...`` and
``10b36e4b...``; netlists ``1b0550d2...``, ``30290661...`` and
``9a8ff570...``). The derivative's final DEF is that of D0 and D2
(``23963a93...``).

Level prach
-----------

::

   PASS  slack        42 of 42 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 2995 s
   PASS  coverage     3 of 3 items passed, 3043 s
   PASS  bench        17 of 17 items passed, 3085 s
   PASS  gatesim      24 of 24 items passed, 4338 s
   PASS  drc          3 of 3 items passed, 4717 s
   PASS  mutants      2 of 2 items passed, 5197 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true. Every figure
equals F20's: setup +36.1 ps at SS and hold +9.3 ps at FF, shift setup
+4,971.6 ps, skew 32.4 ps, port skew 19.0 ps, IR drop 1.40%, 122.8 mW,
coverage 99.63% and 99.35%, mutants 27 of 30 and 20 of 20. The own
checks then passed:

::

   scan_flush: PASS build/layout/final.v
   x_check: PASS rtl in 0 s
   x_check: PASS build/layout/final.v in 1 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   SLVT share 3.2% of 59669 standard cells
   PASS scan-balance: longest chain 629 flops, 3.5% over the mean of 607.8 (9725 / 16), limit 10%
   9 passed, 0 failed, 0 open
   check-views: 7 passed, 0 failed

Level prach_eco
---------------

The ECO's sign-off followed in the same branch:

::

   PASS  frozen       5 of 5 items passed, 347 s
   PASS  slack        42 of 42 items passed, 1146 s
   PASS  bench        17 of 17 items passed, 1941 s
   PASS  equiv        6 of 6 items passed, 3454 s
   PASS  ir           2 of 2 items passed, 4202 s
   PASS  gatesim      24 of 24 items passed, 4834 s
   PASS  drc          3 of 3 items passed, 4994 s
   PASS  mutants      2 of 2 items passed, 5723 s
   PASS  faults       4 of 4 items passed, 779 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_eco: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` gives the verdict PASS with ``release`` true. Every figure
equals F20's: setup +31.5 ps at SS and hold +9.3 ps at FF, shift setup
+4,970.9 ps, skew 32.4 ps, port skew 19.0 ps, IR drop 1.40%, 122.8 mW,
coverage 99.64% and 99.35%, mutants 27 of 30 and 20 of 20. Each of the four
ROOT_MASK faults failed its bench run. The ECO's own checks then passed:
the scan flush, the four-state check on the patched RTL and the final
netlist, the reset fan-out, the withdrawn memory, SLVT at 3.2% of 59,819
cells, the floorplan check (9 of 9, longest chain 4.6% over the mean), the
equivalence of the routed ECO netlist to the patched RTL (EQUIVALENT, with
the 1.0 netlist refused first) and the seven checks of the views.

Level prach_1g1
---------------

::

   PASS  frozen       4 of 4 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 2034 s
   PASS  slack        42 of 42 items passed, 1958 s
   PASS  ir           2 of 2 items passed, 4413 s
   PASS  bench        17 of 17 items passed, 4132 s
   PASS  gatesim      24 of 24 items passed, 5286 s
   PASS  drc          3 of 3 items passed, 5600 s
   PASS  mutants      2 of 2 items passed, 6320 s
   PASS  faults       4 of 4 items passed, 748 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_1g1: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` gives the verdict PASS with ``release`` true, and every
figure equals F20's: setup +31.3 ps at SS, hold +9.5 ps at FF, shift setup
+4,982.1 ps, skew 27.9 ps, port skew 5.2 ps, IR drop 1.53% at 134.2 mW,
``bench_group_cycles`` 195,496, coverage 99.64% and 99.35%, mutants 27 of
30 and 20 of 20. The grade's own checks then passed:

::

   scan_flush: PASS build/grade/layout/final.v
   x_check: PASS build/eco/src/rtl in 1 s
   x_check: PASS build/grade/layout/final.v in 2 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   SLVT share 4.4% of 59837 standard cells
   PASS scan-balance: longest chain 631 flops, 3.6% over the mean of 608.9 (9742 / 16), limit 10%
   9 passed, 0 failed, 0 open
   check-views: 7 passed, 0 failed

Level prach_compact
-------------------

The derivative's sign-off followed the grade's own checks in the second
branch. It is the first whole run of the level that passed every check:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       2 of 2 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  slack        42 of 42 items passed, 732 s
   PASS  placement    4 of 4 items passed, 1618 s
   PASS  bench        17 of 17 items passed, 2521 s
   PASS  coverage     3 of 3 items passed, 2646 s
   PASS  ir           2 of 2 items passed, 3337 s
   PASS  drc          3 of 3 items passed, 4473 s
   PASS  gatesim      24 of 24 items passed, 4586 s
   PASS  mutants      2 of 2 items passed, 5273 s
   PASS  faults       4 of 4 items passed, 760 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_group_cycles=1.9548e+05 synth_cells=54790 die_area_um2=29971 core_area_um2=28464 cell_area_um2=8922.9 wire_length_um=3.258e+05 power_mw=122.88 period_ns=1 setup_slack_ns=0.03825 hold_slack_ns=0.00991 timed_endpoints=41556 exceptions=10 excepted_endpoints=18262 max_delays_ns=21.638
   SIGNOFF PASS prach_compact: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` gives the verdict PASS with ``release`` true, and the
recorded figures equal D2's. The frozen check found the ports and the pin
order equal to those of the 1.1 final DEF, and each of the four ROOT_MASK
faults failed its bench run. The derivative against 1.1:

=========================================  ==============  ==============
figure                                     1.1 (F21)       derivative
                                                           (F21)
=========================================  ==============  ==============
die                                        235.44 x        211.032 x
                                           158.49 um,      142.02 um,
                                           37,315 um2      29,971 um2
utilization at the floorplan               53.15%          66.39%
setup at SS, func                          +31.5 ps        +38.3 ps
hold at FF, func and shift                 +9.3 ps         +9.9 ps
setup at SS, shift                         +4,970.9 ps     +4,926.1 ps
clock skew                                 32.4 ps         23.9 ps
port skew                                  19.0 ps         8.7 ps
synthesized cells                          54,790          54,790
placed cells                               59,819          59,978
SLVT share of the final netlist            3.2%            3.1%
power (estimate)                           122.8 mW        122.9 mW
IR drop (estimate)                         1.40% (9.78     1.78% (12.45
                                           mV)             mV)
wire length                                323,532 um      325,800 um
``bench_group_cycles``                     195,479         195,479
coverage, lines and branches               99.64%, 99.35%  99.64%, 99.35%
mutants, all and control                   27 of 30, 20    27 of 30, 20
                                           of 20           of 20
=========================================  ==============  ==============

The 1.1 utilization at the floorplan is that of the 1.0 floorplan, which
1.1 keeps. The derivative's worst IR drop is on VDD at buffer B's
easternmost bank; on VSS it is 9.47 mV (1.35%).

The derivative's own checks then passed on its layout:

::

   scan_flush: PASS build/compact/layout/final.v
   x_check: PASS build/eco/src/rtl in 0 s
   x_check: PASS build/compact/layout/final.v in 2 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   PASS build/eco/synth/prach.v: no fakeram7_2048x39 in 1 modules
   PASS build/compact/layout/final.v: no fakeram7_2048x39 in 1 modules
   SLVT share 3.1% of 59978 standard cells
   PASS scan-balance: longest chain 631 flops, 3.6% over the mean of 608.9 (9742 / 16), limit 10%
   10 passed, 0 failed, 0 open
   check-views: 7 passed, 0 failed

The run ended at 16:16:27 with ``signoff: failed: none`` and exit 0,
16,779 s (4 h 40 min) in all, against 11,251 s for the three levels of
F20. The second branch set the end: the grade's sign-off took about
7,300 s beside the other branch, against 4,701 s in F20, and the
derivative's followed it.

Worst paths of the derivative
-----------------------------

The derivative's worst paths in F21's timing reports are those of D2a,
which ``runs/compact_closure.rst`` shows: a lane accumulator at +38.3 ps
for func setup at SS, the sample input ``smp_tdata[17]`` into its front
end at +9.9 ps for hold at FF in both modes, and the sample reset to
``smp_tready[2]`` at +4,926.1 ps for shift setup at SS.
