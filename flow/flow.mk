FLOW_BUILD    = build/flow
FLOW_THREADS  = 8
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/akermanite_fq/base
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7

# The A0 database is the result of the closure ECO (make eco) on the routed
# database: Vt swaps, and any slew and hold buffers with their nets routed
# while every other wire is held (runs/eco_routing.rst).
ECO_THREADS   = 8
A0_VARIANT    = eco
A0_RESULTS    = $(FLOW_BUILD)/results/asap7/akermanite_fq/$(A0_VARIANT)
A0_DB         = $(FLOW_BUILD)/eco.odb
ECO_RESULTS   = $(FLOW_BUILD)/results/asap7/akermanite_fq/eco

# The platform's list, which the command line replaces, and DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Up to placement only setup is repaired, so the slow corner alone (CORNER in
# the configuration) is loaded. Two corners took global placement from 310 s to 450 s.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS=

FLOW_SLOW_LIBS = $(filter-out %FAKE.lib,$(foreach vt,LVT SLVT,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_64x28 fakeram7_64x256 fakeram7_256x32,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
FLOW_OPENROAD = FLOW_LIBS='$(FLOW_SLOW_LIBS)' openroad -no_init -no_splash -exit

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each stamp holds a
# hash of its inputs, of any settings given as the third argument and of the
# stamp before it, and is rewritten only when that hash changes.
FLOW_SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) flow/fq_clock_gate.sv flow/synth.tcl flow/abc.script \
  flow/config.mk
FLOW_FLOORPLAN_INPUTS = flow/akermanite_fq.sdc $(sort $(wildcard constraints/*.sdc)) flow/floorplan.tcl \
  flow/macros.tcl flow/scan_replace.tcl flow/pdn.tcl flow/pins.tcl flow/layer_rc.tcl
FLOW_PLACE_INPUTS     = flow/scan_stitch.tcl flow/supplies.tcl

define flow_stamp
	@mkdir -p $(@D)
	@{ $(if $(2),cat $(2);) sha256sum $(1); echo 'ENTRIES=$(ENTRIES) $(FLOW_DONT_USE)$(if $(3), $(3))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: flow-inputs
flow-inputs:

$(FLOW_BUILD)/synth.stamp: flow-inputs
	$(call flow_stamp,$(FLOW_SYNTH_INPUTS))

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp flow-inputs
	$(call flow_stamp,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_BUILD)/synth.stamp)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.stamp flow-inputs
	$(call flow_stamp,$(FLOW_PLACE_INPUTS),$(FLOW_BUILD)/floorplan.stamp)

# STAGES
.PHONY: synth floorplan global-place place
synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
global-place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.stamp
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@

# The SDC is read again here, so that a change of constraints alone needs no
# new synthesis. The macros are placed with the floorplan, so the stock macro
# placement step has nothing to do.
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp $(FLOW_BUILD)/synth.odb
	cp flow/akermanite_fq.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan
	cp $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# The floorplan places every pin, so the stock steps that place the pins have nothing to do.
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/place.stamp $(FLOW_BUILD)/floorplan.odb
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/global_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

# CLOCK TREE AND ROUTING
# These stages start from placed.odb, which the ORFS results hold as 3_place.
include flow/route.mk
ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ROUTE_SETTINGS)

FLOW_CTS_INPUTS          = flow/route.mk flow/cts.tcl flow/cts_repair.tcl flow/report_timing.tcl
FLOW_GLOBAL_ROUTE_INPUTS = flow/global_route.tcl flow/global_route_report.tcl

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp flow-inputs
	$(call flow_stamp,$(FLOW_CTS_INPUTS),$(FLOW_BUILD)/place.stamp)

$(FLOW_BUILD)/global_route.stamp: $(FLOW_BUILD)/cts.stamp flow-inputs
	$(call flow_stamp,$(FLOW_GLOBAL_ROUTE_INPUTS),$(FLOW_BUILD)/cts.stamp)

.PHONY: cts global-route route final
cts: $(FLOW_BUILD)/cts.odb
global-route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/routed.odb
final: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp $(FLOW_BUILD)/placed.odb
	$(ORFS_ROUTE) do-4_1_cts do-4_cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.stamp $(FLOW_BUILD)/cts.odb
	$(ORFS_ROUTE) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# Detailed routing with antenna repair, then filler cells. Detailed routing
# takes most of the run and gets 12 threads. Its result depends on the
# thread count, so the count is fixed here.
ROUTE_THREADS = 12

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/global_route.odb
	$(ORFS_ROUTE) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# Final reports with extracted parasitics, and the GDS.
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/routed.odb
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.odb $@

# Routing usage by gcell after global routing, with the fill buffer pin edges,
# and its picture. OpenROAD fills its heat maps only with the GUI running, so
# the GUI runs offscreen.
.PHONY: report-congestion
report-congestion: $(FLOW_BUILD)/global_route.odb
	FLOW_DB=$< FLOW_MAP=$(FLOW_BUILD)/congestion_map.csv QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 1 -gui flow/congestion_map.tcl > $(FLOW_BUILD)/congestion.log 2>&1
	grep -E "gcells" $(FLOW_BUILD)/congestion.log
	FLOW_DB=$< FLOW_BOXES=$(FLOW_BUILD)/global_route.boxes $(FLOW_OPENROAD) flow/layout_boxes.tcl
	klayout -zz -rd boxes=$(FLOW_BUILD)/global_route.boxes -rd heatmap=$(FLOW_BUILD)/congestion_map.csv \
	  -rd image=$(FLOW_BUILD)/congestion.png -r flow/congestion_image.py

# CHECKS
# ci-flow stops at global placement. The other targets judge placed.odb
# unless FLOW_DB names another database.
FLOW_DB   ?= $(FLOW_BUILD)/placed.odb
FLOW_SDCS  = flow/akermanite_fq.sdc constraints/func.sdc constraints/shift.sdc

.PHONY: ci-flow check-flow check-flow-bad check-floorplan check-floorplan-bad report-place
ci-flow:
	$(MAKE) --no-print-directory global-place
	status=0; \
	$(MAKE) --no-print-directory check-flow FLOW_DB=$(FLOW_BUILD)/global_place.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOW_DB=$(FLOW_BUILD)/global_place.odb || status=1; \
	signoff run signoff/akermanite_fq.toml --early $(FLOW_BUILD)/global_place.odb || status=1; \
	exit $$status

# One session for each SDC and one for the layout, two threads each.
check-flow: $(FLOW_DB)
	@mkdir -p $(FLOW_BUILD)/checks
	@for sdc in $(FLOW_SDCS); do \
	  FLOW_SDC=$$sdc FLOW_DB=$(FLOW_DB) $(FLOW_OPENROAD) -threads 2 flow/check_flow.tcl \
	    > $(FLOW_BUILD)/checks/$$(basename $$sdc).log 2>&1 & \
	done; \
	FLOW_DB=$(FLOW_DB) $(FLOW_OPENROAD) -threads 2 flow/check_flow.tcl > $(FLOW_BUILD)/checks/layout.log 2>&1; \
	wait; \
	grep -h -E "^(PASS|FAIL|NOTE) |^Error" $(FLOW_BUILD)/checks/*.log; \
	! grep -q -E "^FAIL |^Error|FLOW CHECK FAIL" $(FLOW_BUILD)/checks/*.log && \
	[ $$(grep -l "FLOW CHECK PASS" $(FLOW_BUILD)/checks/*.log | wc -l) -eq 4 ]

# A planted SDC and planted layout faults must each be reported.
check-flow-bad: $(FLOW_DB)
	FLOW_DB=$(FLOW_DB) BAD_DB=$(FLOW_BUILD)/flow_bad.odb $(FLOW_OPENROAD) tests/cases/flow_bad.tcl
	! FLOW_SDC=tests/cases/flow_bad.sdc FLOW_DB=$(FLOW_BUILD)/flow_bad.odb $(FLOW_OPENROAD) flow/check_flow.tcl \
	  > $(FLOW_BUILD)/flow_bad.log 2>&1
	! FLOW_DB=$(FLOW_BUILD)/flow_bad.odb $(FLOW_OPENROAD) flow/check_flow.tcl >> $(FLOW_BUILD)/flow_bad.log 2>&1
	grep -E "^(PASS|FAIL) " $(FLOW_BUILD)/flow_bad.log
	for item in matched constrained macros supply_pins; do \
	  grep -q "^FAIL $$item" $(FLOW_BUILD)/flow_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done

check-floorplan: $(FLOW_DB)
	FLOW_DB=$(FLOW_DB) $(FLOW_OPENROAD) -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The planted faults must each be reported, and the check must fail.
check-floorplan-bad: $(FLOW_DB)
	FLOW_DB=$(FLOW_DB) BAD_DB=$(FLOW_BUILD)/floorplan_bad.odb $(FLOW_OPENROAD) tests/cases/floorplan_bad.tcl
	! FLOW_DB=$(FLOW_BUILD)/floorplan_bad.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/floorplan_bad.log 2>&1
	cat $(FLOW_BUILD)/floorplan_bad.log
	for item in fill_orientation fill_gap fill_channel keepouts pin_side north_pins scan_cells chains; do \
	  grep -q "^FAIL $$item" $(FLOW_BUILD)/floorplan_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done

# Slack at the slow corner, the lookup loop, and a picture of the placement.
report-place: $(FLOW_DB)
	FLOW_DB=$(FLOW_DB) $(FLOW_OPENROAD) -threads $(FLOW_THREADS) flow/report_place.tcl > $(FLOW_BUILD)/place_timing.rpt
	grep -E "^cells|^worst slack|^tns|lookup loop" $(FLOW_BUILD)/place_timing.rpt
	FLOW_DB=$(FLOW_DB) FLOW_BOXES=$(FLOW_BUILD)/placed.boxes $(FLOW_OPENROAD) flow/layout_boxes.tcl
	klayout -zz -rd boxes=$(FLOW_BUILD)/placed.boxes -rd image=$(FLOW_BUILD)/placed.png -r flow/layout_image.py

# HAND-OFF VIEWS
# GDS, LEF and netlist come from one session, and the Liberty, SPEF and
# functional SDC of each corner from a session of its own. OpenSTA keeps every
# constraint that it has read, so the shift SDC of a corner is written in a
# further session on that corner's SPEF. The kit's extraction rules hold one
# RC corner, so both SPEF files come from the same model.
VIEW_DIR       = $(FLOW_BUILD)/views
FLOW_FAST_LIBS = $(filter-out %FAKE.lib,$(foreach vt,LVT SLVT,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*))) \
  $(foreach macro,fakeram7_64x28 fakeram7_64x256 fakeram7_256x32,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
FLOW_LIBS_slow = $(FLOW_SLOW_LIBS)
FLOW_LIBS_fast = $(FLOW_FAST_LIBS)
VIEW_OPENROAD  = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/views.tcl
view_files     = $(addprefix $(1)/akermanite_fq,.gds .lef _slow.lib _fast.lib _shift_slow.sdc _shift_fast.sdc)

# The views of one database, from its folder, database, GDS and functional SDCs.
define view_rules
$(1)/akermanite_fq.gds: $(2)
	@mkdir -p $$(@D)
	cp $(3) $$@

$(1)/akermanite_fq.lef: $(2) flow/views.tcl
	@mkdir -p $$(@D)
	VIEW_CORNER=none VIEW_DIR=$(1) FLOW_DB=$(2) FLOW_LIBS='$(FLOW_SLOW_LIBS)' $(VIEW_OPENROAD) \
	  > $(1)/views_none.log 2>&1 || { tail -20 $(1)/views_none.log; exit 1; }
	grep -q "^LEF: M7 obstructed outside" $(1)/views_none.log
	test -s $(1)/akermanite_fq.v

$(1)/akermanite_fq_%.lib: $(2) flow/views.tcl $(4) constraints/common.sdc
	@mkdir -p $$(@D)
	VIEW_CORNER=$$* VIEW_MODE=func VIEW_DIR=$(1) FLOW_DB=$(2) VIEW_SDC='$(4)' \
	  FLOW_RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules FLOW_LIBS='$$(FLOW_LIBS_$$*)' $(VIEW_OPENROAD) \
	  > $(1)/views_func_$$*.log 2>&1 || { tail -20 $(1)/views_func_$$*.log; exit 1; }
	test -s $(1)/akermanite_fq_$$*.spef && test -s $(1)/akermanite_fq_func_$$*.sdc && test -s $(1)/akermanite_fq_crossing_$$*.txt

$(1)/akermanite_fq_shift_%.sdc: $(1)/akermanite_fq_%.lib constraints/shift.sdc constraints/common.sdc
	VIEW_CORNER=$$* VIEW_MODE=shift VIEW_DIR=$(1) FLOW_DB=$(2) VIEW_SDC=constraints/shift.sdc \
	  FLOW_LIBS='$$(FLOW_LIBS_$$*)' $(VIEW_OPENROAD) \
	  > $(1)/views_shift_$$*.log 2>&1 || { tail -20 $(1)/views_shift_$$*.log; exit 1; }
endef
$(eval $(call view_rules,$(VIEW_DIR),$(A0_DB),$(A0_RESULTS)/6_final.gds,constraints/func.sdc))

.PHONY: views
views: $(call view_files,$(VIEW_DIR))

# VIEW CHECK
# Every view is read back in a fresh session and compared with the database.
# LEF, netlist, GDS and both Liberty files share one session, and the SPEF
# and SDC of each mode and corner get a session each on the linked netlist,
# at most three at a time.
VIEW_KIT_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x28 fakeram7_64x256 fakeram7_256x32,$(FLOW_PLATFORM)/lef/$(macro).lef)
VIEW_CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 1 scripts/check_views.tcl

# The check of one view set, from its folder, database and functional SDCs.
# It succeeds only with VIEWS CHECK PASS.
define check_views
rm -rf $(1)/checks; mkdir -p $(1)/checks; \
for wave in "layout:slow func:slow func:fast" "shift:slow shift:fast"; do \
  for part in $$wave; do \
    mode=$${part%:*}; corner=$${part#*:}; \
    if [ $$mode = shift ]; then sdc=constraints/shift.sdc; else sdc='$(3)'; fi; \
    if [ $$corner = fast ]; then libs='$(FLOW_FAST_LIBS)'; else libs='$(FLOW_SLOW_LIBS)'; fi; \
    VIEW_DIR=$(1) FLOW_DB=$(2) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC="$$sdc" FLOW_LIBS="$$libs" \
      VIEW_KIT_LEFS='$(VIEW_KIT_LEFS)' $(VIEW_CHECK_OPENROAD) > $(1)/checks/$${mode}_$$corner.log 2>&1 & \
  done; \
  wait; \
done; \
status=0; \
for log in $(1)/checks/*.log; do \
  grep -h -E "^(PASS|FAIL|NOTE) " $$log; \
  [ "$$(grep "^VIEWS CHECK" $$log | tail -1)" = "VIEWS CHECK PASS" ] || status=1; \
  grep -q "^VIEWS CHECK" $$log || echo "FAIL $$(basename $$log .log): the session gave no verdict"; \
done; \
if [ $$status -eq 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; fi; \
[ $$status -eq 0 ]
endef

.PHONY: check-views check-views-bad
check-views: $(call view_files,$(VIEW_DIR))
	@$(call check_views,$(VIEW_DIR),$(A0_DB),constraints/func.sdc)

# A copy of the A0 views with planted faults and one view left out. Each
# must be reported, and the check must fail.
VIEW_BAD_DIR = $(VIEW_DIR)_bad

check-views-bad: $(call view_files,$(VIEW_DIR)) tests/cases/views_bad.tcl
	VIEW_DIR=$(VIEW_DIR) BAD_DIR=$(VIEW_BAD_DIR) openroad -no_init -no_splash -exit tests/cases/views_bad.tcl
	! ( $(call check_views,$(VIEW_BAD_DIR),$(A0_DB),constraints/func.sdc) ) > $(VIEW_BAD_DIR)/check.log 2>&1
	cat $(VIEW_BAD_DIR)/check.log
	for item in lef_pins lef_m7 liberty_slow sdc_func_fast sdc_shift_slow netlist_instances; do \
	  grep -q "^FAIL $$item:" $(VIEW_BAD_DIR)/check.log || { echo "not caught: $$item"; exit 1; }; \
	done
	grep -q "^VIEWS CHECK FAIL" $(VIEW_BAD_DIR)/check.log

# ROUTED CHECKS
# SLVT share, the M7 reservation, and clock insertion and skew at each
# corner, on the final database with its extracted parasitics.
ROUTED_SDC ?= constraints/func.sdc

.PHONY: check-routed
check-routed: $(A0_DB)
	@mkdir -p $(FLOW_BUILD)/checks
	@for corner in slow fast; do \
	  FLOW_CORNER=$$corner FLOW_DB=$< FLOW_SDC=$(ROUTED_SDC) FLOW_SPEF=$(A0_RESULTS)/6_final.spef \
	    FLOW_PENDING=signoff/pending FLOW_LIBS="$$( [ $$corner = slow ] && echo '$(FLOW_SLOW_LIBS)' || echo '$(FLOW_FAST_LIBS)')" \
	    openroad -no_init -no_splash -exit -threads 4 scripts/check_routed.tcl > $(FLOW_BUILD)/checks/routed_$$corner.log 2>&1 & \
	done; wait
	@grep -h -E "^(PASS|FAIL|NOTE|MISS) |^ROUTED CHECK" $(FLOW_BUILD)/checks/routed_slow.log $(FLOW_BUILD)/checks/routed_fast.log
	@if [ "$$(cat $(FLOW_BUILD)/checks/routed_slow.log $(FLOW_BUILD)/checks/routed_fast.log | grep -c '^NOTE clock_skew: .*, met$$')" = 2 ] && \
	  grep -q '^clock_skew ' signoff/pending; then echo "FAIL clock_skew: both corners meet the target, remove the row from signoff/pending"; exit 1; fi
	@[ "$$(grep '^ROUTED CHECK' $(FLOW_BUILD)/checks/routed_slow.log)" = "ROUTED CHECK PASS" ] && \
	  [ "$$(grep '^ROUTED CHECK' $(FLOW_BUILD)/checks/routed_fast.log)" = "ROUTED CHECK PASS" ]

# The planted faults must each be reported, and the check must fail.
.PHONY: check-routed-bad
check-routed-bad: $(A0_DB)
	@mkdir -p $(FLOW_BUILD)/checks
	FLOW_DB=$< BAD_DB=$(FLOW_BUILD)/routed_bad.odb $(FLOW_OPENROAD) tests/cases/routed_bad.tcl
	! FLOW_CORNER=slow FLOW_DB=$(FLOW_BUILD)/routed_bad.odb FLOW_SDC=tests/cases/routed_bad.sdc \
	  FLOW_SPEF=$(A0_RESULTS)/6_final.spef FLOW_PENDING=tests/cases/routed_bad.pending FLOW_LIBS='$(FLOW_SLOW_LIBS)' \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_routed.tcl > $(FLOW_BUILD)/checks/routed_bad.log 2>&1
	grep -E "^(PASS|FAIL|NOTE) |^ROUTED CHECK" $(FLOW_BUILD)/checks/routed_bad.log
	for item in slvt_share m7_reservation insertion_match clock_skew; do \
	  grep -q "^FAIL $$item" $(FLOW_BUILD)/checks/routed_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	grep -q "^FAIL m7_reservation: .* planted_band_wire" $(FLOW_BUILD)/checks/routed_bad.log

# A picture of the routed layout, M2 to M7, from the final GDS.
.PHONY: report-routed
report-routed: $(A0_DB)
	klayout -zz -rd gds=$(A0_RESULTS)/6_final.gds -rd image=$(FLOW_BUILD)/routed.png -r flow/gds_image.py

# CLOSURE ECO
# Setup repair on the final database with the parasitics of its final report
# (eco/repair.tcl, which the B0 rounds share), as the ORFS variant eco, on
# which the stock final steps run. At A0 it swaps LVT cells on the paths that
# miss the margin for their SLVT twins, which keep every pin shape. Design
# repair buffers or splits any net whose loads see more than 88% of the
# slew limit, since detailed routing can leave a buffered net over it. Hold
# is repaired with no margin, except on paths from input ports, which this
# session reads up to 5.5 ps better than sign-off and which are repaired to
# 6 ps. The nets of new buffers are routed as in the B0 rounds, with every
# other wire held.
FLOW_ECO_INPUTS = eco/repair.tcl eco/route_nets.tcl eco/check_routes.tcl eco/wire_shapes.tcl scripts/open_block.tcl
FLOW_ECO_SETTINGS = ECO_SDC=flow/akermanite_fq.sdc ECO_BUDGET=0 \
  ECO_REPAIR_DESIGN=1 ECO_SLEW_MARGIN=12 ECO_CAP_MARGIN=10 ECO_SETUP_SEQUENCE=vt_swap \
  ECO_HOLD_MARGIN=0 ECO_PORT_HOLD_MARGIN=6 ECO_ROUTE=1
ORFS_ECO        = $(ORFS_ROUTE) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/global_route.stamp flow-inputs
	$(call flow_stamp,$(FLOW_ECO_INPUTS),$(FLOW_BUILD)/global_route.stamp,$(FLOW_ECO_SETTINGS))

.PHONY: eco
eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp $(FLOW_BUILD)/final.odb
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) ECO_START=$(CURDIR)/$(FLOW_BUILD)/final.odb ECO_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef \
	  $(FLOW_ECO_SETTINGS) RUN_SCRIPT=eco/repair.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $@
	grep -E "^ECO " $(FLOW_BUILD)/logs/asap7/akermanite_fq/eco/6_0_eco.log
