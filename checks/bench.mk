# The bench's runs on the synthesized netlist, included by the Makefile after tools/checks.mk

# The bench reads only the ports and the macro pins, so each of its checks
# holds on a flat netlist as well. A run passes on exit 0 with BENCH PASS as
# its last line. BENCH_NETLIST_RUNS may narrow the runs of design.json.
BENCH_NETLIST      ?= $(SYNTH_NETLIST)
BENCH_NETLIST_DIR  := $(BUILD)/sim_netlist
BENCH_NETLIST_RUNS ?=

sim-netlist: $(BENCH_NETLIST) $(KIT_MODELS) $(MACRO_MODELS) $(BENCH_FILES) checks/netlist_for_sim.py
	@rm -rf $(BENCH_NETLIST_DIR)
	@mkdir -p $(BENCH_NETLIST_DIR)
	@python3 checks/netlist_for_sim.py $(BENCH_NETLIST) $(BENCH_NETLIST_DIR)/$(TOP).v
	@if [ -n "$(BENCH_NETLIST_RUNS)" ]; then \
	    mapfile -t runs < <(echo "$(BENCH_NETLIST_RUNS)" | tr ',' '\n'); \
	else \
	    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	fi; \
	failed=0; \
	for args in "$${runs[@]}"; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	    start=$$(date +%s); \
	    if $(BENCH_NETLIST_SIM) $(BENCH_NETLIST_DIR)/$(TOP).v $(BENCH_FILES) $$args +period_ns=1 \
	            > $(BENCH_NETLIST_DIR)/$$name.log 2>&1 \
	        && [ "$$(tail -n 1 $(BENCH_NETLIST_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "netlist sim $$args: pass ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "netlist sim $$args: FAIL ($(BENCH_NETLIST_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

.PHONY: sim-netlist
