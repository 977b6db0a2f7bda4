# Lane snapshot port: testbench against the reference model, planted faults

VERILATOR ?= verilator

SNAPTB_BUILD := $(BUILD)/snaptb
SNAPTB_PKG   := rtl/common/lsws_pkg.sv
SNAPTB_RTL   := rtl/lane/lane_macro.sv rtl/lane/recip_rom.sv rtl/lane/welford_unit.sv \
                rtl/lane/horizon_unit.sv rtl/lane/m2_float.sv rtl/lane/stats_lane.sv
SNAPTB_TB    := tb/lane/tb_lane_snapshot.sv
SNAPTB_CASES := $(SNAPTB_BUILD)/cases

SNAPTB_VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
                          --x-assign unique --x-initial unique -CFLAGS -O1

# make snap-test SNAPTB_SEED=5 runs another draw of requests and gaps
SNAPTB_SEED ?= 1
SNAPTB_ARGS  = +verilator+seed+$(SNAPTB_SEED) +seed=$(SNAPTB_SEED)

.PHONY: snap-test snap-plant

# Testbench at a small local width and at full width
$(SNAPTB_BUILD)/w3/tb_lane_snapshot: $(SNAPTB_PKG) $(SNAPTB_RTL) $(SNAPTB_TB) rtl/lane/recip_rom.hex
	@mkdir -p $(@D)
	$(VERILATOR) $(SNAPTB_VERILATOR_FLAGS) --top-module tb_lane_snapshot -GLOCAL_W=3 \
	  --Mdir $(@D)/obj -o ../$(@F) $(filter %.sv,$^) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; exit 1; }

$(SNAPTB_BUILD)/w9/tb_lane_snapshot: $(SNAPTB_PKG) $(SNAPTB_RTL) $(SNAPTB_TB) rtl/lane/recip_rom.hex
	@mkdir -p $(@D)
	$(VERILATOR) $(SNAPTB_VERILATOR_FLAGS) --top-module tb_lane_snapshot -GLOCAL_W=9 \
	  --Mdir $(@D)/obj -o ../$(@F) $(filter %.sv,$^) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; exit 1; }

$(SNAPTB_CASES)/unit_commands.txt: tb/lane/snapshot_cases.py tb/lane/lane_cases.py \
                                   tb/lane/lane_schedule.py
	$(PYTHON) tb/lane/snapshot_cases.py --out $(@D) --suite unit --local-w 3 --events 4000

$(SNAPTB_CASES)/full_commands.txt: tb/lane/snapshot_cases.py tb/lane/lane_cases.py \
                                   tb/lane/lane_schedule.py
	$(PYTHON) tb/lane/snapshot_cases.py --out $(@D) --suite full --local-w 9 --events 1500

# Run both suites, then add up their summary lines. A run without one
# crashed and counts as failed.
snap-test: $(SNAPTB_BUILD)/w3/tb_lane_snapshot $(SNAPTB_BUILD)/w9/tb_lane_snapshot \
           $(SNAPTB_CASES)/unit_commands.txt $(SNAPTB_CASES)/full_commands.txt
	@passed=0; failed=0; \
	for run in unit:w3 full:w9; do \
	  suite=$${run%%:*}; width=$${run##*:}; \
	  echo "snap-test: suite $$suite, $$width, seed $(SNAPTB_SEED)"; \
	  $(SNAPTB_BUILD)/$$width/tb_lane_snapshot +commands=$(SNAPTB_CASES)/$${suite}_commands.txt \
	    +expected=$(SNAPTB_CASES)/$${suite}_expected.txt +suite=$$suite $(SNAPTB_ARGS) \
	    > $(SNAPTB_BUILD)/$$suite.log 2>&1; \
	  grep -v "^tb_lane_snapshot: coverage" $(SNAPTB_BUILD)/$$suite.log | grep -v "^- " | head -200; \
	  summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(SNAPTB_BUILD)/$$suite.log | tail -1); \
	  if [ -z "$$summary" ]; then \
	    echo "snap-test: suite $$suite ended without a summary"; failed=$$((failed + 1)); \
	  else \
	    passed=$$((passed + $${summary%% passed*})); \
	    rest=$${summary#*passed, }; failed=$$((failed + $${rest%% failed*})); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Planted faults: each copy must fail its named check, which the unmodified
# lane passes. Each row gives the fault, the unit it is planted in and the
# check that must catch it.
SNAPTB_PLANT  := $(SNAPTB_BUILD)/plant
SNAPTB_PLANTS := capture:horizon_unit:snapshot-words oldest:stats_lane:snapshot-words \
                 early:stats_lane:done-timing stall:stats_lane:event-unchanged \
                 abandon:stats_lane:abandon-clears-done reset:stats_lane:reset-clears-done

snap-plant: $(SNAPTB_BUILD)/w3/tb_lane_snapshot $(SNAPTB_CASES)/unit_commands.txt
	@for plant in $(SNAPTB_PLANTS); do mkdir -p $(SNAPTB_PLANT)/$${plant%%:*}; done
# Capture misses the mean writes of the tracked event
	sed "s/assign take_mean   = snapshot_capture \&\&/assign take_mean   = 1'b0 \&\&/" \
	  rtl/lane/horizon_unit.sv > $(SNAPTB_PLANT)/capture/horizon_unit.sv
# Record match keeps the oldest busy record
	sed "s/for (int k = RECORDS; k >= 1; k--)/for (int k = 1; k <= RECORDS; k++)/" \
	  rtl/lane/stats_lane.sv > $(SNAPTB_PLANT)/oldest/stats_lane.sv
# Record freed one cycle early, so done comes one cycle early
	sed "s/if (issue_valid\[12\]) record_busy\[issue_tag\[12\]\]/if (issue_valid[11]) record_busy[issue_tag[11]]/" \
	  rtl/lane/stats_lane.sv > $(SNAPTB_PLANT)/early/stats_lane.sv
# Acceptance waits out a request cycle
	sed "s/assign accept   = wheel_slot \&\& queue_count/assign accept   = wheel_slot \&\& !snap_valid \&\& queue_count/" \
	  rtl/lane/stats_lane.sv > $(SNAPTB_PLANT)/stall/stats_lane.sv
# A new request leaves snap_done set
	perl -0pe "s/(snap_pending <= 1'b1;\n\s+snap_active  <= 1'b0;\n\s+)snap_done    <= 1'b0;/\$${1}snap_done    <= snap_done;/" \
	  rtl/lane/stats_lane.sv > $(SNAPTB_PLANT)/abandon/stats_lane.sv
# Reset leaves snap_done set
	perl -0pe "s/(if \(rst\) begin\n\s+snap_pending <= 1'b0;\n\s+snap_active  <= 1'b0;\n\s+)snap_done    <= 1'b0;/\$${1}snap_done    <= snap_done;/" \
	  rtl/lane/stats_lane.sv > $(SNAPTB_PLANT)/reset/stats_lane.sv
	@for plant in $(SNAPTB_PLANTS); do \
	  name=$${plant%%:*}; rest=$${plant#*:}; unit=$${rest%%:*}; \
	  if cmp -s $(SNAPTB_PLANT)/$$name/$$unit.sv rtl/lane/$$unit.sv; then \
	    echo "snap-plant: the fault $$name was not planted"; exit 1; fi; \
	done
	@for plant in $(SNAPTB_PLANTS); do \
	  name=$${plant%%:*}; rest=$${plant#*:}; unit=$${rest%%:*}; \
	  echo "snap-plant: building $$name"; \
	  $(VERILATOR) $(SNAPTB_VERILATOR_FLAGS) --top-module tb_lane_snapshot -GLOCAL_W=3 \
	    --Mdir $(SNAPTB_PLANT)/$$name/obj -o ../tb_lane_snapshot $(SNAPTB_PKG) \
	    $$(for f in $(SNAPTB_RTL); do \
	      if [ $$f = rtl/lane/$$unit.sv ]; then echo $(SNAPTB_PLANT)/$$name/$$unit.sv; else echo $$f; fi; done) \
	    $(SNAPTB_TB) > $(SNAPTB_PLANT)/$$name/build.log 2>&1 || \
	    { tail -20 $(SNAPTB_PLANT)/$$name/build.log; exit 1; }; \
	done
	@args="+commands=$(SNAPTB_CASES)/unit_commands.txt +expected=$(SNAPTB_CASES)/unit_expected.txt \
	  +suite=unit $(SNAPTB_ARGS)"; \
	echo "snap-plant: running the unmodified lane"; \
	$(SNAPTB_BUILD)/w3/tb_lane_snapshot $$args > $(SNAPTB_PLANT)/baseline.log 2>&1; \
	caught=0; missed=0; \
	for plant in $(SNAPTB_PLANTS); do \
	  name=$${plant%%:*}; target=$${plant##*:}; \
	  $(SNAPTB_PLANT)/$$name/tb_lane_snapshot $$args > $(SNAPTB_PLANT)/$$name.log 2>&1; \
	  base=$$(grep -E "^tb_lane_snapshot: check $$target +[0-9]+ +passed, 0 failed" $(SNAPTB_PLANT)/baseline.log); \
	  hit=$$(grep -E "^tb_lane_snapshot: check $$target +[0-9]+ +passed, [1-9][0-9]* failed" $(SNAPTB_PLANT)/$$name.log); \
	  if [ -z "$$base" ]; then \
	    echo "snap-plant: $$name not shown, the unmodified lane does not pass $$target"; \
	    missed=$$((missed + 1)); \
	  elif [ -z "$$hit" ]; then \
	    echo "snap-plant: $$name fault not caught by $$target"; missed=$$((missed + 1)); \
	  else \
	    echo "snap-plant: $$name fault caught by $$target: $$(grep -m1 "^FAIL $$target" $(SNAPTB_PLANT)/$$name.log | sed 's/ *$$//')"; \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0
