include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LHE_THREADS ?= 8
BUILD := build
PARTITION := lhe_partition
TOP := lhe_top
FLOW_SCRIPTS := flow/platform.tcl flow/wires.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

.PHONY: all partition top test signoff-early clean FORCE
.SECONDARY:
all: partition top

# SYNTHESIS
$(BUILD)/%/synth.inputs: FORCE
	@mkdir -p $(BUILD)/$*
	@python3 scripts/filelist.py designs/$*.json > $(BUILD)/$*/files.f.new
	@cmp -s $(BUILD)/$*/files.f.new $(BUILD)/$*/files.f || cp $(BUILD)/$*/files.f.new $(BUILD)/$*/files.f
	@scripts/stamp.sh $@ $$(cat $(BUILD)/$*/files.f) constraints/$*.sdc tools/synth.tcl flow/dont_use.tcl

$(BUILD)/$(PARTITION)/1_synth.v: $(BUILD)/$(PARTITION)/synth.inputs
	LHE_TOP=$(PARTITION) LHE_OUT=$(BUILD)/$(PARTITION) LHE_FILELIST=$(BUILD)/$(PARTITION)/files.f \
	LHE_SDC=constraints/$(PARTITION).sdc $(SYNTHESIS) > $(BUILD)/$(PARTITION)/1_synth.log 2>&1

$(BUILD)/$(TOP)/1_synth.v: $(BUILD)/$(TOP)/synth.inputs $(BUILD)/$(PARTITION)/views.stamp
	LHE_TOP=$(TOP) LHE_OUT=$(BUILD)/$(TOP) LHE_FILELIST=$(BUILD)/$(TOP)/files.f \
	LHE_BLACKBOX=$(PARTITION) LHE_BLOCK_LIB=$(BUILD)/$(PARTITION)/views/$(PARTITION)_SS.lib \
	LHE_SDC=constraints/$(TOP).sdc $(SYNTHESIS) > $(BUILD)/$(TOP)/1_synth.log 2>&1

# FLOORPLAN
$(BUILD)/%/floorplan.inputs: FORCE
	@scripts/stamp.sh $@ flow/floorplan.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/floorplan.inputs
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_NETLIST=$(BUILD)/$*/1_synth.v $(LEVEL_ENV_$*) \
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/$*/2_floorplan.log 2>&1

# PLACEMENT
$(BUILD)/%/place.inputs: FORCE
	@scripts/stamp.sh $@ flow/place.tcl $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/place.inputs
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* $(LEVEL_ENV_$*) \
	$(LAYOUT) flow/place.tcl > $(BUILD)/$*/3_place.log 2>&1

LEVEL_ENV_$(PARTITION) = LHE_SCAN_CHAINS=12 LHE_DENSITY=0.66
LEVEL_ENV_$(TOP) = LHE_SCAN_CHAINS=4 LHE_DENSITY=0.60 \
	LHE_BLOCK_LEF=$(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	LHE_BLOCK_LIB=$(BUILD)/$(PARTITION)/views/$(PARTITION)_SS.lib

partition: $(BUILD)/$(PARTITION)/3_place.odb
top: $(BUILD)/$(TOP)/3_place.odb

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP)

# PARTITION VIEWS
$(BUILD)/$(PARTITION)/views.stamp: $(BUILD)/$(PARTITION)/3_place.odb flow/views.tcl
	for corner in SS FF; do \
	  LHE_LEVEL=$(PARTITION) LHE_OUT=$(BUILD)/$(PARTITION) LHE_VIEW_STAGE=3_place LHE_CORNER=$$corner \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/$(PARTITION)/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@
