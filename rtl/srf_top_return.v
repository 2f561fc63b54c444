// Return broadcast from the west edge.
// A backend return waits in the input register until it can go on the return
// bus. A speculative return needs a fill credit of its slice. One that finds
// none moves to the parking register, so that demand returns and returns for
// other slices pass it, and only a second such return holds bret_ready low.
// Demand returns need a credit of the east demand FIFO. The bus reaches
// columns 0 and 1 directly and columns 2 and 3 through the centre register.
// bret_ready says that the input register is empty or leaves in this cycle.
// It is worked out a cycle ahead from the next state and registered, because
// the port leaves little of the cycle for it.
module srf_top_return (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         core_stage,
    input  wire         core_live,

    input  wire         bret_valid,
    input  wire [9:0]   bret_id,
    input  wire         bret_miss,
    input  wire [511:0] bret_data,
    output wire         bret_ready,

    input  wire [7:0]   crd_fill,
    input  wire         demand_pop,
    input  wire         demand_drop,

    // slices 0, 1, 4, 5 from the bus, slices 2, 3, 6, 7 from the centre
    output wire [7:0]   ret_valid,
    output wire [5:0]   west_entry,
    output wire         west_miss,
    output wire [511:0] west_data,
    output wire [5:0]   east_entry,
    output wire         east_miss,
    output wire [511:0] east_data,

    output wire         demand_valid,
    output wire [6:0]   demand_index,
    output wire [511:0] demand_data
);

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

// fill credits, two in each slice, and demand FIFO credits
reg [15:0] fill_credit;
reg [7:0]  fill_free;
reg [1:0]  demand_credit;
integer    s;

always @* begin
    for (s = 0; s < 8; s = s + 1)
        fill_free[s] = |fill_credit[2*s +: 2];
end

// input and parking registers
reg         in_valid;
reg [9:0]   in_id;
reg         in_miss;
reg [511:0] in_data;
reg         park_valid;
reg [8:0]   park_id;
reg         park_miss;
reg [511:0] park_data;

wire in_demand = in_id[9];
wire park_go = park_valid & fill_free[park_id[8:6]];
wire in_to_bus = in_valid & ~park_go & (in_demand ? |demand_credit : fill_free[in_id[8:6]]);
wire in_to_park = in_valid & ~in_demand & ~in_to_bus & (~park_valid | park_go);
wire in_leave = in_to_bus | in_to_park;

reg ready;

assign bret_ready = ready & core_live;

wire accept = bret_valid & bret_ready;

wire in_clk;
wire park_clk;

srf_clock_gate u_gate_in (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(in_clk)
);

srf_clock_gate u_gate_park (
    .clk(clk),
    .enable(in_to_park),
    .test_enable(scan_en),
    .gated_clk(park_clk)
);

always @(posedge in_clk) begin
    in_id <= bret_id;
    in_miss <= bret_miss;
    in_data <= bret_data;
end

always @(posedge park_clk) begin
    park_id <= in_id[8:0];
    park_miss <= in_miss;
    park_data <= in_data;
end

always @(posedge clk) begin
    if (!run) begin
        in_valid <= 1'b0;
        park_valid <= 1'b0;
    end else begin
        if (accept)
            in_valid <= 1'b1;
        else if (in_leave)
            in_valid <= 1'b0;
        if (in_to_park)
            park_valid <= 1'b1;
        else if (park_go)
            park_valid <= 1'b0;
    end
end

// return bus, west half
wire         bus_valid = park_go | in_to_bus;
wire [9:0]   bus_id = park_go ? {1'b0, park_id} : in_id;
wire         bus_miss = park_go ? park_miss : in_miss;
wire [511:0] bus_data = park_go ? park_data : in_data;
wire         bus_spec = bus_valid & ~bus_id[9];
wire         bus_demand = bus_valid & bus_id[9];

reg [7:0] bus_slice;

always @* begin
    bus_slice = 8'd0;
    bus_slice[bus_id[8:6]] = bus_spec;
end

reg [15:0] fill_credit_next;
reg [7:0]  fill_free_next;

always @* begin
    for (s = 0; s < 8; s = s + 1) begin
        fill_credit_next[2*s +: 2] = fill_credit[2*s +: 2] + {1'b0, crd_fill[s]} - {1'b0, bus_slice[s]};
        fill_free_next[s] = |fill_credit_next[2*s +: 2];
    end
end

wire [1:0] demand_credit_next = demand_credit + {1'b0, demand_pop} + {1'b0, demand_drop} - {1'b0, bus_demand};

always @(posedge clk) begin
    if (!run) begin
        fill_credit <= {8{2'd2}};
        demand_credit <= 2'd3;
    end else begin
        fill_credit <= fill_credit_next;
        demand_credit <= demand_credit_next;
    end
end

// the same decision on the next state gives the ready of the next cycle
wire       in_valid_next = accept | (in_valid & ~in_leave);
wire [3:0] in_kind_next = accept ? bret_id[9:6] : in_id[9:6];
wire       park_valid_next = in_to_park | (park_valid & ~park_go);
wire [2:0] park_slice_next = in_to_park ? in_id[8:6] : park_id[8:6];
wire       park_go_next = park_valid_next & fill_free_next[park_slice_next];
wire       in_to_bus_next = in_valid_next & ~park_go_next & (in_kind_next[3] ? |demand_credit_next : fill_free_next[in_kind_next[2:0]]);
wire       in_to_park_next = in_valid_next & ~in_kind_next[3] & ~in_to_bus_next & (~park_valid_next | park_go_next);

always @(posedge clk) begin
    if (!(core_stage & core_live))
        ready <= 1'b0;
    else
        ready <= ~in_valid_next | in_to_bus_next | in_to_park_next;
end

// centre register
reg         centre_demand;
reg [3:0]   centre_slice;
reg [6:0]   centre_index;
reg         centre_miss;
reg [511:0] centre_data;

wire centre_clk;

srf_clock_gate u_gate_centre (
    .clk(clk),
    .enable(bus_valid),
    .test_enable(scan_en),
    .gated_clk(centre_clk)
);

always @(posedge centre_clk) begin
    centre_index <= bus_id[6:0];
    centre_miss <= bus_miss;
    centre_data <= bus_data;
end

always @(posedge clk) begin
    if (!run) begin
        centre_demand <= 1'b0;
        centre_slice <= 4'd0;
    end else begin
        centre_demand <= bus_demand;
        centre_slice <= {bus_slice[7:6], bus_slice[3:2]};
    end
end

assign ret_valid = {centre_slice[3:2], bus_slice[5:4], centre_slice[1:0], bus_slice[1:0]};

assign west_entry = bus_id[5:0];
assign west_miss = bus_miss;
assign west_data = bus_data;
assign east_entry = centre_index[5:0];
assign east_miss = centre_miss;
assign east_data = centre_data;

assign demand_valid = centre_demand;
assign demand_index = centre_index;
assign demand_data = centre_data;

endmodule
