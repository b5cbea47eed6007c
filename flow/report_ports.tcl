# MAC port register arrivals and interface slack for the integration notes: openroad -no_init -exit flow/report_ports.tcl, with DATABASE and SPEF_DIR set

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}

# One session per corner and mode, so that no corner's delays mix with another's
if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner $corners {
        foreach mode $modes {
            set ::env(CORNER) $corner
            set ::env(MODE) $mode
            if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
                lappend failed "$corner $mode"
            }
        }
    }
    if {[llength $failed] > 0} {
        puts "PORT REPORT INCOMPLETE at [join $failed {, }]"
        exit 1
    }
    puts "PORT REPORT DONE"
    exit 0
}

source checks/read_design.tcl
sta::find_timing -full_update

proc fail {message} {
    puts "PORT REPORT ERROR at $::corner $::mode: $message"
    exit 1
}

# Late arrival of the rising edge at a register clock pin, from the clock
# edge that causes it, as checks/clock_tree.tcl measures it
proc latency {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

proc stats {values} {
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $minimum $mean $maximum]
}

proc is_macro {pin} {
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Clock pins of the registers that a set of pins reaches or comes from
proc register_clock_pins {pins} {
    set result [dict create]
    foreach pin $pins {
        if {[is_macro $pin]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
            dict set result [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $result]
}

puts "Ports at $corner in $mode mode, parasitics $parasitics"

# core_clk arrival: all registers, and the registers behind the MAC ports
if {$mode eq "func"} {
    set core [get_clocks core_clk]
    set all {}
    foreach pin [all_registers -clock $core -clock_pins] {
        if {![is_macro $pin]} {
            lappend all [latency $pin]
        }
    }
    set mac_inputs [get_ports {mac_tx_ready mac_ptp_time[*]}]
    set mac_outputs [get_ports {mac_tx_data[*] mac_tx_last mac_tx_valid}]
    # Every timed path from the MAC inputs ends at a register, and every
    # one to the MAC outputs starts at one
    set input_ends {}
    foreach end [find_timing_paths -from $mac_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend input_ends [get_property $end endpoint]
    }
    set output_starts {}
    foreach end [find_timing_paths -to $mac_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        lappend output_starts [get_property $end startpoint]
    }
    set input_registers [register_clock_pins $input_ends]
    set output_registers [register_clock_pins $output_starts]
    if {[llength $all] == 0 || [llength $input_registers] == 0 || [llength $output_registers] == 0} {
        fail "no core_clk registers, or none behind the MAC ports"
    }
    # A register can be behind both, such as an output register enabled by ready
    set port_registers [dict create]
    foreach pin [concat $input_registers $output_registers] {
        dict set port_registers [get_full_name $pin] $pin
    }
    set port_latencies {}
    foreach pin [dict values $port_registers] {
        lappend port_latencies [latency $pin]
    }
    set output_latencies {}
    foreach pin $output_registers {
        lappend output_latencies [latency $pin]
    }
    lassign [stats $all] - all_mean -
    lassign [stats $port_latencies] port_min port_mean port_max
    lassign [stats $output_latencies] - output_mean -
    puts [format "mac_balance %-14s registers %5d mean %6.3f | mac port registers %3d (inputs %d, outputs %d) min %6.3f mean %6.3f max %6.3f spread %6.3f | outputs mean %6.3f" \
        $corner [llength $all] $all_mean [llength $port_latencies] [llength $input_registers] [llength $output_registers] \
        $port_min $port_mean $port_max [expr {$port_max - $port_min}] $output_mean]
}

# Worst setup and hold slack of each interface, with the path's far end
set interfaces {
    ppi_inputs   from {ppi*_data[*] ppi*_valid[*] ppi*_active ppi*_sync}
    mac_inputs   from {mac_tx_ready mac_ptp_time[*]}
    mac_outputs  to   {mac_tx_data[*] mac_tx_keep[*] mac_tx_last mac_tx_valid}
    ring_inputs  from {ring_in_valid ring_in_data[*]}
    ring_outputs to   {ring_out_valid ring_out_data[*]}
    scan_inputs  from {scan_in[*]}
    scan_outputs to   {scan_out[*]}
}
foreach {name direction patterns} $interfaces {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        fail "no ports for $name"
    }
    foreach delay {max min} {
        set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts [format "port_slack  %-14s %-5s %-12s %-4s %9s  %s" $corner $mode $name $delay - "no constrained path"]
            continue
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        set far "[get_full_name [get_property $end endpoint]] from [get_full_name [get_property $end startpoint]]"
        puts [format "port_slack  %-14s %-5s %-12s %-4s %9.3f  %s" $corner $mode $name $delay $slack $far]
    }
}
