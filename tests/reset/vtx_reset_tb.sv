module vtx_reset_tb;

    import vtx_tb_pkg::*;

    localparam int ACCESS_EDGES = 100;
    localparam int ACCESS_CYCLES = 15;
    localparam real RESET_NS = 100.0;
    localparam int OFFSET_COUNT = 5;

    typedef enum int {
        KIND_CTRL,
        KIND_SETTING,
        KIND_STATUS
    } kind_t;

    localparam int KIND_COUNT = 3;

    logic         clk_core;
    logic         clk_ro;
    logic         clk_sc;
    logic         rst_core_n;
    logic         rst_ro_n;
    logic         rst_sc_n;
    logic         fit_valid;
    logic         fit_last;
    logic [127:0] fit_data;
    logic         cand_ready;
    logic [143:0] pass_out;
    logic         reg_req;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [21:0]  scan_out;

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

    int    error_count;
    string first_error;
    string test_name;
    bit    armed;

    function automatic void fail(input string message);
        error_count++;
        if (first_error == "") begin
            first_error = message;
        end
        if (error_count <= 20) begin
            $display("[%0t] ERROR: %s", $realtime, message);
        end
    endfunction

    // clocks
    realtime core_edge;
    realtime sc_edge;

    initial begin
        clk_core = 1'b0;
        #1.3;
        forever begin
            clk_core = 1'b1;
            core_edge = $realtime;
            #4.166;
            clk_core = 1'b0;
            #4.167;
        end
    end

    initial begin
        clk_ro = 1'b0;
        forever begin
            #3.125;
            clk_ro = ~clk_ro;
        end
    end

    initial begin
        clk_sc = 1'b0;
        #3.9;
        forever begin
            clk_sc = 1'b1;
            sc_edge = $realtime;
            #12.5;
            clk_sc = 1'b0;
            #12.5;
        end
    end

    // core end of the port and the write enables it drives
    // The register file is cleared by rst_core_n alone, so while that reset is asserted
    // these may fall at once. Any other change must come from a clk_core edge.
    localparam int ENABLE_COUNT = 16;

    logic [ENABLE_COUNT-1:0] enables;
    logic [ENABLE_COUNT-1:0] enables_before;

    assign enables = {
        dut.u_reg_file.u_tmr_zwin_hi.write,
        dut.u_reg_file.u_tmr_zwin_lo.write,
        dut.u_reg_file.u_tmr_beam_y.write,
        dut.u_reg_file.u_tmr_beam_x.write,
        dut.u_reg_file.u_tmr_seed_c11.write,
        dut.u_reg_file.u_tmr_seed_c00.write,
        dut.u_reg_file.u_tmr_var_y.write,
        dut.u_reg_file.u_tmr_var_x.write,
        dut.u_reg_file.u_tmr_noise3.write,
        dut.u_reg_file.u_tmr_noise2.write,
        dut.u_reg_file.u_tmr_noise1.write,
        dut.u_reg_file.u_tmr_noise0.write,
        dut.u_reg_file.u_tmr_ctrl.write,
        dut.u_reg_file.guarded_write,
        dut.u_reg_file.write_access,
        dut.u_reg_port.access
    };

    function automatic string enable_name(input int index);
        case (index)
            0: return "u_reg_port.access";
            1: return "u_reg_file.write_access";
            2: return "u_reg_file.guarded_write";
            3: return "u_tmr_ctrl.write";
            default: return $sformatf("u_tmr_%s.write", guarded_name(index - 4).tolower());
        endcase
    endfunction

    always @(enables) begin
        if (armed && rst_core_n && $realtime != core_edge) begin
            for (int i = 0; i < ENABLE_COUNT; i++) begin
                if (enables[i] !== enables_before[i]) begin
                    fail($sformatf("%s went from %b to %b %0.3f ns after a clk_core edge, with rst_sc_n %b", enable_name(i),
                                   enables_before[i], enables[i], $realtime - core_edge, rst_sc_n));
                end
            end
        end
        enables_before = enables;
    end

    // clk_sc end of the port
    // The held bus is not reset and is loaded under state_q == IDLE && req_q, so these
    // two must change at clk_sc edges alone under either reset.
    logic [1:0]  state;
    logic        request;
    logic [48:0] hold;
    logic [1:0]  state_before;
    logic        request_before;
    logic [48:0] hold_before;

    assign state = dut.u_reg_port.state_q;
    assign request = dut.u_reg_port.req_q;
    assign hold = {dut.u_reg_port.hold_write_q, dut.u_reg_port.hold_addr_q, dut.u_reg_port.hold_wdata_q};

    function automatic void check_sc_edge(input string name, input logic [48:0] previous, input logic [48:0] now);
        if (armed && $realtime != sc_edge) begin
            fail($sformatf("%s went from 0x%0h to 0x%0h %0.3f ns after a clk_sc edge, with rst_sc_n %b and rst_core_n %b", name,
                           previous, now, $realtime - sc_edge, rst_sc_n, rst_core_n));
        end
    endfunction

    always @(state) begin
        check_sc_edge("u_reg_port.state_q", 49'(state_before), 49'(state));
        state_before = state;
    end

    always @(request) begin
        check_sc_edge("u_reg_port.req_q", 49'(request_before), 49'(request));
        request_before = request;
    end

    always @(hold) begin
        check_sc_edge("u_reg_port.hold_write_q, hold_addr_q, hold_wdata_q", hold_before, hold);
        hold_before = hold;
    end

    // requester
    // reg_req falls as a reset is asserted, so that no access is repeated after it
    logic resetting;

    assign resetting = !rst_sc_n || !rst_core_n;

    task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output bit acked, output logic [31:0] rdata);
        acked = 1'b0;
        rdata = '0;
        @(posedge clk_sc);
        reg_req <= #1.0 1'b1;
        reg_write <= #1.0 write;
        reg_addr <= #1.0 address;
        reg_wdata <= #1.0 data;
        for (int edges = 0; edges < ACCESS_EDGES && !acked && !resetting; edges++) begin
            @(posedge clk_sc or posedge resetting);
            if (!resetting && reg_ack) begin
                acked = 1'b1;
                rdata = reg_rdata;
            end
        end
        if (!acked && !resetting) begin
            fail($sformatf("no reg_ack for the access to 0x%04h", address));
        end
        reg_req <= #1.0 1'b0;
        while (reg_ack && !resetting) begin
            @(posedge clk_sc or posedge resetting);
        end
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] data);
        bit acked;
        logic [31:0] ignored;
        register_access(1'b1, address, data, acked, ignored);
    endtask

    task automatic register_read(input logic [15:0] address, output logic [31:0] value);
        bit acked;
        register_access(1'b0, address, 32'd0, acked, value);
    endtask

    task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        register_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
        end
    endtask

    task automatic wait_idle();
        logic [31:0] status;
        for (int attempt = 0; attempt < 20; attempt++) begin
            register_read(ADDR_STATUS, status);
            if (status[0]) begin
                return;
            end
        end
        fail("STATUS bit 0 never showed idle");
    endtask

    // the write to be cut
    // Every kind starts with CTRL at 0 and the block idle, so the guard is open.
    logic [15:0] beam_value;
    int          serial;

    task automatic prepare(input int kind, output logic [15:0] address, output logic [31:0] data,
                           output logic [31:0] previous, output logic [31:0] updated);
        case (kind)
            KIND_CTRL: begin
                register_write(ADDR_CTRL, 32'h5);
                address = ADDR_CTRL;
                data = 32'hFFFF_FFF0;
                previous = 32'h5;
                updated = 32'h0;
            end
            KIND_SETTING: begin
                serial++;
                address = ADDR_BEAM_X;
                updated = {16'h0, ~beam_value ^ {8'(serial), 8'h00}};
                data = {16'hA5A5, updated[15:0]};
                previous = {16'h0, beam_value};
            end
            default: begin
                // a settings write with a lane enabled is rejected and sets STATUS bit 1
                register_write(ADDR_CTRL, 32'h5);
                register_write(ADDR_BEAM_Y, 32'h1234);
                register_write(ADDR_CTRL, 32'h0);
                register_expect(ADDR_STATUS, 32'h3, "STATUS after a rejected write");
                address = ADDR_STATUS;
                data = 32'h2;
                previous = 32'h3;
                updated = 32'h1;
            end
        endcase
    endtask

    // An access that rst_sc_n meets is lost or complete, and complete once acknowledged.
    task automatic check_kept(input string what, input int kind, input logic [15:0] address, input logic [31:0] previous,
                              input logic [31:0] updated, input bit acked);
        logic [31:0] value;
        register_read(address, value);
        if (acked && value !== updated) begin
            fail($sformatf("%s: 0x%04h reads 0x%08h after an acknowledged write, expected 0x%08h", what, address, value, updated));
        end else if (value !== previous && value !== updated) begin
            fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h from before the write or 0x%08h written", what, address,
                           value, previous, updated));
        end

        case (kind)
            KIND_CTRL: begin
                if (value !== 32'h0) begin
                    register_write(ADDR_CTRL, 32'h0);
                end
            end
            KIND_SETTING: begin
                register_expect(ADDR_STATUS, 32'h1, {what, ": STATUS after a write with the guard open"});
                beam_value = value[15:0];
            end
            default: begin
                if (value !== 32'h1) begin
                    register_write(ADDR_STATUS, 32'h2);
                end
            end
        endcase
        register_expect(ADDR_CTRL, 32'h0, {what, ": CTRL"});
    endtask

    // rst_core_n clears the configuration whatever became of the access
    task automatic check_cleared(input string what);
        register_expect(ADDR_CTRL, 32'hF, {what, ": CTRL"});
        register_expect(ADDR_BEAM_X, 32'h0, {what, ": BEAM_X"});
        register_expect(ADDR_STATUS, 32'h1, {what, ": STATUS"});
        register_write(ADDR_CTRL, 32'h0);
        wait_idle();
        beam_value = '0;
    endtask

    function automatic string kind_name(input int kind);
        case (kind)
            KIND_CTRL: return "CTRL write";
            KIND_SETTING: return "BEAM_X write";
            default: return "STATUS clear";
        endcase
    endfunction

    // rst_sc_n within the clk_core cycle of the access pulse
    task automatic test_access_cycle();
        real offsets [OFFSET_COUNT];
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] previous;
        logic [31:0] updated;
        logic [31:0] rdata;
        bit acked;
        string what;
        offsets = '{0.5, 2.0, 4.0, 6.0, 7.9};
        for (int round = 0; round < 2; round++) begin
            foreach (offsets[index]) begin
                for (int kind = 0; kind < KIND_COUNT; kind++) begin
                    what = $sformatf("rst_sc_n %0.1f ns into the access cycle of a %s", offsets[index], kind_name(kind));
                    prepare(kind, address, data, previous, updated);
                    fork
                        register_access(1'b1, address, data, acked, rdata);
                        begin
                            @(posedge dut.u_reg_port.access);
                            #(offsets[index]);
                            if (!dut.u_reg_port.access) begin
                                fail({what, ": the access pulse had already ended"});
                            end
                            rst_sc_n = 1'b0;
                        end
                    join
                    #(RESET_NS + $urandom_range(20));
                    rst_sc_n = 1'b1;
                    check_kept(what, kind, address, previous, updated, acked);
                end
            end
        end
    endtask

    // one reset alone at several points of every clk_sc cycle of an access
    task automatic test_port_cycles(input bit core);
        real offsets [OFFSET_COUNT];
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] previous;
        logic [31:0] updated;
        logic [31:0] rdata;
        bit acked;
        int kind;
        string what;
        offsets = '{1.0, 6.5, 12.0, 18.5, 24.2};
        for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) begin
            foreach (offsets[index]) begin
                kind = (cycle * OFFSET_COUNT + index) % KIND_COUNT;
                what = $sformatf("%s %0.1f ns into clk_sc cycle %0d of a %s", core ? "rst_core_n" : "rst_sc_n", offsets[index],
                                 cycle, kind_name(kind));
                prepare(kind, address, data, previous, updated);
                fork
                    register_access(1'b1, address, data, acked, rdata);
                    begin
                        @(posedge clk_sc);
                        repeat (cycle) @(posedge clk_sc);
                        #(offsets[index]);
                        if (core) begin
                            rst_core_n = 1'b0;
                        end else begin
                            rst_sc_n = 1'b0;
                        end
                    end
                join
                #(RESET_NS + $urandom_range(20));
                if (core) begin
                    rst_core_n = 1'b1;
                    check_cleared(what);
                end else begin
                    rst_sc_n = 1'b1;
                    check_kept(what, kind, address, previous, updated, acked);
                end
            end
        end
    endtask

    initial begin
        rst_core_n = 1'b1;
        rst_ro_n = 1'b1;
        rst_sc_n = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        error_count = 0;
        first_error = "";
        armed = 1'b0;
        serial = 0;
        beam_value = '0;
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "access_cycle";
        end

        // released for three clk_sc cycles first, so that the assertion is an edge
        repeat (3) @(posedge clk_sc);
        #0.5;
        rst_core_n = 1'b0;
        rst_ro_n = 1'b0;
        rst_sc_n = 1'b0;
        #200.0;
        rst_ro_n = 1'b1;
        rst_sc_n = 1'b1;
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_sc);
        armed = 1'b1;

        register_write(ADDR_CTRL, 32'h0);
        wait_idle();

        case (test_name)
            "access_cycle": test_access_cycle();
            "sc_reset": test_port_cycles(1'b0);
            "core_reset": test_port_cycles(1'b1);
            default: fail({"unknown test ", test_name});
        endcase

        if (error_count == 0) begin
            $display("RESET PASS %s", test_name);
        end else begin
            $display("RESET FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
        end
        $finish;
    end

    initial begin
        #2_000_000.0;
        fail("watchdog");
        $display("RESET FAIL %s: watchdog", test_name);
        $finish;
    end

endmodule
