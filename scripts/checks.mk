# RESET X-CHECK
# Four-state simulation of the RTL through reset. Each run passes only on its
# last line RESET XCHECK PASS, and the bad case only on RESET XCHECK FAIL.
XCHECK_BUILD := build/checks/xcheck
XCHECK_RTL    = $(shell jq -r '.files[]' design.json)
XCHECK_MACROS = $(wildcard rtl/macros/*.v)
XCHECK_LIMIT := 120

define xcheck_run
	@command -v iverilog > /dev/null || { echo "$@: iverilog not found"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -o $(XCHECK_BUILD)/$(1).vvp -s reset_xcheck scripts/reset_xcheck.sv $(2) $(XCHECK_MACROS) \
	  > $(XCHECK_BUILD)/$(1).build.log 2>&1 || { cat $(XCHECK_BUILD)/$(1).build.log; exit 1; }
	timeout $(XCHECK_LIMIT) vvp -n $(XCHECK_BUILD)/$(1).vvp > $(XCHECK_BUILD)/$(1).log 2>&1; \
	  echo "exit $$?" >> $(XCHECK_BUILD)/$(1).log
	@grep -E "^(FAIL|NOTE|RESET XCHECK)" $(XCHECK_BUILD)/$(1).log | head -40
endef

.PHONY: reset-xcheck reset-xcheck-bad
reset-xcheck: design.json scripts/reset_xcheck.sv
	@command -v jq > /dev/null || { echo "reset-xcheck: jq not found, design.json cannot be read"; exit 1; }
	$(call xcheck_run,good,$(XCHECK_RTL))
	@[ "$$(grep -E '^RESET XCHECK' $(XCHECK_BUILD)/good.log | tail -1)" = "RESET XCHECK PASS" ] && \
	  grep -qx "exit 0" $(XCHECK_BUILD)/good.log

# A copy of the RTL in which thr_valid has lost its reset.
reset-xcheck-bad: design.json scripts/reset_xcheck.sv tests/cases/reset_xcheck_bad.patch
	@command -v jq > /dev/null || { echo "reset-xcheck-bad: jq not found, design.json cannot be read"; exit 1; }
	rm -rf $(XCHECK_BUILD)/bad_rtl
	mkdir -p $(XCHECK_BUILD)/bad_rtl
	cp -r rtl $(XCHECK_BUILD)/bad_rtl/
	patch -d $(XCHECK_BUILD)/bad_rtl -p1 --no-backup-if-mismatch < tests/cases/reset_xcheck_bad.patch
	$(call xcheck_run,bad,$(addprefix $(XCHECK_BUILD)/bad_rtl/,$(XCHECK_RTL)))
	@grep -E '^RESET XCHECK' $(XCHECK_BUILD)/bad.log | tail -1 | grep -q '^RESET XCHECK FAIL' && \
	  grep -q "^FAIL thr_valid" $(XCHECK_BUILD)/bad.log

# SCAN SHIFT
# The chains of a placed and stitched database are traced, and the netlist
# written from it is simulated in Icarus with cells made from the Liberty.
# SCAN_DB names the database, placed.odb unless given.
SCAN_DB     ?= build/flow/placed.odb
SCAN_BUILD  ?= build/checks/scan
SCAN_LIMIT  := 600
SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
SCAN_LIBS    = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

define scan_run
	@command -v iverilog > /dev/null || { echo "$@: iverilog not found"; exit 1; }
	iverilog -g2012 -o $(SCAN_BUILD)/$(1).vvp -s scan_shift_tb scripts/scan_shift_tb.sv $(2) \
	  $(SCAN_BUILD)/cells.v $(wildcard rtl/macros/*.v) > $(SCAN_BUILD)/$(1).build.log 2>&1 || \
	  { tail -20 $(SCAN_BUILD)/$(1).build.log; exit 1; }
	timeout $(SCAN_LIMIT) vvp -n $(SCAN_BUILD)/$(1).vvp +chains=$(SCAN_BUILD)/lengths.txt \
	  > $(SCAN_BUILD)/$(1).log 2>&1; echo "exit $$?" >> $(SCAN_BUILD)/$(1).log
	@grep -E "^(PASS|FAIL|SCAN SHIFT)" $(SCAN_BUILD)/$(1).log | head -40
endef

.PHONY: scan-netlist scan-shift scan-shift-bad
scan-netlist:
	@test -f $(SCAN_DB) || { echo "scan-netlist: no $(SCAN_DB), run make place first"; exit 1; }
	@test -n "$(SCAN_CHAINS)" || { echo "scan-netlist: flow/config.mk sets no SCAN_CHAINS"; exit 1; }
	@test -n "$(SCAN_LIBS)" || { echo "scan-netlist: no ASAP7 Liberty under $(FLOW_HOME)"; exit 1; }
	rm -rf $(SCAN_BUILD)
	mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(SCAN_DB) SCAN_OUT=$(SCAN_BUILD) SCAN_CHAINS=$(SCAN_CHAINS) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/scan_chains.tcl > $(SCAN_BUILD)/chains.log 2>&1 || \
	  { tail -5 $(SCAN_BUILD)/chains.log; exit 1; }
	grep "^Scan: chain" $(SCAN_BUILD)/chains.log
	awk '{ print $$1, $$2, $$3 }' $(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/lengths.txt
	[ $$(wc -l < $(SCAN_BUILD)/lengths.txt) -eq $(SCAN_CHAINS) ]
	tclsh scripts/scan_cells.tcl $(SCAN_BUILD)/masters.txt $(SCAN_BUILD)/cells.v $(SCAN_LIBS)

scan-shift: scan-netlist scripts/scan_shift_tb.sv
	$(call scan_run,good,$(SCAN_BUILD)/akermanite_fq.v)
	@[ "$$(grep -E '^SCAN SHIFT' $(SCAN_BUILD)/good.log | tail -1)" = "SCAN SHIFT PASS" ] && \
	  grep -qx "exit 0" $(SCAN_BUILD)/good.log

# The same chain description against a netlist with two chains crossed, and
# against one whose first clock gate ignores scan_en. Both must fail.
scan-shift-bad: scan-netlist scripts/scan_shift_tb.sv tests/cases/scan_chain_bad.tcl tests/cases/scan_gate_bad.tcl
	tclsh tests/cases/scan_chain_bad.tcl $(SCAN_BUILD)/akermanite_fq.v $(SCAN_BUILD)/chains.txt $(SCAN_BUILD)/crossed.v
	$(call scan_run,crossed,$(SCAN_BUILD)/crossed.v)
	tclsh tests/cases/scan_gate_bad.tcl $(SCAN_BUILD)/akermanite_fq.v $(SCAN_BUILD)/gate.v
	$(call scan_run,gate,$(SCAN_BUILD)/gate.v)
	@[ "$$(grep -E '^SCAN SHIFT' $(SCAN_BUILD)/crossed.log | tail -1)" = "SCAN SHIFT FAIL (2 chains)" ] && \
	  grep -q "^FAIL chain 3:" $(SCAN_BUILD)/crossed.log && grep -q "^FAIL chain 4:" $(SCAN_BUILD)/crossed.log
	@grep -E '^SCAN SHIFT' $(SCAN_BUILD)/gate.log | tail -1 | grep -q '^SCAN SHIFT FAIL'

# CLOCK CROSSING SKEW
# The worst slack each way between clk and ctl_clk, from the corner views of
# A0 and of the last B0 round, and the pin-to-pin skew that it leaves.
.PHONY: report-crossing report-crossing-bad
report-crossing: $(call view_files,$(VIEW_DIR)) $(call view_files,$(B0_VIEW_DIR))
	tclsh scripts/crossing_skew.tcl A0 $(VIEW_DIR) B0 $(B0_VIEW_DIR)

# One file with an unread line and one left out.
report-crossing-bad: tests/cases/crossing_bad/akermanite_fq_crossing_slow.txt
	! tclsh scripts/crossing_skew.tcl bad tests/cases/crossing_bad > build/crossing_bad.log
	cat build/crossing_bad.log
	grep -q "^FAIL crossing: bad has no tests/cases/crossing_bad/akermanite_fq_crossing_fast.txt" build/crossing_bad.log
	grep -q "^FAIL crossing: .*unread line" build/crossing_bad.log
	grep -q "^CROSSING FAIL" build/crossing_bad.log
