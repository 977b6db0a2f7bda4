# Clock-domain crossing check

CROSSINGS_BUILD   := $(BUILD)/crossings
CROSSINGS_LIST    := doc/clocks.rst
CROSSINGS_SCRIPT  := scripts/check_crossings.py
CROSSINGS_NETLIST ?= $(BUILD)/flow/lsws_top.json
CROSSINGS_RUN     ?= $(BUILD)/flow/seed-$(strip $(file < flow/seed))
CROSSINGS_CHECK   := $(PYTHON) $(CROSSINGS_SCRIPT) --list $(CROSSINGS_LIST) --root .

.PHONY: check-crossings check-crossings-netlist check-crossings-units check-crossings-selftest

# Whole design: the synthesized netlist and the routed run of the committed seed
check-crossings: SHELL := /bin/bash
check-crossings: $(CROSSINGS_NETLIST)
	@mkdir -p $(CROSSINGS_BUILD)
	$(CROSSINGS_CHECK) --netlist $(CROSSINGS_NETLIST) \
	  --report $(CROSSINGS_RUN)/report.json --log $(CROSSINGS_RUN)/pnr.log \
	  2>&1 | tee $(CROSSINGS_BUILD)/check.txt; exit $${PIPESTATUS[0]}

# Synthesized netlist only, for CI, where no routed run exists
check-crossings-netlist: SHELL := /bin/bash
check-crossings-netlist: $(CROSSINGS_NETLIST)
	@mkdir -p $(CROSSINGS_BUILD)
	$(CROSSINGS_CHECK) --netlist $(CROSSINGS_NETLIST) \
	  2>&1 | tee $(CROSSINGS_BUILD)/netlist.txt; exit $${PIPESTATUS[0]}

# Units placed and routed alone: the ring controller with both checks, the
# receive port, the transmit port and the host side with the routed check,
# because their register names lack the instance names of the whole design
CROSSINGS_UNITS_LOG := $(CROSSINGS_BUILD)/units.txt

check-crossings-units: SHELL := /bin/bash
check-crossings-units: ring-alone mac-timing-rx mac-timing-tx $(BUILD)/arb/timing/ooc_host.log
	@mkdir -p $(CROSSINGS_BUILD)
	@status=0; : > $(CROSSINGS_UNITS_LOG); \
	run() { echo "check-crossings-units: $$1"; shift; \
	  $(CROSSINGS_CHECK) "$$@" 2>&1 | tee -a $(CROSSINGS_UNITS_LOG); \
	  [ $${PIPESTATUS[0]} = 0 ] || status=1; }; \
	run "ring controller" --related core,sram --netlist $(BUILD)/flow/ring-alone/ring_alone.json \
	  --report $(BUILD)/flow/ring-alone/report.json --log $(BUILD)/flow/ring-alone/pnr.log; \
	run "receive port" --alias rx_clk=rx_a,clk=core \
	  --report $(BUILD)/mac/timing/rx_report.json --log $(BUILD)/mac/timing/rx_pnr.log; \
	run "transmit port" --alias tx_clk=tx,tx_clk90=tx90,clk=core \
	  --report $(BUILD)/mac/timing/tx_report.json --log $(BUILD)/mac/timing/tx_pnr.log; \
	run "host side" --report $(BUILD)/arb/timing/ooc_host.report.json --log $(BUILD)/arb/timing/ooc_host.log; \
	exit $$status

# Failing inputs. A case with a design is synthesized by the flow script and
# checked against its own list, a case without one is a routed run checked
# against the clock document. Only the clean case may pass.
CROSSINGS_CASES := $(patsubst %/,%,$(wildcard tests/cases/crossings-*/))

$(CROSSINGS_BUILD)/cases/%/netlist.json: tests/cases/%/design.sv flow/synth.tcl
	@mkdir -p $(@D)
	@echo $< > $(@D)/rtl.f
	@RTL_LIST=$(@D)/rtl.f TOP=crossing_case STAT=$(@D)/stat.txt NETLIST=$@.tmp \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null
	@mv $@.tmp $@

check-crossings-selftest: SHELL := /bin/bash
check-crossings-selftest: $(foreach case,$(CROSSINGS_CASES),\
    $(if $(wildcard $(case)/design.sv),$(CROSSINGS_BUILD)/cases/$(notdir $(case))/netlist.json))
	@passed=0; failed=0; \
	for case in $(CROSSINGS_CASES) tests/cases/timing-long-crossing; do \
	  name=$$(basename $$case); log=$(CROSSINGS_BUILD)/cases/$$name.log; \
	  mkdir -p $(CROSSINGS_BUILD)/cases; \
	  if [ -f $$case/design.sv ]; then \
	    $(PYTHON) $(CROSSINGS_SCRIPT) --root . --list $$case/clocks.rst \
	      --netlist $(CROSSINGS_BUILD)/cases/$$name/netlist.json > $$log 2>&1; status=$$?; \
	  else \
	    $(PYTHON) $(CROSSINGS_SCRIPT) --root . --list $(CROSSINGS_LIST) \
	      --report $$case/report.json --log $$case/pnr.log > $$log 2>&1; status=$$?; \
	  fi; \
	  if [ $$name = timing-long-crossing ]; then expect="takes 27.03 ns against 9.00 ns"; \
	  else expect=$$(cat $$case/expect); fi; \
	  if [ $$name = crossings-clean ]; then want=0; else want=1; fi; \
	  if [ $$want = 0 ] && [ $$status != 0 ]; then \
	    echo "check-crossings-selftest: $$name must pass and fails"; failed=$$((failed + 1)); \
	  elif [ $$want = 1 ] && [ $$status = 0 ]; then \
	    echo "check-crossings-selftest: $$name passed, the check is blind"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "check-crossings-selftest: $$name ended without '$$expect'"; failed=$$((failed + 1)); \
	  else \
	    echo "check-crossings-selftest: $$name: $$(grep -F -m1 -- "$$expect" $$log | sed 's/^ *//')"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]
