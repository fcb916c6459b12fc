# EQUIVALENCE
# The last netlist of each level is proved against a reference elaborated from the RTL. These targets check
# the build as it stands and redo no stage of the flow.
EQUIV_REFERENCE = gatesyn ref
EQUIV_THREADS ?= 8
EQUIV_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv
EQUIV_NLDM = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib*)))

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(1))))

# LEVELS
EQUIV_MACROS_lhe_partition = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
EQUIV_BLOCKS_lhe_partition =
EQUIV_CLOCKS_lhe_partition = core_clk
EQUIV_CONTROL_RULE_lhe_partition = on
EQUIV_BUDGET_lhe_partition = 900

# axil_clk is core_clk through the divider's clock gate, so it is not listed.
EQUIV_MACROS_lhe_top = fakeram7_256x256
EQUIV_BLOCKS_lhe_top = lhe_partition
EQUIV_CLOCKS_lhe_top = core_clk tck
EQUIV_CONTROL_RULE_lhe_top = off
EQUIV_BUDGET_lhe_top = 600

# LAST NETLISTS
# Both levels are routed, and their final stage writes the netlist.
equiv_netlist_lhe_partition = cp $(BUILD)/lhe_partition/6_final.v $(1)/in/last.v
equiv_netlist_lhe_top = cp $(BUILD)/lhe_top/6_final.v $(1)/in/last.v

.PHONY: equiv-lhe_partition equiv-lhe_top
equiv-lhe_partition equiv-lhe_top: equiv-%:
	rm -rf $(EQUIV_ROOT)/$*
	mkdir -p $(EQUIV_ROOT)/$*/in
	@sha256sum $$(python3 scripts/filelist.py designs/$*.json) | grep -vxFf $(BUILD)/$*/synth.inputs \
	    | sed 's/^[0-9a-f]* */warning: changed since synthesis: /' || true

# Reference
	$(EQUIV_REFERENCE) --top $* $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(EQUIV_MACROS_$*:%=$(EQUIV_NLDM)/%.lib)) \
	    $(addprefix --blackbox ,$(EQUIV_MACROS_$*) $(EQUIV_BLOCKS_$*)) --remove-port scan_out \
	    --findings $(EQUIV_ROOT)/$*/in/ref.findings -o $(EQUIV_ROOT)/$*/in/ref.v \
	    $$(python3 scripts/filelist.py designs/$*.json) > $(EQUIV_ROOT)/$*/reference.log 2>&1

# Netlist without the scan outputs and the fill cells
	$(call equiv_netlist_$*,$(EQUIV_ROOT)/$*)
	python3 tools/equiv_netlist.py --top $* --remove-port scan_out $(EQUIV_ROOT)/$*/in/last.v \
	    $(EQUIV_ROOT)/$*/in/netlist.v

# Hints
# The stages instantiate the blocks without defining them, so each copy gets the boxes' ports, or the checker
# reads none of them. Hints are only a guide and are never taken as proof.
	cp -r $(BUILD)/$*/synth_stages $(EQUIV_ROOT)/$*/in/stages
	for stage in $(EQUIV_ROOT)/$*/in/stages/*.v; do cat $(EQUIV_ROOT)/$*/in/ref.v.boxes >> $$stage; done

# Job
	sed -e "s|@TOP@|$*|" \
	    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_CELL_LIBS) $(EQUIV_MACROS_$*:%=$(EQUIV_NLDM)/%.lib))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$*))|" \
	    -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE_$*)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_$*)|" \
	    tools/equiv_job.yaml > $(EQUIV_ROOT)/$*/job.yaml

# Proof
	cd $(EQUIV_ROOT)/$* && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
