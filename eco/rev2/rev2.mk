# ============================================================================
# rev2.mk
# ECO rev2 on release 1.5's finished database
# ============================================================================

REV2            := $(BLOCK)_rev2
REV2_DIR        := build/$(REV2)
REV2_SOURCE     := $(REV2_DIR)/source
REV2_STAMPS     := $(REV2_DIR)/stamps
REV2_LOGS       := $(REV2_DIR)/logs
REV2_PATCHES    := eco/rev2/rtl.patch eco/rev2/tb.patch
REV2_CONFIG     := signoff/$(REV2).toml
BASE_RTL        := $(sort $(wildcard rtl/*.v))
BASE_TB         := $(sort $(wildcard tb/*))

.PHONY: rev2-sources rev2-synth rev2 rev2-views rev2-signoff rev2-test

rev2-sources: $(REV2_SOURCE)/design.json
rev2-synth:   $(REV2_DIR)/1_synth.v

rev2_timed = @mkdir -p $(REV2_LOGS); /usr/bin/time -f '%e s, %M kB' -o $(REV2_LOGS)/$(1).time

# ============================================================================
# Patched copies of the RTL, the testbench and the design file
# ============================================================================

$(REV2_STAMPS)/sources: FORCE
	@$(STAMP) $@ "rev2 sources" -- $(REV2_PATCHES) $(BASE_RTL) $(BASE_TB) design.json eco/rev2/rev2.mk

# A patch that no longer applies stops the build, and so does a reject
$(REV2_SOURCE)/design.json: $(REV2_STAMPS)/sources
	rm -rf $(REV2_SOURCE)
	mkdir -p $(REV2_SOURCE)
	cp -r rtl tb design.json $(REV2_SOURCE)/
	for patch in $(REV2_PATCHES); do \
	    patch -d $(REV2_SOURCE) -p1 --batch --forward --no-backup-if-mismatch -r - < $$patch \
	        || { echo "ERROR: $$patch does not apply" >&2; exit 1; }; \
	done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + path for path in design["files"]]; \
	    design["inc"] = [prefix + path for path in design["inc"]]; \
	    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	    design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]; \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(REV2_SOURCE)

# ============================================================================
# Synthesis of the patched RTL, by the release's script
# ============================================================================

$(REV2_STAMPS)/synth: $(REV2_SOURCE)/design.json FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(REV2_SOURCE)/design.json $(wildcard $(REV2_SOURCE)/rtl/*.v) \
	    flow/sumbel_kou/synth.tcl flow/lib/kit.tcl flow/sumbel_kou/setup.tcl

$(REV2_DIR)/1_synth.v: $(REV2_STAMPS)/synth
	$(call rev2_timed,1_synth) env BUILD_DIR=$(REV2_DIR) RTL_FILES="$$(ls $(REV2_SOURCE)/rtl/*.v | sort)" \
	    $(YOSYS) -q -l $(REV2_LOGS)/1_synth.log -c flow/sumbel_kou/synth.tcl
	@tail -n 4 $(REV2_DIR)/reports/1_synth_stat.txt

# ============================================================================
# Patch: generic netlists of both revisions, then the edits on the layout
# ============================================================================

REV2_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)) \
	$(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(REV2_STAMPS)/generic: $(REV2_SOURCE)/design.json FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(BASE_RTL) $(wildcard $(REV2_SOURCE)/rtl/*.v) \
	    scripts/eco_generic.tcl flow/lib/kit.tcl flow/sumbel_kou/setup.tcl

$(REV2_DIR)/generic_base.v $(REV2_DIR)/generic_rev2.v &: $(REV2_STAMPS)/generic
	@mkdir -p $(REV2_LOGS)
	env RTL_FILES="$(BASE_RTL)" GENERIC_NETLIST=$(REV2_DIR)/generic_base.v BUILD_DIR=$(REV2_DIR) \
	    $(YOSYS) -q -l $(REV2_LOGS)/generic_base.log -c scripts/eco_generic.tcl & base=$$!; \
	env RTL_FILES="$$(ls $(REV2_SOURCE)/rtl/*.v | sort)" GENERIC_NETLIST=$(REV2_DIR)/generic_rev2.v BUILD_DIR=$(REV2_DIR) \
	    $(YOSYS) -q -l $(REV2_LOGS)/generic_rev2.log -c scripts/eco_generic.tcl & revised=$$!; \
	status=0; wait $$base || status=1; wait $$revised || status=1; exit $$status

$(REV2_STAMPS)/edits: $(REV2_DIR)/1_synth.v $(REV2_DIR)/generic_base.v $(REV2_DIR)/generic_rev2.v \
	    $(BUILD_DIR)/1_synth.v $(VIEWS_DIR)/$(BLOCK).v FORCE
	@$(STAMP) $@ "$(REV2_LIBERTY)" -- $(stamp_inputs) scripts/eco_patch.py

$(REV2_DIR)/eco_edits.tcl: $(REV2_STAMPS)/edits
	$(call rev2_timed,eco_patch) python3 scripts/eco_patch.py --base $(BUILD_DIR)/1_synth.v \
	    --revised $(REV2_DIR)/1_synth.v --layout $(VIEWS_DIR)/$(BLOCK).v \
	    --base-generic $(REV2_DIR)/generic_base.v --revised-generic $(REV2_DIR)/generic_rev2.v \
	    --liberty $(REV2_LIBERTY) --prefix rev2 --tcl $@ --summary $(REV2_DIR)/eco_summary.json \
	    | tee $(REV2_LOGS)/eco_patch.log

# ============================================================================
# ECO stage on the release's finished database, then a repair round
# ============================================================================

REV2_ECO_DEPS := eco/rev2/functional_eco.tcl flow/sumbel_kou/clock_guides.tcl flow/sumbel_kou/scan.tcl \
	$(LIBRARY) $(SDC)

$(REV2_STAMPS)/patch: $(BUILD_DIR)/6_final.odb $(REV2_DIR)/eco_edits.tcl $(RULES_TCL) FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/scan_chains_4_cts.txt \
	    $(REV2_ECO_DEPS)

$(REV2_DIR)/5_rev2_patch.odb: $(REV2_STAMPS)/patch
	$(call rev2_timed,5_rev2_patch) env BUILD_DIR=$(REV2_DIR) REV2_STEP=patch \
	    REV2_START=$(BUILD_DIR)/6_final.odb REV2_START_SPEF=$(BUILD_DIR)/6_final.spef \
	    REV2_CHAINS=$(BUILD_DIR)/scan_chains_4_cts.txt REV2_EDITS=$(REV2_DIR)/eco_edits.tcl \
	    $(OPENROAD) -log $(REV2_LOGS)/5_rev2_patch.log eco/rev2/functional_eco.tcl

$(REV2_STAMPS)/repair: $(REV2_DIR)/5_rev2_patch.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) $(REV2_DIR)/5_rev2_patch.spef $(REV2_ECO_DEPS)

$(REV2_DIR)/5_rev2.odb: $(REV2_STAMPS)/repair
	$(call rev2_timed,5_rev2) env BUILD_DIR=$(REV2_DIR) REV2_STEP=repair \
	    $(OPENROAD) -log $(REV2_LOGS)/5_rev2.log eco/rev2/functional_eco.tcl

# The release's finishing stage takes the ECO's database under the name of
# the release's last routed stage
$(REV2_STAMPS)/final: $(REV2_DIR)/5_rev2.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) flow/sumbel_kou/final.tcl scripts/def_to_gds.py $(LIBRARY) $(SDC)

$(REV2_DIR)/6_final.odb $(REV2_DIR)/6_final.gds &: $(REV2_STAMPS)/final
	ln -sfn 5_rev2.odb $(REV2_DIR)/5_eco_port.odb
	$(call rev2_timed,6_final) env BUILD_DIR=$(REV2_DIR) FINAL_STEP=final \
	    $(OPENROAD) -log $(REV2_LOGS)/6_final.log flow/sumbel_kou/final.tcl

rev2: $(REV2_DIR)/6_final.odb $(REV2_DIR)/6_final.gds

# ============================================================================
# Hand-off views of revision 0x02, one session per timing corner
# ============================================================================

REV2_VIEWS_DIR := $(REV2_DIR)/views
REV2_VIEWS := $(REV2_VIEWS_DIR)/$(BLOCK).lef $(REV2_VIEWS_DIR)/$(BLOCK).v $(REV2_VIEWS_DIR)/$(BLOCK).spef \
	$(REV2_VIEWS_DIR)/$(BLOCK).sdc $(REV2_VIEWS_DIR)/$(BLOCK)_ss.lib $(REV2_VIEWS_DIR)/$(BLOCK)_ff.lib

$(REV2_STAMPS)/views: $(REV2_DIR)/6_final.odb FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) flow/sumbel_kou/final.tcl flow/lib/model.tcl scripts/model_patch.py \
	    scripts/abstract_compact.py $(LIBRARY) $(SDC)

$(REV2_VIEWS) &: $(REV2_STAMPS)/views
	$(call rev2_timed,views) env BUILD_DIR=$(REV2_DIR) FINAL_STEP=views \
	    $(OPENROAD) -log $(REV2_LOGS)/views.log flow/sumbel_kou/final.tcl
	status=0; pids=""; \
	for corner in ss ff; do \
	    /usr/bin/time -f '%e s, %M kB' -o $(REV2_LOGS)/views_$$corner.time env BUILD_DIR=$(REV2_DIR) \
	        FINAL_STEP=liberty VIEW_CORNER=$$corner \
	        $(OPENROAD) -log $(REV2_LOGS)/views_$$corner.log flow/sumbel_kou/final.tcl & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# Timing models of the scan shift mode, as the release's
REV2_SHIFT_MODELS := $(REV2_VIEWS_DIR)/$(BLOCK)_shift_ss.lib $(REV2_VIEWS_DIR)/$(BLOCK)_shift_ff.lib

$(REV2_STAMPS)/shift_views: $(REV2_DIR)/6_final.odb $(REV2_VIEWS_DIR)/$(BLOCK).spef FORCE
	@$(STAMP) $@ "$(TOOLS)" -- $(stamp_inputs) scripts/shift_model.tcl flow/lib/shift.tcl flow/lib/model.tcl \
	    scripts/model_patch.py scripts/model_arcs.py $(LIBRARY) $(SDC)

$(REV2_SHIFT_MODELS) &: $(REV2_STAMPS)/shift_views
	status=0; pids=""; \
	for corner in ss ff; do \
	    /usr/bin/time -f '%e s, %M kB' -o $(REV2_LOGS)/shift_views_$$corner.time env BUILD_DIR=$(REV2_DIR) \
	        VIEW_CORNER=$$corner $(OPENROAD) -log $(REV2_LOGS)/shift_views_$$corner.log scripts/shift_model.tcl & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for model in $(REV2_SHIFT_MODELS); do \
	    test -s $$model || { echo "ERROR: $$model was not written" >&2; status=1; }; \
	done; \
	exit $$status

rev2-views: $(REV2_VIEWS) $(REV2_DIR)/6_final.gds
	$(call require,$(CHECK_RULES) $(CHECK_ROUTING))
	env MFG_RULES=$(RULES_TCL) CHECK_LEF=$(REV2_VIEWS_DIR)/$(BLOCK).lef \
	    $(OPENROAD) -log $(REV2_LOGS)/rules_abstract.log $(CHECK_RULES)

# ============================================================================
# Own checks of revision 0x02, beside the release's
# ============================================================================

REV2_CHECKS := rev2-rules-check rev2-reserved-drc rev2-scan-shift rev2-test rev2-clock-report \
	rev2-hold-census rev2-worst-paths rev2-static-drop rev2-port-paths rev2-abstract

.PHONY: $(REV2_CHECKS) rev2-mutant-probe

rev2-rules-check: $(REV2_DIR)/6_final.odb $(REV2_VIEWS_DIR)/$(BLOCK).lef
	$(call require,$(CHECK_RULES) $(CHECK_ROUTING))
	env MFG_RULES=$(RULES_TCL) CHECK_DB=$(REV2_DIR)/6_final.odb CHECK_LEF=$(REV2_VIEWS_DIR)/$(BLOCK).lef \
	    $(OPENROAD) -log $(REV2_LOGS)/rules_6_final.log $(CHECK_RULES)

rev2-reserved-drc: $(REV2_DIR)/6_final.gds $(REV2_VIEWS_DIR)/$(BLOCK).lef $(RULES_TCL)
	python3 scripts/reserved_track_drc.py --gds $(REV2_DIR)/6_final.gds --lef $(REV2_VIEWS_DIR)/$(BLOCK).lef \
	    --rules $(RULES_TCL) --out build/rev2_checks/reserved_drc --threads $(THREADS)

rev2-scan-shift: $(REV2_DIR)/6_final.odb
	python3 tests/scan_shift.py --odb $(REV2_DIR)/6_final.odb --chains $(REV2_DIR)/scan_chains_4_cts.txt \
	    --out build/rev2_checks/scan_shift

rev2-test: $(REV2_SOURCE)/design.json
	env FOUR_STATE_RTL=$(REV2_SOURCE)/rtl python3 -m pytest -q -p no:cacheprovider tests/four_state.py

rev2-clock-report: $(REV2_DIR)/6_final.odb
	@mkdir -p build/rev2_checks/clock_report
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    env CLOCK_DB=$(REV2_DIR)/6_final.odb CLOCK_SPEF=$(REV2_DIR)/6_final.spef CLOCK_CORNER=$$corner \
	        $(OPENROAD) -log build/rev2_checks/clock_report/$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

rev2-hold-census: $(REV2_DIR)/6_final.odb
	@mkdir -p build/rev2_checks/hold_census
	env CHECK_DB=$(REV2_DIR)/6_final.odb CHECK_SPEF=$(REV2_DIR)/6_final.spef \
	    CHECK_CHAINS=$(REV2_DIR)/scan_chains_4_cts.txt \
	    $(OPENROAD) -log build/rev2_checks/hold_census/hold_census.log scripts/hold_census.tcl

rev2-worst-paths:
	@mkdir -p build/rev2_checks/worst_paths
	python3 scripts/worst_paths.py build/signoff/$(REV2)/timing | tee build/rev2_checks/worst_paths/worst_paths.txt

rev2-static-drop:
	$(MAKE) static-drop STATIC_DROP_DB=$(REV2_DIR)/6_final.odb \
	    STATIC_DROP_ACTIVITY=build/signoff/$(REV2)/activity/activity.tcl STATIC_DROP_OUT=build/rev2_checks/static_drop

rev2-port-paths: $(REV2_DIR)/6_final.odb
	@mkdir -p build/rev2_checks/port_paths
	env BUILD_DIR=$(REV2_DIR) PORT_PATHS_DB=$(REV2_DIR)/6_final.odb PORT_PATHS_SPEF=$(REV2_DIR)/6_final.spef \
	    PORT_PATHS_SESSION=stage PORT_PATHS_OUT=build/rev2_checks/port_paths/flow.tsv \
	    $(OPENROAD) -log build/rev2_checks/port_paths/flow.log scripts/port_paths.tcl
	python3 scripts/port_paths.py --flow build/rev2_checks/port_paths/flow.tsv --signoff build/signoff/$(REV2)/timing \
	    > build/rev2_checks/port_paths/port_paths.txt; status=$$?; cat build/rev2_checks/port_paths/port_paths.txt; exit $$status

# The abstract of revision 0x02 against the release's: outline and pins the
# same, obstructions listed by layer
rev2-abstract: $(VIEWS_DIR)/$(BLOCK).lef $(REV2_VIEWS_DIR)/$(BLOCK).lef
	@mkdir -p build/rev2_checks
	python3 scripts/abstract_diff.py $(VIEWS_DIR)/$(BLOCK).lef $(REV2_VIEWS_DIR)/$(BLOCK).lef \
	    > build/rev2_checks/abstract_diff.txt; status=$$?; cat build/rev2_checks/abstract_diff.txt; exit $$status

# Mutants in the new logic. The sign-off's own draw takes 50 mutants over the
# whole RTL and may miss the patch's few dozen lines, so draws with other
# seeds are read for the mutants that fall in the lines that the patch adds.
# Their bars over the whole RTL are listed, not judged: the sign-off's own
# draw is the verdict.
REV2_MUTANT_SEEDS ?= 2 3 4 5 6 7

rev2-mutant-probe: $(REV2_SOURCE)/design.json
	@mkdir -p build/rev2_checks
	runs=""; \
	for seed in $(REV2_MUTANT_SEEDS); do \
	    signoff run $(REV2_CONFIG) --only mutants --seed $$seed -j $(THREADS) \
	        --out build/rev2_checks/mutants_seed$$seed > build/rev2_checks/mutants_seed$$seed.log 2>&1 || true; \
	    runs="$$runs build/rev2_checks/mutants_seed$$seed"; \
	done; \
	python3 scripts/mutant_probe.py --patch eco/rev2/rtl.patch --register max_batch_cycles \
	    --register WORD_MAX_CYCLES $$runs | tee build/rev2_checks/mutant_probe.txt

# ============================================================================
# Sign-off of revision 0x02: the command with its own configuration, then
# every own check; any failure fails the target
# ============================================================================

rev2-signoff: $(REV2_VIEWS) $(REV2_DIR)/6_final.gds
	status=0; \
	signoff run $(REV2_CONFIG) -j $(THREADS) --record || status=1; \
	for check in $(REV2_CHECKS); do \
	    $(MAKE) $$check || { echo "ERROR: $$check failed" >&2; status=1; }; \
	done; \
	exit $$status
