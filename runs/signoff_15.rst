First passing whole sign-off (S15, L15, E15, F15)
==================================================

The RTL of ``e8b81ef`` (the fixes of the second review) was synthesized (S15,
54,817 cells, 9,743 registers) and taken through the whole back end with the
power grid of ``890e08a`` (L15), at 4 threads. Setup at SS in ``func`` and
hold at FF in both modes, as the flow reads them:

==============  =========  ==========  ===========  ======  =======
stage           core_clk   sample_clk  hclk         hold    hold
                WNS (SS)   WNS (SS)    WNS (SS)     (FF)    shift
==============  =========  ==========  ===========  ======  =======
placement       +28.8 ps   +3,167 ps   +725 ps
clock tree      +25.1 ps   +3,079 ps   +606 ps      +10.1   +10.1
global route    +15.6 ps   +3,105 ps   +604 ps      +10.7   +10.7
final           +25.6 ps   +3,136 ps   +590 ps      +9.9    +9.9
==============  =========  ==========  ===========  ======  =======

Global routing ended with no overflow after an initial 2,254 tracks on 1,650
edges, and the router left no violation.

The early sign-off on the placed DEF (E15) passed. The whole sign-off (F15)
ran on L15 with ``-D synth=build/s15 -D layout=build/l15 --record -j 8`` in
about 68 minutes:

::

   PASS  slack        42 of 42 items passed
   PASS  crossings    12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``record`` wrote ``runs/signoff.csv`` from this run.

=========================  ==========================================
figure                     value
=========================  ==========================================
setup slack, func          SS +36.1 ps, TT +268 ps, FF +322 ps
setup slack, shift         SS +4,972 ps, TT +5,213 ps, FF +5,347 ps
hold slack, both modes     FF +9.3 ps, TT +15.7 ps, SS +27.9 ps
clock skew                 32.4 ps
port skew                  19.0 ps
clock latency              197 ps
clock slew at typical      25.5 ps
synthesized cells          54,795 (sign-off's count)
placed cells               59,669
utilization                54.3% (cells after repair)
wire length                321,379 um (M2 to M7)
power                      122.8 mW, 112.1 mW of it in the macros
static IR drop             1.40% VDD (9.8 mV), 1.31% VSS (9.2 mV)
DRC violations             0
router violations          0
coverage                   99.63% lines, 99.22% branches
mutants                    26 of 30, 16 of 20 in control logic
bench_group_cycles         195,479
=========================  ==========================================

The power and IR figures rest on the typical-only macro views and on the
macro power that the limits add, so they are estimates.

Own checks
----------

``make own-checks`` on L15 passed: 16 chains of 9,725 flip-flops shifted
through, no control output unknown after reset on the RTL and on the final
netlist, no asynchronous reset assertion reaching a register input, no
``fakeram7_2048x39`` in either netlist, SLVT at 3.2% of 59,669 standard
cells, and the floorplan check with 8 passed and 1 open:

::

   OPEN scan-balance: lengths 326 to 629 differ by more than 10% (listed in
   signoff/pending, the fabric domain has too few flip-flops for a chain of
   equal length)

Open
----

The chain balance of the plan stays open, since the fabric domain has only
326 flip-flops. The locked cell limit of 100,000 misstates the requirements'
estimate of about 50,000, and the size check passes against either figure.
Both stand in ``signoff/pending``. Hold at FF keeps 9.3 ps beyond the 8 ps
of uncertainty.
