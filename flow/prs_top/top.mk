# prs_top flow, included by the Makefile

TOP := build/prs_top$(SIZE_TAG)
TOP_SOURCES := $(sort $(wildcard rtl/prs_top*.v)) rtl/prs_sync.v rtl/prs_reset_sync.v
TOP_INPUTS := $(TOP_SOURCES) $(SIZE_INCLUDE)/prs_config.vh
TOP_SDC := constraints/prs_top$(GRADE_TAG)_func.sdc
TOP_FLOW_SDC := constraints/prs_top$(GRADE_TAG)_flow.sdc

# The slices enter as blocks, by views written here from the routed slice: a LEF that keeps the shapes
# along its edges (see slice_abstract.tcl), and Liberty that keeps its scan arcs (see slice_views.tcl)
TOP_SLICE_DB ?= $(SLICE)/final.odb
TOP_SLICE_SPEF ?= $(SLICE)/final.spef
TOP_SLICE_GDS ?= $(SLICE)/final.gds
TOP_SLICE_VIEWS := $(TOP)/slice
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/prs_slice.lef
TOP_SLICE_LIBS := $(foreach corner,SS TT FF,$(TOP_SLICE_VIEWS)/prs_slice_$(corner).lib)
TOP_SLICE_VIEW_FILES := $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS)

# Signals route on M2 to M7, one layer above the slices
# The 96-register builds delay the slices' clock pins to the latest of them after the tree is built.
SLICE_CLOCK_BALANCE := $(if $(filter 96,$(SIZE)),1)

top_flow_env = DESIGN=prs_top BUILD_DIR=$(TOP) THREADS=$(THREADS) \
    SDC_FUNC=$(TOP_SDC) SDC_FLOW=$(TOP_FLOW_SDC) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_LEF=$(TOP_SLICE_LEF) \
    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 $(if $(SLICE_CLOCK_BALANCE),SLICE_CLOCK_BALANCE=$(SLICE_CLOCK_BALANCE))

.PHONY: synth-top floorplan-top pdn-top gpl-top place-top cts-top route-top eco-top final-top gds-top check-floorplan-top clean-top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
gpl-top: $(TOP)/gpl.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# Slice abstract
$(TOP_SLICE_LEF): $(TOP_SLICE_DB) flow/prs_top/slice_abstract.tcl
	@mkdir -p $(@D)
	$(call run,slice abstract for prs_top,$(TOP)/logs/slice_abstract.log,SLICE_DB=$< SLICE_LEF=$@ \
	    $(PNR_RUN) flow/prs_top/slice_abstract.tcl)

$(TOP_SLICE_VIEWS)/prs_slice_views.sdc: $(SLICE_SDC) $(SLICE_FLOW_SDC)
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' $(SLICE_SDC); grep -v '^source' $(SLICE_FLOW_SDC); } > $@

$(TOP_SLICE_LIBS): $(TOP_SLICE_VIEWS)/prs_slice_%.lib: $(TOP_SLICE_DB) $(TOP_SLICE_SPEF) $(TOP_SLICE_VIEWS)/prs_slice_views.sdc \
        flow/prs_top/slice_views.tcl $(PLATFORM)
	$(call run,slice $* view for prs_top,$(TOP)/logs/slice_$*.log,VIEW=$* SLICE_DB=$(TOP_SLICE_DB) \
	    SLICE_SPEF=$(TOP_SLICE_SPEF) SLICE_VIEWS_SDC=$(TOP_SLICE_VIEWS)/prs_slice_views.sdc SLICE_LIB=$@ \
	    $(PNR_RUN) flow/prs_top/slice_views.tcl)

# Synthesis, with each slice a block from its slow Liberty view
top_synth_env = SYNTH_TOP=prs_top SYNTH_OUT=$(TOP) SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SS_LIBS) $(TOP_SLICE_VIEWS)/prs_slice_SS.lib" \
    SYNTH_LEFS="$(LEFS) $(TOP_SLICE_LEF)" SYNTH_DONT_USE="$(DONT_USE)" \
    SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_INCLUDE=$(SIZE_INCLUDE) \
    SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff

$(TOP)/synth.stamp: $(TOP_INPUTS) $(TOP_SDC) $(TOP_SLICE_VIEW_FILES) tools/synth.tcl $(PLATFORM) FORCE
	$(call stamp,$(SYNTH_FIGURES))
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run,synthesis of prs_top,$(TOP)/logs/synth.log,$(top_synth_env) $(SYNTH_RUN))

# Floorplan with scan flops, then the power grid
# The released pin order holds: the floorplan puts the south and west pins where it lists them. The 128
# build holds its own committed pin order, and both 96-register builds the derivative's, so that the unit
# keeps its place in the core. Left to the pin placer, the derivative's pins moved with the gated slices'
# views in release 1.4.
TOP_PIN_ORDER := $(if $(SIZE_TAG),handoff/base/prs_top_$(SIZE)_pins.csv,handoff/base/prs_top_pins.csv)
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_SLICE_VIEW_FILES) flow/prs_top/floorplan.tcl $(TOP_PIN_ORDER) \
        flow/common/scan_swap.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$(call stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run,floorplan of prs_top,$(TOP)/logs/floorplan.log,PIN_ORDER=$(TOP_PIN_ORDER) $(top_flow_env) $(PNR_RUN) flow/prs_top/floorplan.tcl)

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb flow/prs_top/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run,power grid of prs_top,$(TOP)/logs/pdn.log,$(top_flow_env) $(PNR_RUN) flow/prs_top/pdn.tcl)

# Global placement with chain stitching, then repairs and detailed placement
$(TOP)/gpl.stamp: $(TOP)/pdn.odb flow/prs_top/place.tcl flow/prs_top/scan_stitch.tcl flow/common/spares.tcl \
        $(FLOW_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) FORCE
	$(call stamp)
$(TOP)/gpl.odb: $(TOP)/gpl.stamp
	$(call run,global placement of prs_top,$(TOP)/logs/gpl.log,PLACE_PHASE=global $(top_flow_env) $(PNR_RUN) flow/prs_top/place.tcl)

$(TOP)/place.stamp: $(TOP)/gpl.odb flow/prs_top/place.tcl flow/common/spares.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) FORCE
	$(call stamp)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run,placement of prs_top,$(TOP)/logs/place.log,PLACE_PHASE=detail $(top_flow_env) $(PNR_RUN) flow/prs_top/place.tcl)

# Clock trees, then setup and hold repair at both corners
$(TOP)/cts.stamp: $(TOP)/place.odb $(TOP_SLICE_VIEW_FILES) flow/prs_top/cts.tcl flow/prs_top/views.tcl \
        $(FLOW_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) FORCE
	$(call stamp,$(SLICE_CLOCK_BALANCE))
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run,clock tree of prs_top,$(TOP)/logs/cts.log,$(top_flow_env) $(PNR_RUN) flow/prs_top/cts.tcl)

# Global route with repairs, then detailed route
$(TOP)/route.stamp: $(TOP)/cts.odb flow/prs_top/route.tcl flow/prs_top/views.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) FORCE
	$(call stamp)
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run,routing of prs_top,$(TOP)/logs/route.log,$(top_flow_env) $(PNR_RUN) flow/prs_top/route.tcl)

# Timing repair on the extracted wires of the routed database
$(TOP)/eco.stamp: $(TOP)/route.odb flow/prs_top/eco.tcl flow/prs_top/views.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) FORCE
	$(call stamp)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run,timing repair of routed prs_top,$(TOP)/logs/eco.log,$(top_flow_env) $(PNR_RUN) flow/prs_top/eco.tcl)

# Fill, the final database and its timing on extracted wires
$(TOP)/final.stamp: $(TOP)/eco.odb flow/prs_top/finish.tcl flow/prs_top/views.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) FORCE
	$(call stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.stamp
	$(call run,final database of prs_top,$(TOP)/logs/final.log,$(top_flow_env) $(PNR_RUN) flow/prs_top/finish.tcl)

# GDS of the top with the cells' and the slice's layouts
$(TOP)/final.gds: $(TOP)/final.def $(TOP_SLICE_LEF) $(TOP_SLICE_GDS) flow/common/merge_gds.py $(PLATFORM)
	$(call run,GDS of prs_top,$(TOP)/logs/gds.log,klayout -zz -r flow/common/merge_gds.py \
	    -rd routed=$< -rd gds=$@ -rd lefs="$(LEFS) $(abspath $(TOP_SLICE_LEF))" -rd cells="$(CELL_GDS) $(TOP_SLICE_GDS)" \
	    -rd tech=$(shell tclsh $(PLATFORM) lyt) -rd black_boxes=fakeregfile_64x64)

# Floorplan targets on a placed stage (CI gives CHECK_STAGE=gpl)
check-floorplan-top: $(TOP)/$(CHECK_STAGE).odb
	$(call run,floorplan check of prs_top,$(TOP)/logs/check_floorplan.log,CHECK_DB=$< \
	    $(top_flow_env) $(PNR_RUN) flow/check_floorplan_top.tcl)

clean-top:
	rm -rf $(TOP)
