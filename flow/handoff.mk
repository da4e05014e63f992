# Hand-off views of a routed layout, included by the Makefile after eco/layout.mk
#
# The timing models and parasitics are written in one session a corner, from
# the functional SDC without its set_driving_cell lines (see flow/handoff.tcl).
# The base's views go to build/fife_mf/handoff. Stepping B's come from the
# same rules, started on its layout with the variables below set to it.

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_DB      ?= $(call stage_db,final)
HANDOFF_DEF     ?= $(FINAL_DEF)
HANDOFF_GDS     ?= $(FINAL_GDS)
HANDOFF_NETLIST ?= $(FINAL_NETLIST)
HANDOFF_SDCS    := constraints/fife_mf_func.sdc constraints/fife_mf_shift.sdc
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/work/timing_model.sdc
HANDOFF_VIEWS   = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef .slow.lib .fast.lib .slow.spef .fast.spef) \
    $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SDCS)))

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# Mode constraints for a parent's timer
# Shift mode adds constraints/fife_mf_shift_flat.sdc, which frees scan_en,
# so that the parent's timer clocks the registers behind the clock gates.
HANDOFF_SOURCES_func  := constraints/fife_mf_func.sdc
HANDOFF_SOURCES_shift := constraints/fife_mf_shift.sdc constraints/fife_mf_shift_flat.sdc

define handoff_mode_sdc
$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(HANDOFF_SOURCES_$(1)) $(HANDOFF_DB) flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC="$(HANDOFF_SOURCES_$(1))" HANDOFF_OUT=$$@ \
	    $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/work/$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/$(1).log; exit 1; }
endef

$(eval $(call handoff_mode_sdc,func))
$(eval $(call handoff_mode_sdc,shift))

# The abstract, its blockages cut to the L so that the notch stays free
# The match pins stop short of the notch's edge, and each gets a channel
# through the M5 blockage that keeps M5's wide-metal spacing (72 nm) on
# either side of it. Pad carries no blockage at all, because the parent's
# grid comes down through it onto the M9 supply pins and the block draws
# nothing there.
HANDOFF_ACCESS_SPACING := 0.072
HANDOFF_OPEN_LAYERS    := Pad

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/work/$(TOP).box.lef $(HANDOFF_DEF) flow/lef_outline.py
	$(PYTHON_EXE) flow/lef_outline.py --def $(HANDOFF_DEF) --lef $< --out $@ \
	    --access-spacing $(HANDOFF_ACCESS_SPACING) $(addprefix --open-layer ,$(HANDOFF_OPEN_LAYERS))

$(HANDOFF_MODEL_SDC): constraints/fife_mf_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# One corner
# $(1) corner, $(2) abstract written in the same session (slow only)
define handoff_corner
$(HANDOFF_DIR)/$(TOP).$(1).lib $(HANDOFF_DIR)/$(TOP).$(1).spef $(2) &: $(HANDOFF_DB) $(HANDOFF_MODEL_SDC) \
        flow/handoff.tcl $(LAYOUT_COMMON)
	@echo "hand-off: $(1) corner"
	THREADS=$(THREADS) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_CORNER=$(1) \
	HANDOFF_LEF=$(2) HANDOFF_OUT=$(HANDOFF_DIR) \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/work/$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/$(1).log; exit 1; }
endef

$(eval $(call handoff_corner,slow,$(HANDOFF_DIR)/work/$(TOP).box.lef))
$(eval $(call handoff_corner,fast,))

# Stepping B
# The same views of the layout with both changes, and their read-back
ECO_HANDOFF = $(MAKE) --no-print-directory HANDOFF_DIR=$(ECO_LAYOUT_DIR)/handoff \
    HANDOFF_DB=$(ECO_LAYOUT_DIR)/both/$(TOP).odb HANDOFF_DEF=$(ECO_LAYOUT_DIR)/both/$(TOP).def \
    HANDOFF_GDS=$(ECO_LAYOUT_DIR)/both/$(TOP).gds HANDOFF_NETLIST=$(ECO_LAYOUT_DIR)/both/$(TOP).v

eco-handoff:
	$(ECO_HANDOFF) handoff

eco-handoff-check:
	$(ECO_HANDOFF) handoff-check

.PHONY: handoff eco-handoff eco-handoff-check
