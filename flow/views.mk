# Hand-off views of the routed layout

ifndef ROUTE_DIR
$(error flow/route.mk must be included before this file)
endif

VIEWS_DIR ?= build/views
export VIEWS_DIR

TOP_CELL := edelweiss_mfd
VIEWS_LAYOUT := $(VIEWS_DIR)/$(TOP_CELL).lef $(VIEWS_DIR)/$(TOP_CELL).v
# Parasitics of each RC corner and the per-stage slack report, whose rules stand in flow/extract.mk
VIEWS_SPEFS := $(addprefix $(VIEWS_DIR)/$(TOP_CELL)_,max.spef min.spef typ.spef)
VIEWS_STAGES := $(VIEWS_DIR)/$(TOP_CELL)_stages.rpt
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP_CELL)_$(mode).sdc)
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP_CELL)_$(corner).lib)
MODELS_DIR ?= $(VIEWS_DIR)/models

.PHONY: views check-models check-netlist
ifeq ($(RELEASE_HERE),yes)
views: $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(VIEWS_STAGES) $(VIEWS_SDCS) $(VIEWS_LIBS) $(MODELS_DIR)/pass
	@ls -l $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(VIEWS_STAGES) $(VIEWS_SDCS) $(VIEWS_LIBS) | awk '{print "views:", $$5, $$9}'
endif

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

# Abstract and netlist
VIEWS_TECH_LEF := $(filter %/sg13g2_tech.lef,$(FLOW_KIT))
VIEWS_CELL_LEF := $(filter %/sg13g2_stdcell.lef,$(FLOW_KIT))
# The chip connects to the macro from TopMetal2, which the macro leaves free
VIEWS_BLOCKED_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
VIEWS_FREE_LAYERS := TopMetal2

$(VIEWS_DIR)/abstract.sum: $(ROUTE_DIR)/final.odb FORCE | $(VIEWS_DIR)
	$(call content_sum,$< $(call stage_reads,flow/views.tcl) $(FLOW_COMMON),$(PNR_SETTINGS))
$(VIEWS_DIR)/abstract.lef $(VIEWS_DIR)/$(TOP_CELL).v &: $(VIEWS_DIR)/abstract.sum scripts/check_netlist.py
	$(call run_view,abstract,$(VIEWS_DIR)/abstract.lef $(VIEWS_DIR)/$(TOP_CELL).v)
	@$(PYTHON) scripts/check_netlist.py $(VIEWS_DIR)/$(TOP_CELL).v --top $(TOP_CELL)

$(VIEWS_DIR)/$(TOP_CELL).lef: $(VIEWS_DIR)/abstract.lef $(VIEWS_DIR)/$(TOP_CELL).v scripts/abstract_obstructions.py \
  scripts/check_lef.py
	@$(PYTHON) scripts/abstract_obstructions.py $< $@ --tech-lef $(VIEWS_TECH_LEF) --layers $(VIEWS_BLOCKED_LAYERS)
	@$(PYTHON) scripts/check_lef.py $@ --blocked $(VIEWS_BLOCKED_LAYERS) --free $(VIEWS_FREE_LAYERS) \
	  --netlist $(VIEWS_DIR)/$(TOP_CELL).v --cell-lef $(VIEWS_CELL_LEF)

# The hand-off netlist against the one that sign-off proves equal to the RTL, which it writes from the routed DEF
VIEWS_PROVED_NETLIST ?= build/signoff/$(CONFIG_NAME)/layout/final.v
ifeq ($(RELEASE_HERE),yes)
check-netlist: $(VIEWS_DIR)/$(TOP_CELL).v
	@test -s $(VIEWS_PROVED_NETLIST) || { echo "check_netlist: FAIL, no sign-off netlist $(VIEWS_PROVED_NETLIST)"; exit 1; }
	@$(PYTHON) scripts/check_netlist.py $< --top $(TOP_CELL) --same-as $(VIEWS_PROVED_NETLIST)
endif

# Constraints of each mode and the timing model of each corner, on the parasitics of the RC corners
VIEWS_TIMING_INPUTS = $(ROUTE_DIR)/final.odb $(VIEWS_SPEFS) $(call stage_reads,flow/views.tcl) $(FLOW_COMMON) \
  $(wildcard constraints/*.sdc /opt/signoff/sdc.tcl) $(MODE_SDCS)
VIEWS_SLOW_LIBS := $(filter %slow_1p08V_125C.lib,$(FLOW_KIT))
VIEWS_FAST_LIBS := $(filter %fast_1p32V_m40C.lib %fast_1p32V_m55C.lib,$(FLOW_KIT))

$(VIEWS_DIR)/timing.sum: $(VIEWS_SPEFS) FORCE | $(VIEWS_DIR)
	$(call content_sum,$(VIEWS_TIMING_INPUTS),$(PNR_SETTINGS))

# Each mode's file may read no other file, and must read without a warning on the hand-off netlist with either
# corner's cells
$(VIEWS_DIR)/$(TOP_CELL)_%.sdc: $(VIEWS_DIR)/timing.sum $(VIEWS_DIR)/$(TOP_CELL).v tools/check_constraints.tcl
	$(call run_view,$*,$@)
	@grep -nE '^[[:space:]]*(source|include|read_[a-z]+)[[:space:]]' $@; \
	  test $$? -eq 1 || { echo "views: FAIL, $@ reads another file"; exit 1; }
	@for libs in "$(VIEWS_SLOW_LIBS)" "$(VIEWS_FAST_LIBS)"; do \
	  CHECK_LIBS="$$libs" $(call check_constraints,$(VIEWS_DIR)/$(TOP_CELL).v,$@) > $(VIEWS_DIR)/$*_check.log 2>&1; \
	  status=$$?; grep -E '^(check_constraints:|Error)' $(VIEWS_DIR)/$*_check.log | sed "s|\$$| ($$(basename $${libs%% *}))|"; \
	  test $$status -eq 0 || exit 1; \
	done

$(VIEWS_DIR)/$(TOP_CELL)_slow_1p08V_125C.lib: $(VIEWS_DIR)/timing.sum
	$(call run_view,slow,$@)
$(VIEWS_DIR)/$(TOP_CELL)_fast_1p32V_m40C.lib: $(VIEWS_DIR)/timing.sum
	$(call run_view,fast,$@)

# Each corner's model in a wrapper against the flat macro, with the port budgets of func
MODEL_SLOW_LIB ?= $(VIEWS_DIR)/$(TOP_CELL)_slow_1p08V_125C.lib
MODEL_FAST_LIB ?= $(VIEWS_DIR)/$(TOP_CELL)_fast_1p32V_m40C.lib

# Run one step of scripts/model_timing.tcl: $(call run_model,STEP,CORNER,LIB)
define run_model
	@start=$$(date +%s); MODEL_STEP=$(1) MODEL_CORNER=$(2) MODEL_LIB=$(3) MODEL_DIR=$(MODELS_DIR) \
	  $(PNR) scripts/model_timing.tcl < /dev/null > $(MODELS_DIR)/$(1)$(if $(2),_$(2)).log 2>&1; status=$$?; \
	  grep -E '^(model timing:|Error|\[ERROR)' $(MODELS_DIR)/$(1)$(if $(2),_$(2)).log | grep -v 'left out of the wrapper'; \
	  echo "model timing $(1)$(if $(2), $(2)): exit $$status after $$(( $$(date +%s) - start )) s, log $(MODELS_DIR)/$(1)$(if $(2),_$(2)).log"; \
	  test $$status -eq 0
endef

ifeq ($(RELEASE_HERE),yes)
check-models: $(MODELS_DIR)/pass
endif
$(MODELS_DIR)/pass: $(MODEL_SLOW_LIB) $(MODEL_FAST_LIB) $(VIEWS_DIR)/$(TOP_CELL).lef $(VIEWS_DIR)/timing.sum \
  scripts/model_timing.tcl
	@rm -f $@
	@mkdir -p $(MODELS_DIR)
	$(call run_model,flat,slow)
	$(call run_model,model,slow,$(MODEL_SLOW_LIB))
	$(call run_model,flat,fast)
	$(call run_model,model,fast,$(MODEL_FAST_LIB))
	$(call run_model,corners)
	@touch $@
