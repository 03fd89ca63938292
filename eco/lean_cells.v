`ifdef GATES
// generic gates onto the spare cell types
module \$_NOT_ (input A, output Y);
  INVx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule

module \$_BUF_ (input A, output Y);
  BUFx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule

module \$_NAND_ (input A, input B, output Y);
  NAND2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NOR_ (input A, input B, output Y);
  NOR2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XOR_ (input A, input B, output Y);
  XOR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XNOR_ (input A, input B, output Y);
  XNOR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_AOI3_ (input A, input B, input C, output Y);
  AOI21x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B(C), .Y(Y));
endmodule

module \$_OAI3_ (input A, input B, input C, output Y);
  OAI21x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B(C), .Y(Y));
endmodule

module \$_AOI4_ (input A, input B, input C, input D, output Y);
  AOI22x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B1(C), .B2(D), .Y(Y));
endmodule
`else

// the spare flop's scan pins are wired when it is bound
module \$_DFF_P_ (input C, input D, output Q);
  wire state_n;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(state_n));
  \$_NOT_ output_inverter (.A(state_n), .Y(Q));
endmodule
`endif
