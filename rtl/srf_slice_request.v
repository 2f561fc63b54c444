// Request register and request queue of the slice.
// The head register is the stage that the match table compares against, and
// it loads straight from the slice pins whenever the queue behind it is empty,
// so a request that meets no stall is matched in the cycle after it arrives.
// Requests that arrive while the head is held wait in a three-slot queue, so
// the slice holds the four requests for which the ingress has credits.
module srf_slice_request (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    input  wire        req_valid,
    input  wire [1:0]  req_op,
    input  wire [42:0] req_key,
    input  wire [15:0] req_tag,
    output reg         crd_req,

    output reg         head_valid,
    output reg  [1:0]  head_op,
    output reg  [42:0] head_key,
    output reg  [15:0] head_tag,
    input  wire        head_take
);

    localparam WIDTH = 61;

    reg  [1:0]       count;
    reg  [1:0]       read_slot;
    reg  [1:0]       write_slot;
    reg  [WIDTH-1:0] slot_0;
    reg  [WIDTH-1:0] slot_1;
    reg  [WIDTH-1:0] slot_2;
    reg  [WIDTH-1:0] queue_head;

    wire [WIDTH-1:0] arriving = {req_op, req_key, req_tag};
    wire             head_open = ~head_valid | head_take;
    wire             queue_empty = count == 2'd0;
    wire             head_from_queue = head_open & ~queue_empty;
    wire             head_from_pins = head_open & queue_empty & req_valid;
    wire             head_load = head_from_queue | head_from_pins;
    wire             push = req_valid & ~head_from_pins;
    wire             pop = head_from_queue;

    // head register
    wire head_clk;

    srf_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (head_from_queue) begin
            {head_op, head_key, head_tag} <= queue_head;
        end else begin
            {head_op, head_key, head_tag} <= arriving;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_open) begin
            head_valid <= head_load;
        end
    end

    // queue slots
    // Every arriving request is written into the free slot at write_slot, and
    // the pointer moves only when the request stays queued. This keeps the late
    // head-take decision away from the slot clock gates.
    wire slot_0_clk;
    wire slot_1_clk;
    wire slot_2_clk;

    srf_clock_gate u_slot_0_gate (
        .clk         (clk),
        .enable      (req_valid & (write_slot == 2'd0)),
        .test_enable (test_enable),
        .gated_clk   (slot_0_clk)
    );

    srf_clock_gate u_slot_1_gate (
        .clk         (clk),
        .enable      (req_valid & (write_slot == 2'd1)),
        .test_enable (test_enable),
        .gated_clk   (slot_1_clk)
    );

    srf_clock_gate u_slot_2_gate (
        .clk         (clk),
        .enable      (req_valid & (write_slot == 2'd2)),
        .test_enable (test_enable),
        .gated_clk   (slot_2_clk)
    );

    always @(posedge slot_0_clk) begin
        slot_0 <= arriving;
    end

    always @(posedge slot_1_clk) begin
        slot_1 <= arriving;
    end

    always @(posedge slot_2_clk) begin
        slot_2 <= arriving;
    end

    always @(*) begin
        case (read_slot)
            2'd0:    queue_head = slot_0;
            2'd1:    queue_head = slot_1;
            default: queue_head = slot_2;
        endcase
    end

    // queue pointers
    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            read_slot <= 2'd0;
            write_slot <= 2'd0;
        end else begin
            if (push & ~pop) begin
                count <= count + 2'd1;
            end else if (pop & ~push) begin
                count <= count - 2'd1;
            end

            if (pop) begin
                read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
            end

            if (push) begin
                write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            end
        end
    end

    // one request credit for each request that leaves the head
    always @(posedge clk) begin
        if (reset) begin
            crd_req <= 1'b0;
        end else begin
            crd_req <= head_valid & head_take;
        end
    end

endmodule
