Closure run (F17)
=================

F17 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit ``df82066``, with ``build/`` linked to an empty folder. It rebuilt
every stage from synthesis to the GDS and the views, ran the whole sign-off
with ``--record`` at level ``prach``, and then the own checks. The sign-off
gave SIGNOFF PASS and every own check passed, with ``signoff/pending``
empty. It started at 12:41:37, the sign-off ended at 13:21:35 and the own
checks at 13:30:32, 2,935 s in all.

The synthesized netlist and the final DEF are byte for byte those of an
earlier build of ``f501bed`` (equal md5 sums), and the figures that the run
wrote to ``runs/signoff.csv`` equal those committed from F15, so the file is
unchanged.

Stage times
-----------

The back end ran with 8 threads, the sign-off with 8 jobs. A CI run (C3)
shared the machine during the sign-off.

================  =======  ================  =======
stage             s        stage             s
================  =======  ================  =======
setup             0        gds               11
synthesis         15       views, SS         8
floorplan         2        views, TT         8
power grid        0        views, FF         7
global place      9        abstract          5
detail place      5        views' GDS        0
clock tree        70       pictures          24
global route      40       whole sign-off    2,137
route             29       own checks        537
finish            23
================  =======  ================  =======

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 263 s
   PASS  crossings    12 of 12 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 686 s
   PASS  bench        17 of 17 items passed, 1252 s
   PASS  gatesim      24 of 24 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 1850 s
           note: 40647 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 2137 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, design, coverage, size, rtl, structure, placement,
macros, grid, routing, power, lvs, corners, parasitics, clocks, electrical,
sdc, constrained, exceptions) passed too. Antenna is not applicable, because
the kit has no antenna rules, and frozen, rebuilt, levels and faults have
nothing listed.

Figures
-------

===========================  ==========  ==========  ==========
setup and hold slack, ps     SS          TT          FF
===========================  ==========  ==========  ==========
``func`` setup               +36.1       +268.2      +322.1
``func`` hold                +27.9       +15.7       +9.3
``shift`` setup              +4,971.6    +5,213.0    +5,346.6
``shift`` hold               +27.9       +15.7       +9.3
===========================  ==========  ==========  ==========

==========================================  ================================
figure                                      F17
==========================================  ================================
clock skew, worst                           32.4 ps
registers on port paths from the mean       19.0 ps
clock slew at the registers, typical        25.5 ps
static IR drop                              1.40% VDD, 1.31% VSS
power at the workload                       122.8 mW, 112.1 mW of it macros
DRC                                         0
LVS                                         passed, 7 of 7
coverage                                    99.63% lines, 99.35% branches
mutants                                     27 of 30, 20 of 20 in control
``bench_group_cycles``                      195,479
synthesized cells                           54,795
placed cells                                59,669
die                                         235.44 x 158.49 um,
                                            37,314.9 um2
router violations                           0
==========================================  ================================

The flow's own report of the final layout gives the setup slack of each
clock at SS as +25.6 ps (``core_clk``), +3,136.2 ps (``sample_clk``) and
+589.7 ps (``hclk``), and hold at FF of +9.9, +12.5 and +10.6 ps. The
sign-off's +36.1 ps is the figure that counts.

Own checks
----------

::

   scan_flush: 9725 flops on 16 chains, 1322 shift cycles, trace 2 s, simulation 2 s
   scan_flush: PASS build/layout/final.v
   x_check: PASS rtl in 0 s
   x_check: PASS build/layout/final.v in 1 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   check-withdrawn: the planted instance was refused
   PASS build/synth/prach.v: no fakeram7_2048x39 in 1 modules
   PASS build/layout/final.v: no fakeram7_2048x39 in 1 modules
   SLVT share 3.2% of 59669 standard cells
   PASS scan-balance: longest chain 629 flops, 3.5% over the mean of 607.8 (9725 / 16), limit 10%
   9 passed, 0 failed, 0 open
   check-views: every damaged copy was refused
   check-views: 4 passed, 0 failed

Every chain inverts from scan input to scan output except chain 4, the hclk
chain of 326 flip-flops.

Not checked
-----------

* The macro views are typical only, so the macro paths, the power and the
  IR drop are estimates.
* The DRC deck ran on 77 of the die's 384 windows, as the sign-off draws
  them.
