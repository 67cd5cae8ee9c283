Placement at 12 lanes (S12, P12a, P12b, E12)
============================================

With LANES set to 12, synthesis (S12) gave 54,137 cells, 9,683 of them
registers, and 17,714 um2 including the 22 macros. The outline was computed
again from it. Cells and taps take 8,661 um2 once the scan flip-flops are
swapped in, so with the macros' 10,214 um2 the core at 53% is 35,615 um2,
which was rounded to 4,280 sites by 571 rows (231.12 x 154.17 um, aspect
1.499, 52.97%).

The first placement (P12a) missed core_clk by 6 ps in the lanes' 8x8
products, which was within the 50 ps allowed at this stage. The routed
16-lane trial (R16) had shown an M4 spacing marker between banks of
neighbouring energy pairs, which abut in the plan's 103.4 um rows. A gap of
one halo (1.08 um) was put between pairs, which moves each row 3.2 um west.
With that floorplan the placement (P12b) met every clock:

============  ===========  =========  ==========
path group    worst slack  TNS        endpoints
============  ===========  =========  ==========
core_clk      +21.46 ps    0          8,566
sample_clk    +3,147.98    0          11,230
hclk          +733.14 ps   0          665
path delay    +273.91 ps   0          3,917
asynchronous  +853.61 ps   0          18
============  ===========  =========  ==========

The worst core_clk endpoints are a lane accumulator (lane 8), a lane product
(lane 9) and the peak unit's floor comparison. SLVT cells are 1,286 of the
56,975 standard cells of the placed DEF (2.3%, taps and end caps counted as
cells, macros not).

The floorplan check passed utilization, aspect, keep-out, taps (worst cell
12.5 um from a tap), pin edges, macro orientation and channels, chains and
routing layers. Chain balance is open: the 315 hclk flip-flops make one
chain against 623 to 624 in the 6 core and 9 sample chains (98% apart, 10%
in the plan), and the item stands in ``signoff/pending``.

The early sign-off on the placed DEF (E12) passed lock, placement (taps),
exceptions, constrained and sdc in both modes and all corners, in 1,719 s
with 4 jobs:

::

   PASS  exceptions   3 of 3 items passed, 1718 s
   PASS  constrained  19 of 19 items passed, 1718 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, hresetn, sample_rst_n
   PASS  sdc          22 of 22 items passed, 1719 s
   figures: timed_endpoints=41248 exceptions=10 excepted_endpoints=17792 max_delays_ns=21.638

The layout picture of P12b is ``runs/prach_placed.png``.
