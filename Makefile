# =============================================================================
# Makefile : build stages of the moment processor
# =============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Netlists and views reached through the content stamps are kept
.SECONDARY:

PNR_BUILD ?= build/pnr
NETLIST   ?= build/synth/dpm.v
CELLS     ?= build/cells
SDC       ?= constraints/dpm_func.sdc
HASHES     = $(PNR_BUILD)/hash

include $(wildcard tools/*.mk)

export DPM_BUILD   = $(abspath $(PNR_BUILD))
export DPM_THREADS
export DPM_CELLS   = $(abspath $(CELLS))
export DPM_NETLIST = $(abspath $(NETLIST))
export DPM_SDC     = $(abspath $(SDC))

.PHONY: floorplan place cts route eco finish check-floorplan check-floorplan-case picture ci audit-placed audit-all FORCE
FORCE:

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp changes only when the content of its file changes, so a stage runs
# again after an edit and never after a touch.
$(HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamps = $(addprefix $(HASHES)/,$(addsuffix .sha256,$(1)))

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# The restricted views come from the cell list rules
LAYOUT_VIEWS  = $(addprefix $(CELLS)/,cells.txt sky130_fd_sc_hd.lef sky130_fd_sc_hd__ss_100C_1v60.lib \
                  sky130_fd_sc_hd__ff_n40C_1v95.lib sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                  sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)
LAYOUT_INPUTS = flow/settings.tcl $(SDC) $(LAYOUT_VIEWS)

# The floorplan reads no constraints
FLOORPLAN_INPUTS = flow/settings.tcl $(LAYOUT_VIEWS)

floorplan: $(PNR_BUILD)/2_floorplan.odb
place:     $(PNR_BUILD)/3_place.odb
cts:       $(PNR_BUILD)/4_cts.odb
route:     $(PNR_BUILD)/5_route.odb
eco:       $(PNR_BUILD)/7_eco.odb
finish:    $(PNR_BUILD)/6_final.odb

$(PNR_BUILD)/2_floorplan.odb: $(call stamps,flow/2_floorplan.tcl flow/scan_swap.tcl $(NETLIST) $(FLOORPLAN_INPUTS))
	$(call run_stage,2_floorplan)

$(PNR_BUILD)/3_place.odb: $(call stamps,flow/3_place.tcl flow/scan_stitch.tcl $(PNR_BUILD)/2_floorplan.odb $(LAYOUT_INPUTS))
	$(call run_stage,3_place)

$(PNR_BUILD)/4_cts.odb: $(call stamps,flow/4_cts.tcl flow/stage_report.tcl $(PNR_BUILD)/3_place.odb $(LAYOUT_INPUTS))
	$(call run_stage,4_cts)

$(PNR_BUILD)/5_route.odb: $(call stamps,flow/5_route.tcl flow/stage_report.tcl $(PNR_BUILD)/4_cts.odb $(LAYOUT_INPUTS))
	$(call run_stage,5_route)

$(PNR_BUILD)/7_eco.odb: $(call stamps,flow/7_eco.tcl flow/stage_report.tcl scripts/antenna_check.tcl $(PNR_BUILD)/5_route.odb $(LAYOUT_INPUTS))
	$(call run_stage,7_eco)

$(PNR_BUILD)/6_final.odb: $(call stamps,flow/6_finish.tcl flow/6_views.tcl flow/stage_report.tcl $(PNR_BUILD)/7_eco.odb $(LAYOUT_INPUTS))
	$(call run_stage,6_finish)

# -----------------------------------------------------------------------------
# Floorplan and scan check, picture
# -----------------------------------------------------------------------------
check-floorplan: $(PNR_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_BUILD)/2_floorplan.def \
	  --placed $(PNR_BUILD)/3_place.def --cells $(CELLS) --settings flow/settings.tcl

# The check must refuse the bad case, on the moved pin alone
check-floorplan-case:
	@mkdir -p $(PNR_BUILD)
	! python3 scripts/check_floorplan.py --placed tests/cases/floorplan_pin_moved.def --cells $(CELLS) \
	    --only macros keepout pins > $(PNR_BUILD)/check_floorplan_case.out
	grep -q '^FAIL   pins         10 pins checked: m_valid on north, planned east$$' $(PNR_BUILD)/check_floorplan_case.out
	test $$(grep -c '^FAIL' $(PNR_BUILD)/check_floorplan_case.out) -eq 1

picture: $(PNR_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# -----------------------------------------------------------------------------
# GDS and layout checks
# -----------------------------------------------------------------------------
PYTHON_EXE ?= python3
LAYOUT_CHECKS = check_clocks check_hold_buffers check_routing

.PHONY: gds check-layout check-layout-cases

gds: $(PNR_BUILD)/6_final.gds

$(PNR_BUILD)/6_final.gds: scripts/gds_merge.py $(PNR_BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/gds_merge.py --def $(PNR_BUILD)/6_final.def --out $@

check-layout: $(PNR_BUILD)/6_final.odb
	@mkdir -p $(PNR_BUILD)/logs
	@status=0; for check in $(LAYOUT_CHECKS); do \
	  $(PNR) $(PNR_FLAGS) scripts/$$check.tcl > $(PNR_BUILD)/logs/$$check.log 2>&1 || status=1; \
	  grep -E '^(CHECK|FIGURE|CAPTURE)' $(PNR_BUILD)/logs/$$check.log || status=1; \
	done; exit $$status

# Each check must fail on its bad case, and fail by its verdict, not by a crash
check-layout-cases:
	@mkdir -p $(PNR_BUILD)/logs
	@status=0; \
	for pair in check_clocks:clocks_bad.v check_hold_buffers:hold_buffers_bad.v check_routing:routing_bad.def; do \
	  check=$${pair%%:*}; input=tests/cases/$${pair#*:}; log=$(PNR_BUILD)/logs/$$check.bad.log; \
	  DPM_CHECK_INPUT=$(abspath $$input) DPM_SDC=$(abspath tests/cases/clocks_bad.sdc) \
	    $(PNR) $(PNR_FLAGS) scripts/$$check.tcl > $$log 2>&1 && status=1; \
	  if grep -q '^CHECK .* FAIL$$' $$log; then echo "$$check fails on $$input as it must"; \
	  else echo "$$check did not fail by its verdict on $$input"; status=1; fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Cell audit of the layout netlists
# -----------------------------------------------------------------------------
STAGE_NETLISTS = $(wildcard $(addprefix $(PNR_BUILD)/,2_floorplan.v 3_place.v 4_cts.v 5_route.v 7_eco.v 6_final.v))

audit-placed: $(PNR_BUILD)/3_place.odb
	python3 scripts/audit_cells.py --cells $(CELLS)/cells.txt $(NETLIST) $(PNR_BUILD)/2_floorplan.v $(PNR_BUILD)/3_place.v

audit-all:
	python3 scripts/audit_cells.py --cells $(CELLS)/cells.txt $(NETLIST) $(STAGE_NETLISTS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# -----------------------------------------------------------------------------
# Testbench on the RTL
# -----------------------------------------------------------------------------
# The kit's SRAM model and an own model of the clock-gate cell; sign-off brings
# its own cell models, so these stay out of design.json.
BENCH_DIR    = build/bench-rtl
BENCH_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
               tb/models/sky130_fd_sc_hd__sdlclkp_4.v
DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")
BENCH_FILES  = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
	  --top-module dpm_tb --Mdir $(BENCH_DIR)/obj -o dpm_tb \
	  $(DESIGN_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-zA-Z0-9\n' '_'); \
	  $(BENCH_DIR)/obj/dpm_tb $$args +period_ns=12.8 > $(BENCH_DIR)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then echo "PASS  $$args"; \
	  else echo "FAIL  $$args"; grep -m 5 -E 'BENCH FAIL|Error|error' $(BENCH_DIR)/$$name.log; status=1; fi; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	done < $(BENCH_DIR)/runs.txt; exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF = build/handoff

.PHONY: handoff
handoff: $(PNR_BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $(PNR_BUILD)/6_final.gds $(HANDOFF)/dpm.gds
	cp $(PNR_BUILD)/dpm.lef $(PNR_BUILD)/dpm.sdc $(HANDOFF)/
	cp $(PNR_BUILD)/dpm_slow.lib $(PNR_BUILD)/dpm_typical.lib $(PNR_BUILD)/dpm_fast.lib $(HANDOFF)/
	cp $(PNR_BUILD)/6_final.v $(HANDOFF)/dpm.v
	cp $(PNR_BUILD)/6_final_pg.v $(HANDOFF)/dpm_pg.v
	for corner in slow typical fast; do cp $(PNR_BUILD)/6_final.$$corner.spef $(HANDOFF)/dpm.$$corner.spef; done
	cp constraints/dpm_func.sdc constraints/dpm_shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
