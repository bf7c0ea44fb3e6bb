# Tool commands and options

THREADS ?= 8

# Synthesis (gatesyn), driven by tools/synth.tcl and SYNTH_* variables
SYNTH       := gatesyn
SYNTH_RUN    = $(SYNTH) tools/synth.tcl
SYNTH_REF    = $(SYNTH) ref --threads $(THREADS)

# Leakier threshold voltages count as 10% larger, which keeps SLVT cells well under their limit of 28%.
SYNTH_FIGURES ?= leak_price 0.1

# Place and route (laypnr), running OpenROAD scripts
PNR         := laypnr
PNR_RUN      = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence (eqcheck)
EQUIV       := eqcheck
EQUIV_RUN    = $(EQUIV) --config
EQUIV_WALL  ?= 3600

# Reference for the check: $(1) top, $(2) cell libraries, $(3) black boxes, $(4) outputs left out,
# $(5) the file to write, $(6) sources
equiv_reference = $(SYNTH_REF) --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) -I $(SIZE_INCLUDE) \
    $(addprefix --remove-port ,$(4)) --findings $(5).findings -o $(5) $(6)

# Job in folder $(1), with the stages $(2): $(3) top, $(4) clocks, $(5) inputs held (name value ..), $(6) libraries
equiv_job = THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) "$(4)" "$(5)" "$(6)"

# Result lines of the tools, shown while they run
TOOL_PROGRESS := FLOW-040|Verdict

# Simulation (poppy)
SIM         := poppy

# Version lines for tools/README.rst
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(EQUIV) --version
	@$(SIM) --version
.PHONY: tool-versions

# Mapping of an ECO's new logic onto the spare kinds: CONE.v OUT.v KINDS LIBS
SPARE_MAP_RUN = $(SYNTH) tools/spare_map.tcl
