# Mysid-GC implementation flow

DESIGN_JSON ?= design.json
export BUILD ?= build/mysid_gc

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Speed grades
# One layout serves the 1.2 GHz and the 1.0625 GHz grade. It is built and checked against the 1.2 GHz
# constraints, and each grade has a sign-off configuration of its own. A grade's period and port budgets stand
# in constraints/grade_*.sdc, its functional and BIST modes in func_GRADE.sdc and mbist_GRADE.sdc; shift is
# shared by both.
GRADE := 1200
GRADES := 1200 1062
MODES := func shift mbist
mode_name = $(1)$(if $(filter shift,$(1)),,_$(2))
GRADE_MODES := $(foreach mode,$(MODES),$(call mode_name,$(mode),$(GRADE)))
ALL_MODES := $(sort $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(call mode_name,$(mode),$(grade)))))
SHARED_SDC := constraints/mysid_gc.sdc $(GRADES:%=constraints/grade_%.sdc)
SIGNOFF_CONFIGS := $(TOP)_1200 $(TOP)
SIGNOFF_CONFIG := signoff/$(TOP)_$(GRADE).toml
TB := tb

include tools/tools.mk
include verify.mk

STAMP = python3 scripts/stamp.py
PYTHON_EXE ?= python3

.PHONY: synth floorplan place cts route eco final power gds views all signoff clock-report check-targets scan-shift reset-x \
        test-netlist-checks ir-final ci-flow timing ir early equiv picture picture-final check-floorplan \
        test-check-floorplan test-ci-checks sdc-check model-check path-classes test-model-check drop-maps test-drop-map \
        power-parts test-power-parts power-estimate drop-trace test-drop-trace shift-hops equiv-eco test-equiv-eco \
        slack-classes unchanged-views test-unchanged-views gatesim-starts test-gatesim-starts test-bumps FORCE

# Synthesis
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/func_$(GRADE).sdc $(SHARED_SDC)

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(BUILD)/synth/stages
	$(SYNTHESIZE) $(TOP) $@.tmp $(BUILD)/synth/stages constraints/func_$(GRADE).sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	python3 scripts/cell_count.py $@ > $(BUILD)/synth/cells.txt
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log || true

# Floorplan
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.sha: $(BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl pins/mysid_gc.pins \
	  constraints/flow.sdc $(SHARED_SDC)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	BUILD=$(BUILD) NETLIST=$(BUILD)/synth/synth.v $(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }

# Power grid
$(BUILD)/pdn.sha: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/pdn.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(BUILD)/pdn.log; exit 1; }

# Spare cell groups and the revision fields' tie pairs
$(BUILD)/spares.sha: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/spares.tcl

$(BUILD)/spares.odb: $(BUILD)/spares.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/spares.log flow/spares.tcl > /dev/null || { tail -20 $(BUILD)/spares.log; exit 1; }
	@grep "^spares:" $(BUILD)/spares.log

# Placement
place: $(BUILD)/place.odb

$(BUILD)/global_place.sha: $(BUILD)/spares.odb FORCE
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
	@$(STAMP) $@ $< flow/setup.tcl flow/cts.tcl flow/clock_nets.tcl flow/scan.tcl flow/summary.tcl constraints/flow.sdc $(SHARED_SDC)

$(BUILD)/cts.odb: $(BUILD)/cts.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep "^timing:" $(BUILD)/cts.log

# Global and detailed routing, antennas and fill
route: $(BUILD)/route.odb

$(BUILD)/route.sha: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/route.tcl flow/summary.tcl

$(BUILD)/route.odb: $(BUILD)/route.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/route.log flow/route.tcl > /dev/null || { tail -20 $(BUILD)/route.log; exit 1; }
	@$(ROUTE_SUMMARY) $(BUILD)/route.log | tail -6

eco: $(BUILD)/eco.odb

# ECO on the routed database: repair with extracted wires, incremental routing
$(BUILD)/eco.sha: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/eco.tcl flow/summary.tcl $(EXTRACTION_RULES)

$(BUILD)/eco.odb: $(BUILD)/eco.sha
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(BUILD)/eco.log; exit 1; }
	@grep "^timing:\|DRT-0199" $(BUILD)/eco.log | tail -6

# Routed layout before the power recovery: its final database, DEF, netlist and constraints
BASE := $(BUILD)/final

final: $(BASE)/final.odb

$(BASE)/final.odb: $(BUILD)/eco.odb flow/final.tcl
	@mkdir -p $(BASE)
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/final.log flow/final.tcl > /dev/null || { tail -20 $(BUILD)/final.log; exit 1; }


# Power recovery on the routed base: the release's final database, DEF, netlist and constraints
export FINAL := $(BUILD)/release

power: $(FINAL)/final.odb

# POWER_CLASSES may name the stage's classes of change; by default those of the release.
POWER_CLASSES ?=

$(BUILD)/power.sha: $(BASE)/final.odb FORCE
	@$(STAMP) $@ $(BASE)/final.odb flow/setup.tcl flow/power.tcl flow/summary.tcl flow/clock_nets.tcl $(EXTRACTION_RULES) \
	  $(addprefix -class=,$(POWER_CLASSES))

$(FINAL)/final.odb: $(BUILD)/power.sha
	BUILD=$(BUILD) FINAL=$(FINAL) POWER_CLASSES="$(POWER_CLASSES)" $(LAYOUT) -log $(BUILD)/power.log flow/power.tcl \
	  > /dev/null || { tail -20 $(BUILD)/power.log; exit 1; }
	@grep "^timing:\|^power:\|DRT-0199" $(BUILD)/power.log | tail -12
	@rm -f $(FINAL)/power_relaid_nets.txt
	python3 scripts/new_wires.py --base-def $(BUILD)/power_routed_from.def --def $(FINAL)/final.def \
	  --marked $(FINAL)/power_marked_nets.txt --write-relaid $(FINAL)/power_relaid_nets.txt

$(FINAL)/power_changes.txt $(FINAL)/power_marked_nets.txt $(FINAL)/power_relaid_nets.txt: $(FINAL)/final.odb ;

# GDS: cell layouts merged into the routed DEF
gds: $(FINAL)/final.gds

$(FINAL)/final.gds: $(FINAL)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL)/final.def --out $@ > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -2 $(BUILD)/gds.log

# Hand-off views: abstract, parasitics, a timing model for each corner and plain constraints for each mode of
# each grade
VIEWS := $(BUILD)/views
CORNERS := slow typical fast

PLAIN_SDC := $(foreach mode,$(ALL_MODES),$(CORNERS:%=$(VIEWS)/$(TOP)_$(mode)_%.sdc))

# The functional timing models serve func and mbist of both grades; shift has models of its own.
MODEL_VIEWS := $(CORNERS:%=$(VIEWS)/$(TOP)_%.lib) $(CORNERS:%=$(VIEWS)/$(TOP)_shift_%.lib)

views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).spef $(MODEL_VIEWS) $(PLAIN_SDC) $(FINAL)/final.gds \
  $(VIEWS)/$(TOP)_scan_chains.txt $(VIEWS)/$(TOP)_spares.txt $(VIEWS)/$(TOP)_power_changes.txt

# Scan chain order for the tester, as the clock tree stage stitched it
$(BUILD)/scan_chains.txt: $(BUILD)/cts.odb ;

$(VIEWS)/$(TOP)_scan_chains.txt: $(FINAL)/final.odb $(BUILD)/scan_chains.txt scripts/chain_order.py
	@mkdir -p $(VIEWS)
	python3 scripts/chain_order.py --netlist $(FINAL)/final.v --chains $(BUILD)/scan_chains.txt > $(VIEWS)/chain_order.txt \
	  || { cat $(VIEWS)/chain_order.txt; exit 1; }
	cp $(BUILD)/scan_chains.txt $@

# Spare cells and revision tie pairs, where a metal-only fix finds them
$(VIEWS)/$(TOP)_spares.txt: $(FINAL)/final.odb scripts/spare_list.py $(FIX_LIST)
	@mkdir -p $(VIEWS)
	python3 scripts/spare_list.py --def $(FINAL)/final.def --out $@ $(if $(FIX_LIST),--fix-list $(FIX_LIST))

# Cells that the power recovery changed, with their masters and slacks before and after
$(VIEWS)/$(TOP)_power_changes.txt: $(FINAL)/power_changes.txt
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).spef: $(FINAL)/final.odb flow/views.tcl $(EXTRACTION_RULES)
	@mkdir -p $(VIEWS)
	BUILD=$(BUILD) VIEW=abstract $(LAYOUT) -log $(VIEWS)/abstract.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@test -s $@ && test -s $(VIEWS)/$(TOP).lef || { echo "no abstract or parasitics written"; exit 1; }

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP).spef

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP).spef constraints/func_$(GRADE).sdc $(SHARED_SDC)
	BUILD=$(BUILD) VIEW=$* $(LAYOUT) -log $(VIEWS)/$*.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS)/$*.log; exit 1; }
	@test -s $@ || { echo "no view written: $@"; exit 1; }

# In shift, test_mode takes the reset synchronizers out of the path and opens the clock gates.
$(VIEWS)/$(TOP)_shift_%.lib: $(VIEWS)/$(TOP).spef constraints/shift.sdc $(SHARED_SDC)
	BUILD=$(BUILD) VIEW=$* VIEW_MODE=shift $(LAYOUT) -log $(VIEWS)/shift_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/shift_$*.log; exit 1; }
	@test -s $@ || { echo "no view written: $@"; exit 1; }

# Each mode's constraints as plain SDC for each corner, with the port budgets as numbers against a reference
# register
$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP).spef $(ALL_MODES:%=constraints/%.sdc) $(SHARED_SDC)
	BUILD=$(BUILD) VIEW=$* $(LAYOUT) -log $(VIEWS)/$*_sdc.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS)/$*_sdc.log; exit 1; }
	@test -s $@ || { echo "no view written: $@"; exit 1; }

# Port slacks of the flat block and of its hand-off views, one corner a session
CHECK := $(BUILD)/model_check
PORT_SLACKS = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_RESETS="rst_n trst_n" VIEWS=$(VIEWS) CHECK_NETLIST=$(FINAL)/final.v CHECK_WRAPPER=$(CHECK)/wrapper.v \
  $(LAYOUT) -log $(basename $@).log scripts/model_check.tcl > /dev/null || { tail -20 $(basename $@).log; exit 1; }

# Flat block with each mode's own constraints, and with its plain view
$(CHECK)/flat_%.txt: $(VIEWS)/$(TOP).spef $(FINAL)/final.odb scripts/model_check.tcl $(ALL_MODES:%=constraints/%.sdc) \
  $(SHARED_SDC)
	@mkdir -p $(CHECK)
	stem=$*; mode=$${stem%_*}; corner=$${stem##*_}; \
	CHECK_SIDE=flat CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc CHECK_TABLE=$@ $(PORT_SLACKS)

$(CHECK)/plain_%.txt: $(VIEWS)/$(TOP).spef $(FINAL)/final.odb scripts/model_check.tcl $(PLAIN_SDC)
	@mkdir -p $(CHECK)
	stem=$*; mode=$${stem%_*}; corner=$${stem##*_}; \
	CHECK_SIDE=plain CORNER=$$corner CHECK_SDC=$(VIEWS)/$(TOP)_$${mode}_$${corner}.sdc CHECK_TABLE=$@ $(PORT_SLACKS)

# The plain constraints of each mode of each grade, at each corner, must time every port, setup and hold, as
# the mode's own constraints do at that corner.
sdc-check: $(foreach side,flat plain,$(foreach mode,$(ALL_MODES),$(CORNERS:%=$(CHECK)/$(side)_$(mode)_%.txt)))
	@for corner in $(CORNERS); do \
	  python3 scripts/model_compare.py --reference flat --candidate plain --optimistic 0.5 --pessimistic 0.5 \
	    --label-columns Mode Corner $(foreach mode,$(ALL_MODES),$(foreach check,setup hold,--pair "$(mode) $$corner" $(check) \
	      $(CHECK)/flat_$(mode)_$$corner.txt $(CHECK)/plain_$(mode)_$$corner.txt)) \
	    --table $(CHECK)/sdc_$$corner.rst || exit 1; \
	done

# Timing models and abstract in a wrapper, against the flat block in every mode of both grades, at every corner
$(CHECK)/wrapper.v: $(VIEWS)/$(TOP)_slow.lib scripts/model_wrapper.py
	@mkdir -p $(CHECK)
	python3 scripts/model_wrapper.py --lib $< --cell $(TOP) --top $(TOP)_model --out $@

$(CHECK)/model_%.txt: $(CHECK)/flat_%.txt $(MODEL_VIEWS) $(VIEWS)/$(TOP).lef $(CHECK)/wrapper.v constraints/model_top.sdc \
  scripts/model_check.tcl
	stem=$*; mode=$${stem%_*}; corner=$${stem##*_}; \
	model=$(VIEWS)/$(TOP)_$$([ $$mode = shift ] && echo shift_)$$corner.lib; \
	CHECK_SIDE=model CHECK_MODE=$$mode CORNER=$$corner CHECK_MODEL=$$model CHECK_SDC=constraints/model_top.sdc \
	  CHECK_LATENCY=$< CHECK_TABLE=$@ $(PORT_SLACKS)

# The resets are bounded from their ports with the clock latency left out, which the model's arcs cannot
# express, so their rows are listed but not judged.
MODEL_LIMITS = --optimistic 3 --pessimistic 50 --unjudged rst_n trst_n
model_label = $(if $(filter shift,$(1)),shift both,$(subst _, ,$(1)))

model-check: $(foreach mode,$(ALL_MODES),$(CORNERS:%=$(CHECK)/model_$(mode)_%.txt))
	python3 scripts/model_compare.py --reference flat --candidate model $(MODEL_LIMITS) --label-columns Mode Grade Corner \
	  $(foreach mode,$(ALL_MODES),$(foreach corner,$(CORNERS),$(foreach check,setup hold,--pair "$(call model_label,$(mode)) $(corner)" \
	    $(check) $(CHECK)/flat_$(mode)_$(corner).txt $(CHECK)/model_$(mode)_$(corner).txt))) --table $(CHECK)/table.rst

# The model check must fail on a functional or shift model with a port's arcs removed, on a shift model with
# short hold arcs, on an unknown mode and on bad slack tables
test-model-check: $(CHECK)/wrapper.v $(CHECK)/flat_func_$(GRADE)_slow.txt $(CHECK)/flat_shift_slow.txt $(MODEL_VIEWS)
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

# Worst path of each class of the cycle budget: setup at the slow corner, hold at the fast one
PATH_CLASSES := $(BUILD)/reports/path_classes_setup_slow.txt $(BUILD)/reports/path_classes_hold_fast.txt

path-classes: $(PATH_CLASSES)
	@cat $(PATH_CLASSES)

$(BUILD)/reports/path_classes_%.txt: $(VIEWS)/$(TOP).spef flow/path_classes.tcl constraints/func_$(GRADE).sdc $(SHARED_SDC)
	@mkdir -p $(BUILD)/reports
	check=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	BUILD=$(BUILD) CHECK=$$check CORNER=$$corner $(LAYOUT) -log $(basename $@).log flow/path_classes.tcl > /dev/null \
	  || { tail -20 $(basename $@).log; exit 1; }

# Worst slack of each class of cell in every mode: setup at the slow corner, hold at the fast one
SLACK_CLASSES := $(foreach corner,slow fast,$(GRADE_MODES:%=$(BUILD)/reports/slack_classes_%_$(corner).txt))

slack-classes: $(SLACK_CLASSES)
	@cat $(SLACK_CLASSES)

$(BUILD)/reports/slack_classes_%.txt: $(FINAL)/final.odb flow/slack_classes.tcl $(EXTRACTION_RULES)
	@mkdir -p $(BUILD)/reports
	stem=$*; \
	BUILD=$(BUILD) FINAL=$(FINAL) CHECK_SDC=constraints/$${stem%_*}.sdc CORNER=$${stem##*_} TABLE=$@ \
	  $(LAYOUT) -log $(basename $@).log flow/slack_classes.tcl > /dev/null || { tail -20 $(basename $@).log; exit 1; }

# Targets that sign-off does not judge: SLVT share, utilization, skew, insertion delay, spare cells and revision
# tie pairs. Utilization is read after the spare stage, so that the spares count. FIX_LIST may name the list of
# spares and tie moves of a metal-only fix's layout; release 2.5 has none, so it is empty.
check-targets: $(CLOCK_REPORTS) $(FINAL)/final.odb $(BUILD)/spares.odb $(BUILD)/scan_chains.txt $(FIX_LIST)
	python3 scripts/check_targets.py --floorplan $(BUILD)/spares.def --final $(FINAL)/final.def --clocks $(BUILD)/reports \
	  --spares $(BUILD)/spares.def --chains $(BUILD)/scan_chains.txt $(if $(FIX_LIST),--fix-list $(FIX_LIST))

# Scan shift through every chain, and a four-state run after reset, on the final netlist
NETLIST_MODELS := models/fakeram_256x128.sv models/fakeram_256x64.sv

scan-shift: $(FINAL)/final.odb $(BUILD)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(FINAL)/final.v --chains $(BUILD)/scan_chains.txt --work $(BUILD)/netlist_sim \
	  --simulator "$(SIMULATE_NETLIST)" --models $(NETLIST_MODELS)

reset-x: $(FINAL)/final.odb
	python3 scripts/reset_x.py --netlist $(FINAL)/final.v --work $(BUILD)/netlist_sim --simulator "$(SIMULATE_NETLIST)" \
	  --models $(NETLIST_MODELS)

# The registers and BIST fault runs of the bench on the final netlist, from all zeros, all ones
# and three seeds. Sign-off's gate-level runs draw their own random starts and take no all-zeros start.
START_RUNS := registers mbist_fault
START_SEEDS := 1 2 3
START_JOBS := 8
START_STATES = --start "zeros=$(call NETLIST_START,0)" --start "ones=$(call NETLIST_START,1)" \
  $(foreach seed,$(START_SEEDS),--start "seed$(seed)=$(call NETLIST_START,random:$(seed))")
START_CHECK = python3 scripts/start_states.py --simulator "$(SIMULATE_NETLIST_RUN)" $(START_STATES) \
  --models $(NETLIST_MODELS) --runs $(START_RUNS) --jobs $(START_JOBS)

gatesim-starts: $(FINAL)/final.odb
	$(START_CHECK) --netlist $(FINAL)/final.v --design design.json --work $(BUILD)/start_states/release

# The runs must fail on a missing netlist and on one that does not build
test-gatesim-starts: $(FINAL)/final.odb
	sh tests/start_states_bad.sh $(BUILD)/tests/start_states $(FINAL)/final.v $(START_CHECK)

# The final-netlist checks must fail on a broken chain, a wrong chain order, an unknown control output, a late
# flop, a spare or tie partner that was removed, moved, clocked or chained, a lost spare group, a spare output on
# a net, a logic cell far from every group, a tie partner of the wrong master, PLACED, or on its tie cell's net,
# and on a fix list's faults: an unlisted used spare, a listed spare left unused, a used spare input on its tie
# net, a moved tie still on its old tie cell and an unlisted tie move. Without FIX_LIST the test makes a small
# fix of its own for these.
test-netlist-checks: $(CLOCK_REPORTS) $(FINAL)/final.odb $(BUILD)/scan_chains.txt $(BUILD)/spares.odb $(FIX_LIST)
	python3 tests/netlist_checks_bad.py --netlist $(FINAL)/final.v --chains $(BUILD)/scan_chains.txt \
	  --floorplan $(BUILD)/spares.def --spares $(BUILD)/spares.def --final $(FINAL)/final.def --clocks $(BUILD)/reports \
	  --work $(BUILD)/tests/netlist $(if $(FIX_LIST),--fix-list $(FIX_LIST)) \
	  --simulator "$(SIMULATE_NETLIST)" --models $(NETLIST_MODELS)

# Sign-off: every stage from a clean build folder to GDS, the project's own checks, then a whole sign-off run of
# each grade on the same layout. The own checks run first, on the layout that sign-off then reads; a source
# changed during the long sign-off runs would otherwise rebuild the layout under them. Every part runs whatever
# the others give, and make fails if any does. The drop maps and the power breakdown of each run and the
# picture of the layout follow.
# A release run adds --release, under which nothing may be open. The record of figures (runs/signoff.csv) is
# written by sign-off runs of their own with --record, since a release run compares with it.
OWN_CHECKS := check-floorplan check-targets scan-shift reset-x test-netlist-checks sdc-check model-check \
              test-model-check test-throughput equiv-eco test-equiv-eco unchanged-views test-unchanged-views \
              change-list test-change-list new-wires test-new-wires tap-glitch test-tap-glitch gatesim-starts \
              test-gatesim-starts test-parser-pulse test-read-timing bench-four-state test-bumps fix-tree \
              test-fix-tree
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(BUILD)
	$(MAKE) all
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$config || status=1; \
	  $(MAKE) drop-maps test-drop-map power-parts test-power-parts SIGNOFF_NAME=$$config || status=1; \
	done; \
	$(MAKE) picture-final || status=1; \
	exit $${status:-0}

# Picture of the placed layout
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(realpath $(BUILD))/place.png $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	@echo "picture in $(BUILD)/place.png"

# Picture of the routed layout: macros, cells by kind, the M8 and M9 supply straps and the pins
FINAL_DEF ?= $(FINAL)/final.def
PICTURE_FINAL ?= $(BUILD)/layout.png
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

picture-final:
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(PICTURE_FINAL)

# Drop maps and figures of each rail from a sign-off run's output, on the layout that the run read
SIGNOFF_NAME ?= $(TOP)_$(GRADE)
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
DROP_MAPS ?= $(BUILD)/drop_maps/$(SIGNOFF_NAME)
DROP_MAP_OPTIONS = --def $(FINAL_DEF) --lef $(MACRO_LEFS) --sources signoff/power_sources.toml \
  --limits signoff/$(SIGNOFF_NAME).limits.toml

drop-maps:
	@mkdir -p $(DROP_MAPS)
	$(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_OUT) $(DROP_MAP_OPTIONS) --out $(DROP_MAPS) > $(DROP_MAPS)/drop.txt
	@cat $(DROP_MAPS)/drop.txt

# The drop map must fail on a missing, empty or rowless voltage file
test-drop-map:
	PYTHON_EXE=$(PYTHON_EXE) sh tests/drop_map_bad.sh $(SIGNOFF_OUT) $(BUILD)/tests/drop_map $(DROP_MAP_OPTIONS)

# Power of a sign-off run by kind of cell, by unit and by threshold flavour
POWER_PARTS := $(BUILD)/reports/power_parts_$(SIGNOFF_NAME).txt

power-parts:
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/power_parts.py --tsv $(SIGNOFF_OUT)/power/instances.tsv --netlist $(FINAL)/final.v > $(POWER_PARTS).tmp
	@mv $(POWER_PARTS).tmp $(POWER_PARTS)
	@cat $(POWER_PARTS)

# Standard-cell power of a layout database with a sign-off run's activity, before that layout is signed off
ESTIMATE_DB ?= $(FINAL)/final.odb

power-estimate:
	ESTIMATE_DB=$(ESTIMATE_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/power_estimate.log \
	  scripts/power_estimate.tcl > /dev/null || { tail -20 $(BUILD)/power_estimate.log; exit 1; }
	@grep "^estimate:" $(BUILD)/power_estimate.log

# Static drop of the base layout and of the release at 1.25 times the workload power, each with its own sign-off
# run's activity: the worst node of each rail and every instance's share of that node's drop. The release's
# tables compare each share with the base layout's at the same node.
TRACE_BASE_RUN ?= build/signoff/base_$(SIGNOFF_NAME)
TRACE_RUN ?= $(SIGNOFF_OUT)
DROP_TRACE ?= $(BUILD)/drop_trace
TRACE = TRACE_SOURCES=$(BUILD) TRACE_LIMITS=signoff/$(SIGNOFF_NAME).limits.toml $(GRID_SOLVER) scripts/drop_trace.tcl

drop-trace:
	@mkdir -p $(DROP_TRACE)
	TRACE_DEF=$(BASE)/final.def SIGNOFF_OUT=$(TRACE_BASE_RUN) TRACE_OUT=$(DROP_TRACE)/base $(TRACE) \
	  > $(DROP_TRACE)/base.log 2>&1 || { tail -20 $(DROP_TRACE)/base.log; exit 1; }
	TRACE_DEF=$(FINAL)/final.def SIGNOFF_OUT=$(TRACE_RUN) TRACE_OUT=$(DROP_TRACE)/release \
	  TRACE_REFERENCE=$(DROP_TRACE)/base $(TRACE) > $(DROP_TRACE)/release.log 2>&1 || { tail -20 $(DROP_TRACE)/release.log; exit 1; }
	@cat $(DROP_TRACE)/base/summary.txt $(DROP_TRACE)/release/summary.txt
	@head -4 $(DROP_TRACE)/release/VDD.compare.txt

# The drop trace must fail on a run of another layout, limits without the SRAMs' power, a missing feed point
# file, a cut reference table, a reference node that the layout lacks, a trace at no power and a power scale far
# below zero. The reference cases are made from the base tables of make drop-trace.
test-drop-trace:
	GRID_SOLVER="$(GRID_SOLVER)" sh tests/drop_trace_bad.sh $(BASE)/final.def $(TRACE_BASE_RUN) $(TRACE_RUN) $(BUILD) \
	  signoff/$(SIGNOFF_NAME).limits.toml $(DROP_TRACE)/base $(DROP_TRACE)/tests

# The breakdown must fail on a missing column, a garbled row, an instance that the netlist lacks and a missing table
test-power-parts:
	PYTHON_EXE=$(PYTHON_EXE) sh tests/power_parts_bad.sh $(SIGNOFF_OUT)/power/instances.tsv $(FINAL)/final.v

# Floorplan and scan targets on the layout
check-floorplan: $(BUILD)/place.odb
	@mkdir -p $(BUILD)
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|MISS|check_)|rror" $(BUILD)/check_floorplan.log; exit 1; }
	CHECK_STAGE=place CHECK_DEF=$(BUILD)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl >> $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|MISS|check_)|rror" $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|MISS|check_)" $(BUILD)/check_floorplan.log

# The check must fail on a macro turned on its side
test-check-floorplan: $(BUILD)/place.odb
	sh tests/check_floorplan_rotated.sh $(BUILD)/place.def $(BUILD)/tests

# Flow for every landing: through global placement and scan, with the checks in every mode
CHECKS := $(GRADE_MODES:%=$(BUILD)/checks/%.done)

ci-flow: $(BUILD)/scan.odb $(CHECKS)
	@echo "ci-flow: checks passed in $(GRADE_MODES)"

$(BUILD)/checks/%.done: $(BUILD)/scan.odb constraints/%.sdc $(SHARED_SDC) flow/checks.tcl $(SETUP_NOTES)
	@mkdir -p $(BUILD)/checks
	BUILD=$(BUILD) CHECK_SDC=constraints/$*.sdc $(LAYOUT) -log $(BUILD)/checks/$*.log flow/checks.tcl > /dev/null \
	  || { grep -E "FINDING|Error" $(BUILD)/checks/$*.log; exit 1; }
	@python3 scripts/sdc_warnings.py $(BUILD)/checks/$*.log
	@touch $@

# Timing at placement, by mode
REPORTS := $(GRADE_MODES:%=$(BUILD)/reports/%.summary.txt)

timing: $(REPORTS)
	@for mode in $(GRADE_MODES); do echo "== $$mode"; cat $(BUILD)/reports/$$mode.summary.txt; \
	  python3 scripts/path_summary.py $(BUILD)/reports/$$mode.setup.txt; done

$(BUILD)/reports/%.summary.txt: $(BUILD)/place.odb constraints/%.sdc $(SHARED_SDC) flow/report.tcl
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) REPORT_SDC=constraints/$*.sdc $(LAYOUT) -log $(BUILD)/reports/$*.log flow/report.tcl > /dev/null \
	  || { tail -20 $(BUILD)/reports/$*.log; exit 1; }

# Bumps, supply feed points and the drop at placement
$(BUILD)/power_sources.toml: $(BUILD)/pdn.odb scripts/bumps.py
	@mkdir -p $(BUILD)
	python3 scripts/bumps.py $(BUILD)/pdn.def $(BUILD)

# The feed points must not be written for a grid whose west pads cover three straps of their rail or with a strap
# missing under an inner pad
test-bumps: $(BUILD)/pdn.odb
	sh tests/bumps_bad.sh $(BUILD)/pdn.def $(BUILD)/tests/bumps

ir: $(BUILD)/reports/ir.log

$(BUILD)/reports/ir.log: $(BUILD)/place.odb $(BUILD)/power_sources.toml flow/ir.tcl
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) $(LAYOUT) -log $@ flow/ir.tcl > /dev/null || { tail -20 $@; exit 1; }
	@grep -E "power estimate|Worstcase|Average|Percentage|Supply|Net" $@ | grep -v "^\[INFO ODB" || true

# Equivalence of the placed netlist, with its scan chains, with the RTL
equiv: $(BUILD)/synth/synth.v $(BUILD)/scan.odb
	$(EQUIVALENCE) $(TOP) $(BUILD)/global_place.v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL) > $(BUILD)/equiv.log 2>&1 \
	  || { tail -30 $(BUILD)/equiv.log; exit 1; }
	@tail -3 $(BUILD)/equiv.log

# Equivalence of the release netlist with the base layout's, scan paths included
equiv-eco: $(BASE)/final.odb $(FINAL)/final.odb
	$(EQUIVALENCE_NETLISTS) $(TOP) $(BASE)/final.v $(FINAL)/final.v $(BUILD)/equiv_eco > $(BUILD)/equiv_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/equiv_eco.log; exit 1; }
	@tail -3 $(BUILD)/equiv_eco.log

# The netlist equivalence must fail on a copy of the base netlist with one NAND2 made a NOR2
test-equiv-eco: $(BASE)/final.odb
	EQUIVALENCE_NETLISTS="$(EQUIVALENCE_NETLISTS)" sh tests/equiv_netlists_bad.sh $(TOP) $(BASE)/final.v $(BUILD)/tests/equiv_eco

# The base layout's abstract, written from its own database
BASE_VIEWS := $(BUILD)/base_views

$(BASE_VIEWS)/$(TOP).lef: $(BASE)/final.odb flow/views.tcl $(EXTRACTION_RULES)
	@mkdir -p $(BASE_VIEWS)
	BUILD=$(BUILD) FINAL=$(BASE) VIEWS=$(BASE_VIEWS) VIEW=abstract $(LAYOUT) -log $(BASE_VIEWS)/abstract.log \
	  flow/views.tcl > /dev/null || { tail -20 $(BASE_VIEWS)/abstract.log; exit 1; }
	@test -s $@ || { echo "no abstract written: $@"; exit 1; }

# The power recovery must keep the base layout's abstract, pins, outline and rows byte for byte
unchanged-views: $(BASE_VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).lef $(BASE)/final.odb $(FINAL)/final.odb
	python3 scripts/unchanged_views.py --base-lef $(BASE_VIEWS)/$(TOP).lef --lef $(VIEWS)/$(TOP).lef \
	  --base-def $(BASE)/final.def --def $(FINAL)/final.def

# The comparison must fail on a changed abstract coordinate, a moved pin, a DEF without pins, another outline,
# a missing row and a missing abstract
test-unchanged-views: $(BASE_VIEWS)/$(TOP).lef $(BASE)/final.odb
	sh tests/unchanged_views_bad.sh $(BASE_VIEWS)/$(TOP).lef $(BASE)/final.def

.PHONY: change-list test-change-list

# The list of changed cells must name every cell whose master the release changed or that it removed, with the
# masters of both DEFs
change-list: $(BASE)/final.odb $(FINAL)/final.odb
	python3 scripts/change_list.py --base-def $(BASE)/final.def --def $(FINAL)/final.def \
	  --list $(FINAL)/power_changes.txt

# The check must fail on a wrong master on either side and on a removal left off the list
test-change-list: $(BASE)/final.odb
	sh tests/change_list_bad.sh $(BASE)/final.def

.PHONY: fix-tree test-fix-tree test-fix-tree-cases

# The TAP's gates in front of SELECT, START and tdo must form a tree of AND, OR, NAND, NOR, inverter and buffer
# cells from the sources to each sink in the final netlist, in which every source enters exactly once, since a
# synchronizer would take a glitch of SELECT or START for a level. The table gives each source's path.
fix-tree: $(FINAL)/final.odb
	@mkdir -p $(BUILD)/reports
	python3 scripts/fix_tree.py --netlist $(FINAL)/final.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --table $(BUILD)/reports/fix_tree.txt

# The check must fail on a source entering twice, an AO22, a missing stage, another register or a port in a
# cone, an unreadable line and a missing source. FIX_TREE_BEFORE may name a netlist whose gates lack the reset
# stages, which must fail too.
FIX_TREE_BEFORE ?= -

test-fix-tree:
	sh tests/fix_tree_bad.sh $(FIX_TREE_BEFORE) $(CELL_LEFS) $(MACRO_LEFS)

# The same cases, for CI
test-fix-tree-cases:
	sh tests/fix_tree_bad.sh - $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: new-wires test-new-wires

# Every net whose wires differ from the base must be marked by the power recovery, or have a changed cell on its
# pins, or lie next to a marked net or changed cell. A cell counts as changed when its new master's pin or
# obstruction shapes on the routing and cut layers differ. The table gives each net's cause.
new-wires: $(BASE)/final.odb $(FINAL)/final.odb
	@mkdir -p $(BUILD)/reports
	python3 scripts/new_wires.py --base-def $(BASE)/final.def --def $(FINAL)/final.def \
	  --marked $(FINAL)/power_marked_nets.txt --relaid $(FINAL)/power_relaid_nets.txt --lef $(TECH_LEF) $(CELL_LEFS) \
	  --table $(BUILD)/reports/new_wires.txt

# The check must fail on new wires on neither list, on a relaid net far from every change, on a marked net left
# off its list and on a relaid net on the pins of a resized cell or of a swapped cell whose pin moved
test-new-wires: $(BASE)/final.odb
	sh tests/new_wires_bad.sh $(BASE)/final.def $(TECH_LEF) $(CELL_LEFS)

# Sign-off's early checks (constraints, exceptions, taps) on the placed layout
early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff/early

# The landing flow's checks must fail on bad constraints
test-ci-checks: $(BUILD)/scan.odb
	LAYOUT="$(LAYOUT)" sh tests/ci_checks_bad_sdc.sh $(BUILD) $(BUILD)/tests

# Shift hops before hold repair, by where the two clock paths part
shift-hops: $(BUILD)/cts.odb
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) $(LAYOUT) -log $(BUILD)/reports/shift_hops.log flow/shift_hops.tcl > /dev/null \
	  || { tail -20 $(BUILD)/reports/shift_hops.log; exit 1; }
	python3 scripts/shift_hops.py $(BUILD)/reports/shift_hops.txt
