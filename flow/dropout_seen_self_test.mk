# DROPOUT_SEEN SELF-TEST
# Wrong designs must fail the top bench's dropout_seen run, and the unbroken RTL must pass it. Release 1.4's
# three changed files are taken as they are, and the other faults are edits of the current RTL.
SEEN_BROKEN := $(OWN)/dropout_seen_broken
SEEN_FAULTS ?= release_1.4 kept_at_start cleared_at_end kept_at_reset hidden_in_scan any_result unqualified
SEEN_RUN := +test=dropout_seen +period_ns=8.47
SEEN_RELEASE_FILES := rtl/release_1.4/control_registers.v rtl/release_1.4/beam_scorer.v rtl/release_1.4/raycast_top.v

# $(call seen_run,FOLDER): builds the top bench in FOLDER with each file of FOLDER/rtl in place of its
# namesake in rtl/, and runs the dropout_seen run, leaving its exit status, first error line and count of
# failures in status, error and failures.
seen_run = rm -f $(1)/run.log; \
	files=" $(TOP_CHECKER_RTL) "; for file in $$(ls $(1)/rtl/*.v 2>/dev/null); do \
	    files=$$(echo "$$files" | sed "s| rtl/$$(basename $$file) | $$file |"); done; \
	$(call verilate,raycast_top_tb,$(CHECKER_OPTIONS) $(CHECKER_MODELS) $$files tb/raycast_top_tb.sv,$(1)/obj,$(1)/build.log) \
	    || { tail -n 20 $(1)/build.log; echo "$@: no bench built in $(1)"; exit 1; }; \
	timeout $(DROPOUT_TIME_LIMIT) $(1)/obj/simulation $(SEEN_RUN) $(call verilated_run,$(SEED)) > $(1)/run.log 2>&1; \
	status=$$?; error=$$(grep -m 1 -E '^ERROR |BENCH FAIL|%Error' $(1)/run.log); \
	failures=$$(sed -n 's/^failures \([0-9]*\)$$/\1/p' $(1)/run.log | tail -n 1)

own-dropout-seen-self-test:
	$(call own_need,$(TOP_CHECKER_RTL) $(CHECKER_MODELS) tb/raycast_top_tb.sv $(SEEN_RELEASE_FILES))
	@rm -rf $(SEEN_BROKEN)
	@for fault in $(SEEN_FAULTS); do \
	    mkdir -p $(SEEN_BROKEN)/$$fault/rtl; \
	    if [ $$fault = release_1.4 ]; then cp $(SEEN_RELEASE_FILES) $(SEEN_BROKEN)/$$fault/rtl/; \
	    else python3 scripts/dropout_seen_faults.py --fault $$fault --output $(SEEN_BROKEN)/$$fault/rtl || exit 1; fi; \
	    for file in $(SEEN_BROKEN)/$$fault/rtl/*.v; do \
	        cmp -s rtl/$$(basename $$file) $$file || continue 2; done; \
	    echo "$@: fault $$fault leaves the RTL unchanged"; exit 1; \
	done
	@mkdir -p $(SEEN_BROKEN)/unbroken
	@$(call seen_run,$(SEEN_BROKEN)/unbroken); \
	    if [ $$status -ne 0 ] || [ -n "$$error" ] || ! grep -q '^BENCH PASS$$' $(SEEN_BROKEN)/unbroken/run.log; then \
	        echo "$@: the unbroken RTL failed the dropout_seen run, exit status $$status $$error"; exit 1; fi; \
	    echo "dropout_seen unbroken: BENCH PASS, $$(grep -h 'checks of STATUS bit 7' $(SEEN_BROKEN)/unbroken/run.log)"
	@missed=; for fault in $(SEEN_FAULTS); do \
	    $(call seen_run,$(SEEN_BROKEN)/$$fault); \
	    if [ -n "$$error" ] && [ -n "$$failures" ]; then echo "dropout_seen fault $$fault: caught, $$failures failures ($$error)"; \
	    elif [ -n "$$error" ]; then echo "dropout_seen fault $$fault: failed with no count of failures, exit status $$status ($$error)"; \
	        missed="$$missed $$fault"; \
	    elif [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(SEEN_BROKEN)/$$fault/run.log; then \
	        echo "dropout_seen fault $$fault: missed"; missed="$$missed $$fault"; \
	    else echo "dropout_seen fault $$fault: no verdict, exit status $$status"; missed="$$missed $$fault"; fi; \
	done; \
	[ -z "$$missed" ] || { echo "$@: not caught:$$missed"; exit 1; }

.PHONY: own-dropout-seen-self-test
