# =============================================================================
# eqcheck.mk : equivalence of a netlist with the RTL
# =============================================================================

# The synthesized netlist by default. A netlist with stitched chains needs
# EQ_STITCHED=1, so that scan_out is taken off both sides.
EQ_NETLIST  ?= $(BLOCK_BUILD)/synth/dpm.v
EQ_STAGES   ?= $(BLOCK_BUILD)/synth/stages
EQ_STITCHED ?= 0

# eqcheck refuses paths through a link, and build/ is one
EQ_DIR = $(shell readlink -f build)$(patsubst build%,%,$(BLOCK_BUILD))/eqcheck

EQ_LIBS := sky130_fd_sc_hd__ss_100C_1v60.lib sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

ifeq ($(EQ_STITCHED),1)
EQ_REMOVE := --remove-port scan_out
endif

.PHONY: eqcheck equivalence

# The name the rest of the project uses
equivalence: eqcheck

eqcheck: $(EQ_NETLIST) $(CELL_VIEWS) $(RTL_FILES)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(addprefix build/cells/,$(EQ_LIBS)) $(EQ_DIR)/in/
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages

# Reference from the RTL
	gatesyn ref --top dpm $(addprefix --lib $(EQ_DIR)/in/,$(EQ_LIBS)) --hierarchical $(EQ_REMOVE) \
	    --findings $(EQ_DIR)/in/findings.txt $(addprefix -D ,$(RTL_DEFINES)) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { cat $(EQ_DIR)/ref.log; exit 1; }

# Candidate netlist
ifeq ($(EQ_STITCHED),1)
	python3 scripts/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top dpm --port scan_out
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
endif

# Job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'dpm'" \
	    "verilog_design2_top: 'dpm'" \
	    "liberty_files: ['in/$(word 1,$(EQ_LIBS))', 'in/$(word 2,$(EQ_LIBS))']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_in']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml

# Only exit 0 with an EQUIVALENT verdict passes
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.txt 2>&1; status=$$?; \
	    grep 'Verdict' $(EQ_DIR)/run.txt; \
	    test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQ_DIR)/run.txt
