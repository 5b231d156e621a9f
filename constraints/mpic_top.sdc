# mpic_top constraints, in ps and fF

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

# APB clock
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks apb_pclk]

# Test controls
# Function runs with scan shift and the reset bypass off, and shift holds both on.
set_case_analysis [dict get {func 0 shift 1} $mpic_mode] [get_ports {test_mode scan_en}]

# Variation and design rules
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition $max_transition [current_design]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {sym_out_valid sym_out_x* sym_out_y*}]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# Port budgets
source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival clk_sym]
set apb_outside [at_mean_arrival apb_pclk]

# Symbols in and out
# In shift the symbol ports carry no traffic, so they take the 30% of the slow cycle that other ports get.
if {$mpic_mode eq "func"} {
    set symbol_in 450
    set symbol_out 500
} else {
    set symbol_in [expr {0.3 * $sym_period}]
    set symbol_out $symbol_in
}
set symbol_inputs [get_ports {sym_in_valid sym_in_x* sym_in_y*}]
set_input_delay {*}$sym_outside -max $symbol_in $symbol_inputs
set_input_delay {*}$sym_outside -min 0 $symbol_inputs
set symbol_outputs [get_ports {sym_out_valid sym_out_x* sym_out_y*}]
set_output_delay {*}$sym_outside -max $symbol_out $symbol_outputs
set_output_delay {*}$sym_outside -min 0 $symbol_outputs

# APB
set apb_budget 4500
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test
# Chains 0 to 15 run on the symbol clock and chain 16 on the APB clock.
set sym_test_budget [expr {0.3 * $sym_period}]
set sym_test_inputs {test_mode scan_en}
set sym_test_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend sym_test_inputs "scan_in\[$chain\]"
    lappend sym_test_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$sym_outside -max $sym_test_budget [get_ports $sym_test_inputs]
set_input_delay {*}$sym_outside -min 0 [get_ports $sym_test_inputs]
set_output_delay {*}$sym_outside -max $sym_test_budget [get_ports $sym_test_outputs]
set_output_delay {*}$sym_outside -min 0 [get_ports $sym_test_outputs]

set apb_test_budget [expr {0.3 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Resets
# Both resets are asserted asynchronously and released through their own synchronizers, so we bound the
# wire from each pin instead of timing it against a clock. In shift the pins pass the synchronizers' bypass
# into the reset tree, and apb_presetn also reaches the APB outputs through the read mux, so its bound there
# holds that wire and the 4.5 ns that the APB outputs leave outside.
set reset_bound [dict get {func 1000 shift 6000} $mpic_mode]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_sym_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_sym_n apb_presetn}]

# Clock crossings
# Configuration goes from APB to the symbol clock in a toggle handshake whose data register is held until
# the toggle is seen, so the path is bounded to one symbol cycle instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_sym]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_sym]

# Snapshots, the busy flag and the configuration acknowledge return the same way, so they take the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks apb_pclk]
