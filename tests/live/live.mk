LIVE_DIR ?= $(VERIFY_DIR)/live
LIVE_RTL ?= rtl/rds_live.sv
LIVE_JOBS ?= 4
LIVE_SOURCES := rtl/rds_sync.sv rtl/rds_clock_gate.sv rtl/rds_regfile_128x64.sv model/fakeregfile_128x64.sv \
    tb/cells/icg_model.sv tests/live/live_reset_tb.sv

.PHONY: check-live-reset check-live-reset-fault

# $(call live_bench,FOLDER,RTL_LIVE)
define live_bench
$(1)/obj/Vlive_reset_tb: $(2) $(LIVE_SOURCES)
	@mkdir -p $(1)
	$$(SIM_COMPILED) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module live_reset_tb -j $$(BENCH_JOBS) \
	    --Mdir $(1)/obj $$^ > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# the live FIFO alone through a cam reset, with one reset register an edge apart, at every phase and both grades
$(eval $(call live_bench,$(LIVE_DIR),$(LIVE_RTL)))

check-live-reset: $(LIVE_DIR)/obj/Vlive_reset_tb
	@bash tests/live/reset_runs.sh $< $(LIVE_DIR)/runs $(LIVE_JOBS)

# a copy whose pointers and error toggle also clear on the cam reset itself must give a LIVE_ERROR from the
# reset at both grades
LIVE_FAULT := $(LIVE_DIR)/fault
LIVE_FAULT_SED ?= tests/live/reset_clears_pointers.sed

$(LIVE_FAULT)/rds_live.sv: $(LIVE_FAULT_SED) $(LIVE_RTL)
	$(call edited_copy,$<,$(LIVE_RTL),$@)

$(eval $(call live_bench,$(LIVE_FAULT),$(LIVE_FAULT)/rds_live.sv))

check-live-reset-fault: $(LIVE_FAULT)/obj/Vlive_reset_tb
	@bash tests/live/reset_runs.sh $< $(LIVE_FAULT)/runs $(LIVE_JOBS); \
	code=$$?; \
	if [ $$code -eq 0 ]; then echo "check-live-reset-fault: every run passed on the copy"; exit 1; fi; \
	if [ $$code -ne 1 ]; then echo "check-live-reset-fault: the runs did not run"; exit 1; fi; \
	for grade in 1.0666 1.25; do \
	    pulses=$$(grep -l 'LIVE_ERROR pulse' $(LIVE_FAULT)/runs/$${grade}_*.log | wc -l); \
	    if [ $$pulses -eq 0 ]; then echo "check-live-reset-fault: no LIVE_ERROR from the reset at $$grade ns"; exit 1; fi; \
	    echo "check-live-reset-fault: $$pulses runs at $$grade ns gave a LIVE_ERROR from the reset"; \
	done; \
	others=$$(grep -h 'BENCH FAIL at' $(LIVE_FAULT)/runs/*.log | grep -vc 'LIVE_ERROR pulse'); \
	if [ $$others -ne 0 ]; then echo "check-live-reset-fault: $$others other failures on the copy"; exit 1; fi
