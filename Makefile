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

# Release 1.1's block first, then its ECO 1 (eco1-signoff); both run even if the first fails.
signoff: gds
	status=0; SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; exit $$status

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

.PHONY: model ci ci-function xcheck xcheck-bad bench-test-mode-bad

model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The bench's test_mode protocol check, run once on a bad input (test_mode changed with the core running).
bench-test-mode-bad:
	THREADS=$(THREADS) scripts/bench_test_mode_bad.sh $(BUILD_DIR)

ci-function: model bench-test-mode-bad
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

# The picture is committed as runs/layout.png with the run that made it named in README.md;
# ECO 1's as runs/layout_eco1.png (make eco1-picture).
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

# ECO 1
# The released RTL, model and tests stay as they are: the ECO's patches in eco/eco1 are
# applied to a copy in its own build folder, and its vectors are written there by its model.
ECO1_DIR ?= build/gossamer_lbt_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_CONFIG ?= signoff/gossamer_lbt_eco1.toml
SIGNOFF_ECO1_FUNCTION_OUT ?= build/signoff_eco1_function

.PHONY: eco1-src eco1-model eco1-function eco1 eco1-synth eco1-names eco1-patch eco1-apply eco1-repair eco1-groute \
	eco1-route eco1-retime eco1-regroute eco1-reroute eco1-swap eco1-mend eco1-mend-groute eco1-mend-route eco1-mend-swap eco1-gds eco1-signoff eco1-handoff eco1-frozen-list eco1-picture

eco1-src:
	scripts/eco1_packages.sh
	scripts/eco_source.sh eco/eco1 $(ECO1_SRC)
	python3 $(ECO1_SRC)/model/gen_cases.py

eco1-model: eco1-src
	python3 $(ECO1_SRC)/model/test_model.py
	python3 $(ECO1_SRC)/model/gen_cases.py --check
	python3 $(ECO1_SRC)/eco/eco1/check_tables.py
	python3 $(ECO1_SRC)/eco/eco1/check_tables.py --bad
	python3 $(ECO1_SRC)/eco/eco1/check_builder.py
	python3 $(ECO1_SRC)/eco/eco1/check_builder.py --bad

eco1-function: eco1-model
	signoff run $(ECO1_CONFIG) -D build=$(BUILD_DIR) -D eco=$(ECO1_DIR) -j $(SIGNOFF_JOBS) \
		--only lock,design,bench,coverage,mutants --out $(SIGNOFF_ECO1_FUNCTION_OUT)

# ECO 1 ON THE RELEASED DATABASE
# Each step is a stage with its own checkpoint in the ECO's build folder, redone when its
# inputs' content changes. The released build folder is read and never written.
ECO1_START := $(BUILD_DIR)/final.odb
ECO1_NAMES := $(ECO1_DIR)/release_names
ECO1_PATCH := $(ECO1_DIR)/patch
ECO1_DESIGN_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)
ECO1_STAGE := BUILD_DIR=$(ECO1_DIR) $(STAGE)
ECO1_OPENROAD := env BUILD_DIR=$(ECO1_DIR) $(OPENROAD)
# The keeping route in rounds: at most ECO_ROUTE_ITERATIONS router passes a round, and the
# nets of a round's violations routed again in the next, up to ECO_ROUTE_ROUNDS rounds.
ECO_ROUTE_ITERATIONS ?= 24
ECO_ROUTE_ROUNDS ?= 4

# The patched RTL's synthesis is flow/synth.tcl's, with the register names recorded beside it.
eco1-synth: eco1-src
	@$(ECO1_STAGE) synth $(ECO1_DIR)/synth.v "flow/eco/synth_names.tcl flow/synth.tcl flow/settings.tcl $(ECO1_SRC)/design.json $(ECO1_DESIGN_FILES)" \
		env DESIGN_FILES="$(ECO1_DESIGN_FILES)" yosys -c flow/eco/synth_names.tcl

# The released RTL through the same script: its netlist must equal the released synthesis byte
# for byte, so that the names recorded belong to the released database's flops.
eco1-names: synth
	@BUILD_DIR=$(ECO1_NAMES) $(STAGE) names $(ECO1_NAMES)/synth.v "flow/eco/synth_names.tcl $(SYNTH_INPUTS) $(BUILD_DIR)/synth.v" \
		sh -c 'BUILD_DIR=$(ECO1_NAMES) yosys -c flow/eco/synth_names.tcl && cmp $(ECO1_NAMES)/synth.v $(BUILD_DIR)/synth.v'

eco1-patch: eco1-synth eco1-names gds
	@$(ECO1_STAGE) patch $(ECO1_PATCH)/patch.txt "flow/eco/db_nets.tcl flow/eco/cone_patch.py flow/eco/netlist.py flow/eco/cells.py \
			$(COMMON) $(ECO1_START) $(BUILD_DIR)/synth.v $(ECO1_NAMES)/synth.v $(ECO1_DIR)/synth.v" \
		sh -c 'mkdir -p $(ECO1_PATCH) && ECO_START=$(ECO1_START) ECO_DB_NETS=$(ECO1_PATCH)/db_nets.txt $(ECO1_OPENROAD) flow/eco/db_nets.tcl \
			&& python3 flow/eco/cone_patch.py $(BUILD_DIR)/synth.v $(ECO1_NAMES)/names $(ECO1_DIR)/synth.v $(ECO1_DIR)/names \
				$(ECO1_PATCH)/db_nets.txt $(ECO1_PATCH)'

eco1-apply: eco1-patch
	@$(ECO1_STAGE) apply $(ECO1_DIR)/patched.odb "flow/eco/apply_patch.tcl $(COMMON) $(ECO1_START) $(BUILD_DIR)/clone_list.txt \
			$(ECO1_PATCH)/patch.txt $(ECO1_PATCH)/registers.txt" \
		env ECO_START=$(ECO1_START) ECO_START_CLONES=$(BUILD_DIR)/clone_list.txt ECO_PATCH_DIR=$(ECO1_PATCH) \
			BUILD_DIR=$(ECO1_DIR) $(OPENROAD) flow/eco/apply_patch.tcl

eco1-repair: eco1-apply
	@STAGE_KEY="setup_margin=$(ECO_SETUP_MARGIN) slew_margin=$(ECO_SLEW_MARGIN)" $(ECO1_STAGE) repair $(ECO1_DIR)/eco_repaired.odb \
		"flow/eco/repair.tcl flow/eco_common.tcl $(COMMON) constraints/func.sdc $(ECO1_DIR)/patched.odb $(ECO1_DIR)/released_cells.txt" \
		env ECO_REPAIR_OUTPUT=eco_repaired $(ECO1_OPENROAD) flow/eco/repair.tcl

eco1-groute: eco1-repair
	@$(ECO1_STAGE) groute $(ECO1_DIR)/eco_grouted.odb "flow/eco/groute.tcl flow/eco_keep_wires.tcl $(COMMON) $(ECO1_DIR)/eco_repaired.odb $(ECO1_DIR)/released_cells.txt" \
		$(ECO1_OPENROAD) flow/eco/groute.tcl

# The changed nets are routed in a scratch session where every other net is special, their
# wires are spliced into the database, and the check compares every other wire with its
# start (flow/eco_keep_*.tcl).
# The route of one round's folder ($(1)): the stage, its files and the router's settings.
ECO_ROUTE_FILES := flow/eco/route_rounds.sh flow/eco/free_violations.tcl flow/eco_keep_export.tcl flow/eco_keep_route.tcl \
	flow/eco_keep_splice.py flow/eco_keep_check.tcl flow/eco_keep_wires.tcl \
	flow/eco_report.tcl flow/eco_common.tcl flow/pipeline_stages.tcl flow/router_session.py $(COMMON) constraints/func.sdc
define eco_route_stage
@STAGE_KEY="iterations=$(ECO_ROUTE_ITERATIONS) rounds=$(ECO_ROUTE_ROUNDS)" BUILD_DIR=$(1) $(STAGE) route $(1)/eco.odb \
	"$(ECO_ROUTE_FILES) $(1)/eco_grouted.odb" \
	env BUILD_DIR=$(1) ECO_KEEP_CHECKER=0 ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
		ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_MEMORY_GB=$(ROUTE_MEMORY_GB) \
		sh -c 'flow/eco/route_rounds.sh && $(OPENROAD) flow/eco_report.tcl'
endef

eco1-route: eco1-groute
	$(call eco_route_stage,$(ECO1_DIR))

# A second repair on the routed ECO's extracted parasitics, in a build folder of its own
# (ECO1_LAYOUT), and the route of the nets that it changes, with every net that the first
# route routed, around the released wires, by the same scripts as the first
# (flow/eco/retime.tcl).
ECO1_LAYOUT := $(ECO1_DIR)/retime
ECO1_LAYOUT_STAGE := BUILD_DIR=$(ECO1_LAYOUT) $(STAGE)
ECO1_LAYOUT_OPENROAD := env BUILD_DIR=$(ECO1_LAYOUT) $(OPENROAD)

eco1-retime: eco1-route
	@STAGE_KEY="setup_margin=$(ECO_SETUP_MARGIN) slew_margin=$(ECO_SLEW_MARGIN)" $(ECO1_LAYOUT_STAGE) repair $(ECO1_LAYOUT)/eco_repaired.odb \
		"flow/eco/retime.tcl flow/eco/repair.tcl flow/eco_common.tcl $(COMMON) constraints/func.sdc $(ECO1_DIR)/eco.odb \
			$(ECO1_DIR)/eco.spef $(ECO1_DIR)/released_cells.txt $(ECO1_DIR)/reports/eco_routed_nets.txt" \
		env ECO_REPAIR_INPUT=$(ECO1_DIR)/eco.odb ECO_REPAIR_SPEF=$(ECO1_DIR)/eco.spef ECO_RELEASED=$(ECO1_DIR)/released_cells.txt \
			ECO_ROUTED_NETS=$(ECO1_DIR)/reports/eco_routed_nets.txt ECO_REPAIR_OUTPUT=eco_repaired \
			$(ECO1_LAYOUT_OPENROAD) flow/eco/retime.tcl

eco1-regroute: eco1-retime
	@$(ECO1_LAYOUT_STAGE) groute $(ECO1_LAYOUT)/eco_grouted.odb "flow/eco/groute.tcl flow/eco_keep_wires.tcl $(COMMON) \
			$(ECO1_LAYOUT)/eco_repaired.odb $(ECO1_LAYOUT)/released_cells.txt" \
		$(ECO1_LAYOUT_OPENROAD) flow/eco/groute.tcl

eco1-reroute: eco1-regroute
	$(call eco_route_stage,$(ECO1_LAYOUT))

# Threshold swaps on a routed round ($(1)), which move no cell and change no wire
# (flow/eco_swap.tcl).
define eco_swap_stage
@BUILD_DIR=$(1) $(STAGE) eco_swap $(1)/eco_swapped.odb "$(ECO_SWAP_INPUTS:$(BUILD_DIR)/eco.odb=$(1)/eco.odb)" \
	sh -c 'env BUILD_DIR=$(1) $(OPENROAD) flow/eco_swap.tcl && env BUILD_DIR=$(1) $(OPENROAD) flow/eco_apply.tcl \
		&& env BUILD_DIR=$(1) $(OPENROAD) flow/eco_swap_report.tcl'
endef

eco1-swap: eco1-reroute
	$(call eco_swap_stage,$(ECO1_LAYOUT))

# A third repair on the swapped round's extracted parasitics, in a build folder of its own
# (ECO1_MEND): it mends the few misses left, and only the nets that it changes are routed,
# around every other wire, with the held nets whose M2 ends at an ECO cell (flow/eco/mend.tcl).
# Its threshold swaps, fill and GDS follow there; clone_list.txt goes beside the final database.
ECO1_MEND := $(ECO1_DIR)/mend
ECO1_MEND_STAGE := BUILD_DIR=$(ECO1_MEND) $(STAGE)
ECO1_MEND_OPENROAD := env BUILD_DIR=$(ECO1_MEND) $(OPENROAD)
ECO1_FINAL := $(ECO1_MEND)
# Margins of the third repair (ps, and percent of slew and capacitance). Every net that it
# does not change is judged on its extracted wires, so a margin only widens the repair: with
# 30 ps and 30% its design repair found 677 pins to mend where 116 miss, and buffered 484 nets.
ECO_MEND_SETUP_MARGIN ?= 10
ECO_MEND_SLEW_MARGIN ?= 10

eco1-mend: eco1-swap
	@STAGE_KEY="setup_margin=$(ECO_MEND_SETUP_MARGIN) slew_margin=$(ECO_MEND_SLEW_MARGIN)" $(ECO1_MEND_STAGE) repair $(ECO1_MEND)/eco_repaired.odb \
		"flow/eco/mend.tcl flow/eco/repair.tcl flow/eco_keep_wires.tcl flow/eco_common.tcl $(COMMON) constraints/func.sdc \
			$(ECO1_LAYOUT)/eco_swapped.odb $(ECO1_LAYOUT)/eco_swapped.spef $(ECO1_DIR)/released_cells.txt \
			$(ECO1_LAYOUT)/released_cells.txt $(ECO1_LAYOUT)/reports/eco_routed_nets.txt" \
		env ECO_REPAIR_INPUT=$(ECO1_LAYOUT)/eco_swapped.odb ECO_REPAIR_SPEF=$(ECO1_LAYOUT)/eco_swapped.spef \
			ECO_RELEASED=$(ECO1_DIR)/released_cells.txt ECO_KEPT_CELLS=$(ECO1_LAYOUT)/released_cells.txt \
			ECO_ROUTED_NETS=$(ECO1_LAYOUT)/reports/eco_routed_nets.txt ECO_REPAIR_OUTPUT=eco_repaired \
			ECO_SETUP_MARGIN=$(ECO_MEND_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_MEND_SLEW_MARGIN) \
			$(ECO1_MEND_OPENROAD) flow/eco/mend.tcl

eco1-mend-groute: eco1-mend
	@$(ECO1_MEND_STAGE) groute $(ECO1_MEND)/eco_grouted.odb "flow/eco/groute.tcl flow/eco_keep_wires.tcl $(COMMON) \
			$(ECO1_MEND)/eco_repaired.odb $(ECO1_MEND)/released_cells.txt" \
		$(ECO1_MEND_OPENROAD) flow/eco/groute.tcl

eco1-mend-route: eco1-mend-groute
	$(call eco_route_stage,$(ECO1_MEND))

eco1-mend-swap: eco1-mend-route
	$(call eco_swap_stage,$(ECO1_MEND))

eco1-gds: eco1-mend-swap
	@$(ECO1_MEND_STAGE) finish $(ECO1_FINAL)/final.gds "$(FINISH_INPUTS:$(BUILD_DIR)/eco_swapped.odb=$(ECO1_FINAL)/eco_swapped.odb)" \
		sh -c '$(ECO1_MEND_OPENROAD) flow/finish.tcl && cp $(ECO1_DIR)/clone_list.txt $(ECO1_FINAL)/clone_list.txt'

eco1: eco1-gds

# The released cells that the patch removes, for the ECO's frozen check: generated by the
# apply stage, committed as signoff/gossamer_lbt_eco1.frozen.toml, and renewed by this target
# whenever the patch changes.
eco1-frozen-list: eco1-apply
	cp $(ECO1_DIR)/frozen_except.toml signoff/gossamer_lbt_eco1.frozen.toml

# The ECO's sign-off and own checks on its database. The start utilization stays judged on
# release 1.1's synthesis and floorplan, which set the outline.
SIGNOFF_ECO1_OUT ?= build/signoff/gossamer_lbt_eco1
ECO1_CHECKS := xcheck xcheck-bad check-utilization check-utilization-bad check-slvt check-slvt-bad \
	check-stage-balance check-stage-balance-bad check-fanout check-fanout-bad scan-shift scan-shift-bad

eco1-signoff: eco1
	BUILD_DIR=$(ECO1_DIR) SIGNOFF_OUT=$(SIGNOFF_ECO1_OUT) SIGNOFF_CONFIG=$(ECO1_CONFIG) \
		SIGNOFF_DEFINES="-D build=$(BUILD_DIR) -D eco=$(ECO1_DIR)" CHECKS="$(ECO1_CHECKS)" \
		CHECK_VARS="-o synth SYNTH=$(BUILD_DIR)/synth.v START_DB=$(BUILD_DIR)/floorplan.odb DB=$(ECO1_FINAL)/final.odb" \
		scripts/signoff_all.sh

# The picture of the ECO's final database.
eco1-picture:
	$(MAKE) --no-print-directory picture BUILD_DIR=$(ECO1_FINAL) PICTURE_DIR=$(ECO1_FINAL)/picture PICTURE_OUT=runs/layout_eco1.png

# Hand-off views of the ECO's database, by the release's hand-off targets on its build folder.
eco1-handoff: eco1
	$(MAKE) --no-print-directory -o gds handoff BUILD_DIR=$(ECO1_FINAL)
