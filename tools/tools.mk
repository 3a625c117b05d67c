# Tool commands behind the Makefile's steps

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

THREADS := 8

# Synthesis: top, netlist, stages folder, SDC, RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# Reference for the equivalence check
REFERENCE = gatesyn ref

# Layout steps: laypnr runs each OpenROAD script to its end
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence check of a job file
EQUIVALENCE = eqcheck --config

# Pictures need OpenROAD's own GUI build
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit -gui
