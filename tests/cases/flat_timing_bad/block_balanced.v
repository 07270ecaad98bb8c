// ---------------------------------------------------------------------------
// block_balanced.v : block with a one-buffer clock and direct output
// ---------------------------------------------------------------------------
module flat_block (core_clk, rst_n, d, q);
  input  core_clk;
  input  rst_n;
  input  d;
  output q;

  wire clk_leaf, in_q;

  // Clock
  sg13g2_buf_2 clk_leaf_buf (.A(core_clk), .X(clk_leaf));

  // Registers
  sg13g2_dfrbpq_1 r_in (.CLK(clk_leaf), .D(d), .RESET_B(rst_n), .Q(in_q));
  sg13g2_dfrbpq_1 r_out (.CLK(clk_leaf), .D(in_q), .RESET_B(rst_n), .Q(q));
endmodule
