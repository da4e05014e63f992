# Layout stages from floorplan to the final database, included by the Makefile
#
# Each stage reads the database of the stage before it and writes its own
# database, a DEF and a log under build/fife_mf/STAGE. A stage is redone only
# when the content of one of its inputs changes (see content_stamp).

LAYOUT_DIR    := $(BUILD)
LAYOUT_SDC    := constraints/fife_mf_flow.sdc
LAYOUT_COMMON := flow/settings.tcl
OPENROAD      ?= openroad

LAYOUT_STAGES := floorplan macros pins power scan_swap global_place spares scan_stitch place \
    cts route route_eco final
stage_db       = $(LAYOUT_DIR)/$(1)/$(TOP).odb

# Stage inputs besides the script, the settings and the previous database
stage_extra_floorplan    := $(SYNTH_NETLIST)
stage_extra_global_place := $(LAYOUT_SDC)
stage_extra_place        := $(LAYOUT_SDC)
stage_extra_cts          := $(LAYOUT_SDC)
stage_extra_route        := $(LAYOUT_SDC) flow/landings.tcl flow/landing_wires.tcl
stage_extra_final        := $(LAYOUT_SDC)
stage_extra_route_eco    := $(LAYOUT_DIR)/route/route_eco.txt

# One stage
# $(1) stage, $(2) database it reads (empty for the floorplan)
define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sha256: $(2) $$(stage_extra_$(1)) FORCE
	$$(call content_stamp,$(2) $$(stage_extra_$(1)) flow/$(1).tcl $(LAYOUT_COMMON),THREADS=$(THREADS))

$(call stage_db,$(1)): $(LAYOUT_DIR)/$(1)/inputs.sha256
	@echo "layout: $(1)"
	THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) SDC=$(LAYOUT_SDC) \
	STAGE_IN=$(2) STAGE_OUT=$(LAYOUT_DIR)/$(1) \
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }

$(1): $(call stage_db,$(1))
endef

$(eval $(call layout_stage,floorplan,))
$(eval $(call layout_stage,macros,$(call stage_db,floorplan)))
$(eval $(call layout_stage,pins,$(call stage_db,macros)))
$(eval $(call layout_stage,power,$(call stage_db,pins)))
$(eval $(call layout_stage,scan_swap,$(call stage_db,power)))
$(eval $(call layout_stage,global_place,$(call stage_db,scan_swap)))
$(eval $(call layout_stage,spares,$(call stage_db,global_place)))
$(eval $(call layout_stage,scan_stitch,$(call stage_db,spares)))
$(eval $(call layout_stage,place,$(call stage_db,scan_stitch)))
$(eval $(call layout_stage,cts,$(call stage_db,place)))
$(eval $(call layout_stage,route,$(call stage_db,cts)))
# The route stage writes the edits of the route ECO with its database
$(LAYOUT_DIR)/route/route_eco.txt: $(call stage_db,route)
	@test -f $@

$(eval $(call layout_stage,route_eco,$(call stage_db,route)))
$(eval $(call layout_stage,final,$(call stage_db,route_eco)))

# Placed views
PLACED_DEF     := $(LAYOUT_DIR)/place/$(TOP).def
PLACED_NETLIST := $(LAYOUT_DIR)/place/$(TOP).v
PLACED_PICTURE := $(LAYOUT_DIR)/place/$(TOP).png
EQUIV_NETLIST  := $(PLACED_NETLIST)

$(PLACED_DEF) $(PLACED_NETLIST): $(call stage_db,place)

# The picture is drawn by OpenROAD, which reads the DEF.
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl $(LAYOUT_COMMON)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(LAYOUT_DIR)/place/picture.log 2>&1

picture: $(PLACED_PICTURE)

# Floorplan, scan, spare and threshold targets on the placed design
layout-check: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) checks/floorplan_check.tcl
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) checks/spare_check.tcl

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(SIGNOFF_OUT)/early

.PHONY: $(LAYOUT_STAGES) picture layout-check signoff-early

# Final views
FINAL_DIR     := $(LAYOUT_DIR)/final
FINAL_DEF     := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds
PYTHON_EXE    ?= python3

$(FINAL_DEF) $(FINAL_NETLIST): $(call stage_db,final)

# The merge reads the DEF with the kit's layer map and takes every cell's
# layout from the kit. The SRAMs have no layout in the kit and stay empty
# cells, which sign-off treats as black boxes.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(call stage_db,final) $(FINAL_DEF) flow/merge_gds.py
	@echo "layout: gds"
	$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram*' --out $@ \
	    > $(FINAL_DIR)/merge_gds.log 2>&1 || { tail -20 $(FINAL_DIR)/merge_gds.log; exit 1; }

gds: $(FINAL_GDS)

# Picture of the routed layout
FINAL_PICTURE := $(FINAL_DIR)/$(TOP).png

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl $(LAYOUT_COMMON)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(FINAL_DIR)/picture.log 2>&1

final-picture: $(FINAL_PICTURE)

# Skew and insertion delay of the routed tree at both corners
clock-check: $(FINAL_DEF)
	@CLOCK_CHECK_DEF=$(FINAL_DEF) CLOCK_CHECK_SDC=constraints/fife_mf_func.sdc \
	    $(PNR) checks/clock_check.tcl > $(FINAL_DIR)/clock_check.log 2>&1 \
	    || { grep -E 'PASS|FAIL|insertion|Error' $(FINAL_DIR)/clock_check.log; exit 1; }
	@grep -E 'PASS|FAIL|insertion' $(FINAL_DIR)/clock_check.log

.PHONY: gds final-picture clock-check
