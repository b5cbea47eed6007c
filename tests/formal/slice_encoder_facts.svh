// Invariants of slice_encoder, proven by slice_encoder_facts.sby and taken
// as given by the mutant 27 miter. ENCODER names the instance, and FACT is
// assert or assume. While slice_enable is low, every flop behind the slice
// gate must already hold the value that its logic would load.
logic       encoder_busy_loop;
logic       fetch_busy;
logic [2:0] lines_counted;
logic [2:0] lines_pending;

assign encoder_busy_loop = `ENCODER.u_loop.in_l2 || `ENCODER.u_loop.in_l3;
assign fetch_busy        = `ENCODER.hl_valid || `ENCODER.u_loop.u_pixel_fetch.line_open
                        || `ENCODER.u_loop.u_pixel_fetch.group_valid;
assign lines_counted     = 3'(`ENCODER.lines_open) + 3'(`ENCODER.u_loop.u_pixel_fetch.hl_done);
assign lines_pending     = 3'(`ENCODER.u_loop.u_pixel_fetch.info_pending)
                        + 3'(encoder_busy_loop && `ENCODER.u_loop.stage_last)
                        + 3'(`ENCODER.u_loop.grp_valid && `ENCODER.u_loop.grp_last);

// Half-lines from the end token to the last record
always_comb begin
    if (`ENCODER.rst_n) begin
        if (`ENCODER.u_loop.u_pixel_fetch.line_open && !`ENCODER.u_loop.u_pixel_fetch.end_seen) begin
            `FACT(`ENCODER.hl_valid);
        end
        if (`ENCODER.u_loop.u_pixel_fetch.hl_done) begin
            `FACT(`ENCODER.hl_valid);
        end
    end
    if (`ENCODER.u_loop.u_pixel_fetch.hl_done) begin
        `FACT(`ENCODER.u_loop.u_pixel_fetch.end_seen && `ENCODER.u_loop.u_pixel_fetch.line_open);
    end
    if (`ENCODER.u_loop.u_pixel_fetch.end_seen) begin
        `FACT(`ENCODER.u_loop.u_pixel_fetch.info_pending && `ENCODER.u_loop.u_pixel_fetch.line_open);
    end
    if (`ENCODER.u_loop.u_pixel_fetch.info_pending && !`ENCODER.u_loop.u_pixel_fetch.end_seen) begin
        `FACT(`ENCODER.u_loop.u_pixel_fetch.group_valid && `ENCODER.u_loop.u_pixel_fetch.group_last);
    end
    if (`ENCODER.u_loop.u_pixel_fetch.group_valid) begin
        `FACT(`ENCODER.u_loop.u_pixel_fetch.line_open || `ENCODER.u_loop.u_pixel_fetch.info_pending);
        `FACT(`ENCODER.u_loop.u_pixel_fetch.group_last == (encoder_busy_loop ? `ENCODER.u_loop.group_index == 9'd318
                                                                             : `ENCODER.u_loop.group_index == 9'd319));
    end
    if (encoder_busy_loop && !`ENCODER.u_loop.stage_last) begin
        `FACT(`ENCODER.u_loop.u_pixel_fetch.line_open || `ENCODER.u_loop.u_pixel_fetch.group_valid);
    end
    `FACT(lines_counted == lines_pending);
end

// Balance FIFO pointers within their twelve entries
always_comb begin
    `FACT(`ENCODER.g_substream[2].u_fifo.read_pointer <= 4'd11);
    `FACT(`ENCODER.g_substream[2].u_fifo.write_pointer <= 4'd11);
    `FACT(`ENCODER.g_substream[2].u_fifo.count <= 4'd12);
    `FACT(`ENCODER.g_substream[0].u_fifo.count <= 3'd4);
    `FACT(`ENCODER.g_substream[1].u_fifo.count <= 4'd8);
    `FACT(`ENCODER.g_substream[3].u_fifo.count <= 5'd16);
end

// Line buffer reads in flight, issued while the fetch was busy
always_comb begin
    if (`ENCODER.u_loop.u_line_window.flight[0]) begin
        `FACT(fetch_busy || `ENCODER.u_loop.in_l2);
    end
    if (`ENCODER.u_loop.u_line_window.flight[1]) begin
        `FACT(fetch_busy || encoder_busy_loop);
    end
    if (`ENCODER.u_loop.u_line_window.flight[2]) begin
        `FACT(fetch_busy || encoder_busy_loop || `ENCODER.u_loop.recon_new);
    end
end

// Flops behind the slice gate at rest
always_comb begin
    if (!`ENCODER.slice_enable) begin
        `FACT(!`ENCODER.u_loop.u_pixel_fetch.line_open);
        `FACT(!`ENCODER.u_loop.u_pixel_fetch.group_valid);
        `FACT(!`ENCODER.u_loop.u_pixel_fetch.hl_done);
        `FACT(!`ENCODER.u_loop.u_pixel_fetch.info_pending);
        `FACT(`ENCODER.u_loop.u_pixel_fetch.queue_count == 3'd0);
        `FACT(!`ENCODER.u_loop.in_l2);
        `FACT(!`ENCODER.u_loop.in_l3);
        `FACT(!`ENCODER.u_loop.recon_new);
        `FACT(!`ENCODER.u_loop.u_predictor_choice.sums_valid);
        `FACT(`ENCODER.u_loop.u_line_window.flight == 3'd0);
        `FACT(!`ENCODER.u_loop.u_line_window.write_enable);
        `FACT(!`ENCODER.u_loop.u_line_window.second_write);
        `FACT(`ENCODER.g_substream[0].u_fifo.unit_room);
        `FACT(`ENCODER.g_substream[1].u_fifo.unit_room);
        `FACT(`ENCODER.g_substream[2].u_fifo.unit_room);
        `FACT(`ENCODER.g_substream[3].u_fifo.unit_room);
    end
end
