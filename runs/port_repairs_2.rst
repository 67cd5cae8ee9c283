Close reset pulses and zones on the cyclic shifts (U0 to U6)
============================================================

Two items of the port repairs were not finished. Two short pulses on one
reset pin, close together, still let the faster half of a crossing leave
reset before the slower half had entered its second reset, and the zones
drifted from the preambles' cyclic shifts, because ZONE_LEN is rounded up.
Both mends change the RTL of every level, so every level was implemented
afresh again, as for the first repairs (``runs/port_repairs.rst``).

Two close reset pulses
----------------------

Case: one occasion on all four streams, and once the core has started it,
core_rst_n low for 1 ns from 1 ns after a sample edge S0 and again from
1 ns after S3. ``RS_C`` asserts at S2, releases for one cycle at S4 and
asserts again at S5. A decimated sample written at S5 is popped by the read
side, which ``HC_C`` had released about 3 ns after S4, and the read pointer
stays at 1 when ``RS_C`` clears the write pointer. From 24 ns after the
second rise the core popped 15 stale entries, the old flag among them, and
reported a false occasion numbered 0 56 us later.

Cause: a hold watched the slower domain's synchronized reset. When its own
reset asserted for the second pulse, ``seen`` still showed the first
pulse's reset, so ``armed`` was set at once, and the one-cycle release
between the two slow assertions released the faster half. ``HC_S``,
``HC_H``, ``HC_F`` and ``HH_S`` armed in the same way.

Fix: each reset synchronizer has a flip-flop ``settled``, loaded with the
AND of its second stage and its first logic stage, so it is high exactly
when both logic stages are. Every hold watches its inverse, ``busy``. In the
case above the second pulse clears the second stage before S4, so at S4 the
first logic stage falls as the second rises, and ``busy`` stays high from
the first pulse until the synchronized reset of the second has released. A
single pulse or a long reset releases on the same edges as before.
Synthesis keeps the five ``settled`` flip-flops that a hold watches
(``rs_s``, ``rs_c``, ``rs_h``, ``rh_h``, ``rh_c``).

The first form of the fix cleared ``settled`` with the pin as well, so that
``busy`` rose with the pin. U1, the 1.0 sign-off on that form, failed the
crossing check on it, since the reset scheme lets a pin reach only its
two-stage chain, whose first stage must feed the second alone::

   FAIL  crossings    10 of 13 items passed, 320 s
           fail reset/core_rst_n: core_rst_n to rh_c.settled: stage 1 of 2 (rh_c.settled) must feed one flip-flop of its own clock and nothing else, and feeds hc_f.watched_sync.stage1, core_rst_n to rh_c.stage1: stage 1 of 2 (rh_c.stage1) must feed one flip-flop of its own clock and nothing else, and feeds rh_c.settled, rh_c.stage2, ...

U1 was stopped there, and ``settled`` became the plain flip-flop above. It
differs from the first form only where a second pulse clears the second
stage after the edge at which the slower reset releases. The slower half
then really leaves reset for two cycles, the hold may let the faster half go
too, and the second pulse resets both halves again, so no entry written
before a reset is popped after it.

``scripts/reset_fanout.py`` lets the second stage feed ``settled`` as well
as the first logic stage. On U2's 1.0 netlist it passed with 18
asynchronously reset flip-flops, and it refused a copy in which ``rs_c``'s
``settled`` flip-flop was renamed out of its synchronizer::

   rs_c.stage2$_DFF_PN0_ reaches SDFHx1_ASAP7_75t_R planted.flop$_DFF_P_ D
   reset-fanout: FAIL, 1 register inputs reached by an asynchronous reset assertion

Zones on the cyclic shifts
--------------------------

Case: ZC root 25, ZONE_LEN 32, ZONES 8 (N_CS 17), preamble 7 (``C_v = 119``)
made at the input rate, amplitude 6000 with noise of 200 rms, arriving 28
decimated samples after the flagged sample. The strongest record had
preamble index 6 and timing advance 1, where 7 and 28 are right.

Cause: zone ``v`` started at lag ``3 - v * ZONE_LEN``, while preamble ``v``
at delay ``d`` peaks at lag ``3.22 + d - v * N_CS * 256 / 139``, so zone
``v`` started ``v * (ZONE_LEN - N_CS * 256 / 139)`` lags early, 4.8 lags at
``v = 7``.

Fix: ZONE carries N_CS in bits 31:24 (reset 17), ENABLE = 1 is refused unless
``256 * N_CS <= 139 * ZONE_LEN``, and zone ``v`` starts at
``B_v = 3 - floor((256 * v * N_CS + 39) / 139)``. The peak unit moves the next
start down by ``256 / 139`` lags in each of the first N_CS cycles of a zone,
with the remainder kept in 139ths, so the reads keep their edges. The
constant 39 is ``0.5 - 0.219`` in 139ths, the front end's 51.5 input
samples being 3.219 decimated samples. It leaves the peak's offset within
-0.494 and +0.499 of the delay, so a whole delay is reported exactly. The
first RTL used 38, from a delay rounded to 3.22, which differs from 39 only
where ``(256 * v * N_CS + 38) mod 139 = 138``. No test case meets that, and
the generated cases did not change.

Synthesis of 1.0 went from 54,804 cells (J0) to 55,050 (U2).

Tests
-----

Each new test failed before the mend. These failures come from the
simulator run by a script with the sign-off's flags on the RTL of ``a3cb712``
with the mended model, not from sign-off runs:

* ``multi_preamble``, ZC root 25 with N_CS 17: preamble 7 at delay 28 gave
  the strongest record with index 6 and timing advance 1, preamble 7 at 31
  gave 6 and 4, preamble 3 at 0 gave 3 and 2, and preamble 5 at 16 gave 5
  and 20. With all eight preambles at once, zones 1 to 7 were 1 to 4 lags
  off, and with ten at N_CS 13, zones 5 to 9 were 1 lag off.
* ``reset_core``, pairs of 1 ns pulses: at 24.414 ns apart, position 8 of
  16, an occasion started from a stale flag, so CORE_RUNNING stayed 1 after
  ENABLE = 0 and ENABLE = 1 was refused. An earlier form of the test, which
  watched the design's FIFOs, counted 60 stale pops there. The sign-off's
  design check refuses a testbench that reaches into the design, so the
  FIFO monitor now watches the model, and the design is judged at its ports.
* ``reset_fabric``, pairs of hresetn pulses 24.414 ns apart with the block
  stopped: STATUS read 0xC against the model's 0xE at all 16 positions, so
  SAMPLE_RUNNING fell early (``HH_S``).
* ``reset_sample``, pairs of sample_rst_n pulses: passed before the mend as
  well, because the sample reset also clears the front ends, so no sample
  is written into a FIFO while the hold has let go early. It stays as a
  regression test.

The workload's preamble of root 0 sat at lag 37, which no zone covers with
eight zones at N_CS 17 (lags 35 to 39), so it moved to lag 42 in zone 7 and
the generator now requires every preamble of the workload to be detected.

Layouts (U2)
------------

U2 built the four levels from the sources of ``f25bf88`` in a clean clone
with an empty ``build/`` in 13 min 2 s (``make -j2`` of the four back-end
targets with 6 threads each). The flow's final timing at SS and FF:

==========  =============  ===========  =============
level       core_clk WNS   hold, func   synthesis
==========  =============  ===========  =============
1.0         +15.4 ps       +10.8 ps     55,050 cells
ECO         +15.3 ps       +10.8 ps     55,103 cells
grade       +27.5 ps       +10.1 ps     55,606 cells
derivative  +33.7 ps       +9.8 ps      55,103 cells
==========  =============  ===========  =============

The grade's figure is at its 0.909 ns core period, and the derivative is
built from the ECO's reference netlist. The own checks passed at every
level on U2's layouts, beside U3 and U4: scan flush, four-state reset,
reset fan-out, withdrawn memory, SLVT share (4.8% in 1.0 and the ECO, 3.7%
in the grade, 4.2% in the derivative), scan balance, floorplan, and seven
of seven view checks each. The ECO's own equivalence check refused the 1.0
routed netlist against the patched RTL and proved the ECO's routed netlist
equal to it.

Sign-off (U3 to U6)
-------------------

The whole sign-offs ran one at a time on U2's build with ``--record``, whose
figures are in ``runs/signoff.csv``. U3, level ``prach``, 12 jobs, passed
every check that applies::

   PASS  crossings    13 of 13 items passed, 129 s
   PASS  mutants      2 of 2 items passed, 1666 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

U4, level ``prach_eco``, 8 jobs beside CI run C13, passed every other check,
the four ROOT_MASK faults and the frozen figures among them (0 cells moved
or removed, 153 added, 268 nets rerouted), and ended open on equivalence
with 2 lane product registers undecided, where J1 and J3 had left 5::

   OPEN  equiv        5 of 6 items passed, 2631 s
           error registers: 2 of 9817 registers' next states are undecided: core.correlator.g_lane[0].u_lane.product_qi[8], core.correlator.g_lane[10].u_lane.product_qq[8]
   SIGNOFF OPEN prach_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record

The row of ``signoff/pending`` names the two. The ECO level's early run in
C13 still fails the two test-port false paths of its ``tool:`` row.

U5, level ``prach_1g1``, and U6, level ``prach_compact``, each with 12
jobs, passed every check that applies, the four ROOT_MASK faults and the
frozen figures among them::

   SIGNOFF PASS prach_1g1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS prach_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

==========================  ==========  ==========  ==========  ==========
figure                      1.0 (U3)    ECO (U4)    grade (U5)  derivative
                                                                (U6)
==========================  ==========  ==========  ==========  ==========
verdict                     PASS        OPEN        PASS        PASS
setup at SS, func           +22.8 ps    +22.7 ps    +35.2 ps    +40.7 ps
hold at FF, func            +10.3 ps    +7.7 ps     +9.4 ps     +9.2 ps
hold at FF, shift           +6.4 ps     +6.4 ps     +9.4 ps     +9.2 ps
clock skew                  29.6 ps     29.8 ps     26.4 ps     25.6 ps
port skew                   10.7 ps     10.7 ps     14.4 ps     14.7 ps
IR drop (estimate)          1.40%       1.40%       1.53%       1.78%
power (estimate)            122.7 mW    122.7 mW    134.1 mW    122.9 mW
placed cells                59,810      59,963      60,589      59,847
coverage, lines and         99.64%,     99.64%,     99.64%,     99.64%,
branches                    99.36%      99.36%      99.36%      99.36%
mutants, all and control    27 of 30,   27 of 30,   27 of 30,   27 of 30,
                            20 of 20    20 of 20    20 of 20    20 of 20
bench simulator time        38.4 s      41.4 s      34.3 s      37.5 s
run time                    27 min 55   56 min 49   35 min 41   34 min 43
==========================  ==========  ==========  ==========  ==========

The grade's figures are at its 0.909 ns core period. Against J2 to J5 the
setup slack of 1.0 and the ECO fell from +43.9 to +22.8 and +22.7 ps, and
that of the grade and the derivative rose, from +24.0 and +29.8 ps. Shift
hold in 1.0 rose from +1.3 to +6.4 ps. The mutants left the three
survivors of every earlier run. The ECO's bench took 41.4 s of simulator
time, and the sign-off noted it as over 40 s.

Not run or not checked
----------------------

* No whole sign-off with the release bars and no ``make signoff`` of all
  four levels was made on these layouts, so the repairs are not released.
* The bench was not run at 16 lanes, at which the first fault was also
  found. The hold does not depend on the lane count.
* The pairs of sample_rst_n pulses passed on the RTL before the mend too,
  and no test at the ports showed the early release of ``HC_H`` or
  ``HC_F``. Pairs whose second pulse clears the slower second stage after
  the edge at which its reset releases are not in the sweep.
* The before-and-after failures of the new tests come from a simulator
  script with the sign-off's flags, not from sign-off runs.
