# POWER
# The routed netlists of both levels run the bench in poppy, which records the switching activity of every net
# over a window of steady operation. laypnr then reports the chip's power at the typical corner from each
# run's activity, and the checker compares the runs. These targets check the build as it stands and redo no
# stage of the flow.
POWER_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/power
POWER_THREADS ?= 4
POWER_RUNS = workload idle idle_awake mbist
POWER_BUILD ?= $(BUILD)
POWER_NETLISTS = $(POWER_BUILD)/lhe_top/6_final.v $(POWER_BUILD)/lhe_partition/6_final.v
POWER_SPEF = $(POWER_BUILD)/lhe_top/handoff/lhe_top_TT.spef $(POWER_BUILD)/lhe_partition/handoff/lhe_partition_TT.spef
POWER_BENCH = $(shell python3 -c "import json; print(*json.load(open('designs/lhe_top.json'))['bench']['files'])")

# Every flop starts from a random value, as silicon does, and every variable, the SRAM models' words
# included, from 0. Started from x, the netlist's ready outputs went to x within 100 cycles of the first
# event and no event was accepted.
POWER_SIM = timeout 1800 poppy sim -nospecify --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	--cache $(POWER_ROOT)/cache --timescale 1ns/1ps -initreg random:1 --x-initial 0
POWER_LAYOUT = timeout 1800 $(LAYOUT)

# WINDOWS
# Bench edges, 714 ps apart. Workload: traffic offered from edge 1,891, at full rate from 2,491 to 10,491.
# Idle: status reads with CTRL.awake set from edge 1,890 to 13,902, and with every partition asleep from
# 15,337 to 27,338, both in one run. MBIST: bist_active high from edge 12,599 to 17,732.
POWER_TEST_workload = workload
POWER_TEST_idle = idle
POWER_TEST_idle_awake = idle
POWER_TEST_mbist = mbist
POWER_WINDOW_workload = 3000 10000
POWER_WINDOW_idle = 17000 24000
POWER_WINDOW_idle_awake = 3000 10000
POWER_WINDOW_mbist = 13000 17000
power_from = $(shell echo $$((714 * $(word 1,$(POWER_WINDOW_$(1))))))
power_to = $(shell echo $$((714 * $(word 2,$(POWER_WINDOW_$(1))))))

.PHONY: power power-bad
power: $(foreach run,$(POWER_RUNS),$(POWER_ROOT)/$(run)/power.rpt) scripts/power_check.py
	python3 scripts/power_check.py --workload $(POWER_ROOT)/workload/power.rpt \
	    --idle $(POWER_ROOT)/idle/power.rpt --idle-awake $(POWER_ROOT)/idle_awake/power.rpt \
	    --mbist $(POWER_ROOT)/mbist/power.rpt --output $(POWER_ROOT)/figures.txt

# A hand-written idle report at 40% of the full load must fail the checker on its ratio.
power-bad: $(POWER_ROOT)/workload/power.rpt $(POWER_ROOT)/mbist/power.rpt scripts/power_check.py
	! python3 scripts/power_check.py --workload $(POWER_ROOT)/workload/power.rpt \
	    --idle tests/cases/power_idle_high.rpt --mbist $(POWER_ROOT)/mbist/power.rpt \
	    --output $(POWER_ROOT)/bad_figures.txt > $(POWER_ROOT)/bad_case.log 2>&1
	cat $(POWER_ROOT)/bad_case.log
	grep -q "^FAIL idle_ratio" $(POWER_ROOT)/bad_case.log

# INPUTS
# Stamped by content and path, so that a rebuilt level or another POWER_BUILD redoes the runs.
$(POWER_ROOT)/netlists.stamp: FORCE
	@scripts/stamp.sh $@ $(POWER_NETLISTS)

# The parasitics are the hand-off's, which must be written anew after a new layout: stale ones were read
# without a word once.
$(POWER_ROOT)/parasitics.stamp: $(POWER_ROOT)/netlists.stamp FORCE \
		$(if $(filter $(BUILD),$(POWER_BUILD)),$(BUILD)/lhe_top/handoff.done $(BUILD)/lhe_partition/handoff.done)
	@scripts/stamp.sh $@ $(POWER_NETLISTS) $(POWER_SPEF)

# ACTIVITY
# The run stops at the window's end by the time-out, so its status must say exactly that, and the log may hold
# no mismatch up to there.
$(POWER_ROOT)/%/activity.saif: $(POWER_ROOT)/netlists.stamp $(SCAN_CELLS)/cells.f $(SCAN_MODELS) \
		rtl/lhe_pkg.sv $(POWER_BENCH) scripts/saif_pins.py
	mkdir -p $(dir $@)
	rm -f $@ $(POWER_ROOT)/$*/nets.saif $(POWER_ROOT)/$*/status
	printf '%s\n' rtl/lhe_pkg.sv $(POWER_BENCH) > $(POWER_ROOT)/$*/files.f
	echo -f $(SCAN_CELLS)/cells.f >> $(POWER_ROOT)/$*/files.f
	printf '%s\n' $(SCAN_MODELS) $(POWER_NETLISTS) >> $(POWER_ROOT)/$*/files.f
	$(POWER_SIM) -f $(POWER_ROOT)/$*/files.f --top lhe_tb +test=$(POWER_TEST_$*) \
	    --activity $(POWER_ROOT)/$*/nets.saif --activity-scope lhe_tb.dut \
	    --activity-from $(call power_from,$*) -timeout $(call power_to,$*) \
	    --status $(POWER_ROOT)/$*/status --status-ended > $(POWER_ROOT)/$*/sim.log 2>&1; \
	    grep -qx "timeout $(call power_to,$*)" $(POWER_ROOT)/$*/status \
	    || { tail -20 $(POWER_ROOT)/$*/sim.log; cat $(POWER_ROOT)/$*/status; exit 1; }
	! grep -E "MISMATCH|ERROR|BENCH FAIL" $(POWER_ROOT)/$*/sim.log
	python3 scripts/saif_pins.py --saif $(POWER_ROOT)/$*/nets.saif --scope lhe_tb/dut --top lhe_top \
	    --output $@ $(POWER_NETLISTS)

# POWER REPORTS
$(POWER_ROOT)/%/power.rpt: $(POWER_ROOT)/%/activity.saif $(POWER_ROOT)/parasitics.stamp flow/power.tcl \
		flow/platform.tcl constraints/lhe_top.sdc
	rm -f $@
	LHE_CORNER=TT LHE_BUILD=$(POWER_BUILD) LHE_ACTIVITY=$< LHE_SCOPE=lhe_tb/dut LHE_REPORT=$@ \
	LHE_THREADS=$(POWER_THREADS) $(POWER_LAYOUT) flow/power.tcl > $(POWER_ROOT)/$*/power.log 2>&1
	test -s $@
	cat $@

# INSTANCE POWER
# The power of every cell in one run's window, a list for the top's own cells and one for each partition copy
# (u_part0.tsv to u_part3.tsv), for the static drop at the peak case. It reads the design as the report does.
$(POWER_ROOT)/%/instances/lhe_top.tsv: $(POWER_ROOT)/%/activity.saif $(POWER_ROOT)/parasitics.stamp \
		scripts/power_instances.tcl flow/power.tcl flow/platform.tcl constraints/lhe_top.sdc
	rm -rf $(dir $@)
	LHE_CORNER=TT LHE_BUILD=$(POWER_BUILD) LHE_ACTIVITY=$< LHE_SCOPE=lhe_tb/dut LHE_REPORT=$(dir $@)power.rpt \
	LHE_INSTANCES=$(dir $@) LHE_THREADS=$(POWER_THREADS) $(POWER_LAYOUT) scripts/power_instances.tcl \
	    > $(POWER_ROOT)/$*/instances.log 2>&1
	grep "^instances " $(POWER_ROOT)/$*/instances.log
	test -s $@

# One simulation and one layout session at a time, so that no more than two jobs run together
$(POWER_ROOT)/idle/activity.saif: | $(POWER_ROOT)/workload/activity.saif
$(POWER_ROOT)/idle_awake/activity.saif: | $(POWER_ROOT)/idle/activity.saif
$(POWER_ROOT)/mbist/activity.saif: | $(POWER_ROOT)/idle_awake/activity.saif
$(POWER_ROOT)/idle/power.rpt: | $(POWER_ROOT)/workload/power.rpt
$(POWER_ROOT)/idle_awake/power.rpt: | $(POWER_ROOT)/idle/power.rpt
$(POWER_ROOT)/mbist/power.rpt: | $(POWER_ROOT)/idle_awake/power.rpt
$(POWER_ROOT)/mbist/instances/lhe_top.tsv: | $(POWER_ROOT)/mbist/power.rpt
