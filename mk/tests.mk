# Model tests

TESTS_BUILD := $(BUILD)/tests

.PHONY: model-test

# pytest exits with 5 when it collects nothing, and that fails here as well
model-test:
	@mkdir -p $(TESTS_BUILD)
	@echo "model-test: pytest over tests/"
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests; \
	status=$$?; \
	if [ $$status -eq 5 ]; then echo "model-test: FAIL, no tests collected"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model-test: FAIL, pytest exit status $$status"; exit 1; fi; \
	echo "model-test: pass"

# Plant one wrong expected value at a time in a copy of the cases. Each one
# must make a test fail that passes on the unchanged copy, because the suite
# carries known failures of its own.
PLANTED := $(TESTS_BUILD)/planted
PLANTED_FAULTS := \
  'stats-ring-overflow.json|test_stats.py|"latency": 25|"latency": 24' \
  'stats-welford-steps.json|test_stats.py|"m2": 171|"m2": 172' \
  'arbiter-outcomes.json|test_arbiter.py|"skipped": 2|"skipped": 3' \
  'latency-cases.json|test_latency.py|"L": 23|"L": 22' \
  'map-adversarial.json|test_map.py|"count": 9|"count": 8' \
  'feed-checks.json|test_feed.py|"dont fragment", "status": "ok"|"dont fragment", "status": "malformed"' \
  'stats-drift.json|test_drift.py|"m2_bound": 2.07e5|"m2_bound": 1e2' \
  'update-bytes.json|test_update.py|1, "3b800000"|1, "3b800001"' \
  'update-bytes.json|test_update.py|"top_price": 8388607|"top_price": 8388608' \
  'stats-walk.json|test_stats.py|"latency": 31|"latency": 29' \
  'registers.json|test_scenario.py|1280530259, 65536|1280530259, 65537' \
  'update-frame.json|test_update.py|00010030000000030000000000000000|00010030000000030000000000000001' \
  'wheel-cases.json|test_wheel.py|"latency": 23|"latency": 24' \
  'slot-lap.json|test_wheel.py|"dropped": 1|"dropped": 0'
PLANTED_PYTEST := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -rf -p no:cacheprovider

.PHONY: model-test-planted
model-test-planted:
	@rm -rf $(PLANTED); mkdir -p $(PLANTED); \
	cp -r tests $(PLANTED)/tests; ln -s $(CURDIR)/model $(PLANTED)/model; \
	ln -s $(CURDIR)/scripts $(PLANTED)/scripts; \
	echo "model-test-planted: baseline run of the unchanged copy"; \
	$(PLANTED_PYTEST) $(PLANTED)/tests > $(PLANTED)/baseline.log 2>&1; \
	grep '^FAILED' $(PLANTED)/baseline.log | cut -d' ' -f2 | sort > $(PLANTED)/baseline.failed; \
	if ! grep -q ' passed' $(PLANTED)/baseline.log; then \
	  echo "model-test-planted: FAIL, baseline run did not complete"; exit 1; fi; \
	echo "model-test-planted: baseline has $$(wc -l < $(PLANTED)/baseline.failed) known failures"; \
	caught=0; missed=0; \
	for fault in $(PLANTED_FAULTS); do \
	  file=$${fault%%|*}; rest=$${fault#*|}; test=$${rest%%|*}; rest=$${rest#*|}; \
	  old=$${rest%%|*}; new=$${rest#*|}; \
	  cp tests/cases/$$file $(PLANTED)/tests/cases/$$file; \
	  sed -i "0,\#$$old#s##$$new#" $(PLANTED)/tests/cases/$$file; \
	  if cmp -s tests/cases/$$file $(PLANTED)/tests/cases/$$file; then \
	    echo "model-test-planted: $$file: fault not planted"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(PLANTED_PYTEST) $(PLANTED)/tests/$$test > $(PLANTED)/fault.log 2>&1; \
	  grep '^FAILED' $(PLANTED)/fault.log | cut -d' ' -f2 | sort > $(PLANTED)/fault.failed; \
	  new_failures=$$(comm -13 $(PLANTED)/baseline.failed $(PLANTED)/fault.failed | wc -l); \
	  if [ $$new_failures -gt 0 ] && grep -q ' passed\| failed' $(PLANTED)/fault.log; then \
	    echo "model-test-planted: $$file ($$new): caught by $$new_failures test(s)"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "model-test-planted: $$file ($$new): MISSED"; missed=$$((missed + 1)); \
	  fi; \
	  cp tests/cases/$$file $(PLANTED)/tests/cases/$$file; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

# M2 of the bounded-work lane against exact arithmetic over ten million
# events per price pattern, outside CI. At most three patterns run at once.
DRIFT_EVENTS   ?= 10000000
DRIFT_JOBS     ?= 3
DRIFT_PATTERNS := middle top bottom paired extreme

.PHONY: model-drift-long
model-drift-long:
	@mkdir -p $(TESTS_BUILD)
	@echo "model-drift-long: $(DRIFT_EVENTS) events per pattern: $(DRIFT_PATTERNS)"
	@start=$$(date +%s); failed=0; \
	printf '%s\n' $(DRIFT_PATTERNS) | xargs -P $(DRIFT_JOBS) -I{} sh -c \
	  'PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m lsws_model drift-bound \
	    --events $(DRIFT_EVENTS) --pattern {} > $(TESTS_BUILD)/drift-{}.log 2>&1'; \
	for pattern in $(DRIFT_PATTERNS); do \
	  grep -E "largest|FAIL" $(TESTS_BUILD)/drift-$$pattern.log | tail -1 | sed "s/^/model-drift-long: /"; \
	  grep -q "1 passed, 0 failed" $(TESTS_BUILD)/drift-$$pattern.log || failed=$$((failed + 1)); \
	done; \
	echo "model-drift-long: $$(( $$(date +%s) - start )) s"; \
	passed=$$(( $(words $(DRIFT_PATTERNS)) - failed )); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
