# ============================================================================
# rim.sdc : repair trial constraints with transition limits
# ============================================================================

# Trial copy of release 1.2's constraints/rim.sdc, for run 025's repair
# trial only. The flow reads it through SDC_FILE.

if {![info exists ::env(RIM_MODE)] || $::env(RIM_MODE) ni {func shift}} {
    error "rim.sdc: RIM_MODE must be func or shift"
}
set mode $::env(RIM_MODE)

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
    set dsp_period  8.333
    set hclk_period 10.0
} else {
    set dsp_period  40.0
    set hclk_period 40.0
}

create_clock -name clk_dsp -period $dsp_period  [get_ports clk_dsp]
create_clock -name hclk    -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Transition limits
# ============================================================================

set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

set test_level [expr {$mode eq "shift" ? 1 : 0}]

# Scan enable is held at its mode's level, so functional mode times capture
# paths only and shift mode times the chains only.
set_case_analysis $test_level [get_ports scan_en]

# Test mode bypasses the reset synchronizers and holds the macro enables off.
# It is low in functional mode and high during shift.
set_case_analysis $test_level [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set west_out  [get_ports s_axis_tready]
set east_out  [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set north_out [get_ports {hrdata[*] hreadyout hresp irq}]
set south_out [get_ports {scan_out[*] bist_done bist_fail}]

set_load 0.010 $west_out
set_load 0.020 $east_out
set_load 0.010 $north_out
set_load 0.010 $south_out

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set dsp_outside  [at_mean_arrival clk_dsp]
set hclk_outside [at_mean_arrival hclk]

if {$mode eq "func"} {
    set west_budget  3.7
    set east_budget  4.2
    set north_budget 5.0
} else {
    set west_budget  [expr {0.25 * $dsp_period}]
    set east_budget  [expr {0.25 * $dsp_period}]
    set north_budget [expr {0.25 * $hclk_period}]
}
set south_dsp_budget  [expr {0.25 * $dsp_period}]
set south_hclk_budget [expr {0.25 * $hclk_period}]

# West stream, clk_dsp
set west_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$dsp_outside -max $west_budget $west_in
set_input_delay  {*}$dsp_outside -min 0.0          $west_in
set_output_delay {*}$dsp_outside -max $west_budget $west_out
set_output_delay {*}$dsp_outside -min 0.0          $west_out

# East stream, clk_dsp
set east_in [get_ports m_axis_tready]
set_input_delay  {*}$dsp_outside -max $east_budget $east_in
set_input_delay  {*}$dsp_outside -min 0.0          $east_in
set_output_delay {*}$dsp_outside -max $east_budget $east_out
set_output_delay {*}$dsp_outside -min 0.0          $east_out

# North AHB-Lite, hclk
set north_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay  {*}$hclk_outside -max $north_budget $north_in
set_input_delay  {*}$hclk_outside -min 0.0           $north_in
set_output_delay {*}$hclk_outside -max $north_budget $north_out
set_output_delay {*}$hclk_outside -min 0.0           $north_out

# South test and BIST, clk_dsp except scan chain 7 on hclk
set south_dsp_in [get_ports {rst_dsp_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] bist_start}]
set south_dsp_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] bist_done bist_fail}]
set_input_delay  {*}$dsp_outside -max $south_dsp_budget $south_dsp_in
set_input_delay  {*}$dsp_outside -min 0.0               $south_dsp_in
set_output_delay {*}$dsp_outside -max $south_dsp_budget $south_dsp_out
set_output_delay {*}$dsp_outside -min 0.0               $south_dsp_out

set_input_delay  {*}$hclk_outside -max $south_hclk_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_outside -min 0.0                [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max $south_hclk_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0                [get_ports {scan_out[7]}]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rst_dsp_n reaches only its two-flop synchronizer (and, in test mode, the
# bypass), so its delay is bounded to one clk_dsp period, with no hold check.
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports rst_dsp_n]

# Hold is not checked on the asynchronous reset input, whose release the
# synchronizer resolves.
set_false_path -hold -from [get_ports rst_dsp_n]

# bist_start is asynchronous and enters through a two-flop synchronizer, so
# its delay is bounded to one clk_dsp period.
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports bist_start]

# Hold is not checked on bist_start, which the synchronizer resolves.
set_false_path -hold -from [get_ports bist_start]

# ============================================================================
# Clock-domain crossings
# ============================================================================

# hclk to clk_dsp crosses through two-flop synchronizers or as held data that
# a synchronized handshake qualifies, so each path is bounded by one clk_dsp
# period regardless of clock latency.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks hclk] -to [get_clocks clk_dsp]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]

# clk_dsp to hclk crosses the same way, bounded by one hclk period.
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk_dsp] -to [get_clocks hclk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
