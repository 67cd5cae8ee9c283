Close reset pulses and zones on the cyclic shifts (U0 to U4)
===========================================================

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

Fix: each reset synchronizer has a flip-flop ``settled``, cleared by the pin
with the first two stages and loaded with the AND of the first three, so it
rises with the synchronized reset's release but falls with the pin. Every
hold watches its inverse, ``busy``, which stays high from the first fall
until the slower synchronized reset of the last pulse has released. A single
pulse or a long reset releases on the same edges as before. Synthesis keeps
the five ``settled`` flip-flops that a hold watches (``rs_s``, ``rs_c``,
``rs_h``, ``rh_h``, ``rh_c``), and ``scripts/reset_fanout.py`` allows them
to reach only the first stage of a hold's synchronizer. That check refused a
copy of U0's 1.0 netlist in which the flip-flop behind ``hc_c``'s first
stage was renamed::

   rs_c.settled$_DFF_PN0_ reaches SDFHx1_ASAP7_75t_R hc_c.planted_flop$_DFF_P_ D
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

Synthesis of 1.0 went from 54,804 cells (J0) to 55,124 (U0).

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
