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
none. The router also changed the wires of 27 nets whose pins did not
change, so the sign-off counts 275 rerouted nets (which nets these are was
not listed). The stage runs in about 45 s on 8 threads.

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
