# Revision 2 of the top: a functional change made in metal alone on the
# routed top of release 1.3. The base build is not touched: the patches in
# eco/ apply to copies of the RTL and the testbench, and each stage below
# reads the base top's routed database and writes into $(ECO).

ECO_CHANGE := ahb_error
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/opc_top
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_CHANGE)/*.patch))

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_BENCH := $(ECO_SRC)/tb/opc_fault_pkg.sv $(ECO_SRC)/tb/opc_tb.sv

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_TOP)/1_synth.v

# Patched copies of the RTL and the testbench
$(ECO_SRC)/patch.sum: $(ECO_PATCHES) $(TOP_RTL) tb/opc_tb.sv tb/opc_fault_pkg.sv FORCE
	$(content_sum)

$(ECO_SRC)/applied: $(ECO_SRC)/patch.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/applied
	@test -f $@

# Synthesis of the patched RTL, as for the base top. Its netlist is the
# revision's reference for the equivalence check.
$(ECO_TOP)/synth.sum: $(ECO_RTL) $(TOP_SDC_FILES) $(TOP_SLICE_LIB) tools/synth.tcl FORCE
	$(content_sum)

$(ECO_TOP)/1_synth.v: export SYNTH_TOP := opc_top
$(ECO_TOP)/1_synth.v: export SYNTH_RTL = $(ECO_RTL)
$(ECO_TOP)/1_synth.v: export SYNTH_INCLUDE := $(ECO_SRC)/rtl
$(ECO_TOP)/1_synth.v: export SYNTH_BLACKBOX := opc_slice
$(ECO_TOP)/1_synth.v: export SYNTH_SDC = $(TOP_SDC)
$(ECO_TOP)/1_synth.v: export SYNTH_LIBS = $(LIBS_SS)
$(ECO_TOP)/1_synth.v: export SYNTH_MACRO_LIBS = $(TOP_SLICE_LIB)
$(ECO_TOP)/1_synth.v: export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)
$(ECO_TOP)/1_synth.v: export SYNTH_RC = $(KIT_RC)
$(ECO_TOP)/1_synth.v: export SYNTH_DONT_USE = $(TOP_DONT_USE)
$(ECO_TOP)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(ECO_TOP)/1_synth.v: export SYNTH_OUT := $(ECO_TOP)/synth
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.sum
	$(call synthesize,$(ECO_TOP)/synth.log)
	cp $(ECO_TOP)/synth/synth.v $@
