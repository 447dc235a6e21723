// Dual-clock soft-symbol FIFO from dmd_clk to clk with Gray-coded pointers.
module ldpc_input_fifo #(
  parameter int ADDRESS_BITS = 5
) (
  // DEMODULATOR SIDE
  input  logic        dmd_clk,
  input  logic        dmd_rst_n,
  input  logic        enable,          // CTRL.enable, from axil_clk
  input  logic        core_rst_n_at_write,  // rst_n, synchronized to dmd_clk
  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // DECODER SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic [2:0]  beat_user,
  output logic        beat_last,
  output logic        flush,           // contents are being discarded
  output logic        input_pending    // a beat waits on the read side
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int WIDTH = 36;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_REQUEST,
    WRITE_CLEAR,
    WRITE_RELEASE
  } write_state_t;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE SIDE STATE
  write_state_t             write_state;
  write_state_t             write_state_next;
  logic                     write_request;   // asks the read side to flush
  logic [1:0]               clear_count;
  logic [POINTER_BITS-1:0]  write_binary;
  logic [POINTER_BITS-1:0]  write_gray;
  logic [POINTER_BITS-1:0]  read_gray_at_write;
  logic                     flush_at_write;
  logic                     pending_at_write;
  logic                     enable_at_write;
  logic                     write_full_next;
  logic                     write_accept;
  logic                     write_ready;
  logic [POINTER_BITS-1:0]  write_binary_next;
  logic [POINTER_BITS-1:0]  write_gray_next;

  // READ SIDE STATE
  logic                     read_pending;    // a clk reset still needs a flush
  logic                     read_flush;
  logic                     read_clear;
  logic [POINTER_BITS-1:0]  read_binary;
  logic [POINTER_BITS-1:0]  read_gray;
  logic [POINTER_BITS-1:0]  write_gray_at_read;
  logic                     request_at_read;
  logic                     read_empty;
  logic                     read_load;

  // CROSSINGS INTO DMD_CLK
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_pointer_sync
    ldpc_sync_cell u_sync (
      .clk  (dmd_clk),
      .rst_n(dmd_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_at_write[bit_index])
    );
  end

  ldpc_sync_cell u_flush_sync (
    .clk  (dmd_clk),
    .rst_n(dmd_rst_n),
    .d    (read_flush),
    .q    (flush_at_write)
  );

  ldpc_sync_cell u_pending_sync (
    .clk  (dmd_clk),
    .rst_n(dmd_rst_n),
    .d    (read_pending),
    .q    (pending_at_write)
  );

  ldpc_sync_cell u_enable_sync (
    .clk  (dmd_clk),
    .rst_n(dmd_rst_n),
    .d    (enable),
    .q    (enable_at_write)
  );

  // CROSSINGS INTO CLK
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_pointer_sync
    ldpc_sync_cell u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_at_read[bit_index])
    );
  end

  ldpc_sync_cell u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_request),
    .q    (request_at_read)
  );

  // WRITE SIDE FLUSH HANDSHAKE
  // The write pointer returns to zero only while the read side is known to be
  // flushing, because a pointer that jumps is not a Gray step and would be
  // misread as data. A reset of this side therefore holds the pointer and raises
  // a request instead of clearing it directly. The decoder reset, seen here
  // before read_pending arrives, raises the same request and holds the write
  // side until that reset has ended.
  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_RUN: begin
        if (pending_at_write || !core_rst_n_at_write) begin
          write_state_next = WRITE_REQUEST;
        end
      end
      WRITE_REQUEST: begin
        if (flush_at_write) begin
          write_state_next = WRITE_CLEAR;
        end
      end
      WRITE_CLEAR: begin
        if (clear_count == 2'd3 && !pending_at_write && core_rst_n_at_write) begin
          write_state_next = WRITE_RELEASE;
        end
      end
      WRITE_RELEASE: begin
        if (pending_at_write || !core_rst_n_at_write) begin
          write_state_next = WRITE_REQUEST;
        end else if (!flush_at_write) begin
          write_state_next = WRITE_RUN;
        end
      end
      default: begin
        write_state_next = WRITE_REQUEST;
      end
    endcase
  end

  always_ff @(posedge dmd_clk) begin
    if (!dmd_rst_n) begin
      write_state <= WRITE_REQUEST;
      write_request <= 1'b1;
      clear_count <= 2'd0;
    end else begin
      write_state <= write_state_next;
      write_request <= (write_state_next == WRITE_REQUEST) || (write_state_next == WRITE_CLEAR);
      if (write_state == WRITE_CLEAR) begin
        if (clear_count != 2'd3) begin
          clear_count <= clear_count + 2'd1;
        end
      end else begin
        clear_count <= 2'd0;
      end
    end
  end

  // WRITE POINTER AND READY
  // Both resets lower s_axis_tready at once rather than through the register,
  // so that no beat is taken after the edge at which either synchronized
  // reset falls: dmd_rst_n's for this side, rst_n's copy in dmd_clk for the
  // read side and the decoder, which enter reset only after it.
  assign s_axis_tready = write_ready && core_rst_n_at_write && dmd_rst_n;
  assign write_accept = s_axis_tvalid && s_axis_tready;
  assign write_binary_next = write_binary + POINTER_BITS'(write_accept);
  assign write_gray_next = to_gray(write_binary_next);
  assign write_full_next = write_gray_next == {~read_gray_at_write[POINTER_BITS-1:POINTER_BITS-2],
                                               read_gray_at_write[POINTER_BITS-3:0]};

  always_ff @(posedge dmd_clk) begin
    if (write_state == WRITE_CLEAR) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge dmd_clk) begin
    if (!dmd_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= (write_state_next == WRITE_RUN) && !write_full_next && enable_at_write;
    end
  end

  always_ff @(posedge dmd_clk) begin
    if (write_accept) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  // READ SIDE FLUSH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b1;
      read_flush <= 1'b1;
    end else begin
      if (request_at_read) begin
        read_pending <= 1'b0;
      end
      read_flush <= read_pending || request_at_read;
    end
  end

  assign flush = read_flush;

  // The write pointer keeps its value through a dmd_clk reset, so the
  // comparison is masked while the flush runs.
  assign input_pending = !read_flush && (!read_empty || beat_valid);

  // The pointer and output are cleared on the edge that raises the flush, so no
  // beat is offered while it is high.
  assign read_clear = read_pending || request_at_read;

  // READ POINTER AND OUTPUT REGISTER
  assign read_empty = read_gray == write_gray_at_read;
  assign read_load = !read_flush && !read_empty && (!beat_valid || beat_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (read_load) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= to_gray(read_binary + 1'b1);
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      {beat_last, beat_user, beat_data} <= storage[read_binary[ADDRESS_BITS-1:0]];
    end
  end

endmodule
