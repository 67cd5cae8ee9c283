CI time (C0 to C13, T1, T2, T3)
===============================

Every CI run started ``.ci/run`` (or ``make ci``) on a clean clone with an empty
HOME and an empty build folder, pinned to 8 of the machine's 15 cores
(``taskset -c 7-14``). Other jobs ran on the machine at the same time, so the
1-minute load average at the start and at the end is given with each run.
Times are wall times in seconds.

C0 ran the CI of ``f501bed``, which runs the five steps one after another.
There ``make ci`` stopped after the function checks, because the lock check
fails (see Open below), so the four later steps were run by hand in the same
order and with the same commands, each timed on its own. C1 and C2 ran the CI
of ``aadfb71``, where the function checks run beside the flow branch. T2 and
T3 ran the same commit with the change to the test-port constraints described
below, which was committed later.

=======================  =========  =========  =========  =========  =========
step                     C0         C1         C2         T2         T3
=======================  =========  =========  =========  =========  =========
function checks          864        1,202      912        835        664
flow and floorplan       33         50         42         46         53
reset fan-out            2          2          2          2          1
equivalence              20         25         24         25         29
early sign-off           966        1,362      1,001      300        527
total                    1,885      1,439      1,069      835        664
function checks jobs     4          4          4          4          6
flow threads, jobs       8, 4       4, 4       4, 4       4, 4       2, 2
cores used on average               4.3        5.3        4.1        5.8
load at start, end       3.7, 10.5  9.4, 10.6  3.4, 4.9   1.1, 3.7   4.2, 6.8
=======================  =========  =========  =========  =========  =========

In C0 the total is the sum of the steps. The average of the cores used is
the CPU time over the wall time as ``/usr/bin/time`` gave them, and was not
taken in C0. T3 ran ``make ci CI_FUNCTION_JOBS=6 CI_FLOW_CORES=2``. The
synthesized netlist, the placed DEF and its netlist came out the same at 2
and at 8 threads (equal md5 sums). C1 and C2 ran the same commit at different
loads and differ by 370 s, so a single run says little closer than that.

Early sign-off
--------------

The early sign-off starts one timer process for each mode and corner (``func`` and
``shift`` at SS, TT and FF) and then an audit for each mode at SS, each on
one core. With 4 jobs the six timing processes take two waves and the audits a
third. In C0 the files of these processes were written at 10:52, 10:56, 11:02 and
11:08, about 5 minutes a wave:

::

   PASS  exceptions   3 of 3 items passed, 964 s
   PASS  constrained  19 of 19 items passed, 964 s
   PASS  sdc          22 of 22 items passed, 964 s

Most of each process's time goes into reading the SDC. For each of the 16 scan-in and
16 scan-out ports, ``constraints/prach_common.sdc`` asks for the clock of the
port's chain (``get_property clocks`` on a flip-flop's clock pin) and then
for that clock's mean arrival (``at_mean_arrival``). The early run keeps the
clocks ideal, so each mean-arrival call sets the clocks propagated and back,
which marks every delay invalid, and the next port's clock query calculates
the delays of the whole design again. That is 32 full delay calculations in
each of the 8 processes. A single-core probe that read the placed DEF of
``f501bed`` and the shift SDC with the clocks held ideal in the same way, with
each command timed by a Tcl trace, printed:

::

   PROBE read_sdc shift ideal=1 249539 ms
   PROBE get_fanout calls 16 19494 ms
   PROBE get_property calls 53 228609 ms
   PROBE worst_slack 8790 ms

A sampled profile of one of C0's timing processes showed the delay calculator
(driver arc delays and table lookups) at the top. Neither the size of the
DEF nor its reading is the cause. Each process reads the database that the
sign-off writes once from the DEF, and the DEF by itself was read in 1.4 s.

The fix is to find the clocks of all chains first and to ask for each
clock's mean arrival once, which leaves 3 calls instead of 32 and one delay
calculation. In a second probe, which read both versions side by side,
``read_sdc`` went from 329 s to 35 s in ``func`` and from 309 s to 33 s in
``shift``, and ``write_sdc`` wrote the same file for both.

It was tried on a copy. T1 ran the early sign-off alone with the change, on
the placed DEF of C0 to C2 (one file, by its md5 sum), with 4 jobs at a load
of about 2 to 4 and pinned to 4 cores, in 268 s.
The figures were those of C1 (timed_endpoints=41488, exceptions=10,
excepted_endpoints=18496, max_delays_ns=21.638), and the constraints as the
timer wrote them back (``effective.sdc`` of every mode and corner and
``audit.sdc`` of each mode) were byte for byte those of C1. T2 ran the whole
CI with the change, and the early sign-off then took 300 s of its 835 s.

CI branches
-----------

``make ci`` runs ``scripts/ci.sh``, which starts the function checks in the
background and runs the flow branch meanwhile: ``ci-flow``, ``reset-fanout``,
``equivalence`` and ``ci-early``, each only after the one before passed. The
checks, their targets and their options are those of ``f501bed``, and only
the job and thread counts changed. ``CI_CORES`` is the count that ``nproc``
gives, at most 8. The function checks got half of it (``CI_FUNCTION_JOBS``),
three quarters since ``df82066``, and the flow branch the rest (``CI_FLOW_CORES``), which becomes THREADS for
the synthesis, the router and the equivalence job and the job count of the
early sign-off. Since ``e1152b8`` synthesis and equivalence take their thread
count from THREADS, so that one variable sizes the branch. Every step prints
a line such as ``ci: equivalence took 24 s, passed`` and keeps its log in
``build/ci``. A summary then lists each step's time, the total and the steps
that failed or were not reached, and exits 1 if there are any.

The failure handling of ``5692c6c`` was tried in a build folder that already
held the placed layout, in three runs:

=========================================  ==================================  =========
variables given to make ci                 steps reported                      make exit
=========================================  ==================================  =========
``SIGNOFF=false CHECK_ARGS=``              function and flow failed, the       2
                                           other three not run
``SIGNOFF=true``, equivalence budget 1 s   equivalence failed, early not run   2
``SIGNOFF=true``                           5 passed                            0
=========================================  ==================================  =========

Changes since
-------------

The limits file with the ``die_area_um2`` goal was copied in at
``67adb4a``, so the lock check passes. The test-port change went into the
constraints at ``6d145ee`` and the split at ``df82066``: the function checks
get three quarters of ``CI_CORES`` (6 of 8) and the flow branch the rest.

C3 ran ``.ci/run`` on a clean clone of ``df82066`` with an empty HOME and
``CI_CORES=6`` (4 jobs for the function checks, 2 cores for the flow branch),
beside the whole sign-off of the closure run F17, at a load of 1.7 at the
start and 9.5 at the end. It passed in 942 s:

::

   ci: flow 57 s passed
   ci: reset-fanout 2 s passed
   ci: equivalence 29 s passed
   ci: early 438 s passed
   ci: function 942 s passed
   ci: total 942 s
   ci: 5 passed, 0 failed

C4 ran ``.ci/run`` on a clean clone of ``ec1a81f`` with an empty HOME, an
environment holding only PATH, FLOW_HOME and PDK_ROOT, and the default of 8
cores (6 jobs for the function checks, 2 cores for the flow branch), with
the machine otherwise idle (load 0.7 at the start, 3.0 at the end). It
passed in 603 s:

::

   ci: function 603 s passed
   ci: flow 58 s passed
   ci: reset-fanout 2 s passed
   ci: equivalence 31 s passed
   ci: early 462 s passed
   ci: total 603 s
   ci: 5 passed, 0 failed

Release 1.1 adds the ECO level to CI. Each branch runs one step of it after
its own: the ECO's early sign-off on the patched synthesized netlist follows
the function checks, on their cores, and the lock, design and bench checks
of the patched copy follow the flow steps. C5 ran ``.ci/run`` on a clean
clone of ``a907fb0`` with an empty HOME, the same reduced environment as C4,
and ``taskset`` to 6 cores (4 jobs for the function checks, 2 for the flow
branch), during the last minutes of the ECO's whole sign-off N2 and the
start of the release run F19 (load 3.5 at the start, 10.7 at the end). It
passed in 1,173 s:

::

   ci: function 1046 s passed
   ci: eco-early 127 s passed
   ci: flow 66 s passed
   ci: reset-fanout 2 s passed
   ci: equivalence 35 s passed
   ci: early 551 s passed
   ci: eco-function 224 s passed
   ci: total 1173 s
   ci: 7 passed, 0 failed

The function checks set the total, as before, and the ECO's early run then
adds about two minutes.

C6 ran ``.ci/run`` in the same way on a clean clone of ``6f4419c``, the last
commit of release 1.1's records, with the default of 8 cores (6 jobs for the
function checks, 2 for the flow branch) on cores that nothing else used
(load 0.6 at the start, 3.5 at the end). It passed in 810 s:

::

   ci: function 676 s passed
   ci: eco-early 126 s passed
   ci: flow 63 s passed
   ci: reset-fanout 1 s passed
   ci: equivalence 29 s passed
   ci: early 476 s passed
   ci: eco-function 241 s passed
   ci: total 810 s
   ci: 7 passed, 0 failed

The 1.1 GHz grade adds a third branch, which starts once the flow branch
has the 1.0 floorplan, whose pins the grade takes: the grade's flow through
global placement with the floorplan check, the equivalence of its placed
netlist to the patched RTL, its early sign-off, and its lock, design and
bench checks with core_clk at 0.909 ns. The patched sources are made once
before the branches. Of 8 cores the function checks get 4 jobs, and the
flow branch and the grade's 2 each.

C7 ran ``.ci/run`` on a clean clone of ``3f2d8ef`` with an empty HOME, the
reduced environment and ``taskset`` to 8 cores, beside the grade's whole
sign-off K4 on the other cores (load 2.9 at the start). The grade's early
sign-off failed on the two mode pins whose reasons the grade's constraints
had dropped (``runs/grade_closure.rst``), and every other step passed, in
1,049 s. C8 ran in the same way on a clean clone of ``a6211a4``, with the
reasons back, beside the grade's record run K6 (load 2.3 at the end). It
passed in 1,057 s:

::

   ci: sources 1 s passed
   ci: function 930 s passed
   ci: eco-early 126 s passed
   ci: flow 71 s passed
   ci: reset-fanout 2 s passed
   ci: equivalence 37 s passed
   ci: early 530 s passed
   ci: eco-function 210 s passed
   ci: grade-flow 64 s passed
   ci: grade-equivalence 41 s passed
   ci: grade-early 505 s passed
   ci: grade-function 218 s passed
   ci: total 1057 s
   ci: 12 passed, 0 failed

The function checks, now on 4 jobs instead of 6, set the total and the
ECO's early run follows them. The grade's branch ended about 30 s before
them.

The derivative's branch
-----------------------

The area-recovery derivative adds three steps: its flow through global
placement with the floorplan check at its own targets (``compact-ci-flow``),
the equivalence of its placed netlist to the patched RTL with the stages of
the ECO's synthesis (``compact-equivalence``), and its early sign-off on the
placed DEF (``ci-compact-early``). Its design and bench checks read the same
design.json, RTL, testbench and model as the ECO's, so the ECO's function
step covers them. Its lock check runs in its early sign-off.

A fourth branch with cores of its own would have taken them from the
function checks, which set the total, or left one core to an early sign-off
of eight timer processes. The 8 cores are therefore split as in C8 (4 jobs
for the function checks and two layout lanes of 2 cores), and the steps are
placed so that both lanes hold about the same work. The patched sources and
their synthesis are made first on all 8 cores, because the ECO's early
sign-off and the derivative both read that netlist and must not synthesize it
at the same time. The 1.0 lane runs the 1.0 steps and then the derivative's
early sign-off. The lane of the later levels runs the ECO's function checks
while the 1.0 floorplan is made, then the flow and equivalence of the grade
and of the derivative, the grade's early sign-off and the grade's function
checks. The derivative's early sign-off waits until the other lane has
placed the derivative and proved it equivalent.

C9 ran ``.ci/run`` on the working tree of ``4c04547`` with the derivative's
branch, copied over a clean clone, with an empty build folder, an empty HOME,
the reduced environment of C4 and ``taskset`` to cores 7 to 14. In that copy
flow/compact.mk also gave the floorplan check the derivative's targets
(``CHECK_ARGS="--utilization 0.664 --sites 3828 --rows 510"``). A sign-off of
the derivative and other jobs ran on the machine at the same time without
being pinned. CI failed after 924 s, because the derivative's placed DEF
fails the keep-out check:

::

   compact-flow: PASS utilization: 66.39% of the 28464 um2 core at the floorplan (cells, taps and macros; target 66.4 +- 1)
   compact-flow: PASS outline: core 3828 sites by 510 rows (206.712 x 137.700 um), die 211.032 x 142.020 um, ...
   compact-flow: FAIL keep-out: 20 x 20 um at the north-east corner: 4 faults, such as cell _082517_; cell _100797_; VSS wire on M7; VSS wire on M7
   ci: total 924 s
   ci: 12 passed, failed: compact-early compact-flow compact-equivalence

Two cells of the global placement overlap the keep-out, and the M7 shapes of
two VSS vias reach 0.012 um into it (to y = 122.032 um, with the keep-out
starting at 122.020 um). The three planted faults were refused as in
``make compact-check-floorplan``, the taller outline with
``FAIL outline: ... 511 rows, not 510``.

=============================  ==========  ==========
step                           C8          C9
=============================  ==========  ==========
sources (C9: and synthesis)    1           18
function checks                930         809
ECO early sign-off             126         66
1.0 flow and floorplan         71          79
reset fan-out                  2           2
equivalence                    37          33
early sign-off                 530         500
derivative early sign-off                  not run
ECO function checks            210         222
grade flow and floorplan       64          63
grade equivalence              41          33
derivative flow and floorplan              55, failed
derivative equivalence                     not run
grade early sign-off           505         399
grade function checks          218         134
total                          1,057       924
cores of function, lanes       4, 2, 2     4, 2, 2
cores used on average                      4.9
load at start, end             7.5, 2.3    5.5, 10.8
=============================  ==========  ==========

In C8 the ECO's function checks ran on the flow branch after its early
sign-off, and the ECO's synthesis (14 s) in its early sign-off step. In C9
the lane of the later levels set the total (18 s for the sources and 906 s
of its own steps). The average of the cores used is the CPU time over the
wall time as ``/usr/bin/time`` gave them (4,510 s over 924 s).

The two steps that the failure left out were then run alone in the C9 build
folder with the same environment, each pinned to 2 cores, at a load of about
5 to 7. The equivalence passed in 21 s (EQUIVALENT, exit 0) and the early
sign-off in 286 s (4 passed, lock not applicable). With these times the lane
of the later levels would have ended near 945 s and the 1.0 lane near 920 s,
or near 1,130 s had the derivative's early sign-off taken the 500 s of the
1.0 one in C9. This is an estimate from separate runs. A whole CI run with
the derivative's steps passing was not made, because its placed DEF fails
the keep-out check.

C10 ran ``.ci/run`` on a clean clone of ``2f8b66b``, with an empty build
folder and an empty HOME in the machine's own environment, pinned to cores
7 to 14. The floorplan check now reads the ends of special-net wires flush,
as the GDS draws them (the M7 straps there end at y = 121.76 um, below the
keep-out), where it had extended them by half their width, and it checks
the derivative's detailed placement rather than its global placement. The
keep-out miss of C9 is gone. An earlier attempt at C10 in a reduced environment had found no kit
and was stopped a minute before, together with a sign-off of the
derivative; the load average at C10's start (9.9) still counted them. From
the twenty-ninth minute on, a sign-off ran on cores 0 to 6. Every step
passed:

::

   ci: 8 cores of 8, 4 for the function checks, 2 for the 1.0 lane, 2 for the lane of the later levels
   compact-flow: 10 passed, 0 failed, 0 open
   compact-equivalence: eqcheck: verdict: EQUIVALENT (exit 0)
   ci: total 1769 s
   ci: 15 passed, 0 failed

=============================  ==========  ==========
step                           C9          C10
=============================  ==========  ==========
sources and synthesis          18          30
function checks                809         1,391
ECO early sign-off             66          152
1.0 flow and floorplan         79          112
reset fan-out                  2           4
equivalence                    33          53
early sign-off                 500         852
derivative early sign-off      not run     714
ECO function checks            222         344
grade flow and floorplan       63          98
grade equivalence              33          49
derivative flow and floorplan  55, failed  127
derivative equivalence         not run     62
grade early sign-off           399         778
grade function checks          134         281
total                          924         1,769
cores used on average          4.9         5.2
load at start, end             5.5, 10.8   9.9, 7.0
=============================  ==========  ==========

C10 took 29.5 minutes, over the aim of 20. Its three lanes ended within
30 s of each other: the 1.0 lane (sources, flow, reset fan-out,
equivalence, early sign-off and the derivative's early sign-off) at
1,765 s, the function lane (function checks, then the ECO's early
sign-off) at 1,573 s, and the lane of the later levels at 1,769 s. What
takes the time:

* The three early sign-offs, 2,344 s on 2 cores each. In each, the
  exceptions check sets the time (849, 710 and 776 s), and the constraint
  and sdc checks end within 2 s of it.
* The function checks of level ``prach``, 1,391 s on 4 cores, of which the
  mutants take 1,388 s, the bench 531 s and the coverage 536 s.

Every step of C10 took 1.5 to 2 times its C9 time, although C10 used 5.2
of its 8 cores on average (9,032 s of CPU over 1,769 s) against 4.9 in C9,
so the cores ran slower per step rather than idling. Two causes are
possible and neither was measured: the load that the stopped runs left at
the start, and the derivative's early sign-off, which runs beside the two
others for 714 s. The ECO level's early run still ends ``open:
exceptions`` on the pending row of ``signoff/pending``, which was tried
again here: the sign-off command still fails the two test-port false paths
on the unstitched netlist.

C11 and C12: CI of the port repairs
-----------------------------------

C11 (commit ``9e33176``, 5 cores) and C12 (``9eba986``, 4 cores) ran on
clean clones beside the layout builds and whole sign-offs of the repaired
levels, with a load of 14 to 17 on the machine's 15 cores. Both passed 15 of
15 steps, in 1,842 and 1,826 s. In C12 the function checks of level
``prach`` took 1,584 s on 2 cores, of which the mutants took about 1,150 s
after the bench (413 s), and the three early sign-offs 635, 634 and 615 s.
The mutants of C12 left 3 of 30, the three of every earlier run; those of
C11 had left a fourth, in the reset hold ``HC_F``, which C12's testbench
kills. The ECO level's early run still ends ``open: exceptions`` on its
pending row. The times were taken on a loaded machine and are not
comparable with C10's.

C13: CI of the second port repairs
----------------------------------

C13 ran ``.ci/run`` on a clean clone of ``f25bf88`` with an empty HOME,
pinned to 8 cores (``taskset -c 7-14``), beside the ECO level's whole
sign-off U4 on 8 jobs, with a load of 3.1 at the start and 8.8 at the end.
It passed 15 of 15 steps in 1,186 s. The function checks of level
``prach`` took 1,075 s on 4 cores, the three early sign-offs 407, 412 and
422 s, and the ECO and grade function checks 265 and 267 s.

Open
----

* The early sign-off of E12 (``runs/placement_12.rst``) took 1,719 s with 4
  jobs, against 966 s in C0. The reason for the difference was not looked
  into.
* CI was over its aim of 20 minutes in C10 (1,769 s on 8 cores) and C12
  (1,826 s on 4 cores beside a sign-off), and under it in C13 (1,186 s on
  8 cores beside a sign-off). The mutants and the three early sign-offs set
  the time.
* Whether the function checks keep to their job count inside the simulator
  builds was not looked at. Single-core probes ran on other cores during
  C0's early sign-off.
