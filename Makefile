SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
TILE := akaroa_tile
TOP := akaroa_xs
T := $(BUILD)/$(TILE)
X := $(BUILD)/$(TOP)

LIB_RTL := rtl/akaroa_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
TILE_RTL ?= $(LIB_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL ?= $(LIB_RTL) $(sort $(wildcard rtl/top/*.sv))

YOSYS ?= yosys
OPENROAD ?= openroad

# OpenROAD's results depend on its thread count, so a run repeats only at the same count.
THREADS ?= 4

# CONTENT STAMPS
# A checkout lays every file anew, so stages depend on a stamp of each input's content, which changes
# only when the content does.
STAMPS := $(BUILD)/stamps
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ 2>/dev/null || md5sum $* > $@
stamped = $(patsubst %,$(STAMPS)/%.md5,$(1))

FLOW_COMMON := flow/kit.tcl flow/plan.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/common.tcl
EXTRACT := flow/extract.tcl

# Runs a flow script for a level and records its run time.
#   $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	  LEVEL=$(1) THREADS=$(THREADS) OUT=$(BUILD)/$(1) TILE_OUT=$(BUILD)/$(TILE) TOP_OUT=$(BUILD)/$(TOP) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/run_times.txt
endef

openroad_stage = $(call run_stage,$(1),$(2),$(OPENROAD) -no_init -exit -threads $(THREADS) flow/$(3).tcl)

# Each view of the tile's abstract is written in a session of its own, from the final database. The
# placed one serves while the tile's routing is not needed (TILE_ABSTRACT_STAGE=placed).
TILE_ABSTRACT_STAGE ?= final
abstract_view = $(call run_stage,$(TILE),abstract_$(1),VIEW=$(1) ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/abstract.tcl)

# TILE
TILE_SETTINGS := $(OPENROAD_COMMON) flow/$(TILE).tcl constraints/$(TILE).func.sdc

$(T)/synth.v: $(call stamped,$(TILE_RTL) $(FLOW_COMMON) flow/$(TILE).tcl flow/synth.tcl flow/abc.script)
	$(call run_stage,$(TILE),synth,RTL="$(TILE_RTL)" $(YOSYS) -c flow/synth.tcl)

# Netlists count by content too, so that a synthesis run that changes nothing stops there.
$(call stamped,$(T)/synth.v): $(T)/synth.v
$(call stamped,$(X)/synth.v): $(X)/synth.v

# The outline gives the tile's frozen height and the banks' offset over it. The floorplan runs again
# only when these move.
$(T)/outline.txt: $(call stamped,$(T)/synth.v) $(call stamped,$(OPENROAD_COMMON) flow/$(TILE).tcl flow/tile_outline.tcl)
	$(call openroad_stage,$(TILE),outline,tile_outline)
$(call stamped,$(T)/outline.txt): $(T)/outline.txt

$(T)/floorplan.odb: $(call stamped,$(T)/synth.v $(T)/outline.txt) $(call stamped,$(TILE_SETTINGS) flow/tile_floorplan.tcl)
	$(call openroad_stage,$(TILE),floorplan,tile_floorplan)

$(T)/scan.odb: $(T)/floorplan.odb $(call stamped,$(TILE_SETTINGS) flow/scan_replace.tcl)
	$(call openroad_stage,$(TILE),scan,scan_replace)

$(T)/pdn.odb: $(T)/scan.odb $(call stamped,$(TILE_SETTINGS) flow/tile_pdn.tcl)
	$(call openroad_stage,$(TILE),pdn,tile_pdn)

$(T)/global.odb: $(T)/pdn.odb $(call stamped,$(TILE_SETTINGS) flow/place_global.tcl)
	$(call openroad_stage,$(TILE),global,place_global)

$(T)/stitched.odb: $(T)/global.odb $(call stamped,$(TILE_SETTINGS) flow/scan_stitch.tcl)
	$(call openroad_stage,$(TILE),stitch,scan_stitch)

$(T)/repaired.odb: $(T)/stitched.odb $(call stamped,$(TILE_SETTINGS) flow/repair.tcl)
	$(call openroad_stage,$(TILE),repair,repair)

$(T)/placed.odb: $(T)/repaired.odb $(call stamped,$(TILE_SETTINGS) flow/place_detail.tcl)
	$(call openroad_stage,$(TILE),place,place_detail)

$(T)/congestion.log: $(T)/placed.odb $(call stamped,$(TILE_SETTINGS) flow/congestion.tcl)
	$(call openroad_stage,$(TILE),congestion,congestion)

TILE_VIEWS := $(T)/$(TILE).lef $(foreach corner,slow fast typ,$(T)/$(TILE)_$(corner).lib)
$(TILE_VIEWS) &: $(T)/$(TILE_ABSTRACT_STAGE).odb $(call stamped,$(TILE_SETTINGS) $(EXTRACT) flow/abstract.tcl)
	$(call abstract_view,lef)
	$(call abstract_view,slow)
	$(call abstract_view,fast)
	$(call abstract_view,typ)

# TOP
TOP_SETTINGS := $(OPENROAD_COMMON) flow/$(TOP).tcl constraints/$(TOP).func.sdc

$(X)/synth.v: $(call stamped,$(T)/synth.v) $(call stamped,$(TOP_RTL) $(FLOW_COMMON) flow/$(TOP).tcl flow/synth.tcl flow/abc.script)
	$(call run_stage,$(TOP),synth,RTL="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl)

$(X)/floorplan.odb: $(call stamped,$(X)/synth.v) $(TILE_VIEWS) $(call stamped,$(TOP_SETTINGS) flow/top_floorplan.tcl)
	$(call openroad_stage,$(TOP),floorplan,top_floorplan)

$(X)/scan.odb: $(X)/floorplan.odb $(call stamped,$(TOP_SETTINGS) flow/scan_replace.tcl)
	$(call openroad_stage,$(TOP),scan,scan_replace)

$(X)/pdn.odb: $(X)/scan.odb $(call stamped,$(TOP_SETTINGS) flow/top_pdn.tcl)
	$(call openroad_stage,$(TOP),pdn,top_pdn)

$(X)/global.odb: $(X)/pdn.odb $(call stamped,$(TOP_SETTINGS) flow/place_global.tcl flow/top_place.tcl flow/units.tcl)
	$(call openroad_stage,$(TOP),global,place_global)

$(X)/stitched.odb: $(X)/global.odb $(call stamped,$(TOP_SETTINGS) flow/scan_stitch.tcl flow/scan_trees.tcl)
	$(call openroad_stage,$(TOP),stitch,scan_stitch)

$(X)/repaired.odb: $(X)/stitched.odb $(call stamped,$(TOP_SETTINGS) flow/repair.tcl)
	$(call openroad_stage,$(TOP),repair,repair)

$(X)/placed.odb: $(X)/repaired.odb $(call stamped,$(TOP_SETTINGS) flow/place_detail.tcl)
	$(call openroad_stage,$(TOP),place,place_detail)

$(X)/congestion.log: $(X)/placed.odb $(call stamped,$(TOP_SETTINGS) flow/congestion.tcl)
	$(call openroad_stage,$(TOP),congestion,congestion)

# BACK END
# Clock tree, routing, an ECO on the routed database for the last misses, and the final views of each
# level, one checkpoint a stage. The GDS merges the kit's cell and SRAM layouts, and the tile's own at
# the top.
BACK_END := flow/back_end.tcl
ECO = $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco.tcl
ECO_SCRIPTS := flow/eco.tcl flow/eco_common.tcl flow/clock_eco.tcl flow/clock_plan.tcl
ECO_ROUTE = $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_route.tcl
STREAM := flow/stream.py
PYTHON_EXE ?= python3

define back_end
$(1)/cts.odb: $(1)/placed.odb $$(call stamped,$(2) $(BACK_END) flow/cts.tcl $(6))
	$$(call openroad_stage,$(3),cts,cts)

$(1)/global_route.odb: $(1)/cts.odb $$(call stamped,$(2) $(BACK_END) flow/route_global.tcl)
	$$(call openroad_stage,$(3),route_global,route_global)

$(1)/routed.odb: $(1)/global_route.odb $$(call stamped,$(2) $(BACK_END) flow/route_detail.tcl)
	$$(call run_stage,$(3),route_detail,$(5) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/route_detail.tcl)

$(1)/eco_global.odb: $(1)/routed.odb $$(call stamped,$(2) $(BACK_END) $(ECO_SCRIPTS))
	$$(call run_stage,$(3),eco,ECO_ROUND=1 ECO_INPUT=routed ECO_OUTPUT=eco_global $(ECO))

$(1)/eco_routed.odb: $(1)/eco_global.odb $$(call stamped,$(2) $(BACK_END) $(EXTRACT) flow/eco_route.tcl)
	$$(call run_stage,$(3),eco_route,ECO_ROUND=1 ECO_INPUT=eco_global ECO_OUTPUT=eco_routed $(ECO_ROUTE))

$(1)/eco2_global.odb: $(1)/eco_routed.odb $$(call stamped,$(2) $(BACK_END) $(ECO_SCRIPTS))
	$$(call run_stage,$(3),eco2,ECO_ROUND=2 ECO_INPUT=eco_routed ECO_OUTPUT=eco2_global $(ECO))

$(1)/eco2_routed.odb: $(1)/eco2_global.odb $$(call stamped,$(2) $(BACK_END) $(EXTRACT) flow/eco_route.tcl)
	$$(call run_stage,$(3),eco2_route,ECO_ROUND=2 ECO_INPUT=eco2_global ECO_OUTPUT=eco2_routed $(ECO_ROUTE))

$(1)/eco3_global.odb: $(1)/eco2_routed.odb $$(call stamped,$(2) $(BACK_END) $(ECO_SCRIPTS))
	$$(call run_stage,$(3),eco3,ECO_ROUND=3 ECO_INPUT=eco2_routed ECO_OUTPUT=eco3_global $(ECO))

$(1)/final.odb: $(1)/eco3_global.odb $$(call stamped,$(2) $(BACK_END) $(EXTRACT) flow/eco_route.tcl)
	$$(call run_stage,$(3),eco3_route,ECO_ROUND=3 ECO_INPUT=eco3_global ECO_OUTPUT=final $(ECO_ROUTE))

$(1)/final.def $(1)/final.v $(1)/final_power.v &: $(1)/final.odb $$(call stamped,$(2) $(EXTRACT) flow/final.tcl)
	$$(call openroad_stage,$(3),final,final)

$(1)/final.gds: $(1)/final.def $$(call stamped,$(STREAM)) $(foreach block,$(4),$(block)/final.gds)
	$$(call run_stage,$(3),stream,BLOCKS="$(4)" $(PYTHON_EXE) $(STREAM))
endef

# The top's detailed route runs to the router's end with its antenna round, and the ECO rounds mend
# what it leaves. Its global route still overflows (46, run r23), but stopped after the fifteenth
# iteration (run r22) the route left 450 violations, and run to its end 11 (run r23). Give
# TOP_ROUTE_ITERATIONS=N for a bounded first look; ROUTE_ITERATIONS on make's command line bounds
# both levels.
TOP_ROUTE_ITERATIONS ?=
TOP_ROUTE_ENV := $(if $(TOP_ROUTE_ITERATIONS),ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

# Arguments: folder, settings, level, folders of the hardened blocks below it, settings of the
# detailed route, scripts of the level's own clock tree.
$(eval $(call back_end,$(T),$(TILE_SETTINGS),$(TILE)))
$(eval $(call back_end,$(X),$(TOP_SETTINGS),$(TOP),$(T),$(TOP_ROUTE_ENV),flow/clock_plan.tcl))

TILE_FINAL := $(T)/final.odb $(T)/final.def $(T)/final.v $(T)/final_power.v $(T)/final.gds
TOP_FINAL := $(X)/final.odb $(X)/final.def $(X)/final.v $(X)/final_power.v $(X)/final.gds

# TARGETS
STAGES := synth floorplan scan pdn global stitch repair place
STAGE_FILES := synth.v floorplan.odb scan.odb pdn.odb global.odb stitched.odb repaired.odb placed.odb
$(foreach i,1 2 3 4 5 6 7 8,$(eval tile-$(word $(i),$(STAGES)): $(T)/$(word $(i),$(STAGE_FILES))))
$(foreach i,1 2 3 4 5 6 7 8,$(eval top-$(word $(i),$(STAGES)): $(X)/$(word $(i),$(STAGE_FILES))))
tile-abstract: $(TILE_VIEWS)
tile-cts: $(T)/cts.odb
tile-route: $(T)/routed.odb
tile-eco: $(T)/final.odb
tile-final: $(TILE_FINAL) $(TILE_VIEWS)
top-cts: $(X)/cts.odb
top-route: $(X)/routed.odb
top-eco: $(X)/final.odb
top-final: $(TOP_FINAL)
tile-congestion: $(T)/congestion.log
top-congestion: $(X)/congestion.log
tile: tile-place tile-abstract
top: top-place

# The tile through global placement and scan stitching, for every landing. Utilization is judged
# against its target on the grid stage, before placement repairs.
ci-place: $(T)/pdn.odb $(T)/stitched.odb
	LEVEL=$(TILE) CHECK_DB=$(T)/pdn.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=$(TILE) CHECK_DB=$(T)/stitched.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Inputs of the early sign-off run: the tile after global placement and stitching, and the top's netlist.
early-inputs: $(T)/stitched.odb $(X)/synth.v

check-floorplan: $(T)/placed.odb $(X)/placed.odb
	LEVEL=$(TILE) CHECK_DB=$(T)/placed.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=$(TOP) TILE_OUT=$(T) CHECK_DB=$(X)/placed.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# CHECKS OF EVERY LANDING
SIGNOFF ?= signoff
CI := $(BUILD)/ci

# The sign-off runs and the tile's placement go side by side: the top's function run with eight
# threads, since its mutant check sets the length of CI, and the rest with four.
ci:
	$(MAKE) -j 2 ci-model ci-function ci-place ci-early ci-floorplan-fault ci-proofs

ci-model:
	python3 -m pytest -q tests

# The top goes first, so its bench runs while the tile's placement is still in single-threaded
# synthesis. Its runs are close to their 40 s budget, and a busy machine stretches them.
ci-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI)/$(TOP)-function
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI)/$(TILE)-function

ci-early: early-inputs
	$(SIGNOFF) run signoff/$(TILE).toml --early $(T)/stitched.odb --out $(CI)/$(TILE)-early
	$(SIGNOFF) run signoff/$(TOP).toml --early $(X)/synth.v --out $(CI)/$(TOP)-early

# The floorplan check must fail on a database with known faults.
ci-floorplan-fault: $(T)/stitched.odb
	@mkdir -p $(CI)
	! LEVEL=$(TILE) CHECK_DB=$< CHECK_EDIT=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CI)/floorplan_fault.log 2>&1
	grep -q "FAIL" $(CI)/floorplan_fault.log

ci-proofs:
	$(MAKE) reset-x
	$(MAKE) reset-x-fault
	$(MAKE) mutant-proofs
	$(MAKE) mutant-proofs-fault
	$(MAKE) feed-rule
	$(MAKE) feed-rule-fault
	$(MAKE) table-read-fault
	$(MAKE) top-cases

FORCE:
.PHONY: FORCE tile top ci-place early-inputs check-floorplan ci ci-model ci-function ci-early ci-floorplan-fault ci-proofs \
  tile-abstract tile-congestion top-congestion \
  tile-cts tile-route tile-eco tile-final top-cts top-route top-eco top-final \
  $(addprefix tile-,$(STAGES)) $(addprefix top-,$(STAGES))

# OWN CHECKS
# A scan shift through every chain of the stitched netlists, and a four-state run of each level's
# RTL through its resets, which at the top also reads STATUS and the counters after each reset. The
# top's scan run takes its tiles from the placed tile. Each fault run must fail, and fail for its fault.
SCAN_SIM := $(BUILD)/scan-sim
RESET_X := $(BUILD)/reset-x
TOP_SIM_RTL = $(TOP_RTL) $(filter-out $(LIB_RTL),$(TILE_RTL))

scan-sim: $(T)/stitched.odb $(T)/placed.odb $(X)/stitched.odb
	scripts/scan_shift.sh $(TILE) $(T)/stitched.odb $(SCAN_SIM)/$(TILE)
	scripts/scan_shift.sh $(TOP) $(X)/stitched.odb $(SCAN_SIM)/$(TOP)

scan-sim-fault: $(T)/stitched.odb
	@mkdir -p $(SCAN_SIM)
	! SCAN_EDIT=tests/cases/scan_faults.tcl scripts/scan_shift.sh $(TILE) $< $(SCAN_SIM)/fault \
	  > $(SCAN_SIM)/fault.log 2>&1
	grep "^FAIL" $(SCAN_SIM)/fault.log
	grep -q "^FAIL chain 1: .*follows scan_in\[2\]" $(SCAN_SIM)/fault.log
	grep -q "^FAIL an asynchronous reset fell" $(SCAN_SIM)/fault.log

reset-x:
	scripts/reset_x.sh $(TILE) $(RESET_X)/$(TILE) $(TILE_RTL)
	scripts/reset_x.sh $(TOP) $(RESET_X)/$(TOP) $(TOP_SIM_RTL)

reset-x-fault:
	@mkdir -p $(RESET_X)
	! RESET_X_ARGS="$$(cat tests/cases/reset_x_no_presetn.args)" \
	  scripts/reset_x.sh $(TOP) $(RESET_X)/fault $(TOP_SIM_RTL) > $(RESET_X)/fault.log 2>&1
	grep "^FAIL" $(RESET_X)/fault.log
	grep -q "^FAIL apb_pready is unknown" $(RESET_X)/fault.log

.PHONY: scan-sim scan-sim-fault reset-x reset-x-fault

# MUTANT PROOFS
# Surviving mutants of the sign-off mutant check that no port shows, each proven equivalent to the
# unchanged module at its ports with SBY. An undecided proof fails. The fault run must fail, and
# fail for its mutants.
PROOFS := $(BUILD)/mutant-proofs

mutant-proofs:
	python3 formal/mutant_proof.py formal/mutants.toml --out $(PROOFS)/survivors --jobs 2

mutant-proofs-fault:
	@mkdir -p $(PROOFS)
	! python3 formal/mutant_proof.py tests/cases/mutant_faults.toml --out $(PROOFS)/faults --jobs 2 \
	  > $(PROOFS)/faults.log 2>&1
	grep "^FAIL" $(PROOFS)/faults.log
	grep -q "^FAIL tile_s1_valid_reset: the next value of s2_valid differs after" $(PROOFS)/faults.log
	grep -q "^FAIL control_wait_bit_0: .* differs after" $(PROOFS)/faults.log
	grep -q "^FAIL links_previous_valid_free: the next value of shared differs after" $(PROOFS)/faults.log
	grep -q "^FAIL links_previous_valid_word_with_start: the next value of shared differs after" $(PROOFS)/faults.log
	grep -q "^0 passed, 4 failed" $(PROOFS)/faults.log

.PHONY: mutant-proofs mutant-proofs-fault

# FEED RULE AND TABLE READS
# The proof of the segment links assumes their feed rule, and the top's multicycle paths into the
# response register assume that a table read's sources hold until it is taken. Every bench run of
# both levels is built again with a check of the feed rule bound into each links instance, and at
# the top a check of the table reads bound into the control (the sign-off bench may not reach inside
# the design). In the feed rule's fault run the tile bench sends a V word along with every slice
# start, and the check must stop the run at the first one. In the table read fault run the check
# assumes three cycles for the table words, one more than the design gives, and must stop the run
# at the first table read.
FEED_RULE := $(BUILD)/feed-rule

feed-rule:
	scripts/feed_rule_run.sh $(TILE) $(FEED_RULE)/$(TILE)
	scripts/feed_rule_run.sh $(TOP) $(FEED_RULE)/$(TOP)

feed-rule-fault:
	@mkdir -p $(FEED_RULE)
	! scripts/feed_rule_run.sh $(TILE) $(FEED_RULE)/fault "$$(cat tests/cases/tile_word_with_start.args)" \
	  > $(FEED_RULE)/fault.log 2>&1
	grep "^BENCH FAIL" $(FEED_RULE)/fault.log
	grep -q "^BENCH FAIL at .*: feed rule of akaroa_tile_tb.dut.v_links.u_feed_check broken (start 1" \
	  $(FEED_RULE)/fault.log
	test "$$(grep -c "^BENCH FAIL" $(FEED_RULE)/fault.log)" -eq 1

table-read-fault:
	@mkdir -p $(FEED_RULE)
	! scripts/feed_rule_run.sh $(TOP) $(FEED_RULE)/table-read-fault "$$(cat tests/cases/top_table_word_window.args)" \
	  > $(FEED_RULE)/table_read_fault.log 2>&1
	grep "^BENCH FAIL" $(FEED_RULE)/table_read_fault.log
	grep -q "^BENCH FAIL at .*: table read of akaroa_xs_tb.dut.u_control.u_table_read_check broken (geo_high_word held 2 cycles of 3)" \
	  $(FEED_RULE)/table_read_fault.log
	test "$$(grep -c "^BENCH FAIL" $(FEED_RULE)/table_read_fault.log)" -eq 1

.PHONY: feed-rule feed-rule-fault table-read-fault

# TOP CASES
# Runs of the top bench that the sign-off bench has no time for, built with the same bound checks:
# 1,040 slices past the modulo wrap of the first common slice, with and without a stop at the end,
# one plane at the skew bound of 800 cycles and one four slice periods behind, bursts right after
# the previous trailer, RUN pulses while closed slices wait for their tiles, planes that arm on a
# later hit, a second stop while the first one's slices still wait, third stops behind two waiting
# runs, one of them numbered behind, a run numbered behind a stopped one, stops during bring-up
# with V two slices ahead, and both resets in the cycle after an end record is taken, mid-stream.
TOP_CASES := $(BUILD)/top-cases
TOP_CASE_RUNS := "+test=longrun +seed=16" "+test=longrun_stop +seed=31" "+test=skew +seed=14 +skew_cycles=800 +skew_plane=c" \
  "+test=skew +seed=18 +skew_cycles=800 +skew_plane=u" "+test=burst +seed=17" \
  "+test=jitter +seed=20 +skew_cycles=800 +skew_plane=c" "+test=waiting +seed=22" \
  "+test=skew_far +seed=15 +skew_cycles=1120 +skew_plane=c" "+test=burst +seed=19 +skew_cycles=531 +skew_plane=c" \
  "+test=arming +seed=21" "+test=refall +seed=23" "+test=refall_partial +seed=24" "+test=behind +seed=25" \
  "+test=refall_third +seed=26" \
  "+test=empty_queued +seed=27" "+test=refall_behind_third +seed=28" "+test=bringup_stop +seed=29" \
  "+test=bringup_stop_unarmed +seed=30" "+test=random_end +seed=32"

top-cases:
	FEED_RULE_JOBS=4 scripts/feed_rule_run.sh $(TOP) $(TOP_CASES) $(TOP_CASE_RUNS)

.PHONY: top-cases

# FLAT TIMING
# Both levels timed as one design in sta from the netlists and parasitics that sign-off leaves, each
# mode and corner in a session of its own, and the clock arrival across the tile boundaries from
# the same kind of session. FLAT_TILE and FLAT_TOP can name other folders laid out the same way.
FLAT := $(BUILD)/flat
FLAT_TILE ?= $(BUILD)/signoff/$(TILE)
FLAT_TOP ?= $(BUILD)/signoff/$(TOP)
FLAT_INPUTS = FLAT_TILE=$(FLAT_TILE) FLAT_TOP=$(FLAT_TOP)
FLAT_FAULT_SESSION = FLAT_MODES=func FLAT_CORNERS=slow

flat-timing:
	$(FLAT_INPUTS) scripts/flat_timing.sh timing $(FLAT)/timing

flat-timing-fault:
	@mkdir -p $(FLAT)
	! $(FLAT_INPUTS) $(FLAT_FAULT_SESSION) FLAT_EDIT=tests/cases/flat_timing_faults.tcl \
	  scripts/flat_timing.sh timing $(FLAT)/timing-fault > $(FLAT)/timing-fault.log 2>&1
	grep "^FAIL" $(FLAT)/timing-fault.log
	grep -q "^FAIL func slow: unannotated_nets is [1-9]" $(FLAT)/timing-fault.log
	grep -q "^FAIL func slow: setup_crossing_slack_u_tile1 is -" $(FLAT)/timing-fault.log
	grep -q "^FAIL func slow: hold_crossing_slack_u_tile2 is -" $(FLAT)/timing-fault.log
	! FLAT_TILE=$(FLAT_TILE) FLAT_TOP=$(FLAT)/missing $(FLAT_FAULT_SESSION) \
	  scripts/flat_timing.sh timing $(FLAT)/missing-fault > $(FLAT)/missing-fault.log 2>&1
	grep "^FAIL" $(FLAT)/missing-fault.log
	grep -q "^FAIL func slow: .* no file $(FLAT)/missing/layout/final.v" $(FLAT)/missing-fault.log

hierarchy-clocks:
	$(FLAT_INPUTS) scripts/flat_timing.sh clocks $(FLAT)/clocks

hierarchy-clocks-fault:
	@mkdir -p $(FLAT)
	! $(FLAT_INPUTS) $(FLAT_FAULT_SESSION) FLAT_EDIT=tests/cases/hierarchy_clocks_faults.tcl \
	  scripts/flat_timing.sh clocks $(FLAT)/clocks-fault > $(FLAT)/clocks-fault.log 2>&1
	grep "^FAIL" $(FLAT)/clocks-fault.log
	grep -qE "^FAIL func slow: u_tile3_offset is ([1-9]|0\.[5-9])" $(FLAT)/clocks-fault.log
	grep -q "^FAIL func slow: crossing_skew_max is" $(FLAT)/clocks-fault.log

.PHONY: flat-timing flat-timing-fault hierarchy-clocks hierarchy-clocks-fault

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on the tile and then on the top (whose
# levels check reads the tile's run), and the project's own checks on the final databases. The
# tile's sign-off run goes alongside the top's build. A failing step does not stop the others; the
# target fails at the end if any did.
SIGNOFF_STEPS := signoff-top check-floorplan-final scan-sim-final reset-x flat-timing hierarchy-clocks \
  scan-sim-fault reset-x-fault flat-timing-fault hierarchy-clocks-fault ci-floorplan-fault
FAILED_STEPS := $(BUILD)/signoff_failed_steps.txt

signoff:
	@mkdir -p $(BUILD); rm -f $(FAILED_STEPS); touch $(FAILED_STEPS)
	@$(MAKE) tile-final
	@{ $(MAKE) signoff-tile || echo signoff-tile >> $(FAILED_STEPS); } & \
	  { $(MAKE) top-final || echo top-final >> $(FAILED_STEPS); }; wait
	@for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) $$step || echo $$step >> $(FAILED_STEPS); \
	  done
	@if [ -s $(FAILED_STEPS) ]; then echo "SIGN-OFF STEPS FAILED: $$(tr '\n' ' ' < $(FAILED_STEPS))"; exit 1; fi; \
	  echo "SIGN-OFF STEPS PASSED"

signoff-tile: tile-final
	$(SIGNOFF) run signoff/$(TILE).toml -j 4

signoff-top: top-final
	$(SIGNOFF) run signoff/$(TOP).toml -j 4

check-floorplan-final: $(T)/final.odb $(X)/final.odb
	LEVEL=$(TILE) CHECK_DB=$(T)/final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=$(TOP) TILE_OUT=$(T) CHECK_DB=$(X)/final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

scan-sim-final: $(T)/final.odb $(X)/final.odb
	TILE_DB=$(T)/final.odb scripts/scan_shift.sh $(TILE) $(T)/final.odb $(SCAN_SIM)/$(TILE)-final
	TILE_DB=$(T)/final.odb scripts/scan_shift.sh $(TOP) $(X)/final.odb $(SCAN_SIM)/$(TOP)-final

.PHONY: signoff signoff-tile signoff-top check-floorplan-final scan-sim-final

include flow/handoff.mk
