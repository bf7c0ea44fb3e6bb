# ECO revision of the slice, on the routed base slice

SLICE_ECO := build/prs_slice$(SIZE_TAG)_eco
slice_eco_env = DESIGN=prs_slice BUILD_DIR=$(SLICE_ECO) THREADS=$(THREADS) \
    SDC_FUNC=$(SLICE_SDC) SDC_FLOW=$(SLICE_FLOW_SDC)

.PHONY: synth-slice-eco patch-slice-eco route-slice-eco final-slice-eco eco-slice eco-report equiv-slice-eco
synth-slice-eco: $(SLICE_ECO)/synth.v
patch-slice-eco: $(SLICE_ECO)/patch.tcl
route-slice-eco: $(SLICE_ECO)/route.odb
final-slice-eco: $(SLICE_ECO)/final.def $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.gds
eco-slice: final-slice-eco eco-report

# Synthesis of the patched RTL with the base's script and settings
slice_eco_synth_env = $(subst SYNTH_OUT=$(SLICE),SYNTH_OUT=$(SLICE_ECO),$(subst SYNTH_INCLUDE=$(SIZE_INCLUDE),SYNTH_INCLUDE=$(ECO_RTL_DIR)/size$(SIZE),\
    $(subst SYNTH_SOURCES="$(SLICE_SOURCES)",SYNTH_SOURCES="$(ECO_SLICE_SOURCES)",$(slice_synth_env))))

$(SLICE_ECO)/synth.stamp: $(ECO_RTL_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk $(PLATFORM) FORCE
	$(call stamp,$(SYNTH_FIGURES) $(ECO_SLICE_SOURCES))
$(SLICE_ECO)/synth.v: $(SLICE_ECO)/synth.stamp
	$(call run,synthesis of the ECO prs_slice,$(SLICE_ECO)/logs/synth.log,$(slice_eco_synth_env) $(SYNTH_RUN))

# The ECO is made in the metal layers alone (ECO_METHOD = metal): its new logic is mapped onto the kinds
# of spare cells that the base holds, and its dead cells stay in place, tied off. ECO_METHOD = cells adds
# and removes cells as release 1.0 did.
ECO_METHOD ?= metal
SPARE_KINDS := $(addsuffix _ASAP7_75t_SL,AND2x2 AO21x1 AO22x1 INVx1 MAJx2 NAND2x1 NOR2x1 OA21x2 OA22x2 OR2x2 XNOR2x1 BUFx2)
eco_patch_options = $(if $(filter metal,$(ECO_METHOD)),--metal-only --spare-kinds $(SPARE_KINDS) \
    --map-command "$(SPARE_MAP_RUN)" --cone $(SLICE_ECO)/cone.v)
eco_script = flow/prs_slice/$(if $(filter metal,$(ECO_METHOD)),eco_metal.tcl,eco.tcl)

# Patch from the changed registers' cones in the new netlist. Only registers of the walk logic are
# compared, since the patch changes no other module and every output of that module is a register.
$(SLICE_ECO)/patch.stamp: $(SLICE_ECO)/synth.v $(SLICE)/synth.v $(SLICE)/final.v flow/prs_slice/eco_patch.py \
        tools/spare_map.tcl $(PLATFORM) FORCE
	$(call stamp,$(ECO_METHOD) $(SPARE_KINDS))
$(SLICE_ECO)/patch.tcl: $(SLICE_ECO)/patch.stamp
	$(call run,patch of prs_slice,$(SLICE_ECO)/logs/patch.log,python3 flow/prs_slice/eco_patch.py --scope 'u_walk.*' \
	    --base-synth $(SLICE)/synth.v --eco-synth $(SLICE_ECO)/synth.v --layout $(SLICE)/final.v \
	    --lefs $(LEFS) --libs $(SS_CELL_LIBS) --tcl $@ --report $(SLICE_ECO)/patch.txt $(eco_patch_options))

# Patched and rerouted database
$(SLICE_ECO)/route.stamp: $(SLICE_ECO)/patch.tcl $(SLICE)/final.odb $(eco_script) $(FLOW_COMMON) \
        $(SLICE_SDC) $(SLICE_FLOW_SDC) FORCE
	$(call stamp,$(ECO_METHOD))
$(SLICE_ECO)/route.odb: $(SLICE_ECO)/route.stamp
	$(call run,ECO of prs_slice,$(SLICE_ECO)/logs/eco.log,ECO_BASE_DB=$(SLICE)/final.odb ECO_PATCH=$(SLICE_ECO)/patch.tcl \
	    $(slice_eco_env) $(PNR_RUN) $(eco_script))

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
	    $(if $(filter metal,$(ECO_METHOD)),--metal-only) \
	    --base $(SLICE)/final.def --eco $(SLICE_ECO)/final.def --report $(SLICE_ECO)/reports/eco_report.txt)

# Metal-only report on doctored copies of the base: one signal net stretched must pass, and one filler
# moved by a site or one clock net stretched must each fail for that reason
.PHONY: eco-report-test
eco-report-test: $(SLICE)/final.def
	$(call run,metal-only ECO report on doctored layouts,build/eco_report_test/test.log,\
	    python3 tests/layout/check_eco_test.py --base $(SLICE)/final.def --work build/eco_report_test)

# Equivalence of the ECO layout with the patched RTL, as for the base. Spare flops that the metal-only
# ECO took for new registers are named as those registers in the checker's copy of the netlist.
SLICE_ECO_EQ := $(SLICE_ECO)/equiv
slice_eco_reference = $(call equiv_reference,prs_slice,$(SS_CELL_LIBS),fakeregfile_64x64,scan_out,$(SLICE_ECO_EQ)/in/ref.v,$(ECO_SLICE_SOURCES))
slice_eco_export = EXPORT_DB=$(SLICE_ECO)/final.odb EXPORT_NETLIST=$(SLICE_ECO_EQ)/in/net.v EXPORT_REMOVE_PORTS='scan_out*' \
    $(slice_eco_env) $(PNR_RUN) flow/common/export_netlist.tcl
slice_eco_job = $(call equiv_job,$(SLICE_ECO_EQ),$(SLICE_ECO)/stages,prs_slice,core_clk,scan_en 0,$(SS_CELL_LIBS))

equiv-slice-eco: $(SLICE_ECO)/final.odb $(SLICE_ECO)/synth.v $(ECO_RTL_FILES)
	@rm -rf $(SLICE_ECO_EQ) && mkdir -p $(SLICE_ECO_EQ)/in
	$(call run,equivalence reference of the ECO prs_slice,$(SLICE_ECO_EQ)/ref.log,$(slice_eco_reference))
	$(call run,netlist of the ECO prs_slice,$(SLICE_ECO_EQ)/export.log,$(slice_eco_export))
	$(if $(filter metal,$(ECO_METHOD)),@python3 flow/prs_slice/name_spare_flops.py $(SLICE_ECO_EQ)/in/net.v \
	    $(SLICE_ECO)/patch.tcl $(SLICE_ECO)/logs/eco.log)
	$(call run,equivalence job,$(SLICE_ECO_EQ)/job.log,$(slice_eco_job))
	$(call run,equivalence of the ECO prs_slice with the patched RTL,$(SLICE_ECO_EQ)/run.log,\
	    (cd $$(realpath $(SLICE_ECO_EQ)) && $(EQUIV_RUN) job.yaml))

# Test of the ECO stage's steps for a new flop (clock leaf, scan enable, chain), which the ECO itself
# does not take, since it adds no flop. A test patch of the base RTL adds one register to the walk
# logic; its function does not matter here. The stage runs on the routed base slice as for the ECO,
# in a folder of its own, and the test passes when the report counts that one flop on an existing
# clock leaf and the chain trace finds every scan flop in a chain, the new one in the chain of the
# flop whose leaf it took, one flop longer than in the base.
ECO_FLOP := build/eco_flop_test$(SIZE_TAG)
ECO_FLOP_PATCH := tests/eco/walk_flop.patch
ECO_FLOP_SOURCES := $(patsubst rtl/%,$(ECO_FLOP)/rtl/%,$(SLICE_SOURCES))
eco_flop_synth_env = $(subst SYNTH_OUT=$(SLICE),SYNTH_OUT=$(ECO_FLOP),$(subst SYNTH_INCLUDE=$(SIZE_INCLUDE),SYNTH_INCLUDE=$(ECO_FLOP)/rtl/size$(SIZE),\
    $(subst SYNTH_SOURCES="$(SLICE_SOURCES)",SYNTH_SOURCES="$(ECO_FLOP_SOURCES)",$(slice_synth_env))))
eco_flop_env = DESIGN=prs_slice BUILD_DIR=$(ECO_FLOP) THREADS=$(THREADS) SDC_FUNC=$(SLICE_SDC) SDC_FLOW=$(SLICE_FLOW_SDC)

.PHONY: eco-flop-test
eco-flop-test: $(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/synth.v
	@rm -rf $(ECO_FLOP) && mkdir -p $(ECO_FLOP)/scan_base $(ECO_FLOP)/scan
	@cp -r rtl $(ECO_FLOP)/rtl
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_FLOP) -i $(CURDIR)/$(ECO_FLOP_PATCH) \
	    || { echo "eco_flop_test: FAIL, $(ECO_FLOP_PATCH) does not apply to rtl/" >&2; exit 1; }
	$(call run,synthesis of the test RTL,$(ECO_FLOP)/logs/synth.log,$(eco_flop_synth_env) $(SYNTH_RUN))
	$(call run,patch of the test RTL,$(ECO_FLOP)/logs/patch.log,python3 flow/prs_slice/eco_patch.py --scope 'u_walk.*' \
	    --base-synth $(SLICE)/synth.v --eco-synth $(ECO_FLOP)/synth.v --layout $(SLICE)/final.v \
	    --lefs $(LEFS) --libs $(SS_CELL_LIBS) --tcl $(ECO_FLOP)/patch.tcl --report $(ECO_FLOP)/patch.txt)
	@grep -q '^eco_add_flop ' $(ECO_FLOP)/patch.tcl || { echo "eco_flop_test: FAIL, the patch adds no flop" >&2; exit 1; }
	$(call run,ECO stage with the test patch,$(ECO_FLOP)/logs/eco.log,ECO_BASE_DB=$(SLICE)/final.odb \
	    ECO_PATCH=$(ECO_FLOP)/patch.tcl $(eco_flop_env) $(PNR_RUN) flow/prs_slice/eco.tcl)
	@grep -E '^eco: .* on clknet_leaf_[0-9]+_core_clk, in the chain behind ' $(ECO_FLOP)/logs/eco.log \
	    || { echo "eco_flop_test: FAIL, the stage reports no clock leaf and chain for a new flop" >&2; exit 1; }
	@python3 tests/layout/check_eco.py --base $(SLICE)/final.def --eco $(ECO_FLOP)/route.def \
	    --report $(ECO_FLOP)/eco_report.txt > $(ECO_FLOP)/logs/eco_report.log 2>&1 \
	    || { cat $(ECO_FLOP)/logs/eco_report.log; exit 1; }
	@grep -A2 '^flops_added' $(ECO_FLOP)/eco_report.txt; grep -E '^  flop .* clock ' $(ECO_FLOP)/eco_report.txt
	@grep -qx 'flops_added 1' $(ECO_FLOP)/eco_report.txt \
	    || { echo "eco_flop_test: FAIL, the report does not count one added flop" >&2; exit 1; }
	$(call run,netlist of the test layout,$(ECO_FLOP)/logs/export.log,EXPORT_DB=$(ECO_FLOP)/route.odb \
	    EXPORT_NETLIST=$(ECO_FLOP)/route.v EXPORT_REMOVE_PORTS= $(eco_flop_env) $(PNR_RUN) flow/common/export_netlist.tcl)
	@SCAN_TOP=prs_slice SCAN_WORK=$(ECO_FLOP)/scan_base SCAN_NETLISTS=$(SLICE)/final.v \
	    $(PNR_RUN) tests/scan/scan_chains.tcl > $(ECO_FLOP)/logs/chains_base.log 2>&1 \
	    || { grep -E '^scan_chains:|^Error' $(ECO_FLOP)/logs/chains_base.log; exit 1; }
	@SCAN_TOP=prs_slice SCAN_WORK=$(ECO_FLOP)/scan SCAN_NETLISTS=$(ECO_FLOP)/route.v \
	    $(PNR_RUN) tests/scan/scan_chains.tcl > $(ECO_FLOP)/logs/chains.log 2>&1 \
	    || { grep -E '^scan_chains:|^Error' $(ECO_FLOP)/logs/chains.log; exit 1; }
	@tclsh tests/layout/check_flop_chain.tcl $(ECO_FLOP)/scan_base/prs_slice.chains \
	    $(ECO_FLOP)/scan/prs_slice.chains $(ECO_FLOP)/logs/eco.log

# Test of the metal-only ECO stage's steps for a new register, which the walk ECO does not take. A test
# patch of the base RTL adds one register to the walk logic, behind the decrement strobe, which then gates
# that strobe; its function does not matter here. Synthesis of the changed walk logic differs from the
# base's in the cones of 22 registers, and their patch took 11 OA22x2 gates, more than the slice's 8 spares
# of that kind, so the test maps it onto the other spare kinds alone. Its 173 gates (178 with the stage's
# buffers) are more than the 150 that an ECO may take, so the report is given a bar of 200 gates here; the
# test does not judge timing. The stage takes a spare flop for the register, which already sits on a clock leaf and in a chain. The test passes
# when the metal-only report counts one spare flop taken and finds no cell added, removed or moved and no
# base layer changed, every chain holds the base's flops in the base's order with that spare among them,
# and the routed test layout is proved equal to the test RTL, with the spare named as its register in the
# checker's copy of the netlist (without the name the check finds no pairing and is inconclusive). The
# chain check must then fail on a copy of the test's chains with that spare taken out.
ECO_MFLOP := build/eco_metal_flop_test$(SIZE_TAG)
ECO_MFLOP_PATCH := tests/eco/walk_spare_flop.patch
ECO_MFLOP_KINDS := $(filter-out OA22x2_%,$(SPARE_KINDS))
ECO_MFLOP_SOURCES := $(patsubst rtl/%,$(ECO_MFLOP)/rtl/%,$(SLICE_SOURCES))
eco_mflop_synth_env = $(subst SYNTH_OUT=$(SLICE),SYNTH_OUT=$(ECO_MFLOP),$(subst SYNTH_INCLUDE=$(SIZE_INCLUDE),SYNTH_INCLUDE=$(ECO_MFLOP)/rtl/size$(SIZE),\
    $(subst SYNTH_SOURCES="$(SLICE_SOURCES)",SYNTH_SOURCES="$(ECO_MFLOP_SOURCES)",$(slice_synth_env))))
eco_mflop_env = DESIGN=prs_slice BUILD_DIR=$(ECO_MFLOP) THREADS=$(THREADS) SDC_FUNC=$(SLICE_SDC) SDC_FLOW=$(SLICE_FLOW_SDC)
ECO_MFLOP_EQ := $(ECO_MFLOP)/equiv
eco_mflop_reference = $(call equiv_reference,prs_slice,$(SS_CELL_LIBS),fakeregfile_64x64,scan_out,$(ECO_MFLOP_EQ)/in/ref.v,$(ECO_MFLOP_SOURCES))
eco_mflop_export = EXPORT_DB=$(ECO_MFLOP)/route.odb EXPORT_NETLIST=$(ECO_MFLOP_EQ)/in/net.v EXPORT_REMOVE_PORTS='scan_out*' \
    $(eco_mflop_env) $(PNR_RUN) flow/common/export_netlist.tcl
eco_mflop_job = $(call equiv_job,$(ECO_MFLOP_EQ),$(ECO_MFLOP)/stages,prs_slice,core_clk,scan_en 0,$(SS_CELL_LIBS))

.PHONY: eco-metal-flop-test
eco-metal-flop-test: $(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/synth.v
	@rm -rf $(ECO_MFLOP) && mkdir -p $(ECO_MFLOP)/scan_base $(ECO_MFLOP)/scan $(ECO_MFLOP)/bad $(ECO_MFLOP_EQ)/in
	@cp -r rtl $(ECO_MFLOP)/rtl
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_MFLOP) -i $(CURDIR)/$(ECO_MFLOP_PATCH) \
	    || { echo "eco_metal_flop_test: FAIL, $(ECO_MFLOP_PATCH) does not apply to rtl/" >&2; exit 1; }
	$(call run,synthesis of the test RTL,$(ECO_MFLOP)/logs/synth.log,$(eco_mflop_synth_env) $(SYNTH_RUN))
	$(call run,metal-only patch of the test RTL,$(ECO_MFLOP)/logs/patch.log,python3 flow/prs_slice/eco_patch.py \
	    --scope 'u_walk.*' --base-synth $(SLICE)/synth.v --eco-synth $(ECO_MFLOP)/synth.v --layout $(SLICE)/final.v \
	    --lefs $(LEFS) --libs $(SS_CELL_LIBS) --tcl $(ECO_MFLOP)/patch.tcl --report $(ECO_MFLOP)/patch.txt \
	    --metal-only --spare-kinds $(ECO_MFLOP_KINDS) --map-command "$(SPARE_MAP_RUN)" --cone $(ECO_MFLOP)/cone.v)
	@grep -q '^eco_add_flop ' $(ECO_MFLOP)/patch.tcl || { echo "eco_metal_flop_test: FAIL, the patch adds no register" >&2; exit 1; }
	$(call run,metal-only ECO stage with the test patch,$(ECO_MFLOP)/logs/eco.log,ECO_BASE_DB=$(SLICE)/final.odb \
	    ECO_PATCH=$(ECO_MFLOP)/patch.tcl $(eco_mflop_env) $(PNR_RUN) flow/prs_slice/eco_metal.tcl)
	@python3 tests/layout/check_eco.py --metal-only --max-gates 200 --base $(SLICE)/final.def --eco $(ECO_MFLOP)/route.def \
	    --report $(ECO_MFLOP)/eco_report.txt > $(ECO_MFLOP)/logs/eco_report.log 2>&1 \
	    || { cat $(ECO_MFLOP)/logs/eco_report.log; exit 1; }
	@grep -E '^(components|spare_gates_used|spare_flops_used|cells_retired)' $(ECO_MFLOP)/eco_report.txt
	@grep -qx 'spare_flops_used 1' $(ECO_MFLOP)/eco_report.txt \
	    || { echo "eco_metal_flop_test: FAIL, the report does not count one spare flop taken" >&2; exit 1; }
	$(call run,netlist of the test layout,$(ECO_MFLOP)/logs/export.log,EXPORT_DB=$(ECO_MFLOP)/route.odb \
	    EXPORT_NETLIST=$(ECO_MFLOP)/route.v EXPORT_REMOVE_PORTS= $(eco_mflop_env) $(PNR_RUN) flow/common/export_netlist.tcl)
	@SCAN_TOP=prs_slice SCAN_WORK=$(ECO_MFLOP)/scan_base SCAN_NETLISTS=$(SLICE)/final.v \
	    $(PNR_RUN) tests/scan/scan_chains.tcl > $(ECO_MFLOP)/logs/chains_base.log 2>&1 \
	    || { grep -E '^scan_chains:|^Error' $(ECO_MFLOP)/logs/chains_base.log; exit 1; }
	@SCAN_TOP=prs_slice SCAN_WORK=$(ECO_MFLOP)/scan SCAN_NETLISTS=$(ECO_MFLOP)/route.v \
	    $(PNR_RUN) tests/scan/scan_chains.tcl > $(ECO_MFLOP)/logs/chains.log 2>&1 \
	    || { grep -E '^scan_chains:|^Error' $(ECO_MFLOP)/logs/chains.log; exit 1; }
	@tclsh tests/layout/check_spare_flop_chain.tcl $(ECO_MFLOP)/scan_base/prs_slice.chains \
	    $(ECO_MFLOP)/scan/prs_slice.chains $(ECO_MFLOP)/patch.tcl $(ECO_MFLOP)/logs/eco.log
	$(call run,equivalence reference of the test RTL,$(ECO_MFLOP_EQ)/ref.log,$(eco_mflop_reference))
	$(call run,netlist of the test layout for the equivalence check,$(ECO_MFLOP_EQ)/export.log,$(eco_mflop_export))
	@python3 flow/prs_slice/name_spare_flops.py $(ECO_MFLOP_EQ)/in/net.v $(ECO_MFLOP)/patch.tcl $(ECO_MFLOP)/logs/eco.log
	$(call run,equivalence job,$(ECO_MFLOP_EQ)/job.log,$(eco_mflop_job))
	$(call run,equivalence of the test layout with the test RTL,$(ECO_MFLOP_EQ)/run.log,\
	    (cd $$(realpath $(ECO_MFLOP_EQ)) && $(EQUIV_RUN) job.yaml))
	@tclsh tests/layout/drop_spare_flop.tcl $(ECO_MFLOP)/scan/prs_slice.chains $(ECO_MFLOP)/patch.tcl \
	    $(ECO_MFLOP)/logs/eco.log $(ECO_MFLOP)/bad/prs_slice.chains
	@if tclsh tests/layout/check_spare_flop_chain.tcl $(ECO_MFLOP)/scan_base/prs_slice.chains \
	    $(ECO_MFLOP)/bad/prs_slice.chains $(ECO_MFLOP)/patch.tcl $(ECO_MFLOP)/logs/eco.log > $(ECO_MFLOP)/bad/check.log; then \
	    cat $(ECO_MFLOP)/bad/check.log; echo "eco_metal_flop_test: FAIL, the chain check passed a chain without the taken spare" >&2; exit 1; \
	else grep FAIL $(ECO_MFLOP)/bad/check.log; fi
	@echo "eco_metal_flop_test: PASS"
