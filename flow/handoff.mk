# Hand-off views for chip integration, included by the Makefile

# REV picks the revision: base, eco or all. Each revision's views are written from its own final
# databases into build/handoff/REV/VIEW/, where VIEW is the level's name with the size's tag (prs_slice,
# prs_slice_96), which every file of the view carries too.
REV ?= base
HANDOFF := build/handoff
HANDOFF_REVS := $(if $(filter all,$(REV)),base eco,$(REV))
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift

.PHONY: handoff check-handoff handoff-pin-order
handoff: $(foreach rev,$(HANDOFF_REVS),$(HANDOFF)/$(rev)/views$(SIZE_TAG).done)
check-handoff: $(foreach rev,$(HANDOFF_REVS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/$(rev)/check$(SIZE_TAG)_$(mode)_$(corner).log)))

# Copy the built pin order over the committed one, after a change of pins that is meant
handoff-pin-order: handoff
	@for rev in $(HANDOFF_REVS); do for level in prs_slice$(SIZE_TAG) prs_top$(SIZE_TAG); do \
	    mkdir -p handoff/$$rev; cp $(HANDOFF)/$$rev/$$level/$${level}_pins.csv handoff/$$rev/; \
	    echo "handoff: copied the $$rev pin order of $$level to handoff/$$rev/"; \
	done; done

# Views of one level in one revision: $(1) revision, $(2) level, $(3) its final databases, $(4) the
# constraints for its timing views, $(5) the timing views of blocks inside it, CORNER for the corner
define handoff_level
$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG).v: $(3)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit gives one set of extraction rules, so the slow corner's maximum and the fast corner's
# minimum RC are the same extraction.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_$(corner).spef): $(3)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG).lef: $(3)/final.odb flow/handoff/abstract.tcl $(PLATFORM)
	@mkdir -p $$(@D)
	$$(call run,$(1) $(2)$(SIZE_TAG) LEF,$(HANDOFF)/$(1)/logs/$(2)$(SIZE_TAG)_lef.log,VIEW_DB=$$< VIEW_LEF=$$@ THREADS=$(THREADS) \
	    $(PNR_RUN) flow/handoff/abstract.tcl)

$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_pins.csv: $(3)/final.odb flow/handoff/pin_order.tcl
	@mkdir -p $$(@D)
	$$(call run,$(1) $(2)$(SIZE_TAG) pin order,$(HANDOFF)/$(1)/logs/$(2)$(SIZE_TAG)_pins.log,VIEW_DB=$$< VIEW_PINS=$$@ \
	    $(PNR_RUN) flow/handoff/pin_order.tcl)

# The timing views leave scan_en free, so that they keep the arcs of every scan port: the slice's
# through the layout constraints that unset its case analysis, the top's by leaving that out.
$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_views.sdc: $(4)
	@mkdir -p $$(@D)
	{ grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]' $(firstword $(4)); \
	  $(if $(word 2,$(4)),grep -v '^source' $(word 2,$(4));) } > $$@

$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_%.lib: $(3)/final.odb $(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_SS.spef $(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_views.sdc \
        $(subst CORNER,%,$(5)) flow/handoff/timing_view.tcl $(PLATFORM)
	$$(call run,$(1) $(2)$(SIZE_TAG) $$* view,$(HANDOFF)/$(1)/logs/$(2)$(SIZE_TAG)_$$*.log,VIEW_CORNER=$$* VIEW_DB=$$< \
	    VIEW_SPEF=$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_SS.spef VIEW_SDC=$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_views.sdc \
	    VIEW_BLOCK_LIBS="$(subst CORNER,$$*,$(5))" VIEW_LIB=$$@ THREADS=$(THREADS) $(PNR_RUN) flow/handoff/timing_view.tcl)

$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_%.sdc: constraints/$(2)$(GRADE_TAG)_%.sdc $(3)/final.odb $(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_SS.spef \
        $(subst CORNER,SS,$(5)) $(subst CORNER,FF,$(5)) flow/handoff/constraints.tcl $(PLATFORM)
	$$(call run,$(1) $(2)$(SIZE_TAG) $$* constraints,$(HANDOFF)/$(1)/logs/$(2)$(SIZE_TAG)_$$*_sdc.log,VIEW_MODE_SDC=$$< VIEW_DB=$(3)/final.odb \
	    VIEW_SPEF=$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)_SS.spef VIEW_BLOCK_LIBS="$(5)" VIEW_SDC=$$@ THREADS=$(THREADS) \
	    $(PNR_RUN) flow/handoff/constraints.tcl)

handoff_$(1)_files += $(foreach view,.gds .v .lef _pins.csv $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(HANDOFF)/$(1)/$(2)$(SIZE_TAG)/$(2)$(SIZE_TAG)$(view))
endef

# Views of both levels in one revision: $(1) revision, $(2) the slice's databases, $(3) the top's
define handoff_revision
$(call handoff_level,$(1),prs_slice,$(2),$(SLICE_SDC) $(SLICE_FLOW_SDC),)
$(call handoff_level,$(1),prs_top,$(3),$(TOP_SDC),$(HANDOFF)/$(1)/prs_slice$(SIZE_TAG)/prs_slice$(SIZE_TAG)_CORNER.lib)

$(HANDOFF)/$(1)/views$(SIZE_TAG).done: $$(handoff_$(1)_files)
	@ls -l $$^ | awk '{ print "handoff:", $$$$5, $$$$9 }'
	@touch $$@

# Read every view back and time the top with them, one mode and corner a session
$(HANDOFF)/$(1)/check$(SIZE_TAG)_%.log: $(HANDOFF)/$(1)/views$(SIZE_TAG).done flow/handoff/check_views.tcl $(PLATFORM)
	$$(call run,$(1) view check $$*,$$@.tmp,CHECK_VIEWS=$(HANDOFF)/$(1) CHECK_SIZE_TAG=$(SIZE_TAG) CHECK_MODE=$$(word 1,$$(subst _, ,$$*)) \
	    CHECK_CORNER=$$(word 2,$$(subst _, ,$$*)) THREADS=$(THREADS) openroad -no_init -no_splash -exit flow/handoff/check_views.tcl)
	@grep -q '^PASS ' $$@.tmp && mv $$@.tmp $$@
endef

$(eval $(call handoff_revision,base,$(SLICE),$(TOP)))
$(eval $(call handoff_revision,eco,$(SLICE_ECO),$(TOP_ECO)))
