CASES_DIR ?= tests/cases

.PHONY: model-test cases

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
