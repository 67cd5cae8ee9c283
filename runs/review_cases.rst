Second review cases on the old and new design (B4, B15)
========================================================

The five cases S1 to S5 of the second review (see the design review) were
first turned into bench checks and a netlist check, and run on the design of
``4ef2b75``, before any change (B4). The bench checks were written from the
changed specification, so every run also compares against the new model.

Old design (B4)
---------------

All 12 bench runs failed. The first failure of every run was the same
mismatch, because the old ``smp_tready`` ignores the core reset:

::

   BENCH FAIL 76000 ns core cycle 75: dut and model differ on smp_tready in
   its clock's cycle 9

The directed checks then showed each case:

====  =========================================================================
case  failing line on the old design
====  =========================================================================
S1    ENABLE = 1 accepted 4 sample cycles after ENABLE = 0, before the sample
      domain drained; an occasion started from the flag accepted 15 sample
      cycles before ENABLE was cleared
S2    end-of-occasion record 8002000200000000 carries occasion 0 after
      occasion -1 and 2 drops; occasion 2 carries number 2, expected 4
      (``backpressure``); occasion 1 reports 1 drops, expected 3 (``overrun``)
S3    ahb write 0x00c: response OKAY, expected ERROR (``reset_fabric``)
S5    smp_tready did not fall with core_rst_n; 1229 samples accepted while
      core_rst_n was low; 0 occasions reported after core_rst_n, expected 1
====  =========================================================================

The part of S1 in which ENABLE is cleared half way through an occasion
passed on the old design, which already kept the sample domain running until
the core had stopped.

S4 cannot be shown in a zero-delay simulation. The reset fan-out check
(``make reset-fanout``) traces the fanout of every asynchronously reset
flip-flop. On the routed netlist of R12 it failed:

::

   reset-fanout: 18 asynchronously reset flip-flops
     rc_c.stage2$_DFF_PN0_ reaches SDFHx1_ASAP7_75t_SL core.peak.multiply_step[0]$_DFFE_PP_ D
   reset-fanout: FAIL, 4271 register inputs reached by an asynchronous reset assertion

Fixes
-----

The specification, the model and the RTL were changed as the design review
table says. Two further faults appeared while the fixes were tested and were
fixed before the RTL was committed:

* With the drain, a short ENABLE pulse followed at once by ENABLE = 1 left the
  sample domain stopped while the core ran, because the domain started only
  on a rise. It now starts on the level of ENABLE, and writes that depend on
  RUNNING wait 16 hclk cycles after a CTRL write.
* A flag whose decimation was cut short by a stop stayed in the CIC and FIR
  flag registers and came out after the next start. A start now clears it.
* A first version of the RTL gated ``smp_tready`` with the asynchronous
  stage, which let the front ends process samples that the port had not
  accepted. The port ready now comes from the timed reset, like the logic
  behind it.

New design (B15)
----------------

On ``5acc6b6`` the bench passed with no model mismatch
(``signoff run --only bench``, 17 of 17 items, 30.3 s of simulation), with
coverage of 99.63% of lines and 99.22% of branches, and mutants 26 of 30
overall and 16 of 20 in control logic. The reset fan-out check passed on the
synthesized netlist S15 and on the routed netlist L15. Three checks added
on ``5071062`` catch three of the survivors, which brings mutants to 27 of 30
and 18 of 20, and the netlist simulation of both netlists of L15 passed with
that bench (24 of 24). The remaining survivors are listed in the README.
