# Layout pictures of both levels, drawn by OpenROAD from the latest stage

OPENROAD ?= openroad
PICTURE_WIDTH ?= 1000
# The top is 979 um long and 149 um high: at 4 pixels a um the north
# strip's cells and the west end can be told apart. The west end's close
# view covers the control block, its pins and the first slice.
TOP_PICTURE_WIDTH ?= 4000
TOP_WEST_AREA ?= 0 0 160 149.31
TOP_WEST_WIDTH ?= 2400

# $(call draw_picture,LEVEL,EXTRA_LEFS,NAME,WIDTH,AREA,CELLS_ONLY): the
# highest-numbered DEF of the level is drawn into doc/img/NAME.png, whole or
# the area given in um, with its wiring or (CELLS_ONLY = 1) its logic cells
# alone. The image writer only warns when it fails, so the picture is
# removed first and must exist afterwards. ECO spare modules, where the DEF
# has them, are then boxed in magenta.
define draw_picture
	def=$$(ls $(BUILD)/$(1)/[0-9]_*.def | sort -V | tail -n 1); \
	echo "$(3): drawing $$def"; \
	rm -f doc/img/$(3).png; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$def PICTURE_PNG=doc/img/$(3).png PICTURE_WIDTH=$(4) \
		PICTURE_AREA="$(5)" PICTURE_CELLS_ONLY=$(6) PICTURE_LEFS="$(2)" $(OPENROAD) -no_splash -threads 1 -exit flow/picture.tcl \
		> $(BUILD)/$(1)/picture_$(3).log 2>&1; \
	test -s doc/img/$(3).png || { tail -n 20 $(BUILD)/$(1)/picture_$(3).log; exit 1; }; \
	if grep -q ' eco_spare_' $$def; then \
		$(PYTHON) flow/picture_spares.py --def $$def --png doc/img/$(3).png $(if $(5),--area $(5)); fi
endef

.PHONY: pictures
pictures: $(BUILD)/opc_slice/5_place.odb $(BUILD)/opc_top/5_place.odb flow/picture.tcl flow/picture_spares.py
	@mkdir -p doc/img
	$(call draw_picture,opc_slice,,opc_slice,$(PICTURE_WIDTH),,0)
	$(call draw_picture,opc_top,$(TOP_SLICE_LEF),opc_top,$(TOP_PICTURE_WIDTH),,1)
	$(call draw_picture,opc_top,$(TOP_SLICE_LEF),opc_top_west,$(TOP_WEST_WIDTH),$(TOP_WEST_AREA),1)
