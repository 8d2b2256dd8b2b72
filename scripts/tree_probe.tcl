# Top clock trunk probe: route the trunk and H-tree alone and time the slice pins
#
# A yardstick for comparing top clock trees on one placed top, before a full
# route. It reads a top database after the tree stage, removes every signal
# net except the clk port's net and the nets that the trunk, H-tree, column
# and slice-pin buffers drive, routes those nets with the flow's clock layers
# and the tree's non-default rule, extracts them and reports, at SS, each
# slice clock pin's arrival from the clk port (no input slew), and at TT
# the slew at every trunk and H-tree buffer input and slice pin.
#
# The figures leave out the coupling to the signal wires that a full route
# adds: on the route_5 tree the probe read 356.4 ps to slice 3's pin where
# the routed top read 375.7 ps from its port (tree trial 7). Compare trees
# with it, and take insertion figures only from make flat-clock.
#
# Run under openroad with PROBE_VARS (the top flow's vars.tcl), PROBE_ODB,
# PROBE_OUT (a folder) and PROBE_STEP: route writes PROBE_OUT/trunk.spef;
# slow and typical each read it in a session of their own, with
# PROBE_SLICE_LIB, the slice's view at that corner.

set step $::env(PROBE_STEP)
if {$step ni {route slow typical}} {
    error "tree_probe: unknown step '$step'"
}
set names {PROBE_VARS PROBE_ODB PROBE_OUT}
if {$step ne "route"} {
    lappend names PROBE_SLICE_LIB
}
foreach name $names {
    if {![info exists ::env($name)]} {
        error "tree_probe: $name is not set"
    }
    if {$name ne "PROBE_OUT" && (![file isfile $::env($name)] || [file size $::env($name)] == 0)} {
        error "tree_probe: missing $name '$::env($name)'"
    }
}
file mkdir $::env(PROBE_OUT)
source $::env(PROBE_VARS)
suppress_msg 1212

# Read the step's libraries: the slow cells for routing, which sets the
# units that the wire figures need, and a corner's cells and slice view for
# timing
set libraries [dict get [list route $::env(WC_NLDM_LIB_FILES) slow $::env(WC_NLDM_LIB_FILES) \
    typical [string map {_SS_ _TT_} $::env(WC_NLDM_LIB_FILES)]] $step]
if {$step ne "route"} {
    lappend libraries $::env(PROBE_SLICE_LIB)
}
foreach library $libraries {
    if {![file isfile $library]} {
        error "tree_probe: no library $library"
    }
    read_liberty $library
}

# Read the layout and keep the trunk's nets only
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set keep {}
set clk_net [[$block findBTerm clk] getNet]
if {$clk_net eq "NULL"} {
    error "tree_probe: the clk port has no net"
}
dict set keep [$clk_net getName] 1
set buffer_pattern {^clock_(trunk|root|west|east|arm|column|slice)}
foreach inst [$block getInsts] {
    if {[regexp $buffer_pattern [$inst getName]]} {
        dict set keep [[[$inst findITerm Y] getNet] getName] 1
    }
}
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ce_slice"} {
        set net [[$inst findITerm clk] getNet]
        if {$net eq "NULL" || ![dict exists $keep [$net getName]]} {
            error "tree_probe: [$inst getName]/clk is not on a trunk net"
        }
        lappend slice_pins [$inst getName]/clk
    }
}
if {[llength $slice_pins] != 8} {
    error "tree_probe: [llength $slice_pins] slice clock pins, not 8"
}
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} continue
    odb::dbNet_destroy $net
    incr removed
}
puts "tree_probe: [dict size $keep] trunk nets kept, $removed other nets removed"

if {$step eq "route"} {
    # Route and extract them
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -congestion_iterations 10
    detailed_route -output_drc $::env(PROBE_OUT)/drc.rpt -droute_end_iter 8 -verbose 0
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(PROBE_OUT)/trunk.spef
    exit
}

# Time the slice pins and read the slews at the step's corner
set spef $::env(PROBE_OUT)/trunk.spef
if {![file isfile $spef]} {
    error "tree_probe: no $spef; run the route step first"
}
read_spef $spef
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
foreach pin $slice_pins {
    sta::redirect_string_begin
    report_checks -path_delay min -to [get_pins $pin] -unconstrained -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {([0-9.]+)\s+data arrival time} $text -> arrival]} {
        error "tree_probe: no arrival at $pin"
    }
    puts [format "tree_probe: %s %s at %.1f ps, rising" $step $pin $arrival]
}
report_checks -path_delay min -to [get_pins [lindex $slice_pins 3]] -unconstrained \
    -format full_clock_expanded -fields {cap slew} -digits 1
set slews {}
foreach inst [$block getInsts] {
    if {[regexp $buffer_pattern [$inst getName]]} {
        lappend slews [list [get_property [get_pins [$inst getName]/A] slew_max] [$inst getName]/A]
    }
}
foreach pin $slice_pins {
    lappend slews [list [get_property [get_pins $pin] slew_max] $pin]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 7] {
    puts [format "tree_probe: %s slew %.1f ps at %s" $step {*}$entry]
}
