include tools/checks.mk

CHECK_NETLIST ?= build/$(DESIGN)/final.v
CHECK_SCAN_REPORT ?= build/$(DESIGN)/reports/scan_chains.txt
CHECKS := build/checks
SCAN_DIR ?= $(CHECKS)/scan
X_DIR ?= $(CHECKS)/xcheck
# rds_deep's netlists need CHECK_DEFINES="-D CHECK_TOP=rds_deep -D CHECK_ID_BITS=5", which DESIGN=rds_deep sets
CHECK_DEFINES ?= $(if $(filter rds_deep,$(DESIGN)),-D CHECK_TOP=rds_deep -D CHECK_ID_BITS=5)
CHECK_TIMEOUT ?= 1200
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CELL_MODELS := $(CHECKS)/cells/liberty_cells.v $(CHECKS)/cells/physical_cells.v $(CHECKS)/cells/clock_gate.v
NETLIST_MODELS := $(CELL_MODELS) tb/cells/icg_model.sv model/fakeregfile_128x64.sv model/fakeram_256x128.sv
PHYSICAL_CELLS := TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10

.PHONY: check-scan check-x check-scan-fault check-scan-fault-gate check-x-fault check-slot check-slot-fault check-slot-final

# cell models from the libraries that synthesis maps to
# the clock gate has no function there, so the project's own model stands in for it
$(CHECKS)/cells/liberty_cells.v: flow/settings.tcl
	@mkdir -p $(@D)
	libraries=$$(echo 'source flow/settings.tcl; puts [join $$lib_files]' | tclsh) && \
	test -n "$$libraries" && \
	yosys -q -p "$$(printf 'read_liberty -ignore_miss_func %s; ' $$libraries) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# the tree stage sizes every clock gate to the cell that the back-end settings name, which has the
# function of the bench's ICGx1 model
$(CHECKS)/cells/clock_gate.v: tb/cells/icg_model.sv flow/backend_settings.tcl
	@mkdir -p $(@D)
	gate=$$(echo 'source flow/backend_settings.tcl; puts $$clock_gate' | tclsh) && test -n "$$gate" && \
	if [ "$$gate" = ICGx1_ASAP7_75t_R ]; then : > $@.tmp; \
	else sed "s/^module ICGx1_ASAP7_75t_R /module $$gate /" tb/cells/icg_model.sv > $@.tmp && \
	    grep -q "^module $$gate " $@.tmp; fi
	mv $@.tmp $@

$(CHECKS)/cells/physical_cells.v:
	@mkdir -p $(@D)
	for vt in R L SL; do \
	    for cell in $(PHYSICAL_CELLS); do echo "module $${cell}_ASAP7_75t_$$vt; endmodule"; done; \
	done > $@

# scan shift through every chain
check-scan: $(CELL_MODELS)
	@test -f $(CHECK_NETLIST) || { echo "check-scan: no netlist $(CHECK_NETLIST)"; exit 1; }
	@test -f $(CHECK_SCAN_REPORT) || { echo "check-scan: no stitching report $(CHECK_SCAN_REPORT)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "check-scan: $(CHECK_NETLIST) against $(CHECK_SCAN_REPORT)"
	@python3 tests/scan/scan_chains.py $(CHECK_NETLIST) $(CHECK_SCAN_REPORT) $(SCAN_DIR)/scan_chains.svh \
	    > $(SCAN_DIR)/chains.txt || { cat $(SCAN_DIR)/chains.txt; echo "check-scan: the chains could not be read"; exit 1; }
	@cat $(SCAN_DIR)/chains.txt
	@start=$$(date +%s); status=0; \
	timeout $(CHECK_TIMEOUT) $(call SIM_NETLIST,scan_shift_tb,$(SCAN_DIR),$(CHECK_DEFINES) tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) $(NETLIST_MODELS)) \
	    > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	grep '^SCAN' $(SCAN_DIR)/sim.log; \
	test $$status -ne 124 || echo "check-scan: no result within $(CHECK_TIMEOUT) s"; \
	echo "check-scan: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/sim.log"; \
	test $$status -eq 0 && ! grep -q '^SCAN FAIL' $(SCAN_DIR)/sim.log && \
	    test "$$(grep '^SCAN' $(SCAN_DIR)/sim.log | tail -n 1)" = "SCAN PASS"

# no control output unknown after both resets
check-x: $(CELL_MODELS)
	@test -f $(CHECK_NETLIST) || { echo "check-x: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(X_DIR)
	@echo "check-x: $(CHECK_NETLIST)"
	@start=$$(date +%s); status=0; \
	timeout $(CHECK_TIMEOUT) $(call SIM_NETLIST,xcheck_tb,$(X_DIR),$(CHECK_DEFINES) tests/xcheck/xcheck_tb.sv $(CHECK_NETLIST) $(NETLIST_MODELS)) \
	    > $(X_DIR)/sim.log 2>&1 || status=$$?; \
	grep '^XCHECK' $(X_DIR)/sim.log; \
	test $$status -ne 124 || echo "check-x: no result within $(CHECK_TIMEOUT) s"; \
	echo "check-x: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(X_DIR)/sim.log"; \
	test $$status -eq 0 && ! grep -q '^XCHECK FAIL' $(X_DIR)/sim.log && \
	    test "$$(grep '^XCHECK' $(X_DIR)/sim.log | tail -n 1)" = "XCHECK PASS"

# each check must refuse a netlist broken on purpose
check-scan-fault: $(CELL_MODELS)
	@test -f $(CHECK_NETLIST) || { echo "check-scan-fault: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_fault
	python3 tests/cases/netlist_fault.py scan $(CHECK_NETLIST) $(CHECKS)/scan_fault/netlist.v
	@status=0; \
	$(CHECKS_MAKE) check-scan CHECK_NETLIST=$(CHECKS)/scan_fault/netlist.v SCAN_DIR=$(CHECKS)/scan_fault \
	    > $(CHECKS)/scan_fault/check.log 2>&1 || status=$$?; \
	cat $(CHECKS)/scan_fault/check.log; \
	test $$status -ne 0 || { echo "check-scan-fault: the broken netlist passed"; exit 1; }; \
	grep -Eq '^SCAN FAIL chain 4: [0-9]+ of [0-9]+ bits at scan_out\[4\] differ' $(CHECKS)/scan_fault/check.log || \
	    { echo "check-scan-fault: the shift did not fail on chain 4"; exit 1; }; \
	echo "check-scan-fault: the cut chain was refused as expected"

# SE of context 0's clock gate inverted, which stops the clock of the gate's flops in shift
check-scan-fault-gate: $(CELL_MODELS)
	@test -f $(CHECK_NETLIST) || { echo "check-scan-fault-gate: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_fault_gate
	INSTANCE_PREFIX=$(if $(filter rds_deep,$(DESIGN)),u_core.) python3 tests/cases/netlist_fault.py gate $(CHECK_NETLIST) $(CHECKS)/scan_fault_gate/netlist.v > $(CHECKS)/scan_fault_gate/fault.txt
	@cat $(CHECKS)/scan_fault_gate/fault.txt
	@status=0; \
	$(CHECKS_MAKE) check-scan CHECK_NETLIST=$(CHECKS)/scan_fault_gate/netlist.v SCAN_DIR=$(CHECKS)/scan_fault_gate \
	    > $(CHECKS)/scan_fault_gate/check.log 2>&1 || status=$$?; \
	cat $(CHECKS)/scan_fault_gate/check.log; \
	test $$status -ne 0 || { echo "check-scan-fault-gate: the broken netlist passed"; exit 1; }; \
	expected=$$(sed -n 's/^chains behind the gate: //p' $(CHECKS)/scan_fault_gate/fault.txt); \
	failed=$$(sed -En 's/^SCAN FAIL chain ([0-9]+): [0-9]+ of [0-9]+ bits at scan_out.*/\1/p' $(CHECKS)/scan_fault_gate/check.log | sort -n | uniq | xargs); \
	test -n "$$expected" && test "$$failed" = "$$expected" || \
	    { echo "check-scan-fault-gate: chains '$$failed' failed where '$$expected' hold the gate's flops"; exit 1; }; \
	echo "check-scan-fault-gate: chains $$failed, which hold the gate's flops, failed as expected"

check-x-fault: $(CELL_MODELS)
	@test -f $(CHECK_NETLIST) || { echo "check-x-fault: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/x_fault
	python3 tests/cases/netlist_fault.py xcheck $(CHECK_NETLIST) $(CHECKS)/x_fault/netlist.v
	@status=0; \
	$(CHECKS_MAKE) check-x CHECK_NETLIST=$(CHECKS)/x_fault/netlist.v X_DIR=$(CHECKS)/x_fault \
	    > $(CHECKS)/x_fault/check.log 2>&1 || status=$$?; \
	cat $(CHECKS)/x_fault/check.log; \
	test $$status -ne 0 || { echo "check-x-fault: the broken netlist passed"; exit 1; }; \
	grep -q '^XCHECK FAIL isp_tvalid is x' $(CHECKS)/x_fault/check.log || { echo "check-x-fault: isp_tvalid was not found unknown"; exit 1; }; \
	echo "check-x-fault: the unknown isp_tvalid was found as expected"

# outline, pins and macros against the slot of release 1.1, or against rds_deep's own table
SLOT_TABLE := $(if $(filter rds_deep,$(DESIGN)),flow/deep_table.txt,flow/slot.txt)
SLOT_DEF ?= build/$(DESIGN)/place.def
SLOT_LEFS = $(shell echo 'source flow/settings.tcl; puts [join $$lef_files]' | tclsh)

# rds_deep's table is written once, from its first placed layout, and committed with the commit
# of the layout's scripts and RTL
.PHONY: deep-table
deep-table:
	test "$(DESIGN)" = rds_deep || { echo "deep-table: run with DESIGN=rds_deep"; exit 1; }
	test -z "$$(git status --porcelain -- rtl flow constraints tools)" || \
	    { echo "deep-table: rtl, flow, constraints or tools differ from the commit"; exit 1; }
	python3 scripts/slot_table.py "the first placed layout of rds_deep" $$(git rev-parse --short HEAD) \
	    build/rds_deep/place.def $(SLOT_TABLE) $(SLOT_LEFS)

check-slot:
	python3 scripts/check_slot.py $(SLOT_TABLE) $(SLOT_DEF) $(SLOT_LEFS)

check-slot-final: $(BACKEND_RESULTS)/final.def
	python3 scripts/check_slot.py $(SLOT_TABLE) $< $(SLOT_LEFS)

# a DEF of the table with isp_tready moved north must be refused with that pin named
check-slot-fault:
	@mkdir -p $(CHECKS)/slot_fault
	python3 tests/cases/slot_fault/make_def.py $(SLOT_TABLE) $(CHECKS)/slot_fault/slot.def
	@status=0; \
	python3 scripts/check_slot.py $(SLOT_TABLE) $(CHECKS)/slot_fault/slot.def $(SLOT_LEFS) \
	    > $(CHECKS)/slot_fault/check.log 2>&1 || status=$$?; \
	cat $(CHECKS)/slot_fault/check.log; \
	test $$status -eq 1 || { echo "check-slot-fault: exit $$status, 1 wanted"; exit 1; }; \
	grep -q '^MISS  pin isp_tready: ' $(CHECKS)/slot_fault/check.log || \
	    { echo "check-slot-fault: the moved pin was not named"; exit 1; }; \
	test $$(grep -c '^MISS' $(CHECKS)/slot_fault/check.log) -eq 1 || \
	    { echo "check-slot-fault: more than the moved pin was found"; exit 1; }; \
	echo "check-slot-fault: the moved isp_tready was refused as expected"
