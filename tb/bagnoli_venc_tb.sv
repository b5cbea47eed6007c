`timescale 1ns / 1ps

// Self-checking top-level testbench of bagnoli_venc
module bagnoli_venc_tb;

    localparam int LANES = 4;
    localparam int PACKET_WORDS = 251;
    localparam int STREAM_ENTRIES = 1 << 17;
    localparam int EXPECTED_ENTRIES = 1 << 15;
    localparam int CONFIG_ENTRIES = 64;
    localparam int MAX_BURSTS = 1024;
    localparam int MAX_FRAMES = 64;
    localparam int MAX_REPORTS = 20;
    localparam real LANE_PERIOD_NS = 20.0;
    localparam real PPI_HOLD_NS = 1.0;
    localparam real RING_PERIOD_NS = 40.0;
    localparam real CORE_RESET_NS = 640.0;
    localparam real RING_RESET_NS = 640.0;
    localparam real RX_RESET_NS = 320.0;
    localparam real WATCHDOG_NS = 2_000_000.0;
    localparam logic [31:0] ID_VALUE = 32'h4256_4531;

    // Register addresses
    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_CONFIG = 8'h02;
    localparam logic [7:0] ADDRESS_VLAN_TCI = 8'h07;
    localparam logic [7:0] ADDRESS_ECC_CORRECTED = 8'h10;

    // CSI-2 data type of the errors case's ignored packet
    localparam logic [5:0] DATA_TYPE_RAW8 = 6'h2A;

    // Ring commands
    localparam logic [1:0] COMMAND_READ = 2'd1;
    localparam logic [1:0] COMMAND_WRITE = 2'd2;

    // MAC ready patterns
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_TOGGLE = 2;

    typedef logic [55:0] frame_t;

    // DUT ports
    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rx_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [31:0] mac_tx_data;
    logic [3:0]  mac_tx_keep;
    logic        mac_tx_last;
    logic        mac_tx_valid;
    logic        mac_tx_ready = 1'b0;
    logic [63:0] mac_ptp_time = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic [3:0]  lane_clock;
    logic [15:0] lane_data [LANES];
    logic [1:0]  lane_valid [LANES];
    logic [3:0]  lane_active;
    logic [3:0]  lane_sync;

    // Run settings
    string       test_name = "workload";
    string       case_name = "";
    int unsigned seed = 1;
    real         core_period_ns = 12.8;
    real         core_phase_ns = 0.0;
    real         ring_phase_ns = 0.0;
    real         lane_phase_ns [LANES];
    int          lane_skew [LANES];
    bit          lane_framing = 1'b0;    // random active lead and trail, noise while idle
    bit          lane_faults = 1'b0;     // runt bursts in long gaps, lane 0 active across one gap
    bit          setup_done = 1'b0;
    bit          core_clock_run = 1'b1;
    int unsigned random_state = 32'h1234_5678;

    // Errors
    int          error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= MAX_REPORTS)
            $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    endfunction

    // Random numbers
    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned random_range(int unsigned low, int unsigned high);
        return low + next_random() % (high - low + 1);
    endfunction

    // Clocks
    initial begin
        wait (setup_done);
        #(core_phase_ns);
        forever begin
            #(core_period_ns / 2.0);
            if (core_clock_run || core_clk)
                core_clk = ~core_clk;
        end
    end

    initial begin
        wait (setup_done);
        #(ring_phase_ns);
        forever begin
            #(RING_PERIOD_NS / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // Device under test
    bagnoli_venc dut (
        .rxbyte_clk0   (lane_clock[0]),
        .rxbyte_clk1   (lane_clock[1]),
        .rxbyte_clk2   (lane_clock[2]),
        .rxbyte_clk3   (lane_clock[3]),
        .ppi0_data     (lane_data[0]),
        .ppi1_data     (lane_data[1]),
        .ppi2_data     (lane_data[2]),
        .ppi3_data     (lane_data[3]),
        .ppi0_valid    (lane_valid[0]),
        .ppi1_valid    (lane_valid[1]),
        .ppi2_valid    (lane_valid[2]),
        .ppi3_valid    (lane_valid[3]),
        .ppi0_active   (lane_active[0]),
        .ppi1_active   (lane_active[1]),
        .ppi2_active   (lane_active[2]),
        .ppi3_active   (lane_active[3]),
        .ppi0_sync     (lane_sync[0]),
        .ppi1_sync     (lane_sync[1]),
        .ppi2_sync     (lane_sync[2]),
        .ppi3_sync     (lane_sync[3]),
        .rx_rst_n      (rx_rst_n),
        .mac_tx_data   (mac_tx_data),
        .mac_tx_keep   (mac_tx_keep),
        .mac_tx_last   (mac_tx_last),
        .mac_tx_valid  (mac_tx_valid),
        .mac_tx_ready  (mac_tx_ready),
        .mac_ptp_time  (mac_ptp_time),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Case files
    logic [31:0] stream_memory [STREAM_ENTRIES];
    logic [31:0] expected_memory [EXPECTED_ENTRIES];
    logic [39:0] config_memory [CONFIG_ENTRIES];
    logic [31:0] counter_memory [5];
    int          config_count = 0;
    int          packet_count = 0;

    // Bursts of one pass through the stream, timed in lane cycles
    logic [7:0]  burst_bytes [STREAM_ENTRIES];
    int          burst_count = 0;
    int          burst_first_byte [MAX_BURSTS];
    int          burst_length [MAX_BURSTS];
    int          burst_start [MAX_BURSTS];
    int          burst_gap [MAX_BURSTS];
    int          burst_pace [MAX_BURSTS];
    bit          burst_sets_time [MAX_BURSTS];
    logic [63:0] burst_time_value [MAX_BURSTS];
    bit          burst_frame_start [MAX_BURSTS];
    int          burst_frame [MAX_BURSTS];
    int          stream_cycles = 0;

    // Lines that the bench adds after the case's stream, checked by their
    // line field alone since the model has no packets for them
    typedef struct {
        int   number;
        logic crc_error;
    } extra_line_t;

    extra_line_t extra_lines [$];

    // Frames of the expected packets
    int          frame_count = 0;
    int          frame_first_packet [MAX_FRAMES];
    int          frame_packets [MAX_FRAMES];

    function automatic logic [7:0] expected_byte(int packet, int index);
        logic [31:0] word;
        word = expected_memory[packet * PACKET_WORDS + index / 4];
        return word[8 * (index % 4) +: 8];
    endfunction

    function automatic int burst_words(int length);
        return (length + 7) / 8;
    endfunction

    task automatic load_case();
        string       base;
        int          index;
        int          length;
        int          next_start;
        int          frame_starts;
        int          pace;
        bit          time_pending;
        logic [63:0] time_value;
        logic [31:0] entry;

        base = {"tests/cases/", case_name};
        for (int i = 0; i < CONFIG_ENTRIES; i++)
            config_memory[i] = '1;
        for (int i = 0; i < STREAM_ENTRIES; i++)
            stream_memory[i] = 32'h0300_0000;
        $readmemh({base, "_cfg.hex"}, config_memory);
        $readmemh({base, "_in.hex"}, stream_memory);
        $readmemh({base, "_exp.hex"}, expected_memory);
        $readmemh({base, "_cnt.hex"}, counter_memory);

        while (config_count < CONFIG_ENTRIES && config_memory[config_count] != '1)
            config_count++;
        packet_count = int'(counter_memory[4][15:0]);
        if (packet_count * PACKET_WORDS > EXPECTED_ENTRIES)
            fail("expected packets do not fit the bench");

        // Bursts
        index = 0;
        length = 0;
        next_start = 8;
        pace = 1;
        time_pending = 1'b0;
        time_value = '0;
        while (stream_memory[index][31:24] != 8'h03) begin
            entry = stream_memory[index];
            case (entry[31:24])
                8'h00: begin
                    burst_bytes[index] = entry[7:0];
                    if (length == 0)
                        burst_first_byte[burst_count] = index;
                    length++;
                end
                8'h01: begin
                    if (length > 0) begin
                        burst_length[burst_count] = length;
                        burst_start[burst_count] = next_start;
                        burst_gap[burst_count] = int'(entry[23:0]);
                        burst_pace[burst_count] = pace;
                        burst_sets_time[burst_count] = time_pending;
                        burst_time_value[burst_count] = time_value;
                        burst_frame_start[burst_count] = length == 4 && burst_bytes[index - 4][5:0] == 6'h00;
                        next_start += pace * burst_words(length) - pace + 1;
                        burst_count++;
                        time_pending = 1'b0;
                        pace = 1;
                        length = 0;
                    end
                    next_start += int'(entry[23:0]);
                end
                8'h02: begin
                    time_pending = 1'b1;
                    time_value = {stream_memory[index + 1], stream_memory[index + 2]};
                    index += 2;
                end
                8'h04: pace = int'(entry[23:0]);
                default: fail($sformatf("stream entry %0d reads %h", index, entry));
            endcase
            index++;
            if (index >= STREAM_ENTRIES || burst_count >= MAX_BURSTS) begin
                fail("stream has no end entry");
                break;
            end
        end
        stream_cycles = next_start;

        // Frame of each burst, counted from the first frame start
        frame_starts = 0;
        for (int b = 0; b < burst_count; b++) begin
            if (burst_frame_start[b])
                frame_starts++;
            burst_frame[b] = frame_starts - 1;
        end

        // Frames in the expected packets: slice 0 of a first line opens one
        frame_count = 0;
        for (int p = 0; p < packet_count; p++) begin
            if (expected_byte(p, 42)[7] == 1'b0 && expected_byte(p, 42)[4] == 1'b1) begin
                if (frame_count < MAX_FRAMES) begin
                    frame_first_packet[frame_count] = p;
                    frame_count++;
                end
            end
        end
        for (int f = 0; f < frame_count; f++)
            frame_packets[f] = (f + 1 < frame_count ? frame_first_packet[f + 1] : packet_count) - frame_first_packet[f];
    endtask

    // Shorter blanking between the lines of a frame, so that a slice is
    // still reading one half-line when the next is admitted
    int line_gap = 0;

    task automatic close_line_gaps();
        for (int b = 0; b + 1 < burst_count; b++) begin
            if (burst_length[b] > 4 && burst_length[b + 1] > 4 && burst_gap[b] > line_gap) begin
                for (int later = b + 1; later < burst_count; later++)
                    burst_start[later] -= burst_gap[b] - line_gap;
                stream_cycles -= burst_gap[b] - line_gap;
                burst_gap[b] = line_gap;
            end
        end
    endtask

    // CSI-2 header ECC and payload CRC, for the lines that the bench adds
    function automatic logic [7:0] header_ecc(logic [23:0] header);
        logic [23:0] parity_bits [6] = '{24'hF1_2CB7, 24'hF2_555B, 24'h74_9A6D, 24'hB8_E38E, 24'hDF_03F0, 24'hEF_FC00};
        logic [7:0]  ecc;
        ecc = '0;
        for (int p = 0; p < 6; p++)
            ecc[p] = ^(header & parity_bits[p]);
        return ecc;
    endfunction

    function automatic logic [15:0] payload_crc(int first, int length);
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int i = 0; i < length; i++) begin
            crc ^= {8'h00, burst_bytes[first + i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
        end
        return crc;
    endfunction

    // Two lines after the errors case's stream. One is cut inside its first
    // aligned word, which is a CRC error however its bytes check. The other
    // has a good CRC whose last byte is byte 1 of the last aligned word (word
    // count 3844), so the burst ends in the low half of that word. Both give
    // two packets.
    task automatic add_extra_lines();
        int          line;
        int          base;
        int          first;
        int          last_number;
        logic [23:0] header;

        line = -1;
        for (int b = 0; b < burst_count && line < 0; b++)
            if (burst_length[b] == 3846 && burst_bytes[burst_first_byte[b]][5:0] == 6'h1E)
                line = b;
        if (line < 0 || packet_count == 0) begin
            fail("errors case has no full line to copy");
            return;
        end
        last_number = int'({expected_byte(packet_count - 1, 42)[2:0], expected_byte(packet_count - 1, 43)});
        base = burst_first_byte[burst_count - 1] + burst_length[burst_count - 1] + 64;

        // Cut line: the header of a full line and two payload bytes. The
        // bytes are 0xFF, the CRC of an empty payload, so that the CRC over
        // the burst checks and only the early end marks the error.
        for (int i = 0; i < 4; i++)
            burst_bytes[base + i] = burst_bytes[burst_first_byte[line] + i];
        burst_bytes[base + 4] = 8'hFF;
        burst_bytes[base + 5] = 8'hFF;
        burst_first_byte[burst_count] = base;
        burst_length[burst_count] = 6;
        base += 64;

        // Line of 3844 bytes with a good CRC
        first = burst_first_byte[line];
        header = {16'd3844, burst_bytes[first]};
        burst_bytes[base] = header[7:0];
        burst_bytes[base + 1] = header[15:8];
        burst_bytes[base + 2] = header[23:16];
        burst_bytes[base + 3] = header_ecc(header);
        for (int i = 0; i < 3844; i++)
            burst_bytes[base + 4 + i] = burst_bytes[first + 4 + i % 3840];
        {burst_bytes[base + 3849], burst_bytes[base + 3848]} = payload_crc(base + 4, 3844);
        burst_first_byte[burst_count + 1] = base;
        burst_length[burst_count + 1] = 3850;

        // A long gap before each, so that the store has room for both halves
        for (int b = burst_count; b < burst_count + 2; b++) begin
            burst_gap[b - 1] += 1500;
            burst_start[b] = stream_cycles + 1500;
            burst_gap[b] = 140;
            burst_pace[b] = 1;
            burst_sets_time[b] = 1'b0;
            burst_frame_start[b] = 1'b0;
            burst_frame[b] = burst_frame[burst_count - 1];
            stream_cycles += 1500 + burst_words(burst_length[b]) + 140;
        end
        burst_count += 2;
        extra_lines.push_back('{number: (last_number + 1) % 2048, crc_error: 1'b1});
        extra_lines.push_back('{number: (last_number + 2) % 2048, crc_error: 1'b0});
        counter_memory[2] += 1;
        counter_memory[4] += 4;
    endtask

    // Lanes
    //
    // Lane cycle c of the stream is the c-th rising edge of the lane clock
    // after the stream starts. A value assigned at edge c is sampled by the
    // DUT at edge c + 1. The lane clocks share one period, so lane cycle
    // numbers stay comparable across lanes whatever their phases.
    bit          stream_go = 1'b0;
    bit          stream_loop = 1'b0;
    bit          stream_stop = 1'b0;
    int          stream_burst = -1;
    logic [63:0] time_pending = '0;
    real         lane_time_zero [LANES];
    bit [LANES-1:0] lane_done = '0;
    int          active_hold_burst = -1;
    int          runts_sent = 0;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        logic        clock = 1'b0;
        logic [15:0] data = '0;
        logic [1:0]  valid = '0;
        logic        active = 1'b0;
        logic        sync = 1'b0;
        int          cycle = 0;
        int unsigned lane_random = 32'h9E37_79B9;

        assign lane_clock[n] = clock;
        assign lane_data[n] = data;
        assign lane_valid[n] = valid;
        assign lane_active[n] = active;
        assign lane_sync[n] = sync;

        initial begin
            wait (setup_done);
            #(lane_phase_ns[n]);
            forever begin
                clock = 1'b1;
                #(LANE_PERIOD_NS / 2.0);
                clock = 1'b0;
                #(LANE_PERIOD_NS / 2.0);
            end
        end

        function automatic int unsigned lane_next();
            lane_random ^= lane_random << 13;
            lane_random ^= lane_random >> 17;
            lane_random ^= lane_random << 5;
            return lane_random;
        endfunction

        // Lane inputs change 1.0 ns after the byte clock edge, the PPI
        // minimum input delay. Verilator runs a nonblocking assignment in an
        // initial block as a blocking one, so a change at the edge itself
        // would be taken by the DUT at that same edge.
        task automatic next_cycle();
            @(posedge clock);
            #(PPI_HOLD_NS);
            cycle++;
        endtask

        task automatic drive_idle(logic lane_is_active);
            data <= lane_framing ? 16'(lane_next()) : 16'h0000;
            valid <= 2'b00;
            active <= lane_is_active;
            sync <= 1'b0;
        endtask

        initial begin
            int pass_base;
            int start;
            int lead;
            int trail;
            int lane_bytes;
            int words;
            int low;
            int length;
            int runt_cycle;
            int runt_bytes;
            bit hold_active;

            lane_random = seed * 32'h0101_0101 + 32'h9E37_79B9 * (n + 1);
            wait (stream_go);
            @(posedge clock);
            cycle = 0;
            lane_time_zero[n] = $realtime;
            #(PPI_HOLD_NS);
            pass_base = 0;
            forever begin
                for (int b = 0; b < burst_count && !stream_stop; b++) begin
                    length = burst_length[b];
                    start = pass_base + burst_start[b] + lane_skew[n];
                    lead = 0;
                    trail = 0;
                    if (lane_framing) begin
                        if (b > 0 && burst_gap[b - 1] >= 8)
                            lead = int'(lane_next() % 3);
                        if (burst_gap[b] >= 8)
                            trail = int'(lane_next() % 3);
                    end

                    // Lane faults in the gap before the burst. A runt burst
                    // of one to three bytes reaches only the lanes that carry
                    // its bytes, 40 cycles into the gap, so the aligner's wait
                    // for the other start words runs out well before this
                    // burst. Lane 0 carries the most words of every burst, so
                    // holding it active across a gap loses no bytes.
                    runt_cycle = -1;
                    runt_bytes = 0;
                    hold_active = 1'b0;
                    if (lane_faults && b > 0 && burst_gap[b - 1] >= 100) begin
                        if (b - 1 == active_hold_burst) begin
                            hold_active = n == 0;
                        end else begin
                            runt_cycle = start - burst_gap[b - 1] + 40;
                            runt_bytes = 1 + b % 3;
                        end
                    end

                    // Idle up to the burst
                    while (cycle < start - lead) begin
                        if (cycle == runt_cycle && n < runt_bytes) begin
                            if (n == 0)
                                runts_sent++;
                            data <= 16'(b);
                            valid <= 2'b01;
                            active <= 1'b1;
                            sync <= 1'b1;
                        end else begin
                            drive_idle(hold_active);
                        end
                        next_cycle();
                    end
                    if (stream_stop)
                        break;
                    if (n == 0) begin
                        stream_burst = (pass_base / stream_cycles) * burst_count + b;
                        if (burst_sets_time[b])
                            time_pending = burst_time_value[b];
                    end
                    repeat (lead) begin
                        drive_idle(1'b1);
                        next_cycle();
                    end

                    // Burst words: lane n carries packet bytes 4k + n
                    lane_bytes = (length + 3 - n) / 4;
                    words = (lane_bytes + 1) / 2;
                    for (int k = 0; k < words; k++) begin
                        // A paced burst has idle words between its words
                        if (k > 0)
                            repeat (burst_pace[b] - 1) begin
                                drive_idle(1'b1);
                                next_cycle();
                            end
                        low = burst_first_byte[b] + 8 * k + n;
                        data[7:0] <= burst_bytes[low];
                        if (8 * k + n + 4 < length) begin
                            data[15:8] <= burst_bytes[low + 4];
                            valid <= 2'b11;
                        end else begin
                            data[15:8] <= lane_framing ? 8'(lane_next()) : 8'h00;
                            valid <= 2'b01;
                        end
                        active <= 1'b1;
                        sync <= k == 0;
                        next_cycle();
                    end
                    repeat (trail) begin
                        drive_idle(1'b1);
                        next_cycle();
                    end
                end
                pass_base += stream_cycles;
                if (!stream_loop || stream_stop)
                    break;
            end

            // Idle to the end of the pass, so that the last gap is kept
            while (!stream_stop && cycle < pass_base) begin
                drive_idle(1'b0);
                next_cycle();
            end
            lane_done[n] = 1'b1;
            forever begin
                drive_idle(1'b0);
                next_cycle();
            end
        end
    end

    // Lane skew as driven at the pins. Each lane counts its own clock edges
    // from the stream start and notes the edge at which the DUT samples a
    // sync word, so the spread of one burst's notes is its skew in words.
    localparam int LANE_SKEW_WORDS = 3;

    longint sync_edges [LANES][$];

    for (genvar n = 0; n < LANES; n++) begin : g_skew_probe
        longint edges = 0;

        always @(posedge lane_clock[n]) begin
            if (stream_go) begin
                if (lane_sync[n] && lane_active[n] && lane_valid[n] != 2'b00)
                    sync_edges[n].push_back(edges);
                edges++;
            end
        end
    end

    // Every burst seen on all four lanes must be spread by exactly the skew
    // that the run claims: three words in the skew and content runs, none
    // elsewhere. Runt bursts reach only some lanes, so the errors run is left out.
    task automatic check_skew_span();
        int     claimed;
        int     bursts;
        longint low;
        longint high;

        if (lane_faults || !stream_go)
            return;
        claimed = test_name == "skew" || test_name == "content" ? LANE_SKEW_WORDS : 0;
        bursts = sync_edges[0].size();
        for (int n = 1; n < LANES; n++)
            bursts = sync_edges[n].size() < bursts ? sync_edges[n].size() : bursts;
        if (bursts == 0)
            fail("no burst reached all four lanes, so the lane skew is unmeasured");
        for (int b = 0; b < bursts; b++) begin
            low = sync_edges[0][b];
            high = low;
            for (int n = 1; n < LANES; n++) begin
                low = sync_edges[n][b] < low ? sync_edges[n][b] : low;
                high = sync_edges[n][b] > high ? sync_edges[n][b] : high;
            end
            if (high - low != longint'(claimed)) begin
                fail($sformatf("burst %0d reaches the lanes %0d words apart, the run claims %0d",
                               b, high - low, claimed));
                break;
            end
        end
        $display("lane skew: %0d bursts measured at the pins, %0d words claimed", bursts, claimed);
    endtask

    // Lane-cycle timing of the stream
    function automatic real lane_cycle_time(int lane, longint cycle);
        return lane_time_zero[lane] + LANE_PERIOD_NS * real'(cycle);
    endfunction

    function automatic longint global_burst_cycle(int global_burst);
        return longint'(global_burst / burst_count * stream_cycles)
               + longint'(burst_start[global_burst % burst_count]);
    endfunction

    // Register ring: the bench is the previous and the next node
    localparam logic [7:0] ADDRESS_PROBE = 8'h0C;

    frame_t      ring_send_queue [$];
    int          ring_send_bytes [$];
    frame_t      ring_sent [$];
    longint      ring_sent_cycle [$];
    frame_t      ring_received [$];
    longint      ring_received_cycle [$];
    longint      ring_cycle = 0;
    frame_t      ring_current = '0;
    int          ring_byte = 0;
    int          ring_bytes = 0;
    bit          ring_idle_due = 1'b0;
    frame_t      ring_assembly = '0;
    int          ring_assembly_bytes = 0;
    longint      ring_assembly_cycle = 0;
    bit          ring_check = 1'b0;
    int          ring_run_bytes = 0;
    string       ring_run_text = "";

    function automatic frame_t make_frame(logic response, logic [6:0] hop, logic [3:0] status,
                                          logic [1:0] command, logic [7:0] address, logic [31:0] data);
        return {data, address, status, 2'b00, command, response, hop};
    endfunction

    function automatic frame_t read_frame(logic [7:0] address);
        return make_frame(1'b0, 7'd0, 4'd0, COMMAND_READ, address, 32'(next_random()));
    endfunction

    function automatic frame_t response_frame(logic [1:0] command, logic [7:0] address, logic [31:0] data);
        return make_frame(1'b1, 7'd0, 4'd0, command, address, data);
    endfunction

    // Ring cycle in which the DUT sampled the first byte of a sent frame
    function automatic longint sent_cycle_of(frame_t frame);
        for (int i = ring_sent.size() - 1; i >= 0; i--)
            if (ring_sent[i] == frame)
                return ring_sent_cycle[i];
        return -1000;
    endfunction

    always @(posedge ring_clk) begin
        ring_cycle++;

        // Next node
        if (ring_check && !ring_rst_n && ring_out_valid)
            fail("ring_out_valid while the ring is in reset");
        if (!ring_rst_n) begin
            ring_assembly_bytes = 0;
            ring_run_bytes = 0;
            ring_run_text = "";
        end else if (ring_out_valid) begin
            if (ring_assembly_bytes == 0)
                ring_assembly_cycle = ring_cycle;
            ring_assembly[8 * ring_assembly_bytes +: 8] = ring_out_data;
            ring_assembly_bytes++;
            if (ring_assembly_bytes == 7) begin
                ring_received.push_back(ring_assembly);
                ring_received_cycle.push_back(ring_assembly_cycle);
                ring_assembly_bytes = 0;
            end
            if (ring_run_bytes < 28)
                ring_run_text = {ring_run_text, $sformatf(" %h", ring_out_data)};
            else if (ring_run_bytes == 28)
                ring_run_text = {ring_run_text, " ..."};
            ring_run_bytes++;
        end else begin
            // The next node frames by counting 7 bytes from an idle cycle,
            // so a run of valid bytes must hold whole frames only
            if (ring_check && ring_assembly_bytes != 0)
                fail($sformatf("ring_out run of %0d bytes, not whole frames:%s", ring_run_bytes, ring_run_text));
            ring_assembly_bytes = 0;
            ring_run_bytes = 0;
            ring_run_text = "";
        end

        // Previous node; a frame cut short is followed by an idle cycle
        if (ring_byte == ring_bytes && ring_bytes < 7 && ring_bytes > 0 && !ring_idle_due) begin
            ring_idle_due = 1'b1;
        end else if (ring_byte == ring_bytes && ring_send_queue.size() > 0) begin
            ring_idle_due = 1'b0;
            ring_current = ring_send_queue.pop_front();
            ring_bytes = ring_send_bytes.pop_front();
            ring_byte = 0;
            if (ring_bytes > 0) begin
                ring_sent.push_back(ring_current);
                ring_sent_cycle.push_back(ring_cycle + 1);
            end
        end
        if (ring_byte < ring_bytes) begin
            ring_in_valid <= 1'b1;
            ring_in_data <= ring_current[8 * ring_byte +: 8];
            ring_byte++;
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data <= 8'(next_random());
        end
    end

    task automatic ring_wait(int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    // Queue one frame, or only its first bytes. A frame of no bytes is one
    // idle cycle.
    task automatic ring_send(frame_t frame, int bytes = 7);
        ring_send_queue.push_back(frame);
        ring_send_bytes.push_back(bytes);
    endtask

    task automatic ring_send_idle();
        ring_send('0, 0);
    endtask

    task automatic ring_wait_sent();
        while (ring_send_queue.size() > 0 || ring_byte < ring_bytes)
            @(posedge ring_clk);
    endtask

    // Take the next frame from ring_out, waiting up to a limit
    task automatic ring_take(output frame_t frame, output longint cycle, output bit found, input int limit = 400);
        int waited;
        waited = 0;
        while (ring_received.size() == 0 && waited < limit) begin
            @(posedge ring_clk);
            waited++;
        end
        found = ring_received.size() > 0;
        frame = '0;
        cycle = 0;
        if (found) begin
            frame = ring_received.pop_front();
            cycle = ring_received_cycle.pop_front();
        end
    endtask

    // A returned request: status 1, all else unchanged, in its own place
    function automatic void check_returned(frame_t request, frame_t frame, longint seen);
        frame_t expected;
        longint latency;
        expected = request;
        expected[7] = 1'b1;
        expected[15:12] = 4'd1;
        latency = seen - sent_cycle_of(request);
        if (frame != expected)
            fail($sformatf("returned request reads %h, expected %h", frame, expected));
        else if (latency != 8)
            fail($sformatf("returned request took %0d ring cycles, expected 8", latency));
    endfunction

    // One request at hop 0 and its answer
    task automatic ring_request(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                                output logic [3:0] status, output logic [31:0] answer);
        frame_t request;
        frame_t frame;
        longint seen;
        bit     found;

        request = make_frame(1'b0, 7'd0, 4'd0, command, address, data);
        ring_send(request);
        ring_take(frame, seen, found);
        status = frame[15:12];
        answer = frame[55:24];
        if (!found) begin
            fail($sformatf("no answer to ring command %0d at address %h", command, address));
            status = 4'hF;
        end else if (status == 4'd1) begin
            check_returned(request, frame, seen);
        end else if (frame[7:0] != 8'h80 || frame[11:8] != {2'b00, command} || frame[23:16] != address) begin
            fail($sformatf("answer %h does not match request %h", frame, request));
        end
    endtask

    // Register access, retried while the node returns the request
    task automatic register_access(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] answer);
        logic [3:0] status;

        status = 4'd1;
        for (int attempt = 0; attempt < 40 && status == 4'd1; attempt++) begin
            ring_request(command, address, data, status, answer);
            if (status == 4'd1)
                ring_wait(int'(random_range(1, 8)));
        end
        if (status != 4'd0)
            fail($sformatf("ring command %0d at address %h ends with status %0d", command, address, status));
        else if (command == COMMAND_WRITE && answer != data)
            fail($sformatf("write to %h answered with data %h, expected %h", address, answer, data));
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] data);
        logic [31:0] answer;
        register_access(COMMAND_WRITE, address, data, answer);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        register_access(COMMAND_READ, address, 32'(next_random()), data);
    endtask

    task automatic check_register(logic [7:0] address, logic [31:0] expected);
        logic [31:0] data;
        read_register(address, data);
        if (data != expected)
            fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    endtask

    task automatic configure();
        for (int i = 0; i < config_count; i++)
            write_register(config_memory[i][39:32], config_memory[i][31:0]);
    endtask

    // Expect no frame on ring_out for a while
    task automatic ring_expect_quiet(int cycles, string what);
        ring_wait(cycles);
        if (ring_received.size() != 0) begin
            fail($sformatf("%s: unexpected frame %h on ring_out", what, ring_received[0]));
            ring_received.delete();
            ring_received_cycle.delete();
        end
    endtask

    // MAC stream
    int          ready_mode = READY_ALWAYS;
    int          ready_count = 0;
    int          long_stall = 0;
    longint      core_cycle = 0;
    bit          mac_check = 1'b0;
    logic [31:0] packet [PACKET_WORDS];
    int          packet_words = 0;
    bit          word_due = 1'b0;
    bit          hold_due = 1'b0;
    logic [31:0] hold_data = '0;
    logic [3:0]  hold_keep = '0;
    logic        hold_last = 1'b0;
    int          packets_received = 0;
    int          packets_aborted = 0;
    longint      words_moved = 0;
    longint      first_word_cycle = -1;
    longint      last_word_cycle = 0;
    logic [7:0]  sequence_expected = '0;

    // Packet checking: compare with the expected packets in order, or, after a
    // reset, search for the first packet of a given frame and go on from there
    bit          searching = 1'b0;
    int          search_frame = 0;
    int          expected_packet = 0;
    int          packets_matched = 0;
    int          resync_matched = 0;
    int          packets_skipped = 0;
    int          slice_packets [2] = '{0, 0};
    longint      slice_first_cycle [2] = '{0, 0};
    longint      slice_last_cycle [2] = '{0, 0};

    function automatic logic [7:0] packet_byte(int index);
        return packet[index / 4][8 * (index % 4) +: 8];
    endfunction

    // Header fields that the ring rewrites while packets are built: the
    // registers, the first packet byte of each field, and the values that
    // each register has held (the configured one, then two that alternate)
    localparam int WRITTEN_FIELDS = 4;

    logic [7:0]  written_address [WRITTEN_FIELDS] = '{8'h04, 8'h08, 8'h09, 8'h0B};
    string       written_name [WRITTEN_FIELDS] = '{"DEST_MAC_LO", "STREAM_ID_HI", "STREAM_ID_LO", "PT_OFFSET_LO"};
    int          written_first_byte [WRITTEN_FIELDS] = '{2, 22, 26, 30};
    logic [31:0] written_values [WRITTEN_FIELDS][3];
    bit          fields_written = 1'b0;
    int          written_packets = 0;

    function automatic bit field_written(int index);
        return fields_written && ((index >= 2 && index < 6) || (index >= 22 && index < 34));
    endfunction

    function automatic logic [31:0] packet_field(int first);
        return {packet_byte(first), packet_byte(first + 1), packet_byte(first + 2), packet_byte(first + 3)};
    endfunction

    function automatic logic [31:0] expected_field(int expected, int first);
        return {expected_byte(expected, first), expected_byte(expected, first + 1),
                expected_byte(expected, first + 2), expected_byte(expected, first + 3)};
    endfunction

    // Each field holds a value that its register held. The timestamp is the
    // frame time plus PT_OFFSET_LO, and the frame time is the model's
    // timestamp less the configured offset.
    function automatic void check_written_fields(int expected);
        logic [31:0] field;
        logic [31:0] base;
        bit          held;
        for (int f = 0; f < WRITTEN_FIELDS; f++) begin
            field = packet_field(written_first_byte[f]);
            base = written_address[f] == 8'h0B ? expected_field(expected, 30) - written_values[f][0] : '0;
            held = 1'b0;
            for (int v = 0; v < 3; v++)
                held |= field - base == written_values[f][v];
            if (!held)
                fail($sformatf("packet %0d bytes %0d to %0d read %h, expected %h, %h or %h from %s",
                               packets_received, written_first_byte[f], written_first_byte[f] + 3, field,
                               base + written_values[f][0], base + written_values[f][1],
                               base + written_values[f][2], written_name[f]));
        end
        written_packets++;
    endfunction

    function automatic bit packet_equals(int expected, bit report);
        logic [31:0] mask;
        logic [31:0] wanted;
        for (int w = 0; w < PACKET_WORDS; w++) begin
            // The sequence number, byte 20, and the fields that the ring
            // rewrites are checked on their own
            mask = w == 5 ? 32'hFFFF_FF00 : 32'hFFFF_FFFF;
            if (w < 9)
                for (int b = 0; b < 4; b++)
                    if (field_written(4 * w + b))
                        mask[8 * b +: 8] = 8'h00;
            wanted = expected_memory[expected * PACKET_WORDS + w];
            if ((packet[w] & mask) != (wanted & mask)) begin
                if (report)
                    fail($sformatf("packet %0d word %0d reads %h, expected %h (expected packet %0d)",
                                   packets_received, w, packet[w], wanted, expected));
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Fields that every packet carries whatever its line
    function automatic void check_packet_form();
        int constant_bytes [14] = '{12, 13, 16, 17, 18, 19, 21, 34, 36, 37, 38, 39, 40, 41};
        logic [7:0] constant_values [14] = '{8'h81, 8'h00, 8'h22, 8'hF0, 8'h03, 8'h81, 8'h00, 8'h02,
                                             8'h00, 8'h00, 8'h03, 8'hC2, 8'h00, 8'h00};
        for (int i = 0; i < 14; i++)
            if (packet_byte(constant_bytes[i]) != constant_values[i])
                fail($sformatf("packet %0d byte %0d reads %h, expected %h", packets_received,
                               constant_bytes[i], packet_byte(constant_bytes[i]), constant_values[i]));
        if (packet_byte(42)[3] != 1'b0)
            fail($sformatf("packet %0d line field bit 11 is set", packets_received));
        if (packet_count > 0)
            for (int i = 0; i < 36; i++)
                if ((i < 12 || i == 14 || i == 15 || (i >= 22 && i < 30) || i == 35) && !field_written(i)
                        && packet_byte(i) != expected_byte(0, i))
                    fail($sformatf("packet %0d configured byte %0d reads %h, expected %h", packets_received,
                                   i, packet_byte(i), expected_byte(0, i)));
    endfunction

    // Lines cut short by a lane reset: the packets of the cut line carry the
    // CRC error bit and their chunks are not compared
    int          cut_packets = 0;
    int          cut_line = 0;
    int          cut_checked = 0;

    function automatic int expected_line_number(int expected);
        return int'({expected_byte(expected, 42)[2:0], expected_byte(expected, 43)});
    endfunction

    function automatic void check_cut_packet(int expected);
        logic [31:0] mask;
        logic [31:0] wanted;
        for (int w = 0; w < 11; w++) begin
            mask = w == 5 ? 32'hFFFF_FF00 : 32'hFFFF_FFFF;
            wanted = expected_memory[expected * PACKET_WORDS + w];
            if (w == 10)
                wanted[21] = 1'b1;
            if ((packet[w] & mask) != (wanted & mask))
                fail($sformatf("packet %0d of the cut line %0d: header word %0d reads %h, expected %h",
                               packets_received, cut_line, w, packet[w], wanted));
        end
        cut_checked++;
    endfunction

    function automatic void check_extra_packet(int index);
        extra_line_t line;
        logic [15:0] field;
        logic [15:0] wanted;
        line = extra_lines[index / 2];
        field = {packet_byte(42), packet_byte(43)};
        wanted = {1'(index % 2), 1'b0, line.crc_error, 2'b00, 11'(line.number)};
        if (field != wanted)
            fail($sformatf("added line %0d slice %0d: line field %h, expected %h", index / 2, index % 2,
                           field, wanted));
    endfunction

    function automatic void packet_done();
        int slice;

        check_packet_form();
        if (packet_byte(20) != sequence_expected)
            fail($sformatf("packet %0d sequence number %0d, expected %0d", packets_received,
                           packet_byte(20), sequence_expected));
        sequence_expected = packet_byte(20) + 8'd1;

        slice = int'(packet_byte(42)[7]);
        if (slice_packets[slice] == 0)
            slice_first_cycle[slice] = core_cycle;
        slice_last_cycle[slice] = core_cycle;
        slice_packets[slice]++;

        if (searching) begin
            if (search_frame >= 0 && packet_equals(frame_first_packet[search_frame], 1'b0)) begin
                searching = 1'b0;
                expected_packet = (frame_first_packet[search_frame] + 1) % packet_count;
                packets_matched++;
                resync_matched = 1;
            end else begin
                packets_skipped++;
            end
        end else begin
            if (!stream_loop && packets_received >= packet_count + extra_lines.size() * 2) begin
                fail($sformatf("packet %0d is one more than expected", packets_received));
            end else if (!stream_loop && packets_received >= packet_count) begin
                check_extra_packet(packets_received - packet_count);
            end else if (cut_packets > 0 && expected_line_number(expected_packet) == cut_line
                         && expected_byte(expected_packet, 42)[4] == 1'b0) begin
                check_cut_packet(expected_packet);
                cut_packets--;
            end else if (packet_equals(expected_packet, 1'b1)) begin
                packets_matched++;
                resync_matched++;
            end
            if (fields_written)
                check_written_fields(expected_packet);
            expected_packet = (expected_packet + 1) % packet_count;
        end
        packets_received++;
    endfunction

    always @(posedge core_clk) begin
        core_cycle++;

        if (mac_check) begin
            if (!core_rst_n) begin
                if (mac_tx_valid)
                    fail("mac_tx_valid while the core is in reset");
                if (packet_words != 0)
                    packets_aborted++;
                packet_words = 0;
                word_due = 1'b0;
                hold_due = 1'b0;
            end else begin
                if (hold_due && (!mac_tx_valid || mac_tx_data != hold_data || mac_tx_keep != hold_keep
                                 || mac_tx_last != hold_last))
                    fail("MAC stream word changed while ready was low");
                if (word_due && !mac_tx_valid)
                    fail($sformatf("mac_tx_valid fell inside a packet after word %0d", packet_words));
                word_due = 1'b0;
                if (mac_tx_valid && mac_tx_ready) begin
                    if (first_word_cycle < 0)
                        first_word_cycle = core_cycle;
                    last_word_cycle = core_cycle;
                    words_moved++;
                    if (mac_tx_keep != 4'hF)
                        fail($sformatf("mac_tx_keep reads %h", mac_tx_keep));
                    packet[packet_words] = mac_tx_data;
                    packet_words++;
                    if (mac_tx_last != (packet_words == PACKET_WORDS)) begin
                        fail($sformatf("mac_tx_last is %0d at word %0d", mac_tx_last, packet_words - 1));
                        if (packet_words == PACKET_WORDS)
                            packet_words = 0;
                    end
                    if (mac_tx_last) begin
                        if (packet_words == PACKET_WORDS)
                            packet_done();
                        packet_words = 0;
                    end else begin
                        word_due = 1'b1;
                    end
                end
                hold_due = mac_tx_valid && !mac_tx_ready;
                hold_data = mac_tx_data;
                hold_keep = mac_tx_keep;
                hold_last = mac_tx_last;
            end
        end

        // Ready of the MAC
        case (ready_mode)
            READY_ALWAYS: mac_tx_ready <= 1'b1;
            READY_TOGGLE: mac_tx_ready <= next_random() % 2 == 0;
            default: begin
                if (long_stall > 0) begin
                    mac_tx_ready <= 1'b0;
                    long_stall--;
                end else if (ready_count > 0) begin
                    ready_count--;
                end else if (mac_tx_ready) begin
                    mac_tx_ready <= 1'b0;
                    ready_count = int'(random_range(0, 8));
                end else begin
                    mac_tx_ready <= 1'b1;
                    ready_count = int'(random_range(0, 48));
                end
            end
        endcase

        mac_ptp_time <= time_pending;
    end

    task automatic core_wait(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // Resets
    //
    // Every reset is held for exactly its minimum length. A reset of the
    // lanes or the core makes the packet check skip packets until it is told
    // which frame to look for.
    real    reset_release = 0.0;

    task automatic assert_resets(bit rx, bit core, bit ring);
        if (rx)
            rx_rst_n = 1'b0;
        if (core) begin
            core_rst_n = 1'b0;
            sequence_expected = '0;
        end
        if (ring)
            ring_rst_n = 1'b0;
        if (rx || core) begin
            searching = 1'b1;
            search_frame = -1;
        end
    endtask

    // Move a reset by a few picoseconds where its end would fall on a ring
    // clock edge, whose order against the release would be a race
    task automatic avoid_ring_edge(real length);
        real offset;
        offset = $realtime + length - ring_phase_ns - RING_PERIOD_NS / 2.0;
        offset = offset - RING_PERIOD_NS * real'(longint'($floor(offset / RING_PERIOD_NS)));
        if (offset < 0.05 || offset > RING_PERIOD_NS - 0.05)
            #(0.1);
    endtask

    // Queue a request so that the DUT samples its first byte in the first
    // ring cycle after a given time
    task automatic send_first_after(real release_time, frame_t request);
        forever begin
            @(negedge ring_clk);
            if ($realtime + 0.5 * RING_PERIOD_NS < release_time && $realtime + 1.5 * RING_PERIOD_NS > release_time)
                break;
            if ($realtime + 0.5 * RING_PERIOD_NS >= release_time) begin
                fail("probe request too late for the end of the reset");
                break;
            end
        end
        if (ring_send_queue.size() != 0 || ring_byte < ring_bytes)
            fail("ring still sending when the reset ends");
        ring_send(request);
    endtask

    // Check what came out of the ring around a reset: the request sent
    // during a core reset returned, the probe answered, returned or dropped
    // whole, and reads of ID sent before the reset answered in any way that
    // a reset allows. A write during a ring reset must have no answer.
    task automatic settle_ring(bit reset_request_sent, frame_t reset_request, frame_t probe);
        frame_t frame;
        longint seen;
        bit     reset_request_seen;
        bit     probe_seen;

        ring_wait(80);
        reset_request_seen = 1'b0;
        probe_seen = 1'b0;
        while (ring_received.size() > 0) begin
            frame = ring_received.pop_front();
            seen = ring_received_cycle.pop_front();
            if (reset_request_sent && !reset_request_seen && frame[23:16] == reset_request[23:16]) begin
                check_returned(reset_request, frame, seen);
                reset_request_seen = 1'b1;
            end else if (!probe_seen && frame[23:16] == ADDRESS_PROBE) begin
                if (frame[15:12] == 4'd1)
                    check_returned(probe, frame, seen);
                else if (frame != response_frame(COMMAND_READ, ADDRESS_PROBE, 32'h0))
                    fail($sformatf("first request after reset answered %h", frame));
                probe_seen = 1'b1;
            end else if (frame[23:16] != ADDRESS_ID || frame[7:0] != 8'h80 || frame[11:8] != {2'b00, COMMAND_READ}
                         || !((frame[15:12] == 4'd0 && frame[55:24] == ID_VALUE) || frame[15:12] inside {4'd1, 4'd2})) begin
                fail($sformatf("ring frame %h around a reset", frame));
            end
        end
        if (reset_request_sent && !reset_request_seen)
            fail("request during the core reset not returned");
    endtask

    // Hold the chosen resets for their minimum lengths. With reads in flight,
    // two reads of ID go out shortly before the reset. During a core reset
    // alone a read is returned; during a ring reset a write has no effect.
    // Where the ring node or the core comes out of reset, a probe request
    // reaches the node in the first ring cycle after the release.
    task automatic pulse_resets(bit rx, bit core, bit ring, bit in_flight);
        real    start;
        real    length;
        frame_t probe;
        frame_t reset_request;

        if (in_flight) begin
            ring_send(read_frame(ADDRESS_ID));
            ring_send(read_frame(ADDRESS_ID));
            ring_wait(int'(random_range(14, 24)));
            #(RING_PERIOD_NS * real'(random_range(1, 99)) / 100.0);
        end
        length = core ? CORE_RESET_NS : RING_RESET_NS;
        avoid_ring_edge(length);
        start = $realtime;
        assert_resets(rx, core, ring);
        if (!core && !ring) begin
            #(RX_RESET_NS);
            rx_rst_n = 1'b1;
            reset_release = $realtime;
            return;
        end
        if (rx)
            fork
                begin
                    #(RX_RESET_NS);
                    rx_rst_n = 1'b1;
                end
            join_none

        ring_wait(3);
        if (ring)
            reset_request = make_frame(1'b0, 7'd0, 4'd0, COMMAND_WRITE, ADDRESS_VLAN_TCI, 32'h0000_0BAD);
        else
            reset_request = read_frame(ADDRESS_CONFIG);
        ring_send(reset_request);
        probe = read_frame(ADDRESS_PROBE);
        send_first_after(start + length, probe);
        #(start + length - $realtime);
        if (core)
            core_rst_n = 1'b1;
        if (ring)
            ring_rst_n = 1'b1;
        reset_release = $realtime;
        settle_ring(!ring, reset_request, probe);
    endtask

    // Start searching for the first frame whose start burst begins after a time
    task automatic expect_resync(real ready_time);
        int     global_burst;
        longint cycle;

        global_burst = stream_burst < 0 ? 0 : stream_burst;
        while (stream_loop) begin
            cycle = global_burst_cycle(global_burst);
            if (burst_frame_start[global_burst % burst_count] && lane_cycle_time(0, cycle) > ready_time)
                break;
            global_burst++;
        end
        search_frame = burst_frame[global_burst % burst_count];
        resync_matched = 0;
        searching = 1'b1;
    endtask

    // Wait until the frame searched for has come out whole
    task automatic wait_resync(string what);
        real limit;
        limit = $realtime + 4.0 * LANE_PERIOD_NS * real'(stream_cycles);
        while ((searching || resync_matched < frame_packets[search_frame]) && $realtime < limit)
            core_wait(64);
        if (searching)
            fail($sformatf("%s: first packet of frame %0d never seen", what, search_frame));
        else if (resync_matched < frame_packets[search_frame])
            fail($sformatf("%s: frame %0d came out with %0d of %0d packets", what, search_frame,
                           resync_matched, frame_packets[search_frame]));
    endtask

    // Wait for a packet in progress and a random word inside it
    task automatic wait_mid_packet();
        int target;
        int waited;
        target = int'(random_range(1, PACKET_WORDS - 2));
        waited = 0;
        while (packet_words != target && waited < 50_000) begin
            @(posedge core_clk);
            waited++;
        end
        if (packet_words != target)
            fail("no packet in progress to interrupt");
        #(core_period_ns * real'(random_range(1, 99)) / 100.0);
    endtask

    // Wait for the next line burst and a random lane cycle inside it
    task automatic wait_mid_line();
        int burst;
        burst = stream_burst;
        while (stream_burst == burst || stream_burst < 0 || burst_length[stream_burst % burst_count] <= 4) begin
            burst = stream_burst;
            @(posedge lane_clock[0]);
        end
        #(LANE_PERIOD_NS * real'(random_range(8, burst_words(burst_length[stream_burst % burst_count]) - 4))
          + real'(random_range(0, 19999)) / 1000.0);
    endtask

    // Wait a random time, up to about a frame
    task automatic wait_random_traffic();
        core_wait(int'(random_range(200, 3000)));
        #(core_period_ns * real'(random_range(1, 99)) / 100.0);
    endtask

    // Let the stream end and the packets drain
    task automatic drain();
        longint quiet;
        stream_stop = 1'b1;
        wait (lane_done == '1);
        quiet = 0;
        while (quiet < 4000) begin
            @(posedge core_clk);
            quiet = mac_tx_valid || packet_words != 0 ? 0 : quiet + 1;
        end
    endtask

    // Wait for every expected packet of a single pass
    task automatic wait_packets();
        real limit;
        limit = $realtime + 2.0 * LANE_PERIOD_NS * real'(stream_cycles) + 200_000.0;
        while (packets_received < packet_count + extra_lines.size() * 2 && $realtime < limit)
            core_wait(64);
        wait (lane_done == '1);
        core_wait(3000);
        if (packets_received != packet_count + extra_lines.size() * 2)
            fail($sformatf("%0d packets received, expected %0d", packets_received,
                           packet_count + extra_lines.size() * 2));
    endtask

    task automatic check_counters();
        logic [31:0] data;
        for (int i = 0; i < 5; i++) begin
            read_register(ADDRESS_ECC_CORRECTED + 8'(i), data);
            if (data != {16'h0000, counter_memory[i][15:0]})
                fail($sformatf("counter %h reads %0d, expected %0d", ADDRESS_ECC_CORRECTED + 8'(i),
                               data, counter_memory[i][15:0]));
        end
    endtask

    task automatic start_stream(bit loop);
        if (loop && (frame_count == 0 || burst_frame[burst_count - 1] + 1 != frame_count)) begin
            fail($sformatf("case has %0d frame starts but %0d frames of packets",
                           burst_frame[burst_count - 1] + 1, frame_count));
            loop = 1'b0;
        end
        stream_loop = loop;
        stream_stop = 1'b0;
        stream_go = 1'b1;
    endtask

    // Throughput of the coder, measured at the MAC port: each slice's
    // pixels over the cycles between the last words of its first and last
    // packets, so that the first packet's fill latency is left out
    task automatic report_throughput();
        real rate;
        real occupancy;
        rate = 0.0;
        for (int s = 0; s < 2; s++)
            if (slice_packets[s] > 1)
                rate += 960.0 * real'(slice_packets[s] - 1) / real'(slice_last_cycle[s] - slice_first_cycle[s]);
        occupancy = real'(words_moved) / real'(last_word_cycle - first_word_cycle + 1);
        $display("FIGURE pixels_per_cycle %0.4f", rate);
        $display("FIGURE mac_stream_occupancy %0.4f", occupancy);
    endtask

    // Runs
    task automatic run_single_pass(int ready);
        ready_mode = ready;
        configure();
        start_stream(1'b0);
        wait_packets();
        check_counters();
    endtask

    // Errors case with lane faults. A reset of the lanes in the middle of
    // the packet of another data type ends no line, so every packet and
    // counter must still match.
    task automatic run_errors();
        int target;

        target = -1;
        for (int b = 0; b < burst_count; b++) begin
            if (active_hold_burst < 0 && burst_length[b] > 4)
                active_hold_burst = b;
            if (target < 0 && burst_length[b] > 64 && burst_bytes[burst_first_byte[b]][5:0] == DATA_TYPE_RAW8)
                target = b;
        end

        ready_mode = READY_RANDOM;
        configure();
        start_stream(1'b0);

        if (target < 0 || active_hold_burst < 0) begin
            fail("errors case has no long packet of another data type");
        end else begin
            wait (stream_burst == target);
            #(LANE_PERIOD_NS * 20.0 + 3.0);
            rx_rst_n = 1'b0;
            #(RX_RESET_NS);
            rx_rst_n = 1'b1;
        end

        wait_packets();
        check_counters();
        if (runts_sent == 0)
            fail("no runt burst fitted in the gaps");
    endtask

    // Random stalls, and two long ones inside packets. At the frames case's
    // line rate the buffers hold about 1,800 cycles of stall before the
    // store has to drop a half-line, so the long stalls stay below that.
    task automatic run_stalls();
        ready_mode = READY_RANDOM;
        configure();
        start_stream(1'b0);
        wait (packets_received >= 1);
        wait_mid_packet();
        long_stall = int'(random_range(1200, 1500));
        wait (packets_received >= packet_count / 2);
        wait_mid_packet();
        long_stall = int'(random_range(1000, 1400));
        wait_packets();
        check_counters();
    endtask

    task automatic run_ring();
        logic [31:0] masks [21];
        logic [31:0] values [21];
        logic [31:0] data;
        logic [3:0]  status;
        logic [7:0]  address;
        frame_t      request;
        frame_t      frame;
        frame_t      passing [3];
        frame_t      outstanding [6];
        frame_t      probe;
        int          answers;
        longint      seen;
        bit          found;
        real         start;
        logic [7:0]  unused [8] = '{8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h15, 8'h16, 8'h7F, 8'hFF};

        masks = '{32'h0, 32'h1, 32'h3F03_FF0F, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF,
                  32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0,
                  32'h0, 32'h0, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};

        // Reset values
        check_register(ADDRESS_ID, ID_VALUE);
        check_register(ADDRESS_CONFIG, 32'h1E00_0004);
        check_register(ADDRESS_VLAN_TCI, 32'h6000);
        for (int a = 1; a <= 'h14; a++)
            if (a != 2 && a != 7)
                check_register(8'(a), 32'h0);
        foreach (unused[i])
            check_register(unused[i], 32'h0);

        // Header registers rewritten while a looped stream is packetised
        ready_mode = READY_ALWAYS;
        configure();
        start_stream(1'b1);
        write_header_fields(HEADER_PACKETS);
        drain();

        // Every register written and read back
        for (int a = 0; a <= 'h14; a++) begin
            values[a] = next_random();
            write_register(8'(a), values[a]);
        end
        for (int a = 0; a <= 'h14; a++)
            check_register(8'(a), a == 0 ? ID_VALUE : values[a] & masks[a]);
        foreach (unused[i]) begin
            write_register(unused[i], next_random());
            check_register(unused[i], 32'h0);
        end
        for (int a = 'h10; a <= 'h14; a++)
            write_register(8'(a), 32'h0);

        // Commands other than read and write
        for (int c = 0; c < 4; c += 3) begin
            ring_request(2'(c), ADDRESS_VLAN_TCI, 32'h0000_1234, status, data);
            if (status != 4'd3)
                fail($sformatf("command %0d answered with status %0d, expected 3", c, status));
        end
        check_register(ADDRESS_VLAN_TCI, values[7] & 32'hFFFF);

        // Frames for other nodes pass after 8 cycles: requests one hop
        // nearer, responses unchanged
        passing[0] = make_frame(1'b0, 7'd1, 4'd0, COMMAND_WRITE, ADDRESS_CONTROL, 32'h0000_0001);
        passing[1] = make_frame(1'b0, 7'h7F, 4'd0, COMMAND_READ, 8'h33, 32'hA5A5_5A5A);
        passing[2] = make_frame(1'b1, 7'd5, 4'd2, COMMAND_READ, 8'h44, 32'h0123_4567);
        foreach (passing[i])
            ring_send(passing[i]);
        foreach (passing[i]) begin
            ring_take(frame, seen, found);
            request = passing[i];
            if (!request[7])
                request[6:0] = request[6:0] - 7'd1;
            if (!found || frame != request)
                fail($sformatf("passing frame %h came out as %h", passing[i], frame));
            else if (seen - sent_cycle_of(passing[i]) != 8)
                fail($sformatf("passing frame took %0d ring cycles, expected 8", seen - sent_cycle_of(passing[i])));
        end
        check_register(ADDRESS_CONTROL, values[1] & 32'h1);

        // A frame cut short is discarded
        ring_send(make_frame(1'b0, 7'd0, 4'd0, COMMAND_WRITE, ADDRESS_VLAN_TCI, 32'h0000_0BAD), 5);
        ring_wait_sent();
        ring_expect_quiet(40, "cut frame");
        check_register(ADDRESS_VLAN_TCI, values[7] & 32'hFFFF);

        fragments_after_requests();
        write_register(8'h0A, values[10]);

        // A request between passing frames
        back_to_back(8);

        // Four outstanding requests fill the node. Stopping core_clk keeps
        // them unanswered, so the fifth and sixth must be returned.
        core_clock_run = 1'b0;
        for (int i = 0; i < 6; i++) begin
            outstanding[i] = read_frame(i < 4 ? 8'h08 + 8'(i) : 8'h02 + 8'(i));
            ring_send(outstanding[i]);
        end
        ring_wait_sent();
        ring_wait(12);
        for (int i = 4; i < 6; i++) begin
            ring_take(frame, seen, found, 40);
            if (!found)
                fail($sformatf("request %0d with four outstanding not returned", i));
            else
                check_returned(outstanding[i], frame, seen);
        end
        ring_expect_quiet(4, "four outstanding");
        core_clock_run = 1'b1;
        for (int i = 0; i < 4; i++) begin
            ring_take(frame, seen, found);
            address = 8'h08 + 8'(i);
            if (!found || frame != response_frame(COMMAND_READ, address, values[8 + i] & masks[8 + i]))
                fail($sformatf("outstanding request %0d answered %h", i, frame));
        end

        // Requests taken before a core reset are answered with status 2, and
        // one that arrives during it is returned
        core_clock_run = 1'b0;
        ring_send(make_frame(1'b0, 7'd0, 4'd0, COMMAND_WRITE, ADDRESS_VLAN_TCI, 32'h0000_4321));
        ring_send(read_frame(ADDRESS_ID));
        ring_wait_sent();
        ring_wait(12);
        ring_expect_quiet(1, "core clock stopped");
        #(RING_PERIOD_NS * real'(random_range(1, 99)) / 100.0);
        avoid_ring_edge(CORE_RESET_NS);
        start = $realtime;
        core_rst_n = 1'b0;
        sequence_expected = '0;
        #(core_period_ns / 3.0);
        core_clock_run = 1'b1;
        ring_wait(2);
        request = read_frame(ADDRESS_CONFIG);
        ring_send(request);
        probe = read_frame(ADDRESS_PROBE);
        send_first_after(start + CORE_RESET_NS, probe);
        #(start + CORE_RESET_NS - $realtime);
        core_rst_n = 1'b1;
        ring_wait(80);
        answers = 0;
        while (ring_received.size() > 0) begin
            frame = ring_received.pop_front();
            seen = ring_received_cycle.pop_front();
            if (frame[23:16] == ADDRESS_CONFIG) begin
                check_returned(request, frame, seen);
                answers++;
            end else if (frame[23:16] == ADDRESS_PROBE) begin
                if (frame[15:12] == 4'd1)
                    check_returned(probe, frame, seen);
                else if (frame != response_frame(COMMAND_READ, ADDRESS_PROBE, 32'h0))
                    fail($sformatf("first request after reset answered %h", frame));
            end else if (frame[15:12] != 4'd2 || frame[7:0] != 8'h80
                         || !({frame[23:16], frame[9:8]} inside {{ADDRESS_VLAN_TCI, COMMAND_WRITE}, {ADDRESS_ID, COMMAND_READ}})) begin
                fail($sformatf("request taken before the core reset answered %h, expected status 2", frame));
            end else begin
                answers++;
            end
        end
        if (answers != 3)
            fail($sformatf("%0d of 3 requests around the core reset answered", answers));
        check_register(ADDRESS_VLAN_TCI, 32'h6000);
        check_register(ADDRESS_CONTROL, 32'h0);
    endtask

    // Header fields rewritten while packets are built
    //
    // Writes to DEST_MAC_LO, STREAM_ID_HI, STREAM_ID_LO and PT_OFFSET_LO go
    // out back to back, one every 7 ring cycles, and each register
    // alternates between two values whose 16-bit halves differ from each
    // other and from the configured value. Each of these fields spans two
    // header words, and a write that lands between the two would leave half
    // of the old value and half of the new one. That gap is one core cycle
    // of the header write, and each register is written every 87.5 core
    // cycles, so about one packet in 22 has a write in one of its four gaps.
    // 126 packets, seven passes of the frames case, hold about five.
    localparam int HEADER_PACKETS = 126;

    function automatic bit halves_apart(logic [31:0] first, logic [31:0] second);
        logic [15:0] high;
        high = first[31:16] - second[31:16];
        return first[15:0] != second[15:0] && !(high inside {16'h0000, 16'h0001, 16'hFFFF});
    endfunction

    task automatic write_header_fields(int packets);
        frame_t      pending [$];
        frame_t      request;
        frame_t      frame;
        frame_t      returned;
        logic [31:0] last [WRITTEN_FIELDS];
        longint      seen;
        int          target;
        int          writes;
        int          refused;
        int          field;
        int          waited;
        bit          found;

        // Values
        for (int f = 0; f < WRITTEN_FIELDS; f++) begin
            read_register(written_address[f], written_values[f][0]);
            last[f] = written_values[f][0];
            do begin
                written_values[f][1] = next_random();
                written_values[f][2] = next_random();
            end while (!halves_apart(written_values[f][1], written_values[f][0])
                       || !halves_apart(written_values[f][2], written_values[f][0])
                       || !halves_apart(written_values[f][1], written_values[f][2]));
        end
        fields_written = 1'b1;

        // Writes, and their answers in request order; a returned write
        // leaves its register as it was
        target = packets_received + packets;
        writes = 0;
        refused = 0;
        waited = 0;
        while (packets_received < target || pending.size() > 0) begin
            if (packets_received < target && ring_send_queue.size() == 0) begin
                field = writes % WRITTEN_FIELDS;
                request = make_frame(1'b0, 7'd0, 4'd0, COMMAND_WRITE, written_address[field],
                                     written_values[field][1 + writes / WRITTEN_FIELDS % 2]);
                ring_send(request);
                pending.push_back(request);
                writes++;
            end
            @(posedge ring_clk);
            waited++;
            while (ring_received.size() > 0) begin
                frame = ring_received.pop_front();
                seen = ring_received_cycle.pop_front();
                found = 1'b0;
                waited = 0;
                for (int i = 0; i < pending.size() && !found; i++) begin
                    returned = pending[i];
                    returned[7] = 1'b1;
                    returned[15:12] = 4'd1;
                    if (frame == returned) begin
                        found = 1'b1;
                        refused++;
                        pending.delete(i);
                    end
                end
                if (!found && pending.size() > 0
                        && frame == response_frame(COMMAND_WRITE, pending[0][23:16], pending[0][55:24])) begin
                    found = 1'b1;
                    for (int f = 0; f < WRITTEN_FIELDS; f++)
                        if (written_address[f] == pending[0][23:16])
                            last[f] = pending[0][55:24];
                    void'(pending.pop_front());
                end
                if (!found)
                    fail($sformatf("header field writes: frame %h on ring_out answers no write", frame));
            end
            if (waited > 400) begin
                fail($sformatf("header field writes: %0d writes unanswered", pending.size()));
                break;
            end
        end

        for (int f = 0; f < WRITTEN_FIELDS; f++)
            check_register(written_address[f], last[f]);
        $display("header field writes: %0d writes, %0d returned, fields checked in %0d packets", writes, refused,
                 written_packets);
    endtask

    // Fragments of 1 to 6 bytes right behind a read or a write, or a few
    // idle cycles later, with hop counts of 0 to 3. The node must drop every
    // fragment, so its answer leaves with idle cycles on both sides and the
    // fragment's bytes never reach the next node.
    task automatic fragments_after_requests();
        frame_t      request;
        frame_t      fragment;
        frame_t      frame;
        frame_t      expected;
        logic [1:0]  command;
        logic [31:0] data;
        logic [31:0] written;
        longint      seen;
        bit          found;
        int          gap;

        written = '0;
        for (int bytes = 1; bytes <= 6; bytes++) begin
            for (int kind = 0; kind < 4; kind++) begin
                command = kind % 2 == 0 ? COMMAND_READ : COMMAND_WRITE;
                data = next_random();
                if (command == COMMAND_WRITE) begin
                    request = make_frame(1'b0, 7'd0, 4'd0, COMMAND_WRITE, 8'h0A, data);
                    expected = response_frame(COMMAND_WRITE, 8'h0A, data);
                    written = data;
                end else begin
                    request = make_frame(1'b0, 7'd0, 4'd0, COMMAND_READ, ADDRESS_ID, data);
                    expected = response_frame(COMMAND_READ, ADDRESS_ID, ID_VALUE);
                end
                fragment = make_frame(1'b0, 7'(kind), 4'd0, 2'(next_random()), 8'(next_random()), next_random());
                gap = kind < 2 ? 0 : int'(random_range(1, 3));
                ring_send(request);
                repeat (gap)
                    ring_send_idle();
                ring_send(fragment, bytes);
                ring_take(frame, seen, found);
                if (!found)
                    fail($sformatf("request %h with a %0d-byte fragment %0d cycles behind not answered",
                                   request, bytes, gap));
                else if (frame != expected)
                    fail($sformatf("request %h with a %0d-byte fragment %0d cycles behind answered %h, expected %h",
                                   request, bytes, gap, frame, expected));
                ring_expect_quiet(16, $sformatf("%0d-byte fragment", bytes));
            end
        end
        check_register(8'h0A, written);
    endtask

    // Requests at hop 0 mixed with passing frames, with no gap between them:
    // each answered once, the returned ones in place, the answers in order
    task automatic back_to_back(int count);
        frame_t requests [$];
        frame_t frame;
        frame_t passed;
        longint seen;
        bit     found;
        int     answered;
        int     next_answer;
        int     passing;
        bit     done [$];
        logic [7:0] address;

        passing = 0;
        for (int i = 0; i < count; i++) begin
            address = i % 2 == 0 ? ADDRESS_ID : 8'h0C + 8'(i % 4);
            requests.push_back(read_frame(address));
            done.push_back(1'b0);
            ring_send(requests[i]);
            if (i % 3 == 1) begin
                ring_send(make_frame(1'b1, 7'd0, 4'd0, COMMAND_READ, 8'h55, 32'(i)));
                passing++;
            end
        end
        answered = 0;
        next_answer = 0;
        while (answered < count || passing > 0) begin
            ring_take(frame, seen, found);
            if (!found) begin
                fail($sformatf("back-to-back: %0d of %0d requests answered", answered, count));
                break;
            end
            if (frame[23:16] == 8'h55) begin
                passed = make_frame(1'b1, 7'd0, 4'd0, COMMAND_READ, 8'h55, frame[55:24]);
                if (frame != passed || seen - sent_cycle_of(passed) != 8)
                    fail($sformatf("back-to-back: passing frame %h out of place", frame));
                passing--;
            end else if (frame[15:12] == 4'd1) begin
                found = 1'b0;
                for (int i = 0; i < count; i++)
                    if (!done[i] && !found && seen - sent_cycle_of(requests[i]) == 8) begin
                        check_returned(requests[i], frame, seen);
                        done[i] = 1'b1;
                        found = 1'b1;
                        answered++;
                    end
                if (!found)
                    fail($sformatf("back-to-back: returned frame %h out of place", frame));
            end else begin
                while (next_answer < count && done[next_answer])
                    next_answer++;
                if (next_answer == count) begin
                    fail($sformatf("back-to-back: extra answer %h", frame));
                end else begin
                    if (frame != response_frame(COMMAND_READ, requests[next_answer][23:16],
                                                requests[next_answer][23:16] == ADDRESS_ID ? ID_VALUE : 32'h0))
                        fail($sformatf("back-to-back: answer %h to request %h", frame, requests[next_answer]));
                    done[next_answer] = 1'b1;
                    answered++;
                end
            end
        end
    endtask


    // Reset sweep
    //
    // Each reset alone and all three together are stepped one core cycle at
    // a time across one transfer through a crossing. A lane transfer starts
    // at the lane clock edge that registers a mid-line word of lane 0 and
    // runs through the buffer push, the two synchronizer stages and the pop
    // on core_clk. A ring transfer starts at the ring edge that samples the
    // last byte of a request and runs through the request FIFO, the register
    // file and the response FIFO until the answer leaves the node.
    localparam int LANE_OFFSETS = 10;
    localparam int RING_OFFSETS = 44;
    localparam real SWEEP_PHASE_NS = 0.3;

    string sweep = "";

    // Nudge the assertion off a core clock edge, whose order against it
    // would be a race
    task automatic avoid_core_edge();
        real offset;
        offset = $realtime - core_phase_ns;
        offset = offset - core_period_ns / 2.0 * real'(longint'($floor(offset / (core_period_ns / 2.0))));
        if (offset < 0.05 || offset > core_period_ns / 2.0 - 0.05)
            #(0.1);
    endtask

    // Position of a line burst in its frame, counted in line bursts
    function automatic int line_in_frame(int global_burst);
        int position;
        position = 0;
        for (int b = global_burst % burst_count - 1; b >= 0 && !burst_frame_start[b]; b--)
            if (burst_length[b] > 4)
                position++;
        return position;
    endfunction

    function automatic bit last_line_of_frame(int global_burst);
        for (int b = global_burst % burst_count + 1; b < burst_count && !burst_frame_start[b]; b++)
            if (burst_length[b] > 4)
                return 1'b0;
        return 1'b1;
    endfunction

    // Wait until lane 0 is about to send a given word of a line burst, then
    // move to the given core-cycle offset after the edge that registers it.
    // Returns the burst.
    task automatic wait_lane_transfer(int word, int offset, bit last_line, output int global_burst);
        longint cycle;
        real    edge_time;
        global_burst = stream_burst < 0 ? 0 : stream_burst + 1;
        forever begin
            cycle = global_burst_cycle(global_burst) + longint'(lane_skew[0]) + longint'(word) + 1;
            edge_time = lane_cycle_time(0, cycle);
            if (burst_length[global_burst % burst_count] > 4 && edge_time > $realtime + 400.0
                    && (!last_line || last_line_of_frame(global_burst)))
                break;
            global_burst++;
        end
        #(edge_time - $realtime + core_period_ns * real'(offset) + SWEEP_PHASE_NS);
        avoid_core_edge();
    endtask

    // Resets across a lane transfer, one offset per line burst. A lane reset
    // alone cuts the last line of a frame, whose packets must carry the CRC
    // error bit, and the lines of the next frame must match the model. A core
    // reset needs the configuration again. A ring reset alone leaves the
    // packets alone.
    task automatic lane_sweep(bit rx, bit core, bit ring);
        int          global_burst;
        logic [31:0] crc_errors_before;
        logic [31:0] crc_errors_after;
        int          cuts;
        int          matched;

        cuts = 0;
        read_register(ADDRESS_ECC_CORRECTED + 8'h2, crc_errors_before);
        for (int offset = 0; offset < LANE_OFFSETS; offset++) begin
            // A ring reset alone takes two offsets in each line
            if (ring && !rx)
                wait_lane_transfer(offset % 2 == 0 ? 60 : 300, offset, 1'b0, global_burst);
            else
                wait_lane_transfer(200, offset, rx && !core, global_burst);
            if (rx && !core && !ring) begin
                if (cut_packets != 0)
                    fail($sformatf("lane sweep offset %0d: the cut line %0d before it gave %0d packets too few",
                                   offset, cut_line, cut_packets));
                cut_line = line_in_frame(global_burst);
                cut_packets = 2;
                cuts++;
                rx_rst_n = 1'b0;
                #(RX_RESET_NS);
                rx_rst_n = 1'b1;
                reset_release = $realtime;
                wait (stream_burst > global_burst);
                check_register(ADDRESS_ID, ID_VALUE);
            end else begin
                pulse_resets(rx, core, ring, 1'b0);
                if (core)
                    restart_after_core_reset($sformatf("lane sweep offset %0d", offset));
            end
        end

        // The last cut line and two lines after it come out, and the CRC
        // error counter counts every cut line once
        if (rx && !core && !ring) begin
            wait (cut_packets == 0 || stream_burst > global_burst + burst_count);
            matched = packets_matched;
            wait (packets_matched >= matched + 4 || stream_burst > global_burst + 2 * burst_count);
            if (cut_packets != 0 || packets_matched < matched + 4)
                fail($sformatf("lane sweep: %0d packets of the last cut line missing, %0d matched after it",
                               cut_packets, packets_matched - matched));
            read_register(ADDRESS_ECC_CORRECTED + 8'h2, crc_errors_after);
            if (crc_errors_after - crc_errors_before != 32'(cuts))
                fail($sformatf("lane sweep: CRC_ERRORS went from %0d to %0d over %0d cut lines",
                               crc_errors_before, crc_errors_after, cuts));
            if (cut_checked != 2 * cuts)
                fail($sformatf("lane sweep: %0d packets of cut lines checked, expected %0d", cut_checked, 2 * cuts));
        end
    endtask

    // Resets across a ring transfer. The request is a read of ID, or with
    // the ring reset alone a write to VLAN_TCI, so that its effect can be
    // read back. A lane reset alone must not touch it. With the core in
    // reset it is answered once, with status 0 if the answer had crossed,
    // else 2. A reset of the ring node loses it unless the answer has left.
    // The first offset must cut the transfer and the last must not, so that
    // the sweep is known to span it, and a later offset never loses what an
    // earlier one delivered.
    task automatic ring_sweep(bit rx, bit core, bit ring);
        frame_t      request;
        frame_t      frame;
        longint      seen;
        longint      taken;
        real         start;
        real         length;
        int          answers;
        bit          answered;
        bit          answered_first;
        bit          answered_last;
        logic [31:0] written;
        logic [31:0] tci_old;
        logic [31:0] tci_new;

        length = core || ring ? CORE_RESET_NS : RX_RESET_NS;
        read_register(ADDRESS_VLAN_TCI, tci_old);
        for (int offset = 0; offset < RING_OFFSETS; offset++) begin
            written = 32'(next_random()) & 32'hFFFF;
            if (ring && !core)
                request = make_frame(1'b0, 7'd0, 4'd0, COMMAND_WRITE, ADDRESS_VLAN_TCI, written);
            else
                request = read_frame(ADDRESS_ID);
            ring_send(request);
            ring_wait_sent();
            taken = sent_cycle_of(request) + 6;
            while (ring_cycle < taken)
                @(posedge ring_clk);
            #(core_period_ns * real'(offset) + SWEEP_PHASE_NS);
            avoid_core_edge();
            avoid_ring_edge(length);
            start = $realtime;
            assert_resets(rx, core, ring);
            if (rx && (core || ring))
                fork
                    begin
                        #(RX_RESET_NS);
                        rx_rst_n = 1'b1;
                    end
                join_none
            #(start + length - $realtime);
            rx_rst_n = 1'b1;
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            reset_release = $realtime;
            ring_wait(60);

            // What came out for the request
            answers = 0;
            answered = 1'b0;
            while (ring_received.size() > 0) begin
                frame = ring_received.pop_front();
                seen = ring_received_cycle.pop_front();
                answers++;
                if (frame[23:16] != request[23:16] || frame[7:0] != 8'h80 || frame[11:8] != request[11:8])
                    fail($sformatf("ring sweep offset %0d: frame %h does not answer request %h", offset, frame, request));
                else if (frame[15:12] == 4'd0 && frame[55:24] == (ring && !core ? written : ID_VALUE))
                    answered = 1'b1;
                else if (!(core && frame[15:12] == 4'd2))
                    fail($sformatf("ring sweep offset %0d: request %h answered %h", offset, request, frame));
            end
            if (answers > 1)
                fail($sformatf("ring sweep offset %0d: %0d answers to one request", offset, answers));
            if (core && !ring && answers != 1)
                fail($sformatf("ring sweep offset %0d: request around a core reset not answered", offset));
            if (!core && !ring && !answered)
                fail($sformatf("ring sweep offset %0d: request not answered through a lane reset", offset));
            if (offset > 0 && answered_last && !answered)
                fail($sformatf("ring sweep offset %0d: request lost, though answered at the offset before", offset));
            if (offset == 0)
                answered_first = answered;
            answered_last = answered;

            // The register file after the reset
            if (core) begin
                check_register(ADDRESS_VLAN_TCI, 32'h6000);
                check_register(ADDRESS_CONTROL, 32'h0);
            end else if (ring) begin
                read_register(ADDRESS_VLAN_TCI, tci_new);
                if (answered ? tci_new != written : tci_new != tci_old && tci_new != written)
                    fail($sformatf("ring sweep offset %0d: VLAN_TCI reads %h after write %h (before %h, answered %0d)",
                                   offset, tci_new, written, tci_old, answered));
                tci_old = tci_new;
            end else begin
                check_register(ADDRESS_ID, ID_VALUE);
            end
        end
        if ((core || ring) && (answered_first || !answered_last))
            fail($sformatf("ring sweep does not span the transfer: first offset answered %0d, last %0d",
                           answered_first, answered_last));
    endtask

    // Reset of the lane domains
    task automatic run_reset_rx();
        real    release_time;
        real    earliest;
        real    latest;
        real    edge_time;
        int     target;
        longint cycle;

        ready_mode = READY_RANDOM;
        configure();
        start_stream(1'b1);

        // Mid-line
        wait_mid_line();
        pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
        expect_resync(reset_release + 200.0);
        wait_resync("rx reset mid-line");

        // Released in the lane cycle before a line's sync word on every lane
        target = stream_burst + 2;
        while (burst_length[target % burst_count] <= 4)
            target++;
        cycle = global_burst_cycle(target) + 1;
        earliest = 1.0e12;
        latest = 0.0;
        for (int n = 0; n < LANES; n++) begin
            edge_time = lane_cycle_time(n, cycle + longint'(lane_skew[n]));
            earliest = edge_time < earliest ? edge_time : earliest;
            latest = edge_time > latest ? edge_time : latest;
        end
        release_time = (earliest + latest - LANE_PERIOD_NS) / 2.0;
        if (release_time - RX_RESET_NS <= $realtime)
            fail("line burst too close for a reset before its sync word");
        else
            #(release_time - RX_RESET_NS - $realtime);
        pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
        expect_resync(reset_release + 200.0);
        wait_resync("rx reset before a sync word");

        // Random cycle
        wait_random_traffic();
        pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
        expect_resync(reset_release + 200.0);
        wait_resync("rx reset at random");

        lane_sweep(1'b1, 1'b0, 1'b0);
        drain();
        ring_sweep(1'b1, 1'b0, 1'b0);
    endtask

    // After a core reset: ready toggles, the register file is back at its
    // reset values, and the next whole frame after the configuration matches
    task automatic restart_after_core_reset(string what);
        check_register(ADDRESS_CONTROL, 32'h0);
        check_register(ADDRESS_CONFIG, 32'h1E00_0004);
        ready_mode = READY_RANDOM;
        configure();
        expect_resync($realtime);
        wait_resync(what);
    endtask

    task automatic run_reset_core();
        ready_mode = READY_RANDOM;
        configure();
        start_stream(1'b1);

        wait_mid_packet();
        ready_mode = READY_TOGGLE;
        pulse_resets(1'b0, 1'b1, 1'b0, 1'b0);
        restart_after_core_reset("core reset mid-packet");

        wait_random_traffic();
        ready_mode = READY_TOGGLE;
        pulse_resets(1'b0, 1'b1, 1'b0, 1'b1);
        restart_after_core_reset("core reset at random");

        if (sweep == "lane" || sweep == "both")
            lane_sweep(1'b0, 1'b1, 1'b0);
        if (sweep == "ring" || sweep == "both") begin
            ring_sweep(1'b0, 1'b1, 1'b0);
            restart_after_core_reset("core reset sweep across a ring transfer");
        end
        drain();
    endtask

    // Ring resets in traffic
    //
    // Frames for other nodes run back to back through a reset of the ring
    // node, and the release falls on each byte of a frame in turn. The first
    // seven rounds send 05 01 0A 00 02 0A nn, whose bytes from byte 3 on
    // would read as a write to PT_OFFSET_HI for this node, and the last seven
    // send random frames. Every frame on ring_out must be a frame sent in the
    // round, passed on 8 cycles later with only its hop count reduced. The
    // frames behind the first idle cycle after the release must all pass,
    // and no register may change.
    localparam int TRAFFIC_ROUNDS = 7;
    localparam int TRAFFIC_FRAMES = 10;
    localparam int TRAFFIC_AFTER = 2;

    function automatic string frame_bytes(frame_t frame);
        string text;
        text = $sformatf("%h", frame[7:0]);
        for (int i = 1; i < 7; i++)
            text = {text, $sformatf(" %h", frame[8 * i +: 8])};
        return text;
    endfunction

    function automatic frame_t passed_on(frame_t frame);
        if (!frame[7])
            frame[6:0] = frame[6:0] - 7'd1;
        return frame;
    endfunction

    function automatic frame_t traffic_frame(bit pattern, int round, int index);
        frame_t frame;
        if (pattern)
            return make_frame(1'b0, 7'd5, 4'd0, COMMAND_READ, 8'h0A, {8'(16 * round + index), 24'h0A_0200});
        frame = {24'(next_random()), 32'(next_random())};
        if (frame[7:0] == 8'h00)
            frame[7:0] = 8'(random_range(1, 255));
        return frame;
    endfunction

    task automatic reset_in_traffic(bit pattern, int round);
        frame_t frames [$];
        bit     passed [$];
        frame_t frame;
        frame_t stray;
        frame_t answer;
        longint seen;
        longint first;
        longint assert_edge;
        int     length;
        int     position;
        int     next;
        int     strays;
        int     answers;
        bit     found;
        real    fraction;

        ring_wait_sent();
        ring_wait(12);
        for (int i = 0; i < TRAFFIC_FRAMES + TRAFFIC_AFTER; i++) begin
            frames.push_back(traffic_frame(pattern, round, i));
            passed.push_back(1'b0);
            if (i == TRAFFIC_FRAMES)
                ring_send_idle();
            ring_send(frames[i]);
        end

        // The DUT samples byte k of the traffic at edge first + k. The reset
        // is asserted a fraction of a cycle after the edge chosen so that
        // the first edge after the release samples byte 'position' of a frame.
        length = int'(random_range(16, 23));
        position = round % 7;
        fraction = real'(random_range(10, 90)) / 100.0;
        do begin
            @(posedge ring_clk);
            #(1.0);
            first = sent_cycle_of(frames[0]);
        end while (first < 0);
        assert_edge = first + 7 + longint'((position - length - 1 + 28) % 7);
        while (ring_cycle < assert_edge) begin
            @(posedge ring_clk);
            #(1.0);
        end
        #(RING_PERIOD_NS * fraction - 1.0);
        ring_rst_n = 1'b0;
        #(RING_PERIOD_NS * real'(length));
        ring_rst_n = 1'b1;
        ring_wait_sent();
        ring_wait(20);

        next = 0;
        strays = 0;
        answers = 0;
        while (ring_received.size() > 0) begin
            frame = ring_received.pop_front();
            seen = ring_received_cycle.pop_front();
            found = 1'b0;
            for (int i = next; i < frames.size() && !found; i++) begin
                if (frame == passed_on(frames[i]) && seen - sent_cycle_of(frames[i]) == 8) begin
                    found = 1'b1;
                    passed[i] = 1'b1;
                    next = i + 1;
                end
            end
            if (!found && frame[7:0] == 8'h80) begin
                if (answers == 0)
                    answer = frame;
                answers++;
            end else if (!found) begin
                if (strays == 0)
                    stray = frame;
                strays++;
            end
        end
        if (strays > 0)
            fail($sformatf("ring reset of %0d cycles released at byte %0d: %0d frames on ring_out match no frame sent, first %s",
                           length, position, strays, frame_bytes(stray)));
        if (answers > 0)
            fail($sformatf("ring reset of %0d cycles released at byte %0d: %0d answers to no request, first %s",
                           length, position, answers, frame_bytes(answer)));
        for (int i = TRAFFIC_FRAMES; i < frames.size(); i++)
            if (!passed[i])
                fail($sformatf("ring reset of %0d cycles released at byte %0d: frame %s after the idle cycle lost",
                               length, position, frame_bytes(frames[i])));
    endtask

    task automatic resets_in_traffic();
        logic [31:0] held [21];
        logic [31:0] data;

        for (int a = 0; a <= 'h14; a++)
            read_register(8'(a), held[a]);
        for (int pattern = 1; pattern >= 0; pattern--) begin
            for (int round = 0; round < TRAFFIC_ROUNDS; round++)
                reset_in_traffic(1'(pattern), round);
            for (int a = 0; a <= 'h14; a++) begin
                read_register(8'(a), data);
                if (data != held[a])
                    fail($sformatf("register %h reads %h after ring resets in traffic, %h before", 8'(a), data,
                                   held[a]));
                held[a] = data;
            end
        end
    endtask

    // Reset of the ring: the register file and the packets carry on
    task automatic run_reset_ring();
        resets_in_traffic();

        ready_mode = READY_RANDOM;
        configure();
        start_stream(1'b0);

        for (int round = 0; round < 2; round++) begin
            core_wait(int'(random_range(1500, 4000)));
            pulse_resets(1'b0, 1'b0, 1'b1, 1'b1);
            for (int i = 0; i < config_count; i++)
                check_register(config_memory[i][39:32], config_memory[i][31:0]);
        end
        lane_sweep(1'b0, 1'b0, 1'b1);
        wait_packets();
        check_counters();

        // The ring sweep writes VLAN_TCI, so it waits for the last packet
        ring_sweep(1'b0, 1'b0, 1'b1);
    endtask

    // All three resets together
    task automatic run_reset_all();
        ready_mode = READY_RANDOM;
        configure();
        start_stream(1'b1);

        wait_random_traffic();
        ready_mode = READY_TOGGLE;
        pulse_resets(1'b1, 1'b1, 1'b1, 1'b1);
        restart_after_core_reset("all resets at random");

        wait_mid_packet();
        ready_mode = READY_TOGGLE;
        pulse_resets(1'b1, 1'b1, 1'b1, 1'b0);
        restart_after_core_reset("all resets mid-packet");

        if (sweep == "lane" || sweep == "both")
            lane_sweep(1'b1, 1'b1, 1'b1);
        if (sweep == "ring" || sweep == "both") begin
            ring_sweep(1'b1, 1'b1, 1'b1);
            restart_after_core_reset("all resets sweep across a ring transfer");
        end
        drain();
    endtask

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $finish;
    end

    // Main sequence
    initial begin
        int release_rx;
        int release_core;
        int release_ring;
        int early;

        $timeformat(-9, 1, " ns", 0);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($value$plusargs("sweep=%s", sweep));
        if (!$value$plusargs("case=%s", case_name))
            case (test_name)
                "workload", "skew": case_name = "workload";
                "errors": case_name = "errors";
                "content": case_name = "content";
                default: case_name = "frames";
            endcase
        random_state = seed * 32'h2545_F491 + 32'h6A09_E667;
        if (random_state == 0)
            random_state = 1;

        // Clock phases and lane skew
        core_phase_ns = real'(random_range(0, 12799)) / 1000.0;
        ring_phase_ns = real'(random_range(0, 39999)) / 1000.0;
        for (int n = 0; n < LANES; n++) begin
            lane_phase_ns[n] = real'(random_range(0, 19999)) / 1000.0;
            lane_skew[n] = 0;
        end
        if (test_name == "skew" || test_name == "content") begin
            for (int n = 0; n < LANES; n++)
                lane_skew[n] = int'(random_range(0, 3));
            // One lane early, and one or two others late
            early = int'(random_range(0, 3));
            lane_skew[early] = 0;
            lane_skew[(early + int'(random_range(1, 3))) % LANES] = LANE_SKEW_WORDS;
            lane_skew[(early + int'(random_range(1, 3))) % LANES] = LANE_SKEW_WORDS;
        end
        lane_framing = test_name != "workload";
        lane_faults = test_name == "errors";
        scan_in = 16'(next_random());
        $display("test %s, case %s, seed %0d, core period %0.3f ns", test_name, case_name, seed, core_period_ns);
        $display("phases core %0.3f ring %0.3f lanes %0.3f %0.3f %0.3f %0.3f ns, skew %0d %0d %0d %0d words",
                 core_phase_ns, ring_phase_ns, lane_phase_ns[0], lane_phase_ns[1], lane_phase_ns[2],
                 lane_phase_ns[3], lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);

        load_case();
        if ($value$plusargs("line_gap=%d", line_gap))
            close_line_gaps();
        if (test_name == "errors")
            add_extra_lines();
        setup_done = 1'b1;

        // Power-on reset, released in a random order. The reset ports are
        // low from time zero, so the DUT resets at its first clock edges and
        // the port checks start only after a few of them.
        #(4.0 * RING_PERIOD_NS);
        mac_check = 1'b1;
        ring_check = 1'b1;
        #(CORE_RESET_NS + real'(random_range(0, 400)));

        // The releases are stepped in a loop rather than forked. The coverage
        // build of Verilator 5.046 splits this block into several functions
        // and loses the fork's join state, so the C++ does not compile.
        release_rx = int'(random_range(0, 100));
        release_core = int'(random_range(0, 100));
        release_ring = int'(random_range(0, 100));
        for (int step = 0; step <= 100; step++) begin
            if (step == release_rx)
                rx_rst_n = 1'b1;
            if (step == release_core)
                core_rst_n = 1'b1;
            if (step == release_ring)
                ring_rst_n = 1'b1;
            if (rx_rst_n && core_rst_n && ring_rst_n)
                break;
            #1.0;
        end
        ring_wait(4);

        case (test_name)
            "workload": begin
                run_single_pass(READY_ALWAYS);
                report_throughput();
            end
            "skew", "content": run_single_pass(READY_ALWAYS);
            "errors": run_errors();
            "stalls": run_stalls();
            "ring": run_ring();
            "reset_rx": run_reset_rx();
            "reset_core": run_reset_core();
            "reset_ring": run_reset_ring();
            "reset_all": run_reset_all();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        // Nothing left over on the ring
        ring_expect_quiet(20, "end of run");
        check_skew_span();
        $display("%0d packets received, %0d matched, %0d skipped after resets, %0d cut by a core reset",
                 packets_received, packets_matched, packets_skipped, packets_aborted);
        $display("FIGURE cycles %0d", core_cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", error_count);
        $finish;
    end

endmodule
