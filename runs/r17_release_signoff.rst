=====================================================
Run r17: recorded figures and sign-off of release 2.1
=====================================================

Release 2.1 passed every check of its release run r16 except ``record``,
because ``runs/signoff.csv`` held no figures of ``signoff/hlb_1g_lp.toml``.
This run writes them, signs off the release, and signs off all five
configurations again in one clean clone.

Recorded figures
================

The main checkout at commit a5d3c61, whose build inputs are those of
8f06a1e, rebuilt nothing with ``make lp-eco lp-equiv handoff-lp``: every
stage was up to date, and the final DEF kept the SHA-256 sum
8c6e70be4b81ee6a... of run r16. ``signoff run signoff/hlb_1g_lp.toml
--record`` then ran from 02:29 to 03:03::

    FAIL  record       0 of 1 items passed, 0 s
      fail pending/*: nothing fails under the pending row hlb_1g_lp:record: remove the row
      note: 27 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hlb_1g_lp (not signed off): 29 passed; failed: record

The other 29 checks passed with the figures of run r16. Commit 0c4e8bf adds
the 27 rows and empties ``signoff/pending``.

Release sign-off
================

A clean clone of a5d3c61 in a folder of its own built all five layouts with
``make finish handoff eco eco-equiv eco-metal metal-equiv grade-eco
grade-equiv handoff-grade lp-eco lp-equiv handoff-lp THREADS=8`` in 30
minutes, with the DEF sums of the releases: 6_final de41c020, 7_eco
23dca5b7, 8_metal 9ff0e0fe, the grade's 7_eco 15391526 and release 2.1's
7_eco 8c6e70be. The clone was then moved to 0c4e8bf, which changes only
``runs/signoff.csv`` and ``signoff/pending``, and ``make`` found every stage
up to date. ``signoff run signoff/hlb_1g_lp.toml --release`` ran from 03:17
to 03:50, beside the build of the second clone below::

    PASS  slack        36 of 36 items passed, 216 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  exceptions   3 of 3 items passed, 1921 s
    PASS  goals        21 of 21 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS hlb_1g_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal the recorded ones: 88.509 mW on the workload at TT, cell
power 28.161 mW, setup +0.0019 ns and hold +0.0011 ns, 46,496 synthesized
cells. The timing audit, the slowest check, took 32 minutes against its
time-out of 180.

All five configurations
=======================

A second clean clone, of 0c4e8bf, built every layout with the same make
targets in 29 minutes, with the same five DEF sums and every hand-off
abstract and pin order equal to release 1.2's views, and then ran ``make
signoff THREADS=8`` from 03:55 to 06:56 (3 hours 1 minute), with nothing
else running on the machine::

    SIGNOFF PASS hlb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hlb_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hlb_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hlb_1g: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hlb_1g_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    checks: 4 passed, 0 failed (each configuration)
    bench: 12, 20, 22, 31 and 36 passed, 0 failed, and every counter-wrap bench

The following table gives the time from the start of each sign-off to the
end of its timing audit, the slowest check, against the audit's time-out.

=============== ============= ==================
Configuration   Timing audit  Time-out
=============== ============= ==================
``hlb``         32.2 min      180 min
``hlb_eco``     31.5 min      180 min
``hlb_metal``   37.1 min      180 min
``hlb_1g``      38.0 min      180 min
``hlb_1g_lp``   36.0 min      180 min
=============== ============= ==================

Hold at the port inputs in the ECO stage
========================================

Run r16 gave release 2.1's ECO stage a hold target of 8 ps, because at six
inputs of core port 6 (``core6_req_bucket`` to ``u_port[6].skid_bucket``)
the stage read 4 to 6 ps more hold than the sign-off. The cause is the
order in which the stage reads its inputs. The port budgets count from the
mean clock arrival at the registers, and the constraints choose the
register nearest that mean as the reference pin when they are read. The
stage reads them right after the database, before any parasitics, so the
choice is made on a tree without wires (FF mean 113.1 ps against 184.4 ps
with them). It takes ``u_bank[6].ram_write_data[0]``, which arrives at
177.34 ps at FF once the wires are read. The sign-off reads the SPEF first
and takes a register that arrives at 170.94 ps on the ECO's input database
and 171.12 ps on the final one. Every core input is then launched 6.4 ps
later in the ECO session. The following lines are from the path to
``u_port[6].skid_bucket[9]`` at FF on the ECO's input database, timed both
ways in sessions of their own.

=============================== ======================= =======================
Line                            ECO order               Sign-off order
=============================== ======================= =======================
Reference pin arrival           177.34 ps               170.94 ps
Port slew, input buffer, hold   same                    same
cell
Required time                   211.88 ps               211.88 ps
Arrival                         217.42 ps               211.02 ps
Slack                           +5.54 ps                -0.86 ps
=============================== ======================= =======================

The data path, the capture clock, the library hold and the extracted wires
(the ECO's SPEF and the sign-off's differ only in their date line) are the
same. A session with both corners loaded picks one pin for both, which
accounts for another 0.3 to 0.4 ps. Timed in the sign-off's order, the
final database reads +1.137 ps worst hold at FF, as the sign-off does.

A copy of the ECO stage outside the project, which read the SPEF before
the constraints and repaired to 3 ps, ended at +1.7 ps when timed in the
sign-off's order in a session of its own, after about 210 cell changes,
against about 250 for the release's 8 ps target. That copy was not signed
off.
The project's ECO stage is not changed in this release, because the stage
is shared with releases 1.1 and 2.0 and its result would change their
databases. The fix stays open: read the parasitics before the constraints,
and count hold in a session with the fast corner alone. The recovery,
route and final stages also read their constraints before parasitics and
were not timed this way.

Not run
=======

Seeds 33 to 96 were not run again, since the sources are those of run r16.
