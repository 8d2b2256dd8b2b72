# Top clock tree hook, before the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the slices' clock pins off the clock net
# Each slice adds its own tree behind the pin, so the tree builder must not
# balance the pins against the top's registers as plain sinks. The H-tree
# below drives them.
set ::slice_clock_pins {}
set pin_xs {}
set pin_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ce_slice"} continue
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend ::slice_clock_pins $pin
    $pin disconnect
}
puts "pre_cts: [llength $::slice_clock_pins] slice clock pins taken off the clock net"
if {[llength $::slice_clock_pins] != 8} {
    error "pre_cts: expected 8 slice clock pins"
}
set ::spine_middle [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set ::root_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
set ::column_xs [lsort -real -unique [lmap x $pin_xs {format %.3f $x}]]
if {[llength $::column_xs] != 4} {
    error "pre_cts: slice clock pins stand in [llength $::column_xs] columns, not 4"
}

# Remove the repeaters that placement put on a clock port's net
# Returns the port's net and the loads found behind the repeaters.
proc strip_port_repeaters {port_name} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set sink_net $port_net
    set repeaters {}
    while {[llength [$sink_net getITerms]] == 1} {
        set inst [[lindex [$sink_net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend repeaters $inst
        set sink_net [[$inst findITerm Y] getNet]
    }
    set sinks [$sink_net getITerms]
    foreach inst $repeaters {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne $sink_net} {
            odb::dbNet_destroy $output
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    if {$sink_net ne $port_net} {
        odb::dbNet_destroy $sink_net
    }
    puts "pre_cts: $port_name: [llength $repeaters] placement repeaters removed, [llength $sinks] loads"
    return [list $port_net $sinks]
}
lassign [strip_port_repeaters clk] clk_net clk_sinks
lassign [strip_port_repeaters hclk] hclk_net hclk_sinks

# Move each clock gate to the centroid of its registers
# Placement leaves a gate beside its enable logic, up to 70 um from the
# registers that it clocks, and the gated net's tree then starts with that
# wire. Detailed placement after the tree legalises the gates.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gates
}
puts "pre_cts: $gates clock gates moved to their registers' centroid"

# Add a clock buffer at a point given in um
proc add_trunk_buffer {name x y input {master BUFx12f_ASAP7_75t_SL}} {
    dict set ::trunk_points $name [list $x $y]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Find the spine's edges from the slices
# The record pins stand on the west and east edges from 2 um inside the
# spine's south edge to 2 um inside its north edge. Clock wires that leave
# the spine turn in those 2 um strips, so that none crosses the pins' wires.
set slice_lows {}
set slice_highs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ce_slice"} continue
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $::spine_middle} {
        lappend slice_lows [expr {[$box yMin] / double($dbu)}]
    } else {
        lappend slice_highs [expr {[$box yMax] / double($dbu)}]
    }
}
set ::spine_bottom [tcl::mathfunc::max {*}$slice_highs]
set ::spine_top [tcl::mathfunc::min {*}$slice_lows]
puts [format "pre_cts: spine from %.2f to %.2f um" $::spine_bottom $::spine_top]

# Lay buffers along a path of points in um, by default at most 100 um apart
# Every corner gets a buffer of its own, so that the router cannot take
# the other side of the corner. Returns the net after the last buffer.
proc lay_path {prefix points net {spacing 100.0}} {
    set stage 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length < 0.5} continue
        set steps [expr {int(ceil($length / $spacing))}]
        for {set step 0} {$step < $steps} {incr step} {
            set share [expr {double($step) / $steps}]
            set net [add_trunk_buffer ${prefix}_$stage [expr {$x0 + $share * ($x1 - $x0)}] \
                [expr {$y0 + $share * ($y1 - $y0)}] $net]
            incr stage
        }
    }
    return [list $net $stage]
}

# Lay a trunk from a port up the west margin and along the spine
# The trunk rises beside the corner fence to the spine's south strip, runs
# east in it and turns north to the spine's middle. Returns the net there.
proc lay_trunk {prefix port_name x strip_y middle_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm $port_name]
    set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0 / $dbu}]
    set points [list [list $x $port_y] [list $x $strip_y] [list $::root_x $strip_y] [list $::root_x $middle_y]]
    lassign [lay_path ${prefix}_trunk $points [$port getNet]] net stages
    puts [format "pre_cts: %s trunk of %d stages up x %.1f um, east at y %.2f um to %.1f um, %.1f um" \
        $port_name $stages $x $strip_y $::root_x $middle_y]
    return $net
}

# Branch an H-tree from the spine's middle to the slice columns
# The trunk's last buffer, at its corner below the spine's middle, drives
# both halves: a buffer 70 um from the middle on each side, then one at the
# half's branch point between its two columns, whose net runs both arms to
# the column buffers. Every column is 313 um of wire from the middle and
# three buffers after the trunk's corner. The tree of run
# naturalist_ce_route_5 laid a buffer beside the middle for each half and
# each arm and drove every net to one load, at most 80 um apart: seven
# buffers after the corner. With only the trunk and H-tree routed on the
# placed top of run naturalist_ce_split_2, this tree brought the slice pins
# 36 ps earlier at SS (tree trials 7 and 8). Its longer nets slew at up to
# 51 ps at TT at the H-tree buffers' inputs there, against 28 ps; sign-off
# holds register clock pins to 60 ps, and the buffers' outputs at the slice
# pins are unchanged. Returns the column nets, west to east.
set ::h_tree_first 70.0
proc lay_h_tree {prefix trunk_net middle_y} {
    set column_nets {}
    foreach side {west east} pair {{0 1} {2 3}} sign {-1 1} {
        set half_x [expr {([lindex $::column_xs [lindex $pair 0]] + [lindex $::column_xs [lindex $pair 1]]) / 2.0}]
        set first_net [add_trunk_buffer ${prefix}_${side}_0 [expr {$::root_x + $sign * $::h_tree_first}] $middle_y $trunk_net]
        set branch_net [add_trunk_buffer ${prefix}_${side}_1 $half_x $middle_y $first_net]
        foreach column $pair {
            lappend column_nets [add_trunk_buffer ${prefix}_column_$column [lindex $::column_xs $column] $middle_y $branch_net]
        }
    }
    return $column_nets
}

# Lay clk's trunk and H-tree
# The trunks rise in the 10 um between the corner fence and the slices.
set ::trunk_x 13.0
set ::trunk_end_net [lay_trunk clock clk $::trunk_x [expr {$::spine_bottom + 0.3}] $::spine_middle]
set ::column_nets [lay_h_tree clock $::trunk_end_net $::spine_middle]

# Find the column nearest a point
proc nearest_column {x} {
    set best 0
    foreach column {1 2 3} {
        if {abs($x - [lindex $::column_xs $column]) < abs($x - [lindex $::column_xs $best])} {
            set best $column
        }
    }
    return $best
}

# Hang each column's slices, registers and clock gates on its tap
# Each slice pin gets a driver of its own at the spine's edge, since the
# pin's 13 fF at the end of 38 um of wire slewed at 62 to 71 ps at TT from
# the column's buffer (trial on the placed top). The top's registers and
# gates near the column hang on buffers beside the tap, so that the hook
# after the tree can hold each group back to the slices' register arrival.
# The gates' buffer takes the tap's own input, one stage earlier, because
# a gate and the tree below it came up to 47 ps after the slices' mean from
# the tap (trial on the placed top).
# Registers and gates outside the spine, in the side margins, form a group
# for each column and side, because the tree reaches them over the margin's
# long wire.
foreach pin $::slice_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set inward [expr {$y < $::spine_middle ? 1.5 : -1.5}]
    set name clock_slice_[string range [[$pin getInst] getName] 8 end]
    $pin connect [add_trunk_buffer $name $x [expr {$y + $inward}] [lindex $::column_nets [nearest_column $x]]]
}
set ::group_root_names {}
set register_nets {}
set gate_nets {}
set margin_nets {}
foreach column {0 1 2 3} {
    set x [lindex $::column_xs $column]
    set tap [lindex $::column_nets $column]
    dict set register_nets $column [add_trunk_buffer clock_registers_$column $x [expr {$::spine_middle + 2.0}] $tap]
    set tap_feed [[[$block findInst clock_column_$column] findITerm A] getNet]
    dict set gate_nets $column [add_trunk_buffer clock_gates_$column $x [expr {$::spine_middle - 2.0}] $tap_feed]
    lappend ::group_root_names clock_registers_$column
}
set margin_sinks {}
foreach iterm $clk_sinks {
    lassign [$iterm getAvgXY] found x y
    set column [nearest_column [expr {$x / double($dbu)}]]
    set y [expr {$y / double($dbu)}]
    if {$y < $::spine_bottom || $y > $::spine_top} {
        dict lappend margin_sinks [list $column [expr {$y < $::spine_middle ? "south" : "north"}]] $iterm
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect [dict get $gate_nets $column]
    } else {
        $iterm connect [dict get $register_nets $column]
    }
}

# Hang a group of clock pins on a tap through a root of its own
# A group within 50 um of the tap gets its root beside the tap. A farther
# group gets a branch with a buffer at the tap, repeaters at most 100 um
# apart and the root at the pins' centroid, so that the tap's own net stays
# short. A branch from the spine to a margin leaves it through the strip
# nearer the pins and runs along it, then up or down the margin at run_x,
# since the record pins' wires fill the spine's edges in between. Each
# branch takes its own track in the strip. Returns the root's net.
set ::strip_branches {}
proc hang_group {name tap_x tap_y tap_net iterms {run_x ""} {reach 50.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    if {abs($centre_x - $tap_x) + abs($centre_y - $tap_y) <= $reach} {
        set net [add_trunk_buffer $name $tap_x $tap_y $tap_net]
    } else {
        if {$run_x eq ""} {
            set run_x $centre_x
        }
        set in_spine [expr {$tap_y > $::spine_bottom && $tap_y < $::spine_top}]
        set outside [expr {$centre_y < $::spine_bottom || $centre_y > $::spine_top}]
        if {$in_spine && $outside} {
            set side [expr {$centre_y < $::spine_middle ? "south" : "north"}]
            dict incr ::strip_branches $side
            set offset [expr {0.6 + 0.3 * [dict get $::strip_branches $side]}]
            set strip_y [expr {$side eq "south" ? $::spine_bottom + $offset : $::spine_top - $offset}]
            set points [list [list $tap_x $tap_y] [list $tap_x $strip_y] [list $run_x $strip_y] \
                [list $run_x $centre_y] [list $centre_x $centre_y]]
        } else {
            set points [list [list $tap_x $tap_y] [list $run_x $tap_y] [list $run_x $centre_y] [list $centre_x $centre_y]]
        }
        lassign [lay_path ${name}_branch $points $tap_net] branch_net stages
        set net [add_trunk_buffer $name $centre_x $centre_y $branch_net]
        puts [format "pre_cts: %s: %d pins on a branch of %d repeaters to (%.1f, %.1f) um" \
            $name [llength $iterms] $stages $centre_x $centre_y]
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    return $net
}
# Hang the margins' registers and gates by column and side
# The west margin's branch runs down between the trunks.
dict for {key iterms} $margin_sinks {
    lassign $key column side
    set run_x [expr {$column == 0 ? $::trunk_x + 2.0 : ""}]
    dict set margin_nets $key [hang_group clock_margin_${column}_$side [lindex $::column_xs $column] \
        [expr {$::spine_middle + 4.0}] [lindex $::column_nets $column] $iterms $run_x]
    lappend ::group_root_names clock_margin_${column}_$side
}

# Lay the register port's clock on a path of its own like clk's
# In shift, hclk and clk pulse in phase and are timed as one clock, so
# hclk's registers must land with clk's at every corner. A chain of small
# cells at the hclk pin met them at SS but came 164 ps early at FF, and a
# trunk to the spine's middle with a stock tree from there 120 ps early
# (trials on the placed top of run naturalist_ce_route_2). hclk therefore
# runs through BUFx12f stages and wire as clk does, 4 um beside its trunk,
# east along the spine's south strip and back west along the spine to the
# first column, and down the margin to the register port. Through the
# spine's middle that path brought the registers 7 ps and the gated copy
# registers 96 ps after the slices' mean (trial on the placed top), so hclk
# turns back 110 um short of the middle, and the hook after the tree holds
# its groups back with chains.
set hclk_middle [expr {$::spine_middle - 4.0}]
set hclk_turn [expr {$::root_x - 110.0}]
set hclk_port [$block findBTerm hclk]
set hclk_port_y [expr {([[$hclk_port getBBox] yMin] + [[$hclk_port getBBox] yMax]) / 2.0 / $dbu}]
set hclk_x [expr {$::trunk_x + 4.0}]
set hclk_strip [expr {$::spine_bottom + 0.6}]
set hclk_points [list [list $hclk_x $hclk_port_y] [list $hclk_x $hclk_strip] [list $hclk_turn $hclk_strip] \
    [list $hclk_turn $hclk_middle] [list [lindex $::column_xs 0] $hclk_middle]]
lassign [lay_path hclk_trunk $hclk_points $hclk_net] hclk_column_net hclk_stages
puts [format "pre_cts: hclk trunk of %d stages, east to %.1f um and back to %.1f um" $hclk_stages $hclk_turn [lindex $::column_xs 0]]

# Hang the register port's registers on a branch and its gates before them
# The gates take the branch's last repeater directly, so that the chain
# which holds the registers back does not delay the gated registers too.
set hclk_registers {}
set hclk_gates {}
foreach iterm $hclk_sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend hclk_gates $iterm
    } else {
        lappend hclk_registers $iterm
    }
}
# Their root stays beside the tap however far their centroid lies: hclk's
# path already ends at the slices' mean, and a branch makes the port late.
# In run release_3's first tree stage the centroid lay more than 50 um
# from the tap, a branch of 4 repeaters was laid, the port's registers came
# 44 ps after the slices' mean on average, and one group came 231.7 ps
# after it before any chain; release_2, with the root beside the tap, had
# every group before the mean.
set tree_nets [concat [dict values $register_nets] [dict values $margin_nets] [dict values $gate_nets]]
lappend tree_nets [hang_group hclk_registers [lindex $::column_xs 0] $hclk_middle \
    $hclk_column_net $hclk_registers [expr {$::trunk_x - 1.5}] 1000.0]
lappend ::group_root_names hclk_registers
set hclk_branch_net [[[$block findInst hclk_registers] findITerm A] getNet]
foreach iterm $hclk_gates {
    $iterm connect $hclk_branch_net
}
puts "pre_cts: [llength $hclk_gates] register port gates on the branch before its root"

# Build trees only below the taps and the clock gates
# Listed nets get a tree each. A net left out, the trunk and H-tree among
# them, is kept as laid.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}

# Lay the TAP's clock from its pin to its registers
# Without repeaters, the pin's net ran 200 um to the first tree buffer and
# slewed at 604 ps at TT (trial on the placed top).
lassign [strip_port_repeaters tck] tck_net tck_sinks
set tck_box [[$block findBTerm tck] getBBox]
lappend tree_nets [hang_group tck_root [expr {[$tck_box xMax] / double($dbu) + 1.0}] \
    [expr {([$tck_box yMin] + [$tck_box yMax]) / 2.0 / $dbu}] $tck_net $tck_sinks]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [lmap net $tree_nets {$net getName}] { }]}"
puts "pre_cts: [llength $tree_nets] nets for the tree builder"
