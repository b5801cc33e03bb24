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
Release 2.0 runs the same function at 1 GHz in the same outline and pins
(section 14).

2 Hand-off files
================

Release 1.2 of the block is the metal ECO database of HLB Specification,
section 15, and ``make handoff`` builds the views in the following table
from it into ``build/handoff/``. Release 1.2 changes metal layers only, so
the base layers of release 1.1 serve both. The views of releases 1.0 and 1.1
come from their own commits, and those of release 2.0 from its own layout
(section 14). ``make signoff`` builds them before the sign-off runs, which
hold the committed copies of the abstract and the pin order equal to the
build.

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
counted while its slot is not handed out again and its thread holds no lock
of that bucket and ticket, so software must send none once it has
restarted. A parser that is not reset may leave a partial frame,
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
release 1.0, 2 for release 1.1, 3 for release 1.2, 4 for release 2.0 and 5
for releases 2.1 and 3.0.
Releases 1.1 and 1.2 differ only in STATUS bit 14 and the revision, so
software that reads bit 14 first checks that the revision is 3 or above.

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

14 1 GHz grade
==============

14.1 Drop-in
------------

Release 2.0 is a 1 GHz grade of release 1.2 (HLB Specification, section
16). It has the function, ports, registers and cycle counts of release 1.2.
Its layout keeps the outline, the pins, the abstract and the pin order, so
it fits the place of release 1.2 in the chip's floorplan and wiring. Its
sign-off configuration holds the built abstract and pin order equal to
``views/hlb.lef`` and ``views/hlb_pin_order.txt``. The supply pins of
section 5, the routing over the block of section 4 and the R0 placement of
section 3 are unchanged.

The timing, test and software of the chip see a new block. The following
table gives what the chip level updates when it takes release 2.0.

=============================== =============================== ===============================
Item                            Release 2.0                     Update at the chip level
=============================== =============================== ===============================
``clk`` period                  1.000 ns                        Clock and constraints
Port budgets                    Section 14.2                    Budgets of the chip's paths
Clock tree latency              New layout, run r11             Timing views and clock balance
Timing views and netlist        Section 14.5                    All views of section 2
Scan chains                     Stitched anew, section 14.5     Chain lengths and inversions
ID revision                     4 (section 14.3)                Software that reads the revision
Power and drop                  Section 14.4                    Chip power and grid budgets
=============================== =============================== ===============================

14.2 Clock and port budgets
---------------------------

``clk`` runs at 1.000 ns (1 GHz) in the functional mode. ``reg_clk``, scan
shift at 100 MHz and the resets with their minimum length of 40 ns are as
in section 6. Each port budget keeps its share of the period, so the chip
level owns less time outside the block. The following table gives the
external delay that the chip level may take at each interface.

=============================== ================ ================
Interface                       Release 1.2      Release 2.0
=============================== ================ ================
Core ports                      590 ps           502 ps
Header streams                  470 ps           400 ps
Pass-through bus, each side     640 ps           545 ps
Register port                   4 ns             4 ns
=============================== ================ ================

The budgets count from the mean clock arrival at the port registers
(section 2). The grade's clock tree is new, so its insertion delay at the
ports differs from that of release 1.2, and the hand-off constraints and
Liberty models of the grade carry it. In run r11 the port registers were
clocked 294 ps after the clock pin at SS on average. The register handshake's
crossing paths and the reset inputs are bounded by one core period,
1.000 ns. The grade is signed off at 1 GHz only. Its paths inside the block
would also fit the budgets of release 1.2 at 850 MHz, but no run has
checked it there.

14.3 Latencies and registers
----------------------------

Every latency and count in cycles is that of release 1.2. A READ gets its
data in 5 cycles and a release gives the next grant in 4, within the limits
of 6 and 5 of HLB Interface, section 4.4, and the block takes and writes
back one header every four cycles. The counts of the write-back hold and of
STATUS in HLB Interface, sections 3.5 and 3.6, are unchanged. At 1 GHz
each count takes less time. The following table gives some of them in time,
at the reset values of WRITEBACK_HOLD.

==================================== ====== ============ ============
Figure                               Cycles Release 1.2  Release 2.0
==================================== ====== ============ ============
READ accepted to response data       5      5.9 ns       5.0 ns
UNLOCK to the grant it releases      4      4.7 ns       4.0 ns
Header time at the full rate         4      4.7 ns       4.0 ns
Beat 3 in to beat 0 out, about       171    201 ns       171 ns
HOLD_IDLE at its reset value         32     37.6 ns      32 ns
==================================== ====== ============ ============

WRITEBACK_HOLD counts headers and cycles, so its values keep their meaning
in headers, and a setting chosen as a time must be scaled by 1,176/1,000.
The ID register reads 0x484C4204, revision 4 (section 9).

14.4 Power
----------

The macros' assumed power rises with the clock to 4.71 mW for each bank
and 1.77 mW for each counter macro, 41.2 mW for the ten. The block's power
at the workload of the bench rises from 97.5 mW (release 1.2, run r08) to
114.0 mW for the grade (run r11), against 114.4 mW for release 1.2's RTL
laid out at 1 GHz (run r10). The block's static
drop is held to 12.6 mV at its M9 pins, so the chip's grid keeps at least
6.3 mV of the 18.9 mV (3% of the 0.63 V supply at SS) down to those pins.
The following table gives the figures of both releases.

=============================== ===================== =====================
Figure                          Release 1.2           Release 2.0
=============================== ===================== =====================
Power, workload at TT           97.5 mW (run r08)     114.0 mW (run r11)
Block's drop, worse rail        11.2 mV (run r04)     11.2 mV (run r11)
Block's drop, limit             12.6 mV, planned      12.6 mV, goal
=============================== ===================== =====================

These figures rest on the typical-only views of the macros and are
estimates (section 13).

14.5 Views and scan
-------------------

The views of the grade are built into ``build/grade/handoff/``, a folder of
their own, with the files of section 2. The abstract and the pin order equal
those of release 1.2. The Liberty models and the constraint files are made
at 1 GHz with the budgets of section 14.2, and the netlists and parasitics
are those of the grade's layout. The notes of section 8 on the timing views
apply to them.

The grade keeps the 16 scan chains, their ports and their clocks of
section 7, but they are stitched anew by location on the grade's
placement. Their lengths, and with them the chains that invert, differ
from section 7, and the chip's scan patterns must be made for them. In run
r11, chains 0 and 7 hold 839 flops and invert, chains 1 to 6 and 8 to 14
hold 840 and do not invert, and chain 15 holds 112 on ``reg_clk`` and does
not invert, 12,710 flops in all.

15 Release 2.1
==============

15.1 Drop-in
------------

Release 2.1 is the 1 GHz grade with its power recovered (HLB Specification,
section 17). It has the function, ports, registers and cycle counts of
release 2.0, and keeps the outline, pins, abstract and pin order of release
1.2, which its sign-off configuration compares with ``views/hlb.lef`` and
``views/hlb_pin_order.txt``. The clock period, port budgets, latencies,
supply pins and routing over the block are those of section 14. The
following table gives what the chip level updates when it takes release
2.1 in place of release 2.0.

=============================== =============================== ===============================
Item                            Release 2.1                     Update at the chip level
=============================== =============================== ===============================
ID revision                     5, reads 0x484C4205             Software that reads the revision
Power                           Section 15.2                    Chip power and grid budgets
Clock tree latency              New layout, run r16             Timing views and clock balance
Timing views and netlist        Section 15.3                    All views of section 2
Scan chains                     Stitched by clock leaf,         Chain lengths and inversions
                                section 15.3
=============================== =============================== ===============================

15.2 Power
----------

Each SRAM's clock pin has a clock gate of its own, which lets the clock
through only in a cycle with an access to that macro, during reset and
during the counters' init sweep, and always in scan shift. The macros'
Liberty model charges its clock energy at every edge whether or not the
macro is enabled, so on that model the gates save 16.6 mW on the workload.
A compiled SRAM with its enable low draws far less, so the chip should
take this saving as an upper bound and keep its own figure for the
memories. The other gates and the smaller clock tree save about 9 mW of
cell power. The following table gives the figures of both releases on the
bench's workload at TT.

=============================== ===================== =====================
Figure                          Release 2.0           Release 2.1
=============================== ===================== =====================
Power                           114.0 mW (run r11)    88.5 mW (run r16)
Cell power, macros left out     37.1 mW               28.2 mW
Macros, assumed and Liberty     76.9 mW               60.3 mW
Block's drop, worse rail        11.2 mV (run r11)     8.0 mV (run r16)
=============================== ===================== =====================

These figures rest on the typical-only views of the macros and are
estimates (section 13).

15.3 Views and scan
-------------------

The views of release 2.1 are built into ``build/lowpower/handoff/`` with
the files of section 2. The abstract and pin order equal release 1.2's.
The Liberty models, constraints, netlists and parasitics are those of
release 2.1's layout at 1 GHz. The models hold the 6,376 arcs of release
2.0's at each corner, and every arc's values move with the new clock tree
and layout, as they did from release 1.2 to 2.0. The largest rise at SS is
347 ps in the clock-to-output table of ``core0_rsp_data[37]`` at its
largest slew and load, so the chip level must time release 2.1 with its
own models. The chains keep their ports and
clocks, and are stitched again in the order of the clock tree's leaves:
chains 0 to 14 hold 839 or 840 flops on ``clk`` and chain 15 holds 112 on
``reg_clk``, 12,710 flops in all. Which chains invert differs from release
2.0, so the chip's scan patterns must be made for release 2.1's netlist.

16 Release 3.0 compact derivative
=================================

16.1 Outline and pins
---------------------

Release 3.0 is release 2.1 in a smaller outline (HLB Specification, section
18). It has the function, ports, registers, cycle counts and ID revision 5
of release 2.1, the same clock period, port budgets and latencies, and
routes signals on M2 to M7 with the supplies on M9. The following table
gives what changes for the chip level.

=========================== ============================ ============================
Item                        Release 2.1                  Release 3.0
=========================== ============================ ============================
Die                         235.44 x 190.08 um           218.16 x 172.80 um
Area                        44,752 um2                   37,698 um2
Aspect, width over height   1.2386                       1.2625
Abstract and pin order      ``views/hlb.lef`` and        ``views/compact/hlb.lef`` and
                            ``views/hlb_pin_order.txt``  ``views/compact/hlb_pin_order.txt``
Power, workload at TT       88.5 mW                      90.2 mW
Block's drop, worse rail    8.0 mV                       10.2 mV
Supply straps on M9         11 VDD and 11 VSS, section 5 10 VDD and 10 VSS
Scan chains                 Section 15.3                 Section 16.3
=========================== ============================ ============================

Every pin keeps its edge, its layer and its rank along the edge, so the
chip level moves pins and changes no order. The north and south pins
spread over the edge less 3.5 um at each corner, from x = 3.564 to
214.5 um. The pass-through pins span the bank row, y = 43.26 to 127.12 um
on both sides. The ingress header pins run from y = 127.79 to 169.21 um on
the west edge, and the write-back pins from y = 3.56 to 42.64 um on the east
edge. The mean pitch per layer is 0.303 um or more on every edge, and
neighbours stand at least 0.256 um apart on M6 and M7 and 0.288 um on M4
and M5, one routing track under the mean at most.

The supply pins are 10 VDD and 10 VSS straps on M9, 1.6 um wide and running
north-south from y = 2.151 um to 170.649 um. VDD straps sit at
x = 5.36 + n x 21.6 um and VSS straps at x = 8.56 + n x 21.6 um, for n = 0
to 9. Section 5 gives release 2.1's 11 of each.

16.2 Power and drop
-------------------

The following table gives the power by group on the bench's workload at
TT, from the sign-off's power check (runs r17 and r20).

=========================== ============ ============
Group                       Release 2.1  Release 3.0
=========================== ============ ============
Macros, assumed             41.2 mW      41.2 mW
Macros, Liberty             19.1 mW      19.1 mW
Clock network               4.2 mW       5.0 mW
Sequential                  10.7 mW      11.0 mW
Combinational               13.2 mW      13.9 mW
Total                       88.5 mW      90.2 mW
=========================== ============ ============

The cells sit a third closer together, so the block's own drop rises from
8.0 to 10.2 mV at the worse rail, inside its 12.6 mV share of the 3%
budget. The grid and its supply pins on M9 keep release 2.1's pitch. These
figures rest on the typical-only views of the macros and are estimates
(section 13).

16.3 Views and scan
-------------------

The views of release 3.0 are built into ``build/compact/handoff/`` with the
files of section 2, by ``make handoff-cp``. The abstract and pin order are
the derivative's own, and its sign-off holds the built ones equal to the
committed copies in ``views/compact/``. The Liberty models hold the same
16,792 arcs as release 2.1's at each corner, and the values of nearly every
arc move with the new layout. At SS, clock-to-output tables move by up to
197 ps, setup and hold tables by up to 233 ps and output transition tables
by up to 522 ps at their largest slew and load, and the clock tree's
insertion to the registers rises by 10 ps. The chip level must time release
3.0 with its own models. The chains keep their ports, clocks and lengths,
839 or 840 flops on ``clk`` in chains 0 to 14 and 112 on ``reg_clk`` in
chain 15, and are stitched by the new clock tree's leaves, so the chip's
scan patterns must be made for release 3.0's netlist.
