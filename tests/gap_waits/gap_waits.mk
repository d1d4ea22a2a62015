# how often a gap waits for an entry or is parked, on one test of the bench (workload by default)

GAP_WAITS_TEST ?= workload
GAP_WAITS_DIR := $(BUILD)/gap_waits/$(if $(BENCH_DEFINES),$(subst =,_,$(subst +,_,$(BENCH_DEFINES))),default)

.PHONY: gap-waits test-gap-waits

$(GAP_WAITS_DIR)/Vdibr_tb: $(BENCH_FILES) tests/gap_waits/gap_wait_monitor.sv tests/gap_waits/gap_waits.mk
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(VERILATOR_THREADS) $(BENCH_DEFINES) \
	  --top-module dibr_tb -Mdir $(@D) -o Vdibr_tb $(BENCH_FILES) tests/gap_waits/gap_wait_monitor.sv > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

gap-waits: $(GAP_WAITS_DIR)/Vdibr_tb
	$< +test=$(GAP_WAITS_TEST) $(BENCH_PERIOD) > $(GAP_WAITS_DIR)/$(GAP_WAITS_TEST).log 2>&1 \
	  || { tail -n 20 $(GAP_WAITS_DIR)/$(GAP_WAITS_TEST).log; exit 1; }
	python3 tests/gap_waits/summary.py $(GAP_WAITS_DIR)/$(GAP_WAITS_TEST).log

# the summary fails on a log with an engine's line missing
test-gap-waits:
	@mkdir -p $(BUILD)/gap_waits/tests
	printf 'FIGURE line_cycles 10\nBENCH PASS\n' > $(BUILD)/gap_waits/tests/short.log
	for engine in 0 1 2 3 4 5 6; do echo "GAP_WAITS dibr_tb.dut.u_view$$engine.u_gap_table.u_gap_wait_monitor waits 0 cycles 0 longest 0 parks 0 cycles 0"; done \
	  >> $(BUILD)/gap_waits/tests/short.log
	! python3 tests/gap_waits/summary.py $(BUILD)/gap_waits/tests/short.log
	echo "GAP_WAITS dibr_tb.dut.u_view7.u_gap_table.u_gap_wait_monitor waits 0 cycles 0 longest 0 parks 0 cycles 0" >> $(BUILD)/gap_waits/tests/short.log
	python3 tests/gap_waits/summary.py $(BUILD)/gap_waits/tests/short.log
