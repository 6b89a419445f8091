BACKEND_RESULTS := build/rds
BACKEND_REPORTS := build/rds/reports
BACKEND_LOGS := build/rds/logs
BACKEND_SCRATCH := build/backend
BACKEND_COMMON := $(BACKEND_HOOKS) flow/backend_settings.tcl flow/settings.tcl constraints/rds_func.sdc build/platform/tech.lef

# the GDS merge and the layer check run in a Python that has the klayout module
export PYTHON_EXE ?= python3
# a file of the tool's own options for these stages, such as the skew bound of its tree builder
export BACKEND_HOOKS

# the floorplan's 52 %, about ten points that taps, the tree and repair add, and three to spare
UTILIZATION_MAX := 65

KIT_TECHNOLOGY = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_FAULT_CASE := tests/cases/gds_above_m7

.PHONY: cts global_route route eco final gds picture-final doc-picture views backend-checks \
	check-gds-layers check-gds-layers-fault check-grid-share check-slvt-share \
	check-utilization check-route-drc clock-report

# layout stages
cts: $(BACKEND_RESULTS)/cts.odb
global_route: $(BACKEND_RESULTS)/global_route.odb
route: $(BACKEND_RESULTS)/route.odb
eco: $(BACKEND_RESULTS)/eco.odb
final: $(BACKEND_RESULTS)/final.odb
gds: $(BACKEND_RESULTS)/final.gds

$(BACKEND_RESULTS)/cts.odb: flow/cts.tcl $(BACKEND_RESULTS)/place.odb $(BACKEND_COMMON)
	$(call run_stage,cts)

$(BACKEND_RESULTS)/global_route.odb: flow/global_route.tcl $(BACKEND_RESULTS)/cts.odb $(BACKEND_COMMON)
	$(call run_stage,global_route)

$(BACKEND_RESULTS)/route.odb: flow/route.tcl $(BACKEND_RESULTS)/global_route.odb $(BACKEND_COMMON)
	$(call run_stage,route)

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

$(BACKEND_RESULTS)/eco_shift.odb: flow/eco.tcl $(BACKEND_RESULTS)/route.odb constraints/rds_shift.sdc $(BACKEND_COMMON)
	$(call run_eco,shift,shift,constraints/rds_shift.sdc,$(BACKEND_RESULTS)/route.odb)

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
	check-utilization check-route-drc clock-report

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
	@report=$$(ls -t $(BACKEND_REPORTS)/route_drc.rpt $(BACKEND_REPORTS)/eco_*_drc.rpt 2>/dev/null | head -n 1); \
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
doc-picture: doc/layout.png

doc/layout.png: flow/picture_floorplan.tcl flow/picture_floorplan.py $(BACKEND_RESULTS)/final.def
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_SCRATCH)
	PICTURE_STAGE=final PICTURE_DATA=$(FLOORPLAN_DATA) openroad -no_init -no_splash -threads $(THREADS) \
	    -exit flow/picture_floorplan.tcl > $(BACKEND_LOGS)/picture_doc.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/picture_doc.log; exit 1; }
	$(PYTHON_EXE) flow/picture_floorplan.py $(FLOORPLAN_DATA) $@ | tee -a $(BACKEND_LOGS)/picture_doc.log; \
	    exit $${PIPESTATUS[0]}

# hand-off views: abstract, timing model and parasitics for each corner, netlist, GDS, an SDC for each
# mode and corner, and scan chains
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS := $(BACKEND_RESULTS)/views
VIEW_SOURCES := $(BACKEND_RESULTS)/view_sources
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rds_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rds_$(mode)_$(corner).sdc))
VIEW_TIMING = openroad -no_init -no_splash -threads $(THREADS) -exit
views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/rds_scan_chains.txt

$(VIEWS)/rds_%.lib: flow/views.tcl $(VIEWS)/rds_func_%.sdc $(BACKEND_RESULTS)/final.odb $(BACKEND_COMMON)
	@mkdir -p $(BACKEND_LOGS) $(VIEWS)
	RESULT_DIR=$(BACKEND_RESULTS) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(BACKEND_LOGS)/views_$*.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_$*.log; exit 1; }

# The SDCs take each reference register as the sign-off timing finds it, one session a mode and
# corner in the open tool, on parasitics extracted as sign-off extracts them.
$(VIEW_SOURCES)/final.spef: flow/view_parasitics.tcl $(BACKEND_RESULTS)/final.def build/platform/tech.lef
	@mkdir -p $(BACKEND_LOGS) $(@D)
	RESULT_DIR=$(BACKEND_RESULTS) VIEW_SPEF=$@ $(VIEW_TIMING) flow/view_parasitics.tcl \
	    > $(BACKEND_LOGS)/view_parasitics.log 2>&1 || { tail -n 20 $(BACKEND_LOGS)/view_parasitics.log; exit 1; }

$(VIEWS)/rds_%.sdc: flow/view_constraints.tcl $(VIEW_SOURCES)/final.spef $(BACKEND_RESULTS)/final.def \
		constraints/rds_func.sdc constraints/rds_shift.sdc
	@mkdir -p $(BACKEND_LOGS) $(VIEWS)
	RESULT_DIR=$(BACKEND_RESULTS) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    VIEW_SPEF=$(VIEW_SOURCES)/final.spef VIEW_LIBERTY_DIR=$(VIEW_SOURCES)/liberty_$* VIEW_SDC=$@ \
	    $(VIEW_TIMING) flow/view_constraints.tcl > $(BACKEND_LOGS)/views_sdc_$*.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_sdc_$*.log; exit 1; }

$(VIEWS)/rds_scan_chains.txt: flow/scan_chains.tcl $(BACKEND_RESULTS)/final.odb constraints/rds_shift.sdc
	@mkdir -p $(BACKEND_LOGS) $(@D)
	RESULT_DIR=$(BACKEND_RESULTS) SCAN_CHAINS_FILE=$@ $(PNR) flow/scan_chains.tcl > $(BACKEND_LOGS)/views_scan_chains.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_scan_chains.log; exit 1; }

# read-back of the views as a parent sees them: the abstract and a timing model in an empty parent,
# the netlist with the SDC of each mode and corner and the corner's SPEF, and the model against the
# block at the ports of the ISP and the fabric
READBACK := $(BACKEND_RESULTS)/readback
READBACK_TIMING = $(PNR)
ABSTRACT_FAULT_CASE := tests/cases/abstract_faults
SDC_FAULT_CASE := tests/cases/view_sdc_helper.sdc
READBACK_RESULTS := $(foreach corner,$(VIEW_CORNERS),$(READBACK)/block_func_$(corner)_registers.txt \
	$(READBACK)/block_func_$(corner)_port.txt $(READBACK)/block_shift_$(corner)_registers.txt \
	$(READBACK)/model_$(corner).txt)

.PHONY: views-readback readback-parent readback-parent-fault readback-sdc-fault readback-timing
views-readback: readback-parent readback-parent-fault readback-sdc-fault readback-timing

$(READBACK)/rds_parent.v: flow/readback_wrapper.tcl $(VIEW_LIBS)
	tclsh flow/readback_wrapper.tcl $(VIEWS)/rds.v $@

define run_parent_readback
VIEW_DIR=$(VIEWS) READBACK_LEF=$(1) READBACK_DIR=$(2) READBACK_WRAPPER=$(READBACK)/rds_parent.v \
	    BLOCK_DEF=$(BACKEND_RESULTS)/final.def POWER_SOURCES=signoff/power_sources.toml \
	    $(PNR) flow/readback_parent.tcl > $(2)/parent.log 2>&1
endef

readback-parent: $(READBACK)/parent.txt

$(READBACK)/parent.txt: flow/readback_parent.tcl $(READBACK)/rds_parent.v $(VIEW_LIBS) \
		$(BACKEND_RESULTS)/final.def signoff/power_sources.toml
	@status=0; $(call run_parent_readback,$(VIEWS)/rds.lef,$(READBACK)) || status=$$?; \
	grep -E '^(INFO|MISS|PASS|FAIL|ERROR)' $(READBACK)/parent.log > $@.tmp; \
	cat $@.tmp; \
	test $$status -eq 0 && grep -q '^PASS parent read-back' $@.tmp && mv $@.tmp $@

# an abstract with an M8 shape, a pin of the wrong direction and a missing feed strap must be refused
readback-parent-fault: $(READBACK)/rds_parent.v $(VIEW_LIBS)
	@mkdir -p $(READBACK)/fault
	tclsh $(ABSTRACT_FAULT_CASE)/make_lef.tcl $(VIEWS)/rds.lef $(READBACK)/fault/rds.lef
	@status=0; $(call run_parent_readback,$(READBACK)/fault/rds.lef,$(READBACK)/fault) || status=$$?; \
	grep -E '^(MISS|FAIL)' $(READBACK)/fault/parent.log; \
	test $$status -eq 1 || { echo "readback-parent-fault: exit $$status, 1 wanted"; exit 1; }; \
	grep -q '^MISS layer M8 of the abstract' $(READBACK)/fault/parent.log \
	    && grep -q '^MISS pin isp_tready is output in the abstract' $(READBACK)/fault/parent.log \
	    && grep -q '^MISS VDD feed point M7 (9.552, 15.750)' $(READBACK)/fault/parent.log \
	    || { echo "readback-parent-fault: a fault was not named"; exit 1; }; \
	echo "readback-parent-fault: the faulty abstract was refused as expected"

# an SDC that still sources the helper and calls its procs must be refused before anything is read
readback-sdc-fault: flow/readback_timing.tcl $(SDC_FAULT_CASE)
	@mkdir -p $(READBACK)/fault
	@status=0; READBACK_MODE=func READBACK_CORNER=SS READBACK_BUDGET=registers READBACK_VIEW=block VIEW_DIR=$(VIEWS) \
	    READBACK_SDC=$(SDC_FAULT_CASE) READBACK_RESULT=$(READBACK)/fault/sdc.txt \
	    $(READBACK_TIMING) flow/readback_timing.tcl > $(READBACK)/fault/sdc.log 2>&1 || status=$$?; \
	grep -E '^(MISS|FAIL)' $(READBACK)/fault/sdc.log; \
	test $$status -eq 1 || { echo "readback-sdc-fault: exit $$status, 1 wanted"; exit 1; }; \
	grep -q '^MISS $(SDC_FAULT_CASE) line 5 sources a file' $(READBACK)/fault/sdc.log \
	    && grep -q '^MISS $(SDC_FAULT_CASE) line 6 calls at_mean_arrival' $(READBACK)/fault/sdc.log \
	    && grep -q '^MISS $(SDC_FAULT_CASE) line 8 calls mean_clock_arrival' $(READBACK)/fault/sdc.log \
	    || { echo "readback-sdc-fault: a fault was not named"; exit 1; }; \
	echo "readback-sdc-fault: the SDC that sources the helper was refused as expected"

# the block's own timing; with port budgets from the clock port as well, which is how the model counts
$(READBACK)/block_%.txt: flow/readback_timing.tcl $(VIEW_LIBS) $(VIEW_SDCS)
	@mkdir -p $(READBACK)
	READBACK_MODE=$(word 1,$(subst _, ,$*)) READBACK_CORNER=$(word 2,$(subst _, ,$*)) \
	    READBACK_BUDGET=$(word 3,$(subst _, ,$*)) READBACK_VIEW=block VIEW_DIR=$(VIEWS) READBACK_RESULT=$@ \
	    $(READBACK_TIMING) flow/readback_timing.tcl > $(READBACK)/block_$*.log 2>&1 \
	    || { tail -n 20 $(READBACK)/block_$*.log; exit 1; }

$(READBACK)/model_%.txt: flow/readback_timing.tcl $(VIEW_LIBS) $(VIEW_SDCS) $(READBACK)/rds_parent.v \
		$(READBACK)/block_func_%_registers.txt $(READBACK)/block_func_%_port.txt
	READBACK_MODE=func READBACK_CORNER=$* READBACK_BUDGET=port READBACK_VIEW=model VIEW_DIR=$(VIEWS) \
	    READBACK_WRAPPER=$(READBACK)/rds_parent.v READBACK_RESULT=$@ \
	    READBACK_BLOCK_RESULTS="$(READBACK)/block_func_$*_registers.txt $(READBACK)/block_func_$*_port.txt" \
	    $(READBACK_TIMING) flow/readback_timing.tcl > $(READBACK)/model_$*.log 2>&1 \
	    || { tail -n 20 $(READBACK)/model_$*.log; exit 1; }

readback-timing: $(READBACK)/timing.txt

$(READBACK)/timing.txt: $(READBACK_RESULTS)
	{ echo "block from netlist, SDC and SPEF, worst and total slack in ps"; \
	  echo "mode   corner  check     worst     total  failing  end"; \
	  grep -h '^slack' $(filter %_registers.txt,$^) | sed 's/^slack  //'; \
	  echo; \
	  echo "worst slack in ps at the ports in functional mode: tree, the block with port budgets from its"; \
	  echo "registers' clock as signed off; port, the block with budgets from the clock pin as the model counts;"; \
	  echo "model, the timing model with the SDC; arcs, the model without the SDC's derate; model - port, where"; \
	  echo "positive, the model is optimistic"; \
	  echo "corner  ports       check      tree      port     model      arcs  model - port"; \
	  grep -h '^arc' $(filter $(READBACK)/model_%,$^) | sed 's/^arc  //'; } > $@
	cat $@
