# FIXED LATENCIES
# Register stages from the deskew output to the bank pins and from the trigger ports to the
# record table, counted on the netlist of LATENCY_DB.
LATENCY_DB ?= $(FINAL)/6_final.odb
ACQUISITION_LATENCY ?= 4
ACQUISITION_LATENCY_MAX ?= 5
TRIGGER_LATENCY ?= 3
TRIGGER_LATENCY_MAX ?= 3
LATENCY_LOGS := $(CHECK_HOME)/fixed_latency
FIXED_LATENCY = LATENCY_DB=$(1) ACQUISITION_LATENCY=$(ACQUISITION_LATENCY) \
	ACQUISITION_LATENCY_MAX=$(ACQUISITION_LATENCY_MAX) TRIGGER_LATENCY=$(TRIGGER_LATENCY) \
	TRIGGER_LATENCY_MAX=$(TRIGGER_LATENCY_MAX) $(OPENROAD) scripts/fixed_latency.tcl

.PHONY: fixed-latency fixed-latency-bad

fixed-latency:
	mkdir -p $(LATENCY_LOGS)
	$(call FIXED_LATENCY,$(LATENCY_DB)) 2>&1 | tee $(LATENCY_LOGS)/fixed_latency.log

# The damaged copy has one register more before bank 5's din0[7] and the trigger position's
# input register for bit 2 bypassed. The target passes only when the check fails on both.
fixed-latency-bad:
	mkdir -p $(LATENCY_LOGS)/bad
	LATENCY_DB=$(LATENCY_DB) LATENCY_DAMAGED=$(LATENCY_LOGS)/bad/damaged.odb \
		$(OPENROAD) scripts/fixed_latency_damage.tcl 2>&1 | tee $(LATENCY_LOGS)/bad/damage.log
	if $(call FIXED_LATENCY,$(LATENCY_LOGS)/bad/damaged.odb) > $(LATENCY_LOGS)/bad/fixed_latency.log 2>&1; then \
		echo "fixed-latency-bad: the check passed a damaged netlist"; exit 1; \
	fi
	grep -q "^FAIL acquisition latency: 4 cycles on [0-9]*, 5 cycles on 2 of " $(LATENCY_LOGS)/bad/fixed_latency.log
	grep -q "^  deskew/out_word.*39.* to bank5/macro/din0\[7\]: 5 cycles" $(LATENCY_LOGS)/bad/fixed_latency.log
	grep -q "^FAIL trigger latency: 2 cycles on 32, 3 cycles on [0-9]* of " $(LATENCY_LOGS)/bad/fixed_latency.log
	grep -q "^FIXED LATENCY FAIL" $(LATENCY_LOGS)/bad/fixed_latency.log
	rm -f $(LATENCY_LOGS)/bad/damaged.odb
	@echo "fixed-latency-bad: the damaged netlist was refused for bank 5's din0[7] and trig_pos[2]"
