# Tools that run each step

THREADS ?= 4

# Version of each tool, as README.rst lists them
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Synthesis runs the script in this folder; its words are the output folder and the constraint file
SYNTHESIZE = gatesyn tools/synth.tcl

# The router takes OpenROAD's command line and Tcl
LAYOUT = laypnr -no_init -threads $(THREADS) -exit

# Hooks that hold the router's own commands; the layout's ECO and final stages source them
export ROUTED_REPAIR_TCL = tools/hooks/routed_repair.tcl
export ROUTE_MEND_TCL = tools/hooks/route_mend.tcl

SIMULATE = poppy sim
PROVE = eqcheck --config

# The simulator runs in four states; a bench's top module follows these words
SIM_THREADS ?= 4
SIMULATE_RTL = $(SIMULATE) --timescale 1ns/1ps --threads $(SIM_THREADS) --top
# Netlists run with the cells' delay paths and timing checks off
SIMULATE_NETLIST = $(SIMULATE) --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --top
SIM_INCLUDE = +incdir+
SIM_FILE_LIST = -f

# Start states of the bench on the RTL: drawn by seed, or all ones, in the design's registers
SIMULATE_RTL_SINGLE = $(SIMULATE) --timescale 1ns/1ps --threads 1 --top
sim_start_random = --two-state=random:$(1) --two-state-module $(2)
sim_start_ones = --two-state=1 --two-state-module $(1)

# Dump of a netlist simulation, and where the simulation stops (in picoseconds)
sim_dump = -vcd $(1) -timeout $(2)
