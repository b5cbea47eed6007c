// Indexed-color history of 32 reconstructed pixels.
// A pixel matches an entry when both samples lie within the threshold of the
// group's QP, and takes the lowest matching entry. The compares of the three
// pixels are spread over L1 and L2, and the matched entries are selected in
// L2 and L3. Each commit pushes the group's reconstructed pixels into entries
// that run on their own gated clock.
module history_match (
    input  logic             clk,
    input  logic             gclk,
    input  logic             slice_enable,
    input  logic             scan_en,
    input  logic             rst_n,

    input  logic             start,
    input  logic             second,
    input  logic             push,
    input  logic             clear,
    input  logic [2:0][15:0] pixels,
    input  logic [6:0]       threshold,
    input  logic [2:0][15:0] recon,

    output logic [2:0][4:0]  index,
    output logic [2:0][15:0] entry,
    output logic             all_match
);

    localparam int ENTRIES = 32;

    logic                     history_clk;
    logic [ENTRIES-1:0][15:0] history;
    logic [3:0]               fill;
    logic [ENTRIES-1:0]       valid;

    clock_gate u_history_gate (
        .clk        (clk),
        .enable     (slice_enable && push),
        .test_enable(scan_en),
        .gclk       (history_clk)
    );

    // Push three, newest at entry 0
    always_ff @(posedge history_clk) begin
        history[0] <= recon[2];
        history[1] <= recon[1];
        history[2] <= recon[0];

        for (int j = 3; j < ENTRIES; j++) begin
            history[j] <= history[j-3];
        end
    end

    // Groups pushed since the half-line started, saturating once all entries
    // are valid
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= '0;
        end else if (push) begin
            if (clear) begin
                fill <= '0;
            end else if (fill != 4'd11) begin
                fill <= fill + 4'd1;
            end
        end
    end

    for (genvar j = 0; j < ENTRIES; j++) begin : g_valid
        assign valid[j] = (6'(j) < 6'd3 * {2'd0, fill});
    end

    // Sample range of a pixel: its value plus and minus the threshold, each
    // with a ninth bit that marks a bound beyond 0 or 255. The compares below
    // take that bit as an open bound, which keeps a clamp out of their path.
    function automatic logic [35:0] range_of(
        input logic [15:0] pixel,
        input logic [6:0]  step
    );
        logic [8:0] y_low;
        logic [8:0] y_high;
        logic [8:0] c_low;
        logic [8:0] c_high;

        y_low  = {1'b0, pixel[15:8]} - {2'd0, step};
        y_high = {1'b0, pixel[15:8]} + {2'd0, step};
        c_low  = {1'b0, pixel[7:0]} - {2'd0, step};
        c_high = {1'b0, pixel[7:0]} + {2'd0, step};

        range_of = {y_high, y_low, c_high, c_low};
    endfunction

    // a >= b, written out so that the 64 compares map to small logic
    function automatic logic at_least(
        input logic [7:0] a,
        input logic [7:0] b
    );
        logic carry;

        carry = 1'b1;

        for (int i = 0; i < 8; i++) begin
            carry = (a[i] & ~b[i]) | (a[i] & carry) | (~b[i] & carry);
        end

        at_least = carry;
    endfunction

    // Compare banks
    // Bank A takes pixel 0 in L1 and pixel 1 in L2 against every entry. Bank B
    // takes pixel 2 against entries 0 to 15 in L1 and 16 to 31 in L2. Both end
    // in registers, so L3 only selects the entries. Pixels 1 and 2 are held
    // from L1, and each bank forms the range of the pixel it takes.
    localparam int HALF = ENTRIES / 2;

    logic                  later;
    logic [15:0]           pixel_second;
    logic [15:0]           pixel_last;
    logic [35:0]           range_a;
    logic [35:0]           range_b;
    logic [HALF-1:0][15:0] entries_b;
    logic [HALF-1:0]       valid_b;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            later <= 1'b0;
        end else if (start) begin
            later <= 1'b1;
        end else if (push) begin
            later <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (start) begin
            pixel_second <= pixels[1];
            pixel_last   <= pixels[2];
        end
    end

    assign range_a   = range_of(later ? pixel_second : pixels[0], threshold);
    assign range_b   = range_of(later ? pixel_last : pixels[2], threshold);
    assign entries_b = later ? history[ENTRIES-1:HALF] : history[HALF-1:0];
    assign valid_b   = later ? valid[ENTRIES-1:HALF] : valid[HALF-1:0];

    function automatic logic in_range(
        input logic [15:0] pixel,
        input logic [35:0] range
    );
        in_range = (range[26] || at_least(pixel[15:8], range[25:18]))
                   && (range[35] || at_least(range[34:27], pixel[15:8]))
                   && (range[8] || at_least(pixel[7:0], range[7:0]))
                   && (range[17] || at_least(range[16:9], pixel[7:0]));
    endfunction

    logic [ENTRIES-1:0] match_a;
    logic [HALF-1:0]    match_b;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_bank_a
        assign match_a[j] = valid[j] && in_range(history[j], range_a);
    end

    for (genvar j = 0; j < HALF; j++) begin : g_bank_b
        assign match_b[j] = valid_b[j] && in_range(entries_b[j], range_b);
    end

    // Pixel 0's matches wait in the shared register through L2, where they are
    // selected, and pixel 1's replace them for L3.
    logic [ENTRIES-1:0] match_shared;
    logic [ENTRIES-1:0] match_last;

    always_ff @(posedge gclk) begin
        if (start || second) begin
            match_shared <= match_a;
        end

        if (start) begin
            match_last[HALF-1:0] <= match_b;
        end

        if (second) begin
            match_last[ENTRIES-1:HALF] <= match_b;
        end
    end

    // Lowest matching entry
    // Pixel 0 is selected in L2 and pixel 1 in L3 through one selector.
    function automatic logic [4:0] lowest(input logic [ENTRIES-1:0] found);
        lowest = '0;

        for (int j = ENTRIES - 1; j >= 0; j--) begin
            if (found[j]) begin
                lowest = 5'(j);
            end
        end
    endfunction

    logic               found_shared;
    logic               found_last;
    logic [4:0]         shared_index;
    logic [4:0]         index_last;
    logic [15:0]        shared_entry;
    logic [15:0]        entry_last;
    logic               found_first;
    logic [4:0]         index_first;
    logic [15:0]        entry_first;

    assign found_shared = |match_shared;
    assign found_last   = |match_last;
    assign shared_index = lowest(match_shared);
    assign index_last   = lowest(match_last);
    assign shared_entry = history[shared_index];
    assign entry_last   = history[index_last];

    always_ff @(posedge gclk) begin
        if (second) begin
            found_first <= found_shared;
            index_first <= shared_index;
            entry_first <= shared_entry;
        end
    end

    assign index     = {index_last, shared_index, index_first};
    assign entry     = {entry_last, shared_entry, entry_first};
    assign all_match = found_first && found_shared && found_last;

endmodule
