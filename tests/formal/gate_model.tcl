# Clock gates as load enables

# Names are split by line, since a memory flop's name holds a backslash
set gates [split [string trim [yosys tee -q -s result.string select -list t:formal_gated_clock]] "\n"]
if {[llength $gates] == 0} {
    return
}
yosys cd [lindex [split [lindex $gates 0] /] 0]

foreach cell $gates {
    set cell   [string trim [lindex [split $cell /] end]]
    set prefix [join [lrange [split $cell .] 0 end-1] .]
    set clock  [string trim [lindex [split [yosys tee -q -s result.string select -list $cell %ci:+\[clk\] w:* %i] /] end]]
    yosys select -set loads $cell %co:+\[gclk\] %co:+\[CLK\] t:\$dff t:\$aldff %u %i
    set loads  [split [string trim [yosys tee -q -s result.string select -list @loads]] "\n"]

    # A gated clock that reaches anything but a flop's clock pin is not modelled
    yosys select -assert-none $cell %co:+\[gclk\] %co @loads %d w:* %d $cell %d

    # An asynchronous reset stays, since it acts without a clock edge
    yosys chtype -map \$dff \$dffe -map \$aldff \$aldffe @loads
    yosys setparam -set EN_POLARITY 1 @loads

    foreach flop $loads {
        set flop [string trim [lindex [split $flop /] end]]
        yosys connect -port $flop EN $prefix.gate_open
        yosys connect -port $flop CLK $clock
    }

    yosys log "gate_model: $cell, [llength $loads] flops loaded by $prefix.gate_open"
    yosys delete $cell
}

yosys cd ..
