SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the SRAM macros' views for sign-off, with the specification's macro power; named
# here, ahead of every rule that needs them
KIT := $(BUILD)/kit
SRAM_VIEWS := $(KIT)/fakeregfile_128x64.lib $(KIT)/fakeregfile_64x64.lib

# thresholds for synthesis and repair; SLVT only where timing needs it
VTS ?= LVT RVT

include tools/tools.mk

# threads of each level's layout, pinned so that a stage repeats exactly; the engine
# and the top run side by side on 14 of the machine's 15 cores. A stage takes the
# count of the level whose folder it writes.
VIEW_ENGINE_THREADS ?= 6
DIBR_THREADS ?= 8

include tb/bench.mk

RTL := $(wildcard rtl/*.sv)
FLOW_LIB := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))

# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds the inputs' hashes (not their paths, so that a build folder may move)
# and the command's settings, and is rewritten only on a change.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.sums || { rm -f $@.sums; echo "stamp $@: an input is missing" >&2; exit 1; }
	@{ cut -d ' ' -f 1 $@.sums; echo '$(2)'; } > $@.new && rm $@.sums
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all signoff synth-view_engine synth-dibr floorplan-view_engine place-view_engine \
  equivalence-view_engine check-floorplan-view_engine image-view_engine early-view_engine early-dibr abstract-view_engine \
  cts-view_engine global-route-view_engine route-view_engine eco-view_engine final-view_engine \
  image-view_engine-routed signoff-view_engine signoff-timing-view_engine check-engine-pins test-check-engine-pins \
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
$(VIEW_ENGINE)/%: PNR_THREADS = $(VIEW_ENGINE_THREADS)
VIEW_ENGINE_SETUP := flow/view_engine/setup.tcl $(FLOW_LIB) constraints/view_engine_func.sdc scripts/port_budgets.tcl tools/tools.mk
export FLOW_VTS := $(VTS)

floorplan-view_engine: $(VIEW_ENGINE)/floorplan.odb
place-view_engine: $(VIEW_ENGINE)/placed.def

$(VIEW_ENGINE)/floorplan.sha: $(SYNTH_VIEW_ENGINE)/netlist.v FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/floorplan.tcl flow/view_engine/pdn.tcl $(LAYOUT_HOOK),$(VTS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/floorplan.odb: $(VIEW_ENGINE)/floorplan.sha
	BLOCK_DIR=$(@D) NETLIST=$(SYNTH_VIEW_ENGINE)/netlist.v LAYOUT_HOOK=$(LAYOUT_HOOK) \
	  $(call layout,flow/view_engine/floorplan.tcl,$(@D)/floorplan.log)
	grep -h '^floorplan:' $(@D)/floorplan.log

$(VIEW_ENGINE)/floorplan.def: $(VIEW_ENGINE)/floorplan.odb

$(VIEW_ENGINE)/placed.sha: $(VIEW_ENGINE)/floorplan.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/place.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/placed.def: $(VIEW_ENGINE)/placed.sha
	BLOCK_DIR=$(@D) $(call layout,flow/view_engine/place.tcl,$(@D)/place.log)
	grep -h '^place:' $(@D)/place.log

$(VIEW_ENGINE)/placed.v $(VIEW_ENGINE)/placed.settings: $(VIEW_ENGINE)/placed.def

$(VIEW_ENGINE)/placed.odb: $(VIEW_ENGINE)/placed.def

# view engine layout, clock tree to GDS: each stage starts from the database of
# the one before and reruns only when that database or its own scripts change

cts-view_engine: $(VIEW_ENGINE)/clock.odb
global-route-view_engine: $(VIEW_ENGINE)/global_route.odb
route-view_engine: $(VIEW_ENGINE)/routed.odb
eco-view_engine: $(VIEW_ENGINE)/eco.odb

$(VIEW_ENGINE)/clock.sha: $(VIEW_ENGINE)/placed.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/clock.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/clock.odb: $(VIEW_ENGINE)/clock.sha
	BLOCK_DIR=$(@D) $(call layout,flow/view_engine/clock.tcl,$(@D)/clock.log)
	grep -h '^clock' $(@D)/clock.log

$(VIEW_ENGINE)/global_route.sha: $(VIEW_ENGINE)/clock.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/global_route.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/global_route.odb: $(VIEW_ENGINE)/global_route.sha
	BLOCK_DIR=$(@D) $(call layout,flow/view_engine/global_route.tcl,$(@D)/global_route.log)
	grep -h '^global_route' $(@D)/global_route.log

$(VIEW_ENGINE)/routed.sha: $(VIEW_ENGINE)/global_route.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/route.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/routed.odb: $(VIEW_ENGINE)/routed.sha
	BLOCK_DIR=$(@D) $(call layout,flow/view_engine/route.tcl,$(@D)/route.log)
	grep -h '^route' $(@D)/route.log

$(VIEW_ENGINE)/eco.sha: $(VIEW_ENGINE)/routed.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/eco.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/eco.odb: $(VIEW_ENGINE)/eco.sha
	BLOCK_DIR=$(@D) $(call layout,flow/view_engine/eco.tcl,$(@D)/eco.log)
	grep -h '^eco' $(@D)/eco.log

# the final database, its DEF and netlist, and the GDS merged from the DEF
# with the cells' layouts; the SRAM models have no layout
FINAL := $(VIEW_ENGINE)/final
VT_TAGS := $(patsubst %VT,%,$(VTS))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

final-view_engine: $(FINAL)/view_engine.gds

$(VIEW_ENGINE)/final.sha: $(VIEW_ENGINE)/eco.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/finish.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE)/final.odb $(FINAL)/view_engine.def $(FINAL)/view_engine.v &: $(VIEW_ENGINE)/final.sha
	BLOCK_DIR=$(VIEW_ENGINE) $(call layout,flow/view_engine/finish.tcl,$(VIEW_ENGINE)/finish.log)
	grep -h '^final' $(VIEW_ENGINE)/finish.log

# the technology file names the LEFs relative to the DEF's folder
$(FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(@D)

# the GDS carries the time it was written, so it is remade only when the DEF's content changes
$(FINAL)/gds.sha: $(FINAL)/view_engine.def $(FINAL)/klayout.lyt FORCE
	$(call stamp,$(FINAL)/view_engine.def $(FINAL)/klayout.lyt,$(CELL_GDS))

# $(call engine_gds,FOLDER): the GDS of FOLDER/view_engine.def
engine_gds = GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=view_engine -rd in_def=$(1)/view_engine.def \
  -rd in_files='$(CELL_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$(1)/view_engine.gds \
  -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
  || { tail -20 $(1)/gds.log; exit 1; }

$(FINAL)/view_engine.gds: $(FINAL)/gds.sha
	$(call engine_gds,$(FINAL))

image-view_engine-routed: doc/images/view_engine_routed.png
doc/images/view_engine_routed.png: $(FINAL)/view_engine.def flow/lib/image.tcl
	mkdir -p $(@D)
	DEF=$< IMAGE=$(FINAL)/routed_full.png WIDTH=900 HIDE_LAYERS='M1 M7 M8 M9 Pad' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/image.tcl > $(FINAL)/image.log 2>&1
	convert $(FINAL)/routed_full.png -colors 32 PNG8:$@

# views for the top, one session a corner: with several corners loaded the fast
# view would take the slow clock-to-output. Each session also states the mean clock
# arrival at the engine's registers (view_engine_CORNER.clock).
ABSTRACT_FROM ?= final
VIEWS := $(VIEW_ENGINE)/views
abstract-view_engine: $(VIEWS)/view_engine_fast.lib
$(VIEWS)/view_engine.lef $(VIEWS)/view_engine_slow.lib $(VIEWS)/view_engine_slow.clock: $(VIEW_ENGINE)/$(ABSTRACT_FROM).odb flow/view_engine/abstract.tcl \
  $(ENGINE_PINS) scripts/lef_pins.py
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=SS ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_SS.log)
	$(call check_engine_pins,$(VIEWS)/view_engine.lef,$(VIEWS)/pins)
$(VIEWS)/view_engine_typical.lib: $(VIEWS)/view_engine_slow.lib
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=TT ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_TT.log)
$(VIEWS)/view_engine_fast.lib: $(VIEWS)/view_engine_typical.lib
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=FF ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_FF.log)

# the engine's outline and pins stay those of release 1.3, since the top's floorplan
# places them; a difference stops the abstract step
ENGINE_PINS := flow/view_engine/pins_1.3.txt
check_engine_pins = python3 scripts/lef_pins.py $(1) view_engine > $(2).txt \
  && diff <(grep -v '^\#' $(ENGINE_PINS)) $(2).txt > $(2).diff \
  && echo "abstract: the engine's outline and $$(grep -c '^pin' $(2).txt) pin shapes are release 1.3's" \
  || { head -20 $(2).diff; echo "abstract: the engine's LEF differs from release 1.3's outline and pins"; exit 1; }

check-engine-pins: $(VIEWS)/view_engine.lef
	$(call check_engine_pins,$<,$(VIEWS)/pins)

# the comparison is seen to fail on a LEF with one pin moved by a track
test-check-engine-pins: $(VIEWS)/view_engine.lef
	mkdir -p $(VIEWS)/tests
	sed -f tests/cases/engine_pins/pin_moved.sed $< > $(VIEWS)/tests/pin_moved.lef
	! ( $(call check_engine_pins,$(VIEWS)/tests/pin_moved.lef,$(VIEWS)/tests/pin_moved) ) > $(VIEWS)/tests/pin_moved.out 2>&1
	grep -F -f tests/cases/engine_pins/pin_moved.expected $(VIEWS)/tests/pin_moved.diff

# sign-off of the routed engine: every check, or only timing while working on a layout
SIGNOFF_CORES ?= 8

# a release run adds --release (its bars) and --record
SIGNOFF_FLAGS ?=

signoff-view_engine: $(FINAL)/view_engine.gds $(FINAL)/view_engine.v $(SYNTH_VIEW_ENGINE)/netlist.v $(VIEW_ENGINE)/floorplan.def $(SRAM_VIEWS)
	signoff run signoff/view_engine.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/view_engine

# the whole sign-off from the checkout: both levels to GDS and the sign-off command
# on each (the engine first, since the top's GDS step reads the engine's power),
# flat timing and the project's own checks, one after the other, since the top's
# sign-off and flat timing side by side ran out of memory. Every step runs; the
# target fails if any of them does.
signoff:
	status=0; \
	for target in signoff-view_engine signoff-dibr flat-timing checks; do \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

signoff-timing-view_engine: $(FINAL)/view_engine.def
	signoff run signoff/view_engine.toml -j $(SIGNOFF_CORES) --only slack,electrical --out $(BUILD)/signoff/timing-view_engine

# equivalence of the placed netlist, scan stitched, with the RTL

$(VIEW_ENGINE)/reference.v: $(SYNTH_VIEW_ENGINE)/inputs.sha
	@mkdir -p $(@D)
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
early-view_engine: $(VIEW_ENGINE)/placed.def $(SRAM_VIEWS)
	signoff run signoff/view_engine.toml --early $< --out $(BUILD)/signoff/early-view_engine

# the top is not placed in CI, so its early check reads the synthesized netlist
early-dibr: $(SYNTH_DIBR)/netlist.v $(SRAM_VIEWS)
	signoff run signoff/dibr.toml --early $< --out $(BUILD)/signoff/early-dibr

tool-check:
	$(tool_check)

# SRAM views for power: the specification gives each macro a fixed power, which
# the sign-off configuration adds, so the copies carry no power of their own
sram-views: $(SRAM_VIEWS)
$(KIT)/%.lib: $(LIB_DIR)/%.lib scripts/sram_power_view.py
	@mkdir -p $(@D)
	python3 scripts/sram_power_view.py $< $@

# the copy is refused for a view without power tables
test-sram-views:
	mkdir -p $(KIT)/tests
	! python3 scripts/sram_power_view.py tests/cases/sram_power_view/no_power.lib $(KIT)/tests/no_power.lib > $(KIT)/tests/no_power.out 2>&1
	grep -F -f tests/cases/sram_power_view/no_power.expected $(KIT)/tests/no_power.out

# what CI runs on every landing: the sign-off command's function groups at both
# levels, the engine's flow through global placement with its equivalence and
# floorplan checks, the early constraint checks of both levels, and the failing
# cases of the project's own checks
SIGNOFF_CI_GROUPS ?= lock,design,bench,coverage,mutants

ci: tool-check sram-views test-sram-views test-cell-account test-power-account test-gate-enables test-fill-miter test-fill-miter-bad test-gap-waits \
  signoff-ci-dibr signoff-ci-view_engine ci-flow early-view_engine early-dibr

signoff-ci-%: $(SRAM_VIEWS) FORCE
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_GROUPS) --out $(BUILD)/signoff/ci-$*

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

# the project's own checks of what the sign-off command does not measure
include scripts/checks.mk

# sign-off power by kind of cell and by unit
include scripts/power.mk

# views for the chip's integration
include flow/handoff.mk

# proofs that surviving mutants change no output
include tests/mutants/mutants.mk

# the fill unit's miter against release 1.3's delay line
include tests/fill/fill.mk

# the gap table's waits on a bench test
include tests/gap_waits/gap_waits.mk
