# Fourth ECO stage on the routed database: antenna diodes left far from
# their nets, the end of the core clock trunk, the SRAM read clocks, a
# register above the ring tree's leaves, and three rounds of timing and
# electrical repair, each on parasitics extracted from the route before it,
# with the changed nets routed again after each round
#
# Run r3's sign-off of eco_route.odb (clone of d5b917a) read setup -1.159 ns
# at ss, 150 slew and 17 capacitance violations at ss, and 165 register
# clock pins over 150 ps of slew at tt. The earlier stages repaired on
# parasitics taken before their own reroutes, and no repair ran on the
# final route.
set eco_source eco_route
source flow/eco_common.tcl
# The router's result depends on the thread count, so it is pinned here
set_thread_count 14

# 1 rebuilds the trunk's end (below); 0 leaves the trunk as the tree stage
# built it
set rebuild_trunk_end 1

# Slew at one pin at one corner, the worse edge
proc corner_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [list [sta::find_scene $corner]]
    return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scenes max 0 4],
        [sta::Vertex_slew_scenes_string $vertex fall $scenes max 0 4])}]
}

# Register clock pins of core_clk over the sign-off limit of 150 ps at tt
proc report_clock_pin_slew {label} {
    set over 0
    set worst 0.0
    set worst_pin ""
    dict for {terminal pin} $::registers {
        set slew [corner_slew $pin typical]
        if {$slew > 0.150} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$terminal getName]
        }
    }
    puts [format "core_clk register clock pins, %s: %d over 150 ps at the typical corner, worst %.3f ns at %s" \
        $label $over $worst $worst_pin]
}

proc unrouted {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
                [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getITerms]] > 0} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# A round's nets that the incremental route left without a wire get a whole
# global route, which gives every net a guide, and the router then keeps the
# wires it finds and routes the rest (flow/eco_route.tcl, run r3f)
proc route_unrouted {round} {
    set left [unrouted]
    puts "round $round: [llength $left] nets without a wire after the incremental route"
    if {[llength $left] == 0} {
        return
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [has_extension_point $net]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -allow_congestion -congestion_report_file $::congestion_report
    set options [list -output_drc $::flow_dir/eco_${round}_whole_drc.rpt -verbose 1]
    detailed_route {*}$options
    set antenna_round 0
    while {[check_antennas -report_file $::flow_dir/eco_${round}_whole_antennas.rpt] > 0 && $antenna_round < 3} {
        repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion
        detailed_route {*}$options
        incr antenna_round
    }
    set left [unrouted]
    if {[llength $left] > 0} {
        error "[llength $left] nets are still without a wire: [lrange $left 0 9]"
    }
}

# Repair with scan_en free, so that the shift paths get hold repair too
proc repair {setup_margin} {
    set_dont_use $::dont_use_cells
    unset_case_analysis [get_ports scan_en]
    repair_design
    # Buffer removal is left out: a net merged under the started incremental
    # global route stopped it (GRT-0703, flow/eco.tcl)
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05
    set_case_analysis 0 [get_ports scan_en]
}

proc finish_round {before round} {
    legalize
    reroute $before $round
    route_unrouted $round
    global_connect
    check_supply_pins
    extract $round
    set ::registers [register_pins]
    report_state $round
    report_clock_pin_slew $round
    report_check_types -max_slew -max_capacitance -violators -format end
    report_checks -path_delay max -corner slow -group_path_count 10 -format end
}

# Antenna diodes left far from their nets
# An antenna round puts a diode beside the input whose wire broke the rule.
# When an ECO stage then moved or removed that input, the diode stayed on
# the net: on r3's route ring_clk's port net kept ANTENNA_14 at (1620, 1560)
# um, where the port buffer stood before flow/eco.tcl moved it beside its
# pin, so the outside driver drove 1,300 um of wire (0.39 pF, 1.71 ns of
# slew at the port buffer at ss). A diode more than 50 um from every other
# pin of its net moves to the nearest of them, and legalization puts it
# beside that pin. Removing such diodes instead was tried twice (r4c, r4d):
# both times the antenna repair after round a's reroute stopped on signal 11
# in grt::RepairAntennas::setDiodeLoc, at dbInst::getBBox.
proc stranded_diodes {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit * $dbu}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match *__diode_* [[$inst getMaster] getName]]} {
            continue
        }
        set diode [$inst findITerm DIODE]
        set net [$diode getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$diode getAvgXY] found x y
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $other_x $other_y]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set other_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $other_x $other_y]
                }
            }
        }
        if {$nearest eq "" || [lindex $nearest 0] <= $limit} {
            continue
        }
        lassign $nearest distance other_x other_y
        # Inside the core, for a pin on the die's edge
        set core [$block getCoreArea]
        set other_x [expr {min(max($other_x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
        set other_y [expr {min(max($other_y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
        puts [format "stranded diode %s on %s, %.0f um from its net's nearest pin, moves to (%.1f, %.1f) um" \
            [$inst getName] [$net getName] [expr {$distance / double($dbu)}] \
            [expr {$other_x / double($dbu)}] [expr {$other_y / double($dbu)}]]
        $inst setPlacementStatus PLACED
        $inst setLocation $other_x $other_y
        incr moved
    }
    puts "$moved stranded diodes moved beside their nets' pins"
}

report_clock_pin_slew $eco_source

# Round a: clock edits, then repair
set before [signatures]
lock_cells
set_routing_layers -signal $signal_layers -clock met2-met4
# The edits come after the incremental global route starts, so that it takes
# every net they make or change as one to route (flow/eco_route.tcl)
global_route -start_incremental -allow_congestion

stranded_diodes 50

# Trunk end
# The trunk's clkbuf_16 beside the south pin drives about 1,040 um of wire
# and the 37 root buffers at the middle of the core logic: on r3's route
# its output had 0.50 ns of slew at ss and the roots' inputs 1.13 ns, so
# each root's delay followed the slew that the others' load left it. A
# clkbuf_16 at the roots' centre now drives the roots, and the trunk wire
# has that one input at its end.
if {$rebuild_trunk_end} {
    set trunk [[[$block findInst clock_trunk] findITerm X] getNet]
    set roots {}
    foreach sink [sink_list $trunk] {
        if {[string match clock_root_* [[[lindex $sink 0] getInst] getName]]} {
            lappend roots $sink
        }
    }
    buffer_clusters [list $roots] sky130_fd_sc_hd__clkbuf_16 $trunk clock_trunk_end
    lassign [centre $roots] x y
    puts [format "trunk end: %d root buffers behind clock_trunk_end_0 at (%.1f, %.1f) um" [llength $roots] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Read clocks
# Each macro's clkinv_16 drives clk1 and the read-side registers along up to
# 710 um of the macro's edge, mostly on met1: on r3's route the farthest
# registers saw up to 244 ps of slew at tt. The inverter now drives one
# clkbuf_8 for each group of at most 8 of its sinks (clk1 among them)
# within 130 um, placed at the group's centre, so that clk1 and every
# read-side register sit behind the same two cells. The clkbuf_4 leaf that
# drove the inverter alone goes, and the inverter takes its input, so that
# the branch keeps its number of stages.
set branches 0
set removed_leaves 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clk1 [$inst findITerm clk1]
    set net [$clk1 getNet]
    set inverter [[$net getFirstOutput] getInst]
    set input [[$inverter findITerm A] getNet]
    set leaf [[$input getFirstOutput] getInst]
    if {[string match clock_leaf_* [$leaf getName]] && [llength [sink_list $input]] == 1} {
        set leaf_input [[$leaf findITerm A] getNet]
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $leaf_input
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $input
        incr removed_leaves
    }
    set clusters [cluster [sink_list $net] 8 130]
    buffer_clusters $clusters sky130_fd_sc_hd__clkbuf_8 $net [$inverter getName]_branch
    incr branches [llength $clusters]
}
puts "read clocks: $branches clkbuf_8 behind the inverters, $removed_leaves leaf buffers removed"

# Registers above the leaves
# The tree builder hung u_ring_node/line_data[62]_reg on a second-level net
# of ring_clk beside ten leaf buffers: on r3's route it was clocked 0.48 ns
# before any other ring register at ss (3.151 ns, against 3.627 to 4.114)
# and had 232 ps of slew at tt. A register on a net that also drives leaf
# buffers of the builder's trees moves to the nearest of those leaves.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaves {}
    set registers {}
    foreach sink [sink_list $net] {
        set inst [[lindex $sink 0] getInst]
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves [list $inst {*}[lrange $sink 1 2]]
        } elseif {[[[lindex $sink 0] getMTerm] getName] eq "CLK"} {
            lappend registers $sink
        }
    }
    if {[llength $leaves] == 0} {
        continue
    }
    foreach sink $registers {
        lassign $sink iterm x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf inst leaf_x leaf_y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $inst $distance]
            }
        }
        set target [[[lindex $best 0] findITerm X] getNet]
        puts [format "%s moves from %s to %s, %.0f um away" [[$iterm getInst] getName] [$net getName] \
            [$target getName] [expr {[lindex $best 1] / double($dbu)}]]
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
}
puts "$moved registers moved from above the leaves"

repair 0.1
finish_round $before final_a

# Rounds b and c: repair on the route of the round before
foreach round {final_b final_c} {
    set before [signatures]
    lock_cells
    global_route -start_incremental -allow_congestion
    repair 0.1
    finish_round $before $round
}

write_db $flow_dir/eco_final.odb
