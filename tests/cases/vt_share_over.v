// Two SLVT cells of six logic cells, 33% of them
// The taps, fillers and decap are physical only. Counted as cells they would bring the
// share down to 20%, so this netlist also fails if they are counted.
module copepod_tct (
  input  a,
  input  b,
  input  c,
  output y,
  output z
);

  wire a_n;
  wire ab;
  wire abc;
  wire c_n;

  // Logic
  INVx1_ASAP7_75t_SL u_invert_a (.A(a), .Y(a_n));
  NAND2xp5_ASAP7_75t_SL u_nand_ab (.A(a_n), .B(b), .Y(ab));
  NAND2xp5_ASAP7_75t_R u_nand_abc (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_R u_invert_c (.A(c), .Y(c_n));
  BUFx2_ASAP7_75t_R u_buffer_y (.A(abc), .Y(y));
  BUFx2_ASAP7_75t_L u_buffer_z (.A(c_n), .Y(z));

  // Physical cells
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLERxp5_ASAP7_75t_R u_filler ();
  DECAPx1_ASAP7_75t_R u_decap ();

endmodule
