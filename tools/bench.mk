# BENCH RUNS OUTSIDE THE SIGN-OFF LIST
# The sign-off command takes twelve runs of the top-level bench at most, so the run of MBIST started during an
# export goes in poppy here, on the RTL. The partition's idle flag during its walk is a unit bench at the
# partition's ports, since the top masks it. Each bad case takes the ECO's patch for its fault back from a copy
# of the RTL, and the run must fail there.
BENCH_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/bench
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TIMEOUT ?= 1800
ECO_PATCH_DIR ?= eco
BENCH_TOP_FILES = $(shell python3 -c "import json; print(*json.load(open('designs/lhe_top.json'))['bench']['files'])")
BENCH_SIM = timeout $(BENCH_TIMEOUT) $(SIMULATOR) --threads 4 --build-threads 4 --timescale 1ns/1ps

# The kit's cell file, for the clock gate's cell, sets its own timescale and is read last.
bench_files = python3 scripts/filelist.py $(2) | sed 's|^rtl/|$(1)/|'; ls models/*.v

$(BENCH_ROOT)/%/rtl.stamp: FORCE
	rm -rf $(BENCH_ROOT)/$*/rtl
	mkdir -p $(BENCH_ROOT)/$*
	cp -r rtl $(BENCH_ROOT)/$*/rtl
	if [ $* = release ]; then \
	  for patch in export_framing_rtl.patch walk_idle_rtl.patch; do \
	    patch -R -s -p1 -d $(BENCH_ROOT)/$* < $(ECO_PATCH_DIR)/$$patch || exit 1; \
	  done; \
	fi
	touch $@

$(BENCH_ROOT)/%/top.f: $(BENCH_ROOT)/%/rtl.stamp
	($(call bench_files,$(BENCH_ROOT)/$*/rtl,designs/lhe_top.json); printf '%s\n' $(BENCH_TOP_FILES) $(BENCH_CELLS)) > $@

$(BENCH_ROOT)/%/partition.f: $(BENCH_ROOT)/%/rtl.stamp
	($(call bench_files,$(BENCH_ROOT)/$*/rtl,designs/lhe_partition.json); \
	    printf '%s\n' tests/unit/partition_idle_tb.sv $(BENCH_CELLS)) > $@

# EXPORT FRAMING UNDER MBIST
bench_export = $(BENCH_SIM) -f $(BENCH_ROOT)/$(1)/top.f --top lhe_tb --cache $(BENCH_ROOT)/$(1)/cache \
	+test=mbist_export +period_ns=0.714 > $(BENCH_ROOT)/$(1)/export.log 2>&1

.PHONY: bench-export bench-export-bad partition-idle partition-idle-bad
bench-export: $(BENCH_ROOT)/current/top.f
	$(call bench_export,current); status=$$?; grep -E "^(TEST|MISMATCH|BENCH)" $(BENCH_ROOT)/current/export.log; \
	    exit $$status
	test "$$(tail -1 $(BENCH_ROOT)/current/export.log)" = "BENCH PASS"

bench-export-bad: $(BENCH_ROOT)/release/top.f
	! $(call bench_export,release)
	grep -E "^(TEST|MISMATCH|BENCH)" $(BENCH_ROOT)/release/export.log
	grep -q "^MISMATCH start .*exp_tlast" $(BENCH_ROOT)/release/export.log
	grep -qx "BENCH FAIL" $(BENCH_ROOT)/release/export.log

# IDLE FLAG DURING THE WALK
# The bench's own count of cases comes last; at the built LANES and at the largest that the specification takes.
bench_idle = $(BENCH_SIM) -f $(BENCH_ROOT)/$(1)/partition.f --top partition_idle_tb -G LANES=$(2) \
	--cache $(BENCH_ROOT)/$(1)/cache_idle > $(BENCH_ROOT)/$(1)/idle_$(2).log 2>&1

partition-idle: $(BENCH_ROOT)/current/partition.f
	for lanes in 2 4; do \
	  $(call bench_idle,current,$$lanes) || { tail -5 $(BENCH_ROOT)/current/idle_$$lanes.log; exit 1; }; \
	  grep -E "^(PASS|FAIL) " $(BENCH_ROOT)/current/idle_$$lanes.log; \
	  grep -qE "^PASS LANES $$lanes: 512 cases" $(BENCH_ROOT)/current/idle_$$lanes.log || exit 1; \
	done

partition-idle-bad: $(BENCH_ROOT)/release/partition.f
	for lanes in 2 4; do \
	  ! $(call bench_idle,release,$$lanes) || exit 1; \
	  grep -E "^(PASS|FAIL) " $(BENCH_ROOT)/release/idle_$$lanes.log; \
	  grep -qE "^FAIL LANES $$lanes: .*pwr_idle 1 at walk edge" $(BENCH_ROOT)/release/idle_$$lanes.log || exit 1; \
	done
