=====================================
Run r15: closure of release 2.1
=====================================

Cause
=====

Release 2.1 (HLB Specification, section 17) takes the RTL patch
``lowpower/0007-lowpower-rtl.patch``, which gates each macro clock pin and
tightens or adds 35 clock gates, the grade's layout with a new memory-gate
step in the clock tree stage, a tree with smaller leaves, the scan order by
leaf and a recovery stage. Each trial below ran the stages in a folder of
its own from the same netlist, with the settings named, in about four
minutes to the routed database and ten more for the recovery and ECO
stages.

RTL and bench
=============

The RTL patch's first placement (ideal clocks, ``scan_en`` left out) gave
-41.8 ps functional, against -63.4 ps for release 2.0, and every new enable
met with 114 ps or more (HLB Specification, section 17.6). The grade's 31
bench runs passed on it at 1 ns with ID revision 5 expected, and ``make
bench-lp`` later passed 36 of 36 with the bench patch, with the
counter-wrap bench and seeds 33 to 96 at 4.000 on all four rates. The
workload run ends at the same cycle (14,770) with the same figures on the
benches of releases 2.0 and 2.1.

Route
=====

The first full run stopped in the routing stage::

    overflow repair       2 gcells over capacity by 2 tracks
    Error: route.tcl, 77 global route of the repair left overflow

The two gcells lay at x 117 um, y 45 to 51 um, in the 9.6 um gap between
the now-serving macro and the bank row. A map of the global route there
showed M2, M4 and M6 at 14 to 15 of their 15 tracks over the whole gap.
More rounds of the router (``-congestion_iterations 100``) gave the same
route. The following table gives the trials.

========================================= ============ ========= ==============
Trial                                     Overflow     Placed    ECO stage
                                                       slack     (OpenRCX)
========================================= ============ ========= ==============
M2 reserve 0.05 instead of 0.1            1 gcell      -41.8 ps  not run
M2 reserve 0.0                            0            -41.8 ps  setup -21.5 ps
                                                                 left
Now-serving macro 4.32 um lower           0            -109.4 ps setup +29.2,
                                                                 hold +5.0 ps
Now-serving macro 2.16 um lower           0            -57.0 ps  setup -17.4 ps
                                                                 left
========================================= ============ ========= ==============

Two grid steps drew the lock unit away from the port registers and put
port 3's UNLOCK request to the lock's stage 2 at -109 ps at placement,
which the repair closes. One step kept the placed slack at -57.0 ps, within
release 2.0's -63.4 ps, but its final layout read -17.4 ps of setup on the
extracted wires, with or without the recovery stage, and the ECO stage
stopped there. Two steps are used, and the placed slack of -109 ps stays an
open item against the aim of no worse than release 2.0's -63 ps.

Equivalence
===========

The final netlist of the trial with the macro 4.32 um lower failed the
sign-off's workload run in the power check (a LOCK of ticket 0 never
granted), and the equivalence check ended without a proof. The placed
netlist was proved equal to the RTL in 12 s, the tree's netlist without
the scan reorder too, and the tree's netlist with it not. A comparison of
the two netlists, through buffers and inverters, found an input of an
OAI22 that had moved from a waiter's stored bucket bit to
``u_port[4].rsp_thread[0]``: the reorder had reconnected the input of the
buffer before a chain's scan output, and that buffer also drove logic. The
reorder now leaves such a buffer in place and reaches the scan output
through a buffer of its own, and counts a macro's pins as loads. The
tree's netlist was then proved equal to the RTL.

Clock points of the memory gates
================================

On the first placement, the gate clocked one buffer earlier than the
nearest register's leaf gave 1,483 hold buffers at the macro inputs after
the tree against 2,038 from the leaf, and the memory pins arrived 28 ps
earlier at SS (HLB Specification, section 17.7). The finish stage's own
extraction then read hold at -31 ps on the bank write data, but the ECO
stage, which extracts as the sign-off does, read +8.8 ps before any repair,
so the difference lies in the router's extraction of these nets and not in
the layout.

Recovery
========

On release 2.0's database the first recovery stage swapped 14,433 cells,
saved 1.04 mW at TT and left the ECO stage at -0.2 ps and one limit fault.
On release 2.1 it judged each swap by the design's worst slack and limit,
and because the final database starts with 12 slew faults of hold buffers
(repaired later by the ECO stage), it let 12,052 new faults through. Each
swap is now judged on the cell's own pins as well: 40 ps over the setup
requirement, over the hold margin, and output slew within 80% of 320 ps.
With the macro 4.32 um lower the stage swapped 14,023 cells (10,310
resized, 3,713 to a higher threshold), and the ECO stage closed at +1.9 ps
setup and +1.0 ps hold with no limit fault. The following table gives the
sign-off's power check of both databases of that trial.

========================= ============ ============ ============
Group (mW)                Release 2.0  Without      With
                          (run r13)    recovery     recovery
========================= ============ ============ ============
Macros, assumed           41.22        41.22        41.22
Macros, Liberty           35.69        19.12        19.13
Clock network             7.11         4.24         4.25
Sequential                14.59        10.93        10.68
Combinational             15.43        13.93        13.24
Total                     114.04       89.42        88.52
Cell power                37.14        29.09        28.17
Leakage                   1.36         1.34         1.33
========================= ============ ============ ============

The memory gates saved 16.6 mW, the whole bound of the plan, because the
model charges its clock energy at every edge. The cell levers saved 9.0 mW
against the plan's 6.3 mW: the flops 3.9 mW, the clock tree 2.9 mW and the
combinational cells 2.2 mW, of which the recovery stage brought 0.9 mW.

Hold buffers
============

The following table gives the hold buffers by the end of their chain on
the trial with recovery, against release 2.0 (run r13).

=================== ============ ============
Class               Release 2.0  Release 2.1
=================== ============ ============
Port inputs         2,243        2,526
Macro inputs        2,118        1,658
Flop D pins         1,571        1,237
Scan hops           4,319        444
Other               136          185
Total               10,387       6,050
=================== ============ ============

The release run r16 repeats the flow from a clean clone on the final
settings and gives the sign-off's figures.
