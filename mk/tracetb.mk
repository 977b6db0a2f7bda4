# Trace capture unit testbench and its planted faults

TRACETB_BUILD := $(BUILD)/tracetb
TRACETB_PKG   := rtl/common/lsws_pkg.sv
TRACETB_QUEUE := rtl/trace/trace_queue.sv
TRACETB_DUT   := rtl/trace/trace_capture.sv
TRACETB_TB    := tb/models/tb_report.sv tb/trace/tb_trace.sv
TRACETB_SEED  ?= 1

TRACETB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 \
                           -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O2 \
                           --x-assign unique --x-initial unique -CFLAGS -O1

.PHONY: trace-test trace-seeds trace-plant

$(TRACETB_BUILD)/tb_trace: $(TRACETB_PKG) $(TRACETB_QUEUE) $(TRACETB_DUT) $(TRACETB_TB)
	@mkdir -p $(@D)
	verilator $(TRACETB_VERILATOR_FLAGS) --top-module tb_trace --Mdir $(@D)/obj -o ../$(@F) $^

# Fail on any failing check, a crash or a run without its result line
trace-test: $(TRACETB_BUILD)/tb_trace
	@rm -f $(TRACETB_BUILD)/run.status
	@( timeout 1200 $< +verilator+seed+$(TRACETB_SEED) +verilator+quiet 2>&1; echo $$? > $(TRACETB_BUILD)/run.status ) | \
	  tee $(TRACETB_BUILD)/run.log | grep -v -e "pass:" -e "Verilog \$$finish"
	@if ! grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(TRACETB_BUILD)/run.log; then \
	  echo "trace-test: no result line"; exit 1; fi
	@if [ "$$(cat $(TRACETB_BUILD)/run.status)" != 0 ] || \
	    ! grep -qE "^[0-9]+ passed, 0 failed$$" $(TRACETB_BUILD)/run.log; then \
	  echo "trace-test: failed"; exit 1; fi

# Further seeds, outside CI
TRACETB_SEEDS ?= 2 3 4 5 6 7 8 9 10

trace-seeds: $(TRACETB_BUILD)/tb_trace
	@for seed in $(TRACETB_SEEDS); do \
	  result=$$(timeout 1200 $< +verilator+seed+$$seed 2>&1 | grep -E "^[0-9]+ passed, [0-9]+ failed$$"); \
	  echo "trace-seeds: seed $$seed: $${result:-no result}"; \
	  case "$$result" in *" 0 failed") ;; *) exit 1;; esac; \
	done

# Planted faults. Each must fail a named check that the unchanged unit passes,
# so the baseline failures are taken from a run of the unchanged unit first.
TRACETB_PLANTS := dropped flush pulse ring

TRACETB_PLANT_dropped := s/dropped <= dropped + 32'(drops);/dropped <= dropped;/
TRACETB_PLANT_flush   := s/\.flush (por || rst_core_q)/.flush (por)/
TRACETB_PLANT_pulse   := s/pulse_remaining <= 3'd7;/pulse_remaining <= 3'd6;/
TRACETB_PLANT_ring    := s/ring_payload_q <= {ring_slot\[1\], ring_slot\[0\]};/ring_payload_q <= {ring_slot[0], ring_slot[1]};/

# Names of the failing checks in a run log, without their figures
TRACETB_NAMES = sed -n 's/^\[[0-9]*\] FAIL: //p' $(1) | sed -E 's/0x[0-9a-f]+|[0-9]+//g' | sort -u

trace-plant: $(TRACETB_BUILD)/tb_trace
	@status=0; timeout 1200 $< +verilator+seed+$(TRACETB_SEED) > $(TRACETB_BUILD)/baseline.log 2>&1 || status=$$?; \
	grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(TRACETB_BUILD)/baseline.log || \
	  { echo "trace-plant: the unchanged unit gave no result line"; exit 1; }; \
	$(call TRACETB_NAMES,$(TRACETB_BUILD)/baseline.log) > $(TRACETB_BUILD)/baseline.names; \
	echo "trace-plant: $$(wc -l < $(TRACETB_BUILD)/baseline.names) checks fail on the unchanged unit"
	@for plant in $(TRACETB_PLANTS); do $(MAKE) --no-print-directory trace-plant-$$plant || exit 1; done
	@echo "trace-plant: $(words $(TRACETB_PLANTS)) planted faults caught"

trace-plant-%:
	@mkdir -p $(TRACETB_BUILD)/plant/$*
	sed -e "$(TRACETB_PLANT_$*)" $(TRACETB_DUT) > $(TRACETB_BUILD)/plant/$*/trace_capture.sv
	@if cmp -s $(TRACETB_DUT) $(TRACETB_BUILD)/plant/$*/trace_capture.sv; then \
	  echo "trace-plant-$*: the fault did not apply"; exit 1; fi
	verilator $(TRACETB_VERILATOR_FLAGS) --top-module tb_trace --Mdir $(TRACETB_BUILD)/plant/$*/obj -o ../tb_trace \
	  $(TRACETB_PKG) $(TRACETB_QUEUE) $(TRACETB_BUILD)/plant/$*/trace_capture.sv $(TRACETB_TB) \
	  > $(TRACETB_BUILD)/plant/$*/build.log 2>&1
	@status=0; timeout 1200 $(TRACETB_BUILD)/plant/$*/tb_trace +verilator+seed+$(TRACETB_SEED) \
	  > $(TRACETB_BUILD)/plant/$*/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "trace-plant-$*: the planted fault was not caught"; exit 1; fi; \
	$(call TRACETB_NAMES,$(TRACETB_BUILD)/plant/$*/run.log) > $(TRACETB_BUILD)/plant/$*/names; \
	if ! comm -13 $(TRACETB_BUILD)/baseline.names $(TRACETB_BUILD)/plant/$*/names | grep -q .; then \
	  echo "trace-plant-$*: no check failed beyond those of the unchanged unit"; tail -3 $(TRACETB_BUILD)/plant/$*/run.log; exit 1; fi; \
	echo "trace-plant-$*: caught by"; \
	comm -13 $(TRACETB_BUILD)/baseline.names $(TRACETB_BUILD)/plant/$*/names > $(TRACETB_BUILD)/plant/$*/new.names; \
	grep "FAIL: " $(TRACETB_BUILD)/plant/$*/run.log | while read -r line; do \
	  name=$$(echo "$$line" | $(call TRACETB_NAMES,-)); \
	  if grep -qxF "$$name" $(TRACETB_BUILD)/plant/$*/new.names; then echo "  $$line"; fi; \
	done | head -3
