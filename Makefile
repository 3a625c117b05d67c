# Mysid-GC implementation flow

DESIGN_JSON ?= design.json
export BUILD ?= build/mysid_gc

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Frozen design and ECO
# rtl/, tb/ and the flow are those of release 1.1, frozen, and build the release 1.1 layout in $(BASE). The
# register revision 2 is an ECO on that layout, built in $(ECO) from copies of rtl/ and tb/ with the patches of
# eco/ applied. STAGES names the build that holds the floorplan, placement, clock tree and routing.
BASE := build/mysid_gc
ECO := build/mysid_gc_eco
ECO_SRC := $(ECO)/src
TB := tb

RTL_SOURCES := $(RTL)

ifeq ($(BUILD),$(ECO))
STAGES := $(BASE)
RTL := $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
TB := $(ECO_SRC)/tb
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
else
STAGES := $(BUILD)
SIGNOFF_CONFIG := signoff/$(TOP).toml
endif

include tools/tools.mk
include verify.mk

STAMP = python3 scripts/stamp.py
PYTHON_EXE ?= python3

.PHONY: synth floorplan place cts route eco final gds views all signoff clock-report check-targets scan-shift reset-x \
        test-netlist-checks ir-final ci-flow timing ir early equiv picture picture-final check-floorplan base test-base \
        grid-same test-grid-same picture-eco eco-src signoff-base test-revision1 \
        test-check-floorplan test-ci-checks sdc-check model-check test-model-check drop-maps test-drop-map shift-hops FORCE

# Synthesis
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/inputs.sha: FORCE $(if $(filter $(ECO),$(BUILD)),$(ECO_SRC)/patched.sha)
	@$(STAMP) $@ $(RTL) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/func_1200.sdc constraints/grade_1200.sdc constraints/mysid_gc.sdc

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(BUILD)/synth/stages
	$(SYNTHESIZE) $(TOP) $@.tmp $(BUILD)/synth/stages constraints/func_1200.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	python3 scripts/cell_count.py $@ > $(BUILD)/synth/cells.txt
	@grep -E "FLOW-040|FLOW-04[12]" $(BUILD)/synth/synth.log || true

# Copies of rtl/ and tb/ with the ECO's patches
ECO_PATCHES := eco/rtl.patch eco/tb.patch

$(ECO_SRC)/patched.sha: FORCE
	@$(STAMP) $@.inputs $(sort $(shell find rtl tb -type f)) $(ECO_PATCHES)
	@if ! cmp -s $@.inputs $@; then \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; done && \
	  cp $@.inputs $@; \
	fi
	@test -s $@ || { echo "patched copies not written"; exit 1; }

eco-src: $(ECO_SRC)/patched.sha

# The stages up to routing run in the frozen design's build only. The ECO's layout is the base's with its edits,
# so these targets fail there rather than build a new layout from the patched RTL.
ifeq ($(BUILD),$(ECO))
floorplan place cts route timing ir:
	@echo "$@ is a stage of the frozen design: make BUILD=$(BASE) $@"; exit 1

else
# Floorplan
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.sha: $(BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl pins/mysid_gc.pins \
	  constraints/flow.sdc constraints/grade_1200.sdc constraints/mysid_gc.sdc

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

# Clock trees, repair with the tree's latencies, hold repair
cts: $(BUILD)/cts.odb

$(BUILD)/cts.sha: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/cts.tcl flow/clock_nets.tcl flow/scan.tcl flow/summary.tcl constraints/flow.sdc constraints/grade_1200.sdc constraints/mysid_gc.sdc

$(BUILD)/cts.odb: $(BUILD)/cts.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep "^timing:" $(BUILD)/cts.log

# Global and detailed routing, antennas and fill
route: $(BUILD)/route.odb

$(BUILD)/route.sha: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/route.tcl flow/summary.tcl

$(BUILD)/route.odb: $(BUILD)/route.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/route.log flow/route.tcl > /dev/null || { tail -20 $(BUILD)/route.log; exit 1; }
	@grep "^timing:\|GRT-9010\|DRT-0199" $(BUILD)/route.log | tail -6
endif

eco: $(BUILD)/eco.odb

ifneq ($(BUILD),$(ECO))
# Every database of the ECO comes from a run of the flow on it
$(ECO)/%: FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO) $@

# ECO on the routed database: repair with extracted wires, incremental routing
$(BUILD)/eco.sha: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/eco.tcl flow/summary.tcl

$(BUILD)/eco.odb: $(BUILD)/eco.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(BUILD)/eco.log; exit 1; }
	@grep "^timing:\|DRT-0199" $(BUILD)/eco.log | tail -6

else
# Every database of the base comes from a run of the flow on it
$(BASE)/%: FORCE
	$(MAKE) --no-print-directory BUILD=$(BASE) $@

# Revision 2: the functional ECO on the release 1.1 database, with new cells only and incremental routing
$(BUILD)/eco.sha: $(BASE)/final/final.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/revision2.tcl flow/summary.tcl

$(BUILD)/eco.odb: $(BUILD)/eco.sha
	BUILD=$(BUILD) BASE=$(BASE) $(LAYOUT) -log $(BUILD)/eco.log flow/revision2.tcl > /dev/null \
	  || { tail -20 $(BUILD)/eco.log; exit 1; }
	@grep "^eco:\|^timing:\|DRT-0199" $(BUILD)/eco.log | tail -12
endif

# The rebuilt base must be the release 1.1 layout: its DEF's digest is the release run's
base: $(BASE)/final/final.odb
	@python3 scripts/same_digest.py $(BASE)/final/final.def eco/release_1_1.md5

# The digest check must fail on a changed DEF
test-base: $(BASE)/final/final.odb
	sh tests/same_digest_bad.sh $(BASE)/final/final.def eco/release_1_1.md5 $(BUILD)/tests/base

# The ECO's bench must fail on the revision 1 RTL. Its two builds take about half an hour, so it runs by hand
# and not in make signoff.
test-revision1: $(ECO_SRC)/patched.sha
	sh tests/revision1_bench.sh $(ECO_SRC) $(BUILD)/tests/revision1 $(RTL_SOURCES)

# The ECO leaves the supply grid exactly as the base has it, on every layer
grid-same: $(BASE)/final/final.odb $(ECO)/final/final.odb
	python3 scripts/grid_same.py $(BASE)/final/final.def $(ECO)/final/final.def

test-grid-same: $(BASE)/final/final.odb
	sh tests/grid_same_bad.sh $(BASE)/final/final.def $(BUILD)/tests/grid

# Final database, DEF, netlist and constraints
FINAL := $(BUILD)/final

final: $(FINAL)/final.odb

$(FINAL)/final.odb: $(BUILD)/eco.odb flow/final.tcl
	@mkdir -p $(FINAL)
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/final.log flow/final.tcl > /dev/null || { tail -20 $(BUILD)/final.log; exit 1; }

# GDS: cell layouts merged into the routed DEF
gds: $(FINAL)/final.gds

$(FINAL)/final.gds: $(FINAL)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL)/final.def --out $@ > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -2 $(BUILD)/gds.log

# Hand-off views: abstract, parasitics, a timing model for each corner and plain constraints for each mode
VIEWS := $(BUILD)/views
CORNERS := slow typical fast
MODES := func shift mbist

PLAIN_SDC := $(foreach mode,$(MODES),$(CORNERS:%=$(VIEWS)/$(TOP)_$(mode)_%.sdc))

views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).spef $(CORNERS:%=$(VIEWS)/$(TOP)_%.lib) $(PLAIN_SDC) $(FINAL)/final.gds \
  $(VIEWS)/$(TOP)_scan_chains.txt

# Scan chain order for the tester, as the clock tree stage stitched it
$(STAGES)/scan_chains.txt: $(STAGES)/cts.odb ;

$(VIEWS)/$(TOP)_scan_chains.txt: $(FINAL)/final.odb $(STAGES)/scan_chains.txt scripts/chain_order.py
	@mkdir -p $(VIEWS)
	python3 scripts/chain_order.py --netlist $(FINAL)/final.v --chains $(STAGES)/scan_chains.txt > $(VIEWS)/chain_order.txt \
	  || { cat $(VIEWS)/chain_order.txt; exit 1; }
	cp $(STAGES)/scan_chains.txt $@

$(VIEWS)/$(TOP).spef: $(FINAL)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	BUILD=$(BUILD) VIEW=abstract $(LAYOUT) -log $(VIEWS)/abstract.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@test -s $@ && test -s $(VIEWS)/$(TOP).lef || { echo "no abstract or parasitics written"; exit 1; }

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP).spef

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP).spef constraints/func.sdc constraints/mysid_gc.sdc
	BUILD=$(BUILD) VIEW=$* $(LAYOUT) -log $(VIEWS)/$*.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS)/$*.log; exit 1; }
	@test -s $@ || { echo "no view written: $@"; exit 1; }

# Each mode's constraints as plain SDC for each corner, with the port budgets as numbers against a reference
# register
$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP).spef $(MODES:%=constraints/%.sdc) constraints/mysid_gc.sdc
	BUILD=$(BUILD) VIEW=$* $(LAYOUT) -log $(VIEWS)/$*_sdc.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS)/$*_sdc.log; exit 1; }
	@test -s $@ || { echo "no view written: $@"; exit 1; }

# Port slacks of the flat block and of its hand-off views, one corner a session
CHECK := $(BUILD)/model_check
PORT_SLACKS = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(VIEWS) CHECK_NETLIST=$(FINAL)/final.v CHECK_WRAPPER=$(CHECK)/wrapper.v \
  $(LAYOUT) -log $(basename $@).log scripts/model_check.tcl > /dev/null || { tail -20 $(basename $@).log; exit 1; }

# Flat block with each mode's own constraints, and with its plain view
$(CHECK)/flat_%.txt: $(VIEWS)/$(TOP).spef $(FINAL)/final.odb scripts/model_check.tcl $(MODES:%=constraints/%.sdc) \
  constraints/mysid_gc.sdc
	@mkdir -p $(CHECK)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	CHECK_SIDE=flat CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc CHECK_TABLE=$@ $(PORT_SLACKS)

$(CHECK)/plain_%.txt: $(VIEWS)/$(TOP).spef $(FINAL)/final.odb scripts/model_check.tcl $(PLAIN_SDC)
	@mkdir -p $(CHECK)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	CHECK_SIDE=plain CORNER=$$corner CHECK_SDC=$(VIEWS)/$(TOP)_$${mode}_$${corner}.sdc CHECK_TABLE=$@ $(PORT_SLACKS)

# The plain constraints of each mode and corner must time every port, setup and hold, as the mode's own
# constraints do at that corner.
sdc-check: $(foreach side,flat plain,$(foreach mode,$(MODES),$(CORNERS:%=$(CHECK)/$(side)_$(mode)_%.txt)))
	@for corner in $(CORNERS); do \
	  python3 scripts/model_compare.py --reference flat --candidate plain --optimistic 0.5 --pessimistic 0.5 \
	    $(foreach mode,$(MODES),$(foreach check,setup hold,--pair "$(mode) $$corner $(check)" $(check) \
	      $(CHECK)/flat_$(mode)_$$corner.txt $(CHECK)/plain_$(mode)_$$corner.txt)) \
	    --table $(CHECK)/sdc_$$corner.rst || exit 1; \
	done

# Timing model and abstract in a wrapper, against the flat block in func
$(CHECK)/wrapper.v: $(VIEWS)/$(TOP)_slow.lib scripts/model_wrapper.py
	@mkdir -p $(CHECK)
	python3 scripts/model_wrapper.py --lib $< --cell $(TOP) --top $(TOP)_model --out $@

$(CHECK)/model_%.txt: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).lef $(CHECK)/wrapper.v $(CHECK)/flat_func_%.txt constraints/model_top.sdc
	CHECK_SIDE=model CORNER=$* CHECK_SDC=constraints/model_top.sdc CHECK_LATENCY=$(CHECK)/flat_func_$*.txt CHECK_TABLE=$@ \
	  $(PORT_SLACKS)

# The resets are bounded from their ports with the clock latency left out, which the model's arcs cannot
# express, so their rows are listed but not judged.
MODEL_LIMITS = --optimistic 3 --pessimistic 50 --unjudged rst_n trst_n

model-check: $(CHECK)/model_slow.txt $(CHECK)/model_fast.txt
	python3 scripts/model_compare.py --reference flat --candidate model $(MODEL_LIMITS) \
	  --pair slow setup $(CHECK)/flat_func_slow.txt $(CHECK)/model_slow.txt \
	  --pair fast hold $(CHECK)/flat_func_fast.txt $(CHECK)/model_fast.txt --table $(CHECK)/table.rst

# The model check must fail on a model with a port's arcs removed, and on bad slack tables
test-model-check: $(CHECK)/model_slow.txt
	LAYOUT="$(LAYOUT)" PLATFORM_DIR=$(PLATFORM_DIR) sh tests/model_check_bad.sh $(BUILD) $(BUILD)/tests/model_check

# Every database and hand-off view
all: views $(BUILD)/power_sources.toml $(BUILD)/synth/synth.v

# Drop on the final layout at the estimated power, ahead of the sign-off analysis with the workload's activity
ir-final: $(BUILD)/reports/ir_final.log

$(BUILD)/reports/ir_final.log: $(FINAL)/final.odb $(BUILD)/power_sources.toml flow/ir.tcl
	@mkdir -p $(BUILD)/reports
	IR_DB=$(FINAL)/final.odb BUILD=$(BUILD) $(LAYOUT) -log $@ flow/ir.tcl > /dev/null || { tail -20 $@; exit 1; }
	@grep -E "power estimate|Worstcase IR|Percentage" $@ || true

# Clock latency at every sink of the final layout, one corner a session
CLOCK_REPORTS := $(CORNERS:%=$(BUILD)/reports/clock_%.txt)

clock-report: $(CLOCK_REPORTS)

$(BUILD)/reports/clock_%.txt: $(VIEWS)/$(TOP).spef flow/clock_report.tcl flow/clock_nets.tcl
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) CORNER=$* $(LAYOUT) -log $(BUILD)/reports/clock_$*.log flow/clock_report.tcl > /dev/null \
	  || { tail -20 $(BUILD)/reports/clock_$*.log; exit 1; }

# Targets that sign-off does not judge: SLVT share, utilization, skew and insertion delay
check-targets: $(CLOCK_REPORTS) $(FINAL)/final.odb $(STAGES)/floorplan.odb
	python3 scripts/check_targets.py --floorplan $(STAGES)/floorplan.def --final $(FINAL)/final.def --clocks $(BUILD)/reports

# Scan shift through every chain, and a four-state run after reset, on the final netlist
NETLIST_MODELS := models/fakeram_256x128.sv models/fakeram_256x64.sv

scan-shift: $(FINAL)/final.odb $(STAGES)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(FINAL)/final.v --chains $(STAGES)/scan_chains.txt --work $(BUILD)/netlist_sim \
	  --simulator "$(SIMULATE_NETLIST)" --models $(NETLIST_MODELS)

reset-x: $(FINAL)/final.odb
	python3 scripts/reset_x.py --netlist $(FINAL)/final.v --work $(BUILD)/netlist_sim --simulator "$(SIMULATE_NETLIST)" \
	  --models $(NETLIST_MODELS)

# The final-netlist checks must fail on a broken chain, a wrong chain order, an unknown control output and a late
# flop
test-netlist-checks: $(CLOCK_REPORTS) $(FINAL)/final.odb $(STAGES)/scan_chains.txt $(STAGES)/floorplan.odb
	python3 tests/netlist_checks_bad.py --netlist $(FINAL)/final.v --chains $(STAGES)/scan_chains.txt \
	  --floorplan $(STAGES)/floorplan.def --final $(FINAL)/final.def --clocks $(BUILD)/reports --work $(BUILD)/tests/netlist \
	  --simulator "$(SIMULATE_NETLIST)" --models $(NETLIST_MODELS)

# Sign-off: every stage from a clean build folder to GDS, the project's own checks, then the whole sign-off run.
# The own checks run first, on the layout that sign-off then reads; a source changed during the long sign-off
# run would otherwise rebuild the layout under them. Both run whatever the other gives, and make fails if
# either does. The drop maps of the run and the picture of the layout follow.
OWN_CHECKS := check-floorplan check-targets scan-shift reset-x test-netlist-checks sdc-check model-check \
              test-model-check test-throughput
ECO_CHECKS := base test-base grid-same test-grid-same $(OWN_CHECKS)

# make signoff signs off the layout of the ECO with its own configuration, from a clean build of the frozen
# design and the ECO, after the base's digest, the supply grid and the other checks, on the ECO's layout. A
# release run adds --release, under which nothing may be open. The record of figures (runs/signoff.csv) is written
# by a sign-off run of its own with --record, since a release run compares with it.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(BASE) $(ECO)
	$(MAKE) BUILD=$(ECO) all
	$(MAKE) BUILD=$(ECO) $(ECO_CHECKS) || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_eco || status=1; \
	$(MAKE) BUILD=$(ECO) drop-maps test-drop-map picture-final picture-eco SIGNOFF_OUT=build/signoff/$(TOP)_eco \
	  || status=1; \
	exit $${status:-0}

# Sign-off of the frozen design alone: the release 1.1 layout with its own configuration
signoff-base:
	rm -rf $(BASE)
	$(MAKE) BUILD=$(BASE) all
	$(MAKE) BUILD=$(BASE) $(OWN_CHECKS) || status=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || status=1; \
	$(MAKE) BUILD=$(BASE) drop-maps test-drop-map picture-final SIGNOFF_OUT=build/signoff/$(TOP) || status=1; \
	exit $${status:-0}

# Picture of the placed layout
picture: $(STAGES)/place.odb
	PICTURE_DEF=$(STAGES)/place.def PICTURE_PNG=$(realpath $(BUILD))/place.png $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	@echo "picture in $(BUILD)/place.png"

# Picture of the ECO's region: its new cells and the nets on their pins over the placed cells
ECO_AREA ?= 124 0 156 27

picture-eco: $(ECO)/final/final.odb
	PICTURE_DEF=$(ECO)/final/final.def PICTURE_PNG=$(realpath $(ECO))/eco_region.png PICTURE_AREA="$(ECO_AREA)" \
	  PICTURE_WIDTH=900 PICTURE_HIGHLIGHT="eco_*" $(PICTURE) flow/picture.tcl > $(ECO)/picture_eco.log 2>&1 \
	  || { tail -20 $(ECO)/picture_eco.log; exit 1; }
	@test -s $(ECO)/eco_region.png || { echo "no picture written"; exit 1; }

# Picture of the routed layout: macros, cells by kind, the M8 and M9 supply straps and the pins
FINAL_DEF ?= $(FINAL)/final.def
PICTURE_FINAL ?= $(BUILD)/layout.png
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

picture-final:
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(PICTURE_FINAL)

# Drop maps and figures of each rail from a sign-off run's output, on the layout that the run read
SIGNOFF_OUT ?= build/signoff/$(TOP)
DROP_MAPS ?= $(BUILD)/drop_maps
DROP_MAP_OPTIONS = --def $(FINAL_DEF) --lef $(MACRO_LEFS) --sources signoff/power_sources.toml \
  --limits signoff/$(TOP).limits.toml

drop-maps:
	@mkdir -p $(DROP_MAPS)
	$(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_OUT) $(DROP_MAP_OPTIONS) --out $(DROP_MAPS) > $(DROP_MAPS)/drop.txt
	@cat $(DROP_MAPS)/drop.txt

# The drop map must fail on a missing, empty or rowless voltage file
test-drop-map:
	PYTHON_EXE=$(PYTHON_EXE) sh tests/drop_map_bad.sh $(SIGNOFF_OUT) $(BUILD)/tests/drop_map $(DROP_MAP_OPTIONS)

# Floorplan and scan targets on the layout
check-floorplan: $(STAGES)/place.odb
	@mkdir -p $(BUILD)
	CHECK_STAGE=floorplan CHECK_DEF=$(STAGES)/floorplan.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|MISS|check_)|rror" $(BUILD)/check_floorplan.log; exit 1; }
	CHECK_STAGE=place CHECK_DEF=$(STAGES)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl >> $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|MISS|check_)|rror" $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|MISS|check_)" $(BUILD)/check_floorplan.log

# The check must fail on a macro turned on its side
test-check-floorplan: $(STAGES)/place.odb
	sh tests/check_floorplan_rotated.sh $(STAGES)/place.def $(BUILD)/tests

# Flow for every landing: through global placement and scan, with the checks in every mode
CHECKS := $(MODES:%=$(BUILD)/checks/%.done)

ci-flow: $(STAGES)/scan.odb $(CHECKS)
	@echo "ci-flow: checks passed in $(MODES)"

$(BUILD)/checks/%.done: $(STAGES)/scan.odb constraints/%.sdc constraints/mysid_gc.sdc flow/checks.tcl
	@mkdir -p $(BUILD)/checks
	BUILD=$(STAGES) CHECK_SDC=constraints/$*.sdc $(LAYOUT) -log $(BUILD)/checks/$*.log flow/checks.tcl > /dev/null \
	  || { grep -E "FINDING|Error" $(BUILD)/checks/$*.log; exit 1; }
	@python3 scripts/sdc_warnings.py $(BUILD)/checks/$*.log
	@touch $@

# Timing at placement, by mode
REPORTS := $(MODES:%=$(BUILD)/reports/%.summary.txt)

ifneq ($(BUILD),$(ECO))
timing: $(REPORTS)
	@for mode in $(MODES); do echo "== $$mode"; cat $(BUILD)/reports/$$mode.summary.txt; \
	  python3 scripts/path_summary.py $(BUILD)/reports/$$mode.setup.txt; done

$(BUILD)/reports/%.summary.txt: $(BUILD)/place.odb constraints/%.sdc constraints/mysid_gc.sdc flow/report.tcl
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) REPORT_SDC=constraints/$*.sdc $(LAYOUT) -log $(BUILD)/reports/$*.log flow/report.tcl > /dev/null \
	  || { tail -20 $(BUILD)/reports/$*.log; exit 1; }
endif

# Bumps, supply feed points and the drop at placement
$(BUILD)/power_sources.toml: $(STAGES)/pdn.odb scripts/bumps.py
	@mkdir -p $(BUILD)
	python3 scripts/bumps.py $(STAGES)/pdn.def $(BUILD)

ifneq ($(BUILD),$(ECO))
ir: $(BUILD)/reports/ir.log

$(BUILD)/reports/ir.log: $(BUILD)/place.odb $(BUILD)/power_sources.toml flow/ir.tcl
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) $(LAYOUT) -log $@ flow/ir.tcl > /dev/null || { tail -20 $@; exit 1; }
	@grep -E "power estimate|Worstcase|Average|Percentage|Supply|Net" $@ | grep -v "^\[INFO ODB" || true
endif

# Equivalence with the RTL: of the frozen design's placed netlist with rtl/, or of the ECO's final netlist with
# the patched RTL
EQUIV_NETLIST := $(if $(filter $(ECO),$(BUILD)),$(FINAL)/final.v,$(BUILD)/global_place.v)

equiv: $(BUILD)/synth/synth.v $(if $(filter $(ECO),$(BUILD)),$(FINAL)/final.odb,$(BUILD)/scan.odb)
	$(EQUIVALENCE) $(TOP) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv $(RTL) > $(BUILD)/equiv.log 2>&1 \
	  || { tail -30 $(BUILD)/equiv.log; exit 1; }
	@tail -3 $(BUILD)/equiv.log

# Sign-off's early checks (constraints, exceptions, taps) on the placed layout
early: $(STAGES)/place.odb
	signoff run signoff/$(TOP).toml --early $(STAGES)/place.def

# The landing flow's checks must fail on bad constraints
test-ci-checks: $(STAGES)/scan.odb
	LAYOUT="$(LAYOUT)" sh tests/ci_checks_bad_sdc.sh $(STAGES) $(BUILD)/tests

# Shift hops before hold repair, by where the two clock paths part
shift-hops: $(STAGES)/cts.odb
	@mkdir -p $(STAGES)/reports
	BUILD=$(STAGES) $(LAYOUT) -log $(STAGES)/reports/shift_hops.log flow/shift_hops.tcl > /dev/null \
	  || { tail -20 $(STAGES)/reports/shift_hops.log; exit 1; }
	python3 scripts/shift_hops.py $(STAGES)/reports/shift_hops.txt
