# mpic_part constraints, in ps and fF

proc mpic_setting {name default allowed} {
    if {[info exists ::$name]} {
        set value [set ::$name]
    } elseif {[info exists ::env($name)]} {
        set value $::env($name)
    } else {
        set value $default
    }
    if {$value ni $allowed} {
        error "$name is $value, one of $allowed expected"
    }
    return $value
}

# Mode and revision
# The production revision keeps the base clocks and tightens hold and slew for the aging guard band.
set mpic_mode [mpic_setting MPIC_MODE func {func shift}]
set mpic_revision [mpic_setting MPIC_REVISION base {base production}]
set hold_uncertainty [dict get {base 5 production 10} $mpic_revision]
set max_transition [dict get {base 150 production 110} $mpic_revision]

# Symbol clock
set sym_period [dict get {func 1000 shift 10000} $mpic_mode]
create_clock -name clk_sym -period $sym_period [get_ports clk_sym]
set_clock_uncertainty -setup 30 [get_clocks clk_sym]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_sym]

# Test controls
# Function runs with scan shift and the reset bypass off, and shift holds both on.
set_case_analysis [dict get {func 0 shift 1} $mpic_mode] [get_ports {test_mode scan_en}]

# Variation and design rules
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition $max_transition [current_design]

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {sym_out_x* sym_out_y*}]
set_load 5 [get_ports {loop_pd* acc_data* stat_flips* scan_out*}]

# Port budgets
# Every input is registered at its pin and every output leaves a register, and the top drives and captures
# them from registers beside each pair of partitions. We give the top 65% of the cycle for those wires
# and keep 35% for the short paths inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sym]
set port_budget [expr {0.65 * $sym_period}]

# Symbols
set symbol_inputs [get_ports {sym_in_valid sym_in_x* sym_in_y*}]
set_input_delay {*}$outside -max $port_budget $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs
set symbol_outputs [get_ports {sym_out_x* sym_out_y*}]
set_output_delay {*}$outside -max $port_budget $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# Spine: block, loop, table and control
set spine_inputs [get_ports {rst_sym_n blk_start loop_cos* loop_sin* tbl_wr_* cfg_cancel_en cfg_acc_en}]
set_input_delay {*}$outside -max $port_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports {loop_pd* acc_data* stat_flips*}]
set_output_delay {*}$outside -max $port_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Test
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $port_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
