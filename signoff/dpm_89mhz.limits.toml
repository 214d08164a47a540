# dpm_89mhz: 4-lane moment processor at the faster speed grade, sign-off limits of the block specification

kind = "block"
kit  = "sky130hd"
cells = 96000                        # ceiling: twice the fast grade's estimate of 48,000 placed instances

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 11.2                # 89.286 MHz, seven eighths of the base grade's 12.8 ns
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_in"
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "s_*"
modes     = ["func"]
input_ns  = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name      = "m_*"
modes     = ["func"]
input_ns  = [0.0, 4.48]              # 40% of 11.2 ns
output_ns = [0.0, 4.48]

[[timing.port]]
name      = "st_*"
modes     = ["func"]
output_ns = [0.0, 4.48]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.9   # 6 mW at 12.8 ns, scaled to 11.2 ns

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_dwell_cycles"        # 512 gates, 8 pulses, sustained, 4 lanes at 4 cycles a sample
max    = 16500

[[goal]]
figure = "die_area_um2"              # the 4-lane block's frozen outline, 3260.02 x 2173.28 um, so that either grade drops into one slot
max    = 7085000
