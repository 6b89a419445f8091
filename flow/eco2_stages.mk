# release 3.2 only: the Makefile no longer includes this file, and its targets run at commit 41951fc
# ECO 3.2: the abort at the deadline on release 3.1's routed rds_deep, in metal alone
# The start is rds_deep as this checkout rebuilds it, checked against the released layout's digest
# first. Each stage writes its database as DEF into build/eco2/rds_deep and reads the one before.
ECO2_START := build/rds_deep
ECO2_RESULTS := build/eco2/rds_deep
ECO2_LOGS := $(ECO2_RESULTS)/logs
ECO2_REPORTS := $(ECO2_RESULTS)/reports
ECO2_DESIGN := eco/design.json
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_LEFS = $(shell echo 'set ::env(DESIGN) rds_deep; source flow/settings.tcl; puts [join $$lef_files]' | tclsh)
ECO2_LAYOUT_ENV := DESIGN=rds_deep RESULT_DIR=$(ECO2_RESULTS)

.PHONY: eco2 eco2-start eco2-synth eco2-map eco2-rewire eco2-route eco2-final

eco2: eco2-final $(ECO2_RESULTS)/frozen.toml $(ECO2_RESULTS)/spares.v $(ECO2_REPORTS)/cones.txt

# $(call eco2_stage,NAME,COMMAND)
define eco2_stage
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	@start=$$(date +%s); \
	if $(2) > $(ECO2_LOGS)/$(1).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(ECO2_REPORTS)/$(1).time; \
	else \
	    tail -n 30 $(ECO2_LOGS)/$(1).log; echo "$(1) failed, see $(ECO2_LOGS)/$(1).log"; exit 1; \
	fi
endef

# the rebuilt start must be the released layout, or every later stage would map onto another one
eco2-start: $(ECO2_RESULTS)/start.ok

$(ECO2_RESULTS)/start.ok: scripts/layout_digest.py scripts/digest.mk eco/rds_deep_3.1.digest \
		$(ECO2_START)/final.gds $(ECO2_START)/final.def
	@mkdir -p $(ECO2_RESULTS)
	+$(MAKE) --no-print-directory check-start-digest DIGEST_START=$(ECO2_START) DIGEST_DIR=$(ECO2_RESULTS)/digest
	@touch $@

# the patched RTL's netlist, and beside it the netlist with the spare cells that stay free
eco2-synth: $(ECO2_RESULTS)/synth.v

$(ECO2_RESULTS)/synth.v: $(ECO_SRC)/applied $(ECO2_DESIGN) tools/synth.tcl flow/settings.tcl flow/settings_deep.tcl \
		constraints/rds_func.sdc build/platform/tech.lef
	@rm -rf $(ECO2_RESULTS)/synth_stages
	$(call eco2_stage,synth,DESIGN=rds_deep $(SYNTH) rds_deep $@ constraints/rds_func.sdc $(ECO2_RESULTS)/synth_stages $(ECO2_RTL))

$(ECO2_RESULTS)/spares.v: flow/eco2_spares.py $(ECO2_RESULTS)/synth.v $(ECO2_START)/spares.v $(ECO2_RESULTS)/assignment.txt
	python3 flow/eco2_spares.py $(ECO2_RESULTS)/synth.v $(ECO2_START)/spares.v $(ECO2_RESULTS)/assignment.txt $@

# the cones on the nearest free spare cells
eco2-map: $(ECO2_RESULTS)/edits.txt

$(ECO2_RESULTS)/spare_map.txt: scripts/spare_map.tcl $(ECO2_RESULTS)/start.ok
	$(call eco2_stage,spare_map,LAYOUT=$(ECO2_START)/final.odb SPARE_MAP=$@ $(PNR) scripts/spare_map.tcl)

$(ECO2_RESULTS)/assignment.txt $(ECO2_RESULTS)/edits.txt &: flow/eco2_map.py $(ECO2_RESULTS)/spare_map.txt \
		$(ECO2_START)/final.v $(ECO2_START)/final.def
	$(call eco2_stage,map,python3 flow/eco2_map.py $(ECO2_START)/final.v $(ECO2_START)/final.def \
	    $(ECO2_RESULTS)/spare_map.txt $(ECO2_RESULTS)/assignment.txt $(ECO2_RESULTS)/edits.txt)
	@cp $(ECO2_RESULTS)/assignment.txt $(ECO2_REPORTS)/spare_assignment.txt

# the new connections in the netlist, and the cut of every pin that leaves its net
eco2-rewire: $(ECO2_RESULTS)/rewire.def

$(ECO2_RESULTS)/rewire.def $(ECO2_RESULTS)/stubs.txt &: flow/eco2_rewire.py $(ECO2_RESULTS)/edits.txt \
		$(ECO2_START)/final.def
	$(call eco2_stage,rewire,python3 flow/eco2_rewire.py $(ECO2_START)/final.def $(ECO2_RESULTS)/edits.txt \
	    $(ECO2_RESULTS)/rewire.def $(ECO2_RESULTS)/stubs.txt $(ECO2_REPORTS)/rewire.txt $(ECO2_LEFS))

# the stubs and new nets on M2 to M4 with every other wire held
eco2-route: $(ECO2_RESULTS)/spliced.def

$(ECO2_RESULTS)/stub_routed.def: flow/eco2_route.tcl flow/common.tcl flow/settings.tcl flow/settings_deep.tcl \
		$(ECO2_RESULTS)/rewire.def $(ECO2_RESULTS)/stubs.txt
	$(call eco2_stage,route,$(ECO2_LAYOUT_ENV) ECO2_REWIRED=$(ECO2_RESULTS)/rewire.def ECO2_STUBS=$(ECO2_RESULTS)/stubs.txt \
	    ECO2_DRC=$(ECO2_REPORTS)/stub_route_drc.rpt ECO2_ROUTED=$@ $(PNR) flow/eco2_route.tcl)

$(ECO2_RESULTS)/spliced.def: flow/eco2_splice.py flow/eco2_rewire.py $(ECO2_RESULTS)/rewire.def \
		$(ECO2_RESULTS)/stub_routed.def $(ECO2_RESULTS)/stubs.txt
	$(call eco2_stage,splice,python3 flow/eco2_splice.py $(ECO2_RESULTS)/rewire.def $(ECO2_RESULTS)/stub_routed.def \
	    $(ECO2_RESULTS)/stubs.txt $@ $(ECO2_REPORTS)/splice.txt)

# the ECO's database, netlist and GDS, with its wiring and rule checks
eco2-final: $(ECO2_RESULTS)/final.odb

$(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/final.v $(ECO2_RESULTS)/final.gds &: \
		flow/eco2_final.tcl flow/final.tcl flow/backend_settings.tcl $(ECO2_RESULTS)/spliced.def build/platform/layers.map
	$(call eco2_stage,final,$(ECO2_LAYOUT_ENV) ECO2_SPLICED=$(ECO2_RESULTS)/spliced.def $(PNR) flow/eco2_final.tcl)

# the [frozen] table of the ECO's sign-off configuration, which [[rebuilt]] holds to the committed copy
$(ECO2_RESULTS)/frozen.toml: flow/eco2_frozen.py $(ECO2_RESULTS)/assignment.txt
	python3 flow/eco2_frozen.py $(ECO2_RESULTS)/assignment.txt $@

# each new clock stub: its wire from the splice, and the slew at its flop's clock pin in both modes
# at both corners, held to the tree's sink limit
.PHONY: eco2-clock-report
$(ECO2_RESULTS)/clock_stub_pins.txt: $(ECO2_RESULTS)/assignment.txt
	awk '!/^#/ && $$2 ~ /^SDFH/ { print $$1 "/CLK" }' $< > $@
	@test -s $@ || { echo "no taken spare flop in $<"; rm -f $@; exit 1; }

eco2-clock-report: $(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/clock_stub_pins.txt
	@mkdir -p $(ECO2_RESULTS)/scratch
	@rm -f $(ECO2_REPORTS)/clock_report.txt
	@status=0; \
	grep -E '^clknet' $(ECO2_REPORTS)/splice.txt | sed 's/^/stub wire  /' > $(ECO2_REPORTS)/clock_report.txt; \
	for mode in func:constraints/rds_func.sdc shift:constraints/rds_shift.sdc; do \
	    log=$(ECO2_RESULTS)/scratch/clock_report_$${mode%%:*}.log; \
	    DESIGN=rds_deep RESULT_DIR=$(ECO2_RESULTS) LAYOUT=$< MODE=$${mode%%:*} SDC=$${mode#*:} \
	        CLOCK_STUB_PINS=$(ECO2_RESULTS)/clock_stub_pins.txt $(PNR) scripts/clock_report.tcl > $$log 2>&1 \
	        || { status=1; tail -n 5 $$log; }; \
	    grep -E '^(INFO|PASS|MISS|FAIL|ERROR) ' $$log \
	        | sed "s/^/$${mode%%:*}  /" >> $(ECO2_REPORTS)/clock_report.txt; \
	done; \
	grep -E '^stub wire|  (PASS|FAIL)  stub' $(ECO2_REPORTS)/clock_report.txt; \
	test $$(grep -c '  PASS  stub' $(ECO2_REPORTS)/clock_report.txt) -eq $$(( 4 * $$(wc -l < $(ECO2_RESULTS)/clock_stub_pins.txt) )) || status=1; \
	exit $$status

# the release's own checks, views and read-back on the ECO's layout; the layout is the ECO's, so
# make takes it as done
ECO2_BACKEND = $(MAKE) --no-print-directory DESIGN=rds_deep BACKEND_RESULTS=$(ECO2_RESULTS) \
	BACKEND_REPORTS=$(ECO2_REPORTS) BACKEND_LOGS=$(ECO2_LOGS) BACKEND_SCRATCH=$(ECO2_RESULTS)/scratch \
	RESULT_DIR=$(ECO2_RESULTS) $(foreach file,final.odb final.def final.v final.gds,-o $(ECO2_RESULTS)/$(file))
ECO2_CHECKS := build/checks/eco2

.PHONY: eco2-views eco2-checks eco2-spares-check
eco2-views: eco2-final $(ECO2_RESULTS)/views/rds_deep_spare_assignment.txt
	+$(ECO2_BACKEND) views views-readback

# the spare-cell map among the views stays release 3.1's, since no cell moved; the assignment
# beside it tells what each taken cell became
$(ECO2_RESULTS)/views/rds_deep_spare_assignment.txt: $(ECO2_RESULTS)/assignment.txt
	@mkdir -p $(@D)
	cp $< $@

eco2-spares-check: eco2-final $(ECO2_RESULTS)/assignment.txt
	@mkdir -p $(ECO2_REPORTS)
	LAYOUT=$(ECO2_RESULTS)/final.odb SPARE_REFERENCE=$(ECO2_START)/reports/spare_cells.txt \
	    SPARE_TAKEN=$(ECO2_RESULTS)/assignment.txt $(PNR) scripts/check_spares.tcl \
	    | tee $(ECO2_REPORTS)/check_spares.txt; exit $${PIPESTATUS[0]}

# GDS layers, grid shares, SLVT, utilization, the rule check, the tree, scan shift through every chain
# with the taken flops, and the four-state reset
eco2-checks: eco2-final eco2-clock-report eco2-spares-check eco2-masks
	+$(ECO2_BACKEND) backend-checks
	+$(MAKE) --no-print-directory DESIGN=rds_deep check-scan check-x CHECK_NETLIST=$(ECO2_RESULTS)/final.v \
	    CHECK_SCAN_REPORT=$(ECO2_START)/reports/scan_chains.txt SCAN_DIR=$(ECO2_CHECKS)/scan X_DIR=$(ECO2_CHECKS)/xcheck

# fault cases of the ECO's own checks: the start digest against a moved cell and a moved shape, the
# stub slew against a limit of 10 ps, the spare check against an assignment short of one cell, and
# the mask report against a copy of the ECO's GDS with one M5 shape moved
.PHONY: eco2-checks-fault
eco2-checks-fault: $(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/clock_stub_pins.txt $(ECO2_RESULTS)/assignment.txt
	+$(MAKE) --no-print-directory check-start-digest-fault DIGEST_START=$(ECO2_START) DIGEST_FAULT_DIR=$(ECO2_RESULTS)/digest_fault
	@mkdir -p $(ECO2_RESULTS)/scratch
	@status=0; \
	DESIGN=rds_deep RESULT_DIR=$(ECO2_RESULTS) LAYOUT=$(ECO2_RESULTS)/final.odb MODE=func SDC=constraints/rds_func.sdc \
	    CLOCK_STUB_PINS=$(ECO2_RESULTS)/clock_stub_pins.txt CLOCK_STUB_LIMIT_PS=10 $(PNR) scripts/clock_report.tcl \
	    > $(ECO2_RESULTS)/scratch/clock_stub_fault.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep -q '^FAIL  stub func slow' $(ECO2_RESULTS)/scratch/clock_stub_fault.log \
	    || { echo "eco2-checks-fault: a stub over a 10 ps limit was not refused (exit $$status)"; exit 1; }
	@first=$$(awk '!/^#/ { print $$1; exit }' $(ECO2_RESULTS)/assignment.txt); \
	grep -v "^  $$first " $(ECO2_RESULTS)/assignment.txt > $(ECO2_RESULTS)/scratch/assignment_short.txt; \
	status=0; \
	LAYOUT=$(ECO2_RESULTS)/final.odb SPARE_REFERENCE=$(ECO2_START)/reports/spare_cells.txt \
	    SPARE_TAKEN=$(ECO2_RESULTS)/scratch/assignment_short.txt $(PNR) scripts/check_spares.tcl \
	    > $(ECO2_RESULTS)/scratch/spares_fault.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep -q "^MISS $$first:" $(ECO2_RESULTS)/scratch/spares_fault.log \
	    || { echo "eco2-checks-fault: a taken cell left out of the assignment was not refused (exit $$status)"; exit 1; }
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    shape = next(iter(layout.top_cell().shapes(layout.layer(50, 0)).each())); \
	    shape.transform(db.Trans(db.Vector(1, 0))); layout.write(sys.argv[2])' \
	    $(ECO2_RESULTS)/final.gds $(ECO2_RESULTS)/scratch/m5_moved.gds
	@status=0; \
	$(MAKE) --no-print-directory eco2-masks ECO2_MASK_GDS=$(ECO2_RESULTS)/scratch/m5_moved.gds \
	    ECO2_REPORTS=$(ECO2_RESULTS)/scratch > $(ECO2_RESULTS)/scratch/masks_fault.log 2>&1 || status=$$?; \
	rm -f $(ECO2_RESULTS)/scratch/m5_moved.gds; \
	test $$status -ne 0 && grep -q '^changed 50/0 not allowed' $(ECO2_RESULTS)/scratch/masks_fault.log \
	    || { echo "eco2-checks-fault: an M5 shape moved was not refused (exit $$status)"; exit 1; }
	@echo "eco2-checks-fault: the moved start, the slow stub, the short assignment and the moved M5 shape were refused as expected"

# the taken spare cells, a colour a context, and the wiring that the ECO added
.PHONY: eco2-picture
ECO2_PICTURE := $(ECO2_REPORTS)/eco_region.png
eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): flow/picture_eco2.tcl flow/settings.tcl $(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/assignment.txt
	@mkdir -p $(ECO2_LOGS) $(@D)
	@rm -f $@
	DESIGN=rds_deep RESULT_DIR=$(ECO2_RESULTS) PICTURE_ASSIGNMENT=$(ECO2_RESULTS)/assignment.txt \
	    PICTURE_SPLICE=$(ECO2_REPORTS)/splice.txt PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_eco2.tcl \
	    > $(ECO2_LOGS)/picture_eco2.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/picture_eco2.log; exit 1; }
	@grep -E '^(taken|picture)' $(ECO2_LOGS)/picture_eco2.log

# the worst paths through the taken cells in the sign-off's own timing session: setup at SS and hold
# at FF in both modes, the taken flops' chain hops among them
.PHONY: eco2-paths
ECO2_SIGNOFF ?= build/signoff/rds-deep-eco2
ECO2_PATH_CASES := func_SS_setup shift_SS_setup func_FF_hold shift_FF_hold
eco2-paths: $(ECO2_RESULTS)/assignment.txt scripts/eco2_paths.tcl scripts/signoff_session.tcl
	@mkdir -p $(ECO2_REPORTS)/paths
	@status=0; pids=""; \
	for case in $(ECO2_PATH_CASES); do \
	    set -- $$(echo $$case | tr _ ' '); \
	    CORE_PERIOD_PS=1066.6 SIGNOFF_DIR=$(ECO2_SIGNOFF) MODE=$$1 CORNER=$$2 CHECK=$$3 SDC=constraints/rds_$$1.sdc \
	        ECO2_ASSIGNMENT=$(ECO2_RESULTS)/assignment.txt OUT=$(ECO2_REPORTS)/paths/$$case.txt \
	        openroad -no_init -no_splash -threads 2 -exit scripts/eco2_paths.tcl \
	        > $(ECO2_REPORTS)/paths/$$case.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for case in $(ECO2_PATH_CASES); do \
	    grep '^eco2_paths' $(ECO2_REPORTS)/paths/$$case.log || { tail -n 5 $(ECO2_REPORTS)/paths/$$case.log; status=1; }; \
	done; \
	exit $$status

# the masks that the ECO changed, as the digest of its layout against release 3.1's: only M1 to M4
# and V1 to V3 may differ, and the cell list may not
.PHONY: eco2-masks
ECO2_MASKS := 19/0:M1 21/0:V1 20/0:M2 25/0:V2 30/0:M3 35/0:V3 40/0:M4
ECO2_MASK_GDS ?= $(ECO2_RESULTS)/final.gds
eco2-masks: $(ECO2_RESULTS)/final.gds $(ECO2_RESULTS)/final.def eco/rds_deep_3.1.digest scripts/layout_digest.py
	@mkdir -p $(ECO2_REPORTS) $(ECO2_RESULTS)/digest
	@status=0; \
	$(LAYOUT_DIGEST) --compare eco/rds_deep_3.1.digest $(ECO2_MASK_GDS) $(ECO2_RESULTS)/final.def \
	    $(ECO2_RESULTS)/digest/eco.digest > $(ECO2_RESULTS)/digest/masks.txt 2>&1 || status=$$?; \
	test $$status -le 1 || { cat $(ECO2_RESULTS)/digest/masks.txt; echo "eco2-masks: the digest could not be made"; exit 1; }; \
	changed=$$(awk '$$1 == "DIFF" && $$2 == "layout" { print ($$3 == "layer" ? $$4 : $$3) }' $(ECO2_RESULTS)/digest/masks.txt | sort -u); \
	allowed="$(foreach mask,$(ECO2_MASKS),$(firstword $(subst :, ,$(mask))))"; \
	{ echo "# masks that ECO 3.2 changed against release 3.1's digest, written by make eco2-masks"; \
	  for layer in $$changed; do \
	      name=$$(echo "$(ECO2_MASKS)" | tr ' ' '\n' | awk -F: -v layer=$$layer '$$1 == layer { print $$2 }'); \
	      echo "changed $$layer $${name:-not allowed}"; \
	  done; } | tee $(ECO2_REPORTS)/masks.txt; \
	for layer in $$changed; do \
	    case " $$allowed " in *" $$layer "*) ;; *) echo "eco2-masks: $$layer changed"; status=2;; esac; \
	done; \
	test $$status -ne 2 && test -n "$$changed"

# the changed cones as synthesis of each RTL gives them, per context
.PHONY: eco2-cones
eco2-cones: $(ECO2_REPORTS)/cones.txt

$(ECO2_REPORTS)/cones.txt: scripts/eco2_cones.py $(ECO2_START)/synth.v $(ECO2_RESULTS)/synth.v
	@mkdir -p $(@D)
	python3 scripts/eco2_cones.py $(ECO2_START)/synth.v $(ECO2_RESULTS)/synth.v > $@.tmp && mv $@.tmp $@
	@cat $@
