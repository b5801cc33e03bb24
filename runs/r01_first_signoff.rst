===========================================
Run r01: first whole sign-off of the layout
===========================================

The first complete pass took the RTL of commit 551aa7e through synthesis,
floorplan, placement, clock tree, routing and finishing with ``make finish``
in 1 min 51 s on 8 threads, and then through a whole sign-off run, which took
58 minutes. It ended SIGNOFF FAIL with 26 checks passed and three failed:
drc, clocks and record.

Results
=======

The following table gives the main figures of the run.

======================================= ==============================
Figure                                  Value
======================================= ==============================
Synthesized cells                       49,780
Placed instances                        68,026
Utilization                             49.9 %
Setup slack, func, SS                   +0.099 ns
Hold slack, worst (shift, FF)           +0.005 ns
Global route                            652 tracks over on 644 gcell edges
Router violations                       0
DRC markers outside the stock rules     2,421 in two rules
Clock slew at TT                        84.3 ps (limit 60 ps)
Static drop                             1.10 % (7.7 mV)
Power                                   95.3 mW
Lines and branches covered              100 % and 100 %
Mutants caught                          96.7 % and 100 % (control)
======================================= ==============================

Failures
========

The drc check reported two rules that stock blocks never break::

    fail rule/M7.W.2: 208 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 2213 of 'Min. spacing between V6 : 45nm'

Both sit on the power grid. The M6 straps reached the M9 mesh through a
stacked via, which leaves an M7 pad as wide as the M9 strap and a dense V6
array. The fix gives M7 narrow straps under the mesh, so that each via
stack lands on metal of legal width, with wider cut pitches.

The clocks check failed on 62 register clock pins with a slew of up to
84.3 ps at the typical corner, against 60 ps (for example
``u_port[4].head_bucket[8]``). The clock tree was rebuilt with each memory
clock pin on a buffer of its own, which was committed after this run.

The record check failed because ``runs/signoff.csv`` did not yet exist. It
is written with ``--record`` on the run that the release rests on.

Global routing left overflow on 644 gcell edges, although detailed routing
then finished with no violation. The flow now stops when global routing
leaves overflow, so that detailed routing starts only from a clean global
route.

Not checked
===========

The survivor of the mutant draw (``rtl/hlb_ingress.sv``, ``!ring_empty``
stuck at 1) is listed in the mutants report and was not yet answered by a
test. The own scripts of the project were not run on this layout.
