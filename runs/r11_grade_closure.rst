====================================================
Run r11: closure of the 1 GHz grade and its sign-off
====================================================

Cause
=====

Run r10 left three groups of paths more than 5% of the period short at
placement and a static drop of 13.1 mV, over the grade's goal of 12.6 mV.
This run takes the grade's RTL patch (``grade/0005-grade-rtl.patch``, HLB
Specification, section 16.3), a grid designed for the drop and a placement
of the pass-through stages, and signs the grade off with
``signoff/hlb_1g.toml`` at commit 234d827.

RTL
===

The patch's own trial placements (its commit message) moved lock cycle 1
from -111 to -3 ps, the return select from -90 to -34 ps and the bank write
data from -89 to -51 ps, and kept every cycle count: release 1.2's bench
passed all 22 runs with ID revision 4 expected. The placement of the whole
patched design then read -96.5 ps, because the placer had drawn the
pass-through stages and the waiter table away from their neighbours.

Drop
====

Each trial took the grade through the flow (about three minutes) and the
sign-off's own drop script on its DEF (one minute). The worst node lay at
the next-ticket macro in every trial, and the bank row stayed under 7 mV, so
the bank row's straps were left as they were.

======================================================== ============ ============
Grid                                                     VSS (mV)     VDD (mV)
======================================================== ============ ============
Release 1.0's grid (r10)                                 13.1         11.7
Dense M5 straps over the counter macros, pitch 1.08 um   12.9         10.5
Dense M5 straps over the counter macros, pitch 0.54 um   12.7         10.2
M6 straps of 0.416 um instead of 0.288 um                11.6         10.5
Both, the grade's grid                                   10.5         8.8
M5 straps of 0.216 um                                    not built    not built
======================================================== ============ ============

The last trial stopped in the floorplan (``PDN-0175 Pitch 0.5400 is too
small for M5``). The macro's current reaches the M7 and M9 columns along M6,
so M6's width is the lever, and the dense M5 straps shorten the way from the
macro's M4 pins. The M9 pins are unchanged.

Placement
=========

The following table gives the placed functional timing (SS, ideal clocks,
``scan_en`` left out) of each placement trial with the grade's RTL and grid.

================================================ ========= ===========
Regions                                          WNS (ps)  Endpoints
================================================ ========= ===========
None                                             -108      252
Pass-through strips, lock unit round its macro   -100      304
Pass-through strips, waiter table round it       -278      269
Pass-through strips, bank registers round banks  -218      263
Pass-through strips (the grade's setting)        -63       52
================================================ ========= ===========

With the pass-through held to 12 um strips along its pins, the remaining
groups are the bank write data from the port's bank request (-63 ps, 17
endpoints) and ``hdr_in_last`` to the claim pointer's neighbours (-53 ps),
6.3% of the period. Every other region drew more paths short than it
mended, so the lock unit, the waiter table and the banks are left to the
placer.

Flow
====

The rest of the flow needed no change of release 1.0's settings. The flow's
extracted report after routing read +57.0 ps setup and +8.5 ps hold, with
no global-route overflow and no router violation, and the ECO stage found
nothing to repair::

    eco: setup 62.9 ps, hold 8.7 ps, 0 ends under 0.0 ps, 0 limit faults
    eco: nothing to repair

Sign-off
========

``signoff run signoff/hlb_1g.toml --record`` gave::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        19 of 19 items passed
    SIGNOFF FAIL hlb_1g (not signed off): 28 passed; failed: design

The one failure is the number of runs in ``grade/design.json``: the grade's
bench patch added ``+test=grade`` as a thirteenth run. The fix follows in
the release run (r12). Every other check passed, and the figures were
written to ``runs/signoff.csv``.

========================== ============== ============== =============
Figure                     Release 1.2    Grade, r10     Grade, r11
========================== ============== ============== =============
Setup at SS, func          +0.060 ns      +0.037 ns      +0.063 ns
Setup at SS, shift         +0.271 ns      not run        +0.381 ns
Hold (FF)                  +0.0087 ns     +0.0070 ns     +0.0091 ns
Static drop, worse rail    11.2 mV        13.1 mV        11.2 mV
Power, workload at TT      97.5 mW        114.4 mW       114.0 mW
Synthesized cells          47,478         47,839         46,917
Placed instances           71,208         n/a            72,061
SLVT share                 2.2%           n/a            6.0%
Clock slew at TT           50.5 ps        29.7 ps        26.1 ps
Port register spread       14.8 ps        13.2 ps        21.5 ps
========================== ============== ============== =============

The grade's own checks (``make checks-grade``) passed 4 of 4: no removed
cell in 201,487 instances, SLVT 6.0%, the plan check with utilization 45.4%
at synthesis size and 50.2% placed (recorded, since the outline is fixed),
the flush of all 16 chains (12,710 flops) and the four-state check of RTL
and netlist. ``make grade-equiv`` proved the final netlist equal to the
grade's RTL, and ``make handoff-grade`` built an abstract and pin order
equal to release 1.2's committed ones.

Mutants
=======

Draw 1 on the grade (``--only mutants --seed 1``, before the last bench
changes) caught 28 of 30 and 18 of 20. The draw of this run caught 30 of 30
and 19 of 20. Its survivor (``hlb_ingress.sv`` line 127, bit 1 of the reset
value of ``claim_minus_one`` inverted) changes nothing a test can see: the
first beat after any reset is beat 0 of a frame, whose claim loads
``claim_minus_one`` from the claim pointer before any give-back can read
it.

The following table lists the four survivors of draw 1.

=================================================== ==========================================
Survivor                                            Reason or later test
=================================================== ==========================================
``hlb_counter_ram.sv`` line 18, the next-ticket     The inverted clock moves the read to the
macro's read clock inverted                         falling edge, with the same address and
                                                    enable, and its data is taken at the next
                                                    rising edge, so no cycle count or value
                                                    changes in simulation. It is a timing
                                                    fault, which static timing finds.
``hlb_port.sv`` line 207, reset stuck at 1 in the   Not analysed further. Later draws did not
logic of ``u_port[5].head_valid``                   draw it again, so whether the final bench
                                                    kills it is not known. It stays listed.
``hlb_regs.sv`` line 308, bit 31 of counter 1       Bit 31 is reached only by the counter-wrap
stuck at 0 in its adder                             bench (``make bench-wrap-grade``), which
                                                    presets the counters near 2^32 by a
                                                    deposit that the sign-off bench may not
                                                    make.
``hlb_ingress.sv`` line 123, the give-back of a     Killed by ``test=claim_return``, added
claim at beat 3 removed                             after release 2.0 (commit 62240d0).
=================================================== ==========================================
