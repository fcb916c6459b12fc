BUILD := build
.DEFAULT_GOAL := all
include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
include tools/xcheck.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LHE_THREADS ?= 8
PARTITION := lhe_partition
TOP := lhe_top
FLOW_SCRIPTS := flow/platform.tcl flow/wires.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

.PHONY: all partition top test signoff signoff-early clean FORCE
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

# CLOCK TREE, ROUTING, FINAL
$(BUILD)/%/cts.inputs: FORCE
	@scripts/stamp.sh $@ flow/cts.tcl $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb $(BUILD)/%/cts.inputs
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_CORNERS="SS FF" $(LEVEL_ENV_$*) \
	$(LAYOUT) flow/cts.tcl > $(BUILD)/$*/4_cts.log 2>&1

$(BUILD)/%/route.inputs: FORCE
	@scripts/stamp.sh $@ flow/route.tcl $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb $(BUILD)/%/route.inputs
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_CORNERS="SS FF" $(LEVEL_ENV_$*) \
	$(LAYOUT) flow/route.tcl > $(BUILD)/$*/5_route.log 2>&1

$(BUILD)/%/final.inputs: FORCE
	@scripts/stamp.sh $@ flow/final.tcl $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb $(BUILD)/%/final.inputs
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* $(LEVEL_ENV_$*) \
	$(LAYOUT) flow/final.tcl > $(BUILD)/$*/6_final.log 2>&1

LEVEL_ENV_$(PARTITION) = LHE_SCAN_CHAINS=12 LHE_SCAN_FIRST=0 LHE_DENSITY=0.66 LHE_TOP_LAYER=M6
LEVEL_ENV_$(TOP) = LHE_SCAN_CHAINS=4 LHE_SCAN_FIRST=48 LHE_DENSITY=0.60 LHE_TOP_LAYER=M7 \
	LHE_BLOCK_LEF=$(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	LHE_BLOCK_LIB=$(BUILD)/$(PARTITION)/views/$(PARTITION)_SS.lib

partition: $(BUILD)/$(PARTITION)/6_final.gds
top: $(BUILD)/$(TOP)/6_final.gds

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP)

# PARTITION VIEWS
$(BUILD)/$(PARTITION)/views.stamp: $(BUILD)/$(PARTITION)/6_final.odb flow/views.tcl
	for corner in SS TT FF; do \
	  LHE_LEVEL=$(PARTITION) LHE_OUT=$(BUILD)/$(PARTITION) LHE_VIEW_STAGE=6_final LHE_CORNER=$$corner \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/$(PARTITION)/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# CHECKS
# The README's test command: the sign-off command's lock, design and bench checks at each level.
# The partition is tested where it stands, by the top's bench, so the mutants run once, at the top.
test:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench --out $(BUILD)/signoff/test_$(PARTITION)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/test_$(TOP)

# Floorplan and scan targets on the placed and routed layouts; the bad case must fail.
check-layout: $(BUILD)/$(PARTITION)/6_final.odb $(BUILD)/$(TOP)/6_final.odb
	python3 scripts/check_layout.py --level $(PARTITION) $(BUILD)/$(PARTITION)/3_place.def
	python3 scripts/check_layout.py --level $(PARTITION) --routed $(BUILD)/$(PARTITION)/6_final.def
	python3 scripts/check_layout.py --level $(TOP) --lef $(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	    $(BUILD)/$(TOP)/3_place.def
	python3 scripts/check_layout.py --level $(TOP) --routed --lef $(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	    $(BUILD)/$(TOP)/6_final.def
	! python3 scripts/check_layout.py --level $(PARTITION) tests/cases/bad_partition.def > $(BUILD)/bad_case.log
	grep -q "FAIL pin_sides" $(BUILD)/bad_case.log

signoff-early: $(BUILD)/$(PARTITION)/3_place.odb $(BUILD)/$(TOP)/3_place.odb
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/3_place.def --out $(BUILD)/signoff/early_$(PARTITION)
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.def --out $(BUILD)/signoff/early_$(TOP)

# CI
# The flow at full size through routing at both levels, its gates, the scan flush, equivalence and the early
# sign-off of the placed layouts.
ci-flow: $(BUILD)/$(PARTITION)/6_final.gds $(BUILD)/$(TOP)/6_final.gds
	python3 scripts/flow_gate.py --level $(PARTITION) --stage final
	python3 scripts/flow_gate.py --level $(TOP) --stage final
	$(MAKE) check-layout
	$(MAKE) scan-$(PARTITION) scan-$(TOP) scan-broken
	$(MAKE) equiv-$(PARTITION) equiv-$(TOP)
	$(MAKE) signoff-early

# GDS
$(BUILD)/$(PARTITION)/6_final.gds: $(BUILD)/$(PARTITION)/6_final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(BUILD)/$(PARTITION)/6_final.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) > $(BUILD)/$(PARTITION)/6_gds.log 2>&1

$(BUILD)/$(TOP)/6_final.gds: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(PARTITION)/6_final.gds scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(BUILD)/$(TOP)/6_final.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd extra_lef=$(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	    -rd extra_gds=$(BUILD)/$(PARTITION)/6_final.gds > $(BUILD)/$(TOP)/6_gds.log 2>&1

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, partition first, and the project's own
# checks of the final layouts and netlists.
signoff: $(BUILD)/$(PARTITION)/6_final.gds $(BUILD)/$(TOP)/6_final.gds
	signoff run signoff/$(PARTITION).toml --out $(BUILD)/signoff/$(PARTITION)
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP)
	$(MAKE) check-layout xcheck scan-$(PARTITION) scan-$(TOP) scan-broken equiv-$(PARTITION) equiv-$(TOP)
