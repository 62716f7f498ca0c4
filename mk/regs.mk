# ============================================================================
# regs.mk : register port simulation, lint and timing
# ============================================================================

REGS_BUILD := $(BUILD)/regs
REGS_RTL   := rtl/regs/regs_top.v rtl/regs/regs_qspi.v rtl/regs/regs_counters.v \
              rtl/regs/regs_flash.v rtl/regs/regs_mdio.v rtl/common/cdc_sync.v
REGS_TB    := tests/regs/tb_regs.sv tests/regs/regs_flash_model.sv tests/regs/regs_phy_model.sv
REGS_FREQ  ?= 120

# The resource plan gives the register port and counters 2,500 LUTs and six
# block RAMs.
REGS_LUT_BUDGET := 2500
REGS_RAM_BUDGET := 6

.PHONY: regs-test regs-lint regs-mutants regs-ooc regs-stat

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

# Planted faults, each of which must fail the check named for it. The ten
# runs take about three minutes on two cores, so this stays outside CI.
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
# Out-of-context timing
# ----------------------------------------------------------------------------

regs-ooc:
	@mkdir -p $(REGS_BUILD)/ooc
	yosys -q -l $(REGS_BUILD)/ooc/synth.log \
	    -p 'read_verilog -sv -Irtl/include $(REGS_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top regs_top -json $(REGS_BUILD)/ooc/regs_top.json' \
	    -p 'tee -o $(REGS_BUILD)/ooc/stat.txt stat'
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(REGS_FREQ) --json $(REGS_BUILD)/ooc/regs_top.json \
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
