============================================
Run r20: closure and sign-off of release 3.0
============================================

Cause
=====

Run r19 chose the 1.25 outline with both counter macros west of channel 0.
This run builds that floorplan through the whole flow, with the stages
timing the port budgets in the sign-off's order (HLB Specification, section
18.6), and signs it off with ``signoff/hlb_compact.toml``. Each full build
with ``make cp-eco THREADS=8`` took about 15 minutes.

Builds
======

The first build ran through detailed routing before HLB Specification,
section 18, was written and reviewed, from the same floorplan without the
later settings: 0 gcells over capacity in its three global routes and a
detailed route without violations. It is recorded here and no result was
taken from it.

The second build, with ``port_timing_parasitics_first`` and
``recover_public_commands``, stopped in the recovery stage::

    recover: 10153 cells resized, 3822 moved to another threshold only, 0 buffers added
    recover: 18844 nets routed again
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 69.
    Error: recover.tcl, 592 detailed routing left violations in build/compact/flow/6_recover_drc.rpt

The 69 violations left were M6 spacing faults at channel 2's south mouth
(x 120 to 138 um, y 40 to 60 um), where M6 carries 85% of its tracks. Over
17 passes the count swung between 68 and 110 without falling. The
recovery's resizing moves pins and routes their nets again, which release
2.1's wider die absorbed. The third build sets ``recover_resize`` to 0, so
the stage swaps threshold only, moves no pin and routes no net again. It
signed off (below) with 8,847 hold buffers and +9.8 ps of hold at FF, so
its stages repaired far more hold than the sign-off needs. The fourth
build, the release's layout, repairs hold on the global routes only at the
ends under the margin (section "Hold buffers").

Figures
=======

The following table gives the stages of the third and fourth builds, which
share their placement and clock tree.

============================== =========================== =========================== ============================
Stage                          Third build                 Fourth build                Release 2.1
============================== =========================== =========================== ============================
Placement, functional setup    -79.0 ps (TNS -35.9 ns)     same                        -109.4 ps (TNS -24.8 ns)
Spares                         52 clusters, 624 cells,     same                        68 clusters, 816 cells,
                               0.96%                                                   1.23%
Clock tree, setup after repair -10.4 ps, one end           same                        n/a
Hold buffers of the route      4,515 in two repairs        1,001 in two repairs        2,314
Global routes, three           0 gcells over capacity      0                           0
Detailed route                 0 violations, 0 antenna     0 violations, 0 antenna     0
Recovery                       5,642 threshold swaps,      5,680 threshold swaps,      resizing and swaps
                               SLVT 2.71 to 1.95%          SLVT 2.04%
ECO, target 2 ps               nothing to repair: setup    nothing to repair: setup    hold target 8 ps, 176 cells
                               +26.5 ps, hold +9.7 ps      +28.1 ps, hold +2.8 ps
============================== =========================== =========================== ============================

The worst placed path is port 0's request for bank 6 into bank 6's write
data register, a select tree to 128 multiplexers (HLB Specification,
section 18.5). By class, the lock stage places at +63.7 ps, the crossbar
return at -38.3 ps, the waiter table at +52.2 ps and the ports at
-11.0/+43.2 ps. The placed slack meets the floor of release 2.1's -109 ps
and misses the plan's aim of 5% of the period (-50 ps).

The same measurement as run r18 on the clock-tree database gives the
following worst shares, against release 2.1's.

=========================== ============ ============
Region                      Release 3.0  Release 2.1
=========================== ============ ============
North band, M2 M4 M6        83.2%        74.3%
South band, M2 M4 M6        82.7%        84.5%
Bank row, M6                88.4%        84.9%
Channel 2, M3 M5 M7         85.0%        83.9%
=========================== ============ ============

Port timing
===========

The ECO stage writes the worst port paths of its final layout as its own
two-corner session times them (``7_eco_ports.txt``). The following table
sets them beside the sign-off's own timing of the same paths, for both
builds that were signed off.

========== ========== ============ ============ ============ ============ ============
Check      Ports      Third build  Sign-off     Fourth build Sign-off     Difference
                      ECO stage                 ECO stage                 (fourth)
========== ========== ============ ============ ============ ============ ============
Setup, SS  core in    26.519 ps    26.587 ps    28.080 ps    26.508 ps    +1.57 ps
Setup, SS  hdr in     39.912 ps    40.039 ps    41.607 ps    40.023 ps    +1.58 ps
Setup, SS  pt in      78.494 ps    78.553 ps    103.085 ps   101.501 ps   +1.58 ps
Hold, FF   core in    11.986 ps    11.603 ps    4.028 ps     3.789 ps     +0.24 ps
Hold, FF   hdr in     25.054 ps    24.744 ps    12.736 ps    12.499 ps    +0.24 ps
Hold, FF   pt in      17.877 ps    17.523 ps    2.793 ps     2.614 ps     +0.18 ps
Setup, SS  core out   40.866 ps    73.867 ps    40.676 ps    75.043 ps    -34.4 ps
Hold, FF   core out   30.823 ps    51.792 ps    27.453 ps    48.035 ps    -20.6 ps
========== ========== ============ ============ ============ ============ ============

Every row names the same start and end in the stage and the sign-off. At
FF, where the ECO repairs hold, the inputs agree within 0.4 ps in both
builds. At SS the third build agreed within 0.13 ps, and the fourth reads
its inputs 1.6 ps better than the sign-off, outside the aim of 1 ps. The
stage times both corners in one session, which takes one reference
register for the port budgets of both, while the sign-off takes one for
each corner (``u_ingress.s2_data[5]`` at 337.8 ps at SS). The same offset
on all three input groups points to that register. Setup at the ports
keeps 26.5 ps, so no repair depends on it, and a session a corner in the
stage, as the sign-off has, is left open. The outputs read 33 to 34 ps (SS)
and 21 ps (FF) worse in the stage on every output group, because the
router's timer counts an output budget from the reference register's early
clock arrival with the common clock path credited, and the sign-off from
its late arrival. The stage is pessimistic there, and the outputs keep over
27 ps. The one-corner sessions of ``scripts/port_slack_order.tcl`` on the
third build read the inputs 2.6 ps (FF) to 12 ps (SS) worse in the stages'
old order than in the sign-off's.

Release 2.1's databases in the sign-off's order
===============================================

Release 2.1's routing, finish and recovery stages read their constraints
before the parasitics (run r17). Its final, recovered and ECO databases were
timed once in each order by ``scripts/port_slack_order.tcl``, one corner a
session, without changing its stages. The following table gives the worst
port input and output slacks.

=========== ====== ============= ============= ============= =============
Database    Corner Inputs, old   Inputs,       Outputs, old  Outputs,
                   order         sign-off's    order         sign-off's
=========== ====== ============= ============= ============= =============
6_final     SS     8.044 ps      15.186 ps     85.111 ps     86.299 ps
6_final     FF     -3.290 ps     0.825 ps      39.150 ps     30.095 ps
6_recover   SS     5.269 ps      15.127 ps     18.693 ps     9.120 ps
6_recover   FF     -1.971 ps     -0.860 ps     34.342 ps     33.826 ps
7_eco       SS     5.347 ps      16.060 ps     18.708 ps     9.983 ps
7_eco       FF     -0.219 ps     0.970 ps      34.379 ps     33.884 ps
=========== ====== ============= ============= ============= =============

The sign-off of release 2.1 read +16.059 ps (SS) and +1.137 ps (FF) on its
inputs, so the sign-off's order reproduces it within 0.2 ps, and it
reproduces run r17's -0.86 ps at ``core6_req_bucket[9]`` on the recovered
database, which the ECO then repaired. With both new settings at 0, release
2.1's route, finish, recovery and ECO stages rebuild the same DEFs.

Sign-off
========

``signoff run signoff/hlb_compact.toml`` on the third build (12:33 to
13:08)::

    PASS  slack        36 of 36 items passed, 222 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  sdc          23 of 23 items passed, 1904 s
    PASS  goals        18 of 18 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hlb_compact: run once with --record, and commit it
    SIGNOFF FAIL hlb_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

A second whole run with ``--record`` (13:09 to 13:42) wrote the third
build's 28 figures and gave SIGNOFF PASS with 29 checks, and a clean clone
of fe8647d rebuilt the same final DEF (SHA-256 ``fdf6ee69...``) and views
and gave SIGNOFF PASS with 30 checks under ``--release`` (13:44 to 14:20).
The fourth build replaced that layout. Its whole run with ``--record``
(14:23 to 14:58) rewrote the figures::

    PASS  slack        36 of 36 items passed, 232 s
    PASS  sdc          23 of 23 items passed, 2040 s
    PASS  goals        18 of 18 items passed, 0 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hlb_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

A clean clone of 097bf25 rebuilt the fourth build's final DEF (SHA-256
``f900798b...``) and its views unchanged, and its run under ``--release``
took 33 minutes to the end of the timing audit::

    PASS  sdc          23 of 23 items passed, 1966 s
    SIGNOFF PASS hlb_compact: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``) on another clean clone of 097bf25 with an empty HOME passed
13 checks and failed none in 1,106 s (18 minutes), with the release run
beside it on the same machine.

The following table gives both builds' figures.

=========================== =============== =============== ===============
Figure                      Third build     Fourth build    Release 2.1
=========================== =============== =============== ===============
Setup at SS, func           +26.6 ps        +26.5 ps        +1.9 ps
Setup at SS, shift          +367 ps         +366 ps         +308 ps
Hold at FF                  +9.8 ps         +2.6 ps         +1.1 ps
Power, workload at TT       90.30 mW        90.23 mW        88.51 mW
Cell power                  30.02 mW        29.95 mW        28.16 mW
Static drop                 10.12 mV        10.21 mV        8.0 mV
Clock slew at TT            29.1 ps         29.1 ps         32.0 ps
Port register spread, SS    21.1 ps         20.7 ps         18.3 ps
Standard cells              69,081          65,567          66,748
Cell area                   9,324 um2       9,156 um2       8,952 um2
SLVT share                  2.0%            2.0%            2.8%
=========================== =============== =============== ===============

In both, 0 removed cells, mutants 30 of 30 and 19 of 20, coverage 100% and
100%, rates 4.000 and latencies 5 and 4. The slowest checks, the timing
audit behind ``sdc``, ``exceptions``, ``clocks`` and ``constrained``, ended
1,904 and 2,040 s (32 and 34 minutes) into the runs, against a time-out of
60 minutes tripled by ``patience = 3``.

On the fourth build the own checks (``make checks-cp``) passed 4 of 4: no
restricted cell, 2.0% SLVT, the plan check with a mean pin pitch of
0.303 um or more per layer and release 1.2's pin order, the flush of all
16 chains and no unknown control output after reset. ``make cp-equiv``
proved its final netlist equal to release 2.1's RTL. ``make bench-cp``
passed 36 of 36, the counter-wrap bench passed, and ``make
bench-seeds-cp`` gave 4.000 on all four rates for seeds 33 to 96; these
run on the RTL, which the layout does not change.

Hold buffers
============

The following table gives the hold buffers by the end of their chain, from
``scripts/power_breakdown.py`` on the sign-off's power check.

=================== ============ ============ ============
Class               Release 2.1  Third build  Fourth build
=================== ============ ============ ============
Port inputs         2,526        3,737        2,420
Macro inputs        1,658        1,471        1,379
Flop D pins         1,237        2,817        1,143
Scan hops           444          726          334
Other               185          96           57
Total               6,050        8,847        5,333
=================== ============ ============ ============

Replayed on copies of both layouts' clock-tree databases, the repairs
reproduced the logs, and the third build's extra buffers came from the
routing stage: its two hold repairs added 2,440 and 2,075 buffers where
release 2.1's added 1,401 and 913. Before its second repair only 36 ends
lay under the 5 ps margin, yet 1,113 flop D and 567 port input buffers
went on ends that already had 5 to 30 ps, because the repair also pads
ends near the margin. The denser layout has five times as many such ends
(2,128 port ends under 20 ps before the first repair, against 434), since
its later clock tree (335 to 354 ps of insertion at SS, against 307 to
326 ps) leaves the port paths the early and late spread of more tree, and
each full global route moves register arrivals by about 9 ps. Margins of
0 and 10 ps and reading the constraints at other points changed the count
by under 1,200 in the replays. With the repair limited to ends under the
margin (``route_hold_missed_only``, the option that the ECO stage already
uses) at 10 ps, the routing stage adds 1,001 buffers, the fourth build
keeps 5,333 in all, and the ECO still finds nothing under its 2 ps target.
The hold buffers' power falls from 1.21 to 0.83 mW, but the cell power
only by 0.07 mW, and most of its rise over release 2.1 lies in the clock
network (5.04 against 4.25 mW), whose tree has 1,190 buffers against 797.

Mutant survivor of release 2.1
==============================

Release 2.1's draw 1 left a survivor on ``hlb_port.sv`` (the reset of port
5's ``head_valid`` lost). Drawn again with ``signoff run
signoff/hlb_1g_lp.toml --only mutants --seed 1`` it is ``u_core_reset_sync.stage2
stuck at 1 in 'if (reset) begin', in the logic of u_port[5].head_valid``.
No test at the interface can see it. On the first edge of a core reset the
mutant loads ``skid_valid | accept`` instead of clearing the register, but
the same edge clears ``skid_valid``, ``req_ready`` and the dispatcher's
fetch grant, so on the second edge it loads 0, and every register that its
value reached in between (pop, head free, tag A valid, dropped count,
fetch request, done valid) is reset on that edge too. HLB Interface,
section 6.3, makes a reset at least 40 ns long, 39 edges at 1 GHz, so from
the second edge on both designs hold the same state. A side-by-side run of
the release RTL and the mutant over about 424,000 cycles with 166 core and
166 register resets of at least 40 ns, from four-state and random two-state
starts, found no output that differs; resets of a single edge, which the
interface does not allow, differ at port 5's ``rsp_valid``. No test was
added. The same work found that the bench's bound round-robin checks flag
a wrong grant at the first clock edge from a random two-state start, before
the reset acts, so the bench runs from a four-state start only.

Not run
=======

The recovery with resizing was not tried with a narrower set of cells, and
the clock stage's hold margin was not lowered for the level. The port output difference is the router's and is not mended. ``make
signoff`` of all six configurations in one clean clone, the rest of the
release run, is not part of this run.
