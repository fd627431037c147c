// A small block for the view pin-limit step (flow/pin_limits.tcl): four inputs, one output.
module block(input clk, input [1:0] a, input b, output y);
BUFx4_ASAP7_75t_L u1(.A(a[0]), .Y(n1));
BUFx4_ASAP7_75t_L u2(.A(a[1]), .Y(n2));
AND2x2_ASAP7_75t_R u3(.A(n1), .B(n2), .Y(y));
INVx1_ASAP7_75t_L u4(.A(clk), .Y(nc));
BUFx2_ASAP7_75t_R u5(.A(b), .Y(nb));
endmodule
