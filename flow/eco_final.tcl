# Fourth ECO stage on the routed database: the end of the core clock trunk,
# the SRAM read clocks, and two rounds of timing and electrical repair, each
# on parasitics extracted from the route before it, with the changed nets
# routed again after each round
#
# Run r3's sign-off of eco_route.odb (clone of d5b917a) read setup -1.159 ns
# at ss, 150 slew and 17 capacitance violations at ss, and 165 register
# clock pins over 150 ps of slew at tt. The earlier stages repaired on
# parasitics taken before their own reroutes, and no repair ran on the
# final route.
set eco_source eco_route
source flow/eco_common.tcl
# The router's result depends on the thread count, so it is pinned here
set_thread_count 7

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
    global_route -allow_congestion -congestion_report_file $::flow_dir/eco_${round}_whole_congestion.rpt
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
}

report_clock_pin_slew $eco_source

# Round a: clock edits, then repair
set before [signatures]
lock_cells
set_routing_layers -signal $signal_layers -clock met2-met4
# The edits come after the incremental global route starts, so that it takes
# every net they make or change as one to route (flow/eco_route.tcl)
global_route -start_incremental -allow_congestion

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

repair 0.1
finish_round $before final_a

# Round b: repair on round a's route
set before [signatures]
lock_cells
global_route -start_incremental -allow_congestion
repair 0.1
finish_round $before final_b

write_db $flow_dir/eco_final.odb
