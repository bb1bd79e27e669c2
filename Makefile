BUILD ?= build/flow
NUM_CORES ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ABC can hang under a long TMPDIR when no terminal is set, as in CI.
export TMPDIR = /tmp

FLOW_HOME ?= /opt/orfs/flow
WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/sky130hd/shelf_acq/base
LOGS := $(WORK)/logs/sky130hd/shelf_acq/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
SRAM_VIEWS := $(WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all bench bench-ci ci synth floorplan place early check-floorplan check-floorplan-bad ci-flow clean-flow \
	clean-synth clean-floorplan clean-place

all: place

# FLOW
# Every stage leaves its database in $(RESULTS). A target starts from the newest database that is
# still up to date, so 'make clean-place place' repeats placement alone.
$(SRAM_VIEWS): flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(WORK)/sram

synth: $(SRAM_VIEWS)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

clean-synth clean-floorplan clean-place:
	$(ORFS) $(subst -,_,$@)

clean-flow:
	rm -rf $(WORK)

# CHECKS
# The checks read the placed database, or the global placement's one where CI stops there.
PLACED_STAGE ?= place
PLACED_DB = $(if $(filter ci-flow,$(PLACED_STAGE)),$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_place.odb)

# The checks run inside the flow's environment (make run), so they see its settings.
CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

early: $(PLACED_STAGE)
	signoff run signoff/shelf_acq.toml --early $(PLACED_DB) --out build/signoff-early

check-floorplan: $(PLACED_STAGE)
	CHECK_DB=$(PLACED_DB) $(call CHECK,scripts/check_floorplan.tcl,check_floorplan)

# The damaged copy has bank 0 turned from MX to R0. The target passes only when the check fails,
# and fails on that bank's orientation.
check-floorplan-bad: $(PLACED_STAGE)
	DAMAGE_IN=$(PLACED_DB) DAMAGE_OUT=$(WORK)/damaged/3_place.odb \
		$(OPENROAD) scripts/damage_floorplan.tcl
	if CHECK_DB=$(WORK)/damaged/3_place.odb $(call CHECK,scripts/check_floorplan.tcl,check_floorplan_bad); then \
		echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; \
	fi
	grep -q "^FAIL orientation: bank0 .* is R0, planned MX" $(LOGS)/check_floorplan_bad.log
	grep -q "^FLOORPLAN FAIL" $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the damaged floorplan was refused for bank 0's orientation"

# Synthesis through global placement. The committed SDC, the supplies and the macros are then
# held to the flow's rules on that database, and the floorplan to its targets.
ci-flow: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/func.sdc \
		$(call CHECK,flow/check_flow.tcl,check_flow)
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb $(call CHECK,scripts/check_floorplan.tcl,check_floorplan_gp)

# SIMULATION
# The testbench, its coverage and its mutants are the sign-off's own checks.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/shelf_acq.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff-bench

bench-ci:
	signoff run signoff/shelf_acq.toml --only $(BENCH_CHECKS) -j $(NUM_CORES) --out build/signoff-ci

# CONTINUOUS INTEGRATION
# The README's test command. Each step fails the run on its own failure.
ci: bench-ci
	$(MAKE) --no-print-directory PLACED_STAGE=ci-flow early check-floorplan-bad

# SIGN-OFF
