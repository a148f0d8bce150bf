# Equivalence of revision 2's routed top with its patched RTL

ECO_EQ_DB ?= $(BUILD)/eco/opc_top/6_final.odb
ECO_EQ := $(EQ)/eco/opc_top

.PHONY: eco-eq

# As top-eq, with the patched copies as the reference and the stages of
# their synthesis as hints. The slices are black boxes. The checker pairs
# registers by name, so the copy of the netlist that it reads gives each
# used spare flip-flop the name of the register it implements.
eco-eq: $(ECO_EQ_DB) $(BUILD)/eco/src/applied $(BUILD)/eco/opc_top/1_synth.v tools/eq_spare_names.py
	rm -rf $(ECO_EQ)
	mkdir -p $(ECO_EQ)/in
	EQ_DB=$(ECO_EQ_DB) EQ_NETLIST=$(ECO_EQ)/in/net.v \
		$(call layout,tools/eq_netlist.tcl,$(ECO_EQ)/netlist.log)
	$(PYTHON) tools/eq_spare_names.py --table $(BUILD)/eco/opc_top/eco_spares.tsv --netlist $(ECO_EQ)/in/net.v
	gatesyn ref --top opc_top $(addprefix --lib ,$(LIBS_SS)) --blackbox opc_slice --remove-port scan_out \
		--findings $(ECO_EQ)/in/ref.findings -o $(ECO_EQ)/in/ref.v $(ECO_RTL) \
		> $(ECO_EQ)/ref.log 2>&1 || { cat $(ECO_EQ)/ref.log; exit 1; }
	$(PYTHON) tools/eq_job.py --folder $(ECO_EQ) --top opc_top --clocks clk hclk tck \
		--libs $(LIBS_SS) --stages $(BUILD)/eco/opc_top/synth/stages \
		--threads $(EQ_THREADS) --budget $(EQ_BUDGET_S)
	$(call eq_run,$(ECO_EQ))
