# the project's own checks of what the sign-off command does not judge

VIEW_ENGINE ?= $(BUILD)/view_engine
DIBR ?= $(BUILD)/dibr
CHECKS_DIR ?= $(BUILD)/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard macros/*.sv)
ENGINE_LEF ?= $(VIEW_ENGINE)/views/view_engine.lef

# the engine that the top is laid out around
CHECK_ENGINE ?= $(VIEW_ENGINE)

# A level is checked at its later layout stage, final over placed, by the dates of their
# DEFs. Give ENGINE_STAGE or DIBR_STAGE (placed or final) to choose.
later_stage = $(if $(filter $(1)/final/%,$(firstword $(shell ls -t $(wildcard $(1)/placed.def $(1)/final/$(2).def) 2>/dev/null))),final,placed)
ifndef ENGINE_STAGE
ENGINE_STAGE := $(call later_stage,$(CHECK_ENGINE),view_engine)
endif
ifndef DIBR_STAGE
DIBR_STAGE := $(call later_stage,$(DIBR),dibr)
endif

# $(call stage_file,FOLDER,DESIGN,STAGE,EXTENSION)
stage_file = $(if $(filter final,$(3)),$(1)/final/$(2).$(4),$(1)/placed.$(4))
# the stitching report of that stage, else the placement's
chain_table = $(firstword $(wildcard $(if $(filter final,$(2)),$(1)/final/scan_chains.tsv)) $(1)/scan_chains.tsv)

CHECK_ENGINE_DEF := $(call stage_file,$(CHECK_ENGINE),view_engine,$(ENGINE_STAGE),def)
CHECK_ENGINE_NETLIST := $(call stage_file,$(CHECK_ENGINE),view_engine,$(ENGINE_STAGE),v)
CHECK_ENGINE_CHAINS := $(call chain_table,$(CHECK_ENGINE),$(ENGINE_STAGE))
CHECK_DIBR_DEF := $(call stage_file,$(DIBR),dibr,$(DIBR_STAGE),def)
CHECK_DIBR_NETLIST := $(call stage_file,$(DIBR),dibr,$(DIBR_STAGE),v)
CHECK_DIBR_CHAINS := $(call chain_table,$(DIBR),$(DIBR_STAGE))

.PHONY: checks account-dibr test-cell-account gate-enables-view_engine test-gate-enables scan-sim-view_engine scan-sim-dibr x-check targets-check check-sources check-engine-sources \
  test-checks test-scan_shift_sim test-x_check test-targets test-check-sources test-engine-sources

checks: scan-sim-view_engine scan-sim-dibr x-check targets-check check-sources check-engine-sources check-port-table account-dibr \
  gate-enables-view_engine power-account-view_engine power-account-dibr \
  prove-mutants test-prove-mutants

test-checks: test-cell-account test-gate-enables test-scan_shift_sim test-x_check test-targets test-check-sources test-engine-sources test-handoff

# scan shift through every chain, at gate level

# $(call scan_sim,OUT,TOP,NETLISTS,CHAIN TABLES)
scan_sim = scripts/scan_shift_sim --top $(2) --out $(1) --cells $(CELL_MODELS) \
  $(addprefix --netlist ,$(3)) $(addprefix --chains ,$(4)) $(addprefix --model ,$(MACRO_MODELS)) \
  -- $(call simulate,$(1)/files.f,scan_shift_tb,1)

scan-sim-view_engine:
	$(call scan_sim,$(CHECKS_DIR)/scan_sim/view_engine,view_engine,$(CHECK_ENGINE_NETLIST),$(CHECK_ENGINE_CHAINS)@0)

# engine N drives scan ports 4N to 4N + 3, and the top's own chains follow from 32
ENGINE_FIRST_CHAINS := 0 4 8 12 16 20 24 28
scan-sim-dibr:
	$(call scan_sim,$(CHECKS_DIR)/scan_sim/dibr,dibr,$(CHECK_DIBR_NETLIST) $(CHECK_ENGINE_NETLIST),\
	  $(foreach first,$(ENGINE_FIRST_CHAINS),$(CHECK_ENGINE_CHAINS)@$(first)) $(CHECK_DIBR_CHAINS)@32)

# control outputs known after both resets, in the RTL

X_CHECK_SOURCES := rtl/dibr_pkg.sv $(filter-out rtl/dibr_pkg.sv,$(wildcard rtl/*.sv)) $(MACRO_MODELS) \
  tb/cells/ICGx1_ASAP7_75t_R.sv tests/x_check/x_check_tb.sv

# $(call x_check,OUT,SOURCES)
x_check = scripts/x_check --out $(1) $(addprefix --source ,$(2)) -- $(call simulate,$(1)/files.f,x_check_tb,1)

x-check:
	$(call x_check,$(CHECKS_DIR)/x_check,$(X_CHECK_SOURCES))

# floorplan and size targets of both levels

TARGETS_REPORT ?= $(BUILD)/targets.txt

# $(call targets,ENGINE DEF,ENGINE NETLIST,TOP DEF,TOP NETLIST,REPORT[,ENGINE FLOORPLAN SETTINGS])
targets = python3 scripts/targets.py --engine-def $(1) --engine-netlist $(2) --top-def $(3) --top-netlist $(4) --engine-lef $(ENGINE_LEF) \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --engine-floorplan $(or $(6),$(VIEW_ENGINE)/floorplan.settings) \
  --engine-placed-def $(VIEW_ENGINE)/placed.def --report $(5)

targets-check:
	$(call targets,$(CHECK_ENGINE_DEF),$(CHECK_ENGINE_NETLIST),$(CHECK_DIBR_DEF),$(CHECK_DIBR_NETLIST),$(TARGETS_REPORT))

# the account of every cell that the top's layout adds, by net group and reason, at
# each stage of its layout; it fails on a cell that it cannot assign, and on more
# routed cells than the release's target
ACCOUNT_MAX_CELLS ?= 28000
ACCOUNT_STAGES := placed clocked routed eco
# $(call cell_account,LAYOUT FOLDER,FINAL DEF,OUT PREFIX,EXTRA)
cell_account = python3 scripts/cell_account.py --def $(2) --netlist $(SYNTH_DIBR)/netlist.v \
  $(addprefix --lef ,$(CELL_LEFS) $(ENGINE_LEF)) \
  $(addprefix --liberty ,$(filter-out %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(SLOW_LIBERTY))) \
  $(foreach stage,$(ACCOUNT_STAGES),--stage $(stage)=$(1)/$(stage).def) --placement $(1)/placed.def --out $(3) $(4)

account-dibr:
	mkdir -p $(CHECKS_DIR)/account
	$(call cell_account,$(DIBR),$(DIBR_FINAL)/dibr.def,$(CHECKS_DIR)/account/dibr,--max-cells $(ACCOUNT_MAX_CELLS))

# each check is seen to fail on a bad input

CHECK_TESTS := $(CHECKS_DIR)/tests

# $(call expect_output,PATTERNS,OUTPUT): the failure is the one the case was made for
expect_output = grep -E -f $(1) $(2) || { cat $(2); exit 1; }

# the engine netlist with the second flop of chain 0 fed from the chain's input
test-scan_shift_sim:
	mkdir -p $(CHECK_TESTS)/scan_shift_sim
	python3 tests/cases/scan_shift_sim/skip_flop.py $(CHECK_ENGINE_NETLIST) $(CHECK_ENGINE_CHAINS) 0 $(CHECK_TESTS)/scan_shift_sim/skip_flop.v
	! $(call scan_sim,$(CHECK_TESTS)/scan_shift_sim/skip_flop,view_engine,$(CHECK_TESTS)/scan_shift_sim/skip_flop.v,$(CHECK_ENGINE_CHAINS)@0) \
	  > $(CHECK_TESTS)/scan_shift_sim/skip_flop.out
	$(call expect_output,tests/cases/scan_shift_sim/skip_flop.expected,$(CHECK_TESTS)/scan_shift_sim/skip_flop.out)
	! $(call scan_sim,$(CHECK_TESTS)/scan_shift_sim/missing,view_engine,$(CHECK_TESTS)/scan_shift_sim/missing.v,$(CHECK_ENGINE_CHAINS)@0) \
	  > $(CHECK_TESTS)/scan_shift_sim/missing.out
	$(call expect_output,tests/cases/scan_shift_sim/missing.expected,$(CHECK_TESTS)/scan_shift_sim/missing.out)

# the RTL with the reset of src_ready taken out
test-x_check:
	rm -rf $(CHECK_TESTS)/x_check
	mkdir -p $(CHECK_TESTS)/x_check/rtl
	cp rtl/*.sv $(CHECK_TESTS)/x_check/rtl/
	sed -f tests/cases/x_check/src_ready_reset.sed rtl/source_input.sv > $(CHECK_TESTS)/x_check/rtl/source_input.sv
	! $(call x_check,$(CHECK_TESTS)/x_check/run,$(patsubst rtl/%,$(CHECK_TESTS)/x_check/rtl/%,$(X_CHECK_SOURCES))) \
	  > $(CHECK_TESTS)/x_check/src_ready_reset.out
	$(call expect_output,tests/cases/x_check/src_ready_reset.expected,$(CHECK_TESTS)/x_check/src_ready_reset.out)

# the top with its east column of engines moved out, a top DEF cut short, and an
# engine netlist that fills 57% of the frozen core
# a cell whose nets reach no port, engine pin or named register; more cells than the target
ACCOUNT_CASE := tests/cases/cell_account
account_case = python3 scripts/cell_account.py --def $(ACCOUNT_CASE)/$(1).def --netlist $(ACCOUNT_CASE)/netlist.v \
  --lef $(ACCOUNT_CASE)/cells.lef --liberty $(ACCOUNT_CASE)/cells.lib --out $(CHECK_TESTS)/account/$(1) $(2)
test-cell-account:
	mkdir -p $(CHECK_TESTS)/account
	$(call account_case,good,--max-cells 3) > $(CHECK_TESTS)/account/good.out
	! $(call account_case,good,--max-cells 2) > $(CHECK_TESTS)/account/over.out 2>&1
	grep -F 'cell_account: 3 routed cells, over the target of 2' $(CHECK_TESTS)/account/over.out
	! $(call account_case,bad) > $(CHECK_TESTS)/account/bad.out 2>&1
	$(call expect_output,$(ACCOUNT_CASE)/bad.expected,$(CHECK_TESTS)/account/bad.out)

test-targets:
	mkdir -p $(CHECK_TESTS)/targets
	awk -f tests/cases/targets/channel_wide.awk $(CHECK_DIBR_DEF) > $(CHECK_TESTS)/targets/channel_wide.def
	! $(call targets,$(CHECK_ENGINE_DEF),$(CHECK_ENGINE_NETLIST),$(CHECK_TESTS)/targets/channel_wide.def,$(CHECK_DIBR_NETLIST),$(CHECK_TESTS)/targets/channel_wide.txt) \
	  > $(CHECK_TESTS)/targets/channel_wide.out
	$(call expect_output,tests/cases/targets/channel_wide.expected,$(CHECK_TESTS)/targets/channel_wide.out)
	sed -f tests/cases/targets/cut.sed $(CHECK_DIBR_DEF) > $(CHECK_TESTS)/targets/cut.def
	! $(call targets,$(CHECK_ENGINE_DEF),$(CHECK_ENGINE_NETLIST),$(CHECK_TESTS)/targets/cut.def,$(CHECK_DIBR_NETLIST),$(CHECK_TESTS)/targets/cut.txt) \
	  > $(CHECK_TESTS)/targets/cut.out
	$(call expect_output,tests/cases/targets/cut.expected,$(CHECK_TESTS)/targets/cut.out)
	sed -f tests/cases/targets/crowded.sed $(VIEW_ENGINE)/floorplan.settings > $(CHECK_TESTS)/targets/crowded.settings
	! $(call targets,$(CHECK_ENGINE_DEF),$(CHECK_ENGINE_NETLIST),$(CHECK_DIBR_DEF),$(CHECK_DIBR_NETLIST),$(CHECK_TESTS)/targets/crowded.txt,$(CHECK_TESTS)/targets/crowded.settings) \
	  > $(CHECK_TESTS)/targets/crowded.out
	$(call expect_output,tests/cases/targets/crowded.expected,$(CHECK_TESTS)/targets/crowded.out)

# the supply feed points pasted into the top's sign-off configuration are those that
# the final layout's bump file holds
check-sources:
	python3 scripts/check_sources.py signoff/dibr_common.toml $(DIBR)/bumps.toml

# and those of the engine's configuration are the crossings that the final layout
# gives, written afresh from its DEF
check-engine-sources: engine-sources
	python3 scripts/check_sources.py signoff/view_engine_common.toml $(DIBR)/engine_sources.toml

# seen to fail on a configuration with one feed point left out, and on the engine's
# with every second point left out, as if the straps stood 10.8 um apart
test-check-sources:
	mkdir -p $(CHECKS_DIR)/tests
	sed '0,/\["M9", [0-9.]*, [0-9.]*\], /s///' signoff/dibr_common.toml > $(CHECKS_DIR)/tests/dropped_point.toml
	! python3 scripts/check_sources.py $(CHECKS_DIR)/tests/dropped_point.toml $(DIBR)/bumps.toml > $(CHECKS_DIR)/tests/check_sources.log 2>&1
	grep -F -f tests/cases/check_sources/dropped_point.expected $(CHECKS_DIR)/tests/check_sources.log
	sed -f tests/cases/check_sources/half_pitch.sed signoff/view_engine_common.toml > $(CHECKS_DIR)/tests/half_pitch.toml
	! python3 scripts/check_sources.py $(CHECKS_DIR)/tests/half_pitch.toml $(DIBR)/engine_sources.toml > $(CHECKS_DIR)/tests/half_pitch.log 2>&1
	$(call expect_output,tests/cases/check_sources/half_pitch.expected,$(CHECKS_DIR)/tests/half_pitch.log)

# the engine's feed points are refused on the final layout without a chosen instance,
# whose columns meet the straps at different offsets, and on a top DEF without the
# full M6-to-M7 vias over the engines
test-engine-sources:
	mkdir -p $(CHECK_TESTS)/engine_sources
	! python3 flow/dibr/engine_sources.py $(DIBR)/final/dibr.def $(ENGINE_LEF) $(CHECK_TESTS)/engine_sources/columns.toml \
	  > $(CHECK_TESTS)/engine_sources/columns.out 2>&1
	$(call expect_output,tests/cases/engine_sources/columns.expected,$(CHECK_TESTS)/engine_sources/columns.out)
	sed -f tests/cases/engine_sources/no_vias.sed $(DIBR)/final/dibr.def > $(CHECK_TESTS)/engine_sources/no_vias.def
	! python3 flow/dibr/engine_sources.py $(CHECK_TESTS)/engine_sources/no_vias.def $(ENGINE_LEF) $(CHECK_TESTS)/engine_sources/no_vias.toml \
	  --instance u_view3 > $(CHECK_TESTS)/engine_sources/no_vias.out 2>&1
	$(call expect_output,tests/cases/engine_sources/no_vias.expected,$(CHECK_TESTS)/engine_sources/no_vias.out)
	rm $(CHECK_TESTS)/engine_sources/no_vias.def

# setup at every clock gate's enable in the engine, at SS with sign-off's parasitics
GATE_ENABLES := $(CHECKS_DIR)/gate_enables
gate_enables = NETLIST=$(1) SPEF=$(2) OUT=$(3)/gates.tsv sta -no_splash -exit scripts/gate_enables.tcl > $(3)/gate_enables.log 2>&1

gate-enables-view_engine:
	mkdir -p $(GATE_ENABLES)
	$(call gate_enables,$(FINAL)/view_engine.v,$(BUILD)/signoff/view_engine/parasitics/SS.spef,$(GATE_ENABLES)) \
	  || { tail -5 $(GATE_ENABLES)/gate_enables.log; exit 1; }
	grep -h '^gate_enables:' $(GATE_ENABLES)/gate_enables.log

# the check is seen to fail on an empty parasitics file
test-gate-enables:
	mkdir -p $(GATE_ENABLES)/tests
	: > $(GATE_ENABLES)/tests/empty.spef
	! $(call gate_enables,$(FINAL)/view_engine.v,$(GATE_ENABLES)/tests/empty.spef,$(GATE_ENABLES)/tests)
	grep -F -f tests/cases/gate_enables/empty_spef.expected $(GATE_ENABLES)/tests/gate_enables.log
