# RESET BENCHES
# pwr_idle in reset at the partition's ports, at LANES 2 and 4, and the register values after reset at the
# top's ports, from a four-state start and from three random two-state starts of lhe_top (the RTL's own
# assertions are left out there, since a random start trips them before the reset has acted). Each bad case
# runs a copy of the RTL with one lost reset from tests/cases, and the bench must fail on it.
RESET_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/reset
RESET_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_SEEDS = 1 2 3
RESET_SIM = timeout 600 $(SIMULATOR) --threads 4 --build-threads 4 --timescale 1ns/1ps

# $(1): folder of the run, $(2): RTL folder. The kit's cell file, for the clock gate's cell, is read last.
reset_lists = mkdir -p $(1) && \
	(python3 scripts/filelist.py designs/lhe_partition.json | sed 's|^rtl/|$(2)/|'; ls models/*.v; \
	    printf '%s\n' tests/reset/partition_reset_tb.sv $(RESET_CELLS)) > $(1)/partition.f && \
	(python3 scripts/filelist.py designs/lhe_top.json | sed 's|^rtl/|$(2)/|'; ls models/*.v; \
	    printf '%s\n' tests/reset/top_reset_tb.sv $(RESET_CELLS)) > $(1)/top.f

# $(1): folder, $(2): LANES
reset_partition = $(RESET_SIM) -f $(1)/partition.f --top partition_reset_tb -G LANES=$(2) \
	--cache $(1)/cache_partition > $(1)/partition_$(2).log 2>&1
# $(1): folder, $(2): four or a seed
reset_top = $(RESET_SIM) -f $(1)/top.f --top top_reset_tb --cache $(1)/cache_top_$(2) \
	$$([ $(2) = four ] || echo --two-state=random:$(2) --two-state-module lhe_top --two-state-no-assert) \
	> $(1)/top_$(2).log 2>&1

.PHONY: reset-checks reset-checks-bad
reset-checks:
	rm -rf $(RESET_ROOT)/current
	$(call reset_lists,$(RESET_ROOT)/current,rtl)
	for lanes in 2 4; do \
	  $(call reset_partition,$(RESET_ROOT)/current,$$lanes) || { tail -5 $(RESET_ROOT)/current/partition_$$lanes.log; exit 1; }; \
	  grep -E "^(PASS|FAIL) " $(RESET_ROOT)/current/partition_$$lanes.log; \
	  grep -qx "PASS LANES $$lanes: 13 cases, 120 checks" $(RESET_ROOT)/current/partition_$$lanes.log || exit 1; \
	done
	for start in four $(RESET_SEEDS); do \
	  $(call reset_top,$(RESET_ROOT)/current,$$start) || { tail -5 $(RESET_ROOT)/current/top_$$start.log; exit 1; }; \
	  echo "top, start $$start: $$(tail -1 $(RESET_ROOT)/current/top_$$start.log)"; \
	  test "$$(tail -1 $(RESET_ROOT)/current/top_$$start.log)" = "PASS: 32 checks" || exit 1; \
	done

# pwr_idle without its reset must fail all 13 cases at both LANES, and each of the 12 that start with pwr_idle
# at 1 first at edge e + 1, on pwr_idle still 1. The upper half of LATE_SWEEPS without its reset must fail the four-state run on that register alone,
# and at least one of the random starts on it. A random start can also clear that half before the reset
# acts, since the reset synchronizer starts drawn too, and such a run passes; its line is printed.
reset-checks-bad:
	rm -rf $(RESET_ROOT)/bad_front $(RESET_ROOT)/bad_sweep
	for case in front:front_pwr_idle_no_reset sweep:sweep_late_high_no_reset; do \
	  mkdir -p $(RESET_ROOT)/bad_$${case%%:*} && cp -r rtl $(RESET_ROOT)/bad_$${case%%:*}/ && \
	  patch -p1 -s -d $(RESET_ROOT)/bad_$${case%%:*} < tests/cases/$${case#*:}.patch || exit 1; \
	done
	$(call reset_lists,$(RESET_ROOT)/bad_front,$(RESET_ROOT)/bad_front/rtl)
	grep -qx "$(RESET_ROOT)/bad_front/rtl/lhe_front.sv" $(RESET_ROOT)/bad_front/partition.f
	for lanes in 2 4; do \
	  ! $(call reset_partition,$(RESET_ROOT)/bad_front,$$lanes) || exit 1; \
	  grep -E "^(PASS|FAIL) " $(RESET_ROOT)/bad_front/partition_$$lanes.log; \
	  grep -q "^FAIL LANES $$lanes: 13 of 13 cases failed" $(RESET_ROOT)/bad_front/partition_$$lanes.log || exit 1; \
	  test $$(grep -c "^ERROR LANES $$lanes, rst_n low for [0-9]* edges, .*: pwr_idle 1 at edge e + 1 " \
	      $(RESET_ROOT)/bad_front/partition_$$lanes.log) -eq 12 || exit 1; \
	done
	$(call reset_lists,$(RESET_ROOT)/bad_sweep,$(RESET_ROOT)/bad_sweep/rtl)
	grep -qx "$(RESET_ROOT)/bad_sweep/rtl/lhe_sweep.sv" $(RESET_ROOT)/bad_sweep/top.f
	four=0; drawn=0; \
	for start in four $(RESET_SEEDS); do \
	  if $(call reset_top,$(RESET_ROOT)/bad_sweep,$$start); then status=passed; else status=failed; fi; \
	  echo "top, start $$start, $$status: $$(grep -E '^(PASS|FAIL)' $(RESET_ROOT)/bad_sweep/top_$$start.log)"; \
	  [ $$status = failed ] || continue; \
	  if [ $$start = four ]; then \
	    grep -q "^FAIL: 1 errors in 32 checks; first: after the first reset: LATE_SWEEPS (0x0018) reads 0xxxxx0000," \
	        $(RESET_ROOT)/bad_sweep/top_$$start.log && four=1; \
	  else \
	    grep -qE "^FAIL: 1 errors in 32 checks; first: after the first reset: LATE_SWEEPS \(0x0018\) reads 0x[0-9a-f]{4}0000," \
	        $(RESET_ROOT)/bad_sweep/top_$$start.log && drawn=$$((drawn + 1)); \
	  fi; \
	done; \
	[ $$four = 1 ] && [ $$drawn -ge 1 ] || { echo "RESET BAD FAIL: LATE_SWEEPS shown in the four-state run $$four time, in $$drawn random starts"; exit 1; }
	echo "RESET BAD PASS: both lost resets fail their bench"
