================================================
Run r18: routing demand of release 2.1 by region
================================================

Cause
=====

The compact derivative (HLB Specification, section 18) must fit release
2.1's crossbar into at most 38,000 um2. The implementation plan's band model
counted only M4 and M6 and gave 129% use in release 2.1's south band, which
routes clean, so it could not choose an outline. This run measures the
demand and the capacity that the router sees, per region, layer and gcell
column, on release 2.1's own layout.

Method
======

``scripts/route_measure.tcl`` reads a database, runs the routing stage's
first global route (layers M2 to M7, the stage's layer adjustments and its
constraints) and calls ``report_track_profile`` of
``flow/track_profile.tcl``. The regions are found from the core and the
macros: the north and south bands from the core edge to the bank row, the
row over the banks, each channel, the end strips at the row's height and
each counter macro. For each gcell column (horizontal layers) or row
(vertical layers) it counts the route's wires crossing the gcell edges, and
takes as usable the gcell capacity less the grid's blocked tracks
(obstructions, straps, rails, adjustments). The wire counts equal the
router's own demand on M2 and M3 and come within 0.3 to 1.1% on M4 to M7,
the difference being the clock nets' extra weight. Both runs below took
about 10 s at 4 threads and repeat exactly.

The script fails with a message and exit 1 on a missing database, an unset
database name, a database without banks ("the design has no
fakeram_256x128 bank, so the bank row can't be found") and a database
without a global route. ``scripts/congestion_map.py`` fails on a missing
gcell file, a wrong header and a line that does not parse. Each case was
run once.

Figures
=======

The global route of release 2.1's ``4_cts.odb`` ends with 0 gcells over
capacity, as the release's routing stage did. The following table gives the
worst column or row of each region on that route, with the same figures on
the placed database (``3_place.odb``) in brackets.

=============== ======== ================== ============== ================ ===============
Region          Size     Layers             Wires, most    Usable per um    Worst share
=============== ======== ================== ============== ================ ===============
North band      49.92 um M2 + M4 + M6       1,686 [1,738]  48.4             74.3% [76.4%]
South band      51.84 um M2 + M4 + M6       1,611 [1,636]  47.2             84.5% [80.7%]
Bank row        84.00 um M6                 818 [723]      11.5             84.9% [74.8%]
Channel 0       12.00 um M3 + M5 + M7       371            58.9             52.5%
Channel 1       12.00 um M3 + M5 + M7       513            59               71.9%
Channel 2       12.00 um M3 + M5 + M7       596 [604]      59               83.9% [84.6%]
Channel 3       12.00 um M3 + M5 + M7       285            60               39.5%
West strip      24.68 um M2 + M4 + M6       1,326          n/a              42.8%
East strip      24.68 um M2 + M4 + M6       1,267          n/a              32.7%
=============== ======== ================== ============== ================ ===============

Per layer, a band's usable tracks per um of height are about 16.3 on M2,
19.8 on M4 and 11.6 on M6, so M4 and M6 give 31.4 per um against the
plan's 32.6, and M2 a third of the total. The vertical layers in the bands
peak at 24.9% (north) and 35.4% (south). Over the banks, M5 is at 17.6% and
M7 at 25.9%.

Diagnosis
=========

The model's 1,280 wires a band are too few away from the macros and too
many at them. The south band's worst column, at x 111.7 um, is the
now-serving macro's, which blocks M2 to M4 over 33.6 um of the band: 1,071
wires on 1,268 usable tracks. Elsewhere the north band carries up to 1,686
wires, at 48.6 usable tracks per um, which needs 34.7 um of band at full use
and 41.1 um at the 84.5% that release 2.1 routed. A band that keeps a
counter macro in the crossbar span needs 47.8 um at full use, more than an
outline of 38,000 um2 gives at any allowed aspect. Channel 2's south mouth
needs 10.0 um of its 12 um at full use, so narrower channels would
overflow there. The strips use under half of their tracks, so their cells,
not their wires, set their width.

Fix
===

The derivative moves both counter macros out of the crossbar span, keeps
the 12 um channels and gives the taller band to the north, where demand is
higher (HLB Specification, sections 18.2 and 18.3). The same script then
measured each candidate floorplan at placement (run r19).

Not measured
============

Release 2.1's detailed route was not measured, only global routes of its
placed and clock-tree databases. The demand was taken at release 2.1's
density of about 33% outside the macros. At the derivative's higher density
local wiring adds to it, which the trial floorplans measure directly.
