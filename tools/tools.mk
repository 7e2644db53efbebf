# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# LAYOUT
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS = tools/pnr_hooks.tcl

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# RELEASE 1.4 SYNTHESIS
# Register enables become clock gates; the fewest register bits behind one gate.
SYNTH_POWER = gatesyn tools/synth_power.tcl
CLOCK_GATE_MIN_BITS := 3
