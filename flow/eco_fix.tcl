# Second ECO stage on the routed database: the read clocks made whole again,
# and what the first stage (flow/eco.tcl) left repaired on the parasitics of
# its own route, with the changed nets routed again
#
# The first stage split each read clock's registers over new clkinv_16
# beside the old one, on the same leaf. On its route the leaf's net to the
# four inverters, all within 35 um, came out with 0.74 pF of wire
# (clock_leaf_0_out: 148 met2 paths), so the leaf clkbuf_4 gave 3.97 ns of
# slew and those registers were clocked up to 7.31 ns after the edge at ss
# (setup -6.995 ns, hold -0.990 ns). Each split inverter's registers go
# back to the old inverter, and the split inverters are removed.
set eco_source eco
source flow/eco_common.tcl

set before [signatures]
lock_cells

# The old inverter's net loses its wire first, and the incremental global
# route starts only after this, since a net that gains pins under a started
# incremental global route stopped it (GRT-0703, in flow/eco.tcl)
set merged 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*u_read_clock)_split[0-9]+$} [$inst getName] -> original]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set target [[[$block findInst $original] findITerm Y] getNet]
    set wire [$target getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach sink [sink_list $output] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $target
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr merged
}
puts "$merged split read-clock inverters removed"
set_routing_layers -signal $signal_layers -clock met2-met4
global_route -start_incremental -allow_congestion

# Repair on the parasitics of the first stage's route
# scan_en is left free, so that the shift paths get hold repair too.
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

legalize
reroute $before fix
extract fix
set registers [register_pins]
report_state "fix"
report_check_types -max_slew -max_capacitance -violators -format end

write_db $flow_dir/eco_fix.odb
