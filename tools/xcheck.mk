# FOUR-STATE RESET CHECK
# lhe_top from an unknown start in poppy: no control output may be X or Z once the resets are released.
XCHECK_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/xcheck

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_ROOT)
	echo $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(XCHECK_ROOT)/files.f
	python3 scripts/filelist.py designs/lhe_top.json >> $(XCHECK_ROOT)/files.f
	ls models/*.v >> $(XCHECK_ROOT)/files.f
	echo tb/xcheck_tb.sv >> $(XCHECK_ROOT)/files.f
	poppy sim -f $(XCHECK_ROOT)/files.f --top xcheck_tb --threads 4 > $(XCHECK_ROOT)/xcheck.log 2>&1
	grep -q "^XCHECK PASS" $(XCHECK_ROOT)/xcheck.log
