// ---------------------------------------------------------------------------
// top.v : two-block top for the flat timing check
// ---------------------------------------------------------------------------
module flat_top (core_clk, rst_n, din, dout);
  input  core_clk;
  input  rst_n;
  input  din;
  output dout;

  wire clk_root, clk_west, clk_east;
  wire src_q, west_q, east_q, merged, sink_q;

  // Clock
  sg13g2_buf_8 clk_root_buf (.A(core_clk), .X(clk_root));
  sg13g2_buf_4 clk_west_buf (.A(clk_root), .X(clk_west));
  sg13g2_buf_4 clk_east_buf (.A(clk_root), .X(clk_east));

  // Registers and blocks
  sg13g2_dfrbpq_1 r_src (.CLK(clk_west), .D(din), .RESET_B(rst_n), .Q(src_q));
  flat_block u_block0 (.core_clk(clk_west), .rst_n(rst_n), .d(src_q), .q(west_q));
  flat_block u_block1 (.core_clk(clk_east), .rst_n(rst_n), .d(src_q), .q(east_q));
  sg13g2_xor2_1 merge (.A(west_q), .B(east_q), .X(merged));
  sg13g2_dfrbpq_1 r_sink (.CLK(clk_east), .D(merged), .RESET_B(rst_n), .Q(sink_q));
  sg13g2_buf_2 out_buf (.A(sink_q), .X(dout));
endmodule
