Power grid for the 3% IR-drop limit (G12, P12g)
================================================

The static IR drop of G12 was 6.29% on VDD and 6.20% on VSS against the
specification's 3% per rail, with 122.7 mW of power, 112.1 mW of it in the
22 macros. Sign-off feeds each rail over its M9 pin straps along their whole
length, so the drop lay below M9. The worst point was energy buffer A bank 3:

::

   Worstcase voltage: 6.56e-01 V
   Average IR drop  : 1.43e-02 V
   Worstcase IR drop: 4.40e-02 V
   Percentage drop  : 6.29 %

Diagnosis
---------

The current and voltage files of G12 were read strap by strap, and an own
solver run on the same layout (an estimate outside the project) reproduced
the 44.0 mV. Setting one layer at a time to almost no resistance showed
where the drop lay:

=========================  ==========  ==========
layer near zero            worst (mV)  mean (mV)
=========================  ==========  ==========
none                       44.0        14.3
M6                         20.1        13.0
M7                         24.2        7.3
M5                         32.9        14.4
M8                         35.1        8.8
V6 to V8                   41.0        12.8
V4 and V5                  41.8        14.0
=========================  ==========  ==========

The worst point was set by the M6 and M5 runs into the banks, and the mean by
the M7 and M8 spans between sparse straps. Bank A3 had no M7 strap above it,
the nearest being 8.7 um to either side. One M9 strap carried 45.5 mA into
M8 at only four crossings, and each bank reached its M4 pins through two M5
straps a net.

Fix
---

The energy rows draw about 12.3 uA/um2, 2.5 times the block's mean. For a
strap fed at both ends the drop is about ``q L^2 r / 8``, so the spans were
cut where they counted:

==============  ==========  ==========  ===========================
strap           before      after       estimate after
==============  ==========  ==========  ===========================
M7 pitch        21.6 um     10.8 um     M6 runs of 5.4 um at most,
                                        3.7 mV (about 10 before)
M8 pitch        43.2 um     10.8 um     M7 spans of 5.4 um, 1.4 mV
M9 pitch        43.2 um     21.6 um     M8 spans of 21.6 um, 1.9 mV
macro M5 pitch  4.32 um     2.16 um     four straps a net on each
                                        bank, 2.3 mV
==============  ==========  ==========  ===========================

Widths and cut pitches stayed as they were. M8 and M9 carry no signals, so
their density costs no routing; M7 lost 5.9% of its capacity and M5 3.6%.
The estimate for the whole was 11 mV (1.6%).

Result
------

P12g is the netlist of S12 taken to a routed layout with the new grid, and
its IR check ran on the bench of ``4ef2b75``, which matches that netlist:

==================  ==========  ==========
figure              G12         P12g
==================  ==========  ==========
IR drop VDD         6.29%       1.40%
IR drop VSS         6.20%       1.31%
worst point         bank A3     bank B2
power               122.7 mW    122.6 mW
DRC                 0           0
router violations   0           0
core_clk WNS (SS)   +26.2 ps    +20.9 ps
hold (FF)           +8.6 ps     +10.8 ps
==================  ==========  ==========

The setup loss of 5.3 ps is within the spread seen between placements of
one netlist (slack was already 4 ps lower at placement, before any routing),
and no control run with the old grid was made to separate the two. The
result counts the 11 M9 straps a rail as ideal sources, since they are the
block's supply pins. The top must connect to every one of them along its
length, as the integration notes say.
