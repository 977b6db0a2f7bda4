# Statistics lane: lint, unit testbenches, throughput and out-of-context timing

VERILATOR ?= verilator
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5

LANE_BUILD := $(BUILD)/lane
LANE_PKG   := rtl/common/lsws_pkg.sv
LANE_RTL   := rtl/lane/lane_macro.sv rtl/lane/recip_rom.sv rtl/lane/welford_unit.sv \
              rtl/lane/horizon_unit.sv rtl/lane/m2_float.sv rtl/lane/stats_lane.sv
LANE_ROM   := rtl/lane/recip_rom.hex

LANE_VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
                        --x-assign unique --x-initial unique -CFLAGS -O1

LANE_DEVICE := --85k --package CABGA554 --speed 7
LANE_FREQ   := 67

.PHONY: lane-all lane-lint lane-rom lane-test lane-test-macro lane-test-unit \
        lane-test-throughput lane-plant lane-ooc

lane-all: lane-lint lane-rom lane-test-macro lane-test-unit lane-plant lane-test-throughput

lane-lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL $(LANE_PKG) $(LANE_RTL) \
	  --top-module stats_lane
	@echo "lane-lint: clean"

# The ROM must match its generator
lane-rom:
	@mkdir -p $(LANE_BUILD)
	$(PYTHON) model/lsws_model/recip.py --rom $(LANE_BUILD)/recip_rom.hex
	cmp $(LANE_BUILD)/recip_rom.hex $(LANE_ROM)
	@echo "lane-rom: $(LANE_ROM) matches its generator"

lane-test: lane-rom lane-test-macro lane-test-unit lane-test-throughput

# Macro wrapper: colliding reads and writes with byte enables
$(LANE_BUILD)/macro/tb_lane_macro: rtl/lane/lane_macro.sv tb/lane/tb_lane_macro.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_lane_macro --Mdir $(@D)/obj -o ../$(@F) $^

lane-test-macro: $(LANE_BUILD)/macro/tb_lane_macro
	$<

# Lane against the reference model
$(LANE_BUILD)/tb/tb_stats_lane: $(LANE_PKG) $(LANE_RTL) tb/lane/tb_stats_lane.sv $(LANE_ROM)
	@mkdir -p $(@D)
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_stats_lane --Mdir $(@D)/obj \
	  -o ../$(@F) $(filter %.sv,$^)

$(LANE_BUILD)/cases/%_commands.txt: tb/lane/lane_cases.py tb/lane/lane_schedule.py
	$(PYTHON) tb/lane/lane_cases.py --out $(@D) --suite $* --events $(if $(filter unit,$*),1500,2000)

lane-test-unit: $(LANE_BUILD)/tb/tb_stats_lane $(LANE_BUILD)/cases/unit_commands.txt
	$< +commands=$(LANE_BUILD)/cases/unit_commands.txt +expected=$(LANE_BUILD)/cases/unit_expected.txt

lane-test-throughput: $(LANE_BUILD)/tb/tb_stats_lane $(LANE_BUILD)/cases/throughput_commands.txt
	$< +commands=$(LANE_BUILD)/cases/throughput_commands.txt \
	  +expected=$(LANE_BUILD)/cases/throughput_expected.txt

# Planted faults: each copy must fail its testbench. The last two break the
# second snapshot reads and must stop the snapshot testbench on the lane's
# own assertions.
LANE_PLANT      := $(LANE_BUILD)/plant
LANE_SNAP_CASES := $(BUILD)/snaptb/cases

lane-plant: $(LANE_BUILD)/cases/unit_commands.txt $(LANE_SNAP_CASES)/unit_commands.txt
	@mkdir -p $(LANE_PLANT)
	sed "s/always_ff @(negedge clk)/always_ff @(posedge clk)/" rtl/lane/lane_macro.sv > $(LANE_PLANT)/lane_macro.sv
	sed "s/? quotient3\[0\] :/? 1'b0 :/" rtl/lane/welford_unit.sv > $(LANE_PLANT)/welford_unit.sv
	sed "s/32'(free_in\[h\]) > 2 + 2 \* h/32'(free_in[h]) > 6 + 2 * h/" rtl/lane/stats_lane.sv \
	  > $(LANE_PLANT)/stats_lane.sv
	sed "s/assign window_reread = snapshot_slot \&\&/assign window_reread = 1'b0 \&\&/" \
	  rtl/lane/horizon_unit.sv > $(LANE_PLANT)/horizon_unit.sv
	sed "s/if (issue_valid\[12\]) record_busy\[issue_tag\[12\]\]/if (issue_valid[4]) record_busy[issue_tag[4]]/" \
	  rtl/lane/stats_lane.sv > $(LANE_PLANT)/stats_lane_done.sv
	@for unit in lane_macro welford_unit stats_lane horizon_unit stats_lane_done; do \
	  if cmp -s $(LANE_PLANT)/$$unit.sv rtl/lane/$${unit%_done}.sv; then \
	    echo "lane-plant: the fault in $$unit was not planted"; exit 1; fi; \
	done
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_lane_macro --Mdir $(LANE_PLANT)/obj_macro \
	  -o ../tb_macro $(LANE_PLANT)/lane_macro.sv tb/lane/tb_lane_macro.sv > /dev/null
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_stats_lane --Mdir $(LANE_PLANT)/obj_welford \
	  -o ../tb_welford $(LANE_PKG) $(filter-out rtl/lane/welford_unit.sv,$(LANE_RTL)) \
	  $(LANE_PLANT)/welford_unit.sv tb/lane/tb_stats_lane.sv > /dev/null
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_stats_lane --Mdir $(LANE_PLANT)/obj_lane \
	  -o ../tb_lane $(LANE_PKG) $(filter-out rtl/lane/stats_lane.sv,$(LANE_RTL)) \
	  $(LANE_PLANT)/stats_lane.sv tb/lane/tb_stats_lane.sv > /dev/null
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_lane_snapshot -GLOCAL_W=3 \
	  --Mdir $(LANE_PLANT)/obj_reread -o ../tb_reread $(LANE_PKG) \
	  $(filter-out rtl/lane/horizon_unit.sv,$(LANE_RTL)) $(LANE_PLANT)/horizon_unit.sv \
	  tb/lane/tb_lane_snapshot.sv > /dev/null
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_lane_snapshot -GLOCAL_W=3 \
	  --Mdir $(LANE_PLANT)/obj_done -o ../tb_done $(LANE_PKG) \
	  $(filter-out rtl/lane/stats_lane.sv,$(LANE_RTL)) $(LANE_PLANT)/stats_lane_done.sv \
	  tb/lane/tb_lane_snapshot.sv > /dev/null
	@caught=0; \
	for plant in macro welford lane; do \
	  if $(LANE_PLANT)/tb_$$plant +commands=$(LANE_BUILD)/cases/unit_commands.txt \
	       +expected=$(LANE_BUILD)/cases/unit_expected.txt > $(LANE_PLANT)/$$plant.log 2>&1; then \
	    echo "lane-plant: $$plant fault not caught"; \
	  else \
	    echo "lane-plant: $$plant fault caught: $$(grep -m1 -E 'FAIL|failed' $(LANE_PLANT)/$$plant.log)"; \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	for plant in reread:"written again before its second read" done:"done before horizon"; do \
	  name=$${plant%%:*}; message=$${plant#*:}; \
	  $(LANE_PLANT)/tb_$$name +commands=$(LANE_SNAP_CASES)/unit_commands.txt \
	    +expected=$(LANE_SNAP_CASES)/unit_expected.txt +suite=unit +seed=1 \
	    > $(LANE_PLANT)/$$name.log 2>&1; \
	  if grep -q "Assertion failed.*$$message" $(LANE_PLANT)/$$name.log; then \
	    echo "lane-plant: $$name fault caught: $$(grep -m1 'Assertion failed' $(LANE_PLANT)/$$name.log)"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "lane-plant: $$name fault not caught by its assertion"; \
	  fi; \
	done; \
	echo "$$caught passed, $$((5 - caught)) failed"; test $$caught -eq 5

# Out-of-context place and route of one lane, full size
$(LANE_BUILD)/ooc/stats_lane.json: $(LANE_PKG) $(LANE_RTL) $(LANE_ROM)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(LANE_BUILD)/ooc/stats_lane.yosys.log \
	  -p "read_slang $(LANE_PKG) $(LANE_RTL) --top stats_lane; synth_ecp5 -nowidelut -top stats_lane -json $@"

# make lane-ooc LANE_SEED=2 routes the same netlist with another seed
LANE_SEED ?= 1

$(LANE_BUILD)/ooc/stats_lane_seed%.log: $(LANE_BUILD)/ooc/stats_lane.json
	$(NEXTPNR) $(LANE_DEVICE) --out-of-context --json $< --freq $(LANE_FREQ) --seed $* \
	  --report $(LANE_BUILD)/ooc/stats_lane_seed$*.report.json > $@.tmp 2>&1 || \
	  { grep -E "Max frequency|ERROR" $@.tmp; mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@

lane-ooc: $(LANE_BUILD)/ooc/stats_lane_seed$(LANE_SEED).log
	@grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" $< \
	  | sed 's/^Info: */  /' | sort -u
