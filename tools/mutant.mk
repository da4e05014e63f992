# Equivalence of the pending-entry mutant, included by the Makefile after tools/tools.mk

# The sign-off's mutant run leaves u_insert.read_pos[2] stuck at 0 in the
# write enable of pending_entry undecided. This job takes insert with that
# change through synthesis and proves it against a reference of insert
# itself, both from reset. Only exit 0 passes.
MUTANT_EQUIV_DIR    := $(BUILD)/mutant_equiv
MUTANT_EQUIV_BUDGET ?= 600
MUTANT_EQUIV_LIBS   := $(call kit_libs,SS)
MUTANT_EQUIV_LIB     = $(addprefix --lib ,$(MUTANT_EQUIV_LIBS))

mutant-equiv: rtl/insert.v tools/equiv/mutant_job.yaml.in
	@rm -rf $(MUTANT_EQUIV_DIR)
	@mkdir -p $(MUTANT_EQUIV_DIR)/in/stages
	@sed 's/^    if (read_valid & ~read_pos\[2\])$$/    if (read_valid)/' rtl/insert.v \
	    > $(MUTANT_EQUIV_DIR)/in/insert_mutant.v
	@if cmp -s rtl/insert.v $(MUTANT_EQUIV_DIR)/in/insert_mutant.v; then \
	    echo "mutant-equiv: the write enable of pending_entry was not found"; exit 1; fi
	@$(GATESYN) ref --threads $(THREADS) --top insert $(MUTANT_EQUIV_LIB) \
	    --findings $(MUTANT_EQUIV_DIR)/in/ref.findings -o $(MUTANT_EQUIV_DIR)/in/ref.v rtl/insert.v \
	    > $(MUTANT_EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(MUTANT_EQUIV_DIR)/ref.log; exit 1; }
	@$(GATESYN) --top insert $(MUTANT_EQUIV_LIB) --threads $(THREADS) --same-polarity \
	    --stages $(MUTANT_EQUIV_DIR)/in/stages -o $(MUTANT_EQUIV_DIR)/in/net.v \
	    $(MUTANT_EQUIV_DIR)/in/insert_mutant.v \
	    > $(MUTANT_EQUIV_DIR)/synth.log 2>&1 || { tail -n 20 $(MUTANT_EQUIV_DIR)/synth.log; exit 1; }
	@libs=$$(printf "'%s', " $(abspath $(MUTANT_EQUIV_LIBS))); \
	sed -e "s#@LIBERTY@#[$${libs%, }]#" -e 's/@BUDGET@/$(MUTANT_EQUIV_BUDGET)/' \
	    -e 's/@THREADS@/$(THREADS)/' tools/equiv/mutant_job.yaml.in > $(MUTANT_EQUIV_DIR)/job.yaml
	@$(EQUIV_RUN) $(MUTANT_EQUIV_DIR) "insert with read_pos[2] stuck at 0 in the write enable of pending_entry"

.PHONY: mutant-equiv
