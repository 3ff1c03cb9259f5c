r07: fence assignment, slice fences and timing-driven placement
===============================================================

r05 and r06 read the global-route overflow as the strip's horizontal demand
as a whole. A count of the wire at global placement found a narrower cause.
Of the 1.07 m of horizontal half-perimeter wire (against 0.22 m vertical),
1,475 nets longer than 200 um carried 0.47 m, and most of them were counter
bits of the banks. Each bit ran from its bank to the west end, because the
fence search had walked from the AXI registers through the inspect registers
into the banks' read-out multiplexers and put them all in the west fence.
The netlist, floorplan and power grid are those of r05, with synthesis
keeping the bus ports (commit 0bcaf0e). The flow is that of commit e98b8dd.

Fence assignment
----------------

``flow/fences.tcl`` now stops its search at registers that belong to no
unit, and the zero-flag registers (named after the top's nets) join their
bank. Horizontal wire fell by a third, and global-route overflow by 83%:

========================================= ============================ ============================
                                          r05 fences   first fix
========================================= ============================ ============================
horizontal wire at global placement (um)  1,067,139    741,380
nets longer than 200 um                   1,475        623
global-route wire length (um)             2,234,036    1,576,148
overflow, M2 / M4 / M6                    131,951 / 126,860 / 46,772   19,951 / 26,876 / 5,516
placed setup, ideal clocks (ps)           -29.9        -208.8
setup after the tree (ps)                 -165.5       -276.6
========================================= ============================ ============================

The overflow left sat in columns over the tag maps and the row macros
(picture ``img/r07_congestion_first.png``). The macros block M2 to M4, so M6
is the only horizontal layer over them. A list of the nets in those columns
showed two kinds: the lane FIFOs' entries, whose read multiplexers the search
had put in the merge fence, and per-ID logic of the sequencer slices, which
were not fenced and had spread into the lane band. A second rule keeps a gate
out of a unit when its nearest fan-in register belongs to another unit, so
read multiplexers stay free and the placer puts them near the FIFO. That
took the overflow to 33,009, 73% of it still horizontal over macros.

Slices and placement
--------------------

Four placements were tried on this netlist:

============================================== ========== ========== ============
variant                                        placed     after the  overflow
                                               WNS (ps)   tree (ps)  (5 rounds)
============================================== ========== ========== ============
slices unfenced                                -181.9     -321.4     33,009
slices fenced over their banks                 -404.3     -459.1     33,205
slices fenced in the north middle half         -615.9     .          .
lane band blocked between the lanes            diverged   .          .
slices over their banks, timing-driven         +1.3       -199.2     2,060 (12 rounds)
============================================== ========== ========== ============

Blocking the lane band (hard, and at 30% density) left too little room, and
global placement diverged both times (GPL-0305, GPL-0307). The timing-driven
placement with three reweighting rounds is the one kept: its placement repair
ends at +1.3 ps with no failing endpoint, 1.8% SLVT and 45% utilization.
Its rounds took about 40 minutes, so CI places without them.

Global routing of the kept placement used a reserve of a quarter on M2 and
M3 and a sixth above, and twelve rounds. Before setup and hold repair it
left 2,060 overflows and 1,226,676 um of wire. The final stage, after the
setup repair of the tree stage and 10,704 hold buffers (5.1% of area),
left this::

   Layer   Resource   Demand    Usage    Overflow
   M2      752129     397444    52.8%    200
   M3      972863     481104    49.5%    27
   M4      863877     407510    47.2%    1234
   M5      827236     246118    29.8%    48
   M6      607863     259652    42.7%    848
   M7      537063     53677     10.0%    31
   Total   4561031    1845505   40.5%    2388

The wire is 1,285,111 um. The rest of the overflow is over the first row
macro (``img/r07_congestion.png``), where slice 1 meets the core. On
global-route parasitics the flow's own timing reads -533.3 ps of setup (TNS
-283,478.7 ps) and -84.7 ps of hold. The same database on placement
parasitics reads -38.7 ps of setup, so the hold buffers cost no setup, and
the difference lies in the global-route estimate. Only the extracted
parasitics of the routed block will settle it.

Setup repair after the tree
---------------------------

``repair_timing -setup`` after the tree had made no move in r05. Bounded
(``-repair_tns 100 -max_iterations 600 -skip_last_gasp``), it now works
through all 1,471 failing endpoints. On the kept placement it took 27
minutes and brought setup after the tree from -199.2 ps (TNS -72,235.5 ps)
to -40.7 ps (TNS -475.8 ps), adding 0.2% of area. It ran on the stage's
database in an OpenROAD session of its own with four threads, and is now
the last step of ``flow/cts_repair.tcl``.

The global-routing stage first repaired slew and hold on global-route
parasitics, as in r05. Each repair's incremental routing then ran for over
half an hour without ending, so that run was stopped. Hold is now repaired
on placement parasitics ahead of global routing, and the slew repair of the
tree stage stands.

Detailed routing
----------------

The first detailed route (``droute_end_iter 30``) stopped at once with
DRT-0509: the router no longer takes its layers as options, so the stage now
sets them with ``set_routing_layers``. The second ran with 14 threads: pin
access took 8 minutes, the first round 30 minutes and 33 GB, and it left
66,225 violations. The second round ran at the same pace (54,190 at 30% of
its work), so thirty rounds could not end in the time left, and that run was
stopped. The stage now runs two rounds, so that every sign-off check gets a
figure, however dirty.

The two-round run took 71 minutes and 39 GB on 14 threads, and left 25,538
violations. Its report lists 24,655 entries, the end-of-line keep-out rule
stopping at 10,000 (the router's cap for one kind):

======================================= ========
kind                                    entries
======================================= ========
end-of-line keep-out (Lef58EolKeepOut)  10,000
metal spacing                           5,061
short                                   4,797
end-of-line spacing                     2,534
cut spacing table                       1,480
other                                   783
======================================= ========

They lie on M2 (7,422), M3 (7,330) and M4 (5,640), with 1,266 on M5 and
1,123 on M6. That run then stopped in filler placement (DPL-0050: no filler
for the RVT rows' neighbours) before it wrote the routed database. The stage
now writes the database before the fillers and gives fillers of all three
flavours. Its rerun gave the same route (25,538 violations, 65 minutes),
placed 506,424 fillers and wrote ``route.odb``: 91,206 cells and 50.2%
utilization with the macros, on the 405.0 x 81.0 um die.

The GDS was streamed from it (``make gds``, 204 MB). A first sign-off run on
the routed database (``--only routing,placement,macros,structure,grid``)
passed placement, macros, structure and grid.

.. image:: img/r07_route.png

Sign-off of the routed database
-------------------------------

``make signoff RECORD=1`` then ran end to end on this database, at commit
18427bb with the pending rows of 8207043: the flow stages were up to date,
so it streamed nothing new and ran the sign-off tool's full run (-j 8, about
two hours) beside the project's own checks. The verdict::

   SIGNOFF FAIL copepod_tct (not signed off): 14 passed; failed: rtl, power,
   corners, parasitics, constrained, exceptions, record; open: routing, ir,
   drc, lvs, slack, clocks, electrical, sdc

The seven failed checks failed only on their pending rows, which no longer
covered a fault, and those rows are gone. The recorded figures are in
``runs/signoff.csv``. The open checks, with their figures:

============== ==================================================================
check          run r07, routed
============== ==================================================================
routing        25,026 router violations, 4,449 shorts, no open net
drc            1,324 markers in 12 rules, most at x 110 to 120 um
lvs            946 shorts
slack          setup -720.5 ps (func, SS, clock-gate enables), hold -140.3 ps
clocks         port registers up to 111.0 ps from the mean (limit 50 ps)
electrical     slew on 2,463 pins at SS, 521 of them tied test enables
ir             2.83% (VDD) and 2.76% (VSS) at the tag maps, limit 2.4%
sdc            no budget for functional pins in scan modes, and the reverse
============== ==================================================================

The functional-peak power is 121.9 mW, from the workload's window of 323.6
to 2323.6 ns. Wire length is 1,083,845 um.

The own checks on ``route.odb``:

=============== ======== =====================================================
check           result   figure
=============== ======== =====================================================
scan-sim        pass     32 chains, 11,818 flush bits, 23,532 captured bits
xcheck          pass     no control output unknown after reset
ir-shift        pass     0.90% on VDD and 0.90% on VSS at 1.25 times, cycle
                         2986.5 to 2987.5 ns (35.7 mW)
vt-share        pass     3.6% (counted with the fillers, see below)
floorplan-check fail     179 west pins
=============== ======== =====================================================

Two own checks measured the routed database wrongly. Global routing redraws
the west pins 240 nm long, so their centres stand 0.12 um inside the die,
and the floorplan check judged the edge by the centre. The SLVT share
counted the 506,424 fillers as cells. Commit 8207043 judges a pin by the
edge its box touches and counts logic cells only. Run by hand on the same
database, the floorplan check passes and SLVT is 3.1% of 91,194 cells.

Not kept, and not done
----------------------

A region adjustment of zero over the macros made the router report
GRT-0113 (capacity underflow) and read several times the layers' real
capacity, so those results were discarded.
