`timescale 1ns / 1ps

// Four-state reset check of bagnoli_venc
module reset_xcheck_tb;

    localparam int PHASES = 4;
    localparam int ITEMS = 5;
    localparam real CORE_RESET_NS = 640.0;
    localparam real RING_RESET_NS = 640.0;
    localparam real RX_RESET_NS = 320.0;
    localparam real FIRST_WATCH_NS = 4000.0;
    localparam real WATCH_NS = 2000.0;

    // Clocks at their functional periods, each lane at its own phase
    logic       core_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic [3:0] lane_clk = '0;

    always #6.4 core_clk = ~core_clk;

    initial begin
        #7.3;
        forever #20.0 ring_clk = ~ring_clk;
    end

    for (genvar n = 0; n < 4; n++) begin : g_lane_clock
        initial begin
            #(1.1 + 4.3 * n);
            forever #10.0 lane_clk[n] = ~lane_clk[n];
        end
    end

    // Inputs, all unknown until the resets
    logic        rx_rst_n;
    logic        core_rst_n;
    logic        ring_rst_n;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] ppi_data [4];
    logic [1:0]  ppi_valid [4];
    logic [3:0]  ppi_active;
    logic [3:0]  ppi_sync;
    logic        mac_tx_ready;
    logic [63:0] mac_ptp_time;
    logic        ring_in_valid;
    logic [7:0]  ring_in_data;
    logic [15:0] scan_in;

    // Outputs
    logic [31:0] mac_tx_data;
    logic [3:0]  mac_tx_keep;
    logic        mac_tx_last;
    logic        mac_tx_valid;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [15:0] scan_out;

    bagnoli_venc dut (
        .rxbyte_clk0   (lane_clk[0]),
        .rxbyte_clk1   (lane_clk[1]),
        .rxbyte_clk2   (lane_clk[2]),
        .rxbyte_clk3   (lane_clk[3]),
        .ppi0_data     (ppi_data[0]),
        .ppi1_data     (ppi_data[1]),
        .ppi2_data     (ppi_data[2]),
        .ppi3_data     (ppi_data[3]),
        .ppi0_valid    (ppi_valid[0]),
        .ppi1_valid    (ppi_valid[1]),
        .ppi2_valid    (ppi_valid[2]),
        .ppi3_valid    (ppi_valid[3]),
        .ppi0_active   (ppi_active[0]),
        .ppi1_active   (ppi_active[1]),
        .ppi2_active   (ppi_active[2]),
        .ppi3_active   (ppi_active[3]),
        .ppi0_sync     (ppi_sync[0]),
        .ppi1_sync     (ppi_sync[1]),
        .ppi2_sync     (ppi_sync[2]),
        .ppi3_sync     (ppi_sync[3]),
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

    // Samples of each control output on its own clock
    int  phase = -1;
    int  samples [PHASES][ITEMS];
    int  unknowns [PHASES][ITEMS];
    real first_unknown [PHASES][ITEMS];

    task automatic record(input int item, input logic unknown);
        if (phase >= 0) begin
            samples[phase][item]++;
            if (unknown && unknowns[phase][item] == 0) begin
                first_unknown[phase][item] = $realtime;
            end
            if (unknown) begin
                unknowns[phase][item]++;
            end
        end
    endtask

    always @(posedge core_clk) begin
        record(0, $isunknown(mac_tx_valid));
        record(1, $isunknown(mac_tx_last));
        record(2, $isunknown(mac_tx_keep));
        record(4, $isunknown(scan_out[15:5]));
    end

    always @(posedge ring_clk) begin
        record(3, $isunknown(ring_out_valid));
        record(4, $isunknown(scan_out[4]));
    end

    for (genvar n = 0; n < 4; n++) begin : g_chain_sample
        always @(posedge lane_clk[n]) begin
            record(4, $isunknown(scan_out[n]));
        end
    end

    // No transfer offered while its own domain is in reset
    int core_reset_cycles = 0;
    int core_reset_valid = 0;
    int ring_reset_cycles = 0;
    int ring_reset_valid = 0;

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0) begin
            core_reset_cycles++;
            if (mac_tx_valid !== 1'b0) begin
                core_reset_valid++;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b0) begin
            ring_reset_cycles++;
            if (ring_out_valid !== 1'b0) begin
                ring_reset_valid++;
            end
        end
    end

    // Report
    function automatic string phase_name(input int index);
        case (index)
            0: return "all resets";
            1: return "rx_rst_n";
            2: return "core_rst_n";
            default: return "ring_rst_n";
        endcase
    endfunction

    function automatic string item_name(input int index);
        case (index)
            0: return "mac_tx_valid";
            1: return "mac_tx_last";
            2: return "mac_tx_keep";
            3: return "ring_out_valid";
            default: return "scan_out";
        endcase
    endfunction

    task automatic report();
        int failures;
        failures = 0;
        $display("xcheck %-12s %-15s %8s %8s  %s", "reset", "output", "samples", "unknown", "first unknown (ns)");
        for (int p = 0; p < PHASES; p++) begin
            for (int i = 0; i < ITEMS; i++) begin
                if (unknowns[p][i] > 0) begin
                    $display("xcheck %-12s %-15s %8d %8d  %.1f  FAIL", phase_name(p), item_name(i), samples[p][i], unknowns[p][i], first_unknown[p][i]);
                    failures++;
                end else if (samples[p][i] == 0) begin
                    $display("xcheck %-12s %-15s %8d %8d  -  FAIL: not sampled", phase_name(p), item_name(i), samples[p][i], unknowns[p][i]);
                    failures++;
                end else begin
                    $display("xcheck %-12s %-15s %8d %8d  -  ok", phase_name(p), item_name(i), samples[p][i], unknowns[p][i]);
                end
            end
        end

        $display("xcheck in reset: mac_tx_valid not 0 in %0d of %0d core_clk cycles of core_rst_n", core_reset_valid, core_reset_cycles);
        $display("xcheck in reset: ring_out_valid not 0 in %0d of %0d ring_clk cycles of ring_rst_n", ring_reset_valid, ring_reset_cycles);
        if (core_reset_valid > 0 || ring_reset_valid > 0 || core_reset_cycles == 0 || ring_reset_cycles == 0) begin
            failures++;
        end

        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d items", failures);
        end
    endtask

    // Sequence
    initial begin
        #100.0;

        // Functional mode, quiet inputs, data left unknown
        scan_en = 1'b0;
        test_mode = 1'b0;
        for (int n = 0; n < 4; n++) begin
            ppi_valid[n] = 2'b00;
        end
        ppi_active = '0;
        ppi_sync = '0;
        ring_in_valid = 1'b0;

        // All resets from an unknown state, each at its minimum length
        rx_rst_n = 1'b0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RX_RESET_NS);
        rx_rst_n = 1'b1;
        #(CORE_RESET_NS - RX_RESET_NS);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        phase = 0;
        #(FIRST_WATCH_NS);

        // Each reset alone
        phase = 1;
        rx_rst_n = 1'b0;
        #(RX_RESET_NS);
        rx_rst_n = 1'b1;
        #(WATCH_NS);

        phase = 2;
        core_rst_n = 1'b0;
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
        #(WATCH_NS);

        phase = 3;
        ring_rst_n = 1'b0;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        #(WATCH_NS);

        report();
        $finish;
    end

endmodule
