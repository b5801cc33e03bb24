======================================================
Run r08: metal-only ECO of STATUS bit 14 (release 1.2)
======================================================

Cause
=====

Software asks to see when the write-back hold keeps a finished header back,
to tune WRITEBACK_HOLD, and to tell the metal revision apart. The base
layers of release 1.1 are taken as fixed, so the change had to be made in
metal alone, on the 816 spare cells (748 gates and flops and 68 tie cells)
that release 1.0 placed for this.

Change
======

HLB Interface, section 3.6, specifies STATUS bit 14, and section 5.2 the ID
revision 3. A review of that text alone gave R42 to R48 of HLB Design
Review, which corrected seven statements of the case table and left the RTL
as it was. ``eco/metal/0003`` adds the condition to the RTL of release 1.1,
and ``eco/metal/0004`` the bench. ``make eco-metal`` mapped the change onto
nine spare gates and one spare flop by ``eco/metal/writeback_held_spares.tcl``
(HLB Specification, section 15), rewired them on the routed release 1.1
database and routed the 27 touched nets again.

Trials
======

* The first run of the stage stopped at its first edit::

      [ERROR ODB-0372] Attempt to disconnect iterm spare_15_1/A of dont_touch net spare_tie_15

  Release 1.0 marks the spare gates and their tie nets do-not-touch, so
  that repair leaves them alone. The stage now lifts the mark on the used
  spares and their tie nets for the edit and sets it again afterwards.
* The second run gave the database of this record. Its equivalence check
  against the resynthesized RTL of release 1.2 ended with exit 2::

      registers without partner (none found): golden _8158_[0], candidate spare_4_10
      Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

  The spare flop keeps its layout name, which names no register. The stage
  now writes which register each used spare flop implements, and the check's
  copy of the netlist takes that name. The check then passed, and the
  database was unchanged (its stage reran to the same files).

The stage's own timing, on OpenRCX parasitics with each mode and corner in
a session of its own, read::

    eco: func  ss setup    58.5 ps, hold    30.6 ps, 0 limit faults
    eco: func  ff setup   293.0 ps, hold     8.7 ps, 0 limit faults
    eco: shift ss setup   270.8 ps, hold    30.6 ps, 0 limit faults
    eco: shift ff setup   756.8 ps, hold     8.7 ps, 0 limit faults

No miss was left, so no spare was spent on repair.

Figures
=======

The sign-off of the metal ECO, ``signoff run signoff/hlb_metal.toml
--record``, ran on the final database at commit a468d59 with the final
bench patch, and ended::

    PASS  bench        16 of 16 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        36 of 36 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 225 s
    PASS  frozen       7 of 7 items passed, 300 s
    PASS  rtl          6 of 6 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  drc          3 of 3 items passed, 799 s
    PASS  goals        18 of 18 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hlb_metal: 30 passed; not applicable: antenna, levels, faults, record

Its frozen figures are 0 cells added, 0 moved, 0 removed, 0 resized and 27
nets rerouted. Its own mutant draw caught 30 of 30 and 20 of 20.

The following table compares the metal ECO with release 1.1 (r07).

=============================== ============ ============
Figure                          Release 1.1  Release 1.2
=============================== ============ ============
Setup, func, SS (ns)            +0.0601      +0.0595
Setup, shift, SS (ns)           +0.290       +0.271
Hold, FF (ns)                   +0.0087      +0.0087
Cells added, moved, removed     134, 0, 0    0, 0, 0
Cells resized                   0            0
Nets rerouted                   344          27
Wire length (um)                1,043,509    1,043,751
Scan flops, chain 6             830          831
Spare cells free                748          738
=============================== ============ ============

The shift-mode setup fell by 19 ps on the path from the register port's
request address to read data register 14, which now passes the new AO22
(98 ps at SS). It is a crossing from ``reg_clk`` into ``clk`` with its own
bound and keeps 271 ps.

Own checks
==========

``make checks-metal`` passed 4 of 4: no removed cell, the SLVT share, the
plan check (16 chains, 12,580 scan flops, 1 used spare flop on a chain, 67
unused spare flops on none), the scan flush of all 16 chains (chain 6 now
831 flops and inverting) and the four-state check on the RTL and the
netlist (44 control outputs known in each of 336 cycles after reset).
``make metal-equiv`` proved the netlist equal to the patched RTL.

The plan check was changed to accept a spare flop that a change uses on a
chain. It was seen to fail on a copy of the release 1.1 DEF in which one
spare flop's D pin had been moved off its tie net, so that it counts as used
but stands on no chain::

    scan_chains: FAIL 1 found: 1 of 12580 scan flops on no chain

Bench
=====

``make bench-metal`` passed 22 of 22 runs, ``make bench-wrap-metal``
passed, and ``make bench-seeds-metal`` gave 4.000 on all four figures of
every seed from 33 to 96, with its 65 STATUS reads compared and none failed.

The STATUS monitor compares every STATUS read. Bit 14 is left out of a read
where the window allows both values: 22 reads in ``test=hold``, 12 in
``test=hold_end``, 8 in ``test=hold_register`` and 2 in ``test=hold_pause``,
and none elsewhere. No read was left out whole, and none failed.

Hand-made copies of the RTL with bit 14 stuck at 0 and at 1, with the hold
or the done mark left out of it, with the sampled register held at 0, and
with ID revision 2 each failed ``test=hold_status``, ``test=hold_status_resets``
or ``test=registers``. A copy without the "no frame being read" term passed
every run: the interface gives no cycle for a frame's last chunk read that a
window of 30 to 70 cycles could resolve. It was a listed miss at the
release commit, and the bench patch after the release catches it (see
below).

Mutants
=======

Nine draws of the sign-off's mutants on the metal configuration (``--only
mutants --seed`` 1 to 9, on earlier states of the bench patch) passed their
bars, with 27 to 29 of 30 and 17 to 20 of 20 caught. One mutant in nine draws
lay in the new lines (``u_regs.sampled_writeback_held`` inverted, seed 6),
and it was caught, first by ``test=both_reset``. No draw hit the release
unit's condition, the STATUS read value or the ID constant. All other
survivors lie in release 1.0 logic: FETCH and lock round-robin state, the
register port's handshake and reset synchronizer, counter enables and
counter bits, the lock's init done, reset of a port's response tags, and
the next-ticket memory's clock and read enable.

The two listed survivors of the release 1.1 record were found again in the
sign-off's report of ``signoff/hlb_eco.toml`` (``--only mutants --seed`` 2
and 4).

* Seed 2, mutant 110: ``hlb_port.sv`` line 302, the reset of
  ``u_port[6].tag_c_valid`` lost (the reset term stuck at 1 in its ``if``).
  During the reset the register copies ``tag_b_valid``, which is cleared at
  the first internal reset edge, so it is 0 from the second. The response
  valid and the response registers have their own resets, and
  ``tag_c_valid`` drives nothing else. Only a reset of one ``clk`` edge
  would show it, and the minimum length of HLB Interface, section 6.3, is
  at least 34 edges.
* Seed 4, mutant 93: ``hlb_ingress.sv`` line 263, bit 6 of
  ``u_ingress.sweep_row`` inverted where it is read. The sweep then writes
  the rows in the order 64, 1, 66, 3 and so on, still each of the 128 rows
  once, and ends in the same cycle, while the ingress is closed.

Neither changes anything that the interface lets a test see, so no test was
added. RTL copies with exactly these changes passed all 22 runs.

Views
=====

``make handoff`` built the views from the metal database. The abstract and
the pin order equal the committed ones. ``compare_releases.py`` (in
``runs/r06_readings/``) read the release 1.1 views, built from the logic ECO
database into a folder of their own, against these and printed::

    hlb_ss.lib: 6376 arcs in 1.0, 6376 in 1.1, 0 added, 0 removed, 2064 table maxima changed, 26 by more than 1 ps, 4 by more than 5 ps
      reg_clk from reg_clk (minimum_period) fall_constraint: 769.56055 to 782.36426
      clk from clk (minimum_period) fall_constraint: 1096.25928 to 1101.76562
    hlb_ff.lib: 6376 arcs in 1.0, 6376 in 1.1, 0 added, 0 removed, 1515 table maxima changed, 4 by more than 1 ps, 2 by more than 5 ps
      reg_clk from reg_clk (minimum_period) fall_constraint: 396.49414 to 403.08398
    hlb.spef: 73863 nets and 184.9 pF in 1.0, 73873 nets and 185.0 pF in 1.1
    compare: PASS

(The script labels its two folders 1.0 and 1.1; here they hold releases 1.1
and 1.2.) Each arc that moved by more than 5 ps was traced by timing both
databases in OpenROAD on OpenRCX parasitics. The changes there agree with
the Liberty changes within 0.03 ps.

* ``reg_clk`` minimum period, +12.8 ps at SS and +6.6 ps at FF. The same
  path sets it in both releases, from ``u_regs.request_address[1]`` to the
  clock gate check of the SCRATCH register's gate. The flop's QN net gained
  the input of ``spare_9_0`` and its reroute, from 6.74 to 8.12 fF (0.92 fF
  of pin, 0.49 fF of wire, most of it coupling to the rerouted address bit
  3). At SS the flop is 7.3 ps slower, the wire 0.6 ps, the next inverter
  3.5 ps and the AND4 1.2 ps.
* ``clk`` minimum period, +5.5 ps at SS, unchanged at FF. The same path,
  ``u_egress.retire_pointer[0]`` to ``u_egress.bank_request[2]``, passes
  the release 1.0 issue condition, whose net gained the input of
  ``spare_15_2``. Its OA211 driver is 3.1 ps slower and the AO21 after it
  2.1 ps.
* Under 5 ps: ``hdr_out_data[9]`` (+4.7 ps) from coupling of its inverter's
  net to the new net ``eco_metal_address_51``, and ``core5_req_data[110]``
  (setup -2.5 ps) because the rerouted ``scan_en`` branch that now reaches
  the spare flop left its input net.

The release 1.1 record left two arcs untraced, ``hdr_out_data[1]`` (+13 ps)
and ``scan_out[13]`` (+13 ps). The same method, on release 1.0 against 1.1,
traced every arc that moved by more than 5 ps to three effects of the logic
ECO. New and rerouted wires of the ECO run beside release nets and add 0.2
to 1.6 fF of coupling to them. Two clock leaf nets gained loads (the
WRITEBACK_HOLD gate and eight idle counter flops), which clock their
registers 2.7 to 6.7 ps later. Two data nets gained loads or a gate.

* ``hdr_out_data[1]`` fall, 775.2 to 787.6 ps: the launching flop's QN net
  keeps its route but gains 0.84 fF of coupling to the ECO net
  ``eco_hold__065_``, and the next inverter's net 0.22 fF from two rerouted
  register block nets (+5.1, +5.6 and +2.0 ps by stage).
* ``scan_out[13]``, +13.1 and +11.7 ps: the clock leaf net that gained the
  WRITEBACK_HOLD gate clocks the last flop of the chain 5.8 ps later, and its
  QN net gains 0.75 fF of coupling from the rerouted ``request_data[15]``.
* ``scan_in[11]`` setup +15 ps: the input buffer's net gains 1.64 fF of
  coupling from the rerouted ``request_data[2]``.
* ``reg_clk`` minimum period +28 ps: ``request_address[1]``'s QN net gained
  two decode loads of WRITEBACK_HOLD.
* ``clk`` minimum period +6.6 ps: the worst path now passes the new AO21 of
  the issue condition. OpenROAD reads 3 ps less of this change than the
  router that writes the views, which was not traced further.

Picture
=======

``doc/hlb_metal_change.png`` shows the used spares (red squares) and their
nets over the layout: the new nets in red and the release nets that they
joined in yellow. Cluster 9 sits beside the register block at the south
east corner, clusters 15 and 4 beside the release unit, and the long red
net is the sampled bit's QN, 125 um from the spare flop to the register
block.

What went unchecked
===================

* At the release commit the bench did not check the "no frame being read"
  term of bit 14, nor bit 14 during the write-back pause with the hold
  closed. The bench patch after the release checks both (see the end of
  this record).
* The bench's STATUS monitor rests on margins that the interface does not
  give: a DONE marking delay of up to 12 cycles plus queued requests, 8
  cycles for a header's late count in the occupancy, and a sampling window
  of -3 to +1 cycles.
* The sign-off's mutant draws reached the new logic once in nine draws. The
  final bench patch was not put through a draw.
* The bound of the "any traffic" row of HLB Interface, section 3.6, is not
  derived beyond section 3.5, nor tested.
* The clock slew at the WRITEBACK_HOLD flops (one ICGx2) stays as in
  release 1.1, since the clock tree is frozen in this change.
* Coupling was counted as load in the arc traces. No crosstalk analysis was
  run.
* Timing, power and drop through the memories rest on their typical-only
  views and are estimates. DRC ran on 96 of the 480 windows.

After the release
=================

Section 3.6 of HLB Interface now gives the read-ahead in beats, which the
release text had called chunks, and the bench patch gained two cases built
from it. With ``hdr_out_ready`` held low, one frame is read ahead whole and
the next stays part-read, so once the hold closes again and the following
header is done, bit 14 must read 0. In the write-back pause with the hold
closed and no frame started, it must read 1, and after the hold has opened
and beats are read ahead, 0. ``make bench-metal`` passed 22 of 22 runs with
this patch, ``signoff run signoff/hlb_metal.toml --only lock,design,bench``
passed, and seeds 33 to 96 and the counter-wrap bench passed. The hand-made
copy without the "no frame being read" term now fails ``test=hold_status``
and ``test=hold`` with 6 errors each, in the simulator and in Verilator, and
a copy that adds the pause to the bit fails with 2. The read-ahead depth of
five is itself checked only where it changes bit 14 in these cases.

A draw of the sign-off's mutants with the final bench patch (``--only
mutants --seed 6``) caught 27 of 30 and 20 of 20, the mutant of
``u_regs.sampled_writeback_held`` among them. Its three survivors are those
of the earlier draw of that seed, in release 1.0 logic (FETCH priority, a
bit of counter 5, LOCK_DROPPED, and an OP_DROPPED count bit).
