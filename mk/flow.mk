# ============================================================================
# flow.mk : pin checks, lint, synthesis, place and route, bitstream
# ============================================================================

FLOW_BUILD := $(BUILD)/flow
FLOW_LPF   := constraints/replicator.lpf
FLOW_TOP   := rtl/top/replicator_top.v
FLOW_RTL   := $(sort $(wildcard rtl/*/*.v rtl/*/*/*.v rtl/include/*.vh))
SEED       ?= 1

NEXTPNR_DEVICE := --85k --package CABGA554 --speed 8

.PHONY: pins-check pins-check-negative lint-all synth pack pnr pnr-seeds bitstream FORCE

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

pins-check:
	$(PYTHON) scripts/check_pins.py --lpf $(FLOW_LPF) --top $(FLOW_TOP) --doc doc/pinout.rst

# Each bad pin list must fail, and for the reason its header names.
pins-check-negative:
	@mkdir -p $(FLOW_BUILD)
	@status=0; \
	for lpf in tests/cases/pins/*.lpf; do \
	    expect=$$(sed -n 's/^# expect: //p' $$lpf); \
	    $(PYTHON) scripts/check_pins.py --lpf $$lpf --top $(FLOW_TOP) > $(FLOW_BUILD)/negative.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 1 ] && [ -n "$$expect" ] && grep -q "\[$$expect\]" $(FLOW_BUILD)/negative.log; then \
	        echo "rejected as expected ($$expect): $$lpf"; \
	    else \
	        echo "NOT rejected as expected ($$expect, exit $$code): $$lpf"; cat $(FLOW_BUILD)/negative.log; status=1; \
	    fi; \
	done; \
	exit $$status

TEST_STEPS += pins-check pins-check-negative

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint-all:
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/include \
	    $(wildcard lint/waivers.vlt) tests/sim/models.vlt \
	    -y tests/sim --top-module replicator_top $(filter %.v,$(FLOW_RTL))

LINT_TARGETS += lint-all
TEST_STEPS   += lint-all

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a touched file.
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(2); cat $(2); $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth.hash: FORCE
	$(call content_stamp,,$(FLOW_RTL) flow/synth.tcl,yosys -V)

$(FLOW_BUILD)/lpf.hash: FORCE
	$(call content_stamp,,$(FLOW_LPF) flow/floorplan.py flow/anchor.py,echo $(FLOW_PLACER); nextpnr-ecp5 --version 2>&1)

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------

# synth.tcl names build/flow, so another BUILD gets a copy aimed at its own
# folder, as the gate-level flow does.
$(FLOW_BUILD)/replicator.json: $(FLOW_BUILD)/synth.hash
	sed 's#build/flow/#$(FLOW_BUILD)/#g' flow/synth.tcl > $(FLOW_BUILD)/synth.tcl
	yosys -q -l $(FLOW_BUILD)/synth.log -c $(FLOW_BUILD)/synth.tcl
	@sed -n '/ cells$$/,$$p' $(FLOW_BUILD)/synth_stat.txt

$(FLOW_BUILD)/pack.done: $(FLOW_BUILD)/replicator.json $(FLOW_BUILD)/lpf.hash
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(FLOW_LPF) --json $< --pack-only \
	    --log $(FLOW_BUILD)/pack.log > /dev/null 2>&1 || { tail -20 $(FLOW_BUILD)/pack.log; exit 1; }
	@sed -n '/Device utilisation/,/^Info: *$$/p' $(FLOW_BUILD)/pack.log | grep -v ' 0/' || true
	@touch $@

synth: $(FLOW_BUILD)/replicator.json

pack: $(FLOW_BUILD)/pack.done

TEST_STEPS += synth pack

# ----------------------------------------------------------------------------
# Place and route, bitstream
# ----------------------------------------------------------------------------

SEEDS := 1 2 3 4

# The block RAMs of each unit are locked to sites beside its pins
# (flow/anchor.py) and the logic is left to HeAP. The static placer's strict
# legaliser stalled for over an hour on the netlist of e0d8093, with and
# without anchors, and the region floorplan of flow/floorplan.py did not
# legalise at all (runs/pnr-2.md, runs/pnr-5.md).
FLOW_PLACER := --placer heap --pre-place flow/anchor.py

# The QSPI read request and response cross between qspi_sck and clk_core
# within the dummy clocks, and the Specification, section 9.2, leaves their
# two routes 6 ns each, less than the core period that bounds other crossings.
# The fallback image (golden.mk) is checked against the same bounds.
FLOW_PAIR_LIMITS := --pair-limit qspi_sck:clk_core:6.0 --pair-limit clk_core:qspi_sck:6.0

# Every seed routes into its own folder, so seeds can run side by side. The
# routed SDF and netlist feed the hold and crossing check, which nextpnr lacks.
# nextpnr writes them before it stops on a failed clock, so the checks still
# run and report that seed.
$(FLOW_BUILD)/seed%/replicator.config: $(FLOW_BUILD)/replicator.json $(FLOW_BUILD)/lpf.hash
	@mkdir -p $(@D)
	@rm -f $@ $@.new $(@D)/report.json $(@D)/routed.json $(@D)/replicator.sdf $(@D)/placement.* \
	    $(@D)/timing.txt $(@D)/hold.txt $(@D)/hold.json $(@D)/crossings.txt
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(FLOW_LPF) --json $< $(FLOW_PLACER) --seed $* \
	    --textcfg $@.new --report $(@D)/report.json --sdf $(@D)/replicator.sdf --write $(@D)/routed.json \
	    --log $(@D)/pnr.log > /dev/null 2>&1; \
	    code=$$?; \
	    [ ! -s $(@D)/routed.json ] || $(PYTHON) flow/unit_map.py --netlist $(@D)/routed.json --out $(@D)/placement.png; \
	    [ $$code -eq 0 ] || tail -30 $(@D)/pnr.log; \
	    set -o pipefail; status=$$code; \
	    [ ! -s $(@D)/report.json ] || $(PYTHON) flow/check_report.py --report $(@D)/report.json --lpf $(FLOW_LPF) \
	        | tee $(@D)/timing.txt || status=1; \
	    [ ! -s $(@D)/replicator.sdf ] || $(PYTHON) flow/check_hold.py --sdf $(@D)/replicator.sdf \
	        --netlist $(@D)/routed.json --lpf $(FLOW_LPF) --crossings $(@D)/crossings.txt $(FLOW_PAIR_LIMITS) \
	        --summary $(@D)/hold.json | tee $(@D)/hold.txt || status=1; \
	    exit $$status
	@mv $@.new $@

.PRECIOUS: $(FLOW_BUILD)/seed%/replicator.config

$(FLOW_BUILD)/seed%/replicator.bit: $(FLOW_BUILD)/seed%/replicator.config
	ecppack --compress $< $@

pnr: $(FLOW_BUILD)/seed$(SEED)/replicator.config

bitstream: $(FLOW_BUILD)/seed$(SEED)/replicator.bit

# Seeds run four at a time and every one is reported, passed or not.
pnr-seeds:
	-$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(SEEDS),$(FLOW_BUILD)/seed$(seed)/replicator.config)
	$(PYTHON) flow/check_hold.py --seed-table --committed-seed $(SEED) $(foreach seed,$(SEEDS),$(FLOW_BUILD)/seed$(seed))

FORCE:

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

.PHONY: floorplan-report

FLOORPLAN_SEED := $(FLOW_BUILD)/seed$(SEED)

# Figures of the Floorplan document, from one routed seed. It needs make pnr
# for that seed first, so it is no CI step.
floorplan-report:
	set -o pipefail; $(PYTHON) flow/floorplan_report.py --netlist $(FLOORPLAN_SEED)/routed.json \
	    --log $(FLOORPLAN_SEED)/pnr.log | tee $(FLOORPLAN_SEED)/floorplan.txt.new
	@mv $(FLOORPLAN_SEED)/floorplan.txt.new $(FLOORPLAN_SEED)/floorplan.txt

# ----------------------------------------------------------------------------
# Pin budgets
# ----------------------------------------------------------------------------

.PHONY: io-budget io-budget-negative

IO_SDF        ?= $(FLOW_BUILD)/seed$(SEED)/replicator.sdf
IO_BUDGET_DIR := $(FLOW_BUILD)/io_budget

# Budgets of every pin interface from the routed SDF of one seed, with the
# PLL C phase of the RTL. Any miss fails the target.
io-budget:
	@test -s $(IO_SDF) || { echo "io-budget: no routed SDF at $(IO_SDF), run make pnr SEED=$(SEED) first"; exit 1; }
	@mkdir -p $(IO_BUDGET_DIR)
	set -o pipefail; $(PYTHON) scripts/io_budget.py --image primary --sdf $(IO_SDF) | tee $(IO_BUDGET_DIR)/seed$(SEED).txt

# The same SDF without the PADDI arc of rgmii0_rxd[0] must stop the script.
io-budget-negative:
	@test -s $(IO_SDF) || { echo "io-budget-negative: no routed SDF at $(IO_SDF), run make pnr SEED=$(SEED) first"; exit 1; }
	@mkdir -p $(IO_BUDGET_DIR)
	grep -vF 'INTERCONNECT rgmii0_rxd\[0\]\$$tr_io/O ' $(IO_SDF) > $(IO_BUDGET_DIR)/missing_arc.sdf
	@test $$(($$(wc -l < $(IO_SDF)) - $$(wc -l < $(IO_BUDGET_DIR)/missing_arc.sdf))) -eq 1 \
	    || { echo "io-budget-negative: the PADDI arc of rgmii0_rxd[0] was not found once"; exit 1; }
	@$(PYTHON) scripts/io_budget.py --sdf $(IO_BUDGET_DIR)/missing_arc.sdf > $(IO_BUDGET_DIR)/negative.log 2>&1; \
	    code=$$?; rm -f $(IO_BUDGET_DIR)/missing_arc.sdf; \
	    if [ $$code -eq 2 ] && grep -q 'cannot run: routed SDF has no arc rgmii0_rxd\[0\]' $(IO_BUDGET_DIR)/negative.log; then \
	        cat $(IO_BUDGET_DIR)/negative.log; echo "io-budget-negative: the missing arc is caught"; \
	    else \
	        cat $(IO_BUDGET_DIR)/negative.log; echo "io-budget-negative: exit $$code without the missing arc"; exit 1; \
	    fi

# ----------------------------------------------------------------------------
# Top shell smoke test, four-state
# ----------------------------------------------------------------------------

TOP_BUILD    := $(BUILD)/top
TOP_IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Irtl/include -Y .v -y tests/sim \
                $(addprefix -y ,$(sort $(dir $(wildcard rtl/*/*.v))))

.PHONY: top-smoke top-smoke-selftest

top-smoke:
	@mkdir -p $(TOP_BUILD)
	$(TOP_IVERILOG) -o $(TOP_BUILD)/smoke.vvp tests/top/tb_top_smoke.v
	vvp -n $(TOP_BUILD)/smoke.vvp | tee $(TOP_BUILD)/smoke.log
	@grep -q "smoke: [1-9][0-9]* passed, 0 failed" $(TOP_BUILD)/smoke.log

TEST_STEPS += top-smoke

# The encoder registers of link_tx lose their reset in a copy, which must
# leave the link lanes unknown and fail the smoke test on exactly that.
top-smoke-selftest:
	@mkdir -p $(TOP_BUILD)/selftest
	sed '/code\[[01]\] <= CODE_IDLE;/d' rtl/link/link_tx.v > $(TOP_BUILD)/selftest/link_tx.v
	@test $$(diff rtl/link/link_tx.v $(TOP_BUILD)/selftest/link_tx.v | grep -c '^<') -eq 2 \
	    || { echo "top-smoke-selftest: the reset lines of the link encoder were not found"; exit 1; }
	$(TOP_IVERILOG) -o $(TOP_BUILD)/selftest/smoke.vvp $(TOP_BUILD)/selftest/link_tx.v tests/top/tb_top_smoke.v
	vvp -n $(TOP_BUILD)/selftest/smoke.vvp > $(TOP_BUILD)/selftest/smoke.log
	@grep "unknown:\|FAIL\|smoke:" $(TOP_BUILD)/selftest/smoke.log
	@grep -q "unknown: dut.u_core.lanes" $(TOP_BUILD)/selftest/smoke.log \
	    && grep -q "FAIL  port 0 lanes carry IDLE" $(TOP_BUILD)/selftest/smoke.log \
	    && grep -q "FAIL  every watched signal known" $(TOP_BUILD)/selftest/smoke.log \
	    || { echo "top-smoke-selftest: the unknown lanes were not caught"; exit 1; }
	@echo "top-smoke-selftest: unknown lanes caught as expected"

TEST_STEPS += top-smoke-selftest
