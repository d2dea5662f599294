# Model vector cases and reference model self-test

PYTHON ?= python3
CASE_NAMES := mixed same_row

.PHONY: cases cases-check model-selftest

cases:
	$(PYTHON) tests/cases/gen_cases.py
	set -e; for case in $(CASE_NAMES); do $(PYTHON) model/acb_model.py run tests/cases/$$case; done

cases-check:
	$(PYTHON) tests/cases/gen_cases.py --check

model-selftest:
	$(PYTHON) model/acb_model.py selftest
