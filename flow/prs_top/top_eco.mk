# prs_top ECO revision, included by the Makefile

# The changed slice enters through views written from its final database, as in the base top.
# TOP_ECO_SLICE names that slice build, so another one can stand in for it.
TOP_ECO ?= build/prs_top$(SIZE_TAG)_eco
TOP_ECO_SLICE ?= build/prs_slice$(SIZE_TAG)_eco
TOP_ECO_SLICE_DB := $(TOP_ECO_SLICE)/final.odb
TOP_ECO_SLICE_SPEF := $(TOP_ECO_SLICE)/final.spef
TOP_ECO_SLICE_GDS := $(TOP_ECO_SLICE)/final.gds
TOP_ECO_VIEWS := $(TOP_ECO)/slice
TOP_ECO_LEF := $(TOP_ECO_VIEWS)/prs_slice.lef
TOP_ECO_LIBS := $(foreach corner,SS TT FF,$(TOP_ECO_VIEWS)/prs_slice_$(corner).lib)
TOP_ECO_VIEW_FILES := $(TOP_ECO_LEF) $(TOP_ECO_LIBS)

# The base top and the slice databases come in as built. Make builds one only when it is missing and
# never remakes it by date, because the newer file dates of a checkout would otherwise rebuild the
# frozen base. Their content still goes into the stamps, so a changed input reruns what follows. Each
# stamp takes their content from its settings alone (STAMP_SKIP), since they are among its inputs only
# when they were missing as make started, and the hash must not depend on that.
top_eco_when_missing = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))
top_eco_hash = $(shell cat $(1) | sha256sum | cut -c1-64)

# Slack that each mode must keep at both corners before the top is left as it is, in ps
TOP_ECO_SETUP_MARGIN ?= 0
TOP_ECO_HOLD_MARGIN ?= 0

# With TOP_ECO_METAL = 1 the top's ECO rounds only reroute, and a timing miss stops the build, because a
# change in the metal layers alone may not size or add cells
TOP_ECO_METAL ?= 1

top_eco_env = DESIGN=prs_top BUILD_DIR=$(TOP_ECO) THREADS=$(THREADS) \
    SDC_FUNC=$(TOP_SDC) SDC_FLOW=$(TOP_FLOW_SDC) SLICE_VIEWS=$(TOP_ECO_VIEWS) SLICE_LEF=$(TOP_ECO_LEF) \
    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7

.PHONY: views-top-eco start-top-eco final-top-eco gds-top-eco clean-top-eco
views-top-eco: $(TOP_ECO_VIEW_FILES)
start-top-eco: $(TOP_ECO)/reports/start_func.summary
final-top-eco: $(TOP_ECO)/reports/start_func.summary $(TOP_ECO)/reports/final_func.summary
gds-top-eco: $(TOP_ECO)/final.gds

# Slice abstract and timing views, as the base top writes them
$(TOP_ECO_VIEWS)/prs_slice_views.sdc: $(SLICE_SDC) $(SLICE_FLOW_SDC)
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' $(SLICE_SDC); grep -v '^source' $(SLICE_FLOW_SDC); } > $@

$(TOP_ECO)/views.stamp: private STAMP_SKIP = $(TOP_ECO_SLICE_DB) $(TOP_ECO_SLICE_SPEF)
$(TOP_ECO)/views.stamp: $(call top_eco_when_missing,$(TOP_ECO_SLICE_DB) $(TOP_ECO_SLICE_SPEF)) \
        $(TOP_ECO_VIEWS)/prs_slice_views.sdc flow/prs_top/slice_abstract.tcl flow/prs_top/slice_views.tcl $(PLATFORM) FORCE
	$(call stamp,$(TOP_ECO_SLICE) $(call top_eco_hash,$(TOP_ECO_SLICE_DB) $(TOP_ECO_SLICE_SPEF)))

top_eco_view_env = SLICE_DB=$(TOP_ECO_SLICE_DB) SLICE_SPEF=$(TOP_ECO_SLICE_SPEF) \
    SLICE_VIEWS_SDC=$(TOP_ECO_VIEWS)/prs_slice_views.sdc

$(TOP_ECO_VIEW_FILES) &: $(TOP_ECO)/views.stamp
	$(call run,slice abstract for the ECO top,$(TOP_ECO)/logs/slice_abstract.log,SLICE_DB=$(TOP_ECO_SLICE_DB) \
	    SLICE_LEF=$(TOP_ECO_LEF) $(PNR_RUN) flow/prs_top/slice_abstract.tcl)
	$(call run,slice SS view for the ECO top,$(TOP_ECO)/logs/slice_SS.log,VIEW=SS \
	    SLICE_LIB=$(TOP_ECO_VIEWS)/prs_slice_SS.lib $(top_eco_view_env) $(PNR_RUN) flow/prs_top/slice_views.tcl)
	$(call run,slice TT view for the ECO top,$(TOP_ECO)/logs/slice_TT.log,VIEW=TT \
	    SLICE_LIB=$(TOP_ECO_VIEWS)/prs_slice_TT.lib $(top_eco_view_env) $(PNR_RUN) flow/prs_top/slice_views.tcl)
	$(call run,slice FF view for the ECO top,$(TOP_ECO)/logs/slice_FF.log,VIEW=FF \
	    SLICE_LIB=$(TOP_ECO_VIEWS)/prs_slice_FF.lib $(top_eco_view_env) $(PNR_RUN) flow/prs_top/slice_views.tcl)

# Base top's routed layout around the changed slice, and its extracted wires
$(TOP_ECO)/start.stamp: private STAMP_SKIP = $(TOP)/final.def $(TOP_SLICE_LEF)
$(TOP_ECO)/start.stamp: $(call top_eco_when_missing,$(TOP)/final.def $(TOP_SLICE_LEF)) $(TOP_ECO_VIEW_FILES) \
        flow/prs_top/eco_start.tcl flow/prs_top/views.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(call top_eco_hash,$(TOP)/final.def $(TOP_SLICE_LEF)))
$(TOP_ECO)/start.odb $(TOP_ECO)/start.def $(TOP_ECO)/start.spef &: $(TOP_ECO)/start.stamp
	$(call run,ECO top start,$(TOP_ECO)/logs/start.log,BASE_DEF=$(TOP)/final.def BASE_SLICE_LEF=$(TOP_SLICE_LEF) \
	    $(top_eco_env) $(PNR_RUN) flow/prs_top/eco_start.tcl)

# Timing of a stage in both modes at both corners
top_eco_timing_env = TIMING_STAGE=$* $(top_eco_env) $(PNR_RUN) flow/prs_top/eco_timing.tcl
$(TOP_ECO)/reports/%_func.summary $(TOP_ECO)/reports/%_shift.summary: $(TOP_ECO)/%.odb $(TOP_ECO)/%.spef \
        flow/prs_top/eco_timing.tcl flow/prs_top/views.tcl $(FLOW_COMMON) $(TOP_SDC) constraints/prs_top_shift.sdc
	$(call run,ECO top $* timing in func mode,$(TOP_ECO)/logs/$*_func.log,\
	    TIMING_MODE=func TIMING_SDC=$(TOP_SDC) $(top_eco_timing_env))
	$(call run,ECO top $* timing in shift mode,$(TOP_ECO)/logs/$*_shift.log,\
	    TIMING_MODE=shift TIMING_SDC=constraints/prs_top_shift.sdc $(top_eco_timing_env))

# Repair rounds while the layout misses a margin or meets the changed slice's obstructions, then the
# final database
TOP_ECO_ROUNDS ?= 3
$(TOP_ECO)/final.stamp: $(TOP_ECO)/start.odb $(TOP_ECO)/start.spef flow/prs_top/eco_final.tcl \
        flow/prs_top/views.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) FORCE
	$(call stamp,$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_ROUNDS) $(TOP_ECO_METAL))
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef &: $(TOP_ECO)/final.stamp
	@rm -f $(TOP_ECO)/final.odb $(TOP_ECO)/round*.odb $(TOP_ECO)/round*.def $(TOP_ECO)/round*.spef
	$(call run,ECO top final database,$(TOP_ECO)/logs/final.log,for round in $$(seq $$(( $(TOP_ECO_ROUNDS) + 1 ))); do \
	    ECO_ROUND=$$round ECO_LAST_ROUND=$(TOP_ECO_ROUNDS) METAL_ONLY=$(TOP_ECO_METAL) SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(top_eco_env) $(PNR_RUN) flow/prs_top/eco_final.tcl || exit 1; \
	    test -f $(TOP_ECO)/final.odb && break; done)
	@test -f $(TOP_ECO)/final.odb

# GDS of the top with the cells' and the changed slice's layouts
$(TOP_ECO)/gds.stamp: private STAMP_SKIP = $(TOP_ECO_SLICE_GDS)
$(TOP_ECO)/gds.stamp: $(TOP_ECO)/final.def $(TOP_ECO_LEF) $(call top_eco_when_missing,$(TOP_ECO_SLICE_GDS)) \
        flow/common/merge_gds.py $(PLATFORM) FORCE
	$(call stamp,$(call top_eco_hash,$(TOP_ECO_SLICE_GDS)))
$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.stamp
	$(call run,GDS of the ECO top,$(TOP_ECO)/logs/gds.log,klayout -zz -r flow/common/merge_gds.py \
	    -rd routed=$(TOP_ECO)/final.def -rd gds=$@ -rd lefs="$(LEFS) $(abspath $(TOP_ECO_LEF))" -rd cells="$(CELL_GDS) $(TOP_ECO_SLICE_GDS)" \
	    -rd tech=$(LAYER_TECH) -rd black_boxes=fakeregfile_64x64)

clean-top-eco:
	rm -rf $(TOP_ECO)
