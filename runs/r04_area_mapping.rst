r04: area mapping study
=======================

The third attempt at the planned cell count. At IDS = 96 the synthesized
netlist has 74,544 cells (67,303 logic cells without buffers and ties, by
the sign-off tool's size check) against the plan's 50,000. The first two
attempts were the ID count (r01, 128 to 96) and the area pass on the
sequencer slices (r03). This one kept the RTL of commit d4d6545 and changed
only the technology mapping. The speed script that the flow uses
(``abc_speed.script``) runs five rounds of ``&syn2``, ``&if -g`` and
``&synch2``, which restructure logic for depth and can duplicate it, so we
mapped once with the kit flow's area script (``abc_area.script``: ``dch``,
``map -B 0.9``, then buffering and sizing) instead::

   FLOW_OUT=build/flow_area SYNTH_ABC=area yosys -c flow/synth.tcl

=================== ============ ============
                    speed script area script
=================== ============ ============
cells               74,544       86,765
area (um2, macros)  12,963       13,631
=================== ============ ============

The area script gave 16% more cells and 5% more area. Its ``buffer -c`` and
sizing steps add the buffers that the speed script leaves to placement, and
the mapping itself saved little, so the suspected duplication is not where
the cells are. The flow keeps the speed script. The run stopped at synthesis,
so no placement or timing figure exists for the area netlist.

The cell count stays a missed target after three attempts. Its cause is the
register count: 11,837 flip-flops (96 IDs with their states, generations,
counters and dependency counts, and the eight lanes' FIFOs with their
stamps), which with their next-state logic exceed the plan's unit estimates.
Cutting further would cut function: IDS is at the bottom of its range, and
the lane depth and the counter and generation widths are those of the
specification.
