# Parasitics of a routed database at one process corner, for the ECO stage
# openroad -no_init -exit flow/extract.tcl with DATABASE, RULES (max, nom or
# min) and SPEF set. The kit's own extraction rules are read in place, and
# each cut layer gets the resistance per cut of the kit's typical
# interconnect model (ngspice r+c, res_typical__cap_typical: rcl1 for mcon,
# rcvia to rcvia4), since the technology LEF gives the cuts none.
read_db $::env(DATABASE)

set model [open $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice]
set text [read $model]
close $model
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\m$parameter=(\[0-9.eE+-\]+)" $text -> ohms]} {
        error "no $parameter in the kit's typical interconnect model"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut $layer: $ohms ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RULES).calibre
write_spef $::env(SPEF)
puts "extracted $::env(RULES) into $::env(SPEF)"
