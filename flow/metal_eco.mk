# Metal-only ECO: nets to spare, spare mapping and the routing report

ifndef ECO_WORK
$(error flow/eco.mk must be included before this file)
endif

ifeq ($(LAYOUT),metal)
METAL_START_DIR = $(dir $(METAL_START_DB))
METAL_START_DEF = $(METAL_START_DIR)route.def
METAL_CRITICAL := $(ECO_WORK)/critical_nets.txt
METAL_MARGIN ?= 1.0
METAL_DERIVED_MAP := $(ECO_WORK)/$(notdir $(METAL_SPARE_MAP))
export METAL_START_DB

.PHONY: spare-map check-spare-map route-diff

# Nets whose driver has less than the margin of setup slack in the start layout, which the patch must not load
$(ECO_WORK)/critical_nets.sum: FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(METAL_START_DB) $(call stage_reads,flow/critical_nets.tcl) $(ROUTE_COMMON),$(PNR_SETTINGS) margin=$(METAL_MARGIN))
$(METAL_CRITICAL): $(ECO_WORK)/critical_nets.sum
	@rm -f $@
	@CRITICAL_NETS=$@ CRITICAL_MARGIN=$(METAL_MARGIN) $(PNR) flow/critical_nets.tcl < /dev/null > $(ECO_WORK)/critical_nets.log 2>&1; \
	  status=$$?; grep -E '^(critical nets:|Error|\[ERROR)' $(ECO_WORK)/critical_nets.log; test $$status -eq 0 -a -s $@
$(ECO_DERIVED): $(METAL_CRITICAL)

# Map the committed patch onto the start layout's spare cells
$(METAL_DERIVED_MAP): $(ECO_PATCH) $(METAL_START_DEF) $(METAL_START_DIR)route.v scripts/spare_map.py scripts/eco_patch.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/spare_map.py --patch $(ECO_PATCH) --def $(METAL_START_DEF) --netlist $(METAL_START_DIR)route.v \
	  $(addprefix --lib ,$(ECO_LIBS)) --work $(ECO_WORK)/spare_map --out $@

spare-map: $(METAL_DERIVED_MAP)
	cp $< $(METAL_SPARE_MAP)

check-spare-map: $(METAL_DERIVED_MAP)
	@cmp -s $< $(METAL_SPARE_MAP) && echo "spare map: $(METAL_SPARE_MAP) is current" || \
	  { diff $(METAL_SPARE_MAP) $< | head -20; echo "spare map: FAIL, $(METAL_SPARE_MAP) differs from a fresh mapping (make spare-map)"; exit 1; }

# The committed mapping must name the patch and the start DEF that the stage reads
define check_map_inputs
	@for pair in "patch:$(ECO_PATCH)" "start layout DEF:$(METAL_START_DEF)"; do \
	  label=$${pair%%:*}; file=$${pair#*:}; \
	  test -s "$$file" || { echo "spare map: FAIL, the $$label $$file is missing"; exit 1; }; \
	  recorded=$$(sed -n "s/^# $$label sha256 //p" $(METAL_SPARE_MAP)); \
	  test -n "$$recorded" || { echo "spare map: FAIL, $(METAL_SPARE_MAP) records no $$label"; exit 1; }; \
	  test "$$recorded" = "$$(sha256sum < $$file | cut -d' ' -f1)" || \
	    { echo "spare map: FAIL, $(METAL_SPARE_MAP) was made from another $$label than $$file (make spare-map)"; exit 1; }; \
	done
endef

# What the change did to the routing, as against the start layout
$(ROUTE_DIR)/route_diff.log: $(ROUTED_DEF) $(METAL_START_DEF) scripts/route_diff.py
	@$(PYTHON) scripts/route_diff.py --start $(METAL_START_DEF) --final $(ROUTED_DEF) > $@.tmp 2>&1; status=$$?; \
	  cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

route-diff: $(ROUTE_DIR)/route_diff.log
endif
