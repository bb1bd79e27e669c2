# SRAM PIN SLEW
# The check is run once with a limit that no driver meets. The target passes only when the check
# fails on that limit at the slow corner.
.PHONY: sram-pins-bad

sram-pins-bad:
	if $(MAKE) --no-print-directory sram-pins SRAM_SLEW_MAX=0.001 MEASURE_LOGS=$(MEASURE_LOGS)/bad; then \
		echo "sram-pins-bad: the check passed a slew limit of 1 ps"; exit 1; \
	fi
	grep -q "^FAIL sram pin slew: .* limit 0.00 " $(MEASURE_LOGS)/bad/sram-pins_$(MEASURE_STAGE)_slow.log
	grep -q "^SRAM PINS slow FAIL" $(MEASURE_LOGS)/bad/sram-pins_$(MEASURE_STAGE)_slow.log
	@echo "sram-pins-bad: the check refused a slew limit of 1 ps"
