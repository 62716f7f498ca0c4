# ============================================================================
# sched.mk : slot scheduler lint, testbench and out-of-context timing
# ============================================================================

SCHED_BUILD := $(BUILD)/sched
SCHED_RTL   := $(sort $(wildcard rtl/sched/*.v)) rtl/common/skid_buffer.v
SCHED_TB    := tests/sched/tb_sched.sv
SCHED_FREQ  ?= 120

.PHONY: sched-lint sched-test sched-test-negative sched-mutants sched-mutants-selftest \
        sched-cutoff-formal sched-cutoff-formal-negative sched-copies-check \
        sched-ooc sched-ooc-booking sched-ooc-port sched-ooc-top

LINT_TARGETS += sched-lint
TEST_STEPS   += sched-test
OOC_TARGETS  += sched-ooc

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
sched-lint:
	verilator --lint-only -Wall --top-module sched_top $(SCHED_RTL)

# ----------------------------------------------------------------------------
# Testbench (Verilator, timing mode)
# ----------------------------------------------------------------------------
sched-test:
	@mkdir -p $(SCHED_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module tb_sched -Mdir $(SCHED_BUILD)/vobj \
	    $(SCHED_RTL) $(SCHED_TB) > $(SCHED_BUILD)/verilate.log 2>&1 \
	    || { tail -30 $(SCHED_BUILD)/verilate.log; exit 1; }
	$(SCHED_BUILD)/vobj/Vtb_sched | tee $(SCHED_BUILD)/tb.log
	@grep -q "^SCHED TB PASS" $(SCHED_BUILD)/tb.log
	@! grep -q "ERROR" $(SCHED_BUILD)/tb.log

# The slice in front of the banks leaves held handles out of walk_empty in a
# copy, and the bench must then see an entry land after its map started.
SCHED_NEG := $(SCHED_BUILD)/negative

sched-test-negative:
	@mkdir -p $(SCHED_NEG)
	sed -e '/!(head_mask\[p\] && head_tag/d' -e '/!(spare_full && spare_mask\[p\]/d' \
	    -e 's/bank_walk_empty\[p\*8 + t\] &&$$/bank_walk_empty[p*8 + t];/' \
	    rtl/sched/sched_list_slice.v > $(SCHED_NEG)/sched_list_slice.v
	@test $$(diff rtl/sched/sched_list_slice.v $(SCHED_NEG)/sched_list_slice.v | grep -c '^<') -eq 3 \
	    || { echo "sched-test-negative: the walk_empty mask of the slice was not found"; exit 1; }
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module tb_sched -Mdir $(SCHED_NEG)/vobj \
	    $(filter-out rtl/sched/sched_list_slice.v,$(SCHED_RTL)) $(SCHED_NEG)/sched_list_slice.v $(SCHED_TB) \
	    > $(SCHED_NEG)/verilate.log 2>&1 || { tail -30 $(SCHED_NEG)/verilate.log; exit 1; }
	-$(SCHED_NEG)/vobj/Vtb_sched > $(SCHED_NEG)/tb.log
	@grep -m1 "walk entry after its map started" $(SCHED_NEG)/tb.log \
	    || { echo "sched-test-negative: a handle left out of walk_empty went unseen"; exit 1; }
	@echo "sched-test-negative: late walk entry caught"

TEST_STEPS += sched-test-negative

# ----------------------------------------------------------------------------
# Decoded cutoff timer state, k-induction
# ----------------------------------------------------------------------------
sched-cutoff-formal:
	@mkdir -p $(SCHED_BUILD)
	rm -rf $(SCHED_BUILD)/cutoff_prove
	cd tests/sched && timeout 300 sby -f -d $(abspath $(SCHED_BUILD))/cutoff_prove cutoff.sby > /dev/null
	@grep -h "summary: successful\|DONE" $(SCHED_BUILD)/cutoff_prove/logfile.txt | tail -2
	@grep -q "^PASS" $(SCHED_BUILD)/cutoff_prove/status

# A copy in which armed rises one cycle before the holdoff ends must fail.
SCHED_FNEG := $(SCHED_BUILD)/cutoff_negative

sched-cutoff-formal-negative:
	rm -rf $(SCHED_FNEG)
	@mkdir -p $(SCHED_FNEG)
	sed "s/armed      <= (holdoff == 3'd1);/armed      <= (holdoff == 3'd2);/" \
	    rtl/sched/sched_cutoff.v > $(SCHED_FNEG)/sched_cutoff.v
	@! cmp -s rtl/sched/sched_cutoff.v $(SCHED_FNEG)/sched_cutoff.v \
	    || { echo "sched-cutoff-formal-negative: the armed update was not found"; exit 1; }
	sed 's#../../rtl/sched/##' tests/sched/cutoff.sby > $(SCHED_FNEG)/cutoff.sby
	cp tests/sched/cutoff_harness.sv $(SCHED_FNEG)/
	-cd $(SCHED_FNEG) && timeout 300 sby -f -d prove cutoff.sby > /dev/null
	@grep -q "^FAIL" $(SCHED_FNEG)/prove/status \
	    || { echo "sched-cutoff-formal-negative: early armed not rejected"; exit 1; }
	@echo "sched-cutoff-formal-negative: early armed rejected"

TEST_STEPS += sched-cutoff-formal sched-cutoff-formal-negative

# ----------------------------------------------------------------------------
# Planted faults (outside CI, about three and a half minutes on two cores)
# ----------------------------------------------------------------------------
sched-mutants:
	$(PYTHON) tests/sched/mutants.py --build $(SCHED_BUILD)/mutants --jobs 2

# A copy that differs only in a comment must be reported as not caught.
sched-mutants-selftest:
	@mkdir -p $(SCHED_BUILD)/mutants-selftest
	! $(PYTHON) tests/sched/mutants.py --selftest --build $(SCHED_BUILD)/mutants-selftest \
	    > $(SCHED_BUILD)/mutants-selftest/result.log
	@grep "no_change: 'copy slice at a key switch' passed with the fault planted" \
	    $(SCHED_BUILD)/mutants-selftest/result.log \
	    || { cat $(SCHED_BUILD)/mutants-selftest/result.log; exit 1; }

# ----------------------------------------------------------------------------
# Reset and register copies in the synthesized image (after make synth)
# ----------------------------------------------------------------------------
sched-copies-check:
	$(PYTHON) tests/sched/check_copies.py --netlist $(BUILD)/flow/replicator.json

# ----------------------------------------------------------------------------
# Out-of-context timing, booking step and one port
# ----------------------------------------------------------------------------
sched-ooc: sched-ooc-booking sched-ooc-port sched-ooc-top
	$(PYTHON) tests/sched/ooc_summary.py $(SCHED_FREQ) $(SCHED_BUILD)/ooc/booking_pnr.log \
	    $(SCHED_BUILD)/ooc/port_pnr.log $(SCHED_BUILD)/ooc/top_pnr.log

sched-ooc-booking:
	@mkdir -p $(SCHED_BUILD)/ooc
	yosys -q -l $(SCHED_BUILD)/ooc/booking_yosys.log \
	    -p "read_verilog -sv rtl/sched/sched_booking.v" \
	    -p "synth_ecp5 -nowidelut -top sched_booking -json $(SCHED_BUILD)/ooc/booking.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(SCHED_FREQ) --json $(SCHED_BUILD)/ooc/booking.json \
	    -l $(SCHED_BUILD)/ooc/booking_pnr.log > /dev/null 2>&1 || true

sched-ooc-port:
	@mkdir -p $(SCHED_BUILD)/ooc
	yosys -q -l $(SCHED_BUILD)/ooc/port_yosys.log \
	    -p "read_verilog -sv rtl/common/skid_buffer.v rtl/sched/sched_list_ram.v rtl/sched/sched_frame_tracker.v rtl/sched/sched_port.v" \
	    -p "synth_ecp5 -nowidelut -top sched_port -json $(SCHED_BUILD)/ooc/port.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(SCHED_FREQ) --json $(SCHED_BUILD)/ooc/port.json \
	    -l $(SCHED_BUILD)/ooc/port_pnr.log > /dev/null 2>&1 || true

sched-ooc-top:
	@mkdir -p $(SCHED_BUILD)/ooc
	yosys -q -l $(SCHED_BUILD)/ooc/top_yosys.log \
	    -p "read_verilog -sv $(SCHED_RTL)" \
	    -p "synth_ecp5 -nowidelut -top sched_top -json $(SCHED_BUILD)/ooc/top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(SCHED_FREQ) --json $(SCHED_BUILD)/ooc/top.json \
	    -l $(SCHED_BUILD)/ooc/top_pnr.log > /dev/null 2>&1 || true
