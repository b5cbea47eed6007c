# Scan flops: every plain flop but a synchronizer stage becomes its scan twin
source flow/settings.tcl
read_db $flow_dir/pdn.odb

# The twin has two more pins, so it replaces the flop under the same name
# and on the same nets. Until the chains are stitched after placement, SCE
# is on scan_en and SCD takes the flop's own D, so that shift mode captures
# as functional mode does.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
            incr kept
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCD] connect [dict get $connections D]
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "$swapped flops replaced by scan flops, $kept synchronizer flops kept"

write_db $flow_dir/scan.odb
