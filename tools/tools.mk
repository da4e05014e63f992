# Tool commands for the Makefile and flow/layout.mk

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Each tool is held to this many threads
THREADS ?= 8

# Synthesis
SYNTH = $(GATESYN) tools/synth.tcl

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(TOP), LANES=$(LANES)"
	@rm -rf $(SYNTH_STAGES)
	@mkdir -p $(SYNTH_STAGES) $(SYNTH_DIR)/reports
	@THREADS=$(THREADS) LANES=$(LANES) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_STAGES) \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	    $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

# Synthesis of stepping B
# The base script and settings on the patched copy of the RTL. Make reads
# this file before eco/eco.mk, so the folders are spelled out from BUILD.
ECO_SYNTH_DIR     := $(BUILD)_b/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_RTL      = $(addprefix $(BUILD)_b/src/,$(RTL))

$(ECO_SYNTH_NETLIST): $(BUILD)_b/src/applied $(SYNTH_SDC) tools/synth.tcl
	@echo "synthesis: $(TOP) stepping B, LANES=$(LANES)"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@mkdir -p $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	@THREADS=$(THREADS) LANES=$(LANES) SYNTH_RTL="$(ECO_SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(ECO_SYNTH_DIR)/reports \
	    $(SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# Place and route
# Stage scripts take their inputs and outputs from environment variables and
# are run as `$(PNR) flow/STAGE.tcl`.
PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Simulation
# One run per plusargs entry of design.json. A run passes on exit 0 with
# BENCH PASS as its last line.
SIM = $(POPPY) sim --threads 1 --seed 1 --top $(BENCH_TOP)
SIM_DIR := $(BUILD)/sim

sim:
	mkdir -p $(SIM_DIR)
	mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	failed=0; \
	for args in "$${runs[@]}"; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	    if $(SIM) $(RTL) $(SIM_MODELS) $(BENCH_FILES) $$args +period_ns=1 > $(SIM_DIR)/$$name.log 2>&1 \
	        && [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "sim $$args: pass"; \
	    else \
	        echo "sim $$args: FAIL ($(SIM_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Equivalence
# Two proofs, which together take the last netlist of the flow back to the
# RTL: the synthesized netlist against the RTL, guided by the synthesis
# stages, and then the last netlist against the synthesized one. A direct
# proof of the placed netlist against the RTL ended without an answer (exit 2)
# after seven minutes, while the two steps took under a minute together.
#
# Each job runs in the real folder behind the build link, with its inputs one
# folder below, scan_en held at 0 and the scan outputs taken off both sides.
# The two clocks need control_rule off, so glitches and crossings are left to
# other checks. Only exit 0 passes: 1 is a difference and 2 no answer.
EQUIV = $(EQCHECK) --config
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET ?= 600
EQUIV_JOB = python3 tools/equiv/write_job.py --template tools/equiv/job.yaml.in \
    --budget $(EQUIV_BUDGET) --threads $(THREADS)

# Runs the job laid out in folder $1 and prints its verdict, naming it $2
EQUIV_RUN = run_job() { ( cd "$$(realpath $$1)"; status=0; \
    $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; \
    grep 'Verdict' equiv.log | tail -n 1 || tail -n 20 run.log; \
    echo "equivalence of $$2: exit $$status"; exit $$status ); }; run_job

equiv: $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/rtl $(EQUIV_DIR)/layout
	@$(EQUIV_JOB) rtl --netlist $(SYNTH_NETLIST) --stages $(SYNTH_STAGES) \
	    --work $(EQUIV_DIR)/rtl $(SLOW_LIBS)
	@$(GATESYN) ref --threads $(THREADS) --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/rtl/in/ref.findings \
	    -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL) > $(EQUIV_DIR)/rtl/ref.log 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/rtl/ref.log; exit 1; }
	@$(EQUIV_RUN) $(EQUIV_DIR)/rtl "$(SYNTH_NETLIST) against the RTL"
	@if [ "$(EQUIV_NETLIST)" != "$(SYNTH_NETLIST)" ]; then \
	    $(EQUIV_JOB) netlist --golden $(SYNTH_NETLIST) --netlist $(EQUIV_NETLIST) \
	        --work $(EQUIV_DIR)/layout $(SLOW_LIBS); \
	    $(EQUIV_RUN) $(EQUIV_DIR)/layout "$(EQUIV_NETLIST) against $(SYNTH_NETLIST)"; \
	fi

# The four design tools must be on PATH
tool-check:
	@for command in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	    echo "found $$command"; \
	done

# Tool versions, for run records
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: eco-synth sim equiv tool-versions
