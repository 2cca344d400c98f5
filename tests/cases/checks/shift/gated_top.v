module gated_top (clk, enable, scan_en, scan_in, d, scan_out);
  input clk;
  input enable;
  input scan_en;
  input scan_in;
  input d;
  output scan_out;
  wire clk_top;
  wire clk_gated;
  wire q0_n;
  wire q1_n;
  wire q2_n;

  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_top));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_top), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_R gated_0 (.CLK(clk_gated), .D(d), .SE(scan_en), .SI(scan_in), .QN(q0_n));
  SDFHx1_ASAP7_75t_R gated_1 (.CLK(clk_gated), .D(q0_n), .SE(scan_en), .SI(q0_n), .QN(q1_n));
  SDFHx1_ASAP7_75t_R open_0 (.CLK(clk_top), .D(q1_n), .SE(scan_en), .SI(q1_n), .QN(q2_n));
  INVx2_ASAP7_75t_R out_driver (.A(q2_n), .Y(scan_out));
endmodule
