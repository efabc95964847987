module vtx_reorder_buffer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              slot_alloc,
    output logic              slot_ready,
    output logic [7:0]        slot_tag,

    input  logic [3:0]        lane_out_valid,
    output logic [3:0]        lane_out_ready,
    input  logic [3:0]        lane_out_last,
    input  logic [3:0][127:0] lane_out_data,
    input  logic [3:0][7:0]   lane_out_tag,

    output logic              fit_valid,
    input  logic              fit_ready,
    output logic              fit_last,
    output logic [127:0]      fit_data,

    output logic              empty,
    output logic              event_track_out
);

    localparam logic [1:0] OUTPUT_CAPACITY = 2'd3;

    logic [3:0]      out_ready_q;
    logic [3:0]      arrival;
    logic [136:0]    result [4][2];
    logic [136:0]    head_result [4];
    logic [3:0]      result_write_q;
    logic [3:0]      result_read_q;
    logic [3:0][1:0] result_count_q;
    logic [3:0]      result_waiting;
    logic            granted;
    logic [1:0]      grant_lane;
    logic [3:0]      grant;
    logic [136:0]    grant_result;

    logic            write_valid_q;
    logic [8:0]      write_row_q;
    logic [127:0]    write_data;

    logic [255:0]    filled_q;
    logic [7:0]      head_q;
    logic [7:0]      tail_q;
    logic [8:0]      count_q;
    logic            row_q;
    logic            read_issue;
    logic            retire_q;
    logic [7:0]      retire_slot_q;
    logic [8:0]      bank_addr;
    logic [63:0]     rdata_bank0;
    logic [63:0]     rdata_bank1;

    logic            pending_q;
    logic            pending_last_q;
    logic [63:0]     capture_bank0;
    logic [63:0]     capture_bank1;
    logic            capture_valid_q;
    logic            capture_last_q;
    logic [128:0]    pipe;
    logic            pipe_valid_q;
    logic [1:0]      held;
    logic [1:0]      in_flight;

    // lane result buffers, two beats each
    for (genvar i = 0; i < 4; i++) begin : g_lane
        for (genvar k = 0; k < 2; k++) begin : g_entry
            vtx_gated_register #(
                .WIDTH(137)
            ) u_result (
                .clk    (clk),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .load   (out_ready_q[i] && result_write_q[i] == 1'(k)),
                .d      ({lane_out_last[i], lane_out_tag[i], lane_out_data[i]}),
                .q      (result[i][k])
            );
        end

        assign head_result[i] = result[i][result_read_q[i]];
        assign result_waiting[i] = result_count_q[i] != 2'd0;
    end

    assign arrival = out_ready_q & lane_out_valid;

    // lowest lane index first
    always_comb begin
        grant_lane = '0;
        for (int i = 3; i >= 0; i--) begin
            if (result_waiting[i]) begin
                grant_lane = 2'(i);
            end
        end
    end

    assign granted = |result_waiting;
    assign grant = granted ? 4'(1 << grant_lane) : 4'd0;
    assign grant_result = head_result[grant_lane];

    // out_ready is registered, so a beat can arrive at any edge where it was
    // high. It stays high only while the beat in flight would still find room.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_ready_q <= '0;
            result_write_q <= '0;
            result_read_q <= '0;
            result_count_q <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                out_ready_q[i] <= ({1'b0, result_count_q[i]} + {2'd0, out_ready_q[i]} - {2'd0, grant[i]}) < 3'd2;
                result_write_q[i] <= result_write_q[i] ^ arrival[i];
                result_read_q[i] <= result_read_q[i] ^ grant[i];
                result_count_q[i] <= result_count_q[i] + {1'b0, arrival[i]} - {1'b0, grant[i]};
            end
        end
    end

    // write side, one row a cycle
    vtx_gated_register #(
        .WIDTH(128)
    ) u_write_data (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (granted),
        .d      (grant_result[127:0]),
        .q      (write_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            write_row_q <= '0;
        end else begin
            write_valid_q <= granted;
            if (granted) begin
                write_row_q <= {grant_result[135:128], grant_result[136]};
            end
        end
    end

    // slots in arrival order
    assign read_issue = !write_valid_q && filled_q[head_q] && ({1'b0, in_flight} + {1'b0, held}) < {1'b0, OUTPUT_CAPACITY};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled_q <= '0;
            head_q <= '0;
            tail_q <= '0;
            count_q <= '0;
            row_q <= 1'b0;
            retire_q <= 1'b0;
            retire_slot_q <= '0;
        end else begin
            if (read_issue) begin
                row_q <= !row_q;
            end
            if (read_issue && row_q) begin
                head_q <= head_q + 8'd1;
            end

            // A read slot is cleared a cycle after its second row is issued, when
            // the head has already moved on. It cannot be filled again that soon.
            retire_q <= read_issue && row_q;
            retire_slot_q <= head_q;
            if (retire_q) begin
                filled_q[retire_slot_q] <= 1'b0;
            end
            // A slot is marked from the registered row, a cycle after the grant. No
            // read is issued while that row is written, so the mark is never late.
            if (write_valid_q && write_row_q[0]) begin
                filled_q[write_row_q[8:1]] <= 1'b1;
            end
            if (slot_alloc) begin
                tail_q <= tail_q + 8'd1;
            end
            count_q <= count_q + {8'd0, slot_alloc} - {8'd0, read_issue && row_q};
        end
    end

    // banks side by side, the write goes first
    assign bank_addr = write_valid_q ? write_row_q : {head_q, row_q};

    vtx_sram_512x64 u_rob_bank0 (
        .clk   (clk),
        .enable(write_valid_q || read_issue),
        .write (write_valid_q),
        .addr  (bank_addr),
        .wdata (write_data[63:0]),
        .rdata (rdata_bank0)
    );

    vtx_sram_512x64 u_rob_bank1 (
        .clk   (clk),
        .enable(write_valid_q || read_issue),
        .write (write_valid_q),
        .addr  (bank_addr),
        .wdata (write_data[127:64]),
        .rdata (rdata_bank1)
    );

    // capture at the macro pins, then the middle-band pipeline register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
            pending_last_q <= 1'b0;
            capture_valid_q <= 1'b0;
            capture_last_q <= 1'b0;
            pipe_valid_q <= 1'b0;
        end else begin
            pending_q <= read_issue;
            pending_last_q <= row_q;
            capture_valid_q <= pending_q;
            capture_last_q <= pending_last_q;
            pipe_valid_q <= capture_valid_q;
        end
    end

    vtx_gated_register #(
        .WIDTH(64)
    ) u_capture_bank0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (pending_q),
        .d      (rdata_bank0),
        .q      (capture_bank0)
    );

    vtx_gated_register #(
        .WIDTH(64)
    ) u_capture_bank1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (pending_q),
        .d      (rdata_bank1),
        .q      (capture_bank1)
    );

    vtx_gated_register #(
        .WIDTH(129)
    ) u_pipe (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (capture_valid_q),
        .d      ({capture_last_q, capture_bank1, capture_bank0}),
        .q      (pipe)
    );

    assign in_flight = {1'b0, pending_q} + {1'b0, capture_valid_q} + {1'b0, pipe_valid_q};

    // output stage
    vtx_fit_output u_fit_output (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .push           (pipe_valid_q),
        .push_last      (pipe[128]),
        .push_data      (pipe[127:0]),
        .held           (held),
        .fit_valid      (fit_valid),
        .fit_ready      (fit_ready),
        .fit_last       (fit_last),
        .fit_data       (fit_data),
        .event_track_out(event_track_out)
    );

    assign slot_ready = !count_q[8];
    assign slot_tag = tail_q;
    assign lane_out_ready = out_ready_q;
    assign empty = count_q == 9'd0 && in_flight == 2'd0 && held == 2'd0;

endmodule
