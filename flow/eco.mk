# ECO patch of a release on the previous release's layout

ifndef SYNTH_NETLIST
$(error tools/tools.mk must be included before this file)
endif

# A release's copy is given its patch, the patch's title and the previous release's routed netlist and RTL files,
# all by flow/release.mk. The tree itself, release 1.0, has no patch.
ECO_PATCH ?=
ECO_TITLE ?=
ECO_OPTIONS ?=
ECO_START_NETLIST ?=
ECO_START_RTL ?=
ECO_LIBS := $(SLOW_LIBS)
ECO_WORK := $(BUILD)/eco
export ECO_PATCH

.PHONY: check-eco-patch

ifneq ($(ECO_PATCH),)
ECO_DERIVED := $(ECO_WORK)/$(notdir $(ECO_PATCH))

# Derive the patch from the synthesis of this release's RTL against the previous release's RTL and routed netlist
$(ECO_DERIVED): $(SYNTH_NETLIST) $(ECO_START_NETLIST) $(ECO_START_RTL) scripts/eco_patch.py $(RTL_FILES)
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/eco_patch.py --new $(SYNTH_NETLIST) --start-layout $(ECO_START_NETLIST) \
	  --start-rtl $(ECO_START_RTL) --new-rtl $(RTL_FILES) --top $(TOP_CELL) $(addprefix --lib ,$(ECO_LIBS)) \
	  --title "$(ECO_TITLE)" $(ECO_OPTIONS) --log $(ECO_WORK)/rtl_compare.log --out $@

check-eco-patch: $(ECO_DERIVED)
	@cmp -s $< $(ECO_PATCH) && echo "eco patch: $(ECO_PATCH) is current" || \
	  { diff $(ECO_PATCH) $< | head -20; echo "eco patch: FAIL, $(ECO_PATCH) differs from a fresh derivation (make eco-patch)"; exit 1; }
endif

# The committed patch must name the synthesis and the start netlist that the stage reads
define check_patch_inputs
	@for pair in "new synthesis:$(SYNTH_NETLIST)" "start layout netlist:$(ECO_START_NETLIST)"; do \
	  label=$${pair%%:*}; file=$${pair#*:}; \
	  test -s "$$file" || { echo "eco patch: FAIL, the $$label $$file is missing"; exit 1; }; \
	  recorded=$$(sed -n "s/^# $$label sha256 //p" $(ECO_PATCH)); \
	  test -n "$$recorded" || { echo "eco patch: FAIL, $(ECO_PATCH) records no $$label"; exit 1; }; \
	  test "$$recorded" = "$$(sha256sum < $$file | cut -d' ' -f1)" || \
	    { echo "eco patch: FAIL, $(ECO_PATCH) was derived from another $$label than $$file (make eco-patch)"; exit 1; }; \
	done
endef
