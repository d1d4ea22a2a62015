# top level layout, through global placement

DIBR := $(BUILD)/dibr
DIBR_NETLIST ?= $(SYNTH_DIBR)/netlist.v
DIBR_SDC ?= constraints/dibr_func.sdc
ENGINE_LEF ?= $(VIEW_ENGINE)/views/view_engine.lef
ENGINE_LIB ?= $(VIEW_ENGINE)/views/view_engine_slow.lib
DIBR_SETUP := flow/dibr/setup.tcl $(FLOW_LIB) $(sort $(DIBR_SDC) $(wildcard constraints/dibr_*.sdc)) $(ENGINE_LEF) $(ENGINE_LIB)
DIBR_ENV = BLOCK_DIR=$(DIBR) NETLIST=$(DIBR_NETLIST) SDC=$(DIBR_SDC) ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB)

.PHONY: floorplan-dibr place-dibr image-dibr clean-dibr

floorplan-dibr: $(DIBR)/floorplan.odb
place-dibr: $(DIBR)/placed.def

$(DIBR)/floorplan.sha: $(DIBR_NETLIST) FORCE
	$(call stamp,$< $(DIBR_SETUP) flow/dibr/floorplan.tcl flow/dibr/pdn.tcl,$(VTS) $(TOOL_VERSIONS))

$(DIBR)/floorplan.odb: $(DIBR)/floorplan.sha
	$(DIBR_ENV) $(call layout,flow/dibr/floorplan.tcl,$(@D)/floorplan.log)
	grep -h '^floorplan:' $(@D)/floorplan.log

$(DIBR)/placed.sha: $(DIBR)/floorplan.odb FORCE
	$(call stamp,$< $(DIBR_SETUP) flow/dibr/place.tcl,$(VTS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(DIBR)/placed.def: $(DIBR)/placed.sha
	$(DIBR_ENV) $(call layout,flow/dibr/place.tcl,$(@D)/place.log)
	grep -h '^place:' $(@D)/place.log

$(DIBR)/placed.v $(DIBR)/placed.settings: $(DIBR)/placed.def

# the spine's cells are drawn only at about 0.2 um a pixel or finer
image-dibr: doc/images/dibr_placed.png
doc/images/dibr_placed.png: $(DIBR)/placed.def flow/lib/image.tcl
	mkdir -p $(@D)
	DEF=$< LEFS=$(ENGINE_LEF) WIDTH=2400 IMAGE=$(DIBR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/image.tcl > $(DIBR)/image.log 2>&1
	convert $(DIBR)/placed_full.png -colors 32 PNG8:$@

clean-dibr:
	rm -rf $(DIBR) $(SYNTH_DIBR)
