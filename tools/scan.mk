# SCAN FLUSH
# The routed netlists shift a pattern through every chain in poppy, in four states. These targets check the
# build as it stands and redo no stage of the flow.
SCAN_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/scan
SCAN_CELLS = $(SCAN_ROOT)/cells
SCAN_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(wildcard models/*.v)
SCAN_THREADS ?= 4
SCAN_BROKEN_CHAIN ?= 5
SCAN_SIM = poppy sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	--cache $(SCAN_ROOT)/cache

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT copies differ in their suffix. Flop and latch outputs get
# 20 ps so that a deeper branch of the zero-delay clock tree never samples its neighbour's new value. Fill,
# tap and decap cells have no model and become empty modules.
$(SCAN_CELLS)/cells.f: $(wildcard $(SCAN_STDCELL)/asap7sc7p5t_*_RVT_*.v)
	rm -rf $(SCAN_CELLS)
	mkdir -p $(SCAN_CELLS)
	for file in $^; do \
	  for flavor in R L SL; do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	        -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' \
	        $$file > $(SCAN_CELLS)/$${flavor}_$$(basename $$file); \
	    echo $(SCAN_CELLS)/$${flavor}_$$(basename $$file) >> $@.new; \
	  done; \
	done
	for flavor in R L SL; do \
	  for cell in FILLER FILLERxp5 TAPCELL DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $$cell $$flavor; \
	  done; \
	done > $(SCAN_CELLS)/physical.v
	echo $(SCAN_CELLS)/physical.v >> $@.new
	mv $@.new $@

# EXPECTED LENGTHS
# The chains are traced in the netlist first, and the testbench compares its measured lengths with them.
$(SCAN_ROOT)/lhe_partition/lengths.args: $(BUILD)/lhe_partition/6_final.v scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --top lhe_partition --plusargs $@ $< > $(SCAN_ROOT)/lhe_partition/trace.log
	cat $(SCAN_ROOT)/lhe_partition/trace.log

$(SCAN_ROOT)/lhe_top/lengths.args: $(BUILD)/lhe_top/6_final.v $(BUILD)/lhe_partition/6_final.v scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --top lhe_top --plusargs $@ $(BUILD)/lhe_top/6_final.v \
	    $(BUILD)/lhe_partition/6_final.v > $(SCAN_ROOT)/lhe_top/trace.log
	cat $(SCAN_ROOT)/lhe_top/trace.log

# FLUSH
SCAN_NETLISTS_lhe_partition = $(BUILD)/lhe_partition/6_final.v
SCAN_NETLISTS_lhe_top = $(BUILD)/lhe_top/6_final.v $(BUILD)/lhe_partition/6_final.v

.PHONY: scan-lhe_partition scan-lhe_top scan-broken
scan-lhe_partition scan-lhe_top: scan-%: $(SCAN_CELLS)/cells.f $(SCAN_ROOT)/%/lengths.args
	$(SCAN_SIM) -f $(SCAN_CELLS)/cells.f $(SCAN_MODELS) $(SCAN_NETLISTS_$*) tests/scan/scan_flush_tb.sv \
	    --top scan_flush_tb -G LEVEL='"$*"' -f $(SCAN_ROOT)/$*/lengths.args \
	    > $(SCAN_ROOT)/$*/flush.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|scan_out|lhe_|SCAN|[0-9]+ passed)" $(SCAN_ROOT)/$*/flush.log; exit $$status

# BROKEN CHAIN
# A copy of the partition with one scan input of a chain left open must fail the flush.
$(SCAN_ROOT)/broken/6_final.v: $(BUILD)/lhe_partition/6_final.v scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --top lhe_partition --open-chain $(SCAN_BROKEN_CHAIN) --output $@ $<

scan-broken: $(SCAN_CELLS)/cells.f $(SCAN_ROOT)/broken/6_final.v $(SCAN_ROOT)/lhe_partition/lengths.args
	! $(SCAN_SIM) -f $(SCAN_CELLS)/cells.f $(SCAN_MODELS) $(SCAN_ROOT)/broken/6_final.v \
	    tests/scan/scan_flush_tb.sv --top scan_flush_tb -G LEVEL='"lhe_partition"' \
	    -f $(SCAN_ROOT)/lhe_partition/lengths.args > $(SCAN_ROOT)/broken/flush.log 2>&1
	grep -E "^(FAIL|[0-9]+ passed)" $(SCAN_ROOT)/broken/flush.log
	grep -q "^FAIL scan_out\[$(SCAN_BROKEN_CHAIN)\]" $(SCAN_ROOT)/broken/flush.log
	! grep "^FAIL scan_out" $(SCAN_ROOT)/broken/flush.log | grep -v "^FAIL scan_out\[$(SCAN_BROKEN_CHAIN)\]"

# UNGATED OUTPUT
# A copy of the partition whose chain output ignores scan_en must fail the gated-output check.
SCAN_UNGATED_CHAIN ?= 3
$(SCAN_ROOT)/ungated/6_final.v: $(BUILD)/lhe_partition/6_final.v scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --top lhe_partition --ungate-output $(SCAN_UNGATED_CHAIN) --output $@ $<

.PHONY: scan-ungated
scan-ungated: $(SCAN_CELLS)/cells.f $(SCAN_ROOT)/ungated/6_final.v $(SCAN_ROOT)/lhe_partition/lengths.args
	! $(SCAN_SIM) -f $(SCAN_CELLS)/cells.f $(SCAN_MODELS) $(SCAN_ROOT)/ungated/6_final.v \
	    tests/scan/scan_flush_tb.sv --top scan_flush_tb -G LEVEL='"lhe_partition"' \
	    -f $(SCAN_ROOT)/lhe_partition/lengths.args > $(SCAN_ROOT)/ungated/flush.log 2>&1
	grep -E "^(FAIL|[0-9]+ passed)" $(SCAN_ROOT)/ungated/flush.log
	grep -q "^FAIL scan_out\[$(SCAN_UNGATED_CHAIN)\]: 1 with scan_en low" $(SCAN_ROOT)/ungated/flush.log
	! grep "^FAIL scan_out" $(SCAN_ROOT)/ungated/flush.log | grep -v "^FAIL scan_out\[$(SCAN_UNGATED_CHAIN)\]"
