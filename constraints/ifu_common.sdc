# ============================================================================
# ifu_common.sdc
# Clocks, port budgets and crossings of the IFU
# ============================================================================

# The mode file sets core_period, ahb_period, port_budget (func or shift),
# scan_mode_state and scan_enable_state (0, 1, or empty to leave scan_en free)
# before it sources this one. Times are in ps, loads in fF.

source /opt/signoff/sdc.tcl

proc ifu_ports {direction patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction} {
        lappend found $port
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ahb_clk  -period $ahb_period  [get_ports ahb_hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode is static in every mode: 0 in functional, 1 in scan shift.
set_case_analysis $scan_mode_state [get_ports scan_mode]

if {$scan_enable_state ne ""} {
  # scan_en selects the mode: 0 for functional capture, 1 for shift.
  set_case_analysis $scan_enable_state [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram Liberty has a typical view only, so its arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every path between the clocks ends on the first stage of an ifu_sync, or on
# data held stable by a handshake through one. The bound of one core period
# keeps the skew of a bus crossing below the synchronizer latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# The same bound for the AHB side into the core (control values and requests).
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# A crossing is sampled asynchronously, so its hold check is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# The same for crossings from the AHB side into the core.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ahb_hresetn are asynchronous and reach only ifu_reset_sync first
# stages, the reset mux in scan mode and the gate that holds axi_arvalid low
# while rst_n is low, so they get a bound, not a budget. The bound of one
# period less the output delay also covers the path from rst_n to axi_arvalid.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ahb_hresetn}]

# Asserted asynchronously and held for 8 cycles, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]
set ahb_edge  [at_mean_arrival ahb_clk]

set core_inputs  [ifu_ports input  {axi_* redirect_* resolve_* dispatch_* load_return_*}]
set core_outputs [ifu_ports output {axi_* dispatch_* load_return_*}]
set ahb_inputs   [ifu_ports input  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs  [ifu_ports output {ahb_*}]

if {$port_budget eq "func"} {
  set_input_delay  {*}$core_edge -max 555 [ifu_ports input  {axi_*}]
  set_input_delay  {*}$core_edge -min 0   [ifu_ports input  {axi_*}]
  set_output_delay {*}$core_edge -max 555 [ifu_ports output {axi_*}]
  set_output_delay {*}$core_edge -min 0   [ifu_ports output {axi_*}]

  set_input_delay  {*}$core_edge -max 600 [ifu_ports input  {redirect_* resolve_*}]
  set_input_delay  {*}$core_edge -min 0   [ifu_ports input  {redirect_* resolve_*}]

  set_input_delay  {*}$core_edge -max 600 [ifu_ports input  {dispatch_*}]
  set_input_delay  {*}$core_edge -min 0   [ifu_ports input  {dispatch_*}]
  set_output_delay {*}$core_edge -max 390 [ifu_ports output {dispatch_*}]
  set_output_delay {*}$core_edge -min 0   [ifu_ports output {dispatch_*}]

  set_input_delay  {*}$core_edge -max 500 [ifu_ports input  {load_return_*}]
  set_input_delay  {*}$core_edge -min 0   [ifu_ports input  {load_return_*}]
  set_output_delay {*}$core_edge -max 500 [ifu_ports output {load_return_*}]
  set_output_delay {*}$core_edge -min 0   [ifu_ports output {load_return_*}]

  set_input_delay  {*}$ahb_edge  -max 1000 $ahb_inputs
  set_input_delay  {*}$ahb_edge  -min 0    $ahb_inputs
  set_output_delay {*}$ahb_edge  -max 1000 $ahb_outputs
  set_output_delay {*}$ahb_edge  -min 0    $ahb_outputs
} else {
  set_input_delay  {*}$core_edge -max [expr {0.5 * $core_period}] $core_inputs
  set_input_delay  {*}$core_edge -min 0                           $core_inputs
  set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_outputs
  set_output_delay {*}$core_edge -min 0                           $core_outputs

  set_input_delay  {*}$ahb_edge  -max [expr {0.5 * $ahb_period}]  $ahb_inputs
  set_input_delay  {*}$ahb_edge  -min 0                           $ahb_inputs
  set_output_delay {*}$ahb_edge  -max [expr {0.5 * $ahb_period}]  $ahb_outputs
  set_output_delay {*}$ahb_edge  -min 0                           $ahb_outputs
}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on core_clk and chain 7 on ahb_clk. The scan controls
# are timed on core_clk, and reach the AHB registers as a bounded crossing.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_controls     [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                           $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0                           $core_scan_outputs

set_input_delay  {*}$ahb_edge  -max [expr {0.5 * $ahb_period}]  [get_ports {scan_in[7]}]
set_input_delay  {*}$ahb_edge  -min 0                           [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_edge  -max [expr {0.5 * $ahb_period}]  [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_edge  -min 0                           [get_ports {scan_out[7]}]

set_input_delay  {*}$core_edge -max [expr {0.5 * $core_period}] $scan_controls
set_input_delay  {*}$core_edge -min 0                           $scan_controls
