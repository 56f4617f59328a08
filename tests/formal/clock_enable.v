// A register loads only in the steps in which its clock is high, so a gated clock acts as an enable
(* techmap_celltype = "$dff" *)
module clock_enable_dff (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(CLK == CLK_POLARITY ? D : Q),
    .Q(Q)
  );
endmodule
