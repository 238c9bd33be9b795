`timescale 1ns / 1ps

module decoder_powers_tb;

  // with s1 = 0, d = s3 and e = s5, so the syndrome walks every pair of d and e, one pair a cycle
  localparam integer PAIRS = 1 << 20;

  reg        clk = 1'b0;
  reg [19:0] pair = 20'd0;

  always #1 clk = ~clk;

  bch_decoder dut (
    .clk         (clk),
    .enable      (1'b1),
    .syndrome    ({pair[19:10], pair[9:0], 10'd0}),
    .error_count (),
    .failure     (),
    .positions   ()
  );

  // release 1.2's stage 2 and 3 on the pair that reached stage 3
  reg [9:0] d;
  reg [9:0] e;
  wire [9:0] key_d_entry;
  wire [9:0] key_e_entry;
  wire [9:0] scale_d_entry;
  wire [9:0] e_root;
  wire [10:0] cube_root_entry;
  wire [9:0] key;
  wire [9:0] scale;

  bch_key_from_d_table key_d_lookup (
    .address (d),
    .value   (key_d_entry)
  );

  bch_key_from_e_table key_e_lookup (
    .address (e),
    .value   (key_e_entry)
  );

  bch_scale_from_d_table scale_d_lookup (
    .address (d),
    .value   (scale_d_entry)
  );

  bch_square_root_table e_root_lookup (
    .address (e),
    .value   (e_root)
  );

  bch_cube_root_table cube_root_lookup (
    .address (d),
    .value   (cube_root_entry)
  );

  gf_multiplier key_product (
    .a       (key_d_entry),
    .b       (key_e_entry),
    .product (key)
  );

  gf_multiplier scale_product (
    .a       (scale_d_entry),
    .b       (e_root),
    .product (scale)
  );

  wire [9:0] expected_scale = e == 10'd0 ? cube_root_entry[9:0] : scale;

  // d^(-1/2) on its own, on the pair that reached stage 2
  reg [9:0] stage2_d;
  wire [9:0] stage2_scale_d_entry;

  bch_scale_from_d_table stage2_scale_d_lookup (
    .address (stage2_d),
    .value   (stage2_scale_d_entry)
  );

  integer step;
  integer checked;
  integer key_misses;
  integer scale_misses;
  integer scale_d_misses;

  initial begin
    checked = 0;
    key_misses = 0;
    scale_misses = 0;
    scale_d_misses = 0;
    for (step = 0; step < PAIRS + 2; step = step + 1) begin
      pair = step < PAIRS ? step[19:0] : 20'd0;
      @(posedge clk);
      #0.5;
      if (step >= 1) begin
        stage2_d = step - 1;
        #0.1;
        if (dut.stage2_scale_d !== stage2_scale_d_entry) begin
          scale_d_misses = scale_d_misses + 1;
          if (scale_d_misses <= 4) $display("d^(-1/2) differs at d = %h: %h, table %h", stage2_d, dut.stage2_scale_d, stage2_scale_d_entry);
        end
      end
      if (step >= 2) begin
        {e, d} = step - 2;
        #0.1;
        checked = checked + 1;
        if (dut.stage3_key !== key) begin
          key_misses = key_misses + 1;
          if (key_misses <= 4) $display("k differs at d = %h, e = %h: %h, tables %h", d, e, dut.stage3_key, key);
        end
        if (dut.stage3_scale !== expected_scale) begin
          scale_misses = scale_misses + 1;
          if (scale_misses <= 4) $display("s differs at d = %h, e = %h: %h, tables %h", d, e, dut.stage3_scale, expected_scale);
        end
      end
    end
    $display("pairs %0d, k differs at %0d, s at %0d, d^(-1/2) at %0d", checked, key_misses, scale_misses, scale_d_misses);
    if (checked != PAIRS || key_misses != 0 || scale_misses != 0 || scale_d_misses != 0) begin
      $error("DECODER PROOF FAIL");
    end else begin
      $display("DECODER PROOF PASS");
    end
    $finish;
  end

endmodule
