r17: the slices balanced again on the global routes
====================================================

r17 starts from r16's hold-stage database (the databases up to the hold
stage were copied and their stamps rewritten for the new folder; the tree,
its repair and the hold stage were not run again) and runs global routing
with commit c3bd3a5 and the stage split that follows it, on six threads. It
was run to the end of the global-routing stage. Detailed routing waits,
since r16's detailed router held 34 GB of the machine's 47 and two cannot
run side by side.

Cause
-----

On r16's global routes the slice means spread from 409.5 to 511.7 ps at SS
(read with SS alone loaded), where the tree stage had balanced them to
within 24 ps on placement parasitics: slices 0 to 15, west of the clock
port, late, and slices 16 to 31 early. r16's worst setup path after repair
(-99.5 ps, ``inspect_id[2]`` into slice 0's ``inspect_word[18]``) lost 132 ps
to it.

Fix
---

``flow/grt_route.tcl`` runs the tree stage's slice and configuration-gate
balance (``flow/cts_balance.tcl``) again after the first global route, on
the global routes, and routes each pass's buffers incrementally. Run in one
session with the repairs, the next ``repair_design`` stopped at once with
EST-0104 (inconsistent parasitics state), so the repairs now run in a
session of their own (``flow/grt.tcl``) on the saved routes.

Results
-------

The first global route is r16's, with no overflow on any layer (37.45% of
the resources used). r16's slice means were read on the stage's last
database, r17's right after the balance, before the repairs.

========================================== ============ ============
                                           r16          r17
========================================== ============ ============
slice means on the global routes (ps)      409.5 to     513.8 to
                                           511.7        531.4
balance buffers on the routes              none         76
setup before repair on the routes (ps)     -191.6       -197.5
setup after the stage (ps)                 -99.5        -59.0
TNS after the stage (ps)                   -5,840.5     -3,251.2
hold after the stage (ps)                  +10.0        +11.7
========================================== ============ ============

The clk_cfg registers stand at 566.4 and 578.9 ps against the slices' mean
of 523.1 ps, 43 and 56 ps late; a chain in front of the copies can only add
delay, so they stay there. The worst setup paths are now the merge network's
event keys into the functional clock gates' enables (``event_key[75]`` into
``_134835_/ENA``, -59.0 ps) and the merge network's bank selection, the two
classes that the RTL freeze expected to ask for a change.

Sign-off checks on the global-routed database
---------------------------------------------

``signoff run --only gatesim,equiv,structure,crossings,placement,macros,grid,size
-D stage=grt`` on r17's ``grt.odb`` (four jobs):

=========== =============== ===================================================
check       result          what it read
=========== =============== ===================================================
gatesim     24 of 24 pass   the bench's runs on the global-routed netlist with
                            the macro models, the ``tap`` run's March C- BIST
                            of all twelve macros and its planted defects
                            included (487 s)
equiv       6 of 6 pass     the netlist against the RTL, with scan_en and
                            scan_mode at 0
structure   7 of 7 pass     the two listed constant outputs and 22 listed
                            unread inputs
crossings   14 of 14 pass
placement   4 of 4 pass
macros      15 of 15 pass
size        2 of 2 pass     74,653 synthesized cells
grid        6 of 7          12,658 supply pins of cells added after the grid
                            (tree, repairs, hold buffers) are on no net; the
                            fill stage's global_connect ties them, so this
                            database is not the one that can pass
=========== =============== ===================================================

The routed database has not been judged: power, IR, timing, DRC and LVS need
detailed routing.
