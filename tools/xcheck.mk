# FOUR-STATE RESET CHECK
# lhe_top from an unknown start in poppy: no control output may be X or Z once the resets are released.
XCHECK_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/xcheck
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_TIMESCALE ?= 1ns/1ps
XCHECK_PERIOD_PS = 714
XCHECK_DESIGN ?= designs/lhe_top.json

# The kit's cell file sets `timescale 1ns/10ps, which holds for every file read after it, so it is read after
# the RTL and the bench. They take XCHECK_TIMESCALE, at which the half period of 0.357 ns is exact.
$(XCHECK_ROOT)/files.f: FORCE
	mkdir -p $(dir $@)
	python3 scripts/filelist.py $(XCHECK_DESIGN) > $@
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

.PHONY: xcheck xcheck-period-bad xcheck-reset-bad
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

# A copy of the RTL with the reset of axil_bvalid taken out by a patch in tests/cases. With no AXI4-Lite
# transfer the register is never written, so the check must report it unknown (the x of 0x000, in the order
# rvalid, bvalid, arready, wready, awready) in every sample from axil_rst_n_out's release on, and report
# nothing else. The bench's closing line must be there, so that a crash or a cut-off run fails the case.
XCHECK_RESET_BAD = $(XCHECK_ROOT)/reset-bad

xcheck-reset-bad: tests/cases/xcheck_bvalid_no_reset.patch
	rm -rf $(XCHECK_RESET_BAD)
	mkdir -p $(XCHECK_RESET_BAD)
	cp -r rtl $(XCHECK_RESET_BAD)/
	patch -p1 -s -d $(XCHECK_RESET_BAD) < $<
	sed 's#"rtl/#"$(XCHECK_RESET_BAD)/rtl/#' designs/lhe_top.json > $(XCHECK_RESET_BAD)/lhe_top.json
	! $(MAKE) --no-print-directory xcheck XCHECK_ROOT=$(XCHECK_RESET_BAD) \
	    XCHECK_DESIGN=$(XCHECK_RESET_BAD)/lhe_top.json > $(XCHECK_RESET_BAD)/make.log 2>&1
	tail -3 $(XCHECK_RESET_BAD)/make.log
	grep -qx "$(XCHECK_RESET_BAD)/rtl/lhe_axil.sv" $(XCHECK_RESET_BAD)/files.f
	awk '/^ERROR: / {if (/: AXI4-Lite control unknown: 0x000$$/) bvalid++; else other++} \
	    /^XCHECK FAIL \(/ {failed = substr($$3, 2) + 0; samples = $$5; lines++} \
	    END {if (lines != 1 || bvalid < 1 || bvalid != failed || other > 0) \
	    {print "XCHECK RESET BAD FAIL: " bvalid + 0 " reports of axil_bvalid, " other + 0 " others, " \
	    failed + 0 " failures in " lines + 0 " closing lines"; exit 1} \
	    print "XCHECK RESET BAD PASS: axil_bvalid unknown in " bvalid " of " samples " samples, nothing else"}' \
	    $(XCHECK_RESET_BAD)/xcheck.log
