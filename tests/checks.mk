# Own checks, included by the Makefile

CHECKS := build/checks

# The checks read sign-off's netlists and parasitics of both levels and the final databases. Before
# sign-off has run, CHECKS_FROM=STAGE (place, cts, route, final) has them read that stage's databases,
# with parasitics estimated from placement, and clocks ideal before the tree.
CHECKS_FROM ?= signoff
ifeq ($(CHECKS_FROM),signoff)
check_outputs := build/signoff
check_stage := final
check_tree_built := 1
else
check_outputs := $(CHECKS)/$(CHECKS_FROM)
check_stage := $(CHECKS_FROM)
check_tree_built := $(if $(filter gpl place,$(CHECKS_FROM)),0,1)
endif
check_netlists := $(check_outputs)/prs_slice/layout/final.v $(check_outputs)/prs_top/layout/final.v

KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
RTL_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: checks check-inputs flat-timing scan-sim xcheck xcheck-gates check-targets macro-landings
checks: flat-timing scan-sim xcheck xcheck-gates check-targets macro-landings

# Netlists and parasitics of both levels
# A stage's databases are written out in the layout of sign-off's folders. Sign-off's own folders are
# only read, never written.
check-inputs:
ifeq ($(CHECKS_FROM),signoff)
	@for file in $(check_netlists); do \
	    if [ -f $$file ]; then echo "checks: reading $$file"; else echo "checks: FAIL, $$file is missing" >&2; exit 1; fi; \
	done
else
	@mkdir -p $(check_outputs)
	@for level in prs_slice prs_top; do \
	    database=build/$$level/$(check_stage).odb; \
	    [ -f $$database ] || { echo "checks: FAIL, $$database is missing" >&2; exit 1; }; \
	    echo "checks: writing the netlist and estimated parasitics of $$database"; \
	    FLAT_OUTPUTS=$(check_outputs) FLAT_ESTIMATE_DB=$$database FLAT_ESTIMATE_LEVEL=$$level \
	        DESIGN=$$level BUILD_DIR=$(check_outputs) THREADS=$(THREADS) \
	        $(PNR_RUN) flow/flat_timing.tcl > $(check_outputs)/$$level.log 2>&1 \
	        || { tail -5 $(check_outputs)/$$level.log; exit 1; }; \
	done
endif

# Flat timing in both modes at the slow and fast corners, each in a session of its own
FLAT := $(CHECKS)/flat_timing
flat-timing: check-inputs
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@echo "== flat timing of prs_top over eight prs_slice netlists from $(check_outputs)"
	@failed=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT)/$${mode}_$$corner.log; \
	    FLAT_OUTPUTS=$(check_outputs) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/prs_top_$$mode.sdc \
	        FLAT_TREE_BUILT=$(check_tree_built) DESIGN=prs_top BUILD_DIR=$(FLAT) THREADS=$(THREADS) \
	        $(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^flat_timing:|^Error|ERROR' $$log || tail -5 $$log; \
	done; \
	printf 'flat_timing: %-6s %-6s %10s %10s %10s %10s %10s %10s  (ps)\n' mode corner "setup WNS" "setup TNS" \
	    "hold WNS" "hold TNS" "port setup" "port hold"; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	    cat $(FLAT)/reports/$$run.summary 2>/dev/null | sed 's/^/flat_timing: /' || echo "flat_timing: $$run did not finish"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; \
	echo "flat_timing: PASS"

# Scan shift through every chain of the linked netlists
SCAN := $(CHECKS)/scan
scan-sim: check-inputs
	@rm -rf $(SCAN) && mkdir -p $(SCAN)
	@echo "== scan shift through every chain of $(check_outputs)"
	@[ $(words $(KIT_MODELS)) -eq 5 ] || { echo "scan: FAIL, the kit's five RVT model files were not found" >&2; exit 1; }
	@tclsh tests/scan/cell_models.tcl $(SCAN)/vt_cells.v $(KIT_MODELS)
	@SCAN_TOP=prs_slice SCAN_WORK=$(SCAN) SCAN_NETLISTS="$(word 1,$(check_netlists))" \
	    $(PNR_RUN) tests/scan/scan_chains.tcl > $(SCAN)/trace_slice.log 2>&1 \
	    || { grep -E '^scan_chains:|^Error' $(SCAN)/trace_slice.log || tail -5 $(SCAN)/trace_slice.log; exit 1; }
	@grep '^scan_chains:' $(SCAN)/trace_slice.log
	@SCAN_TOP=prs_top SCAN_WORK=$(SCAN) SCAN_NETLISTS="$(check_netlists)" \
	    $(PNR_RUN) tests/scan/scan_chains.tcl > $(SCAN)/trace_top.log 2>&1 \
	    || { grep -E '^scan_chains:|^Error' $(SCAN)/trace_top.log || tail -5 $(SCAN)/trace_top.log; exit 1; }
	@grep '^scan_chains:' $(SCAN)/trace_top.log
	@{ echo "+incdir+$(SCAN)"; \
	   for model in $(KIT_MODELS) $(SCAN)/vt_cells.v macros/fakeregfile_64x64.v; do echo "-v $$model"; done; \
	   echo $(check_netlists) tests/scan/prs_scan_tb.sv | tr ' ' '\n'; } > $(SCAN)/files.f
	@tools/sim_check.sh gates $(SCAN)/files.f prs_scan_tb > $(SCAN)/sim.log 2>&1 \
	    || { grep -E '^scan|^SCAN|ERROR|rror' $(SCAN)/sim.log || tail -10 $(SCAN)/sim.log; exit 1; }
	@grep -E '^scan|^SCAN' $(SCAN)/sim.log
	@grep -qx 'SCAN PASS' $(SCAN)/sim.log

# Four-state simulation from X of the top's RTL, and of the linked netlists
XCHECK := $(CHECKS)/xcheck
xcheck:
	@rm -rf $(XCHECK)/rtl && mkdir -p $(XCHECK)/rtl
	@echo "== four-state reset check of the RTL"
	@{ echo "+incdir+rtl"; \
	   for model in $(filter %SEQ_RVT_TT_220101.v,$(KIT_MODELS)); do echo "-v $$model"; done; \
	   echo macros/fakeregfile_64x64.v $(RTL_SOURCES) tests/xcheck/prs_xcheck_tb.sv | tr ' ' '\n'; } > $(XCHECK)/rtl/files.f
	@tools/sim_check.sh rtl $(XCHECK)/rtl/files.f prs_xcheck_tb > $(XCHECK)/rtl/sim.log 2>&1 \
	    || { grep -E '^xcheck|^XCHECK|ERROR|rror' $(XCHECK)/rtl/sim.log || tail -10 $(XCHECK)/rtl/sim.log; exit 1; }
	@grep -E '^xcheck|^XCHECK' $(XCHECK)/rtl/sim.log
	@grep -qx 'XCHECK PASS' $(XCHECK)/rtl/sim.log

xcheck-gates: check-inputs
	@rm -rf $(XCHECK)/gates && mkdir -p $(XCHECK)/gates
	@echo "== four-state reset check of the netlists in $(check_outputs)"
	@[ $(words $(KIT_MODELS)) -eq 5 ] || { echo "xcheck: FAIL, the kit's five RVT model files were not found" >&2; exit 1; }
	@tclsh tests/scan/cell_models.tcl $(XCHECK)/gates/vt_cells.v $(KIT_MODELS)
	@{ for model in $(KIT_MODELS) $(XCHECK)/gates/vt_cells.v macros/fakeregfile_64x64.v; do echo "-v $$model"; done; \
	   echo $(check_netlists) tests/xcheck/prs_xcheck_tb.sv | tr ' ' '\n'; } > $(XCHECK)/gates/files.f
	@tools/sim_check.sh gates $(XCHECK)/gates/files.f prs_xcheck_tb > $(XCHECK)/gates/sim.log 2>&1 \
	    || { grep -E '^xcheck|^XCHECK|ERROR|rror' $(XCHECK)/gates/sim.log || tail -10 $(XCHECK)/gates/sim.log; exit 1; }
	@grep -E '^xcheck|^XCHECK' $(XCHECK)/gates/sim.log
	@grep -qx 'XCHECK PASS' $(XCHECK)/gates/sim.log

# SLVT share, slice utilization and the channels between slices, from both levels' databases
TARGETS := $(CHECKS)/targets
check-targets:
	@rm -rf $(TARGETS) && mkdir -p $(TARGETS)
	@echo "== targets that sign-off does not measure, from the $(check_stage) databases"
	@for level in prs_slice prs_top; do \
	    database=build/$$level/$(check_stage).odb; \
	    [ -f $$database ] || { echo "check_targets: FAIL, $$database is missing" >&2; exit 1; }; \
	    TARGETS_DB=$$database TARGETS_LEVEL=$$level TARGETS_OUT=$(TARGETS)/$$level.figures \
	        $(PNR_RUN) flow/check_targets.tcl > $(TARGETS)/$$level.log 2>&1 \
	        || { tail -5 $(TARGETS)/$$level.log; exit 1; }; \
	    grep '^check_targets:' $(TARGETS)/$$level.log; \
	done
	@CHECK_DB=$(TOP)/$(check_stage).odb $(top_flow_env) $(PNR_RUN) flow/check_floorplan_top.tcl \
	    > $(TARGETS)/floorplan_top.log 2>&1 || true
	@grep -E '^(PASS|FAIL) channels' $(TARGETS)/floorplan_top.log || true
	@tclsh flow/check_targets.tcl $(TARGETS)/prs_slice.figures $(TARGETS)/prs_top.figures $(TARGETS)/floorplan_top.log

# Supply vias on the log macros' M4 pins, from the slice's DEF and the LEFs that the flow reads
LANDINGS := $(CHECKS)/macro_landings
macro-landings:
	@rm -rf $(LANDINGS) && mkdir -p $(LANDINGS)
	@echo "== supply landings on the log macros in $(SLICE)/$(check_stage).def"
	@python3 tests/layout/check_macro_landings.py $(SLICE)/$(check_stage).def $(LEFS) 2>&1 | tee $(LANDINGS)/check.log
