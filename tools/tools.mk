# Tool commands for the Makefile

THREADS := 8

# Synthesis: gatesyn tools/synth.tcl TOP FILE_LIST SDC NETLIST
SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: the router runs each stage script; -log keeps the stage's log
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Hand-off parasitics come from OpenROAD's own extraction, the one that
# sign-off runs, because the router's own extraction gave about 10% more net capacitance
EXTRACT = openroad -threads $(THREADS) -no_splash -exit

# Pictures come from OpenROAD itself, which draws them offscreen
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Versions, for the stage stamps: a new tool redoes every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)
