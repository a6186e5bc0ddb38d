# ============================================================================
# raid_engine.limits.toml    sign-off limits of the RAID mapping engine
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 70000                     # ceiling: twice the 35,000 placed cells planned

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"             # sign-off corner for setup at 80 MHz
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"             # hold is checked here too
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3                   # static drop per rail, block level

[routing]
top_layer        = "met4"         # signals and clocks on met1 to met4
top_supply_layer = "met5"         # grid on met4 and met5

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 12.5             # 80 MHz
uncertainty_ns = [0.05, 0.38]     # hold, setup (3%)

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 20.0             # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0             # 25 MHz scan shift on every clock port
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------
# Each interface budget covers its signals in both directions (valid, data
# and the returning ready).

[[timing.port]]
name      = ["hreq_*"]            # host request
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = ["hcpl_*"]            # host completion
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = ["cmd0_*", "cmd1_*", "cmd2_*", "cmd3_*"]   # child commands
modes     = ["func"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = ["dcpl0_*", "dcpl1_*"]                     # drive completions
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name       = ["*"]                # clocks, resets and test ports
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 10

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]                # tester drives and strobes at a quarter period
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 10

# ----------------------------------------------------------------------------
# Throughput and latency, from the testbench's FIGURE lines
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_requests_per_100_cycles"             # one request a cycle, at most four strips
min    = 100

[[goal]]
figure = "bench_burst_children_per_100_cycles"       # four child commands a cycle in bursts
min    = 400

[[goal]]
figure = "bench_sustained_children_per_100_cycles"   # two a cycle sustained
min    = 200

[[goal]]
figure = "bench_raid5_sustained_children_per_100_cycles"   # the same for one-strip RAID-5 writes
min    = 200

[[goal]]
figure = "bench_first_child_latency_cycles"          # request to first child, no contention
max    = 14

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                              # 3,006.0 x 2,004.0 um, 3:2 at 46% starting utilisation
max    = 6024100
