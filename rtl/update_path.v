module update_path (
  input               clk,
  input               reset,
  input               scan_en,

  input               push,
  input       [1:0]   push_stream,
  input       [2:0]   push_block,
  input       [6:0]   push_word,
  input       [11:0]  push_half,
  input       [107:0] push_value,
  input       [11:0]  push_update,
  input       [3:0]   push_targets,

  input       [1023:0] ram_rd,
  output      [3:0]   rmw_valid,
  output      [3:0]   rmw_write,
  output      [3:0]   rmw_parity,
  output      [31:0]  rmw_addr,
  output      [511:0] rmw_data,

  output      [15:0]  queued,
  output      [15:0]  hazard_mask,
  output      [3:0]   update_idle
);

  localparam LANE = 30;
  localparam DEPTH = 8;
  localparam WIDTH = 145;

  // GF(2^10), x^10 + x^3 + 1, polynomial basis
  function [9:0] times_alpha;
    input [9:0] a;
    begin
      times_alpha = {a[8:0], 1'b0} ^ (a[9] ? 10'h009 : 10'h000);
    end
  endfunction

  function [9:0] alpha_power;
    input integer exponent;
    integer n;
    begin
      alpha_power = 10'h001;
      for (n = 0; n < exponent; n = n + 1) begin
        alpha_power = times_alpha(alpha_power);
      end
    end
  endfunction

  // [alpha^5r, alpha^3r, alpha^r] for the four rows r = 4w + l of every word w
  function [128*4*LANE-1:0] row_delta_table;
    input integer unused;
    integer r;
    reg [9:0] power1;
    reg [9:0] power3;
    reg [9:0] power5;
    begin
      power1 = 10'h001;
      power3 = 10'h001;
      power5 = 10'h001;
      for (r = 0; r < 512; r = r + 1) begin
        row_delta_table[LANE*r +: LANE] = {power5, power3, power1};
        power1 = times_alpha(power1);
        power3 = times_alpha(times_alpha(times_alpha(power3)));
        power5 = times_alpha(times_alpha(times_alpha(times_alpha(times_alpha(power5)))));
      end
    end
  endfunction

  // columns c * alpha^i of the matrix that multiplies by c = alpha^exponent
  function [99:0] multiply_matrix;
    input integer exponent;
    integer i;
    reg [9:0] column;
    begin
      column = alpha_power(exponent);
      for (i = 0; i < 10; i = i + 1) begin
        multiply_matrix[10*i +: 10] = column;
        column = times_alpha(column);
      end
    end
  endfunction

  function [9:0] constant_multiply;
    input [99:0] matrix;
    input [9:0]  x;
    integer i;
    begin
      constant_multiply = 10'h000;
      for (i = 0; i < 10; i = i + 1) begin
        if (x[i]) begin
          constant_multiply = constant_multiply ^ matrix[10*i +: 10];
        end
      end
    end
  endfunction

  // two or more of twelve bits set, as a shallow tree over groups of three
  function more_than_one;
    input [11:0] x;
    integer g;
    reg [3:0] group_any;
    reg [3:0] group_pair;
    begin
      for (g = 0; g < 4; g = g + 1) begin
        group_any[g] = x[3*g] || x[3*g+1] || x[3*g+2];
        group_pair[g] = (x[3*g] && x[3*g+1]) || (x[3*g] && x[3*g+2]) || (x[3*g+1] && x[3*g+2]);
      end
      more_than_one = group_pair != 4'd0
                      || (group_any[0] && (group_any[1] || group_any[2] || group_any[3]))
                      || (group_any[1] && (group_any[2] || group_any[3]))
                      || (group_any[2] && group_any[3]);
    end
  endfunction

  localparam [128*4*LANE-1:0] ROW_DELTA = row_delta_table(0);

  // a column position of row r has exponent 510 + r: scale by alpha^510, alpha^1530, alpha^2550
  localparam [99:0] SCALE_S1 = multiply_matrix(510);
  localparam [99:0] SCALE_S3 = multiply_matrix(1530 % 1023);
  localparam [99:0] SCALE_S5 = multiply_matrix(2550 % 1023);

  // shared delta table, one turn per stream in four cycles
  reg  [1:0]        table_turn;
  reg               table_valid;
  reg  [1:0]        table_owner;
  reg  [6:0]        table_index;
  reg  [11:0]       table_update;
  reg  [1:0]        table_block;
  wire [4*LANE-1:0] table_data;
  wire [3:0]        table_request;
  wire [27:0]       head_word;
  wire [47:0]       head_updates;
  wire [7:0]        head_blocks;

  assign table_data = ROW_DELTA[4*LANE*table_index +: 4*LANE];

  always @(posedge clk) begin
    if (reset) begin
      table_turn <= 2'd0;
      table_valid <= 1'b0;
    end else begin
      table_turn <= table_turn + 2'd1;
      table_valid <= table_request[table_turn];
    end
  end

  always @(posedge clk) begin
    table_owner <= table_turn;
    table_index <= head_word[7*table_turn +: 7];
    table_update <= head_updates[12*table_turn +: 12];
    table_block <= head_blocks[2*table_turn +: 2];
  end

  genvar gs;
  genvar ge;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : gen_stream
      wire                   stream_push = push && push_stream == gs;
      wire [DEPTH*WIDTH-1:0] entries;
      wire [WIDTH-1:0]       head;
      wire [1:0]             head_block;
      wire [6:0]             head_index;
      wire [11:0]            head_half;
      wire [107:0]           head_value;
      wire [11:0]            head_update;
      wire                   table_hit = table_valid && table_owner == gs;
      wire                   pick_ready;
      wire                   pick_consumed;
      wire                   same_word;
      wire [4*LANE-1:0]      pick_placed;
      wire                   launch;
      wire [127:0]           crossing_word;
      wire                   capture_clk;
      wire                   acc_clk;

      reg  [DEPTH-1:0]       entry_valid;
      reg  [2:0]             write_pointer;
      reg  [2:0]             read_pointer;
      reg  [3:0]             count;
      reg                    delta_ready;
      reg  [4*LANE-1:0]      row_delta;
      reg  [11:0]            remaining;
      reg                    last_pick;
      reg                    row_high;
      reg                    crossing_parity;
      reg                    pick_valid;
      reg  [7:0]             pick_addr;
      reg  [1:0]             pick_lane;
      reg  [LANE-1:0]        pick_delta;
      reg                    pick_row;
      reg                    pick_parity;
      wire [LANE-1:0]        pick_scaled;
      reg                    acc_valid;
      reg  [7:0]             acc_addr;
      reg                    acc_parity;
      reg  [4*LANE-1:0]      acc_mask;
      reg  [1:0]             rmw_stage;
      reg  [3:0]             queue_targets;
      reg  [4*LANE-1:0]      capture;

      reg                    next_found;
      reg  [11:0]            next_bit;
      reg  [7:0]             next_addr;
      reg  [1:0]             next_lane;
      reg  [LANE-1:0]        next_delta;
      reg                    next_row;
      reg  [9:0]             position_target;
      reg  [3:0]             entry_targets;
      integer                j;
      integer                e;

      // queue of word entries, one clock gate per entry
      for (ge = 0; ge < DEPTH; ge = ge + 1) begin : gen_entry
        wire            entry_clk;
        reg [WIDTH-1:0] entry;

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (stream_push && write_pointer == ge),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= {push_targets, push_update, push_value, push_half, push_word, push_block[1:0]};
        end

        assign entries[WIDTH*ge +: WIDTH] = entry;
      end

      assign head = entries[WIDTH*read_pointer +: WIDTH];
      assign head_block = head[1:0];
      assign head_index = head[8:2];
      assign head_half = head[20:9];
      assign head_value = head[128:21];
      assign head_update = head[140:129];
      assign head_word[7*gs +: 7] = head_index;
      assign head_updates[12*gs +: 12] = head_update;
      assign head_blocks[2*gs +: 2] = head_block;

      assign table_request[gs] = count != 4'd0 && !delta_ready && !table_hit;

      // next correction of the head entry
      always @(*) begin
        next_found = 1'b0;
        next_bit = 12'd0;
        next_addr = 8'd0;
        next_lane = 2'd0;
        next_delta = {LANE{1'b0}};
        next_row = 1'b0;
        position_target = 10'd0;
        for (j = 0; j < 12; j = j + 1) begin
          if (!next_found && remaining[j]) begin
            next_found = 1'b1;
            next_bit[j] = 1'b1;
            position_target = {1'b0, head_value[9*j +: 9]};
            next_delta = row_delta[LANE*(j/3) +: LANE];
            next_lane = position_target[1:0];
            next_row = head_half[j];
            next_addr = {head_half[j] == row_high, position_target[8:2]};
          end
        end
      end

      assign pick_ready = !pick_valid || pick_consumed;

      always @(posedge clk) begin
        if (reset) begin
          entry_valid <= {DEPTH{1'b0}};
          write_pointer <= 3'd0;
          read_pointer <= 3'd0;
          count <= 4'd0;
          delta_ready <= 1'b0;
          remaining <= 12'd0;
          last_pick <= 1'b0;
          pick_valid <= 1'b0;
        end else begin
          if (stream_push) begin
            entry_valid[write_pointer] <= 1'b1;
            write_pointer <= write_pointer + 3'd1;
          end
          if (table_hit) begin
            delta_ready <= 1'b1;
            remaining <= table_update;
            last_pick <= !more_than_one(table_update);
          end
          if (pick_consumed) begin
            pick_valid <= 1'b0;
          end
          if (delta_ready && pick_ready) begin
            pick_valid <= 1'b1;
            remaining <= remaining & ~next_bit;
            last_pick <= !more_than_one(remaining & ~next_bit);
            if (last_pick) begin
              delta_ready <= 1'b0;
              entry_valid[read_pointer] <= 1'b0;
              read_pointer <= read_pointer + 3'd1;
            end
          end
          count <= count + {3'd0, stream_push}
                   - {3'd0, delta_ready && pick_ready && last_pick};
        end
      end

      always @(posedge clk) begin
        if (delta_ready && pick_ready) begin
          pick_addr <= next_addr;
          pick_lane <= next_lane;
          pick_delta <= next_delta;
          pick_row <= next_row;
          pick_parity <= crossing_parity;
        end
        if (table_hit) begin
          row_delta <= table_data;
          row_high <= table_block[1] ^ table_block[0];
          crossing_parity <= !table_block[0];
        end
      end

      // merge consecutive corrections of one word, then read, capture, write
      assign same_word = pick_valid && acc_valid && pick_addr == acc_addr;
      assign launch = rmw_stage == 2'd0 && acc_valid && !same_word;
      assign pick_consumed = pick_valid && ((rmw_stage == 2'd0 && (!acc_valid || same_word)) || rmw_stage == 2'd3);
      assign pick_scaled = pick_row ? pick_delta : {constant_multiply(SCALE_S5, pick_delta[29:20]),
                                                    constant_multiply(SCALE_S3, pick_delta[19:10]),
                                                    constant_multiply(SCALE_S1, pick_delta[9:0])};
      assign pick_placed = {{LANE{pick_lane == 2'd3}} & pick_scaled, {LANE{pick_lane == 2'd2}} & pick_scaled,
                            {LANE{pick_lane == 2'd1}} & pick_scaled, {LANE{pick_lane == 2'd0}} & pick_scaled};

      always @(posedge clk) begin
        if (reset) begin
          acc_valid <= 1'b0;
          rmw_stage <= 2'd0;
        end else begin
          if (launch) begin
            rmw_stage <= 2'd1;
          end else if (rmw_stage != 2'd0) begin
            rmw_stage <= rmw_stage + 2'd1;
          end
          if (rmw_stage == 2'd3) begin
            acc_valid <= pick_valid;
          end else if (pick_consumed) begin
            acc_valid <= 1'b1;
          end
        end
      end

      // the merge compare reaches only this gate enable, not the 129 enables behind it
      clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (pick_consumed),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
      );

      always @(posedge acc_clk) begin
        acc_addr <= pick_addr;
        acc_parity <= pick_parity;
        acc_mask <= (acc_valid && rmw_stage == 2'd0) ? acc_mask ^ pick_placed : pick_placed;
      end

      assign crossing_word = acc_parity ? ram_rd[128*(2*gs+1) +: 128] : ram_rd[128*(2*gs) +: 128];

      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (rmw_stage == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk) begin
        capture <= {crossing_word[125:96], crossing_word[93:64], crossing_word[61:32], crossing_word[29:0]};
      end

      assign rmw_valid[gs] = launch || rmw_stage == 2'd3;
      assign rmw_write[gs] = rmw_stage == 2'd3;
      assign rmw_parity[gs] = acc_parity;
      assign rmw_addr[8*gs +: 8] = acc_addr;
      assign rmw_data[128*gs +: 128] = {2'b00, capture[119:90] ^ acc_mask[119:90],
                                        2'b00, capture[89:60] ^ acc_mask[89:60],
                                        2'b00, capture[59:30] ^ acc_mask[59:30],
                                        2'b00, capture[29:0] ^ acc_mask[29:0]};

      // set slots still to be written by this stream
      always @(*) begin
        entry_targets = 4'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
          if (entry_valid[e]) begin
            entry_targets = entry_targets | entries[WIDTH*e + 141 +: 4];
          end
        end
        if (pick_valid) begin
          entry_targets[{pick_addr[7], pick_parity}] = 1'b1;
        end
        if (acc_valid) begin
          entry_targets[{acc_addr[7], acc_parity}] = 1'b1;
        end
      end

      // registered, so it lags the queue by a cycle but only ever covers more than the queue holds
      always @(posedge clk) begin
        if (reset) begin
          queue_targets <= 4'd0;
        end else begin
          queue_targets <= entry_targets | (stream_push ? push_targets : 4'd0);
        end
      end

      assign hazard_mask[4*gs +: 4] = queue_targets;
      assign queued[4*gs +: 4] = count;
      assign update_idle[gs] = count == 4'd0 && !pick_valid && !acc_valid && rmw_stage == 2'd0 && !table_hit;
    end
  endgenerate

endmodule
