# Tool commands, synthesis and equivalence

# Thread counts are pinned, so that a run repeats exactly
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
ROUTE_THREADS ?= 8
EQCHECK_THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_ROUTE := laypnr -threads $(ROUTE_THREADS) -no_splash -exit
SIM := poppy
EQCHECK := eqcheck

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
EQCHECK_VERSION = $(shell $(EQCHECK) --version 2>/dev/null)

ifndef SRAM_SLOW_LIB
$(error SRAM_SLOW_LIB is not set: the root Makefile derives the SRAM's views from design.json)
endif
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/edelweiss_mfd.v
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) $(FUNC_SDC) /opt/signoff/sdc.tcl $(SLOW_LIBS) $(TECH_LEF)

# Synthesis effort: the default, medium, for every release before 3.0, whose area recovery builds at high effort
# (about 1% less cell area at the same constraints), as release 4.0 does
SYNTH_EFFORT_3.0 := high
SYNTH_EFFORT_4.0 := high
SYNTH_EFFORT ?= $(SYNTH_EFFORT_$(RELEASE_SOURCE))
export SYNTH_EFFORT

$(SYNTH_DIR)/inputs.sum: FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(SYNTH_INPUTS),$(SYNTH_VERSION) threads=$(SYNTH_THREADS)$(if $(SYNTH_EFFORT), effort=$(SYNTH_EFFORT)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	@rm -f $@ $(SYNTH_DIR)/cells.txt
	@echo "synthesis of $(words $(RTL_FILES)) RTL files"
	@start=$$(date +%s); \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) < /dev/null > $(SYNTH_DIR)/synth.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  echo "synthesis: exit $$status after $$seconds s, log $(SYNTH_DIR)/synth.log"; \
	  grep -E '^(ERROR|Warning: \[(SV|MAP|SDC)-|Note: \[FLOW-04[0-2]\])' $(SYNTH_DIR)/synth.log; \
	  test $$status -eq 0 -a -s $@ -a -s $(SYNTH_DIR)/cells.txt && echo "runtime_s $$seconds" >> $(SYNTH_DIR)/cells.txt
	@cat $(SYNTH_DIR)/cells.txt

# Equivalence of the flow's last netlist with the RTL
EQCHECK_DIR := $(BUILD)/eqcheck
EQUIVALENCE_PASS := $(EQCHECK_DIR)/pass
EQCHECK_NETLIST = $(or $(EQUIVALENCE_NETLIST),$(SYNTH_NETLIST))
EQCHECK_INPUTS = $(EQCHECK_NETLIST) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages/hints.lec $(RTL_FILES) $(SLOW_LIBS) \
  tools/eqcheck/run.sh tools/eqcheck/job.yaml tools/eqcheck/strip_ports.py

# The netlist is expanded late, since the layout's include may name another one
.SECONDEXPANSION:
$(EQCHECK_DIR)/inputs.sum: $$(EQCHECK_NETLIST) $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(EQCHECK_INPUTS),$(EQCHECK_VERSION) $(SYNTH_VERSION) threads=$(EQCHECK_THREADS))

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sum
	@rm -f $@
	@echo "equivalence of $(EQCHECK_NETLIST) with the RTL"
	@start=$$(date +%s); \
	  EQCHECK_THREADS=$(EQCHECK_THREADS) tools/eqcheck/run.sh $(EQCHECK_NETLIST) $(SYNTH_DIR)/stages $(EQCHECK_DIR)/work \
	    $(RTL_FILES) < /dev/null > $(EQCHECK_DIR)/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^eqcheck:|^    |Verdict|diagnosis' $(EQCHECK_DIR)/run.log; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s, log $(EQCHECK_DIR)/run.log"; \
	  test $$status -eq 0
	@touch $@

# RTL run of a testbench from the project's root, registers starting at 0: $(call rtl_sim,TOP) LIST +PLUSARGS
# LIST names the source files, one a line. FUNCTIONAL selects the SRAM model's behavioral core.
RTL_SIM_THREADS ?= 4
rtl_sim = $(SIM) sim --top $(1) --threads $(RTL_SIM_THREADS) --build-threads $(RTL_SIM_THREADS) --timescale 1ns/1ps \
  --x-initial 0 +define+FUNCTIONAL -f

# Constraint check of a netlist or placed design: $(call check_constraints,DESIGN,SDC)
# It fails on a name that matches nothing, an exception left empty, and any finding of check_setup.
check_constraints = CHECK_DESIGN=$(1) CHECK_SDC=$(2) $(PNR) tools/check_constraints.tcl < /dev/null
