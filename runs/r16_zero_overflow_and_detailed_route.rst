r16: no overflow at the first global route, and detailed routing
================================================================

r16 takes r15's hold-stage database (the databases up to the hold stage were
copied and their stamps rewritten for the new folder) and runs global
routing with commit c3bd3a5 on six threads, then detailed routing on eight.

Global route
------------

With a tenth of M4 to M7 held back instead of a sixth, the first global route
leaves no overflow on any layer, with 37.45% of the resources used:

=========== ========== ========== ========== ========
layer       resource   demand     usage      overflow
=========== ========== ========== ========== ========
M2          700,868    336,367    47.99%     0
M3          913,857    406,799    44.51%     0
M4          825,064    367,718    44.57%     0
M5          790,016    196,422    24.86%     0
M6          652,086    304,537    46.70%     0
M7          571,163    55,939     9.79%      0
=========== ========== ========== ========== ========

This is the bar of design review F7 for going on to detailed routing. r11
left 802 overflows at the same outline, r15 42.

Setup on the global routes read -191.6 ps before the repairs, -48.7 ps at the
end of the setup repair and -99.5 ps (TNS -5,840.5 ps) at the end of the
stage, after the hold repair and the incremental routes; hold +10.0 ps. The
stage ends with 81,279 cells without the 4,872 taps.

The worst path, ``inspect_id[2]`` into slice 0's ``inspect_word[18]``, lost
132 ps to clock skew: launched at 506.3 ps and captured at 374.4 ps. Read with
SS alone on the global routes, the slice means spread from 409.5 to
511.7 ps, the west half late, where the tree stage had balanced them to
within 24 ps on placement parasitics. r17 balances them again on the routes.

Detailed route
--------------

The detailed router runs to its own limit on rounds (``flow/route.tcl``), on
eight threads. It held up to 35 GB of the machine's 47, so no second
detailed route can run beside it. The first round took 30 minutes, the next
about 15 to 20 each. After round 6 it gained only a tenth a round, and it
was stopped there, before any database was written:

====== ============
round  violations
====== ============
0      73,828
1      36,101
2      35,690
3      15,749
4      12,001
5      10,329
6      9,312
====== ============

The report after round 5 (``route_drc.rpt-5.rpt``) puts 9,450 of the 10,329
violations in the north band (y 60 to 78.84 um), nearly all at two places,
x 105 to 120 um and x 40 to 60 um. No other 20 um column holds more than
about 560. They are end-of-line keep-outs, shorts and
spacing on M2 to M4 and cut spacing on V3 and V4. The place at x 105 um lies beside
the north-west corner of the west dependents macro (x 120.8 to 129.2 um, up
to y 69.6 um), whose pins face east; the one at x 40 um has no macro near
it. Neither is a pin cluster: the north pins lie between x 100 and 300 um
on M5, spread evenly. The cells there sit at 55% of the area, less
than elsewhere (66% at x 60 to 80 um, y 40 to 60 um, with few violations),
but they are the commit path's wide selection logic: in the 15 by 9 um patch
at x 105 um, 165 OA22x2, 41 AND4x1, 35 AND3x1 and 23 OA33x2 among some 600
cells, and at x 40 um 288 OA22x2, 71 AND4x1 and 41 OA33x2. Those
many-input cells pack more pins into the area than M2 and M3 can reach. The
picture shows the violations in cells of 2 um, white at 249 or more:

.. image:: img/r16_route_round5.png

r18 tried to give the many-input cells one free site on each side in every
legalization; the legalizer crashed in the unit fences, and the padding was
taken out again.
