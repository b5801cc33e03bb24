===========================
Run r07: release 1.1
===========================

Release 1.1 is commit 5a85223, tagged ``v1.1``. The release run cloned it
afresh with an empty build folder and ran ``make signoff``, ``make
handoff`` and then ``signoff run --release``, since ``signoff/pending`` is
empty. ``make signoff`` rebuilt release 1.0's
database from its unchanged sources and stages, then the ECO on it, and
judged both.

Verdicts
========

``make signoff`` ended::

    SIGNOFF PASS hlb: 30 passed; not applicable: frozen, antenna, levels, faults
    checks: 4 passed, 0 failed
    bench: 12 passed, 0 failed
    PASS bench-wrap
    SIGNOFF PASS hlb_eco: 31 passed; not applicable: antenna, levels, faults
    checks: 4 passed, 0 failed
    bench: 20 passed, 0 failed
    PASS bench-wrap

``make handoff`` found its views up to date. The release run, which
applies the release bars, ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  frozen       5 of 5 items passed, 340 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  lvs          7 of 7 items passed, 441 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS hlb_eco: 31 passed; not applicable: antenna, levels, faults

That is ``signoff run signoff/hlb_eco.toml --release``. Its report marks
the run as a release run with nothing left unrun, and the record check
compared its figures with the rows of ``runs/signoff.csv`` that run r06
recorded. The release run of ``signoff/hlb.toml`` was started after it and
stopped unfinished, to end the session in time, so it has no verdict here.
That configuration judges the release 1.0 database, which this run rebuilt
with the figures of r04 and r05 unchanged, and whose release run r05 gave
SIGNOFF PASS. Its plain run in ``make signoff`` above passed.

The CI command ``.ci/run`` passed on the same commit in a fresh clone with
an empty home folder, with 5 of 5 checks passed, the ECO's bench on the
patched copy among them.

Figures
=======

The release 1.0 database that the run rebuilt gave the figures of runs r04
and r05 exactly. The following table gives the figures of both sign-off
runs of ``make signoff``.

================================== ============== ==============
Figure                             hlb (1.0)      hlb_eco (1.1)
================================== ============== ==============
Setup slack, func SS               +0.0593 ns     +0.0601 ns
Setup slack, shift SS              +0.550 ns      +0.290 ns
Hold slack, FF                     +0.0087 ns     +0.0087 ns
Synthesized cells                  47,439         47,481
Placed instances                   71,074         71,208
Cell area                          9,443 um2      9,461 um2
Utilization as placed              49.9%          50.0%
Power, workload (estimate)         98.2 mW        97.5 mW
Static drop, worse rail            1.59%          1.59%
Clock slew at TT                   29.7 ps        50.5 ps
Port register spread               14.9 ps        14.8 ps
Workload out, seed 1               4.000          4.000
Workload and ring full, worst of   not run        4.000 in all
seeds 1 to 32                                     four figures
Heavy run, seed 1, in and out      5.689, 5.486   5.644, 5.515
Coverage, lines and branches       100%, 100%     100%, 100%
Mutants                            30/30, 20/20   30/30, 20/20
Frozen: added, moved, removed      n/a            134, 0, 0
Frozen: resized, nets rerouted     n/a            0, 344
================================== ============== ==============

Two figures of the ECO moved against release 1.0 and stay within their
limits. The worst shift-mode setup path now runs from
``u_regs.request_address[2]`` in the ``reg_clk`` domain through the new
read-back gates to ``u_regs.core_read_data[9]``, a crossing that the shift
mode times at 10 ns on both clocks. The worst clock slew is at the 16 flops
of WRITEBACK_HOLD, which one ICGx2 drives across their placement (77 ps at
SS against 50 ps at the worst release 1.0 clock pin). The clock gate of
CONTROL, whose net now also feeds the new gate, went from 27 to 37 ps at
SS. A later change can size that gate up, since the repair leaves clock
nets alone.

The own checks of the ECO database passed: no removed cell among 202,167
instances, 2.2% SLVT, the plan check, the scan flush of 16 chains with
12,579 flops, and the four-state check on the patched RTL and on the ECO
netlist.

Mutants after the release
=========================

Three further draws of the sign-off's mutants on release 1.1 (``--only
mutants --seed`` 2, 3 and 4) had left 13 survivors, all in logic of release
1.0 (run record r06). Commit 6bc9c4c, after the release, adds checks of the
arbiters' turns from every port's first request and of the init sweep of
every counter row. The same draws then gave 29 of 30 over all modules in
each, and 19, 17 and 18 of 20 in control logic, and the sign-off's own draw
stayed at 30 of 30 and 20 of 20. The following table gives the verdict of
each of the 13.

======================================================= ===================================================
Mutant                                                  Verdict
======================================================= ===================================================
Lock unit round-robin mask (``take[4]`` stuck at 1)     Caught by the lock run's turn check
Bank 1 priority mask, bank 2 mask bit, bank 6 mask      Caught by the ordering run's saturated banks
update
FETCH priority bit 5                                    Not observable: the FETCH order among ports is free
                                                        (HLB Interface, section 7)
Register port ``armed`` (two mutants)                   Not observable: a requester lowers ``reg_req`` after
                                                        ``reg_ack``, and a new start waits for the
                                                        acknowledge to fall anyway
``ack_level`` in ``access``, ``ack_seen`` in ``start``  Not observable at the specified clocks: the core
                                                        lowers its acknowledge within one ``reg_clk`` cycle
Core reset synchronizer of the register port, stage 1   Not observable: the core holds its acknowledge low
                                                        in reset, within the allowance of section 6.1
Clock gate enable of a counter held open                Not observable: the counter adds 0 without an event
Init sweep row bit 6 inverted                           Survives, listed miss. A hand-made copy of the
                                                        mutant fails the new sweep check, so the sign-off's
                                                        form differs and was not found
Port 6 response valid held in reset                     Survives, listed miss. A hand-made copy fails nine
                                                        runs, so the sign-off's form differs
======================================================= ===================================================

