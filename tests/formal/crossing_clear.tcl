# Domain clocks as load enables on the step clock

foreach {domain edge} {wr_clk wr_edge rd_clk rd_edge} {
    yosys select -set loads w:$domain %co:+\[CLK\] t:\$dff t:\$aldff %u %i
    set loads [split [string trim [yosys tee -q -s result.string select -list @loads]] "\n"]

    # A domain clock that reaches anything but a plain flop's clock pin is not modelled
    yosys select -assert-none w:$domain %co:+\[CLK\] @loads %d w:* %d
    yosys select -assert-none w:$domain %co:+\[CLK\] t:\$dffe t:\$aldffe t:\$adff t:\$sdff %u %u %u %i

    yosys chtype -map \$dff \$dffe -map \$aldff \$aldffe @loads
    yosys setparam -set EN_POLARITY 1 @loads

    foreach flop $loads {
        set flop [string trim [lindex [split $flop /] end]]
        yosys connect -port $flop EN $edge
        yosys connect -port $flop CLK clock
    }

    yosys log "crossing_clear: [llength $loads] flops on $domain loaded by $edge"
}
