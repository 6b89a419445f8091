CI_THREADS = 8

# five lanes run side by side, each a list of steps in order; a lane's later steps read what its
# earlier ones built
CI_LANE_FUNCTION = ci-function check-ring-fault check-fetch-rate check-fetch-rate-fault check-fetch-rate-deep \
	check-fetch-rate-deep-fault check-bench-checkers-fault check-deep-bench-fault check-survivors \
	check-deep-survivors-fault
CI_LANE_PROOFS = ci-formal check-deep-survivors
CI_LANE_RDS = ci-flow ci-equiv ci-early check-floorplan check-floorplan-fault ci-scan check-slot check-slot-fault \
	area-report check-area-report-fault check-equiv-exact check-equiv-exact-fault
CI_LANE_DEEP = ci-flow-deep ci-equiv-deep ci-early-deep check-floorplan-deep check-floorplan-deep-fault \
	ci-scan-deep check-table-deep check-table-deep-fault ci-spares-deep ci-area-deep
CI_LANE_UNITS = test-eco2 check-eco2-bench-fault check-fetch-stray check-fetch-stray-fault check-live-reset \
	check-live-reset-fault
CI_LANES = FUNCTION PROOFS RDS DEEP UNITS
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

CHECK_LEFS = $(shell echo 'source flow/settings.tcl; puts [join $$lef_files]' | tclsh)
CHECK_SETTINGS = flow/settings.tcl build/platform/layers.tcl build/platform/tracks.tcl build/platform/setRC.tcl

.PHONY: ci ci-lane $(CI_STEPS) power-sources equiv-placed

# the groups of proofs side by side
ci-formal:
	$(MAKE) --no-print-directory -j 6 check-formal

# every step runs, so one failure does not hide the others; each lane keeps its own log, printed
# whole at the end. The patched copy of rds_deep's sources is written first, since several lanes read it.
ci: platform eco-src
	@mkdir -p build/ci
	@rm -f build/ci/steps_*.txt build/ci/lane_*.log
	@pids=""; \
	for lane in $(CI_LANES); do \
	    $(MAKE) --no-print-directory ci-lane CI_LANE=$$lane > build/ci/lane_$$lane.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done
	@for lane in $(CI_LANES); do echo "==== lane $$lane"; cat build/ci/lane_$$lane.log; done
	@echo
	@cat build/ci/steps_*.txt
	@passed=$$(cat build/ci/steps_*.txt | grep -c ' pass ' || true); \
	failed=$$(cat build/ci/steps_*.txt | grep -c ' fail ' || true); \
	steps=$$(echo $(CI_STEPS) | wc -w); \
	echo "$$passed passed, $$failed failed, of $$steps steps"; \
	test $$failed -eq 0 && test $$passed -eq $$steps

ci-lane:
	@for step in $(CI_LANE_$(CI_LANE)); do \
	    start=$$(date +%s); \
	    echo "---- $$step"; \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=fail; fi; \
	    echo "$$step $$result $$(( $$(date +%s) - start )) s" >> build/ci/steps_$(CI_LANE).txt; \
	done

# the function checks of the three configurations side by side; coverage and mutants are judged
# on rds_deep, whose fetch engine is the one that changed
ci-function:
	@status=0; \
	env -u CORE_PERIOD_PS signoff run signoff/rds_deep.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-function-deep -j 4 > build/ci/function_deep.log 2>&1 & deep=$$!; \
	env -u CORE_PERIOD_PS signoff run signoff/rds_7500.toml --only lock,design,bench \
	    --out build/signoff/ci-function -j 2 > build/ci/function_7500.log 2>&1 || status=1; \
	env -u CORE_PERIOD_PS signoff run signoff/rds.toml --only lock,design,bench \
	    --out build/signoff/ci-function-800 -j 2 > build/ci/function_800.log 2>&1 || status=1; \
	wait $$deep || status=1; \
	for config in 800 7500 deep; do echo "== $$config"; cat build/ci/function_$$config.log; done; \
	exit $$status

ci-flow:
	$(MAKE) place THREADS=$(CI_THREADS)

ci-equiv:
	$(EQUIV_PLACED) build/rds/place.def build/rds/synth_stages $(RTL_SOURCES)

# scan shift through every chain of the placed netlist, and both fault cases
ci-scan:
	$(MAKE) --no-print-directory check-scan check-scan-fault check-scan-fault-gate \
	    CHECK_NETLIST=build/rds/place.v CHECK_SCAN_REPORT=build/rds/reports/scan_chains.txt CHECKS=build/ci/checks

ci-early:
	env -u CORE_PERIOD_PS signoff run signoff/rds_7500.toml --early build/rds/place.def --out build/signoff/ci-early -j $(CI_THREADS)

check-floorplan:
	PLACED_DEF=build/rds/place.def FLOORPLAN_DEF=build/rds/floorplan.def \
	LEF_FILES="$(CHECK_LEFS)" SETTINGS_FILES="$(CHECK_SETTINGS)" \
	openroad -no_init -no_splash -threads $(CI_THREADS) -exit scripts/check_floorplan.tcl

# the case holds an R180 macro, a command pin on the north edge and an M8 routing layer
FAULT_CASE = tests/cases/floorplan_fault
check-floorplan-fault:
	@mkdir -p build/ci
	@status=0; \
	PLACED_DEF=$(FAULT_CASE)/floorplan.def FLOORPLAN_DEF=$(FAULT_CASE)/floorplan.def \
	LEF_FILES="$(CHECK_LEFS)" SETTINGS_FILES=$(FAULT_CASE)/layers.tcl \
	openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	    > build/ci/floorplan_fault.log 2>&1 || status=$$?; \
	cat build/ci/floorplan_fault.log; \
	test $$status -eq 1 || { echo "check-floorplan-fault: exit $$status, 1 wanted"; exit 1; }; \
	for line in 'MISS  orientation +u_live0.u_buffer_0 R180' \
	            'MISS  pin_side +cmd_\* 1 of 1 pins off the south edge' \
	            'MISS  settings_layers +flow settings name M8'; do \
	    grep -Eq "^$$line" build/ci/floorplan_fault.log || { echo "check-floorplan-fault: no line '$$line'"; exit 1; }; \
	done; \
	echo "check-floorplan-fault: the faulty case was refused as expected"

# feed points for the drop analysis, from the power grid
POWER_SOURCES_FILE := signoff/$(if $(filter rds_deep,$(DESIGN)),power_sources_deep.toml,power_sources.toml)
power-sources: build/$(DESIGN)/pdn.def
	GRID_DEF=$< LEF_FILES="$(CHECK_LEFS)" SOURCES_FILE=$(POWER_SOURCES_FILE) \
	openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl

# rds_deep's flow through placement and the checks of its placed layout
ci-flow-deep:
	$(MAKE) --no-print-directory DESIGN=rds_deep place THREADS=$(CI_THREADS)

# the spare cells are constant with scan_en low, so the placed netlist stays equal to the RTL
ci-equiv-deep:
	$(MAKE) --no-print-directory DESIGN=rds_deep equiv-placed

equiv-placed:
	EQCHECK_WORK=build/ci/eqcheck_$(DESIGN) $(EQUIV_PLACED) build/$(DESIGN)/place.def build/$(DESIGN)/synth_stages \
	    $(RTL_SOURCES)

ci-early-deep:
	env -u CORE_PERIOD_PS signoff run signoff/rds_deep.toml --early build/rds_deep/place.def \
	    --out build/signoff/ci-early-deep -j $(CI_THREADS)

ci-scan-deep:
	$(MAKE) --no-print-directory DESIGN=rds_deep check-scan check-scan-fault check-scan-fault-gate \
	    CHECK_NETLIST=build/rds_deep/place.v CHECK_SCAN_REPORT=build/rds_deep/reports/scan_chains.txt \
	    CHECKS=build/ci/checks_deep

# the start utilization counts the spare cells, which are placed before any logic
DEEP_SETTINGS = flow/settings.tcl flow/settings_deep.tcl $(filter-out flow/settings.tcl,$(CHECK_SETTINGS))
check-floorplan-deep:
	PLACED_DEF=build/rds_deep/place.def FLOORPLAN_DEF=build/rds_deep/spares.def PENDING_KEY=deep-floorplan \
	LEF_FILES="$(CHECK_LEFS)" SETTINGS_FILES="$(DEEP_SETTINGS)" \
	openroad -no_init -no_splash -threads $(CI_THREADS) -exit scripts/check_floorplan.tcl

# rds_deep's own floorplan with half its rows taken off, a reorder macro turned R180 and a command
# pin moved north, checked against settings that route on M8
DEEP_FAULT_CASE = tests/cases/floorplan_fault_deep
check-floorplan-deep-fault: build/rds_deep/spares.def
	@mkdir -p build/ci/floorplan_fault_deep
	python3 $(DEEP_FAULT_CASE)/make_def.py $< build/ci/floorplan_fault_deep/floorplan.def
	@status=0; \
	PLACED_DEF=build/ci/floorplan_fault_deep/floorplan.def FLOORPLAN_DEF=build/ci/floorplan_fault_deep/floorplan.def \
	PENDING_KEY=deep-floorplan \
	LEF_FILES="$(CHECK_LEFS)" SETTINGS_FILES="flow/settings_deep.tcl $(FAULT_CASE)/layers.tcl" \
	openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	    > build/ci/floorplan_fault_deep/check.log 2>&1 || status=$$?; \
	cat build/ci/floorplan_fault_deep/check.log; \
	test $$status -eq 1 || { echo "check-floorplan-deep-fault: exit $$status, 1 wanted"; exit 1; }; \
	for line in 'MISS  outline +core .* ratio 3\.' \
	            'MISS  utilization +start 1[0-9][0-9]\.' \
	            'MISS  orientation +u_core\.u_fetch\.u_reorder\[5\]\.u_macro R180' \
	            'MISS  pin_side +cmd_\* 1 of 1[0-9]+ pins off the south edge: cmd_tdata\[7\] on north' \
	            'MISS  settings_layers +flow settings name M8'; do \
	    grep -Eq "^$$line" build/ci/floorplan_fault_deep/check.log || \
	        { echo "check-floorplan-deep-fault: no line '$$line'"; exit 1; }; \
	done; \
	echo "check-floorplan-deep-fault: the faulty case was refused as expected"

check-table-deep:
	$(MAKE) --no-print-directory DESIGN=rds_deep check-slot

ci-area-deep:
	$(MAKE) --no-print-directory DESIGN=rds_deep area-report

check-table-deep-fault:
	$(MAKE) --no-print-directory DESIGN=rds_deep check-slot-fault CHECKS=build/ci/checks_deep

# the spare cells of the placed layout against the spare stage's own map
ci-spares-deep:
	$(MAKE) --no-print-directory DESIGN=rds_deep check-spares check-spares-fault SPARE_LAYOUT=build/rds_deep/place.odb
