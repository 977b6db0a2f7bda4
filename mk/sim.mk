# Top-level simulation, lint and the CI sequence

SIM_BUILD     := $(BUILD)/sim
VERILATOR     ?= verilator
IVERILOG      ?= iverilog
YOSYS         ?= yosys
SIM_JOBS      ?= 2
YOSYS_DATDIR  := $(shell yosys-config --datdir 2>/dev/null)

# Primitive models, then the behavioural board models
PRIMITIVE_MODELS := tb/models/ecp5_ehxplll.sv tb/models/ecp5_iddrx1f.sv \
                    tb/models/ecp5_oddrx1f.sv tb/models/ecp5_dcca.sv \
                    tb/models/ecp5_delayg.sv tb/models/ecp5_bb.sv \
                    tb/models/ecp5_fd1s3bx.sv tb/models/ecp5_pdpw16kd.sv
BOARD_MODELS     := tb/models/tb_report.sv tb/models/rgmii_source.sv \
                    tb/models/rgmii_sink.sv tb/models/sram_nobl.sv \
                    tb/models/ring_sram.sv tb/models/usb_fifo.sv

# The design has the sram_ce_n pin and one lane. TB_DEFINES=+define+LSWS_FOUR_LANES
# builds the testbench for the four lanes as built, MODEL_REVISION=1 gives
# their expected results.
TB_DEFINES     ?= +define+LSWS_SRAM_CE_N
MODEL_REVISION ?= 2

VERILATOR_SIM_FLAGS := --binary --timing --timescale 1ns/1ps -j $(SIM_JOBS) \
                       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                       -O2 --x-assign unique --x-initial unique \
                       -CFLAGS -O1 $(TB_DEFINES)

.PHONY: sim-models sim-models-faults sim-top sim-top-long sim-xcheck sim-phases sim-ring \
        sim-coverage lint lint-verilator lint-yosys cases test test-model

# Model self-test and its planted faults
$(SIM_BUILD)/models/tb_models: $(BOARD_MODELS) $(PRIMITIVE_MODELS) tb/top/tb_models.sv
	@mkdir -p $(SIM_BUILD)/models
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top-module tb_models \
	  --Mdir $(SIM_BUILD)/models/obj -o ../tb_models \
	  $(BOARD_MODELS) $(PRIMITIVE_MODELS) tb/top/tb_models.sv

sim-models: $(SIM_BUILD)/models/tb_models
	$(PYTHON) scripts/scenario.py models $(SIM_BUILD)/models
	$(SIM_BUILD)/models/tb_models +stimulus=$(SIM_BUILD)/models

sim-models-faults: $(SIM_BUILD)/models/tb_models
	$(PYTHON) scripts/scenario.py models $(SIM_BUILD)/models
	@for fault in contention timing frame usb; do \
	  echo "sim-models-faults: planting $$fault"; \
	  if $(SIM_BUILD)/models/tb_models +stimulus=$(SIM_BUILD)/models +fault=$$fault \
	       > $(SIM_BUILD)/models/fault-$$fault.log 2>&1; then \
	    echo "sim-models-faults: $$fault was not caught"; exit 1; \
	  else \
	    grep -m1 FAIL $(SIM_BUILD)/models/fault-$$fault.log; \
	    echo "sim-models-faults: $$fault caught"; \
	  fi; \
	done

# Lint of the whole RTL
LINT_TOP ?= lsws_top

lint: lint-verilator lint-yosys

lint-verilator:
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(LINT_TOP) \
	  tb/top/lint.vlt $(RTL_SOURCES) $(PRIMITIVE_MODELS)
	@echo "lint-verilator: $(LINT_TOP) clean"

lint-yosys:
	$(YOSYS) -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	  read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --top $(LINT_TOP) $(RTL_SOURCES); \
	  hierarchy -check -top $(LINT_TOP)"
	@echo "lint-yosys: $(LINT_TOP) elaborates"

# Top-level testbench
TB_TOP_SOURCES := $(BOARD_MODELS) $(PRIMITIVE_MODELS) tb/top/lane_monitor.sv \
                  tb/top/lap_injector.sv tb/top/pin_monitor.sv \
                  tb/top/gray_monitor.sv tb/top/trace_monitor.sv tb/top/snapshot_monitor.sv \
                  tb/top/bus_monitor.sv tb/resets/reset_edge_monitor.sv tb/top/reset_probe.sv \
                  tb/models/mdio_phy.sv tb/top/tb_top.sv
MODEL_SOURCES  := $(wildcard model/lsws_model/*.py)

$(SIM_BUILD)/top/tb_top: $(RTL_SOURCES) $(TB_TOP_SOURCES) tb/top/dut_connect.svh tb/top/host_player.svh \
    tb/top/reset_paths.svh
	@mkdir -p $(SIM_BUILD)/top
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top-module tb_top -Itb/top \
	  --Mdir $(SIM_BUILD)/top/obj -o ../tb_top \
	  $(RTL_SOURCES) $(TB_TOP_SOURCES)

# Committed cases run in CI, the long ones are generated with a fixed seed.
# The collisions case is compared after the run.
HOST_CASES      := registers snapshot trace collisions
COMMITTED_CASES := short arbiter resets saturated $(HOST_CASES)
LONG_CASES      := r1 r3 r4 r5 s1

$(COMMITTED_CASES:%=$(SIM_BUILD)/%/host.cmd): $(SIM_BUILD)/%/host.cmd: tests/cases/top-%.json \
    scripts/scenario.py scripts/scenario_host.py scripts/scenario_mdio.py $(MODEL_SOURCES)
	$(PYTHON) scripts/scenario.py stimulus $< $(SIM_BUILD)/$* --revision $(MODEL_REVISION)

$(LONG_CASES:%=$(SIM_BUILD)/%/case.json): $(SIM_BUILD)/%/case.json: scripts/scenario.py \
    scripts/scenario_bounded.py
	@mkdir -p $(SIM_BUILD)/$*
	$(PYTHON) scripts/scenario.py generate $* $@

$(LONG_CASES:%=$(SIM_BUILD)/%/host.cmd): $(SIM_BUILD)/%/host.cmd: $(SIM_BUILD)/%/case.json \
    $(MODEL_SOURCES)
	$(PYTHON) scripts/scenario.py stimulus $< $(SIM_BUILD)/$* --revision $(MODEL_REVISION)

SIM_CASES := $(COMMITTED_CASES) $(LONG_CASES)

ONLINE_CASES := $(filter-out r1 r5 collisions,$(SIM_CASES))

# The trace case reads the whole buffer out twice, about 3.5 ms each
TIMEOUT_US       ?= 4000
TIMEOUT_US_trace ?= 12000

# Cases in which no update may lag
LAG_NONE := short arbiter resets saturated r1 r3 r4 r5 s1
$(foreach case,$(LAG_NONE),$(eval LAG_$(case) := +lag_none))

$(ONLINE_CASES:%=sim-%): sim-%: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/%/host.cmd
	@echo "sim-$*: running case $*"
	$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/$* +timeout_us=$(or $(TIMEOUT_US_$*),$(TIMEOUT_US)) \
	  $(LAG_$*) +dump=$(SIM_BUILD)/$*/dump.txt

# One instrument at the full line, with the lane load of each pattern
sim-r1: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/r1/host.cmd
	@echo "sim-r1: running case r1"
	@$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/r1 +timeout_us=4000 $(LAG_r1) \
	  +dump=$(SIM_BUILD)/r1/dump.txt; run=$$?; \
	$(PYTHON) scripts/scenario.py load $(SIM_BUILD)/r1/case.json $(SIM_BUILD)/r1; load=$$?; \
	[ $$run -eq 0 ] && [ $$load -eq 0 ]

# The horizon change lands where the hardware decides, so compare afterwards
sim-r5: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/r5/host.cmd
	@echo "sim-r5: running case r5, compared after the run"
	@$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/r5 +timeout_us=4000 +offline $(LAG_r5) \
	  +dump=$(SIM_BUILD)/r5/dump.txt; run=$$?; \
	$(PYTHON) scripts/scenario.py check $(SIM_BUILD)/r5/case.json $(SIM_BUILD)/r5 --revision $(MODEL_REVISION) \
	  --lag-none; check=$$?; \
	[ $$run -eq 0 ] && [ $$check -eq 0 ]

# A map write and a horizon change land where the hardware decides, so
# compare afterwards
sim-collisions: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/collisions/host.cmd
	@echo "sim-collisions: running case collisions, compared after the run"
	@$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/collisions +timeout_us=4000 +offline \
	  +dump=$(SIM_BUILD)/collisions/dump.txt; run=$$?; \
	$(PYTHON) scripts/scenario_host.py check tests/cases/top-collisions.json $(SIM_BUILD)/collisions \
	  --revision $(MODEL_REVISION); \
	check=$$?; [ $$run -eq 0 ] && [ $$check -eq 0 ]

.PHONY: $(SIM_CASES:%=sim-%)

# Feed and receive clock loss, each port in turn and both together. After
# the run the outcome is worked out from the case alone, the model is held
# to it, and every record must reach its lane within the backlog bound.
LOSS_CASES := loss-clock loss-link loss-both

$(LOSS_CASES:%=$(SIM_BUILD)/%/host.cmd): $(SIM_BUILD)/%/host.cmd: tests/cases/top-%.json \
    scripts/scenario.py scripts/scenario_mdio.py $(MODEL_SOURCES)
	$(PYTHON) scripts/scenario.py stimulus $< $(SIM_BUILD)/$* --revision $(MODEL_REVISION)

$(LOSS_CASES:%=sim-%): sim-%: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/%/host.cmd
	@echo "sim-$*: running case $*"
	@rm -f $(SIM_BUILD)/$*/dump.txt
	@$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/$* +timeout_us=2000 \
	  +dump=$(SIM_BUILD)/$*/dump.txt; run=$$?; \
	echo "sim-$*: outcome of the losses"; \
	$(PYTHON) scripts/scenario_loss.py check tests/cases/top-$*.json $(SIM_BUILD)/$*; check=$$?; \
	[ $$run -eq 0 ] && [ $$check -eq 0 ]

sim-loss: $(LOSS_CASES:%=sim-%)

# Planted faults that the loss cases must catch, each in a copy of one RTL
# file: port B reset with a lost clock on A, a port live with its link down,
# and no resynchronization on agreement. Then two bad inputs to the check.
LOSS_PLANTS := shared_reset link_ignored agree_ignored

LOSS_PLANT_shared_reset_FILE  := rtl/top/lsws_resets.sv
LOSS_PLANT_shared_reset_SED   := s/hold\[RX_B\]), .rst(rst_rx_b)/hold[RX_B] || hold[RX_A]), .rst(rst_rx_b)/
LOSS_PLANT_link_ignored_FILE  := rtl/arb/ab_arbiter.sv
LOSS_PLANT_link_ignored_SED   := s/live\[0\] = a_clock_active \& a_link_up \&/live[0] = a_clock_active \&/
LOSS_PLANT_agree_ignored_FILE := rtl/arb/ab_arbiter.sv
LOSS_PLANT_agree_ignored_SED  := s/view_agree          <= (live == 2'b11)/view_agree          <= 1'b0 \&\& (live == 2'b11)/

LOSS_CHECK_PLANTS := loss-clock:missing_event loss-link:missing_event loss-both:missing_event \
                     loss-both:wrong_window

sim-loss-plant: sim-loss
	@for plant in $(LOSS_PLANTS); do $(MAKE) --no-print-directory sim-loss-plant-$$plant || exit 1; done
	@for pair in $(LOSS_CHECK_PLANTS); do \
	  case=$${pair%%:*}; plant=$${pair##*:}; \
	  if $(PYTHON) scripts/scenario_loss.py check tests/cases/top-$$case.json $(SIM_BUILD)/$$case \
	       --plant $$plant > $(SIM_BUILD)/$$case/check-$$plant.log 2>&1; then \
	    echo "sim-loss-plant: $$plant in the check of $$case was not caught"; exit 1; \
	  fi; \
	  echo "sim-loss-plant: $$plant in the check of $$case caught:"; \
	  grep FAIL $(SIM_BUILD)/$$case/check-$$plant.log; \
	done
	@echo "sim-loss-plant: $(words $(LOSS_PLANTS)) planted faults and $(words $(LOSS_CHECK_PLANTS)) bad inputs caught"

sim-loss-plant-%:
	@mkdir -p $(SIM_BUILD)/plant-$*
	sed -e "$(LOSS_PLANT_$*_SED)" $(LOSS_PLANT_$*_FILE) > $(SIM_BUILD)/plant-$*/$(notdir $(LOSS_PLANT_$*_FILE))
	@if cmp -s $(LOSS_PLANT_$*_FILE) $(SIM_BUILD)/plant-$*/$(notdir $(LOSS_PLANT_$*_FILE)); then \
	  echo "sim-loss-plant-$*: the fault did not apply"; exit 1; fi
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top-module tb_top -Itb/top \
	  --Mdir $(SIM_BUILD)/plant-$*/obj -o ../tb_top \
	  $(patsubst $(LOSS_PLANT_$*_FILE),$(SIM_BUILD)/plant-$*/$(notdir $(LOSS_PLANT_$*_FILE)),$(RTL_SOURCES)) \
	  $(TB_TOP_SOURCES) > $(SIM_BUILD)/plant-$*/build.log 2>&1
	@caught=""; \
	for case in $(LOSS_CASES); do \
	  mkdir -p $(SIM_BUILD)/plant-$*/$$case; cp $(SIM_BUILD)/$$case/model.json $(SIM_BUILD)/plant-$*/$$case/; \
	  $(SIM_BUILD)/plant-$*/tb_top +stimulus=$(SIM_BUILD)/$$case +timeout_us=2000 \
	    +dump=$(SIM_BUILD)/plant-$*/$$case/dump.txt > $(SIM_BUILD)/plant-$*/$$case.log 2>&1; run=$$?; \
	  $(PYTHON) scripts/scenario_loss.py check tests/cases/top-$$case.json $(SIM_BUILD)/plant-$*/$$case \
	    >> $(SIM_BUILD)/plant-$*/$$case.log 2>&1; check=$$?; \
	  if [ $$run -eq 0 ] && [ $$check -eq 0 ]; then \
	    echo "sim-loss-plant-$*: $$case passes"; \
	  else \
	    caught="$$caught $$case"; \
	    echo "sim-loss-plant-$*: $$case fails: $$(grep -c FAIL $(SIM_BUILD)/plant-$*/$$case.log) failed checks, first:"; \
	    grep -m2 FAIL $(SIM_BUILD)/plant-$*/$$case.log; \
	  fi; \
	done; \
	[ -n "$$caught" ] || { echo "sim-loss-plant-$*: the planted fault was not caught"; exit 1; }

.PHONY: sim-loss sim-loss-plant $(LOSS_CASES:%=sim-%)

# Each domain's reset alone in mid-traffic and an access in the first cycle
# after it. The reset probe of tb_top aims the accesses at their edges and
# checks the outcome of the reset table against the case and the model.
RESET_CASES  := reset-rx-a reset-rx-b reset-tx reset-sram reset-core reset-host reset-button

$(RESET_CASES:%=$(SIM_BUILD)/%/host.cmd): $(SIM_BUILD)/%/host.cmd: tests/cases/top-%.json \
    scripts/scenario.py scripts/scenario_resets.py $(MODEL_SOURCES)
	$(PYTHON) scripts/scenario.py stimulus $< $(SIM_BUILD)/$* --revision $(MODEL_REVISION)

$(RESET_CASES:%=sim-%): sim-%: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/%/host.cmd
	@echo "sim-$*: running case $*"
	$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/$* +timeout_us=2000 \
	  +dump=$(SIM_BUILD)/$*/dump.txt

sim-reset: $(RESET_CASES:%=sim-%)

# Every check of the reset probe against wrong expectations, then planted
# faults in copies of the RTL, each of which must fail the cases named
RESET_PLANTS := rx_flush host_strobe tx_error sram_tail core_frames monitor_reset

RESET_PLANT_rx_flush_FILE       := rtl/mac/record_buffer.sv
RESET_PLANT_rx_flush_SED        := s/ || core_side_hold\[1\] || rx_reset_seen;/ || core_side_hold[1];/; s/if (rst || force_down || rx_request)/if (rst || force_down)/
RESET_PLANT_rx_flush_CASES      := reset-rx-a reset-rx-b
RESET_PLANT_host_strobe_FILE    := rtl/host/host_bridge.sv
RESET_PLANT_host_strobe_SED     := s/oe_next    = rst || /oe_next    = !rst \&\& /
RESET_PLANT_host_strobe_CASES   := reset-host
RESET_PLANT_tx_error_FILE       := rtl/fmt/rgmii_tx.sv
RESET_PLANT_tx_error_SED        := s/out_error  <= out_enable \&\& !out_error;/out_error  <= 1'b0;/
RESET_PLANT_tx_error_CASES      := reset-tx reset-core reset-button
RESET_PLANT_sram_tail_FILE      := rtl/top/lsws_resets.sv
RESET_PLANT_sram_tail_SED       := s/core_hold <= hold\[CORE\] || hold\[SRAM\] || sram_tail != '0;/core_hold <= hold[CORE] || hold[SRAM];/
RESET_PLANT_sram_tail_CASES     := reset-sram
RESET_PLANT_core_frames_FILE    := rtl/mac/record_buffer.sv
RESET_PLANT_core_frames_SED     := s/\.request(rst), *\.rst(core_reset_rx)/.request(1'b0), .rst(core_reset_rx)/
RESET_PLANT_core_frames_CASES   := reset-core reset-sram
RESET_PLANT_monitor_reset_FILE  := rtl/mac/record_buffer.sv
RESET_PLANT_monitor_reset_SED   := s/\.por          (por),/.por          (por || rst),/
RESET_PLANT_monitor_reset_CASES := reset-core

sim-reset-plant: $(SIM_BUILD)/top/tb_top $(RESET_CASES:%=$(SIM_BUILD)/%/host.cmd)
	@for case in $(RESET_CASES); do \
	  $(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/$$case +timeout_us=2000 \
	    +reset_plant > $(SIM_BUILD)/$$case/plant.log 2>&1; \
	  summary=$$(grep "reset probe: [0-9]* of [0-9]* checks passed" $(SIM_BUILD)/$$case/plant.log); \
	  echo "sim-reset-plant: $$case with every expectation wrong: $${summary#*reset probe: }"; \
	  echo "$$summary" | grep -q "probe: 0 of [1-9]" || exit 1; \
	done
	@for plant in $(RESET_PLANTS); do $(MAKE) --no-print-directory sim-reset-plant-$$plant || exit 1; done
	@echo "sim-reset-plant: every probe check failed on a wrong expectation, $(words $(RESET_PLANTS)) planted faults caught"

sim-reset-plant-%:
	@mkdir -p $(SIM_BUILD)/plant-$*
	sed -e "$(RESET_PLANT_$*_SED)" $(RESET_PLANT_$*_FILE) > $(SIM_BUILD)/plant-$*/$(notdir $(RESET_PLANT_$*_FILE))
	@if cmp -s $(RESET_PLANT_$*_FILE) $(SIM_BUILD)/plant-$*/$(notdir $(RESET_PLANT_$*_FILE)); then \
	  echo "sim-reset-plant-$*: the fault did not apply"; exit 1; fi
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top-module tb_top -Itb/top \
	  --Mdir $(SIM_BUILD)/plant-$*/obj -o ../tb_top \
	  $(patsubst $(RESET_PLANT_$*_FILE),$(SIM_BUILD)/plant-$*/$(notdir $(RESET_PLANT_$*_FILE)),$(RTL_SOURCES)) \
	  $(TB_TOP_SOURCES) > $(SIM_BUILD)/plant-$*/build.log 2>&1
	@for case in $(RESET_PLANT_$*_CASES); do \
	  if $(SIM_BUILD)/plant-$*/tb_top +stimulus=$(SIM_BUILD)/$$case +timeout_us=2000 \
	       > $(SIM_BUILD)/plant-$*/$$case.log 2>&1; then \
	    echo "sim-reset-plant-$*: $$case passes, the fault was not caught"; exit 1; \
	  fi; \
	  echo "sim-reset-plant-$*: $$case fails: $$(grep -c FAIL $(SIM_BUILD)/plant-$*/$$case.log) failed checks, first:"; \
	  grep -m2 FAIL $(SIM_BUILD)/plant-$*/$$case.log; \
	done

.PHONY: sim-reset sim-reset-plant $(RESET_CASES:%=sim-%)

# MDIO master and PHY reset pins against two PHY models. The case waits out
# the reset release of the design (10 ms), so it simulates about 12 ms.
# mdio-long also waits for a short pulse to end.
$(SIM_BUILD)/mdio/host.cmd: tests/cases/top-mdio.json scripts/scenario.py scripts/scenario_mdio.py \
    $(MODEL_SOURCES)
	$(PYTHON) scripts/scenario.py stimulus $< $(SIM_BUILD)/mdio --revision $(MODEL_REVISION)

$(SIM_BUILD)/mdio-long/case.json: scripts/scenario.py scripts/scenario_mdio.py
	@mkdir -p $(SIM_BUILD)/mdio-long
	$(PYTHON) scripts/scenario.py generate mdio-long $@

$(SIM_BUILD)/mdio-long/host.cmd: $(SIM_BUILD)/mdio-long/case.json $(MODEL_SOURCES)
	$(PYTHON) scripts/scenario.py stimulus $< $(SIM_BUILD)/mdio-long --revision $(MODEL_REVISION)

sim-mdio sim-mdio-long: sim-%: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/%/host.cmd
	@echo "sim-$*: running case $*"
	$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/$* +timeout_us=30000

# Planted faults that sim-mdio must report, each in a copy of one RTL file,
# with the message that must report it and the simulated time it needs
MDIO_PLANTS := start_bits preamble write_turnaround idle_release mdc_setup mdc_hold mdc_period \
               address_swap op_unchecked no_answer_lost power_on_pins read_release refused_lost \
               release_short core_reset_cuts

MDIO_MASTER := rtl/host/mdio_master.sv

MDIO_PLANT_start_bits_FILE       := $(MDIO_MASTER)
MDIO_PLANT_start_bits_SED        := s/{2'b01, command_word/{2'b00, command_word/
MDIO_PLANT_start_bits_US         := 400
MDIO_PLANT_start_bits_FAIL       := mdio: start bits 01
MDIO_PLANT_preamble_FILE         := $(MDIO_MASTER)
MDIO_PLANT_preamble_SED          := s/bit_index == 7'd31 ? frame\[31\]/bit_index == 7'd30 ? frame[31]/
MDIO_PLANT_preamble_US           := 400
MDIO_PLANT_preamble_FAIL         := mdio: preamble of 35 ones
MDIO_PLANT_write_turnaround_FILE := $(MDIO_MASTER)
MDIO_PLANT_write_turnaround_SED  := s/2'b10, command_word\[15:0\]/2'b11, command_word[15:0]/
MDIO_PLANT_write_turnaround_US   := 400
MDIO_PLANT_write_turnaround_FAIL := mdio: second turnaround bit of a write is 0
MDIO_PLANT_read_release_FILE     := $(MDIO_MASTER)
MDIO_PLANT_read_release_SED      := s/bit_index + 1'b1 < 7'(TURNAROUND) ||/bit_index + 1'b1 < 7'(IDLE_BIT) ||/
MDIO_PLANT_read_release_US       := 30000
MDIO_PLANT_read_release_FAIL     := mdio: line released in the first turnaround bit of a read, driven high;phy A: line low while it drives 0
MDIO_PLANT_idle_release_FILE     := $(MDIO_MASTER)
MDIO_PLANT_idle_release_SED      := s/(!reading \&\& bit_index + 1'b1 < 7'(IDLE_BIT))/(!reading \&\& bit_index + 1'b1 <= 7'(IDLE_BIT))/
MDIO_PLANT_idle_release_US       := 400
MDIO_PLANT_idle_release_FAIL     := mdio: line released in the idle bit, driven low
MDIO_PLANT_mdc_setup_FILE        := $(MDIO_MASTER)
MDIO_PLANT_mdc_setup_SED         := s/PHASE_W'(HALF_PERIOD - 1) \&\& bit_index/PHASE_W'(HALF_PERIOD - 2) \&\& bit_index/
MDIO_PLANT_mdc_setup_US          := 400
MDIO_PLANT_mdc_setup_FAIL        := mdio: setup 220.000 ns;mdc: high for 260.000 ns
MDIO_PLANT_mdc_hold_FILE         := $(MDIO_MASTER)
MDIO_PLANT_mdc_hold_SED          := s/PHASE_W'(HALF_PERIOD - 1) \&\& bit_index/PHASE_W'(HALF_PERIOD) \&\& bit_index/
MDIO_PLANT_mdc_hold_US           := 400
MDIO_PLANT_mdc_hold_FAIL         := mdio: hold 220.000 ns;mdc: low for 260.000 ns
MDIO_PLANT_mdc_period_FILE       := $(MDIO_MASTER)
MDIO_PLANT_mdc_period_SED        := s/PERIOD     = 2 \* HALF_PERIOD;/PERIOD     = 2 * HALF_PERIOD + 2;/
MDIO_PLANT_mdc_period_US         := 400
MDIO_PLANT_mdc_period_FAIL       := mdc: period 520.000 ns
MDIO_PLANT_address_swap_FILE     := $(MDIO_MASTER)
MDIO_PLANT_address_swap_SED      := s/command_word\[28:24\], command_word\[20:16\],/command_word[20:16], command_word[28:24],/
MDIO_PLANT_address_swap_US       := 400
MDIO_PLANT_address_swap_FAIL     := mdio: frame 1 op 2 phy 2 register 1
MDIO_PLANT_op_unchecked_FILE     := $(MDIO_MASTER)
MDIO_PLANT_op_unchecked_SED      := s/assign command_known = .*/assign command_known = 1'b1;/
MDIO_PLANT_op_unchecked_US       := 400
MDIO_PLANT_op_unchecked_FAIL     := mdio: op code 00
MDIO_PLANT_no_answer_lost_FILE   := $(MDIO_MASTER)
MDIO_PLANT_no_answer_lost_SED    := s/no_answer <= ta_sample;/no_answer <= 1'b0;/
MDIO_PLANT_no_answer_lost_US     := 400
MDIO_PLANT_no_answer_lost_FAIL   := usb: read MDIO_STATUS_read_phy1_reg2
MDIO_PLANT_power_on_pins_FILE    := $(MDIO_MASTER)
MDIO_PLANT_power_on_pins_SED     := s/assign phy_reset_n = por ? 2'b00/assign phy_reset_n = por ? 2'b11/
MDIO_PLANT_power_on_pins_US      := 400
MDIO_PLANT_power_on_pins_FAIL    := phy A: reset pin low at power-on;phy B: reset pin low at power-on
MDIO_PLANT_refused_lost_FILE     := $(MDIO_MASTER)
MDIO_PLANT_refused_lost_SED      := s/refused <= 1'b1;/refused <= 1'b0;/
MDIO_PLANT_refused_lost_US       := 30000
MDIO_PLANT_refused_lost_FAIL     := usb: read MDIO_STATUS_refused
MDIO_PLANT_release_short_FILE    := $(MDIO_MASTER)
MDIO_PLANT_release_short_SED     := s/RELEASE_CYCLES = 500_000/RELEASE_CYCLES = 490_000/
MDIO_PLANT_release_short_US      := 30000
MDIO_PLANT_release_short_FAIL    := usb: read PHY_CONTROL_before_b_rises
MDIO_PLANT_core_reset_cuts_FILE  := rtl/host/register_file.sv
MDIO_PLANT_core_reset_cuts_SED   := s/^    \.clk, \.por,$$/    .clk, .por (por || core_in_reset),/
MDIO_PLANT_core_reset_cuts_US    := 30000
MDIO_PLANT_core_reset_cuts_FAIL  := mdio: frame cut after;phy A: 1 reset pulses ended and pin at 0

# Wrong expectations for the PHY models: an access in reset not listed, a
# longer idle time, a register value, the number of reset pulses and the
# minimum pulse
MDIO_EXPECT_PLANTS := access_in_reset idle_time final_register pulse_count min_pulse

MDIO_EXPECT_access_in_reset_SED  := 0,/^access 2 1 2 ffff ffff reset$$/{//d}
MDIO_EXPECT_access_in_reset_US   := 400
MDIO_EXPECT_access_in_reset_FAIL := phy A: reset op 2 register 2 data ffff, expected answered
MDIO_EXPECT_idle_time_SED        := s/^timing 480 240 240 240 960 /timing 480 240 240 240 40000 /
MDIO_EXPECT_idle_time_US         := 400
MDIO_EXPECT_idle_time_FAIL       := to the first of the next, 40000 required
MDIO_EXPECT_final_register_SED   := s/^final 1 4 0de1$$/final 1 4 0de2/
MDIO_EXPECT_final_register_US    := 30000
MDIO_EXPECT_final_register_FAIL  := phy A: register 4 holds 0de1 at the end, expected 0de2
MDIO_EXPECT_pulse_count_SED      := s/^pulses 2 1 0$$/pulses 2 2 0/
MDIO_EXPECT_pulse_count_US       := 30000
MDIO_EXPECT_pulse_count_FAIL     := phy B: 1 reset pulses ended and pin at 0, expected 2 and 0
MDIO_EXPECT_min_pulse_SED        := s/^timing \(.*\) 10000000 /timing \1 10300000 /
MDIO_EXPECT_min_pulse_US         := 30000
MDIO_EXPECT_min_pulse_FAIL       := phy B: reset pulse of

sim-mdio-plant: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/mdio/host.cmd
	@for plant in $(MDIO_PLANTS); do $(MAKE) --no-print-directory sim-mdio-plant-$$plant || exit 1; done
	@for plant in $(MDIO_EXPECT_PLANTS); do $(MAKE) --no-print-directory sim-mdio-expect-$$plant || exit 1; done
	@echo "sim-mdio-plant: $(words $(MDIO_PLANTS)) planted faults and $(words $(MDIO_EXPECT_PLANTS)) wrong expectations reported"

# Fail unless the run's log reports every message of the list
MDIO_CAUGHT = missing=$$(echo "$$messages" | tr ';' '\n' | while read -r message; do \
	  grep "FAIL: " $$log | grep -qF "$$message" || echo "$$message"; done); \
	if [ -n "$$missing" ]; then echo "$$name: not reported: $$missing"; exit 1; fi; \
	echo "$$name: caught, $$(grep -c FAIL $$log) failed checks, first:"; grep -m3 FAIL $$log

sim-mdio-plant-%: $(SIM_BUILD)/mdio/host.cmd
	@mkdir -p $(SIM_BUILD)/plant-mdio-$*
	sed -e "$(MDIO_PLANT_$*_SED)" $(MDIO_PLANT_$*_FILE) > $(SIM_BUILD)/plant-mdio-$*/$(notdir $(MDIO_PLANT_$*_FILE))
	@if cmp -s $(MDIO_PLANT_$*_FILE) $(SIM_BUILD)/plant-mdio-$*/$(notdir $(MDIO_PLANT_$*_FILE)); then \
	  echo "sim-mdio-plant-$*: the fault did not apply"; exit 1; fi
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top-module tb_top -Itb/top \
	  --Mdir $(SIM_BUILD)/plant-mdio-$*/obj -o ../tb_top \
	  $(patsubst $(MDIO_PLANT_$*_FILE),$(SIM_BUILD)/plant-mdio-$*/$(notdir $(MDIO_PLANT_$*_FILE)),$(RTL_SOURCES)) \
	  $(TB_TOP_SOURCES) > $(SIM_BUILD)/plant-mdio-$*/build.log 2>&1
	@echo "sim-mdio-plant-$*: running case mdio for up to $(MDIO_PLANT_$*_US) us"
	@$(SIM_BUILD)/plant-mdio-$*/tb_top +stimulus=$(SIM_BUILD)/mdio +timeout_us=$(MDIO_PLANT_$*_US) \
	  > $(SIM_BUILD)/plant-mdio-$*/run.log 2>&1; \
	log=$(SIM_BUILD)/plant-mdio-$*/run.log; messages="$(MDIO_PLANT_$*_FAIL)"; name=sim-mdio-plant-$*; \
	$(MDIO_CAUGHT)

sim-mdio-expect-%: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/mdio/host.cmd
	@rm -rf $(SIM_BUILD)/expect-mdio-$* && cp -r $(SIM_BUILD)/mdio $(SIM_BUILD)/expect-mdio-$*
	sed -i -e "$(MDIO_EXPECT_$*_SED)" $(SIM_BUILD)/expect-mdio-$*/mdio.exp
	@if cmp -s $(SIM_BUILD)/mdio/mdio.exp $(SIM_BUILD)/expect-mdio-$*/mdio.exp; then \
	  echo "sim-mdio-expect-$*: the wrong expectation did not apply"; exit 1; fi
	@echo "sim-mdio-expect-$*: running case mdio for up to $(MDIO_EXPECT_$*_US) us"
	@$(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/expect-mdio-$* +timeout_us=$(MDIO_EXPECT_$*_US) \
	  > $(SIM_BUILD)/expect-mdio-$*/run.log 2>&1; \
	log=$(SIM_BUILD)/expect-mdio-$*/run.log; messages="$(MDIO_EXPECT_$*_FAIL)"; name=sim-mdio-expect-$*; \
	$(MDIO_CAUGHT)

.PHONY: sim-mdio sim-mdio-long sim-mdio-plant


sim-top: sim-short sim-arbiter sim-resets sim-saturated $(HOST_CASES:%=sim-%)

sim-top-long: sim-r1 sim-r3 sim-r4 sim-r5 sim-s1

# Planted faults of the top-level checks, each behind a plusarg of one
# planted build, each run until its check fails
TOP_PLANT := $(BUILD)/plant-top

sim-top-plant: $(COMMITTED_CASES:%=$(SIM_BUILD)/%/host.cmd) scripts/plant_top.py
	$(PYTHON) scripts/plant_top.py write $(TOP_PLANT)
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top-module tb_top -Itb/top \
	  --Mdir $(TOP_PLANT)/obj -o ../tb_top \
	  $(RTL_SOURCES:rtl/%=$(TOP_PLANT)/rtl/%) $(TB_TOP_SOURCES) > $(TOP_PLANT)/build.log 2>&1 || \
	  { tail -20 $(TOP_PLANT)/build.log; exit 1; }
	$(PYTHON) scripts/plant_top.py run $(TOP_PLANT) $(SIM_BUILD) $(PLANTS)

.PHONY: sim-top-plant

# The short case at three phases of the transmit clocks against the core
# clock must give the same updates, latencies and update frames
TX_PLL_OUTPUTS ?= 3

sim-phases: $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/short/host.cmd
	@for shift in 0 2700 5300; do \
	  echo "sim-phases: tx clocks moved by $$shift ps"; \
	  $(SIM_BUILD)/top/tb_top +stimulus=$(SIM_BUILD)/short +timeout_us=4000 \
	    +pll_shift_mask=$(TX_PLL_OUTPUTS) +pll_shift_ps=$$shift +offline \
	    +dump=$(SIM_BUILD)/short/phase-$$shift.txt > $(SIM_BUILD)/short/phase-$$shift.log 2>&1; \
	  grep -c "^frame" $(SIM_BUILD)/short/phase-$$shift.txt || exit 1; \
	done; \
	cmp $(SIM_BUILD)/short/phase-0.txt $(SIM_BUILD)/short/phase-2700.txt && \
	cmp $(SIM_BUILD)/short/phase-0.txt $(SIM_BUILD)/short/phase-5300.txt && \
	echo "sim-phases: the same updates, latencies and frames at all three phases"

# Regenerate the committed cases
cases:
	$(PYTHON) scripts/scenario.py generate short tests/cases/top-short.json --seed 1
	$(PYTHON) scripts/scenario.py generate arbiter tests/cases/top-arbiter.json --seed 1
	$(PYTHON) scripts/scenario.py generate resets tests/cases/top-resets.json --seed 1
	$(PYTHON) scripts/scenario.py generate saturated tests/cases/top-saturated.json --seed 1
	$(PYTHON) scripts/scenario.py generate loss-clock tests/cases/top-loss-clock.json --seed 1
	$(PYTHON) scripts/scenario.py generate loss-link tests/cases/top-loss-link.json --seed 2
	$(PYTHON) scripts/scenario.py generate loss-both tests/cases/top-loss-both.json --seed 3
	@for case in $(HOST_CASES); do \
	  $(PYTHON) scripts/scenario.py generate $$case tests/cases/top-$$case.json --seed 1 || exit 1; \
	done
	$(PYTHON) scripts/scenario.py generate reset-rx-a tests/cases/top-reset-rx-a.json --seed 1
	$(PYTHON) scripts/scenario.py generate reset-rx-b tests/cases/top-reset-rx-b.json --seed 2
	$(PYTHON) scripts/scenario.py generate reset-tx tests/cases/top-reset-tx.json --seed 3
	$(PYTHON) scripts/scenario.py generate reset-core tests/cases/top-reset-core.json --seed 4
	$(PYTHON) scripts/scenario.py generate reset-sram tests/cases/top-reset-sram.json --seed 5
	$(PYTHON) scripts/scenario.py generate reset-host tests/cases/top-reset-host.json --seed 6
	$(PYTHON) scripts/scenario.py generate reset-button tests/cases/top-reset-button.json --seed 7
	$(PYTHON) scripts/scenario.py generate mdio tests/cases/top-mdio.json --seed 1
	$(PYTHON) scripts/scenario.py generate lap tests/cases/top-lap.json --seed 1

# The CI sequence
test-model:
	$(PYTHON) -m pytest -q tests/

# Every step runs even after a failure, so one CI run shows them all
TEST_STEPS := test-model doc-check check-pins check-pins-selftest lint-verilator lint-yosys \
              sim-models sim-models-faults sim-short \
              sim-arbiter sim-resets sim-saturated sim-loss-clock sim-loss-link sim-loss-both $(HOST_CASES:%=sim-%) \
              $(RESET_CASES:%=sim-%) sim-mdio sim-lap sim-bounded-plant model-bounded \
              model-bounded-plant mac-test-rx mac-test-tx xassert-plant \
              trace-test trace-plant snap-test synth pack check-io-registers check-io-registers-selftest \
              check-crossings-selftest check-crossings-netlist mac-levels resets-unit \
              mult-test mult-plant mutants \
              lane-test-macro lane-test-unit lane-test-throughput lane-hazards lane-plant \
              lane-divider-test lane-divider-plant ring-unit ring-plant sim-ring arb-test-host

# Groups run side by side, the steps joined by + in order. Steps that write
# the same products share a group, and the products that several groups read
# are built first.
TEST_JOBS ?= 6
TEST_PLAN := check-pins+check-pins-selftest+synth+pack+check-io-registers+check-crossings-netlist+mac-levels \
             sim-trace mutants check-io-registers-selftest \
             sim-models+sim-models-faults sim-short+sim-lap+sim-bounded-plant sim-arbiter+sim-saturated sim-resets \
             sim-loss-clock sim-loss-link sim-loss-both sim-registers sim-snapshot sim-collisions \
             $(RESET_CASES:%=sim-%) sim-mdio \
             mac-test-rx mac-test-tx xassert-plant trace-test+trace-plant snap-test \
             check-crossings-selftest test-model doc-check lint-verilator lint-yosys resets-unit \
             mult-test+mult-plant model-bounded+model-bounded-plant \
             lane-test-macro+lane-test-unit+lane-test-throughput+lane-hazards lane-plant \
             lane-divider-test+lane-divider-plant ring-unit+ring-plant sim-ring arb-test-host
TEST_PREBUILD := $(SIM_BUILD)/top/tb_top $(SIM_BUILD)/models/tb_models

test:
	@$(PYTHON) scripts/run_tests.py --jobs $(TEST_JOBS) --plan "$(TEST_PLAN)" \
	  --prebuild "$(TEST_PREBUILD)" --logs $(BUILD)/test $(TEST_STEPS)

# Four-state run of the outputs after reset. Icarus cannot read the RTL's
# SystemVerilog, so it runs the design as Yosys elaborates it.
XCHECK_SOURCES := tb/models/tb_report.sv tb/models/sram_nobl.sv tb/models/ring_sram.sv \
                  $(PRIMITIVE_MODELS) tb/top/tb_xcheck.sv

$(SIM_BUILD)/xcheck/lsws_top.v: $(RTL_SOURCES)
	@mkdir -p $(SIM_BUILD)/xcheck
	$(YOSYS) -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	  read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --top lsws_top $(RTL_SOURCES); \
	  hierarchy -top lsws_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(SIM_BUILD)/xcheck/tb_xcheck: $(SIM_BUILD)/xcheck/lsws_top.v $(XCHECK_SOURCES) tb/top/dut_connect.svh
	$(IVERILOG) -g2012 $(TB_DEFINES:+define+%=-D%) -Itb/top -s tb_xcheck -o $@ $(SIM_BUILD)/xcheck/lsws_top.v $(XCHECK_SOURCES)

sim-xcheck: $(SIM_BUILD)/xcheck/tb_xcheck
	vvp -n $(SIM_BUILD)/xcheck/tb_xcheck

# Ring controller against the SRAM models
RING_SOURCES := rtl/common/lsws_pkg.sv rtl/top/lsws_clocks.sv rtl/sram/ring_controller.sv \
                tb/models/tb_report.sv tb/models/sram_nobl.sv tb/models/ring_sram.sv \
                $(PRIMITIVE_MODELS) tb/top/tb_ring.sv

$(SIM_BUILD)/ring/tb_ring: $(RING_SOURCES)
	@mkdir -p $(SIM_BUILD)/ring
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top-module tb_ring \
	  --Mdir $(SIM_BUILD)/ring/obj -o ../tb_ring $(RING_SOURCES)

sim-ring: $(SIM_BUILD)/ring/tb_ring
	$(SIM_BUILD)/ring/tb_ring

# Line coverage of the RTL over every case that CI runs
COVERAGE_CASES := $(COMMITTED_CASES) $(LOSS_CASES) $(RESET_CASES) mdio

$(SIM_BUILD)/coverage/tb_top: $(RTL_SOURCES) $(TB_TOP_SOURCES) tb/top/dut_connect.svh \
    tb/top/host_player.svh tb/top/reset_paths.svh tb/top/coverage.vlt
	@mkdir -p $(SIM_BUILD)/coverage
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --coverage-line --top-module tb_top -Itb/top \
	  --Mdir $(SIM_BUILD)/coverage/obj -o ../tb_top tb/top/coverage.vlt \
	  $(RTL_SOURCES) $(TB_TOP_SOURCES)

sim-coverage: $(SIM_BUILD)/coverage/tb_top $(COVERAGE_CASES:%=$(SIM_BUILD)/%/host.cmd)
	@for case in $(COVERAGE_CASES); do \
	  echo "sim-coverage: case $$case"; \
	  case $$case in collisions) mode=+offline;; *) mode=;; esac; \
	  $(SIM_BUILD)/coverage/tb_top +stimulus=$(SIM_BUILD)/$$case +timeout_us=30000 +finish_on_fail $$mode \
	    +verilator+coverage+file+$(SIM_BUILD)/coverage/$$case.dat \
	    > $(SIM_BUILD)/coverage/$$case.log 2>&1; \
	  grep -h "passed, .* failed" $(SIM_BUILD)/coverage/$$case.log || \
	    { echo "sim-coverage: case $$case gave no result"; exit 1; }; \
	done
	verilator_coverage --annotate $(SIM_BUILD)/coverage/annotated --annotate-min 1 \
	  $(COVERAGE_CASES:%=$(SIM_BUILD)/coverage/%.dat)
