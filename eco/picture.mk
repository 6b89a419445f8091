# the context region of the ECO's layout with its added cells marked, drawn from the DEF
ECO_PICTURE := $(ECO_REPORTS)/eco_region.png
ECO_PICTURE_RESOLUTION ?= 0.1

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): flow/picture_eco.tcl flow/settings.tcl $(ECO_RESULTS)/final.def build/rds/final.def build/platform/tech.lef
	@mkdir -p $(ECO_LOGS) $(@D)
	@rm -f $@
	RESULT_DIR=$(ECO_RESULTS) PICTURE_RELEASED_DEF=build/rds/final.def PICTURE_FILE=$@ \
	    PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_eco.tcl \
	    > $(ECO_LOGS)/picture_eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/picture_eco.log; exit 1; }
	@sed -n '/^kind /,/^picture /{/^\[/!p;}' $(ECO_LOGS)/picture_eco.log | tee $(ECO_REPORTS)/eco_region.txt
