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
the stage swaps threshold only, moves no pin and routes no net again.

Figures
=======

The following table gives the third build's stages.

============================== =========================== =================================
Stage                          Figure                      Release 2.1
============================== =========================== =================================
Placement, functional setup    -79.0 ps (TNS -35.9 ns)     -109.4 ps (TNS -24.8 ns)
Spares                         52 clusters, 624 cells,     68 clusters, 816 cells, 1.23%
                               0.96%
Clock tree, setup after repair -10.4 ps, one end           n/a
Global routes, three           0 gcells over capacity      0
Detailed route                 0 violations, 0 antenna     0
Final, extracted               setup +23.0 ps, hold +9.9   n/a
Recovery                       5,642 threshold swaps,      resizing and swaps
                               SLVT 2.71 to 1.95%
ECO, target 2 ps               nothing to repair: setup    hold target 8 ps, 176 cells
                               +26.5 ps, hold +9.7 ps
============================== =========================== =================================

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
sets them beside the sign-off's own timing of the same paths.

========== ========== ============ ============ ==========
Check      Ports      ECO stage    Sign-off     Difference
========== ========== ============ ============ ==========
Setup, SS  core in    26.519 ps    26.587 ps    -0.07 ps
Setup, SS  hdr in     39.912 ps    40.039 ps    -0.13 ps
Setup, SS  pt in      78.494 ps    78.553 ps    -0.06 ps
Hold, FF   core in    11.986 ps    11.603 ps    +0.38 ps
Hold, FF   hdr in     25.054 ps    24.744 ps    +0.31 ps
Hold, FF   pt in      17.877 ps    17.523 ps    +0.35 ps
Setup, SS  core out   40.866 ps    73.867 ps    -33.0 ps
Hold, FF   core out   30.823 ps    51.792 ps    -21.0 ps
========== ========== ============ ============ ==========

Every row names the same start and end in both. The inputs agree within
0.4 ps. The outputs read 33 ps (SS) and 21 ps (FF) worse in the stage on
every output group, because the router's timer counts an output budget
from the reference register's early clock arrival with the common clock
path credited, and the sign-off from its late arrival. The stage is
pessimistic there and the outputs keep over 30 ps, so the ECO's hold target
of 2 ps needs no pad. The one-corner sessions of
``scripts/port_slack_order.tcl`` on the same layout read the inputs 2.6 ps
(FF) to 12 ps (SS) worse in the stages' old order than in the sign-off's.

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

``signoff run signoff/hlb_compact.toml`` on this layout (12:33 to 13:08)::

    PASS  slack        36 of 36 items passed, 222 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  sdc          23 of 23 items passed, 1904 s
    PASS  goals        18 of 18 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hlb_compact: run once with --record, and commit it
    SIGNOFF FAIL hlb_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check but the record passed. Its figures: power 90.301 mW, cell
power 30.021 mW, setup +0.026587 ns and hold +0.00979 ns, drop 10.121 mV,
die 37,698 um2 at an aspect of 1.2625, clock slew 29.1 ps at TT, port
register spread 21.1 ps, 0 removed cells, SLVT 2.0%, mutants 30 of 30 and
19 of 20, coverage 100% and 100%, rates 4.000 and latencies 5 and 4. The
slowest checks, the timing audit behind ``sdc``, ``exceptions``,
``clocks`` and ``constrained``, ended 1,904 s (31.7 minutes) into the run,
against a time-out of 60 minutes tripled by ``patience = 3``. A second
whole run with ``--record`` (13:09 to 13:42) on the same layout wrote its
28 figures to ``runs/signoff.csv`` and gave the same figures::

    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hlb_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks (``make checks-cp``) passed 4 of 4: no restricted cell,
2.0% SLVT, the plan check with a mean pin pitch of 0.303 um or more per
layer and release 1.2's pin order, the flush of all 16 chains and no
unknown control output after reset. ``make bench-cp`` passed 36 of 36,
the counter-wrap bench passed, ``make bench-seeds-cp`` gave 4.000 on all
four rates for seeds 33 to 96, and ``make cp-equiv`` proved the final
netlist equal to release 2.1's RTL.

Hold buffers
============

The following table gives the hold buffers by the end of their chain, from
``scripts/power_breakdown.py`` on the sign-off's power check.

=================== ============ ============
Class               Release 2.1  Release 3.0
=================== ============ ============
Port inputs         2,526        3,737
Macro inputs        1,658        1,471
Flop D pins         1,237        2,817
Scan hops           444          726
Other               185          96
Total               6,050        8,847
=================== ============ ============

Hold ends at +9.8 ps at FF, against +1.1 ps in release 2.1, so the stages
before the ECO repair more than the sign-off needs.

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
the hold margins of the stages before the ECO were not lowered for the
level. The port output difference is the router's and is not mended. The
release run, a clean clone with ``make signoff`` of all six configurations
and the release bars, is not part of this run.
