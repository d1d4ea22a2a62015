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

.PHONY: all signoff base eco-diffs synth-view_engine synth-view_engine_eco synth-dibr floorplan-view_engine place-view_engine \
  equivalence-view_engine check-floorplan-view_engine image-view_engine early-view_engine early-dibr abstract-view_engine \
  cts-view_engine global-route-view_engine route-view_engine eco-view_engine final-view_engine \
  image-view_engine-routed signoff-view_engine signoff-view_engine_eco signoff-timing-view_engine \
  eco-patch-view_engine patch-view_engine patch-view_engine-metal final-view_engine_eco image-view_engine-eco abstract-view_engine_eco eco-equivalence test-eco-patch \
  ci ci-flow tool-check test-check-floorplan test-flow-checks clean-view_engine FORCE

all: ci-flow

# synthesis

SYNTH_VIEW_ENGINE := $(BUILD)/synth/view_engine
SYNTH_DIBR := $(BUILD)/synth/dibr

synth-view_engine: $(SYNTH_VIEW_ENGINE)/netlist.v
synth-dibr: $(SYNTH_DIBR)/netlist.v

# The base layout carries release 1.1's RTL: the checkout's rtl/ with the change
# under eco/ taken back out, held to the files' recorded hashes. Its testbench,
# model and design descriptions are taken back the same way, for the base's own
# sign-off.
BASE := $(BUILD)/base
BASE_RTL := $(BASE)/rtl
base: $(BASE)/tree.pass
$(BASE)/tree.sha: FORCE
	$(call stamp,$(RTL) $(wildcard model/*.sv tb/*.sv) eco/rtl.diff eco/bench.diff eco/base.sha256 designs/view_engine.json design.json,)

$(BASE)/tree.pass: $(BASE)/tree.sha
	rm -rf $(BASE)/rtl $(BASE)/model $(BASE)/tb $(BASE)/designs $(BASE)/design.json $(BASE)/config
	mkdir -p $(BASE)/config
	cp -r rtl model tb designs design.json $(BASE)/
	for diff in eco/rtl.diff eco/bench.diff; do \
	  ! grep -q '^@@' $$diff || patch -R -s -p1 -d $(BASE) < $$diff || exit 1; \
	done
	cd $(BASE) && sha256sum --quiet -c $(CURDIR)/eco/base.sha256
	python3 scripts/base_design.py $(BASE)/designs/view_engine.json $(BASE) > $(BASE)/config/view_engine.json
	python3 scripts/base_design.py $(BASE)/design.json $(BASE) > $(BASE)/config/dibr.json
	touch $@

# eco/ is written from the repository's history; the base is release 1.1
ECO_BASE_COMMIT := 0971fee
eco-diffs:
	{ echo "# RTL difference from release 1.1 ($(ECO_BASE_COMMIT)), written by make eco-diffs"; \
	  git diff $(ECO_BASE_COMMIT) -- rtl; } > eco/rtl.diff
	{ echo "# model, testbench and design description difference from release 1.1 ($(ECO_BASE_COMMIT)), written by make eco-diffs"; \
	  git diff $(ECO_BASE_COMMIT) -- model tb design.json designs; } > eco/bench.diff
	rm -rf $(BUILD)/eco_base && mkdir -p $(BUILD)/eco_base
	git archive $(ECO_BASE_COMMIT) rtl model tb design.json designs | tar -x -C $(BUILD)/eco_base
	cd $(BUILD)/eco_base && sha256sum rtl/*.sv model/*.sv tb/*.sv design.json designs/*.json > $(CURDIR)/eco/base.sha256

$(SYNTH_VIEW_ENGINE)/inputs.sha: $(BASE)/tree.pass FORCE
	$(call stamp,$(RTL) eco/rtl.diff constraints/view_engine_func.sdc tools/synthesis.tcl tools/tools.mk,$(VTS) $(SYNTH_THREADS) $(TOOL_VERSIONS))

$(SYNTH_VIEW_ENGINE)/netlist.v: $(SYNTH_VIEW_ENGINE)/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,view_engine,constraints/view_engine_func.sdc,$(@D),-rtl_dir $(BASE_RTL) -package $(BASE_RTL)/dibr_pkg.sv)

# the changed engine, synthesized by the same script from the checkout's RTL
SYNTH_VIEW_ENGINE_ECO := $(BUILD)/synth/view_engine_eco
synth-view_engine_eco: $(SYNTH_VIEW_ENGINE_ECO)/netlist.v

$(SYNTH_VIEW_ENGINE_ECO)/inputs.sha: FORCE
	$(call stamp,$(RTL) constraints/view_engine_func.sdc tools/synthesis.tcl tools/tools.mk,$(VTS) $(SYNTH_THREADS) $(TOOL_VERSIONS))

$(SYNTH_VIEW_ENGINE_ECO)/netlist.v: $(SYNTH_VIEW_ENGINE_ECO)/inputs.sha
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
$(VIEWS)/view_engine.lef $(VIEWS)/view_engine_slow.lib $(VIEWS)/view_engine_slow.clock: $(VIEW_ENGINE)/$(ABSTRACT_FROM).odb flow/view_engine/abstract.tcl
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=SS ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_SS.log)
$(VIEWS)/view_engine_typical.lib: $(VIEWS)/view_engine_slow.lib
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=TT ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_TT.log)
$(VIEWS)/view_engine_fast.lib: $(VIEWS)/view_engine_typical.lib
	BLOCK_DIR=$(VIEW_ENGINE) CORNER=FF ABSTRACT_FROM=$(ABSTRACT_FROM) $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE)/abstract_FF.log)

# the changed engine: the base's routed layout with its spare cells reconnected by
# the patch under eco/, which scripts/eco_patch.py derives from the base's routed
# netlist and the changed RTL's synthesis. The patch derived again in the build must
# equal the committed one; the layout stages after it are the base's own scripts.
VIEW_ENGINE_ECO := $(BUILD)/view_engine_eco
FINAL_ECO := $(VIEW_ENGINE_ECO)/final
VIEWS_ECO := $(VIEW_ENGINE_ECO)/views
ECO_PATCH := eco/view_engine_patch.txt
ECO_NAMES := $(VIEW_ENGINE_ECO)/spare_registers.txt
$(VIEW_ENGINE_ECO)/%: PNR_THREADS = $(VIEW_ENGINE_THREADS)

eco-patch-view_engine: $(VIEW_ENGINE_ECO)/patch.check
patch-view_engine: $(VIEW_ENGINE_ECO)/eco.odb
final-view_engine_eco: $(FINAL_ECO)/view_engine.gds
abstract-view_engine_eco: $(VIEWS_ECO)/view_engine_fast.lib

$(VIEW_ENGINE_ECO)/patch.sha: $(FINAL)/view_engine.v $(SYNTH_VIEW_ENGINE_ECO)/netlist.v FORCE
	$(call stamp,$(FINAL)/view_engine.v $(FINAL)/view_engine.def $(SYNTH_VIEW_ENGINE_ECO)/netlist.v $(ECO_PATCH) scripts/eco_patch.py,)

# The spares alone could not carry the patch within timing (runs/release_1.2_eco.rst),
# so the logic goes in as new cells at its loads, every base cell in place, and the
# new registers on spare flops. ECO_MODE=spares derives the metal-only patch.
ECO_MODE ?= new-cells
eco_derive = python3 scripts/eco_patch.py derive --base $(FINAL)/view_engine.v --base-def $(FINAL)/view_engine.def \
  --new $(SYNTH_VIEW_ENGINE_ECO)/netlist.v --liberty $(SLOW_LIBERTY) --mapper '$(map_spares)' \
  $(if $(filter new-cells,$(ECO_MODE)),--new-cells) --work $(1)/derive --names $(1)/spare_registers.txt --patch $(1)/patch.txt \
  > $(1)/derive.log || { tail -5 $(1)/derive.log; exit 1; }

$(VIEW_ENGINE_ECO)/patch.check: $(VIEW_ENGINE_ECO)/patch.sha
	$(call eco_derive,$(VIEW_ENGINE_ECO))
	tail -2 $(VIEW_ENGINE_ECO)/derive.log
	diff -u -I '^# written by' $(ECO_PATCH) $(VIEW_ENGINE_ECO)/patch.txt > $(VIEW_ENGINE_ECO)/patch.diff \
	  || { head -40 $(VIEW_ENGINE_ECO)/patch.diff; echo "eco: the committed patch differs from the build's"; exit 1; }
	touch $@

# the metal-only attempt, spares alone, derived and laid out beside the release's
# patch, for its timing
ECO_METAL := $(BUILD)/view_engine_eco_metal
patch-view_engine-metal: $(ECO_METAL)/derive.done
	BLOCK_DIR=$(ECO_METAL) BASE_DIR=$(VIEW_ENGINE) PATCH=$(ECO_METAL)/patch.txt PNR_THREADS=$(VIEW_ENGINE_THREADS) \
	  $(call layout,flow/view_engine/patch.tcl,$(ECO_METAL)/patch.log)
	grep -h '^patch' $(ECO_METAL)/patch.log

$(ECO_METAL)/derive.done: ECO_MODE = spares
$(ECO_METAL)/derive.done: $(FINAL)/view_engine.v $(SYNTH_VIEW_ENGINE_ECO)/netlist.v
	mkdir -p $(ECO_METAL)
	$(call eco_derive,$(ECO_METAL))
	tail -2 $(ECO_METAL)/derive.log
	touch $@

# the patched netlist against the changed RTL's netlist, and that netlist against its RTL
eco-equivalence: $(VIEW_ENGINE_ECO)/patch.check
	python3 scripts/eco_patch.py apply --base $(FINAL)/view_engine.v --patch $(ECO_PATCH) \
	  --liberty $(SLOW_LIBERTY) --names $(ECO_NAMES) --out $(VIEW_ENGINE_ECO)/patched.v
	mkdir -p $(VIEW_ENGINE_ECO)/no_stages
	$(call netlist_reference,$(SYNTH_VIEW_ENGINE_ECO)/netlist.v,$(VIEW_ENGINE_ECO)/changed_netlist.v)
	$(call equivalence,$(VIEW_ENGINE_ECO)/equivalence_netlist,view_engine,$(VIEW_ENGINE_ECO)/changed_netlist.v,$(VIEW_ENGINE_ECO)/no_stages,$(VIEW_ENGINE_ECO)/patched.v)
	$(call reference,view_engine,$(VIEW_ENGINE_ECO)/reference.v)
	$(call equivalence,$(VIEW_ENGINE_ECO)/equivalence_rtl,view_engine,$(VIEW_ENGINE_ECO)/reference.v,$(SYNTH_VIEW_ENGINE_ECO)/stages,$(SYNTH_VIEW_ENGINE_ECO)/netlist.v)

# the patch is proved on a small case, and is seen to fail with a connection dropped
# and with a spare type used up
ECO_CASE := tests/cases/eco_patch
ECO_TESTS := $(BUILD)/eco_tests
# $(call eco_case,BASE,NAME)
eco_case = python3 scripts/eco_patch.py derive --base $(1) --base-def $(ECO_CASE)/base.def --new $(ECO_CASE)/new.v \
  --liberty $(SLOW_LIBERTY) --work $(ECO_TESTS)/$(2) --names $(ECO_TESTS)/$(2)/names.txt --patch $(ECO_TESTS)/$(2)/patch.txt
eco_case_check = python3 scripts/eco_patch.py check --base $(ECO_CASE)/base.v --new $(ECO_CASE)/new.v --patch $(1) \
  --liberty $(SLOW_LIBERTY) --names $(ECO_TESTS)/good/names.txt --work $(ECO_TESTS)/check

test-eco-patch:
	rm -rf $(ECO_TESTS) && mkdir -p $(ECO_TESTS)
	$(call eco_case,$(ECO_CASE)/base.v,good) > $(ECO_TESTS)/good.out
	$(call eco_case_check,$(ECO_TESTS)/good/patch.txt)
	sed -f $(ECO_CASE)/dropped_connection.sed $(ECO_TESTS)/good/patch.txt > $(ECO_TESTS)/dropped_connection.txt
	! $(call eco_case_check,$(ECO_TESTS)/dropped_connection.txt) > $(ECO_TESTS)/dropped_connection.out 2>&1
	$(call expect_output,$(ECO_CASE)/dropped_connection.expected,$(ECO_TESTS)/dropped_connection.out)
	sed -f $(ECO_CASE)/no_spare_xor.sed $(ECO_CASE)/base.v > $(ECO_TESTS)/no_spare_xor.v
	! $(call eco_case,$(ECO_TESTS)/no_spare_xor.v,no_spare_xor) > $(ECO_TESTS)/no_spare_xor.out 2>&1
	$(call expect_output,$(ECO_CASE)/no_spare_xor.expected,$(ECO_TESTS)/no_spare_xor.out)

$(VIEW_ENGINE_ECO)/eco.sha: $(VIEW_ENGINE)/final.odb $(VIEW_ENGINE_ECO)/patch.check FORCE
	$(call stamp,$(VIEW_ENGINE)/final.odb $(ECO_PATCH) $(VIEW_ENGINE_SETUP) flow/view_engine/patch.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(VIEW_ENGINE_ECO)/eco.odb: $(VIEW_ENGINE_ECO)/eco.sha
	BLOCK_DIR=$(@D) BASE_DIR=$(VIEW_ENGINE) PATCH=$(ECO_PATCH) $(call layout,flow/view_engine/patch.tcl,$(@D)/patch.log)
	grep -h '^patch' $(@D)/patch.log

$(VIEW_ENGINE_ECO)/final.sha: $(VIEW_ENGINE_ECO)/eco.odb FORCE
	$(call stamp,$< $(VIEW_ENGINE_SETUP) flow/view_engine/finish.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

# the patch moves no flop's scan pins, so the chains are the base's
$(VIEW_ENGINE_ECO)/final.odb $(FINAL_ECO)/view_engine.def $(FINAL_ECO)/view_engine.v &: $(VIEW_ENGINE_ECO)/final.sha
	BLOCK_DIR=$(VIEW_ENGINE_ECO) $(call layout,flow/view_engine/finish.tcl,$(VIEW_ENGINE_ECO)/finish.log)
	grep -h '^final' $(VIEW_ENGINE_ECO)/finish.log
	cp $(VIEW_ENGINE)/scan_chains.tsv $(VIEW_ENGINE_ECO)/scan_chains.tsv

$(FINAL_ECO)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(@D)

$(FINAL_ECO)/gds.sha: $(FINAL_ECO)/view_engine.def $(FINAL_ECO)/klayout.lyt FORCE
	$(call stamp,$(FINAL_ECO)/view_engine.def $(FINAL_ECO)/klayout.lyt,$(CELL_GDS))

$(FINAL_ECO)/view_engine.gds: $(FINAL_ECO)/gds.sha
	$(call engine_gds,$(FINAL_ECO))

# the changed engine with the patch's new cells (red), the spare flops that it uses
# (green), the other spares (blue) and the nets that it routes again (yellow)
image-view_engine-eco: doc/images/view_engine_eco.png
doc/images/view_engine_eco.png: $(FINAL_ECO)/view_engine.def $(ECO_PATCH) flow/view_engine/eco_image.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/view_engine/eco_image.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(CELL_LEFS)' -rd def_file=$< -rd patch=$(ECO_PATCH) -rd out=$(VIEW_ENGINE_ECO)/eco_full.png -rd width=900 \
	  > $(VIEW_ENGINE_ECO)/image.log 2>&1 || { tail -5 $(VIEW_ENGINE_ECO)/image.log; exit 1; }
	grep '^eco image' $(VIEW_ENGINE_ECO)/image.log
	convert $(VIEW_ENGINE_ECO)/eco_full.png -colors 32 PNG8:$@

# the base's LEF is built first, for the comparison
$(VIEWS_ECO)/view_engine.lef $(VIEWS_ECO)/view_engine_slow.lib $(VIEWS_ECO)/view_engine_slow.clock: $(VIEW_ENGINE_ECO)/final.odb flow/view_engine/abstract.tcl \
  $(VIEWS)/view_engine.lef
	BLOCK_DIR=$(VIEW_ENGINE_ECO) CORNER=SS ABSTRACT_FROM=final $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE_ECO)/abstract_SS.log)
	cmp $(VIEWS)/view_engine.lef $(VIEWS_ECO)/view_engine.lef && echo "abstract: the changed engine's LEF is the base's"
$(VIEWS_ECO)/view_engine_typical.lib: $(VIEWS_ECO)/view_engine_slow.lib
	BLOCK_DIR=$(VIEW_ENGINE_ECO) CORNER=TT ABSTRACT_FROM=final $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE_ECO)/abstract_TT.log)
$(VIEWS_ECO)/view_engine_fast.lib: $(VIEWS_ECO)/view_engine_typical.lib
	BLOCK_DIR=$(VIEW_ENGINE_ECO) CORNER=FF ABSTRACT_FROM=final $(call layout,flow/view_engine/abstract.tcl,$(VIEW_ENGINE_ECO)/abstract_FF.log)

# sign-off of the routed engine: every check, or only timing while working on a layout
SIGNOFF_CORES ?= 8

# a release run adds --release (its bars) and --record
SIGNOFF_FLAGS ?=

signoff-view_engine: $(FINAL)/view_engine.gds $(FINAL)/view_engine.v $(BASE)/tree.pass $(SRAM_VIEWS)
	signoff run signoff/view_engine.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/view_engine

signoff-view_engine_eco: $(FINAL_ECO)/view_engine.gds $(FINAL_ECO)/view_engine.v $(SYNTH_VIEW_ENGINE_ECO)/netlist.v $(FINAL)/view_engine.def $(SRAM_VIEWS)
	signoff run signoff/view_engine_eco.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/view_engine_eco

# the whole sign-off from the checkout: both levels to GDS and the sign-off command
# on each (the engine first, since the top's GDS step reads the engine's power),
# flat timing and the project's own checks, one after the other, since the top's
# sign-off and flat timing side by side ran out of memory. Every step runs; the
# target fails if any of them does.
signoff:
	status=0; \
	for target in signoff-view_engine_eco signoff-dibr_eco flat-timing checks; do \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

signoff-timing-view_engine: $(FINAL)/view_engine.def
	signoff run signoff/view_engine.toml -j $(SIGNOFF_CORES) --only slack,electrical --out $(BUILD)/signoff/timing-view_engine

# equivalence of the placed netlist, scan stitched, with the RTL

$(VIEW_ENGINE)/reference.v: $(SYNTH_VIEW_ENGINE)/inputs.sha
	@mkdir -p $(@D)
	$(call reference,view_engine,$@,,$(BASE_RTL))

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
early-view_engine: $(VIEW_ENGINE)/placed.def $(BASE)/tree.pass $(SRAM_VIEWS)
	signoff run signoff/view_engine.toml --early $< --out $(BUILD)/signoff/early-view_engine

# the top is not placed in CI, so its early check reads the synthesized netlist
early-dibr: $(SYNTH_DIBR)/netlist.v $(BASE)/tree.pass $(SRAM_VIEWS)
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
# levels on the changed design, the base engine's flow through global placement
# with its equivalence and floorplan checks, the early constraint checks of both
# levels, and the cell account's failing cases
SIGNOFF_CI_GROUPS ?= lock,design,bench,coverage,mutants

ci: tool-check sram-views test-sram-views test-eco-patch test-cell-account signoff-ci-dibr_eco signoff-ci-view_engine_eco ci-flow early-view_engine early-dibr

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

# what the top's flow takes from here: the changed engine's views (its LEF is the
# base's, which the abstract step checks)
ENGINE_LEF := $(VIEWS_ECO)/view_engine.lef
ENGINE_LIB := $(VIEWS_ECO)/view_engine_slow.lib
DIBR_NETLIST := $(SYNTH_DIBR)/netlist.v

clean-view_engine:
	rm -rf $(VIEW_ENGINE) $(SYNTH_VIEW_ENGINE)

# the top level's own flow
-include flow/dibr/dibr.mk

# the project's own checks of what the sign-off command does not measure
include scripts/checks.mk

# views for the chip's integration
include flow/handoff.mk

# proofs that surviving mutants change no output
include tests/mutants/mutants.mk
