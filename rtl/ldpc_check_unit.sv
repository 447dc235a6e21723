// Offset min-sum check-node update for 12 lanes, one input a cycle.
module ldpc_check_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,       // holds the clock gates open
    input  logic [1:0]  offset,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [59:0] in_message,
    input  logic [11:0] in_mask,
    input  logic [11:0] in_decision,
    output logic        out_valid,
    output logic [59:0] out_message,
    output logic        out_parity_valid,
    output logic [11:0] out_parity
);

    // GATHER
    logic [4:0] input_index;
    logic [4:0] count_q;
    logic [3:0] min1_q [12];
    logic [3:0] min2_q [12];
    logic [4:0] min_index_q [12];
    logic [11:0] sign_q;
    logic [11:0] parity_q;
    logic [3:0] next_min1 [12];
    logic [3:0] next_min2 [12];
    logic [4:0] next_min_index [12];
    logic [11:0] next_sign;
    logic [11:0] next_parity;
    logic [11:0] input_signs;

    // The count returns to 0 after every last input, so a group's first input
    // is number 0 without a path from in_first.
    assign input_index = count_q;

    always_comb begin
        for (int lane = 0; lane < 12; lane++) begin
            logic [4:0] message;
            logic [3:0] magnitude;
            logic [3:0] base_min1;
            logic [3:0] base_min2;
            logic [4:0] base_min_index;
            logic       base_sign;
            logic       base_parity;

            message = in_message[5*lane +: 5];
            input_signs[lane] = message[4];
            magnitude = message[4] ? 4'(-message) : message[3:0];

            base_min1 = in_first ? 4'd15 : min1_q[lane];
            base_min2 = in_first ? 4'd15 : min2_q[lane];
            base_min_index = in_first ? 5'd0 : min_index_q[lane];
            base_sign = in_first ? 1'b0 : sign_q[lane];
            base_parity = in_first ? 1'b0 : parity_q[lane];

            next_min1[lane] = base_min1;
            next_min2[lane] = base_min2;
            next_min_index[lane] = base_min_index;
            next_sign[lane] = base_sign;
            next_parity[lane] = base_parity;
            if (in_mask[lane]) begin
                if (magnitude < base_min1) begin
                    next_min1[lane] = magnitude;
                    next_min2[lane] = base_min1;
                    next_min_index[lane] = input_index;
                end else if (magnitude < base_min2) begin
                    next_min2[lane] = magnitude;
                end
                next_sign[lane] = base_sign ^ message[4];
                next_parity[lane] = base_parity ^ in_decision[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_q <= '0;
        end else if (in_valid) begin
            count_q <= in_last ? 5'd0 : count_q + 5'd1;
        end
    end

    logic input_clk;

    ldpc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        min1_q <= next_min1;
        min2_q <= next_min2;
        min_index_q <= next_min_index;
        sign_q <= next_sign;
        parity_q <= next_parity;
    end

    // INPUT SIGNS
    // The signs pass a 32-entry FIFO, written at every input and read at every
    // output. Group spacing keeps at most 32 signs in it, and an entry may be
    // written in the cycle in which its old sign is sent.
    logic [4:0]  write_pointer_q;
    logic [4:0]  read_pointer_q;
    logic [11:0] sign_fifo [32];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
        end else if (in_valid) begin
            write_pointer_q <= write_pointer_q + 5'd1;
        end
    end

    for (genvar entry = 0; entry < 32; entry++) begin : g_sign
        logic        entry_enable;
        logic        entry_clk;
        logic [11:0] entry_q;

        assign entry_enable = in_valid & (write_pointer_q == 5'(entry));

        ldpc_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= input_signs;
        end

        assign sign_fifo[entry] = entry_q;
    end

    // GROUP SUMMARY
    logic [3:0] group_min1_q [12];
    logic [3:0] group_min2_q [12];
    logic [4:0] group_min_index_q [12];
    logic [11:0] group_sign_q;
    logic [1:0] group_offset_q;
    logic       sending_q;
    logic [4:0] send_index_q;
    logic [4:0] send_last_q;

    logic group_clk;

    ldpc_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (in_valid & in_last),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_min1_q <= next_min1;
        group_min2_q <= next_min2;
        group_min_index_q <= next_min_index;
        group_sign_q <= next_sign;
        group_offset_q <= offset;
        send_last_q <= input_index;
        for (int lane = 0; lane < 12; lane++) begin
            out_parity[lane] <= next_parity[lane];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sending_q <= 1'b0;
            send_index_q <= '0;
        end else if (in_valid && in_last) begin
            sending_q <= 1'b1;
            send_index_q <= '0;
        end else if (sending_q) begin
            sending_q <= (send_index_q != send_last_q);
            send_index_q <= send_index_q + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer_q <= '0;
        end else if (sending_q) begin
            read_pointer_q <= read_pointer_q + 5'd1;
        end
    end

    // OUTPUT
    logic [59:0] send_message;
    logic [11:0] send_signs;

    assign send_signs = sign_fifo[read_pointer_q];

    always_comb begin
        for (int lane = 0; lane < 12; lane++) begin
            logic [3:0] magnitude;
            logic [3:0] reduced;
            magnitude = (group_min_index_q[lane] == send_index_q) ? group_min2_q[lane] : group_min1_q[lane];
            reduced = (magnitude > {2'b00, group_offset_q}) ? magnitude - {2'b00, group_offset_q} : 4'd0;
            send_message[5*lane +: 5] = (group_sign_q[lane] ^ send_signs[lane]) ? -{1'b0, reduced} : {1'b0, reduced};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_parity_valid <= 1'b0;
        end else begin
            out_valid <= sending_q;
            out_parity_valid <= in_valid & in_last;
        end
    end

    always_ff @(posedge clk) begin
        out_message <= send_message;
    end

endmodule
