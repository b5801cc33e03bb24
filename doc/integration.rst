=========================
HLB Integration Notes
=========================

1 Block
=======

The HLB is a hard block that sits between a cluster's parser and its eight
core ports, with the packet buffer's pass-through bus crossing it from west
to east. One instance serves each of the four processing clusters. Its
function, ports and registers are defined in HLB Specification and HLB
Interface. These notes give what the chip level receives and what it must
provide. The outline is 235.44 x 190.08 um (HLB Specification, section 11.1).

2 Hand-off files
================

Release 1.2 of the block is the metal ECO database of HLB Specification,
section 15, and ``make handoff`` builds the views in the following table
from it into ``build/handoff/``. Release 1.2 changes metal layers only, so
the base layers of release 1.1 serve both. The views of releases 1.0 and 1.1
come from their own commits. ``make signoff`` builds them before the
sign-off runs, which hold the committed copies of the abstract and the pin
order equal to the build.

=========================== ============ ============================== ===================================
File                        Corner       Generator                      Content
=========================== ============ ============================== ===================================
``hlb.gds``                 None         ``make eco-metal``             Merged GDS of the block
``hlb.lef``                 None         ``views/abstract.tcl``         Abstract, committed as ``views/hlb.lef``
``hlb_pin_order.txt``       None         ``views/abstract.tcl``         Pin order, committed in ``views/``
``hlb.spef``                SS and FF    ``views/parasitics.tcl``       Parasitics of the routed block
``hlb_ss.lib``              SS           ``flow/handoff.tcl``           Timing model, 0.63 V, 100 C
``hlb_ff.lib``              FF           ``flow/handoff.tcl``           Timing model, 0.77 V, 0 C
``hlb_sim.v``               None         ``flow/handoff.tcl``           Netlist for simulation and timing
``hlb_lvs.v``               None         ``flow/handoff.tcl``           Netlist for LVS
``hlb_func_ss.sdc``         SS           ``views/constraints.tcl``      Mode ``func``
``hlb_func_ff.sdc``         FF           ``views/constraints.tcl``      Mode ``func``
``hlb_shift_ss.sdc``        SS           ``views/constraints.tcl``      Mode ``shift``
``hlb_shift_ff.sdc``        FF           ``views/constraints.tcl``      Mode ``shift``
=========================== ============ ============================== ===================================

The simulation netlist leaves out the cells without a signal pin (taps,
fill and decap) and keeps the tie cells. The LVS netlist holds every cell
with its supply pins. The kit has one set of extraction rules, so one SPEF
serves both corners.

Each constraint file is self-contained and needs no script of the project.
It holds the clocks, uncertainties, derates, case analysis, drivers, loads
and every exception with its reason as a comment. The port budgets of HLB
Specification, section 7.2, count from the mean clock arrival at the port
registers, so each file gives the port delays as numbers that include that
arrival at its corner. The files hold for propagated clocks with
``hlb.spef``, and are rebuilt with every layout change.

3 Pins
======

The following table gives the pins of each edge. The pins of an edge
alternate between its two layers.

======= ======== ======= ================================================ ===============
Edge    Layers   Pins    Interfaces                                       Order
======= ======== ======= ================================================ ===============
North   M5, M7   1,244   Core ports 0 to 3                                West to east
South   M5, M7   1,354   Core ports 4 to 7, register port, clocks,        West to east
                         resets, scan
West    M4, M6   803     Header ingress, pass-through in                  South to north
East    M4, M6   803     Write-back, pass-through out                     South to north
======= ======== ======= ================================================ ===============

Each pin is 0.24 um deep from the die edge and as wide as its layer's
minimum (0.024 um on M4 and M5, 0.032 um on M6 and M7). ``views/hlb_pin_order.txt``
lists the pins of each edge in order, with the layer and centre of each pin.

The pins lie on the platform's routing tracks relative to the block's
origin, so an instance placed R0 with its origin on a multiple of 0.192 um
in x and y has every pin on a track. The two layers of an edge have track
offsets of 0.012 um (M4, M5) and 0.016 um (M6, M7), on pitches of 0.048 um
and 0.064 um. A mirrored edge would need its origin at an odd and an even
multiple of 0.008 um at once, so no position puts a mirrored instance's
pins on both layers' tracks. All four instances should therefore be placed
R0.

4 Routing over the block
========================

The abstract obstructs M1 to M8 and the cuts V1 to V8 over the whole outline,
because the block draws its signals on M2 to M7, its power straps on M5 to
M7, its mesh on M8 and the cuts between them. M9 carries only the block's
supply pins, so the chip level may route M9 over the block between them.
The chip level must draw no M8 over the outline.

5 Power
=======

The supply pins are 11 VDD and 11 VSS straps on M9, 1.6 um wide and
running north-south from y = 2.151 um to 187.929 um. VDD straps sit at
x = 5.36 + n x 21.6 um and VSS straps at x = 8.56 + n x 21.6 um, for n = 0
to 10. The chip's grid joins them on M9 along their length.

Static drop is limited to 3% per rail from the chip's supply to the cells,
and the drops of the chip's grid and of the block's grid add (HLB
Specification, section 12.2). The following table gives the block's drop,
measured with ideal supplies at its M9 pins, and what is left of the 3% to
the chip's grid down to those pins.

=========== ================== ========================== ======================
Rail        Block's drop       Left to the chip's grid    Run
=========== ================== ========================== ======================
VDD         1.42% (9.9 mV)     1.58%                      r04
VSS         1.59% (11.2 mV)    1.41%                      r04
=========== ================== ========================== ======================

The drop is an estimate, because the macro power comes from assumed figures
and the cell power from the activity of the workload run of the testbench.
The following table gives the macro power used.

=============================== ======= ===============
Macro                           Count   Power each
=============================== ======= ===============
``fakeram_256x128``             8       4 mW
``fakeregfile_128x64``          2       1.5 mW
=============================== ======= ===============

6 Clocks and resets
===================

The following table gives the clocks and resets. ``clk`` and ``reg_clk`` are
asynchronous to each other, and the block assumes no phase or frequency
relation between them. In scan shift both run at 100 MHz.

=============== ================ ============================== ==========================
Port            Function         Period or minimum length       Notes
=============== ================ ============================== ==========================
``clk``         Core clock       1.176 ns (850 MHz)             10 ns in scan shift
``reg_clk``     Register clock   10 ns (100 MHz)                10 ns in scan shift
``rst_n``       Core reset       40 ns low                      Both clocks running
``reg_rst_n``   Register reset   40 ns low                      Both clocks running
=============== ================ ============================== ==========================

Both resets are active low and asynchronous at the pins, and the block
synchronizes each in its own domain. They may be asserted together or
separately, in any overlap, and both must be applied after power-up,
because the flops and the counter macros start with random contents.

A core reset empties the slot ring and clears all locks. The parser, the
cores and the write-back receiver should therefore be reset with ``rst_n``.
Core software must drop the slots and locks that it held and restart from
FETCH. A DONE or UNLOCK left over from before the reset is dropped and
counted by the block. A parser that is not reset may leave a partial frame,
which the block discards and counts once.

7 Scan
======

The block has 16 scan chains, stitched by location. ``scan_en`` selects
shift in every chain, and mode ``shift`` holds both resets inactive. The
following table gives the chains.

=========== ============================ =========== ======== =====================
Chains      Ports                        Clock       Flops    Inversion
=========== ============================ =========== ======== =====================
0 to 14     ``scan_in[k]`` to            ``clk``     829 to   Odd length inverts
            ``scan_out[k]``                          845
15          ``scan_in[15]`` to           ``reg_clk`` 112      Does not invert
            ``scan_out[15]``
=========== ============================ =========== ======== =====================

Every flop is an ASAP7 scan flop with only a QN output, so the bit shifted
in inverts at each flop. A chain of odd length therefore delivers the
complement of the shifted-in pattern at ``scan_out``, and a chain of even
length the pattern itself. Chain 8 has 839 flops and chain 11 has 845,
since release 1.1 added its 25 new flops to them. Chain 6 has 831, since
release 1.2 put the spare flop of STATUS bit 14 into it, and so it inverts
from release 1.2 on. Of the other chains, 0, 1, 3, 5, 7, 9 and 13 have 829
flops and the rest 830. The chains of odd length, which invert, are 0, 1,
3, 5, 6, 7, 8, 9, 11 and 13. The other spare flops of HLB Specification,
section 11.6, are on no chain. In functional operation ``scan_out`` carries
no meaning.

8 Timing views
==============

Both Liberty models are made from ``hlb.spef``, each in a session with one
corner loaded, ``hlb_ss.lib`` at SS with maximum RC and ``hlb_ff.lib`` at FF
with minimum RC from the same extraction. They are made from the flow's
constraints without port drivers, which leave ``scan_en`` free, so the scan
ports have arcs too. The following points apply to their use.

* The delays in the models carry no on-chip-variation derate. The chip
  level must give the block instance the block's own derates, 5% early and
  late on cells and nets. Without them the clock-to-output times read about
  5% optimistic against flat timing.
* The reset pins have setup arcs only, because their hold is a false path.
* Paths bounded by a maximum delay without clock latency, the two resets
  and ``scan_en`` into the ``reg_clk`` domain, cannot be expressed as arcs,
  so the models read them optimistic (figures in the release run record).
  Time those paths with ``hlb_sim.v`` and ``hlb.spef``.
* ``coreN_grant_retry`` is driven by a tie cell and has no arc.

The release run record compares flat timing with ``hlb_sim.v``,
``hlb.spef``, the kit's Liberty and the hand-off constraints against the
sign-off's slacks. The kit's sequential Liberty must then be used with the clock
gate arc's condition on the test enable removed, as the sign-off does, or
mode ``shift`` leaves most endpoints untimed.

9 Write-back and reset
======================

``rst_n`` abandons a partial write-back frame. ``hdr_out_valid`` falls before
the frame's last beat, and no later frame continues it. The receiver of the
write-back stream must clear its beat count and its partial data on the same
reset. Otherwise it takes the first beats of the next header as the rest of
the abandoned one, and all later headers are misaligned.

From release 1.1 the write-back keeps a backlog of HOLD_DEPTH headers (HLB
Interface, section 3.5), so a header leaves about 171 cycles after it
arrived at the reset values, against about 100 in release 1.0, and the last
headers of a burst leave HOLD_IDLE + 8 cycles after the last header arrived.
A receiver that waits for a particular header must allow for this.
Software that needs release 1.0's timing writes 0 to WRITEBACK_HOLD, which
then holds from an empty ring on. From release 1.2, STATUS bit 14 reads 1
while a finished header waits for the hold alone (HLB Interface, section
3.6), so software can sample it to see how often the hold keeps headers
back. Software reads the revision in bits 7:0 of the ID register: 1 for
release 1.0, 2 for release 1.1 and 3 for release 1.2. The two later
releases differ only in STATUS bit 14 and the revision, so software that
reads bit 14 checks for revision 3 first.

10 Ticket in header byte 127
============================

The block writes the ticket that it draws for each header into descriptor
byte 15, which is header byte 127. FETCH, READ of chunk 7 and the write-back
all carry the ticket there. The parser must leave byte 127 zero, and the
stage after write-back must ignore it or treat it as the ticket. The byte is
not restored on write-back.

11 Lock usage by core software
==============================

Core software must keep the lock usage rule of HLB Interface, section 4.5.
A thread handles each header in the following order:

1. FETCH, which returns the slot and the descriptor with bucket (bits 9:0)
   and ticket (byte 15).
2. READ and WRITE of the header's chunks as needed.
3. LOCK with that bucket and ticket, then wait for the grant on the port's
   grant channel.
4. Work on the flow state, then UNLOCK with the same bucket and ticket.
5. DONE of the slot, from the port that sent the WRITEs.

Steps 3 and 4 are required for each header, also one that needs no flow
state, because a ticket that is never locked and unlocked stops its bucket
and then, through in-order write-back, the whole block. The lock may be
taken before step 2. A thread sends no request for the slot after its DONE
and waits for or holds at most one lock at a time. WRITEs to one slot from
several ports are ordered against the DONE only as HLB Interface, section 7,
states. The write-back keeps one header every four cycles only while each
header's DONE comes early enough (HLB Specification, section 6.4).

12 Pass-through bus
===================

``pt_out_data`` and ``pt_out_side`` equal ``pt_in_data`` and ``pt_in_side``
of exactly two ``clk`` cycles earlier, every bit in every cycle. The bus
passes through two register stages and no logic. It is not reset and keeps
running through either reset. The block gives no meaning to the sideband
bits. The chip level owns 640 ps of each cycle on either side of the block
(HLB Specification, section 7.2). Both stages are scan flops, so in scan
shift the bus outputs carry shift data.

13 Estimates
============

The SRAM macros of the kit have typical views only. The block's constraints
derate their timing by 10% at every corner, and their power is the assumed
figure of section 5. The following rest on these views and are estimates:
timing through the macros in the sign-off and in the Liberty models, the
block's power and its static drop.
