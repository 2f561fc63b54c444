// Backend credits, throttle and the configuration seen by the core.
// The free credit count starts at zero after a core reset and the block starts
// throttled. The throttle sets below CREDIT_FLOOR and clears at CREDIT_RESUME.
module srf_top_throttle (
    input  wire       clk,
    input  wire       core_stage,
    input  wire       core_live,

    input  wire       breq_credit,
    input  wire       issue,

    input  wire [7:0] credit_floor,
    input  wire [7:0] credit_resume,
    input  wire [7:0] age_limit,

    output reg  [7:0] credits,
    output wire       credit_free,
    output reg        throttled,
    output reg        age_tick,
    output reg  [7:0] core_age_limit
);

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

// register values from the control domain, taken every cycle
reg [7:0] floor_level;
reg [7:0] resume_level;

always @(posedge clk) begin
    floor_level <= credit_floor;
    resume_level <= credit_resume;
    core_age_limit <= age_limit;
end

// credit count, with the late issue only choosing between two sums
reg credit_pulse;

wire [7:0] credits_kept = credits + {7'd0, credit_pulse};
wire [7:0] credits_used = credits_kept - 8'd1;

always @(posedge clk) begin
    if (!run) begin
        credit_pulse <= 1'b0;
        credits <= 8'd0;
        throttled <= 1'b1;
    end else begin
        credit_pulse <= breq_credit;
        credits <= issue ? credits_used : credits_kept;
        if (credits < floor_level)
            throttled <= 1'b1;
        else if (credits >= resume_level)
            throttled <= 1'b0;
    end
end

assign credit_free = |credits;

// age prescaler, one tick in 16 cycles
reg [3:0] prescale;

always @(posedge clk) begin
    if (!run) begin
        prescale <= 4'd0;
        age_tick <= 1'b0;
    end else begin
        prescale <= prescale + 4'd1;
        age_tick <= &prescale;
    end
end

endmodule
