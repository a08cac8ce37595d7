DESIGN := reflection_profiler
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(sort $(wildcard rtl/*.sv))
export TMPDIR ?= /tmp
export TERM ?= xterm

YOSYS := yosys
OPENROAD := openroad -exit -no_init
TIME := /usr/bin/time -f "stage time %e s, peak memory %M kB"
FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/func.sdc
TOOLS := $(shell $(YOSYS) -V 2>/dev/null) $(shell openroad -version 2>/dev/null) $(PLATFORM_DIR)

.PHONY: all synth floorplan pdn scan place side cts grt route final eco gds views coupling signoff check-floorplan check-floorplan-fails FORCE
.DELETE_ON_ERROR:

all: gds views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_place.odb
side: $(BUILD)/4_1_side.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
eco: $(BUILD)/6_1_eco.odb

# the ECO stage's database is the one signed off and handed off
FINAL := 6_1_eco
gds: $(BUILD)/$(FINAL).gds

# Stages rebuild on the content of their inputs, never on dates, because the
# checkout is laid anew while build/ is kept. A stamp holds the hash of a
# stage's inputs, the tools and the previous stage's stamp, and is rewritten
# only when that hash changes.
define stamp
	@mkdir -p $(BUILD) $(LOGS)
	@{ echo "$(TOOLS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/1_synth.stamp: $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/clock_gate_map.v FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.stamp flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/2_2_pdn.stamp: $(BUILD)/2_1_floorplan.stamp flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/2_3_scan.stamp: $(BUILD)/2_2_pdn.stamp flow/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/3_place.stamp: $(BUILD)/2_3_scan.stamp flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/4_1_side.stamp: $(BUILD)/3_place.stamp flow/side.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/4_cts.stamp: $(BUILD)/4_1_side.stamp flow/cts.tcl flow/scan_reorder.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/5_1_grt.stamp: $(BUILD)/4_cts.stamp flow/grt.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_grt.stamp flow/route.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/6_final.stamp: $(BUILD)/5_2_route.stamp flow/final.tcl flow/outputs.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/6_1_eco.stamp: $(BUILD)/6_final.stamp flow/eco.tcl flow/eco_finish.tcl flow/outputs.tcl flow/extract.tcl flow/coupled_spef.tcl flow/coupling_spef.py $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/6_gds.stamp: $(BUILD)/6_final.stamp flow/gds.py FORCE
	$(stamp)
$(BUILD)/6_coupling.stamp: $(BUILD)/$(FINAL).stamp flow/coupling.tcl flow/coupled_spef.tcl flow/coupling_spef.py $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/views.stamp: $(BUILD)/$(FINAL).stamp flow/views.tcl flow/abstract.tcl constraints/shift.sdc FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(TIME) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@tail -1 $(LOGS)/1_synth.log

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v
$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb
$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_pdn.odb
$(BUILD)/3_place.odb: $(BUILD)/2_3_scan.odb
$(BUILD)/4_1_side.odb: $(BUILD)/3_place.odb
$(BUILD)/4_cts.odb: $(BUILD)/4_1_side.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb
$(BUILD)/6_final.odb: $(BUILD)/5_2_route.odb
$(BUILD)/6_1_eco.odb: $(BUILD)/6_final.odb

$(BUILD)/%.odb: $(BUILD)/%.stamp
	$(TIME) $(OPENROAD) flow/$(lastword $(subst _, ,$*)).tcl > $(LOGS)/$*.log 2>&1 || (tail -20 $(LOGS)/$*.log; exit 1)
	@tail -1 $(LOGS)/$*.log

# GDS streamed by KLayout from the final DEF
PYTHON_EXE ?= /opt/eda/bin/python
$(BUILD)/6_final.gds: $(BUILD)/6_gds.stamp $(BUILD)/6_final.odb
	$(TIME) $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@tail -1 $(LOGS)/6_gds.log

$(BUILD)/6_1_eco.gds: $(BUILD)/6_gds.stamp $(BUILD)/6_1_eco.stamp $(BUILD)/6_1_eco.odb
	$(TIME) $(PYTHON_EXE) flow/gds.py $(BUILD)/6_1_eco.def $@ > $(LOGS)/6_1_eco_gds.log 2>&1 || (tail -20 $(LOGS)/6_1_eco_gds.log; exit 1)
	@tail -1 $(LOGS)/6_1_eco_gds.log

# hand-off views, one corner a session, and the abstract
VIEWS := $(BUILD)/views/reflection_profiler.lef $(foreach corner,SS TT FF,$(BUILD)/views/reflection_profiler_$(corner).lib) \
  $(BUILD)/views/reflection_profiler_func.sdc $(BUILD)/views/reflection_profiler_shift.sdc
views: $(VIEWS)
$(VIEWS) &: $(BUILD)/views.stamp $(BUILD)/$(FINAL).odb
	@mkdir -p $(BUILD)/views
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(LOGS)/views_shift.log 2>&1 || \
	  { tail -20 $(LOGS)/views_shift.log; exit 1; }
	ABSTRACT_DB=$(BUILD)/$(FINAL).odb ABSTRACT_LEF=$(BUILD)/views/reflection_profiler.lef \
	  $(OPENROAD) flow/abstract.tcl > $(LOGS)/views_abstract.log 2>&1 || { tail -20 $(LOGS)/views_abstract.log; exit 1; }
	cp $(BUILD)/$(FINAL).v $(BUILD)/$(FINAL).spef $(BUILD)/$(FINAL).gds $(BUILD)/views/

# setup with the top's buses on the reserved M7 tracks
COUPLING := $(BUILD)/reports/6_coupling_slack.txt
coupling: $(COUPLING)
$(COUPLING): $(BUILD)/6_coupling.stamp $(BUILD)/$(FINAL).odb
	$(TIME) $(OPENROAD) flow/coupling.tcl > $(LOGS)/6_coupling.log 2>&1 || (tail -20 $(LOGS)/6_coupling.log; exit 1)
	@grep "coupled setup" $(LOGS)/6_coupling.log

# own layout and clock checks on the routed database, and once on damaged copies
.PHONY: check-layout check-layout-fails
LAYOUT_INPUTS := --db $(BUILD)/$(FINAL).odb --spef $(BUILD)/$(FINAL).spef
check-layout: $(BUILD)/$(FINAL).odb $(BUILD)/views/reflection_profiler.lef
	tests/layout/run.sh $(LAYOUT_INPUTS)

check-layout-fails: $(BUILD)/$(FINAL).odb $(BUILD)/views/reflection_profiler.lef
	tests/layout/broken.sh $(LAYOUT_INPUTS)

# whole sign-off: the command, then the project's own checks on the RTL and
# the final database; SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv
signoff: gds views
	@status=0; \
	signoff run signoff/reflection_profiler.toml -D final=$(FINAL) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory coupling || status=1; \
	tests/scan/run.sh $(BUILD)/$(FINAL).v $(BUILD)/scan_chains_cts.txt || status=1; \
	tests/fourstate/run.sh || status=1; \
	tests/resets/run.sh || status=1; \
	tests/layout/run.sh $(LAYOUT_INPUTS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

FORCE:

# floorplan check on the placed database, and once on a damaged copy
check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the same on the final database, against the chains as reordered after the trees
.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/$(FINAL).odb
	CHECK_DB=$(BUILD)/$(FINAL).odb CHECK_CHAINS=$(BUILD)/scan_chains_cts.txt $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fails: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/damaged
	$(OPENROAD) scripts/damage_floorplan.tcl > $(BUILD)/damaged/damage.log 2>&1
	@if CHECK_DB=$(BUILD)/damaged/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/damaged/check.log 2>&1; then \
	  echo "check_floorplan passed a damaged database"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/damaged/check.log
	@grep -q "^FAIL macro_orientation" $(BUILD)/damaged/check.log || \
	  (echo "check_floorplan stopped without finding the turned macro"; exit 1)
	@grep -q "^FAIL scan_chains" $(BUILD)/damaged/check.log || \
	  (echo "check_floorplan stopped without finding the broken chain"; exit 1)
	@grep -q "^FAIL supply_layers" $(BUILD)/damaged/check.log || \
	  (echo "check_floorplan stopped without finding the stray M6 strap"; exit 1)
	@echo "check_floorplan failed the damaged database, as it must"

# four-state simulation of the RTL, and once on a damaged copy
.PHONY: fourstate fourstate-fails
fourstate:
	tests/fourstate/run.sh

fourstate-fails:
	tests/fourstate/broken.sh

# every swept reset offset and random start states, and each new check once inverted
.PHONY: resets resets-fails
resets:
	tests/resets/run.sh

resets-fails:
	tests/resets/broken.sh

# tables of the integration notes from the signed-off run, named by RUN
.PHONY: integration-tables
integration-tables: $(VIEWS)
	@test -n "$(RUN)" || { echo "integration-tables: set RUN to the run's name in runs/runs.rst"; exit 1; }
	tests/layout/run.sh $(LAYOUT_INPUTS) --work $(BUILD)/layout || echo "integration-tables: layout checks failed, the tables show the misses"
	python3 scripts/integration_tables.py --run $(RUN) --clocks $(BUILD)/layout/check_clocks.log \
	  --ss $(BUILD)/views/reflection_profiler_SS.lib --ff $(BUILD)/views/reflection_profiler_FF.lib \
	  --chains $(BUILD)/scan_chains_cts.txt --update doc/integration.rst

# hold buffers by class on the final database, and power by group from the
# sign-off run's power table and activity (SIGNOFF_RUN names another run)
.PHONY: hold-buffers power-groups
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
hold-buffers: $(BUILD)/$(FINAL).odb
	HOLD_DB=$(BUILD)/$(FINAL).odb $(OPENROAD) scripts/hold_buffers.tcl

power-groups: $(BUILD)/$(FINAL).odb
	python3 scripts/power_groups.py --run $(SIGNOFF_RUN) --netlist $(BUILD)/$(FINAL).v

# cells that the floorplan stage adds to the synthesized netlist
.PHONY: floorplan-cells
floorplan-cells: $(BUILD)/2_1_floorplan.odb
	SYNTH_NETLIST=$(BUILD)/1_synth.v FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb $(OPENROAD) scripts/floorplan_cells.tcl
