BUILD_DIR ?= build/gossamer_lbt
THREADS ?= 4
CHECK_DIR ?= build/checks
DB ?= $(BUILD_DIR)/final.odb
PLACED_DB ?= $(BUILD_DIR)/placed.odb
START_DB ?= $(BUILD_DIR)/floorplan.odb
SYNTH ?= $(BUILD_DIR)/synth.v
SPEF ?=

CHECK_OPENROAD := timeout 3600 openroad -no_init -exit -threads $(THREADS)

.PHONY: scan-shift scan-shift-bad check-slvt check-slvt-bad check-stage-balance check-stage-balance-bad \
	clone-bad check-fanout check-fanout-bad check-utilization check-utilization-bad

# Shows a check's table and verdict from its log, and passes on its exit status.
define show_check
	status=$$?; grep -vE '^(OpenROAD |Features |This program|Components |\[INFO ORD|Found gzip)' $(1); exit $$status
endef

# Succeeds only if the check that just ran on a bad input failed with the expected verdict.
# Arguments: check name, log file, pattern of the expected FAIL line, what the input is.
define expect_failure
	status=$$?; grep -E '^$(1):' $(2); \
	if [ $$status -ne 0 ] && grep -qE '^$(1): FAIL, $(3)' $(2); then \
		echo "$@: the check failed on $(4), as it must"; \
	else \
		echo "$@: the check did not catch $(4)"; exit 1; \
	fi
endef

# SCAN SHIFT
scan-shift:
	@THREADS=$(THREADS) SCAN_OUT=$(CHECK_DIR)/scan_shift timeout 3600 scripts/scan_shift.sh $(DB)

# The first SI pin in the netlist is tied low, which breaks one chain.
scan-shift-bad:
	@mkdir -p $(CHECK_DIR)/scan_shift_bad
	@echo 'read_db $(DB); write_verilog $(CHECK_DIR)/scan_shift_bad/tied.v' | $(CHECK_OPENROAD) /dev/stdin >/dev/null
	@sed -i "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" $(CHECK_DIR)/scan_shift_bad/tied.v
	@THREADS=$(THREADS) SCAN_OUT=$(CHECK_DIR)/scan_shift_bad NETLIST=$(CHECK_DIR)/scan_shift_bad/tied.v \
		timeout 3600 scripts/scan_shift.sh $(DB) > $(CHECK_DIR)/scan_shift_bad.log 2>&1; \
	$(call expect_failure,scan-shift,$(CHECK_DIR)/scan_shift_bad.log,[0-9]+ of [0-9]+ chains show mismatches,a netlist with one SI pin tied low)

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECK_DIR)
	@DB=$(DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECK_DIR)/slvt.log 2>&1; \
	$(call show_check,$(CHECK_DIR)/slvt.log)

check-slvt-bad:
	@mkdir -p $(CHECK_DIR)
	@SPOIL=slvt SPOIL_DB=$(CHECK_DIR)/slvt_bad.odb DB=$(DB) $(CHECK_OPENROAD) scripts/spoil_database.tcl > $(CHECK_DIR)/slvt_bad_spoil.log 2>&1 \
		|| { echo "check-slvt-bad: no bad database, see $(CHECK_DIR)/slvt_bad_spoil.log"; exit 1; }
	@DB=$(CHECK_DIR)/slvt_bad.odb $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECK_DIR)/slvt_bad.log 2>&1; \
	$(call expect_failure,check-slvt,$(CHECK_DIR)/slvt_bad.log,SLVT,a database with every RVT cell swapped to SLVT)

# STAGE BALANCE
check-stage-balance:
	@mkdir -p $(CHECK_DIR)
	@DB=$(DB) SPEF=$(SPEF) $(CHECK_OPENROAD) scripts/check_stage_balance.tcl > $(CHECK_DIR)/stage_balance.log 2>&1; \
	$(call show_check,$(CHECK_DIR)/stage_balance.log)

# The stage list with the difference registers misspelt, as after a rename in the RTL.
check-stage-balance-bad:
	@mkdir -p $(CHECK_DIR)
	@sed -n '/^set pipeline_stages {/,/^}/p' flow/pipeline_stages.tcl | sed '1d;$$d' \
		| sed 's/u_lane?\.difference_/u_lane?.differences_/g' > $(CHECK_DIR)/stages_bad.tcl
	@STAGES=$(CHECK_DIR)/stages_bad.tcl DB=$(DB) SPEF=$(SPEF) $(CHECK_OPENROAD) scripts/check_stage_balance.tcl > $(CHECK_DIR)/stage_balance_bad.log 2>&1; \
	$(call expect_failure,check-stage-balance,$(CHECK_DIR)/stage_balance_bad.log,stage threshold2 matches no register,a stage list with a misspelt register)

# REGISTER CLONING
# The stage's input still has registers over the limit, which the fanout check must show.
clone-bad:
	@mkdir -p $(CHECK_DIR)
	@DB=$(PLACED_DB) $(CHECK_OPENROAD) scripts/check_fanout.tcl > $(CHECK_DIR)/clone_bad.log 2>&1; \
	$(call expect_failure,check-fanout,$(CHECK_DIR)/clone_bad.log,worst register drives,the placed database before cloning)

# FANOUT
check-fanout:
	@mkdir -p $(CHECK_DIR)
	@DB=$(DB) $(CHECK_OPENROAD) scripts/check_fanout.tcl > $(CHECK_DIR)/fanout.log 2>&1; \
	$(call show_check,$(CHECK_DIR)/fanout.log)

# Every copy of one cloned register is merged back into it.
check-fanout-bad:
	@mkdir -p $(CHECK_DIR)
	@SPOIL=unclone SPOIL_DB=$(CHECK_DIR)/fanout_bad.odb DB=$(DB) $(CHECK_OPENROAD) scripts/spoil_database.tcl > $(CHECK_DIR)/fanout_bad_spoil.log 2>&1 \
		|| { echo "check-fanout-bad: no bad database, see $(CHECK_DIR)/fanout_bad_spoil.log"; exit 1; }
	@DB=$(CHECK_DIR)/fanout_bad.odb $(CHECK_OPENROAD) scripts/check_fanout.tcl > $(CHECK_DIR)/fanout_bad.log 2>&1; \
	$(call expect_failure,check-fanout,$(CHECK_DIR)/fanout_bad.log,worst register drives,a database with one register's copies merged back)

# UTILIZATION
check-utilization:
	@mkdir -p $(CHECK_DIR)
	@START_DB=$(START_DB) SYNTH=$(SYNTH) DB=$(DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1; \
	$(call show_check,$(CHECK_DIR)/utilization.log)

# A netlist without one of the demapper and decoder RAMs no longer fits the floorplan's size.
check-utilization-bad:
	@mkdir -p $(CHECK_DIR)
	@awk '!done && /^ +fakeram7_64x256 / { skip = 1 } skip { if (/\);/) { skip = 0; done = 1 } next } { print }' \
		$(SYNTH) > $(CHECK_DIR)/synth_bad.v
	@START_DB=$(START_DB) SYNTH=$(CHECK_DIR)/synth_bad.v DB=$(DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECK_DIR)/utilization_bad.log 2>&1; \
	$(call expect_failure,check-utilization,$(CHECK_DIR)/utilization_bad.log,start,a netlist with one RAM removed)
