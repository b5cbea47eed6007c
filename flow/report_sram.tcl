# SRAM read paths on sign-off's layout and parasitics: DATABASE=... CORNER=slow|fast SPEF=... openroad flow/report_sram.tcl
# The macros have only a typical view, so these figures are estimates.
set flow_corners $::env(CORNER)
source flow/settings.tcl
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/$::env(STAGE).odb"}]
set ::clock_tree_built 1
read_constraints func
read_spef $::env(SPEF)

# Pins are named one by one: a wildcard over the macro's bus pins crashed
# OpenSTA in find_timing_paths.
proc worst_slack {pins {delay max}} {
    set worst ""
    foreach pin $pins {
        foreach path [find_timing_paths -path_delay $delay -to $pin] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Address to the read clock, and read data to its capture flop
# At the fast corner, the hold of dout1 into its capture flop, and how late
# the capture flop's clock comes after clk1. The view has no arc from the
# rising edge of clk1 to dout1 changing, so that margin rests on the
# macro's own delay, which the view does not give.
set_propagated_clock [all_clocks]
set misses 0

# The capture clock may come at most 0.3 ns after clk1, under the smallest
# dout1 delay that the view gives (0.339 ns), should dout1 move on that edge.
set capture_lateness_limit 0.3
foreach wrapper {u_input_store/u_bank0 u_input_store/u_bank1 u_slice0/u_line_buffer u_slice0/u_rate_buffer
        u_slice1/u_line_buffer u_slice1/u_rate_buffer u_talker/u_tx_buffer0 u_talker/u_tx_buffer1} {
    set address {}
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend address {*}[get_pins -quiet "$wrapper/u_sram/addr1\[$bit\]"]
    }
    set data {}
    set clocks {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend data {*}[get_pins -quiet "$wrapper/dout1_q\[$bit\]_reg/D"]
        lappend clocks {*}[get_pins -quiet "$wrapper/dout1_q\[$bit\]_reg/CLK"]
    }
    if {[llength $address] < 8 || [llength $data] != 32 || [llength $clocks] != 32} {
        puts "$wrapper: pins not found"
        incr misses
        continue
    }
    if {$::env(CORNER) eq "slow"} {
        set address_slack [worst_slack $address]
        set data_slack [worst_slack $data]
        puts [format "%-24s address to clk1 %7.3f ns (%d pins)   dout1 to capture flop %7.3f ns (%d pins)" \
            $wrapper $address_slack [llength $address] $data_slack [llength $data]]
        set failed [expr {$address_slack eq "" || $data_slack eq "" || $address_slack < 0 || $data_slack < 0}]
    } else {
        set clk1 [get_property [get_pins $wrapper/u_sram/clk1] arrival_max_rise]
        set latest [tcl::mathfunc::max {*}[lmap pin $clocks {get_property $pin arrival_max_rise}]]
        set hold_slack [worst_slack $data min]
        set lateness [expr {$latest - $clk1}]
        puts [format "%-24s dout1 hold at its capture flop %7.3f ns (%d pins)   capture clock after clk1 %6.3f ns" \
            $wrapper $hold_slack [llength $data] $lateness]
        set failed [expr {$hold_slack eq "" || $hold_slack < 0 || $lateness > $capture_lateness_limit}]
    }
    if {$failed} {
        puts "$wrapper: read path miss"
        incr misses
    }
}
if {$misses > 0} {
    error "SRAM read paths: $misses wrappers miss"
}
puts "SRAM read paths: all 8 wrappers pass"
