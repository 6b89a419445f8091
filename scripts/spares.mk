# spare cells of rds_deep: the map as a hand-off view, and the check of the final layout against the
# spare stage's own map
SPARE_RESULTS ?= build/rds_deep
SPARE_LAYOUT ?= $(SPARE_RESULTS)/final.odb
SPARE_REFERENCE ?= $(SPARE_RESULTS)/reports/spare_cells.txt
SPARE_MAP ?= $(SPARE_RESULTS)/views/spare_cells.txt
SPARE_SCRATCH ?= $(SPARE_RESULTS)/scratch
SPARE_FAULT_CASE := tests/cases/spare_faults

.PHONY: spare-map check-spares check-spares-fault

# the spare stage writes its map beside its layout
$(SPARE_REFERENCE): $(SPARE_RESULTS)/spares.odb ;

spare-map: $(SPARE_MAP)

$(SPARE_MAP): scripts/spare_map.tcl $(SPARE_LAYOUT)
	@mkdir -p $(@D)
	LAYOUT=$(SPARE_LAYOUT) SPARE_MAP=$@ $(PNR) scripts/spare_map.tcl

check-spares: $(SPARE_LAYOUT) $(SPARE_REFERENCE)
	@mkdir -p $(SPARE_RESULTS)/reports
	LAYOUT=$(SPARE_LAYOUT) SPARE_REFERENCE=$(SPARE_REFERENCE) $(PNR) scripts/check_spares.tcl \
	    | tee $(SPARE_RESULTS)/reports/check_spares.txt; exit $${PIPESTATUS[0]}

# a copy of the layout with one spare removed, one moved and one input off its tie cell must be
# refused with exit 1 and each of the three named
check-spares-fault: $(SPARE_LAYOUT) $(SPARE_REFERENCE)
	@mkdir -p $(SPARE_SCRATCH)
	LAYOUT=$(SPARE_LAYOUT) FAULT_LAYOUT=$(SPARE_SCRATCH)/spare_faults.odb $(PNR) $(SPARE_FAULT_CASE)/make_layout.tcl \
	    > $(SPARE_SCRATCH)/spare_faults_make.log 2>&1 || { tail -n 5 $(SPARE_SCRATCH)/spare_faults_make.log; exit 1; }
	@status=0; \
	LAYOUT=$(SPARE_SCRATCH)/spare_faults.odb SPARE_REFERENCE=$(SPARE_REFERENCE) $(PNR) scripts/check_spares.tcl \
	    > $(SPARE_SCRATCH)/spare_faults.log 2>&1 || status=$$?; \
	grep -E '^(MISS|FAIL|PASS|ERROR)' $(SPARE_SCRATCH)/spare_faults.log; \
	rm -f $(SPARE_SCRATCH)/spare_faults.odb; \
	test $$status -eq 1 || { echo "check-spares-fault: exit $$status, 1 wanted"; exit 1; }; \
	for expected in 'spare_00_inv: missing' 'spare_01_nand2: moved' 'spare_02_xor2: input B is on scan_en'; do \
	    grep -q "^MISS $$expected" $(SPARE_SCRATCH)/spare_faults.log \
	        || { echo "check-spares-fault: '$$expected' was not reported"; exit 1; }; \
	done; \
	echo "check-spares-fault: the layout with three spare faults was refused as expected"
