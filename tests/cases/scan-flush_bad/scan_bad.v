// Three scan flops, of which the stitching skips the middle one
module scan_bad (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_out;
  wire second_out;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(scan_in[0]), .QN(first_out));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(first_out), .QN(second_out));
  SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(second_out), .SE(scan_en), .SI(first_out), .QN(scan_out[0]));
endmodule
