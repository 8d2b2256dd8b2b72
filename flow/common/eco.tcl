# ECO on a routed layout, for the slice and the top
# Run under openroad with ECO_VARS (the flow's vars.tcl), ECO_IN, ECO_SPEF
# and ECO_OUT from the project's root, first with ECO_STEP=extract.
# ECO_PRE_TCL names the level's own edits, made after the slew repair, and
# ECO_POST_TCL its own repair after the common one.

# Read both corners and the routed layout
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires in a session of their own
# Detailed routing in a session that had run the extraction found 748,596
# markers a third into its first pass, and 1,023 when the extraction ran
# in a session of its own, so the repair session only reads the SPEF.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    puts "eco: wrote $::env(ECO_SPEF)"
    exit
}

set work [file dirname $::env(ECO_OUT)]

# Time both corners on the extracted wires
proc time_corners {tag} {
    set result {}
    foreach corner {slow fast} {
        set setup [worst_slack -corner $corner -max]
        set total [total_negative_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $tag $corner $setup $total $hold]
        lappend result $setup $hold
    }
    return $result
}

# List the pins over their slew or capacitance limit
proc electrical_violations {tag} {
    set report [file join $::work eco_$tag.drv]
    report_check_types -max_slew -max_capacitance -violators > $report
    set pins {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[string match "*VIOLATED*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $stream
    puts "eco: $tag [llength $pins] pins over their slew or capacitance limit"
    return $pins
}

# Read the extracted wires, then the SDC again with the tree built
# The routed database keeps the constraints of an earlier stage, in which
# the ports are timed from an ideal clock: the top read -444.6 ps of hold
# at scan_en that way. With ::clock_tree_built set, the SDC times them from
# the registers' mean arrival, as sign-off does.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
lassign [time_corners routed] slow_setup slow_hold fast_setup fast_hold
set violations [electrical_violations routed]
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "routed"} {
    exit
}

# Keep the layout as it is when it meets timing and its limits
if {min($slow_setup, $fast_setup) >= 0 && min($slow_hold, $fast_hold) >= 0 && [llength $violations] == 0} {
    write_db $::env(ECO_OUT)
    puts "eco: nothing to repair, wrote $::env(ECO_OUT)"
    exit
}

# Record every instance, its master and its place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Compare two masters' pin shapes
# A Vt swap keeps every pin shape, so the routed wires still meet the pins
# and need neither a new route nor new parasitics.
proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}

# List the cells whose wires must be routed again
# These are the new cells, and the resized or moved ones whose pins no
# longer lie under the old wires.
proc cells_to_reroute {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name]} {
            lappend cells $inst
            continue
        }
        lassign [dict get $::before $name] master x y
        if {[$inst getLocation] ne [list $x $y]} {
            lappend cells $inst
        } elseif {$master ne [[$inst getMaster] getName]} {
            set old_master [[ord::get_db] findMaster $master]
            if {[pin_shapes $old_master] ne [pin_shapes [$inst getMaster]]} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

# List the nets that changed pins without any of their cells moving
# A tree net that loses a chain repeater or a register, and the net that a
# removed buffer leaves behind, keep wires that no longer fit their pins.
proc live_extra_nets {} {
    set nets {}
    foreach name $::extra_nets {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    return $nets
}

# List the signal nets on some cells
proc signal_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Give the nets to be rerouted estimated wires
# The other nets keep their extracted parasitics, so a net that a repair
# creates or reconnects would otherwise time without any wire.
set ::extra_nets {}
proc estimate_changed_nets {} {
    est::set_parasitics_src placement
    set nets [dict merge [signal_nets [cells_to_reroute]] [live_extra_nets]]
    foreach name [dict keys $nets] {
        est::estimate_parasitic_net [get_nets $name]
    }
    puts "eco: estimated wires on [dict size $nets] changed nets"
}

# Start the incremental global route from the saved guides
# The fill cells come out first to leave room for the new cells.
remove_fillers
source $::env(FASTROUTE_TCL)
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew and capacitance on Steiner estimates
# The routes read back from the guides fall apart at vias (GRT-0008), so a
# rebuffer built on them stops with RSZ-0074. repair_design keeps the
# parasitics source that it is given, and the placement source makes it
# build its trees from Steiner estimates.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10
estimate_changed_nets

# Nets that an earlier try's detailed route could not reach
# An ECO route can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO did not touch; scripts/eco_run.sh then lists that pin in
# ECO_EXTRA_PINS and runs the ECO again, which routes the pin's net anew.
if {[info exists ::env(ECO_EXTRA_PINS)] && [file exists $::env(ECO_EXTRA_PINS)]} {
    set stream [open $::env(ECO_EXTRA_PINS)]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name eq ""} continue
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            puts "eco: listed pin $name is not in the layout, skipped"
            continue
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        lappend ::extra_nets [$net getName]
        puts "eco: pin $name, net [$net getName], routed anew"
    }
    close $stream
}

# The level's own edits, after the slew repair
# repair_design readies the wire estimator: before it, est::estimate_parasitic_net
# stops with a segmentation fault, and a global estimate_parasitics ahead of
# it makes it stop with EST-0104.
# They may change cells and nets; a net whose pins change without any of
# its cells moving goes on ::extra_nets to be routed again.
if {[info exists ::env(ECO_PRE_TCL)] && $::env(ECO_PRE_TCL) ne ""} {
    source $::env(ECO_PRE_TCL)
}

set violations [electrical_violations design]

# Split long routed nets with a repeater
# Steiner estimates miss the detours of the routed wires, so repair_design
# leaves the longest nets over the slew limit. Each gets a buffer halfway
# from its driver to the loads that miss. A clock net gets a stronger
# driver instead, which adds no stage to the macro clock.
set repeater BUFx6f_ASAP7_75t_R
set clock_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set split_nets {}
foreach pin_name $violations {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend split_nets [get_full_name $net] $pin
}
dict for {net_name pins} $split_nets {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        puts "eco: $net_name has no single cell driver (an input port drives it), not split"
        continue
    }
    set db_driver [sta::sta_to_db_pin $driver]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        [$db_driver getInst] swapMaster $clock_driver
        puts "eco: $net_name drives a clock, driver now BUFx12f"
        continue
    }
    set loads {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            set loads [get_pins -of_objects $net -filter "direction==input"]
            break
        }
        lappend loads $pin
    }
    lassign [$db_driver getAvgXY] found driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        set load_x [expr {$load_x + $x / double([llength $loads])}]
        set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    # Keep the repeater off the macros: halfway can fall on a macro or in
    # a gap between two, where the legaliser then moves it far (the
    # slice's net14732 was split at (98.9, 124.5) um, between two SRAMs,
    # and its load still saw 0.83 ns). Such a point moves below or above
    # the macro, to the side nearer the driver.
    foreach macro [$::block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set margin [expr {2.0 * $dbu}]
        if {$x * $dbu > [$box xMin] - $margin && $x * $dbu < [$box xMax] + $margin
            && $y * $dbu > [$box yMin] - $margin && $y * $dbu < [$box yMax] + $margin} {
            if {abs($driver_y - [$box yMin]) <= abs($driver_y - [$box yMax])} {
                set y [expr {([$box yMin] - $margin) / double($dbu)}]
            } else {
                set y [expr {([$box yMax] + $margin) / double($dbu)}]
            }
            set x [expr {$driver_x / double($dbu)}]
        }
    }
    if {[llength $loads] == [llength [get_pins -of_objects $net -filter "direction==input"]]} {
        insert_buffer -net $net -buffer_cell $repeater -location [list $x $y] -buffer_name eco_split
    } else {
        insert_buffer -net $net -load_pins $loads -buffer_cell $repeater -location [list $x $y] -buffer_name eco_split
    }
    puts [format "eco: %s split at (%.1f, %.1f) for %d loads" $net_name $x $y [llength $loads]]
}
estimate_changed_nets

# Repair setup, then hold
# repair_timing takes the global routes as its parasitics source on a
# routed layout, so moves that rebuild a net's tree (buffering and buffer
# removal) are left out for the same reason as above.
# The ECO repairs to margins above the flow's, since the changed nets carry
# estimated wires until they are routed: with the flow's margins the
# slice's sign-off then missed setup by 1.1 ps and hold by 3.3 ps on two
# endpoints each (run ce_slice_eco_2). Setup takes 10 ps more and hold
# 4 ps more; 10 ps more of hold gave the slice 5,271 changed cells where 5
# ps had given 680, and the top 13,448.
set ::eco_setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 10.0}]
set ::eco_hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 4.0}]
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
estimate_changed_nets
repair_timing -hold -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin
estimate_changed_nets
# The level's own repair after the common one
if {[info exists ::env(ECO_POST_TCL)] && $::env(ECO_POST_TCL) ne ""} {
    source $::env(ECO_POST_TCL)
    estimate_changed_nets
}
foreach corner {slow fast} {
    puts [format "eco: repaired %s setup WNS %.1f ps, hold WNS %.1f ps (estimated wires on changed nets)" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Legalise only the new, resized and moved cells
# A moved cell of the same master was once locked here as well, and kept
# the place and orientation that the level's edits gave it: two SRAM clock
# repeaters of the slice stood off their rows' supply rails, which the final
# report's supply check found (PSM-0069).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Reroute the nets on the cells that changed
set changed [cells_to_reroute]
puts "eco: [llength $changed] cells added, resized or moved"
set nets [dict merge [signal_nets $changed] [live_extra_nets]]

# Route every signal net anew from its guide where ECO_REROUTE_ALL is set.
# An untouched wire that the router rips up in a later pass can stop it on
# DRT-1231, since the router keeps no access point for a pin that an old
# wire already reached; with no old wires every pin gets its access points
# before the first pass.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental

# Keep the guides of the nets that keep their wires
# With their guides the router takes those wires as a start and may rip
# them up where they meet the new ones. With the guides cleared (as the
# script first did, which made track assignment take 4,493 vertical wires
# against 217,770), the slice's ECO route stood at 197 markers on M1 and M2
# from its fourth to its eighth pass, since only the rerouted nets could
# move.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
