// Miter of packet_builder against mutant 2, whose region_offset has no reset
module mutant2_miter (
    input logic        clk,
    input logic        rst_n,
    input logic [7:0]  cfg_subtype,
    input logic [47:0] cfg_dest_mac,
    input logic [47:0] cfg_src_mac,
    input logic [15:0] cfg_vlan_tci,
    input logic [63:0] cfg_stream_id,
    input logic [31:0] cfg_pt_offset_lo,
    input logic        order_valid,
    input logic        order_slice,
    input logic [1:0]  chunk_valid,
    input logic [10:0] chunk_line_number [2],
    input logic [1:0]  chunk_first_line,
    input logic [1:0]  chunk_header_error,
    input logic [1:0]  chunk_crc_error,
    input logic [31:0] chunk_timestamp   [2],
    input logic [23:0] chunk_lengths     [2],
    input logic [31:0] rb_rd_data        [2],
    input logic [1:0]  slot_released
);

    packet_builder u_original (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_subtype       (cfg_subtype),
        .cfg_dest_mac      (cfg_dest_mac),
        .cfg_src_mac       (cfg_src_mac),
        .cfg_vlan_tci      (cfg_vlan_tci),
        .cfg_stream_id     (cfg_stream_id),
        .cfg_pt_offset_lo  (cfg_pt_offset_lo),
        .order_valid       (order_valid),
        .order_slice       (order_slice),
        .order_ready       (),
        .chunk_valid       (chunk_valid),
        .chunk_line_number (chunk_line_number),
        .chunk_first_line  (chunk_first_line),
        .chunk_header_error(chunk_header_error),
        .chunk_crc_error   (chunk_crc_error),
        .chunk_timestamp   (chunk_timestamp),
        .chunk_lengths     (chunk_lengths),
        .chunk_taken       (),
        .copy_pointer      (),
        .rb_rd_en          (),
        .rb_rd_addr        (),
        .rb_rd_data        (rb_rd_data),
        .tx_wr_en          (),
        .tx_wr_addr        (),
        .tx_wr_data        (),
        .slot_released     (slot_released),
        .packet_ready      (),
        .packet_slice      (),
        .busy              ()
    );

    `MUTANT u_mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_subtype       (cfg_subtype),
        .cfg_dest_mac      (cfg_dest_mac),
        .cfg_src_mac       (cfg_src_mac),
        .cfg_vlan_tci      (cfg_vlan_tci),
        .cfg_stream_id     (cfg_stream_id),
        .cfg_pt_offset_lo  (cfg_pt_offset_lo),
        .order_valid       (order_valid),
        .order_slice       (order_slice),
        .order_ready       (),
        .chunk_valid       (chunk_valid),
        .chunk_line_number (chunk_line_number),
        .chunk_first_line  (chunk_first_line),
        .chunk_header_error(chunk_header_error),
        .chunk_crc_error   (chunk_crc_error),
        .chunk_timestamp   (chunk_timestamp),
        .chunk_lengths     (chunk_lengths),
        .chunk_taken       (),
        .copy_pointer      (),
        .rb_rd_en          (),
        .rb_rd_addr        (),
        .rb_rd_data        (rb_rd_data),
        .tx_wr_en          (),
        .tx_wr_addr        (),
        .tx_wr_data        (),
        .slot_released     (slot_released),
        .packet_ready      (),
        .packet_slice      (),
        .busy              ()
    );

    // Reset in the first cycle
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // Every output in every cycle
    always_comb begin
        assert (u_original.order_ready == u_mutant.order_ready);
        assert (u_original.chunk_taken == u_mutant.chunk_taken);
        assert (u_original.copy_pointer[0] == u_mutant.copy_pointer[0]);
        assert (u_original.copy_pointer[1] == u_mutant.copy_pointer[1]);
        assert (u_original.rb_rd_en == u_mutant.rb_rd_en);
        assert (u_original.rb_rd_addr == u_mutant.rb_rd_addr);
        assert (u_original.tx_wr_en == u_mutant.tx_wr_en);
        assert (u_original.tx_wr_addr == u_mutant.tx_wr_addr);
        assert (u_original.tx_wr_data == u_mutant.tx_wr_data);
        assert (u_original.packet_ready == u_mutant.packet_ready);
        assert (u_original.packet_slice == u_mutant.packet_slice);
        assert (u_original.busy == u_mutant.busy);
    end

    // The offsets differ only before the first start after a reset. The
    // read address then rests at 240 and every region length is 0, so
    // read_skip is 1 whatever the offset.
    logic offsets_may_differ;

    assign offsets_may_differ = u_original.read_address == 8'd240
                             && u_original.region_length[0] == 6'd0
                             && u_original.region_length[1] == 6'd0
                             && u_original.region_length[2] == 6'd0
                             && u_original.region_length[3] == 6'd0;

    always_comb begin
        assert (u_original.region_offset == u_mutant.region_offset || offsets_may_differ);
    end

    // Every other register
    `include "mutant2_registers.svh"

endmodule
