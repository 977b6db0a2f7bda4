# Ring controller: planted faults that the ring testbench must catch

RING_PLANT := $(FLOW_BUILD)/ring-unit/plant

.PHONY: ring-plant

# Chip enable held low through an sram reset
$(RING_PLANT)/ce-reset/ring_controller.sv: rtl/sram/ring_controller.sv
	@mkdir -p $(@D)
	sed 's/select        <= slot1_select \&\& !sram_rst;/select        <= slot1_select || sram_rst;/' $< > $@
	@if cmp -s $< $@; then echo "ring-plant: the ce-reset fault did not apply"; exit 1; fi

# A read in the SRAM cycle after a write instead of the deselect
$(RING_PLANT)/no-deselect/ring_controller.sv: rtl/sram/ring_controller.sv
	@mkdir -p $(@D)
	sed 's/select        <= slot1_select \&\& !sram_rst;/select        <= (slot1_select || write_a) \&\& !sram_rst;/' $< > $@
	@if cmp -s $< $@; then echo "ring-plant: the no-deselect fault did not apply"; exit 1; fi

# Crossing registers loaded before the sram side has seen its phase
$(RING_PLANT)/phase/ring_controller.sv: rtl/sram/ring_controller.sv
	@mkdir -p $(@D)
	sed 's/assign load = phase \&\& aligned;/assign load = phase;/' $< > $@
	@if cmp -s $< $@; then echo "ring-plant: the phase fault did not apply"; exit 1; fi

# The controller as it is, offered a slot-1 read beside a write
$(RING_PLANT)/slot1/ring_controller.sv: rtl/sram/ring_controller.sv
	@mkdir -p $(@D)
	cp $< $@

$(RING_PLANT)/%/tb: $(RING_PLANT)/%/ring_controller.sv $(RING_SIM_SOURCES)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -O2 --x-assign unique --x-initial unique -CFLAGS -O1 --top-module tb_ring_controller \
	  --Mdir $(@D)/obj -o ../tb $(filter-out rtl/sram/ring_controller.sv,$(RING_SIM_SOURCES)) $< \
	  > $(@D)/build.log

RING_PLANTS := ce-reset:"FAIL: sram (low|high): bus contention" \
               no-deselect:"FAIL: sram (low|high): bus contention" \
               phase:"FAIL: crossing registers load at" \
               slot1:"a slot-1 request shares its core cycle with a write"

ring-plant: $(foreach plant,ce-reset no-deselect phase slot1,$(RING_PLANT)/$(plant)/tb)
	@for plant in $(RING_PLANTS); do \
	  name=$${plant%%:*}; expect=$${plant#*:}; \
	  arguments=; [ $$name = slot1 ] && arguments=+offer_slot1_beside_write; \
	  echo "ring-plant: $$name must fail on: $$expect"; \
	  if $(RING_PLANT)/$$name/tb $$arguments > $(RING_PLANT)/$$name/run.log 2>&1; then \
	    echo "ring-plant: $$name passed, the testbench is blind"; exit 1; \
	  fi; \
	  grep -E -m3 "$$expect" $(RING_PLANT)/$$name/run.log || { \
	    echo "ring-plant: $$name failed for another reason"; tail -5 $(RING_PLANT)/$$name/run.log; exit 1; }; \
	  grep -E -m3 "FAIL: SRAM cycle" $(RING_PLANT)/$$name/run.log || true; \
	done; \
	echo "ring-plant: every planted fault caught"
