# Threshold swap on a routed layout
# Run under openroad with ECO_VARS, ECO_IN, ECO_SPEF and ECO_OUT from the
# project's root, the SPEF extracted from ECO_IN. A cell on a path that
# misses setup at the slow corner takes the SLVT cell of the same function
# and size. The swap keeps every pin shape, so the routed wires stay as they
# are and no net is routed again.

source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Keep a margin for the difference to sign-off's timing
set setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 5.0}]
set hold_floor [expr {[info exists ::env(ECO_VT_HOLD_FLOOR)] ? $::env(ECO_VT_HOLD_FLOOR) : 5.0}]

# Compare two masters' pin shapes
proc vt_pin_shapes {master} {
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

# Find the SLVT twin of a master, if its pins match
proc vt_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavor]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [vt_pin_shapes $twin] ne [vt_pin_shapes $master]} {
        return ""
    }
    return $twin
}

proc vt_report {tag} {
    set result {}
    foreach corner {slow fast} {
        set setup [worst_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        puts [format "eco_vt: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $tag $corner \
            $setup [total_negative_slack -corner $corner -max] $hold]
        lappend result $setup $hold
    }
    return $result
}

lassign [vt_report routed] slow_setup slow_hold fast_setup fast_hold
set start_hold [expr {min($slow_hold, $fast_hold)}]

# Swap the data cells of every path under the margin, worst first
# A round that leaves hold worse than the floor, or than it found it, is
# taken back whole and the swaps stop there.
set swapped {}
for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    if {![llength $paths]} break
    set changes {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} continue
            set inst [$db_pin getInst]
            if {[dict exists $changes [$inst getName]]} continue
            set net [$db_pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
            set master [$inst getMaster]
            set twin [vt_twin $master]
            if {$twin eq ""} continue
            dict set changes [$inst getName] [list $inst $master]
            $inst swapMaster $twin
        }
    }
    if {![dict size $changes]} break
    lassign [vt_report "round $round, [dict size $changes] cells,"] slow_setup slow_hold fast_setup fast_hold
    set hold [expr {min($slow_hold, $fast_hold)}]
    if {$hold < min($hold_floor, $start_hold)} {
        dict for {name entry} $changes {
            lassign $entry inst master
            $inst swapMaster $master
        }
        lassign [vt_report "round $round taken back,"] slow_setup slow_hold fast_setup fast_hold
        break
    }
    set swapped [dict merge $swapped $changes]
}

set flavors {}
dict for {name entry} $swapped {
    lassign $entry inst master
    dict incr flavors [lindex [split [$master getName] _] end]
}
puts "eco_vt: [dict size $swapped] cells swapped to SLVT ($flavors)"
lassign [vt_report final] slow_setup slow_hold fast_setup fast_hold
write_db $::env(ECO_OUT)
puts "eco_vt: wrote $::env(ECO_OUT)"
