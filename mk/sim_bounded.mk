# Top-level cases of the bounded-work lane schedule

BOUNDED_SIM := $(BUILD)/sim
BOUNDED_TB  := $(BOUNDED_SIM)/top/tb_top

# Long cases generated from their recipe and seed, and the committed lap case
BOUNDED_LONG := s1-stated s1-16 s1-512 silent r1-narrow pins

$(BOUNDED_LONG:%=$(BOUNDED_SIM)/%/case.json): $(BOUNDED_SIM)/%/case.json: scripts/scenario.py \
    scripts/scenario_bounded.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scenario.py generate $* $@

$(BOUNDED_LONG:%=$(BOUNDED_SIM)/%/host.cmd): $(BOUNDED_SIM)/%/host.cmd: $(BOUNDED_SIM)/%/case.json \
    $(wildcard model/lsws_model/*.py)
	$(PYTHON) scripts/scenario.py stimulus $< $(@D) --revision $(MODEL_REVISION)

$(BOUNDED_SIM)/lap/host.cmd: tests/cases/top-lap.json scripts/scenario.py scripts/scenario_bounded.py \
    $(wildcard model/lsws_model/*.py)
	$(PYTHON) scripts/scenario.py stimulus $< $(@D) --revision $(MODEL_REVISION)

# Full line with primed instruments: S1 as the review states it must not lag,
# the others lag as the model gives. The model drops no record in any of them.
TIMEOUT_US_s1-stated := 4000
TIMEOUT_US_s1-16     := 8000
TIMEOUT_US_s1-512    := 90000
TIMEOUT_US_silent    := 50000
TIMEOUT_US_lap       := 2000
LAG_s1-stated        := +lag_none
LAG_lap              := +lag_none

sim-s1-stated sim-s1-16 sim-s1-512 sim-silent sim-lap: sim-%: $(BOUNDED_TB) $(BOUNDED_SIM)/%/host.cmd
	@echo "sim-$*: running case $*"
	$(BOUNDED_TB) +stimulus=$(BOUNDED_SIM)/$* +timeout_us=$(TIMEOUT_US_$*) $(LAG_$*) \
	  +dump=$(BOUNDED_SIM)/$*/dump.txt

# R1 at horizons of 100 to 8,000 ticks, with the lane load of each pattern
sim-r1-narrow: $(BOUNDED_TB) $(BOUNDED_SIM)/r1-narrow/host.cmd
	@echo "sim-r1-narrow: running case r1-narrow"
	@$(BOUNDED_TB) +stimulus=$(BOUNDED_SIM)/r1-narrow +timeout_us=4000 +lag_none \
	  +dump=$(BOUNDED_SIM)/r1-narrow/dump.txt; run=$$?; \
	$(PYTHON) scripts/scenario.py load $(BOUNDED_SIM)/r1-narrow/case.json $(BOUNDED_SIM)/r1-narrow; load=$$?; \
	[ $$run -eq 0 ] && [ $$load -eq 0 ]

sim-bounded-long: sim-s1-stated sim-s1-16 sim-silent sim-r1-narrow sim-pins sim-s1-512

# Pin-to-pin latency at three phases of the receive clocks and three of the
# transmit clocks against the core clock. Every event's latency must stay
# within the synchronizer uncertainty of the latency section of the bounded-work
# lane schedule over the nine runs (48 ns for the design as built).
PIN_BOUND_NS   ?= 28
PIN_RX_PHASES  := 0 7300 13900
PIN_TX_PHASES  := 0 2700 5300
PIN_RUNS        = $(foreach rx,$(PIN_RX_PHASES),$(foreach tx,$(PIN_TX_PHASES),$(BOUNDED_SIM)/pins/pins-$(rx)-$(tx).txt))

sim-pins: $(BOUNDED_TB) $(BOUNDED_SIM)/pins/host.cmd
	@failed=0; for rx in $(PIN_RX_PHASES); do for tx in $(PIN_TX_PHASES); do \
	  echo "sim-pins: receive clocks moved by $$rx ps, transmit clocks by $$tx ps"; \
	  $(BOUNDED_TB) +stimulus=$(BOUNDED_SIM)/pins +timeout_us=4000 \
	    +rx_phase_ps=$$rx +pll_shift_mask=$(TX_PLL_OUTPUTS) +pll_shift_ps=$$tx \
	    +pins=$(BOUNDED_SIM)/pins/pins-$$rx-$$tx.txt > $(BOUNDED_SIM)/pins/run-$$rx-$$tx.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E "^[0-9]+ passed" $(BOUNDED_SIM)/pins/run-$$rx-$$tx.log || echo "sim-pins: no result line"; \
	done; done; \
	$(PYTHON) scripts/pin_latency.py $(BOUNDED_SIM)/pins $(PIN_RUNS) --bound-ns $(PIN_BOUND_NS); pins=$$?; \
	[ $$failed -eq 0 ] || echo "sim-pins: $$failed of 9 runs failed"; \
	[ $$failed -eq 0 ] && [ $$pins -eq 0 ]

# The pin check must fail on one run whose transmit pins are 40 ns late, and
# on a bound of 1 ns. It takes the nine runs of the last sim-pins.
sim-pins-plant: $(BOUNDED_TB) $(BOUNDED_SIM)/pins/host.cmd
	@for run in $(PIN_RUNS); do [ -s $$run ] || { echo "sim-pins-plant: $$run missing, run sim-pins"; exit 1; }; done
	$(BOUNDED_TB) +stimulus=$(BOUNDED_SIM)/pins +timeout_us=4000 +pin_plant_tx_ps=40000 \
	  +pins=$(BOUNDED_SIM)/pins/pins-late.txt > $(BOUNDED_SIM)/pins/run-late.log 2>&1 || true
	@if $(PYTHON) scripts/pin_latency.py $(BOUNDED_SIM)/pins $(PIN_RUNS) $(BOUNDED_SIM)/pins/pins-late.txt \
	     --bound-ns $(PIN_BOUND_NS) > $(BOUNDED_SIM)/pins/plant-late.log; then \
	  echo "sim-pins-plant: a run 40 ns late was not caught"; exit 1; fi
	@grep FAIL $(BOUNDED_SIM)/pins/plant-late.log
	@if $(PYTHON) scripts/pin_latency.py $(BOUNDED_SIM)/pins $(PIN_RUNS) --bound-ns 1 \
	     > $(BOUNDED_SIM)/pins/plant-bound.log; then \
	  echo "sim-pins-plant: a bound of 1 ns was not caught"; exit 1; fi
	@grep FAIL $(BOUNDED_SIM)/pins/plant-bound.log
	@echo "sim-pins-plant: both caught"

# Wrong expectations of the lag count, the lag-free cases and the lap case,
# each in a copy of a stimulus directory, must fail their run. The first lap
# plant leaves out the duplicate, so the frame that it should drop is sent.
# The other two name a sent update as the late one, and the late update as
# the next lap of its slot.
BOUNDED_PLANTS := lag_count lag_none counter_24 lap_frame lap_late lap_next

PLANT_lag_count_CASE := short
PLANT_lag_count_SED  := lanes.exp:s/^lagging \([0-9]*\)$$/lagging 1\1/
PLANT_lag_count_ARGS :=
PLANT_lag_count_FAIL := lagging updates: 0 issued, 
PLANT_lag_none_CASE  := short
PLANT_lag_none_SED   := lanes.exp:s/^lagging \([0-9]*\)$$/lagging 1\1/
PLANT_lag_none_ARGS  := +lag_none
PLANT_lag_none_FAIL  := lagging updates: none allowed
PLANT_counter_24_CASE := short
PLANT_counter_24_SED  := host.cmd:/^burst 0100 25 /s/00000000 ffffffff$$/00000001 ffffffff/
PLANT_counter_24_ARGS :=
PLANT_counter_24_FAIL := usb: burst word 24 of 0100
PLANT_lap_frame_CASE := lap
PLANT_lap_frame_SED  := duplicate.stim:s/^duplicate .*/none/
PLANT_lap_frame_ARGS :=
PLANT_lap_frame_FAIL := usb: burst word 17 of 0100
PLANT_lap_late_CASE  := lap
PLANT_lap_late_SED   := duplicate.stim:s/late [0-9a-f]* \([0-9]*\) next \([0-9a-f]*\)/late \2 \1 next \2/
PLANT_lap_late_ARGS  :=
PLANT_lap_late_FAIL  := is not sent
PLANT_lap_next_CASE  := lap
PLANT_lap_next_SED   := duplicate.stim:s/late \([0-9a-f]*\) \([0-9]*\) next [0-9a-f]*/late \1 \2 next \1/
PLANT_lap_next_ARGS  :=
PLANT_lap_next_FAIL  := the next lap of slot

sim-bounded-plant: $(BOUNDED_TB) $(BOUNDED_SIM)/short/host.cmd $(BOUNDED_SIM)/lap/host.cmd
	@for plant in $(BOUNDED_PLANTS); do $(MAKE) --no-print-directory sim-bounded-plant-$$plant || exit 1; done
	@echo "sim-bounded-plant: $(words $(BOUNDED_PLANTS)) wrong expectations caught"

sim-bounded-plant-%:
	@rm -rf $(BOUNDED_SIM)/plant-$* && cp -r $(BOUNDED_SIM)/$(PLANT_$*_CASE) $(BOUNDED_SIM)/plant-$*
	@file=$(firstword $(subst :, ,$(PLANT_$*_SED))); \
	sed -i -e "$(patsubst $(firstword $(subst :, ,$(PLANT_$*_SED))):%,%,$(PLANT_$*_SED))" $(BOUNDED_SIM)/plant-$*/$$file; \
	if cmp -s $(BOUNDED_SIM)/$(PLANT_$*_CASE)/$$file $(BOUNDED_SIM)/plant-$*/$$file; then \
	  echo "sim-bounded-plant-$*: the wrong expectation did not apply"; exit 1; fi
	@$(BOUNDED_TB) +stimulus=$(BOUNDED_SIM)/plant-$* +timeout_us=2000 $(PLANT_$*_ARGS) \
	  > $(BOUNDED_SIM)/plant-$*/run.log 2>&1; \
	if ! grep "FAIL: " $(BOUNDED_SIM)/plant-$*/run.log | grep -qF "$(PLANT_$*_FAIL)"; then \
	  echo "sim-bounded-plant-$*: not reported: $(PLANT_$*_FAIL)"; exit 1; fi; \
	echo "sim-bounded-plant-$*: caught:"; grep "FAIL: " $(BOUNDED_SIM)/plant-$*/run.log | grep -F "$(PLANT_$*_FAIL)" | head -2

# Lag and record buffer figures of every case on the model alone, against
# the table "Lag in the review cases", with one planted wrong figure
model-bounded:
	$(PYTHON) scripts/bounded_figures.py

model-bounded-plant:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/bounded_figures.py --plant --quick > $(BUILD)/model-bounded-plant.log 2>&1; then \
	  echo "model-bounded-plant: the wrong figure was not caught"; exit 1; fi
	@grep FAIL $(BUILD)/model-bounded-plant.log

.PHONY: sim-s1-stated sim-s1-16 sim-s1-512 sim-silent sim-lap sim-r1-narrow sim-bounded-long sim-pins \
        sim-pins-plant sim-bounded-plant model-bounded model-bounded-plant
