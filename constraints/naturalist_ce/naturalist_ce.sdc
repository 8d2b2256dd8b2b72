# Naturalist-CE top level constraints

# Mode table
# The mode file that sources this one sets mode to func, shift, capture,
# bist or flow. The flow mode is func with scan_en left free, so that the
# flow repairs hold on the shift paths as well.
set clk_period [dict get {func 1000 shift 10000 capture 1000 bist 1000 flow 1000} $mode]
set hclk_period [dict get {func 2000 shift 10000 capture 2000 bist 2000 flow 2000} $mode]
set tck_period 20000
set scan_mode_value [dict get {func 0 shift 1 capture 1 bist 0 flow 0} $mode]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because it has only a typical view. The macro is
# seen only where the slices are read as netlists, as in flat timing.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Design rules
# The slice views give their input pins no slew limit, so without a design
# limit the flow left bist_start unbuffered across the spine, at 4 ns of
# slew at slice 3 (run naturalist_ce_place_3). Every pin gets the scan
# flip-flop's 320 ps.
set_max_transition 320 [current_design]

# Test controls
# scan_mode selects the reset bypass and is never switched while a clock
# runs, so every mode holds it.
# Hold scan_mode static at the mode's value
set_case_analysis $scan_mode_value [get_ports scan_mode]

# scan_en is low in function, capture and BIST. Shift leaves it free, so
# that its transition is timed from the port to every SE pin and clock-gate
# test enable, in the top and through the slice views, at the shift period
# against the 40% budget under Scan below. The flow leaves it free as well.
if {$mode ni {shift flow}} {
    # Hold scan_en low in function, capture and BIST
    set_case_analysis 0 [get_ports scan_en]
}

# The tester holds the core and register resets inactive during at-speed
# capture. Reset logic is exercised by shift-speed patterns.
if {$mode eq "capture"} {
    # Hold rst_n inactive during capture
    set_case_analysis 1 [get_ports rst_n]
    # Hold hresetn inactive during capture
    set_case_analysis 1 [get_ports hresetn]
}

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival hclk]
set tap_clock [at_mean_arrival tck]

# Record streams
set stream_inputs [get_ports {s0_axis_tdata* s0_axis_tvalid s0_axis_tlast s1_axis_tdata* s1_axis_tvalid s1_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s0_axis_tready s1_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_clock -max 450 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 400 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Register port
set ahb_inputs [get_ports {hsel hwrite hready htrans* hsize* hburst* hprot* haddr* hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$register_clock -max 1000 $ahb_inputs
set_input_delay {*}$register_clock -min 0 $ahb_inputs
set_output_delay {*}$register_clock -max 900 $ahb_outputs
set_output_delay {*}$register_clock -min 0 $ahb_outputs

# TAP
# The tester drives tms and tdi and samples tdo and tdo_en on rising tck.
# tdo and tdo_en leave falling-edge registers, so they have half a period.
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_clock -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_clock -min 0 [get_ports {tdo tdo_en}]

# Scan
# Each top chain starts with its hclk segment, so scan_in is timed from the
# register port's clock. Timed from clk, its path to the first hclk
# flip-flop counted as a clk to hclk crossing, whose bound ignores the
# registers' clock latency but not the input's reference pin, and missed by
# 287 ps in function (top sign-off of run naturalist_ce_route_1).
# Each budget is 40% of its own clock's period.
set scan_budget [expr {0.4 * $clk_period}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $scan_budget $scan_controls
set_input_delay {*}$core_clock -min 0 $scan_controls
set scan_in_budget [expr {0.4 * $hclk_period}]
set_input_delay {*}$register_clock -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$register_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# The flow leaves scan_en free so that the shift paths get hold repair. It
# changes only at the shift rate and is held through every at-speed pulse,
# so rather than buffer its 17,000 loads across the die for one clk cycle,
# the flow gives its paths what shift leaves them: the shift period of ten
# clk cycles less the 40% input budget there. The bound counts this mode's
# own input delay, so it is that delay more.
if {$mode eq "flow"} {
    # Give scan_en paths the shift mode's 6 ns on chip, to registers on clk and hclk alike
    set shift_period [expr {10 * $clk_period}]
    set_max_delay [expr {0.6 * $shift_period + $scan_budget}] -from [get_ports scan_en]
}

# Resets
# Give each reset a zero input delay on its own clock, so that the bounds
# below measure the delay on chip alone. A reference pin would add the
# tree's latency to the launch, which -ignore_clock_latency leaves in place
# for an input delay (rst_n to s0_axis_tready missed by 757 ps at SS once
# the tree was built, run naturalist_ce_route_1).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_n reaches the clear pins of the reset synchronizers, the flip-flops
# through the synchronizer bypass in shift, and it forces s0_axis_tready,
# s1_axis_tready and m_axis_tvalid low at the pins without a clock edge, so
# no beat completes on the edge at which the core reset takes effect. Its
# release is asynchronous and taken by the synchronizers, so no hold or
# removal check applies. Capture holds rst_n and hresetn.
#
# hresetn clears the register port's synchronizer, and at the pin it also
# clears the flag of a data phase in progress, synchronously, so that a
# transfer on the first hclk edge after the release is taken. The AMBA 3
# AHB-Lite specification (Reset) releases HRESETn just after a rising edge
# of HCLK, so its paths get what the AHB inputs keep on chip: the hclk
# period less their 1.0 ns budget and the setup uncertainty. The bus is IDLE
# in reset, so the flag takes 0 at the release edge with either value of the
# pin (make verif-bus-reset-hold), and its hold check is dropped with the
# synchronizer's.
if {$mode ne "capture"} {
    # Bound the asynchronous assertion of rst_n by one clk period
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    # Drop the hold and removal checks of the asynchronous rst_n
    set_false_path -hold -from [get_ports rst_n]
    # Bound hresetn by what the AHB inputs keep of the hclk period
    set_max_delay [expr {$hclk_period - 1000 - 30}] -ignore_clock_latency -from [get_ports hresetn]
    # Drop the hold and removal checks of hresetn
    set_false_path -hold -from [get_ports hresetn]
}

# Bound trst_n by half a tck period in every mode, since the TAP clears
# its registers asynchronously and has no synchronizer
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_ports trst_n]
# Drop the hold and removal checks of the asynchronous trst_n
set_false_path -hold -from [get_ports trst_n]

# Clock domain crossings
# The three clocks are asynchronous outside shift. Every crossing goes
# through a two-stage synchronizer or is data held stable by a request and
# acknowledge handshake. Each is bounded by the faster clock's period, so a
# held word settles before its synchronized request, and has no hold check,
# which no crossing can meet.

# Cross between clk and hclk. In shift they run in phase at one period and
# are timed as one clock.
if {$mode ne "shift"} {
    # Bound clk to hclk crossings by one clk period
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # Drop the hold check of the asynchronous clk to hclk crossings
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    # Bound hclk to clk crossings by one clk period
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # Drop the hold check of the asynchronous hclk to clk crossings
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# Cross between tck and clk, asynchronous in every mode
# Bound tck to clk crossings by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Drop the hold check of the asynchronous tck to clk crossings
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Bound clk to tck crossings by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Drop the hold check of the asynchronous clk to tck crossings
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
