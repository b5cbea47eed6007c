# Third ECO stage on the routed database: the nets that the first stage made
# and left without a wire are routed
#
# flow/eco.tcl rebuilds the high-fanout chains as trees before the
# incremental global route starts, so that route never took the new nets as
# changed and gave them no guides; the router left all 157 of them without a
# wire, and sign-off found them without parasitics (run r3, clone of
# 8dc9528). Marking each for the incremental global route (its first pin
# disconnected and connected again) routed none of them (run r3e), so this
# stage runs a whole global route, which gives every net a guide, and the
# router then routes the nets without a wire and keeps the others' wires.
# Nets holding extension points lose their wires first (DRT-1010, see
# flow/eco_common.tcl).
set eco_source eco_fix
source flow/eco_common.tcl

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
puts "[llength [unrouted]] nets without a wire to route"

set unreadable 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [has_extension_point $net]} {
        odb::dbWire_destroy [$net getWire]
        incr unreadable
    }
}
puts "$unreadable nets with extension points lose their wires"

set_routing_layers -signal $signal_layers -clock met2-met4
global_route -allow_congestion -congestion_report_file $congestion_report
set options [list -output_drc $flow_dir/eco_route_drc.rpt -verbose 1]
detailed_route {*}$options
set antenna_round 0
while {[check_antennas -report_file $flow_dir/eco_route_antennas.rpt] > 0 && $antenna_round < 3} {
    repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion
    detailed_route {*}$options
    incr antenna_round
}
puts "[check_antennas -report_file $flow_dir/eco_route_antennas.rpt] antenna violations left"

set left [unrouted]
if {[llength $left] > 0} {
    error "[llength $left] nets are still without a wire: [lrange $left 0 9]"
}
global_connect
check_supply_pins
extract open
set registers [register_pins]
report_state "open nets routed"
report_check_types -max_slew -max_capacitance -violators -format end

write_db $flow_dir/eco_route.odb
