# Planted faults of tests/mutants.tsv: each must make its check fail

.PHONY: mutants
mutants:
	$(PYTHON) scripts/mutants.py run --work $(BUILD)/mutants
