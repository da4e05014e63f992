# Stepping B layout, made from a copy of the final base database

ECO_LAYOUT_DIR ?= build/$(TOP)_b
ECO_BASE_DB    := $(call stage_db,final)

# One change
# $(1) folder under ECO_LAYOUT_DIR, $(2) change script, $(3) database it starts from
define eco_change
$(ECO_LAYOUT_DIR)/$(1)/$(TOP).odb: $(3) eco/$(2).tcl eco/common.tcl eco/wires.tcl flow/landing_wires.tcl $(LAYOUT_COMMON)
	@echo "stepping B: $(1)"
	@rm -rf $(ECO_LAYOUT_DIR)/$(1)
	@mkdir -p $(ECO_LAYOUT_DIR)/$(1)
	cp $(3) $(ECO_LAYOUT_DIR)/$(1)/start.odb
	THREADS=$(THREADS) ECO_IN=$(ECO_LAYOUT_DIR)/$(1)/start.odb ECO_OUT=$(ECO_LAYOUT_DIR)/$(1) \
	    $(PNR) eco/$(2).tcl > $(ECO_LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/$(1)/$(2).log; exit 1; }
	rm $(ECO_LAYOUT_DIR)/$(1)/start.odb
	@grep -E '^eco: [0-9]' $(ECO_LAYOUT_DIR)/$(1)/$(2).log

# The change's script writes the DEF and the netlist with the database. The
# recipe makes make look at them again, so that the GDS below is merged anew
# after a change.
$(ECO_LAYOUT_DIR)/$(1)/$(TOP).def $(ECO_LAYOUT_DIR)/$(1)/$(TOP).v: $(ECO_LAYOUT_DIR)/$(1)/$(TOP).odb
	@test -f $$@

$(ECO_LAYOUT_DIR)/$(1)/$(TOP).gds: $(ECO_LAYOUT_DIR)/$(1)/$(TOP).def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram*' --out $$@ \
	    > $(ECO_LAYOUT_DIR)/$(1)/merge_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/$(1)/merge_gds.log; exit 1; }

# Same cells in the same places, and the same shapes through M1 and V0, as
# the base GDS
eco-base-xor-$(1): $(ECO_LAYOUT_DIR)/$(1)/$(TOP).gds $(FINAL_GDS) eco/base_xor.py
	$(PYTHON_EXE) eco/base_xor.py $(FINAL_GDS) $(ECO_LAYOUT_DIR)/$(1)/$(TOP).gds \
	    > $(ECO_LAYOUT_DIR)/$(1)/base_xor.log 2>&1 \
	    || { grep -E '^(layer|placements|base_xor)' $(ECO_LAYOUT_DIR)/$(1)/base_xor.log; exit 1; }
	@grep -E '^base_xor' $(ECO_LAYOUT_DIR)/$(1)/base_xor.log

# Signal nets off M1 and below M8 after the change's own routing
eco-route-check-$(1): $(ECO_LAYOUT_DIR)/$(1)/$(TOP).def checks/route_layers.py
	$$(call route_check,$(ECO_LAYOUT_DIR)/$(1)/$(TOP).def)

.PHONY: eco-base-xor-$(1) eco-route-check-$(1)
endef

# Each change alone on the base, and stepping B with both, the far rule
# made on top of the oldest grant
$(eval $(call eco_change,oldest_grant,oldest_grant,$(ECO_BASE_DB)))
$(eval $(call eco_change,far_candidate,far_candidate,$(ECO_BASE_DB)))
$(eval $(call eco_change,both,far_candidate,$(ECO_LAYOUT_DIR)/oldest_grant/$(TOP).odb))

# Trials on the placed base
# Each change is made by its own script on a copy of the base after the
# clock tree, before routing, and its new paths are timed on placement
# estimates at the slow corner. The base is meant to take both changes with
# at least ECO_TRIAL_MARGIN ps of setup slack there.
ECO_TRIAL_DB     := $(call stage_db,cts)
ECO_TRIAL_MARGIN ?= 30

define eco_trial
$(ECO_LAYOUT_DIR)/trial/$(1)/trial.log: $(ECO_TRIAL_DB) eco/$(1).tcl eco/common.tcl eco/wires.tcl flow/landing_wires.tcl $(LAYOUT_COMMON) constraints/fife_mf_func.sdc
	@echo "stepping B trial: $(1)"
	@rm -rf $(ECO_LAYOUT_DIR)/trial/$(1)
	@mkdir -p $(ECO_LAYOUT_DIR)/trial/$(1)
	cp $(ECO_TRIAL_DB) $(ECO_LAYOUT_DIR)/trial/$(1)/start.odb
	THREADS=$(THREADS) ECO_TRIAL=1 ECO_SDC=constraints/fife_mf_func.sdc \
	ECO_IN=$(ECO_LAYOUT_DIR)/trial/$(1)/start.odb ECO_OUT=$(ECO_LAYOUT_DIR)/trial/$(1) \
	    $(PNR) eco/$(1).tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	rm $(ECO_LAYOUT_DIR)/trial/$(1)/start.odb
	mv $$@.new $$@

eco-trial-$(1): $(ECO_LAYOUT_DIR)/trial/$(1)/trial.log
	@grep -E '^eco: [0-9]|^eco trial: (worst|hold)' $$<
	@awk '/^eco trial: worst / {found = 1; if ($$$$4 < $(ECO_TRIAL_MARGIN)) bad = 1} \
	    END {if (!found) {print "eco trial: no slack line"; exit 1} \
	         if (bad) {print "eco trial: $(1) under $(ECO_TRIAL_MARGIN) ps"; exit 1}}' $$<

.PHONY: eco-trial-$(1)
endef

$(eval $(call eco_trial,oldest_grant))
$(eval $(call eco_trial,far_candidate))

eco-trial: eco-trial-oldest_grant eco-trial-far_candidate

eco-layout: $(ECO_LAYOUT_DIR)/both/$(TOP).def
eco-layout-check: eco-base-xor-oldest_grant eco-base-xor-far_candidate eco-base-xor-both \
    eco-route-check-oldest_grant eco-route-check-far_candidate eco-route-check-both

# Stepping-B sign-off
# The configuration reads the patched sources through their own design
# description, the patched netlist, and the base DEF as the frozen start. Its
# planted fault in the base-layer XOR reads each change's own layout as well.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_b.toml
ECO_SIGNOFF_INPUTS := $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) \
    $(foreach change,oldest_grant far_candidate both,$(addprefix $(ECO_LAYOUT_DIR)/$(change)/$(TOP),.def .gds))

eco-signoff-inputs: $(ECO_SIGNOFF_INPUTS)

eco-signoff: $(ECO_SIGNOFF_INPUTS)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_b

# The frozen check on each change's own layout
ECO_FROZEN_LAYOUTS ?= oldest_grant far_candidate

eco-frozen: $(ECO_SIGNOFF_INPUTS)
	@failed=0; \
	for layout in $(ECO_FROZEN_LAYOUTS); do \
	    $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D layout=$$layout --only frozen -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/frozen_$$layout > $(ECO_LAYOUT_DIR)/frozen_$$layout.log 2>&1 \
	        && grep -q '^PASS  frozen' $(ECO_LAYOUT_DIR)/frozen_$$layout.log \
	        || { tail -n 5 $(ECO_LAYOUT_DIR)/frozen_$$layout.log; failed=1; }; \
	    grep -E '^(PASS|FAIL|OPEN) +frozen' $(ECO_LAYOUT_DIR)/frozen_$$layout.log || failed=1; \
	done; \
	exit $$failed

.PHONY: eco-trial eco-layout eco-layout-check eco-signoff-inputs eco-signoff eco-frozen
