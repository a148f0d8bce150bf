# Hand-off of revision 2 made as a metal-only ECO on release 1.3's top.
# Not included by the Makefile: it runs at the commit that the README names.

# Revision 2's views, the ECO on release 1.3's top, in a set of their own
# beside release 1.3's. Its slice is release 1.3's, copied in so that the
# set stands alone and its manifest shows the slice unchanged. The scan
# chains are release 1.3's, and the routed netlist is the only scan netlist
# of the revision, since the ECO works after routing.
HANDOFF_ECO := $(HANDOFF)/eco
HANDOFF_ECO_LEVEL := $(BUILD)/eco/opc_top

$(HANDOFF_ECO_LEVEL)/opc_top_eco_spares.tsv: $(HANDOFF_ECO_LEVEL)/6_final.def flow/spare_table.py
	$(PYTHON) flow/spare_table.py --def $< --out $@

HANDOFF_ECO_TOP := $(HANDOFF_ECO_LEVEL)/opc_top.lef $(HANDOFF_ECO_LEVEL)/opc_top_eco_spares.tsv \
	$(foreach corner,$(TOP_CORNERS),$(HANDOFF_ECO_LEVEL)/opc_top_$(corner).lib $(HANDOFF_ECO_LEVEL)/opc_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(HANDOFF_ECO_LEVEL)/opc_top_$(mode).sdc)

.PHONY: handoff-eco
handoff-eco: $(SLICE)/final.gds $(SLICE)/scan_chains.tsv $(HANDOFF_SLICE) $(TOP)/scan_chains.tsv \
	$(HANDOFF_ECO_LEVEL)/final.gds $(HANDOFF_ECO_LEVEL)/6_final.v $(HANDOFF_ECO_LEVEL)/eco_spares.tsv $(HANDOFF_ECO_TOP)
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)/opc_slice $(HANDOFF_ECO)/opc_top
	cp -p $(SLICE)/final.gds $(HANDOFF_ECO)/opc_slice/opc_slice.gds
	cp -p $(SLICE)/scan_chains.tsv $(HANDOFF_ECO)/opc_slice/opc_slice_scan_chains.tsv
	cp -p $(HANDOFF_SLICE) $(HANDOFF_ECO)/opc_slice
	cp -p $(HANDOFF_ECO_LEVEL)/final.gds $(HANDOFF_ECO)/opc_top/opc_top.gds
	cp -p $(HANDOFF_ECO_LEVEL)/6_final.v $(HANDOFF_ECO)/opc_top/opc_top.v
	cp -p $(TOP)/scan_chains.tsv $(HANDOFF_ECO)/opc_top/opc_top_scan_chains.tsv
	cp -p $(HANDOFF_ECO_LEVEL)/eco_spares.tsv $(HANDOFF_ECO)/opc_top/opc_top_eco_used.tsv
	cp -p $(HANDOFF_ECO_TOP) $(HANDOFF_ECO)/opc_top

	@commit=$$(git rev-parse HEAD) || exit 1; \
	state=clean; \
	[ -z "$$(git status --porcelain --untracked-files=no)" ] || state=dirty; \
	printf 'file\tkind\tbytes\tsha256\tcommit\ttree\n' > $(HANDOFF_ECO)/MANIFEST.tsv; \
	cd $(HANDOFF_ECO) && for file in opc_slice/* opc_top/*; do \
		kind=$$($(call handoff_kind,$$file)); \
		[ "$$kind" != unknown ] || { echo "handoff: no kind for $$file"; exit 1; }; \
		bytes=$$(stat -c %s $$file) && sum=$$(sha256sum $$file | cut -d ' ' -f 1) || exit 1; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$file "$$kind" $$bytes $$sum $$commit $$state >> MANIFEST.tsv; \
	done; \
	echo "handoff: revision 2, $$(($$(wc -l < MANIFEST.tsv) - 1)) files in $(HANDOFF_ECO), from $$commit ($$state)"
	@$(call handoff_release,$(HANDOFF_ECO),2,$(ECO_SRC)/rtl/opc_ahb.sv)
	@for corner in $(TOP_CORNERS); do \
		echo "handoff: revision 2 clk reference at $$corner: $$(cat $(HANDOFF_ECO_LEVEL)/opc_top_$$corner.clock)"; \
	done
