module vtx_fitter(clk_core, cand_data, fit_data, spare_in, spare_out);
  input clk_core;
  input cand_data;
  output [3:0] fit_data;
  input spare_in;
  output spare_out;
  wire launch;
  wire [3:0] lane_out;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk_core), .D(cand_data), .Q(launch), .RESET_B(1'b1));
  vtx_lane u_lane0 (.clk_core(clk_core), .in_data(launch), .out_data(lane_out[0]));
  vtx_lane u_lane1 (.clk_core(clk_core), .in_data(launch), .out_data(lane_out[1]));
  vtx_lane u_lane2 (.clk_core(clk_core), .in_data(launch), .out_data(lane_out[2]));
  vtx_lane u_lane3 (.clk_core(clk_core), .in_data(launch), .out_data(lane_out[3]));
  sg13g2_dfrbpq_1 u_capture0 (.CLK(clk_core), .D(lane_out[0]), .Q(fit_data[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 u_capture1 (.CLK(clk_core), .D(lane_out[1]), .Q(fit_data[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 u_capture2 (.CLK(clk_core), .D(lane_out[2]), .Q(fit_data[2]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 u_capture3 (.CLK(clk_core), .D(lane_out[3]), .Q(fit_data[3]), .RESET_B(1'b1));
  sg13g2_buf_1 u_spare (.A(spare_in), .X(spare_out));
endmodule
