# Gate-level simulation: scan shift and reset from unknown state

BUILD ?= build
PYTHON ?= python3
SIM ?= poppy
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

GATE_NETLIST ?= $(BUILD)/route/route.v
GATESIM_DIR := $(BUILD)/gatesim
GATESIM_THREADS ?= 4
GATESIM_SEED ?= 1
GATESIM_SECONDS ?= 900

# Kit models, used in place: cells and macros for the chain trace, plus their primitives and the SRAM core
GATESIM_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(firstword $(SRAM_MODELS))
GATESIM_MODELS := $(GATESIM_CELL_MODELS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(lastword $(SRAM_MODELS))

# Four-state run of a testbench on a netlist, timing off, no initial values: $(call gatesim,TOP,FILES)
# FUNCTIONAL selects the SRAM model's behavioral core.
gatesim = timeout $(GATESIM_SECONDS) $(SIM) sim --top $(1) --threads $(GATESIM_THREADS) \
  --build-threads $(GATESIM_THREADS) --seed $(GATESIM_SEED) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  +incdir+$(GATESIM_DIR) $(2) $(GATESIM_MODELS) < /dev/null

# Chain trace of a netlist: $(call gatesim_chains,NETLIST,OUTPUT PREFIX)
gatesim_chains = $(PYTHON) scripts/scan_chains.py $(1) --models $(GATESIM_CELL_MODELS) \
  --include $(2).svh --order $(2)_order.txt

# Run a check and keep its lines: $(call gatesim_check,NAME,TOP,FILES,LOG)
define gatesim_check
	@echo "$(1): simulating $(lastword $(3))"
	@start=$$(date +%s); \
	  $(call gatesim,$(2),$(3)) > $(4) 2>&1; status=$$?; \
	  grep -E '^$(1): |error|ERROR|FATAL' $(4) | grep -vE ' bits shifted$$|: result word ' | head -60; \
	  echo "$(1): simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(4)"; \
	  test $$status -eq 0 && grep -q '^$(1): PASS' $(4) || { echo "$(1): FAIL"; exit 1; }
endef

.PHONY: scan-shift reset-x gatesim-faults gatesim-inputs

gatesim-inputs:
	@mkdir -p $(GATESIM_DIR)
	@for file in $(GATE_NETLIST) $(GATESIM_MODELS); do \
	  test -s $$file || { echo "gatesim: FAIL, $$file is missing"; exit 1; }; \
	done

# Shift a pattern through every chain traced in the netlist
scan-shift: gatesim-inputs
	@rm -f $(GATESIM_DIR)/scan_chains.svh $(GATESIM_DIR)/scan_chains_order.txt
	$(call gatesim_chains,$(GATE_NETLIST),$(GATESIM_DIR)/scan_chains)
	$(call gatesim_check,scan-shift,scan_shift_tb,tb/gate/scan_shift_tb.sv $(GATE_NETLIST),$(GATESIM_DIR)/scan_shift.log)

# No control output unknown after reset from an unknown state
reset-x: gatesim-inputs
	$(call gatesim_check,reset-x,reset_x_tb,tb/gate/reset_x_tb.sv $(GATE_NETLIST),$(GATESIM_DIR)/reset_x.log)

# Both checks fail on copies of the netlist with one fault each
GATESIM_FAULTS := $(GATESIM_DIR)/faults
GATESIM_ORDER := $(GATESIM_DIR)/scan_chains_order.txt
GATESIM_TIED_RESET ?= u_sequencer\.state\[0\]\$$
BREAK_NETLIST = $(PYTHON) tests/break_netlist.py $(GATE_NETLIST) $(GATESIM_FAULTS)/$(1).v --order $(GATESIM_ORDER)

# Expect a check to fail with a given line: $(call gatesim_expect_fail,COMMAND,LOG,PATTERN,WHAT)
define gatesim_expect_fail
	@$(1) > $(2) 2>&1; status=$$?; \
	  grep -E '$(3)' $(2) | head -5; \
	  if [ $$status -ne 0 ] && grep -qE '$(3)' $(2); then echo "gatesim-faults: $(4): seen"; \
	  else echo "gatesim-faults: FAIL, $(4): not seen (exit $$status, log $(2))"; exit 1; fi
endef

# The simulations of a faulty copy expect the chains traced in the intact netlist
gatesim-faults: scan-shift
	@mkdir -p $(GATESIM_FAULTS)

# Cut the scan data pin of flop 400 of chain 6
	$(call BREAK_NETLIST,scan_cut) --cut-scan 6:400
	$(call gatesim_expect_fail,$(call gatesim_chains,$(GATESIM_FAULTS)/scan_cut.v,$(GATESIM_FAULTS)/scan_cut), \
	  $(GATESIM_FAULTS)/scan_cut_trace.log,scan data pin of .* is not on a chain,cut chain in the trace)
	$(call gatesim_expect_fail,$(call gatesim,scan_shift_tb,tb/gate/scan_shift_tb.sv $(GATESIM_FAULTS)/scan_cut.v), \
	  $(GATESIM_FAULTS)/scan_cut.log,^scan-shift: chain 6 FAIL,cut chain in simulation)

# Swap the scan data pins of flop 100 of chain 2 and flop 200 of chain 5
	$(call BREAK_NETLIST,scan_swap) --swap-scan 2:100 5:200
	$(call gatesim_expect_fail,$(call gatesim_chains,$(GATESIM_FAULTS)/scan_swap.v,$(GATESIM_FAULTS)/scan_swap), \
	  $(GATESIM_FAULTS)/scan_swap_trace.log,chain 2 ends at scan_out\[5\],swapped chains in the trace)
	$(call gatesim_expect_fail,$(call gatesim,scan_shift_tb,tb/gate/scan_shift_tb.sv $(GATESIM_FAULTS)/scan_swap.v), \
	  $(GATESIM_FAULTS)/scan_swap.log,^scan-shift: chain 2 FAIL,swapped chains in simulation)

# Swap the scan data pins of flops 10 and 12 of chain 3, which closes flops 10 and 11 into a loop
	$(call BREAK_NETLIST,scan_loop) --swap-scan 3:10 3:12
	$(call gatesim_expect_fail,$(call gatesim_chains,$(GATESIM_FAULTS)/scan_loop.v,$(GATESIM_FAULTS)/scan_loop), \
	  $(GATESIM_FAULTS)/scan_loop_trace.log,scan flops lie in or behind a loop,loop in the trace)

# Tie off the reset of one sequencer state flop
	$(call BREAK_NETLIST,reset_tied) --tie-reset '$(GATESIM_TIED_RESET)'
	$(call gatesim_expect_fail,$(call gatesim,reset_x_tb,tb/gate/reset_x_tb.sv $(GATESIM_FAULTS)/reset_tied.v), \
	  $(GATESIM_FAULTS)/reset_tied.log,^reset-x: s_axis_tready unknown,flop without reset in simulation)
	@echo "gatesim-faults: PASS"
