# Flat timing across the hierarchy

# Session settings
set check $::env(FLAT_CHECK)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top_spef $::env(FLAT_TOP_SPEF)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
if {$check ni {slack clock} || $corner ni {slow fast} || $mode ni {func shift capture bist}} {
    error "flat_timing: unknown check '$check', corner '$corner' or mode '$mode'"
}
if {$top_spef eq "" && !$development} {
    error "flat_timing: no top SPEF, which only a development run may leave out"
}
set label [expr {$development ? "development, not a sign-off figure" : "sign-off"}]
puts "flat_timing: $check in $mode at $corner ($label)"
file mkdir $out

# Stop on any warning or error while reading
# OpenSTA only warns about a SPEF net or pin that the netlist lacks, or a
# cell that no library holds, and goes on with the wire or cell left out.
proc read_checked {step script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set complaints [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    if {$failed} {
        error "flat_timing: $step failed: $message"
    }
    if {[llength $complaints]} {
        puts [join [lrange $complaints 0 19] \n]
        error "flat_timing: $step gave [llength $complaints] warnings, the first: [lindex $complaints 0]"
    }
    puts "flat_timing: $step"
}

# Require every input file
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SRAM_LIB FLAT_VARS} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        error "flat_timing: missing $name '$::env($name)'"
    }
}
if {$top_spef ne "" && (![file isfile $top_spef] || [file size $top_spef] == 0)} {
    error "flat_timing: missing top SPEF '$top_spef'"
}

# Read the corner's libraries
# The kit's Liberty has output pins with timing groups, which OpenSTA
# reports once for each (message 1212), as the flow's platform also hides.
source $::env(FLAT_VARS)
suppress_msg 1212
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)] $corner]
lappend libraries $::env(FLAT_SRAM_LIB)
read_checked "read [llength $libraries] libraries" {
    foreach library $libraries {
        read_liberty $library
    }
}

# Link the top over the slice netlist
read_checked "read and link $::env(FLAT_TOP_NETLIST) over $::env(FLAT_SLICE_NETLIST)" {
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design naturalist_ce
}
set slices {}
foreach cell [get_cells -filter "ref_name == ce_slice" *] {
    lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "flat_timing: found [llength $slices] slice instances, not 8"
}

# Read the parasitics
# Each slice instance gets the slice's own extraction, which OpenSTA
# stitches to the top's wires at the slice pins.
if {$top_spef ne ""} {
    read_checked "read top parasitics $top_spef" {
        read_spef $top_spef
    }
} else {
    puts "flat_timing: no top parasitics, so top wires have no delay ($label)"
}
foreach slice $slices {
    read_checked "read $slice parasitics $::env(FLAT_SLICE_SPEF)" {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}

# List the leaf pins of one direction on a net, across the hierarchy
proc leaf_pins {nets direction} {
    set found {}
    foreach net $nets {
        if {$net eq "NULL"} {
            continue
        }
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
                lappend found $pin
            }
        }
        $pins finish
    }
    return $found
}

# Find drivers with loads but no parasitics
# Clock tree dummy loads and unused tie outputs drive no pin and are never
# extracted. A development run has top wires without parasitics, so only
# the slices' drivers are judged there, and nets that cross a slice's edge
# are left partly annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] \n]
set section ""
set missing {}
set partial {}
foreach line $report {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        continue
    }
    if {$line eq ""} {
        continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
        error "flat_timing: unparsed line in the annotation report: '$line'"
    }
    if {$development && ($section ne "unannotated" || ![regexp {^u_slice_\d+/} $name])} {
        continue
    }
    # Skip the partial report's load pins, listed under their driver
    if {[string match "  *" $line]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "flat_timing: the annotation report names '$name', which is no pin"
    }
    set loads [leaf_pins [get_nets -quiet -of_objects $pin] input]
    if {![llength $loads]} {
        continue
    }
    if {$section eq "unannotated"} {
        lappend missing $name
    } else {
        lappend partial $name
    }
}
puts "flat_timing: [llength $missing] loaded drivers without parasitics, [llength $partial] partly without"
if {[llength $missing] || [llength $partial]} {
    error "flat_timing: wires without parasitics, the first: [lrange [concat $missing $partial] 0 4]"
}

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_checked "read constraints/naturalist_ce_$mode.sdc" {
    read_sdc constraints/naturalist_ce_$mode.sdc
}
set_propagated_clock [all_clocks]

# Set false the scan input checks of flip-flops whose SE is held at 0
# The kit times SI setup and hold whatever SE is, so in the modes that
# hold scan_en at 0 the half-cycle path from a slice's lockup latch into
# the next slice's first SI is timed, although with SE at 0 the flip-flop
# takes D alone (scripts/scan_si_proof.py proves it from each scan cell's
# Liberty function). Shift mode times every SI path.
if {$mode ne "shift"} {
    if {[catch {exec python3 scripts/scan_si_proof.py {*}$libraries} proof]} {
        puts $proof
        error "flat_timing: the scan input proof failed"
    }
    set si_pins {}
    set kept 0
    foreach line [split $proof \n] {
        if {![regexp {^scan_si_proof: proved (\S+),} $line -> master]} {
            continue
        }
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
            set name [get_full_name $cell]
            if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "0"} {
                lappend si_pins [get_pins $name/SI]
            } else {
                incr kept
            }
        }
    }
    if {![llength $si_pins]} {
        error "flat_timing: no scan flip-flop with SE held at 0 in $mode"
    }
    set_false_path -to $si_pins
    puts "flat_timing: SI checks set false at [llength $si_pins] scan flip-flops with SE held at 0, $kept others kept"
}

# Report slack
# Setup is judged at the slow corner and hold at the fast one, each in a
# session of its own, as sign-off does.
if {$check eq "slack"} {
    set side [dict get {slow max fast min} $corner]
    set kind [dict get {max setup min hold} $side]
    set worst [worst_slack -$side]
    if {abs($worst) > 1e6} {
        error "flat_timing: no constrained $kind paths in $mode"
    }
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]

    # Write the worst paths of each clock group
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1 > $out/${kind}_paths.txt
    report_checks -path_delay $side -group_path_count 1000 -format end -digits 1 > $out/${kind}_endpoints.txt
    puts "flat_timing: paths in $out/${kind}_paths.txt and ${kind}_endpoints.txt"

    # Name where the worst paths start and end
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
        puts [format "flat_timing: path %.1f ps from %s to %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts [format "flat_timing: RESULT %s %s %s wns %.1f tns %.1f violations %d (%s)" \
        $mode $corner $kind $worst $total $violations $label]
    if {$worst < 0} {
        error [format "flat_timing: FAIL %s at %s in %s, WNS %.1f ps" $kind $corner $mode $worst]
    }
    puts "flat_timing: PASS $kind at $corner in $mode"
    exit 0
}

# Clock limits
# The specification's insertion (judged at SS) and skew limits, with the
# plan's budgets beside them, in ps. The plan clocks the top registers at
# slice ports within 30 ps of the slices' mean register arrival, which the
# slices' port budgets assume.
set insertion_limit 600.0
set insertion_plan 540.0
set skew_limit 100.0
set skew_plan 95.0
set slice_pin_plan 20.0
set port_register_limit 30.0

# Collect register and macro clock pins
# Clock gates have no active edge and are left out, as sign-off does.
set registers [dict get [::clock_arrival::latencies] clk]
proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        error "flat_timing: [get_full_name $pin] gets no clk"
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}
set slice_times {}
set top_times {}
dict for {pin corners} $registers {
    set name [get_full_name $pin]
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
        dict lappend slice_times $slice $time
    } else {
        dict set top_times [get_full_name [$pin instance]] $time
    }
}
set macro_times {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    regexp {^(u_slice_\d+)/} [get_full_name $macro] -> slice
    foreach pin [get_pins -of_objects $macro] {
        if {[get_name $pin] eq "clk"} {
            dict lappend macro_times $slice [arrival $pin]
        }
    }
}
puts "flat_timing: [llength [concat {*}[dict values $slice_times]]] slice register, [llength [concat {*}[dict values $macro_times]]] macro and [dict size $top_times] top register clock pins"
if {[dict size $slice_times] != 8 || [dict size $macro_times] != 8} {
    error "flat_timing: registers or macros found in [dict size $slice_times] and [dict size $macro_times] slices, not 8"
}

# Time the clock pin and each slice's clock pin
# A slice's clock pin arrival is its earliest first-level load.
set port_time [arrival [sta::get_port_pin [get_ports clk]]]
set pin_times {}
foreach slice $slices {
    set first {}
    foreach pin [leaf_pins [get_nets $slice/clk] input] {
        if {[string match "$slice/*" [get_full_name $pin]]} {
            lappend first [arrival $pin]
        }
    }
    dict set pin_times $slice [tcl::mathfunc::min {*}$first]
}

# Sum up the slices
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set all_registers [concat {*}[dict values $slice_times]]
set all_pins [concat $all_registers {*}[dict values $macro_times]]
set slices_mean [mean $all_registers]
set earliest [tcl::mathfunc::min {*}$all_pins]
set latest [tcl::mathfunc::max {*}$all_pins]
set insertion_max [expr {$latest - $port_time}]
set insertion_mean [expr {[mean $all_pins] - $port_time}]
set spread [expr {$latest - $earliest}]
set pin_spread [expr {[tcl::mathfunc::max {*}[dict values $pin_times]] - [tcl::mathfunc::min {*}[dict values $pin_times]]}]

# Report each slice
puts "flat_timing: slice     clock pin   register mean   registers about mean   macros ahead of mean (ps from the clk pin)"
foreach slice $slices {
    set registers_here [dict get $slice_times $slice]
    set slice_mean [mean $registers_here]
    set macros_here [dict get $macro_times $slice]
    puts [format "flat_timing: %-9s %9.1f %15.1f %10.1f to %+6.1f %12.1f to %6.1f" $slice \
        [expr {[dict get $pin_times $slice] - $port_time}] [expr {$slice_mean - $port_time}] \
        [expr {[tcl::mathfunc::min {*}$registers_here] - $slice_mean}] [expr {[tcl::mathfunc::max {*}$registers_here] - $slice_mean}] \
        [expr {$slice_mean - [tcl::mathfunc::max {*}$macros_here]}] [expr {$slice_mean - [tcl::mathfunc::min {*}$macros_here]}]]
}

# Find the top registers at slice ports
# Walk from each slice pin through the top's buffers and gates to the
# first register. The walk stops at ports, slices and registers.
proc neighbours {pin direction} {
    set found {}
    set side [expr {$direction eq "back" ? "output" : "input"}]
    foreach other [leaf_pins [get_nets -quiet -of_objects $pin] $side] {
        if {![regexp {^u_slice_\d+/} [get_full_name $other]]} {
            lappend found $other
        }
    }
    return $found
}
set port_registers {}
foreach slice $slices {
    foreach direction {back forward} {
        set pin_side [expr {$direction eq "back" ? "input" : "output"}]
        set frontier {}
        foreach pin [get_pins -filter "direction == $pin_side" $slice/*] {
            if {[get_name $pin] ne "clk"} {
                lappend frontier {*}[neighbours $pin $direction]
            }
        }
        set seen {}
        for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
            set next {}
            foreach pin $frontier {
                set instance [$pin instance]
                set cell [get_full_name $instance]
                if {[dict exists $seen $cell]} {
                    continue
                }
                dict set seen $cell 1
                if {[dict exists $top_times $cell]} {
                    dict set port_registers $cell [dict get $top_times $cell]
                    continue
                }
                set onward [expr {$direction eq "back" ? "input" : "output"}]
                foreach cell_pin [get_pins -filter "direction == $onward" -of_objects $instance] {
                    lappend next {*}[neighbours $cell_pin $direction]
                }
            }
            set frontier $next
        }
    }
}
if {![dict size $port_registers]} {
    error "flat_timing: no top register found at the slice ports"
}

# Report the top's own registers against the slices' mean
set top_offsets {}
foreach time [dict values $top_times] {
    lappend top_offsets [expr {$time - $slices_mean}]
}
set port_offsets {}
dict for {cell time} $port_registers {
    lappend port_offsets [list [expr {$time - $slices_mean}] $cell]
}
set port_offsets [lsort -real -index 0 $port_offsets]
lassign [lindex $port_offsets 0] port_early port_early_cell
lassign [lindex $port_offsets end] port_late port_late_cell

# Report the figures
puts [format "flat_timing: RESULT clock %s insertion max %.1f mean %.1f ps (limit %.0f at slow, plan %.0f) (%s)" \
    $corner $insertion_max $insertion_mean $insertion_limit $insertion_plan $label]
puts [format "flat_timing: RESULT clock %s spread of slice register and macro clock pins %.1f ps (limit %.0f, plan %.0f) (%s)" \
    $corner $spread $skew_limit $skew_plan $label]
puts [format "flat_timing: RESULT clock %s spread of slice clock pins %.1f ps (plan %.0f) (%s)" \
    $corner $pin_spread $slice_pin_plan $label]
puts [format "flat_timing: RESULT clock %s slices' mean register arrival %.1f ps from the clk pin (%s)" \
    $corner [expr {$slices_mean - $port_time}] $label]
puts [format "flat_timing: RESULT clock %s top registers %.1f to %+.1f ps about the slices' mean (%s)" \
    $corner [tcl::mathfunc::min {*}$top_offsets] [tcl::mathfunc::max {*}$top_offsets] $label]
puts [format "flat_timing: RESULT clock %s %d top registers at slice ports %.1f to %+.1f ps about the slices' mean (limit %.0f) (%s)" \
    $corner [llength $port_offsets] $port_early $port_late $port_register_limit $label]
puts "flat_timing: earliest port register $port_early_cell, latest $port_late_cell"

# Judge the limits
set failures {}
if {$corner eq "slow" && $insertion_max > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %.0f ps" $insertion_max $insertion_limit]
}
if {$spread > $skew_limit} {
    lappend failures [format "spread %.1f ps over %.0f ps" $spread $skew_limit]
}
if {-$port_early > $port_register_limit || $port_late > $port_register_limit} {
    lappend failures [format "port registers %.1f to %+.1f ps about the slices' mean" $port_early $port_late]
}
foreach failure $failures {
    puts "flat_timing: FAIL clock $corner $failure"
}
if {[llength $failures]} {
    error "flat_timing: [llength $failures] clock limits missed at $corner"
}
puts "flat_timing: PASS clock at $corner"
