DESIGN_JSON ?= design.json
BUILD_DIR ?= build/gossamer_lbt
SIGNOFF_CONFIG ?= signoff/gossamer_lbt.toml
THREADS ?= 8
PLACE_QUICK ?= 0
REPAIR_SETUP ?= 1
# The router's last pass (its -droute_end_iter): 64 runs it to convergence.
ROUTER_ITERATIONS ?= 64
ROUTE_THREADS ?= 12
# Memory that a detailed-router session needs, in GB, checked free before it starts. The
# session is stopped as soon as it holds the memory and swap that were free at its start
# (flow/router_session.py).
ROUTE_MEMORY_GB ?= 44
# The ECO's setup margin in ps, and its slew and capacitance margins in percent (flow/eco.tcl).
ECO_SETUP_MARGIN ?= 25
ECO_SLEW_MARGIN ?= 20
SIGNOFF_JOBS ?= $(THREADS)

export BUILD_DIR THREADS PLACE_QUICK REPAIR_SETUP ROUTER_ITERATIONS ECO_SETUP_MARGIN ECO_SLEW_MARGIN
export DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
export DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export TMPDIR ?= /tmp

STAGE := flow/stage.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)
COMMON := flow/common.tcl flow/settings.tcl

SYNTH_INPUTS := flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(DESIGN_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
	$(COMMON) constraints/pin_order.txt $(BUILD_DIR)/synth.v
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/scan_order.tcl flow/test_control_tree.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/floorplan.odb
CLONE_INPUTS := flow/clone_registers.tcl flow/scan_order.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/placed.odb
CTS_INPUTS := flow/cts.tcl flow/test_control_tree.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/cloned.odb
GROUTE_INPUTS := flow/global_route.tcl $(COMMON) constraints/func.sdc $(BUILD_DIR)/cts.odb
ROUTE_INPUTS := flow/detail_route.tcl flow/router_session.py $(COMMON) $(BUILD_DIR)/grouted.odb
ECO_INPUTS := flow/eco.tcl flow/pipeline_stages.tcl flow/eco_groute.tcl flow/eco_route.tcl flow/eco_report.tcl flow/eco_common.tcl flow/router_session.py $(COMMON) \
	constraints/func.sdc $(BUILD_DIR)/routed.odb
ECO_SWAP_INPUTS := flow/eco_swap.tcl flow/eco_apply.tcl flow/eco_swap_report.tcl flow/eco_common.tcl flow/pipeline_stages.tcl \
	$(COMMON) constraints/func.sdc $(BUILD_DIR)/eco.odb
FINISH_INPUTS := flow/finish.tcl flow/gds.py $(COMMON) $(BUILD_DIR)/eco_swapped.odb

.PHONY: all synth floorplan place clone cts groute route eco eco-swap gds check-floorplan check-floorplan-bad router-session-bad signoff-early signoff \
	ci-flow ci-flow-start ci-flow-finish ci-flow-checks clean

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

groute: cts
	@STAGE_KEY="setup=$(REPAIR_SETUP)" $(STAGE) groute $(BUILD_DIR)/grouted.odb "$(GROUTE_INPUTS)" $(OPENROAD) flow/global_route.tcl

route: groute
	@STAGE_KEY="iterations=$(ROUTER_ITERATIONS)" THREADS=$(ROUTE_THREADS) $(STAGE) route $(BUILD_DIR)/routed.odb "$(ROUTE_INPUTS)" \
		flow/router_session.py route $(ROUTE_MEMORY_GB) openroad -no_init -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl

# Repair on the routed database, a new global route for the changed nets' guides, a detailed
# route of the changed nets around the others, and a report on parasitics extracted again,
# four sessions (flow/eco.tcl).
ECO_ROUTE := flow/router_session.py eco_route $(ROUTE_MEMORY_GB) openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl

eco: route
	@STAGE_KEY="iterations=$(ROUTER_ITERATIONS) setup_margin=$(ECO_SETUP_MARGIN) slew_margin=$(ECO_SLEW_MARGIN)" $(STAGE) eco $(BUILD_DIR)/eco.odb "$(ECO_INPUTS)" \
		sh -c '$(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_groute.tcl \
			&& THREADS=$(ROUTE_THREADS) $(ECO_ROUTE) && $(OPENROAD) flow/eco_report.tcl'

# Threshold swaps on the ECO's routed database, which move no cell and change no wire, a
# session that makes them without timing, and a report on parasitics extracted again
# (flow/eco_swap.tcl).
eco-swap: eco
	@$(STAGE) eco_swap $(BUILD_DIR)/eco_swapped.odb "$(ECO_SWAP_INPUTS)" \
		sh -c '$(OPENROAD) flow/eco_swap.tcl && $(OPENROAD) flow/eco_apply.tcl && $(OPENROAD) flow/eco_swap_report.tcl'

gds: eco-swap
	@$(STAGE) finish $(BUILD_DIR)/final.gds "$(FINISH_INPUTS)" $(OPENROAD) flow/finish.tcl

# CHECKS
# A session that grows past its bound must be stopped with a message, not left to the kernel.
router-session-bad:
	@mkdir -p $(BUILD_DIR)/bad
	@BUILD_DIR=$(BUILD_DIR)/bad ROUTER_SESSION_LIMIT_GB=0.25 flow/router_session.py probe 0.1 \
		python3 -c 'import time; block = bytearray(600 << 20); block[::4096] = b"1" * len(block[::4096]); time.sleep(6)' \
		> $(BUILD_DIR)/bad/router_session.log 2>&1; \
	status=$$?; cat $(BUILD_DIR)/bad/router_session.log; \
	if [ $$status -ne 0 ] && grep -q 'over its 0.2 GB bound, and is stopped' $(BUILD_DIR)/bad/router_session.log; then \
		echo "router-session-bad: the session was stopped at its bound, as it must be"; \
	else \
		echo "router-session-bad: the session was not stopped at its bound"; exit 1; \
	fi

# The floorplan check is plain Tcl and gains nothing from threads.
CHECK_FLOORPLAN := THREADS=1 openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

check-floorplan: place
	$(CHECK_FLOORPLAN)

# A pin order with two north pins swapped and a signal stack up to M8 must both be caught.
check-floorplan-bad: place
	@mkdir -p $(BUILD_DIR)/bad
	@awk '/^north/ && ++n == 1 { held = $$0; next } /^north/ && n == 2 { print; print held; n++; next } { print }' \
		constraints/pin_order.txt > $(BUILD_DIR)/bad/pin_order.txt
	@printf 'set pin_order_file %s\nset signal_layers {M2 M8}\n' $(BUILD_DIR)/bad/pin_order.txt > $(BUILD_DIR)/bad/settings.tcl
	@CHECK_SETTINGS=$(BUILD_DIR)/bad/settings.tcl $(CHECK_FLOORPLAN) > $(BUILD_DIR)/bad/check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD_DIR)/bad/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  pins' $(BUILD_DIR)/bad/check.log && grep -q '^FAIL  layers' $(BUILD_DIR)/bad/check.log; then \
		echo "check-floorplan-bad: the check failed on the bad settings, as it must"; \
	else \
		echo "check-floorplan-bad: the check did not catch the bad settings"; exit 1; \
	fi

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/placed.odb

# Everything from the RTL to GDS, then sign-off and the own checks, with one summary.
SIGNOFF_OUT ?= build/signoff/gossamer_lbt

signoff: gds
	SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh

# CI FLOW
# Synthesis and the floorplan need one thread, so CI runs them beside the function job and
# gives placement every thread afterwards. The three checks on the placed database run side by side.
ci-flow: ci-flow-start
	$(MAKE) ci-flow-finish

ci-flow-start:
	$(MAKE) floorplan

ci-flow-finish:
	$(MAKE) place PLACE_QUICK=1
	$(MAKE) -k -j3 --output-sync=target ci-flow-checks PLACE_QUICK=1 \
		SIGNOFF_JOBS=$$(( $(THREADS) > 3 ? $(THREADS) - 2 : 1 ))

ci-flow-checks: signoff-early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD_DIR)

# FUNCTION
SIGNOFF_CI_OUT ?= build/signoff_ci

.PHONY: model ci ci-function xcheck xcheck-bad bench-test-mode-bad formal formal-bad

# The polar sequence and the CRC interleaver pattern are checked against a second source.
model:
	scripts/python_packages.sh
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/check_tables.py
	python3 model/check_tables.py --bad
	python3 model/check_builder.py
	python3 model/check_builder.py --bad

# The bench's test_mode protocol check, run once on a bad input (test_mode changed with the core running).
bench-test-mode-bad:
	THREADS=$(THREADS) scripts/bench_test_mode_bad.sh $(BUILD_DIR)

# Proofs that three surviving mutants cannot change the block (scripts/formal.sh); the bad run spoils each input.
formal:
	scripts/formal.sh $(BUILD_DIR)

formal-bad:
	scripts/formal.sh $(BUILD_DIR) --bad

ci-function: model bench-test-mode-bad formal formal-bad
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_CI_OUT)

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

# REPORTS
PYTHON_EXE ?= python3
PICTURE_DIR := $(BUILD_DIR)/picture

.PHONY: cells-by-unit picture

cells-by-unit:
	@mkdir -p $(BUILD_DIR)/reports
	python3 scripts/cells_by_unit.py --synth $(BUILD_DIR)/synth.v --routed $(BUILD_DIR)/final.v \
		--out $(BUILD_DIR)/reports/cells_by_unit.txt

# The picture is committed as runs/layout.png with the run that made it named in README.md.
PICTURE_OUT ?= runs/layout.png
picture:
	@mkdir -p $(PICTURE_DIR)
	@test -f $(BUILD_DIR)/final.odb || { echo "picture: no $(BUILD_DIR)/final.odb"; exit 1; }
	echo 'read_db $(BUILD_DIR)/final.odb; write_def $(PICTURE_DIR)/final.def; write_verilog $(PICTURE_DIR)/final.v' \
		| $(OPENROAD) /dev/stdin > $(PICTURE_DIR)/export.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURE_DIR)/final.def --netlist $(PICTURE_DIR)/final.v \
		--out $(PICTURE_OUT)

# HAND-OFF
# Views for the chip, from the database that finish writes.
HANDOFF_DB ?= $(BUILD_DIR)/final.odb
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
export HANDOFF_DB HANDOFF_DIR

HANDOFF_TOP := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_COMMON := flow/handoff/settings.tcl $(COMMON) $(HANDOFF_DB)
STA := sta -no_init -no_splash -exit

.PHONY: handoff handoff-gds handoff-netlist handoff-lef handoff-spef handoff-sdc handoff-lists handoff-bad handoff-sdc-bad \
	$(addprefix handoff-liberty-,$(HANDOFF_CORNERS)) $(addprefix handoff-sdc-,$(HANDOFF_CORNERS))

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

# One SDC a mode and corner, since the port delays count from the clock arrival at that corner.
HANDOFF_MODES := func shift
SDC_HELPER := /opt/signoff/sdc.tcl

# An older hand-off folder may still hold func.sdc and shift.sdc, which source the helper.
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_CORNERS))
	@rm -f $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc
	@grep -h '^read-back' $(addprefix $(BUILD_DIR)/handoff_sdc_,$(addsuffix .log,$(HANDOFF_CORNERS)))

$(addprefix handoff-sdc-,$(HANDOFF_CORNERS)): handoff-sdc-%: handoff-spef
	@CORNER=$* $(STAGE) handoff_sdc_$* $(HANDOFF_DIR)/shift_$*.sdc \
		"flow/handoff/sdc.tcl flow/handoff/read_sdc.tcl flow/handoff/settings.tcl $(COMMON) \
			constraints/func.sdc constraints/shift.sdc $(SDC_HELPER) $(HANDOFF_TOP).v $(HANDOFF_TOP).spef" \
		sh -c 'for mode in $(HANDOFF_MODES); do MODE=$$mode $(OPENROAD) flow/handoff/sdc.tcl || exit 1; done; \
			for mode in $(HANDOFF_MODES); do MODE=$$mode $(STA) flow/handoff/read_sdc.tcl || exit 1; done'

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

# An SDC that still sources the helper must fail its read-back.
handoff-sdc-bad:
	@mkdir -p $(BUILD_DIR)/handoff_sdc_bad
	@cp constraints/func.sdc $(BUILD_DIR)/handoff_sdc_bad/func_SS.sdc
	@CORNER=SS MODE=func HANDOFF_DIR=$(BUILD_DIR)/handoff_sdc_bad $(STA) flow/handoff/read_sdc.tcl \
		> $(BUILD_DIR)/handoff_sdc_bad/read.log 2>&1; \
	status=$$?; grep -E '^Error' $(BUILD_DIR)/handoff_sdc_bad/read.log; \
	if [ $$status -ne 0 ] && grep -q 'func_SS.sdc sources another file' $(BUILD_DIR)/handoff_sdc_bad/read.log; then \
		echo "handoff-sdc-bad: the read-back failed on an SDC that sources the helper, as it must"; \
	else \
		echo "handoff-sdc-bad: the read-back did not catch an SDC that sources the helper"; exit 1; \
	fi
