Energy buffers on eight banks (F17)
===================================

The plan held each energy buffer in one fakeram7_2048x39. The memory release
withdraws that shape, so each buffer is built from eight fakeram7_256x34
banks at the old latency: the banks are read at edge t, the bank is
selected from the root of the read by three levels of 2:1 multiplexers
(``prach_energy_buffer.sv``), and the result is registered at edge t+1, as
the 2048-word memory would give it. The reference model keeps the 2048-word
memory. All figures below come from the closure run F17 (commit
``df82066``), whose whole sign-off passed.

Withdrawn shape
---------------

The kit setup step (``scripts/kit_memories.py``) drops the shape from the
kit's list of memories and changes nothing else. Its log in F17:

::

   kit_memories: dropped fakeram7_2048x39 from the kit's list, since the memory release withdraws it
   kit_memories: 17 memories left in the kit's list: fakeram7_128x64 fakeram7_256x256 ...

The own check first refuses a copy of the synthesized netlist with one
instance of the shape added, then passes both netlists:

::

   FAIL build/layout/withdrawn_fault.v: 1 instances of fakeram7_2048x39, named on 1 lines
   check-withdrawn: the planted instance was refused
   PASS build/synth/prach.v: no fakeram7_2048x39 in 1 modules
   PASS build/layout/final.v: no fakeram7_2048x39 in 1 modules

Placement of the banks
----------------------

Each buffer's eight banks stand in one row, buffer A along the top of the
core (y = 103.68 um) and buffer B along the bottom (y = 4.32 um). In each
row the banks span x = 106.70 to 213.59 um, 106.9 um in all, in four pairs
whose pin edges face each other across an 8.03 um channel. The
multiplexers and the read register are placed in the channels and beside the
row, so no wire on the two read paths below adds more than 5.7 ps.

Timing at the old latency
-------------------------

``make energy-paths`` times each buffer on the final netlist with the
parasitics that the whole sign-off of F17 extracted, and with the func
constraints. Sign-off's own slack check passed every path at every corner
(worst setup +36.1 ps at SS, worst hold +9.3 ps at FF). The worst read path
at SS, ``func``, of buffer A, in ps:

======================================================  =======  =======
step                                                    delay    arrival
======================================================  =======  =======
clock to the bank (tree and memory clock buffer)        258.8    258.8
bank access, clk to ``rd_out[9]``, typical view with    251.8    510.6
the 10% late derate (228.9 without it)
wire                                                    2.0      512.6
AO332x1                                                 77.8     590.4
wire                                                    1.1      591.6
OR3x1                                                   77.8     669.3
wire                                                    2.0      671.3
AO32x1                                                  57.8     729.1
wire to the read register's D                           0.2      729.3
required: edge at 1000 plus clock arrival 170.5, less   1124.9
30.0 of uncertainty and 22.7 of setup, plus 7.1 of
pessimism removed
slack                                                   395.5
======================================================  =======  =======

Synthesis built the three levels of 2:1 multiplexers and the read
register's load enable as three cells on this path (AO332x1, OR3x1,
AO32x1), with the bank select decoded from the registered root. The bank is clocked 88 ps after the read register, which
the path carries in its launch.

====================================================  ========  ========
path, SS ``func`` setup and FF hold                   buffer A  buffer B
====================================================  ========  ========
bank read data to the read register, setup            +395.5    +312.7
read register, add, saturation to the bank write      +148.3    +132.5
data, setup
into the bank inputs (address), hold at FF            +42.0     +26.9
====================================================  ========  ========

Buffer B's read path has one rebuffer (BUFx2) after the OR3, which adds
68.9 ps. The read-add-write path runs from the read register through the
34-bit saturating adder into ``wd_in`` of the banks, the loop that closes on
a single word. The bank's hold requirement of 57.8 ps at its address
pins is met by hold buffers.

Cycle- and bit-exact behaviour
------------------------------

The bench compares every output of the block with the reference model
cycle by cycle. In F17 every run passed on the RTL (``bench``, 17 of 17
items) and on the synthesized and the final netlist, from three random
starts and from all ones (``gatesim``, 24 of 24 items): ``workload``,
``group_sizes``, ``refused_config``, ``silence``, ``multi_preamble``,
``enable_toggle``, ``reset_sample``, ``reset_core``, ``reset_fabric``,
``backpressure``, ``overrun`` and ``sample_phase``.

Not checked
-----------

* The banks' views are typical only, so every figure above that includes a
  bank is an estimate.
