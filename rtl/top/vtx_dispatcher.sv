module vtx_dispatcher (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [10:0]      commit_ptr,
    output logic [10:0]      free_ptr,
    output logic [10:0]      fetch_ptr,
    output logic             read_request,
    output logic [9:0]       read_addr,
    input  logic             read_grant,
    input  logic             read_valid,
    input  logic [63:0]      read_data,

    input  logic [3:0]       lane_enable,
    input  logic             slot_ready,
    input  logic [7:0]       slot_tag,
    output logic             slot_alloc,

    output logic [3:0]       lane_in_valid,
    output logic [127:0]     lane_in_data,
    output logic             lane_in_last,
    output logic [7:0]       lane_in_tag,
    input  logic [3:0]       lane_in_ready,
    input  logic [3:0]       lane_stat_free,
    input  logic [3:0][10:0] lane_stat_load,

    output logic             event_discarded
);

    typedef enum logic [1:0] {
        HEADER,
        SKIP,
        CHOOSE,
        SEND
    } dispatch_state_t;

    localparam int WORDS = 4;

    // stat_free and stat_load show a taken header only a few cycles later, and
    // until then the lane is taken as having no free buffer, as it reports itself
    // while the header waits for a buffer. The choice is registered a cycle before
    // it is used, so the guard lasts one cycle longer than the reporting delay.
    localparam logic [2:0] GUARD_CYCLES = 3'd4;

    logic [3:0]       ready_q;
    logic [3:0]       free_q;
    logic [3:0][10:0] load_q;

    logic [10:0]      fetch_ptr_q;
    logic [10:0]      free_ptr_q;
    logic             issued_q;
    logic [63:0]      words [WORDS];
    logic [8:0]       marks [WORDS];
    logic [1:0]       word_write_q;
    logic [1:0]       word_read_q;
    logic [2:0]       word_count_q;
    logic [63:0]      head_word;
    logic [63:0]      next_word;
    logic [3:0]       words_after_send;
    logic [1:0]       pops;

    // verilator lint_off UNUSEDSIGNAL
    logic [56:0]      arriving;
    logic             arriving_corrected;
    // verilator lint_on UNUSEDSIGNAL
    logic             arriving_uncorrectable;
    logic             arriving_header;
    logic [8:0]       arriving_mark;
    logic [6:0]       header_hits;
    logic             header_word;
    logic             header_good;

    logic [3:0]       eligible;
    logic [3:0][3:0]  ahead;
    logic [3:0]       winner [5];
    logic [4:0]       pick_found;
    logic [4:0][1:0]  pick_lane;
    logic [4:0]       pick_found_q;
    logic [4:0][1:0]  pick_lane_q;
    logic [2:0]       pick;
    logic             choice_found;
    logic [1:0]       choice_lane;

    dispatch_state_t  state_q;
    dispatch_state_t  next_state;
    logic [1:0]       lane_q;
    logic [1:0]       next_lane;
    logic [3:0]       in_valid_q;
    logic             in_last_q;
    logic [7:0]       in_tag_q;
    logic             offered_q;
    logic             beat_held_q;
    logic             header_beat_q;
    logic [5:0]       beats_left_q;
    logic [2:0]       guard_q;
    logic             chosen_q;
    logic [1:0]       chosen_lane_q;
    logic             take_choice;
    logic             stale;
    logic             event_discarded_q;

    logic             offer_live;
    logic             accepted;
    logic             take_header;
    logic             pop_one;
    logic             load_beat;
    logic             offer;
    logic             alloc;
    logic             discard;

    // lane port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= '0;
            free_q <= '0;
            load_q <= '0;
        end else begin
            ready_q <= lane_in_ready;
            free_q <= lane_stat_free;
            load_q <= lane_stat_load;
        end
    end

    // Every word is decoded as it arrives and its header marks are kept beside
    // it, which takes the decoder out of the path from the buffer to the state.
    vtx_secded_dec u_header_dec (
        .code         (read_data),
        .data         (arriving),
        .corrected    (arriving_corrected),
        .uncorrectable(arriving_uncorrectable)
    );

    assign arriving_header = !arriving_uncorrectable && arriving[2:0] == 3'd1;
    assign arriving_mark = {arriving[9:3], arriving_header && arriving[9:3] >= 7'd3 && arriving[9:3] <= 7'd64, arriving_header};

    // word buffer
    for (genvar k = 0; k < WORDS; k++) begin : g_word
        vtx_gated_register #(
            .WIDTH(73)
        ) u_word (
            .clk    (clk),
            .rst_n  (rst_n),
            .scan_en(scan_en),
            .load   (read_valid && word_write_q == 2'(k)),
            .d      ({arriving_mark, read_data}),
            .q      ({marks[k], words[k]})
        );
    end

    assign head_word = words[word_read_q];
    assign next_word = words[word_read_q + 2'd1];
    assign {header_hits, header_good, header_word} = marks[word_read_q];

    // fetch committed words, counting those already in flight
    assign words_after_send = {1'b0, word_count_q} + {3'd0, issued_q} + {3'd0, read_valid} - ((load_beat && state_q == SEND) ? 4'd2 : 4'd0);
    assign read_request = fetch_ptr_q != commit_ptr && words_after_send < 4'(WORDS);
    assign read_addr = fetch_ptr_q[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_ptr_q <= '0;
            issued_q <= 1'b0;
        end else begin
            issued_q <= read_grant;
            if (read_grant) begin
                fetch_ptr_q <= fetch_ptr_q + 11'd1;
            end
        end
    end

    // least loaded enabled lane with a free buffer, lowest index on a tie
    assign eligible = lane_enable & free_q;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i == j) begin
                    ahead[i][j] = eligible[i];
                end else if (i < j) begin
                    ahead[i][j] = eligible[i] && (!eligible[j] || load_q[i] <= load_q[j]);
                end else begin
                    ahead[i][j] = eligible[i] && (!eligible[j] || load_q[i] < load_q[j]);
                end
            end
        end
    end

    // Picks 0 to 3 leave out that lane and pick 4 leaves out none, so that the
    // lane still being served can be dropped from the registered choice at once.
    always_comb begin
        for (int x = 0; x < 5; x++) begin
            for (int i = 0; i < 4; i++) begin
                winner[x][i] = x != i;
                for (int j = 0; j < 4; j++) begin
                    if (j != x) begin
                        winner[x][i] = winner[x][i] && ahead[i][j];
                    end
                end
            end
            pick_found[x] = |winner[x];
            pick_lane[x] = {winner[x][3] || winner[x][2], winner[x][3] || winner[x][1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_found_q <= '0;
            pick_lane_q <= '0;
        end else begin
            pick_found_q <= pick_found;
            pick_lane_q <= pick_lane;
        end
    end

    // A lane disabled since the pick was registered is refused here, which keeps
    // the enable taking effect in the cycle it changes.
    assign pick = stale ? {1'b0, lane_q} : 3'd4;
    assign choice_lane = pick_lane_q[pick];
    assign choice_found = pick_found_q[pick] && lane_enable[choice_lane];

    // in_ready is registered on both sides of the boundary. An offer therefore
    // lasts one cycle, and its outcome is read from the registered in_ready a
    // cycle later, which keeps a beat from being taken twice.
    assign stale = header_beat_q || guard_q != 3'd0;
    assign offer_live = |in_valid_q;
    assign accepted = offered_q && ready_q[lane_q];

    always_comb begin
        next_state = state_q;
        next_lane = lane_q;
        take_header = 1'b0;
        pop_one = 1'b0;
        load_beat = 1'b0;
        offer = 1'b0;
        alloc = 1'b0;
        discard = 1'b0;
        take_choice = 1'b0;

        case (state_q)
            HEADER: begin
                if (word_count_q != 3'd0) begin
                    if (header_good) begin
                        take_header = 1'b1;
                        next_state = CHOOSE;
                    end else begin
                        pop_one = 1'b1;
                        discard = 1'b1;
                        next_state = SKIP;
                    end
                end
            end

            SKIP: begin
                if (word_count_q != 3'd0) begin
                    if (header_word) begin
                        next_state = HEADER;
                    end else begin
                        pop_one = 1'b1;
                    end
                end
            end

            CHOOSE: begin
                // a refused header is offered again, to the same lane if no other qualifies
                if (beat_held_q) begin
                    if (choice_found) begin
                        next_lane = choice_lane;
                    end
                    offer = 1'b1;
                    next_state = SEND;
                end else if (chosen_q && slot_ready && word_count_q >= 3'd2) begin
                    next_lane = chosen_lane_q;
                    take_choice = 1'b1;
                    alloc = 1'b1;
                    load_beat = 1'b1;
                    offer = 1'b1;
                    next_state = SEND;
                end
            end

            default: begin
                if (offered_q) begin
                    if (accepted) begin
                        if (in_last_q) begin
                            next_state = HEADER;
                        end else if (word_count_q >= 3'd2) begin
                            load_beat = 1'b1;
                            offer = 1'b1;
                        end
                    end else if (header_beat_q) begin
                        next_state = CHOOSE;
                    end else begin
                        offer = 1'b1;
                    end
                end else if (!offer_live && !beat_held_q && word_count_q >= 3'd2) begin
                    load_beat = 1'b1;
                    offer = 1'b1;
                end
            end
        endcase
    end

    assign pops = load_beat ? 2'd2 : {1'b0, pop_one};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= HEADER;
            lane_q <= '0;
            in_valid_q <= '0;
            in_last_q <= 1'b0;
            in_tag_q <= '0;
            offered_q <= 1'b0;
            beat_held_q <= 1'b0;
            header_beat_q <= 1'b0;
            beats_left_q <= '0;
            guard_q <= '0;
            chosen_q <= 1'b0;
            chosen_lane_q <= '0;
            event_discarded_q <= 1'b0;
        end else begin
            state_q <= next_state;
            lane_q <= next_lane;
            in_valid_q <= offer ? 4'(1 << next_lane) : 4'd0;
            offered_q <= offer_live;
            event_discarded_q <= discard;

            if (take_header) begin
                beats_left_q <= 6'(((header_hits + 7'd1) >> 1) + 7'd1);
            end else if (load_beat) begin
                beats_left_q <= beats_left_q - 6'd1;
            end

            if (load_beat) begin
                in_last_q <= beats_left_q == 6'd1;
                beat_held_q <= 1'b1;
            end else if (accepted) begin
                beat_held_q <= 1'b0;
            end

            if (alloc) begin
                in_tag_q <= slot_tag;
                header_beat_q <= 1'b1;
            end else if (accepted) begin
                header_beat_q <= 1'b0;
            end

            if (accepted && header_beat_q) begin
                guard_q <= GUARD_CYCLES;
            end else if (guard_q != 3'd0) begin
                guard_q <= guard_q - 3'd1;
            end

            // The next lane is chosen as soon as one frees, also while a candidate is
            // being sent. Lanes that free a few cycles apart are then served in that
            // order, and each context keeps its place in the dispatch sequence.
            if (take_choice || (chosen_q && !lane_enable[chosen_lane_q])) begin
                chosen_q <= 1'b0;
            end else if (!chosen_q && choice_found) begin
                chosen_q <= 1'b1;
                chosen_lane_q <= choice_lane;
            end
        end
    end

    // beat register toward the lanes
    vtx_gated_register #(
        .WIDTH(128)
    ) u_in_data (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (load_beat),
        .d      ({next_word, head_word}),
        .q      (lane_in_data)
    );

    // words leave the buffer as they are loaded or skipped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write_q <= '0;
            word_read_q <= '0;
            word_count_q <= '0;
            free_ptr_q <= '0;
        end else begin
            word_write_q <= word_write_q + {1'b0, read_valid};
            word_read_q <= word_read_q + pops;
            word_count_q <= word_count_q + {2'd0, read_valid} - {1'b0, pops};
            free_ptr_q <= free_ptr_q + {9'd0, pops};
        end
    end

    assign free_ptr = free_ptr_q;
    assign fetch_ptr = fetch_ptr_q;
    assign slot_alloc = alloc;
    assign lane_in_valid = in_valid_q;
    assign lane_in_last = in_last_q;
    assign lane_in_tag = in_tag_q;
    assign event_discarded = event_discarded_q;

endmodule
