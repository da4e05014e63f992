# Trials of the bench's macro checks, included by the Makefile after tools/tools.mk

# Each trial is a copy of the RTL with one mutant that the sign-off's mutant
# run once left alive, or one planted fault, and which changes nothing that
# the lists show. The bench must pass on the RTL with every macro check
# reporting, and fail on every copy with the message of the check that is
# meant to catch it, in each run that the trial names.
SURVIVOR_DIR     := $(BUILD)/survivors
SURVIVOR_TIMEOUT ?= 300
SURVIVOR_RUNS    ?= +test=golden +test=edges +test=rank
SURVIVOR_TRIALS  ?= head_ce_high read_low_high read_check_inverted order_4_inverted draining_inverted \
    chain_banks_swapped sweep_on_packet
SURVIVOR_SIM      = timeout $(SURVIVOR_TIMEOUT) $(SIM)

survivor-check: $(RTL) $(SIM_MODELS) $(BENCH_FILES) checks/survivor_trial.py checks/rank_trial.py
	@rm -rf $(SURVIVOR_DIR)
	@mkdir -p $(SURVIVOR_DIR)/rtl
	@failed=0; \
	for args in $(SURVIVOR_RUNS); do \
	    log=$(SURVIVOR_DIR)/rtl/$$(echo "$$args" | tr -d '+' | tr ' =' ',_').log; \
	    status=0; $(SURVIVOR_SIM) $(RTL) $(SIM_MODELS) $(BENCH_FILES) $$args +period_ns=1 > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
	        && grep -Eq '^no macro enabled in [0-9]+ idle cycles of [1-9][0-9]* intervals$$' $$log \
	        && grep -Eq ', [1-9][0-9]* chain writes$$' $$log \
	        && { [ $$args != +test=rank ] || grep -Eq '^window ranking: [1-9][0-9]* contested reads' $$log; }; then \
	        echo "RTL, $$args: pass, $$(grep -Eo '[0-9]+ chain writes$$' $$log)$$(grep -Eo '[0-9]+ contested reads' $$log | sed 's/^/, /')"; \
	    else \
	        echo "RTL, $$args: FAIL (exit $$status, $$log)"; failed=1; \
	    fi; \
	done; \
	for trial in $(SURVIVOR_TRIALS); do \
	    runs='+test=golden +test=edges'; \
	    case $$trial in \
	        head_ce_high) message='macro enabled in an idle cycle, .* at .*gen_head\[1\]' ;; \
	        read_low_high) message='macro enabled in an idle cycle, .* at .*gen_head\[0\]' ;; \
	        read_check_inverted) message='chain word [0-9]+ of block [0-9]+ written with entries' ;; \
	        order_4_inverted) runs='+test=rank'; message='window ranking: bank [45] read row [0-9]+ of the walk of' ;; \
	        draining_inverted) runs='+test=rank'; message='while the draining walk waited for row' ;; \
	        chain_banks_swapped) runs='+test=golden'; message='written to bank [12], but it holds the entries of bank [12]' ;; \
	        sweep_on_packet) runs='+test=rank'; message='macro enabled in an idle cycle, .* at .*gen_head\[[01]\]' ;; \
	        *) message='^BENCH FAIL' ;; \
	    esac; \
	    python3 checks/survivor_trial.py $$trial $(SURVIVOR_DIR)/$$trial $(RTL) || exit 1; \
	    sources=$$(for file in $(RTL); do echo $(SURVIVOR_DIR)/$$trial/$$(basename $$file); done); \
	    for args in $$runs; do \
	        log=$(SURVIVOR_DIR)/$$trial/$$(echo "$$args" | tr -d '+' | tr ' =' ',_').log; \
	        $(SURVIVOR_SIM) $$sources $(SIM_MODELS) $(BENCH_FILES) $$args +period_ns=1 > $$log 2>&1 || true; \
	        if grep -q '^BENCH FAIL' $$log && grep -Eq "$$message" $$log; then \
	            echo "$$trial, $$args: caught, $$(grep -Eo "$$message" $$log | head -n 1)"; \
	        else \
	            echo "$$trial, $$args: MISSED or failed otherwise ($$log)"; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

.PHONY: survivor-check
