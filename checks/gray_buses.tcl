# Gray pointer buses: openroad -no_init -exit checks/gray_buses.tcl, with DATABASE (and SPEF_DIR) set

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set max_delay_ns 6.4
set max_spread_ns 1.5
set expected_buses 12

# One session per corner, so that no corner's arrivals mix with another's
if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner $corners {
        set ::env(CORNER) $corner
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed] > 0} {
        puts "GRAY BUSES FAIL at [join $failed {, }]"
        exit 1
    }
    puts "GRAY BUSES PASS"
    exit 0
}

source checks/read_design.tcl

# First synchronizer stages of the pointer buses, grouped by bus
set buses [dict create]
foreach stage [get_cells *_pointer_sync/stage1*] {
    regexp {^(.*)/stage1\[?([0-9]*)} [get_full_name $stage] -> bus bit
    dict set buses $bus $bit $stage
}

puts "Gray buses at $corner, parasitics $parasitics"
puts [format "%-42s %3s %-12s %-12s %8s %10s  %s" bus bit launch capture delay_ns arrival_ns verdict]

set failures 0
set summary {}

foreach bus [lsort -dictionary [dict keys $buses]] {
    set arrivals {}
    set worst_delay 0.0

    foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
        set stage [dict get $buses $bus $bit]
        set data_pin [get_pins -of_objects $stage -filter "lib_pin_name == D"]
        set ends [find_timing_paths -to $data_pin -path_delay max]
        if {[llength $ends] != 1} {
            puts [format "%-42s %3s  no timed path to [get_full_name $stage]  FAIL" $bus $bit]
            incr failures
            continue
        }

        # Launch register of another clock
        set path_end [lindex $ends 0]
        set launch_clock [get_property $path_end startpoint_clock]
        set capture_clock [get_property $path_end endpoint_clock]
        set launch_cell [get_cells -of_objects [get_property $path_end startpoint]]
        set launch_clock_pin [get_pins -of_objects $launch_cell -filter "is_register_clock"]
        if {[llength $launch_clock_pin] != 1 || [get_name $launch_clock] eq [get_name $capture_clock]} {
            puts [format "%-42s %3s  [get_full_name [get_property $path_end startpoint]] is no register of another clock  FAIL" $bus $bit]
            incr failures
            continue
        }

        # Delay from the launch clock pin, and arrival from the launch clock edge
        set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$launch_clock_pin vertices] 0] rise max]
        set edge [[$clock_path start_path] arrival]
        set clock_arrival [$clock_path arrival]
        set data_arrival [[$path_end path] arrival]
        set delay [sta::time_sta_ui [expr {$data_arrival - $clock_arrival}]]
        set arrival [sta::time_sta_ui [expr {$data_arrival - $edge}]]
        lappend arrivals $arrival
        set worst_delay [expr {max($worst_delay, $delay)}]

        set verdict ok
        if {$delay > $max_delay_ns} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-42s %3s %-12s %-12s %8.3f %10.3f  %s" $bus $bit [get_name $launch_clock] [get_name $capture_clock] $delay $arrival $verdict]
    }

    if {[llength $arrivals] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        lappend summary [list $bus [llength $arrivals] $worst_delay $spread]
    }
}

# Spread of each bus
puts ""
puts [format "%-42s %4s %8s %9s  %s" bus bits delay_ns spread_ns verdict]
foreach row $summary {
    lassign $row bus bits worst_delay spread
    set verdict ok
    if {$spread > $max_spread_ns} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-42s %4d %8.3f %9.3f  %s" $bus $bits $worst_delay $spread $verdict]
}

if {[llength $summary] != $expected_buses} {
    puts "found [llength $summary] Gray buses, expected $expected_buses  FAIL"
    incr failures
}

if {$failures > 0} {
    puts "gray buses at $corner: $failures failed"
    exit 1
}
puts "gray buses at $corner: pass"
