# ============================================================================
# lists.mk : copy-list store model, tests, lint and timing
# ============================================================================

LISTS_BUILD := $(BUILD)/lists

.PHONY: model-bank

# ----------------------------------------------------------------------------
# Murphi model of one bank
# ----------------------------------------------------------------------------

# The sizes in the source run far past five minutes, so the target runs two
# cuts of them. Each cut is checked to have taken effect.
BANK_CUT_a := -e 's/^  GROUPS      : 2;/  GROUPS      : 1;/'
BANK_CUT_b := -e 's/^  BUDGET      : 2;/  BUDGET      : 1;/' \
              -e 's/^  OUT_DEPTH   : 1;/  OUT_DEPTH   : 2;/'

model-bank:
	@mkdir -p $(LISTS_BUILD)/model
	for cfg in a b; do \
	    case $$cfg in a) cut="$(BANK_CUT_a)";; b) cut="$(BANK_CUT_b)";; esac; \
	    eval "sed $$cut model/murphi/bank.m" > $(LISTS_BUILD)/model/bank_$$cfg.m; \
	    changed=$$(diff model/murphi/bank.m $(LISTS_BUILD)/model/bank_$$cfg.m | grep -c '^>'); \
	    wanted=$$(echo "$$cut" | grep -o -- '-e' | wc -l); \
	    [ "$$changed" -eq "$$wanted" ] || { echo "bank_$$cfg: cut did not apply"; exit 1; }; \
	done
	for cfg in a b; do \
	    rumur $(LISTS_BUILD)/model/bank_$$cfg.m -o $(LISTS_BUILD)/model/bank_$$cfg.c && \
	    cc -O2 -mcx16 -o $(LISTS_BUILD)/model/bank_$$cfg $(LISTS_BUILD)/model/bank_$$cfg.c -lpthread && \
	    timeout 600 $(LISTS_BUILD)/model/bank_$$cfg > $(LISTS_BUILD)/model/bank_$$cfg.log 2>&1; \
	    status=$$?; grep -A3 '^Status' $(LISTS_BUILD)/model/bank_$$cfg.log; \
	    grep -A2 'State Space Explored' $(LISTS_BUILD)/model/bank_$$cfg.log | tail -1; \
	    [ $$status -eq 0 ] || exit 1; \
	done

MODEL_TARGETS += model-bank

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

LISTS_RTL := rtl/lists/lists_top.v rtl/lists/lists_bank.v rtl/lists/lists_ram.v rtl/lists/lists_tdp.v

.PHONY: lists-lint lists-test lists-mutants lists-ooc

lists-lint:
	verilator --lint-only -Wall -Irtl/include --top-module lists_top $(LISTS_RTL)

LINT_TARGETS += lists-lint

# ----------------------------------------------------------------------------
# Testbenches (Verilator, timing mode)
# ----------------------------------------------------------------------------

LISTS_SEED ?= 1
LISTS_VLT  := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/include

# The store bench runs whole, then its four-port bound case alone with a walk
# output held past the bound, which must fail. The register bench drives
# list commands through the QSPI pins of the register port.
lists-test:
	@mkdir -p $(LISTS_BUILD)
	$(LISTS_VLT) --top-module tb_lists -Mdir $(LISTS_BUILD)/vobj \
	    $(LISTS_RTL) tests/lists/tb_lists.sv > $(LISTS_BUILD)/verilate.log 2>&1 \
	    || { tail -30 $(LISTS_BUILD)/verilate.log; exit 1; }
	$(LISTS_VLT) --top-module tb_lists_regs -Mdir $(LISTS_BUILD)/regs \
	    $(LISTS_RTL) $(REGS_RTL) tests/lists/tb_lists_regs.sv > $(LISTS_BUILD)/verilate_regs.log 2>&1 \
	    || { tail -30 $(LISTS_BUILD)/verilate_regs.log; exit 1; }
	$(LISTS_BUILD)/vobj/Vtb_lists +seed=$(LISTS_SEED) | tee $(LISTS_BUILD)/tb.log
	@grep -q "^LISTS TB PASS" $(LISTS_BUILD)/tb.log
	@! grep -q "ERROR" $(LISTS_BUILD)/tb.log
	-$(LISTS_BUILD)/vobj/Vtb_lists +seed=$(LISTS_SEED) +only=bound +stall_walk > $(LISTS_BUILD)/tb_stall.log
	@grep -q "^LISTS TB FAIL" $(LISTS_BUILD)/tb_stall.log && grep -m1 "delete took .* bound 9268" $(LISTS_BUILD)/tb_stall.log \
	    || { echo "lists-test: the bound case passed a walk output held past the bound"; exit 1; }
	$(LISTS_BUILD)/regs/Vtb_lists_regs | tee $(LISTS_BUILD)/tb_regs.log
	@grep -q "^LISTS REGS TB PASS" $(LISTS_BUILD)/tb_regs.log
	@! grep -q "ERROR" $(LISTS_BUILD)/tb_regs.log

TEST_STEPS += lists-test

# Planted faults in copies of the store and the register port, each of which
# a named case must catch. Outside CI, because each fault is a fresh build.
lists-mutants:
	$(PYTHON) tests/lists/mutants.py --build $(LISTS_BUILD)/mutants --jobs 2

# ----------------------------------------------------------------------------
# Out-of-context timing, one bank with its walker and edit engine
# ----------------------------------------------------------------------------

LISTS_FREQ ?= 120

lists-ooc:
	@mkdir -p $(LISTS_BUILD)/ooc
	yosys -q -l $(LISTS_BUILD)/ooc/yosys.log \
	    -p "read_verilog -sv -Irtl/include rtl/lists/lists_ram.v rtl/lists/lists_tdp.v rtl/lists/lists_bank.v" \
	    -p "synth_ecp5 -nowidelut -top lists_bank -json $(LISTS_BUILD)/ooc/lists_bank.json" \
	    -p "tee -o $(LISTS_BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(LISTS_FREQ) --json $(LISTS_BUILD)/ooc/lists_bank.json \
	    --report $(LISTS_BUILD)/ooc/report.json -l $(LISTS_BUILD)/ooc/pnr.log > /dev/null 2>&1 \
	    || { grep -E "ERROR|Max frequency" $(LISTS_BUILD)/ooc/pnr.log | tail -3; exit 1; }
	grep -E "DP16KD|LUT4|TRELLIS_FF|CCU2C" $(LISTS_BUILD)/ooc/stat.txt | tail -4
	grep "Max frequency for clock" $(LISTS_BUILD)/ooc/pnr.log | tail -1

OOC_TARGETS += lists-ooc
