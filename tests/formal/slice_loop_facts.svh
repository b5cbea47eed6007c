// Invariants of slice_loop, proven by slice_loop_facts.sby and taken as
// given by the mutant 106 miter. LOOP names the instance, and FACT is assert
// or assume.

// Group count of the fetch against the loop's
// The fetch counts the groups moved into its group register in the open
// half-line, the loop the groups committed. The difference is the group in
// the loop and the group waiting in the register.
logic        loop_busy;
logic [9:0]  groups_ahead;
logic [10:0] pixels_in;
logic [10:0] pixels_out;

assign loop_busy    = `LOOP.in_l2 || `LOOP.in_l3;
assign groups_ahead = 10'(`LOOP.group_index) + 10'(loop_busy) + 10'(`LOOP.u_pixel_fetch.group_valid);
assign pixels_in    = 11'd2 * 11'(`LOOP.u_pixel_fetch.word_count);
assign pixels_out   = 11'd3 * 11'(`LOOP.u_pixel_fetch.group_count) + 11'(`LOOP.u_pixel_fetch.queue_count);

always_comb begin
    begin
        `FACT(`LOOP.group_index <= 9'd319);
        `FACT(`LOOP.u_pixel_fetch.group_count <= 9'd319);
        `FACT(`LOOP.u_pixel_fetch.word_count <= 9'd480);
        `FACT(`LOOP.u_pixel_fetch.queue_count <= 3'd4);
        `FACT(`LOOP.group_last == (`LOOP.group_index == 9'd319));
        `FACT(`LOOP.group_inside == (`LOOP.group_index != 9'd0));
        `FACT(!(`LOOP.in_l2 && `LOOP.in_l3));
        `FACT(!(`LOOP.recon_new && loop_busy));
        `FACT(!loop_busy || `LOOP.stage_last == `LOOP.group_last);
        `FACT(!`LOOP.recon_new || `LOOP.stage_last == (`LOOP.group_index == 9'd0));
        `FACT(groups_ahead == 10'(`LOOP.u_pixel_fetch.group_count) || groups_ahead == 10'(`LOOP.u_pixel_fetch.group_count) + 10'd320);

        // Every pixel taken in the half-line is in a group or in the queue
        if (`LOOP.u_pixel_fetch.line_open) begin
            `FACT(pixels_in == pixels_out);
        end else begin
            `FACT(`LOOP.u_pixel_fetch.word_count == 9'd0);
            `FACT(`LOOP.u_pixel_fetch.group_count == 9'd0);
            `FACT(`LOOP.u_pixel_fetch.queue_count == 3'd0);
        end

        // Within a half-line every group has the line's flat flag
        if (`LOOP.u_pixel_fetch.line_open && `LOOP.u_pixel_fetch.group_count != 9'd0) begin
            `FACT(`LOOP.u_pixel_fetch.group_flat == `LOOP.u_pixel_fetch.line_flat);
        end
        if ((loop_busy || `LOOP.recon_new) && !`LOOP.stage_last) begin
            `FACT(`LOOP.stage_flat == `LOOP.u_pixel_fetch.group_flat);
        end
    end
end
