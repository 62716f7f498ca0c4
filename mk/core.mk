# ============================================================================
# core.mk : integrated core, smoke bench and per-unit synthesis figures
# ============================================================================

CORE_BUILD := $(BUILD)/core
CORE_RTL   := $(sort $(wildcard rtl/*/*.v))
CORE_VLT   := --binary --timing -j 0 -O2 --timescale 1ns/1ps -Irtl/include -y tests/sim -Wno-fatal -Wno-lint \
              -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

.PHONY: core-smoke core-stat

# ----------------------------------------------------------------------------
# Smoke bench
# ----------------------------------------------------------------------------

$(CORE_BUILD)/smoke/tb_core_smoke: tests/core/tb_core_smoke.sv $(CORE_RTL) rtl/include/regmap.vh tests/sim/DP16KD.v
	@mkdir -p $(@D)
	verilator $(CORE_VLT) --top-module tb_core_smoke -Mdir $(@D) -o tb_core_smoke \
	    tests/core/tb_core_smoke.sv $(filter-out rtl/top/replicator_top.v rtl/top/top_%.v,$(CORE_RTL)) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The bench only drives and records; the Python model decodes the lanes and
# judges every copy.
core-smoke: $(CORE_BUILD)/smoke/tb_core_smoke
	rm -rf $(CORE_BUILD)/smoke/case
	$(PYTHON) tests/core/smoke_case.py generate --out $(CORE_BUILD)/smoke/case
	timeout 600 $(CORE_BUILD)/smoke/tb_core_smoke +case=$(CORE_BUILD)/smoke/case \
	    | tee $(CORE_BUILD)/smoke/bench.log
	@grep -q "core-smoke bench: .* 0 failed, 0 SRAM" $(CORE_BUILD)/smoke/bench.log \
	    || { echo "core-smoke: bench reported a failure"; exit 1; }
	$(PYTHON) tests/core/smoke_case.py check --out $(CORE_BUILD)/smoke/case

# ----------------------------------------------------------------------------
# Utilization per unit
# ----------------------------------------------------------------------------

# Synthesis with the hierarchy kept, for the per-unit table of the datasheet.
core-stat:
	@mkdir -p $(CORE_BUILD)/stat
	yosys -q -l $(CORE_BUILD)/stat/synth.log -p \
	    "$(foreach f,$(filter-out rtl/top/%,$(CORE_RTL)) rtl/top/replicator_core.v,read_verilog -sv -Irtl/include $(f);) \
	     synth_ecp5 -nowidelut -noflatten -top replicator_core; tee -o $(CORE_BUILD)/stat/stat.txt stat"
	$(PYTHON) tests/core/unit_stat.py $(CORE_BUILD)/stat/stat.txt
TEST_STEPS += core-smoke
