BUILD := build
.DEFAULT_GOAL := all
include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/power.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LHE_THREADS ?= 8
PARTITION := lhe_partition
TOP := lhe_top
FLOW_SCRIPTS := flow/platform.tcl flow/wires.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

.PHONY: all partition top test signoff signoff-early clean handoff flat-timing flat-bad check-bumps top-drop top-drop-bad ir-peak ir-peak-bad FORCE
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

# The top's last setup and hold misses are mended on the routed database, which the routed repair replaces.
$(BUILD)/$(TOP)/eco.inputs: FORCE
	@scripts/stamp.sh $@ flow/eco.tcl $(FLOW_SCRIPTS) constraints/$(TOP).sdc

$(BUILD)/$(TOP)/5_route.odb: $(BUILD)/$(TOP)/4_cts.odb $(BUILD)/$(TOP)/route.inputs $(BUILD)/$(TOP)/eco.inputs
	LHE_LEVEL=$(TOP) LHE_OUT=$(BUILD)/$(TOP) LHE_CORNERS="SS FF" $(LEVEL_ENV_$(TOP)) \
	$(LAYOUT) flow/route.tcl > $(BUILD)/$(TOP)/5_route.log 2>&1
	LHE_LEVEL=$(TOP) LHE_OUT=$(BUILD)/$(TOP) LHE_CORNERS="SS FF" $(LEVEL_ENV_$(TOP)) \
	$(LAYOUT) flow/eco.tcl >> $(BUILD)/$(TOP)/5_route.log 2>&1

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
# A session for each corner and mode; the shift view's scan arcs join the functional view under scan_en.
$(BUILD)/$(PARTITION)/views.stamp: $(BUILD)/$(PARTITION)/6_final.odb flow/views.tcl scripts/merge_views.py
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    LHE_LEVEL=$(PARTITION) LHE_OUT=$(BUILD)/$(PARTITION) LHE_VIEW_STAGE=6_final LHE_CORNER=$$corner \
	    LHE_VIEW_MODE=$$mode $(LAYOUT) flow/views.tcl > $(BUILD)/$(PARTITION)/views_$${corner}_$$mode.log 2>&1 \
	    || exit 1; \
	  done; \
	  python3 scripts/merge_views.py --func $(BUILD)/$(PARTITION)/views/$(PARTITION)_$${corner}_func.lib \
	      --shift $(BUILD)/$(PARTITION)/views/$(PARTITION)_$${corner}_shift.lib \
	      --output $(BUILD)/$(PARTITION)/views/$(PARTITION)_$$corner.lib || exit 1; \
	done
	touch $@

# HAND-OFF
# Parasitics and the constraints of each mode, beside the netlist, LEF, Liberty and GDS.
$(BUILD)/%/handoff.stamp: $(BUILD)/%/6_final.odb flow/handoff.tcl
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* $(LEVEL_ENV_$*) $(LAYOUT) flow/handoff.tcl > $(BUILD)/$*/handoff.log 2>&1
	touch $@

handoff: $(BUILD)/$(PARTITION)/handoff.stamp $(BUILD)/$(TOP)/handoff.stamp $(BUILD)/$(PARTITION)/views.stamp \
	    $(BUILD)/$(PARTITION)/6_final.gds $(BUILD)/$(TOP)/6_final.gds

# FLAT TIMING
# The top's netlist with the partitions' netlists and parasitics, at each corner and in each mode.
FLAT_CORNERS := SS FF
FLAT_MODES := func shift capture mbist
FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(BUILD)/flat/$(corner)_$(mode).rpt))
FLAT_INPUTS := $(BUILD)/$(PARTITION)/handoff.stamp $(BUILD)/$(TOP)/handoff.stamp flow/flat_timing.tcl \
	constraints/$(TOP).sdc

$(BUILD)/flat/%.rpt: $(FLAT_INPUTS)
	@mkdir -p $(dir $@)
	rm -f $@
	LHE_CORNER=$(word 1,$(subst _, ,$*)) LHE_MODE=$(word 2,$(subst _, ,$*)) LHE_BUILD=$(BUILD) LHE_REPORT=$@ \
	LHE_THREADS=4 $(LAYOUT) flow/flat_timing.tcl > $(BUILD)/flat/$*.log 2>&1

flat-timing: $(FLAT_REPORTS)
	python3 scripts/flat_check.py --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) --folder $(BUILD)/flat

# A boundary net of partition 0 made 400 ps slower must fail.
flat-bad: $(FLAT_INPUTS) tests/cases/flat_slow_boundary.tcl
	@mkdir -p $(BUILD)/flat_bad
	LHE_CORNER=SS LHE_MODE=func LHE_BUILD=$(BUILD) LHE_REPORT=$(BUILD)/flat_bad/SS_func.rpt LHE_THREADS=4 \
	LHE_EXTRA=tests/cases/flat_slow_boundary.tcl $(LAYOUT) flow/flat_timing.tcl > $(BUILD)/flat_bad/SS_func.log 2>&1
	! python3 scripts/flat_check.py --corners SS --modes func --folder $(BUILD)/flat_bad > $(BUILD)/flat_bad/check.log
	cat $(BUILD)/flat_bad/check.log
	grep -q "FAIL SS func top_to_partition max" $(BUILD)/flat_bad/check.log

# CHECKS
# The README's test command: the sign-off command's lock, design and bench checks at each level.
# The partition is tested where it stands, by the top's bench, so the mutants and coverage run once, at the top.
test:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench --out $(BUILD)/signoff/test_$(PARTITION)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test_$(TOP)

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
	$(MAKE) check-layout check-bumps
	$(MAKE) scan-$(PARTITION) scan-$(TOP) scan-broken scan-ungated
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
	$(MAKE) check-layout xcheck scan-$(PARTITION) scan-$(TOP) scan-broken scan-ungated equiv-$(PARTITION) equiv-$(TOP) \
	    flat-timing flat-bad power power-bad top-drop top-drop-bad ir-peak ir-peak-bad

# TOP STATIC DROP WITH THE PARTITIONS' CURRENT
# The sign-off command feeds each partition's whole current into the top's grid at one node. This analysis
# spreads it over the crossings of the top's M7 straps with the partition's pin straps, by the partition's
# own power map, at the power of both sign-off runs.
DROP_PARTITION_RUN ?= $(BUILD)/signoff/$(PARTITION)
DROP_TOP_RUN ?= $(BUILD)/signoff/$(TOP)
DROP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LHE_THREADS=4 \
	LHE_TOP_DEF=$(BUILD)/$(TOP)/6_final.def LHE_PARTITION_DEF=$(BUILD)/$(PARTITION)/6_final.def \
	LHE_PARTITION_LEF=$(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	LHE_PARTITION_POWER=$(DROP_PARTITION_RUN)/power/instances.tsv LHE_TOP_POWER=$(DROP_TOP_RUN)/power/instances.tsv \
	LHE_PARTITION_LIMITS=signoff/$(PARTITION).limits.toml LHE_TOP_LIMITS=signoff/$(TOP).limits.toml
top-drop: scripts/top_drop.tcl
	$(DROP_ENV) LHE_OUT=$(BUILD)/top_drop LHE_BUMPS=signoff/$(TOP).bumps.toml \
	    $(LAYOUT) scripts/top_drop.tcl > $(BUILD)/top_drop.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL) |^power |^TOP DROP" $(BUILD)/top_drop.log; exit $$status

# A single bump a net must fail.
top-drop-bad: scripts/top_drop.tcl tests/cases/top_bumps_single.toml
	! $(DROP_ENV) LHE_OUT=$(BUILD)/top_drop_bad LHE_BUMPS=tests/cases/top_bumps_single.toml \
	    $(LAYOUT) scripts/top_drop.tcl > $(BUILD)/top_drop_bad.log 2>&1
	grep -E "^(PASS|FAIL) |^TOP DROP" $(BUILD)/top_drop_bad.log
	grep -q "^TOP DROP FAIL" $(BUILD)/top_drop_bad.log

# STATIC DROP AT 1.25 TIMES PEAK
# The partition's drop from its sign-off run and the top's from the analysis above, scaled to the higher of
# the workload and MBIST peaks.
IR_PARTITION_REPORT ?= $(BUILD)/signoff/$(PARTITION)/report.json
IR_TOP_REPORT ?= $(BUILD)/top_drop/figures.json
ir-peak: scripts/ir_peak.py
	python3 scripts/ir_peak.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) \
	    --power $(POWER_ROOT)/figures.txt

# A top drop of 2.2% at the sign-off command's power must fail.
ir-peak-bad: scripts/ir_peak.py tests/cases/ir_peak_high_top.json
	! python3 scripts/ir_peak.py --partition $(IR_PARTITION_REPORT) --top tests/cases/ir_peak_high_top.json \
	    --power $(POWER_ROOT)/figures.txt > $(BUILD)/ir_peak_bad.log
	cat $(BUILD)/ir_peak_bad.log
	grep -q "^IR PEAK FAIL" $(BUILD)/ir_peak_bad.log

# The top's bump feed points, generated from its routed DEF, must match the committed copy.
check-bumps: $(BUILD)/$(TOP)/6_final.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/$(TOP)/6_final.def --output $(BUILD)/$(TOP)/bumps.toml
	diff signoff/lhe_top.bumps.toml $(BUILD)/$(TOP)/bumps.toml
