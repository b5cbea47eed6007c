# Power grid: met1 rails, met4 and met5 straps, met5 over the SRAMs
source flow/settings.tcl
read_db $flow_dir/floorplan.odb

# Supply nets
# The kit cells' supplies and the SRAMs' vccd1 and vssd1 share one pair.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Standard-cell grid
# A VPWR and VGND pair every 27 um on met4 and met5: at 100 mW a met5 strap
# fed from both ends drops about 5 mV at its middle, against the 54 mV limit.
# The met5 straps run out to the die edge, and pdngen makes both ends of
# each a block pin, where chip integration feeds it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The core's met5 straps cross every SRAM and reach the met4 ring of its
# vccd1 and vssd1 pins.
define_pdn_grid -name sram -macro -cells $macros -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Checks
# Cells are not placed yet, so the grid check covers the macros and taps.
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning
check_supply_pins

write_db $flow_dir/pdn.odb
