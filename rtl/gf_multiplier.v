module gf_multiplier (
  input  wire [9:0] a,
  input  wire [9:0] b,
  output wire [9:0] product
);

  wire [18:0] full;

  genvar k;
  genvar i;

  // carry-less product
  generate
    for (k = 0; k < 19; k = k + 1) begin : column
      wire [9:0] terms;
      for (i = 0; i < 10; i = i + 1) begin : term
        if (k - i >= 0 && k - i < 10) begin : used
          assign terms[i] = a[i] & b[k - i];
        end else begin : unused
          assign terms[i] = 1'b0;
        end
      end
      assign full[k] = ^terms;
    end
  endgenerate

  // reduce by x^10 = x^3 + 1
  assign product[0] = full[0] ^ full[10] ^ full[17];
  assign product[1] = full[1] ^ full[11] ^ full[18];
  assign product[2] = full[2] ^ full[12];
  assign product[3] = full[3] ^ full[10] ^ full[13] ^ full[17];
  assign product[4] = full[4] ^ full[11] ^ full[14] ^ full[18];
  assign product[5] = full[5] ^ full[12] ^ full[15];
  assign product[6] = full[6] ^ full[13] ^ full[16];
  assign product[7] = full[7] ^ full[14] ^ full[17];
  assign product[8] = full[8] ^ full[15] ^ full[18];
  assign product[9] = full[9] ^ full[16];

endmodule
