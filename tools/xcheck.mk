# FOUR-STATE RESET CHECK
# lhe_top from an unknown start in poppy: no control output may be X or Z once the resets are released.
XCHECK_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/xcheck
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_TIMESCALE ?= 1ns/1ps
XCHECK_PERIOD_PS = 714

# The kit's cell file sets `timescale 1ns/10ps, which holds for every file read after it, so it is read after
# the RTL and the bench. They take XCHECK_TIMESCALE, at which the half period of 0.357 ns is exact.
$(XCHECK_ROOT)/files.f: FORCE
	mkdir -p $(dir $@)
	python3 scripts/filelist.py designs/lhe_top.json > $@
	ls models/*.v >> $@
	printf '%s\n' tb/xcheck_tb.sv $(XCHECK_CELLS) tests/xcheck/clock_period.sv >> $@

# CLOCK PERIOD
# The monitor bound into the bench prints the shortest and the longest core_clk period in whole picoseconds.
XCHECK_PERIOD_CHECK = awk '$$1 == "PERIOD" && $$4 == "ps" && $$8 == "over" \
	{low = $$3; high = $$6; periods = $$9; lines++} \
	END {if (lines != 1 || low != $(XCHECK_PERIOD_PS) || high != $(XCHECK_PERIOD_PS) || periods < 1) \
	{print "XCHECK PERIOD FAIL: core_clk " low " ps to " high " ps over " periods " periods in " lines + 0 \
	" lines, not $(XCHECK_PERIOD_PS) ps"; exit 1} \
	print "XCHECK PERIOD PASS: core_clk " low " ps over " periods " periods"}'

.PHONY: xcheck xcheck-period-bad
xcheck: $(XCHECK_ROOT)/files.f
	$(SIMULATOR) -f $< --top xcheck_tb --threads 4 --timescale $(XCHECK_TIMESCALE) > $(XCHECK_ROOT)/xcheck.log 2>&1; \
	    status=$$?; grep -E "^(XCHECK|PERIOD) " $(XCHECK_ROOT)/xcheck.log; exit $$status
	grep -q "^XCHECK PASS" $(XCHECK_ROOT)/xcheck.log
	$(XCHECK_PERIOD_CHECK) $(XCHECK_ROOT)/xcheck.log

# BAD CASE
# At the cell file's 1ns/10ps the half period rounds to 0.36 ns, so core_clk runs at 720 ps. The period check
# must fail on that, while the X check of the same run still passes.
xcheck-period-bad:
	mkdir -p $(XCHECK_ROOT)/period-bad
	! $(MAKE) --no-print-directory xcheck XCHECK_ROOT=$(XCHECK_ROOT)/period-bad XCHECK_TIMESCALE=1ns/10ps \
	    > $(XCHECK_ROOT)/period-bad/make.log 2>&1
	cat $(XCHECK_ROOT)/period-bad/make.log
	grep -q "^XCHECK PASS" $(XCHECK_ROOT)/period-bad/xcheck.log
	grep -q "^XCHECK PERIOD FAIL: core_clk 720 ps to 720 ps " $(XCHECK_ROOT)/period-bad/make.log
