=========================
HLB Integration Notes
=========================

1 Block
=======

The HLB is a hard block, with the outline derived in HLB Specification,
section 11.1, that sits between a cluster's parser and its eight core ports, with the
packet buffer's pass-through bus crossing it from west to east. One instance
serves each of the four processing clusters. Its function, ports and
registers are defined in HLB Specification and HLB Interface. These notes
give what the chip level must provide and what it receives.

2 Clocks and resets
===================

The block needs two clocks: ``clk`` at 850 MHz for the core domain and
``reg_clk`` at 100 MHz for the register port. They are asynchronous to each
other, and the block assumes no phase or frequency relation between them. In
scan shift both run at 100 MHz.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous at the pins, and the block synchronizes each
in its own domain. They may be asserted together or separately, in any
overlap, and each must meet the minimum length of HLB Interface, section 6.3,
with both clocks running. Both must be applied after power-up, because the
flops and the counter macros start with random contents.

A core reset empties the slot ring and clears all locks. The parser, the
cores and the write-back receiver should therefore be reset with ``rst_n``.
Core software must drop the slots and locks that it held and restart from
FETCH. A DONE or UNLOCK left over from before the reset is dropped and counted
by the block. A parser that is not reset may leave a partial frame, which the
block discards and counts once.

3 Write-back and reset
======================

``rst_n`` abandons a partial write-back frame. ``hdr_out_valid`` falls before
the frame's last beat, and no later frame continues it. The receiver of the write-back stream must clear its beat count
and its partial data on the same reset. Otherwise it takes the first beats of
the next header as the rest of the abandoned one, and all later headers are
misaligned.

4 Ticket in header byte 127
===========================

The block writes the ticket that it draws for each header into descriptor
byte 15, which is header byte 127. FETCH, READ of chunk 7 and the write-back
all carry the ticket there. The parser must leave byte 127 zero, and the
stage after write-back must ignore it or treat it as the ticket. The byte is
not restored on write-back.

5 Lock usage by core software
=============================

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
and then, through in-order write-back, the whole block. The lock may be taken
before step 2. A thread sends no request for the slot after its DONE and
waits for or holds at most one lock at a time. WRITEs to one slot from several ports
are ordered against the DONE only as HLB Interface, section 7, states.

6 Pins
======

The pins of each interface sit on the edges given in HLB Specification,
section 11.2, on M5 and M7 at the north and south edges and on M4 and M6 at
the west and east edges. The chip level should route its buses to those
edges without crossing the block.

The exact order of the pins along each edge is fixed by the layout, not by
this document. The flow writes it to ``build/handoff/hlb_pin_order.txt``,
with one section per edge that lists the pins from west to east, or from
south to north, with their layer and offset. The file is build output and is
handed over with the views of section 9.

7 Pass-through bus
==================

``pt_out_data`` and ``pt_out_side`` equal ``pt_in_data`` and ``pt_in_side``
of exactly two ``clk`` cycles earlier, every bit in every cycle. The bus
passes through two register stages and no logic. It is not reset and keeps
running through either reset. The block gives no meaning to the sideband
bits. The chip level owns 640 ps of each cycle on either side of the block
(HLB Specification, section 7.2). Both stages are scan flops, so in scan
shift the bus outputs carry shift data.

8 Power
=======

The block's supply pins, VDD and VSS, are on M9, and M8 and M9 carry power
only. Static drop inside the block is held within 3% per rail. That is the
block's share of the chip's budget, and the drop of the chip's grid down to
the M9 pins must be budgeted at the chip level. Sign-off run r03 measured
1.59% (11.2 mV) inside the block with ideal supplies at the M9 pins, which
leaves the chip's grid the rest of the rail's budget. The drop is an
estimate, because the macro power comes from the assumed figures below. The
following table gives the macro power used for the block's IR analysis.

=============================== ======= ===============
Macro                           Count   Power each
=============================== ======= ===============
``fakeram_256x128``             8       4 mW
``fakeregfile_128x64``          2       1.5 mW
=============================== ======= ===============

The standard-cell power comes from the activity of the workload run of the
testbench.

9 Hand-off views
================

``make handoff`` builds the views in the following table from the final
routed database into ``build/handoff/``.

=============================== =========================== ===================================
View                            File                        Content
=============================== =========================== ===================================
Layout                          ``hlb.gds``                 Merged GDS of the block
Abstract                        ``hlb.lef``                 Outline, pins, obstructions
Timing model, slow              ``hlb_ss.lib``              SS, 0.63 V, 100 C
Timing model, fast              ``hlb_ff.lib``              FF, 0.77 V, 0 C
Netlist                         ``hlb.v``                   Routed netlist with scan
Parasitics                      ``hlb.spef``                Extracted from the routed block
Constraints                     ``hlb.sdc``                 Mode ``func`` as signed off
Pin order                       ``hlb_pin_order.txt``       Pins per edge (section 6)
=============================== =========================== ===================================

Both Liberty models are made from the routed database with its extracted
parasitics. The README states whether the views come from a signed-off
database.

10 Estimates
============

The SRAM macros of the kit have typical views only. Their timing is derated
by 10% at all corners, and their power is the assumed figure of section 8.
Each figure in the block's documents and run records that rests on these
views, including timing through the macros, the Liberty arcs that pass
through them and the IR drop, is marked as an estimate.
