module vtx_lane_context_file #(
    parameter int WIDTH = 32
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  rotate,
    input  logic [7:0]            write_enable,
    input  logic [7:0][WIDTH-1:0] write_data,
    output logic [7:0][WIDTH-1:0] position
);

    // the eight entries turn by one position at every slot boundary, so the
    // entry of the slot at age a stands at position a / II and every read of the
    // pipeline is a fixed register. a write at the boundary goes to the
    // position that the entry moves to.
    for (genvar index = 0; index < 8; index++) begin : entry
        localparam int BEFORE = (index + 7) % 8;

        logic             gated_clk;
        logic [WIDTH-1:0] value;

        vtx_clock_gate u_gate (
            .clk      (clk),
            .enable   (rotate || write_enable[index]),
            .scan_en  (scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else if (write_enable[index]) begin
                value <= write_data[index];
            end else begin
                value <= position[BEFORE];
            end
        end

        assign position[index] = value;
    end

endmodule
