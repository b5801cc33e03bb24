=============
HLB Interface
=============

1 Overview
==========

The header prefetch-and-lock buffer (HLB) stores packet headers from the
parser, hands them to the threads of eight core ports in arrival order, lets
the threads read and modify them, serializes work on a flow with a ticket lock,
and writes the headers back in arrival order. A 544-bit pass-through bus
crosses the block without a logical connection to the rest.

This document defines what is seen at the ports and registers. All ports
except the register port and ``reg_rst_n`` belong to the core clock ``clk``.
The register port belongs to ``reg_clk``, which is asynchronous to ``clk``.
Every output except ``scan_out`` and ``coreN_grant_retry``, a constant 0 from
a tie cell, is driven from a flop.

A transfer takes place at a rising clock edge at which valid (or
``reg_req``) and ready (or ``reg_ack``) are both high. Cycles are counted in
the clock of the interface. The cycle in which a port holds valid and ready
high together is the accepting cycle, cycle 0. An event in cycle k is visible
at the outputs during the k-th cycle after cycle 0.

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

The following table lists the clock, reset and scan ports.

=============== ===== ===== ========= =====================================================
Port            Dir   Width Clock     Meaning
=============== ===== ===== ========= =====================================================
``clk``         in    1               Core clock, 850 MHz, 1 GHz from release 2.0 on
``rst_n``       in    1     async     Core reset, active low
``reg_clk``     in    1               Register port clock, 100 MHz
``reg_rst_n``   in    1     async     Register domain reset, active low
``scan_en``     in    1     clk       Scan shift enable, 0 in functional operation
``scan_in``     in    16    see text  Scan chain inputs
``scan_out``    out   16    see text  Scan chain outputs
=============== ===== ===== ========= =====================================================

Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``reg_clk``. In
functional operation ``scan_out`` carries no meaning.

2.2 Header ingress
------------------

The parser delivers headers on the ingress stream, whose ports the following
table lists.

================= ===== ===== ===== ==================================================
Port              Dir   Width Clock Meaning
================= ===== ===== ===== ==================================================
``hdr_in_valid``  in    1     clk   Beat offered
``hdr_in_ready``  out   1     clk   Beat can be taken
``hdr_in_data``   in    256   clk   Beat data, 32 header bytes
``hdr_in_last``   in    1     clk   Last beat of a header, set on beat 3 only
================= ===== ===== ===== ==================================================

2.3 Write-back
--------------

Finished headers leave on the write-back stream, whose ports the following
table lists.

================== ===== ===== ===== ==================================================
Port               Dir   Width Clock Meaning
================== ===== ===== ===== ==================================================
``hdr_out_valid``  out   1     clk   Beat offered
``hdr_out_ready``  in    1     clk   Beat taken by the receiver
``hdr_out_data``   out   256   clk   Beat data, 32 header bytes
``hdr_out_last``   out   1     clk   Last beat of a header, set on beat 3
================== ===== ===== ===== ==================================================

2.4 Pass-through
----------------

The pass-through bus has no handshake. Its ports are listed in the following
table.

================ ===== ===== ===== ==================================================
Port             Dir   Width Clock Meaning
================ ===== ===== ===== ==================================================
``pt_in_data``   in    512   clk   Payload from the packet buffer
``pt_in_side``   in    32    clk   Sideband, no meaning inside the block
``pt_out_data``  out   512   clk   ``pt_in_data`` of two cycles earlier
``pt_out_side``  out   32    clk   ``pt_in_side`` of two cycles earlier
================ ===== ===== ===== ==================================================

2.5 Core ports
--------------

The block has eight core ports, N = 0 to 7. Each port has a request channel
with a handshake and a response and a grant channel without one. The
following table lists the ports of core port N.

========================= ===== ===== ===== ================================================
Port                      Dir   Width Clock Meaning
========================= ===== ===== ===== ================================================
``coreN_req_valid``       in    1     clk   Request offered
``coreN_req_ready``       out   1     clk   Request can be taken
``coreN_req_op``          in    3     clk   Operation code (section 4.2)
``coreN_req_thread``      in    3     clk   Thread of the port, 0 to 7
``coreN_req_slot``        in    8     clk   Slot, 0 to 255
``coreN_req_chunk``       in    3     clk   Chunk of the slot, 0 to 7
``coreN_req_bucket``      in    10    clk   Flow bucket, 0 to 1,023
``coreN_req_ticket``      in    8     clk   Ticket
``coreN_req_data``        in    128   clk   Chunk data for WRITE
``coreN_rsp_valid``       out   1     clk   Response present, one cycle
``coreN_rsp_thread``      out   3     clk   Thread of the request answered
``coreN_rsp_empty``       out   1     clk   FETCH found no header
``coreN_rsp_slot``        out   8     clk   Slot read or handed out
``coreN_rsp_data``        out   128   clk   Chunk or descriptor
``coreN_grant_valid``     out   1     clk   Lock granted, one cycle
``coreN_grant_thread``    out   3     clk   Thread that holds the lock now
``coreN_grant_retry``     out   1     clk   Reserved, always 0
========================= ===== ===== ===== ================================================

2.6 Register port
-----------------

The register port is a request/acknowledge port on ``reg_clk``. Its ports
are listed in the following table.

=============== ===== ===== ========= ================================================
Port            Dir   Width Clock     Meaning
=============== ===== ===== ========= ================================================
``reg_req``     in    1     reg_clk   Transfer requested
``reg_ack``     out   1     reg_clk   Transfer complete, one cycle
``reg_write``   in    1     reg_clk   1 for a write, 0 for a read
``reg_addr``    in    6     reg_clk   Word address
``reg_wdata``   in    32    reg_clk   Write data
``reg_rdata``   out   32    reg_clk   Read data, valid in the ``reg_ack`` cycle
=============== ===== ===== ========= ================================================

3 Header streams
================

3.1 Handshake
-------------

Both streams use valid and ready. A beat is transferred at each rising edge
of ``clk`` at which both are high. The block places no other rule on its
inputs, so ``hdr_in_valid`` may fall before its beat is taken. On the
write-back stream the block holds ``hdr_out_valid``, ``hdr_out_data`` and
``hdr_out_last`` stable from the cycle in which valid rises until the beat is
taken. The only exception is the core reset (section 6.1). The ready of
either stream may be low in any cycle, also inside a frame, and beats of a
frame may have gaps between them.

3.2 Beats and bytes
-------------------

A header has 128 bytes and is carried in four beats. Beat b (0 to 3) carries
header bytes 32b to 32b+31, with the lower-numbered byte in the lower bits
(byte 32b in ``data[7:0]``). The block stores a header as eight chunks of 16
bytes. Chunk c holds bytes 16c to 16c+15, and beat b carries chunk 2b in
``data[127:0]`` and chunk 2b+1 in ``data[255:128]``. The following table gives
the fields that the block interprets.

=============== ================= ================ ==================================================
Field           Header bytes      Chunk 7 bits     Meaning
=============== ================= ================ ==================================================
Descriptor      112 to 127        127:0            Chunk 7, returned by FETCH
Bucket          112 to 113        9:0              Flow bucket of the header
Ticket          127               127:120          Written by the block, left zero by the parser
=============== ================= ================ ==================================================

Byte 127 is beat 3 ``data[255:248]``. The block replaces it with the ticket
drawn for the header, whatever the parser sent there. All other bytes are
stored as received.

3.3 Ingress frames
------------------

A well-formed frame has four beats, and ``hdr_in_last`` is set on beat 3 and
on no other beat. When beat 3 is taken, the header is stored in the next slot
of the ring (slot 0 after the core reset), and a ticket is drawn for its
bucket. Tickets of a bucket count
up from 0 by one per header, modulo 256.

The block takes a frame only when a slot is free. It holds ``hdr_in_ready``
low at the start of a frame while all 256 slots are occupied, and at any beat
during the core reset and the init sweep (section 6.1). CONTROL bit 0 pauses
the ingress at once: ``hdr_in_ready`` is low from the second cycle after the
write takes effect, inside a frame too, and the frame resumes when the bit is
cleared.

A malformed frame is discarded and counted once in FRAMES_DROPPED. It takes
no slot and draws no ticket. The block accepts the beats of a discarded frame
at the normal rate. Two cases are possible:

* ``hdr_in_last`` on beat 0, 1 or 2 ends the frame at that beat, and the next
  beat is beat 0 of a new frame.
* Beat 3 without ``hdr_in_last`` starts a discard that runs up to and including
  the next beat with ``hdr_in_last`` set. The next beat is beat 0 of a new
  frame. STATUS bit 13 is set during the discard.

3.4 Write-back frames
---------------------

Headers are written back in the order in which they were stored. A header is
sent when its thread has marked it done and all earlier headers have been
sent. The frame has the format of section 3.2 with ``hdr_out_last`` on beat 3.
It carries the stored header with the ticket in byte 127 and with each WRITE
that is ordered before its DONE (section 7). The slot is freed when the last
of its chunks has been read for write-back. CONTROL bit 1 holds
``hdr_out_valid`` low from the next frame boundary on. A header that is done
may in addition wait for the write-back hold of section 3.5.

3.5 Write-back hold
-------------------

The write-back keeps a backlog of stored headers, so that each thread has a
fixed time, set by the ingress rate, from the store of its header to the
header's turn. Without the backlog a header's turn would follow the DONE of
the header before it, and a thread that is slow to send DONE would cost the
stream cycles that it can never make up.

The hold is set by the WRITEBACK_HOLD register (section 5.2), with the fields
HOLD_DEPTH (D) and HOLD_IDLE (H). The release unit starts the write-back of a
header only in a cycle in which the hold is open. The hold is open in cycle t
if any of the following held in cycle t-1:

- D is 0.
- The ring occupancy of STATUS bits 12:4 was above D.
- No header had been taken on ``hdr_in`` in the H cycles from t - H - 2 to
  t - 3. A header counts as taken in the cycle in which beat 3 of a
  well-formed frame is taken. Discarded frames do not count.

The other conditions of section 3.4 are unchanged, and a frame that has
started is never held. A header taken in cycle a counts in the ring
occupancy from cycle a + 5 on, or up to four cycles later while the
write-back reads the bank pairs that its beats write (section 3.7), and
until two cycles after its slot is freed. A header therefore
starts when about D headers are counted behind it. The write-back's
first beat follows its start by five cycles. With a full ring (256)
the hold is open from the next cycle on, because D is at most 255. The reset values are
D = 40 and H = 32 (HLB Specification, section 6.5).

At the full rate each header starts about 4D + 6 cycles after its beat 3 was
taken on ``hdr_in``, so that its beat 0 is taken on ``hdr_out`` about 4D + 11
cycles after its beat 3 (171 cycles at the reset values), and the ring
occupancy reads D + 1 or D + 2. At the end of
traffic, with a the cycle in which the last header is taken, the hold opens in
cycle a + H + 3 and beat 0 of the first held header is on ``hdr_out`` in
cycle a + H + 8 or later, if the header is done and the stream is not
stopped. The held headers then follow at one frame every four cycles, so the
backlog of at most D headers is written back by cycle a + H + 8 + 4D.

The following table gives the outcome of the hold in each case that can meet
it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Steady traffic at the full rate
     - Each header starts about 4D + 6 cycles after it is taken. The stream
       keeps one header every four cycles while every thread sends its DONE
       within that time.
   * - End of traffic
     - The hold opens H + 3 cycles after the last header is taken, and the
       backlog follows back to back, as given above.
   * - Any traffic
     - Beat 0 of a header is on ``hdr_out`` within D x H + 8 cycles for H of
       4 or more, and within (D - 1) x H + 12 cycles for H of 1 to 3, after
       the later of the cycle in which its slot is marked done and the cycle
       in which beat 3 of the header before it is taken on ``hdr_out``. This
       holds while the stream is not stopped and WRITEBACK_HOLD is not
       written, and section 3.7 derives it. A DONE accepted while no earlier request of
       its port waits marks the slot four cycles later.
   * - Write-back paused (CONTROL bit 1) in mid-backlog
     - The pause and the hold act independently. The backlog grows during
       the pause, and once the pause ends the frames follow back to back.
   * - Ingress paused (CONTROL bit 0) in mid-backlog
     - No header is taken, so the hold opens after H + 3 cycles and the
       backlog is written back. When the ingress resumes, the hold closes
       again and the stream waits until the occupancy exceeds D.
   * - Ring full
     - The hold is open. The ring-full figures are unchanged for D up to
       128. With larger D the write-back with a full ring may wait for each
       freed slot to be stored again, and at D = 255 the rate with a full
       ring is given in HLB Specification, section 6.5.
   * - Core reset in mid-backlog
     - The ring, the done marks and the hold are cleared, WRITEBACK_HOLD
       returns to its reset value, and a write-back frame in progress is
       abandoned (section 6.1). No header remains.
   * - Register reset in mid-backlog
     - WRITEBACK_HOLD, the ring and the hold are unchanged, and the stream
       continues.
   * - Both resets in mid-backlog
     - As the core reset.
   * - WRITEBACK_HOLD written in mid-stream
     - Every start decision from the second ``clk`` cycle after the write
       takes effect, and so every start after ``reg_ack``, uses the new
       value. A lower D opens the hold for headers that now meet it. A
       higher D closes it until the occupancy exceeds the new D. A frame in
       progress is not interrupted. A backlog already built is not written
       back faster than one header per four cycles, so at the full rate it
       remains after D is lowered or set to 0.
   * - D = 0 or H = 0
     - The hold is always open, and from an empty ring the write-back
       behaves as in release 1.0 of the block. H of 1 to 3 opens the hold
       in some cycles between headers at the full rate, and H = 4 opens it
       at any gap of one cycle in the ingress. H must be at least 5 for the
       hold to stay closed through such a gap.

3.6 Write-back held status
--------------------------

STATUS bit 14 shows when the write-back hold keeps a finished header back, so
that software can see the backlog and tune WRITEBACK_HOLD. The bit is 1 in
cycle t exactly when all of the following hold in cycle t:

- The slot of the oldest stored header whose write-back has not started is
  marked done (section 4.2).
- No write-back frame is being read. A frame is being read from the cycle
  after its start until the cycle in which its last beat is read.
- The hold of section 3.5 is closed in cycle t.

The release unit reads a frame's four beats one per cycle, each beat being
two chunks (section 3.2), the first in the cycle of the start. A beat is read
only in a cycle in which fewer than five beats read before it are still to
be taken on ``hdr_out``, or one of them is taken in that cycle. At the full
rate a frame started in cycle s is therefore read in cycles s to s + 3. While ``hdr_out`` is stopped by
``hdr_out_ready`` or by CONTROL bit 1, up to five beats are read ahead, so
that a frame can stay in the state of being read until the output moves.

The bit looks neither at CONTROL bit 1 nor at ``hdr_out_ready``. In a cycle
in which the bit is 1, the header would start but for the hold, unless five
beats already wait for ``hdr_out``. A read whose value is taken at the
``clk`` edge that ends cycle t + 1 returns the bit of cycle t, together with
the other STATUS fields of cycle t, and section 3.7 bounds that edge. The hold of cycle t uses the occupancy of
cycle t - 1, so a read can show an occupancy above D with the bit still 1.
The bit is in the ``clk`` domain and is cleared by the core reset.

The following table gives the bit in each case of section 3.5. Where a row
gives 1, the other conditions of the definition hold as well.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - STATUS bit 14
   * - Backlog building at the reset values
     - From an empty ring the bit rises once the first header is marked done
       and stays 1 until the hold opens, in the cycle after the occupancy
       first exceeds D. It then falls, and it stays 0 while the full rate
       lasts.
   * - Steady traffic at the full rate
     - 0 in every cycle, because the occupancy stays above D and the hold
       stays open. The backlog is seen in bits 12:4.
   * - End of traffic
     - 1 from the cycle after the last frame read before the end, while the
       next header is marked done, until the hold opens H + 3 cycles after
       the last header is taken. It is then 0 while the backlog is written
       back, and stays 0 once the ring is empty.
   * - Any traffic
     - The bit is 1 only while the hold is closed, and the hold opens within
       the bound of section 3.5 less the five cycles from start to beat 0,
       counted from the first cycle of the 1s. A run of 1s therefore lasts
       at most D x H + 3 cycles for H of 4 or more, and (D - 1) x H + 7
       cycles for H of 1 to 3, with WRITEBACK_HOLD unchanged, whether or
       not the stream is stopped.
   * - Write-back paused (CONTROL bit 1)
     - The bit does not look at the pause. It is 1 while the hold is closed,
       the next header is marked done and no frame is being read, and 0
       while the hold is open, so it stays 0 while only the pause holds the
       stream. A frame that the pause stops part-way is being read, and the
       bit is then 0.
   * - Ingress paused (CONTROL bit 0)
     - The hold opens H + 3 cycles after the last header taken, and the bit
       falls then. When the ingress resumes, the hold closes three cycles
       after the first header taken if the occupancy is at most D, and the
       bit is 1 again once the next header is marked done and no frame is
       being read.
   * - Ring full
     - 0 from the cycle after the occupancy reaches 256, because the hold is
       open. With D = 255 the bit can be 1 in the cycle in which the
       occupancy reaches 256, and a read can then show bits 1 and 14
       together.
   * - A frame being read
     - 0, whatever the hold.
   * - Core reset, alone or with the register reset
     - 0 within three ``clk`` cycles after a ``clk`` edge at which ``rst_n``
       is low (section 6.1), during the reset, and after it until the first header stored after the reset
       is marked done. A ``reg_ack`` within four ``reg_clk`` cycles after the
       reset's start belongs to an access completed before it (section 6.1)
       and can carry the bit from before the reset. A read whose value is
       taken after the reset and before that first header is marked done
       returns 0, the first read after the reset ends among them.
   * - Register reset alone
     - Not affected. The bit keeps following its definition, because the
       core domain keeps running.
   * - WRITEBACK_HOLD written in mid-stream
     - The bit follows the hold, which uses the new value from the second
       ``clk`` cycle after the write takes effect (section 3.5).
   * - D = 0 or H = 0
     - 0, because the hold is always open. With H of 1 to 4 the bit can be 1
       in cycles in which the hold is closed. At the full rate those cycles
       fall within frame reads, so the bit stays 0 there.

3.7 Timing bounds
-----------------

The ports show when a header is taken, when a request is accepted or
answered and when a write-back beat is taken. They do not show the cycles
inside the block on which STATUS and the write-back hold depend, that is,
when a header is counted in the ring occupancy, when a slot is marked done
and when a register read takes its value. The following table bounds those
cycles from the ports. Cycle a is the accepting cycle of beat 3 of the
header or of the request, and the other symbols are defined below the
table.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event
     - Earliest
     - Latest
   * - Header counted in the ring occupancy
     - a + 5
     - a + 9
   * - Slot of a DONE marked done
     - a + 4
     - p + 3
   * - READ or FETCH answered in cycle r leaves the head of its port
     - r - 4
     - r - 4
   * - READ or WRITE leaves the head, at the head from cycle h
     - h
     - h + 15
   * - UNLOCK leaves the head, at the head from cycle h
     - h
     - h + 7
   * - LOCK leaves the head, its thread granted next in cycle g
     - h
     - g - 3
   * - DONE or op code 6 or 7 leaves the head, at the head from cycle h
     - h
     - h
   * - Register read takes its value at the edge that ends cycle t + 1
     - t = s + 1
     - t = n - 2

A request reaches the head of its port in the cycle after it is accepted,
or in the cycle after the request before it leaves the head, whichever is
later. A request leaves the head when its bank or unit grants it (section
4.1). A FETCH that finds a header takes it when the dispatcher grants it, and
leaves the head when the bank of chunk 7 grants its read (section 4.2).
Cycle p is the cycle in which the DONE is at the head. Cycle s is the
``clk`` cycle that ends at the first ``clk`` edge after the ``reg_clk`` edge
at which ``reg_req`` is first sampled high, and cycle n the ``clk`` cycle
that ends at the first ``clk`` edge after the instant two ``reg_clk``
periods before the edge at which ``reg_ack`` rises.

A register read whose value is taken at the ``clk`` edge that ends cycle
t + 1 returns STATUS of cycle t (section 3.6) and the counters of cycle
t + 1. A counter shows beat 3 taken on either stream, and the beat that
makes an ingress frame malformed, from cycle a + 3, where a is the cycle in
which that beat is taken. It shows op code 6 or 7 from cycle q + 3, and a
dropped DONE, LOCK or UNLOCK from cycle q + 4, where q is the cycle in which
the request leaves the head.

The bounds follow from the pipelines of HLB Specification, sections 2, 6
and 7.

- Count. Beat 3 passes the input, ticket and bank write stages of the
  dispatcher, so its bank write is granted in cycle a + 3 at the earliest,
  and the occupancy register counts the header from cycle a + 5. The
  write-back outranks the dispatcher at the banks and reads the pairs of a
  frame in order, so it reads a bank pair at most once in four cycles, and a
  beat of the dispatcher waits at most one cycle for its pair. The
  dispatcher holds at most four beats, beat 3 and three ahead of it, so the
  count is at most four cycles late. While the write-back reads no bank
  pair, the count is exactly a + 5.
- Mark. A DONE at the head is checked against retire and dispatch,
  registered and written into the done marks on the next three edges, so
  its slot is marked from cycle p + 3. With no earlier request of the port
  waiting, p is a + 1, and the slot is marked from cycle a + 4 exactly.
- Head. A READ or FETCH is answered four cycles after it leaves the head,
  whatever it waited (section 4.4). The write-back and the dispatcher each
  take a bank pair at most once in four cycles, because both pass the pairs
  of a frame in order, so the two streams take a bank in at most 8 of any 15
  cycles. In every other cycle the bank grants a port, and the round robin
  lets each of the other seven ports in at most once before a waiting
  request, which is therefore granted by cycle h + 15. A malformed frame
  breaks the order of the dispatcher's beats, so this bound does not hold
  when a beat of a malformed frame is taken within 16 cycles of cycle h. The
  lock unit takes UNLOCK before LOCK and each kind in round-robin order
  (section 7), so an UNLOCK is taken by cycle h + 7. A LOCK can wait behind
  UNLOCKs of every port, and only the grant of its thread, three cycles or
  more after the LOCK is taken, bounds it. A FETCH that finds a header
  waits for the dispatcher, which has no bound (section 4.2), until it is
  answered.
- Register read. The request level set at the ``reg_clk`` edge that samples
  ``reg_req`` crosses into ``clk`` through two flops, and the core side takes
  the value on the next edge, the third ``clk`` edge after the ``reg_clk``
  edge, or later. The acknowledge level rises on that edge and crosses into
  ``reg_clk`` through two flops before ``reg_ack`` rises on the next
  ``reg_clk`` edge, so the value's edge lies more than two ``reg_clk``
  periods before the edge of ``reg_ack``.
- Any traffic. Let X be a header that is marked done, with beat 3 of the
  header before it taken on ``hdr_out``, both by cycle R. From cycle R on,
  X is the oldest header that has not started and no frame is being read,
  so X starts in
  the first cycle from R in which the hold is open. Until then nothing
  leaves the ring, and the hold stays closed in cycle t only if a header was
  taken in cycles t - H - 2 to t - 3 and at most D headers, X among them,
  were counted in cycle t - 1. Headers must therefore be taken at most H
  cycles apart, and the hold opens in the cycle after the D-th header taken
  after X is counted, at most ten cycles after that header is taken. X is
  marked at least seven cycles after it is taken, because FETCH can hand it
  out from cycle a + 4 and the mark follows the DONE at the head by three
  cycles. If the last header taken by cycle R - 3 is X itself, which needs
  H of 5 or more, the D-th header after it is taken by R - 7 + D x H and the
  hold opens by R + D x H + 3. Otherwise the last header taken by R - 3 is
  the first of the D, the D-th is taken by R - 3 + (D - 1) x H, and the hold
  opens by R + (D - 1) x H + 7. Beat 0 follows the start by five cycles.
  With D = 0 or H = 0 the hold is always open and beat 0 follows R by five
  cycles.

The earliest cycles of the count and the mark are exact, and so is the
latest cycle of an answered READ or FETCH. The other latest cycles are worst
cases, which a given traffic may not reach. The register read takes its
value at cycle s + 1 while the core side is idle, and its latest cycle is
conservative by up to one ``reg_clk`` period, because the ``reg_clk`` edges
fall at any phase of ``clk``.

4 Core port operations
======================

4.1 Requests
------------

A port takes at most one request per cycle. Requests of one port are served in
acceptance order. A request is passed on to its bank or unit only after every
earlier request of the same port has been granted by the bank or unit that
serves it. The response and grant channels cannot be stalled. A response and a
grant may be valid in the same cycle on one port. Fields that an operation
does not use are ignored. A port takes a request only at an accepting edge,
so ``coreN_req_valid`` may fall, and the request fields may change, before
the request is taken.

A slot is handed out by FETCH. It stays handed out until it is retired, when
its last chunk is read for write-back, at least four cycles before beat 3 of
its frame is on ``hdr_out``.

4.2 Operations
--------------

The following table gives each operation with its code, the fields used and
its result.

=========== ====== ======================== ============================================================
Operation   Code   Fields used              Result
=========== ====== ======================== ============================================================
READ        0      thread, slot, chunk      Response with the chunk
WRITE       1      thread, slot, chunk,     None, the chunk is replaced
                   data
FETCH       2      thread                   Response with the next header in arrival order, or empty
LOCK        3      thread, bucket, ticket   Grant once now-serving of the bucket equals the ticket
UNLOCK      4      thread, bucket, ticket   None, now-serving advances if the thread holds the lock
DONE        5      thread, slot             None, the slot may be written back
(none)      6, 7   none                     None, counted in OP_DROPPED
=========== ====== ======================== ============================================================

READ returns the chunk as stored, chunk 7 with the ticket in byte 127.

WRITE is posted and replaces the whole chunk.

FETCH hands out the oldest stored header that has not been handed out. A
header becomes visible to FETCH only after its chunk 7, ticket included, has
been written to its bank. A FETCH at the head from the cycle in which the
header is counted in the ring occupancy (section 3.7, a + 5 to a + 9 for
beat 3 taken in cycle a) finds it, unless FETCHes of other ports take it
first. A FETCH takes its header
when the dispatcher grants it and then reads chunk 7 at its bank, so FETCHes
of several ports can be answered in another order than the one in which
they took their headers. FETCH carries no limit on its latency.

The lock unit keeps one waiter entry for each port and thread (64 entries).
An entry is free, waiting or holding, and a waiting or holding entry records
the bucket and ticket of its LOCK. Both LOCK and UNLOCK select the entry by
the port and the thread field, so the thread field of both is checked.

LOCK is taken only when the entry of its thread is free. It is granted at
once if the now-serving counter of the bucket equals the ticket, and the entry
becomes holding. Otherwise the entry waits until an UNLOCK of the bucket
advances now-serving to the ticket, and the thread is then granted and
becomes the holder. The table never fills, so a LOCK is never refused. A LOCK
from a thread that waits or holds is dropped and counted in LOCK_DROPPED, and
its entry is unchanged.

UNLOCK is accepted only when the entry of its thread holds the same bucket
and ticket. The holder's ticket always equals now-serving, so an accepted
UNLOCK sets now-serving to the ticket plus one, modulo 256, frees the entry
and grants the thread that waits for that ticket of the bucket, if any. Any
other UNLOCK is dropped and counted in UNLOCK_DROPPED, and now-serving and
the waiter table are unchanged. This holds also when the ticket equals
now-serving.

DONE is held at the port until every WRITE that the port accepted before it
has been granted by its bank. It is checked in the cycle after it reaches the
head, and marks the slot done if the slot is then handed out and not yet
retired. Any other DONE is dropped and counted in
DONE_DROPPED. A second DONE of a slot that is already marked and not yet
retired has no effect and is not counted.

4.3 Responses and grants
------------------------

The following table gives the response fields of READ and FETCH.

============ ================ ================= ================= ======================
Request      ``rsp_thread``   ``rsp_empty``     ``rsp_slot``      ``rsp_data``
============ ================ ================= ================= ======================
READ         As requested     0                 As requested      Chunk
FETCH        As requested     0                 Slot handed out   Descriptor (chunk 7)
FETCH        As requested     1                 0                 0
============ ================ ================= ================= ======================

Responses of a port come in the order of its READ and FETCH requests. A grant
appears on the port that issued the LOCK, with that LOCK's thread in
``grant_thread``. At most one of the eight ``coreN_grant_valid`` outputs is
high in any cycle. ``coreN_grant_retry`` is reserved and always 0.

4.4 Latency limits
------------------

The following table gives the limits that hold without contention, that is,
when no earlier request of the port is waiting and no other request meets the
one measured at its bank or at the lock unit. The limit k means that the
response or grant is visible in cycle k or earlier. Under contention the wait
for the bank or the lock unit adds to these figures. The ports share each
bank in round-robin order behind the two streams, so a request that waits at
a bank is granted before any other port is granted there twice. While every
port keeps one bank busy and the streams are idle, consecutive responses of
one port are therefore at most 64 cycles apart.

========================================================== ========= =========
Path                                                       Limit     Planned
========================================================== ========= =========
READ accepted to ``rsp_valid``                             6 cycles  5 cycles
UNLOCK accepted to the grant of the waiter it releases     5 cycles  4 cycles
LOCK accepted to its grant, when granted at once           5 cycles  4 cycles
========================================================== ========= =========

The planned counts are those of every release, the 1 GHz grade (release
2.0) included. In the grade a cycle is 1,000 ps instead of 1,176 ps, so the
READ response is visible 5,000 ps after acceptance instead of 5,880 ps. Every
other count in cycles that this document gives holds for the grade unchanged.

4.5 Lock usage rule
-------------------

Every fetched header must LOCK, receive its grant and UNLOCK exactly once
before DONE. The thread sends LOCK with the bucket and ticket of the
descriptor that FETCH returned, waits for the grant, and sends UNLOCK with
the same bucket and ticket. This
applies also to a header that needs no flow state, because its ticket was
drawn at arrival, and now-serving cannot pass a ticket that is never locked
and unlocked. A skipped ticket stops its bucket, and in-order write-back then
stops the block within 256 headers. Because the ring holds at most 256
headers, the tickets of one bucket in the ring never repeat while the rule
is kept.

The rule also requires that a thread sends no WRITE to a slot after its DONE
and waits for or holds at most one lock at a time. A thread therefore sends
the UNLOCK of one header before the LOCK of the next.

5 Register port
===============

5.1 Protocol
------------

All signals of the register port are sampled at rising edges of ``reg_clk``.
The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four stable until it sees ``reg_ack``. ``reg_ack``
is high for one cycle, and for a read ``reg_rdata`` is valid in that cycle.
The requester lowers ``reg_req`` in the cycle after ``reg_ack`` and keeps it low
for at least one cycle before the next transfer. While both domains are out
of reset, ``reg_ack`` comes within 16 ``reg_clk`` cycles after the first cycle
of ``reg_req``, back-to-back transfers included.

A read returns the register's value at one ``clk`` edge during the transfer,
which section 3.7 bounds.
A write takes effect at the ``clk`` edge at which a read would take its value
(section 3.7), before ``reg_ack``, and SCRATCH at a ``reg_clk`` edge before
``reg_ack``. Reads have no side effects, so a repeated transfer is
harmless.

5.2 Register map
----------------

Registers are 32 bits wide at word addresses. Counters wrap at 2\ :sup:`32`
and are cleared by the core reset. Writes to read-only registers and to
unused addresses are ignored, and unused addresses read 0. The following
table gives the register map.

======== ================== ====== ========== ======================================================
Address  Name               Access Reset      Content
======== ================== ====== ========== ======================================================
0x00     ID                 RO     0x484C4205 Block identifier, revision in bits 7:0
0x01     STATUS             RO     0          Bit 0 init done, bit 1 ring full (occupancy 256),
                                              bits 12:4 ring occupancy (0 to 256), bit 13
                                              ingress discarding, bit 14 write-back held
                                              (section 3.6)
0x02     CONTROL            RW     0          Bit 0 ingress pause, bit 1 write-back pause
0x03     HEADERS_IN         RO     0          Headers stored
0x04     HEADERS_OUT        RO     0          Headers written back
0x05     FRAMES_DROPPED     RO     0          Malformed frames discarded
0x06     DONE_DROPPED       RO     0          DONE requests dropped
0x07     UNLOCK_DROPPED     RO     0          UNLOCK requests dropped, thread not holding that
                                              bucket and ticket
0x08     LOCK_DROPPED       RO     0          LOCK requests dropped, thread already waiting or
                                              holding
0x09     OP_DROPPED         RO     0          Requests with op code 6 or 7
0x0A     SCRATCH            RW     0          Scratch register, ``reg_clk`` domain
0x0B     WRITEBACK_HOLD     RW     0x00002028 Bits 7:0 HOLD_DEPTH, bits 15:8 HOLD_IDLE
                                              (section 3.5)
======== ================== ====== ========== ======================================================

The revision in the ID register is 1 for release 1.0 of the block, 2 for
release 1.1, which adds WRITEBACK_HOLD, 3 for release 1.2, which adds
STATUS bit 14, 4 for release 2.0, the 1 GHz grade, which has the function
of release 1.2, and 5 for release 2.1, the grade with its power recovered,
which has the function and cycle counts of release 2.0, and for release 3.0,
release 2.1 in a smaller outline. The reset value in the table is that of
releases 2.1 and 3.0. Release 2.0 reads 0x484C4204 and release
1.2 reads 0x484C4203. STATUS, CONTROL, WRITEBACK_HOLD and
the counters sit in the ``clk`` domain and are reset by ``rst_n``. SCRATCH sits in the ``reg_clk`` domain and is reset by
``reg_rst_n``. Unused STATUS, CONTROL and WRITEBACK_HOLD bits read 0. Ring occupancy counts
the slots that hold a stored header and have not been freed. HEADERS_IN
counts when beat 3 of a well-formed frame is taken and HEADERS_OUT when beat 3
of a write-back frame is taken. Section 3.7 gives the cycle from which a
counter shows its event. DONE_DROPPED and OP_DROPPED can advance by up
to eight in one cycle. The lock unit takes one request per cycle, so
UNLOCK_DROPPED and LOCK_DROPPED together advance by at most one per cycle.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and is applied synchronously inside the
block. Within three ``clk`` cycles after a ``clk`` edge at which ``rst_n`` is
low, ``hdr_in_ready``, ``hdr_out_valid`` and all ``coreN_req_ready``,
``coreN_rsp_valid`` and ``coreN_grant_valid`` outputs are low, and they stay low
during the reset. With that edge ending cycle 0, they are low from cycle 3 on. A transfer taken before then is lost with the rest of the
core state. A write-back frame in progress is abandoned, so the receiver must
clear its partial frame on the same reset.

The core reset clears the slot ring, the done marks, the waiter table, the
lock pipeline, a partial ingress frame, the write-back hold, CONTROL,
WRITEBACK_HOLD, STATUS and the counters.
When the reset ends, an init sweep writes zero to all next-ticket and
now-serving counters in 128 cycles. ``hdr_in_ready`` and ``coreN_req_ready``
stay low until the sweep has finished, at least 130 and at most 136 ``clk``
cycles after the first ``clk`` edge at which ``rst_n`` is high. STATUS bit 0
is 0 during the sweep.

The register domain keeps its state. The core reset reaches the register
port through a synchronizer, so ``reg_ack`` can still be given up to four
``reg_clk`` cycles after the ``clk`` edge at which ``rst_n`` is first sampled
low. Such an acknowledge belongs to an access that the core completed before
its reset took effect. From then on, a register transfer in flight, or one
that starts during the core reset, gets no ``reg_ack`` until the core reset
has ended and then completes. A write to CONTROL or WRITEBACK_HOLD acknowledged
before the core reset ended may have been cleared by it. The pass-through bus is not reset
and keeps running.

6.2 Register reset
------------------

``reg_rst_n`` is asynchronous at the pin and is applied synchronously in the
``reg_clk`` domain. It clears SCRATCH and the register port. It takes effect two ``reg_clk`` cycles
after the edge at which ``reg_rst_n`` is first sampled low, and a ``reg_ack``
in those two cycles belongs to a completed access. From then on, a transfer in
flight is abandoned without ``reg_ack``, and a write may or may not have taken
effect. ``reg_req`` is ignored during the reset. If it is high in the first
cycle after the reset ends, a new transfer starts. The core domain keeps
running, and CONTROL, WRITEBACK_HOLD, the counters and the write-back
hold keep their values.

6.3 Minimum lengths
-------------------

The following table gives the minimum length of each reset. Both clocks must
run during either reset. The two resets may overlap in any way, and both
must be applied after power-up.

=============== ============== ================================================
Reset           Minimum low    Clocks
=============== ============== ================================================
``rst_n``       40 ns          ``clk`` and ``reg_clk`` running
``reg_rst_n``   40 ns          ``clk`` and ``reg_clk`` running
=============== ============== ================================================

7 Requests that meet
====================

The following table gives the outcome wherever requests can meet on one
address or resource. Where the order is free, the testbench must accept
each listed outcome. "Two ports in one cycle" means two requests that reach
the bank or lock unit in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - READ and READ of one chunk, two ports in one cycle
     - Both responses carry the stored chunk. The order at the bank is free.
   * - READ and WRITE of one chunk, two ports in one cycle
     - The order is free. The READ returns either the whole old or the whole
       new chunk.
   * - WRITE and WRITE of one chunk, two ports in one cycle
     - The order is free. The chunk then holds one of the two values, whole.
   * - WRITE then READ of one chunk from one port
     - The READ returns the written value.
   * - WRITE then DONE of one slot from one port
     - The write-back carries the WRITE.
   * - DONE then WRITE of one slot from one port
     - Not allowed. The WRITE may miss the write-back and may change the next
       header stored in the slot.
   * - WRITE on one port and DONE of the same slot on another port
     - Ordered only if, before the DONE is accepted, the writing port has
       given a response or grant for a request it accepted after the WRITE.
       Otherwise the write-back carries the old or the new chunk, and the
       WRITE may change the next header stored in the slot.
   * - READ or WRITE of a slot that is not handed out
     - The READ returns undefined data. The WRITE is performed, and the
       header content of that slot is undefined until it is next stored.
   * - FETCH from several ports in one cycle
     - Each FETCH takes the next header in arrival order, in an order among
       the ports that is free. No header is handed out twice. A FETCH that
       finds no header left gets ``rsp_empty`` = 1. The responses can come in
       another order than the hand-out, because each FETCH then reads chunk 7
       at its bank (section 4.2).
   * - LOCK and UNLOCK of one bucket in back-to-back cycles
     - The result equals processing them one at a time in the order the lock
       unit takes them. A LOCK taken after an UNLOCK sees the advanced
       now-serving and is granted at once if its ticket matches.
   * - LOCK and UNLOCK, two ports in one cycle
     - The lock unit takes the UNLOCK first. Several LOCKs, or several
       UNLOCKs, in one cycle are taken in round-robin order, which is free.
   * - LOCK or UNLOCK of two buckets in one counter row (same bucket bits
       9:3) in back-to-back cycles
     - Each bucket's result equals processing one at a time. The counter of
       the other bucket is unchanged.
   * - LOCK from a thread that waits, or that holds a lock of any bucket
     - Dropped and counted in LOCK_DROPPED. The entry of the thread is
       unchanged, and the thread receives no second grant.
   * - Repeated LOCK, the first granted at once
     - The copy is dropped and counted in LOCK_DROPPED, because requests of a
       port are served in order and the entry holds when the copy is taken.
       The thread receives exactly one grant.
   * - UNLOCK from a thread that does not hold the bucket with that ticket
     - Dropped and counted in UNLOCK_DROPPED, also when the ticket equals
       now-serving. Now-serving and the waiters are unchanged.
   * - Repeated UNLOCK
     - The first is accepted and frees the entry. The copy is dropped and
       counted in UNLOCK_DROPPED, also after now-serving has wrapped round to
       its ticket.
   * - UNLOCK from a thread whose LOCK still waits
     - This breaks the rule of section 4.5. The order against the release
       that grants the thread is free. If the lock unit takes the UNLOCK
       before the thread has become the holder, it is dropped and counted in
       UNLOCK_DROPPED. Otherwise it is accepted as the release of the lock.
   * - LOCK with a ticket that now-serving has already passed
     - The thread waits until now-serving wraps around to the ticket. The rule
       of section 4.5 excludes this.
   * - DONE for a slot that is not handed out, or already retired
     - Dropped and counted in DONE_DROPPED.
   * - Op code 6 or 7
     - Accepted in order, no effect, no response, counted in OP_DROPPED.
   * - Malformed ingress frame
     - Discarded and counted as section 3.3 states.
   * - Register access during the core reset
     - No ``reg_ack`` until the core reset ends, then completed (section 6.1).
   * - Register access during the register reset
     - Ignored, and a transfer in flight is abandoned (section 6.2).
