#------------------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis and layout tools
#------------------------------------------------------------------------------

# Lint: top, port-only cell modules, sources
lint = gatesyn lint --top $(1) --rules chip --ours $(2) --empty-blackboxes $(3)

# Synthesis: level, SDC, netlist, report folder, sources and block views
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# One layout stage: level, script
layout = LEVEL=$(1) laypnr -exit $(2)

# Equivalence of a netlist with the RTL: level, netlist, work folder, sources
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4)

# Simulation of the top bench: build folder, sources, bench top, plusargs
simulate = tools/simulate.sh $(1) "$(2)" $(3) "$(4)"

# A failed assertion's line in the simulator's log, with its file and line
# as the first two groups (an extended regular expression)
sim_assertion := ^ERROR: ([^ ]+):([0-9]+): \[ProcAssertFail\]
