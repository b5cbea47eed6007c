# Procedures of the ECO stage on the routed database (flow/eco.tcl): corners,
# extraction, figures, net signatures and the reroute of changed nets. The
# stage sets eco_source, the database it starts from, first.
#
# Both stages time the design on parasitics extracted with the kit's own
# rules, as sign-off does: the maximum rules at the slow corner, the nominal
# ones at the typical corner and the minimum ones at the fast corner. On run
# r2c the flow's own estimate after global routing read -0.55 ns, and
# sign-off read -1.265 ns on the same route.
set flow_corners {slow typical fast}
set corner_libs(typical) sky130_fd_sc_hd__tt_025C_1v80.lib
source flow/settings.tcl
set_thread_count 12
read_db $flow_dir/$eco_source.odb

# Congestion report of every global route in the session
# The global router keeps a pointer to the report's name after the command
# that gave it returns, and a later incremental route writes its markers
# through it. Run r6 stopped on ODB-0269 when that memory held a net's name,
# so every global route of a stage names the report through this one
# variable, whose value lives as long as the session.
set congestion_report $flow_dir/congestion_from_$eco_source.rpt
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extraction_rules {slow max typical nom fast min}

# Parasitics of the database as it stands, in three extractions side by side
# (from the database given, or from one written now)
proc extract {round {database ""}} {
    if {$database eq ""} {
        set database $::flow_dir/eco_$round.odb
        write_db $database
    }
    set jobs {}
    foreach {corner rules} $::extraction_rules {
        set spef $::flow_dir/eco_${round}_$corner.spef
        file delete $spef
        lappend jobs "DATABASE=$database RULES=$rules SPEF=$spef openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $::flow_dir/eco_${round}_$corner.log 2>&1 &"
    }
    exec sh -c "[join $jobs { }] wait"
    foreach {corner rules} $::extraction_rules {
        set spef $::flow_dir/eco_${round}_$corner.spef
        if {![file exists $spef]} {
            error "extraction at the $corner corner failed, see $::flow_dir/eco_${round}_$corner.log"
        }
        read_spef -corner $corner $spef
    }
}

# Register clock pins of core_clk, as sta pins by database terminal
proc register_pins {} {
    set pins [dict create]
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set terminal [sta::sta_to_db_pin $pin]
        if {![[[$terminal getInst] getMaster] isBlock]} {
            dict set pins $terminal $pin
        }
    }
    return $pins
}

# Latency of the rising edge at a clock pin from the edge that causes it, so
# that a pin behind a read-clock inverter counts from the fall
proc latency {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

proc report_tree {label} {
    set values [lmap pin [dict values $::registers] {latency $pin}]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    puts [format "core_clk registers, %s: %.3f to %.3f ns at the slow corner, skew %.3f ns" $label $minimum $maximum [expr {$maximum - $minimum}]]
}

proc report_state {label} {
    puts "== $label"
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        puts [format "%-8s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %8.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    report_tree $label
}

# Net signatures
# A net whose pins were added, removed or moved loses its wires, and only
# those nets are routed again. A resized cell keeps its place but moves its
# pins, so the master is part of the signature.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
proc signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set result [$net getName] [net_signature $net]
        }
    }
    return $result
}

# Wires that the router cannot read back
# A wire that the router wrote with an extension point (a path end with an
# explicit extension of 0) stopped the reroute of r2c's database after the
# edits with DRT-1010 (non-orthogonal wire) on 106 nets, all of them among
# the 1,384 nets that hold such a point; a reroute without edits met none.
# Those nets lose their wires too and are routed again from their guides.
proc has_extension_point {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 5} {
            return 1
        }
    }
    return 0
}

# Cells stay where they are; only new and resized cells move in legalization
proc lock_cells {} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked [$inst getName] [[$inst getMaster] getName]
        }
    }
}
proc legalize {} {
    set block [ord::get_db_block]
    foreach {name master} $::locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach {name master} $::locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_connect
    check_supply_pins
}

# Route the changed nets, and those with wires the router cannot read back,
# then antenna rounds
proc reroute {before round} {
    set changed 0
    set unreadable 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set wire [$net getWire]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
            incr changed
        } elseif {[has_extension_point $net]} {
            incr unreadable
        } else {
            continue
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "round $round: $changed changed nets and $unreadable nets with extension points to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $::congestion_report
    set options [list -output_drc $::flow_dir/eco_${round}_drc.rpt -verbose 1]
    detailed_route {*}$options
    set antenna_round 0
    while {[check_antennas -report_file $::flow_dir/eco_${round}_antennas.rpt] > 0 && $antenna_round < 3} {
        # The global routes of an ECO session carry some overflow, so the
        # antenna repair's own reroute must allow it (GRT-0232 otherwise)
        repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion
        detailed_route {*}$options
        incr antenna_round
    }
    set violations [check_antennas -report_file $::flow_dir/eco_${round}_antennas.rpt]
    puts "round $round: $violations antenna violations left"
}

set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Parasitics and figures of the database read
extract [string map {eco_ {}} $eco_source] $flow_dir/$eco_source.odb
set registers [register_pins]
report_state $eco_source
