# Top's last clock-slew and hold repair on the routed layout, after the
# threshold swaps
# Run under openroad with ECO_VARS, ECO_IN, ECO_SPEF (extracted from
# ECO_IN's routed wires) and ECO_OUT from the project's root.
#
# The split stage gives a tree builder's net a driver stage of its own
# where its clock pins are over their slew, and so moves those registers'
# clock edge: the snapshot registers behind the tree builder's clone of
# u_job's snapshot gate came about 70 ps earlier in run release_3, and
# four scan-in paths from them then missed hold by up to 45.4 ps at FF,
# more than the threshold swap of flow/common/eco_hold.tcl can give. This
# stage puts hold buffers on the paths that still miss, in the flow's
# modes and in shift, and routes only the nets whose pins changed.
#
# The stage leaves the layout as it is when every path meets
# ECO_FIX_HOLD_TARGET (1 ps by default) at both corners in both modes.
# Otherwise it repairs hold to the flow's own margin (HOLD_SLACK_MARGIN),
# and not to the routed ECO's 4 ps above it, which would put buffers on
# every path that the full route left a few picoseconds under that, and
# keeps setup to the routed ECO's margin.

source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set target [expr {[info exists ::env(ECO_FIX_HOLD_TARGET)] ? $::env(ECO_FIX_HOLD_TARGET) : 1.0}]
set ::eco_setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 10.0}]
set ::eco_hold_margin $::env(HOLD_SLACK_MARGIN)

# Time both corners in the mode that is loaded
proc fix_report {tag} {
    set worst 1e9
    foreach corner {slow fast} {
        set setup [worst_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        puts [format "eco_fix: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $tag $corner \
            $setup [total_negative_slack -corner $corner -max] $hold]
        set worst [expr {min($worst, $hold)}]
    }
    return $worst
}

# Load shift's constraints over the flow's, as flow/naturalist_ce/eco_post.tcl does
proc fix_shift {} {
    unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
    read_sdc $::env(TOP_SHIFT_SDC_FILE)
}

# And back to the flow's
proc fix_flow {} {
    unset_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(FLOW_SDC_FILE)
}

# List the nets of register clock pins over a slew at the slow corner that
# stands in for sign-off's clock slew limit at TT (60 ps), as the split
# stage's listing does (ECO_FIX_CLOCK_PS, 62 ps by default: pins at 60.7
# and 61.3 ps at TT were left under the split stage's 66 ps in run
# release_3)
set clock_limit [expr {[info exists ::env(ECO_FIX_CLOCK_PS)] ? $::env(ECO_FIX_CLOCK_PS) : 62.0}]
proc fix_clock_nets {limit} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] [format "%s %.1f" [get_full_name $pin] $slew]
        }
    }
    return $nets
}
# A net that the stage cannot mend (a small net whose driver is not a
# BUFx12f) is reported and left out, so that a later pass does not route
# the layout again for nothing
set leaf_size [expr {[info exists ::env(ECO_FIX_CLOCK_LEAF)] ? $::env(ECO_FIX_CLOCK_LEAF) : 16}]
set clock_nets {}
dict for {name pins} [fix_clock_nets $clock_limit] {
    set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] <= $leaf_size
        && ![string match BUFx12f_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        puts "eco_fix: clock net $name, [llength $pins] pins over $clock_limit ps at slow, worst $worst, driver [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] left as it is"
        continue
    }
    dict set clock_nets $name $pins
    puts "eco_fix: clock net $name, [llength $pins] pins over $clock_limit ps at slow, worst $worst"
}

set flow_hold [fix_report "routed flow"]
fix_shift
set shift_hold [fix_report "routed shift"]
fix_flow
if {min($flow_hold, $shift_hold) >= $target && [dict size $clock_nets] == 0} {
    write_db $::env(ECO_OUT)
    puts "eco_fix: every path meets the hold target of $target ps and no clock pin is over, wrote $::env(ECO_OUT)"
    exit
}

# Record every instance, its master and its place
set ::before {}
foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Start the incremental global route from the guides in the database,
# with the fill cells out to leave room for the buffers. The flow's
# route.guide predates the routed ECO and names nets that it removed
# (GRT-0234), as in flow/common/eco_split.tcl.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Give each listed clock net leaf drivers
# A net with more loads than a leaf of the tree gets one clock buffer for
# each group of at most ECO_FIX_CLOCK_LEAF loads (16 by default), the
# groups cut in halves across their longer side, each buffer at its
# group's centre: the split stage gives the tree builder's unbuffered nets
# a single stronger driver, and in run release_3 the 82 registers behind
# the clone of u_job's snapshot gate still read 113.4 ps at TT on their
# 50 fF net. A smaller net gets a stronger driver, BUFx16f, in place of a
# BUFx12f. The new nets are timed without wires until they are routed.
proc fix_bisect {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend points [list $pin $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap p [lsort -integer -index $axis $points] {lindex $p 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fix_bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [fix_bisect [lrange $sorted $half end] $size]]
}
set leaf_master BUFx12f_ASAP7_75t_SL
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name pins} $clock_nets {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] > $leaf_size} {
        set groups [fix_bisect $loads $leaf_size]
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach pin $group {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
                set x [expr {$x + $px / double([llength $group]) / $dbu}]
                set y [expr {$y + $py / double([llength $group]) / $dbu}]
            }
            insert_buffer -net $net -load_pins $group -buffer_cell $leaf_master -location [list $x $y] -buffer_name eco_fix_clock
            [[sta::sta_to_db_pin [lindex $group 0]] getNet] setSigType CLOCK
        }
        puts "eco_fix: clock net $name, [llength $loads] loads in [llength $groups] leaves"
    } else {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        set inst [[sta::sta_to_db_pin $driver] getInst]
        $inst swapMaster $strong_master
        puts "eco_fix: clock net $name, driver [$inst getName] now BUFx16f"
    }
}
if {[dict size $clock_nets] > 0} {
    fix_report "clock nets repaired, flow"
}

# Hold buffers, in the flow's modes and then in shift
repair_timing -hold -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
fix_report "repaired flow"
fix_shift
repair_timing -hold -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
fix_report "repaired shift"
fix_flow

# The new cells, and the moved or resized ones
proc fix_changed {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name] || [dict get $::before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Legalise only the changed cells
set locked {}
set changed [fix_changed]
foreach inst [$::block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the nets on the changed cells anew
set changed [fix_changed]
if {[llength $changed] == 0} {
    puts "eco_fix: no cell changed, wrote $::env(ECO_OUT)"
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(ECO_OUT)
    exit
}
set nets {}
foreach inst $changed {
    puts "eco_fix: [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
# A pin that an earlier try's router found without an access point
# (DRT-1231, listed in ECO_EXTRA_PINS by the recipe) has its net routed anew
if {[info exists ::env(ECO_EXTRA_PINS)] && [file exists $::env(ECO_EXTRA_PINS)]} {
    set stream [open $::env(ECO_EXTRA_PINS)]
    foreach name [split [string trim [read $stream]] \n] {
        set slash [string last / $name]
        set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$name eq "" || $inst eq "NULL"} continue
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        dict set nets [$net getName] $net
        puts "eco_fix: pin $name, net [$net getName], routed anew"
    }
    close $stream
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_fix: [llength $changed] cells added, resized or moved, [dict size $nets] nets to route"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_fix_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# The router writes its last markers; a database with any is not written.
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    puts "eco_fix: the route left markers, see $drc_report"
    exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
puts "eco_fix: wrote $::env(ECO_OUT)"
