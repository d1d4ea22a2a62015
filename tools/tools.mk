# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile calls these by function; nothing outside tools/ names a tool.

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIVALENCE_THREADS ?= 8

# each tool answers, with the version that the stage stamps record
tool_check = gatesyn --version && laypnr --version && eqcheck --version && poppy --version

# versions, for the stage stamps
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

# slow-corner Liberty of the thresholds in use, SRAM macros last (their file sets ns)
SLOW_LIBERTY = $(foreach vt,$(VTS),\
  $(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# $(call synthesize,TOP,SDC,OUT,EXTRA): netlist, stages and reports in OUT
synthesize = gatesyn tools/synthesis.tcl -top $(1) -sdc $(2) -out $(3) \
  -threads $(SYNTH_THREADS) -vt '$(VTS)' $(4) > $(3)/synthesis.log 2>&1 \
  && grep -h 'FLOW-040' $(3)/synthesis.log \
  || { tail -20 $(3)/synthesis.log; exit 1; }

# $(call reference,TOP,FILE,EXTRA[,RTL FOLDER]): the RTL as the reference for equivalence, without scan_out
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
  --findings $(2).findings -o $(2) $(3) -y $(or $(4),rtl) $(or $(4),rtl)/dibr_pkg.sv $(or $(4),rtl)/$(1).sv > $(2).log 2>&1 \
  || { cat $(2).log; exit 1; }

# settings of the layout tool's own, which the floorplan stage of each level sources
LAYOUT_HOOK := tools/layout.tcl

# $(call layout,SCRIPT,LOG): one stage of the layout flow, run from the repository root
layout = laypnr -threads $(PNR_THREADS) -exit -no_splash -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -E 'Error|ERROR|error' $(2) | tail -20; exit 1; }

# $(call equivalence,WORK,TOP,REFERENCE,STAGES,NETLIST)
equivalence = sh tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(EQUIVALENCE_THREADS) $(SLOW_LIBERTY)

# $(call simulate,FILELIST,TOP,SEED): compile and run a testbench
SIM_THREADS ?= 2
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)
