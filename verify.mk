# Verification targets: unit benches, protocol models, the top-level bench and CI

UNIT_BENCHES := gc_parser gc_ingest gc_liveness gc_repacker gc_output gc_update gc_index_port \
                gc_regs gc_clock_reset gc_mbist gc_tap
UNIT_MODELS := models/fakeram_256x128.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_L.sv \
               models/TIEHIx1_ASAP7_75t_L.sv models/TIELOx1_ASAP7_75t_L.sv

.PHONY: unit model bench throughput test-throughput test-parser-pulse test-read-timing ci ci-signoff

# Unit benches
# The MBIST bench runs again with a stuck bit, since without a fault it cannot
# see a controller that ignores its fail inputs.
unit:
	@mkdir -p $(BUILD)/unit
	@for bench in $(UNIT_BENCHES); do \
	  $(SIMULATE) $(RTL) $(UNIT_MODELS) $(TB)/unit/$${bench}_tb.sv --top $${bench}_tb > $(BUILD)/unit/$${bench}.log 2>&1; \
	  tail -1 $(BUILD)/unit/$${bench}.log | grep -q "^UNIT PASS" || { tail -20 $(BUILD)/unit/$${bench}.log; echo "unit $${bench} failed"; exit 1; }; \
	  echo "unit $${bench}: pass"; \
	done
	@$(SIMULATE) $(RTL) $(UNIT_MODELS) $(TB)/unit/gc_mbist_tb.sv --top gc_mbist_tb +mbist_fault=u_buf_b_hi > $(BUILD)/unit/gc_mbist_fault.log 2>&1; \
	  tail -1 $(BUILD)/unit/gc_mbist_fault.log | grep -q "^UNIT PASS" || { tail -20 $(BUILD)/unit/gc_mbist_fault.log; echo "unit gc_mbist with a fault failed"; exit 1; }
	@echo "unit gc_mbist with a fault: pass"

# Protocol models, outside CI
model:
	$(MAKE) -C model model BUILD=$(abspath $(BUILD))/model

# Top-level bench on the RTL at the 1.2 GHz period, by the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_bench

# Sustained workload at other window depths, outside sign-off: build/throughput/DEPTH.log and page_cycles.txt
DEPTHS ?= 8 14 16

throughput:
	SIMULATE="$(SIMULATE_BENCH)" tb/throughput.sh $(DEPTHS)

# The depth runs must fail on a depth that does not elaborate
test-throughput:
	SIMULATE="$(SIMULATE_BENCH)" sh tests/throughput_bad.sh $(BUILD)/tests/throughput

# The counter clears must fail on a parser whose counter pulses come a cycle late or early
test-parser-pulse:
	SIMULATE="$(SIMULATE_BENCH)" sh tests/parser_pulse_bad.sh $(BUILD)/tests/parser_pulse

# The placed reads of the log and STATUS must fail on registers that show them a cycle late, as release 2.4's
# did, and on a log count shown a cycle early
test-read-timing:
	SIMULATE="$(SIMULATE_BENCH)" sh tests/read_timing_bad.sh $(BUILD)/tests/read_timing

# Landing checks: the benches, the flow through global placement with its checks, the equivalence of its
# netlist with the RTL and sign-off's early checks, all at the 1.2 GHz grade
ci: portability test-portability unit tap-glitch test-tap-glitch test-fix-tree-cases bench ci-flow equiv early check-floorplan \
    test-check-floorplan test-ci-checks

# A copy of the RTL and bench, which the TAP proof and the four-state runs read
TAP_COPY := $(BUILD)/tap_copy

.PHONY: tap-copy tap-glitch test-tap-glitch

tap-copy:
	rm -rf $(TAP_COPY)
	mkdir -p $(TAP_COPY)
	cp -r rtl models tb $(TAP_COPY)/

# gc_tap from every start state: select, start and tdo stay 0 from a TAP reset until the
# registers clear, the TAP leaves reset on its edge, and no gate output can glitch at a step (proof), and the
# cases of a reset with tck stopped and in test_mode are reached (cover)
tap-glitch: tap-copy
	rm -rf $(BUILD)/tap_glitch
	mkdir -p $(BUILD)/tap_glitch
	cd $(TAP_COPY)/tb/formal && sby -f --prefix $(abspath $(BUILD))/tap_glitch/run gc_tap_glitch.sby \
	  > $(abspath $(BUILD))/tap_glitch/run.log 2>&1 || { tail -20 $(BUILD)/tap_glitch/run.log; exit 1; }
	@grep -q "^PASS" $(BUILD)/tap_glitch/run_prove/status && grep -q "^PASS" $(BUILD)/tap_glitch/run_cover/status \
	  || { echo "tap-glitch: no PASS status"; exit 1; }
	@grep -h "DONE\|Reached" $(BUILD)/tap_glitch/run.log

# Every run of the bench in four states, on the copy (tb/bench.mk's four-state runs)
.PHONY: bench-four-state
bench-four-state: tap-copy
	cd $(TAP_COPY) && SIMULATE="$(SIMULATE_BENCH)" tb/run.sh four-state

# The proof must fail on a select gate and on a tdo gate without tap_reset_stage
test-tap-glitch: tap-copy
	sh tests/tap_glitch_bad.sh $(TAP_COPY) $(BUILD)/tests/tap_glitch
