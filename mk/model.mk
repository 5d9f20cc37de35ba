# Reference model and test cases

PYTHON ?= python3

.PHONY: model-test cases cases-check

# run the model tests
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# regenerate tests/cases from the model
cases:
	$(PYTHON) -m model.gen_cases

# compare tests/cases with a fresh generation
cases-check:
	$(PYTHON) -m model.gen_cases --check
