module vtx_cand_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic         cand_last,
    input  logic [127:0] cand_data,

    output logic         write_valid,
    output logic [9:0]   write_addr,
    output logic [63:0]  write_data,
    output logic [10:0]  commit_ptr,
    input  logic [10:0]  free_ptr,
    input  logic [10:0]  fetch_ptr,
    input  logic         read_request,
    input  logic         read_grant,
    input  logic         read_bank,
    input  logic [3:0]   lane_enable,

    output logic         event_committed,
    output logic         event_discarded,
    output logic         event_corrected,
    output logic         event_uncorrectable
);

    typedef enum logic [1:0] {
        EXPECT_HEADER,
        DROP,
        HIT_BEATS
    } frame_state_t;

    // 1,024 words less the two of the next beat
    localparam logic [10:0] ROOM_LIMIT = 11'd1022;

    logic         ready_q;
    logic         started_q;
    logic         take;
    logic         beat_valid_q;
    logic         second_word_q;
    logic         store_second_q;
    logic         commit_second_q;
    logic         check_second_q;
    logic [128:0] beat;
    logic [127:0] beat_data;
    logic         beat_last;
    logic         first_word;

    frame_state_t state_q;
    logic         hit_state;
    logic [5:0]   beats_left_q;
    logic [10:0]  write_ptr_q;
    logic [10:0]  commit_ptr_q;

    // verilator lint_off UNUSEDSIGNAL
    logic [56:0]  header;
    // verilator lint_on UNUSEDSIGNAL
    logic         header_corrected;
    logic         header_uncorrectable;
    logic [9:0]   header_q;
    logic         header_corrected_q;
    logic         header_uncorrectable_q;
    logic [6:0]   header_hits;
    logic         header_check;
    logic         header_word;
    logic         header_good;
    logic         header_failed;
    logic         count_decode;

    logic         frame_error;
    logic         store_beat;
    logic         commit_beat;
    logic         discard;
    logic         store_second;
    logic         rewind;

    logic         write_load;
    logic [63:0]  write_word;
    logic         write_valid_q;
    logic [9:0]   write_addr_q;

    logic [1:0]   pending_words;
    // verilator lint_off UNUSEDSIGNAL
    logic [9:0]   keep_addr;
    // verilator lint_on UNUSEDSIGNAL
    logic [10:0]  keep_used;
    logic [10:0]  keep_lead;
    logic [10:0]  rewind_used;
    logic [10:0]  rewind_lead;
    logic         keep_room;
    logic         keep_far;
    logic         keep_behind;
    logic         rewind_room;
    logic         rewind_behind;
    logic         read_refused;
    logic         keep_shared;
    logic         rewind_shared;
    logic         room;
    logic         behind_reader;

    logic         event_committed_q;
    logic         event_discarded_q;
    logic         event_corrected_q;
    logic         event_uncorrectable_q;

    // port register
    assign take = cand_valid && ready_q;

    vtx_gated_register #(
        .WIDTH(129)
    ) u_beat (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (take),
        .d      ({cand_last, cand_data}),
        .q      (beat)
    );

    assign beat_data = beat[127:0];
    assign beat_last = beat[128];
    assign first_word = beat_valid_q && !second_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            second_word_q <= 1'b0;
            store_second_q <= 1'b0;
            commit_second_q <= 1'b0;
            check_second_q <= 1'b0;
        end else if (take) begin
            beat_valid_q <= 1'b1;
            second_word_q <= 1'b0;
        end else if (second_word_q) begin
            beat_valid_q <= 1'b0;
            second_word_q <= 1'b0;
        end else if (beat_valid_q) begin
            second_word_q <= 1'b1;
            store_second_q <= hit_state && store_beat;
            commit_second_q <= commit_beat;
            check_second_q <= !hit_state;
        end
    end

    // header decode, registered for the check in the second word
    vtx_secded_dec u_header_dec (
        .code         (beat_data[63:0]),
        .data         (header),
        .corrected    (header_corrected),
        .uncorrectable(header_uncorrectable)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_q <= '0;
            header_corrected_q <= 1'b0;
            header_uncorrectable_q <= 1'b0;
        end else if (first_word) begin
            header_q <= header[9:0];
            header_corrected_q <= header_corrected;
            header_uncorrectable_q <= header_uncorrectable;
        end
    end

    // header check
    assign header_check = second_word_q && check_second_q;
    assign header_hits = header_q[9:3];
    assign header_word = !header_uncorrectable_q && header_q[2:0] == 3'd1;
    assign header_good = header_word && header_hits >= 7'd3 && header_hits <= 7'd64 && !beat_last;
    assign header_failed = header_check && !header_good;
    assign count_decode = state_q == EXPECT_HEADER || header_word;

    // framing
    // A hit beat is checked in its first word. Any other beat is taken as a
    // header and its first word is written before the check, because the check
    // waits for the registered decode. A failed check rewinds the write
    // pointer over that word in the second word, and nothing reads beyond the
    // commit pointer.
    assign hit_state = state_q == HIT_BEATS;
    assign frame_error = beat_last != (beats_left_q == 6'd1);
    assign store_beat = !hit_state || !frame_error;
    assign discard = hit_state && frame_error;
    assign commit_beat = hit_state && !frame_error && beat_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= DROP;
            beats_left_q <= '0;
        end else if (first_word && hit_state) begin
            if (frame_error) begin
                state_q <= DROP;
            end else begin
                beats_left_q <= beats_left_q - 6'd1;
                if (beat_last) begin
                    state_q <= EXPECT_HEADER;
                end
            end
        end else if (header_check) begin
            if (header_good) begin
                state_q <= HIT_BEATS;
                beats_left_q <= 6'((header_hits + 7'd1) >> 1);
            end else begin
                state_q <= DROP;
            end
        end
    end

    // queue write, one word a cycle
    assign store_second = check_second_q ? header_good : store_second_q;
    assign write_load = first_word ? store_beat : (second_word_q && store_second);
    assign write_word = first_word ? beat_data[63:0] : beat_data[127:64];

    vtx_gated_register #(
        .WIDTH(64)
    ) u_write_data (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (write_load),
        .d      (write_word),
        .q      (write_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            write_addr_q <= '0;
        end else begin
            write_valid_q <= write_load;
            if (write_load) begin
                write_addr_q <= write_ptr_q[9:0];
            end
        end
    end

    // a discarded candidate gives its words back
    assign rewind = first_word ? discard : header_failed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= '0;
            commit_ptr_q <= '0;
        end else begin
            if (rewind) begin
                write_ptr_q <= commit_ptr_q;
            end else if (write_load) begin
                write_ptr_q <= write_ptr_q + 11'd1;
            end
            if (second_word_q && commit_second_q) begin
                commit_ptr_q <= write_ptr_q + 11'd1;
            end
        end
    end

    // ready for the next beat
    // The words of the beat in the unit count as written, except after a
    // failed header check, which leaves the pointer at the commit pointer. The
    // check comes late in the cycle, so both outcomes are worked out and the
    // check picks one. The pending words move the limits rather than the
    // pointer, which keeps an adder out of the subtraction's path.
    assign pending_words = first_word ? 2'd2 : {1'b0, second_word_q && (check_second_q || store_second_q)};
    assign keep_addr = write_ptr_q[9:0] + 10'(pending_words);
    assign keep_used = write_ptr_q - free_ptr;
    assign keep_lead = write_ptr_q - fetch_ptr;
    assign rewind_used = commit_ptr_q - free_ptr;
    assign rewind_lead = commit_ptr_q - fetch_ptr;

    // A beat that would land behind the dispatcher in the bank it still reads
    // waits until the dispatcher has left that bank. The write goes first in a
    // shared bank, so refilling freed words there would stall the dispatcher
    // for up to half the queue.
    always_comb begin
        case (pending_words)
            2'd0: begin
                keep_room = keep_used <= ROOM_LIMIT;
                keep_far = keep_lead >= 11'd512;
            end
            2'd1: begin
                keep_room = keep_used <= ROOM_LIMIT - 11'd1;
                keep_far = keep_lead >= 11'd511;
            end
            default: begin
                keep_room = keep_used <= ROOM_LIMIT - 11'd2;
                keep_far = keep_lead >= 11'd510;
            end
        endcase
    end

    assign keep_behind = keep_addr[9] == fetch_ptr[9] && keep_far;
    assign rewind_room = rewind_used <= ROOM_LIMIT;
    assign rewind_behind = commit_ptr_q[9] == fetch_ptr[9] && rewind_lead >= 11'd512;

    // A dispatcher read that a write pushed back holds the next beat if it
    // would go into the same bank, since at full rate the input writes in
    // every cycle and the read would wait until the input left that bank.
    assign read_refused = read_request && !read_grant;
    assign keep_shared = read_refused && keep_addr[9] == read_bank;
    assign rewind_shared = read_refused && commit_ptr_q[9] == read_bank;

    assign room = header_failed ? rewind_room : keep_room;
    assign behind_reader = lane_enable != 4'd0 && (header_failed ? rewind_behind || rewind_shared : keep_behind || keep_shared);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            started_q <= 1'b1;
            ready_q <= !take && started_q && room && !behind_reader;
        end
    end

    // counter events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_committed_q <= 1'b0;
            event_discarded_q <= 1'b0;
            event_corrected_q <= 1'b0;
            event_uncorrectable_q <= 1'b0;
        end else begin
            event_committed_q <= second_word_q && commit_second_q;
            event_discarded_q <= (first_word && discard) || (header_failed && count_decode);
            event_corrected_q <= header_check && count_decode && header_corrected_q;
            event_uncorrectable_q <= header_check && count_decode && header_uncorrectable_q;
        end
    end

    assign cand_ready = ready_q;
    assign write_valid = write_valid_q;
    assign write_addr = write_addr_q;
    assign commit_ptr = commit_ptr_q;
    assign event_committed = event_committed_q;
    assign event_discarded = event_discarded_q;
    assign event_corrected = event_corrected_q;
    assign event_uncorrectable = event_uncorrectable_q;

endmodule
