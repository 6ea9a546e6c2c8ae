# Layout pictures of a routed DEF

ifndef ROUTED_DEF
$(error flow/signoff.mk must be included before this file)
endif

PICTURE_DEF ?= $(ROUTED_DEF)
PICTURE_WIDTH ?= 1600
PICTURE_ECO_CELLS ?=
PICTURE_SPARE_CELLS ?=
PICTURE_USED_SPARES ?= $(if $(filter metal,$(LAYOUT)),$(BUILD)/pictures/used_spares.txt)
PICTURE_ECO_PREFIX ?= eco_
PICTURE_SPARE_PREFIX ?= spare_
# Clock gates marked apart from the tree, in a release with register gates
PICTURE_CLOCK_GATES ?=
PICTURES_DIR := $(BUILD)/pictures
PICTURE_LEFS := $(filter %.lef,$(FLOW_KIT))
PICTURE_TOOLS = $(shell $(OPENROAD) -version 2>/dev/null) klayout $(KLAYOUT_VERSION)

.PHONY: pictures

ifeq ($(RELEASE_HERE),yes)
pictures: $(PICTURES_DIR)/route.png $(PICTURES_DIR)/placement.png
	@ls -l $^ | awk '{print "pictures:", $$5, $$9}'
endif

$(PICTURES_DIR)/route.sum: $(PICTURE_DEF) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(PICTURE_DEF) $(PICTURE_LEFS) $(call stage_reads,flow/route_picture.tcl),$(PICTURE_TOOLS) \
	  def=$(PICTURE_DEF) width=$(PICTURE_WIDTH))

# Spares that the metal-only ECO took, from its mapping
$(BUILD)/pictures/used_spares.txt: $(METAL_SPARE_MAP)
	@mkdir -p $(@D)
	@awk '$$1 == "spare" {print $$2}' $< > $@ && test -s $@

$(PICTURES_DIR)/placement.sum: $(PICTURE_DEF) $(PICTURE_USED_SPARES) FORCE
	@mkdir -p $(@D)
	$(call content_sum,$(PICTURE_DEF) $(PICTURE_ECO_CELLS) $(PICTURE_SPARE_CELLS) $(PICTURE_USED_SPARES) $(PICTURE_LEFS) \
	  scripts/placement_picture.py,$(PICTURE_TOOLS) def=$(PICTURE_DEF) width=$(PICTURE_WIDTH) \
	  eco=$(PICTURE_ECO_CELLS) $(PICTURE_ECO_PREFIX) spare=$(PICTURE_SPARE_CELLS) $(PICTURE_SPARE_PREFIX) \
	  $(if $(PICTURE_CLOCK_GATES),gates))

# Routed layout without the supply nets, drawn by OpenROAD
$(PICTURES_DIR)/route.png: $(PICTURES_DIR)/route.sum
	@rm -f $@
	@mkdir -p $(PICTURES_DIR)/xdg && chmod 700 $(PICTURES_DIR)/xdg
	@start=$$(date +%s); \
	  ROUTE_PICTURE_DEF=$(PICTURE_DEF) ROUTE_PICTURE=$@ ROUTE_PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PICTURES_DIR))/xdg \
	  $(OPENROAD) -exit -no_splash flow/route_picture.tcl < /dev/null > $(PICTURES_DIR)/route.log 2>&1; status=$$?; \
	  grep -E '^(route picture:|Error|\[ERROR)' $(PICTURES_DIR)/route.log; \
	  echo "route picture: exit $$status after $$(( $$(date +%s) - start )) s, log $(PICTURES_DIR)/route.log"; \
	  test $$status -eq 0 -a -s $@

# Placed cells by unit, with the SRAMs outlined and a legend, drawn by KLayout
$(PICTURES_DIR)/placement.png: $(PICTURES_DIR)/placement.sum
	@rm -f $@
	@start=$$(date +%s); \
	  $(PYTHON_EXE) scripts/placement_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	    $(addprefix --eco-cells ,$(PICTURE_ECO_CELLS)) $(addprefix --spare-cells ,$(PICTURE_SPARE_CELLS)) \
	    $(addprefix --used-spares ,$(PICTURE_USED_SPARES)) $(if $(PICTURE_CLOCK_GATES),--clock-gates) \
	    --eco-prefix '$(PICTURE_ECO_PREFIX)' --spare-prefix '$(PICTURE_SPARE_PREFIX)' --width $(PICTURE_WIDTH) \
	    --out $@ < /dev/null > $(PICTURES_DIR)/placement.log 2>&1; status=$$?; \
	  grep -E '^(placement picture: [0-9]|placement picture: FAIL|Traceback)' $(PICTURES_DIR)/placement.log; \
	  echo "placement picture: exit $$status after $$(( $$(date +%s) - start )) s, log $(PICTURES_DIR)/placement.log"; \
	  test $$status -eq 0 -a -s $@
