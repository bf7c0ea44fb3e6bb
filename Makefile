# Bagpipe-PRS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
# Build outputs go to build/. On a work machine you may make it a link to a cache folder by hand,
# while a fresh checkout (as in CI) starts with an empty folder.
$(shell mkdir -p build)

# Registers a slice: 128 for the unit as released, 96 for its derivative. Each size reads its own
# header from rtl/sizeN/ and builds into folders and sign-off configurations of its own, named with
# _96 for the derivative.
SIZE ?= 128
ifeq ($(filter 128 96,$(SIZE)),)
$(error SIZE is 128 or 96, not $(SIZE))
endif
SIZE_INCLUDE := rtl/size$(SIZE)

# Speed grade: empty for the released 850 MHz builds, 900 for the 96-register build's 900 MHz grade. A
# grade has constraints of its own (constraints/LEVEL_GRADE_MODE.sdc) and its folders, configurations
# and views add _GRADE to the size's names.
GRADE ?=
ifneq ($(GRADE),)
ifneq ($(SIZE)/$(GRADE),96/900)
$(error GRADE is empty or 900, and 900 is a grade of SIZE=96 alone)
endif
endif
GRADE_TAG := $(if $(GRADE),_$(GRADE))
SIZE_TAG := $(if $(filter 128,$(SIZE)),,_$(SIZE))$(GRADE_TAG)

PLATFORM := flow/common/platform.tcl
FLOW_COMMON := $(PLATFORM) flow/common/stage.tcl
SS_LIBS := $(shell tclsh $(PLATFORM) libs SS)
SS_CELL_LIBS := $(filter-out %/fakeregfile_64x64.lib,$(SS_LIBS))
LEFS := $(shell tclsh $(PLATFORM) lefs)
DONT_USE := $(shell tclsh $(PLATFORM) dont_use)

# Progress lines that the scripts print
PROGRESS := ^(synth|stage|floorplan|scan_|abstract|export_netlist|job|check_floorplan|cts|merge_gds|PASS |FAIL )|ERROR|Error|$(TOOL_PROGRESS)

# A stamp holds a hash of the content of its inputs and of its settings ($(1)). It is rewritten only when
# that hash changes, so a stage reruns when its inputs change, not when their dates do. A stamp leaves
# out of the hash the inputs named in its STAMP_SKIP, whose content its settings already hold.
define stamp
	@mkdir -p $(@D)
	@sum=$$( { echo '$(strip $(1))'; cat $(filter-out FORCE $(STAMP_SKIP),$^); } | sha256sum | cut -c1-64 ); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; echo "inputs changed: $@"; fi
endef

# Run one step: $(1) names it, $(2) is its log, $(3) its command. Its wall time goes to runtimes.txt.
define run
	@mkdir -p $(dir $(2))
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(3) 2>&1 | tee $(2) | { grep --line-buffered -E '$(PROGRESS)' || true; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))runtimes.txt
endef

.PHONY: all FORCE ci
all: place-slice check-floorplan-slice equiv-slice abstract-slice
FORCE:

# Landing checks, as CI runs them
ci:
	bash .ci/steps.sh

# ---------------------------------------------------------------- slice

SLICE := build/prs_slice$(SIZE_TAG)
SLICE_SOURCES := $(sort $(wildcard rtl/prs_slice*.v)) rtl/prs_log_ram.v rtl/prs_clock_gate.v macros/fakeregfile_64x64.v
SLICE_INPUTS := $(SLICE_SOURCES) $(SIZE_INCLUDE)/prs_config.vh
SLICE_SDC := constraints/prs_slice$(GRADE_TAG)_func.sdc
SLICE_FLOW_SDC := constraints/prs_slice$(GRADE_TAG)_flow.sdc

# The 96-register builds place the spares that their walk patch takes beside the walk registers. The
# 128-register slice has no room for the larger plan under its utilization ceiling.
SPARE_PLAN :=
ifeq ($(SIZE),96)
SPARE_PLAN := walk_cone
endif

slice_flow_env = DESIGN=prs_slice BUILD_DIR=$(SLICE) THREADS=$(THREADS) \
    SDC_FUNC=$(SLICE_SDC) SDC_FLOW=$(SLICE_FLOW_SDC) SPARE_PLAN=$(SPARE_PLAN)

.PHONY: synth-slice gpl-slice place-slice cts-slice route-slice final-slice check-floorplan-slice equiv-slice \
    abstract-slice signoff-slice clean-slice
synth-slice: $(SLICE)/synth.v
gpl-slice: $(SLICE)/gpl.odb
place-slice: $(SLICE)/place.odb
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
final-slice: $(SLICE)/final.def $(SLICE)/final.odb $(SLICE)/final.gds

# Synthesis
slice_synth_env = SYNTH_TOP=prs_slice SYNTH_OUT=$(SLICE) SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
    SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_INCLUDE=$(SIZE_INCLUDE) SYNTH_BLACKBOXES=fakeregfile_64x64 \
    SYNTH_SOURCES="$(SLICE_SOURCES)" SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=/opt/signoff

$(SLICE)/synth.stamp: $(SLICE_INPUTS) $(SLICE_SDC) tools/synth.tcl tools/tools.mk $(PLATFORM) FORCE
	$(call stamp,$(SYNTH_FIGURES))
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call run,synthesis of prs_slice,$(SLICE)/logs/synth.log,$(slice_synth_env) $(SYNTH_RUN))

# Floorplan with scan flops, then the power grid
$(SLICE)/floorplan.stamp: $(SLICE)/synth.v flow/prs_slice/floorplan.tcl flow/common/scan_swap.tcl \
        $(FLOW_COMMON) $(SLICE_SDC) FORCE
	$(call stamp)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call run,floorplan of prs_slice,$(SLICE)/logs/floorplan.log,$(slice_flow_env) $(PNR_RUN) flow/prs_slice/floorplan.tcl)

$(SLICE)/pdn.stamp: $(SLICE)/floorplan.odb flow/prs_slice/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/pdn.odb: $(SLICE)/pdn.stamp
	$(call run,power grid of prs_slice,$(SLICE)/logs/pdn.log,$(slice_flow_env) $(PNR_RUN) flow/prs_slice/pdn.tcl)

# Global placement with chain stitching, then repairs and detailed placement
$(SLICE)/gpl.stamp: $(SLICE)/pdn.odb flow/prs_slice/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
        $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp,$(SPARE_PLAN))
$(SLICE)/gpl.odb: $(SLICE)/gpl.stamp
	$(call run,global placement of prs_slice,$(SLICE)/logs/gpl.log,PLACE_PHASE=global $(slice_flow_env) $(PNR_RUN) flow/prs_slice/place.tcl)

$(SLICE)/place.stamp: $(SLICE)/gpl.odb flow/prs_slice/place.tcl flow/common/spares.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp)
$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(call run,placement of prs_slice,$(SLICE)/logs/place.log,PLACE_PHASE=detail $(slice_flow_env) $(PNR_RUN) flow/prs_slice/place.tcl)

# Clock tree with timing repair at both corners
$(SLICE)/cts.stamp: $(SLICE)/place.odb flow/prs_slice/cts.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp)
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(call run,clock tree of prs_slice,$(SLICE)/logs/cts.log,$(slice_flow_env) $(PNR_RUN) flow/prs_slice/cts.tcl)

# Global and detailed routing on M2 to M6, then fillers
$(SLICE)/route.stamp: $(SLICE)/cts.odb flow/prs_slice/route.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp)
$(SLICE)/route.odb: $(SLICE)/route.stamp
	$(call run,routing of prs_slice,$(SLICE)/logs/route.log,$(slice_flow_env) $(PNR_RUN) flow/prs_slice/route.tcl)

# Final database, netlist and parasitics, then the GDS with the cells' layouts merged in
SLICE_FINAL := $(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef
$(SLICE)/final.stamp: $(SLICE)/route.odb flow/prs_slice/finish.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp)
$(SLICE_FINAL) &: $(SLICE)/final.stamp
	$(call run,final database of prs_slice,$(SLICE)/logs/finish.log,$(slice_flow_env) $(PNR_RUN) flow/prs_slice/finish.tcl)

CELL_GDS := $(shell tclsh $(PLATFORM) gds)
LAYER_TECH := $(shell tclsh $(PLATFORM) lyt)
$(SLICE)/final.gds: $(SLICE)/final.def flow/common/merge_gds.py $(PLATFORM)
	$(call run,GDS of prs_slice,$(SLICE)/logs/gds.log,klayout -zz -r flow/common/merge_gds.py \
	    -rd routed=$< -rd gds=$@ -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" \
	    -rd tech=$(LAYER_TECH) -rd black_boxes=fakeregfile_64x64)

# Floorplan and scan targets on a placed stage (CI checks the slice at place, the top at gpl)
CHECK_STAGE ?= place
check-floorplan-slice: $(SLICE)/$(CHECK_STAGE).odb
	$(call run,floorplan check of prs_slice,$(SLICE)/logs/check_floorplan.log,CHECK_DB=$< \
	    CHECK_LIMITS=signoff/prs_slice$(SIZE_TAG).limits.toml $(PNR_RUN) flow/check_floorplan.tcl)

# Equivalence of the last netlist of the flow (EQ_STAGE) with the RTL, scan_en held low and scan_out left out.
# The check refuses paths through links, so it runs in the real folder with its inputs in in/.
EQ_STAGE ?= place
SLICE_EQ := $(SLICE)/equiv
slice_reference = $(call equiv_reference,prs_slice,$(SS_CELL_LIBS),fakeregfile_64x64,scan_out,$(SLICE_EQ)/in/ref.v,$(SLICE_SOURCES))
slice_export = EXPORT_DB=$(SLICE)/$(EQ_STAGE).odb EXPORT_NETLIST=$(SLICE_EQ)/in/net.v EXPORT_REMOVE_PORTS='scan_out*' \
    $(slice_flow_env) $(PNR_RUN) flow/common/export_netlist.tcl
slice_job = $(call equiv_job,$(SLICE_EQ),$(SLICE)/stages,prs_slice,core_clk,scan_en 0,$(SS_CELL_LIBS))

equiv-slice: $(SLICE)/$(EQ_STAGE).odb $(SLICE)/synth.v
	@rm -rf $(SLICE_EQ) && mkdir -p $(SLICE_EQ)/in
	$(call run,equivalence reference of prs_slice,$(SLICE_EQ)/ref.log,$(slice_reference))
	$(call run,netlist of prs_slice after $(EQ_STAGE),$(SLICE_EQ)/export.log,$(slice_export))
	$(call run,equivalence job,$(SLICE_EQ)/job.log,$(slice_job))
	$(call run,equivalence of prs_slice after $(EQ_STAGE) with the RTL,$(SLICE_EQ)/run.log,\
	    (cd $$(realpath $(SLICE_EQ)) && $(EQUIV_RUN) job.yaml))

# Abstract views for the top, from the final database with its tree and parasitics: LEF, and Liberty
# written one corner a session from an SDC without drivers
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/prs_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/prs_slice_$(corner).lib)
abstract-slice: $(SLICE_VIEW_FILES)

slice_view_env = SDC_VIEWS=$(SLICE_VIEWS)/prs_slice_views.sdc $(slice_flow_env)

$(SLICE_VIEWS)/prs_slice_views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE)/abstract.stamp: $(SLICE_FINAL) $(SLICE_VIEWS)/prs_slice_views.sdc flow/prs_slice/abstract.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE_VIEW_FILES) &: $(SLICE)/abstract.stamp
	$(call run,slice LEF,$(SLICE)/logs/abstract_lef.log,VIEW=lef $(slice_flow_env) $(PNR_RUN) flow/prs_slice/abstract.tcl)
	$(call run,slice SS view,$(SLICE)/logs/abstract_SS.log,VIEW=SS $(slice_view_env) $(PNR_RUN) flow/prs_slice/abstract.tcl)
	$(call run,slice TT view,$(SLICE)/logs/abstract_TT.log,VIEW=TT $(slice_view_env) $(PNR_RUN) flow/prs_slice/abstract.tcl)
	$(call run,slice FF view,$(SLICE)/logs/abstract_FF.log,VIEW=FF $(slice_view_env) $(PNR_RUN) flow/prs_slice/abstract.tcl)

# Whole sign-off of the slice, one whole run on the machine at a time. SIGNOFF_ARGS passes options
# such as --seed N (another draw of mutants and DRC windows) or --record.
SIGNOFF_LOCK ?= build/signoff.lock
SIGNOFF_ARGS ?=
signoff-slice: $(SLICE)/final.def $(SLICE)/final.gds $(SLICE)/synth.v
	flock $(SIGNOFF_LOCK) signoff run signoff/prs_slice$(SIZE_TAG).toml $(SIGNOFF_ARGS)

clean-slice:
	rm -rf $(SLICE)

# ---------------------------------------------------------------- own checks

# Scan shift, four-state reset, flat timing and the targets that sign-off does not measure
-include tests/checks.mk

# ---------------------------------------------------------------- top

# The top level's targets end in -top and come from its own include.
TOP_MK := flow/prs_top/top.mk
ifneq ($(wildcard $(TOP_MK)),)
include $(TOP_MK)
else
%-top:
	@echo "$(TOP_MK) is missing, so there is no target $@" >&2; exit 1
endif

# ---------------------------------------------------------------- ECO revision and hand-off views

# The RTL patch and the ECO revision's tests, the ECO stage on the routed slice, the top with the
# changed slice, and the views for chip integration
-include eco/eco.mk
-include tests/gate_edges.mk
-include flow/prs_slice/eco.mk
-include flow/prs_top/top_eco.mk
-include flow/handoff.mk

# ---------------------------------------------------------------- sign-off of both levels

# The top's levels check reads the slice's own whole run, so each slice goes before its top. The
# hand-off views come first, since sign-off holds the committed pin order to the built one.
.PHONY: signoff signoff-top signoff-slice-eco signoff-top-eco
signoff-top: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/synth.v
	flock $(SIGNOFF_LOCK) signoff run signoff/prs_top$(SIZE_TAG).toml $(SIGNOFF_ARGS)

signoff-slice-eco: eco-rtl $(SLICE_ECO)/final.def $(SLICE_ECO)/final.gds $(SLICE_ECO)/synth.v
	flock $(SIGNOFF_LOCK) signoff run signoff/prs_slice$(SIZE_TAG)_eco.toml $(SIGNOFF_ARGS)

signoff-top-eco: eco-rtl $(TOP_ECO)/final.odb $(TOP_ECO)/final.gds $(TOP)/synth.v
	flock $(SIGNOFF_LOCK) signoff run signoff/prs_top$(SIZE_TAG)_eco.toml $(SIGNOFF_ARGS)

# Both levels in both revisions, then the own checks of each revision and of the views. Every ECO top
# keeps its base layout whole, which sign-off's frozen check does not compare with itself:
# eco-top-unchanged stands in there (see signoff/pending).
ECO_TOP_KEEPS_BASE := 1
signoff:
	$(MAKE) handoff REV=all
	$(MAKE) signoff-slice
	$(MAKE) signoff-slice-eco
	$(MAKE) signoff-top
	$(MAKE) signoff-top-eco
	$(if $(ECO_TOP_KEEPS_BASE),$(MAKE) eco-top-unchanged)
	$(MAKE) checks
	$(MAKE) checks CHECKS_REV=eco
	$(MAKE) check-handoff REV=all

# ---------------------------------------------------------------- pictures

# Routed pictures of both levels for the run records, drawn by OpenROAD without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) openroad -no_init -no_splash -exit flow/common/picture.tcl
.PHONY: pictures
pictures: $(SLICE)/final.def $(TOP)/final.def $(SLICE_ECO)/final.def
	PICTURE_DEF=$(SLICE)/final.def PICTURE_EXTRA_LEFS= PICTURE_WIDTH=800 PICTURE_PNG=runs/slice$(SIZE_TAG)_route.png $(PICTURE_RUN)
	PICTURE_DEF=$(TOP)/final.def PICTURE_EXTRA_LEFS=$(TOP)/slice/prs_slice.lef PICTURE_WIDTH=1400 PICTURE_PNG=runs/top$(SIZE_TAG)_route.png $(PICTURE_RUN)
	$(SPARE_PICTURE) --def $(SLICE_ECO)/final.def --eco --width 800 --title "prs_slice$(SIZE_TAG), spares and those the ECO uses" --out runs/slice$(SIZE_TAG)_spares.png
	$(SPARE_PICTURE) --def $(TOP)/final.def --lef $(TOP)/slice/prs_slice.lef --width 1000 --title "prs_top$(SIZE_TAG), spares" --out runs/top$(SIZE_TAG)_spares.png

# Spare cells by group, drawn by KLayout's Python module
PICTURE_LEFS = $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
SPARE_PICTURE = env -u DISPLAY $${PYTHON_EXE:-python3} flow/common/spare_picture.py $(PICTURE_LEFS)
