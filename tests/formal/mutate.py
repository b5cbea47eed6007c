#!/usr/bin/env python3
"""Write the mutated RTL copies that the mutant proofs compare against rtl/."""

import pathlib
import re
import sys

# Each copy is one RTL file with its module renamed to NAME and the edits
# applied. An edit must match exactly once, so that a change to the RTL stops
# the proofs here instead of proving something else.

REGION_BLOCK = """\
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address  <= CHUNK_WORDS;
            region        <= '0;
            region_offset <= '0;
        end else if (start) begin
            read_address  <= '0;
            region        <= '0;
            region_offset <= '0;
        end else if (read_address != CHUNK_WORDS) begin
            read_address <= read_address + 8'd1;
            if (region_offset == REGION_LAST) begin
                region        <= region + 2'd1;
                region_offset <= '0;
            end else begin
                region_offset <= region_offset + 6'd1;
            end
        end
    end
"""

# Mutant 2 as sign-off applies it: the reset pin of region_offset's flops
# never asserts, so they load their next value at every edge, in reset too.
REGION_BLOCK_NO_RESET = """\
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address  <= CHUNK_WORDS;
            region        <= '0;
        end else if (start) begin
            read_address  <= '0;
            region        <= '0;
        end else if (read_address != CHUNK_WORDS) begin
            read_address <= read_address + 8'd1;
            if (region_offset == REGION_LAST) begin
                region        <= region + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            region_offset <= START_OFFSET;
        end else if (read_address != CHUNK_WORDS) begin
            if (region_offset == REGION_LAST) begin
                region_offset <= '0;
            end else begin
                region_offset <= region_offset + 6'd1;
            end
        end
    end
"""

STAGE_BLOCK = """\
    always_ff @(posedge gclk) begin
        if (go) begin
            stage_first <= group_first;
            stage_last  <= group_last;
            stage_flat  <= group_flat;
        end
    end
"""

STAGE_BLOCK_SPLIT = """\
    always_ff @(posedge gclk) begin
        if (go) begin
            stage_first <= group_first;
            stage_last  <= group_last;
        end
    end

    always_ff @(posedge gclk) begin
        if (FLAT_LOAD) begin
            stage_flat  <= FLAT_VALUE;
        end
    end
"""

GATE_ENABLE = "        .enable     (slice_enable),\n"

COPIES = {
    # Mutant 2 and its twin, which also clears the offset to 1 at start
    "packet_builder_mutant2": (
        "rtl/packet_builder.sv", "packet_builder",
        [(REGION_BLOCK, REGION_BLOCK_NO_RESET.replace("START_OFFSET", "'0"))],
    ),
    "packet_builder_twin2": (
        "rtl/packet_builder.sv", "packet_builder",
        [(REGION_BLOCK, REGION_BLOCK_NO_RESET.replace("START_OFFSET", "6'd1"))],
    ),

    # Mutant 106 and its twin, which loads the flag inverted under go
    "slice_loop_mutant106": (
        "rtl/slice_loop.sv", "slice_loop",
        [(STAGE_BLOCK, STAGE_BLOCK_SPLIT.replace("FLAT_LOAD", "!go").replace("FLAT_VALUE", "group_flat"))],
    ),
    "slice_loop_twin106": (
        "rtl/slice_loop.sv", "slice_loop",
        [(STAGE_BLOCK, STAGE_BLOCK_SPLIT.replace("FLAT_LOAD", "go").replace("FLAT_VALUE", "!group_flat"))],
    ),

    # Mutant 27 and its twin, the same gate pin stuck at 0
    "slice_encoder_mutant27": (
        "rtl/slice_encoder.sv", "slice_encoder",
        [(GATE_ENABLE, "        .enable     (1'b1),\n")],
    ),
    "slice_encoder_twin27": (
        "rtl/slice_encoder.sv", "slice_encoder",
        [(GATE_ENABLE, "        .enable     (1'b0),\n")],
    ),

    # Twins of the invariant proofs: a slice enable without the half-lines
    # still counted, and a half-line withdrawn once its end token is out
    "slice_encoder_short_enable": (
        "rtl/slice_encoder.sv", "slice_encoder",
        [("                       || lines_open != '0\n", "")],
    ),
    "input_store_early_release": (
        "rtl/input_store.sv", "input_store",
        [("            hl_valid[s]        = (descriptor_count[s] != 2'd0);\n",
          "            hl_valid[s]        = (descriptor_count[s] != 2'd0) && !end_delivered[s];\n")],
    ),
}


def write_copy(root, out_dir, name):
    source, module, edits = COPIES[name]
    text = (root / source).read_text()

    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{source}: expected one match of an edit for {name}, found {count}")
        text = text.replace(old, new)

    declaration = re.compile(rf"^module {module} ", re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        sys.exit(f"{source}: module {module} not found")
    text = declaration.sub(f"module {name} ", text)

    (out_dir / f"{name}.sv").write_text(text)


def main():
    root = pathlib.Path(__file__).resolve().parents[2]
    out_dir = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build/formal/mutants"
    out_dir.mkdir(parents=True, exist_ok=True)

    for name in COPIES:
        write_copy(root, out_dir, name)


if __name__ == "__main__":
    main()
