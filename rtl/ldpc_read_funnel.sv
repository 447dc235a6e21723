// Read rotation network taking 12 consecutive lanes out of two 12-lane words.
module ldpc_read_funnel #(
    parameter int WIDTH = 5
) (
    input  logic                  clk,
    input  logic                  enable,
    input  logic [12*WIDTH-1:0]   in_low,
    input  logic [12*WIDTH-1:0]   in_high,
    input  logic [4:0]            select,
    output logic [12*WIDTH-1:0]   out
);

    // COARSE ROTATION BY FOUR LANES
    // Only 15 lanes survive the coarse step, because the fine step moves by three at most.
    logic [WIDTH-1:0] lanes [24];
    logic [2:0]       coarse;
    logic [14:0][WIDTH-1:0] coarse_lanes;

    assign coarse = select[4:2];

    always_comb begin
        for (int lane = 0; lane < 12; lane++) begin
            lanes[lane] = in_low[WIDTH*lane +: WIDTH];
            lanes[lane + 12] = in_high[WIDTH*lane +: WIDTH];
        end
        for (int lane = 0; lane < 15; lane++) begin
            coarse_lanes[lane] = lanes[(lane + 4 * int'(coarse)) % 24];
        end
    end

    logic [14:0][WIDTH-1:0] coarse_lanes_q;
    logic [1:0]       fine_q;

    always_ff @(posedge clk) begin
        if (enable) begin
            coarse_lanes_q <= coarse_lanes;
            fine_q <= select[1:0];
        end
    end

    // FINE ROTATION
    logic [12*WIDTH-1:0] fine_lanes;

    always_comb begin
        for (int lane = 0; lane < 12; lane++) begin
            fine_lanes[WIDTH*lane +: WIDTH] = coarse_lanes_q[lane + int'(fine_q)];
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            out <= fine_lanes;
        end
    end

endmodule
