// Unit testbench of the soft-symbol FIFO with resets of either side in traffic.
`timescale 1ns / 1ps
module top_input_fifo_tb #(
  parameter real DMD_PERIOD = 13.888,
  parameter real FAST_DMD_PERIOD = 5.0,
  parameter real CLK_PERIOD = 8.474,
  parameter int  RESETS = 1500,
  parameter int  SEED = 1
);

  // A reset synchronizer acts at the second edge of its clock, or at the third
  // when its first stage takes the new value late, which only the jittered
  // synchronizer model shows.
`ifdef LATE_CAPTURE
  localparam int SYNC_EDGES = 3;
`else
  localparam int SYNC_EDGES = 2;
`endif

  logic        dmd_clk = 1'b0;
  logic        clk = 1'b0;
  logic        dmd_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        beat_valid;
  logic        beat_ready = 1'b0;
  logic [31:0] beat_data;
  logic [2:0]  beat_user;
  logic        beat_last;
  logic        flush;

  // RESETS, AS IN THE TOP
  // rst_n reaches the read side only through its dmd_clk copy.
  logic input_rst_n;          // dmd_rst_n in dmd_clk
  logic core_rst_n_at_input;  // rst_n in dmd_clk
  logic core_rst_n;           // rst_n in clk, taken from the dmd_clk copy

  ldpc_reset_sync u_input_reset_sync (
    .clk         (dmd_clk),
    .test_mode   (1'b0),
    .rst_n_in    (dmd_rst_n),
    .rst_n_bypass(dmd_rst_n),
    .rst_n_out   (input_rst_n)
  );

  ldpc_reset_sync u_core_input_reset_sync (
    .clk         (dmd_clk),
    .test_mode   (1'b0),
    .rst_n_in    (rst_n),
    .rst_n_bypass(rst_n),
    .rst_n_out   (core_rst_n_at_input)
  );

  ldpc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (1'b0),
    .rst_n_in    (core_rst_n_at_input),
    .rst_n_bypass(rst_n),
    .rst_n_out   (core_rst_n)
  );

  ldpc_input_fifo dut (
    .dmd_clk            (dmd_clk),
    .dmd_rst_n          (input_rst_n),
    .enable             (enable),
    .core_rst_n_at_write(core_rst_n_at_input),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_user          (beat_user),
    .beat_last          (beat_last),
    .flush              (flush),
    .input_pending      ()
  );

  // The write side runs at its rated clock first, then faster than the read side.
  real dmd_period = DMD_PERIOD;

  always #(dmd_period / 2.0) dmd_clk = !dmd_clk;
  always #(CLK_PERIOD / 2.0) clk = !clk;

  // SIDEBAND BITS DERIVED FROM THE SEQUENCE NUMBER
  function automatic logic [3:0] sideband(input logic [31:0] value);
    return value[3:0] ^ value[7:4] ^ value[11:8];
  endfunction

  // STIMULUS STATE
  int unsigned write_percent = 80;
  int unsigned read_percent = 80;
  bit          traffic = 1'b1;
  logic [31:0] next_seq = 32'd1;
  logic [31:0] last_written = 32'd0;
  logic [31:0] last_read = 32'd0;
  logic [31:0] resume_seq = 32'd0;
  bit          resume_known = 1'b0;
  bit          flush_fell = 1'b0;
  bit          flush_since_read = 1'b0;
  bit          flush_before = 1'b1;
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int          flushes = 0;
  int          reads_after_flush = 0;
  int          enable_low_age = 0;
  int          dmd_reset_edges = 0;   // dmd_clk edges since dmd_rst_n fell
  int          core_reset_edges = 0;  // dmd_clk edges since rst_n fell

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // WRITER
  // Inputs are sampled before the edge, so s_axis_tready here is the ready of
  // this edge's transfer.
  always @(posedge dmd_clk) begin
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      writes++;
      last_written <= s_axis_tdata;
      next_seq = next_seq + 1;
      if (flush_fell) begin
        resume_seq <= s_axis_tdata;
        resume_known <= 1'b1;
        flush_fell = 1'b0;
      end
    end

    // ready against the resets
    dmd_reset_edges = dmd_rst_n ? 0 : dmd_reset_edges + 1;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (s_axis_tready && !input_rst_n) begin
      fail("tready high after the synchronized dmd_rst_n fell");
    end
    if (s_axis_tready && !core_rst_n_at_input) begin
      fail("tready high after the dmd_clk copy of rst_n fell");
    end
    if (s_axis_tready && !core_rst_n) begin
      fail("tready high while the read side is in reset");
    end
    if (s_axis_tready && dmd_reset_edges > SYNC_EDGES) begin
      fail($sformatf("tready high at dmd_clk edge %0d after dmd_rst_n fell", dmd_reset_edges));
    end
    if (s_axis_tready && core_reset_edges > SYNC_EDGES) begin
      fail($sformatf("tready high at dmd_clk edge %0d after rst_n fell", core_reset_edges));
    end
    if (enable_low_age > 3 && s_axis_tready) begin
      fail("tready high more than three cycles after enable fell");
    end
    enable_low_age = enable ? 0 : enable_low_age + 1;

    if (!s_axis_tvalid || accepted) begin
      if (traffic && ($urandom % 100) < write_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= next_seq;
        {s_axis_tlast, s_axis_tuser} <= sideband(next_seq);
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // READER
  always @(posedge clk) begin
    if (flush) begin
      if (beat_valid) begin
        fail("beat offered during a flush");
      end
      flush_since_read = 1'b1;
      if (!flush_before) begin
        flushes++;
      end
    end else if (flush_before) begin
      flush_fell = 1'b1;
      resume_known = 1'b0;
    end
    flush_before = flush;

    if (beat_valid && beat_ready && !flush) begin
      reads++;
      if ({beat_last, beat_user} != sideband(beat_data)) begin
        fail($sformatf("sideband of %0d corrupted", beat_data));
      end
      if (flush_since_read) begin
        reads_after_flush++;
        if (!resume_known) begin
          fail($sformatf("read %0d after a flush before any new write", beat_data));
        end else if (beat_data != resume_seq) begin
          fail($sformatf("first read after a flush is %0d, expected %0d", beat_data, resume_seq));
        end
      end else if (beat_data != last_read + 1) begin
        fail($sformatf("read %0d after %0d", beat_data, last_read));
      end
      last_read = beat_data;
      flush_since_read = 1'b0;
    end
    beat_ready <= ($urandom % 100) < read_percent;
  end

  // SEQUENCE
  // Each reset port changes at a random point of its clock's period, never at
  // an edge.
  task automatic random_phase(input real period);
    #(period * $urandom_range(50, 950) / 1000.0);
  endtask

  task automatic dmd_reset(input int cycles);
    @(posedge dmd_clk);
    random_phase(dmd_period);
    dmd_rst_n = 1'b0;
    repeat (cycles) @(posedge dmd_clk);
    random_phase(dmd_period);
    dmd_rst_n = 1'b1;
  endtask

  // rst_n is held for more than four clk cycles, which also spans two dmd_clk
  // cycles at either speed, so that the clk domain sees it through dmd_clk.
  task automatic clk_reset(input int cycles);
    @(posedge clk);
    random_phase(CLK_PERIOD);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    random_phase(CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  // RELEASE TO READY
  // Counted in dmd_clk edges from the last release to the edge after which
  // s_axis_tready is high, and as time in dmd_clk periods, per kind of reset.
  int  seed;
  int  release_edges[3];
  real release_periods[3];
  string release_name[3] = '{"dmd_rst_n", "rst_n", "both resets"};

  task automatic measure_release(input int kind);
    realtime released_at;
    real periods;
    int edges;
    released_at = $realtime;
    edges = 0;
    do begin
      @(posedge dmd_clk);
      edges++;
      @(negedge dmd_clk);
    end while (!s_axis_tready && edges < 200);
    if (!s_axis_tready) begin
      fail($sformatf("tready still low %0d dmd_clk edges after the release of %s", edges, release_name[kind]));
    end
    if (edges > release_edges[kind]) begin
      release_edges[kind] = edges;
    end
    periods = ($realtime - dmd_period / 2.0 - released_at) / dmd_period;
    if (periods > release_periods[kind]) begin
      release_periods[kind] = periods;
    end
  endtask

  task automatic report_release();
    $display("top_input_fifo_tb: dmd %0.3f ns, clk %0.3f ns, %0d writes, %0d reads, %0d flushes, tready high at most %0d, %0d and %0d dmd_clk edges (%0.2f, %0.2f and %0.2f cycles) after the release of %s, %s and %s",
             dmd_period, CLK_PERIOD, writes, reads, flushes,
             release_edges[0], release_edges[1], release_edges[2],
             release_periods[0], release_periods[1], release_periods[2],
             release_name[0], release_name[1], release_name[2]);
    for (int kind = 0; kind < 3; kind++) begin
      release_edges[kind] = 0;
      release_periods[kind] = 0.0;
    end
  endtask

  initial begin
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      dmd_reset(6);
      clk_reset(6);
    join
    for (int round = 0; round < RESETS; round++) begin
      int kind;
      if (round == RESETS / 2) begin
        report_release();
        dmd_period = FAST_DMD_PERIOD;
      end
      case (round % 4)
        0: begin read_percent = 80; write_percent = 80; end
        1: begin read_percent = 20; write_percent = 90; end
        2: begin read_percent = 100; write_percent = 100; end
        default: begin read_percent = 50; write_percent = 30; end
      endcase
      repeat (200 + $urandom % 400) @(posedge clk);
      kind = $urandom % 5;
      case (kind)
        0, 1: begin
          dmd_reset(4 + $urandom % 8);
          measure_release(0);
        end
        2, 3: begin
          clk_reset(5 + $urandom % 8);
          measure_release(1);
        end
        default: begin
          fork
            dmd_reset(4 + $urandom % 8);
            begin
              repeat ($urandom % 6) @(posedge clk);
              clk_reset(5 + $urandom % 8);
            end
          join
          measure_release(2);
        end
      endcase
    end
    report_release();

    // enable low holds tready low and loses nothing
    @(negedge dmd_clk);
    enable = 1'b0;
    repeat (50) @(posedge dmd_clk);
    if (s_axis_tready) begin
      fail("tready high with enable low");
    end
    enable = 1'b1;

    // drain
    repeat (300) @(posedge clk);
    traffic = 1'b0;
    read_percent = 100;
    repeat (300) @(posedge clk);
    if (last_read != last_written) begin
      fail($sformatf("last read %0d, last written %0d", last_read, last_written));
    end
    if (reads_after_flush < RESETS / 2) begin
      fail($sformatf("only %0d flushes were followed by reads", reads_after_flush));
    end
    if (errors != 0) begin
      $display("FAIL top_input_fifo_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS top_input_fifo_tb");
    $finish;
  end

endmodule
