# Arbiter, map, steering and host units: lint, unit testbenches, planted
# faults and out-of-context timing

VERILATOR ?= verilator
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5

ARB_BUILD := $(BUILD)/arb
ARB_PKG   := rtl/common/lsws_pkg.sv
ARB_RTL   := rtl/arb/ab_arbiter.sv rtl/arb/instrument_map.sv rtl/arb/lane_steer.sv
HOST_RTL  := rtl/host/host_bridge.sv rtl/host/host_crossing.sv rtl/host/mdio_master.sv \
             rtl/host/register_file.sv

# I/O cells of the bridge's pins
HOST_CELLS := tb/models/ecp5_iddrx1f.sv tb/models/ecp5_oddrx1f.sv tb/models/ecp5_fd1s3bx.sv

ARB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 \
                       -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O2 \
                       --x-assign unique --x-initial unique -CFLAGS -O1

ARB_DEVICE := --85k --package CABGA554 --speed 7

.PHONY: arb-all arb-lint arb-test arb-seeds arb-plant arb-timing \
        arb-test-arbiter arb-test-map arb-test-steer arb-test-host

arb-all: arb-lint arb-test arb-plant

# Lint every unit alone, finding the modules it instantiates in its folder,
# with the primitive models and their waivers for the bridge's I/O cells
arb-lint:
	@for unit in $(ARB_RTL) $(HOST_RTL); do \
	  echo "arb-lint: $$unit"; \
	  $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --timescale 1ns/1ps \
	    -y $$(dirname $$unit) tb/top/lint.vlt $(ARB_PKG) $$unit $(HOST_CELLS) \
	    --top-module $$(basename $$unit .sv) || exit 1; \
	done
	@echo "arb-lint: $(words $(ARB_RTL) $(HOST_RTL)) units clean"

# Unit testbenches
$(ARB_BUILD)/tb_ab_arbiter/tb_ab_arbiter: $(ARB_PKG) rtl/arb/ab_arbiter.sv tb/arb/tb_ab_arbiter.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(ARB_VERILATOR_FLAGS) --top-module tb_ab_arbiter --Mdir $(@D)/obj -o ../$(@F) $^

$(ARB_BUILD)/tb_instrument_map/tb_instrument_map: $(ARB_PKG) rtl/arb/instrument_map.sv tb/arb/tb_instrument_map.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(ARB_VERILATOR_FLAGS) --top-module tb_instrument_map --Mdir $(@D)/obj -o ../$(@F) $^

$(ARB_BUILD)/tb_lane_steer/tb_lane_steer: $(ARB_PKG) rtl/arb/lane_steer.sv tb/arb/tb_lane_steer.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(ARB_VERILATOR_FLAGS) --top-module tb_lane_steer --Mdir $(@D)/obj -o ../$(@F) $^

$(ARB_BUILD)/tb_host/tb_host: $(ARB_PKG) rtl/arb/instrument_map.sv $(HOST_RTL) $(HOST_CELLS) tb/host/tb_host.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(ARB_VERILATOR_FLAGS) --top-module tb_host --Mdir $(@D)/obj -o ../$(@F) $^

arb-test-arbiter: $(ARB_BUILD)/tb_ab_arbiter/tb_ab_arbiter
	$< +verilator+seed+1

arb-test-map: $(ARB_BUILD)/tb_instrument_map/tb_instrument_map
	$< +verilator+seed+1

arb-test-steer: $(ARB_BUILD)/tb_lane_steer/tb_lane_steer
	$< +verilator+seed+1

arb-test-host: $(ARB_BUILD)/tb_host/tb_host
	$< +verilator+seed+1

arb-test: arb-test-arbiter arb-test-map arb-test-steer arb-test-host

# Random cases again on further seeds, outside CI
ARB_SEEDS ?= 2 3 4 5 6 7 8 9 10

arb-seeds: $(ARB_BUILD)/tb_ab_arbiter/tb_ab_arbiter $(ARB_BUILD)/tb_instrument_map/tb_instrument_map \
           $(ARB_BUILD)/tb_lane_steer/tb_lane_steer $(ARB_BUILD)/tb_host/tb_host
	@for seed in $(ARB_SEEDS); do for tb in $^; do \
	  result=$$($$tb +verilator+seed+$$seed 2>&1 | grep -E "^[0-9]+ passed, [0-9]+ failed$$"); \
	  echo "arb-seeds: seed $$seed $$(basename $$tb): $${result:-no result}"; \
	  case "$$result" in *" 0 failed") ;; *) exit 1;; esac; \
	done; done

# Planted faults: each testbench must fail on its mutated unit
ARB_PLANTS := arbiter confirm forward decide edge upper hold map steer lap stall host stable dirty

ARB_PLANT_arbiter_FILE := rtl/arb/ab_arbiter.sv
ARB_PLANT_arbiter_SED  := s/assign duplicate\[p\] *= .*;/assign duplicate[p] = 1'b0;/
ARB_PLANT_arbiter_TB   := tb/arb/tb_ab_arbiter.sv
ARB_PLANT_arbiter_TOP  := tb_ab_arbiter
ARB_PLANT_arbiter_DEPS :=

ARB_PLANT_confirm_FILE := rtl/arb/ab_arbiter.sv
ARB_PLANT_confirm_SED  := s/ \&\& view_confirmed)$$/)/
ARB_PLANT_confirm_TB   := tb/arb/tb_ab_arbiter.sv
ARB_PLANT_confirm_TOP  := tb_ab_arbiter
ARB_PLANT_confirm_DEPS :=

ARB_PLANT_forward_FILE := rtl/arb/ab_arbiter.sv
ARB_PLANT_forward_SED  := s/above\[0\] != above\[1\] ? above\[1\] : //
ARB_PLANT_forward_TB   := tb/arb/tb_ab_arbiter.sv
ARB_PLANT_forward_TOP  := tb_ab_arbiter
ARB_PLANT_forward_DEPS :=

# A decision skipped for a change on either port, as before the combined
# decisions, which lets the lagging copy move a delivery
ARB_PLANT_decide_FILE := rtl/arb/ab_arbiter.sv
ARB_PLANT_decide_SED  := s/assign steady\[p\] = ~quiet\[p\] \& (view_flags\[p\] == flags\[p\]);/assign steady[p] = ~|quiet \& (view_flags == flags);/
ARB_PLANT_decide_TB   := tb/arb/tb_ab_arbiter.sv
ARB_PLANT_decide_TOP  := tb_ab_arbiter
ARB_PLANT_decide_DEPS :=

# A delivery ahead of a pop at the window edge of the other port
ARB_PLANT_edge_FILE := rtl/arb/ab_arbiter.sv
ARB_PLANT_edge_SED  := s/ \&\& output_free \&\& !other_edge)/ \&\& output_free)/
ARB_PLANT_edge_TB   := tb/arb/tb_ab_arbiter.sv
ARB_PLANT_edge_TOP  := tb_ab_arbiter
ARB_PLANT_edge_DEPS :=

# The next record at the upper edge of the window left out of the wait
ARB_PLANT_upper_FILE := rtl/arb/ab_arbiter.sv
ARB_PLANT_upper_SED  := s/(n == 64'(WINDOW)))));/1'b0)));/
ARB_PLANT_upper_TB   := tb/arb/tb_ab_arbiter.sv
ARB_PLANT_upper_TOP  := tb_ab_arbiter
ARB_PLANT_upper_DEPS :=

# The edge hold dropped, so a head presented late after a pop is missed
ARB_PLANT_hold_FILE := rtl/arb/ab_arbiter.sv
ARB_PLANT_hold_SED  := s/assign edge_wait  = edge_owed | (edge_hold \& ~steady);/assign edge_wait  = edge_owed;/
ARB_PLANT_hold_TB   := tb/arb/tb_ab_arbiter.sv
ARB_PLANT_hold_TOP  := tb_ab_arbiter
ARB_PLANT_hold_DEPS :=

ARB_PLANT_map_FILE := rtl/arb/instrument_map.sv
ARB_PLANT_map_SED  := s/HASH1_PLUS  = 32'h88000A80/HASH1_PLUS  = 32'h88000A84/
ARB_PLANT_map_TB   := tb/arb/tb_instrument_map.sv
ARB_PLANT_map_TOP  := tb_instrument_map
ARB_PLANT_map_DEPS :=

ARB_PLANT_steer_FILE := rtl/arb/lane_steer.sv
ARB_PLANT_steer_SED  := s/(in_gap || open_count == 6'(MAX_RECORDS))/(open_count == 6'(MAX_RECORDS))/
ARB_PLANT_steer_TB   := tb/arb/tb_lane_steer.sv
ARB_PLANT_steer_TOP  := tb_lane_steer
ARB_PLANT_steer_DEPS :=

# Events given the 8-bit slot without its lap
ARB_PLANT_lap_FILE := rtl/arb/lane_steer.sv
ARB_PLANT_lap_SED  := s/lane_event.slot       <= next_slot;/lane_event.slot       <= {1'b0, next_slot[7:0]};/
ARB_PLANT_lap_TB   := tb/arb/tb_lane_steer.sv
ARB_PLANT_lap_TOP  := tb_lane_steer
ARB_PLANT_lap_DEPS :=

# One slot more than the formatter holds
ARB_PLANT_stall_FILE := rtl/arb/lane_steer.sv
ARB_PLANT_stall_SED  := s/>= 9'd256;/>= 9'd257;/
ARB_PLANT_stall_TB   := tb/arb/tb_lane_steer.sv
ARB_PLANT_stall_TOP  := tb_lane_steer
ARB_PLANT_stall_DEPS :=

ARB_PLANT_stable_FILE := rtl/host/host_crossing.sv
ARB_PLANT_stable_SED  := s/^      ack_sync <= {ack_sync\[0\], acknowledge_toggle};/&\n      held_wdata <= req_wdata;/
ARB_PLANT_stable_TB   := tb/host/tb_host.sv
ARB_PLANT_stable_TOP  := tb_host
ARB_PLANT_stable_DEPS := rtl/arb/instrument_map.sv rtl/host/host_bridge.sv rtl/host/mdio_master.sv \
                         rtl/host/register_file.sv $(HOST_CELLS)

ARB_PLANT_dirty_FILE := rtl/host/register_file.sv
ARB_PLANT_dirty_SED  := s/base = dirty\[index\] ? 32'd0 : bank_read\[index\];/base = bank_read[index];/
ARB_PLANT_dirty_TB   := tb/host/tb_host.sv
ARB_PLANT_dirty_TOP  := tb_host
ARB_PLANT_dirty_DEPS := rtl/arb/instrument_map.sv rtl/host/host_bridge.sv rtl/host/host_crossing.sv \
                        rtl/host/mdio_master.sv $(HOST_CELLS)

ARB_PLANT_host_FILE := rtl/host/host_crossing.sv
ARB_PLANT_host_SED  := s/if (host_por) begin/if (host_rst) begin/
ARB_PLANT_host_TB   := tb/host/tb_host.sv
ARB_PLANT_host_TOP  := tb_host
ARB_PLANT_host_DEPS := rtl/arb/instrument_map.sv rtl/host/host_bridge.sv rtl/host/mdio_master.sv \
                       rtl/host/register_file.sv $(HOST_CELLS)

arb-plant:
	@for plant in $(ARB_PLANTS); do $(MAKE) --no-print-directory arb-plant-$$plant || exit 1; done
	@echo "arb-plant: $(words $(ARB_PLANTS)) planted faults caught"

arb-plant-%:
	@mkdir -p $(ARB_BUILD)/plant-$*
	sed -e "$(ARB_PLANT_$*_SED)" $(ARB_PLANT_$*_FILE) > $(ARB_BUILD)/plant-$*/$(notdir $(ARB_PLANT_$*_FILE))
	@if cmp -s $(ARB_PLANT_$*_FILE) $(ARB_BUILD)/plant-$*/$(notdir $(ARB_PLANT_$*_FILE)); then \
	  echo "arb-plant-$*: the fault did not apply"; exit 1; fi
	$(VERILATOR) $(ARB_VERILATOR_FLAGS) --top-module $(ARB_PLANT_$*_TOP) \
	  --Mdir $(ARB_BUILD)/plant-$*/obj -o ../$(ARB_PLANT_$*_TOP) \
	  $(ARB_PKG) $(ARB_PLANT_$*_DEPS) $(ARB_BUILD)/plant-$*/$(notdir $(ARB_PLANT_$*_FILE)) $(ARB_PLANT_$*_TB) > $(ARB_BUILD)/plant-$*/build.log 2>&1
	@if timeout 600 $(ARB_BUILD)/plant-$*/$(ARB_PLANT_$*_TOP) +verilator+seed+1 > $(ARB_BUILD)/plant-$*/run.log 2>&1; then \
	  echo "arb-plant-$*: the planted fault was not caught"; exit 1; fi
	@grep -q "^FAIL" $(ARB_BUILD)/plant-$*/run.log || \
	  { echo "arb-plant-$*: the run failed without a failing check"; tail -5 $(ARB_BUILD)/plant-$*/run.log; exit 1; }
	@echo "arb-plant-$*: caught by"; grep -m3 "^FAIL" $(ARB_BUILD)/plant-$*/run.log

# Out-of-context timing, core units at 67 MHz and the host side at 80 MHz
ARB_OOC := ooc_arb_chain ooc_register_file ooc_host

ARB_OOC_FREQ_ooc_arb_chain     := 67
ARB_OOC_FREQ_ooc_register_file := 67
ARB_OOC_FREQ_ooc_host          := 80

arb-timing: $(foreach top,$(ARB_OOC),$(ARB_BUILD)/timing/$(top).log)
	@for top in $(ARB_OOC); do \
	  echo "arb-timing: $$top"; \
	  grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" $(ARB_BUILD)/timing/$$top.log | \
	    sed 's/^Info: *//'; \
	  grep "Max frequency for clock" $(ARB_BUILD)/timing/$$top.log | \
	    awk '{ last[$$6] = $$0 } END { for (c in last) print "  routed:", last[c] }' | sed 's/Info: //'; \
	  grep "Max delay posedge" $(ARB_BUILD)/timing/$$top.log | \
	    awk '{ last[$$5 $$8] = $$0 } END { for (c in last) print "  routed:", last[c] }' | sed 's/Info: //'; \
	done

$(ARB_BUILD)/timing/ooc_arb_chain.json: $(ARB_PKG) $(ARB_RTL) tb/arb/ooc_arb.sv
$(ARB_BUILD)/timing/ooc_register_file.json: $(ARB_PKG) $(ARB_RTL) rtl/host/mdio_master.sv rtl/host/register_file.sv \
                                            tb/arb/ooc_arb.sv
$(ARB_BUILD)/timing/ooc_host.json: rtl/host/host_bridge.sv rtl/host/host_crossing.sv tb/host/ooc_host.sv

$(ARB_BUILD)/timing/%.json:
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(ARB_BUILD)/timing/$*.yosys.log \
	  -p "read_slang $(abspath $^) --top $*; synth_ecp5 -top $* -json $(abspath $@)"

# Fail the target when any clock misses its frequency
$(ARB_BUILD)/timing/%.log: $(ARB_BUILD)/timing/%.json
	$(NEXTPNR) $(ARB_DEVICE) --out-of-context --json $< --freq $(ARB_OOC_FREQ_$*) \
	  --seed 1 --report $(ARB_BUILD)/timing/$*.report.json > $@.tmp 2>&1 || \
	  { grep -E "Max frequency|ERROR" $@.tmp; mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@
