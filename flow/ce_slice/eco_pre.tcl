# Slice ECO edits after the slew repair, sourced by flow/common/eco.tcl

# Retune the SRAM clock chains on the extracted tree
# Each bank's chain (two BUFx8 repeaters and the BUFx12f at the top of its
# channel) was hung on the tree by placement estimates, with the second
# repeater halfway from the tap. Where that put the wire across the macros,
# whose M1 to M4 are blocked, the router took M6 and detoured (macro_clk_1_0
# routed 307 um for a 62 um span), and the banks 0 and 1 clocks came 97 to
# 144 ps behind the registers. Here the second repeater stands at the foot of
# the bank's own channel, and the first on a tree buffer below the macros, so
# that the chain runs along the logic rows and up the channel. The tap is
# chosen on the extracted arrivals as in the tree hook, with the chain's
# nets on placement estimates until they are routed again.
source /opt/signoff/sdc.tcl
set dbu [$block getDbUnitsPerMicron]

set mean_arrival [mean_clock_arrival clk slow]
# Aimed at 13 ps on estimated wires, the routed leads came out at -5.4 to
# +15.5 ps (run ce_slice_eco_2), since the chains' routed wires run longer
# than their estimates; the aim is now 20 ps.
set lead [expr {[info exists ::env(ECO_MACRO_CLOCK_LEAD)] ? $::env(ECO_MACRO_CLOCK_LEAD) : 20.0}]
set target_arrival [expr {$mean_arrival - $lead}]
puts [format "eco: mean register arrival %.1f ps at slow, macro target %.1f ps" $mean_arrival $target_arrival]

proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc estimate_nets {names} {
    est::set_parasitics_src placement
    foreach name $names {
        set net [get_nets -quiet $name]
        if {[info exists ::env(ECO_DEBUG)]} { puts "eco: estimating $name ([llength $net])" }
        if {$net ne ""} {
            est::estimate_parasitic_net $net
        }
    }
}

# The macros' lowest edge, and each bank's clock pins
set macro_bottom {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set y [[$inst getBBox] yMin]
    if {$macro_bottom eq "" || $y < $macro_bottom} {
        set macro_bottom $y
    }
    regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    dict lappend banks $bank [$inst getName]/clk
}

# Tree buffers below the macros, with their extracted output arrival
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $macro_bottom - 2 * $dbu} continue
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend taps [list [[$inst findITerm Y] getNet] [sta::time_sta_ui [dict get $arrivals clk slow]] $x $y]
}
puts "eco: [llength $taps] tree buffers below the macros"

proc bank_arrival {pin_names} {
    set sum 0.0
    foreach name $pin_names {
        set sum [expr {$sum + [slow_arrival $name]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

# Hang a chain on a tap, with its second repeater at the channel's foot
proc hang_chain {bank tap_net tap_x tap_y} {
    set first [$::block findInst macro_clkrep_${bank}_0]
    set second [$::block findInst macro_clkrep_${bank}_1]
    set buffer [$::block findInst macro_clkbuf_$bank]
    set input [$first findITerm A]
    set old [$input getNet]
    if {$old ne "NULL"} {
        lappend ::extra_nets [$old getName]
        $input disconnect
    }
    $input connect $tap_net
    lappend ::extra_nets [$tap_net getName]
    set end_x [lindex [$buffer getLocation] 0]
    $first setLocation $tap_x $tap_y
    $second setLocation $end_x [expr {$::macro_bottom - 4 * $::dbu}]
    set names [list [$tap_net getName] macro_clk_${bank}_0 macro_clk_${bank}_1]
    if {$old ne "NULL"} {
        lappend names [$old getName]
    }
    estimate_nets $names
}

# Try taps until the bank's pins come within 4 ps of the target
proc retune_chain {bank pin_names taken} {
    set second [$::block findInst macro_clkrep_${bank}_1]
    set buffer [$::block findInst macro_clkbuf_$bank]
    set corner_x [lindex [$buffer getLocation] 0]
    set corner_y [expr {$::macro_bottom - 4 * $::dbu}]
    set wanted [expr {$::target_arrival - 90.0}]
    set best {}
    set tried $taken
    for {set round 0} {$round < 8} {incr round} {
        set choice {}
        foreach tap $::taps {
            lassign $tap tap_net arrival tap_x tap_y
            if {[$tap_net getName] in $tried} continue
            set distance [expr {(abs($tap_x - $corner_x) + abs($tap_y - $corner_y)) / double($::dbu)}]
            set cost [expr {abs($arrival + 0.1 * $distance - $wanted)}]
            if {$choice eq "" || $cost < [lindex $choice 0]} {
                set choice [list $cost $tap_net $arrival $tap_x $tap_y]
            }
        }
        if {$choice eq ""} break
        lassign $choice cost tap_net tap_arrival tap_x tap_y
        lappend tried [$tap_net getName]
        hang_chain $bank $tap_net $tap_x $tap_y
        set arrival [bank_arrival $pin_names]
        set error [expr {$arrival - $::target_arrival}]
        puts [format "eco: bank %s from %s, pins at %.1f ps, %+.1f ps off the target" $bank [$tap_net getName] $arrival $error]
        if {$best eq "" || abs($error) < abs([lindex $best 0])} {
            set best [list $error $tap_net $tap_arrival $tap_x $tap_y]
        }
        if {abs($error) < 4.0} break
        set wanted [expr {$tap_arrival - $error}]
    }
    lassign $best error tap_net tap_arrival tap_x tap_y
    hang_chain $bank $tap_net $tap_x $tap_y
    return [$tap_net getName]
}

set taken {}
foreach bank [lsort [dict keys $banks]] {
    set pin_names [dict get $banks $bank]
    puts [format "eco: bank %s pins at %.1f ps routed, lead %.1f ps" $bank [bank_arrival $pin_names] [expr {$mean_arrival - [bank_arrival $pin_names]}]]
    lappend taken [retune_chain $bank $pin_names $taken]
}
# Trim each bank by the size of its repeaters
# The taps' arrivals stand 5 to 15 ps apart, so the tap alone leaves a bank
# up to 15 ps off. Each size of the first repeater, then of the second, is
# tried with all banks hung, twice round.
set trim_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach bank [lsort [dict keys $banks]] {
        set second [$block findInst macro_clkrep_${bank}_[expr {$pass % 2}]]
        set pin_names [dict get $banks $bank]
        set best {}
        foreach master $trim_masters {
            $second swapMaster [[ord::get_db] findMaster $master]
            estimate_nets [list macro_clk_${bank}_0 macro_clk_${bank}_1]
            set error [expr {[bank_arrival $pin_names] - $target_arrival}]
            if {$best eq "" || abs($error) < abs([lindex $best 0])} {
                set best [list $error $master]
            }
        }
        $second swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        estimate_nets [list macro_clk_${bank}_0 macro_clk_${bank}_1]
        puts [format "eco: bank %s %s %s, %+.1f ps off the target" $bank [$second getName] [lindex $best 1] [lindex $best 0]]
    }
}
foreach bank [lsort [dict keys $banks]] {
    puts [format "eco: bank %s lead %.1f ps (chain nets estimated)" $bank [expr {$mean_arrival - [bank_arrival [dict get $banks $bank]]}]]
}

# Strengthen the tree's drivers where register clock pins slew most
# Sign-off holds register clock pins to 60 ps at TT; 13 pins on routed leaf
# nets read up to 65.3 ps there (run ce_slice_route_3), where the same leaf
# read 70.9 ps at the slow corner. The ECO has only the slow and fast corners
# loaded, so a tree net whose slowest register pin slews past 62 ps at the
# slow corner gets a stronger driver.
# The strengthening is off unless ECO_CLOCK_SLEW_SLOW is set: at 62 ps it
# made six leaves BUFx16f, and sign-off then found 22 pins at up to 79.0 ps
# at TT where it had found 13 at up to 65.3 ps (run ce_slice_eco_2).
set slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_SLOW)] ? $::env(ECO_CLOCK_SLEW_SLOW) : 1e9}]
set stronger [dict create BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
set upsized 0
set leaf_slews {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[$iterm getInst] isCore] || [string match clkbuf_* [[$iterm getInst] getName]] || [string match macro_clk* [[$iterm getInst] getName]]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    set master [[$inst getMaster] getName]
    lappend leaf_slews [list $worst [$inst getName] $master]
    if {$worst > $slew_limit && [dict exists $stronger $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
        lappend ::extra_nets [$net getName]
        incr upsized
        puts [format "eco: %s %s to %s, sinks slewed %.1f ps at slow" [$inst getName] $master [dict get $stronger $master] $worst]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $leaf_slews] 0 14] {
    puts [format "eco: tree net of %s (%s) slews %.1f ps at slow" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
puts "eco: $upsized tree drivers strengthened"

# Take out hold buffers that the earlier SRAM clocks no longer need
# The hold repair before routing padded the SRAM inputs of banks 0 and 1
# for clocks 100 ps late (five BUFx2 on the worst address path). With the
# clocks on time those paths miss setup. A hold buffer goes when its paths
# miss setup and keep their hold margin, plus 8 ps, without its delay.
# Join a buffer's loads to its input net and delete it and its output net
# The resizer's remove_buffers stops here with EST-0104 (inconsistent
# parasitics state), since the session mixes extracted and estimated wires.
proc bypass_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength [$out_net getBTerms]] > 0} {
        error "eco: [$inst getName] drives a port"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

set removed 0
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack < 0} {
        lappend candidates [list $slack [$inst getName]]
    }
}
puts "eco: [llength $candidates] hold buffers on paths that miss setup"
foreach entry [lsort -real -index 0 $candidates] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [get_pins $name/Y]
    set setup [get_property $output slack_max]
    if {$setup >= 0} continue
    set hold [get_property $output slack_min]
    set edge [get_timing_edges -from [get_pins $name/A] -to $output]
    set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    puts "eco: $name setup $setup hold $hold delay $delay"
    if {$hold - $delay < $::env(HOLD_SLACK_MARGIN) + 8.0} continue
    set in_net [[[$inst findITerm A] getNet] getName]
    set out_net [[[$inst findITerm Y] getNet] getName]
    bypass_buffer $inst
    lappend ::extra_nets $in_net
    estimate_nets [list $in_net]
    incr removed
}
puts "eco: removed $removed hold buffers"
# Time the whole design afresh: the worst slack kept across the odb edits
# read -384 ps at a pin whose worst path met by 853 ps.
sta::delays_invalid
sta::find_timing_cmd 1
foreach corner {slow fast} {
    puts [format "eco: retuned %s setup WNS %.1f ps, hold WNS %.1f ps (estimated wires on changed nets)" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "retune"} {
    report_checks -corner fast -path_delay max -fields {cap slew fanout} -group_path_count 2 > [file join $work eco_retune_fast.rpt]
    report_checks -corner slow -path_delay max -fields {cap slew fanout} -group_path_count 2 > [file join $work eco_retune_slow.rpt]
    report_checks -corner slow -path_delay max -format end -group_path_count 30 > [file join $work eco_retune_slow_end.rpt]
    set vertex [sta::worst_slack_vertex max]
    puts "eco: worst vertex [get_full_name [$vertex pin]]"
    report_checks -to [$vertex pin] -corner slow -path_delay max -fields {cap slew fanout} > [file join $work eco_retune_worst.rpt]
    exit
}

