SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow

# the layout closes the 937.5 MHz grade, whose every setup bound is tighter than the 800 MHz one's
export CORE_PERIOD_PS ?= 1066.6

# the level that the flow builds, rds or rds_deep, each in build/DESIGN
export DESIGN ?= rds
ifeq ($(filter $(DESIGN),rds rds_deep),)
$(error DESIGN is $(DESIGN), rds or rds_deep wanted)
endif
FLOW_SETTINGS := flow/settings.tcl $(if $(filter rds_deep,$(DESIGN)),flow/settings_deep.tcl)

include tools/tools.mk
-include model/murphi/model.mk
-include model/murphi_deep/model.mk
-include tb/bench.mk
-include ci.mk
-include flow/backend.mk
-include flow/views.mk
-include scripts/checks.mk
-include scripts/reports.mk
-include scripts/power.mk
-include scripts/spares.mk
-include tests/formal/formal.mk
-include tests/equiv/equiv.mk
-include tests/verification.mk
-include tests/live/live.mk
-include tests/deep/deep.mk
-include flow/eco_stages.mk
-include tests/eco2/eco2.mk

PLATFORM := build/platform
RESULTS := build/$(DESIGN)
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports

# rds_deep is rds inside a wrapper of its own, so it reads every file of rds and its own top. Its
# context unit also aborts a job at its deadline miss (BUDGET bit 32), which stands as eco/context.patch
# on a copy of the sources that make eco-src writes into build/eco2/src, since rds keeps the unit as
# it is
RTL_SOURCES := rtl/rds_pkg.sv $(filter-out rtl/rds_pkg.sv rtl/rds_deep.sv,$(sort $(wildcard rtl/rds*.sv)))
# the patched copy is older than its stamp, so synthesis waits on the stamp and not on the copy
RTL_PREREQUISITES := $(RTL_SOURCES)
ifeq ($(DESIGN),rds_deep)
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
RTL_PREREQUISITES := build/eco2/src/applied
endif
SDC_FUNC := constraints/rds_func.sdc
FLOW_COMMON := flow/common.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(PLATFORM)/tech.lef

.PHONY: all platform synth floorplan pdn spares scan_swap global_place scan_stitch place picture clean

all: place

# run one layout stage, keep its log and record how long it took
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	if $(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/$(1).time; \
	else \
	    tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# seven-layer kit
platform: $(PLATFORM)/tech.lef

$(PLATFORM)/tech.lef: flow/platform.tcl
	tclsh flow/platform.tcl $(PLATFORM)

# the same script writes the rest of the set-up
$(addprefix $(PLATFORM)/,layers.map layers.tcl tracks.tcl setRC.tcl rcx_patterns.rules): $(PLATFORM)/tech.lef ;

# synthesis
synth: $(RESULTS)/synth.v

$(RESULTS)/synth.v: $(RTL_PREREQUISITES) tools/synth.tcl flow/settings.tcl $(SDC_FUNC) $(PLATFORM)/tech.lef
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -rf $(RESULTS)/synth_stages
	@start=$$(date +%s); \
	if $(SYNTH) $(DESIGN) $@ $(SDC_FUNC) $(RESULTS)/synth_stages $(RTL_SOURCES) > $(LOGS)/synth.log 2>&1; then \
	    echo "synth: $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/synth.time; \
	else \
	    tail -n 30 $(LOGS)/synth.log; echo "synthesis failed, see $(LOGS)/synth.log"; exit 1; \
	fi

# layout stages
floorplan: $(RESULTS)/floorplan.odb
pdn: $(RESULTS)/pdn.odb
scan_swap: $(RESULTS)/scan_swap.odb
global_place: $(RESULTS)/global_place.odb
scan_stitch: $(RESULTS)/scan_stitch.odb
place: $(RESULTS)/place.odb $(REPORTS)/place_timing.txt $(REPORTS)/place.png

$(RESULTS)/floorplan.odb: flow/floorplan.tcl $(RESULTS)/synth.v $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(RESULTS)/pdn.odb: flow/pdn.tcl $(RESULTS)/floorplan.odb $(FLOW_COMMON)
	$(call run_stage,pdn)

# rds_deep places its spare cells on the grid before any logic, so they count in the start utilization
ifeq ($(DESIGN),rds_deep)
SCAN_SWAP_INPUT := $(RESULTS)/spares.odb
spares: $(RESULTS)/spares.odb

$(RESULTS)/spares.odb: flow/spare_cells.tcl $(RESULTS)/pdn.odb $(FLOW_COMMON)
	$(call run_stage,spare_cells)
else
SCAN_SWAP_INPUT := $(RESULTS)/pdn.odb
endif

$(RESULTS)/scan_swap.odb: flow/scan_swap.tcl $(SCAN_SWAP_INPUT) $(FLOW_COMMON)
	$(call run_stage,scan_swap)

$(RESULTS)/global_place.odb: flow/global_place.tcl flow/checks.tcl $(RESULTS)/scan_swap.odb $(FLOW_COMMON)
	$(call run_stage,global_place)

$(RESULTS)/scan_stitch.odb: flow/scan_stitch.tcl $(RESULTS)/global_place.odb $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(RESULTS)/place.odb: flow/place.tcl flow/checks.tcl $(RESULTS)/scan_stitch.odb $(FLOW_COMMON)
	$(call run_stage,place)

$(REPORTS)/place_timing.txt: flow/report_placed.tcl $(RESULTS)/place.odb $(FLOW_COMMON)
	$(call run_stage,report_placed)

# pictures come from the DEF, which the open tool reads
picture: $(REPORTS)/place.png

$(REPORTS)/place.png: flow/picture.tcl $(RESULTS)/place.odb
	PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

clean:
	rm -rf $(RESULTS) $(PLATFORM)

# whole sign-off: each level's layout to GDS, its views and the project's own checks, then the sign-off
# command; rds is signed off for both grades on one layout, rds_deep for the 7500 part
.PHONY: signoff signoff-checks signoff-checks-deep signoff-level-rds signoff-level-deep
signoff-checks: backend-checks check-scan check-scan-fault check-scan-fault-gate check-x check-x-fault check-formal \
	check-ring-fault check-fetch-rate check-fetch-rate-fault check-bench-checkers-fault \
	check-equiv-2.1 check-equiv-2.1-fault check-fetch-stray check-fetch-stray-fault check-live-reset check-live-reset-fault

# rds_deep's own checks, made with DESIGN=rds_deep; the proofs of check-formal cover both levels' units
signoff-checks-deep: backend-checks check-scan check-scan-fault check-scan-fault-gate check-x check-x-fault \
	check-spares check-spares-fault check-fetch-rate-deep check-fetch-rate-deep-fault check-deep-bench-fault \
	check-equiv-exact check-equiv-exact-fault check-deep-survivors check-deep-survivors-fault model-deep model-deep-fault \
	test-eco2 check-eco2-bench-fault

# the layout first, since the netlist checks find their netlist by name and not as a prerequisite
signoff-level-rds:
	$(MAKE) --no-print-directory DESIGN=rds final
	$(MAKE) --no-print-directory DESIGN=rds views views-readback signoff-checks

signoff-level-deep:
	$(MAKE) --no-print-directory DESIGN=rds_deep final
	$(MAKE) --no-print-directory DESIGN=rds_deep views views-readback signoff-checks-deep

# every configuration goes ahead even if one fails, and each takes the core period from its own file;
# the levels are built side by side, the sign-off run of rds_deep goes beside rds's two, and the
# breakdowns and idle runs go in three and two streams, each step keeping its log in build/signoff
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_THREADS ?= 5
SIGNOFF_CONFIGS := rds_deep rds rds_7500
POWER_STREAMS := "build/signoff/rds build/signoff/window-rds_tile build/signoff/window-rds_contexts" \
	"build/signoff/rds-7500 build/signoff/window-rds_7500_tile build/signoff/window-rds_7500_contexts" \
	"build/signoff/rds-deep build/signoff/window-rds_deep_tile build/signoff/window-rds_deep_contexts"
signoff: platform eco-src
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-level-rds > build/signoff/level-rds.log 2>&1 & rds=$$!; \
	$(MAKE) --no-print-directory signoff-level-deep > build/signoff/level-deep.log 2>&1 & deep=$$!; \
	wait $$rds || status=1; wait $$deep || status=1; \
	cat build/signoff/level-rds.log build/signoff/level-deep.log; \
	env -u CORE_PERIOD_PS signoff run signoff/rds_deep.toml -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_FLAGS) \
	    > build/signoff/run-rds_deep.log 2>&1 & deep=$$!; \
	env -u CORE_PERIOD_PS signoff run signoff/rds.toml -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_FLAGS) \
	    > build/signoff/run-rds.log 2>&1 || status=1; \
	env -u CORE_PERIOD_PS signoff run signoff/rds_7500.toml -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_FLAGS) \
	    > build/signoff/run-rds_7500.log 2>&1 || status=1; \
	wait $$deep || status=1; \
	for config in $(SIGNOFF_CONFIGS); do echo "== $$config"; cat build/signoff/run-$$config.log; done; \
	$(MAKE) --no-print-directory signoff-windows || status=1; \
	pids=""; index=0; \
	for folders in $(POWER_STREAMS); do \
	    index=$$(( index + 1 )); \
	    $(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF="$$folders" \
	        > build/signoff/breakdown-$$index.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat build/signoff/breakdown-*.log; \
	$(MAKE) --no-print-directory power-breakdown-fault || status=1; \
	$(MAKE) --no-print-directory power-idle > build/signoff/idle-rds.log 2>&1 & rds=$$!; \
	$(MAKE) --no-print-directory power-idle IDLE_SIGNOFF=build/signoff/rds-deep POWER_NETLIST=build/rds_deep/final.v \
	    IDLE_DEFINES="-D IDLE_TOP=rds_deep -D IDLE_ID_BITS=5" > build/signoff/idle-deep.log 2>&1 & deep=$$!; \
	wait $$rds || status=1; wait $$deep || status=1; \
	cat build/signoff/idle-rds.log build/signoff/idle-deep.log; \
	exit $$status

# power and drop over the workload's busiest windows, six runs side by side on the two layouts; the bench
# and placement checks give the figures that the locked goals bound
SIGNOFF_WINDOWS := rds_tile rds_contexts rds_7500_tile rds_7500_contexts rds_deep_tile rds_deep_contexts
WINDOW_THREADS ?= 2
.PHONY: signoff-windows
signoff-windows:
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for window in $(SIGNOFF_WINDOWS); do \
	    env -u CORE_PERIOD_PS signoff run signoff/$$window.toml --only bench,placement,power,ir,goals -j $(WINDOW_THREADS) \
	        --out build/signoff/window-$$window > build/signoff/window-$$window.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for window in $(SIGNOFF_WINDOWS); do \
	    echo "$$window: $$(tail -n 1 build/signoff/window-$$window.log)"; \
	done; \
	exit $$status
