.PHONY: views
# hand-off views of one layout: abstract, netlist, GDS, parasitics, scan chains and any spare-cell map
# once, and in each grade that signs it off a timing model for each corner and an SDC for each mode
# and corner
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS := $(BACKEND_RESULTS)/views
VIEW_SOURCES := $(BACKEND_RESULTS)/view_sources
VIEW_LIBERTY := $(VIEW_SOURCES)/liberty
VIEW_TIMING = openroad -no_init -no_splash -threads $(THREADS) -exit

# every file of a level's views takes the level's name
VIEW_NAME := $(DESIGN)

# grades by their LPDDR rate in MT/s, each with the core period of its sign-off configuration; rds is
# signed off in two grades, rds_deep in the 7500 grade alone
ifeq ($(DESIGN),rds_deep)
VIEW_GRADES := 7500
VIEW_CONFIG_7500 := signoff/rds_deep.toml
VIEW_POWER_SOURCES := signoff/power_sources_deep.toml
VIEW_SPARE_MAP := $(VIEWS)/$(DESIGN)_spare_cells.txt
else
VIEW_GRADES := 6400 7500
VIEW_CONFIG_6400 := signoff/rds.toml
VIEW_CONFIG_7500 := signoff/rds_7500.toml
VIEW_POWER_SOURCES := signoff/power_sources.toml
endif
VIEW_CONFIGS := $(foreach grade,$(VIEW_GRADES),$(VIEW_CONFIG_$(grade)))

# a configuration may take its functional mode from a file that it includes
view_config_files = $(1) $(shell sed -n 's/^include = \[\(.*\)\]/\1/p' $(1) | tr -d '",')
view_period = $(firstword $(shell sed -n 's/^vars = { CORE_PERIOD_PS = "\([0-9.]*\)" }/\1/p' \
	$(call view_config_files,$(VIEW_CONFIG_$(1)))))

VIEW_LAYOUT := $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME).gds
VIEW_LIBS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner)_$(grade).lib))
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS)/$(VIEW_NAME)_$(mode)_$(corner)_$(grade).sdc)))
VIEW_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(VIEW_CORNERS),\
	$(VIEW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
views: $(VIEW_LAYOUT) $(VIEWS)/$(VIEW_NAME).spef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/$(VIEW_NAME)_scan_chains.txt $(VIEW_SPARE_MAP)

$(VIEW_LAYOUT) &: flow/views.tcl $(BACKEND_RESULTS)/final.odb $(BACKEND_RESULTS)/final.gds $(BACKEND_COMMON)
	@mkdir -p $(BACKEND_LOGS) $(VIEWS)
	RESULT_DIR=$(BACKEND_RESULTS) $(PNR) flow/views.tcl > $(BACKEND_LOGS)/views_layout.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_layout.log; exit 1; }

# one extraction as sign-off makes it, with via resistance and the kit's full rules, for every corner
VIEW_LAYOUT_SPEF := $(VIEW_SOURCES)/$(VIEW_NAME)_layout.spef
$(VIEWS)/$(VIEW_NAME).spef $(VIEW_LAYOUT_SPEF) &: flow/view_parasitics.tcl $(BACKEND_RESULTS)/final.def build/platform/tech.lef
	@mkdir -p $(BACKEND_LOGS) $(VIEWS)
	RESULT_DIR=$(BACKEND_RESULTS) VIEW_SPEF=$(VIEWS)/$(VIEW_NAME).spef VIEW_LAYOUT_SPEF=$(VIEW_LAYOUT_SPEF) \
	    $(VIEW_TIMING) flow/view_parasitics.tcl \
	    > $(BACKEND_LOGS)/view_parasitics.log 2>&1 || { tail -n 20 $(BACKEND_LOGS)/view_parasitics.log; exit 1; }

# The kit's clock gates pass no rising edge while SE is held high, as in shift mode, because the
# condition of their falling arc then disables the default arc. The sign-off timer drops that
# condition, and so do these copies of the sequential libraries.
$(VIEW_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# The SDCs take each reference register as the sign-off timing finds it, one session a mode, corner
# and grade in the open timer, on the views' parasitics.
$(VIEWS)/$(VIEW_NAME)_%.sdc: flow/view_constraints.tcl $(VIEW_LAYOUT_SPEF) $(BACKEND_RESULTS)/final.def $(VIEW_SEQ_LIBS) \
		constraints/rds_func.sdc constraints/rds_shift.sdc $(foreach config,$(VIEW_CONFIGS),$(call view_config_files,$(config)))
	@mkdir -p $(BACKEND_LOGS) $(VIEWS)
	@test -n "$(call view_period,$(word 3,$(subst _, ,$*)))" \
	    || { echo "no core period for grade $(word 3,$(subst _, ,$*))"; exit 1; }
	RESULT_DIR=$(BACKEND_RESULTS) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    VIEW_GRADE=$(word 3,$(subst _, ,$*)) CORE_PERIOD_PS=$(call view_period,$(word 3,$(subst _, ,$*))) \
	    VIEW_LAYOUT_SPEF=$(VIEW_LAYOUT_SPEF) VIEW_LIBERTY_DIR=$(VIEW_LIBERTY) VIEW_SDC=$@ \
	    $(VIEW_TIMING) flow/view_constraints.tcl > $(BACKEND_LOGS)/views_sdc_$*.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_sdc_$*.log; exit 1; }

$(VIEWS)/$(VIEW_NAME)_%.lib: flow/views.tcl $(VIEWS)/$(VIEW_NAME)_func_%.sdc $(VIEW_LAYOUT_SPEF) $(BACKEND_RESULTS)/final.odb $(BACKEND_COMMON)
	@mkdir -p $(BACKEND_LOGS) $(VIEWS)
	RESULT_DIR=$(BACKEND_RESULTS) VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_GRADE=$(word 2,$(subst _, ,$*)) \
	    VIEW_MODEL_SDC=$(VIEW_SOURCES)/$(VIEW_NAME)_model_$*.sdc VIEW_LAYOUT_SPEF=$(VIEW_LAYOUT_SPEF) \
	    $(PNR) flow/views.tcl > $(BACKEND_LOGS)/views_$*.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_$*.log; exit 1; }

$(VIEWS)/$(VIEW_NAME)_scan_chains.txt: flow/scan_chains.tcl $(BACKEND_RESULTS)/final.odb constraints/rds_shift.sdc
	@mkdir -p $(BACKEND_LOGS) $(@D)
	RESULT_DIR=$(BACKEND_RESULTS) SCAN_CHAINS_FILE=$@ $(PNR) flow/scan_chains.tcl > $(BACKEND_LOGS)/views_scan_chains.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_scan_chains.log; exit 1; }

# spare cells as the final layout holds them
ifneq ($(VIEW_SPARE_MAP),)
$(VIEW_SPARE_MAP): scripts/spare_map.tcl $(BACKEND_RESULTS)/final.odb
	@mkdir -p $(BACKEND_LOGS) $(@D)
	LAYOUT=$(BACKEND_RESULTS)/final.odb SPARE_MAP=$@ $(PNR) scripts/spare_map.tcl > $(BACKEND_LOGS)/views_spare_map.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/views_spare_map.log; exit 1; }
endif

# read-back of the views as a parent sees them: the abstract and a timing model in an empty parent,
# the netlist with the SDC of each mode, corner and grade and the SPEF, and the model against the
# block at the ports of the ISP and the fabric
READBACK := $(BACKEND_RESULTS)/readback
ABSTRACT_FAULT_CASE := tests/cases/abstract_faults
SDC_FAULT_CASE := tests/cases/view_sdc_helper.sdc
READBACK_RESULTS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),\
	$(READBACK)/block_func_$(corner)_$(grade)_registers.txt $(READBACK)/block_func_$(corner)_$(grade)_port.txt \
	$(READBACK)/block_shift_$(corner)_$(grade)_registers.txt $(READBACK)/model_$(corner)_$(grade).txt))

# The timing runs in the open timer that sign-off uses. The layout tool's timer takes a reference
# pin's clock path early at a setup check, with pessimism removal, so it read the ISP outputs 23 ps
# tighter at SS than sign-off.
READBACK_TIMING = $(VIEW_TIMING)

.PHONY: views-readback readback-parent readback-parent-fault readback-sdc-fault readback-timing
views-readback: readback-parent readback-parent-fault readback-sdc-fault readback-timing

$(READBACK)/$(VIEW_NAME)_parent.v: flow/readback_wrapper.tcl $(VIEWS)/$(VIEW_NAME).v
	@mkdir -p $(@D)
	tclsh flow/readback_wrapper.tcl $(VIEWS)/$(VIEW_NAME).v $@

# the parent takes the faster grade's SS model
READBACK_LIBERTY := $(VIEWS)/$(VIEW_NAME)_SS_$(lastword $(VIEW_GRADES)).lib

define run_parent_readback
READBACK_LEF=$(1) READBACK_DIR=$(2) READBACK_WRAPPER=$(READBACK)/$(VIEW_NAME)_parent.v \
	    READBACK_LIBERTY=$(READBACK_LIBERTY) \
	    BLOCK_DEF=$(BACKEND_RESULTS)/final.def POWER_SOURCES=$(VIEW_POWER_SOURCES) \
	    $(PNR) flow/readback_parent.tcl > $(2)/parent.log 2>&1
endef

readback-parent: $(READBACK)/parent.txt

$(READBACK)/parent.txt: flow/readback_parent.tcl flow/cell_obstructions.tcl flow/backend_settings.tcl $(READBACK)/$(VIEW_NAME)_parent.v $(VIEWS)/$(VIEW_NAME).lef $(READBACK_LIBERTY) \
		$(BACKEND_RESULTS)/final.def $(VIEW_POWER_SOURCES)
	@status=0; $(call run_parent_readback,$(VIEWS)/$(VIEW_NAME).lef,$(READBACK)) || status=$$?; \
	grep -E '^(INFO|MISS|PASS|FAIL|ERROR)' $(READBACK)/parent.log > $@.tmp; \
	cat $@.tmp; \
	test $$status -eq 0 && grep -q '^PASS parent read-back' $@.tmp && mv $@.tmp $@

# an abstract with an M8 shape, a pin of the wrong direction and the strap under the first VDD feed
# point missing must be refused
ABSTRACT_FAULT_FEED = $(shell sed -n '/^sources\.VDD/{n;s/^ *\["\(M7\)", *\([0-9.]*\), *\([0-9.]*\)\].*/\1 (\2, \3)/p}' \
	$(VIEW_POWER_SOURCES))
readback-parent-fault: $(READBACK)/$(VIEW_NAME)_parent.v $(VIEWS)/$(VIEW_NAME).lef $(READBACK_LIBERTY) $(VIEW_POWER_SOURCES)
	@mkdir -p $(READBACK)/fault
	tclsh $(ABSTRACT_FAULT_CASE)/make_lef.tcl $(VIEWS)/$(VIEW_NAME).lef $(VIEW_POWER_SOURCES) $(READBACK)/fault/$(VIEW_NAME).lef
	@status=0; $(call run_parent_readback,$(READBACK)/fault/$(VIEW_NAME).lef,$(READBACK)/fault) || status=$$?; \
	grep -E '^(MISS|FAIL)' $(READBACK)/fault/parent.log; \
	test $$status -eq 1 || { echo "readback-parent-fault: exit $$status, 1 wanted"; exit 1; }; \
	grep -q '^MISS layer M8 of the abstract' $(READBACK)/fault/parent.log \
	    && grep -q '^MISS pin isp_tready is output in the abstract' $(READBACK)/fault/parent.log \
	    && test -n '$(ABSTRACT_FAULT_FEED)' \
	    && grep -q '^MISS VDD feed point $(ABSTRACT_FAULT_FEED)' $(READBACK)/fault/parent.log \
	    || { echo "readback-parent-fault: a fault was not named"; exit 1; }; \
	echo "readback-parent-fault: the faulty abstract was refused as expected"

# an SDC that still reads the environment, sources the helper and calls its procs must be refused
# before anything is read
readback-sdc-fault: flow/readback_timing.tcl $(SDC_FAULT_CASE)
	@mkdir -p $(READBACK)/fault
	@status=0; READBACK_MODE=func READBACK_CORNER=SS READBACK_GRADE=$(lastword $(VIEW_GRADES)) READBACK_BUDGET=registers \
	    READBACK_VIEW=block VIEW_DIR=$(VIEWS) VIEW_LIBERTY_DIR=$(VIEW_LIBERTY) READBACK_SDC=$(SDC_FAULT_CASE) \
	    READBACK_RESULT=$(READBACK)/fault/sdc.txt \
	    $(READBACK_TIMING) flow/readback_timing.tcl > $(READBACK)/fault/sdc.log 2>&1 || status=$$?; \
	grep -E '^(MISS|FAIL)' $(READBACK)/fault/sdc.log; \
	test $$status -eq 1 || { echo "readback-sdc-fault: exit $$status, 1 wanted"; exit 1; }; \
	grep -q '^MISS $(SDC_FAULT_CASE) line 2 reads env(CORE_PERIOD_PS)' $(READBACK)/fault/sdc.log \
	    && grep -q '^MISS $(SDC_FAULT_CASE) line 5 sources a file' $(READBACK)/fault/sdc.log \
	    && grep -q '^MISS $(SDC_FAULT_CASE) line 6 calls at_mean_arrival' $(READBACK)/fault/sdc.log \
	    && grep -q '^MISS $(SDC_FAULT_CASE) line 8 calls mean_clock_arrival' $(READBACK)/fault/sdc.log \
	    || { echo "readback-sdc-fault: a fault was not named"; exit 1; }; \
	echo "readback-sdc-fault: the SDC that does not stand alone was refused as expected"

# the block's own timing, named MODE_CORNER_GRADE_BUDGET; with port budgets from the clock port as
# well, which is how the model counts
$(READBACK)/block_%.txt: flow/readback_timing.tcl $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME).spef $(VIEW_SDCS) $(VIEW_SEQ_LIBS)
	@mkdir -p $(READBACK)
	READBACK_MODE=$(word 1,$(subst _, ,$*)) READBACK_CORNER=$(word 2,$(subst _, ,$*)) \
	    READBACK_GRADE=$(word 3,$(subst _, ,$*)) READBACK_BUDGET=$(word 4,$(subst _, ,$*)) READBACK_VIEW=block \
	    VIEW_DIR=$(VIEWS) VIEW_LIBERTY_DIR=$(VIEW_LIBERTY) READBACK_RESULT=$@ \
	    $(READBACK_TIMING) flow/readback_timing.tcl > $(READBACK)/block_$*.log 2>&1 \
	    || { tail -n 20 $(READBACK)/block_$*.log; exit 1; }

# the model of one corner and grade, named CORNER_GRADE
$(READBACK)/model_%.txt: flow/readback_timing.tcl $(VIEW_LIBS) $(VIEW_SDCS) $(READBACK)/$(VIEW_NAME)_parent.v \
		$(READBACK)/block_func_%_registers.txt $(READBACK)/block_func_%_port.txt
	READBACK_MODE=func READBACK_CORNER=$(word 1,$(subst _, ,$*)) READBACK_GRADE=$(word 2,$(subst _, ,$*)) \
	    READBACK_BUDGET=port READBACK_VIEW=model VIEW_DIR=$(VIEWS) VIEW_LIBERTY_DIR=$(VIEW_LIBERTY) \
	    READBACK_WRAPPER=$(READBACK)/$(VIEW_NAME)_parent.v READBACK_RESULT=$@ \
	    READBACK_BLOCK_RESULTS="$(READBACK)/block_func_$*_registers.txt $(READBACK)/block_func_$*_port.txt" \
	    $(READBACK_TIMING) flow/readback_timing.tcl > $(READBACK)/model_$*.log 2>&1 \
	    || { tail -n 20 $(READBACK)/model_$*.log; exit 1; }

readback-timing: $(READBACK)/timing.txt

$(READBACK)/timing.txt: $(READBACK_RESULTS)
	{ echo "block from netlist, SDC and SPEF, worst and total slack in ps"; \
	  echo "grade  mode   corner  check     worst     total  failing  end"; \
	  grep -h '^slack' $(filter %_registers.txt,$^) | sed 's/^slack  //'; \
	  echo; \
	  echo "clock insertion in ps at the registers, the midpoint of early and late arrival, and the macros' range"; \
	  echo "grade  corner  clock    registers     min    mean     max  macros"; \
	  grep -h '^clock' $(filter %_registers.txt,$^) | sed 's/^clock  //'; \
	  echo; \
	  echo "worst slack in ps at the ports in functional mode: tree, the block with port budgets from its"; \
	  echo "registers' clock as signed off; port, the block with budgets from the clock pin as the model counts;"; \
	  echo "model, the timing model with the SDC; arcs, the model without the SDC's derate; model - port, where"; \
	  echo "positive, the model is optimistic"; \
	  echo "grade  corner  ports       check      tree      port     model      arcs  model - port"; \
	  grep -h '^arc' $(filter $(READBACK)/model_%,$^) | sed 's/^arc  //'; } > $@
	cat $@
