r06: placement at a density of 0.50
===================================

r05 overflowed in global routing in the west 60% of the strip, where the
cells had packed to the placer's target of 0.62 while the north-east stayed
empty. r06 tested the obvious cure: the same netlist (synthesis and
floorplan of r05) with the global placement target and the unit fences at
0.50, and global routing with the tree's non-default rules taken off first,
as in the r05 variant. Flow of commit 867737b; global routing was started by
hand with ``flow/grt.tcl`` on the r06 tree database, because the make rule
would first have synthesized the changed ``flow/synth.tcl`` again.

The cells now reach the east end (slice 31 ends at 403.7 um in both runs,
but slices 29 and 30 start 15 um further east), and global routing spreads
its overflow over the whole middle of the strip instead of the west. But
the wires grew, timing lost 280 ps and the overflow rose by half:

=================================== ============================ ============================
                                    r05 (0.62)   r06 (0.50)
=================================== ============================ ============================
placed setup, ideal clocks (ps)     -29.9        -308.4
placed TNS (ps)                     -113.3       -247,215.8
setup after the tree (ps)           -165.5       -393.0
hold after the tree (ps)            -165.5       -119.3
slice means, spread (ps)            90.3         65.5
port registers, spread (ps)         66 and 104   58 and 59
global route wire length (um)       2,234,036    2,463,753
overflow, M2 / M4 / M6              131,951 / 126,860 / 46,772   204,410 / 187,102 / 61,033
overflow, total                     311,196      461,909
=================================== ============================ ============================

::

   Layer   Resource   Demand    Usage     Overflow
   M2      753034     883786    117.4%    204410
   M4      772512     870209    112.7%    187102
   M6      534077     535258    100.2%     61033
   M3      972863     764500     78.6%      4238
   M5      737110     474332     64.3%      2992
   M7      471392     161259     34.2%      2134

.. image:: img/r06_congestion.png

So the overflow is not local packing but the strip's horizontal demand as a
whole: in both runs M2, M4 and M6 carry nearly all of it while M5 and M7
stay at two thirds and one third. In a strip five times as wide as tall with
the data flowing along it, the horizontal layers carry most of the wire, and
the grid takes a share of each (M2 rails, M6 straps at 5.4 um). The worst
setup path in r06 is a clock-gate enable from the commit path's
``cdone_id`` that now fans out over 150 um of buffered wire to the gate
copies of several slices.

The flow goes back to r05's densities. What the next run should change,
in order of what it buys: a taller outline at the same area, so that more of
the wire runs vertically (the outline is still open, and the aspect ratio is
the plan's); fewer or narrower M6 straps where the drop allows; and less wire
on the gate enables, which the slice copies multiply.

Not done: detailed routing, GDS and the routed sign-off, as in r05.
