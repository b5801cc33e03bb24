==================================================
Run r03: clean-checkout build and passing sign-off
==================================================

``make signoff`` was run in a fresh clone of commit 40babbf, with an empty
build folder. It rebuilt the restricted cell list, synthesis, floorplan,
placement, clock tree, routing, fill and GDS, ran the whole sign-off run
with ``--record``, and then the own checks. The sign-off run took 35 minutes
and ended::

    SIGNOFF PASS hlb: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    checks: 4 passed, 0 failed

Changes since r01
=================

The power grid joins the M6 straps to the mesh through 0.544 um M7 straps
under each M9 strap, with cut pitches of 0.078 um (V6) and 0.114 um (V7,
V8). The M7.W.2 and V6.S.1-2-3 markers of r01 are gone. Placement spreads
to a density of 0.50 with soft blockages at the channel mouths, and global
routing reserves only 10% of M2, which cleared the overflow of r01. Each
memory clock pin hangs on the register tree through a buffer of its own,
which brought the clock slew at TT from 84.3 ps to 28.6 ps. The RTL is the
frozen RTL of r02.

Results
=======

The following table gives the figures of r01 and r03.

======================================= ================== ==================
Figure                                  r01                r03
======================================= ================== ==================
Synthesized cells                       49,780             47,439
Placed instances                        68,026             69,476
Utilization as placed                   49.9 %             49.7 %
Core                                    231.12 x 183.60 um 231.12 x 185.76 um
Setup slack, func, SS                   +0.099 ns          +0.082 ns
Setup slack, shift, SS                  +0.575 ns          +0.538 ns
Hold slack, worst (func and shift, FF)  +0.005 ns          +0.003 ns
Clock slew at TT                        84.3 ps            28.6 ps
Port register spread                    47.7 ps            13.8 ps
Global route overflow                   652 tracks         0
Router violations                       0                  0
DRC markers outside the stock rules     2,421              0
Static drop, worst rail                 1.10 %             1.59 %
Power                                   95.3 mW            98.1 mW
Restricted cells used                   not run            0
SLVT share                              not run            2.5 %
======================================= ================== ==================

The track use after placement, from ``3_place_tracks.txt``, is given below
for the bank row and the four channels. Over the bank row the macros' own
obstructions account for most of the use on M2 to M4.

============= ====== ====== ====== ====== ====== ======
Region        M2     M3     M4     M5     M6     M7
============= ====== ====== ====== ====== ====== ======
North band    45.7 % 24.9 % 44.1 % 23.9 % 50.2 % 22.1 %
Bank row      81.1 % 84.3 % 80.3 % 29.4 % 49.5 % 32.6 %
South band    46.1 % 28.6 % 42.8 % 25.2 % 49.5 % 24.3 %
Channel 0     24.1 % 29.4 % 20.5 % 28.4 % 34.8 % 31.0 %
Channel 1     29.6 % 48.6 % 28.5 % 50.7 % 44.1 % 53.9 %
Channel 2     34.5 % 59.1 % 32.0 % 59.2 % 42.6 % 62.1 %
Channel 3     24.6 % 29.1 % 21.3 % 28.1 % 33.6 % 26.0 %
============= ====== ====== ====== ====== ====== ======

Margins and what was not checked
================================

Hold closes with 2.9 ps at FF, and the global route clears with little room:
the router rated its tightest area at about 120% of what detailed routing
can fill, and one-track overflows at the banks' pin columns came and went
between trial runs. A netlist change can therefore trip the flow's stop on
overflow.

The RVT fast view of the kit has no A-to-Y arcs for ``XNOR2xp5`` and
``XOR2xp5``, so hold through those cells at FF is not timed. Paths through
the memory macros, their power and the static drop rest on typical-only
views and are estimates.

One mutant survived the draw of this run: the round-robin priority of bank 7
held for the port granted last (``rtl/hlb_bank.sv``, ``priority_mask``).
Two tests were added after the run, a bound on the wait between responses
of a port at a saturated bank, alone and beside the ingress stream. Both
catch a stuck priority of a lower port, but not this one, because in-order
issue never lets the port granted last request again in the next free cycle,
and the order it would change is one that HLB Interface, section 7, leaves
free.

The following weaknesses were found outside the sign-off run and are not
yet answered:

* The workload's write-back figure depends on the seed. Seed 1, which the
  sign-off run uses, gives 4.000; a trial of the bench with seed 3, and one
  with a 2.0 ns clock, gave 4.005, and windows that open before about 2,000
  headers gave 4.03 to 4.28. The cause is a header whose thread is slow
  reaching the head of the ring before its DONE, because each port serves
  one request at a time and the supported traffic keeps the ports about 80%
  busy.
* The bench does not test counters wrapping at 2^32, WRITE and DONE of one
  slot from different ports, or a LOCK whose ticket now-serving has already
  passed.
* The LEF abstract lists implant layers among its obstructions.
* The flow sets a fan-out limit of 24 to build the ``scan_en`` tree, which
  the constraints do not state.

After the run, ``make eco`` on the same final database printed::

    eco: setup 84.0 ps, hold 2.4 ps, 0 limit faults
    eco: nothing to repair

These are the flow's own figures on its extracted wires, so the ECO stage
was not exercised on a real miss in this run. The hand-off views were built
by ``make handoff`` from this layout.
