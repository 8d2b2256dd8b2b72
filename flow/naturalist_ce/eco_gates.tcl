# Release the clock gates that the hook after the tree kept out of the
# repairs, before the routed ECO
# The flag stays in the database, and the ECO's slew repair stopped on it
# with RSZ-3006 when it buffered the enable net of u_regs.u_gate_copy, whose
# loads are the gate and its clone (run release_3). Run under openroad with
# ECO_IN and ECO_OUT.
read_db $::env(ECO_IN)
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
    }
}
write_db $::env(ECO_OUT)
puts "eco_gates: $released clock gates released, wrote $::env(ECO_OUT)"
