# LAYOUT PICTURES
# Drawn from the databases as they stand, so nothing is rebuilt first. A
# missing database stops the target with an error.
PICTURE_SLICE  ?= build/cvo_slice
PICTURE_TOP    ?= build/cvo_top
DOC_IMAGES     ?= doc/images
RUN_IMAGES     ?= runs/images
PICTURE_WORK   ?= build/pictures
PICTURE_ROUTER := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit -threads 1
PICTURE_PLACER := openroad -no_init -exit -threads 1

# Windows in um: the top's west strip with the input buffers, and the middle
# of the central channel between the two slice rows
TOP_WEST    := 0 120 130 320
TOP_CHANNEL := 180 196 600 242
TOP_CLOSE   := 380 200 440 238
TOP_README  := 0 150 260 290
SLICE_ZOOM  := 80 70 110 100

#   $(call unit_picture,DATABASE,IMAGE,WIDTH,WINDOW)
unit_picture = DESIGN_FILE=$(1) IMAGE_FILE=$(2) IMAGE_WIDTH=$(3) IMAGE_AREA="$(4)" \
  $(PICTURE_PLACER) scripts/picture_units.tcl

#   $(call layout_picture,DATABASE,IMAGE,WIDTH,VIEW,WINDOW)
layout_picture = DESIGN_FILE=$(1) IMAGE_FILE=$(2) IMAGE_WIDTH=$(3) IMAGE_VIEW=$(4) IMAGE_AREA="$(5)" \
  $(PICTURE_ROUTER) scripts/layout_picture.tcl

.PHONY: pictures
pictures:
	mkdir -p $(DOC_IMAGES) $(RUN_IMAGES)
	$(call unit_picture,$(PICTURE_SLICE)/4_place.odb,$(RUN_IMAGES)/cvo_slice_place.png,900,)
	$(call layout_picture,$(PICTURE_SLICE)/6_final.odb,$(RUN_IMAGES)/cvo_slice_cts.png,900,clock,)
	$(call layout_picture,$(PICTURE_SLICE)/3_pdn.odb,$(RUN_IMAGES)/cvo_slice_pdn.png,900,grid,)
	$(call layout_picture,$(PICTURE_SLICE)/6_final.odb,$(RUN_IMAGES)/cvo_slice_final.png,900,route,)
	$(call layout_picture,$(PICTURE_SLICE)/6_final.odb,$(RUN_IMAGES)/cvo_slice_final_zoom.png,900,route,$(SLICE_ZOOM))
	$(call unit_picture,$(PICTURE_TOP)/4_place.odb,$(RUN_IMAGES)/cvo_top_place.png,1600,)
	$(call unit_picture,$(PICTURE_TOP)/4_place.odb,$(RUN_IMAGES)/cvo_top_place_west.png,700,$(TOP_WEST))
	$(call unit_picture,$(PICTURE_TOP)/4_place.odb,$(RUN_IMAGES)/cvo_top_place_channel.png,1600,$(TOP_CHANNEL))
	$(call layout_picture,$(PICTURE_TOP)/6_final.odb,$(RUN_IMAGES)/cvo_top_cts.png,1600,clock,)
	$(call layout_picture,$(PICTURE_TOP)/6_final.odb,$(RUN_IMAGES)/cvo_top_cts_west.png,700,clock,$(TOP_WEST))
	$(call layout_picture,$(PICTURE_TOP)/3_pdn.odb,$(RUN_IMAGES)/cvo_top_pdn.png,1200,grid,)
	$(call layout_picture,$(PICTURE_TOP)/3_pdn.odb,$(RUN_IMAGES)/cvo_top_pdn_channel.png,900,grid,0 190 90 250)
	$(call layout_picture,$(PICTURE_TOP)/6_final.odb,$(RUN_IMAGES)/cvo_top_final.png,1600,route,)
	$(call layout_picture,$(PICTURE_TOP)/6_final.odb,$(RUN_IMAGES)/cvo_top_final_west.png,700,route,$(TOP_WEST))
	$(call layout_picture,$(PICTURE_TOP)/6_final.odb,$(RUN_IMAGES)/cvo_top_final_channel.png,1600,route,$(TOP_CHANNEL))
	$(call layout_picture,$(PICTURE_TOP)/6_final.odb,$(RUN_IMAGES)/cvo_top_final_close.png,1200,route,$(TOP_CLOSE))
	mkdir -p $(PICTURE_WORK)
	$(call unit_picture,$(PICTURE_TOP)/6_final.odb,$(PICTURE_WORK)/readme_cells.png,900,$(TOP_README))
	$(call layout_picture,$(PICTURE_TOP)/6_final.odb,$(PICTURE_WORK)/readme_route.png,900,route,$(TOP_README))
	# In the channel the routing covers every cell, so the README picture lays
	# the routing, with its black background removed, over the unit colours.
	magick $(PICTURE_WORK)/readme_cells.png -crop 900x484+0+0 +repage \
	  \( $(PICTURE_WORK)/readme_route.png -crop 900x484+0+0 +repage -fuzz 8% -transparent black \
	     -channel A -evaluate multiply 0.6 +channel \) -compose over -composite \
	  \( -background white -fill black -font DejaVu-Sans -pointsize 13 \
	     label:'cvo_top, 6_final.odb, routing over standard cells coloured by RTL unit, window $(TOP_README) um' \) \
	  \( $(PICTURE_WORK)/readme_cells.png -crop 900x1000+0+507 +repage \) \
	  -background white -append -colors 128 PNG8:$(DOC_IMAGES)/cvo_top.png
