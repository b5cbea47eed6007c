# Fifth ECO stage on the routed database: buffers for the nets over their
# slew or capacitance limits on the extraction, a buffer behind heavily
# loaded drivers on the worst setup paths, and a clock buffer beside SRAM
# read clock pins
#
# Run r4g's sign-off of eco_final.odb (clone of c8f820f) read setup -0.018 ns
# at ss, 121 slew and 13 capacitance pins at ss on 18 nets, and 164 ps of
# slew at one SRAM clk1 pin at tt. Most of those nets detour, round a macro
# or through full tiles (u_slice0/u_mux/_0644_ has 2,403 um of wire for
# 338 um between its pins), and repair_design, which judges nets on its own
# estimate, left them as they were. Routing them again gave the same
# detours (run r5b).
set eco_source eco_final
source flow/eco_common.tcl
# The router's result depends on the thread count, so it is pinned here
set_thread_count 14

# Signal nets over their limits at any corner, and SRAM outputs within 5 fF
# of theirs (the report gives two decimals)
proc nets_over_limits {} {
    set scenes [lmap corner $::flow_corners {sta::find_scene $corner}]
    set nets {}
    foreach command {report_slew_checks report_capacitance_checks} {
        sta::redirect_string_begin
        sta::$command NULL 3000 0 0 $scenes max
        set text [sta::redirect_string_end]
        set parsed 0
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value slack]} {
                continue
            }
            incr parsed
            set pin [get_pins -quiet $name]
            if {$pin eq "" && [get_ports -quiet $name] ne ""} {
                continue
            } elseif {$pin eq ""} {
                error "$command: no pin $name"
            }
            set terminal [sta::sta_to_db_pin $pin]
            set over [expr {[string match *VIOLATED* $line] ||
                ($command eq "report_capacitance_checks" && $slack <= 0 && [[[$terminal getInst] getMaster] isBlock])}]
            set net [$terminal getNet]
            if {$over && $net ni $nets && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
                lappend nets $net
            }
        }
        if {$parsed == 0} {
            error "$command: no line read from\n$text"
        }
    }
    return $nets
}

# Routed wire and half perimeter of a net's pins, in microns
proc wire_length {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set last ""
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2}} {
            set last ""
        } elseif {$opcode in {4 5}} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {$length + [distance $point $last]}]
            }
            set last $point
        }
    }
    return [expr {$length / double($::dbu)}]
}
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
proc detours {net} {
    if {[$net getWire] eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    return [expr {[wire_length $net] > 1.5 * [half_perimeter $net] + 100}]
}
proc report_detours {label} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [detours $net]} {
            incr count
        }
    }
    puts "$label: $count signal nets with more than 1.5 times their half perimeter and 100 um of wire"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Buffer cell for a load of pins and wire, from about 0.2 fF a micron
proc buffer_cell {sinks length} {
    set load [expr {2.5e-3 * [llength $sinks] + 0.2e-3 * $length / double($::dbu)}]
    if {$load < 0.06} {
        return sky130_fd_sc_hd__buf_4
    } elseif {$load < 0.16} {
        return sky130_fd_sc_hd__buf_8
    }
    return sky130_fd_sc_hd__buf_16
}

proc place_buffer {cell input_net sinks x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set index 0
    while {[$block findInst eco_buffer_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $master eco_buffer_$index]
    set net [odb::dbNet_create $block eco_buffer_${index}_out]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    move_sinks $sinks $net
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Net buffering
# The sinks are grouped within 150 um. A group within 60 um of the driver
# stays on the driver, and each other group gets a buffer halfway between
# the driver and the group, so that the driver and the buffer each see half
# of the wire. Where the net's wire detours, mostly round an SRAM (the
# input store's bank1 registers below u_bank1 drive logic above it), the
# route of a new net halfway cannot be foreseen: each far group then gets a
# buf_16 beside the driver, which takes the group's whole wire. An SRAM
# output pin has a limit of about 28 fF, so there one buffer beside the pin
# takes every sink. Each antenna diode goes with the nearest pin that is
# left to it.
proc buffer_net {net placement} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        puts "[$net getName]: no cell drives it or it is not a signal net, left as it is"
        return 0
    }
    set driver_xy [lrange [$driver getAvgXY] 1 2]
    set sinks {}
    set diodes {}
    foreach sink [sink_list $net] {
        if {[string match *__diode_* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
            lappend diodes $sink
        } else {
            lappend sinks $sink
        }
    }
    set groups {}
    if {[[[$driver getInst] getMaster] isBlock]} {
        lassign $driver_xy x y
        set centre [centre $sinks]
        # Five microns from the pin towards the sinks, off the macro's edge
        set x [expr {$x + ([lindex $centre 0] > $x ? 5 : -5) * $::dbu}]
        set y [expr {$y + ([lindex $centre 1] > $y ? 5 : -5) * $::dbu}]
        lappend groups [list $sinks $x $y [distance $driver_xy $centre]]
    } else {
        foreach group [cluster $sinks 8 150] {
            set centre [centre $group]
            set length [distance $driver_xy $centre]
            if {$length <= 60 * $::dbu} {
                continue
            }
            lassign $driver_xy x y
            if {$placement eq "driver"} {
                lappend groups [list $group $x $y driver]
            } else {
                lappend groups [list $group [expr {($x + [lindex $centre 0]) / 2}] \
                    [expr {($y + [lindex $centre 1]) / 2}] [expr {$length / 2}]]
            }
        }
    }
    if {$groups eq ""} {
        puts "[$net getName]: every sink within 60 um of [[$driver getInst] getName], left as it is"
        return 0
    }
    set pins [list [list $net $driver_xy]]
    foreach group $groups {
        lassign $group members x y length
        set cell [expr {$length eq "driver" ? "sky130_fd_sc_hd__buf_16" : [buffer_cell $members $length]}]
        set output [place_buffer $cell $net $members $x $y]
        lappend pins [list $net [list $x $y]]
        foreach member $members {
            lappend pins [list $output [lrange $member 1 2]]
        }
        puts [format "%s: %d sinks behind a %s at (%.1f, %.1f) um" [$net getName] [llength $members] \
            [string map {sky130_fd_sc_hd__ {}} $cell] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    foreach diode $diodes {
        set nearest ""
        foreach pin $pins {
            set length [distance [lrange $diode 1 2] [lindex $pin 1]]
            if {$nearest eq "" || $length < [lindex $nearest 1]} {
                set nearest [list [lindex $pin 0] $length]
            }
        }
        if {[lindex $nearest 0] ne $net} {
            move_sinks [list $diode] [lindex $nearest 0]
        }
    }
    return [llength $groups]
}

# Heavy loads on the worst setup paths
# A driver on a path within margin of its setup limit, with more than 0.1 pF
# and a stage delay over 0.7 ns at ss, gets a buf_16 beside it that takes
# its sinks; a path's launching register counts with more than 0.15 pF, since
# the path's points begin at its output. On r4g's route the worst path
# began with later_reg, an sdfrtp_4 driving 289 fF in 1.58 ns, where
# repair_timing stopped with RSZ-0075 (makeBufferedNet failed) on every try.
proc buffer_heavy_drivers {margin} {
    set scene [sta::find_scene slow]
    set done {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output"} {
                set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                set load [[get_nets -of_objects $pin] capacitance $scene max]
                if {$previous eq ""} {
                    set heavy [expr {$load > 0.15e-12}]
                } else {
                    set heavy [expr {$arrival - $previous > 0.7 && $load > 0.1e-12}]
                }
                if {$heavy && $net ni $done && [$net getSigType] eq "SIGNAL"} {
                    set stage [expr {$previous eq "" ? "launching register" :
                        [format "%.2f ns" [expr {$arrival - $previous}]]}]
                    lappend done $net
                    set driver [sta::sta_to_db_pin $pin]
                    lassign [$driver getAvgXY] found x y
                    set sinks [sink_list $net]
                    place_buffer sky130_fd_sc_hd__buf_16 $net $sinks $x $y
                    puts [format "%s: %.0f fF, %s, %d sinks behind a buf_16 beside it" \
                        [get_full_name $pin] [expr {$load * 1e15}] $stage [llength $sinks]]
                }
            }
            set previous $arrival
        }
    }
    return [llength $done]
}

# Read clock pins
# Each SRAM's clk1 shares a clkbuf_8 with up to seven capture registers
# within 130 um (flow/eco_final.tcl). Where that buffer stands more than
# 20 um from the pin, clk1 gets a clkbuf_8 of its own beside the pin, on the
# same inverter, so that the branch keeps its two stages. On r4g's route
# u_slice0/u_rate_buffer's clk1, 95 um from its buffer, read 164 ps of slew
# at tt against 150.
proc buffer_read_clock_pins {} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clk1 [$inst findITerm clk1]
        set net [$clk1 getNet]
        set branch [[$net getFirstOutput] getInst]
        if {[llength [sink_list $net]] == 1 || ![string match *_branch_* [$branch getName]]} {
            continue
        }
        set pin_xy [lrange [$clk1 getAvgXY] 1 2]
        if {[distance $pin_xy [lrange [[$branch findITerm X] getAvgXY] 1 2]] <= 20 * $::dbu} {
            continue
        }
        set input [[$branch findITerm A] getNet]
        lassign $pin_xy x y
        set sinks [list [list $clk1 $x $y]]
        set y [expr {$y + ($y > [[$inst getBBox] yMin] + [[$inst getBBox] getDY] / 2 ? 5 : -5) * $::dbu}]
        buffer_clusters [list $sinks] sky130_fd_sc_hd__clkbuf_8 $input [$branch getName]_clk1 [list $x $y]
        puts "[$inst getName]/clk1: own clkbuf_8 beside the pin, on [$input getName]"
        incr added
    }
    return $added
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

# Nets that the incremental route left without a wire get a whole global
# route and the router keeps the wires it finds (flow/eco_final.tcl)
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

proc finish_round {before round} {
    legalize
    reroute $before $round
    route_unrouted $round
    global_connect
    check_supply_pins
    extract $round
    set ::registers [register_pins]
    report_state $round
    report_check_types -max_slew -max_capacitance -violators -format end
    report_checks -path_delay max -corner slow -group_path_count 5 -format end
}

proc clean {} {
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
            return 0
        }
    }
    return [expr {[llength [nets_over_limits]] == 0}]
}

report_detours $eco_source

# Rounds
# Each round edits the nets read on the route before it and routes the
# changed nets again; timing repair runs only on a miss.
foreach round {buffer_a buffer_b buffer_c} {
    if {[clean]} {
        break
    }
    set over [nets_over_limits]
    set setup_miss [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}]
    set hold_miss 0
    foreach corner $flow_corners {
        if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
            set hold_miss 1
        }
    }
    set before [signatures]
    lock_cells
    set_routing_layers -signal $signal_layers -clock met2-met4
    global_route -start_incremental -allow_congestion

    puts "round $round: [buffer_heavy_drivers 0.1] heavy drivers buffered"
    set buffered 0
    set rerouted 0
    set detoured 0
    foreach net $over {
        if {[detours $net]} {
            puts [format "%s: %.0f um of wire for %.0f um between its pins" [$net getName] \
                [wire_length $net] [half_perimeter $net]]
            incr detoured
            incr buffered [buffer_net $net driver]
        } else {
            incr buffered [buffer_net $net halfway]
        }
    }
    puts "round $round: [llength $over] nets over their limits, $detoured of them detouring, $buffered buffers"
    if {$round eq "buffer_a"} {
        puts "round $round: [buffer_read_clock_pins] read clock pins with a buffer of their own"
    }

    if {$setup_miss || $hold_miss} {
        set_dont_use $dont_use_cells
        unset_case_analysis [get_ports scan_en]
        if {$setup_miss} {
            repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
        }
        if {$hold_miss} {
            repair_timing -hold -hold_margin 0.05
        }
        set_case_analysis 0 [get_ports scan_en]
    }
    finish_round $before $round
    report_detours $round
}

write_db $flow_dir/eco_buffer.odb
