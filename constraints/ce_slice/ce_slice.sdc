# Slice constraints

# Mode table
# The mode file that sources this one sets mode to func, shift, capture,
# bist, flow or views. The flow mode is func with scan_en left free, so that
# the flow repairs hold on the shift paths as well. The views mode is the
# flow mode without a driving cell on the inputs, for the timing views of
# the top. The slice has no scan_mode or reset bypass, so capture times the
# same paths as func.
set clk_period [dict get {func 1000 shift 10000 capture 1000 bist 1000 flow 1000 views 1000} $mode]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because it has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# scan_en is low in func, capture and bist. Shift leaves it free, so that
# its transition is timed from the port to every SE pin and clock-gate test
# enable at the shift period, against the 40% budget under Scan below; with
# it free, shift times the D inputs at the shift period too. The flow and
# the views leave it free as well.
if {$mode ni {shift flow views}} {
    # Hold scan_en low in func, capture and bist
    set_case_analysis 0 [get_ports scan_en]
}

# Hold bist_start high in bist, as it stays for the whole March run. The
# slice registers it before the macro multiplexers, so both sides of them
# are still timed in bist, as in func.
if {$mode eq "bist"} {
    set_case_analysis 1 [get_ports bist_start]
}

# Boundary drive and load
# A timing view counts the driving cell into every arc, and the top then
# adds its own driver again, so the views leave it out.
if {$mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Spine ports
# The top launches every slice input from a spine register at the slice's
# column and captures every output in one. Of the 970 ps left after setup
# uncertainty, the top's side of such a path needs about 200 ps at SS:
# clock-to-output or setup (about 55 ps), up to 60 um of spine wire with
# one repeater (about 90 ps) and the 30 ps allowed between the spine
# registers and the slice's mean register arrival. A budget of 350 ps gives
# the top 150 ps of margin and leaves the slice 620 ps between its port and
# its own port register, which is ample for the wire across the logic band.
set spine_budget 350
set spine_inputs [get_ports {rst_n in0_valid in0_data* in0_index* in0_end in1_valid in1_data* in1_index* in1_end out_credit ctl_start ctl_drain bist_start}]
set spine_outputs [get_ports {in0_credit in1_credit out_valid out_data* out_user* out_end ctl_cleared ctl_idle ctl_drained ctl_stalls* bist_done bist_fail*}]
set_input_delay {*}$core_clock -max $spine_budget $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set_output_delay {*}$core_clock -max $spine_budget $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# Scan
# Scan inputs get 40% of the period, as the top's scan pins do. scan_out
# leaves a lockup latch that opens on the falling edge, so only half a
# period lies between it and the next partition's first flip-flop. Its
# budget is 30% of the period, which leaves the latch and the port buffer
# 170 ps after the falling edge at 1.0 GHz.
set scan_input_budget [expr {0.4 * $clk_period}]
set scan_output_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_input_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
