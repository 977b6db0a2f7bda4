# Update divider: bit-exact test against the model, planted faults, out-of-context timing

DIVIDER_BUILD := $(BUILD)/divider
DIVIDER_RTL   := rtl/lane/update_divider.sv
DIVIDER_TB    := tb/lane/tb_update_divider.sv
DIVIDER_CASES := $(DIVIDER_BUILD)/cases.txt

DIVIDER_VERILATOR_FLAGS := --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -O2 \
                           --x-assign unique --x-initial unique -CFLAGS -O1

.PHONY: lane-divider-test lane-divider-lint lane-divider-plant lane-divider-ooc lane-divider-netlist

lane-divider-lint:
	$(VERILATOR) --lint-only -Wall tb/top/lint.vlt $(DIVIDER_RTL) --top-module update_divider
	@echo "lane-divider-lint: clean"

$(DIVIDER_CASES): tb/lane/divider_cases.py model/lsws_model/stats.py model/lsws_model/update.py
	$(PYTHON) tb/lane/divider_cases.py --out $@

$(DIVIDER_BUILD)/tb_update_divider: $(DIVIDER_RTL) $(DIVIDER_TB)
	@mkdir -p $(@D)
	$(VERILATOR) $(DIVIDER_VERILATOR_FLAGS) --top-module tb_update_divider --Mdir $(@D)/obj \
	  -o ../$(@F) $^ > $(@D)/verilator.log

lane-divider-test: lane-divider-lint $(DIVIDER_BUILD)/tb_update_divider $(DIVIDER_CASES)
	$(DIVIDER_BUILD)/tb_update_divider +cases=$(DIVIDER_CASES)

# Planted faults: rounding half down, the sticky bit of the bits below the
# divided field dropped, and a pipeline that holds through a reset. Each copy
# must fail the testbench.
DIVIDER_PLANT := $(DIVIDER_BUILD)/plant

lane-divider-plant: $(DIVIDER_CASES)
	@mkdir -p $(DIVIDER_PLANT)
	sed -e 's/(digit\[0\] || sticky || work\[0\])/(digit[0] || sticky)/' \
	    -e 's/digit\[0\] && (sticky || digit\[1\])/digit[0] \&\& sticky/' \
	    $(DIVIDER_RTL) > $(DIVIDER_PLANT)/half_down.sv
	sed 's/sticky = !exact || sticky_at\[last\];/sticky = !exact;/' $(DIVIDER_RTL) \
	  > $(DIVIDER_PLANT)/sticky.sv
	sed "/^      live <= '0;/d" $(DIVIDER_RTL) > $(DIVIDER_PLANT)/reset.sv
	@caught=0; \
	for plant in half_down sticky reset; do \
	  if cmp -s $(DIVIDER_PLANT)/$$plant.sv $(DIVIDER_RTL); then \
	    echo "lane-divider-plant: $$plant fault was not planted"; continue; fi; \
	  $(VERILATOR) $(DIVIDER_VERILATOR_FLAGS) --top-module tb_update_divider \
	    --Mdir $(DIVIDER_PLANT)/obj_$$plant -o ../tb_$$plant $(DIVIDER_PLANT)/$$plant.sv \
	    $(DIVIDER_TB) > $(DIVIDER_PLANT)/$$plant.build.log 2>&1 || \
	    { echo "lane-divider-plant: $$plant copy does not build"; continue; }; \
	  if $(DIVIDER_PLANT)/tb_$$plant +cases=$(DIVIDER_CASES) > $(DIVIDER_PLANT)/$$plant.log 2>&1; then \
	    echo "lane-divider-plant: $$plant fault not caught"; \
	  else \
	    echo "lane-divider-plant: $$plant fault caught: $$(grep -m1 -E '^[0-9]+ passed, [0-9]+ failed' $(DIVIDER_PLANT)/$$plant.log)"; \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$$caught passed, $$((3 - caught)) failed"; test $$caught -eq 3

# Out-of-context place and route of the divider alone
DIVIDER_DEVICE := --85k --package CABGA554 --speed 7
DIVIDER_FREQ   ?= 67
DIVIDER_SEED   ?= 1

$(DIVIDER_BUILD)/ooc/update_divider.json: $(DIVIDER_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/update_divider.yosys.log \
	  -p "read_slang $< --top update_divider; synth_ecp5 -nowidelut -top update_divider -json $@"

lane-divider-ooc: $(DIVIDER_BUILD)/ooc/update_divider.json
	$(NEXTPNR) $(DIVIDER_DEVICE) --out-of-context --threads 1 --json $< --freq $(DIVIDER_FREQ) \
	  --seed $(DIVIDER_SEED) --report $(DIVIDER_BUILD)/ooc/report_seed$(DIVIDER_SEED).json \
	  > $(DIVIDER_BUILD)/ooc/seed$(DIVIDER_SEED).log 2>&1 || \
	  { grep -E "ERROR|Max frequency" $(DIVIDER_BUILD)/ooc/seed$(DIVIDER_SEED).log; exit 1; }
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|MULT18X18D:" $(DIVIDER_BUILD)/ooc/seed$(DIVIDER_SEED).log \
	  | sed 's/^Info: */  /' | sort -u
	@grep "Max frequency for clock" $(DIVIDER_BUILD)/ooc/seed$(DIVIDER_SEED).log | tail -1 \
	  | sed 's/^Info: */  routed: /'

# The same testbench on the synthesized netlist, with the project's cell models
DIVIDER_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

$(DIVIDER_BUILD)/netlist/update_divider.v: $(DIVIDER_BUILD)/ooc/update_divider.json
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_json $<; write_verilog -noattr $@"

$(DIVIDER_BUILD)/netlist/tb_update_divider: $(DIVIDER_BUILD)/netlist/update_divider.v $(DIVIDER_TB) \
    tb/netlist/netlist.vlt tb/netlist/ecp5_cells.sv tb/models/ecp5_mult18x18d.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-SPECIFYIGN --flatten -O2 -CFLAGS -O1 --top-module tb_update_divider \
	  -I$(DIVIDER_DATDIR)/ecp5 --Mdir $(@D)/obj -o ../$(@F) tb/netlist/netlist.vlt \
	  tb/netlist/ecp5_cells.sv -v $(DIVIDER_DATDIR)/simcells.v tb/models/ecp5_mult18x18d.sv \
	  $< $(DIVIDER_TB) > $(@D)/build.log 2>&1 || { grep -m10 "%Error" $(@D)/build.log; exit 1; }

lane-divider-netlist: $(DIVIDER_BUILD)/netlist/tb_update_divider $(DIVIDER_CASES)
	$< +cases=$(DIVIDER_CASES)
