# Formal proofs

FORMAL_BUILD ?= build/formal
FORMAL_PROOFS := fetch_push_count assembly_payload
FORMAL_COPIES = $(FORMAL_BUILD)/assembly_copies
FORMAL_SBY = env -i PATH="$(PATH)" HOME= $(if $(1),FORMAL_MUTATED=$(abspath $(1))) sby -f

.PHONY: formal formal-broken formal-assembly-copies

# Copies of assembly for the setup payload miter, renamed to assembly_mutant. Each ties one of group 15's
# copies of take to 1 where the gate enable selects it, which is the net stuck at 1. The ready copy is
# survivor 97 of the sign-off command's mutant check, and the held copy changes the payload while it is held.
formal-assembly-copies:
	@mkdir -p $(FORMAL_COPIES)
	@for copy in ready held; do \
	  sed -e 's/^module assembly (/module assembly_mutant (/' \
	      -e "s/^\( *assign enable = setup_ready ? .*\)enable_when_$$copy\b/\1(group == 15 || enable_when_$$copy)/" \
	      rtl/assembly.sv > $(FORMAL_COPIES)/assembly_$$copy.sv; \
	  grep -q '^module assembly_mutant (' $(FORMAL_COPIES)/assembly_$$copy.sv \
	    && [ $$(grep -c "(group == 15 || enable_when_$$copy)" $(FORMAL_COPIES)/assembly_$$copy.sv) = 1 ] \
	    || { echo "FORMAL FAIL: assembly_$$copy.sv not mutated"; exit 1; }; \
	done

formal: formal-assembly-copies
	@command -v sby > /dev/null && command -v yosys-smtbmc > /dev/null && command -v yices-smt2 > /dev/null \
	  || { echo "FORMAL FAIL: sby, yosys-smtbmc or yices-smt2 not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@for proof in $(FORMAL_PROOFS); do \
	  echo "formal: $$proof"; \
	  $(call FORMAL_SBY,$(FORMAL_COPIES)) -d $(FORMAL_BUILD)/$$proof tests/formal/$$proof.sby prove > $(FORMAL_BUILD)/$$proof.log 2>&1; \
	  if grep -qx 'PASS.*' $(FORMAL_BUILD)/$$proof/status 2>/dev/null; then echo "formal: $$proof PASS"; \
	  else tail -5 $(FORMAL_BUILD)/$$proof.log; echo "FORMAL FAIL: $$proof"; exit 1; fi; \
	done
	@echo "FORMAL PASS"

# Passes only when the push count proof fails against a wrong bound and against a broken copy of fetch,
# and the setup payload miter fails on the payload compare against the held copy of assembly
formal-broken: formal-assembly-copies
	@command -v sby > /dev/null && command -v yosys-smtbmc > /dev/null && command -v yices-smt2 > /dev/null \
	  && command -v yosys-abc > /dev/null \
	  || { echo "FORMAL FAIL: sby, yosys-smtbmc, yices-smt2 or yosys-abc not found"; exit 1; }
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
	@echo "formal-broken: assembly_payload broken_held"
	@$(call FORMAL_SBY,$(FORMAL_COPIES)) -d $(FORMAL_BUILD)/assembly_payload_broken_held tests/formal/assembly_payload.sby broken_held \
	  > $(FORMAL_BUILD)/assembly_payload_broken_held.log 2>&1; \
	dir=$(FORMAL_BUILD)/assembly_payload_broken_held; \
	if grep -qx 'FAIL.*' $$dir/status 2>/dev/null && grep -q 'failed assertion assembly_payload\.data_equal' $$dir/logfile.txt; then \
	  echo "formal-broken: assembly_payload broken_held failed as it must, $$(grep -o 'data_equal .* step [0-9]*' $$dir/logfile.txt | head -1)"; \
	else tail -5 $(FORMAL_BUILD)/assembly_payload_broken_held.log; echo "FORMAL FAIL: assembly_payload broken_held did not fail on data_equal"; exit 1; fi
	@echo "FORMAL BROKEN PASS"

# Primitive store pending mark, bounded model check under the builder's order and region limit.
# Each task is listed with its expected outcome and, for a failure, the check that must fail.
FORMAL_PENDING_TASKS := intact:PASS mutant:PASS mutant_commit:FAIL:commit_buffered early_rows:FAIL:row_

.PHONY: formal-pending

formal-pending:
	@command -v sby > /dev/null && command -v yosys-abc > /dev/null \
	  || { echo "FORMAL FAIL: sby or yosys-abc not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)/mutant
	@sed 's/pending_regions\[buffer_row\[entry\]\[7:5\]\] = 1.b1;/pending_regions[buffer_row[entry][7:5]] = 1'"'"'b0;/' \
	  rtl/primitive_store.sv > $(FORMAL_BUILD)/mutant/primitive_store.sv
	@! cmp -s rtl/primitive_store.sv $(FORMAL_BUILD)/mutant/primitive_store.sv || { echo "FORMAL FAIL: primitive_store.sv not mutated"; exit 1; }
	@echo "formal-pending: $(foreach run,$(FORMAL_PENDING_TASKS),$(word 1,$(subst :, ,$(run)))) in parallel"
	@$(call FORMAL_SBY,$(FORMAL_BUILD)/mutant) --prefix $(FORMAL_BUILD)/primitive_pending tests/formal/primitive_pending.sby \
	  $(foreach run,$(FORMAL_PENDING_TASKS),$(word 1,$(subst :, ,$(run)))) 2>&1 \
	  | tee $(FORMAL_BUILD)/primitive_pending.log | grep --line-buffered -E '\] DONE' || true
	@failed=0; for run in $(FORMAL_PENDING_TASKS); do \
	  task=$$(echo $$run | cut -d: -f1); expect=$$(echo $$run | cut -d: -f2); check=$$(echo $$run | cut -d: -f3); \
	  dir=$(FORMAL_BUILD)/primitive_pending_$$task; \
	  status=$$(cut -d' ' -f1 $$dir/status 2>/dev/null); \
	  if [ "$$status" = "$$expect" ] && { [ -z "$$check" ] || grep -q "failed assertion primitive_pending\.$$check" $$dir/logfile.txt; }; then \
	    echo "formal-pending: $$task $$status as expected $$(grep -o 'failed assertion .*' $$dir/logfile.txt | head -1)"; \
	  else \
	    echo "FORMAL FAIL: $$task ended $${status:-without a verdict}, expected $$expect$${check:+ on $$check}"; failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ] || { tail -5 $(FORMAL_BUILD)/primitive_pending.log; exit 1; }
	@echo "FORMAL PENDING PASS"
