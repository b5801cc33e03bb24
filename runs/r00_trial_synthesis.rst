===================================
Run r00: trial synthesis and sizing
===================================

The first synthesis of the complete RTL (commit 09719df) at the slow corner
with the restricted cell list gave 49,788 cells, of which 12,553 are
registers, 106 clock gates and 10 memory macros, and 18,239 um2 of area
(11,558 um2 of macros). The waiter table was synthesized at its planned size
of 64 entries.

The sizing rule sets ``WAITERS`` between 40 and 64 to bring the cell count
nearest 50,000. At 64 entries the count is 212 cells below 50,000, and a
smaller table can only lower it, so 64 is kept. With 64 entries the table is
indexed by port and thread and never fills, which also removes the retry path
(HLB Design Review, R18). No synthesis below 64 entries was run, because the
count can only fall with fewer entries.

The following table gives the figures.

============================ ==========
Figure                       Value
============================ ==========
Cells                        49,788
Cells without buffers, ties  49,713
Registers                    12,553
Clock gates                  106
Area                         18,239 um2
SLVT share                   1.2 %
Restricted cells used        0
============================ ==========

Timing by the synthesis estimate met 1,176 ps with 5 ps to spare. Its plain
report before buffering showed -535 ps on the waiter match and the
next-ticket write data, which are fan-out paths that placement buffers.
