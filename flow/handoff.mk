# Hand-off views of both levels from their final databases, with a manifest

HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# Scan netlists. The chains are stitched in placement order during
# placement, so the scan stage's database still has every scan input open.
# The first netlist with whole chains is the placed one, before the clock
# tree, and that is the one handed off beside the routed netlist.
$(SLICE)/opc_slice_scan.v: $(SLICE)/place.def tests/checks/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		$(call layout,tests/checks/write_netlist.tcl,$(SLICE)/scan_netlist.log)

$(TOP)/opc_top_scan.v: $(TOP)/place.def $(TOP_SLICE_LEF) tests/checks/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)" \
		$(call layout,tests/checks/write_netlist.tcl,$(TOP)/scan_netlist.log)

# ECO spare cells of each level, by module, type, name and location
$(SLICE)/opc_slice_eco_spares.tsv: $(SLICE)/6_final.def flow/spare_table.py
	$(PYTHON) flow/spare_table.py --def $< --out $@

$(TOP)/opc_top_eco_spares.tsv: $(TOP)/6_final.def flow/spare_table.py
	$(PYTHON) flow/spare_table.py --def $< --out $@

HANDOFF_SLICE := $(SLICE)/opc_slice.lef $(SLICE)/opc_slice.v $(SLICE)/opc_slice_scan.v $(SLICE)/opc_slice_eco_spares.tsv \
	$(foreach corner,$(SLICE_CORNERS),$(SLICE)/opc_slice_$(corner).lib $(SLICE)/opc_slice_$(corner).spef) \
	$(foreach mode,$(SLICE_MODES),$(SLICE)/opc_slice_$(mode).sdc)

HANDOFF_TOP := $(TOP)/opc_top.lef $(TOP)/opc_top.v $(TOP)/opc_top_scan.v $(TOP)/opc_top_eco_spares.tsv \
	$(foreach corner,$(TOP_CORNERS),$(TOP)/opc_top_$(corner).lib $(TOP)/opc_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(TOP)/opc_top_$(mode).sdc)

# $(call handoff_kind,FILE NAME): what a file is, for the manifest
handoff_kind = case $(1) in \
	*.gds) echo "layout" ;; \
	*.lef) echo "abstract" ;; \
	*_scan.v) echo "netlist with scan chains, placed, before the clock tree" ;; \
	*.v) echo "netlist, routed" ;; \
	*_scan_chains.tsv) echo "scan chain order" ;; \
	*_eco_spares.tsv) echo "ECO spare cells: module, type, name and location" ;; \
	*_ss.lib|*_tt.lib|*_ff.lib) echo "timing model, corner $$(basename $(1) .lib | sed 's/.*_//')" ;; \
	*.spef) echo "parasitics, corner $$(basename $(1) .spef | sed 's/.*_//')" ;; \
	*.sdc) echo "constraints, mode $$(basename $(1) .sdc | sed 's/.*_//')" ;; \
	*) echo "unknown" ;; \
	esac

# $(call handoff_release,FOLDER,REVISION,AHB_SLAVE): the release, the top's
# revision, its ID and the commit of a hand-off set, in FOLDER/RELEASE.tsv.
# The ID is read from the AHB-Lite slave's source that the set was built from.
RELEASE ?= unreleased
handoff_release = commit=$$(git rev-parse HEAD) || exit 1; \
	id=$$(sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/32'h\1/p" $(3)); \
	[ -n "$$id" ] || { echo "handoff: no ID in $(3)"; exit 1; }; \
	printf 'release\t%s\nrevision\t%s\nID\t%s\ncommit\t%s\n' "$(RELEASE)" $(2) "$$id" $$commit > $(1)/RELEASE.tsv; \
	echo "handoff: $(1) is release $(RELEASE), revision $(2), ID $$id"

handoff: $(SLICE)/final.gds $(SLICE)/scan_chains.tsv $(HANDOFF_SLICE) \
	$(TOP)/final.gds $(TOP)/scan_chains.tsv $(HANDOFF_TOP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/opc_slice $(HANDOFF)/opc_top
	cp -p $(SLICE)/final.gds $(HANDOFF)/opc_slice/opc_slice.gds
	cp -p $(SLICE)/scan_chains.tsv $(HANDOFF)/opc_slice/opc_slice_scan_chains.tsv
	cp -p $(HANDOFF_SLICE) $(HANDOFF)/opc_slice
	cp -p $(TOP)/final.gds $(HANDOFF)/opc_top/opc_top.gds
	cp -p $(TOP)/scan_chains.tsv $(HANDOFF)/opc_top/opc_top_scan_chains.tsv
	cp -p $(HANDOFF_TOP) $(HANDOFF)/opc_top

	@commit=$$(git rev-parse HEAD) || exit 1; \
	state=clean; \
	[ -z "$$(git status --porcelain --untracked-files=no)" ] || state=dirty; \
	printf 'file\tkind\tbytes\tsha256\tcommit\ttree\n' > $(HANDOFF)/MANIFEST.tsv; \
	cd $(HANDOFF) && for file in opc_slice/* opc_top/*; do \
		kind=$$($(call handoff_kind,$$file)); \
		bytes=$$(stat -c %s $$file) && sum=$$(sha256sum $$file | cut -d ' ' -f 1) || exit 1; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$file "$$kind" $$bytes $$sum $$commit $$state >> MANIFEST.tsv; \
	done; \
	echo "handoff: $$(($$(wc -l < MANIFEST.tsv) - 1)) files in $(HANDOFF), from $$commit ($$state)"
	@$(call handoff_release,$(HANDOFF),2,rtl/opc_ahb.sv)
	@for corner in $(TOP_CORNERS); do \
		echo "handoff: clk reference at $$corner: $$(cat $(TOP)/opc_top_$$corner.clock)"; \
	done
