# Tools that run each step

THREADS ?= 4

# Version of each tool, as README.rst lists them
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Synthesis runs the script in this folder; its words are the output folder and the constraint file
SYNTHESIZE = gatesyn tools/synth.tcl

# The router takes OpenROAD's command line and Tcl
LAYOUT = laypnr -no_init -threads $(THREADS) -exit

SIMULATE = poppy sim
PROVE = eqcheck --config
