# Repeaters on long routed nets
# Run under openroad with ECO_VARS, ECO_IN, ECO_SPEF (the extraction of
# ECO_IN's wires) and ECO_OUT from the project's root.
# ECO_SPLIT_MARGIN (a fraction, 0 by default) splits every net whose routed
# slew comes within that share of the design's limit, since routing again
# moves other wires too. With ECO_REROUTE_ALL set, every signal net is
# routed anew from its guide, as in the routed ECO (flow/common/eco.tcl);
# else only the nets that get a repeater are routed again.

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
set dbu [$block getDbUnitsPerMicron]
set work [file dirname $::env(ECO_OUT)]

# Time the extracted wires with the tree built
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# List the pins over their slew limit, less the margin
# The SDC's design limit is in ps; the listing lowers it by the margin.
set margin [expr {[info exists ::env(ECO_SPLIT_MARGIN)] ? $::env(ECO_SPLIT_MARGIN) : 0.0}]
if {$margin > 0} {
    set_max_transition [expr {320.0 * (1.0 - $margin)}] [current_design]
    puts [format "eco_split: listing against %.0f ps (limit 320 ps less %.0f%%)" [expr {320.0 * (1.0 - $margin)}] [expr {100.0 * $margin}]]
}
proc slew_violations {tag} {
    set report [file join $::work eco_split_$tag.drv]
    report_check_types -max_slew -violators > $report
    set pins {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[string match "*VIOLATED*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $stream
    set pins [lsort -unique $pins]
    puts "eco_split: $tag [llength $pins] pins over their slew limit"
    return $pins
}
set violations [slew_violations routed]

# List the clock pins of the tree builder's nets over the clock slew limit
# Sign-off holds registers' clock pins to 60 ps at TT, and run release_2
# read 140.5 ps there on a branch net of u_hash_1's third stage and up to
# 77 ps on the leaf nets below it. The listing reads SS, whose clock slews
# run higher than TT's: in release_2 every register over 60 ps at TT read
# at least 72.3 ps at SS, and 66 registers read over 66 ps at SS, 26 of
# them within 60 ps at TT, so the listing takes 66 ps at SS (on that
# layout's routed ECO, 60 ps at SS listed 160 pins, among them collector
# entries that TT passes). Only nets that the tree builder made (clkbuf_*) are
# split, so the trunks, H-tree and delay chains, which set the slices'
# insertion, keep their cells. ECO_SPLIT_CLOCK_PS sets the listing's limit,
# 0 to list none.
set clock_limit [expr {[info exists ::env(ECO_SPLIT_CLOCK_PS)] ? $::env(ECO_SPLIT_CLOCK_PS) : 66.0}]
if {$clock_limit > 0} {
    # set_max_transition -clock_path left report_check_types at the design
    # limit (trial on release_2's routed ECO), so each load's slew is read
    set clock_pins {}
    foreach db_net [$block getNets] {
        if {[$db_net getSigType] ne "CLOCK"} continue
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            if {[get_property -object_type pin $pin slew_max] > $clock_limit && $pin_name ni $violations} {
                lappend clock_pins $pin_name
            }
        }
    }
    set clock_pins [lsort -unique $clock_pins]
    puts [format "eco_split: %d clock pins of the tree builder's nets over %.0f ps at slow" [llength $clock_pins] $clock_limit]
    lappend violations {*}$clock_pins
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "list"} {
    foreach pin_name $violations {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        puts "eco_split: listed $pin_name on [get_full_name [get_nets -of_objects $pin]]"
    }
    exit
}
if {[llength $violations] == 0} {
    write_db $::env(ECO_OUT)
    puts "eco_split: nothing to split, wrote $::env(ECO_OUT)"
    exit
}

# Group the pins by net
# A driver's own pin over the limit stands for every load of its net.
set split_nets {}
foreach pin_name $violations {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        puts "eco_split: $pin_name is not a cell pin, left"
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            dict lappend split_nets [get_full_name $net] $load
        }
    } else {
        dict lappend split_nets [get_full_name $net] $pin
    }
}

# Record every instance, its master and its place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Start the incremental global route from the guides in the database
# The routed ECO wrote every net's guide into the database. The flow's
# route.guide predates it and names nets that the ECO removed (GRT-0234).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Put a repeater halfway from each driver to its far loads
# A clock net takes a clock buffer, so that the tree keeps its cell types.
set split_cells {}
dict for {net_name pins} $split_nets {
    set net [get_nets $net_name]
    set loads [lsort -unique $pins]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] == 1 && [llength $ports] == 0} {
        set db_driver [sta::sta_to_db_pin $driver]
        lassign [$db_driver getAvgXY] found driver_x driver_y
    } elseif {[llength $driver] == 0 && [llength $ports] == 1} {
        # An input port drives the net, from its pin on the die's edge. The
        # routed ECO keeps port nets out of its hold repair, which marks
        # them dont-touch in the database, so the mark comes off here.
        # Run release_1 left scan_mode so, at 0.350 ns on its one load.
        set bterm [$block findBTerm [get_full_name $ports]]
        lassign [$bterm getFirstPinLocation] found driver_x driver_y
        if {!$found} {
            puts "eco_split: $net_name has no placed port pin, left"
            continue
        }
        unset_dont_touch $net
    } else {
        puts "eco_split: $net_name has no single driver, left"
        continue
    }
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        set load_x [expr {$load_x + $x / double([llength $loads])}]
        set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    # Take the point halfway along one of the two L-shaped paths from the
    # driver to the loads, the first that lies off every macro. The top's
    # wires cross a slice only on M7, so a point on a slice would be far
    # from the wire.
    set half [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 2.0}]
    set candidates {}
    foreach first {x y} {
        if {$first eq "x"} {
            set step [expr {min($half, abs($load_x - $driver_x))}]
            set x [expr {$driver_x + ($load_x >= $driver_x ? $step : -$step)}]
            set rest [expr {$half - $step}]
            set y [expr {$driver_y + ($load_y >= $driver_y ? $rest : -$rest)}]
        } else {
            set step [expr {min($half, abs($load_y - $driver_y))}]
            set y [expr {$driver_y + ($load_y >= $driver_y ? $step : -$step)}]
            set rest [expr {$half - $step}]
            set x [expr {$driver_x + ($load_x >= $driver_x ? $rest : -$rest)}]
        }
        lappend candidates [list $x $y]
    }
    set point {}
    foreach candidate $candidates {
        lassign $candidate x y
        set clear 1
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} continue
            set box [$macro getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set point $candidate
            break
        }
    }
    if {$point eq ""} {
        puts "eco_split: $net_name has no point off the macros halfway, left"
        continue
    }
    # A port's pin lies on the die's edge, outside the rows, so keep the
    # point inside the core for the legaliser
    lassign $point x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]

    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        set repeater BUFx12f_ASAP7_75t_SL
    } else {
        set repeater BUFx12f_ASAP7_75t_R
    }
    set all_loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == [llength $all_loads]} {
        insert_buffer -net $net -buffer_cell $repeater -location [list $x $y] -buffer_name eco_split
    } else {
        insert_buffer -net $net -load_pins $loads -buffer_cell $repeater -location [list $x $y] -buffer_name eco_split
    }
    puts [format "eco_split: %s split at (%.1f, %.1f) with %s for %d of %d loads" $net_name $x $y $repeater [llength $loads] [llength $all_loads]]
}

# Legalise the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the nets of the new cells again
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
# A route that keeps untouched wires took 47 minutes a pass over the
# whole top at four threads and stood at 639 markers in its second pass
# (trial naturalist_ce_split_1); routing every net anew from its guide
# finished clean in the routed ECO.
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
puts "eco_split: [dict size $nets] nets to reroute"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_split_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# The router writes its last markers; a database with any is not written.
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    puts "eco_split: the route left markers, see $drc_report"
    exit 1
}

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
puts "eco_split: wrote $::env(ECO_OUT)"
