BACKEND_RESULTS := build/$(DESIGN)
BACKEND_REPORTS := $(BACKEND_RESULTS)/reports
BACKEND_LOGS := $(BACKEND_RESULTS)/logs
BACKEND_SCRATCH := $(if $(filter rds,$(DESIGN)),build/backend,$(BACKEND_RESULTS)/scratch)
BACKEND_COMMON := $(BACKEND_HOOKS) flow/backend_settings.tcl $(FLOW_SETTINGS) constraints/rds_func.sdc build/platform/tech.lef

# the GDS merge and the layer check run in a Python that has the klayout module
export PYTHON_EXE ?= python3
# a file of the tool's own options for these stages, such as the skew bound of its tree builder
export BACKEND_HOOKS

# the floorplan's 52 %, about ten points that taps, the tree and repair add, and three to spare
UTILIZATION_MAX := 65

KIT_TECHNOLOGY = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_FAULT_CASE := tests/cases/gds_above_m7

.PHONY: cts global_route route power eco final gds picture-final doc-picture backend-checks \
	check-gds-layers check-gds-layers-fault check-grid-share check-slvt-share \
	check-utilization check-route-drc clock-report

# layout stages
cts: $(BACKEND_RESULTS)/cts.odb
global_route: $(BACKEND_RESULTS)/global_route.odb
route: $(BACKEND_RESULTS)/route.odb
power: $(BACKEND_RESULTS)/power.odb
eco: $(BACKEND_RESULTS)/eco.odb
final: $(BACKEND_RESULTS)/final.odb
gds: $(BACKEND_RESULTS)/final.gds

$(BACKEND_RESULTS)/cts.odb: flow/cts.tcl $(BACKEND_RESULTS)/place.odb $(BACKEND_COMMON)
	$(call run_stage,cts)

$(BACKEND_RESULTS)/global_route.odb: flow/global_route.tcl $(BACKEND_RESULTS)/cts.odb $(BACKEND_COMMON)
	$(call run_stage,global_route)

$(BACKEND_RESULTS)/route.odb: flow/route.tcl flow/cell_obstructions.tcl $(BACKEND_RESULTS)/global_route.odb $(BACKEND_COMMON)
	$(call run_stage,route)

$(BACKEND_RESULTS)/power.odb: flow/power.tcl $(BACKEND_RESULTS)/route.odb $(BACKEND_COMMON)
	$(call run_stage,power)

# the repair rounds start from the recovered layout; an ECO's layout starts from its own route, since
# the recovery would resize cells all over its frozen placement
ECO_ROUNDS_INPUT ?= $(BACKEND_RESULTS)/power.odb

# one ECO round a mode on the routed design, then one a mode at the fast corner alone for hold, and a
# last one with both corners; shift goes first each time, so the functional mode has the last word
# $(call run_eco,ROUND,MODE,SDC,INPUT,CORNERS)
define run_eco
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS) $(BACKEND_SCRATCH)
	@start=$$(date +%s); \
	if ECO_ROUND=$(1) ECO_MODE=$(2) ECO_SDC=$(3) ECO_INPUT=$(4) ECO_CORNERS="$(5)" ECO_OUTPUT=$(basename $@) \
	        $(PNR) flow/eco.tcl > $(BACKEND_LOGS)/eco_$(1).log 2>&1; then \
	    echo "eco_$(1): $$(( $$(date +%s) - start )) s" | tee $(BACKEND_REPORTS)/eco_$(1).time; \
	else \
	    tail -n 30 $(BACKEND_LOGS)/eco_$(1).log; echo "eco $(1) failed, see $(BACKEND_LOGS)/eco_$(1).log"; exit 1; \
	fi
endef

$(BACKEND_RESULTS)/eco_shift.odb: flow/eco.tcl $(ECO_ROUNDS_INPUT) constraints/rds_shift.sdc $(BACKEND_COMMON)
	$(call run_eco,shift,shift,constraints/rds_shift.sdc,$(ECO_ROUNDS_INPUT))

$(BACKEND_RESULTS)/eco_func.odb: flow/eco.tcl $(BACKEND_RESULTS)/eco_shift.odb $(BACKEND_COMMON)
	$(call run_eco,func,func,constraints/rds_func.sdc,$(BACKEND_RESULTS)/eco_shift.odb)

$(BACKEND_RESULTS)/eco_shift_fast.odb: flow/eco.tcl $(BACKEND_RESULTS)/eco_func.odb constraints/rds_shift.sdc $(BACKEND_COMMON)
	$(call run_eco,shift_fast,shift,constraints/rds_shift.sdc,$(BACKEND_RESULTS)/eco_func.odb,fast)

$(BACKEND_RESULTS)/eco_func_fast.odb: flow/eco.tcl $(BACKEND_RESULTS)/eco_shift_fast.odb $(BACKEND_COMMON)
	$(call run_eco,func_fast,func,constraints/rds_func.sdc,$(BACKEND_RESULTS)/eco_shift_fast.odb,fast)

# the buffers of the fast rounds are checked against the slow corner's slew and load limits
$(BACKEND_RESULTS)/eco.odb: flow/eco.tcl $(BACKEND_RESULTS)/eco_func_fast.odb $(BACKEND_COMMON)
	$(call run_eco,func_limits,func,constraints/rds_func.sdc,$(BACKEND_RESULTS)/eco_func_fast.odb)

$(BACKEND_RESULTS)/final.odb $(BACKEND_RESULTS)/final.def $(BACKEND_RESULTS)/final.v $(BACKEND_RESULTS)/final.gds &: \
		flow/final.tcl flow/checks.tcl $(BACKEND_RESULTS)/eco.odb build/platform/layers.map $(BACKEND_COMMON)
	$(call run_stage,final)

# routed picture from the DEF, which the open tool reads
# A run record takes its own copy, for example ROUTED_PICTURE=runs/07-routed.png. At 0.1 um a
# pixel the picture is about 4.6 MB, and 0.2 um keeps a committed copy near a quarter of that.
ROUTED_PICTURE ?= $(BACKEND_REPORTS)/final.png
ROUTED_PICTURE_RESOLUTION ?= 0.1
picture-final: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): flow/picture.tcl $(BACKEND_RESULTS)/final.def
	@mkdir -p $(BACKEND_LOGS) $(@D)
	PICTURE_STAGE=final PICTURE_FILE=$@ PICTURE_RESOLUTION=$(ROUTED_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(BACKEND_LOGS)/picture_final.log 2>&1 || { tail -n 20 $(BACKEND_LOGS)/picture_final.log; exit 1; }

# checks on the final layout
backend-checks: check-gds-layers check-gds-layers-fault check-grid-share check-slvt-share \
	check-utilization check-route-drc clock-report check-slot-final

check-gds-layers: $(BACKEND_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $< build/platform/layers.map $(KIT_TECHNOLOGY) \
	    | tee $(BACKEND_REPORTS)/gds_layers.txt; exit $${PIPESTATUS[0]}

# a GDS with one M8 shape, made here, must be refused with exit 1 and the layer named
check-gds-layers-fault:
	@mkdir -p $(BACKEND_SCRATCH)
	$(PYTHON_EXE) $(GDS_FAULT_CASE)/make_gds.py $(BACKEND_SCRATCH)/gds_above_m7.gds
	@status=0; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(BACKEND_SCRATCH)/gds_above_m7.gds build/platform/layers.map \
	    $(KIT_TECHNOLOGY) > $(BACKEND_SCRATCH)/gds_above_m7.log 2>&1 || status=$$?; \
	cat $(BACKEND_SCRATCH)/gds_above_m7.log; \
	test $$status -eq 1 || { echo "check-gds-layers-fault: exit $$status, 1 wanted"; exit 1; }; \
	grep -Eq '^MISS +layer +M8 \(80/0\)' $(BACKEND_SCRATCH)/gds_above_m7.log \
	    || { echo "check-gds-layers-fault: the M8 shape was not named"; exit 1; }; \
	echo "check-gds-layers-fault: the GDS with an M8 shape was refused as expected"

check-grid-share: $(BACKEND_RESULTS)/final.odb
	LAYOUT=$< $(PNR) scripts/grid_share.tcl | tee $(BACKEND_REPORTS)/grid_share.txt; exit $${PIPESTATUS[0]}

check-slvt-share: $(BACKEND_RESULTS)/final.odb
	LAYOUT=$< $(PNR) scripts/slvt_share.tcl | tee $(BACKEND_REPORTS)/slvt_share.txt; exit $${PIPESTATUS[0]}

check-utilization: $(BACKEND_RESULTS)/final.odb
	LAYOUT=$< UTILIZATION_MAX=$(UTILIZATION_MAX) $(PNR) scripts/utilization.tcl \
	    | tee $(BACKEND_REPORTS)/utilization.txt; exit $${PIPESTATUS[0]}

# the router's own markers from its last run, which an ECO round makes only where it changed something
check-route-drc: $(BACKEND_RESULTS)/final.odb
	@report=$$(ls -t $(BACKEND_REPORTS)/route_drc.rpt $(BACKEND_REPORTS)/power_drc.rpt $(BACKEND_REPORTS)/eco_*_drc.rpt 2>/dev/null | head -n 1); \
	test -n "$$report" || { echo "check-route-drc: no report of the router"; exit 1; }; \
	count=$$(grep -c 'violation type' $$report || true); \
	echo "check-route-drc: $$count router violations in $$report"; \
	test $$count -eq 0

clock-report: $(BACKEND_RESULTS)/final.odb
	@mkdir -p $(BACKEND_SCRATCH)
	@rm -f $(BACKEND_REPORTS)/clock_report.txt
	@status=0; \
	for mode in func:constraints/rds_func.sdc shift:constraints/rds_shift.sdc; do \
	    log=$(BACKEND_SCRATCH)/clock_report_$${mode%%:*}.log; \
	    LAYOUT=$< MODE=$${mode%%:*} SDC=$${mode#*:} $(PNR) scripts/clock_report.tcl > $$log 2>&1 \
	        || { status=1; tail -n 5 $$log; }; \
	    grep -E '^(INFO|PASS|MISS|FAIL|ERROR) ' $$log \
	        | sed "s/^/$${mode%%:*}  /" >> $(BACKEND_REPORTS)/clock_report.txt; \
	done; \
	cat $(BACKEND_REPORTS)/clock_report.txt; \
	exit $$status

# floorplan picture of the README, drawn in Python from the cells and nets that the open tool lists
FLOORPLAN_DATA := $(BACKEND_SCRATCH)/floorplan_picture.txt
DOC_PICTURE := doc/$(if $(filter rds_deep,$(DESIGN)),layout_deep.png,layout.png)
doc-picture: $(DOC_PICTURE)

$(DOC_PICTURE): flow/picture_floorplan.tcl flow/picture_floorplan.py $(BACKEND_RESULTS)/final.def
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_SCRATCH)
	PICTURE_STAGE=final PICTURE_DATA=$(FLOORPLAN_DATA) openroad -no_init -no_splash -threads $(THREADS) \
	    -exit flow/picture_floorplan.tcl > $(BACKEND_LOGS)/picture_doc.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/picture_doc.log; exit 1; }
	$(PYTHON_EXE) flow/picture_floorplan.py $(FLOORPLAN_DATA) $@ | tee -a $(BACKEND_LOGS)/picture_doc.log; \
	    exit $${PIPESTATUS[0]}
