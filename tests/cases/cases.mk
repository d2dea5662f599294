# Model vector cases and reference model self-test

PYTHON ?= python3
CASE_NAMES := mixed same_row r64_mixed r64_row63
MODEL_ROWS := 128 64

# Row count of each case, 128 unless given
case_rows.r64_mixed := 64
case_rows.r64_row63 := 64

.PHONY: cases cases-check model-selftest

cases:
	$(PYTHON) tests/cases/gen_cases.py
	set -e; $(foreach case,$(CASE_NAMES),\
	  $(PYTHON) model/acb_model.py run --rows $(or $(case_rows.$(case)),128) tests/cases/$(case);)

cases-check:
	$(PYTHON) tests/cases/gen_cases.py --check

model-selftest:
	set -e; $(foreach rows,$(MODEL_ROWS),$(PYTHON) model/acb_model.py selftest --rows $(rows);)
