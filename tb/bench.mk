# testbench runs, each in Verilator and in the simulator

BENCH_TESTS := workload resets random_start aclken backpressure fill ties gap_overflow markers registers random
BENCH_PERIOD := +period_ns=0.84175
BENCH_SEED ?= 1
VERILATOR_THREADS ?= 4

# extra defines for both tools, for example +define+DIBR_FIFO_DEPTH=8; each set builds in its own folder
BENCH_DEFINES ?=
BENCH_DIR := $(BUILD)/bench/$(if $(BENCH_DEFINES),$(subst =,_,$(subst +,_,$(BENCH_DEFINES))),default)

# the package first and the bench last; the kit's clock gate cell needs its behavioral model here
BENCH_DESIGN := rtl/dibr_pkg.sv $(filter-out rtl/dibr_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.sv)
BENCH_SOURCES := model/dibr_model.sv tb/dibr_bench_pkg.sv tb/dibr_tb_checks.sv tb/dibr_tb.sv
BENCH_FILES := $(BENCH_DESIGN) tb/cells/ICGx1_ASAP7_75t_R.sv $(BENCH_SOURCES)

# a run passes when it exits cleanly and its last line, Verilator's closing report aside, is BENCH PASS
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  || { grep -m 20 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' -e 'error' $(1); exit 1; }

.PHONY: bench bench-verilator bench-sim
.PHONY: $(addprefix bench-verilator-,$(BENCH_TESTS)) $(addprefix bench-sim-,$(BENCH_TESTS))

bench: bench-verilator bench-sim
bench-verilator: $(addprefix bench-verilator-,$(BENCH_TESTS))
bench-sim: $(addprefix bench-sim-,$(BENCH_TESTS))

# verilator

$(BENCH_DIR)/verilator/Vdibr_tb: $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(VERILATOR_THREADS) $(BENCH_DEFINES) \
	  --top-module dibr_tb -Mdir $(@D) -o Vdibr_tb $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

$(addprefix bench-verilator-,$(BENCH_TESTS)): bench-verilator-%: $(BENCH_DIR)/verilator/Vdibr_tb
	$< +test=$* $(BENCH_PERIOD) > $(BENCH_DIR)/verilator/$*.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/verilator/$*.log; exit 1; }
	@$(call bench_verdict,$(BENCH_DIR)/verilator/$*.log)
	@grep -h -e '^FIGURE' -e '^test ' $(BENCH_DIR)/verilator/$*.log || true
	@echo "bench-verilator-$*: BENCH PASS"

# the simulator, through the tool functions

$(BENCH_DIR)/sim/files.f: $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $@

$(addprefix bench-sim-,$(BENCH_TESTS)): bench-sim-%: $(BENCH_DIR)/sim/files.f
	$(call simulate,$<,dibr_tb,$(BENCH_SEED)) $(BENCH_DEFINES) +test=$* $(BENCH_PERIOD) \
	  > $(BENCH_DIR)/sim/$*.log 2>&1 || { tail -n 20 $(BENCH_DIR)/sim/$*.log; exit 1; }
	@$(call bench_verdict,$(BENCH_DIR)/sim/$*.log)
	@grep -h -e '^FIGURE' -e '^test ' $(BENCH_DIR)/sim/$*.log || true
	@echo "bench-sim-$*: BENCH PASS"
