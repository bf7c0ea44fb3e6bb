# ECO revision of the slice, on the routed base slice

SLICE_ECO := build/prs_slice_eco
slice_eco_env = DESIGN=prs_slice BUILD_DIR=$(SLICE_ECO) THREADS=$(THREADS) \
    SDC_FUNC=$(SLICE_SDC) SDC_FLOW=$(SLICE_FLOW_SDC)

.PHONY: synth-slice-eco patch-slice-eco route-slice-eco final-slice-eco eco-slice eco-report equiv-slice-eco
synth-slice-eco: $(SLICE_ECO)/synth.v
patch-slice-eco: $(SLICE_ECO)/patch.tcl
route-slice-eco: $(SLICE_ECO)/route.odb
final-slice-eco: $(SLICE_ECO)/final.def $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.gds
eco-slice: final-slice-eco eco-report

# Synthesis of the patched RTL with the base's script and settings
slice_eco_synth_env = $(subst SYNTH_OUT=$(SLICE),SYNTH_OUT=$(SLICE_ECO),$(subst SYNTH_INCLUDE=rtl,SYNTH_INCLUDE=$(ECO_RTL_DIR),\
    $(subst SYNTH_SOURCES="$(SLICE_SOURCES)",SYNTH_SOURCES="$(ECO_SLICE_SOURCES)",$(slice_synth_env))))

$(SLICE_ECO)/synth.stamp: $(ECO_RTL_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk $(PLATFORM) FORCE
	$(call stamp,$(SYNTH_FIGURES) $(ECO_SLICE_SOURCES))
$(SLICE_ECO)/synth.v: $(SLICE_ECO)/synth.stamp
	$(call run,synthesis of the ECO prs_slice,$(SLICE_ECO)/logs/synth.log,$(slice_eco_synth_env) $(SYNTH_RUN))

# Patch from the changed registers' cones in the new netlist. Only registers of the walk logic are
# compared, since the patch changes no other module and every output of that module is a register.
$(SLICE_ECO)/patch.stamp: $(SLICE_ECO)/synth.v $(SLICE)/synth.v $(SLICE)/final.v flow/prs_slice/eco_patch.py $(PLATFORM) FORCE
	$(call stamp)
$(SLICE_ECO)/patch.tcl: $(SLICE_ECO)/patch.stamp
	$(call run,patch of prs_slice,$(SLICE_ECO)/logs/patch.log,python3 flow/prs_slice/eco_patch.py --scope 'u_walk.*' \
	    --base-synth $(SLICE)/synth.v --eco-synth $(SLICE_ECO)/synth.v --layout $(SLICE)/final.v \
	    --lefs $(LEFS) --libs $(SS_CELL_LIBS) --tcl $@ --report $(SLICE_ECO)/patch.txt)

# Patched, placed and rerouted database
$(SLICE_ECO)/route.stamp: $(SLICE_ECO)/patch.tcl $(SLICE)/final.odb flow/prs_slice/eco.tcl $(FLOW_COMMON) \
        $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp)
$(SLICE_ECO)/route.odb: $(SLICE_ECO)/route.stamp
	$(call run,ECO of prs_slice,$(SLICE_ECO)/logs/eco.log,ECO_BASE_DB=$(SLICE)/final.odb ECO_PATCH=$(SLICE_ECO)/patch.tcl \
	    $(slice_eco_env) $(PNR_RUN) flow/prs_slice/eco.tcl)

# Final views and GDS, as for the base
SLICE_ECO_FINAL := $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.def $(SLICE_ECO)/final.v $(SLICE_ECO)/final.spef
$(SLICE_ECO)/final.stamp: $(SLICE_ECO)/route.odb flow/prs_slice/finish.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp)
$(SLICE_ECO_FINAL) &: $(SLICE_ECO)/final.stamp
	$(call run,final database of the ECO prs_slice,$(SLICE_ECO)/logs/finish.log,$(slice_eco_env) $(PNR_RUN) flow/prs_slice/finish.tcl)

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.def flow/common/merge_gds.py $(PLATFORM)
	$(call run,GDS of the ECO prs_slice,$(SLICE_ECO)/logs/gds.log,klayout -zz -r flow/common/merge_gds.py \
	    -rd routed=$< -rd gds=$@ -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" \
	    -rd tech=$(LAYER_TECH) -rd black_boxes=fakeregfile_64x64)

# Cells added, removed and moved against the base, and the ECO targets
eco-report: $(SLICE_ECO)/final.def $(SLICE)/final.def
	$(call run,ECO report of prs_slice,$(SLICE_ECO)/logs/eco_report.log,python3 tests/layout/check_eco.py \
	    --base $(SLICE)/final.def --eco $(SLICE_ECO)/final.def --report $(SLICE_ECO)/reports/eco_report.txt)

# Equivalence of the ECO layout with the patched RTL, as for the base
SLICE_ECO_EQ := $(SLICE_ECO)/equiv
slice_eco_reference = $(call equiv_reference,prs_slice,$(SS_CELL_LIBS),fakeregfile_64x64,scan_out,$(SLICE_ECO_EQ)/in/ref.v,$(ECO_SLICE_SOURCES))
slice_eco_export = EXPORT_DB=$(SLICE_ECO)/final.odb EXPORT_NETLIST=$(SLICE_ECO_EQ)/in/net.v EXPORT_REMOVE_PORTS='scan_out*' \
    $(slice_eco_env) $(PNR_RUN) flow/common/export_netlist.tcl
slice_eco_job = $(call equiv_job,$(SLICE_ECO_EQ),$(SLICE_ECO)/stages,prs_slice,core_clk,scan_en 0,$(SS_CELL_LIBS))

equiv-slice-eco: $(SLICE_ECO)/final.odb $(SLICE_ECO)/synth.v $(ECO_RTL_FILES)
	@rm -rf $(SLICE_ECO_EQ) && mkdir -p $(SLICE_ECO_EQ)/in
	$(call run,equivalence reference of the ECO prs_slice,$(SLICE_ECO_EQ)/ref.log,$(slice_eco_reference))
	$(call run,netlist of the ECO prs_slice,$(SLICE_ECO_EQ)/export.log,$(slice_eco_export))
	$(call run,equivalence job,$(SLICE_ECO_EQ)/job.log,$(slice_eco_job))
	$(call run,equivalence of the ECO prs_slice with the patched RTL,$(SLICE_ECO_EQ)/run.log,\
	    (cd $$(realpath $(SLICE_ECO_EQ)) && $(EQUIV_RUN) job.yaml))
