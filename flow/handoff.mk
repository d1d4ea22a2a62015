# views for the chip's integration, built from the final databases of both levels,
# their sign-off runs and the flat timing: the engine, and the top laid out around it

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
$(HANDOFF)/%: PNR_THREADS = $(HANDOFF_THREADS)

CORNERS := SS TT FF
view_of = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
HANDOFF_VIEWS := $(VIEWS)
ENGINE_VIEW_LIBS := $(foreach view,slow typical fast,$(HANDOFF_VIEWS)/view_engine_$(view).lib)
TOP_DB := $(DIBR_FINAL)/dibr.odb
TOP_NETLIST := $(DIBR_FINAL)/dibr.v
ENGINE_NETLIST := $(FINAL)/view_engine.v
TOP_SPEFS := $(foreach corner,$(CORNERS),$(FLAT_TOP_PARASITICS)/$(corner).spef)
ENGINE_SPEFS := $(foreach corner,$(CORNERS),$(FLAT_ENGINE_PARASITICS)/$(corner).spef)

HANDOFF_FILES := $(HANDOFF)/dibr.gds $(HANDOFF)/dibr.lef \
  $(foreach view,slow typical fast,$(HANDOFF)/dibr_$(view).lib) \
  $(foreach view,slow typical fast,$(HANDOFF)/view_engine/view_engine_$(view).lib) $(HANDOFF)/view_engine/view_engine.lef \
  $(foreach level,dibr view_engine,$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level)_supply.v) \
  $(foreach level,dibr view_engine,$(foreach corner,$(CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef)) \
  $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(HANDOFF)/sdc/dibr_$(mode)_$(corner).check)) \
  $(HANDOFF)/scan/view_engine_chains.tsv $(HANDOFF)/scan/dibr_chains.tsv \
  $(HANDOFF)/ports.tsv $(HANDOFF)/timing/summary.txt

.PHONY: handoff check-port-table port-table-doc test-handoff

handoff: $(HANDOFF_FILES)
	@cat $(HANDOFF)/sdc/*.check
	@sed -n '3,9p' $(HANDOFF)/timing/summary.txt
	@cd $(HANDOFF) && find . -path ./work -prune -o -name manifest.tsv -prune -o -type f -printf '%s\t%p\n' | sort -k 2 > manifest.tsv
	@echo "handoff: $$(( $$(wc -l < $(HANDOFF)/manifest.tsv) )) files in $(HANDOFF), listed in manifest.tsv"

# the final databases' own files; the top's database and netlist come with its GDS
$(TOP_DB) $(TOP_NETLIST): $(DIBR_FINAL)/dibr.gds

# the sign-off runs extract the parasitics that were signed off
$(ENGINE_SPEFS) &: $(FINAL)/view_engine.gds $(ENGINE_NETLIST)
	$(MAKE) signoff-view_engine

$(TOP_SPEFS) &: $(DIBR_FINAL)/dibr.gds
	$(MAKE) signoff-dibr

# The flat timing target fails on any fault it finds. Its reports are handed over
# either way, with their verdicts; a session that could not run fails the summary.
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).summary $(FLAT)/$(session).shares.tsv $(FLAT)/$(session).txt)
$(FLAT_REPORTS) &: $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(TOP_SPEFS) $(ENGINE_SPEFS) scripts/flat_timing.tcl $(wildcard constraints/dibr_*.sdc)
	$(MAKE) flat-timing || echo "handoff: flat timing found faults, see its summaries"

# layout, abstracts and netlists

$(HANDOFF)/dibr.gds: $(DIBR_FINAL)/dibr.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/view_engine/view_engine.lef: $(HANDOFF_VIEWS)/view_engine.lef
	@mkdir -p $(@D)
	cp $< $@

# each timing view with the mean clock arrival at the engine's registers that its session stated
$(HANDOFF)/view_engine/view_engine_%.lib: $(HANDOFF_VIEWS)/view_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@
	cp $(HANDOFF_VIEWS)/view_engine_$*.clock $(@D)/

$(HANDOFF)/netlist/dibr.v: $(TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/netlist/view_engine.v: $(ENGINE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dibr.lef $(HANDOFF)/netlist/dibr_supply.v &: $(TOP_DB) $(ENGINE_LEF) flow/handoff/supply_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	LEVEL=dibr DB=$(TOP_DB) ENGINE_LEF=$(ENGINE_LEF) OUT_DIR=$(HANDOFF_WORK) \
	  $(call layout,flow/handoff/supply_netlist.tcl,$(HANDOFF_WORK)/supply_dibr.log)
	mkdir -p $(HANDOFF)/netlist
	mv $(HANDOFF_WORK)/dibr.lef $(HANDOFF)/dibr.lef
	mv $(HANDOFF_WORK)/dibr_supply.v $(HANDOFF)/netlist/dibr_supply.v

$(HANDOFF)/netlist/view_engine_supply.v: $(VIEW_ENGINE)/final.odb flow/handoff/supply_netlist.tcl
	@mkdir -p $(HANDOFF_WORK) $(@D)
	LEVEL=view_engine DB=$< OUT_DIR=$(HANDOFF_WORK) \
	  $(call layout,flow/handoff/supply_netlist.tcl,$(HANDOFF_WORK)/supply_view_engine.log)
	mv $(HANDOFF_WORK)/view_engine_supply.v $@

# scan chains as stitched after the first global placement, which the later stages keep
$(HANDOFF)/scan/view_engine_chains.tsv: $(VIEW_ENGINE)/final.odb
	@mkdir -p $(@D)
	cp $(VIEW_ENGINE)/scan_chains.tsv $@

$(HANDOFF)/scan/dibr_chains.tsv: $(TOP_DB)
	@mkdir -p $(@D)
	cp $(DIBR)/scan_chains.tsv $@

# the top's timing views, one session a corner, each with the engines' view of its corner
define top_view
$(HANDOFF)/dibr_$(call view_of,$(1)).lib: $(TOP_DB) $(ENGINE_LEF) $(HANDOFF_VIEWS)/view_engine_$(call view_of,$(1)).lib \
  $(FLAT_TOP_PARASITICS)/$(1).spef flow/handoff/top_views.tcl flow/dibr/setup.tcl $(FLOW_LIB) $(DIBR_SDC) constraints/dibr_resets.sdc
	@mkdir -p $(HANDOFF_WORK)
	CORNER=$(1) TOP_DB=$(TOP_DB) TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef OUT_DIR=$(HANDOFF_WORK) $(DIBR_ENV) \
	  ENGINE_LIB=$(HANDOFF_VIEWS)/view_engine_slow.lib \
	  $$(call layout,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/top_view_$(1).log)
	mv $(HANDOFF_WORK)/dibr_$(call view_of,$(1)).lib $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call top_view,$(corner))))

# parasitics as signed off; the kit has one extraction deck, so the three corners' files agree
define spef_copy
$(HANDOFF)/spef/dibr_$(1).spef: $(FLAT_TOP_PARASITICS)/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/spef/view_engine_$(1).spef: $(FLAT_ENGINE_PARASITICS)/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call spef_copy,$(corner))))

# constraints for the chip: each mode at each corner, with the budgets' clock references
# resolved to numbers, then read back on the routed top
# $(call timing_env,CORNER,WORK): the session's copies of the libraries go to WORK
timing_env = LEVEL=dibr CORNER=$(1) NETLIST=$(TOP_NETLIST) ENGINE_LIB=$(HANDOFF_VIEWS)/view_engine_$(call view_of,$(1)).lib \
  SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef WORK=$(2)

define top_sdc
$(HANDOFF)/sdc/dibr_$(1)_$(2).sdc: $(TOP_NETLIST) $(HANDOFF_VIEWS)/view_engine_$(call view_of,$(2)).lib $(FLAT_TOP_PARASITICS)/$(2).spef \
  constraints/dibr_$(1).sdc constraints/dibr_resets.sdc flow/handoff/timing.tcl flow/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	$(call timing_env,$(2),$(HANDOFF_WORK)/sdc_$(1)_$(2)) MODE=$(1) OUT=$$@ sta -no_splash -exit flow/handoff/write_sdc.tcl > $$@.log 2>&1 \
	  || { tail -5 $$@.log; exit 1; }
	grep '^handoff:' $$@.log | head -1

$(HANDOFF)/sdc/dibr_$(1)_$(2).check: $(HANDOFF)/sdc/dibr_$(1)_$(2).sdc flow/handoff/check_sdc.tcl
	$(call timing_env,$(2),$(HANDOFF_WORK)/check_$(1)_$(2)) SDC=$$< sta -no_splash -exit flow/handoff/check_sdc.tcl > $$@.log 2>&1 \
	  || { tail -8 $$@.log; exit 1; }
	grep '^handoff:' $$@.log > $$@
endef
$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call top_sdc,$(mode),$(corner)))))

# port table: places from the LEFs, budgets as the timer writes them from the
# constraints, before the tree, so that they count from the mean clock arrival
define budget_sdc
$(HANDOFF_WORK)/budget_$(1)_$(2).sdc: $(3) $(if $(filter dibr,$(1)),$(HANDOFF_VIEWS)/view_engine_slow.lib) $(wildcard constraints/$(1)_*.sdc) \
  flow/handoff/timing.tcl flow/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) CORNER=SS NETLIST=$(3) ENGINE_LIB=$(HANDOFF_VIEWS)/view_engine_slow.lib WORK=$(HANDOFF_WORK)/budget_$(1)_$(2) OUT=$$@ \
	  sta -no_splash -exit flow/handoff/write_sdc.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef
$(foreach mode,func shift,$(eval $(call budget_sdc,view_engine,$(mode),$(ENGINE_NETLIST))))
$(foreach mode,func shift,$(eval $(call budget_sdc,dibr,$(mode),$(TOP_NETLIST))))

BUDGET_SDCS := $(foreach level,view_engine dibr,$(foreach mode,func shift,$(HANDOFF_WORK)/budget_$(level)_$(mode).sdc))

# $(call port_table,ENGINE LEF,TOP LEF,SDC FOLDER,OUT,EXTRA)
port_table = python3 scripts/port_table.py --lef view_engine=$(1) --lef dibr=$(2) \
  $(foreach level,view_engine dibr,$(foreach mode,func shift,--sdc $(level):$(mode)=$(3)/budget_$(level)_$(mode).sdc)) \
  --tsv $(4).tsv --groups $(4).inc \
  --sources "the engine's and the top's LEF views and the budgets that the timer writes from constraints/" $(5)

$(HANDOFF)/ports.tsv $(HANDOFF)/ports.inc &: $(ENGINE_LEF) $(HANDOFF)/dibr.lef $(BUDGET_SDCS) scripts/port_table.py
	$(call port_table,$(ENGINE_LEF),$(HANDOFF)/dibr.lef,$(HANDOFF_WORK),$(HANDOFF)/ports)

# the reader's table in the integration notes equals a fresh build
check-port-table: $(HANDOFF)/ports.inc
	diff -u doc/ports.inc $< || { echo "check-port-table: doc/ports.inc differs from the build; make port-table-doc rewrites it"; exit 1; }

port-table-doc: $(HANDOFF)/ports.inc
	cp $< doc/ports.inc

# flat timing, copied with a summary of the engines' port groups and the fabric crossing
$(HANDOFF)/timing/summary.txt: $(FLAT_REPORTS) scripts/flat_summary.py
	@mkdir -p $(@D)
	cp $(FLAT_REPORTS) $(@D)/
	python3 scripts/flat_summary.py $(FLAT) --tsv $(@D)/port_groups.tsv --report $@ > $(@D)/summary.log \
	  || { cat $(@D)/summary.log; exit 1; }

# each check is seen to fail on a bad input: the top's constraints with a port's output
# delays dropped or a port misnamed, the engine's budget for in_pop changed against the
# committed table, and a shares file cut short
HANDOFF_TESTS := $(HANDOFF_WORK)/tests
test-handoff: $(HANDOFF)/sdc/dibr_func_SS.sdc $(HANDOFF)/ports.inc $(FLAT_REPORTS)
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)/flat
	for case in unconstrained unmatched; do \
	  sed -f tests/cases/handoff_sdc/$$case.sed $(HANDOFF)/sdc/dibr_func_SS.sdc > $(HANDOFF_TESTS)/$$case.sdc; \
	  ! $(call timing_env,SS,$(HANDOFF_TESTS)/liberty) SPEF= SDC=$(HANDOFF_TESTS)/$$case.sdc sta -no_splash -exit flow/handoff/check_sdc.tcl \
	    > $(HANDOFF_TESTS)/$$case.out 2>&1 || exit 1; \
	  grep -F -f tests/cases/handoff_sdc/$$case.expected $(HANDOFF_TESTS)/$$case.out || exit 1; \
	done
	cp $(HANDOFF_WORK)/budget_*.sdc $(HANDOFF_TESTS)/
	sed -f tests/cases/port_table/in_pop_budget.sed $(HANDOFF_WORK)/budget_view_engine_func.sdc > $(HANDOFF_TESTS)/budget_view_engine_func.sdc
	! $(call port_table,$(ENGINE_LEF),$(HANDOFF)/dibr.lef,$(HANDOFF_TESTS),$(HANDOFF_TESTS)/ports,--check doc/ports.inc) \
	  > $(HANDOFF_TESTS)/port_table.out
	grep -F -f tests/cases/port_table/in_pop_budget.expected $(HANDOFF_TESTS)/port_table.out
	cp $(FLAT_REPORTS) $(HANDOFF_TESTS)/flat/
	head -c $$(( $$(stat -c %s $(FLAT)/func_slow.shares.tsv) / 2 )) $(FLAT)/func_slow.shares.tsv > $(HANDOFF_TESTS)/flat/func_slow.shares.tsv
	! python3 scripts/flat_summary.py $(HANDOFF_TESTS)/flat --tsv $(HANDOFF_TESTS)/flat/groups.tsv \
	  --report $(HANDOFF_TESTS)/flat/summary.txt > $(HANDOFF_TESTS)/flat_summary.out
	grep -F -f tests/cases/flat_summary/cut_shares.expected $(HANDOFF_TESTS)/flat_summary.out
