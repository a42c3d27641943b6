include flow/flow.mk
include flow/picture.mk
include eco/eco.mk
include murphi/model.mk
include tb/bench.mk
include scripts/checks.mk

.DEFAULT_GOAL := test

SIGNOFF_THREADS = 4

# The sign-off subset and the reset check run beside the flow to global
# placement, each with its own log.
.PHONY: test bench
test:
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory bench > build/test_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory reset-xcheck > build/test_reset_xcheck.log 2>&1 & xcheck=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$bench || status=1; cat build/test_bench.log; \
	wait $$xcheck || status=1; cat build/test_reset_xcheck.log; \
	[ $$status -eq 0 ]
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FLOW_BUILD)/global_place.odb

bench:
	signoff run signoff/akermanite_fq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_THREADS)

# SIGN-OFF
# From a clean checkout: A0 to GDS with its hand-off views, then the B0
# rounds on the A0 database. The sign-off command runs on both
# configurations side by side, in both modes at both corners, and our own
# checks cover what it does not measure. Every part runs, and the target
# fails if any fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS  = 5
SIGNOFF_FLAGS =
SIGNOFF_LOGS  = build/signoff_logs

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory $(A0_DB) views
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/akermanite_fq.toml -D flow=$(FLOW_BUILD) -D variant=$(A0_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOGS)/a0.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory b0 || status=1; \
	b0=; if [ -f $(B0_BUILD)/$(lastword $(B0_ROUNDS)).odb ]; then \
	  signoff run signoff/akermanite_fq_b0.toml -D flow=$(FLOW_BUILD) -D b0=$(B0_BUILD) -D round=$(lastword $(B0_ROUNDS)) \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/b0.log 2>&1 & b0=$$!; fi; \
	$(MAKE) --no-print-directory check-floorplan FLOW_DB=$(FLOW_BUILD)/placed.odb || status=1; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(A0_DB) SCAN_BUILD=build/checks/scan_final || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(MAKE) --no-print-directory views-b0 check-views-b0 || status=1; \
	$(MAKE) --no-print-directory report-crossing || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(B0_BUILD)/$(lastword $(B0_ROUNDS)).odb SCAN_BUILD=build/checks/scan_b0 || status=1; \
	wait $$a0 || status=1; cat $(SIGNOFF_LOGS)/a0.log; \
	if [ -n "$$b0" ]; then wait $$b0 || status=1; cat $(SIGNOFF_LOGS)/b0.log; else status=1; fi; \
	exit $$status
