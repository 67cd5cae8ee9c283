Design review
=============

The plan was reviewed once before any design work, by reviewers who had no
part in it and who were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show with
a failing case. Each finding below gives that case, the fix now in the
specification, and the test or run that covers it. Bench runs are named as
``+test=NAME`` of the top-level testbench. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Twelve repetitions in groups of four at 4 streams, 8 roots and 16
       lanes: the third group finds both sample-store banks busy, so every
       such occasion is dropped.
     - Admissible rule for three or more groups,
       ``REPS x 33,333 >= streams x ROOTS x PASSES x PASS_CYCLES``. ENABLE = 1
       with another configuration returns ERROR. The least occasion spacing
       for one or two groups is stated.
     - ``refused_config`` (three groups of four end with ERROR and no
       report, two groups of six are sustained)
   * - R2
     - high
     - All-zero input: ``m_tot = 0``, ``T_noise = 0``, no lag below it,
       ``m_n = 0``, ``T_det = 0``, and a comparison "at least" makes all 64
       zones report.
     - Strict comparison as in the robust-receiver paper, section III.
       ``T_det = max(TH_DET x m_n, DET_FLOOR)`` with DET_FLOOR of at least
       1. Cross-multiplied comparisons keep every fraction bit of ``m_n``.
     - ``silence`` (all-zero and +-1 LSB noise give only the end-of-occasion
       record) and ``multi_preamble`` (a noise-free preamble gives exactly
       one report)
   * - R3
     - high
     - ENABLE 1 to 0, a frequency write, then 0 to 1 at 400 MHz: the 5 ns low
       pulse is missed by the 8.138 ns sample domain about 39% of the time,
       so the two domains run different settings. The same sequence
       mid-occasion copies new thresholds into the core halfway through.
     - Four-phase ENABLE with a RUNNING bit returned from each domain.
       Configuration writes and ENABLE = 1 return ERROR unless ENABLE is 0
       and both RUNNING bits are seen low. A domain copies its configuration
       only on a rise seen while idle.
     - ``enable_toggle`` (clear, write, set back to back at several
       sample-clock phases and once mid-occasion, against the model)
   * - R4
     - high
     - Sample reset alone with both FIFO pointers at 6: the write pointer
       returns to 0, the core sees 10 entries and reads stale words. A fabric
       reset after an odd number of root writes makes a toggle handshake
       write zeros into root 0.
     - Both halves of every crossing are reset together, each reset being
       synchronized into its partner domains. The core aborts and counts the
       occasion on a sample reset. The root load uses a four-phase level
       handshake reset to 0 that acts only on a rising request.
     - ``reset_sample``, ``reset_core``, ``reset_fabric`` (each reset alone
       in mid-traffic, then a known-root correlation showing the replica
       intact); crossings and netlist simulation at sign-off
   * - R5
     - high
     - The kit's fakeram models store ``wd_in | mem``: energy 5, then a write
       of 8, reads back 13, so every accumulation is wrong in simulation.
     - Project models of both cells under the kit's names (overwrite, old
       data during a write, X when chip enable is low), named in the
       sign-off configuration. The kit's models are never compiled.
     - the workload on RTL and on both netlists; the energy accumulation of
       every run depends on overwrite
   * - R6
     - medium
     - Sample, broadcast, 8x8 product, reduction and 25-bit accumulation in
       one cycle take about 1,145 ps at SS, and SLVT closes it only past the
       28% cap.
     - Registered scaled sample, a broadcast copy per four lanes, lane input
       and product registers, with the latency in the specification and the
       model.
     - placed timing at SS through one lane, and the Vt share from the cell
       report (runs table)
   * - R7
     - medium
     - A NONSEQ write in the first hclk cycle after ``hresetn`` rises
       completes OKAY while the registers are still in reset.
       ``sample_rst_n`` falling between edges leaves ``smp_tready`` high at
       the next edge.
     - ``hreadyout`` is low in the data phase of a transfer taken while the
       synchronized reset is asserted. ``smp_tready`` comes from the
       asynchronously asserted reset synchronizer.
     - ``reset_fabric`` and ``reset_sample`` (an access in the first cycle
       after each reset; the sample reset asserted between edges with
       ``smp_tvalid`` high)
   * - R8
     - medium
     - ``rpt_ready`` low for 1 ms: three dropped occasions each need a record,
       but the report path holds only three words, so records are lost or
       overtake earlier reports.
     - A saturating count of dropped occasions is carried in the next
       end-of-occasion record. Reports leave in occasion order. DROPPED keeps
       the full count.
     - ``backpressure`` (held across several occasions, every occasion
       accounted for in order) and ``overrun``
   * - R9
     - medium
     - A bench that starts core_clk and hclk together has coincident edges
       every 5 ns, and a model exact only after the crossing cannot be
       compared at the ports.
     - Clock offsets so that no two rising edges coincide. The model
       reproduces each synchronizer edge by edge.
     - ``sample_phase`` (sample clock stepped against core_clk); netlist
       simulation at sign-off
   * - R10
     - medium
     - Energy rows of four facing pairs with 10 um channels are 111.44 um in
       a 111 um region, and buffer A snapped to the row grid touches the
       keep-out.
     - 8 um channels, halos, buffer A placed from a row boundary below the
       keep-out.
     - the floorplan stage's macro placement and the CI floorplan check
   * - R11
     - medium
     - At the plan's average cell area the lane and front-end strips start
       near 60% while the east region is at 10%.
     - The AHB registers moved above buffer A. Every region sized from its
       synthesized area.
     - per-region density after the first global placement (runs records)
   * - R12
     - low
     - A 12 um M5 strap pitch misses the 6 um rows in some macro channels,
       which then have no supply.
     - One M5 VDD and VSS pair in every macro channel, found from the placed
       macros.
     - the power-grid stage's check and the CI unconnected-supply check

The reviewers also recomputed and found correct the macro areas (10,214 um2),
the pass counts, the accumulator width, the energy read-add-write schedule,
the store organisation, the energy read path at about 570 ps of 1000, the port
budgets, the pin counts per edge, the uncertainty figures and the choice of
synchronous resets with non-scan reset synchronizers. At 12 lanes
``group_cycles`` is about 197,000 of 200,000, which leaves under 2% of margin.

Later findings
--------------

Verification and the first layouts found three more faults of the plan. They
are kept in the same form. R13 is a rule of the plan that cannot hold as
written, so it keeps the numbering of the plan's own findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - A stream enabled at a later start decimates at another phase until its
       first flag, so its FIFO is one entry apart from the others, and the
       core pairs a stale sample with the flagged one: the timing advance is
       one lag high and the peak about 70% of its value.
     - Between occasions an enabled stream drops unflagged entries alone,
       and the enabled set pops only on flags in every enabled stream.
     - ``multi_preamble`` with lagging streams
   * - V2
     - medium
     - Banks of neighbouring energy pairs abut in the 103.4 um rows, and
       their M4 pin and obstruction edges break the M4 spacing rule (six
       markers in the first routed trial).
     - A 1.08 um gap between pairs.
     - router and DRC checks of the routed layout (runs R12 and F12)
   * - R13
     - low
     - The plan asks for every chain to stay in one clock domain and for all
       16 chains to be within 10% of each other. The hclk domain has 326 scan
       flip-flops against 9,399 in the other two, so its one chain holds 326
       flip-flops against 625 to 629 in the others (L15), 93% apart.
     - The rule is restated. Every chain stays in one clock domain with no
       lock-up latch, and the longest chain is at most 10% longer than the
       mean (scan flip-flops / 16), because the longest chain sets the shift
       time. L15 has 629 against a mean of 607.8, 3.5% over it.
     - the floorplan check's ``scan-balance`` in CI and on the routed layout,
       which refuses a planted copy with one chain of 938 flip-flops (54.3%
       over the mean)

Second review
-------------

A second review of the plan, with the design as built, found five more
cases. Each was first shown on the design as it stood, by a bench run or by
the reset fan-out check, and then fixed in the specification, the model and
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - medium
     - ENABLE is cleared half way through an occasion. The sample domain
       already ran on until the core's RUNNING fell, so both domains finished
       the occasion. A flag still in the front ends when they stopped could
       still reach the FIFO after the core had stopped, and a core restarted
       at once took it as the start of an occasion.
     - The sample domain stops processing first and keeps RUNNING for 23
       more edges, until its pipelines and FIFOs are empty, and a start
       clears the flag of an unfinished decimation. It starts on the level
       of ENABLE, so a restart during the drain is not lost, and writes
       that depend on RUNNING wait 16 hclk cycles after a CTRL write, until
       every domain that saw a pulse is seen running.
     - ``enable_toggle`` (ENABLE cleared after one of two
       repetitions, flags 2, 7 and 15 sample cycles before a stop, ENABLE
       pulses and the 16-cycle wait); on the old design a flag 15 cycles
       ahead started a false occasion
   * - S2
     - high
     - With the report link held, occasion 1 in the peak unit and occasion 2
       complete, occasions 3 and 4 are dropped and 5 is accepted. The drops
       were counted in the next record pushed, so records 1, 2 and 5
       carried 2, 0 and 0, and a scheduler placed the records in the wrong
       occasions.
     - Every start flag takes an occasion number, dropped ones included. A
       started occasion carries its number and the drops since the previous
       started occasion with its energy buffer, so the records carry 0, 0
       and 2 and the numbers show the gap.
     - ``backpressure`` (drop counts 0, 0 and 2 with numbers
       0, 1 and 4) and ``overrun`` (an abort followed by a drop); both
       failed on the old design
   * - S3
     - high
     - A fabric reset pulse while the core correlates. The hclk-side RUNNING
       synchronizers were cleared, so a configuration write and ENABLE = 1 in
       the first cycles after the reset were accepted while the core still
       ran. The core ignored the rise and went on with its old
       configuration.
     - The hclk-side RUNNING synchronizers are set to 1 by the fabric reset
       and touched by no other reset. Writes are refused until both domains
       have stopped.
     - ``reset_fabric`` (configuration and ENABLE = 1 written
       in the first cycle after the reset get ERROR); the old design
       answered OKAY
   * - S4
     - high
     - A core reset falls just before the edge that loads a replica-store
       address. The asynchronous assertion reached the synchronous-reset
       registers between edges and untimed, so some address bits could take
       the reset and the write enable not, which overwrites another root.
     - Two flip-flops without a reset follow each reset synchronizer, and
       every synchronous reset and port ready comes from them, so the reset
       changes only at an edge and is timed.
     - the reset fan-out check, which found 4,271 register
       inputs reached on the routed netlist of R12 and none on L15, and
       the sign-off timing of the reset paths (F15)
   * - S5
     - medium
     - A core reset alone for 10 us. ``smp_tready`` stayed high while the
       FIFO write sides were in reset, so about 1,229 samples a stream were
       accepted and lost, and an occasion whose flag was among them was
       neither reported nor counted.
     - ``smp_tready`` is also low while the core reset, synchronized into
       the sample domain, is asserted.
     - ``reset_core`` (no sample accepted during a 10 us core
       reset, and the held flagged sample reported after it); the old
       design accepted 1,229 samples a stream

ROOT_MASK (release 1.1)
-----------------------

The ROOT_MASK change was reviewed before its RTL patch was written, by a
reviewer who had no part in it and who was given the requirements, the
specification and interface description of release 1.0, and the change. The
cases worked were each root muted alone, all eight muted, a mask with ROOTS
below 8, mask writes while ENABLE is 1, while a domain still runs and within
the settle count, a change of mask between runs, a fabric reset alone in
mid-occasion with a mask set, core and sample resets alone, an access in the
first cycle after each reset, and the address decode. The findings and their
fixes are below. The other cases held as specified. The specification and
interface description carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - ROOT_MASK = 0 was to leave every port exactly as in 1.0. A read of
       0x040 in 1.0 ends with ERROR and no wait state, and now completes
       OKAY. A write of 0 takes one wait state and OKAY where 1.0 gave
       ERROR.
     - Exactness is stated for every port except transfers to 0x040. The
       one 1.0 test that read 0x040 as unmapped now reads 0x044.
     - ``refused_config`` (0x040 mapped; 0x044, 0x07C, 0x080, 0x0C0,
       0x0FC, 0x400, 0x440, 0x840, 0xC40, 0x041 to 0x043 and sub-word
       transfers end with ERROR); the other 11 runs unchanged
   * - M2
     - high
     - Report link held, root 0 detecting in zones 0 to 2. With mask 0,
       zone 2 waits for room and the peak unit keeps its energy buffer.
       With mask 0x01 the occasion finishes and frees the buffer, so a
       later occasion is started instead of dropped, and DROPPED, drop
       counts and OCCASIONS differ from the unmasked run.
     - The rules are unchanged, and the outcome is stated: a muted zone
       never waits for room, so counts equal those of the unmasked run only
       while every push finds room.
     - ``backpressure`` (root 0 muted with the link held: occasion 816
       completes and only 819 is dropped, OCCASIONS 12 and DROPPED 806
       read while held)
   * - M3
     - medium
     - Fabric reset in mid-occasion with mask 0x01. The core's
       configuration copy belongs to the ENABLE crossing, which the fabric
       reset clears, so a reader could also clear the mask copy and report
       root 0 within the same occasion.
     - The core's copy is loaded at the start of a run and cleared by no
       fabric reset. Each occasion keeps the mask of its run, ROOT_MASK
       reads 0, and the next run takes the register's value.
     - ``reset_fabric`` (occasion finishes muted, ROOT_MASK reads 0 in the
       first cycle after the reset, a second fabric reset in the peak phase
       leaves the run's mask)
   * - M4
     - medium
     - ROOTS = 4 with masks 0xF0, 0x0F and 0xFF. Whether bits 7:4 read back
       as written, and whether ENABLE = 1 is accepted with every processed
       root muted, was not stated.
     - All eight bits are stored as written, bits at or above ROOTS have no
       effect, and no mask makes a configuration inadmissible.
     - ``silence`` (ROOTS = 4: 0xF0 equals the unmasked records, 0x0F is
       accepted and sends the end-of-occasion record alone with count 0)
   * - M5
     - medium
     - A ROOT_MASK write 2 to 15 cycles after the fabric reset ends, block
       idle. The state of the 16-cycle settle count after a fabric reset
       was not stated.
     - The fabric reset clears the settle count, so such a write is judged
       on the RUNNING bits alone.
     - ``reset_fabric`` (writes swept 0 to 23 cycles after the reset: the
       first is refused, a later one accepted, each response against the
       model)
   * - M6
     - low
     - The end-of-occasion count read as the zones that met the rule, and
       ROOT_MASK was missing from the lists of configuration registers and
       core copies, with the unmapped range still above 0x03C.
     - The count is of records sent, and the lists and range are amended.
     - ``silence`` and ``backpressure`` (counts against the model)

The plan of the 1.1 GHz speed grade (the specification's section on the
grade) was reviewed before any work on the grade, by a reviewer who had no
part in it and who was given the requirements, the specification with that
section and the grade's limits. The cases worked were the slack shifts at
0.909 ns, the uncertainties, the crossing and reset bounds, the group time
and the admission rule at the faster clock, the SLVT share, hold, the IR
drop at the grade's power, the energy read budget, the report link's
budgets and the closure plan. G1 is the testbench's own case, found when
the bench of release 1.1 was run at 0.909 ns, and it takes in the
reviewer's case on the bench. The other cases held as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The testbench of release 1.1 with core_clk at 0.909 ns in the design
       description and nothing else changed: ``overrun`` fails its own
       precondition (two-group occasions not predicted to drop, abort and
       drop) and then its comparisons, on both levels (Q0). Jobs last a
       fixed number of core cycles and groups a fixed number of sample
       cycles, so flags spaced for 1.0 ns jobs no longer overrun. The
       reviewer's case is of the same kind: one-group occasions of one
       repetition every 36 us, where a flag 185 us after the first
       hand-over is dropped at 1.0 ns and started at 0.909 ns, because the
       first occasion's buffer frees at 195.3 us and 177.5 us.
     - The testbench derives every scenario that depends on a job's length
       from the core period, keeps its preconditions, and fails with the
       reason where a run cannot reach its situation. The plan's fixed
       items now say that the testbench passes at any core period from 0.9
       to 1.0 ns before it is locked.
     - Q1 (``runs/bench_periods.rst``): both levels' benches at 0.9, 0.909,
       0.95 and 1.0 ns, every run with its precondition checked
   * - G2
     - medium
     - Useful skew on the lane product registers after the SLVT swap. Hold
       at FF is +1.5 ps at a product register's scan input (B1), so a later
       clock by more than 1.5 ps at FF fails hold there, in ``func`` and in
       ``shift``, and on the shortest functional input (product bit 0, one
       gate from the lane's input register). Ordering the chains cannot help
       once the skew lies inside one lane.
     - Every path into a register with useful skew is fixed for hold at FF
       in both modes with the delay that the tree gives at FF, and chain
       ordering is no longer offered as the remedy. B1's hold figure is
       stated as an FF session's, with the FF Liberty of each Vt.
     - the grade's sign-off hold at FF in ``func`` and ``shift``: +9.5 ps
       in both (K6, F20), with hold repaired at FF in both modes on every
       register after the tree and at global routing
   * - G3
     - low
     - The SLVT figures disagreed: 4,331 cells less 490 registers is 3,841,
       not the 3,492 to swap, and the peak path's slack after the swap,
       -56.8 + 207.5 ps, is +150.7 ps, not the +164.0 ps given.
     - The 3,492 are the cells not yet in SLVT, registers included. The
       peak path also gains 13.3 ps of setup time at ``detect`` (32.2 to
       18.9 ps in B1's report), which gives +164.0 ps.
     - B1 (``runs/grade_budget.rst``), and the grade's Vt count: 5.4%
       SLVT after synthesis, 4.0% after the plan at placement (K3) and 4.4%
       in the final netlist (F20)
   * - G4
     - low
     - sample_clk's setup uncertainty was given as 244 ps, below 3% of
       8.138 ns (244.14 ps).
     - The constraints compute 3% of each period and give 244.14 ps, as
       the plan now states. The limits' 244 ps is a rounding below it.
     - the sign-off's sdc check of every level, passed at
       ``prach_1g1`` in F20

Area-recovery derivative
------------------------

The plan of the derivative ``prach_compact`` (the specification's section on
it) was reviewed before its layout was judged, by a reviewer who had no part
in it and who was given the specification, which states the requirements,
and the derivative's limits. The cases worked were the outline in sites and
rows against the die goal, the utilization, the macro places against the
core, the keep-out and each other, the region areas against the synthesized
areas, the pins on each edge against its length and tracks, the bank read
path's wire budget, the IR-drop estimate and the macros' pin access. R15 to
R18 are the findings of the review of the architecture plan's section on
the derivative, and A1 to A7 those of this review. The other cases held as
planned.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R15
     - medium
     - Global placement runs at a density of 0.60 for every level. Regions
       sized at 65% of their synthesized area reach about 68.5% after the
       5.4% repair growth of F19, so the placer must push about 12% of each
       region's cells out of it.
     - Regions are sized at no more than 60% of their synthesized area, and
       the derivative places at a density of 0.65, a setting of its own
       level (``flow/compact_settings.tcl``). 1.0 keeps 0.60.
     - the density of each region after D0's first global placement:
       front-end strip 56.5%, store channel 44.4%, gap west of the rows
       34.3%, band 60.5%, strip above A 55.9% (``runs/compact_closure.rst``)
   * - R16
     - medium
     - With buffer A at the top beside the keep-out, A's row must start at
       x 82.3 um, and the front-end strip is at most 35.6 um wide, over 80%
       dense at the sample domain's synthesized area.
     - Buffer A lies below the keep-out and both rows run to the east core
       edge. The front-end strip is 50.2 um wide and holds the front ends
       at 59.4% of its free area.
     - the front-end strip at 56.5% after D0's first global placement; the
       floorplan check's macro legality and keep-out items on D0's placed
       and routed layouts
   * - R17
     - low
     - 137.8 um of core height is 510.4 rows. Rounding up as 1.0 did gives
       511 rows and a die of 210.98 x 142.29 um, 30,020 um2, over the goal.
     - The outline is stated in sites and rows: 3,828 sites by 510 rows,
       a die of 211.032 x 142.02 um, 29,971 um2.
     - ``die_area_um2`` = 29,971 in the derivative's sign-off (D0, the
       record run D2 and the release run F21), and the floorplan check's
       outline item
   * - R18
     - low
     - The 53% starting utilization cannot hold in a 30,000 um2 slot, and
       a check that holds the outline to itself passes any outline.
     - The departure from 53% is the derivative's decision, made because
       the slot sets the outline. Its floorplan check holds 66.4 +- 1% at
       the floorplan, 3,828 sites by 510 rows and a die aspect of
       1.5 +- 0.05.
     - ``make compact-check-floorplan``: 66.39% in D0, and an outline one
       row taller is refused in CI
   * - A1
     - high
     - The band (3,169 um2) holds the lanes and the energy unit, 2,290 um2,
       at 72%. The plan reached 58.9% only by pooling the band with the
       strip above A, 44 um away beyond buffer A.
     - The lanes' region is the band with the eight pair channels that open
       onto it (5,866 um2, 39.0%). Raising buffer A by one 2.16 um step
       (run D1) gave a band of 31.44 um, but its density after placement
       rose to 61.2%, its timing at global route fell from +25.2 to
       +19.2 ps and its global route overflowed, so D0's floorplan stays.
     - the band at 60.5% after D0's first global placement, and the lane
       multiplier and accumulator paths at global route (+30.8 and
       +31.6 ps in D0)
   * - A2
     - medium
     - The region table counted the 4.83 um gap west of the energy rows in
       two regions, and either then broke 60%.
     - The regions are disjoint, and the gap is one with the store channel
       (2,039 um2 for the FIFOs and the combiner, 47.9%). The floorplan
       stage writes the region table that the density measurement reads.
     - D0's region densities (``runs/compact_closure.rst``)
   * - A3
     - low
     - The unit areas and the remainder added to 8,738 um2, not to the
       8,683 um2 of cells and taps stated.
     - The table now takes every area from the synthesized netlist with
       the scan flip-flops (8,501 um2 of cells and 182 um2 of taps); the
       8,738 um2 were those after the first global placement, whose timing
       mode resizes cells.
     - the specification's region table (D0)
   * - A4
     - low
     - Buffer B's read pins lie up to 43 um below the band, so with its read
       register at the band's top the farthest bank is about 117 um away,
       over the 110 um of the read-path budget.
     - The figure is corrected. The placer chooses the register's place,
       and the sign-off times every bank's read path at both corners.
     - the energy read register class at global route (+218.1 ps in D0),
       and the sign-off's setup check (D0)
   * - A5
     - low
     - An outline one row taller passes the utilization (66.26%) and
       aspect clauses, so the planted fault exercises only the outline.
     - The check is also run on a floorplan with one energy bank left out,
       whose utilization of 65.1% it must refuse.
     - ``make compact-check-floorplan``, both planted faults refused
   * - A6
     - low
     - The AHB-Lite pins span x 2.22 to 110.56 um and the strip above A
       x 95.83 to 191.03 um, so only about 12 of 88 pins lie over the
       registers' strip.
     - The text is corrected. D1 spread the north pins over the strip
       together with a change of the band, and was not taken (its band
       density and global-route slack were worse); D0's pin places stand.
       The hclk paths keep over 600 ps of slack.
     - D0's hclk setup slack at global route (+620.4 ps) and its routed
       layout without a violation
   * - A7
     - low
     - The table's aspect of 1.486 is the die's, and the core's is 1.501.
     - The table and the check name the die's aspect.
     - the floorplan check's aspect item
