# Sixth ECO stage: read-clock inputs, port nets and interface hold on the
# references that sign-off takes
#
# The fifth stage buffers nets over their limits only where a cell drives
# them, and every stage reads the constraints before the parasitics
# (flow/eco_common.tcl), so that the register nearest the mean clock
# arrival, which flow/sdc/interfaces.sdc takes as the reference of the MAC,
# ring and scan ports, is chosen on unloaded wires. Sign-off chooses it on
# its extraction. On r8's route, after the fifth stage, sign-off found the
# test_mode port's net at 1.545 ns of slew at ss (the port's buffer had
# been placed 583 um from the pin) and two mac_ptp_time inputs 0.003 ns
# short of hold at ss against its reference, which the stages had timed
# against another register and read +0.201 ns. This stage reads the
# constraints again on its own extraction, moves read-clock inverters on
# late branches (below), buffers each input port's net
# whose sinks see more than 80% of the slew limit at ss beside its pin,
# repairs hold with margin, and routes the changed nets again.
set eco_source eco_buffer
source flow/eco_common.tcl
set_thread_count 14

# The same constraints, read again with the parasitics loaded
read_constraints func
report_state "references on the extraction"

proc slow_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [list [sta::find_scene slow]]
    return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scenes max 0 4],
        [sta::Vertex_slew_scenes_string $vertex fall $scenes max 0 4])}]
}

# Input port nets
# A port's net with a sink over 1.2 ns of slew at ss (the SDC's limit is
# 1.5 ns) gets a buf_8 inside the core edge beside the pin, which takes
# every sink.
proc port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set sinks [sink_list $net]
        if {$sinks eq ""} {
            continue
        }
        set worst 0.0
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [slow_slew $pin])}]
        }
        if {$worst <= 1.2} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
        set y [expr {min(max($y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
        buffer_clusters [list $sinks] sky130_fd_sc_hd__buf_8 $net [$bterm getName]_port [list $x $y] SIGNAL
        puts [format "%s: %d sinks, %.3f ns at ss, behind a buf_8 at (%.1f, %.1f) um" [$bterm getName] \
            [llength $sinks] $worst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr added
    }
    return $added
}

# Read-clock inverters on late branches
# Each SRAM reads on the inverted clock of an inverter beside it, and its
# read-data capture registers are port registers of core_clk, which
# sign-off holds within 0.5 ns of their mean. On r8's route the inverter of
# u_slice0/u_line_buffer took its input from a level-1 buffer behind
# clock_root_6 and clock_level2_29, at 3.954 ns at ss against 3.511 to
# 3.651 ns at the other inverters traced, and sign-off found its
# dout1_q[5] register 0.709 ns after the mean. An inverter whose input
# arrives more than 0.25 ns after the median of all read-clock inverters'
# inputs at ss takes its input instead from the nearest level-1 clock net
# that arrives by that median.
proc read_clock_inputs {} {
    set block [ord::get_db_block]
    set inverters {}
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[string match */u_read_clock [$inst getName]] && [string match *__clkinv_* [[$inst getMaster] getName]]} {
            set arrival [latency [get_pins [$inst getName]/A]]
            lappend inverters [list $inst $arrival]
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set level1 {}
    foreach inst [$block getInsts] {
        if {[string match clock_level1_* [$inst getName]]} {
            set arrival [latency [get_pins [$inst getName]/X]]
            if {$arrival <= $median} {
                lappend level1 [list $inst $arrival]
            }
        }
    }
    set moved 0
    foreach entry $inverters {
        lassign $entry inverter arrival
        if {$arrival <= $median + 0.25} {
            continue
        }
        lassign [[$inverter findITerm A] getAvgXY] found x y
        set best ""
        foreach candidate $level1 {
            lassign [[[lindex $candidate 0] findITerm X] getAvgXY] found other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list [lindex $candidate 0] $distance [lindex $candidate 1]]
            }
        }
        if {$best eq ""} {
            error "no level-1 clock net arrives by [format %.3f $median] ns for [$inverter getName]"
        }
        lassign $best buffer distance new_arrival
        set input [$inverter findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect [[$buffer findITerm X] getNet]
        puts [format "%s: input at %.3f ns at ss (median %.3f), moves from %s to %s (%.3f ns), %.0f um away" \
            [$inverter getName] $arrival $median [$old getName] [$buffer getName] $new_arrival \
            [expr {$distance / double([$block getDbUnitsPerMicron])}]]
        incr moved
    }
    return $moved
}

set before [signatures]
lock_cells
set_routing_layers -signal $signal_layers -clock met2-met4
global_route -start_incremental -allow_congestion
puts "[read_clock_inputs] read-clock inverters moved to an earlier branch"
puts "[port_buffers] input port nets buffered beside their pins"

set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

legalize
reroute $before close

# Every net that the incremental route was given must have its wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getITerms]] > 0} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets are without a wire: [lrange $unrouted 0 9]"
}
global_connect
check_supply_pins
extract close
set registers [register_pins]
report_state close
report_check_types -max_slew -max_capacitance -violators -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
write_db $flow_dir/eco_close.odb
