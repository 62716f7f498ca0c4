# ============================================================================
# golden.mk : fallback image, flash image and field update bench
# ============================================================================

GOLDEN_BUILD := $(BUILD)/golden
GOLDEN_TOP   := rtl/golden/golden_top.v
GOLDEN_RTL   := $(GOLDEN_TOP) $(sort $(wildcard rtl/regs/*.v)) \
                rtl/common/cdc_sync.v rtl/common/reset_sync.v

# Flash layout of the Specification, section 9.5
FLASH_MBIT     := 128
FLASH_FALLBACK := 0x400000
FLASH_SPARE    := 0x800000

.PHONY: golden golden-lint golden-image golden-image-negative golden-io-budget flash-image flash-test \
        flash-test-selftest

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# The port list must match the primary top level line for line, so both
# images fit the frozen pins.
golden-lint:
	@diff <(sed -n '/^module replicator_top (/,/^);/p' $(FLOW_TOP) | tail -n +2) \
	      <(sed -n '/^module golden_top (/,/^);/p' $(GOLDEN_TOP) | tail -n +2) \
	    && [ $$(sed -n '/^module golden_top (/,/^);/p' $(GOLDEN_TOP) | grep -c put) -gt 20 ] \
	    || { echo "golden-lint: port list differs from $(FLOW_TOP)"; exit 1; }
	$(PYTHON) scripts/check_pins.py --lpf $(FLOW_LPF) --top $(GOLDEN_TOP)
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/include \
	    $(wildcard lint/waivers.vlt) tests/sim/models.vlt \
	    -y tests/sim --top-module golden_top $(GOLDEN_RTL)

LINT_TARGETS += golden-lint
TEST_STEPS   += golden-lint

# ----------------------------------------------------------------------------
# Synthesis, place and route, bitstream
# ----------------------------------------------------------------------------

$(GOLDEN_BUILD)/golden.json: $(GOLDEN_RTL) rtl/include/regmap.vh
	@mkdir -p $(@D)
	yosys -q -l $(GOLDEN_BUILD)/synth.log \
	    -p 'read_verilog -sv -Irtl/include $(GOLDEN_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top golden_top -json $@' \
	    -p 'tee -q -o $(GOLDEN_BUILD)/synth_stat.txt stat'

# Every pair bound of the release flow must appear in a crossing report
# with its own limit, so a call without the bounds fails.
define pair_limits_check
status=0; count=0; \
for limit in $(filter-out --pair-limit,$(FLOW_PAIR_LIMITS)); do \
    IFS=: read from to bound <<< "$$limit"; count=$$((count + 1)); \
    awk -v from=$$from -v to=$$to -v bound=$$bound \
        '$$1 == from && $$2 == to && NF == 6 && $$5 + 0 == bound + 0 { found = 1 } END { exit !found }' $(1) \
    || { echo "pair limits: no crossing $$from -> $$to bounded at $$bound ns in $(1)"; status=1; }; \
done; \
[ $$count -ge 2 ] || { echo "pair limits: only $$count pair bounds in FLOW_PAIR_LIMITS"; status=1; }; \
[ $$status -ne 0 ] || echo "pair limits: $$count pair bounds found in $(1)"; \
exit $$status
endef

# The frozen constraints name clocks that only the primary image has, so
# nextpnr warns about them and times the two clocks that remain. The QSPI
# crossings carry the bounds of the release flow (flow.mk).
$(GOLDEN_BUILD)/golden.config: $(GOLDEN_BUILD)/golden.json $(FLOW_LPF)
	@rm -f $@ $@.new
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(FLOW_LPF) --json $< --placer static --seed 1 \
	    --textcfg $@.new --report $(GOLDEN_BUILD)/report.json --sdf $(GOLDEN_BUILD)/golden.sdf \
	    --write $(GOLDEN_BUILD)/routed.json --log $(GOLDEN_BUILD)/pnr.log > /dev/null 2>&1 \
	    || { tail -30 $(GOLDEN_BUILD)/pnr.log; exit 1; }
	$(PYTHON) flow/check_report.py --report $(GOLDEN_BUILD)/report.json --lpf $(FLOW_LPF)
	$(PYTHON) flow/check_hold.py --sdf $(GOLDEN_BUILD)/golden.sdf --netlist $(GOLDEN_BUILD)/routed.json \
	    --lpf $(FLOW_LPF) --crossings $(GOLDEN_BUILD)/crossings.txt --summary $(GOLDEN_BUILD)/hold.json \
	    $(FLOW_PAIR_LIMITS) > $(GOLDEN_BUILD)/hold.txt || { cat $(GOLDEN_BUILD)/hold.txt; exit 1; }
	@grep -v '^ \|^hold \|^$$' $(GOLDEN_BUILD)/hold.txt
	@( $(call pair_limits_check,$(GOLDEN_BUILD)/hold.txt) )
	@mv $@.new $@

$(GOLDEN_BUILD)/golden.bit: $(GOLDEN_BUILD)/golden.config
	ecppack $< $@

golden: $(GOLDEN_BUILD)/golden.bit

# ----------------------------------------------------------------------------
# Pin budgets
# ----------------------------------------------------------------------------

# The QSPI and flash pins of the fallback, from its routed SDF. Any miss
# fails the target.
$(GOLDEN_BUILD)/io_budget.txt: $(GOLDEN_BUILD)/golden.config scripts/io_budget.py
	set -o pipefail; $(PYTHON) scripts/io_budget.py --image fallback --sdf $(GOLDEN_BUILD)/golden.sdf \
	    | tee $@.new | sed -n '/^Interface/,$$p'
	@mv $@.new $@

golden-io-budget: $(GOLDEN_BUILD)/io_budget.txt

# ----------------------------------------------------------------------------
# Flash image
# ----------------------------------------------------------------------------

# This ecpmulti takes --golden only with two --input images, so the fallback
# is also placed as a spare copy, which PROGRAMN from the fallback reaches.
define assemble_flash
	ecpmulti --flashsize $(FLASH_MBIT) --input $(1) --input $(GOLDEN_BUILD)/golden.bit \
	    --address $(FLASH_SPARE) --golden $(GOLDEN_BUILD)/golden.bit --goldenaddr $(FLASH_FALLBACK) \
	    --output $(2) > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

FLASH_PRIMARY_BIT ?= $(FLOW_BUILD)/seed$(SEED)/replicator.bit

flash-image: $(FLASH_PRIMARY_BIT) $(GOLDEN_BUILD)/golden.bit
	$(call assemble_flash,$(FLASH_PRIMARY_BIT),$(GOLDEN_BUILD)/flash.bin)
	$(PYTHON) scripts/check_flash_image.py --image $(GOLDEN_BUILD)/flash.bin \
	    --primary-bit $(FLASH_PRIMARY_BIT) --fallback-bit $(GOLDEN_BUILD)/golden.bit \
	    --primary-out $(GOLDEN_BUILD)/primary_update.bin

# CI has no routed primary, so the fallback stands in for it. Every bad copy
# must fail, and for the reason its name gives.
GOLDEN_SOURCES := --primary-bit $(GOLDEN_BUILD)/golden.bit --fallback-bit $(GOLDEN_BUILD)/golden.bit

golden-image: $(GOLDEN_BUILD)/golden.bit $(GOLDEN_BUILD)/io_budget.txt
	@mkdir -p $(GOLDEN_BUILD)/standin
	$(call assemble_flash,$(GOLDEN_BUILD)/golden.bit,$(GOLDEN_BUILD)/standin/flash.bin)
	$(PYTHON) scripts/check_flash_image.py --image $(GOLDEN_BUILD)/standin/flash.bin $(GOLDEN_SOURCES)
	@rm -rf $(GOLDEN_BUILD)/standin/bad
	$(PYTHON) tests/flash/corrupt_image.py --image $(GOLDEN_BUILD)/standin/flash.bin --out $(GOLDEN_BUILD)/standin/bad
	@status=0; count=0; \
	for image in $(GOLDEN_BUILD)/standin/bad/*.bin; do \
	    expect=$$(basename $$image .bin); expect=$${expect%%-*}; count=$$((count + 1)); \
	    $(PYTHON) scripts/check_flash_image.py --image $$image $(GOLDEN_SOURCES) > $$image.log 2>&1; code=$$?; \
	    if [ $$code -eq 1 ] && grep -q "FAIL \[$$expect\]" $$image.log; then \
	        echo "rejected as expected ($$expect): $$(basename $$image)"; \
	    else \
	        echo "NOT rejected as expected ($$expect, exit $$code): $$(basename $$image)"; cat $$image.log; status=1; \
	    fi; \
	done; \
	[ $$count -ge 11 ] || { echo "golden-image: only $$count bad images"; status=1; }; \
	exit $$status

TEST_STEPS += golden-image

# The crossing check without the pair bounds, and the pin budget without
# the PADDI arc of qspi_io[0], must each fail on the routed fallback.
GOLDEN_NEGATIVE := $(GOLDEN_BUILD)/negative

golden-image-negative: $(GOLDEN_BUILD)/golden.config
	@mkdir -p $(GOLDEN_NEGATIVE)
	$(PYTHON) flow/check_hold.py --sdf $(GOLDEN_BUILD)/golden.sdf --netlist $(GOLDEN_BUILD)/routed.json \
	    --lpf $(FLOW_LPF) > $(GOLDEN_NEGATIVE)/hold.txt
	@grep '^qspi_sck\|^clk_core  *qspi_sck' $(GOLDEN_NEGATIVE)/hold.txt
	@( $(call pair_limits_check,$(GOLDEN_NEGATIVE)/hold.txt) ) > $(GOLDEN_NEGATIVE)/pairs.log 2>&1; \
	    code=$$?; cat $(GOLDEN_NEGATIVE)/pairs.log; \
	    if [ $$code -ne 0 ] && grep -q 'no crossing qspi_sck -> clk_core bounded at 6.0 ns' $(GOLDEN_NEGATIVE)/pairs.log \
	        && grep -q 'no crossing clk_core -> qspi_sck bounded at 6.0 ns' $(GOLDEN_NEGATIVE)/pairs.log; then \
	        echo "golden-image-negative: crossings without the pair bounds caught"; \
	    else \
	        echo "golden-image-negative: crossings without the pair bounds not caught (exit $$code)"; exit 1; \
	    fi
	grep -vF 'INTERCONNECT qspi_io\[0\]\$$tr_io/O ' $(GOLDEN_BUILD)/golden.sdf > $(GOLDEN_NEGATIVE)/missing_arc.sdf || true
	@test $$(($$(wc -l < $(GOLDEN_BUILD)/golden.sdf) - $$(wc -l < $(GOLDEN_NEGATIVE)/missing_arc.sdf))) -eq 1 \
	    || { echo "golden-image-negative: the PADDI arc of qspi_io[0] was not found once"; exit 1; }
	@$(PYTHON) scripts/io_budget.py --image fallback --sdf $(GOLDEN_NEGATIVE)/missing_arc.sdf \
	    > $(GOLDEN_NEGATIVE)/io_budget.log 2>&1; \
	    code=$$?; rm -f $(GOLDEN_NEGATIVE)/missing_arc.sdf; cat $(GOLDEN_NEGATIVE)/io_budget.log; \
	    if [ $$code -eq 2 ] && grep -q 'cannot run: routed SDF has no arc qspi_io\[0\]' $(GOLDEN_NEGATIVE)/io_budget.log; then \
	        echo "golden-image-negative: the missing arc is caught"; \
	    else \
	        echo "golden-image-negative: exit $$code without the missing arc"; exit 1; \
	    fi

TEST_STEPS += golden-image-negative

# ----------------------------------------------------------------------------
# Field update bench
# ----------------------------------------------------------------------------

FLASH_TB       := tests/flash/tb_flash.sv tests/flash/flash_model.sv
FLASH_IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -Irtl/include \
                  -y tests/sim -y rtl/regs -y rtl/common -s tb_flash

$(GOLDEN_BUILD)/flash/tb_flash.vvp: $(FLASH_TB) $(GOLDEN_RTL) rtl/include/regmap.vh
	@mkdir -p $(@D)
	$(FLASH_IVERILOG) -o $@ $(FLASH_TB) $(GOLDEN_TOP)

# A run that crashes or times out leaves no PASS line and fails.
flash-test: $(GOLDEN_BUILD)/flash/tb_flash.vvp
	@rm -f $(GOLDEN_BUILD)/flash/tb_flash.log
	-timeout 300 vvp -n $< > $(GOLDEN_BUILD)/flash/tb_flash.log 2>&1
	@grep -h "ERROR\|flash-tb" $(GOLDEN_BUILD)/flash/tb_flash.log | head -20
	@grep -q "^flash-tb: PASS$$" $(GOLDEN_BUILD)/flash/tb_flash.log

TEST_STEPS += flash-test

# The bridge loses its address check in a copy, which must let writes reach
# the fallback and fail the bench on exactly that.
flash-test-selftest:
	@mkdir -p $(GOLDEN_BUILD)/flash/selftest
	sed 's/(address >= FALLBACK_BASE)/1'"'"'b0/' rtl/regs/regs_flash.v > $(GOLDEN_BUILD)/flash/selftest/regs_flash.v
	@test $$(diff rtl/regs/regs_flash.v $(GOLDEN_BUILD)/flash/selftest/regs_flash.v | grep -c '^<') -eq 1 \
	    || { echo "flash-test-selftest: the address check of the bridge was not found"; exit 1; }
	$(FLASH_IVERILOG) -o $(GOLDEN_BUILD)/flash/selftest/tb_flash.vvp $(FLASH_TB) $(GOLDEN_TOP) \
	    $(GOLDEN_BUILD)/flash/selftest/regs_flash.v
	-timeout 300 vvp -n $(GOLDEN_BUILD)/flash/selftest/tb_flash.vvp > $(GOLDEN_BUILD)/flash/selftest/tb_flash.log 2>&1
	@grep "ERROR.*refused\|ERROR.*unchanged\|flash-tb" $(GOLDEN_BUILD)/flash/selftest/tb_flash.log | head -12
	@grep -q "ERROR.*ERASE of the fallback base refused" $(GOLDEN_BUILD)/flash/selftest/tb_flash.log \
	    && grep -q "ERROR.*fallback, spare copy and jump unchanged" $(GOLDEN_BUILD)/flash/selftest/tb_flash.log \
	    && grep -q "^flash-tb: FAIL$$" $(GOLDEN_BUILD)/flash/selftest/tb_flash.log \
	    || { echo "flash-test-selftest: writes into the fallback were not caught"; exit 1; }
	@echo "flash-test-selftest: writes into the fallback caught as expected"

TEST_STEPS += flash-test-selftest
