===============================================================
Run r10: release 1.2 at 1 GHz, first synthesis and placement
===============================================================

Cause
=====

The 1 GHz grade starts from the function of release 1.2. Before any change
to the RTL, release 1.2's RTL (``rtl/`` with ``eco/*.patch`` and
``eco/metal/*.patch``) was synthesized with the grade's constraints
(``constraints/flow_1g.sdc``: 1,000 ps, budgets of 502, 400 and 545 ps) and
placed with release 1.0's stage scripts and settings, by ``make grade-place``
at commit 08cc6ff. The same database was then taken through the rest of the
flow and through the sign-off's timing, power and drop checks, to see where
the grade stands before any design work.

Synthesis
=========

The synthesis report::

    cells 47839
    registers 12580
    area 18057.114
    worst slack -283.0869
    slacks are by ideal clocks and wires by fan-out alone, before any repair

Release 1.2 synthesized at 1,176 ps gives 47,488 cells, so the shorter
period costs 351 cells before layout.

Placed timing
=============

Placement runs no timing repair. Its timing at SS, with ideal clocks,
placement parasitics, scan inserted, clock gates, 5% OCV and 35 ps of
uncertainty, read a worst slack of -219 ps and a total of -688 ns. Nearly
all of it lies on ``scan_en``, whose flow budget (40% of the period, as the
tester's share in shift) leaves 600 ps to a net of 12,600 loads before its
buffer tree is built. ``scan_en`` is held at 0 in the functional mode and
has 10 ns in shift, so that budget serves only to build the tree and to
repair hold on the shift paths.

The functional paths, with ``scan_en`` left out, read a worst slack of
-111 ps over 75 failing endpoints. The following table groups them by the
registers at both ends (a scratch query over every failing endpoint, not
kept in the project).

================================================ ========= =========
Start to end                                     Endpoints Worst (ps)
================================================ ========= =========
Port head lock flag to lock stage 2              3         -111
Response tag bank to band return register        3         -90
Port head write flag to bank write data          14        -89
Lock stage 2 port to waiter entries              42        -46
Pass-through stage 2 to ``pt_out_data``          3         -39
``pt_in_data`` to pass-through stage 1           2         -21
Waiter match to port grant                       6         -16
Release check slot to DONE dropped count         1         -16
Port head read flag to bank write data           1         -12
================================================ ========= =========

The first three groups miss by more than 5% of the period. Each is a
select that fans out behind logic which could sit a cycle earlier: the lock
arbiter's pick of a port's head (OR3, NAND4, AOI21 and AND3 levels before
the 8-to-1 select of thread, bucket and ticket), the decode of the 3-bit
return bank ahead of a 128-bit select, and the bank arbiter's grant ahead of
the 128-bit write data select. The ingress skid enables, the claim pointer
and the release unit's retire pointer, named by the grade's plan as risks,
meet at placement: none of them is in the table.

Rest of the flow
================

The same database, taken on through the clock tree, routing and the ECO
stage (``make grade-eco``), gave in the flow's own extracted report::

    setup at ss, hold at ss and ff, extracted:
    worst slack max 29.5
    worst slack min 7.4

and the ECO stage found nothing to repair. The sign-off's timing checks on
that layout (``--only timing``, with ``signoff/hlb_1g.toml`` pointed at it)
passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=1 setup_slack_ns=0.036597 hold_slack_ns=0.00704

Its worst setup path is the register block's counter 2 (FRAMES_DROPPED), bit
31, and its worst clock slew at TT is 29.7 ps. The power and drop checks
(``--only power,ir``) gave 114.4 mW on the workload at TT, against 97.5 mW
for release 1.2, and a static drop of 13.1 mV (1.87%) on VSS at the
next-ticket macro, over the grade's goal of 12.6 mV. The rest of the
sign-off was not run on this layout.

Conclusion
==========

The flow alone closes the grade's timing on release 1.2's RTL, but with
placed timing 11% of the period short, it leans on repair for three groups.
The grade's RTL change (HLB Specification, section 16.3) cuts those three
without a pipeline stage, and the drop is the one limit that release 1.0's
floorplan and grid miss. Run r11 takes both.
