# Projector top constraints

# Times in ps and loads in fF, whichever Liberty is read first
set_cmd_units -time ps -capacitance fF

# The per-mode files set ::constraint_mode; without it this file serves the flow, with scan_en free
if {![info exists ::constraint_mode]} {
  set ::constraint_mode flow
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

# The map SRAMs have a typical view only, so their delays and checks take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x32]

# Mode: scan_en selects functional capture (0) or scan shift (1); the flow leaves it free to time both
if {$::constraint_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::constraint_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Link word bits 62:47 are zero (Interface, section Link word). Each tile ties them, and its timing view has no arc
# to a tied output, so the constant is stated here to keep those link ports from reading as unconstrained.
for {set bit 47} {$bit <= 62} {incr bit} {
  set_case_analysis 0 [get_pins u_tile_*/lnk_data\[$bit\]]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {trk*_valid trk*_sof trk*_eof trk*_data* scan_in*}]
set data_outputs [get_ports {lnk*_valid lnk*_sof lnk*_eof lnk*_data* stat_err* scan_out*}]
if {$::constraint_mode eq "shift"} {
  set input_max 3000
  set output_max 3000
} else {
  set input_max 470
  set output_max 420
}
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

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

# In the flow only: the scan inputs reach only the scan flops' SI pins, which load only while scan_en is high, in
# shift at 10 ns; their setup gets the same ten functional cycles. Timed in one functional cycle, a scan input's
# 470 ps budget left no room for the hold buffers that its path to a flop clocked late needs (RSZ-0064 at global
# route, top-grt-2). The hold check stays at the launching edge, and the shift mode times both at 10 ns.
if {$::constraint_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_in*]
  set_multicycle_path -hold 9 -from [get_ports scan_in*]
}

# Reset
# rst_n is asynchronous at the pin and meets only the two-flop synchroniser, so it has no input delay;
# the bound keeps the pin's route short and the hold check, which no asynchronous edge can honour, is cut
set_max_delay -ignore_clock_latency 470 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
