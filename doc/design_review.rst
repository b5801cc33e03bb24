=================
HLB Design Review
=================

1 Findings
==========

The plan of the block was reviewed before design work by working concrete
cases through it. The first review gave findings R1 to R14, and a second
review of the plan as fixed gave R15 to R19. R20 was found by the model
checking of the lock protocol (HLB Specification, section 5). A finding is
serious when the block would lose data, deadlock or miss a target in normal
operation or after a reset, and minor when a budget or statement was wrong
without that effect.
The write-back hold of release 1.1 (HLB Specification, section 6.5) changed
the architecture, so its plan was reviewed in the same way before its RTL was
written, by a reviewer who had no part in it. That review gave R34 to R41.
The status bit of release 1.2 (HLB Interface, section 3.6) was reviewed from
HLB Interface and the change alone, by working cases through the text. That
review gave R42 to R48, which changed the text and not the RTL.
The text of the 1 GHz grade (HLB Specification, section 16, with the parts
of HLB Interface and HLB Integration Notes that it changes) was reviewed in
the same way, from the requirements and the text alone, by a reviewer who
had no part in it. The cases worked through it were budgets at 1 GHz, cycle
counts against the benches, the drop and the pins, and the review gave R49
to R64. Four cases from the review of the grade's plan, made before its
RTL, stand as G1 to G4.
The following table gives each finding, the fix now in HLB Specification and
HLB Interface or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A port posts a WRITE of chunk 7 and then DONE of the slot while bank 7
       is busy. The DONE overtakes the WRITE, and the header leaves without it.
     - Serious
     - Each port issues a request only after the previous one is granted,
       so DONE waits behind every earlier WRITE of its port. A slot is freed
       only after its last egress read.
     - Bench run test=ordering
   * - R2
     - A core reset alone leaves valid waiter entries behind closed clock
       gates, and a stale entry later grants a thread that never asked. The
       register file has the same fault on ``reg_rst_n``.
     - Serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - Bench runs test=core_reset and test=reg_reset, four-state reset
       simulation (own script)
   * - R3
     - After a core reset a stale DONE marks slot 0, the next header in slot
       0 leaves unprocessed, and retire passes dispatch.
     - Serious
     - DONE marks only a slot between retire and dispatch. Others are dropped
       and counted.
     - Bench runs test=errors and test=core_reset
   * - R4
     - A repeated UNLOCK lets two threads hold one lock. A repeated LOCK
       leaves a stale waiter that grants a wrong thread a lap later.
     - Serious
     - UNLOCK advances now-serving only when its ticket matches. One entry per
       port and thread, and a second LOCK is dropped. Both are counted.
       Superseded by R20, which checks the holder.
     - Murphi lock message model (make model), bench run test=errors
   * - R5
     - A core reset after two beats of a parser frame shifts every later
       header by two beats. A wrong ``hdr_in_last`` does the same.
     - Serious
     - The beat count is checked against ``hdr_in_last``, and malformed frames
       are discarded and counted, which realigns the stream.
     - Bench runs test=core_reset and test=errors
   * - R6
     - The pass-through was gated on a sideband bit whose meaning is not
       given, so a beat with that bit low was lost.
     - Serious
     - Both stages load all bits in each cycle.
     - Pass-through check in all bench runs
   * - R7
     - Below 64 waiter entries a full table answered LOCK with retry, which
       can delay a grant past the release-to-grant limit.
     - Serious
     - Superseded by R18: 64 entries and no retry path.
     - Bench run test=lock
   * - R8
     - UNLOCK of bucket 8 followed by an operation on bucket 9 reads counter
       row 1 on the edge that writes it, which is undefined.
     - Serious
     - The lock pipeline forwards on an equal row and merges the lane in
       flight. The macro model returns X for such a read.
     - Murphi lock pipeline model, bench run test=lock
   * - R9
     - Pass-through and both streams over the bank row need 1,056 of about
       1,072 free M6 tracks, and each pair channel had about 550 wires for 390
       tracks.
     - Serious
     - The crossbar runs as per-port buses along the bands, the streams join
       the bands, and only the pass-through crosses the row (544 tracks).
     - Global-route congestion record in runs/
   * - R10
     - Every FETCH and descriptor access hits bank 7, which then needs 5 of 4
       cycles per header.
     - Minor
     - FETCH returns the descriptor. Skewing chunks over banks was rejected
       because it breaks the fixed stream phase. The budget was revised by
       R15.
     - Bench run test=workload
   * - R11
     - The plan gave 4 cycles for both latencies while listing 5 stages, so
       the lock path had no spare cycle.
     - Minor
     - Read planned at 5 of 6 cycles. Lock at 4 of 5, with the macro sampling
       the arbiter output and the grant register at the port.
     - Latency assertions in all bench runs, and the bench figures
       read_latency_cycles and release_latency_cycles held as sign-off goals
   * - R12
     - A FETCH right after a header's last beat reads chunk 7 before the
       ticket is written, so the thread locks with a stale ticket.
     - Minor
     - A slot becomes visible to FETCH only after its chunk 7 is written.
     - Bench run test=ordering
   * - R13
     - Pass-through stage 2 to ``pt_out`` leaves 501 ps, which looked too
       little once clock insertion delay is counted.
     - Minor
     - None needed, because port budgets count from the mean clock arrival at
       the registers. The port-register skew limit is stated instead.
     - Signoff check clocks
   * - R14
     - Ticket insertion changes header byte 127 of each header on
       write-back.
     - Minor
     - Kept, because byte 127 is the ticket field and the parser leaves it
       zero. A 256 x 8 ticket FIFO (2,048 flops) was rejected. Stated in HLB
       Integration Notes.
     - Byte 127 check of the write-back in all bench runs
   * - R15
     - Streams take 2 of 4 bank cycles per header and two core accesses per
       bank per header take the other 2, a 100% load that no arbiter
       sustains.
     - Serious
     - Supported core traffic is one access per bank per header, a 75% load.
       Two accesses per bank are measured for the record only.
     - Bench runs test=workload and test=heavy
   * - R16
     - With the ring full, ingress starts each frame in the cycle in which
       egress starts the next header. Under ingress priority egress loses a
       cycle on each header, and both streams fall to one header in 5
       cycles.
     - Serious
     - Egress has priority over ingress at the banks, then the ports in
       round-robin order.
     - Bench run test=ring_full
   * - R17
     - A thread skips LOCK and UNLOCK for a header without flow state. Its
       ticket is never served, its bucket stops, and in-order write-back
       stops the block.
     - Serious
     - Every fetched header must LOCK, get its grant and UNLOCK exactly once
       before DONE. The testbench's core model keeps and checks the rule.
     - Lock usage check in all bench runs, bench run test=workload
   * - R18
     - Below 64 entries a thread answered with retry is not in the table when
       its turn comes, so its grant waits for its reissue, and the retry path
       adds states that nothing else uses.
     - Serious
     - 64 entries indexed by port and thread, which never fill, and no retry
       path. ``coreN_grant_retry`` is reserved and always 0.
     - Bench run test=lock, Murphi lock pipeline model
   * - R19
     - A core reset inside a write-back frame leaves the receiver counting
       beats of an abandoned header, so it joins the next header to it and
       stays misaligned.
     - Serious
     - ``rst_n`` abandons the partial frame, and the receiver clears its beat
       count and partial data on the same reset (HLB Integration Notes,
       section 3).
     - Bench run test=core_reset
   * - R20
     - A thread repeats a LOCK that is granted at once. The copy is granted
       again, and the thread takes that grant for its next LOCK. A repeated
       UNLOCK waits while now-serving wraps round to its ticket and is then
       accepted, so the bucket's lock is released twice.
     - Serious
     - Each waiter entry is free, waiting or holding. A LOCK is taken only on
       a free entry, and an UNLOCK is accepted only when its entry holds the
       same bucket and ticket. Both are dropped and counted otherwise.
     - Murphi lock message model (make model), bench run test=errors

2 Findings at release
=====================

A review of the signed-off block ahead of its release gave findings R21 to
R33. They concern margins, tests, records and the hand-off views, and none
changed the RTL. The following table gives each finding in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R21
     - Hold closes with 2.9 ps at FF. The worst paths enter at ports, where
       the minimum input delay counts from the mean clock arrival and the
       capturing register is clocked later than that mean.
     - Minor
     - The last hold repair ran on the estimates of a global route that the
       flow then replaced in full, and detailed routing followed the new
       one. Hold is now repaired again on the route that is kept, and the
       design is routed globally once more.
     - Sign-off run r04 (slack at FF)
   * - R22
     - The ECO stage has never repaired a real miss, so a fault in it would
       be found only when an ECO is needed.
     - Minor
     - ``ECO_HOLD_TARGET`` makes every end under a given hold slack a miss
       that the stage repairs, and the stage stops on an unrouted net, a
       router violation or a miss left after repair. It was run once on a
       copy of the final database with a target above the present slack.
     - ECO trials on a copy of the final database (run record r04). The
       first left 147 ends under its target in the sign-off's reading,
       because the stage timed on the router's own extraction. The stage
       now extracts with the sign-off's extractor, and the second trial
       left 3 ends, 0.04 ps under the target.
   * - R23
     - The block has no spare cells, so a late logic fix needs a new
       placement.
     - Minor
     - 68 clusters of twelve spare cells on a grid over the bands and
       strips, inputs tied low, spare flops on no chain (HLB Specification,
       section 11.6).
     - Plan check ``scan_chains``, sign-off run r04 (logic and timing)
   * - R24
     - No test lets a counter pass 2\ :sup:`32`, so a saturating or
       short counter would go unseen.
     - Minor
     - A second testbench presets every counter near the top and reads it
       across the wrap.
     - ``make bench-wrap`` in CI and ``make signoff``
   * - R25
     - No test sends WRITE and DONE of one slot from different ports, the
       one case of HLB Interface, section 7, whose outcome depends on a
       response at the writing port.
     - Minor
     - Ordered and unordered rounds with the DONE on another port.
     - Bench run test=ordering
   * - R26
     - No test sends a LOCK whose ticket now-serving has already passed.
     - Minor
     - The thread's grant is checked to come only when now-serving wraps
       round to its ticket, after 256 releases.
     - Bench run test=lock
   * - R27
     - The workload's write-back figure exceeds 4.0 on 10 of 32 seeds,
       with 4.020 at worst.
     - Minor
     - No cycle of a bank, the lock unit or a stream was lost while a
       request waited. Each lost cycle is a header whose DONE came after its
       turn. HLB Specification, section 6.4, states the condition under
       which the rate is met.
     - Workload and ring-full runs on seeds 1 to 32 (HLB Specification,
       section 6.4). The workload test fails on the ten seeds of that
       table and stands as a listed miss.
   * - R28
     - A mutant that keeps bank 7's round-robin priority on the port
       granted last survives, because no test checks the grant order.
     - Minor
     - A check of the turns at a saturated bank from the response order,
       and a checker bound into every bank in the simulator runs.
     - Mutants check of run r04, ``make bench``
   * - R29
     - The flow's fan-out limit of 24, which builds the ``scan_en`` tree, is
       stated nowhere.
     - Minor
     - Stated with its reason in HLB Specification, section 9.2.
     - None needed
   * - R30
     - The r03 record says that hold through XNOR2xp5 and XOR2xp5 is not
       timed at FF.
     - Minor
     - The claim was wrong. Only an extra unconditional group of the FF file
       is passed by in the flow's multi-corner session, and the conditional
       arcs are timed. The record is corrected, and no cell is kept out.
     - Sign-off timing at FF (arc list), ``report_dcalc`` in the flow
   * - R31
     - The hand-off constraints source the sign-off tool's SDC helper, which
       an integrator does not have.
     - Serious
     - Self-contained constraints for each mode and corner, with the port
       delays resolved to numbers and every exception's reason.
     - Flat timing on the hand-off views in the release run record
   * - R32
     - The abstract lists implant layers among its obstructions and none on
       M8, where the block has its mesh.
     - Serious
     - The abstract obstructs M1 to M8 and V1 to V8 over the outline and
       keeps the M9 supply pins.
     - LEF reading in the release run record, sign-off ``rebuilt``
   * - R33
     - The Liberty models cannot express the maximum-delay bounds of the
       reset and ``scan_en`` paths that ignore clock latency, and read them
       up to 290 ps optimistic.
     - Minor
     - None in the models. HLB Integration Notes, section 8, says to time
       those paths flat.
     - Liberty reading in the release run record
   * - R34
     - HOLD_DEPTH = 255 with the ingress saturated and the ring full. A
       header may start only while the ring reads full, so each freed slot
       must be stored again and counted before the next start, and the
       stream slows below one header per four cycles.
     - Minor
     - HLB Interface, section 3.5, keeps the ring-full figures for D up to
       128 and gives the figure at 255 only as recorded behaviour. No logic
       limits the field, because the reset value and the supported range lie
       far below.
     - Bench run test=hold_full (figure at 128 and at 255)
   * - R35
     - End of traffic with 39 headers held. The plan said every done header
       is written back within HOLD_IDLE + 2 cycles plus one frame, which
       holds for the first held header only, and did not say from which
       cycle "taken" counts.
     - Minor
     - The hold opens in cycle a + H + 3 after the last header taken in
       cycle a, beat 0 follows five cycles after that, and the backlog of at
       most D headers is written back by a + H + 8 + 4D.
     - Bench run test=hold_end
   * - R36
     - HOLD_DEPTH written to 0 in mid-stream at the full rate. The backlog
       already built remains, because the write-back cannot run faster than
       the ingress, so the block does not return to the release 1.0 timing.
     - Minor
     - HLB Interface, section 3.5, says that D = 0 gives the release 1.0
       behaviour from an empty ring and that a built backlog remains at the
       full rate.
     - Bench run test=hold_register
   * - R37
     - A register write of WRITEBACK_HOLD in mid-stream. "Within a few
       cycles" gives no cycle from which the new value is used, and an
       access to the register around each reset was not specified.
     - Minor
     - Every start decision from the second ``clk`` cycle after the write
       takes effect, and so after ``reg_ack``, uses the new value. The
       register behaves as CONTROL in each reset.
     - Bench runs test=hold_register and test=hold_resets
   * - R38
     - The workload figure taken over the whole run. The first header waits
       for the backlog and the last ones for the idle time, about 4.009
       cycles per header on every seed.
     - Minor
     - The figures are taken over headers 2,000 to 2,800 of the run (HLB
       Specification, section 6.4), and every seed from 1 to 32 must give
       4.0 or less in and out, in the workload and in the ring-full run.
     - Bench run test=seeds, sign-off goals of the ECO
   * - R39
     - The plan's costs. Occupancy reads 40 to 41 and not 41 to 42, store
       to start is 158 cycles and not 160, and the logic is about 90 gates
       and not 60.
     - Minor
     - Costs restated from the bench's measurement in HLB Specification,
       section 6.5: D + 1 or D + 2 headers, 4D + 6 cycles from beat 3 taken
       to beat 0 out, and 133 cells placed by the ECO before repair.
     - Bench run test=hold_end, ECO run r06
   * - R40
     - The plan quoted the latency limits as 5 and 4 cycles.
     - Minor
     - The limits are 6 and 5 cycles, and 5 and 4 are the measured values,
       which the ECO keeps as goals.
     - Sign-off goals of the ECO
   * - R41
     - HOLD_IDLE of 1 to 4 at the full rate. The hold opens in some cycles
       between headers, so it neither acts nor gives the release 1.0
       behaviour.
     - Minor
     - HLB Interface, section 3.5, requires H of at least 5 for a one-cycle
       gap in the ingress to leave the hold closed.
     - Bench run test=hold_register (recorded)

   * - R42
     - A long ``hdr_out_ready`` stall, or the write-back pause, with D raised
       to 255. Whether frames start and their chunks are read while the
       output is stopped was not stated, so one reading gives bit 14 = 1 and
       another 0. "The header would start but for the hold" is false then.
     - Minor
     - Section 3.6 gives the chunk reads (one per cycle from the start, at
       most five ahead of ``hdr_out``) and the exception of five waiting
       chunks.
     - Bench run test=hold_status: ``hdr_out_ready`` low with beats read
       ahead, and the pause with the hold closed
   * - R43
     - D = 255 and a full ring. The hold uses the occupancy of the cycle
       before, so a read can show occupancy 256, ring full and bit 14 = 1
       together, against the row "Ring full: 0".
     - Minor
     - The row now gives 0 from the cycle after the occupancy reaches 256,
       and 1 possible in that cycle at D = 255. The one-cycle lag between
       the occupancy field and the hold is stated.
     - Bench run test=hold_status (full ring at D = H = 255 and at the reset
       values)
   * - R44
     - Steady traffic at the full rate. Section 3.5 gives an occupancy of
       D + 1 or D + 2, so the hold is open in every cycle and the row's "1
       between frames" describes no cycle.
     - Minor
     - The row gives 0 in every cycle, and the backlog row says that the
       bit stays 0 while the full rate lasts.
     - STATUS monitor in every run, test=seeds
   * - R45
     - A core reset, traffic resumed at one header every 20 cycles, and a
       first read 500 ns later. "The first read that completes after the
       reset returns 0" is false, and "0 during the reset" ignored the three
       cycles before the reset takes effect.
     - Minor
     - The row gives 0 from within three cycles of the reset until the first
       header stored after it is marked done, and says which acknowledge can
       carry the earlier value.
     - Bench run test=hold_status_resets, with a read in the first cycle
       after each reset
   * - R46
     - A DONE held behind a contended WRITE, or sent from another port.
       "Its thread has sent DONE" and "its slot is marked done" give
       different rise cycles.
     - Minor
     - The condition is the done mark of the slot (section 4.2).
     - STATUS monitor, which allows the marking delay
   * - R47
     - H = 2 with a header taken and not done, and the pause with a frame
       started. Two rows gave 1 on fewer conditions than the definition.
     - Minor
     - Each row that gives 1 now names the other conditions or refers to
       the definition.
     - Bench runs test=hold_status and test=hold_register with the STATUS
       monitor
   * - R48
     - The table lacked "any traffic", the ingress resume, and read "Register
       reset alone: unchanged" as if the bit were frozen. The WRITEBACK_HOLD
       row dropped "takes effect".
     - Minor
     - Rows added and reworded. The bound of section 3.5 less five cycles
       is stated for any traffic, and not derived further.
     - Bench run test=hold_status_resets (register reset); the bound of the
       any-traffic row is not tested
   * - R49
     - A forged ticket shared by waiters of two ports, and one release.
       HLB Specification, section 16.3, read as if each port made a pick of
       its own, so two grants could leave in one cycle, against the single
       lowest-index pick of section 4.2 and HLB Interface, section 4.3.
     - Serious
     - The text gives the one pick over all 64 entries, the lowest port
       with a match taken one-hot and passed to that port's grant register.
       The RTL already kept the single pick.
     - Bench run test=forged_ticket
   * - R50
     - Section 16.2 said that only the three worst groups change. Section
       16.5 offered as contingencies changes that were made, and kept the
       entry decode and the encoded pick in its table (cycle 3 planned at
       1,020 ps against a measured margin of 60 ps). Section 16.7 kept a
       next-head select that the clock gate replaced, and section 16.8 kept
       release 1.2's dispatcher as an option.
     - Minor
     - Sections 16.2 and 16.5 to 16.8 rebuilt on the grade's RTL, without
       the contingencies and with a row for the one-hot entry in cycle 1.
     - Placed timing of run r11
   * - R51
     - Read cycle 1 at -89 ps in run r10, less the 80 ps claimed for the
       request registers, still misses by 9 ps, against 960 ps planned. The
       gain on the head loop read 80 ps in one section and 180 ps in
       another, and the bank arbiter 165 ps and 220 ps.
     - Minor
     - One figure each. Cycle 1 is the worst path of run r11 (1,065 ps,
       closed by repair), the gain of the request registers is the 38 ps of
       the trial placements, and the bank arbiter takes 290 ps with its
       wires in both tables.
     - Placed and routed timing of run r11
   * - R52
     - The decode moved to the load side of the head, so a request pin
       reaches the request registers through it, and section 16.9 gave only
       the +10 ps of run r10.
     - Minor
     - Section 16.9 gives the path 490 ps against the 463 ps left inside.
       It is 26 ps short at placement and closed by repair.
     - Run r11, sign-off timing of ``signoff/hlb_1g.toml`` (run r12)
   * - R53
     - Lock cycle 1 fitted only with the head select at the lock unit, the
       waiter table lay in the south-west corner in run r10 and not at the
       centre of the band, and the pass-through stages were free. Nothing
       held any of these.
     - Minor
     - Section 16.2 names the only regions, the pass-through strips.
       Regions for the lock unit with the waiter table, the waiter table
       alone and the bank registers placed at -100, -278 and -218 ps and
       were dropped. The plans take the wires of the placer's positions.
     - Run r11
   * - R54
     - The ring count was given as a + 5, which holds only while the
       write-back reads no bank pair (a + 5 to a + 9), the bounds of HLB
       Interface, section 3.7, were missing, and every count was said to be
       checked to the cycle, though a STATUS read is judged within a window
       of about 8 cycles at 1 GHz.
     - Minor
     - Section 16.4 gives each count with its check (to the cycle, within
       bounds or within the read window) and its run.
     - Bench runs test=hold (hold_end, hold_register, hold_status),
       test=status_window and test=hold_any, STATUS monitor in every run
   * - R55
     - "Drop-in without a change at the top level", against a clock of
       1 ns, budgets of 502, 400 and 545 ps, a new clock tree latency,
       scan chains stitched anew and ID revision 4. Section 16.1 also kept
       the chains of release 1.2 while HLB Integration Notes said they
       differ.
     - Minor
     - Drop-in for the outline, pins, abstract and pin order only. HLB
       Integration Notes, section 14.1, lists what the chip level updates,
       and both documents give the chains as stitched anew.
     - Sign-off ``rebuilt`` check of ``signoff/hlb_1g.toml`` (runs r11 and
       r12)
   * - R56
     - Figures of trial placements (-60, -77, +60, -302, -162 and +5 ps)
       without a run, a bench said to confirm counts without a run, and
       "see run record" in place of a run.
     - Minor
     - Each figure names run r10, run r11 or the trial placements of the
       RTL patch, each bench claim names its run, and figures still to come
       name runs r11 and r12.
     - Run records r10 to r12
   * - R57
     - The count argument said that new registers are cleared, but the
       neighbours of the claim pointer must reset to 1 and 0x1FF, or the
       frames after a reset take the wrong slots.
     - Minor
     - Reset values given in HLB Specification, section 16.8, and the
       argument that the neighbours hold the pointer plus and minus one in
       every cycle in section 16.3.
     - Bench runs test=reset_slots and test=claim_return
   * - R58
     - A cycle model at D = 40 and H = 32 counts D headers behind a header
       at its start, not D - 1, so the margin of HLB Specification, section
       6.5, is about 14 headers and not 12 to 13.
     - Minor
     - HLB Interface, section 3.5, says about D, and section 6.5 gives about
       14 headers (about 56 cycles).
     - Bench run test=hold_end (start time, occupancy D + 1 or D + 2)
   * - R59
     - The any-traffic bound counted from "beat 3 of the header before it
       is taken", which names no stream. Counted on ``hdr_in`` it gives
       another bound.
     - Minor
     - Taken on ``hdr_out``, in HLB Interface, sections 3.5 and 3.7.
     - Bench run test=hold_any
   * - R60
     - Read cycle 3 gave the return register 90 ps of setup and uncertainty
       on the data and 80 ps on the select, so with arrivals of 790 and
       810 ps the select came 20 ps after the data, not about 10.
     - Minor
     - One setup of 45 ps and 35 ps of uncertainty on both paths. The
       select arrives about 110 ps after the data.
     - Run r11 (return select met at placement)
   * - R61
     - The sections that the grade's text cites gave only the 850 MHz
       values (HLB Interface, section 2.1, and HLB Specification, sections
       1.1, 7.1 to 7.3 and 8.2).
     - Minor
     - The grade's values stand beside them.
     - Sign-off timing of ``signoff/hlb_1g.toml`` on the locked limits (run
       r12)
   * - R62
     - "At most about 115 mW" is a scaling with the clock and not a bound,
       while run r10 measured 114.4 mW.
     - Minor
     - Given as an estimate of 114.4 mW from run r10 until the grade's own
       figure.
     - Sign-off power check of ``signoff/hlb_1g.toml`` (run r12)
   * - R63
     - Both latencies were held "to the counts of section 16.4", which
       reads as the limits of 6 and 5 or as the grade's 5 and 4.
     - Minor
     - The goals hold the bench figures at 5 and 4 cycles as minimum and
       maximum, beside the limits of 6 and 5.
     - Latency goals of ``signoff/hlb_1g.toml`` (runs r11 and r12)
   * - R64
     - No rule gave the bench's ``clk`` period for the grade against
       ``reg_clk``, the utilization recorded instead of held, the enable of
       the head's clock gates or the meaning of a free head, and the count
       argument covered only the registers loaded with the head and not
       changes 2, 5, 6 and 7.
     - Minor
     - HLB Specification, section 16.12, gives the bench's clocks (``clk``
       at 1 ns, ``reg_clk`` at 10 ns), section 16.10 the recorded
       utilization, section 16.7 the free head and both gates, and section
       16.3 the argument for every change.
     - Sign-off bench of ``signoff/hlb_1g.toml`` at 1 ns, plan check (run
       r11), release 1.1's bench runs to the cycle in ``make bench-grade``
   * - G1
     - The ingress skid enables from ``hdr_in_last``, the claim pointer
       from ``hdr_in_valid`` and the egress retire pointer to the bank
       request and dropped count sit on counts that HLB Interface gives
       exactly. A register there fails release 1.1's bench.
     - Serious
     - The dispatcher is restructured without a register. The skid entry
       loads from valid and ready, and the ready and the claim pointer's
       neighbours are formed a cycle ahead. The claim registers still miss
       by up to 53 ps at placement and are closed by repair. The release
       unit met unchanged (+5 ps at worst).
     - Release 1.1's bench runs (test=hold_end, test=hold_bound and the
       others) passing to the cycle in ``make bench-grade``, placed timing
       of run r11
   * - G2
     - The port head advance (head, bank or lock arbiter, grant, next head)
       is a one-cycle loop and the worst class (-89 ps). A register halves
       a port's issue rate, and skew cancels around a loop.
     - Serious
     - A clock gate in place of the load mux, so only its enable follows
       the grant, and the single global pick of the lock unit. No two-cycle
       issue, and the rate of 4.0 cycles per header is kept.
     - ``make bench-grade`` (workload, and 4.000 on the seeds), run r11
   * - G3
     - At 1 GHz the drop grows to about 13.2 mV, over the block's share of
       12.6 mV although under 3% of the supply.
     - Serious
     - With wider M6 straps and dense M5 straps over the counter macros
       the sign-off gives 11.2 mV on VSS and 9.3 mV on VDD (run r11), and
       the M9 pins are unchanged. The trials that chose the grid gave
       10.5 mV, because they took the instance power of run r10's netlist
       on trial layouts, not the final layout's own workload power.
       The measured worst lay at the counter macros and not in the bank
       row, so the bank row's straps were not widened.
     - Sign-off ``ir`` check of ``signoff/hlb_1g.toml`` (runs r11 and r12)
   * - G4
     - The grade is a drop-in only if the die's width and height, the pin
       shapes and order and the abstract are those of release 1.2.
     - Serious
     - The grade's configuration compares its built LEF and pin order with
       the committed views (``[[rebuilt]]`` of ``signoff/hlb_1g.toml``), and
       its goals hold the die's width and height.
     - Sign-off ``rebuilt`` check (runs r11 and r12)

3 Findings of the power recovery
================================

The plan of release 2.1 was reviewed before its text was written, by a
reviewer who had no part in it, from the requirements and the plan with the
sources of release 2.0. That review gave P1 to P6. The text of release 2.1
(HLB Specification, section 17) was then reviewed from the requirements and
that section alone, by another reviewer who had no part in it. The cases
worked through it were the gated macros through each reset, the init sweep,
reads and writes of one counter row, scan, the enable and hold budgets and
the planned savings against the workload's activity, and the review gave
R65 to R74. The review read the text after the RTL patch had been written,
so its findings were checked against that patch, and those that changed the
text changed no RTL. The following table gives each finding in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A gate between the tree's leaf and a macro pin makes the pin about
       15 ps later at FF, so every macro input bit loses hold, where 2,118
       hold buffers already sit. No scan order removes them.
     - Serious
     - Both clock points were built on the first placement. The gate
       clocked from the net one buffer before the leaf gave 1,483 hold
       buffers at the macro inputs after the tree, against 2,038 from the
       leaf, and is used (HLB Specification, section 17.7).
     - Hold at FF of the sign-off, hold buffers by class in run r15
   * - P2
     - The clock tree stage stops on a macro pin whose net has no register,
       which is every pin behind its own gate, and the new steps are not in
       release 1.0's stages.
     - Serious
     - The memory-pin step traces back through the gate, and every new
       step sits behind a setting that only release 2.1 sets.
     - DEF sums of releases 1.0 to 2.0 rebuilt after the change (run r15)
   * - P3
     - ID revision 5 fails every run of the release 2.0 bench on its
       register check, the workload included.
     - Serious
     - The bench patch changes the expected ID and adds runs, and leaves
       every existing stimulus as it is.
     - The bench patch's diff; the workload run ends at the same cycle with
       the same figures on both benches (run r15)
   * - P4
     - A now-serving write gate enabled by the sweep or the release match
       puts the match on a gate enable, about 70 ps short.
     - Serious
     - Every memory gate enable comes from registers. The write gate opens
       on a registered UNLOCK in stage 2 and the match stays on the write
       enable pin.
     - Enable slack at placement (HLB Specification, section 17.6) and
       sign-off setup at SS
   * - P5
     - An ICGx2 drives the 25 fF macro pin at over 100 ps slew at TT.
     - Minor
     - A BUFx6f follows each memory gate, placed at the pin.
     - Sign-off clock slew at TT (run r15)
   * - P6
     - Banks are busy 3 of 4 cycles and the now-serving read 2 of 4, so the
       memory saving is at most 12.8 mW and the cell levers must bring at
       least 5.1 mW.
     - Minor
     - Measured on the workload: banks 0.59, counter pins 0.20 to 0.40
       (run r13). The cell levers are sized from the measurement.
     - Sign-off power check by group against release 2.0 (run r15)
   * - R65
     - The cell goal needs 37.14 - 32.0 + 0.2 = 5.34 mW of cell savings,
       not 5.1. Of the 6.3 mW planned, 4.4 mW are upper bounds that count
       the flops' data-pin power and leakage, and the power behind the port
       gates (6.0 mW) includes leaf buffers that the tree lever also counts.
     - Serious
     - The need is stated as 5.34 mW and every planned saving is marked as
       an upper bound. The goals are judged only by the sign-off power
       check of the built layout, by group.
     - Sign-off power check of ``signoff/hlb_1g_lp.toml`` (run r15)
   * - R66
     - A valid bit inside a group whose gate opens only when the valid can
       be set stays set when the gate closes, for example a stage 2 valid
       that kept the now-serving write gate open.
     - Serious
     - No fault in the RTL: every valid and state bit that qualifies a
       gated group is on an ungated clock or behind a gate that opens on
       both its set and its clear (``stage2_valid``, ``match_accept``,
       ``head_valid``, the release unit's marks). The text states the rule.
     - Bench runs ``test=lp_rows`` and ``test=lp_bursts`` (idle gaps after
       single operations), run r15
   * - R67
     - The port head, flag and skid gate enables start at the input port
       ``req_valid``, not at registers as the text said, and their slack
       was given with ideal clocks.
     - Minor
     - Text corrected: these enables are timed within the core port budget
       with propagated clocks at sign-off. ``req_valid`` cannot be
       registered without a cycle.
     - Sign-off setup at SS in mode ``func``; the four-state check
   * - R68
     - 12 pins at 2.69 mW give 32.3 mW, not the 35.7 mW Liberty power, so
       "all of the Liberty power is clock-pin energy" is wrong.
     - Minor
     - Text corrected: 2.69 mW is the Liberty clock-pin energy at 1 GHz,
       and the rest of the macros' Liberty power is not gated.
     - Macro group of the sign-off power check (run r15)
   * - R69
     - The rule "power times the share of cycles no longer open" gives
       2.5 mW for the port gates, not 3.6 mW, and the skid share is 0.75 in
       one table and 0.74 in another.
     - Minor
     - The rule is P x (old - new) / old, and one share (0.75) is used.
     - Ports group of the sign-off power check (run r15)
   * - R70
     - The 91 mW total rests on the memory saving's upper bound. The power
       goal holds only if the gates save at least 48% of that bound.
     - Minor
     - Both figures are marked as upper-bound estimates, with the share of
       the bound that the goal needs.
     - Sign-off power check (run r15)
   * - R71
     - The clock point of the memory gates and its hold cost were not in
       the text.
     - Minor
     - Section 17.7 gives the point, its figures at SS and FF, and the hold
       cells at the macro inputs.
     - Hold at FF of the sign-off, hold buffers by class (run r15)
   * - R72
     - The same-row cases were listed by the operation in stage 2, while
       the read gate follows the request registers, and the list left out
       an UNLOCK with no read and a stalled dispatcher.
     - Minor
     - Replaced by one argument: each gate is open in every cycle in which
       its macro's enable is asserted, and a closed clock leaves the macro
       as an enable held low does, so every read and write of each row
       happens on the same edges as in release 2.0, in every case.
     - Bench runs ``test=lp_rows`` and ``test=lp_resets``; the workload
       run's figures equal release 2.0's (run r15)
   * - R73
     - The test enable of the gates other than the memory gates was not
       stated.
     - Minor
     - Text corrected: ``scan_en`` is the test enable of every gate.
     - Scan flush of every chain (own checks, run r15)
   * - R74
     - The power check must take release 2.1's own activity, from the same
       stimulus, or the gating saves nothing in it.
     - Minor
     - Text corrected to "the same stimulus". The sign-off power check
       simulates the release's own netlist.
     - Sign-off power check (run r15)

4 Findings of the compact derivative
====================================

The plan of release 3.0 was reviewed before any floorplan was built, by a
reviewer who had no part in it, from the requirements, the whole plan, the
specification of releases 1.0 to 2.1 and release 2.1's closure records.
That review gave C1 to C5. The text of the derivative (HLB Specification,
section 18.1 to 18.5) was then reviewed from the requirements and that
section alone, by another reviewer who had no part in it, before the
derivative's final layout was routed. The cases worked through it were the
track use against the measured demand, the strips and channels and their
cells, pin access, the lock and write data paths with derates and the tree,
the static drop at the new density, and the outline arithmetic, and the
review gave D1 to D15. The following table gives each finding in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The band model of M4 and M6 gives 129% in release 2.1's south band,
       which routes clean, because the router also uses M2 and the M6 over
       the row, so it cannot show which outline fits.
     - Serious
     - The outline is chosen from the demand and usable tracks measured per
       gcell column and layer on release 2.1's route and on each trial
       floorplan (section 18.2 and 18.3).
     - Runs r18 and r19; track use of the final layout in run r20
   * - C2
     - At 1.05 and 1.10 the end strips (6.8 to 15.2 um) cannot hold
       release 2.1's west strip (24.7 um with the next-ticket macro).
     - Serious
     - The next-ticket macro moves to the north band west of channel 0 in
       every trial, and the pass-through regions keep 12 um. At 1.25 the
       strips are 16.04 um with 12 um channels.
     - Strip track use and density in run r19; hold at FF of the sign-off
   * - C3
     - The squarer outlines do not shorten the crossbar, port and lock
       paths while the cell density rises, and release 2.1 placed at
       -109 ps.
     - Serious
     - No credit is taken. The lock and write data paths are budgeted on
       each trial and on the chosen placement (sections 18.3 and 18.5).
     - Placed timing by path class in runs r19 and r20
   * - C4
     - At 1.05 the 1,354 south pins stand 0.284 um apart per layer, under
       the main product's 0.3 um.
     - Minor
     - The outline keeps a mean pitch of 0.3 um or more per layer on every
       edge, which only the 1.25 trial does, and the plan check holds it.
     - Plan check ``pin_pitch`` (CI, ``make cp-plan``); detailed route
       without violations in run r20
   * - C5
     - The bands assume a centred row, but the row snaps to the 2.16 um
       grid.
     - Minor
     - Bands are computed from the snapped row, and the taller band goes
       north, where the measured demand is higher.
     - Floorplan log and section 18.4; run r19
   * - D1
     - The placed slacks of the chosen outline differ between the trial
       table (+11 ps lock stage, -91 ps write data) and the budget (+64
       and -79 ps), so the lock path's gain is 120 or 173 ps.
     - Serious
     - Both are right for their placements: the trial ``a125w`` at 4
       threads, the chosen layout built later with its final settings at
       8 threads. Section 18.5 now says so and gives both gains.
     - Placed timing by class in runs r19 and r20
   * - D2
     - The budget of section 18.5 leaves out OCV, the skew between the
       die's corners after the tree, and hold, and a 5% derate on 866 ps
       takes 43 ps.
     - Serious
     - The figures already carry the constraints' 5% derates. After the
       tree and repair the stages time the whole design with propagated
       clocks, and section 18.5 gives the lock path's slack there and the
       sign-off's setup and hold.
     - Setup at SS and hold at SS and FF of the stages and of the sign-off
       (run r20)
   * - D3
     - The strip rows of the demand table read as vertical use, which
       would need 125 to 157 tracks per um, against 64 per um of M3, M5
       and M7.
     - Serious
     - The table gives each region's layers and the size that its wires
       cross: the strips' 1,326 and 1,267 wires cross their 84 um height
       on M2, M4 and M6, and their vertical layers peak at 27.9% and
       17.7%.
     - Run r18
   * - D4
     - The static drop is not bounded: the cells' area shrinks by a factor
       of 1.33 around an unchanged grid, so release 2.1 must be at
       9.5 mV or less for the 12.6 mV share.
     - Serious
     - Section 18.4 bounds it from release 2.1's 8.0 mV, scaled by 1.33
       to 10.6 mV with the memory powers of the limits, and the sign-off
       measures it.
     - Sign-off ``ir_drop_mv`` (run r20)
   * - D5
     - 46% of release 2.1's core on the derivative's gives 54.8%, not
       53.8%.
     - Minor
     - Release 2.1's utilization at synthesis size is 45.2%, not 46%, and
       the text now says so. The derivative's 53.8% stands.
     - Plan check ``utilization``
   * - D6
     - The requirements fix the outline at 46% utilization, and the
       derivative reaches 53.8%.
     - Minor
     - The derivative's locked limits replace the fixed outline with an
       area and aspect, and the implementation plan expects about 54%, so
       the figure is recorded, not held to 46%. Section 18.1 says so.
     - Plan check ``utilization``
   * - D7
     - A band holding a counter macro needs 47.8 um at full use, which the
       1.05 outline's 49.9 um bands give.
     - Minor
     - The bound is restated at release 2.1's 84.5%, 51.8 um, which no
       outline in the aspect range gives (50.96 um at 1.05).
     - Run r18
   * - D8
     - 596 wires at 59 tracks per um would fill 9 and 10 um channels, yet
       the trials give 85 and 86%, and two ranges of the text do not match
       the table.
     - Minor
     - The share of channel 2 does not follow its width in the trials, so
       the text keeps 12 um because narrower channels gained nothing, and
       the ranges are corrected.
     - Run r19
   * - D9
     - The trials' 80% comes from placement and release 2.1's 84.5% from
       its clock-tree database, so they are not alike.
     - Minor
     - The chosen layout's clock-tree database was measured with the same
       script: bands at 83.2 and 82.7%, under release 2.1's 84.5%, and no
       gcell over capacity.
     - Run r20
   * - D10
     - The release unit is placed in both bands.
     - Minor
     - The placer puts the release unit's cells at the east end of both
       bands, as in release 2.1, and its pins lie on the east edge of the
       south band. The text says so.
     - Layout picture of the derivative
   * - D11
     - The write data path is called die-crossing but is 24 um long,
       while port 0's pins are at least 115 um from channel 3.
     - Minor
     - Section 18.5 names the registers and their places: the placer puts
       port 0's request registers for bank 6 beside channel 3, so the wire
       from port 0's pins lies in the port's input budget.
     - Placed timing by class (run r20); port budgets of the sign-off
   * - D12
     - The banks stand off the 2.16 um grid in x.
     - Minor
     - None. As in release 2.1 the grid holds in y, where it puts the
       banks' M4 pins on their tracks, and x snaps to the 0.054 um sites.
     - Plan check ``macros``; detailed route without violations (run r20)
   * - D13
     - Clusters on a 16.2 um grid over 20,760 um2 give about 1.9% spares.
     - Minor
     - The clusters keep clear of the macros and their pin strips, and
       the placement holds 52 clusters, 624 cells, 0.96% of its 64,945
       instances, which section 18.4 now gives.
     - Placement log (run r20)
   * - D14
     - The clock period is not stated, and the requirements give 850 MHz.
     - Minor
     - Section 18.1 keeps release 2.1's 1,000 ps period, as its limits do.
     - Sign-off setup at SS
   * - D15
     - Figures slip: 1,686 wires over 49.92 um at 48.4 per um is 69.8%,
       not 74.3%; channel 2 needs 10.1 um; the west header pins keep
       0.302 um with the 3 um gap.
     - Minor
     - The worst share and the most wires lie in different columns, which
       the text now says, 10.1 um is corrected, and the text says that the
       east header pins need the smaller gap.
     - Runs r18 and r19
