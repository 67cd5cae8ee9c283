Faults in the ROOT_MASK logic (N3, N4)
======================================

The mutants of N2 and F19 drew none of the logic that the ROOT_MASK change
adds. Four faults in that logic are now part of the sign-off of level
``prach_eco``, so every whole run of that level plants them and shows that
the testbench catches each one. A fault changes one added line of
``eco/rtl.patch``. Replacing one line by another keeps the hunk's line
counts, so the RTL patch still applies exactly, and the fault's build,
``make eco-sources``, writes the faulty patched copy under ``build/eco/src``
in the sign-off's copy of the project. Each fault names the testbench run
that catches it.

========================  ==============================  =====================  ==================
fault                     change in the patched RTL       what it breaks         caught by
========================  ==============================  =====================  ==================
``mute_tied_off``         ``root_muted`` tied to 0 in     a masked root still    ``silence``
                          ``prach_peak.sv``               detects
``mask_not_copied``       the peak unit reads             muting follows the     ``reset_fabric``
                          ``cfg_root_mask`` instead of    register's live value
                          the core's ``root_mask``        during a run
                          (``prach_core.sv``)
``mask_address_alias``    ``mask_address`` compares       0x440 is decoded as    ``refused_config``
                          ``haddr[11]`` and               ROOT_MASK
                          ``haddr[9:2]`` only
                          (``prach_registers.sv``)
``mask_write_unguarded``  ``mask_write`` loses its        ROOT_MASK is written   ``refused_config``
                          ``~(enable | running_seen |     while the write is
                          settling)`` term                refused with ERROR
========================  ==============================  =====================  ==================

The patches are in ``tests/faults/``, and the entries in
``signoff/prach_eco.toml``.

Runs on the faulty copies
-------------------------

Each fault was first applied to its own clone of ``cfcaaf3`` with its own
build folder, the patched copy was rebuilt with ``make eco-sources``, and
``signoff run signoff/prach_eco.toml --only design,bench -j 4 -v`` ran on
it. The design check passed 14 of 14 items on all four. The bench failed
these runs, each with the first line below:

========================  ==================================================
fault                     failing runs and first line of the named run
========================  ==================================================
``mute_tied_off``         silence, reset_sample, reset_core, reset_fabric,
                          backpressure. ``BENCH FAIL 453044000 ns core
                          cycle 453042: dut and model differ on rpt_valid``
                          (dut 1, model 0), then ``occasion 5 with ROOT_MASK
                          01 and 8 roots has 64 detections, expected 56``
``mask_not_copied``       reset_fabric. ``BENCH FAIL 238799000 ns core cycle
                          238797: dut and model differ on rpt_valid`` (dut 1,
                          model 0), then ``occasion 4 has 2 detections,
                          pair_two expects 1``
``mask_address_alias``    refused_config. ``BENCH FAIL 395000 ns core cycle
                          394: dut and model differ on hresp`` (dut 0, model
                          1), then ``ahb write 0x440: response OKAY,
                          expected ERROR``
``mask_write_unguarded``  refused_config, enable_toggle, reset_sample,
                          reset_core, reset_fabric. ``BENCH FAIL 30023000 ns
                          core cycle 30021: dut and model differ on hrdata
                          of 0x040`` (dut 0x21, model 0), then ``ahb read
                          0x040: 00000021, expected 00000000``
========================  ==================================================

Only ``reset_fabric`` catches ``mask_not_copied``. Configuration writes are
refused while a run goes on, so the register and the core's copy can differ
during a run only after a fabric reset clears the register. That run resets
the fabric twice during a masked run and expects the occasion to keep the
mask of its run.

Sign-off run N3
---------------

N3 is ``signoff run signoff/prach_eco.toml --only faults -j 4 -v`` on
``33b346a``, folder ``build/signoff/eco-faults``, from 21:35 to 21:45 with
other work on the machine. The sign-off ran the testbench on the clean copy
and on each faulty copy with one job each, and it ran every run of the
bench, not only the named one. The clean copy passed 17 of 17 bench items in
289 s. The first run of the same command without ``-v`` gave the same
results in 580 s. The lines below leave out the log paths and the list of
checks not run.

::

   PASS  faults       4 of 4 items passed, 577 s
           pass mask_not_copied: caught by bench:run/test=reset_fabric: BENCH FAIL 238799000 ns core cycle 238797: dut and model differ on rpt_valid in its clock's cycle 238797: dut 0000000000000001 model 0000000000000000
           pass mute_tied_off: caught by bench:run/test=silence: BENCH FAIL 453044000 ns core cycle 453042: dut and model differ on rpt_valid in its clock's cycle 453042: dut 0000000000000001 model 0000000000000000
           pass mask_address_alias: caught by bench:run/test=refused_config: BENCH FAIL 395000 ns core cycle 394: dut and model differ on hresp in its clock's cycle 158: dut 0000000000000000 model 0000000000000001
           pass mask_write_unguarded: caught by bench:run/test=refused_config: BENCH FAIL 30023000 ns core cycle 30021: dut and model differ on hrdata of 0x040 in its clock's cycle 12009: dut 0000000000000021 model 0000000000000000
   SIGNOFF PARTIAL prach_eco (not signed off): 1 passed; not run: lock, design, bench, ...

The faulty copies failed the same runs as on the clones. The bench's runs
took 50 s together on the clean copy, against the 40 s that the sign-off
asks (43 s in a plain bench run of the same sources on ``cfcaaf3``).

Sign-off run N4
---------------

N4 repeats N3 on ``438e623``, whose testbench derives its timing-dependent
scenarios from the core period (``runs/bench_periods.rst``), with ``-j 4``
in ``build/signoff/eco-faults`` and other work on the machine. Every fault
was caught by its named run again. The failing cycles moved, because the
bench's clocks now start at other picoseconds.

::

   PASS  faults       4 of 4 items passed, 526 s
           pass mask_address_alias: caught by bench:run/test=refused_config: BENCH FAIL 395000 ns core cycle 394: dut and model differ on hresp in its clock's cycle 158: dut 0000000000000000 model 0000000000000001
           pass mask_write_unguarded: caught by bench:run/test=refused_config: BENCH FAIL 30023000 ns core cycle 30021: dut and model differ on hrdata of 0x040 in its clock's cycle 12009: dut 0000000000000021 model 0000000000000000
           pass mute_tied_off: caught by bench:run/test=silence: BENCH FAIL 452922000 ns core cycle 452920: dut and model differ on rpt_valid in its clock's cycle 452920: dut 0000000000000001 model 0000000000000000
           pass mask_not_copied: caught by bench:run/test=reset_fabric: BENCH FAIL 238734000 ns core cycle 238732: dut and model differ on rpt_valid in its clock's cycle 238732: dut 0000000000000001 model 0000000000000000
   SIGNOFF PARTIAL prach_eco (not signed off): 1 passed; not run: lock, design, bench, ...

Unchecked
---------

The faults are judged by the RTL testbench alone. They were not run in the
netlist simulation, and no other check (crossings among them) was run on the
faulty copies. Each entry names a testbench run, so a change of the
testbench that renames or moves those checks must update the entries. N3
and N4 are not whole runs, and the next whole run of the level will be the
first to include the faults.
