# Formal proofs of the APB counters

SBY ?= sby
FORMAL_BUILD := build/formal
COUNTER_SBY := formal/apb_counter.sby
COUNTER_RUN := $(FORMAL_BUILD)/apb_counter
COUNTER_COVER_RUN := $(FORMAL_BUILD)/apb_counter_cover
COUNTER_MUTANT_DIR := $(FORMAL_BUILD)/apb_counter_mutant

# Sign-off mutant 11 as a source edit: bit 0 of the adder's tests_high
# operand stuck at 0, on the update of the tests counter's upper word.
COUNTER_MUTANT_EDIT := 85s/tests_high <= tests_high + /tests_high <= {tests_high[31:1], 1'b0} + /

.PHONY: formal-apb-counter formal-apb-counter-mutant

# Prove the counters by k-induction, then reach every cover
formal-apb-counter:
	@set -e; \
	start=$$SECONDS; \
	mkdir -p $(FORMAL_BUILD); \
	echo "formal-apb-counter: k-induction with smtbmc z3 in $(COUNTER_RUN)"; \
	$(SBY) -f -d $(COUNTER_RUN) $(COUNTER_SBY) prove || true; \
	read -r proof_status proof_rest < $(COUNTER_RUN)/status || proof_status=MISSING; \
	echo "formal-apb-counter: proof $$proof_status"; \
	echo "formal-apb-counter: covers with smtbmc z3 in $(COUNTER_COVER_RUN)"; \
	$(SBY) -f -d $(COUNTER_COVER_RUN) $(COUNTER_SBY) cover || true; \
	read -r cover_status cover_rest < $(COUNTER_COVER_RUN)/status || cover_status=MISSING; \
	echo "formal-apb-counter: covers $$cover_status"; \
	elapsed=$$((SECONDS - start)); \
	if [ "$$proof_status" != PASS ] || [ "$$cover_status" != PASS ]; then \
	  echo "formal-apb-counter: FAIL after $$elapsed s"; \
	  exit 1; \
	fi; \
	echo "formal-apb-counter: PASS in $$elapsed s"

# Run the same proof on the mutated RTL, which must fail
formal-apb-counter-mutant:
	@set -e; \
	start=$$SECONDS; \
	mkdir -p $(COUNTER_MUTANT_DIR); \
	echo "formal-apb-counter-mutant: applying mutant 11 to a copy of rtl/elda_apb_regs.sv"; \
	sed "$(COUNTER_MUTANT_EDIT)" rtl/elda_apb_regs.sv > $(COUNTER_MUTANT_DIR)/elda_apb_regs.sv; \
	if cmp -s rtl/elda_apb_regs.sv $(COUNTER_MUTANT_DIR)/elda_apb_regs.sv; then \
	  echo "formal-apb-counter-mutant: FAIL, the edit matched no line"; \
	  exit 1; \
	fi; \
	diff rtl/elda_apb_regs.sv $(COUNTER_MUTANT_DIR)/elda_apb_regs.sv || true; \
	echo "formal-apb-counter-mutant: k-induction with smtbmc z3 in $(COUNTER_MUTANT_DIR)/prove"; \
	$(SBY) -f -d $(COUNTER_MUTANT_DIR)/prove $(COUNTER_SBY) mutant || true; \
	read -r mutant_status mutant_rest < $(COUNTER_MUTANT_DIR)/prove/status || mutant_status=MISSING; \
	elapsed=$$((SECONDS - start)); \
	if [ "$$mutant_status" != FAIL ]; then \
	  echo "formal-apb-counter-mutant: FAIL, the proof gave $$mutant_status after $$elapsed s"; \
	  exit 1; \
	fi; \
	if ! grep -E "summary: +failed assertion|counterexample trace" $(COUNTER_MUTANT_DIR)/prove/logfile.txt; then \
	  echo "formal-apb-counter-mutant: FAIL, no failed assertion in the log"; \
	  exit 1; \
	fi; \
	echo "formal-apb-counter-mutant: PASS, the proof fails on the mutant ($$elapsed s)"
