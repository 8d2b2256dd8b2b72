# Top clock tree hook, after the tree

source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/naturalist_ce/clock_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the groups' roots back where the hook before the tree placed them
# The tree builder moves the driver of each net that it builds toward the
# net's registers, and the wire to a root moved off its tap loads the tap's
# net. One root went 210 um to the southwest corner and left slices 0 and 4
# 15 and 45 ps behind the others (trial on the placed top).
foreach name [concat $::group_root_names {clock_gates_0 clock_gates_1 clock_gates_2 clock_gates_3}] {
    if {![dict exists $::trunk_points $name]} continue
    lassign [dict get $::trunk_points $name] x y
    [$block findInst $name] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Feed the clock gates that the tree builder cloned from a tap near them
# The tree builder clones a clock gate whose registers lie in clusters far
# apart, and the clone keeps the original's clock net, whose wire then runs
# to it unbuffered: in run release_3 the gates of u_regs.copy_clk and
# u_job.snapshot_clk were cloned about 190 um east, and one group came
# 107.5 ps after the slices' mean before any chain, which the chains, which
# only add delay, cannot mend. A clone on hclk takes the nearest stage of
# hclk's trunk, which runs east along the spine's south strip before it
# turns back, and one on clk its column's gate net, as the hook before the
# tree hangs the spine's gates; either comes early, and the chains below
# hold it back.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match clone_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "post_cts: clone [$inst getName] has no clock driver"
    }
    lassign [$inst getLocation] x y
    if {[string match hclk* [[$driver getInst] getName]]} {
        set feed ""
        set best_distance 1e12
        foreach stage [$block getInsts] {
            if {![string match hclk_trunk_* [$stage getName]]} continue
            lassign [$stage getLocation] stage_x stage_y
            set distance [expr {abs($stage_x - $x) + abs($stage_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set feed $stage
            }
        }
        if {$feed eq ""} {
            error "post_cts: no hclk trunk stage for clone [$inst getName]"
        }
    } else {
        set feed [$block findInst clock_gates_[nearest_column [expr {$x / double($dbu)}]]]
    }
    $clock_pin disconnect
    $clock_pin connect [[$feed findITerm Y] getNet]
    puts [format "post_cts: clone %s at (%.1f, %.1f) fed from %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$feed getName]]
}

# Double spacing for the trunks, H-trees and branches
# Double-width wires left 69 RECTONLY markers on M5 where they met the
# buffers' and slice pins' vias, which the router could not clear (run
# naturalist_ce_route_1). The layers' width tables allow no width between
# the minimum and five tracks, so the rule keeps the minimum width.
create_ndr -name slice_clock_rule \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set rule_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
foreach inst [$block getInsts] {
    foreach pattern {*_trunk_* *_root *_west_* *_east_* *_arm_* *_column_* *_branch_*} {
        if {[string match clock$pattern [$inst getName]] || [string match hclk$pattern [$inst getName]]} {
            lappend rule_nets [[$inst findITerm Y] getNet]
            break
        }
    }
}
foreach rule_net $rule_nets {
    assign_ndr -ndr slice_clock_rule -net [$rule_net getName]
}
puts "post_cts: [llength $rule_nets] trunk and H-tree nets with double spacing"

# Propagate the built trees
global_connect
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Name the slices' clock pins
set ::slice_pins [lmap pin $::slice_clock_pins {string cat [[$pin getInst] getName] /clk}]

set ::group_roots {}
foreach name $::group_root_names {
    lappend ::group_roots [[$block findInst $name] findITerm A]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend ::group_roots [$inst findITerm CLK]
    }
}
set ::group_members {}
foreach root $::group_roots {
    dict set ::group_members $root [group_registers $root]
}
puts "post_cts: [dict size $::group_members] register groups, [llength [concat {*}[dict values $::group_members]]] registers"

# Put a chain of BUFx2 cells in front of a group's root pin
# The chain stands in a column beside the root, one row a stage.
set ::delay_chains {}
proc set_group_chain {root length} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[dict exists $::delay_chains $root]} {
        lassign [dict get $::delay_chains $root] feed members
        foreach inst $members {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    } else {
        set feed [$root getNet]
    }
    set net $feed
    set members {}
    set root_inst [$root getInst]
    lassign [$root_inst getLocation] x y
    set base "[string map {/ _ . _ [ _ ] _ \\ {}} [$root_inst getName]]_delay"
    for {set stage 0} {$stage < $length} {incr stage} {
        set net [add_trunk_buffer ${base}_$stage [expr {$x / double($dbu) + 1.0 + 2.0 * ($stage / 10)}] \
            [expr {$y / double($dbu) + 0.27 * ($stage % 10)}] $net BUFx2_ASAP7_75t_L]
        lappend members [$block findInst ${base}_$stage]
    }
    $root disconnect
    $root connect $net
    dict set ::delay_chains $root [list $feed $members]
}

# Hold every group back to the slices' mean register arrival
# The top's registers drive and sample the slice ports, so they are
# clocked when the slices' registers are, the pin's arrival plus the
# slice's own insertion. Each group's tree from its tap is shorter than
# that, and a chain in front of its root takes up the rest. Each round
# measures the chains' delay a stage and corrects their lengths.
set target [slice_target]
lassign [group_arrivals] means times
set timed [llength [lmap name [concat {*}[dict values $::group_members]] {expr {[dict exists $times $name] ? 1 : [continue]}}]]
set gaps [dict map {root mean} $means {expr {$target - $mean}}]
set lengths [dict map {root mean} $means {expr {0}}]
puts [format "post_cts: %d group registers timed, slices' mean register arrival %.1f ps at slow, groups %.1f to %.1f ps before it" \
    $timed $target [tcl::mathfunc::min {*}[dict values $gaps]] [tcl::mathfunc::max {*}[dict values $gaps]]]
set best [dict map {root gap} $gaps {list $gap 0}]
set stage_delay 20.0
for {set round 0} {$round < 5} {incr round} {
    set changed {}
    dict for {root gap} $gaps {
        set length [expr {max(0, [dict get $lengths $root] + round($gap / $stage_delay))}]
        if {$length != [dict get $lengths $root]} {
            set_group_chain $root $length
            dict set changed $root [expr {$length - [dict get $lengths $root]}]
            dict set lengths $root $length
        }
    }
    if {![dict size $changed]} break
    estimate_parasitics -placement
    set target [slice_target]
    lassign [group_arrivals] means times
    set moved 0.0
    set stages 0
    dict for {root mean} $means {
        set gap [expr {$target - $mean}]
        if {abs($gap) < abs([lindex [dict get $best $root] 0])} {
            dict set best $root [list $gap [dict get $lengths $root]]
        }
        if {[dict exists $changed $root]} {
            set moved [expr {$moved + [dict get $gaps $root] - $gap}]
            incr stages [dict get $changed $root]
        }
        dict set gaps $root $gap
    }
    if {abs($stages) >= 10} {
        set stage_delay [expr {min(30.0, max(8.0, $moved / $stages))}]
    }
    puts [format "post_cts: round %d, %d chains changed, %d stages in all, %.1f ps a stage, groups %.1f to %.1f ps before the slices" \
        $round [dict size $changed] [tcl::mathop::+ {*}[dict values $lengths]] $stage_delay \
        [tcl::mathfunc::min {*}[dict values $gaps]] [tcl::mathfunc::max {*}[dict values $gaps]]]
}

# Keep each chain at its best length, where a group swung between two
set swung 0
dict for {root entry} $best {
    if {[lindex $entry 1] != [dict get $lengths $root]} {
        set_group_chain $root [lindex $entry 1]
        dict set lengths $root [lindex $entry 1]
        incr swung
    }
}
if {$swung} {
    estimate_parasitics -placement
}
puts "post_cts: $swung chains set back to their best length, [tcl::mathop::+ {*}[dict values $lengths]] stages in all"

# Time the ports from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Reorder the scan links by clock leaf, ahead of hold repair
set restitch $::env(PROJECT_ROOT)/scripts/top_scan_restitch.tcl
if {![file exists $restitch]} {
    error "post_cts: $restitch is missing"
}
source $restitch

# Find the clock gate or group above a clock net
# The walk climbs through buffers to the first clock gate, group root or
# port, and names it. Registers under one name are clocked alike.
proc clock_owner {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return port
        }
        set name [$driver getName]
        if {[string match ICG* [[$driver getMaster] getName]] || $name in $::group_root_names} {
            return [expr {[string match clock_* $name] ? "clk" : $name}]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $name
        }
        set net [$input getNet]
    }
    return deep
}

# Measure a pin's slow arrival on one edge, in ps
proc edge_arrival {pin edge} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners slow]} {
            return [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return ""
}

# Move outlying registers to a tree net nearer the slices' mean
# The tree builder left a few registers of a large group up to 48 ps
# early, and the scan lockup latches, which open on the falling edge, came
# 57 ps late, and no leaf near them came earlier on that edge (trial on the
# placed top). A register more than 20 ps off takes the net of the tree
# within 30 um, under the same clock gate, whose loads come closest to the
# mean on the register's own active edge. A leaf net takes at most four
# such registers, and a branch net, which drives buffers, none: 11
# registers of u_hash_1 took one branch net 137 um across, and the routed
# top read 140.5 ps of clock slew at TT on them against 60 ps (run
# release_2); with two at most, that net still spans 130 um with two
# registers at its far end (trial on release_2's placed top).
set move_cap_leaf 4
set move_cap_branch 0
estimate_parasitics -placement
set target [slice_target]
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set master [[$iterm getInst] getMaster]
        set term [[$iterm getMTerm] getName]
        if {$master ne "NULL" && [$master getType] eq "CORE" && ![string match ICG* [$master getName]] \
            && ($term eq "CLK" || ($term eq "A" && [string match BUF* [$master getName]]))} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $loads]} continue
    set branch 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "A"} {
            set branch 1
            break
        }
    }
    set sums {rise 0.0 fall 0.0}
    set points {}
    set timed 0
    foreach iterm $loads {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set rise [edge_arrival $pin rise]
        set fall [edge_arrival $pin fall]
        if {$rise eq "" || $fall eq ""} continue
        dict set sums rise [expr {[dict get $sums rise] + $rise}]
        dict set sums fall [expr {[dict get $sums fall] + $fall}]
        lassign [$iterm getAvgXY] found x y
        lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr timed
    }
    if {!$timed} continue
    dict lappend tree_nets [clock_owner $net] [list $net $points \
        [expr {[dict get $sums rise] / $timed}] [expr {[dict get $sums fall] / $timed}] $branch]
}
set moved 0
set outliers 0
set capped 0
set taken {}
foreach clock {clk hclk} {
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] ne "CORE"} continue
        set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
        set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - $target}]
        if {abs($offset) <= 20.0} continue
        incr outliers
        set owner [clock_owner [$iterm getNet]]
        if {![dict exists $tree_nets $owner]} continue
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set best_net ""
        set best_offset $offset
        set full 0
        foreach candidate [dict get $tree_nets $owner] {
            lassign $candidate net points rise fall branch
            set name [$net getName]
            if {[dict exists $taken $name] && [dict get $taken $name] >= ($branch ? $move_cap_branch : $move_cap_leaf)} {
                set full 1
                continue
            }
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= 30.0} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            set guess [expr {($edge eq "fall" ? $fall : $rise) - $target}]
            if {abs($guess) + 5.0 < abs($best_offset)} {
                set best_net $net
                set best_offset $guess
            }
        }
        if {$best_net eq ""} {
            incr capped $full
            continue
        }
        $iterm disconnect
        $iterm connect $best_net
        dict incr taken [$best_net getName]
        incr moved
    }
}
puts "post_cts: $outliers registers more than 20 ps off the slices' mean, $moved moved to a nearer tree net, $capped left where a full net was passed over"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement

# Keep the clock gates as they are
# A clock gate roots its registers' group, and the chains above set its
# arrival, so no repair may clone, move or resize one.
set icgs 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr icgs
    }
}
puts "post_cts: $icgs clock gates kept out of the repairs"

# Repair setup and hold against the built trees
source $::env(PROJECT_ROOT)/flow/naturalist_ce/repair.tcl
repair_timing_helper

# Repair setup and hold once more against the flow's constraints as last read
# The shift round reads the flow's SDC again, which takes the port budgets
# from a register at the mean arrival as the repaired tree stands. Without
# this pass the path from hwdata into hrdata, repaired to +0.3 ps before,
# read -51.7 ps at SS (tree trial 5).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)

# Legalise the tree and the repair's cells and connect their supplies
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
check_placement -verbose

# Report the repaired timing and the clock arrivals
estimate_parasitics -placement
foreach corner {slow fast} {
    set setup [worst_slack -corner $corner -max]
    set total [total_negative_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "post_cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner $setup $total $hold]
}
foreach name $::slice_pins {
    puts [format "post_cts: %s at %.1f ps" $name [slow_arrival $name]]
}
set target [slice_target]
lassign [group_arrivals] means times
set offsets [lmap name [concat {*}[dict values $::group_members]] {
    expr {[dict exists $times $name] ? [dict get $times $name] - $target : [continue]}
}]
puts [format "post_cts: slices' mean register arrival %.1f ps at slow, top registers %.1f to %+.1f ps about it" \
    $target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts [format "post_cts: top registers' mean %.1f ps, hclk registers' mean %.1f ps at slow" \
    [mean_clock_arrival clk slow] [mean_clock_arrival hclk slow]]
