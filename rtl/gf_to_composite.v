module gf_to_composite (
  input  wire [9:0] value,
  output wire [9:0] composite
);

  // GF((2^5)^2) is built on y^5 + y^2 + 1 and z^2 + z + 1, with {a1, a0} for a1 z + a0, and the map sends
  // alpha^i to g^i, where g = 0x338 in that form is a root of x^10 + x^3 + 1
  assign composite[0] = value[0] ^ value[2] ^ value[4] ^ value[7] ^ value[8] ^ value[9];
  assign composite[1] = value[6] ^ value[7];
  assign composite[2] = value[3] ^ value[4] ^ value[5] ^ value[9];
  assign composite[3] = value[1] ^ value[5] ^ value[7];
  assign composite[4] = value[1] ^ value[4] ^ value[9];
  assign composite[5] = value[1] ^ value[3] ^ value[5] ^ value[7] ^ value[8];
  assign composite[6] = value[2] ^ value[3] ^ value[5] ^ value[6];
  assign composite[7] = value[2] ^ value[3] ^ value[4] ^ value[5] ^ value[7] ^ value[8] ^ value[9];
  assign composite[8] = value[1] ^ value[3] ^ value[5] ^ value[8];
  assign composite[9] = value[1] ^ value[3] ^ value[4] ^ value[6] ^ value[8];

endmodule
