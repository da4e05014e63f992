# Stepping B: the tree's RTL and testbench with both changes applied

ECO_BUILD   := $(BUILD)_b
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

# Design description of stepping B
# The base description with the patched sources, and the far run
ECO_DESIGN := $(ECO_BUILD)/design.json

$(ECO_DESIGN): design.json $(ECO_SRC)/applied
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    moved = lambda names: [sys.argv[1] + "/" + name for name in names]; \
	    design["files"] = moved(design["files"]); \
	    design["inc"] = moved(design["inc"]); \
	    design["bench"]["files"] = moved(design["bench"]["files"]); \
	    design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	    design["bench"]["plusargs"].append("+test=far"); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

eco-design: $(ECO_DESIGN)

# The base netlists must keep every register and net that the changes tap,
# the final one too, since repair in the layout can rename a net
eco-check-nets: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	python3 eco/check_nets.py --lanes $(LANES) $(SYNTH_NETLIST)
	python3 eco/check_nets.py --lanes $(LANES) $(FINAL_NETLIST)

.PHONY: eco-src eco-sim eco-design eco-check-nets
