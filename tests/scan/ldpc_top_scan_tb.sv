// Scan shift testbench of the stitched top netlist with its four stitched cores.
module ldpc_top_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clk = 1'b0;
    logic        scan_en = 1'b1;
    logic        rst_n = 1'b1;
    logic        axil_rst_n = 1'b1;
    logic        dmd_rst_n = 1'b1;
    logic [17:0] scan_in;
    logic [17:0] scan_out;
    logic        done;
    string       pulsed;

    logic        s_axis_tready;
    logic        m_axis_tvalid;
    logic        s_axil_bvalid;
    logic        s_axil_rvalid;

    // Every clock port runs at the shift clock of 25 MHz, in phase.
    always #20 clk = ~clk;

    ldpc_top u_dut (
        .clk            (clk),
        .axil_clk       (clk),
        .dmd_clk        (clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .dmd_rst_n      (dmd_rst_n),
        .s_axis_tdata   (32'd0),
        .s_axis_tuser   (3'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (),
        .m_axis_tuser   (),
        .m_axis_tlast   (),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b0),
        .s_axil_awaddr  (8'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (8'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .irq            (),
        .test_mode      (1'b1),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_chain_check #(
        .CHAINS(18)
    ) u_check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .done     (done)
    );

    bind sg13g2_slgcp_1 clock_gate_check u_gate_check (
        .CLK (CLK),
        .SCE (SCE)
    );

    // RESETS DURING SHIFT
    // Shift timing cuts hold on the reset bypass, which is safe only while
    // every reset stays inactive with scan_en high. The resets are synchronous
    // and every clock port runs on clk, so they are sampled at each of its
    // rising edges.
    assert property (@(posedge clk) scan_en |-> rst_n && axil_rst_n && dmd_rst_n)
        else $fatal(1, "reset asserted in shift: rst_n=%b axil_rst_n=%b dmd_rst_n=%b",
                    $sampled(rst_n), $sampled(axil_rst_n), $sampled(dmd_rst_n));

    // +shift_reset=PORT pulses that reset for one cycle in mid-shift, which
    // the assertion must stop.
    initial begin
        if ($value$plusargs("shift_reset=%s", pulsed)) begin
            repeat (100) @(negedge clk);
            case (pulsed)
                "rst_n": rst_n = 1'b0;
                "axil_rst_n": axil_rst_n = 1'b0;
                "dmd_rst_n": dmd_rst_n = 1'b0;
                default: $fatal(1, "+shift_reset=%s names no reset port of the top", pulsed);
            endcase
            @(negedge clk);
            rst_n = 1'b1;
            axil_rst_n = 1'b1;
            dmd_rst_n = 1'b1;
        end
    end

    initial begin
        wait (done);

        // RESET BYPASS
        // With test_mode high the reset ports act at the next edge, without
        // the two synchronizer stages, so one capture edge in reset must
        // bring every domain's handshake outputs low.
        @(negedge clk);
        scan_en = 1'b0;
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        dmd_rst_n = 1'b0;
        @(negedge clk);
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
            $fatal(1, "reset not bypassed: tready %b, tvalid %b, bvalid %b, rvalid %b after one edge in reset",
                   s_axis_tready, m_axis_tvalid, s_axil_bvalid, s_axil_rvalid);
        end

        $display("PASS ldpc_top_scan_tb");
        $finish;
    end

endmodule
