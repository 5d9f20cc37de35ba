// Cell hash

module cell_hash (
  input  logic [8:0]  key_x,
  input  logic [8:0]  key_y,
  input  logic [8:0]  key_z,
  output logic [7:0]  bucket,
  output logic [17:0] tag
);

  // Fold the three axes into the home bucket
  always_comb begin
    bucket = key_x[7:0];
    bucket = bucket ^ {key_y[4:0], key_y[7:5]};
    bucket = bucket ^ {key_z[1:0], key_z[7:2]};
    bucket = bucket ^ {key_x[8], key_y[8], key_z[8], 5'b00000};
  end

  // Keep the bits the bucket loses in the tag
  assign tag = {key_z ^ key_x, key_y};

endmodule
