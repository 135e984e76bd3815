# Elda tile constraints

# Select the mode from SIGNOFF_MODE. Without it the flow mode applies: the
# functional clock with scan_en and test_mode free, so that the flow repairs
# the scan paths too and the timing views keep every arc.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "elda_tile.sdc: unknown mode $sdc_mode (func, shift or flow)"
}

# Period and port budgets by mode
if {$sdc_mode eq "shift"} {
  set period 10000
  set input_budget 4500
  set output_budget 5200
} else {
  set period 941
  set input_budget 450
  set output_budget 520
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {$sdc_mode eq "func"} {
  # Scan enable and test mode are tied low in functional operation, so scan
  # paths and forced-open clock gates are not timed in this mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift runs with every flop on its scan input and every clock gate
  # forced open by test mode.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views are written with CLOCK_PORT_DRIVER=0, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::env(CLOCK_PORT_DRIVER)] || $::env(CLOCK_PORT_DRIVER)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast bus from the column launch or repeater register south of the tile
set bcast_inputs [get_ports {bcast_valid bcast_kind bcast_first bcast_last bcast_tile[*] bcast_data[*]}]
set_input_delay {*}$outside -max $input_budget $bcast_inputs
set_input_delay {*}$outside -min 0 $bcast_inputs

# Result chain from the north neighbour's hop register
set result_inputs [get_ports {result_in_valid result_in_tile[*] result_in_ray_id[*] result_in_found result_in_tri_id[*] result_in_t[*] result_in_u[*] result_in_v[*]}]
set_input_delay {*}$outside -max $input_budget $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max $output_budget [get_ports result_in_ready]
set_output_delay {*}$outside -min 0 [get_ports result_in_ready]

# Result chain to the south neighbour's hop register or the strip's merge
set result_outputs [get_ports {result_out_valid result_out_tile[*] result_out_ray_id[*] result_out_found result_out_tri_id[*] result_out_t[*] result_out_u[*] result_out_v[*]}]
set_output_delay {*}$outside -max $output_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max $input_budget [get_ports result_out_ready]
set_input_delay {*}$outside -min 0 [get_ports result_out_ready]

# Reset and tile index from the strip
set control_inputs [get_ports {rst_n tile_index[*]}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
# Allow tile_index two periods. The top ties each tile's index pins to tie
# cells, and its floorplan script stops (FLW-0911) unless every bit is tied,
# so no path from these pins ever switches.
set_max_delay [expr {2 * $period}] -from [get_ports {tile_index[*]}]
# Skip hold on tile_index likewise.
set_false_path -hold -from [get_ports {tile_index[*]}]

# Scan ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
