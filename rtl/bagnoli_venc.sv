// Bagnoli-VENC: CSI-2 receiver, two slice encoders and IEEE 1722 talker
module bagnoli_venc (
    // West: PPI lanes
    input  logic        rxbyte_clk0,
    input  logic        rxbyte_clk1,
    input  logic        rxbyte_clk2,
    input  logic        rxbyte_clk3,
    input  logic [15:0] ppi0_data,
    input  logic [15:0] ppi1_data,
    input  logic [15:0] ppi2_data,
    input  logic [15:0] ppi3_data,
    input  logic [1:0]  ppi0_valid,
    input  logic [1:0]  ppi1_valid,
    input  logic [1:0]  ppi2_valid,
    input  logic [1:0]  ppi3_valid,
    input  logic        ppi0_active,
    input  logic        ppi1_active,
    input  logic        ppi2_active,
    input  logic        ppi3_active,
    input  logic        ppi0_sync,
    input  logic        ppi1_sync,
    input  logic        ppi2_sync,
    input  logic        ppi3_sync,
    input  logic        rx_rst_n,

    // East: MAC stream
    output logic [31:0] mac_tx_data,
    output logic [3:0]  mac_tx_keep,
    output logic        mac_tx_last,
    output logic        mac_tx_valid,
    input  logic        mac_tx_ready,
    input  logic [63:0] mac_ptp_time,

    // North: register ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // South: core clock, reset and test
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int NUM_SLICES = 2;
    localparam int LANES = 4;
    localparam int ENTRY_BITS = 20;

    // Chains are stitched after placement
    assign scan_out = '0;

    // Lane ports as arrays
    logic [LANES-1:0]        lane_clk;
    logic [15:0]             lane_data   [LANES];
    logic [1:0]              lane_valid  [LANES];
    logic [LANES-1:0]        lane_active;
    logic [LANES-1:0]        lane_sync;

    assign lane_clk       = {rxbyte_clk3, rxbyte_clk2, rxbyte_clk1, rxbyte_clk0};
    assign lane_data[0]   = ppi0_data;
    assign lane_data[1]   = ppi1_data;
    assign lane_data[2]   = ppi2_data;
    assign lane_data[3]   = ppi3_data;
    assign lane_valid[0]  = ppi0_valid;
    assign lane_valid[1]  = ppi1_valid;
    assign lane_valid[2]  = ppi2_valid;
    assign lane_valid[3]  = ppi3_valid;
    assign lane_active    = {ppi3_active, ppi2_active, ppi1_active, ppi0_active};
    assign lane_sync      = {ppi3_sync, ppi2_sync, ppi1_sync, ppi0_sync};

    // Core and ring resets
    logic core_rst_sync_n;
    logic ring_rst_sync_n;

    reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_sync_n)
    );

    reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_rst_sync_n)
    );

    // Lanes and elastic buffers
    logic [LANES-1:0]        entry_valid;
    logic [ENTRY_BITS-1:0]   entry_data  [LANES];
    logic [LANES-1:0]        entry_ready;
    logic [LANES-1:0]        head_valid;
    logic [ENTRY_BITS-1:0]   head_data   [LANES];
    logic [LANES-1:0]        head_pop;
    logic [LANES-1:0]        lane_side_reset;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        logic lane_rst_sync_n;

        reset_sync u_lane_reset (
            .clk      (lane_clk[n]),
            .rst_n_in (rx_rst_n),
            .test_mode(test_mode),
            .rst_n_out(lane_rst_sync_n)
        );

        lane_rx u_lane_rx (
            .clk        (lane_clk[n]),
            .rst_n      (lane_rst_sync_n),
            .ppi_data   (lane_data[n]),
            .ppi_valid  (lane_valid[n]),
            .ppi_active (lane_active[n]),
            .ppi_sync   (lane_sync[n]),
            .entry_valid(entry_valid[n]),
            .entry_data (entry_data[n]),
            .entry_ready(entry_ready[n])
        );

        // The core side waits out three lane cycles of synchronizer delay
        gray_fifo #(
            .WIDTH          (ENTRY_BITS),
            .DEPTH_LOG2     (4),
            .WR_CLEAR_CYCLES(4),
            .RD_CLEAR_CYCLES(6)
        ) u_lane_buffer (
            .wr_clk       (lane_clk[n]),
            .wr_rst_n     (rx_rst_n),
            .rd_clk       (core_clk),
            .rd_rst_n     (core_rst_n),
            .test_mode    (test_mode),
            .wr_valid     (entry_valid[n]),
            .wr_data      (entry_data[n]),
            .wr_ready     (entry_ready[n]),
            .wr_side_reset(),
            .rd_valid     (head_valid[n]),
            .rd_data      (head_data[n]),
            .rd_ready     (head_pop[n]),
            .rd_side_reset(lane_side_reset[n])
        );
    end

    // Alignment
    logic        aligned_valid;
    logic [63:0] aligned_data;
    logic [7:0]  aligned_bytes;
    logic        aligned_first;
    logic        burst_end;
    logic        burst_abort;

    lane_aligner u_lane_aligner (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .head_pop       (head_pop),
        .lane_side_reset(lane_side_reset),
        .word_valid     (aligned_valid),
        .word_data      (aligned_data),
        .word_bytes     (aligned_bytes),
        .word_first     (aligned_first),
        .burst_end      (burst_end),
        .burst_abort    (burst_abort)
    );

    // Configuration
    logic        cfg_enable;
    logic [3:0]  cfg_qp_init;
    logic [7:0]  cfg_subtype;
    logic [1:0]  cfg_vc;
    logic [5:0]  cfg_dt;
    logic [47:0] cfg_dest_mac;
    logic [47:0] cfg_src_mac;
    logic [15:0] cfg_vlan_tci;
    logic [63:0] cfg_stream_id;
    logic [63:0] cfg_pt_offset;

    // Events for the counters
    logic ev_ecc_corrected;
    logic ev_header_error;
    logic ev_crc_error;
    logic ev_line_dropped;
    logic ev_packet_sent;

    // Packet check and line framing
    logic        line_start;
    logic [10:0] line_number;
    logic        line_first;
    logic [1:0]  pay_count;
    logic [31:0] pay_data0;
    logic [31:0] pay_data1;
    logic        line_end;
    logic        line_header_error;
    logic        line_crc_error;

    csi2_rx u_csi2_rx (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .cfg_vc           (cfg_vc),
        .cfg_dt           (cfg_dt),
        .word_valid       (aligned_valid),
        .word_data        (aligned_data),
        .word_bytes       (aligned_bytes),
        .word_first       (aligned_first),
        .burst_end        (burst_end),
        .burst_abort      (burst_abort),
        .line_start       (line_start),
        .line_number      (line_number),
        .line_first       (line_first),
        .pay_count        (pay_count),
        .pay_data0        (pay_data0),
        .pay_data1        (pay_data1),
        .line_end         (line_end),
        .line_header_error(line_header_error),
        .line_crc_error   (line_crc_error),
        .ev_ecc_corrected (ev_ecc_corrected),
        .ev_header_error  (ev_header_error),
        .ev_crc_error     (ev_crc_error)
    );

    // Input store towards the slices
    logic [NUM_SLICES-1:0] hl_valid;
    logic [10:0]           hl_line_number  [NUM_SLICES];
    logic [NUM_SLICES-1:0] hl_first_line;
    logic [31:0]           hl_timestamp    [NUM_SLICES];
    logic [NUM_SLICES-1:0] hl_header_error;
    logic [NUM_SLICES-1:0] hl_crc_error;
    logic [NUM_SLICES-1:0] hl_done;
    logic [NUM_SLICES-1:0] word_valid;
    logic [NUM_SLICES-1:0] word_end;
    logic [31:0]           word_data       [NUM_SLICES];
    logic [NUM_SLICES-1:0] word_ready;
    logic                  order_valid;
    logic [0:0]            order_slice;
    logic                  order_ready;

    input_store #(
        .NUM_SLICES(NUM_SLICES)
    ) u_input_store (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .cfg_enable     (cfg_enable),
        .ptp_time_lo    (mac_ptp_time[31:0]),
        .line_start     (line_start),
        .line_number    (line_number),
        .line_first     (line_first),
        .pay_count      (pay_count),
        .pay_data0      (pay_data0),
        .pay_data1      (pay_data1),
        .line_end       (line_end),
        .line_header_error(line_header_error),
        .line_crc_error (line_crc_error),
        .hl_valid       (hl_valid),
        .hl_line_number (hl_line_number),
        .hl_first_line  (hl_first_line),
        .hl_timestamp   (hl_timestamp),
        .hl_header_error(hl_header_error),
        .hl_crc_error   (hl_crc_error),
        .hl_done        (hl_done),
        .word_valid     (word_valid),
        .word_end       (word_end),
        .word_data      (word_data),
        .word_ready     (word_ready),
        .order_valid    (order_valid),
        .order_slice    (order_slice),
        .order_ready    (order_ready),
        .ev_line_dropped(ev_line_dropped)
    );

    // Slices
    logic [NUM_SLICES-1:0] chunk_valid;
    logic [10:0]           chunk_line_number [NUM_SLICES];
    logic [NUM_SLICES-1:0] chunk_first_line;
    logic [NUM_SLICES-1:0] chunk_header_error;
    logic [NUM_SLICES-1:0] chunk_crc_error;
    logic [31:0]           chunk_timestamp   [NUM_SLICES];
    logic [23:0]           chunk_lengths     [NUM_SLICES];
    logic [NUM_SLICES-1:0] chunk_taken;
    logic [7:0]            copy_pointer      [NUM_SLICES];
    logic [NUM_SLICES-1:0] rb_rd_en;
    logic [7:0]            rb_rd_addr        [NUM_SLICES];
    logic [31:0]           rb_rd_data        [NUM_SLICES];

    // The macro instance names u_slice0 and u_slice1 are fixed by the floorplan
    slice_encoder u_slice0 (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .cfg_qp_init       (cfg_qp_init),
        .hl_valid          (hl_valid[0]),
        .hl_line_number    (hl_line_number[0]),
        .hl_first_line     (hl_first_line[0]),
        .hl_timestamp      (hl_timestamp[0]),
        .hl_header_error   (hl_header_error[0]),
        .hl_crc_error      (hl_crc_error[0]),
        .hl_done           (hl_done[0]),
        .word_valid        (word_valid[0]),
        .word_end          (word_end[0]),
        .word_data         (word_data[0]),
        .word_ready        (word_ready[0]),
        .chunk_valid       (chunk_valid[0]),
        .chunk_line_number (chunk_line_number[0]),
        .chunk_first_line  (chunk_first_line[0]),
        .chunk_header_error(chunk_header_error[0]),
        .chunk_crc_error   (chunk_crc_error[0]),
        .chunk_timestamp   (chunk_timestamp[0]),
        .chunk_lengths     (chunk_lengths[0]),
        .chunk_taken       (chunk_taken[0]),
        .copy_pointer      (copy_pointer[0]),
        .rb_rd_en          (rb_rd_en[0]),
        .rb_rd_addr        (rb_rd_addr[0]),
        .rb_rd_data        (rb_rd_data[0])
    );

    slice_encoder u_slice1 (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .cfg_qp_init       (cfg_qp_init),
        .hl_valid          (hl_valid[1]),
        .hl_line_number    (hl_line_number[1]),
        .hl_first_line     (hl_first_line[1]),
        .hl_timestamp      (hl_timestamp[1]),
        .hl_header_error   (hl_header_error[1]),
        .hl_crc_error      (hl_crc_error[1]),
        .hl_done           (hl_done[1]),
        .word_valid        (word_valid[1]),
        .word_end          (word_end[1]),
        .word_data         (word_data[1]),
        .word_ready        (word_ready[1]),
        .chunk_valid       (chunk_valid[1]),
        .chunk_line_number (chunk_line_number[1]),
        .chunk_first_line  (chunk_first_line[1]),
        .chunk_header_error(chunk_header_error[1]),
        .chunk_crc_error   (chunk_crc_error[1]),
        .chunk_timestamp   (chunk_timestamp[1]),
        .chunk_lengths     (chunk_lengths[1]),
        .chunk_taken       (chunk_taken[1]),
        .copy_pointer      (copy_pointer[1]),
        .rb_rd_en          (rb_rd_en[1]),
        .rb_rd_addr        (rb_rd_addr[1]),
        .rb_rd_data        (rb_rd_data[1])
    );

    // Talker and MAC stream
    avtp_talker #(
        .NUM_SLICES(NUM_SLICES)
    ) u_talker (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .cfg_subtype       (cfg_subtype),
        .cfg_dest_mac      (cfg_dest_mac),
        .cfg_src_mac       (cfg_src_mac),
        .cfg_vlan_tci      (cfg_vlan_tci),
        .cfg_stream_id     (cfg_stream_id),
        .cfg_pt_offset_lo  (cfg_pt_offset[31:0]),
        .order_valid       (order_valid),
        .order_slice       (order_slice),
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
        .rb_rd_addr        (rb_rd_addr),
        .rb_rd_data        (rb_rd_data),
        .mac_tx_data       (mac_tx_data),
        .mac_tx_keep       (mac_tx_keep),
        .mac_tx_last       (mac_tx_last),
        .mac_tx_valid      (mac_tx_valid),
        .mac_tx_ready      (mac_tx_ready),
        .ev_packet_sent    (ev_packet_sent)
    );

    // Register ring and its crossings
    logic        req_wr_valid;
    logic [41:0] req_wr_data;
    logic        req_wr_ready;
    logic        req_core_reset;
    logic        req_rd_valid;
    logic [41:0] req_rd_data;
    logic        req_rd_ready;
    logic        rsp_wr_valid;
    logic [31:0] rsp_wr_data;
    logic        rsp_wr_ready;
    logic        rsp_rd_valid;
    logic [31:0] rsp_rd_data;
    logic        rsp_rd_ready;

    ring_node u_ring_node (
        .clk           (ring_clk),
        .rst_n         (ring_rst_sync_n),
        .in_valid      (ring_in_valid),
        .in_data       (ring_in_data),
        .out_valid     (ring_out_valid),
        .out_data      (ring_out_data),
        .req_valid     (req_wr_valid),
        .req_data      (req_wr_data),
        .req_ready     (req_wr_ready),
        .core_in_reset (req_core_reset),
        .rsp_valid     (rsp_rd_valid),
        .rsp_data      (rsp_rd_data),
        .rsp_ready     (rsp_rd_ready)
    );

    // The core side waits out three ring cycles of synchronizer delay
    gray_fifo #(
        .WIDTH          (42),
        .DEPTH_LOG2     (2),
        .WR_CLEAR_CYCLES(4),
        .RD_CLEAR_CYCLES(12)
    ) u_request_fifo (
        .wr_clk       (ring_clk),
        .wr_rst_n     (ring_rst_n),
        .rd_clk       (core_clk),
        .rd_rst_n     (core_rst_n),
        .test_mode    (test_mode),
        .wr_valid     (req_wr_valid),
        .wr_data      (req_wr_data),
        .wr_ready     (req_wr_ready),
        .wr_side_reset(req_core_reset),
        .rd_valid     (req_rd_valid),
        .rd_data      (req_rd_data),
        .rd_ready     (req_rd_ready),
        .rd_side_reset()
    );

    gray_fifo #(
        .WIDTH          (32),
        .DEPTH_LOG2     (2),
        .WR_CLEAR_CYCLES(12),
        .RD_CLEAR_CYCLES(4)
    ) u_response_fifo (
        .wr_clk       (core_clk),
        .wr_rst_n     (core_rst_n),
        .rd_clk       (ring_clk),
        .rd_rst_n     (ring_rst_n),
        .test_mode    (test_mode),
        .wr_valid     (rsp_wr_valid),
        .wr_data      (rsp_wr_data),
        .wr_ready     (rsp_wr_ready),
        .wr_side_reset(),
        .rd_valid     (rsp_rd_valid),
        .rd_data      (rsp_rd_data),
        .rd_ready     (rsp_rd_ready),
        .rd_side_reset()
    );

    register_file u_register_file (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .req_valid       (req_rd_valid),
        .req_data        (req_rd_data),
        .req_ready       (req_rd_ready),
        .rsp_valid       (rsp_wr_valid),
        .rsp_data        (rsp_wr_data),
        .rsp_ready       (rsp_wr_ready),
        .cfg_enable      (cfg_enable),
        .cfg_qp_init     (cfg_qp_init),
        .cfg_subtype     (cfg_subtype),
        .cfg_vc          (cfg_vc),
        .cfg_dt          (cfg_dt),
        .cfg_dest_mac    (cfg_dest_mac),
        .cfg_src_mac     (cfg_src_mac),
        .cfg_vlan_tci    (cfg_vlan_tci),
        .cfg_stream_id   (cfg_stream_id),
        .cfg_pt_offset   (cfg_pt_offset),
        .ev_ecc_corrected(ev_ecc_corrected),
        .ev_header_error (ev_header_error),
        .ev_crc_error    (ev_crc_error),
        .ev_line_dropped (ev_line_dropped),
        .ev_packet_sent  (ev_packet_sent)
    );

endmodule
