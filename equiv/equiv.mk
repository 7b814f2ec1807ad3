# EQUIVALENCE TO THE FROZEN RTL
EQUIV_BUILD := build/equiv
EQUIV_TESTS ?= latency formats

.PHONY: equiv equiv-reference equiv-fault

equiv:
	EQUIV_TESTS="$(EQUIV_TESTS)" equiv/check.sh . $(EQUIV_BUILD)

# Rewrites tests/cases/frozen_trace_*.txt from the commit in rtl/FROZEN.
equiv-reference:
	@commit=$$(grep -E '^[0-9a-f]{40}$$' rtl/FROZEN) && git cat-file -e "$$commit^{commit}" && \
	rm -rf $(EQUIV_BUILD)/reference && mkdir -p $(EQUIV_BUILD)/reference && \
	git archive $$commit rtl | tar -x -C $(EQUIV_BUILD)/reference && \
	equiv/make_trace.sh $(EQUIV_BUILD)/reference $(EQUIV_BUILD)/bench_frozen tests/cases/frozen_trace \
	  "the frozen RTL, commit $$commit" $(EQUIV_TESTS)

equiv-fault:
	EQUIV_TESTS="$(EQUIV_TESTS)" equiv/fault.sh $(EQUIV_BUILD)/fault
