# Global placement, electrical repair and legal placement
source flow/settings.tcl
read_db $flow_dir/scan.odb
source $platform_dir/setRC.tcl
read_constraints func
check_endpoints func

# Delay cells stay free for hold repair after the clock tree
set_dont_use [concat $dont_use_cells {*__clkdlybuf* *__dlygate* *__dlymetal*}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# buffer_ports leaves out inputs under case analysis, so the test controls
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Global placement
# Routability-driven at a target density of 0.5: with only met1 and met3 for
# horizontal signals, the logic needs room around it. Timing-driven mode is
# left off, because its buffering passes took over 15 minutes each at this
# size, keeping their changes or not; setup is repaired after placement.
# The tie cells get a site of room on each side, since conb_1 beside some
# cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -routability_driven -density 0.5
estimate_parasitics -placement

# Slew, capacitance and fanout
# scan_en and test_mode are constant in both modes, so repair_design would
# leave their thousands of loads on one net; their case analysis is lifted
# while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# Setup repair on the placed netlist
# Sizing and buffering only; the placed figure is judged after it. Hold waits
# for the clock tree.
repair_timing -setup -setup_margin 0.05

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the new cells
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND
check_supply_pins

# Macros inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $sram_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "[$inst getName] overlaps another macro"
        }
    }
    lappend sram_boxes $box
}

report_design_area
write_db $flow_dir/place.odb
write_def $flow_dir/place.def
