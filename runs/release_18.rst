Release run (F18)
=================

Release 1.0 is commit ``867af76``. F18 is one
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of that commit,
with ``build/`` linked to an empty folder. Its sources, constraints and flow
are those of the closure run F17 (``df82066``); the commits between them
change documents, records and the energy-path report only. The run rebuilt
every stage, ran the whole sign-off with the release bars, under which an
open item fails and the figures are compared with ``runs/signoff.csv``, and
then the own checks.

The synthesized netlist and the final DEF are byte for byte those of F17
(equal md5 sums). The run started at 13:27:42 and the sign-off ended at
14:10:16. The back end took 356 s and the sign-off 2,234 s with 8 jobs.

::

   PASS  slack        42 of 42 items passed, 380 s
   PASS  crossings    12 of 12 items passed, 510 s
   PASS  bench        17 of 17 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1938 s
   PASS  gatesim      24 of 24 items passed, 2028 s
   PASS  mutants      2 of 2 items passed, 2234 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out. Every figure equals F17's: setup +36.1 ps at SS and hold +9.3 ps
at FF, shift setup +4,971.6 ps, skew 32.4 ps, port skew 19.0 ps, IR drop
1.40%, 122.8 mW, 0 DRC, coverage 99.63% and 99.35%, mutants 27 of 30 and
20 of 20, ``bench_group_cycles`` 195,479 and a die of 37,314.9 um2.

The own checks then passed, and the run ended at 14:18:09 with exit 0,
3,027 s in all:

::

   scan_flush: PASS build/layout/final.v
   x_check: PASS rtl in 0 s
   x_check: PASS build/layout/final.v in 1 s
   reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports
   check-withdrawn: the planted instance was refused
   SLVT share 3.2% of 59669 standard cells
   9 passed, 0 failed, 0 open
   check-views: every damaged copy was refused
   model less flat, over 1746 port figures: from -2.21 ps (rpt_data[14] setup at tt) to +1.55 ps (rpt_data[42] hold at tt)
   check-views: 4 passed, 0 failed

The withdrawn memory was found in neither netlist, and every chain shifted
through with the polarities of F17.
