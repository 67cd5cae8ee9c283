Alunite-PRACH interface
=======================

The block ``prach`` has three asynchronous clock domains and four interfaces:
the sample inputs, AHB-Lite, the report link and the test ports. Timing of
each interface counts from the mean clock arrival at the registers. Every
input is driven by a BUFx4_ASAP7_75t_L and every output drives 5 fF.

Ports
-----

=================  =====  ====  ==========  ===========================================
port               dir    bits  clock       function
=================  =====  ====  ==========  ===========================================
core_clk           in     1                 core clock, 1.0 GHz
core_rst_n         in     1     async       core reset, active low
sample_clk         in     1                 sample clock, 122.88 MHz
sample_rst_n       in     1     async       sample reset, active low
hclk               in     1                 fabric clock, 400 MHz
hresetn            in     1     async       fabric reset, active low
smp_tvalid         in     4     sample_clk  stream s valid at bit s
smp_tdata          in     128   sample_clk  stream s at bits 32s+31:32s, I in the
                                            upper 16 bits, Q in the lower
smp_tuser          in     4     sample_clk  first sample of an occasion
smp_tready         out    4     sample_clk  high when the sample domain and the
                                            FIFO write sides are out of reset
hsel               in     1     hclk        slave select
haddr              in     12    hclk        byte address
htrans             in     2     hclk        IDLE, BUSY, NONSEQ, SEQ
hwrite             in     1     hclk        write
hsize              in     3     hclk        transfer size, only 3'b010 accepted
hwdata             in     32    hclk        write data
hready             in     1     hclk        bus ready
hrdata             out    32    hclk        read data
hreadyout          out    1     hclk        slave ready
hresp              out    1     hclk        ERROR when high
rpt_valid          out    1     core_clk    report valid
rpt_ready          in     1     core_clk    report ready
rpt_data           out    64    core_clk    report record
scan_en            in     1     test        scan shift enable, also ICG test enable
test_mode          in     1     test        reset bypass for test
scan_in            in     16    test        scan chain inputs
scan_out           out    16    test        scan chain outputs
=================  =====  ====  ==========  ===========================================

=============  ===========  ===========  ====================================
interface      edge         input delay  output delay
=============  ===========  ===========  ====================================
samples        west         4.0 ns       4.0 ns
AHB-Lite       north        1.1 ns       1.1 ns
report         east         0.45 ns      0.45 ns
test           south        2.0 ns       2.0 ns (shift mode only)
=============  ===========  ===========  ====================================

``core_clk`` and ``core_rst_n`` are on the south edge, and the other clocks and
resets are on the edge of their interface.

Sample inputs
-------------

Each stream is an AXI4-Stream slave. A sample is accepted at a rising edge of
``sample_clk`` when ``smp_tvalid[s]`` and ``smp_tready[s]`` are high.
``smp_tready`` is high in all four streams alike whenever the sample domain and
the FIFO write sides are out of reset. It falls at the second or third edge
after ``sample_rst_n`` or ``core_rst_n`` falls, when the logic behind it enters
reset, and rises when both are released, so the source waits only in reset.
``smp_tuser[s]`` marks the first sample of an occasion (the first sample of its cyclic prefix).
Samples accepted while the block is not running, or on a stream whose
STREAMS bit is clear, are discarded.

Report link
-----------

A record is transferred at a rising edge of ``core_clk`` when ``rpt_valid``
and ``rpt_ready`` are high. ``rpt_valid`` and ``rpt_data`` come straight from
flip-flops, and ``rpt_ready`` goes straight into flip-flops. ``rpt_valid``
stays high and ``rpt_data`` stable until the transfer.

Detection record:

=====  =================================================================
bits   field
=====  =================================================================
63:62  ``2'b01``
61:56  preamble index, ``root * ZONES + zone``
55:48  timing advance, the peak's offset ``j`` in its zone
47:40  occasion number
39:34  0
33:0   peak energy ``zmax``
=====  =================================================================

End-of-occasion record:

=====  =================================================================
bits   field
=====  =================================================================
63:62  ``2'b10``
61:56  0
55:48  occasions dropped or aborted between the previous reported
       occasion and this one, in the order of their start flags,
       saturating at 255
47:40  occasion number
39:32  number of detection records of this occasion that were sent
31:0   0
=====  =================================================================

Zone ``v`` of a root holds the root's preamble ``v``, which TS 38.211,
section 6.3.3.1, builds as the root advanced by ``v * N_CS`` of its 139
samples. The zone covers the lags ``(B_v + j) mod 256`` for
``j = 0 .. ZONE_LEN-1``, with ``B_v = 3 - floor((256 * v * N_CS + 39) / 139)``,
ZONE_LEN set to ``N_CS * 256 / 139`` rounded up, and ``ZONES * ZONE_LEN`` at
most 256. The zones and the timing advance count from the input sample that
carried ``smp_tuser``. A preamble ``v`` that arrives ``d`` decimated samples
(16 input samples each) after that sample, for ``d`` from 0 to
``N_CS * 256 / 139``, is reported with the preamble index
``root * ZONES + v`` and the timing advance ``j = d``, rounded to the nearer
sample. Because ZONE_LEN is rounded up, the last lag of zone ``v`` can be
the first of zone ``v - 1``. A peak on that lag is reported by both zones, as
preamble ``v`` with timing advance ``ZONE_LEN - 1`` and as preamble ``v - 1``
with timing advance 0, and a longer ZONE_LEN makes the zones share more lags.
Lags outside every zone, such as 35 to 39 with eight zones at N_CS 17, are
not searched. The zone's peak is its largest energy, at the lowest ``j``
that holds it.

Detection records leave in root order and zone order, and each occasion ends
with exactly one end-of-occasion record. Occasions are reported in the order
in which they started. The occasion number counts start flags modulo 256
from the core reset, those of dropped and aborted occasions included, and
every record carries the number of its own occasion. The first start flag
after a core reset takes number 0. A dropped or aborted
occasion leaves a gap in the numbers, and the drop count of the next
end-of-occasion record equals that gap while it is below 256.

Registers
---------

Byte addresses on AHB-Lite. All registers are 32 bits wide and accessed as
words. Unused bits read 0 and are ignored on write.

=======  ============  ======  ==========  ===========================================
address  name          access  reset       fields
=======  ============  ======  ==========  ===========================================
0x000    CTRL          RW      0           0: ENABLE
0x004    STATUS        RO      see below   0: CORE_RUNNING, 1: SAMPLE_RUNNING,
                                           2: CORE_READY, 3: SAMPLE_READY
0x008    OCCASION      RW      0x00000816  2:0 REPS (1 to 6), 6:4 GROUPS (1 to 7),
                                           11:8 ROOTS (1 to 8), 23:16 CP_LEN
0x00C    STREAMS       RW      0xF         3:0 stream mask
0x010    FREQ          RW      0           15:0 NCO frequency word
0x014    SCALE         RW      0           3:0 sample shift (0 to 8)
0x018    ZONE          RW      0x11080020  8:0 ZONE_LEN (4 to 256), 22:16 ZONES
                                           (1 to 64), 31:24 N_CS (0 to 139,
                                           with ``256 * N_CS`` at most
                                           ``139 * ZONE_LEN``)
0x01C    TH_NOISE      RW      0x0200      15:0 noise factor, 8 fraction bits
0x020    TH_DET        RW      0x0A00      15:0 detection factor, 8 fraction bits
0x024    DET_FLOOR     RW      1           31:0 detection floor (at least 1)
0x028    ROOT_ADDR     RW      0           8:6 root, 5:0 word; a ROOT_DATA_HI
                                           write leaves it unchanged
0x02C    ROOT_DATA_LO  RW      0           31:0 replica samples 0 and 1 of the word
0x030    ROOT_DATA_HI  RW      0           31:0 replica samples 2 and 3; a write
                                           loads the word into the replica store
0x034    OCCASIONS     RO      0           31:0 end-of-occasion records pushed
                                           into the report buffer
0x038    DROPPED       RO      0           31:0 occasions dropped or aborted
0x03C    LANES         RO      LANES       7:0 number of correlator lanes
0x040    ROOT_MASK     RW      0           7:0 bit r mutes root r (release 1.1)
=======  ============  ======  ==========  ===========================================

STATUS reflects the domains as seen in the hclk domain through two-flip-flop
synchronizers. CORE_READY and SAMPLE_READY are high when that domain's reset,
synchronized into hclk, is released. After a fabric reset CORE_RUNNING and
SAMPLE_RUNNING read 1 until the domains' true states have passed the
synchronizers, and SAMPLE_RUNNING also until the fabric reset has reached the
sample domain and left it, up to about 45 ns after ``hresetn`` rises.
OCCASIONS and DROPPED are copies that are
renewed continuously by a handshake with the core and may be a few cycles old.
Both are cleared by a core reset. The core's holding registers of the
handshake have no reset, so a read in the first hclk cycles after
``core_rst_n`` falls can return the counts from before the reset.

Configuration registers are OCCASION, STREAMS, FREQ, SCALE, ZONE, TH_NOISE,
TH_DET, DET_FLOOR and ROOT_MASK. ROOT_ADDR and ROOT_DATA_LO can be written at
any time. Every address above 0x040, and every address of the 12-bit range
that is not a multiple of 4, is unmapped.

ROOT_MASK mutes the detection records of chosen roots while every other root
keeps its preamble indices. All eight bits are stored as written, and bits of
roots at or above ROOTS have no effect. The core copies the mask when a run
starts, so every occasion of a run uses the mask that was set before it. A
muted root's zones push no detection record, and the end-of-occasion record
counts only the records that were sent. OCCASIONS, DROPPED, occasion numbers
and drop counts follow their usual rules.

With ROOT_MASK = 0 the block is cycle- and bit-exact to release 1.0 at every
port, except for transfers to 0x040, which release 1.0 answers as unmapped.
With the report link always ready, a masked run sends exactly the unmasked
run's records less those of the muted roots, on the same edges. Under
back-pressure a muted zone does not wait for room, so the peak unit can finish
an occasion and free its energy buffer earlier than without the mask, and
later drops, drop counts, OCCASIONS and DROPPED can differ from an unmasked
run.

Responses
~~~~~~~~~

=============================  ============  ================================
transfer                       wait states   response
=============================  ============  ================================
read, mapped                   0             OKAY
write, accepted                1             OKAY
write, refused                 1             ERROR (2 cycles after the
                                             wait state)
ROOT_DATA_HI write             until the     OKAY or ERROR
                               core answers
unmapped, not 32-bit, write    0             ERROR (2 cycles)
to a read-only register
any, taken while the fabric    until the     then as above, unless it ends
reset is still synchronizing   reset ends    before the registers enter
                                             reset, as a read taken in the
                                             cycle in which a short pulse
                                             ends does. It then returns
                                             their values from before the
                                             reset
=============================  ============  ================================

Requests that meet
------------------

==============================================  ===============================
case                                            outcome
==============================================  ===============================
configuration write (ROOT_MASK included)        ERROR, nothing changes
while ENABLE is 1 or a RUNNING bit is seen
high
ENABLE = 1 while a RUNNING bit is still seen    ERROR, ENABLE stays 0
high after ENABLE = 0
ENABLE = 1 with an inadmissible configuration   ERROR, ENABLE stays 0
ENABLE = 0 during an occasion                   OKAY; the occasion in progress
                                                is finished and reported, then
                                                the core and the sample domain
                                                stop, in that order. If the
                                                occasion's samples stop, it
                                                finishes when they resume;
                                                until then both RUNNING bits
                                                read 1 and configuration
                                                writes are refused. A sample
                                                reset aborts and counts it,
                                                and a core reset clears it
configuration write, or ENABLE = 1 while        ERROR; a later one is judged
ENABLE is 0, with its wait-state cycle at       on the RUNNING bits, which by
most 16 hclk cycles after that of the last      then show every domain that saw
accepted CTRL write                             an ENABLE pulse as running
root write while the core is running or         ERROR, replica store unchanged
ENABLE is seen high in the core
hresetn during a root write                     the transfer ends when the
                                                registers enter reset; the
                                                word may or may not reach the
                                                replica store, and no other
                                                word changes
root write while the core is in reset, or a     ERROR; the interrupted word
core reset during a root write                  may or may not reach the
                                                replica store, and no other
                                                word changes
two root writes back to back                    the second waits until the
                                                first handshake has returned
                                                to idle
report link held (``rpt_ready`` low)            the peak unit stops at the next
                                                record; occasions that then
                                                find no free energy buffer are
                                                dropped, their numbers are
                                                skipped, and they are counted
                                                in the end-of-occasion record
                                                of the next reported occasion
new occasion with no free energy buffer or      dropped and counted
no free sample-store bank
later group of an occasion with no free bank    occasion aborted and counted
sample-store bank                               written only by the combiner
                                                and read only by the
                                                correlator; a bank is never
                                                both, by the ownership sequence
energy buffer                                   accumulated by one occasion's
                                                jobs, then read only by the
                                                peak unit
sample_rst_n during traffic                     ``smp_tready`` falls within
                                                three edges, the FIFOs empty, the
                                                occasion being combined is
                                                aborted and counted
core_rst_n during traffic                       ``smp_tready`` falls within
                                                three edges; all core state and the
                                                report buffer are cleared
                                                without a record; CORE_READY
                                                reads 0
hresetn during traffic                          registers return to defaults;
                                                the core finishes its occasion
                                                and stops; both RUNNING bits
                                                read 1 until then, so
                                                configuration writes and
                                                ENABLE = 1 are refused
hresetn during traffic with ROOT_MASK set       ROOT_MASK reads 0; the running
                                                occasion keeps the mask of its
                                                run; the next run takes the
                                                register's value
core_rst_n or sample_rst_n with ROOT_MASK set   ROOT_MASK unchanged; the core
                                                copies it again at its next
                                                start
muted root while the report link is held        its zones retire without
                                                waiting for room
first sample after sample_rst_n ends            accepted at the first edge at
                                                which ``smp_tready`` is high,
                                                discarded until the domain has
                                                restarted
first AHB transfer after hresetn ends           waits until the registers are
                                                out of reset, unless it ends
                                                before they enter reset, as a
                                                read taken in the cycle in
                                                which a short pulse ends does.
                                                It then returns their values
                                                from before the reset
first report after core_rst_n ends              only after a new occasion
==============================================  ===============================
