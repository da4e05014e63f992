# Drain rule trials, included by the Makefile after tools/tools.mk

# The drain run must pass on the RTL and catch every trial copy of insert,
# each of which opens the next block on the drain rule less the terms named.
# A trial is caught only when the bench itself reports BENCH FAIL, so a copy
# that does not build or run fails the check instead.
DRAIN_DIR     := $(BUILD)/drain
DRAIN_ARGS    := +test=drain +period_ns=1
DRAIN_TIMEOUT ?= 300
DRAIN_TRIALS  ?= record backend record,walker record,backend walker,backend
DRAIN_SIM      = timeout $(DRAIN_TIMEOUT) $(SIM)

drain-check: $(RTL) $(SIM_MODELS) $(BENCH_FILES) checks/drain_trial.py
	@rm -rf $(DRAIN_DIR)
	@mkdir -p $(DRAIN_DIR)
	@failed=0; \
	if $(DRAIN_SIM) $(RTL) $(SIM_MODELS) $(BENCH_FILES) $(DRAIN_ARGS) > $(DRAIN_DIR)/rtl.log 2>&1 \
	    && [ "$$(tail -n 1 $(DRAIN_DIR)/rtl.log)" = "BENCH PASS" ]; then \
	    echo "drain run on the RTL: pass"; \
	else \
	    echo "drain run on the RTL: FAIL ($(DRAIN_DIR)/rtl.log)"; failed=1; \
	fi; \
	for trial in $(DRAIN_TRIALS); do \
	    folder=$(DRAIN_DIR)/without_$${trial/,/_}; \
	    mkdir -p $$folder; \
	    if ! python3 checks/drain_trial.py rtl/insert.v $$folder/insert.v --drop $${trial/,/ }; then \
	        echo "drain rule without $$trial: no trial copy"; failed=1; continue; \
	    fi; \
	    sources=$$(for file in $(RTL); do \
	        if [ $$file = rtl/insert.v ]; then echo $$folder/insert.v; else echo $$file; fi; done); \
	    $(DRAIN_SIM) $$sources $(SIM_MODELS) $(BENCH_FILES) $(DRAIN_ARGS) > $$folder/run.log 2>&1 || true; \
	    if grep -q '^BENCH FAIL' $$folder/run.log; then \
	        echo "drain rule without $$trial: caught, $$(grep -m 1 '^\[cycle' $$folder/run.log)"; \
	    elif grep -q '^BENCH PASS' $$folder/run.log; then \
	        echo "drain rule without $$trial: MISSED ($$folder/run.log)"; failed=1; \
	    else \
	        echo "drain rule without $$trial: no verdict ($$folder/run.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

.PHONY: drain-check
