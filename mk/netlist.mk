# Smoke test on the synthesized netlist, and the multiplier model's own test

NETLIST_BUILD  := $(BUILD)/netlist
NETLIST_JSON   := $(BUILD)/flow/lsws_top.json
NETLIST_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
NETLIST_CASE   ?= short

# The TRELLIS_IO model comes before the library, whose own model of that
# cell is then left unused (see tb/netlist/netlist.vlt)
NETLIST_CELLS  := tb/netlist/netlist.vlt tb/netlist/ecp5_trellis_io.sv tb/netlist/ecp5_cells.sv
NETLIST_MODELS := tb/models/ecp5_ehxplll.sv tb/models/ecp5_iddrx1f.sv tb/models/ecp5_oddrx1f.sv \
                  tb/models/ecp5_dcca.sv tb/models/ecp5_delayg.sv tb/models/ecp5_pdpw16kd.sv \
                  tb/models/ecp5_mult18x18d.sv tb/netlist/ecp5_dp16kd.sv
NETLIST_BOARD  := tb/models/tb_report.sv tb/models/rgmii_source.sv tb/models/rgmii_sink.sv \
                  tb/models/sram_nobl.sv tb/models/ring_sram.sv tb/models/usb_fifo.sv

# Inline every cell. With a function per cell instance the C++ compiler
# had not got through a tenth of the model after 25 minutes.
# Expand the flags at use, because TB_DEFINES is set in mk/sim.mk, which
# is read after this file.
NETLIST_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j 2 \
                           -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
                           --flatten -O2 --x-assign unique --x-initial unique -CFLAGS -O1 $(TB_DEFINES)

.PHONY: sim-netlist sim-netlist-selftest netlist-library mult-test mult-plant

# Fail at once when the cell library is missing, rather than on a missing include
netlist-library:
	@for file in ecp5/common_sim.vh ecp5/ccu2c_sim.vh; do \
	  [ -f "$(NETLIST_DATDIR)/$$file" ] || { echo "netlist: $(NETLIST_DATDIR)/$$file not found"; exit 1; }; \
	done

# Write the synthesized netlist back as Verilog
$(NETLIST_BUILD)/lsws_top.v: $(NETLIST_JSON)
	@mkdir -p $(@D)
	@echo "netlist: writing $@"
	TMPDIR=/tmp $(YOSYS) -q -p "read_json $<; select -module lsws_top; write_verilog -noattr -selected $@.tmp"
	@mv $@.tmp $@

# Build the testbench on the netlist
$(NETLIST_BUILD)/tb_netlist: $(NETLIST_BUILD)/lsws_top.v $(NETLIST_CELLS) $(NETLIST_MODELS) $(NETLIST_BOARD) \
    tb/netlist/tb_netlist.sv tb/top/dut_connect.svh mk/netlist.mk | netlist-library
	@mkdir -p $(NETLIST_BUILD)/obj
	@echo "netlist: building the testbench, log in $(NETLIST_BUILD)/build.log"
	@start=$$(date +%s); \
	$(VERILATOR) $(NETLIST_VERILATOR_FLAGS) --top-module tb_netlist \
	  -I$(NETLIST_DATDIR)/ecp5 -Itb/top --Mdir $(NETLIST_BUILD)/obj -o ../tb_netlist \
	  $(NETLIST_CELLS) $(NETLIST_MODELS) $(NETLIST_BOARD) \
	  $(NETLIST_BUILD)/lsws_top.v tb/netlist/tb_netlist.sv > $(NETLIST_BUILD)/build.log 2>&1 || \
	  { grep -E "%Error" $(NETLIST_BUILD)/build.log | head -20; exit 1; }; \
	echo "netlist: testbench built in $$(( $$(date +%s) - start )) s"

# The same testbench on the RTL, whose frame times are the reference
NETLIST_RTL_MODELS := tb/models/ecp5_ehxplll.sv tb/models/ecp5_iddrx1f.sv tb/models/ecp5_oddrx1f.sv \
                      tb/models/ecp5_dcca.sv tb/models/ecp5_delayg.sv tb/models/ecp5_bb.sv \
                      tb/models/ecp5_fd1s3bx.sv tb/models/ecp5_pdpw16kd.sv

$(NETLIST_BUILD)/rtl/tb_netlist: $(RTL_SOURCES) $(NETLIST_RTL_MODELS) $(NETLIST_BOARD) \
    tb/netlist/tb_netlist.sv tb/top/dut_connect.svh mk/netlist.mk
	@mkdir -p $(@D)/obj
	@echo "netlist: building the testbench on the RTL"
	@$(VERILATOR) $(VERILATOR_SIM_FLAGS) +define+LSWS_NETLIST_RTL --top-module tb_netlist -Itb/top \
	  --Mdir $(@D)/obj -o ../tb_netlist \
	  $(RTL_SOURCES) $(NETLIST_RTL_MODELS) $(NETLIST_BOARD) tb/netlist/tb_netlist.sv > $(@D)/build.log 2>&1 || \
	  { grep -E "%Error" $(@D)/build.log | head -20; exit 1; }

# Run one testbench on the case, into files that start with the given
# prefix. A run fails on any failing check, a crash, a timeout or a missing
# result line.
define NETLIST_RUN
	start=$$(date +%s); \
	$(1) +stimulus=$(BUILD)/sim/$(NETLIST_CASE) +timeout_us=4000 \
	  +dump=$(2)-frames.txt +times=$(2)-times.txt $(3) > $(2).log 2>&1; \
	status=$$?; \
	grep -E "FAIL|frames received|^[0-9]+ passed" $(2).log; \
	echo "sim-netlist: run took $$(( $$(date +%s) - start )) s"; \
	grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(2).log || { echo "sim-netlist: no result line in $(2).log"; exit 1; }; \
	[ $$status -eq 0 ] && grep -qE "^[0-9]+ passed, 0 failed$$" $(2).log || { echo "sim-netlist: $(2).log failed"; exit 1; }
endef

# Compare the update frames and their start times on port A of two runs
define NETLIST_COMPARE
	if [ ! -s $(1)-times.txt ] || [ ! -s $(2)-times.txt ]; then \
	  echo "sim-netlist: no frame times to compare"; exit 1; \
	elif ! cmp -s $(1)-frames.txt $(2)-frames.txt; then \
	  echo "sim-netlist: update frames differ from the reference run"; \
	  diff $(1)-frames.txt $(2)-frames.txt | cut -c1-100 | head -4; exit 1; \
	elif ! cmp -s $(1)-times.txt $(2)-times.txt; then \
	  echo "sim-netlist: frame start times differ from the reference run, first:"; \
	  diff $(1)-times.txt $(2)-times.txt | head -4; exit 1; \
	else \
	  echo "sim-netlist: $$(wc -l < $(1)-times.txt) update frames and their start times equal the reference run's"; \
	fi
endef

NETLIST_RUNS := $(NETLIST_BUILD)/$(NETLIST_CASE)

# The short case on the netlist, then on the RTL, then their comparison
sim-netlist: $(NETLIST_BUILD)/tb_netlist $(NETLIST_BUILD)/rtl/tb_netlist $(BUILD)/sim/$(NETLIST_CASE)/host.cmd
	@mkdir -p $(NETLIST_RUNS)
	@echo "sim-netlist: running case $(NETLIST_CASE) on the synthesized netlist"
	@$(call NETLIST_RUN,$(NETLIST_BUILD)/tb_netlist,$(NETLIST_RUNS)/netlist)
	@echo "sim-netlist: running case $(NETLIST_CASE) on the RTL"
	@$(call NETLIST_RUN,$(NETLIST_BUILD)/rtl/tb_netlist,$(NETLIST_RUNS)/rtl)
	@$(call NETLIST_COMPARE,$(NETLIST_RUNS)/netlist,$(NETLIST_RUNS)/rtl)

# The comparison must fail when the frames move: the RTL run with both
# transmit clocks 2.7 ns later against the RTL run as it is
sim-netlist-selftest: $(NETLIST_BUILD)/rtl/tb_netlist $(BUILD)/sim/$(NETLIST_CASE)/host.cmd
	@mkdir -p $(NETLIST_RUNS)
	@echo "sim-netlist-selftest: running case $(NETLIST_CASE) on the RTL, as it is and with moved transmit clocks"
	@$(call NETLIST_RUN,$(NETLIST_BUILD)/rtl/tb_netlist,$(NETLIST_RUNS)/rtl)
	@$(call NETLIST_RUN,$(NETLIST_BUILD)/rtl/tb_netlist,$(NETLIST_RUNS)/rtl-moved,+pll_shift_mask=3 +pll_shift_ps=2700)
	@if ( $(call NETLIST_COMPARE,$(NETLIST_RUNS)/rtl-moved,$(NETLIST_RUNS)/rtl) ); then \
	  echo "sim-netlist-selftest: the comparison is blind to moved frames"; exit 1; \
	else \
	  echo "sim-netlist-selftest: the comparison fails on moved frames, as it must"; \
	fi

# Multiplier model against a plain multiply
MULT_BUILD := $(NETLIST_BUILD)/mult
MULT_MODEL := tb/models/ecp5_mult18x18d.sv
MULT_TB    := tb/models/tb_report.sv tb/netlist/tb_mult18x18d.sv
MULT_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
              -O2 -CFLAGS -O1

$(MULT_BUILD)/tb_mult18x18d: $(MULT_MODEL) $(MULT_TB)
	@mkdir -p $(@D)/obj
	$(VERILATOR) $(MULT_FLAGS) --top-module tb_mult18x18d --Mdir $(@D)/obj -o ../tb_mult18x18d \
	  $(MULT_MODEL) $(MULT_TB) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

mult-test: $(MULT_BUILD)/tb_mult18x18d
	@$< +verilator+seed+1 > $(MULT_BUILD)/run.log 2>&1; status=$$?; \
	grep -v "^- " $(MULT_BUILD)/run.log; \
	grep -qE "^[0-9]+ passed, 0 failed$$" $(MULT_BUILD)/run.log && [ $$status -eq 0 ] || \
	  { echo "mult-test: failed"; exit 1; }

# Planted faults in copies of the model: each must fail the test
MULT_PLANTS := bsign asign width

# B taken as unsigned whatever SIGNEDB says
MULT_PLANT_bsign := s/assign b_extended = {SIGNEDB \& b\[17\], b};/assign b_extended = {1'b0, b};/
# A extended by the sign input of B
MULT_PLANT_asign := s/assign a_extended = {SIGNEDA \& a\[17\], a};/assign a_extended = {SIGNEDB \& a[17], a};/
# Top product bit lost
MULT_PLANT_width := s/= product\[35:0\];/= 36'(product[34:0]);/

$(MULT_BUILD)/plant-%/tb_mult18x18d: $(MULT_MODEL) $(MULT_TB) mk/netlist.mk
	@mkdir -p $(@D)/obj
	sed -e "$(MULT_PLANT_$*)" $(MULT_MODEL) > $(@D)/ecp5_mult18x18d.sv
	@if cmp -s $(MULT_MODEL) $(@D)/ecp5_mult18x18d.sv; then echo "mult-plant: $* did not apply"; exit 1; fi
	$(VERILATOR) $(MULT_FLAGS) --top-module tb_mult18x18d --Mdir $(@D)/obj -o ../tb_mult18x18d \
	  $(@D)/ecp5_mult18x18d.sv $(MULT_TB) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A clocked output stage, which the model must refuse
$(MULT_BUILD)/clocked/tb_mult18x18d: $(MULT_MODEL) $(MULT_TB)
	@mkdir -p $(@D)/obj
	$(VERILATOR) $(MULT_FLAGS) --top-module tb_mult18x18d -GOUTPUT_CLOCK='"CLK0"' \
	  --Mdir $(@D)/obj -o ../tb_mult18x18d $(MULT_MODEL) $(MULT_TB) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; exit 1; }

mult-plant: $(foreach plant,$(MULT_PLANTS),$(MULT_BUILD)/plant-$(plant)/tb_mult18x18d) \
            $(MULT_BUILD)/clocked/tb_mult18x18d $(MULT_BUILD)/tb_mult18x18d
	@passed=0; failed=0; \
	for plant in $(MULT_PLANTS); do \
	  log=$(MULT_BUILD)/plant-$$plant/run.log; \
	  if $(MULT_BUILD)/plant-$$plant/tb_mult18x18d +verilator+seed+1 > $$log 2>&1; then \
	    echo "mult-plant: $$plant passed, the test is blind"; failed=$$((failed + 1)); \
	  elif ! grep -q "FAIL: " $$log; then \
	    echo "mult-plant: $$plant stopped without a failing check"; failed=$$((failed + 1)); \
	  else \
	    echo "mult-plant: $$plant caught, $$(grep -c 'FAIL: ' $$log) failing checks, first: $$(grep -m1 'FAIL: ' $$log)"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	for refusal in clocked shift; do \
	  if [ $$refusal = clocked ]; then bench=$(MULT_BUILD)/clocked/tb_mult18x18d; args=""; \
	  else bench=$(MULT_BUILD)/tb_mult18x18d; args=+shift_input; fi; \
	  log=$(MULT_BUILD)/refuse-$$refusal.log; \
	  if $$bench $$args > $$log 2>&1 || ! grep -q "MULT18X18D .*modelled" $$log; then \
	    echo "mult-plant: the $$refusal setting was not refused"; failed=$$((failed + 1)); \
	  else \
	    echo "mult-plant: the $$refusal setting stops the run: $$(grep -m1 -o 'MULT18X18D .*modelled' $$log)"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
