# Statistics lane: lint, testbench against the reference model, planted faults, out-of-context timing

VERILATOR ?= verilator
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5

LANE_BUILD := $(BUILD)/lane
LANE_PKG   := rtl/common/lsws_pkg.sv
LANE_RTL   := rtl/lane/lane_macro.sv rtl/lane/lane_bank.sv rtl/lane/horizon_unit.sv \
              rtl/lane/update_divider.sv rtl/lane/stats_lane.sv
LANE_TB    := tb/lane/tb_stats_lane.sv
LANE_CASES := $(LANE_BUILD)/cases

LANE_JOBS ?= 3
LANE_VERILATOR_FLAGS := --binary --timing -j $(LANE_JOBS) -Wno-fatal -Wno-lint -Wno-style -O2 \
                        --x-assign unique --x-initial unique -CFLAGS -O1

LANE_DEVICE := --85k --package CABGA554 --speed 7
LANE_FREQ   := 67

# make lane-test-random LANE_RANDOM_SEED=5 draws another random suite
LANE_RANDOM_SEED ?= 1

.PHONY: lane-all lane-lint lane-test lane-test-macro lane-test-unit lane-test-random \
        lane-test-throughput lane-hazards lane-plant lane-ooc snap-test

lane-all: lane-lint lane-test lane-hazards lane-plant

lane-lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL $(LANE_PKG) $(LANE_RTL) \
	  --top-module stats_lane
	@echo "lane-lint: clean"

lane-test: lane-test-macro lane-test-unit lane-test-random lane-test-throughput

# Macro wrapper: colliding reads and writes with byte enables
$(LANE_BUILD)/macro/tb_lane_macro: rtl/lane/lane_macro.sv tb/lane/tb_lane_macro.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_lane_macro --Mdir $(@D)/obj -o ../$(@F) $^

lane-test-macro: $(LANE_BUILD)/macro/tb_lane_macro
	$<

# Lane against the reference model
$(LANE_BUILD)/tb/tb_stats_lane: $(LANE_PKG) $(LANE_RTL) $(LANE_TB)
	@mkdir -p $(@D)
	$(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_stats_lane --Mdir $(@D)/obj \
	  -o ../$(@F) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LANE_CASES)/unit_commands.txt: tb/lane/lane_cases.py
	$(PYTHON) $< --out $(@D) --suite unit --events 1500

$(LANE_CASES)/throughput_commands.txt: tb/lane/lane_cases.py
	$(PYTHON) $< --out $(@D) --suite throughput --events 2000

$(LANE_CASES)/random$(LANE_RANDOM_SEED)/random_commands.txt: tb/lane/lane_cases.py
	$(PYTHON) $< --out $(@D) --suite random --events 4000 --seed $(LANE_RANDOM_SEED)

# Run one suite; a run that ends without its summary line has crashed and fails
define lane_run
	@echo "lane: suite $(1)"
	@$(LANE_BUILD)/tb/tb_stats_lane +commands=$(2)_commands.txt +expected=$(2)_expected.txt \
	  > $(LANE_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E "^(FAIL|ERROR|tb_stats_lane: run|tb_stats_lane: [0-9]+ updates)|Assertion" $(LANE_BUILD)/$(1).log | head -40; \
	summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(LANE_BUILD)/$(1).log | tail -1); \
	if [ -z "$$summary" ]; then echo "lane: suite $(1) ended without a summary"; exit 1; fi; \
	echo "$$summary"; test $$status -eq 0
endef

lane-test-unit: $(LANE_BUILD)/tb/tb_stats_lane $(LANE_CASES)/unit_commands.txt
	$(call lane_run,unit,$(LANE_CASES)/unit)

lane-test-random: $(LANE_BUILD)/tb/tb_stats_lane \
                  $(LANE_CASES)/random$(LANE_RANDOM_SEED)/random_commands.txt
	$(call lane_run,random$(LANE_RANDOM_SEED),$(LANE_CASES)/random$(LANE_RANDOM_SEED)/random)

lane-test-throughput: $(LANE_BUILD)/tb/tb_stats_lane $(LANE_CASES)/throughput_commands.txt
	$(call lane_run,throughput,$(LANE_CASES)/throughput)

# Snapshots during traffic: the random suite, which asks for one after about
# every 25th event, must check some and fail none
snap-test: lane-test-random
	@count=$$(grep -oE "[0-9]+ snapshots" $(LANE_BUILD)/random$(LANE_RANDOM_SEED).log | head -1); \
	echo "snap-test: $$count checked"; test -n "$$count" && test "$${count%% *}" -gt 0

# Timing of forwarding, macro words and dividers over every suite (the
# model's lane_hazards), and a planted rule that it must reject
lane-hazards:
	$(PYTHON) tb/lane/lane_cases.py --out $(LANE_BUILD)/hazards --suite unit --events 1500
	$(PYTHON) tb/lane/lane_cases.py --out $(LANE_BUILD)/hazards --suite throughput --events 2000
	$(PYTHON) tb/lane/lane_cases.py --out $(LANE_BUILD)/hazards --suite random --events 4000
	@if $(PYTHON) tb/lane/lane_cases.py --out $(LANE_BUILD)/hazards --suite unit --events 200 \
	     --plant-hazard > $(LANE_BUILD)/hazards/plant.log 2>&1; then \
	  echo "lane-hazards: the planted rule was not rejected"; exit 1; \
	else \
	  echo "lane-hazards: planted rule rejected: $$(grep -m1 hazard: $(LANE_BUILD)/hazards/plant.log)"; \
	fi

# Planted faults, one row each in tb/lane/lane_plants.txt: each copy of the
# lane must fail the unit suite
LANE_PLANT := $(LANE_BUILD)/plant

lane-plant: $(LANE_CASES)/unit_commands.txt tb/lane/lane_plants.txt
	@mkdir -p $(LANE_PLANT)
	@caught=0; total=0; \
	while IFS='|' read -r name unit expression; do \
	  case "$$name" in ''|\#*) continue;; esac; \
	  total=$$((total + 1)); mkdir -p $(LANE_PLANT)/$$name; \
	  sed "$$expression" rtl/lane/$$unit > $(LANE_PLANT)/$$name/$$unit; \
	  if cmp -s $(LANE_PLANT)/$$name/$$unit rtl/lane/$$unit; then \
	    echo "lane-plant: $$name: the fault was not planted"; continue; fi; \
	  sources="$(LANE_PKG) $$(for f in $(LANE_RTL); do [ $$f = rtl/lane/$$unit ] || printf '%s ' $$f; done)"; \
	  if ! $(VERILATOR) $(LANE_VERILATOR_FLAGS) --top-module tb_stats_lane --Mdir $(LANE_PLANT)/$$name/obj \
	       -o ../tb_stats_lane $$sources $(LANE_PLANT)/$$name/$$unit $(LANE_TB) \
	       > $(LANE_PLANT)/$$name/build.log 2>&1 < /dev/null; then \
	    echo "lane-plant: $$name: the copy does not build"; continue; fi; \
	  if $(LANE_PLANT)/$$name/tb_stats_lane +commands=$(LANE_CASES)/unit_commands.txt \
	       +expected=$(LANE_CASES)/unit_expected.txt > $(LANE_PLANT)/$$name/run.log 2>&1 < /dev/null; then \
	    echo "lane-plant: $$name: not caught"; \
	  else \
	    echo "lane-plant: $$name: caught, $$(grep -m1 -E 'FAIL|Assertion' $(LANE_PLANT)/$$name/run.log)"; \
	    caught=$$((caught + 1)); \
	  fi; \
	done < tb/lane/lane_plants.txt; \
	echo "$$caught passed, $$((total - caught)) failed"; test $$total -gt 0 && test $$caught -eq $$total

# Out-of-context place and route of the lane, full size
$(LANE_BUILD)/ooc/stats_lane.json: $(LANE_PKG) $(LANE_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(LANE_BUILD)/ooc/stats_lane.yosys.log \
	  -p "read_slang $(LANE_PKG) $(LANE_RTL) --top stats_lane; synth_ecp5 -nowidelut -top stats_lane -json $@"

# make lane-ooc LANE_SEED=2 routes the same netlist with another seed
LANE_SEED ?= 1

$(LANE_BUILD)/ooc/stats_lane_seed%.log: $(LANE_BUILD)/ooc/stats_lane.json
	$(NEXTPNR) $(LANE_DEVICE) --out-of-context --json $< --freq $(LANE_FREQ) --seed $* --threads 1 \
	  --report $(LANE_BUILD)/ooc/stats_lane_seed$*.report.json > $@.tmp 2>&1 || \
	  { grep -E "Max frequency|ERROR" $@.tmp; mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@

lane-ooc: $(LANE_BUILD)/ooc/stats_lane_seed$(LANE_SEED).log
	@grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" $< \
	  | sed 's/^Info: */  /' | sort -u
