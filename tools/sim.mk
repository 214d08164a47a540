# =============================================================================
# sim.mk : scan shift and four-state reset simulations
# =============================================================================

VER_DIR   := $(BLOCK_BUILD)/ver
SIM       ?= poppy
SIM_SEED  ?= 1
SIM_LIMIT ?= 900
KIT_CELLS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The design description's defines, for runs of the RTL
SIM_DEFINES = $(addprefix -D ,$(RTL_DEFINES))

# Flops get one time unit of clock-to-output delay and every other cell none,
# so a clock that passes gates and buffers still arrives before data moves.
GATE_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
              $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v $(KIT_SRAM)

.PHONY: scan-sim scan-sim-case xprop xprop-case xprop-final

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
SCAN_NETLIST ?= $(PNR_BUILD)/3_place.v
SCAN_CHAINS  ?= $(PNR_BUILD)/scan_chains.txt

# run_scan,NAME,NETLIST: shifts every chain of NETLIST, log in VER_DIR/NAME.log
define run_scan
	@mkdir -p $(VER_DIR)
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) lengths --netlist $(2) > $(VER_DIR)/$(1).args
	printf '%s\n' $(GATE_MODELS) $(2) tb/scan_tb.sv > $(VER_DIR)/$(1).f
	@start=$$(date +%s); \
	timeout $(SIM_LIMIT) $(SIM) sim -f $(VER_DIR)/$(1).f $$(cat $(VER_DIR)/$(1).args) --top scan_tb --seed $(SIM_SEED) --threads 4 \
	    > $(VER_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee $(VER_DIR)/$(1).time; \
	grep -E '^SCAN (chain|PASS|FAIL|MISMATCH)' $(VER_DIR)/$(1).log | head -40; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(VER_DIR)/$(1).log && ! grep -q 'SCAN FAIL' $(VER_DIR)/$(1).log
endef

# Every stage netlist must exist and be newer than the chain list, because a
# new placement rewrites the list and leaves older netlists behind.
SCAN_STAGES ?= 3_place 4_cts 5_route 7_eco 6_final

scan-sim:
	@status=0; \
	for stage in $(SCAN_STAGES); do \
	  netlist=$(PNR_BUILD)/$$stage.v; \
	  if [ ! -f $$netlist ]; then echo "SCAN FAIL $$netlist is missing"; status=1; continue; fi; \
	  if [ $$netlist -ot $(SCAN_CHAINS) ]; then echo "SCAN FAIL $$netlist is older than $(SCAN_CHAINS)"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory scan-sim-run SCAN_RUN=scan_$$stage SCAN_RUN_NETLIST=$$netlist || status=1; \
	done; exit $$status

# One flop of chain 3 is bypassed in a copy of the netlist, so the chain is one
# flop short and the run must report mismatches on that chain alone.
scan-sim-case:
	@mkdir -p $(VER_DIR)
	rm -f $(VER_DIR)/scan_bypass.*
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) bypass --chain 3 --position 500 \
	    --netlist $(SCAN_NETLIST) --output $(VER_DIR)/scan_bypass.v
	! $(MAKE) --no-print-directory scan-sim-run SCAN_RUN=scan_bypass SCAN_RUN_NETLIST=$(VER_DIR)/scan_bypass.v
	grep -q '^SCAN MISMATCH chain 3 ' $(VER_DIR)/scan_bypass.log
	! grep -E '^SCAN MISMATCH chain [^3] ' $(VER_DIR)/scan_bypass.log
	grep -q '^SCAN FAIL' $(VER_DIR)/scan_bypass.log
	@echo "scan-sim-case: the bypassed chain fails as it must"

.PHONY: scan-sim-run
scan-sim-run:
	$(call run_scan,$(SCAN_RUN),$(SCAN_RUN_NETLIST))

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# RTL by default, or a netlist given as XPROP_NETLIST (build/synth/dpm.v)
XPROP_NETLIST ?=
XPROP_RTL     ?= $(RTL_FILES)
XPROP_ARGS    ?=

ifeq ($(XPROP_NETLIST),)
XPROP_DESIGN = $(XPROP_RTL) $(KIT_SRAM) tb/models/sky130_fd_sc_hd__sdlclkp_4.v
else
XPROP_DESIGN = $(GATE_MODELS) $(XPROP_NETLIST)
endif

# run_xprop,NAME: four-state run of XPROP_DESIGN, log in VER_DIR/NAME.log
define run_xprop
	@mkdir -p $(VER_DIR)
	printf '%s\n' $(XPROP_DESIGN) tb/xprop_tb.sv > $(VER_DIR)/$(1).f
	@start=$$(date +%s); \
	timeout $(SIM_LIMIT) $(SIM) sim -f $(VER_DIR)/$(1).f $(SIM_DEFINES) --top xprop_tb --seed $(SIM_SEED) --threads 4 $(XPROP_ARGS) \
	    > $(VER_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee $(VER_DIR)/$(1).time; \
	grep -E '^XPROP' $(VER_DIR)/$(1).log | head -30; \
	test $$status -eq 0 && grep -q '^XPROP PASS' $(VER_DIR)/$(1).log && ! grep -q 'XPROP FAIL' $(VER_DIR)/$(1).log
endef

xprop:
	$(call run_xprop,xprop$(if $(XPROP_NETLIST),_netlist))

# The final netlist has its chains stitched, so scan_out is left out
xprop-final:
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(PNR_BUILD)/6_final.v XPROP_ARGS=+stitched

# The output FIFO's pointer register loses its reset in a copy of dpm_output,
# so m_valid and m_last must be seen unknown after release.
XPROP_CASE_DIR := $(VER_DIR)/xprop_case

xprop-case:
	@mkdir -p $(XPROP_CASE_DIR)
	rm -f $(VER_DIR)/xprop_case.*
	sed 's/^    if (rst_q) begin$$/    if (1'"'"'b0) begin/' rtl/dpm_output.sv > $(XPROP_CASE_DIR)/dpm_output.sv
	test $$(diff rtl/dpm_output.sv $(XPROP_CASE_DIR)/dpm_output.sv | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory xprop-run XPROP_RUN=xprop_case \
	    XPROP_RTL="$(subst rtl/dpm_output.sv,$(XPROP_CASE_DIR)/dpm_output.sv,$(RTL_FILES))"
	grep -q '^XPROP UNKNOWN .* m_valid x' $(VER_DIR)/xprop_case.log
	grep -q '^XPROP FAIL .* samples had an unknown control output' $(VER_DIR)/xprop_case.log
	@echo "xprop-case: the unreset pointer fails as it must"

.PHONY: xprop-run
xprop-run:
	$(call run_xprop,$(XPROP_RUN))

# -----------------------------------------------------------------------------
# Testbench on the RTL
# -----------------------------------------------------------------------------
# The runs of the design description in four states, with the kit's SRAM model and an
# own model of the clock-gate cell. Sign-off runs the same bench in Verilator.
BENCH_DIR    := $(BLOCK_BUILD)/bench-rtl
BENCH_MODELS  = $(KIT_SRAM) tb/models/sky130_fd_sc_hd__sdlclkp_4.v
# The clk_core period of the grade, from its design description
BENCH_PERIOD ?= $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('$(DESIGN_JSON)'))['clocks'] if c['port'] == 'clk_core'))")

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files']))" > $(BENCH_DIR)/files.f
	@printf '%s\n' $(BENCH_MODELS) >> $(BENCH_DIR)/files.f
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['bench']['files']))" >> $(BENCH_DIR)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-zA-Z0-9\n' '_'); \
	  timeout $(SIM_LIMIT) $(SIM) sim -f $(BENCH_DIR)/files.f $(SIM_DEFINES) --timescale 1ns/1ps --top dpm_tb --seed $(SIM_SEED) \
	    --threads 4 $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; run=$$?; \
	  if [ $$run -eq 0 ] && grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    echo "PASS  $$args"; \
	  else echo "FAIL  $$args (exit $$run)"; grep -m 5 -E 'BENCH FAIL|Error|error' $(BENCH_DIR)/$$name.log; status=1; fi; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	done < $(BENCH_DIR)/runs.txt; exit $$status

# A copy of the sequencer rejects 512 gates, so the gates run must fail.
BENCH_CASE_DIR := $(BENCH_DIR)/case

.PHONY: bench-case
bench-case:
	@mkdir -p $(BENCH_CASE_DIR)
	sed "s/(in_data\[9:0\] > 10'd512)/(in_data[9:0] > 10'd511)/" rtl/dpm_sequencer.sv > $(BENCH_CASE_DIR)/dpm_sequencer.sv
	test $$(diff rtl/dpm_sequencer.sv $(BENCH_CASE_DIR)/dpm_sequencer.sv | grep -c '^>') -eq 1
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files']))" \
	  | sed 's|^rtl/dpm_sequencer.sv$$|$(BENCH_CASE_DIR)/dpm_sequencer.sv|' > $(BENCH_CASE_DIR)/files.f
	@printf '%s\n' $(BENCH_MODELS) >> $(BENCH_CASE_DIR)/files.f
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['bench']['files']))" >> $(BENCH_CASE_DIR)/files.f
	grep -q '^$(BENCH_CASE_DIR)/dpm_sequencer.sv$$' $(BENCH_CASE_DIR)/files.f
	! timeout $(SIM_LIMIT) $(SIM) sim -f $(BENCH_CASE_DIR)/files.f $(SIM_DEFINES) --timescale 1ns/1ps --top dpm_tb --seed $(SIM_SEED) \
	    --threads 4 +test=gates +period_ns=$(BENCH_PERIOD) > $(BENCH_CASE_DIR)/gates.log 2>&1
	grep -q 'BENCH FAIL' $(BENCH_CASE_DIR)/gates.log
	! grep -q '^BENCH PASS$$' $(BENCH_CASE_DIR)/gates.log
	@echo "bench-case: the sequencer that rejects 512 gates fails as it must"

# A copy of the lag array resets write_waiting high, so the assertion that it
# stays low must fail as soon as the reset is released.
ASSERT_CASE_DIR := $(BENCH_DIR)/assert_case

.PHONY: assert-case
assert-case:
	@mkdir -p $(ASSERT_CASE_DIR)
	sed "s/^      write_waiting <= 1'b0;$$/      write_waiting <= 1'b1;/" rtl/dpm_lag_array.sv > $(ASSERT_CASE_DIR)/dpm_lag_array.sv
	test $$(diff rtl/dpm_lag_array.sv $(ASSERT_CASE_DIR)/dpm_lag_array.sv | grep -c '^>') -eq 1
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files']))" \
	  | sed 's|^rtl/dpm_lag_array.sv$$|$(ASSERT_CASE_DIR)/dpm_lag_array.sv|' > $(ASSERT_CASE_DIR)/files.f
	@printf '%s\n' $(BENCH_MODELS) >> $(ASSERT_CASE_DIR)/files.f
	@python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['bench']['files']))" >> $(ASSERT_CASE_DIR)/files.f
	grep -q '^$(ASSERT_CASE_DIR)/dpm_lag_array.sv$$' $(ASSERT_CASE_DIR)/files.f
	! timeout $(SIM_LIMIT) $(SIM) sim -f $(ASSERT_CASE_DIR)/files.f $(SIM_DEFINES) --timescale 1ns/1ps --top dpm_tb --seed $(SIM_SEED) \
	    --threads 4 +test=gates +period_ns=$(BENCH_PERIOD) > $(ASSERT_CASE_DIR)/gates.log 2>&1
	grep -q 'lag array: a gate bank write waited for a read' $(ASSERT_CASE_DIR)/gates.log
	@echo "assert-case: the lag array whose write waits after reset fails as it must"

# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------
# The workload run with tests/throughput_monitor.sv as a second top: where the
# sample stream waits, and how long each KDP tracker run takes against the
# dwell. Its THROUGHPUT lines go to THROUGHPUT_DIR/workload.txt.
THROUGHPUT_DIR := $(BLOCK_BUILD)/throughput

.PHONY: throughput
throughput: bench
	@mkdir -p $(THROUGHPUT_DIR)
	cp $(BENCH_DIR)/files.f $(THROUGHPUT_DIR)/files.f
	echo tests/throughput_monitor.sv >> $(THROUGHPUT_DIR)/files.f
	timeout $(SIM_LIMIT) $(SIM) sim -f $(THROUGHPUT_DIR)/files.f $(SIM_DEFINES) --timescale 1ns/1ps \
	    --top dpm_tb --top dpm_throughput --seed $(SIM_SEED) --threads 4 +test=workload +period_ns=$(BENCH_PERIOD) \
	    > $(THROUGHPUT_DIR)/workload.log 2>&1
	grep -q '^BENCH PASS$$' $(THROUGHPUT_DIR)/workload.log
	grep -E '^(THROUGHPUT|dwell|FIGURE)' $(THROUGHPUT_DIR)/workload.log | tee $(THROUGHPUT_DIR)/workload.txt
	test $$(grep -c '^THROUGHPUT' $(THROUGHPUT_DIR)/workload.txt) -ge 5

# -----------------------------------------------------------------------------
# KDP slope update
# -----------------------------------------------------------------------------
# kdp_files,RTL,MODEL: file list of the design description with the RTL folder
# and the model file replaced
kdp_files = python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files']))" \
              | sed 's|^rtl/|$(1)/|'; \
            printf '%s\n' $(BENCH_MODELS); \
            python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['bench']['files']))" \
              | sed 's|^model/dpm_model.sv$$|$(2)|'

# kdp_run,LIST,PLUSARGS: one single-threaded bench run
kdp_run = timeout $(SIM_LIMIT) $(SIM) sim -f $(1) $(SIM_DEFINES) --timescale 1ns/1ps --top dpm_tb --seed $(SIM_SEED) \
            --threads 1 $(2) +period_ns=$(BENCH_PERIOD)

KDP_SCENE_DIR   = $(BLOCK_BUILD)/kdp-scene
KDP_SLOPE_PATCH = tests/cases/release13_slope.patch
KDP_LIVE_RTL    = $(KDP_SCENE_DIR)/live/rtl

# The rain runs under release 1.3's slope update (the head RTL and model with
# the patch) and under release 2.0's. Under release 1.3's the words agree and
# rain_gaps fails the accuracy rule on the scene of seed 39. The rain run's
# scene of seed 39 is shown under both updates but not judged, since it meets
# the rule under both in this simulator. Stage 2 of the tracker copy in live
# reads the live direction, which must fail the gates run on the words. Its
# dwells of 8 to 16 gates end every pass on a gate that updates the slope,
# while a dwell of one gate cannot show the fault.
.PHONY: kdp-scene
kdp-scene:
	rm -rf $(KDP_SCENE_DIR)
	mkdir -p $(KDP_SCENE_DIR)/release13 $(KDP_LIVE_RTL)
	cp -r rtl model $(KDP_SCENE_DIR)/release13/
	patch -d $(KDP_SCENE_DIR)/release13 -p1 --forward --no-backup-if-mismatch --reject-file=- < $(KDP_SLOPE_PATCH)
	cp rtl/*.sv $(KDP_LIVE_RTL)/
	sed -e '/^  assign slope_innovation = stage1_forward ? /s/stage1_forward/forward/' \
	    -e '/^    slope_product *= stage1_forward ? /s/stage1_forward/forward/' \
	    rtl/dpm_kdp_tracker.sv > $(KDP_LIVE_RTL)/dpm_kdp_tracker.sv
	test $$(diff rtl/dpm_kdp_tracker.sv $(KDP_LIVE_RTL)/dpm_kdp_tracker.sv | grep -c '^>') -eq 2
	grep -q '^  assign slope_innovation = forward ? stage1_innovation : ~stage1_innovation;$$' $(KDP_LIVE_RTL)/dpm_kdp_tracker.sv
	grep -q "^    slope_product = forward ? 26'd0 : 26'(stage1_slope_gain);$$" $(KDP_LIVE_RTL)/dpm_kdp_tracker.sv
	{ $(call kdp_files,$(KDP_SCENE_DIR)/release13/rtl,$(KDP_SCENE_DIR)/release13/model/dpm_model.sv); } > $(KDP_SCENE_DIR)/release13.f
	{ $(call kdp_files,rtl,model/dpm_model.sv); } > $(KDP_SCENE_DIR)/release20.f
	{ $(call kdp_files,$(KDP_LIVE_RTL),model/dpm_model.sv); } > $(KDP_SCENE_DIR)/live.f
	test $$(grep -c '^$(KDP_SCENE_DIR)/release13/' $(KDP_SCENE_DIR)/release13.f) -eq $$(( $$(grep -c '^rtl/' $(KDP_SCENE_DIR)/release20.f) + 1 ))
	@for case in release13:rain release13:rain_gaps release20:rain release20:rain_gaps live:gates; do \
	  IFS=: read -r rules test <<< "$$case"; \
	  $(call kdp_run,$(KDP_SCENE_DIR)/$$rules.f,+test=$$test) > $(KDP_SCENE_DIR)/$${rules}_$$test.log 2>&1; \
	  echo "$$rules $$test: exit $$?, $$(grep -c '(received/expected)' $(KDP_SCENE_DIR)/$${rules}_$$test.log) word mismatches"; \
	  grep -E '^rain(_gaps)?(, seed [0-9]+)?: (slopes|cell)' $(KDP_SCENE_DIR)/$${rules}_$$test.log || true; \
	done

	! grep -q '^BENCH PASS$$' $(KDP_SCENE_DIR)/release13_rain_gaps.log
	grep -q 'rain_gaps, seed 39: .* outside its tolerance' $(KDP_SCENE_DIR)/release13_rain_gaps.log
	! grep -q '(received/expected)' $(KDP_SCENE_DIR)/release13_rain_gaps.log
	grep -q '^rain, seed 39: slopes' $(KDP_SCENE_DIR)/release13_rain.log
	! grep -q '(received/expected)' $(KDP_SCENE_DIR)/release13_rain.log

	grep -q '^BENCH PASS$$' $(KDP_SCENE_DIR)/release20_rain_gaps.log
	! grep -q 'BENCH FAIL' $(KDP_SCENE_DIR)/release20_rain_gaps.log
	grep -q '^rain_gaps, seed 39: cell 2' $(KDP_SCENE_DIR)/release20_rain_gaps.log
	grep -q '^BENCH PASS$$' $(KDP_SCENE_DIR)/release20_rain.log
	! grep -q 'BENCH FAIL' $(KDP_SCENE_DIR)/release20_rain.log
	grep -q '^rain, seed 39: slopes' $(KDP_SCENE_DIR)/release20_rain.log

	grep -q '(received/expected)' $(KDP_SCENE_DIR)/live_gates.log
	! grep -q '^BENCH PASS$$' $(KDP_SCENE_DIR)/live_gates.log
	@echo "kdp-scene: rain_gaps fails the accuracy rule under release 1.3's slope update and passes under release 2.0's, and the live direction fails the gates run"

# Seeds of six-pass rain and rain_gaps on the head RTL and model, outside CI.
# Every run that does not end in BENCH PASS is listed with its figures. The
# copies that kdp-scene patches can be given as KDP_SWEEP_RTL and
# KDP_SWEEP_MODEL, which must list failures. The SRAM model prints every
# access, so those lines are left out of the logs, which would otherwise take
# about 17 MB a run.
KDP_SWEEP_DIR   ?= $(BLOCK_BUILD)/kdp-sweep
KDP_SWEEP_SEEDS ?= 300
KDP_SWEEP_JOBS  ?= 8
KDP_SWEEP_RTL   ?= rtl
KDP_SWEEP_MODEL ?= model/dpm_model.sv

.PHONY: kdp-sweep
kdp-sweep:
	rm -rf $(KDP_SWEEP_DIR)
	mkdir -p $(KDP_SWEEP_DIR)
	{ $(call kdp_files,$(KDP_SWEEP_RTL),$(KDP_SWEEP_MODEL)); } > $(KDP_SWEEP_DIR)/files.f
	for test in rain rain_gaps; do \
	  for seed in $$(seq 1 $(KDP_SWEEP_SEEDS)); do echo "$$test $$seed"; done; \
	done > $(KDP_SWEEP_DIR)/runs.txt
	xargs -P $(KDP_SWEEP_JOBS) -L 1 bash -c '{ $(call kdp_run,$(KDP_SWEEP_DIR)/files.f,+test=$$0 +seed=$$1) 2>&1; \
	  echo $$? > $(KDP_SWEEP_DIR)/$$0_$$1.exit; } | grep -v -E "^ *[0-9]+ (Reading|Writing) dpm_tb\." > $(KDP_SWEEP_DIR)/$$0_$$1.log' \
	  < $(KDP_SWEEP_DIR)/runs.txt
	@while read -r test seed; do \
	  log=$(KDP_SWEEP_DIR)/$${test}_$$seed.log; \
	  status=$$(cat $(KDP_SWEEP_DIR)/$${test}_$$seed.exit 2>/dev/null || echo none); \
	  if [ "$$status" != 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL' $$log; then \
	    echo "FAIL $$test seed $$seed (exit $$status)"; \
	    grep -E '^rain(_gaps)?(, seed [0-9]+)?: (slopes|cell)|^ERROR' $$log | head -12 | sed 's/^/  /'; \
	  fi; \
	done < $(KDP_SWEEP_DIR)/runs.txt | tee $(KDP_SWEEP_DIR)/failures.txt
	@runs=$$(wc -l < $(KDP_SWEEP_DIR)/runs.txt); \
	failed=$$(grep -c '^FAIL' $(KDP_SWEEP_DIR)/failures.txt); \
	echo "kdp-sweep: $$((runs - failed)) of $$runs runs passed, $$failed failed, $(KDP_SWEEP_SEEDS) seeds each of rain and rain_gaps" \
	  | tee $(KDP_SWEEP_DIR)/summary.txt; \
	test $$runs -eq $$((2 * $(KDP_SWEEP_SEEDS))) && test $$failed -eq 0
