# ============================================================================
# verif.mk : line coverage, gate-level smoke and rate runs
# ============================================================================

VERIF_BUILD := $(BUILD)/verif
VERIF_JOBS  ?= 3

.PHONY: coverage coverage-report gate-ram-check gate-netlist gate-smoke rate

# ----------------------------------------------------------------------------
# Line coverage of the top-level testbench
# ----------------------------------------------------------------------------

COV_BUILD   := $(VERIF_BUILD)/cov
COV_VFLAGS  := $(filter-out -j 8,$(TB_VFLAGS)) -j 2 --coverage-line
COV_CASES   := $(TB_CI_CASES) $(TB_LONG_CASES)
COV_BAR     := 90

$(COV_BUILD)/top/tb_top: $(TB_COMMON) tb/tb_top.sv $(TB_RTL) rtl/include/regmap.vh
	@mkdir -p $(@D)
	verilator $(COV_VFLAGS) --top-module tb_top -Mdir $(@D) -o tb_top \
	    $(TB_COMMON) tb/tb_top.sv $(TB_RTL) > $(@D)/build.log 2>&1 \
	    || { tail -40 $(@D)/build.log; exit 1; }

# Every case runs to its end, passed or not, so the table is always printed.
# A failed case is listed by tb_run, and its coverage still counts.
coverage: $(COV_BUILD)/top/tb_top
	-$(TB_RUN) --sim $< --out $(COV_BUILD)/cases --timeout 7200 --jobs $(VERIF_JOBS) \
	    --plusarg '+verilator+coverage+file+{out}/coverage.dat' $(COV_CASES) | tee $(COV_BUILD)/cases.txt
	$(MAKE) --no-print-directory coverage-report

coverage-report:
	$(PYTHON) scripts/coverage_report.py --cases-dir $(COV_BUILD)/cases --out $(COV_BUILD) --bar $(COV_BAR) \
	    $(COV_CASES)

# ----------------------------------------------------------------------------
# Smoke test on the synthesized netlist
# ----------------------------------------------------------------------------

# Synthesis runs the flow script into a folder of its own, so the CI netlist
# is left alone. The block RAMs use tests/gate/DP16KD.v, because the yosys
# library holds DP16KD as an empty box, and the clock and I/O primitives use
# the models of tests/sim.
GATE_BUILD  := $(VERIF_BUILD)/gate
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
GATE_CELLS  := $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh $(YOSYS_SHARE)/simcells.v
GATE_IVERILOG := iverilog -g2012 -Wno-timescale -I$(YOSYS_SHARE)/ecp5 -Irtl/include -Y .v -y tests/sim \
                 -y rtl/common -y rtl/top

# The block RAM model must read what the RTL memories read, in each shape
# that the image uses, and must fail with the two halves of its 36-bit read
# swapped.
GATE_RAM_RTL := rtl/common/ram_sdp.v rtl/lists/lists_tdp.v tests/gate/ram_shapes.v

$(GATE_BUILD)/ram/ram_gate.v: $(GATE_RAM_RTL)
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -sv $(GATE_RAM_RTL); synth_ecp5 -nowidelut -top ram_shapes; \
	    rename ram_shapes ram_shapes_gate; write_verilog -noattr $@"

gate-ram-check: $(GATE_BUILD)/ram/ram_gate.v
	$(GATE_IVERILOG) -o $(GATE_BUILD)/ram/check.vvp $(GATE_CELLS) tests/gate/DP16KD.v $< $(GATE_RAM_RTL) \
	    tests/gate/ram_check.v
	vvp -n $(GATE_BUILD)/ram/check.vvp | tee $(GATE_BUILD)/ram/check.log
	@grep -q "ram-check: [1-9][0-9]* cycles compared, 0 differ" $(GATE_BUILD)/ram/check.log
	sed 's/{dob, doa} <= mem\[row_b\]/{doa, dob} <= mem[row_b]/' tests/gate/DP16KD.v > $(GATE_BUILD)/ram/DP16KD_swapped.v
	@! cmp -s tests/gate/DP16KD.v $(GATE_BUILD)/ram/DP16KD_swapped.v \
	    || { echo "gate-ram-check: the read of the 36-bit mode was not found"; exit 1; }
	$(GATE_IVERILOG) -o $(GATE_BUILD)/ram/swapped.vvp $(GATE_CELLS) $(GATE_BUILD)/ram/DP16KD_swapped.v $< \
	    $(GATE_RAM_RTL) tests/gate/ram_check.v
	vvp -n $(GATE_BUILD)/ram/swapped.vvp > $(GATE_BUILD)/ram/swapped.log
	@grep -q "ram-check: [1-9][0-9]* cycles compared, [1-9][0-9]* differ" $(GATE_BUILD)/ram/swapped.log \
	    && echo "gate-ram-check: swapped model rejected" \
	    || { cat $(GATE_BUILD)/ram/swapped.log; echo "gate-ram-check: the swapped model passed"; exit 1; }

TEST_STEPS += gate-ram-check

$(GATE_BUILD)/replicator.json: $(FLOW_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	sed 's#build/flow/#$(GATE_BUILD)/#g' flow/synth.tcl > $(GATE_BUILD)/synth.tcl
	yosys -q -l $(GATE_BUILD)/synth.log -c $(GATE_BUILD)/synth.tcl

$(GATE_BUILD)/replicator_netlist.v: $(GATE_BUILD)/replicator.json
	yosys -q -p "read_json $<; write_verilog -noattr $@"

gate-netlist: $(GATE_BUILD)/replicator_netlist.v

$(GATE_BUILD)/tb_gate_smoke.v: $(GATE_BUILD)/replicator_netlist.v tests/top/tb_top_smoke.v tests/gate/gate_smoke.py
	$(PYTHON) tests/gate/gate_smoke.py --smoke tests/top/tb_top_smoke.v --netlist $< --out $@ \
	    --dropped $(GATE_BUILD)/dropped.txt

$(GATE_BUILD)/gate_smoke.vvp: $(GATE_BUILD)/tb_gate_smoke.v tests/gate/DP16KD.v
	@test -n "$(YOSYS_SHARE)" || { echo "gate-smoke: yosys-config gives no data folder"; exit 1; }
	$(GATE_IVERILOG) -o $@ $(GATE_CELLS) tests/gate/DP16KD.v $(GATE_BUILD)/replicator_netlist.v $< \
	    > $(GATE_BUILD)/iverilog.log 2>&1 || { tail -20 $(GATE_BUILD)/iverilog.log; exit 1; }

gate-smoke: $(GATE_BUILD)/gate_smoke.vvp
	vvp -n $< | tee $(GATE_BUILD)/smoke.log
	@grep -q "smoke: [1-9][0-9]* passed, 0 failed" $(GATE_BUILD)/smoke.log

# ----------------------------------------------------------------------------
# Full-length rate runs
# ----------------------------------------------------------------------------

RATE_CASES := $(basename $(notdir $(wildcard $(TB_CASES)/rate_*.toml)))

rate: $(TB_BUILD)/top/tb_top
	-$(TB_RUN) --sim $< --out $(VERIF_BUILD)/rate --timeout 7200 --jobs 2 \
	    --plusarg +rate_log $(RATE_CASES)
	$(PYTHON) scripts/rate_check.py $(addprefix $(VERIF_BUILD)/rate/,$(RATE_CASES))
