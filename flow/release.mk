# Release copies and layouts

ifndef ROUTED_DEF
$(error flow/signoff.mk must be included before this file)
endif

# A release's copy is built by its own make, so only the root holds these rules
ifndef RELEASE_SOURCE

RELEASE_DIR := build/release
RELEASE_COPIES := $(filter-out 1.0,$(RELEASES))
RELEASE_PREVIOUS_1.1 := 1.0
RELEASE_PREVIOUS_1.2 := 1.1
RELEASE_PREVIOUS_2.0 := 1.2
RELEASE_PREVIOUS_2.1 := 2.0
RELEASE_PREVIOUS_3.0 := 2.1
RELEASE_PREVIOUS_4.0 := 3.0

# Patches of each release, applied in name order on those of the releases before it
RELEASE_PATCHES_1.1 := $(sort $(wildcard eco/release-1.1/*.patch))
RELEASE_PATCHES_1.2 := $(RELEASE_PATCHES_1.1) $(sort $(wildcard eco/release-1.2/*.patch))
RELEASE_PATCHES_2.0 := $(RELEASE_PATCHES_1.2) $(sort $(wildcard eco/release-2.0/*.patch))
RELEASE_PATCHES_2.1 := $(RELEASE_PATCHES_2.0) $(sort $(wildcard eco/release-2.1/*.patch))
RELEASE_PATCHES_3.0 := $(RELEASE_PATCHES_2.1) $(sort $(wildcard eco/release-3.0/*.patch))
RELEASE_PATCHES_4.0 := $(RELEASE_PATCHES_3.0) $(sort $(wildcard eco/release-4.0/*.patch))

# ECO patch of each release's layout, derived from its RTL and the previous release's layout
RELEASE_ECO_PATCH_1.1 := eco/release-1.1/clamp_flag.eco
RELEASE_ECO_PATCH_1.2 := eco/release-1.2/cause_bit.eco
RELEASE_SPARE_MAP_1.2 := eco/release-1.2/spare_map.txt

# Settings of each copy's make. Release 1.1 is a functional ECO on release 1.0's routed database, and release 1.2
# a metal-only ECO on release 1.1's. Each keeps release 1.0's placement, which its own checks compare with.
RELEASE_SETTINGS_1.1 = LAYOUT=eco ECO_START_DB=$(CURDIR)/$(ROUTE_DIR)/final.odb PLACED_DB=$(CURDIR)/$(PNR_DIR)/place.odb \
  ECO_PATCH=$(RELEASE_ECO_PATCH_1.1) ECO_TITLE="score-clamped flag in bit 29 of the result word" \
  ECO_START_NETLIST=$(CURDIR)/$(ROUTED_NETLIST) ECO_START_RTL="$(addprefix $(CURDIR)/,$(RTL_FILES))"
RELEASE_SETTINGS_1.2 = LAYOUT=metal METAL_START_DB=$(CURDIR)/$(RELEASE_DIR)/1.1/build/route/final.odb \
  PLACED_DB=$(CURDIR)/$(PNR_DIR)/place.odb METAL_SPARE_MAP=$(RELEASE_SPARE_MAP_1.2) \
  ECO_PATCH=$(RELEASE_ECO_PATCH_1.2) ECO_TITLE="error cause in bit 30 of the error word" ECO_OPTIONS="--metal --prefix cause --avoid build/eco/critical_nets.txt" \
  ECO_START_NETLIST=$(CURDIR)/$(RELEASE_DIR)/1.1/build/route/route.v \
  ECO_START_RTL="$(addprefix $(CURDIR)/$(RELEASE_DIR)/1.1/src/,$(RTL_FILES))"

# Release 2.0 is the 150 MHz grade of release 1.2, laid out anew in the same outline with the grade's
# constraints and settings
RELEASE_SETTINGS_2.0 = LAYOUT=fresh FUNC_SDC=constraints/grade_150/func.sdc GRADE_SETTINGS=flow/grade_150.tcl \
  GRID_REFERENCE_DEF=$(CURDIR)/$(RELEASE_DIR)/1.2/build/route/route.def \
  PIN_REFERENCE_DEF=$(CURDIR)/$(RELEASE_DIR)/1.2/build/route/route.def

# Release 2.1 is release 2.0 with register-level clock gates, laid out anew with release 2.0's grid and pins.
# Release 2.0's pins are release 1.2's, taken from its DEF, so the flow takes them from there too and needs no
# release 2.0 layout before its placement. Sign-off's frozen check holds them to release 2.0's DEF.
RELEASE_SETTINGS_2.1 = LAYOUT=fresh FUNC_SDC=constraints/grade_150/func.sdc GRADE_SETTINGS=flow/grade_150_lp.tcl \
  GRID_REFERENCE_DEF=$(CURDIR)/$(RELEASE_DIR)/2.0/build/route/route.def \
  PIN_REFERENCE_DEF=$(CURDIR)/$(RELEASE_DIR)/1.2/build/route/route.def PICTURE_CLOCK_GATES=1 \
  OUTLINE_FROM=2.0

# Release 3.0 is release 2.1 with its standard-cell area recovered, laid out anew in a smaller outline of its own.
# Its pins keep release 2.1's edges, order and layers, read from a committed list and mapped onto the new outline,
# so its flow needs no earlier release's layout. Sign-off's frozen check holds its ports and pin order to release
# 2.1's DEF.
RELEASE_SETTINGS_3.0 = LAYOUT=fresh FUNC_SDC=constraints/grade_150/func.sdc GRADE_SETTINGS=flow/grade_150_compact.tcl \
  PIN_ORDER=eco/release-3.0/pin_order.txt PICTURE_CLOCK_GATES=1

# Release 4.0 is release 3.0 with a single-port SRAM in each lane's bank, laid out anew in an outline of its own.
# Its stream, clock, reset and scan pins keep release 3.0's edges and order, and the BIST pins that remain keep
# theirs, read from a committed list. Its ports differ from release 3.0's, so no earlier layout is compared.
RELEASE_SETTINGS_4.0 = LAYOUT=fresh FUNC_SDC=constraints/grade_150/func.sdc GRADE_SETTINGS=flow/grade_150_sp.tcl \
  PIN_ORDER=eco/release-4.0/pin_order.txt PICTURE_CLOCK_GATES=1

# Mutant runs of each release's own change, made in its copy
RELEASE_MUTANTS_1.1 := flag-mutants
RELEASE_MUTANTS_1.2 := cause-mutants
RELEASE_MUTANTS_2.0 := capture-mutants
RELEASE_MUTANTS_4.0 := capture-mutants schedule-mutants

# Build folder of a release: $(call release_build,RELEASE)
release_build = $(if $(filter 1.0,$(1)),build,$(RELEASE_DIR)/$(1)/build)

# make in a release's tree: $(call release_make,RELEASE) GOALS
# A copy's make sees only the search path, the kit, the flow platform, the Python with KLayout, an empty home
# folder and its release's settings. Its own thread defaults then hold, and no variable or flag of this make
# reaches it. It runs under the release's lock, so that a second make of the copy waits, and a new copy is not
# put in place under it.
release_make = $(if $(filter 1.0,$(1)),$(MAKE) --no-print-directory RELEASE=1.0,flock $(CURDIR)/$(RELEASE_DIR)/$(1)/lock \
  env -i PATH="$$PATH" LANG="$$LANG" TMPDIR=/tmp HOME=$(CURDIR)/$(RELEASE_DIR)/$(1)/home PDK_ROOT="$(PDK_ROOT)" \
  FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" make -C $(RELEASE_DIR)/$(1)/src --no-print-directory \
  RELEASE_SOURCE=$(1) $(RELEASE_SETTINGS_$(1)))

.PHONY: release-sources release-layouts $(addprefix release-,$(RELEASES)) release-views release-make \
  release-mutants $(addprefix release-mutants-,$(RELEASE_COPIES)) eco-patch check-eco-patch

# Every file of the tree but its build folder, history and Python caches
RELEASE_TREE_FILES := $(shell find . \( -path ./build -o -path ./.git -o -path ./obj_dir -o -name __pycache__ \) \
  -prune -o -type f ! -name '*.pyc' -print | sed 's|^\./||' | LC_ALL=C sort)

RELEASE_SOURCE_SUMS := $(foreach release,$(RELEASE_COPIES),$(RELEASE_DIR)/$(release)/src.sum)
RELEASE_MAKEFILES := $(foreach release,$(RELEASE_COPIES),$(RELEASE_DIR)/$(release)/src/Makefile)
RELEASE_DESIGNS := $(foreach release,$(RELEASE_COPIES),$(RELEASE_DIR)/$(release)/design.json)

release-sources: $(RELEASE_DESIGNS)

$(RELEASE_SOURCE_SUMS): $(RELEASE_DIR)/%/src.sum: FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(RELEASE_TREE_FILES),patches $(RELEASE_PATCHES_$*))

# Copy the tree and apply the patches beside the copy, then put the result in its place. The copy's build link
# leads to a folder of the release's own, which outlives every copy. A hunk must apply exactly where it was made,
# since patch would otherwise take it at an offset or with fuzz on a tree that has changed.
$(RELEASE_MAKEFILES): $(RELEASE_DIR)/%/src/Makefile: $(RELEASE_DIR)/%/src.sum
	@rm -rf $(@D).new $(RELEASE_DIR)/$*/patch.log
	@mkdir -p $(@D).new $(RELEASE_DIR)/$*/build $(RELEASE_DIR)/$*/home
	@echo "release $*: copying $(words $(RELEASE_TREE_FILES)) files of the tree to $(@D)"
	@tar -cf - $(RELEASE_TREE_FILES) | tar -xf - -C $(@D).new
	@for patch in $(RELEASE_PATCHES_$*); do \
	  echo "release $*: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(@D).new < $$patch > $(@D).out 2>&1; \
	  status=$$?; cat $(@D).out >> $(RELEASE_DIR)/$*/patch.log; \
	  if [ $$status -ne 0 ] || grep -qE 'offset|fuzz' $(@D).out; then \
	    grep -vE '^patching file' $(@D).out; echo "release $*: FAIL, $$patch does not apply exactly"; exit 1; \
	  fi; \
	done
	@rm -f $(@D).out
	@ln -s ../build $(@D).new/build
	@flock $(RELEASE_DIR)/$*/lock sh -c 'rm -rf $(@D) && mv $(@D).new $(@D)'
	@touch $@

# The bench of a copy runs from the root, so its design file names the copy's files from there
$(RELEASE_DESIGNS): $(RELEASE_DIR)/%/design.json: $(RELEASE_DIR)/%/src/Makefile scripts/release_design.py
	@$(PYTHON) scripts/release_design.py $(RELEASE_DIR)/$*/src --out $@

# Compare a release's routed DEF and GDS with its recorded hashes, from its tree: $(call check_layout,RELEASE,TREE)
define check_layout
	@hashes=eco/release-$(1)/layout.sha256; log=$(CURDIR)/$(RELEASE_DIR)/$(1)/hashes.log; \
	  mkdir -p $(RELEASE_DIR)/$(1); \
	  if [ ! -f $$hashes ]; then echo "release $(1): layout not compared, $$hashes is not recorded yet"; exit 0; fi; \
	  (cd $(2) && grep -v '^#' $(CURDIR)/$$hashes | sha256sum --check --strict) > $$log 2>&1; status=$$?; \
	  sed 's/^/release $(1): /' $$log; \
	  test $$status -eq 0 || { echo "release $(1): FAIL, the layout differs from $$hashes"; exit 1; }
endef

# Make a later release's layout in its copy and check it: $(call make_layout,RELEASE)
RELEASE_LAYOUT := build/synth/$(TOP_CELL).v build/route/final.odb build/route/route.def build/route/route.v \
  build/route/$(TOP_CELL).gds
define make_layout
	@echo "release $(1): make of the layout in $(RELEASE_DIR)/$(1)/src"
	@start=$$(date +%s); $(call release_make,$(1)) $(RELEASE_LAYOUT) < /dev/null; status=$$?; \
	  echo "release $(1): make exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	$(call check_layout,$(1),$(RELEASE_DIR)/$(1)/src)
endef

# Layouts: release 1.0 is the tree's own, and each later one of the 140 MHz grade starts from the one before.
# Releases 2.0, 2.1 and 3.0 start from their own placement.
release-layouts: release-1.2 release-2.0 release-2.1 release-3.0 release-4.0

release-1.0: $(ROUTED_DEF) $(ROUTED_NETLIST) $(GDS) $(PLACED_DB)
	$(call check_layout,1.0,.)

release-1.1: release-1.0 $(RELEASE_DIR)/1.1/design.json
	$(call make_layout,1.1)

release-1.2: release-1.1 $(RELEASE_DIR)/1.2/design.json
	$(call make_layout,1.2)

# The grade takes its pins from release 1.2's layout
release-2.0: release-1.2 $(RELEASE_DIR)/2.0/design.json
	$(call make_layout,2.0)

# Release 2.1's grid is compared with release 2.0's layout
release-2.1: release-2.0 $(RELEASE_DIR)/2.1/design.json
	$(call make_layout,2.1)

# Release 3.0 needs no earlier layout; its sign-off compares its ports and pin order with release 2.1's
release-3.0: $(RELEASE_DIR)/3.0/design.json
	$(call make_layout,3.0)

# Release 4.0 needs no earlier layout, and its sign-off compares none
release-4.0: $(RELEASE_DIR)/4.0/design.json
	$(call make_layout,4.0)

# The selected release's layout with the netlist and abstract that sign-off reads
ifeq ($(RELEASE),1.0)
release-views: release-1.0 $(VIEWS_LAYOUT)
else
release-views: release-$(RELEASE)
	@$(call release_make,$(RELEASE)) $(VIEWS_LAYOUT) < /dev/null
endif

# A grade release's sign-off compares its outline, ports and pins with the previous release's layout, but for
# release 4.0, whose ports differ
ifneq ($(filter $(filter-out 4.0,$(GRADE_RELEASES)),$(RELEASE)),)
release-views power-grid grid-faults own-checks: release-$(RELEASE_PREVIOUS_$(RELEASE))
endif

# Any goal in the selected release's tree, with its settings: make release-make RELEASE=1.1 GOALS=check-cases
release-make: $(if $(filter 1.0,$(RELEASE)),,$(RELEASE_DIR)/$(RELEASE)/design.json)
	@test -n "$(GOALS)" || { echo "release-make: FAIL, name the goals with GOALS=..."; exit 1; }
	@$(call release_make,$(RELEASE)) $(GOALS) < /dev/null

# Mutant runs of every release that has its own, each in its copy
RELEASE_MUTANT_RUNS := $(addprefix release-mutants-,$(RELEASE_COPIES))
release-mutants: $(RELEASE_MUTANT_RUNS)

$(RELEASE_MUTANT_RUNS): release-mutants-%: $(RELEASE_DIR)/%/design.json
	@echo "release $*: mutant runs $(or $(RELEASE_MUTANTS_$*),(none of its own))"
	$(if $(RELEASE_MUTANTS_$*),@$(call release_make,$*) $(RELEASE_MUTANTS_$*) < /dev/null)

# The goals on a later release's layout run in its copy. pin-table and spare-table write the tree's documents.
ifeq ($(RELEASE_HERE),no)
RELEASE_FORWARDED := views check-models own-checks pictures check-pin-table check-spare-table check-spare-map \
  route-diff spare-faults power-grid grid-faults utilization utilization-faults pin-order pin-order-faults area-table

$(RELEASE_FORWARDED): release-$(RELEASE)
	@$(call release_make,$(RELEASE)) $@ < /dev/null

check-netlist: release-$(RELEASE)
	@$(call release_make,$(RELEASE)) $@ VIEWS_PROVED_NETLIST=$(CURDIR)/build/signoff/$(CONFIG_NAME)/layout/final.v \
	  < /dev/null

pin-table: release-$(RELEASE)
	@$(call release_make,$(RELEASE)) $@ PIN_TABLE=$(abspath $(PIN_TABLE)) < /dev/null

spare-table: release-$(RELEASE)
	@$(call release_make,$(RELEASE)) $@ SPARE_TABLE=$(CURDIR)/doc/spares_$(subst .,_,$(RELEASE)).rst < /dev/null

# The spare mapping is made in the copy from the committed patch and the previous release's layout
spare-map: release-$(RELEASE_PREVIOUS_$(RELEASE)) $(RELEASE_DIR)/$(RELEASE)/design.json
	@$(call release_make,$(RELEASE)) build/eco/$(notdir $(RELEASE_SPARE_MAP_$(RELEASE))) < /dev/null
	cp $(call release_build,$(RELEASE))/eco/$(notdir $(RELEASE_SPARE_MAP_$(RELEASE))) $(RELEASE_SPARE_MAP_$(RELEASE))

# The patch is derived in the copy from the previous release's layout, which is all it needs, and eco-patch
# writes it to the tree
check-eco-patch: release-$(RELEASE_PREVIOUS_$(RELEASE)) $(RELEASE_DIR)/$(RELEASE)/design.json
	@$(call release_make,$(RELEASE)) $@ < /dev/null

eco-patch: release-$(RELEASE_PREVIOUS_$(RELEASE)) $(RELEASE_DIR)/$(RELEASE)/design.json
	@$(call release_make,$(RELEASE)) build/eco/$(notdir $(RELEASE_ECO_PATCH_$(RELEASE))) < /dev/null
	@mkdir -p $(dir $(RELEASE_ECO_PATCH_$(RELEASE)))
	cp $(call release_build,$(RELEASE))/eco/$(notdir $(RELEASE_ECO_PATCH_$(RELEASE))) $(RELEASE_ECO_PATCH_$(RELEASE))
else
eco-patch check-eco-patch spare-map:
	@echo "$@: FAIL, release 1.0 has no ECO patch; choose a later release with RELEASE"; exit 1
endif

endif
