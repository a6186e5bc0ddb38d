# ============================================================================
# func.sdc    functional mode constraints of the RAID mapping engine
# ============================================================================

set core_period 12.5
set apb_period  20.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk  -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.38 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# The flow leaves scan_en and test_mode free, so that shift paths get their
# hold repair together with the functional ones.
set test_inputs_free [expr {[info exists ::env(FLOW_TEST_INPUTS)] && $::env(FLOW_TEST_INPUTS) eq "free"}]

if {!$test_inputs_free} {
  # Functional mode: no shift, and each reset comes through its synchroniser.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set fabric_outputs [get_ports {hreq_ready hcpl_valid hcpl_data[*] cmd*_valid cmd*_data[*] dcpl*_ready}]
set other_outputs  [get_ports {prdata[*] pready pslverr scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 $fabric_outputs
set_load 0.010 $other_outputs

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10%.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Port budgets, counted from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set apb_io  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# Host request
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_io -max 4.4 [get_ports {hreq_valid hreq_data[*]}]
set_input_delay  {*}$core_io -min 0.0 [get_ports {hreq_valid hreq_data[*]}]
set_output_delay {*}$core_io -max 4.4 [get_ports hreq_ready]
set_output_delay {*}$core_io -min 0.0 [get_ports hreq_ready]

# ----------------------------------------------------------------------------
# Host completion
# ----------------------------------------------------------------------------

set_output_delay {*}$core_io -max 5.0 [get_ports {hcpl_valid hcpl_data[*]}]
set_output_delay {*}$core_io -min 0.0 [get_ports {hcpl_valid hcpl_data[*]}]
set_input_delay  {*}$core_io -max 5.0 [get_ports hcpl_ready]
set_input_delay  {*}$core_io -min 0.0 [get_ports hcpl_ready]

# ----------------------------------------------------------------------------
# Child commands
# ----------------------------------------------------------------------------

set_output_delay {*}$core_io -max 5.6 [get_ports {cmd*_valid cmd*_data[*]}]
set_output_delay {*}$core_io -min 0.0 [get_ports {cmd*_valid cmd*_data[*]}]
set_input_delay  {*}$core_io -max 5.6 [get_ports cmd*_ready]
set_input_delay  {*}$core_io -min 0.0 [get_ports cmd*_ready]

# ----------------------------------------------------------------------------
# Drive completions
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_io -max 5.0 [get_ports {dcpl*_valid dcpl*_data[*]}]
set_input_delay  {*}$core_io -min 0.0 [get_ports {dcpl*_valid dcpl*_data[*]}]
set_output_delay {*}$core_io -max 5.0 [get_ports dcpl*_ready]
set_output_delay {*}$core_io -min 0.0 [get_ports dcpl*_ready]

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set_input_delay  {*}$apb_io -max 9.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay  {*}$apb_io -min 0.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb_io -max 9.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_io -min 0.0 [get_ports {prdata[*] pready pslverr}]

# ----------------------------------------------------------------------------
# Test and resets, a quarter of the period
# ----------------------------------------------------------------------------

set core_quarter [expr {0.25 * $core_period}]
set apb_quarter  [expr {0.25 * $apb_period}]

set_input_delay  {*}$core_io -max $core_quarter [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_io -min 0.0           [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$apb_io  -max $apb_quarter  [get_ports scan_in[7]]
set_input_delay  {*}$apb_io  -min 0.0           [get_ports scan_in[7]]
set_output_delay {*}$core_io -max $core_quarter [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_io -min 0.0           [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb_io  -max $apb_quarter  [get_ports scan_out[7]]
set_output_delay {*}$apb_io  -min 0.0           [get_ports scan_out[7]]

set_input_delay  {*}$core_io -max $core_quarter [get_ports rst_n]
set_input_delay  {*}$core_io -min 0.0           [get_ports rst_n]
set_input_delay  {*}$apb_io  -max $apb_quarter  [get_ports presetn]
set_input_delay  {*}$apb_io  -min 0.0           [get_ports presetn]

if {$test_inputs_free} {
  # Setup from the test inputs is judged in shift mode at 40 ns. Left free at
  # 12.5 ns, they would reach the APB registers across the two clocks.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Resets
# ============================================================================

# rst_n and presetn assert asynchronously and are released through their
# synchronisers, and the generation samples both levels through two more, so
# the wire to those is bounded in place of recovery. As clocked ports they keep
# their removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]

if {$test_inputs_free} {
  # In test mode each synchroniser's bypass passes its port to every reset
  # pin of its domain. Sign-off times that path in shift mode, against 40 ns.
  # Here the bound above would leave it 2.9 ns past the input delay and the
  # mean clock arrival for a tree of 13,000 pins (trial c4), so the flow
  # leaves its setup to shift mode.
  set reset_bypass [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2*" {u_core_reset/* u_apb_reset*/*}]
  set_false_path -setup -from [get_ports {rst_n presetn}] -through [get_pins -of_objects $reset_bypass -filter "direction == output"]
}

# presetn is timed against apb_clk, and its paths into core_clk, which end at
# u_apb_reset_core and at the generation's synchroniser, are asynchronous.
set_false_path -hold -from [get_ports presetn] -to [get_clocks core_clk]

# ============================================================================
# APB and core crossings
# ============================================================================

# Toggles of the command channel (request, acknowledge, core ready and the
# generation qualifier) enter the first stage of a two-flop synchroniser.
set sync_inputs [get_pins */first_stage*/D]

# Command words held stable on the APB side while the request travels.
set apb_held_words [get_cells {*/map_cmd* */held_snapshot*}]

# APB registers that take the core's read-back, counter snapshot and reset
# generation words, each read only while its qualifier says they are stable.
set apb_word_capture [get_cells {*/prdata* */generation_held*}]

# Each crossing is bounded to one core period, with the clock tree left out.
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
# The synchroniser takes any hold violation as metastability it resolves.
set_false_path -hold -to $sync_inputs

# The held words are sampled only after the synchronised request is seen.
set_max_delay $core_period -ignore_clock_latency -from $apb_held_words -to [get_clocks core_clk]
# The words are stable long before and after the core samples them.
set_false_path -hold -from $apb_held_words -to [get_clocks core_clk]

# Core words are read on the APB side only while their qualifier says stable.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $apb_word_capture
# The words are stable long before and after the APB side samples them.
set_false_path -hold -from [get_clocks core_clk] -to $apb_word_capture

# ============================================================================
# Macro pins
# ============================================================================

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# The flow reads a view without it, where the view's default of 0.5 ns then
# holds those pins. OpenSTA sets a limit on the design only, so this one is
# the cells' own default, 1.5 ns; a design-wide 0.5 ns took repair_design
# over an hour for 9,071 slew faults at placement.
set_max_transition 1.50 [current_design]
