# RELEASE 1.3: THE TRIGGER HOLDOFF ECO
# Release 1.2's RTL, testbench, model and flow stay as they are, so that make signoff still builds
# its database. The holdoff's changes to them are the patches in eco/, applied here to a copy in the
# build folder, which the holdoff's synthesis, bench and sign-off configuration read.
HOLDOFF_SRC := build/holdoff/src
HOLDOFF_RTL_STAMP := $(HOLDOFF_SRC)/.rtl_patched
HOLDOFF_TB_STAMP := $(HOLDOFF_SRC)/.tb_patched
HOLDOFF_RTL := $(patsubst rtl/%,$(abspath $(HOLDOFF_SRC))/rtl/%,$(sort $(wildcard rtl/*.sv)))
HOLDOFF_RESULTS := $(WORK)/results/sky130hd/shelf_acq/holdoff
HOLDOFF_LOGS := $(WORK)/logs/sky130hd/shelf_acq/holdoff
HOLDOFF_SYNTH := $(HOLDOFF_RESULTS)/1_2_yosys.v
HOLDOFF_SIGNOFF := signoff/shelf_acq_holdoff.toml
# Release 1.2's routed database, before its metal fill, is the ECO's start.
RELEASE_1_2 := $(WORK)/results/sky130hd/shelf_acq/eco

.PHONY: holdoff-src holdoff-synth holdoff-bench holdoff-bench-ci

holdoff-src: $(HOLDOFF_RTL_STAMP) $(HOLDOFF_TB_STAMP)

# The RTL and the bench are copied and patched apart, so that a change to the bench alone does not
# synthesize the design again.
$(HOLDOFF_RTL_STAMP): $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(HOLDOFF_SRC)/rtl
	mkdir -p $(HOLDOFF_SRC)
	cp -r rtl $(HOLDOFF_SRC)/
	patch -p1 --forward --no-backup-if-mismatch -d $(HOLDOFF_SRC) < eco/rtl.patch
	touch $@

$(HOLDOFF_TB_STAMP): $(wildcard tb/*.sv) eco/tb.patch eco/model.patch
	rm -rf $(HOLDOFF_SRC)/tb
	mkdir -p $(HOLDOFF_SRC)
	cp -r tb $(HOLDOFF_SRC)/
	for patch in eco/tb.patch eco/model.patch; do \
		patch -p1 --forward --no-backup-if-mismatch -d $(HOLDOFF_SRC) < $$patch || exit 1; \
	done
	touch $@

# The patched RTL through the flow's own synthesis, with every setting of release 1.2, into the flow
# variant holdoff. Its netlist is the ECO's source of new logic and the sign-off's files.synth.
holdoff-synth: $(HOLDOFF_SYNTH)

$(HOLDOFF_SYNTH): $(HOLDOFF_RTL_STAMP) $(SRAM_VIEWS) flow/config.mk
	$(ORFS) FLOW_VARIANT=holdoff VERILOG_FILES="$(HOLDOFF_RTL)" \
		VERILOG_INCLUDE_DIRS=$(abspath $(HOLDOFF_SRC))/rtl $(HOLDOFF_RESULTS)/1_2_yosys.v

# The patched design's bench, coverage and mutants, as the frozen design's in bench-ci.
holdoff-bench: holdoff-src $(SRAM_VIEWS)
	signoff run $(HOLDOFF_SIGNOFF) --only lock,design,bench -j $(NUM_CORES) --out build/signoff-holdoff-bench

holdoff-bench-ci: holdoff-src $(SRAM_VIEWS)
	signoff run $(HOLDOFF_SIGNOFF) --only $(BENCH_CHECKS) -j $(NUM_CORES) --out build/signoff-holdoff-ci

# THE ECO
# The registers that the holdoff adds or whose next state it changes (specification, trigger
# holdoff ECO); the bracket of a bus bit is matched by '?', since the names carry it escaped.
HOLDOFF_REGISTERS := segment_ctrl/cfg_holdoff* segment_ctrl/holdoff_left* segment_ctrl/trig_armed$$* \
	$(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,segment_ctrl/bus_read_data??$(bit)??$$*)
HOLDOFF_CONES := $(HOLDOFF_RESULTS)/cones.tcl
HOLDOFF_CUTS := $(HOLDOFF_RESULTS)/cuts.txt
# The changed registers in the database, near which the matcher prefers its nets.
HOLDOFF_MATCH_NEAR := segment_ctrl/(trig_armed|bus_read_data\\\[([0-9]|1[0-5])\\\])
HOLDOFF_LIBERTY := $(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: holdoff-cones holdoff-match-bad
holdoff-cones: $(HOLDOFF_CONES)

# The nets of the patched netlist that release 1.2's database already carries (eco/holdoff_match.py),
# from both netlists written as text by eco/holdoff_dump.tcl.
$(HOLDOFF_RESULTS)/patched.dump: $(HOLDOFF_SYNTH) eco/holdoff_dump.tcl
	DUMP_NETLIST=$(HOLDOFF_SYNTH) DUMP_OUT=$@ $(call CHECK,eco/holdoff_dump.tcl,holdoff_dump_patched)

$(HOLDOFF_RESULTS)/base.dump: $(RELEASE_1_2)/5_route.odb eco/holdoff_dump.tcl
	mkdir -p $(HOLDOFF_RESULTS)
	DUMP_DB=$(RELEASE_1_2)/5_route.odb DUMP_OUT=$@ $(call CHECK,eco/holdoff_dump.tcl,holdoff_dump_base)

$(HOLDOFF_CUTS): $(HOLDOFF_RESULTS)/base.dump $(HOLDOFF_RESULTS)/patched.dump eco/holdoff_match.py
	python3 eco/holdoff_match.py $(HOLDOFF_LIBERTY) $(HOLDOFF_RESULTS)/base.dump $(HOLDOFF_RESULTS)/patched.dump \
		'$(HOLDOFF_MATCH_NEAR)' $@

# The matcher's own check, that every cut joins nets of one signature, is seen to fail on a cut
# pointed at another net.
holdoff-match-bad: $(HOLDOFF_RESULTS)/base.dump $(HOLDOFF_RESULTS)/patched.dump
	! python3 eco/holdoff_match.py $(HOLDOFF_LIBERTY) $(HOLDOFF_RESULTS)/base.dump $(HOLDOFF_RESULTS)/patched.dump \
		'$(HOLDOFF_MATCH_NEAR)' $(HOLDOFF_RESULTS)/cuts_bad.txt bad

$(HOLDOFF_CONES): $(HOLDOFF_SYNTH) $(HOLDOFF_CUTS) eco/holdoff_cones.tcl
	CONES_NETLIST=$(HOLDOFF_SYNTH) CONES_OUT=$@ CONES_REGISTERS='$(HOLDOFF_REGISTERS)' CONES_CUTS=$(HOLDOFF_CUTS) \
		$(call CHECK,eco/holdoff_cones.tcl,holdoff_cones)

# The ECO starts from release 1.2's routed database, before its metal fill, and reads the
# parasitics that release 1.2's views extracted from it. Its logs and reports go to the holdoff
# variant.
HOLDOFF_REPORTS := $(WORK)/reports/sky130hd/shelf_acq/holdoff
HOLDOFF_ROUTED := $(HOLDOFF_RESULTS)/5_route.odb
HOLDOFF_GDS := $(HOLDOFF_RESULTS)/6_final.gds
# The edit stage's setup margin over the global route's estimate, and the factor on every layer's
# capacitance for that estimate (eco/holdoff_common.tcl, holdoff_scale_layer_caps).
HOLDOFF_SETUP_MARGIN ?= 0.20
HOLDOFF_CAP_SCALE ?= 1.2
HOLDOFF_HOLD_MARGIN ?= 0.05
# Sites kept free beside each new cell by the legalizer.
HOLDOFF_PAD ?= 2
# The new flops' own clock buffers, copies of the nearest leaf buffer, one for each group of at most
# HOLDOFF_CLOCK_GROUP flops (review row H8); their names are the prefix and a number.
HOLDOFF_CLOCK_BUFFER := segment_ctrl/holdoff_clkbuf
HOLDOFF_CLOCK_GROUP := 8
HOLDOFF_RUN = $(ORFS) FLOW_VARIANT=holdoff run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: holdoff-eco
holdoff-eco: $(HOLDOFF_GDS)

RELEASE_1_2_VIEWS := $(WORK)/views
HOLDOFF_EDITED := $(HOLDOFF_RESULTS)/5_1_edit.odb
HOLDOFF_HANDOVER = HOLDOFF_EDIT_OUT=$(HOLDOFF_EDITED) HOLDOFF_TOUCHED=$(HOLDOFF_REPORTS)/touched_nets.txt \
	HOLDOFF_START_CELLS=$(HOLDOFF_REPORTS)/start_cells.txt HOLDOFF_REMOVED=$(HOLDOFF_REPORTS)/removed_cells.txt

# The edit stage: the new logic, the sweep, placement, scan and repair, saved before routing.
$(HOLDOFF_EDITED): $(HOLDOFF_CONES) eco/holdoff_eco.tcl eco/holdoff_common.tcl flow/global_route.tcl $(RELEASE_1_2)/5_route.odb
	mkdir -p $(HOLDOFF_REPORTS)
	HOLDOFF_IN=$(RELEASE_1_2)/5_route.odb HOLDOFF_CONES=$(HOLDOFF_CONES) PROJECT_DIR=$(CURDIR) $(HOLDOFF_HANDOVER) \
		HOLDOFF_SPEF_SLOW=$(RELEASE_1_2_VIEWS)/shelf_acq_ss_100C_1v60.spef HOLDOFF_SPEF_TYP=$(RELEASE_1_2_VIEWS)/shelf_acq_tt_025C_1v80.spef \
		HOLDOFF_SPEF_FAST=$(RELEASE_1_2_VIEWS)/shelf_acq_ff_n40C_1v95.spef \
		HOLDOFF_SETUP_MARGIN=$(HOLDOFF_SETUP_MARGIN) HOLDOFF_HOLD_MARGIN=$(HOLDOFF_HOLD_MARGIN) HOLDOFF_CAP_SCALE=$(HOLDOFF_CAP_SCALE) \
		HOLDOFF_CLOCK_BUFFER=$(HOLDOFF_CLOCK_BUFFER) HOLDOFF_CLOCK_GROUP=$(HOLDOFF_CLOCK_GROUP) HOLDOFF_PAD=$(HOLDOFF_PAD) HOLDOFF_NEW='segment_ctrl/*holdoff*' HOLDOFF_NEW_COUNT=32 HOLDOFF_CHANGED_COUNT=17 \
		$(call HOLDOFF_RUN,eco/holdoff_eco.tcl,holdoff_eco)

# The routing and repair stages hold the kept nets as fixed wires (eco/holdoff_held.tcl,
# holdoff_held_route): one round of the detailed router for each entry, ending at that pass, and
# the held nets that a round's violations name are routed in the next.
HOLDOFF_HELD := eco/holdoff_held.tcl eco/holdoff_hold.py eco/holdoff_held_round.tcl
export HOLDOFF_HELD_PASSES ?= 8 8 8 8 12 16 24 32 64 64

# The routing stage. A route that stops on pins without an access point (DRT-1231) is run again,
# up to three times, with the pins that the log names added to those known from the trials.
HOLDOFF_DROUTED := $(HOLDOFF_RESULTS)/5_2_droute.odb
HOLDOFF_ACCESS_PINS := $(HOLDOFF_REPORTS)/access_pins.txt
HOLDOFF_ROUTED_NETS := $(HOLDOFF_REPORTS)/routed_nets.txt
$(HOLDOFF_DROUTED): $(HOLDOFF_EDITED) eco/holdoff_route.tcl eco/holdoff_common.tcl $(HOLDOFF_HELD) eco/access_pins.txt
	cp eco/access_pins.txt $(HOLDOFF_ACCESS_PINS)
	for attempt in 1 2 3; do \
		HOLDOFF_DROUTE_OUT=$@ PROJECT_DIR=$(CURDIR) $(HOLDOFF_HANDOVER) HOLDOFF_ACCESS_PINS=$(HOLDOFF_ACCESS_PINS) \
			HOLDOFF_ROUTED_NETS=$(HOLDOFF_ROUTED_NETS) \
			$(call HOLDOFF_RUN,eco/holdoff_route.tcl,holdoff_route) && exit 0; \
		grep -q "DRT-1231" $(HOLDOFF_LOGS)/holdoff_route.log || exit 1; \
		sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(HOLDOFF_LOGS)/holdoff_route.log \
			>> $(HOLDOFF_ACCESS_PINS); \
		cp $(HOLDOFF_LOGS)/holdoff_route.log $(HOLDOFF_LOGS)/holdoff_route_attempt$$attempt.log; \
	done; exit 1

# The held route's copy check is seen to fail on a bad copy (eco/holdoff_held_bad.tcl), with the
# repair stage's held route as the source and its database as the live one.
.PHONY: holdoff-held-bad
holdoff-held-bad: $(HOLDOFF_REPAIRED_AGAIN)
	HOLDOFF_BAD_DB=$(HOLDOFF_REPAIRED_AGAIN) HOLDOFF_BAD_DEF=$(HOLDOFF_RESULTS)/held_repair/final.def PROJECT_DIR=$(CURDIR) \
		$(ORFS) NUM_CORES=2 FLOW_VARIANT=holdoff run RUN_SCRIPT=$(CURDIR)/eco/holdoff_held_bad.tcl \
		RUN_LOG_NAME_STEM=holdoff_held_bad

# The repair stage (review row H6): slew, capacitance and setup repaired on the routed database's
# extraction, with the kit's rules for each corner, and the changed nets routed again. A stop on
# DRT-1231 is handled as in the routing stage, with a list of its own. Its setup margin keeps
# 0.20 ns; a net that it changes is estimated from placement with its capacitance scaled by 1.5,
# from trial R38's sign-off extraction against the placement estimate on the patch's nets.
# The stage runs twice, with the same script: after the routing stage, and after the first antenna
# stage, whose free route can detour a net that gains a diode (review row H21: in run R42 it took
# holdoff_net215 from 108 um to 863 um, and sign-off found its driver over the capacitance limit).
HOLDOFF_REPAIRED := $(HOLDOFF_RESULTS)/5_3_repair.odb
HOLDOFF_REPAIRED_NETS := $(HOLDOFF_REPORTS)/repaired_nets.txt
HOLDOFF_REPAIR_ACCESS_PINS := $(HOLDOFF_REPORTS)/repair_access_pins.txt
HOLDOFF_REPAIR_SETUP_MARGIN ?= 0.20
HOLDOFF_REPAIR_CAP_SCALE ?= 1.5
HOLDOFF_REPAIR_SPEF := $(HOLDOFF_RESULTS)/5_2_droute
# The kit's extraction rules for each corner of the repair, beside the corner's name in the SPEF's.
HOLDOFF_EXTRACT_RULES := slow:max typ:nom fast:min
# A repair stage: (1) its database in, (2) out, (3) the nets that it may change, (4) the nets routed
# again after it, (5) its list of pins without an access point, (6) the SPEFs' stem, (7) its logs'
# stem. Its held route leaves its rounds in held_repair, the second stage's over the first's.
define HOLDOFF_REPAIR_STAGE
	status=0; \
	for entry in $(HOLDOFF_EXTRACT_RULES); do \
		HOLDOFF_DROUTE_OUT=$(1) HOLDOFF_EXTRACT_SPEF=$(6)_$${entry%%:*}.spef \
			HOLDOFF_EXTRACT_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$${entry##*:}.calibre \
			$(ORFS) NUM_CORES=4 FLOW_VARIANT=holdoff run RUN_SCRIPT=$(CURDIR)/eco/holdoff_extract.tcl \
			RUN_LOG_NAME_STEM=$(subst repair,extract,$(7))_$${entry%%:*} & \
	done; \
	for job in 1 2 3; do wait -n || status=1; done; \
	exit $$status
	echo "# Pins without an access point in the repair stage's detailed route (DRT-1231)" > $(5)
	for attempt in 1 2 3; do \
		HOLDOFF_DROUTE_OUT=$(1) HOLDOFF_REPAIR_OUT=$(2) PROJECT_DIR=$(CURDIR) $(HOLDOFF_HANDOVER) \
			HOLDOFF_ROUTED_NETS=$(3) HOLDOFF_REPAIRED_NETS=$(4) \
			HOLDOFF_REPAIR_ACCESS_PINS=$(5) HOLDOFF_PAD=$(HOLDOFF_PAD) HOLDOFF_REPAIR_SPEF=$(6) \
			HOLDOFF_SETUP_MARGIN=$(HOLDOFF_REPAIR_SETUP_MARGIN) HOLDOFF_HOLD_MARGIN=$(HOLDOFF_HOLD_MARGIN) HOLDOFF_REPAIR_CAP_SCALE=$(HOLDOFF_REPAIR_CAP_SCALE) \
			$(call HOLDOFF_RUN,eco/holdoff_repair.tcl,$(7)) && exit 0; \
		grep -q "DRT-1231" $(HOLDOFF_LOGS)/$(7).log || exit 1; \
		sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(HOLDOFF_LOGS)/$(7).log \
			>> $(5); \
		cp $(HOLDOFF_LOGS)/$(7).log $(HOLDOFF_LOGS)/$(7)_attempt$$attempt.log; \
	done; exit 1
endef

$(HOLDOFF_REPAIRED): $(HOLDOFF_DROUTED) eco/holdoff_repair.tcl eco/holdoff_common.tcl $(HOLDOFF_HELD) eco/holdoff_extract.tcl
	$(call HOLDOFF_REPAIR_STAGE,$(HOLDOFF_DROUTED),$@,$(HOLDOFF_ROUTED_NETS),$(HOLDOFF_REPAIRED_NETS),$(HOLDOFF_REPAIR_ACCESS_PINS),$(HOLDOFF_REPAIR_SPEF),holdoff_repair)

# An antenna stage (eco/holdoff_antennas.tcl): (1) its database in, (2) out, (3) the nets routed
# again before it, (4) after it, (5) its list of pins without an access point, (6) its logs' and
# reports' stem, (7) 1 for the stage that finishes: filler, the scan chain report and the figures.
# A stop on DRT-1231 is handled as in the routing stage, with a list of its own.
# The nets that gain a diode are routed by a global route and the detailed router on the live
# database (free), or by the held route (held). In run R43 the free route of the first antenna
# stage changed some 60 kept nets' wires that the earlier stages had left as release 1.2's (own
# count by wire length), and the goal on nets routed again was missed by 37 nets. The held route
# did worse in run R44: its first antenna round (34 nets to route) released 366 held nets beside
# the new diodes, and among the 446 nets whose wires it copied, 73 had been release 1.2's; its
# finishing route changed 62 more, and R44 was stopped in the second round.
HOLDOFF_ANTENNA_ROUTE ?= free
define HOLDOFF_ANTENNA_STAGE
	cp eco/antenna_access_pins.txt $(5)
	for attempt in 1 2 3; do \
		HOLDOFF_DROUTE_OUT=$(1) HOLDOFF_OUT=$(2) PROJECT_DIR=$(CURDIR) $(HOLDOFF_HANDOVER) \
			HOLDOFF_ROUTED_NETS=$(3) HOLDOFF_ANTENNA_NETS=$(4) HOLDOFF_ANTENNA_ACCESS_PINS=$(5) \
			HOLDOFF_ANTENNA_STEM=$(6) HOLDOFF_ANTENNA_FINISH=$(7) HOLDOFF_ANTENNA_ROUTE=$(HOLDOFF_ANTENNA_ROUTE) \
			HOLDOFF_CHAINS_IN=$(WORK)/reports/sky130hd/shelf_acq/base/scan_chains.rpt HOLDOFF_CHAINS_OUT=$(HOLDOFF_REPORTS)/scan_chains.rpt \
			HOLDOFF_BOXES=$(HOLDOFF_REPORTS)/patch_boxes.txt \
			$(call HOLDOFF_RUN,eco/holdoff_antennas.tcl,$(6)) && exit 0; \
		grep -q "DRT-1231" $(HOLDOFF_LOGS)/$(6).log || exit 1; \
		sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(HOLDOFF_LOGS)/$(6).log \
			>> $(5); \
		cp $(HOLDOFF_LOGS)/$(6).log $(HOLDOFF_LOGS)/$(6)_attempt$$attempt.log; \
	done; exit 1
endef

# The first antenna stage, on the repair stage's database.
HOLDOFF_ANTENNAS := $(HOLDOFF_RESULTS)/5_4_antennas.odb
HOLDOFF_ANTENNA_NETS := $(HOLDOFF_REPORTS)/antenna_nets.txt
$(HOLDOFF_ANTENNAS): $(HOLDOFF_REPAIRED) eco/holdoff_antennas.tcl eco/holdoff_common.tcl eco/antenna_access_pins.txt
	$(call HOLDOFF_ANTENNA_STAGE,$(HOLDOFF_REPAIRED),$@,$(HOLDOFF_REPAIRED_NETS),$(HOLDOFF_ANTENNA_NETS),$(HOLDOFF_REPORTS)/antenna_access_pins.txt,holdoff_antennas,0)

# The second repair stage, on the first antenna stage's database, with its nets free.
HOLDOFF_REPAIRED_AGAIN := $(HOLDOFF_RESULTS)/5_5_repair.odb
HOLDOFF_REPAIRED_AGAIN_NETS := $(HOLDOFF_REPORTS)/repaired_again_nets.txt
$(HOLDOFF_REPAIRED_AGAIN): $(HOLDOFF_ANTENNAS) eco/holdoff_repair.tcl eco/holdoff_common.tcl $(HOLDOFF_HELD) eco/holdoff_extract.tcl
	$(call HOLDOFF_REPAIR_STAGE,$(HOLDOFF_ANTENNAS),$@,$(HOLDOFF_ANTENNA_NETS),$(HOLDOFF_REPAIRED_AGAIN_NETS),$(HOLDOFF_REPORTS)/repair_again_access_pins.txt,$(HOLDOFF_RESULTS)/5_4_antennas,holdoff_repair_again)

# The second antenna stage, for the nets that the second repair stage routed again, and the finish.
$(HOLDOFF_ROUTED): $(HOLDOFF_REPAIRED_AGAIN) eco/holdoff_antennas.tcl eco/holdoff_common.tcl eco/antenna_access_pins.txt
	$(call HOLDOFF_ANTENNA_STAGE,$(HOLDOFF_REPAIRED_AGAIN),$@,$(HOLDOFF_REPAIRED_AGAIN_NETS),$(HOLDOFF_REPORTS)/antenna_again_nets.txt,$(HOLDOFF_REPORTS)/antenna_again_access_pins.txt,holdoff_antennas_again,1)

$(HOLDOFF_GDS): $(HOLDOFF_ROUTED) $(KLAYOUT_TECH)
	cp $(RELEASE_1_2)/5_route.sdc $(HOLDOFF_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=holdoff KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-finish do-gds

# SIGN-OFF OF RELEASE 1.3
# Release 1.2's views come first, since the ECO reads their parasitics. The ECO's sign-off run then
# goes beside its views and own checks, as make signoff does for release 1.2, and reads the patched
# bench as well as the patched RTL.
HOLDOFF_SIGNOFF_OUT ?= build/signoff/shelf_acq-holdoff
HOLDOFF_SIGNOFF_LOG = $(WORK)/holdoff/signoff_run.log
.PHONY: holdoff-signoff
holdoff-signoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory VARIANT=holdoff holdoff-eco holdoff-src
	mkdir -p $(WORK)/holdoff
	status=0; \
	signoff run $(HOLDOFF_SIGNOFF) -j $(NUM_CORES) --out $(HOLDOFF_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(HOLDOFF_SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory VARIANT=holdoff -j3 views || status=1; \
	$(MAKE) --no-print-directory VARIANT=holdoff own-checks || status=1; \
	$(MAKE) --no-print-directory VARIANT=holdoff holdoff-match-bad || status=1; \
	$(MAKE) --no-print-directory VARIANT=holdoff holdoff-held-bad || status=1; \
	wait $$run || status=1; \
	cat $(HOLDOFF_SIGNOFF_LOG); \
	exit $$status

# The committed picture of the patch: its new cells in red, the removed ones in blue, on the die and
# the macros.
.PHONY: holdoff-picture
holdoff-picture:
	klayout -zz -r eco/patch_picture.py -rd boxes=$(HOLDOFF_REPORTS)/patch_boxes.txt \
		-rd png=doc/images/holdoff_patch.png -rd width=1600

# The sign-off's [frozen] table lists the cells that the edit stage removed. It is committed, and
# written again from a run's list with make holdoff-frozen-table REPORT_RUN=name.
.PHONY: holdoff-frozen-table
holdoff-frozen-table:
	python3 eco/frozen_table.py $(HOLDOFF_REPORTS)/removed_cells.txt signoff/shelf_acq_holdoff_frozen.toml "$(REPORT_RUN)"
