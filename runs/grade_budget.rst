Budgets of the 1.1 GHz grade (B1)
=================================

The speed grade ``prach_1g1`` runs release 1.1 with core_clk at 0.909 ns
and 27.3 ps of setup uncertainty. Before the grade is built, B1 times the
routed layouts of the release run F19 at the grade's clock, to find what
fails, by how much, on which cells, and what SLVT can gain there. B1 is one
``make grade-budget`` on commit ``a6dd0f1``, with ``$F19`` the build folder
of F19, which was only read:

::

   make grade-budget LAYOUT=$F19/layout ECO_LAYOUT=$F19/eco/layout GRADE_SIGNOFF=$F19/signoff

For each level, ``scripts/grade_budget.tcl`` reads the kit's SS Liberty of
the three Vt and the memories' typical views, the routed netlist
(``final.v``) and the SS parasitics that the sign-off of F19 extracted, and
stops if a loaded net is left unannotated. It then writes a scratch copy of
``constraints/prach_func.sdc`` in which only the core period and core_clk's
setup uncertainty differ, reads it with the clock tree built, so that the
clocks are propagated, and checks core_clk's period. Each level is timed at
1.0 ns with 30 ps, at 0.909 ns with 27.3 ps, and at FF at 0.909 ns for
hold. The target took 10 min 14 s on 4 threads, beside other work on the
machine.

The target first gives the script a missing SPEF and then a copy of the 1.0
netlist whose 780 lane product registers have their D pins cut, and both
must fail:

::

   Error: grade_budget.tcl, 13 grade_budget: cannot read build/grade/missing.spef
   grade-budget: the missing SPEF was refused
   Error: grade_budget.tcl, 231 grade_budget: no path for lane multiplier
   grade-budget: the netlist with the lane products cut was refused

At 1.0 ns the script gives the sign-off figures of F19 (+36.1 ps at level
``prach``, +31.5 ps at ``prach_eco``, sample_clk +3,164.8 ps and hclk
+589.9 ps at ``prach_eco``), the energy paths of F17 and hold at SS of
+27.9 ps, so its libraries, parasitics and constraints match the sign-off's
session.

Budgets
-------

Setup slack at SS in ps. The rows are those of the 1.1 layout, except where
a row names 1.0, and the 1.0 layout gives the same lane and energy paths.
Paths that include a memory are estimates on its typical view.

==============================================  ========  ========
path                                            1.0 ns    0.909 ns
==============================================  ========  ========
lane multiplier, ``g_lane[2]`` ``input_i[1]``   +36.1     -52.2
to ``product_ii[14]``
peak detection, ``threshold[8]`` to ``detect``  +31.5     -56.8
peak detection, 1.0                             +67.8     -20.5
bank read, buffer A (estimate)                  +395.5    +307.2
bank read, buffer B (estimate)                  +312.7    +224.4
read-add-write, buffer A (estimate)             +148.3    +60.0
read-add-write, buffer B (estimate)             +132.5    +44.2
sample_clk to core_clk, max delay               +439.6    +348.6
hclk to core_clk, max delay (estimate)          +518.5    +427.5
core_clk to sample_clk, max delay               +804.6    +713.6
core_clk to hclk, max delay                     +716.4    +625.4
``core_rst_n`` to core_clk                      +944.4    +853.4
``sample_rst_n`` to core_clk                    +893.9    +802.9
``hresetn`` to core_clk                         +942.7    +851.7
sample_clk, worst                               +3,164.8  +3,164.8
hclk, worst                                     +589.9    +589.9
hold at FF, worst                               +9.3      +9.3
==============================================  ========  ========

Every core_clk setup slack moved by exactly 88.3 ps (91 ps of period less
2.7 ps of uncertainty), and every max-delay and reset path by 91 ps, since
the netlist, placement and clock tree are those of 1.0 GHz. The hclk
crossing ends at the ``ce_in`` pin of a replica store.

At 0.909 ns 161 core_clk endpoints fail on each layout, with a TNS of
-3,190.9 ps on the 1.1 layout and -3,128.6 ps on the 1.0 one. No max-delay
path fails. On the 1.1 layout:

::

   core_clk: 161 failing endpoints, TNS -3190.9 ps
     peak, other: 2, worst -56.8 ps at core.peak.detect$_DFFE_PP_/D
     lane products: 86, worst -52.2 ps at core.correlator.g_lane[2].u_lane.product_ii[14]$_DFF_P_/D
     peak thresholds: 29, worst -38.4 ps at core.peak.threshold[55]$_DFFE_PP_/D
     lane accumulators: 21, worst -34.8 ps at core.correlator.g_lane[11].u_lane.accumulator_q[24]$_DFF_P_/D
     peak products: 13, worst -22.6 ps at core.peak.product[40]$_DFF_P_/D
     energy unit: 10, worst -19.9 ps at core.correlator.u_energy.square_q[30]$_DFF_P_/D

The other peak endpoint is ``above_floor`` at -10.9 ps. The 1.0 layout has
the same groups, with ``detect`` at -20.5 ps and the thresholds at
-38.5 ps.

Cells on failing paths
----------------------

A cell counts when one of its pins has negative setup slack at 0.909 ns,
and cells that drive a clock are left out. ``scripts/cell_counts.py``
counts them by unit (depth 3) and Vt:

=============================  ======  =========  ======  ======  ======
unit, 1.1 layout               cells   registers  LVT     RVT     SLVT
=============================  ======  =========  ======  ======  ======
``core.correlator.g_lane[*]``  3,331   404        1,786   896     649
``core.peak``                  802     73         450     201     151
``core.correlator.u_energy``   195     10         97      59      39
``core.control``               2       2          0       2       0
``core.correlator``            1       1          1       0       0
total                          4,331   490        2,334   1,158   839
=============================  ======  =========  ======  ======  ======

The 1.0 layout has 4,310 such cells, 838 of them SLVT (``core.peak`` 781).
The two control registers are copies of TH_DET, and the correlator's is
``peak_data_buffer``.

::

   cells: 59819 standard cells and 22 macros, 1938 SLVT (3.2%), limit 28% = 16749
   cells on failing paths: 4331, 839 of them SLVT; all in SLVT gives 5430 (9.1%)

SLVT alone
----------

The script swaps cells to their SLVT versions with ``replace_cell`` in the
timer and times again, without saving. Each path is timed through every pin
that it had before. The figures are estimates, because nothing is resized,
legalized or routed again.

::

   lane multiplier in SLVT: 14 of 19 cells swapped, arrival 1090.9 to 927.1 ps, slack -52.2 to 127.2 ps
   peak detection in SLVT: 26 of 27 cells swapped, arrival 1102.4 to 894.9 ps, slack -56.8 to 164.0 ps
   every failing cone and both paths in SLVT, 3492 cells swapped: core_clk worst 0.4 ps, 0 failing endpoints, TNS 0.0 ps

On the lane path the input register was SLVT already and still takes
108.0 ps from its clock at fanout 20, and the product register's setup time
falls from 38.6 to 22.9 ps in SLVT. The 1.0 layout gives the same lane
figures, and +0.4 ps with its 3,472 cells swapped.

Hold at FF with the same cells in SLVT falls from +9.3 to +1.5 ps on both
layouts. The worst path is a scan input between two lanes, launched by an
accumulator register that the swap made SLVT (report lines shortened):

::

   hold with 3492 cells of failing_cells.txt in SLVT: worst 1.5 ps, core.correlator.g_lane[4].u_lane.product_qi[4]$_DFF_P_/SI

     99.8 ^ core.correlator.g_lane[3].u_lane.accumulator_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    123.5 v core.correlator.g_lane[3].u_lane.accumulator_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    123.5 v core.correlator.g_lane[4].u_lane.product_qi[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
            1.5   slack (MET)

Room for useful skew, as the worst setup slack into the launching register
and out of the capturing one, at 0.909 ns on the 1.1 layout: 665.0 and
339.0 ps on the lane path, 61.4 and 279.5 ps on the peak detection path.

IR drop
-------

B1 does not run the IR analysis. The estimate in the specification scales
F19's figures: 69.9 mW of dynamic power (internal 65.9, switching 4.0) by
1.1, 2.9 mW of leakage unchanged and the limits' memory power from 50.0 to
55.0 mW, at most 134.8 mW, and the drop of 1.40% on VDD and 1.31% on VSS by
at most 1.1, to 1.54% and 1.44%. The leakage split (2.8 mW in the macros) is
the sum over the macros in F19's power by instance.

Not measured
------------

* The grade's own synthesis, placement, tree and routing, which will move
  every figure above. B1 times the 1.0 GHz layouts.
* Duplicating the lanes' input registers, sizing, region placement and
  useful skew. Only the room for skew was measured.
* The SLVT swap's leakage and power, and its effect on the IR drop.
* Hold at FF after the swap was measured, but no hold repair.
* The shift mode and the TT corner at the grade's period. Shift runs every
  clock at 10 ns, so the grade does not change it.
* The memories have typical views only, so every path through a bank or a
  replica store is an estimate, as in F17 and F19.
