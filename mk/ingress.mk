# ============================================================================
# ingress.mk : uplink MACs, merge and classifier
# ============================================================================

INGRESS_BUILD := $(BUILD)/ingress
INGRESS_RTL   := $(sort $(wildcard rtl/uplink/*.v rtl/classify/*.v)) \
                 rtl/common/async_fifo.v rtl/common/cdc_sync.v rtl/common/ram_sdp.v \
                 rtl/common/reset_sync.v rtl/common/skid_buffer.v rtl/common/toggle_handshake.v
INGRESS_VLT   := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 -Irtl/include

.PHONY: ingress-test ingress-lint ingress-ooc ingress-test-classify ingress-test-classify-fault \
        ingress-test-uplink ingress-classify-area ingress-tx-equiv

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------

ingress-test-classify:
	@mkdir -p $(INGRESS_BUILD)
	$(PYTHON) tests/classify/gen_classify.py --seed 1 --out $(INGRESS_BUILD)/classify_script.txt
	verilator $(INGRESS_VLT) --top-module tb_classify -o tb_classify -Mdir $(INGRESS_BUILD)/classify_obj \
	    tests/classify/tb_classify.sv $(INGRESS_RTL) > $(INGRESS_BUILD)/classify_build.log 2>&1 \
	    || { tail -20 $(INGRESS_BUILD)/classify_build.log; exit 1; }
	$(INGRESS_BUILD)/classify_obj/tb_classify +script=$(INGRESS_BUILD)/classify_script.txt \
	    | tee $(INGRESS_BUILD)/classify.log
	@grep -q "^classify: [1-9][0-9]* passed, 0 failed" $(INGRESS_BUILD)/classify.log

# The carried-entry case must fail on a copy of the classifier whose lookups
# ignore the carried register.
CLASSIFY_FAULT := $(INGRESS_BUILD)/classify_fault

ingress-test-classify-fault:
	@rm -rf $(CLASSIFY_FAULT) && mkdir -p $(CLASSIFY_FAULT)/rtl
	cp rtl/classify/*.v $(CLASSIFY_FAULT)/rtl/
	sed -i 's/<= overflow_hit || carried_hit;/<= overflow_hit;/' $(CLASSIFY_FAULT)/rtl/classify_top.v
	@! cmp -s rtl/classify/classify_top.v $(CLASSIFY_FAULT)/rtl/classify_top.v \
	    || { echo "classify fault: not planted"; exit 1; }
	$(PYTHON) tests/classify/gen_classify.py --seed 1 --out $(CLASSIFY_FAULT)/script.txt
	verilator $(INGRESS_VLT) --top-module tb_classify -o tb_classify -Mdir $(CLASSIFY_FAULT)/obj \
	    tests/classify/tb_classify.sv $(CLASSIFY_FAULT)/rtl/*.v rtl/uplink/ingress_fifo.v \
	    > $(CLASSIFY_FAULT)/build.log 2>&1 || { tail -20 $(CLASSIFY_FAULT)/build.log; exit 1; }
	$(CLASSIFY_FAULT)/obj/tb_classify +script=$(CLASSIFY_FAULT)/script.txt > $(CLASSIFY_FAULT)/run.log
	@grep -q "^classify: [0-9]* passed, [1-9][0-9]* failed" $(CLASSIFY_FAULT)/run.log \
	    || { echo "classify fault: carried-register fault not caught"; exit 1; }
	@echo "classify fault: caught, $$(grep "^classify:" $(CLASSIFY_FAULT)/run.log)"

ingress-test-uplink:
	@mkdir -p $(INGRESS_BUILD)
	verilator $(INGRESS_VLT) --top-module tb_uplink -o tb_uplink -Mdir $(INGRESS_BUILD)/uplink_obj \
	    tests/uplink/tb_uplink.sv $(INGRESS_RTL) > $(INGRESS_BUILD)/uplink_build.log 2>&1 \
	    || { tail -20 $(INGRESS_BUILD)/uplink_build.log; exit 1; }
	$(INGRESS_BUILD)/uplink_obj/tb_uplink | tee $(INGRESS_BUILD)/uplink.log
	@grep -q "^uplink: [1-9][0-9]* passed, 0 failed" $(INGRESS_BUILD)/uplink.log

ingress-test: ingress-test-classify ingress-test-classify-fault ingress-test-uplink

# The pipelined transmit side is run beside the version of commit 034a88f on
# random mailbox traffic with resets, and must match it on every edge. A copy
# that ends the data a byte late must fail.
TX_EQUIV          := $(INGRESS_BUILD)/tx_equiv
TX_EQUIV_RTL      := rtl/common/cdc_sync.v rtl/common/reset_sync.v rtl/common/toggle_handshake.v
TX_EQUIV_BASELINE := 034a88f

ingress-tx-equiv:
	@rm -rf $(TX_EQUIV) && mkdir -p $(TX_EQUIV)/fault
	git show $(TX_EQUIV_BASELINE):rtl/uplink/uplink_tx.v \
	    | sed 's/^module uplink_tx /module uplink_tx_reference /' > $(TX_EQUIV)/uplink_tx_reference.v
	@grep -q "^module uplink_tx_reference " $(TX_EQUIV)/uplink_tx_reference.v \
	    || { echo "tx equiv: no reference module"; exit 1; }
	sed 's/data_last <= remaining == 11.d1;/data_last <= remaining == 11'"'"'d0;/' rtl/uplink/uplink_tx.v > $(TX_EQUIV)/fault/uplink_tx.v
	@! cmp -s rtl/uplink/uplink_tx.v $(TX_EQUIV)/fault/uplink_tx.v || { echo "tx equiv: fault not planted"; exit 1; }
	verilator $(INGRESS_VLT) --top-module tb_uplink_tx_equiv -o tb -Mdir $(TX_EQUIV)/obj \
	    tests/uplink/tb_uplink_tx_equiv.sv rtl/uplink/uplink_tx.v $(TX_EQUIV)/uplink_tx_reference.v $(TX_EQUIV_RTL) \
	    > $(TX_EQUIV)/build.log 2>&1 || { tail -20 $(TX_EQUIV)/build.log; exit 1; }
	verilator $(INGRESS_VLT) --top-module tb_uplink_tx_equiv -o tb -Mdir $(TX_EQUIV)/fault/obj \
	    tests/uplink/tb_uplink_tx_equiv.sv $(TX_EQUIV)/fault/uplink_tx.v $(TX_EQUIV)/uplink_tx_reference.v $(TX_EQUIV_RTL) \
	    > $(TX_EQUIV)/fault/build.log 2>&1 || { tail -20 $(TX_EQUIV)/fault/build.log; exit 1; }
	$(TX_EQUIV)/fault/obj/tb > $(TX_EQUIV)/fault/run.log
	@grep -q "^uplink_tx_equiv: [0-9]* passed, [1-9][0-9]* failed" $(TX_EQUIV)/fault/run.log \
	    || { echo "tx equiv: late end of data not caught"; exit 1; }
	@echo "tx equiv fault: caught, $$(grep "^uplink_tx_equiv:" $(TX_EQUIV)/fault/run.log)"
	$(TX_EQUIV)/obj/tb | tee $(TX_EQUIV)/run.log
	@grep -q "^uplink_tx_equiv: [1-9][0-9]* passed, 0 failed" $(TX_EQUIV)/run.log

TEST_STEPS += ingress-test

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

INGRESS_TOPS := classify_top uplink_rx uplink_merge uplink_tx

ingress-lint:
	@for top in $(INGRESS_TOPS); do \
	    echo "lint $$top"; \
	    verilator --lint-only -Wall -Irtl/include tests/uplink/lint.vlt --top-module $$top $(INGRESS_RTL) || exit 1; \
	done

LINT_TARGETS += ingress-lint
TEST_STEPS   += ingress-lint

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

# The receive MAC and the transmit side are timed a third above their 125 MHz
# clocks, and the core-side parts a third above 90 MHz. ingress_chain joins
# both receive stores, the merge and the classifier as in the core.
INGRESS_OOC ?= classify_top:120 uplink_rx_mac:167 uplink_rx_store:120 uplink_tx:167 ingress_chain:120
INGRESS_OOC_RTL := $(INGRESS_RTL) tests/uplink/ingress_chain.v

ingress-ooc:
	@mkdir -p $(INGRESS_BUILD)/ooc
	@status=0; \
	for pair in $(INGRESS_OOC); do \
	    top=$${pair%%:*}; freq=$${pair##*:}; \
	    yosys -q -l $(INGRESS_BUILD)/ooc/$$top.synth.log \
	        -p "read_verilog -sv -Irtl/include $(INGRESS_OOC_RTL); synth_ecp5 -nowidelut -top $$top -json $(INGRESS_BUILD)/ooc/$$top.json; tee -o $(INGRESS_BUILD)/ooc/$$top.stat.txt stat" \
	        || { echo "$$top: synthesis failed"; status=1; continue; }; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq $$freq \
	        --json $(INGRESS_BUILD)/ooc/$$top.json --log $(INGRESS_BUILD)/ooc/$$top.pnr.log > /dev/null 2>&1 \
	        || { echo "$$top: FAIL at $$freq MHz"; grep "Max frequency" $(INGRESS_BUILD)/ooc/$$top.pnr.log | tail -2; status=1; continue; }; \
	    grep -q "Max frequency" $(INGRESS_BUILD)/ooc/$$top.pnr.log || { echo "$$top: no timing report"; status=1; continue; }; \
	    echo "$$top: $$(grep 'Max frequency' $(INGRESS_BUILD)/ooc/$$top.pnr.log | tail -1 | sed 's/^Info: *//')"; \
	    grep -E "DP16KD|TRELLIS_COMB|TRELLIS_FF|TRELLIS_DPR16X4" $(INGRESS_BUILD)/ooc/$$top.stat.txt | tail -4 | sed 's/^/    /'; \
	done; \
	exit $$status

OOC_TARGETS += ingress-ooc

# ----------------------------------------------------------------------------
# Classifier area by module
# ----------------------------------------------------------------------------

ingress-classify-area:
	@mkdir -p $(INGRESS_BUILD)/area
	yosys -q -l $(INGRESS_BUILD)/area/classify.log \
	    -p "read_verilog -sv -Irtl/include rtl/classify/*.v rtl/uplink/ingress_fifo.v; synth_ecp5 -nowidelut -noflatten -top classify_top; tee -o $(INGRESS_BUILD)/area/classify.stat.txt stat"
	@grep -E "^=== |LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" $(INGRESS_BUILD)/area/classify.stat.txt
