# REFERENCE MODEL AND TEST CASES
PYTHON ?= python3
CASES_DIR ?= tests/cases

.PHONY: model cases

# The committed cases must match a fresh run of the generator.
model:
	$(PYTHON) model/test_model.py
	@scratch=$$(mktemp -d) && \
	$(PYTHON) model/gen_cases.py --out $$scratch && \
	diff -r -q -x README.rst -x scan_bankmux $$scratch $(CASES_DIR); \
	status=$$?; rm -rf $$scratch; \
	if [ $$status -ne 0 ]; then echo "tests/cases differs from model/gen_cases.py output"; fi; \
	exit $$status

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)
