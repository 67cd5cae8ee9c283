Testbench at core periods from 0.9 to 1.0 ns (Q0, Q1)
======================================================

The 1.1 GHz speed grade runs the testbench of release 1.1 with core_clk at
0.909 ns, and the testbench is locked before the grade is implemented. With
core_clk at 0.909 ns in the design description and nothing else changed,
``overrun`` failed on both levels. First its own precondition failed::

   BENCH FAIL ... core cycle 195770: two-group occasions not predicted to drop, abort and drop

and then its comparisons (occasion 1 with 3 detections against 1 expected,
occasion 2 with no drop against 1). Its flags were spaced for 1.0 ns jobs.
A job lasts a fixed number of core cycles and a group a fixed number of
sample cycles, so at 0.910 ns the first occasion's jobs end before the third
occasion needs their bank, and the third occasion is no longer aborted.

Fix
---

The bench now derives every scenario that depends on the length of a core
job from the core period that it is given (``+period_ns``). Each run keeps
its preconditions, and a run that cannot reach its situation at some period
fails and says why.

=================  ===========================================================
run                what follows the core period
=================  ===========================================================
``overrun``        The dropped second occasion's length places the third
                   occasion's flag in the middle of the window in which its
                   first group gets the bank that the first occasion's first
                   job frees and its second group finds the other bank still
                   held. The prediction counts the 20 sample cycles of the
                   front end and each group's end in core cycles at the
                   given period. Where the window is narrower than twice the
                   prediction's 2,000-cycle margin the run fails with ``no
                   aborted occasion at a N ps core period``.
``group_sizes``    The sample-clock steps between occasions are half a core
                   period and 2 ps, a period less 2 ps, one and a half
                   periods, four periods and 2 ps, and 6 ps.
``sample_phase``   The steps are 2 ps, a quarter of a core period, the drift
                   of one sample period against the core period, and three
                   periods and 2 ps.
``backpressure``   The fixed waits after the last flag of a held link (4 and
                   1 us) became 21 sample edges and 10 core cycles, the time
                   in which a flag reaches the combiner at any period.
``reset_core``,    The reset must fall inside the occasion's job, and the run
``reset_fabric``   now checks that it does.
every run          The core clock starts at the first even picosecond at
                   which neither its rising edges nor the one-cycle reset
                   pulses 300 ps after them meet a rising edge of hclk. The
                   sample clock still rises on odd picoseconds.
=================  ===========================================================

The time was gained by simulating with fewer wake-ups, with no case or
check taken out. The waits for the sample source wait on an event of the
source instead of re-evaluating their condition at every change, the
end-of-occasion wait takes sample edges instead of 50 ns steps, the cycle
counters share the processes of the comparisons, and the falling edges of
the sample clock and hclk are placed on core edges, so they add no time
steps of their own. Only the front ends' clock gates act on a falling
edge, that of the sample clock.

The ECO's testbench patch ``eco/tb.patch`` was written again against the
new bench and applies with no offset or fuzz. The stimulus files did not
change.

Runs
----

Q0 is ``make bench-periods`` on the bench of ``02d6492``, and Q1 the same
on ``438e623``. Each level and period has a scratch design description that
differs from the level's own in the core_clk period alone, and runs
``signoff run --only design,bench -j 8`` with its own folder under
``build/signoff/periods``. The bench rounds a period to even picoseconds, so
0.909 ns runs at 910 ps. The time is the figure ``rtl_simulation_s``, the
processor time that the simulator reports, summed over the 12 runs.

==========  =============  ===========  ============  ==========  ==========
period      level          runs passed  group cycles  time (s)    time (s)
(ns)                       Q0, Q1       Q1            Q0          Q1
==========  =============  ===========  ============  ==========  ==========
0.9         ``prach``      11, 12       195,498       36.3        23.2
0.909       ``prach``      11, 12       195,496       41.7        33.7
0.95        ``prach``      11, 12       195,488       38.4        28.1
1.0         ``prach``      12, 12       195,479       32.7        21.7
0.9         ``prach_eco``  11, 12       195,498       45.6        44.2
0.909       ``prach_eco``  11, 12       195,496       48.7        31.3
0.95        ``prach_eco``  11, 12       195,488       57.8        41.8
1.0         ``prach_eco``  12, 12       195,479       58.3        31.8
==========  =============  ===========  ============  ==========  ==========

In Q0 the run that failed was ``overrun`` at every period below 1.0 ns.
Q1 ended with ``bench_periods: PASS, 8 benches passed every run``.
The group cycles are the figure ``bench_group_cycles``, 195,479 at 1.0 ns
as in F19. It grows by at most
19 cycles at the shorter periods, because the front end's 20 sample cycles
count as more core cycles there.

Q0 ran with other work on the machine and Q1 on an otherwise idle one.
The time moves with the load by a third or more. The same bench at the same
period took 24.0 and 33.7 s in two runs at 0.909 ns, so the times are
comparable only within a run.

Processor time varies with load, so the simulator's instructions were also
counted with callgrind over all 12 runs, which load does not move:

==========================  ==========  ==========  ========
level, period               before      after       change
==========================  ==========  ==========  ========
``prach``, 0.909 ns         154.5 G     101.3 G     -34.4%
``prach``, 1.0 ns           135.4 G     96.7 G      -28.6%
``prach_eco``, 0.909 ns     215.2 G     138.6 G     -35.6%
``prach_eco``, 1.0 ns       190.2 G     132.9 G     -30.1%
==========================  ==========  ==========  ========

What remains is mostly the design and the model, which are evaluated at
every edge whether busy or idle. The bench's own processes, clocks and
scheduling take about 11% of the instructions left.

Other checks on the new bench
-----------------------------

* The 1.0 bench also passed every run at 0.915, 0.93, 0.97 and 0.99 ns,
  and the 1.1 bench at 0.93 and 0.97 ns, on the RTL.

* Coverage and mutants at 1.0 ns. Level ``prach``, in the CI run on
  ``438e623``: 99.63% of lines, 99.35% of branches, 27 of 30 mutants and 20
  of 20 in control logic. Level ``prach_eco``, in a run of ``--only
  coverage,mutants`` on ``aa98c83``, whose bench ``438e623`` merged: 99.64%
  of lines, 99.36% of branches, 27 of 30 and 20 of 20. These are the
  figures of F19.
* Netlist simulation, ``signoff run --only gatesim`` on the synthesized and
  final netlists of F19 with the bench of ``438e623``: 24 of 24 items at
  level ``prach`` (1,362 s) and 24 of 24 at level ``prach_eco`` (1,717 s).
* The ECO faults were caught again by their named runs (N4,
  ``runs/eco_faults.rst``).
* CI (``.ci/run``) on a clean clone of ``438e623`` passed in 907 s.
* ``prach`` at 0.902 and 0.906 ns, where the greatest common divisor of the
  period and hclk's 2,500 ps is 2 ps, so that some core_clk and hclk rising
  edges meet whatever the start: 12 of 12 runs passed on the RTL
  (``bench_group_cycles`` 195,497 at both). The bench prints a note at such
  a period. The netlists were not simulated there.

Open
----

* The 1.1 bench's runs took 44.2 s at 0.9 ns and 41.8 s at 0.95 ns in Q1,
  over the 40 s that the sign-off asks. The 1.0 bench stayed under it at
  every period (33.7 s at most). The 1.1 bench's ``silence`` run alone took
  8.7 s at 0.9 ns against 1.7 s in the 1.0 bench, because its patch adds
  the ROOT_MASK occasions to that run.
* At core periods whose greatest common divisor with 2,500 ps is 2 ps some
  core_clk and hclk rising edges meet, and the bench only prints a note.
  No such period was simulated on a netlist.
