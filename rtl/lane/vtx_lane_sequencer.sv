module vtx_lane_sequencer #(
    parameter int II = 3
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [7:0][1:0][1:0] buffer_state,
    input  logic [7:0][1:0][6:0] buffer_hits,
    output logic [7:0]           front,
    output logic                 release_valid,
    output logic [2:0]           release_context,
    output logic                 release_buffer,
    input  logic                 result_busy,

    output logic [1:0]           phase,
    output logic                 busy,

    output logic                 read_now,
    output logic                 read_bank,
    output logic [8:0]           read_address,
    output logic                 select_bank,
    output logic                 operand_valid,

    output logic [2:0]           next_context,
    output logic                 next_finish_buffer,

    output logic                 slot_valid,
    output logic [1:0]           slot_kind,
    output logic                 slot_projection,
    output logic                 slot_track_first,
    output logic                 slot_backward,
    output logic                 slot_finish,
    output logic                 slot_go
);

    localparam logic [1:0] KIND_UPDATE = 2'd1;
    localparam logic [1:0] KIND_NEAREST = 2'd2;
    localparam logic [1:0] KIND_TRANSPORT = 2'd3;

    localparam logic [1:0] BUFFER_FULL = 2'd2;

    // the address register of a slot is loaded at age -5, inside stage -2
    localparam int READ_PHASE = 2 * II - 5;

    typedef struct packed {
        logic       valid;
        logic [1:0] kind;
        logic [2:0] context_index;
        logic       projection;
        logic       backward;
        logic       advance;
        logic       last;
        logic [8:0] next_position;
        logic       finish;
        logic       start;
        logic       track_buffer;
        logic       finish_buffer;
        logic [5:0] hit;
    } slot_t;

    // phase and slot boundary
    logic boundary;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else if (boundary) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    assign boundary = (phase == 2'(II - 1));

    // per-context sequence state
    logic [7:0]      active;
    logic [7:0]      finishing;
    logic [7:0][8:0] position;
    logic [2:0]      upcoming_context;

    // decision for the slot entering stage -2
    slot_t decision;

    always_comb begin
        logic [2:0] index;
        logic       current;
        logic       upcoming;
        logic [6:0] hits;
        logic [8:0] place;
        logic [8:0] forward_end;
        logic [8:0] backward_end;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [8:0] backward_place;
        logic [6:0] backward_index;
        /* verilator lint_on UNUSEDSIGNAL */

        index = upcoming_context;
        current = front[index];
        hits = buffer_hits[index][current];
        place = position[index];
        forward_end = {1'b0, hits, 1'b0};
        backward_end = {hits, 2'b00};
        backward_place = place - forward_end;
        backward_index = 7'(hits - 7'd1 - {1'b0, backward_place[6:1]});
        upcoming = finishing[index] ? !current : current;

        decision = '0;
        decision.context_index = index;
        decision.finish_buffer = current;
        decision.next_position = place + 9'd1;

        if (active[index]) begin
            decision.valid = 1'b1;
            decision.advance = 1'b1;
            decision.track_buffer = current;
            if (place < forward_end) begin
                decision.kind = KIND_UPDATE;
                decision.projection = place[0];
                decision.hit = place[6:1];
            end else if (place < backward_end) begin
                decision.kind = KIND_UPDATE;
                decision.projection = place[0];
                decision.backward = 1'b1;
                decision.hit = backward_index[5:0];
            end else if (place == backward_end) begin
                decision.kind = KIND_NEAREST;
            end else begin
                decision.kind = KIND_TRANSPORT;
                decision.last = 1'b1;
            end
        end else begin
            decision.finish = finishing[index];
            decision.start = (buffer_state[index][upcoming] == BUFFER_FULL);
            decision.valid = decision.finish || decision.start;
            decision.track_buffer = upcoming;
            decision.next_position = 9'd1;
            if (decision.start) begin
                decision.kind = KIND_UPDATE;
            end
        end
    end

    // slot stages -2, -1 and 0
    slot_t stage_early;
    slot_t stage_late;
    /* verilator lint_off UNUSEDSIGNAL */
    slot_t stage_now;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_early <= '0;
            stage_late <= '0;
            stage_now <= '0;
            upcoming_context <= 3'd0;
        end else if (boundary) begin
            stage_early <= decision;
            stage_late <= stage_early;
            stage_now <= stage_late;
            upcoming_context <= upcoming_context + 3'd1;
        end
    end

    // commit at age 0
    // a finishing track that finds the result stage taken gives up its slot,
    // and the context keeps its state and tries again eight slots later
    logic commit;

    assign slot_go = !(stage_now.finish && result_busy);
    assign commit = (phase == 2'd0) && stage_now.valid && slot_go;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= '0;
            finishing <= '0;
            position <= '0;
            front <= '0;
        end else if (commit) begin
            if (stage_now.advance) begin
                position[stage_now.context_index] <= stage_now.next_position;
                if (stage_now.last) begin
                    active[stage_now.context_index] <= 1'b0;
                    finishing[stage_now.context_index] <= 1'b1;
                end
            end
            if (stage_now.finish) begin
                finishing[stage_now.context_index] <= 1'b0;
                front[stage_now.context_index] <= !stage_now.finish_buffer;
            end
            if (stage_now.start) begin
                active[stage_now.context_index] <= 1'b1;
                position[stage_now.context_index] <= stage_now.next_position;
                front[stage_now.context_index] <= stage_now.track_buffer;
            end
        end
    end

    assign release_valid = commit && stage_now.finish;
    assign release_context = stage_now.context_index;
    assign release_buffer = stage_now.finish_buffer;

    // hit reads
    assign read_now = (phase == 2'(READ_PHASE)) && stage_early.valid && (stage_early.kind == KIND_UPDATE);
    assign read_bank = stage_early.context_index[2];
    assign read_address = {stage_early.context_index[1:0], stage_early.track_buffer, stage_early.hit};
    assign select_bank = stage_late.context_index[2];
    assign operand_valid = stage_late.valid && (stage_late.kind == KIND_UPDATE);

    // slot at ages -3 to -1
    assign next_context = stage_late.context_index;
    assign next_finish_buffer = stage_late.finish_buffer;

    // slot at ages 0 to 2
    assign slot_valid = stage_now.valid;
    assign slot_kind = stage_now.kind;
    assign slot_projection = stage_now.projection;
    assign slot_track_first = stage_now.start;
    assign slot_backward = stage_now.backward;
    assign slot_finish = stage_now.finish;

    // a finished track that waits for the result stage counts as busy, because
    // its retries carry no datapath record and the rings must keep its entry
    // aligned until it is read
    assign busy = stage_early.valid || stage_late.valid || stage_now.valid || (|finishing);

endmodule
