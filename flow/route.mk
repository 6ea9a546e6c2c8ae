# Clock tree and routing stages

ifndef FLOW_COMMON
$(error flow/flow.mk must be included before this file)
endif

ROUTE_DIR ?= build/route
# LAYOUT=fresh routes this tree's placement, as release 1.0 is made. A later release starts from the previous
# release's routed database: LAYOUT=eco applies a functional ECO and LAYOUT=metal a metal-only one. Their start
# databases, and the placement that their own checks compare with, are passed by flow/release.mk.
LAYOUT ?= fresh
ifeq ($(filter $(LAYOUT),fresh eco metal),)
$(error LAYOUT=$(LAYOUT) is none of fresh, eco and metal)
endif
PLACED_DB ?= $(PNR_DIR)/place.odb
CLOCK_TRUNK ?= 1
CLOCK_INSERTION_LIMIT ?=
CLOCK_SKEW_LIMIT ?=
export ROUTE_DIR PLACED_DB CLOCK_TRUNK

ROUTE_COMMON := $(FLOW_COMMON) $(DESIGN_SDC) $(wildcard constraints/*.sdc /opt/signoff/sdc.tcl)

.PHONY: cts clock-tree grt route eco eco-inputs route-clean

cts: $(ROUTE_DIR)/cts.odb
grt: $(ROUTE_DIR)/grt.odb
route: $(ROUTE_DIR)/route.odb
eco: $(ROUTE_DIR)/final.odb

$(ROUTE_DIR):
	mkdir -p $@

# Run one stage script into the routing folder and insist on its database
define run_route_stage
	@rm -f $@
	@echo "layout stage $(1)"
	@start=$$(date +%s); $(or $(2),$(PNR)) flow/$(1).tcl < /dev/null > $(ROUTE_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "layout stage $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(ROUTE_DIR)/$(1).log"; \
	  grep -E '^(step|Error|\[ERROR|clock trunk:|SRAM clock:|global route:|functional eco:|metal eco:|spares:)' $(ROUTE_DIR)/$(1).log; \
	  test $$status -eq 0 -a -s $@
endef

$(ROUTE_DIR)/cts.sum: $(PLACED_DB) FORCE | $(ROUTE_DIR)
	$(call content_sum,$(PLACED_DB) $(call stage_reads,flow/cts.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS) trunk=$(CLOCK_TRUNK))
$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/cts.sum
	$(call run_route_stage,cts)

# Insertion delay and skew over every register and SRAM clock pin, at the slow corner in functional mode
clock-tree: $(ROUTE_DIR)/cts.odb
	@CLOCK_TREE_DB=$< CLOCK_TREE_REPORT=$(ROUTE_DIR)/clock_arrivals.tsv \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR) scripts/clock_tree.tcl < /dev/null > $(ROUTE_DIR)/clock_tree.log 2>&1; status=$$?; \
	  grep '^clock tree:' $(ROUTE_DIR)/clock_tree.log; \
	  test $$status -eq 0 && grep -q '^clock tree: PASS' $(ROUTE_DIR)/clock_tree.log

$(ROUTE_DIR)/grt.sum: $(ROUTE_DIR)/cts.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/grt.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS))
$(ROUTE_DIR)/grt.odb: $(ROUTE_DIR)/grt.sum
	$(call run_route_stage,grt)

$(ROUTE_DIR)/route.sum: $(ROUTE_DIR)/grt.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/drt.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS) $(PNR_ROUTE))
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.sum
	$(call run_route_stage,drt,$(PNR_ROUTE))

# Timing ECO on the routed database, then hold in scan shift; the result is the final layout
SHIFT_SDC ?= constraints/shift.sdc
export SHIFT_SDC
$(ROUTE_DIR)/eco.sum: $(ROUTE_DIR)/route.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/eco.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS) $(PNR_ROUTE))
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/eco.sum
	$(call run_route_stage,eco,$(PNR_ROUTE))

ifeq ($(LAYOUT),fresh)
$(ROUTE_DIR)/final.sum: $(ROUTE_DIR)/eco.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/shift_hold.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS) $(PNR_ROUTE) $(SHIFT_SDC))
$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/final.sum
	$(call run_route_stage,shift_hold,$(PNR_ROUTE))
endif

# Functional ECO: the patch's cells placed and routed on the previous release's database, with spare cells
ifeq ($(LAYOUT),eco)
ECO_START_DB ?=
export ECO_START_DB

# Check the stage's inputs before the synthesis runs
eco-inputs:
	$(call require_inputs,functional eco,ECO_START_DB ECO_PATCH,flow/functional_eco.tcl flow/spares.tcl)

$(ROUTE_DIR)/final.sum: eco-inputs $(SYNTH_NETLIST) FORCE | $(ROUTE_DIR)
	$(call content_sum,$(ECO_START_DB) $(ECO_PATCH) $(SYNTH_NETLIST) $(call stage_reads,flow/functional_eco.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS) $(PNR_ROUTE))
$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/final.sum
	$(check_patch_inputs)
	$(call run_route_stage,functional_eco,$(PNR_ROUTE))
endif

# Metal-only ECO: the previous release's cells stay, and the change is wired to its spare cells
ifeq ($(LAYOUT),metal)
METAL_START_DB ?=
METAL_SPARE_MAP ?= eco/release-1.2/spare_map.txt
export METAL_START_DB METAL_SPARE_MAP

eco-inputs:
	$(call require_inputs,metal eco,METAL_START_DB ECO_PATCH METAL_SPARE_MAP,flow/metal_eco.tcl)

$(ROUTE_DIR)/final.sum: eco-inputs $(SYNTH_NETLIST) FORCE | $(ROUTE_DIR)
	$(call content_sum,$(METAL_START_DB) $(ECO_PATCH) $(METAL_SPARE_MAP) $(SYNTH_NETLIST) $(call stage_reads,flow/metal_eco.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS) $(PNR_ROUTE))
$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/final.sum
	$(check_patch_inputs)
	$(check_map_inputs)
	$(call run_route_stage,metal_eco,$(PNR_ROUTE))
endif

# Fail, naming each input of a stage that is unset or missing: $(call require_inputs,STAGE,VARIABLES,FILES)
define require_inputs
	@missing=0; \
	$(foreach variable,$(2),test -n "$($(variable))" -a -s "$($(variable))" || \
	  { echo "$(1): FAIL, $(variable) ($(or $($(variable)),unset)) is missing"; missing=1; }; ) \
	$(foreach file,$(3),test -s $(file) || { echo "$(1): FAIL, $(file) is missing"; missing=1; }; ) \
	test $$missing -eq 0
endef

route-clean:
	rm -f $(ROUTE_DIR)/*.odb $(ROUTE_DIR)/*.sum $(ROUTE_DIR)/*.def $(ROUTE_DIR)/*.v $(ROUTE_DIR)/*.log \
	  $(ROUTE_DIR)/*.rpt $(ROUTE_DIR)/*.guide $(ROUTE_DIR)/*.tsv
