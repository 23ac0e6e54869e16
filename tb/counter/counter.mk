# Unit bench of the event counter, with counts deposited below each carry
COUNTER_OUT ?= build/counter
COUNTER_TESTS := carries bits wrap reset climb random
COUNTER_BENCH := $(COUNTER_OUT)/obj/event_counter_tb
COUNTER_SOURCES := rtl/top/event_counter.sv tb/counter/event_counter_tb.sv

.PHONY: counter-bench
counter-bench: $(COUNTER_TESTS:%=$(COUNTER_OUT)/%.passed)

$(COUNTER_BENCH): $(COUNTER_SOURCES) tb/counter/counter.mk
	@mkdir -p $(COUNTER_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module event_counter_tb \
		--Mdir $(COUNTER_OUT)/obj -o event_counter_tb -j 4 $(COUNTER_SOURCES) \
		> $(COUNTER_OUT)/build.log 2>&1 || { tail -n 30 $(COUNTER_OUT)/build.log; exit 1; }

# A run passes when the bench exits with 0, prints BENCH PASS and no failure
$(COUNTER_OUT)/%.passed: $(COUNTER_BENCH)
	$(COUNTER_BENCH) +verilator+quiet +test=$* +seed=1 > $(COUNTER_OUT)/$*.log 2>&1 || { tail -n 25 $(COUNTER_OUT)/$*.log; exit 1; }
	grep -qx 'BENCH PASS' $(COUNTER_OUT)/$*.log || { tail -n 25 $(COUNTER_OUT)/$*.log; exit 1; }
	! grep -E 'FAIL' $(COUNTER_OUT)/$*.log
	grep -E '^counter bench' $(COUNTER_OUT)/$*.log
	touch $@
