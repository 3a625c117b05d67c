# Mysid-GC implementation flow

DESIGN_JSON ?= design.json
export BUILD ?= build/mysid_gc

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

include tools/tools.mk
include verify.mk

STAMP = python3 scripts/stamp.py

.PHONY: synth floorplan place ci-flow timing ir early equiv picture check-floorplan test-check-floorplan test-ci-checks FORCE

# Synthesis
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/func.sdc constraints/mysid_gc.sdc

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(BUILD)/synth/stages
	$(SYNTHESIZE) $(TOP) $@.tmp $(BUILD)/synth/stages constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	python3 scripts/cell_count.py $@ > $(BUILD)/synth/cells.txt
	@grep -E "FLOW-040|FLOW-04[12]" $(BUILD)/synth/synth.log || true

# Floorplan
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.sha: $(BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl pins/mysid_gc.pins \
	  constraints/flow.sdc constraints/mysid_gc.sdc

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	BUILD=$(BUILD) NETLIST=$(BUILD)/synth/synth.v $(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }

# Power grid
$(BUILD)/pdn.sha: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/pdn.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(BUILD)/pdn.log; exit 1; }

# Placement
place: $(BUILD)/place.odb

$(BUILD)/global_place.sha: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/global_place.tcl flow/scan.tcl

$(BUILD)/scan.odb: $(BUILD)/global_place.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/global_place.log flow/global_place.tcl > /dev/null \
	  || { tail -20 $(BUILD)/global_place.log; exit 1; }

$(BUILD)/place.sha: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/place.tcl

$(BUILD)/place.odb: $(BUILD)/place.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/place.log flow/place.tcl > /dev/null || { tail -20 $(BUILD)/place.log; exit 1; }

# Picture of the placed layout
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(realpath $(BUILD))/place.png $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	@echo "picture in $(BUILD)/place.png"

# Floorplan and scan targets on the layout
check-floorplan: $(BUILD)/place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|MISS|check_)|rror" $(BUILD)/check_floorplan.log; exit 1; }
	CHECK_STAGE=place CHECK_DEF=$(BUILD)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl >> $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|MISS|check_)|rror" $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|MISS|check_)" $(BUILD)/check_floorplan.log

# The check must fail on a macro turned on its side
test-check-floorplan: $(BUILD)/place.odb
	sh tests/check_floorplan_rotated.sh $(BUILD)/place.def $(BUILD)/tests

# Flow for every landing: through global placement and scan, with the checks in every mode
MODES := func shift mbist
CHECKS := $(MODES:%=$(BUILD)/checks/%.done)

ci-flow: $(BUILD)/scan.odb $(CHECKS)
	@echo "ci-flow: checks passed in $(MODES)"

$(BUILD)/checks/%.done: $(BUILD)/scan.odb constraints/%.sdc constraints/mysid_gc.sdc flow/checks.tcl
	@mkdir -p $(BUILD)/checks
	BUILD=$(BUILD) CHECK_SDC=constraints/$*.sdc $(LAYOUT) -log $(BUILD)/checks/$*.log flow/checks.tcl > /dev/null \
	  || { grep -E "FINDING|Error" $(BUILD)/checks/$*.log; exit 1; }
	@python3 scripts/sdc_warnings.py $(BUILD)/checks/$*.log
	@touch $@

# Timing at placement, by mode
REPORTS := $(MODES:%=$(BUILD)/reports/%.summary.txt)

timing: $(REPORTS)
	@for mode in $(MODES); do echo "== $$mode"; cat $(BUILD)/reports/$$mode.summary.txt; \
	  python3 scripts/path_summary.py $(BUILD)/reports/$$mode.setup.txt; done

$(BUILD)/reports/%.summary.txt: $(BUILD)/place.odb constraints/%.sdc constraints/mysid_gc.sdc flow/report.tcl
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) REPORT_SDC=constraints/$*.sdc $(LAYOUT) -log $(BUILD)/reports/$*.log flow/report.tcl > /dev/null \
	  || { tail -20 $(BUILD)/reports/$*.log; exit 1; }

# Bumps, supply feed points and the drop at placement
$(BUILD)/power_sources.toml: $(BUILD)/pdn.odb scripts/bumps.py
	python3 scripts/bumps.py $(BUILD)/pdn.def $(BUILD)

ir: $(BUILD)/reports/ir.log

$(BUILD)/reports/ir.log: $(BUILD)/place.odb $(BUILD)/power_sources.toml flow/ir.tcl
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) $(LAYOUT) -log $@ flow/ir.tcl > /dev/null || { tail -20 $@; exit 1; }
	@grep -E "power estimate|Worstcase|Average|Percentage|Supply|Net" $@ | grep -v "^\[INFO ODB" || true

# Equivalence of the landing flow's netlist with the RTL
equiv: $(BUILD)/scan.odb
	$(EQUIVALENCE) $(TOP) $(BUILD)/global_place.v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL) > $(BUILD)/equiv.log 2>&1 \
	  || { tail -30 $(BUILD)/equiv.log; exit 1; }
	@tail -3 $(BUILD)/equiv.log

# Sign-off's early checks (constraints, exceptions, taps) on the placed layout
early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def

# The landing flow's checks must fail on bad constraints
test-ci-checks: $(BUILD)/scan.odb
	LAYOUT="$(LAYOUT)" sh tests/ci_checks_bad_sdc.sh $(BUILD) $(BUILD)/tests
