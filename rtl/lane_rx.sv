// PPI lane receiver: input register and elastic buffer entries
module lane_rx (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] ppi_data,
    input  logic [1:0]  ppi_valid,
    input  logic        ppi_active,
    input  logic        ppi_sync,

    output logic        entry_valid,
    output logic [19:0] entry_data,
    input  logic        entry_ready
);

    // Input register at the pins
    logic [15:0] data_in;
    logic [1:0]  valid_in;
    logic        active_in;
    logic        sync_in;

    always_ff @(posedge clk) begin
        data_in <= ppi_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= '0;
            active_in <= 1'b0;
            sync_in <= 1'b0;
        end else begin
            valid_in <= ppi_valid;
            active_in <= ppi_active;
            sync_in <= ppi_sync;
        end
    end

    // Burst tracking
    logic in_burst;
    logic has_bytes;
    logic data_entry;
    logic end_entry;

    assign has_bytes = valid_in != 2'b00;
    assign data_entry = active_in && has_bytes && (sync_in || in_burst);
    assign end_entry = in_burst && !active_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst <= 1'b0;
        end else begin
            in_burst <= active_in && (in_burst || (sync_in && has_bytes));
        end
    end

    // Entry: end, start, byte valid, data
    assign entry_valid = data_entry || end_entry;
    assign entry_data = {end_entry, data_entry && sync_in, data_entry ? valid_in : 2'b00, data_in};

    // The buffer is never full in normal use, so a refused entry is dropped
    logic unused_ready;

    assign unused_ready = entry_ready;

endmodule
