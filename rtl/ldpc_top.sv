// Top level of the LDPC decoder with four decoder cores.
module ldpc_top (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        dmd_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        dmd_rst_n,

  // SOFT-SYMBOL INPUT
  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // DECODED OUTPUT
  output logic [31:0] m_axis_tdata,
  output logic [5:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // REGISTER INTERFACE
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  // Inputs of chains 16 and 17 are stitched in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  localparam int CORES = 4;

  // RESETS
  logic core_rst_n;
  logic register_rst_n;
  logic input_rst_n;
  logic core_rst_n_at_input;

  ldpc_reset_sync u_register_reset_sync (
    .clk         (axil_clk),
    .test_mode   (test_mode),
    .rst_n_in    (axil_rst_n),
    .rst_n_bypass(axil_rst_n),
    .rst_n_out   (register_rst_n)
  );

  ldpc_reset_sync u_input_reset_sync (
    .clk         (dmd_clk),
    .test_mode   (test_mode),
    .rst_n_in    (dmd_rst_n),
    .rst_n_bypass(dmd_rst_n),
    .rst_n_out   (input_rst_n)
  );

  // The decoder reset enters dmd_clk first, where it lowers s_axis_tready,
  // and reaches clk only through that copy. The clk domain therefore enters
  // reset at least two clk edges after the input has stopped taking beats,
  // whatever the phase of rst_n against either clock. In test mode the clk
  // copy passes rst_n itself, so no path leads from the dmd_clk synchronizer
  // through both bypasses.
  ldpc_reset_sync u_core_input_reset_sync (
    .clk         (dmd_clk),
    .test_mode   (test_mode),
    .rst_n_in    (rst_n),
    .rst_n_bypass(rst_n),
    .rst_n_out   (core_rst_n_at_input)
  );

  ldpc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_n_in    (core_rst_n_at_input),
    .rst_n_bypass(rst_n),
    .rst_n_out   (core_rst_n)
  );

  // REGISTER FILE
  logic        enable;
  logic        early_stop;
  logic [4:0]  max_iter;
  logic [1:0]  offset;
  logic        clear_toggle;
  logic [2:0]  clear_irq_mask;
  logic        clear_counts;
  logic [31:0] frames_done;
  logic [31:0] frames_dropped;
  logic [31:0] parity_fails;
  logic [2:0]  irq_status;
  logic        frame_open;
  logic        input_pending;

  logic [CORES-1:0] status_free;
  logic [CORES-1:0] status_busy;

  ldpc_register_file u_register_file (
    .axil_clk      (axil_clk),
    .axil_rst_n    (register_rst_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .enable        (enable),
    .early_stop    (early_stop),
    .max_iter      (max_iter),
    .offset        (offset),
    .clear_toggle  (clear_toggle),
    .clear_irq_mask(clear_irq_mask),
    .clear_counts  (clear_counts),
    .frames_done   (frames_done),
    .frames_dropped(frames_dropped),
    .parity_fails  (parity_fails),
    .irq_status    (irq_status),
    .core_busy     (status_busy),
    .frame_open    (frame_open),
    .input_pending (input_pending)
  );

  // INPUT FIFO
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic [2:0]  beat_user;
  logic        beat_last;
  logic        flush;

  ldpc_input_fifo u_input_fifo (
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
    .input_pending      (input_pending)
  );

  // FRAME ASSEMBLER
  logic        frame_valid;
  logic        frame_ready;
  logic        frame_start;
  logic        frame_end;
  logic        frame_good;
  logic [31:0] frame_data;
  logic [1:0]  frame_rate;
  logic        frame_dropped;

  ldpc_frame_assembler u_frame_assembler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .flush        (flush),
    .frame_valid  (frame_valid),
    .frame_ready  (frame_ready),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_good   (frame_good),
    .frame_data   (frame_data),
    .frame_rate   (frame_rate),
    .frame_dropped(frame_dropped),
    .frame_open   (frame_open)
  );

  // DISPATCHER
  logic [CORES-1:0] load_valid;
  logic [CORES-1:0] load_ready;
  logic             load_start;
  logic             load_end;
  logic [31:0]      load_data;
  logic [1:0]       load_rate;
  logic [4:0]       load_max_iter;
  logic [1:0]       load_offset;
  logic             load_early_stop;
  logic             load_good;
  logic [3:0]       load_tag;

  ldpc_dispatcher #(
    .CORES(CORES)
  ) u_dispatcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .frame_good     (frame_good),
    .frame_data     (frame_data),
    .frame_rate     (frame_rate),
    .max_iter       (max_iter),
    .offset         (offset),
    .early_stop     (early_stop),
    .status_free    (status_free),
    .load_ready     (load_ready),
    .load_valid     (load_valid),
    .load_start     (load_start),
    .load_end       (load_end),
    .load_data      (load_data),
    .load_rate      (load_rate),
    .load_max_iter  (load_max_iter),
    .load_offset    (load_offset),
    .load_early_stop(load_early_stop),
    .load_good      (load_good),
    .load_tag       (load_tag)
  );

  // CORES
  logic [CORES-1:0]       result_valid;
  logic [CORES-1:0]       result_ready;
  logic [CORES-1:0][31:0] result_data;
  logic [CORES-1:0]       result_last;
  logic [CORES-1:0][3:0]  result_tag;
  logic [CORES-1:0][4:0]  result_iterations;
  logic [CORES-1:0]       result_parity_good;

  ldpc_core u_core0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .load_valid        (load_valid[0]),
    .load_ready        (load_ready[0]),
    .load_start        (load_start),
    .load_end          (load_end),
    .load_data         (load_data),
    .load_rate         (load_rate),
    .load_max_iter     (load_max_iter),
    .load_offset       (load_offset),
    .load_early_stop   (load_early_stop),
    .load_good         (load_good),
    .load_tag          (load_tag),
    .result_valid      (result_valid[0]),
    .result_ready      (result_ready[0]),
    .result_data       (result_data[0]),
    .result_last       (result_last[0]),
    .result_tag        (result_tag[0]),
    .result_iterations (result_iterations[0]),
    .result_parity_good(result_parity_good[0]),
    .status_free       (status_free[0]),
    .status_busy       (status_busy[0])
  );

  ldpc_core u_core1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .load_valid        (load_valid[1]),
    .load_ready        (load_ready[1]),
    .load_start        (load_start),
    .load_end          (load_end),
    .load_data         (load_data),
    .load_rate         (load_rate),
    .load_max_iter     (load_max_iter),
    .load_offset       (load_offset),
    .load_early_stop   (load_early_stop),
    .load_good         (load_good),
    .load_tag          (load_tag),
    .result_valid      (result_valid[1]),
    .result_ready      (result_ready[1]),
    .result_data       (result_data[1]),
    .result_last       (result_last[1]),
    .result_tag        (result_tag[1]),
    .result_iterations (result_iterations[1]),
    .result_parity_good(result_parity_good[1]),
    .status_free       (status_free[1]),
    .status_busy       (status_busy[1])
  );

  ldpc_core u_core2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .load_valid        (load_valid[2]),
    .load_ready        (load_ready[2]),
    .load_start        (load_start),
    .load_end          (load_end),
    .load_data         (load_data),
    .load_rate         (load_rate),
    .load_max_iter     (load_max_iter),
    .load_offset       (load_offset),
    .load_early_stop   (load_early_stop),
    .load_good         (load_good),
    .load_tag          (load_tag),
    .result_valid      (result_valid[2]),
    .result_ready      (result_ready[2]),
    .result_data       (result_data[2]),
    .result_last       (result_last[2]),
    .result_tag        (result_tag[2]),
    .result_iterations (result_iterations[2]),
    .result_parity_good(result_parity_good[2]),
    .status_free       (status_free[2]),
    .status_busy       (status_busy[2])
  );

  ldpc_core u_core3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .load_valid        (load_valid[3]),
    .load_ready        (load_ready[3]),
    .load_start        (load_start),
    .load_end          (load_end),
    .load_data         (load_data),
    .load_rate         (load_rate),
    .load_max_iter     (load_max_iter),
    .load_offset       (load_offset),
    .load_early_stop   (load_early_stop),
    .load_good         (load_good),
    .load_tag          (load_tag),
    .result_valid      (result_valid[3]),
    .result_ready      (result_ready[3]),
    .result_data       (result_data[3]),
    .result_last       (result_last[3]),
    .result_tag        (result_tag[3]),
    .result_iterations (result_iterations[3]),
    .result_parity_good(result_parity_good[3]),
    .status_free       (status_free[3]),
    .status_busy       (status_busy[3])
  );

  // OUTPUT ARBITER
  logic frame_done;
  logic parity_fail;

  ldpc_output_arbiter #(
    .CORES(CORES)
  ) u_output_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_last       (result_last),
    .result_tag        (result_tag),
    .result_iterations (result_iterations),
    .result_parity_good(result_parity_good),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .frame_done        (frame_done),
    .parity_fail       (parity_fail)
  );

  // EVENT COUNTERS
  ldpc_event_counters u_event_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_done    (frame_done),
    .frame_dropped (frame_dropped),
    .parity_fail   (parity_fail),
    .clear_toggle  (clear_toggle),
    .clear_irq_mask(clear_irq_mask),
    .clear_counts  (clear_counts),
    .frames_done   (frames_done),
    .frames_dropped(frames_dropped),
    .parity_fails  (parity_fails),
    .irq_status    (irq_status)
  );

  // TOP SCAN CHAINS
  assign scan_out[17:16] = 2'd0;

endmodule
