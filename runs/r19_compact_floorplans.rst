=============================================
Run r19: candidate floorplans of release 3.0
=============================================

Cause
=====

Release 3.0 needs an outline of at most 38,000 um2 with an aspect of 1.05
to 1.30 (HLB Specification, section 18.1). Run r18 showed that a band
holding a counter macro cannot shrink enough, that the channels must stay
near 12 um and that the strips are set by their cells. This run builds
three outlines to global placement, with the now-serving macro at release
2.1's place and out of the crossbar span, and chooses one.

Trials
======

Each trial is ``compact/trials/NAME.tcl`` over ``compact/settings.tcl``,
built by ``make cp-trial TRIAL=NAME THREADS=4`` in
``build/compact/trials/NAME``: the derivative's floorplan script, the
placement stage of release 2.1, a global route of the placed database with
the track profile of run r18, and ``scripts/path_classes.tcl``, which gives
the worst setup path at SS of each path class, with ideal clocks, before
timing repair and without ``scan_en``. The next-ticket macro stands in the
north band over bank 0 in every trial, and the header pins start at the
bank row's edge. Each trial took about three minutes.

The following table gives the floorplans. Band heights count from the core
edge to the row, pin pitches are the mean per layer along an edge.

======== ================== ======== ====== ======== ============= ======================
Trial    Die                Area     Aspect Channels Strips        Pins S / W / E
======== ================== ======== ====== ======== ============= ======================
a125w    218.16 x 172.80 um 37,698   1.2625 12.00 um 16.04 um      0.312 / 0.309 / 0.307
b110w    205.20 x 183.60 um 37,675   1.1176 10.00 um 13.55 um      0.293 / 0.309 / 0.309
c105w    200.88 x 187.92 um 37,749   1.0690 9.00 um  13.39 um      0.286 / 0.309 / 0.309
======== ================== ======== ====== ======== ============= ======================

Bands are 43.44 and 41.04 um (north and south) at 1.25, 47.76 and 47.52 at
1.10, and 49.92 and 49.68 at 1.05. Trials ending in ``w`` place the
now-serving macro at the south band's west end, ``a125c``, ``b110`` and
``c105`` in the middle of the south band as in release 2.1, and ``a125``
at the east end under bank 7. The first run of ``c105`` snapped its core to
an aspect of 1.0455, outside the range, and the floorplan script now moves
the width a grid step until the aspect is within it.

Figures
=======

The following table gives the track use of each trial's global route
(gcells over capacity, worst column share of the bands on M2, M4 and M6, of
the bank row on M6, worst row of channel 2 and of the strips on M3, M5 and
M7) and its worst functional setup slack by class, in ps.

======== ===== ========== ====== ====== ====== ====== ====== ======== ======= ========
Trial    Over  Bands N/S  Row    Ch. 2  Strips Lock   Write  Crossbar Waiters Ports
                                               stage  data   return           in/out
======== ===== ========== ====== ====== ====== ====== ====== ======== ======= ========
a125w    0     80 / 80%   82%    84%    35%    +11    -91    -25      -16     -5/+42
a125c    18    84 / 101%  90%    83%    39%    -29    -210   -12      +21     -2/+15
a125     0     70 / 93%   83%    83%    44%    -125   -50    -43      -61     -60/+20
b110w    2     76 / 81%   73%    85%    66%    -42    -122   +16      +1      -60/-21
b110     8     78 / 92%   76%    85%    71%    +35    -67    -108     -83     -76/-40
c105w    0     75 / 67%   75%    86%    68%    +48    -113   -74      +22     -4/-74
c105     1     78 / 87%   74%    85%    76%    +16    -48    -231     -93     -35/-35
======== ===== ========== ====== ====== ====== ====== ====== ======== ======= ========

Release 2.1's placement gives -109 (lock stage), -61 (write data), +72
(crossbar return), +41 (waiters) and -58/+41 ps (ports) on the same
classes, and 76 / 81% in its bands.

A few lines of the worst path of ``c105`` show why single figures vary so
much between trials::

     8   18.7  424.1  230.1  674.6 ^ rebuffer2782/Y (HB1xp67_ASAP7_75t_R)
     1    7.0  238.4  210.3  884.9 v _070210_/Y (AOI22xp5_ASAP7_75t_R)
                                  -231.0   slack (VIOLATED)

The placement's design repair leaves high-fanout selects on small cells,
which timing repair later sizes, so a class moves by tens of ps from one
placement to the next. The track use and the pins do not.

Diagnosis and choice
====================

- In the middle of the south band the now-serving macro overflows the band
  at 1.25 (101%, 18 gcells over) and takes it to 87 to 92% at 1.05 and
  1.10. At the east end it draws the lock unit across the die (-125 ps).
  At the west end, beside the lock unit and the waiter table that the
  placer puts there in every trial, the bands peak at 80% or less and the
  lock path gains.
- Only the 1.25 outline keeps the mean pin pitch at 0.3 um per layer or
  more on every edge; the south edge falls to 0.293 and 0.286 um at 1.10
  and 1.05.
- The strips of 13.4 to 13.6 um at 1.05 and 1.10 reach 56 to 76% of their
  vertical tracks, against 35% at 16.04 um.
- Channel 2 stays at 84 to 86% in every trial, with 9, 10 or 12 um, so
  narrowing the channels gains nothing.

``a125w`` is chosen: no overflow, bands at 80%, pins at 0.3 um or more,
and the best worst functional slack, -91 ps, within release 2.1's -109 ps.
Its settings became those of ``compact/settings.tcl``, with the header
pins 0.5 um from the row's edge (section 18.4) and spares on a 16.2 um
pitch. That layout, built with ``make cp-place THREADS=8``, places at
-79.0 ps functional (port 0's request to bank 6's write data, a select
tree), with the lock stage at +64 ps, the crossbar return at -40 ps, the
ports at -12/+43 ps, and its bands at 84 / 82%.

Not run
=======

Each trial is one placement at one thread count; no trial was repeated
with other seeds or counts, so the slack columns carry the spread shown
above. Aspects between 1.13 and 1.24 were not built, since below about
1.16 the south pins fall under 0.3 um and 1.25 already meets every
measure.
