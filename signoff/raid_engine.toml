# ============================================================================
# raid_engine.toml    sign-off configuration of the engine
# ============================================================================

include  = ["signoff/raid_engine.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

# A stage other than the final one can be judged while working:
# signoff run ... -D odb_stage=3_place --only crossings
[vars]
odb_stage = "6_final"

[files]
synth = "build/flow/results/sky130hd/raid_engine/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/raid_engine/base/$odb_stage.odb"
gds   = "build/flow/results/sky130hd/raid_engine/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow's copy of each LEF gives the inputs an antenna gate area, which
# the kit's leaves out, so that antenna repair protects them.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/platform/sky130hd/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/platform/sky130hd/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/u_macro/addr0", "*/u_macro/addr1", "*/u_macro/wmask0"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell of the kit drives; the flow holds them to the view's 0.5 ns default, and sign-off to the SDC's 1.5 ns"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.first_stage", "u_apb_reset.second_stage", "u_apb_reset_core.first_stage", "u_apb_reset_core.second_stage"]
modes  = ["func"]
reason = "APB reset, released through a synchroniser in apb_clk and a second one in core_clk that lets a started map write finish"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_channel.request", "u_cmd_channel.acknowledge", "u_cmd_channel.core_ready", "u_cmd_channel.generation_stable"]
reason = "four-phase command request and acknowledge, the core ready state and the generation qualifier, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_channel.map_cmd", "u_cmd_channel.held_snapshot"]
reason = "command copy held from before the request rises until after the acknowledge is seen, and read by the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_channel.readback", "u_counters.snapshot_count", "u_generation.generation"]
reason = "read-back, counter snapshot and generation words change only between a request and its acknowledge, or before the generation qualifier rises, and the APB side samples them outside that window"
