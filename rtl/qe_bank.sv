module qe_bank
  import qe_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                gate_reset,
  input  logic                scan_en,
  input  logic                flush,

  input  logic                update_offered,
  input  logic                update_valid,
  input  logic [6:0]          update_word,
  input  logic [1:0]          update_slot,
  input  logic [SCORE_W-1:0]  update_score,

  input  logic                scan_active,
  input  logic                scan_step,
  input  logic [6:0]          step_word,
  output logic [63:0]         scan_data,
  output logic                scan_hit,

  output logic                busy
);

  // touched map
  logic [WORDS-1:0] touched;
  logic [WORDS-1:0] touched_next;
  logic [6:0]       word;
  logic             word_touched;

  assign word = scan_active ? step_word : update_word;
  assign word_touched = touched[word];

  always_comb begin
    touched_next = touched;
    if (update_valid) begin
      touched_next[word] = 1'b1;
    end else if (scan_step) begin
      touched_next[word] = 1'b0;
    end
  end

  // One gate for each group of 16 words opens for a scan step or an offered update
  // in the group. Its enable takes the offer rather than update_valid, because
  // scan_ready comes too late for a gate.
  localparam int GROUP_WORDS = 16;

  for (genvar group = 0; group < WORDS / GROUP_WORDS; group++) begin : g_map
    logic                   map_clk;
    logic                   map_enable;
    logic [GROUP_WORDS-1:0] bits;

    assign map_enable = gate_reset | flush
                      | (scan_active & (step_word[6:4] == 3'(group)))
                      | (update_offered & (update_word[6:4] == 3'(group)));

    qe_clock_gate u_map_gate (
      .clk(clk),
      .enable(map_enable),
      .scan_en(scan_en),
      .gclk(map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (core_rst || flush) begin
        bits <= '0;
      end else begin
        bits <= touched_next[group*GROUP_WORDS +: GROUP_WORDS];
      end
    end

    assign touched[group*GROUP_WORDS +: GROUP_WORDS] = bits;
  end

  // macro
  logic         read_enable;
  logic [63:0]  read_data;
  logic         write_valid;
  logic [6:0]   write_word;
  logic [63:0]  write_data;

  assign read_enable = word_touched && (update_valid || scan_step);

  qe_sram #(
    .DEPTH(128)
  ) u_sram (
    .clk(clk),
    .rd_en(read_enable),
    .rd_addr(word),
    .rd_data(read_data),
    .wr_en(write_valid),
    .wr_addr(write_word),
    .wr_data(write_data)
  );

  // update stage
  logic [1:0]          write_slot;
  logic [SCORE_W-1:0]  write_score;
  logic                write_fresh;
  logic                write_forward;
  logic [63:0]         forward_base;
  logic [1:0]          forward_slot;
  logic [SCORE_W-1:0]  forward_score;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  // A read of the word being written in the same cycle returns unknown data,
  // so the update behind it takes the written word from forward_data.
  // The stage loads on an offer, a superset of update_valid without scan_ready,
  // and only write_valid marks what it holds.
  always_ff @(posedge clk) begin
    if (update_offered) begin
      write_word <= update_word;
      write_slot <= update_slot;
      write_score <= update_score;
      write_fresh <= !word_touched;
      write_forward <= write_valid && (write_word == update_word);
    end
  end

  // read-modify-write
  logic [63:0]         old_data;
  logic [SCORE_W-1:0]  old_score;
  logic [SCORE_W:0]    sum;
  logic [SCORE_W-1:0]  new_score;
  logic [63:0]         forward_data;

  // The forward register keeps the old word and the new score apart and
  // rebuilds the written word behind its flops, so that the macro's read
  // data reaches it without the final slot select.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      forward_base <= old_data;
      forward_slot <= write_slot;
      forward_score <= new_score;
    end
  end

  assign old_data = write_fresh ? '0 : (write_forward ? forward_data : read_data);

  always_comb begin
    case (write_slot)
      2'd0: old_score = old_data[0*SCORE_W +: SCORE_W];
      2'd1: old_score = old_data[1*SCORE_W +: SCORE_W];
      2'd2: old_score = old_data[2*SCORE_W +: SCORE_W];
      default: old_score = old_data[3*SCORE_W +: SCORE_W];
    endcase
  end

  assign sum = {1'b0, old_score} + {1'b0, write_score};
  assign new_score = sum[SCORE_W] ? '1 : sum[SCORE_W-1:0];

  // a slot select by constant ranges, because a variable part-select on the
  // left-hand side did not survive the mutation tool's Verilog round trip
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign write_data[slot*SCORE_W +: SCORE_W] = (write_slot == 2'(slot)) ? new_score : old_data[slot*SCORE_W +: SCORE_W];
    assign forward_data[slot*SCORE_W +: SCORE_W] = (forward_slot == 2'(slot)) ? forward_score : forward_base[slot*SCORE_W +: SCORE_W];
  end

  assign busy = write_valid;

  // scan beat, zero for an untouched word
  always_ff @(posedge clk) begin
    if (scan_step) begin
      scan_hit <= word_touched;
    end
  end

  assign scan_data = scan_hit ? read_data : '0;

  // updates and scan steps share the read port
  port_conflict: assert property (@(posedge clk) disable iff (core_rst) !(update_valid && scan_active));

endmodule
