# ============================================================================
# gear.mk : gearing reset order of a link side
# ============================================================================

GEAR_BUILD    := $(BUILD)/gear
GEAR_TB       := tests/top/tb_gear_start.v
GEAR_IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Irtl/include -Y .v -y tests/sim \
                 $(addprefix -y ,$(sort $(dir $(wildcard rtl/*/*.v))))
GEAR_RTL      := rtl/top/top_gear_start.v
GEAR_PASS     := gear-start: [1-9][0-9]* passed, 0 failed

.PHONY: gear-start gear-start-negative

gear-start:
	@mkdir -p $(GEAR_BUILD)
	$(GEAR_IVERILOG) -o $(GEAR_BUILD)/gear.vvp $(GEAR_TB)
	timeout 60 vvp -n $(GEAR_BUILD)/gear.vvp > $(GEAR_BUILD)/gear.log 2>&1; \
	    grep -E "^(FAIL|      )" $(GEAR_BUILD)/gear.log; grep "^gear-start:" $(GEAR_BUILD)/gear.log; \
	    grep -q "^$(GEAR_PASS)" $(GEAR_BUILD)/gear.log

TEST_STEPS += gear-start

# $(1) run name, $(2) line its log must hold
define gear_run
	timeout 60 vvp -n $(GEAR_BUILD)/negative/$(1).vvp > $(GEAR_BUILD)/negative/$(1).log 2>&1; \
	    grep -q "$(2)" $(GEAR_BUILD)/negative/$(1).log \
	    || { grep -E "^(FAIL|gear-start:)" $(GEAR_BUILD)/negative/$(1).log; \
	         echo "gear-start-negative: $(1) lacks '$(2)'"; exit 1; }
	@echo "gear-start-negative: $(1) shows '$(2)'"
endef

# Copies of the sequencer with the divider released after the edge clock
# starts and deaf to lock loss, a port released late and swapped lane bits
# must each fail on its own check.
gear-start-negative:
	@mkdir -p $(GEAR_BUILD)/negative
	sed 's/div_rst   <= (state < DIV_RUN);/div_rst   <= (state < READY);/' $(GEAR_RTL) > $(GEAR_BUILD)/negative/late_divider.v
	! cmp -s $(GEAR_RTL) $(GEAR_BUILD)/negative/late_divider.v
	$(GEAR_IVERILOG) -o $(GEAR_BUILD)/negative/late_divider.vvp $(GEAR_BUILD)/negative/late_divider.v $(GEAR_TB)
	$(call gear_run,late_divider,^FAIL  configuration: CLKDIVF reset released only while STOP is high)
	$(GEAR_IVERILOG) -DGEAR_LATE_PORT -o $(GEAR_BUILD)/negative/late_port.vvp $(GEAR_TB)
	$(call gear_run,late_port,^FAIL  configuration: all gearing cells leave reset on one edge-clock edge)
	sed 's/\.D1   (lanes\[4\*lane+1\]),/.D1   (lanes[4*lane+2]),/; s/\.D2   (lanes\[4\*lane+2\]),/.D2   (lanes[4*lane+1]),/' \
	    rtl/top/top_link_io.v > $(GEAR_BUILD)/negative/top_link_io.v
	@test $$(diff rtl/top/top_link_io.v $(GEAR_BUILD)/negative/top_link_io.v | grep -c '^<') -eq 2 \
	    || { echo "gear-start-negative: the lane inputs of top_link_io were not found"; exit 1; }
	$(GEAR_IVERILOG) -o $(GEAR_BUILD)/negative/swapped.vvp $(GEAR_BUILD)/negative/top_link_io.v $(GEAR_TB)
	$(call gear_run,swapped,^FAIL  configuration: lanes carry every word)
	sed 's/        if (!lock_sync) begin/        if (1'"'"'b0) begin/' $(GEAR_RTL) > $(GEAR_BUILD)/negative/deaf.v
	! cmp -s $(GEAR_RTL) $(GEAR_BUILD)/negative/deaf.v
	$(GEAR_IVERILOG) -o $(GEAR_BUILD)/negative/deaf.vvp $(GEAR_BUILD)/negative/deaf.v $(GEAR_TB)
	$(call gear_run,deaf,^FAIL  lock loss 1: side held after the lock loss)
	@echo "gear-start-negative: every bad input fails its check"

TEST_STEPS += gear-start-negative
