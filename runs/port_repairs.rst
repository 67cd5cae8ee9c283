Port repairs: reset holds, zones and the abstract (H0 to H8, P1 to P3, J0 to J5)
================================================================================

Four faults were found at the ports of every level, with a failing case for
each: stale FIFO entries after a short core or sample reset, a root word
overwritten after a short fabric reset, preamble indices against TS 38.211's
cyclic shifts, and an abstract that blocked the process-monitor corner. The
repairs change the RTL of every level, so each level was implemented afresh.
The 1.0 layout was rebuilt from the repaired RTL, the ECO script of release
1.1 was applied to it again, and the grade and the derivative were rebuilt
from the repaired 1.1 sources.

Short resets across the crossings
---------------------------------

Cause: the two halves of a crossing are reset by synchronizers of different
domains. A core_clk synchronizer asserts 2 to 3 ns after its pin falls and a
sample_clk one 16.3 to 24.4 ns after, so after a shorter pulse the FIFO read
sides had left reset, with their pointers at 0, before the write sides
entered it. The stale entries, with the old occasion flag among them, were
popped and started a false occasion, reported about 57 us later. The same
race let the core side of the root-load crossing take a request that the
hclk side had raised before the pulse, after the registers had cleared
ROOT_ADDR and ROOT_DATA_LO, and write root 0 word 0.

Fix: five reset holds (``rtl/prach_reset_hold.sv``) keep the faster half of
each crossing in reset until the slower domain's reset of the same pin has
been seen asserted and released. They guard the FIFO read sides, the core
side of the ENABLE, root-load and counter crossings, and the SAMPLE_RUNNING
synchronizer. Synthesis of 1.0 went from 54,795 to 54,671 cells, 20 of the
new flip-flops being the holds'.

Two probes of the mended design found more:

* A pop decided in the first cycle of RC_S still loaded the combiner's input
  register. With the shortest RC_S, asserted in two cycles, a flagged entry
  from before the reset started an occasion that the abort rule, which needs
  RC_S in a cycle in which the combiner holds the occasion, never aborted.
  The FIFO now reads as empty while its read side is in reset.
* Two pulses on one pin within about three periods of the slower clock can
  let the slower domain's reset release for one of its cycles between its two
  assertions, and the hold then releases the faster half. In a sweep of pulse
  pairs this happened in 99 of 700 pairs against the sample domain and 29 of
  3,000 against hclk. It is not mended and stands in the specification and
  the known weaknesses.

Zones against TS 38.211
-----------------------

Cause: preamble ``v`` is its root advanced by ``v * N_CS``, so against the
root's replica it peaks ``v * N_CS * 256 / 139`` lags before the root, while
zone ``v`` read lags ``v * ZONE_LEN`` upwards. The front end also delays the
signal by 3.22 decimated samples against the flagged sample. Preamble 3 at
zero delay was reported as index 5, and a shift-1 preamble delayed by 8
samples peaked at lag 243, beyond the last zone.

Fix: zone ``v`` reads lags ``(3 - v * ZONE_LEN + j) mod 256``, and the
timing advance is ``j``.

Tests
-----

Each test was run on the RTL and model before the repair and failed:

* short resets in ``reset_core``: 9 records sent after a 0.3 ns pulse on
  core_rst_n, before any occasion flagged after it could end, and the same
  at 12 ns;
* short resets in ``reset_sample``: 2 occasions reported after a 12.0 ns
  pulse, an occasion reporting 0 drops where 1 was expected, and one
  numbered 8 where 9 was expected;
* root write pulses in ``reset_fabric``: every record of root 0 wrong, for
  example record 3 as ``430e0500010f3849`` where ``430e000001120ed4`` was
  expected;
* a fabric pulse after a CTRL write in ``reset_fabric``: ENABLE = 1 answered
  OKAY where ERROR was expected;
* ZC root 25, preamble 3, in ``multi_preamble``: the strongest record,
  ``450505000067da05``, had preamble 5 and timing advance 5 where 3 and 2
  were expected;
* ZC root 25, preamble 1, in ``multi_preamble``: no detection in its
  occasion.

With the repair the bench passed 17 of 17 items, and the simulated time of
the twelve runs grew from 4,729 to 5,550 us. The check that a configuration
write is accepted within 16 cycles of a CTRL write after a fabric reset pulse
gave way to the check that it is refused, because the hold keeps
SAMPLE_RUNNING at 1 for longer than those 16 cycles. The ECO's first
ROOT_MASK write after a fabric reset is now accepted within 20 cycles, not 8.

The abstract
------------

Cause: ``write_abstract_lef -bloat_occupied_layers`` ran with the keep-out's
own M1 to M7 obstructions in the database, so the abstract was obstructed on
M1 to M7 over the corner and its footprint was the whole rectangle.

Fix: the keep-out's obstructions are taken out of the session's copy, the
corner is cut out of every obstruction below M8, and the footprint is drawn
on the layer OVERLAP, which ``prach_overlap.lef`` defines. On a test top the
router, with that file read as technology, placed a 20 x 20 um macro in the
corner and routed to its M4 pin without violations. The abstract check now
fails an abstract that blocks the corner (the damaged copy
``blocked_corner``), and the abstract built before the change failed it on
all 13 layers below M8.

Layouts (H0)
------------

The four levels were built from the repaired sources in one folder. Three
faults of the flow came out on the way:

* The derivative's first global route left 2 tracks of overflow on M6 over
  the south end of the east store column, at (91.2, 51.3) um, on two gcell
  edges that the router reported as still having free tracks. Its settings
  now keep a fifth of M6 in reserve instead of a quarter, and its global
  route had no overflow.
* The ECO script stopped: the registers' fabric reset is now read by a gate
  that takes the synchronizer on two pins, and the script counted that gate
  twice. It then moved four cells of 1.0 by one or two sites near (119, 147)
  um, which the frozen placement of ``prach_eco`` refused in a partial
  sign-off. The script now takes each gate once and puts every cell of 1.0
  back in its place before legalizing its own.
* The first whole sign-off of 1.0 (H1) failed electrical:

  ::

     FAIL  electrical   11 of 13 items passed, 439 s
             fail slew/func/SS: 11 pins over; worst _068997_/B1 0.414 ns (at most 0.32)

  A repair buffer on test_mode, an HB1xp67, drove ten reset-bypass gates
  across the die. test_mode is a constant in both modes, so the flow's timer
  gave the net no slew and repair never saw it. A slew margin of 20% (H2,
  stopped at the same failure) did not help. repair_design now runs once
  more with test_mode's case analysis lifted, and sized the buffer to BUFx2.
* The ECO's whole sign-off (H4) failed electrical with 41 pins over the slew
  limit, worst ``registers.taken_mask/SI`` at 525 ps at SS. The new flops
  are stitched onto the end of the shortest chain of their clock, and the
  old net there, driven by a hold buffer of 1.0, now also ran to the first
  new flop. As an old net it was dont_touch. The two nets at the cuts are
  now left free for repair, which buffers them, and the ECO adds 153 cells
  and touches 251 nets.

A whole run of 1.0 in the checkout where the testbench was being extended
(H3) was stopped in its mutation step, and a start of the grade's run was
stopped after five minutes, when the ECO's sources under it were
rewritten. The runs below were made from a separate checkout of commit
``5907d47`` that nothing edited, one whole sign-off at a time, each with
``--record`` and 14 jobs.

The flow's final timing of the layouts that the sign-offs below judge:

===============  ==========  ==========  ==========  ==========
figure           1.0         ECO         grade       derivative
===============  ==========  ==========  ==========  ==========
core_clk setup   +33.0 ps    +33.0 ps    +15.1 ps    +19.1 ps
at SS
hold at FF       +10.3 ps    +10.3 ps    +10.1 ps    +10.4 ps
(core_clk)
hold at FF in    +1.0 ps     +1.1 ps     +7.9 ps     +10.4 ps
shift
(core_clk)
hclk hold at FF  +10.7 ps    +3.7 ps     +10.0 ps    +10.3 ps
===============  ==========  ==========  ==========  ==========

In 1.0 and the ECO the closest shift hold is the port ``scan_in[6]`` into
the head of its chain, a lane product register, at +1.0 ps.

Sign-off of the repaired levels
-------------------------------

H5, level ``prach`` at ``5907d47``, passed every check that applies:

::

   PASS  electrical   13 of 13 items passed, 278 s
   PASS  slack        42 of 42 items passed, 281 s
   PASS  gatesim      24 of 24 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 1352 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1544 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

H6, level ``prach_eco`` at ``7daea58``, passed 29 checks, among them
frozen (no port, pin, outline or cell of 1.0 changed; 162 cells added and
287 nets rerouted, against goals of 220 and 375), electrical, slack,
gatesim, drc, ir and the four ROOT_MASK faults. Its equivalence check ended
in an error after 2,699 s, with the machine loaded by CI and the other
runs:

::

   ERROR equiv        5 of 6 items passed, 2699 s
           error registers: 146 of 9788 registers' next states are undecided: core.correlator.g_lane[0].u_lane.product_iq[10], ...
   SIGNOFF FAIL prach_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

The undecided registers are the lanes' product registers, whose proofs
already needed ``patience = 4`` in release 1.1, because the patched
synthesis maps the multipliers in another structure than the 1.0 netlist
that the layout keeps. A partial run of the check alone at patience 8 (P3)
left 5 of them undecided after 2,160 s, so the ECO level's patience was
raised to 16, which J1 below tried. The own check ``eco-equivalence``
proved the routed ECO netlist equal to the patched RTL in 119 s, after
seeing the 1.0 netlist refused.

H7, level ``prach_1g1`` at ``7daea58``, passed every check that applies:

::

   PASS  equiv        6 of 6 items passed, 327 s
   PASS  gatesim      24 of 24 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  faults       4 of 4 items passed, 502 s
   SIGNOFF PASS prach_1g1: 30 passed; not applicable: antenna, rebuilt, levels, record

H8, level ``prach_compact`` at ``7daea58``, the derivative's whole run after
P2, passed every check that applies (SIGNOFF PASS, 30 passed), with setup
+29.8 ps at SS and hold +10.0 ps at FF in func and +9.0 ps in shift, and 27 of 30 mutants.

P2 is a partial sign-off of the derivative's repaired layout at
``7daea58``, with the layout checks only (frozen, equiv, lvs, parasitics,
electrical, corners, slack, clocks, grid, crossings, placement, routing,
ir, drc and power). All 15 passed. Its function checks are those of the ECO
level, whose sources it shares.

==========================  ==========  ==========  ==========  ==========
figure                      1.0 (H5)    ECO (H6)    grade (H7)  derivative
                                                                (P2)
==========================  ==========  ==========  ==========  ==========
setup at SS, func           +43.9 ps    +43.9 ps    +24.0 ps    +29.8 ps
hold at FF, func            +9.2 ps     +6.6 ps     +9.9 ps     +10.0 ps
hold at FF, shift           +1.3 ps     +1.1 ps     +7.0 ps     +9.0 ps
setup at SS, shift          +4,966.0    +4,965.9    +4,561.6    +5,131.5
                            ps          ps          ps          ps
clock skew                  35.3 ps     35.3 ps     32.2 ps     40.2 ps
port skew                   4.4 ps      4.4 ps      11.1 ps     7.7 ps
IR drop (estimate)          1.40%       1.40%       1.53%       1.78%
power (estimate)            123.0 mW    123.0 mW    134.1 mW    123.0 mW
placed cells                59,941      60,103      60,203      59,582
coverage, lines and         99.64%,     99.64%,     99.64%,
branches                    99.35%      99.36%      99.36%
mutants, all and control    26 of 30,   27 of 30,   27 of 30,
                            20 of 20    20 of 20    20 of 20
==========================  ==========  ==========  ==========  ==========

H5 ran before the test of the HC_F mutant (``9eba986``); the mutants of H6,
H7 and CI run C12 left 27 of 30, the three of every earlier release. The
grade's setup is at its 0.909 ns core period. The
own checks passed at every level, on the layouts above: scan flush,
four-state reset, reset fan-out, withdrawn memory, SLVT share (6.2% in 1.0,
3.8% in the grade, 3.2% in the derivative), scan balance, floorplan and the
seven view checks.

Whole runs at the final sources (J0 to J5)
------------------------------------------

J0 built the four levels from an empty ``build/`` in a clean clone of
``b692c27``, whose sources are those of ``7daea58`` with the ECO's patience
raised to 16, in 8 min 38 s (``make -j2`` of the four back-end targets). In
the same build the ECO's early sign-off on its synthesized netlist was
tried again, and the ``tool:`` row of ``signoff/pending`` still stands:

::

   OPEN  exceptions   2 of 3 items passed, 149 s
           fail paths: 2 of 10 exceptions match no path in any mode: set_false_path at constraints/prach_func.sdc:34, set_false_path at constraints/prach_func.sdc:36

J1 and J2 ran on that build with ``--release`` and 14 jobs, one at a time.
J2, level ``prach``, passed every check that applies, the testbench with the
HC_F test among them:

::

   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

J1, level ``prach_eco`` at patience 16, passed 30 checks, record and the
four ROOT_MASK faults among them, and failed equivalence on 5 registers, as
P3 had at patience 8, in about the same time:

::

   ERROR equiv        5 of 6 items passed, 2209 s
           error registers: 5 of 9788 registers' next states are undecided: core.correlator.g_lane[0].u_lane.product_qi[8], core.correlator.g_lane[1].u_lane.product_iq[9], core.correlator.g_lane[4].u_lane.product_ii[8], core.correlator.g_lane[7].u_lane.product_ii[8], core.correlator.g_lane[7].u_lane.product_iq[8]
   SIGNOFF FAIL prach_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, levels

Each of the five is one bit of an 8 by 8 bit product of two lane registers,
which the patched synthesis builds in another structure than the 1.0 layout
that the ECO keeps. Doubling the patience no longer changed the outcome, so
the item stands in ``signoff/pending`` with a ``tool:`` reason, and the own
check ``eco-equivalence`` stands in for it. On J0's build that check refused
the 1.0 routed netlist against the patched RTL and proved the ECO's routed
netlist equivalent to it. J3, the ECO's whole run at ``3131bce`` with the
row in place, ended open on the same five registers and passed every other
check that applies:

::

   OPEN  equiv        5 of 6 items passed, 2397 s
   SIGNOFF OPEN prach_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels

The layout figures of J1, J2 and J3 equal those of H5 and H6 to the last
digit printed: setup +43.9 ps at SS, and hold at FF +9.2 ps in func and
+1.3 ps in shift in 1.0, +6.6 and +1.1 ps in the ECO. J2's mutants left 27
of 30, where H5's left 26 before the HC_F test.

J4 and J5 ran after J3 on the same build, at ``3131bce``, each with
``--release`` and 14 jobs, and both passed every check that applies,
record and the four ROOT_MASK faults among them:

::

   SIGNOFF PASS prach_1g1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS prach_compact: 31 passed; not applicable: antenna, rebuilt, levels

==========================  ==========  ==========  ==========  ==========
figure                      1.0 (J2)    ECO (J3)    grade (J4)  derivative
                                                                (J5)
==========================  ==========  ==========  ==========  ==========
verdict                     PASS        OPEN        PASS        PASS
setup at SS, func           +43.9 ps    +43.9 ps    +24.0 ps    +29.8 ps
hold at FF, func            +9.2 ps     +6.6 ps     +9.9 ps     +10.0 ps
hold at FF, shift           +1.3 ps     +1.1 ps     +7.0 ps     +9.0 ps
clock skew                  35.3 ps     35.3 ps     32.2 ps     40.2 ps
IR drop (estimate)          1.40%       1.40%       1.53%       1.78%
mutants, all and control    27 of 30,   27 of 30,   27 of 30,   27 of 30,
                            20 of 20    20 of 20    20 of 20    20 of 20
run time                    24 min 47   48 min 30   34 min 28   30 min 3
==========================  ==========  ==========  ==========  ==========

The own checks passed on J0's build: ``make eco-own-checks`` beside J2 (9
passed, then ``eco-equivalence``), and ``own-checks`` (9 passed),
``grade-own-checks`` (9 passed) and ``compact-own-checks`` (10 passed)
beside J3, each followed by its level's seven view checks, all passed.
The grade's setup is at its 0.909 ns core period.
