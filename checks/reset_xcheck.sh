#!/usr/bin/env bash
# Four-state reset simulation in Icarus: checks/reset_xcheck.sh [VERILOG_FILE...]
set -euo pipefail
cd "$(dirname "$0")/.."

work=${RESET_XCHECK_DIR:-build/checks/reset_xcheck}
mkdir -p "$work"

# Design files, by default the RTL of design.json
if [ $# -gt 0 ]; then
    design_files=("$@")
else
    rtl=$(python3 flow/design_files.py)
    read -r -a design_files <<< "$rtl"
fi

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models=(
    "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    "$cells/primitives.v"
    "$cells/sky130_fd_sc_hd.v"
)

for file in "${design_files[@]}" "$macros"/sky130_sram_{2kbyte_1rw1r_32x512,1kbyte_1rw1r_32x256}_8.v "$cells"/{primitives,sky130_fd_sc_hd}.v; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: missing $file"
        exit 1
    fi
done

# Icarus 13 rejects the macro models, which use the memory array ahead of its
# declaration. Run-time copies declare it first, and print no line per access.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    awk '/^reg \[DATA_WIDTH-1:0\] +mem / { next }
         { print }
         /^ *reg +csb0_reg;/ { print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' "$macros/$macro.v" |
        sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$work/$macro.v"
    if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/$macro.v")" != 1 ] || ! grep -q "VERBOSE = 0" "$work/$macro.v"; then
        echo "XCHECK FAIL: the model of $macro no longer has the expected form"
        exit 1
    fi
done

# Compile, bench first so that its timescale also holds for the RTL and the macro models
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#0 -s reset_xcheck_tb -o "$work/sim.vvp" \
        checks/reset_xcheck_tb.sv "${design_files[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
    grep -v "^\s*$" "$work/compile.log" | head -40
    echo "XCHECK FAIL: Icarus did not compile the design ($work/compile.log)"
    exit 1
fi

# Simulate
if ! vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1; then
    tail -20 "$work/sim.log"
    echo "XCHECK FAIL: simulation stopped ($work/sim.log)"
    exit 1
fi

grep -E "^(xcheck|XCHECK)" "$work/sim.log" || true
if ! grep -q "^XCHECK" "$work/sim.log"; then
    tail -20 "$work/sim.log"
    echo "XCHECK FAIL: the bench gave no verdict ($work/sim.log)"
    exit 1
fi
grep -qx "XCHECK PASS" "$work/sim.log"
