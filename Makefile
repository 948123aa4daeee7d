DESIGN_JSON ?= design.json
BUILD_DIR ?= build/gossamer_lbt
SIGNOFF_CONFIG ?= signoff/gossamer_lbt.toml
THREADS ?= 8
PLACE_QUICK ?= 0
REPAIR_SETUP ?= 1
# The router's last pass (its -droute_end_iter): 1 gives passes 0 and 1.
ROUTER_ITERATIONS ?= 1
ROUTE_THREADS ?= 6

export BUILD_DIR THREADS PLACE_QUICK REPAIR_SETUP ROUTER_ITERATIONS
export DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
export DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export TMPDIR ?= /tmp

STAGE := flow/stage.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)
COMMON := flow/common.tcl flow/settings.tcl

SYNTH_INPUTS := flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(DESIGN_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
	$(COMMON) constraints/pin_order.txt $(BUILD_DIR)/synth.v
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/scan_order.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/floorplan.odb
CLONE_INPUTS := flow/clone_registers.tcl flow/scan_order.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/placed.odb
CTS_INPUTS := flow/cts.tcl flow/test_control_tree.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/cloned.odb
ROUTE_INPUTS := flow/route.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/cts.odb
FINISH_INPUTS := flow/finish.tcl flow/gds.py $(COMMON) $(BUILD_DIR)/routed.odb

.PHONY: all synth floorplan place clone cts route gds check-floorplan check-floorplan-bad signoff-early signoff ci-flow clean

all: gds

synth:
	@$(STAGE) synth $(BUILD_DIR)/synth.v "$(SYNTH_INPUTS)" yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/floorplan.odb "$(FLOORPLAN_INPUTS)" $(OPENROAD) flow/floorplan.tcl

place: floorplan
	@STAGE_KEY="quick=$(PLACE_QUICK) setup=$(REPAIR_SETUP)" $(STAGE) place $(BUILD_DIR)/placed.odb "$(PLACE_INPUTS)" $(OPENROAD) flow/place.tcl

clone: place
	@$(STAGE) clone $(BUILD_DIR)/cloned.odb "$(CLONE_INPUTS)" $(OPENROAD) flow/clone_registers.tcl

cts: clone
	@STAGE_KEY="setup=$(REPAIR_SETUP)" $(STAGE) cts $(BUILD_DIR)/cts.odb "$(CTS_INPUTS)" $(OPENROAD) flow/cts.tcl

route: cts
	@STAGE_KEY="iterations=$(ROUTER_ITERATIONS)" THREADS=$(ROUTE_THREADS) $(STAGE) route $(BUILD_DIR)/routed.odb "$(ROUTE_INPUTS)" \
		openroad -no_init -exit -threads $(ROUTE_THREADS) flow/route.tcl

gds: route
	@$(STAGE) finish $(BUILD_DIR)/final.gds "$(FINISH_INPUTS)" $(OPENROAD) flow/finish.tcl

# CHECKS
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# A pin order with two north pins swapped and a signal stack up to M8 must both be caught.
check-floorplan-bad: place
	@mkdir -p $(BUILD_DIR)/bad
	@awk '/^north/ && ++n == 1 { held = $$0; next } /^north/ && n == 2 { print; print held; n++; next } { print }' \
		constraints/pin_order.txt > $(BUILD_DIR)/bad/pin_order.txt
	@printf 'set pin_order_file %s\nset signal_layers {M2 M8}\n' $(BUILD_DIR)/bad/pin_order.txt > $(BUILD_DIR)/bad/settings.tcl
	@CHECK_SETTINGS=$(BUILD_DIR)/bad/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/bad/check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD_DIR)/bad/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  pins' $(BUILD_DIR)/bad/check.log && grep -q '^FAIL  layers' $(BUILD_DIR)/bad/check.log; then \
		echo "check-floorplan-bad: the check failed on the bad settings, as it must"; \
	else \
		echo "check-floorplan-bad: the check did not catch the bad settings"; exit 1; \
	fi

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --early $(BUILD_DIR)/placed.odb

# Everything from the RTL to GDS, then sign-off and the own checks, with one summary.
SIGNOFF_OUT ?= build/signoff/gossamer_lbt

signoff: gds
	SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh

ci-flow:
	$(MAKE) place PLACE_QUICK=1
	$(MAKE) signoff-early PLACE_QUICK=1
	$(MAKE) check-floorplan PLACE_QUICK=1
	$(MAKE) check-floorplan-bad PLACE_QUICK=1

clean:
	rm -rf $(BUILD_DIR)

# FUNCTION
SIGNOFF_CI_OUT ?= build/signoff_ci

.PHONY: model ci ci-function xcheck xcheck-bad

model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-function: model
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT)

ci:
	bash scripts/ci_jobs.sh

# Four-state reset simulation on the synthesized netlist; the bad run skips the reset.
xcheck: synth
	scripts/reset_xcheck.sh $(BUILD_DIR)/synth.v

xcheck-bad: synth
	@if scripts/reset_xcheck.sh $(BUILD_DIR)/synth.v 0 >$(BUILD_DIR)/xcheck_bad.log 2>&1; then \
		echo "xcheck-bad: the check passed without a reset"; exit 1; \
	else \
		grep '^xcheck:' $(BUILD_DIR)/xcheck_bad.log; echo "xcheck-bad: the check failed without a reset, as it must"; \
	fi

include scripts/checks.mk
