# Spare cell faults of the own checks

ifndef EXTRACT_RULES
$(error flow/extract.mk must be included before this file)
endif

# Routed layout, and the functional scan flop (a regular expression) and spare flop (a name) that the faults take
SPARE_FAULTS_DB ?= $(ROUTE_DIR)/final.odb
SPARE_FAULTS_DEF ?= $(ROUTE_DIR)/route.def
SPARE_FAULTS_NETLIST ?= $(ROUTE_DIR)/route.v
SPARE_FAULTS_SDC ?= $(FUNC_SDC)
SPARE_FAULTS_FLOP ?= u_axis_in\.packet_active\$$
SPARE_FAULTS_SPARE ?= spare_000_flop
SPARE_FAULTS_DIR := $(BUILD)/spare_faults
SPARE_FAULTS_RUNS := $(SPARE_FAULTS_DIR)/runs
SPARE_FAULTS_MISSED := $(SPARE_FAULTS_RUNS)/missed

# Parasitics of the max RC corner, extracted from the layout's own DEF as flow/extract.mk does for the views
SPARE_FAULTS_PARASITICS := $(SPARE_FAULTS_DIR)/parasitics
SPARE_FAULTS_SPEF ?= $(SPARE_FAULTS_PARASITICS)/$(TOP_CELL)_max.spef

$(SPARE_FAULTS_PARASITICS)/extract.sum: $(SPARE_FAULTS_DEF) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(SPARE_FAULTS_DEF) $(call stage_reads,flow/extract.tcl) $(FLOW_KIT) $(EXTRACT_RULES), \
	  $(shell $(OPENROAD) -version 2>/dev/null | tail -1))

# The extraction script reads route.def from ROUTE_DIR, so the DEF is linked under that name
$(SPARE_FAULTS_PARASITICS)/$(TOP_CELL)_max.spef: $(SPARE_FAULTS_PARASITICS)/extract.sum
	@rm -f $(@D)/*.spef
	@ln -sfn $(abspath $(SPARE_FAULTS_DEF)) $(@D)/route.def
	@start=$$(date +%s); ROUTE_DIR=$(@D) VIEWS_DIR=$(@D) $(OPENROAD) -threads $(PNR_THREADS) -exit -no_splash \
	  flow/extract.tcl < /dev/null > $(@D)/extract.log 2>&1; status=$$?; \
	  echo "spare-faults: extraction exit $$status after $$(( $$(date +%s) - start )) s, log $(@D)/extract.log"; \
	  grep -E '^(extract: wrote|Error|\[ERROR)' $(@D)/extract.log; \
	  test $$status -eq 0 -a -s $@

# Clock tree at the slow corner, on a SPEF's parasitics or on estimated wires: $(call spare_clock_tree,DB,SPEF)
spare_clock_tree = CLOCK_TREE_DB=$(1) CLOCK_TREE_CORNER=slow CLOCK_TREE_SPEF=$(2) \
  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  $(PNR) scripts/clock_tree.tcl < /dev/null

# Faulty copies of the netlist, SPEF and database: $(call break_spares_*,NAME) OPTIONS
break_spares_netlist = $(PYTHON) scripts/break_spares.py $(SPARE_FAULTS_NETLIST) $(SPARE_FAULTS_RUNS)/$(1).v \
  --spare '^$(SPARE_FAULTS_SPARE)$$'
break_spares_spef = $(PYTHON) scripts/break_spares.py $(SPARE_FAULTS_SPEF) $(SPARE_FAULTS_RUNS)/$(1).spef
define break_spares_db
	@SPARE_FAULT=$(2) SPARE_FAULT_PIN=D SPARE_FAULT_FLOP='$(SPARE_FAULTS_FLOP)' \
	  SPARE_FAULT_SPARE='^$(SPARE_FAULTS_SPARE)$$' SPARE_FAULT_DB=$(SPARE_FAULTS_DB) \
	  SPARE_FAULT_OUT=$(SPARE_FAULTS_RUNS)/$(1).odb \
	  $(PNR) scripts/break_spares.tcl < /dev/null > $(SPARE_FAULTS_RUNS)/$(1)_break.log 2>&1; status=$$?; \
	  grep -E '^break spares: [^w]|Error|\[ERROR' $(SPARE_FAULTS_RUNS)/$(1)_break.log; \
	  test $$status -eq 0 -a -s $(SPARE_FAULTS_RUNS)/$(1).odb
endef

# Expect a check to count the spares and pass: $(call spare_pass,WHAT,LOG,SPARES,VERDICT,COMMAND)
# A comma in a pattern is written as a dot.
define spare_pass
	@start=$$(date +%s); $(5) > $(2) 2>&1; status=$$?; \
	  grep -E '$(strip $(3))|$(strip $(4))' $(2) | awk '!seen[$$0]++'; \
	  if [ $$status -eq 0 ] && grep -qE '$(strip $(3))' $(2) && grep -qE '$(strip $(4))' $(2); then \
	    echo "spare-faults: $(1): pass after $$(( $$(date +%s) - start )) s"; \
	  else echo "spare-faults: FAIL, $(1): no pass (exit $$status, log $(2))"; echo "$(1)" >> $(SPARE_FAULTS_MISSED); fi
endef

# Expect a check to fail with a given line: $(call spare_fault,WHAT,LOG,PATTERN,COMMAND)
define spare_fault
	@start=$$(date +%s); $(4) > $(2) 2>&1; status=$$?; \
	  grep -E '$(strip $(3))' $(2) | head -3; \
	  if [ $$status -ne 0 ] && grep -qE '$(strip $(3))' $(2); then \
	    echo "spare-faults: $(1): seen after $$(( $$(date +%s) - start )) s"; \
	  else echo "spare-faults: FAIL, $(1): not seen (exit $$status, log $(2))"; echo "$(1)" >> $(SPARE_FAULTS_MISSED); fi
endef

# Lines that each fault must print, for the flop and the spare
SPARE_RC_MISSING = ^clock tree: FAIL. rc corners: 1 drivers without .* first $(SPARE_FAULTS_FLOP)[^ ]*/Q$$
SPARE_FLOP_UNCLOCKED = ^clock tree: FAIL .* 1 pins without a clock arrival. first $(SPARE_FAULTS_FLOP)[^ ]*/CLK$$
SPARE_SPARE_UNCLOCKED = ^clock tree: FAIL .* 1 pins without a clock arrival. first $(SPARE_FAULTS_SPARE)/CLK$$
SPARE_FLOP_FINDING = ^check_constraints: FAIL check_setup: unclocked .*: $(SPARE_FAULTS_FLOP)[^ ]*/CLK$$
SPARE_SPARE_FINDING = ^check_constraints: FAIL check_setup: unclocked .*: $(SPARE_FAULTS_SPARE)/CLK$$
SPARE_NOT_SPARE = ^scan_chains: FAIL: scan flop

.PHONY: spare-faults
spare-faults: $(SPARE_FAULTS_DB) $(SPARE_FAULTS_NETLIST) $(SPARE_FAULTS_SPEF)
	@rm -rf $(SPARE_FAULTS_RUNS)
	@mkdir -p $(SPARE_FAULTS_RUNS)
	@for file in $(SPARE_FAULTS_DB) $(SPARE_FAULTS_NETLIST) $(SPARE_FAULTS_SPEF) $(SPARE_FAULTS_SDC); do \
	  test -s $$file || { echo "spare-faults: FAIL, $$file is missing"; exit 1; }; \
	done
	@echo "spare-faults: $(SPARE_FAULTS_DB), $(SPARE_FAULTS_NETLIST) and $(SPARE_FAULTS_SPEF)"

# Run every check on the intact layout, where each one counts the spares and passes
	$(call spare_pass,rc corners on the intact layout,$(SPARE_FAULTS_RUNS)/intact_rc.log, \
	  ^rc corners: open outputs of spare cells,^rc corners: every driver annotated, \
	  $(call spare_clock_tree,$(SPARE_FAULTS_DB),$(SPARE_FAULTS_SPEF)))
	$(call spare_pass,clock tree on the intact layout,$(SPARE_FAULTS_RUNS)/intact_tree.log, \
	  ^clock tree: [0-9]+ spare flip-flops,^clock tree: PASS, \
	  $(call spare_clock_tree,$(SPARE_FAULTS_DB),))
	$(call spare_pass,scan chains on the intact netlist,$(SPARE_FAULTS_RUNS)/intact_chains.log, \
	  ^scan_chains: [0-9]+ spare scan flops,^scan_chains: PASS, \
	  $(call gatesim_chains,$(SPARE_FAULTS_NETLIST),$(SPARE_FAULTS_RUNS)/intact_chains))
	$(call spare_pass,constraints on the intact netlist,$(SPARE_FAULTS_RUNS)/intact_constraints.log, \
	  ^check_constraints: note: [0-9]+ unclocked clock pins of spare,^check_constraints: PASS, \
	  $(call check_constraints,$(SPARE_FAULTS_NETLIST),$(SPARE_FAULTS_SDC)))

# Drop the parasitics of the flop's output net
	@$(call break_spares_spef,unannotated) --drop-net '$(SPARE_FAULTS_FLOP)'
	$(call spare_fault,rc corners on a net without parasitics,$(SPARE_FAULTS_RUNS)/unannotated_rc.log, \
	  $(SPARE_RC_MISSING),$(call spare_clock_tree,$(SPARE_FAULTS_DB),$(SPARE_FAULTS_RUNS)/unannotated.spef))

# Leave the flop's output on no net, with its inputs on their functional nets
	$(call break_spares_db,open_output,open-output)
	$(call spare_fault,rc corners on a functional output on no net,$(SPARE_FAULTS_RUNS)/open_output_rc.log, \
	  $(SPARE_RC_MISSING),$(call spare_clock_tree,$(SPARE_FAULTS_RUNS)/open_output.odb,$(SPARE_FAULTS_SPEF)))
	@$(call break_spares_netlist,open_output) --open-output '$(SPARE_FAULTS_FLOP)'
	$(call spare_fault,scan chains on a functional flop with an open output,$(SPARE_FAULTS_RUNS)/open_output_chains.log, \
	  $(SPARE_NOT_SPARE) .?$(SPARE_FAULTS_FLOP)[^ ]* .*spare: CLK is not on a tie, \
	  $(call gatesim_chains,$(SPARE_FAULTS_RUNS)/open_output.v,$(SPARE_FAULTS_RUNS)/open_output_chains))

# Tie the flop's clock pin to the spare's tie net. The clock tree runs on estimated wires from here on, because
# the extracted parasitics no longer match a faulty database and the rc corners check would stop first.
	$(call break_spares_db,tie_clock,tie-clock)
	$(call spare_fault,clock tree on a functional flop with a tied clock,$(SPARE_FAULTS_RUNS)/tie_clock_tree.log, \
	  $(SPARE_FLOP_UNCLOCKED),$(call spare_clock_tree,$(SPARE_FAULTS_RUNS)/tie_clock.odb,))
	@$(call break_spares_netlist,tie_clock) --tie-clock '$(SPARE_FAULTS_FLOP)'
	$(call spare_fault,constraints on a functional flop with a tied clock,$(SPARE_FAULTS_RUNS)/tie_clock_constraints.log, \
	  $(SPARE_FLOP_FINDING),$(call check_constraints,$(SPARE_FAULTS_RUNS)/tie_clock.v,$(SPARE_FAULTS_SDC)))

# Put the spare's data input on the flop's output net
	$(call break_spares_db,spare_input,spare-input)
	$(call spare_fault,clock tree on a spare with a functional input,$(SPARE_FAULTS_RUNS)/spare_input_tree.log, \
	  $(SPARE_SPARE_UNCLOCKED),$(call spare_clock_tree,$(SPARE_FAULTS_RUNS)/spare_input.odb,))
	@$(call break_spares_netlist,spare_input) --spare-input D '$(SPARE_FAULTS_FLOP)'
	$(call spare_fault,scan chains on a spare with a functional input,$(SPARE_FAULTS_RUNS)/spare_input_chains.log, \
	  $(SPARE_NOT_SPARE) $(SPARE_FAULTS_SPARE) .*: D is not on a tie, \
	  $(call gatesim_chains,$(SPARE_FAULTS_RUNS)/spare_input.v,$(SPARE_FAULTS_RUNS)/spare_input_chains))
	$(call spare_fault,constraints on a spare with a functional input,$(SPARE_FAULTS_RUNS)/spare_input_constraints.log, \
	  $(SPARE_SPARE_FINDING),$(call check_constraints,$(SPARE_FAULTS_RUNS)/spare_input.v,$(SPARE_FAULTS_SDC)))

# Move the flop's output net to the spare, whose clock stays tied
	$(call break_spares_db,take_output,take-output)
	$(call spare_fault,clock tree on a spare that drives a load,$(SPARE_FAULTS_RUNS)/take_output_tree.log, \
	  $(SPARE_SPARE_UNCLOCKED),$(call spare_clock_tree,$(SPARE_FAULTS_RUNS)/take_output.odb,))
	@$(call break_spares_netlist,take_output) --take-output '$(SPARE_FAULTS_FLOP)'
	$(call spare_fault,constraints on a spare that drives a load,$(SPARE_FAULTS_RUNS)/take_output_constraints.log, \
	  $(SPARE_SPARE_FINDING),$(call check_constraints,$(SPARE_FAULTS_RUNS)/take_output.v,$(SPARE_FAULTS_SDC)))

# Leave a scan input of the spare unconnected
	@$(call break_spares_netlist,open_input) --open-input SCE
	$(call spare_fault,scan chains on a spare with an open input,$(SPARE_FAULTS_RUNS)/open_input_chains.log, \
	  $(SPARE_NOT_SPARE) $(SPARE_FAULTS_SPARE) .*: SCE is open, \
	  $(call gatesim_chains,$(SPARE_FAULTS_RUNS)/open_input.v,$(SPARE_FAULTS_RUNS)/open_input_chains))

	@if [ -s $(SPARE_FAULTS_MISSED) ]; then \
	  echo "spare-faults: FAIL, $$(wc -l < $(SPARE_FAULTS_MISSED)) runs missed"; exit 1; fi
	@echo "spare-faults: PASS"
