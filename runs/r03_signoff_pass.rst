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

Paths through the memory macros, their power and the static drop rest on
typical-only views and are estimates.

Worst paths
===========

The worst setup path of the run (``timing/func/SS/setup.rpt``) enters at a
core port. Its input delay of 590 ps counts from the mean clock arrival at
the port registers (0.359 ns here), and hold repair had put two delay cells
on the pin's path, which cost 250 ps of its margin::

    Startpoint: core7_req_data[106] (input port clocked by clk)
    Endpoint: u_port[7].head_data[106]$_DFF_P_
      0.5900    0.9492 ^ input external delay
      0.1275    1.0789 ^ input12682/Y (HB1xp67_ASAP7_75t_R)
      0.1249    1.2038 ^ hold25209/Y (HB2xp67_ASAP7_75t_R)
      0.0411    1.2449 v rebuffer66/Y (INVx3_ASAP7_75t_R)
      0.0491    1.2941 ^ _064246_/Y (OAI22xp5_ASAP7_75t_R)
      0.0450    1.3391 ^ rebuffer4454/Y (HB1xp67_ASAP7_75t_R)
                1.4209   data required time
                0.0817   slack (MET)

The next step on it is to let the capture register's clock arrive no
earlier than the port registers' mean, so that the pin needs no hold delay.

The worst hold path (``timing/func/FF/hold.rpt``) also enters at a port.
Its minimum input delay of 0 counts from the mean arrival (0.192 ns at FF),
while the capturing pass-through register in the west strip is clocked
27 ps later::

    Startpoint: pt_in_data[104] (input port clocked by clk)
    Endpoint: u_passthru.stage1_data[104]$_DFF_P_
      0.0000    0.1918 v input external delay
      0.0269    0.2233 v input13078/Y (HB1xp67_ASAP7_75t_SL)
                0.2291   data arrival time
      0.2187 ^ u_passthru.stage1_data[104]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
      0.0080    0.2267   clock uncertainty
                0.2253   data required time
                0.0038   slack (MET)

The next step on it is to balance the edge registers' clock arrivals more
tightly, or to repair hold on the port inputs to a larger margin than inside
the block.

Correction
==========

An earlier version of this record said that the RVT fast view of the kit had
no A-to-Y arcs for ``XNOR2xp5`` and ``XOR2xp5``, so that hold through those
cells at FF was not timed. That was wrong. The claim rested on this warning
of the flow's own timing, which loads both corners in one session::

    [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2xp5_ASAP7_75t_R
    A to Y: the linked cell has no such group, so it is passed by.

The RVT FF file holds, for each of the two cells, the A-to-Y timing groups
conditional on B and !B and one more unconditional non-unate group. The SS
file, whose cells are the linked ones, has only the conditional groups, so
the flow's multi-corner session passes by the extra unconditional group at
FF and keeps the conditional ones, which cover every input state. The
sign-off times each corner in a session of its own and lists the A-to-Y
arcs of both cells at FF (``timing/func/FF/sta.tsv``)::

    cell_arc  XNOR2xp5_ASAP7_75t_R  combinational  A  Y  fall
    cell_arc  XNOR2xp5_ASAP7_75t_R  combinational  A  Y  rise
    cell_arc  XOR2xp5_ASAP7_75t_R   combinational  A  Y  fall
    cell_arc  XOR2xp5_ASAP7_75t_R   combinational  A  Y  rise

In the flow's own session on the final database, ``report_dcalc`` from A
to Y of an ``XNOR2xp5_ASAP7_75t_R`` instance at corner ``ff`` reads the FF
file, at 0.77 V and 0 C, with both conditional arcs::

    Library: asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407
    Arc sense: negative_unate
    A ^ -> Y v   Delay = 10.0165
    Arc sense: positive_unate
    A ^ -> Y ^   Delay = 14.5719

Hold through these cells is therefore timed at FF, in the flow and in the
sign-off, and no cell has to be kept out of the layout for it.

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
  neither the constraints nor the specification stated.

After the run, ``make eco`` on the same final database printed::

    eco: setup 84.0 ps, hold 2.4 ps, 0 limit faults
    eco: nothing to repair

These are the flow's own figures on its extracted wires, so the ECO stage
was not exercised on a real miss in this run. The hand-off views were built
by ``make handoff`` from this layout.
