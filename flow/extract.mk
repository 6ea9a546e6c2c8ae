# Parasitics of each RC corner and the per-stage slack report

ifndef VIEWS_SPEFS
$(error flow/views.mk must be included before this file)
endif

# Extraction of the routed DEF by OpenROAD's extractor, which sign-off uses, written once for each RC corner
EXTRACT_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
EXTRACT_INPUTS = $(ROUTE_DIR)/route.def $(call stage_reads,flow/extract.tcl) $(FLOW_KIT) $(EXTRACT_RULES)

$(VIEWS_DIR)/extract.sum: $(ROUTE_DIR)/route.def FORCE | $(VIEWS_DIR)
	$(call content_sum,$(EXTRACT_INPUTS),$(shell $(OPENROAD) -version 2>/dev/null | tail -1))
$(VIEWS_SPEFS) &: $(VIEWS_DIR)/extract.sum
	@rm -f $(VIEWS_SPEFS)
	@start=$$(date +%s); $(OPENROAD) -exit -no_splash flow/extract.tcl < /dev/null > $(VIEWS_DIR)/extract.log 2>&1; status=$$?; \
	  echo "extraction: exit $$status after $$(( $$(date +%s) - start )) s, log $(VIEWS_DIR)/extract.log"; \
	  grep -E '^(step|extract:|Error|\[ERROR)' $(VIEWS_DIR)/extract.log; \
	  test $$status -eq 0 $(foreach file,$(VIEWS_SPEFS),-a -s $(file))

# Tables of the routed checks, which the stage report and the own checks in flow/signoff.mk share
ROUTED_CHECK_DIR ?= $(VIEWS_DIR)/checks
ROUTED_ENDPOINTS := $(ROUTED_CHECK_DIR)/endpoints.tsv
ROUTED_CONTROL := $(ROUTED_CHECK_DIR)/control_routed.tsv
ROUTED_WORST_PATHS := $(ROUTED_CHECK_DIR)/worst_paths.tsv
PLACED_CONTROL := $(ROUTED_CHECK_DIR)/control_placed.tsv
# The routed checks read the cell views that sign-off reads (flow/rc_corners.tcl)
SIGNOFF_CELL_VIEWS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_,slow_1p08V_125C.lib \
  fast_1p32V_m40C.lib)
ROUTED_CHECK_COMMON := $(FLOW_KIT) $(SIGNOFF_CELL_VIEWS) \
  $(wildcard constraints/*.sdc /opt/signoff/sdc.tcl) $(MODE_SDCS)

$(ROUTED_CHECK_DIR):
	mkdir -p $@

# Control registers of the placed design, on estimated wires
$(ROUTED_CHECK_DIR)/placed_control.sum: $(PLACED_DB) FORCE | $(ROUTED_CHECK_DIR)
	$(call content_sum,$(PLACED_DB) $(call stage_reads,flow/placed_control.tcl) $(ROUTED_CHECK_COMMON),$(PNR_SETTINGS))
$(PLACED_CONTROL): $(ROUTED_CHECK_DIR)/placed_control.sum
	@rm -f $@
	@CONTROL_TABLE=$@ $(PNR) flow/placed_control.tcl < /dev/null > $(ROUTED_CHECK_DIR)/placed_control.log 2>&1; \
	  status=$$?; grep -E '^(step|control nets:|Error|\[ERROR)' $(ROUTED_CHECK_DIR)/placed_control.log; \
	  test $$status -eq 0 -a -s $@

# Stage report of the routed design at the slow corner on max RC, with the control registers. It is written
# whenever it is complete, with its verdict on the last line, which routed-timing judges.
$(VIEWS_STAGES): $(ROUTED_ENDPOINTS) $(ROUTED_CONTROL) $(ROUTED_WORST_PATHS) $(PLACED_CONTROL) scripts/stage_slack.py
	@rm -f $@
	@$(PYTHON) scripts/stage_slack.py $(ROUTED_ENDPOINTS) --title "routed design, slow corner, max RC" \
	  --control $(PLACED_CONTROL) $(ROUTED_CONTROL) $(ROUTED_WORST_PATHS) > $@.new; \
	  tail -1 $@.new | grep -qE '^stage report: (PASS|FAIL)' || { cat $@.new; echo "stage report: incomplete"; exit 1; }
	@mv -f $@.new $@
	@echo "stage report: $@"
