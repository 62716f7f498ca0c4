# ============================================================================
# link.mk : MAC link model, tests, lint and timing
# ============================================================================

LINK_BUILD := $(BUILD)/link
LINK_RTL   := rtl/link/link_enc_table.v rtl/link/link_enc_disp.v rtl/link/link_enc8b10b.v \
              rtl/link/link_dec8b10b.v rtl/link/link_skid.v rtl/link/link_fifo.v \
              rtl/link/link_tx.v rtl/link/link_rx.v rtl/link/link_port.v
LINK_COMMON:= rtl/common/cdc_sync.v rtl/common/reset_sync.v

.PHONY: model-link link-test link-fifo-test link-lint link-ooc link-ooc-logic link-ooc-fifo

# ----------------------------------------------------------------------------
# Murphi model
# ----------------------------------------------------------------------------

LINK_MODEL := model/murphi/link.m
LINK_MODEL_BUILD := $(LINK_BUILD)/model

# The main model must pass. Two variants restore the planned credit and
# resync rules, and a third takes a FLUSH_ACK of any session, and each must
# fail on the property that it breaks.
model-link:
	@mkdir -p $(LINK_MODEL_BUILD)
	cp $(LINK_MODEL) $(LINK_MODEL_BUILD)/main.m
	sed 's/^  CREDIT_MODE : 1;/  CREDIT_MODE : 0;/' $(LINK_MODEL) > $(LINK_MODEL_BUILD)/increment.m
	sed 's/^  CREDIT_MODE : 1;/  CREDIT_MODE : 0;/; s/^  FLUSH_MODE  : 1;/  FLUSH_MODE  : 0;/' \
	    $(LINK_MODEL) > $(LINK_MODEL_BUILD)/plan.m
	sed 's/^      if m.session = psession then/      if true then/' $(LINK_MODEL) > $(LINK_MODEL_BUILD)/anyack.m
	@grep -q '^      if true then' $(LINK_MODEL_BUILD)/anyack.m \
	    || { echo "model-link: the session compare of FLUSH_ACK was not found"; exit 1; }
	@cd $(LINK_MODEL_BUILD) && for m in main increment plan anyack; do \
	    rumur $$m.m -o $$m.c && cc -O2 -mcx16 -o $$m $$m.c -lpthread || exit 1; \
	done
	cd $(LINK_MODEL_BUILD) && timeout 300 ./main > main.log 2>&1; \
	    tail -4 main.log; grep -q "No error found" main.log
	cd $(LINK_MODEL_BUILD) && timeout 300 ./increment > increment.log 2>&1; \
	    grep -q 'invariant "credits conserved" failed' increment.log
	cd $(LINK_MODEL_BUILD) && timeout 300 ./plan > plan.log 2>&1; \
	    grep -q "port has not resumed within QMAX frames" plan.log
	cd $(LINK_MODEL_BUILD) && timeout 300 ./anyack > anyack.log 2>&1; \
	    grep -q "FLUSH_ACK outside a flush" anyack.log
	@echo "model-link: main passes, increment, plan and anyack variants fail as expected"

MODEL_TARGETS += model-link

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

LINK_TB := tests/link/tb_link.sv

$(LINK_BUILD)/vl/tb_link: $(LINK_TB) $(LINK_RTL) $(LINK_COMMON) tests/sim/DP16KD.v
	@mkdir -p $(LINK_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -y tests/sim \
	    --top-module tb_link -Mdir $(LINK_BUILD)/vl -o tb_link $(LINK_TB) $(LINK_RTL) $(LINK_COMMON) \
	    > $(LINK_BUILD)/vl_build.log 2>&1 || { tail -20 $(LINK_BUILD)/vl_build.log; exit 1; }

link-test: $(LINK_BUILD)/vl/tb_link
	cd $(LINK_BUILD) && timeout 120 ./vl/tb_link > tb_link.log 2>&1; \
	    grep -E "^(ERROR|copies|sync latency|phase steps|PASS|FAIL)" tb_link.log | tail -20; \
	    grep -q "^PASS tb_link" tb_link.log

TEST_STEPS += link-test

# link_fifo must match link_fifo_ref, its earlier form with an inferred RAM,
# on every edge. A FIFO that reads the RAM one row late, a RAM model whose
# output register ignores its enable, and a mixed register mode must each be
# caught. The RAM model itself must match the gate-level model in both
# register modes, and fail with its output register reset ungated.
LINK_FIFO_BUILD := $(LINK_BUILD)/fifo
LINK_FIFO_SIM   := iverilog -g2012 -Wall -Wno-timescale -y tests/sim -Y .v
LINK_FIFO_SRC   := tests/link/tb_link_fifo.sv tests/link/link_fifo_ref.v rtl/common/reset_sync.v

# $(1) run name, $(2) expected verdict line
define link_fifo_run
	vvp -n $(LINK_FIFO_BUILD)/$(1).vvp > $(LINK_FIFO_BUILD)/$(1).log 2>&1; \
	    grep -q "$(2)" $(LINK_FIFO_BUILD)/$(1).log \
	    || { tail -5 $(LINK_FIFO_BUILD)/$(1).log; echo "link-fifo-test: $(1) did not end in '$(2)'"; exit 1; }
	@echo "link-fifo-test: $(1) ended in '$(2)'"
endef

link-fifo-test:
	@mkdir -p $(LINK_FIFO_BUILD)
	$(LINK_FIFO_SIM) -o $(LINK_FIFO_BUILD)/fifo.vvp $(LINK_FIFO_SRC) rtl/link/link_fifo.v
	$(call link_fifo_run,fifo,^PASS tb_link_fifo)
	@grep "^link-fifo:" $(LINK_FIFO_BUILD)/fifo.log
	sed 's/rd_row = rd_fetch ? rd_bin_plus1\[8:0\] : rd_addr;/rd_row = rd_addr;/' rtl/link/link_fifo.v \
	    > $(LINK_FIFO_BUILD)/late_fifo.v
	! cmp -s rtl/link/link_fifo.v $(LINK_FIFO_BUILD)/late_fifo.v
	$(LINK_FIFO_SIM) -o $(LINK_FIFO_BUILD)/late.vvp $(LINK_FIFO_SRC) $(LINK_FIFO_BUILD)/late_fifo.v
	$(call link_fifo_run,late,^FAIL tb_link_fifo)
	sed 's/^        if (OCEB)$$/        if (1'"'"'b1)/' tests/sim/DP16KD.v > $(LINK_FIFO_BUILD)/DP16KD.v
	! cmp -s tests/sim/DP16KD.v $(LINK_FIFO_BUILD)/DP16KD.v
	$(LINK_FIFO_SIM) -o $(LINK_FIFO_BUILD)/enable.vvp $(LINK_FIFO_SRC) $(LINK_FIFO_BUILD)/DP16KD.v rtl/link/link_fifo.v
	$(call link_fifo_run,enable,^FAIL tb_link_fifo)
	sed 's/\.REGMODE_A    ("OUTREG")/.REGMODE_A    ("NOREG")/' rtl/link/link_fifo.v > $(LINK_FIFO_BUILD)/mixed_fifo.v
	! cmp -s rtl/link/link_fifo.v $(LINK_FIFO_BUILD)/mixed_fifo.v
	$(LINK_FIFO_SIM) -o $(LINK_FIFO_BUILD)/mixed.vvp $(LINK_FIFO_SRC) $(LINK_FIFO_BUILD)/mixed_fifo.v
	$(call link_fifo_run,mixed,not modelled)
	sed 's/^module DP16KD (/module DP16KD_gate (/' tests/gate/DP16KD.v > $(LINK_FIFO_BUILD)/DP16KD_gate.v
	$(LINK_FIFO_SIM) -o $(LINK_FIFO_BUILD)/models.vvp tests/link/tb_dp16kd.v tests/sim/DP16KD.v \
	    $(LINK_FIFO_BUILD)/DP16KD_gate.v
	$(call link_fifo_run,models,^PASS tb_dp16kd)
	@grep "^dp16kd-check:" $(LINK_FIFO_BUILD)/models.log
	sed 's/^        if (OCEB)$$/        if (OCEB || RSTB)/' tests/sim/DP16KD.v > $(LINK_FIFO_BUILD)/DP16KD_reset.v
	! cmp -s tests/sim/DP16KD.v $(LINK_FIFO_BUILD)/DP16KD_reset.v
	$(LINK_FIFO_SIM) -o $(LINK_FIFO_BUILD)/reset.vvp tests/link/tb_dp16kd.v $(LINK_FIFO_BUILD)/DP16KD_reset.v \
	    $(LINK_FIFO_BUILD)/DP16KD_gate.v
	$(call link_fifo_run,reset,^FAIL tb_dp16kd)

TEST_STEPS += link-fifo-test

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

link-lint:
	verilator --lint-only -Wall --timescale 1ns/1ps $(wildcard lint/waivers.vlt) tests/sim/models.vlt \
	    -y tests/sim --top-module link_port $(LINK_RTL) $(LINK_COMMON)

LINT_TARGETS += link-lint

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

# The link domain is timed at 200 MHz, a third above its clock, on seed 1
# and seed 2, and both seeds must pass both clocks.
LINK_OOC      := $(LINK_BUILD)/ooc
LINK_OOC_SEEDS:= 1 2

# $(1) folder of the run, with the netlist in link_port.json
define link_ooc_route
	for seed in $(LINK_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --freq 200 --seed $$seed --pre-pack tests/link/ooc_clocks.py \
	        --json $(1)/link_port.json --log $(1)/pnr_seed$$seed.log > /dev/null 2>&1; \
	done; true
	@status=0; \
	for seed in $(LINK_OOC_SEEDS); do \
	    log=$(1)/pnr_seed$$seed.log; \
	    for clock in clk_link clk_core; do \
	        line=$$(grep "Max frequency for clock '$$clock'" $$log | tail -1); \
	        if [ -n "$$line" ]; then echo "seed $$seed: $${line#*: }"; \
	        else echo "seed $$seed: no figure for $$clock"; fi; \
	        echo "$$line" | grep -q PASS || status=1; \
	    done; \
	    grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW" $$log | head -4; \
	done; \
	exit $$status
endef

link-ooc:
	@mkdir -p $(LINK_OOC)
	yosys -q -l $(LINK_OOC)/synth.log \
	    -p 'read_verilog -sv $(LINK_RTL) $(LINK_COMMON)' \
	    -p 'synth_ecp5 -nowidelut -top link_port -json $(LINK_OOC)/link_port.json'
	@test $$(grep -c '"REGMODE_B": "OUTREG"' $(LINK_OOC)/link_port.json) -eq 2 \
	    || { echo "link-ooc: the copy and map RAMs are not both yosys DP16KD cells with OUTREG"; exit 1; }
	yosys -q -l $(LINK_OOC)/stat.log \
	    -p 'read_verilog -sv $(LINK_RTL) $(LINK_COMMON)' \
	    -p 'synth_ecp5 -nowidelut -noflatten -top link_port' \
	    -p 'tee -q -o $(LINK_OOC)/stat.json stat -json'
	$(PYTHON) tests/link/ooc_stat.py $(LINK_OOC)/stat.json link_port
	$(call link_ooc_route,$(LINK_OOC))

OOC_TARGETS += link-ooc

# The same port with 16-word copy and map FIFOs in distributed RAM, which
# takes the block RAM reads out of the timing and leaves the link logic.
link-ooc-logic:
	@mkdir -p $(LINK_OOC)/logic
	yosys -q -l $(LINK_OOC)/logic/synth.log \
	    -p 'read_verilog -sv $(LINK_RTL) $(LINK_COMMON)' \
	    -p 'chparam -set FIFO_LOG2 4 link_port' \
	    -p 'synth_ecp5 -nowidelut -top link_port -json $(LINK_OOC)/logic/link_port.json'
	$(call link_ooc_route,$(LINK_OOC)/logic)

# The copy FIFO and its buffer alone, to show how fast a block RAM read can
# be taken into the link domain. The figures are printed, not judged.
link-ooc-fifo:
	@mkdir -p $(LINK_OOC)/fifo
	yosys -q -l $(LINK_OOC)/fifo/synth.log \
	    -p 'read_verilog -sv rtl/link/link_fifo.v rtl/link/link_skid.v rtl/common/reset_sync.v tests/link/ooc_fifo.v' \
	    -p 'synth_ecp5 -nowidelut -top ooc_fifo -json $(LINK_OOC)/fifo/ooc_fifo.json'
	for seed in $(LINK_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --freq 200 --seed $$seed --pre-pack tests/link/ooc_clocks.py \
	        --json $(LINK_OOC)/fifo/ooc_fifo.json --log $(LINK_OOC)/fifo/pnr_seed$$seed.log > /dev/null 2>&1; \
	done; true
	@for seed in $(LINK_OOC_SEEDS); do \
	    log=$(LINK_OOC)/fifo/pnr_seed$$seed.log; \
	    line=$$(grep "Max frequency for clock 'clk_link'" $$log | tail -1); \
	    test -n "$$line" || { echo "seed $$seed: no figure for clk_link"; exit 1; }; \
	    echo "seed $$seed: $${line#*: }"; \
	    sed -n "/Critical path report for clock 'clk_link'/,/ns routing/p" $$log | grep -E "clk-to-q|setup"; \
	done
