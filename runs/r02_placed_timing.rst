=========================================
Run r02: placed timing and the RTL freeze
=========================================

After global placement, before the clock tree and its repair, the layout of
r01 missed the core clock by 139 ps at SS (TNS -15.3 ns over 780
endpoints). The target for the RTL was a placed WNS no worse than 5% of the
period, -0.059 ns, so that closure does not rest on late repair.

Cause and fix
=============

The worst path ran from a port's head register through the lock arbiter and
the head select to the row compare that feeds ``u_lock.stage2_forward``::

    u_port[0].head_unlock -> arbiter -> head select -> row compare
    -> u_lock.stage2_forward                             -139.1 ps

Three RTL changes followed, each with every bench run passing:

1. The lock arbiter picks UNLOCK and LOCK heads side by side and chooses the
   kind last. Every port's row compare and ticket increment are made before
   the head select (commit ab0db63).
2. The bank arbiter's priority search is flat, and the north and south write
   data select follows the requests rather than the grant (commit 189ad26).
3. The port's skid entry and head fields sit behind clock gates, and the
   lock arbiter's reset and sweep gating is applied last (commit 0f86bec).

The following table gives the placed timing at SS in the functional mode.

============ =========== =========== ========= =======
Step         WNS (ps)    TNS (ps)    Failing   Cells
============ =========== =========== ========= =======
r01 RTL      -139.1      -15,330     780       49,790
After 1      -64.3       n/a         n/a       n/a
After 2      -55.9       n/a         n/a       n/a
After 3      -55.8       -280        16        47,449
============ =========== =========== ========= =======

The equivalence check of the placed netlist against the RTL passed after
the last change. The same netlist placed with a different flow state varied
by up to 40 ps, so the 3 ps of margin to the target is not robust.

Remaining paths
===============

Two paths still fail at placement and are closed by the repair after the
clock tree: the lock arbiter through the head select to the now-serving
macro's read address (-55.8 ps), and ``u_egress.retire_pointer`` through the
256-entry done lookup to the egress bank request (-47.9 ps).

RTL freeze
==========

The RTL is frozen at commit 0f86bec. Its synthesis gives 47,449 cells, of
which 12,554 are registers, and 18,028 um2 of area, 11,558 um2 of it in the
ten macros. The floorplan sets the outline from this area after the scan
flop swap at 46% utilization and 1.25:1. From here on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
