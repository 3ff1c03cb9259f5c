r18: the many-input cells padded in every legalization (stopped by a tool crash)
================================================================================

r18 was to run the flow from the floorplan with every legalization keeping
one free site on each side of 13 kinds of cells with four or more inputs, in
all three flavours (39 masters, about 12,000 cells), against the two patches
of selection logic where r16's detailed routing stalled (design review F11).
It produced no database.

Two ways of setting the padding were tried (commits 073e238 and e4cf8ad):

* ``set_placement_padding -masters`` in ``flow/tct_setup.tcl``, before the
  stage's ``read_db``: CI's stitch stage stopped with a segmentation fault in
  ``dpl::Padding::padLeft``, under ``dpl::Opendp::prePlaceGroups``.
* The same command after each stage's ``read_db``: CI's global-placement
  stage stopped at its legalization with a segmentation fault in
  ``dpl::Opendp::checkPixels``, under ``diamondSearch``, ``prePlace`` and
  ``placeGroups``, the legalization of the unit fences.

The r18 run itself was stopped during global placement once CI had shown the
second crash. The padding was taken out again (commit b0e52c0), so the flow
is that of r17. Padding inside the fences by another route (per instance,
or by a lower density for the commit path's fence) has not been tried.
