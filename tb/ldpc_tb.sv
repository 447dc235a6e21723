module ldpc_tb;

    // DUT PORTS
    logic        clk;
    logic        axil_clk;
    logic        dmd_clk;
    logic        rst_n;
    logic        axil_rst_n;
    logic        dmd_rst_n;

    logic [31:0] s_axis_tdata;
    logic [2:0]  s_axis_tuser;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    logic        s_axis_tready;

    logic [31:0] m_axis_tdata;
    logic [5:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;

    logic [7:0]  s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [7:0]  s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        irq;

    logic        test_mode;
    logic        scan_en;
    logic [17:0] scan_in;
    logic [17:0] scan_out;

    ldpc_top dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .dmd_clk        (dmd_clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .dmd_rst_n      (dmd_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // REGISTER MAP
    localparam logic [7:0] REG_ID             = 8'h00;
    localparam logic [7:0] REG_CTRL           = 8'h04;
    localparam logic [7:0] REG_MAX_ITER       = 8'h08;
    localparam logic [7:0] REG_OFFSET         = 8'h0C;
    localparam logic [7:0] REG_IRQ_ENABLE     = 8'h10;
    localparam logic [7:0] REG_IRQ_STATUS     = 8'h14;
    localparam logic [7:0] REG_FRAMES_DONE    = 8'h18;
    localparam logic [7:0] REG_FRAMES_DROPPED = 8'h1C;
    localparam logic [7:0] REG_PARITY_FAILS   = 8'h20;
    localparam logic [7:0] REG_STATUS         = 8'h24;
    localparam logic [7:0] REG_COUNT_CLEAR    = 8'h28;
    localparam logic [7:0] REG_REVISION       = 8'h2C;
    localparam logic [7:0] REG_UNDEFINED      = 8'h30;

    localparam logic [31:0] ID_VALUE       = 32'h4C44_5043;
    localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;    // major 1, minor 3

    localparam int EVENT_DONE    = 1;
    localparam int EVENT_DROPPED = 2;
    localparam int EVENT_PARITY  = 4;

    localparam int MAX_TRANSFERS = 64;
    localparam int MAX_ERRORS    = 12;

    // RUN STATE
    string  test_name;
    int     error_count;
    longint watchdog_cycles;
    bit     checks_armed;

    function automatic void fail(string message);
        error_count++;
        $display("[%0.1f ns] ERROR %s", $realtime, message);
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in run %s", error_count, test_name);
            $display("BENCH FAIL");
            $error("run %s failed", test_name);
        end
        $finish;
    endtask

    // CLOCKS
    real    clk_period_ns;
    longint clk_cycle;
    longint axil_cycle;
    longint dmd_cycle;
    bit     axil_edge;      // the latest clk edge was also a rising axil_clk edge
    realtime clk_rise_time; // the latest rising clk edge

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 8.474;
        end
        clk = 1'b0;
        axil_clk = 1'b0;
        axil_edge = 1'b0;
        clk_cycle = 0;
        axil_cycle = 0;
        clk_rise_time = 0.0;
        forever begin
            #(clk_period_ns / 2.0);
            clk_cycle++;
            axil_edge = !axil_edge;
            if (axil_edge) begin
                axil_cycle++;
            end
            clk_rise_time = $realtime;
            clk = 1'b1;
            axil_clk = axil_edge;
            #(clk_period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // The demodulator clock starts at an unrelated phase so that its edges drift across clk.
    initial begin
        dmd_clk = 1'b0;
        dmd_cycle = 0;
        #3.217;
        forever begin
            dmd_cycle++;
            dmd_clk = 1'b1;
            #6.944;
            dmd_clk = 1'b0;
            #6.944;
        end
    end

    // RESET WINDOWS
    // Each shadow follows a reset port like a two-stage synchronizer. A port is
    // checked only from the second edge after the synchronized reset acts until
    // the edge that releases it, which leaves the design one edge of slack.
    // rst_n reaches clk only through its copy in dmd_clk, so the clk shadow
    // samples the dmd_clk shadow of rst_n and not the port.
    logic [2:0] clk_reset_shadow;
    logic [2:0] axil_reset_shadow;
    logic [2:0] dmd_reset_shadow;
    logic [2:0] core_reset_at_dmd;
    logic [2:0] clk_reset_at_dmd;
    logic       clk_in_reset;
    logic       axil_in_reset;
    logic       dmd_in_reset;
    logic       core_input_in_reset;

    initial begin
        clk_reset_shadow = 3'b111;
        axil_reset_shadow = 3'b111;
        dmd_reset_shadow = 3'b111;
        core_reset_at_dmd = 3'b111;
        clk_reset_at_dmd = 3'b000;
    end

    always @(posedge clk) begin
        clk_reset_shadow <= {clk_reset_shadow[1:0], core_reset_at_dmd[1]};
    end

    always @(posedge axil_clk) begin
        axil_reset_shadow <= {axil_reset_shadow[1:0], axil_rst_n};
    end

    always @(posedge dmd_clk) begin
        dmd_reset_shadow <= {dmd_reset_shadow[1:0], dmd_rst_n};
        core_reset_at_dmd <= {core_reset_at_dmd[1:0], rst_n};
        clk_reset_at_dmd <= {clk_reset_at_dmd[1:0], clk_in_reset};
    end

    assign clk_in_reset = !clk_reset_shadow[1] && !clk_reset_shadow[2];
    assign axil_in_reset = !axil_reset_shadow[1] && !axil_reset_shadow[2];
    assign dmd_in_reset = !dmd_reset_shadow[1] && !dmd_reset_shadow[2];
    assign core_input_in_reset = !core_reset_at_dmd[1] && !core_reset_at_dmd[2];

    always @(posedge dmd_clk) begin
        if (checks_armed && s_axis_tready && (dmd_in_reset || core_input_in_reset || (&clk_reset_at_dmd))) begin
            fail("s_axis_tready high while the input or the decoder is in reset");
        end
    end

    always @(posedge clk) begin
        if (checks_armed && m_axis_tvalid && clk_in_reset) begin
            fail("m_axis_tvalid high while the clk domain is in reset");
        end
    end

    always @(posedge axil_clk) begin
        if (checks_armed && axil_in_reset) begin
            if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
                fail("AXI4-Lite ready or valid high while axil_clk domain is in reset");
            end
        end
    end

    // READY AFTER A RESET
    // s_axis_tready must rise within 20 dmd_clk cycles once rst_n and
    // dmd_rst_n are both high again, while CTRL.enable is 1. One edge of slack
    // is allowed, as for the reset windows.
    localparam int READY_LIMIT = 20;

    bit ctrl_enable;
    int ready_wait;            // dmd_clk edges since the last release, -1 once tready has risen
    int ready_wait_worst;

    initial begin
        ctrl_enable = 1'b1;
        ready_wait = 0;
        ready_wait_worst = 0;
    end

    always @(posedge dmd_clk) begin
        if (!rst_n || !dmd_rst_n) begin
            ready_wait = 0;
        end else if (ready_wait >= 0) begin
            if (s_axis_tready) begin
                if (ready_wait > ready_wait_worst) begin
                    ready_wait_worst = ready_wait;
                end
                ready_wait = -1;
            end else if (ctrl_enable) begin
                ready_wait++;
                if (checks_armed && ready_wait > READY_LIMIT + 1) begin
                    fail($sformatf("s_axis_tready still low %0d dmd_clk cycles after the reset ended", ready_wait));
                    ready_wait = -1;
                end
            end else begin
                ready_wait = -1;
            end
        end
    end

    // VECTOR LIBRARY
    logic [36:0] file_in [4096];
    logic [39:0] file_out [1024];

    logic [35:0] lib_beats [$];
    int          lib_first [$];
    int          lib_length [$];
    int          lib_rate [$];
    string       lib_name [$];
    logic [38:0] lib_results [$];
    int          lib_result_base [string];
    int          lib_result_iterations [string];

    function automatic int beats_of_rate(int rate);
        case (rate)
            0: return 256;
            1: return 192;
            2: return 160;
            default: return 0;
        endcase
    endfunction

    function automatic string rate_text(int rate);
        case (rate)
            0: return "1/2";
            1: return "2/3";
            2: return "4/5";
            default: return "none";
        endcase
    endfunction

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    // Loads CASE.in.hex and CASE_LABEL.out.hex for every label and returns
    // the library index of the case's first frame.
    task automatic load_case(input string name, input string labels [$], output int first_frame);
        string path;
        int    line;
        int    frames;
        int    beat;
        int    rate;
        int    index;
        logic [38:0] word;

        first_frame = lib_first.size();
        path = {"tests/cases/", name, ".in.hex"};
        if (!file_exists(path)) begin
            fail({"missing vector file ", path});
            finish_run();
        end
        foreach (file_in[i]) begin
            file_in[i] = {1'b1, 36'd0};
        end
        $readmemh(path, file_in);

        line = 0;
        frames = 0;
        while (line < $size(file_in) && !file_in[line][36]) begin
            if (!file_in[line][32]) begin
                fail($sformatf("%s line %0d: frame does not begin with a start beat", path, line + 1));
                finish_run();
            end
            rate = int'(file_in[line][34:33]);
            if (beats_of_rate(rate) == 0) begin
                fail($sformatf("%s line %0d: rate code %0d", path, line + 1, rate));
                finish_run();
            end
            lib_first.push_back(lib_beats.size());
            lib_length.push_back(beats_of_rate(rate));
            lib_rate.push_back(rate);
            lib_name.push_back($sformatf("%s frame %0d", name, frames));
            for (beat = 0; beat < beats_of_rate(rate); beat++) begin
                if (file_in[line + beat][36] || (file_in[line + beat][35] != (beat == beats_of_rate(rate) - 1))
                    || (beat > 0 && file_in[line + beat][32])) begin
                    fail($sformatf("%s line %0d: beat does not fit a rate %s frame", path, line + beat + 1, rate_text(rate)));
                    finish_run();
                end
                lib_beats.push_back(file_in[line + beat][35:0]);
            end
            line += beats_of_rate(rate);
            frames++;
        end
        if (frames == 0) begin
            fail({"no frames in ", path});
            finish_run();
        end

        foreach (labels[label]) begin
            path = {"tests/cases/", name, "_", labels[label], ".out.hex"};
            if (!file_exists(path)) begin
                fail({"missing vector file ", path});
                finish_run();
            end
            foreach (file_out[i]) begin
                file_out[i] = {1'b1, 39'd0};
            end
            $readmemh(path, file_out);
            for (index = 0; index < frames; index++) begin
                lib_result_base[$sformatf("%0d:%s", first_frame + index, labels[label])] = lib_results.size();
                lib_result_iterations[$sformatf("%0d:%s", first_frame + index, labels[label])] =
                    int'(file_out[32 * index][36:32]);
                for (beat = 0; beat < 32; beat++) begin
                    word = file_out[32 * index + beat][38:0];
                    if (file_out[32 * index + beat][39] || (word[38] != (beat == 31))
                        || (word[37:32] != file_out[32 * index][37:32])) begin
                        fail($sformatf("%s line %0d: not a 32-beat result", path, 32 * index + beat + 1));
                        finish_run();
                    end
                    lib_results.push_back(word);
                end
            end
            if (!file_out[32 * frames][39]) begin
                fail($sformatf("%s holds more results than %s has frames", path, name));
                finish_run();
            end
        end
    endtask

    function automatic int result_base(int frame, string label);
        string key;
        key = $sformatf("%0d:%s", frame, label);
        if (!lib_result_base.exists(key)) begin
            fail($sformatf("no result for %s with %s", lib_name[frame], label));
            return -1;
        end
        return lib_result_base[key];
    endfunction

    // TRANSFERS
    // A transfer is one frame offered at the input with the result that the
    // bench expects for it. Malformed frames are offered as beats of transfer -1.
    int     transfer_count;
    int     transfer_frame [MAX_TRANSFERS];
    string  transfer_label [MAX_TRANSFERS];
    int     transfer_base [MAX_TRANSFERS];
    int     transfer_beats_taken [MAX_TRANSFERS];
    int     transfer_last_phase [MAX_TRANSFERS];
    bit     transfer_hold_last [MAX_TRANSFERS];
    longint transfer_input_end [MAX_TRANSFERS];
    longint transfer_first_output [MAX_TRANSFERS];
    longint transfer_done [MAX_TRANSFERS];

    // EXPECTED EVENTS
    longint expected_done;
    longint expected_dropped;
    longint expected_parity_fails;
    logic [2:0] expected_irq_status;
    logic [2:0] irq_enable_value;

    function automatic void drop_event();
        expected_dropped++;
        expected_irq_status |= 3'(EVENT_DROPPED);
    endfunction

    // SOFT-SYMBOL SOURCE
    logic [35:0] source_queue [$];
    int          source_queue_transfer [$];
    bit          source_pause;
    int          source_gap_percent;
    bit          source_presenting;
    logic [35:0] source_beat;
    int          source_transfer;
    bit          input_blocked;      // CTRL.enable is 0, so no beat may be taken
    realtime     beat_taken_time;    // latest beat taken at s_axis
    realtime     ready_seen_time;    // latest dmd_clk edge with s_axis_tready high
    int          beats_taken;        // every beat taken at s_axis, lost ones included

    // Input frame tracking, as the frame rules of the input stream define it
    typedef enum int {INPUT_IDLE, INPUT_FRAME, INPUT_DISCARD} input_state_t;
    input_state_t input_state;
    int           input_rate;
    int           input_count;
    int           input_transfer;
    bit           input_ignore;       // beats taken during a reset of clk are lost
    int           expected_transfers [$];

    function automatic void good_frame_end();
        if (input_transfer < 0) begin
            fail("bench error: a malformed frame was built as a good one");
            return;
        end
        expected_transfers.push_back(input_transfer);
        transfer_input_end[input_transfer] = clk_cycle;
    endfunction

    function automatic void input_beat_taken(logic [35:0] beat, int transfer);
        bit start;
        bit last;
        int rate;
        start = beat[32];
        last = beat[35];
        rate = int'(beat[34:33]);
        if (transfer >= 0) begin
            transfer_beats_taken[transfer]++;
        end
        if (input_ignore) begin
            return;
        end
        if (start) begin
            if (input_state == INPUT_FRAME) begin
                drop_event();
            end
            input_transfer = transfer;
            input_rate = rate;
            input_count = 1;
            if (rate == 3) begin
                drop_event();
                input_state = last ? INPUT_IDLE : INPUT_DISCARD;
            end else if (last) begin
                drop_event();
                input_state = INPUT_IDLE;
            end else begin
                input_state = INPUT_FRAME;
            end
            return;
        end
        case (input_state)
            INPUT_FRAME: begin
                input_count++;
                if (transfer != input_transfer) begin
                    input_transfer = -1;
                end
                if (last) begin
                    if (input_count == beats_of_rate(input_rate)) begin
                        good_frame_end();
                    end else begin
                        drop_event();
                    end
                    input_state = INPUT_IDLE;
                end else if (input_count == beats_of_rate(input_rate)) begin
                    drop_event();
                    input_state = INPUT_DISCARD;
                end
            end
            INPUT_DISCARD: begin
                if (last) begin
                    input_state = INPUT_IDLE;
                end
            end
            default: begin
            end
        endcase
    endfunction

    always @(posedge dmd_clk) begin
        if (s_axis_tready) begin
            ready_seen_time = $realtime;
        end
        if (source_presenting && s_axis_tready) begin
            if (input_blocked) begin
                fail("beat taken while CTRL.enable is 0");
            end
            source_presenting = 1'b0;
            beat_taken_time = $realtime;
            beats_taken++;
            input_beat_taken(source_beat, source_transfer);
        end
        if (!source_presenting && !source_pause && source_queue.size() > 0) begin
            if (source_gap_percent == 0 || $urandom_range(99) >= source_gap_percent) begin
                source_beat = source_queue.pop_front();
                source_transfer = source_queue_transfer.pop_front();
                source_presenting = 1'b1;
            end
        end
        s_axis_tvalid <= source_presenting;
        s_axis_tdata <= source_beat[31:0];
        s_axis_tuser <= source_beat[34:32];
        s_axis_tlast <= source_beat[35];
    end

    function automatic void push_beat(logic [35:0] beat, int transfer);
        source_queue.push_back(beat);
        source_queue_transfer.push_back(transfer);
    endfunction

    // Queues a good frame and returns its transfer number.
    function automatic int send_frame(int frame, string label, int last_phase = -1, bit other_codes = 1'b0);
        int transfer;
        logic [35:0] word;
        transfer = transfer_count;
        if (transfer >= MAX_TRANSFERS) begin
            fail("bench error: too many transfers");
            return 0;
        end
        transfer_count++;
        transfer_frame[transfer] = frame;
        transfer_label[transfer] = label;
        transfer_base[transfer] = result_base(frame, label);
        transfer_beats_taken[transfer] = 0;
        transfer_last_phase[transfer] = last_phase;
        transfer_hold_last[transfer] = 1'b0;
        transfer_input_end[transfer] = -1;
        transfer_first_output[transfer] = -1;
        transfer_done[transfer] = -1;
        for (int beat = 0; beat < lib_length[frame]; beat++) begin
            word = lib_beats[lib_first[frame] + beat];
            if (other_codes && beat > 0) begin
                word[34:33] = 2'(beat % 4);
            end
            push_beat(word, transfer);
        end
        return transfer;
    endfunction

    // Queues beats first to first+count-1 of a library frame as part of a
    // malformed frame. A rate below 0 keeps the start beat's own code.
    function automatic void send_part(int frame, int first, int count, bit start, int rate, int last_at);
        logic [35:0] beat;
        for (int index = 0; index < count; index++) begin
            beat = lib_beats[lib_first[frame] + ((first + index) % lib_length[frame])];
            beat[35] = (index == last_at);
            beat[32] = start && (index == 0);
            if (index == 0 && start && rate >= 0) begin
                beat[34:33] = 2'(rate);
            end
            push_beat(beat, -1);
        end
    endfunction

    // DECODED-OUTPUT SINK
    int          sink_ready_percent;
    bit          sink_armed;
    bit          sink_ignore;        // beats offered during a reset of clk belong to lost frames
    bit          sink_stopped;       // m_axis_tready held low whatever is offered
    int          sink_beat;
    bit          output_waiting;
    logic [38:0] output_held;

    always @(negedge clk) begin
        bit ready;
        int phase;
        ready = (sink_ready_percent >= 100) || ($urandom_range(99) < sink_ready_percent);
        if (m_axis_tvalid && m_axis_tlast && expected_transfers.size() > 0) begin
            phase = transfer_last_phase[expected_transfers[0]];
            if (transfer_hold_last[expected_transfers[0]]) begin
                ready = 1'b0;
            end else if (phase >= 0) begin
                // Phase 0 is the clk edge that is also a rising axil_clk edge.
                ready = (phase == 0) == !axil_edge;
            end
        end
        if (sink_stopped) begin
            ready = 1'b0;
        end
        m_axis_tready <= ready;
    end

    function automatic void output_beat_taken(logic [38:0] beat);
        int transfer;
        logic [38:0] expected;
        if (expected_transfers.size() == 0) begin
            fail($sformatf("output beat %0d offered with no frame expected: last %b tuser %h tdata %h",
                sink_beat, beat[38], beat[37:32], beat[31:0]));
            sink_beat = beat[38] ? 0 : sink_beat + 1;
            return;
        end
        transfer = expected_transfers[0];
        expected = lib_results[transfer_base[transfer] + sink_beat];
        if (beat != expected) begin
            fail($sformatf("transfer %0d (%s, %s) beat %0d: got last %b tuser %h tdata %h, expected last %b tuser %h tdata %h",
                transfer, lib_name[transfer_frame[transfer]], transfer_label[transfer], sink_beat,
                beat[38], beat[37:32], beat[31:0], expected[38], expected[37:32], expected[31:0]));
        end
        if (sink_beat == 0) begin
            transfer_first_output[transfer] = clk_cycle;
        end
        if (beat[38]) begin
            if (transfer_last_phase[transfer] >= 0 && transfer_last_phase[transfer] != (axil_edge ? 0 : 1)) begin
                fail($sformatf("bench error: transfer %0d ended on the wrong phase of clk", transfer));
            end
            expected_done++;
            expected_irq_status |= 3'(EVENT_DONE);
            if (!beat[37]) begin
                expected_parity_fails++;
                expected_irq_status |= 3'(EVENT_PARITY);
            end
        end
        sink_beat++;
        if (sink_beat == 32 || beat[38]) begin
            if (sink_beat != 32) begin
                fail($sformatf("transfer %0d: tlast on beat %0d", transfer, sink_beat - 1));
            end
            transfer_done[transfer] = clk_cycle;
            void'(expected_transfers.pop_front());
            sink_beat = 0;
        end
    endfunction

    always @(posedge clk) begin
        logic [38:0] beat;
        beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
        if (sink_armed && !sink_ignore && !clk_in_reset && output_waiting) begin
            if (!m_axis_tvalid || beat != output_held) begin
                fail("m_axis_tvalid or its beat changed before the beat was accepted");
            end
        end
        output_waiting = 1'b0;
        if (m_axis_tvalid && m_axis_tready) begin
            if (sink_armed && !sink_ignore) begin
                output_beat_taken(beat);
            end
        end else if (m_axis_tvalid) begin
            output_waiting = 1'b1;
            output_held = beat;
        end
    end

    // WATCHDOG
    initial begin
        wait (checks_armed);
        while (clk_cycle < watchdog_cycles) begin
            @(posedge clk);
        end
        fail($sformatf("watchdog: %0d clk cycles; %0d frames not returned, %0d beats not taken, output beat %0d",
            watchdog_cycles, expected_transfers.size(), source_queue.size(), sink_beat));
        foreach (expected_transfers[i]) begin
            $display("  waiting for transfer %0d (%s, %s), input ended at cycle %0d",
                expected_transfers[i], lib_name[transfer_frame[expected_transfers[i]]],
                transfer_label[expected_transfers[i]], transfer_input_end[expected_transfers[i]]);
        end
        finish_run();
    end

    always @(posedge clk) begin
        if (error_count >= MAX_ERRORS) begin
            finish_run();
        end
    end

    // AXI4-LITE MASTER
    // Tasks sample the slave at a rising edge and drive their own signals
    // DRIVE_DELAY later, because an initial block's writes would otherwise race
    // the design's flip-flops at that edge.
    localparam realtime DRIVE_DELAY = 1.0;

    logic [2:0] resets_at_read;    // axil_rst_n, dmd_rst_n, rst_n when the latest read was accepted

    // Order 0 offers address and data together, 1 the address first, 2 the data first.
    task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                             input int order = 0, input logic [3:0] strobe = 4'hF);
        longint accepted;
        reg_write_timed(address, data, order, strobe, accepted);
    endtask

    task automatic reg_write_timed(input logic [7:0] address, input logic [31:0] data,
                                   input int order, input logic [3:0] strobe, output longint accepted);
        bit address_done;
        bit data_done;
        bit address_up;
        bit data_up;
        @(posedge axil_clk);
        #(DRIVE_DELAY);
        address_done = 1'b0;
        data_done = 1'b0;
        address_up = (order != 2);
        data_up = (order != 1);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_awvalid = address_up;
        s_axil_wvalid = data_up;
        while (!(address_done && data_done)) begin
            @(posedge axil_clk);
            if (address_up && s_axil_awready) begin
                address_done = 1'b1;
                address_up = 1'b0;
            end
            if (data_up && s_axil_wready) begin
                data_done = 1'b1;
                data_up = 1'b0;
            end
            if (order == 1 && address_done && !data_done) begin
                data_up = 1'b1;
            end
            if (order == 2 && data_done && !address_done) begin
                address_up = 1'b1;
            end
            accepted = axil_cycle;
            #(DRIVE_DELAY);
            s_axil_awvalid = address_up;
            s_axil_wvalid = data_up;
        end
        s_axil_bready = 1'b1;
        do begin
            @(posedge axil_clk);
        end while (!s_axil_bvalid);
        if (s_axil_bresp != 2'b00) begin
            fail($sformatf("write of %h: bresp %0d", address, s_axil_bresp));
        end
        if (address == REG_IRQ_STATUS) begin
            expected_irq_status &= ~data[2:0];
        end
        if (address == REG_IRQ_ENABLE) begin
            irq_enable_value = data[2:0];
        end
        if (address == REG_CTRL) begin
            ctrl_enable = data[0];
        end
        if (address == REG_COUNT_CLEAR && data[0]) begin
            expected_done = 0;
            expected_dropped = 0;
            expected_parity_fails = 0;
        end
        #(DRIVE_DELAY);
        s_axil_bready = 1'b0;
    endtask

    // With at_once set the read is offered at the current time instead of
    // after the next edge.
    task automatic reg_read_timed(input logic [7:0] address, output logic [31:0] data,
                                  output longint accepted, input bit at_once = 1'b0);
        if (!at_once) begin
            @(posedge axil_clk);
            #(DRIVE_DELAY);
        end
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        do begin
            @(posedge axil_clk);
        end while (!s_axil_arready);
        accepted = axil_cycle;
        resets_at_read = {axil_rst_n, dmd_rst_n, rst_n};
        #(DRIVE_DELAY);
        s_axil_arvalid = 1'b0;
        do begin
            @(posedge axil_clk);
        end while (!s_axil_rvalid);
        data = s_axil_rdata;
        if (s_axil_rresp != 2'b00) begin
            fail($sformatf("read of %h: rresp %0d", address, s_axil_rresp));
        end
        #(DRIVE_DELAY);
        s_axil_rready = 1'b0;
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        longint accepted;
        reg_read_timed(address, data, accepted);
    endtask

    task automatic reg_check(input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) != (expected & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
        end
    endtask

    // SEQUENCE HELPERS
    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_dmd(input int cycles);
        repeat (cycles) @(posedge dmd_clk);
    endtask

    task automatic wait_beats_taken(input int transfer, input int beats);
        while (transfer_beats_taken[transfer] < beats) begin
            @(posedge dmd_clk);
        end
    endtask

    task automatic wait_input_idle();
        while (source_queue.size() > 0 || source_presenting) begin
            @(posedge dmd_clk);
        end
    endtask

    // Waits until every queued beat has been taken and every expected frame
    // has come out, then gives a stray output time to show.
    task automatic wait_drained();
        wait_input_idle();
        while (expected_transfers.size() > 0 || sink_beat != 0) begin
            @(posedge clk);
        end
        wait_clk(64);
    endtask

    // Pauses the source between beats so that nothing is held on the port.
    task automatic pause_source();
        @(negedge dmd_clk);
        source_pause = 1'b1;
        while (source_presenting) begin
            @(posedge dmd_clk);
        end
        @(negedge dmd_clk);
    endtask

    task automatic flush_source();
        source_queue.delete();
        source_queue_transfer.delete();
    endtask

    task automatic check_counters(input string what);
        reg_check(REG_FRAMES_DONE, 32'(expected_done), '1, {what, ": FRAMES_DONE"});
        reg_check(REG_FRAMES_DROPPED, 32'(expected_dropped), '1, {what, ": FRAMES_DROPPED"});
        reg_check(REG_PARITY_FAILS, 32'(expected_parity_fails), '1, {what, ": PARITY_FAILS"});
        reg_check(REG_IRQ_STATUS, {29'd0, expected_irq_status}, 32'h7, {what, ": IRQ_STATUS"});
        @(posedge axil_clk);
        if (irq !== |(expected_irq_status & irq_enable_value)) begin
            fail($sformatf("%s: irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq,
                expected_irq_status, irq_enable_value));
        end
    endtask

    // Asserts a reset between edges of its clock, as it may come from outside.
    task automatic pulse_reset(input int which, input int cycles);
        case (which)
            0: begin
                @(posedge clk);
                #(clk_period_ns * 0.3);
                rst_n = 1'b0;
                repeat (cycles) @(posedge clk);
                #(clk_period_ns * 0.6);
                rst_n = 1'b1;
            end
            1: begin
                @(posedge dmd_clk);
                #2.1;
                dmd_rst_n = 1'b0;
                repeat (cycles) @(posedge dmd_clk);
                #9.7;
                dmd_rst_n = 1'b1;
            end
            default: begin
                @(posedge axil_clk);
                #(clk_period_ns * 1.4);
                axil_rst_n = 1'b0;
                repeat (cycles) @(posedge axil_clk);
                #(clk_period_ns * 0.5);
                axil_rst_n = 1'b1;
            end
        endcase
    endtask

    // INPUT PENDING
    // Reads STATUS while the input has stalled with the FIFO full, so a word
    // certainly waits and input_pending must read 1.
    task automatic check_pending_stalled(input string what);
        logic [31:0] data;
        realtime start;
        start = $realtime;
        reg_read(REG_STATUS, data);
        if (ready_seen_time >= start) begin
            fail({"bench error: the input stall ended during the STATUS read ", what});
        end else if (!data[9]) begin
            fail($sformatf("STATUS %s: reads %h, input_pending expected 1", what, data));
        end
    endtask

    // Once the flush runs, input_pending stays 0 until a beat is taken again,
    // so a read that returns after such a beat proves nothing.
    function automatic void check_pending_clear(logic [31:0] data, logic [31:0] mask,
                                                realtime flush_from, string what);
        if (beat_taken_time > flush_from) begin
            fail({"bench error: a beat was taken before the read of STATUS ", what, " returned"});
        end else if ((data & mask) != 32'd0) begin
            fail($sformatf("STATUS %s: reads %h, expected 0 (mask %h)", what, data, mask));
        end
    endfunction

    // Reads STATUS during a reset of clk (0) or dmd_clk (1), and again as the
    // first access after its release. The flush has begun four dmd_clk and
    // four clk cycles after the reset falls, and the read waits two clk cycles
    // more, as for any clk data.
    task automatic check_pending_reset(input int which, input logic [31:0] mask, input string what);
        logic [31:0] data;
        longint accepted;
        realtime flush_from;
        if (which == 0) begin
            @(negedge rst_n);
        end else begin
            @(negedge dmd_rst_n);
        end
        wait_dmd(4);
        wait_clk(6);
        flush_from = $realtime;
        reg_read_timed(REG_STATUS, data, accepted);
        if (resets_at_read[which]) begin
            fail({"bench error: the STATUS read during ", what, " was accepted after its release"});
        end
        check_pending_clear(data, mask, flush_from, {"during ", what});

        if (which == 0 && !rst_n) begin
            @(posedge rst_n);
        end
        if (which == 1 && !dmd_rst_n) begin
            @(posedge dmd_rst_n);
        end
        reg_read_timed(REG_STATUS, data, accepted);
        check_pending_clear(data, mask, flush_from, {"right after ", what});
    endtask

    // Lets the beats of a frame that waits for a core in one at a time and
    // reads STATUS after each. Returns the number of the frame's beats taken
    // when input_pending first reads 1, or -1 if the input stalls first.
    task automatic step_stalled_frame(input int transfer, output int pending_at);
        logic [31:0] data;
        int idle;
        pending_at = -1;
        while (pending_at < 0) begin
            @(negedge dmd_clk);
            source_pause = 1'b0;
            @(posedge dmd_clk);
            @(negedge dmd_clk);
            source_pause = 1'b1;
            idle = 0;
            while (source_presenting && idle < 300) begin
                @(posedge dmd_clk);
                idle++;
            end
            if (source_presenting) begin
                return;
            end
            wait_clk(32);
            reg_read(REG_STATUS, data);
            if (data[9]) begin
                pending_at = transfer_beats_taken[transfer];
            end
        end
    endtask

    // Lets the first beats of a frame in one at a time, each after STATUS has
    // shown the read side empty, and reads STATUS so that the read is accepted
    // at the third clk edge after the beat. Edges are counted from the first
    // clk edge at least SETUP_MARGIN after the dmd_clk edge that took the
    // beat. Only a beat whose third edge is also an axil_clk edge is judged.
    localparam int      RISE_BEATS = 24;
    localparam int      RISE_JUDGED_MIN = 8;
    localparam realtime SETUP_MARGIN = 1.0;

    task automatic check_pending_rise(input string what);
        logic [31:0] data;
        longint accepted;
        longint expected;
        realtime released;
        realtime taken;
        realtime first_edge;
        bit first_on_axil;
        bit empty;
        int waited;
        int judged;
        judged = 0;
        for (int beat = 0; beat < RISE_BEATS; beat++) begin
            reg_read(REG_STATUS, data);
            empty = !data[9];

            // one beat offered
            @(negedge dmd_clk);
            source_pause = 1'b0;
            released = $realtime;
            @(posedge dmd_clk);
            @(negedge dmd_clk);
            source_pause = 1'b1;

            // The beat is looked for at falling clk edges, so the latest rising
            // edge is either the first at or after it or the one before it.
            waited = 0;
            do begin
                @(negedge clk);
                waited++;
            end while (beat_taken_time <= released && waited < 400);
            if (beat_taken_time <= released) begin
                fail({"bench error: a beat let in ", what, " was not taken"});
                return;
            end
            taken = beat_taken_time;
            first_edge = clk_rise_time;
            first_on_axil = axil_edge;
            if (first_edge < taken) begin
                first_edge += clk_period_ns;
                first_on_axil = !first_on_axil;
            end

            // The read is offered half a clk cycle after the first edge, so the
            // next axil_clk edge is the third.
            if (empty && first_on_axil && first_edge - taken >= SETUP_MARGIN) begin
                if (first_edge > $realtime) begin
                    @(negedge clk);
                end
                expected = axil_cycle + 1;
                reg_read_timed(REG_STATUS, data, accepted, 1'b1);
                if (accepted != expected) begin
                    fail($sformatf("bench error: the STATUS read %s was accepted at axil_clk edge %0d, not %0d",
                        what, accepted, expected));
                end else begin
                    judged++;
                    if (!data[9]) begin
                        fail($sformatf("STATUS %s: reads %h at the third clk edge after the beat taken at %0.3f ns, input_pending expected 1",
                            what, data, taken));
                    end
                end
            end
            wait_clk(6);
        end
        $display("input_pending judged at the third clk edge for %0d of %0d beats %s", judged, RISE_BEATS, what);
        if (judged < RISE_JUDGED_MIN) begin
            fail($sformatf("bench error: input_pending judged for %0d beats %s, fewer than %0d",
                judged, what, RISE_JUDGED_MIN));
        end
    endtask

    // RUN: ONE RATE
    // The second v3-error frame goes last, so that it queues behind the
    // first one and not behind a slow frame.
    task automatic run_rate(input string name, input int expected_rate, input bit with_v3err = 1'b0);
        int first;
        int v3err;
        int transfer;
        if (with_v3err) begin
            load_case("v3err", '{"i10o1e1"}, v3err);
            transfer = send_frame(v3err, "i10o1e1");
        end
        load_case(name, '{"i10o1e1"}, first);
        for (int frame = first; frame < lib_first.size(); frame++) begin
            if (lib_rate[frame] != expected_rate) begin
                fail($sformatf("%s is at rate %s", lib_name[frame], rate_text(lib_rate[frame])));
            end
            transfer = send_frame(frame, "i10o1e1");
        end
        if (with_v3err) begin
            transfer = send_frame(v3err + 1, "i10o1e1");
        end
        wait_drained();
        check_counters(name);
        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS when idle");
    endtask

    // RUN: BACK-PRESSURE
    // Waits until the input has stalled in the given frame, which shows that
    // no core can take a frame and the input FIFO is full. Stray beats taken
    // since the FIFO was last emptied may still be in it.
    task automatic wait_input_stall(input int transfer, input int stray, input string what);
        int idle;
        idle = 0;
        while (idle < 300) begin
            @(posedge dmd_clk);
            idle = (source_presenting && !s_axis_tready) ? idle + 1 : 0;
            if (transfer_beats_taken[transfer] >= lib_length[transfer_frame[transfer]]) begin
                fail($sformatf("bench error: %s was taken in whole, so the input never stalled", what));
                return;
            end
        end
        $display("input stalled %s with %0d beats taken", what, transfer_beats_taken[transfer] + stray);
        if (transfer_beats_taken[transfer] + stray < 32) begin
            fail($sformatf("input stalled %s after %0d beats, short of the 32 that the FIFO holds",
                what, transfer_beats_taken[transfer] + stray));
        end
    endtask

    task automatic run_backpressure();
        int noisy;
        int settings;
        int transfer;
        load_case("noisy", '{"i10o1e1"}, noisy);
        load_case("settings", '{"i1o1e0"}, settings);
        source_gap_percent = 40;
        sink_ready_percent = 45;

        // Every frame is a multiple of 32 beats, so 20 stray beats move the
        // FIFO pointers off that boundary for the rest of the run.
        send_part(settings, 0, 20, 1'b0, -1, -1);

        // A slow frame first, then one-iteration frames. Each core finishes
        // one of them early and must hold it behind the slow frame while the
        // next waits in its other channel half.
        transfer = send_frame(noisy, "i10o1e1");
        wait_beats_taken(transfer, 100);
        write_settings(1, 1, 1'b0);
        for (int index = 0; index < 10; index++) begin
            transfer = send_frame(settings + index % 4, "i1o1e0");
        end

        // With every channel half taken, the next frame fills the input FIFO
        // and stays there. A dmd_clk reset then drops it.
        transfer = send_frame(settings + 2, "i1o1e0");
        wait_input_stall(transfer, 0, "before the dmd_clk reset");
        check_pending_stalled("before the dmd_clk reset");
        fork
            pulse_reset(1, 16);
            begin
                @(negedge dmd_rst_n);
                flush_source();
                if (input_state == INPUT_FRAME) begin
                    drop_event();
                end
                input_state = INPUT_IDLE;
            end
            check_pending_reset(1, 32'h200, "the dmd_clk reset with the FIFO full");
        join

        // The FIFO fills again behind the slow frame and drains once it ends.
        send_part(settings, 40, 20, 1'b0, -1, -1);
        transfer = send_frame(settings + 3, "i1o1e0");
        wait_input_stall(transfer, 20, "after the dmd_clk reset");
        check_pending_stalled("after the dmd_clk reset");
        wait_drained();
        sink_ready_percent = 100;
        check_counters("backpressure");
    endtask

    // RUN: MALFORMED FRAMES
    task automatic run_malformed();
        int r12;
        int r23;
        int r45;
        int v3err;
        int transfer;
        load_case("v3err", '{"i10o1e1"}, v3err);
        load_case("r12", '{"i10o1e1"}, r12);
        load_case("r23", '{"i10o1e1"}, r23);
        load_case("r45", '{"i10o1e1"}, r45);
        reg_write(REG_IRQ_ENABLE, 32'h2);

        // beats outside a frame
        send_part(r12, 1, 3, 1'b0, -1, 1);
        send_part(r12, 10, 2, 1'b0, -1, -1);

        // short, tlast at beat 200 of 256, then a one-beat frame
        send_part(r12, 0, 200, 1'b1, -1, 199);
        send_part(r12 + 1, 0, 1, 1'b1, -1, 0);
        transfer = send_frame(v3err, "i10o1e1");

        // long, no tlast at beat 160 and five more beats up to tlast
        send_part(r45, 0, 165, 1'b1, -1, 164);

        // rate code 3, ended by tlast
        send_part(r12 + 1, 0, 41, 1'b1, 3, 40);

        // rate 2/3 header with the length of a rate 4/5 frame
        send_part(r23 + 1, 0, 160, 1'b1, -1, 159);

        // restarted, a new frame begins at beat 100. This good frame shares
        // a core with the first one, so it is the other short v3-error frame.
        send_part(r23 + 1, 0, 100, 1'b1, -1, -1);
        transfer = send_frame(v3err + 1, "i10o1e1");

        // rate code 3, ended by a new frame
        send_part(r45 + 2, 0, 10, 1'b1, 3, -1);
        transfer = send_frame(r23 + 2, "i10o1e1");

        // long with no tlast at all, ended by a new frame whose later beats
        // carry other rate codes, which must be ignored
        send_part(r23, 0, 195, 1'b1, -1, -1);
        transfer = send_frame(r45 + 2, "i10o1e1", -1, 1'b1);

        wait_drained();
        check_counters("malformed");
        if (expected_dropped != 8) begin
            fail($sformatf("bench error: %0d drops counted by the bench, 8 built", expected_dropped));
        end
    endtask

    // RUN: SETTINGS AT DISPATCH
    task automatic check_reset_values(input string what);
        reg_check(REG_ID, ID_VALUE, '1, {what, ": ID"});
        reg_check(REG_CTRL, 32'h3, 32'h3, {what, ": CTRL"});
        reg_check(REG_MAX_ITER, 32'd10, 32'h1F, {what, ": MAX_ITER"});
        reg_check(REG_OFFSET, 32'd1, 32'h3, {what, ": OFFSET"});
        reg_check(REG_IRQ_ENABLE, 32'd0, 32'h7, {what, ": IRQ_ENABLE"});
        reg_check(REG_REVISION, REVISION_VALUE, '1, {what, ": REVISION"});
    endtask

    task automatic write_settings(input int max_iter, input int offset, input bit early_stop);
        reg_write(REG_MAX_ITER, 32'(max_iter));
        reg_write(REG_OFFSET, 32'(offset));
        reg_write(REG_CTRL, {30'd0, early_stop, 1'b1});
    endtask

    task automatic run_settings();
        int settings;
        int transfer;
        logic [31:0] data;
        longint accepted;

        load_case("settings", '{"i10o1e1", "i3o2e0", "i20o0e0", "i1o1e0"}, settings);

        // A drop and frame-done events set IRQ_STATUS before the AXI4-Lite reset, which must keep it.
        reg_write(REG_IRQ_ENABLE, 32'h3);
        send_part(settings, 0, 12, 1'b1, -1, 11);

        // Each frame's settings are written while the previous frame streams in,
        // after a first write of other values that must reach neither frame.
        transfer = send_frame(settings, "i10o1e1");
        wait_beats_taken(transfer, 100);
        write_settings(7, 3, 1'b0);
        wait_beats_taken(transfer, 256);
        write_settings(3, 2, 1'b0);

        transfer = send_frame(settings + 1, "i3o2e0");
        wait_beats_taken(transfer, 100);
        reg_write(REG_MAX_ITER, 32'd20, 1);
        reg_write(REG_OFFSET, 32'd0, 2);

        transfer = send_frame(settings + 2, "i20o0e0");
        wait_beats_taken(transfer, 100);
        // MAX_ITER of 0 is taken as 1, and the write has no strobe.
        reg_write(REG_MAX_ITER, 32'd0, 0, 4'h0);
        reg_write(REG_OFFSET, 32'd1);

        transfer = send_frame(settings + 3, "i1o1e0");
        wait_beats_taken(transfer, 100);
        write_settings(3, 2, 1'b0);

        // An AXI4-Lite reset during the next frame, with a write address in
        // flight, leaves that frame's settings. A read is offered as the reset
        // ends and must return the reset value of MAX_ITER. The input pauses in
        // that frame first, so that input_pending is known to be 0 across the
        // reset.
        transfer = send_frame(settings, "i3o2e0");
        wait_beats_taken(transfer, 100);
        pause_source();
        wait_clk(64);
        reg_check(REG_STATUS, 32'h100, 32'h300, "STATUS with the input paused in a frame");
        @(posedge axil_clk);
        #(DRIVE_DELAY);
        s_axil_awaddr = REG_IRQ_ENABLE;
        s_axil_awvalid = 1'b1;
        fork
            pulse_reset(2, 5);
            begin
                @(negedge axil_rst_n);
                s_axil_awvalid = 1'b0;
                irq_enable_value = 3'd0;
                ctrl_enable = 1'b1;
                @(posedge axil_rst_n);
                reg_read_timed(REG_MAX_ITER, data, accepted, 1'b1);
                if (data[4:0] != 5'd10) begin
                    fail($sformatf("MAX_ITER reads %0d right after the AXI4-Lite reset", data[4:0]));
                end
                reg_check(REG_STATUS, 32'h100, 32'h300, "STATUS right after the AXI4-Lite reset");
            end
        join
        check_reset_values("after the AXI4-Lite reset");
        source_pause = 1'b0;
        wait_beats_taken(transfer, 256);
        transfer = send_frame(settings + 1, "i10o1e1");
        wait_drained();
        check_counters("settings");
    endtask

    // RUN: REGISTERS AND EVENTS
    task automatic run_registers();
        int checkpair;
        int settings;
        int first;
        int held;
        int transfer;
        logic [31:0] data;
        longint write_edge;
        longint read_edge;

        load_case("checkpair", '{"i10o1e1"}, checkpair);
        load_case("settings", '{"i1o1e0"}, settings);

        // register file at rest
        check_reset_values("after reset");
        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS after reset");
        reg_check(REG_COUNT_CLEAR, 32'd0, '1, "COUNT_CLEAR");
        reg_check(REG_UNDEFINED, 32'd0, '1, "undefined address 0x30");
        reg_check(8'hFC, 32'd0, '1, "undefined address 0xFC");
        reg_write(REG_UNDEFINED, 32'hFFFF_FFFF);
        reg_check(REG_UNDEFINED, 32'd0, '1, "undefined address 0x30 after a write");
        reg_write(REG_ID, 32'h1234_5678);
        reg_write(REG_FRAMES_DONE, 32'h55);
        reg_check(REG_ID, ID_VALUE, '1, "ID after a write");
        reg_write(REG_REVISION, 32'hFFFF_FFFF);
        reg_check(REG_REVISION, REVISION_VALUE, '1, "REVISION after writing all ones");
        reg_write(REG_REVISION, 32'h0);
        reg_check(REG_REVISION, REVISION_VALUE, '1, "REVISION after writing zero");
        check_counters("after reset");

        // write orders, strobes and unaligned addresses
        reg_write(REG_IRQ_ENABLE, 32'h5, 1);
        reg_check(REG_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE written address first");
        reg_write(REG_IRQ_ENABLE, 32'h2, 2);
        reg_check(REG_IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE written data first");
        reg_write(REG_IRQ_ENABLE, 32'h6, 0, 4'h0);
        reg_check(REG_IRQ_ENABLE, 32'h6, 32'h7, "IRQ_ENABLE written with no strobe");
        reg_write(REG_IRQ_ENABLE | 8'h3, 32'h1);
        reg_check(REG_IRQ_ENABLE | 8'h2, 32'h1, 32'h7, "IRQ_ENABLE at an unaligned address");

        // A read and a write offered together to one address. A read taken
        // after the write may see either value, since only a read taken
        // before or with the write is fixed.
        fork
            reg_write_timed(REG_IRQ_ENABLE, 32'h3, 0, 4'hF, write_edge);
            reg_read_timed(REG_IRQ_ENABLE, data, read_edge);
        join
        if (read_edge <= write_edge && data[2:0] != 3'h1) begin
            fail($sformatf("IRQ_ENABLE read at edge %0d with the write at %0d returned %0d", read_edge, write_edge, data[2:0]));
        end
        reg_check(REG_IRQ_ENABLE, 32'h3, 32'h7, "IRQ_ENABLE after the read and write");

        // Six frames: two pairs finish on either phase of clk, each pair with
        // one frame stopped after one iteration with bad parity, and the last
        // two are held at their last beat to meet register writes. The
        // one-iteration frames go first, so that the held frames find their
        // cores idle.
        reg_write(REG_IRQ_ENABLE, 32'h7);
        write_settings(1, 1, 1'b0);
        source_pause = 1'b1;
        first = send_frame(settings, "i1o1e0", 0);

        // input_pending as single beats arrive
        check_pending_rise("as the first frame's beats arrive");
        source_pause = 1'b0;

        // CTRL.enable cleared in a frame holds it at a beat boundary
        wait_beats_taken(first, 60);
        reg_write(REG_CTRL, 32'h0);
        wait_dmd(8);
        input_blocked = 1'b1;
        wait_dmd(300);
        reg_check(REG_STATUS, 32'h100, 32'h300, "STATUS input frame open while enable is 0");
        input_blocked = 1'b0;
        reg_write(REG_CTRL, 32'h1);

        wait_beats_taken(first, 100);
        transfer = send_frame(settings + 1, "i1o1e0", 1);
        wait_beats_taken(transfer, 100);
        write_settings(10, 1, 1'b1);
        transfer = send_frame(checkpair + 1, "i10o1e1", 0);
        wait_beats_taken(transfer, 100);
        transfer = send_frame(checkpair, "i10o1e1", 1);
        held = send_frame(checkpair, "i10o1e1");
        transfer = send_frame(checkpair + 1, "i10o1e1");
        transfer_hold_last[held] = 1'b1;
        transfer_hold_last[held + 1] = 1'b1;

        wait_beats_taken(held + 1, 256);
        wait_clk(200);
        reg_read(REG_STATUS, data);
        if (data[3:0] == 4'd0 || data[8]) begin
            fail($sformatf("STATUS is %h while frames decode and no frame is open", data));
        end

        // events on both phases
        while (!(expected_transfers.size() > 0 && expected_transfers[0] == held && sink_beat == 31)) begin
            @(posedge clk);
        end
        wait_clk(16);
        check_counters("events on both phases");

        // COUNT_CLEAR against a frame-done event
        fork
            reg_write(REG_COUNT_CLEAR, 32'h1);
            begin
                while (!(s_axil_awvalid && s_axil_awready)) begin
                    @(posedge clk);
                end
                transfer_hold_last[held] = 1'b0;
            end
        join
        while (!(expected_transfers.size() > 0 && expected_transfers[0] == held + 1 && sink_beat == 31)) begin
            @(posedge clk);
        end
        wait_clk(16);
        reg_read(REG_FRAMES_DONE, data);
        if (data > 1) begin
            fail($sformatf("FRAMES_DONE is %0d after COUNT_CLEAR met one frame-done event", data));
        end
        expected_done = data;
        check_counters("COUNT_CLEAR against a frame-done event");

        // RW1C against a frame-done event
        fork
            reg_write(REG_IRQ_STATUS, 32'h1);
            begin
                while (!(s_axil_awvalid && s_axil_awready)) begin
                    @(posedge clk);
                end
                wait_clk(1);
                transfer_hold_last[held + 1] = 1'b0;
            end
        join
        wait_drained();
        reg_read(REG_IRQ_STATUS, data);
        expected_irq_status[0] = data[0];
        check_counters("RW1C against a frame-done event");

        // RW1C and irq
        reg_write(REG_IRQ_STATUS, 32'h1);
        check_counters("IRQ_STATUS bit 0 cleared");
        reg_write(REG_IRQ_ENABLE, 32'h1);
        check_counters("IRQ_ENABLE bit 0 only");
        reg_write(REG_IRQ_STATUS, 32'h4);
        check_counters("IRQ_STATUS cleared");
        send_part(checkpair, 0, 20, 1'b1, -1, 19);
        wait_drained();
        check_counters("drop with its interrupt disabled");
        reg_write(REG_IRQ_ENABLE, 32'h2);
        check_counters("drop with its interrupt enabled");
        reg_write(REG_IRQ_STATUS, 32'h2);
        check_counters("drop cleared");
        reg_write(REG_COUNT_CLEAR, 32'h1);
        check_counters("after COUNT_CLEAR");
        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS when idle");
    endtask

    // RUN: RESET OF clk
    // Both reset runs decode one iteration a frame, since only the traffic
    // around the reset matters.
    task automatic run_reset_clk();
        int settings;
        int transfer;
        load_case("settings", '{"i1o1e0"}, settings);
        reg_write(REG_IRQ_ENABLE, 32'h7);
        write_settings(1, 1, 1'b0);
        send_part(settings, 0, 30, 1'b1, -1, 29);
        wait_drained();
        check_counters("before the clk reset");

        // one frame half sent out, the next half taken in
        sink_ready_percent = 10;
        transfer = send_frame(settings, "i1o1e0");
        while (transfer_first_output[transfer] < 0) begin
            @(posedge clk);
        end
        transfer = send_frame(settings + 1, "i1o1e0");
        wait_beats_taken(transfer, 100);
        if (sink_beat == 0) begin
            fail("bench error: no output in flight when the clk reset came");
        end

        // The input keeps streaming into the reset, so beats are on their way
        // through the FIFO when it falls.
        fork
            pulse_reset(0, 24);
            begin
                @(negedge rst_n);
                input_ignore = 1'b1;
                sink_ignore = 1'b1;
                flush_source();
                expected_transfers.delete();
                sink_beat = 0;
                input_state = INPUT_IDLE;
                expected_done = 0;
                expected_dropped = 0;
                expected_parity_fails = 0;
                expected_irq_status = 3'd0;

                // The next frame is offered and tready is high as the reset ends.
                @(posedge rst_n);
                input_ignore = 1'b0;
                sink_ignore = 1'b0;
                sink_ready_percent = 100;
                transfer = send_frame(settings + 2, "i1o1e0");
                transfer = send_frame(settings + 3, "i1o1e0");
            end
            check_pending_reset(0, 32'h30F, "the clk reset");
        join
        reg_check(REG_REVISION, REVISION_VALUE, '1, "REVISION right after the clk reset");
        check_counters("right after the clk reset");
        reg_check(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE kept through the clk reset");
        wait_drained();
        check_counters("after the clk reset");
    endtask

    // RUN: RESET OF dmd_clk
    task automatic run_reset_dmd();
        int settings;
        int transfer;
        load_case("settings", '{"i1o1e0"}, settings);
        write_settings(1, 1, 1'b0);

        // a frame decoding and being sent out slowly, the next one half taken in
        sink_ready_percent = 5;
        transfer = send_frame(settings, "i1o1e0");
        transfer = send_frame(settings + 1, "i1o1e0");
        while (transfer_first_output[transfer - 1] < 0) begin
            @(posedge clk);
        end
        transfer = send_frame(settings + 2, "i1o1e0");
        wait_beats_taken(transfer, 100);
        if (sink_beat == 0) begin
            fail("bench error: no output in flight when the dmd_clk reset came");
        end

        // The input keeps streaming into the reset, as for the clk reset.
        fork
            pulse_reset(1, 16);
            begin
                @(negedge dmd_rst_n);
                source_pause = 1'b1;
                flush_source();
                if (input_state == INPUT_FRAME) begin
                    drop_event();
                end
                input_state = INPUT_IDLE;
                transfer = send_frame(settings + 3, "i1o1e0");
                transfer = send_frame(settings, "i1o1e0");
                // A beat offered before the reset acts may be lost with the
                // FIFO, so the next frame waits for the release.
                @(posedge dmd_rst_n);
                source_pause = 1'b0;
            end
            check_pending_reset(1, 32'h200, "the dmd_clk reset");
        join
        sink_ready_percent = 60;
        wait_drained();
        check_counters("after the dmd_clk reset");
    endtask

    // RUN: RESET ENTRY
    // Each reset falls at a random phase while its port is offered a transfer
    // at every edge. The logs hold the ports as sampled at each edge, before
    // the edge acts, and are judged once the reset has ended.
    localparam int ENTRY_RESETS = 16;

    bit         entry_logging;
    realtime    dmd_log_time [$];
    bit         dmd_log_valid [$];
    bit         dmd_log_ready [$];
    realtime    clk_log_time [$];
    bit         clk_log_output [$];       // m_axis_tvalid
    bit         clk_log_taken [$];        // m_axis_tvalid and m_axis_tready
    bit         clk_log_irq [$];
    realtime    axil_log_time [$];
    logic [2:0] axil_log_valid [$];       // awvalid, wvalid, arvalid
    logic [2:0] axil_log_ready [$];       // awready, wready, arready
    logic [1:0] axil_log_response [$];    // bvalid, rvalid

    always @(posedge dmd_clk) begin
        if (entry_logging) begin
            dmd_log_time.push_back($realtime);
            dmd_log_valid.push_back(s_axis_tvalid);
            dmd_log_ready.push_back(s_axis_tready);
        end
    end

    always @(posedge clk) begin
        if (entry_logging) begin
            clk_log_time.push_back($realtime);
            clk_log_output.push_back(m_axis_tvalid);
            clk_log_taken.push_back(m_axis_tvalid && m_axis_tready);
            clk_log_irq.push_back(irq);
        end
    end

    always @(posedge axil_clk) begin
        if (entry_logging) begin
            axil_log_time.push_back($realtime);
            axil_log_valid.push_back({s_axil_awvalid, s_axil_wvalid, s_axil_arvalid});
            axil_log_ready.push_back({s_axil_awready, s_axil_wready, s_axil_arready});
            axil_log_response.push_back({s_axil_bvalid, s_axil_rvalid});
        end
    end

    function automatic void start_entry_log();
        dmd_log_time.delete();
        dmd_log_valid.delete();
        dmd_log_ready.delete();
        clk_log_time.delete();
        clk_log_output.delete();
        clk_log_taken.delete();
        clk_log_irq.delete();
        axil_log_time.delete();
        axil_log_valid.delete();
        axil_log_ready.delete();
        axil_log_response.delete();
        entry_logging = 1'b1;
    endfunction

    // Index of the first logged edge later than a moment.
    function automatic int edge_after(realtime times [$], realtime moment);
        foreach (times[i]) begin
            if (times[i] > moment) begin
                return i;
            end
        end
        return times.size();
    endfunction

    // Waits a random time inside one period after an edge, never on an edge.
    task automatic random_phase(input int period_ps);
        #(real'($urandom_range(period_ps - 1, 1)) * 0.001);
    endtask

    // Offers the start of a frame with no end and returns once a random
    // number of its beats has been taken, so the input runs at full rate.
    task automatic stream_into_reset(input int frame);
        int target;
        send_part(frame, 0, 64, 1'b1, -1, -1);
        target = beats_taken + int'($urandom_range(28, 6));
        while (beats_taken < target) begin
            @(posedge dmd_clk);
        end
    endtask

    // Three beats outside any frame follow the one on the port. That beat and
    // the first filler cover the two edges at which the input may still take a
    // beat, and the others stay offered through the reset. The spare filler
    // keeps the next frame's first beat out of a design that takes one beat
    // too many.
    task automatic offer_fillers(input int frame);
        flush_source();
        send_part(frame, 100, 3, 1'b0, -1, -1);
    endtask

    // ENTRY TOTALS
    int entry_resets;
    int core_early;            // beats taken after rst_n fell, before the clk domain entered reset
    int core_late;             // beats taken once the clk domain was in reset
    int core_ready_high;       // dmd_clk edges from the third after the fall with s_axis_tready high
    int core_output_misses;    // resets at which m_axis_tvalid fell at another edge
    int core_irq_misses;       // resets at which irq fell outside its window
    int input_early;           // beats taken at the first two dmd_clk edges after dmd_rst_n fell
    int input_late;            // beats taken from the third edge
    int register_early;        // transfers taken at the first two axil_clk edges after axil_rst_n fell
    int register_late;         // transfers taken from the third edge
    int register_response_high;    // axil_clk edges from the fourth with bvalid or rvalid high

    function automatic bit full_rate_before(int first, string what);
        if (first < 4) begin
            fail({"bench error: the log starts too late before ", what});
            return 1'b0;
        end
        for (int i = first - 4; i < first; i++) begin
            if (!(dmd_log_valid[i] && dmd_log_ready[i])) begin
                fail({"bench error: the input was not at full rate before ", what});
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // RST_N
    // The clk domain is in reset from the clk edge before the one at which
    // m_axis_tvalid falls with m_axis_tready low. It must fall at the third clk
    // edge after the second dmd_clk edge after rst_n falls, or at the second if
    // a clk edge coincides with that dmd_clk edge. irq falls with IRQ_STATUS,
    // from the same edge to one axil_clk cycle later.
    task automatic judge_core_reset(input int index, input realtime fall, input realtime rise);
        int      first_dmd;
        int      release_dmd;
        int      next_clk;
        bit      tied;
        int      expected;
        int      first_clk;
        int      release_clk;
        int      fell;
        int      irq_fell;
        int      early;
        int      late;
        int      ready_high;
        realtime entered;
        realtime window_end;
        string   note;

        first_dmd = edge_after(dmd_log_time, fall);
        release_dmd = edge_after(dmd_log_time, rise) + 1;
        if (release_dmd >= dmd_log_time.size()) begin
            fail("bench error: the dmd_clk log ends before the rst_n reset");
            return;
        end
        if (!full_rate_before(first_dmd, "rst_n fell")) begin
            return;
        end
        next_clk = edge_after(clk_log_time, dmd_log_time[first_dmd + 1]);
        tied = (next_clk > 0) && (clk_log_time[next_clk - 1] == dmd_log_time[first_dmd + 1]);
        expected = next_clk + 2;
        release_clk = edge_after(clk_log_time, dmd_log_time[release_dmd]) + 1;
        first_clk = edge_after(clk_log_time, fall);
        if (release_clk >= clk_log_time.size()) begin
            fail("bench error: the clk log ends before the rst_n reset");
            return;
        end
        window_end = clk_log_time[release_clk];
        if (!clk_log_output[first_clk] || !clk_log_irq[first_clk]) begin
            fail("bench error: no output waiting, or irq low, as rst_n fell");
            return;
        end

        fell = -1;
        irq_fell = -1;
        for (int i = first_clk; i < release_clk; i++) begin
            if (clk_log_taken[i]) begin
                fail("bench error: an output beat was taken during the rst_n reset");
                return;
            end
            if (fell < 0 && !clk_log_output[i + 1]) begin
                fell = i;
            end
            if (irq_fell < 0 && !clk_log_irq[i + 1]) begin
                irq_fell = i;
            end
        end
        entered = (fell > 0) ? clk_log_time[fell - 1] : window_end;

        early = 0;
        late = 0;
        ready_high = 0;
        for (int i = first_dmd; i < dmd_log_time.size() && dmd_log_time[i] <= window_end; i++) begin
            if (!dmd_log_valid[i]) begin
                fail("bench error: s_axis_tvalid fell during the rst_n reset");
            end
            if (dmd_log_valid[i] && dmd_log_ready[i]) begin
                if (dmd_log_time[i] >= entered) begin
                    late++;
                end else begin
                    early++;
                end
                if (i >= first_dmd + 2) begin
                    ready_high++;
                end
            end
        end

        note = "";
        if (tied) begin
            note = ", which a clk edge coincides with";
        end
        $display("rst_n reset %0d: %0d beats taken after the fall, %0d once the clk domain was in reset; m_axis_tvalid fell at clk edge %0d and irq at %0d after the second dmd_clk edge%s",
            index, early + late, late, (fell < 0) ? -1 : fell - next_clk + 1,
            (irq_fell < 0) ? -1 : irq_fell - next_clk + 1, note);
        core_early += early;
        core_late += late;
        core_ready_high += ready_high;
        if (!(fell == expected || (tied && fell == expected - 1))) begin
            core_output_misses++;
        end
        if (irq_fell < 0 || irq_fell < expected - int'(tied) || irq_fell > expected + 2) begin
            core_irq_misses++;
        end
    endtask

    // DMD_RST_N
    task automatic judge_input_reset(input int index, input realtime fall, input realtime rise);
        int first;
        int release_edge;
        int early;
        int late;
        first = edge_after(dmd_log_time, fall);
        release_edge = edge_after(dmd_log_time, rise) + 1;
        if (release_edge >= dmd_log_time.size()) begin
            fail("bench error: the dmd_clk log ends before the dmd_rst_n reset");
            return;
        end
        if (!full_rate_before(first, "dmd_rst_n fell")) begin
            return;
        end
        early = 0;
        late = 0;
        for (int i = first; i <= release_edge; i++) begin
            if (!dmd_log_valid[i]) begin
                fail("bench error: s_axis_tvalid fell during the dmd_rst_n reset");
            end
            if (dmd_log_valid[i] && dmd_log_ready[i]) begin
                if (i < first + 2) begin
                    early++;
                end else begin
                    late++;
                end
            end
        end
        $display("dmd_rst_n reset %0d: %0d beats taken at the first two dmd_clk edges, %0d from the third", index, early, late);
        input_early += early;
        input_late += late;
    endtask

    // AXIL_RST_N
    // bvalid and rvalid are registers, so they are judged one edge later than
    // the readies.
    task automatic judge_register_reset(input int index, input realtime fall, input realtime rise);
        int first;
        int release_edge;
        int early;
        int late;
        int response_high;
        int earlier;
        logic [2:0] taken;
        first = edge_after(axil_log_time, fall);
        release_edge = edge_after(axil_log_time, rise) + 1;
        if (first < 4 || release_edge + 1 >= axil_log_time.size()) begin
            fail("bench error: the axil_clk log does not span the axil_rst_n reset");
            return;
        end
        earlier = 0;
        for (int i = first - 4; i < first; i++) begin
            earlier += $countones(axil_log_valid[i] & axil_log_ready[i]);
        end
        if (earlier == 0) begin
            fail("bench error: no register transfer in the four edges before axil_rst_n fell");
        end
        early = 0;
        late = 0;
        response_high = 0;
        for (int i = first; i <= release_edge + 1; i++) begin
            if (i <= release_edge && axil_log_valid[i] != 3'b111) begin
                fail("bench error: a register valid fell during the axil_rst_n reset");
            end
            taken = axil_log_valid[i] & axil_log_ready[i];
            if (i < first + 2) begin
                early += $countones(taken);
            end else if (i <= release_edge) begin
                late += $countones(taken);
            end
            if (i >= first + 3 && axil_log_response[i] != 2'b00) begin
                response_high++;
            end
        end
        $display("axil_rst_n reset %0d: %0d transfers taken at the first two axil_clk edges, %0d from the third, %0d edges with bvalid or rvalid high from the fourth",
            index, early, late, response_high);
        register_early += early;
        register_late += late;
        register_response_high += response_high;
    endtask

    // REGISTER TRAFFIC
    // Writes to an undefined address and reads of ID, with every valid and
    // ready of the master held high.
    bit register_streaming;
    bit register_stopping;
    int register_writes;
    int register_reads;

    always @(posedge axil_clk) begin
        logic [2:0] taken;
        if (register_streaming) begin
            if (s_axil_bvalid && s_axil_bready) begin
                register_writes++;
                if (s_axil_bresp != 2'b00) begin
                    fail($sformatf("write in register traffic: bresp %0d", s_axil_bresp));
                end
            end
            if (s_axil_rvalid && s_axil_rready) begin
                register_reads++;
                if (s_axil_rdata != ID_VALUE || s_axil_rresp != 2'b00) begin
                    fail($sformatf("ID read in register traffic: %h, rresp %0d", s_axil_rdata, s_axil_rresp));
                end
            end
            if (register_stopping) begin
                taken = {s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready, s_axil_arvalid && s_axil_arready};
                #(DRIVE_DELAY);
                if (taken[2]) begin
                    s_axil_awvalid = 1'b0;
                end
                if (taken[1]) begin
                    s_axil_wvalid = 1'b0;
                end
                if (taken[0]) begin
                    s_axil_arvalid = 1'b0;
                end
            end
        end
    end

    // RESETS INTO TRAFFIC
    // Each round resets the input into a frame, lets the next frame through
    // to its last output beat and resets the decoder into another frame while
    // that beat waits. The frame after each dmd_rst_n is therefore also the
    // first after the rst_n before it.
    task automatic entry_rounds(input int settings);
        realtime fall;
        realtime rise;
        int held;
        for (int index = 0; index < ENTRY_RESETS; index++) begin
            // dmd_rst_n
            start_entry_log();
            stream_into_reset(settings + index % 4);
            random_phase(13888);
            fall = $realtime;
            dmd_rst_n = 1'b0;
            offer_fillers(settings);
            if (input_state == INPUT_FRAME) begin
                drop_event();
            end
            input_state = INPUT_IDLE;
            held = send_frame(settings + (index + 1) % 4, "i1o1e0");
            transfer_hold_last[held] = 1'b1;
            repeat ($urandom_range(8, 4)) @(posedge dmd_clk);
            random_phase(13888);
            rise = $realtime;
            dmd_rst_n = 1'b1;
            repeat (4) @(posedge dmd_clk);
            entry_logging = 1'b0;
            judge_input_reset(index, fall, rise);

            while (!(expected_transfers.size() > 0 && expected_transfers[0] == held && sink_beat == 31 && m_axis_tvalid)) begin
                @(posedge clk);
            end
            sink_stopped = 1'b1;

            // rst_n
            start_entry_log();
            stream_into_reset(settings + (index + 2) % 4);
            random_phase(13888);
            fall = $realtime;
            rst_n = 1'b0;
            input_ignore = 1'b1;
            sink_ignore = 1'b1;
            offer_fillers(settings);
            expected_transfers.delete();
            sink_beat = 0;
            input_state = INPUT_IDLE;
            expected_done = 0;
            expected_dropped = 0;
            expected_parity_fails = 0;
            expected_irq_status = 3'd0;
            repeat ($urandom_range(16, 10)) @(posedge clk);
            random_phase(8474);
            rise = $realtime;
            rst_n = 1'b1;
            input_ignore = 1'b0;
            sink_ignore = 1'b0;
            repeat (2) @(posedge dmd_clk);
            repeat (4) @(posedge clk);
            entry_logging = 1'b0;
            sink_stopped = 1'b0;
            judge_core_reset(index, fall, rise);
            entry_resets++;
        end

        held = send_frame(settings, "i1o1e0");
        wait_drained();
        check_counters("after the rst_n and dmd_rst_n resets");
    endtask

    task automatic entry_register_resets();
        realtime fall;
        realtime rise;
        int writes;
        int reads;
        int waited;
        @(posedge axil_clk);
        #(DRIVE_DELAY);
        s_axil_awaddr = REG_UNDEFINED;
        s_axil_wdata = 32'hFFFF_FFFF;
        s_axil_wstrb = 4'hF;
        s_axil_araddr = REG_ID;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_arvalid = 1'b1;
        register_streaming = 1'b1;

        for (int index = 0; index < ENTRY_RESETS; index++) begin
            start_entry_log();
            repeat ($urandom_range(8, 5)) @(posedge axil_clk);
            random_phase(16948);
            fall = $realtime;
            axil_rst_n = 1'b0;
            irq_enable_value = 3'd0;
            ctrl_enable = 1'b1;
            repeat ($urandom_range(8, 4)) @(posedge axil_clk);
            random_phase(16948);
            rise = $realtime;
            axil_rst_n = 1'b1;

            // a write and a read answered after the release
            repeat (3) @(posedge axil_clk);
            writes = register_writes;
            reads = register_reads;
            waited = 0;
            while ((register_writes == writes || register_reads == reads) && waited < 16) begin
                @(posedge axil_clk);
                waited++;
            end
            entry_logging = 1'b0;
            if (register_writes == writes || register_reads == reads) begin
                fail($sformatf("no register write and read answered within 16 axil_clk cycles after axil_rst_n reset %0d", index));
            end
            judge_register_reset(index, fall, rise);
        end

        register_stopping = 1'b1;
        while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || s_axil_bvalid || s_axil_rvalid) begin
            @(posedge axil_clk);
        end
        register_streaming = 1'b0;
        register_stopping = 1'b0;
        #(DRIVE_DELAY);
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
    endtask

    task automatic run_reset_entry();
        int settings;
        load_case("settings", '{"i1o1e0"}, settings);
        reg_write(REG_IRQ_ENABLE, 32'h2);
        write_settings(1, 1, 1'b0);
        entry_rounds(settings);
        entry_register_resets();
        check_counters("after the axil_rst_n resets");

        $display("rst_n: %0d resets, %0d beats taken after the fall, %0d once the clk domain was in reset, %0d dmd_clk edges with s_axis_tready high from the third, m_axis_tvalid off its edge in %0d, irq in %0d",
            entry_resets, core_early + core_late, core_late, core_ready_high, core_output_misses, core_irq_misses);
        $display("dmd_rst_n: %0d resets, %0d beats taken at the first two edges, %0d from the third",
            entry_resets, input_early, input_late);
        $display("axil_rst_n: %0d resets, %0d transfers taken at the first two edges, %0d from the third, %0d responses from the fourth",
            ENTRY_RESETS, register_early, register_late, register_response_high);
        if (core_late != 0) begin
            fail($sformatf("%0d beats taken at s_axis once the clk domain was in reset", core_late));
        end
        if (core_ready_high != 0) begin
            fail($sformatf("s_axis_tready high at %0d dmd_clk edges from the third after rst_n fell", core_ready_high));
        end
        if (core_output_misses != 0) begin
            fail($sformatf("m_axis_tvalid fell off the third clk edge after the rst_n copy in %0d of %0d resets",
                core_output_misses, entry_resets));
        end
        if (core_irq_misses != 0) begin
            fail($sformatf("irq fell outside its window in %0d of %0d rst_n resets", core_irq_misses, entry_resets));
        end
        if (input_late != 0) begin
            fail($sformatf("%0d beats taken at s_axis from the third dmd_clk edge after dmd_rst_n fell", input_late));
        end
        if (register_late != 0) begin
            fail($sformatf("%0d register transfers taken from the third axil_clk edge after axil_rst_n fell", register_late));
        end
        if (register_response_high != 0) begin
            fail($sformatf("bvalid or rvalid high at %0d axil_clk edges from the fourth after axil_rst_n fell", register_response_high));
        end
    endtask

    // RUN: WORKLOAD
    // Sends one frame of each rate, fastest first, and returns their
    // latencies from the last input beat to the first output beat. A frame
    // that shared a core or waited for the output is decoded again alone.
    task automatic measure_latency(input int frames [3], input string label, output longint latency [3]);
        int transfers [3];
        logic [31:0] status;
        bit shared;
        for (int index = 0; index < 3; index++) begin
            transfers[index] = send_frame(frames[index], label);
        end
        wait_input_idle();
        wait_clk(100);
        reg_read(REG_STATUS, status);
        shared = ($countones(status[3:0]) != 3);
        wait_drained();
        for (int index = 0; index < 3; index++) begin
            if (shared || (index > 0 && waited_for_output(transfers[index], transfers[index - 1]))) begin
                transfers[index] = send_frame(frames[index], label);
                wait_drained();
            end
            latency[index] = transfer_first_output[transfers[index]] - transfer_input_end[transfers[index]];
        end
    endtask

    function automatic bit waited_for_output(int transfer, int previous);
        return transfer_first_output[transfer] <= transfer_done[previous] + 2;
    endfunction

    localparam int INTERVAL_LIMIT = 3500;
    localparam int ITERATION_LIMIT = 1400;

    task automatic run_workload();
        int workload;
        int noisy;
        int settings;
        int chosen [3];
        int iterations [3];
        int candidate;
        int others [$];
        int sustained [$];
        int measured [3];
        int stalled;
        int pending_at;
        longint quick [3];
        longint slow [3];
        longint per_iteration;
        longint worst;
        longint interval;
        logic [31:0] status;
        logic [3:0] busy_seen;
        bit polling;

        load_case("workload", '{"i10o1e0", "i10o1e1"}, workload);
        load_case("noisy", '{"i10o1e1"}, noisy);
        load_case("settings", '{"i1o1e0"}, settings);

        // The noisy frames run with early stop off although their results
        // were made with it on. That holds only while they never converge.
        for (int frame = noisy; frame < noisy + 2; frame++) begin
            if (lib_result_iterations[$sformatf("%0d:i10o1e1", frame)] != 10
                || lib_results[result_base(frame, "i10o1e1")][37]) begin
                fail($sformatf("bench error: %s converges, so its result depends on early stop", lib_name[frame]));
                finish_run();
            end
        end

        // ITERATION CYCLES
        // The same frame is decoded with early stop on (n iterations) and off
        // (ten). Its interval from the last input beat to the first output beat
        // then differs by 10 - n iterations, and the fixed delays of input,
        // dispatch and output cancel. Rates go 4/5, 2/3, 1/2 so that the
        // shortest decode comes out first.
        for (int rate = 0; rate < 3; rate++) begin
            chosen[2 - rate] = -1;
            for (int frame = workload; frame < noisy; frame++) begin
                candidate = lib_result_iterations[$sformatf("%0d:i10o1e1", frame)];
                if (lib_rate[frame] == rate && candidate < 10
                    && (chosen[2 - rate] < 0 || candidate < iterations[2 - rate])) begin
                    chosen[2 - rate] = frame;
                    iterations[2 - rate] = candidate;
                end
            end
            if (chosen[2 - rate] < 0) begin
                fail($sformatf("workload case has no rate %s frame that stops early", rate_text(rate)));
                finish_run();
            end
        end
        reg_write(REG_CTRL, 32'h3);
        measure_latency(chosen, "i10o1e1", quick);

        // SUSTAINED RUN
        // Frames 1 to 3 are the chosen frames at ten iterations, each taken by
        // an idle core, and give the second latency of each rate. Frames 4 to 8
        // are at rate 1/2, and 5 to 8 each wait in the second channel half of
        // a core. The noisy frames are 5 and 6, because decisions of a frame
        // that never converges show the smallest error in a message.
        for (int frame = workload; frame < noisy; frame++) begin
            if (lib_rate[frame] == 0 && frame != chosen[2]) begin
                others.push_back(frame);
            end
        end
        if (others.size() < 3) begin
            fail("workload case has fewer than four rate 1/2 frames");
            finish_run();
        end
        reg_write(REG_CTRL, 32'h1);
        for (int index = 0; index < 3; index++) begin
            sustained.push_back(send_frame(chosen[index], "i10o1e0"));
        end
        sustained.push_back(send_frame(others[0], "i10o1e0"));
        sustained.push_back(send_frame(noisy, "i10o1e1"));
        sustained.push_back(send_frame(noisy + 1, "i10o1e1"));
        sustained.push_back(send_frame(others[1], "i10o1e0"));
        sustained.push_back(send_frame(others[2], "i10o1e0"));

        // A ninth frame finds every channel half taken. Its first beat must
        // wait at the dispatcher until frame 1 is decoded, and it runs one
        // iteration so that it ends behind frame 8.
        wait_beats_taken(sustained[7], 100);
        reg_write(REG_MAX_ITER, 32'd1);
        wait_beats_taken(sustained[7], lib_length[transfer_frame[sustained[7]]]);
        pause_source();
        stalled = send_frame(settings, "i1o1e0");

        // The ninth frame comes in one beat at a time. When the input stalls
        // with H beats taken, 32 of them are FIFO words and one is the beat
        // held for the frame assembler, so input_pending must already read 1
        // with H - 32 beats in.
        step_stalled_frame(stalled, pending_at);
        source_pause = 1'b0;
        wait_input_stall(stalled, 0, "behind eight frames");
        $display("input_pending first read 1 with %0d beats of the stalled frame in", pending_at);
        if (pending_at < 0 || pending_at > transfer_beats_taken[stalled] - 32) begin
            fail($sformatf("input_pending read 0 with %0d of the %0d beats of the stalled frame in",
                transfer_beats_taken[stalled] - 32, transfer_beats_taken[stalled]));
        end
        check_pending_stalled("behind eight frames");

        // STATUS is polled until the frames are out, and every core must show busy.
        busy_seen = 4'd0;
        polling = 1'b1;
        fork
            begin
                wait_drained();
                polling = 1'b0;
            end
            while (polling) begin
                reg_read(REG_STATUS, status);
                busy_seen |= status[3:0];
            end
        join
        if (busy_seen != 4'hF) begin
            fail($sformatf("STATUS showed busy cores %b only during the sustained run", busy_seen));
        end

        // A chosen frame that waited for the output of the one before it is
        // decoded again alone.
        for (int index = 0; index < 3; index++) begin
            measured[index] = sustained[index];
            if (index > 0 && waited_for_output(measured[index], sustained[index - 1])) begin
                measured[index] = send_frame(chosen[index], "i10o1e0");
                wait_drained();
            end
            slow[index] = transfer_first_output[measured[index]] - transfer_input_end[measured[index]];
        end

        worst = 0;
        for (int index = 0; index < 3; index++) begin
            per_iteration = (slow[index] - quick[index] + (10 - iterations[index]) - 1) / (10 - iterations[index]);
            $display("rate %s: %0d cycles to output at ten iterations, %0d at %0d, %0d cycles an iteration",
                rate_text(lib_rate[chosen[index]]), slow[index], quick[index], iterations[index], per_iteration);
            if (per_iteration > ITERATION_LIMIT) begin
                fail($sformatf("rate %s: %0d cycles an iteration is over %0d",
                    rate_text(lib_rate[chosen[index]]), per_iteration, ITERATION_LIMIT));
            end
            if (per_iteration > worst) begin
                worst = per_iteration;
            end
        end
        $display("FIGURE iteration_cycles %0d", worst);

        interval = (transfer_done[sustained[7]] - transfer_done[sustained[3]] + 2) / 4;
        $display("FIGURE frame_interval_cycles %0d", interval);
        if (interval > INTERVAL_LIMIT) begin
            fail($sformatf("frame interval of %0d cycles is over %0d", interval, INTERVAL_LIMIT));
        end

        // Every core has a second channel half, so frames 5 to 8 must be taken
        // in while frames 1 to 4 decode.
        if (transfer_input_end[sustained[7]] > transfer_first_output[sustained[0]]) begin
            fail($sformatf("sustained frame 8 was taken in at cycle %0d, after frame 1 came out at %0d, so some core had no free channel half",
                transfer_input_end[sustained[7]], transfer_first_output[sustained[0]]));
        end

        check_counters("workload");
        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS when idle");
    endtask

    // MAIN SEQUENCE
    initial begin
        error_count = 0;
        checks_armed = 1'b0;
        watchdog_cycles = 400000;
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        dmd_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tlast = 1'b0;
        m_axis_tready = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;

        source_pause = 1'b0;
        source_gap_percent = 0;
        source_presenting = 1'b0;
        source_beat = '0;
        source_transfer = -1;
        input_blocked = 1'b0;
        beat_taken_time = 0.0;
        ready_seen_time = 0.0;
        resets_at_read = 3'b000;
        input_state = INPUT_IDLE;
        input_rate = 0;
        input_count = 0;
        input_transfer = -1;
        input_ignore = 1'b0;
        sink_ready_percent = 100;
        sink_armed = 1'b0;
        sink_ignore = 1'b0;
        sink_stopped = 1'b0;
        beats_taken = 0;
        entry_logging = 1'b0;
        register_streaming = 1'b0;
        register_stopping = 1'b0;
        sink_beat = 0;
        output_waiting = 1'b0;
        output_held = '0;
        transfer_count = 0;
        expected_done = 0;
        expected_dropped = 0;
        expected_parity_fails = 0;
        expected_irq_status = 3'd0;
        irq_enable_value = 3'd0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
        end
        begin
            int seed;
            if ($value$plusargs("seed=%d", seed)) begin
                void'($urandom(seed));
            end
        end
        case (test_name)
            "settings": watchdog_cycles = 60000;
            "workload": watchdog_cycles = 80000;
            "reset_entry": watchdog_cycles = 60000;
            default:    watchdog_cycles = 40000;
        endcase

        // All three resets held together, then released one by one.
        repeat (10) @(posedge axil_clk);
        checks_armed = 1'b1;
        #1.3;
        dmd_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #2.9;
        rst_n = 1'b1;
        repeat (2) @(posedge axil_clk);
        #5.1;
        axil_rst_n = 1'b1;
        repeat (8) @(posedge axil_clk);
        sink_armed = 1'b1;

        case (test_name)
            "rate12":       run_rate("r12", 0, 1'b1);
            "rate23":       run_rate("r23", 1);
            "rate45":       run_rate("r45", 2);
            "backpressure": run_backpressure();
            "malformed":    run_malformed();
            "settings":     run_settings();
            "registers":    run_registers();
            "reset_clk":    run_reset_clk();
            "reset_dmd":    run_reset_dmd();
            "reset_entry":  run_reset_entry();
            "workload":     run_workload();
            default:        fail({"unknown test ", test_name});
        endcase
        if (source_queue.size() != 0 || expected_transfers.size() != 0) begin
            fail("run ended with frames outstanding");
        end
        $display("run %s: %0d frames offered, %0d clk cycles, s_axis_tready up %0d dmd_clk cycles after a reset at most",
            test_name, transfer_count, clk_cycle, ready_wait_worst);
        finish_run();
    end

endmodule
