// AVTP talker. One IEEE 1722 packet is built for each coded half-line, and the
// packets go to the MAC in admission order. Each slice has its own
// transmit-buffer macro of two 256-word slots, so one packet can be sent while
// the next is built. A packet is sent only once complete, with its words back
// to back on the MAC stream.
module avtp_talker #(
    parameter int NUM_SLICES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Configuration
    input  logic [7:0]  cfg_subtype,
    input  logic [47:0] cfg_dest_mac,
    input  logic [47:0] cfg_src_mac,
    input  logic [15:0] cfg_vlan_tci,
    input  logic [63:0] cfg_stream_id,
    input  logic [31:0] cfg_pt_offset_lo,

    // Admission order from the input store
    input  logic                  order_valid,
    input  logic [0:0]            order_slice,
    output logic                  order_ready,

    // Chunks and rate buffers of the slices
    input  logic [NUM_SLICES-1:0] chunk_valid,
    input  logic [10:0]           chunk_line_number  [NUM_SLICES],
    input  logic [NUM_SLICES-1:0] chunk_first_line,
    input  logic [NUM_SLICES-1:0] chunk_header_error,
    input  logic [NUM_SLICES-1:0] chunk_crc_error,
    input  logic [31:0]           chunk_timestamp    [NUM_SLICES],
    input  logic [23:0]           chunk_lengths      [NUM_SLICES],
    output logic [NUM_SLICES-1:0] chunk_taken,
    output logic [7:0]            copy_pointer       [NUM_SLICES],
    output logic [NUM_SLICES-1:0] rb_rd_en,
    output logic [7:0]            rb_rd_addr         [NUM_SLICES],
    input  logic [31:0]           rb_rd_data         [NUM_SLICES],

    // MAC stream
    output logic [31:0] mac_tx_data,
    output logic [3:0]  mac_tx_keep,
    output logic        mac_tx_last,
    output logic        mac_tx_valid,
    input  logic        mac_tx_ready,

    output logic        ev_packet_sent
);

    logic        gclk;
    logic        builder_busy;
    logic        reader_busy;
    logic        output_busy;

    logic [7:0]  read_address;
    logic [1:0]  tx_wr_en;
    logic [8:0]  tx_wr_addr;
    logic [31:0] tx_wr_data;
    logic [1:0]  tx_rd_en;
    logic [8:0]  tx_rd_addr;
    logic [31:0] tx_rd_data [2];

    logic        packet_ready;
    logic        packet_slice;
    logic [1:0]  slot_released;
    logic        credit_available;
    logic        word_issued;
    logic        word_valid;
    logic        word_last;
    logic        word_slice;
    logic [31:0] word_packet_order;
    logic [31:0] word_data;

    // Talker clock gate
    // The macro wrappers stay on clk, so that their inverted read clock has no
    // gate in front of it. The clock also runs during reset, so that the gated
    // flops see a clock edge while their reset is held from the start.
    clock_gate u_talker_gate (
        .clk        (clk),
        .enable     (!rst_n | builder_busy | reader_busy | output_busy),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Packet build
    packet_builder u_builder (
        .clk               (gclk),
        .rst_n             (rst_n),
        .cfg_subtype       (cfg_subtype),
        .cfg_dest_mac      (cfg_dest_mac),
        .cfg_src_mac       (cfg_src_mac),
        .cfg_vlan_tci      (cfg_vlan_tci),
        .cfg_stream_id     (cfg_stream_id),
        .cfg_pt_offset_lo  (cfg_pt_offset_lo),
        .order_valid       (order_valid),
        .order_slice       (order_slice[0]),
        .order_ready       (order_ready),
        .chunk_valid       (chunk_valid),
        .chunk_line_number (chunk_line_number),
        .chunk_first_line  (chunk_first_line),
        .chunk_header_error(chunk_header_error),
        .chunk_crc_error   (chunk_crc_error),
        .chunk_timestamp   (chunk_timestamp),
        .chunk_lengths     (chunk_lengths),
        .chunk_taken       (chunk_taken),
        .copy_pointer      (copy_pointer),
        .rb_rd_en          (rb_rd_en),
        .rb_rd_addr        (read_address),
        .rb_rd_data        (rb_rd_data),
        .tx_wr_en          (tx_wr_en),
        .tx_wr_addr        (tx_wr_addr),
        .tx_wr_data        (tx_wr_data),
        .slot_released     (slot_released),
        .packet_ready      (packet_ready),
        .packet_slice      (packet_slice),
        .busy              (builder_busy)
    );

    assign rb_rd_addr[0] = read_address;
    assign rb_rd_addr[1] = read_address;

    // Transmit buffers, two packet slots each
    sram_512x32 u_tx_buffer0 (
        .clk    (clk),
        .wr_en  (tx_wr_en[0]),
        .wr_addr(tx_wr_addr),
        .wr_data(tx_wr_data),
        .rd_en  (tx_rd_en[0]),
        .rd_addr(tx_rd_addr),
        .rd_data(tx_rd_data[0])
    );

    sram_512x32 u_tx_buffer1 (
        .clk    (clk),
        .wr_en  (tx_wr_en[1]),
        .wr_addr(tx_wr_addr),
        .wr_data(tx_wr_data),
        .rd_en  (tx_rd_en[1]),
        .rd_addr(tx_rd_addr),
        .rd_data(tx_rd_data[1])
    );

    // Packet send
    packet_reader u_reader (
        .clk             (gclk),
        .rst_n           (rst_n),
        .packet_ready    (packet_ready),
        .packet_slice    (packet_slice),
        .slot_released   (slot_released),
        .tx_rd_en        (tx_rd_en),
        .tx_rd_addr      (tx_rd_addr),
        .credit_available(credit_available),
        .word_issued     (word_issued),
        .word_valid      (word_valid),
        .word_last       (word_last),
        .word_slice      (word_slice),
        .busy            (reader_busy)
    );

    // Buffer words hold packet byte 4i in bits 31:24, the MAC takes it in bits 7:0
    assign word_packet_order = tx_rd_data[word_slice];
    assign word_data = {
        word_packet_order[7:0],
        word_packet_order[15:8],
        word_packet_order[23:16],
        word_packet_order[31:24]
    };

    mac_output_stage u_output_stage (
        .clk             (gclk),
        .rst_n           (rst_n),
        .word_issued     (word_issued),
        .credit_available(credit_available),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_last       (word_last),
        .mac_tx_data     (mac_tx_data),
        .mac_tx_last     (mac_tx_last),
        .mac_tx_valid    (mac_tx_valid),
        .mac_tx_ready    (mac_tx_ready),
        .packet_sent     (ev_packet_sent),
        .busy            (output_busy)
    );

    // Every word is full, so keep is tied off
    assign mac_tx_keep = 4'hF;

endmodule
