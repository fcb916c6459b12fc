# GATE-LEVEL MBIST
# The routed netlists of both levels run the bench's MBIST tests in poppy, started and read through the TAP.
# These targets check the build as it stands and redo no stage of the flow.
MBIST_ROOT = $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/mbist
MBIST_THREADS ?= 4
MBIST_TIMEOUT ?= 5400
MBIST_LIMIT = 40000
MBIST_NETLISTS = $(BUILD)/lhe_top/6_final.v $(BUILD)/lhe_partition/6_final.v
MBIST_BENCH = $(shell python3 -c "import json; print(*json.load(open('designs/lhe_top.json'))['bench']['files'])")
MBIST_INPUTS = $(MBIST_ROOT)/files.f $(SCAN_CELLS)/cells.f $(SCAN_MODELS) $(MBIST_NETLISTS) rtl/lhe_pkg.sv \
	$(MBIST_BENCH)

# The start state is that of the power runs, every flop random and every variable 0, since from x the
# netlists accepted no event. The lock keeps to one whole-chip simulation at a time, also under make -j.
MBIST_SIM = flock $(MBIST_ROOT)/sim.lock timeout $(MBIST_TIMEOUT) $(SIMULATOR) -nospecify \
	--threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) --cache $(MBIST_ROOT)/cache \
	--timescale 1ns/1ps -initreg random:1 --x-initial 0 -f $(MBIST_ROOT)/files.f --top lhe_tb
MBIST_LINES = "^(TEST|MBIST_STATUS|FIGURE|MISMATCH|BENCH|cycles)|stuck at"

# FAULTS
# The flags are per group, not per macro: MBIST_STATUS [7:2] holds export buffer 1, export buffer 0 and
# u_part3 to u_part0, each partition's flag covering its 25 macros. The flags below are written in that order.
MBIST_FAULT_MACRO ?= u_part2.g_lane[1].u_lane.u_octable.g_sram[3]
MBIST_FAULT_FLAGS ?= 000100
MBIST_WRONG_FLAGS ?= 000010
MBIST_BAD_MACRO ?= u_packer.g_buffer[1]
MBIST_BAD_FLAGS ?= 100000

$(MBIST_ROOT)/files.f: FORCE
	mkdir -p $(dir $@)
	printf '%s\n' rtl/lhe_pkg.sv $(MBIST_BENCH) > $@.new
	echo -f $(SCAN_CELLS)/cells.f >> $@.new
	printf '%s\n' $(SCAN_MODELS) $(MBIST_NETLISTS) >> $@.new
	cmp -s $@.new $@ || cp $@.new $@
	rm -f $@.new

# PASSING RUN
# The bench's whole mbist run: the march with no fail flag, an abort and a second run with the same count.
.PHONY: mbist-gate mbist-gate-fault mbist-gate-bad mbist-gate-fault-bad
mbist-gate: $(MBIST_INPUTS)
	mkdir -p $(MBIST_ROOT)/gate
	rm -f $(MBIST_ROOT)/gate/status
	$(MBIST_SIM) +test=mbist --status $(MBIST_ROOT)/gate/status --status-ended \
	    > $(MBIST_ROOT)/gate/sim.log 2>&1; status=$$?; \
	    grep -E $(MBIST_LINES) $(MBIST_ROOT)/gate/sim.log; cat $(MBIST_ROOT)/gate/status; exit $$status
	grep -q "^finish " $(MBIST_ROOT)/gate/status
	grep -qx "BENCH PASS" $(MBIST_ROOT)/gate/sim.log
	! grep -E "^(MISMATCH|ERROR)|stuck at" $(MBIST_ROOT)/gate/sim.log
	awk '/^FIGURE mbist_cycles / {cycles = $$3} \
	    END {if (cycles == "" || cycles >= $(MBIST_LIMIT)) {print "MBIST FAIL: cycles " cycles; exit 1} \
	    print "MBIST PASS: " cycles " cycles, limit $(MBIST_LIMIT)"}' $(MBIST_ROOT)/gate/sim.log

# ONE FAULTY MACRO
# Exactly one model may report its stuck bit, and the bench compares the flags read through the TAP with the
# expected ones.
mbist-gate-fault: $(MBIST_INPUTS)
	mkdir -p $(MBIST_ROOT)/fault
	rm -f $(MBIST_ROOT)/fault/status
	$(MBIST_SIM) +test=mbist_flag '+sram_fault=$(MBIST_FAULT_MACRO)' +mbist_flags=$(MBIST_FAULT_FLAGS) \
	    --status $(MBIST_ROOT)/fault/status --status-ended > $(MBIST_ROOT)/fault/sim.log 2>&1; status=$$?; \
	    grep -E $(MBIST_LINES) $(MBIST_ROOT)/fault/sim.log; cat $(MBIST_ROOT)/fault/status; exit $$status
	grep -q "^finish " $(MBIST_ROOT)/fault/status
	grep -qx "BENCH PASS" $(MBIST_ROOT)/fault/sim.log
	! grep -E "^(MISMATCH|ERROR)" $(MBIST_ROOT)/fault/sim.log
	test $$(grep -c "stuck at" $(MBIST_ROOT)/fault/sim.log) -eq 1
	grep "stuck at" $(MBIST_ROOT)/fault/sim.log | tr -d '\\ ' | grep -qF '.$(MBIST_FAULT_MACRO).'
	grep -qE "^MBIST_STATUS 0x[0-9a-f]+, fail flags 0b$(MBIST_FAULT_FLAGS)$$" $(MBIST_ROOT)/fault/sim.log
	@echo "MBIST FAULT PASS: $(MBIST_FAULT_MACRO) sets flags 0b$(MBIST_FAULT_FLAGS) alone"

# BAD CASES
# Both runs must end at the bench's first mismatch, which must be the one named here, and not by a crash or
# the time-out. The passing run, given a faulty export buffer, must fail on its flags.
mbist-gate-bad: $(MBIST_INPUTS)
	mkdir -p $(MBIST_ROOT)/bad
	rm -f $(MBIST_ROOT)/bad/status
	! $(MBIST_SIM) +test=mbist '+sram_fault=$(MBIST_BAD_MACRO)' --stop-after-errors 1 \
	    --status $(MBIST_ROOT)/bad/status --status-ended > $(MBIST_ROOT)/bad/sim.log 2>&1
	grep -E $(MBIST_LINES) $(MBIST_ROOT)/bad/sim.log; cat $(MBIST_ROOT)/bad/status
	grep -q "^errors " $(MBIST_ROOT)/bad/status
	test $$(grep -c "stuck at" $(MBIST_ROOT)/bad/sim.log) -eq 1
	test "$$(grep -m1 '^MISMATCH' $(MBIST_ROOT)/bad/sim.log)" = "MISMATCH MBIST fail flags 0b$(MBIST_BAD_FLAGS)"
	@echo "MBIST BAD CASE: $(MBIST_BAD_MACRO) fails the passing run on flags 0b$(MBIST_BAD_FLAGS)"

# The fault run, told to expect another partition's flag, must fail on its flags.
mbist-gate-fault-bad: $(MBIST_INPUTS)
	mkdir -p $(MBIST_ROOT)/fault_bad
	rm -f $(MBIST_ROOT)/fault_bad/status
	! $(MBIST_SIM) +test=mbist_flag '+sram_fault=$(MBIST_FAULT_MACRO)' +mbist_flags=$(MBIST_WRONG_FLAGS) \
	    --stop-after-errors 1 --status $(MBIST_ROOT)/fault_bad/status --status-ended \
	    > $(MBIST_ROOT)/fault_bad/sim.log 2>&1
	grep -E $(MBIST_LINES) $(MBIST_ROOT)/fault_bad/sim.log; cat $(MBIST_ROOT)/fault_bad/status
	grep -q "^errors " $(MBIST_ROOT)/fault_bad/status
	test $$(grep -c "stuck at" $(MBIST_ROOT)/fault_bad/sim.log) -eq 1
	test "$$(grep -m1 '^MISMATCH' $(MBIST_ROOT)/fault_bad/sim.log)" = \
	    "MISMATCH MBIST fail flags 0b$(MBIST_FAULT_FLAGS), expected 0b$(MBIST_WRONG_FLAGS)"
	@echo "MBIST BAD CASE: flags 0b$(MBIST_WRONG_FLAGS) expected of $(MBIST_FAULT_MACRO) fail the fault run"

# COLLAR FLAG UNLOAD
# A run with one faulty macro, read through the TAP, then core_clk stopped low and the chains unloaded with
# no capture pulse. Every collar flag is read at its scan_out after the pulses of the unload table, and the
# flags of +unload_flags alone must read set.
UNLOAD_ROOT ?= $(MBIST_ROOT)/unload
UNLOAD_NETLISTS ?= $(BUILD)/lhe_top/6_final.v $(BUILD)/lhe_partition/6_final.v
UNLOAD_BENCH = rtl/lhe_pkg.sv tb/lhe_tb_pkg.sv tb/lhe_tb_tap.sv tests/scan/unload_tb.sv
UNLOAD_INPUTS = $(UNLOAD_ROOT)/files.f $(SCAN_CELLS)/cells.f $(SCAN_MODELS) $(UNLOAD_NETLISTS) $(UNLOAD_BENCH) \
	$(UNLOAD_TABLE)
UNLOAD_WRONG_MACRO ?= u_part2.g_lane[0].u_lane.u_octable.g_sram[3]
UNLOAD_SIM = flock $(MBIST_ROOT)/sim.lock timeout $(MBIST_TIMEOUT) $(SIMULATOR) -nospecify \
	--threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) --cache $(UNLOAD_ROOT)/cache \
	--timescale 1ns/1ps -initreg random:1 --x-initial 0 -f $(UNLOAD_ROOT)/files.f --top unload_tb \
	+unload_table=$(UNLOAD_TABLE)
UNLOAD_LINES = "^(TEST|MBIST_STATUS|UNLOAD|MISMATCH|BENCH|cycles)|stuck at"

$(UNLOAD_ROOT)/files.f: FORCE
	mkdir -p $(dir $@)
	printf '%s\n' $(UNLOAD_BENCH) > $@.new
	echo -f $(SCAN_CELLS)/cells.f >> $@.new
	printf '%s\n' $(SCAN_MODELS) $(UNLOAD_NETLISTS) >> $@.new
	cmp -s $@.new $@ || cp $@.new $@
	rm -f $@.new

.PHONY: mbist-gate-unload mbist-gate-unload-bad
mbist-gate-unload: $(UNLOAD_INPUTS)
	mkdir -p $(UNLOAD_ROOT)/fault
	rm -f $(UNLOAD_ROOT)/fault/status
	$(UNLOAD_SIM) '+sram_fault=$(MBIST_FAULT_MACRO)' '+unload_flags=$(MBIST_FAULT_MACRO)' \
	    --status $(UNLOAD_ROOT)/fault/status --status-ended > $(UNLOAD_ROOT)/fault/sim.log 2>&1; status=$$?; \
	    grep -E $(UNLOAD_LINES) $(UNLOAD_ROOT)/fault/sim.log; cat $(UNLOAD_ROOT)/fault/status; exit $$status
	grep -q "^finish " $(UNLOAD_ROOT)/fault/status
	grep -qx "BENCH PASS" $(UNLOAD_ROOT)/fault/sim.log
	! grep -E "^(MISMATCH|ERROR)" $(UNLOAD_ROOT)/fault/sim.log
	test $$(grep -c "stuck at" $(UNLOAD_ROOT)/fault/sim.log) -eq 1
	grep "stuck at" $(UNLOAD_ROOT)/fault/sim.log | tr -d '\\ ' | grep -qF '.$(MBIST_FAULT_MACRO).'
	grep -qx "UNLOAD PASS: 1 of 102 collar flags set, as named" $(UNLOAD_ROOT)/fault/sim.log
	grep "flag set: " $(UNLOAD_ROOT)/fault/sim.log | grep -qF 'UNLOAD $(MBIST_FAULT_MACRO)'
	@echo "MBIST UNLOAD PASS: the collar flag of $(MBIST_FAULT_MACRO) alone reads set"

# The same run, told to expect the flag of another macro in the same group, must stop at that flag, which
# reads clear, and not by a crash or the time-out.
mbist-gate-unload-bad: $(UNLOAD_INPUTS)
	mkdir -p $(UNLOAD_ROOT)/bad
	rm -f $(UNLOAD_ROOT)/bad/status
	! $(UNLOAD_SIM) '+sram_fault=$(MBIST_FAULT_MACRO)' '+unload_flags=$(UNLOAD_WRONG_MACRO)' \
	    --stop-after-errors 1 --status $(UNLOAD_ROOT)/bad/status --status-ended > $(UNLOAD_ROOT)/bad/sim.log 2>&1
	grep -E $(UNLOAD_LINES) $(UNLOAD_ROOT)/bad/sim.log; cat $(UNLOAD_ROOT)/bad/status
	grep -q "^errors " $(UNLOAD_ROOT)/bad/status
	test $$(grep -c "stuck at" $(UNLOAD_ROOT)/bad/sim.log) -eq 1
	grep -m1 '^MISMATCH' $(UNLOAD_ROOT)/bad/sim.log | grep -qF 'MISMATCH unload $(UNLOAD_WRONG_MACRO)'
	grep -m1 '^MISMATCH' $(UNLOAD_ROOT)/bad/sim.log | grep -q " flag clear, expected set (macro "
	@echo "MBIST UNLOAD BAD CASE: the flag of $(UNLOAD_WRONG_MACRO) expected with $(MBIST_FAULT_MACRO) faulty fails"

# ONE FAULTY MACRO OF EACH KIND (RELEASE 1.1)
# A flow table, a table SRAM and a bank in every partition, and each export buffer, one run each. The bench
# checks that MBIST_FAILS holds exactly the macro's own bit, and the target that the status names its group
# alone. Each case is written as macro:flags, the flags as in FAULTS above.
MBIST_MACRO_CASES ?= \
	u_part0.u_front.u_flow_table:000001 u_part0.g_lane[0].u_lane.u_octable.g_sram[0]:000001 u_part0.g_bank[0]:000001 \
	u_part1.u_front.u_flow_table:000010 u_part1.g_lane[1].u_lane.u_octable.g_sram[1]:000010 u_part1.g_bank[5]:000010 \
	u_part2.u_front.u_flow_table:000100 u_part2.g_lane[0].u_lane.u_octable.g_sram[2]:000100 u_part2.g_bank[10]:000100 \
	u_part3.u_front.u_flow_table:001000 u_part3.g_lane[1].u_lane.u_octable.g_sram[3]:001000 u_part3.g_bank[15]:001000 \
	u_packer.g_buffer[0]:010000 u_packer.g_buffer[1]:100000
MBIST_MACRO_BAD_CASE ?= u_part1.g_bank[5]:000010

# One case on the files of $(1) with the build cache $(3), in the folder $(2); a shell command that fails on
# any miss.
mbist_macro_case = macro=$${case%%:*}; flags=$${case\#\#*:}; out=$(2)/$$(echo "$$macro" | tr '[].' '__-'); \
	mkdir -p $$out; rm -f $$out/status; \
	flock $(MBIST_ROOT)/sim.lock timeout $(MBIST_TIMEOUT) $(SIMULATOR) -nospecify \
	    --threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) --cache $(3) \
	    --timescale 1ns/1ps -initreg random:1 --x-initial 0 -f $(1) --top lhe_tb \
	    +test=mbist_flag "+sram_fault=$$macro" "+mbist_flags=$$flags" --status $$out/status --status-ended \
	    > $$out/sim.log 2>&1; \
	grep -q "^finish " $$out/status && grep -qx "BENCH PASS" $$out/sim.log && \
	! grep -qE "^(MISMATCH|ERROR)" $$out/sim.log && \
	test $$(grep -c "stuck at" $$out/sim.log) -eq 1 && \
	grep "stuck at" $$out/sim.log | tr -d '\\ ' | grep -qF ".$$macro." && \
	grep -qE "^MBIST_STATUS 0x[0-9a-f]+, fail flags 0b$$flags$$" $$out/sim.log

.PHONY: mbist-gate-macros mbist-gate-macros-bad
mbist-gate-macros: $(MBIST_INPUTS)
	set -f; status=0; for case in $(MBIST_MACRO_CASES); do \
	    if $(call mbist_macro_case,$(MBIST_ROOT)/files.f,$(MBIST_ROOT)/macros,$(MBIST_ROOT)/cache); then \
	        echo "MBIST MACRO PASS: $$macro sets its own MBIST_FAILS bit and flags 0b$$flags alone"; \
	    else \
	        echo "MBIST MACRO FAIL: $$macro"; grep -E $(MBIST_LINES)"|^MBIST_FAILS" $$out/sim.log | tail -5; \
	        cat $$out/status; status=1; \
	    fi; \
	done; exit $$status

# The same case on release 1.0's netlists, which have no MBIST_FAILS, must fail on that register (and on
# MBIST_CYCLES, since 1.0 has no read-out).
mbist-gate-macros-bad: $(MBIST_ROOT)/fails_bad/files.f $(SCAN_CELLS)/cells.f $(MBIST_FAILS_BAD_NETLISTS)
	set -f; case=$(MBIST_MACRO_BAD_CASE); \
	    if $(call mbist_macro_case,$(MBIST_ROOT)/fails_bad/files.f,$(MBIST_ROOT)/macros_bad,$(MBIST_ROOT)/fails_bad/cache); then \
	        echo "MBIST MACRO BAD CASE NOT CAUGHT: $$macro on release 1.0's netlists"; exit 1; fi; \
	    grep "^MISMATCH" $$out/sim.log; \
	    grep -q "^MISMATCH MBIST_FAILS of the faulty macros: macros " $$out/sim.log && \
	    echo "MBIST MACRO BAD CASE: release 1.0's netlists fail $$macro on MBIST_FAILS"

# PER-MACRO FAIL REGISTER (RELEASE 1.1)
# The bench's MBIST_FAILS run on the final netlists: one faulty macro of each kind in several partitions and
# an export buffer, reads during and after runs, after the core reset and trst_n, and the aborts and starts
# around the drain and the read-out. Release 1.0's netlists, which have no such register, must fail it on
# MBIST_FAILS itself. That run goes to its end, so that it reaches the register after the first mismatch (on
# MBIST_CYCLES, since 1.0 has no read-out); it must finish with errors (status "ran N", N > 0), not crash or
# time out.
MBIST_FAILS_ARGS ?= +test=mbist_fails \
	'+sram_fault=u_part0.g_bank[1],u_part2.g_bank[3],u_part2.g_bank[15],u_part3.g_lane[0].u_lane.u_octable.g_sram[3],u_packer.g_buffer[1]' \
	+sram_fault_value=0
MBIST_RELEASE_1_0 ?= $(abspath $(BUILD)/..)
MBIST_FAILS_BAD_NETLISTS ?= $(MBIST_RELEASE_1_0)/lhe_top/6_final.v $(MBIST_RELEASE_1_0)/lhe_partition/6_final.v

.PHONY: mbist-gate-fails mbist-gate-fails-bad
mbist-gate-fails: $(MBIST_INPUTS)
	mkdir -p $(MBIST_ROOT)/fails
	rm -f $(MBIST_ROOT)/fails/status
	$(MBIST_SIM) $(MBIST_FAILS_ARGS) --status $(MBIST_ROOT)/fails/status --status-ended \
	    > $(MBIST_ROOT)/fails/sim.log 2>&1; status=$$?; \
	    grep -E $(MBIST_LINES)"|^MBIST_FAILS" $(MBIST_ROOT)/fails/sim.log | tail -12; cat $(MBIST_ROOT)/fails/status; \
	    exit $$status
	grep -q "^finish " $(MBIST_ROOT)/fails/status
	grep -qx "BENCH PASS" $(MBIST_ROOT)/fails/sim.log
	! grep -E "^(MISMATCH|ERROR)" $(MBIST_ROOT)/fails/sim.log
	@echo "MBIST FAILS PASS: every per-macro case of the bench on the final netlists"

$(MBIST_ROOT)/fails_bad/files.f: FORCE
	mkdir -p $(dir $@)
	printf '%s\n' rtl/lhe_pkg.sv $(MBIST_BENCH) > $@
	echo -f $(SCAN_CELLS)/cells.f >> $@
	printf '%s\n' $(SCAN_MODELS) $(MBIST_FAILS_BAD_NETLISTS) >> $@

mbist-gate-fails-bad: $(MBIST_ROOT)/fails_bad/files.f $(SCAN_CELLS)/cells.f $(MBIST_FAILS_BAD_NETLISTS)
	rm -f $(MBIST_ROOT)/fails_bad/status
	! flock $(MBIST_ROOT)/sim.lock timeout $(MBIST_TIMEOUT) $(SIMULATOR) -nospecify \
	    --threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) --cache $(MBIST_ROOT)/fails_bad/cache \
	    --timescale 1ns/1ps -initreg random:1 --x-initial 0 -f $(MBIST_ROOT)/fails_bad/files.f --top lhe_tb \
	    $(MBIST_FAILS_ARGS) --status $(MBIST_ROOT)/fails_bad/status --status-ended \
	    > $(MBIST_ROOT)/fails_bad/sim.log 2>&1
	grep -E "^(MISMATCH|BENCH)" $(MBIST_ROOT)/fails_bad/sim.log | head -5; cat $(MBIST_ROOT)/fails_bad/status
	grep -q "^finish " $(MBIST_ROOT)/fails_bad/status
	! grep -qx "ran 0" $(MBIST_ROOT)/fails_bad/status
	grep -q "^MISMATCH MBIST_FAILS after a complete run: macros " $(MBIST_ROOT)/fails_bad/sim.log
	@echo "MBIST FAILS BAD CASE: release 1.0's netlists fail the run on MBIST_FAILS"
