// Unit testbench of the register file with the event counters behind it.
`timescale 1ns / 1ps
module top_register_file_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real AXIL_PERIOD = 2.0 * CLK_PERIOD;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_MAX_ITER = 8'h08;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h14;
  localparam logic [7:0] ADDRESS_FRAMES_DONE = 8'h18;
  localparam logic [7:0] ADDRESS_FRAMES_DROPPED = 8'h1C;
  localparam logic [7:0] ADDRESS_PARITY_FAILS = 8'h20;
  localparam logic [7:0] ADDRESS_STATUS = 8'h24;
  localparam logic [7:0] ADDRESS_COUNT_CLEAR = 8'h28;
  localparam logic [7:0] ADDRESS_REVISION = 8'h2C;

  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;  // release 1.3

  // CLOCKS, WITH ALIGNED RISING EDGES
  logic clk = 1'b1;
  logic axil_clk = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(CLK_PERIOD) axil_clk = !axil_clk;

  // DUT
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        irq;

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
  logic [3:0]  core_busy = '0;
  logic        frame_open = 1'b0;
  logic        input_pending = 1'b0;
  logic        event_done = 1'b0;
  logic        event_dropped = 1'b0;
  logic        event_parity = 1'b0;

  // The register reset passes a synchronizer, as in the top.
  logic register_rst_n;

  ldpc_reset_sync u_register_reset_sync (
    .clk         (axil_clk),
    .test_mode   (1'b0),
    .rst_n_in    (axil_rst_n),
    .rst_n_bypass(axil_rst_n),
    .rst_n_out   (register_rst_n)
  );

  ldpc_register_file u_register_file (
    .axil_clk      (axil_clk),
    .axil_rst_n    (register_rst_n),
    .s_axil_awaddr (awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata  (wdata),
    .s_axil_wstrb  (wstrb),
    .s_axil_wvalid (wvalid),
    .s_axil_wready (wready),
    .s_axil_bresp  (bresp),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (bready),
    .s_axil_araddr (araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata  (rdata),
    .s_axil_rresp  (rresp),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (rready),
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
    .core_busy     (core_busy),
    .frame_open    (frame_open),
    .input_pending (input_pending)
  );

  ldpc_event_counters u_event_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_done    (event_done),
    .frame_dropped (event_dropped),
    .parity_fail   (event_parity),
    .clear_toggle  (clear_toggle),
    .clear_irq_mask(clear_irq_mask),
    .clear_counts  (clear_counts),
    .frames_done   (frames_done),
    .frames_dropped(frames_dropped),
    .parity_fails  (parity_fails),
    .irq_status    (irq_status)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic expect_equal(input string name, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", name, seen, wanted));
    end
  endtask

  // CLEAR STROBES SEEN IN CLK
  int clk_cycle = 0;
  int clear_strobes = 0;
  int last_clear_cycle = -1;
  realtime last_clear_time = 0.0;

  always @(posedge clk) begin
    clk_cycle++;
    if (rst_n && u_event_counters.clear_now) begin
      clear_strobes++;
      last_clear_cycle = clk_cycle;
      last_clear_time = $realtime;
    end
  end

  // PROTOCOL CHECKS
  // Outputs are sampled before the edge, so a ready seen here is the ready of
  // this edge's transfer. The synchronized reset falls at the second axil_clk
  // edge after axil_rst_n, and the readies must be low from then on. bvalid
  // and rvalid are low from the third edge, and the readies are high again
  // within three cycles of the release.
  int axil_reset_edges = 0;    // axil_clk edges since axil_rst_n fell
  int axil_release_edges = 0;  // axil_clk edges since axil_rst_n rose

  always @(posedge axil_clk) begin
    axil_reset_edges = axil_rst_n ? 0 : axil_reset_edges + 1;
    axil_release_edges = axil_rst_n ? axil_release_edges + 1 : 0;
    if ((awready || wready || arready) && !register_rst_n) begin
      fail("ready high after the synchronized axil_rst_n fell");
    end
    if ((awready || wready || arready) && axil_reset_edges > 2) begin
      fail($sformatf("ready high at axil_clk edge %0d after axil_rst_n fell", axil_reset_edges));
    end
    if ((bvalid || rvalid) && axil_reset_edges > 3) begin
      fail($sformatf("bvalid or rvalid high at axil_clk edge %0d after axil_rst_n fell", axil_reset_edges));
    end
    if (axil_release_edges == 4 && !(awready && wready && arready)) begin
      fail("readies not all high three axil_clk cycles after axil_rst_n rose");
    end
    if (bvalid && bresp != 2'b00) begin
      fail("bresp not OKAY");
    end
    if (rvalid && rresp != 2'b00) begin
      fail("rresp not OKAY");
    end
  end

  // FULL-RATE TRAFFIC
  // While traffic runs, a write and a read of MAX_ITER are held at every
  // falling edge and the responses see random back-pressure. While it drains,
  // each request is held until it is taken. After every register reset the
  // first read is taken with the first write, so it returns the reset value,
  // and every later read returns the written value.
  typedef enum {TRAFFIC_OFF, TRAFFIC_RUN, TRAFFIC_DRAIN} traffic_t;

  localparam logic [31:0] TRAFFIC_VALUE = 32'd21;

  traffic_t traffic = TRAFFIC_OFF;
  bit       traffic_checked = 1'b0;
  bit       address_taken;
  bit       data_taken;
  bit       read_taken;
  int       reads_since_reset = 0;
  int       writes_since_reset = 0;
  int       first_access_edge = 0;
  int       traffic_resets = 0;

  always @(negedge axil_clk) begin
    if (traffic == TRAFFIC_RUN) begin
      awaddr = ADDRESS_MAX_ITER;
      awvalid = 1'b1;
      wdata = TRAFFIC_VALUE;
      wstrb = 4'hF;
      wvalid = 1'b1;
      araddr = ADDRESS_MAX_ITER;
      arvalid = 1'b1;
      bready = ($urandom % 4) != 0;
      rready = ($urandom % 4) != 0;
    end else if (traffic == TRAFFIC_DRAIN) begin
      awvalid = awvalid && !address_taken;
      wvalid = wvalid && !data_taken;
      arvalid = arvalid && !read_taken;
      bready = 1'b1;
      rready = 1'b1;
    end
  end

  always @(posedge axil_clk) begin
    logic [31:0] wanted;
    address_taken = awvalid && awready;
    data_taken = wvalid && wready;
    read_taken = arvalid && arready;
    if (traffic == TRAFFIC_RUN && !register_rst_n) begin
      traffic_checked = 1'b1;
    end
    if (!register_rst_n) begin
      reads_since_reset = 0;
      writes_since_reset = 0;
    end else if (traffic_checked) begin
      if (read_taken && reads_since_reset == 0 && axil_release_edges > first_access_edge) begin
        first_access_edge = axil_release_edges;
      end
      if (rvalid && rready) begin
        wanted = (reads_since_reset == 0) ? 32'd10 : TRAFFIC_VALUE;
        expect_equal($sformatf("MAX_ITER read %0d after a register reset in traffic", reads_since_reset + 1),
                     rdata, wanted);
        reads_since_reset++;
      end
      if (bvalid && bready) begin
        writes_since_reset++;
      end
    end
  end

  // Each reset port changes at a random point of the axil_clk period, never
  // at an edge.
  task automatic register_reset(input int cycles);
    @(posedge axil_clk);
    #(AXIL_PERIOD * $urandom_range(50, 950) / 1000.0);
    axil_rst_n = 1'b0;
    repeat (cycles) @(posedge axil_clk);
    #(AXIL_PERIOD * $urandom_range(50, 950) / 1000.0);
    axil_rst_n = 1'b1;
  endtask

  // AXI4-LITE MASTER
  // Inputs change on the falling edge of axil_clk, and a ready seen there is
  // the ready of the next rising edge. Each access starts on a falling edge.
  realtime bvalid_time;

  task automatic write_register(input logic [7:0] address, input logic [31:0] value,
                                input int address_delay = 0, input int data_delay = 0);
    logic address_ready_seen;
    logic data_ready_seen;
    @(negedge axil_clk);
    fork
      begin
        repeat (address_delay) @(negedge axil_clk);
        awaddr = address;
        awvalid = 1'b1;
        do begin
          address_ready_seen = awready;
          @(negedge axil_clk);
        end while (!address_ready_seen);
        awvalid = 1'b0;
      end
      begin
        repeat (data_delay) @(negedge axil_clk);
        wdata = value;
        wstrb = 4'h0;
        wvalid = 1'b1;
        do begin
          data_ready_seen = wready;
          @(negedge axil_clk);
        end while (!data_ready_seen);
        wvalid = 1'b0;
      end
    join
    while (!bvalid) @(negedge axil_clk);
    bvalid_time = $realtime - CLK_PERIOD;
    @(negedge axil_clk);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic ready_seen;
    @(negedge axil_clk);
    arvalid = 1'b1;
    araddr = address;
    do begin
      ready_seen = arready;
      @(negedge axil_clk);
    end while (!ready_seen);
    arvalid = 1'b0;
    while (!rvalid) @(negedge axil_clk);
    value = rdata;
    @(negedge axil_clk);
  endtask

  task automatic check_register(input string name, input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, value);
    expect_equal(name, value, wanted);
  endtask

  // EVENTS, ONE CLK CYCLE EACH
  task automatic pulse_events(input logic [2:0] which);
    @(negedge clk);
    {event_parity, event_dropped, event_done} = which;
    @(negedge clk);
    {event_parity, event_dropped, event_done} = 3'b000;
  endtask

  task automatic burst_events(input logic [2:0] which, input int count);
    @(negedge clk);
    {event_parity, event_dropped, event_done} = which;
    repeat (count) @(negedge clk);
    {event_parity, event_dropped, event_done} = 3'b000;
  endtask

  // AN EVENT A FIXED NUMBER OF CLK CYCLES AFTER A WRITE STARTS
  int event_cycle;

  task automatic write_with_event(input logic [7:0] address, input logic [31:0] value,
                                  input logic [2:0] which, input int delay);
    fork
      write_register(address, value);
      begin
        @(negedge axil_clk);
        repeat (delay) @(negedge clk);
        {event_parity, event_dropped, event_done} = which;
        event_cycle = clk_cycle + 1;
        @(negedge clk);
        {event_parity, event_dropped, event_done} = 3'b000;
      end
    join
  endtask

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * 100000.0);
    $display("FAIL top_register_file_tb: timeout");
    $fatal(1);
  end

  // SEQUENCE
  logic [31:0] value;
  logic [31:0] previous;
  int          strobes_before;
  int          earliest_event = 0;
  int          latest_event = 0;
  int          same_cycle_irq = 0;
  int          same_cycle_count = 0;

  initial begin
    repeat (4) @(negedge axil_clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2) @(negedge axil_clk);

    // reset values
    check_register("ID", ADDRESS_ID, 32'h4C44_5043);
    check_register("CTRL", ADDRESS_CTRL, 32'h3);
    check_register("MAX_ITER", ADDRESS_MAX_ITER, 32'd10);
    check_register("OFFSET", ADDRESS_OFFSET, 32'd1);
    check_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, 32'd0);
    check_register("IRQ_STATUS", ADDRESS_IRQ_STATUS, 32'd0);
    check_register("FRAMES_DONE", ADDRESS_FRAMES_DONE, 32'd0);
    check_register("FRAMES_DROPPED", ADDRESS_FRAMES_DROPPED, 32'd0);
    check_register("PARITY_FAILS", ADDRESS_PARITY_FAILS, 32'd0);
    check_register("STATUS", ADDRESS_STATUS, 32'd0);
    check_register("COUNT_CLEAR", ADDRESS_COUNT_CLEAR, 32'd0);
    check_register("REVISION", ADDRESS_REVISION, REVISION_VALUE);
    for (int address = 48; address < 256; address += 4) begin
      check_register("undefined", 8'(address), 32'd0);
    end
    check_register("ID at an unaligned address", 8'h03, 32'h4C44_5043);
    expect_equal("enable", 32'(enable), 32'd1);
    expect_equal("early_stop", 32'(early_stop), 32'd1);
    expect_equal("max_iter", 32'(max_iter), 32'd10);
    expect_equal("offset", 32'(offset), 32'd1);

    // writable fields, with address and data in every order
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFC);
    check_register("CTRL", ADDRESS_CTRL, 32'h0);
    expect_equal("enable", 32'(enable), 32'd0);
    expect_equal("early_stop", 32'(early_stop), 32'd0);
    write_register(ADDRESS_CTRL, 32'h2, 2, 0);
    check_register("CTRL", ADDRESS_CTRL, 32'h2);
    write_register(ADDRESS_MAX_ITER, 32'hFFFF_FFFF, 0, 3);
    check_register("MAX_ITER", ADDRESS_MAX_ITER, 32'h1F);
    expect_equal("max_iter", 32'(max_iter), 32'd31);
    write_register(ADDRESS_MAX_ITER, 32'h0);
    check_register("MAX_ITER", ADDRESS_MAX_ITER, 32'h0);
    expect_equal("max_iter at zero", 32'(max_iter), 32'd1);
    write_register(ADDRESS_MAX_ITER, 32'h7);
    write_register(ADDRESS_OFFSET, 32'hFFFF_FFFE);
    check_register("OFFSET", ADDRESS_OFFSET, 32'h2);
    expect_equal("offset", 32'(offset), 32'd2);
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, 32'h7);
    write_register(ADDRESS_CTRL, 32'h1);

    // read-only and undefined addresses ignore writes
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_FRAMES_DONE, 32'h55);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_REVISION, 32'hFFFF_FFFF);
    write_register(8'h80, 32'hFFFF_FFFF);
    check_register("ID", ADDRESS_ID, 32'h4C44_5043);
    check_register("REVISION after writing ones", ADDRESS_REVISION, REVISION_VALUE);
    write_register(ADDRESS_REVISION, 32'h0);
    check_register("REVISION after writing zeros", ADDRESS_REVISION, REVISION_VALUE);
    check_register("FRAMES_DONE", ADDRESS_FRAMES_DONE, 32'd0);
    check_register("CTRL", ADDRESS_CTRL, 32'h1);
    check_register("MAX_ITER", ADDRESS_MAX_ITER, 32'h7);
    check_register("OFFSET", ADDRESS_OFFSET, 32'h2);
    check_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, 32'h7);
    check_register("IRQ_STATUS", ADDRESS_IRQ_STATUS, 32'h0);

    // status inputs, each bit set and clear at least once
    core_busy = 4'b1010;
    frame_open = 1'b1;
    input_pending = 1'b0;
    check_register("STATUS", ADDRESS_STATUS, 32'h10A);
    core_busy = 4'b0101;
    frame_open = 1'b0;
    input_pending = 1'b1;
    check_register("STATUS", ADDRESS_STATUS, 32'h205);
    core_busy = 4'b0000;
    check_register("STATUS with only input_pending", ADDRESS_STATUS, 32'h200);
    core_busy = 4'b1111;
    frame_open = 1'b1;
    check_register("STATUS with every input set", ADDRESS_STATUS, 32'h30F);
    core_busy = 4'b0000;
    frame_open = 1'b0;
    input_pending = 1'b0;
    check_register("STATUS with every input clear", ADDRESS_STATUS, 32'h000);

    // a read and a write accepted together return the old value
    fork
      write_register(ADDRESS_MAX_ITER, 32'd21);
      begin
        read_register(ADDRESS_MAX_ITER, value);
        expect_equal("MAX_ITER read with its write", value, 32'd7);
      end
    join
    check_register("MAX_ITER after the write", ADDRESS_MAX_ITER, 32'd21);

    // events on both clk phases, back to back and apart
    burst_events(3'b001, 7);
    pulse_events(3'b011);
    repeat (3) @(negedge clk);
    pulse_events(3'b111);
    pulse_events(3'b100);
    burst_events(3'b110, 2);
    repeat (4) @(negedge clk);
    check_register("FRAMES_DONE", ADDRESS_FRAMES_DONE, 32'd9);
    check_register("FRAMES_DROPPED", ADDRESS_FRAMES_DROPPED, 32'd4);
    check_register("PARITY_FAILS", ADDRESS_PARITY_FAILS, 32'd4);
    check_register("IRQ_STATUS", ADDRESS_IRQ_STATUS, 32'h7);
    expect_equal("irq", 32'(irq), 32'd1);

    // write one to clear, bit by bit, with the interrupt following
    write_register(ADDRESS_IRQ_STATUS, 32'h2);
    check_register("IRQ_STATUS after clearing bit 1", ADDRESS_IRQ_STATUS, 32'h5);
    write_register(ADDRESS_IRQ_ENABLE, 32'h2);
    repeat (2) @(negedge axil_clk);
    expect_equal("irq with only bit 1 enabled", 32'(irq), 32'd0);
    pulse_events(3'b010);
    repeat (3) @(negedge axil_clk);
    expect_equal("irq after a drop", 32'(irq), 32'd1);
    write_register(ADDRESS_IRQ_STATUS, 32'h7);
    repeat (2) @(negedge axil_clk);
    expect_equal("irq after clearing", 32'(irq), 32'd0);
    check_register("IRQ_STATUS", ADDRESS_IRQ_STATUS, 32'h0);
    write_register(ADDRESS_COUNT_CLEAR, 32'h0);
    check_register("FRAMES_DONE after a zero clear", ADDRESS_FRAMES_DONE, 32'd9);
    write_register(ADDRESS_COUNT_CLEAR, 32'h1);
    check_register("FRAMES_DONE after clear", ADDRESS_FRAMES_DONE, 32'd0);
    check_register("FRAMES_DROPPED after clear", ADDRESS_FRAMES_DROPPED, 32'd0);
    check_register("PARITY_FAILS after clear", ADDRESS_PARITY_FAILS, 32'd0);
    check_register("IRQ_STATUS after a count clear", ADDRESS_IRQ_STATUS, 32'h0);
    write_register(ADDRESS_IRQ_ENABLE, 32'h7);

    // events around each clear, over both clk phases
    for (int delay = 0; delay < 10; delay++) begin
      // write one to clear against a frame-done event
      pulse_events(3'b001);
      repeat (2) @(negedge axil_clk);
      strobes_before = clear_strobes;
      write_with_event(ADDRESS_IRQ_STATUS, 32'h1, 3'b001, delay);
      repeat (2) @(negedge axil_clk);
      if (clear_strobes != strobes_before + 1) begin
        fail($sformatf("IRQ_STATUS write acted %0d times", clear_strobes - strobes_before));
      end
      if (last_clear_time > bvalid_time + CLK_PERIOD + 0.1) begin
        fail("clear not done by the first axil_clk edge after the write response");
      end
      read_register(ADDRESS_IRQ_STATUS, value);
      expect_equal($sformatf("IRQ_STATUS with the event %0d cycles from the clear", event_cycle - last_clear_cycle),
                   value, (event_cycle >= last_clear_cycle) ? 32'h1 : 32'h0);
      if (event_cycle == last_clear_cycle) begin
        same_cycle_irq++;
      end
      earliest_event = (event_cycle - last_clear_cycle < earliest_event) ? event_cycle - last_clear_cycle : earliest_event;
      latest_event = (event_cycle - last_clear_cycle > latest_event) ? event_cycle - last_clear_cycle : latest_event;

      // count clear against the same event
      strobes_before = clear_strobes;
      write_with_event(ADDRESS_COUNT_CLEAR, 32'h1, 3'b001, delay);
      repeat (2) @(negedge axil_clk);
      if (clear_strobes != strobes_before + 1) begin
        fail($sformatf("COUNT_CLEAR write acted %0d times", clear_strobes - strobes_before));
      end
      read_register(ADDRESS_FRAMES_DONE, value);
      expect_equal($sformatf("FRAMES_DONE with the event %0d cycles from the clear", event_cycle - last_clear_cycle),
                   value, (event_cycle >= last_clear_cycle) ? 32'h1 : 32'h0);
      if (event_cycle == last_clear_cycle) begin
        same_cycle_count++;
      end
      write_register(ADDRESS_IRQ_STATUS, 32'h7);
    end
    if (same_cycle_irq == 0 || same_cycle_count == 0) begin
      fail("no event met a clear in the same cycle");
    end
    if (earliest_event > -2 || latest_event < 2) begin
      fail($sformatf("events from %0d to %0d cycles around the clear do not cover both phases",
                     earliest_event, latest_event));
    end

    // a register reset keeps the counters and status, also when it flips the
    // clear toggle after a clear of every bit
    write_register(ADDRESS_IRQ_STATUS, 32'h7);
    if (!clear_toggle) begin
      write_register(ADDRESS_IRQ_STATUS, 32'h7);
    end
    pulse_events(3'b111);
    read_register(ADDRESS_FRAMES_DONE, previous);
    write_register(ADDRESS_OFFSET, 32'h3);
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    repeat (4) @(negedge axil_clk);
    axil_rst_n = 1'b1;
    @(negedge axil_clk);
    check_register("OFFSET after the register reset", ADDRESS_OFFSET, 32'd1);
    check_register("IRQ_ENABLE after the register reset", ADDRESS_IRQ_ENABLE, 32'd0);
    check_register("IRQ_STATUS after the register reset", ADDRESS_IRQ_STATUS, 32'h7);
    check_register("FRAMES_DONE after the register reset", ADDRESS_FRAMES_DONE, previous);
    check_register("REVISION after the register reset", ADDRESS_REVISION, REVISION_VALUE);
    expect_equal("irq after the register reset", 32'(irq), 32'd0);

    // register resets in full-rate traffic
    @(negedge axil_clk);
    traffic = TRAFFIC_RUN;
    for (int round = 0; round < 64; round++) begin
      repeat ($urandom % 8) @(posedge axil_clk);
      register_reset(3 + $urandom % 6);
      traffic_resets++;
      repeat (16 + $urandom % 8) @(posedge axil_clk);
      if (reads_since_reset < 2 || writes_since_reset < 1) begin
        fail($sformatf("%0d reads and %0d writes done after a register reset in traffic",
                       reads_since_reset, writes_since_reset));
      end
    end
    @(negedge axil_clk);
    traffic = TRAFFIC_DRAIN;
    while (awvalid || wvalid || arvalid || bvalid || rvalid) @(negedge axil_clk);
    traffic = TRAFFIC_OFF;
    traffic_checked = 1'b0;
    check_register("MAX_ITER after traffic", ADDRESS_MAX_ITER, TRAFFIC_VALUE);

    // a clk reset clears them and keeps the registers
    write_register(ADDRESS_MAX_ITER, 32'd4);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    check_register("FRAMES_DONE after the clk reset", ADDRESS_FRAMES_DONE, 32'd0);
    check_register("IRQ_STATUS after the clk reset", ADDRESS_IRQ_STATUS, 32'd0);
    check_register("MAX_ITER after the clk reset", ADDRESS_MAX_ITER, 32'd4);

    $display("top_register_file_tb: events from %0d to %0d clk cycles around a clear, %0d in its cycle",
             earliest_event, latest_event, same_cycle_irq + same_cycle_count);
    $display("top_register_file_tb: %0d register resets in traffic, first access after each at axil_clk edge %0d after the release at the latest",
             traffic_resets, first_access_edge);
    if (errors != 0) begin
      $display("FAIL top_register_file_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS top_register_file_tb");
    $finish;
  end

endmodule
