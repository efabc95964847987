`timescale 1ns/10ps

module scan_shift_tb;

    `include "chains.svh"

    localparam integer MARGIN = 64;
    localparam integer SHIFTS = LONGEST + MARGIN;
    localparam integer SNAPSHOTS = 16;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // shift mode, every clock at 20 MHz
    always #25 clock = ~clock;

`ifdef LEVEL_TOP
    wire cand_ready, fit_valid, fit_last, reg_ack;
    wire [127:0] fit_data;
    wire [143:0] pass_out;
    wire [31:0] reg_rdata;

    vtx_fitter dut (
        .clk_core  (clock),
        .clk_ro    (clock),
        .clk_sc    (clock),
        .rst_core_n(reset_n),
        .rst_ro_n  (reset_n),
        .rst_sc_n  (reset_n),
        .cand_valid(1'b0),
        .cand_ready(cand_ready),
        .cand_last (1'b0),
        .cand_data (128'd0),
        .fit_valid (fit_valid),
        .fit_ready (1'b0),
        .fit_last  (fit_last),
        .fit_data  (fit_data),
        .pass_in   (144'd0),
        .pass_out  (pass_out),
        .reg_req   (1'b0),
        .reg_write (1'b0),
        .reg_addr  (16'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    wire in_ready, out_valid, out_last, stat_free, stat_busy;
    wire stat_corrected, stat_uncorrectable;
    wire [127:0] out_data;
    wire [7:0] out_tag;
    wire [10:0] stat_load;

    vtx_lane dut (
        .clk_core          (clock),
        .rst_core_n        (reset_n),
        .in_valid          (1'b0),
        .in_ready          (in_ready),
        .in_last           (1'b0),
        .in_data           (128'd0),
        .in_tag            (8'd0),
        .out_valid         (out_valid),
        .out_ready         (1'b0),
        .out_last          (out_last),
        .out_data          (out_data),
        .out_tag           (out_tag),
        .cfg_noise0        (16'd0),
        .cfg_noise1        (16'd0),
        .cfg_noise2        (16'd0),
        .cfg_noise3        (16'd0),
        .cfg_var_x         (16'd0),
        .cfg_var_y         (16'd0),
        .cfg_seed_c00      (16'd0),
        .cfg_seed_c11      (16'd0),
        .cfg_beam_x        (16'd0),
        .cfg_beam_y        (16'd0),
        .cfg_zwin_lo       (16'd0),
        .cfg_zwin_hi       (16'd0),
        .stat_load         (stat_load),
        .stat_free         (stat_free),
        .stat_busy         (stat_busy),
        .stat_corrected    (stat_corrected),
        .stat_uncorrectable(stat_uncorrectable),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );
`endif

    // one maximal 16-bit sequence per chain, each from its own seed, so any
    // 16 successive bits of a chain occur once and a flip-flop's last 16
    // values tell its position
    reg stream [0:CHAINS*SHIFTS-1];
    integer errors = 0;

    task fill_streams;
        integer chain, shift;
        reg [15:0] state;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state = 16'hace1 ^ (chain * 16'h0b35);
                for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
                    stream[chain * SHIFTS + shift] = state[0];
                    state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
                end
            end
        end
    endtask

    function expected(input integer chain, input integer index);
        expected = stream[chain * SHIFTS + index];
    endfunction

    task report_error(input integer chain, input integer shifts, input [8*40:1] place,
                      input value, input want);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("SCAN SHIFT ERROR chain %0d after %0d shifts: %0s is %b, expected %b",
                         chain, shifts, place, value, want);
        end
    endtask

    task check_flop(input integer chain, input integer position, input integer shifts,
                    input value);
        reg want;
        reg [8*40:1] place;
        begin
            want = expected(chain, shifts - 1 - position);
            if (value !== want) begin
                $sformat(place, "position %0d", position);
                report_error(chain, shifts, place, value, want);
            end
        end
    endtask

    integer chain, shifts, length;
    integer unreset = 0;

    initial begin
        fill_streams();
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (chain_length(chain) < 1) begin
                $display("SCAN SHIFT FAIL: chain %0d has no flip-flops", chain);
                $fatal(1);
            end

        // resets at their pins, which test_mode passes straight through
        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        @(negedge clock);

        // a chain's first bits out are what the reset left, which is X in the
        // flip-flops without a reset, so only the stream is compared
        for (shifts = 0; shifts <= SHIFTS; shifts = shifts + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_length(chain);
                if (shifts < length) begin
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                        unreset = unreset + 1;
                end else if (scan_out[chain] !== expected(chain, shifts - length)) begin
                    report_error(chain, shifts, "scan_out", scan_out[chain],
                                 expected(chain, shifts - length));
                end
            end
            if (shifts >= SHIFTS - SNAPSHOTS)
                check_order(shifts);
            if (shifts < SHIFTS) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1)
                    scan_in[chain] = stream[chain * SHIFTS + shifts];
                @(negedge clock);
            end
        end

        if (errors != 0) begin
            $display("SCAN SHIFT FAIL: %0d mismatches in %0d chains over %0d shifts",
                     errors, CHAINS, SHIFTS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, longest %0d flip-flops, %0d shifts, order checked over the last %0d",
                 CHAINS, LONGEST, SHIFTS, SNAPSHOTS + 1);
        $display("SCAN SHIFT NOTE: %0d X bits came out ahead of the streams, from flip-flops without a reset",
                 unreset);
        $finish;
    end

endmodule
