# ============================================================================
# Makefile
# Sumbel-KOU implementation flow, RTL to hand-off views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK       := sumbel_kou
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= build/$(BLOCK)
RULES_DIR   ?= build/rules
RULES_TCL   ?= $(RULES_DIR)/mfg_rules.tcl
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
THREADS     := 8

LOGS        := $(BUILD_DIR)/logs
STAMPS      := $(BUILD_DIR)/stamps
VIEWS_DIR   := $(BUILD_DIR)/views

OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS       := yosys
TOOLS       := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# Scripts written with the floorplan, power grid and rules
FLOORPLAN_SCRIPTS ?= flow/sumbel_kou/floorplan.tcl flow/sumbel_kou/pdn.tcl
RULES_SCRIPT      ?= scripts/mfg_rules.py
CHECK_RULES       ?= scripts/check_rules.tcl
CHECK_ROUTING     ?= scripts/def_routing.tcl
CHECK_FLOORPLAN   ?= scripts/check_floorplan.tcl

export FLOW_HOME BUILD_DIR RULES_TCL RTL_FILES FLOORPLAN_SCRIPTS CHECK_RULES CHECK_FLOORPLAN

LIBRARY     := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/report.tcl flow/sumbel_kou/setup.tcl
SDC         := constraints/sumbel_kou.sdc
STAMP       := scripts/stage_stamp.sh

.PHONY: port-paths preflight reserved-drc static-drop top-read clock-tree-picture handoff worst-paths clock-report hold-census cell-units all synth rules floorplan place cts route final views eco ci-flow rules-check test prove ci scan-shift check-faults signoff picture clean FORCE

all: views

synth:     $(BUILD_DIR)/1_synth.v
rules:     $(RULES_TCL)
floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_route.odb
eco:       $(BUILD_DIR)/5_eco_port.odb

# A stage's run time goes beside its log
timed = @mkdir -p $(LOGS); /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/$(1).time

# A script from the floorplan side that is missing stops the stage
define require
	@for path in $(1); do \
	    if [ ! -r "$$path" ]; then \
	        echo "ERROR: $$path is missing (floorplan, power grid and rule scripts)" >&2; \
	        exit 1; \
	    fi; \
	done
endef

stamp_inputs = $(filter-out FORCE,$^)

# Rule check of a database or an abstract, in a session of its own
check_rules = $(call timed,rules_$(1)) env $(2) MFG_RULES=$(RULES_TCL) \
	$(OPENROAD) -log $(LOGS)/rules_$(1).log $(CHECK_RULES)

# ============================================================================
# Synthesis
# ============================================================================

$(STAMPS)/synth: FORCE
	@if [ -z "$(RTL_FILES)" ]; then echo "ERROR: no RTL in rtl/" >&2; exit 1; fi
	@$(STAMP) $@ "$(TOOLS)" -- $(RTL_FILES) flow/sumbel_kou/synth.tcl flow/lib/kit.tcl flow/sumbel_kou/setup.tcl

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call timed,1_synth) $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/sumbel_kou/synth.tcl
	@tail -n 4 $(BUILD_DIR)/reports/1_synth_stat.txt

# Count by top-level unit: the same synthesis with the units' boundaries kept
UNITS_DIR ?= build/units

cell-units: $(RULES_TCL)
	@mkdir -p $(UNITS_DIR)/$(BLOCK)
	env BUILD_DIR=$(UNITS_DIR)/$(BLOCK) SYNTH_UNITS=1 $(YOSYS) -q -l $(UNITS_DIR)/synth.log -c flow/sumbel_kou/synth.tcl
	python3 scripts/unit_cells.py $(UNITS_DIR)/$(BLOCK)/reports/1_synth_units.json $(BLOCK) | tee $(UNITS_DIR)/units.txt

# ============================================================================
# Manufacturability rules
# ============================================================================

ifeq ($(RULES_TCL),$(RULES_DIR)/mfg_rules.tcl)
$(STAMPS)/rules: FORCE
	$(call require,$(RULES_SCRIPT))
	@$(STAMP) $@ "$(TOOLS)" -- $(RULES_SCRIPT)

$(RULES_TCL): $(STAMPS)/rules
	$(call timed,rules) python3 $(RULES_SCRIPT) --out $(RULES_DIR)
	@test -s $@ || { echo "ERROR: $(RULES_SCRIPT) wrote no $@" >&2; exit 1; }
endif

# ============================================================================
# Floorplan and power grid
# ============================================================================

$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v $(RULES_TCL) FORCE
	$(call require,$(FLOORPLAN_SCRIPTS))
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(FLOORPLAN_SCRIPTS) flow/lib/floorplan_stage.tcl $(LIBRARY) $(SDC)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call timed,2_floorplan) $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/lib/floorplan_stage.tcl

# ============================================================================
# Placement and scan
# ============================================================================

$(STAMPS)/global: $(BUILD_DIR)/2_floorplan.odb $(RULES_TCL) FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/synchronizers.txt \
	    flow/sumbel_kou/place.tcl flow/sumbel_kou/scan.tcl $(LIBRARY) $(SDC)

$(BUILD_DIR)/3_global.odb: $(STAMPS)/global
	$(call timed,3_global) env PLACE_STEP=global $(OPENROAD) -log $(LOGS)/3_global.log flow/sumbel_kou/place.tcl

$(STAMPS)/place: $(BUILD_DIR)/3_global.odb $(RULES_TCL) FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) flow/sumbel_kou/place.tcl $(LIBRARY) $(SDC)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(call timed,3_place) env PLACE_STEP=detail $(OPENROAD) -log $(LOGS)/3_place.log flow/sumbel_kou/place.tcl

# ============================================================================
# Clock tree, routing, finishing
# ============================================================================

$(STAMPS)/cts: $(BUILD_DIR)/3_place.odb $(RULES_TCL) FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) flow/sumbel_kou/clock.tcl flow/sumbel_kou/clock_repair.tcl flow/sumbel_kou/clock_gates.tcl flow/sumbel_kou/scan.tcl $(LIBRARY) $(SDC)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call timed,4_cts) $(OPENROAD) -log $(LOGS)/4_cts.log flow/sumbel_kou/clock.tcl

$(STAMPS)/grt: $(BUILD_DIR)/4_cts.odb $(RULES_TCL) FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) flow/sumbel_kou/global_route.tcl flow/sumbel_kou/clock_repair.tcl flow/sumbel_kou/clock_guide_check.tcl $(LIBRARY) $(SDC)

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt
	$(call timed,5_1_grt) $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/sumbel_kou/global_route.tcl

# Detailed routing in three sessions: the upper clock nets alone, the
# signals around them, and one run over both (route.tcl says why)
ROUTE_DEPS := flow/sumbel_kou/route.tcl flow/sumbel_kou/clock_guides.tcl flow/sumbel_kou/clock_route.tcl \
	flow/sumbel_kou/line_ends.tcl scripts/def_routing.tcl $(LIBRARY) $(SDC)

$(STAMPS)/route_clock: $(BUILD_DIR)/5_1_grt.odb $(RULES_TCL) FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(ROUTE_DEPS)

$(BUILD_DIR)/5_2_clock.odb: $(STAMPS)/route_clock
	$(call timed,5_2_clock) env ROUTE_STEP=clock $(OPENROAD) -log $(LOGS)/5_2_clock.log flow/sumbel_kou/route.tcl

$(STAMPS)/route_signal: $(BUILD_DIR)/5_2_clock.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(ROUTE_DEPS)

$(BUILD_DIR)/5_3_signal.odb: $(STAMPS)/route_signal
	$(call timed,5_3_signal) env ROUTE_STEP=signal $(OPENROAD) -log $(LOGS)/5_3_signal.log flow/sumbel_kou/route.tcl

$(STAMPS)/route: $(BUILD_DIR)/5_3_signal.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(ROUTE_DEPS)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(call timed,5_route) env ROUTE_STEP=join $(OPENROAD) -log $(LOGS)/5_route.log flow/sumbel_kou/route.tcl

# Six ECO rounds on the routed database, one session each, with the
# parasitics extracted after the round before: two clock rounds, two rounds
# of data-path repair, a round of threshold swaps and the clock port round. eco.tcl says why clock
# and data rounds are apart. The second clock round checks the nets that the
# first one split and routed again: in run r13 one of them came out at
# 102.7 ps at TT with no round after it.
ECO_DEPS := flow/sumbel_kou/eco.tcl flow/sumbel_kou/clock_guides.tcl flow/sumbel_kou/clock_repair.tcl $(LIBRARY) $(SDC)

$(STAMPS)/eco_1: $(BUILD_DIR)/5_route.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/5_route.spef $(ECO_DEPS)

$(BUILD_DIR)/5_eco_1.odb: $(STAMPS)/eco_1
	$(call timed,5_eco_1) env ECO_MODE=clock ECO_INPUT=5_route ECO_OUTPUT=5_eco_1 \
	    $(OPENROAD) -log $(LOGS)/5_eco_1.log flow/sumbel_kou/eco.tcl

$(STAMPS)/eco_1b: $(BUILD_DIR)/5_eco_1.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/5_eco_1.spef $(ECO_DEPS)

$(BUILD_DIR)/5_eco_1b.odb: $(STAMPS)/eco_1b
	$(call timed,5_eco_1b) env ECO_MODE=clock ECO_INPUT=5_eco_1 ECO_OUTPUT=5_eco_1b \
	    $(OPENROAD) -log $(LOGS)/5_eco_1b.log flow/sumbel_kou/eco.tcl

$(STAMPS)/eco_2: $(BUILD_DIR)/5_eco_1b.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/5_eco_1b.spef $(ECO_DEPS)

$(BUILD_DIR)/5_eco_2.odb: $(STAMPS)/eco_2
	$(call timed,5_eco_2) env ECO_MODE=data ECO_INPUT=5_eco_1b ECO_OUTPUT=5_eco_2 \
	    $(OPENROAD) -log $(LOGS)/5_eco_2.log flow/sumbel_kou/eco.tcl

$(STAMPS)/eco: $(BUILD_DIR)/5_eco_2.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/5_eco_2.spef $(ECO_DEPS)

$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco
	$(call timed,5_eco) env ECO_MODE=data ECO_INPUT=5_eco_2 ECO_OUTPUT=5_eco \
	    $(OPENROAD) -log $(LOGS)/5_eco.log flow/sumbel_kou/eco.tcl

# The last round swaps thresholds only, on parasitics that stay exact
# (eco_vt.tcl says why). In run r17 the second data round read +11.1 ps in its
# session and -6.9 ps once routed and extracted, and a third one +10.9 ps and
# -5.4 ps.
$(STAMPS)/eco_vt: $(BUILD_DIR)/5_eco.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/5_eco.spef flow/sumbel_kou/eco_vt.tcl $(LIBRARY) $(SDC)

$(BUILD_DIR)/5_eco_vt.odb: $(STAMPS)/eco_vt
	$(call timed,5_eco_vt) env ECO_INPUT=5_eco ECO_OUTPUT=5_eco_vt \
	    $(OPENROAD) -log $(LOGS)/5_eco_vt.log flow/sumbel_kou/eco_vt.tcl

# Last, a buffer beside a clock port whose own net misses the flow's clock
# limit, with every other cell locked (eco_port.tcl says why)
$(STAMPS)/eco_port: $(BUILD_DIR)/5_eco_vt.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/5_eco_vt.spef flow/sumbel_kou/eco_port.tcl \
	    flow/sumbel_kou/clock_guides.tcl flow/sumbel_kou/clock_repair.tcl flow/sumbel_kou/clock_route.tcl \
	    $(LIBRARY) $(SDC)

$(BUILD_DIR)/5_eco_port.odb: $(STAMPS)/eco_port
	$(call timed,5_eco_port) env ECO_INPUT=5_eco_vt ECO_OUTPUT=5_eco_port \
	    $(OPENROAD) -log $(LOGS)/5_eco_port.log flow/sumbel_kou/eco_port.tcl

$(STAMPS)/final: $(BUILD_DIR)/5_eco_port.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) flow/sumbel_kou/final.tcl scripts/def_to_gds.py $(LIBRARY) $(SDC)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds &: $(STAMPS)/final
	$(call timed,6_final) env FINAL_STEP=final $(OPENROAD) -log $(LOGS)/6_final.log flow/sumbel_kou/final.tcl

# The rule check runs on the finished layout, fill included, and a failure
# leaves the database in place
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	$(call require,$(CHECK_RULES) $(CHECK_ROUTING))
	$(call check_rules,6_final,CHECK_DB=$(BUILD_DIR)/6_final.odb)

# Rule check of the routed database alone, while working on routing
rules-check: $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/$(BLOCK).lef
	$(call check_rules,6_final,CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_LEF=$(VIEWS_DIR)/$(BLOCK).lef)

# ============================================================================
# Hand-off views, one session per timing corner
# ============================================================================

VIEWS := $(VIEWS_DIR)/$(BLOCK).lef $(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK).spef \
         $(VIEWS_DIR)/$(BLOCK).sdc $(VIEWS_DIR)/$(BLOCK)_ss.lib $(VIEWS_DIR)/$(BLOCK)_ff.lib

views: $(VIEWS) $(BUILD_DIR)/6_final.gds
	$(call require,$(CHECK_RULES) $(CHECK_ROUTING))
	$(call check_rules,abstract,CHECK_LEF=$(VIEWS_DIR)/$(BLOCK).lef)

$(STAMPS)/views: $(BUILD_DIR)/6_final.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) flow/sumbel_kou/final.tcl flow/lib/model.tcl scripts/model_patch.py scripts/abstract_compact.py $(LIBRARY) $(SDC)

# The two timing models are measured side by side, each input at every
# transition of its check tables
$(VIEWS) &: $(STAMPS)/views
	$(call timed,views) env FINAL_STEP=views $(OPENROAD) -log $(LOGS)/views.log flow/sumbel_kou/final.tcl
	status=0; pids=""; \
	for corner in ss ff; do \
	    /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/views_$$corner.time env FINAL_STEP=liberty VIEW_CORNER=$$corner \
	        $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/sumbel_kou/final.tcl & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# Timing models of the scan shift mode, built as the functional ones and
# measured side by side
SHIFT_MODELS := $(VIEWS_DIR)/$(BLOCK)_shift_ss.lib $(VIEWS_DIR)/$(BLOCK)_shift_ff.lib

.PHONY: shift-views
shift-views: $(SHIFT_MODELS)

$(STAMPS)/shift_views: $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/$(BLOCK).spef FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) scripts/shift_model.tcl flow/lib/shift.tcl flow/lib/model.tcl \
	    scripts/model_patch.py scripts/model_arcs.py $(LIBRARY) $(SDC)

$(SHIFT_MODELS) &: $(STAMPS)/shift_views
	status=0; pids=""; \
	for corner in ss ff; do \
	    /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/shift_views_$$corner.time env VIEW_CORNER=$$corner \
	        $(OPENROAD) -log $(LOGS)/shift_views_$$corner.log scripts/shift_model.tcl & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for model in $(SHIFT_MODELS); do \
	    test -s $$model || { echo "ERROR: $$model was not written" >&2; status=1; }; \
	done; \
	exit $$status

# The rev2 ECO on the finished database, its views and checks
include eco/rev2/rev2.mk

# ============================================================================
# CI: through placement (legalized, so that halos hold), then the checks
# ============================================================================

ci-flow: $(BUILD_DIR)/3_place.odb
	$(call require,$(CHECK_FLOORPLAN))
	$(call timed,ci_checks) env CHECK_DATABASE=3_place.odb $(OPENROAD) -log $(LOGS)/ci_checks.log flow/lib/check.tcl
	$(call timed,ci_floorplan) env CHECK_DB=$(BUILD_DIR)/3_place.odb MFG_RULES=$(RULES_TCL) CHECK_SCAN=1 \
	    $(OPENROAD) -log $(LOGS)/ci_floorplan.log $(CHECK_FLOORPLAN)

# ============================================================================
# Tests and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/sumbel_kou.toml

# Model and own simulations of the RTL
test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/four_state.py tests/run_depths.py

# Proof that the run writer mutant changes no output, with its set-up checks
FORMAL_DIR ?= build/formal

prove:
	formal/prove.sh $(FORMAL_DIR)

# What CI runs on every landing
ci:
	scripts/ci.sh

# Scan shift through every chain of the finished database
scan-shift: $(BUILD_DIR)/6_final.odb
	python3 tests/scan_shift.py --odb $(BUILD_DIR)/6_final.odb --chains $(BUILD_DIR)/scan_chains_4_cts.txt --out build/scan_shift

# Clock arrival at the SRAMs against the registers' mean, register spread
# and clock slew, one session a corner
CLOCK_CORNERS ?= tt ss ff

clock-report: $(BUILD_DIR)/6_final.odb
	@mkdir -p build/clock_report
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    env CLOCK_DB=$(BUILD_DIR)/6_final.odb CLOCK_SPEF=$(BUILD_DIR)/6_final.spef CLOCK_CORNER=$$corner \
	        $(OPENROAD) -log build/clock_report/$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Hold cells of the finished database by path class
hold-census: $(BUILD_DIR)/6_final.odb
	@mkdir -p build/hold_census
	env CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_SPEF=$(BUILD_DIR)/6_final.spef CHECK_CHAINS=$(BUILD_DIR)/scan_chains_4_cts.txt \
	    $(OPENROAD) -log build/hold_census/hold_census.log scripts/hold_census.tcl

# Static drop of each rail at the specification's load: the cells at SS with
# the sign-off's workload activity, each macro at its full load. The database
# and the activity are read as they lie and never built from here.
STATIC_DROP_DB          ?= $(BUILD_DIR)/6_final.odb
STATIC_DROP_ACTIVITY    ?= build/signoff/$(BLOCK)/activity/activity.tcl
STATIC_DROP_MACRO_SCALE ?= 1
STATIC_DROP_OUT         ?= build/static_drop

static-drop:
	@mkdir -p $(STATIC_DROP_OUT)
	/usr/bin/time -f '%e s, %M kB' -o $(STATIC_DROP_OUT)/static_drop.time \
	    env STATIC_DROP_DB=$(STATIC_DROP_DB) STATIC_DROP_SPEF=$(basename $(STATIC_DROP_DB)).spef \
	    STATIC_DROP_ACTIVITY=$(STATIC_DROP_ACTIVITY) STATIC_DROP_MACRO_SCALE=$(STATIC_DROP_MACRO_SCALE) \
	    STATIC_DROP_OUT=$(STATIC_DROP_OUT) $(OPENROAD) -log $(STATIC_DROP_OUT)/static_drop.log scripts/static_drop.tcl

# Own checks against a placed database broken on purpose, one fault each.
# The database is taken as it is and never built from here.
FAULT_DB     ?= $(BUILD_DIR)/3_place.odb
FAULT_CHAINS ?= $(dir $(FAULT_DB))scan_chains.txt
FAULT_OUT    ?= build/check_faults

check-faults:
	env FAULT_DB=$(FAULT_DB) FAULT_CHAINS=$(FAULT_CHAINS) FAULT_OUT=$(FAULT_OUT) \
	    python3 -m pytest -q -p no:cacheprovider tests/check_faults.py

# Worst paths of the whole sign-off run's timing reports
worst-paths:
	@mkdir -p build/worst_paths
	python3 scripts/worst_paths.py build/signoff/$(BLOCK)/timing | tee build/worst_paths/worst_paths.txt

# Tools, Python modules and kit paths of the whole sign-off run, checked
# before any stage. A whole run takes hours, and a tool missing for the last
# check would otherwise stop it only at the end.
preflight:
	@command -v python3 >/dev/null || { echo "preflight: python3 is not on PATH (install Python 3 with pip)" >&2; exit 1; }
	python3 scripts/preflight.py

# Whole sign-off: every stage to the views, the command (which writes its
# main figures to runs/signoff.csv), then the own checks; beside them, from
# the same finished database and views, the rev2 ECO, its views, its sign-off
# and its own checks (eco/rev2/rev2.mk), logged to build/rev2_signoff.log and
# printed at the end. The rev2 mutant probe needs only the patched sources, so
# it follows the release's own checks while the rev2 chain runs. Every check
# runs whatever the others gave, and any failure fails the target.
OWN_CHECKS := rules-check reserved-drc scan-shift test clock-report hold-census worst-paths static-drop \
	rev2-mutant-probe

signoff: preflight views
	status=0; \
	$(MAKE) rev2-signoff > build/rev2_signoff.log 2>&1 & rev2=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "ERROR: $$check failed" >&2; status=1; }; \
	done; \
	wait $$rev2 || { echo "ERROR: rev2-signoff failed" >&2; status=1; }; \
	cat build/rev2_signoff.log; \
	exit $$status

# ============================================================================
# Hand-off package, rebuilt from the finished views; nothing in it is committed
# ============================================================================

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= local build
HANDOFF_CHECK ?= build/handoff_check

# The package of release 1.6 comes from the rev2 ECO's finished database;
# HANDOFF_FROM=release builds it from release 1.5's
HANDOFF_FROM ?= rev2
ifeq ($(HANDOFF_FROM),rev2)
HANDOFF_BUILD   := $(REV2_DIR)
HANDOFF_PREREQS := rev2-views $(REV2_SHIFT_MODELS)
else ifeq ($(HANDOFF_FROM),release)
HANDOFF_BUILD   := $(BUILD_DIR)
HANDOFF_PREREQS := views $(SHIFT_MODELS)
else
$(error HANDOFF_FROM is '$(HANDOFF_FROM)', not rev2 or release)
endif
HANDOFF_VIEWS := $(HANDOFF_BUILD)/views

handoff: $(HANDOFF_PREREQS) $(HANDOFF_BUILD)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/rules $(HANDOFF_CHECK)
	cp $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_DIR)/$(BLOCK).gds
	cp $(HANDOFF_BUILD)/6_final.def $(HANDOFF_DIR)/$(BLOCK).def
	cp $(HANDOFF_VIEWS)/$(BLOCK).lef $(HANDOFF_VIEWS)/$(BLOCK).v $(HANDOFF_VIEWS)/$(BLOCK)_ss.lib \
	    $(HANDOFF_VIEWS)/$(BLOCK)_ff.lib $(HANDOFF_DIR)/
	cp $(HANDOFF_VIEWS)/$(BLOCK)_shift_ss.lib $(HANDOFF_VIEWS)/$(BLOCK)_shift_ff.lib $(HANDOFF_DIR)/
	cp $(HANDOFF_VIEWS)/$(BLOCK).spef $(HANDOFF_DIR)/$(BLOCK)_ss.spef
	cp $(HANDOFF_VIEWS)/$(BLOCK).spef $(HANDOFF_DIR)/$(BLOCK)_ff.spef
	for mode in func shift; do \
	    env BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) \
	        $(OPENROAD) -log $(HANDOFF_CHECK)/sdc_$$mode.log scripts/handoff.tcl; \
	done
	cp $(RULES_SCRIPT) $(RULES_TCL) $(CHECK_RULES) $(CHECK_ROUTING) $(HANDOFF_DIR)/rules/
	env BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=database HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_DB=$(HANDOFF_CHECK)/$(BLOCK).odb \
	    $(OPENROAD) -log $(HANDOFF_CHECK)/database.log scripts/handoff.tcl
	status=0; \
	env MFG_RULES=$(HANDOFF_DIR)/rules/mfg_rules.tcl CHECK_DB=$(HANDOFF_CHECK)/$(BLOCK).odb CHECK_LEF=$(HANDOFF_DIR)/$(BLOCK).lef \
	    $(OPENROAD) -log $(HANDOFF_CHECK)/rules.log $(HANDOFF_DIR)/rules/check_rules.tcl \
	    > $(HANDOFF_DIR)/rules/check_report.txt 2>&1 || status=1; \
	python3 scripts/handoff_manifest.py --package $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	    --note "one extraction rule set in the kit, so the SS and FF SPEF are one extraction" \
	    --note "SRAM macros have a typical view only, so every timing figure that rests on them is an estimate" \
	    --note "the SS model gives each clocked output its longest path and the FF model its shortest, for setup at SS and hold at FF" \
	    --note "the shift constraints and models take SE as don't care on every clock gate, whose kit Liberty passes no rising edge in OpenSTA with SE at 1" || status=1; \
	tail -n 12 $(HANDOFF_DIR)/rules/check_report.txt; \
	if [ $$status -ne 0 ]; then echo "ERROR: the package's rule check failed" >&2; fi; \
	exit $$status

# Layout picture of a database (PICTURE_STAGE names it), for runs/
PICTURE_STAGE ?= 6_final
picture: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	env PICTURE_DB=$< PICTURE_BOXES=$(BUILD_DIR)/$(PICTURE_STAGE)_boxes.txt \
	    $(OPENROAD) -log $(LOGS)/picture.log scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD_DIR)/$(PICTURE_STAGE)_boxes.txt \
	    -rd png_file=runs/layout_$(PICTURE_STAGE).png

# Port paths of the finished database as the flow's repair stages read them,
# beside the records of a sign-off run on the same database
PORT_PATHS_SIGNOFF ?= build/signoff/$(BLOCK)/timing
PORT_PATHS_OUT     ?= build/port_paths

port-paths: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(PORT_PATHS_OUT)
	env PORT_PATHS_DB=$(BUILD_DIR)/6_final.odb PORT_PATHS_SPEF=$(BUILD_DIR)/6_final.spef PORT_PATHS_SESSION=stage \
	    PORT_PATHS_OUT=$(PORT_PATHS_OUT)/flow.tsv $(OPENROAD) -log $(PORT_PATHS_OUT)/flow.log scripts/port_paths.tcl
	python3 scripts/port_paths.py --flow $(PORT_PATHS_OUT)/flow.tsv --signoff $(PORT_PATHS_SIGNOFF) \
	    > $(PORT_PATHS_OUT)/port_paths.txt; status=$$?; cat $(PORT_PATHS_OUT)/port_paths.txt; exit $$status

# The package read as a chip top level reads it: four blocks on LEF and
# Liberty only, pins, arcs, model accuracy in each mode and a route over
# the blocks
INTEGRATION_PARTS ?= 1,2,3,4,5
INTEGRATION_MODES ?= func,shift

top-read:
	python3 scripts/integration_check.py --package $(HANDOFF_DIR) --db $(HANDOFF_BUILD)/6_final.odb \
	    --spef $(HANDOFF_BUILD)/6_final.spef --rules $(HANDOFF_DIR)/rules/mfg_rules.tcl --repo . \
	    --parts $(INTEGRATION_PARTS) --modes $(INTEGRATION_MODES) --out build/top_read

# The kit's M6, M7, V6 and V7 rules over the block's layout, as it is and
# with a chip wire on every reserved track: a marker that the wires add fails.
# The build's own layout and abstract by default, the package's with
# RESERVED_FROM=handoff.
RESERVED_FROM ?= build
RESERVED_OUT  ?= build/reserved_drc

# The package is read as it lies and never built from here
ifeq ($(RESERVED_FROM),handoff)
RESERVED_INPUTS := $(HANDOFF_DIR)/$(BLOCK).gds $(HANDOFF_DIR)/$(BLOCK).lef $(HANDOFF_DIR)/rules/mfg_rules.tcl
RESERVED_BUILT  :=
else ifeq ($(RESERVED_FROM),build)
RESERVED_INPUTS := $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/$(BLOCK).lef $(RULES_TCL)
RESERVED_BUILT  := $(RESERVED_INPUTS)
endif

reserved-drc: $(RESERVED_BUILT)
	@case "$(RESERVED_FROM)" in build|handoff) ;; \
	    *) echo "ERROR: RESERVED_FROM=$(RESERVED_FROM), expected build or handoff" >&2; exit 1;; esac
	@for path in $(RESERVED_INPUTS); do \
	    if [ ! -s "$$path" ]; then echo "ERROR: $$path is missing or empty" >&2; exit 1; fi; \
	done
	python3 scripts/reserved_track_drc.py --gds $(word 1,$(RESERVED_INPUTS)) --lef $(word 2,$(RESERVED_INPUTS)) \
	    --rules $(word 3,$(RESERVED_INPUTS)) --out $(RESERVED_OUT) --threads $(THREADS)

# Picture of the clock wiring above the leaf level by layer, for runs/
TREE_PICTURE ?= runs/clock_tree_layers.png
clock-tree-picture: $(BUILD_DIR)/6_final.odb
	@mkdir -p build/clock_tree
	env MFG_RULES=$(RULES_TCL) CHECK_DB=$< CLOCK_TREE=build/clock_tree/tree.txt \
	    $(OPENROAD) -log build/clock_tree/report.log scripts/clock_layer_report.tcl
	klayout -zz -r scripts/clock_tree_picture.py -rd tree=build/clock_tree/tree.txt \
	    -rd die=0,0,247.296,176.640 -rd png_file=$(TREE_PICTURE)

clean:
	rm -rf $(BUILD_DIR) $(RULES_DIR)

FORCE:
