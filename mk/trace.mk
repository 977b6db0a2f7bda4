# Trace capture: lint, synthesis alone and out-of-context timing

TRACE_BUILD := $(BUILD)/trace
TRACE_PKG   := rtl/common/lsws_pkg.sv
TRACE_RTL   := rtl/trace/trace_queue.sv rtl/trace/trace_capture.sv

TRACE_DEVICE := --85k --package CABGA554 --speed 7
TRACE_FREQ   := 67
TRACE_SEED   ?= 1

# Limits of the unit in the device budget
TRACE_MAX_LUTS := 1800
TRACE_MAX_EBRS := 8

.PHONY: trace-lint trace-synth trace-timing

# The package holds constants of every unit, so its unused ones are waived
trace-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(TRACE_PKG) $(TRACE_RTL) --top-module trace_capture
	@echo "trace-lint: clean"

$(TRACE_BUILD)/trace_capture.json: $(TRACE_PKG) $(TRACE_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(TRACE_BUILD)/synth.log \
	  -p "read_slang $(TRACE_PKG) $(TRACE_RTL) --top trace_capture; \
	      synth_ecp5 -nowidelut -top trace_capture -json $@; tee -q -o $(TRACE_BUILD)/synth_stat.txt stat"

trace-synth: $(TRACE_BUILD)/trace_capture.json
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$" $(TRACE_BUILD)/synth_stat.txt

$(TRACE_BUILD)/pnr_seed%.log: $(TRACE_BUILD)/trace_capture.json
	nextpnr-ecp5 $(TRACE_DEVICE) --out-of-context --json $< --freq $(TRACE_FREQ) --seed $* \
	  --report $(TRACE_BUILD)/pnr_seed$*.report.json > $@.tmp 2>&1 || \
	  { grep -E "Max frequency|ERROR" $@.tmp; mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@

# Fail when a figure is missing from the log or over its limit
trace-timing: trace-lint trace-synth $(TRACE_BUILD)/pnr_seed$(TRACE_SEED).log
	@log=$(TRACE_BUILD)/pnr_seed$(TRACE_SEED).log; \
	luts=$$(sed -n 's/^Info:[[:space:]]*TRELLIS_COMB:[[:space:]]*\([0-9]*\)\/.*/\1/p' $$log | head -1); \
	ebrs=$$(sed -n 's/^Info:[[:space:]]*DP16KD:[[:space:]]*\([0-9]*\)\/.*/\1/p' $$log | head -1); \
	ffs=$$(sed -n 's/^Info:[[:space:]]*TRELLIS_FF:[[:space:]]*\([0-9]*\)\/.*/\1/p' $$log | head -1); \
	fmax=$$(grep -E "Max frequency for clock 'clk'" $$log | tail -1); \
	echo "trace-timing: $$luts LUTs, $$ffs FFs, $$ebrs EBRs"; \
	echo "trace-timing: $${fmax#Info: }"; \
	if [ -z "$$luts" ] || [ -z "$$ebrs" ] || [ -z "$$fmax" ]; then \
	  echo "trace-timing: figures missing from $$log"; exit 1; fi; \
	case "$$fmax" in *PASS*) ;; *) echo "trace-timing: clk misses $(TRACE_FREQ) MHz"; exit 1;; esac; \
	if [ $$luts -gt $(TRACE_MAX_LUTS) ]; then echo "trace-timing: over $(TRACE_MAX_LUTS) LUTs"; exit 1; fi; \
	if [ $$ebrs -gt $(TRACE_MAX_EBRS) ]; then echo "trace-timing: over $(TRACE_MAX_EBRS) EBRs"; exit 1; fi; \
	echo "trace-timing: within $(TRACE_MAX_LUTS) LUTs and $(TRACE_MAX_EBRS) EBRs at $(TRACE_FREQ) MHz"
