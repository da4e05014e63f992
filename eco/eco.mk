# Stepping B: the tree's RTL and testbench with both changes applied

ECO_BUILD   := build/$(TOP)_b
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/oldest_grant.patch eco/far_candidate.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH   := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

# Patches apply without fuzz, so that a change of the base RTL under them
# stops here rather than landing in the wrong place.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) $(BENCH_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# Every base run, and the far run, which only the patched testbench has
eco-sim: $(ECO_SRC)/applied
	mkdir -p $(ECO_BUILD)/sim
	mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	    echo '+test=far'); \
	failed=0; \
	for args in "$${runs[@]}"; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	    if $(SIM) $(ECO_RTL) $(SIM_MODELS) $(ECO_BENCH) $$args +period_ns=1 > $(ECO_BUILD)/sim/$$name.log 2>&1 \
	        && [ "$$(tail -n 1 $(ECO_BUILD)/sim/$$name.log)" = "BENCH PASS" ]; then \
	        echo "stepping B sim $$args: pass"; \
	    else \
	        echo "stepping B sim $$args: FAIL ($(ECO_BUILD)/sim/$$name.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The base netlist must keep every register and net that the changes tap
eco-check-nets: $(SYNTH_NETLIST)
	python3 eco/check_nets.py --lanes $(LANES) $(SYNTH_NETLIST)

.PHONY: eco-src eco-sim eco-check-nets
