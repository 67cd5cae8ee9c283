Routed layout and first whole sign-off at 12 lanes (R12, F12)
=============================================================

The placed layout P12b was taken through clock trees, repair, global and
detailed routing and the finish stage (R12) with the back-end scripts that
were committed in ``78acef0``. They were still being edited while the run
went, so the committed versions may differ in detail from those run. Every
stage met setup at SS and hold at FF, with no
global-route overflow and no router violation:

==============  =========  ==========  ===========  ======
stage           core_clk   sample_clk  hclk         hold
                WNS (SS)   WNS (SS)    WNS (SS)     (FF)
==============  =========  ==========  ===========  ======
clock tree      +22.6 ps   +3,114 ps   +638 ps      +10.0
global route    +21.9 ps   +3,157 ps   +630 ps      +10.1
final           +26.2 ps   +3,181 ps   +628 ps      +8.6
==============  =========  ==========  ===========  ======

The whole sign-off (F12) ran on that layout in both modes and at every
corner, with the configuration of commit ``78acef0`` (before the crossing
entries), in about 51 minutes with 8 jobs. Its verdict was SIGNOFF FAIL:

::

   SIGNOFF FAIL prach (not signed off): 23 passed; failed: gatesim, structure,
   crossings, power, ir, record; not applicable: frozen, antenna, rebuilt,
   levels, faults

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, placement,
macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals.

=========================  ==============================
figure                     value
=========================  ==============================
setup slack, func          SS +33.7 ps, TT +248, FF +316
setup slack, shift         SS +5,013 ps
hold slack                 FF +8.6 ps, SS +26.0, TT +16.5
clock skew                 31.1 ps
clock latency              192 ps
clock slew at typical      27.5 ps
port skew                  13.2 ps
die                        235.44 x 158.49 um
utilization                54.2% (cells after repair)
placed cells               59,364
router violations          0
DRC violations             0
wire length                325,732 um (M2 to M7)
bench_group_cycles         195,479
=========================  ==============================

The worst setup endpoint at SS is a lane product (lane 3). The energy read
path, from the registered bank select through the three multiplexer levels
into a buffer's read register, has 251 ps of setup slack at SS in ``func``,
so the rebanked buffers hold the old memory's read timing with margin.

Failures and their causes:

* structure: ``htrans[0]`` is read by nothing, since the slave treats NONSEQ
  and SEQ alike. It is now listed under ``[[allow]]`` with that reason.
* crossings: no ``[[crossing]]`` entries were listed yet. The entries were
  written from the drafted list, and a run of crossings and structure on the
  same layout then passed (12 of 12 and 7 of 7).
* gatesim, power, ir: the bench compared ``scan_out`` with the model, which
  drives 0 as the RTL does. On the final netlist the chains end on
  ``scan_out``, so every run failed in its first cycles:

  ::

     BENCH FAIL 40000 ns core cycle 38: dut and model differ on scan_out in
     its clock's cycle 38: dut 000000000000ffd7 model 0000000000000000

  All twelve runs passed on the synthesized netlist from every start. The
  bench no longer compares ``scan_out``. Power and IR drop, which need the
  workload on the final netlist, were therefore not measured in F12.
* record: ``runs/signoff.csv`` has no row yet. It is written by a whole run
  with ``--record``.

The own checks on the same layout passed: the scan shift through all 16
chains (9,665 flip-flops, traced and measured lengths equal), the four-state
reset check on the RTL and the final netlist, no fakeram7_2048x39 in the
synthesized or final netlist, SLVT at 3.4% of the 59,364 standard cells of
the final netlist, and the floorplan check on the routed DEF (keep-out clear
below M8, pins on their edges, layers) with chain balance open as before.

After the bench fix, netlist simulation, power and IR drop were run again on
the same layout (G12, commit ``9bf5347`` for the bench):

::

   FAIL  gatesim      24 of 25 items passed, 1304 s
           fail pending/*: nothing fails under the pending row prach:gatesim: remove the row
   FAIL  power        5 of 6 items passed, 1544 s
           fail pending/*: nothing fails under the pending row prach:power: remove the row
           fail drop/VDD: 6.2857 % (at most 3), 44 mV at core.correlator.g_buffer[0].u_buffer.g_bank[3].u_sram.macro (155.125, 124.848)
           fail drop/VSS: 6.2039 % (at most 3), 43.4 mV at core.correlator.g_buffer[0].u_buffer.g_bank[3].u_sram.macro (155.125, 124.464)
   figures: power_mw=122.67

All twelve runs passed on the synthesized and the routed netlist from three
random starts and from all ones, so the rebanked buffers give the model's
results in the model's cycles on RTL and on both netlists. The two failures
on gatesim and power were only the pending rows, which were then removed.

The workload draws 122.7 mW, of which 112.1 mW is in the macros (Liberty's
typical view plus 3 mW per 256x64 and 2 mW per 256x34), 65.8 mW internal,
4.0 mW switching and 2.9 mW leakage. The static drop misses the 3% limit on
both rails, with its worst point at bank 3 of buffer A near the keep-out.
The grid's straps are thin for that load: M5 at 0.12 um every 10.8 um, M7 at
0.544 um every 21.6 um, and M8 and M9 at 1.6 um every 43.2 um with six pin
shapes per rail. Wider and denser straps over the energy rows, and more M8
and M9 straps, are the next layout change. The miss stands in
``signoff/pending`` with these figures.

The routed picture is ``runs/prach_routed.png``.
