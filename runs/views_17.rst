Hand-off views and their checks (V17)
=====================================

The final layout of commit ``f501bed`` (the whole back end at 12 lanes) was
copied into a build folder of its own, and ``make views THREADS=4`` found
every stage up to the views unchanged by its stamp and added the copy of the
layout stream. The layout's own timing summary gives +25.6 ps of setup on
``core_clk`` at SS, +9.9 ps of hold at FF and 0 router markers. The scripts
and targets of the checks are those of the ``views`` branch after
``f501bed``.

Parasitics
----------

The first read-back of ``prach_ss.spef`` left 130 drivers unannotated: 128
nets that have a driver alone and no metal (unused ``CON`` and ``SN``
outputs of full adders), which the extraction does not write, and 2 ``CON``
pins that have no net at all. Each corner's session now appends the 128 nets
with no capacitance, and the three corner views, models included, were
written again (25 s each).

=========================  ==========  ==========
figure, ``prach_ss.spef``  before      after
=========================  ==========  ==========
nets in the file           67,216      67,344
unannotated drivers        130         2 (no net)
=========================  ==========  ==========

Checks
------

``make check-views THREADS=4`` takes 8.5 minutes. Each damaged copy was
refused first:

=========  ===================================  ==========================================
check      damage                               refusal
=========  ===================================  ==========================================
abstract   ``core_clk`` moved 1.08 um along     ``pin core_clk: at (135.768, 0) um on M5,
           the south edge                       layout at (134.688, 0) um on M5``
abstract   ``core_clk`` renamed                 ``pin core_clk_renamed is not in the layout``
sdc        ``haddr[0]`` renamed in its first    ``port 'haddr_renamed[0]' not found``
           input delay
spef       net ``_000001_`` removed at SS       ``not annotated:
                                                registers.cfg_reps\[0\]$_DFFE_PP_/QN``
model      setup arc of ``hready`` scaled by    ``hready setup: flat 1123.03 ps, model
           1.1 at SS                            1102.81 ps``
=========  ===================================  ==========================================

On the views themselves, three checks passed and the model check failed:

::

   PASS abstract: size, pin names, directions, layers, edges and shapes match the layout
   sdc: unconstrained endpoints 16 in func (scan inputs and outputs), 0 in shift
   PASS sdc: both modes read back on the final netlist with every object found and every endpoint timed in some mode
   PASS spef ss: build/views/prach_ss.spef, 67344 nets, every driven net annotated (2 output pins without a net)
   PASS spef tt: build/views/prach_tt.spef, 67344 nets, every driven net annotated (2 output pins without a net)
   PASS spef ff: build/views/prach_ff.spef, 67344 nets, every driven net annotated (2 output pins without a net)
   model less flat, over 1746 port figures: from -41.07 ps (hrdata[2] setup at ss) to +1.55 ps (rpt_data[42] hold at tt)
   FAIL model: 78 faults (ss 36, tt 24, ff 18)
   check-views: 3 passed, 1 failed (model)

The abstract has 332 signal pins (west 142, north 88, east 66, south 36) and
2 supply pins on a die of 235.44 x 158.49 um. The 16 endpoints that func
leaves open are the first scan inputs of the chains, which shift times.

Model against flat timing
-------------------------

Both sides read the func constraints as before the tree, so the port budgets
count from the clock at the port. The hold slacks at the inputs are
therefore negative on both sides and are not the block's own figures; only
the differences count. Slacks are the worst of the group in ps, and the
difference is model less flat at the port where it is largest.

======  =====  =====  =======  ========  ========  ============================  ========  ========  ============================
corner  group  ports  dir      setup     setup     setup difference              hold      hold      hold difference
                               flat      model                                   flat      model
======  =====  =====  =======  ========  ========  ============================  ========  ========  ============================
ss      smp    136    input    3574.34   3574.03   +0.53 (smp_tdata[36])         -130.35   -131.36   -6.71 (smp_tvalid[2])
ss      smp    4      output   2943.61   2940.25   -3.55 (smp_tready[1])         690.10    681.53    -8.57 (smp_tready[3])
ss      ahb    52     input    801.52    801.43    -0.33 (hwdata[25])            -39.65    -41.64    -9.84 (hwdata[19])
ss      ahb    34     output   536.13    506.20    -41.07 (hrdata[2])            258.93    259.15    -16.56 (hrdata[15])
ss      rpt    1      input    364.60    365.16    +0.56 (rpt_ready)             -121.60   -130.78   -9.18 (rpt_ready)
ss      rpt    65     output   87.37     85.64     -1.96 (rpt_data[32])          314.06    315.28    +1.30 (rpt_data[34])
tt      smp    136    input    3697.39   3697.35   +0.51 (smp_tdata[121])        -105.61   -106.40   -4.39 (smp_tvalid[2])
tt      smp    4      output   3245.06   3238.81   -6.26 (smp_tready[1])         475.17    469.04    -6.13 (smp_tready[0])
tt      ahb    52     input    965.47    965.40    -0.37 (hwdata[25])            -36.09    -36.71    -5.93 (hwdata[19])
tt      ahb    34     output   795.84    776.69    -26.29 (hrdata[2])            174.22    174.50    -11.63 (hrdata[15])
tt      rpt    1      input    412.02    413.15    +1.13 (rpt_ready)             -94.66    -101.27   -6.61 (rpt_ready)
tt      rpt    65     output   225.36    223.38    -2.21 (rpt_data[14])          217.32    218.83    +1.55 (rpt_data[42])
ff      smp    136    input    3762.11   3762.18   +0.47 (smp_tdata[26])         -91.97    -92.62    -3.32 (smp_tvalid[2])
ff      smp    4      output   3413.62   3409.04   -4.58 (smp_tready[1])         350.47    344.70    -5.77 (smp_tready[1])
ff      ahb    52     input    1056.90   1056.85   -0.30 (hwdata[25])            -34.40    -34.73    -3.51 (hready)
ff      ahb    34     output   940.01    923.68    -19.17 (hrdata[2])            125.94    126.07    -8.93 (hrdata[14])
ff      rpt    1      input    434.58    435.69    +1.11 (rpt_ready)             -80.45    -84.97    -4.52 (rpt_ready)
ff      rpt    65     output   302.60    300.81    -1.92 (rpt_data[31])          161.94    163.33    +1.43 (rpt_data[14])
======  =====  =====  =======  ========  ========  ============================  ========  ========  ============================

The 16 ``scan_in`` and 16 ``scan_out`` ports have no figure on either side,
since func holds them as false paths. The clock insertion over the
registers, without derates, in ps:

======  ==========  ========  ========  ========  ========
corner  clock       min flat  min       max flat  max
                              model               model
======  ==========  ========  ========  ========  ========
ss      core_clk    173.50    174.82    247.49    248.98
ss      sample_clk  186.47    187.02    206.21    206.91
ss      hclk        79.14     79.47     88.16     88.51
tt      core_clk    126.34    127.94    178.40    180.16
tt      sample_clk  136.16    136.70    150.86    151.46
tt      hclk        57.96     58.23     65.20     65.48
ff      core_clk    99.67     101.15    139.90    141.58
ff      sample_clk  107.27    107.80    119.94    120.50
ff      hclk        46.05     46.26     52.20     52.47
======  ==========  ========  ========  ========  ========

Of the 78 figures beyond 5 ps, 65 are hold and 13 setup, 66 at outputs and
12 at inputs, and every one is pessimistic. They lie at ``hrdata`` (50) and
``smp_tready`` (16), which the model marks as behind gates whose inputs
share a net (as it does ``hreadyout`` and ``hresp``, which stay within the
bound), and on hold at ``hwdata`` (7, six bits), ``rpt_ready`` (2),
``smp_tvalid`` (2) and ``hready`` (1). The tool that writes the model times
such inputs as switching together, and the flat timing takes them one by
one. A trial model of SS written with them taken one by one, kept
outside the project, agreed with the flat timing from -1.96 ps to +1.30 ps at
every port, and passed at SS.

A trial session at SS that left the model instance out of the 5% cell
derates put the output setup slack above the flat figure by up to 41.65 ps
(``smp_tready[2]``), 36.24 ps (``hresp``) and 18.23 ps (``rpt_valid``), so
the models' clock-to-output arcs hold no derate and the level above must
apply its own.

Models written as the flat timing (V18)
---------------------------------------

The models are meant to give the level above the block's timing as the
sign-off timed it, flat and one input at a time. From commit ``9028065`` each
corner's session writes its model with shared gate inputs taken one by one
(``tools/timing_model.tcl``). ``make check-views THREADS=4`` on the same
layout then passed all four checks, the damaged copies again refused:

::

   model less flat, over 1746 port figures: from -2.21 ps (rpt_data[14] setup at tt) to +1.55 ps (rpt_data[42] hold at tt)
   PASS model: every port's setup and hold slack and each clock's insertion within 5 ps of the flat timing at ss, tt, ff
   check-views: 4 passed, 0 failed

=====================================  ===================  ===================
figure                                 V17                  V18
=====================================  ===================  ===================
port figures beyond 5 ps               78 of 1,746          0 of 1,746
most pessimistic                       -41.07 ps            -2.21 ps
                                       (``hrdata[2]``, SS)  (``rpt_data[14]``,
                                                            TT)
most optimistic                        +1.55 ps             +1.55 ps
clock insertion, largest difference    1.76 ps              1.76 ps
=====================================  ===================  ===================

The same check in the own checks of the closure run F17 printed the same
figures. Model less flat in ps, worst of each group, V18 and F17:

======  =====  =====  =======  =============================  =============================
corner  group  ports  dir      setup difference               hold difference
======  =====  =====  =======  =============================  =============================
ss      smp    136    input    +0.55 (smp_tvalid[1])          -0.73 (smp_tvalid[1])
ss      smp    4      output   -1.29 (smp_tready[1])          +0.12 (smp_tready[1])
ss      ahb    52     input    +0.37 (hwdata[5])              -0.39 (hwdata[6])
ss      ahb    34     output   -1.13 (hrdata[15])             +0.34 (hrdata[1])
ss      rpt    1      input    +0.93 (rpt_ready)              -1.43 (rpt_ready)
ss      rpt    65     output   -1.96 (rpt_data[32])           +1.30 (rpt_data[34])
tt      smp    136    input    +0.52 (smp_tvalid[1])          -0.62 (smp_tdata[124])
tt      smp    4      output   -0.76 (smp_tready[3])          -0.11 (smp_tready[2])
tt      ahb    52     input    +0.24 (haddr[10])              -0.29 (haddr[10])
tt      ahb    34     output   -1.07 (hrdata[8])              +0.29 (hreadyout)
tt      rpt    1      input    +1.37 (rpt_ready)              -1.60 (rpt_ready)
tt      rpt    65     output   -2.21 (rpt_data[14])           +1.55 (rpt_data[42])
ff      smp    136    input    +0.47 (smp_tdata[26])          -0.59 (smp_tdata[31])
ff      smp    4      output   -0.63 (smp_tready[3])          +0.20 (smp_tready[1])
ff      ahb    52     input    +0.18 (haddr[9])               -0.32 (hwdata[17])
ff      ahb    34     output   -0.65 (hresp)                  +0.19 (hrdata[12])
ff      rpt    1      input    +1.29 (rpt_ready)              -1.55 (rpt_ready)
ff      rpt    65     output   -1.92 (rpt_data[31])           +1.43 (rpt_data[14])
======  =====  =====  =======  =============================  =============================

The clock insertion is as in the V17 table above.

Open
----

* The models hold the func mode alone, so the scan ports and the shift
  budgets are not modelled or compared.
* The constraint check sets ``SE`` to 0 on the 18 clock gates in its own
  session, because the timer passes no rising edge through a gate whose
  ``SE`` is held at 1. Without that, shift left 9,792 endpoints behind the
  gates unconstrained.
* The TT and FF parasitics differ from SS only in their name, since the kit
  has one set of extraction rules. The SPEF check shows that every driven net
  is annotated, not that the values are right.
* The abstract check compares size and pins, not the obstructions. The
  layout stream is copied, not checked, and the macro placement table is
  not checked.
