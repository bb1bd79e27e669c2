# SCAN SHIFT
# Icarus runs the kit's functional cell models, whose clock tree has no delay. The flops get a
# unit delay, so that no flop sees its neighbour's new value at the same clock edge.
NETLIST_DB ?= $(FINAL)/6_final.odb
SCAN_CHAINS_REPORT ?= $(WORK)/reports/sky130hd/shelf_acq/$(if $(filter eco,$(VARIANT)),base,$(VARIANT))/scan_chains.rpt
SCAN_SHIFT_DIR ?= $(CHECK_HOME)/scan_shift
SCAN_DAMAGE_CHAIN ?= 5
SCAN_SHIFT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: scan-shift scan-shift-bad

# $(1) is the run's folder, $(2) any damage to the netlist
define scan_shift_run
	mkdir -p $(1)
	NETLIST_DB=$(NETLIST_DB) NETLIST_OUT=$(1)/shelf_acq.v STUB_OUT=$(1)/sram_stubs.v $(2) \
		$(OPENROAD) scripts/scan_shift_netlist.tcl 2>&1 | tee $(1)/netlist.log
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $(1)/scan_shift.vvp \
		$(SCAN_SHIFT_CELLS)/primitives.v $(SCAN_SHIFT_CELLS)/sky130_fd_sc_hd.v \
		$(1)/sram_stubs.v $(1)/shelf_acq.v scripts/scan_shift_tb.sv 2>&1 | tee $(1)/compile.log
	vvp -n $(1)/scan_shift.vvp +chain_report=$(SCAN_CHAINS_REPORT) 2>&1 | tee $(1)/scan_shift.log
endef

scan-shift:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR))
	grep -q "^SCAN SHIFT PASS$$" $(SCAN_SHIFT_DIR)/scan_shift.log
	! grep -q "^FAIL" $(SCAN_SHIFT_DIR)/scan_shift.log

# One link in the middle of chain 5 is tied low. The target passes only when the flush fails
# on that chain in both flushes.
scan-shift-bad:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/bad,DAMAGE_CHAIN=$(SCAN_DAMAGE_CHAIN))
	grep -q "^SCAN SHIFT FAIL$$" $(SCAN_SHIFT_DIR)/bad/scan_shift.log
	test $$(grep -c "^FAIL chain $(SCAN_DAMAGE_CHAIN): [0-9]* flops, [0-9]* of [0-9]* bits differ" \
		$(SCAN_SHIFT_DIR)/bad/scan_shift.log) -eq 2
	@echo "scan-shift-bad: the flush refused chain $(SCAN_DAMAGE_CHAIN) with a link tied low"
