# Functional ECO of release 1.1 on the release 1.0 layout

ifndef BASE_DB
$(error flow/base.mk must be included before this file)
endif

ECO_PATCH := eco/clamp_flag.eco
ECO_TITLE := score-clamped flag in bit 29 of the result word
ECO_LIBS := $(SLOW_LIBS)
ECO_WORK := $(BUILD)/eco
ECO_START_DB := $(BASE_DB)
export ECO_PATCH ECO_START_DB

.PHONY: eco-patch check-eco-patch

# Derive the patch from the synthesis of the changed RTL against release 1.0's RTL and routed netlist
$(ECO_WORK)/clamp_flag.eco: $(SYNTH_NETLIST) $(BASE_DIR)/pass scripts/eco_patch.py $(RTL_FILES)
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/eco_patch.py --new $(SYNTH_NETLIST) --start-layout $(BASE_ROUTE_DIR)/route.v \
	  --start-rtl $(addprefix $(BASE_SRC)/,$(shell cd $(BASE_SRC) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	  --new-rtl $(RTL_FILES) --top $(TOP_CELL) $(addprefix --lib ,$(ECO_LIBS)) --title "$(ECO_TITLE)" \
	  --log $(ECO_WORK)/rtl_compare.log --out $@

eco-patch: $(ECO_WORK)/clamp_flag.eco
	cp $< $(ECO_PATCH)

check-eco-patch: $(ECO_WORK)/clamp_flag.eco
	@cmp -s $< $(ECO_PATCH) && echo "eco patch: $(ECO_PATCH) is current" || \
	  { diff $(ECO_PATCH) $< | head -20; echo "eco patch: FAIL, $(ECO_PATCH) differs from a fresh derivation (make eco-patch)"; exit 1; }

# The committed patch must name the synthesis and the start netlist that the stage reads
define check_patch_inputs
	@for pair in "new synthesis:$(SYNTH_NETLIST)" "start layout netlist:$(BASE_ROUTE_DIR)/route.v"; do \
	  label=$${pair%%:*}; file=$${pair#*:}; \
	  recorded=$$(sed -n "s/^# $$label sha256 //p" $(ECO_PATCH)); \
	  test -n "$$recorded" || { echo "eco patch: FAIL, $(ECO_PATCH) records no $$label"; exit 1; }; \
	  test "$$recorded" = "$$(sha256sum < $$file | cut -d' ' -f1)" || \
	    { echo "eco patch: FAIL, $(ECO_PATCH) was derived from another $$label than $$file (make eco-patch)"; exit 1; }; \
	done
endef
