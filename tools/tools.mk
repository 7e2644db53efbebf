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
