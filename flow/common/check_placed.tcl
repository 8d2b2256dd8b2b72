# Placed design gate

# Read the flow's settings, the slow libraries and the layout
source $::env(CHECK_VARS)
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Read the constraints
# A name that matches nothing gives an STA warning between these markers,
# on which the make recipe fails.
puts "check_placed: constraints begin $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "check_placed: constraints end"

# Find unconstrained endpoints and other gaps in the constraints
sta::with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
}
set unexplained {}
foreach line [split $setup_report \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} continue
    lappend unexplained $pin
}
if {[llength $unexplained]} {
    lappend failures "[llength $unexplained] unconstrained endpoints or other gaps, such as [lrange $unexplained 0 4]"
}
puts "check_placed: [llength $unexplained] unconstrained endpoints"

# Check every macro: placed and fixed, inside the core, on the
# manufacturing grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] <= $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
puts "check_placed: [llength $macros] macros checked"

# Check that every supply pin is on its net, then that each net is in one
# piece and reaches every instance
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid on $net: $message"
    }
}

# Report and stop on any failure
foreach failure $failures {
    puts "check_placed: FAIL $failure"
}
if {[llength $failures]} {
    error "check_placed: [llength $failures] failures"
}
puts "check_placed: PASS $::env(CHECK_SDC)"
