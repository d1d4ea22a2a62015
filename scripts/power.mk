# sign-off power by kind of cell and by unit

POWER_DIR ?= $(BUILD)/account
POWER_ENGINE_SIGNOFF ?= $(BUILD)/signoff/view_engine
POWER_ENGINE_NETLIST ?= $(BUILD)/view_engine/final/view_engine.v
POWER_DIBR_SIGNOFF ?= $(BUILD)/signoff/dibr
POWER_DIBR_NETLIST ?= $(BUILD)/dibr/final/dibr.v
# the patch record, for an engine whose change wired in spare registers
POWER_ENGINE_PATCH ?=

.PHONY: power-account-view_engine power-account-dibr test-power-account

# $(call power_account,SIGNOFF FOLDER,NETLIST,LEVEL,EXTRA)
power_account = python3 scripts/power_account.py --table $(1)/power/instances.tsv --report $(1)/report.json \
  --netlist $(2) --level $(3) --out $(POWER_DIR)/power_$(3).txt --csv $(POWER_DIR)/power_$(3).csv $(4)

power-account-view_engine:
	mkdir -p $(POWER_DIR)
	$(call power_account,$(POWER_ENGINE_SIGNOFF),$(POWER_ENGINE_NETLIST),view_engine,$(if $(POWER_ENGINE_PATCH),--patch $(POWER_ENGINE_PATCH)))

power-account-dibr:
	mkdir -p $(POWER_DIR)
	$(call power_account,$(POWER_DIBR_SIGNOFF),$(POWER_DIBR_NETLIST),dibr)

# a small engine, then the same with a cell that no rule names and with a report that disagrees

POWER_CASE := tests/cases/power_account
POWER_TESTS ?= $(BUILD)/checks/tests/power_account

# $(call power_case,TABLE AND NETLIST PREFIX,REPORT)
power_case = python3 scripts/power_account.py --table $(1).tsv --netlist $(1).v --report $(2) --level view_engine

test-power-account:
	rm -rf $(POWER_TESTS)
	mkdir -p $(POWER_TESTS)
	$(call power_case,$(POWER_CASE)/good,$(POWER_CASE)/report.json) --csv $(POWER_TESTS)/good.csv > $(POWER_TESTS)/good.out
	diff $(POWER_CASE)/good.expected $(POWER_TESTS)/good.out
	grep -Fx 'kind,all,1.000000,0.430000,0.006000,1.000000,2.436000,11,,,,' $(POWER_TESTS)/good.csv
	sed -f $(POWER_CASE)/stray.sed $(POWER_CASE)/good.v > $(POWER_TESTS)/stray.v
	sed -f $(POWER_CASE)/stray.sed $(POWER_CASE)/good.tsv > $(POWER_TESTS)/stray.tsv
	! $(call power_case,$(POWER_TESTS)/stray,$(POWER_CASE)/report.json) > $(POWER_TESTS)/stray.out 2>&1
	grep -F 'power_account: no rule for instance stray_1 (AND2x2_ASAP7_75t_R)' $(POWER_TESTS)/stray.out || { cat $(POWER_TESTS)/stray.out; exit 1; }
	sed 's/"value": 2.436/"value": 2.5/' $(POWER_CASE)/report.json > $(POWER_TESTS)/over.json
	! $(call power_case,$(POWER_CASE)/good,$(POWER_TESTS)/over.json) > $(POWER_TESTS)/over.out 2>&1
	grep -F "not the report's 2.500 mW within 0.5%" $(POWER_TESTS)/over.out || { cat $(POWER_TESTS)/over.out; exit 1; }
