# Synthesis of bagnoli_venc for sky130hd, run by yosys -c from the project root
yosys -import

set flow_dir build/flow
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# Kit cells and macros as black boxes
read_liberty -lib $kit_lib
foreach macro $::env(MACROS) {
    read_liberty -lib $macro_lib_dir/${macro}_TT_1p8V_25C.lib
}

# RTL, one module per instance
read_slang --top bagnoli_venc --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top bagnoli_venc

# Generic synthesis
# Carries become Kogge-Stone trees. The fine-grained ABC pass and the kit's
# full-adder cells are left out, since both give ripple chains that are
# slow at the slow corner; ABC maps once, below.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top bagnoli_venc -noabc -run :fine -extra-map $carry_map
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr}
synth -top bagnoli_venc -noabc -run fine: -extra-map $carry_map

# Registers named after their outputs
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
# Enable and scan flops stay out: scan replaces plain flops later, and a
# scan flop with an enable costs twice the setup time.
dfflibmap -liberty $kit_lib -dont_use *__edf* -dont_use *__sdf* -dont_use *__sedf*
opt
setundef -zero

# Logic at the slow corner
# The flow scripts' abc_area script maps for delay, with buffering and
# sizing, despite its name. Clock and delay cells stay out of data paths.
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $kit_lib -constr $flow_dir/abc.constr \
    -dont_use *__probe* -dont_use *__lpflow* -dont_use *__clkbuf* -dont_use *__clkinv* -dont_use *__dly*
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
check -assert -mapped

# Cells per top-level instance
tee -q -o $flow_dir/synth_stat.json stat -json -hierarchy -liberty $kit_lib
tee -q -o $flow_dir/synth_stat.txt stat -liberty $kit_lib
package require json
set stat_file [open $flow_dir/synth_stat.json]
set modules [dict get [json::json2dict [read $stat_file]] modules]
close $stat_file
set top [dict get $modules {\bagnoli_venc}]
set table [open $flow_dir/synth_cells.txt w]
puts $table [format "%-28s %-16s %8s %12s %8s" instance unit cells area_um2 flops]
foreach module [lsort [dict keys [dict get $top num_submodules_by_type]]] {
    set counts [dict get $modules "\\$module"]
    regexp {^([^$]+)\$bagnoli_venc\.(.*)$} $module -> unit instance
    set flops 0
    dict for {cell count} [dict get $counts num_cells_by_type] {
        if {[string match *__df* $cell]} {
            incr flops [dict get $count count]
        }
    }
    puts $table [format "%-28s %-16s %8d %12.0f %8d" $instance $unit \
        [dict get $counts num_cells count] [dict get $counts num_cells area] $flops]
}
puts $table [format "%-28s %-16s %8d %12.0f" "(top level)" bagnoli_venc \
    [dict get $top num_cells local_count] [dict get $top num_cells local_area]]
puts $table [format "%-28s %-16s %8d %12.0f" total "" \
    [dict get $top num_cells count] [dict get $top num_cells area]]
close $table

# Synchronizer flops, by their flat names, which scan leaves alone
setattr -set synchronizer 1 {sync_2ff$*/t:*__df*} {reset_sync$*/t:*__df*}
design -push-copy
flatten -separator /
set synchronizers [open $flow_dir/synchronizers.txt w]
foreach name [tee -q -s result.string select -list bagnoli_venc/a:synchronizer] {
    puts $synchronizers [string range $name [string length bagnoli_venc/] end]
}
close $synchronizers
design -pop

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
