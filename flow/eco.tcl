# ECO on the routed database: high-fanout chains rebuilt as trees, clock
# leaf, root and level-2 drive, read-clock inverters and port buffers, then timing and
# electrical repair, with the nets it changed routed again, on parasitics
# extracted as sign-off extracts them
set eco_source route
source flow/eco_common.tcl

set before [signatures]
lock_cells

# High-fanout chains
# Synthesis buffered wide nets as chains of buffers of ten loads each: the
# worst path of r2c ran from history_match's later register through 12 of
# them, 7.5 ns at ss (15 deep and 62 buffers in all for 573 loads). A net
# whose buffers lie five or more deep loses them and gets a tree of buf_16
# clusters of at most 16 loads instead, as the placement does for nets of
# over 200 loads. Macro input drivers stay. A buffer here has an X output,
# which leaves out bufinv cells (the clock tree's dummy loads among them).
proc chain_buffer {inst} {
    expr {[regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]] &&
        [$inst findITerm X] ne "NULL" &&
        ![string match macro_input_* [$inst getName]] && ![string match */macro_input_* [$inst getName]]}
}
proc chain {net depth} {
    set deepest $depth
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![chain_buffer [$iterm getInst]]} {
            continue
        }
        set inst [$iterm getInst]
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lassign [chain $output [expr {$depth + 1}]] found more
        set deepest [expr {max($deepest, $found)}]
        lappend buffers [$inst getName] {*}$more
    }
    return [list $deepest $buffers]
}
set chains {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [chain_buffer [$driver getInst]]} {
        continue
    }
    lassign [chain $net 0] deepest buffers
    if {$deepest >= 5} {
        lappend chains [list [[$driver getInst] getName] [[$driver getMTerm] getName] $deepest $buffers]
    }
}
set sta_cells [dict create]
foreach cell [get_cells -hierarchical *] {
    dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
foreach entry $chains {
    lassign $entry name pin deepest buffers
    set cells [lmap buffer $buffers {dict get $sta_cells $buffer}]
    # The nets lose their wires first, and the incremental global route
    # starts only after this: with it started, it stopped on a merged net
    # whose routes missed the pins it gained (GRT-0703)
    set driver_net [[[$block findInst $name] findITerm $pin] getNet]
    foreach net [concat [list $driver_net] [lmap buffer $buffers {[[$block findInst $buffer] findITerm X] getNet}]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    remove_buffers {*}$cells
    set net [[[$block findInst $name] findITerm $pin] getNet]
    set loads [llength [sink_list $net]]
    set level 1
    while {[llength [sink_list $net]] > 12} {
        set clusters [cluster [sink_list $net] 16 [expr {150 * $level * $level}]]
        buffer_clusters $clusters sky130_fd_sc_hd__buf_16 $net eco_tree$level {} SIGNAL
        incr level
    }
    puts "$name/$pin: $deepest deep, [llength $buffers] buffers removed, $loads loads in [expr {$level - 1}] levels"
}

set_routing_layers -signal $signal_layers -clock met2-met4
global_route -start_incremental -allow_congestion

# Leaf drive
# At the typical corner 256 register clock pins were over 150 ps of slew on
# r2c: 91 behind nine clkbuf_4 leaves of ten registers, and 165 behind the
# read-clock inverters. A leaf buffer with a register pin over 140 ps
# becomes a clkbuf_8.
set typical_slew_limit 0.140
proc typical_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [list [sta::find_scene typical]]
    return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scenes max 0 4],
        [sta::Vertex_slew_scenes_string $vertex fall $scenes max 0 4])}]
}
set leaves {}
foreach pin [dict values $registers] {
    if {[typical_slew $pin] <= $typical_slew_limit} {
        continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_4" && [lsearch -exact $leaves [$inst getName]] < 0} {
        lappend leaves [$inst getName]
    }
}
foreach name $leaves {
    replace_cell $name sky130_fd_sc_hd__clkbuf_8
}
puts "[llength $leaves] leaf buffers now clkbuf_8"

# Root and level-2 drive
# The tree's balancing chose each root and level-2 cell on parasitics
# estimated from the placement. On r8's route, clock_root_6, a clkbuf_4,
# had 2.532 ns of output slew at ss, over the SDC's 1.5 ns limit, and the
# 201 registers behind it were clocked up to 5.936 ns after the edge, the
# others by 4.5 ns; as a clkbuf_16 on the same wires it left 3.418 to
# 4.493 ns. A root or level-2 buffer over the limit at the slow corner
# becomes a clkbuf_16.
proc slow_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [list [sta::find_scene slow]]
    return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scenes max 0 4],
        [sta::Vertex_slew_scenes_string $vertex fall $scenes max 0 4])}]
}
set upsized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_root_* $name] && ![string match clock_level2_* $name]} {
        continue
    }
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
        continue
    }
    set slew [slow_slew [get_pins $name/X]]
    if {$slew > 1.5} {
        lappend upsized [format "%s (%s, %.3f ns)" $name [[$inst getMaster] getName] $slew]
        replace_cell $name sky130_fd_sc_hd__clkbuf_16
    }
}
puts "[llength $upsized] root and level-2 buffers now clkbuf_16: [join $upsized {, }]"

# Read-clock inverters
# Each clkinv_16 beside a macro's clk1 drives the pin and the 32 read-side
# registers along up to 580 um of the macro's edge. The registers are split
# into groups of at most 12 within 200 um; the group nearest clk1 stays on
# the inverter, and each other group gets a clkinv_16 of its own beside it,
# on the same input, so that every register keeps one inverter between it
# and the leaf. A first version put each new inverter at its group's centre:
# the leaf then drove their long input wires, and those registers came
# 0.5 to 0.6 ns later than any other at ss (5.24 ns).
set inverters 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clk1 [$inst findITerm clk1]
    set net [$clk1 getNet]
    set inverter [[$net getFirstOutput] getInst]
    set input [[$inverter findITerm A] getNet]
    set flops {}
    foreach sink [sink_list $net] {
        if {[lindex $sink 0] ne $clk1} {
            lappend flops $sink
        }
    }
    lassign [$clk1 getAvgXY] found x1 y1
    set groups [cluster $flops 12 200]
    set nearest 0
    set distance {}
    foreach group $groups {
        lassign [centre $group] x y
        lappend distance [expr {abs($x - $x1) + abs($y - $y1)}]
    }
    set nearest [lsearch $distance [tcl::mathfunc::min {*}$distance]]
    set index 0
    foreach group $groups {
        if {$index != $nearest} {
            lassign [$inverter getLocation] x y
            set name [$inverter getName]_split$index
            set copy [odb::dbInst_create $block [$inverter getMaster] $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $output
            move_sinks $group $output
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr inverters
        }
        incr index
    }
}
puts "$inverters read-clock inverters added"

# Port buffers
# The clkbuf_16 at each lane and ring clock pin was found up to 1,370 um
# from its pin in r2c (ring_clk: pin at the north edge, buffer near the
# ring node), so the outside driver drove the long wire, with 1.18 ns of
# slew at the buffer's input at ss. Each goes back beside its pin.
set core [$block getCoreArea]
foreach port {rxbyte_clk0 rxbyte_clk1 rxbyte_clk2 rxbyte_clk3 ring_clk} {
    set inst [$block findInst clock_port_$port]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
    lassign [$inst getLocation] old_x old_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    puts [format "clock_port_%s: from (%.1f, %.1f) to (%.1f, %.1f) um" $port \
        [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Repair on the parasitics extracted at the start of this stage
# scan_en is left free, so that the shift paths get hold repair too.
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
repair_design
# Buffer removal is left out, for the same reason as above (GRT-0703)
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

legalize
reroute $before repair
extract repair
set registers [register_pins]
report_state "repair"
report_check_types -max_slew -max_capacitance -violators -format end

write_db $flow_dir/eco.odb
