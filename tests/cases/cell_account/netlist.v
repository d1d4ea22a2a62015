// a synthesized top of two gates; the second drives an engine in good.def, nothing in bad.def
module dibr(a, b);
  input a;
  input b;
  wire n1;
  wire n2;
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  AND2x2_ASAP7_75t_R _2_ (.A(n1), .B(n1), .Y(n2));
  view_engine u_view0 (.in_valid(n2));
endmodule
