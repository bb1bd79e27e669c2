# OWN CHECKS' VERDICT
# Every own check runs as a make target of its own, with its whole output in OWN_LOGS/CHECK.log and
# its exit status in OWN_LOGS/CHECK.status; one line for each is printed as it ends. The verdict
# (scripts/own_checks.py) then passes a check that exited 0, keeps open a check that fails only on
# items listed in OWN_MISSES, each with its row in the sign-off's pending list, and fails any other.
# It prints each open or failed check's FAIL lines with their figures, and its last line is
# OWN CHECKS PASS, OPEN or FAIL; the target fails only on FAIL.
OWN_LOGS := $(CHECK_HOME)/own_checks
OWN_MISSES := signoff/own_misses
OWN_PENDING := signoff/pending
OWN_VERDICT = python3 scripts/own_checks.py

.PHONY: own-checks own-checks-bad

own-checks: $(VARIANT_STAGE)
	rm -rf $(OWN_LOGS)
	mkdir -p $(OWN_LOGS)
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; \
		echo $$? > $(OWN_LOGS)/$$check.status; \
		echo "own check $$check ended, exit status $$(cat $(OWN_LOGS)/$$check.status)"; \
	done
	$(OWN_VERDICT) $(OWN_LOGS) $(OWN_MISSES) $(OWN_PENDING) $(OWN_CHECKS) | tee $(OWN_LOGS)/verdict.txt

# The verdict is run on made-up logs of the clock-tree check: once as the listed miss alone, which
# must come out open, and then on five damaged sets, each of which must fail for its own reason:
# an item that is not listed, a session without its verdict line, an exit without a FAIL line, a
# check without its exit status, and a listed item whose pending row is missing.
OWN_BAD_DIR = $(WORK)/own_checks_bad
comma := ,
OWN_BAD_LISTED = FAIL core_clk insertion: 3.902 ns at slow, limit 3.50
OWN_BAD_SESSIONS = CLOCK TREE slow FAIL (1)\nCLOCK TREE typical PASS\nCLOCK TREE fast PASS
# $(call own_bad_case,NAME,LOG TEXT,EXIT STATUS or none)
own_bad_case = mkdir -p $(OWN_BAD_DIR)/$(1) && printf '$(2)\n' > $(OWN_BAD_DIR)/$(1)/clock-tree.log && \
	{ test "$(3)" = none || echo $(3) > $(OWN_BAD_DIR)/$(1)/clock-tree.status; }
# $(call own_bad_refused,NAME,PENDING,EXPECTED LINE)
own_bad_refused = if $(OWN_VERDICT) $(OWN_BAD_DIR)/$(1) $(OWN_MISSES) $(2) clock-tree > $(OWN_BAD_DIR)/$(1)/verdict.txt 2>&1; then \
		echo "own-checks-bad: the verdict passed the $(1) logs"; exit 1; fi; \
	grep -q "^OWN CHECKS FAIL: 0 passed, 0 open on listed misses, 1 failed (clock-tree)$$" $(OWN_BAD_DIR)/$(1)/verdict.txt && \
	grep -qF "$(3)" $(OWN_BAD_DIR)/$(1)/verdict.txt || { echo "own-checks-bad: the $(1) logs did not fail on: $(3)"; \
		cat $(OWN_BAD_DIR)/$(1)/verdict.txt; exit 1; }

own-checks-bad:
	rm -rf $(OWN_BAD_DIR)
	$(call own_bad_case,listed,$(OWN_BAD_LISTED)\n$(OWN_BAD_SESSIONS),2)
	$(OWN_VERDICT) $(OWN_BAD_DIR)/listed $(OWN_MISSES) $(OWN_PENDING) clock-tree > $(OWN_BAD_DIR)/listed/verdict.txt 2>&1 || \
		{ echo "own-checks-bad: the verdict failed the listed miss alone"; cat $(OWN_BAD_DIR)/listed/verdict.txt; exit 1; }
	grep -q "^OWN CHECKS OPEN: 0 passed, 1 open on listed misses (clock-tree), 0 failed$$" $(OWN_BAD_DIR)/listed/verdict.txt
	grep -qF "listed miss (pending row clock_tree_figures): $(OWN_BAD_LISTED)" $(OWN_BAD_DIR)/listed/verdict.txt
	$(call own_bad_case,unlisted,$(OWN_BAD_LISTED)\nFAIL core_clk skew: 0.801 ns at slow$(comma) limit 0.70\n$(OWN_BAD_SESSIONS),2)
	$(call own_bad_refused,unlisted,$(OWN_PENDING),not a listed miss: FAIL core_clk skew: 0.801 ns at slow)
	$(call own_bad_case,unfinished,$(OWN_BAD_LISTED)\nCLOCK TREE slow FAIL (1)\nCLOCK TREE typical PASS,2)
	$(call own_bad_refused,unfinished,$(OWN_PENDING),session 'CLOCK TREE fast' did not reach its verdict line)
	$(call own_bad_case,silent,Segmentation fault,2)
	$(call own_bad_refused,silent,$(OWN_PENDING),exit status 2 without a FAIL line)
	$(call own_bad_case,no_status,$(OWN_BAD_LISTED)\n$(OWN_BAD_SESSIONS),none)
	$(call own_bad_refused,no_status,$(OWN_PENDING),no exit status)
	$(call own_bad_case,unknown_row,$(OWN_BAD_LISTED)\n$(OWN_BAD_SESSIONS),2)
	printf 'other_row  reason\n' > $(OWN_BAD_DIR)/unknown_row/pending
	$(call own_bad_refused,unknown_row,$(OWN_BAD_DIR)/unknown_row/pending,listed as pending row clock_tree_figures$(comma) which the pending list lacks)
	@echo "own-checks-bad: the verdict kept the listed miss open and refused an unlisted item, an unfinished session, an exit without a FAIL line, a missing exit status and a missing pending row"
