# Edelweiss-MFD

BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
# Constraints of each mode, and the speed grade's own layout settings. A release copy of another speed grade is
# given its own by flow/release.mk.
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
GRADE_SETTINGS ?=
export FUNC_SDC SHIFT_SDC GRADE_SETTINGS
MODE_SDCS := $(FUNC_SDC) $(SHIFT_SDC)

# Releases, oldest first. The tree holds release 1.0, and each later release is a copy of the tree with the
# patches under eco/ applied (flow/release.mk). Release 2.0 is the 150 MHz speed grade of release 1.2, and
# release 2.1 the same grade with register-level clock gating, release 3.0 release 2.1 in a smaller outline
# with its standard-cell area recovered, and release 4.0 release 3.0 with single-port banks in an outline of its own. RELEASE selects the release that the bench,
# sign-off, views, own checks and pictures act on, release 1.2 by default.
# make runs in a release's copy with RELEASE_SOURCE set to that release.
RELEASES := 1.0 1.1 1.2 2.0 2.1 3.0 4.0
# Releases of the 150 MHz grade, laid out anew: 2.0 and 2.1 in release 1.2's outline, 3.0 and 4.0 in their own
GRADE_RELEASES := 2.0 2.1 3.0 4.0
# Releases in an outline of their own, whose pins are mapped onto it from release 2.1's order
OUTLINE_RELEASES := 3.0 4.0
RELEASE ?= 1.2
ifdef RELEASE_SOURCE
override RELEASE := $(RELEASE_SOURCE)
endif
ifeq ($(filter $(RELEASE),$(RELEASES)),)
$(error RELEASE=$(RELEASE) is none of the releases $(RELEASES))
endif

# Sign-off configuration of each release. Release 1.0's names the tree's own files, so a copy uses it too.
CONFIG_1.0 := signoff/edelweiss_mfd_1_0.toml
CONFIG_1.1 := signoff/edelweiss_mfd_1_1.toml
CONFIG_1.2 := signoff/edelweiss_mfd.toml
CONFIG_2.0 := signoff/edelweiss_mfd_150.toml
CONFIG_2.1 := signoff/edelweiss_mfd_150_lp.toml
CONFIG_3.0 := signoff/edelweiss_mfd_150_compact.toml
CONFIG_4.0 := signoff/edelweiss_mfd_150_sp.toml
TREE_CONFIG := $(if $(filter $(GRADE_RELEASES),$(RELEASE_SOURCE)),$(CONFIG_$(RELEASE_SOURCE)),$(CONFIG_1.0))
# The grade's configuration names its copy's files from the project's root, and the copy's own from its root
TREE_CONFIG_VARS := $(if $(filter $(GRADE_RELEASES),$(RELEASE_SOURCE)),-D tree=. -D design=design.json -D route=build/route)
CONFIG := $(if $(RELEASE_SOURCE),$(TREE_CONFIG),$(CONFIG_$(RELEASE)))
CONFIG_NAME := $(basename $(notdir $(CONFIG)))
CONFIG_FILES = $(CONFIG) signoff/edelweiss_mfd.common.toml $(wildcard signoff/*.limits.toml signoff/pending)

# The goals on a release's layout act on this tree's own build in a copy, and at the root for release 1.0. At the
# root for a later release, flow/release.mk runs them in that release's copy.
RELEASE_HERE := $(if $(or $(RELEASE_SOURCE),$(filter 1.0,$(RELEASE))),yes,no)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files)
endif

# SRAM macro that design.json names, and its views in the kit. The flow's scripts take them from the
# environment, so that a release with another macro changes only its design file.
SRAM_VIEWS := $(shell $(PYTHON) scripts/sram_views.py cell lef gds lib:slow_1p08V_125C lib:fast_1p32V_m55C models)
ifneq ($(.SHELLSTATUS),0)
$(error no views of the SRAM macro that design.json names)
endif
SRAM_CELL := $(word 1,$(SRAM_VIEWS))
SRAM_LEF := $(word 2,$(SRAM_VIEWS))
SRAM_GDS := $(word 3,$(SRAM_VIEWS))
SRAM_SLOW_LIB := $(word 4,$(SRAM_VIEWS))
SRAM_FAST_LIB := $(word 5,$(SRAM_VIEWS))
# The macro's model, then the behavioral core that it instantiates
SRAM_MODELS := $(wordlist 6,7,$(SRAM_VIEWS))
export SRAM_CELL SRAM_LEF SRAM_GDS SRAM_SLOW_LIB SRAM_FAST_LIB SRAM_MODELS

.PHONY: synth equivalence early bench ci check-constraints constraint-faults check-cases FORCE
.DELETE_ON_ERROR:

# Rewrite a stage's content sum only when its inputs' content or settings change: $(call content_sum,FILES,SETTINGS)
# The stage then reruns on new content, never on a newer date.
define content_sum
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Tcl scripts of a stage and every file that they source, the speed grade's settings and the files that those
# source among them: $(call stage_reads,SCRIPTS)
# The list is found anew on each run, so a file that a script sources later is covered as well. A source line
# that can't be followed leaves a name that no file has, and the stage's content sum then fails.
stage_reads = $(shell $(PYTHON) scripts/stage_reads.py --env GRADE_SETTINGS=$(GRADE_SETTINGS) $(1) || echo stage-reads-failed)

include tools/tools.mk
include tools/gatesim.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/route.mk
-include flow/views.mk
-include flow/extract.mk
-include flow/signoff.mk
-include flow/metal_eco.mk
ifeq ($(RELEASE_HERE),yes)
-include flow/spare_faults.mk
endif
-include formal/formal.mk
-include flow/docs.mk
-include flow/pictures.mk
-include flow/release.mk
-include flow/gaps.mk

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

# Constraints of every mode read clean on the placed design, and each port of TIMED_PORTS reaches a timed endpoint
# in some mode. scan_en changes between shift and capture in every scan pattern, so a mode must time it.
TIMED_PORTS := scan_en
check-constraints: $(CHECKED_DESIGN)
	@$(call check_modes,$(CHECKED_DESIGN),$(MODE_SDCS),$(BUILD)/constraints,check-constraints)

# $(call check_modes,DESIGN,SDCS,FOLDER,LABEL): each mode's check, then the timed ports over all modes
define check_modes
	mkdir -p $(3); \
	for sdc in $(2); do \
	  log=$(3)/$$(basename $$sdc .sdc).log; \
	  CHECK_TIMED_PORTS='$(TIMED_PORTS)' $(call check_constraints,$(1),$$sdc) > $$log 2>&1; status=$$?; \
	  grep '^check_constraints:' $$log; \
	  test $$status -eq 0 || { echo "$(4): FAIL on $$sdc, log $$log"; exit 1; }; \
	done; \
	for port in $(TIMED_PORTS); do \
	  for sdc in $(2); do \
	    log=$(3)/$$(basename $$sdc .sdc).log; \
	    grep -qE "^check_constraints: timed port $$port: [0-9]+ endpoints$$" $$log || \
	      { echo "$(4): FAIL, no count of $$port's timed endpoints in $$log"; exit 1; }; \
	  done; \
	  if ! cat $(foreach sdc,$(2),$(3)/$(basename $(notdir $(sdc))).log) | \
	      grep -qE "^check_constraints: timed port $$port: [1-9][0-9]* endpoints$$"; then \
	    echo "$(4): FAIL, $$port reaches no timed endpoint in any mode"; exit 1; \
	  fi; \
	done; \
	echo "$(4): PASS, $(TIMED_PORTS) timed in some mode"
endef

# The same check on a copy of the constraints whose shift mode holds scan_en at 1 must fail
CONSTRAINT_FAULTS_DIR := $(BUILD)/constraints/faults
constraint-faults: $(CHECKED_DESIGN)
	@rm -rf $(CONSTRAINT_FAULTS_DIR) && mkdir -p $(CONSTRAINT_FAULTS_DIR)
	@cp -r constraints $(CONSTRAINT_FAULTS_DIR)/
	@sed -i '0,/^source /s//set_case_analysis 1 [get_ports scan_en]\n&/' $(CONSTRAINT_FAULTS_DIR)/$(SHIFT_SDC)
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(CONSTRAINT_FAULTS_DIR)/$(SHIFT_SDC) || \
	  { echo "constraint-faults: FAIL, the faulty copy of $(SHIFT_SDC) was not made"; exit 1; }
	@( $(call check_modes,$(CHECKED_DESIGN),$(addprefix $(CONSTRAINT_FAULTS_DIR)/,$(MODE_SDCS)),$(CONSTRAINT_FAULTS_DIR)/logs,check-constraints) ) \
	  > $(CONSTRAINT_FAULTS_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^check-constraints:|timed port' $(CONSTRAINT_FAULTS_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^check-constraints: FAIL, scan_en reaches no timed endpoint in any mode$$' \
	      $(CONSTRAINT_FAULTS_DIR)/check.log; then echo "constraint-faults: PASS, scan_en held in every mode: seen"; \
	  else echo "constraint-faults: FAIL, scan_en held in every mode: not seen (exit $$status)"; exit 1; fi

# Early sign-off of the constraints and taps of this tree's placed design
EARLY_DIR := $(BUILD)/early
early: $(EARLY_DIR)/pass

$(EARLY_DIR)/inputs.sum: $(CHECKED_DESIGN) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(CHECKED_DESIGN) $(TREE_CONFIG) signoff/edelweiss_mfd.common.toml $(wildcard signoff/*.limits.toml) design.json $(wildcard constraints/*.sdc) $(MODE_SDCS) /opt/signoff/sdc.tcl,$(shell $(SIGNOFF) --version 2>&1) $(TREE_CONFIG_VARS))

$(EARLY_DIR)/pass: $(EARLY_DIR)/inputs.sum
	@rm -f $@
	$(SIGNOFF) run $(TREE_CONFIG) $(TREE_CONFIG_VARS) --early $(CHECKED_DESIGN) --out $(EARLY_DIR)/signoff -j 4
	@touch $@

# Testbench, coverage and mutants on the RTL of the selected release. A later release's bench runs from the root
# on its copy's sources, as its generated design file names them.
BENCH_DIR := $(BUILD)/bench/$(CONFIG_NAME)
BENCH_SOURCE := $(if $(filter yes,$(RELEASE_HERE)),,build/release/$(RELEASE)/src/)
BENCH_DESIGN := $(if $(BENCH_SOURCE),build/release/$(RELEASE)/design.json,design.json)
BENCH_INPUTS = $(BENCH_DESIGN) $(CONFIG_FILES) $(addprefix $(BENCH_SOURCE),$(RTL_FILES)) \
  $(sort $(shell find $(addprefix $(BENCH_SOURCE),tb tests/cases model) -type f 2>/dev/null))
# BENCH_CHECKS=lock,design,bench runs the bench alone, as CI does for a release whose sources are frozen.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench: $(BENCH_DIR)/pass

$(BENCH_DIR)/inputs.sum: $(BENCH_DESIGN) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(BENCH_INPUTS),$(shell $(SIGNOFF) --version 2>&1) $(BENCH_CHECKS))

$(BENCH_DIR)/pass: $(BENCH_DIR)/inputs.sum
	@rm -f $@
	$(SIGNOFF) run $(CONFIG) --only $(BENCH_CHECKS) --out $(BENCH_DIR)/signoff -j 8
	@touch $@

# Mutants of the score-clamped flag, each of which a bench run must catch. They need release 1.1's RTL or later.
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
FLAG_MUTANTS_DIR ?= $(BUILD)/flag_mutants
FLAG_MUTANTS_OPTIONS ?=

.PHONY: flag-mutants
flag-mutants:
	$(PYTHON) scripts/flag_mutants.py --simulator "$(call rtl_sim,$(BENCH_TOP))" --models $(GATESIM_MODELS) \
	  --out $(FLAG_MUTANTS_DIR) $(FLAG_MUTANTS_OPTIONS)

# Mutants of the error word's cause bit, each of which a bench run must catch. They need release 1.2's RTL.
CAUSE_MUTANTS_DIR ?= $(BUILD)/cause_mutants
CAUSE_MUTANTS_OPTIONS ?=

.PHONY: cause-mutants
cause-mutants:
	$(PYTHON) scripts/cause_mutants.py --simulator "$(call rtl_sim,$(BENCH_TOP))" --models $(GATESIM_MODELS) \
	  --out $(CAUSE_MUTANTS_DIR) $(CAUSE_MUTANTS_OPTIONS)

# Mutants of the bank's read capture, each of which a unit bench or a bench run must catch. They need release 2.0's
# RTL or later, and the bank's macro decides between the two-port and one-port sets. The bench runs only on a
# mutant that the unit benches miss.
CAPTURE_MUTANTS_DIR ?= $(BUILD)/capture_mutants
CAPTURE_MUTANTS_OPTIONS ?= --unit-first --jobs 4

.PHONY: capture-mutants
capture-mutants:
	$(PYTHON) scripts/capture_mutants.py --simulator "$(call rtl_sim,$(BENCH_TOP))" --models $(GATESIM_MODELS) \
	  --out $(CAPTURE_MUTANTS_DIR) $(CAPTURE_MUTANTS_OPTIONS)

# Mutants of the covariance schedule in the lanes and the sequencer, each of which a unit bench or a bench run must
# catch. They need release 4.0's RTL and unit benches.
SCHEDULE_MUTANTS_DIR ?= $(BUILD)/schedule_mutants
SCHEDULE_MUTANTS_OPTIONS ?= --unit-first --jobs 4

.PHONY: schedule-mutants
schedule-mutants:
	$(PYTHON) scripts/capture_mutants.py --set schedule --simulator "$(call rtl_sim,$(BENCH_TOP))" \
	  --models $(GATESIM_MODELS) --out $(SCHEDULE_MUTANTS_DIR) $(SCHEDULE_MUTANTS_OPTIONS)

# Every clock gate's enable against its group's load condition in a bench run, and the same check on one gate at a
# time with its enable stuck at 0 and at 1, each of which it must catch. They need release 2.1's RTL and unit
# benches. make signoff plants faults in every gate, CI in a sample of each kind.
GATES_DIR ?= $(BUILD)/gates
GATE_JOBS ?= 8
GATE_FAULTS_OPTIONS ?= --all

.PHONY: gate-check gate-faults gate-sample
gate-check:
	bash tests/unit/run_gates.sh $(GATES_DIR) all $(GATE_JOBS)

gate-faults:
	$(PYTHON) scripts/gate_faults.py --build $(GATES_DIR) --jobs $(GATE_JOBS) $(GATE_FAULTS_OPTIONS)

gate-sample:
	$(PYTHON) scripts/gate_faults.py --build $(GATES_DIR) --jobs $(GATE_JOBS) --sample 2

# Generated cases equal a fresh run of their generator. It runs on a copy of the model and of the generator
# alone, so that a case file it no longer writes is found too.
CASES_CHECK_DIR := $(BUILD)/cases_check
check-cases:
	@rm -rf $(CASES_CHECK_DIR)
	@mkdir -p $(CASES_CHECK_DIR)/tests/cases
	@cp -r model $(CASES_CHECK_DIR)/model
	@cp tests/cases/gen_cases.py $(CASES_CHECK_DIR)/tests/cases/
	@echo "check-cases: running the generator in $(CASES_CHECK_DIR)"
	@$(PYTHON) $(CASES_CHECK_DIR)/tests/cases/gen_cases.py > $(CASES_CHECK_DIR)/gen_cases.log 2>&1 || \
	  { tail -5 $(CASES_CHECK_DIR)/gen_cases.log; echo "check-cases: FAIL, the generator stopped, log $(CASES_CHECK_DIR)/gen_cases.log"; exit 1; }
	@diff -r --brief --exclude=__pycache__ tests/cases $(CASES_CHECK_DIR)/tests/cases || \
	  { echo "check-cases: FAIL, tests/cases differs from a fresh run of tests/cases/gen_cases.py"; exit 1; }
	@echo "check-cases: PASS, $$(ls tests/cases | wc -l) files equal a fresh run"

# Continuous integration chain: the bench of the selected release, and the flow through placement of this tree
.PHONY: ci-flow
ci: bench ci-flow
	@echo "ci: PASS"

ci-flow: synth $(CI_LAYOUT) check-constraints constraint-faults equivalence early ci-gatesim
	@echo "ci-flow: PASS"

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
