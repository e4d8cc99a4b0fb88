# Baikal-CCL build

NUM_THREADS ?= 8
export NUM_THREADS

OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS ?= yosys
KLAYOUT ?= klayout
STAMP = flow/stamp.sh

BUILD = build/ccl
LOGS = $(BUILD)/logs
COMMON = flow/lib.tcl flow/ccl/setup.tcl flow/ccl/parasitics.tcl constraints/ccl_func.sdc
RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/ihp/*.sv))
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef,$(PLATFORM)/lef/sg13g2_stdcell.lef,$(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,$(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: power-sources synth floorplan place cts global_route route cleanup eco gds signoff ci-flow sky130 clean FORCE ci signoff-ccl signoff-sky130 ci-model ci-function ci-function-sky130 ci-early ci-sky130-early ci-four-state ci-assertions ci-fold-budget ci-eco-violations
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/place.png $(BUILD)/reports/floorplan_check.txt
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route_end.odb
cleanup: $(BUILD)/cleanup.odb
eco: $(BUILD)/eco.odb
gds: $(BUILD)/final.gds $(BUILD)/final.png $(BUILD)/congestion.png

# Stage inputs, by content
$(BUILD)/synth.inputs: FORCE
	@$(STAMP) $@ $(RTL) flow/ccl/setup.tcl flow/ccl/synth.tcl
$(BUILD)/scan.inputs: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/scan.tcl $<
$(BUILD)/floorplan.inputs: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/floorplan.tcl $<
$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/opening.tcl flow/ccl/pdn.tcl $<
$(BUILD)/global_place.inputs: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/global_place.tcl $<
$(BUILD)/stitch.inputs: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/stitch.tcl $<
$(BUILD)/place.inputs: $(BUILD)/stitch.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/repair.tcl flow/ccl/opening.tcl flow/ccl/place.tcl $<
$(BUILD)/cts.inputs: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/repair.tcl flow/ccl/port_registers.tcl flow/ccl/cts.tcl $<
$(BUILD)/global_route.inputs: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/global_route.tcl $<
$(BUILD)/detail_route.inputs: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/detail_route.tcl $<
$(BUILD)/route_more.inputs: $(BUILD)/detail_route.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/continue_route.tcl flow/ccl/route_more.tcl $<
$(BUILD)/route_end.inputs: $(BUILD)/route_more.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/continue_route.tcl flow/ccl/route_end.tcl $<
$(BUILD)/cleanup.inputs: $(BUILD)/route_end.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/violations.tcl flow/ccl/reroute.tcl flow/ccl/cleanup.tcl $< $(BUILD)/reports/route_end.drc.rpt
$(BUILD)/eco.inputs: $(BUILD)/cleanup.odb FORCE
	@$(STAMP) $@ $(COMMON) constraints/ccl_shift.sdc flow/ccl/violations.tcl flow/ccl/reroute.tcl flow/ccl/eco.tcl $< $(BUILD)/reports/cleanup.violations.rpt
$(BUILD)/final.inputs: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/final.tcl $<

# Stages
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/ccl/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

$(BUILD)/%.odb: $(BUILD)/%.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/ccl/$*.tcl > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }

# The ECO extracts the routed block, then repairs the functional mode and then
# scan shift, one session each
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	@mkdir -p $(LOGS)
	for pass in start func shift; do \
	  ECO_PASS=$$pass $(OPENROAD) flow/ccl/eco.tcl > $(LOGS)/eco_$$pass.log 2>&1 || { tail -20 $(LOGS)/eco_$$pass.log; exit 1; }; \
	done
	@grep -h "ECO NOT APPLIED" $(BUILD)/reports/eco.func.rpt $(BUILD)/reports/eco.shift.rpt || true

$(BUILD)/place.def: $(BUILD)/place.odb
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

# GDS
# The layout viewer's technology is made at run time from the platform's, with
# the LEF files named in full, so that the DEF's vias resolve wherever it lies.
# The SRAM layouts hold some bit-cell kit views with no shapes of their own.
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_FILES = $(PLATFORM)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
$(BUILD)/final.gds: $(BUILD)/final.def
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --reference-dir $(abspath $(BUILD)) --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=ccl_top -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(BUILD)/final_stream.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	! grep -E "\[ERROR\]|WARNING.*(via|VIA)" $(LOGS)/gds.log
	mv $(BUILD)/final_stream.gds $@

$(BUILD)/congestion.png: $(BUILD)/global_route.odb $(BUILD)/place.def flow/congestion.py
	python3 flow/congestion.py $(BUILD)/place.def $(BUILD)/global_route.guide \
	  $(BUILD)/reports/global_route.congestion.rpt $@

$(BUILD)/final.png: $(BUILD)/final.def
	$(KLAYOUT) -zz -r flow/picture.py -rd def=$(BUILD)/final.def -rd png=$@ \
	  -rd lefs=$(PICTURE_LEFS)

$(BUILD)/place.png: $(BUILD)/place.odb
	$(KLAYOUT) -zz -r flow/picture.py -rd def=$(BUILD)/place.def -rd png=$@ \
	  -rd lefs=$(PICTURE_LEFS)

$(BUILD)/reports/floorplan_check.txt: $(BUILD)/global_place.odb tests/floorplan_check.tcl
	FLOORPLAN_DB=$(BUILD)/global_place.odb $(OPENROAD) tests/floorplan_check.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL)" $@.log > $@

# Post-synthesis slack of the IHP netlist (for the port note) and cells per unit
.PHONY: synth-timing unit-sizes
synth-timing: $(BUILD)/synth.v
	$(OPENROAD) flow/ccl/synth_timing.tcl > $(LOGS)/synth_timing.log 2>&1 || { tail -20 $(LOGS)/synth_timing.log; exit 1; }
	cat $(BUILD)/reports/synth_timing.summary

unit-sizes: $(BUILD)/synth.inputs
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/unit_sizes.tcl > $(LOGS)/unit_sizes.log 2>&1 || { tail -20 $(LOGS)/unit_sizes.log; exit 1; }
	cat $(BUILD)/reports/unit_sizes.txt

# Continuous integration: the flow through global placement and its checks
ci-flow: $(BUILD)/global_place.odb
	$(OPENROAD) flow/ccl/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/ci_checks.log; exit 1; }
	@grep "^ci:" $(LOGS)/ci_checks.log
	FLOORPLAN_DB=$(BUILD)/global_place.odb $(OPENROAD) tests/floorplan_check.tcl

# sky130 reference netlist
SKY130_BUILD = build/ccl_sky130
SKY130_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/sky130/*.sv))

sky130: $(SKY130_BUILD)/synth.v

$(SKY130_BUILD)/synth.inputs: FORCE
	@$(STAMP) $@ $(SKY130_RTL) flow/sky130/setup.tcl flow/sky130/synth.tcl flow/sky130/timing.tcl constraints/ccl_sky130.sdc

$(SKY130_BUILD)/synth.v: $(SKY130_BUILD)/synth.inputs
	@mkdir -p $(SKY130_BUILD)/logs
	$(YOSYS) -c flow/sky130/synth.tcl > $(SKY130_BUILD)/logs/synth.log 2>&1 || { tail -20 $(SKY130_BUILD)/logs/synth.log; exit 1; }
	$(OPENROAD) flow/sky130/timing.tcl > $(SKY130_BUILD)/logs/timing.log 2>&1 || { tail -20 $(SKY130_BUILD)/logs/timing.log; exit 1; }

# Feed points for signoff's IR drop check, from the frozen outline's power grid
power-sources: $(BUILD)/pdn.odb
	POWER_DB=$< POWER_TOML=signoff/ccl_power.toml $(OPENROAD) flow/power_sources.tcl

clean:
	rm -rf $(BUILD) $(SKY130_BUILD)

FORCE:

# Landing checks: each step prints a PASS or FAIL line and the last line
# counts them, so one failure does not hide the rest
SIGNOFF_JOBS ?= 8
CI_LOG = build/ci
CI_STEPS = ci-model ci-function ci-function-sky130 ci-flow ci-early ci-sky130-early ci-four-state ci-assertions \
  ci-fold-budget ci-eco-violations ci-reset-race

define run_steps
	@mkdir -p $(CI_LOG)
	@pass=0; fail=0; \
	for step in $(1); do \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    echo "PASS $$step"; pass=$$((pass + 1)); \
	  else \
	    echo "FAIL $$step"; tail -30 $(CI_LOG)/$$step.log; fail=$$((fail + 1)); \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
endef

ci:
	$(call run_steps,$(CI_STEPS))

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/ccl.toml --only lock,design,bench,mutants,coverage,faults -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl

ci-function-sky130:
	signoff run signoff/ccl_sky130.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl_sky130

ci-early: ci-flow
	signoff run signoff/ccl.toml --early build/ccl/global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl_early

ci-sky130-early: sky130
	signoff run signoff/ccl_sky130.toml --early build/ccl_sky130/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl_sky130_early

ci-four-state:
	tests/four_state/run.sh

ci-assertions:
	tests/assertions/run.sh

ci-eco-violations:
	tclsh tests/eco_violations/test.tcl

ci-reset-race:
	tests/reset_race/run.sh

# The bench list is full at twelve runs, so the four_roots case runs here
ci-fold-budget:
	tests/fold_budget/run.sh

# Checks of the final layout, outside the landing checks. Each writes its log
# under build/ccl/checks and fails on any FAIL line or on a step that cannot run.
CHECKS = $(BUILD)/checks
FINAL_DB = $(BUILD)/final.odb
FINAL_GDS = $(BUILD)/final.gds
FINAL_SPEF ?= $(wildcard $(BUILD)/final.spef)
PYTHON_EXE ?= python3

.PHONY: check-scan check-four-state-final check-clock-skew check-floorplan-final

check-scan:
	@mkdir -p $(CHECKS)
	@SCAN_OUT=$(CHECKS)/scan tests/scan/run.sh $(FINAL_DB) > $(CHECKS)/scan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|scan shift)" $(CHECKS)/scan.log; exit $$status

check-four-state-final:
	@mkdir -p $(CHECKS)
	@FOUR_STATE_OUT=$(CHECKS)/four_state tests/four_state/netlist.sh $(FINAL_DB) > $(CHECKS)/four_state.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FOUR-STATE)" $(CHECKS)/four_state.log; exit $$status

check-clock-skew:
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do \
	  CLOCK_SKEW_DB=$(FINAL_DB) CLOCK_SKEW_MODE=$$mode CLOCK_SKEW_SPEF=$(FINAL_SPEF) \
	    $(OPENROAD) tests/clock_skew.tcl > $(CHECKS)/clock_skew_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|clock skew)" $(CHECKS)/clock_skew_$$mode.log; \
	done; exit $$status

check-floorplan-final:
	@mkdir -p $(CHECKS)
	@FLOORPLAN_DB=$(FINAL_DB) $(OPENROAD) tests/floorplan_final_check.tcl > $(CHECKS)/floorplan_final.log 2>&1; status=$$?; \
	  $(PYTHON_EXE) tests/top_metal2_gds.py $(FINAL_GDS) >> $(CHECKS)/floorplan_final.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|final layout)" $(CHECKS)/floorplan_final.log; exit $$status

# Sign-off: the IHP level to GDS, the full signoff runs at both levels and the
# project's own checks on the final layout
SIGNOFF_STEPS = gds synth-timing signoff-ccl signoff-sky130 check-scan check-four-state-final check-clock-skew check-floorplan-final \
  ci-fold-budget

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# A release run passes SIGNOFF_FLAGS=--record to make signoff, which writes
# runs/signoff.csv, and then runs make release: signoff takes --release and
# --record only in runs of their own, since a release compares its figures
# with the record.
SIGNOFF_FLAGS ?=
signoff-ccl: gds
	signoff run signoff/ccl.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ccl

# The release bars on the database that make signoff left; it builds nothing
.PHONY: release
release:
	signoff run signoff/ccl.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/ccl_release

# The sky130 reference is a synthesized netlist: its function and logic are
# judged, and make sky130 reports its post-synthesis slack
signoff-sky130: sky130
	cat $(SKY130_BUILD)/reports/timing.summary
	signoff run signoff/ccl_sky130.toml --only function,logic -j $(SIGNOFF_JOBS) --out build/signoff/ccl_sky130

# Hand-off views
# Written from the final database into build/ccl/views. Every timing model is
# written in a session of its own corner and mode, and the check then holds the
# abstract to the outline and the port table and each model to the block's
# own timing at its corner.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_SCRIPTS = flow/ccl/views.tcl flow/ccl/view_corners.tcl flow/ccl/setup.tcl flow/lib.tcl
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ccl_top_$(corner).spef)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ccl_top_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS)/ccl_top.gds $(VIEWS)/ccl_top.lef $(VIEWS)/ccl_top.v $(VIEWS)/ccl_top_power.v \
  $(VIEW_SPEFS) $(VIEWS)/ccl_top_func.sdc $(VIEWS)/ccl_top_shift.sdc $(VIEW_MODELS)

.PHONY: views
views: $(VIEWS)/check.txt

$(BUILD)/final.spef: $(BUILD)/final.odb

$(VIEWS)/ccl_top.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ccl_top.lef $(VIEWS)/ccl_top.v $(VIEWS)/ccl_top_power.v &: $(FINAL_DB) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	VIEWS_STEP=layout $(OPENROAD) flow/ccl/views.tcl > $(VIEWS)/layout.log 2>&1 || { tail -20 $(VIEWS)/layout.log; exit 1; }

$(VIEWS)/ccl_top_%.spef: $(BUILD)/final.spef $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	VIEWS_STEP=parasitics VIEWS_CORNER=$* $(OPENROAD) flow/ccl/views.tcl > $(VIEWS)/parasitics_$*.log 2>&1 || { tail -20 $(VIEWS)/parasitics_$*.log; exit 1; }

$(VIEWS)/ccl_top_%.sdc: $(FINAL_DB) constraints/ccl_%.sdc $(VIEWS)/ccl_top_slow_1p08V_125C.spef $(VIEWS)/ccl_top_fast_1p32V_m40C.spef $(VIEW_SCRIPTS)
	VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) flow/ccl/views.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }

define view_model
$(VIEWS)/ccl_top_$(1)_%.lib: $(FINAL_DB) constraints/ccl_$(1).sdc $(VIEWS)/ccl_top_%.spef $(VIEW_SCRIPTS)
	VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$$* $$(OPENROAD) flow/ccl/views.tcl > $(VIEWS)/model_$(1)_$$*.log 2>&1 || { tail -20 $(VIEWS)/model_$(1)_$$*.log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_model,$(mode))))

# The check's logs stay beside the views, and check.txt is written only when
# every step passed.
$(VIEWS)/check.txt: $(VIEW_FILES) tests/views_check.tcl
	@rm -f $@; status=0; \
	VIEWS_CHECK=layout $(OPENROAD) tests/views_check.tcl > $(VIEWS)/check_layout.log 2>&1 || status=1; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEWS_CHECK=timing VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(OPENROAD) tests/views_check.tcl \
	    > $(VIEWS)/check_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	grep -h -E "^(PASS|FAIL|NOTE|views check)|^Error" $(VIEWS)/check_layout.log \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check_$(mode)_$(corner).log)) > $@.log; \
	cat $@.log; \
	if [ $$status -eq 0 ]; then mv $@.log $@; else exit 1; fi
