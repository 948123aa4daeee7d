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
CTS_INPUTS := flow/cts.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/cloned.odb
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

# HAND-OFF
# Views for the chip, from the database that finish writes.
HANDOFF_DB ?= $(BUILD_DIR)/final.odb
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
export HANDOFF_DB HANDOFF_DIR

HANDOFF_TOP := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_COMMON := flow/handoff/settings.tcl $(COMMON) $(HANDOFF_DB)
STA := sta -no_init -no_splash -exit

.PHONY: handoff handoff-gds handoff-netlist handoff-lef handoff-spef handoff-sdc handoff-lists handoff-bad \
	$(addprefix handoff-liberty-,$(HANDOFF_CORNERS))

handoff: handoff-gds handoff-netlist handoff-lef handoff-spef $(addprefix handoff-liberty-,$(HANDOFF_CORNERS)) \
		handoff-sdc handoff-lists
	@ls -l $(HANDOFF_DIR)

handoff-gds: gds
	@mkdir -p $(HANDOFF_DIR)
	@$(STAGE) handoff_gds $(HANDOFF_TOP).gds "flow/handoff/read_gds.py $(BUILD_DIR)/final.gds" \
		sh -c 'cp $(BUILD_DIR)/final.gds $(HANDOFF_TOP).gds && $$PYTHON_EXE flow/handoff/read_gds.py $(DESIGN_TOP) $(HANDOFF_TOP).gds'

handoff-netlist: gds
	@$(STAGE) handoff_netlist $(HANDOFF_TOP).v "flow/handoff/netlist.tcl flow/handoff/read_netlist.tcl $(HANDOFF_COMMON)" \
		sh -c '$(OPENROAD) flow/handoff/netlist.tcl \
			&& NETLIST=$(HANDOFF_TOP).lvs.v $(OPENROAD) flow/handoff/read_netlist.tcl \
			&& NETLIST=$(HANDOFF_TOP).v $(OPENROAD) flow/handoff/read_netlist.tcl'

handoff-lef: gds
	@$(STAGE) handoff_lef $(HANDOFF_TOP).lef "flow/handoff/lef.tcl flow/handoff/read_lef.tcl $(HANDOFF_COMMON)" \
		sh -c '$(OPENROAD) flow/handoff/lef.tcl && $(OPENROAD) flow/handoff/read_lef.tcl'

handoff-spef: handoff-netlist
	@$(STAGE) handoff_spef $(HANDOFF_TOP).spef "flow/handoff/spef.tcl flow/handoff/read_spef.tcl $(HANDOFF_COMMON) $(HANDOFF_TOP).v" \
		sh -c '$(OPENROAD) flow/handoff/spef.tcl && $(STA) flow/handoff/read_spef.tcl'

$(addprefix handoff-liberty-,$(HANDOFF_CORNERS)): handoff-liberty-%: handoff-spef
	@CORNER=$* $(STAGE) handoff_liberty_$* $(HANDOFF_TOP)_$*.lib \
		"flow/handoff/liberty.tcl flow/handoff/read_liberty.tcl $(HANDOFF_COMMON) constraints/func.sdc $(HANDOFF_TOP).spef" \
		sh -c '$(OPENROAD) flow/handoff/liberty.tcl && $(STA) flow/handoff/read_liberty.tcl'

handoff-sdc: handoff-netlist
	@$(STAGE) handoff_sdc $(HANDOFF_DIR)/shift.sdc "flow/handoff/read_sdc.tcl constraints/func.sdc constraints/shift.sdc $(HANDOFF_TOP).v" \
		sh -c 'cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/ \
			&& MODE=func $(STA) flow/handoff/read_sdc.tcl && MODE=shift $(STA) flow/handoff/read_sdc.tcl'

handoff-lists: gds
	@mkdir -p $(HANDOFF_DIR)
	cp constraints/pin_order.txt $(BUILD_DIR)/clone_list.txt $(HANDOFF_DIR)/

# A Liberty view cut off halfway must fail its read-back.
handoff-bad:
	@test -s $(HANDOFF_TOP)_SS.lib || { echo "handoff-bad: no $(HANDOFF_TOP)_SS.lib to spoil"; exit 1; }
	@mkdir -p $(BUILD_DIR)/handoff_bad
	@head -c $$(( $$(wc -c < $(HANDOFF_TOP)_SS.lib) / 2 )) $(HANDOFF_TOP)_SS.lib > $(BUILD_DIR)/handoff_bad/$(DESIGN_TOP)_SS.lib
	@CORNER=SS HANDOFF_DIR=$(BUILD_DIR)/handoff_bad $(STA) flow/handoff/read_liberty.tcl > $(BUILD_DIR)/handoff_bad/read.log 2>&1; \
	status=$$?; grep -E '^Error' $(BUILD_DIR)/handoff_bad/read.log; \
	if [ $$status -ne 0 ] && grep -q '$(DESIGN_TOP)_SS.lib line' $(BUILD_DIR)/handoff_bad/read.log; then \
		echo "handoff-bad: the read-back failed on a truncated Liberty view, as it must"; \
	else \
		echo "handoff-bad: the read-back did not catch a truncated Liberty view"; exit 1; \
	fi
