// Registers and event counters on the control clock, with the AXI4-Lite slave.
// The slave takes one write and one read at a time. A write needs both its
// address and its data, and completes one control cycle after the later of
// the two. A read returns its data one control cycle after the address.
module srf_top_regs (
    input  wire        ctl_clk,
    input  wire        ctl_live,
    input  wire        ctl_run,

    input  wire        axil_awvalid,
    output wire        axil_awready,
    input  wire [11:0] axil_awaddr,
    input  wire        axil_wvalid,
    output wire        axil_wready,
    input  wire [7:0]  axil_wdata,
    output reg         axil_bvalid,
    input  wire        axil_bready,
    output reg  [1:0]  axil_bresp,
    input  wire        axil_arvalid,
    output wire        axil_arready,
    input  wire [11:0] axil_araddr,
    output reg         axil_rvalid,
    input  wire        axil_rready,
    output reg  [31:0] axil_rdata,
    output reg  [1:0]  axil_rresp,

    input  wire [64:0] accumulated,
    input  wire [7:0]  credits,
    input  wire        throttled,

    output reg  [7:0]  credit_floor,
    output reg  [7:0]  credit_resume,
    output reg  [7:0]  age_limit
);

localparam BLOCK_ID = 32'h5352_4601;
localparam RESP_OKAY = 2'b00;
localparam RESP_SLVERR = 2'b10;

localparam ADDR_ID = 12'h000;
localparam ADDR_CREDIT_FLOOR = 12'h008;
localparam ADDR_CREDIT_RESUME = 12'h00C;
localparam ADDR_AGE_LIMIT = 12'h010;
localparam ADDR_STATUS = 12'h014;
localparam ADDR_COUNTERS = 12'h100;

wire ready = ctl_run & ctl_live;

// write channel
reg        address_held;
reg [11:0] write_address;
reg        data_held;
reg [7:0]  write_data;

assign axil_awready = ready & ~address_held;
assign axil_wready = ready & ~data_held;

wire write_now = address_held & data_held & ~axil_bvalid;

always @(posedge ctl_clk) begin
    if (axil_awvalid & axil_awready)
        write_address <= axil_awaddr;
    if (axil_wvalid & axil_wready)
        write_data <= axil_wdata;
end

// counter decode, 13 counters from 0x100
wire [9:0]  write_word = write_address[11:2] - ADDR_COUNTERS[11:2];
wire        write_counter = (write_address[1:0] == 2'b00) && (write_address >= ADDR_COUNTERS) && (write_word < 10'd13);
reg  [12:0] write_clear;
integer     c;

always @* begin
    for (c = 0; c < 13; c = c + 1)
        write_clear[c] = write_now && write_counter && (write_word[3:0] == c[3:0]);
end

reg write_known;

always @* begin
    case (write_address)
        ADDR_ID: write_known = 1'b1;
        ADDR_CREDIT_FLOOR: write_known = 1'b1;
        ADDR_CREDIT_RESUME: write_known = 1'b1;
        ADDR_AGE_LIMIT: write_known = 1'b1;
        ADDR_STATUS: write_known = 1'b1;
        default: write_known = write_counter;
    endcase
end

always @(posedge ctl_clk) begin
    if (!ctl_run) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        axil_bvalid <= 1'b0;
        axil_bresp <= RESP_OKAY;
        credit_floor <= 8'd16;
        credit_resume <= 8'd32;
        age_limit <= 8'd64;
    end else begin
        if (axil_awvalid & axil_awready)
            address_held <= 1'b1;
        else if (write_now)
            address_held <= 1'b0;
        if (axil_wvalid & axil_wready)
            data_held <= 1'b1;
        else if (write_now)
            data_held <= 1'b0;
        if (write_now) begin
            axil_bvalid <= 1'b1;
            axil_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
        end else if (axil_bready) begin
            axil_bvalid <= 1'b0;
        end
        if (write_now && write_address == ADDR_CREDIT_FLOOR)
            credit_floor <= write_data;
        if (write_now && write_address == ADDR_CREDIT_RESUME)
            credit_resume <= write_data;
        if (write_now && write_address == ADDR_AGE_LIMIT)
            age_limit <= write_data;
    end
end

// Event counters. The accumulators change at every core edge, so they are
// taken into a register first and the 32-bit sums get a whole control cycle.
reg [64:0]  taken;
reg [415:0] counter;

always @(posedge ctl_clk)
    taken <= accumulated;

always @(posedge ctl_clk) begin
    for (c = 0; c < 13; c = c + 1) begin
        if (!ctl_run || write_clear[c])
            counter[32*c +: 32] <= 32'd0;
        else
            counter[32*c +: 32] <= counter[32*c +: 32] + {27'd0, taken[5*c +: 5]};
    end
end

// read channel
assign axil_arready = ready & ~axil_rvalid;

wire [9:0]  read_word = axil_araddr[11:2] - ADDR_COUNTERS[11:2];
wire        read_counter = (axil_araddr[1:0] == 2'b00) && (axil_araddr >= ADDR_COUNTERS) && (read_word < 10'd13);

reg [31:0] read_data;
reg        read_known;

always @* begin
    read_known = 1'b1;
    read_data = 32'd0;
    case (axil_araddr)
        ADDR_ID: read_data = BLOCK_ID;
        ADDR_CREDIT_FLOOR: read_data = {24'd0, credit_floor};
        ADDR_CREDIT_RESUME: read_data = {24'd0, credit_resume};
        ADDR_AGE_LIMIT: read_data = {24'd0, age_limit};
        ADDR_STATUS: read_data = {23'd0, throttled, credits};
        default: begin
            read_known = read_counter;
            for (c = 0; c < 13; c = c + 1) begin
                if (read_counter && read_word[3:0] == c[3:0])
                    read_data = counter[32*c +: 32];
            end
        end
    endcase
end

always @(posedge ctl_clk) begin
    if (axil_arvalid & axil_arready) begin
        axil_rdata <= read_data;
        axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
end

always @(posedge ctl_clk) begin
    if (!ctl_run)
        axil_rvalid <= 1'b0;
    else if (axil_arvalid & axil_arready)
        axil_rvalid <= 1'b1;
    else if (axil_rready)
        axil_rvalid <= 1'b0;
end

endmodule
