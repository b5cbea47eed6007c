# Copy of a database whose line buffer 0 capture flops are clocked through two delay cells after clk1
read_db $::env(SOURCE)
set block [ord::get_db_block]
set wrapper {u_slice0/u_line_buffer}

set first [$block findInst "$wrapper/dout1_q\\\[0\\\]_reg"]
set clock_net [[$first findITerm CLK] getNet]
set location [$first getLocation]

set net $clock_net
foreach stage {0 1} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] late_capture_delay_$stage]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block late_capture_clock_$stage]
    [$delay findITerm X] connect $net
}

for {set bit 0} {$bit < 32} {incr bit} {
    set flop [$block findInst "$wrapper/dout1_q\\\[$bit\\\]_reg"]
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $net
}
puts "$wrapper capture flops clocked through two clkdlybuf4s50_1 after clk1"

write_db $::env(BAD)
