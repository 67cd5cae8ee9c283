ROOT_MASK engineering change (N1, N2)
=====================================

Release 1.1 adds the register ROOT_MASK (0x040), which mutes the detection
records of chosen roots while every other root keeps its preamble indices.
It is made as an engineering change on the routed 1.0 layout. The 1.0 RTL,
model, testbench and flow are left as they are, so ``make`` still rebuilds
the 1.0 database byte for byte. The change is three patches in ``eco/``
(RTL, model, testbench), which ``scripts/eco_sources.py`` applies to a copy
under ``build/eco/src``. The patched RTL is synthesized by the 1.0 script as
the ECO's reference netlist (54,790 cells against 54,795 for 1.0), and
``flow/eco_root_mask.tcl`` edits the final 1.0 database.

The RTL patch keeps every 1.0 register and adds 17. ROOT_MASK takes the
index of STREAMS in the address phase, so that it shares the decode, the
write checks and the response of a configuration register, and a new
address-phase register, ``taken_mask``, steers its write and read data. The
core copies the mask when a run starts, beside the other configuration
copies, and the peak unit clears ``detect`` while the root that it works on
is muted. Written so, the change is a few gates in front of five existing
register inputs and the read-data port buffers, and it can be proved
register by register against the patched RTL.

The ECO stage
-------------

The script finds every object by query: the registers by their RTL names,
the inputs behind their input and hold buffers, the output ports' buffers,
the fabric reset as the one gate that the reset synchronizer's last stage
feeds, and the new registers' names in the patched netlist. It adds the
cells and nets, places each new cell at the mean place of the placed cells
that it shares a net with (clock, reset and scan-enable nets left out),
hangs each new flip-flop on the nearest leaf of its clock's tree, and
stitches the new flip-flops of each clock onto the end of the shortest chain
of that clock, before its output buffer. The cells and nets of 1.0 are then
marked dont_touch for a repair of the new nets, every placed 1.0 cell is
locked for legalization, and the wires of the nets whose pins changed are
destroyed and routed again incrementally.

=======================  ==================================================
item                     N2
=======================  ==================================================
cells added              150: 17 SDFHx1, 129 gates (34 NOR2, 30 AND2,
                         28 AO21, 15 INV, 7 AO22, 6 OR2, 4 AND3, 2 OR4,
                         OR5, AND4, AND5), 4 slew buffers from the repair
estimate of the change   17 flip-flops and 129 gates, about 250 nets
nets touched by the      248 (their wires destroyed and routed again)
script
``cells_moved``          0 (goal 0)
``cells_removed``        0 (goal 0)
``cells_resized``        0
``nets_rerouted``        275 (goal at most 375)
frozen items             ports, pins, pin order, outline, placement: 0
                         changes each
chains                   chain 4 (hclk) 326 to 335 flip-flops, chain 1
                         (core_clk) 629 to 637; longest 4.6% over the mean
clock leaves             the 9 hclk flip-flops on two leaves, 2.5 to 6.8 um
                         from their buffers; the 8 core copies on one leaf,
                         2.4 to 4.0 um
=======================  ==================================================

The router's first pass on the 248 nets left 46 violations, and its third
none. The router also changed the wires of 28 nets whose pins did not
change, which the next section lists. The stage runs in about 45 s on 8
threads.

Nets rerouted beyond the touched ones
-------------------------------------

``make eco-rerouted`` runs ``scripts/rerouted_nets.py`` on the final 1.0
DEF, the ECO's final DEF and the ECO's change report. The script compares
the routed wiring of every net in the NETS section (layers, points, vias and
patches, with SPECIALNETS left out), takes off the touched nets of the
change report, and prints for each net left its kind, its unit, its driver
and loads, and the distances from its changed wires to the touched nets'
wires and to the new cells. Distances are in plan view, from centre line to
centre line, on the same metal layer. The target first refuses a missing
DEF, a DEF without a NETS section and a change report without its touched
nets. The figures below come from the target at commit ``57c7548``, run on
copies of the ``layout`` and ``eco/layout`` folders of F19's build::

   make eco-rerouted LAYOUT=build/rel19/layout ECO_LAYOUT=build/rel19/eco/layout

The two DEFs are F19's (md5 ``bcf91205...`` and ``6ac96717...``), and they
are byte for byte the ``start.def`` and ``final.def`` that the frozen check
of F19 dumped. The list begins:

::

   nets whose wiring differs 276: 126 changed, 150 new, 0 removed
   new nets without wiring 1 eco_root_mask_copy_inverted_y
   nets with the same wiring written in another order 0
   touched nets 248: 150 new, 98 in the start DEF
   touched nets 248: wiring differs 248, same wiring 0, not in the final DEF 0
   extra nets 28

276 nets differ, and 28 of them are not touched. One touched net has no wire
at all: ``eco_root_mask_copy_inverted_y``, the output of the inverter
``eco_root_mask_copy_inverted``, which the ECO script adds but never
connects to a load. The 247 touched nets that have wires and the 28 extra
nets make the 275 of ``nets_rerouted``, so the sign-off appears to count
only nets that have wires in the final layout. The 27 that this record gave
before was 275 less 248.

All 28 are signal nets, one of them a branch of the scan-enable tree, and
none is a clock net. Eighteen belong to the configuration registers (most
of them ``cfg_zone_len`` and its next-state logic, which also feeds the
core's copies), four to the core's control and handshake, two to the peak
unit and four to the correlator. Each one's changed wires lie in gcells that
hold new wires of touched nets (all of their gcells for 21 of the 28), and
24 of them have a changed wire over a new cell.

====  ======================================================
nets  evidence, by the nearest touched wire on the same layer
====  ======================================================
10    old wire covered by a touched net's new wire (all on M2)
4     old wire closer than one track to a touched net's new
      wire (0.027 to 0.036 um, pitch 0.036 or 0.048 um)
1     new wire on a touched net's destroyed wire
1     new wire on another extra net's old wire
12    a track or more from every touched net's new wire
      (0.036 to 0.072 um)
====  ======================================================

The likely cause of all 28 is the router's repair, which rips up and routes
again the wires around a violation, neighbours included. The first pass's
46 violations held 10 shorts on M2, as many as the nets of the first row,
but the router keeps only its last pass's violations (``eco_drc.rpt`` is
empty), so no violation was traced to a net.

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - unit
     - connects
     - evidence
   * - ``_000001_``
     - signal
     - registers
     - QN of ``cfg_reps[0]`` to 7 gate inputs and the scan input of
       ``cfg_streams[0]``
     - old M4 wire 0.036 um from the new wire of ``_009397_`` (pitch
       0.048 um)
   * - ``_000022_``
     - signal
     - registers
     - QN of ``cfg_freq[14]`` to 3 gate inputs and the scan input of
       ``cfg_freq[7]``
     - old M3 wire 0.027 um from ``eco_root_mask_next_3_y``
   * - ``_000029_``
     - signal
     - registers
     - QN of ``cfg_zone_len[1]`` to 9 gate inputs and the scan input of
       ``cfg_th_det[6]``
     - 0.036 um from ``eco_core_root_mask_inverted_6`` on M2
   * - ``_000031_``
     - signal
     - registers
     - QN of ``cfg_zone_len[3]`` to 8 gate inputs and the scan input of
       ``cfg_zone_len[8]``
     - old M2 wire 0.027 um from ``net372``
   * - ``_000032_``
     - signal
     - registers
     - QN of ``cfg_zone_len[4]`` to its inverter and the buffer before the
       scan input of ``taken_mask``
     - 0.036 um from ``eco_core_root_mask_next_6_y`` on M2
   * - ``_000034_``
     - signal
     - registers
     - QN of ``cfg_zone_len[6]`` to 6 gate inputs and the scan input of
       ``cfg_zone_len[4]``
     - old M2 wire under ``eco_core_root_mask_inverted_6``
   * - ``_000035_``
     - signal
     - registers
     - QN of ``cfg_zone_len[7]`` to 4 gate inputs and the scan input of
       ``sample_running_sync.stage2``
     - 0.072 um from ``eco_core_root_mask_next_7_y`` on M3
   * - ``_000036_``
     - signal
     - registers
     - QN of ``cfg_zone_len[8]`` to 4 gate inputs and the scan input of
       ``cfg_th_det[4]``
     - 0.072 um from ``_009420_`` on M3
   * - ``_000242_``
     - signal
     - registers
     - QN of ``cfg_groups[0]`` to 2 gate inputs and the scan input of
       ``cfg_zones[4]``
     - 0.048 um from ``eco_index_writable_y`` on M5, 0.213 um from the new
       cell ``eco_write_ready``
   * - ``_009096_``
     - signal
     - core.control
     - QN of ``roots[1]`` to 3 gate inputs and the scan input of
       ``det_floor[15]``
     - old M2 wire under ``_000747_``
   * - ``_009982_``
     - signal
     - core.correlator, energy buffer 0
     - ``rd_out[0]`` of bank 0 to one gate before ``read_data[0]``
     - old M2 wire under ``eco_core_root_mask_inverted_3``
   * - ``_020595_``
     - signal
     - registers
     - inverted ``cfg_zone_len[4]`` to 12 gate inputs, the next states of
       ``cfg_zone_len[4]`` and of the core's copy among them
     - 0.036 um from ``_009420_`` on M3
   * - ``_020625_``
     - signal
     - registers
     - an inverter to the next states of ``cfg_th_det[9]`` and of the
       core's copy
     - old M2 wire under ``eco_core_root_mask_next_0_y``
   * - ``_020753_``
     - signal
     - registers
     - an inverter to the next states of ``cfg_cp_len[1]`` and of the
       core's copy
     - 0.048 um from ``eco_root_mask_inverted_7`` on M4
   * - ``_021588_``
     - signal
     - registers
     - an inverter to 13 gate inputs of the zone-length logic, the next
       state of ``cfg_zone_len[0]`` among them
     - old M2 wire under ``eco_core_root_mask_keep_2_y``
   * - ``_021599_``
     - signal
     - core.correlator, replica store
     - ``wd_in[49]`` of both replica memories and the next states of
       ``root_data_high[17]`` and ``root_held_high[17]``
     - new M4 wire on the destroyed wire of ``net3613``, 0.468 um from the
       new cell ``eco_hrdata_9``
   * - ``_033885_``
     - signal
     - core.correlator, sequencer
     - an inverter to one gate, two gates from the sequencer's registers
     - 0.057 um from ``eco_root_mask_keep_0_y`` on M3, 1.528 um from the
       new cell ``eco_root_mask_keep_1``
   * - ``_034590_``
     - signal
     - core.control
     - the AND3 of the run start to an inverter and two repair buffers,
       which load 22 of the core's copies of ``th_det`` and ``th_noise``
     - 0.036 um from ``clknet_leaf_31_core_clk`` on M2
   * - ``_034702_``
     - signal
     - registers
     - an AO32 to 3 gates of the zone-length logic
     - old M2 wire under ``eco_core_root_mask_keep_3_y``
   * - ``_036967_``
     - signal
     - core.control
     - an OR2 to 5 gate inputs of the control and peak logic
     - old M2 wire under ``eco_core_root_mask_inverted_2``
   * - ``_043814_``
     - signal
     - registers
     - an OA222 to the read-data gate before ``eco_hrdata_3``
     - 0.036 um from ``_009110_`` on M3
   * - ``_047080_``
     - signal
     - core.handshake, core.control
     - an inverter to 6 gates before ``enable_sync.stage1``,
       ``enable_previous`` and the handshake registers
     - old M2 wire under ``net372``
   * - ``_050129_``
     - signal
     - core.peak
     - an AND4 to the gate before ``multiply_step[1]``
     - old M2 wire under ``_000746_``
   * - ``_059281_``
     - signal
     - lane 0
     - an XNOR2 to D of ``product_qq[8]``
     - old M3 stub 0.030 um from ``eco_core_root_mask_inverted_6``; its M4
       detour of 1.0 became one M2 wire, 8.451 um from the nearest new cell
   * - ``net626``
     - signal
     - registers
     - a repair inverter of ``cfg_zone_len[7]`` to 7 gate inputs
     - new M3 wire on the old wire of ``_000035_``, old wire 0.036 um from
       ``clknet_leaf_31_core_clk``
   * - ``net627``
     - signal
     - registers
     - a repair inverter of ``cfg_zone_len[8]`` to 4 gates, its next state
       among them
     - 0.036 um from ``eco_core_root_mask_inverted_6`` on M2
   * - ``net658``
     - signal
     - registers
     - a repair inverter of ``cfg_zones[0]`` to 14 gates, the next states
       of ``cfg_zones[0]`` and of the core's copy among them
     - 0.036 um from ``eco_core_root_mask_inverted_4`` on M3
   * - ``net96``
     - signal (scan enable)
     - core.peak
     - a scan-enable buffer to 18 SE pins, 14 of them in the peak unit
     - old M2 wire under ``eco_root_select_0_2_y``

Timing before and after
-----------------------

Sign-off figures of F17 (1.0) and N2 (the ECO), each from the whole run's
own extraction:

======================  ==============  ==============
figure                  1.0 (F17)       1.1 (N2)
======================  ==============  ==============
func setup, SS          +36.1 ps        +31.5 ps
func hold, FF           +9.3 ps         +9.3 ps
shift setup, SS         +4,971.6 ps     +4,970.9 ps
shift hold, FF          +9.3 ps         +9.3 ps
power                   122.8 mW        122.8 mW
cell area               8,913.8 um2     8,931.3 um2
wire length             321,379 um      323,530 um
======================  ==============  ==============

The worst setup path is now the peak unit's detection rule, from a digit of
the threshold register through the 30-level comparison to ``detect``, which
the new AND gate lengthens by 28 ps. In 1.0 that path had 67.8 ps of slack
and a lane's product register was the worst. The hold figure is the same
scan path between two lanes as in 1.0.

Sign-off
--------

N1 was a whole sign-off of the ECO level on the first clean ECO layout, with
the RTL patch alone, before the model and testbench patches. N2 is the
whole sign-off with ``--record`` on the same layout (commit ``464c79a`` and
the testbench patch of ``2878934``), which wrote the ECO level's rows of
``runs/signoff.csv``. It ran from 17:14 to 18:08 with 8 jobs, 3,211 s:

::

   PASS  frozen       5 of 5 items passed, 230 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  bench        17 of 17 items passed, 1110 s
   PASS  coverage     3 of 3 items passed, 1678 s
   PASS  rtl          7 of 7 items passed, 1865 s
   PASS  equiv        6 of 6 items passed, 2366 s
   PASS  ir           2 of 2 items passed, 2419 s
   PASS  gatesim      24 of 24 items passed, 2704 s
   PASS  drc          3 of 3 items passed, 2773 s
   PASS  mutants      2 of 2 items passed, 3211 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS prach_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage is 99.64% of lines (1,369 of 1,374) and 99.35% of branches (770
of 775), and the mutants 27 of 30 and 20 of 20, with the three survivors of
1.0 (2, 20 and 22). No mutant of N2 was drawn in the new logic. IR drop is
1.40% on VDD and 1.31% on VSS at 122.8 mW, clock skew 32.4 ps and port skew
19.0 ps, as in 1.0. The release run F19 rebuilt this layout byte for byte
and gave the same figures at this level with the release bars
(``runs/release_19.rst``).

What failed first
-----------------

* The first stage marked every 1.0 net dont_touch before the edits, and the
  first connection to such a net stopped it, since a dont_touch net takes
  no new pin. The marks now follow the edits and cover only the repair.
* Registers were not found, because the database keeps bus bits escaped
  (``taken_index\[0\]``). Names are escaped before the query.
* Each new gate's output net had its cell's name, which the netlist reader
  of the sign-off refuses (a signal and a cell of one name). Output nets now
  end in ``_y``.
* The frozen check could not read the 1.0 database (a newer schema than its
  own reader), so ``[frozen]`` starts from the 1.0 DEF.
* A first exception for the fillers matched no change and failed. Fillers
  are not counted, and the exception was removed.
* The lock around legalization set the 22 macros from FIXED to PLACED. Only
  placed cells are locked now, and the macros keep their status.
* ``equiv`` left 130 of 9,760 registers undecided, all product registers of
  the lanes: the patched synthesis maps the multipliers in another structure
  than the 1.0 netlist that the layout keeps. With ``patience = 4`` every
  register was proved (1,789 s). The own check ``eco-equivalence`` also
  proves the routed ECO netlist equal to the patched RTL in 86 s, after it
  refuses the 1.0 netlist against the same RTL as not equivalent.
* On N1 the 1.0 testbench failed ``refused_config``, which read 0x040 as an
  unmapped address, so bench, coverage, gate simulation and mutants failed
  on that run; the record check failed because the level had no record
  yet. The testbench patch moves that read to 0x044, as the design review's
  M1 says, and N2 passed every check.

Unchecked
---------

The early sign-off of the ECO level in CI runs on the patched synthesized
netlist, whose chains are not stitched yet, and fails the two test-port
false paths as matching no path, which that mode is said not to judge; the
row stands in ``signoff/pending``, and the whole run judges them on the
routed layout (exceptions passed in N1 and N2). The testbench's 12 runs
took 48.7 s together on the RTL in N2, against the 40 s that the sign-off
asks, which lengthens the gate simulation and the mutants.

Which violation of the router's first pass moved each of the 28 extra nets
was not determined, and the 12 nets that lie a track or more from every
touched wire show no conflict that a centre-line distance can show (via
enclosures and end-of-line rules were not measured). The sign-off's rule
for ``nets_rerouted`` was not read, so the match of its 275 with the 247
wired touched nets and the 28 extra nets rests on the count alone. The
inverter ``eco_root_mask_copy_inverted`` drives nothing. It is one of the
150 added cells, changes no function and stays in the released layout.
