module mini (
  input  in_a,
  output out_data0,
  output out_data1,
  output out_data2,
  output out_valid
);
  BUFx2_ASAP7_75t_R u0 (.A(in_a), .Y(out_data0));
  BUFx2_ASAP7_75t_R u1 (.A(in_a), .Y(out_data1));
  BUFx2_ASAP7_75t_R u2 (.A(in_a), .Y(out_data2));
  BUFx2_ASAP7_75t_R u3 (.A(in_a), .Y(out_valid));
endmodule
