# Edelweiss-MFD

BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/edelweiss_mfd.toml
MODE_SDCS := constraints/func.sdc constraints/shift.sdc

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files)
endif

.PHONY: synth equivalence early bench ci check-constraints FORCE
.DELETE_ON_ERROR:

# Rewrite a stage's content sum only when its inputs' content or settings change: $(call content_sum,FILES,SETTINGS)
# The stage then reruns on new content, never on a newer date.
define content_sum
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@D) changed"; fi
endef

include tools/tools.mk
include tools/gatesim.mk
-include flow/flow.mk
-include flow/base.mk
-include flow/eco.mk
-include flow/route.mk
-include flow/views.mk
-include flow/extract.mk
-include flow/signoff.mk
-include formal/formal.mk
-include flow/docs.mk
-include flow/pictures.mk

# The layout starts from the synthesized netlist; its last netlist and placed DEF feed the checks
ifdef PNR_DIR
$(PNR_DIR)/floorplan.sum: $(SYNTH_NETLIST)
$(PNR_DIR)/place.def $(PNR_DIR)/place.v: $(PNR_DIR)/place.odb
	@test -s $@
EQUIVALENCE_NETLIST := $(PNR_DIR)/place.v
CHECKED_NETLIST := $(PNR_DIR)/place.v
CHECKED_DESIGN := $(PNR_DIR)/place.def
CI_LAYOUT := place check-floorplan
else
CHECKED_DESIGN := $(SYNTH_NETLIST)
CHECKED_NETLIST := $(SYNTH_NETLIST)
endif

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIVALENCE_PASS)

# Constraints of every mode read clean on the placed design
check-constraints: $(CHECKED_DESIGN)
	@mkdir -p $(BUILD)/constraints
	@for sdc in $(MODE_SDCS); do \
	  log=$(BUILD)/constraints/$$(basename $$sdc .sdc).log; \
	  $(call check_constraints,$(CHECKED_DESIGN),$$sdc) > $$log 2>&1; status=$$?; \
	  grep '^check_constraints:' $$log; \
	  test $$status -eq 0 || { echo "check-constraints: FAIL on $$sdc, log $$log"; exit 1; }; \
	done

# Early sign-off of the constraints and taps
EARLY_DIR := $(BUILD)/early
early: $(EARLY_DIR)/pass

$(EARLY_DIR)/inputs.sum: $(CHECKED_DESIGN) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(CHECKED_DESIGN) $(CONFIG) signoff/edelweiss_mfd.limits.toml design.json $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl,$(shell $(SIGNOFF) --version 2>&1))

$(EARLY_DIR)/pass: $(EARLY_DIR)/inputs.sum
	@rm -f $@
	$(SIGNOFF) run $(CONFIG) --early $(CHECKED_DESIGN) --out $(EARLY_DIR)/signoff -j 4
	@touch $@

# Testbench, coverage and mutants on the RTL
BENCH_DIR := $(BUILD)/bench
BENCH_INPUTS = design.json $(CONFIG) signoff/edelweiss_mfd.limits.toml $(wildcard signoff/pending) $(RTL_FILES) \
  $(sort $(shell find tb tests/cases model -type f 2>/dev/null))
bench: $(BENCH_DIR)/pass

$(BENCH_DIR)/inputs.sum: FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(BENCH_INPUTS),$(shell $(SIGNOFF) --version 2>&1))

$(BENCH_DIR)/pass: $(BENCH_DIR)/inputs.sum
	@rm -f $@
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BENCH_DIR)/signoff -j 8
	@touch $@

# Mutants of the score-clamped flag, each of which a bench run must catch
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
FLAG_MUTANTS_DIR ?= $(BUILD)/flag_mutants
FLAG_MUTANTS_OPTIONS ?=

.PHONY: flag-mutants
flag-mutants:
	$(PYTHON) tests/flag_mutants.py --simulator "$(call rtl_sim,$(BENCH_TOP))" --models $(GATESIM_MODELS) \
	  --out $(FLAG_MUTANTS_DIR) $(FLAG_MUTANTS_OPTIONS)

# Continuous integration chain
ci: bench synth $(CI_LAYOUT) check-constraints equivalence early ci-gatesim
	@echo "ci: PASS"

# Scan shift and reset simulations of the placed netlist, and their runs on faulty copies
.PHONY: ci-gatesim
ci-gatesim: $(CHECKED_NETLIST)
	$(MAKE) --no-print-directory gatesim-faults reset-x GATE_NETLIST=$(CHECKED_NETLIST)

# Proof of the lane's saturating add
.PHONY: formal
formal:
	@mkdir -p $(BUILD)/formal
	cd formal && sby -j 2 -f cov_sat_add.sby --prefix $(abspath $(BUILD))/formal/cov_sat_add

# The README's picture, reduced from the routed layout's
.PHONY: layout-picture
layout-picture: $(ROUTE_DIR)/route.png
	convert $< -resize 640x -colors 64 PNG8:doc/layout.png

$(ROUTE_DIR)/route.png: $(ROUTED_DEF) flow/route_picture.tcl
	mkdir -p $(ROUTE_DIR)/xdg && chmod 700 $(ROUTE_DIR)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(ROUTE_DIR))/xdg \
	  $(OPENROAD) -exit -no_splash flow/route_picture.tcl < /dev/null > $(ROUTE_DIR)/route_picture.log 2>&1
	test -s $@
