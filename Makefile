BUILD ?= build/flow
NUM_CORES ?= 12

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ABC can hang under a long TMPDIR when no terminal is set, as in CI.
export TMPDIR = /tmp

FLOW_HOME ?= /opt/orfs/flow
WORK := $(abspath $(BUILD))
# A stage is redone when the content of its inputs changes, not their dates: every committed file
# whose content was built before gets that build's modification time back (scripts/restamp.py), so
# that a fresh checkout over a kept build folder redoes only what its changes reach.
RESTAMP := $(shell python3 scripts/restamp.py $(WORK))
ifneq ($(RESTAMP),)
$(info $(RESTAMP))
endif
RESULTS := $(WORK)/results/sky130hd/shelf_acq/base
# The routed database is closed by a scripted ECO into a flow variant of its own, whose final
# database and GDS are the ones signed off and handed off.
ECO_RESULTS := $(WORK)/results/sky130hd/shelf_acq/eco
# The views, pictures and own checks read one variant's final database, the eco variant's by
# default. Another variant's views and check logs lie in a folder of its own.
VARIANT ?= eco
FINAL := $(WORK)/results/sky130hd/shelf_acq/$(VARIANT)
CHECK_HOME := $(if $(filter eco,$(VARIANT)),$(WORK),$(WORK)/$(VARIANT))
VARIANT_STAGE := $(if $(filter eco,$(VARIANT)),eco,$(VARIANT)-eco)
LOGS := $(WORK)/logs/sky130hd/shelf_acq/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
SRAM_VIEWS := $(WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
KLAYOUT_TECH := $(WORK)/klayout/sky130hd.lyt

.PHONY: all bench bench-ci ci synth floorplan place cts grt route finish gds early check-floorplan check-floorplan-bad ci-flow clean-flow \
	clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish

all: gds

# FLOW
# Every stage leaves its database in $(RESULTS). A target starts from the newest database that is
# still up to date, so 'make clean-place place' repeats placement alone.
# The run-time SRAM views carry the specification's pin slew limit, so they are made again when it
# changes.
SRAM_SLEW_MAX ?= 0.25
$(SRAM_VIEWS): flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(WORK)/sram $(SRAM_SLEW_MAX)

synth: $(SRAM_VIEWS)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route $(KLAYOUT_TECH)
	$(ORFS) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) finish

gds: finish

# The platform's layer map has no entry for fill shapes, so they would be streamed to layers of
# their own. A run-time copy of its .lyt maps them to each metal's fill datatype.
$(KLAYOUT_TECH): flow/klayout_tech.tcl
	tclsh flow/klayout_tech.tcl $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish:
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

# MEASUREMENTS
# The project's own figures for the targets that sign-off does not measure, on the final database
# by default, each corner in a session of its own. MEASURE_STAGE=4_cts (or 5_1_grt) measures an
# earlier database with the stage's estimated parasitics.
MEASURE_STAGE ?= 6_final
MEASURE_PARASITICS ?= $(if $(filter 6_final,$(MEASURE_STAGE)),$(CHECK_HOME)/views/shelf_acq_%CORNER%.spef,$(if $(filter 5%,$(MEASURE_STAGE)),global_routing,placement))
CORE_INSERTION_MAX ?= 3.5
CORE_SKEW_MAX ?= 0.7
LANE_INSERTION_MAX ?= 3.0
LANE_SKEW_MAX ?= 0.5
CLOCK_PIN_SLEW_MAX ?= 150
GRAY_DELAY_MAX ?= 6.4
GRAY_SPREAD_MAX ?= 1.0
UTILIZATION_MAX ?= 70
MEASURE = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SRAM_VIEW_DIR=$(WORK)/sram SCAN_PORTS=held \
	SRAM_SLEW_MAX=$(SRAM_SLEW_MAX) \
	MEASURE_SDC=$(CURDIR)/constraints/func.sdc MEASURE_PARASITICS=$(MEASURE_PARASITICS) \
	CORE_INSERTION_MAX=$(CORE_INSERTION_MAX) CORE_SKEW_MAX=$(CORE_SKEW_MAX) \
	LANE_INSERTION_MAX=$(LANE_INSERTION_MAX) LANE_SKEW_MAX=$(LANE_SKEW_MAX) CLOCK_PIN_SLEW_MAX=$(CLOCK_PIN_SLEW_MAX) \
	GRAY_DELAY_MAX=$(GRAY_DELAY_MAX) GRAY_SPREAD_MAX=$(GRAY_SPREAD_MAX) UTILIZATION_MAX=$(UTILIZATION_MAX)
MEASURE_DB ?= $(if $(filter 6_final,$(MEASURE_STAGE)),$(FINAL),$(RESULTS))/$(MEASURE_STAGE).odb
MEASURE_LOGS := $(CHECK_HOME)/measure

.PHONY: measure clock-tree gray-bus sram-pins utilization clock-tree-bad gray-bus-bad utilization-bad backend-report

measure: clock-tree gray-bus utilization sram-pins

# The clock tree is measured at the typical corner too, where the clock-pin slew limit applies.
MEASURE_CORNERS_clock-tree = slow typical fast
MEASURE_CORNERS_gray-bus = slow fast
MEASURE_CORNERS_sram-pins = slow fast
clock-tree gray-bus sram-pins:
	mkdir -p $(MEASURE_LOGS)
	for corner in $(MEASURE_CORNERS_$@); do \
		$(MEASURE) MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner \
			$(OPENROAD) scripts/$(subst -,_,$@).tcl 2>&1 | tee $(MEASURE_LOGS)/$@_$(MEASURE_STAGE)_$$corner.log \
			|| status=1; \
	done; exit $${status:-0}

utilization:
	mkdir -p $(MEASURE_LOGS)
	$(MEASURE) MEASURE_DB=$(MEASURE_DB) $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(MEASURE_LOGS)/utilization_$(MEASURE_STAGE).log

# Each check is run once with a limit it cannot meet, and the target passes only when the check
# fails on that limit.
clock-tree-bad:
	if $(MAKE) --no-print-directory clock-tree CORE_SKEW_MAX=0.001 CLOCK_PIN_SLEW_MAX=1 MEASURE_LOGS=$(MEASURE_LOGS)/bad; then \
		echo "clock-tree-bad: the check passed a skew limit of 1 ps and a clock pin slew limit of 1 ps"; exit 1; \
	fi
	grep -q "^FAIL core_clk skew: .* limit 0.00" $(MEASURE_LOGS)/bad/clock-tree_$(MEASURE_STAGE)_slow.log
	grep -q "^FAIL lane_clk0 clock pin slew: .* limit 1$$" $(MEASURE_LOGS)/bad/clock-tree_$(MEASURE_STAGE)_typical.log
	@echo "clock-tree-bad: the check refused a skew limit of 1 ps and a clock pin slew limit of 1 ps"

gray-bus-bad:
	if $(MAKE) --no-print-directory gray-bus GRAY_SPREAD_MAX=0.001 MEASURE_LOGS=$(MEASURE_LOGS)/bad; then \
		echo "gray-bus-bad: the check passed a spread limit of 1 ps"; exit 1; \
	fi
	grep -q "^FAIL write_pointer0 spread: .* limit 0.00" $(MEASURE_LOGS)/bad/gray-bus_$(MEASURE_STAGE)_slow.log
	@echo "gray-bus-bad: the check refused a spread limit of 1 ps"

utilization-bad:
	if $(MAKE) --no-print-directory utilization UTILIZATION_MAX=10 MEASURE_LOGS=$(MEASURE_LOGS)/bad; then \
		echo "utilization-bad: the check passed a limit of 10%"; exit 1; \
	fi
	grep -q "^FAIL utilization: .* limit 10.0%" $(MEASURE_LOGS)/bad/utilization_$(MEASURE_STAGE).log
	@echo "utilization-bad: the check refused a limit of 10%"

# The report of clock tree and Gray bus figures is written from the measurement logs; REPORT_RUN
# names the run that made them and REPORT_COMMIT its commit (the checkout's by default).
REPORT_COMMIT ?= $(shell git rev-parse --short HEAD)
backend-report:
	tclsh scripts/backend_report.tcl $(MEASURE_LOGS) $(MEASURE_STAGE) doc/clock_and_gray_figures.rst \
		"$(REPORT_RUN)" "$(REPORT_COMMIT)"

# The committed picture of the routed design, metals and macro outlines only.
.PHONY: picture
picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FINAL)/6_final.gds -rd png=doc/images/routed.png \
		-rd width=1600

# SIMULATION
# The testbench, its coverage and its mutants are the sign-off's own checks.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: $(SRAM_VIEWS)
	signoff run signoff/shelf_acq.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff-bench

bench-ci: $(SRAM_VIEWS)
	signoff run signoff/shelf_acq.toml --only $(BENCH_CHECKS) -j $(NUM_CORES) --out build/signoff-ci

# CONTINUOUS INTEGRATION
# The README's test command. Each step fails the run on its own failure.
ci: bench-ci
	$(MAKE) --no-print-directory PLACED_STAGE=ci-flow early check-floorplan-bad own-checks-bad

# SIGN-OFF
# The whole sign-off run on the final database, and the project's own checks of what it does not
# measure, each seen to fail once on a bad input. Every step runs. The target ends with the sign-off
# run's verdict and the own checks' verdict, and fails when the views fail, the sign-off run ends in
# FAIL or ERROR, or the own checks' verdict is FAIL. An own check that fails only on a listed miss
# (signoff/own_misses, with its row and figure in the pending list) is OPEN, as the sign-off run's
# own items on the pending list are: it is printed with its figures and does not fail the target.
SIGNOFF_OUT ?= build/signoff/shelf_acq
OWN_CHECKS = clock-tree gray-bus sram-pins utilization scan-shift four-state-reset fixed-latency \
	views-check model-check model-check-shift \
	clock-tree-bad gray-bus-bad sram-pins-bad utilization-bad scan-shift-bad four-state-reset-bad \
	fixed-latency-bad views-check-bad model-check-bad views-missing-input own-checks-bad
.PHONY: signoff power-sources

power-sources: floorplan
	POWER_DB=$(RESULTS)/2_floorplan.odb POWER_SOURCES=signoff/power_sources.toml \
		$(OPENROAD) scripts/power_sources.tcl

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, after a change that moved its figures.
# The sign-off run (about 57 minutes in run R14) reads only the final database and GDS, so the
# views and the own checks, which read the views' parasitics, run beside it; its log is printed
# when both are done, and then the two verdicts. The views are made three sessions at a time, since
# each timing model session takes about 10 minutes on its own.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG = $(WORK)/signoff_run.log
signoff: eco power-sources
	status=0; \
	signoff run signoff/shelf_acq.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -j3 views || { echo "make signoff: the views failed"; status=1; }; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_LOG); \
	echo; echo "make signoff: the sign-off run's verdict and the own checks' verdict (each check's log in $(OWN_LOGS)):"; \
	grep -h "^SIGNOFF [A-Z]*" $(SIGNOFF_LOG) | tail -1 | grep . || { echo "SIGNOFF verdict missing from $(SIGNOFF_LOG)"; status=1; }; \
	grep -v "^own check [^ ]*: PASS$$" $(OWN_LOGS)/verdict.txt || { echo "OWN CHECKS verdict missing from $(OWN_LOGS)/verdict.txt"; status=1; }; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, netlists with and without supply pins, parasitics for each corner, and a
# timing model for each mode and corner, each from an openroad session of its own. The file
# targets are in scripts/views.mk.
VIEW_DIR := $(CHECK_HOME)/views
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
SRAM_LIB_VIEWS = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(WORK)/sram/$(macro)_TT_1p8V_25C.lib)
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SS_VIEW = VIEW_CORNER=ss_100C_1v60 VIEW_RCX=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
	VIEW_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB_VIEWS)"
TT_VIEW = VIEW_CORNER=tt_025C_1v80 VIEW_RCX=$(RCX_DIR)/rules.openrcx.sky130A.nom.calibre \
	VIEW_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB_VIEWS)"
FF_VIEW = VIEW_CORNER=ff_n40C_1v95 VIEW_RCX=$(RCX_DIR)/rules.openrcx.sky130A.min.calibre \
	VIEW_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB_VIEWS)"
.PHONY: views eco

# ECO
# Slew, capacitance, setup and hold repair on the routed database with both corners' extracted
# parasitics (5_1_repair.odb), then the touch-up stage below (5_route.odb), then the flow's own
# fill, final report and GDS in the eco variant. Each is a file target, so that a change to the
# touch-up redoes only the touch-up and what follows it.
# The ECO's GDS is a file target, so that the views and own checks that a make signoff runs after
# sign-off read the database that was signed off and do not run the ECO again.
ECO_START := $(WORK)/eco_start
ECO_GDS := $(ECO_RESULTS)/6_final.gds
# The ECO splits signal wires longer than this (um) when it repairs on its fresh global routes.
# The tool's own bound for sky130hd is 3,160 um; on R12's routed database 400 um split 2,124 nets
# with 2,594 buffers (739 nets at 600 um, which would have left two of R12's three diode-laden nets
# of 500 to 760 um whole). The Gray pointer nets are all under 100 um and are not split.
ECO_MAX_WIRE_LENGTH ?= 400
eco: gds
	$(MAKE) --no-print-directory $(ECO_GDS)

ECO_REPAIRED := $(ECO_RESULTS)/5_1_repair.odb
$(ECO_REPAIRED): $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb scripts/eco.tcl scripts/eco_clock_orphans.tcl flow/antenna_repair.tcl flow/clock_guides.tcl \
		scripts/views.tcl flow/config.mk constraints/func.sdc
	mkdir -p $(ECO_RESULTS)
	# The three corners' extractions write a file each and run side by side (about 12 minutes
	# each, one after the other, in run R14).
	VIEW_DIR=$(ECO_START) VIEW_DB=$(RESULTS)/6_final.odb PROJECT_DIR=$(CURDIR) $(SS_VIEW) \
		$(call CHECK,scripts/views.tcl,eco_start_ss) & ss=$$!; \
	VIEW_DIR=$(ECO_START) VIEW_DB=$(RESULTS)/6_final.odb PROJECT_DIR=$(CURDIR) $(FF_VIEW) \
		$(call CHECK,scripts/views.tcl,eco_start_ff) & ff=$$!; \
	VIEW_DIR=$(ECO_START) VIEW_DB=$(RESULTS)/6_final.odb PROJECT_DIR=$(CURDIR) $(TT_VIEW) \
		$(call CHECK,scripts/views.tcl,eco_start_tt) & tt=$$!; \
	status=0; wait $$ss || status=1; wait $$ff || status=1; wait $$tt || status=1; exit $$status
	ECO_IN=$(RESULTS)/5_route.odb ECO_OUT=$(ECO_REPAIRED) PROJECT_DIR=$(CURDIR) \
		ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) ECO_DIODE_CELL=sky130_fd_sc_hd__diode_2 \
		ECO_RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
		ECO_SPEF_SLOW=$(ECO_START)/shelf_acq_ss_100C_1v60.spef ECO_SPEF_FAST=$(ECO_START)/shelf_acq_ff_n40C_1v95.spef \
		ECO_SPEF_TYP=$(ECO_START)/shelf_acq_tt_025C_1v80.spef \
		$(call CHECK,scripts/eco.tcl,eco)
	ECO_OUT=$(ECO_REPAIRED) PROJECT_DIR=$(CURDIR) $(call CHECK,scripts/eco_clock_orphans.tcl,eco_clock_orphans)

# TOUCH-UP
# The ECO repairs on its own estimates, and sign-off's extraction can still find a driver just over
# its capacitance limit or a clock gate's pins just over the clock-pin slew limit (run R45: one
# buf_1 at 81.73 fF against 81.49 fF, and ten clock pins at 155.8 ps behind one gate copy). The
# repaired database is extracted at the three corners, the findings are listed from the slow and
# typical parasitics within these margins (percent), and the touch-up stage mends them by name.
# The slow findings also trim the core_clk tree's padding wherever a sink comes in later than
# TOUCHUP_CLOCK_LATEST (ns at ss), keeping every sink within the core skew limit less
# TOUCHUP_CLOCK_SKEW_MARGIN of that bound (scripts/eco_touchup_find.tcl), and the touch-up then
# repairs hold with all three extractions. Run R47's tree reached 4.174 ns at ss behind padding
# that the routed tree did not need; its latest sink without padding came in at 3.858 ns.
TOUCHUP_CAP_MARGIN ?= 5
TOUCHUP_SLEW_MARGIN ?= 10
TOUCHUP_CLOCK_LATEST ?= 3.82
TOUCHUP_CLOCK_SKEW_MARGIN ?= 0.05
TOUCHUP_START := $(WORK)/touchup_start
TOUCHUP_FINDINGS := $(TOUCHUP_START)/findings_slow.txt $(TOUCHUP_START)/findings_typical.txt
TOUCHUP_ACCESS_PINS := $(TOUCHUP_START)/access_pins.txt
# Both findings files come from this one recipe.
$(TOUCHUP_START)/findings_typical.txt: $(ECO_REPAIRED) scripts/eco_touchup_find.tcl scripts/measure_session.tcl scripts/views.tcl
	VIEW_DIR=$(TOUCHUP_START) VIEW_DB=$(ECO_REPAIRED) PROJECT_DIR=$(CURDIR) $(SS_VIEW) \
		$(call CHECK,scripts/views.tcl,touchup_start_ss) & ss=$$!; \
	VIEW_DIR=$(TOUCHUP_START) VIEW_DB=$(ECO_REPAIRED) PROJECT_DIR=$(CURDIR) $(TT_VIEW) \
		$(call CHECK,scripts/views.tcl,touchup_start_tt) & tt=$$!; \
	VIEW_DIR=$(TOUCHUP_START) VIEW_DB=$(ECO_REPAIRED) PROJECT_DIR=$(CURDIR) $(FF_VIEW) \
		$(call CHECK,scripts/views.tcl,touchup_start_ff) & ff=$$!; \
	status=0; wait $$ss || status=1; wait $$tt || status=1; wait $$ff || status=1; exit $$status
	rm -f $(TOUCHUP_FINDINGS)
	for corner in slow typical; do \
		$(MEASURE) MEASURE_DB=$(ECO_REPAIRED) MEASURE_CORNER=$$corner \
			MEASURE_PARASITICS=$(TOUCHUP_START)/shelf_acq_%CORNER%.spef \
			TOUCHUP_CAP_MARGIN=$(TOUCHUP_CAP_MARGIN) TOUCHUP_SLEW_MARGIN=$(TOUCHUP_SLEW_MARGIN) \
			TOUCHUP_CLOCK_LATEST=$(TOUCHUP_CLOCK_LATEST) TOUCHUP_CLOCK_SKEW_MARGIN=$(TOUCHUP_CLOCK_SKEW_MARGIN) \
			TOUCHUP_FINDINGS=$(TOUCHUP_START)/findings_$$corner.txt \
			$(OPENROAD) scripts/eco_touchup_find.tcl > $(TOUCHUP_START)/findings_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^eco_touchup_find:" $(TOUCHUP_START)/findings_*.log; exit $$status

# The detailed router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched. The stage then adds the pins that it names to TOUCHUP_ACCESS_PINS and stops, and is run
# again in a fresh session with those pins' nets routed again as well, at most five times (run R46
# took three: two reset pins of segment_ctrl, each far from every changed cell).
$(ECO_RESULTS)/5_route.odb: $(TOUCHUP_START)/findings_typical.txt scripts/eco_touchup.tcl flow/antenna_repair.tcl flow/clock_guides.tcl \
		flow/global_route.tcl
	rm -f $(TOUCHUP_ACCESS_PINS); touch $(TOUCHUP_ACCESS_PINS)
	for attempt in 1 2 3 4 5; do \
		known=$$(wc -l < $(TOUCHUP_ACCESS_PINS)); \
		ECO_IN=$(ECO_REPAIRED) ECO_OUT=$@ PROJECT_DIR=$(CURDIR) TOUCHUP_FINDINGS="$(TOUCHUP_FINDINGS)" \
			TOUCHUP_SPEF_SLOW=$(TOUCHUP_START)/shelf_acq_ss_100C_1v60.spef TOUCHUP_SPEF_TYP=$(TOUCHUP_START)/shelf_acq_tt_025C_1v80.spef \
			TOUCHUP_SPEF_FAST=$(TOUCHUP_START)/shelf_acq_ff_n40C_1v95.spef \
			TOUCHUP_ACCESS_PINS=$(TOUCHUP_ACCESS_PINS) \
			$(call CHECK,scripts/eco_touchup.tcl,eco_touchup_$$attempt) && exit 0; \
		if [ $$(wc -l < $(TOUCHUP_ACCESS_PINS)) -le $$known ]; then exit 1; fi; \
		echo "touch-up attempt $$attempt stopped on pins without an access point; they are routed again"; \
	done; exit 1

$(ECO_GDS): $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-finish do-gds

views: $(VARIANT_STAGE)
	$(MAKE) --no-print-directory view-files

# ROUTING TRIAL
# A global route of an earlier database, with congestion allowed, judges a floorplan or placement
# change before the full flow. The report marks each congested routing cell.
TRIAL_STAGE ?= 3_place
TRIAL_ITERATIONS ?= 15
.PHONY: route-trial
route-trial:
	mkdir -p $(WORK)/trial
	TRIAL_DB=$(RESULTS)/$(TRIAL_STAGE).odb TRIAL_ITERATIONS=$(TRIAL_ITERATIONS) PROJECT_DIR=$(CURDIR) \
		TRIAL_REPORT=$(WORK)/trial/$(TRIAL_STAGE)_congestion.rpt \
		$(call CHECK,scripts/route_trial.tcl,route_trial_$(TRIAL_STAGE))

# OWN CHECKS
# Each check of the project's own keeps its targets in a fragment of its own.
include $(sort $(wildcard scripts/*.mk))
