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
variant   = "base"

[files]
synth = "build/flow/results/sky130hd/raid_engine/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/raid_engine/$variant/$odb_stage.odb"
gds   = "build/flow/results/sky130hd/raid_engine/$variant/6_final.gds"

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
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
reason = "reserved fields of the child commands (bits 127:96 and 15) and of the host completion (bits 63:22), driven as 0 by the interface specification"
names  = [
  "cmd0_data[15]", "cmd0_data[96]", "cmd0_data[97]", "cmd0_data[98]", "cmd0_data[99]", "cmd0_data[100]", "cmd0_data[101]", "cmd0_data[102]",
  "cmd0_data[103]", "cmd0_data[104]", "cmd0_data[105]", "cmd0_data[106]", "cmd0_data[107]", "cmd0_data[108]", "cmd0_data[109]", "cmd0_data[110]",
  "cmd0_data[111]", "cmd0_data[112]", "cmd0_data[113]", "cmd0_data[114]", "cmd0_data[115]", "cmd0_data[116]", "cmd0_data[117]", "cmd0_data[118]",
  "cmd0_data[119]", "cmd0_data[120]", "cmd0_data[121]", "cmd0_data[122]", "cmd0_data[123]", "cmd0_data[124]", "cmd0_data[125]", "cmd0_data[126]",
  "cmd0_data[127]", "cmd1_data[15]", "cmd1_data[96]", "cmd1_data[97]", "cmd1_data[98]", "cmd1_data[99]", "cmd1_data[100]", "cmd1_data[101]",
  "cmd1_data[102]", "cmd1_data[103]", "cmd1_data[104]", "cmd1_data[105]", "cmd1_data[106]", "cmd1_data[107]", "cmd1_data[108]", "cmd1_data[109]",
  "cmd1_data[110]", "cmd1_data[111]", "cmd1_data[112]", "cmd1_data[113]", "cmd1_data[114]", "cmd1_data[115]", "cmd1_data[116]", "cmd1_data[117]",
  "cmd1_data[118]", "cmd1_data[119]", "cmd1_data[120]", "cmd1_data[121]", "cmd1_data[122]", "cmd1_data[123]", "cmd1_data[124]", "cmd1_data[125]",
  "cmd1_data[126]", "cmd1_data[127]", "cmd2_data[15]", "cmd2_data[96]", "cmd2_data[97]", "cmd2_data[98]", "cmd2_data[99]", "cmd2_data[100]",
  "cmd2_data[101]", "cmd2_data[102]", "cmd2_data[103]", "cmd2_data[104]", "cmd2_data[105]", "cmd2_data[106]", "cmd2_data[107]", "cmd2_data[108]",
  "cmd2_data[109]", "cmd2_data[110]", "cmd2_data[111]", "cmd2_data[112]", "cmd2_data[113]", "cmd2_data[114]", "cmd2_data[115]", "cmd2_data[116]",
  "cmd2_data[117]", "cmd2_data[118]", "cmd2_data[119]", "cmd2_data[120]", "cmd2_data[121]", "cmd2_data[122]", "cmd2_data[123]", "cmd2_data[124]",
  "cmd2_data[125]", "cmd2_data[126]", "cmd2_data[127]", "cmd3_data[15]", "cmd3_data[96]", "cmd3_data[97]", "cmd3_data[98]", "cmd3_data[99]",
  "cmd3_data[100]", "cmd3_data[101]", "cmd3_data[102]", "cmd3_data[103]", "cmd3_data[104]", "cmd3_data[105]", "cmd3_data[106]", "cmd3_data[107]",
  "cmd3_data[108]", "cmd3_data[109]", "cmd3_data[110]", "cmd3_data[111]", "cmd3_data[112]", "cmd3_data[113]", "cmd3_data[114]", "cmd3_data[115]",
  "cmd3_data[116]", "cmd3_data[117]", "cmd3_data[118]", "cmd3_data[119]", "cmd3_data[120]", "cmd3_data[121]", "cmd3_data[122]", "cmd3_data[123]",
  "cmd3_data[124]", "cmd3_data[125]", "cmd3_data[126]", "cmd3_data[127]", "hcpl_data[22]", "hcpl_data[23]", "hcpl_data[24]", "hcpl_data[25]",
  "hcpl_data[26]", "hcpl_data[27]", "hcpl_data[28]", "hcpl_data[29]", "hcpl_data[30]", "hcpl_data[31]", "hcpl_data[32]", "hcpl_data[33]",
  "hcpl_data[34]", "hcpl_data[35]", "hcpl_data[36]", "hcpl_data[37]", "hcpl_data[38]", "hcpl_data[39]", "hcpl_data[40]", "hcpl_data[41]",
  "hcpl_data[42]", "hcpl_data[43]", "hcpl_data[44]", "hcpl_data[45]", "hcpl_data[46]", "hcpl_data[47]", "hcpl_data[48]", "hcpl_data[49]",
  "hcpl_data[50]", "hcpl_data[51]", "hcpl_data[52]", "hcpl_data[53]", "hcpl_data[54]", "hcpl_data[55]", "hcpl_data[56]", "hcpl_data[57]",
  "hcpl_data[58]", "hcpl_data[59]", "hcpl_data[60]", "hcpl_data[61]", "hcpl_data[62]", "hcpl_data[63]",
]

[[allow]]
what   = "unread_input"
reason = "reserved fields of the host request (bits 127:86) and of the drive completions (bits 63:19), which the interface specification ignores, and the APB byte-lane address bits, since every register access is a whole word"
names  = [
  "hreq_data[86]", "hreq_data[87]", "hreq_data[88]", "hreq_data[89]", "hreq_data[90]", "hreq_data[91]", "hreq_data[92]", "hreq_data[93]",
  "hreq_data[94]", "hreq_data[95]", "hreq_data[96]", "hreq_data[97]", "hreq_data[98]", "hreq_data[99]", "hreq_data[100]", "hreq_data[101]",
  "hreq_data[102]", "hreq_data[103]", "hreq_data[104]", "hreq_data[105]", "hreq_data[106]", "hreq_data[107]", "hreq_data[108]", "hreq_data[109]",
  "hreq_data[110]", "hreq_data[111]", "hreq_data[112]", "hreq_data[113]", "hreq_data[114]", "hreq_data[115]", "hreq_data[116]", "hreq_data[117]",
  "hreq_data[118]", "hreq_data[119]", "hreq_data[120]", "hreq_data[121]", "hreq_data[122]", "hreq_data[123]", "hreq_data[124]", "hreq_data[125]",
  "hreq_data[126]", "hreq_data[127]", "dcpl0_data[19]", "dcpl0_data[20]", "dcpl0_data[21]", "dcpl0_data[22]", "dcpl0_data[23]", "dcpl0_data[24]",
  "dcpl0_data[25]", "dcpl0_data[26]", "dcpl0_data[27]", "dcpl0_data[28]", "dcpl0_data[29]", "dcpl0_data[30]", "dcpl0_data[31]", "dcpl0_data[32]",
  "dcpl0_data[33]", "dcpl0_data[34]", "dcpl0_data[35]", "dcpl0_data[36]", "dcpl0_data[37]", "dcpl0_data[38]", "dcpl0_data[39]", "dcpl0_data[40]",
  "dcpl0_data[41]", "dcpl0_data[42]", "dcpl0_data[43]", "dcpl0_data[44]", "dcpl0_data[45]", "dcpl0_data[46]", "dcpl0_data[47]", "dcpl0_data[48]",
  "dcpl0_data[49]", "dcpl0_data[50]", "dcpl0_data[51]", "dcpl0_data[52]", "dcpl0_data[53]", "dcpl0_data[54]", "dcpl0_data[55]", "dcpl0_data[56]",
  "dcpl0_data[57]", "dcpl0_data[58]", "dcpl0_data[59]", "dcpl0_data[60]", "dcpl0_data[61]", "dcpl0_data[62]", "dcpl0_data[63]", "dcpl1_data[19]",
  "dcpl1_data[20]", "dcpl1_data[21]", "dcpl1_data[22]", "dcpl1_data[23]", "dcpl1_data[24]", "dcpl1_data[25]", "dcpl1_data[26]", "dcpl1_data[27]",
  "dcpl1_data[28]", "dcpl1_data[29]", "dcpl1_data[30]", "dcpl1_data[31]", "dcpl1_data[32]", "dcpl1_data[33]", "dcpl1_data[34]", "dcpl1_data[35]",
  "dcpl1_data[36]", "dcpl1_data[37]", "dcpl1_data[38]", "dcpl1_data[39]", "dcpl1_data[40]", "dcpl1_data[41]", "dcpl1_data[42]", "dcpl1_data[43]",
  "dcpl1_data[44]", "dcpl1_data[45]", "dcpl1_data[46]", "dcpl1_data[47]", "dcpl1_data[48]", "dcpl1_data[49]", "dcpl1_data[50]", "dcpl1_data[51]",
  "dcpl1_data[52]", "dcpl1_data[53]", "dcpl1_data[54]", "dcpl1_data[55]", "dcpl1_data[56]", "dcpl1_data[57]", "dcpl1_data[58]", "dcpl1_data[59]",
  "dcpl1_data[60]", "dcpl1_data[61]", "dcpl1_data[62]", "dcpl1_data[63]", "paddr[0]", "paddr[1]",
]

# Synthesis moves these registers past the residue tables that follow them
# (strip_mod3, strip_mod5, strip_mod7 in the netlist).
[[retimed]]
registers = ["u_geometry.stage4_difference3", "u_geometry.stage4_difference5", "u_geometry.stage4_difference7"]
reason    = "synthesis retimes each strip-residue register past its table lookup, which reads only that register and the registered strip size"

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
reason = "APB reset, released through a synchroniser in apb_clk and a second one in core_clk that clears the read-back and snapshot words"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "presetn"]
to     = ["u_generation.u_core_level.first_stage", "u_generation.u_apb_level.first_stage"]
reason = "both reset levels sampled in core_clk by synchronisers of equal delay and no reset, whose outputs at one edge decide the generation's step and joint clear"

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
