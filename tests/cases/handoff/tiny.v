module tiny (a,
    y,
    d);
 input a;
 output y;
 input [1:0] d;

 INVx1_ASAP7_75t_R u_inverter (.A(a),
    .Y(y));
endmodule
