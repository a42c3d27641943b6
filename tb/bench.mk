# BENCH AGAINST A SPOILED TOP

BENCH_FAULTS_BUILD := build/bench_faults
BENCH_FAULTS_JOBS := 4
BENCH_FAULTS_LIMIT := 60
BENCH_FAULTS_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_FAULTS_RTL := $(filter-out rtl/akermanite_fq.sv,$(shell jq -r '.files[]' design.json))
BENCH_FAULTS_TB := $(shell jq -r '.bench.files[]' design.json)
BENCH_FAULTS_SHELL := tests/cases/fq_fault_shell.sv

# Each fault of the shell and the run that must fail on it. Fault 0 leaves the
# ports alone, and every run named here must pass with it. The allowed changes
# stay within the specification, and each run named with them must pass.
BENCH_FAULTS := 1:workload 2:workload 3:workload 4:workload 5:workload 6:filter \
                7:throttle 8:registers 9:promote 10:workload 11:workload 12:registers \
                13:workload 14:workload 15:workload 16:workload 17:workload 18:lookup 19:registers \
                20:lookup 22:workload 23:lookup
BENCH_FAULTS_CLEAN := $(sort $(foreach pair,$(BENCH_FAULTS),$(word 2,$(subst :, ,$(pair)))))
BENCH_ALLOWED := 21:workload 21:lookup 21:completion 21:promote 21:core_reset 21:random

.PHONY: bench-faults

$(BENCH_FAULTS_BUILD):
	mkdir -p $@

# The shell takes the top's name, so the real top is renamed.
$(BENCH_FAULTS_BUILD)/akermanite_fq_core.sv: rtl/akermanite_fq.sv | $(BENCH_FAULTS_BUILD)
	sed -e 's/^module akermanite_fq\b/module akermanite_fq_core/' $< > $@.tmp
	grep -q '^module akermanite_fq_core\b' $@.tmp
	mv $@.tmp $@

$(BENCH_FAULTS_BUILD)/obj/bench: $(BENCH_FAULTS_BUILD)/akermanite_fq_core.sv $(BENCH_FAULTS_SHELL) \
                                 $(BENCH_FAULTS_RTL) $(BENCH_FAULTS_TB) design.json
	@command -v jq > /dev/null || { echo "bench-faults: jq not found, design.json cannot be read"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_FAULTS_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module akermanite_fq_tb --Mdir $(@D) -o bench \
	  $(BENCH_FAULTS_RTL) $< $(BENCH_FAULTS_SHELL) $(BENCH_FAULTS_TB) \
	  > $(BENCH_FAULTS_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_FAULTS_BUILD)/build.log; exit 1; }

# A faulty run passes only on a last bench line of BENCH FAIL, and a clean or
# allowed run only on BENCH PASS with no BENCH FAIL. A crash or a time-out
# fails either.
bench-faults: $(BENCH_FAULTS_BUILD)/obj/bench
	@test -n "$(BENCH_FAULTS_PERIOD)" || { echo "bench-faults: no clock period in design.json"; exit 1; }
	@failed=0; \
	for item in $(addprefix pass:0:,$(BENCH_FAULTS_CLEAN)) $(addprefix pass:,$(BENCH_ALLOWED)) \
	            $(addprefix fail:,$(BENCH_FAULTS)); do \
	  expect=$${item%%:*}; pair=$${item#*:}; fault=$${pair%%:*}; test=$${pair#*:}; \
	  log=$(BENCH_FAULTS_BUILD)/fault$$fault.$$test.log; \
	  timeout $(BENCH_FAULTS_LIMIT) $< +test=$$test +fault=$$fault +period_ns=$(BENCH_FAULTS_PERIOD) > $$log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  first=$$(grep -m1 'CHECK FAIL' $$log); \
	  if [ $$expect = pass ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "bench-faults: fault $$fault, test $$test: BENCH PASS"; \
	  elif [ $$expect = fail ] && [ "$$last" = "BENCH FAIL" ]; then \
	    echo "bench-faults: fault $$fault, test $$test: BENCH FAIL, $${first#CHECK FAIL }"; \
	  else \
	    echo "bench-faults: fault $$fault, test $$test: FAIL, expected a $$expect, bench ended with '$${last:-no verdict}', see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
