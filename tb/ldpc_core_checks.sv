// Accumulator read-after-write check, bound into every decoder core.
module ldpc_core_checks (
    input logic        clk,
    input logic        rst_n,
    input logic [1:0]  rate,
    input logic        accumulator_phase,
    input logic        accumulator_start,

    // requests at the edge banks
    input logic        read_enable,
    input logic [9:0]  read_address,
    input logic        read_single,
    input logic [4:0]  read_select,
    input logic [9:0]  write_address,
    input logic [11:0] write_mask_low,     // word a
    input logic [11:0] write_mask_high,    // word a + 1

    // accumulator internals
    input logic        read_load,
    input logic [3:0]  read_group,
    input logic [11:0] request_mask,
    input logic        accumulator_write,
    input logic [3:0]  write_group
);

    localparam int WORDS = 1024;
    localparam int LANES = 12;

    // ARMING
    // Judged only after the first reset, as the loop distance check is.
    logic armed_q = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed_q <= 1'b1;
        end
    end

    // SCHEDULE ORDER
    // Every access gets an order number: pass * 16 for the sweep writes that
    // come before an accumulator pass, pass * 16 + group + 1 for the reads and
    // writes of a window group of that pass. A read must see every write with
    // a lower number.
    int unsigned pass_q;
    int unsigned cycle_q;
    logic [3:0]  request_group_q;
    logic        write_accumulator_q;
    logic [3:0]  write_group_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_q <= 0;
            cycle_q <= 0;
            write_accumulator_q <= 1'b0;
        end else begin
            if (accumulator_start) begin
                pass_q <= pass_q + 1;
            end
            cycle_q <= cycle_q + 1;
            write_accumulator_q <= accumulator_write;
        end
    end

    // The request register and the write funnel each add a stage in front of
    // the banks, so the group numbers are taken one cycle early as well.
    always_ff @(posedge clk) begin
        if (read_load) begin
            request_group_q <= read_group;
        end
        write_group_q <= write_group;
    end

    // Sweep writes in the start cycle belong before the pass that starts.
    int unsigned running_pass;
    int unsigned read_order;
    int unsigned write_order;

    assign running_pass = (accumulator_phase & ~accumulator_start) ? pass_q : pass_q + 1;
    assign read_order = 16 * pass_q + 32'(request_group_q) + 1;
    assign write_order = write_accumulator_q ? 16 * pass_q + 32'(write_group_q) + 1 : 16 * running_pass;

    // LANES
    // Word a in positions 0 to 11 and word a + 1 in 12 to 23
    logic        accumulator_read;
    logic [23:0] read_lanes;
    logic [23:0] write_lanes;

    assign accumulator_read = read_enable & accumulator_phase;
    assign write_lanes = {write_mask_high, write_mask_low};

    always_comb begin
        read_lanes = 24'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            read_lanes[(int'(read_select) + lane) % 24] = request_mask[lane];
        end
        if (read_single) begin
            read_lanes[23:12] = 12'd0;
        end
    end

    // SHADOW OF THE EDGE WORDS
    // Order number and cycle of the last accumulator read of every lane
    int unsigned read_order_q [WORDS][LANES];
    int unsigned read_cycle_q [WORDS][LANES];
    int unsigned write_cycle_q [WORDS][LANES];
    logic        written_q [WORDS][LANES];

    // Shortest distance from a lane's last write to an accumulator read of it
    int unsigned shortest_q [4];
    int unsigned lanes_read_q [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int word = 0; word < WORDS; word++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    read_order_q[word][lane] <= 0;
                    written_q[word][lane] <= 1'b0;
                end
            end
        end else begin
            for (int position = 0; position < 24; position++) begin
                int word;
                int lane;
                word = int'(read_address + 10'(position / LANES));
                lane = position % LANES;
                if (accumulator_read & read_lanes[position]) begin
                    read_order_q[word][lane] <= read_order;
                    read_cycle_q[word][lane] <= cycle_q;
                end
                word = int'(write_address + 10'(position / LANES));
                if (write_lanes[position]) begin
                    write_cycle_q[word][lane] <= cycle_q;
                    written_q[word][lane] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                shortest_q[index] <= '1;
            end
        end else if (accumulator_read) begin
            for (int position = 0; position < 24; position++) begin
                int word;
                int lane;
                word = int'(read_address + 10'(position / LANES));
                lane = position % LANES;
                if (read_lanes[position] && written_q[word][lane]) begin
                    if (cycle_q - write_cycle_q[word][lane] < shortest_q[rate]) begin
                        shortest_q[rate] <= cycle_q - write_cycle_q[word][lane];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                lanes_read_q[index] <= 0;
            end
        end else if (accumulator_read) begin
            lanes_read_q[rate] <= lanes_read_q[rate] + 32'($countones(read_lanes));
        end
    end

    // HAZARD
    // A write reaches its macro one cycle after the bank port, as a read does,
    // so a read sees a write only if it reaches the port in a later cycle. A
    // write whose lane a later-ordered read has already taken, in this cycle
    // or before, was still in flight at that read.
    logic        hazard;
    int unsigned hazard_word;
    int unsigned hazard_lane;
    int unsigned hazard_order;
    int unsigned hazard_cycle;

    always_comb begin
        hazard = 1'b0;
        hazard_word = 0;
        hazard_lane = 0;
        hazard_order = 0;
        hazard_cycle = 0;
        for (int position = 0; position < 24; position++) begin
            int word;
            int lane;
            logic read_now;
            word = int'(write_address + 10'(position / LANES));
            lane = position % LANES;
            read_now = accumulator_read & (read_order > write_order)
                     & (((read_address == 10'(word)) & read_lanes[lane])
                        | ((read_address + 10'd1 == 10'(word)) & read_lanes[lane + LANES]));
            if (write_lanes[position] & !hazard) begin
                if (read_order_q[word][lane] > write_order) begin
                    hazard = 1'b1;
                    hazard_order = read_order_q[word][lane];
                    hazard_cycle = read_cycle_q[word][lane];
                end else if (read_now) begin
                    hazard = 1'b1;
                    hazard_order = read_order;
                    hazard_cycle = cycle_q;
                end
                hazard_word = word;
                hazard_lane = lane;
            end
        end
    end

    // The action block runs after the edge's updates, so it reports the
    // sampled values.
    accumulator_read_after_write: assert property (@(posedge clk) disable iff (!rst_n | !armed_q) !hazard)
        else $error("accumulator read of word %0d lane %0d in cycle %0d (pass %0d group %0d) came before the write in cycle %0d (%0s, pass %0d group %0d)",
                    $sampled(hazard_word), $sampled(hazard_lane), $sampled(hazard_cycle),
                    $sampled(hazard_order) / 16, $sampled(hazard_order) % 16 - 1, $sampled(cycle_q),
                    $sampled(write_accumulator_q) ? "accumulator" : "sweep",
                    $sampled(write_order) / 16, int'($sampled(write_order) % 16) - 1);

    // REPORT
    string scope;

    initial begin
        scope = $sformatf("%m");
    end

    final begin
        if ($test$plusargs("accumulator_distance")) begin
            for (int index = 0; index < 3; index++) begin
                if (lanes_read_q[index] != 0) begin
                    $display("accumulator read-after-write in %s, rate %0d: %0d lanes read, shortest distance %0d cycles",
                             scope, index, lanes_read_q[index], shortest_q[index]);
                end
            end
        end
    end

endmodule

bind ldpc_core ldpc_core_checks u_accumulator_checks (
    .clk               (clk),
    .rst_n             (rst_n),
    .rate              (rate),
    .accumulator_phase (accumulator_phase),
    .accumulator_start (accumulator_start),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_single       (read_single),
    .read_select       (read_select),
    .write_address     (write_address_q),
    .write_mask_low    (write_mask_low),
    .write_mask_high   (write_mask_high),
    .read_load         (u_accumulator.read_load),
    .read_group        (u_accumulator.read_group_q),
    .request_mask      (u_accumulator.request_mask_q),
    .accumulator_write (accumulator_write),
    .write_group       (u_accumulator.write_group_q)
);
