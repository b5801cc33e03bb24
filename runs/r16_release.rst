===========================================
Run r16: release run of release 2.1
===========================================

A clean clone of commit 2553535 in a folder of its own built release 2.1
with ``make lp-eco lp-equiv handoff-lp lp-picture``, ran ``make
checks-lp``, ``make bench-lp`` and ``make bench-wrap-lp``, and then
``signoff run signoff/hlb_1g_lp.toml --release``, with ``THREADS=8``. That
sign-off failed its hold check (below), and the clone was then moved to
commit 8f06a1e, which changes only the ECO stage's hold target. ``make``
reran the ECO stage alone, since every other stage's inputs were
unchanged, and the release sign-off ran again from 01:27 to 02:02::

    SIGNOFF FAIL hlb_1g_lp (not signed off): 29 passed; failed: record
      error run: runs/signoff.csv has no row for hlb_1g_lp
    checks: 4 passed, 0 failed
    bench: 36 passed, 0 failed
    PASS bench-wrap

Every check of the design passed. The record check failed because
``runs/signoff.csv`` holds no figures of this configuration, which only a
whole run with ``--record`` writes. That run (about 35 minutes) was not made
before the release, so the check stands in ``signoff/pending`` and release
2.1 is not signed off until its row is committed.

Its final DEF has the SHA-256 sum 8c6e70be4b81ee6a..., the same as a
build in the main checkout, equivalence proved the final netlist equal to
the RTL, and the built abstract and pin order equal release 1.2's committed
views. Seeds 33 to 96 of the workload and ring-full runs gave 4.000 on all
four rates (``make bench-seeds-lp``, on the same sources). The DEFs of
releases 1.0 to 2.0, rebuilt in the main checkout after every change of the
shared scripts, kept their sums (6_final de41c020, 7_eco 23dca5b7, 8_metal
9ff0e0fe, the grade's 7_eco 15391526).

A whole ``make signoff`` of all five configurations in one clean clone was
not run: it takes about three and a half hours here. Run r14 signed off
the other four configurations from a clean clone, on the same DEFs.

Failed attempts
===============

The first release run, of commit 27b47e7, failed one check, and the second,
of 2553535 with the ECO stage repairing hold to 3 ps, failed the same one::

    FAIL  slack        34 of 36 items passed
      fail hold/func/FF: -0.000858 ns (at least 0), core6_req_bucket[9] to
      u_port[6].skid_bucket[9]$_DFF_P_/D; 6 of 26957 endpoints miss

The ECO stage had read +1.0 ps and then +3.3 ps of hold on these layouts.
Its extraction is the sign-off's, but at these six port inputs its timing
reads 4 to 6 ps more hold than the sign-off's, where the minimum input
delay counts from the mean clock arrival at the port registers. With a
target of 8 ps (``LP_ECO_HOLD_TARGET``) the stage added 176 hold cells and
resized 66 cells, closed at +1.9 ps setup and +7.3 ps hold on its own
reading, and the sign-off's slack check read +1.9 ps setup and +1.1 ps
hold. Every other check of the first two runs that finished passed, among
them power, ir, drc, lvs, gatesim and mutants. Both were stopped before
their timing audits ended.

Figures
=======

The following table gives the release's figures from this run, beside
release 2.0's (run r11).

=============================== ====================== ======================
Figure                          Release 2.1            Release 2.0
=============================== ====================== ======================
Power, workload at TT           88.51 mW               114.04 mW
Cell power                      28.16 mW               37.14 mW
Setup at SS, func / shift       +0.002 / +0.308 ns     +0.063 / +0.381 ns
Hold at FF                      +0.0011 ns             +0.0091 ns
Hold at TT                      +0.0079 ns             not read
Static drop, worse rail         8.0 mV                 11.2 mV
Clock slew at TT                32.0 ps                26.1 ps
Port register spread at SS      17.8 ps                21.5 ps
Cells, synthesized / placed     46,496 / 66,748        46,917 / 72,061
Cell area                       8,952 um2              9,579 um2
SLVT share                      2.8%                   6.0%
Coverage, lines and branches    100% and 100%          100% and 100%
=============================== ====================== ======================

The worst setup path at SS in mode func runs from
``u_regs.sampled_lock_dropped`` to bit 31 of the register block's counter
5, and the worst hold path at FF from ``pt_in_data[151]`` to the
pass-through's first stage.

Mutants
=======

The draw caught 30 of 30 and 19 of 20. Its survivor is that of runs r11
and r12, bit 1 of the reset value of ``claim_minus_one`` inverted (now
``hlb_ingress.sv`` line 128), for the reason given in run record r11.

Not in the release commit
=========================

Commits after 8f06a1e add the README at release 2.1, this record and the
filled tables of HLB Integration Notes, section 15. None changes an input
of a layout or of CI. CI (``.ci/run`` with an empty HOME, on a clean clone
of be3b703, which differs from 8f06a1e only in the ECO stage's hold
target) passed 13 of 13 checks in 20 minutes 36 seconds, beside a
sign-off run.
