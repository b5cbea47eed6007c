[tasks]
lane
request
response
lane_short
request_short
lane_short_on_time
lane_late_clear
lane_cover

[options]
~lane_cover: mode prove
lane_cover: mode cover
lane_cover: depth 100
timeout 3000

[engines]
~lane_cover: abc pdr
lane_cover: smtbmc yices

[script]
lane:               read_slang -G DEPTH_LOG2=4 -G WR_CLEAR_CYCLES=4 -G RD_CLEAR_CYCLES=6 -G FAST_IS_RD=1 -G FAST_MIN=1 -G FAST_MAX=2 -G RESET_WR_EDGES=15 -G RESET_RD_EDGES=23 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
lane_cover:         read_slang -D COVER -G DEPTH_LOG2=4 -G WR_CLEAR_CYCLES=4 -G RD_CLEAR_CYCLES=6 -G FAST_IS_RD=1 -G FAST_MIN=1 -G FAST_MAX=2 -G RESET_WR_EDGES=15 -G RESET_RD_EDGES=23 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
request:            read_slang -G DEPTH_LOG2=2 -G WR_CLEAR_CYCLES=4 -G RD_CLEAR_CYCLES=12 -G FAST_IS_RD=1 -G FAST_MIN=2 -G FAST_MAX=4 -G RESET_WR_EDGES=15 -G RESET_RD_EDGES=23 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
response:           read_slang -G DEPTH_LOG2=2 -G WR_CLEAR_CYCLES=12 -G RD_CLEAR_CYCLES=4 -G FAST_IS_RD=0 -G FAST_MIN=2 -G FAST_MAX=4 -G RESET_WR_EDGES=23 -G RESET_RD_EDGES=15 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
lane_short:         read_slang -G DEPTH_LOG2=4 -G WR_CLEAR_CYCLES=4 -G RD_CLEAR_CYCLES=2 -G FAST_IS_RD=1 -G FAST_MIN=1 -G FAST_MAX=2 -G RESET_WR_EDGES=15 -G RESET_RD_EDGES=23 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
lane_late_clear:    read_slang -G DEPTH_LOG2=4 -G WR_CLEAR_CYCLES=4 -G RD_CLEAR_CYCLES=30 -G FAST_IS_RD=1 -G FAST_MIN=1 -G FAST_MAX=2 -G RESET_WR_EDGES=15 -G RESET_RD_EDGES=23 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
request_short:      read_slang -G DEPTH_LOG2=2 -G WR_CLEAR_CYCLES=4 -G RD_CLEAR_CYCLES=2 -G FAST_IS_RD=1 -G FAST_MIN=2 -G FAST_MAX=4 -G RESET_WR_EDGES=15 -G RESET_RD_EDGES=23 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
lane_short_on_time: read_slang -D SYNC_ON_TIME -G DEPTH_LOG2=4 -G WR_CLEAR_CYCLES=4 -G RD_CLEAR_CYCLES=2 -G FAST_IS_RD=1 -G FAST_MIN=1 -G FAST_MAX=2 -G RESET_WR_EDGES=15 -G RESET_RD_EDGES=23 crossing_clear_sync.sv reset_sync.sv gray_fifo.sv crossing_clear.sv --top crossing_clear
hierarchy -top crossing_clear
proc
flatten
setundef -undriven -anyseq a:anyseq
select -assert-count 4 t:$anyseq
memory -nomap
memory_map
opt_clean
cd crossing_clear
tcl crossing_clear.tcl
cd ..
prep -top crossing_clear

[files]
tests/formal/crossing_clear_sync.sv
tests/formal/crossing_clear.tcl
tests/formal/crossing_clear.sv
rtl/reset_sync.sv
rtl/gray_fifo.sv
