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
BENCH_PERIOD ?= 12.8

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
