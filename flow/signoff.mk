# GDS and sign-off

ifndef ROUTE_DIR
$(error flow/route.mk must be included before this file)
endif

SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv, which is then committed
SIGNOFF_OPTIONS ?=
PYTHON_EXE ?= python3

ROUTED_DEF := $(ROUTE_DIR)/route.def
ROUTED_NETLIST := $(ROUTE_DIR)/route.v
GDS := $(ROUTE_DIR)/$(TOP_CELL).gds

KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
GDS_LEFS := $(filter %.lef,$(FLOW_KIT))
GDS_CELLS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS)
GDS_MAP := $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map
KLAYOUT_VERSION = $(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>&1)

.PHONY: gds signoff own-checks routed-timing routed-clock-tree

gds: $(GDS)

# Routed DEF and netlist, read back from the routed database
$(ROUTE_DIR)/def.sum: $(ROUTE_DIR)/final.odb FORCE
	$(call content_sum,$< $(call stage_reads,flow/def.tcl),$(PNR_SETTINGS))
$(ROUTED_DEF) $(ROUTED_NETLIST) &: $(ROUTE_DIR)/def.sum
	@rm -f $(ROUTED_DEF) $(ROUTED_NETLIST)
	@$(PNR) flow/def.tcl < /dev/null > $(ROUTE_DIR)/def.log 2>&1; status=$$?; \
	  grep -E '^(wrote|Error|\[ERROR)' $(ROUTE_DIR)/def.log; \
	  test $$status -eq 0 -a -s $(ROUTED_DEF) -a -s $(ROUTED_NETLIST)

# GDS of the routed DEF with the kit's cell and SRAM layouts
$(ROUTE_DIR)/gds.sum: $(ROUTED_DEF) FORCE
	$(call content_sum,$(ROUTED_DEF) flow/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_MAP),klayout $(KLAYOUT_VERSION))
$(GDS): $(ROUTE_DIR)/gds.sum
	@rm -f $@
	@start=$$(date +%s); \
	  $(PYTHON_EXE) flow/gds.py --def $(ROUTED_DEF) $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --map $(GDS_MAP) --out $@ < /dev/null > $(ROUTE_DIR)/gds.log 2>&1; status=$$?; \
	  grep -E '^(gds|Error|ERROR|Traceback)' $(ROUTE_DIR)/gds.log; \
	  echo "gds: exit $$status after $$(( $$(date +%s) - start )) s, log $(ROUTE_DIR)/gds.log"; \
	  test $$status -eq 0 -a -s $@

# Own checks of the routed design: timing and stage slack on the parasitics of each RC corner, the clock tree, and
# the scan shift and reset simulations of the routed netlist. Each reports its own verdict, and all of them run.
OWN_CHECKS := routed-timing routed-clock-tree scan-shift reset-x
# A speed grade in release 1.2's outline keeps its power grid, which its own checks compare with the previous
# release's routed DEF. A release in an outline of its own derives its grid anew, so that comparison does not apply;
# its routed utilization and its pin order are checked instead.
ifneq ($(filter $(filter-out $(OUTLINE_RELEASES),$(GRADE_RELEASES)),$(RELEASE)),)
OWN_CHECKS += power-grid
endif
ifneq ($(filter $(OUTLINE_RELEASES),$(RELEASE)),)
OWN_CHECKS += utilization pin-order
endif
# The clock gates of releases 2.1 and later, each checked against its load condition and with its enable stuck
ifneq ($(filter 2.1 3.0 4.0,$(RELEASE)),)
OWN_CHECKS += gate-faults
endif
GRID_REFERENCE_DEF ?=
GRID_FAULTS_DIR := $(BUILD)/grid_faults

.PHONY: power-grid grid-faults
ifeq ($(RELEASE_HERE),yes)
power-grid: $(ROUTED_DEF) | $(ROUTED_CHECK_DIR)
	@test -s "$(GRID_REFERENCE_DEF)" || { echo "power grid: FAIL, no reference DEF ($(or $(GRID_REFERENCE_DEF),unset))"; exit 1; }
	$(PYTHON) scripts/compare_grid.py --reference $(GRID_REFERENCE_DEF) --design $(ROUTED_DEF) \
	  --report $(ROUTED_CHECK_DIR)/power_grid.rpt

# The comparison on faulty copies of the reference, each of which it must fail
grid-faults:
	@test -s "$(GRID_REFERENCE_DEF)" || { echo "grid faults: FAIL, no reference DEF ($(or $(GRID_REFERENCE_DEF),unset))"; exit 1; }
	$(PYTHON) tests/break_grid.py --def $(GRID_REFERENCE_DEF) --out $(GRID_FAULTS_DIR)
endif

# Pin order of a layout in an outline of its own, against the order file that its pins were mapped from. The fault
# run swaps two neighbouring pins of one edge in a copy of the routed DEF, which the check must fail.
PIN_ORDER_SWAP ?= s_axis_tlast,s_axis_tready
PIN_ORDER_FAULTS_DIR := $(BUILD)/pin_order_faults

.PHONY: pin-order pin-order-faults
ifeq ($(RELEASE_HERE),yes)
pin-order: $(ROUTED_DEF)
	@test -s "$(PIN_ORDER)" || { echo "pin order: FAIL, no order file (PIN_ORDER $(or $(PIN_ORDER),unset))"; exit 1; }
	$(PYTHON) scripts/pin_order.py --check --order $(PIN_ORDER) --def $(ROUTED_DEF)

pin-order-faults: $(ROUTED_DEF)
	@test -s "$(PIN_ORDER)" || { echo "pin order faults: FAIL, no order file (PIN_ORDER $(or $(PIN_ORDER),unset))"; exit 1; }
	@mkdir -p $(PIN_ORDER_FAULTS_DIR)
	$(PYTHON) scripts/pin_order.py --def $(ROUTED_DEF) --swap '$(PIN_ORDER_SWAP)' --out $(PIN_ORDER_FAULTS_DIR)/swapped.def
	@$(PYTHON) scripts/pin_order.py --check --order $(PIN_ORDER) --def $(ROUTED_DEF); intact=$$?; \
	  swapped=$$($(PYTHON) scripts/pin_order.py --check --order $(PIN_ORDER) --def $(PIN_ORDER_FAULTS_DIR)/swapped.def); \
	  echo "$$swapped"; \
	  echo "pin order faults: $(ROUTED_DEF) $$(test $$intact -eq 0 && echo PASS || echo FAIL)," \
	    "swapped copy $$(echo "$$swapped" | grep -q '^pin order: PASS' && echo PASS || echo FAIL)"; \
	  if [ $$intact -eq 0 ] && echo "$$swapped" | grep -qE '^pin order: FAIL, [a-z]+ edge, pin [0-9]+:'; then \
	    echo "pin order faults: PASS, the check fails on the swapped pair ($(PIN_ORDER_SWAP))"; \
	  else echo "pin order faults: FAIL, the check must pass on $(ROUTED_DEF) and fail on the swapped copy"; exit 1; fi
endif

# Utilization of the routed design, standard cells and SRAMs over the core, and the die's aspect, against the
# specification's bands for a release in an outline of its own
UTILIZATION_BAND := 53.5 54.5
ASPECT_BAND := 1.55 1.65
AREA_LEFS := $(filter %stdcell.lef,$(FLOW_KIT)) $(filter %bist.lef,$(FLOW_KIT))
AREA_FAULTS_DIR := $(BUILD)/area_faults

.PHONY: utilization utilization-faults area-table
ifeq ($(RELEASE_HERE),yes)
utilization: $(ROUTED_DEF) | $(ROUTED_CHECK_DIR)
	$(PYTHON) scripts/area_table.py --def $(ROUTED_DEF) --lef $(AREA_LEFS) --utilization $(UTILIZATION_BAND) \
	  --aspect $(ASPECT_BAND) > $(ROUTED_CHECK_DIR)/area_table.rpt; status=$$?; \
	  grep -E '^(utilization|aspect|area table):' $(ROUTED_CHECK_DIR)/area_table.rpt; exit $$status

# The check on faulty copies of the routed DEF, each of which it must fail
utilization-faults: $(ROUTED_DEF)
	$(PYTHON) tests/break_area.py --def $(ROUTED_DEF) --out $(AREA_FAULTS_DIR)
	@for fault in $(AREA_FAULTS_DIR)/*.def; do \
	  if $(PYTHON) scripts/area_table.py --def $$fault --lef $(AREA_LEFS) --utilization $(UTILIZATION_BAND) \
	    --aspect $(ASPECT_BAND) > $$fault.rpt; then \
	    echo "utilization faults: FAIL, the check passed $$fault"; exit 1; \
	  fi; \
	  echo "utilization faults: $$(basename $$fault) failed the check as it must: $$(grep FAIL $$fault.rpt | tr '\n' ' ')"; \
	done

# Area of the routed design by class
area-table: $(ROUTED_DEF)
	$(PYTHON) scripts/area_table.py --def $(ROUTED_DEF) --lef $(AREA_LEFS)
endif

OWN_CHECKS_RESULT := $(ROUTED_CHECK_DIR)/own_checks.txt

ifeq ($(RELEASE_HERE),yes)
own-checks: | $(ROUTED_CHECK_DIR)
	@rm -f $(OWN_CHECKS_RESULT)
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check GATE_NETLIST=$(ROUTED_NETLIST); then result=PASS; else result=FAIL; fi; \
	  echo "own check $$check: $$result" >> $(OWN_CHECKS_RESULT); \
	done
	@cat $(OWN_CHECKS_RESULT)
	@! grep -q FAIL $(OWN_CHECKS_RESULT)
endif

# Sign-off of a release's routed layout, in both modes at every corner, from the project's root. signoff empties
# its report folder at the start of each run, so the stamps stand beside that folder. The release's build folder,
# its make and its layout (release-views) come from flow/release.mk.
ifndef RELEASE_SOURCE
SIGNOFF_STAMP := build/signoff/$(CONFIG_NAME)
SIGNOFF_BUILD = $(call release_build,$(RELEASE))
SIGNOFF_ROUTE_DIR = $(if $(filter 1.0,$(RELEASE)),$(ROUTE_DIR),$(SIGNOFF_BUILD)/route)
SIGNOFF_LAYOUT = $(SIGNOFF_ROUTE_DIR)/route.def $(SIGNOFF_ROUTE_DIR)/$(TOP_CELL).gds $(SIGNOFF_BUILD)/synth/$(TOP_CELL).v \
  $(SIGNOFF_BUILD)/views/$(TOP_CELL).lef $(SIGNOFF_BUILD)/views/$(TOP_CELL).v
SIGNOFF_INPUTS = $(SIGNOFF_LAYOUT) $(CONFIG_FILES) $(wildcard runs/signoff.csv) $(BENCH_INPUTS) $(MODE_SDCS) \
  $(wildcard constraints/*.sdc /opt/signoff/sdc.tcl)

# The own checks run first, in the release's tree. make signoff fails if one of them fails, after the sign-off
# has run too.
signoff: $(SIGNOFF_STAMP).verdict
	@cat $(SIGNOFF_STAMP).own
	@cat $(SIGNOFF_STAMP).verdict
	@! grep -q FAIL $(SIGNOFF_STAMP).own

$(SIGNOFF_STAMP).sum: release-views $(BENCH_DESIGN) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(sort $(SIGNOFF_INPUTS)),$(shell $(SIGNOFF) --version 2>&1) jobs=$(SIGNOFF_JOBS) route=$(SIGNOFF_ROUTE_DIR))

# Only a verdict line counts, and signoff's exit code decides: PASS, or OPEN with every failure pending
$(SIGNOFF_STAMP).verdict: $(SIGNOFF_STAMP).sum
	@rm -f $@ $(SIGNOFF_STAMP).status $(SIGNOFF_STAMP).own
	@echo "own checks of release $(RELEASE), log $(SIGNOFF_STAMP).own.log"
	@$(call release_make,$(RELEASE)) own-checks < /dev/null > $(SIGNOFF_STAMP).own.log 2>&1; \
	  grep -E '^own check [a-z-]+: (PASS|FAIL)$$' $(SIGNOFF_STAMP).own.log > $(SIGNOFF_STAMP).own; \
	  test $$(wc -l < $(SIGNOFF_STAMP).own) -eq $(words $(OWN_CHECKS)) || \
	    { tail -20 $(SIGNOFF_STAMP).own.log; echo "own checks: FAIL, not every own check gave a verdict" >> $(SIGNOFF_STAMP).own; }
	@echo "signoff of release $(RELEASE) with $(CONFIG), log $(SIGNOFF_STAMP).log"
	@start=$$(date +%s); \
	  { $(SIGNOFF) run $(CONFIG) -D route=$(SIGNOFF_ROUTE_DIR) --out $(SIGNOFF_STAMP) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) \
	    < /dev/null; echo $$? > $(SIGNOFF_STAMP).status; } 2>&1 | tee $(SIGNOFF_STAMP).log; \
	  status=$$(cat $(SIGNOFF_STAMP).status); \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_STAMP).log | tail -1 | cut -d' ' -f1,2); \
	  echo "signoff: exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
	  test "$$status" = 0 -a -s $(SIGNOFF_STAMP)/report.json && \
	    echo "$$verdict" | grep -qxE 'SIGNOFF (PASS|OPEN)' && echo "$$verdict" > $@
else
signoff:
	@echo "signoff: FAIL, sign-off runs from the project's root (make signoff RELEASE=$(RELEASE))"; exit 1
endif

# Time each corner in a session of its own, the slow one on max RC and the fast one on min RC. Setup and hold
# slack below 0 fail the session.
ROUTED_TIMING_INPUTS = $(ROUTE_DIR)/final.odb $(VIEWS_SPEFS) $(call stage_reads,flow/routed_timing.tcl) \
  $(ROUTED_CHECK_COMMON)

$(ROUTED_CHECK_DIR)/timing.sum: $(ROUTE_DIR)/final.odb $(VIEWS_SPEFS) FORCE | $(ROUTED_CHECK_DIR)
	$(call content_sum,$(ROUTED_TIMING_INPUTS),$(PNR_SETTINGS))

# Run the routed timing of one corner and insist on its files: $(call routed_timing,CORNER,RC,FILES,MODE)
define routed_timing
	@rm -f $(3)
	@ROUTED_CORNER=$(1) ROUTED_SPEF=$(VIEWS_DIR)/$(TOP_CELL)_$(2).spef ROUTED_CHECK_DIR=$(ROUTED_CHECK_DIR) \
	  ROUTED_MODE=$(or $(4),func) $(if $(filter shift,$(4)),ROUTED_WINDOW_PORTS='$(TIMED_PORTS)') \
	  $(PNR) flow/routed_timing.tcl < /dev/null > $(ROUTED_CHECK_DIR)/timing_$(if $(4),$(4)_)$(1).log 2>&1; status=$$?; \
	  grep -E '^(routed timing:|rc corners:|Error|\[ERROR)' $(ROUTED_CHECK_DIR)/timing_$(if $(4),$(4)_)$(1).log; \
	  test $$status -eq 0 $(foreach file,$(3),-a -s $(file))
endef

$(ROUTED_ENDPOINTS) $(ROUTED_CONTROL) $(ROUTED_WORST_PATHS) $(ROUTED_CHECK_DIR)/timing_slow.rpt &: \
  $(ROUTED_CHECK_DIR)/timing.sum
	$(call routed_timing,slow,max,$(ROUTED_ENDPOINTS) $(ROUTED_CONTROL) $(ROUTED_WORST_PATHS) $(ROUTED_CHECK_DIR)/timing_slow.rpt)
$(ROUTED_CHECK_DIR)/timing_fast.rpt: $(ROUTED_CHECK_DIR)/timing.sum
	$(call routed_timing,fast,min,$@)

# Scan shift at both corners, with the window of each timed port (TIMED_PORTS)
$(ROUTED_CHECK_DIR)/timing_shift_slow.rpt: $(ROUTED_CHECK_DIR)/timing.sum
	$(call routed_timing,slow,max,$@,shift)
$(ROUTED_CHECK_DIR)/timing_shift_fast.rpt: $(ROUTED_CHECK_DIR)/timing.sum
	$(call routed_timing,fast,min,$@,shift)

routed-timing: $(VIEWS_STAGES) $(addprefix $(ROUTED_CHECK_DIR)/timing_,slow.rpt fast.rpt shift_slow.rpt shift_fast.rpt)
	@grep -E '^(Worst setup slack of each stage|tightest|FAIL|stage report:)|FLAG$$' $(VIEWS_STAGES)
	@tail -1 $(VIEWS_STAGES) | grep -qx 'stage report: PASS'

# Insertion delay and skew at the slow corner on max RC against the specification's limits, and at the fast
# corner on min RC without a limit. Both corners run before the verdict: $(call routed_clock_tree,CORNER,RC)
define routed_clock_tree
{ CLOCK_TREE_DB=$(ROUTE_DIR)/final.odb CLOCK_TREE_CORNER=$(1) CLOCK_TREE_SPEF=$(VIEWS_DIR)/$(TOP_CELL)_$(2).spef \
    CLOCK_TREE_REPORT=$(ROUTED_CHECK_DIR)/clock_arrivals_$(1).tsv \
    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
    $(PNR) scripts/clock_tree.tcl < /dev/null > $(ROUTED_CHECK_DIR)/clock_tree_$(1).log 2>&1; result=$$?; \
    grep '^clock tree:' $(ROUTED_CHECK_DIR)/clock_tree_$(1).log; \
    test $$result -eq 0 && grep -q '^clock tree: PASS' $(ROUTED_CHECK_DIR)/clock_tree_$(1).log; }
endef

routed-clock-tree: $(ROUTE_DIR)/final.odb $(VIEWS_SPEFS) | $(ROUTED_CHECK_DIR)
	@status=0; \
	  $(call routed_clock_tree,slow,max) || status=1; \
	  $(call routed_clock_tree,fast,min) || status=1; \
	  exit $$status
