# LAYOUT PICTURES
# The titles name the run that made each final database, so PICTURE_TOP_RUN and
# PICTURE_SLICE_RUN must change with every new run recorded in runs/index.rst.
# A final database older than its flow scripts is rebuilt before it is drawn. To draw the one at
# hand, give it to make as old, e.g. make -o build/flow/top/final.odb pictures-top.
PICTURE_TOP_RUN   ?= T12
PICTURE_SLICE_RUN ?= S6
PICTURE           = taskset -c $(CPUS) openroad -python -no_splash -threads 1 -exit scripts/layout_picture.py

.PHONY: pictures pictures-top pictures-slice
pictures: pictures-top pictures-slice
pictures-top: runs/layout_top_place.png runs/layout_top_route.png
pictures-slice: runs/layout_slice_place.png runs/layout_slice_route.png

runs/layout_top_place.png: $(TOP)/final.odb $(call digest,scripts/layout_picture.py)
	$(PICTURE) $< $@ --view place --title "mulberry_ez placement, run $(PICTURE_TOP_RUN)"
runs/layout_top_route.png: $(TOP)/final.odb $(call digest,scripts/layout_picture.py)
	$(PICTURE) $< $@ --view route --layers M2,M3,M4,M5,M6,M7 --title "mulberry_ez routing, run $(PICTURE_TOP_RUN)"

runs/layout_slice_place.png: $(SLICE)/final.odb $(call digest,scripts/layout_picture.py)
	$(PICTURE) $< $@ --view place --title "mulberry_slice placement, run $(PICTURE_SLICE_RUN)"
runs/layout_slice_route.png: $(SLICE)/final.odb $(call digest,scripts/layout_picture.py)
	$(PICTURE) $< $@ --view route --layers M2,M3,M4,M5,M6,M7 --title "mulberry_slice routing, run $(PICTURE_SLICE_RUN)"
