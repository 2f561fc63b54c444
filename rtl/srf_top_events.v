// Core-side event accumulators.
// Events of all slices are summed each cycle, and each sum is added to an
// accumulator that the control domain takes at every control edge. The
// accumulator restarts at that edge with the sum that arrives there, so no
// event is counted twice or lost. Between two control edges it collects two
// core cycles at most, 18 events in the worst counter.
module srf_top_events (
    input  wire        clk,
    input  wire        ctl_edge,

    input  wire [87:0] slice_events,
    input  wire        opcode_drop,
    input  wire        return_drop,
    input  wire        drs_line,

    output reg  [64:0] accumulated
);

// sums of one cycle, four bits for each of the 13 counters
reg [51:0] count;
reg [51:0] sum;
integer    c;
integer    s;

always @* begin
    count = 52'd0;
    for (c = 0; c < 10; c = c + 1) begin
        for (s = 0; s < 8; s = s + 1)
            count[4*c +: 4] = count[4*c +: 4] + {3'd0, slice_events[11*s + c]};
    end
    count[43:40] = {3'd0, opcode_drop};
    count[47:44] = {3'd0, return_drop};
    for (s = 0; s < 8; s = s + 1)
        count[47:44] = count[47:44] + {3'd0, slice_events[11*s + 10]};
    count[51:48] = {3'd0, drs_line};
end

always @(posedge clk)
    sum <= count;

// accumulators, taken at each control edge
always @(posedge clk) begin
    for (c = 0; c < 13; c = c + 1) begin
        if (ctl_edge)
            accumulated[5*c +: 5] <= {1'b0, sum[4*c +: 4]};
        else
            accumulated[5*c +: 5] <= accumulated[5*c +: 5] + {1'b0, sum[4*c +: 4]};
    end
end

endmodule
