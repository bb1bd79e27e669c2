# INTEGRATION REPORT
# The clock arrivals, scan chains, abstract, margins and exception accounting of the integration
# notes, written from one run's build folder and sign-off output. REPORT_RUN names the run and
# REPORT_COMMIT its commit, whose constraints must be the ones that the sign-off read.
REPORT_BUILD ?= $(CHECK_HOME)
REPORT_SIGNOFF ?= $(SIGNOFF_OUT)
INTEGRATION_REPORT = tclsh scripts/integration_report.tcl

.PHONY: integration-report integration-report-bad

integration-report:
	$(INTEGRATION_REPORT) $(REPORT_BUILD) $(REPORT_SIGNOFF) doc/clock_arrivals_and_exceptions.rst \
		"$(REPORT_RUN)" "$(REPORT_COMMIT)"

# The report is written once from copies with lane_clk2's line cut from the typical clock-tree log,
# and once with the first use of an exception cut from the shift audit, so that the exceptions no
# longer add up to the sign-off's figure. The target passes only when both are refused and no
# report is written.
INTEGRATION_BAD = $(CHECK_HOME)/integration_report/bad
integration-report-bad:
	rm -rf $(INTEGRATION_BAD)
	mkdir -p $(INTEGRATION_BAD)/build/measure $(INTEGRATION_BAD)/build/scan_shift $(INTEGRATION_BAD)/build/views
	cp $(REPORT_BUILD)/measure/clock-tree_6_final_*.log $(INTEGRATION_BAD)/build/measure
	cp $(REPORT_BUILD)/scan_shift/scan_shift.log $(INTEGRATION_BAD)/build/scan_shift
	cp $(REPORT_BUILD)/views/shelf_acq.lef $(INTEGRATION_BAD)/build/views
	for mode in func shift; do \
		mkdir -p $(INTEGRATION_BAD)/signoff/timing/$$mode/ss_100C_1v60; \
		cp $(REPORT_SIGNOFF)/timing/$$mode/ss_100C_1v60/{sta.tcl,sta.tsv,audit.tsv} \
			$(INTEGRATION_BAD)/signoff/timing/$$mode/ss_100C_1v60; \
	done
	cp $(REPORT_SIGNOFF)/report.json $(INTEGRATION_BAD)/signoff
	sed -i '/^lane_clk2 /d' $(INTEGRATION_BAD)/build/measure/clock-tree_6_final_typical.log
	if $(INTEGRATION_REPORT) $(INTEGRATION_BAD)/build $(INTEGRATION_BAD)/signoff $(INTEGRATION_BAD)/arrivals.rst \
			"$(REPORT_RUN)" "$(REPORT_COMMIT)" > $(INTEGRATION_BAD)/arrivals.log 2>&1; then \
		echo "integration-report-bad: a clock-tree log without lane_clk2 was read"; exit 1; \
	fi
	grep -q "clock-tree_6_final_typical.log has no arrival line for lane_clk2" $(INTEGRATION_BAD)/arrivals.log
	test ! -e $(INTEGRATION_BAD)/arrivals.rst
	cp $(REPORT_BUILD)/measure/clock-tree_6_final_typical.log $(INTEGRATION_BAD)/build/measure
	awk -F'\t' '$$1 == "covers" && $$4 > 0 && !cut {cut = 1; next} {print}' \
		$(REPORT_SIGNOFF)/timing/shift/ss_100C_1v60/audit.tsv > $(INTEGRATION_BAD)/signoff/timing/shift/ss_100C_1v60/audit.tsv
	if $(INTEGRATION_REPORT) $(INTEGRATION_BAD)/build $(INTEGRATION_BAD)/signoff $(INTEGRATION_BAD)/exceptions.rst \
			"$(REPORT_RUN)" "$(REPORT_COMMIT)" > $(INTEGRATION_BAD)/exceptions.log 2>&1; then \
		echo "integration-report-bad: exceptions that do not add up to the sign-off's figure were reported"; exit 1; \
	fi
	grep -q "excepted_endpoints: [0-9,]* counted here, [0-9,]* in report.json" $(INTEGRATION_BAD)/exceptions.log
	test ! -e $(INTEGRATION_BAD)/exceptions.rst
	@echo "integration-report-bad: a clock-tree log without a clock and exceptions that do not add up were refused"
