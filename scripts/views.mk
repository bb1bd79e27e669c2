# HAND-OFF VIEW FILES
# One file target for each view, so that a view is written again only when its input changed.
# Every recipe stops on an input that is missing or empty before it starts a session.
VIEW_DB ?= $(FINAL)/6_final.odb
VIEW_GDS ?= $(FINAL)/6_final.gds
VIEW_CHECK_DIR ?= $(CHECK_HOME)/views_check
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
# The hand-off SDC of each mode is written at the setup corner.
VIEW_SDC_CORNER := ss_100C_1v60
VIEW_RCX_ss_100C_1v60 := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RCX_tt_025C_1v80 := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RCX_ff_n40C_1v95 := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
VIEW_LIBS_OF = $(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB_VIEWS)
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
VIEW_SESSION = VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_DB) PROJECT_DIR=$(CURDIR) $(OPENROAD) scripts/views.tcl
VIEW_LOGS = $(VIEW_CHECK_DIR)/logs

# $(call view_inputs,FILES): stop unless every file is there and holds something
view_inputs = for input in $(1); do \
	test -s $$input || { echo "views: input $$input is missing or empty"; exit 1; }; done
view_outputs = for output in $(1); do \
	test -s $$output || { echo "views: $$output was not written"; exit 1; }; done

VIEW_LAYOUT := $(VIEW_DIR)/shelf_acq.lef $(VIEW_DIR)/shelf_acq.v $(VIEW_DIR)/shelf_acq_pg.v
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/shelf_acq_$(corner).spef)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/shelf_acq_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/shelf_acq_$(mode).sdc)
VIEW_FILES := $(VIEW_DIR)/shelf_acq.gds $(VIEW_LAYOUT) $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)

.PHONY: view-files views-check views-check-bad model-check model-check-shift model-check-bad model-report \
	views-missing-input

view-files: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

$(VIEW_DIR)/shelf_acq.gds: $(VIEW_GDS)
	$(call view_inputs,$<)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_LAYOUT) &: $(VIEW_DB) scripts/views.tcl
	$(call view_inputs,$(VIEW_DB))
	mkdir -p $(VIEW_LOGS)
	VIEW_CORNER=none $(VIEW_SESSION) 2>&1 | tee $(VIEW_LOGS)/views_layout.log
	$(call view_outputs,$(VIEW_LAYOUT))

$(VIEW_DIR)/shelf_acq_%.spef: $(VIEW_DB) scripts/views.tcl
	$(call view_inputs,$(VIEW_DB) $(VIEW_RCX_$*))
	mkdir -p $(VIEW_LOGS)
	VIEW_CORNER=$* VIEW_RCX=$(VIEW_RCX_$*) $(VIEW_SESSION) 2>&1 | tee $(VIEW_LOGS)/views_$*.log
	$(call view_outputs,$@)

# TIMING MODELS
# One session for each mode and corner. The setup corner's session also writes the mode's SDC,
# and every session writes the block's own port slacks for the model check.
define VIEW_MODEL_RULE
$(VIEW_DIR)/shelf_acq_$(1)_$(2).lib $(VIEW_CHECK_DIR)/block_$(1)_$(2).txt $(if $(filter $(VIEW_SDC_CORNER),$(2)),$(VIEW_DIR)/shelf_acq_$(1).sdc) &: \
		$(VIEW_DIR)/shelf_acq_$(2).spef constraints/$(1).sdc scripts/views.tcl scripts/view_ports.tcl
	$$(call view_inputs,$(VIEW_DB) $$< constraints/$(1).sdc $$(call VIEW_LIBS_OF,$(2)))
	mkdir -p $(VIEW_LOGS)
	VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_LIBS="$$(call VIEW_LIBS_OF,$(2))" \
		VIEW_PORTS=$(VIEW_CHECK_DIR)/block_$(1)_$(2).txt \
		$(if $(filter $(VIEW_SDC_CORNER),$(2)),VIEW_SDC=$(VIEW_DIR)/shelf_acq_$(1).sdc) \
		$$(VIEW_SESSION) 2>&1 | tee $(VIEW_LOGS)/views_$(1)_$(2).log
	$$(call view_outputs,$(VIEW_DIR)/shelf_acq_$(1)_$(2).lib $(VIEW_CHECK_DIR)/block_$(1)_$(2).txt \
		$(if $(filter $(VIEW_SDC_CORNER),$(2)),$(VIEW_DIR)/shelf_acq_$(1).sdc))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_MODEL_RULE,$(mode),$(corner)))))

# VIEW CHECKS
# The GDS must read back with every cell defined and drawn, the SRAMs and the fill merged. The
# abstract is read back against the database's die, ports and supply stripes. The flow's fill
# finds no room on met1, so that layer is counted only.
GDS_CHECK = $(PYTHON_EXE) scripts/gds_check.py --top shelf_acq \
	--macro sky130_sram_2kbyte_1rw1r_32x512_8=8 --macro sky130_sram_1kbyte_1rw1r_32x256_8=2 \
	--fill met2=41/28 --fill met3=34/28 --fill met4=51/28 --fill met5=59/28 --fill-optional met1=36/28
ABSTRACT_CHECK = $(OPENROAD) scripts/views_check.tcl
die_size = $(shell awk '/^ *SIZE /{print $$2, $$4; exit}' $(1))

views-check: $(VIEW_DIR)/shelf_acq.gds $(VIEW_DIR)/shelf_acq.lef
	mkdir -p $(VIEW_LOGS)
	status=0; \
	$(GDS_CHECK) --die $(call die_size,$(VIEW_DIR)/shelf_acq.lef) $(VIEW_DIR)/shelf_acq.gds \
		2>&1 | tee $(VIEW_LOGS)/gds_check.log || status=1; \
	CHECK_DB=$(VIEW_DB) CHECK_LEF=$(VIEW_DIR)/shelf_acq.lef $(ABSTRACT_CHECK) \
		2>&1 | tee $(VIEW_LOGS)/abstract_check.log || status=1; \
	exit $$status

# The abstract is read back with the model of each corner into a top of its own, and the port
# paths are timed there against the block's own figures. A port group whose model is optimistic
# by more than the tolerance (ns) fails the check.
MODEL_CHECK_MODE ?= func
MODEL_CHECK_TOLERANCE := 0.050
model-check: $(VIEW_DIR)/shelf_acq.lef $(VIEW_SDCS) $(VIEW_MODELS)
	mkdir -p $(VIEW_LOGS)
	status=0; for corner in $(VIEW_CORNERS); do \
		name=$(MODEL_CHECK_MODE)_$$corner; \
		CHECK_NAME=$$name CHECK_DIR=$(VIEW_CHECK_DIR)/$$name CHECK_TECH_LEF=$(TECH_LEF) \
		CHECK_LEF=$(VIEW_DIR)/shelf_acq.lef CHECK_LIB=$(VIEW_DIR)/shelf_acq_$$name.lib \
		CHECK_CELL_LIB=$(SC_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
		CHECK_SDC=$(VIEW_DIR)/shelf_acq_$(MODEL_CHECK_MODE).sdc CHECK_BLOCK=$(VIEW_CHECK_DIR)/block_$$name.txt \
		CHECK_TOLERANCE=$(MODEL_CHECK_TOLERANCE) $(OPENROAD) scripts/model_check.tcl 2>&1 | tee $(VIEW_LOGS)/model_check_$$name.log || status=1; \
	done; \
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/$(MODEL_CHECK_MODE)_$(corner)/table.txt) \
		> $(VIEW_CHECK_DIR)/model_check_$(MODEL_CHECK_MODE).txt || status=1; \
	exit $$status

# The shift mode's model is checked the same way.
model-check-shift:
	$(MAKE) --no-print-directory model-check MODEL_CHECK_MODE=shift

# The report of both modes' model check tables; REPORT_RUN names the run that made them.
MODEL_REPORT ?= doc/model_check_figures.rst
model-report:
	tclsh scripts/model_report.tcl $(VIEW_CHECK_DIR) $(MODEL_REPORT) \
		"$(REPORT_RUN)" "$(REPORT_COMMIT)" $(MODEL_CHECK_TOLERANCE)

# Each check is run once on a damaged input and passes only when the check fails on it. The
# damaged GDS has the 512x32 SRAM cell emptied and the 256x32 one referenced without a definition,
# as a stream written without the macros' GDS can have them. The damaged abstract has lost trig_in, has lane0_frame on the east edge and VDD on met4.
BAD_DIR = $(VIEW_CHECK_DIR)/bad
views-check-bad: $(VIEW_DIR)/shelf_acq.gds $(VIEW_DIR)/shelf_acq.lef $(VIEW_DIR)/shelf_acq_func_ss_100C_1v60.lib \
		$(VIEW_DIR)/shelf_acq_func.sdc
	mkdir -p $(BAD_DIR)
	$(PYTHON_EXE) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		cells = [layout.cell(name) for name in sys.argv[3:]]; [layout.prune_subcells(cell.cell_index(), -1) for cell in cells]; \
		cells[0].clear(); cells[1].clear(); cells[1].ghost_cell = True; layout.write(sys.argv[2])" \
		$(VIEW_DIR)/shelf_acq.gds $(BAD_DIR)/shelf_acq.gds sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
	if $(GDS_CHECK) --die $(call die_size,$(VIEW_DIR)/shelf_acq.lef) $(BAD_DIR)/shelf_acq.gds \
			> $(BAD_DIR)/gds_check.log 2>&1; then \
		echo "views-check-bad: the GDS check passed an empty and an unresolved SRAM cell"; exit 1; \
	fi
	grep -q "^FAIL empty cells: 1 sky130_sram_2kbyte_1rw1r_32x512_8" $(BAD_DIR)/gds_check.log
	grep -q "^FAIL unresolved cells: 1 sky130_sram_1kbyte_1rw1r_32x256_8" $(BAD_DIR)/gds_check.log
	grep -q "^GDS CHECK FAIL" $(BAD_DIR)/gds_check.log
	rm -f $(BAD_DIR)/shelf_acq.gds
	awk '/^ *SIZE /{width = $$2} /^  PIN trig_in$$/{skip = 1} skip{if (/^  END trig_in$$/) skip = 0; next} \
		/^  PIN lane0_frame$$/{pin = 1} pin && /^ +RECT /{$$0 = sprintf("        RECT  %.3f 1500 %s 1500.3 ;", width - 0.14, width); pin = 0} \
		/^  PIN VDD$$/{supply = 1} supply && /LAYER met5/{sub(/met5/, "met4"); supply = 0} {print}' \
		$(VIEW_DIR)/shelf_acq.lef > $(BAD_DIR)/shelf_acq.lef
	if CHECK_DB=$(VIEW_DB) CHECK_LEF=$(BAD_DIR)/shelf_acq.lef $(ABSTRACT_CHECK) > $(BAD_DIR)/abstract_check.log 2>&1; then \
		echo "views-check-bad: the abstract check passed a damaged abstract"; exit 1; \
	fi
	grep -q "^FAIL signal pins: .* missing: trig_in," $(BAD_DIR)/abstract_check.log
	grep -q "^FAIL sides: 1 off their planned side {lane0_frame (east, planned west)}" $(BAD_DIR)/abstract_check.log
	grep -q "^FAIL supply VDD: 84 shapes on met4" $(BAD_DIR)/abstract_check.log
	if CHECK_NAME=bad CHECK_DIR=$(BAD_DIR)/model CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(BAD_DIR)/shelf_acq.lef \
			CHECK_LIB=$(VIEW_DIR)/shelf_acq_func_ss_100C_1v60.lib \
			CHECK_CELL_LIB=$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
			CHECK_SDC=$(VIEW_DIR)/shelf_acq_func.sdc CHECK_BLOCK=$(VIEW_CHECK_DIR)/block_func_ss_100C_1v60.txt \
			CHECK_TOLERANCE=$(MODEL_CHECK_TOLERANCE) $(OPENROAD) scripts/model_check.tcl > $(BAD_DIR)/model_check.log 2>&1; then \
		echo "views-check-bad: the model check passed an abstract without trig_in"; exit 1; \
	fi
	grep -q "^FAIL pins: .* unmatched: trig_in" $(BAD_DIR)/model_check.log
	@echo "views-check-bad: the checks refused an empty and an unresolved SRAM cell, a damaged abstract and a model that it does not match"

# The model check is run once on an optimistic model: the func model at ss with every setup and
# hold value 0.2 ns smaller, as a model written without the derates' share would have them.
model-check-bad: $(VIEW_DIR)/shelf_acq.lef $(VIEW_DIR)/shelf_acq_func_ss_100C_1v60.lib $(VIEW_DIR)/shelf_acq_func.sdc
	mkdir -p $(BAD_DIR)/optimistic
	awk '/timing\(\)/{check = 0} /timing_type : (setup|hold)_/{check = 1} \
		check && /values\("/{match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
		sub(/"[^"]*"/, sprintf("\"%.5f\"", value - 0.2))} {print}' \
		$(VIEW_DIR)/shelf_acq_func_ss_100C_1v60.lib > $(BAD_DIR)/optimistic/shelf_acq_func_ss_100C_1v60.lib
	if CHECK_NAME=optimistic CHECK_DIR=$(BAD_DIR)/optimistic CHECK_TECH_LEF=$(TECH_LEF) \
			CHECK_LEF=$(VIEW_DIR)/shelf_acq.lef CHECK_LIB=$(BAD_DIR)/optimistic/shelf_acq_func_ss_100C_1v60.lib \
			CHECK_CELL_LIB=$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
			CHECK_SDC=$(VIEW_DIR)/shelf_acq_func.sdc CHECK_BLOCK=$(VIEW_CHECK_DIR)/block_func_ss_100C_1v60.txt \
			CHECK_TOLERANCE=$(MODEL_CHECK_TOLERANCE) $(OPENROAD) scripts/model_check.tcl \
			> $(BAD_DIR)/optimistic/model_check.log 2>&1; then \
		echo "model-check-bad: the model check passed a model 0.2 ns optimistic on every input"; exit 1; \
	fi
	grep -q "^FAIL readout_in setup derated: model less block +0\.[0-9]* ns, optimistic by at most $(MODEL_CHECK_TOLERANCE) ns" \
		$(BAD_DIR)/optimistic/model_check.log
	grep -q "^FAIL lane0 hold derated: model less block +0\.[0-9]* ns" $(BAD_DIR)/optimistic/model_check.log
	grep -q "^MODEL CHECK optimistic FAIL" $(BAD_DIR)/optimistic/model_check.log
	@echo "model-check-bad: the model check refused a model 0.2 ns optimistic on every input"

# A view target run once on a database that is not there, once on an empty one and once on an
# empty GDS must stop before it writes anything.
views-missing-input:
	mkdir -p $(BAD_DIR)
	if $(MAKE) --no-print-directory VIEW_DB=$(BAD_DIR)/missing.odb VIEW_DIR=$(BAD_DIR)/views \
			$(BAD_DIR)/views/shelf_acq_ss_100C_1v60.spef > $(BAD_DIR)/missing_input.log 2>&1; then \
		echo "views-missing-input: a view was written from a missing database"; exit 1; \
	fi
	: > $(BAD_DIR)/empty.odb
	if $(MAKE) --no-print-directory VIEW_DB=$(BAD_DIR)/empty.odb VIEW_DIR=$(BAD_DIR)/views \
			$(BAD_DIR)/views/shelf_acq.lef >> $(BAD_DIR)/missing_input.log 2>&1; then \
		echo "views-missing-input: an abstract was written from an empty database"; exit 1; \
	fi
	: > $(BAD_DIR)/empty.gds
	if $(MAKE) --no-print-directory VIEW_GDS=$(BAD_DIR)/empty.gds VIEW_DIR=$(BAD_DIR)/views \
			$(BAD_DIR)/views/shelf_acq.gds >> $(BAD_DIR)/missing_input.log 2>&1; then \
		echo "views-missing-input: a GDS view was copied from an empty file"; exit 1; \
	fi
	grep -q "No rule to make target '$(BAD_DIR)/missing.odb'" $(BAD_DIR)/missing_input.log
	grep -q "views: input $(BAD_DIR)/empty.odb is missing or empty" $(BAD_DIR)/missing_input.log
	grep -q "views: input $(BAD_DIR)/empty.gds is missing or empty" $(BAD_DIR)/missing_input.log
	test ! -e $(BAD_DIR)/views/shelf_acq_ss_100C_1v60.spef
	test ! -e $(BAD_DIR)/views/shelf_acq.lef
	test ! -e $(BAD_DIR)/views/shelf_acq.gds
	@echo "views-missing-input: the view targets stopped on a missing and an empty database and an empty GDS"
