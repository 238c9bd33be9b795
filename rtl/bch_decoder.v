module bch_decoder (
  input  wire        clk,
  input  wire        enable,
  input  wire [29:0] syndrome,
  output wire [1:0]  error_count,
  output wire        failure,
  output wire [29:0] positions
);

  localparam [9:0] CUBE_ROOT_OF_ONE = 10'h0ed;  // w = alpha^341

  // linear maps
  function [9:0] square(input [9:0] a);
    begin
      square[0] = a[0] ^ a[5];
      square[1] = a[9];
      square[2] = a[1] ^ a[6];
      square[3] = a[5];
      square[4] = a[2] ^ a[7] ^ a[9];
      square[5] = a[6];
      square[6] = a[3] ^ a[8];
      square[7] = a[7];
      square[8] = a[4] ^ a[9];
      square[9] = a[8];
    end
  endfunction

  function [9:0] square_root(input [9:0] a);
    begin
      square_root[0] = a[0] ^ a[3];
      square_root[1] = a[2] ^ a[5];
      square_root[2] = a[1] ^ a[4] ^ a[7];
      square_root[3] = a[6] ^ a[9];
      square_root[4] = a[1] ^ a[8];
      square_root[5] = a[3];
      square_root[6] = a[5];
      square_root[7] = a[7];
      square_root[8] = a[9];
      square_root[9] = a[1];
    end
  endfunction

  // stage 1: d = s1^3 + s3, e = s1^5 + s5
  wire [9:0] s1 = syndrome[9:0];
  wire [9:0] s3 = syndrome[19:10];
  wire [9:0] s5 = syndrome[29:20];
  wire [9:0] s1_square = square(s1);
  wire [9:0] s1_fourth = square(s1_square);
  wire [9:0] s1_cube;
  wire [9:0] s1_fifth;

  gf_multiplier cube_product (
    .a       (s1),
    .b       (s1_square),
    .product (s1_cube)
  );

  gf_multiplier fifth_product (
    .a       (s1),
    .b       (s1_fourth),
    .product (s1_fifth)
  );

  wire [9:0] d = s1_cube ^ s3;
  wire [9:0] e = s1_fifth ^ s5;
  wire [4:0] d_norm;
  wire [4:0] e_norm;

  // the inverses of d and e start here with their norms over GF(2^5)
  gf_norm d_norm_stage (
    .value (d),
    .norm  (d_norm)
  );

  gf_norm e_norm_stage (
    .value (e),
    .norm  (e_norm)
  );

  // the cube root table's halves each get their own copy of d, so that no address bit drives more than six
  // table outputs. the copies carry keep, because synthesis would otherwise merge equal registers.
  reg [9:0] stage1_s1;
  (* keep *) reg [9:0] stage1_d;
  (* keep *) reg [9:0] stage1_root_low_address;
  (* keep *) reg [9:0] stage1_root_high_address;
  reg [4:0] stage1_d_norm;
  reg [9:0] stage1_e;
  reg [4:0] stage1_e_norm;

  always @(posedge clk) begin
    if (enable) begin
      stage1_s1 <= s1;
      stage1_d <= d;
      stage1_root_low_address <= d;
      stage1_root_high_address <= d;
      stage1_d_norm <= d_norm;
      stage1_e <= e;
      stage1_e_norm <= e_norm;
    end
  end

  // stage 2: powers of d and e
  // k = d^(5/2) e^(-3/2) and s = e^(1/2) d^(-1/2), where e = s1^5 + s5 = p d, so each takes one product
  // after this stage; k is split as (d^(5/2) e^-1) e^(-1/2)
  wire [9:0] d_inverse;
  wire [9:0] e_inverse;
  wire [9:0] d_fifth;
  wire [9:0] key_d_over_e;
  wire [10:0] cube_root_low_entry;
  wire [10:0] cube_root_high_entry;

  gf_inverse_from_norm d_inverter (
    .value   (stage1_d),
    .norm    (stage1_d_norm),
    .inverse (d_inverse)
  );

  gf_inverse_from_norm e_inverter (
    .value   (stage1_e),
    .norm    (stage1_e_norm),
    .inverse (e_inverse)
  );

  gf_multiplier d_fifth_product (
    .a       (stage1_d),
    .b       (square(square(stage1_d))),
    .product (d_fifth)
  );

  gf_multiplier key_d_over_e_product (
    .a       (square_root(d_fifth)),
    .b       (e_inverse),
    .product (key_d_over_e)
  );

  bch_cube_root_table cube_root_low_lookup (
    .address (stage1_root_low_address),
    .value   (cube_root_low_entry)
  );

  bch_cube_root_table cube_root_high_lookup (
    .address (stage1_root_high_address),
    .value   (cube_root_high_entry)
  );

  reg [9:0] stage2_s1;
  reg       stage2_d_zero;
  reg       stage2_e_zero;
  reg [9:0] stage2_key_d_over_e;
  reg [9:0] stage2_e_inverse_root;
  reg [9:0] stage2_scale_d;
  reg [9:0] stage2_scale_e;
  reg [9:0] stage2_cube_root;
  reg       stage2_cube;

  always @(posedge clk) begin
    if (enable) begin
      stage2_s1 <= stage1_s1;
      stage2_d_zero <= stage1_d == 10'd0;
      stage2_e_zero <= stage1_e == 10'd0;
      stage2_key_d_over_e <= key_d_over_e;
      stage2_e_inverse_root <= square_root(e_inverse);
      stage2_scale_d <= square_root(d_inverse);
      stage2_scale_e <= square_root(stage1_e);
      stage2_cube_root <= {cube_root_high_entry[9:5], cube_root_low_entry[4:0]};
      stage2_cube <= cube_root_high_entry[10];
    end
  end

  // stage 3: k and s
  wire [9:0] key;
  wire [9:0] scale;

  gf_multiplier key_product (
    .a       (stage2_key_d_over_e),
    .b       (stage2_e_inverse_root),
    .product (key)
  );

  gf_multiplier scale_product (
    .a       (stage2_scale_d),
    .b       (stage2_scale_e),
    .product (scale)
  );

  reg [9:0] stage3_s1;
  reg       stage3_d_zero;
  reg       stage3_e_zero;
  reg       stage3_cube;
  reg [9:0] stage3_key;
  reg [9:0] stage3_scale;

  // with e = 0 the roots are the cube roots of d, scaled from 1, w, w^2
  always @(posedge clk) begin
    if (enable) begin
      stage3_s1 <= stage2_s1;
      stage3_d_zero <= stage2_d_zero;
      stage3_e_zero <= stage2_e_zero;
      stage3_cube <= stage2_cube;
      stage3_key <= key;
      stage3_scale <= stage2_e_zero ? stage2_cube_root : scale;
    end
  end

  // stage 4: roots of z^3 + z + k
  wire [20:0] cubic_entry;

  bch_cubic_table cubic_lookup (
    .address (stage3_key),
    .value   (cubic_entry)
  );

  reg [9:0] stage4_s1;
  reg       stage4_single;
  reg       stage4_valid;
  reg [9:0] stage4_scale;
  reg [9:0] stage4_root1;
  reg [9:0] stage4_root2;

  always @(posedge clk) begin
    if (enable) begin
      stage4_s1 <= stage3_s1;
      stage4_single <= stage3_d_zero;
      stage4_scale <= stage3_scale;
      if (stage3_d_zero) begin
        stage4_valid <= stage3_e_zero;
        stage4_root1 <= 10'd0;
        stage4_root2 <= 10'd0;
      end else if (stage3_e_zero) begin
        stage4_valid <= stage3_cube;
        stage4_root1 <= 10'd1;
        stage4_root2 <= CUBE_ROOT_OF_ONE;
      end else begin
        stage4_valid <= cubic_entry[20];
        stage4_root1 <= cubic_entry[9:0];
        stage4_root2 <= cubic_entry[19:10];
      end
    end
  end

  // stage 5: locators x = s z + s1
  wire [9:0] scaled_root1;
  wire [9:0] scaled_root2;

  gf_multiplier root1_product (
    .a       (stage4_scale),
    .b       (stage4_root1),
    .product (scaled_root1)
  );

  gf_multiplier root2_product (
    .a       (stage4_scale),
    .b       (stage4_root2),
    .product (scaled_root2)
  );

  reg       stage5_single;
  reg       stage5_valid;
  reg [9:0] stage5_locator1;
  reg [9:0] stage5_locator2;
  reg [9:0] stage5_locator3;

  always @(posedge clk) begin
    if (enable) begin
      stage5_single <= stage4_single;
      stage5_valid <= stage4_valid;
      stage5_locator1 <= scaled_root1 ^ stage4_s1;
      stage5_locator2 <= scaled_root2 ^ stage4_s1;
      stage5_locator3 <= scaled_root1 ^ scaled_root2 ^ stage4_s1;
    end
  end

  // stage 6: logs
  wire [10:0] log1;
  wire [10:0] log2;
  wire [10:0] log3;

  bch_log_table log1_lookup (
    .address (stage5_locator1),
    .value   (log1)
  );

  bch_log_table log2_lookup (
    .address (stage5_locator2),
    .value   (log2)
  );

  bch_log_table log3_lookup (
    .address (stage5_locator3),
    .value   (log3)
  );

  reg       stage6_single;
  reg       stage6_valid;
  reg [2:0] stage6_zero;
  reg [2:0] stage6_shortened;
  reg [9:0] stage6_position1;
  reg [9:0] stage6_position2;
  reg [9:0] stage6_position3;

  always @(posedge clk) begin
    if (enable) begin
      stage6_single <= stage5_single;
      stage6_valid <= stage5_valid;
      stage6_zero[0] <= stage5_locator1 == 10'd0;
      stage6_zero[1] <= stage5_locator2 == 10'd0;
      stage6_zero[2] <= stage5_locator3 == 10'd0;
      stage6_shortened <= {log3[10], log2[10], log1[10]};
      stage6_position1 <= log1[9:0];
      stage6_position2 <= log2[9:0];
      stage6_position3 <= log3[9:0];
    end
  end

  // stage 7: result
  // a zero locator is the spare root of a two error locator, so its slot
  // takes the third position
  wire error_free = stage6_valid && stage6_zero[0] && stage6_single;
  wire found_single = stage6_valid && !stage6_zero[0] && !stage6_shortened[0];
  wire found_multiple = stage6_valid && stage6_shortened == 3'b000;
  wire corrected = stage6_single ? found_single : found_multiple;
  wire two_errors = stage6_zero != 3'b000;

  reg [1:0]  count_q;
  reg        failure_q;
  reg [29:0] positions_q;

  always @(posedge clk) begin
    if (enable) begin
      if (error_free) begin
        count_q <= 2'd0;
        failure_q <= 1'b0;
        positions_q <= 30'd0;
      end else if (!corrected) begin
        count_q <= 2'd0;
        failure_q <= 1'b1;
        positions_q <= 30'd0;
      end else if (stage6_single) begin
        count_q <= 2'd1;
        failure_q <= 1'b0;
        positions_q <= {20'd0, stage6_position1};
      end else begin
        count_q <= two_errors ? 2'd2 : 2'd3;
        failure_q <= 1'b0;
        positions_q[9:0] <= stage6_zero[0] ? stage6_position3 : stage6_position1;
        positions_q[19:10] <= stage6_zero[1] ? stage6_position3 : stage6_position2;
        positions_q[29:20] <= two_errors ? 10'd0 : stage6_position3;
      end
    end
  end

  assign error_count = count_q;
  assign failure = failure_q;
  assign positions = positions_q;

endmodule
