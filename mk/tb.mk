# ============================================================================
# tb.mk : top-level testbench, cases and checker
# ============================================================================

TB_BUILD   := $(BUILD)/tb
TB_CASES   := tests/cases/top
TB_COMMON  := tb/tb_pkg.sv tb/tb_env_pkg.sv tb/rgmii_phy.sv tb/rgmii_monitor.sv \
              tb/sram_model.sv tb/qspi_master.sv tb/mac_model.sv
TB_RTL     := $(sort $(wildcard rtl/*/*.v))
TB_JOBS    ?= 8
TB_VFLAGS  := --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps -Irtl/include -y tests/sim \
              -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
              -Wno-SIDEEFFECT -O2

# The probe of count reads and commits needs the versioned copy lists, and
# is built in once the banks have them.
TB_VFLAGS  += $(if $(shell grep -l book_read_group rtl/lists/lists_bank.v 2>/dev/null),+define+TB_LIST_PROBE)

# The self-test is compiled lightly, which halves its CI time for a slower run.
TB_LIGHT   := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# The review-row scenarios and their checks are added to the generator and
# the checker by tb/top_cases.py, which runs every case.
TB_RUN     := $(PYTHON) tb/top_cases.py run

# Short cases of CI, longest first so that eight jobs finish together, then
# the long ones
TB_CI_CASES   := reset_core live_edit_ci resync_all_cutoff early_sync_cutoff rc2_resync_idle_port reset_link_l \
                 last_member_window line_rate_mixed_ci resync_running link_reset_wait_ack link_reset_acquiring \
                 resync_rescan link_reset_rescan stale_flush_ack return_code_errors arm_after_disable stall_credit \
                 errors pll_lock_drop r1_sparse_maps reset_rx0 smoke r6_qspi_access mailbox_words
TB_LONG_CASES := $(filter-out $(TB_CI_CASES),$(basename $(notdir $(wildcard $(TB_CASES)/*.toml))))

.PHONY: tb-build tb-selftest tb-smoke tb-ci tb-long tb-case tb-credit-selftest tb-rows-negative

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(TB_BUILD)/top/tb_top: $(TB_COMMON) tb/tb_top.sv $(TB_RTL) rtl/include/regmap.vh
	@mkdir -p $(TB_BUILD)/top
	verilator $(TB_VFLAGS) --top-module tb_top -Mdir $(TB_BUILD)/top -o tb_top \
	    $(TB_COMMON) tb/tb_top.sv $(TB_RTL) > $(TB_BUILD)/top/build.log 2>&1 \
	    || { tail -40 $(TB_BUILD)/top/build.log; exit 1; }

$(TB_BUILD)/selftest/tb_selftest: $(TB_COMMON) $(wildcard tb/selftest/*.sv)
	@mkdir -p $(TB_BUILD)/selftest
	verilator $(TB_VFLAGS) $(TB_LIGHT) --top-module tb_selftest -Mdir $(TB_BUILD)/selftest -o tb_selftest \
	    $(TB_COMMON) $(wildcard tb/selftest/*.sv) > $(TB_BUILD)/selftest/build.log 2>&1 \
	    || { tail -40 $(TB_BUILD)/selftest/build.log; exit 1; }

tb-build: $(TB_BUILD)/top/tb_top

# ----------------------------------------------------------------------------
# Self-test of the testbench components
# ----------------------------------------------------------------------------

# The checker must pass the loopback run and fail the same run with one
# copy byte flipped.
tb-selftest: $(TB_BUILD)/selftest/tb_selftest
	rm -rf $(TB_BUILD)/selftest/case $(TB_BUILD)/selftest/corrupt
	$(PYTHON) scripts/tb_gen.py selftest --out $(TB_BUILD)/selftest/case
	$(TB_BUILD)/selftest/tb_selftest +case=$(TB_BUILD)/selftest/case | tail -5
	$(PYTHON) scripts/tb_check.py $(TB_BUILD)/selftest/case
	$(PYTHON) scripts/tb_selftest_corrupt.py $(TB_BUILD)/selftest/case $(TB_BUILD)/selftest/corrupt
	@if $(PYTHON) scripts/tb_check.py $(TB_BUILD)/selftest/corrupt > $(TB_BUILD)/selftest/corrupt.log; then \
	    cat $(TB_BUILD)/selftest/corrupt.log; echo "tb-selftest: checker passed a corrupted copy"; exit 1; \
	else \
	    grep FAIL $(TB_BUILD)/selftest/corrupt.log | head -3; echo "tb-selftest: corrupted copy rejected"; \
	fi
	rm -rf $(TB_BUILD)/selftest/late && cp -r $(TB_BUILD)/selftest/case $(TB_BUILD)/selftest/late
	echo "loop_copy_delay_ps 21000000" >> $(TB_BUILD)/selftest/late/params.txt
	$(TB_BUILD)/selftest/tb_selftest +case=$(TB_BUILD)/selftest/late > $(TB_BUILD)/selftest/late.log || true
	@if grep -q "after its latest time" $(TB_BUILD)/selftest/late/tb.log; then \
	    grep -m1 "after its latest time" $(TB_BUILD)/selftest/late/tb.log; echo "tb-selftest: late copy rejected"; \
	else \
	    echo "tb-selftest: the MAC model passed copies sent after A(b)"; exit 1; \
	fi

TEST_STEPS += tb-selftest

# ----------------------------------------------------------------------------
# Cases on the image
# ----------------------------------------------------------------------------

# One case: make tb-case CASE=name
tb-case: $(TB_BUILD)/top/tb_top
	$(TB_RUN) --sim $(TB_BUILD)/top/tb_top --out $(TB_BUILD)/cases $(CASE)

tb-smoke: $(TB_BUILD)/top/tb_top
	$(TB_RUN) --sim $(TB_BUILD)/top/tb_top --out $(TB_BUILD)/cases smoke

tb-ci: $(TB_BUILD)/top/tb_top
	$(TB_RUN) --sim $(TB_BUILD)/top/tb_top --out $(TB_BUILD)/cases --jobs 8 $(TB_CI_CASES)

TEST_STEPS += tb-ci

tb-long: $(TB_BUILD)/top/tb_top
	$(TB_RUN) --sim $(TB_BUILD)/top/tb_top --out $(TB_BUILD)/cases --timeout 7200 --jobs 8 $(TB_LONG_CASES)

# ----------------------------------------------------------------------------
# Credit starvation on a design that ignores its credits
# ----------------------------------------------------------------------------

# The dispatcher's credit test is replaced by a constant in a copy of the
# RTL, and stall_credit must then fail on a credit overrun.
TB_NOCREDIT := $(TB_BUILD)/nocredit

tb-credit-selftest:
	@mkdir -p $(TB_NOCREDIT)
	sed 's/(credits >= {10.d0, held_units})/1/' rtl/sched/sched_port.v > $(TB_NOCREDIT)/sched_port.v
	@test $$(diff rtl/sched/sched_port.v $(TB_NOCREDIT)/sched_port.v | grep -c '^<') -eq 1 \
	    || { echo "tb-credit-selftest: the credit test of the dispatcher was not found"; exit 1; }
	verilator $(TB_VFLAGS) --top-module tb_top -Mdir $(TB_NOCREDIT) -o tb_top $(TB_COMMON) tb/tb_top.sv \
	    $(filter-out rtl/sched/sched_port.v,$(TB_RTL)) $(TB_NOCREDIT)/sched_port.v > $(TB_NOCREDIT)/build.log 2>&1 \
	    || { tail -40 $(TB_NOCREDIT)/build.log; exit 1; }
	-$(TB_RUN) --sim $(TB_NOCREDIT)/tb_top --out $(TB_NOCREDIT)/cases stall_credit
	@grep -m1 "credit overrun" $(TB_NOCREDIT)/cases/stall_credit/check.log \
	    || { echo "tb-credit-selftest: stall_credit passed a port that ignores its credits"; exit 1; }
	@echo "tb-credit-selftest: credit overrun caught"

# ----------------------------------------------------------------------------
# Review-row cases against planted errors
# ----------------------------------------------------------------------------

# Each review-row case must reject a copy of its last run with one planted
# error in its logs, so run the cases first.
TB_ROW_CASES := lost_flush_ack pll_lock_drop last_member_window edits_two_ports

tb-rows-negative:
	$(PYTHON) tb/top_cases.py negative $(addprefix $(TB_BUILD)/cases/,$(TB_ROW_CASES))
