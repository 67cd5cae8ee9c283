Bench checks for the FIR reset mutants and the occasion-number wrap (M17)
=========================================================================

The mutants check on ``f501bed`` caught 27 of 30 mutants over all modules
and 18 of 20 in control logic (``signoff run --only mutants -j 4``, folder
``build/signoff/mut-before``). Two control survivors could change the ports:

::

   survivor 96 (control): rtl/prach_fir.sv:47: bit 0 of a constant inverted
   in 'if (rst) begin', in the logic of sample.stream[0].front_end.fir.delay_q
   survivor 102 (control): rtl/prach_fir.sv:93: sample.stream[0].front_end.cic.rst
   stuck at 0 as the condition of 'pre_valid <= 1'b0;', in the logic of
   sample.stream[3].front_end.fir.pre_valid

Mutant 96 enables the shift into ``delay_q[12]`` of stream 0 during the reset,
so the element takes the old ``delay_q[11]`` instead of 0. A reset of two or
more cycles clears it again, and only a one-cycle reset in ``test_mode``
leaves the old value, which reaches the first decimated sample at ``d[14]``
with a weight of -169/32768. Mutant 102 drops the reset of ``pre_valid`` in
stream 3. A one-cycle reset at the last tap of a decimation then lets the sum
finish and writes a decimated sample, with its flag, after the reset. No run
used the first decimated sample after a reset, and none reset the sample
logic for one cycle.

The specification now states that ``RS_S`` clears the filter state and every
decimated sample in the front end at its first edge, so that a one-cycle
reset leaves the same state as a long one (section Compensating FIR).

Checks added
------------

Both checks are in the ``reset_sample`` run (``0d32a54``).

* One-cycle sample resets in ``test_mode`` at each of the 19 edges between
  the last input sample of a flagged decimation and its FIFO write, with
  each stream enabled alone. The run asserts that every flag was processed,
  that no record follows, and that the next reported occasion carries the
  next number and only the drop that the run itself causes. A flag left in
  a front end starts an occasion that the next pulse aborts, which shows as
  an extra drop and a skipped number.
* An occasion of DC fills the delay lines, a one-cycle sample reset in
  ``test_mode`` aborts it, and silence is then flagged on the first sample
  processed after the reset, with a prefix of 0, TH_DET of 0 and DET_FLOOR
  of 1 (case ``zero_reset``). The run asserts that the occasion reports no
  detection, one drop and number 5. The generator checks that every first
  decimated sample other than zero, on I or Q of any one stream, would give
  a detection at these thresholds.

Both checks also compare every port with the model in every cycle.

The ``backpressure`` run (``d451c94``) now drops 254 occasions instead of 2
while the report link is held. Occasion 1 is reported, 2 to 255 are dropped,
and the next reported occasion carries number 0 with a drop count of 254.
The bench checks the number and the gap across the wrap, and the model
comparison covers both records. Note that the run already passed 256 before
this change, among the 300 drops whose count saturates at 255, where the gap
cannot be checked.

Each new check was seen to fail. In ``build/signoff/mut-after`` mutants 96
and 102 are caught by ``test=reset_sample``:

::

   96:  dut and model differ on rpt_valid in its clock's cycle 225910
        occasion 2 has 8 detections, zero_reset expects 0
   102: dut and model differ on rpt_data in its clock's cycle 226170:
        dut 8002060000000000 model 8001050000000000
        occasion 2 reports 2 drops, expected 1
        occasion 2 carries number 6, expected 5

No mutant of the draw touches the occasion number, so the wrap check was
run once against a copy of ``prach_core_control.sv`` in ``build/`` whose
number stops at 255. The ``backpressure`` run failed at the wrap:

::

   end-of-occasion record 80feff0200000000 carries occasion 255 after
   occasion 1 and 254 drops
   occasion 2 carries number 255, expected 0

The first-sample check of the generator failed as intended on a copy of the
case with DET_FLOOR of 2 (a first sample of -2 on I reports nothing).

Results
-------

``signoff run signoff/prach.toml --only design,bench,coverage -j 4`` (folder
``build/signoff/bench-after``) passed 14 of 14 design items, 17 of 17 bench
items and 3 of 3 coverage items. ``--only mutants -j 4`` (folder
``build/signoff/mut-after``) passed with the same draw as before.

===========================  ======================  ======================
figure                       before (``f501bed``)    after (``d451c94``)
===========================  ======================  ======================
mutants, all modules         27 of 30                27 of 30
mutants, control logic       18 of 20                20 of 20
survivors                    2, 20, 22, 96, 102      2, 20, 22
line coverage                                        99.63%
branch coverage                                      99.35%
simulated time, all runs     4,622 us                4,737 us
``reset_sample``             128 us                  229 us
``backpressure``             396 us                  410 us
bench time (sign-off)        30.3 s                  29.7 s
===========================  ======================  ======================

The before bench time is from ``--only bench -j 4`` on a checkout of
``f501bed`` (folder ``build/signoff/bench-before``). Coverage was not
measured on ``f501bed``. The bench time is the sum of the runs' wall times,
and it follows the load of the machine more than the change. The same runs
summed to 44.4 s before and 63.8 s after inside the two mutants checks,
which ran beside other jobs. The simulated time, which does not depend on the
load, grew by 115 us (2.5%), 101 us of it in ``reset_sample``. The wrap adds
only 14 us because its drops replace part of a fixed wait.

The three survivors are the equivalent mutants of the specification's
verification section. Their arguments were checked against the RTL and the
mutated netlist, and they hold at 12 lanes.

Open
----

* The netlist simulation was not repeated with the new runs.
* No run reports an occasion numbered 255, and the wrap at 512 falls among
  saturated drops.
* The 40 s budget of the bench was met in both sign-off runs here, but the
  same runs took up to 63.8 s when the machine was loaded.
