# ============================================================================
# buffer.mk : buffer manager and SRAM controller tests, lint and timing
# ============================================================================

BUFFER_BUILD  := $(BUILD)/buffer
BUFFER_RTL    := rtl/buffer/buf_copy.v rtl/buffer/buf_decide.v rtl/buffer/buf_manager.v rtl/buffer/buf_read_client.v rtl/buffer/buf_skid.v \
                 rtl/buffer/buf_sram_ctrl.v rtl/buffer/buf_top.v
BUFFER_COMMON := rtl/common/async_fifo.v rtl/common/ram_sdp.v \
                 rtl/common/reset_sync.v rtl/common/cdc_sync.v
BUFFER_TB     := tests/buffer/tb_buffer.sv tests/buffer/sram_nobl_model.v
BUFFER_VFLAGS := --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY

.PHONY: buffer-test buffer-test-negative buffer-lint buffer-ooc

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The shared async_fifo uses a name before its declaration, which Icarus
# rejects, so the testbench runs in Verilator.
$(BUFFER_BUILD)/tb/tb_buffer: $(BUFFER_TB) $(BUFFER_RTL) $(BUFFER_COMMON)
	@rm -rf $(BUFFER_BUILD)/tb; mkdir -p $(BUFFER_BUILD)/tb
	verilator $(BUFFER_VFLAGS) --top-module tb_buffer -Mdir $(BUFFER_BUILD)/tb -o tb_buffer \
	    $(BUFFER_TB) $(BUFFER_RTL) $(BUFFER_COMMON) > $(BUFFER_BUILD)/tb/build.log 2>&1 \
	    || { tail -30 $(BUFFER_BUILD)/tb/build.log; exit 1; }

buffer-test: $(BUFFER_BUILD)/tb/tb_buffer
	timeout 120 $< | tee $(BUFFER_BUILD)/test.log
	@grep -q "^buffer: [1-9][0-9]* passed, 0 failed" $(BUFFER_BUILD)/test.log

# Without the turnaround cycle the bus check must fail.
$(BUFFER_BUILD)/tb0/tb_buffer: $(BUFFER_TB) $(BUFFER_RTL) $(BUFFER_COMMON)
	@rm -rf $(BUFFER_BUILD)/tb0; mkdir -p $(BUFFER_BUILD)/tb0
	verilator $(BUFFER_VFLAGS) -GTURNAROUND=0 --top-module tb_buffer -Mdir $(BUFFER_BUILD)/tb0 -o tb_buffer \
	    $(BUFFER_TB) $(BUFFER_RTL) $(BUFFER_COMMON) > $(BUFFER_BUILD)/tb0/build.log 2>&1 \
	    || { tail -30 $(BUFFER_BUILD)/tb0/build.log; exit 1; }

buffer-test-negative: $(BUFFER_BUILD)/tb0/tb_buffer
	timeout 120 $< > $(BUFFER_BUILD)/negative.log 2>&1 || true
	@grep -q "ERROR direction change without a free cycle" $(BUFFER_BUILD)/negative.log \
	    && grep -q "^buffer: [0-9]* passed, [1-9][0-9]* failed" $(BUFFER_BUILD)/negative.log \
	    && echo "buffer-test-negative: the bus check fails without a turnaround cycle" \
	    || { tail -20 $(BUFFER_BUILD)/negative.log; exit 1; }

TEST_STEPS += buffer-test buffer-test-negative

# ----------------------------------------------------------------------------
# SRAM bus through the I/O cells
# ----------------------------------------------------------------------------

# The SRAM I/O cells of the top level and the testbench's device models, at
# the slow and the fast I/O corner. A read must reach sram_dq_in 4 cycles
# after sram_addr. Capturing at 5 cycles, dropping the free cycle at a change
# of direction and reading an unwritten word must each fail.
SRAM_BUS_SRC := tb/tb_env_pkg.sv tb/sram_model.sv tests/buffer/tb_sram_bus.sv rtl/top/top_sram_io.v \
                rtl/common/reset_sync.v
SRAM_BUS_SIM := $(wildcard tests/sim/*.v)

$(BUFFER_BUILD)/bus/%/tb_sram_bus: $(SRAM_BUS_SRC) $(SRAM_BUS_SIM)
	@rm -rf $(@D); mkdir -p $(@D)
	verilator $(BUFFER_VFLAGS) -Wno-TIMESCALEMOD -y tests/sim $(if $(filter fast,$*),+define+IO_FAST_CORNER) \
	    --top-module tb_sram_bus -Mdir $(@D) -o tb_sram_bus $(SRAM_BUS_SRC) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }

buffer-sram-bus: $(BUFFER_BUILD)/bus/slow/tb_sram_bus $(BUFFER_BUILD)/bus/fast/tb_sram_bus
	@status=0; \
	for corner in slow fast; do \
	    timeout 60 $(BUFFER_BUILD)/bus/$$corner/tb_sram_bus > $(BUFFER_BUILD)/bus/$$corner.log 2>&1; \
	    echo "$$corner: $$(grep '^sram-bus: latency' $(BUFFER_BUILD)/bus/$$corner.log)"; \
	    grep -q "^sram-bus: PASS, 0 errors" $(BUFFER_BUILD)/bus/$$corner.log || { grep ERROR $(BUFFER_BUILD)/bus/$$corner.log | head -5; status=1; }; \
	done; \
	exit $$status

buffer-sram-bus-negative: $(BUFFER_BUILD)/bus/slow/tb_sram_bus $(BUFFER_BUILD)/bus/fast/tb_sram_bus
	@status=0; \
	expect() { \
	    log=$(BUFFER_BUILD)/bus/$$1.log; shift; pattern=$$1; shift; \
	    timeout 60 "$$@" > $$log 2>&1; \
	    if grep -q "^sram-bus: FAIL" $$log && grep -q "$$pattern" $$log; then \
	        echo "buffer-sram-bus-negative: $$(basename $$log .log) caught: $$(grep -m1 "$$pattern" $$log | sed 's/^ *[0-9]* ERROR //')"; \
	    else \
	        echo "buffer-sram-bus-negative: $$(basename $$log .log) passed"; status=1; \
	    fi; \
	}; \
	expect late_slow "ERROR read of .* gave" $(BUFFER_BUILD)/bus/slow/tb_sram_bus +latency=5; \
	expect late_fast "ERROR read of .* gave" $(BUFFER_BUILD)/bus/fast/tb_sram_bus +latency=5; \
	expect no_turn "bus contention" $(BUFFER_BUILD)/bus/slow/tb_sram_bus +turnaround=0; \
	expect unwritten "never written" $(BUFFER_BUILD)/bus/slow/tb_sram_bus +fault=unwritten; \
	exit $$status

.PHONY: buffer-sram-bus buffer-sram-bus-negative
TEST_STEPS += buffer-sram-bus buffer-sram-bus-negative

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

buffer-lint:
	verilator --lint-only -Wall $(wildcard lint/waivers.vlt) --top-module buf_top \
	    $(BUFFER_RTL) $(BUFFER_COMMON)

LINT_TARGETS += buffer-lint
TEST_STEPS   += buffer-lint

# ----------------------------------------------------------------------------
# Decision depth
# ----------------------------------------------------------------------------

# LUT levels in front of the booking enables, counted on buf_top after
# synthesis, and the far reset copy (the rst_core port) kept off every enable
# and reset pin, so that it only reaches register data inputs. The bad case
# must fail both kinds of rule.
BUFFER_DEPTH_RULES := --limit 'u_manager\.bk_(marker|slot|len|tagged|group|count|epoch)\b:CE:4' \
                      --limit 'u_manager\.bk_valid\b:CE+DI:5' \
                      --exclude 'rst_core:.:CE+LSR'

$(BUFFER_BUILD)/depth/buf_top.json: $(BUFFER_RTL) $(BUFFER_COMMON)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p 'read_verilog -sv $(BUFFER_RTL) $(BUFFER_COMMON)' \
	    -p 'synth_ecp5 -nowidelut -top buf_top; flatten; write_json $@'

$(BUFFER_BUILD)/depth/deep_enable.json: tests/cases/buffer/deep_enable.v
	@mkdir -p $(@D)
	yosys -q -p 'read_verilog -sv $<; synth_ecp5 -nowidelut -top deep_enable; write_json $@'

buffer-depth: $(BUFFER_BUILD)/depth/buf_top.json
	$(PYTHON) tests/buffer/cone_depth.py $< --top buf_top $(BUFFER_DEPTH_RULES)

buffer-depth-negative: $(BUFFER_BUILD)/depth/deep_enable.json
	@$(PYTHON) tests/buffer/cone_depth.py $< --top deep_enable \
	    --limit '^hold\b:CE:4' --exclude 'rst:.:CE+LSR' > $(BUFFER_BUILD)/depth/negative.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 1 ] && grep -q "^FAIL limit .*worst 5 levels" $(BUFFER_BUILD)/depth/negative.log \
	        && grep -q "^FAIL exclude rst .* 8 of 8 pins" $(BUFFER_BUILD)/depth/negative.log; then \
	        echo "buffer-depth-negative: a deep enable and a reset term are caught"; \
	    else \
	        cat $(BUFFER_BUILD)/depth/negative.log; exit 1; \
	    fi

.PHONY: buffer-depth buffer-depth-negative
TEST_STEPS += buffer-depth buffer-depth-negative

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

# buf_manager aims at 120 MHz (core) and buf_sram_ctrl at 200 MHz (sram), a
# third above their clocks. Every seed is reported and each must reach its aim.
BUFFER_OOC_SEEDS := 1 2
BUFFER_OOC_AIM   := buf_manager:120 buf_sram_ctrl:200

$(BUFFER_BUILD)/ooc/%.json: rtl/buffer/%.v $(BUFFER_RTL) $(BUFFER_COMMON)
	@mkdir -p $(BUFFER_BUILD)/ooc
	yosys -q -l $(BUFFER_BUILD)/ooc/$*.synth.log \
	    -p 'read_verilog -sv $(BUFFER_RTL) $(BUFFER_COMMON); synth_ecp5 -nowidelut -top $*; stat; write_json $@'

buffer-ooc: $(BUFFER_BUILD)/ooc/buf_manager.json $(BUFFER_BUILD)/ooc/buf_sram_ctrl.json
	@status=0; \
	printf '%-14s %-5s %-8s %-9s %-6s %-6s %-6s %-6s\n' Unit Seed Aim Fmax LUT4 CCU2C FF DP16KD; \
	for entry in $(BUFFER_OOC_AIM); do \
	    unit=$${entry%%:*}; aim=$${entry##*:}; \
	    stat=$(BUFFER_BUILD)/ooc/$$unit.synth.log; \
	    count() { sed -n "s/^ *\([0-9]*\) *$$1\$$/\1/p" $$stat | tail -1; }; \
	    for seed in $(BUFFER_OOC_SEEDS); do \
	        log=$(BUFFER_BUILD)/ooc/$$unit.seed$$seed.log; \
	        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	            --freq $$aim --seed $$seed --json $(BUFFER_BUILD)/ooc/$$unit.json --log $$log > /dev/null 2>&1; \
	        fmax=$$(sed -n 's/.*Max frequency for clock.*: *\([0-9.]*\) MHz.*/\1/p' $$log | tail -1); \
	        printf '%-14s %-5s %-8s %-9s %-6s %-6s %-6s %-6s\n' $$unit $$seed $$aim "$${fmax:-none}" \
	            "$$(count LUT4)" "$$(count CCU2C)" "$$(count TRELLIS_FF)" "$$(count DP16KD)"; \
	        awk -v f="$${fmax:-0}" -v a=$$aim 'BEGIN { exit !(f >= a) }' || status=1; \
	    done; \
	done; \
	exit $$status

OOC_TARGETS += buffer-ooc

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

# The buffer and the SRAM I/O cells with the pin list of the image. The
# packed netlist shows whether every SRAM register sits in its I/O cell, and
# the same netlist with the I/O register request taken off one input register
# must fail that check.
BUFFER_PINS_RTL := tests/buffer/buf_pins_harness.v $(BUFFER_RTL) $(BUFFER_COMMON) \
                   rtl/top/top_clocks.v rtl/top/top_sram_io.v rtl/top/top_gear_start.v rtl/top/top_link_clock.v
BUFFER_PNR      := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(BUFFER_BUILD)/pins/harness.lpf

.PHONY: buffer-io buffer-io-negative buffer-pins buffer-io-full

$(BUFFER_BUILD)/pins/harness.lpf: constraints/replicator.lpf
	@mkdir -p $(@D)
	grep -E '^(SYSCONFIG|FREQUENCY|LOCATE|IOBUF) ' $< | grep -E 'SYSCONFIG|"(osc_125|clk_core|clk_sram|clk_sram90|sram_[a-z_]*(\[[0-9]+\])?)"' > $@

$(BUFFER_BUILD)/pins/harness.json: $(BUFFER_PINS_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(BUFFER_BUILD)/pins/synth.log -p 'read_verilog -sv $(BUFFER_PINS_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top buf_pins_harness -json $@'

$(BUFFER_BUILD)/pins/stripped.json: $(BUFFER_PINS_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(BUFFER_BUILD)/pins/stripped.log -p 'read_verilog -sv $(BUFFER_PINS_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top buf_pins_harness' \
	    -p 'setattr -unset syn_useioff c:u_sram_io.g_dq?5?.u_in_reg' -p 'write_json $@'

$(BUFFER_BUILD)/pins/%.packed.json: $(BUFFER_BUILD)/pins/%.json $(BUFFER_BUILD)/pins/harness.lpf
	$(BUFFER_PNR) --json $< --pack-only --write $@ --log $(BUFFER_BUILD)/pins/$*.pack.log > /dev/null 2>&1 \
	    || { tail -20 $(BUFFER_BUILD)/pins/$*.pack.log; exit 1; }

buffer-io: $(BUFFER_BUILD)/pins/harness.packed.json
	$(PYTHON) tests/buffer/check_iologic.py $<

buffer-io-negative: $(BUFFER_BUILD)/pins/stripped.packed.json
	@$(PYTHON) tests/buffer/check_iologic.py $< > $(BUFFER_BUILD)/pins/negative.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 1 ] && grep -q "^FAIL sram_dq\[5\]: .*FF.INREGMODE" $(BUFFER_BUILD)/pins/negative.log \
	        && grep -q "1 failures$$" $(BUFFER_BUILD)/pins/negative.log; then \
	        echo "buffer-io-negative: an input register left in the fabric is caught"; \
	    else \
	        cat $(BUFFER_BUILD)/pins/negative.log; exit 1; \
	    fi

TEST_STEPS += buffer-io buffer-io-negative

# Place and route of the harness on two seeds, clk_sram at 150 MHz with the
# real pins. The rest of the image is absent, so this is no sign-off figure.
buffer-pins: $(BUFFER_BUILD)/pins/harness.json $(BUFFER_BUILD)/pins/harness.lpf
	@status=0; \
	for seed in $(BUFFER_OOC_SEEDS); do \
	    log=$(BUFFER_BUILD)/pins/seed$$seed.log; \
	    $(BUFFER_PNR) --json $< --placer static --seed $$seed --report $(BUFFER_BUILD)/pins/seed$$seed.json \
	        --log $$log > /dev/null 2>&1 || status=1; \
	    echo "seed $$seed:"; grep -E "Max frequency for clock .*clk_(sram|core)" $$log | tail -2; \
	    grep -q "Max frequency for clock .*clk_sram.*PASS" $$log || status=1; \
	done; \
	exit $$status

# The same check on the packed netlist of the whole image, from make synth.
buffer-io-full: $(BUILD)/flow/replicator.json
	@mkdir -p $(BUFFER_BUILD)/full
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/replicator.lpf --json $< \
	    --pack-only --write $(BUFFER_BUILD)/full/packed.json --log $(BUFFER_BUILD)/full/pack.log > /dev/null 2>&1 \
	    || { tail -20 $(BUFFER_BUILD)/full/pack.log; exit 1; }
	$(PYTHON) tests/buffer/check_iologic.py $(BUFFER_BUILD)/full/packed.json
