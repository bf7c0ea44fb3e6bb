# ECO revision sources and tests

# The ECO revision's RTL and testbench are copies of rtl/ and tb/ with the patches in eco/ applied,
# so the base revision's sources stay as they are. Each patch changes files of one folder only.
ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_PATCHES := $(if $(ECO_PATCHES),$(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES)))
ECO_TB_PATCHES := $(if $(ECO_PATCHES),$(shell grep -l '^+++ b/tb/' $(ECO_PATCHES)))
eco_stray_patches := $(filter $(ECO_RTL_PATCHES),$(ECO_TB_PATCHES)) \
    $(filter-out $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES),$(ECO_PATCHES))

eco_rtl_inputs := $(sort $(wildcard rtl/*.v rtl/size*/*.vh))
eco_tb_inputs := $(sort $(wildcard tb/*))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(eco_rtl_inputs))
ECO_TB_FILES := $(patsubst tb/%,$(ECO_TB_DIR)/%,$(eco_tb_inputs))

# Sources of each level, in the order of the base lists
ECO_SLICE_SOURCES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(SLICE_SOURCES))
ECO_TOP_SOURCES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_SOURCES))

# Copy folder $(1) to $(2) and apply the patches $(3) to the copy
# Hunks must match exactly (no fuzz), so that a patch written for other RTL stops the build.
define eco_copy
	@if [ -n "$(strip $(eco_stray_patches))" ]; then \
	    echo "eco: ERROR, these patches change both rtl/ and tb/ or neither: $(strip $(eco_stray_patches))" >&2; exit 1; fi
	@rm -rf $(ECO_DIR)/stage && mkdir -p $(ECO_DIR)/stage
	@cp -r $(1) $(ECO_DIR)/stage/$(1)
	@for patch in $(3); do \
	    echo "eco: applying $$patch to a copy of $(1)/"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR)/stage \
	            -i $(CURDIR)/$$patch; then \
	        echo "eco: ERROR, $$patch does not apply to $(1)/" >&2; exit 1; \
	    fi; \
	done
	@rm -rf $(2) && mv $(ECO_DIR)/stage/$(1) $(2) && rm -rf $(ECO_DIR)/stage
	@echo "eco: wrote $(2)"
endef

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_FILES) $(ECO_TB_FILES)

$(ECO_DIR)/rtl.stamp: $(eco_rtl_inputs) $(ECO_RTL_PATCHES) FORCE
	$(call stamp,$(eco_rtl_inputs) $(ECO_RTL_PATCHES))
$(ECO_RTL_FILES) &: $(ECO_DIR)/rtl.stamp
	$(call eco_copy,rtl,$(ECO_RTL_DIR),$(ECO_RTL_PATCHES))

$(ECO_DIR)/tb.stamp: $(eco_tb_inputs) $(ECO_TB_PATCHES) FORCE
	$(call stamp,$(eco_tb_inputs) $(ECO_TB_PATCHES))
$(ECO_TB_FILES) &: $(ECO_DIR)/tb.stamp
	$(call eco_copy,tb,$(ECO_TB_DIR),$(ECO_TB_PATCHES))

# Scenario cases on each revision's RTL, built under build/eco_scenarios
.PHONY: scenarios eco-scenarios
scenarios:
	SIZE=$(SIZE) bash tests/run_rtl_scenarios.sh base

eco-scenarios: eco-rtl
	SIZE=$(SIZE) bash tests/run_rtl_scenarios.sh eco
