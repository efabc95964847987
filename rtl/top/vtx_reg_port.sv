module vtx_reg_port (
    input  logic        clk_sc,
    input  logic        rst_sc_n,
    input  logic        rst_ack_n,
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        access,
    output logic        access_write,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        LAUNCH,
        WAIT,
        ACKNOWLEDGE
    } port_state_t;

    port_state_t state_q;
    logic        req_q;
    logic        ack_q;
    logic [31:0] rdata_q;
    logic        request_toggle_q;
    logic        reply_toggle_sc;
    logic        hold_write_q;
    logic [15:0] hold_addr_q;
    logic [31:0] hold_wdata_q;

    logic        request_toggle_core;
    logic        seen_toggle_q;
    logic        access_q;
    logic        reply_q;
    logic        reply_toggle_q;
    logic        access_write_q;
    logic [15:0] access_addr_q;
    logic [31:0] access_wdata_q;
    logic [31:0] read_hold_q;

    // clk_sc end
    always_ff @(posedge clk_sc or negedge rst_sc_n) begin
        if (!rst_sc_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= reg_req;
        end
    end

    // held for the core, not reset
    always_ff @(posedge clk_sc) begin
        if (state_q == IDLE && req_q) begin
            hold_write_q <= reg_write;
            hold_addr_q <= reg_addr;
            hold_wdata_q <= reg_wdata;
        end
    end

    vtx_sync #(
        .WIDTH(1)
    ) u_reply_sync (
        .clk     (clk_sc),
        .rst_n   (rst_sc_n),
        .async_in(reply_toggle_q),
        .sync_out(reply_toggle_sc)
    );

    // the toggle flips one cycle after the held bus is loaded
    always_ff @(posedge clk_sc or negedge rst_sc_n) begin
        if (!rst_sc_n) begin
            state_q <= IDLE;
            request_toggle_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (req_q) begin
                        state_q <= LAUNCH;
                    end
                end

                LAUNCH: begin
                    request_toggle_q <= !request_toggle_q;
                    state_q <= WAIT;
                end

                WAIT: begin
                    if (reply_toggle_sc == request_toggle_q) begin
                        state_q <= ACKNOWLEDGE;
                    end
                end

                default: begin
                    if (!req_q) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // acknowledge, cleared as soon as either reset is asserted
    always_ff @(posedge clk_sc or negedge rst_ack_n) begin
        if (!rst_ack_n) begin
            ack_q <= 1'b0;
            rdata_q <= '0;
        end else if (state_q == WAIT && reply_toggle_sc == request_toggle_q) begin
            rdata_q <= read_hold_q;
            ack_q <= 1'b1;
        end else if (state_q == ACKNOWLEDGE && !req_q) begin
            ack_q <= 1'b0;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

    // clk_core end
    vtx_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .async_in(request_toggle_q),
        .sync_out(request_toggle_core)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            seen_toggle_q <= 1'b0;
            access_q <= 1'b0;
            reply_q <= 1'b0;
            reply_toggle_q <= 1'b0;
        end else begin
            seen_toggle_q <= request_toggle_core;
            access_q <= request_toggle_core != seen_toggle_q;
            reply_q <= access_q;
            if (reply_q) begin
                reply_toggle_q <= !reply_toggle_q;
            end
        end
    end

    // the held bus has been stable for at least one clk_sc cycle here
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            access_write_q <= 1'b0;
            access_addr_q <= '0;
            access_wdata_q <= '0;
            read_hold_q <= '0;
        end else begin
            if (request_toggle_core != seen_toggle_q) begin
                access_write_q <= hold_write_q;
                access_addr_q <= hold_addr_q;
                access_wdata_q <= hold_wdata_q;
            end
            if (access_q) begin
                read_hold_q <= access_rdata;
            end
        end
    end

    assign access = access_q;
    assign access_write = access_write_q;
    assign access_addr = access_addr_q;
    assign access_wdata = access_wdata_q;

endmodule
