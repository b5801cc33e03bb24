====
Runs
====

Each row is one run of the flow that decided something. Slacks are at SS in
the functional mode unless the row says otherwise, and come from the
sign-off run where there is one, else from the flow's own report. A record
of each run stands beside this file.

==== ======== ========== ========= ========= ========== ==================== ====== ================ ======= =======
Run  Commit   Stage      WNS (ns)  TNS (ns)  Hold (ns)  Global route         DRC    Cell area (um2)  Util %  Cells
==== ======== ========== ========= ========= ========== ==================== ====== ================ ======= =======
r00  09719df  synthesis  (-0.535)  n/a       n/a        n/a                  n/a    6,681            n/a     49,788
r01  551aa7e  sign-off   +0.099    0         +0.005     652 over, 644 edges  2,421  9,191            49.9    68,026
r02  0f86bec  placement  -0.056    -0.280    n/a        n/a                  n/a    n/a              n/a     47,449
r03  40babbf  sign-off   +0.082    0         +0.003     0                    0      9,332            49.7    69,476
r04  af84b03  sign-off   +0.059    0         +0.009     0                    0      9,443            49.9    71,084
r05  01210c4  release    +0.059    0         +0.009     0                    0      9,443            49.9    71,084
r06  df3abcc  ECO        +0.060    0         +0.010     0                    0      9,462            50.0    71,232
r07  5a85223  release    +0.060    0         +0.009     0                    0      9,461            50.0    71,208
r08  a468d59  metal ECO  +0.060    0         +0.009     0                    0      9,461            50.0    71,208
r09  b8a996e  release    +0.060    0         +0.009     0                    0      9,461            50.0    71,208
r10  08cc6ff  placement  -0.111    n/a       n/a        n/a                  n/a    n/a              48.0    47,839
r11  234d827  sign-off   +0.063    0         +0.009     0                    0      9,579            50.2    72,061
r12  669e618  release    +0.063    0         +0.009     0                    0      9,579            50.2    72,061
r13  669e618  power      +0.063    0         +0.009     0                    0      9,579            50.2    72,061
r14  180d183  sign-off   +0.063    0         +0.009     0                    0      9,579            50.2    72,061
r15  27b47e7  ECO        +0.002    0         +0.001     0                    0      n/a              n/a     n/a
r16  8f06a1e  release    +0.002    0         +0.001     0                    0      8,952            48.8    66,748
r17  0c4e8bf  release    +0.002    0         +0.001     0                    0      8,952            48.8    66,748
r18  166df9c  demand     n/a       n/a       n/a        0                    n/a    8,952            48.8    66,748
r19  380e977  placement  -0.091    -11.9     n/a        0                    n/a    n/a              57.2    n/a
r20  c689ff1  sign-off   +0.027    0         +0.003     0                    0      9,156            58.6    65,567
r21  f694345  CI         n/a       n/a       n/a        n/a                  n/a    n/a              n/a     n/a
==== ======== ========== ========= ========= ========== ==================== ====== ================ ======= =======

Runs r06 and r07 are the ECO of release 1.1 on the release 1.0 database,
signed off with ``signoff/hlb_eco.toml``, and r07 is the release run of
release 1.1. Run r08 is the metal-only ECO of release 1.2 on the release 1.1
database, signed off with ``signoff/hlb_metal.toml``, and r09 is the
release run of release 1.2. Runs r10 and r11 are the 1 GHz grade
(release 2.0), signed off with ``signoff/hlb_1g.toml``: r10 is release
1.2's RTL synthesized and placed at 1 GHz, with its functional placed slack
(``scan_en`` left out) in the WNS column, r11 the grade's closure and r12
its release run. Run r13 reads release 2.0's sign-off power by group, and
r14 signs off releases 1.0 to 2.0 again with a longer patience (the
grade's figures in its row). Runs r15 and r16 are release 2.1, signed off
with ``signoff/hlb_1g_lp.toml``: r15 the closure trials, with the ECO
stage's own figures on the extracted layout, r16 the release run, and r17
the recorded figures, the release sign-off and all five configurations
signed off in one clean clone (release 2.1's figures in its row). Runs r18
to r20 are release 3.0, signed off with ``signoff/hlb_compact.toml``: r18
measures the routing demand of release 2.1's layout (its figures in the
row), r19 builds three trial outlines to placement (the chosen trial's
functional placed slack in the row), and r20 is the derivative's closure
and sign-off. Run r21 adds mutants and coverage of the shipped RTL to CI
and times CI on a clean clone.

The synthesis figure in parentheses is the estimate before buffering. Cell
area counts standard cells without macros, and Cells counts synthesized
cells for synthesis and placed instances for a layout.
