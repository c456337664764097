# Speed grade 2 (1.1875 GHz): the released constraints with two changes, the period of clk (842 ps) and the
# output delay of in_ready (337 ps, 40% of the period). The equalizer inputs keep 376 ps and the demapper outputs
# 424 ps, the specification's budgets. Releases 1.0 to 1.2 read cpe_slice.sdc, which stays as released.

# MODE

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "cpe_slice_grade2.sdc: mode $mode is neither func nor shift"
}

# CLOCKS

set core_period 842
set test_period 10000

if {$mode eq "func"} {
    create_clock -name clk -period $core_period [get_ports clk]
    set clock clk
    set period $core_period
} else {
    create_clock -name scan_clk -period $test_period [get_ports scan_clk]
    set clock scan_clk
    set period $test_period
}
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# CLOCK SELECT AND SCAN ENABLE

# scan_mode selects the root clock: low passes clk, high passes scan_clk. Holding it per mode leaves one clock in the
# tree, so the two clocks never meet on a path.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]

# scan_en is low in functional operation and high through scan shift, where it opens every clock gate.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, so its own delays take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# PORT DRIVE AND LOAD

# The timing views are written with TIMING_VIEWS set, and then without the driving cell, so that no arc of the
# timing model holds the driver's delay.
if {![info exists ::TIMING_VIEWS] || !$::TIMING_VIEWS} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, once the tree is built.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

if {$mode eq "func"} {
    # EQUALIZER INTERFACE
    set equalizer_inputs [get_ports {rst_n in_valid in_mark in_sof in_data*}]
    set_input_delay {*}$outside -max 376 $equalizer_inputs
    set_input_delay {*}$outside -min 0 $equalizer_inputs
    set_output_delay {*}$outside -max 337 [get_ports in_ready]
    set_output_delay {*}$outside -min 0 [get_ports in_ready]

    # DEMAPPER INTERFACE
    set demapper_outputs [get_ports {out_valid out_mark out_sof out_data*}]
    set_output_delay {*}$outside -max 424 $demapper_outputs
    set_output_delay {*}$outside -min 0 $demapper_outputs

    # TESTER
    set tester_delay [expr {0.4 * $period}]
    set tester_inputs [get_ports {scan_clk scan_mode scan_en scan_in*}]
    set_input_delay {*}$outside -max $tester_delay $tester_inputs
    set_input_delay {*}$outside -min 0 $tester_inputs
    set_output_delay {*}$outside -max $tester_delay [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
    # TESTER AND ALL OTHER PORTS
    set tester_delay [expr {0.4 * $period}]
    set shift_inputs [get_ports {clk rst_n in_valid in_mark in_sof in_data* scan_mode scan_en scan_in*}]
    set_input_delay {*}$outside -max $tester_delay $shift_inputs
    set_input_delay {*}$outside -min 0 $shift_inputs
    set_output_delay {*}$outside -max $tester_delay [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}
