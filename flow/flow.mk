# Physical flow of copepod_tct: synthesis, floorplan and placement
# Each stage saves its database or netlist in build/flow, and is redone when the hash of
# its inputs changes (scripts/stamp.sh), not when a date does.

FLOW_OUT := build/flow
FLOW_THREADS ?= 12
FLOW_RTL := rtl/tct_pkg.sv $(filter-out rtl/tct_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_MODES := func shift capture mbist
OPENROAD := openroad -no_init -no_splash -exit

export FLOW_OUT FLOW_THREADS FLOW_PLACE_QUICK
export RTL_FILES := $(FLOW_RTL)

.PHONY: synth floorplan place-global stitch place cts hold grt routed route-resume eco route ir-routed gds ir views flow-ci FORCE

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place-global: $(FLOW_OUT)/global.odb $(FLOW_OUT)/global_capacity.txt
stitch: $(FLOW_OUT)/stitch.odb
place: $(FLOW_OUT)/place.odb $(FLOW_OUT)/place.png $(FLOW_OUT)/global_capacity.txt
cts: $(FLOW_OUT)/cts.odb
hold: $(FLOW_OUT)/hold.odb
grt: $(FLOW_OUT)/grt.odb
routed: $(FLOW_OUT)/routed.odb
eco: $(FLOW_OUT)/eco_routed.odb
route: $(FLOW_OUT)/route.odb
gds: $(FLOW_OUT)/final.gds
ir: $(FLOW_OUT)/ir.log
views: $(FLOW_OUT)/views/manifest.txt

# Synthesis
$(FLOW_OUT)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_RTL) flow/synth.tcl

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.stamp
	yosys -q -l $(FLOW_OUT)/synth.log -c flow/synth.tcl
	VT_DESIGN=$@ $(OPENROAD) scripts/vt_share.tcl > $(FLOW_OUT)/synth_vt.txt
	cat $(FLOW_OUT)/synth_vt.txt

# Floorplan, scan flops and power grid
$(FLOW_OUT)/floorplan.stamp: $(FLOW_OUT)/synth.v FORCE
	@scripts/stamp.sh $@ $< flow/floorplan.tcl flow/tct_setup.tcl $(FLOW_SDC)

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/floorplan.log; exit 1)

$(FLOW_OUT)/scan.stamp: $(FLOW_OUT)/floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/scan.tcl

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.stamp
	$(OPENROAD) flow/scan.tcl > $(FLOW_OUT)/scan.log 2>&1 || (tail -20 $(FLOW_OUT)/scan.log; exit 1)

$(FLOW_OUT)/pdn.stamp: $(FLOW_OUT)/scan.odb FORCE
	@scripts/stamp.sh $@ $< flow/pdn.tcl

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(FLOW_OUT)/pdn.log 2>&1 || (tail -20 $(FLOW_OUT)/pdn.log; exit 1)

# Placement: global placement in the unit fences and legalization, then repair
$(FLOW_OUT)/global.stamp: $(FLOW_OUT)/pdn.odb FORCE
	@scripts/stamp.sh $@ $< flow/place_global.tcl flow/fences.tcl $(FLOW_SDC)

$(FLOW_OUT)/global.odb: $(FLOW_OUT)/global.stamp
	$(OPENROAD) flow/place_global.tcl > $(FLOW_OUT)/global.log 2>&1 || (tail -20 $(FLOW_OUT)/global.log; exit 1)
	cat $(FLOW_OUT)/global_timing.txt

# East-west routing capacity and demand at cuts along the strip
$(FLOW_OUT)/global_capacity.txt: $(FLOW_OUT)/global.odb flow/capacity.tcl
	$(OPENROAD) flow/capacity.tcl > $(FLOW_OUT)/capacity.log 2>&1 || (tail -20 $(FLOW_OUT)/capacity.log; exit 1)
	cat $@

# Slices, slice clock gates and scan chains in placement order
$(FLOW_OUT)/stitch.stamp: $(FLOW_OUT)/global.odb FORCE
	@scripts/stamp.sh $@ $< flow/stitch.tcl

$(FLOW_OUT)/stitch.odb: $(FLOW_OUT)/stitch.stamp
	$(OPENROAD) flow/stitch.tcl > $(FLOW_OUT)/stitch.log 2>&1 || (tail -20 $(FLOW_OUT)/stitch.log; exit 1)
	cat $(FLOW_OUT)/scan_slices.txt

$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/stitch.odb FORCE
	@scripts/stamp.sh $@ $< flow/place.tcl flow/place_report.tcl $(FLOW_SDC)

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.stamp
	$(OPENROAD) flow/place.tcl > $(FLOW_OUT)/place.log 2>&1 || (tail -20 $(FLOW_OUT)/place.log; exit 1)
	VT_DESIGN=$@ $(OPENROAD) scripts/vt_share.tcl > $(FLOW_OUT)/place_vt.txt
	cat $(FLOW_OUT)/place_vt.txt $(FLOW_OUT)/place_timing.txt

$(FLOW_OUT)/place.png: $(FLOW_OUT)/place.odb flow/place_images.tcl scripts/place_images.py
	$(OPENROAD) flow/place_images.tcl > $(FLOW_OUT)/place_images.log 2>&1
	klayout -zz -r scripts/place_images.py -rd out=$(FLOW_OUT)

# Clock tree and repair with it, at SS and FF
$(FLOW_OUT)/cts_tree.stamp: $(FLOW_OUT)/place.odb FORCE
	@scripts/stamp.sh $@ $< flow/cts.tcl flow/tct_setup.tcl $(FLOW_SDC)

$(FLOW_OUT)/cts_tree.odb: $(FLOW_OUT)/cts_tree.stamp
	$(OPENROAD) flow/cts.tcl > $(FLOW_OUT)/cts.log 2>&1 || (tail -20 $(FLOW_OUT)/cts.log; exit 1)

$(FLOW_OUT)/cts.stamp: $(FLOW_OUT)/cts_tree.odb FORCE
	@scripts/stamp.sh $@ $< flow/cts_repair.tcl flow/cts_balance.tcl flow/cts_report.tcl $(FLOW_SDC)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.stamp
	$(OPENROAD) flow/cts_repair.tcl > $(FLOW_OUT)/cts_repair.log 2>&1 || (tail -20 $(FLOW_OUT)/cts_repair.log; exit 1)
	cat $(FLOW_OUT)/cts_timing.txt $(FLOW_OUT)/cts_skew.txt

# Hold repair: all but clk_cfg's paths at SS and FF together, then clk_cfg's paths at FF
# and at SS, one corner a session (flow/hold.tcl)
$(FLOW_OUT)/hold.stamp: $(FLOW_OUT)/cts.odb FORCE
	@scripts/stamp.sh $@ $< flow/hold.tcl flow/tct_setup.tcl $(FLOW_SDC)

$(FLOW_OUT)/hold.odb: $(FLOW_OUT)/hold.stamp
	HOLD_SCOPE=core HOLD_CORNERS="SS FF" HOLD_IN=$(FLOW_OUT)/cts.odb HOLD_OUT=$(FLOW_OUT)/hold_core.odb \
	  $(OPENROAD) flow/hold.tcl > $(FLOW_OUT)/hold_core.log 2>&1 || (tail -20 $(FLOW_OUT)/hold_core.log; exit 1)
	HOLD_SCOPE=cfg HOLD_CORNERS=FF HOLD_IN=$(FLOW_OUT)/hold_core.odb HOLD_OUT=$(FLOW_OUT)/hold_cfg_FF.odb \
	  $(OPENROAD) flow/hold.tcl > $(FLOW_OUT)/hold_cfg_FF.log 2>&1 || (tail -20 $(FLOW_OUT)/hold_cfg_FF.log; exit 1)
	HOLD_SCOPE=cfg HOLD_CORNERS=SS HOLD_IN=$(FLOW_OUT)/hold_cfg_FF.odb HOLD_OUT=$@ \
	  $(OPENROAD) flow/hold.tcl > $(FLOW_OUT)/hold_cfg_SS.log 2>&1 || (tail -20 $(FLOW_OUT)/hold_cfg_SS.log; exit 1)
	cat $(FLOW_OUT)/hold_core_SS_FF.txt $(FLOW_OUT)/hold_cfg_FF.txt $(FLOW_OUT)/hold_cfg_SS.txt

# Global routing and the clock balance on its routes, then repair on its parasitics
$(FLOW_OUT)/grt_route.stamp: $(FLOW_OUT)/hold.odb FORCE
	@scripts/stamp.sh $@ $< flow/grt_route.tcl flow/cts_balance.tcl $(FLOW_SDC)

$(FLOW_OUT)/grt_route.odb: $(FLOW_OUT)/grt_route.stamp
	$(OPENROAD) flow/grt_route.tcl > $(FLOW_OUT)/grt_route.log 2>&1 || (tail -20 $(FLOW_OUT)/grt_route.log; exit 1)
	grep -A11 "Final congestion report" $(FLOW_OUT)/grt_route.log | tail -1
	cat $(FLOW_OUT)/grt_balance.txt

$(FLOW_OUT)/grt.stamp: $(FLOW_OUT)/grt_route.odb FORCE
	@scripts/stamp.sh $@ $< flow/grt.tcl $(FLOW_SDC)

$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.stamp
	$(OPENROAD) flow/grt.tcl > $(FLOW_OUT)/grt.log 2>&1 || (tail -20 $(FLOW_OUT)/grt.log; exit 1)
	cat $(FLOW_OUT)/grt_timing.txt

# Detailed routing
$(FLOW_OUT)/routed.stamp: $(FLOW_OUT)/grt.odb FORCE
	@scripts/stamp.sh $@ $< flow/route.tcl

$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/routed.stamp
	$(OPENROAD) flow/route.tcl > $(FLOW_OUT)/route.log 2>&1 || (tail -20 $(FLOW_OUT)/route.log; exit 1)
	grep -E "DRT-0199|Number of violations" $(FLOW_OUT)/route.log | tail -2

# Detailed routing resumed from a stopped run's snapshot, by hand:
# make route-resume ROUTE_SNAPSHOT=build/flow/route_snapshots/drt_iterN.odb
# It writes routed.odb, which the later stages take as they find it (flow/route_resume.tcl).
# A session that exits with status 3 has taken the wires of nets with an unreachable pin
# off its start database (DRT-1231), and a fresh session starts on it, up to three times.
route-resume:
	test -n "$(ROUTE_SNAPSHOT)"
	cp $(ROUTE_SNAPSHOT) $(FLOW_OUT)/route_resume_start.odb
	@attempt=0; while :; do \
	  ROUTE_SNAPSHOT=$(FLOW_OUT)/route_resume_start.odb ROUTE_SNAPSHOT_FROM=$(ROUTE_SNAPSHOT) \
	    $(OPENROAD) flow/route_resume.tcl > $(FLOW_OUT)/route_resume$$attempt.log 2>&1; rc=$$?; \
	  cp $(FLOW_OUT)/route_resume$$attempt.log $(FLOW_OUT)/route_resume.log; \
	  if [ $$rc = 0 ]; then break; fi; \
	  attempt=$$((attempt + 1)); \
	  if [ $$rc != 3 ] || [ $$attempt -gt 3 ]; then tail -20 $(FLOW_OUT)/route_resume.log; exit 1; fi; \
	  echo "route-resume: DRT-1231, fresh session $$attempt"; \
	done
	grep -E "DRT-0199|Number of violations" $(FLOW_OUT)/route_resume.log | tail -2

# ECO on the routed database: setup and hold on extracted wires, all but clk_cfg's paths
# at SS and FF together, then clk_cfg's paths (hold) at FF alone (flow/eco.tcl). Each
# session takes the changed nets' wires off, and flow/eco_route.tcl routes them later.
$(FLOW_OUT)/eco.stamp: $(FLOW_OUT)/routed.odb FORCE
	@scripts/stamp.sh $@ $< flow/eco.tcl flow/extract_spef.tcl flow/tct_setup.tcl $(FLOW_SDC)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.stamp
	ECO_SCOPE=core ECO_CORNERS="SS FF" ECO_SETUP=1 ECO_IN=$(FLOW_OUT)/routed.odb ECO_OUT=$(FLOW_OUT)/eco_core.odb \
	  $(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/eco_core.log 2>&1 || (tail -20 $(FLOW_OUT)/eco_core.log; exit 1)
	ECO_SCOPE=cfg ECO_CORNERS=FF ECO_IN=$(FLOW_OUT)/eco_core.odb ECO_OUT=$@ \
	  $(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/eco_cfg_FF.log 2>&1 || (tail -20 $(FLOW_OUT)/eco_cfg_FF.log; exit 1)
	cat $(FLOW_OUT)/eco_core_SS_FF.txt $(FLOW_OUT)/eco_cfg_FF.txt

# Clock-pin slew at TT: a leaf driver over the limit moves to its sinks (flow/eco_clock.tcl)
$(FLOW_OUT)/eco_clock.stamp: $(FLOW_OUT)/eco.odb FORCE
	@scripts/stamp.sh $@ $< flow/eco_clock.tcl flow/extract_spef.tcl flow/tct_setup.tcl $(FLOW_SDC)

$(FLOW_OUT)/eco_clock.odb: $(FLOW_OUT)/eco_clock.stamp
	ECO_IN=$(FLOW_OUT)/eco.odb ECO_OUT=$@ $(OPENROAD) flow/eco_clock.tcl > $(FLOW_OUT)/eco_clock.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/eco_clock.log; exit 1)
	cat $(FLOW_OUT)/eco_clock.txt

# The ECO's nets routed in a session of its own (flow/eco_route.tcl). A session that
# stops with DRT-1231 exits with status 3 and a fresh one follows, at most three times.
$(FLOW_OUT)/eco_route.stamp: $(FLOW_OUT)/eco_clock.odb FORCE
	@scripts/stamp.sh $@ $< flow/eco_route.tcl flow/tct_setup.tcl

$(FLOW_OUT)/eco_routed.odb: $(FLOW_OUT)/eco_route.stamp
	@rm -f $(FLOW_OUT)/eco_route.txt; attempt=0; input=$(FLOW_OUT)/eco_clock.odb; while :; do \
	  ECO_IN=$$input ECO_OUT=$@ ECO_RETRY=$(FLOW_OUT)/eco_route.retry.odb \
	    $(OPENROAD) flow/eco_route.tcl > $(FLOW_OUT)/eco_route$$attempt.log 2>&1; rc=$$?; \
	  if [ $$rc = 0 ]; then break; fi; \
	  attempt=$$((attempt + 1)); \
	  if [ $$rc != 3 ] || [ $$attempt -gt 3 ]; then tail -20 $(FLOW_OUT)/eco_route$$((attempt - 1)).log; exit 1; fi; \
	  echo "eco-route: DRT-1231, fresh session $$attempt"; \
	  input=$(FLOW_OUT)/eco_route.retry.odb; \
	done
	cat $(FLOW_OUT)/eco_route.txt

# Fillers
$(FLOW_OUT)/route.stamp: $(FLOW_OUT)/eco_routed.odb FORCE
	@scripts/stamp.sh $@ $< flow/fill.tcl

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.stamp
	$(OPENROAD) flow/fill.tcl > $(FLOW_OUT)/fill.log 2>&1 || (tail -20 $(FLOW_OUT)/fill.log; exit 1)

# GDS
# The kit ships no layout for its three memory macros, so their cells stay empty.
KLAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KLAYOUT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/klayout.lyt: flow/flow.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(FLOW_OUT))

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/route.odb $(FLOW_OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=copepod_tct -rd in_def=$(FLOW_OUT)/route.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/gds.log 2>&1 || (rm -f $@; tail -20 $(FLOW_OUT)/gds.log; exit 1)

# Hand-off views
# Abstract, netlists and parasitics, then each mode's SDC and each corner's Liberty model,
# one session each, and the GDS. The check reads them back against the routed database.
# write_timing_model keeps the driving cells while it times the inputs, so every setup
# time would hold the delay of the SDC's buffer, which the chip's timer adds again for
# the real driver. The models therefore read a copy of the func SDC without them.
VIEWS := $(FLOW_OUT)/views
VIEWS_CORNERS := SS TT FF
VIEW_FILES := copepod_tct.lef copepod_tct.v copepod_tct_pg.v copepod_tct.spef \
  $(foreach mode,$(FLOW_MODES),copepod_tct_$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),copepod_tct_$(corner).lib) copepod_tct.gds

$(FLOW_OUT)/views.stamp: $(FLOW_OUT)/route.odb FORCE
	@scripts/stamp.sh $@ $< flow/views.tcl flow/views_setup.tcl flow/views_sdc.tcl flow/views_lib.tcl scripts/check_views.sh $(FLOW_SDC)

$(VIEWS)/manifest.txt: $(FLOW_OUT)/views.stamp $(FLOW_OUT)/final.gds
	rm -rf $(VIEWS) $(FLOW_OUT)/views_work
	mkdir -p $(VIEWS) $(FLOW_OUT)/views_work
	$(OPENROAD) flow/views.tcl > $(FLOW_OUT)/views.log 2>&1 || (tail -20 $(FLOW_OUT)/views.log; exit 1)
	for mode in $(FLOW_MODES); do \
	  VIEWS_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl > $(FLOW_OUT)/views_sdc_$$mode.log 2>&1 || { tail -20 $(FLOW_OUT)/views_sdc_$$mode.log; exit 1; }; \
	done
	grep -v '^set_driving_cell ' $(VIEWS)/copepod_tct_func.sdc > $(FLOW_OUT)/views_work/func_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner $(OPENROAD) flow/views_lib.tcl > $(FLOW_OUT)/views_lib_$$corner.log 2>&1 || { tail -20 $(FLOW_OUT)/views_lib_$$corner.log; exit 1; }; \
	done
	ln -f $(FLOW_OUT)/final.gds $(VIEWS)/copepod_tct.gds
	cd $(VIEWS) && for file in $(VIEW_FILES); do \
	  echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1)"; \
	done > manifest.txt
	scripts/check_views.sh $(FLOW_OUT)/route.odb $(VIEWS) || { rm -f $@; exit 1; }

# Static IR estimate at placement
$(FLOW_OUT)/ir.stamp: $(FLOW_OUT)/place.odb FORCE
	@scripts/stamp.sh $@ $< flow/ir.tcl

$(FLOW_OUT)/ir.log: $(FLOW_OUT)/ir.stamp
	$(OPENROAD) flow/ir.tcl > $(FLOW_OUT)/ir.tmp 2>&1 || (tail -20 $(FLOW_OUT)/ir.tmp; exit 1)
	mv $(FLOW_OUT)/ir.tmp $@
	grep -E "PSM|Worstcase|Average" $@

# The same estimate on the routed database, with the tree and extracted wires, to set
# beside sign-off's ir check
ir-routed: $(FLOW_OUT)/ir_routed.log

$(FLOW_OUT)/ir_routed.log: $(FLOW_OUT)/route.odb flow/ir.tcl
	IR_DB=$(FLOW_OUT)/route.odb IR_TAG=routed $(OPENROAD) flow/ir.tcl > $(FLOW_OUT)/ir_routed.tmp 2>&1 || (tail -20 $(FLOW_OUT)/ir_routed.tmp; exit 1)
	mv $(FLOW_OUT)/ir_routed.tmp $@
	grep -E "PSM|Worstcase|Average" $@

# CI: the legalized global placement with its stitched chains against the floorplan and
# scan targets, every mode's SDC against the timer's checks, and sign-off's early run,
# which runs beside the other two. Repair is left to 'make place', which takes too long
# for CI.
flow-ci: $(FLOW_OUT)/stitch.odb
	@rm -f $(FLOW_OUT)/early.rc; \
	( signoff run signoff/copepod_tct.toml --early $< --out build/signoff/early -j $(FLOW_THREADS) \
	  > $(FLOW_OUT)/early.log 2>&1; echo $$? > $(FLOW_OUT)/early.rc ) & \
	status=0; \
	CHECK_DB=$< CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	for mode in $(FLOW_MODES) flow; do \
	  scripts/check_sdc.sh $< constraints/$$mode.sdc $(FLOW_OUT)/sdc_$$mode.log || status=1; \
	done; \
	wait; cat $(FLOW_OUT)/early.log; \
	[ "$$(cat $(FLOW_OUT)/early.rc 2>/dev/null)" = 0 ] || { echo "flow-ci: sign-off's early run failed"; status=1; }; \
	exit $$status
