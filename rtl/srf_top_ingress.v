// M2S ingress at the west end.
// The handshake loads the ingress register, which holds a request until its
// slice has a request credit. The steering register then drives that slice's
// req_valid for one cycle with the shared request fields. m2s_ready is formed
// from registers only, so it never depends on m2s_valid.
module srf_top_ingress (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         core_stage,
    input  wire         core_live,

    input  wire         m2s_valid,
    input  wire [3:0]   m2s_opcode,
    input  wire [15:0]  m2s_tag,
    input  wire [45:0]  m2s_address,
    output wire         m2s_ready,

    output reg  [7:0]   req_valid,
    output wire [1:0]   req_op,
    output wire [42:0]  req_key,
    output wire [15:0]  req_tag,
    input  wire [7:0]   crd_req,

    output reg          evt_opcode_drop
);

localparam OP_HINT = 2'd0;
localparam OP_READ = 2'd1;
localparam OP_INVALIDATE = 2'd2;

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

// opcode decode
reg       decode_ok;
reg [1:0] decode_op;

always @* begin
    decode_ok = 1'b1;
    decode_op = OP_READ;
    case (m2s_opcode)
        4'b0000: decode_op = OP_INVALIDATE;
        4'b0001: decode_op = OP_READ;
        4'b0010: decode_op = OP_READ;
        4'b1000: decode_op = OP_HINT;
        4'b1001: decode_op = OP_INVALIDATE;
        default: decode_ok = 1'b0;
    endcase
end

// request credits
reg [23:0] credit;
reg [7:0]  credit_free;
integer    s;

always @* begin
    for (s = 0; s < 8; s = s + 1)
        credit_free[s] = |credit[3*s +: 3];
end

// ingress register
reg         head_valid;
reg [1:0]   head_op;
reg [15:0]  head_tag;
reg [45:0]  head_address;

wire [2:0] head_slice = head_address[2:0];
wire       head_go = head_valid & credit_free[head_slice];

reg ready;

assign m2s_ready = ready & core_live;

wire accept = m2s_valid & m2s_ready;
wire load = accept & decode_ok;

wire head_clk;

srf_clock_gate u_gate_head (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
);

always @(posedge head_clk) begin
    head_op <= decode_op;
    head_tag <= m2s_tag;
    head_address <= m2s_address;
end

always @(posedge clk) begin
    if (!run)
        head_valid <= 1'b0;
    else if (load)
        head_valid <= 1'b1;
    else if (head_go)
        head_valid <= 1'b0;
end

always @(posedge clk) begin
    if (!run)
        evt_opcode_drop <= 1'b0;
    else
        evt_opcode_drop <= accept & ~decode_ok;
end

// credit counts, four slots in each slice
reg [7:0]  steer_onehot;
reg [23:0] credit_next;
reg [7:0]  credit_free_next;

always @* begin
    steer_onehot = 8'd0;
    steer_onehot[head_slice] = head_go;
    for (s = 0; s < 8; s = s + 1) begin
        credit_next[3*s +: 3] = credit[3*s +: 3] + {2'd0, crd_req[s]} - {2'd0, steer_onehot[s]};
        credit_free_next[s] = |credit_next[3*s +: 3];
    end
end

always @(posedge clk) begin
    for (s = 0; s < 8; s = s + 1) begin
        if (!run)
            credit[3*s +: 3] <= 3'd4;
        else
            credit[3*s +: 3] <= credit_next[3*s +: 3];
    end
end

// ready for the next cycle
wire       head_valid_next = load | (head_valid & ~head_go);
wire [2:0] head_slice_next = load ? m2s_address[2:0] : head_slice;

always @(posedge clk) begin
    if (!(core_stage & core_live))
        ready <= 1'b0;
    else
        ready <= ~head_valid_next | credit_free_next[head_slice_next];
end

// steering register
reg [1:0]  steer_op;
reg [42:0] steer_key;
reg [15:0] steer_tag;

wire steer_clk;

srf_clock_gate u_gate_steer (
    .clk(clk),
    .enable(head_go),
    .test_enable(scan_en),
    .gated_clk(steer_clk)
);

always @(posedge steer_clk) begin
    steer_op <= head_op;
    steer_key <= head_address[45:3];
    steer_tag <= head_tag;
end

always @(posedge clk) begin
    if (!run)
        req_valid <= 8'd0;
    else
        req_valid <= steer_onehot;
end

assign req_op = steer_op;
assign req_key = steer_key;
assign req_tag = steer_tag;

endmodule
