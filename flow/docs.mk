# Documents generated from the layout

ifndef ROUTED_DEF
$(error flow/signoff.mk must be included before this file)
endif

# A release in an outline of its own has a pin table of its own
PIN_TABLE ?= $(if $(filter $(OUTLINE_RELEASES),$(RELEASE)),doc/pins_$(subst .,_,$(RELEASE)).rst,doc/pins.rst)
PIN_TABLE_LEF := $(VIEWS_DIR)/$(TOP_CELL).lef
PIN_TABLE_COMMAND = $(PYTHON) scripts/pin_table.py --def $(ROUTED_DEF) --lef $(PIN_TABLE_LEF) --out $(PIN_TABLE)

.PHONY: pin-table check-pin-table

ifeq ($(RELEASE_HERE),yes)
# Pin table of the routed DEF and its abstract, which doc/integration.rst includes
pin-table: $(ROUTED_DEF) $(PIN_TABLE_LEF)
	$(PIN_TABLE_COMMAND)

# Fail if the committed table is not that of the current layout. A speed grade in release 1.2's outline must have
# the pins of release 1.2's table, which the integration notes give for both. A release in an outline of its own is
# compared with its own table.
check-pin-table: $(ROUTED_DEF) $(PIN_TABLE_LEF)
	$(PIN_TABLE_COMMAND) $(if $(filter $(filter-out $(OUTLINE_RELEASES),$(GRADE_RELEASES)),$(RELEASE)),--check-tables,--check)
endif

# One table of each release's spare cells, which doc/spares.rst includes
SPARE_TABLE ?= doc/spares_$(subst .,_,$(RELEASE)).rst
SPARE_TABLE_LEFS := $(filter %.lef,$(FLOW_KIT))
SPARE_TABLE_COMMAND = $(PYTHON) scripts/spare_table.py --def $(ROUTED_DEF) $(addprefix --lef ,$(SPARE_TABLE_LEFS)) \
  --out $(SPARE_TABLE)

.PHONY: spare-table check-spare-table

ifeq ($(RELEASE_HERE),yes)
# Spare clusters of the routed DEF, by place
spare-table: $(ROUTED_DEF) $(SPARE_TABLE_LEFS)
	$(SPARE_TABLE_COMMAND)

# Fail if the committed table is not that of the current layout
check-spare-table: $(ROUTED_DEF) $(SPARE_TABLE_LEFS)
	$(SPARE_TABLE_COMMAND) --check
endif
