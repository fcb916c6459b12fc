# Commands of the installed synthesis, layout, simulation and equivalence tools.
SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck

# The installed tools must be there before anything runs.
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
