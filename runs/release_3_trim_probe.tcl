# Probe of run release_3's last-stage layout: clock arrivals and worst paths
# before and after removing the dead clone buffer clone_1_clock_gates_0,
# both on placement-estimated wires (estimate_parasitics -placement), so
# that only the difference between the two readings counts. Not part of
# the flow; run once, from the release clone's root, on the layout that the
# last stage wrote:
#   ECO_VARS=build/naturalist_ce/objects/asap7/naturalist_ce/base/vars.tcl \
#   ECO_IN=build/naturalist_ce/eco_fix.odb \
#   openroad -exit -no_init -threads 4 runs/release_3_trim_probe.tcl
# Its readings are quoted in runs/release_3.rst.
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
proc show {tag} {
  estimate_parasitics -placement
  set s ""
  foreach p {clock_column_0/A clock_column_1/A clock_gates_0/A clock_gates_1/A clock_column_2/A u_slice_0/clk u_slice_1/clk u_slice_5/clk u_slice_2/clk u_xbar.gen_bus[0].credit[18]$_SDFF_PN0_/CLK u_hash_0.out_bucket[10]$_DFF_P_/CLK} {
    append s [format " %s=%.1f" $p [get_property [get_pins $p] arrival_max_rise]]
  }
  puts "probe: $tag arrivals$s"
  puts [format "probe: %s setup slow %.1f hold fast %.1f hold slow %.1f" $tag [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
  foreach p [find_timing_paths -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1] {
    puts [format "probe: %s  setup %.1f %s <- %s" $tag [get_property $p slack] [get_full_name [get_property $p endpoint]] [get_full_name [get_property $p startpoint]]]
  }
  foreach p [find_timing_paths -path_delay min -corner fast -group_path_count 8 -endpoint_path_count 1] {
    puts [format "probe: %s  hold %.1f %s <- %s" $tag [get_property $p slack] [get_full_name [get_property $p endpoint]] [get_full_name [get_property $p startpoint]]]
  }
}
show before
set inst [[ord::get_db_block] findInst clone_1_clock_gates_0]
set out [[$inst findITerm Y] getNet]
odb::dbInst_destroy $inst
odb::dbNet_destroy $out
show after
