# One-edge fabric reset in a waiting data phase, on rtl/ and on a copy whose slave clears synchronously

RESET_EDGE := $(BUILD)/reset_edge
RESET_EDGE_SECONDS ?= 600
RESET_EDGE_MODELS := tb/opc_fault_pkg.sv $(wildcard models/*.sv)

.PHONY: reset-edge reset-edge-bad

# File list of the bench on one copy of the RTL: $(call reset_edge_list,RTL_DIR,LIST)
reset_edge_list = printf '%s\n' -I$(1) $(RESET_EDGE_MODELS) $(patsubst rtl/%,$(1)/%,$(TOP_RTL)) \
	tb/opc_reset_edge_tb.sv > $(2)

reset-edge:
	@mkdir -p $(RESET_EDGE)
	@$(call reset_edge_list,rtl,$(RESET_EDGE)/rtl.f)
	@$(call four_state_run,$(RESET_EDGE)/rtl.f,opc_reset_edge_tb,$(RESET_EDGE)/rtl.log,$(RESET_EDGE_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(RESET_EDGE)/rtl.log --status $$? --prefix BENCH \
		--name "one-edge fabric reset"

# With the state and response flops cleared at the edge only, the edge that they miss
# must leave HREADYOUT low.
reset-edge-bad:
	@rm -rf $(RESET_EDGE)/bad
	@mkdir -p $(RESET_EDGE)/bad
	@cp -r rtl $(RESET_EDGE)/bad/rtl
	@patch -s -d $(RESET_EDGE)/bad -p1 < tests/cases/ahb_sync_clear.patch
	@$(call reset_edge_list,$(RESET_EDGE)/bad/rtl,$(RESET_EDGE)/bad/bad.f)
	@$(call four_state_run,$(RESET_EDGE)/bad/bad.f,opc_reset_edge_tb,$(RESET_EDGE)/bad/bad.log,$(RESET_EDGE_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(RESET_EDGE)/bad/bad.log --status $$? --prefix BENCH \
		--name "one-edge fabric reset, synchronous clear" > $(RESET_EDGE)/bad/verdict.log; test $$? -eq 1
	@grep -q 'HREADYOUT stayed low' $(RESET_EDGE)/bad/bad.log \
		|| { echo "the synchronous clear failed, but not with HREADYOUT low after the reset"; exit 1; }
	@echo "one-edge fabric reset refuses the synchronous clear: $$(grep -m 1 'HREADYOUT stayed low' $(RESET_EDGE)/bad/bad.log)"
