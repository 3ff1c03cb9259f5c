# Copepod-TCT block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8

RTL_FILES := rtl/tct_pkg.sv $(sort $(filter-out rtl/tct_pkg.sv,$(wildcard rtl/*.sv)))
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
TB_FILES := $(sort $(filter-out tb/tct_tb.sv,$(wildcard tb/tct_*.sv))) tb/tct_tb.sv
TESTS = $(shell python3 -c 'import json; print(" ".join(p.split()[0].split("=",1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: help lint sim model ci clean signoff scan-sim xcheck ir-shift vt-share floorplan-check selftest

help:
	@echo "make lint            Verilator lint of the RTL"
	@echo "make sim             every testbench run on the RTL (TEST=name for one)"
	@echo "make model           the Murphi protocol and pipeline models (outside CI)"
	@echo "make synth|floorplan|place   flow stages, each saving its database under build/flow"
	@echo "make views           the hand-off views of the routed block, in build/flow/views"
	@echo "make ci              what CI runs"
	@echo "make signoff         the whole flow from a clean checkout to GDS, and the sign-off run"

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module copepod_tct $(RTL_FILES) $(MODEL_FILES)

# Testbench on the RTL, as the sign-off tool builds it
SIM_DIR ?= $(BUILD)/sim
SIM_BIN := $(SIM_DIR)/obj/Vtct_tb

$(SIM_BIN): $(RTL_FILES) $(MODEL_FILES) $(TB_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module tct_tb -Itb -Irtl --Mdir $(SIM_DIR)/obj -o Vtct_tb \
	  $(MODEL_FILES) $(RTL_FILES) $(TB_FILES) >$(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_BIN)
	@fail=0; for t in $(if $(TEST),$(TEST),$(TESTS)); do \
	  args=$$(python3 -c "import json,sys; print(next((p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0]=='+test='+sys.argv[1]), '+test='+sys.argv[1]))" $$t); \
	  $(SIM_BIN) +verilator+seed+1 $$args +period_ns=1 >$(SIM_DIR)/$$t.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$t.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass $$t"; else echo "FAIL $$t: $$last"; fail=1; fi; \
	  grep '^FIGURE' $(SIM_DIR)/$$t.log || true; \
	done; exit $$fail

# CI: the sign-off tool on the sources and the bench, then the flow through
# global placement with the floorplan, constraint and early sign-off checks. CI
# places without the timing-driven rounds, which take 40 minutes, in a build folder
# of its own, so its placement is not the product's. The sign-off tool's run and the
# flow share nothing, so they run side by side. The self-test reads the flow's stitched
# placement, so it starts once that is built and runs beside the flow's checks and
# sign-off's early run. A run that leaves no exit status counts as failed.
CI_CHECKS := lock,design,bench,coverage,mutants

ci:
	@pass=0; fail=0; mkdir -p $(BUILD); rm -f $(BUILD)/ci_signoff.rc $(BUILD)/ci_selftest.rc; \
	( signoff run signoff/copepod_tct.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS) \
	  > $(BUILD)/ci_signoff.log 2>&1; echo $$? > $(BUILD)/ci_signoff.rc ) & \
	if $(MAKE) --no-print-directory $(BUILD)/flow_ci/stitch.odb FLOW_OUT=$(BUILD)/flow_ci FLOW_PLACE_QUICK=1; then \
	  ( $(MAKE) --no-print-directory selftest > $(BUILD)/ci_selftest.log 2>&1; echo $$? > $(BUILD)/ci_selftest.rc ) & \
	  if $(MAKE) --no-print-directory flow-ci FLOW_OUT=$(BUILD)/flow_ci FLOW_PLACE_QUICK=1; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	else \
	  echo "ci: the flow to the stitched placement failed, so flow-ci and the self-test fail"; fail=$$((fail + 1)); \
	  echo 1 > $(BUILD)/ci_selftest.rc; echo "not run" > $(BUILD)/ci_selftest.log; \
	fi; \
	wait; cat $(BUILD)/ci_signoff.log; \
	if [ "$$(cat $(BUILD)/ci_signoff.rc 2>/dev/null)" = 0 ]; then pass=$$((pass + 1)); else echo "ci: sign-off run failed"; fail=$$((fail + 1)); fi; \
	cat $(BUILD)/ci_selftest.log; \
	if [ "$$(cat $(BUILD)/ci_selftest.rc 2>/dev/null)" = 0 ]; then pass=$$((pass + 1)); else echo "ci: self-test failed"; fail=$$((fail + 1)); fi; \
	echo "ci: $$pass passed, $$fail failed"; \
	[ $$fail = 0 ]

# Own checks on bad inputs
# Each check must fail on an input made bad for it. The cases read CI's stitched
# placement, so 'make flow-ci' runs first. SELFTEST_LONG=1 adds the scan flush and the
# IR drop of the worst shift cycle, which take too long for CI, and SELFTEST_VIEWS=1
# the hand-off views, which need the routed build.
selftest:
	SELFTEST_FLOW=$(BUILD)/flow_ci SELFTEST_VIEWS_FLOW=$(FLOW_OUT) SELFTEST_OUT=$(BUILD)/selftest tests/selftest.sh

# Protocol models
model:
	$(MAKE) -C model

-include flow/flow.mk

# Sign-off
# The block to GDS, then the sign-off tool's full run and the project's own checks on
# the routed database, side by side. The IR drop over the worst shift cycle reads the
# window that the scan simulation writes, so those two run in turn. Each result goes to
# $(BUILD)/signoff/summary.txt, and the target fails if any of them fails. With
# RECORD=1 the run writes its figures to runs/signoff.csv for the record check.
SIGNOFF_DB := $(FLOW_OUT)/route.odb
OWN_CHECKS := scan-sim xcheck ir-shift vt-share floorplan-check

signoff: gds
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/summary.txt $(BUILD)/signoff/*.status
	@for group in "scan-sim ir-shift" xcheck vt-share floorplan-check; do \
	  ( for check in $$group; do \
	      $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; \
	      echo $$? > $(BUILD)/signoff/$$check.status; \
	    done ) & \
	done; \
	signoff run signoff/copepod_tct.toml -D flow=$(FLOW_OUT) $(if $(RECORD),--record) --out $(BUILD)/signoff/copepod_tct -j $(THREADS) \
	  > $(BUILD)/signoff/copepod_tct.log 2>&1; \
	echo $$? > $(BUILD)/signoff/copepod_tct.status; \
	wait
	@for check in copepod_tct $(OWN_CHECKS); do \
	  if [ "$$(cat $(BUILD)/signoff/$$check.status 2>/dev/null)" = 0 ]; then result=pass; else result=FAIL; fi; \
	  echo "$$result $$check: $$(tail -1 $(BUILD)/signoff/$$check.log)" >> $(BUILD)/signoff/summary.txt; \
	done
	@cat $(BUILD)/signoff/summary.txt
	@! grep -q "^FAIL" $(BUILD)/signoff/summary.txt

# Own checks on the routed database
scan-sim: $(SIGNOFF_DB)
	SCAN_DB=$(SIGNOFF_DB) scripts/scan_sim.sh

xcheck: $(SIGNOFF_DB)
	XCHECK_DB=$(SIGNOFF_DB) scripts/xcheck.sh

# The shift window comes from scan-sim's run on the same database.
ir-shift: $(SIGNOFF_DB) $(FLOW_OUT)/ir.log
	IR_DB=$(SIGNOFF_DB) scripts/ir_shift.sh

vt-share: $(SIGNOFF_DB)
	VT_DESIGN=$(SIGNOFF_DB) $(OPENROAD) scripts/vt_share.tcl

floorplan-check: $(SIGNOFF_DB)
	CHECK_DB=$(SIGNOFF_DB) CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)/sim $(BUILD)/flow $(BUILD)/signoff
