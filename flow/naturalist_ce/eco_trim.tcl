# Top's removal of clock cells that drive nothing, on the routed layout,
# ahead of the last clock-slew and hold repair
# Run under openroad with ECO_VARS, ECO_IN and ECO_OUT from the project's
# root; ECO_EXTRA_PINS as in flow/naturalist_ce/eco_fix.tcl.
#
# The tree builder clones a clock gate whose registers lie in clusters far
# apart, and with it the buffer ahead of the gate. The hook after the tree
# (flow/naturalist_ce/post_cts.tcl) feeds the cloned gate from its column's
# gate buffer, so the cloned buffer is left on the H-tree net of the
# original with no load of its own. In run release_3,
# clone_1_clock_gates_0 stood 133 um east of clock_west_1, on that
# driver's net and past column 1's taps, and column 1 (slices 1 and 5 and
# their top registers) came about 10 ps after column 0, which took the
# clock insertion to 603.1 ps against 600 ps at SS.
#
# This stage removes each cell whose input is on a clock net and whose
# outputs reach no pin, but the tree builder's balancing loads (clkload*),
# and routes the nets that those cells hung on anew. With none, it writes
# the layout as it is. The stage after it (eco_fix.tcl) then times the
# routed wires and repairs setup and hold where the new arrivals miss.

source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# The cells to remove
set dead {}
foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]] || ![[$inst getMaster] isCore]} continue
    set outputs 0
    set loads 0
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {$net ne "NULL"} {
                incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
            }
        } elseif {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$outputs > 0 && $loads == 0 && $clocked} {
        lappend dead $inst
    }
}
if {[llength $dead] == 0} {
    write_db $::env(ECO_OUT)
    puts "eco_trim: no clock cell without a load, wrote $::env(ECO_OUT)"
    exit
}

# Start the incremental global route from the guides in the database,
# with the fill cells out, as in flow/naturalist_ce/eco_fix.tcl
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Remove them, and route the nets that they hung on anew
set nets {}
foreach inst $dead {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set outs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outs $net
        } else {
            dict set nets [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outs {
        odb::dbNet_destroy $net
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "eco_trim: removed %s %s at (%.1f, %.1f)" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
# A pin that an earlier try's router found without an access point
# (DRT-1231, listed in ECO_EXTRA_PINS by the recipe) has its net routed anew
if {[info exists ::env(ECO_EXTRA_PINS)] && [file exists $::env(ECO_EXTRA_PINS)]} {
    set stream [open $::env(ECO_EXTRA_PINS)]
    foreach name [split [string trim [read $stream]] \n] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$name eq "" || $inst eq "NULL"} continue
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        dict set nets [$net getName] $net
        puts "eco_trim: pin $name, net [$net getName], routed anew"
    }
    close $stream
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_trim: [llength $dead] cells removed, [dict size $nets] nets to route: [dict keys $nets]"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_trim_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# The router writes its last markers; a database with any is not written.
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    puts "eco_trim: the route left markers, see $drc_report"
    exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
puts "eco_trim: wrote $::env(ECO_OUT)"
