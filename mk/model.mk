# Murphi models of the arbiter, the lane pipeline and the bounded-work lane

RUMUR          ?= rumur
MURPHI_DIR     := formal/murphi
MURPHI_BUILD   := $(BUILD)/murphi
MURPHI_MODELS  := arbiter lane lane_wheel
MURPHI_THREADS ?= 2
MURPHI_LIMIT   ?= 300

.PHONY: model model-selftest model-equivalent model-cases model-tool $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)
	@echo "model: $(words $(MURPHI_MODELS)) passed, 0 failed"

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)

# Generate, compile and run one verifier. A timeout, an error, a deadlock or
# an unhit cover all fail the target.
$(MURPHI_MODELS:%=model-%): model-%: model-tool
	@echo "model $*: generating the verifier"
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --colour off --pack-state off \
	  --output $(MURPHI_BUILD)/$*.c $(MURPHI_DIR)/$*.m
	cc -O2 -mcx16 -pthread -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c
	@echo "model $*: checking, limit $(MURPHI_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E "cover|states,|error|failed|deadlock" $(MURPHI_BUILD)/$*.log | sed 's/^/model $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, ran past $(MURPHI_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$*.log; then \
	  sed -n '/error trace/,/End of the error trace/p' $(MURPHI_BUILD)/$*.log | head -200; \
	  echo "model $*: FAIL, exit status $$status, see $(MURPHI_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass in $$seconds s"

# Plant a bug in a copy of each model and require the check to catch it, and
# compare the lane model's latency function with the lane schedule
model-selftest: model-tool
	$(PYTHON) $(MURPHI_DIR)/variants.py --selftest --build $(MURPHI_BUILD)
	$(PYTHON) $(MURPHI_DIR)/latency_table.py --build $(MURPHI_BUILD)

# Run to the end each planted fault that the bounded-work lane model cannot
# tell from the rule at its sizes, and fail if one is caught after all
model-equivalent: model-tool
	$(PYTHON) $(MURPHI_DIR)/variants.py --equivalent --build $(MURPHI_BUILD)

# Turn each rule fix off and write its counterexample to tests/cases
model-cases: model-tool
	$(PYTHON) $(MURPHI_DIR)/variants.py --cases --build $(MURPHI_BUILD)
