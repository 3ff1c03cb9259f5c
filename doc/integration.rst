Copepod-TCT integration notes
=============================

The chip carries two copies of ``copepod_tct``, one for each eight-channel
DDR5 half. Each copy sits in a strip between its mesh-stop row (north) and its
memory controllers (south), with the configuration, scan and TAP pins at its
west end. This page lists what the chip around the block must do. The ports
and registers are specified in the interface description.

Outline and pins
----------------

The die is 394.2 by 78.84 um (core 393.12 by 77.76 um, 288 rows of 0.27 um),
with routing on M1 to M7 and only the supplies on M8 and M9.

=========== ================================================================
edge        pins
=========== ================================================================
north       ``n_*`` on M5, spread over the middle half (x 98.55 to 295.65 um)
south       ``s_chK_*`` on M5, each channel's group under its tag map, in
            channel order from the west; ``clk_core`` and ``core_rst_n``
            between channels 3 and 4
west        ``axi_*``, ``cfg_*``, ``scan_*`` and ``tap_*`` on M4
east        none
=========== ================================================================

Clocks
------

``clk_core`` is the memory controllers' own clock (1.0 GHz, a quarter of the
DDR5-8000 DRAM clock), and it enters at the middle of the south edge, between
channels 3 and 4, where the block's clock trunk starts. It must run whenever
any reset is asserted, because both synchronous resets are synchronized on
both edges and take effect only on clock edges.

The configuration clock is made inside the block by gating clk_core with
``cfg_clk_en``. The chip's clock controller drives ``cfg_clk_en`` high in
exactly every second clk_core cycle, from a flip-flop on clk_core, so clk_cfg
is clk_core divided by two and synchronous to it. The AXI4-Lite master must
be on the same divided clock, which it can build from the same phase signal.
Stopping cfg_clk_en stops the AXI slave but not the tracking.

``tap_tck`` is asynchronous to both and runs at up to 50 MHz.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` can be asserted at any time, each alone. A
reset takes effect within four clock edges after the pin is first sampled
low and must be held for at least four cycles of its clock. The first
``core_rst_n`` pulse after power-up must be held for at least five cycles,
because the scan enable register powers up at random and the gate netlist
reaches its reset state only at the fifth edge. Until that edge every
core-domain output is undefined, so the mesh stop and the memory controllers
must take no transfer, credit or link state from the block before it.
``tap_trst_n`` must be low at power-up; it resets the TAP asynchronously, so
TCK may be stopped then.

A core reset alone ends every transaction and clears every tag. The links
tell the partners through ``s_chc_up`` and ``n_up``:

- When ``s_chc_up`` falls, the memory controller clears its credit count and
  forgets every persist event that it has already sent; it never reports their
  acknowledgments. It sends nothing until ``s_chc_up`` is high and credits
  have arrived.
- When ``n_up`` falls, the mesh stop forgets every commit-record write that it
  has already accepted and never returns its ``n_cdone``.
- After ``n_up`` falls, no BEGIN may be sent until every requester has
  discarded the IDs it held and every CLOSE, DEPEND and tagged persist issued
  before the reset has drained from the mesh. The block restarts every
  generation at 0 and persist issues carry no generation, so a request or
  persist from before the reset would otherwise land on a new transaction that
  received the same ID and generation.

A cfg reset alone returns the limits to their reset values while tracking goes
on. The limits reach the tracking logic within four cycles, so a MAX_OPEN
smaller than the number of open IDs only stops new BEGINs.

Ordering rules for the partners
-------------------------------

- A memory controller presents a persist's issue on its link no later than it
  returns the write completion that lets the core close the transaction. The
  block counts every issue sampled at or before the edge at which the CLOSE is
  accepted, so this rule is what makes the commit wait for every log persist.
- A tag is issued again at the earliest in the pair that carries its
  acknowledgment.
- A DEPEND names its B no later than 3,000 clk_core cycles (3 us) after B's
  BEGIN response. Generations are 8 bits wide and an ID lives at least 12
  cycles, so within that time a generation cannot come round again and a late
  DEPEND cannot be taken for a newer transaction.
- The block cannot resolve a cycle of dependencies. Software breaks such a
  cycle after a TIMEOUT notice, by a core reset, which ends every transaction.

Memory BIST
-----------

BIST is selected through the TAP (instruction MBIST_START, then MBIST_STAT to
read the result) and runs at clk_core speed on all twelve macros. Run it with
no transaction open and the links idle, and assert ``core_rst_n`` afterwards,
because the test leaves zeros in every macro while the tag-valid and row-valid
bits keep their values.

Scan
----

The tester holds ``scan_mode`` at 1 for both the shift and capture modes and
changes ``scan_en`` only between eight-cycle periods of clk_core. It
changes ``core_rst_n`` within 450 ps after a rising edge of clk_core, so that
phase 0 ends at the next edge (see the interface's Scan section), and
changes either reset only between capture pulses. The block
samples scan_en at the start of each period and then keeps every scan-group
clock stopped for a whole period, so the pattern must leave one period free at
each change between shift and capture. clk_core runs at full speed in both
modes, and the group clocks fire on core cycles 0, 2, 4 and 6 of every eight
in shift (125 MHz each) and all together on cycle 0 in capture.

Every port keeps its budget in all four modes. In shift and capture the tester
drives and strobes the functional pins against the group clock of the
registers behind each pin, and the AXI4-Lite pins against the clock below the
configuration gate, as the specification's constraint section lists. In func
and mbist the chip holds ``scan_mode`` at 0 and must not strobe ``scan_out``.
There each ``scan_out`` follows the last flip-flop of its chain, which toggles
with its function, and the constraints time only its hold.

Power and bumps
---------------

The supply comes from bumps at a 50 um pitch, VDD and VSS alternating along
each row and between rows. The block is placed so that exactly two bump rows
fall over it, at half its height minus and plus 25 um (y = 14.42 and
64.42 um), with bump centres at x = 25 + 50k um from its west edge. The block's grid is fed at the M9 strap
points under each 20 um pad, and the block's static IR figures assume exactly
those feed points. Static drop adds up across levels, so the chip's own grid
and package drop must fit in what remains of the chip's budget above the
block's share.

Hand-off views
--------------

``make views`` writes the views that the chip needs into
``build/flow/views``, from the routed database and the GDS of the same build.
They are made again whenever the database, the view scripts or the
constraints change. Before the target ends, ``scripts/check_views.sh`` reads
every view back against the routed database and fails on a missing or empty
file, a wrong outline, a port without a pin, parasitics without nets, a
netlist of another module or a manifest that no longer matches.

======================= ==================================== ============================================= =============
file                    contents                             how made                                      corner
======================= ==================================== ============================================= =============
copepod_tct.gds         layout, with empty macro cells       KLayout from the routed DEF (``make gds``)    any
copepod_tct.lef         outline, pins, every layer blocked   ``write_abstract_lef -bloat_occupied_layers`` any
copepod_tct_SS.lib      timing model of the func mode        ``write_timing_model``, one session           SS
copepod_tct_TT.lib      timing model of the func mode        ``write_timing_model``, one session           TT
copepod_tct_FF.lib      timing model of the func mode        ``write_timing_model``, one session           FF
copepod_tct.spef        parasitics of every routed net       OpenRCX with the kit's rules                  SS, TT and FF
copepod_tct.v           netlist without taps and fillers     ``write_verilog``                             any
copepod_tct_pg.v        netlist of every cell, with supplies ``write_verilog -include_pwr_gnd``            any
copepod_tct_func.sdc    func mode constraints                ``write_sdc`` after the mode's SDC            any
copepod_tct_shift.sdc   shift mode constraints               ``write_sdc`` after the mode's SDC            any
copepod_tct_capture.sdc capture mode constraints             ``write_sdc`` after the mode's SDC            any
copepod_tct_mbist.sdc   memory BIST mode constraints         ``write_sdc`` after the mode's SDC            any
manifest.txt            each file, its size and SHA-256      the views target                              any
======================= ==================================== ============================================= =============

The abstract blocks every layer over the whole block. The block routes on M1
to M7 and straps M8 and M9 from end to end, which leaves the chip no channel
across it. ``VDD`` and ``VSS`` are pins on the M9 straps, where the chip's
grid connects.

The mode SDCs in ``constraints/`` source shared files and place each port
budget against the mean clock arrival, which the timer measures on the tree.
The hand-off SDCs are what the timer made of them on the routed block, as
plain commands with propagated clocks, and they need no other file. Each
budget keeps its value and refers to one register clock pin, the one nearest
the mean clock arrival at SS and FF together.

The Liberty models hold setup, hold and clock-to-output arcs at the ports in
the func mode, with the block's own clock latency inside. They leave out the
SDC's port delays, loads and derates, and the chip applies its own. The
models time the inputs without the SDC's driving cell, because the chip's
timer adds the delay of the real driver. The AXI4-Lite ports and
``cfg_rst_n`` have no arcs, because ``clk_cfg`` is made inside the block and
``write_timing_model`` ties checks only to clocks at ports. The chip times
that interface against the budgets of the func SDC. The scan pins, held by
case analysis in func, have no arcs either.

The kit's three memory macros have only a typical view, which is read at every
corner, so the model arcs through them are estimates at SS and FF. The kit's
rules hold a single interconnect model, and the one SPEF serves all three
corners.

The kit ships no layout for the memory macros. Their cells in the GDS are
empty, and the macro layouts must be merged at chip level. The views are not
part of sign-off, and the check covers only their completeness and their
agreement with the routed database.

Which runs the view steps have run on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ================================================ ===========================
step                        run                                              result
=========================== ================================================ ===========================
whole ``make views``        trial r20s: the snapshot of r20's detailed       all twelve files written;
                            routing after round 8 (3,708 router violations), ``check_views.sh`` passed
                            fillers in, without the ECO stage                (626 ports, 81,895 SPEF nets)
whole ``make views``        trial r20t: r20 routed on to 106 router          all twelve files written;
                            violations, fillers in, without the ECO stage    ``check_views.sh`` passed
                                                                             (626 ports, 81,895 SPEF nets)
SDC and Liberty steps       r17's global-routed database, without            check passed on every view
                            parasitics, by hand                              but the SPEF
=========================== ================================================ ===========================

No routed database of the 5:1 outline has finished detailed routing, so no
view has yet been written from the block that will be handed off. The views
of the trials are not committed and serve only to show that every step runs on
a routed database of this outline (``runs/r20_snapshot_trial.rst``,
``runs/r20t_stepped_routing_trial.rst``).

Supply figures
~~~~~~~~~~~~~~

From the trial r20s, not from a final database. Functional peak, sign-off's
power and ir checks over the workload bench's window (323.6 to 2,323.6 ns),
every macro at its specified power, the bump points above: 118 mW, static
drop 2.03% on VDD (worst at the west dependents-row macro, 124.98, 52.99 um)
and 1.85% on VSS (east dependents-row macro, 269.81, 52.61 um), unscaled,
against 2.4%. The flow's own routed estimate (``make ir-routed``) on the same
database reads 2.04% and 1.81%. Worst scan shift cycle (``scripts/ir_shift.sh``,
cycle 2,986.5 to 2,987.5 ns of the scan simulation, macros idle at 0.05 mW):
28.4 mW at 1.25 times, 0.71% on VDD and 0.72% on VSS at a clock buffer of
tag map 6 (318.82, 26.19 um), against 3.0%.

Open items for the chip
~~~~~~~~~~~~~~~~~~~~~~~

- The block is not routed clean and not signed off (``signoff/pending``); the
  views above are a trial's.
- Timing of the trial, before any ECO, missed setup by 89.1 ps at SS in func
  and mbist and hold by 19.3 ps at FF; the figures the chip may rely on come
  only with the routed block's own ``make signoff``.
- The memory macros have typical views only and empty layouts.
