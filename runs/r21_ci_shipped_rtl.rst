======================================================
Run r21: mutants and coverage of the shipped RTL in CI
======================================================

Cause
=====

``make ci`` judged mutants and coverage on release 1.0's RTL only. Release
3.0 ships release 2.1's patched sources, whose write-back hold, STATUS bit
14, 1 GHz changes and macro clock gates and enables were judged for mutants
and coverage only in whole sign-off runs. A change to that RTL or to its
bench patch that left a line uncovered or a mutant alive would have passed
CI.

Change
======

Commit f694345 changes the CI recipe alone. The ``function`` check of
``make ci`` starts the shipped RTL's run beside the existing chain and waits
for it at the end, so the check fails when that run fails. The following
table gives the sign-off runs of ``make ci``, each ``signoff run
signoff/NAME.toml`` with the options shown.

========================= ================================================== ===========================
Configuration             Function run in ``make ci``, after ``signoff run`` Early run on the placed DEF
========================= ================================================== ===========================
``hlb`` (release 1.0)     ``--only lock,design,bench,mutants,coverage``      ``--early``
``hlb_eco`` (1.1)         ``--only lock,design,bench``                       none
``hlb_metal`` (1.2)       ``--only lock,design,bench``                       none
``hlb_1g`` (2.0)          ``--only lock,design,bench``                       none
``hlb_1g_lp`` (2.1)       ``--only lock,design,bench``                       ``--early``
``hlb_compact`` (3.0)     ``-v --only lock,design,bench,mutants,coverage``,  ``--early``
                          beside the other function runs
========================= ================================================== ===========================

Each run has its own ``--out`` folder under ``build/signoff/``. The benches of
every release (``make bench``, ``make bench-wrap`` and their forms for each
release) run in the chain as before. With the shipped RTL's run replaced by
``false`` and the other runs by ``true``, the ``function`` check exited
non-zero, and with ``true`` it exited 0.

Results
=======

Two clean clones ran ``.ci/run`` with an empty HOME, one after the other
with nothing else running on the machine: f694345 with the change, and
917e625, the commit before it.

=================================== ======================== ========================
Figure                              f694345                  917e625
=================================== ======================== ========================
Checks                              13 passed, 0 failed      13 passed, 0 failed
Time of ``.ci/run``                 1,858 s                  1,839 s
Function check                      16.0 min                 17.4 min
Shipped RTL, mutants                30 of 30, control 19     not run
                                    of 20
Shipped RTL, coverage               663 of 663 lines, 236    not run
                                    of 236 branches
Release 1.0, mutants                30 of 30, control 20     30 of 30, control 20
                                    of 20                    of 20
Release 1.0, coverage               615 of 615 lines, 224    615 of 615 lines, 224
                                    of 224 branches          of 224 branches
=================================== ======================== ========================

The function check's time is taken from the times of the build folders.
The shipped RTL's run took 7.8 minutes (mutants 466 s, coverage 183 s,
bench 175 s, side by side within the run) and ended while the chain was
still at release 1.2's bench, so the function check kept its time. Alone the
same run took 6.9 minutes (mutants 414 s). It gives the figures of the whole
sign-off of releases 2.1 and 3.0 (runs r17 and r20): two control mutants set
aside by the command's rule without proof (90 and 99, a RAM's idle pins,
unused reads, word order or scan mode), and one
survivor, 92, bit 1 of the reset value of ``u_ingress.claim_minus_one``
inverted, which changes nothing a test can see (runs r11 and r16).

In CI the shipped RTL's mutant runs overlap the benches of the chain. Every
configuration sets ``patience = 3``, which triples each time-out of the
command, those of the mutant runs included, and the draw gave the same
verdicts beside the chain as alone.

What was not met
================

On this machine CI takes 31 minutes with or without the change, over its
20-minute aim. The CI run of commit 31caec3, on the CI service's machine,
took 949 s with the chain as it stood before the change. The function check
takes half of the time here (the benches of six releases and five sign-off
runs in series), and the three early sign-off runs take 3 to 4 minutes each
(the constraint audit). Nothing in CI was shortened by this change.
