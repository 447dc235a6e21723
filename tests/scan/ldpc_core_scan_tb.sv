// Scan shift testbench of the stitched core netlist.
module ldpc_core_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic       clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       scan_en = 1'b1;
    logic [3:0] scan_in;
    logic [3:0] scan_out;
    logic       done;
    string      pulsed;

    // Shift clock of 25 MHz
    always #20 clk = ~clk;

    ldpc_core u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .test_mode          (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .load_valid         (1'b0),
        .load_ready         (),
        .load_start         (1'b0),
        .load_end           (1'b0),
        .load_data          (32'd0),
        .load_rate          (2'd0),
        .load_max_iter      (5'd0),
        .load_offset        (2'd0),
        .load_early_stop    (1'b0),
        .load_good          (1'b0),
        .load_tag           (4'd0),
        .result_valid       (),
        .result_ready       (1'b0),
        .result_data        (),
        .result_last        (),
        .result_tag         (),
        .result_iterations  (),
        .result_parity_good (),
        .status_free        (),
        .status_busy        ()
    );

    scan_chain_check #(
        .CHAINS(4)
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

    // RESET DURING SHIFT
    // In test mode the top drives rst_n from its port around the synchronizer,
    // and its shift timing cuts hold on that path, which is safe only while
    // the reset stays inactive with scan_en high. The reset is synchronous, so
    // it is sampled at every rising edge of the shift clock.
    assert property (@(posedge clk) scan_en |-> rst_n)
        else $fatal(1, "reset asserted in shift: rst_n=%b", $sampled(rst_n));

    // +shift_reset=rst_n pulses the reset for one cycle in mid-shift, which
    // the assertion must stop.
    initial begin
        if ($value$plusargs("shift_reset=%s", pulsed)) begin
            if (pulsed != "rst_n") begin
                $fatal(1, "+shift_reset=%s names no reset port of the core", pulsed);
            end
            repeat (100) @(negedge clk);
            rst_n = 1'b0;
            @(negedge clk);
            rst_n = 1'b1;
        end
    end

    initial begin
        wait (done);
        $display("PASS ldpc_core_scan_tb");
        $finish;
    end

endmodule
