# Region tile constraints

# Times in ps and loads in fF, whichever Liberty is read first
set_cmd_units -time ps -capacitance fF

# The per-mode files set ::constraint_mode; without it this file serves the flow, with scan_en free
if {![info exists ::constraint_mode]} {
  set ::constraint_mode flow
}
if {![info exists ::clock_port_driven]} {
  set ::clock_port_driven 1
}

# Clock
if {$::constraint_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 941
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode: scan_en selects functional capture (0) or scan shift (1); the flow leaves it free to time both
if {$::constraint_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::constraint_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$::clock_port_driven} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {bus_valid* bus_sof bus_eof bus_cfg bus_data* tile_id* rst_n scan_in*}]
set tile_outputs [get_ports {lnk_valid lnk_sof lnk_eof lnk_data* scan_out*}]
if {$::constraint_mode eq "shift"} {
  set input_max 4000
  set output_max 4000
} else {
  set input_max 525
  set output_max 580
}
set_input_delay {*}$outside -max $input_max $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $output_max $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# scan_en takes the scan input's budget. In func and shift it is held by case analysis, but the flow leaves it free, and
# without a delay its paths to the scan flops' and clock gates' SE pins would go untimed and unrepaired.
set_input_delay {*}$outside -max $input_max [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# In the flow only: scan_en changes between shift cycles of 10 ns, never between two functional edges, so its paths get
# the ten functional cycles that fit in one shift cycle for setup, and keep the hold check at the launching edge
if {$::constraint_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

