# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Synthesize $(1) from the sources $(2) under the constraints $(3) into the folder $(4)
# with the Liberty files $(5), the black boxes $(6), the reset inputs $(7), the clock gate cell $(8)
# and the period $(9) that times every clock, where the constraints' clocks can't reach the registers,
# with the macros $(10) defined for the sources
define synthesize
	SYNTH_DEFINES='$(10)' SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_LIBERTY='$(5)' SYNTH_LEF='$(TECH_LEF)' SYNTH_BLACKBOXES='$(6)' SYNTH_RESETS='$(7)' SYNTH_CLOCK_GATE='$(8)' SYNTH_PERIOD='$(9)' \
	SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(4)/synth.log
endef

# Layout
PNR := laypnr

# Let extraction go on past the chip's analog supply nets, which join the pads' signal pins
export EXTRACT_OPTIONS := -allow_connection_faults

# Run the layout script $(1) with its log in $(2)
define layout
	$(PNR) -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(2)
endef

# Equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# Prove the netlist $(2) of $(1) equal to the sources $(3) in the folder $(4), with the
# Liberty files $(5), the synthesis stages $(6) and the clocks $(7)
define equivalence
	EQUIV_DEFINES='' EQUIV_TOP='$(1)' EQUIV_NETLIST='$(2)' EQUIV_SOURCES='$(3)' EQUIV_OUT='$(4)' \
	EQUIV_LIBERTY='$(5)' EQUIV_STAGES='$(6)' EQUIV_CLOCKS='$(7)' EQUIV_THREADS=$(THREADS) \
	EQUIV='$(EQUIV)' SYNTH='$(SYNTH)' bash $(EQUIV_SCRIPT)
endef

# Prove a chip the same way, with the black boxes $(8), whose scan inputs are taken off on
# both sides, the kit's pad ring read as plain cells, and the macros $(9) defined for the sources
define equivalence_chip
	EQUIV_DEFINES='$(9)' EQUIV_TOP='$(1)' EQUIV_NETLIST='$(2)' EQUIV_SOURCES='$(3)' EQUIV_OUT='$(4)' \
	EQUIV_LIBERTY='$(5)' EQUIV_STAGES='$(6)' EQUIV_CLOCKS='$(7)' EQUIV_BLACKBOXES='$(8)' \
	EQUIV_PAD_RING=1 EQUIV_THREADS=$(THREADS) EQUIV='$(EQUIV)' SYNTH='$(SYNTH)' bash $(EQUIV_SCRIPT)
endef

# Simulation
# Run a testbench: $(SIM) FILE_LIST TOP [PLUSARG...]
SIM := bash tools/simulate.sh
