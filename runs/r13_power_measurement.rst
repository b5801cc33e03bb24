=====================================================
Run r13: power of release 2.0 by group, unit and path
=====================================================

Source
======

Release 2.0 gives 114.04 mW on the workload at TT, 1 GHz, in its sign-off
power check on the release database (``build/grade/flow/7_eco.def``, SHA-256
``153915263ee3f924...``), with the activity of the gate-level workload
simulation (``test=workload``, 14,891 ns). No flow or sign-off step was run
again. ``scripts/power_breakdown.py`` reads that check's instance table and
pin activity with the DEF, and groups the cells exactly as the sign-off does:
macros, then every cell with an output on a clock net, then flops, then the
rest. Each of its sums equals the report's figure to 0.0001 mW, and the
script stops if one differs by 0.01 mW or more. Every table below was
written by that script.

The per-cycle counts come from one RTL simulation of the same test on
release 2.0's sources (the grade's copy, ``+test=workload +period_ns=1.0``,
seed 1) that dumps a waveform. The script reads the waveform for the
registers behind each gate, the macros' enables and the port request flags.
The RTL run ends 120 cycles before the gate-level run (14,770 against 14,890
cycles), so its fractions are taken over its own 14,771 clock edges. The
gates' open fractions of the two runs agree within 0.003.

::

    python3 scripts/power_breakdown.py \
      --instances build/signoff/hlb_1g/power/instances.tsv \
      --def build/grade/flow/7_eco.def --report build/signoff/hlb_1g/report.json \
      --limits signoff/hlb_1g.limits.toml \
      --activity build/signoff/hlb_1g/activity/activity.tcl \
      --vcd WORKLOAD.vcd --output TABLES.rst

Groups
======

The following table gives the power by group, as the sign-off takes it.

=================  =======  ===========================================
Group              mW       Contents
=================  =======  ===========================================
Macros, assumed    41.220   8 x 4.71 + 2 x 1.77 mW, the specification's
Macros, Liberty    35.685   banks 24.646, counter macros 11.038
Clock network      7.112    1,145 cells: buffers and clock gates
Sequential         14.594   12,710 flops and 68 spare flops
Combinational      15.433   logic, inverters and buffers
Total              114.043  leakage 1.360 of it
=================  =======  ===========================================

Cell power, the total less both macro rows, is 37.138 mW.

Flops
=====

The following table gives the flops' own power by unit, with the share
behind a clock gate.

=====================  ======  ======  ===========  ========
Unit                   Flops   mW      Gated flops  Gated mW
=====================  ======  ======  ===========  ========
Ports                  4,304   5.502   3,800        4.712
Pass-through           1,088   2.771   0            0.000
Dispatcher (ingress)   1,159   2.297   0            0.000
Release unit (egress)  1,761   1.310   1,285        0.644
Banks                  1,168   1.048   1,024        0.802
Bands                  1,280   0.917   1,280        0.917
Waiters                1,345   0.352   1,152        0.120
Lock                   188     0.253   0            0.000
Registers              413     0.057   377          0.019
Reset synchronizers    4       0.003   0            0.000
Spare flops            68      0.083   0            0.000
Total                  12,778  14.594  8,918        7.214
=====================  ======  ======  ===========  ========

Clock network
=============

The following table gives the clock network by level and size.

====================  ==========  =====  =====
Level                 Size        Count  mW
====================  ==========  =====  =====
Leaf buffers          all         727    4.885
\                     BUFx12f     357    2.493
\                     BUFx8       218    1.423
\                     BUFx16f     51     0.771
\                     BUFx4       101    0.198
Upper buffers         all         275    1.845
\                     BUFx12f     120    0.945
\                     BUFx24      53     0.381
\                     BUFx8       61     0.300
\                     BUFx16f     16     0.182
\                     BUFx4       25     0.037
Memory clock buffers  BUFx4       12     0.178
Clock gates           all         131    0.204
====================  ==========  =====  =====

Of the 727 leaf buffers 357 are BUFx12f, not the 516 stated in the plan.
The upper buffers are 275 here and 283 in the plan, which also leaves out
the four ``reg_clk`` buffers.

Combinational cells
===================

The following table gives the combinational cells by the step that made
them, known by their name prefix.

=====================  ======  =====  ================================================
Step (prefix)          Cells   mW     Largest sizes (count, mW)
=====================  ======  =====  ================================================
Timing (rebuffer)      7,755   4.662  INVx2 1,046 1.067, BUFx3 931 0.793,
                                      BUFx2 946 0.610, HB1xp67 1,747 0.519
Synthesis, inverters   9,019   3.011  INVxp67 5,800, INVx2 1,593, INVx1 1,148
Synthesis, logic       24,426  2.455  AOI22xp5 5,244, OAI22xp5 3,912
Slew (load_slew)       754     1.399  BUFx3 266 0.537, BUFx2 236 0.342, BUFx4 102 0.243
Input ports (input)    2,125   1.266  BUFx4 1,046 0.839, HB2xp67 722 0.217
Hold (hold)            10,387  1.183  HB1xp67 7,300 0.710, HB3xp67 949 0.174,
                                      HB2xp67 1,133 0.173, HB4xp67 1,005 0.126
Output ports (output)  2,020   1.121  BUFx4 1,914 1.104
Fan-out (fanout)       766     0.301  BUFx2 213 0.125, BUFx3 221 0.088
Remapped (remap)       138     0.035
Spare cells (spare)    748     0.000
=====================  ======  =====  ================================================

Clock gates
===========

A gate's open fraction is the toggle rate of its GCLK pin in the power run,
halved, per cycle of its clock. Its change fraction is the share of cycles in
which at least one register behind it changes, from the RTL run. By that
measure every gate that is open often is efficient: its registers change in
nearly every cycle it opens. The port skid and head gates pass that test only
because they load the port's request bus in every cycle that they open,
request or not, and the bench drives random values on that bus. Their
"request" column counts the cycles that load a request (skid:
accept with the head busy; head: head free with a skid entry or an accept).
The following table gives the gates by kind.

======================  =====  =====  =====  ======  =======  =====  ========  ===========
Gate kind               Gates  Flops  Open   Change  Request  mW     At stake  On requests
======================  =====  =====  =====  ======  =======  =====  ========  ===========
u_port[*].u_skid_gate   8      1,304  0.745  0.743   0.122    2.944  0.008     2.460
u_port[*].u_head_gate   8      1,192  0.679  0.676   0.280    3.115  0.012     1.830
u_bank[*].u_write_data  8      1,024  0.288  0.284            1.101  0.015
u_band_south.g_egress   1      256    0.790  0.790            0.673  0.000
u_egress.u_output_gate  1      257    0.790  0.790            0.605  0.000
u_port[*].u_response    8      1,120  0.125  0.119            0.480  0.024
u_port[*].u_flag_gate   8      184    0.703  0.700            0.323  0.001
u_band_*.g_return[*]    8      1,024  0.116  0.110            0.478  0.023
u_egress.g_fifo[*]      4      1,028  0.006  0.000            0.216  0.214
u_lock.u_waiters        64     1,152  0.009  0.003            0.165  0.110
u_regs (all gates)      14     377    0.062  0.056            0.038  0.006
======================  =====  =====  =====  ======  =======  =====  ========  ===========

The register block's row gives the counter gates' mean. The mW column is
the power behind the gate (its flops, the buffers that it
drives and the gate itself). The mW at stake is that power scaled by the
share of open cycles without a change (or without a request), so it is an
upper bound: it includes the flops' leakage and data-pin power, which a
closed gate does not save. Flagged: the four egress FIFO entry gates (open
0.006, change 0.000, at most 0.054 mW each) and all 16 port skid and head
gates (open 0.68 to 0.75, requests 0.12 to 0.29, 4.29 mW at most).

Ungated registers
=================

The following table gives every ungated register of more than 50 flops,
with the port and bank indices folded.

=======================  =====  ======  =====
Register                 Flops  Change  mW
=======================  =====  ======  =====
u_passthru.stage1_data   512    1.000   1.425
u_passthru.stage2_data   512    1.000   1.176
u_ingress.s3_data        256    1.000   0.688
u_ingress.s1_data        256    1.000   0.558
u_ingress.s2_data        256    1.000   0.549
u_ingress.skid_data      256    0.000   0.313
u_egress.done_marks      256    0.359   0.303
u_bank[*].ram_address    64     0.810   0.130
u_egress.mark_slot       64     0.994   0.114
u_port[*].tag_b_slot     64     0.993   0.111
u_egress.check_slot      64     0.994   0.110
u_port[*].tag_c_slot     64     0.993   0.108
u_port[*].tag_a_slot     64     0.993   0.104
u_port[*].tag_b_bank     64     0.779   0.086
u_bank[*].priority_mask  64     0.759   0.084
u_port[*].tag_a_bank     64     0.779   0.083
u_lock.stage3_counters   64     0.466   0.081
u_lock.stage2_entry      64     0.563   0.080
u_lock.u_waiters.match   64     0.005   0.078
u_lock.u_waiters.valid   64     0.395   0.076
u_lock.u_waiters.held    64     0.394   0.076
=======================  =====  ======  =====

The ingress data stages change in every cycle for the same reason as the
port skids (they load the ingress bus in every cycle). The ingress skid data
never changes on the workload, and the waiter match flags almost never.

Macro clock pins
================

The following table gives each macro clock pin's access fraction, the share
of clock edges with its enable high in the RTL run (the enable's duty in the
power run agrees within 0.005). Every pin sees a clock edge in every cycle.

=================================  =====  ======  ======  ===========
Macro                              Pin    Enable  Access  Liberty mW
=================================  =====  ======  ======  ===========
u_bank[0..6].u_ram.u_macro         clk    ce_in   0.591   2.992-3.172
u_bank[7].u_ram.u_macro            clk    ce_in   0.592   3.113
u_ingress.u_next_ticket.u_macro    rclk   ren_in  0.197   5.520 (both)
u_ingress.u_next_ticket.u_macro    wclk   wen_in  0.212
u_lock.u_now_serving.u_macro       rclk   ren_in  0.395   5.518 (both)
u_lock.u_now_serving.u_macro       wclk   wen_in  0.212
=================================  =====  ======  ======  ===========

The banks are accessed in 0.59 of cycles, not the plan's 3 of 4, and the
counter pins in about 1 in 5, or 2 in 5 for the now-serving read. If the
Liberty power were all clock-pin power and a closed clock drew none, gating
every macro pin would save at most 10.1 mW on the banks and 8.2 mW on the
counter macros. This is an estimate on the macros' model.

Hold buffers
============

Each hold buffer's chain was followed forward through buffers and inverters
to the pins it feeds, and classified by those pins: a macro input, else only
scan inputs (SI), else a chain that starts at an input port, else the rest.

==============================  =======  =========  =====
Class                           Buffers  Endpoints  mW
==============================  =======  =========  =====
Scan hops (SI)                  4,319    2,899      0.307
Port inputs                     2,243    1,725      0.346
Macro inputs                    2,118    1,127      0.340
Other, flop D pins              1,571    1,112      0.166
Other, SI and logic on one net  120      213        0.022
Other, logic inputs             16       18         0.002
Total                           10,387   7,094      1.183
==============================  =======  =========  =====

Of the macro inputs, 1,018 are bank write data bits, 63 bank addresses,
16 bank enables, and 28 counter macro pins. The hold buffers' whole power is
1.18 mW, so no hold lever can bring much.

Not measured
============

Glitch power is left out, as in the sign-off. The stakes are upper bounds
and the memory saving rests on the macros' model. The RTL run is not the
gate-level run of the power check, and its register changes stand for those
of the netlist. No timing, slew or hold figure was taken. The sign-off run read here is
that of run r11 on the same database, which failed only its design check,
on the count of bench runs, corrected in that run; its power check passed.
