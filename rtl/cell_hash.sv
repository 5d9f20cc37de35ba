// Cell hash

module cell_hash (
  input  logic [8:0]  key_x,
  input  logic [8:0]  key_y,
  input  logic [8:0]  key_z,
  output logic [7:0]  bucket,
  output logic [17:0] tag
);

  // Fold the three axes into the home bucket. Every aligned block of 2^a x 2^b x 2^c cells
  // with a + b + c = 10 puts exactly four cells in each bucket. Bit 0 starts the carry chain
  // of the search's bucket step, so it takes three inputs and no bit takes more than five.
  assign bucket[0] = key_x[0] ^ key_y[3] ^ key_z[4];
  assign bucket[1] = key_x[3] ^ key_x[8] ^ key_y[4] ^ key_z[0] ^ key_z[2];
  assign bucket[2] = key_x[6] ^ key_y[0] ^ key_y[2] ^ key_y[8] ^ key_z[1];
  assign bucket[3] = key_x[4] ^ key_y[1] ^ key_z[2] ^ key_z[6] ^ key_z[8];
  assign bucket[4] = key_x[4] ^ key_x[5] ^ key_y[0] ^ key_y[6] ^ key_z[3];
  assign bucket[5] = key_x[1] ^ key_x[4] ^ key_x[7] ^ key_y[0] ^ key_z[0];
  assign bucket[6] = key_x[0] ^ key_x[1] ^ key_y[2] ^ key_y[7] ^ key_z[5];
  assign bucket[7] = key_x[0] ^ key_x[2] ^ key_y[5] ^ key_z[2] ^ key_z[7];

  // Keep the low six bits of each axis in the tag
  assign tag = {key_z[5:0], key_y[5:0], key_x[5:0]};

endmodule
