# Baikal-CCL build

NUM_THREADS ?= 8
export NUM_THREADS

OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS ?= yosys
KLAYOUT ?= klayout
STAMP = flow/stamp.sh

BUILD = build/ccl
LOGS = $(BUILD)/logs
COMMON = flow/lib.tcl flow/ccl/setup.tcl constraints/ccl_func.sdc
RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/ihp/*.sv))
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef,$(PLATFORM)/lef/sg13g2_stdcell.lef,$(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,$(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: synth floorplan place ci-flow sky130 clean FORCE ci ci-model ci-function ci-function-sky130 ci-early ci-sky130-early ci-four-state
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/place.png $(BUILD)/reports/floorplan_check.txt

# Stage inputs, by content
$(BUILD)/synth.inputs: FORCE
	@$(STAMP) $@ $(RTL) flow/ccl/setup.tcl flow/ccl/synth.tcl
$(BUILD)/scan.inputs: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/scan.tcl $<
$(BUILD)/floorplan.inputs: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/floorplan.tcl $<
$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/pdn.tcl $<
$(BUILD)/global_place.inputs: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/global_place.tcl $<
$(BUILD)/place.inputs: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/ccl/place.tcl $<

# Stages
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/ccl/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

$(BUILD)/%.odb: $(BUILD)/%.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/ccl/$*.tcl > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }

$(BUILD)/place.def: $(BUILD)/place.odb

$(BUILD)/place.png: $(BUILD)/place.odb
	$(KLAYOUT) -zz -r flow/picture.py -rd def=$(BUILD)/place.def -rd png=$@ \
	  -rd lefs=$(PICTURE_LEFS)

$(BUILD)/reports/floorplan_check.txt: $(BUILD)/global_place.odb tests/floorplan_check.tcl
	FLOORPLAN_DB=$(BUILD)/global_place.odb $(OPENROAD) tests/floorplan_check.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL)" $@.log > $@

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

clean:
	rm -rf $(BUILD) $(SKY130_BUILD)

FORCE:

# Landing checks: each step prints a PASS or FAIL line and the last line
# counts them, so one failure does not hide the rest
SIGNOFF_JOBS ?= 8
CI_LOG = build/ci
CI_STEPS = ci-model ci-function ci-function-sky130 ci-flow ci-early ci-sky130-early ci-four-state

ci:
	@mkdir -p $(CI_LOG)
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    echo "PASS $$step"; pass=$$((pass + 1)); \
	  else \
	    echo "FAIL $$step"; tail -30 $(CI_LOG)/$$step.log; fail=$$((fail + 1)); \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/ccl.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl

ci-function-sky130:
	signoff run signoff/ccl_sky130.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl_sky130

ci-early: ci-flow
	signoff run signoff/ccl.toml --early build/ccl/global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl_early

ci-sky130-early: sky130
	signoff run signoff/ccl_sky130.toml --early build/ccl_sky130/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccl_sky130_early

ci-four-state:
	tests/four_state/run.sh
