# Tool command lines, included by the project Makefile

THREADS ?= 6

# Synthesis reads the SYNTH_* variables that the level's rule exports
# (tools/README.rst lists them) and writes into $(SYNTH_OUT).
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# Layout script in OpenROAD Tcl: $(call layout,SCRIPT,LOG). A script that
# needs a step of the router's own commands sources $$ROUTER_STEPS.
export ROUTER_STEPS := tools/router_steps.tcl
layout = laypnr -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# Simulation and the equivalence check
SIMULATE = poppy sim
VERILATE = poppy verilate
EQUIVALENCE = eqcheck --config

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

# An ECO cone mapped onto the spare types: $(call map_cone,FOLDER,LOG) reads
# FOLDER/cone.v with the Liberty copies in FOLDER/spare_libs and writes
# FOLDER/mapped.v
map_cone = gatesyn --top eco_cone $$(for lib in $(1)/spare_libs/*.lib; do echo --lib $$lib; done) \
	--threads 4 -o $(1)/mapped.v $(1)/cone.v > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
