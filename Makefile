# ----------------------------------------------------------------------------
# Makefile
# Build, layout and sign-off targets of the cluster hub
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

# The platform files of the kit, as installed with the open flow
export FLOW_HOME ?= /opt/orfs/flow

TOP       := cluster_hub
CONFIG    := signoff/$(TOP).toml
FUNC_SDC  := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

# build/ is a link made by hand on the team's machines and a plain folder in CI
BUILD     ?= build
STAMPS    := $(BUILD)/stamps

# Lanes per bus, by default the RTL's own value
LANES     ?= $(shell sed -n 's/^ *parameter *int *LANES *= *\([0-9]\+\).*/\1/p' rtl/$(TOP).sv | head -1)

# RTL files in the order design.json gives them
RTL_FILES ?= $(shell jq -r '.files[]' design.json 2>/dev/null)
RTL_INC   ?= $(shell jq -r '.inc[]?' design.json 2>/dev/null)

.PHONY: all synth floorplan placement place groute clock regroute route eco final layout pictures \
        picture lint bench early equivalence model signoff check-floorplan test-check-floorplan \
        check-route test-check-route check-slack test-check-slack test-vt-swap \
        check-clock check-utilization check-slvt test-check-clock test-check-utilization \
        test-check-slvt FORCE
all: synth

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the sums of its inputs change, not their dates. Each
# stage has a stamp that holds the settings and the sums of its inputs, and
# the stamp is rewritten only when that text changes.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS   = design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json missing or empty)"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),"LANES=$(LANES)" "$(SYNTH_VERSION)")

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) top=$(TOP) lanes=$(LANES) sdc=$(FUNC_SDC) out=$(SYNTH_DIR) \
	  $(addprefix include=,$(RTL_INC)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each stage is one script in flow/, run in a fresh session from the root.
# Scripts in flow/ that are no stage of their own are read by every stage.
REVISION      ?= full
LAYOUT_DIR    := $(BUILD)/$(REVISION)
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,floorplan place groute clock regroute route eco final picture))
FLOW_COMMON    = $(sort $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl)))

LAYOUT_ENV     = REVISION=$(REVISION) NUM_THREADS=$(PNR_THREADS) NETLIST=$(SYNTH_NETLIST) \
                 SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
                 RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports $(PNR_HOOKS)

FLOORPLAN_DB  := $(LAYOUT_DIR)/1_floorplan.odb
PLACE_DB      := $(LAYOUT_DIR)/2_place.odb
GROUTE_DB     := $(LAYOUT_DIR)/3_groute.odb
CLOCK_DB      := $(LAYOUT_DIR)/4_clock.odb
REGROUTE_DB   := $(LAYOUT_DIR)/5_regroute.odb
ROUTE_DB      := $(LAYOUT_DIR)/6_route.odb
ECO_DB        := $(LAYOUT_DIR)/7_eco.odb
FINAL_DB      := $(LAYOUT_DIR)/final.odb
FINAL_DEF     := $(LAYOUT_DIR)/final.def
FINAL_GDS     := $(LAYOUT_DIR)/final.gds
PLACED_DEF    := $(LAYOUT_DIR)/2_place.def
CLOCK_DEF     := $(LAYOUT_DIR)/4_clock.def

# place runs the flow through placement and the first global route,
# placement stops after placement. The global route of place is the
# congestion check of the placement. regroute routes again after the
# clock tree, and detailed routing starts from that one.
floorplan: $(FLOORPLAN_DB)
placement: $(PLACE_DB)
place: $(GROUTE_DB)
groute: $(GROUTE_DB)
clock: $(CLOCK_DB)
regroute: $(REGROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS)
layout: $(FINAL_GDS)

# One line below for each stage: its name, the database it writes, the
# database or netlist it reads, and other inputs
define layout_stage
$(STAMPS)/$(REVISION)/$(1).sha: $(3) FORCE
	$$(call stamp,$(3) $$(FLOW_COMMON) flow/$(1).tcl $(4),"$$(PNR_VERSION)")

$(2): $(STAMPS)/$(REVISION)/$(1).sha
	@mkdir -p $(LAYOUT_DIR)/reports
	$$(LAYOUT_ENV) $$(PNR_CMD) -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_DB),$(SYNTH_NETLIST),$(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call layout_stage,place,$(PLACE_DB),$(FLOORPLAN_DB)))
$(eval $(call layout_stage,groute,$(GROUTE_DB),$(PLACE_DB)))
$(eval $(call layout_stage,clock,$(CLOCK_DB),$(GROUTE_DB),$(FUNC_SDC)))
$(eval $(call layout_stage,regroute,$(REGROUTE_DB),$(CLOCK_DB),$(FUNC_SDC)))
$(eval $(call layout_stage,route,$(ROUTE_DB),$(REGROUTE_DB),$(FUNC_SDC)))
$(eval $(call layout_stage,eco,$(ECO_DB),$(ROUTE_DB),$(FUNC_SDC)))
$(eval $(call layout_stage,final,$(FINAL_DB),$(ECO_DB),$(FUNC_SDC)))

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
GDS_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
                 $(MACRO_LEFS)
CELL_GDS       = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)

# The macros of the kit ship no GDS, so their cells stay empty in the
# merge, and any other cell without a layout stops it
$(FINAL_GDS): $(FINAL_DB) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd def_file=$(FINAL_DEF) -rd out_file=$@.new -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(CELL_GDS)" -rd allow_empty='fake.*' \
	  > $(LAYOUT_DIR)/merge_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/merge_gds.log; exit 1; }
	mv $@.new $@
	@tail -3 $(LAYOUT_DIR)/merge_gds.log

# A utilization over the checks' window passes only as far as the row of
# signoff/pending named below lists it, with its figure
UTILIZATION_ROW = $(if $(filter final,$(1)),final,placed)_utilization$(subst -,_,$(REVISION_SUFFIX))

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	$(LAYOUT_ENV) CHECK_DEF=$(PLACED_DEF) PENDING_KEY=$(call UTILIZATION_ROW,2_place) \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a design with a pin moved off its edge
test-check-floorplan: $(PLACE_DB)
	@mkdir -p $(LAYOUT_DIR)/check_test
	$(LAYOUT_ENV) CASE_DB=$(PLACE_DB) CASE_DEF=$(LAYOUT_DIR)/check_test/pin_moved.def \
	  $(PNR_CMD) -log $(LAYOUT_DIR)/check_test/make_case.log tests/cases/floorplan_pin_moved.tcl
	@if $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/check_test/pin_moved.def openroad -exit -no_init \
	      scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_test/check.log 2>&1; then \
	   echo "check-floorplan passed a design with a moved pin"; exit 1; \
	 fi
	@grep -q "MISS pin_side" $(LAYOUT_DIR)/check_test/check.log || \
	   { echo "check-floorplan failed without MISS pin_side"; exit 1; }
	@grep -q "MISS macro_channels" $(LAYOUT_DIR)/check_test/check.log || \
	   { echo "check-floorplan failed without MISS macro_channels"; exit 1; }
	@echo "check-floorplan fails the moved pin and the moved macro, as it must"

# Utilization and SLVT checks. CHECK_STAGE names the layout that the SLVT
# check reads, and each check exits non-zero over its limit.
CHECK_STAGE   ?= 4_clock
UTILIZATION_STAGE ?= 2_place
CHECK_TEST    := $(LAYOUT_DIR)/check_test
CHECK_THREADS ?= 4

# The clock check reads the final layout with each corner's extraction, %
# standing for the corner. CLOCK_CHECK_SPEF=none prices the wires by
# placement estimates, for a stage before extraction such as 4_clock.
CLOCK_CHECK_STAGE ?= final
CLOCK_CHECK_SPEF  ?= $(LAYOUT_DIR)/$(CLOCK_CHECK_STAGE)_%.spef
CHECK_CORNERS     ?= ss ff tt

check-clock: $(LAYOUT_DIR)/$(CLOCK_CHECK_STAGE).odb
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(LAYOUT_DIR)/reports/clock_tree_$$corner.log; \
	  $(LAYOUT_ENV) NUM_THREADS=$(CHECK_THREADS) CHECK_DEF=$(LAYOUT_DIR)/$(CLOCK_CHECK_STAGE).def \
	    CHECK_SPEF=$(CLOCK_CHECK_SPEF) CHECK_CORNER=$$corner \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -q "^Clock tree of" $$log && sed -n '/^Clock tree of/,$$p' $$log || tail -5 $$log; \
	done; exit $$status

check-utilization: $(PLACE_DB)
	$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/$(UTILIZATION_STAGE).def PENDING_KEY=$(call UTILIZATION_ROW,$(UTILIZATION_STAGE)) \
	  openroad -exit -no_init scripts/check_utilization.tcl 2>&1 | sed -n '/^Utilization of/,$$p'

check-slvt: $(CLOCK_DB)
	$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/$(CHECK_STAGE).def \
	  openroad -exit -no_init scripts/check_slvt_share.tcl 2>&1 | sed -n '/^Threshold flavors/,$$p'

# Each check must fail on a layout made bad on purpose. expect_miss runs a
# check on a case's layout and passes only if it fails with the given miss.
define expect_miss
	@if $(LAYOUT_ENV) CHECK_DEF=$(2) $(3) openroad -exit -no_init $(1) > $(CHECK_TEST)/$(4).log 2>&1; then \
	   echo "$(1) passed the bad case $(4)"; exit 1; \
	 fi
	@grep -q "MISS $(5)" $(CHECK_TEST)/$(4).log || { echo "$(1) failed $(4) without MISS $(5)"; exit 1; }
	@grep "MISS" $(CHECK_TEST)/$(4).log
	@echo "$(1) fails $(4), as it must"
endef

# The clock check must report skew at SS on a register clocked late, and
# slew at TT under a weak leaf buffer, both on the final layout and its
# extraction
CLOCK_CASE_ENV = NUM_THREADS=$(CHECK_THREADS) CHECK_SPEF=$(LAYOUT_DIR)/final_%.spef

test-check-clock: $(FINAL_DB)
	@mkdir -p $(CHECK_TEST)
	$(LAYOUT_ENV) NUM_THREADS=$(CHECK_THREADS) CASE_INPUT_DEF=$(FINAL_DEF) CASE_DEF=$(CHECK_TEST)/late_register.def \
	  openroad -exit -no_init tests/cases/clock_tree_late_register.tcl > $(CHECK_TEST)/make_late_register.log 2>&1
	$(call expect_miss,scripts/check_clock_tree.tcl,$(CHECK_TEST)/late_register.def,$(CLOCK_CASE_ENV) CHECK_CORNER=ss,late_register,midpoint_skew)
	$(LAYOUT_ENV) NUM_THREADS=$(CHECK_THREADS) CASE_INPUT_DEF=$(FINAL_DEF) CASE_DEF=$(CHECK_TEST)/weak_buffer.def \
	  openroad -exit -no_init tests/cases/clock_tree_weak_buffer.tcl > $(CHECK_TEST)/make_weak_buffer.log 2>&1
	$(call expect_miss,scripts/check_clock_tree.tcl,$(CHECK_TEST)/weak_buffer.def,$(CLOCK_CASE_ENV) CHECK_CORNER=tt,weak_buffer,clock_slew)
	@rm -f $(CHECK_TEST)/late_register.def $(CHECK_TEST)/weak_buffer.def

test-check-utilization: $(PLACE_DB)
	@mkdir -p $(CHECK_TEST)
	$(LAYOUT_ENV) CASE_INPUT_DEF=$(PLACED_DEF) CASE_DEF=$(CHECK_TEST)/overfull.def \
	  openroad -exit -no_init tests/cases/utilization_overfull.tcl > $(CHECK_TEST)/make_overfull.log 2>&1
	$(call expect_miss,scripts/check_utilization.tcl,$(CHECK_TEST)/overfull.def,PENDING_KEY=$(call UTILIZATION_ROW,2_place),overfull,utilization)

test-check-slvt: $(CLOCK_DB)
	@mkdir -p $(CHECK_TEST)
	$(LAYOUT_ENV) CASE_INPUT_DEF=$(CLOCK_DEF) CASE_DEF=$(CHECK_TEST)/slvt_swapped.def \
	  openroad -exit -no_init tests/cases/slvt_swapped.tcl > $(CHECK_TEST)/make_slvt_swapped.log 2>&1
	$(call expect_miss,scripts/check_slvt_share.tcl,$(CHECK_TEST)/slvt_swapped.def,,slvt_swapped,slvt_share)

# Routing violations that the detailed route left, against the pending
# list: the check fails on any that signoff/pending does not count
ROUTE_DRC_REPORT ?= $(LAYOUT_DIR)/reports/route_drc.rpt

check-route: $(ROUTE_DB)
	python3 scripts/check_route_violations.py $(ROUTE_DRC_REPORT) signoff/pending

# The check must fail on a report with one violation more than the list
# counts, and on one whose lines it cannot read
test-check-route: $(ROUTE_DB)
	@mkdir -p $(CHECK_TEST)
	python3 tests/cases/route_violations_extra.py $(ROUTE_DRC_REPORT) signoff/pending $(CHECK_TEST)/route_extra.rpt
	@if python3 scripts/check_route_violations.py $(CHECK_TEST)/route_extra.rpt signoff/pending \
	      > $(CHECK_TEST)/route_extra.log 2>&1; then \
	   echo "check_route_violations.py passed the bad case route_extra"; exit 1; \
	 fi
	@grep "MISS route_violations" $(CHECK_TEST)/route_extra.log
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbox lost\n' > $(CHECK_TEST)/route_garbled.rpt
	@if python3 scripts/check_route_violations.py $(CHECK_TEST)/route_garbled.rpt signoff/pending \
	      > $(CHECK_TEST)/route_garbled.log 2>&1; then \
	   echo "check_route_violations.py passed the bad case route_garbled"; exit 1; \
	 fi
	@grep "MISS unparsed" $(CHECK_TEST)/route_garbled.log
	@echo "check_route_violations.py fails both bad cases, as it must"

# Worst setup and hold slack on the extracted wires of the ECO stage,
# against the pending list
SLACK_SUMMARY ?= $(LAYOUT_DIR)/reports/7_eco_summary.rpt

check-slack: $(ECO_DB)
	python3 scripts/check_slack.py $(SLACK_SUMMARY) signoff/pending

# The check must fail on a summary whose setup slack is 1 ps worse than
# the pending list allows
test-check-slack: $(ECO_DB)
	@mkdir -p $(CHECK_TEST)
	python3 tests/cases/slack_worse.py $(SLACK_SUMMARY) signoff/pending $(CHECK_TEST)/slack_worse.rpt
	@if python3 scripts/check_slack.py $(CHECK_TEST)/slack_worse.rpt signoff/pending \
	      > $(CHECK_TEST)/slack_worse.log 2>&1; then \
	   echo "check_slack.py passed the bad case slack_worse"; exit 1; \
	 fi
	@grep "MISS slack" $(CHECK_TEST)/slack_worse.log
	@echo "check_slack.py fails slack_worse, as it must"

# The check of the ECO stage's threshold swaps must accept a swap to a twin
# and refuse another cell size, a moved cell and an added cell
test-vt-swap:
	@mkdir -p $(CHECK_TEST)
	$(LAYOUT_ENV) CASE_DIR=$(CHECK_TEST) $(PNR_CMD) -log $(CHECK_TEST)/vt_swap_cases.log tests/cases/vt_swap_cases.tcl
	@grep -q "all 4 cases went as they must" $(CHECK_TEST)/vt_swap_cases.log || \
	   { echo "test-vt-swap: no verdict in $(CHECK_TEST)/vt_swap_cases.log"; exit 1; }

# Pictures in doc/images: the placed layout and the router's overflow map of
# the first global route. Both files are written here and committed.
MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_32x46.lef fakeregfile_128x64.lef fakeram7_256x34.lef)

pictures: $(GROUTE_DB)
	$(LAYOUT_ENV) STAGE=2_place QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	python3 scripts/congestion_map.py $(LAYOUT_DIR)/reports/congestion.rpt $(LAYOUT_DIR)/3_groute.def \
	  $(LAYOUT_DIR)/reports/3_groute_overflow.png $(MACRO_LEFS)
	@mkdir -p doc/images
	convert $(LAYOUT_DIR)/reports/2_place.png -resize 1000x -colors 64 doc/images/$(TOP)_place.png
	cp $(LAYOUT_DIR)/reports/3_groute_overflow.png doc/images/$(TOP)_groute_overflow.png

# Picture of the final layout, written here and committed
PICTURE_FILE = doc/images/$(TOP)$(if $(filter short,$(REVISION)),_short)_final.png

picture: $(FINAL_DB)
	$(LAYOUT_ENV) STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	@mkdir -p doc/images
	convert $(LAYOUT_DIR)/reports/final.png -resize 1000x -colors 64 $(PICTURE_FILE)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Macros and the clock gate cell are read from the project's own models
VERILATOR_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM
LINT_MODELS    := $(wildcard models/*.v)

lint:
	@test -n "$(RTL_FILES)" || { echo "lint: no RTL files"; exit 1; }
	for lanes in 1 2; do \
	  $(VERILATOR_LINT) --top-module $(TOP) -GLANES=$$lanes $(addprefix -I,$(RTL_INC)) \
	    $(LINT_MODELS) $(RTL_FILES); \
	  $(call SYNTH_LINT_RUN,$$lanes); \
	done
	yosys -q -p "read_slang $(LINT_MODELS) $(RTL_FILES); hierarchy -top $(TOP); proc; check -assert"

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS)

early: $(PLACE_DB)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------------

BENCH_TOP   = $(shell jq -r '.bench.top' design.json)
BENCH_FILES = $(shell jq -r '.bench.files[]' design.json)
BENCH_INC   = $(shell jq -r '.bench.inc[]?' design.json)
BENCH_CLOCK = $(shell jq -r '.clocks[0].period_ns' design.json)

# ----------------------------------------------------------------------------
# Four-state simulation from X through both resets
# ----------------------------------------------------------------------------

FOUR_STATE_DIR   := $(BUILD)/four_state
FOUR_STATE_TOP   := cluster_hub_four_state_tb
FOUR_STATE_FILES  = $(LINT_MODELS) $(RTL_FILES) $(filter-out tb/cluster_hub_tb.sv,$(BENCH_FILES)) \
                    tb/$(FOUR_STATE_TOP).sv

.PHONY: four-state test-four-state

# FOUR_STATE_ARGS takes plusargs, such as +skip_reset=mem for a bad case
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@test -n "$(RTL_FILES)" || { echo "four-state: no RTL files"; exit 1; }
	$(SIM_CMD) $(call SIM_TOP,$(FOUR_STATE_TOP)) $(FOUR_STATE_FILES) $(FOUR_STATE_ARGS) \
	  > $(FOUR_STATE_DIR)/run$(FOUR_STATE_CASE).log 2>&1 \
	  || { grep -E "UNKNOWN|ERROR|domain|traffic|answers|FOUR-STATE" $(FOUR_STATE_DIR)/run$(FOUR_STATE_CASE).log; exit 1; }
	@grep -E "resets|domain|traffic|answers" $(FOUR_STATE_DIR)/run$(FOUR_STATE_CASE).log
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/run$(FOUR_STATE_CASE).log || \
	   { echo "four-state: no FOUR-STATE PASS in the log"; exit 1; }

# The check must fail when either reset pin is never asserted
test-four-state:
	@for pin in core mem; do \
	   if $(MAKE) --no-print-directory four-state FOUR_STATE_ARGS=+skip_reset=$$pin FOUR_STATE_CASE=_no_$$pin \
	        > /dev/null 2>&1; then \
	     echo "four-state passed with $${pin}_rst_n never asserted"; exit 1; \
	   fi; \
	   grep -m 3 UNKNOWN $(FOUR_STATE_DIR)/run_no_$$pin.log || \
	     { echo "four-state failed with $${pin}_rst_n never asserted, but found no unknown output"; exit 1; }; \
	 done
	@echo "four-state fails with either reset never asserted, as it must"

# ----------------------------------------------------------------------------
# Scan shift through every chain of a netlist
# ----------------------------------------------------------------------------

# The chains are traced in the netlist for their lengths, inversions and
# clocks, then a pattern of its own is shifted through each chain in the
# simulator with scan_en high and both resets inactive, on its own clock
# with the other clock still. The kit ships RVT cell models only, so the LVT
# and SLVT ones are renamed copies, made outside the repository without the
# shared primitive tables.
SCAN_STAGE     ?= final
SCAN_NETLIST   ?= $(LAYOUT_DIR)/$(SCAN_STAGE).v
SCAN_NAME       = $(basename $(notdir $(SCAN_NETLIST)))
SCAN_DIR       := $(BUILD)/scan_shift/$(REVISION)
SCAN_TOP       := cluster_hub_scan_shift_tb
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS     := $(BUILD)/scan_shift/cells
SCAN_MACROS     = $(filter-out models/ICG%,$(LINT_MODELS))
SCAN_NEEDS      = $(if $(filter $(LAYOUT_DIR)/%.v,$(SCAN_NETLIST)),$(LAYOUT_DIR)/$(SCAN_NAME).odb)

.PHONY: scan-shift test-scan-shift

$(SCAN_CELLS)/copied:
	rm -rf $(SCAN_CELLS) && mkdir -p $(SCAN_CELLS)
	for file in $(SCAN_KIT_CELLS)/asap7sc7p5t_*.v $(SCAN_KIT_CELLS)/empty.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(SCAN_CELLS)/$${name}_R.v; \
	  for flavor in L SL; do \
	    sed -e '/^`ifdef _udp_def_/,/^`endif/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	      $$file > $(SCAN_CELLS)/$${name}_$$flavor.v; \
	  done; \
	done
	touch $@

# SCAN_STAGE names a layout stage whose netlist is shifted (final, or 7_eco
# in CI, which stops at the ECO stage), and SCAN_NETLIST any other netlist.
# A netlist of a stage is made first if it is out of date.
scan-shift: $(SCAN_CELLS)/copied $(SCAN_NEEDS)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: $(SCAN_NETLIST)"
	@status=0; \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --table $(SCAN_DIR)/chains_$(SCAN_NAME).hex \
	  > $(SCAN_DIR)/chains_$(SCAN_NAME).log 2>&1 || status=1; \
	grep -E "MISS|chains,|SCAN CHAINS" $(SCAN_DIR)/chains_$(SCAN_NAME).log || tail -3 $(SCAN_DIR)/chains_$(SCAN_NAME).log; \
	$(SIM_CMD) $(SIM_NO_TIMING) $(call SIM_TOP,$(SCAN_TOP)) $(SCAN_CELLS)/*.v $(SCAN_MACROS) \
	  $(SCAN_NETLIST) tb/$(SCAN_TOP).sv +chains=$(SCAN_DIR)/chains_$(SCAN_NAME).hex \
	  > $(SCAN_DIR)/shift_$(SCAN_NAME).log 2>&1 || status=1; \
	grep -E "^MISS|chains failed|SCAN SHIFT" $(SCAN_DIR)/shift_$(SCAN_NAME).log | head -20; \
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift_$(SCAN_NAME).log || status=1; \
	exit $$status

# The shift must fail on a netlist with two links swapped between chains,
# on one with a link cut and on one with a flop moved to the other clock,
# in the simulation and not only in the trace
test-scan-shift: $(SCAN_CELLS)/copied $(SCAN_NEEDS)
	@mkdir -p $(SCAN_DIR)
	@for fault in swap cut clock; do \
	   python3 tests/cases/scan_netlist_fault.py $(SCAN_NETLIST) $(SCAN_DIR)/fault_$$fault.v --case $$fault || exit 1; \
	   if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/fault_$$fault.v \
	        > $(SCAN_DIR)/fault_$$fault.log 2>&1; then \
	     echo "scan-shift passed the netlist with a $$fault fault"; exit 1; \
	   fi; \
	   grep "MISS" $(SCAN_DIR)/chains_fault_$$fault.log || \
	     { echo "the chain trace did not see the $$fault fault"; exit 1; }; \
	   grep "^MISS chain" $(SCAN_DIR)/shift_fault_$$fault.log || \
	     { echo "the shift simulation did not fail on the $$fault fault"; exit 1; }; \
	   rm -f $(SCAN_DIR)/fault_$$fault.v; \
	 done
	@echo "scan-shift fails on swapped and cut links and on a flop of the other clock, as it must"

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR   := $(BUILD)/equivalence
EQUIV_LIBS   = $(shell cat $(SYNTH_DIR)/libraries.txt)

equivalence: $(EQUIV_DIR)/passed

$(STAMPS)/equivalence.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk,"LANES=$(LANES)" "$(EQUIV_VERSION)")

# The recipe holds the checker's own options, so it stands with the tools
$(EQUIV_DIR)/passed: $(STAMPS)/equivalence.sha
	$(EQUIV_RECIPE)

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist and the RTL
# ----------------------------------------------------------------------------

# The routed netlist is read as it is and never made here, so this target
# does not start the layout. ROUTED_STAGE names the layout stage whose
# netlist is proved (final, or 7_eco in CI), and ROUTED_NETLIST may name
# another netlist.
ROUTED_STAGE         ?= final
ROUTED_NETLIST       ?= $(LAYOUT_DIR)/$(ROUTED_STAGE).v
EQUIV_ROUTED_DIR     ?= $(BUILD)/equivalence_routed_$(REVISION)
EQUIV_ROUTED_SCRIPTS := tools/tools.mk scripts/strip_netlist.py
EQUIV_FAULT_DIR      := $(BUILD)/equivalence_routed_fault
EQUIV_FAULT_NETLIST  := $(BUILD)/equivalence_routed_fault.v

# The scan chains drive these outputs in the layout, and the RTL ties them low
SCAN_OUTPUTS         := scan_out

.PHONY: equivalence-routed test-equivalence-routed

equivalence-routed: $(EQUIV_ROUTED_DIR)/passed

$(STAMPS)/$(notdir $(EQUIV_ROUTED_DIR)).sha: $(SYNTH_NETLIST) FORCE
	@test -f $(ROUTED_NETLIST) || { echo "equivalence-routed: no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	$(call stamp,$(ROUTED_NETLIST) $(RTL_FILES) $(EQUIV_ROUTED_JOB) $(EQUIV_ROUTED_SCRIPTS),"LANES=$(LANES)" "$(EQUIV_VERSION)")

$(EQUIV_ROUTED_DIR)/passed: $(STAMPS)/$(notdir $(EQUIV_ROUTED_DIR)).sha
	$(call EQUIV_ROUTED_RECIPE,$(ROUTED_NETLIST),$(EQUIV_ROUTED_DIR))

# The proof must find the difference in a copy of the routed netlist with one
# gate in front of a register changed. No answer or a time-out fails the test.
test-equivalence-routed:
	@test -f $(ROUTED_NETLIST) || { echo "test-equivalence-routed: no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_FAULT_DIR)
	python3 tests/cases/routed_netlist_fault.py $(ROUTED_NETLIST) $(EQUIV_FAULT_NETLIST)
	@if $(MAKE) --no-print-directory equivalence-routed ROUTED_NETLIST=$(EQUIV_FAULT_NETLIST) \
	      EQUIV_ROUTED_DIR=$(EQUIV_FAULT_DIR) > $(EQUIV_FAULT_DIR).log 2>&1; then \
	   echo "equivalence-routed passed the netlist with a changed gate"; exit 1; \
	 fi
	@code=$$(cat $(EQUIV_FAULT_DIR)/exit_code 2>/dev/null || echo none); \
	 test "$$code" = "$(EQUIV_EXIT_DIFFERENT)" || \
	   { tail -5 $(EQUIV_FAULT_DIR).log; echo "equivalence-routed ended with $$code, not with a difference"; exit 1; }
	@rm -f $(EQUIV_FAULT_NETLIST)
	@echo "equivalence-routed finds the changed gate, as it must"

# ----------------------------------------------------------------------------
# Pins of the two revisions
# ----------------------------------------------------------------------------

# Both DEFs are read as they are and never made here. PINS_STAGE names the
# stage whose DEFs are compared (final, or 1_floorplan in CI, since the
# floorplan places every pin and later stages move none).
PINS_STAGE     ?= final
PINS_FULL_DEF  ?= $(BUILD)/full/$(PINS_STAGE).def
PINS_SHORT_DEF ?= $(BUILD)/short/$(PINS_STAGE).def
PINS_TEST      := $(BUILD)/compare_pins_test

.PHONY: compare-pins test-compare-pins

compare-pins:
	python3 scripts/compare_pins.py $(PINS_FULL_DEF) $(PINS_SHORT_DEF)

# The comparison must fail on revision short with a west pin moved and
# with a south pin moved along its edge
test-compare-pins:
	@mkdir -p $(PINS_TEST)
	@for edge in west south; do \
	   python3 tests/cases/pin_moved_def.py $(PINS_SHORT_DEF) $(PINS_TEST)/$${edge}_moved.def --edge $$edge || exit 1; \
	   if python3 scripts/compare_pins.py $(PINS_FULL_DEF) $(PINS_TEST)/$${edge}_moved.def \
	        > $(PINS_TEST)/$${edge}_moved.log 2>&1; then \
	     echo "compare_pins.py passed the bad case $${edge}_moved"; exit 1; \
	   fi; \
	   grep "MISS pin_moved" $(PINS_TEST)/$${edge}_moved.log || \
	     { echo "compare_pins.py failed $${edge}_moved without MISS pin_moved"; exit 1; }; \
	   rm -f $(PINS_TEST)/$${edge}_moved.def; \
	 done
	@echo "compare_pins.py fails a moved west pin and a moved south pin, as it must"

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

# Outside CI. Each Murphi model is compiled and must finish its search
# within five minutes. model/model.mk may add models or options.
MODELS       ?= $(wildcard model/*.m)
MODEL_DIR    := $(BUILD)/model
RUMUR_FLAGS  ?= --threads 4
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_LIMIT  ?= 300

-include model/model.mk

model: $(patsubst model/%.m,$(MODEL_DIR)/%.log,$(MODELS))

$(STAMPS)/model/%.sha: FORCE
	$(call stamp,model/$*.m,"$(RUMUR_FLAGS)" "$(MODEL_CFLAGS)" "$(MODEL_LIMIT)")

$(MODEL_DIR)/%.log: $(STAMPS)/model/%.sha
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c model/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$* > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	mv $@.run $@
	@tail -3 $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both revisions are rebuilt from the netlist to GDS, ECO stage included.
# On each, the scan chains of the final netlist are shifted, the floorplan
# check reads the placed design, the clock, utilization and SLVT checks read
# the final layout, the final netlist is proved equal to the RTL, and the
# sign-off command judges the layout. The four-state simulation runs once,
# on the RTL that both share, and the pins of the two final layouts are
# compared last. Every part runs even if another failed, but nothing runs
# on a revision whose layout failed, and the target fails if any part did.
# It takes a whole sign-off run for each revision: start one at a time on
# a shared machine.
SIGNOFF_REVISIONS := full short
SIGNOFF_CHECKS    := scan-shift check-floorplan check-clock check-utilization check-slvt \
                     equivalence-routed signoff-run
SIGNOFF_JOBS      ?= 4

.PHONY: signoff-run

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four-state"; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  if ! $(MAKE) --no-print-directory layout REVISION=$$revision; then \
	    failed="$$failed layout($$revision), so none of its checks"; continue; \
	  fi; \
	  for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check REVISION=$$revision CHECK_STAGE=final UTILIZATION_STAGE=final \
	      || failed="$$failed $$check($$revision)"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory compare-pins || failed="$$failed compare-pins"; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

# The configuration takes the revision as a setting, and each revision's
# reports go to a folder of its own. Revision full runs under the name
# cluster_hub and revision short under cluster_hub-short, so each has its own
# rows in signoff/pending and its own figures in runs/signoff.csv.
REVISION_SUFFIX = $(if $(filter full,$(REVISION)),,-$(REVISION))

signoff-run:
	signoff run $(CONFIG) -D revision=$(REVISION) -D revision_suffix=$(REVISION_SUFFIX) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(TOP)-$(REVISION)
