# ==============================================================================
# Makefile : iqc flow from RTL to placement, and its checks
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
# The bench cannot override parameters, so the flow takes the RTL default
FFT_WIDTH   ?= $(shell sed -n 's/.*parameter int FFT_WIDTH *= *\([0-9]*\).*/\1/p' rtl/iqc.sv)
DESIGN      ?= design.json
BUILD_DIR   ?= build
LOG_DIR     := $(BUILD_DIR)/logs

RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
export NUM_THREADS FFT_WIDTH BUILD_DIR RTL_FILES

PLATFORM    := flow/platform.tcl
COMMON      := flow/common.tcl $(PLATFORM)
FUNC_SDC    := constraints/iqc_func.sdc
SHIFT_SDC   := constraints/iqc_shift.sdc
RUN          = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(LOG_DIR)/runtime.txt
OPENROAD    := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: all synth floorplan scan pdn global_place stitch place reports image mutants model-check unit-tests four-state four-state-fault gated-share gated-share-fault \
        check-floorplan check-floorplan-fault early bench bench-fault ci clean-flow

all: reports image

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(LOG_DIR):
	mkdir -p $@ $(BUILD_DIR)/reports

synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(RTL_FILES) $(DESIGN) flow/synth.tcl $(PLATFORM) | $(LOG_DIR)
	$(RUN) yosys -c flow/synth.tcl > $(LOG_DIR)/synth.log

floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl $(COMMON) | $(LOG_DIR)
	$(RUN) $(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log

scan: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb flow/scan.tcl $(COMMON)
	$(RUN) $(OPENROAD) flow/scan.tcl > $(LOG_DIR)/scan.log

pdn: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb flow/pdn.tcl $(COMMON)
	$(RUN) $(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/pdn.log

global_place: $(BUILD_DIR)/global_place.odb
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb flow/global_place.tcl $(FUNC_SDC) $(COMMON)
	$(RUN) $(OPENROAD) flow/global_place.tcl > $(LOG_DIR)/global_place.log

# Both modes are held to their constraints once the chains exist.
stitch: $(BUILD_DIR)/stitch.odb
$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/global_place.odb flow/scan_stitch.tcl flow/check_mode.tcl \
                         $(FUNC_SDC) $(SHIFT_SDC) $(COMMON)
	$(RUN) $(OPENROAD) flow/scan_stitch.tcl > $(LOG_DIR)/stitch.log
	STAGE=stitch MODE=func  $(OPENROAD) flow/check_mode.tcl > $(LOG_DIR)/check_func.log
	STAGE=stitch MODE=shift $(OPENROAD) flow/check_mode.tcl > $(LOG_DIR)/check_shift.log

place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/stitch.odb flow/place.tcl $(FUNC_SDC) $(COMMON)
	$(RUN) $(OPENROAD) flow/place.tcl > $(LOG_DIR)/place.log

reports: $(BUILD_DIR)/reports/place_timing.txt
$(BUILD_DIR)/reports/place_timing.txt: $(BUILD_DIR)/place.odb flow/report_place.tcl $(FUNC_SDC) $(COMMON)
	$(RUN) $(OPENROAD) flow/report_place.tcl > $(LOG_DIR)/report_place.log

# OpenROAD's save_image writes nothing without a display here, so KLayout
# draws the picture from the DEF.
image: $(BUILD_DIR)/reports/place.png
$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/reports/place_timing.txt flow/image.py
	klayout -b -r flow/image.py > $(LOG_DIR)/image.log

# ------------------------------------------------------------------------------
# Clock tree, route and GDS
# ------------------------------------------------------------------------------

.PHONY: cts timing shift_balance shift_hold shift-guard-fault chain-heads-fault global_route detail_route finish gds

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl $(COMMON)
	$(RUN) $(OPENROAD) flow/cts.tcl > $(LOG_DIR)/cts.log

timing: $(BUILD_DIR)/timing.odb
$(BUILD_DIR)/timing.odb: $(BUILD_DIR)/cts.odb flow/timing.tcl $(FUNC_SDC) $(COMMON)
	$(RUN) $(OPENROAD) flow/timing.tcl > $(LOG_DIR)/timing.log

shift_balance: $(BUILD_DIR)/shift_balance.odb
$(BUILD_DIR)/shift_balance.odb: $(BUILD_DIR)/timing.odb flow/shift_balance.tcl flow/clock_domains.tcl $(SHIFT_SDC) $(COMMON)
	$(RUN) $(OPENROAD) flow/shift_balance.tcl > $(LOG_DIR)/shift_balance.log

# The shift repair sees no functional constraint. The functional slack is
# read before it, to guard the nets that func needs, and after it, where a
# drop fails the stage.
shift_hold: $(BUILD_DIR)/shift_hold.odb
$(BUILD_DIR)/shift_hold.odb: $(BUILD_DIR)/shift_balance.odb flow/shift_guard.tcl flow/shift_hold.tcl flow/clock_domains.tcl \
                             $(FUNC_SDC) $(SHIFT_SDC) $(COMMON)
	STAGE=shift_balance $(RUN) $(OPENROAD) flow/shift_guard.tcl > $(LOG_DIR)/shift_guard.log
	$(RUN) $(OPENROAD) flow/shift_hold.tcl > $(LOG_DIR)/shift_hold.log
	STAGE=shift_hold BASELINE=shift_balance $(RUN) $(OPENROAD) flow/shift_guard.tcl > $(LOG_DIR)/shift_guard_after.log \
	  || { tail -n 1 $(LOG_DIR)/shift_guard_after.log; exit 1; }

# The slack check must fail with two delay cells on the worst functional path.
shift-guard-fault: $(BUILD_DIR)/shift_hold.odb
	sh tests/faults/slowed_path.sh

# The chain-head search must stop on a second load on a scan input's net.
chain-heads-fault: $(BUILD_DIR)/shift_balance.odb
	sh tests/faults/forked_scan_in.sh

global_route: $(BUILD_DIR)/global_route.odb
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/shift_hold.odb flow/global_route.tcl $(FUNC_SDC) $(COMMON)
	$(RUN) $(OPENROAD) flow/global_route.tcl > $(LOG_DIR)/global_route.log

detail_route: $(BUILD_DIR)/detail_route.odb
$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb flow/detail_route.tcl flow/route_repair.tcl $(COMMON)
	$(RUN) $(OPENROAD) flow/detail_route.tcl > $(LOG_DIR)/detail_route.log

finish: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb flow/finish.tcl $(COMMON)
	$(RUN) $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/finish.log

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.sh
	$(RUN) flow/gds.sh > $(LOG_DIR)/gds.log

# ------------------------------------------------------------------------------
# ECO round between detailed route and finish
# ------------------------------------------------------------------------------

# Functional setup and hold, then shift hold, are repaired on the extracted
# routed block. The changed nets are routed in the whole block (eco_route.tcl),
# and the round stops if the result has a routing rule violation that the
# detailed route did not have (eco_rules.tcl). With no failing endpoint the
# routed database passes through unchanged.
.PHONY: extract-route eco eco-fault eco-rules-fault eco-slew-fault extract-fault
extract-route: $(BUILD_DIR)/detail_route.spef
$(BUILD_DIR)/detail_route.spef: $(BUILD_DIR)/detail_route.odb flow/extract.tcl $(COMMON)
	STAGE=detail_route $(RUN) $(OPENROAD) flow/extract.tcl > $(LOG_DIR)/extract_detail_route.log

ECO_STEP    = /usr/bin/time -f "$@ $(1): %e s, %M kB" -a -o $(LOG_DIR)/runtime.txt
ECO_SCRIPTS := flow/eco_edit.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_rules.tcl \
               flow/eco_report.tcl

eco: $(BUILD_DIR)/eco.odb
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/detail_route.spef $(ECO_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(COMMON)
	rm -f $(BUILD_DIR)/eco_unrouted.txt $(BUILD_DIR)/eco_changed_nets.txt $(BUILD_DIR)/eco_route.odb \
	  $(BUILD_DIR)/eco_route.spef $(BUILD_DIR)/eco.spef $(BUILD_DIR)/reports/eco_timing.txt $(BUILD_DIR)/reports/eco_rules.txt
	$(call ECO_STEP,func repair) $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/eco_func.log
	$(call ECO_STEP,shift hold) $(OPENROAD) flow/eco_shift.tcl > $(LOG_DIR)/eco_shift.log
	if [ -s $(BUILD_DIR)/eco_unrouted.txt ]; then \
	  $(call ECO_STEP,route) $(OPENROAD) flow/eco_route.tcl > $(LOG_DIR)/eco_route.log && \
	  RULES_SIDE=after $(call ECO_STEP,rules after) $(OPENROAD) flow/eco_rules.tcl > $(LOG_DIR)/eco_rules_after.log && \
	  RULES_SIDE=before $(call ECO_STEP,rules before) $(OPENROAD) flow/eco_rules.tcl > $(LOG_DIR)/eco_rules_before.log \
	    || { tail -n 20 $(BUILD_DIR)/reports/eco_rules.txt 2>/dev/null; exit 1; }; \
	else \
	  cp $(BUILD_DIR)/eco_repair.odb $(BUILD_DIR)/eco_route.odb && \
	  cp $(BUILD_DIR)/detail_route.spef $(BUILD_DIR)/eco_route.spef; \
	fi
	if grep -q "changes no cell" $(BUILD_DIR)/reports/eco_shift.txt && \
	   grep -q "changes no cell" $(BUILD_DIR)/reports/eco_func.txt; then \
	  echo "No endpoint failed, so the start rows of eco_func.txt and eco_shift.txt stand." \
	    > $(BUILD_DIR)/reports/eco_timing.txt; \
	else \
	  for mode in func shift; do \
	    STAGE=eco_route MODE=$$mode LABEL=eco $(call ECO_STEP,$$mode report) $(OPENROAD) flow/eco_report.tcl \
	      > $(LOG_DIR)/eco_report_$$mode.log || exit 1; \
	  done; \
	fi
	cp $(BUILD_DIR)/eco_route.spef $(BUILD_DIR)/eco.spef
	cp $(BUILD_DIR)/eco_route.odb $@.tmp && mv $@.tmp $@
	cat $(BUILD_DIR)/reports/eco_func.txt $(BUILD_DIR)/reports/eco_shift.txt $(BUILD_DIR)/reports/eco_timing.txt

# The rule check must fail when a net of the round is left without wires,
# and when the round's result has a short that the detailed route did not
# have.
eco-fault: $(BUILD_DIR)/eco.odb
	sh tests/faults/eco_unrouted.sh

eco-rules-fault: $(BUILD_DIR)/eco.odb
	sh tests/faults/eco_short.sh

# The round's slew repair must stop on a net that no driver swap can mend.
eco-slew-fault: $(BUILD_DIR)/detail_route.spef
	sh tests/faults/loaded_net.sh

# Extraction must refuse a database with unrouted nets.
extract-fault: $(BUILD_DIR)/global_route.odb
	sh tests/faults/unrouted_extract.sh

.PHONY: image-final
image-final: $(BUILD_DIR)/reports/final.png
$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/final.odb flow/image.py
	IMAGE_STAGE=final klayout -b -r flow/image.py > $(LOG_DIR)/image_final.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views views-fault

# VIEWS_DB and VIEWS_GDS can name another layout for a trial. VIEWS_TEST=1
# lets an unrouted database through, with placement estimates as its SPEF.
VIEWS_DB    ?= $(BUILD_DIR)/final.odb
VIEWS_GDS   ?= $(BUILD_DIR)/final.gds
VIEWS_TEST  ?= 0
VIEW_DIR    := $(BUILD_DIR)/views
CORNERS     := SS TT FF
MODES       := func shift
CHECK        = /usr/bin/time -f "$@ check: %e s, %M kB" -a -o $(LOG_DIR)/runtime.txt
CHECK_VIEW  := $(OPENROAD) scripts/check_view.tcl
VIEW_DEPS   := $(VIEWS_DB) scripts/check_view.tcl $(COMMON)
export VIEWS_DB VIEWS_TEST

VIEWS := $(VIEW_DIR)/iqc.lef $(VIEW_DIR)/iqc.v $(VIEW_DIR)/iqc_pg.v $(VIEW_DIR)/iqc.spef \
         $(CORNERS:%=$(VIEW_DIR)/iqc_%.lib) $(MODES:%=$(VIEW_DIR)/iqc_%.sdc) $(VIEW_DIR)/iqc.gds

views: $(VIEWS)
	VIEW=corners $(CHECK_VIEW) > $(LOG_DIR)/views_corners_check.log

$(VIEW_DIR):
	mkdir -p $@

$(VIEW_DIR)/iqc.lef: flow/view_lef.tcl $(VIEW_DEPS) | $(LOG_DIR) $(VIEW_DIR)
	$(RUN) $(OPENROAD) flow/view_lef.tcl > $(LOG_DIR)/views_lef.log
	VIEW=lef $(CHECK) $(CHECK_VIEW) > $(LOG_DIR)/views_lef_check.log

$(VIEW_DIR)/iqc.v $(VIEW_DIR)/iqc_pg.v &: flow/view_netlist.tcl $(VIEW_DIR)/iqc.lef $(VIEW_DEPS)
	$(RUN) $(OPENROAD) flow/view_netlist.tcl > $(LOG_DIR)/views_netlist.log
	VIEW=netlist $(CHECK) $(CHECK_VIEW) > $(LOG_DIR)/views_netlist_check.log
	VIEW=netlist_pg /usr/bin/time -f "$(VIEW_DIR)/iqc_pg.v check: %e s, %M kB" -a -o $(LOG_DIR)/runtime.txt \
	  $(CHECK_VIEW) > $(LOG_DIR)/views_netlist_pg_check.log

# The kit's extraction rules hold one process corner, so one SPEF serves SS,
# TT and FF.
$(VIEW_DIR)/iqc.spef: flow/view_spef.tcl $(VIEW_DIR)/iqc.v $(VIEW_DEPS)
	$(RUN) $(OPENROAD) flow/view_spef.tcl > $(LOG_DIR)/views_spef.log || { tail -n 1 $(LOG_DIR)/views_spef.log; exit 1; }
	VIEW=spef $(CHECK) $(CHECK_VIEW) > $(LOG_DIR)/views_spef_check.log

$(VIEW_DIR)/iqc_%.lib: flow/view_liberty.tcl $(FUNC_SDC) $(VIEW_DIR)/iqc.spef $(VIEW_DIR)/iqc.lef $(VIEW_DEPS)
	CORNER=$* $(RUN) $(OPENROAD) flow/view_liberty.tcl > $(LOG_DIR)/views_liberty_$*.log
	VIEW=liberty CORNER=$* $(CHECK) $(CHECK_VIEW) > $(LOG_DIR)/views_liberty_$*_check.log

$(VIEW_DIR)/iqc_%.sdc: flow/view_sdc.tcl constraints/iqc_%.sdc $(VIEW_DIR)/iqc.spef $(VIEW_DIR)/iqc.v $(VIEW_DEPS)
	MODE=$* $(RUN) $(OPENROAD) flow/view_sdc.tcl > $(LOG_DIR)/views_sdc_$*.log
	VIEW=sdc MODE=$* $(CHECK) $(CHECK_VIEW) > $(LOG_DIR)/views_sdc_$*_check.log

$(VIEW_DIR)/iqc.gds: $(VIEWS_GDS) $(VIEW_DIR)/iqc.lef scripts/check_gds.py
	$(RUN) cp $(VIEWS_GDS) $@
	GDS=$@ LEF=$(VIEW_DIR)/iqc.lef $(CHECK) klayout -b -r scripts/check_gds.py > $(LOG_DIR)/views_gds_check.log

# Every view check must fail on its own corrupted view.
views-fault: views
	sh tests/faults/broken_views.sh

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed design with a flipped memory, a die wider
# than frozen, a cell in the keep-out's halo and a scan_out buffer far from
# its pin.
check-floorplan-fault: $(BUILD_DIR)/place.odb
	sh tests/faults/flipped_macro.sh
	sh tests/faults/grown_die.sh
	sh tests/faults/crowded_keepout.sh
	sh tests/faults/distant_scan_buffer.sh

early: $(BUILD_DIR)/place.odb
	signoff run signoff/iqc.toml --early $(BUILD_DIR)/place.odb --out $(BUILD_DIR)/signoff/early

bench:
	signoff run signoff/iqc.toml --only lock,design,bench,coverage --out $(BUILD_DIR)/signoff/bench

# The memory row check must fire on a read and write of one row after reset.
bench-fault:
	sh tests/faults/extra_slot_credit.sh

mutants:
	signoff run signoff/iqc.toml --only mutants -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/mutants

# Reference model, each check also seen failing on a corrupted input
model-check:
	python3 model/check_model.py
	python3 model/check_model.py --self-test
	python3 model/check_buffer.py
	python3 model/check_buffer.py --self-test

unit-tests:
	python3 tests/unit/fft/run.py --build $(abspath $(BUILD_DIR))/unit/fft --jobs $(NUM_THREADS)
	python3 tests/unit/back/run_tests.py --build $(abspath $(BUILD_DIR))/unit/back
	python3 tests/unit/loop/run_loop_tests.py --build $(abspath $(BUILD_DIR))/unit/loop
	BUILD_DIR=$(abspath $(BUILD_DIR))/unit/control tests/unit/control/run.sh

four-state:
	tests/four_state/run.sh

# The four-state check must fail on a sign flag of the FFT left undriven.
four-state-fault:
	sh tests/faults/undriven_negate.sh

# Stage of the clock report, the gated-flop share and the SLVT share. A
# routed stage's clock report is read on its extracted SPEF, the final one on
# the hand-off SPEF.
STAGE       ?= final
CORNER      ?= SS FF
STAGE_SPEF_final        := $(VIEW_DIR)/iqc.spef
STAGE_SPEF_detail_route := $(BUILD_DIR)/detail_route.spef
SPEF        ?= $(STAGE_SPEF_$(STAGE))

# Share of core_clk flops behind a regional gate, at least 92%
gated-share: $(BUILD_DIR)/$(STAGE).odb | $(LOG_DIR)
	STAGE=$(STAGE) $(OPENROAD) scripts/gated_share.tcl | tee $(LOG_DIR)/gated_share_$(STAGE).log

# The check must fail with the back region's gate bypassed, and with the coef
# region's gate bypassed, which leaves the share above 92% but its row empty.
gated-share-fault: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) sh tests/faults/bypassed_gate.sh

.PHONY: clock-report clock-report-fault clock-report-trunk-fault slvt-share slvt-share-fault

# Trunk arrival, insertion delay and skew, one session per corner
clock-report: $(BUILD_DIR)/$(STAGE).odb $(SPEF) | $(LOG_DIR)
	status=0; \
	for corner in $(CORNER); do \
	  log=$(LOG_DIR)/clock_$(STAGE)_$$corner.log; \
	  STAGE=$(STAGE) CORNER=$$corner SPEF=$(SPEF) $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep "^CLOCK_REPORT" $$log || { echo "CLOCK_REPORT FAIL $$corner gave no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# The clock report must fail with a delay chain ahead of the coef gate, and
# with the eq gate removed.
clock-report-fault: $(BUILD_DIR)/$(STAGE).odb $(SPEF)
	STAGE=$(STAGE) CORNER=$(firstword $(CORNER)) SPEF=$(SPEF) sh tests/faults/delayed_gate.sh
	STAGE=$(STAGE) CORNER=$(firstword $(CORNER)) SPEF=$(SPEF) sh tests/faults/missing_gate.sh

# The clock report after the tree must fail when no net carries the trunk's
# rule, since the estimate then cannot give the trunk its capacitance.
clock-report-trunk-fault: $(BUILD_DIR)/timing.odb
	CORNER=$(firstword $(CORNER)) sh tests/faults/unruled_trunk.sh

# SLVT share of the standard cells, at most 32%
slvt-share: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) $(OPENROAD) scripts/slvt_share.tcl

# The SLVT check must fail with 35% of the logic swapped to SLVT.
slvt-share-fault: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) sh tests/faults/slvt_swap.sh

.PHONY: scan-sim scan-sim-fault scan-sim-memory-fault

# Shift through every chain of the netlist written from SCAN_DB
SCAN_DB     ?= $(BUILD_DIR)/final.odb

scan-sim: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) tests/scan/run.sh

# The shift test must fail with two scan inputs of one chain swapped.
scan-sim-fault: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) sh tests/faults/swapped_scan_inputs.sh

# The shift test must fail with the memories' enables blind to scan_en.
scan-sim-memory-fault: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) sh tests/faults/ungated_memories.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The layout is rebuilt to GDS. The sign-off command then runs beside the
# project's own checks, every check runs whatever the others give, and any
# miss fails the target. SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS   := four-state check-floorplan views scan-sim eco-rules-fault
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: $(BUILD_DIR)/final.gds
	status=0; \
	signoff run signoff/iqc.toml --out $(BUILD_DIR)/signoff/full $(SIGNOFF_ARGS) > $(LOG_DIR)/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) clock-report STAGE=timing || { echo "signoff: clock-report after the tree failed"; status=1; }; \
	$(MAKE) clock-report STAGE=final || { echo "signoff: clock-report after routing failed"; status=1; }; \
	$(MAKE) slvt-share STAGE=final || { echo "signoff: slvt-share failed"; status=1; }; \
	$(MAKE) gated-share STAGE=final || { echo "signoff: gated-share failed"; status=1; }; \
	wait $$signoff_pid || { echo "signoff: signoff run failed"; status=1; }; \
	tail -n 60 $(LOG_DIR)/signoff.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# CI runs 'make -k -j8 all ci'. The RTL checks need no layout and start beside
# synthesis, the layout checks once the placed database exists. Every check
# runs in its own make with its output in its own log under build/logs/ci,
# which is printed whole when the check fails.
CI_RTL_CHECKS    := model-check unit-tests four-state four-state-fault bench bench-fault mutants
CI_LAYOUT_CHECKS := check-floorplan check-floorplan-fault gated-share gated-share-fault early
CI_CHECKS        := $(CI_RTL_CHECKS:%=ci-%) $(CI_LAYOUT_CHECKS:%=ci-%)
CI_LOG_DIR       := $(LOG_DIR)/ci

.PHONY: ci ci-rtl ci-layout $(CI_CHECKS)

ci: ci-rtl ci-layout
ci-rtl: $(CI_RTL_CHECKS:%=ci-%)
ci-layout: $(CI_LAYOUT_CHECKS:%=ci-%)

# The RTL checks but mutants run at a lower priority, so that synthesis keeps
# its core. Mutants keeps normal priority because a mutant whose proof is still
# open after about a minute stays a survivor, and a starved run could fail
# where a lone one passes.
$(filter-out ci-mutants,$(CI_RTL_CHECKS:%=ci-%)): CI_PRIORITY := nice -n 10
$(CI_LAYOUT_CHECKS:%=ci-%): $(BUILD_DIR)/place.odb

# CI builds through placement, so the gated-flop share is taken there.
$(CI_LAYOUT_CHECKS:%=ci-%): CI_ARGS := STAGE=place

$(CI_CHECKS): ci-%: | $(LOG_DIR)
	@echo "ci: $* started"
	@mkdir -p $(CI_LOG_DIR); \
	start=$$(date +%s); \
	if $(CI_PRIORITY) $(MAKE) --no-print-directory $* $(CI_ARGS) > $(CI_LOG_DIR)/$*.log 2>&1; then \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$@: $$seconds s" >> $(LOG_DIR)/runtime.txt; \
	  echo "ci: $* passed in $$seconds s: $$(tail -n 1 $(CI_LOG_DIR)/$*.log)"; \
	else \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$@: $$seconds s, failed" >> $(LOG_DIR)/runtime.txt; \
	  echo "ci: $* FAILED after $$seconds s, $(CI_LOG_DIR)/$*.log follows"; \
	  cat $(CI_LOG_DIR)/$*.log; \
	  echo "ci: end of $(CI_LOG_DIR)/$*.log"; \
	  exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*_guarded_nets.txt $(BUILD_DIR)/*_head_slack.txt $(BUILD_DIR)/*.spef $(BUILD_DIR)/eco_*.txt \
	  $(BUILD_DIR)/eco_func_slack.txt $(BUILD_DIR)/eco_func_cell_slack.txt $(BUILD_DIR)/synth.v $(BUILD_DIR)/reports $(BUILD_DIR)/logs
