# Checks of the routed layout, included by the Makefile after flow/layout.mk

# Signal routing layers
# Stepping B may change the layout from V1 up only. A signal wire on M1 would
# tie a net that the respin cuts to M1, so signal nets may touch M1 only where
# a via lands on one of their own pins, and no net may rise above M7.
ROUTE_DEF   ?= $(FINAL_DEF)
route_check  = python3 checks/route_layers.py $(1) --top-layer M7 --lef $(KIT_LEFS)

route-check: $(ROUTE_DEF) checks/route_layers.py
	$(call route_check,$(ROUTE_DEF))

.PHONY: route-check

# Spare landings
# Every free pin of a spare holds one VIA12 of its own net with its M2 patch,
# and landings within 100 nm of each other stand two M2 tracks apart. Then
# every tied landing goes on a net of its own in a copy of the database, and
# the router's checker must find nothing between them.
LANDING_DEF ?= $(FINAL_DEF)
LANDING_DB  ?= $(call stage_db,final)

landing-check: $(LANDING_DEF) $(LANDING_DB) checks/landing_check.py checks/landing_legal.tcl flow/landing_wires.tcl
	python3 checks/landing_check.py $(LANDING_DEF) --lef $(KIT_LEFS)
	@LANDING_DB=$(LANDING_DB) LANDING_OUT=$(FINAL_DIR)/landing_legal.rpt \
	    $(PNR) checks/landing_legal.tcl > $(FINAL_DIR)/landing_legal.log 2>&1 \
	    || { grep -E '^landing legality|Error' $(FINAL_DIR)/landing_legal.log; exit 1; }
	@grep -E '^landing legality' $(FINAL_DIR)/landing_legal.log
	@grep -q '^landing legality: PASS' $(FINAL_DIR)/landing_legal.log

.PHONY: landing-check

# Hold-repair cells
# Every repair cell of a routed database falls in one class by the pins its
# buffered path joins, with the FF-corner skew of those paths. The check
# fails on more cells than the limit (2000, or HOLD_CELL_LIMIT from the
# environment) or on a cell that fits no class.
HOLD_CHECK_DB ?= $(call stage_db,final)

hold-check: $(HOLD_CHECK_DB) checks/hold_classes.tcl constraints/fife_mf_func.sdc $(LAYOUT_COMMON)
	@mkdir -p $(FINAL_DIR)
	@HOLD_CHECK_DB=$(HOLD_CHECK_DB) HOLD_CHECK_SDC=constraints/fife_mf_func.sdc \
	    HOLD_CHECK_OUT=$(FINAL_DIR)/hold_classes.rpt \
	    $(PNR) checks/hold_classes.tcl > $(FINAL_DIR)/hold_classes.log 2>&1 \
	    || { grep -E '^hold classes|Error' $(FINAL_DIR)/hold_classes.log; exit 1; }
	@grep -E '^hold classes' $(FINAL_DIR)/hold_classes.log
	@grep -q '^hold classes: PASS' $(FINAL_DIR)/hold_classes.log

.PHONY: hold-check

# Hand-off read-back
# The abstract against the DEF, with Pad left open and nothing of the block's
# own on it, the abstract and each corner's timing model
# linked in a small parent, two registers placed in the notch and routed to
# the match handshake, and the netlist with each corner's parasitics and each
# mode's constraints in the timer. HANDOFF_CHECK_DIR may name a copy of
# the views, which is read as it stands.
HANDOFF_CHECK_DIR     ?= $(HANDOFF_DIR)
HANDOFF_CHECK_TIMEOUT ?= 900
HANDOFF_CHECK_LOGS     = $(HANDOFF_CHECK_DIR)/check
HANDOFF_CHECK_RUN      = THREADS=$(THREADS) timeout $(HANDOFF_CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# One read-back run
# $(1) log name, $(2) command, $(3) prefix of its report lines. It passes on
# exit 0 with a PASS line, so a crash or a time-out fails it.
define handoff_check_run
	@status=0; $(2) > $(HANDOFF_CHECK_LOGS)/$(1).log 2>&1 || status=$$?; \
	grep -E '^$(3)' $(HANDOFF_CHECK_LOGS)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(HANDOFF_CHECK_LOGS)/$(1).log; then \
	    echo "$(1): FAIL (exit $$status, $(HANDOFF_CHECK_LOGS)/$(1).log)"; exit 1; \
	fi

endef

handoff-check: handoff-check-abstract handoff-check-macro handoff-check-notch handoff-check-timing

handoff-check-abstract: $(HANDOFF_CHECK_DIR)/$(TOP).lef $(HANDOFF_DEF) checks/abstract_check.py
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	$(call handoff_check_run,abstract,$(PYTHON_EXE) checks/abstract_check.py --def $(HANDOFF_DEF) \
	    --lef $(HANDOFF_CHECK_DIR)/$(TOP).lef --tech $(firstword $(KIT_LEFS)) \
	    --access-spacing $(HANDOFF_ACCESS_SPACING) $(addprefix --open-layer ,$(HANDOFF_OPEN_LAYERS)),abstract check:)

handoff-check-macro: $(addprefix $(HANDOFF_CHECK_DIR)/$(TOP),.lef .slow.lib .fast.lib) \
        checks/handoff_macro.tcl checks/handoff_top.v $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	$(foreach corner,slow fast,$(call handoff_check_run,macro_$(corner), \
	    CHECK_CORNER=$(corner) CHECK_LEF=$(HANDOFF_CHECK_DIR)/$(TOP).lef \
	    CHECK_LIB=$(HANDOFF_CHECK_DIR)/$(TOP).$(corner).lib $(HANDOFF_CHECK_RUN) checks/handoff_macro.tcl,handoff macro:))

handoff-check-notch: $(addprefix $(HANDOFF_CHECK_DIR)/$(TOP),.lef .slow.lib) \
        checks/handoff_notch.tcl checks/handoff_notch.v $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	$(call handoff_check_run,notch,CHECK_LEF=$(HANDOFF_CHECK_DIR)/$(TOP).lef CHECK_LIB=$(HANDOFF_CHECK_DIR)/$(TOP).slow.lib \
	    CHECK_OUT=$(HANDOFF_CHECK_LOGS) $(HANDOFF_CHECK_RUN) checks/handoff_notch.tcl,handoff notch:)

# Ports whose hold the mode leaves untimed: rst_n in func, whose hold is a
# false path because its source is not timed against clk
HANDOFF_HOLD_EXEMPT_func  := rst_n
HANDOFF_HOLD_EXEMPT_shift :=

handoff-check-timing: $(addprefix $(HANDOFF_CHECK_DIR)/,$(TOP).v $(TOP).slow.spef $(TOP).fast.spef $(notdir $(HANDOFF_SDCS))) \
        checks/handoff_timing.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call handoff_check_run,timing_$(corner)_$(mode), \
	    CHECK_CORNER=$(corner) CHECK_MODE=$(mode) CHECK_HOLD_EXEMPT="$(HANDOFF_HOLD_EXEMPT_$(mode))" \
	    CHECK_NETLIST=$(HANDOFF_CHECK_DIR)/$(TOP).v \
	    CHECK_SPEF=$(HANDOFF_CHECK_DIR)/$(TOP).$(corner).spef CHECK_SDC=$(HANDOFF_CHECK_DIR)/$(TOP)_$(mode).sdc \
	    $(HANDOFF_CHECK_RUN) checks/handoff_timing.tcl,handoff timing:)))

.PHONY: handoff-check handoff-check-abstract handoff-check-macro handoff-check-notch handoff-check-timing
