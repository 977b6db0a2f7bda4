# Ethernet paths: unit testbenches and out-of-context timing

MAC_BUILD := $(BUILD)/mac
MAC_RTL   := rtl/common/lsws_pkg.sv $(sort $(wildcard rtl/mac/*.sv))
FMT_RTL   := $(sort $(wildcard rtl/fmt/*.sv))
MAC_TB_MODELS := tb/models/tb_report.sv tb/models/rgmii_source.sv tb/models/rgmii_sink.sv \
                 tb/models/ecp5_iddrx1f.sv tb/models/ecp5_oddrx1f.sv \
                 tb/models/ecp5_pdpw16kd.sv tb/models/ecp5_delayg.sv

MAC_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 \
                       -Wno-fatal -Wno-lint -Wno-style -O2 \
                       --x-assign unique --x-initial unique -CFLAGS -O1

.PHONY: mac-test mac-test-rx mac-test-tx mac-plant mac-timing

mac-test: mac-test-rx mac-test-tx

$(MAC_BUILD)/rx/tb_rgmii_rx: $(MAC_RTL) $(MAC_TB_MODELS) tb/mac/tb_rgmii_rx.sv
	@mkdir -p $(MAC_BUILD)/rx
	$(VERILATOR) $(MAC_VERILATOR_FLAGS) --top-module tb_rgmii_rx \
	  --Mdir $(MAC_BUILD)/rx/obj -o ../tb_rgmii_rx \
	  $(MAC_TB_MODELS) $(MAC_RTL) tb/mac/tb_rgmii_rx.sv

MAC_TEST_SEED ?= 1

mac-test-rx: $(MAC_BUILD)/rx/tb_rgmii_rx
	$(MAC_BUILD)/rx/tb_rgmii_rx +verilator+seed+$(MAC_TEST_SEED)

# Planted faults: each testbench must fail on its copy of the design

# A published Gray pointer that jumps to the committed count
$(MAC_BUILD)/plant/rx/record_buffer.sv: rtl/mac/record_buffer.sv
	@mkdir -p $(@D)
	sed 's/publish_ptr <= publish_ptr + 1.b1;/publish_ptr <= commit_ptr;/' $< > $@
	@if cmp -s $< $@; then echo "mac-plant: the receive fault did not apply"; exit 1; fi

$(MAC_BUILD)/plant/rx/tb_rgmii_rx: $(MAC_BUILD)/plant/rx/record_buffer.sv $(MAC_RTL) $(MAC_TB_MODELS) tb/mac/tb_rgmii_rx.sv
	$(VERILATOR) $(MAC_VERILATOR_FLAGS) --top-module tb_rgmii_rx \
	  --Mdir $(MAC_BUILD)/plant/rx/obj -o ../tb_rgmii_rx \
	  $(MAC_TB_MODELS) $(filter-out rtl/mac/record_buffer.sv,$(MAC_RTL)) \
	  $(MAC_BUILD)/plant/rx/record_buffer.sv tb/mac/tb_rgmii_rx.sv

# An IPv4 header checksum that leaves out the protocol byte
$(MAC_BUILD)/plant/tx/rgmii_tx.sv: rtl/fmt/rgmii_tx.sv
	@mkdir -p $(@D)
	sed "s/18'h4000 + 18'h4011/18'h4000 + 18'h4000/" $< > $@
	@if cmp -s $< $@; then echo "mac-plant: the transmit fault did not apply"; exit 1; fi

$(MAC_BUILD)/plant/tx/tb_update_tx: $(MAC_BUILD)/plant/tx/rgmii_tx.sv $(MAC_RTL) $(FMT_RTL) $(MAC_TB_MODELS) tb/fmt/tb_update_tx.sv
	$(VERILATOR) $(MAC_VERILATOR_FLAGS) --top-module tb_update_tx \
	  --Mdir $(MAC_BUILD)/plant/tx/obj -o ../tb_update_tx \
	  $(MAC_TB_MODELS) $(MAC_RTL) $(filter-out rtl/fmt/rgmii_tx.sv,$(FMT_RTL)) \
	  $(MAC_BUILD)/plant/tx/rgmii_tx.sv tb/fmt/tb_update_tx.sv

# Updates stored by their 8-bit slot, the lap taken from the release pointer
# as before the lap bit. The late update of the dropped frame is then stored
# on the next lap of its slot, and the real update of that lap is lost.
$(MAC_BUILD)/plant/lap/update_formatter.sv: rtl/fmt/update_formatter.sv
	@mkdir -p $(@D)
	sed "s/<= {upd_slot, upd_data};/<= {release_ptr + 9'(8'(upd_slot[7:0] - release_ptr[7:0])), upd_data};/" $< > $@
	@if cmp -s $< $@; then echo "mac-plant: the lap fault did not apply"; exit 1; fi

# A frame handed over although the descriptor FIFO is full
$(MAC_BUILD)/plant/descfull/update_formatter.sv: rtl/fmt/update_formatter.sv
	@mkdir -p $(@D)
	sed 's/covered(head_first_lap, drop_valid, drop_until) || desc_full;/covered(head_first_lap, drop_valid, drop_until);/' $< > $@
	@if cmp -s $< $@; then echo "mac-plant: the descriptor fault did not apply"; exit 1; fi

$(MAC_BUILD)/plant/%/tb_update_tx: $(MAC_BUILD)/plant/%/update_formatter.sv $(MAC_RTL) $(FMT_RTL) \
                                   $(MAC_TB_MODELS) tb/fmt/tb_update_tx.sv
	$(VERILATOR) $(MAC_VERILATOR_FLAGS) --top-module tb_update_tx \
	  --Mdir $(MAC_BUILD)/plant/$*/obj -o ../tb_update_tx \
	  $(MAC_TB_MODELS) $(MAC_RTL) $(filter-out rtl/fmt/update_formatter.sv,$(FMT_RTL)) \
	  $< tb/fmt/tb_update_tx.sv

# Addresses that stay in force while the loader rewrites them
$(MAC_BUILD)/plant/config/rgmii_tx.sv: rtl/fmt/rgmii_tx.sv
	@mkdir -p $(@D)
	perl -0pe 's/(if \(load_write && load_differs\) begin\n)\s*config_ready <= 1.b0;\n/$$1/' $< > $@
	@if cmp -s $< $@; then echo "mac-plant: the address fault did not apply"; exit 1; fi

$(MAC_BUILD)/plant/config/tb_update_tx: $(MAC_BUILD)/plant/config/rgmii_tx.sv $(MAC_RTL) $(FMT_RTL) \
                                        $(MAC_TB_MODELS) tb/fmt/tb_update_tx.sv
	$(VERILATOR) $(MAC_VERILATOR_FLAGS) --top-module tb_update_tx \
	  --Mdir $(MAC_BUILD)/plant/config/obj -o ../tb_update_tx \
	  $(MAC_TB_MODELS) $(MAC_RTL) $(filter-out rtl/fmt/rgmii_tx.sv,$(FMT_RTL)) \
	  $< tb/fmt/tb_update_tx.sv

# Receive data delay cells left at zero taps while the clock tree delays RXC
$(MAC_BUILD)/plant/delay/tb_rgmii_rx: $(MAC_RTL) $(MAC_TB_MODELS) tb/mac/tb_rgmii_rx.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(MAC_VERILATOR_FLAGS) --top-module tb_rgmii_rx -GINPUT_DELAY=0 \
	  --Mdir $(MAC_BUILD)/plant/delay/obj -o ../tb_rgmii_rx \
	  $(MAC_TB_MODELS) $(MAC_RTL) tb/mac/tb_rgmii_rx.sv

mac-plant: $(MAC_BUILD)/plant/rx/tb_rgmii_rx $(MAC_BUILD)/plant/tx/tb_update_tx \
           $(MAC_BUILD)/plant/delay/tb_rgmii_rx $(MAC_BUILD)/plant/lap/tb_update_tx \
           $(MAC_BUILD)/plant/descfull/tb_update_tx $(MAC_BUILD)/plant/config/tb_update_tx
	@if $(MAC_BUILD)/plant/rx/tb_rgmii_rx +verilator+seed+1 > $(MAC_BUILD)/plant/rx/run.log 2>&1; then \
	  echo "mac-plant: a jumping Gray pointer was not caught"; exit 1; fi
	@grep -m1 "Gray pointer moved" $(MAC_BUILD)/plant/rx/run.log || \
	  { echo "mac-plant: the receive run failed for another reason"; exit 1; }
	@echo "mac-plant: jumping Gray pointer caught"
	$(PYTHON) tb/fmt/update_cases.py $(MAC_BUILD)/plant/tx/cases
	@if $(MAC_BUILD)/plant/tx/tb_update_tx +verilator+seed+1 +cases=$(MAC_BUILD)/plant/tx/cases \
	     > $(MAC_BUILD)/plant/tx/run.log 2>&1; then \
	  echo "mac-plant: a wrong header checksum was not caught"; exit 1; fi
	@grep -m1 "differs at byte 2[45]" $(MAC_BUILD)/plant/tx/run.log || \
	  { echo "mac-plant: the transmit run failed for another reason"; exit 1; }
	@echo "mac-plant: wrong header checksum caught"
	@if $(MAC_BUILD)/plant/delay/tb_rgmii_rx +verilator+seed+1 > $(MAC_BUILD)/plant/delay/run.log 2>&1; then \
	  echo "mac-plant: a missing receive data delay was not caught"; exit 1; fi
	@grep -m1 "good frames: 0 frames accepted" $(MAC_BUILD)/plant/delay/run.log || \
	  { echo "mac-plant: the delay run failed for another reason"; exit 1; }
	@echo "mac-plant: missing receive data delay caught"
	@if $(MAC_BUILD)/plant/lap/tb_update_tx +verilator+seed+1 +cases=$(MAC_BUILD)/plant/tx/cases \
	     > $(MAC_BUILD)/plant/lap/run.log 2>&1; then \
	  echo "mac-plant: an update stored without its lap was not caught"; exit 1; fi
	@grep -m1 "0 late updates discarded, expected 1" $(MAC_BUILD)/plant/lap/run.log || \
	  { echo "mac-plant: the lap run failed for another reason"; exit 1; }
	@echo "mac-plant: update stored without its lap caught"
	@if $(MAC_BUILD)/plant/descfull/tb_update_tx +verilator+seed+1 +cases=$(MAC_BUILD)/plant/tx/cases \
	     > $(MAC_BUILD)/plant/descfull/run.log 2>&1; then \
	  echo "mac-plant: a frame pushed into a full descriptor FIFO was not caught"; exit 1; fi
	@grep -m1 "FAIL: frame" $(MAC_BUILD)/plant/descfull/run.log || \
	  { echo "mac-plant: the descriptor run failed for another reason"; exit 1; }
	@echo "mac-plant: frame pushed into a full descriptor FIFO caught"
	@if $(MAC_BUILD)/plant/config/tb_update_tx +verilator+seed+1 +cases=$(MAC_BUILD)/plant/tx/cases \
	     > $(MAC_BUILD)/plant/config/run.log 2>&1; then \
	  echo "mac-plant: a frame on half-loaded addresses was not caught"; exit 1; fi
	@grep -m1 "FAIL: frame" $(MAC_BUILD)/plant/config/run.log || \
	  { echo "mac-plant: the address run failed for another reason"; exit 1; }
	@echo "mac-plant: frame on half-loaded addresses caught"

$(MAC_BUILD)/tx/tb_update_tx: $(MAC_RTL) $(FMT_RTL) $(MAC_TB_MODELS) tb/fmt/tb_update_tx.sv
	@mkdir -p $(MAC_BUILD)/tx
	$(VERILATOR) $(MAC_VERILATOR_FLAGS) --top-module tb_update_tx \
	  --Mdir $(MAC_BUILD)/tx/obj -o ../tb_update_tx \
	  $(MAC_TB_MODELS) $(MAC_RTL) $(FMT_RTL) tb/fmt/tb_update_tx.sv

mac-test-tx: $(MAC_BUILD)/tx/tb_update_tx tb/fmt/update_cases.py
	$(PYTHON) tb/fmt/update_cases.py $(MAC_BUILD)/tx/cases $(MAC_CASE_SEED)
	$(MAC_BUILD)/tx/tb_update_tx +verilator+seed+$(MAC_TEST_SEED) +cases=$(MAC_BUILD)/tx/cases

# Out-of-context timing, 167 MHz for the rx and tx logic and 67 MHz for the
# core side. Fabric flops stand in for the I/O cells, which need pins.
MAC_SEED   ?= 1
MAC_TIMING := $(MAC_BUILD)/timing
YOSYS      ?= yosys
NEXTPNR    ?= nextpnr-ecp5
MAC_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

.PHONY: mac-timing-rx mac-timing-tx

mac-timing-rx: $(MAC_RTL)
	@mkdir -p $(MAC_TIMING)
	printf 'ctx.addClock("rx_clk", 167)\nctx.addClock("clk", 67)\n' > $(MAC_TIMING)/rx_clocks.py
	$(YOSYS) -q -l $(MAC_TIMING)/rx_synth.log -p "\
	  read_slang -v $(MAC_CELLS) $(MAC_RTL) --top rx_port -G OUT_OF_CONTEXT=1; \
	  synth_ecp5 -nowidelut -top rx_port -json $(MAC_TIMING)/rx_port.json"
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --seed $(MAC_SEED) \
	  --json $(MAC_TIMING)/rx_port.json --pre-pack $(MAC_TIMING)/rx_clocks.py \
	  --report $(MAC_TIMING)/rx_report.json --log $(MAC_TIMING)/rx_pnr.log --quiet

mac-timing-tx: $(MAC_RTL) $(FMT_RTL)
	@mkdir -p $(MAC_TIMING)
	printf 'ctx.addClock("tx_clk", 167)\nctx.addClock("tx_clk90", 167)\nctx.addClock("clk", 67)\n' \
	  > $(MAC_TIMING)/tx_clocks.py
	$(YOSYS) -q -l $(MAC_TIMING)/tx_synth.log -p "\
	  read_slang -v $(MAC_CELLS) $(MAC_RTL) $(FMT_RTL) --top tx_port -G OUT_OF_CONTEXT=1; \
	  synth_ecp5 -nowidelut -top tx_port -json $(MAC_TIMING)/tx_port.json"
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --seed $(MAC_SEED) \
	  --json $(MAC_TIMING)/tx_port.json --pre-pack $(MAC_TIMING)/tx_clocks.py \
	  --report $(MAC_TIMING)/tx_report.json --log $(MAC_TIMING)/tx_pnr.log --quiet

# Run both, print the figures from the reports, fail if either misses
mac-timing:
	@rm -f $(MAC_TIMING)/rx_report.json $(MAC_TIMING)/tx_report.json
	@status=0; \
	for part in rx tx; do \
	  echo "mac-timing: $$part path, seed $(MAC_SEED)"; \
	  $(MAKE) --no-print-directory mac-timing-$$part || status=1; \
	done; \
	$(PYTHON) -c "$$MAC_TIMING_PY" $(MAC_TIMING) || status=1; \
	exit $$status

define MAC_TIMING_PY
import json, sys
from pathlib import Path
folder = Path(sys.argv[1])
failed = False
for part in ("rx", "tx"):
    path = folder / f"{part}_report.json"
    if not path.exists():
        print(f"mac-timing: {part}: no report, the run did not finish")
        failed = True
        continue
    report = json.loads(path.read_text())
    use = report["utilization"]
    cells = ", ".join(f"{name} {use[name]['used']}" for name in
                      ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD") if name in use)
    print(f"mac-timing: {part}: {cells}")
    for clock, figures in sorted(report["fmax"].items()):
        met = figures["achieved"] >= figures["constraint"]
        failed |= not met
        print(f"mac-timing: {part}: {clock:9s} {figures['achieved']:7.2f} MHz against "
              f"{figures['constraint']:.2f} MHz, {'met' if met else 'MISSED'}")
sys.exit(1 if failed else 0)
endef
export MAC_TIMING_PY

# Logic levels of the receive clocks in the synthesized netlist of the whole
# design. A LUT counts one level and so does the entry to a carry chain,
# while the ripple along it counts none. Fails above the limit.
MAC_LEVELS_NETLIST ?= $(BUILD)/flow/lsws_top.json
MAC_LEVELS_CLOCKS  ?= clk_rx_a clk_rx_b
MAC_LEVELS_LIMIT   ?= 6

.PHONY: mac-levels

mac-levels: $(MAC_LEVELS_NETLIST)
	$(PYTHON) -c "$$MAC_LEVELS_PY" $(MAC_LEVELS_NETLIST) $(MAC_LEVELS_LIMIT) $(MAC_LEVELS_CLOCKS)

define MAC_LEVELS_PY
import collections, json, sys
path, limit, clocks = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
print(f"mac-levels: reading {path}")
modules = json.load(open(path))["modules"]
tops = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"mac-levels: {len(tops)} top modules in {path}")
top = modules[tops[0]]
cells = top["cells"]
names = collections.defaultdict(set)
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        names[bit].add(name)
driver = {}
for cell_name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][port]:
                driver[bit] = (cell_name, port)
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
CARRY_HALF = {"S0": ["A0", "B0", "C0", "D0", "CIN"]}
sys.setrecursionlimit(100000)
depth = {}
def levels(bit):
    if isinstance(bit, str) or bit not in driver:
        return (0, "a constant or a pin")
    cell_name, port = driver[bit]
    cell = cells[cell_name]
    if cell["type"] not in COMBINATIONAL:
        return (0, cell_name)
    key = (cell_name, port)
    if key not in depth:
        depth[key] = (0, cell_name)
        inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
        if cell["type"] == "CCU2C":
            inputs = CARRY_HALF.get(port, inputs)
        best = (0, "a constant or a pin")
        for input_port in inputs:
            for source in cell["connections"].get(input_port, []):
                found = levels(source)
                step = 0 if input_port == "CIN" else 1
                if (found[0] + step, found[1] in cells) > (best[0], best[1] in cells):
                    best = (found[0] + step, found[1])
        depth[key] = best
    return depth[key]
failed = False
for clock in clocks:
    ends = []
    for cell_name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or clock not in names[cell["connections"]["CLK"][0]]:
            continue
        for port in ("DI", "M", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                found = levels(bit)
                ends.append((found[0], found[1], f"{cell_name}.{port}"))
    if not ends:
        print(f"mac-levels: {clock}: no flip-flop on this clock")
        failed = True
        continue
    ends.sort(key=lambda end: -end[0])
    histogram = collections.Counter(end[0] for end in ends)
    print(f"mac-levels: {clock}: {len(ends)} flip-flop inputs, levels " +
          ", ".join(f"{level}: {histogram[level]}" for level in sorted(histogram)))
    for level, start, end in ends[:3]:
        print(f"mac-levels: {clock}: {level} levels from {start} to {end}")
    if ends[0][0] > limit:
        print(f"mac-levels: {clock}: {ends[0][0]} levels, above the limit of {limit}")
        failed = True
sys.exit(1 if failed else 0)
endef
export MAC_LEVELS_PY
