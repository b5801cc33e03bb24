=====================================================
Run r04: spare cells, hold repair and clean sign-off
=====================================================

``make signoff`` was run in a fresh clone of commit af84b03, with an empty
build folder and ``--record``. It rebuilt the restricted cell list,
synthesis, floorplan, placement, clock tree, routing, fill, GDS and the
hand-off views, ran the whole sign-off run and then the own checks, the
testbench and the counter-wrap testbench. The sign-off run ended::

    SIGNOFF PASS hlb: 29 passed; not applicable: frozen, antenna, levels,
    faults, record
    checks: 4 passed, 0 failed
    bench: 12 passed, 0 failed
    PASS bench-wrap

The RTL is the frozen RTL of r02 and r03, and synthesis gives the same
47,439 cells. The locked limits now hold the planned size of 50,000 cells
and the outline fixed at RTL freeze, and the die-area goal passed::

    die_area_um2/min   44752 (at least 44700)
    die_area_um2/max   44752 (at most 44800)

Changes since r03
=================

The layout changed in three ways. Hold is repaired a second time on the
global route that detailed routing keeps, because the last repair of r03
ran on estimates of a global route that the flow then replaced. Placement
adds 68 clusters of spare cells after the scan chains are stitched (HLB
Specification, section 11.6). The abstract obstructs M1 to M8 and V1 to V8
over the outline and no implant layer. The flow also states its fan-out
limit of 24 for the ``scan_en`` tree (HLB Specification, section 9.2).

The testbench gained directed tests for the counters across 2\ :sup:`32`
(``make bench-wrap``), WRITE and DONE of one slot from two ports, a LOCK
whose ticket now-serving has passed, and the round-robin turns of a
saturated bank. A checker bound into every bank in the simulator runs
checks the round-robin rule that no port is granted twice while another
port waits. The mutant of bank 7's priority that survived r03 is caught by
it, and the mutants check caught 30 of 30 and 20 of 20.

Results
=======

The following table gives the figures of r03 and r04. Slacks and figures
of r04 are those of the sign-off run.

======================================= ================== ==================
Figure                                  r03                r04
======================================= ================== ==================
Synthesized cells                       47,439             47,439
Placed instances (without fill, taps)   69,476             71,084
Spare cells                             none               816 in 68 clusters
Utilization as placed                   49.7 %             49.9 %
Core                                    231.12 x 185.76 um 231.12 x 185.76 um
Die area                                44,752.4 um2       44,752.4 um2
Cell area, standard cells               9,332 um2          9,443 um2
Setup slack, func, SS                   +0.082 ns          +0.059 ns
Setup slack, shift, SS                  +0.538 ns          +0.550 ns
Hold slack, worst (func and shift, FF)  +0.0029 ns         +0.0087 ns
Clock slew at TT                        28.6 ps            29.7 ps
Port register spread, SS                13.8 ps            14.9 ps
Global route overflow                   0                  0
Router violations                       0                  0
Static drop, VDD and VSS                1.42 %, 1.59 %     1.42 %, 1.59 %
Power, workload at TT                   98.1 mW            98.2 mW
Restricted cells used                   0                  0
SLVT share                              2.5 %              2.2 %
Mutants, all and control                29/30, 20/20       30/30, 20/20
======================================= ================== ==================

The spare clusters lie on an 18.0 um by 16.2 um grid, which leaves out
every point within 4 um of a macro. Their 68 flops are on no scan chain,
as the plan check reports::

    scan_chains: PASS 16 chains, 12554 scan flops, 112 to 830 a chain, 0 to 14
    on clk and 15 on reg_clk, none ends on one of 5 synchronizer first stages,
    68 spare flops on no chain
    utilization: PASS 45.3% at synthesis size, 49.9% as placed

The setup slack fell by 23 ps against r03, and the worst path moved from
a port input of a core port to the ingress control path below. The cause of
the loss was not traced.

Worst paths
===========

The worst setup path (``timing/func/SS/setup.rpt``) starts at
``hdr_in_last``, whose input delay of 470 ps counts from the mean clock
arrival at the port registers. The last-beat decode fans out to the
enables of the ingress skid register through two buffers of 44 and 43
loads, and hold repair had put three delay cells before the end::

    Startpoint: hdr_in_last (input port clocked by clk)
    Endpoint: u_ingress.skid_data[193]$_DFFE_PP_
      0.4700    0.7870 ^ input external delay
      0.0396    0.8297 ^ input13070/Y (BUFx3_ASAP7_75t_L)
      0.0728    1.0412 ^ _067054_/Y (AND2x4_ASAP7_75t_R)
      0.0763    1.1174 ^ fanout17050/Y (BUFx5_ASAP7_75t_L)
      0.0733    1.1908 ^ fanout17049/Y (BUFx6f_ASAP7_75t_R)
      0.0368    1.2640 v hold21905/Y (HB1xp67_ASAP7_75t_R)
      0.0304    1.2944 v hold27136/Y (HB1xp67_ASAP7_75t_R)
      0.0318    1.3262 v hold29174/Y (HB1xp67_ASAP7_75t_R)
                1.3856   data required time
                0.0593   slack (MET)

The next step on it is to build the enable fan-out as a balanced tree from
a register stage of ``hdr_in_last`` in the west strip, so that the port
pin drives one register and the skid enables start a cycle later.

The worst hold path (``timing/func/FF/hold.rpt``) is a scan hop between
the write-data registers of banks 4 and 3. The launching register is
clocked through bank 4's write-data clock gate 28 ps before the capturing
register behind bank 3's, and the hop has no cell between QN and SI::

    Startpoint: u_bank[4].ram_write_data[36]$_DFF_P_
    Endpoint: u_bank[3].ram_write_data[111]$_DFF_P_
                0.1671 ^ u_bank[4].ram_write_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0360    0.2031 v u_bank[4].ram_write_data[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.0001    0.2031 v u_bank[3].ram_write_data[111]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                0.1953 ^ u_bank[3].ram_write_data[111]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0080    0.2033   clock uncertainty
     -0.0165    0.1868   clock reconvergence pessimism
      0.0076    0.1945   library hold time
                0.0087   slack (MET)

The next step on it is to stitch the chains within each clock gate's
registers where a hop would cross from one gated branch to another, which
removes the skew from these hops instead of padding them.

Hold at FF
==========

The 20 worst hold ends at FF (``timing/func/FF/sta.tsv`` of the sign-off
run) lie between 8.7 and 10.0 ps, and all 20 are scan hops onto an SI pin.
They are the same in mode ``shift``. Each links two registers behind
different clock gates or in different leaves of the tree, such as the
write-data registers of two banks, two entries of the egress FIFO, or a
port's skid and head registers. The launching branch arrives 20 to 30 ps
before the capturing one. These ends are what hold repair left. It pads
to 5 ps on the estimates of each global route, and on the extracted
detailed routes the flow reads 9.0 ps and the sign-off 8.7 ps.

No path through a memory macro is among them, so the memories' derate of
the typical view does not limit hold. The first ends off the scan path
follow from 10.8 ps. They are the register-port inputs ``reg_wdata`` and
``reg_addr`` into ``u_regs``, whose minimum input delay counts from the
mean ``reg_clk`` arrival, then a counter macro's write address (13.0 ps),
a bank's write data (15.0 ps) and the core ports' request data (15.1 ps).
381 ends lie under 12 ps at FF.

Hold rose from 2.9 ps (r03) to 8.7 ps with the second repair. The sign-off
command's notes on ASAP7 (``signoff help closing``) report hold inside a
block 4 to 6 ps worse in flat timing of a chip than alone, and 8.7 ps
leaves that margin.

ECO trial
=========

The ECO stage was run once on a copy of this run's final database, with a
hold target of 12 ps above the present slack::

    make eco THREADS=4 ECO_HOLD_TARGET=12

    eco: setup 57.5 ps, hold 9.0 ps, 226 ends under 12.0 ps, 0 limit faults
    eco: added      211 HB1xp67_ASAP7_75t_R
    eco: resized     27 BUFx4_ASAP7_75t_R to HB2xp67_ASAP7_75t_R
    eco: 238 cells changed, 476 nets routed again
    eco: detailed route clean
    eco: every signal net routed
    eco: setup 57.5 ps, hold 12.1 ps, 0 ends under 12.0 ps, 0 limit faults

The sign-off checks slack, placement, routing and electrical were then run
on the ECO's database alone (``--only``, so not a sign-off) and passed. The
following table gives the figures before and after.

=============================== ============== ==============
Figure                          Final database After the ECO
=============================== ============== ==============
Hold at FF, flow's reading      9.0 ps         12.1 ps
Hold at FF, sign-off's reading  8.7 ps         10.2 ps
Ends under 12 ps, sign-off      381            147
Setup, func, SS, sign-off       59.3 ps        60.6 ps
Cell area                       9,443.2 um2    9,454.7 um2
Cells added or resized          none           211 and 27
Router violations               0              0
=============================== ============== ==============

The stage works on a real miss: it repaired every end that it read under
the target, rerouted the changed nets clean, and the sign-off's checks
passed on the result. The target was not met in the sign-off's reading.
147 ends stayed under 12 ps there, because the stage's own timing read
those ends up to 2 ps better than the sign-off does.

The cause was the router's own extraction, which gives about 14% more
capacitance a net than OpenRCX, the sign-off's extractor. On one end left
untouched, the same timer read 12.29 ps with the stage's SPEF and 10.24 ps
with the sign-off's. Two corners in one session, the constraints and the
clock gate arcs were each changed alone and made no difference. From
commit 5793e19 the stage extracts its DEF with OpenRCX, as the hand-off
SPEF is made, and its SPEF then equals the sign-off's apart from the header.
The trial was repeated on a fresh copy of the same database, with the same
target and checks.

=============================== ============== ============== ==============
Figure                          Final database First trial    Second trial
=============================== ============== ============== ==============
Hold at FF, stage's reading     9.0 ps         12.1 ps        12.0 ps
Hold at FF, sign-off's reading  8.7 ps         10.2 ps        11.96 ps
Ends under 12 ps, sign-off      381            147            3
Setup, func, SS, sign-off       59.3 ps        60.6 ps        59.2 ps
Cells added                     none           211            361
Cells resized                   none           27             33
Nets routed again               none           476            788
Cell area, sign-off             9,443.2 um2    9,454.7 um2    9,463.3 um2
=============================== ============== ============== ==============

The three ends left are register-port inputs (``reg_wdata`` into
``u_regs.request_data``), 0.03 to 0.04 ps under the target. The stage and
the sign-off pick different registers as the reference of the port
budgets, 0.18 ps apart in arrival, so the stage reads these ends slightly
better. Port inputs on ``clk`` read 1.0 to 1.2 ps better in the stage for
the same reason, at 13.3 ps or more. A real ECO should set its target
0.5 ps above the slack that it needs.

What was not checked
====================

Paths through the memory macros, their power and the static drop rest on
the memories' typical-only views and are estimates. The DRC deck ran on 96
of the die's 480 windows, as in every sign-off run. The ECO stage's
functional path, which applies RTL patches and is synthesized again, was
not run with a patch. The workload's write-back figure depends on the
bench seed (HLB Specification, section 6.4), and the sign-off run uses
seed 1 only.
