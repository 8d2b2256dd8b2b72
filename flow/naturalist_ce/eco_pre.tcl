# Top ECO edits after the slew repair, sourced by flow/common/eco.tcl

# Hold the clock groups to the slices' mean on the routed wires
source $::env(PROJECT_ROOT)/flow/naturalist_ce/eco_clock.tcl

# Route again the nets that the detailed route left with markers
# Its tenth pass ended with 7 markers in the west margin beside the clock
# trunks (run naturalist_ce_route_2): an M3 short, an M3 spacing to VSS and
# an M4 end-of-line conflict. Their signal nets lose their wires here.
set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $marker_report]} {
    error "eco: no router marker report $marker_report"
}
set stream [open $marker_report]
set marker_nets {}
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $marker_nets} {
                lappend marker_nets $name
            }
        }
    }
}
close $stream
foreach name $marker_nets {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: marker net $name is not in the layout"
    }
    lappend ::extra_nets $name
}
puts "eco: [llength $marker_nets] nets with router markers to route again: $marker_nets"

# Buffer the output ports that the scan stitch left bare
# The stitch removes the port buffers that it orphans, so scan_out[0] to
# scan_out[3] are driven straight from their flip-flops. Each gets a
# buffer beside its pin.
set port_buffer BUFx4f_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $x $y] -buffer_name eco_port
    puts [format "eco: %s driven by %s (%s), buffer at (%.1f, %.1f)" [$bterm getName] [[$driver getInst] getName] [$master getName] $x $y]
}

# Keep the hold repair off the input ports' nets
# The repair tries a hold buffer on a port's net like any driver's, and a
# try that it takes back leaves the net with a placement estimate in place
# of its extracted wire. m_axis_tready's net went from 14.1 to 26.2 fF that
# way, which hid a hold miss of 17.4 ps at FF into u_collect.skid_valid
# (run naturalist_ce_route_4). The repair then buffers after the port's
# input buffer, on a net that is routed again.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend port_nets [get_nets [$net getName]]
}
set_dont_touch $port_nets
puts "eco: [llength $port_nets] input port nets kept out of the repair"

# ECO_STOP=pre ends a trial of these edits here, without writing
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "pre"} {
    exit
}
