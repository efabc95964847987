`timescale 1ns/1ps

module four_state_tb;

    localparam integer CORE_CYCLES = 600;
    localparam [15:0] CTRL_ADDR = 16'h0000;
    localparam [31:0] CTRL_RESET = 32'h0000_000f;

    reg clk_core = 1'b0;
    reg clk_ro = 1'b0;
    reg clk_sc = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_ro_n = 1'b0;
    reg rst_sc_n = 1'b0;

    always #4.167 clk_core = ~clk_core;
    always #3.125 clk_ro = ~clk_ro;
    always #12.5 clk_sc = ~clk_sc;

    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [15:0] reg_addr = 16'd0;
    reg [31:0] reg_wdata = 32'd0;

    wire cand_ready, fit_valid, fit_last, reg_ack;
    wire [127:0] fit_data;
    wire [143:0] pass_out;
    wire [31:0] reg_rdata;
    wire [21:0] scan_out;

    vtx_fitter dut (
        .clk_core  (clk_core),
        .clk_ro    (clk_ro),
        .clk_sc    (clk_sc),
        .rst_core_n(rst_core_n),
        .rst_ro_n  (rst_ro_n),
        .rst_sc_n  (rst_sc_n),
        .cand_valid(1'b0),
        .cand_ready(cand_ready),
        .cand_last (1'b0),
        .cand_data (128'd0),
        .fit_valid (fit_valid),
        .fit_ready (1'b1),
        .fit_last  (fit_last),
        .fit_data  (fit_data),
        .pass_in   (144'd0),
        .pass_out  (pass_out),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (22'd0),
        .scan_out  (scan_out)
    );

    // resets for exactly their minimum length, from time 0
    initial begin
        #25 rst_ro_n = 1'b1;
        #75 rst_core_n = 1'b1;
        rst_sc_n = 1'b1;
    end

    // control outputs, sampled mid-cycle in every clock
    integer errors = 0;
    reg checking = 1'b0;

    task check_outputs(input [8*8:1] clock);
        begin
            if (^{cand_ready, fit_valid, fit_last, reg_ack, scan_out} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("FOUR STATE ERROR at %0.3f ns on %0s: cand_ready %b fit_valid %b fit_last %b reg_ack %b scan_out %b",
                             $realtime, clock, cand_ready, fit_valid, fit_last, reg_ack, scan_out);
            end
        end
    endtask

    always @(negedge clk_core) if (checking) check_outputs("clk_core");
    always @(negedge clk_ro) if (checking) check_outputs("clk_ro");
    always @(negedge clk_sc) if (checking) check_outputs("clk_sc");

    integer cycle;
    reg [31:0] read_data;
    reg read_done = 1'b0;

    initial begin
        wait (rst_core_n && rst_sc_n && rst_ro_n);
        checking = 1'b1;

        // one read of CTRL halfway through
        repeat (CORE_CYCLES / 2) @(negedge clk_core);
        @(negedge clk_sc);
        reg_addr = CTRL_ADDR;
        reg_req = 1'b1;
        for (cycle = 0; cycle < 64 && reg_ack !== 1'b1; cycle = cycle + 1)
            @(negedge clk_sc);
        if (reg_ack === 1'b1) begin
            read_data = reg_rdata;
            read_done = 1'b1;
        end
        reg_req = 1'b0;
        for (cycle = 0; cycle < 64 && reg_ack !== 1'b0; cycle = cycle + 1)
            @(negedge clk_sc);

        repeat (CORE_CYCLES / 2) @(negedge clk_core);
        checking = 1'b0;

        if (!read_done) begin
            $display("FOUR STATE ERROR: the read of CTRL got no reg_ack within 64 clk_sc cycles");
            errors = errors + 1;
        end else if (read_data !== CTRL_RESET) begin
            $display("FOUR STATE ERROR: CTRL reads %h, expected %h", read_data, CTRL_RESET);
            errors = errors + 1;
        end
        if (reg_ack !== 1'b0) begin
            $display("FOUR STATE ERROR: reg_ack is %b after reg_req fell", reg_ack);
            errors = errors + 1;
        end

        if (errors != 0) begin
            $display("FOUR STATE FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("FOUR STATE PASS: %0d clk_core cycles after reset, CTRL read %h, cand_ready %b fit_valid %b fit_last %b reg_ack %b",
                 CORE_CYCLES, read_data, cand_ready, fit_valid, fit_last, reg_ack);
        $finish;
    end

endmodule
