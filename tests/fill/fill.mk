# the fill unit's miter: engine_fill against release 1.3's delay line (tests/fill/engine_fill_shift.sv),
# over several seeds; and the miter catching a broken copy of engine_fill

FILL_MITER_SEEDS ?= 1 2 3 4 5
FILL_MITER_CYCLES ?= 1000000
FILL_MITER_DIR := $(BUILD)/tests/fill_miter

# the package first; the kit's clock gate cell needs its behavioral model here
FILL_MITER_BENCH := tests/fill/engine_fill_shift.sv tests/fill/fill_miter_tb.sv
FILL_MITER_FILES := rtl/dibr_pkg.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/engine_fill.sv $(FILL_MITER_BENCH)

# a run passes when it exits cleanly and its last line is FILL MITER PASS
fill_miter_verdict = tail -n 1 $(1) | grep -qx 'FILL MITER PASS' \
  || { grep -m 20 -e 'FILL MITER' -e '^fill miter' -e 'rror' $(1); exit 1; }

.PHONY: test-fill-miter test-fill-miter-bad

test-fill-miter:
	@mkdir -p $(FILL_MITER_DIR)
	printf '%s\n' $(FILL_MITER_FILES) > $(FILL_MITER_DIR)/files.f
	@for seed in $(FILL_MITER_SEEDS); do \
	  $(call simulate,$(FILL_MITER_DIR)/files.f,fill_miter_tb,$$seed) +cycles=$(FILL_MITER_CYCLES) \
	    > $(FILL_MITER_DIR)/seed_$$seed.log 2>&1 || { tail -n 20 $(FILL_MITER_DIR)/seed_$$seed.log; exit 1; }; \
	  $(call fill_miter_verdict,$(FILL_MITER_DIR)/seed_$$seed.log); \
	  grep -h '^fill miter' $(FILL_MITER_DIR)/seed_$$seed.log; \
	  echo "test-fill-miter: seed $$seed: FILL MITER PASS"; \
	done

# engine_fill with its head select one slot off; the miter must report the mismatch
test-fill-miter-bad:
	rm -rf $(FILL_MITER_DIR)/bad
	mkdir -p $(FILL_MITER_DIR)/bad
	sed -f tests/cases/fill_miter/head_select.sed rtl/engine_fill.sv > $(FILL_MITER_DIR)/bad/engine_fill.sv
	! cmp -s rtl/engine_fill.sv $(FILL_MITER_DIR)/bad/engine_fill.sv
	printf '%s\n' $(subst rtl/engine_fill.sv,$(FILL_MITER_DIR)/bad/engine_fill.sv,$(FILL_MITER_FILES)) > $(FILL_MITER_DIR)/bad/files.f
	! $(call simulate,$(FILL_MITER_DIR)/bad/files.f,fill_miter_tb,1) +cycles=$(FILL_MITER_CYCLES) \
	  > $(FILL_MITER_DIR)/bad/head_select.out 2>&1
	grep -E -f tests/cases/fill_miter/head_select.expected $(FILL_MITER_DIR)/bad/head_select.out \
	  || { tail -n 20 $(FILL_MITER_DIR)/bad/head_select.out; exit 1; }
