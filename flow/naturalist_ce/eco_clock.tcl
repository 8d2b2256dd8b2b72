# Top clock groups on routed wires

source $::env(PROJECT_ROOT)/flow/naturalist_ce/clock_groups.tcl
set block [ord::get_db_block]

# Find the slices' clock pins
set ::slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ce_slice"} {
        lappend ::slice_pins "[$inst getName]/clk"
    }
}
if {[llength $::slice_pins] != 8} {
    error "eco_clock: [llength $::slice_pins] slice clock pins, not 8"
}

# Find the group roots by name and by clock gate
# The hook after the tree named the roots of the columns, the margins and
# the register port, and every clock gate roots a group of its own.
set root_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set root_names [$inst findITerm CLK] $name
    } elseif {[regexp {^(clock_registers_[0-9]+|clock_margin_[0-9]+_(south|north)|hclk_registers)$} $name]} {
        dict set root_names [$inst findITerm A] $name
    }
}
set columns [llength [lsearch -all -regexp [dict values $root_names] {^clock_registers_}]]
if {$columns != 4 || "hclk_registers" ni [dict values $root_names]} {
    error "eco_clock: found $columns column roots and [expr {"hclk_registers" in [dict values $root_names] ? "the" : "no"}] register port root, expected 4 and one"
}

# Measure a pin's slow arrival on its clock, in ps
proc eco_clock_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $corners slow]} {
            return [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    error "eco_clock: no slow clock arrival at $pin_name"
}

# Find the chain of delay stages in front of each root
# The walk climbs from the root through drivers named after the root. A
# stage that no walk reaches, or a chain net with a second load, means the
# layout no longer has the structure that the hook after the tree built.
set ::eco_chains {}
set ::eco_next_index {}
set chain_stages {}
dict for {root name} $root_names {
    set base "[string map {/ _ . _ [ _ ] _ \\ {}} $name]_delay"
    regsub -all {[][{}()*+?.\\^$|]} $base {\\&} pattern
    set stages {}
    set net [$root getNet]
    if {$net eq "NULL"} {
        error "eco_clock: root $name has no clock net"
    }
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp "^${pattern}_(\[0-9\]+)\$" [$inst getName] -> index]} break
        if {[llength [$net getITerms]] != 2} {
            error "eco_clock: chain net [$net getName] of $name has [expr {[llength [$net getITerms]] - 1}] loads"
        }
        set stages [linsert $stages 0 $inst]
        dict set chain_stages [$inst getName] $name
        set next [expr {[dict exists $::eco_next_index $root] ? [dict get $::eco_next_index $root] : 0}]
        dict set ::eco_next_index $root [expr {max($index + 1, $next)}]
        set net [[$inst findITerm A] getNet]
    }
    dict set ::eco_chains $root [list $net $stages]
    if {![dict exists $::eco_next_index $root]} {
        dict set ::eco_next_index $root 0
    }
}
foreach inst [$block getInsts] {
    if {[regexp {_delay_[0-9]+$} [$inst getName]] && ![dict exists $chain_stages [$inst getName]]} {
        error "eco_clock: delay stage [$inst getName] is in front of no group root"
    }
}

# Find the registers behind each root
# Every top register on clk or hclk belongs to exactly one group.
set ::group_members {}
set owners {}
dict for {root name} $root_names {
    set members [group_registers $root]
    dict set ::group_members $root $members
    foreach member $members {
        if {[dict exists $owners $member]} {
            error "eco_clock: $member is behind both $name and [dict get $owners $member]"
        }
        dict set owners $member $name
    }
}
set latencies [::clock_arrival::latencies]
set loose {}
foreach clock {clk hclk} {
    dict for {pin corners} [dict get $latencies $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] ne "CORE"} continue
        set member "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $owners $member]} {
            lappend loose $member
        }
    }
}
if {[llength $loose]} {
    error "eco_clock: [llength $loose] registers behind no group root, first [lindex $loose 0]"
}

# Measure every group against the slices' mean register arrival
proc eco_clock_offsets {} {
    set target [slice_target]
    lassign [group_arrivals] means times
    set offsets {}
    dict for {root members} $::group_members {
        if {![dict exists $means $root]} {
            error "eco_clock: group [dict get $::eco_root_names $root] has no register timed at slow"
        }
        dict set offsets $root [expr {[dict get $means $root] - $target}]
    }
    return [list $target $offsets]
}
set ::eco_root_names $root_names
lassign [eco_clock_offsets] target offsets
set ::eco_clock_before $offsets
set lengths [dict map {root chain} $::eco_chains {llength [lindex $chain 1]}]
set initial_lengths $lengths
puts [format "eco_clock: %d groups, %d registers, slices' mean register arrival %.1f ps at slow, groups %+.1f to %+.1f ps about it" \
    [dict size $root_names] [dict size $owners] $target \
    [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]

# Measure the routed delay of a stage
# Each chain's delay from its first stage's input to the root pin, over
# its stages, includes the routed wires.
set chain_delay 0.0
set chain_count 0
dict for {root chain} $::eco_chains {
    lassign $chain feed stages
    if {![llength $stages]} continue
    set first "[[lindex $stages 0] getName]/A"
    set root_pin "[[$root getInst] getName]/[[$root getMTerm] getName]"
    set chain_delay [expr {$chain_delay + [eco_clock_arrival $root_pin] - [eco_clock_arrival $first]}]
    incr chain_count [llength $stages]
}
if {!$chain_count} {
    error "eco_clock: no delay stage in the layout to measure"
}
set stage_delay [expr {$chain_delay / $chain_count}]
puts [format "eco_clock: %d routed stages, %.1f ps a stage at slow" $chain_count $stage_delay]

# Set the length of a group's chain
# Stages come off or go on next to the root, so that the rest of the
# chain keeps its routed wires. A new stage takes a new index, since eco.tcl
# tells new cells from old ones by name. Returns the nets whose pins
# changed.
proc set_chain_length {root length} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [dict get $::eco_chains $root] feed stages
    set changed {}
    if {$length < [llength $stages]} {
        set kept [lrange $stages 0 [expr {$length - 1}]]
        set net [expr {$length ? [[[lindex $kept end] findITerm Y] getNet] : $feed}]
        $root disconnect
        foreach inst [lrange $stages $length end] {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        $root connect $net
        lappend changed [$net getName]
        set stages $kept
    } elseif {$length > [llength $stages]} {
        set root_inst [$root getInst]
        lassign [$root_inst getLocation] x y
        set base "[string map {/ _ . _ [ _ ] _ \\ {}} [$root_inst getName]]_delay"
        set net [$root getNet]
        lappend changed [$net getName]
        $root disconnect
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        for {set stage [llength $stages]} {$stage < $length} {incr stage} {
            set index [dict get $::eco_next_index $root]
            dict incr ::eco_next_index $root
            set inst [odb::dbInst_create $block $master ${base}_$index]
            set output [odb::dbNet_create $block ${base}_${index}_clk]
            $output setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $output
            $inst setLocation [expr {round($x + (1.0 + 2.0 * ($stage / 10)) * $dbu)}] [expr {round($y + 0.27 * ($stage % 10) * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend stages $inst
            lappend changed [$output getName]
            set net $output
        }
        $root connect $net
    }
    dict set ::eco_chains $root [list $feed $stages]
    return $changed
}

# Give changed nets estimated wires and list them to be routed again
proc estimate_chain_nets {names} {
    est::set_parasitics_src placement
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            set net [get_nets [string map {[ \\[ ] \\]} $name]]
        }
        est::estimate_parasitic_net $net
        if {$name ni $::extra_nets} {
            lappend ::extra_nets $name
        }
    }
}

# Hold every group within the tolerance of the slices' mean
# Only groups further off than the tolerance change. Each round corrects
# the lengths with the stage delay that the last round measured, and every
# chain ends at the length that came closest.
set tolerance 10.0
set best [dict map {root offset} $offsets {list $offset [dict get $lengths $root]}]
set short {}
for {set round 0} {$round < 3} {incr round} {
    set changed {}
    set nets {}
    dict for {root offset} $offsets {
        if {abs($offset) <= $tolerance} continue
        set length [expr {max(0, [dict get $lengths $root] - round($offset / $stage_delay))}]
        if {$length == 0 && [dict get $lengths $root] == 0} {
            dict set short $root $offset
        }
        if {$length == [dict get $lengths $root]} continue
        lappend nets {*}[set_chain_length $root $length]
        dict set changed $root [expr {$length - [dict get $lengths $root]}]
        dict set lengths $root $length
    }
    if {![dict size $changed]} break
    estimate_chain_nets [lsort -unique $nets]
    set last $offsets
    lassign [eco_clock_offsets] target offsets
    set moved 0.0
    set stages 0
    dict for {root offset} $offsets {
        if {abs($offset) < abs([lindex [dict get $best $root] 0])} {
            dict set best $root [list $offset [dict get $lengths $root]]
        }
        if {[dict exists $changed $root]} {
            set moved [expr {$moved + $offset - [dict get $last $root]}]
            incr stages [dict get $changed $root]
        }
    }
    if {abs($stages) >= 3} {
        set stage_delay [expr {min(30.0, max(8.0, $moved / $stages))}]
    }
    puts [format "eco_clock: round %d, %d chains changed by %+d stages, %.1f ps a stage, groups %+.1f to %+.1f ps about the slices" \
        $round [dict size $changed] $stages $stage_delay \
        [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
}

# Set back the chains that swung past their best length
set swung {}
dict for {root entry} $best {
    if {[lindex $entry 1] != [dict get $lengths $root]} {
        lappend swung {*}[set_chain_length $root [lindex $entry 1]]
        dict set lengths $root [lindex $entry 1]
    }
}
if {[llength $swung]} {
    estimate_chain_nets [lsort -unique $swung]
    lassign [eco_clock_offsets] target offsets
}

# Report each changed group and the spread
set added 0
set removed 0
dict for {root offset} $offsets {
    set name [string map {\\ {}} [dict get $root_names $root]]
    set old [dict get $initial_lengths $root]
    set new [dict get $lengths $root]
    if {$new > $old} {
        incr added [expr {$new - $old}]
    } elseif {$new < $old} {
        incr removed [expr {$old - $new}]
    } else {
        continue
    }
    puts [format "eco_clock: %s %+.1f ps before, %+.1f ps after, %d to %d stages" \
        $name [dict get $::eco_clock_before $root] $offset $old $new]
}
dict for {root offset} $short {
    puts [format "eco_clock: %s %+.1f ps late with no stage left to remove" [string map {\\ {}} [dict get $root_names $root]] $offset]
}
set outside [llength [lmap offset [dict values $offsets] {expr {abs($offset) > $tolerance ? 1 : [continue]}}]]
puts [format "eco_clock: %d of %d groups changed, %d stages added and %d removed, groups %+.1f to %+.1f ps about the slices' mean %.1f ps at slow (were %+.1f to %+.1f), %d outside %.0f ps" \
    [llength [lmap root [dict keys $offsets] {expr {[dict get $lengths $root] != [dict get $initial_lengths $root] ? 1 : [continue]}}]] \
    [dict size $offsets] $added $removed \
    [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]] $target \
    [tcl::mathfunc::min {*}[dict values $::eco_clock_before]] [tcl::mathfunc::max {*}[dict values $::eco_clock_before]] \
    $outside $tolerance]

# Move outlying registers to a tree net nearer the slices' mean
# A group's mean can sit within the tolerance while single registers of it
# do not: after the chains above, u_xbar.slice_index[37] read +30.1 ps in
# the flat clock check of run release_2 against 30 ps. As in the hook after
# the tree, a register more than 20 ps off takes the clock net, within
# 30 um and in its own group, whose registers come at least 5 ps closer to
# the mean, a leaf net at most four such registers and a branch net none.
# Latches, which open on the other edge, stay. The detailed route routes
# the changed nets anew.
proc eco_clock_register_moves {target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [group_arrivals] means times
    set owner_of {}
    dict for {root members} $::group_members {
        foreach member $members {
            dict set owner_of $member $root
        }
    }
    # Each group's clock nets, with their registers' places and mean arrival
    set nets {}
    dict for {member time} $times {
        if {![dict exists $owner_of $member]} continue
        set iterm [$block findITerm $member]
        if {$iterm eq "NULL" || [string match DLL* [[[$iterm getInst] getMaster] getName]]} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        dict lappend nets [dict get $owner_of $member] [$net getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $time]
    }
    set candidates {}
    dict for {root entries} $nets {
        set by_net {}
        foreach {name point} $entries {
            dict lappend by_net $name $point
        }
        dict for {name points} $by_net {
            set net [$block findNet $name]
            set branch 0
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A"} {
                    set branch 1
                    break
                }
            }
            set mean [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points])}]
            dict lappend candidates $root [list $name $points $mean $branch]
        }
    }
    set taken {}
    set changed {}
    set outliers 0
    set worst_before 0.0
    dict for {member time} $times {
        if {![dict exists $owner_of $member]} continue
        set offset [expr {$time - $target}]
        if {abs($offset) > abs($worst_before)} {
            set worst_before $offset
        }
        if {abs($offset) <= 20.0} continue
        set iterm [$block findITerm $member]
        if {$iterm eq "NULL" || [string match DLL* [[[$iterm getInst] getMaster] getName]]} continue
        incr outliers
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set own [[$iterm getNet] getName]
        set best_name ""
        set best_offset $offset
        foreach candidate [dict get $candidates [dict get $owner_of $member]] {
            lassign $candidate name points mean branch
            if {$name eq $own} continue
            if {$branch || ([dict exists $taken $name] && [dict get $taken $name] >= 4)} continue
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= 30.0} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            set guess [expr {$mean - $target}]
            if {abs($guess) + 5.0 <= abs($best_offset)} {
                set best_name $name
                set best_offset $guess
            }
        }
        if {$best_name eq ""} continue
        lappend changed $own $best_name
        $iterm disconnect
        $iterm connect [$block findNet $best_name]
        dict incr taken $best_name
    }
    set changed [lsort -unique $changed]
    if {[llength $changed]} {
        estimate_chain_nets $changed
    }
    set worst_after 0.0
    lassign [group_arrivals] means times
    dict for {member time} $times {
        if {![dict exists $owner_of $member]} continue
        set offset [expr {$time - $target}]
        if {abs($offset) > abs($worst_after)} {
            set worst_after $offset
        }
    }
    puts [format "eco_clock: %d registers more than 20 ps off the slices' mean, %d moved to %d nearer tree nets, worst register %+.1f ps (was %+.1f)" \
        $outliers [tcl::mathop::+ 0 {*}[dict values $taken]] [dict size $taken] $worst_after $worst_before]
    return [dict size $taken]
}
lassign [eco_clock_offsets] target offsets
set register_moves [eco_clock_register_moves $target]

# Time the ports from the new mean arrival
# The SDC took its reference registers from the layout as routed, and a
# changed chain moves its registers with it.
if {$added || $removed || $register_moves} {
    read_sdc $::env(FLOW_SDC_FILE)
}
