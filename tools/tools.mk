# Synthesis: gatesyn with the project's script, which takes the output folder and the RTL files.
SYNTH := gatesyn tools/synth.tcl

# Layout: laypnr runs the flow's OpenROAD scripts and the checks on the placed design, with the options of its own in layout_options.tcl.
LAYOUT := laypnr -exit -threads 8
export LAYOUT_OPTIONS := tools/layout_options.tcl

# Simulation: Poppy, four-state, one seed per run.
SIM := poppy sim

# Equivalence: the job writer proves a netlist of the flow against the RTL with eqcheck.
EQUIV := tclsh tools/equiv.tcl

# Simulation checks of the project: $(call SIM_CHECK,TOP), then the sources and plusargs. The generated cell models have no timing, so netlists need no delay options.
SIM_CHECK = $(SIM) --top $(1) --timescale 1ns/1ps --seed 1 --threads 4

# The tools themselves must be installed on the machine; CI stops here when one is missing.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
