module bank_mux (
  input               clk,
  input               pipe_clk,
  input               reset,
  input               scan_en,

  input               stall_next,
  output              advance,

  input       [3:0]   phase_valid,
  input       [3:0]   phase_parity,
  input       [11:0]  phase_block,
  input       [27:0]  phase_word,
  input       [15:0]  phase_flags,
  input       [3:0]   phase_urgent,
  output      [3:0]   issue,

  input       [15:0]  queued,
  input       [15:0]  hazard_mask,

  input               ingress_write_valid,
  input       [2:0]   ingress_write_bank,
  input       [7:0]   ingress_write_addr,
  input       [127:0] ingress_write_data,

  input       [3:0]   rmw_valid,
  input       [3:0]   rmw_write,
  input       [3:0]   rmw_parity,
  input       [31:0]  rmw_addr,
  input       [511:0] rmw_data,

  input       [1023:0] ram_rd,
  output      [7:0]    ram_ce,
  output      [7:0]    ram_we,
  output      [63:0]   ram_addr,
  output      [1023:0] ram_wd,

  output      [119:0] lane_syndrome,
  input       [7:0]   decoder_count,
  input       [3:0]   decoder_failure,
  input       [119:0] decoder_positions,

  output      [3:0]   pipe_idle,

  output              result_push,
  output      [1:0]   result_stream,
  output      [2:0]   result_block,
  output      [6:0]   result_word,
  output      [7:0]   result_flip_count,
  output      [11:0]  result_half,
  output      [107:0] result_value,
  output      [11:0]  result_update,
  output      [3:0]   result_targets,
  output              result_any_flip,
  output              result_any_update,
  output      [3:0]   result_flips,
  output      [2:0]   result_failures
);

  localparam LANE = 30;
  localparam META = 17;
  localparam STAGES = 10;

  // pipeline control
  reg          stall_q;
  reg          advanced;
  reg          parity;
  reg  [3:0]   inflight [0:3];
  reg  [3:0]   pick;
  reg  [1:0]   pick_stream;
  reg  [1:0]   pointer [0:1];
  reg  [7:0]   bank_targets;

  // token context: {flags, word, block, stream, valid}, flags {row_ok, col_ok, col_update, count_fail}
  reg  [STAGES:1]   meta_valid;
  reg  [META-1:1]   meta_context [1:STAGES];
  reg  [7:0]        read_select;
  reg  [4*LANE-1:0] capture;
  reg  [4*LANE-1:0] lane_register;
  reg  [4*LANE-1:0] data_stage [1:7];

  // result stage
  reg          r_valid;
  reg  [1:0]   r_stream;
  reg  [2:0]   r_block;
  reg  [6:0]   r_word;
  reg  [7:0]   r_flip_count;
  reg  [11:0]  r_half;
  reg  [107:0] r_value;
  reg  [11:0]  r_update;
  reg  [3:0]   r_targets;
  reg  [3:0]   r_flips;
  reg  [2:0]   r_failures;
  reg          r_writeback;
  reg  [7:0]   r_bank_select;
  reg  [4*LANE-1:0] r_data;

  // bank ports
  wire [7:0]   bank_ce;
  wire [7:0]   bank_pending;

  wire         parity_next;
  wire [1:0]   start;
  wire         issue_any;
  wire [1:0]   issue_stream;
  wire [2:0]   issue_block;
  wire [6:0]   issue_word;
  wire [3:0]   issue_flags;
  wire         fresh;
  wire         capture_enable;
  wire         capture_clk;
  wire [4*LANE-1:0] read_word;
  wire [META-1:0]   last_meta;
  wire [4*LANE-1:0] last_data;
  wire         push;
  wire [7:0]   writeback_addr;
  wire [127:0] writeback_word;

  reg  [7:0]   result_flip_count_d;
  reg  [11:0]  result_half_d;
  reg  [107:0] result_value_d;
  reg  [11:0]  result_update_d;
  reg  [3:0]   result_targets_d;
  reg  [3:0]   result_flips_d;
  reg  [2:0]   result_failures_d;
  reg          result_writeback_d;
  reg  [4*LANE-1:0] result_data_d;
  reg  [1:0]   lane_count;
  reg  [9:0]   position;
  reg          lane_masked;
  reg          lane_corrected;
  reg          lane_accepted;
  reg          any_row;
  reg          any_column;
  reg  [2:0]   position_valid;
  reg  [2:0]   position_row;
  reg  [9:0]   position_offset;
  reg  [3:0]   ready;
  reg  [3:0]   ready_urgent;
  reg  [3:0]   contender;
  reg  [3:0]   targets [0:3];
  reg  [7:0]   bank_targets_next;
  reg  [3:0]   blocked;
  reg  [3:0]   choice;
  reg  [1:0]   choice_stream;

  integer      s;
  integer      k;
  integer      l;
  integer      i;

  // stall, one cycle ahead of every stage
  always @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b0;
      advanced <= 1'b0;
    end else begin
      stall_q <= stall_next;
      advanced <= !stall_q;
    end
  end

  assign advance = !stall_q;
  assign fresh = advanced;

  // pipeline cycle parity
  always @(posedge pipe_clk) begin
    if (reset) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  assign parity_next = advance ? !parity : parity;

  // hazard: banks that the stream's queued updates and its words from stage 9 on may still write. A bank check
  // is as strict as a word check here, because a phase updates only its crossing bank and the queue empties
  // before the banks swap roles. It is registered two cycles ahead of the issue, so an undecoded word counts
  // with the whole crossing bank of its set.
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      targets[s] = hazard_mask[4*s +: 4];
      if (r_valid && r_stream == s[1:0]) begin
        targets[s] = targets[s] | r_targets;
      end
      for (k = STAGES - 1; k <= STAGES; k = k + 1) begin
        if (meta_valid[k] && meta_context[k][2:1] == s[1:0]) begin
          targets[s] = targets[s] | (meta_context[k][3] ? 4'b0101 : 4'b1010);
        end
      end
      bank_targets_next[2*s] = targets[s][0] || targets[s][2];
      bank_targets_next[2*s+1] = targets[s][1] || targets[s][3];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      bank_targets <= 8'd0;
    end else begin
      bank_targets <= bank_targets_next;
    end
  end

  // issue choice
  // the word of the next pipeline cycle is chosen a cycle ahead, so the macro ports see only the registered
  // pick and the stall. A stream that issues now has the other parity next, so its credit and word are
  // settled before its next turn, and the pointer of the next parity does not move meanwhile.
  assign start = advance ? pointer[!parity] : pointer[parity];

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      blocked[s] = bank_targets[{s[1:0], phase_block[3*s]}];
      ready[s] = phase_valid[s] && phase_parity[s] == parity_next
                 && inflight[s] + queued[4*s +: 4] < 4'd8 && !blocked[s];
    end
    ready_urgent = ready & phase_urgent;
    contender = ready_urgent != 4'd0 ? ready_urgent : ready;
  end

  // round robin from the pointer of the next parity
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      choice[s] = contender[s];
      for (k = 0; k < 4; k = k + 1) begin
        if (k != s && contender[k] && k[1:0] - start < s[1:0] - start) begin
          choice[s] = 1'b0;
        end
      end
    end
    choice_stream = {choice[3] || choice[2], choice[3] || choice[1]};
  end

  always @(posedge clk) begin
    if (reset) begin
      pick <= 4'd0;
    end else begin
      pick <= choice;
    end
  end

  always @(posedge clk) begin
    pick_stream <= choice_stream;
  end

  assign issue_any = advance && pick != 4'd0;
  assign issue = advance ? pick : 4'd0;
  assign issue_stream = pick_stream;
  assign issue_block = phase_block[3*pick_stream +: 3];
  assign issue_word = phase_word[7*pick_stream +: 7];
  assign issue_flags = phase_flags[4*pick_stream +: 4];

  always @(posedge clk) begin
    if (reset) begin
      pointer[0] <= 2'd0;
      pointer[1] <= 2'd0;
    end else if (issue_any) begin
      pointer[parity] <= pick_stream + 2'd1;
    end
  end

  // words in flight, from issue to the result push
  assign push = advance && r_valid;

  always @(posedge clk) begin
    if (reset) begin
      for (s = 0; s < 4; s = s + 1) begin
        inflight[s] <= 4'd0;
      end
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        inflight[s] <= inflight[s] + {3'd0, issue[s]} - {3'd0, push && r_stream == s[1:0]};
      end
    end
  end

  // context pipeline
  always @(posedge pipe_clk) begin
    if (reset) begin
      meta_valid <= {STAGES{1'b0}};
    end else begin
      meta_valid <= {meta_valid[STAGES-1:1], issue_any};
    end
  end

  always @(posedge pipe_clk) begin
    meta_context[1] <= {issue_flags, issue_word, issue_block, issue_stream};
    for (k = 2; k <= STAGES; k = k + 1) begin
      meta_context[k] <= meta_context[k-1];
    end
  end

  always @(posedge pipe_clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      read_select[k] <= meta_valid[1] && {meta_context[1][2:1], meta_context[1][3]} == k[2:0];
    end
  end

  // read bank select
  genvar gb;
  genvar gl;
  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : gen_read_lane
      wire [LANE-1:0] bank_lane [0:7];
      for (gb = 0; gb < 8; gb = gb + 1) begin : gen_read_bank
        assign bank_lane[gb] = read_select[gb] ? ram_rd[128*gb + 32*gl +: LANE] : {LANE{1'b0}};
      end
      assign read_word[LANE*gl +: LANE] = bank_lane[0] | bank_lane[1] | bank_lane[2] | bank_lane[3]
                                         | bank_lane[4] | bank_lane[5] | bank_lane[6] | bank_lane[7];
    end
  endgenerate

  // the macro drives the word for one cycle only, so it is kept here when the next edge stalls
  assign capture_enable = fresh && !advance;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture <= read_word;
  end

  // lane registers and data delay
  always @(posedge pipe_clk) begin
    lane_register <= fresh ? read_word : capture;
    data_stage[1] <= lane_register;
    for (k = 2; k <= 7; k = k + 1) begin
      data_stage[k] <= data_stage[k-1];
    end
  end

  assign lane_syndrome = lane_register;
  assign last_meta = {meta_context[STAGES], meta_valid[STAGES]};
  assign last_data = data_stage[7];

  // result: discard rule, flips, crossing updates and the write-back word
  always @(*) begin
    result_flip_count_d = 8'd0;
    result_half_d = 12'd0;
    result_value_d = 108'd0;
    result_update_d = 12'd0;
    result_targets_d = 4'd0;
    result_flips_d = 4'd0;
    result_failures_d = 3'd0;
    result_writeback_d = 1'b0;
    result_data_d = last_data;
    for (l = 0; l < 4; l = l + 1) begin
      lane_count = decoder_count[2*l +: 2];
      lane_masked = last_meta[12:6] == 7'd127 && l >= 2;
      any_row = 1'b0;
      any_column = 1'b0;
      for (i = 0; i < 3; i = i + 1) begin
        position = decoder_positions[30*l + 10*i +: 10];
        position_valid[i] = lane_count > i[1:0];
        position_row[i] = position >= 10'd510;
        any_row = any_row || (position_valid[i] && position_row[i]);
        any_column = any_column || (position_valid[i] && !position_row[i]);
      end
      lane_corrected = !lane_masked && !decoder_failure[l] && lane_count != 2'd0;
      lane_accepted = lane_corrected && !(any_row && !last_meta[16]) && !(any_column && !last_meta[15]);
      if (lane_accepted) begin
        result_flip_count_d[2*l +: 2] = lane_count;
        result_flips_d = result_flips_d + {2'd0, lane_count};
        result_writeback_d = 1'b1;
        result_data_d[LANE*l +: LANE] = {LANE{1'b0}};
      end
      if (!lane_masked && decoder_failure[l] && last_meta[13]) begin
        result_failures_d = result_failures_d + 3'd1;
      end
      for (i = 0; i < 3; i = i + 1) begin
        position = decoder_positions[30*l + 10*i +: 10];
        position_offset = position - 10'd510;
        result_half_d[3*l + i] = position_row[i];
        result_value_d[9*(3*l + i) +: 9] = position_row[i] ? position_offset[8:0] : position[8:0];
        result_update_d[3*l + i] = lane_accepted && position_valid[i] && (position_row[i] || last_meta[14]);
        if (result_update_d[3*l + i]) begin
          if (position_row[i]) begin
            result_targets_d[last_meta[4:3] + 2'd1] = 1'b1;
          end else begin
            result_targets_d[last_meta[4:3] + 2'd3] = 1'b1;
          end
        end
      end
    end
  end

  always @(posedge pipe_clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= last_meta[0];
    end
  end

  always @(posedge pipe_clk) begin
    r_stream <= last_meta[2:1];
    r_block <= last_meta[5:3];
    r_word <= last_meta[12:6];
    r_flip_count <= result_flip_count_d;
    r_half <= result_half_d;
    r_value <= result_value_d;
    r_update <= result_update_d;
    r_targets <= result_targets_d;
    r_flips <= result_flips_d;
    r_failures <= result_failures_d;
    r_writeback <= result_writeback_d;
    for (k = 0; k < 8; k = k + 1) begin
      r_bank_select[k] <= {last_meta[2:1], last_meta[3]} == k[2:0];
    end
    r_data <= result_data_d;
  end

  assign result_push = push;
  assign result_stream = r_stream;
  assign result_block = r_block;
  assign result_word = r_word;
  assign result_flip_count = r_flip_count;
  assign result_half = r_half;
  assign result_value = r_value;
  assign result_update = r_update;
  assign result_targets = r_targets;
  assign result_any_flip = r_flip_count != 8'd0;
  assign result_any_update = r_update != 12'd0;
  assign result_flips = r_flips;
  assign result_failures = r_failures;

  // write-back lands on the other parity from the reads, eleven pipeline cycles after issue
  assign writeback_addr = {r_block[1], r_word};
  assign writeback_word = {2'b00, r_data[4*LANE-1:3*LANE], 2'b00, r_data[3*LANE-1:2*LANE],
                           2'b00, r_data[2*LANE-1:LANE], 2'b00, r_data[LANE-1:0]};

  // bank ports, every macro input from a flop
  generate
    for (gb = 0; gb < 8; gb = gb + 1) begin : gen_bank
      wire read_load = issue[gb/2] && phase_block[3*(gb/2)] == (gb % 2 == 1);
      wire writeback_load = push && r_writeback && r_bank_select[gb];
      wire ingress_load = ingress_write_valid && ingress_write_bank == gb;
      wire update_load = rmw_valid[gb/2] && rmw_parity[gb/2] == (gb % 2 == 1);
      wire update_write = update_load && rmw_write[gb/2];
      wire pipe_load = read_load || writeback_load;
      wire any_load = pipe_load || ingress_load || update_load;
      wire write_load = writeback_load || ingress_load || update_write;
      wire pending_next = pipe_load || (bank_pending[gb] && !bank_ce[gb]);
      wire control_clk;
      wire data_clk;

      clock_gate u_control_gate (
        .clk         (clk),
        .enable      (any_load),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
      );

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      reg         port_ce;
      reg         port_pending;
      reg         port_we;
      reg [7:0]   port_addr;
      reg [127:0] port_wd;

      // pipeline accesses wait in the port until the pipeline advances, others go at the next edge
      always @(posedge clk) begin
        if (reset) begin
          port_pending <= 1'b0;
          port_ce <= 1'b0;
        end else begin
          port_pending <= pending_next;
          port_ce <= (pending_next && !stall_next) || ingress_load || update_load;
        end
      end

      always @(posedge control_clk) begin
        port_we <= write_load;
        port_addr <= ({8{read_load}} & {phase_block[3*(gb/2)+1], phase_word[7*(gb/2) +: 7]})
                     | ({8{writeback_load}} & writeback_addr)
                     | ({8{ingress_load}} & ingress_write_addr)
                     | ({8{update_load}} & rmw_addr[8*(gb/2) +: 8]);
      end

      always @(posedge data_clk) begin
        port_wd <= ({128{writeback_load}} & writeback_word)
                   | ({128{ingress_load}} & ingress_write_data)
                   | ({128{update_write}} & rmw_data[128*(gb/2) +: 128]);
      end

      assign bank_ce[gb] = port_ce;
      assign bank_pending[gb] = port_pending;
      assign ram_ce[gb] = port_ce;
      assign ram_we[gb] = port_we;
      assign ram_addr[8*gb +: 8] = port_addr;
      assign ram_wd[128*gb +: 128] = port_wd;
    end
  endgenerate

  // drain status per stream
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : gen_idle
      assign pipe_idle[gb] = inflight[gb] == 4'd0 && !bank_pending[2*gb] && !bank_pending[2*gb+1];
    end
  endgenerate

endmodule
