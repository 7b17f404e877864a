module annotation_case (a, y);
  input a;
  output y;
  wire n;
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(n));
  INVx2_ASAP7_75t_R u_inverter (.A(n), .Y(y));
  AND2x2_ASAP7_75t_R spare_and2 (.A(n), .B(n));
endmodule
