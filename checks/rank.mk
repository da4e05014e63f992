# Window bank ranking check, included by the Makefile after tools/tools.mk

# tb/rank_check.sv binds into the RTL of fife_mf, so it runs here and never
# with the sign-off's benches, whose netlists lack the names it reads. Every
# run must pass with no read out of order and some reads contested. The copy
# of the age matrix with order bit 4 inverted, which the lists alone do not
# show, must then be caught by the checker in each of RANK_TRIAL_RUNS.
RANK_DIR        := $(BUILD)/rank
RANK_TIMEOUT    ?= 300
RANK_TRIAL_RUNS ?= +test=turnover +test=drain
RANK_SIM         = timeout $(RANK_TIMEOUT) $(SIM)
RANK_FILES       = $(SIM_MODELS) $(BENCH_FILES) tb/rank_check.sv

rank-check: $(RTL) $(SIM_MODELS) $(BENCH_FILES) tb/rank_check.sv checks/rank_trial.py
	@rm -rf $(RANK_DIR)
	@mkdir -p $(RANK_DIR)/rtl $(RANK_DIR)/order_4
	@python3 checks/rank_trial.py rtl/age_matrix.v $(RANK_DIR)/order_4/age_matrix.v --bit 4
	@mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	failed=0; contested=0; \
	for args in "$${runs[@]}"; do \
	    log=$(RANK_DIR)/rtl/$$(echo "$$args" | tr -d '+' | tr ' =' ',_').log; \
	    status=0; $(RANK_SIM) $(RTL) $(RANK_FILES) $$args +period_ns=1 > $$log 2>&1 || status=$$?; \
	    summary=$$(grep -E '^rank check: [0-9]+ contested reads, [0-9]+ out of order$$' $$log || true); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ -n "$$summary" ] \
	        && [ "$$(echo $$summary | cut -d' ' -f6)" = 0 ]; then \
	        echo "rank check $$args: pass, $${summary#rank check: }"; \
	        contested=$$((contested + $$(echo $$summary | cut -d' ' -f3))); \
	    else \
	        echo "rank check $$args: FAIL (exit $$status, $$log)"; failed=1; \
	    fi; \
	done; \
	if [ $$contested -eq 0 ]; then echo "rank check: no read was contested in any run"; failed=1; fi; \
	sources="$(subst rtl/age_matrix.v,$(RANK_DIR)/order_4/age_matrix.v,$(RTL))"; \
	for args in $(RANK_TRIAL_RUNS); do \
	    log=$(RANK_DIR)/order_4/$$(echo "$$args" | tr -d '+' | tr ' =' ',_').log; \
	    $(RANK_SIM) $$sources $(RANK_FILES) $$args +period_ns=1 > $$log 2>&1 || true; \
	    faults=$$(grep -E '^rank check: [0-9]+ contested reads, [0-9]+ out of order$$' $$log | cut -d' ' -f6); \
	    if [ -n "$$faults" ] && [ "$$faults" -gt 0 ]; then \
	        echo "order bit 4 inverted, $$args: caught, $$faults reads out of order"; \
	    else \
	        echo "order bit 4 inverted, $$args: MISSED or no verdict ($$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

.PHONY: rank-check
