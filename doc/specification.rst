=================
HLB Specification
=================

1 Design overview
=================

1.1 Function
------------

The header prefetch-and-lock buffer (HLB) sits between the parser of a
processing cluster and the eight core ports of its 64 threads. Headers of 128
bytes, a 112-byte prefix followed by a 16-byte descriptor, arrive on a 256-bit
stream. Each header is stored in one of 256 slots, draws a ticket for its flow
bucket, and is handed to a thread in arrival order. Threads read and modify
the header through a crossbar and serialize work on a flow with a ticket lock,
which grants each bucket's lock in ticket order. When its thread marks it
done, the header leaves on a second 256-bit stream, in arrival order and with
its modifications. A 544-bit pass-through bus from the packet buffer to the
egress traffic manager crosses the block through two register stages and has
no logical connection to the rest.

The sustained rate is one header in and one header out every four cycles of
the 850 MHz core clock, or of the 1 GHz core clock of release 2.0 (section
16). Ports, protocols and registers are defined in HLB Interface.

1.2 Data flow
-------------

A header flows through the block as follows:

1. The dispatcher takes the four beats of a frame and writes chunk 2b and
   2b+1 of beat b into banks 2b and 2b+1 at the address of the slot.
2. Before chunk 7 is written, the dispatcher reads the next-ticket counter of
   the bucket (descriptor bits 9:0), writes the drawn ticket into descriptor
   byte 15 and increments the counter.
3. Once chunk 7 is stored, FETCH from any port hands the slot out and returns
   the descriptor, so the thread learns bucket and ticket without another
   read.
4. The thread reads and writes chunks, takes the lock of its bucket, releases
   it and sends DONE.
5. The release unit writes the headers back in slot order as their done marks
   arrive, reading two banks per beat, and frees each slot after its last
   read.

1.3 Implementation
------------------

The block is implemented flat as one level, ``hlb``, on ASAP7 with signals on
M1 to M7 and power on M8 and M9. It holds about 50,000 standard cells
(estimate until the first synthesis) and ten SRAM macros. A split into
partitions would cut the crossbar in two and gains nothing at this size, so
the block is not partitioned.

Release 1.1 adds the write-back hold of section 6.5 as an ECO on the routed
database of release 1.0. The RTL and the layout stages of release 1.0 are
unchanged, so release 1.0 can be rebuilt from its sources. The change stands
as patches to a copy of the RTL and testbench, and as a delta netlist that a
scripted stage places and routes into the release 1.0 database (section 14).

Release 2.0 is a grade of release 1.2 at 1 GHz (section 16). Its RTL is
that of release 1.2 with the changes of section 16.3, laid out anew in the
same outline and pins. Releases 1.0, 1.1 and 1.2 keep rebuilding from their
own sources.

2 Units and pipelines
=====================

2.1 Units
---------

Each unit is one module in one file under ``rtl/``, and each instance exists
at full size from the first synthesis. The following table lists the units in
order of design risk.

============================== ================= ========= =========================================================
Unit                           Module            Instances Function
============================== ================= ========= =========================================================
Lock unit                      ``hlb_lock``      1         Lock arbiter, now-serving counters, lock pipeline, grants
Waiter table                   ``hlb_waiters``   1         One entry per port and thread, match on release
Crossbar bank side             ``hlb_bank``      8         Bank arbiter, final write mux, bank register, SRAM
Crossbar port side             ``hlb_port``      8         Request skid buffer, op decode, in-order issue, outputs
Crossbar buses                 ``hlb_xbar_band`` 2         Write premux and read return buses of a band
Dispatcher                     ``hlb_ingress``   1         Ingress stream, slot ring, ticket draw, FETCH
Release unit                   ``hlb_egress``    1         Done marks, in-order write-back, output buffer
Register block                 ``hlb_regs``      1         Register port, handshake to ``clk``, registers
Pass-through                   ``hlb_passthru``  1         Two register stages of 512 data and 32 sideband bits
============================== ================= ========= =========================================================

The wrappers ``hlb_bank_ram`` and ``hlb_counter_ram`` hold the macros,
``hlb_clock_gate`` the clock gate cell, ``hlb_sync`` the two-flop synchronizer
and ``hlb_reset_sync`` the reset synchronizer. The sizes are fixed in
``rtl/hlb_pkg.sv``: 256 slots, 8 banks, 8 ports, 8 threads per port, 1,024
buckets, 8-bit tickets and 64 waiter entries.

2.2 Slot ring
-------------

Three pointers run over the 256 slots: write (next slot to fill), dispatch
(next slot for FETCH) and retire (next slot to write back). Because slots are
freed in arrival order, allocation follows the ring and no free list is
needed. A slot is occupied from the start of its frame until the last of its
eight write-back reads has been granted at its bank. Ingress stops at the
start of a frame when 256 slots are occupied.

The done marks are a bitmap of 256 flops. DONE sets a mark only for a slot
between retire and dispatch, that is, handed out and not yet retired. This
keeps a stale DONE from releasing a slot whose header has not been handed out
or from moving retire past dispatch. A DONE sent before a core reset is
dropped only while its slot is not handed out again (HLB Integration Notes,
section 6).

The dispatcher counts beats against ``hdr_in_last`` and discards malformed
frames without allocating a slot or drawing a ticket. The same check
realigns the stream when a core reset falls inside a frame of the parser.

2.3 Core ports
--------------

A port registers each request, keeps a two-entry skid buffer so that its ready
output can be a flop, and presents one request at a time to the bank, lock
unit, dispatcher or release unit that serves it. A request goes out only
after the previous one has been granted, so requests of a port are served in
acceptance order.

WRITE is posted. Because a request goes out only after the previous one has
been granted, a DONE reaches the head of its port only when every earlier
WRITE of that port has been granted at its bank, and no separate count of
outstanding WRITEs is kept. A WRITE granted at a bank is ahead of the egress
read of that chunk, which can only be granted after the DONE, so every WRITE
accepted before a DONE of the same slot on the same port is in the write-back.

A port answers a FETCH with empty by itself while no header waits for
dispatch. The flag that it reads is one cycle old. A FETCH at the head from
the cycle in which a header is counted in the ring occupancy (HLB Interface,
section 3.7) finds it, unless FETCHes of other ports take it first. An
earlier FETCH can be answered empty, and the thread fetches again.

2.4 Crossbar and bank arbitration
---------------------------------

The crossbar is distributed along the two bands of the floorplan (section
11). Each band carries, for each of its four ports, one 128-bit write bus and
one 128-bit read return bus running east-west. For each bank the band premuxes
the write data of its ports to 128 bits, and the bank's channel makes the final
choice between the north and south premux. The dispatcher's beat joins the
north premux, and the release unit takes its beat from the read data in the
south band.

Each bank has one arbiter with the following fixed order:

1. Egress, because it frees the slots that ingress needs.
2. Ingress.
3. The eight ports, in round-robin order.

2.5 Read pipeline
-----------------

The following table gives the stages of a READ without contention. Edge E(k)
ends cycle k-1, and cycle 0 is the accepting cycle.

======= =================================================================
Edge    Stage
======= =================================================================
E1      Port request register
cycle 1 Bank arbiter grants, premux selects, wires to the channel
E2      Bank register at the SRAM pins
E3      SRAM samples address and enable
cycle 3 Read data at ``rd_out``, wires to the band
E4      Return register in the band
E5      Port response register, data visible in cycle 5
======= =================================================================

2.6 Lock pipeline
-----------------

The lock pipeline takes one LOCK or UNLOCK per cycle, in arbiter order. The
following table gives its stages.

======= =================================================================
Edge    Stage
======= =================================================================
E1      Port request register
cycle 1 Lock arbiter picks UNLOCK before LOCK, then round robin, selects
        the head, adds one to its ticket and compares its row with the
        operation in cycle 2
E2      Stage 2 register, now-serving macro samples the read address
cycle 2 Row from the macro or from stage 3, lane select, check of the
        entry of the port and thread, ticket compare of a LOCK, waiter
        match against ticket + 1
E3      Stage 3 register with the row, match register, entry written,
        now-serving written by an accepted UNLOCK
cycle 3 Grant of a LOCK granted at once, or pick of the woken waiter,
        wires to the port
E4      Port grant register, grant visible in cycle 4, picked entry holding
======= =================================================================

Cycle 1 carries the arbiter and the head select, which drive the macro's read
address. UNLOCK and LOCK heads are picked side by side and the kind is chosen
last. The increment and the 7-bit row compare are made for every port's head
before the select, and the grant picks the result for the stage 2 register.
They sit in cycle 1 because neither needs the macro's read data, and in
cycle 2 they would lie behind it.

Cycle 2 has three paths from E2 to E3. The read data path runs from the
macro through the row and lane select to the ticket compare of a LOCK and on
to the entry and stage 3 registers. The release path runs from the stage 2
register through the entry select to the holder compare and on to the macro's
write pins. The match path compares all 64 entries with the stage 2 bucket
and ticket + 1. The following table gives the planned allowance of each path
at the SS corner (estimates, no run yet).

============================================== ========== ========== ==========
Item                                           Read data  Release    Match
============================================== ========== ========== ==========
Macro clock to output, 218 ps with 10% derate  240 ps
Stage 2 register clock to output                          60 ps      60 ps
Wires from the macro to the lock unit          120 ps
Row select and lane select                     120 ps
Ticket compare, 8 bits                         120 ps
Entry select over 64 entries                              220 ps
Holder compare, 18 bits                                   140 ps
Fan-out to 64 entries                          100 ps                150 ps
Match compare, 18 bits per entry                                     140 ps
Sweep select and wires to the macro                       150 ps
Setup (macro 55 ps) and uncertainty (35 ps)    80 ps      90 ps      80 ps
**Total of 1,176 ps used**                     **780 ps** **660 ps** **430 ps**
============================================== ========== ========== ==========

3 Memories
==========

The ten macros are the kit's. Each sits behind a project wrapper, and the
project writes its own simulation models, because the kit's bank model ORs
successive writes and its register-file model has the wrong ports. The
following table gives each memory.

=============================== ====================== ===== ============ ======================================
Instance                        Macro                  Count Size (um)    Use
=============================== ====================== ===== ============ ======================================
``u_bank[0..7].u_ram``          ``fakeram_256x128``    8     16.72 x 84.0 Chunk c of each slot in bank c
``u_ingress.u_next_ticket``     ``fakeregfile_128x64`` 1     8.36 x 33.6  1,024 next-ticket counters, 8 per row
``u_lock.u_now_serving``        ``fakeregfile_128x64`` 1     8.36 x 33.6  1,024 now-serving counters, 8 per row
=============================== ====================== ===== ============ ======================================

The counter of bucket k sits in row k[9:3], byte lane k[2:0]. A write uses the
bit mask to touch one lane. The register-file macro's read of a row written on
the same edge is undefined, so the lock pipeline compares rows and forwards
the row in flight (section 4.3), and the project's model returns X for the
whole row in that case.

Ticket draws are at least four cycles apart, so the next-ticket macro never
reads a row on the edge that writes it and needs no forwarding.

Both counter macros hold random data at power-up. After the core reset an
init sweep writes zero to all 128 rows of both in 128 cycles, and ingress and
the core ports stay closed until it ends.

The macros have typical views only. They carry a 10% derate at all corners,
and each figure that rests on their timing or power is an estimate. Their
clock to output is 218 ps, and setup and hold are 50 ps each.

4 Lock protocol
===============

4.1 Ticket lock
---------------

Each bucket has a next-ticket counter, read and advanced by the dispatcher
when a header arrives, and a now-serving counter, read and advanced by the
lock unit. Both are 8 bits wide and wrap at 256. Each thread has one entry in
the waiter table, which is free, waiting or holding. The lock unit handles
the requests as follows:

* A LOCK is taken only when the entry of its port and thread is free. If its
  ticket equals now-serving, it is granted at once and the entry becomes
  holding. Otherwise the entry waits with the bucket and ticket.
* An UNLOCK is accepted only when the entry of its port and thread holds the
  same bucket and ticket. It writes ticket + 1 into the lane of its bucket,
  frees the entry and wakes the entry that waits for ticket + 1 of the
  bucket, which becomes holding and is granted.
* Any other LOCK or UNLOCK is dropped, counted in LOCK_DROPPED or
  UNLOCK_DROPPED, and changes no state.

Both models of section 5 show that the holder's ticket always equals
now-serving of its bucket. An accepted UNLOCK therefore takes the new value
from its own ticket, and the macro's read data serves only the ticket
compare of a LOCK. Because the entry records the holder, a repeated LOCK
cannot be granted twice and a repeated UNLOCK cannot advance now-serving once
it has wrapped round to the copy's ticket.

Because the ring holds at most 256 headers and each header draws one ticket,
the tickets of one bucket that are in the ring are all different. The usage
rule of HLB Interface, section 4.5, ensures that now-serving passes each of
them exactly once.

4.2 Waiter table
----------------

The table has 64 flop entries indexed by port and thread. Each holds a valid
bit, a holding bit, a bucket and a ticket. A thread waits for or holds at most
one lock, so the table cannot fill and no LOCK is refused or retried. The
grant port and thread follow from the index. ``coreN_grant_retry`` stays in
the interface and is driven 0.

The following table gives the edge at which each event changes an entry.

================================ ================ ===========
Event                            Edge             New state
================================ ================ ===========
LOCK granted at once             E3 of the LOCK   Holding
LOCK that waits                  E3 of the LOCK   Waiting
UNLOCK accepted                  E3 of the UNLOCK Free
Waiter picked by a release       E4 of the UNLOCK Holding
Core reset                       During the reset Free
================================ ================ ===========

A LOCK writes its entry at the edge at which the next operation enters cycle
2, so a release right behind a waiting LOCK compares against the new entry.
The match register and the acceptance of the release are registered together
at E3, and the pick in cycle 3 is made only for an accepted release. While
the picked entry still waits in cycle 3, no UNLOCK of its bucket can be
accepted, because no entry holds the bucket in that cycle. Tickets of a
bucket are unique, so at most one entry matches. The pick still takes the
lowest index, so that a forged ticket gives no more than one grant per cycle.

4.3 Forwarding
--------------

An accepted UNLOCK writes the macro at the edge that ends its cycle 2. The
operation right behind it samples its read address on that edge, and the
macro's read of a row written on the same edge is undefined. Any later
operation reads after the write. Stage 3 therefore holds the whole 64-bit row
as it stands after its operation, and it is the only stage that is forwarded
from.

The row of the operation in cycle 1 is compared with the row of the
operation in cycle 2, and the result is registered with stage 2. In cycle 2
an operation with an equal row takes the stage 3 row instead of the macro's
read data, whatever the operation in stage 3 was. A LOCK right behind an
UNLOCK of its bucket sees the advanced value, and an operation on another
bucket of the same row sees a defined row with its own lane unchanged.

4.4 Arbitration
---------------

UNLOCK has priority over LOCK in the lock arbiter, and ports of equal kind
are served in round-robin order. Each operation grants at most one thread, so
at most one grant leaves the block per cycle.

5 Lock protocol model
=====================

.. include:: lock_protocol.rst

6 Latency and throughput budgets
================================

6.1 Latency
-----------

The latency limits are those of HLB Interface, section 4.4. The following
table compares them with the pipelines of sections 2.5 and 2.6.

================================================= ========= =========== =======
Path                                              Limit     Planned     Spare
================================================= ========= =========== =======
READ accepted to response data                    6 cycles  5 cycles    1
UNLOCK accepted to the grant it releases          5 cycles  4 cycles    1
================================================= ========= =========== =======

Each path has one cycle to spare, so the floorplan may add a register to
either only by taking that cycle.

6.2 Bank load
-------------

A bank is single-port and performs one access per cycle, so at the full rate
it has four access cycles per header. The following table gives the planned
load of one bank per header.

============================================ =============== ===========
Traffic                                      Cycles per bank Load
============================================ =============== ===========
Ingress, 4 beats of 2 chunks                 1               25%
Egress, 4 beats of 2 chunks                  1               25%
Core ports, supported traffic                1               25%
**Total**                                    **3 of 4**      **75%**
============================================ =============== ===========

The streams take 2 of each 4 cycles of each bank. The supported core
traffic at the full header rate is one access per bank per header on average:
eight accesses per header, FETCH on bank 7 and seven READ or WRITE accesses
spread over chunks 0 to 6. The workload run of the testbench applies exactly
this traffic.

Two core accesses per bank per header would raise the load to 4 of 4, and
that cannot be sustained by any arbiter. A bank cycle that passes with no
request at that bank is lost for good, and such cycles occur because each
port presents only its oldest request and the ports do not spread their
requests over the banks cycle by cycle. At full load there is no spare cycle
to recover a lost one, so the backlog grows and the header rate falls below
one per four cycles. At 75% each bank has one spare cycle per header for
this. The heavy run of the testbench applies two accesses per bank per header
and reports its figures for the record only.

6.3 Stream phase
----------------

Ingress beat b and egress beat b use the same bank pair (2b, 2b+1). After one
collision the later stream runs at least one cycle behind the other and uses
a different pair in each cycle, so the collision does not repeat. Egress
outranks ingress for the following reason. With the ring full, a slot is
freed in the cycle that egress reads its last pair, and ingress starts its
next frame in the cycle after, which is the cycle in which egress starts the
next header. If ingress won that collision, egress would lose a cycle on each
header and both streams would fall to one header in five cycles. With egress
first, ingress falls one cycle behind once and both streams keep the full
rate.

The bucket arrives in beat 3, so the ticket can only be read after beat 3 has
been taken. The dispatcher delays the bank writes of all four beats by the
same number of cycles as that read needs, so the four pairs are still written
in consecutive cycles and the argument above holds.

6.4 Throughput figures
----------------------

The testbench prints the figures in the following table. Each is the number
of cycles between the first and the last header of its window divided by the
number of headers in between. A header is counted on the ingress side when
its beat 3 is taken on ``hdr_in`` and on the write-back side when its beat 3
is taken on ``hdr_out``. The workload and heavy windows start at header 2,000
of the run, and the ring-full window starts at the 32nd header after the
write-back is released.

=================================== ================ ======= ===============================
Figure                              Run              Headers Requirement
=================================== ================ ======= ===============================
``in_cycles_per_header``            workload         800     At most 4.0
``out_cycles_per_header``           workload         800     At most 4.0
``full_in_cycles_per_header``       ring_full        256     At most 4.0
``full_out_cycles_per_header``      ring_full        256     At most 4.0
``heavy_in_cycles_per_header``      heavy            800     Recorded, no requirement
``heavy_out_cycles_per_header``     heavy            800     Recorded, no requirement
=================================== ================ ======= ===============================

Headers are written back in arrival order, so the write-back keeps one beat
per cycle only while each header is done by the time its turn comes. The turn
of a header is the cycle after the last beat of the header before it, with
``hdr_out_ready`` high. The following table gives the stages from a DONE at
the head of its port to the first write-back beat of its header. Edge E(k)
ends cycle k-1, and cycle 0 is the cycle in which the DONE is at the head.

======= =================================================================
Edge    Stage
======= =================================================================
cycle 0 DONE at the head of its port, passed to the release unit
E1      DONE check register, slot compared with retire and dispatch
E2      Mark register
E3      Done mark of the slot
cycle 3 Release unit issues the read of bank pair 0
E4      Read request register
cycle 4 Bank arbiter grants egress
E5      Bank register at the SRAM pins
E6      SRAM samples address and enable
E7      Return register in the south band
E8      Output register, beat 0 visible in cycle 8
======= =================================================================

The write-back rate is met when the DONE of every header reaches the head of
its port at least eight cycles before the header's turn. A DONE that the port
accepts while no earlier request of the port waits reaches the head in the
next cycle, eight cycles before the first beat. A DONE that comes later holds
the stream for the difference. The stream never runs faster than one beat per
cycle, so the cycles are not made up and remain in the figure. When the
stream resumes, its read of bank pair 0 can fall in the cycle in which the
dispatcher writes the same pair. Egress wins (section 6.3), and ingress then
loses one cycle as well.

In the ring-full run every header in the ring is done before the write-back
is released, and the headers that follow are handed out 1,000 to 1,160 cycles
before their turn, so the condition holds with a wide margin. In the workload
run a header is handed out 67 to 110 cycles before its turn, about 22 headers
ahead of the write-back. Its thread takes 25 to 93 cycles from the hand-out
to the DONE at the head, because each port serves its eight threads one
request at a time and waits at banks that the streams and other ports
occupy. A header in the tail of that spread can therefore miss its turn.

In release 1.0 the write-back started each header as soon as its done mark
was set, so it ran about 22 headers behind the ingress, and the workload
figures of the bench seeds 1 to 32 (``+seed``) exceeded 4.0 on 10 seeds
(worst 4.020 out, seed 13, one header 16 cycles late). In each case the lost
write-back cycles equalled the cycles by which a late DONE missed its turn.
No bank or lock unit cycle passed idle while a request for it waited. The
write-back hold of section 6.5 removes this cause. The figures of release 1.1
on every seed are given in section 6.5.

6.5 Write-back hold
-------------------

The release unit holds back the start of a write-back until the ring holds
more than HOLD_DEPTH headers, or until no header has been taken for
HOLD_IDLE cycles (HLB Interface, section 3.5). A header then starts a fixed
time after it is taken, about 4 x HOLD_DEPTH + 6 cycles at the full rate,
and its thread has nearly that long to send DONE. The rule reads two registers and
a counter and needs no state per slot.

The depth was derived from the workload run of release 1.0 on seeds 1 to 32.
A monitor took, for each of about 87,000 headers, the cycle at which it was
stored and the cycle at which its done mark was set. The following table
gives the worst figures.

============================================== ===========================
Figure                                         Worst over seeds 1 to 32
============================================== ===========================
Stored to done mark                            104 cycles (seed 25)
Headers stored after a header by its done mark 26 (seeds 9, 12, 13, 24, 25)
============================================== ===========================

The number of headers stored by the done mark falls by about 30 times for
each four headers beyond 16 (500 headers at 20 to 23, 16 at 24 to 27). With
HOLD_DEPTH = 40 a header starts once about 40 headers are counted behind it,
which leaves about 14 headers (about 56 cycles) over the worst measured
need. HOLD_IDLE = 32 is eight header times at the full rate, well above the
one-cycle gaps of bank collisions, and it ends the hold 35 cycles after the
last header of a burst. Seeds 1 to 32 chose the depth. Seeds 33 to 96 were
run once afterwards and are recorded in run r06.

The hold costs residence time and ring occupancy. The following table
compares the workload run of both releases on seeds 1 and 13, from a monitor
of the ports and of the ring occupancy over headers 2,000 to 2,800.

============================================ ================ ================
Figure                                       Release 1.0      Release 1.1
============================================ ================ ================
Beat 3 taken to beat 0 out, full rate        95 to 111 cycles 171 cycles
Ring occupancy, full rate                    20 to 27         42
End of traffic, last header taken to the     9 cycles after   HOLD_IDLE + 8
first held header out                        its DONE         = 40 cycles
Ring-full figures, HOLD_DEPTH up to 128      4.000 / 4.000    4.000 / 4.000
READ to data, release to grant               5 / 4 cycles     5 / 4 cycles
============================================ ================ ================

A HOLD_DEPTH above 128 is not supported at the full rate with a full ring,
because a header may then have to wait for a freed slot to be stored again
and counted. At HOLD_DEPTH = 255 the write-back with a full ring takes 10.0
cycles a header (``test=hold_full``, run r06). HOLD_DEPTH = 0 or
HOLD_IDLE = 0 turns the hold off.

The following table gives the workload and ring-full figures of release 1.1
on the bench seeds. The in and out figures are those of section 6.4.

============ ============ ======= ======= ======= ========
Seeds        Use          In      Out     Full in Full out
============ ============ ======= ======= ======= ========
1 to 32      Chose depth  4.000   4.000   4.000   4.000
33 to 96     Record only  4.000   4.000   4.000   4.000
============ ============ ======= ======= ======= ========

Each figure is the worst of its seeds, and every seed gave 4.000 in all four
(``test=seeds``, run r06). The heavy run of seed 1 gives 5.644 in and 5.515
out, against 5.689 and 5.486 in release 1.0.

7 Clocks
========

7.1 Clock definitions
---------------------

The block has two clocks, asynchronous to each other. The following table
gives their periods in both modes, for releases 1.0 to 1.2 and for the
1 GHz grade, release 2.0 (section 16).

=========== =========== ====================== ====================== ====================
Clock       Port        Mode ``func``          Mode ``func``,         Mode ``shift``
                                               release 2.0
=========== =========== ====================== ====================== ====================
``clk``     ``clk``     1.176 ns (850 MHz)     1.000 ns (1 GHz)       10 ns
``reg_clk`` ``reg_clk`` 10 ns (100 MHz)        10 ns (100 MHz)        10 ns
=========== =========== ====================== ====================== ====================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Derates
are 5% early and late on cells and nets and 10% on the macros. Setup and hold
are signed off at SS (0.63 V, 100 C), and hold also at FF.

7.2 Port budgets
----------------

Input and output delays count from the mean clock arrival at the port
registers, so insertion delay does not enter them. The sign-off clocks check
holds every register on a port path close to that mean (5% of the period or
30 ps for this kit), so the tree must balance the edge registers tightly.
The following table gives the external delay of each interface and the part
of the period left inside the block after setup uncertainty, at 1,176 ps and
for release 2.0 at 1,000 ps.

============================ ============ ============ ============ ============ ============
Interface                    Clock        External     Left inside  External,    Left inside,
                                                                    release 2.0  release 2.0
============================ ============ ============ ============ ============ ============
Core ports                   ``clk``      590 ps       551 ps       502 ps       463 ps
Header streams               ``clk``      470 ps       671 ps       400 ps       565 ps
Pass-through                 ``clk``      640 ps       501 ps       545 ps       420 ps
Register port                ``reg_clk``  4 ns         5.965 ns     4 ns         5.965 ns
Scan, mode ``shift`` only    both         4 ns         5.965 ns     4 ns         5.965 ns
============================ ============ ============ ============ ============ ============

Each port has a buffer at the pin. The constraints drive inputs with
``BUFx2_ASAP7_75t_R`` and load outputs with 5 fF.

7.3 Clock-domain crossings
--------------------------

Two things cross between the domains: the register handshake and the reset
state. A register transfer uses a four-phase level handshake with an
``hlb_sync`` in each direction. Address, write data and read data are held
stable by the handshake while the level crosses, so they need no synchronizer
of their own. Their paths carry a maximum delay of one core period, which
is 1.176 ns, or 1.000 ns in release 2.0. This bounds their skew against the
synchronized level. The synchronized core reset state crosses into
``reg_clk`` through one more ``hlb_sync``, so the register port can withhold
its acknowledge.

8 Resets
========

8.1 Synchronization
-------------------

The block has two resets, ``rst_n`` for the core domain and ``reg_rst_n`` for
the register domain. Both are active low and asynchronous at the pins. Each
passes through an ``hlb_reset_sync`` of two flops in its own domain and is
then applied synchronously, because no ASAP7 scan flop has an asynchronous
reset. Every clock gate opens while its domain is in reset, so one edge
clears all flops behind it, pipelines included. The counter macros are not
reset and are cleared by the init sweep instead.

While the core domain is in reset, the ingress port and all core ports hold
ready low, and the write-back stream, responses and grants hold valid low.
While either domain is in reset, the register port gives no acknowledge. No
port therefore accepts a transfer while the logic behind it is in reset. The
pass-through stages hold only data and have no reset.

8.2 Minimum length
------------------

Each reset must be low for at least 40 ns, four ``reg_clk`` periods, with both
clocks running. The length is set by the pulse that each synchronizer must
catch, not by the latency through it. The following table derives the length
that each reset needs for every clock, pipeline and handshake that it must
clear.

============== ================================================================ ==========
Reset          Requirement                                                      Time
============== ================================================================ ==========
``rst_n``      Up to one ``clk`` period lost at the reset synchronizer          1.2 ns
``rst_n``      Core reset state spans two ``reg_clk`` edges, one sampled clean  20 ns
``rst_n``      One more ``reg_clk`` edge for the port to withhold acknowledge   10 ns
``rst_n``      Sum                                                              31.2 ns
``reg_rst_n``  Input spans two ``reg_clk`` edges, one sampled clean             20 ns
``reg_rst_n``  One ``reg_clk`` edge in reset to clear the handshake             10 ns
``reg_rst_n``  Sum                                                              30 ns
============== ================================================================ ==========

At the 1 GHz of release 2.0 the first term is 1.0 ns and the sum for
``rst_n`` 31.0 ns. Both sums are rounded up to four ``reg_clk`` periods,
which leaves about one period of margin. The core domain itself needs three
``clk`` edges (3.6 ns, or 3.0 ns in release 2.0), because one edge of the
synchronized reset clears all flops. When
``reg_rst_n`` clears the request level, the core side sees it fall within
three ``clk`` cycles and completes its half of the handshake alone, well
inside the 40 ns.

8.3 Reset of one domain alone
-----------------------------

A core reset alone clears the slot ring, done marks, waiter table, lock
pipeline, a partial ingress frame, a partial write-back frame, CONTROL and the
counters, and starts the init sweep when it ends. The register domain keeps
SCRATCH and holds a transfer in flight without acknowledge until the core
domain is out of reset. The core side then sees the request level again and
performs the access.

A register reset alone clears SCRATCH and the register port. The core domain
keeps running with its CONTROL value. A transfer in flight is abandoned
without acknowledge, and the core side returns its handshake to idle once it
sees the request level fall.

The outcome at the ports is given in HLB Interface, section 6.

9 Modes, scan and clock gating
==============================

9.1 Modes
---------

The block has two modes. Mode ``func`` holds ``scan_en`` at 0. Mode ``shift``
holds ``scan_en`` at 1 and ``rst_n`` and ``reg_rst_n`` at 1 by case analysis.
Scan ports are timed in ``shift`` only. ``scan_out`` has a false path in
``func`` because it carries no function there.

9.2 Scan
--------

Every flop is a scan flop (SDFH or SDFL in R or L threshold), the
pass-through stages and synchronizers included. Sixteen chains are stitched
by location after the first global placement. Chains 0 to 14 hold the ``clk``
domain with lengths balanced, and chain 15 holds the ``reg_clk`` domain, so no
chain crosses clocks. No chain ends on the first stage of a synchronizer.
ASAP7 scan flops have only a QN output, so a chain inverts at each flop and
the scan shift simulation accounts for it. The RTL ties ``scan_out`` to 0 until
the chains are stitched in layout.

``scan_en`` reaches every flop, about 12,600 loads. Placement repair runs
with a fan-out limit of 24, which builds a buffer tree for it and for the
other high-fan-out nets. The limit is a flow setting and not part of the
constraints, because the sign-off's fan-out bar comes from the libraries.
Spare flops (section 11.6) are on no chain.

9.3 Clock gating
----------------

Clock gates are ``hlb_clock_gate`` instances around an ``ICGx*_ASAP7_75t_R``
or ``_L`` cell, with the test enable tied to ``scan_en``. They gate the bank
write registers, the port skid entry and head fields, the port response
data, the read return registers in the bands, the waiter entries, the egress
buffer and the register file, WRITEBACK_HOLD included. Each gate's enable includes its domain's
synchronized reset, because resets act through D and a closed gate would keep
stale state through a reset.

10 Restricted cell list
=======================

The block closes on the yield team's restricted list, which a script builds
from the installed Liberty files at build time. It removes the following
cells:

* every cell of xp33 strength,
* every AND-OR and OR-AND cell with two or more three-input terms (AO33,
  AO331, AO332, AO333 and the AOI, OA and OAI forms alike),
* every SLVT sequential cell, clock gates included.

SLVT combinational cells stay, at most 32% of instances. Two results are
reported from the routed database: the count of removed cells anywhere,
clock tree, hold fixing and ECOs included, which must be zero, and the SLVT
share.

11 Floorplan
============

11.1 Outline
------------

The outline is derived from the area at 46% utilization (cells, taps and
macros over the core) and a 1.25:1 aspect with the long side east-west. The
following table gives the planned derivation.

============================================== =================
Item                                           Area or size
============================================== =================
Standard cells, estimate for 50,000 cells      9,000 um2
Banks, 8 x 16.72 x 84.0 um                     11,236 um2
Counter macros, 2 x 8.36 x 33.6 um             562 um2
Cells and macros                               20,800 um2
Core at 46%                                    45,200 um2
Core at 1.25:1                                 237 x 190 um
============================================== =================

The outline was fixed at RTL freeze from the measured area of the frozen
netlist and is one of the specification's limits. The following table gives
it.

============================================== =================
Item                                           Value
============================================== =================
Synthesized cells, frozen netlist              47,439 cells, 18,028 um2
Core                                           231.12 x 185.76 um
Margin from die edge to core                   2.16 um
Die                                            235.44 x 190.08 um
Die area, limit 44,700 to 44,800 um2           44,752.4 um2
Utilization at synthesis size                  46.0%
============================================== =================

The flow keeps this outline for any later netlist and reports the outline
that the netlist would derive, so a growth of the logic is seen without
moving the die.

11.2 Pins
---------

The following table gives the pins of each edge, the layers they use and the
mean pitch over the edge with about 3.5 um kept free at each corner.

======= ================================================ ======= ====== ==========
Edge    Interfaces                                       Pins    Layers Mean pitch
======= ================================================ ======= ====== ==========
North   Core ports 0 to 3                                1,244   M5 M7  0.185 um
South   Core ports 4 to 7, register port, clocks and     1,354   M5 M7  0.170 um
        resets, scan
West    Header ingress, pass-through in                  803     M4 M6  0.228 um
East    Write-back, pass-through out                     803     M4 M6  0.228 um
Total                                                    4,204
======= ================================================ ======= ====== ==========

A core port has 311 pins (164 request inputs, ready, 141 response and 5 grant
outputs). The pins of an edge alternate between its two layers. Each layer
then carries a pin every 0.3 um or more, also where the pass-through pins
crowd beside the bank row. That is at least 6 tracks of M4 or M5 (0.048 um)
and 4 tracks of M6 or M7 (0.064 um), which leaves room for pin access. Pins of each port are grouped in port order from west to east, or
from south to north on the side edges. ``hdr_in`` pins sit on the west edge
beside the north band and ``hdr_out`` pins on the east edge beside the south
band. The pass-through pins sit beside the bank row.

11.3 Bank row and channels
--------------------------

The eight banks form one row across the middle of the die, banks 0 to 7 from
west to east. They are placed as four mirrored pairs, bank 2k in MY and bank
2k+1 in R0, so that the M4 pins of both banks, on the macro's west edge in R0,
face a shared channel of about 12 um. Each channel holds the bank registers,
arbiters and final write muxes of its two banks. The row is therefore about
4 x (16.72 + 12 + 16.72) = 182 um wide plus the gaps between pairs, and
84 um tall. That leaves strips of about 25 um at each end of the row and,
with a halo of about 3 um above and below it, bands of about 50 um.

Each channel receives 128 premuxed write bits of each bank from each band and
sends 128 read bits of each bank to each band, about 550 wires per half of
the row. They run north-south on M5 and M7 over the banks and on M3, M5 and
M7 in the channel, about 1,900 tracks over a pair (45 um wide) after power
straps, so a half-row uses under a third of them.

11.4 Bands and strips
---------------------

The space above and below the row forms the north and south bands, and the
space beside it the west and east strips. The following table places the
units.

=============== =====================================================================
Region          Contents
=============== =====================================================================
North band      Ports 0 to 3, north crossbar buses, pins on the north edge
South band      Ports 4 to 7, south crossbar buses, lock unit, waiter table and
                now-serving macro at the centre, register block at the east end
West strip      Dispatcher, next-ticket macro, pass-through stage 1
East strip      Release unit, pass-through stage 2
=============== =====================================================================

Each band carries 1,024 east-west crossbar wires, and the stream beat adds
256 (ingress in the north band, egress in the south band). A band of 50 um
holds about 1,040 M4 tracks and 640 M6 tracks after power straps, so the
band's long wires take about 76% of its M4 and M6 tracks. This is the main
routing risk of the floorplan. The congestion map at global placement decides
the band heights and channel widths, and the track use of the row, of each
band and of each channel is recorded per layer.

Placement spreads the cells to a target density of 0.50 with routability
driving the first global placement. Soft blockages of 30% cover the mouths
of the channels and the sides of the two counter macros during global
placement, and a strip of 1 um along the pin edge of each bank is kept free
of cells. Global routing reserves 10% of M2 and nothing above it. The flow
stops when global routing leaves any gcell over its capacity, so detailed
routing always starts from a clean global route.

11.5 Tracks over the bank row
-----------------------------

The bank obstructions end at M4. Over the row, M5 and M7 run north-south, and
M6 is the only east-west signal layer. The following table gives the M6
budget over the 84 um row.

=============================================== ============
Item                                            M6 tracks
=============================================== ============
84 um at 0.064 um pitch                         1,312
Power strap pairs, about 20 at 12 tracks each   240
Free                                            1,072
Pass-through, stage 1 to stage 2                544
Spare                                           528 (49%)
=============================================== ============

Only the pass-through crosses the row. It is driven from stage 1 in the west
strip to stage 2 in the east strip without repeaters in the channels. The
crossbar stays in the bands, so no crossbar or stream wire crosses the row.

11.6 Spare cells
----------------

Clusters of spare cells allow a later logic fix to be made in metal alone.
Placement creates them after the scan chains are stitched, on a grid of
18.0 um by 16.2 um over the core, and leaves out every grid point whose
cluster would come within 4 um of a macro. The clusters therefore lie in
the bands and strips and in the channels' mouths. The following table gives
one cluster.

=========================== ===== =============================================
Cell                        Count Use
=========================== ===== =============================================
``TIELOx1_ASAP7_75t_R``     1     Holds every input of the cluster low
``NAND2x1_ASAP7_75t_R``     2     Two-input logic
``NOR2x1_ASAP7_75t_R``      2     Two-input logic
``INVx2_ASAP7_75t_R``       2     Inversion
``BUFx4_ASAP7_75t_R``       1     Buffering of a rerouted net
``AO22x1_ASAP7_75t_R``      1     Multiplexer with an inverter
``OAI21x1_ASAP7_75t_R``     1     Complex gate
``AND2x2_ASAP7_75t_R``      1     Two-input logic
``SDFHx1_ASAP7_75t_R``      1     Spare register, clocked by ``clk``
=========================== ===== =============================================

Spare instances are named ``spare_<cluster>_<index>``, and the tie net of a
cluster ``spare_tie_<cluster>``. The combinational spares and the tie nets
are marked do-not-touch, so repair leaves them alone. The spare flops stay
free, because the tree builder stops at a sink that it may not touch. They
sit on the ``clk`` tree, with D, SE and SI tied low and QN open, and on no
scan chain. The outputs of the spares are unloaded, so the sign-off's structure
check finds no constant output on them, and an entry that allows one would
match nothing and fail.

On the frozen netlist the grid holds 68 clusters, 816 cells or 1.1% of the
71,084 placed instances without fill and taps. Utilization as placed is
49.9% with the spares, against 45.3% at synthesis size (run r04).

12 Power grid
=============

12.1 Structure
--------------

The following table gives the grid by layer.

========= ============ ============ ================================================
Layer     Direction    Width        Use
========= ============ ============ ================================================
M1, M2    East-west    0.018 um     Rails on each cell row
M5        North-south  0.12 um      Straps, also over the banks to their M4 supply straps
M6        East-west    0.288 um     Straps in pairs, about every 4.3 um
M7        North-south  0.544 um     One strap centred under each M9 strap
M8        East-west    1.6 um       Mesh, 21.6 um pitch
M9        North-south  1.6 um       Mesh, 21.6 um pitch, and the block's supply pins
========= ============ ============ ================================================

The current from the M6 straps reaches the mesh through the M7 straps.
Where M6 and M9 are joined by a via stack alone, the stack's M7 pad is as
wide as the M9 strap (1.6 um), and the layout deck allows vertical M7 to be
at most 0.64 um wide. Each M7 strap therefore lies under an M9 strap of its
own net, at 0.544 um, the widest M7 width of the kit below that limit. M6
joins M7 at every crossing, M7 joins M8, and M8 joins M9.

The cut arrays from V6 up are drawn at a wider pitch than the kit's via
rules give, because the deck's cut spacing is larger than the rules' (45 nm
against 34 nm on V6). The following table gives the pitches.

=========== =========== ==============================
Via         Cut pitch   Cut spacing
=========== =========== ==============================
M6 to M7    0.078 um    46 nm
M7 to M8    0.114 um    82 nm
M8 to M9    0.114 um    74 nm
=========== =========== ==============================

The M7 straps take about 6% of the M7 tracks, two straps in every 21.6 um.
M7 keeps the rest for the north-south signals and pins. M8 and M9 carry
power only.

12.2 IR drop budget
-------------------

Static drop must stay within 3% per rail, which is 18.9 mV at the SS supply
of 0.63 V, from the chip's supply to the cells. The drops of the chip's grid
and of the block's grid add, so the 3% is shared out between the two
levels. The block's grid is planned for at most 2%, measured with ideal
supplies at its M9 pins, and the chip's grid down to those pins keeps at
least the remaining 1%. The following table gives the planned split of the
block's share.

=========================================== ============
Part of the block's grid                    Share
=========================================== ============
M9 and M8 mesh                              0.5%
Vias and straps on M7, M6 and M5            0.75%
Rails on M2 and M1 and their vias           0.75%
=========================================== ============

The analysis assumes 4 mW for each bank and 1.5 mW for each counter macro, 35
mW for the ten macros. The cell power comes from the activity of the workload
run and is an estimate while the macros have typical views only. The bank row
carries 32 mW of the macro power on a quarter of the core area, so its M5
straps are the densest of the grid.

13 Sign-off names
=================

The level is ``hlb``, configured in ``signoff/hlb.toml``, which includes the
locked ``signoff/hlb.limits.toml``. The modes are ``func`` and ``shift``, with
constraints in ``constraints/func.sdc`` and ``constraints/shift.sdc``. The
following table gives the runs of the testbench.

======================= ========================================================================
Run                     Content
======================= ========================================================================
``test=workload``       Sustained supported traffic with 64 threads, throughput, activity
``test=ring_full``      Write-back held off until the ring is full, then released
``test=heavy``          Two core accesses per bank per header, for the record
``test=ordering``       WRITE then DONE with bank 7 busy, WRITE and DONE of one slot from
                        two ports, ordered and unordered, FETCH while headers arrive, two
                        ports on one chunk, FETCH from all ports at once, round-robin turns
                        at a saturated bank
``test=lock``           Buckets of one counter row back to back, 64 threads on one bucket,
                        LOCK and UNLOCK in flight, a LOCK whose ticket now-serving has
                        passed, latency limits at every port
``test=errors``         Stale DONE, repeated UNLOCK and LOCK, op codes 6 and 7, malformed
                        frames
``test=core_reset``     ``rst_n`` alone at the minimum length in mid-traffic
``test=reg_reset``      ``reg_rst_n`` alone at the minimum length in each cycle of a transfer
``test=both_reset``     Both resets together and overlapping
``test=registers``      Register map, CONTROL pauses, counters
``test=random``         Random mixed traffic, seeds 1 and 2
======================= ========================================================================

Each run checks the pass-through bit for bit, both latency limits at all
ports, the write-back contents and byte 127 against the reference model, the
lock usage rule and that no control output is unknown after reset.

Two checks need to see inside the block, which the sign-off's bench may not
do, so they run in the simulator only, from ``make bench`` and
``make bench-wrap`` in CI and in ``make signoff``. A checker bound into every
bank holds each port grant to the round-robin order of section 2.4 in all
twelve runs. A second testbench presets the seven counters near 2\ :sup:`32`
and reads them across the wrap through the register port.

The bench prints the longest uncontended latencies over all ports as the
figures ``read_latency_cycles`` and ``release_latency_cycles``, which the
sign-off configuration holds to 6 and 5 cycles as goals, beside the
throughput figures. The project's own scripts report under these keys in
``signoff/pending``: ``restricted_cells``, ``slvt_share``, ``utilization``,
``scan_chains`` and ``pin_sides``. Flat timing across a hierarchy is not
needed while the block is flat. A scan shift simulation through every chain
and a four-state reset simulation complete the own checks.

14 Release 1.1 ECO
==================

14.1 Method
-----------

Release 1.1 is made by a functional ECO on the routed database of release
1.0. The sources and layout stages of release 1.0 stay as they are, so
``make`` rebuilds its database. The change stands in ``eco/`` as follows.

==================================== ===============================================
File                                 Content
==================================== ===============================================
``0001-writeback-hold-rtl.patch``    RTL of the hold, WRITEBACK_HOLD and ID revision
``0002-writeback-hold-bench.patch``  Testbench and reference model of release 1.1
``writeback_hold_delta.sv``          Netlist change, written against release 1.0
``writeback_hold_delta.sdc``         Clock and budgets of the delta's synthesis
``writeback_hold_binding.tcl``       Nets of the release database for each delta port
``design.json``                      Sources and bench runs of the patched copy
==================================== ===============================================

``make eco`` applies the patches to a copy of the sources and synthesizes
the patched RTL with the release's synthesis script. That netlist is the
reference for the ECO's equivalence check. The delta is synthesized on its
own from the restricted cell list. Its inputs are nets of the release
database, mostly inverted register outputs, and its outputs take over the
loads of two kinds of nets. The first is the issue condition of the release
unit ("frame closed and next done mark missing"), found as the gate on the
frame-open register's output whose cone holds the done marks. The second is
the read value of bits 15:0 at the D pins of the register block's read data
registers. Each delta input pin joins the net nearest to it among those that
carry its value uninverted through the buffer trees of the release.

The stage places each new cell at the mean of the pins that it connects,
with every cell of release 1.0 locked, and legalizes it into a free site.
The 25 new flops become scan flops and enter the chain link nearest to them,
16 into chain 11 and 9 into chain 8. The counter and release flops join the
nearest leaf net of the ungated core clock tree, and the new clock gate of
WRITEBACK_HOLD joins the net that feeds the CONTROL register's gate, so that
the gated flops see the same latency as CONTROL. Only the touched nets are
routed again, by incremental global and detailed routing. Timing and hold
are then repaired on OpenRCX parasitics, with the release cells untouched,
and fill and GDS follow.

14.2 Frozen figures
-------------------

The sign-off configuration of the ECO, ``signoff/hlb_eco.toml``, includes
the block's limits unchanged and adds a frozen table against the release
1.0 database. It keeps ports, pin shapes, pin order, outline and placement,
so that no release cell moves or goes. Netlist, logic, base layers and clock
tree are left out, because the change adds logic, fill and clock sinks. The
figures of the ECO are given in run r06.

14.3 Bench runs
---------------

The sign-off of the ECO runs the bench of release 1.1 on the patched copy.
The sign-off takes twelve runs, so the ring-full run of seed 1 runs inside
``test=seeds`` there, and ``make bench-eco`` adds the runs of the following
table that the sign-off leaves out.

======================= ========================================================================
Run                     Content
======================= ========================================================================
``test=seeds``          Workload and ring-full runs of seeds 1 to 32 (``+first_seed``,
                        ``+last_seed``), each after both resets, worst figures as goals
``test=hold``           The six hold runs below, in one simulation
``test=hold_end``       Steady traffic and end of traffic at three settings of WRITEBACK_HOLD
``test=hold_bound``     Trickle traffic, the bound of HLB Interface, section 3.5, and the
                        opening after each header
``test=hold_pause``     Write-back pause and ingress pause in mid-backlog
``test=hold_full``      Ring full at HOLD_DEPTH 128 and 255
``test=hold_resets``    Each reset alone and both in mid-backlog, with an access to
                        WRITEBACK_HOLD in the first cycle after each
``test=hold_register``  Reset value, write and read, writes in mid-stream, HOLD_DEPTH and
                        HOLD_IDLE of 0, HOLD_IDLE of 1 to 5
``test=ring_full``      As in release 1.0 (``make bench-eco`` only)
``test=random``         Seed 2 (``make bench-eco`` only)
======================= ========================================================================

A monitor in the hold runs checks every write-back start against the rule
of HLB Interface, section 3.5, from the port activity alone.

The bench of release 1.1 also extends three runs of release 1.0. The
ordering run saturates each of the eight banks in turn from all eight
ports, alone and beside the ingress stream, and the lock run sends 64
LOCKs that are all granted at once. In both, a check holds that while one
port's request waits, no other port is taken more than twice, from the
first request of each port on (HLB Specification, sections 2.4 and 4.4).
The core reset run moves both counters of every counter row, resets the
core and checks that the init sweep cleared each row.
``make bench-seeds-eco`` runs seeds 33 to 96 for the record.

15 Release 1.2 metal ECO
========================

15.1 Method
-----------

Release 1.2 adds STATUS bit 14 (write-back held) and raises the ID revision
to 3 (HLB Interface, sections 3.6 and 5.2). The base layers of release 1.1
are taken as fixed, so the change is made in metal alone, on the spare cells
of section 11.6. No cell is added, moved, removed or resized, and the fill
stays. The sources, patches and stages of releases 1.0 and 1.1 are
unchanged, and ``make`` still rebuilds both databases. The change stands in
``eco/metal/`` as follows.

============================================ ================================================
File                                         Content
============================================ ================================================
``0003-writeback-held-status-rtl.patch``     RTL of the status bit and the ID revision
``0004-writeback-held-status-bench.patch``   Testbench and reference model of release 1.2
``writeback_held_spares.tcl``                The change as spare gates, with their sources
``design.json``                              Sources and bench runs of the patched copy
============================================ ================================================

``make metal-src`` applies the release 1.1 patches and then those of
``eco/metal/`` to a copy of its own, and ``make metal-synth`` synthesizes it
with the release's script. That netlist is the reference of the metal ECO's
equivalence check. In the RTL the release unit gives the condition "frame
closed, next done mark set and hold closed" to the register block, which
samples it once, as it samples the other STATUS fields, and reads it as bit
14. The ID constant's bit 0 becomes 1.

The change is mapped by hand onto the spare masters as nine gates and one
flop. Their inputs are nets of the release 1.1 database, found by query.

* The write-back held condition is NOR2(no issue, NAND2(frame open inverted,
  hold release inverted)), where "no issue" is the release 1.0 issue
  condition found as in section 14.1.
* A spare flop samples it. Its QN gives the complement.
* The address decode of bits 5:1 at 0, shared by ID and STATUS, takes two
  NAND2, a NOR2 and an AND2 on the inverted outputs of the request address
  registers.
* Read bit 0 becomes AO22(decode, address bit 0 inverted, old bit 0, old
  bit 0), which sets the revision's bit 0 for address 0x00.
* Read bit 14 becomes AO22(decode, NOR2(address bit 0 inverted, QN), old bit
  14, old bit 14), which adds the sampled bit for address 0x01.

Both AO22 gates take the old read value on both inputs of their second
term, so no input of a used spare is left tied. ``flow/eco_metal.tcl`` gives
each gate the free spare of its kind that lies nearest, in wire, to the
pins it joins, choosing first the gates with the most known ends and then
again until no choice changes. Each used input leaves its cluster's tie net
and joins, among the nets that carry its value through the release's buffer
trees, the one nearest to the spare. Each output drives a new net, and the
two AO22 outputs take over the D pins of read data registers 0 and 14. The
spare flop joins the nearest net of the scan enable tree and the chain link
of the core clock whose detour through it is shortest. Its clock pin has
been on the ``clk`` tree since release 1.0.

Only the 27 touched nets lose their wires. The router takes them up again by
incremental global and detailed routing, with nothing else rerouted. The
stage then extracts the layout with OpenRCX and times the functional and
shift modes at SS and FF, each in a session of its own, and fails on any
negative slack or limit fault. A miss would be mended with another spare or
by routing, since the repair commands that buffer or resize cannot run
here. None was needed. The flow's fill is filler cells, which stay in place,
and it has no metal fill, so only the GDS is merged again.

15.2 Spare cells used
---------------------

The following table gives every spare that the change uses, with the
routed length of the net on its output and of each net on its inputs, from
run r08. The lengths of nets of release 1.1 are their whole lengths after
the change.

============== ======================== ======= ======================================== ======= ==================
Instance       Master                   Cluster Function                                 Output  Inputs (um)
                                                                                         (um)
============== ======================== ======= ======================================== ======= ==================
``spare_15_1`` ``NAND2x1_ASAP7_75t_R``  15      Frame closed and hold closed, inverted   0.2     35.5, 30.8
``spare_15_2`` ``NOR2x1_ASAP7_75t_R``   15      Write-back held                          18.9    20.4, 0.2
``spare_4_10`` ``SDFHx1_ASAP7_75t_R``   4       Sampled write-back held (STATUS bit 14)  125.3   18.9 (D), 40.3
                                                                                                 (SE), 9.8 (SI)
``spare_9_0``  ``NAND2x1_ASAP7_75t_R``  9       Address bits 2:1 at 0, inverted          0.7     23.3, 48.6
``spare_9_1``  ``NAND2x1_ASAP7_75t_R``  9       Address bits 4:3 at 0, inverted          0.2     23.3, 21.5
``spare_9_2``  ``NOR2x1_ASAP7_75t_R``   9       Address bits 4:1 at 0                    2.4     0.7, 0.2
``spare_9_9``  ``AND2x2_ASAP7_75t_R``   9       Address bits 5:1 at 0                    18.8    2.4, 13.6
``spare_9_7``  ``AO22x1_ASAP7_75t_R``   9       Read bit 0, ID revision 3                5.8     18.8, 20.2, 28.6
``spare_9_3``  ``NOR2x1_ASAP7_75t_R``   9       Address bit 0 and sampled bit 14         20.0    20.2, 125.3
``spare_10_7`` ``AO22x1_ASAP7_75t_R``   10      Read bit 14                              11.5    18.8, 20.0, 61.8
============== ======================== ======= ======================================== ======= ==================

The spare flop stands in chain 6, between ``u_port[4].rsp_data[49]`` and
``u_port[5].tag_c_slot[5]``, which now has 831 flops and inverts. Cluster 9 lies beside the register block at
the south edge, and clusters 15 and 4 beside the release unit's registers,
so the longest new net is the sampled bit's QN, 125 um from the release unit
to the register block, which has a whole cycle. Of the 748 spare gates and
flops, 738 remain free.

15.3 Frozen figures
-------------------

The sign-off configuration of the metal ECO, ``signoff/hlb_metal.toml``,
includes the block's limits unchanged and adds a frozen table against the
release 1.1 database. It keeps ports, pin shapes, pin order, outline,
placement, base layers and clock tree. Netlist and logic are left out,
because the spares' connections change. Its goals hold cells added, moved,
removed and resized at 0 and record the nets rerouted, beside the goals of
release 1.1 on the seeds' worst figures and both latencies. Run r08 gives
0, 0, 0, 0 and 27.

15.4 Bench runs
---------------

The sign-off of the metal ECO runs the bench of release 1.2 on its patched
copy, with the twelve runs of release 1.1. The reference model gives the ID
revision 3 and STATUS bit 14. A STATUS monitor in every run works out, for
each cycle of a read's window, the occupancy bounds and bit 14 as 0, 1 or
unknown from the arrivals, DONEs and write-back beats seen at the ports, and
passes a read that matches one cycle of its window. Each run prints how
many STATUS reads it compared, how many it compared with bit 14 left out,
and how many it left out. The directed runs of the following table run
inside ``test=hold`` in the sign-off, and ``make bench-metal`` runs them
again alone, beside the extra runs of release 1.1.

============================ ======================================================================
Run                          Content
============================ ======================================================================
``test=hold_status``         Bit 14 at 0 with the ring empty and with no header done, at 1 while
                             the backlog builds at the reset values and 0 once the hold opens, at
                             0 with D = 0, with H = 0, with a full ring, and while only the pause
                             holds the stream. With ``hdr_out_ready`` low and beats read ahead,
                             and in the pause with the hold closed, a frame left part-read gives
                             0 and a header not started gives 1
``test=hold_status_resets``  Each reset alone and both with a held backlog, with a read raised
                             during the reset and one in the first cycle after it
============================ ======================================================================

16 1 GHz grade
==============

16.1 Grade
----------

Release 2.0 is a 1 GHz grade of the block. It has the function, ports,
registers and cycle counts of release 1.2 and runs ``clk`` at 1,000 ps. Its
layout is new, inside the outline of release 1.2 (235.44 x 190.08 um) and
with the same pins, abstract and pin order. It is a drop-in for release
1.2 in these four respects only. The chip level takes a new clock period and
new port budgets, the clock tree latency and timing views of the new
layout, scan chains stitched anew and ID revision 4 (HLB Integration Notes,
section 14). The register port, scan shift, uncertainty, derates, corners,
restricted cell list, SLVT share, spare cells, number of scan chains,
routing layers and header rate are as in release 1.2.

The following table gives the limits of the grade that differ from those of
release 1.2. They are locked in ``signoff/hlb_1g.limits.toml``.

====================================== ================== ==================
Limit                                  Release 1.2        Grade
====================================== ================== ==================
``clk`` period, mode ``func``          1,176 ps           1,000 ps
Bound on crossings and reset inputs    1,176 ps           1,000 ps
Core ports, external delay             590 ps             502 ps
Header streams, external delay         470 ps             400 ps
Pass-through bus, external delay       640 ps             545 ps
Power of each bank for the drop        4 mW               4.71 mW
Power of each counter macro            1.5 mW             1.77 mW
Static drop of the block               12.6 mV, planned   12.6 mV, goal
Die width and height, goals            None               235.44 x 190.08 um
====================================== ================== ==================

Each port budget keeps its share of the period, rounded up to the next
picosecond, and the register port keeps its 4 ns. The memory power is the
assumed power of section 12.2 scaled with the clock and rounded up, and the
analysis of the drop adds it to the macros' Liberty power. The drop goal is
the block's share of section 12.2, 2% of the 0.63 V supply at SS.

16.2 Placed timing at 1,000 ps
------------------------------

Run r10 synthesized the RTL of release 1.2 at 1,000 ps and placed it with
the layout settings of release 1.0. At SS, with ideal clocks and before
timing repair, 75 functional endpoints missed setup and the worst slack was
-111 ps. The following table groups them by their start and end registers
and gives the grade's answer to each group.

================================================ ========= ======= ====================
Start and end                                    Endpoints Slack   Answer
================================================ ========= ======= ====================
Port head to lock stage 2, lock cycle 1          3         -111 ps RTL, 16.3 and 16.5
Response tag to return register, read cycle 3    3         -90 ps  RTL, 16.3 and 16.6
Port head to bank write data, read cycle 1       15        -89 ps  RTL and repair, 16.6
Lock stage 2 to waiter entry, lock cycle 2       42        -46 ps  RTL, 16.3 and 16.5
Pass-through stage 2 to ``pt_out``               3         -39 ps  Placement, 16.9
``pt_in`` to pass-through stage 1                2         -21 ps  Placement, 16.9
Waiter match to port grant, lock cycle 3         6         -16 ps  RTL, 16.3 and 16.5
DONE check slot to dropped count                 1         -16 ps  None, 16.8
================================================ ========= ======= ====================

The full flow with the settings of release 1.0 took the same netlist on to a
routed layout with +29.5 ps setup and +7.4 ps hold in the flow's own report
on extracted parasitics, and the sign-off's timing checks on that layout
gave +36.6 ps setup and +7.0 ps hold (run r10). Release 1.2 therefore
reaches 1 GHz only through repair. The grade changes the RTL of each group
that could be shortened without a register stage (section 16.3) and holds
the pass-through stages to strips along their pins (section 16.9). The DONE
check is left to placement and repair.

Run r11 placed the grade's RTL with the grade's grid and the pass-through
strips. Under the conditions of run r10, 52 functional endpoints missed
setup and the worst slack was -63.4 ps. The following table gives the
failing paths by class.

================================================ ======= =============
Start and end                                    Slack   Section
================================================ ======= =============
Bank request to bank write data, read cycle 1    -63 ps  16.6
``hdr_in_last`` to claim pointer minus one       -53 ps  16.8
Core reset synchronizer to response data         -32 ps  16.8
``hdr_in_last`` to claim pointer plus one        -30 ps  16.8
``core5_req_valid`` to bank request              -26 ps  16.9
``hdr_in_last`` to claim pointer                 -19 ps  16.8
================================================ ======= =============

Two classes miss by more than 5% of the period, read cycle 1 and the claim
pointer minus one. Every path of sections 16.5 and 16.7 met at placement in
run r11.

The placer decides where the lock unit, the waiter table and the logic of
the bank channels sit. Regions that held the lock unit with the waiter
table, the waiter table alone, or the bank registers in their channels
placed worse, at -100, -278 and -218 ps, and were dropped (run r11). The
only regions of the grade are the pass-through strips. After the clock
tree, routing and repair, the flow's report on extracted parasitics gives
+57.0 ps setup, and the ECO stage reads +62.9 ps setup and +8.7 ps hold and
finds nothing to repair, with no overflow in global routing (run r11). The
sign-off's timing of the grade is given in runs r11 and r12.

16.3 Changes against release 1.2
--------------------------------

The following table gives each change of the grade's RTL and its reason.
Figures from trial placements are those of the RTL patch's own placements,
which run r11 records.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - 1. Each port holds its LOCK request and its UNLOCK request in two
       registers loaded with the head.
     - The lock arbiter formed them from the head's valid and kind bits, on
       lock cycle 1, which was 111 ps short (run r10). Cycle 1 came to -3 ps
       in the trial placements and met in run r11.
   * - 2. The response tags carry the bank of a READ one-hot, taken from the
       port's bank request, and the band's return mux selects with these
       bits.
     - The band decoded a 3-bit bank number ahead of the fan-out to the 128
       mux inputs of each bank, on the path that was 90 ps short (run r10).
       The path came to -34 ps in the trial placements and met in run r11.
   * - 3. Each port holds its eight bank requests in registers loaded with
       the head.
     - The bank arbiter took them from the head's valid, kind and bank bits
       through gates, on the path to the bank write data, 89 ps short, and
       on the port head loop, which had 0.1 ps left (run r10). The write
       data path came to -51 ps in the trial placements, a gain of 38 ps,
       and is -63 ps in run r11 (section 16.6).
   * - 4. The head's flags and its bank and lock requests sit behind a
       clock gate of their own, opened by a free head, a FETCH that turns
       into a READ, or reset (section 16.7).
     - A grant then opens one gate and drives no load mux, so only the
       gate's enable follows the grant around the port head loop (case G2
       of HLB Design Review). In the trial placements the loop kept +14 ps
       or more with the gate and fell to -60 ps without it.
   * - 5. The waiter table keeps its single lowest-index pick of section
       4.2 and gives it in another form. The lowest port with a match is
       picked one-hot, and that bit goes to the port's grant register. Each
       port gets the number of its own lowest matching thread, formed beside
       the pick. This replaces the encoded 6-bit index, its decode and a
       shift.
     - Lock cycle 3 fell to -77 ps in trial placements with the encoded
       index, and met by 60 ps or more in each trial placement with the
       one-hot port. The pick is still one, so a forged ticket that matches
       two waiters gives one grant (HLB Interface, section 4.3).
   * - 6. The lock unit selects the waiter entry of stage 2 by a one-hot
       register of 64 bits, formed in cycle 1 from the pick and the thread
       of each port's head.
     - The decode of the 6-bit entry number left cycle 2, on the path that
       was 46 ps short (run r10). The gain could not be told from the
       spread of the trial placements, but the one-hot form gave the better
       placed result, so it was kept. The path met in run r11.
   * - 7. The dispatcher loads its skid entry on every beat taken while
       stage 1 is held, forms ``hdr_in_ready`` for no beat taken and for both
       values of ``hdr_in_last``, and keeps the claim pointer plus and minus
       one in registers beside it.
     - ``hdr_in_last`` and ``hdr_in_valid`` then select between values formed
       from registers (case G1). In intermediate trial placements
       ``hdr_in_ready`` fell to -302 ps, and the claim pointer to -162 ps
       when synthesis put the adder behind ``hdr_in_last``.
   * - 8. The ID register reads 0x484C4204, revision 4 (HLB Interface,
       section 5.2).
     - Software tells the grade from release 1.2 by the revision.

No change adds a register stage, and each changed register holds in each
cycle the value that release 1.2 formed, or selects what it selected.

* Changes 1, 3 and 4. The request registers and the flags load on the edge
  that loads the head, from the same request, and load zero when the head
  is freed with no request behind it. A FETCH that finds a header sets the
  request of bank 7, as release 1.2 set the read flag and bank of chunk 7.
  The gate opens in the cycles in which the load mux of release 1.2 took a
  new value.
* Change 2. The tag takes the one-hot bank on the edge that took the 3-bit
  bank and selects the same bank. An empty FETCH sets no bank and returns
  zero data, as HLB Interface, section 4.3, gives.
* Changes 5 and 6. The pick is that of release 1.2, and the grant
  registers load at E4 as before. The entry register loads at E2 with the
  other stage 2 fields and selects the entry that release 1.2 decoded from
  them.
* Change 7. The skid entry may now load a beat that is then discarded, but
  its valid flag is unchanged, so that data is never used. The ready
  register takes the value of release 1.2's expression for the beat that is
  taken. The claim pointer's neighbours reset to 1 and 0x1FF and move with
  the pointer, so they hold the pointer plus and minus one in every cycle,
  and the pointer takes the values of release 1.2's adder.

Every count of section 16.4 therefore stays as in release 1.2. The lock
pipeline keeps its stages, and the models of section 5 stand unchanged. The
release unit is unchanged. Its retire pointer met in all trial placements
of the patched RTL, by 5 ps at worst, and in run r11.

16.4 Cycle counts
-----------------

The grade keeps every cycle count of release 1.2. The following table gives
the latencies of HLB Interface, section 4.4, and the header rate of section
6.4.

============================================== =========== =========== =====
Path                                           Limit       Grade       Spare
============================================== =========== =========== =====
READ accepted to response data                 6 cycles    5 cycles    1
UNLOCK accepted to the grant it releases       5 cycles    4 cycles    1
LOCK accepted to its grant, granted at once    5 cycles    4 cycles    1
Header in and header out, sustained            4.0 cycles  4.0 cycles  n/a
============================================== =========== =========== =====

Each latency keeps its one spare cycle, so a later change may add a register
to one of these paths only by taking that cycle. In time the counts shrink
with the period, for example to 5 ns from a READ to its data against 5.9 ns
in release 1.2. The bench checks both latencies to the cycle in all runs.

HLB Interface gives the counts of the following table exactly or as bounds,
and the grade keeps them all. The bench checks a count to the cycle where
the ports show it. Counts inside the block are held to the bounds of HLB
Interface, section 3.7, or are seen through STATUS reads, and the STATUS
monitor passes a read that matches one cycle of its sampling window, which
spans about 8 ``clk`` cycles at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 27 8 30 35

   * - Count
     - Section
     - Value
     - Bench check
   * - Header counted in the ring occupancy
     - 3.5, 3.7
     - From cycle a + 5 to a + 9, and a + 5 while the write-back reads no
       bank pair
     - Window, STATUS monitor in all runs, and a + 5 in
       ``test=status_window``
   * - Slot of a DONE marked done
     - 3.7
     - From cycle a + 4 to p + 3
     - Bound, STATUS and hold monitors in all runs
   * - Hold decided from the cycle before
     - 3.5
     - Conditions of cycle t - 1
     - Bound, hold monitor in all runs, and to the cycle at the end of
       traffic in ``test=hold_end``
   * - Idle window of the hold
     - 3.5
     - Cycles t - H - 2 to t - 3
     - To the cycle, ``test=hold_end`` and ``test=hold_register`` (HOLD_IDLE
       of 1 to 5)
   * - Hold open after the last header taken
     - 3.5
     - Cycle a + H + 3
     - To the cycle, as beat 0 in cycle a + H + 8, ``test=hold_end``
   * - Write-back start to beat 0 on ``hdr_out``
     - 3.5
     - 5 cycles
     - To the cycle, with the row above
   * - Ring occupancy at the full rate
     - 3.5
     - D + 1 or D + 2
     - STATUS reads in ``test=hold_end``
   * - Beat 0 under any traffic
     - 3.5
     - Within D x H + 8 cycles, or (D - 1) x H + 12 for H of 1 to 3
     - Bound, ``test=hold_any``
   * - STATUS sampling
     - 3.6, 3.7
     - Value of cycle t, taken at the edge that ends cycle t + 1, with t
       from s + 1 to n - 2
     - Window, STATUS monitor in all runs, and ``test=status_window``
   * - STATUS bit 14
     - 3.6
     - Conditions of the same cycle
     - Window, STATUS monitor and ``test=hold_status``
   * - Frame read at the full rate
     - 3.6
     - Cycles s to s + 3
     - Window, through bit 14 in ``test=hold_status``
   * - Request leaves the head of its port
     - 3.7
     - Bounds of section 3.7
     - Bound, a READ that waits more than 16 cycles at its bank fails its
       run, and UNLOCK turns in ``test=unlock_turns``
   * - Ready low after the core reset starts
     - 6.1
     - From cycle 3
     - To the cycle, ``test=reset_in_flight`` and ``test=core_reset``
   * - Ready high after the core reset ends
     - 6.1
     - 130 to 136 cycles
     - Range, every reset run

The runs ``test=hold_end``, ``test=hold_register`` and ``test=hold_status``
are those of releases 1.1 and 1.2 (sections 14.3 and 15.4). The others are
the grade's (section 16.12).

16.5 Lock pipeline at 1,000 ps
------------------------------

The lock pipeline keeps the stages of section 2.6. The following table gives
the allowance of each of its paths at placement, at SS with ideal clocks and
before repair. The items are estimates for the grade's RTL, and the last
rows give the measured slack of each path.

============================================= ========= ========= ========= ========= =========
Item                                          Cycle 1   Cycle 2   Cycle 2   Cycle 2   Cycle 3
                                                        read      release   match     grant
============================================= ========= ========= ========= ========= =========
Macro clock to output, 218 ps with 10% derate           240 ps
Register clock to output                      80 ps               60 ps     90 ps     100 ps
Wires from the port heads across the row      150 ps
Lock arbiter, UNLOCK first, round robin       200 ps
Fan-out of the pick to head selects, entry    200 ps
Head select of 8, or pick and thread decode   120 ps
Wires to stage 2 and the macro's address      160 ps
Row select with forwarding, lane select                 170 ps
Wires in the lock unit                                  80 ps
Fan-out of the one-hot entry select                               130 ps
Entry select over 64 entries                                      320 ps
Ticket or holder compare, 8 or 18 bits                  90 ps     110 ps
Acceptance and grant decision                           70 ps     40 ps
Fan-out to 64 entries                                   130 ps    130 ps    540 ps
Entry state update                                      90 ps     90 ps
Match compare, 18 bits per entry                                            240 ps
Any match of each port, lowest port                                                   260 ps
Grant select and wires to the ports                                                   500 ps
Setup (macro 55 ps) and uncertainty (35 ps)   90 ps     80 ps     80 ps     70 ps     80 ps
**Planned total (ps)**                        **1,000** **950**   **960**   **940**   **940**
Slack in run r10, release 1.2                 -111 ps   +56 ps    -46 ps    +64 ps    -16 ps
Slack in the trial placements                 -3 ps     n/a       n/a       n/a       +60 ps
Run r11                                       Met       Met       Met       Met       Met
============================================= ========= ========= ========= ========= =========

Cycle 1 carries the arbiter, the head select and the one-hot entry, which
is the pick of each port with that port's thread decoded from its head. The
placer decides where the head select sits (section 16.2), so the plan takes
the wires of a north port's head across the bank row both ways. In run r10
the placer put the select beside the ports, and the pick crossed the row to
the head of port 3 and back. Cycle 1 has no margin at placement, and it is
the lock unit's tightest path.

Cycle 2 keeps the three paths of section 2.6. The allowances there were made
at 1,176 ps before any run. In run r10 the release path took about 1,046 ps
to the waiter entries and the match path about 936 ps, most of it in the
fan-out of the stage 2 fields to the 64 entries. The one-hot entry register
takes the decode out of the release path. In run r10 the placer put the
waiter table in the south-west corner of the die, between 6 and 52 um from
the west edge, while section 11.4 plans it at the centre of the south band.
The grade leaves it to the placer, because a region for it placed worse.

Cycle 3 picks the woken waiter from the 64 match registers. The match bits
of each port are ORed, the lowest port with a match is picked one-hot, and
that bit loads the port's grant register. The thread of each port is its
lowest matching thread, formed beside the pick, so it does not wait for
the choice among the ports. A LOCK granted at once and a woken waiter never
meet in one cycle, because stage 3 holds one operation, so at most one
grant register loads per cycle.

16.6 Read pipeline at 1,000 ps
------------------------------

The read pipeline keeps the stages of section 2.5. The following table gives
the allowance of cycle 1, from the port's bank request to the bank
register, and of the two paths of cycle 3 into the return register in the
band, on the same basis as section 16.5.

============================================= ========== ========== ==========
Item                                          Cycle 1    Cycle 3    Cycle 3
                                              write data read data  select
============================================= ========== ========== ==========
Macro clock to output, 218 ps with 10% derate            240 ps
Register clock to output                      80 ps                 80 ps
Bank arbiter and wires from the ports         290 ps
Fan-out of the grant to 128 bits, premux      430 ps
Final write mux at a slow slew                150 ps
Wires from the port to the band                                     90 ps
Wires from the banks to the return mux                   270 ps
Fan-out of the select to 128 bits of a bank                         380 ps
Return mux, 8 to 1                                       150 ps     220 ps
Wires to the return register                             130 ps     130 ps
Setup and uncertainty (35 ps)                 115 ps     80 ps      80 ps
**Planned total (ps)**                        **1,065**  **870**    **980**
Slack in run r10, release 1.2                 -89 ps     +121 ps    -90 ps
Slack in the trial placements                 -51 ps     n/a        -34 ps
Run r11                                       -63 ps     Met        Met
============================================= ========== ========== ==========

The items of cycle 1 are those of the worst path of run r11 at placement,
from the bank request of port 0 to the write data of bank 5, rounded to
5 ps. The request registers took 38 ps off the path in the trial
placements. The round robin and the fan-out of the grant to the 128 write
data bits remain, and the final mux is reached at a slow slew, so its
setup is 80 ps. The path stays 63 ps short at placement, the worst of run
r11, and repair and the clock tree close it (section 16.2).

Cycle 3 has two paths into the return register. The read data leaves the
SRAM 240 ps after the edge and crosses to the band. The select leaves the
port's tag register one-hot and fans out to the 128 gates of each bank
without a decode. It arrives at about 900 ps, 110 ps after the data, and
both paths share the return register's setup of 45 ps.

16.7 Port head loop at 1,000 ps
-------------------------------

A port's head advances in one cycle. The head presents its request, the bank
or lock arbiter grants it, and on the next edge the port loads the next
request into the head. The head is free in a cycle in which it holds no
request or its request leaves. A request leaves when a bank grants it, when
the lock unit takes it, when the port answers a FETCH empty, and at once
for a DONE or op code 6 or 7. Two clock gates load the head. The first
holds the flags and the bank and lock requests and opens on a free head, on
a FETCH that turns into a READ of chunk 7, and in reset. The second holds
the thread, bucket, ticket and data and opens on a free head and in reset.
The free head also decides the skid buffer's valid flag and the port's
ready.

The loop must stay in one cycle, because a register in it would halve the
rate at which a port issues requests. Clock skew cannot lend it time
either, since time given to one edge of a loop is taken from the next. The
following table gives the allowance of the loop through a bank and through
the lock unit, on the basis of sections 16.5 and 16.6.

============================================= ============ ============
Item                                          Through a    Through the
                                              bank         lock unit
============================================= ============ ============
Request register clock to output              80 ps        80 ps
Bank arbiter and wires from the ports         290 ps
Wires from the port heads across the row                   150 ps
Lock arbiter                                               200 ps
Grant wires back to the port                  150 ps       150 ps
Head taken, head free                         110 ps       110 ps
Free head to both gates, skid flag and ready  200 ps       200 ps
Gate enable setup and uncertainty (35 ps)     90 ps        90 ps
**Planned total (ps)**                        **920**      **980**
Slack in run r10, release 1.2                 +0.1 ps      +75 ps
Run r11                                       Met          Met
============================================= ============ ============

The worst loop of run r10 ran from the head of port 4 through the round
robin of a bank to the head of port 5, and ended at the load muxes of the
head's flags. The grade's loop ends at the gates' enables. In the trial
placements it kept +14 ps or more with the gates and fell to -60 ps
without them.

16.8 Dispatcher, release unit and register block
------------------------------------------------

The ingress skid enable, the claim pointer, the ingress ready and the
egress retire pointer decide counts that HLB Interface gives exactly
(section 16.4). A register on one of these paths would move such a count
and fail the bench, so the grade restructures the dispatcher instead
(section 16.3, change 7). The skid entry loads on every beat taken while
stage 1 is held, so its enable comes from ``hdr_in_valid`` and
``hdr_in_ready`` alone. The ready register takes one of three values formed
from registers, for no beat taken and for a beat taken with
``hdr_in_last`` high or low. The claim pointer and its neighbours reset to
0, 1 and 0x1FF, and ``hdr_in_last`` with the beat count decides whether the
three move up by one, move down by one or hold. Beat 0 of a frame that
goes on moves them up, and a frame discarded at beat 1, 2 or 3 gives its
slot back. The following table
gives the allowance of these paths, which start at the ingress pins with
the grade's external delay of 400 ps.

============================================= ========== ========== ==========
Item                                          Skid       Claim      Ready
                                              enable     registers
============================================= ========== ========== ==========
External delay                                400 ps     400 ps     400 ps
Input buffer and wires to the dispatcher      100 ps     120 ps     100 ps
Accept with stage 1 held                      60 ps
Up and down from ``hdr_in_last``                         120 ps
Fan-out of the enable to 256 bits             250 ps
Fan-out of up and down to 27 bits                        180 ps
Select of three values                                   60 ps      60 ps
Load select                                   30 ps
Wires to the registers                                   90 ps      60 ps
Setup and uncertainty (35 ps)                 80 ps      85 ps      70 ps
**Planned total (ps)**                        **920**    **1,055**  **690**
Slack in run r10, release 1.2                 +38 ps     +31 ps     +2 ps
Run r11                                       Met        -53 ps     Met
============================================= ========== ========== ==========

The claim registers are 19 to 53 ps short at placement in run r11, the worst
on the pointer minus one, and repair closes them. The total of their
column is that measurement, rounded. Their select still starts at ``hdr_in_last``,
because a discarded frame gives its slot back. The ready,
which had 2 ps to spare in run r10, now only selects.

The following table gives the allowance of the release unit's paths and of
the register block's counters. Their RTL is that of release 1.2.

============================================= ========== ========== ==========
Item                                          Retire     DONE       32-bit
                                              pointer    check      counter
============================================= ========== ========== ==========
Register clock to output                      70 ps      140 ps     80 ps
Fan-out of the retire pointer                 140 ps
Done mark select, 256 to 1                    360 ps
Issue decision                                190 ps
Bank request and wires                        130 ps
Slot offset and compare with handed-out                  440 ps
Dropped count over 8 ports                               250 ps
Wires to the count register                              90 ps
Carry over 32 bits                                                  700 ps
Load select                                                         60 ps
Setup and uncertainty (35 ps)                 75 ps      100 ps     85 ps
**Planned total (ps)**                        **965**    **1,020**  **925**
Slack in run r10, release 1.2                 +40 ps     -16 ps     +74 ps
Run r11                                       Met        Met        Met
============================================= ========== ========== ==========

The retire pointer selects the done mark of the next slot and decides the
issue of the next bank read pair. Its worst slack in the trial placements
was +5 ps. The DONE check compares the slot of each of the eight DONEs with
the retire pointer and the handed-out count, and counts the drops. Its slot
register drives a large load slowly, in about 140 ps. It was left to
placement and repair and met at placement in run r11.

A counter adds the step that the register block sampled in the cycle
before, through a 32-bit carry. In the routed layout of run r10 the gated
clock of the FRAMES_DROPPED counter reached bit 31 about 51 ps before the
ungated clock reached the sampled step, and that endpoint became the worst
of the layout at +29.5 ps.

The synchronized core reset reaches each register with a reset and the
enable of each clock gate. Its path to the response data registers of the
ports is 32 ps short at placement in run r11, before repair builds its
buffer tree.

16.9 Port budgets and crossings
-------------------------------

Input and output delays count from the mean clock arrival at the port
registers, as in section 7.2. The following table gives the external delay
of each interface at 1,000 ps, the part of the period left inside the block
after setup uncertainty, and the worst placed slack of runs r10 and r11.

============================ ============ ============ ============ =========== ===========
Interface                    Clock        External     Left inside  Run r10     Run r11
============================ ============ ============ ============ =========== ===========
Core ports                   ``clk``      502 ps       463 ps       +10 ps      -26 ps
Header streams               ``clk``      400 ps       565 ps       +2 ps       -53 ps
Pass-through                 ``clk``      545 ps       420 ps       -39 ps      Met
Register port                ``reg_clk``  4 ns         5.965 ns     Over 150 ps Met
Scan, mode ``shift`` only    both         4 ns         5.965 ns     n/a         n/a
============================ ============ ============ ============ =========== ===========

The worst header path is the claim pointer of section 16.8. The grade's
port decodes the kind and bank of a request on the load side of the head
(section 16.3, changes 1 and 3), so the path from the request pins to the
request registers carries that decode. The following table gives its
allowance inside the block.

============================================= ==========
Item                                          Request
                                              register
============================================= ==========
Input buffer and wires to the port            140 ps
Accept from valid and ready                   40 ps
Fan-out of the accept to the request bits     120 ps
Kind and bank, skid select                    80 ps
Wires to the request registers                40 ps
Setup                                         70 ps
**Planned total (ps)**                        **490**
Left inside the block                         463 ps
Run r11                                       -26 ps
============================================= ==========

The path is the worst core port path of run r11, from ``core5_req_valid``
to a bank request register, and repair closes it.

The pass-through has no logic, so its stage registers, the pin buffers and
the wires between them must fit the 420 ps left inside. In run r10 the
placer left some stage registers at the far end of the die. Stage 1 of
``pt_in_data[288]`` and stage 2 of ``pt_out_data[94]`` each sat about
184 um from their pins. The grade's placement holds stage 1 to a strip
12 um wide along the ``pt_in`` pins and stage 2 to one along the ``pt_out``
pins. These strips are the only placement regions of the grade. Without
them the grade's placed timing read -108 ps over 216 endpoints, and with
them -63 ps over 52 endpoints, none on the pass-through (run r11).

The register handshake's data paths and the reset inputs are bounded by one
core period, 1,000 ps (section 7.3). The minimum reset length of section 8.2
stays 40 ns, because its only term in ``clk`` periods falls from 1.2 ns to
1.0 ns.

16.10 Floorplan, grid and clock
-------------------------------

The grade keeps the outline of section 11.1, the pins of section 11.2 and
the macro placement method of section 11.3, so its abstract and pin order
are those of release 1.2. The units take the bands and strips of section
11.4 only as far as the placer puts them there, apart from the
pass-through strips of section 16.9. The outline is fixed while the
netlist has grown, so the plan check records the grade's utilization as
placed instead of holding it to release 1.0's band. Run r11 gave 45.4% at
synthesis size and 50.2% as placed, against 45.3% and 50.0% in release 1.2.

In run r10 the grid of release 1.0 dropped 13.1 mV on VSS at 1 GHz, and the
worst drop lay at the next-ticket macro, not in the bank row. The grade's
grid therefore widens the M6 straps from 0.288 um to 0.416 um over the
whole core and adds dense M5 straps, at a pitch of 0.54 um, over both
counter macros, which join their M4 pins to M6 at short range. No strap is
widened for the bank row alone, and the M7 to M9 structure of section 12.1
and the M9 supply pins are unchanged. The wider M6
straps take about 4 more M6 tracks per pair, about 80 over the bank row,
which leaves about 448 M6 tracks spare over the row against 528 in section
11.5.

The clock tree is built anew for the grade's placement, with a clock slew of
at most 60 ps at TT at every register. In run r11 the port registers were
clocked 294 ps after the clock pin at SS on average, within 21.5 ps of that
mean, and the worst clock slew at TT was 26.1 ps (50.5 ps in release 1.2).

16.11 Power and static drop
---------------------------

At 1 GHz the ten macros are assumed to draw 41.2 mW, of which the bank row
holds 37.7 mW. On the layout of run r10, release 1.2's RTL at 1 GHz with
release 1.0's grid, the sign-off gave 114.4 mW on the workload at TT and a
static drop of 13.1 mV on VSS at the next-ticket macro. That is over the
block's share of 12.6 mV, although under 3% of the supply. The following
table gives the worst drop of each grid tried on the grade's layout, each
an estimate by the sign-off's own drop script (run r11).

=========================================== ========================
Grid                                        Worst drop
=========================================== ========================
Release 1.0                                 13.1 mV
M6 straps of 0.416 um alone                 11.6 mV
Dense M5 straps over the counter macros     12.7 mV
Both, the grade's grid                      10.5 mV VSS, 8.8 mV VDD
=========================================== ========================

The following table compares the figures of the grade with those of
release 1.2.

=================================== ================= ================= =================
Figure                              Release 1.2       Release 1.2 RTL   Grade
                                                      at 1 GHz
=================================== ================= ================= =================
Macro power assumed for the drop    35.0 mW           41.2 mW           41.2 mW
Power, workload at TT               97.5 mW (run r08) 114.4 mW (r10)    114.0 mW (r11)
Static drop, worse rail             11.2 mV (run r04) 13.1 mV (r10)     11.2 mV (r11)
=================================== ================= ================= =================

The sign-off's drop of the grade (11.2 mV on VSS, 9.3 mV on VDD, both at
the next-ticket macro) lies above the trial estimates of the table before,
which took the instance power of run r10's netlist. Power and drop rest on the typical-only views of the macros and
on the activity of the workload run, and are estimates.

16.12 Sources and sign-off
--------------------------

The grade stands in ``grade/`` as patches that apply after those of ``eco/``
and ``eco/metal/`` to a copy of its own, beside its settings and
constraints. The sources, patches and stages of releases 1.0, 1.1 and 1.2
are unchanged, and ``make`` keeps rebuilding their databases. The following
table gives the files of the grade.

==================================== ==================================================
File                                 Content
==================================== ==================================================
``grade/0005-grade-rtl.patch``       RTL changes of section 16.3, ID revision 4
``grade/0006-grade-bench.patch``     Tests added to the bench of release 1.2,
                                     expected ID revision 4
``grade/design.json``                Sources and bench runs of the patched copy
``grade/settings.tcl``               Layout settings, read after ``flow/settings.tcl``
``constraints/grade_1g.sdc``         Period, crossing bound and port budgets
``constraints/func_1g.sdc``          Mode ``func`` at 1 GHz
``constraints/shift_1g.sdc``         Mode ``shift``
``constraints/flow_1g.sdc``          Synthesis and layout constraints at 1 GHz
``signoff/hlb_1g.toml``              Sign-off configuration of the grade
==================================== ==================================================

``make grade-src`` applies the patches to ``build/grade/src``, and
``make grade-synth`` to ``make grade-finish`` run the release's stage
scripts in ``build/grade/flow`` with the grade's constraints and settings.
The bench is that of release 1.2 with the grade's bench patch, which adds
tests and removes or loosens no check. The following table gives the runs
that the patch adds.

============================ ======================================================================
Run                          Content
============================ ======================================================================
``test=status_window``       STATUS reads around a step of the ring occupancy at a known cycle,
                             a + 5 with no write-back, placed from 6 cycles before to 20 cycles
                             after the cycle in which ``reg_req`` is sampled
``test=hold_any``            The any-traffic bound of HLB Interface, section 3.5, at seven
                             settings of WRITEBACK_HOLD, with the spacing that keeps the hold
                             closed longest and with random spacing
``test=dropped_counts``      Op codes 6 and 7 and stale DONEs from one to eight ports in one
                             cycle, so that OP_DROPPED and DONE_DROPPED advance by 1 to 8
``test=unlock_turns``        An UNLOCK queued at each port, each taken three cycles before the
                             grant it releases and before any other port is taken twice
``test=reset_in_flight``     A READ and a LOCK granted at once from each port, with the core
                             reset 1 to 7 cycles after acceptance
``test=claim_return``        Frames cut short at beats 1, 2 and 3, then 256 headers that
                             fill the ring, and the slots handed out in order
``test=forged_ticket``       Two waiters with the same bucket and ticket, one release, and
                             a single grant to the lower port and thread
``test=reset_slots``         The first two frames after each reset alone and both together,
                             stored in slots 0 and 1
``test=grade``               ``test=hold`` and the runs above in one simulation, in the sign-off's list
============================ ======================================================================

The sign-off runs the grade's bench with ``clk`` at 1 ns, the period that
``grade/design.json`` gives (``+period_ns=1.0``), and ``reg_clk`` at
10 ns, so the STATUS windows and the register crossing are checked at the
grade's ratio of the clocks.

The sign-off configuration includes the locked limits of section 16.1,
compares the grade's built abstract and pin order with ``views/hlb.lef``
and ``views/hlb_pin_order.txt`` of release 1.2, and holds the worst rates
over the bench seeds 1 to 32 to 4.0 cycles per header. Its latency goals
hold the bench figures ``read_latency_cycles`` and
``release_latency_cycles`` at the grade's counts of 5 and 4 cycles, as both
minimum and maximum, beside the limits of 6 and 5 cycles of HLB Interface,
section 4.4. A goal therefore fails on any change of a count, also one
that stays within its limit.

17 Release 2.1 power recovery
=============================

17.1 Release
------------

Release 2.1 is the 1 GHz grade with its power recovered. It has the
function, ports, registers and every cycle count of release 2.0, with ID
revision 5, and it is a drop-in for release 2.0: the same outline, pins,
pin order and abstract, those of release 1.2. Every limit of the grade
stays. Two goals are added on the workload at TT: the block's power at most
100.0 mW, and its cell power, the power less that of the ten macros, at
most 32.0 mW. They are locked in ``signoff/hlb_1g_lp.limits.toml``, with
the workload pinned to ``test=workload``. The bench of release 2.0 is
kept, so the workload runs the same stimulus as in release 2.0, on the
netlist of release 2.1.

17.2 Power of release 2.0
-------------------------

The following table gives release 2.0's power on the workload at TT by
group, from its sign-off power check on the release database (run r13).
The macros' power is the specification's assumed figure added to their
Liberty power. Both rest on the macros' typical-only model and are
estimates.

=================== ======== ==============================================
Group               mW       Content
=================== ======== ==============================================
Macros, assumed     41.22    8 x 4.71 mW and 2 x 1.77 mW
Macros, Liberty     35.69    banks 24.65, counter macros 11.04
Clock network       7.11     727 leaf buffers 4.89, 275 upper buffers
                             1.85, 12 memory clock buffers 0.18, 131
                             clock gates 0.20
Sequential          14.59    ports 5.50, pass-through 2.77, dispatcher
                             2.30, release unit 1.31, banks 1.05, bands
                             0.92, waiters 0.35, lock 0.25, other 0.15
Combinational       15.43    timing repair 4.66 (7,755 cells), synthesis
                             logic and inverters 5.47, slew repair 1.40,
                             port buffers 2.39, hold 1.18 (10,387 cells),
                             fan-out 0.30
Total               114.04   leakage 1.36 of it, cell power 37.14
=================== ======== ==============================================

Nearly all of the macros' Liberty power is clock-pin energy, charged at
every edge whether or not the macro is enabled. Every macro pin sees an
edge in every cycle, and the following table gives the share of cycles in
which each is enabled on the workload (run r13).

================================ ======== ============ ==========
Macro                            Pin      Enable       Access
================================ ======== ============ ==========
Banks 0 to 7                     ``clk``  ``ce_in``    0.59
Next-ticket counters             ``rclk`` ``ren_in``   0.20
Next-ticket counters             ``wclk`` ``wen_in``   0.21
Now-serving counters             ``rclk`` ``ren_in``   0.40
Now-serving counters             ``wclk`` ``wen_in``   0.21
================================ ======== ============ ==========

Of the existing clock gates, the port skid and head gates open in 0.75 and
0.68 of cycles, but take a request in only 0.12 and 0.28 of them. They load
the port's request bus in every cycle that they open, and the 2.9 and
3.1 mW behind them are the largest gated loads of the block. Every other
gate opens in no more than a few hundredths of a cycle more than its
registers change. The ungated groups of more than 50 flops are the
pass-through stages and the dispatcher's data stages, which load in every
cycle, the dispatcher's skid data, which never changes on the workload, and
smaller groups in the ports' tags, the lock's stages, the waiters' match
flags and the release unit's marks. Of the 10,387 hold buffers, 4,319 sit
on scan hops, 2,243 on port inputs, 2,118 on macro inputs and 1,707 on
other paths, and together they draw 1.18 mW.

17.3 Levers and planned savings
-------------------------------

The following table gives each lever with the saving planned from the
workload's activity before it was built. The memory saving takes the
macros' Liberty clock-pin energy, 2.69 mW per pin at 1 GHz, and assumes
that a closed clock draws nothing. The model charges that energy whether
or not the macro is enabled, while a compiled SRAM with its enable low
draws far less, so the saving rests on the model and is an estimate and an
upper bound. The rest of the macros' Liberty power (3.4 mW) is not gated.
The saving of a gate is P x (a - b) / a, where P is the power behind it, a
its open share before and b after. That is also an upper bound, because P
includes the flops' leakage and data-pin power and the leaf buffers that
the tree lever counts again.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Lever
     - Planned
     - Basis
   * - Memory clock gates, 8 banks
     - 8.6 mW
     - Bank clocks open in 0.60 of cycles instead of every cycle
   * - Memory clock gates, counter macros
     - 8.0 mW
     - Next-ticket read and write and now-serving write open in 0.21 of
       cycles, now-serving read in 0.41
   * - Port skid and head gates on requests
     - 3.6 mW
     - Skid open 0.29 of cycles instead of 0.75, head 0.29 instead of 0.68
   * - New gates on ungated groups
     - 0.8 mW
     - Port tags, lock stages 2 and 3, waiter match flags, release unit
       slots and marks, dispatcher skid data, 1,400 flops
   * - Smaller clock leaves
     - 0.8 mW
     - The leaf buffers draw 4.89 mW at a slew of 26 ps against 60 ps
   * - Recovery stage
     - 1.0 mW
     - Downsizing and threshold recovery of the 7,755 timing repair cells
       (4.66 mW) and 754 slew repair cells where slack allows
   * - Scan order by clock leaf
     - 0.1 mW
     - The 4,319 hold buffers on scan hops draw 0.31 mW
   * - Cell levers together
     - 6.3 mW
     - At least 5.34 mW are needed for the cell goal: 37.14 - 32.0 mW, and
       about 0.2 mW added by the 35 new gates, 12 of them on the macros, and
       the 12 memory clock buffers

With every lever at its plan the block would draw about 91 mW, with about
31 mW of cell power. Both are upper-bound estimates. The power goal holds
if the memory gates bring at least 48% of their bound with the cell
levers at plan. The goals are judged only by the sign-off power check of
the built layout.

17.4 Changes against release 2.0
--------------------------------

The following table gives each change of the RTL and its reason. Open
shares are those of the workload in an RTL run of the release's sources.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - 1. A clock gate in each bank's SRAM wrapper, enabled by the bank
       register's access (``ram_enable``) or the core reset.
     - The bank clock pin is charged in every cycle. The gate opens in
       0.60 of cycles. ``ram_enable`` is a register, so the enable adds no
       logic, and the macro's ``ce_in`` keeps its own qualifier.
   * - 2. Gates on the next-ticket macro's read and write clocks, enabled by
       the stage 1 ticket read (``s1_ticket``) and the stage 2 write of a
       new ticket (``s2_ticket & s2_new``), or the init sweep.
     - Each clock opens in 0.21 of cycles. The sweep keeps both open until
       its 128 rows are written.
   * - 3. Gates on the now-serving macro's read and write clocks. The read
       gate opens on any port's LOCK or UNLOCK request register, the write
       gate on a registered UNLOCK in stage 2 (``stage2_valid &
       stage2_release``), and both in the sweep.
     - The release match (waiter select and two compares, late in stage 2)
       stays only on the macro's write enable, so no gate enable carries
       it. A stage 2 UNLOCK that does not match opens the write clock with
       the write enable low, which writes nothing.
   * - 4. The port head and flag gates need a request to load (``skid_valid
       | req_valid``), and the skid gate opens on ``accept`` instead of
       ``req_ready``.
     - An idle port reloaded its head, flags and skid from the request bus
       in every cycle. An empty head holds no bank, lock or unlock request,
       so not reloading it changes nothing. ``pop`` stays on the flag gate's
       enable, so the port head loop gains no logic.
   * - 5. New gates on the ports' tag stages A and B to C, the lock's stages
       2 and 3, the waiters' match flags, the release unit's check and mark
       slots and its marks, and the dispatcher's skid data.
     - Each group is read only behind a valid bit, and its gate opens in
       every cycle in which that valid can be set. The dispatcher's skid
       gate takes the enable of the mux that it replaces.
   * - 6. Every memory gate's test enable is ``scan_en``.
     - In shift every gate is open, so scan is as in release 2.0.
   * - 7. ID revision 5.
     - HLB Interface, section 5.

Every gate enable includes the reset of its domain, so each gated register
and macro sees the clock during reset, as in release 2.0. The test enable
of every gate is ``scan_en``. Every valid or state bit that qualifies a
gated group is on an ungated clock or behind a gate that opens on both its
set and its clear (``stage2_valid``, ``match_accept``, ``head_valid`` and
the release unit's marks), so no valid stays set behind a closed gate. A
group behind a gate may hold stale values while its valid is clear.

17.5 Memory clock hazards
-------------------------

A closed cycle keeps the macro's last read data. Every use of the read data
follows a read enable in the cycle before, and each gate opens whenever its
macro's enable is asserted, so no logic reads data that a closed cycle left
unchanged.

Each gate is open in every cycle in which its macro's enable is asserted,
and a closed clock leaves the macro exactly as an enable held low does: no
write, and the read data held. Every read and every write of each row
therefore happens on the same edge as in release 2.0, also where the lock
or the dispatcher reads the row that it writes, with or without a stall.
The forwarding of the counter rows sees the same macro outputs, and needs
no change. The macros' simulation models compare the write enable at the
read edge. Whenever that enable is high the write gate is open, so the
models behave as in release 2.0.

A gate between the clock tree and a macro pin makes the pin later by the
gate's delay, about 15 ps at FF, unless the gate is clocked from a point of
the tree earlier by that delay. A later pin loses hold on every macro input
(2,118 hold buffers already sit there) and loses setup on the paths out of
the macro. Section 17.7 gives the point chosen and its figures.

17.6 Enable paths at 1,000 ps
-----------------------------

Every memory gate enable starts at registers. The port head, flag and skid
gate enables also take the port's ``req_valid``, an input within the core
port budget of 502 ps, because a register there would cost a cycle. The
following table gives the enables' slack at SS with ideal clocks after the
first placement of the release's RTL, with the logic cells on each path
(buffers and inverters left out). Release 2.0's port flag and head enables
had 226 to 363 ps. The sign-off times them with the clock tree, at the
gates' own clock arrival.

======================================= =========== ======= ============================
Enables                                 Slack (ps)  Logic   Worst path starts at
======================================= =========== ======= ============================
Port flag, head and skid gates          114 to 280  2 to 3  ``coreN_req_valid``
Now-serving read, lock stage 2          277 to 278  4       ``unlock_request`` of a port
Next-ticket write                       279         4       ``s2_beat``
Dispatcher skid data                    285         2       ``hdr_in_valid``
Next-ticket read                        383         1       core reset
Release unit, match, lock stage 3,      400 to 467  1 to 2  core reset
now-serving write
Banks and port tags                     482 to 676  1       core reset
======================================= =========== ======= ============================

The functional placed slack (``scan_en`` left out) of this first placement
is -41.8 ps, against -63.4 ps for release 2.0.

17.7 Clock tree, memory gates and scan order
--------------------------------------------

Each memory gate is held off the tree while it is built, and joins it
afterwards at the net that drives the leaf buffer of the nearest register,
one buffer earlier than that register's own clock, so that the gate's delay
takes the place of the leaf buffer's. A BUFx6f follows each gate and
drives the macro pin, and gate and buffer are placed at the pin. On the
first placement the following table compared the two clock points of the
gates, on the placement estimates after the tree.

=========================================== =============== ===============
Figure                                      From the leaf   One buffer
                                                            earlier
=========================================== =============== ===============
Macro clock pins, arrival at SS             422 to 439 ps   394 to 410 ps
Macro inputs, worst hold at FF before       -74.2 ps        -56.3 ps
repair
Hold buffers at the macro inputs            2,038           1,483
Counter macros' outputs, setup after repair +124.9 ps       +98.2 ps
Bank gate enables, setup after repair       482 ps or more  551 ps or more
=========================================== =============== ===============

The earlier point costs the enables about 30 ps, which they have, and
saves about 550 hold buffers, so it is used. The tree builder aims at
45 ps of slew at SS, a quarter under the limit, with BUFx4, BUFx6f and
BUFx8 cells at the leaves. Left to itself it aimed at 33 ps with BUFx12f
leaves, which draw more internal power on the same wires and pins.

After the tree the scan chains are stitched again in the order of the
clock tree's leaves, so that most hops join two flops of one leaf and need
no hold cells. The 16 chains keep their ports, their clocks and their
balance: chains 0 to 14 hold 839 or 840 flops on ``clk`` and chain 15
holds 112 on ``reg_clk``. About 95% of the hops stay within one leaf.
Where the buffer before a chain's scan output also drives logic, the
chain's new end reaches the output through a buffer of its own.

17.8 Floorplan and routing
--------------------------

The outline, pins, macro row, grid and pass-through strips are those of
release 2.0. The now-serving macro sits two grid steps (4.32 um) lower in
the south band. In release 2.1's first route, two gcells in the 9.6 um gap
between that macro and the bank row ended two tracks over capacity after
the hold repair, where M2, M4 and M6 were already 14 to 15 of their 15
tracks full. The lower macro widens that gap to 13.9 um, and the route ends
without overflow. The placer then draws the lock unit further from the
port registers, and the functional slack at placement is -109 ps, against
-63 ps in release 2.0, which the repair closes. One step lower kept -57 ps
at placement, but its final layout missed setup by 17 ps, which the ECO
stage did not repair (run r15).

17.9 Recovery stage
-------------------

After the final database is written, a recovery stage swaps cells to a
smaller size or a higher threshold voltage where slack allows, on the
parasitics extracted from the routed layout. The clock tree, the clock
gates, the ``scan_en`` tree, the buffers of scan hops, every cell on a port
net, the macros, spares and tie cells are kept. Each cell, the one with the
most power first, takes the smallest cell of its function at the same or a
higher threshold, kept only where its own pins stay 40 ps over the setup
requirement and over the hold margin, its output slew stays within 80% of
the kit's 320 ps limit, and the design's worst slacks stay where they were.
The resized cells are legalized and their nets routed again, and the ECO
stage then repairs what the new wires took. The stage brings about 0.9 mW
(run r15), because most of the cell power is clock-pin energy of the
smallest flops and the wires' switching, which sizing does not reach.

17.10 Sources and sign-off
--------------------------

Release 2.1 stands in ``lowpower/`` as patches that apply after those of
``eco/``, ``eco/metal/`` and ``grade/`` to a copy of its own, beside its
settings. Releases 1.0 to 2.0 are unchanged, and every new step of the flow
sits behind a setting that only ``lowpower/settings.tcl`` sets. The
following table gives the files of the release.

====================================== ==================================================
File                                   Content
====================================== ==================================================
``lowpower/0007-lowpower-rtl.patch``   RTL changes of section 17.4, ID revision 5
``lowpower/0008-lowpower-bench.patch`` Tests added to the grade's bench, expected ID
                                       revision 5
``lowpower/design.json``               Sources and bench runs of the patched copy
``lowpower/settings.tcl``              Layout settings, read after the grade's
``flow/scan_reorder.tcl``              Scan order by clock-tree leaf
``flow/recover.tcl``                   Recovery stage of section 17.9
``signoff/hlb_1g_lp.toml``             Sign-off configuration of the release
====================================== ==================================================

The release runs at 1 GHz with the grade's constraints. ``make lp-src``
applies the patches to ``build/lowpower/src``, and ``make lp-synth`` to
``make lp-eco`` run the stages in ``build/lowpower/flow``, with the recovery
stage between the final database and the ECO stage. The bench patch changes
no existing stimulus and loosens no check. The following table gives the
runs that it adds.

=========================== ======================================================================
Run                         Content
=========================== ======================================================================
``test=lp_resets``          Core reset, register reset and both, each in mid-traffic, with every
                            counter row moved off zero before, then accesses in the first cycle
                            after each reset and tickets starting from 0
``test=lp_sweep_end``       LOCKs of ticket 0 on the buckets of counter rows 0 and 127 from the
                            first cycle that the ports open after the sweep
``test=lp_rows``            LOCK and UNLOCK on two buckets of one counter row and on one bucket,
                            0 to 8 idle cycles apart, so that a row is read or written alone
``test=lp_closed``          READs of one slot hundreds of idle cycles apart, between WRITEs of
                            the same slot and of others in the same bank
``test=lp_bursts``          Bursts on one bank after idle, with 0 to 8 idle cycles between
                            accesses
``test=lowpower``           ``test=grade`` and the runs above in one simulation, in the
                            sign-off's list
=========================== ======================================================================

The sign-off configuration includes the locked limits of section 17.1 and
every goal of the grade's configuration, and compares the built abstract
and pin order with ``views/hlb.lef`` and ``views/hlb_pin_order.txt`` of
release 1.2.

17.11 Results against the plan
------------------------------

The following table gives the power by group of the release's sign-off
power check on the workload at TT (run r16) against release 2.0's (run
r13). The groups do not map one to one onto the levers of section 17.3:
the gates save power in the flops and in the clock buffers behind them.

=========================== ============ ============ ============ ============
Group                       Release 2.0  Release 2.1  Saved        Planned
=========================== ============ ============ ============ ============
Macros, Liberty             35.69 mW     19.13 mW     16.56 mW     16.6 mW
Clock network               7.11 mW      4.25 mW      2.86 mW      0.8 mW
Sequential                  14.59 mW     10.68 mW     3.91 mW      4.4 mW
Combinational               15.43 mW     13.23 mW     2.20 mW      1.1 mW
Cell power                  37.14 mW     28.16 mW     8.98 mW      6.3 mW
Total                       114.04 mW    88.51 mW     25.53 mW     22.9 mW
=========================== ============ ============ ============ ============

Both goals are met, 88.51 mW against 100.0 mW and 28.16 mW against
32.0 mW. The static drop falls from 11.2 to 8.0 mV with the lower memory
power. The memory saving is the plan's bound, because the model charges
its clock energy at every edge, and it stays an estimate.

18 Release 3.0 compact derivative
=================================

18.1 Release
------------

Release 3.0 is release 2.1 in a smaller outline, for a smaller slot in the
cluster. It has the function, RTL, bench, registers, cycle counts and ID
revision 5 of release 2.1. Its netlist is synthesized from release 2.1's
patched sources and proved equal to that RTL, and only the layout changes.
The outline goals are locked in ``signoff/hlb_compact.limits.toml``: a die
of at most 38,000 um2, against release 2.1's 44,752 um2, and a width over
height from 1.05 to 1.30, long side east-west. Every other limit of release
2.1 stays, the 1,000 ps core clock period included. The outline goals
replace release 2.1's fixed outline and with it the 46% utilization at
which that outline was sized, so the derivative's utilization is what its
outline gives, and it is recorded. The pins keep the edges, layers and order along each edge of
release 1.2's pin order, so an integrator only moves them. The derivative
has its own abstract and pin order, ``views/compact/hlb.lef`` and
``views/compact/hlb_pin_order.txt``.

18.2 Routing demand of release 2.1
----------------------------------

The crossbar, not the cell area, bounds the outline, so the outline is
derived from the routing demand measured on release 2.1 (run r18). A global
route of release 2.1's clock-tree database, with the routing stage's layers
and adjustments, ends without overflow. For each region,
``scripts/route_measure.tcl`` counts the wires that cross each gcell column
on the horizontal layers M2, M4 and M6, or each gcell row on the vertical
layers M3, M5 and M7, against the usable tracks: the gcell capacity less
obstructions, straps, rails and adjustments. The following table gives the
worst column or row of each region.

=================== ========= ========== ============= ============ ============
Region              Layers    Across     Wires, most   Usable       Worst share
=================== ========= ========== ============= ============ ============
North band          M2 M4 M6  49.92 um   1,686         48.4 per um  74.3%
South band          M2 M4 M6  51.84 um   1,611         47.2 per um  84.5%
Bank row            M6        84.00 um   818           11.5 per um  84.9%
Channel 2           M3 M5 M7  12.00 um   596           59 per um    83.9%
West strip          M2 M4 M6  84.00 um   1,326         43 per um    42.8%
East strip          M2 M4 M6  84.00 um   1,267         49 per um    32.7%
=================== ========= ========== ============= ============ ============

Wires cross the region's height on the horizontal layers and its width on
the vertical ones, and usable tracks are given per um of that size as a
mean over the region. The most wires and the worst share can lie in
different columns, since the usable tracks vary along a region. The band
sizes count from the core edge to the bank row and include the macro halo.
The strips' vertical layers peak at 27.9% (west) and 17.7% (east). M2 carries about a third of a band's usable east-west tracks, a
third that a model of M4 and M6 alone leaves out, and M4 and M6 give 31.4
tracks per um. The south band's worst column is that of the now-serving
macro, which blocks M2 to M4 over 33.6 um of the band: 1,071 wires on 1,268
usable tracks. Away from the macros the north band carries up to 1,686
wires at 48.6 tracks per um, so it needs 34.7 um at full use and 41.1 um at
the 84.5% that release 2.1 routed clean. A band that keeps a macro in the
crossbar span needs 33.6 um for the macro and enough above it for the
column's 1,071 wires, 51.8 um in all at 84.5%, more than any outline of
38,000 um2 gives within the aspect range (50.96 um at 1.05), so both
counter macros leave the span. Channel 2 is the busiest channel, with 596
wires at its south mouth, 10.1 um of width at full use. The strips use less
than half of their tracks in either direction, so they take the width that
the row leaves them, provided it holds their cells (section 18.4).

18.3 Candidate outlines
-----------------------

Three outlines were built to global placement, at aims of 1.25, 1.10 and
1.05, each with channels of its own and with the now-serving macro at
release 2.1's place in the middle of the south band or at its west end
(run r19). The next-ticket macro sits in the north band over bank 0 in all
of them. The following table gives the floorplans, with the pin pitch as the
mean per layer on the south edge.

======== ================== ====== ======== ======== ============= ===========
Trial    Die                Aspect Channels Strips   Bands N / S   South pins
======== ================== ====== ======== ======== ============= ===========
a125w    218.16 x 172.80 um 1.2625 12.00 um 16.04 um 43.44 / 41.04 0.312 um
b110w    205.20 x 183.60 um 1.1176 10.00 um 13.55 um 47.76 / 47.52 0.293 um
c105w    200.88 x 187.92 um 1.0690 9.00 um  13.39 um 49.92 / 49.68 0.286 um
======== ================== ====== ======== ======== ============= ===========

The following table gives their routing demand on a global route of the
placed database, and the worst functional setup slack at SS before timing
repair by path class. The trials named without ``w`` keep the now-serving
macro in the middle of the south band, and ``a125`` puts it at the east
end, under bank 7.

======== ======= ========== ========= ======= ======= ====== ======= ======== =======
Trial    Over    Bands N/S  Row M6    Ch. 2   Strips  Lock   Write   Crossbar Ports
                 worst      worst     worst   worst   stage  data    return   in/out
======== ======= ========== ========= ======= ======= ====== ======= ======== =======
a125w    0       80 / 80%   82%       84%     35%     +11    -91     -25      -5/+42
a125c    18      84 / 101%  90%       83%     39%     -29    -210    -12      -2/+15
a125     0       70 / 93%   83%       83%     44%     -125   -50     -43      -60/+20
b110w    2       76 / 81%   73%       85%     66%     -42    -122    +16      -60/-21
b110     8       78 / 92%   76%       85%     71%     +35    -67     -108     -76/-40
c105w    0       75 / 67%   75%       86%     68%     +48    -113    -74      -4/-74
c105     1       78 / 87%   74%       85%     76%     +16    -48     -231     -35/-35
======== ======= ========== ========= ======= ======= ====== ======= ======== =======

Slacks are in ps, with the constraints' 5% derates and ideal clocks. Lock
stage is the worst path from a port's UNLOCK
register into the lock unit's stage 2, write data the worst into a bank's
write data register, and crossbar return the worst into a band's return
register. Release 2.1 placed at -109, -61, +72 and -58/+41 ps on the same
classes. The worst slacks before repair come mostly from select nets that
the placement's design repair buffered with small cells, so they vary by
tens of ps from one placement to the next. The layout of ``a125w`` is
chosen for the following reasons.

- Only an outline about 210 um wide or more keeps a mean pin pitch of
  0.3 um per layer on the south edge, and only ``a125w`` does.
- With both counter macros out of the crossbar span, its bands peak at 80%,
  under release 2.1's 84.5%. In the middle of the south band the
  now-serving macro overflows the band at 1.25 and reaches 87 to 92% at
  1.05 and 1.10.
- Its 16.04 um strips hold the 12 um pass-through regions with their
  vertical tracks at 35% at most. The strips of 13.4 to 13.6 um of the
  squarer outlines reach 66 to 76%.
- Channel 2 peaks at 83 to 86% in every trial, with channels of 9, 10 or
  12 um, so narrower channels gain no tracks and release 2.1's 12 um stay.
- Its worst functional slack before repair, -91 ps, is the best of the
  trials and within release 2.1's -109 ps. The lock path, release 2.1's
  worst, gains 120 ps because the lock unit sits beside its macro.

18.4 Floorplan
--------------

The floorplan script ``flow/compact_floorplan.tcl`` places everything by
query from the outline and ``compact/settings.tcl``. The core sits on the
2.16 um macro grid, 2.16 um inside the die. Its width follows from the area
limit and the aspect aim of 1.25, and its height is the largest that keeps
the die within the limit, which gives a die of 218.16 x 172.80 um,
37,698 um2, at an aspect of 1.2625. The cells and taps of the synthesized
netlist and the macros fill 53.8% of the core, against 45.2% in release
2.1. The bank row keeps its size, so the cells lose more of their room than
the core does: the bands and strips shrink from 27,665 to 20,760 um2.

The following table gives the regions of the floorplan.

================== ==================== ===================================================
Region             Size                 Contents
================== ==================== ===================================================
Bank row           181.76 x 84.00 um    Banks 0 to 7 in four mirrored pairs, centred
                                        east-west, 41.04 um above the core's south edge
Channels           12.00 um wide        Bank registers, arbiters and write muxes of a pair
North band         43.44 um             Ports 0 to 3, the dispatcher at the west end, the
                                        next-ticket macro over bank 0 and part of the
                                        release unit at the east end
South band         41.04 um             Ports 4 to 7, the now-serving macro with the lock
                                        unit and waiter table at the west end, the rest of
                                        the release unit and the register block at the east
                                        end
West strip         16.04 um             Pass-through stage 1 in a 12 um region along its
                                        pins
East strip         16.04 um             Pass-through stage 2 in a 12 um region along its
                                        pins
================== ==================== ===================================================

The row snaps to the grid, so the bands cannot be equal, and the taller one
goes north, where release 2.1's demand is higher. The next-ticket macro
stands in the north band with its west edge on bank 0's, 4.56 um above the
row, pins facing west to the dispatcher. The now-serving macro stands at the
south-west corner, mirrored so that its pins face east into the lock unit.
Both lie west of channel 0, outside the span in which the bands' buses tap
the channels. The M5 track over each counter macro's pin column is blocked,
as in release 2.1.

Each edge keeps the groups, layers and order of release 1.2. The north and
south pins spread over the edge less 3.5 um at each corner. On the west and
east edges the pass-through pins span the bank row, and the header streams
run from 0.5 um past the row's edge to the corner. The release's 3 um gap
would leave the east header pins 0.283 um apart in the lower south band,
and no gap would put the last header pin and the first pass-through pin on
M4 0.144 um apart. The following table gives the mean pitch
per layer. Pins sit on routing tracks, 0.048 um apart on M4 and M5 and
0.064 um on M6 and M7, so neighbours may stand up to a track closer than
the mean.

====== ============================ ========== ====== ====================
Edge   Groups                       Pins       Layers Mean pitch per layer
====== ============================ ========== ====== ====================
North  Ports 0 to 3                 1,244      M5 M7  0.339 um
South  Ports 4 to 7, clock, scan,   1,354      M5 M7  0.312 um
       register port
West   Pass-through in, header in   544, 259   M4 M6  0.309, 0.321 um
East   Header out, pass-through out 259, 544   M4 M6  0.303, 0.309 um
====== ============================ ========== ====== ====================

The power grid is release 2.1's, with the same strap widths and pitches, so
its strap density per um is unchanged: M5 straps of 0.12 um every 5.4 um,
M6 of 0.416 um every 4.32 um, M7, M8 and M9 every 21.6 um, and M5 straps
every 0.54 um over both counter macros. Spare clusters of twelve cells stand
on a grid of 16.2 by 16.2 um over the bands and strips, clear of the macros
and their pin strips: 52 clusters, 624 cells, 0.96% of the placed
instances.

The cells' current now flows through a quarter less area of the same grid,
so the static drop in the bands rises by about 27,665 / 20,760 = 1.33 times
for the same current. From release 2.1's 8.0 mV, with the memory powers of
the limits, that bounds it near 10.6 mV, under the block's 12.6 mV. The
sign-off measures it on the derivative's own layout. The scan chains are release 2.1's: fifteen balanced chains on
``clk`` and one on ``reg_clk``, stitched by location after the first
placement and reordered by clock-tree leaf.

18.5 Lock cycle and bank write data
-----------------------------------

The lock cycle and the bank write data path are budgeted on the chosen
layout's placement at SS, with the constraints' 5% derates, ideal clocks
and before timing repair. The following table splits the worst path of
each: port 3's UNLOCK register at (169.3, 158.2) um to the lock unit's
stage 2 at (79.8, 13.8) um, 234 um apart, and port 0's request register for
bank 6 at (154.6, 158.5) um to bank 6's write data register at
(165.0, 140.4) um. The placer puts each port's per-bank request registers
beside the channel that they serve, so the wire from port 0's pins lies in
the port's input budget, and the write data path is short in wire but
carries a select to 128 write multiplexers.

============================== ============ ============================= ============
Lock cycle                     Delay        Bank write data               Delay
============================== ============ ============================= ============
Clock to output                90 ps        Clock to output               88 ps
Port logic, UNLOCK decode      195 ps       Request and grant logic       202 ps
Wire and repeaters to the      225 ps       Select to 128 multiplexers,   501 ps
lock unit                                   eight buffer levels
Lock stage logic, compare      356 ps       Data multiplexer and wire     205 ps
and match
Setup and uncertainty          70 ps        Setup and uncertainty         83 ps
Slack                          +64 ps       Slack                         -79 ps
============================== ============ ============================= ============

The lock cycle crosses the bank row and most of the die's width, because
the lock unit sits at the south-west corner beside its macro, and still
keeps 64 ps: in release 2.1 the unit was split between that corner and its
macro in the middle of the south band, at -109 ps. The trial ``a125w`` of
section 18.3, placed at 4 threads before the header gap and spare pitch
were set, gave +11 and -91 ps on the same classes, so the gain on the lock
path is 120 to 173 ps. The write data path's budget is the select's
fan-out, which placement buffers with the smallest cells, and 79 ps is a
sixth of that tree's delay, which timing repair sizes.

18.6 Stages after the tree
--------------------------

The port budgets count from a reference register near the mean clock
arrival. The sign-off reads its constraints after the parasitics, so it
takes that register on the extracted tree. Release 2.1's stages read their
constraints first and took it on a tree without wires, 6.4 ps later at FF
than the sign-off's, so its ECO stage padded hold to 8 ps (run r17). The
derivative sets ``port_timing_parasitics_first``: the routing stage reads
its constraints again on each estimate of the global routes, and the
finish, recovery and ECO stages read them after each extraction, with the
parasitics read once more for the loads that they set. On release 2.1's
layout the ECO stage's port input slack then agrees with the sign-off's
order within 0.6 ps at SS and FF, and on the derivative's final layout
within 0.3 ps at FF and 1.6 ps at SS, where the stage's one session for
both corners takes one reference register for both (run r20). The ECO
stage repairs hold to a target of 2 ps.

The hold repairs on the global routes change only the ends under their
margin of 10 ps (``route_hold_missed_only``). Left to pad the ends near the
margin as well, they added 4,515 hold buffers, five times as many ends
lying within 30 ps of it as in release 2.1, and the layout signed off with
8,847 hold buffers at +9.8 ps of hold. With the option they add 1,001, the
layout keeps 5,333, and the ECO finds hold at +2.8 ps.

The recovery stage takes its figures from report commands
(``recover_public_commands``) and swaps threshold only
(``recover_resize`` at 0). Resizing moved the pins of 18,844 nets, and at
channel 2's south mouth, where M6 is 85% used, their new detailed route
swung between 68 and 110 violations until the stage stopped. A threshold
swap keeps every pin, so no net is routed again.

18.7 Sources and sign-off
-------------------------

Release 3.0 takes release 2.1's patched sources and netlist, and its layout
stands in its own files. Releases 1.0 to 2.1 are unchanged, and every new
step of the flow sits behind a setting that only ``compact/settings.tcl``
sets. The following table gives the files of the release.

=================================== ==================================================
File                                Content
=================================== ==================================================
``compact/settings.tcl``            Layout settings, read after release 2.1's
``compact/trials/*.tcl``            Trial floorplans of section 18.3
``flow/compact_floorplan.tcl``      Floorplan of section 18.4
``flow/track_profile.tcl``          Routing demand by region, layer and gcell column
``scripts/route_measure.tcl``       Global route and demand of a database
``scripts/congestion_map.py``       Congestion map from the demand's gcell file
``scripts/path_classes.tcl``        Worst setup path by path class at placement
``scripts/port_slack_order.tcl``    Port slacks in the stages' and the sign-off's order
``signoff/hlb_compact.toml``        Sign-off configuration of the release
``views/compact/hlb.lef``           Abstract, generated by ``make cp-views``
``views/compact/hlb_pin_order.txt`` Pin order, generated by ``make cp-views``
=================================== ==================================================

``make cp-floorplan`` to ``make cp-eco`` run the stages in
``build/compact/flow`` from release 2.1's netlist, ``make cp-tracks``
measures the placed database's demand and paths, and ``make cp-trial
TRIAL=NAME`` builds a trial to placement in ``build/compact/trials/NAME``.
The sign-off configuration includes the locked limits of section 18.1 and
every goal of release 2.1's configuration, and compares the built abstract
and pin order with the committed ones. The plan check holds the outline to
the area and aspect goals and the pins to release 1.2's pin order and to a
mean pitch of 0.3 um per layer. The bench, the counter-wrap bench and the
equivalence check are release 2.1's, run on its sources against the
derivative's netlist.

18.8 Results against the plan
-----------------------------

The following table gives the derivative's sign-off figures (run r20)
against the plan and release 2.1's (run r17).

=========================== ================== ================ ==============
Figure                      Plan               Release 3.0      Release 2.1
=========================== ================== ================ ==============
Die                         at most 38,000 um2 37,698 um2       44,752 um2
Aspect                      1.05 to 1.30       1.2625           1.2386
Utilization, synthesis size about 54%          53.8%            45.2%
Placed setup before repair  -109 ps or better  -79 ps           -109 ps
Setup at SS, func           met                +26.5 ps         +1.9 ps
Hold at FF                  met                +2.6 ps          +1.1 ps
Power, workload at TT       at most 100.0 mW   90.2 mW          88.5 mW
Cell power                  at most 32.0 mW    29.9 mW          28.2 mW
Static drop                 at most 12.6 mV    10.2 mV          8.0 mV
Hold buffers                recorded           5,333            6,050 + 176
Worst band column, tree     84.5% or less      83.2%            84.5%
=========================== ================== ================ ==============

Every limit and goal is met. The derivative keeps more setup than release
2.1, and its stages leave hold at +2.6 ps with fewer hold buffers, so the
ECO has nothing to repair. Of the 1.8 mW of cell power that the derivative
adds, 0.8 mW is in the clock network, whose tree has 1,190 buffers against
797, and 0.7 mW in combinational cells. The static drop lands under the
10.6 mV bound of section 18.4.
