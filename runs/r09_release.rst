====================
Run r09: release 1.2
====================

Release 1.2 is commit b8a996e, tagged ``v1.2``. The release run cloned the
repository afresh at commit a468d59, the last commit before the release,
with an empty build folder, and built the three databases with ``make``
from the committed files. It then moved the clone to b8a996e, which changes
only the README, the run records, ``runs/signoff.csv`` and the change
picture, so every stage was up to date. It ran ``make signoff``, ``make
handoff`` and ``signoff run signoff/hlb_metal.toml --release``. The
databases of the clone equal those of run r08: the DEFs of 6_final, 7_eco
and 8_metal and the spare table have the same SHA-256 sums, and only the
merged GDS differs, by the date that the merge writes.

The release runs of ``signoff/hlb.toml`` and ``signoff/hlb_eco.toml`` were
started early, on a fresh clone of commit 5af506c with an empty build
folder. From 5af506c to b8a996e no source, patch, stage script,
constraint, configuration or locked file of release 1.0 or 1.1 changed, so
both databases and the committed views are the same in both commits. The
files that did change are the metal ECO's own (``eco/metal/``,
``flow/eco_metal.tcl``, ``flow/metal_picture.py``,
``signoff/hlb_metal.toml``), the plan check, the equivalence hook, the
Makefile, the documents and the new ``hlb_metal`` rows of
``runs/signoff.csv``. The hand-off views of 5af506c came from the release
1.1 database, with the same abstract and pin order. Each run gave::

    SIGNOFF PASS hlb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hlb_eco: 31 passed; not applicable: antenna, levels, faults

both with ``release`` true in their reports and nothing left unrun.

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
    SIGNOFF PASS hlb_metal: 31 passed; not applicable: antenna, levels, faults
    checks: 4 passed, 0 failed
    bench: 22 passed, 0 failed
    PASS bench-wrap

``make handoff`` found its views up to date. The release run of the metal
configuration ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  frozen       7 of 7 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 369 s
    PASS  drc          3 of 3 items passed, 710 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS hlb_metal: 31 passed; not applicable: antenna, levels, faults

Its report marks the run as a release run with nothing left unrun.

The CI command ``.ci/run`` passed on commit b8a996e in a fresh clone with an
empty home folder, with 5 of 5 checks passed, the metal ECO's bench and
``signoff --only lock,design,bench`` on its patched copy among them.

Figures
=======

The following table gives the figures of the three sign-off runs of ``make
signoff``.

================================== ============== ============== ==============
Figure                             hlb (1.0)      hlb_eco (1.1)  hlb_metal (1.2)
================================== ============== ============== ==============
Setup, func, SS (ns)               +0.0593        +0.0601        +0.0595
Setup, shift, SS (ns)              +0.550         +0.290         +0.271
Hold, FF (ns)                      +0.0087        +0.0087        +0.0087
Synthesized cells                  47,439         47,481         47,478
Cell area (um2)                    9,443          9,461          9,461
Wire length (um)                   1,039,413      1,043,509      1,043,751
Power, TT (mW, estimate)           98.2           97.5           97.5
Static drop (%, estimate)          1.59           1.59           1.59
Clock slew, TT (ps)                29.7           50.5           50.5
Cells added                        n/a            134            0
Nets rerouted                      n/a            344            27
Mutants caught                     30/30, 20/20   30/30, 20/20   30/30, 20/20
================================== ============== ============== ==============

The record check of each run compared its figures with ``runs/signoff.csv``
and passed, the metal configuration's with the rows that run r08 recorded.

What went unchecked
===================

* The release runs of ``signoff/hlb.toml`` and ``signoff/hlb_eco.toml``
  ran on commit 5af506c, not on the release commit, for the reason above.
  Their plain runs in ``make signoff`` ran on the release commit.
* The bench patch of the release commit leaves out the two cases that the
  bench patch after the release adds (run record r08). The release run
  judged the bench of the release commit.
* As in runs r07 and r08: timing, power and drop through the memories rest
  on their typical-only views and are estimates, and DRC ran on 96 of the
  480 windows.
