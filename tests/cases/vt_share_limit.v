// One SLVT cell of four logic cells, exactly the limit of 25%
module copepod_tct (
  input  a,
  input  b,
  output y,
  output z
);

  wire a_n;
  wire ab;

  // Logic
  INVx1_ASAP7_75t_SL u_invert_a (.A(a), .Y(a_n));
  NAND2xp5_ASAP7_75t_R u_nand_ab (.A(a_n), .B(b), .Y(ab));
  BUFx2_ASAP7_75t_R u_buffer_y (.A(ab), .Y(y));
  BUFx2_ASAP7_75t_L u_buffer_z (.A(b), .Y(z));

  // Physical cells
  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
