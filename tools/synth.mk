# =============================================================================
# synth.mk : cell list, synthesis and cell audit rules
# =============================================================================

PDK_ROOT  ?= /opt/pdk
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

CELLS_DIR := build/cells
SYNTH_DIR := $(BLOCK_BUILD)/synth

CELL_VIEWS := $(CELLS_DIR)/cells.txt \
              $(CELLS_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(CELLS_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
              $(CELLS_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
              $(CELLS_DIR)/sky130_fd_sc_hd.lef \
              $(CELLS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
              $(CELLS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

export PDK_ROOT

.PHONY: cells synth check-cells audit-synth

# -----------------------------------------------------------------------------
# Restricted cell views
# -----------------------------------------------------------------------------
# The script rewrites only views whose content changed. It runs again when
# the content of its script changes (content stamps of the Makefile).
cells: $(CELL_VIEWS)

$(CELLS_DIR)/stamp: $(call build_stamps,scripts/cell_list.py)
	mkdir -p $(CELLS_DIR)
	python3 scripts/cell_list.py --out $(CELLS_DIR)
	touch $@

$(CELL_VIEWS): $(CELLS_DIR)/stamp ;

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(SYNTH_DIR)/dpm.v

# Synthesis runs again when the content of a source, the constraints or a
# cell view changes, never for a newer date alone.
# The design description's defines (the lane count of dpm8) reach read_slang
# through DPM_RTL_DEFINES.
$(SYNTH_DIR)/dpm.v: $(call build_stamps,tools/synth.tcl $(SDC) $(SDC_BODY) $(DESIGN_JSON) $(RTL_FILES) $(CELL_VIEWS))
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	DPM_RTL_DEFINES="$(RTL_DEFINES)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E 'ERROR|WARNING|FLOW-040|FLOW-046|PROOF-001|SDC-' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/excerpt.txt || true
	head -8 $(SYNTH_DIR)/results.rpt >> $(SYNTH_DIR)/excerpt.txt
	python3 scripts/audit_cells.py --cells $(CELLS_DIR)/cells.txt $@ | tee -a $(SYNTH_DIR)/excerpt.txt
	cat $(SYNTH_DIR)/excerpt.txt

# -----------------------------------------------------------------------------
# Cell audit
# -----------------------------------------------------------------------------
# The audit must refuse the bad case, and name its one removed cell.
check-cells: $(CELLS_DIR)/cells.txt
	! python3 scripts/audit_cells.py --cells $(CELLS_DIR)/cells.txt tests/cases/audit_bad.v > $(CELLS_DIR)/audit_bad.out
	grep -q 'FAIL, 1 of 3 instances outside the list (sky130_fd_sc_hd__dfrtp_1)' $(CELLS_DIR)/audit_bad.out

audit-synth: $(SYNTH_DIR)/dpm.v
	python3 scripts/audit_cells.py --cells $(CELLS_DIR)/cells.txt $<
