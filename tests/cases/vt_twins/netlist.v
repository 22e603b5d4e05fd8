// Netlist for the Vt twin check failing case
module vt_case (a, b, y);
  input a;
  input b;
  output [3:0] y;
  wire a_n;

  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(a_n));
  NAND2xp33_ASAP7_75t_L u_nand (.A(a_n), .B(b), .Y(y[0]));
  OR2x2_ASAP7_75t_SL u_or (.A(a), .B(b), .Y(y[1]));
  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(y[2]));
  NAND2xp33_ASAP7_75t_SL u_nand_slvt (.A(a), .B(b), .Y(y[3]));
endmodule
