# release 3.2 only: the Makefile no longer includes this file, and its targets run at commit 41951fc
# the ECO starts from a rebuild of release 3.1's rds_deep, which must be the released layout
DIGEST_START ?= build/rds_deep
DIGEST_COMMITTED ?= eco/rds_deep_3.1.digest
DIGEST_DIR ?= build/digest
DIGEST_FAULT_DIR ?= build/digest_fault
DIGEST_FAULT_LAYER ?= 30/0
DIGEST_THREADS ?= 4
PYTHON_EXE ?= python3
LAYOUT_DIGEST = $(PYTHON_EXE) scripts/layout_digest.py --threads $(DIGEST_THREADS)

.PHONY: check-start-digest check-start-digest-fault

check-start-digest:
	@for file in $(DIGEST_START)/final.gds $(DIGEST_START)/final.def $(DIGEST_COMMITTED); do \
	    test -f $$file || { echo "check-start-digest: no file $$file"; exit 1; }; \
	done
	@mkdir -p $(DIGEST_DIR)
	$(LAYOUT_DIGEST) --compare $(DIGEST_COMMITTED) $(DIGEST_START)/final.gds $(DIGEST_START)/final.def \
	    $(DIGEST_DIR)/start.digest | tee $(DIGEST_DIR)/compare.txt; exit $${PIPESTATUS[0]}

# copies of the start with one placed cell moved by one site, and with one shape of the top cell
# moved by one database unit, must each be refused with exit 1 on exactly the line that holds it
check-start-digest-fault:
	@for file in $(DIGEST_START)/final.gds $(DIGEST_START)/final.def $(DIGEST_COMMITTED); do \
	    test -f $$file || { echo "check-start-digest-fault: no file $$file"; exit 1; }; \
	done
	@mkdir -p $(DIGEST_FAULT_DIR)

# one cell moved
	awk '/^ROW / && !step { for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
	    /^COMPONENTS / { inside = 1 } \
	    /^END COMPONENTS/ { inside = 0 } \
	    inside && !moved && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ { \
	        for (i = 3; i + 2 <= NF; i++) if ($$i == "PLACED" && $$(i + 1) == "(") { \
	            $$(i + 2) += step; moved = $$2; break } } \
	    { print } \
	    END { if (!moved || !step) exit 1; print "moved " moved " by " step > "/dev/stderr" }' \
	    $(DIGEST_START)/final.def > $(DIGEST_FAULT_DIR)/final.def 2> $(DIGEST_FAULT_DIR)/moved_cell.log \
	    || { echo "check-start-digest-fault: no placed cell to move"; exit 1; }
	@cat $(DIGEST_FAULT_DIR)/moved_cell.log
	@status=0; \
	$(LAYOUT_DIGEST) --compare $(DIGEST_COMMITTED) $(DIGEST_START)/final.gds $(DIGEST_FAULT_DIR)/final.def \
	    > $(DIGEST_FAULT_DIR)/moved_cell.txt 2>&1 || status=$$?; \
	cat $(DIGEST_FAULT_DIR)/moved_cell.txt; \
	rm -f $(DIGEST_FAULT_DIR)/final.def; \
	test $$status -eq 1 || { echo "check-start-digest-fault: moved cell gave exit $$status, 1 wanted"; exit 1; }; \
	test "$$(grep '^DIFF' $(DIGEST_FAULT_DIR)/moved_cell.txt | awk '{ print $$3 }' | sort -u)" = cells \
	    || { echo "check-start-digest-fault: the moved cell was not reported on the cells line alone"; exit 1; }

# one shape moved
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    number, datatype = map(int, sys.argv[3].split("/")); \
	    shape = next(iter(layout.top_cell().shapes(layout.layer(number, datatype)).each())); \
	    print("moved", shape.to_s(), "on", sys.argv[3], "by one unit"); \
	    shape.transform(db.Trans(db.Vector(1, 0))); layout.write(sys.argv[2])' \
	    $(DIGEST_START)/final.gds $(DIGEST_FAULT_DIR)/final.gds $(DIGEST_FAULT_LAYER)
	@status=0; \
	$(LAYOUT_DIGEST) --compare $(DIGEST_COMMITTED) $(DIGEST_FAULT_DIR)/final.gds $(DIGEST_START)/final.def \
	    > $(DIGEST_FAULT_DIR)/moved_shape.txt 2>&1 || status=$$?; \
	cat $(DIGEST_FAULT_DIR)/moved_shape.txt; \
	rm -f $(DIGEST_FAULT_DIR)/final.gds; \
	test $$status -eq 1 || { echo "check-start-digest-fault: moved shape gave exit $$status, 1 wanted"; exit 1; }; \
	test "$$(grep '^DIFF' $(DIGEST_FAULT_DIR)/moved_shape.txt | awk '{ print $$3, $$4 }' | sort -u)" = "layer $(DIGEST_FAULT_LAYER)" \
	    || { echo "check-start-digest-fault: the moved shape was not reported on layer $(DIGEST_FAULT_LAYER) alone"; exit 1; }
	@echo "check-start-digest-fault: the moved cell and the moved shape were refused as expected"
