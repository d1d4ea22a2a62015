# top level layout

DIBR := $(BUILD)/dibr
$(DIBR)/%: PNR_THREADS = $(DIBR_THREADS)
DIBR_NETLIST ?= $(SYNTH_DIBR)/netlist.v
DIBR_SDC ?= constraints/dibr_func.sdc
ENGINE_LEF ?= $(VIEW_ENGINE)/views/view_engine.lef
ENGINE_LIB ?= $(VIEW_ENGINE)/views/view_engine_slow.lib
ENGINE_LIBS = $(ENGINE_LIB) $(subst _slow.lib,_fast.lib,$(ENGINE_LIB)) $(subst _slow.lib,_slow.clock,$(ENGINE_LIB))
DIBR_SETUP := flow/dibr/setup.tcl $(FLOW_LIB) $(sort $(DIBR_SDC) $(wildcard constraints/dibr_*.sdc)) $(ENGINE_LEF) $(ENGINE_LIBS)
DIBR_ENV = BLOCK_DIR=$(DIBR) NETLIST=$(DIBR_NETLIST) SDC=$(DIBR_SDC) ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB) \
  LAYOUT_HOOK=$(LAYOUT_HOOK)

.PHONY: floorplan-dibr place-dibr cts-dibr route-dibr eco-dibr final-dibr engine-sources slack-dibr setup-reading-dibr \
  signoff-dibr \
  flat-timing test-flat-timing image-dibr image-dibr-routed image-dibr-assembled clean-dibr

floorplan-dibr: $(DIBR)/floorplan.odb
place-dibr: $(DIBR)/placed.def

# the engine's abstract is built first, so that a clean build reaches the top
$(DIBR)/floorplan.sha: $(DIBR_NETLIST) $(ENGINE_LEF) $(ENGINE_LIBS) FORCE
	$(call stamp,$< $(DIBR_SETUP) flow/dibr/floorplan.tcl flow/dibr/pdn.tcl $(LAYOUT_HOOK),$(VTS) $(TOOL_VERSIONS))

$(DIBR)/floorplan.odb: $(DIBR)/floorplan.sha
	$(DIBR_ENV) $(call layout,flow/dibr/floorplan.tcl,$(@D)/floorplan.log)
	grep -h '^floorplan:' $(@D)/floorplan.log

$(DIBR)/floorplan.def: $(DIBR)/floorplan.odb

$(DIBR)/placed.sha: $(DIBR)/floorplan.odb FORCE
	$(call stamp,$< $(DIBR_SETUP) flow/dibr/place.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(DIBR)/placed.def: $(DIBR)/placed.sha
	$(DIBR_ENV) $(call layout,flow/dibr/place.tcl,$(@D)/place.log)
	grep -h '^place:' $(@D)/place.log

$(DIBR)/placed.v $(DIBR)/placed.settings: $(DIBR)/placed.def

cts-dibr: $(DIBR)/clocked.def

$(DIBR)/clocked.sha: $(DIBR)/placed.def FORCE
	$(call stamp,$< $(DIBR_SETUP) flow/dibr/clock.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(DIBR)/clocked.def: $(DIBR)/clocked.sha
	$(DIBR_ENV) $(call layout,flow/dibr/clock.tcl,$(@D)/clock.log)
	grep -h '^clock:' $(@D)/clock.log

# global route, its repairs and detailed route; the stage stops at global route
# while that overflows or setup misses by more than the ECO can take
route-dibr: $(DIBR)/routed.def

$(DIBR)/routed.sha: $(DIBR)/clocked.def FORCE
	$(call stamp,$< $(DIBR_SETUP) flow/dibr/route.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(DIBR)/routed.def: $(DIBR)/routed.sha
	$(DIBR_ENV) $(call layout,flow/dibr/route.tcl,$(@D)/route.log)
	grep -h '^route:' $(@D)/route.log

# a timing round on the routed layout from its own extraction; without a failing
# check it passes the routed database on unchanged
eco-dibr: $(DIBR)/eco.def

$(DIBR)/eco.sha: $(DIBR)/routed.def FORCE
	$(call stamp,$< $(DIBR_SETUP) flow/dibr/eco.tcl flow/dibr/hold_reading.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(DIBR)/eco.def: $(DIBR)/eco.sha
	$(DIBR_ENV) $(call layout,flow/dibr/eco.tcl,$(@D)/eco.log)
	grep -h '^eco:' $(@D)/eco.log

# the GDS takes the engine's own layout in place of its abstract; the engine's
# files enter the stamps alone, so that no call here rebuilds the engine.
# The flow's own drop analysis gives each engine the power of the engine's sign-off.
FINAL_FROM ?= eco
ENGINE_GDS ?= $(FINAL)/view_engine.gds
ENGINE_REPORT ?= $(BUILD)/signoff/view_engine/report.json
DIBR_FINAL := $(DIBR)/final
final-dibr: $(DIBR_FINAL)/dibr.gds

$(DIBR_FINAL)/dibr.sha: $(DIBR)/$(FINAL_FROM).def $(ENGINE_GDS) FORCE
	$(call stamp,$< $(ENGINE_GDS) $(DIBR_SETUP) flow/dibr/finish.tcl flow/dibr/stream.py flow/dibr/bumps.py,$(VTS) $(TOOL_VERSIONS))

$(DIBR_FINAL)/dibr.gds: $(DIBR_FINAL)/dibr.sha
	python3 flow/dibr/bumps.py $(DIBR)/$(FINAL_FROM).def $(DIBR) 0.63 > $(DIBR)/bumps.toml
	$(DIBR_ENV) FINAL_FROM=$(FINAL_FROM) ENGINE_GDS=$(ENGINE_GDS) ENGINE_REPORT=$(ENGINE_REPORT) \
	  $(call layout,flow/dibr/finish.tcl,$(DIBR)/finish.log)
	grep -h -e '^finish:' -e '^stream:' -e 'Worst IR drop' $(DIBR)/finish.log
	$(engine_sources)

$(DIBR_FINAL)/dibr.def $(DIBR_FINAL)/dibr.v: $(DIBR_FINAL)/dibr.gds

# feed points of the engine's own drop analysis, where the M7 straps cross its M6
# pins. The columns of engines stand about 130.2 um apart, not a multiple of the 5.4 um
# strap pitch, so each column meets the straps at its own offset and the script
# writes the set of one instance: that of u_view3, which gave the largest drop on VDD.
# engine-sources rewrites the file from the final DEF as it stands, without the
# stages before it.
ENGINE_SOURCES_FROM ?= u_view3
engine_sources = python3 flow/dibr/engine_sources.py $(DIBR_FINAL)/dibr.def $(ENGINE_LEF) $(DIBR)/engine_sources.toml \
  $(if $(ENGINE_SOURCES_FROM),--instance $(ENGINE_SOURCES_FROM))

engine-sources:
	$(engine_sources)

# setup as sign-off's timer reads each stage's layout, beside the layout tool's own
# reading of that stage: a placed stage on the flow's wire estimate with ideal clocks,
# the clocked one with its tree, the routed ones on the timer's extraction
SETUP_READINGS := placed:placement clocked:tree routed:extracted eco:extracted
setup-reading-dibr: $(DIBR)/eco.def
	mkdir -p $(DIBR)/setup_reading
	for reading in $(SETUP_READINGS); do \
	  IFS=: read stage wires <<< "$$reading"; \
	  $(DIBR_ENV) DEF=$(DIBR)/$$stage.def OUT=$(DIBR)/setup_reading/$$stage.tsv WIRES=$$wires \
	    openroad -no_splash -threads 4 -exit flow/dibr/setup_reading.tcl > $(DIBR)/setup_reading/$$stage.log 2>&1 \
	    || { tail -5 $(DIBR)/setup_reading/$$stage.log; exit 1; }; \
	done
	{ printf 'stage\tlayout_tool_ps\tsignoff_timer_ps\n'; \
	  for stage in placed clocked routed; do \
	    printf '%s\t%s\t%s\n' $$stage "$$(awk '{print $$4}' $(DIBR)/$${stage}_wns.txt)" \
	      "$$(sed -n 's/^setup_reading: worst \([-0-9.]*\) ps.*/\1/p' $(DIBR)/setup_reading/$$stage.log)"; \
	  done; \
	  printf 'eco\t%s\t%s\n' "$$(sed -n 's/^eco: setup slow wns \([-0-9.]*\) .*/\1/p' $(DIBR)/eco.log)" \
	    "$$(sed -n 's/^setup_reading: worst \([-0-9.]*\) ps.*/\1/p' $(DIBR)/setup_reading/eco.log)"; \
	} > $(DIBR)/setup_reading.tsv
	cat $(DIBR)/setup_reading.tsv
	! grep -P '\t\t|\t$$' $(DIBR)/setup_reading.tsv

# slack and limits alone between layouts; the whole sign-off once, on the final layout
SIGNOFF_JOBS ?= 4
slack-dibr: $(DIBR_FINAL)/dibr.gds $(SRAM_VIEWS)
	signoff run signoff/dibr.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff/dibr-slack

# the top, laid out around the engine's views, whose GDS holds the engine's layout
signoff-dibr: $(DIBR_FINAL)/dibr.gds $(DIBR_FINAL)/dibr.v $(DIBR)/floorplan.def $(VIEWS)/view_engine_fast.lib $(SRAM_VIEWS)
	signoff run signoff/dibr.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dibr

# flat timing of the top and the eight engines with both levels' extracted
# parasitics, one session for each mode and corner
FLAT := $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(DIBR_FINAL)/dibr.v
FLAT_ENGINE_NETLIST ?= $(FINAL)/view_engine.v
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/dibr/parasitics
FLAT_ENGINE_PARASITICS ?= $(BUILD)/signoff/view_engine/parasitics

flat_session = MODE=$(1) CORNER=$(2) OUT=$(3) TOP_NETLIST=$(FLAT_TOP_NETLIST) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
  TOP_SPEF=$(4)/$(5).spef ENGINE_SPEF=$(6)/$(5).spef sta -no_splash -exit scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# Each session takes 5 to 8 GB; FLAT_ONE_AT_A_TIME=1 runs them one after the other
# beside other jobs.
FLAT_ONE_AT_A_TIME ?=
flat-timing:
	mkdir -p $(FLAT)
	pids=; \
	status=0; \
	for session in func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF; do \
	  IFS=: read mode corner kit <<< "$$session"; \
	  if [ -n "$(FLAT_ONE_AT_A_TIME)" ]; then \
	    ( $(call flat_session,$${mode},$${corner},$(FLAT),$(FLAT_TOP_PARASITICS),$${kit},$(FLAT_ENGINE_PARASITICS)) ) || status=1; \
	  else \
	    ( $(call flat_session,$${mode},$${corner},$(FLAT),$(FLAT_TOP_PARASITICS),$${kit},$(FLAT_ENGINE_PARASITICS)) ) & pids="$$pids $$!"; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in func_slow func_fast shift_slow shift_fast; do \
	  cat $(FLAT)/$$session.summary || { tail -5 $(FLAT)/$$session.log; status=1; }; \
	done; \
	exit $$status

# the flat timing is seen to fail on an engine SPEF cut off in the middle of a net
test-flat-timing:
	mkdir -p $(FLAT)/tests
	head -c $$(( $$(stat -c %s $(FLAT_ENGINE_PARASITICS)/SS.spef) / 2 )) $(FLAT_ENGINE_PARASITICS)/SS.spef > $(FLAT)/tests/SS.spef
	! $(call flat_session,func,slow,$(FLAT)/tests,$(FLAT_TOP_PARASITICS),SS,$(FLAT)/tests)
	grep -F -f tests/cases/flat_timing/truncated_spef.expected $(FLAT)/tests/func_slow.summary

# the spine's cells are drawn only at about 0.2 um a pixel or finer
image-dibr: doc/images/dibr_placed.png
doc/images/dibr_placed.png: $(DIBR)/placed.def flow/lib/image.tcl
	mkdir -p $(@D)
	DEF=$< LEFS=$(ENGINE_LEF) WIDTH=2400 IMAGE=$(DIBR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/image.tcl > $(DIBR)/image.log 2>&1
	convert $(DIBR)/placed_full.png -colors 32 PNG8:$@

# the routed top with its wires and the engines as abstracts
image-dibr-routed: doc/images/dibr_routed.png
doc/images/dibr_routed.png: $(DIBR_FINAL)/dibr.def flow/dibr/image.tcl
	mkdir -p $(@D)
	DEF=$< LEFS=$(ENGINE_LEF) IMAGE=$(DIBR)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/dibr/image.tcl > $(DIBR)/image_routed.log 2>&1
	convert $(DIBR)/routed_full.png -colors 32 PNG8:$@

# the assembled top from its GDS, in which the engines' own layout shows
image-dibr-assembled: doc/images/dibr_assembled.png
doc/images/dibr_assembled.png: $(DIBR_FINAL)/dibr.gds flow/dibr/assembled_image.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd image=$(DIBR)/assembled_full.png -rd width=1000 \
	  -r flow/dibr/assembled_image.py > $(DIBR)/image_assembled.log 2>&1 || { tail -5 $(DIBR)/image_assembled.log; exit 1; }
	convert $(DIBR)/assembled_full.png -colors 32 PNG8:$@

clean-dibr:
	rm -rf $(DIBR) $(SYNTH_DIBR)
