# Layout pictures of both levels, drawn by OpenROAD from the latest stage

OPENROAD ?= openroad
PICTURE_WIDTH ?= 1000

# $(call draw_picture,LEVEL,EXTRA_LEFS): the highest-numbered DEF of the
# level is drawn. The image writer only warns when it fails, so the picture
# is removed first and must exist afterwards.
define draw_picture
	def=$$(ls $(BUILD)/$(1)/[0-9]_*.def | sort -V | tail -n 1); \
	echo "$(1): drawing $$def"; \
	rm -f doc/img/$(1).png; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$def PICTURE_PNG=doc/img/$(1).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
		PICTURE_LEFS="$(2)" $(OPENROAD) -no_splash -threads 1 -exit flow/picture.tcl \
		> $(BUILD)/$(1)/picture.log 2>&1; \
	test -s doc/img/$(1).png || { tail -n 20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

.PHONY: pictures
pictures: $(BUILD)/opc_slice/5_place.odb $(BUILD)/opc_top/5_place.odb flow/picture.tcl
	@mkdir -p doc/img
	$(call draw_picture,opc_slice,)
	$(call draw_picture,opc_top,$(TOP_SLICE_LEF))
