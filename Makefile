include flow/flow.mk
include murphi/model.mk
include tb/bench.mk
include scripts/checks.mk

.DEFAULT_GOAL := test

SIGNOFF_THREADS = 4

.PHONY: test bench
test: bench ci-flow reset-xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FLOW_BUILD)/global_place.odb

bench:
	signoff run signoff/akermanite_fq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_THREADS)
