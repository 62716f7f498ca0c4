# ============================================================================
# regs.mk : register port simulation, lint and timing
# ============================================================================

REGS_BUILD := $(BUILD)/regs
REGS_RTL   := rtl/regs/regs_top.v rtl/regs/regs_qspi.v rtl/regs/regs_counters.v \
              rtl/regs/regs_flash.v rtl/regs/regs_mdio.v rtl/common/cdc_sync.v
REGS_TB    := tests/regs/tb_regs.sv tests/regs/regs_flash_model.sv tests/regs/regs_phy_model.sv \
              rtl/uplink/uplink_tx.v rtl/common/toggle_handshake.v rtl/common/reset_sync.v
REGS_FREQ  ?= 120

# The resource plan gives the register port and counters 2,500 LUTs and six
# block RAMs.
REGS_LUT_BUDGET := 2500
REGS_RAM_BUDGET := 6

.PHONY: regs-test regs-lint regs-mutants regs-io regs-io-full regs-ooc regs-stat

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

$(REGS_BUILD)/tb_regs.vvp: $(REGS_TB) $(REGS_RTL) rtl/include/regmap.vh
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -Irtl/include -s tb_regs \
	    -o $@ $(REGS_TB) $(REGS_RTL)

# A run that crashes or times out leaves no PASS line and fails.
regs-test: $(REGS_BUILD)/tb_regs.vvp
	@rm -f $(REGS_BUILD)/tb_regs.log
	-timeout 120 vvp -n $< > $(REGS_BUILD)/tb_regs.log 2>&1
	@grep -h "ERROR\|regs-tb" $(REGS_BUILD)/tb_regs.log | head -20
	@grep -q "^regs-tb: PASS$$" $(REGS_BUILD)/tb_regs.log

TEST_STEPS += regs-test

# Planted faults, each of which must fail the check named for it. The
# eleven runs take about two minutes on two cores, so this stays outside CI.
regs-mutants:
	$(PYTHON) tests/regs/check_mutants.py --work $(REGS_BUILD)/mutants --jobs 2

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

regs-lint:
	verilator --lint-only -Wall -Irtl/include $(wildcard lint/waivers.vlt) --top-module regs_top $(REGS_RTL)

LINT_TARGETS += regs-lint
TEST_STEPS   += regs-lint

# ----------------------------------------------------------------------------
# Input registers in the I/O cells
# ----------------------------------------------------------------------------

# The fallback image carries the register port on the frozen pins and
# synthesizes in under a minute, so it is packed here on its own copy. The
# same netlist with the I/O request taken off one data input must then fail
# the check on exactly that pin.
REGS_PINS := $(REGS_BUILD)/pins
REGS_PACK := nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(FLOW_LPF) --pack-only

$(REGS_PINS)/golden.json: $(GOLDEN_RTL) rtl/include/regmap.vh
	@mkdir -p $(@D)
	yosys -q -l $(REGS_PINS)/synth.log -p 'read_verilog -sv -Irtl/include $(GOLDEN_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top golden_top -json $@'

regs-io: $(REGS_PINS)/golden.json
	$(REGS_PACK) --json $< --write $(REGS_PINS)/golden.packed.json --log $(REGS_PINS)/pack.log > /dev/null 2>&1 \
	    || { tail -20 $(REGS_PINS)/pack.log; exit 1; }
	$(PYTHON) tests/regs/check_qspi_io.py $(REGS_PINS)/golden.packed.json
	yosys -q -p 'read_json $<' -p 'setattr -unset syn_useioff c:u_regs.u_qspi.io_sampled_TRELLIS_FF_Q_1' \
	    -p 'write_json $(REGS_PINS)/stripped.json'
	$(REGS_PACK) --json $(REGS_PINS)/stripped.json --write $(REGS_PINS)/stripped.packed.json \
	    --log $(REGS_PINS)/stripped.log > /dev/null 2>&1 || { tail -20 $(REGS_PINS)/stripped.log; exit 1; }
	@$(PYTHON) tests/regs/check_qspi_io.py $(REGS_PINS)/stripped.packed.json > $(REGS_PINS)/negative.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 1 ] && grep -q "^FAIL qspi_io\[[0-3]\]: no I/O logic" $(REGS_PINS)/negative.log \
	        && grep -q " 1 failures$$" $(REGS_PINS)/negative.log; then \
	        echo "regs-io: an input register left in the fabric is caught"; \
	    else \
	        cat $(REGS_PINS)/negative.log; echo "regs-io: the stripped register was not caught (exit $$code)"; exit 1; \
	    fi

TEST_STEPS += regs-io

# The same check on the packed netlist of the whole image, from make synth
regs-io-full: $(BUILD)/flow/replicator.json
	@mkdir -p $(REGS_PINS)/full
	$(REGS_PACK) --json $< --write $(REGS_PINS)/full/packed.json --log $(REGS_PINS)/full/pack.log > /dev/null 2>&1 \
	    || { tail -20 $(REGS_PINS)/full/pack.log; exit 1; }
	$(PYTHON) tests/regs/check_qspi_io.py $(REGS_PINS)/full/packed.json

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

# The QSPI input registers ask for I/O cells, which an out-of-context run
# has none of, so they stay slice registers here. qspi_sck is aimed a third
# above its own 50 MHz rather than at the core's target, because the decode
# has half a period after the input register.
REGS_SCK_FREQ ?= 66.7

regs-ooc:
	@mkdir -p $(REGS_BUILD)/ooc
	yosys -q -l $(REGS_BUILD)/ooc/synth.log \
	    -p 'read_verilog -sv -Irtl/include $(REGS_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top regs_top' -p 'setattr -unset syn_useioff t:TRELLIS_FF' \
	    -p 'write_json $(REGS_BUILD)/ooc/regs_top.json' -p 'tee -o $(REGS_BUILD)/ooc/stat.txt stat'
	echo 'ctx.addClock("qspi_sck", $(REGS_SCK_FREQ))' > $(REGS_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(REGS_FREQ) --pre-pack $(REGS_BUILD)/ooc/clocks.py --json $(REGS_BUILD)/ooc/regs_top.json \
	    --report $(REGS_BUILD)/ooc/report.json -l $(REGS_BUILD)/ooc/pnr.log -q
	$(PYTHON) tests/regs/check_ooc.py --report $(REGS_BUILD)/ooc/report.json \
	    --stat $(REGS_BUILD)/ooc/stat.txt --freq $(REGS_FREQ) \
	    --lut-budget $(REGS_LUT_BUDGET) --ram-budget $(REGS_RAM_BUDGET)

OOC_TARGETS += regs-ooc

# Cell counts per module, as the integrated design counts the unit
regs-stat:
	@mkdir -p $(REGS_BUILD)/stat
	yosys -q -l $(REGS_BUILD)/stat/synth.log \
	    -p 'read_verilog -sv -Irtl/include $(REGS_RTL)' \
	    -p 'synth_ecp5 -nowidelut -noflatten -top regs_top' \
	    -p 'tee -o $(REGS_BUILD)/stat/stat.txt stat'
