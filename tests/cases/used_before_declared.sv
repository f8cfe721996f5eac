// Bad input for the strict read: a net connected to an instance before its declaration
module used_before_declared_leaf (
  input a,
  output y
);
  assign y = a;
endmodule

module used_before_declared (
  input a,
  output [5:0] y
);
  used_before_declared_leaf u_leaf (
    .a(a),
    .y(late_net)
  );
  wire late_net;
  assign y = {5'd0, late_net};
endmodule
