// Metal revision number, held by tie cells that a wiring change alone can swap.
module gnss_metal_revision (
  output logic [7:0] revision
);

  // BIT DRIVERS AND SPARES
  // Every bit has an unconnected tie cell of the other value beside its driver. A metal-only revision
  // flips the bit by moving its wire from the driver to the spare, with no change to the base layers.
  // Metal revision 4 (release 2.2, new base layers): bit 2 is driven by its tie-high cell, and that bit's
  // tie-low cell is open.
  sg13g2_tielo u_bit0_drive (.L_LO(revision[0]));
  sg13g2_tiehi u_bit0_spare (.L_HI());

  sg13g2_tielo u_bit1_drive (.L_LO(revision[1]));
  sg13g2_tiehi u_bit1_spare (.L_HI());

  sg13g2_tielo u_bit2_drive (.L_LO());
  sg13g2_tiehi u_bit2_spare (.L_HI(revision[2]));

  sg13g2_tielo u_bit3_drive (.L_LO(revision[3]));
  sg13g2_tiehi u_bit3_spare (.L_HI());

  sg13g2_tielo u_bit4_drive (.L_LO(revision[4]));
  sg13g2_tiehi u_bit4_spare (.L_HI());

  sg13g2_tielo u_bit5_drive (.L_LO(revision[5]));
  sg13g2_tiehi u_bit5_spare (.L_HI());

  sg13g2_tielo u_bit6_drive (.L_LO(revision[6]));
  sg13g2_tiehi u_bit6_spare (.L_HI());

  sg13g2_tielo u_bit7_drive (.L_LO(revision[7]));
  sg13g2_tiehi u_bit7_spare (.L_HI());

endmodule
