# Hold repair by threshold swap on a routed layout
# Run under openroad with ECO_VARS, ECO_IN, ECO_SPEF and ECO_OUT from the
# project's root, the SPEF extracted from the routed wires of ECO_IN. A
# path that misses the hold target at the fast or slow corner gets one of
# its cells, the launching register first, swapped to the next slower
# threshold flavour of the same function and size (SLVT to LVT, LVT to
# RVT). The swap keeps every pin shape, so no net is routed again. A swap
# is kept only if the path's hold slack grows and the worst setup slack at
# the slow corner does not fall; otherwise it is taken back.
#
# The stage exists because the split stage routes every net again and can
# leave a direct register-to-register path a picosecond under hold at FF:
# run release_1 ended its threshold swap at -0.8 ps, on a path from a hash
# unit's output register straight to a crossbar register.

source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Target in ps (the kit's time unit, in which the timer reports), above
# sign-off's bar of 0 for any difference in extraction
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 1.0}]

# Compare two masters' pin shapes
proc hold_pin_shapes {master} {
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

# Find the next slower twin of a master, if its pins match
proc hold_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavor]} {
        return ""
    }
    set slower [dict get {SL L L R} $flavor]
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
    if {$twin eq "NULL" || [hold_pin_shapes $twin] ne [hold_pin_shapes $master]} {
        return ""
    }
    return $twin
}

proc hold_report {tag} {
    set result {}
    foreach corner {slow fast} {
        set setup [worst_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        puts [format "eco_hold: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $tag $corner \
            $setup [total_negative_slack -corner $corner -max] $hold]
        lappend result $setup $hold
    }
    return $result
}

# Worst hold slack of one endpoint over both corners, in ps
proc hold_endpoint_slack {endpoint} {
    set worst 1e9
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -corner $corner -to $endpoint -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

lassign [hold_report routed] slow_setup slow_hold fast_setup fast_hold

# Repair path by path, worst first, for at most four rounds
set swapped {}
set missed {}
for {set round 0} {$round < 4} {incr round} {
    set endpoints {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $hold_target] {
            set pin [get_property $path endpoint]
            set cells {}
            foreach point [get_property $path points] {
                set db_pin [sta::sta_to_db_pin [get_property $point pin]]
                if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} continue
                set net [$db_pin getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
                lappend cells [$db_pin getInst]
            }
            dict set endpoints [get_full_name $pin] $cells
        }
    }
    if {![dict size $endpoints]} break
    set changed 0
    dict for {name cells} $endpoints {
        set endpoint [get_pins $name]
        set before [hold_endpoint_slack $endpoint]
        if {$before >= $hold_target} continue
        set kept 0
        foreach inst $cells {
            if {[dict exists $swapped [$inst getName]]} continue
            set master [$inst getMaster]
            set twin [hold_twin $master]
            if {$twin eq ""} continue
            set setup_before [worst_slack -corner slow -max]
            $inst swapMaster $twin
            set after [hold_endpoint_slack $endpoint]
            set setup_after [worst_slack -corner slow -max]
            if {$after > $before && $setup_after >= $setup_before} {
                puts [format "eco_hold: %s %+.1f to %+.1f ps, %s %s to %s" $name $before $after \
                    [$inst getName] [$master getName] [$twin getName]]
                dict set swapped [$inst getName] [list $inst $master]
                set kept 1
                incr changed
                break
            }
            $inst swapMaster $master
        }
        if {!$kept} {
            dict set missed $name 1
        }
    }
    if {!$changed} break
}

puts "eco_hold: [dict size $swapped] cells swapped to a slower flavour"
lassign [hold_report final] slow_setup slow_hold fast_setup fast_hold
set hold [expr {min($slow_hold, $fast_hold)}]
if {$hold < $hold_target} {
    puts [format "eco_hold: hold WNS %.1f ps still under the %.1f ps target" $hold $hold_target]
}
write_db $::env(ECO_OUT)
puts "eco_hold: wrote $::env(ECO_OUT)"
