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

.PHONY: all synth floorplan pdn scan place check-floorplan check-floorplan-fails FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_place.odb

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
$(BUILD)/3_place.stamp: $(BUILD)/2_3_scan.stamp flow/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(TIME) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@tail -1 $(LOGS)/1_synth.log

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v
$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb
$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_pdn.odb
$(BUILD)/3_place.odb: $(BUILD)/2_3_scan.odb

$(BUILD)/%.odb: $(BUILD)/%.stamp
	$(TIME) $(OPENROAD) flow/$(lastword $(subst _, ,$*)).tcl > $(LOGS)/$*.log 2>&1 || (tail -20 $(LOGS)/$*.log; exit 1)
	@tail -1 $(LOGS)/$*.log

FORCE:

# floorplan check on the placed database, and once on a damaged copy
check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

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
	@echo "check_floorplan failed the damaged database, as it must"

# four-state simulation of the RTL, and once on a damaged copy
.PHONY: fourstate fourstate-fails
fourstate:
	tests/fourstate/run.sh

fourstate-fails:
	tests/fourstate/broken.sh
