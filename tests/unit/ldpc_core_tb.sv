// Core testbench: loads model vectors frame by frame and checks every result beat.
module ldpc_core_tb;

    // SETTINGS
    string input_file;
    string output_file;
    int    max_iter;
    int    offset;
    int    early_stop;
    int    result_stall;
    int    bad_frames;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.237 clk = ~clk;

    // DUT
    logic        load_valid;
    logic        load_ready;
    logic        load_start;
    logic        load_end;
    logic [31:0] load_data;
    logic [1:0]  load_rate;
    logic [4:0]  load_max_iter;
    logic [1:0]  load_offset;
    logic        load_early_stop;
    logic        load_good;
    logic [3:0]  load_tag;
    logic        result_valid;
    logic        result_ready;
    logic [31:0] result_data;
    logic        result_last;
    logic [3:0]  result_tag;
    logic [4:0]  result_iterations;
    logic        result_parity_good;
    logic        status_free;
    logic        status_busy;
    logic [3:0]  scan_out;

    ldpc_core dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (4'd0),
        .scan_out           (scan_out),
        .load_valid         (load_valid),
        .load_ready         (load_ready),
        .load_start         (load_start),
        .load_end           (load_end),
        .load_data          (load_data),
        .load_rate          (load_rate),
        .load_max_iter      (load_max_iter),
        .load_offset        (load_offset),
        .load_early_stop    (load_early_stop),
        .load_good          (load_good),
        .load_tag           (load_tag),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_data        (result_data),
        .result_last        (result_last),
        .result_tag         (result_tag),
        .result_iterations  (result_iterations),
        .result_parity_good (result_parity_good),
        .status_free        (status_free),
        .status_busy        (status_busy)
    );

    // VECTORS
    logic [35:0] beats [4096];
    logic [39:0] expected [512];
    int          frame_first [32];
    int          frame_beats [32];
    int          frames;
    int          beat_count;

    initial begin
        if (!$value$plusargs("in=%s", input_file)) $fatal(1, "no +in");
        if (!$value$plusargs("out=%s", output_file)) $fatal(1, "no +out");
        if (!$value$plusargs("max_iter=%d", max_iter)) max_iter = 10;
        if (!$value$plusargs("offset=%d", offset)) offset = 1;
        if (!$value$plusargs("early=%d", early_stop)) early_stop = 1;
        if (!$value$plusargs("stall=%d", result_stall)) result_stall = 0;
        if (!$value$plusargs("bad=%d", bad_frames)) bad_frames = 0;
        for (int index = 0; index < 4096; index++) begin
            beats[index] = 36'hx_xxxx_xxxx;
        end
        for (int index = 0; index < 512; index++) begin
            expected[index] = 40'hxx_xxxx_xxxx;
        end
        $readmemh(input_file, beats);
        $readmemh(output_file, expected);
        frames = 0;
        beat_count = 0;
        for (int index = 0; index < 4096; index++) begin
            if ($isunknown(beats[index])) break;
            if (beats[index][32]) begin
                frame_first[frames] = index;
                frame_beats[frames] = 0;
                frames++;
            end
            frame_beats[frames - 1]++;
            beat_count++;
        end
        if (frames == 0) $fatal(1, "no frames in %s", input_file);
    end

    // LOAD
    task automatic send(input logic start, input logic finish, input logic [31:0] data, input logic [1:0] rate,
                        input logic [3:0] tag, input logic good = 1'b1);
        load_valid <= 1'b1;
        load_start <= start;
        load_end <= finish;
        load_data <= data;
        load_rate <= rate;
        load_max_iter <= 5'(max_iter);
        load_offset <= 2'(offset);
        load_early_stop <= early_stop[0];
        load_good <= good;
        load_tag <= tag;
        @(posedge clk);
        while (!load_ready) @(posedge clk);
        load_valid <= 1'b0;
    endtask

    initial begin
        load_valid = 1'b0;
        load_start = 1'b0;
        load_end = 1'b0;
        load_data = 32'd0;
        load_rate = 2'd0;
        load_max_iter = 5'd0;
        load_offset = 2'd0;
        load_early_stop = 1'b0;
        load_good = 1'b0;
        load_tag = 4'd0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        for (int frame = 0; frame < frames; frame++) begin
            // With +bad=1 a truncated frame ended bad comes first, and its half must be released.
            if (bad_frames != 0) begin
                for (int beat = 0; beat < 10; beat++) begin
                    send(beat == 0, 1'b0, 32'hffff_ffff, 2'd0, 4'd15);
                end
                send(1'b0, 1'b1, 32'd0, 2'd0, 4'd15, 1'b0);
            end
            for (int beat = 0; beat < frame_beats[frame]; beat++) begin
                logic [35:0] word;
                word = beats[frame_first[frame] + beat];
                send(beat == 0, 1'b0, word[31:0], word[34:33], 4'(frame));
            end
            send(1'b0, 1'b1, 32'd0, 2'd0, 4'(frame));
        end
    end

    // RESULTS
    int errors = 0;
    int checked_beats = 0;
    int checked_frames = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        result_ready <= (result_stall == 0) || ($urandom_range(0, 3) != 0);
    end

    always @(posedge clk) begin
        if (rst_n && result_valid && result_ready) begin
            logic [39:0] want;
            want = expected[checked_beats];
            if (result_data !== want[31:0] || result_iterations !== want[36:32] || result_parity_good !== want[37]
                || result_last !== want[38] || result_tag !== 4'(checked_frames)) begin
                if (errors < 10) begin
                    $display("MISMATCH frame %0d beat %0d: data %h iterations %0d parity %0d last %0d tag %0d, want data %h iterations %0d parity %0d last %0d",
                             checked_frames, checked_beats % 32, result_data, result_iterations, result_parity_good,
                             result_last, result_tag, want[31:0], want[36:32], want[37], want[38]);
                end
                errors++;
            end
            checked_beats++;
            if (result_last) begin
                $display("frame %0d done at cycle %0d: iterations %0d parity %0d", checked_frames, cycle,
                         result_iterations, result_parity_good);
                checked_frames++;
            end
        end
    end

    // CYCLE COUNTS
    // Phase numbers follow the sequencer's phase list.
    int rate_cycles [3];
    int rate_iterations [3];
    int rate_phase_cycles [3][16];
    int collision_count = 0;
    int spacing_stalls [3];
    int collision_stalls [3];
    int fill_cycles [3];

    always @(posedge clk) begin
        if (rst_n) begin
            int phase;
            phase = int'(dut.u_sequencer.phase_q);
            if (phase != 0 && phase != 8) begin
                rate_phase_cycles[dut.u_sequencer.rate][phase]++;
                rate_cycles[dut.u_sequencer.rate]++;
            end
            if (phase == 7) begin
                rate_iterations[dut.u_sequencer.rate]++;
            end
            if ((phase == 2 || phase == 4) && dut.u_sequencer.read_access && !dut.u_sequencer.read_step) begin
                if (dut.read_stall) collision_stalls[dut.u_sequencer.rate]++;
                else spacing_stalls[dut.u_sequencer.rate]++;
            end
            if ((phase == 2 || phase == 4) && !dut.u_sequencer.read_access) begin
                fill_cycles[dut.u_sequencer.rate]++;
            end
            if (phase == 6 && dut.u_accumulator.read_valid && dut.read_stall) begin
                collision_stalls[dut.u_sequencer.rate]++;
            end
        end
    end

    // ROW-1 PARITY TIMING
    // Every row-1 parity word must reach the parity count in the cycle that
    // the model's cycle walk gives, counted from the iteration's first cycle,
    // with no tolerance. The model's table holds a block of 64 words for each
    // rate code and written region: the word count, then each word's cycle.
    string       parity_file;
    logic [15:0] parity_cycles [384];
    int          iteration_start = 0;
    int          parity_words = 0;
    int          parity_errors = 0;
    int          parity_iterations = 0;

    initial begin
        if (!$value$plusargs("parity=%s", parity_file)) $fatal(1, "no +parity");
        for (int index = 0; index < 384; index++) begin
            parity_cycles[index] = 16'hxxxx;
        end
        $readmemh(parity_file, parity_cycles);
    end

    always @(posedge clk) begin
        if (rst_n) begin
            int block;
            block = 64 * (2 * int'(dut.rate) + int'(dut.region));
            if (int'(dut.u_sequencer.phase_q) == 1) begin
                iteration_start = cycle;
                parity_words = 0;
            end
            if (dut.accumulator_parity_valid) begin
                if ($isunknown(parity_cycles[block]) || parity_words >= int'(parity_cycles[block])
                    || cycle - iteration_start != int'(parity_cycles[block + 1 + parity_words])) begin
                    if (parity_errors < 5) begin
                        $display("PARITY rate %0d region %0d word %0d at cycle %0d of the iteration, model %0d",
                                 dut.rate, dut.region, parity_words, cycle - iteration_start,
                                 parity_cycles[block + 1 + parity_words]);
                    end
                    parity_errors++;
                end
                parity_words++;
            end
            if (int'(dut.u_sequencer.phase_q) == 7) begin
                if (parity_words != int'(parity_cycles[block])) begin
                    if (parity_errors < 5) begin
                        $display("PARITY rate %0d region %0d: %0d words in the iteration, model %0d",
                                 dut.rate, dut.region, parity_words, parity_cycles[block]);
                    end
                    parity_errors++;
                end
                parity_iterations++;
            end
        end
    end

    // Every node output needs its write address ready.
    int orphan_outputs = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.u_sequencer.node_out_valid && !dut.u_sequencer.u_write_walker.valid) begin
                if (orphan_outputs < 5) $display("orphan output at cycle %0d phase %0d", cycle, dut.u_sequencer.phase_q);
                orphan_outputs++;
            end
        end
    end

    // A read and a write of one macro word at the same edge would be undefined.
    always @(posedge clk) begin
        if (rst_n) begin
            if ((dut.u_bank0.u_even.read_enable && dut.u_bank0.u_even.write_enable
                 && dut.u_bank0.u_even.read_address == dut.u_bank0.u_even.write_address)
             || (dut.u_bank0.u_odd.read_enable && dut.u_bank0.u_odd.write_enable
                 && dut.u_bank0.u_odd.read_address == dut.u_bank0.u_odd.write_address)
             || (dut.u_bank1.u_even.read_enable && dut.u_bank1.u_even.write_enable
                 && dut.u_bank1.u_even.read_address == dut.u_bank1.u_even.write_address)
             || (dut.u_bank1.u_odd.read_enable && dut.u_bank1.u_odd.write_enable
                 && dut.u_bank1.u_odd.read_address == dut.u_bank1.u_odd.write_address)) begin
                collision_count++;
            end
        end
    end

    initial begin
        int limit;
        limit = 40000 * 32;
        wait (rst_n);
        while (checked_frames < frames && cycle < limit) @(posedge clk);
        repeat (4) @(posedge clk);
        for (int rate = 0; rate < 3; rate++) begin
            if (rate_iterations[rate] != 0) begin
                $display("rate %0d: %0d iterations, %0d cycles an iteration: variable %0d check %0d accumulator %0d other %0d",
                         rate, rate_iterations[rate], rate_cycles[rate] / rate_iterations[rate],
                         (rate_phase_cycles[rate][1] + rate_phase_cycles[rate][2]) / rate_iterations[rate],
                         (rate_phase_cycles[rate][3] + rate_phase_cycles[rate][4]) / rate_iterations[rate],
                         (rate_phase_cycles[rate][5] + rate_phase_cycles[rate][6]) / rate_iterations[rate],
                         rate_phase_cycles[rate][7] / rate_iterations[rate]);
                $display("rate %0d: stalls an iteration: group spacing %0d, read-write collision %0d, walker fill %0d",
                         rate, spacing_stalls[rate] / rate_iterations[rate], collision_stalls[rate] / rate_iterations[rate],
                         fill_cycles[rate] / rate_iterations[rate]);
            end
        end
        $display("row-1 parity: %0d iterations checked, %0d words off the model's cycle", parity_iterations, parity_errors);
        if (orphan_outputs != 0) begin
            $display("FAIL ldpc_core_tb: %0d node outputs without a write address", orphan_outputs);
        end else if (collision_count != 0) begin
            $display("FAIL ldpc_core_tb: %0d same-word read and write", collision_count);
        end else if (checked_frames != frames) begin
            $display("FAIL ldpc_core_tb: %0d of %0d frames by cycle %0d", checked_frames, frames, cycle);
        end else if (errors != 0) begin
            $display("FAIL ldpc_core_tb: %0d beats differ", errors);
        end else if (parity_errors != 0 || parity_iterations == 0) begin
            $display("FAIL ldpc_core_tb: row-1 parity off the model's cycle in %0d places, %0d iterations checked",
                     parity_errors, parity_iterations);
        end else begin
            $display("PASS ldpc_core_tb: %0d frames, %0d beats", checked_frames, checked_beats);
        end
        $finish;
    end

endmodule
