===========================
Run r05: release 1.0
===========================

Release 1.0 is commit 01210c4. The release run cloned it afresh with an
empty build folder and ran ``make signoff``, ``make handoff`` and then
``signoff run signoff/hlb.toml --release --out build/signoff/release``,
since ``signoff/pending`` is empty. The layout and the figures equal those of run r04, because no input of
the layout changed after commit af84b03. The hand-off views equal r04's
byte for byte, apart from the date line of the SPEF and the time stamps of
the GDS's library and structure records.

Verdicts
========

``make signoff`` ended::

    SIGNOFF PASS hlb: 30 passed; not applicable: frozen, antenna, levels, faults
    checks: 4 passed, 0 failed
    bench: 12 passed, 0 failed
    PASS bench-wrap

``make handoff`` found its views up to date, since ``make signoff`` builds
them first. The release run, which applies the release bars, ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hlb: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run with nothing left unrun. The
record check compared the run's figures with ``runs/signoff.csv`` of r04,
and its 23 items passed.

The CI command ``.ci/run`` passed on the same commit in a fresh clone with
an empty home folder, with 5 of 5 checks passed.

The figures recorded by the run are those of r04::

    setup_slack_ns=0.059323 hold_slack_ns=0.008684 power_mw=98.217
    cell_area_um2=9443.2 die_area_um2=44752 synth_cells=47439

Hand-off views
==============

The hand-off views of the release run were then read as an integrator
reads them, without the flow's own database or scripts except where a
reading compares against the final layout. ``run_all.sh`` ran the three
readings once, each a session of the router in plain OpenROAD and OpenSTA
commands, and the Liberty text was read by a Python script. It ended::

    readings: 4 passed, 0 failed

Timing from the views
=====================

One session for each mode and corner read ``hlb_sim.v``, ``hlb.spef``, the
kit's NLDM Liberty of that corner for the RVT, LVT and SLVT cells that the
netlist uses, the Liberty of ``fakeram_256x128`` and ``fakeregfile_128x64``,
and the hand-off constraints of that mode and corner. ``hlb_sim.v`` is the
netlist for timing because it holds every cell with a signal pin and no
supply pins. ``hlb_lvs.v`` adds only taps, fill, decap and the supply
connections, which carry no timing. The extracted parasitics cover every
driver that has a load. The 748 drivers without parasitics are the outputs
of the spare cells, which drive nothing.

The worst ends were found separately for register and macro ends and for output
ports, as the sign-off slack check reports them. The following table gives
the release run's figures against the sign-off's. The
criterion is 2 ps.

===== ====== ============ ============== ================= =============== ======== ===========
Mode  Corner Check        Views WNS (ps) Sign-off WNS (ps) Difference (ps) Same end Within 2 ps
===== ====== ============ ============== ================= =============== ======== ===========
func  SS     setup        +60.0          +59.3             +0.7            yes      yes
func  SS     output setup +140.1         +140.9            -0.8            yes      yes
func  SS     hold         +30.3          +30.4             +0.0            yes      yes
func  SS     output hold  +104.3         +105.2            -0.9            yes      yes
func  FF     setup        +294.4         +295.1            -0.7            yes      yes
func  FF     output setup +313.8         +313.1            +0.7            yes      yes
func  FF     hold         +8.7           +8.7              +0.0            yes      yes
func  FF     output hold  +46.9          +46.2             +0.7            yes      yes
shift SS     setup        +549.9         +550.0            -0.1            no       yes
shift SS     output setup +5564.2        +5564.9           -0.7            yes      yes
shift SS     hold         +30.3          +30.4             +0.0            yes      yes
shift SS     output hold  +104.3         +105.2            -0.9            yes      yes
shift FF     setup        +869.0         +869.1            +0.0            yes      yes
shift FF     output setup +5771.9        +5771.3           +0.6            yes      yes
shift FF     hold         +8.7           +8.7              +0.0            yes      yes
shift FF     output hold  +46.9          +46.2             +0.7            yes      yes
===== ====== ============ ============== ================= =============== ======== ===========

Every figure agrees within 0.9 ps. In shift at SS the two runs end on
``u_regs.core_read_data[3]`` and ``u_regs.core_read_data[9]``, two ends
from the same register 0.1 ps apart. Note that sign-off times its own extraction of
the layout, so the agreement also covers ``hlb.spef`` against it.

Abstract
========

A fresh database read the kit's technology LEF and ``hlb.lef`` alone. A
second session read the die area and the layers used by wires, vias, cells,
macros and ports from ``6_final.odb``. Tracks are those of the platform's
track script, which was read in place. The following table gives the
findings.

================================= =========================================================================================================================================================================== ======
Item                              Finding                                                                                                                                                                     Result
================================= =========================================================================================================================================================================== ======
Load                              macro hlb read, 0 warnings or errors                                                                                                                                        pass
SIZE against outline              SIZE 235.44 BY 190.08, CLASS BLOCK; die area of the final layout (0 0) (235.44 190.08)                                                                                      pass
Signal pins                       4204 pins, 4204 shapes, 4204 in the pin order                                                                                                                               pass
Pin layers                        804 on M4, 1299 on M5, 802 on M6, 1299 on M7; each on the layer that the pin order declares and on a layer of its edge (north and south M5 and M7, west and east M4 and M6) pass
Pins on tracks                    pin centre lines on the platform tracks (M4 y 0.012 + n * 0.048; M5 x 0.012 + n * 0.048; M6 y 0.016 + n * 0.064; M7 x 0.016 + n * 0.064 um): all on track                   pass
Pin width                         every pin at least its layer's width                                                                                                                                        pass
Pins on the edge                  every pin shape touches the outline on its edge                                                                                                                             pass
Obstruction layers                M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8, each over the whole outline                                                                                                pass
Layout layers without obstruction none besides the supply pins on M9                                                                                                                                          pass
Implant and well layers           used by the cells (LVTN LVTP RVTN RVTP SLVTN SLVTP), none in the abstract                                                                                                   pass
Pins under obstruction            4204 of 4204 signal pins lie inside the obstruction of their own layer, so they are reached from outside the outline only                                                   note
Supply pins                       VDD USE POWER INOUT, 11 shapes on M9; VSS USE GROUND INOUT, 11 shapes on M9                                                                                                 pass
Signal pins on M9                 none                                                                                                                                                                        pass
================================= =========================================================================================================================================================================== ======

The obstructions cover the whole outline on M1 to M8 and V1 to V8, so the
pins can only be reached on their own layer from outside the block. This
is the usual form of a block abstract and is noted, not judged.

Liberty models
==============

The ports of ``hlb_sim.v`` were looked up in ``hlb_ss.lib`` and
``hlb_ff.lib``. The SS model is at 0.63 V and 100 C and the FF model at
0.77 V and 0 C, as the integration notes state. The following table gives
the arcs found by interface at both corners.

============== ========= ================== ==========
Interface      Port bits Bits with all arcs Bits noted
============== ========= ================== ==========
core port 0    311       310                1
core port 1    311       310                1
core port 2    311       310                1
core port 3    311       310                1
core port 4    311       310                1
core port 5    311       310                1
core port 6    311       310                1
core port 7    311       310                1
parser ingress 259       259                0
pass-through   1088      1088               0
register port  73        73                 0
resets         2         0                  2
scan           33        33                 1
write-back     259       259                0
clocks         2         2                  0
============== ========= ================== ==========

The ports without a full set of arcs are listed in the following table,
with the reason read from the hand-off constraints or the netlist.

=========== ================= ============================================================================================================================================================
Interface   Ports             Note
=========== ================= ============================================================================================================================================================
core port 0 core0_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081378__15660
core port 1 core1_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081379__15658
core port 2 core2_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081380__15656
core port 3 core3_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081377_
core port 4 core4_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081382__15661
core port 5 core5_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081383__15659
core port 6 core6_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081384__15657
core port 7 core7_grant_retry no arc: constant, driven from TIELOx1_ASAP7_75t_L _081385__15655
resets      reg_rst_n, rst_n  no hold arc: set_false_path -hold from the port
resets      reg_rst_n, rst_n  setup arc stands for set_max_delay -ignore_clock_latency, which a Liberty check can't express
scan        scan_en           hold and setup arcs also against reg_clk, where the constraints bound the clk to reg_clk crossing with set_max_delay -ignore_clock_latency and no hold check
=========== ================= ============================================================================================================================================================

The two corners were compared at nine lookups of every table, with
transitions of 10, 40 and 160 ps and loads of 1, 5 and 20 fF. A setup time
at the port counts from the clock at the block's clock pin, so it can grow
at FF where the clock tree is longer than the data path. Setup times are
therefore judged together with the early clock tree delay of their clock
pin, which leaves the data path and the register's setup time. The
following table gives the result.

===================== =============== ============ ================================================= =================================================
Values                Tables compared Lookups each Smallest SS minus FF (ps)                         FF faster everywhere
===================== =============== ============ ================================================= =================================================
clock to output       8080            9            +100.7 (scan_out[15], cell_rise, early)           yes
setup with clock tree 4350            9            +26.4 (pt_in_data[232], fall_constraint, late)    yes
setup as written      4350            9            -78.1 (pt_in_data[232], fall_constraint, late)    not a criterion, 3831 of 39150 lookups not faster
hold as written       4346            9            -51.8 (core7_req_data[97], rise_constraint, late) not a criterion, 2623 of 39114 lookups not faster
===================== =============== ============ ================================================= =================================================

Model against flat timing
-------------------------

Three ports of each interface, and both reset pins, were timed twice at
each corner with the same constraints: once flat, on ``6_final.odb`` with
``hlb.spef`` and the kit's Liberty, and once as one instance of the model.
The constraints are the hand-off functional constraints of that corner with
every port budget and the clock uncertainty at zero, so that a slack reads
as the arc value. scan_en is left free and the scan ports are timed, as in
the constraints the models were made from. The values are the setup and
hold time at an input and the late and early clock-to-output time at an
output. The limit is 2% of the flat value or 5 ps, whichever is larger. The
following table gives the release run's figures.

=================== ============== ====== =============================== ========== ========= =============== ======================
Port                Interface      Corner Arc                             Model (ps) Flat (ps) Difference (ps) Within limit
=================== ============== ====== =============================== ========== ========= =============== ======================
hdr_in_valid        parser ingress SS     hold, clk                       173.1      173.2     -0.1            yes
hdr_in_valid        parser ingress SS     setup, clk                      276.9      276.8     +0.1            yes
hdr_in_data[255]    parser ingress SS     hold, clk                       169.2      169.2     -0.1            yes
hdr_in_data[255]    parser ingress SS     setup, clk                      -40.7      -40.8     +0.1            yes
hdr_in_ready        parser ingress SS     clock to output, late, clk      556.7      556.4     +0.2            yes
hdr_in_ready        parser ingress SS     clock to output, early, clk     460.3      460.2     +0.0            yes
hdr_out_ready       write-back     SS     hold, clk                       192.1      192.1     +0.0            yes
hdr_out_ready       write-back     SS     setup, clk                      219.2      219.1     +0.1            yes
hdr_out_data[0]     write-back     SS     clock to output, late, clk      597.0      596.4     +0.6            yes
hdr_out_data[0]     write-back     SS     clock to output, early, clk     489.3      489.3     -0.1            yes
hdr_out_valid       write-back     SS     clock to output, late, clk      567.5      567.2     +0.3            yes
hdr_out_valid       write-back     SS     clock to output, early, clk     462.9      462.8     +0.0            yes
pt_in_data[325]     pass-through   SS     hold, clk                       71.8       74.1      -2.3            yes
pt_in_data[325]     pass-through   SS     setup, clk                      73.7       71.6      +2.0            yes
pt_in_side[0]       pass-through   SS     hold, clk                       97.8       97.9      -0.1            yes
pt_in_side[0]       pass-through   SS     setup, clk                      21.4       21.4      +0.1            yes
pt_out_data[71]     pass-through   SS     clock to output, late, clk      449.6      449.3     +0.3            yes
pt_out_data[71]     pass-through   SS     clock to output, early, clk     383.3      383.2     +0.1            yes
core0_req_valid     core port 0    SS     hold, clk                       177.7      178.0     -0.3            yes
core0_req_valid     core port 0    SS     setup, clk                      -38.1      -38.4     +0.3            yes
core0_req_data[7]   core port 0    SS     hold, clk                       159.7      159.7     +0.0            yes
core0_req_data[7]   core port 0    SS     setup, clk                      -44.4      -44.4     +0.0            yes
core0_rsp_data[7]   core port 0    SS     clock to output, late, clk      616.9      616.2     +0.7            yes
core0_rsp_data[7]   core port 0    SS     clock to output, early, clk     530.2      530.2     +0.1            yes
core1_req_valid     core port 1    SS     hold, clk                       167.3      167.3     +0.0            yes
core1_req_valid     core port 1    SS     setup, clk                      -9.1       -9.1      +0.0            yes
core1_req_data[23]  core port 1    SS     hold, clk                       168.9      169.0     +0.0            yes
core1_req_data[23]  core port 1    SS     setup, clk                      -49.6      -49.7     +0.0            yes
core1_rsp_data[23]  core port 1    SS     clock to output, late, clk      644.9      644.4     +0.4            yes
core1_rsp_data[23]  core port 1    SS     clock to output, early, clk     547.8      547.9     -0.1            yes
core2_req_valid     core port 2    SS     hold, clk                       148.1      148.1     +0.0            yes
core2_req_valid     core port 2    SS     setup, clk                      32.4       32.4      +0.0            yes
core2_req_data[39]  core port 2    SS     hold, clk                       197.9      197.9     +0.0            yes
core2_req_data[39]  core port 2    SS     setup, clk                      -47.8      -47.9     +0.0            yes
core2_rsp_data[39]  core port 2    SS     clock to output, late, clk      505.5      504.9     +0.5            yes
core2_rsp_data[39]  core port 2    SS     clock to output, early, clk     431.2      431.2     +0.1            yes
core3_req_valid     core port 3    SS     hold, clk                       176.1      176.2     +0.0            yes
core3_req_valid     core port 3    SS     setup, clk                      -4.1       -4.2      +0.0            yes
core3_req_data[55]  core port 3    SS     hold, clk                       199.9      199.9     +0.0            yes
core3_req_data[55]  core port 3    SS     setup, clk                      -77.5      -77.6     +0.0            yes
core3_rsp_data[55]  core port 3    SS     clock to output, late, clk      510.0      509.7     +0.2            yes
core3_rsp_data[55]  core port 3    SS     clock to output, early, clk     436.6      436.8     -0.2            yes
core4_req_valid     core port 4    SS     hold, clk                       139.0      139.0     +0.0            yes
core4_req_valid     core port 4    SS     setup, clk                      27.6       27.6      +0.0            yes
core4_req_data[71]  core port 4    SS     hold, clk                       163.9      164.0     -0.1            yes
core4_req_data[71]  core port 4    SS     setup, clk                      -45.3      -45.3     +0.1            yes
core4_rsp_data[71]  core port 4    SS     clock to output, late, clk      483.4      482.8     +0.6            yes
core4_rsp_data[71]  core port 4    SS     clock to output, early, clk     413.3      413.3     +0.1            yes
core5_req_valid     core port 5    SS     hold, clk                       123.4      123.4     +0.0            yes
core5_req_valid     core port 5    SS     setup, clk                      64.5       64.4      +0.0            yes
core5_req_data[87]  core port 5    SS     hold, clk                       198.4      199.4     -1.0            yes
core5_req_data[87]  core port 5    SS     setup, clk                      -77.9      -78.7     +0.9            yes
core5_rsp_data[87]  core port 5    SS     clock to output, late, clk      546.0      545.6     +0.4            yes
core5_rsp_data[87]  core port 5    SS     clock to output, early, clk     461.8      461.9     -0.1            yes
core6_req_valid     core port 6    SS     hold, clk                       152.1      152.2     -0.1            yes
core6_req_valid     core port 6    SS     setup, clk                      -11.4      -11.5     +0.1            yes
core6_req_data[103] core port 6    SS     hold, clk                       133.9      134.0     -0.1            yes
core6_req_data[103] core port 6    SS     setup, clk                      80.8       80.7      +0.1            yes
core6_rsp_data[103] core port 6    SS     clock to output, late, clk      517.4      516.9     +0.5            yes
core6_rsp_data[103] core port 6    SS     clock to output, early, clk     436.8      436.7     +0.1            yes
core7_req_valid     core port 7    SS     hold, clk                       163.3      163.4     +0.0            yes
core7_req_valid     core port 7    SS     setup, clk                      -1.0       -1.0      +0.0            yes
core7_req_data[119] core port 7    SS     hold, clk                       130.8      130.8     +0.0            yes
core7_req_data[119] core port 7    SS     setup, clk                      37.4       37.4      +0.0            yes
core7_rsp_data[119] core port 7    SS     clock to output, late, clk      497.8      497.3     +0.5            yes
core7_rsp_data[119] core port 7    SS     clock to output, early, clk     424.9      424.9     +0.0            yes
reg_req             register port  SS     hold, reg_clk                   44.4       44.3      +0.1            yes
reg_req             register port  SS     setup, reg_clk                  141.6      141.6     +0.0            yes
reg_wdata[31]       register port  SS     hold, reg_clk                   56.8       56.7      +0.1            yes
reg_wdata[31]       register port  SS     setup, reg_clk                  1.8        1.8       +0.0            yes
reg_rdata[0]        register port  SS     clock to output, late, reg_clk  278.8      278.4     +0.3            yes
reg_rdata[0]        register port  SS     clock to output, early, reg_clk 238.3      238.2     +0.1            yes
scan_en             scan           SS     hold, clk                       203.2      203.2     +0.0            yes
scan_en             scan           SS     setup, clk                      230.9      230.9     +0.0            yes
scan_en             scan           SS     setup, reg_clk                  124.2      171.3     -47.2           no, limit of the model
scan_in[0]          scan           SS     hold, clk                       150.6      150.8     -0.3            yes
scan_in[0]          scan           SS     setup, clk                      -18.8      -18.9     +0.1            yes
scan_out[15]        scan           SS     clock to output, late, reg_clk  277.2      276.9     +0.3            yes
scan_out[15]        scan           SS     clock to output, early, reg_clk 231.5      231.3     +0.1            yes
rst_n               reset          SS     hold                            none       none                      n/a, untimed in both
rst_n               reset          SS     setup, clk                      -163.2     94.2      -257.4          no, limit of the model
reg_rst_n           reset          SS     hold                            none       none                      n/a, untimed in both
reg_rst_n           reset          SS     setup, reg_clk                  -25.0      70.2      -95.2           no, limit of the model
hdr_in_valid        parser ingress FF     hold, clk                       126.5      126.3     +0.2            yes
hdr_in_valid        parser ingress FF     setup, clk                      103.5      103.6     -0.1            yes
hdr_in_data[255]    parser ingress FF     hold, clk                       128.4      128.2     +0.2            yes
hdr_in_data[255]    parser ingress FF     setup, clk                      -59.1      -59.0     -0.1            yes
hdr_in_ready        parser ingress FF     clock to output, late, clk      303.7      303.4     +0.4            yes
hdr_in_ready        parser ingress FF     clock to output, early, clk     260.3      260.4     +0.0            yes
hdr_out_ready       write-back     FF     hold, clk                       130.9      130.7     +0.2            yes
hdr_out_ready       write-back     FF     setup, clk                      79.6       79.7      -0.1            yes
hdr_out_data[0]     write-back     FF     clock to output, late, clk      318.1      317.5     +0.6            yes
hdr_out_data[0]     write-back     FF     clock to output, early, clk     273.3      273.3     +0.1            yes
hdr_out_valid       write-back     FF     clock to output, late, clk      306.2      305.8     +0.4            yes
hdr_out_valid       write-back     FF     clock to output, early, clk     261.1      261.0     +0.2            yes
pt_in_data[325]     pass-through   FF     hold, clk                       58.7       61.1      -2.4            yes
pt_in_data[325]     pass-through   FF     setup, clk                      13.7       11.4      +2.3            yes
pt_in_side[0]       pass-through   FF     hold, clk                       91.7       91.6      +0.2            yes
pt_in_side[0]       pass-through   FF     setup, clk                      -26.4      -26.3     -0.1            yes
pt_out_data[71]     pass-through   FF     clock to output, late, clk      259.2      258.8     +0.4            yes
pt_out_data[71]     pass-through   FF     clock to output, early, clk     223.0      222.8     +0.2            yes
core0_req_valid     core port 0    FF     hold, clk                       127.9      127.9     +0.0            yes
core0_req_valid     core port 0    FF     setup, clk                      -58.5      -58.7     +0.2            yes
core0_req_data[7]   core port 0    FF     hold, clk                       121.0      120.8     +0.2            yes
core0_req_data[7]   core port 0    FF     setup, clk                      -59.9      -59.7     -0.1            yes
core0_rsp_data[7]   core port 0    FF     clock to output, late, clk      345.4      344.9     +0.4            yes
core0_rsp_data[7]   core port 0    FF     clock to output, early, clk     303.1      303.0     +0.1            yes
core1_req_valid     core port 1    FF     hold, clk                       125.3      125.1     +0.2            yes
core1_req_valid     core port 1    FF     setup, clk                      -45.3      -45.1     -0.1            yes
core1_req_data[23]  core port 1    FF     hold, clk                       125.4      125.2     +0.2            yes
core1_req_data[23]  core port 1    FF     setup, clk                      -60.6      -60.5     -0.1            yes
core1_rsp_data[23]  core port 1    FF     clock to output, late, clk      368.9      368.2     +0.6            yes
core1_rsp_data[23]  core port 1    FF     clock to output, early, clk     318.9      318.9     +0.0            yes
core2_req_valid     core port 2    FF     hold, clk                       113.4      113.1     +0.2            yes
core2_req_valid     core port 2    FF     setup, clk                      -28.3      -28.2     -0.1            yes
core2_req_data[39]  core port 2    FF     hold, clk                       138.5      138.3     +0.2            yes
core2_req_data[39]  core port 2    FF     setup, clk                      -64.7      -64.6     -0.1            yes
core2_rsp_data[39]  core port 2    FF     clock to output, late, clk      280.2      279.7     +0.5            yes
core2_rsp_data[39]  core port 2    FF     clock to output, early, clk     242.0      241.9     +0.2            yes
core3_req_valid     core port 3    FF     hold, clk                       131.2      130.9     +0.2            yes
core3_req_valid     core port 3    FF     setup, clk                      -45.2      -45.1     -0.1            yes
core3_req_data[55]  core port 3    FF     hold, clk                       141.4      141.1     +0.2            yes
core3_req_data[55]  core port 3    FF     setup, clk                      -72.7      -72.6     -0.1            yes
core3_rsp_data[55]  core port 3    FF     clock to output, late, clk      282.9      282.5     +0.4            yes
core3_rsp_data[55]  core port 3    FF     clock to output, early, clk     244.9      244.9     +0.0            yes
core4_req_valid     core port 4    FF     hold, clk                       113.8      113.6     +0.2            yes
core4_req_valid     core port 4    FF     setup, clk                      -33.7      -33.6     -0.1            yes
core4_req_data[71]  core port 4    FF     hold, clk                       124.0      123.8     +0.2            yes
core4_req_data[71]  core port 4    FF     setup, clk                      -60.5      -60.4     -0.1            yes
core4_rsp_data[71]  core port 4    FF     clock to output, late, clk      273.9      273.4     +0.4            yes
core4_rsp_data[71]  core port 4    FF     clock to output, early, clk     236.6      236.4     +0.2            yes
core5_req_valid     core port 5    FF     hold, clk                       106.0      105.8     +0.2            yes
core5_req_valid     core port 5    FF     setup, clk                      -23.3      -23.2     -0.1            yes
core5_req_data[87]  core port 5    FF     hold, clk                       129.5      130.6     -1.1            yes
core5_req_data[87]  core port 5    FF     setup, clk                      -67.2      -68.2     +1.0            yes
core5_rsp_data[87]  core port 5    FF     clock to output, late, clk      303.5      303.0     +0.4            yes
core5_rsp_data[87]  core port 5    FF     clock to output, early, clk     262.6      262.5     +0.1            yes
core6_req_valid     core port 6    FF     hold, clk                       118.5      118.4     +0.1            yes
core6_req_valid     core port 6    FF     setup, clk                      -47.7      -47.6     +0.0            yes
core6_req_data[103] core port 6    FF     hold, clk                       114.9      114.7     +0.2            yes
core6_req_data[103] core port 6    FF     setup, clk                      0.9        1.1       -0.1            yes
core6_rsp_data[103] core port 6    FF     clock to output, late, clk      289.6      289.1     +0.5            yes
core6_rsp_data[103] core port 6    FF     clock to output, early, clk     249.0      248.8     +0.2            yes
core7_req_valid     core port 7    FF     hold, clk                       123.5      123.3     +0.2            yes
core7_req_valid     core port 7    FF     setup, clk                      -46.5      -46.4     -0.1            yes
core7_req_data[119] core port 7    FF     hold, clk                       97.6       97.4      +0.2            yes
core7_req_data[119] core port 7    FF     setup, clk                      -10.2      -10.0     -0.2            yes
core7_rsp_data[119] core port 7    FF     clock to output, late, clk      277.6      277.2     +0.4            yes
core7_rsp_data[119] core port 7    FF     clock to output, early, clk     239.8      239.7     +0.1            yes
reg_req             register port  FF     hold, reg_clk                   31.7       31.5      +0.2            yes
reg_req             register port  FF     setup, reg_clk                  67.4       67.5      -0.1            yes
reg_wdata[31]       register port  FF     hold, reg_clk                   41.4       41.2      +0.2            yes
reg_wdata[31]       register port  FF     setup, reg_clk                  -9.5       -9.4      -0.1            yes
reg_rdata[0]        register port  FF     clock to output, late, reg_clk  145.9      145.5     +0.3            yes
reg_rdata[0]        register port  FF     clock to output, early, reg_clk 125.6      125.5     +0.1            yes
scan_en             scan           FF     hold, clk                       133.0      132.8     +0.2            yes
scan_en             scan           FF     setup, clk                      118.6      118.7     -0.2            yes
scan_en             scan           FF     setup, reg_clk                  64.4       94.1      -29.8           no, limit of the model
scan_in[0]          scan           FF     hold, clk                       105.0      105.2     -0.2            yes
scan_in[0]          scan           FF     setup, clk                      -46.5      -46.8     +0.3            yes
scan_out[15]        scan           FF     clock to output, late, reg_clk  143.1      142.7     +0.4            yes
scan_out[15]        scan           FF     clock to output, early, reg_clk 123.4      123.2     +0.2            yes
rst_n               reset          FF     hold                            none       none                      n/a, untimed in both
rst_n               reset          FF     setup, clk                      -117.1     44.3      -161.4          no, limit of the model
reg_rst_n           reset          FF     hold                            none       none                      n/a, untimed in both
reg_rst_n           reset          FF     setup, reg_clk                  -22.6      33.9      -56.5           no, limit of the model
=================== ============== ====== =============================== ========== ========= =============== ======================

The 156 arcs that the model can express agree within 2.4 ps
(``pt_in_data[325]`` hold at FF). Clock-to-output agrees within 0.7 ps.
Arcs that pass through the memory macros rest on their typical view and are
estimates.

Six arcs are bounded by ``set_max_delay -ignore_clock_latency`` in the
constraints: both reset pins, and scan_en into the reg_clk registers, which
the clk to reg_clk crossing bound covers. A Liberty check counts from the
clock pin, so the model subtracts the capture clock latency that the bound
leaves out. The model is optimistic there by 257.4 ps at SS and 161.4 ps at
FF on ``rst_n``, 95.2 ps and 56.5 ps on ``reg_rst_n``, and 47.2 ps and
29.8 ps on scan_en to reg_clk. These arcs are a limit of the model and are
not passed. The top level must keep the block's own bound on these paths.

Weaknesses found
================

The model's delay arcs carry no derate. Its setup and hold arcs agree with
the derated flat timing whether or not the instance is derated (within
4.2 ps), but read without the hand-off derates the model's clock-to-output
times are 5% optimistic, as the following table shows, and fail the limit. The model therefore agrees with the flat timing
only where the top level applies the block's cell and net derates to the
model instance. The integration notes do not say so.

====== ====================== =======================================
Corner Arc                    Largest difference without derates (ps)
====== ====================== =======================================
FF     clock to output, early +16.8
FF     clock to output, late  -17.0
FF     hold                   -3.3
FF     setup                  +1.3
SS     clock to output, early +28.8
SS     clock to output, late  -30.3
SS     hold                   -4.2
SS     setup                  -1.4
====== ====================== =======================================

HLB Integration Notes, section 8, now asks the chip level to derate the
model instance by the block's 5% on cells and nets.

Both Liberty models begin with a generated-by line that names the router
and its version, which reaches the integrator with the views.

Bad inputs
==========

Each reading was fed a spoiled copy of one view once, by
``bad_inputs.sh``, and failed each time. The following table gives the
cases.

================= ============================================ ==================================================
Reading           Spoiled input                                Failing items
================= ============================================ ==================================================
Views timing      Header input delay at SS raised by 10 ps     setup/func/SS: views 50.0 ps, sign-off 59.3 ps
Views timing      Sign-off setup WNS, func at SS, +3 ps        setup/func/SS: views 60.0 ps, sign-off 62.3 ps
Views timing      ``hlb.spef`` missing                         cannot run: hlb.spef is missing
Abstract          clk pin moved 10 nm off its M5 track         Pins on tracks: 1 off track, first clk
Abstract          RVTN obstruction added                       Obstruction layers, Obstruction layer types: RVTN
Abstract          VSS declared USE SIGNAL                      Signal pins, Supply pins, Signal pins on M9: VSS
Abstract          SIZE widened by 0.432 um                     SIZE against outline: SIZE 235.872 BY 190.08
Liberty arcs      Setup arc of core0_req_valid removed (SS)    SS: core0_req_valid has no setup arc against clk
Liberty arcs      FF model replaced by the SS model            clock to output: FF not faster than SS
Model against     Tables of hdr_in_ready scaled by 1.05 (SS)   hdr_in_ready clock_to_output_max: model 583.7
flat                                                           ps, flat 556.4 ps
================= ============================================ ==================================================

The arc removed from the SS model also failed the comparison with flat
timing.

What was not read
=================

The TT corner has no hand-off view and was not read. The model was
compared with flat timing for 41 ports in the functional constraints only,
not in the scan shift constraints, where scan_en is held and the ports see
no other arcs. The abstract was not loaded into a top-level layout, so pin
access by a router was not tried. ``hlb.gds``, ``hlb_lvs.v`` and the
antenna data of the abstract were not read. Of the sign-off figures, only
the slacks of the functional and scan shift modes at SS and FF were
compared.

The scripts of the readings stand in ``runs/r05_readings/``. They are a
record of this run and no test of the build. To repeat the readings on
another hand-off of the same commit, with ``PNR`` set to the router's
command as ``tools/tools.mk`` gives it::

    HANDOFF_DIR=build/handoff SIGNOFF_DIR=build/signoff/hlb \
      FINAL_ODB=build/flow/6_final.odb OUT_DIR=build/readings \
      runs/r05_readings/run_all.sh
