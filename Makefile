SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# thresholds for synthesis and repair; SLVT only where timing needs it
VTS ?= LVT RVT

include tools/tools.mk

RTL := $(wildcard rtl/*.sv)
FLOW_LIB := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))

# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds the inputs' hashes and the command, and is rewritten only on a change.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth-view_engine synth-dibr floorplan-view_engine place-view_engine \
  equivalence-view_engine check-floorplan-view_engine image-view_engine early-view_engine abstract-view_engine \
  ci ci-flow tool-check test-check-floorplan test-flow-checks clean-view_engine FORCE

all: ci-flow

# synthesis

SYNTH_VIEW_ENGINE := $(BUILD)/synth/view_engine
SYNTH_DIBR := $(BUILD)/synth/dibr

synth-view_engine: $(SYNTH_VIEW_ENGINE)/netlist.v
synth-dibr: $(SYNTH_DIBR)/netlist.v

$(SYNTH_VIEW_ENGINE)/inputs.sha: FORCE
	$(call stamp,$(RTL) constraints/view_engine_func.sdc tools/synthesis.tcl tools/tools.mk,$(VTS) $(SYNTH_THREADS) $(TOOL_VERSIONS))

$(SYNTH_VIEW_ENGINE)/netlist.v: $(SYNTH_VIEW_ENGINE)/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,view_engine,constraints/view_engine_func.sdc,$(@D))

# the top sees each view engine as a hardened block, timed by its slow view
# where DIBR_ENGINE_VIEW names one (the engine's own abstract, for example)
DIBR_ENGINE_VIEW ?=

$(SYNTH_DIBR)/inputs.sha: $(DIBR_ENGINE_VIEW) FORCE
	$(call stamp,$(RTL) $(wildcard constraints/dibr*.sdc) tools/synthesis.tcl tools/tools.mk $(DIBR_ENGINE_VIEW),$(VTS) $(SYNTH_THREADS) $(TOOL_VERSIONS))

$(SYNTH_DIBR)/netlist.v: $(SYNTH_DIBR)/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,dibr,constraints/dibr_func.sdc,$(@D),-blackbox view_engine $(if $(DIBR_ENGINE_VIEW),-block_libs $(DIBR_ENGINE_VIEW)))

# view engine layout, through global placement

VIEW_ENGINE := $(BUILD)/view_engine
VIEW_ENGINE_SETUP := flow/view_engine/setup.tcl $(FLOW_LIB) constraints/view_engine_func.sdc tools/tools.mk
export FLOW_VTS := $(VTS)

floorplan-view_engine: $(VIEW_ENGINE)/floorplan.odb
place-view_engine: $(VIEW_ENGINE)/placed.def

$(VIEW_ENGINE)/floorplan.sha: $(SYNTH_VIEW_ENGINE)/netlist.v FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/floorplan.tcl flow/view_engine/pdn.tcl,$(VTS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/floorplan.odb: $(VIEW_ENGINE)/floorplan.sha
	BLOCK_DIR=$(@D) NETLIST=$(SYNTH_VIEW_ENGINE)/netlist.v \
	  $(call layout,flow/view_engine/floorplan.tcl,$(@D)/floorplan.log)
	grep -h '^floorplan:' $(@D)/floorplan.log

$(VIEW_ENGINE)/placed.sha: $(VIEW_ENGINE)/floorplan.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/place.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/placed.def: $(VIEW_ENGINE)/placed.sha
	BLOCK_DIR=$(@D) $(call layout,flow/view_engine/place.tcl,$(@D)/place.log)
	grep -h '^place:' $(@D)/place.log

$(VIEW_ENGINE)/placed.v $(VIEW_ENGINE)/placed.settings: $(VIEW_ENGINE)/placed.def

# views for the top, one session a corner: with several corners loaded the fast
# view would take the slow clock-to-output
ABSTRACT_FROM ?= placed
VIEWS := $(VIEW_ENGINE)/views
abstract-view_engine: $(VIEWS)/view_engine_fast.lib
$(VIEWS)/view_engine.lef $(VIEWS)/view_engine_slow.lib: $(VIEW_ENGINE)/$(ABSTRACT_FROM).def flow/view_engine/abstract.tcl
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=SS ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_SS.log)
$(VIEWS)/view_engine_typical.lib: $(VIEWS)/view_engine_slow.lib
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=TT ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_TT.log)
$(VIEWS)/view_engine_fast.lib: $(VIEWS)/view_engine_typical.lib
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=FF ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_FF.log)

# equivalence of the placed netlist, scan stitched, with the RTL

$(VIEW_ENGINE)/reference.v: $(SYNTH_VIEW_ENGINE)/inputs.sha
	$(call reference,view_engine,$@)

$(VIEW_ENGINE)/equivalence.sha: $(VIEW_ENGINE)/placed.v $(VIEW_ENGINE)/reference.v FORCE
	$(call stamp,$(VIEW_ENGINE)/placed.v $(VIEW_ENGINE)/reference.v tools/equivalence.sh tools/remove_port.py tools/tools.mk,$(TOOL_VERSIONS))

equivalence-view_engine: $(VIEW_ENGINE)/equivalence.pass
$(VIEW_ENGINE)/equivalence.pass: $(VIEW_ENGINE)/equivalence.sha
	$(call equivalence,$(VIEW_ENGINE)/equivalence,view_engine,$(VIEW_ENGINE)/reference.v,$(SYNTH_VIEW_ENGINE)/stages,$(VIEW_ENGINE)/placed.v)
	touch $@

# floorplan and scan targets

check-floorplan-view_engine: $(VIEW_ENGINE)/floorplan.check
$(VIEW_ENGINE)/floorplan.check: $(VIEW_ENGINE)/placed.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $< $(VIEW_ENGINE)/floorplan.settings $(VIEW_ENGINE)/placed.settings | tee $@.new
	mv $@.new $@

# the check is seen to fail on a DEF with one pin moved to the wrong edge
test-check-floorplan: $(VIEW_ENGINE)/placed.def
	mkdir -p $(VIEW_ENGINE)/tests
	sed -f tests/cases/check_floorplan/pin_moved.sed $< > $(VIEW_ENGINE)/tests/pin_moved.def
	! python3 scripts/check_floorplan.py $(VIEW_ENGINE)/tests/pin_moved.def \
	  $(VIEW_ENGINE)/floorplan.settings $(VIEW_ENGINE)/placed.settings > $(VIEW_ENGINE)/tests/pin_moved.out
	grep -F -f tests/cases/check_floorplan/pin_moved.expected $(VIEW_ENGINE)/tests/pin_moved.out

# the flow's own checks are seen to fail on bad inputs
test-flow-checks: $(VIEW_ENGINE)/placed.def
	mkdir -p $(VIEW_ENGINE)/tests
	BLOCK_DIR=$(VIEW_ENGINE) $(call layout,tests/cases/flow_checks/run.tcl,$(VIEW_ENGINE)/tests/flow_checks.log)
	grep -h '^flow checks:' $(VIEW_ENGINE)/tests/flow_checks.log

# constraints and taps before routing, on the placed DEF
early-view_engine: $(VIEW_ENGINE)/placed.def
	signoff run signoff/view_engine.toml --early $<

tool-check:
	$(tool_check)

ci: tool-check ci-flow

# the CI gate: placed with legal macros, a connected grid and clean constraints
# (checked inside the stages), held to its floorplan, and equal to the RTL
ci-flow: $(VIEW_ENGINE)/placed.def $(VIEW_ENGINE)/floorplan.check $(VIEW_ENGINE)/equivalence.pass test-check-floorplan test-flow-checks

image-view_engine: doc/images/view_engine_placed.png
doc/images/view_engine_placed.png: $(VIEW_ENGINE)/placed.def flow/lib/image.tcl
	mkdir -p $(@D)
	DEF=$< IMAGE=$(VIEW_ENGINE)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/image.tcl > $(VIEW_ENGINE)/image.log 2>&1
	convert $(VIEW_ENGINE)/placed_full.png -colors 32 PNG8:$@

# what the top's flow takes from here
ENGINE_LEF := $(VIEWS)/view_engine.lef
ENGINE_LIB := $(VIEWS)/view_engine_slow.lib
DIBR_NETLIST := $(SYNTH_DIBR)/netlist.v

clean-view_engine:
	rm -rf $(VIEW_ENGINE) $(SYNTH_VIEW_ENGINE)

# the top level's own flow
-include flow/dibr/dibr.mk
