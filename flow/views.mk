# Hand-off views of the routed layout

ifndef ROUTE_DIR
$(error flow/route.mk must be included before this file)
endif

VIEWS_DIR ?= build/views
VIEWS_EXTRACT_OPTIONS ?=
export VIEWS_DIR VIEWS_EXTRACT_OPTIONS

TOP_CELL := edelweiss_mfd
VIEWS_LAYOUT := $(VIEWS_DIR)/$(TOP_CELL).lef $(VIEWS_DIR)/$(TOP_CELL).v $(VIEWS_DIR)/$(TOP_CELL).spef
# Parasitics of each RC corner and the per-stage slack report, whose rules stand in flow/extract.mk
VIEWS_SPEFS := $(addprefix $(VIEWS_DIR)/$(TOP_CELL)_,max.spef min.spef typ.spef)
VIEWS_STAGES := $(VIEWS_DIR)/$(TOP_CELL)_stages.rpt

.PHONY: views
views: $(VIEWS_LAYOUT) $(VIEWS_DIR)/$(TOP_CELL)_func.sdc $(VIEWS_DIR)/$(TOP_CELL)_shift.sdc \
  $(VIEWS_DIR)/$(TOP_CELL)_slow_1p08V_125C.lib $(VIEWS_DIR)/$(TOP_CELL)_fast_1p32V_m40C.lib

# Run one step of flow/views.tcl and insist on its files: $(call run_view,STEP,FILES)
define run_view
	@rm -f $(2)
	@start=$$(date +%s); VIEWS_STEP=$(1) $(PNR) flow/views.tcl < /dev/null > $(VIEWS_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "views $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(VIEWS_DIR)/$(1).log"; \
	  grep -E '^(step|views:|Found|Error|\[ERROR)' $(VIEWS_DIR)/$(1).log; \
	  test $$status -eq 0 $(foreach file,$(2),-a -s $(file))
endef

$(VIEWS_DIR):
	mkdir -p $@

# Abstract, netlist and parasitics
VIEWS_RC_RULES := $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules)

$(VIEWS_DIR)/abstract.sum: $(ROUTE_DIR)/final.odb FORCE | $(VIEWS_DIR)
	$(call content_sum,$< flow/views.tcl $(FLOW_COMMON) $(VIEWS_RC_RULES),$(PNR_SETTINGS) $(VIEWS_EXTRACT_OPTIONS))
$(VIEWS_LAYOUT) &: $(VIEWS_DIR)/abstract.sum
	$(call run_view,abstract,$(VIEWS_LAYOUT))

# Constraints of each mode and the timing model of each corner, from the extracted parasitics
VIEWS_TIMING_INPUTS = $(ROUTE_DIR)/final.odb $(VIEWS_DIR)/$(TOP_CELL).spef flow/views.tcl $(FLOW_COMMON) \
  $(wildcard constraints/*.sdc /opt/signoff/sdc.tcl)

$(VIEWS_DIR)/timing.sum: $(VIEWS_LAYOUT) FORCE
	$(call content_sum,$(VIEWS_TIMING_INPUTS),$(PNR_SETTINGS))
$(VIEWS_DIR)/$(TOP_CELL)_func.sdc: $(VIEWS_DIR)/timing.sum
	$(call run_view,func,$@)
$(VIEWS_DIR)/$(TOP_CELL)_shift.sdc: $(VIEWS_DIR)/timing.sum
	$(call run_view,shift,$@)
$(VIEWS_DIR)/$(TOP_CELL)_slow_1p08V_125C.lib: $(VIEWS_DIR)/timing.sum
	$(call run_view,slow,$@)
$(VIEWS_DIR)/$(TOP_CELL)_fast_1p32V_m40C.lib: $(VIEWS_DIR)/timing.sum
	$(call run_view,fast,$@)

