# Probe of run release_3's last-stage layout: the H-tree's buffers, their
# loads, places and the arrival and slew at each load, at SS on the
# extracted wires of the layout (the parasitics that the last stage's
# second pass extracted). Not part of the flow; run once, from the release
# clone's root:
#   ECO_VARS=build/naturalist_ce/objects/asap7/naturalist_ce/base/vars.tcl \
#   ECO_IN=build/naturalist_ce/eco_fix.odb ECO_SPEF=build/naturalist_ce/eco_fix_in.spef \
#   SLICE_LIB_SLOW=build/ce_slice/results/asap7/ce_slice/base/ce_slice_slow.lib \
#   openroad -exit -no_init -threads 4 runs/release_3_tree_probe.tcl
# Its readings are quoted in runs/release_3.rst.
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach l [concat $::env(WC_NLDM_LIB_FILES) $::env(SLICE_LIB_SLOW)] { read_liberty $l }
read_db $::env(ECO_IN)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach b {clock_west_0 clock_west_1 clock_east_0 clock_east_1 clock_trunk_7 clock_column_0 clock_column_1 clock_column_2 clock_column_3} {
  set c [get_cells -quiet $b]
  if {$c eq ""} { puts "probe: no $b"; continue }
  set out [get_pins -of_objects $c -filter "direction==output"]
  set net [get_nets -of_objects $out]
  set dbnet [[odb::get_block] findNet [get_full_name $net]]
  puts [format "probe: %s %s out %s arr %.1f slew %.1f net %s ndr %s" $b [get_property $c ref_name] [get_full_name $out] [get_property $out arrival_max_rise] [get_property $out slew_max] [get_full_name $net] [expr {[$dbnet getNonDefaultRule] ne "NULL"}]]
  foreach l [get_pins -of_objects $net -filter "direction==input"] {
    set i [get_cells -of_objects $l]
    set di [[odb::get_block] findInst [get_full_name $i]]
    puts [format "probe:     load %-40s %-22s at %s arr %.1f slew %.1f" [get_full_name $l] [get_property $i ref_name] [$di getLocation] [get_property $l arrival_max_rise] [get_property $l slew_max]]
  }
}
