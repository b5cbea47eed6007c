// Register ring node: every byte passes through an eight-stage delay line.
// When the first seven stages hold one whole frame, the node acts on it as it
// moves on: it counts down the hop of a passing request, takes a request
// addressed to itself, or returns it in place marked as refused. Answers to
// taken requests are written into seven idle stages, in request order.
// A frame broken by an idle cycle is removed from the line, and after reset
// input bytes are discarded until the first idle input cycle, so that only
// whole frames and answers leave the node.
module ring_node (
    input  logic        clk,
    input  logic        rst_n,

    // Ring bytes
    input  logic        in_valid,
    input  logic [7:0]  in_data,
    output logic        out_valid,
    output logic [7:0]  out_data,

    // Requests and responses across to the register file
    output logic        req_valid,
    output logic [41:0] req_data,
    input  logic        req_ready,
    input  logic        core_in_reset,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_data,
    output logic        rsp_ready
);

    localparam int STAGES      = 8;
    localparam int FRAME_BYTES = 7;
    localparam int OUTSTANDING = 4;

    localparam logic [1:0] COMMAND_READ  = 2'd1;
    localparam logic [1:0] COMMAND_WRITE = 2'd2;

    localparam logic [3:0] STATUS_DONE    = 4'd0;
    localparam logic [3:0] STATUS_REFUSED = 4'd1;
    localparam logic [3:0] STATUS_LOST    = 4'd2;
    localparam logic [3:0] STATUS_BAD     = 4'd3;

    // Delay line, stage 0 at the input pins and stage 7 at the output pins
    logic        line_valid [STAGES];
    logic [7:0]  line_data  [STAGES];
    logic [2:0]  byte_position;
    logic        framed;
    logic        fragment;

    // Whole frame in stages 6 (byte 0) down to 0 (byte 6)
    logic        frame_whole;
    logic [7:0]  frame_hop_byte;
    logic [3:0]  frame_command_field;
    logic [7:0]  frame_address;
    logic [31:0] frame_data;
    logic        frame_request;
    logic        frame_mine;
    logic        frame_bad;
    logic        can_take;
    logic        take;
    logic        refuse;

    assign frame_whole         = line_valid[0] && byte_position == 3'(FRAME_BYTES - 1);
    assign frame_hop_byte      = line_data[6];
    assign frame_command_field = line_data[5][3:0];
    assign frame_address       = line_data[4];
    assign frame_data          = {line_data[0], line_data[1], line_data[2], line_data[3]};

    // A broken frame: the idle cycle that ends it is in stage 0, and its
    // bytes, byte_position of them, are in stages 1 up to byte_position.
    assign fragment = !line_valid[0] && byte_position != 3'd0;

    assign frame_request = frame_whole && !frame_hop_byte[7];
    assign frame_mine    = frame_request && frame_hop_byte[6:0] == 7'd0;
    assign frame_bad     = frame_mine && frame_command_field[1:0] != COMMAND_READ
                                      && frame_command_field[1:0] != COMMAND_WRITE;

    // Outstanding requests, oldest at the head
    logic [1:0] table_command [OUTSTANDING];
    logic [7:0] table_address [OUTSTANDING];
    logic [1:0] table_head;
    logic [1:0] table_tail;
    logic [2:0] outstanding;
    logic [2:0] lost;

    assign can_take = outstanding != 3'(OUTSTANDING) && !core_in_reset && req_ready;
    assign take     = frame_mine && !frame_bad && can_take;
    assign refuse   = frame_mine && !frame_bad && !can_take;

    assign req_valid = take;
    assign req_data  = {frame_command_field[1:0], frame_address, frame_data};

    // Frame actions on the shift
    logic       shift_valid [STAGES];
    logic [7:0] shift_data  [STAGES];

    always_comb begin
        shift_valid[0] = in_valid && framed;
        shift_data[0]  = in_data;
        for (int k = 1; k < STAGES; k++) begin
            shift_valid[k] = line_valid[k-1] && !take
                             && !(fragment && k >= 2 && k <= int'(byte_position) + 1);
            shift_data[k]  = line_data[k-1];
        end

        if (frame_request && !frame_mine) begin
            shift_data[7] = {1'b0, frame_hop_byte[6:0] - 7'd1};
        end
        if (frame_bad) begin
            shift_data[7] = 8'h80;
            shift_data[6] = {STATUS_BAD, frame_command_field};
        end
        if (refuse) begin
            shift_data[7] = 8'h80;
            shift_data[6] = {STATUS_REFUSED, frame_command_field};
        end
    end

    // Answers
    // An answer goes out when the seven stages behind the output are idle
    // after this cycle's shift, as they are in the cycle of a take.
    logic        window_idle;
    logic        send_lost;
    logic        send_done;
    logic        send;
    logic [3:0]  answer_status;
    logic [31:0] answer_data;
    logic [7:0]  answer [FRAME_BYTES];

    always_comb begin
        window_idle = 1'b1;
        for (int k = 1; k < STAGES; k++) begin
            window_idle = window_idle && !shift_valid[k];
        end
    end

    assign send_lost = window_idle && lost != 3'd0;
    assign send_done = window_idle && lost == 3'd0 && outstanding != 3'd0
                       && rsp_valid && !core_in_reset;
    assign send      = send_lost || send_done;

    // A response with no request of its own behind it belongs to a request
    // already answered as lost, and is dropped.
    assign rsp_ready = send_done || (rsp_valid && outstanding == lost);

    assign answer_status = send_lost ? STATUS_LOST : STATUS_DONE;
    assign answer_data   = send_lost ? 32'd0 : rsp_data;

    assign answer[0] = 8'h80;
    assign answer[1] = {answer_status, 2'b00, table_command[table_head]};
    assign answer[2] = table_address[table_head];
    assign answer[3] = answer_data[7:0];
    assign answer[4] = answer_data[15:8];
    assign answer[5] = answer_data[23:16];
    assign answer[6] = answer_data[31:24];

    // Delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < STAGES; k++) begin
                line_valid[k] <= 1'b0;
                line_data[k]  <= '0;
            end
            byte_position <= '0;
            framed        <= 1'b0;
        end else begin
            // Out of frame after reset until an idle input cycle
            if (!in_valid) begin
                framed <= 1'b1;
            end
            for (int k = 0; k < STAGES; k++) begin
                line_valid[k] <= shift_valid[k];
                line_data[k]  <= shift_data[k];
            end
            if (send) begin
                for (int k = 0; k < FRAME_BYTES; k++) begin
                    line_valid[STAGES - 1 - k] <= 1'b1;
                    line_data[STAGES - 1 - k]  <= answer[k];
                end
            end

            if (line_valid[0] && byte_position != 3'(FRAME_BYTES - 1)) begin
                byte_position <= byte_position + 3'd1;
            end else begin
                byte_position <= '0;
            end
        end
    end

    assign out_valid = line_valid[STAGES-1];
    assign out_data  = line_data[STAGES-1];

    // Outstanding table
    // While the core is in reset, every outstanding request is counted as lost
    // and is answered with status 2.
    logic [2:0] outstanding_next;

    assign outstanding_next = outstanding + 3'(take) - 3'(send);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < OUTSTANDING; e++) begin
                table_command[e] <= '0;
                table_address[e] <= '0;
            end
            table_head  <= '0;
            table_tail  <= '0;
            outstanding <= '0;
            lost        <= '0;
        end else begin
            if (take) begin
                table_command[table_tail] <= frame_command_field[1:0];
                table_address[table_tail] <= frame_address;
                table_tail                <= table_tail + 2'd1;
            end
            if (send) begin
                table_head <= table_head + 2'd1;
            end
            outstanding <= outstanding_next;

            if (core_in_reset) begin
                lost <= outstanding_next;
            end else begin
                lost <= lost - 3'(send_lost);
            end
        end
    end

endmodule
