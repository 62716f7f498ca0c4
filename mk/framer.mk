# ============================================================================
# framer.mk : framer vectors, simulation, lint and timing
# ============================================================================

FRAMER_BUILD := $(BUILD)/framer
FRAMER_RTL   := rtl/framer/framer.v rtl/framer/framer_go.v rtl/framer/framer_pick.v rtl/framer/onu_table.v \
                rtl/common/ram_sdp.v
FRAMER_CASES := tests/cases/framer/cases.json
FRAMER_NAMES  = $(shell $(PYTHON) tests/framer/gen_vectors.py --cases $(FRAMER_CASES) --list)
FRAMER_MODEL := $(wildcard model/replicator/*.py)
FRAMER_FREQ  ?= 120
FRAMER_JOBS  ?= 8

.PHONY: framer-test framer-cipher-test framer-lint framer-ooc framer-always
.PHONY: framer-depth framer-depth-negative framer-lockstep

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

$(FRAMER_BUILD)/tb_framer.vvp: tests/framer/tb_framer.sv $(FRAMER_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -Irtl/include -s $(basename $(@F)) -o $@ $^

$(FRAMER_BUILD)/tb_onu_table.vvp: tests/framer/tb_onu_table.sv $(FRAMER_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -Irtl/include -s $(basename $(@F)) -o $@ $^

$(FRAMER_BUILD)/vectors/%/plusargs: $(FRAMER_CASES) tests/framer/gen_vectors.py $(FRAMER_MODEL)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/framer/gen_vectors.py --cases $(FRAMER_CASES) \
	    --out $(FRAMER_BUILD)/vectors --case $*

# A case that crashes or times out leaves no PASS line, so it counts as failed.
$(FRAMER_BUILD)/logs/%.log: $(FRAMER_BUILD)/vectors/%/plusargs $(FRAMER_BUILD)/tb_framer.vvp framer-always
	@mkdir -p $(@D)
	-timeout 120 vvp -n $(FRAMER_BUILD)/tb_framer.vvp $$(cat $<) > $@ 2>&1

$(FRAMER_BUILD)/logs/onu_table.log: $(FRAMER_BUILD)/tb_onu_table.vvp framer-always
	@mkdir -p $(@D)
	-timeout 60 vvp -n $< > $@ 2>&1

# The same bench with the cipher lane in place of the model's keystream. It
# stays out of the CI steps until the lane is part of the build.
FRAMER_LANE_RTL = $(wildcard rtl/cipher/*.v)

$(FRAMER_BUILD)/tb_framer_lane.vvp: tests/framer/tb_framer.sv $(FRAMER_RTL) $(FRAMER_LANE_RTL)
	@mkdir -p $(@D)
	@test -n "$(FRAMER_LANE_RTL)" || { echo "framer-cipher-test: no cipher lane RTL under rtl/cipher"; exit 1; }
	iverilog -g2012 -Wall -Wno-timescale -DCIPHER_LANE -Irtl/include -s tb_framer -o $@ $^

framer-cipher-test: $(FRAMER_BUILD)/vectors/lane/plusargs $(FRAMER_BUILD)/tb_framer_lane.vvp
	@mkdir -p $(FRAMER_BUILD)/logs
	-timeout 120 vvp -n $(FRAMER_BUILD)/tb_framer_lane.vvp $$(cat $<) > $(FRAMER_BUILD)/logs/lane_real.log 2>&1
	@grep -h "ERROR\|framer-tb" $(FRAMER_BUILD)/logs/lane_real.log | head -12
	@grep -q ": PASS$$" $(FRAMER_BUILD)/logs/lane_real.log

framer-test:
	@rm -rf $(FRAMER_BUILD)/logs
	$(MAKE) --no-print-directory -j$(FRAMER_JOBS) $(foreach name,$(FRAMER_NAMES) onu_table,$(FRAMER_BUILD)/logs/$(name).log)
	@passed=0; failed=0; \
	for name in $(FRAMER_NAMES) onu_table; do \
	    log=$(FRAMER_BUILD)/logs/$$name.log; \
	    if grep -q ": PASS$$" $$log 2>/dev/null; then passed=$$((passed + 1)); state=PASS; \
	    else failed=$$((failed + 1)); state=FAIL; grep -h "ERROR" $$log | head -5; fi; \
	    printf '%-4s  %-12s %s\n' $$state $$name "$$(grep -h 'copies .* complete\|writes,' $$log | head -1 | sed 's/^[^:]*: //')"; \
	done; \
	echo "framer-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

TEST_STEPS += framer-test

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

framer-lint:
	verilator --lint-only -Wall -Irtl/include $(wildcard lint/waivers.vlt) --top-module framer $(FRAMER_RTL)
	verilator --lint-only -Wall -Irtl/include $(wildcard lint/waivers.vlt) --top-module onu_table $(FRAMER_RTL)

LINT_TARGETS += framer-lint
TEST_STEPS   += framer-lint

# ----------------------------------------------------------------------------
# Out-of-context timing of one port
# ----------------------------------------------------------------------------

framer-ooc:
	@mkdir -p $(FRAMER_BUILD)/ooc
	yosys -q -l $(FRAMER_BUILD)/ooc/synth.log \
	    -p 'read_verilog -sv -Irtl/include $(FRAMER_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top framer' -p '$(FRAMER_FLATTEN)' \
	    -p 'tee -o $(FRAMER_BUILD)/ooc/stat.txt stat' -p 'write_json $(FRAMER_BUILD)/ooc/framer.json'
	$(PYTHON) tests/framer/cone_depth.py --json $(FRAMER_BUILD)/ooc/framer.json $(FRAMER_DEPTH_ARGS)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(FRAMER_FREQ) --json $(FRAMER_BUILD)/ooc/framer.json \
	    --report $(FRAMER_BUILD)/ooc/report.json -l $(FRAMER_BUILD)/ooc/pnr.log -q
	$(PYTHON) tests/framer/check_ooc.py --report $(FRAMER_BUILD)/ooc/report.json \
	    --stat $(FRAMER_BUILD)/ooc/stat.txt --freq $(FRAMER_FREQ)

OOC_TARGETS += framer-ooc

# ----------------------------------------------------------------------------
# Sequencer enable depth
# ----------------------------------------------------------------------------

# The enables of the queue and ring pointers must not reach back into the
# descriptor RAM, which is what failed on the routed device. The mapped
# netlist is flattened for the check, since framer_go and framer_pick are
# kept apart.
FRAMER_FLATTEN    := setattr -mod -unset keep_hierarchy; flatten
FRAMER_DEPTH_ARGS := --register ring_done --register desc_rd --register seq_beat \
                     --register seq_payload --limit 3 --no-ram

$(FRAMER_BUILD)/depth/framer.json: $(FRAMER_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p 'read_verilog -sv -Irtl/include $^' \
	    -p 'synth_ecp5 -nowidelut -top framer' -p '$(FRAMER_FLATTEN)' -p 'write_json $@'

framer-depth: $(FRAMER_BUILD)/depth/framer.json
	$(PYTHON) tests/framer/cone_depth.py --json $< $(FRAMER_DEPTH_ARGS)

# With the last-beat compare put back on the queue head the check must fail.
$(FRAMER_BUILD)/depth0/framer.v: rtl/framer/framer.v
	@mkdir -p $(@D)
	sed 's/\.final_beat (seq_final),/.final_beat (seq_payload \&\& (seq_beat == head_beat_last)),/' $< > $@
	@! cmp -s $< $@ || { echo "framer-depth-negative: the fault did not apply"; rm $@; exit 1; }

$(FRAMER_BUILD)/depth0/framer.json: $(FRAMER_BUILD)/depth0/framer.v $(filter-out rtl/framer/framer.v,$(FRAMER_RTL))
	yosys -q -l $(@D)/synth.log -p 'read_verilog -sv -Irtl/include $^' \
	    -p 'synth_ecp5 -nowidelut -top framer' -p '$(FRAMER_FLATTEN)' -p 'write_json $@'

framer-depth-negative: $(FRAMER_BUILD)/depth0/framer.json
	@$(PYTHON) tests/framer/cone_depth.py --json $< $(FRAMER_DEPTH_ARGS) > $(FRAMER_BUILD)/depth0/check.log; \
	status=$$?; cat $(FRAMER_BUILD)/depth0/check.log; \
	test $$status -eq 1 && grep -q "FAIL, RAM read desc_mem" $(FRAMER_BUILD)/depth0/check.log \
	    && echo "framer-depth-negative: the check fails with the head compare in the enables"

TEST_STEPS += framer-depth framer-depth-negative

# ----------------------------------------------------------------------------
# Cycle-by-cycle comparison with an earlier revision
# ----------------------------------------------------------------------------

# Every output is compared on every cycle under random traffic, flushes and
# resets. FRAMER_REF must move when the framer's behaviour changes on purpose.
FRAMER_REF    ?= 696bcd3
FRAMER_SEEDS  ?= 1 2 3 4
FRAMER_CYCLES ?= 2000000
FRAMER_LOCKSTEP_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/include \
                         --top-module tb_framer_lockstep

$(FRAMER_BUILD)/lockstep/framer_ref.v: FORCE
	@mkdir -p $(@D)
	git show $(FRAMER_REF):rtl/framer/framer.v | sed 's/^module framer #/module framer_ref #/' > $@.new
	@grep -q "^module framer_ref #" $@.new || { echo "framer-lockstep: no framer in $(FRAMER_REF)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FRAMER_BUILD)/lockstep/obj/Vtb_framer_lockstep: tests/framer/tb_framer_lockstep.sv $(FRAMER_RTL) \
        $(FRAMER_BUILD)/lockstep/framer_ref.v
	verilator $(FRAMER_LOCKSTEP_FLAGS) -Mdir $(FRAMER_BUILD)/lockstep/obj $(filter-out rtl/framer/onu_table.v,$^) \
	    > $(FRAMER_BUILD)/lockstep/build.log 2>&1 || { tail -20 $(FRAMER_BUILD)/lockstep/build.log; exit 1; }

# A room count that turns empty one beat late must fail.
$(FRAMER_BUILD)/lockstep0/framer.v: rtl/framer/framer.v
	@mkdir -p $(@D)
	sed 's/room_any <= (room != 1);/room_any <= (room != 0);/' $< > $@
	@! cmp -s $< $@ || { echo "framer-lockstep: the fault did not apply"; rm $@; exit 1; }

$(FRAMER_BUILD)/lockstep0/obj/Vtb_framer_lockstep: tests/framer/tb_framer_lockstep.sv $(FRAMER_BUILD)/lockstep0/framer.v \
        $(filter-out rtl/framer/framer.v rtl/framer/onu_table.v,$(FRAMER_RTL)) $(FRAMER_BUILD)/lockstep/framer_ref.v
	verilator $(FRAMER_LOCKSTEP_FLAGS) -Mdir $(FRAMER_BUILD)/lockstep0/obj $^ \
	    > $(FRAMER_BUILD)/lockstep0/build.log 2>&1 || { tail -20 $(FRAMER_BUILD)/lockstep0/build.log; exit 1; }

framer-lockstep: $(FRAMER_BUILD)/lockstep/obj/Vtb_framer_lockstep $(FRAMER_BUILD)/lockstep0/obj/Vtb_framer_lockstep
	@failed=0; for seed in $(FRAMER_SEEDS); do \
	    timeout 300 $(FRAMER_BUILD)/lockstep/obj/Vtb_framer_lockstep +seed=$$seed +cycles=$(FRAMER_CYCLES) \
	        > $(FRAMER_BUILD)/lockstep/seed$$seed.log 2>&1; \
	    grep -h "ERROR\|framer-lockstep" $(FRAMER_BUILD)/lockstep/seed$$seed.log | head -4; \
	    grep -q "^framer-lockstep: PASS" $(FRAMER_BUILD)/lockstep/seed$$seed.log || failed=1; \
	done; \
	timeout 300 $(FRAMER_BUILD)/lockstep0/obj/Vtb_framer_lockstep +seed=1 +cycles=$(FRAMER_CYCLES) \
	    > $(FRAMER_BUILD)/lockstep0/seed1.log 2>&1; \
	if grep -q "^framer-lockstep: FAIL, [1-9]" $(FRAMER_BUILD)/lockstep0/seed1.log; then \
	    echo "framer-lockstep: the faulted room count is caught"; \
	else echo "framer-lockstep: the faulted room count was not caught"; failed=1; fi; \
	test $$failed -eq 0
