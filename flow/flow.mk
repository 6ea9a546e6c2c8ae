# Layout stages

ifndef PNR
$(error PNR is not set: tools/tools.mk names the place-and-route command)
endif
ifndef content_sum
$(error content_sum is not defined: the root Makefile defines it before it includes this file)
endif
ifndef SRAM_CELL
$(error SRAM_CELL is not set: the root Makefile reads it from design.json before it includes this file)
endif

PNR_DIR ?= build/pnr
DESIGN_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/edelweiss_mfd.v)
DESIGN_SDC ?= $(or $(FUNC_SDC),constraints/func.sdc)
OPENROAD ?= openroad
PYTHON ?= python3
export PNR_DIR DESIGN_NETLIST DESIGN_SDC

FLOW_HOME ?= /opt/orfs/flow
FLOW_KIT := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/, sg13g2_tech.lef sg13g2_stdcell.lef) $(SRAM_LEF) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB) \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells
# Every stage reads the kit; each stage's scripts and the settings that they source come from stage_reads
FLOW_COMMON := $(FLOW_KIT)
PNR_SETTINGS := $(PNR) $(shell $(firstword $(PNR)) -version 2>/dev/null | tail -1) $(DESIGN_NETLIST) $(DESIGN_SDC)

.PHONY: floorplan macros pins scan pdn place place-reports check-floorplan stage-slack layout-clean FORCE
.DELETE_ON_ERROR:

floorplan: $(PNR_DIR)/floorplan.odb
macros: $(PNR_DIR)/macros.odb
pins: $(PNR_DIR)/pins.odb
scan: $(PNR_DIR)/scan.odb
pdn: $(PNR_DIR)/pdn.odb
place: $(PNR_DIR)/place.odb
place-reports: $(PNR_DIR)/place.png $(PNR_DIR)/place_congestion.log

$(PNR_DIR):
	mkdir -p $@

# Run one stage script and insist on its database, since a script that stops early may still exit 0.
define run_stage
	@rm -f $@
	@echo "layout stage $(basename $(notdir $@))"
	@start=$$(date +%s); $(PNR) flow/$(1).tcl < /dev/null > $(PNR_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "layout stage $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(PNR_DIR)/$(1).log"; \
	  grep -E '^(step|Error|\[ERROR)' $(PNR_DIR)/$(1).log; \
	  test $$status -eq 0 -a -s $@
endef

$(PNR_DIR)/floorplan.sum: FORCE | $(PNR_DIR)
	$(call content_sum,$(DESIGN_NETLIST) $(call stage_reads,flow/floorplan.tcl) $(FLOW_COMMON),$(PNR_SETTINGS))
$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sum
	$(call run_stage,floorplan)

$(PNR_DIR)/macros.sum: $(PNR_DIR)/floorplan.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/macros.tcl) $(FLOW_COMMON),$(PNR_SETTINGS))
$(PNR_DIR)/macros.odb: $(PNR_DIR)/macros.sum
	$(call run_stage,macros)

# A speed grade takes its pins from the layout whose place it takes, named by PIN_REFERENCE_DEF. A layout in an
# outline of its own maps them onto it from the order file named by PIN_ORDER.
PIN_REFERENCE_DEF ?=
PIN_ORDER ?=
export PIN_REFERENCE_DEF PIN_ORDER
$(PNR_DIR)/pins.sum: $(PNR_DIR)/macros.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/pins.tcl) $(PIN_REFERENCE_DEF) $(PIN_ORDER) $(FLOW_COMMON),$(PNR_SETTINGS))
$(PNR_DIR)/pins.odb: $(PNR_DIR)/pins.sum
	$(call run_stage,pins)

$(PNR_DIR)/scan.sum: $(PNR_DIR)/pins.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/scan_swap.tcl) $(FLOW_COMMON),$(PNR_SETTINGS))
$(PNR_DIR)/scan.odb: $(PNR_DIR)/scan.sum
	$(call run_stage,scan_swap)

$(PNR_DIR)/pdn.sum: $(PNR_DIR)/scan.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/pdn.tcl) $(FLOW_COMMON),$(PNR_SETTINGS))
$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.sum
	$(call run_stage,pdn)

$(PNR_DIR)/place.sum: $(PNR_DIR)/pdn.odb FORCE
	$(call content_sum,$< $(DESIGN_SDC) $(wildcard constraints/*.sdc /opt/signoff/sdc.tcl) $(call stage_reads,flow/place.tcl) $(FLOW_COMMON),$(PNR_SETTINGS))
$(PNR_DIR)/place.odb: $(PNR_DIR)/place.sum
	$(call run_stage,place)

# Pictures of the placed layout, drawn by OpenROAD from the DEF
$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/picture.tcl
	mkdir -p $(PNR_DIR)/xdg && chmod 700 $(PNR_DIR)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR))/xdg \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl < /dev/null > $(PNR_DIR)/picture.log 2>&1
	test -s $@ -a -s $(PNR_DIR)/place_rudy.png

# Global routing of the placed design, for its congestion report
$(PNR_DIR)/place_congestion.log: $(PNR_DIR)/place.odb flow/congestion.tcl
	$(PNR) flow/congestion.tcl < /dev/null > $@.tmp 2>&1; status=$$?; \
	  sed -n '/Final congestion report/,/Total wirelength/p' $@.tmp; \
	  test $$status -eq 0 && grep -q 'Final congestion report' $@.tmp && mv $@.tmp $@

check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/place.def --derivation $(PNR_DIR)/floorplan.json \
	  --chains $(PNR_DIR)/scan_chains.txt --sram-cell $(SRAM_CELL) --sram-lef $(SRAM_LEF) \
	  --settings flow/settings.tcl $(GRADE_SETTINGS) $(if $(OUTLINE_FROM),--outline-from $(OUTLINE_FROM))

stage-slack: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/stage_slack.py $(PNR_DIR)/place_endpoints.tsv

# Worst setup path of each class at placement: SRAM read capture, lane stages, FP32, control fan-out, ports and
# clock gating
.PHONY: path-classes
path-classes: $(PNR_DIR)/place_classes.rpt
$(PNR_DIR)/place_classes.rpt: $(PNR_DIR)/place.odb flow/path_classes.tcl flow/control_nets.tcl
	@rm -f $@
	@$(PNR) flow/path_classes.tcl < /dev/null > $(PNR_DIR)/path_classes.log 2>&1; status=$$?; \
	  grep -E '^(Error|\[ERROR)' $(PNR_DIR)/path_classes.log; test $$status -eq 0 -a -s $@
	@cat $@

layout-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.sum $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.log $(PNR_DIR)/*.png
