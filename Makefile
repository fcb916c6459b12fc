BUILD := build
.DEFAULT_GOAL := all
# Written by the hand-off and read by the gate-level unload test
UNLOAD_TABLE ?= $(BUILD)/lhe_top/handoff/lhe_top.unload
include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/power.mk
include tools/mbist.mk
include tools/bench.mk
include tools/reset.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LHE_THREADS ?= 8
PARTITION := lhe_partition
TOP := lhe_top
FLOW_SCRIPTS := flow/platform.tcl flow/wires.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

.PHONY: all partition top test signoff signoff-levels signoff-checks signoff-early clean handoff flat-timing flat-bad check-bumps partition-drop top-drop drop-signoff top-drop-bad drop-peak drop-peak-bad ir-peak ir-peak-bad FORCE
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

# The last setup and hold misses of each level are mended on the routed database, which the routed repair
# replaces.
$(BUILD)/%/eco.inputs: FORCE
	@scripts/stamp.sh $@ flow/eco.tcl $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb $(BUILD)/%/route.inputs $(BUILD)/%/eco.inputs
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_CORNERS="SS FF" $(LEVEL_ENV_$*) \
	$(LAYOUT) flow/route.tcl > $(BUILD)/$*/5_route.log 2>&1
	LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_CORNERS="SS FF" $(LEVEL_ENV_$*) \
	$(LAYOUT) flow/eco.tcl >> $(BUILD)/$*/5_route.log 2>&1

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

# HAND-OFF
# Each level's LEF and timing views, its parasitics of every corner, the constraints of every mode and the
# listing of its scan chains, beside the netlist and GDS. A stage is redone when its database is rewritten or
# the content of its scripts or constraints changes. Its .stamp follows the content of what it wrote, so that
# views written anew but unchanged redo nothing after them (the top's synthesis reads the partition's).
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture mbist
level_views = $(BUILD)/$(1)/views/$(1).lef $(HANDOFF_CORNERS:%=$(BUILD)/$(1)/views/$(1)_%.lib)
level_handoff = $(HANDOFF_CORNERS:%=$(BUILD)/$(1)/handoff/$(1)_%.spef) \
	$(HANDOFF_MODES:%=$(BUILD)/$(1)/handoff/$(1)_%.sdc)
level_files = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v $(call level_views,$(1)) \
	$(call level_handoff,$(1)) $(BUILD)/$(1)/handoff/$(1).chains

# Timing views: a session for each corner and mode; the shift view's scan arcs join the functional view
# under scan_en.
$(BUILD)/%/views.inputs: FORCE
	@scripts/stamp.sh $@ flow/views.tcl scripts/merge_views.py $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/views.done: $(BUILD)/%/6_final.odb $(BUILD)/%/views.inputs
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in func shift; do \
	    LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_VIEW_STAGE=6_final LHE_CORNER=$$corner LHE_VIEW_MODE=$$mode \
	    $(LEVEL_ENV_$*) $(LAYOUT) flow/views.tcl > $(BUILD)/$*/views_$${corner}_$$mode.log 2>&1 || exit 1; \
	  done; \
	  python3 scripts/merge_views.py --func $(BUILD)/$*/views/$*_$${corner}_func.lib \
	      --shift $(BUILD)/$*/views/$*_$${corner}_shift.lib --output $(BUILD)/$*/views/$*_$$corner.lib || exit 1; \
	done
	touch $@

$(BUILD)/%/views.stamp: $(BUILD)/%/views.done
	@scripts/stamp.sh $@ $(call level_views,$*)

# Parasitics of each corner and the constraints of each mode, each in a session of its own
$(BUILD)/%/handoff.inputs: FORCE
	@scripts/stamp.sh $@ flow/handoff.tcl $(FLOW_SCRIPTS) constraints/$*.sdc

$(BUILD)/%/handoff.done: $(BUILD)/%/6_final.odb $(BUILD)/%/handoff.inputs
	for corner in $(HANDOFF_CORNERS); do \
	  LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_CORNER=$$corner $(LEVEL_ENV_$*) $(LAYOUT) flow/handoff.tcl \
	      > $(BUILD)/$*/handoff_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  LHE_LEVEL=$* LHE_OUT=$(BUILD)/$* LHE_VIEW_MODE=$$mode $(LEVEL_ENV_$*) $(LAYOUT) flow/handoff.tcl \
	      > $(BUILD)/$*/handoff_$$mode.log 2>&1 || exit 1; \
	done
	touch $@

$(BUILD)/%/handoff.stamp: $(BUILD)/%/handoff.done
	@scripts/stamp.sh $@ $(call level_handoff,$*)

# The top's sessions read the partition's LEF and timing views.
$(BUILD)/$(TOP)/views.done $(BUILD)/$(TOP)/handoff.done: $(BUILD)/$(PARTITION)/views.stamp

# Chain listing: every chain's cells in shift order, traced in the final netlists
$(BUILD)/$(PARTITION)/handoff/$(PARTITION).chains: $(BUILD)/$(PARTITION)/6_final.odb scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --top $(PARTITION) --listing $@ $(BUILD)/$(PARTITION)/6_final.v \
	    > $(BUILD)/$(PARTITION)/chains.log

$(BUILD)/$(TOP)/handoff/$(TOP).chains: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(PARTITION)/6_final.odb \
		scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --top $(TOP) --listing $@ $(BUILD)/$(TOP)/6_final.v \
	    $(BUILD)/$(PARTITION)/6_final.v > $(BUILD)/$(TOP)/chains.log

# Collar flag table: the chain, position and unload polarity of every MBIST collar flag, from both listings
UNLOAD_PARTITION_CHAINS ?= $(BUILD)/$(PARTITION)/handoff/$(PARTITION).chains
UNLOAD_TOP_CHAINS ?= $(BUILD)/$(TOP)/handoff/$(TOP).chains

$(UNLOAD_TABLE): $(UNLOAD_PARTITION_CHAINS) $(UNLOAD_TOP_CHAINS) scripts/unload_table.py
	python3 scripts/unload_table.py --partition $(UNLOAD_PARTITION_CHAINS) --top $(UNLOAD_TOP_CHAINS) --output $@

# The final stage writes the netlist beside the database, so it is checked here rather than made.
HANDOFF_FILES = $(foreach level,$(PARTITION) $(TOP),$(call level_files,$(level))) $(UNLOAD_TABLE)
handoff_check = (for file in $(1); do test -s $$file || { echo "FAIL missing or empty: $$file"; exit 1; }; \
	echo "$$file"; done)

handoff: $(foreach level,$(PARTITION) $(TOP),$(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/views.stamp \
	    $(BUILD)/$(level)/handoff.stamp $(BUILD)/$(level)/handoff/$(level).chains) $(UNLOAD_TABLE)
	@$(call handoff_check,$(HANDOFF_FILES))

# A view that was never written must fail the check.
.PHONY: handoff-bad
handoff-bad:
	! $(call handoff_check,$(HANDOFF_FILES) $(BUILD)/$(TOP)/views/$(TOP)_missing.lib) > $(BUILD)/handoff_bad.log
	tail -1 $(BUILD)/handoff_bad.log
	grep -qx "FAIL missing or empty: $(BUILD)/$(TOP)/views/$(TOP)_missing.lib" $(BUILD)/handoff_bad.log

# A collar flag renamed in a copy of the top's listing must fail the table, and leave none behind.
.PHONY: unload-table-bad
unload-table-bad: $(UNLOAD_PARTITION_CHAINS) $(UNLOAD_TOP_CHAINS) scripts/unload_table.py
	mkdir -p $(BUILD)/unload_bad
	sed 's# u_part1/g_bank\[3\]\.u_bank\.u_sram\.bist_fail# u_part1/g_bank[3].u_bank.u_sram.bist_spare#' \
	    $(UNLOAD_TOP_CHAINS) > $(BUILD)/unload_bad/$(TOP).chains
	rm -f $(BUILD)/unload_bad/$(TOP).unload
	! python3 scripts/unload_table.py --partition $(UNLOAD_PARTITION_CHAINS) --top $(BUILD)/unload_bad/$(TOP).chains \
	    --output $(BUILD)/unload_bad/$(TOP).unload > $(BUILD)/unload_bad/table.log 2>&1
	cat $(BUILD)/unload_bad/table.log
	grep -qxF "FAIL collar flag of u_part1/g_bank[3].u_bank.u_sram found 0 times in $(BUILD)/unload_bad/$(TOP).chains, expected once" \
	    $(BUILD)/unload_bad/table.log
	test ! -e $(BUILD)/unload_bad/$(TOP).unload

# HAND-OFF CONSTRAINTS
# Each mode's hand-off SDC must equal what a session that reads the constraints in that mode alone writes, and
# the top's shift SDC, read as chip integration reads it, must time every partition chain output to its
# scan_out port at SS and FF. The bad case writes the four modes in one session, as release 1.1 did, and must
# fail both.
SDC_CHECK := $(BUILD)/handoff_sdc
sdc_read = mkdir -p $(2) && for mode in $(HANDOFF_MODES); do \
	  LHE_LEVEL=$(1) LHE_OUT=$(BUILD)/$(1) LHE_VIEW_MODE=$$mode LHE_SDC_FOLDER=$(2) $(LEVEL_ENV_$(1)) \
	      $(LAYOUT) flow/handoff.tcl > $(2)/$(1)_$$mode.log 2>&1 || exit 1; \
	done
sdc_compare = status=0; for mode in $(HANDOFF_MODES); do \
	  if diff $(2)/$(1)_$$mode.sdc $(3)/$(1)_$$mode.sdc > $(4)/$(1)_$$mode.diff 2>&1; then \
	    echo "PASS $(1) $$mode: equal to a single-mode read"; \
	  else echo "FAIL $(1) $$mode: differs from a single-mode read"; head -4 $(4)/$(1)_$$mode.diff; status=1; fi; \
	done; test $$status = 0
sdc_chains = status=0; for corner in SS FF; do \
	  LHE_LEVEL=$(TOP) LHE_OUT=$(BUILD)/$(TOP) LHE_CORNER=$$corner LHE_SDC_FILE=$(1) $(LEVEL_ENV_$(TOP)) \
	      $(LAYOUT) flow/handoff_check.tcl > $(2)/chains_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL )?chain outputs|^CHAIN OUTPUTS" $(2)/chains_$$corner.log || status=1; \
	  grep -qx "CHAIN OUTPUTS PASS" $(2)/chains_$$corner.log || status=1; \
	done; test $$status = 0

.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc: $(foreach level,$(PARTITION) $(TOP),$(BUILD)/$(level)/handoff.stamp) flow/handoff_check.tcl
	rm -rf $(SDC_CHECK)
	$(call sdc_read,$(PARTITION),$(SDC_CHECK)/read)
	$(call sdc_read,$(TOP),$(SDC_CHECK)/read)
	status=0; \
	($(call sdc_compare,$(PARTITION),$(BUILD)/$(PARTITION)/handoff,$(SDC_CHECK)/read,$(SDC_CHECK))) || status=1; \
	($(call sdc_compare,$(TOP),$(BUILD)/$(TOP)/handoff,$(SDC_CHECK)/read,$(SDC_CHECK))) || status=1; \
	($(call sdc_chains,$(BUILD)/$(TOP)/handoff/$(TOP)_shift.sdc,$(SDC_CHECK))) || status=1; \
	echo "HANDOFF SDC $$(test $$status = 0 && echo PASS || echo FAIL)"; test $$status = 0

handoff-sdc-bad: $(BUILD)/$(TOP)/handoff.stamp flow/handoff_check.tcl tests/cases/handoff_sdc_one_session.tcl
	rm -rf $(SDC_CHECK)_bad
	mkdir -p $(SDC_CHECK)_bad/one_session
	$(call sdc_read,$(TOP),$(SDC_CHECK)_bad/read)
	LHE_LEVEL=$(TOP) LHE_OUT=$(BUILD)/$(TOP) LHE_SDC_FOLDER=$(SDC_CHECK)_bad/one_session $(LEVEL_ENV_$(TOP)) \
	    $(LAYOUT) tests/cases/handoff_sdc_one_session.tcl > $(SDC_CHECK)_bad/one_session.log 2>&1
	! ($(call sdc_compare,$(TOP),$(SDC_CHECK)_bad/one_session,$(SDC_CHECK)_bad/read,$(SDC_CHECK)_bad)) \
	    > $(SDC_CHECK)_bad/compare.log
	cat $(SDC_CHECK)_bad/compare.log
	grep -qx "FAIL $(TOP) shift: differs from a single-mode read" $(SDC_CHECK)_bad/compare.log
	! ($(call sdc_chains,$(SDC_CHECK)_bad/one_session/$(TOP)_shift.sdc,$(SDC_CHECK)_bad)) > $(SDC_CHECK)_bad/chains.log
	cat $(SDC_CHECK)_bad/chains.log
	grep -q "^FAIL chain outputs SS max: no path" $(SDC_CHECK)_bad/chains.log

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

# ECO ON RELEASE 1.0
# The released RTL, constraints and scripts stay as they are, so that the targets above build release 1.0. The
# ECO's changes are the patches listed in eco/series (ECO 1, the per-macro MBIST fail register, then ECO 2, the
# export framing under MBIST and the partition's idle flag during its walk), applied to a copy of the tree under
# $(ECO_SRC), and its layout stages start from each level's released routed database. The copy holds this
# Makefile and every script beside the patched sources, so the hand-off and the project's own checks of the ECO run there,
# on the ECO's databases, as they run here on release 1.0's; the inner make is told that the ECO's layout
# files are made, so that it never lays out a level again.
ECO := $(BUILD)/eco
ECO_ABS := $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/eco
ECO_SRC := $(ECO)/src
ECO_TREE := Makefile rtl tb model models constraints designs flow scripts tests tools signoff
ECO_PATCHES = $(shell cat eco/series)
ECO_PLATFORM_LEF = $(PLATFORM_DIR)/lef
ECO_NLDM = $(PLATFORM_DIR)/lib/NLDM
ECO_CELL_LEFS = $(foreach flavor,R L SL,$(ECO_PLATFORM_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
ECO_CELL_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF,\
	$(wildcard $(ECO_NLDM)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib*)))
ECO_MACROS_$(PARTITION) = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
ECO_MACROS_$(TOP) = fakeram7_256x256
ECO_MACRO_LEFS_$(PARTITION) = $(ECO_MACROS_$(PARTITION):%=$(ECO_PLATFORM_LEF)/%.lef)
ECO_MACRO_LEFS_$(TOP) = $(ECO_MACROS_$(TOP):%=$(ECO_PLATFORM_LEF)/%.lef) $(ECO)/$(PARTITION)/views/$(PARTITION).lef
ECO_BLOCKS_$(TOP) = $(PARTITION)
LEVEL_ENV_ECO_$(PARTITION) = $(LEVEL_ENV_$(PARTITION))
# The ECO's own session reads the top's event inputs into the partitions about 0.8 ps above the sign-off
# command, so a floor of 12 ps there keeps them above release 1.0's 10.15 ps in sign-off.
LEVEL_ENV_ECO_$(TOP) = LHE_SCAN_CHAINS=4 LHE_SCAN_FIRST=48 LHE_DENSITY=0.60 LHE_TOP_LAYER=M7 \
	LHE_BLOCK_LEF=$(ECO_ABS)/$(PARTITION)/views/$(PARTITION).lef \
	LHE_BLOCK_LIB=$(ECO_ABS)/$(PARTITION)/views/$(PARTITION)_SS.lib LHE_ECO_EVENT_FLOOR=12
ECO_MADE = 1_synth.v synth.inputs floorplan.inputs 2_floorplan.odb place.inputs 3_place.odb cts.inputs 4_cts.odb \
	route.inputs eco.inputs 5_route.odb final.inputs 6_final.odb 6_final.gds
ECO_OLD = $(foreach level,$(PARTITION) $(TOP),$(foreach file,$(ECO_MADE),-o $(ECO_ABS)/$(level)/$(file)))
# The ECO's layout files must never be made again by release 1.0's rules in the copy. Make does not pass -o
# down to a sub-make, so the inner make also gets the list as OLD_FLAGS, which every make that a recipe
# starts adds.
ECO_MAKE = $(MAKE) -C $(ECO_SRC) BUILD=$(ECO_ABS) ECO_PATCH_DIR=$(abspath eco) $(ECO_OLD) OLD_FLAGS="$(ECO_OLD)"
OLD_FLAGS ?=

.PHONY: eco-src eco-partition eco-top eco-handoff eco-frozen eco-frozen-bad
$(ECO)/src.inputs: FORCE
	@scripts/stamp.sh $@ eco/series $(addprefix eco/,$(ECO_PATCHES)) $$(find $(ECO_TREE) -type f | sort)

$(ECO_SRC)/applied: $(ECO)/src.inputs scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < eco/$$patch || exit 1; done
	mkdir -p $(ECO)/designs
	for level in $(PARTITION) $(TOP); do \
	    python3 scripts/eco_design.py --design $(ECO_SRC)/designs/$$level.json --root $(ECO_SRC) \
	        --output $(ECO)/designs/$$level.json || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, by the released script and settings, redone when the content of its inputs
# changes
$(ECO)/%/synth.inputs: $(ECO_SRC)/applied
	@mkdir -p $(dir $@)
	@python3 scripts/filelist.py $(ECO)/designs/$*.json > $(ECO)/$*/files.f
	@scripts/stamp.sh $@ $$(cat $(ECO)/$*/files.f) $(ECO_SRC)/constraints/$*.sdc tools/synth.tcl flow/dont_use.tcl

$(ECO)/$(PARTITION)/1_synth.v: $(ECO)/$(PARTITION)/synth.inputs
	LHE_TOP=$(PARTITION) LHE_OUT=$(ECO)/$(PARTITION) LHE_FILELIST=$(ECO)/$(PARTITION)/files.f \
	LHE_SDC=$(ECO_SRC)/constraints/$(PARTITION).sdc $(SYNTHESIS) > $(ECO)/$(PARTITION)/1_synth.log 2>&1

$(ECO)/$(TOP)/1_synth.v: $(ECO)/$(TOP)/synth.inputs $(ECO)/$(PARTITION)/views.stamp
	LHE_TOP=$(TOP) LHE_OUT=$(ECO)/$(TOP) LHE_FILELIST=$(ECO)/$(TOP)/files.f \
	LHE_BLACKBOX=$(PARTITION) LHE_BLOCK_LIB=$(ECO)/$(PARTITION)/views/$(PARTITION)_SS.lib \
	LHE_SDC=$(ECO_SRC)/constraints/$(TOP).sdc $(SYNTHESIS) > $(ECO)/$(TOP)/1_synth.log 2>&1

# The cones that changed, against the released synthesis
$(ECO)/%/eco_patch.tcl: $(ECO)/%/1_synth.v $(BUILD)/%/1_synth.v $(BUILD)/%/6_final.odb scripts/eco_diff.py
	python3 scripts/eco_diff.py --old $(BUILD)/$*/1_synth.v --new $(ECO)/$*/1_synth.v --top $* \
	    --released $(BUILD)/$*/6_final.v \
	    --lef $(ECO_CELL_LEFS) $(ECO_MACRO_LEFS_$*) --lib $(ECO_CELL_LIBS) --macro $(ECO_MACROS_$*) $(ECO_BLOCKS_$*) \
	    --output $(ECO)/$*/eco_patch.json --tcl $@ > $(ECO)/$*/eco_diff.log
	head -1 $(ECO)/$*/eco_diff.log

# The patch on the released routed database, then the released final stage, both run in the copy
# The level's settings, rewritten only when they change
$(ECO)/%/layout.env: FORCE
	@mkdir -p $(dir $@)
	@echo '$(LEVEL_ENV_ECO_$*)' > $@.new
	@cmp -s $@.new $@ || cp $@.new $@
	@rm -f $@.new

$(ECO)/%/5_route.odb: $(ECO)/%/eco_patch.tcl $(BUILD)/%/6_final.odb flow/eco_layout.tcl $(ECO)/%/layout.env
	cd $(ECO_SRC) && LHE_LEVEL=$* LHE_OUT=$(ECO_ABS)/$* LHE_START=$(abspath $(BUILD))/$*/6_final.odb \
	LHE_PATCH=$(ECO_ABS)/$*/eco_patch.tcl LHE_SDC=constraints/$*.sdc LHE_CORNERS="SS FF" $(LEVEL_ENV_ECO_$*) \
	$(LAYOUT) flow/eco_layout.tcl > $(ECO_ABS)/$*/5_route.log 2>&1

$(ECO)/%/6_final.odb: $(ECO)/%/5_route.odb
	cd $(ECO_SRC) && LHE_LEVEL=$* LHE_OUT=$(ECO_ABS)/$* $(LEVEL_ENV_ECO_$*) \
	$(LAYOUT) flow/final.tcl > $(ECO_ABS)/$*/6_final.log 2>&1

$(ECO)/%/6_final.gds: $(ECO)/%/6_final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(ECO)/$*/6_final.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) $(if $(filter $(TOP),$*),-rd extra_lef=$(ECO)/$(PARTITION)/views/$(PARTITION).lef \
	    -rd extra_gds=$(ECO)/$(PARTITION)/6_final.gds) > $(ECO)/$*/6_gds.log 2>&1
$(ECO)/$(TOP)/6_final.gds: $(ECO)/$(PARTITION)/6_final.gds
$(ECO)/$(TOP)/5_route.odb: $(ECO)/$(PARTITION)/views.stamp flow/lhe_top/eco_power.tcl

# The partition's views, which the top's ECO reads, come from the copy's hand-off rules.
$(ECO)/$(PARTITION)/views.stamp: $(ECO)/$(PARTITION)/6_final.odb $(ECO_SRC)/applied
	$(ECO_MAKE) $(ECO_ABS)/$(PARTITION)/views.stamp

eco-partition: $(ECO)/$(PARTITION)/6_final.gds $(ECO)/$(PARTITION)/views.stamp
eco-top: $(ECO)/$(TOP)/6_final.gds
eco-handoff: eco-partition eco-top
	$(ECO_MAKE) handoff

# Any target of the copy on the ECO's databases, such as make eco-run ECO_TARGETS=equiv-lhe_top
ECO_TARGETS ?=
.PHONY: eco-run
eco-run: eco-partition eco-top
	$(ECO_MAKE) $(ECO_TARGETS)

# FROZEN CELLS
# The except lists of the ECO's frozen tables, written from the start and final databases with the ECO's own
# records, must equal the committed ones. A start database with one more cell moved must fail the script.
ECO_KEEP_$(PARTITION) = outline ports pins placement clock_tree
ECO_KEEP_$(TOP) = outline ports pins pin_order placement
ECO_FROZEN_REASON_$(PARTITION) = ECO 1 adds the per-macro fail read-out and ECO 2 holds the idle flag through the walk; the partition keeps its outline, ports, pins, clock tree and every released cell but those listed
ECO_FROZEN_REASON_$(TOP) = ECO 1 adds the per-macro fail register and ECO 2 ends each export block by position; the top keeps its outline, ports, pins and every released cell but those listed
eco_frozen = python3 scripts/eco_frozen.py --start $(2) --final $(ECO)/$(1)/6_final.def \
	--removed $(ECO)/$(1)/eco_removed.txt --moved $(ECO)/$(1)/eco_moved.txt --resized $(ECO)/$(1)/eco_resized.txt \
	--start-name $(BUILD)/$(1)/6_final.def \
	--keep $(ECO_KEEP_$(1)) --reason "$(ECO_FROZEN_REASON_$(1))" --output $(3)

eco-frozen: $(ECO)/$(PARTITION)/6_final.odb $(ECO)/$(TOP)/6_final.odb scripts/eco_frozen.py
	$(call eco_frozen,$(PARTITION),$(BUILD)/$(PARTITION)/6_final.def,$(ECO)/$(PARTITION)/frozen.toml)
	diff signoff/$(PARTITION)_eco.frozen.toml $(ECO)/$(PARTITION)/frozen.toml
	$(call eco_frozen,$(TOP),$(BUILD)/$(TOP)/6_final.def,$(ECO)/$(TOP)/frozen.toml)
	diff signoff/$(TOP)_eco.frozen.toml $(ECO)/$(TOP)/frozen.toml

eco-frozen-bad: $(ECO)/$(PARTITION)/6_final.odb scripts/eco_frozen.py tests/cases/eco_moved_cell.py
	mkdir -p $(ECO)/frozen_bad
	python3 tests/cases/eco_moved_cell.py $(BUILD)/$(PARTITION)/6_final.def $(ECO)/frozen_bad/start.def
	! $(call eco_frozen,$(PARTITION),$(ECO)/frozen_bad/start.def,$(ECO)/frozen_bad/frozen.toml) \
	    > $(ECO)/frozen_bad/check.log
	cat $(ECO)/frozen_bad/check.log
	grep -q "moved with no record of the ECO" $(ECO)/frozen_bad/check.log

# CHECKS
# The README's test command: the sign-off command's lock, design and bench checks at each level.
# The partition is tested where it stands, by the top's bench, so the mutants and coverage run once, at the top.
test:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench --out $(BUILD)/signoff/test_$(PARTITION)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test_$(TOP)
	$(MAKE) reset-checks reset-checks-bad reset-checks-eco

# The reset benches on release 1.2's RTL, in the ECO's patched copy. Their bad cases change release 1.0's RTL,
# which is where the two faults were drawn.
.PHONY: reset-checks-eco
reset-checks-eco: $(ECO_SRC)/applied
	$(ECO_MAKE) reset-checks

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

# PICTURES
# KLayout draws each routed DEF as it stands, without the supply mesh. The zoom shows ZOOM_AREA (x0 y0 x1 y1
# in um) of ZOOM_LEVEL with the signal wiring of ZOOM_LAYERS, the instances that match the ZOOM_HIGHLIGHT
# patterns and, where ZOOM_CONGESTION names a congestion report of global route, its congestion.
.PHONY: pictures picture-zoom
PICTURE := python3 scripts/picture.py --platform $(PLATFORM_DIR)
PICTURE_LEF_$(TOP) := --block-lef $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
ZOOM_LEVEL ?= $(TOP)
ZOOM_AREA ?= 420 150 760 270
ZOOM_LAYERS ?= M2 M4 M6
ZOOM_HIGHLIGHT ?=
ZOOM_CONGESTION ?=
ZOOM_OUT ?= $(BUILD)/$(ZOOM_LEVEL)/zoom.png

pictures:
	$(PICTURE) --def $(BUILD)/$(TOP)/6_final.def $(PICTURE_LEF_$(TOP)) --out doc/images/$(TOP).png
	$(PICTURE) --def $(BUILD)/$(PARTITION)/6_final.def --out doc/images/$(PARTITION).png

picture-zoom:
	$(PICTURE) --def $(BUILD)/$(ZOOM_LEVEL)/6_final.def $(PICTURE_LEF_$(ZOOM_LEVEL)) --out $(ZOOM_OUT) \
	    --area $(ZOOM_AREA) --wiring $(ZOOM_LAYERS) $(foreach pattern,$(ZOOM_HIGHLIGHT),--highlight '$(pattern)') \
	    $(if $(ZOOM_CONGESTION),--congestion $(ZOOM_CONGESTION))

# SIGN-OFF
# Release 1.2: every level from its sources to GDS (release 1.0, then the ECO on it), the sign-off command on the
# ECO's configurations, partition first, and the project's own checks on the ECO's databases and netlists, run
# in the patched copy of the tree. Under make -j 2 the command's runs and the checks go side by side. The checks
# run one at a time, since each bad case reads the files of the check before it. The drop at the peak comes
# last, since its conservative case reads the power lists of both runs. A failing level or check does not stop
# the rest; the target fails at the end if any failed. signoff-1.0 signs off release 1.0 as before.
SIGNOFF_FLAGS ?= -j 8
SIGNOFF_STATUS = $(BUILD)/signoff_status
SIGNOFF_CHECKS = handoff handoff-bad handoff-sdc handoff-sdc-bad check-layout check-bumps xcheck xcheck-period-bad xcheck-reset-bad \
	scan-$(PARTITION) scan-$(TOP) scan-broken scan-ungated equiv-$(PARTITION) equiv-$(TOP) flat-timing flat-bad power \
	power-bad mbist-gate mbist-gate-fault mbist-gate-bad mbist-gate-fault-bad unload-table-bad mbist-gate-unload \
	mbist-gate-unload-bad
SIGNOFF_CHECKS_ECO = mbist-gate-fails mbist-gate-fails-bad mbist-gate-macros mbist-gate-macros-bad bench-export \
	bench-export-bad partition-idle partition-idle-bad
SIGNOFF_DROP = drop-peak drop-peak-bad top-drop-bad ir-peak-bad
ECO_SIGNOFF_RUNS = DROP_PARTITION_RUN=$(abspath $(BUILD))/signoff/$(PARTITION)_eco \
	DROP_TOP_RUN=$(abspath $(BUILD))/signoff/$(TOP)_eco
signoff_verdict = cat $(SIGNOFF_STATUS)/levels$(1) $(SIGNOFF_STATUS)/checks$(1); \
	grep -qx "levels 0" $(SIGNOFF_STATUS)/levels$(1) && grep -qx "checks 0" $(SIGNOFF_STATUS)/checks$(1)

.PHONY: signoff-1.0 signoff-levels-1.0 signoff-checks-1.0
signoff: signoff-levels signoff-checks
	$(ECO_MAKE) -j1 -k $(SIGNOFF_DROP) $(ECO_SIGNOFF_RUNS); status=$$?; \
	    $(call signoff_verdict,) && exit $$status; exit 1

signoff-levels: $(ECO)/$(PARTITION)/6_final.gds $(ECO)/$(TOP)/6_final.gds
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/levels
	status=0; \
	signoff run signoff/$(PARTITION)_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PARTITION)_eco || status=1; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco || status=1; \
	echo "levels $$status" > $(SIGNOFF_STATUS)/levels

signoff-checks: $(ECO)/$(PARTITION)/6_final.gds $(ECO)/$(TOP)/6_final.gds
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/checks
	status=0; \
	$(MAKE) -j1 -k eco-frozen eco-frozen-bad || status=1; \
	$(ECO_MAKE) -j1 -k $(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_ECO) $(ECO_SIGNOFF_RUNS) || status=1; \
	echo "checks $$status" > $(SIGNOFF_STATUS)/checks

signoff-1.0: signoff-levels-1.0 signoff-checks-1.0
	$(MAKE) -j1 -k $(SIGNOFF_DROP); status=$$?; $(call signoff_verdict,-1.0) && exit $$status; exit 1

signoff-levels-1.0: $(BUILD)/$(PARTITION)/6_final.gds $(BUILD)/$(TOP)/6_final.gds
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/levels-1.0
	status=0; \
	signoff run signoff/$(PARTITION).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PARTITION) || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	echo "levels $$status" > $(SIGNOFF_STATUS)/levels-1.0

signoff-checks-1.0: $(BUILD)/$(PARTITION)/6_final.gds $(BUILD)/$(TOP)/6_final.gds
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/checks-1.0
	$(MAKE) -j1 -k $(SIGNOFF_CHECKS); echo "checks $$?" > $(SIGNOFF_STATUS)/checks-1.0

# TOP STATIC DROP WITH THE PARTITIONS' CURRENT
# The sign-off command feeds each partition's whole current into the top's grid at one node. This analysis
# spreads it over the crossings of the top's M7 straps with the partition's pin straps, by the partition's
# own power map. The peak case takes the per-instance power of the peak run, a map for every partition copy,
# with 2.5 mW at each macro in place of its model power. The conservative case takes the lists of both
# sign-off runs, where each macro carries its model power and 2.5 mW. The partition is solved on its own routed
# database, fed at its pin straps. Both levels solve at 1 and 1.25 times.
DROP_PEAK_RUN ?= mbist
DROP_PEAK_MAPS = $(POWER_ROOT)/$(DROP_PEAK_RUN)/instances
DROP_PARTITION_RUN ?= $(BUILD)/signoff/$(PARTITION)
DROP_TOP_RUN ?= $(BUILD)/signoff/$(TOP)
DROP_SCRIPTS = scripts/drop_common.tcl scripts/partition_drop.tcl scripts/top_drop.tcl
DROP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LHE_THREADS=4 LHE_SCALES="1 1.25" \
	LHE_TOP_DEF=$(BUILD)/$(TOP)/6_final.def LHE_PARTITION_DEF=$(BUILD)/$(PARTITION)/6_final.def \
	LHE_PARTITION_LEF=$(BUILD)/$(PARTITION)/views/$(PARTITION).lef LHE_PARTITION_ODB=$(BUILD)/$(PARTITION)/6_final.odb \
	LHE_PARTITION_LIMITS=signoff/$(PARTITION).limits.toml LHE_TOP_LIMITS=signoff/$(TOP).limits.toml \
	LHE_BUMPS=signoff/$(TOP).bumps.toml LHE_COPIES="u_part0 u_part1 u_part2 u_part3"
DROP_PEAK_ENV = $(DROP_ENV) LHE_CASE=peak LHE_MACRO_POWER=replace \
	LHE_PARTITION_POWER=$(DROP_PEAK_MAPS)/%s.tsv LHE_TOP_POWER=$(DROP_PEAK_MAPS)/$(TOP).tsv
DROP_SIGNOFF_ENV = $(DROP_ENV) LHE_CASE=signoff LHE_MACRO_POWER=add \
	LHE_PARTITION_POWER=$(DROP_PARTITION_RUN)/power/instances.tsv LHE_TOP_POWER=$(DROP_TOP_RUN)/power/instances.tsv

# Each level against its share at the peak.
partition-drop: $(DROP_PEAK_MAPS)/$(TOP).tsv $(DROP_SCRIPTS)
	mkdir -p $(BUILD)/drop_peak
	$(DROP_PEAK_ENV) LHE_OUT=$(BUILD)/drop_peak/partition $(LAYOUT) scripts/partition_drop.tcl \
	    > $(BUILD)/drop_peak/partition.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|AT) |^power |^PARTITION DROP" $(BUILD)/drop_peak/partition.log; exit $$status

top-drop: $(DROP_PEAK_MAPS)/$(TOP).tsv $(DROP_SCRIPTS)
	mkdir -p $(BUILD)/drop_peak
	$(DROP_PEAK_ENV) LHE_OUT=$(BUILD)/drop_peak/top $(LAYOUT) scripts/top_drop.tcl \
	    > $(BUILD)/drop_peak/top.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|AT) |^power |^TOP DROP" $(BUILD)/drop_peak/top.log; exit $$status

# Both levels at the sign-off command's power, reported beside the peak case and held to no limit.
drop-signoff: $(DROP_SCRIPTS)
	mkdir -p $(BUILD)/drop_signoff
	$(DROP_SIGNOFF_ENV) LHE_OUT=$(BUILD)/drop_signoff/partition $(LAYOUT) scripts/partition_drop.tcl \
	    > $(BUILD)/drop_signoff/partition.log 2>&1 || { tail -5 $(BUILD)/drop_signoff/partition.log; exit 1; }
	grep -E "^(CONSERVATIVE|AT) |^power " $(BUILD)/drop_signoff/partition.log
	$(DROP_SIGNOFF_ENV) LHE_OUT=$(BUILD)/drop_signoff/top $(LAYOUT) scripts/top_drop.tcl \
	    > $(BUILD)/drop_signoff/top.log 2>&1 || { tail -5 $(BUILD)/drop_signoff/top.log; exit 1; }
	grep -E "^(CONSERVATIVE|AT) |^power " $(BUILD)/drop_signoff/top.log

# A single bump a net must fail.
top-drop-bad: $(DROP_PEAK_MAPS)/$(TOP).tsv $(DROP_SCRIPTS) tests/cases/top_bumps_single.toml
	mkdir -p $(BUILD)/drop_bad
	! $(DROP_PEAK_ENV) LHE_OUT=$(BUILD)/drop_bad/top LHE_BUMPS=tests/cases/top_bumps_single.toml \
	    $(LAYOUT) scripts/top_drop.tcl > $(BUILD)/drop_bad/top.log 2>&1
	grep -E "^(PASS|FAIL) |^TOP DROP" $(BUILD)/drop_bad/top.log
	grep -q "^TOP DROP FAIL" $(BUILD)/drop_bad/top.log

# STATIC DROP AT 1.25 TIMES PEAK
# Both levels of the peak case, each solved at 1.25 times its map, against 3% a rail together, and each
# against its share at the peak; the conservative case is printed beside them.
drop-peak:
	$(MAKE) $(OLD_FLAGS) -k partition-drop top-drop drop-signoff; status=$$?; $(MAKE) $(OLD_FLAGS) ir-peak || status=1; \
	    exit $$status

ir-peak: scripts/ir_peak.py
	python3 scripts/ir_peak.py --peak-partition $(BUILD)/drop_peak/partition/figures.json \
	    --peak-top $(BUILD)/drop_peak/top/figures.json --signoff-partition $(BUILD)/drop_signoff/partition/figures.json \
	    --signoff-top $(BUILD)/drop_signoff/top/figures.json --power $(POWER_ROOT)/figures.txt --run $(DROP_PEAK_RUN)

# A partition power list that does not match the layout must be refused.
drop-peak-bad: $(DROP_SCRIPTS) tests/cases/partition_power_stale.tsv
	mkdir -p $(BUILD)/drop_bad
	! $(DROP_PEAK_ENV) LHE_PARTITION_POWER=tests/cases/partition_power_stale.tsv LHE_OUT=$(BUILD)/drop_bad/partition \
	    $(LAYOUT) scripts/partition_drop.tcl > $(BUILD)/drop_bad/partition.log 2>&1
	grep -E "does not match the layout" $(BUILD)/drop_bad/partition.log

# A top drop of 2.1% at the peak, over the top's share, must fail.
ir-peak-bad: scripts/ir_peak.py tests/cases/ir_peak_high_top.json
	! python3 scripts/ir_peak.py --peak-partition $(BUILD)/drop_peak/partition/figures.json \
	    --peak-top tests/cases/ir_peak_high_top.json --signoff-partition $(BUILD)/drop_signoff/partition/figures.json \
	    --signoff-top $(BUILD)/drop_signoff/top/figures.json --power $(POWER_ROOT)/figures.txt --run $(DROP_PEAK_RUN) \
	    > $(BUILD)/ir_peak_bad.log
	cat $(BUILD)/ir_peak_bad.log
	grep -q "^FAIL top_VSS: 2.100% at peak" $(BUILD)/ir_peak_bad.log

# The top's bump feed points, generated from its routed DEF, must match the committed copy.
check-bumps: $(BUILD)/$(TOP)/6_final.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/$(TOP)/6_final.def --output $(BUILD)/$(TOP)/bumps.toml
	diff signoff/lhe_top.bumps.toml $(BUILD)/$(TOP)/bumps.toml
