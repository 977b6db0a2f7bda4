# Crossing assertions: planted faults

XASSERT_BUILD  := $(BUILD)/xassert/plant
XASSERT_RX_RTL := rtl/common/lsws_pkg.sv $(sort $(wildcard rtl/mac/*.sv))
XASSERT_TX_RTL := $(XASSERT_RX_RTL) $(sort $(wildcard rtl/fmt/*.sv))
XASSERT_MODELS := tb/models/tb_report.sv tb/models/rgmii_source.sv tb/models/rgmii_sink.sv \
                  tb/models/ecp5_iddrx1f.sv tb/models/ecp5_oddrx1f.sv \
                  tb/models/ecp5_pdpw16kd.sv tb/models/ecp5_delayg.sv
XASSERT_FLAGS  := --binary --timing --timescale 1ns/1ps -j 2 \
                  -Wno-fatal -Wno-lint -Wno-style -O2 \
                  --x-assign unique --x-initial unique -CFLAGS -O1
VERILATOR      ?= verilator

.PHONY: xassert-plant

# Stop when a substitution finds nothing to change
XASSERT_APPLIED = @if cmp -s $< $@; then echo "xassert-plant: no fault planted in $@"; exit 1; fi

# Build a testbench on the RTL, with the copies in its folder in place of the originals
define XASSERT_COMPILE
	sources=""; \
	for file in $(1); do \
	  copy=$(@D)/$$(basename $$file); \
	  if [ -f $$copy ]; then sources="$$sources $$copy"; else sources="$$sources $$file"; fi; \
	done; \
	$(VERILATOR) $(XASSERT_FLAGS) --top-module $(2) --Mdir $(@D)/obj -o ../$(2) \
	  $(XASSERT_MODELS) $$sources $(3) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; exit 1; }
endef

$(XASSERT_BUILD)/%/tb_rgmii_rx: $(XASSERT_RX_RTL) $(XASSERT_MODELS) tb/mac/tb_rgmii_rx.sv
	@echo "xassert-plant: building $@"
	@$(call XASSERT_COMPILE,$(XASSERT_RX_RTL),tb_rgmii_rx,tb/mac/tb_rgmii_rx.sv)

$(XASSERT_BUILD)/%/tb_update_tx: $(XASSERT_TX_RTL) $(XASSERT_MODELS) tb/fmt/tb_update_tx.sv
	@echo "xassert-plant: building $@"
	@$(call XASSERT_COMPILE,$(XASSERT_TX_RTL),tb_update_tx,tb/fmt/tb_update_tx.sv)

# Frame event counters in binary
$(XASSERT_BUILD)/events/record_buffer.sv: rtl/mac/record_buffer.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/accepted_gray  <= accepted_count ^ (accepted_count >> 1);/accepted_gray  <= accepted_count;/' $< > $@
	$(XASSERT_APPLIED)

# Read pointer returned to the receive side in binary
$(XASSERT_BUILD)/readgray/record_buffer.sv: rtl/mac/record_buffer.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/read_gray_core <= to_gray(taken_ptr);/read_gray_core <= taken_ptr;/' $< > $@
	$(XASSERT_APPLIED)

# Descriptor write pointer in binary
$(XASSERT_BUILD)/writegray/update_formatter.sv: rtl/fmt/update_formatter.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/desc_write_gray <= desc_write ^ (desc_write >> 1);/desc_write_gray <= desc_write;/' $< > $@
	$(XASSERT_APPLIED)

# Descriptor done pointer in binary
$(XASSERT_BUILD)/donegray/update_formatter.sv: rtl/fmt/update_formatter.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/done_gray <= read_ptr ^ (read_ptr >> 1);/done_gray <= read_ptr;/' $< > $@
	$(XASSERT_APPLIED)

# Write pointer published on the same edge as the descriptor it covers
$(XASSERT_BUILD)/publish/update_formatter.sv: rtl/fmt/update_formatter.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/desc_write_gray <= desc_write ^ (desc_write >> 1);/desc_write_gray <= (desc_write + desc_push) ^ ((desc_write + desc_push) >> 1);/' $< > $@
	$(XASSERT_APPLIED)

# Descriptor pushed although the FIFO is full
$(XASSERT_BUILD)/overwrite/update_formatter.sv: rtl/fmt/update_formatter.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/covered(head_first_lap, drop_valid, drop_until) || desc_full;/covered(head_first_lap, drop_valid, drop_until);/' $< > $@
	$(XASSERT_APPLIED)

# Transmitter reading the payload one slot ahead of its frame
$(XASSERT_BUILD)/payloadread/rgmii_tx.sv: rtl/fmt/rgmii_tx.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/assign payload_address = {first + 8.(row\[6:1\]), row\[0\]};/assign payload_address = {first + 8'"'"'(row[6:1]) + 1'"'"'b1, row[0]};/' $< > $@
	$(XASSERT_APPLIED)

# Low row of an update written into the slot before its own, which can
# belong to a frame already handed over
$(XASSERT_BUILD)/payloadwrite/update_formatter.sv: rtl/fmt/update_formatter.sv mk/xassert.mk
	@mkdir -p $(@D)
	sed 's/payload_write_address = {merge_low_slot, 1.b1};/payload_write_address = {merge_low_slot - 1'"'"'b1, 1'"'"'b1};/' $< > $@
	$(XASSERT_APPLIED)

$(XASSERT_BUILD)/events/tb_rgmii_rx:          $(XASSERT_BUILD)/events/record_buffer.sv
$(XASSERT_BUILD)/readgray/tb_rgmii_rx:        $(XASSERT_BUILD)/readgray/record_buffer.sv
$(XASSERT_BUILD)/writegray/tb_update_tx:      $(XASSERT_BUILD)/writegray/update_formatter.sv
$(XASSERT_BUILD)/donegray/tb_update_tx:       $(XASSERT_BUILD)/donegray/update_formatter.sv
$(XASSERT_BUILD)/publish/tb_update_tx:        $(XASSERT_BUILD)/publish/update_formatter.sv
$(XASSERT_BUILD)/overwrite/tb_update_tx:      $(XASSERT_BUILD)/overwrite/update_formatter.sv
$(XASSERT_BUILD)/payloadread/tb_update_tx:    $(XASSERT_BUILD)/payloadread/rgmii_tx.sv
$(XASSERT_BUILD)/payloadwrite/tb_update_tx:   $(XASSERT_BUILD)/payloadwrite/update_formatter.sv

XASSERT_BENCHES := events/tb_rgmii_rx readgray/tb_rgmii_rx writegray/tb_update_tx \
                   donegray/tb_update_tx publish/tb_update_tx overwrite/tb_update_tx \
                   payloadread/tb_update_tx payloadwrite/tb_update_tx

$(XASSERT_BUILD)/cases/stimulus.txt: tb/fmt/update_cases.py
	$(PYTHON) tb/fmt/update_cases.py $(@D) > /dev/null

# Run each planted copy. It must fail, and with its assertion's message.
xassert-plant: SHELL := /bin/bash
xassert-plant: $(addprefix $(XASSERT_BUILD)/,$(XASSERT_BENCHES)) $(XASSERT_BUILD)/cases/stimulus.txt
	@passed=0; failed=0; \
	run() { \
	  name=$$1; bench=$$2; shift 2; log=$(XASSERT_BUILD)/$$name/run.log; missing=""; \
	  echo "xassert-plant: running $$name"; \
	  if timeout 600 $(XASSERT_BUILD)/$$name/$$bench +verilator+seed+1 \
	       +cases=$(XASSERT_BUILD)/cases > $$log 2>&1; then \
	    echo "xassert-plant: $$name passed, its assertion is blind"; failed=$$((failed + 1)); \
	    return; \
	  fi; \
	  for expect in "$$@"; do \
	    if grep -qF -- "$$expect" $$log; then \
	      echo "xassert-plant: $$name caught: $$(grep -F -m1 -- "$$expect" $$log)"; \
	    else \
	      missing="$$missing '$$expect'"; \
	    fi; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "xassert-plant: $$name failed without$$missing, see $$log"; failed=$$((failed + 1)); \
	  else \
	    passed=$$((passed + 1)); \
	  fi; \
	}; \
	run events       tb_rgmii_rx  "accepted counter Gray value moved"; \
	run readgray     tb_rgmii_rx  "read Gray pointer moved"; \
	run writegray    tb_update_tx "descriptor write Gray pointer moved"; \
	run donegray     tb_update_tx "descriptor done Gray pointer moved"; \
	run publish      tb_update_tx "published at"; \
	run overwrite    tb_update_tx "overwrites unfinished descriptor"; \
	run payloadread  tb_update_tx "loaded for the frame of slots"; \
	run payloadwrite tb_update_tx "written under unfinished descriptor" "after its frame was taken"; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]
