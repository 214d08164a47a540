# =============================================================================
# dpm_common.toml : sign-off settings that the 4-lane block dpm, the 8-lane
# derivative dpm8 and the faster speed grade dpm_89mhz share: the SRAM view,
# generated RTL, scan, clock-domain crossings and the stream ports in shift
# mode. Each block's own file names its modes, whose functional constraints
# set its clk_core period.
# =============================================================================

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/cells/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view limits input transition to 0.04 ns, which no approved cell meets; the SDC sets 1.5 ns on these pins"

# -----------------------------------------------------------------------------
# Generated RTL
# -----------------------------------------------------------------------------
# The moment unit's constant tables are committed; make tables writes them
# again from scripts/gen_tables.py into build/tables.
[[rebuilt]]
committed = "rtl/dpm_tables_*.sv"
built     = "build/tables/dpm_tables_*.sv"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.clear_request", "u_fifo.core_request", "u_fifo.u_clear_request_sync.q"]
reason = "Gray-coded FIFO pointers and the restart request and acknowledge, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].word"]
reason = "a FIFO entry is read only once the synchronized write pointer shows it written, and it holds until read"

[[crossing]]
scheme = "reset"
from   = ["rst_in_n"]
to     = ["u_rst_in.u_sync.stage1"]
modes  = ["func"]
reason = "asynchronous reset of the clk_in domain, through its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core.u_sync.stage1"]
modes  = ["func"]
reason = "asynchronous reset of the clk_core domain, through its reset synchronizer"

# -----------------------------------------------------------------------------
# Stream and status ports in shift mode
# -----------------------------------------------------------------------------
# The specification gives these ports budgets in functional mode only. While
# the tester shifts it holds or ignores them, so they take the scan ports'
# budget, which keeps every port constrained in that mode.
[[timing.port]]
name      = "s_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "m_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "st_*"
modes     = ["shift"]
output_ns = [0.0, 16.0]
