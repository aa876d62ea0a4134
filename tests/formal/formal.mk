# Formal proofs

FORMAL_BUILD ?= build/formal
FORMAL_PROOFS := fetch_push_count
FORMAL_SBY = env -i PATH="$(PATH)" HOME= $(if $(1),FORMAL_MUTATED=$(abspath $(1))) sby -f

.PHONY: formal formal-broken

formal:
	@command -v sby > /dev/null && command -v yosys-smtbmc > /dev/null && command -v yices-smt2 > /dev/null \
	  || { echo "FORMAL FAIL: sby, yosys-smtbmc or yices-smt2 not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@for proof in $(FORMAL_PROOFS); do \
	  echo "formal: $$proof"; \
	  $(call FORMAL_SBY) -d $(FORMAL_BUILD)/$$proof tests/formal/$$proof.sby prove > $(FORMAL_BUILD)/$$proof.log 2>&1; \
	  if grep -qx 'PASS.*' $(FORMAL_BUILD)/$$proof/status 2>/dev/null; then echo "formal: $$proof PASS"; \
	  else tail -5 $(FORMAL_BUILD)/$$proof.log; echo "FORMAL FAIL: $$proof"; exit 1; fi; \
	done
	@echo "FORMAL PASS"

# Passes only when every proof fails against a wrong bound and against a broken copy of its RTL
formal-broken:
	@command -v sby > /dev/null && command -v yosys-smtbmc > /dev/null && command -v yices-smt2 > /dev/null \
	  || { echo "FORMAL FAIL: sby, yosys-smtbmc or yices-smt2 not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)/broken
	@sed 's/assign read_room = 3.d4 - /assign read_room = 3'"'"'d5 - /' rtl/fetch.sv > $(FORMAL_BUILD)/broken/fetch.sv
	@! cmp -s rtl/fetch.sv $(FORMAL_BUILD)/broken/fetch.sv || { echo "FORMAL FAIL: fetch.sv not broken"; exit 1; }
	@for task in broken_bound broken_rtl; do \
	  echo "formal-broken: fetch_push_count $$task"; \
	  $(call FORMAL_SBY,$(FORMAL_BUILD)/broken) -d $(FORMAL_BUILD)/fetch_push_count_$$task tests/formal/fetch_push_count.sby $$task \
	    > $(FORMAL_BUILD)/fetch_push_count_$$task.log 2>&1; \
	  if grep -qx 'FAIL.*' $(FORMAL_BUILD)/fetch_push_count_$$task/status 2>/dev/null; then \
	    echo "formal-broken: fetch_push_count $$task failed as it must"; \
	  else tail -5 $(FORMAL_BUILD)/fetch_push_count_$$task.log; echo "FORMAL FAIL: fetch_push_count $$task did not fail"; exit 1; fi; \
	done
	@echo "FORMAL BROKEN PASS"
