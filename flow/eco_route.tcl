# Third ECO stage on the routed database: the nets that the first stage made
# and left without a wire are routed
#
# flow/eco.tcl rebuilds the high-fanout chains as trees before the
# incremental global route starts, so that route never took the new nets as
# changed and gave them no guides; the router left all 157 of them without a
# wire, and sign-off found them without parasitics (run r3, clean clone of
# 8dc9528). Each net with two pins or more and no wire is marked for the
# incremental global route here (its first pin disconnected and connected
# again) and routed.
set eco_source eco_fix
source flow/eco_common.tcl

set before [signatures]
set_routing_layers -signal $signal_layers -clock met2-met4
global_route -start_incremental -allow_congestion
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} {
        continue
    }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr unrouted
}
puts "$unrouted nets without a wire to route"

reroute $before open
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getITerms]] > 0} {
        puts "still without a wire: [$net getName]"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted nets are still without a wire"
}
extract open
set registers [register_pins]
report_state "open nets routed"
report_check_types -max_slew -max_capacitance -violators -format end

write_db $flow_dir/eco_route.odb
