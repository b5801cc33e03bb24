========================================
Run r12: release run of release 2.0
========================================

A clean clone of commit 669e618 (tag ``v2.0``) in a folder of its own ran
``make signoff``, ``make handoff`` and ``signoff run signoff/hlb_1g.toml
--release``, from 10:45 to 13:29, with ``THREADS=8``::

    SIGNOFF PASS hlb: 30 passed
    SIGNOFF PASS hlb_eco: 31 passed
    SIGNOFF PASS hlb_metal: 31 passed
    SIGNOFF PASS hlb_1g: 30 passed
    checks: 4 passed, 0 failed (each configuration)
    bench: 12, 20, 22 and 28 passed, 0 failed

``make handoff`` was up to date, and the release run of ``signoff/hlb_1g.toml``
gave SIGNOFF PASS (30 passed). The DEFs of the clone were those of releases
1.0 to 1.2 (6_final de41c020, 7_eco 23dca5b7, 8_metal 9ff0e0fe) and of the
grade (7_eco 15391526). The grade's figures equal those of r11: setup
+0.063 ns, hold +0.009 ns, 114.0 mW, 46,917 synthesized cells.

CI (``.ci/run`` with an empty HOME, on a clean clone of 669e618) passed 9
of 9 checks in 11 minutes 19 seconds.

Not in the release commit: the bench at 1 ns in ``make bench-grade`` (the
sign-off always ran it at 1 ns) and the runs ``test=claim_return``,
``test=forged_ticket`` and ``test=reset_slots`` (commit 62240d0), and the
corrected text of the review (commit 4f9a5b4). A mutant draw with that
final bench (``--only mutants --seed 2``) passed its bars.

The release run's mutant draw (the sign-off's default seed, as in r11)
caught 30 of 30 and 19 of 20. Its one survivor is that of r11
(``hlb_ingress.sv`` line 127, bit 1 of the reset value of
``claim_minus_one`` inverted), for the reason given there. The draw of seed
2 left one survivor, bit 5 of the dispatcher's FETCH priority inverted
(``hlb_ingress.sv`` line 431). It changes only which port's FETCH takes the
next header when several wait, an order that HLB Interface leaves free.
