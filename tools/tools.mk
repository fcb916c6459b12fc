# Commands of the installed synthesis, layout, simulation and equivalence tools.
SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck
