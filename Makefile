# =============================================================================
# Makefile : build stages of the moment processor
# =============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Netlists and views reached through the content stamps are kept
.SECONDARY:

# A bare make builds the final layout and its GDS
.DEFAULT_GOAL := all

# The layout extractor that sign-off runs crashes without a HOME, so a user
# without one gets an empty folder in the build tree.
ifeq ($(origin HOME),undefined)
export HOME := $(abspath build/home)
$(shell mkdir -p build/home)
endif

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
# BLOCK=dpm, the default, builds the released 4-lane block into build/ from
# design.json. BLOCK=dpm8 builds the 8-lane derivative into build/dpm8 from
# designs/dpm8.json, whose defines set the lane count. BLOCK=dpm_89mhz builds
# the 4-lane block's faster speed grade into build/dpm_89mhz from
# designs/dpm_89mhz.json, whose functional constraints set clk_core at 11.2 ns.
# All share the RTL, the cell views in build/cells and the constant tables.
BLOCK ?= dpm
ifeq ($(BLOCK),dpm)
BLOCK_BUILD := build
DESIGN_JSON := design.json
else ifeq ($(BLOCK),dpm8)
BLOCK_BUILD := build/dpm8
DESIGN_JSON := designs/dpm8.json
else ifeq ($(BLOCK),dpm_89mhz)
BLOCK_BUILD := build/dpm_89mhz
DESIGN_JSON := designs/dpm_89mhz.json
else
$(error BLOCK is dpm, dpm8 or dpm_89mhz, not $(BLOCK))
endif
RTL_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines') or []))")
export BLOCK

PNR_BUILD ?= $(BLOCK_BUILD)/pnr
NETLIST   ?= $(BLOCK_BUILD)/synth/dpm.v
CELLS     ?= build/cells
# The grade's functional constraints, as its design description names them;
# each sources the common body
SDC       ?= $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['flow']['sdc'][0])")
SDC_BODY   = constraints/dpm_func_body.sdc
HASHES     = $(PNR_BUILD)/hash

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp changes only when the content of its file changes, so a stage runs
# again after an edit and never after a touch. Layout stages keep their stamps
# beside their databases, synthesis and the cell views in build/hash.
define stamp_recipe
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HASHES)/%.sha256: % FORCE
	$(stamp_recipe)

build/hash/%.sha256: % FORCE
	$(stamp_recipe)

stamps       = $(addprefix $(HASHES)/,$(addsuffix .sha256,$(1)))
build_stamps = $(addprefix build/hash/,$(addsuffix .sha256,$(1)))

include $(wildcard tools/*.mk)

export DPM_BUILD   = $(abspath $(PNR_BUILD))
export DPM_THREADS
export DPM_CELLS   = $(abspath $(CELLS))
export DPM_NETLIST = $(abspath $(NETLIST))
export DPM_SDC     = $(abspath $(SDC))
export DPM_BLOCK   = $(BLOCK)

.PHONY: floorplan place cts route eco finish check-floorplan check-floorplan-case picture ci audit-placed audit-all FORCE
FORCE:

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# The restricted views come from the cell list rules
LAYOUT_VIEWS  = $(addprefix $(CELLS)/,cells.txt sky130_fd_sc_hd.lef sky130_fd_sc_hd__ss_100C_1v60.lib \
                  sky130_fd_sc_hd__ff_n40C_1v95.lib sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                  sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)
LAYOUT_INPUTS = flow/settings.tcl $(SDC) $(SDC_BODY) $(LAYOUT_VIEWS)

# The floorplan reads no constraints
FLOORPLAN_INPUTS = flow/settings.tcl flow/pins_dpm.tcl $(LAYOUT_VIEWS)

floorplan: $(PNR_BUILD)/2_floorplan.odb
place:     $(PNR_BUILD)/3_place.odb
cts:       $(PNR_BUILD)/4_cts.odb
route:     $(PNR_BUILD)/5_route.odb
eco:       $(PNR_BUILD)/7_eco.odb
finish:    $(PNR_BUILD)/6_final.odb

$(PNR_BUILD)/2_floorplan.odb: $(call stamps,flow/2_floorplan.tcl flow/scan_swap.tcl flow/spares.tcl $(NETLIST) $(FLOORPLAN_INPUTS))
	$(call run_stage,2_floorplan)

$(PNR_BUILD)/3_place.odb: $(call stamps,flow/3_place.tcl flow/scan_stitch.tcl $(PNR_BUILD)/2_floorplan.odb $(LAYOUT_INPUTS))
	$(call run_stage,3_place)

# The clock tree is built with and without regard to timing, one session
# each, and the clock tree stage keeps one of them
TREE_INPUTS = $(call stamps,flow/4_tree.tcl flow/clock_root.tcl flow/stage_report.tcl $(PNR_BUILD)/3_place.odb $(LAYOUT_INPUTS))

$(PNR_BUILD)/4_tree_timing.odb: $(TREE_INPUTS)
	$(call run_script,4_tree_timing,flow/4_tree.tcl,DPM_TREE_REGARD=timing)

$(PNR_BUILD)/4_tree_none.odb: $(TREE_INPUTS)
	$(call run_script,4_tree_none,flow/4_tree.tcl,DPM_TREE_REGARD=none)

$(PNR_BUILD)/4_cts.odb: $(call stamps,flow/4_cts.tcl flow/stage_report.tcl $(PNR_BUILD)/4_tree_timing.odb $(PNR_BUILD)/4_tree_none.odb $(LAYOUT_INPUTS))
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
# ROUTED_DEF names a routed DEF of the same build, whose tie wiring the spare
# items then check as well
check-floorplan: $(PNR_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_BUILD)/2_floorplan.def \
	  --placed $(PNR_BUILD)/3_place.def --cells $(CELLS) --settings flow/settings.tcl \
	  $(if $(ROUTED_DEF),--routed $(ROUTED_DEF))

# The check must refuse the bad cases: the moved pin alone, and every spare
# item on one broken cluster
check-floorplan-case:
	@mkdir -p $(PNR_BUILD)
	! python3 scripts/check_floorplan.py --placed tests/cases/floorplan_pin_moved.def --cells $(CELLS) \
	    --only macros keepout pins > $(PNR_BUILD)/check_floorplan_case.out
	grep -q '^FAIL   pins         10 pins checked: m_valid on north, planned east$$' $(PNR_BUILD)/check_floorplan_case.out
	test $$(grep -c '^FAIL' $(PNR_BUILD)/check_floorplan_case.out) -eq 1
	! python3 scripts/check_floorplan.py --placed tests/cases/spares_bad.def --routed tests/cases/spares_bad.def \
	    --cells $(CELLS) --only spares > $(PNR_BUILD)/check_floorplan_spares_case.out
	grep -qxF 'FAIL   spare-count  1 clusters, 3 spare cells and 1 ties in spares_bad.def, 60.00 % of 5 placed cells: cluster 0 lacks and aoi buffer_0 buffer_1 flop_1 inverter_1 mux nand_1 nor_0 nor_1 oai or xor; share outside 1.0 to 3.0 %' $(PNR_BUILD)/check_floorplan_spares_case.out
	grep -qxF 'FAIL   spare-reach  worst of 2956 row sites, 1870 of them under soft blockages, 671.4 um from a cluster (reach 250) at 689.8 15.0' $(PNR_BUILD)/check_floorplan_spares_case.out
	grep -qxF 'FAIL   spare-ties   3 of 4 spare inputs on the tie net of their cluster, gate outputs open: spare_tie_0_low also drives u_gate/GATE; spare_0_nand_0/B on floating, not spare_tie_0_low' $(PNR_BUILD)/check_floorplan_spares_case.out
	grep -qxF 'FAIL   spare-wiring 1 tie nets, 5 pins, 0 of them in li1 with a contact to met1, wires on li1: spare_tie_0_low has li1 wire; spare_tie_0/LO has no contact from li1 to met1; spare_0_inverter_0/A has no contact from li1 to met1; spare_0_nand_0/A has no contact from li1 to met1; spare_0_flop_0/D has no contact from li1 to met1; u_gate/GATE has no contact from li1 to met1' $(PNR_BUILD)/check_floorplan_spares_case.out
	grep -qxF 'FAIL   spare-clock  1 spare flops, clock from clk_core through 1 to 1 cells: spare_0_flop_0/CLK passes clock gate u_gate' $(PNR_BUILD)/check_floorplan_spares_case.out
	grep -qxF 'FAIL   spare-scan   1 spare flops, SCE, D and SCD traced, chains of 0 0 0 0 0 0 0 0 flops: spare_0_flop_0/SCE on spare_tie_0_high, not scan_en; spare_0_flop_0/SCD is not driven from a chain; spare_0_flop_0 is in no chain' $(PNR_BUILD)/check_floorplan_spares_case.out
	test $$(grep -c '^FAIL' $(PNR_BUILD)/check_floorplan_spares_case.out) -eq 6

# The contact search must refuse each macro of the bad case by its own
# message and a GDS that cannot be read, and must add only the contacts that
# a macro does not show already, each once
.PHONY: cell-views-case
cell-views-case:
	mkdir -p $(CELLS_DIR)
	! python3 scripts/cell_list.py --search-lef tests/cases/cell_views_bad.lef > $(CELLS_DIR)/cell_views_bad.out 2>&1
	! python3 scripts/cell_list.py --search-lef tests/cases/cell_views_shown.lef --gds tests/cases/no_such.gds \
	    >> $(CELLS_DIR)/cell_views_bad.out 2>&1
	cat $(CELLS_DIR)/cell_views_bad.out
	grep -q 'sky130_fd_sc_hd__xor2_9: no layout in ' $(CELLS_DIR)/cell_views_bad.out
	grep -q 'sky130_fd_sc_hd__inv_1: met1 of pin A is not drawn in the layout' $(CELLS_DIR)/cell_views_bad.out
	grep -q 'sky130_fd_sc_hd__conb_1: no mcon under the met1 of pin HI in the layout' $(CELLS_DIR)/cell_views_bad.out
	grep -q 'sky130_fd_sc_hd__buf_1: LEF macro cannot be read, statement not parsed: POLYGON' $(CELLS_DIR)/cell_views_bad.out
	grep -q '4 of 4 cells cannot be read' $(CELLS_DIR)/cell_views_bad.out
	grep -q 'cannot read tests/cases/no_such.gds' $(CELLS_DIR)/cell_views_bad.out
	python3 scripts/cell_list.py --search-lef tests/cases/cell_views_shown.lef > $(CELLS_DIR)/cell_views_shown.out
	head -3 $(CELLS_DIR)/cell_views_shown.out
	grep -Eq '__xor2_2 +B +0 added +2 shown' $(CELLS_DIR)/cell_views_shown.out
	grep -Eq '__fa_1 +A +2 added +2 shown' $(CELLS_DIR)/cell_views_shown.out
	grep -Eq '__clkinv_16 +A +4 added +0 shown' $(CELLS_DIR)/cell_views_shown.out
	for rect in '1.065 1.105 1.235 1.275' '3.825 1.105 3.995 1.275' '1.070 1.105 1.240 1.275' \
	            '4.310 1.105 4.480 1.275' '9.345 1.105 9.515 1.275'; do \
	  test $$(grep -c "RECT $$rect ;" $(CELLS_DIR)/cell_views_shown.out) -eq 1 || exit 1; \
	done

picture: $(PNR_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Spare clusters over the placed layout, into doc/images/$(BLOCK)_spares.png
.PHONY: spares-picture
spares-picture: $(PNR_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/spares_picture.tcl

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
# Clock tree stop and its case
# -----------------------------------------------------------------------------
# The stop of the clock tree stage, on its database or on DPM_CHECK_INPUT
.PHONY: check-tree check-tree-case
check-tree: $(PNR_BUILD)/4_cts.odb
	@mkdir -p $(PNR_BUILD)/logs
	$(PNR) $(PNR_FLAGS) scripts/check_tree.tcl > $(PNR_BUILD)/logs/check_tree.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|TREE)' $(PNR_BUILD)/logs/check_tree.log; exit $$status

# Release 1.2's 4-lane tree is rebuilt from the release commit through its
# clock tree stage, in a folder of its own, and the stop must fail on it by
# its verdict. The commit's own flow places the root where the builder wants
# it, which is the case. Variables of this make are cleared for the inner one.
TREE_CASE_COMMIT = 1b51603
TREE_CASE        = build/tree_case

$(TREE_CASE)/build/pnr/4_cts.odb:
	rm -rf $(TREE_CASE)
	mkdir -p $(TREE_CASE)/build
	git archive $(TREE_CASE_COMMIT) | tar -x -C $(TREE_CASE)
	cd $(TREE_CASE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u PNR_BUILD -u NETLIST -u CELLS -u SDC \
	    $(MAKE) --no-print-directory BLOCK=dpm DPM_THREADS=$(DPM_THREADS) build/pnr/4_cts.odb

check-tree-case: $(TREE_CASE)/build/pnr/4_cts.odb
	@mkdir -p $(PNR_BUILD)/logs
	@log=$(PNR_BUILD)/logs/check_tree.case.log; \
	DPM_CHECK_INPUT=$(abspath $<) $(PNR) $(PNR_FLAGS) scripts/check_tree.tcl > $$log 2>&1 \
	  && { echo "check_tree passed release 1.2's tree"; exit 1; }; \
	grep -E '^(CHECK|TREE)' $$log; \
	if grep -q '^CHECK tree FAIL$$' $$log; then echo "check_tree fails on release 1.2's tree as it must"; \
	else echo "check_tree did not fail by its verdict"; exit 1; fi

# The 4-lane hand-off's LEF held pin for pin to release 1.2's, whose layout
# is rebuilt from its release commit in the same folder as the tree case
.PHONY: handoff-twin-release12
$(TREE_CASE)/build/pnr/dpm.lef: $(TREE_CASE)/build/pnr/4_cts.odb
	cd $(TREE_CASE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u PNR_BUILD -u NETLIST -u CELLS -u SDC \
	    $(MAKE) --no-print-directory BLOCK=dpm DPM_THREADS=$(DPM_THREADS) build/pnr/6_final.odb

handoff-twin-release12: $(TREE_CASE)/build/pnr/dpm.lef
	test -f $(HANDOFF)/dpm.lef
	set -o pipefail; $(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --twin-lef $< \
	    | tee $(PNR_BUILD)/logs/check_twin_release12.log
	grep -q '^PASS   twin' $(PNR_BUILD)/logs/check_twin_release12.log

# Worst setup paths into the lag array at ss, from the final database
.PHONY: lag-paths
lag-paths: $(PNR_BUILD)/6_final.odb
	@mkdir -p $(PNR_BUILD)/logs
	$(PNR) $(PNR_FLAGS) scripts/lag_paths.tcl > $(PNR_BUILD)/logs/lag_paths.log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/logs/lag_paths.log; exit 1; }
	grep -E '^PATH' $(PNR_BUILD)/logs/lag_paths.log

# Setup slack at ss by unit on one stage's database (UNIT_STAGE, the placed
# one by default), for the faster grade's table of where the time goes
UNIT_STAGE ?= 3_place
.PHONY: unit-paths
unit-paths: $(PNR_BUILD)/$(UNIT_STAGE).odb
	@mkdir -p $(PNR_BUILD)/logs
	DPM_CHECK_INPUT=$(abspath $<) $(PNR) $(PNR_FLAGS) scripts/unit_paths.tcl > $(PNR_BUILD)/logs/unit_paths_$(UNIT_STAGE).log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/logs/unit_paths_$(UNIT_STAGE).log; exit 1; }
	grep -E '^(UNIT|SKEW)' $(PNR_BUILD)/logs/unit_paths_$(UNIT_STAGE).log

# Track usage of the signal layers on a routed database (USAGE_INPUT, the
# final one by default): what power, cells and access take of each layer's
# tracks, and the densest gcell and 15-row window, for the global-route
# reserve of plan section 13.3
USAGE_INPUT      ?= $(PNR_BUILD)/6_final.odb
USAGE_CASE_INPUT ?= $(PNR_BUILD)/3_place.odb
.PHONY: route-usage route-usage-case
route-usage: $(USAGE_INPUT)
	@mkdir -p $(PNR_BUILD)/logs
	DPM_CHECK_INPUT=$(abspath $<) $(PNR) $(PNR_FLAGS) scripts/route_usage.tcl > $(PNR_BUILD)/logs/route_usage.log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/logs/route_usage.log; exit 1; }
	grep -E '^USAGE' $(PNR_BUILD)/logs/route_usage.log

# The report must stop on a database without routed wires
route-usage-case: $(USAGE_CASE_INPUT)
	@mkdir -p $(PNR_BUILD)/logs
	! DPM_CHECK_INPUT=$(abspath $<) $(PNR) $(PNR_FLAGS) scripts/route_usage.tcl > $(PNR_BUILD)/logs/route_usage_case.log 2>&1
	grep -q 'no routed wire in ' $(PNR_BUILD)/logs/route_usage_case.log
	@echo "route_usage stops on a database without routed wires as it must"

# Worst setup paths at ss with what the clock tree takes from each: on the
# layout and slow-corner parasitics that sign-off exported (after a sign-off
# run), or on a stage's database with PATHS_STAGE. PATHS_ENDPOINTS names a
# file of endpoints to time in place of the PATHS_COUNT worst.
PATHS_COUNT ?= 10
PATHS_SIGNOFF = build/signoff/$(BLOCK)
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(PNR_BUILD)/logs
	$(if $(PATHS_STAGE),DPM_CHECK_INPUT=$(abspath $(PNR_BUILD)/$(PATHS_STAGE).odb) \
	  $(if $(filter 6_final 7_eco 5_route,$(PATHS_STAGE)),DPM_PATHS_SPEF=$(abspath $(PNR_BUILD)/$(PATHS_STAGE).slow.spef)),\
	  DPM_CHECK_INPUT=$(abspath $(PATHS_SIGNOFF)/layout/final.def) \
	  DPM_PATHS_SPEF=$(abspath $(PATHS_SIGNOFF)/parasitics/ss_100C_1v60.spef)) \
	  DPM_PATHS_COUNT=$(PATHS_COUNT) $(if $(PATHS_ENDPOINTS),DPM_PATHS_ENDPOINTS=$(abspath $(PATHS_ENDPOINTS))) \
	  $(PNR) $(PNR_FLAGS) scripts/worst_paths.tcl > $(PNR_BUILD)/logs/worst_paths$(if $(PATHS_STAGE),_$(PATHS_STAGE)).log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/logs/worst_paths$(if $(PATHS_STAGE),_$(PATHS_STAGE)).log; exit 1; }
	grep -E '^PATH' $(PNR_BUILD)/logs/worst_paths$(if $(PATHS_STAGE),_$(PATHS_STAGE)).log

# Worst setup path into each register group of the KDP tracker's state loop
# at ss, from the final database
.PHONY: tracker-loop
tracker-loop: $(PNR_BUILD)/6_final.odb
	@mkdir -p $(PNR_BUILD)/logs
	$(PNR) $(PNR_FLAGS) scripts/tracker_loop.tcl > $(PNR_BUILD)/logs/tracker_loop.log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/logs/tracker_loop.log; exit 1; }
	grep -E '^LOOP' $(PNR_BUILD)/logs/tracker_loop.log

# dout0 hold of the SRAM after clk0 rises, by SPICE on the kit's netlist of the
# macro at the three corners of the clock check (about 70 minutes on
# 15 cores). The figures go into the specification's SRAM read hold table,
# which the clock check reads.
.PHONY: sram-hold
sram-hold:
	python3 scripts/sram_read_hold.py --out build/sram_hold --threads 4

# Gated SRAM clocks of the final layout at ss and ff: insertion at clk0 against
# the read-capture registers, gate enable setup slack, hold at the SRAM inputs
.PHONY: sram-clocks
sram-clocks: $(PNR_BUILD)/6_final.odb
	@mkdir -p $(PNR_BUILD)/logs
	$(PNR) $(PNR_FLAGS) scripts/sram_clocks.tcl > $(PNR_BUILD)/logs/sram_clocks.log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/logs/sram_clocks.log; exit 1; }
	grep -E '^(SRAMCLK|FIGURE|REPORT)' $(PNR_BUILD)/logs/sram_clocks.log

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
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF = $(BLOCK_BUILD)/handoff
HANDOFF_NETLISTS = $(NETLIST) $(addprefix $(PNR_BUILD)/,2_floorplan.v 3_place.v 4_cts.v 5_route.v 7_eco.v 6_final.v)

.PHONY: handoff handoff-case pin-table

# Every view comes from the final database. The constraints of each mode are
# resolved against it, so that they source nothing at the integrating level.
# dpm8's LEF is held pin for pin to the 4-lane block's, which is built first,
# and dpm_89mhz's to release 2.0's 4-lane LEF (section Releases 2.0 and 2.1).
ifeq ($(BLOCK),dpm8)
TWIN_LEF = --twin-lef build/pnr/dpm.lef
handoff: build/pnr/dpm.lef
build/pnr/dpm.lef:
	$(MAKE) --no-print-directory BLOCK=dpm build/pnr/6_final.odb
endif

handoff: $(PNR_BUILD)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(PNR_BUILD)/logs
	cp $(PNR_BUILD)/6_final.gds $(HANDOFF)/dpm.gds
	cp $(PNR_BUILD)/dpm.lef $(HANDOFF)/dpm.lef
	for corner in slow typical fast; do \
	  cp $(PNR_BUILD)/dpm_$$corner.lib $(HANDOFF)/dpm_$$corner.lib; \
	  cp $(PNR_BUILD)/6_final.$$corner.spef $(HANDOFF)/dpm.$$corner.spef; \
	done
	cp $(PNR_BUILD)/6_final.v $(HANDOFF)/dpm.v
	cp $(PNR_BUILD)/6_final_pg.v $(HANDOFF)/dpm_pg.v
	for mode in func shift; do \
	  DPM_HANDOFF_MODE=$$mode DPM_HANDOFF_OUT=$(abspath $(HANDOFF))/dpm_$$mode.sdc \
	    $(PNR) $(PNR_FLAGS) flow/handoff_sdc.tcl > $(PNR_BUILD)/logs/handoff_sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/logs/handoff_sdc_$$mode.log; exit 1; }; \
	done
	cp scripts/cell_list.py $(CELLS)/cells.txt doc/cell_list.rst $(HANDOFF)/
	python3 scripts/audit_cells.py --cells $(CELLS)/cells.txt $(HANDOFF_NETLISTS) > $(HANDOFF)/cell_audit.txt
	set -o pipefail; $(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) $(TWIN_LEF) | tee $(PNR_BUILD)/logs/check_handoff.log
	python3 scripts/handoff_manifest.py --views $(HANDOFF) --gds $(PNR_BUILD)/6_final.gds \
	    --report build/signoff/$(BLOCK)/report.json --block $(BLOCK)
	$(MAKE) --no-print-directory handoff-case handoff-twin-case

# The released 4-lane block's signal pins as a list for the floorplans of both
# blocks. It was written from the 4-lane floorplan of release 1.1, whose pins
# that floorplan placed itself; since release 1.2 both floorplans read the
# list, so this target writes the same list back.
.PHONY: pin-placement
pin-placement:
	$(MAKE) --no-print-directory BLOCK=dpm build/pnr/2_floorplan.odb
	python3 scripts/pin_placement.py --def build/pnr/2_floorplan.def --out flow/pins_dpm.tcl

# The twin check must refuse a LEF with one pin moved and one direction changed
.PHONY: handoff-twin-case
handoff-twin-case:
	@mkdir -p $(PNR_BUILD)/logs
	! $(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --lef tests/cases/handoff_bad.lef \
	    --twin-lef tests/cases/twin_bad.lef > $(PNR_BUILD)/logs/check_twin_case.out
	grep -q '^FAIL   twin .* st_busy output signal against inout signal$$' $(PNR_BUILD)/logs/check_twin_case.out
	grep -q "^FAIL   twin .* s_last ('met3', 0.0, 958.99, 0.8, 959.29) against ('met3', 0.0, 959.67, 0.8, 959.97)$$" \
	    $(PNR_BUILD)/logs/check_twin_case.out
	test $$(grep -c '^FAIL   twin' $(PNR_BUILD)/logs/check_twin_case.out) -eq 2
	@echo "check_handoff --twin-lef fails on its bad case as it must"

# Pin map of the integration notes, written from the LEF view
pin-table:
	$(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --pin-table doc/integration_pins.inc > /dev/null

# The check must refuse a LEF with a pin moved and renamed, and an SDC that
# sources a file and names a port and a clock that do not exist
handoff-case:
	! $(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --lef tests/cases/handoff_bad.lef \
	    --sdc-func tests/cases/handoff_bad.sdc > $(PNR_BUILD)/logs/check_handoff_case.out
	grep -q '^FAIL   edges .* m_strobe on north, planned east$$' $(PNR_BUILD)/logs/check_handoff_case.out
	grep -q '^FAIL   sdc-func .* sources /home/dpm/port_budgets.tcl on line 14$$' $(PNR_BUILD)/logs/check_handoff_case.out
	grep -q '^FAIL   sdc-func .* m_first on line 17 matches no port$$' $(PNR_BUILD)/logs/check_handoff_case.out
	grep -q '^FAIL   sdc-func .* -clock clk_out on line 18$$' $(PNR_BUILD)/logs/check_handoff_case.out
	test $$(grep -c '^FAIL' $(PNR_BUILD)/logs/check_handoff_case.out) -eq 9
	@echo "check_handoff fails on its bad case as it must"

# -----------------------------------------------------------------------------
# Whole build and sign-off
# -----------------------------------------------------------------------------
SIGNOFF_JOBS  ?= 10
SIGNOFF_FLAGS ?=

.PHONY: all own-checks signoff tables

# The constant tables written again from their generator, for sign-off to
# compare with the committed ones
tables:
	python3 scripts/gen_tables.py --out build/tables

all: $(PNR_BUILD)/6_final.gds

# The project's own checks on every level, each with its bad case: bench, cell list,
# equivalence of the synthesized and the final netlist, floorplan and spares,
# clock tree stop, layout, cell audit of every netlist, the KDP scenes, scan
# shift through every chain of every stage and the four-state reset runs.
own-checks: all
	$(MAKE) --no-print-directory bench bench-case
	$(MAKE) --no-print-directory check-cells cell-views-case
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PNR_BUILD)/6_final.v EQ_STITCHED=1
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case ROUTED_DEF=$(PNR_BUILD)/6_final.def
	$(MAKE) --no-print-directory check-tree
	$(MAKE) --no-print-directory check-layout check-layout-cases
	$(MAKE) --no-print-directory audit-all
	$(MAKE) --no-print-directory kdp-scene
	$(MAKE) --no-print-directory scan-sim scan-sim-case
	$(MAKE) --no-print-directory xprop xprop-final xprop-case

# Rebuilds every level from the committed files, runs the own checks and then
# the whole sign-off. Only its last line SIGNOFF PASS signs the block off.
signoff: own-checks tables
	signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Power and static drop over the sustained part of the workload run, from the
# variant signoff/BLOCK_sustained.toml, whose window must be the one that the
# throughput run prints. Its verdict is PARTIAL by design: power and ir alone.
.PHONY: power-sustained
power-sustained: all throughput
	python3 scripts/check_window.py --config signoff/$(BLOCK)_sustained.toml \
	    --throughput $(BLOCK_BUILD)/throughput/workload.txt
	signoff run signoff/$(BLOCK)_sustained.toml --only power,ir --out build/signoff-sustained/$(BLOCK) -j 8

# The window check must refuse a window that is not the bench's
.PHONY: check-window-case
check-window-case:
	! python3 scripts/check_window.py --config signoff/dpm_sustained.toml --throughput tests/cases/window_bad.txt \
	    > build/check_window_case.out 2>&1
	grep -q 'FAIL, signoff/dpm_sustained.toml window 761.6 to 840019.2 ns, the bench.s 761.6 to 420691.2 ns' \
	    build/check_window_case.out
	@echo "check_window fails on its bad case as it must"

# Split of the sign-off run's workload power: SRAM Liberty power, the SRAM
# allowance, clock tree, registers and other logic, from sign-off's
# per-instance table (POWER_RUN names another output folder of sign-off)
POWER_RUN ?= build/signoff/$(BLOCK)

.PHONY: power-split power-split-case
power-split:
	python3 scripts/power_split.py --run $(POWER_RUN) --limits signoff/$(BLOCK).limits.toml

# The split must refuse parts that do not add up to the run's total
power-split-case:
	! python3 scripts/power_split.py --run $(POWER_RUN) --limits signoff/$(BLOCK).limits.toml \
	    --total-mw 1000 > build/power_split_case.out 2>&1
	grep -q '^FAIL, the parts add up to .* mW, the run.s power_mw is 1000.000 mW$$' build/power_split_case.out
	@echo "power_split fails on its bad case as it must"

# -----------------------------------------------------------------------------
# The 8-lane derivative
# -----------------------------------------------------------------------------
# The same targets with BLOCK=dpm8: make dpm8 builds its layout and GDS,
# make signoff-dpm8 its own checks and sign-off, make handoff-dpm8 its views.
.PHONY: dpm8 signoff-dpm8 handoff-dpm8 own-checks-dpm8

dpm8:
	$(MAKE) --no-print-directory BLOCK=dpm8 all

signoff-dpm8:
	$(MAKE) --no-print-directory BLOCK=dpm8 signoff

handoff-dpm8:
	$(MAKE) --no-print-directory BLOCK=dpm8 handoff

own-checks-dpm8:
	$(MAKE) --no-print-directory BLOCK=dpm8 own-checks

# -----------------------------------------------------------------------------
# The faster grade
# -----------------------------------------------------------------------------
# The same targets with BLOCK=dpm_89mhz
.PHONY: dpm-89mhz signoff-dpm-89mhz handoff-dpm-89mhz own-checks-dpm-89mhz

dpm-89mhz:
	$(MAKE) --no-print-directory BLOCK=dpm_89mhz all

signoff-dpm-89mhz:
	$(MAKE) --no-print-directory BLOCK=dpm_89mhz signoff

handoff-dpm-89mhz:
	$(MAKE) --no-print-directory BLOCK=dpm_89mhz handoff

own-checks-dpm-89mhz:
	$(MAKE) --no-print-directory BLOCK=dpm_89mhz own-checks

# -----------------------------------------------------------------------------
# Releases 2.0 and 2.1 from their release commit
# -----------------------------------------------------------------------------
# Release 2.1's commit holds release 2.0's sources and scripts with the ECO
# beside them, so its own make files rebuild and judge both releases. The
# commit is cloned into RELEASE21_DIR, which may lie outside the checkout, and
# the goals run there with the variables of this make cleared. It is a clone
# and not an archive because the hand-off manifest reads its commit from git.
# A folder that exists must be empty or a checkout of the commit.
RELEASE21_COMMIT = 01b4704
RELEASE21_DIR   ?= build/release21
RELEASE21_GOALS ?= signoff-dpm-meco signoff-dpm8-meco handoff-dpm-meco handoff-dpm8-meco
RELEASE21_ROOT   = $(abspath $(RELEASE21_DIR))

$(RELEASE21_ROOT)/Makefile:
	@if [ -e $(RELEASE21_ROOT) ] && [ -n "$$(ls -A $(RELEASE21_ROOT))" ]; then \
	  echo "release21: $(RELEASE21_ROOT) is not empty and holds no checkout"; exit 1; fi
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE21_ROOT)
	git -C $(RELEASE21_ROOT) checkout --quiet --detach $(RELEASE21_COMMIT)

.PHONY: release21
release21: $(RELEASE21_ROOT)/Makefile
	test "$$(git -C $(RELEASE21_ROOT) rev-parse HEAD)" = "$$(git rev-parse '$(RELEASE21_COMMIT)^{commit}')"
	test -z "$$(git -C $(RELEASE21_ROOT) status --porcelain --untracked-files=no)"
	cd $(RELEASE21_ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BLOCK -u PNR_BUILD -u NETLIST -u CELLS -u SDC \
	    $(MAKE) --no-print-directory DPM_THREADS=$(DPM_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) $(RELEASE21_GOALS)

# Release 2.0's 4-lane LEF, rebuilt at release 2.1's commit. The faster
# grade's hand-off holds its LEF to it, and handoff-twin-release20 holds any
# block's hand-off LEF to it after make handoff.
RELEASE20_LEF = $(RELEASE21_ROOT)/build/pnr/dpm.lef

$(RELEASE20_LEF):
	$(MAKE) --no-print-directory release21 RELEASE21_GOALS=build/pnr/6_final.odb

ifeq ($(BLOCK),dpm_89mhz)
TWIN_LEF = --twin-lef $(RELEASE20_LEF)
handoff: $(RELEASE20_LEF)
endif

.PHONY: handoff-twin-release20
handoff-twin-release20: $(RELEASE20_LEF)
	test -f $(HANDOFF)/dpm.lef
	set -o pipefail; $(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --twin-lef $< \
	    | tee $(PNR_BUILD)/logs/check_twin_release20.log
	grep -q '^PASS   twin' $(PNR_BUILD)/logs/check_twin_release20.log

# Used spares and rewired nets of both ECO layouts, drawn from the databases
# that release21 rebuilds, as an overview above a close view of each group of
# spares, into doc/images/dpm_meco_spares.png and dpm8_meco_spares.png
RELEASE21_PICTURES = build/release21_pictures

.PHONY: release21-pictures
release21-pictures:
	$(MAKE) --no-print-directory release21 RELEASE21_GOALS="dpm-meco dpm8-meco"
	@for base in dpm dpm8; do \
	  pnr=$(RELEASE21_ROOT)/build/meco/$$base/pnr; pictures=$(abspath $(RELEASE21_PICTURES))/$$base; \
	  mkdir -p $$pictures; \
	  DPM_BUILD=$$pnr DPM_CELLS=$(RELEASE21_ROOT)/build/cells DPM_BLOCK=$$base DPM_PICTURE_DIR=$$pictures \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/release21_picture.tcl > $$pictures/picture.log 2>&1 \
	    || { tail -n 20 $$pictures/picture.log; exit 1; }; \
	  grep '^PICTURE' $$pictures/picture.log; \
	  $(PYTHON_EXE) scripts/tile_pictures.py --out doc/images/$${base}_meco_spares.png \
	      $$pictures/0_overview.png $$(ls $$pictures/[1-9]*.png | sort -V) || exit 1; \
	done
