# Elda-RTU top constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "elda_rtu.sdc: unknown mode $sdc_mode (func, shift or flow)"
}

# Periods by mode
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set apb_period 10000
} else {
  set core_period 941
  set apb_period 5000
}

# Core and APB clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$sdc_mode eq "func"} {
  # Hold scan enable low: functional operation never shifts the chains.
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode low, so the clock gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Hold scan enable high: every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode high, so every clock gate is forced open during shift.
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views are written with CLOCK_PORT_DRIVER=0, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::env(CLOCK_PORT_DRIVER)] || $::env(CLOCK_PORT_DRIVER)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Rays and leaf commands, west edge
set west_inputs [get_ports {ray_valid ray_id[*] ray_data[*] cmd_valid cmd_data[*]}]
set west_outputs [get_ports {ray_ready cmd_ready}]
set_input_delay {*}$core_edge -max 376 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 376 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# Triangle fill, north edge
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core_edge -max 470 $fill_inputs
set_input_delay {*}$core_edge -min 0 $fill_inputs
set_output_delay {*}$core_edge -max 470 [get_ports fill_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_ready]

# Hit return, east edge
set hit_outputs [get_ports {hit_valid hit_ray_id[*] hit_found hit_tri_id[*] hit_t[*] hit_u[*] hit_v[*]}]
set_output_delay {*}$core_edge -max 423 $hit_outputs
set_output_delay {*}$core_edge -min 0 $hit_outputs
set_input_delay {*}$core_edge -max 423 [get_ports hit_ready]
set_input_delay {*}$core_edge -min 0 [get_ports hit_ready]

# APB, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 2500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Functional ports during shift
if {$sdc_mode eq "shift"} {
  set functional_inputs [concat $west_inputs $fill_inputs [get_ports hit_ready] $apb_inputs]
  set functional_outputs [concat $west_outputs [get_ports fill_ready] $hit_outputs $apb_outputs]
  # Ignore the functional inputs in shift mode: the tester holds them, and
  # every flop takes its scan input.
  set_false_path -from $functional_inputs
  # Ignore the functional outputs in shift mode: the tester strobes only scan_out.
  set_false_path -to $functional_outputs
}

# Scan ports
# The stitch puts the pclk flops on the last chain, so its ports are timed
# on pclk and no chain path crosses the clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set apb_chain [expr {[llength $scan_inputs] - 1}]
set core_chains {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set apb_scan_inputs [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_outputs [get_ports "scan_out\[$apb_chain\]"]
set_input_delay {*}$core_edge -max 3000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 3000 $apb_scan_inputs
set_input_delay {*}$apb_edge -min 0 $apb_scan_inputs
set_output_delay {*}$apb_edge -max 3000 $apb_scan_outputs
set_output_delay {*}$apb_edge -min 0 $apb_scan_outputs
if {$sdc_mode eq "func"} {
  # Ignore scan_in outside shift mode: scan_en is low, so no flop takes it.
  set_false_path -from $scan_inputs
  # Ignore scan_out outside shift mode: nothing observes the chains then.
  set_false_path -to $scan_outputs
} elseif {$sdc_mode eq "flow"} {
  # The flow's one mode leaves scan_en free and runs at the functional
  # period, where the shift budgets of 3000 ps cannot be met. Keep the scan
  # ports' hold checks, so that hold repair pads them as shift mode needs,
  # and drop only their setup checks, which shift mode times at its own
  # period. With both checks dropped, no stage padded them, and shift-mode
  # hold missed by 60.6 ps at SS on the scan_in ports (run top-25).
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs
}

# Raw resets
set crossing_bound $core_period
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]
set raw_resets [get_ports {rst_n presetn}]
# Bound rst_n and presetn to one core period. Both are asynchronous inputs
# that feed only two-flop synchronisers.
set_max_delay $crossing_bound -ignore_clock_latency -from $raw_resets
# Skip hold on the raw resets, which have no clock to hold against.
set_false_path -hold -from $raw_resets

# Clock domain crossings, in shift mode too: there the clocks share a period
# and phase at the pins but not their trees, and no scan chain crosses
# between them.
# Bound clk to pclk paths to one core period. The clocks are asynchronous,
# and every such path ends in a synchroniser or in held data that a
# synchronised flag qualifies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk to clk paths likewise.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Skip hold from clk to pclk, which has no fixed phase to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Skip hold from pclk to clk likewise.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
