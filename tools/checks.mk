# Four-state reset and scan shift checks in poppy, included by the Makefile
# after flow/layout.mk

CHECKS_DIR    ?= build/checks
CHECK_TIMEOUT ?= 600
CHECK_SIM      = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads 1 --seed 1

# Kit cell models, read where the kit keeps them
# The kit ships them for the R threshold only, so each netlist is copied with
# its L and SL cells renamed to their R twins. dff.v is left out because it
# defines DFFHQNx1 a second time.
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS  := $(addprefix $(KIT_VERILOG)/, \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := $(filter-out tb/models/kit_cells.v,$(SIM_MODELS))

# Netlists run from all-X with the specify blocks off
NETLIST_SIM = $(CHECK_SIM) -nospecify $(KIT_MODELS) $(MACRO_MODELS)

RESET_NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST  ?= $(or $(PLACED_NETLIST),$(BUILD)/place/$(TOP).v)

# One run
# $(1) title, $(2) folder, $(3) command, $(4) closing line that passes.
# A run passes on exit 0 with that line in its log, so a crash, a time-out
# or a missing model fails it.
define check_run
	@status=0; $(3) > $(2)/run.log 2>&1 || status=$$?; \
	grep -E -i '^(reset check|scan shift)|error|fatal' $(2)/run.log | tail -n 20 || true; \
	if [ $$status -eq 0 ] && grep -q '^$(4)' $(2)/run.log; then \
	    echo "$(1): pass"; \
	else \
	    echo "$(1): FAIL (exit $$status, $(2)/run.log)"; exit 1; \
	fi
endef

# Reset from all-X
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(RTL) $(SIM_MODELS) checks/reset_x_tb.sv
	@rm -rf $(CHECKS_DIR)/reset_rtl
	@mkdir -p $(CHECKS_DIR)/reset_rtl
	$(call check_run,reset check of the RTL,$(CHECKS_DIR)/reset_rtl, \
	    $(CHECK_SIM) --top reset_x_tb $(RTL) $(SIM_MODELS) checks/reset_x_tb.sv,reset check: PASS)

reset-check-netlist: $(RESET_NETLIST) $(KIT_MODELS) $(MACRO_MODELS) checks/reset_x_tb.sv checks/netlist_for_sim.py
	@rm -rf $(CHECKS_DIR)/reset_netlist
	@mkdir -p $(CHECKS_DIR)/reset_netlist
	@python3 checks/netlist_for_sim.py $(RESET_NETLIST) $(CHECKS_DIR)/reset_netlist/$(TOP).v
	$(call check_run,reset check of $(RESET_NETLIST),$(CHECKS_DIR)/reset_netlist, \
	    $(NETLIST_SIM) --top reset_x_tb $(CHECKS_DIR)/reset_netlist/$(TOP).v checks/reset_x_tb.sv,reset check: PASS)

# Scan shift through every chain
# The chain lengths and inversions come from the netlist itself.
scan-check: $(SCAN_NETLIST) $(KIT_MODELS) $(MACRO_MODELS) checks/scan_shift_tb.sv checks/scan_chains.py checks/netlist_for_sim.py
	@rm -rf $(CHECKS_DIR)/scan
	@mkdir -p $(CHECKS_DIR)/scan
	@python3 checks/scan_chains.py $(SCAN_NETLIST) $(KIT_MODELS) $(MACRO_MODELS) \
	    --include $(CHECKS_DIR)/scan/scan_chains.svh --report $(CHECKS_DIR)/scan/scan_chains.rpt
	@python3 checks/netlist_for_sim.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan/$(TOP).v
	$(call check_run,scan shift of $(SCAN_NETLIST),$(CHECKS_DIR)/scan, \
	    $(NETLIST_SIM) --top scan_shift_tb +incdir+$(CHECKS_DIR)/scan $(CHECKS_DIR)/scan/$(TOP).v \
	    checks/scan_shift_tb.sv,scan shift: PASS)

.PHONY: reset-check reset-check-rtl reset-check-netlist scan-check

# The testbench on a netlist
BENCH_NETLIST_SIM = $(NETLIST_SIM) --top $(BENCH_TOP)
