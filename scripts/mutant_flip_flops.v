// Flip-flops on the solver step

// Load on a high clock input
// The harness drives each clock input with a flag that is high in the solver steps that end in that
// clock's rising edge, so the register loads exactly where clk2fflogic would, without a copy of D.
(* techmap_celltype = "$dff" *)
module step_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire load = CLK_POLARITY ? CLK : !CLK;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? D : Q), .Q(Q));
endmodule

// Load the asynchronous value at once while it is selected
(* techmap_celltype = "$aldff" *)
module step_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire load = CLK_POLARITY ? CLK : !CLK;
  wire preset = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire [WIDTH-1:0] held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(preset ? AD : load ? D : held), .Q(held));
  assign Q = preset ? AD : held;
endmodule
