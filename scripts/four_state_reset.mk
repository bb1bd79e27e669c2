# FOUR-STATE RESET
# The netlist of NETLIST_DB starts with every flop and SRAM output unknown, goes through the
# minimum resets, and every control output must then stay known.
NETLIST_DB ?= $(FINAL)/6_final.odb
FOUR_STATE_DIR ?= $(CHECK_HOME)/four_state_reset
FOUR_STATE_DAMAGE ?=
# A database from before the clock tree stage has unstitched scan flops and needs
# FOUR_STATE_TIE_SCAN=1.
FOUR_STATE_TIE_SCAN ?= 0
FOUR_STATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FOUR_STATE_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
FOUR_STATE_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: four-state-reset four-state-reset-bad

# The kit's SRAM models index mem before they declare it, which Icarus refuses, so run-time
# copies declare it first. Flops get a clock-to-Q of 1 ns through UNIT_DELAY while gates stay at
# zero delay, so a gated or buffered clock never races the data that its flops sample.
four-state-reset:
	@test -f $(NETLIST_DB) || { echo "FOUR-STATE RESET FAIL: no database $(NETLIST_DB)"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	rm -f $(FOUR_STATE_DIR)/four_state_reset.log
	NETLIST_DB=$(NETLIST_DB) NETLIST_OUT=$(FOUR_STATE_DIR)/netlist.v FOUR_STATE_DAMAGE=$(FOUR_STATE_DAMAGE) \
		FOUR_STATE_TIE_SCAN=$(FOUR_STATE_TIE_SCAN) $(OPENROAD) scripts/four_state_reset.tcl
	for model in $(FOUR_STATE_SRAMS); do \
		sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
			-e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
			$(FOUR_STATE_SRAM_DIR)/$$model.v > $(FOUR_STATE_DIR)/$$model.v || exit 1; \
	done
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_reset_tb -o $(FOUR_STATE_DIR)/four_state_reset.vvp \
		scripts/four_state_reset_tb.sv scripts/four_state_reset_judge.sv \
		$(FOUR_STATE_CELLS)/primitives.v $(FOUR_STATE_CELLS)/sky130_fd_sc_hd.v \
		$(foreach model,$(FOUR_STATE_SRAMS),$(FOUR_STATE_DIR)/$(model).v) $(FOUR_STATE_DIR)/netlist.v
	timeout 600 vvp -n $(FOUR_STATE_DIR)/four_state_reset.vvp | tee $(FOUR_STATE_DIR)/four_state_reset.log
	grep -q "^FOUR-STATE RESET PASS" $(FOUR_STATE_DIR)/four_state_reset.log

# The damaged copy has the reset of ro_valid's flop tied off. The target passes only when the
# check fails, and fails on ro_valid.
four-state-reset-bad:
	if $(MAKE) --no-print-directory four-state-reset FOUR_STATE_DAMAGE=ro_valid FOUR_STATE_DIR=$(FOUR_STATE_DIR)/bad; then \
		echo "four-state-reset-bad: the check passed a netlist whose ro_valid flop has no reset"; exit 1; \
	fi
	grep -q "^FAIL ro_valid: unknown" $(FOUR_STATE_DIR)/bad/four_state_reset.log
	grep -q "^FOUR-STATE RESET FAIL" $(FOUR_STATE_DIR)/bad/four_state_reset.log
	@echo "four-state-reset-bad: the netlist with ro_valid's reset cut was refused on ro_valid"
