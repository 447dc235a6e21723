// AXI4-Lite register file in the axil_clk domain.
module ldpc_register_file (
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // AXI4-LITE SLAVE
  // Address bits 1 and 0, the byte strobes and data bits above the widest
  // field are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // SETTINGS, READ IN CLK AND DMD_CLK
  output logic        enable,
  output logic        early_stop,
  output logic [4:0]  max_iter,         // 1 to 31
  output logic [1:0]  offset,

  // CLEAR REQUESTS TO CLK
  output logic        clear_toggle,
  output logic [2:0]  clear_irq_mask,
  output logic        clear_counts,

  // CLK VALUES, READ AS SYNCHRONOUS DATA
  input  logic [31:0] frames_done,
  input  logic [31:0] frames_dropped,
  input  logic [31:0] parity_fails,
  input  logic [2:0]  irq_status,
  input  logic [3:0]  core_busy,
  input  logic        frame_open,
  input  logic        input_pending
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_MAX_ITER = 6'h02;
  localparam logic [5:0] ADDRESS_OFFSET = 6'h03;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'h05;
  localparam logic [5:0] ADDRESS_FRAMES_DONE = 6'h06;
  localparam logic [5:0] ADDRESS_FRAMES_DROPPED = 6'h07;
  localparam logic [5:0] ADDRESS_PARITY_FAILS = 6'h08;
  localparam logic [5:0] ADDRESS_STATUS = 6'h09;
  localparam logic [5:0] ADDRESS_COUNT_CLEAR = 6'h0A;
  localparam logic [5:0] ADDRESS_REVISION = 6'h0B;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  // Release 1.3
  localparam logic [7:0] REVISION_MAJOR = 8'd1;
  localparam logic [7:0] REVISION_MINOR = 8'd3;
  localparam logic [15:0] REVISION_VALUE = {REVISION_MAJOR, REVISION_MINOR};

  logic        address_ready;     // s_axil_awready before the reset gate
  logic        data_ready;        // s_axil_wready before the reset gate
  logic        read_ready;        // s_axil_arready before the reset gate
  logic        write_address_held;
  logic [5:0]  write_address;
  logic        write_data_held;
  logic [4:0]  write_data;        // widest writable field
  logic        write_now;
  logic        read_now;
  logic [31:0] read_value;

  logic [4:0]  max_iter_field;
  logic [2:0]  irq_enable;
  logic [15:0] revision;

  // WRITE CHANNELS
  // Address and data are held separately, so either may come first. The write
  // is done in the cycle after both are held.
  assign write_now = write_address_held && write_data_held;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_address_held <= 1'b0;
      write_address <= '0;
      write_data_held <= 1'b0;
      write_data <= '0;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      if (s_axil_awvalid && address_ready) begin
        write_address_held <= 1'b1;
        write_address <= s_axil_awaddr[7:2];
        address_ready <= 1'b0;
      end
      if (s_axil_wvalid && data_ready) begin
        write_data_held <= 1'b1;
        write_data <= s_axil_wdata[4:0];
        data_ready <= 1'b0;
      end
      if (write_now) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        s_axil_bvalid <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
        address_ready <= 1'b1;
        data_ready <= 1'b1;
      end
      if (!write_address_held && !write_data_held && !s_axil_bvalid
          && !address_ready && !data_ready) begin
        address_ready <= 1'b1;
        data_ready <= 1'b1;
      end
    end
  end

  // The synchronized reset lowers the readies at once rather than through
  // their registers, so that no transfer is taken after the edge at which it
  // falls.
  assign s_axil_awready = address_ready && axil_rst_n;
  assign s_axil_wready = data_ready && axil_rst_n;
  assign s_axil_arready = read_ready && axil_rst_n;

  assign s_axil_bresp = 2'b00;

  // WRITABLE REGISTERS
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      enable <= 1'b1;
      early_stop <= 1'b1;
      max_iter_field <= 5'd10;
      offset <= 2'd1;
      irq_enable <= '0;
      clear_toggle <= 1'b0;
      clear_irq_mask <= '0;
      clear_counts <= 1'b0;
    end else if (write_now) begin
      case (write_address)
        ADDRESS_CTRL: begin
          enable <= write_data[0];
          early_stop <= write_data[1];
        end
        ADDRESS_MAX_ITER: begin
          max_iter_field <= write_data[4:0];
        end
        ADDRESS_OFFSET: begin
          offset <= write_data[1:0];
        end
        ADDRESS_IRQ_ENABLE: begin
          irq_enable <= write_data[2:0];
        end
        ADDRESS_IRQ_STATUS: begin
          clear_toggle <= !clear_toggle;
          clear_irq_mask <= write_data[2:0];
          clear_counts <= 1'b0;
        end
        ADDRESS_COUNT_CLEAR: begin
          clear_toggle <= !clear_toggle;
          clear_irq_mask <= '0;
          clear_counts <= write_data[0];
        end
        default: begin
        end
      endcase
    end
  end

  assign max_iter = (max_iter_field == 5'd0) ? 5'd1 : max_iter_field;

  // REVISION
  // Every bit has a tie cell of its own, so that a metal-only change can flip
  // one bit by moving its single connection to a spare tie cell.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision_bit
    ldpc_tie_cell #(
      .VALUE(REVISION_VALUE[bit_index])
    ) u_tie (
      .level(revision[bit_index])
    );
  end

  // READ CHANNEL
  always_comb begin
    case (s_axil_araddr[7:2])
      ADDRESS_ID:             read_value = ID_VALUE;
      ADDRESS_CTRL:           read_value = {30'd0, early_stop, enable};
      ADDRESS_MAX_ITER:       read_value = {27'd0, max_iter_field};
      ADDRESS_OFFSET:         read_value = {30'd0, offset};
      ADDRESS_IRQ_ENABLE:     read_value = {29'd0, irq_enable};
      ADDRESS_IRQ_STATUS:     read_value = {29'd0, irq_status};
      ADDRESS_FRAMES_DONE:    read_value = frames_done;
      ADDRESS_FRAMES_DROPPED: read_value = frames_dropped;
      ADDRESS_PARITY_FAILS:   read_value = parity_fails;
      ADDRESS_STATUS:         read_value = {22'd0, input_pending, frame_open, 4'd0, core_busy};
      ADDRESS_REVISION:       read_value = {16'd0, revision};
      default:                read_value = '0;
    endcase
  end

  assign read_now = s_axil_arvalid && read_ready;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      if (read_now) begin
        read_ready <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
      end else if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
        read_ready <= 1'b1;
      end else if (!s_axil_rvalid) begin
        read_ready <= 1'b1;
      end
    end
  end

  assign s_axil_rresp = 2'b00;

  // INTERRUPT
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
