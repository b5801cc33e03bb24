===============================================================
Run r14: sign-off of releases 1.0 to 2.0 with a longer patience
===============================================================

On another machine a clean checkout of release 2.0's records took 5 hours
15 minutes for ``make signoff`` and gave SIGNOFF PASS for ``hlb`` alone. In
each configuration one tool session of the sign-off, the timing audit
behind the ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` checks,
took 57 minutes for ``hlb`` and reached the command's 60-minute time-out
for ``hlb_eco``, ``hlb_metal`` and ``hlb_1g``. Those four checks and
``record`` then failed. On this machine the same session took 28 to 32
minutes in the release run r12.

Each of the four configurations now sets ``patience = 3``, which triples
every tool's time-out, with the reason beside it (commit 180d183). A clean
clone of 180d183 in a folder of its own ran ``make signoff`` with
``THREADS=8`` from 20:36 to 23:22 (2 hours 46 minutes), beside other work
on the machine::

    SIGNOFF PASS hlb: 30 passed
    SIGNOFF PASS hlb_eco: 31 passed
    SIGNOFF PASS hlb_metal: 31 passed
    SIGNOFF PASS hlb_1g: 30 passed
    checks: 4 passed, 0 failed (each configuration)
    bench: 12, 20, 22 and 31 passed, 0 failed, and every counter-wrap bench

The following table gives the slowest check of each configuration, the
timing audit, against its time-out of 180 minutes.

=============== ============= ==================
Configuration   Timing audit  Time-out
=============== ============= ==================
``hlb``         35.4 min      180 min
``hlb_eco``     39.1 min      180 min
``hlb_metal``   39.3 min      180 min
``hlb_1g``      34.7 min      180 min
=============== ============= ==================

The audit ran 10 to 25% longer than in r12 because the machine was shared,
and a machine up to four times slower than this one stays within the
time-out. The DEFs of the clone were those of the releases: 6_final
de41c020, 7_eco 23dca5b7, 8_metal 9ff0e0fe and the grade's 7_eco 15391526.
