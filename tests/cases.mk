# Test case generation

CASES := hits mix random1 random2 reset_a reset_b fabric boundaries empty errors directed misses starve small_a small_b

.PHONY: cases
cases: $(foreach case,$(CASES),tests/cases/$(case)/setup.hex)

tests/cases/%/setup.hex: model/reference.py model/workloads.py
	python3 model/reference.py --case $* --out tests/cases/$*/
