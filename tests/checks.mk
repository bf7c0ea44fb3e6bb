# Own checks, included by the Makefile

# Revision
# CHECKS_REV=eco reads the folders of the ECO revision, whose names end in _eco, and writes to
# build/checks_eco/. SIZE=96 reads and writes the derivative's folders, whose names carry _96 after the
# level's. CHECK_BUILD moves the whole tree that the checks read, sign-off's folders included.
CHECKS_REV ?= base
ifeq ($(CHECKS_REV),base)
check_revision :=
else ifeq ($(CHECKS_REV),eco)
check_revision := _eco
else
$(error CHECKS_REV is base or eco, not $(CHECKS_REV))
endif
CHECKS ?= build/checks$(SIZE_TAG)$(check_revision)
CHECK_BUILD ?= build
check_slice := prs_slice$(SIZE_TAG)$(check_revision)
check_top := prs_top$(SIZE_TAG)$(check_revision)

# The checks read sign-off's netlists and parasitics of both levels and the final databases. Before
# sign-off has run, CHECKS_FROM=STAGE (place, cts, route, final) has them read that stage's databases,
# with parasitics estimated from placement, and clocks ideal before the tree.
CHECKS_FROM ?= signoff
ifeq ($(CHECKS_FROM),signoff)
check_outputs := $(CHECK_BUILD)/signoff
check_stage := final
check_tree_built := 1
else
check_outputs := $(CHECKS)/$(CHECKS_FROM)
check_stage := $(CHECKS_FROM)
check_tree_built := $(if $(filter gpl place,$(CHECKS_FROM)),0,1)
endif
check_netlists := $(check_outputs)/$(check_slice)/layout/final.v $(check_outputs)/$(check_top)/layout/final.v
check_parasitics := $(foreach level,$(check_slice) $(check_top),$(check_outputs)/$(level)/parasitics/SS.spef \
    $(check_outputs)/$(level)/parasitics/FF.spef)
check_slice_db := $(CHECK_BUILD)/$(check_slice)/$(check_stage)
check_top_db := $(CHECK_BUILD)/$(check_top)/$(check_stage)

# The ECO revision's RTL is a patched copy that eco-rtl writes.
ifeq ($(CHECKS_REV),eco)
check_rtl_target := eco-rtl
check_rtl_dir = $(ECO_RTL_DIR)
else
check_rtl_target :=
check_rtl_dir := rtl
endif
check_rtl_include = $(check_rtl_dir)/size$(SIZE)

KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
RTL_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
check_rtl_sources = $(patsubst rtl/%,$(check_rtl_dir)/%,$(RTL_SOURCES))

.PHONY: checks check-inputs flat-timing scan-sim xcheck xcheck-gates check-targets macro-landings
checks: flat-timing scan-sim xcheck xcheck-gates check-targets macro-landings macro-clock

# Netlists and parasitics of both levels
# A stage's databases are written out in the layout of sign-off's folders. Sign-off's own folders are
# only read, never written.
check-inputs:
	@echo "== $(CHECKS_REV) revision, inputs from $(check_outputs) and $(CHECK_BUILD), outputs to $(CHECKS)"
ifeq ($(CHECKS_FROM),signoff)
	@missing=0; \
	for file in $(check_netlists) $(check_parasitics) $(check_slice_db).odb $(check_slice_db).def $(check_top_db).odb; do \
	    if [ -f $$file ]; then echo "checks: reading $$file"; else echo "checks: FAIL, $$file is missing" >&2; missing=1; fi; \
	done; \
	exit $$missing
else
	@mkdir -p $(check_outputs)
	@for level in $(check_slice) $(check_top); do \
	    database=$(CHECK_BUILD)/$$level/$(check_stage).odb; \
	    [ -f $$database ] || { echo "checks: FAIL, $$database is missing" >&2; exit 1; }; \
	    echo "checks: writing the netlist and estimated parasitics of $$database"; \
	    FLAT_OUTPUTS=$(check_outputs) FLAT_ESTIMATE_DB=$$database FLAT_ESTIMATE_LEVEL=$$level \
	        DESIGN=$$level BUILD_DIR=$(check_outputs) THREADS=$(THREADS) \
	        $(PNR_RUN) flow/flat_timing.tcl > $(check_outputs)/$$level.log 2>&1 \
	        || { tail -5 $(check_outputs)/$$level.log; exit 1; }; \
	done
endif

# Flat timing in both modes at the slow and fast corners, each in a session of its own
# The port tables are written from two references, every register's mean arrival and the top's own.
# FLAT_PORT_HOLD=judge, the default of the 96-register builds, fails on negative port hold in either table, which is
# otherwise only reported.
FLAT := $(CHECKS)/flat_timing
FLAT_THREADS ?= 8
FLAT_PORT_HOLD ?= $(if $(filter 96,$(SIZE)),judge)
flat-timing: check-inputs
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@echo "== flat timing of $(check_top) over eight $(check_slice) netlists from $(check_outputs)$(if $(FLAT_PORT_HOLD), with port hold judged)"
	@failed=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT)/$${mode}_$$corner.log; \
	    FLAT_OUTPUTS=$(check_outputs) FLAT_LEVELS="$(check_slice) $(check_top)" FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	        FLAT_SDC=constraints/prs_top$(GRADE_TAG)_$$mode.sdc \
	        FLAT_TREE_BUILT=$(check_tree_built) FLAT_PORT_HOLD=$(FLAT_PORT_HOLD) DESIGN=prs_top BUILD_DIR=$(FLAT) \
	        THREADS=$(FLAT_THREADS) $(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^flat_timing:|^Error|ERROR' $$log || tail -5 $$log; \
	done; \
	printf 'flat_timing: %-6s %-6s %10s %10s %10s %10s %10s %10s  (ps)\n' mode corner "setup WNS" "setup TNS" \
	    "hold WNS" "hold TNS" "port setup" "port hold"; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	    cat $(FLAT)/reports/$$run.summary 2>/dev/null | sed 's/^/flat_timing: /' || echo "flat_timing: $$run did not finish"; \
	done; \
	for table in clock_func_SS clock_func_FF ports_SS ports_FF ports_top_SS ports_top_FF; do \
	    [ -f $(FLAT)/reports/$$table.txt ] || { echo "flat_timing: FAIL, no table $$table.txt"; failed=1; }; \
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
xcheck: $(check_rtl_target)
	@rm -rf $(XCHECK)/rtl && mkdir -p $(XCHECK)/rtl
	@echo "== four-state reset check of the RTL in $(check_rtl_dir) at $(SIZE) registers a slice"
	@{ echo "+incdir+$(check_rtl_include)"; \
	   for model in $(filter %SEQ_RVT_TT_220101.v,$(KIT_MODELS)); do echo "-v $$model"; done; \
	   echo macros/fakeregfile_64x64.v $(check_rtl_sources) tests/xcheck/prs_xcheck_tb.sv | tr ' ' '\n'; } > $(XCHECK)/rtl/files.f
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
	    database=$(CHECK_BUILD)/$${level}$(SIZE_TAG)$(check_revision)/$(check_stage).odb; \
	    [ -f $$database ] || { echo "check_targets: FAIL, $$database is missing" >&2; exit 1; }; \
	    TARGETS_DB=$$database TARGETS_LEVEL=$$level TARGETS_OUT=$(TARGETS)/$$level.figures \
	        $(PNR_RUN) flow/check_targets.tcl > $(TARGETS)/$$level.log 2>&1 \
	        || { tail -5 $(TARGETS)/$$level.log; exit 1; }; \
	    grep '^check_targets:' $(TARGETS)/$$level.log; \
	done
	@CHECK_DB=$(check_top_db).odb $(top_flow_env) $(PNR_RUN) flow/check_floorplan_top.tcl \
	    > $(TARGETS)/floorplan_top.log 2>&1 || true
	@grep -E '^(PASS|FAIL) channels' $(TARGETS)/floorplan_top.log || true
	@tclsh flow/check_targets.tcl $(TARGETS)/prs_slice.figures $(TARGETS)/prs_top.figures $(TARGETS)/floorplan_top.log

# Supply vias on the log macros' M4 pins, from the slice's DEF and the LEFs that the flow reads
LANDINGS := $(CHECKS)/macro_landings
macro-landings:
	@rm -rf $(LANDINGS) && mkdir -p $(LANDINGS)
	@echo "== supply landings on the log macros in $(check_slice_db).def"
	@python3 tests/layout/check_macro_landings.py $(check_slice_db).def $(LEFS) 2>&1 | tee $(LANDINGS)/check.log

# Unit test of the top's register block: a register-port write against error events and counted
# traffic in the cycles around the edge at which it takes effect
UNIT := build/unit
UNIT_RTL_DIR ?= rtl
.PHONY: unit-tests
unit-tests: regport-reset-tests
	@rm -rf $(UNIT)/regs && mkdir -p $(UNIT)/regs
	@echo "== unit test of prs_top_regs in $(UNIT_RTL_DIR)"
	@printf '%s\n' $(UNIT_RTL_DIR)/prs_top_regs.v tests/unit/prs_top_regs_tb.sv > $(UNIT)/regs/files.f
	@tools/sim_check.sh rtl $(UNIT)/regs/files.f prs_top_regs_tb > $(UNIT)/regs/sim.log 2>&1 \
	    || { grep -E '^unit|^UNIT|ERROR|rror' $(UNIT)/regs/sim.log || tail -10 $(UNIT)/regs/sim.log; exit 1; }
	@grep -E '^unit|^UNIT' $(UNIT)/regs/sim.log
	@grep -qx 'UNIT PASS' $(UNIT)/regs/sim.log

# rp_rst_n pulses of the whole top against register-port reads and writes in flight, each followed by an
# access in the first rp_clk cycle after the pulse and by an error event once the reset has reached the
# core side
REGPORT_RESET ?= $(UNIT)/regport_reset$(SIZE_TAG)
.PHONY: regport-reset-tests regport-reset-test
regport-reset-tests:
	@rm -rf $(REGPORT_RESET) && mkdir -p $(REGPORT_RESET)
	@echo "== register-port reset test of prs_top in $(UNIT_RTL_DIR) at $(SIZE) registers a slice"
	@{ echo "+incdir+$(UNIT_RTL_DIR)/size$(SIZE)"; \
	   for model in $(filter %SEQ_RVT_TT_220101.v,$(KIT_MODELS)); do echo "-v $$model"; done; \
	   echo macros/fakeregfile_64x64.v $(patsubst rtl/%,$(UNIT_RTL_DIR)/%,$(RTL_SOURCES)) \
	       tests/unit/prs_regport_reset_tb.sv | tr ' ' '\n'; } > $(REGPORT_RESET)/files.f
	@{ tools/sim_check.sh rtl $(REGPORT_RESET)/files.f prs_regport_reset_tb 2>&1; echo $$? > $(REGPORT_RESET)/status; } \
	    | tee $(REGPORT_RESET)/sim.log | grep --line-buffered -E '^regport_reset|^REGPORT|ERROR|rror'; \
	status=$$(cat $(REGPORT_RESET)/status); \
	grep -q '^REGPORT RESET PASS' $(REGPORT_RESET)/sim.log && [ "$$status" -eq 0 ] \
	    || { echo "regport_reset: FAIL, see $(REGPORT_RESET)/sim.log"; exit 1; }

# The RTL as it is must pass, and each copy of it with one line of the top's reset synchronizers or their
# outputs changed must fail on a miss
regport-reset-test:
	@SIZE=$(SIZE) bash tests/unit/run_regport_reset_self_test.sh

# Setup paths by class at the slice, at the top and flat over both, from sign-off's netlists and parasitics
# at SS. CLASS_OF names the build whose outputs are timed against this build's constraints, so that
# CLASS_OF=_96 with SIZE=96 GRADE=900 times the 850 MHz layouts at the grade's period. Paths within
# CLASS_WINDOW ps of failing are counted too.
CLASS_OF ?= $(SIZE_TAG)
CLASS_WINDOW ?= 40
CLASSES := build/classes$(SIZE_TAG)_of$(CLASS_OF)
.PHONY: path-classes
path-classes:
	@rm -rf $(CLASSES) && mkdir -p $(CLASSES)
	@echo "== setup paths by class of the outputs of prs_slice$(CLASS_OF) and prs_top$(CLASS_OF) with $(SLICE_SDC) and $(TOP_SDC)"
	@for level in slice top flat; do \
	    sdc=$$([ $$level = slice ] && echo $(SLICE_SDC) || echo $(TOP_SDC)); \
	    CLASS_LEVEL=$$level CLASS_OUTPUTS=$(CHECK_BUILD)/signoff CLASS_SLICE=prs_slice$(CLASS_OF) CLASS_TOP=prs_top$(CLASS_OF) \
	        CLASS_SLICE_LIB=$(CHECK_BUILD)/prs_top$(CLASS_OF)/slice/prs_slice_SS.lib CLASS_SDC=$$sdc \
	        CLASS_WINDOW=$(CLASS_WINDOW) CLASS_OUT=$(CLASSES)/$$level.txt DESIGN=prs_top BUILD_DIR=$(CLASSES) THREADS=$(THREADS) \
	        $(PNR_RUN) flow/path_classes.tcl > $(CLASSES)/$$level.log 2>&1 \
	        || { tail -5 $(CLASSES)/$$level.log; exit 1; }; \
	    cat $(CLASSES)/$$level.txt; \
	done

# The ECO top against its base top. Where the ECO stage kept the base layout whole (the 900 MHz grade),
# sign-off's frozen check does not compare the layout with itself, and this check stands in for it and
# for the cells_* goals (see signoff/pending).
ECO_TOP_BASE_DEF ?= build/prs_top$(SIZE_TAG)/final.def
ECO_TOP_DEF ?= build/prs_top$(SIZE_TAG)_eco/final.def
.PHONY: eco-top-unchanged eco-top-unchanged-test
eco-top-unchanged:
	@echo "== $(ECO_TOP_DEF) against $(ECO_TOP_BASE_DEF)"
	@bash tests/layout/check_eco_top_unchanged.sh $(ECO_TOP_BASE_DEF) $(ECO_TOP_DEF)

# The same check on doctored copies of the base top: one cell moved by one site, one wire moved by one
# track, and a missing file must fail, and an equal copy must pass
ECO_TOP_TEST := build/eco_top_unchanged_test$(SIZE_TAG)
eco-top-unchanged-test:
	@rm -rf $(ECO_TOP_TEST) && mkdir -p $(ECO_TOP_TEST)
	@echo "== eco-top-unchanged on doctored copies of $(ECO_TOP_BASE_DEF)"
	@cp $(ECO_TOP_BASE_DEF) $(ECO_TOP_TEST)/equal.def
	@awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } \
	    $$0 = "    " $$0; done = 1 } { print }' $(ECO_TOP_BASE_DEF) > $(ECO_TOP_TEST)/moved_cell.def
	@awk '!done && /^      NEW M[0-9] \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ { $$5 += 36; $$0 = "      " $$0; done = 1 } { print }' \
	    $(ECO_TOP_BASE_DEF) > $(ECO_TOP_TEST)/moved_wire.def
	@failed=0; \
	for case in equal:0 moved_cell:1 moved_wire:1 missing:1; do \
	    name=$${case%:*}; want=$${case#*:}; \
	    bash tests/layout/check_eco_top_unchanged.sh $(ECO_TOP_BASE_DEF) $(ECO_TOP_TEST)/$$name.def > $(ECO_TOP_TEST)/$$name.log 2>&1 \
	        && got=0 || got=$$?; \
	    if cmp -s $(ECO_TOP_BASE_DEF) $(ECO_TOP_TEST)/$$name.def && [ $$name != equal ]; then \
	        echo "eco_top_unchanged_test: FAIL, the doctored copy $$name.def equals its base"; failed=1; \
	    elif [ $$got -eq $$want ]; then echo "eco_top_unchanged_test: $$name: $$(grep -E '^(PASS|FAIL)' $(ECO_TOP_TEST)/$$name.log)"; \
	    else echo "eco_top_unchanged_test: FAIL, $$name exited $$got, expected $$want"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "eco_top_unchanged_test: PASS" || { echo "eco_top_unchanged_test: FAIL"; exit 1; }

# Log macro clocks of the slice at SS and FF: their lead over the registers, hold at the macros' inputs and
# the gating checks, each corner in a session of its own
MACRO_CLOCK := $(CHECKS)/macro_clock
.PHONY: macro-clock
macro-clock: check-inputs
	@rm -rf $(MACRO_CLOCK) && mkdir -p $(MACRO_CLOCK)
	@echo "== log macro clocks of $(check_slice_db).odb"
	@failed=0; \
	for corner in SS FF; do \
	    MACRO_CORNER=$$corner MACRO_DB=$(check_slice_db).odb MACRO_SPEF=$(check_outputs)/$(check_slice)/parasitics/$$corner.spef \
	        MACRO_SDC=$(SLICE_SDC) MACRO_OUT=$(MACRO_CLOCK)/$$corner.txt DESIGN=prs_slice BUILD_DIR=$(MACRO_CLOCK) \
	        THREADS=$(THREADS) $(PNR_RUN) flow/check_macro_clock.tcl > $(MACRO_CLOCK)/$$corner.log 2>&1 || failed=1; \
	    grep -E '^macro_clock:' $(MACRO_CLOCK)/$$corner.log || { tail -5 $(MACRO_CLOCK)/$$corner.log; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "macro_clock: FAIL"; exit 1; fi; \
	echo "macro_clock: PASS"

# The macro clock check on the routed slice, which must pass, and on a copy with a weak gate and a gate enabled
# from the wrong register, which must fail on the lead or the input hold and on the enables
.PHONY: macro-clock-test
macro-clock-test: $(SLICE)/final.odb $(SLICE)/final.spef
	@rm -rf $(MACRO_CLOCK)_test && mkdir -p $(MACRO_CLOCK)_test
	@echo "== macro clock check on $(SLICE)/final.odb and on a faulty copy"
	@DESIGN=prs_slice BUILD_DIR=$(MACRO_CLOCK)_test THREADS=$(THREADS) FAULT_DB=$(SLICE)/final.odb FAULT_OUT=$(MACRO_CLOCK)_test/faulty.odb \
	    $(PNR_RUN) tests/layout/macro_clock_faults.tcl > $(MACRO_CLOCK)_test/faults.log 2>&1 \
	    || { tail -5 $(MACRO_CLOCK)_test/faults.log; echo "macro_clock_test: FAIL, no faulty copy"; exit 1; }
	@grep '^macro_clock_faults:' $(MACRO_CLOCK)_test/faults.log
	@status=0; \
	for run in good:$(SLICE)/final.odb faulty:$(MACRO_CLOCK)_test/faulty.odb; do \
	    name=$${run%%:*}; database=$${run#*:}; \
	    MACRO_CORNER=SS MACRO_DB=$$database MACRO_SPEF=$(SLICE)/final.spef MACRO_SDC=$(SLICE_SDC) \
	        MACRO_OUT=$(MACRO_CLOCK)_test/$$name.txt DESIGN=prs_slice BUILD_DIR=$(MACRO_CLOCK)_test THREADS=$(THREADS) \
	        $(PNR_RUN) flow/check_macro_clock.tcl > $(MACRO_CLOCK)_test/$$name.log 2>&1 \
	        && echo 0 > $(MACRO_CLOCK)_test/$$name.status || echo 1 > $(MACRO_CLOCK)_test/$$name.status; \
	    grep -E '^macro_clock:' $(MACRO_CLOCK)_test/$$name.log | sed "s/^/$$name: /"; \
	done; \
	if [ "$$(cat $(MACRO_CLOCK)_test/good.status)" != 0 ]; then echo "macro_clock_test: FAIL, the routed slice fails"; status=1; fi; \
	if [ "$$(cat $(MACRO_CLOCK)_test/faulty.status)" = 0 ]; then echo "macro_clock_test: FAIL, the faulty copy passes"; status=1; fi; \
	grep -Eq '^FAIL (lead|input_hold)' $(MACRO_CLOCK)_test/faulty.txt || { echo "macro_clock_test: FAIL, the weak gate went unseen"; status=1; }; \
	grep -Eq '^FAIL gate_enables' $(MACRO_CLOCK)_test/faulty.txt || { echo "macro_clock_test: FAIL, the wrong enable went unseen"; status=1; }; \
	[ $$status -eq 0 ] && echo "macro_clock_test: PASS"; exit $$status
