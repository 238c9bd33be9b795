module gf_inverse_from_norm (
  input  wire [9:0] value,
  input  wire [4:0] norm,
  output wire [9:0] inverse
);

  function [4:0] subfield_inverse(input [4:0] a);
    begin
      case (a)
        5'h00: subfield_inverse = 5'h00;
        5'h01: subfield_inverse = 5'h01;
        5'h02: subfield_inverse = 5'h12;
        5'h03: subfield_inverse = 5'h1c;
        5'h04: subfield_inverse = 5'h09;
        5'h05: subfield_inverse = 5'h17;
        5'h06: subfield_inverse = 5'h0e;
        5'h07: subfield_inverse = 5'h0c;
        5'h08: subfield_inverse = 5'h16;
        5'h09: subfield_inverse = 5'h04;
        5'h0a: subfield_inverse = 5'h19;
        5'h0b: subfield_inverse = 5'h10;
        5'h0c: subfield_inverse = 5'h07;
        5'h0d: subfield_inverse = 5'h0f;
        5'h0e: subfield_inverse = 5'h06;
        5'h0f: subfield_inverse = 5'h0d;
        5'h10: subfield_inverse = 5'h0b;
        5'h11: subfield_inverse = 5'h18;
        5'h12: subfield_inverse = 5'h02;
        5'h13: subfield_inverse = 5'h1d;
        5'h14: subfield_inverse = 5'h1e;
        5'h15: subfield_inverse = 5'h1a;
        5'h16: subfield_inverse = 5'h08;
        5'h17: subfield_inverse = 5'h05;
        5'h18: subfield_inverse = 5'h11;
        5'h19: subfield_inverse = 5'h0a;
        5'h1a: subfield_inverse = 5'h15;
        5'h1b: subfield_inverse = 5'h1f;
        5'h1c: subfield_inverse = 5'h03;
        5'h1d: subfield_inverse = 5'h13;
        5'h1e: subfield_inverse = 5'h14;
        5'h1f: subfield_inverse = 5'h1b;
      endcase
    end
  endfunction

  // back from the composite form to the polynomial basis
  function [9:0] from_composite(input [9:0] a);
    begin
      from_composite[0] = a[0] ^ a[1] ^ a[4] ^ a[6] ^ a[8];
      from_composite[1] = a[1] ^ a[2] ^ a[6] ^ a[7] ^ a[8];
      from_composite[2] = a[4] ^ a[5] ^ a[7];
      from_composite[3] = a[2] ^ a[3] ^ a[4] ^ a[5] ^ a[8];
      from_composite[4] = a[2] ^ a[3] ^ a[6] ^ a[7] ^ a[9];
      from_composite[5] = a[1] ^ a[2] ^ a[3] ^ a[5] ^ a[6] ^ a[7];
      from_composite[6] = a[1] ^ a[5] ^ a[8];
      from_composite[7] = a[5] ^ a[8];
      from_composite[8] = a[2] ^ a[4] ^ a[8];
      from_composite[9] = a[1] ^ a[3] ^ a[4] ^ a[8] ^ a[9];
    end
  endfunction

  wire [9:0] composite;

  gf_to_composite basis (
    .value     (value),
    .composite (composite)
  );

  // (a1 z + a0)^-1 = (a1 z + a1 + a0) / norm, and zero maps to zero
  wire [4:0] high = composite[9:5];
  wire [4:0] low = composite[4:0];
  wire [4:0] norm_inverse = subfield_inverse(norm);
  wire [4:0] inverse_high;
  wire [4:0] inverse_low;

  gf_subfield_multiplier high_product (
    .a       (high),
    .b       (norm_inverse),
    .product (inverse_high)
  );

  gf_subfield_multiplier low_product (
    .a       (high ^ low),
    .b       (norm_inverse),
    .product (inverse_low)
  );

  assign inverse = from_composite({inverse_high, inverse_low});

endmodule
