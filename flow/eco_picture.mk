# Pictures of release 1.2

# Routed layout, drawn as the 1.1 one
$(ECO_LAYOUT_DIR)/final.png: $(ECO_LAYOUT_DIR)/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_LAYOUT_DIR)/final.def PICTURE=$@ $(eco_env) \
		$(OPENROAD_RUN) flow/picture.tcl > $(ECO_LAYOUT_DIR)/final_picture.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(ECO_LAYOUT_DIR)/final_picture.log; exit 1; }
	@test -s $@ || { echo "eco: no picture in $@" >&2; exit 1; }
	@echo "eco: picture in $@"
