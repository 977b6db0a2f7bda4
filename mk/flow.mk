# FPGA flow: synthesis, packing, place and route, bitstream

FLOW_BUILD   := $(BUILD)/flow
FLOW_TOP     := lsws_top
FLOW_LPF     := constraints/lsws.lpf
FLOW_SEED    := $(strip $(file < flow/seed))
FLOW_DEVICE  := --85k --package CABGA554 --speed 7
FLOW_SEEDS   := $(FLOW_SEED) 2 3 4
YOSYS        ?= yosys
NEXTPNR      ?= nextpnr-ecp5
ECPPACK      ?= ecppack
VERILATOR    ?= verilator

.PHONY: synth pack pnr pnr-seeds bit check-pins check-pins-selftest timing-selftest floorplan \
        check-io-registers check-io-registers-selftest \
        ring-alone ring-unit resets-unit resets-plant flow-tools FORCE

flow-tools:
	@for tool in $(YOSYS) $(NEXTPNR) $(ECPPACK) yosys-config; do \
	  command -v $$tool > /dev/null || { echo "flow: $$tool is not on PATH"; exit 1; }; \
	done

# Content stamps: a stamp changes only when the hash of its inputs does
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

FLOW_RTL_INPUTS := $(RTL_SOURCES) $(wildcard rtl/*/*.hex) flow/synth.tcl

$(FLOW_BUILD)/synth.stamp: FORCE | flow-tools
	$(call content_stamp,echo $(RTL_SOURCES); cat $(FLOW_RTL_INPUTS); $(YOSYS) -V)

$(FLOW_BUILD)/rtl.f: $(FLOW_BUILD)/synth.stamp
	@printf '%s\n' $(RTL_SOURCES) > $@

$(FLOW_BUILD)/$(FLOW_TOP).json: $(FLOW_BUILD)/synth.stamp $(FLOW_BUILD)/rtl.f
	@echo "synth: yosys on $(words $(RTL_SOURCES)) files, log in $(FLOW_BUILD)/synth.log"
	RTL_LIST=$(FLOW_BUILD)/rtl.f TOP=$(FLOW_TOP) STAT=$(FLOW_BUILD)/synth-stat.txt \
	  NETLIST=$@.tmp $(YOSYS) -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl
	@mv $@.tmp $@
	@grep -A40 "=== $(FLOW_TOP) ===" $(FLOW_BUILD)/synth-stat.txt | grep -E 'cells|LUT4|TRELLIS_FF|DP16KD|MULT18X18D' || true

synth: $(FLOW_BUILD)/$(FLOW_TOP).json

# Pins against the package data and the top-level ports. The ports come from
# an elaboration of the RTL, which takes seconds where synthesis takes minutes.
$(FLOW_BUILD)/ports.json: $(FLOW_BUILD)/synth.stamp $(FLOW_BUILD)/rtl.f
	$(YOSYS) -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	  read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --top $(FLOW_TOP) -f $(FLOW_BUILD)/rtl.f; \
	  hierarchy -top $(FLOW_TOP); write_json $@.tmp"
	@mv $@.tmp $@

check-pins: $(FLOW_BUILD)/ports.json
	$(PYTHON) scripts/check_pins.py --lpf $(FLOW_LPF) --netlist $<

check-pins-selftest: $(FLOW_BUILD)/ports.json
	@for case in tests/cases/pins-*.lpf; do \
	  code=$$(sed -n 's/^# Expect: //p' $$case); \
	  echo "check-pins-selftest: $$case must fail with $$code"; \
	  if $(PYTHON) scripts/check_pins.py --lpf $$case --netlist $< > $(FLOW_BUILD)/selftest.log 2>&1; then \
	    echo "check-pins-selftest: $$case passed, the check is blind"; exit 1; \
	  fi; \
	  grep -q "^$$code " $(FLOW_BUILD)/selftest.log || { \
	    echo "check-pins-selftest: $$case failed without $$code"; cat $(FLOW_BUILD)/selftest.log; exit 1; }; \
	  grep "^$$code " $(FLOW_BUILD)/selftest.log; \
	done

# The timing summary must fail on a run with a crossing beyond its window
timing-selftest:
	@mkdir -p $(FLOW_BUILD)
	@for case in tests/cases/timing-*/; do \
	  echo "timing-selftest: $$case must fail"; \
	  if $(PYTHON) flow/timing_summary.py --report $$case/report.json --log $$case/pnr.log \
	       > $(FLOW_BUILD)/timing-selftest.log 2>&1; then \
	    echo "timing-selftest: $$case passed, the check is blind"; exit 1; \
	  fi; \
	  grep -F -f $$case/expect $(FLOW_BUILD)/timing-selftest.log || { \
	    echo "timing-selftest: $$case failed for another reason"; cat $(FLOW_BUILD)/timing-selftest.log; exit 1; }; \
	done

# Packing only, for CI. The packed design is kept for the I/O register check.
FLOW_PACKED := $(FLOW_BUILD)/pack/packed.json

pack: $(FLOW_BUILD)/$(FLOW_TOP).json check-pins check-pins-selftest timing-selftest
	@mkdir -p $(FLOW_BUILD)/pack
	@rm -f $(FLOW_PACKED)
	$(NEXTPNR) $(FLOW_DEVICE) --json $< --lpf $(FLOW_LPF) --pack-only \
	  --write $(FLOW_PACKED) -l $(FLOW_BUILD)/pack/pack.log > /dev/null 2>&1
	@grep -A30 'Device utilisation' $(FLOW_BUILD)/pack/pack.log | \
	  grep -E 'TRELLIS_(COMB|FF|IO)|DP16KD|MULT18X18D|EHXPLLL|IOLOGIC' || true

# Pins whose budgets need their registers in the I/O logic, on the packed
# design of the current netlist
check-io-registers:
	@for input in $(FLOW_BUILD)/synth.stamp $(FLOW_BUILD)/$(FLOW_TOP).json $(FLOW_LPF); do \
	  if [ -f $(FLOW_PACKED) ] && [ ! $(FLOW_PACKED) -nt $$input ]; then \
	    echo "check-io-registers: $(FLOW_PACKED) is older than $$input, run make pack"; exit 1; fi; \
	done
	$(PYTHON) scripts/check_io_registers.py --design $(FLOW_PACKED)

# The check must fail on the probe design at each planted pin and leave its
# clean pins alone, and it must fail on a cut or missing design
IOREG_BUILD := $(FLOW_BUILD)/ioreg-selftest
IOREG_PROBE := tests/cases/ioreg-probe.sv

$(IOREG_BUILD)/packed.json: $(IOREG_PROBE) $(FLOW_LPF) | flow-tools
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/synth.log -p "read_verilog -sv $(IOREG_PROBE); \
	  synth_ecp5 -top ioreg_probe -json $(@D)/probe.json"
	$(NEXTPNR) $(FLOW_DEVICE) --json $(@D)/probe.json --lpf $(FLOW_LPF) --lpf-allow-unconstrained \
	  --pack-only --write $@.tmp -l $(@D)/pack.log > /dev/null 2>&1
	@mv $@.tmp $@

check-io-registers-selftest: $(IOREG_BUILD)/packed.json
	@echo "check-io-registers-selftest: the probe design must fail at each planted pin"
	@if $(PYTHON) scripts/check_io_registers.py --design $< > $(IOREG_BUILD)/probe.log 2>&1; then \
	  echo "check-io-registers-selftest: the probe design passed, the check is blind"; exit 1; fi
	@sed -n 's|^// Expect: ||p' $(IOREG_PROBE) | while read code pin phrase; do \
	  grep -F "$$code $$pin: " $(IOREG_BUILD)/probe.log | grep -F "$$phrase" || { \
	    echo "check-io-registers-selftest: $$pin was not reported with $$code ... $$phrase"; exit 1; }; \
	done
	@for pin in $$(sed -n 's|^// Clean: ||p' $(IOREG_PROBE)); do \
	  if grep '^E-' $(IOREG_BUILD)/probe.log | grep -F " $$pin: "; then \
	    echo "check-io-registers-selftest: $$pin is built right but was reported"; exit 1; fi; \
	done
	@echo "check-io-registers-selftest: the clean pins of the probe design passed"
	@head -c 4096 $< > $(IOREG_BUILD)/cut.json
	@rm -f $(IOREG_BUILD)/absent.json
	@for design in $(IOREG_BUILD)/cut.json $(IOREG_BUILD)/absent.json; do \
	  echo "check-io-registers-selftest: $$design must fail unread"; \
	  if $(PYTHON) scripts/check_io_registers.py --design $$design > $(IOREG_BUILD)/unread.log 2>&1; then \
	    echo "check-io-registers-selftest: $$design passed, the check is blind"; exit 1; fi; \
	  grep "^E-JSON " $(IOREG_BUILD)/unread.log || { \
	    echo "check-io-registers-selftest: $$design failed for another reason"; \
	    cat $(IOREG_BUILD)/unread.log; exit 1; }; \
	done

# Full place and route on one seed
# nextpnr stops with an error when a clock misses its target but still
# writes its report, so the figures are extracted either way and the run
# fails afterwards.
# Router and region level of the runs (see the floorplan document)
FLOW_ROUTER  ?= router1
FLOW_REGIONS ?= hard

$(FLOW_BUILD)/pnr.stamp: $(FLOW_BUILD)/$(FLOW_TOP).json FORCE
	$(call content_stamp,sha256sum $(FLOW_BUILD)/$(FLOW_TOP).json $(FLOW_LPF) flow/regions.py; \
	  echo $(FLOW_ROUTER) $(FLOW_REGIONS); $(NEXTPNR) --version)

$(FLOW_BUILD)/seed-%/timing.txt: $(FLOW_BUILD)/pnr.stamp
	@mkdir -p $(@D)
	@rm -f $(@D)/report.json $(@D)/lsws.config $(@D)/routed.json $(@D)/placed.svg
	@echo "pnr: seed $*, log in $(@D)/pnr.log"
	@status=0; \
	REGION_LEVEL=$(FLOW_REGIONS) \
	$(NEXTPNR) $(FLOW_DEVICE) --json $(FLOW_BUILD)/$(FLOW_TOP).json --lpf $(FLOW_LPF) --pre-place flow/regions.py \
	  --placer static --router $(FLOW_ROUTER) --seed $* \
	  --threads 1 --report $(@D)/report.json --placed-svg $(@D)/placed.svg \
	  --write $(@D)/routed.json --textcfg $(@D)/lsws.config -l $(@D)/pnr.log > $(@D)/nextpnr.out 2>&1 \
	  || status=$$?; \
	echo "pnr: seed $* nextpnr exit status $$status"; \
	grep -E '^(ERROR|Info: Max frequency)' $(@D)/pnr.log | tail -12; \
	grep -E '^regions: .*(constrained|holds)|^Traceback|Error' $(@D)/nextpnr.out | tail -8; \
	$(PYTHON) flow/timing_summary.py --report $(@D)/report.json --log $(@D)/pnr.log \
	  --out $(@D)/timing.tmp; summary=$$?; \
	if [ $$status -ne 0 ] || [ $$summary -ne 0 ]; then echo "pnr: seed $* fails"; exit 1; fi
	@mv $(@D)/timing.tmp $@

pnr: $(FLOW_BUILD)/seed-$(FLOW_SEED)/timing.txt
	$(PYTHON) flow/utilization.py $(FLOW_BUILD)/seed-$(FLOW_SEED)/report.json

# Four seeds side by side; every seed is reported even when one fails
pnr-seeds: $(FLOW_BUILD)/$(FLOW_TOP).json
	-$(MAKE) -j4 -k $(foreach seed,$(FLOW_SEEDS),$(FLOW_BUILD)/seed-$(seed)/timing.txt)
	$(PYTHON) flow/seed_summary.py $(foreach seed,$(FLOW_SEEDS),$(FLOW_BUILD)/seed-$(seed))

bit: $(FLOW_BUILD)/seed-$(FLOW_SEED)/timing.txt
	$(ECPPACK) --compress $(FLOW_BUILD)/seed-$(FLOW_SEED)/lsws.config $(FLOW_BUILD)/lsws.bit.tmp
	@mv $(FLOW_BUILD)/lsws.bit.tmp $(FLOW_BUILD)/lsws.bit
	@echo "bit: $(FLOW_BUILD)/lsws.bit"

# Small placement picture for the run record
floorplan:
	$(PYTHON) flow/placement_png.py $(FLOW_BUILD)/seed-$(FLOW_SEED)/placed.svg \
	  $(FLOW_BUILD)/seed-$(FLOW_SEED)/density.png
	$(PYTHON) flow/placement_png.py $(FLOW_BUILD)/seed-$(FLOW_SEED)/routed.json \
	  $(FLOW_BUILD)/seed-$(FLOW_SEED)/units.png

# Ring controller alone, a third above its clocks
RING_BUILD := $(FLOW_BUILD)/ring-alone

$(RING_BUILD)/ring_alone.lpf: $(FLOW_LPF) flow/ring_alone.lpf
	@mkdir -p $(@D)
	@{ grep '"sram_' $(FLOW_LPF); cat flow/ring_alone.lpf; } > $@

$(RING_BUILD)/ring_alone.json: $(RTL_PKG) rtl/sram/ring_controller.sv flow/ring_alone.sv flow/synth.tcl | flow-tools
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_PKG) rtl/sram/ring_controller.sv flow/ring_alone.sv > $(@D)/rtl.f
	RTL_LIST=$(@D)/rtl.f TOP=ring_alone STAT=$(@D)/synth-stat.txt NETLIST=$@.tmp \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	@mv $@.tmp $@

ring-alone: $(RING_BUILD)/ring_alone.json $(RING_BUILD)/ring_alone.lpf
	$(NEXTPNR) $(FLOW_DEVICE) --json $< --lpf $(RING_BUILD)/ring_alone.lpf --placer static \
	  --seed $(FLOW_SEED) --threads 1 --report $(RING_BUILD)/report.json \
	  -l $(RING_BUILD)/pnr.log > /dev/null 2>&1
	$(PYTHON) flow/timing_summary.py --report $(RING_BUILD)/report.json \
	  --log $(RING_BUILD)/pnr.log --sram-period 7.5 --out $(RING_BUILD)/timing.txt
	$(PYTHON) flow/utilization.py $(RING_BUILD)/report.json

# Ring controller testbench
RING_SIM_SOURCES := tb/models/tb_report.sv tb/models/sram_nobl.sv tb/models/ring_sram.sv \
                    tb/models/ecp5_oddrx1f.sv tb/models/ecp5_iddrx1f.sv tb/models/ecp5_bb.sv \
                    tb/models/ecp5_fd1s3bx.sv \
                    $(RTL_PKG) rtl/sram/ring_controller.sv tb/sram/tb_ring_controller.sv

$(FLOW_BUILD)/ring-unit/tb_ring_controller: $(RING_SIM_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -O2 --x-assign unique --x-initial unique -CFLAGS -O1 --top-module tb_ring_controller \
	  --Mdir $(@D)/obj -o ../tb_ring_controller $(RING_SIM_SOURCES) > $(@D)/build.log

ring-unit: $(FLOW_BUILD)/ring-unit/tb_ring_controller
	$<

# Reset block and register file testbenches
RESETS_BUILD         := $(FLOW_BUILD)/resets-unit
RESETS_BLOCK_SOURCES := tb/models/tb_report.sv rtl/top/lsws_resets.sv tb/resets/reset_edge_monitor.sv \
                        tb/resets/tb_lsws_resets.sv
RESETS_REG_SOURCES   := rtl/common/lsws_pkg.sv tb/models/tb_report.sv rtl/host/register_file.sv \
                        rtl/host/mdio_master.sv \
                        tb/resets/tb_register_busy.sv
RESETS_VERILATOR     := $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint \
                        -Wno-style -O2 --x-assign unique --x-initial unique -CFLAGS -O1

$(RESETS_BUILD)/tb_lsws_resets: $(RESETS_BLOCK_SOURCES)
	@mkdir -p $(@D)
	$(RESETS_VERILATOR) --top-module tb_lsws_resets --Mdir $(@D)/obj-block -o ../$(@F) \
	  $(RESETS_BLOCK_SOURCES) > $(@D)/build-block.log

$(RESETS_BUILD)/tb_register_busy: $(RESETS_REG_SOURCES)
	@mkdir -p $(@D)
	$(RESETS_VERILATOR) --top-module tb_register_busy --Mdir $(@D)/obj-registers -o ../$(@F) \
	  $(RESETS_REG_SOURCES) > $(@D)/build-registers.log

resets-unit: $(RESETS_BUILD)/tb_lsws_resets $(RESETS_BUILD)/tb_register_busy
	@echo "resets-unit: reset block"
	$(RESETS_BUILD)/tb_lsws_resets
	@echo "resets-unit: register file across core resets and sweeps"
	$(RESETS_BUILD)/tb_register_busy

# Planted faults: each copy must fail its testbench on the named check
RESETS_PLANT := $(RESETS_BUILD)/plant

# rx reset released between the power-on reset and the monitor's report
$(RESETS_PLANT)/gap/lsws_resets.sv: rtl/top/lsws_resets.sv
	@mkdir -p $(@D)
	sed 's/hold      <= (6'"'"'b1 << RX_A) | (6'"'"'b1 << RX_B);/hold      <= '"'"'0;/; s/\.arst (power_on || rx_clock_lost\[[01]\])/.arst (power_on)/' $< > $@
	@if cmp -s $< $@; then echo "resets-plant: the gap fault did not apply"; exit 1; fi

# Trace accesses refused while the core is busy
$(RESETS_PLANT)/trace/register_file.sv: rtl/host/register_file.sv
	@mkdir -p $(@D)
	sed 's/busy \&\& !always_served \&\& !trace_range;/busy \&\& !always_served;/; s/assign trace_sel   = reg_req \&\& trace_range;/assign trace_sel   = reg_req \&\& !busy \&\& trace_range;/' $< > $@
	@if cmp -s $< $@; then echo "resets-plant: the trace fault did not apply"; exit 1; fi

# Snapshot word answered although a core reset met its wait
$(RESETS_PLANT)/word/register_file.sv: rtl/host/register_file.sv
	@mkdir -p $(@D)
	sed 's/reg_busy  <= snap_refused || core_in_reset;/reg_busy  <= 1'"'"'b0;/' $< > $@
	@if cmp -s $< $@; then echo "resets-plant: the word fault did not apply"; exit 1; fi

# Write side of the record buffer released through the synchronizer after an rx reset
$(RESETS_PLANT)/late/record_buffer.sv: rtl/mac/record_buffer.sv
	@mkdir -p $(@D)
	sed 's/assign rx_side_reset = rx_rst || core_reset_rx;/assign rx_side_reset = core_reset_rx;/; s/mac_reset_sync rx_reset_sync   (.clk(rx_clk), .request(rst),/mac_reset_sync rx_reset_sync   (.clk(rx_clk), .request(rst || rx_rst),/' $< > $@
	@if cmp -s $< $@; then echo "resets-plant: the late fault did not apply"; exit 1; fi

# Clock monitor reset by the core reset
$(RESETS_PLANT)/monitor/record_buffer.sv: rtl/mac/record_buffer.sv
	@mkdir -p $(@D)
	sed 's/    .por          (por),/    .por          (rst),/' $< > $@
	@if cmp -s $< $@; then echo "resets-plant: the monitor fault did not apply"; exit 1; fi

RESETS_RX_SOURCES := tb/models/tb_report.sv tb/models/rgmii_source.sv tb/models/ecp5_iddrx1f.sv \
                     tb/models/ecp5_delayg.sv rtl/common/lsws_pkg.sv $(sort $(wildcard rtl/mac/*.sv)) \
                     tb/mac/tb_rgmii_rx.sv

$(RESETS_PLANT)/late/tb $(RESETS_PLANT)/monitor/tb: $(RESETS_PLANT)/%/tb: $(RESETS_PLANT)/%/record_buffer.sv \
    $(RESETS_RX_SOURCES)
	$(RESETS_VERILATOR) --top-module tb_rgmii_rx --Mdir $(@D)/obj -o ../tb \
	  $(filter-out rtl/mac/record_buffer.sv,$(RESETS_RX_SOURCES)) $< > $(@D)/build.log

$(RESETS_PLANT)/gap/tb: $(RESETS_PLANT)/gap/lsws_resets.sv $(RESETS_BLOCK_SOURCES)
	$(RESETS_VERILATOR) --top-module tb_lsws_resets --Mdir $(@D)/obj -o ../tb \
	  $(filter-out rtl/top/lsws_resets.sv,$(RESETS_BLOCK_SOURCES)) $< > $(@D)/build.log

$(RESETS_PLANT)/trace/tb $(RESETS_PLANT)/word/tb: $(RESETS_PLANT)/%/tb: $(RESETS_PLANT)/%/register_file.sv \
    $(RESETS_REG_SOURCES)
	$(RESETS_VERILATOR) --top-module tb_register_busy --Mdir $(@D)/obj -o ../tb \
	  $(filter-out rtl/host/register_file.sv,$(RESETS_REG_SOURCES)) $< > $(@D)/build.log

RESETS_PLANTS := gap:"held without a gap" trace:"trace read during the reset" \
                 word:"word read with the core reset from edge 2" \
                 late:"frame 0 edges before the end of an rx reset" \
                 monitor:"receive clock still reported active after the core reset"

resets-plant: $(foreach plant,gap trace word late monitor,$(RESETS_PLANT)/$(plant)/tb)
	@for plant in $(RESETS_PLANTS); do \
	  name=$${plant%%:*}; expect=$${plant#*:}; \
	  echo "resets-plant: $$name must fail on: $$expect"; \
	  if $(RESETS_PLANT)/$$name/tb > $(RESETS_PLANT)/$$name/run.log 2>&1; then \
	    echo "resets-plant: $$name passed, the testbench is blind"; exit 1; \
	  fi; \
	  grep "FAIL: .*$$expect" $(RESETS_PLANT)/$$name/run.log || { \
	    echo "resets-plant: $$name failed for another reason"; tail -5 $(RESETS_PLANT)/$$name/run.log; exit 1; }; \
	done; \
	echo "resets-plant: every planted fault caught"
