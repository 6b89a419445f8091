.PHONY: views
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
