# fife_mf build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP   := fife_mf
LANES ?= 4
BUILD := build/$(TOP)

export FLOW_HOME ?= /opt/orfs/flow

# Sources, as design.json lists them
design_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL          := $(call design_json," ".join(d["files"]))
BENCH_TOP    := $(call design_json,d["bench"]["top"])
BENCH_FILES  := $(call design_json," ".join(d["bench"]["files"]))
SIM_MODELS   := tb/models/macro_watch.sv tb/models/kit_cells.v $(sort $(wildcard tb/models/fakeram*.v))

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
MACROS       := fakeram7_64x256 fakeram7_2048x39 fakeram_256x128
MACRO_LIBS   := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
kit_libs = $(foreach vt,RVT LVT SLVT, \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Standard cells first: the first library sets the units
SLOW_LIBS    := $(call kit_libs,SS) $(MACRO_LIBS)

# Content stamps
# A stage depends on a stamp that holds the sha256 of its inputs and of its
# settings. The stamp is rewritten only when that content changes, so a
# touched but unchanged file redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_SDC     := constraints/fife_mf_flow.sdc
SYNTH_INPUTS  := $(RTL) $(SYNTH_SDC) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES) LIBS=$(SLOW_LIBS))

synth: $(SYNTH_NETLIST)

# Sign-off
SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/fife_mf.toml
SIGNOFF_OUT    := build/signoff

# Tool rules, the layout stages and hand-off views, then the simulation
# checks of the netlists and the checks of the routed layout and its views
include tools/tools.mk
include flow/layout.mk
include eco/eco.mk
include eco/layout.mk
include flow/handoff.mk
include tools/checks.mk
include tools/mutant.mk
include checks/checks.mk
include checks/drain.mk
include checks/rank.mk
include checks/survivors.mk
include checks/bench.mk

# Equivalence proves the last netlist of the flow
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
equiv: $(EQUIV_NETLIST)

# The bench with its mutants and coverage
signoff-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

signoff-early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(THREADS) --out $(SIGNOFF_OUT)/early_synth

signoff-lock:
	$(SIGNOFF) lock

signoff-validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)
	$(SIGNOFF) validate signoff/$(TOP)_b.toml

# Whole sign-off
# The command judges the final layout, and the project's own checks cover
# what it doesn't measure. Each runs even when one before it fails.
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes the figures, --release applies the release bars
SIGNOFF_FLAGS ?=
OWN_CHECKS   := layout-check landing-check clock-check hold-check route-check eco-trial handoff-check \
    $(if $(wildcard tools/checks.mk),reset-check scan-check)
ECO_OWN_CHECKS := eco-check-nets eco-layout-check eco-frozen eco-handoff-check

# Both revisions: the base, then stepping B on it. The hand-off views are
# built first, since a planted fault reads them.
signoff: $(FINAL_GDS) eco-signoff-inputs handoff
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || failed=1; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_b || failed=1; \
	for check in $(OWN_CHECKS) $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check RESET_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
	        || { echo "$$check FAILED"; failed=1; }; \
	done; \
	exit $$failed

# Continuous integration
# Each step runs in its own make, so that one failure still lets the rest
# report. CI_STEPS may be narrowed on the command line.
CI_STEPS ?= tool-check signoff-validate signoff-bench drain-check rank-check survivor-check place layout-check reset-check scan-check equiv signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The README's picture, reduced from the latest layout picture
DOC_PICTURE_SOURCE ?= $(FINAL_PICTURE)

doc-picture: $(DOC_PICTURE_SOURCE)
	convert $< -resize 560x -colors 32 doc/layout.png

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)

FORCE:

.PHONY: doc-picture tool-check synth sim equiv signoff signoff-bench signoff-early-synth signoff-lock signoff-validate ci clean FORCE
