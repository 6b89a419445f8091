# a functional ECO on a released routed database
# The released RTL, bench and model stay as they are. The ECO's patches apply to a copy of them,
# and its design file names the patched copies. ECO 1.1 on release 1.0 ran these stages with
# ECO_NAME=eco1 and ECO_TAPPED_REGISTERS='*u_context.stride* *u_context.ring_size*'.
ECO_NAME ?= eco2
ECO_BASE ?= build/rds
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_DESIGN ?= eco/design.json
ECO_TAPPED_REGISTERS ?=
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_BENCH := $(ECO_DIR)/bench
export ECO_NAME ECO_TAPPED_REGISTERS

.PHONY: eco-src eco-test

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk model/*.sv tests/bench/*.sv tests/deep/*.sv)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/bench tests/deep $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

ECO_BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(ECO_BENCH)/files.f: $(ECO_DESIGN) $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)
	python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print("\n".join(d["files"] + "$(BENCH_CELLS)".split() + d["bench"]["files"]))' > $@

$(ECO_BENCH)/obj/Vrds_tb: $(ECO_BENCH)/files.f $(ECO_SRC)/applied $(BENCH_CELLS)
	$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rds_tb -j $(BENCH_JOBS) \
	    --Mdir $(ECO_BENCH)/obj -f $(ECO_BENCH)/files.f > $(ECO_BENCH)/build.log 2>&1 \
	    || { tail -n 20 $(ECO_BENCH)/build.log; exit 1; }

# every run of the ECO's design file; a run passes only when its last line is BENCH PASS
eco-test: $(ECO_BENCH)/obj/Vrds_tb
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g; s/=/_/g'); \
	    log=$(ECO_BENCH)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(ECO_BENCH)/obj/Vrds_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	        printf '%-20s PASS  %6d ms\n' "$$name" "$$milliseconds"; \
	    else \
	        printf '%-20s FAIL  %6d ms  see %s\n' "$$name" "$$milliseconds" "$$log"; failed=1; \
	    fi; \
	    grep '^FIGURE ' $$log || true; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))'); \
	exit $$failed

# the ECO's layout: synthesis of the patched RTL, its cones in the released routed database, then
# the release's repair rounds, fill and GDS in $(ECO_DIR)/rds
ECO_RESULTS := $(ECO_DIR)/rds
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_VIEWS = $(shell echo 'source flow/settings.tcl; puts [join [concat $$lef_files $$lib_files]]' | tclsh)

.PHONY: eco-synth eco-patch eco-place eco-route eco-final

eco-synth: $(ECO_RESULTS)/synth.v

$(ECO_RESULTS)/synth.v: $(ECO_SRC)/applied $(ECO_DESIGN) tools/synth.tcl flow/settings.tcl constraints/rds_func.sdc build/platform/tech.lef
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@rm -rf $(ECO_RESULTS)/synth_stages
	@start=$$(date +%s); \
	if $(SYNTH) rds $@ constraints/rds_func.sdc $(ECO_RESULTS)/synth_stages $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1; then \
	    echo "synth: $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/synth.time; \
	else \
	    tail -n 30 $(ECO_LOGS)/synth.log; echo "synthesis failed, see $(ECO_LOGS)/synth.log"; exit 1; \
	fi

# the cones of the changed registers, as edits of the released routed netlist
eco-patch: $(ECO_RESULTS)/patch.tcl

$(ECO_RESULTS)/patch.tcl: flow/eco_patch.py $(ECO_BASE)/synth.v $(ECO_RESULTS)/synth.v $(ECO_BASE)/final.v
	@mkdir -p $(ECO_LOGS)
	THREADS=$(THREADS) python3 flow/eco_patch.py $(ECO_BASE)/synth.v $(ECO_RESULTS)/synth.v $(ECO_BASE)/final.v \
	    $@.tmp $(ECO_REPORTS)/patch.txt $(ECO_VIEWS) > $(ECO_LOGS)/patch.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/patch.log; exit 1; }
	@cat $(ECO_LOGS)/patch.log
	@mv $@.tmp $@

# stages on the database
ECO_COMMON := $(BACKEND_HOOKS) flow/backend_settings.tcl flow/settings.tcl constraints/rds_func.sdc build/platform/tech.lef

define run_eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@start=$$(date +%s); \
	if RESULT_DIR=$(ECO_RESULTS) ECO_START=$(ECO_BASE)/final.odb ECO_PATCH=$(ECO_RESULTS)/patch.tcl \
	        $(PNR) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/$(1).time; \
	else \
	    tail -n 30 $(ECO_LOGS)/$(1).log; echo "$(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; \
	fi
endef

eco-place: $(ECO_RESULTS)/eco_place.odb
eco-route: $(ECO_RESULTS)/route.odb

$(ECO_RESULTS)/eco_place.odb: flow/eco_place.tcl $(ECO_RESULTS)/patch.tcl $(ECO_BASE)/final.odb $(ECO_COMMON)
	$(call run_eco_stage,eco_place)

$(ECO_RESULTS)/route.odb: flow/eco_route.tcl $(ECO_RESULTS)/eco_place.odb $(ECO_COMMON)
	$(call run_eco_stage,eco_route)

# the release's repair rounds, fill and GDS on the ECO's routed database; the stages before the route
# are the ECO's own, so make takes the global route as done
ECO_BACKEND = $(MAKE) --no-print-directory BACKEND_RESULTS=$(ECO_RESULTS) BACKEND_REPORTS=$(ECO_REPORTS) \
	BACKEND_LOGS=$(ECO_LOGS) BACKEND_SCRATCH=$(ECO_RESULTS)/scratch RESULT_DIR=$(ECO_RESULTS) \
	ECO_ROUNDS_INPUT=$(ECO_RESULTS)/route.odb -o $(ECO_RESULTS)/global_route.odb

eco-final: $(ECO_RESULTS)/route.odb
	+$(ECO_BACKEND) final
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/frozen.toml

# the [frozen] table of the ECO's sign-off configuration, which [[rebuilt]] compares with the
# committed copy
$(ECO_RESULTS)/frozen.toml: flow/eco_frozen.py $(ECO_BASE)/final.def $(ECO_RESULTS)/final.def
	python3 flow/eco_frozen.py $(ECO_BASE)/final.def $(ECO_RESULTS)/final.def $@

# hand-off views and their read-back, from the ECO's database
.PHONY: eco-views eco-signoff-checks eco-picture
eco-views: eco-final
	+$(ECO_BACKEND) views views-readback

# the project's own checks on the ECO's layout and netlist
ECO_CHECKS := build/checks/$(ECO_NAME)
eco-signoff-checks: eco-final
	+$(ECO_BACKEND) backend-checks
	+$(MAKE) --no-print-directory check-scan check-x CHECK_NETLIST=$(ECO_RESULTS)/final.v \
	    CHECK_SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt SCAN_DIR=$(ECO_CHECKS)/scan X_DIR=$(ECO_CHECKS)/xcheck

# the new cells in a picture of the layout, drawn from the DEF
ECO_PICTURE := $(ECO_REPORTS)/eco_region.png
ECO_PICTURE_RESOLUTION ?= 0.1

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): flow/picture_eco.tcl flow/settings.tcl $(ECO_RESULTS)/final.def $(ECO_BASE)/final.def build/platform/tech.lef
	@mkdir -p $(ECO_LOGS) $(@D)
	@rm -f $@
	RESULT_DIR=$(ECO_RESULTS) PICTURE_RELEASED_DEF=$(ECO_BASE)/final.def PICTURE_FILE=$@ \
	    PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_eco.tcl \
	    > $(ECO_LOGS)/picture_eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/picture_eco.log; exit 1; }
	@sed -n '/^kind /,/^picture /{/^\[/!p;}' $(ECO_LOGS)/picture_eco.log | tee $(ECO_REPORTS)/eco_region.txt
