# Sixth ECO stage: port nets and interface hold on the references that
# sign-off takes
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
# constraints again on its own extraction, buffers each input port's net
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

set before [signatures]
lock_cells
set_routing_layers -signal $signal_layers -clock met2-met4
global_route -start_incremental -allow_congestion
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
