Alunite-PRACH specification
===========================

Alunite-PRACH detects NR short-format PRACH preambles (139-long Zadoff-Chu
roots, 30 kHz subcarrier spacing) on four receive streams. Samples arrive on
four AXI4-Stream inputs at 122.88 Msps, are shifted in frequency, decimated by
16 to 256 samples per symbol, and combined coherently over the repetitions of
a group. Twelve correlator lanes correlate the combined samples against up to
eight root replicas in the time domain, an energy unit accumulates the squared
correlations non-coherently across streams and groups, and a peak unit applies
the noise-floor rule and reports detections on a 64-bit valid/ready link.
Configuration, thresholds and the replicas are written over AHB-Lite.

The block is one flat ASAP7 layout with 22 SRAM macros, closed at 1.0 GHz at
the SS corner (0.63 V, 100 C). This document is the reference for the RTL, the
reference model and the testbench. Port and register tables are in the
interface description, and the layout targets are in the floorplan section
below.

Conventions
-----------

Each clock domain is described by its rising edges. A register "loaded at edge
t" holds its new value in cycle t, the interval from edge t to edge t+1. A
condition "in cycle t" is evaluated on register contents of cycle t and acts at
edge t+1. An SRAM samples its address, enables and write data at an edge and
presents read data in the cycle that follows it.

All arithmetic is two's complement. ``x >>> n`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat_w(x)`` clamps ``x`` to the range of a
signed w-bit value, and ``usat_w(x)`` to that of an unsigned one.

Parameters and derived sizes
----------------------------

``LANES`` is the only parameter of the top. The first synthesis gave 58,551
cells at 16 lanes, with about 1,150 cells per lane, against the plan's
estimate of about 50,000 cells. LANES was therefore set to 12, the lowest
accepted value and the one nearest to the estimate. It is not overridden by
the testbench.

The planned size is now the count measured at LANES = 12: 54,795 cells in the
synthesized netlist of sign-off run F15. The design was neither padded nor cut
to reach it. The specification's limit of 100,000 cells is a ceiling at twice
the estimate, set so because synthesis settings alone move the count by about
half, and sign-off holds the synthesized count to 1.5 times that ceiling.

==================  ====================================  ==================
name                value                                 at LANES = 12
==================  ====================================  ==================
``LANES``           12 to 16                              12
``PASSES``          ceil(256 / LANES)                     22
``PASS_CYCLES``     256 + LANES                           268
==================  ====================================  ==================

Clocks, resets and modes
------------------------

===========  ==========  ============  ============  ======================
clock        func        shift         reset         domain
===========  ==========  ============  ============  ======================
core_clk     1.000 ns    10 ns         core_rst_n    combiner, correlator,
                                                     energy, peak, report,
                                                     all macros
sample_clk   8.138 ns    10 ns         sample_rst_n  sample input, front
                                                     ends, FIFO write side
hclk         2.500 ns    10 ns         hresetn       AHB-Lite and registers
===========  ==========  ============  ============  ======================

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period (30, 244.14 and 75 ps in ``func``, 300 ps in ``shift``) and hold
uncertainty is 8 ps at every corner.

Every reset pin is active low and enters each domain that uses it through its
own reset synchronizer, clocked by the receiving domain. Two flip-flops with
asynchronous assertion and synchronous release catch the pin, so that a pulse
shorter than a clock period still resets the domain. Two further flip-flops
without a reset follow them and give the synchronized reset, which asserts at
the second or third edge after the pin falls and releases at the fourth edge
after the pin rises. Every synchronous reset and every port's ready signal in
the domain comes from it. A fifth flip-flop, ``settled``, without a reset,
loads the AND of the second stage and the first logic stage, so it is high
exactly when both logic stages are. Its inverse, ``busy``, is used by the
reset holds alone.

The synchronized reset changes only at a clock edge and its paths are timed
like any other. An assertion therefore never reaches some register inputs of a
macro's address and enables before an edge and others after it, and a port
closes at exactly the edge at which the logic behind it enters reset. The
report port is the exception: ``rpt_valid`` comes from the report buffer's
flip-flops and falls one core edge after the synchronized core reset asserts,
so a record can still be transferred at that edge. In
``test_mode`` the synchronizer is bypassed and the pin drives the synchronized
reset directly, and ``busy`` is the inverted pin. The two asynchronous
flip-flops per synchronizer are the only flip-flops with an asynchronous reset
and the only ones outside the scan chains. The first reaches only the second,
and the second only the first logic stage and ``settled``. All other
flip-flops have a synchronous reset or none.

Nine reset synchronizers exist. They are named here by the reset and the
receiving domain.

=========  ==============  ===========================================
name       pin, domain     resets
=========  ==============  ===========================================
``RS_S``   sample_rst_n,   sample logic, front ends, sample side of
           sample_clk      every crossing, ``smp_tready``
``RS_C``   core_rst_n,     FIFO write side, sample side of the
           sample_clk      core-running synchronizer, ``smp_tready``
``RS_H``   hresetn,        sample side of the ENABLE synchronizer
           sample_clk
``RC_C``   core_rst_n,     core logic, core side of every crossing
           core_clk        except the counter crossing's holding
                           registers, which have no reset
``RC_S``   sample_rst_n,   FIFO read side, abort of the occasion being
           core_clk        combined
``RC_H``   hresetn,        core side of the ENABLE, root-load and
           core_clk        counter crossings
``RH_H``   hresetn, hclk   registers, the AHB data-phase logic, and the
                           RUNNING synchronizers (to 1, SAMPLE_RUNNING's
                           extended by ``HH_S``)
``RH_C``   core_rst_n,     h side of the root-load and counter
           hclk            crossings, CORE_READY
``RH_S``   sample_rst_n,   SAMPLE_READY
           hclk
=========  ==============  ===========================================

Every crossing is reset as a whole: either of its two resets clears both of its
halves. The RUNNING synchronizers in the hclk domain are the exception. ``RH_H``
sets them to 1 and no other reset touches them, so after a fabric reset the
block reads as running until the true states have passed the synchronizers.

The two halves of a crossing are reset by synchronizers of different domains.
After a pin falls, the synchronizer of the faster domain asserts first, and
after a pulse shorter than the slower domain's assertion time it can also
release before the slower one has asserted. The half in the faster domain
would then act on the other half's state from before the reset. A reset hold
prevents this. It keeps the faster half in reset until the slower domain's
synchronizer of the same pin has been seen busy and then settled, so that the
faster half always leaves reset last.

==========  ==========  ========  =============================================
hold        own reset   watches   keeps in reset
==========  ==========  ========  =============================================
``HC_S``    ``RC_S``    ``RS_S``  FIFO read sides
``HC_C``    ``RC_C``    ``RS_C``  FIFO read sides
``HC_H``    ``RC_H``    ``RH_H``  core side of the ENABLE, root-load and
                                  counter crossings
``HC_F``    ``RC_C``    ``RH_C``  core side of the root-load and counter
                                  crossings
``HH_S``    ``RH_H``    ``RS_H``  SAMPLE_RUNNING synchronizer, at 1
==========  ==========  ========  =============================================

A hold is clocked by the domain of its own reset. The ``busy`` output of the
watched synchronizer is synchronized by two flip-flops without a reset into
``seen``. Two flip-flops without a reset, ``waiting`` and ``armed``, are
loaded at every edge as follows:

* after a cycle in which the own reset is asserted, ``waiting`` is set and
  ``armed`` takes ``seen``;
* otherwise, after a cycle in which ``waiting`` and ``armed`` are set and
  ``seen`` is low, both are cleared;
* otherwise, after a cycle in which ``waiting`` and ``seen`` are set,
  ``armed`` is set.

The half is in reset in every cycle in which its own reset or ``waiting`` is
high. A long reset therefore releases the faster half at the third of its
edges after the slower domain's synchronized reset releases, and a short pulse
does the same, however short. A second pulse that clears the slower
synchronizer's second stage before the edge at which its synchronized reset
releases keeps ``busy`` high through both pulses, even where that reset
releases for one cycle between its two assertions. The faster half stays in
reset through both and leaves reset after the slower half has left the reset
of the second. A later second pulse finds the slower half out of reset, and
the hold treats it as a pulse of its own. In ``func`` the hclk domain is
faster than the sample domain, and the core domain faster than both. In ``shift`` the synchronizers
are bypassed, and the holds release at the third edge after the pin rises.

Modes. ``func`` has ``scan_en = 0`` and ``test_mode = 0``. ``shift`` has
``scan_en = 1`` and ``test_mode = 1`` with every clock at 100 MHz. The test
ports are timed in ``shift`` only, with 2.0 ns of input delay and 2.0 ns of
output delay against the port's clock domain.

Data flow
---------

Each stream has its own front end in the sample domain. The decimated samples
cross into the core domain through one asynchronous FIFO per stream. The
combiner adds the repetitions of a group into one of two sample-store banks.
When a group is complete its bank is handed to the correlator, which runs it
against every configured root. The energy unit squares each correlation and
accumulates it into one of two energy buffers, across the streams and across
the groups of one occasion (non-coherent accumulation, as in the
sample-decimation thesis, section 2.9.1, and the robust-receiver paper,
section III). When the last group of an occasion has been accumulated, the
peak unit takes the buffer, forms each root's mean and noise floor, finds the
peak of every cyclic-shift zone and sends the reports.

Sample domain
-------------

Sample port
~~~~~~~~~~~

``smp_tready[s]`` is high exactly when ``RS_S`` and ``RS_C`` are both
released, for all four streams alike. It therefore falls when the sample logic
or the FIFO write sides enter reset and rises when both leave it. A sample of stream ``s`` is accepted at edge
``k`` when ``smp_tvalid[s]`` and ``smp_tready[s]`` are both high in the cycle
before edge ``k``. It is processed when the sample domain is active and bit
``s`` of its stream mask is set, both as held in the cycle before edge ``k``.
Other accepted samples are discarded.

Sample-domain control
~~~~~~~~~~~~~~~~~~~~~

The register ENABLE is synchronized into the sample domain by two flip-flops
(reset by ``RS_S`` or ``RS_H``), and the core's RUNNING bit by two more (reset
by ``RS_S`` or ``RS_C``).

* The synchronized ENABLE seen high while the domain is not running loads
  FREQ and STREAMS into the domain's own copies, clears the NCO phase and sets
  the domain's RUNNING bit and its active bit, all at the same edge.
* If the domain is active in cycle ``t`` and the synchronized ENABLE and the
  synchronized core RUNNING are both low in it, the active bit is cleared at
  edge ``t + 1`` and RUNNING at edge ``t + 24``.

The sample domain therefore keeps delivering samples until the core has
finished its occasion and stopped. The last decimated sample is written into
its FIFO by edge ``t + 21``, and the stopped core pops it within three core
cycles, so no sample of the old run is left in the pipelines or the FIFOs
when the registers see both RUNNING bits low and accept the next ENABLE = 1.
A flag whose decimation was left unfinished is cleared by the next start
(see the CIC decimator). The start is taken from the level of ENABLE, not from a rise, so
an ENABLE = 1 that reaches the domain while it drains starts it again as soon
as RUNNING has fallen. This happens when ENABLE is cleared and set again
before the registers have seen the domain's RUNNING rise.

NCO and mixer
~~~~~~~~~~~~~

One 16-bit phase register ``P`` serves all four streams. It is cleared when the
domain starts and grows by FREQ at every edge at which the domain was active in
the previous cycle. A sample accepted at edge ``k`` is mixed with the phase
held in cycle ``k - 1``. The phase selects entry ``i = P[15:8]`` of a table
with ``c[i] = round(2047 cos(2 pi i / 256))`` and
``s[i] = round(2047 sin(2 pi i / 256))``.

::

  yI = sat16((xI * c + xQ * s) >>> 11)
  yQ = sat16((xQ * c - xI * s) >>> 11)

This is a multiplication by ``exp(-j 2 pi i / 256)`` and moves a tone at
``FREQ / 65536 * 122.88 MHz`` to DC.

CIC decimator
~~~~~~~~~~~~~

A third-order CIC filter decimates by 8 on I and Q separately, with 25-bit
registers that wrap. For every processed sample ``y``::

  i1 = i1 + y
  i2 = i2 + i1
  i3 = i3 + i2

in this order, each stage adding the new value of the stage before it. The
combs below likewise use the new ``c1`` and ``c2``.

The phase counter counts processed samples modulo 8. A sample with
``smp_tuser`` high sets it to 0 for itself, so it is phase 0 of a new
decimation. At phase 7 the new ``i3`` feeds the combs::

  c1 = i3 - i3_prev
  c2 = c1 - c1_prev
  c3 = c2 - c2_prev
  cic_out = c3[24:9]

where the ``_prev`` values are those of the previous phase-7 sample. The CIC
output carries the occasion flag when its phase-0 sample had ``smp_tuser``
high. A start of the sample domain clears the flag of the decimation in
progress, here and in the FIR, so a flag accepted shortly before a stop never
reaches the FIFO after the next start.

Compensating FIR
~~~~~~~~~~~~~~~~

A 15-tap symmetric FIR decimates the CIC output by 2 and compensates the CIC
droop in the PRACH band. The delay line ``d[0..14]`` shifts at every CIC output
(``d[0]`` is the newest). The FIR phase toggles at every CIC output, and a
flagged CIC output sets it to 0 for itself. At phase 1 one decimated sample is
produced::

  acc = sum_{k=0..6} h[k] * (d[k] + d[14-k]) + h[7] * d[7]
  out = sat16(acc >>> 15)

on I and Q separately, with

``h = -169, 20, 916, 28, -3081, -720, 10522, 17736, 10522, -720, -3081, 28,
916, 20, -169`` (sum 32768).

The decimated sample carries the flag when either of its two CIC outputs did.
The phase counters, integrators, combs and delay line are cleared by ``RS_S``
only, so the filter history runs across occasions. ``RS_S`` clears them, and
every decimated sample still in the front end, at its first edge, so a reset
of a single cycle (possible only in ``test_mode``) leaves the same state as a
long one. The first decimated sample after a sample reset is therefore
computed as if every earlier CIC output were zero, and no decimated sample
or flag from before the reset reaches the FIFO.

The decimated sample whose last input sample was accepted at edge ``k`` is
written into the FIFO at edge ``k + 20``. The front end is a fixed-latency
pipeline and needs no stall, since decimated samples are at least 16 edges
apart.

Sample FIFO
~~~~~~~~~~~

Each stream has an asynchronous FIFO of 8 entries of 33 bits (flag, I, Q) with
4-bit Gray pointers.

* Write side (sample_clk, reset ``RS_S`` or ``RS_C``): a decimated sample is
  written at edge ``w`` unless the FIFO is full, and the write pointer and its
  Gray code register advance at the same edge. Full is judged against the read
  pointer's Gray code synchronized by two flip-flops. A sample that finds the
  FIFO full is discarded.
* Read side (core_clk, reset ``RC_C`` extended by ``HC_C``, or ``RC_S``
  extended by ``HC_S``): the write pointer's Gray code is synchronized by two
  flip-flops. The FIFO is empty in a cycle in which the synchronized write
  pointer equals the read pointer or the read side is in reset. A pop at edge
  ``p``
  advances the read pointer and loads the head entry into the combiner's input
  register at the same edge.

An entry written at sample edge ``w`` is therefore seen as not empty from the
cycle after the second core edge that follows ``w``. No pop is decided in
the cycle in which ``RC_S`` asserts, although the pointers clear only at the
edge after it, so no entry from before a sample reset reaches the combiner.

Core domain
-----------

Core control
~~~~~~~~~~~~

ENABLE is synchronized into the core domain by two flip-flops (reset by
``RC_C``, or by ``RC_H`` extended by ``HC_H``), with a third for the previous
sample.

* A rise of the synchronized ENABLE seen while the core is not running loads
  the core's copies of OCCASION, STREAMS, SCALE, ZONE, TH_NOISE, TH_DET,
  DET_FLOOR and ROOT_MASK, and sets the core's RUNNING bit, at the same edge.
* RUNNING is cleared at the edge after a cycle in which the synchronized ENABLE
  is low and the core is idle: the combiner holds no occasion, both sample-store
  banks and both energy buffers are free, and the correlator, energy unit and
  peak unit have no work.

While ENABLE is low the core starts no new occasion, but it finishes the one
in progress, reports it and then stops. A flag that reaches a FIFO after the
core has stopped is popped and discarded. The register copies are static while
RUNNING is set, because the registers refuse writes until both RUNNING bits
are seen low.

FIFO pops
~~~~~~~~~

The core aligns the enabled streams on the occasion flag. In a cycle in which
the core is running:

* If the combiner holds an occasion, the FIFOs of all enabled streams are
  popped together when all of them are not empty.
* If the combiner holds no occasion and has no sample event in that cycle,
  the FIFO of an enabled stream whose head entry carries no flag is popped
  alone and the entry is discarded. When the head entries of all enabled
  streams carry the flag, the enabled FIFOs are popped together.
* If the combiner holds no occasion but has a sample event in that cycle, no
  enabled FIFO is popped.

FIFOs of disabled streams, and all FIFOs while the core is not running, are
popped whenever they are not empty, and their entries are discarded. A pop of
the enabled set at edge ``p`` is a sample event in cycle ``p``. The occasion
flag of the event is the OR of the flags of the enabled streams.

A stream that was enabled at a later start than the others decimates at a
different phase until the first flag, so its FIFO can be one entry behind
or ahead of the others. Discarding unflagged entries between occasions keeps
such a stream from pairing a stale sample with the flagged one.

Combiner
~~~~~~~~

The combiner acts on sample events while the core is running. Its decisions
are taken at edge ``p + 1`` for an event in cycle ``p``, on the resource states
held in cycle ``p``.

* Occasion start. An event with the flag set, while ENABLE is seen high and the
  combiner holds no occasion, starts an occasion. It claims energy buffer A if
  free, else B, and sample-store bank 0 if free, else 1. If either is
  unavailable the occasion is dropped, and the combiner waits for the next
  flagged event. The flagged sample is occasion sample 0.
* Flags inside an occasion, and events outside one, are otherwise ignored.
* Occasion sample ``i`` below CP_LEN is skipped. Sample ``i >= CP_LEN`` is
  ``n = (i - CP_LEN) mod 256`` of repetition ``(i - CP_LEN) div 256``, and
  repetition ``q`` belongs to group ``q div REPS``.
* The first repetition of a group is written into word ``n`` of its bank. Each
  later one is added to it, component by component, as ``sat16(stored + x)``.
* The first sample of group ``g >= 1`` claims bank 0 if free, else 1. If
  neither is free the occasion is aborted.
* When sample 255 of the last repetition of a group has been combined (event
  in cycle ``p``), the bank is handed to the correlator at edge ``p + 4``.
  After the last group the combiner holds no occasion from edge ``p + 1``.

Every flagged event that starts an occasion or drops one takes the next
occasion number, modulo 256 from the core reset. A started occasion keeps its
number and the count of occasions dropped or aborted since the previous
started occasion, and both travel with its energy buffer to the peak unit.
An aborted or dropped occasion is counted once in the drop counters. A bank
being filled by an aborted occasion is free again at once. Groups of an
aborted occasion that were already handed over are still correlated. Its
energy buffer is freed when the last of them has been accumulated, and the peak
unit never sees it.

When ``RC_S`` is asserted in a cycle in which the combiner holds an occasion,
that occasion is aborted at the next edge.

Sample-store word ``n`` of stream pair ``p`` (pair 0 is streams 0 and 1)
holds sample ``n`` of stream ``2p+1`` in bits 63:32 and of stream ``2p`` in
bits 31:0, with I in the upper and Q in the lower 16 bits of each half.

Correlator
~~~~~~~~~~

The correlator runs one job per handed-over bank, in order of hand-over. A job
starts at edge ``S = max(H, E)``, where ``H`` is the hand-over edge and ``E``
the edge at which the previous job ended. A job has
``NP = streams * ROOTS * PASSES`` passes, where ``streams`` is the number of
enabled streams. The passes run in the order stream (enabled streams,
ascending), root (0 to ROOTS-1), pass (0 to PASSES-1). Pass ``k`` of the job
starts at edge ``A_k = S + k * PASS_CYCLES``, and the job ends at edge
``S + NP * PASS_CYCLES``, when its bank is free again.

Each sample is scaled to 8 bits as ``x8 = sat8(x >>> SCALE)``. Lane ``l`` of
pass ``p`` of root ``r`` computes lag ``tau = p * LANES + l``::

  C_I(tau) = sum_{n=0..255} ( xI8[n] * zI[m] + xQ8[n] * zQ[m] )
  C_Q(tau) = sum_{n=0..255} ( xQ8[n] * zI[m] - xI8[n] * zQ[m] )
  m = (n - tau) mod 256

where ``z`` is root ``r``'s replica. The sums are held in 25-bit accumulators,
which cannot overflow (``|C| <= 2^23``). Lanes whose lag is 256 or more (in the
last pass when LANES does not divide 256) are masked and write nothing.

The sample is registered before the broadcast, the broadcast is registered
again in one copy for every four lanes, and each lane registers its input
sample, its four 8x8 products and its accumulators. The replica enters lane 0
and moves one lane per cycle, starting LANES cycles before the first sample of
the pass, which is the pass's pre-roll. The results of pass ``k`` are in the
lanes' holding registers from edge ``HR_k = A_k + PASS_CYCLES + 8``.

Energy unit
~~~~~~~~~~~

For each lane ``l`` of pass ``k``, in lane order::

  e = (C_I >>> 8)^2 + (C_Q >>> 8)^2          (unsigned, at most 2^33)

The energy word at address (root, lag) of the occasion's buffer is read at
edge ``HR_k + 3l + 1``, lands in the buffer's read register at edge
``HR_k + 3l + 2``, and is written at edge ``HR_k + 3l + 3`` as
``usat34(old + e)``, or as ``e`` during the first enabled stream of the
occasion's first group. Masked lanes keep their slots but make no access. A
pass is thus drained in ``3 * LANES`` cycles, which is well within the next
pass. The same word is touched again only in a later pass, at least 16 passes
later, so a port never reads a word with a write pending. The drain of a job's
last pass ends at edge ``W = S + NP * PASS_CYCLES + 8 + 3 * LANES``.

When the occasion's last job has drained, its buffer is complete at edge
``W``.

Energy buffers
~~~~~~~~~~~~~~

Each of the two buffers A and B holds 8 roots by 256 lags of 34 bits. The
reference model keeps one 2048-word memory per buffer, address
``{root, lag}``, with read data registered at the end of the read cycle.

The RTL banks each buffer on eight fakeram7_256x34: bank = root, address =
lag. The lag address goes to all eight banks, with chip enable on the selected
bank only. The bank select is registered with the read and steers the eight
outputs through three levels of 2:1 multiplexers into the buffer's read
register at the next edge. Each buffer has its own read register, so the
choice between the buffers adds no fourth level. Writes use the same bank
select. The result is the same data in the same cycle as the model's single
memory.

Read-path budget at SS with 5% derate:

=====================================  ========
item                                   ps
=====================================  ========
access, 218 ps plus 10% (typical       252
view) plus 5% OCV
wire and repeaters, up to 110 um       85
three 2:1 multiplexer levels           140
setup                                  31
uncertainty                            30
clock skew                             30
total                                  568
=====================================  ========

The banks must therefore lie within about 110 um of their read register.

Peak unit
~~~~~~~~~

The peak unit takes a complete buffer at edge ``W + 1`` when it is idle, or at
the edge after it pushes the end-of-occasion record of the previous occasion.
It works through roots 0 to ROOTS-1. For root ``r`` starting at edge ``Q``:

==========  ===============================================================
phase       action
==========  ===============================================================
mean        lags 0 to 255 read at edges ``Q + tau``; ``S_tot`` is their sum
noise       lags 0 to 255 read at edges ``Q + 264 + tau``; ``S_n`` and
            ``N_n`` are the sum and count of lags with
            ``e * 65536 < TH_NOISE * S_tot``
zones       zone ``v`` reads lags ``(B_v + j) mod 256``,
            ``j = 0 .. ZONE_LEN-1``, at edges ``Z_v + j``, with
            ``Z_0 = Q + 528``
==========  ===============================================================

If ``N_n = 0``, the noise floor is the mean, and ``S_n = S_tot``,
``N_n = 256`` are used. The zone maximum ``zmax`` is the largest energy of the
zone, and its offset is the lowest ``j`` holding it. The zone reports a
preamble when::

  zmax * N_n * 256 > TH_DET * S_n     and     zmax > DET_FLOOR

This is the noise-floor rule of the robust-receiver paper, section III,
equations (3) to (7): ``T_noise = TH_NOISE * m_tot`` with
``m_tot = S_tot / 256``, ``m_n = S_n / N_n`` and
``T_det = max(TH_DET * m_n, DET_FLOOR)``, with the strict comparison that the
paper uses. TH_NOISE and TH_DET are unsigned with 8 fraction bits. Because both
comparisons are made by cross-multiplication, the mean and the noise floor
keep all their fraction bits and nothing is rounded. DET_FLOOR is at least 1,
so a silent input (all energies zero) reports nothing.

Zone ``v`` holds preamble ``v`` of the root. TS 38.211, section 6.3.3.1,
builds preamble ``v`` as the root advanced by ``v * N_CS`` of its 139 samples,
and the robust-receiver paper, section III, equation (2), builds it the same
way. Against the root's replica its correlation therefore peaks
``v * N_CS * 256 / 139`` lags before the lag of the root itself, and the
round-trip delay moves the peak to higher lags. The front end delays the
signal by 51.5 input samples against the flagged sample, which is 3.22
decimated samples. Decimated sample 0 is computed once input sample 15 has
arrived, and the CIC decimator and the FIR centre it 10.5 and 56 input
samples earlier. A preamble ``v`` that arrives ``d`` decimated samples after
the flagged input sample therefore peaks at lag
``3.22 + d - v * N_CS * 256 / 139``, and zone ``v`` starts at the lag nearest
to that of ``d = 0``::

  B_v = 3 - floor((256 * v * N_CS + 39) / 139)

where ``39 / 139`` is ``0.5 - 0.219`` to the nearer 139th. The peak's offset
``j`` in the zone is then ``d`` plus an error of -0.494 to +0.499 samples, so a
whole delay is reported exactly. ZONE_LEN is ``N_CS * 256 / 139`` rounded up,
so every delay from 0 to ``N_CS * 256 / 139`` lies inside the zone. N_CS is a
field of ZONE. While a zone is read, the peak unit moves the next zone's start
down in N_CS steps of ``256 / 139`` lags, one a cycle, with the remainder kept
in 139ths from an initial 39, so no divider is needed.

The decision for zone ``v`` is taken at edge ``C_v = Z_v + ZONE_LEN + 4``. A
detection record is pushed into the report buffer at ``C_v``, or at the first
later edge at which the buffer has room. The zone retires at its push edge, or
at ``C_v`` without a detection, and zone ``v + 1`` (or the next root) starts
at the edge after it. After the last zone of the last root, the
end-of-occasion record is pushed at the first edge after the retirement with
room in the report buffer. The buffer is free from that edge and the peak unit
is idle.

Root ``r`` is muted when bit ``r`` of the core's copy of ROOT_MASK is set
(release 1.1). A muted root is processed on the same edges as any other, but
none of its zones detects. Each retires at ``C_v`` as a zone without a
detection, so it pushes no record and never waits for room in the report
buffer. Bits of roots at or above ROOTS have no effect, and a mask with every
processed root muted is admissible: each occasion then sends its
end-of-occasion record alone, with a count of 0.

Report records
~~~~~~~~~~~~~~

The record formats are given in the interface description. A detection
record carries the preamble index ``r * ZONES + v``, the timing advance (the
offset ``j`` of the peak in its zone, in decimated samples after the flagged
input sample), the occasion number and ``zmax``. An
end-of-occasion record carries the drop count, the occasion number and the
number of detection records of the occasion that were pushed.

Every record carries the number that its occasion took at its start flag
(see Combiner). Dropped and aborted occasions send no record, so their
numbers are missing from the report stream. The drop count of an
end-of-occasion record is the number of occasions that were dropped or
aborted after the previous reported occasion started and before this one
started, saturating at 255. It equals the gap in the occasion numbers while
fewer than 256 occasions are missing, so a scheduler can place every record
in its occasion even when records are held back by the report link.

In the combiner this is a pending count, cleared by the core reset. A start
copies it into the new occasion and clears it, a drop adds one, and an abort
sets it to the aborted occasion's own count plus one. An abort always comes
before the next start, because the combiner holds one occasion at a time.

Report port
~~~~~~~~~~~

A two-entry buffer drives the report link from flip-flops. ``rpt_valid`` is
high when the buffer holds an entry and ``rpt_data`` is its oldest entry. An
entry leaves at edge ``e`` when ``rpt_valid`` and ``rpt_ready`` are high in
cycle ``e - 1``. A push at edge ``e`` needs fewer than two entries in cycle
``e - 1``. ``rpt_ready`` feeds only this buffer's registers. Reports leave in
occasion order.

Drops and resources
~~~~~~~~~~~~~~~~~~~

==================  =========================================================
resource            owner sequence
==================  =========================================================
sample-store bank   free, filled by the combiner, handed over, correlated,
                    free at the job's end
energy buffer       free, claimed at occasion start, complete at ``W``, held
                    by the peak unit, free at the end-of-occasion push
==================  =========================================================

An occasion is dropped when it starts without a free energy buffer or a free
bank. It is aborted when a later group finds no free bank, or when the sample
domain is reset while it is being combined. Either counts once in DROPPED and
in the end-of-occasion record of the next occasion that is reported.

Throughput
----------

A group costs ``streams * ROOTS * PASSES * PASS_CYCLES`` core cycles:
4 x 8 x 16 x 272 = 139,264 at 16 lanes and 4 x 8 x 22 x 268 = 188,672 at 12.
Six repetitions last 200 us, which is 200,000 core cycles.

With two sample-store banks, the third group of an occasion can start only if
the first group's job has ended, so an occasion of three or more groups is
admissible only if::

  REPS * 33333 >= streams * ROOTS * PASSES * PASS_CYCLES

Writing ENABLE = 1 with a configuration that breaks this rule returns ERROR
and leaves ENABLE clear. Occasions of one or two groups are always admissible.
For them, the next occasion is dropped unless its first sample arrives after
the previous occasion's second-to-last job has ended and a buffer is free. At
12 lanes with 4 streams and 8 roots, one-group occasions of six repetitions
are sustained back to back, and so are occasions of two groups of six.

``group_cycles`` is the number of core cycles from the acceptance of the last
sample of a one-group occasion of six repetitions, with 4 streams and 8 roots,
to the transfer of its end-of-occasion record on the report link. It consists
of the front-end latency (20 sample cycles), the FIFO crossing (2 to 3 core
cycles), the combiner (4), the job (188,672 at 12 lanes), the drain
(``8 + 3 * LANES``, 44) and
the peak unit (``528 + ZONES * (ZONE_LEN + 5)`` cycles per root without
back-pressure, 824 with the default 8 zones of 32 lags). The
specification's limit is 200,000, which leaves about 2% of margin at 12
lanes. The peak unit must therefore stay at three reads per lag.

Crossings
---------

=================  ==========  ============================================
from               to          scheme
=================  ==========  ============================================
sample_clk         core_clk    asynchronous FIFO per stream, Gray pointers
hclk               core_clk    ENABLE synchronizer, RUNNING returned; the
                               configuration copied on the rise
hclk               sample_clk  ENABLE synchronizer, RUNNING returned; FREQ
                               and STREAMS copied on the rise
core_clk           sample_clk  core RUNNING synchronizer
hclk               core_clk    root write, four-phase level request and
                               acknowledge, both reset to 0
core_clk           hclk        RUNNING bits and reset states synchronized;
                               counters copied under a four-phase handshake
=================  ==========  ============================================

Configuration writes and ENABLE = 1 are refused unless ENABLE is 0, both
RUNNING bits are seen low in the hclk domain, and the settle count of the
last CTRL write has ended (see AHB-Lite slave). A domain sees a new ENABLE within three
of its edges and its RUNNING answer reaches the hclk domain within three hclk
edges, which is at most 13 hclk cycles for the sample domain. So every domain
that saw an ENABLE pulse is seen running before the next write is judged, a
short pulse cannot leave the two domains with different settings, and no
domain changes its configuration during an occasion. Synchronizers are two flip-flops in a
wrapper, and no scan chain ends on a first synchronizer stage.

Root load
~~~~~~~~~

The hclk side holds ROOT_ADDR and the 64-bit word in registers and raises a
request level. The request is synchronized into the core by two flip-flops,
with a third for its previous value. The core side of this crossing and of the
counter crossing is reset by ``RC_C`` extended by ``HC_F``, or by ``RC_H``
extended by ``HC_H``, so it leaves reset only after the hclk side has cleared
the request. On a rise seen in cycle ``c``:

* if the core is not running and the synchronized ENABLE is low, the word is
  written into the replica store at edge ``c + 1``, and the acknowledge rises
  at the same edge with the error bit clear;
* otherwise the acknowledge rises at edge ``c + 1`` with the error bit set.

The acknowledge falls at the edge after a cycle in which the synchronized
request is low. The hclk side synchronizes the acknowledge by two flip-flops,
completes the transfer when it sees it high, and drops the request. The error
bit and the held word are static while the level that qualifies them is high.

Replica store macro ``m`` holds roots ``4m`` to ``4m+3``. Root ``r`` word
``w`` (0 to 63) is at address ``{r[1:0], w}`` of macro ``r[2]`` and holds
replica samples ``4w`` to ``4w+3``, sample ``4w+i`` in bits ``16i+15:16i``
with I in the upper byte and Q in the lower.

Counters
~~~~~~~~

The core counts end-of-occasion records (OCCASIONS) and drops (DROPPED) in
32-bit registers. The hclk side runs a continuous four-phase handshake. When
it sees the acknowledge low with its request low it raises the request. The
core, on a rise of the synchronized request, copies both counters into holding
registers and raises the acknowledge. When the hclk side sees the acknowledge
high it copies the holding registers into its readable registers and drops the
request, and the core drops the acknowledge when it sees the request low. A
read therefore returns a count that is a few cycles old.

Resets of one domain
--------------------

=============  ============================================================
reset          effect
=============  ============================================================
sample_rst_n   ``smp_tready`` falls with ``RS_S``. Front ends, sample
               control and both halves of the FIFOs are cleared. The core
               aborts the occasion being combined and counts it as dropped.
               After release, the sample domain sees ENABLE rise and starts
               again with the registers' configuration.
core_rst_n     ``smp_tready`` falls with ``RS_C``, because the FIFO write
               sides are held in reset. The core pipeline, both banks'
               and both buffers' states, the counters, the pending drop
               count, the occasion number and the report buffer are
               cleared, as are both halves of the FIFOs and of the
               root-load and counter crossings. CORE_READY reads 0. A
               root write in progress ends with ERROR. After release the
               core sees ENABLE rise and starts again.
hresetn        The registers return to their defaults, which clears
               ENABLE, and both halves of every hclk crossing are cleared,
               except the RUNNING synchronizers, which read 1 until the
               domains' true states arrive. Configuration writes and
               ENABLE = 1 are refused until both domains have stopped.
               The core finishes the occasion in progress and stops, and
               then the sample domain stops.
=============  ============================================================

ROOT_MASK is a configuration register, so a fabric reset returns it to 0
while the core finishes its occasion with the copy that it took when its run
started. The next run takes the register's value at its own start. A core
reset clears the core's state but not the register, and the core takes a new
copy when it starts again. A sample reset changes neither. The settle count
of the last CTRL write is cleared by the fabric reset, so a configuration
write after it is judged on the RUNNING bits alone, which read 1 until the
domains' true states arrive.

No reset clears a macro's contents, and no reset can cause a macro write. A
root write that a reset interrupts may or may not reach the replica store. No
other word changes.

AHB-Lite slave
--------------

The slave samples the address phase at every edge at which ``hready`` is high:
a transfer is taken when ``hsel`` is high and ``htrans`` is NONSEQ or SEQ. The
address-phase registers have no reset. ``hready`` is the bus's HREADY, low
while any slave inserts wait states, and an address phase held on the bus
through another slave's wait states is taken at the edge at which ``hready``
is high. Masters keep ``htrans`` IDLE while ``hresetn`` is low. A data phase
lasts until the slave ends it with ``hreadyout`` high, also when a fabric
reset makes the bus move on: ``hready`` does not end it. A data phase cut
short by a fabric reset ends, with ``hreadyout`` high, when ``RH_H`` asserts,
and the registers take their reset values. A root write in it may or may not
reach the replica store. A transfer taken after ``hresetn`` rises but before
``RH_H`` asserts is answered as before the reset if it ends before ``RH_H``
asserts, as a read does, and the registers are then reset. One that is still
under way when ``RH_H`` asserts waits, and starts again from its first cycle
once the registers are out of reset.

In the data phase:

* While ``RH_H`` is asserted, ``hreadyout`` is low in a data phase. Outside
  a data phase ``hreadyout`` is high and ``hresp`` is low.
* A read of a mapped register completes with no wait state. ``hrdata`` shows
  the register in the data phase and is undefined in other cycles.
* A write has one wait state, with ``hreadyout`` and ``hresp`` low. The write
  data is checked in that cycle and, if accepted, written at its end, and the
  transfer completes OKAY in the second cycle. A refused write changes no
  register and continues with an ERROR response, so it takes three cycles.
  No output depends on ``hwdata`` in the same cycle.
* An ERROR response takes two cycles, ``hreadyout`` low and then high, with
  ``hresp`` high in both.
* A write to ROOT_DATA_HI starts the ERROR response in its first cycle if
  ``RH_C`` is asserted then. Otherwise the slave waits, with
  ``hreadyout`` low, until the acknowledge of the previous root write is seen
  low in a cycle, raises the request at the end of that cycle (which may be
  the first one), waits until the acknowledge is seen high in a cycle, and in
  that cycle completes OKAY or starts the ERROR response, as the core's error
  bit says, and drops the request at its end. If ``RH_C`` is asserted in any
  cycle of this, the request falls at its end and the ERROR response starts in
  that cycle. ROOT_DATA_HI takes the new value only when the transfer
  completes OKAY.
* Unmapped addresses (including addresses that are not a multiple of 4 and
  addresses above 0x040, all 12 bits decoded), transfers of other than 32
  bits, and writes to read-only registers end with ERROR, with no wait state
  before it.

Write checks:

=====================  =====================================================
register               refused (ERROR) when
=====================  =====================================================
CTRL, ENABLE = 1       ENABLE is 0 and any RUNNING bit is seen high or the
                       settle count runs, or the configuration is not
                       admissible
CTRL, ENABLE = 0       never
configuration          ENABLE is 1, any RUNNING bit is seen high, or the
registers,             settle count runs
ROOT_MASK included
DET_FLOOR              as configuration registers, or the value is 0
ROOT_DATA_HI           the core is in reset, or the core refuses (running,
                       or ENABLE seen high)
=====================  =====================================================

The settle count runs for 16 hclk cycles after the wait-state cycle of each
accepted CTRL write. A configuration write or ENABLE = 1 whose wait-state
cycle comes 1 to 16 cycles after that of the last accepted CTRL write is
refused, and from the 17th cycle on it is judged on the RUNNING bits.

The configuration is admissible when REPS is 1 to 6, GROUPS is at least 1,
ROOTS is 1 to 8, STREAMS is not 0, SCALE is at most 8, ZONE_LEN is 4 to 256,
ZONES is at least 1, ``ZONES * ZONE_LEN <= 256``, ``ROOTS * ZONES <= 64``
(so that the preamble index fits in 6 bits), ``256 * N_CS <= 139 * ZONE_LEN``
(so that N_CS steps fit in the reading of a zone), and the three-group rule of
the throughput section holds.

Scan and clock gating
---------------------

Full mux-D scan with 16 chains, each in one clock domain and without lock-up
latches. The longest chain sets the shift time, so it is at most 10% longer
than the mean length, the number of scan flip-flops divided by 16. The chains
are not held to equal lengths, because the hclk domain has too few
flip-flops for a chain as long as the others (R13 of the design review). In
test mode the raw reset pins drive the synchronized
resets. Clock gates are ICG cells behind a wrapper, one for each lane, one for
each front-end stream, and one each for the energy and peak units. Each
gate's enable includes its domain's reset, so that synchronous resets reach
the gated registers, and its test enable is ``scan_en``. Gating never changes
what the block computes.

Floorplan
---------

The outline is derived from the synthesized area: standard cells, taps and
macros over the core area at 53% utilization, with an aspect ratio of about
3:2. The macros take 10,214 um2 (6 x 702.2 and 16 x 375.1). At 12 lanes the
cells and taps take 8,661 um2 with the scan flip-flops swapped in, so the
core needs 18,876 / 0.53 = 35,615 um2. It is 4,280 sites by 571 rows,
231.12 x 154.17 um (aspect 1.499, 52.97%), inside a die of 235.44 x
158.49 um with a 2.16 um margin.

============================  =============================================
item                          size
============================  =============================================
front-end strip               45.4 um west of the store columns
store columns                 2 x 16.72 um with a 10 um channel, three
                              macros high with equal gaps
energy pair                   2 x 8.93 um with an 8 um channel
energy row                    4 pairs with a 1.08 um gap between pairs,
                              106.7 um, ending 1.6 um west of the keep-out
buffer A row                  10.8 um below the core top, under the AHB
                              strip
buffer B row                  2.16 um above the core bottom
keep-out                      20 x 20 um at the die's north-east corner
============================  =============================================

The gap between pairs keeps the M4 pin and obstruction edges of
neighbouring banks apart, which abutting banks break. The read registers
lie in the band between the rows, and the read path from each bank through
the three multiplexer levels is timed at sign-off (see the run records).

From west to east:

1. The four front ends and FIFO write sides, beside the sample pins on the
   west edge.
2. The six fakeram_256x64 in two columns of three, pins facing east, with a
   10 um channel between the columns for the combiner. The west column holds
   sample bank 0 and replica store 0, the east column sample bank 1 and
   replica store 1.
3. The correlator lanes. They are placed without a fence, and the placer
   puts them between the store columns and the energy rows and in the band
   between the rows, so that every replica shift goes to a neighbour and
   the holding registers drain towards the energy unit.
4. The energy buffers: buffer A as a row of 8 banks at the top, buffer B as a
   row at the bottom, each as four facing pairs with an 8 um channel per pair
   for the first multiplexer level. The second and third levels, the read
   registers, the energy unit and the peak unit lie in the band between the
   rows, and the report pins are on the east edge at the height of that band.
5. A 20 x 20 um keep-out at the north-east corner for the die's process
   monitor, with no cell and no wire below M8. The AHB registers and their
   crossings lie in the strip above buffer A, under their north-edge pins.

Signals route on M1 to M7. M8 and M9 carry power, and the M9 straps are the
block's supply pins. Static IR drop stays within 3% per rail with 3 mW per
256x64 and 2 mW per 256x34 added at 1 GHz.

Power grid
~~~~~~~~~~

The macros draw nine tenths of the current, and the energy rows about
12.3 uA/um2, 2.5 times the block's mean. For a strap fed at both ends the
drop is about ``q L^2 r / 8``, so the pitches keep every span short over the
rows:

==========  ========  ========  ============================================
layer       width     pitch     role
==========  ========  ========  ============================================
M1, M2      0.018 um  rows      cell rails
M5          0.12 um   10.8 um   over the rows, plus one pair in each macro
                                channel
M5          0.12 um   2.16 um   over each macro, four straps a net on every
                                bank's M4 pins
M6          0.288 um  10.8 um   joins M5 and M7
M7          0.544 um  10.8 um   no bank more than 5.4 um from a pair
M8          1.6 um    10.8 um   M7 spans of 5.4 um at most
M9          1.6 um    21.6 um   supply pins, M8 spans of 21.6 um
==========  ========  ========  ============================================

The terms add to an estimate of about 11 mV (1.6%) at the worst bank. Vias
above M6 keep the cut pitches that the rule deck needs.

Speed grade 1.1 GHz
-------------------

The speed grade ``prach_1g1`` is release 1.1, the 1.0 RTL with the
ROOT_MASK patch of ``eco/``, implemented afresh with core_clk at 0.909 ns
(1.1 GHz at SS). At 1.0 GHz a group of four streams against eight roots
takes 195,479 core cycles (``bench_group_cycles``, F19), which is 195.5 us
of the 200 us that six repetitions last, a margin of 2.3%. The count stays
the same at the grade, apart from the front end's 20 sample cycles, which
last 163 ns at either clock. The testbench's workload gives 195,496 core
cycles at 0.910 ns (Q1). The group then takes about 177.7 us and leaves 11%
of the six repetitions. The admission rule keeps the 33,333
cycles per repetition that the RTL holds, so the grade admits exactly the
configurations of 1.0, with more margin.

Fixed items
~~~~~~~~~~~

The grade keeps the RTL and model of release 1.1, the die of
235.44 x 158.49 um, every pin in its place and the same 22 macros, so that
the accelerator can take either grade into one slot. The testbench of both
releases derives every scenario that depends on how long a core job lasts
from the core period, and passes every run at core periods from 0.9 to
1.0 ns. It is then locked for the grade. Only core_clk changes:

===========  ==========  ==================  ==================
clock        func        setup uncertainty   hold uncertainty
===========  ==========  ==================  ==================
core_clk     0.909 ns    27.3 ps             8 ps
sample_clk   8.138 ns    244.14 ps           8 ps
hclk         2.500 ns    75 ps               8 ps
===========  ==========  ==================  ==================

The port budgets and the shift mode are those of 1.0. The memory power
that the IR drop adds is scaled to the grade's clock, 3.3 mW per 256x64 and
2.2 mW per 256x34. The limits are in ``signoff/prach_1g1.limits.toml``.
The grade's constraints must give core_clk's setup uncertainty as 27.3 ps,
because 3% of 909 ps is 27.27 ps and falls below the limit. For
sample_clk the constraints keep 3% of the period, 244.14 ps, which the
limits round down to 244 ps. The crossing
and reset bounds of the common constraints are computed from the periods,
so they follow the grade without a change.

Releases 1.0 and 1.1 must still rebuild byte for byte. Every flow change
for the grade is therefore a setting of the grade's own level, and no
default of the 1.0 flow changes. The grade is closed by implementation
alone: synthesis at the grade's clock, SLVT where the failing cones are (at
most 28% of cells), sizing, macro and region placement inside the fixed
outline, and the clock tree.

Budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~

The budgets are measured on the routed 1.0 and 1.1 netlists of the release
run F19 (run B1, ``runs/grade_budget.rst``). B1 times them at SS with the
SS parasitics that the sign-off of F19 extracted, the func constraints and
propagated clocks, once as they are and once with core_clk at 0.909 ns and
27.3 ps of setup uncertainty. At 1.0 ns it gives F19's worst paths exactly
(+36.1 ps at level ``prach`` and +31.5 ps at ``prach_eco``) and the energy
paths of F17.

On a fixed netlist and clock tree every core_clk path loses the 91 ps of
period and gets back the 2.7 ps of uncertainty, so each setup slack at
0.909 ns is the one at 1.0 ns less 88.3 ps. The crossing and reset bounds
have no uncertainty and lose the whole 91 ps. What B1 adds to that shift
is the set of failing paths, the cells on them and what SLVT gains there.
The grade's own synthesis and layout will move every figure. Figures that
include a memory rest on its typical view and are estimates.

The table gives setup slack at SS on the 1.1 layout, unless a row names
1.0. The lane multiplier path is the same on both layouts.

=============================================  ========  ========
path, setup slack at SS (ps, B1)               1.0 ns    0.909 ns
=============================================  ========  ========
lane multiplier, an input register with        +36.1     -52.2
fanout 20 and 14 full-adder levels
peak detection with the ROOT_MASK gate         +31.5     -56.8
peak detection, 1.0                            +67.8     -20.5
energy bank read after 218 ps of access,       +395.5    +307.2
buffer A (estimate)
energy bank read, buffer B (estimate)          +312.7    +224.4
read-add-write loop on one word, buffer A      +148.3    +60.0
(estimate)
read-add-write loop, buffer B (estimate)       +132.5    +44.2
sample_clk to core_clk, against its bound      +439.6    +348.6
hclk to core_clk, into a replica store         +518.5    +427.5
(estimate)
core_clk to sample_clk                         +804.6    +713.6
core_clk to hclk                               +716.4    +625.4
reset pins into core_clk, against the bound    +893.9    +802.9
=============================================  ========  ========

Every max-delay bound into or out of core_clk is the faster of the two
periods, and every reset bound into core_clk is one period of core_clk, so
each is 909 ps at the grade. The crossings keep at least 348.6 ps and the
resets 802.9 ps. The energy paths keep at least 44.2 ps, with the memory
views' 10% derate inside them.

Hold does not depend on the period. Hold at FF with 8 ps of uncertainty
stays +9.3 ps on both layouts (B1), at the same scan input between two
lanes as in F19.

At 0.909 ns B1 finds 161 failing core_clk endpoints on each layout, with a
TNS of -3,190.9 ps on the 1.1 layout and -3,128.6 ps on the 1.0 one. No
other clock and no max-delay path fails. On the 1.1 layout:

===============================  ==========  ==========
endpoints                        failing     worst (ps)
===============================  ==========  ==========
lane products                    86          -52.2
``detect`` and ``above_floor``   2           -56.8
peak thresholds                  29          -38.4
lane accumulators                21          -34.8
peak products                    13          -22.6
energy unit squares              10          -19.9
===============================  ==========  ==========

The cells on these paths, with those that drive a clock left out, are the
cones that take SLVT. On the 1.1 layout (B1):

===========================  ==============  ==========  ==========
unit                         cells on        SLVT now    to SLVT
                             failing paths
===========================  ==============  ==========  ==========
correlator lanes             3,331           649         2,682
peak unit                    802             151         651
energy unit                  195             39          156
core control, correlator     3               0           3
total                        4,331           839         3,492
===========================  ==============  ==========  ==========

490 of the 4,331 cells are registers, and the 3,492 not yet in SLVT
include registers. With these in SLVT the block has 5,430 SLVT cells, 9.1%
of its 59,819, against 16,749 at the 28% limit. The 1.0 layout gives 4,310 cells and 3,472 to swap (B1).

What SLVT alone gains was measured by swapping cells in the timer, with
the SS Liberty of each Vt and the routed parasitics, and no resizing or
legalization (estimates, B1):

* The worst lane multiplier path, with 14 of its 19 cells swapped, arrives
  163.8 ps earlier, and the product register's setup time falls by 15.7 ps.
  Its slack at 0.909 ns goes from -52.2 to +127.2 ps.
* The peak detection path of 1.1, with 26 of its 27 cells swapped, arrives
  207.5 ps earlier, and the ``detect`` register's setup time falls by
  13.3 ps. Its slack goes from -56.8 to +164.0 ps.
* With every failing cone in SLVT, the worst core_clk slack at 0.909 ns is
  +0.4 ps and no endpoint fails, on either layout.
* The swap costs hold. Timed at FF with the FF Liberty of each Vt, the
  SLVT registers launch sooner, and the worst hold slack falls from +9.3
  to +1.5 ps, at a lane product register's scan input.

The static IR drop of F19 is 1.40% on VDD (9.78 mV) and 1.31% on VSS
(9.14 mV), at bank B2, with 122.8 mW. Of that power, 69.9 mW are the
dynamic power of the cells and the macros by their views, 2.9 mW leakage
(2.8 mW of it in the macros) and 50.0 mW the memory power that the limits
add. At the grade the dynamic power of the core domain grows with its
clock, and the limits add 55.0 mW. Leakage does not scale, and neither does
the dynamic power of the sample and fabric domains. Counting all the
dynamic power as the core's gives at most 1.1 x 69.9 + 2.9 + 55.0 =
134.8 mW (estimate). The static drop is linear in the currents, and no
current grows by more than 10%, so the drop at every point grows by at most
10%, to 1.54% (10.75 mV) on VDD and 1.44% (10.05 mV) on VSS (estimate, on
typical macro views and scaled power), within the 3% per rail. The scaling
takes the core as busy at the grade as at 1.0 GHz, as with occasions back
to back. With the same sample streams the core idles longer at the grade,
and its mean power grows less.

Closure plan
~~~~~~~~~~~~

Each deficit is to be closed by implementation. The figures are those of
B1 on the 1.1 layout.

* Lane multipliers, 86 product endpoints down to -52.2 ps and 21
  accumulator endpoints down to -34.8 ps. Synthesis at 0.909 ns maps the
  lanes for the grade's clock. The input register that drives 20 loads
  (108 ps from clock to output in F19) is duplicated by synthesis or by
  placement, so that none drives more than a few partial-product gates.
  The lanes' 2,682 cells on failing paths take SLVT, and sizing follows.
  The product registers can be clocked later where the paths out of them
  have room (339.0 ps out of the worst one).
* Peak unit, ``detect`` at -56.8 ps, 29 threshold endpoints down to
  -38.4 ps and 13 product endpoints down to -22.6 ps. Its 651 cells on
  failing paths take SLVT. The threshold, product and detection registers
  and the comparison between them are placed as one region in the band
  between the energy rows, and sized. ``detect`` and ``above_floor`` can be
  clocked later (279.6 ps out of ``detect``). The threshold's digit loop
  closes on itself, so skew cannot help it.
* Energy unit, 10 square endpoints down to -19.9 ps. Its 156 cells take
  SLVT.
* Hold after the swap, +1.5 ps at FF. Hold buffers go on the scan inputs
  between lanes.

Useful skew is added at the tree's leaves behind each lane's clock gate
and the peak unit's, so that it moves only the registers named above.
A register clocked later by a delay at FF loses that delay from the hold
slack of every path into it. A product register then fails hold on its
scan input (+1.5 ps after the swap) and on its shortest functional input
(product bit 0, one gate from the lane's input register) once the delay
passes the slack. Every path into a register with useful skew is therefore
fixed for hold at FF, in ``func`` and in ``shift``, with the delay that
the tree gives at FF. Ordering the chains is no remedy, because the skew
then lies between registers of one lane.

A path that implementation cannot close is listed with its figure and the
RTL change it would need:

* Lane multiplier. A pipeline stage between the partial products and the
  product register makes every lane's results reach the holding registers
  one edge later, so ``HR_k``, every drain, ``W``, the peak unit's start
  and every report move by one core cycle. Duplicating the input register
  in the RTL keeps the latency and the model.
* Peak detection. A pipeline stage in the comparison moves every decision
  edge ``C_v`` and every record by one core cycle. Muting at the retire and
  push terms, which read ``detect``, instead of at its input gives back
  the 28 ps of the ECO's gate (F19) and keeps the latency and the model.

A change of latency is a change of the RTL and of the model, whose edge
equations the testbench compares cycle by cycle at the ports. The grade
allows neither. It takes the RTL of release 1.1 as it is, so a change that
keeps the latency is outside the grade too, and belongs to a later release
of both grades.

Implementation
~~~~~~~~~~~~~~

The grade is built by the stages of 1.0 with four settings of its own
(``flow/grade.mk``): its constraints, the signal pins of the 1.0
floorplan copied shape for shape, an SLVT plan at placement, and a buffer
at every input pin whose loads lie more than 20 um away. The outline,
macro places, grid, placement density, tree and repairs are those of 1.0.

Synthesis at 0.909 ns maps the lanes and the peak comparison for the
grade's clock, and the first placement misses by 14.8 ps instead of B1's
56.8 ps (K0). The SLVT plan then swaps every cell that has a data pin below
15 ps of setup slack at placement for its SLVT twin, 711 cells, which
brings SLVT to 4.0% of the standard cells and the placed slack to
+24.5 ps (K3). The 15 ps are the loss from placement to global routing at
1.0 GHz (13 ps in F19). Full adders of the lane multipliers and
accumulators, the AND-OR gates of the peak comparison and the registers at
both ends of those paths took most of the swaps.

Neither a macro nor a unit region moved, no register was duplicated, and
the tree adds no skew beyond what the builder spends within its 30 ps
bound. Hold is repaired at FF in ``func`` and ``shift`` on every register,
so each path into a register that the builder clocks later is fixed for
hold. The input pin buffers keep the port nets short, so that the timing
models of the test ports stay within 5 ps of flat timing
(``runs/grade_closure.rst``).

Area-recovery derivative
------------------------

The level ``prach_compact`` is release 1.1, the 1.0 RTL with the ROOT_MASK
patch of ``eco/``, implemented afresh at 1.0 GHz for a slot of at most
30,000 um2, where release 1.0 takes 37,315 um2. The accelerator carries
four detectors, and the next chip gives each one such a slot. The
derivative is released as 1.3.

Fixed items
~~~~~~~~~~~

Everything at the block's boundary stays, so that the derivative drops
into the next chip's wiring: the port list, the edge of every pin
(samples west, AHB-Lite north, report link east, clocks, resets and scan
south), the order of the pins along each edge as in the 1.1 final DEF,
and the 20 x 20 um keep-out at the north-east die corner with no cell and
no wire below M8. The RTL, model and testbench are those of release 1.1,
and so are the clocks, modes, uncertainties, port budgets and exceptions
of both modes (``constraints/prach_func.sdc`` and
``constraints/prach_shift.sdc``). The 22 macros, the energy buffers on
eight 256x34 banks each read at the old latency, full scan on 16 chains
and the clock gates stay as in 1.0. So do the SLVT cap of 28%, the IR-drop
limit of 3% per rail with the memory power at 1 GHz, signals on M1 to M7
and power on M8 and M9. The limits are in
``signoff/prach_compact.limits.toml``, which differs from 1.0's only in the
die-area goal of 30,000 um2.

Releases 1.0, 1.1 and 1.2 must still rebuild byte for byte. Every flow
change for the derivative is therefore a setting or a script of its own
level, and no default of the 1.0 flow changes.

Outline
~~~~~~~

The die keeps the 2.16 um margin of 1.0 around a core of whole sites
(0.054 um) and rows (0.27 um). A 3:2 core of 30,000 um2 less the margin
would be 137.8 um high, or 510.4 rows. Rounding up as 1.0 did gives 511
rows, a die of 210.98 x 142.29 um and 30,020 um2, over the goal, so the
rows are counted down:

=================  ==================  ==============
item               derivative          1.0
=================  ==================  ==============
core               3,828 sites x 510   4,280 sites x
                   rows                571 rows
core size          206.712 x 137.70    231.12 x 154.17
                   um                  um
core area          28,464 um2          35,632 um2
die                211.032 x 142.02    235.44 x 158.49
                   um                  um
die area           29,971 um2          37,315 um2
die aspect         1.486               1.486
=================  ==================  ==============

Utilization
~~~~~~~~~~~

Utilization is counted as in 1.0: standard cells, taps and macros over the
core area. The 1.1 synthesis gives 8,683 um2 of cells and taps with the
scan flip-flops swapped in, and the macros take 10,214 um2, so the
derivative starts at 18,897 / 28,464 = 66.4% (run D0), against 53% in 1.0.
The 53% starting utilization of the requirements would need a core of
about 35,650 um2, which the slot cannot hold. The departure is therefore a
decision of the derivative, made because the slot sets the outline. The
derivative's floorplan check holds 66.4 +- 1% at the floorplan, the
outline in sites and rows of the table above and a die aspect of
1.5 +- 0.05. It is seen to fail on an outline one row taller, and on a
floorplan with one energy bank left out, whose utilization is 65.1%.

Outside the macros and the keep-out (318 um2 of it lies in the core), the
standard cells fill about 48% of the free area before placement repair,
against 34% in 1.0.

Floorplan
~~~~~~~~~

The 1.0 arrangement does not fit. From west to east it uses 45.4 um of
front end, 43.44 um of store columns and an energy row of 106.7 um that
ends 1.6 um west of the keep-out. In the derivative's core the keep-out
begins 188.9 um from the west edge, so that arrangement is 8.3 um too
long. The
derivative keeps the data flow from west to east and moves buffer A below
the keep-out, so that both energy rows run to the east core edge. Buffer
A's top then lies a halo below the keep-out and the store columns and the
front ends take the whole height west of the rows.

From west to east, in die coordinates:

1. The front-end strip, x 2.16 to 52.36 um, over the whole height, beside
   the sample pins.
2. The six fakeram_256x64 in two columns of three, pins facing east (MY),
   x 52.38 to 95.83 um, with a 10 um channel between the columns for the
   FIFO read sides and the combiner. The replica stores are at the top.
   The columns end 4.86 um west of the energy rows, where the east
   column's pins reach M5.
3. The energy buffers, x 100.66 to 207.79 um, each a row of four facing
   pairs with an 8 um channel for the first multiplexer level, banks in
   root order from the west: buffer B at y 4.32 um above a 2.16 um south
   strip, buffer A at y 77.76 um, its top 2.26 um below the keep-out.
4. The band between the rows, y 47.40 to 76.68 um (29.28 um high), for the
   correlator lanes, the second and third multiplexer levels, the read
   registers and the energy unit. The report pins are on the east edge
   within the band.
5. The strip above buffer A, y 120.84 to 139.86 um (19.02 um high), up to
   the keep-out, for the peak and report units, the AHB registers and
   their crossings, under the AHB-Lite pins.

Macro origins go up to whole sites in x and to the 2.16 um grid in y, where
rows and the macros' M4 pin tracks meet. Each region is sized from the
synthesized area of the units that it holds at no more than 60% of its
free area. About 5% of repair growth then still stays under the
placement density of 0.65, which the derivative sets for itself
(``flow/compact_settings.tcl``; 1.0 places at 0.60). The synthesized
areas count the scan flip-flops (8,501 um2 of cells and 182 um2 of taps),
and the free areas leave out the macros and the keep-out (run D0):

========================  ========  =============================  ========  =======
region                    free um2  units                          cell um2  planned
========================  ========  =============================  ========  =======
front-end strip           6,912     front ends                     4,109     59.4%
store channel and the     2,039     FIFOs 638, combiner 338        976       47.9%
gap west of the rows
band and the eight pair   5,866     lanes 2,028, energy 262        2,290     39.0%
channels
strip above A             1,719     peak 437, registers 210,       727       42.3%
                                    report 80
========================  ========  =============================  ========  =======

The band alone (3,169 um2) would hold the lanes and the energy unit at 72%,
so the lanes also take the pair channels, which open onto the band and need
only the first multiplexer level. The remaining 399 um2 of cells (clock
gates, synchronizers and gates that synthesis did not name by unit) spread
over every region. The core's aspect is 1.501 and the die's 1.486.

Pins
~~~~

The pins keep the 1.1 order on their edges. ``flow/compact_floorplan.tcl``
reads the pins of the 1.0 floorplan, which the 1.1 final DEF keeps pin for
pin, and moves each along its edge. On the west, north and south edges a
pin keeps its share of the edge's length between corner gaps of 2.16 um.
The report pins keep their spacing, centred on the band. Each pin goes to
its layer's track grid, at least two tracks after the one before it.

=======  ======  ===================  ============
edge     pins    span (um)            layer
=======  ======  ===================  ============
west     142     60.78 to 97.84       M4
north    88      2.22 to 110.56       M5
east     66      58.24 to 65.82       M4
south    36      2.22 to 208.86       M5
=======  ======  ===================  ============

An input pin whose load lies more than 20 um away gets a buffer at the pin,
as in the 1.1 GHz grade, so that the port's timing model stays within 5 ps
of flat timing.

Power grid
~~~~~~~~~~

The grid keeps the strap rules of 1.0 (see Power grid above) and is drawn
for the new macro places by the same script, which finds the macro
channels by query and puts an M5 pair in each. The energy banks keep their
strap pitches and their current density, so each term of the 1.0 estimate
at the worst bank stays: M6 runs of 5.4 um at most (3.7 mV), M7 spans of
5.4 um (1.4 mV), M8 spans of 21.6 um (1.9 mV) and four M5 straps a net on
each bank (2.3 mV), about 11 mV (1.6%) in all. The rows now reach the
east core edge, where the last M9 strap of VDD lies at x 207.36 um and the
last of VSS at 188.96 um. The M8 straps of VSS over the easternmost banks
are then fed from one end only, over up to 18.8 um. For a strap fed at one
end the drop is about ``q L^2 r / 2``, so that term grows from 1.9 mV to
about 5.8 mV, and the estimate at the worst bank of VSS is about 15 mV
(2.4%), against 18.9 mV at 3% of 0.63 V. Power is that of 1.1, about
122.8 mW.

Budgets
~~~~~~~

The bank read path keeps the budget of the energy buffers (see Energy
buffers above), which allows up to 110 um of wire from a bank to its read
register. A row is 106.7 um long and its read register lies in the band.
The farthest bank of buffer B is about 53 um along the row from the middle,
and its read pins lie up to 43 um below the band, so a read register in
the lower half of the band stays within about 110 um of every bank. The
placer chooses the register's place, and the sign-off times the path.

Timing starts from 1.1's +31.5 ps at SS and +9.3 ps of hold at FF (F19).
The shorter wires help, and the denser placement costs detours, so
congestion is judged at global route before detailed routing. A path or a
congestion that the outline cannot close is listed with its figure and the
change that it would need, and the die goal is not relaxed.

Implementation
~~~~~~~~~~~~~~

``make compact-TARGET`` runs the 1.0 stages in ``build/compact`` with the
derivative's settings (``flow/compact.mk``). The synthesis stage has the
inputs of the 1.1 reference synthesis and takes its netlist. The flow
changes nothing else: the tree, the hold margin at FF in both modes, the
router's layers and the ECO stage are those of 1.0, and SLVT comes only
from synthesis and repair, since the derivative's paths needed no SLVT
plan. The layout of run D0 (commit ``6f3a1f8``), rebuilt byte for byte in
D2, is the one signed off (``runs/compact_closure.rst``):

=====================================  ==========================
item                                   derivative (D0, D2)
=====================================  ==========================
region density after global placement  56.5%, 44.4%, 34.3%,
(front ends, store channel, store       60.5%, 55.9%
gap, band, strip above A)
global-route overflow                  3,864 tracks at first, 0
                                       after repair; tightest spot
                                       93%
setup at SS, func                      +38.3 ps (sign-off, D2)
hold at FF, func and shift             +9.9 ps (sign-off, D2)
input pins buffered                    4 (``core_rst_n``,
                                       ``rpt_ready``,
                                       ``sample_rst_n``,
                                       ``scan_in[4]``)
placed cells, SLVT                     59,978, 3.1%
power                                  122.9 mW (workload, TT)
static IR drop                         1.78% (12.5 mV) on VDD,
                                       1.35% (9.5 mV) on VSS
                                       (sign-off, F21)
=====================================  ==========================

The worst IR drop lies at buffer B's easternmost bank on VDD (x 203 um,
y 25 um) and at its fifth bank on VSS, against 1.40% in 1.1. The estimate
before the grid was built had put the worst drop on VSS at about 15 mV
(2.4%) over the easternmost banks of both rows; the sign-off reads less
there and more on VDD at buffer B. The cause of the difference was not
analysed, and both rails stay under the 3% limit.

The band was the only region above the 60% of the plan, by 0.5 points.
Raising buffer A to widen it (run D1) drew more cells into the band and
lost 6 ps at global route, so the plan's places stand.

Verification
------------

The testbench (``tb/prach_tb.sv``) drives the block and the reference model
(``model/``) with the same inputs and compares ``rpt_valid``, ``rpt_data``,
``smp_tready``, ``hreadyout``, ``hresp`` and the data of every read in every
cycle of their clocks. The reference model is a behavioural model of this
specification. It computes the arithmetic directly, without the RTL's
pipelines, schedules the core's jobs, drains and peak reads from the edge
equations above, and keeps one memory per energy buffer. Each run also
compares its reports with the expectations that ``tests/gen_cases.py``
computes from this specification's arithmetic, and checks the rules of the report stream itself: the drop count against the gap
in the occasion numbers, the order of the records and the counters read over
AHB-Lite. A run passes when it prints ``BENCH PASS`` with no mismatch.

================  ==========================================================
run               contents
================  ==========================================================
workload          four streams, eight roots, six repetitions, two occasions
                  back to back, and ``group_cycles``
group_sizes       one group of two to five repetitions with the sample clock
                  phase stepped, and five groups of one that saturate every
                  lag
refused_config    AHB-Lite errors and waits, unused bits, refused writes and
                  inadmissible configurations, root loading, two groups of
                  six sustained, and writes refused while running
silence           all-zero input, noise of one LSB, full-scale squares under
                  the NCO, and a peak on lag 0
multi_preamble    several preambles and zones, streams that join later or
                  lag, FIFO discards, the report link held, and preambles of
                  ZC root 25 made at the input rate, with N_CS 17 and 13, at
                  delays from 0 to 31 and all zones at once, each strongest
                  in its own zone at its delay
enable_toggle     the 16-cycle wait after a CTRL write, short ENABLE pulses,
                  and stops in mid-occasion and with a flag in the front end
reset_sample      sample resets in an occasion and between a flag and its
                  decimated sample, one-cycle sample resets in ``test_mode``
                  at every edge between a flagged decimation's last input
                  sample and its FIFO write (each stream alone), silence
                  played from the filter state that such a reset leaves, and
                  pulses of 0.3 to 24.4 ns within 0.9 us of an occasion's
                  start, after which only the next flagged occasion is
                  reported, and pairs of 1 ns pulses 1 to 3 sample periods
                  apart at 16 positions, with no FIFO pop of an entry
                  written before a reset
reset_core        core resets during a job, during root writes and with a
                  flag waiting at the port, root writes taken at the edge at
                  which ``RH_C`` releases, at a phase at which the hold
                  ``HC_F`` adds a cycle to the data phase and at one at which
                  it adds none, a one-cycle core reset in ``test_mode`` at a
                  hand-over, pulses of 0.3 to 24.4 ns within 0.9 us of an
                  occasion's start, after which only the next flagged
                  occasion is reported, as number 0, and pairs of 1 ns
                  pulses 3 hclk periods to 3 sample periods apart at 16
                  positions, after each of which the core stops at once when
                  ENABLE is cleared
reset_fabric      fabric resets while an occasion is combined and correlated,
                  transfers taken in the first cycle after them, pulses of
                  0.3 to 24.4 ns in traffic and while stopped, pairs of 1 ns
                  pulses 3 hclk periods to 3 sample periods apart at 16
                  positions, and pulses of 0.3 and 1 ns inside a root write,
                  after which every zone maximum of roots 0 to 3 is that of
                  the intended replicas
backpressure      the report link held across occasions, drops up to the
                  occasion-number wrap (occasion 1 reported, 254 dropped,
                  occasion 256 reported as 0) and past the saturation of the
                  drop count, and a random ready
overrun           occasions too close together, dropped and aborted as the
                  resource rules predict
sample_phase      the sample clock phase stepped against ``core_clk``, and a
                  tone moved to DC by the NCO
================  ==========================================================

Release 1.1 extends seven runs for ROOT_MASK, in the testbench patch of the
ECO, and keeps the twelve runs:

================  ==========================================================
run               added contents
================  ==========================================================
refused_config    ROOT_MASK written and read back, writes refused while
                  ENABLE is 1 or a domain still runs, and the decode
                  (0x044 to 0xC40, unaligned and sub-word transfers)
enable_toggle     a ROOT_MASK write refused at cycle 14 of the settle count
                  and accepted at cycle 15
silence           each root muted alone and all eight against the unmasked
                  records, and ROOTS = 4 with masks 0xF0 and 0x0F
reset_fabric      fabric resets with a mask set while an occasion is combined
                  and in the peak phase, and ROOT_MASK writes swept over the
                  cycles after a fabric reset
reset_core        a core reset in mid-correlation with a mask set, and a
                  mask written during a core reset
reset_sample      a sample reset in mid-occasion with a mask set
backpressure      a muted root under a held report link, and the occasion
                  number reported as 255 and across its second wrap
================  ==========================================================

Coverage and mutants are measured by the sign-off command on the RTL with
all runs together. The figures below are from run M17 (see the run records),
except the simulated time, which is that of the bench with the port repairs'
tests (H5 and J2).

==========================  =================================  ==========
figure                      value                              limit
==========================  =================================  ==========
line coverage               99.63% (1,359 of 1,364)            90%
branch coverage             99.35% (761 of 766)                90%
mutants, all modules        27 of 30 caught                    26
mutants, control logic      20 of 20 caught                    14
simulated time, all runs    5,550 us
==========================  =================================  ==========

Three mutants of the draw survive. Each is equivalent at 12 lanes, as
argued below from the RTL, and each proof was left undecided by the sign-off
command.

* ``buffer`` of ``prach_sequencer.sv`` inverted. The register's output is
  inverted and its hold path reloads that output, so the register toggles at
  every edge without a load and shows the loaded value exactly at the cycles
  an odd number of edges after the load. It is read only at the end of a
  pass, ``k * PASS_CYCLES + PASS_CYCLES - 1`` cycles after its load at the
  job start, and ``PASS_CYCLES`` is 268, so every read is an odd number of
  cycles after the load. With an odd ``LANES`` the mutant would show.
* The clock gate of stream 0's front end with its enable stuck at 1. The gate
  is closed only in a cycle in which the stream is disabled, no reset or
  start is present and the front end is not busy. In such a cycle every
  register of the front end either loads a valid bit that is already 0 or
  loads only under a valid, a start or a reset that is low, so the open
  clock reloads every register with its own value.
* The test enable of lane 3's clock gate stuck at 1. The lane is then clocked
  between jobs. Its input registers load the zeros that the broadcast holds
  between passes, its products stay 0, its accumulators add 0, and its
  holding registers load only under the drain controls, which are low. Its
  replica register copies lane 2's held value, which lane 4 does not load
  while gated. The next pass's pre-roll shifts ``LANES`` replica samples
  through every lane before the pass's first product is accumulated, so the
  lane starts every pass in the same state as with the gate.

The testbench holds ``scan_en`` at 0 and raises ``test_mode`` only for the
one-cycle resets. The scan chains are checked by the own scan shift, and the
reset bypass by the one-cycle resets and the sign-off crossing entries.

RTL freeze
----------

The RTL was frozen at commit ``69f6e54``, which set LANES to 12, once the
bench, coverage, mutants and the first routed layout had passed on it. A
later change to ``rtl/`` needs a reason from a report, a review or a failing
test, and its commit message names that reason. The findings of the second
review of the plan (S1 to S5 of the design review) changed it at
``e8b81ef``.
