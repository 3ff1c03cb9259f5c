r22: the global placer's repair buffers out of the fence edges
===============================================================

r22 and r22b start from the power grid of r20's rebuild (synthesis,
floorplan, scan insertion and the grid are r20's; see the rebuild in
:doc:`r20_oldest_stamp_in_the_merge_fence`) and run global placement onwards
on three threads, each in a worktree of its own with one uncommitted change
to ``flow/place_global.tcl`` (described below), beside the resumed detailed
routing of r20 (see r20's record). r22 was stopped after placement; r22b ran
to the end of the global-routing stage. Neither change is in the flow, which
stays r20's.

Cause
-----

The timing-driven rounds of global placement repair the design as they go,
and by default they keep what they insert. In r20 they kept 6,975 buffers
(named ``place1`` and so on). Those buffers join no fence, so the placer
pushed every one of them out of the exclusive unit fences, to the nearest
rows that no fence holds. ``scripts/buffer_map.tcl`` on r20's global
placement counts none inside a fence and shows them piled along the fence
edges: in the bands just above the sequencer slices (y 66 to 72 um), in the
2 um between the lanes and the banks (y 28.6 to 30.6 um) and along the top
of the merge fence (y 42 um). An excerpt, bins of 10 by 2 um, x 0 to 120 um
(the hot patch of design review F11 is x 40 to 70 um, y 60 to 70 um; slice
0's fence is x 7.3 to 63.1 um, y 44.1 to 68.8 um, slice 1's x 63.1 to
118.8 um, y 44.1 to 66.5 um)::

     y \ x   0  10  20  30  40  50  60  70  80  90 100 110
      74.0   1   .   .   1   4  10  11   2   2   4   3   7
      72.0   1   .   .   5  10  21  15   7   6   5  11  23
      70.0   1   1  25 106  67  56  61   3  15  12   7  25
      68.0  11  22  46  41  66  21  52  12  50  30  22  37
      66.0   .   .   .   .   .   .  57  61  63  64  49  40
      64.0   .   .   .   .   .   .   .   .   .   .   .   .

Of the 568 buffers in the 5 um above slice 0 (x 7.3 to 63.1 um, y 68.84 to
74 um), 141 join only cells of slice 0's fence and 314 join slice 0's cells
and unfenced cells, so their wires leave the fence and come back. That band
filled 86% of its area with cells and 27.7 signal pins per um2 in r20's
placement (x 40 to 62 um, y 68.8 to 70.5 um, ``scripts/patch_density.tcl``),
the densest strip of the block, and the detailed router's markers after
round 5 lay in the top rows of slice 0's fence beneath it: 2,133 of the
2,141 markers of the patch stand at y 64 to 70 um, and none east of x 64 um.

Changes tried
-------------

r22
  ``global_placement ... -keep_resize_below_overflow 0``: the timing-driven
  rounds repair virtually, weigh the nets on the repaired timing, and take
  their buffers out again, so that the electrical repair after the fences
  come off (``flow/place.tcl``) buffers those nets where their cells stand.
  Each virtual round spent about 25 minutes undoing its repair, and the
  placement came out different: half-perimeter wire length 913,822 um before
  legalization against r20's 663,334 um (r20's figure counts its buffered
  nets), and -314.5 ps of setup after placement (TNS -136,123.7 ps), with
  chains of ``wire`` buffers from the core's ``cdone_id`` registers to slice
  1 and from slice 0 to slice 3. It was stopped during clock-tree repair.
r22b
  The timing-driven rounds as in r20, then ``remove_buffers`` on the
  ``place<number>`` buffers that they kept, before legalization. Global
  placement is r20's up to that point (the same 6,975 buffers), and the
  electrical repair after the fences come off puts 6,768 buffers into 1,573
  nets where their cells stand (r20: 401 into 30 nets), and the setup repair
  291 more (r20: 13).

Results
-------

Figures of ``scripts/patch_density.tcl`` on the placements (share of the
area in cells, signal pins per um2) and of the stages' timing reports, at
SS on the placement or global-route parasitics:

========================================== ===================== ===================== =====================
figure                                     r20 (rebuild)         r22                   r22b
========================================== ===================== ===================== =====================
global placement, half-perimeter wire      663,334 um (buffered) 913,822 um            606,077 um (buffers
before legalization                                                                    taken out)
buffers of the repair after placement      401 in 30 nets        4,916 in 1,560 nets   6,768 in 1,573 nets
setup after placement (TNS), hold          +1.8 ps (0), -7.5 ps  -314.5 ps             -12.2 ps (-264.4 ps),
                                                                 (-136,123.7 ps),      -7.5 ps
                                                                 -7.4 ps
standard cells after placement             75,556                .                     75,035
band above slice 0, x 40-62, y 68.8-70.5   86.2%, 27.7           .                     55.5%, 21.5
band above slice 0, x 40-62, y 70.5-72     69.9%, 23.2           .                     49.0%, 17.6
slice 0's top rows, x 40-62, y 66-68       79.3%, 24.5           .                     85.4%, 24.1
slice 0's top rows, x 40-62, y 68-68.84    56.4%, 12.2           .                     71.4%, 15.5
F11 patch, x 40-70, y 60-70                60.5%, 16.0           .                     62.0%, 15.8
band above slice 2, x 290-320, y 64.2-66   72.9%, 25.3           .                     51.1%, 19.4
between lanes and banks, y 28.6-30.6       41.9%, 12.6           .                     26.9%, 9.4
setup after the clock tree (TNS), hold     +0.2 ps (0),          .                     -17.7 ps (-620.5 ps),
                                           -102.0 ps                                   -100.7 ps
hold instances (core SS and FF, cfg FF,    3,481, 317, 0         .                     3,324, 295, 0
cfg SS)
first global route                         36.33%, no overflow,  .                     33.55%, no overflow,
                                           1,118,103 um                                1,045,845 um
end of the global-routing stage: setup     -5.8 ps (-28.2 ps),   .                     -65.1 ps (-4,153.5 ps),
(TNS), hold, cells                         +13.5 ps, 81,169                            +10.2 ps, 81,009
========================================== ===================== ===================== =====================

r22b empties the bands along the fence edges and routes globally with 6.5%
less wire and no overflow, but the repair buffers of slice 0's nets now
stand in slice 0's own top rows, so the patch of F11 holds as many cells and
pins as before. Its setup at the end of the global-routing stage is 59 ps
worse than r20's: the worst paths run into the merge network's oldest-stamp
registers (``merge_oldest[5]``, -65.1 ps), from slice 3's ``commit_valid``
into state macro 0 (-61.6 ps) and within the merge banks' head entries
(-51.1 ps). It passes the global-routing bar, but whether the detailed
router gains in the patch has not been tried: r22b needs its own detailed
route to round 5 beside r20's counts (69,996, 32,507, 30,711, 11,065, 7,900
and 6,120, with 2,141 markers in the patch), which did not fit beside r20's
resumed routing in memory. Until then the flow stays r20's.

The change of r22b, after ``unset_dont_touch [get_nets test_en]`` in
``flow/place_global.tcl``::

  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^place[0-9]+$} [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
  if {[llength $kept]} {
    remove_buffers [get_cells $kept]
  }
