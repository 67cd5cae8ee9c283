Integration notes
=================

Alunite-PRACH is delivered as one hard block, ``prach``, for the uplink
accelerator, which places four of them. Each instance serves four receive
streams. This page lists what the surrounding design must provide and what it
receives.

Hand-off views
--------------

``make views`` builds the hand-off views of release 1.0 from a clean
checkout into ``build/views/``, all from the final layout, and ``make
check-views`` then checks each against that layout. ``make eco-views``
builds those of release 1.1 from the ECO's layout into ``build/eco/views/``,
and ``make eco-own-checks`` checks them in the same way. Each check first
refuses a damaged copy of its view. The figures below are those of run V19
on the 1.0 layout, and the 1.1 figures follow the table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - view
     - file
     - built
     - checked (V19)
   * - layout
     - ``prach.gds``
     - the kit cells merged into the final DEF (``gds``), then copied
     - equal byte for byte to ``files.gds`` of the sign-off; DRC and LVS
       are the sign-off's
   * - abstract
     - ``prach.lef``, ``prach_overlap.lef``
     - from the final database, every used layer blocked over the die but
       the keep-out, and the footprint on the layer OVERLAP, which
       ``prach_overlap.lef`` defines
     - size 235.44 x 158.49 um and all 332 signal and 2 supply pins equal
       to the final DEF in name, direction, layer, edge and shape, and every
       layer that the DEF uses blocked over its shapes (a cut layer by the
       metal on both sides); the keep-out outside the footprint and free of
       obstructions below M8
   * - timing models
     - ``prach_ss.lib``, ``prach_tt.lib``, ``prach_ff.lib`` (func),
       ``prach_shift_ss.lib``, ``prach_shift_tt.lib``,
       ``prach_shift_ff.lib`` (shift)
     - one session a corner and mode with only that corner's cells, from
       the mode's constraints without the driving cell, shared gate inputs
       taken one by one as in the flat timing, shift with the parasitics of
       the corner's func session
     - func: all 1,746 port figures within 5 ps of flat timing (-2.21 to
       +1.55 ps), insertion within 1.8 ps; shift: all 1,938 port figures
       within 5 ps (-4.22 to +3.54 ps), insertion within 1.8 ps
   * - netlist
     - ``prach.v``
     - the final netlist without fillers and taps
     - read by every check below
   * - parasitics
     - ``prach_ss.spef``, ``prach_tt.spef``, ``prach_ff.spef``
     - extracted in each corner's session, with the nets that have a driver
       alone added at no capacitance
     - every driven net of the netlist annotated at each corner (67,344
       nets), 2 unused outputs without a net
   * - constraints
     - ``prach_func.sdc``, ``prach_shift.sdc``
     - both modes written after reading them with the tree built
     - no object unmatched in either mode, and every endpoint timed in some
       mode (func leaves the 16 first scan inputs of the chains to shift)
   * - macro placement
     - ``prach_macros.txt``
     - instance, master, location and orientation of the 22 macros
     - every macro of the final DEF listed once, with its master, location
       and orientation, and nothing else

On the layouts with the port repairs the views of all four levels passed
the seven checks again, the abstract with the keep-out left free (own checks
beside H5 to H7 and P2, and again on the layouts of J0; the 1.0 models
within 5 ps of flat timing in both modes, and the parasitics annotating
67,645 nets). The views of release 1.1 passed the same seven checks in V19.
Their models
lie within -2.21 to +1.56 ps of flat timing in func and -4.22 to +3.53 ps in
shift, and their parasitics annotate 67,494 nets. Port timing and pins are
those of 1.0, because the ECO changes no port and moves no pin.

``make grade-views`` builds the views of the 1.1 GHz grade into
``build/grade/views/`` under the same names, and ``make grade-own-checks``
checks them against the grade's layout, with the grade's constraints in
both modes. They passed the seven checks on the layout of K5 and again in
the release run F20, which rebuilt that layout byte for byte: the models lie within -2.38 to +1.70 ps of flat
timing in func and -2.45 to +1.73 ps in shift, with insertion within
1.94 ps, and the parasitics annotate 67,510 nets. The abstract has the 1.0
size and every pin of 1.0 in its place. The func models and constraints
carry core_clk at 0.909 ns, so the level above times the grade against its
own clock. The grade's input ports that lie far from their logic
(``scan_in[3]``, ``scan_in[4]``, ``test_mode``, ``core_rst_n`` and
``sample_rst_n``) each drive one buffer at the pin.

The model check times a wrapper that holds one instance of the model against
the flat netlist with each corner's SPEF, one corner per session, with the
func constraints read as before the tree, so that the port budgets count from
the clock at the port in both. It compares the setup and hold slack of every
port and the minimum and maximum clock insertion, with a bound of 5 ps
either way. The models are written as the flat timing sees the block, with
the inputs of a gate that share a net taken one by one. Written with such
inputs switching together, they were up to 41 ps pessimistic at ``hrdata``
and ``smp_tready`` (V17). The scan ports carry no timing in func and are
held by the shift models, which the check times with the shift constraints,
each test port against the clock of its chain in the flat netlist.

The level above must read the models with the 5% cell derates of the block's
constraints. Their clock-to-output arcs are written without derates, while
their setup and hold values already hold them. With the instance left out of
the derates, the output setup slack came out up to 42 ps above the flat
figure at SS. The clock insertion in the models is the nominal one, and the
check compares it with the flat insertion without derates.

The SRAM macros are the kit's fakeram_256x64 and fakeram7_256x34 cells. Their
Liberty is typical only, so figures that depend on them are estimates. No
instance of the withdrawn fakeram7_2048x39 is in any netlist of the block.

Clocks
------

The three clocks are asynchronous to each other and to every other clock of
the accelerator, and each has its own tree inside the block. The insertion
delay is the arrival at the registers from the clock pin, without derates,
as the timing models give it and as the flat timing of the final layout
measures it (run V18, within 1.8 ps of each other).

============  ==========  =====================  =============  =============  =============
clock         period      source                 SS min / max   TT min / max   FF min / max
============  ==========  =====================  =============  =============  =============
core_clk      1.000 ns    core clock generator   174 / 249 ps   128 / 180 ps   101 / 142 ps
sample_clk    8.138 ns    front end of the       187 / 207 ps   137 / 151 ps   108 / 121 ps
                          receive streams
hclk          2.500 ns    fabric clock of the    79 / 89 ps     58 / 65 ps     46 / 52 ps
                          AHB-Lite interconnect
============  ==========  =====================  =============  =============  =============

Resets
------

Each reset may be asserted asynchronously at any time, and a pulse shorter
than a clock period is still caught. The clocks must run while a reset is
low. A reset reaches the logic of each domain at the second or third edge of
that domain's clock after the pin falls, and leaves it at the fourth edge
after the pin rises. Ports close and open at those same edges, except that
``rpt_valid`` falls one core edge after the core reset reaches the logic, so a
record can still be transferred at that edge. A reset of one
domain alone is allowed during traffic.

=============  =================  =================  =========================================
reset          own domain in      own domain out of  what it does alone
               reset after the    reset after the
               fall               rise
=============  =================  =================  =========================================
sample_rst_n   16.3 to 24.4 ns    32.6 ns            ``smp_tready`` falls. The front ends and
                                                     the FIFOs are cleared, and the core
                                                     drops the occasion being combined and
                                                     counts it. After release the sample
                                                     logic starts again with the registers'
                                                     configuration.
core_rst_n     2 to 3 ns          4 ns               ``smp_tready`` falls too. The core,
                                                     the FIFOs, the counters and the report
                                                     buffer are cleared, CORE_READY reads 0
                                                     and a root write in progress ends with
                                                     ERROR. After release the core starts
                                                     again.
hresetn        5 to 7.5 ns        10 ns              The registers return to their defaults,
                                                     which clears ENABLE. The core finishes
                                                     the occasion in progress, then the
                                                     sample logic stops 24 sample-clock
                                                     edges later. Until both have stopped,
                                                     configuration writes and ENABLE = 1 are
                                                     answered with ERROR.
=============  =================  =================  =========================================

The specification's section on resets of one domain gives every effect.
No reset clears or writes a macro.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, and are
written so in ``prach_func.sdc`` and ``prach_shift.sdc`` of the views. The
block's insertion delay above is in its timing models, so the top-level
clock tree must balance it against the registers on the other side of each
interface. The registers on port paths lie within 19.0 ps of their clock's
mean arrival (run F17).

=============  ==========  =======  =======  ==========
interface      clock       in       out      edge
=============  ==========  =======  =======  ==========
samples        sample_clk  4.0 ns   4.0 ns   west
AHB-Lite       hclk        1.1 ns   1.1 ns   north
report link    core_clk    0.45 ns  0.45 ns  east
test           shift       2.0 ns   2.0 ns   south
=============  ==========  =======  =======  ==========

Each input is driven in the constraints by a BUFx4 of the LVT library and
each output drives 5 fF. The models were written without the driving cell,
so the level above adds its own.

Pins
----

Signal pins lie on the die edges and supply pins on M9 over the whole
block (run F17).

=======  =====  =====  ==============================================
edge     layer  pins   content
=======  =====  =====  ==============================================
west     M4     142    samples, ``sample_clk``, ``sample_rst_n``
north    M5     88     AHB-Lite, ``hclk``, ``hresetn``
east     M4     66     report link
south    M5     36     ``core_clk``, ``core_rst_n``, scan and test
M9       M9     22     VDD and VSS, 11 straps each, 1.6 um wide at a
                       21.6 um pitch, across the die's height
=======  =====  =====  ==============================================

AHB-Lite
--------

The block is an AHB-Lite slave with a 12-bit address. ``hready`` is the
bus's HREADY, and masters keep ``htrans`` IDLE while ``hresetn`` is low. Writes have one wait state, and a write to ROOT_DATA_HI
waits until the core has written the replica store. The register map is in
the interface description.

Report link
-----------

The link is a 64-bit valid/ready interface in the core clock domain with
registered outputs and a registered ready. The scheduler may hold
``rpt_ready`` low for any time. Reports are never lost while it does, and the
occasions that cannot be processed in that time are dropped and counted in
the next end-of-occasion record.

Test
----

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` shifts the 16
scan chains, each in one clock domain. ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain ``i``. The chains hold mux-D scan flip-flops with an
inverted output, so a chain passes or inverts the data as its cells and
repeaters say. In release 1.0 the shift simulation of the final netlist
(run F17) found every chain inverting except chain 4, the hclk chain of 326
flip-flops, which is true. The ECO of release 1.1 adds nine hclk flip-flops
to the end of chain 4 and eight core_clk flip-flops to the end of chain 1,
so in 1.1 chain 4 holds 335 flip-flops and inverts, chain 1 holds 637, and
every chain inverts (run N2). The 14 others hold 625 (sample_clk) or 629
(core_clk) flip-flops. Shift runs at 100 MHz on every clock.

The shift-mode models carry the scan ports' timing, but the models hold no
flip-flops, so a level above that times them must put each test port on its
chain's clock (``scan_in[4]`` and ``scan_out[4]`` on ``hclk``, chains 0, 2,
3 and 10 to 15 on ``sample_clk``, the others on ``core_clk``) rather than
derive the clock from the chain as ``prach_shift.sdc`` does inside the
block.

Floorplan
---------

The block is a rectangle of 235.44 x 158.49 um with its pins on the edges
named above. A 20 x 20 um area at the north-east corner is kept free of cells
and of wires below M8, for the die's process monitor, so only the M8 and M9
supply straps run above it. Signals use M1 to M7. The 22 macros and their
locations are listed in ``prach_macros.txt`` of the views.

The abstract leaves the corner out of the block. Nothing below M8 is
obstructed there, and the block's footprint is drawn on the layer OVERLAP as
the die less the corner. The kit's technology LEF has no such layer, so
``prach_overlap.lef`` defines it. The router must read it with
``read_lef -tech`` after the kit's technology LEF, and a LEF/DEF reader such
as KLayout's must list it among its LEF files. Without it the footprint is
the whole rectangle, although the corner still has no obstruction below M8.
The monitor is placed in the corner as a fixed macro (``place_macro -exact
-allow_overlap``, since the macro placer checks overlap against the bounding
box), and standard cells of the chip stay out of it.

Power
-----

The M8 and M9 straps carry VDD and VSS. The M9 straps are the block's supply
pins, which the top must connect to its own grid along their whole length.
Fed so, the block's own static IR drop at 122.8 mW is 1.40% on VDD and 1.31%
on VSS (run F17). The limit is 3% per rail for the whole path from the bumps,
and drops add through the hierarchy, so the levels above may take at most
1.60% on VDD and 1.69% on VSS down to the block's M9 pins. The ECO of
release 1.1 leaves these figures as they were (122.8 mW, 1.40% and 1.31% in
run N2).

The power is an estimate. The macros take 112.1 mW of the 122.8 mW. Of that,
50.0 mW is the specification's own figure added on top of the macro views,
3 mW for each of the six 256x64 and 2 mW for each of the sixteen 256x34. The
other 62.1 mW is what the macros' own Liberty gives on the workload, 17.0 mW
for the 256x64 and 45.1 mW for the 256x34, as the sign-off power report
lists them by instance (run F17). The Liberty power and the added figure
count the same access twice, so the IR drop is on the safe side.

The macros' views are typical only. Their timing is used at every corner
with a 10% derate, against 5% on the cells, and every figure that rests on
them (macro paths, power and IR drop) is an estimate.

Build targets
-------------

``make ci``, the test command that CI runs on every landing, runs the
function checks of the sign-off command (lock, design, bench, coverage and
mutants) beside a flow branch, which takes the flow through global
placement with the floorplan check, the reset fan-out check, the
equivalence of the stitched netlist to the RTL and the early sign-off on the
placed layout. The ECO level's early sign-off on the patched synthesized
netlist follows the function checks. A third branch first runs the ECO
level's lock, design and bench checks on the patched copy. Once the 1.0
floorplan stands, whose pins the later levels take, it runs the 1.1 GHz
grade's flow through global placement with the floorplan check and the
equivalence of that netlist to the patched RTL, then the derivative's flow
through detailed placement with its own floorplan check and the
equivalence of its placed netlist to the patched RTL, and last the grade's
early sign-off and its lock, design and bench checks with core_clk at
0.909 ns. The derivative's early sign-off on its placed layout ends the
flow branch, whose cores are free by then. The derivative's lock, design
and bench checks have the inputs of the ECO level's (the same patched RTL,
bench, model, design description and lock), so CI runs them once, as the
ECO level's.

The branches share ``CI_CORES`` cores, which defaults to the count that
``nproc`` gives, at most 8. Half of them go to the function checks, which
take longest, and a quarter to each other branch. Each step prints its wall
time and keeps its log in ``build/ci``, and a step that fails or is not
reached fails the command. ``runs/ci_time.rst`` gives the step times.

The other targets are listed below.

===========================  =====================================================
target                       result under ``build/``
===========================  =====================================================
``make synth``               synthesized netlist and cell counts
``make detail_place``        placed database and timing report
``make backend``             clock trees, routing, GDS, views and picture
``make views``               hand-off views in ``build/views``
``make check-views``         the views checked against the final layout, each
                             check first refusing a damaged copy
``make signoff``             the three levels built to GDS and views, then every
                             check of the sign-off command and the own checks on
                             each, the grade beside 1.0 and the ECO
``make own-checks``          scan shift through every chain, four-state reset
                             check, reset fan-out, withdrawn memory, SLVT share,
                             the floorplan check on the routed layout and the view
                             checks
``make energy-paths``        the rebanked energy buffers' paths on the parasitics
                             of the last whole sign-off
``make grade-budget``        both levels' routed layouts timed with core_clk at
                             0.909 ns, the budgets of the 1.1 GHz grade
``make picture-runs``        the floorplan picture of the 1.0 layout, copied into
                             ``runs/``
``make eco-layout``          the ECO's patched copy, its reference synthesis and
                             its layout in ``build/eco``
``make eco-views``           the ECO's GDS and hand-off views
``make eco-own-checks``      the own checks on the ECO's netlist, layout and
                             views, with the equivalence of its routed netlist to
                             the patched RTL
``make eco-picture-runs``    the picture of the 1.1 layout with the new cells
                             ringed, copied into ``runs/``
``make eco-rerouted``        the nets that the ECO's router rerouted beyond the
                             touched ones, in ``build/eco/layout/rerouted.txt``
``make bench-periods``       the testbench of both levels at core_clk periods of
                             0.9, 0.909, 0.95 and 1.0 ns, each from a scratch
                             design description in ``build/periods``
``make grade-TARGET``        TARGET of this table for the 1.1 GHz grade, in
                             ``build/grade``: ``grade-backend``,
                             ``grade-views``, ``grade-own-checks`` and so on
``make grade-picture-runs``  the picture of the grade's layout, copied into
                             ``runs/``
===========================  =====================================================

A stage runs again only when the content of its inputs changes.
