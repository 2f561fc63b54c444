// Entry state, aging and cancels of the slice.
// An entry is free, waiting in the slice for a credit to the arbiter, sent
// and awaiting the arbiter's acknowledgement, outstanding at the backend, or
// staged. Reads that wait on an entry (the pending-demand queue) or are being
// read out pin it, and the entry goes free once it is staged, closed by a
// cancel or a read, and no longer pinned. Cancels only close an entry, so a
// demanded entry still gets its line, and an outstanding one keeps its ID
// until the return comes back.
module srf_slice_entries #(
    parameter ENTRIES = 64
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               test_enable,

    // allocation by a hint
    input  wire               allocate_request,
    output wire [ENTRIES-1:0] allocate,
    output wire               free_any,

    // masks for the match table
    output wire [ENTRIES-1:0] live,
    output wire [ENTRIES-1:0] visible,
    output wire [ENTRIES-1:0] staged,
    output wire [ENTRIES-1:0] sent,

    // the head request's match and what it does with it
    input  wire [ENTRIES-1:0] match,
    input  wire               match_cancel,
    input  wire               match_wait,
    input  wire               match_start,

    // reads that pin entries
    input  wire [ENTRIES-1:0] waiting,
    input  wire [ENTRIES-1:0] reading,
    input  wire               pending_start,
    input  wire [5:0]         pending_entry,

    // returns and fills
    input  wire               return_valid,
    input  wire [5:0]         return_entry,
    input  wire               return_miss,
    input  wire               return_filling,
    output wire               return_accept,
    output wire               return_drop,
    input  wire               fill_done,
    input  wire [5:0]         fill_entry,

    // speculative requests to the arbiter
    output wire               pick_valid,
    output wire [ENTRIES-1:0] pick,
    output wire               pick_prefetch,
    output wire               pick_urgent,
    input  wire               pick_send,
    input  wire               bq_ack,
    input  wire               bq_ack_issued,
    input  wire               bq_ack_spec,
    input  wire [5:0]         bq_ack_entry,

    // aging and throttle
    input  wire               throttle,
    input  wire               age_tick,
    input  wire [7:0]         age_limit,
    output wire               age_cancel,
    output wire               throttle_cancel
);

    wire [ENTRIES-1:0] state_wait;
    wire [ENTRIES-1:0] state_sent;
    wire [ENTRIES-1:0] state_out;
    wire [ENTRIES-1:0] state_staged;
    wire [ENTRIES-1:0] cancelled;
    wire [ENTRIES-1:0] served;
    wire [ENTRIES-1:0] prefetch;
    wire [ENTRIES-1:0] aged;
    wire [ENTRIES-1:0] retiring;
    wire [ENTRIES-1:0] allocated = state_wait | state_sent | state_out | state_staged;

    // A closed staged entry leaves staged_q one edge after its cancel or last
    // read, so it is offered to hints as free already in that cycle.
    assign live = allocated & ~cancelled & ~served;
    assign visible = allocated & ~served & ~retiring;
    assign staged = state_staged;
    assign sent = state_sent;

    // index decoders
    wire [ENTRIES-1:0] ack_select = {{(ENTRIES-1){1'b0}}, 1'b1} << bq_ack_entry;
    wire [ENTRIES-1:0] return_select = {{(ENTRIES-1){1'b0}}, 1'b1} << return_entry;
    wire [ENTRIES-1:0] fill_select = {{(ENTRIES-1){1'b0}}, 1'b1} << fill_entry;
    wire [ENTRIES-1:0] pending_select = {{(ENTRIES-1){1'b0}}, 1'b1} << pending_entry;

    // free entry for the next hint
    wire [ENTRIES-1:0] free_first;

    srf_slice_first #(.WIDTH(ENTRIES)) u_free_first (
        .request (~allocated | retiring),
        .grant   (free_first),
        .any     (free_any)
    );

    assign allocate = free_first & {ENTRIES{allocate_request}};

    // return classification, one return an entry
    wire return_outstanding = |(state_out & return_select) & ~return_filling;
    wire return_orphan = |(cancelled & ~waiting & return_select);
    wire return_discard = return_valid & return_outstanding & return_orphan;
    wire return_requeue = return_valid & return_outstanding & ~return_orphan & return_miss;

    assign return_accept = return_valid & return_outstanding & ~return_orphan & ~return_miss;
    assign return_drop = return_valid & (~return_outstanding | return_orphan);

    // one age or throttle cancel a cycle
    wire [ENTRIES-1:0] throttle_candidate = {ENTRIES{throttle}} & state_staged & live & ~waiting;
    wire [ENTRIES-1:0] cancel_pick;
    wire               cancel_any;

    srf_slice_first #(.WIDTH(ENTRIES)) u_cancel_first (
        .request (aged | throttle_candidate),
        .grant   (cancel_pick),
        .any     (cancel_any)
    );

    assign age_cancel = |(cancel_pick & aged);
    assign throttle_cancel = cancel_any & ~age_cancel;

    // speculative request to send, demanded entries first
    wire [ENTRIES-1:0] demanded_wait = state_wait & waiting;
    wire [2*ENTRIES-1:0] send_grant;

    srf_slice_first #(.WIDTH(2*ENTRIES)) u_send_first (
        .request ({state_wait, demanded_wait}),
        .grant   (send_grant),
        .any     (pick_valid)
    );

    assign pick = send_grant[ENTRIES-1:0] | send_grant[2*ENTRIES-1:ENTRIES];
    assign pick_prefetch = |(pick & prefetch);
    assign pick_urgent = (|demanded_wait) | (match_wait & |(pick & match));

    // ages share one clock gate, opened by the tick or an allocation
    wire age_clk;

    srf_clock_gate u_age_gate (
        .clk         (clk),
        .enable      (age_tick | allocate_request),
        .test_enable (test_enable),
        .gated_clk   (age_clk)
    );

    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : slot
            reg       wait_q;
            reg       sent_q;
            reg       out_q;
            reg       staged_q;
            reg       cancelled_q;
            reg       served_q;
            reg       prefetch_q;
            reg [8:0] age_q;

            wire start = (match_start & match[entry]) | (pending_start & pending_select[entry]);
            wire send = pick_send & pick[entry];
            wire acked = bq_ack & bq_ack_spec & ack_select[entry];
            wire issued = acked & bq_ack_issued;
            wire withdrawn = acked & ~bq_ack_issued;
            wire keep = waiting[entry] | (match_wait & match[entry]);
            wire requeue = return_requeue & return_select[entry];
            wire discard = return_discard & return_select[entry];
            wire filled = fill_done & fill_select[entry];
            wire retire = staged_q & (cancelled_q | served_q) & ~waiting[entry] & ~reading[entry];
            wire cancel = (match_cancel & match[entry]) | cancel_pick[entry];

            always @(posedge clk) begin
                if (reset) begin
                    wait_q <= 1'b0;
                    sent_q <= 1'b0;
                    out_q <= 1'b0;
                    staged_q <= 1'b0;
                end else begin
                    wait_q <= allocate[entry] | (withdrawn & keep) | requeue | (wait_q & ~send);
                    sent_q <= send | (sent_q & ~acked);
                    out_q <= issued | (out_q & ~requeue & ~discard & ~filled);
                    staged_q <= filled | (staged_q & ~retire);
                end
            end

            always @(posedge clk) begin
                if (allocate[entry]) begin
                    cancelled_q <= 1'b0;
                    served_q <= 1'b0;
                    prefetch_q <= 1'b0;
                end else begin
                    if (cancel) begin
                        cancelled_q <= 1'b1;
                    end
                    if (start) begin
                        served_q <= 1'b1;
                    end
                    if (requeue) begin
                        prefetch_q <= 1'b1;
                    end
                end
            end

            // age in ticks since allocation, held at 256 to stay above every limit
            always @(posedge age_clk) begin
                if (allocate[entry]) begin
                    age_q <= 9'd0;
                end else if (age_tick & allocated[entry] & ~age_q[8]) begin
                    age_q <= age_q + 9'd1;
                end
            end

            assign state_wait[entry] = wait_q;
            assign state_sent[entry] = sent_q;
            assign state_out[entry] = out_q;
            assign state_staged[entry] = staged_q;
            assign cancelled[entry] = cancelled_q;
            assign served[entry] = served_q;
            assign prefetch[entry] = prefetch_q;
            assign retiring[entry] = retire;
            assign aged[entry] = live[entry] & (age_limit != 8'd0) & (age_q > {1'b0, age_limit});
        end
    endgenerate

endmodule
