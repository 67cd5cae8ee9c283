Releases
========

Alunite-PRACH is one flat ASAP7 layout of the PRACH detector with 22 SRAM
macros. Each release is a sign-off level of its own, with its configuration
in ``signoff/``. Releases 1.1 to 1.3 rebuilt the layouts of the earlier
releases byte for byte. The port repairs after release 1.3 change the RTL of
every level, so every layout is built afresh with them.

=======  =================  ===========  ==========================================
release  level              commit       sign-off runs
=======  =================  ===========  ==========================================
1.0      ``prach``          ``867af76``  F17 (closure, ``df82066``), F18 (release)
1.1      ``prach_eco``      ``87d4982``  N2 (record, ``464c79a``), F19 (release)
1.2      ``prach_1g1``      ``727d757``  K6 (record, ``a2a2a7a``), F20 (release)
1.3      ``prach_compact``  ``c86c775``  D2 (record, ``beaca15``), F21 (release)
repairs  all four levels    not yet      first repairs: H5 to H8 (record), J2,
                            released     J4, J5 (release bars), J3 (ECO, open);
                                         second: U3, U5, U6 (record), U4 (ECO,
                                         open)
=======  =================  ===========  ==========================================

Release 1.0
-----------

Release 1.0 is commit ``867af76``. Its figures come from the closure run F17
(``runs/closure_17.rst``) and its release run F18 (``runs/release_18.rst``),
each a clean ``make signoff`` that gave SIGNOFF PASS at level ``prach``.

Energy buffers on eight banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory release withdraws fakeram7_2048x39, which the plan had as one
energy buffer. The kit setup step drops that shape from the kit's list of
memories at build time and changes nothing else, and each buffer is built
from eight fakeram7_256x34 banks, sixteen in all. The read keeps its old
latency. The banks are read, the bank is selected by three levels of 2:1
multiplexers and the result is registered in the read cycle. The reference
model keeps the 2048-word memory's timing, and the block matches it cycle
for cycle at its ports.

In F17 the worst read path, from a bank of buffer A through the
multiplexers into the read register, has +395.5 ps of setup slack at SS,
after 251.8 ps of derated bank access, and buffer B's has +312.7 ps. The
read-add-write paths back into the banks have +148.3 and +132.5 ps, and hold
into the bank inputs at FF +42.0 and +26.9 ps. Each buffer's banks lie in
one row 106.9 um long, in facing pairs 8.03 um apart. Every bench run
matches the model on the RTL and on the synthesized and final netlists, and
neither netlist holds the withdrawn shape. ``runs/energy_banks_17.rst``
gives the paths step by step.

Release 1.1
-----------

Release 1.1 adds the register ROOT_MASK, with which the scheduler's firmware
mutes the detection records of chosen roots while every other root keeps its
preamble indices. It is made as an engineering change (ECO) on the routed
layout of release 1.0, which stays as it was.

Release 1.1 is commit ``87d4982``, signed off by its release run F19
(``runs/release_19.rst``), one clean ``make signoff`` with the release bars
that gave SIGNOFF PASS at level ``prach`` and at the ECO's level
``prach_eco``, with every own check passed on both. Release 1.1 keeps the
1.0 RTL, model, testbench and flow, so ``make`` rebuilds the 1.0 database
byte for byte.

The change is three patches in ``eco/`` (RTL, model and testbench), which
``make`` applies to a copy under ``build/eco``. The patched RTL is
synthesized as the ECO's reference netlist, and ``flow/eco_root_mask.tcl``
adds the change to the final 1.0 database. The script finds what it edits
by query, places the new cells in free sites beside their neighbours,
stitches the new flip-flops into a chain of their own clock, hangs them on
that clock's tree and routes only the touched nets. No cell of 1.0 is moved,
resized or removed. The ECO has its own sign-off configuration,
``signoff/prach_eco.toml``, with the same locked limits, a ``[frozen]``
table that starts from the 1.0 layout and goals on the frozen figures.
``runs/eco_root_mask.rst`` records the change.

After release 1.1 the testbench of both releases was made ready for the
1.1 GHz speed grade. Every scenario that depends on how long a core job
lasts is derived from the core period, and both benches pass every run at
core periods of 0.9, 0.909, 0.95 and 1.0 ns (``runs/bench_periods.rst``).
The testbench, the model and the stimulus were then locked.

Release 1.2
-----------

Release 1.2 adds the 1.1 GHz speed grade, level ``prach_1g1``. It is the RTL
of release 1.1 implemented afresh with core_clk at 0.909 ns and 27.3 ps of
setup uncertainty, in the die, pins and macros of 1.0, so that either grade
drops into one slot.

Release 1.2 is commit ``727d757``, signed off by its release run F20
(``runs/release_20.rst``), one clean ``make signoff`` with the release bars
that gave SIGNOFF PASS at ``prach``, ``prach_eco`` and ``prach_1g1``, with
every own check passed on all three.

``make grade-TARGET`` runs the 1.0 stages in ``build/grade`` with the
grade's settings (``flow/grade.mk``). These are its constraints
(``constraints/prach_1g1_*.sdc``), the pins of the 1.0 floorplan, an SLVT
plan on the cones of the paths below 15 ps at placement
(``flow/vt_plan.tcl``) and a buffer at every input pin with a distant load
(``flow/port_buffers.tcl``). Every 1.0 default is unchanged, and the 1.0
and 1.1 layouts rebuild byte for byte. The grade's plan and budgets are in
the specification's section on the speed grade (run B1,
``runs/grade_budget.rst``) and its closure in ``runs/grade_closure.rst``.
Its sign-off configuration is ``signoff/prach_1g1.toml``, whose
``[frozen]`` table holds the ports, pins, pin order and outline to those of
the 1.0 layout.

Release 1.3
-----------

Release 1.3 adds the area-recovery derivative, level ``prach_compact``.
It implements the function of release 1.1 afresh at 1.0 GHz in a die of
211.032 x 142.02 um (29,971 um2), under the 30,000 um2 of a detector's slot
on the accelerator, where release 1.0 takes 37,315 um2. The port list, the
edge of every pin, the pins' order along each edge, the keep-out, the
clocks, modes, constraints and macros are those of release 1.1.

Release 1.3 is commit ``c86c775``, signed off by its release run F21
(``runs/release_21.rst``). The derivative's figures were recorded by D2
(``runs/compact_closure.rst``, commit ``beaca15``).

``make compact-TARGET`` runs the 1.0 stages in ``build/compact`` with the
derivative's settings (``flow/compact.mk``): the 1.1 reference netlist,
the floorplan ``flow/compact_floorplan.tcl`` with buffer A below the
keep-out and both energy rows at the east core edge, a placement density of
0.65 (``flow/compact_settings.tcl``), the 1.0 pins moved along their edges
in their order, and a buffer at each input pin whose load lies over 20 um
away. Every 1.0 default is unchanged, and the 1.0, 1.1 and 1.2 layouts
rebuild byte for byte. The plan is in the specification's section
"Area-recovery derivative", its review in the design review's section of
the same name (R15 to R18, A1 to A7), and its sign-off configuration is
``signoff/prach_compact.toml``, whose ``[frozen]`` table holds the ports
and the pin order to those of the 1.1 layout.

The derivative starts at 66.4% utilization at the floorplan, not the 53%
of the other levels, since the slot sets the outline; its floorplan check
holds that figure, the outline in sites and rows and the aspect. The band
between the energy rows came out at 60.5% after the first global
placement, 0.5 points over the plan.

Port repairs after release 1.3
------------------------------

Four faults were found at the ports of every level, each with a failing
case: short core or sample resets left stale FIFO entries that started a
false occasion, a short fabric reset during a root write overwrote root 0
word 0, preamble indices and zones did not follow TS 38.211's cyclic
shifts, and the abstract blocked the process-monitor corner. Two of them
needed a second repair: two short pulses close together still released the
faster half of a crossing early, and the zones drifted from the cyclic
shifts by ``0.69 * v`` lags with N_CS 17, because ZONE_LEN is rounded up.
The repairs are in the RTL of every level, the reference model, the
testbench, the abstract's script and the documents:

* five reset holds keep the faster half of each crossing in reset until the
  slower domain's synchronizer of the same pin has been busy and has settled
  again, which holds two close pulses as one, and the FIFOs read as empty
  while their read sides are in reset;
* zone ``v`` reads lags ``(B_v + j) mod 256`` with
  ``B_v = 3 - floor((256 * v * N_CS + 39) / 139)``, N_CS being a new field
  of ZONE, and the timing advance is ``j``, the arrival in decimated samples
  after the flagged input sample;
* the abstract leaves the corner free below M8 and draws the footprint on
  the layer OVERLAP, which ``prach_overlap.lef`` defines.

Because the RTL changed, no level keeps its layout. The 1.0 layout was
built afresh from the repaired RTL, the ECO script of release 1.1 was
applied to it again, and the grade and the derivative were built afresh
from the repaired 1.1 sources. The flow gained three mends on the way: the
slew repair after global routing runs once more with test_mode's constant
lifted, the derivative keeps a fifth of M6 in reserve at global route, and
the ECO script puts the cells of 1.0 back in place and leaves the nets where
it joins the scan chains and their enables free for repair.
``runs/port_repairs.rst`` records the faults, the tests that failed before
the repairs, and the runs, and ``runs/port_repairs_2.rst`` the second
repairs of the close pulses and the zones.

On one build of the four layouts with both rounds of repairs from an empty
folder (U2), the whole sign-off with ``--record`` gave SIGNOFF PASS at
``prach`` (U3), ``prach_1g1`` (U5) and ``prach_compact`` (U6), run one
level at a time. The ECO level's whole run (U4) passed every other check and
ended SIGNOFF OPEN on its equivalence item, a fault of the command listed in
``signoff/pending``, for which the own equivalence check stands in. The
repairs are therefore not released, no run with the release bars was made
on these layouts, and no ``make signoff`` of all four levels has been made.

Known weaknesses
----------------

* Three of 30 mutants survive over all modules and none of 20 in control
  logic, in 1.0 (runs M17, F17 and F19) and in 1.1 (N2, F19) alike, and the
  same three. All three are equivalent at 12 lanes, as the specification's
  verification section argues: an inverted sequencer register that is always
  read an odd number of cycles after its load (``prach_sequencer.sv``,
  ``buffer``), a front-end clock gate held open, which only reloads registers
  with their own values, and a lane gate's test enable held at 1, whose
  registers are rebuilt by the next pass's pre-roll. The mutants of N2 and
  F19 drew none of the ECO's new logic. Four faults of level ``prach_eco``
  cover it instead (muting tied off, the mask not copied, a decode that
  aliases 0x440 and the write rule removed), and the bench caught each in
  N3 and, after it was made period-independent, in N4
  (``runs/eco_faults.rst``), and at both ``prach_eco`` and ``prach_1g1`` in
  the release run F20.
* The 1.0 testbench checks the occasion-number wrap only where the number
  becomes 0 after 254 drops. The 1.1 testbench (``backpressure``) also
  reports an occasion numbered 255 and the second wrap to 0, against the
  model.
* ``scan_en`` is held at 0 in the bench, and ``test_mode`` is raised only for
  one-cycle resets of the core and the sample logic. The chains are checked
  by the own scan shift, and the rest of the reset bypass only by the
  sign-off crossing entries.
* The power and IR figures rest on typical-only macro views and on the macro
  power that the limits add (50.0 of the macros' 112.1 mW), and the macro
  paths on those views with a 10% derate. They are estimates.
* Hold at FF has 9.3 ps of slack beyond the 8 ps uncertainty, in both
  releases. In 1.1 the worst setup path is the peak unit's detection rule,
  +31.5 ps, which the ECO's mute gate lengthened by 28 ps.
* The shift-mode models time each test port against its chain's clock, which
  the level above must give them (``doc/integration.rst``). The closest
  figure, ``scan_in[4]``, lies 4.22 ps from the flat timing against a bound
  of 5 ps. Its port net runs 116 um to its first cell in 1.0 and 1.1. The
  grade puts a buffer at the pin of each such port, and its closest figure
  is 2.45 ps (K5).
* The ECO level's early sign-off in CI runs on the patched synthesized
  netlist, whose chains are not stitched yet, and fails the two test-port
  false paths as matching no path, which the command's help says it does not
  judge with unstitched chains. The row stands in ``signoff/pending`` with a
  ``tool:`` reason, and the whole run judges the exceptions on the stitched
  layout, where they passed (N2, F19, J3, U4). J0 and C13 tried the early
  run again and it still fails.
* The ECO level's equivalence check proves the lanes' product registers only
  with ``patience = 4`` (2,366 s into N2, 2,140 s into F19), because the
  patched synthesis maps the multipliers in another structure than the 1.0
  netlist that the layout keeps. On the repaired layout 146 of them were
  undecided at ``patience = 4`` (H6), 5 at 8 (P3) and at 16 (J1, J3), and
  2 at 16 on the layout of the second repairs (U4).
  The item stands in ``signoff/pending`` with a ``tool:`` reason, so the ECO
  level is not signed off, and the own check ``eco-equivalence`` proves the
  routed ECO netlist equal to the patched RTL in under two minutes.
* The 1.1 testbench's 12 runs took 31.3 to 44.2 s together on the RTL at
  core periods from 0.9 to 1.0 ns (Q1), over the 40 s that the sign-off
  command asks at 0.9 and 0.95 ns, which lengthens its gate simulation and
  mutants. No level runs at those two periods. At the levels' own periods
  the benches took 21.7 s (``prach``, 1.0 ns), 31.8 s (``prach_eco``,
  1.0 ns) and 31.3 s (0.909 ns, run at 0.910 ns) in Q1, but the grade's took
  43 s in K6, beside a CI run, and 44.4 s in F20, beside the other levels'
  sign-off, and the sign-off noted it both times. The figures move with the
  machine's load by a third or more.
* At a core period whose greatest common divisor with hclk's 2,500 ps is
  2 ps (0.902 or 0.906 ns, say), some core_clk and hclk rising edges meet
  and the testbench only prints a note. The 1.0 bench passed on the RTL at
  0.902 and 0.906 ns. No netlist was simulated at such a period.
* The abstract check compares the cells' LEF geometry, not their GDS.
* The pairs of sample_rst_n pulses in the testbench passed on the RTL
  before the second repair too, since a sample reset also clears the front
  ends, and no test at the ports showed the early release of ``HC_H`` or
  ``HC_F`` that the repair removed. The check that no FIFO pops an entry
  written before a reset watches the model, since the bench may not reach
  inside the design (``runs/port_repairs_2.rst``).
* The model's handling of a data phase that a fabric reset cuts with
  ``hready`` low was exercised by a probe, not by the bench.
* Hold in shift mode at FF is +6.4 ps in 1.0 and the ECO (U3, U4), the
  least hold slack of any level, after +1.3 ps in J2.
* A bench run on the RTL started from all ones stops at 2 ns on the
  assertion in ``prach_energy_buffer.sv`` line 114. The sign-off runs the
  bench on the RTL from its own start and the netlists from all ones, and
  both pass.
* The grade's SLVT plan takes the cones below 15 ps at placement, a margin
  drawn from one run, the 13 ps that F19's 1.0 layout lost from placement
  to global routing. The grade's hold slack at FF is +9.5 ps (K6), like
  1.0's +9.3 ps, and its worst setup path is a lane multiplier at +31.3 ps.
* The ECO's inverter ``eco_root_mask_copy_inverted`` drives nothing, and its
  output net has no wire. The sign-off's 275 rerouted nets are the 247 wired
  touched nets and 28 others that the router moved, which
  ``runs/eco_root_mask.rst`` lists with what was and was not determined.
* The derivative's band between the energy rows held 60.5% of its free
  area after the first global placement (D0), 0.5 points over the plan's
  60%. Raising buffer A by one 2.16 um step (D1) drew more cells into the
  band (61.2%) and lost 6 ps at global route, so the plan's places stand.
  The 4.86 um gap between the store columns and the energy rows is the most
  crowded region at global route (mean 0.43, 9.2% of its gcells over 0.8 of
  their tracks), and the global router needed its repair passes there:
  3,864 tracks of first-route overflow became 0.
* The derivative's figures were recorded by D2 in two partial runs (D2a
  with the recorded checks, D2b with gatesim, drc, mutants and faults),
  after its whole run was stopped by mistake; the whole run on that layout
  is the release run F21.
* The derivative's IR-drop estimate before the grid was built put the
  worst drop on VSS (about 15 mV, 2.4%) over the easternmost banks, where
  M8 straps are fed from one end. The sign-off read 9.5 mV (1.35%) on VSS
  and 12.5 mV (1.78%) on VDD, worst at buffer B's easternmost bank (F21).
  Why the estimate missed the VDD spot was not analysed.
* CI took 29.5 minutes in C10 on 8 cores, over its aim of 20. The three
  early sign-offs (their exceptions checks) and the mutants of the function
  checks set the time, and every step took 1.5 to 2 times its C9 time for
  reasons that were not measured (``runs/ci_time.rst``).
