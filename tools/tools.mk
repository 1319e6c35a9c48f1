# Tool selection

# Synthesis
SYNTH_EXE := /usr/local/bin/gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, for the stock flow and for our own scripts
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := 8
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit
OPENROAD_EXE := $(PNR_EXE)
export OPENROAD_EXE

# Simulation
SIM_EXE := /usr/local/bin/poppy
SIM = $(SIM_EXE) sim

# Equivalence
EQUIV_EXE := /usr/local/bin/eqcheck
EQUIV = $(EQUIV_EXE) --config

# Layout pictures, which the router does not draw
VIEWER_EXE := /usr/local/bin/openroad
VIEWER = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -no_splash -threads 1 -exit

include tools/equivalence.mk
include tools/simulation.mk
include tools/scan_simulation.mk
