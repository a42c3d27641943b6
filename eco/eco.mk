# B0 TIMING ECO
# Each round is a script eco/roundN.tcl, which sets the round's choices and
# runs eco/repair.tcl, on a copy of the database that the round before it
# left, the first round on the A0 database. A round is the ORFS variant of its
# name under B0_BUILD, where signoff/akermanite_fq_b0.toml finds it, and gets
# the stock final steps. A round that adds cells routes their nets with the
# detailed router, whose result depends on the thread count, so the count is
# fixed here.
B0_BUILD     = build/b0
B0_THREADS   = 12
B0_START     = $(A0_DB)
B0_SDCS      = constraints/b0/periods.sdc flow/akermanite_fq.sdc
B0_SDC_FILES = $(B0_SDCS) constraints/func.sdc constraints/common.sdc
B0_ROUNDS    = $(patsubst eco/%.tcl,%,$(sort $(wildcard eco/round*.tcl)))
B0_STARTS    = $(B0_START) $(addprefix $(B0_BUILD)/,$(addsuffix .odb,$(B0_ROUNDS)))
B0_START_SPEF = $(A0_RESULTS)/6_final.spef
B0_SPEFS     = $(B0_START_SPEF) $(foreach round,$(B0_ROUNDS),$(call b0_results,$(round))/6_final.spef)
ORFS_B0      = $(ORFS_ROUTE) WORK_HOME=$(CURDIR)/$(B0_BUILD) NUM_CORES=$(B0_THREADS)

# A small trial round repairs only about this many setup endpoints and adds
# at most this many hold buffers. Empty repairs everything.
B0_ENDPOINTS =

b0_results = $(B0_BUILD)/results/asap7/akermanite_fq/$(1)
b0_log     = $(B0_BUILD)/logs/asap7/akermanite_fq/$(1)/6_0_eco.log

# The start and its SPEF are copied into the round's folder, so that the
# round can be compared with it after the start has been rebuilt.
define b0_round
.PHONY: b0-$(1)
b0-$(1): $(B0_BUILD)/$(1).odb

$(B0_BUILD)/$(1).odb: $(2) eco/$(1).tcl $(FLOW_ECO_INPUTS) $(B0_SDC_FILES)
	rm -rf $(call b0_results,$(1))
	mkdir -p $(call b0_results,$(1))
	cp $(2) $(call b0_results,$(1))/eco_start.odb
	cp $(3) $(call b0_results,$(1))/eco_start.spef
	$(ORFS_B0) FLOW_VARIANT=$(1) RUN_SCRIPT=eco/$(1).tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START=$(CURDIR)/$(call b0_results,$(1))/eco_start.odb ECO_SPEF=$(CURDIR)/$(call b0_results,$(1))/eco_start.spef \
	  ECO_SDC='$(B0_SDCS)' ECO_ENDPOINTS=$(B0_ENDPOINTS) run
	cp $(call b0_results,$(1))/6_1_fill.sdc $(call b0_results,$(1))/5_route.sdc
	$(ORFS_B0) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
	cp $(call b0_results,$(1))/6_final.odb $$@
	grep -E "^ECO " $(call b0_log,$(1))
endef
$(foreach index,$(shell seq $(words $(B0_ROUNDS))),\
  $(eval $(call b0_round,$(word $(index),$(B0_ROUNDS)),$(word $(index),$(B0_STARTS)),$(word $(index),$(B0_SPEFS)))))

.PHONY: b0
b0: $(B0_BUILD)/$(lastword $(B0_ROUNDS)).odb

# ECO CHECK
# Added cell area, macros and the power grid of the last round against A0.
# ECO_A0_DB and ECO_B0_DB name other databases.
ECO_A0_DB ?= $(B0_START)
ECO_B0_DB ?= $(B0_BUILD)/$(lastword $(B0_ROUNDS)).odb
ECO_CHECKS = $(B0_BUILD)/checks

.PHONY: check-eco check-eco-bad
check-eco: $(ECO_A0_DB) $(ECO_B0_DB)
	@mkdir -p $(ECO_CHECKS)
	ECO_A0_DB=$(ECO_A0_DB) ECO_B0_DB=$(ECO_B0_DB) openroad -no_init -no_splash -exit -threads 1 scripts/check_eco.tcl \
	  > $(ECO_CHECKS)/eco.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|NOTE) |^ECO CHECK" $(ECO_CHECKS)/eco.log; \
	grep "^REROUTED " $(ECO_CHECKS)/eco.log > $(ECO_CHECKS)/rerouted.txt; \
	[ $$status -eq 0 ] && [ "$$(grep '^ECO CHECK' $(ECO_CHECKS)/eco.log)" = "ECO CHECK PASS" ]

# A copy of the B0 database with a moved macro, a removed strap, a removed
# signal wire without a reroute reason and added cells over the area limit.
# Each must be reported, and the check must fail. A second removed wire
# with a reason must be listed as rerouted.
check-eco-bad: $(ECO_A0_DB) $(ECO_B0_DB) tests/cases/eco_bad.tcl
	@mkdir -p $(ECO_CHECKS)
	ECO_B0_DB=$(ECO_B0_DB) BAD_DB=$(ECO_CHECKS)/eco_bad.odb openroad -no_init -no_splash -exit -threads 1 \
	  tests/cases/eco_bad.tcl > $(ECO_CHECKS)/eco_bad_plant.log 2>&1
	grep -E "^(moved|removed|added) " $(ECO_CHECKS)/eco_bad_plant.log
	! ECO_A0_DB=$(ECO_A0_DB) ECO_B0_DB=$(ECO_CHECKS)/eco_bad.odb openroad -no_init -no_splash -exit -threads 1 \
	  scripts/check_eco.tcl > $(ECO_CHECKS)/eco_bad.log 2>&1
	grep -E "^(PASS|FAIL|NOTE) |^ECO CHECK" $(ECO_CHECKS)/eco_bad.log
	for item in added_area macros power_grid signal_wires; do \
	  grep -q "^FAIL $$item:" $(ECO_CHECKS)/eco_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	grep -q "^ECO CHECK FAIL" $(ECO_CHECKS)/eco_bad.log
	planted=$$(sed -n 's/^PLANTED_REASON //p' $(ECO_CHECKS)/eco_bad_plant.log); \
	grep -qxF "REROUTED $$planted: touched" $(ECO_CHECKS)/eco_bad.log || { echo "not listed: $$planted"; exit 1; }

# B0 HAND-OFF VIEWS
# The views of the last round, from the rules that write those of A0.
B0_VIEW_DIR = $(B0_BUILD)/views
B0_VIEW_DB  = $(B0_BUILD)/$(lastword $(B0_ROUNDS)).odb
B0_VIEW_GDS = $(call b0_results,$(lastword $(B0_ROUNDS)))/6_final.gds
B0_VIEW_SDC = constraints/b0/periods.sdc constraints/func.sdc
$(eval $(call view_rules,$(B0_VIEW_DIR),$(B0_VIEW_DB),$(B0_VIEW_GDS),$(B0_VIEW_SDC)))

.PHONY: views-b0 check-views-b0
views-b0: $(call view_files,$(B0_VIEW_DIR))

check-views-b0: $(call view_files,$(B0_VIEW_DIR))
	@$(call check_views,$(B0_VIEW_DIR),$(B0_VIEW_DB),$(B0_VIEW_SDC))
