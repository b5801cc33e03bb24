==========================================
Run r06: write-back hold ECO (release 1.1)
==========================================

Cause
=====

Release 1.0 missed the write-back rate on 10 of the bench seeds 1 to 32
(worst 4.020 cycles a header out, seed 13). The release unit started a
header as soon as its done mark was set, so the stream ran just behind the
threads, and a thread in the tail of its hand-out-to-DONE spread (25 to 93
cycles) cost the saturated stream cycles that it never made up (HLB
Specification, section 6.4). The traffic is the specification's and the
delay is the block's.

Change
======

The release unit now keeps a backlog: a header starts only when the ring
holds more than HOLD_DEPTH headers, or when no header was taken for
HOLD_IDLE cycles (HLB Interface, section 3.5). Both fields sit in the new
WRITEBACK_HOLD register at 0x0B, with reset values 40 and 32, and the ID
revision is 2. The depth comes from a monitor of the release 1.0 workload
on seeds 1 to 32, whose worst header had 26 headers stored behind it when
its done mark was set (HLB Specification, section 6.5). Seeds 33 to 96 took
no part in the choice. The plan was reviewed before the RTL was written,
which gave findings R34 to R41 of HLB Design Review.

The change is an ECO on the routed release 1.0 database (HLB
Specification, section 14). ``make eco`` synthesized the patched RTL
(47,491 cells, 52 more than release 1.0) and the delta netlist (133 cells,
25 of them registers), bound the delta to the release nets by query,
placed its cells with every release cell locked, stitched 16 flops into
chain 11 and 9 into chain 8, routed the 196 touched nets, and repaired on
OpenRCX parasitics. ``make eco-equiv`` proved the ECO netlist equal to the
patched RTL.

Trials
======

Three trials of the stage on this database decided its form.

* The first bound the clock gate of WRITEBACK_HOLD to the nearest leaf net.
  Its 16 flops then saw their clock about 57 ps later than their
  neighbours, and hold from ``scan_en`` to their SE pins read -56.9 ps at
  SS after the repair had buffered ``scan_en``. The gate now joins the net
  that feeds the CONTROL register's gate, and hold read 10.1 ps.
* The second created the new registers with bare bus brackets in their
  names. The timer read them as bus bits, and the sign-off's parasitics
  check found 54 nets without parasitics. The names are now escaped as the
  release's own registers are.
* In the third, before its repair, setup read -72.6 ps at the SE pin of
  ``u_bank[4].u_write_data_gate``, because new SE pins had joined the
  ``scan_en`` port's own net (26 loads, 484 ps edge). The repair buffered it
  back to the release's 60.6 ps, and the stage now joins new loads of a
  buffered signal to the nets behind its root.

Figures
=======

The sign-off of the ECO, ``signoff run signoff/hlb_eco.toml --record``,
ran on the database of the third trial and ended::

    PASS  frozen       5 of 5 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  rtl          6 of 6 items passed, 335 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 218 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS hlb_eco: 30 passed; not applicable: antenna, levels, faults, record

The stage was then changed once more, as the third trial above says, and
the final database came out of it with setup at 60.7 ps and hold at 8.7 ps
before its repair, which added one buffer and resized one new cell. Its
sign-off is that of the release run r07. The own checks of the final
database passed: no removed cell, 2.2% SLVT, the plan check, the scan flush
of all 16 chains (839 flops in chain 8, 845 in chain 11) and the four-state
check on the patched RTL and on the ECO netlist. ``make eco-equiv`` proved
it equal to the patched RTL.

The following table compares release 1.0 (run r05) with the ECO's sign-off
run.

================================== ============== ==============
Figure                             Release 1.0    Release 1.1
================================== ============== ==============
Setup slack, func SS               +0.0593 ns     +0.0596 ns
Setup slack, shift SS              +0.550 ns      +0.289 ns
Hold slack, FF                     +0.0087 ns     +0.0100 ns
Synthesized cells                  47,439         47,481
Placed instances                   71,084         71,232
Cell area                          9,443 um2      9,462 um2
Power, workload (estimate)         98.2 mW        97.5 mW
Static drop, worse rail            1.59%          1.59%
Workload out, worst of seeds 1-32  4.020          4.000
Ring full out, worst of seeds 1-32 4.000          4.000
Heavy run, seed 1, in and out      5.689, 5.486   5.644, 5.515
Mutants                            30/30, 20/20   30/30, 20/20
================================== ============== ==============

The shift-mode setup fell because the third trial's new SE pins slowed the
``scan_en`` edge, which the final stage no longer does. The frozen figures
of the sign-off run were 158 cells added, 0 moved, 0 removed, 0 resized and
366 nets routed again.

Seeds
-----

``test=seeds`` gave 4.000 in, out, full in and full out on every seed from
1 to 32, and ``make bench-seeds-eco`` gave the same on every seed from 33
to 96, the seeds that took no part in the choice of the depth. With the
hold forced off, the same test failed on 11 of the 32 seeds (worst 4.018
out), so it can fail. ``test=hold_full`` recorded 10.000 cycles a header
with a full ring at HOLD_DEPTH 255, and 4.000 at 128.

Mutants
-------

Three further draws of the sign-off's mutants (``--only mutants --seed``
2, 3 and 4) passed their bars, with 28 of 30 and 19, 17 and 17 of 20
caught. One of their mutants lay in the hold logic (the saturation value of
the idle counter) and ``test=hold`` caught it. The 13 survivors lie in
release 1.0's arbiters, register handshake, reset synchronizer and init
sweep, and stand as listed misses of the bench (section "What went
unchecked").

Views
-----

``compare_releases.py`` (in ``runs/r06_readings/``) read the hand-off views
of release 1.0, built from its database into a folder of their own, and
those of release 1.1 from the final ECO database. It printed::

    hlb_ss.lib: 6376 arcs in 1.0, 6376 in 1.1, 0 added, 0 removed, 5075 table maxima changed, 278 by more than 1 ps, 56 by more than 5 ps
      reg_clk from reg_clk (minimum_period) rise_constraint: 741.54199 to 769.56055
      reg_clk from reg_clk (minimum_period) fall_constraint: 741.54199 to 769.56055
      scan_in[11] from clk (setup_rising) rise_constraint: 4.75 to 20.21
      scan_in[11] from clk (hold_rising) rise_constraint: 196.94 to 183.04
      scan_out[13] from clk (rising_edge) cell_rise: 801.09 to 814.19
      hdr_out_data[1] from clk (rising_edge) cell_fall: 775.22 to 787.61
      scan_in[11] from clk (setup_rising) fall_constraint: -2.47 to 9.4
      scan_out[13] from clk (rising_edge) cell_fall: 732.42 to 744.1
    hlb_ff.lib: 6376 arcs in 1.0, 6376 in 1.1, 0 added, 0 removed, 4202 table maxima changed, 115 by more than 1 ps, 10 by more than 5 ps
      reg_clk from reg_clk (minimum_period) rise_constraint: 383.0957 to 396.49414
      reg_clk from reg_clk (minimum_period) fall_constraint: 383.0957 to 396.49414
      scan_in[11] from clk (setup_rising) rise_constraint: -41.25 to -35.3
      scan_in[11] from clk (setup_rising) fall_constraint: -22.39 to -16.59
      scan_in[11] from clk (hold_rising) rise_constraint: 148.83 to 143.46
      scan_out[13] from clk (rising_edge) cell_rise: 409.72 to 415.05
      hdr_out_data[1] from clk (rising_edge) cell_fall: 417.92 to 423.2
      scan_out[13] from clk (rising_edge) cell_fall: 394.17 to 399.44
    hlb.spef: 73729 nets and 184.1 pF in 1.0, 73863 nets and 184.9 pF in 1.1
    hlb.lef: equal between 1.0 and 1.1
    hlb_pin_order.txt: equal between 1.0 and 1.1
    hlb_sim.v: 71074 cells in 1.0, 71208 in 1.1
    compare: PASS

The abstract and the pin order are unchanged, and so are the committed
views. Every Liberty arc remains. Of the arcs whose largest table value
moved by more than 5 ps at SS, the largest are the register clock's
minimum period (+28 ps, far inside its 10 ns period), the setup and hold
arcs of ``scan_in[11]``, the input of the chain that took 16 of the new
flops (+15 ps and -14 ps), and clock-to-output arcs of ``scan_out[13]`` and
``hdr_out_data[1]`` (+13 ps). Their causes were not traced net by net. The
134 new nets add 0.8 pF to the SPEF.

What went unchecked
===================

* The sign-off draws its mutants over the whole design. The draw of this
  run touched the release unit and the register block, but none of the new
  lines of the hold. Of three further draws, one hit the hold logic.
* The further draws left 13 mutants that no bench run catches, all in logic
  of release 1.0: round-robin state of the lock unit, of FETCH and of banks
  1, 2 and 6; the register port's armed and acknowledge conditions; the
  core reset synchronizer of the register port; the response valid of
  port 6 in reset; one row bit of the init sweep; and the clock gate enable
  of a counter. They are listed misses until the bench has tests for them.
* The hold run ``test=hold_bound`` depends on the bench settings of
  power-up, so ``test=hold`` runs it first. The check at H + 1 cycles sends
  its headers in pairs, because one header stalled by core traffic moved
  every later opening when they were sent as one train.
* Timing, power and drop through the memories rest on their typical-only
  views and are estimates, as in release 1.0. DRC ran on 96 of the 480
  windows.
