// Configuration, status and event counters behind the register ring.
// One request is executed in each cycle in which the response register is free
// or being emptied. The response is the read value, taken before any event of
// that cycle, or for a write the written data. A counter written in the same
// cycle as its event takes the written value plus one.
module register_file (
    input  logic        clk,
    input  logic        rst_n,

    // Requests and responses
    input  logic        req_valid,
    input  logic [41:0] req_data,
    output logic        req_ready,
    output logic        rsp_valid,
    output logic [31:0] rsp_data,
    input  logic        rsp_ready,

    // Configuration
    output logic        cfg_enable,
    output logic [3:0]  cfg_qp_init,
    output logic [7:0]  cfg_subtype,
    output logic [1:0]  cfg_vc,
    output logic [5:0]  cfg_dt,
    output logic [47:0] cfg_dest_mac,
    output logic [47:0] cfg_src_mac,
    output logic [15:0] cfg_vlan_tci,
    output logic [63:0] cfg_stream_id,
    output logic [63:0] cfg_pt_offset,

    // Events
    input  logic        ev_ecc_corrected,
    input  logic        ev_header_error,
    input  logic        ev_crc_error,
    input  logic        ev_line_dropped,
    input  logic        ev_packet_sent
);

    localparam logic [1:0]  COMMAND_WRITE = 2'd2;
    localparam logic [31:0] BLOCK_ID      = 32'h42564531;

    localparam logic [7:0] ADDR_ID            = 8'h00;
    localparam logic [7:0] ADDR_CONTROL       = 8'h01;
    localparam logic [7:0] ADDR_CONFIG        = 8'h02;
    localparam logic [7:0] ADDR_DEST_MAC_HI   = 8'h03;
    localparam logic [7:0] ADDR_DEST_MAC_LO   = 8'h04;
    localparam logic [7:0] ADDR_SRC_MAC_HI    = 8'h05;
    localparam logic [7:0] ADDR_SRC_MAC_LO    = 8'h06;
    localparam logic [7:0] ADDR_VLAN_TCI      = 8'h07;
    localparam logic [7:0] ADDR_STREAM_ID_HI  = 8'h08;
    localparam logic [7:0] ADDR_STREAM_ID_LO  = 8'h09;
    localparam logic [7:0] ADDR_PT_OFFSET_HI  = 8'h0A;
    localparam logic [7:0] ADDR_PT_OFFSET_LO  = 8'h0B;
    localparam logic [7:0] ADDR_COUNTER_FIRST = 8'h10;
    localparam int         COUNTERS           = 5;

    logic                  execute;
    logic                  write;
    logic [7:0]            address;
    logic [31:0]           write_data;
    logic [31:0]           read_value;
    logic [COUNTERS-1:0]   event_pulse;
    logic [15:0]           counter [COUNTERS];

    // Request decode
    assign req_ready  = ~rsp_valid | rsp_ready;
    assign execute    = req_valid & req_ready;
    assign address    = req_data[39:32];
    assign write_data = req_data[31:0];
    assign write      = execute & (req_data[41:40] == COMMAND_WRITE);

    // Configuration registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable    <= 1'b0;
            cfg_qp_init   <= 4'd4;
            cfg_subtype   <= 8'h00;
            cfg_vc        <= 2'd0;
            cfg_dt        <= 6'h1E;
            cfg_dest_mac  <= '0;
            cfg_src_mac   <= '0;
            cfg_vlan_tci  <= 16'h6000;
            cfg_stream_id <= '0;
            cfg_pt_offset <= '0;
        end else if (write) begin
            case (address)
                ADDR_CONTROL: begin
                    cfg_enable <= write_data[0];
                end
                ADDR_CONFIG: begin
                    cfg_qp_init <= write_data[3:0];
                    cfg_subtype <= write_data[15:8];
                    cfg_vc      <= write_data[17:16];
                    cfg_dt      <= write_data[29:24];
                end
                ADDR_DEST_MAC_HI: begin
                    cfg_dest_mac[47:32] <= write_data[15:0];
                end
                ADDR_DEST_MAC_LO: begin
                    cfg_dest_mac[31:0] <= write_data;
                end
                ADDR_SRC_MAC_HI: begin
                    cfg_src_mac[47:32] <= write_data[15:0];
                end
                ADDR_SRC_MAC_LO: begin
                    cfg_src_mac[31:0] <= write_data;
                end
                ADDR_VLAN_TCI: begin
                    cfg_vlan_tci <= write_data[15:0];
                end
                ADDR_STREAM_ID_HI: begin
                    cfg_stream_id[63:32] <= write_data;
                end
                ADDR_STREAM_ID_LO: begin
                    cfg_stream_id[31:0] <= write_data;
                end
                ADDR_PT_OFFSET_HI: begin
                    cfg_pt_offset[63:32] <= write_data;
                end
                ADDR_PT_OFFSET_LO: begin
                    cfg_pt_offset[31:0] <= write_data;
                end
                default: begin
                end
            endcase
        end
    end

    // Event counters
    assign event_pulse = {ev_packet_sent, ev_line_dropped, ev_crc_error, ev_header_error, ev_ecc_corrected};

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic written;

        assign written = write & (address == ADDR_COUNTER_FIRST + 8'(i));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                counter[i] <= '0;
            end else if (written) begin
                counter[i] <= write_data[15:0] + 16'(event_pulse[i]);
            end else if (event_pulse[i]) begin
                counter[i] <= counter[i] + 16'd1;
            end
        end
    end

    // Read
    always_comb begin
        read_value = '0;
        case (address)
            ADDR_ID:           read_value = BLOCK_ID;
            ADDR_CONTROL:      read_value = {31'd0, cfg_enable};
            ADDR_CONFIG:       read_value = {2'd0, cfg_dt, 6'd0, cfg_vc, cfg_subtype, 4'd0, cfg_qp_init};
            ADDR_DEST_MAC_HI:  read_value = {16'd0, cfg_dest_mac[47:32]};
            ADDR_DEST_MAC_LO:  read_value = cfg_dest_mac[31:0];
            ADDR_SRC_MAC_HI:   read_value = {16'd0, cfg_src_mac[47:32]};
            ADDR_SRC_MAC_LO:   read_value = cfg_src_mac[31:0];
            ADDR_VLAN_TCI:     read_value = {16'd0, cfg_vlan_tci};
            ADDR_STREAM_ID_HI: read_value = cfg_stream_id[63:32];
            ADDR_STREAM_ID_LO: read_value = cfg_stream_id[31:0];
            ADDR_PT_OFFSET_HI: read_value = cfg_pt_offset[63:32];
            ADDR_PT_OFFSET_LO: read_value = cfg_pt_offset[31:0];
            default: begin
                for (int i = 0; i < COUNTERS; i++) begin
                    if (address == ADDR_COUNTER_FIRST + 8'(i)) begin
                        read_value = {16'd0, counter[i]};
                    end
                end
            end
        endcase
    end

    // Response register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_data  <= '0;
        end else begin
            if (execute) begin
                rsp_valid <= 1'b1;
            end else if (rsp_ready) begin
                rsp_valid <= 1'b0;
            end
            if (execute) begin
                rsp_data <= write ? write_data : read_value;
            end
        end
    end

endmodule
