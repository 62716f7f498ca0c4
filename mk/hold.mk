# ============================================================================
# hold.mk : hold and crossing check on routed delays
# ============================================================================

HOLD_BUILD := $(BUILD)/hold/selftest
HOLD_CASES := tests/cases/flow

.PHONY: hold-check-selftest

# ----------------------------------------------------------------------------
# Small designs, placed and routed
# ----------------------------------------------------------------------------

$(HOLD_BUILD)/%/routed.json: $(HOLD_CASES)/%.v $(HOLD_CASES)/%.lpf
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog $(HOLD_CASES)/$*.v; synth_ecp5 -nowidelut -top $* -json $(@D)/$*.json"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(HOLD_CASES)/$*.lpf --json $(@D)/$*.json --placer static --seed 1 \
	    --sdf $(@D)/routed.sdf --write $@.new --log $(@D)/pnr.log > /dev/null 2>&1 || { tail -20 $(@D)/pnr.log; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Both routed designs must pass. Each bad copy of the two-clock design must
# fail with the exit code and text that mutate_sdf.py prints for it, and a
# hold failure must name its path on the first hold line.
HOLD_PAIR := $(HOLD_BUILD)/hold_pair

hold-check-selftest: $(HOLD_BUILD)/hold_pair/routed.json $(HOLD_BUILD)/hold_mixed/routed.json
	@for design in hold_pair hold_mixed; do \
	    $(PYTHON) flow/check_hold.py --sdf $(HOLD_BUILD)/$$design/routed.sdf --netlist $(HOLD_BUILD)/$$design/routed.json \
	        --lpf $(HOLD_CASES)/$$design.lpf --paths 1 > $(HOLD_BUILD)/$$design/good.txt 2>&1; \
	    code=$$?; cat $(HOLD_BUILD)/$$design/good.txt; \
	    [ $$code -eq 0 ] || { echo "routed $$design does not pass (exit $$code)"; exit 1; }; \
	done
	@status=0; \
	for mode in negative clock crossing truncate celltype; do \
	    expect=$$($(PYTHON) $(HOLD_CASES)/mutate_sdf.py $$mode --sdf $(HOLD_PAIR)/routed.sdf \
	        --netlist $(HOLD_PAIR)/routed.json --out-sdf $(HOLD_PAIR)/$$mode.sdf \
	        --out-netlist $(HOLD_PAIR)/$$mode.json) || exit 1; \
	    $(PYTHON) flow/check_hold.py --sdf $(HOLD_PAIR)/$$mode.sdf --netlist $(HOLD_PAIR)/$$mode.json \
	        --lpf $(HOLD_CASES)/hold_pair.lpf > $(HOLD_PAIR)/$$mode.txt 2>&1; \
	    code=$$?; \
	    text=$${expect#* }; \
	    if [ "$$mode" = negative ] || [ "$$mode" = clock ]; then \
	        found=$$(grep -m1 '^hold ' $(HOLD_PAIR)/$$mode.txt | grep -cF -- "$$text"); \
	    else \
	        found=$$(grep -cF -- "$$text" $(HOLD_PAIR)/$$mode.txt); \
	    fi; \
	    if [ $$code -eq $${expect%% *} ] && [ $$found -gt 0 ]; then \
	        echo "failed as expected ($$mode, exit $$code): $$text"; \
	    else \
	        echo "NOT failed as expected ($$mode, exit $$code, wanted $$expect)"; \
	        cat $(HOLD_PAIR)/$$mode.txt; status=1; \
	    fi; \
	done; \
	$(PYTHON) flow/check_hold.py --sdf $(HOLD_PAIR)/routed.sdf --netlist $(HOLD_PAIR)/routed.json \
	    --lpf $(HOLD_CASES)/hold_pair.lpf --pair-limit clk_a:clk_b:1.0 > $(HOLD_PAIR)/pair_limit.txt 2>&1; \
	code=$$?; \
	if [ $$code -eq 1 ] && grep -q "crossing clk_a -> clk_b takes .* limit 1.000 ns" $(HOLD_PAIR)/pair_limit.txt; then \
	    echo "failed as expected (pair limit, exit $$code)"; \
	else \
	    echo "NOT failed as expected (pair limit, exit $$code)"; cat $(HOLD_PAIR)/pair_limit.txt; status=1; \
	fi; \
	exit $$status

TEST_STEPS += hold-check-selftest
