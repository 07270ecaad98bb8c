// ---------------------------------------------------------------------------
// block.v : block with a tapped delay-gate clock chain
// ---------------------------------------------------------------------------
module flat_block (core_clk, rst_n, d, q);
  input  core_clk;
  input  rst_n;
  input  d;
  output q;

  wire clk_1, clk_2, clk_3, clk_4, clk_5, clk_6, clk_7, clk_leaf;
  wire in_q, out_q, late_1, late_2, late_3;

  // Clock chain
  sg13g2_dlygate4sd3_1 clk_delay1 (.A(core_clk), .X(clk_1));
  sg13g2_dlygate4sd3_1 clk_delay2 (.A(clk_1), .X(clk_2));
  sg13g2_dlygate4sd3_1 clk_delay3 (.A(clk_2), .X(clk_3));
  sg13g2_dlygate4sd3_1 clk_delay4 (.A(clk_3), .X(clk_4));
  sg13g2_dlygate4sd3_1 clk_delay5 (.A(clk_4), .X(clk_5));
  sg13g2_dlygate4sd3_1 clk_delay6 (.A(clk_5), .X(clk_6));
  sg13g2_dlygate4sd3_1 clk_delay7 (.A(clk_6), .X(clk_7));
  sg13g2_buf_2 clk_leaf_buf (.A(clk_7), .X(clk_leaf));

  // Registers, r_out tapped two gates early
  sg13g2_dfrbpq_1 r_in (.CLK(clk_leaf), .D(d), .RESET_B(rst_n), .Q(in_q));
  sg13g2_dfrbpq_1 r_out (.CLK(clk_5), .D(in_q), .RESET_B(rst_n), .Q(out_q));

  // Output delay chain
  sg13g2_dlygate4sd3_1 late_delay1 (.A(out_q), .X(late_1));
  sg13g2_dlygate4sd3_1 late_delay2 (.A(late_1), .X(late_2));
  sg13g2_dlygate4sd3_1 late_delay3 (.A(late_2), .X(late_3));
  sg13g2_dlygate4sd3_1 late_delay4 (.A(late_3), .X(q));
endmodule
