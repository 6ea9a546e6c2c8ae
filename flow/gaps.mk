# Tile time with source gaps, on the release copies

# The copies are made and run from the root, so only the root holds these rules
ifndef RELEASE_SOURCE

ifndef RELEASE_DIR
$(error flow/release.mk must be included before this file)
endif

GAPS_DIR := $(BUILD)/gaps
GAP_RELEASES := 3.0 4.0
GAP_TABLE := doc/source_gaps.rst
GAP_JOBS ?= 4
GAP_SEEDS ?= 16
GAP_GRID ?= 13:16:1
GAP_TABLE_OPTIONS ?=
GAP_SHORT_OPTIONS ?=
GAP_CELL_MODELS := $(filter-out $(SRAM_MODELS),$(GATESIM_MODELS))
GAP_SIM = $(call rtl_sim,source_gaps_tb)
GAP_RUNNER = $(PYTHON) scripts/source_gaps.py

.PHONY: gap-table gap-short gap-faults

# Runs of one thread each, four side by side
gap-table gap-short gap-faults: RTL_SIM_THREADS := 1

# Every pattern on the workload tile of each release, and the highest random rate that every seed holds
gap-table: $(foreach release,$(GAP_RELEASES),$(RELEASE_DIR)/$(release)/design.json)
	$(GAP_RUNNER) table --simulator "$(GAP_SIM)" --models $(GAP_CELL_MODELS) --releases $(GAP_RELEASES) \
	  --jobs $(GAP_JOBS) --seeds $(GAP_SEEDS) --coarse $(GAP_GRID) --out $(GAPS_DIR)/table --table $(GAP_TABLE) \
	  $(GAP_TABLE_OPTIONS)

# A small tile with gaps on the selected release, bit-exact and within the table's rule
gap-short: $(RELEASE_DIR)/$(RELEASE)/design.json
	@test -n "$(filter $(RELEASE),$(GAP_RELEASES))" || \
	  { echo "gap-short: FAIL, RELEASE=$(RELEASE) is none of $(GAP_RELEASES)"; exit 1; }
	$(GAP_RUNNER) short --simulator "$(GAP_SIM)" --models $(GAP_CELL_MODELS) --releases $(RELEASE) \
	  --jobs $(GAP_JOBS) --out $(GAPS_DIR)/short/$(RELEASE) $(GAP_SHORT_OPTIONS)

# The short case must fail on wrong rules and on a case file with one expected word changed
GAP_FAULTS_DIR := $(GAPS_DIR)/faults/$(RELEASE)
GAP_FAULT_CASE := r3_p4

# Expect the short case to fail with a given line: $(call gap_expect_fail,OPTIONS,LOG,PATTERN,WHAT)
define gap_expect_fail
	@$(GAP_RUNNER) short --simulator "$(GAP_SIM)" --models $(GAP_CELL_MODELS) --releases $(RELEASE) \
	  --jobs $(GAP_JOBS) --out $(GAP_FAULTS_DIR) $(1) > $(2) 2>&1; status=$$?; \
	  grep -E '$(3)' $(2) | head -3; \
	  if [ $$status -ne 0 ] && grep -qE '$(3)' $(2); then echo "gap-faults: $(4): seen"; \
	  else echo "gap-faults: FAIL, $(4): not seen (exit $$status, log $(2))"; exit 1; fi
endef

gap-faults: $(RELEASE_DIR)/$(RELEASE)/design.json
	@test -n "$(filter $(RELEASE),$(GAP_RELEASES))" || \
	  { echo "gap-faults: FAIL, RELEASE=$(RELEASE) is none of $(GAP_RELEASES)"; exit 1; }
	@mkdir -p $(GAP_FAULTS_DIR)/cases

# Claim that idle cycles cost nothing in the iteration passes
	$(call gap_expect_fail,--patterns random:10 --cost iteration=0,$(GAP_FAULTS_DIR)/wrong_rule.log, \
	  iteration_1: .*BROKEN,idle cycles free in the iteration passes)

# Change the last expected word of the case
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  lines[-1] = "%08X" % (int(lines[-1], 16) ^ 1); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(RELEASE_DIR)/$(RELEASE)/src/tests/cases/$(GAP_FAULT_CASE).tile.hex $(GAP_FAULTS_DIR)/cases/$(GAP_FAULT_CASE).tile.hex
	$(call gap_expect_fail,--patterns random:10 --cases $(GAP_FAULTS_DIR)/cases,$(GAP_FAULTS_DIR)/bad_word.log, \
	  ERROR edge [0-9]+: word [0-9]+: expected,changed expected word)

# Claim that release 4.0's covariance frame is release 3.0's 33 cycles a pixel
	$(if $(filter 4.0,$(RELEASE)),$(call gap_expect_fail,--patterns fixed:16:4 --frame 33,$(GAP_FAULTS_DIR)/wrong_frame.log, \
	  covariance and scoring: .*BROKEN,frame of 33 cycles))
	@echo "gap-faults: PASS"

endif
