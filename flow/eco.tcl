# Timing and electrical repair on the routed database, with the nets it
# changed routed again
# Read afresh from route.odb, the reroute stops in the router on wires that
# it misreads as diagonal (DRT-1010), so make leaves this
# stage out of the chain to the GDS for now.
set flow_corners {slow fast}
source flow/settings.tcl
set_thread_count 12
read_db $flow_dir/route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock met2-met4

# Extracted parasitics of the route, the same for both corners
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/eco.spef
    foreach corner $::flow_corners {
        read_spef -corner $corner $::flow_dir/eco.spef
    }
}
extract
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# Net signatures
# A net whose pins were added, removed or moved loses its wires, and only
# those nets are routed again. A resized cell keeps its place but moves its
# pins, so the master is part of the signature: without it the router met
# the old wires' ends off the new pins (DRT-1010, non-orthogonal wire).
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set before [$net getName] [net_signature $net]
    }
}

# Incremental global routing starts ahead of the edits
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
global_route -start_incremental -allow_congestion

# Repair
# Locked cells stay where the router left them; only new and resized cells
# move in legalization. No padding is asked for here, since legalizing next
# to routed cells with it failed the placement check on r1's database.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName] [[$inst getMaster] getName]
    }
}
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]
foreach {name master} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach {name master} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
check_supply_pins

set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts "$changed nets to route again"

# Route the changed nets, then antennas on them
global_route -end_incremental -allow_congestion
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
set antenna_round 0
while {[check_antennas -report_file $flow_dir/eco_antennas.rpt] > 0 && $antenna_round < 3} {
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
    incr antenna_round
}
check_antennas -report_file $flow_dir/eco_antennas.rpt

extract
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end
write_db $flow_dir/eco.odb
