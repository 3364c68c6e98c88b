module qe_scatter
  import qe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      flush,

  input  logic [LANES-1:0]          lane_valid,
  input  logic [LANES*LOCAL_W-1:0]  lane_doc,
  input  logic [LANES*SCORE_W-1:0]  lane_score,
  output logic                      hold,
  output logic                      deliver,

  output logic                      row_valid,
  output logic [BANKS-1:0]          row_bank_valid,
  output logic [BANKS*7-1:0]        row_word,
  output logic [BANKS*2-1:0]        row_slot,
  output logic [BANKS*SCORE_W-1:0]  row_score,
  input  logic                      row_pop
);

  // crossbar
  logic [LANES-1:0]          bank_select [BANKS];
  logic [BANKS-1:0]          cross_valid;
  logic [BANKS*7-1:0]        cross_word;
  logic [BANKS*2-1:0]        cross_slot;
  logic [BANKS*SCORE_W-1:0]  cross_score;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_select[b][l] = lane_valid[l] && (lane_doc[l*LOCAL_W +: 3] == 3'(b));
      end
    end
  end

  // the lanes never send two postings of one bank in a cycle, so an and-or mux is enough
  always_comb begin
    cross_valid = '0;
    cross_word = '0;
    cross_slot = '0;
    cross_score = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (bank_select[b][l]) begin
          cross_valid[b] = 1'b1;
          cross_word[b*7 +: 7] = cross_word[b*7 +: 7] | lane_doc[l*LOCAL_W + 5 +: 7];
          cross_slot[b*2 +: 2] = cross_slot[b*2 +: 2] | lane_doc[l*LOCAL_W + 3 +: 2];
          cross_score[b*SCORE_W +: SCORE_W] = cross_score[b*SCORE_W +: SCORE_W] | lane_score[l*SCORE_W +: SCORE_W];
        end
      end
    end
  end

  // two-entry skid, the head entry feeds the banks
  logic                      tail_valid;
  logic [BANKS-1:0]          tail_bank_valid;
  logic [BANKS*7-1:0]        tail_word;
  logic [BANKS*2-1:0]        tail_slot;
  logic [BANKS*SCORE_W-1:0]  tail_score;

  // hold is the full skid, seen by the lanes one cycle after the row that filled it
  assign hold = tail_valid;
  assign deliver = !tail_valid && (|lane_valid);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      row_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      row_valid <= deliver || tail_valid || (row_valid && !row_pop);
      tail_valid <= !row_pop && (tail_valid || (row_valid && deliver));
    end
  end

  // rows load only when a valid row moves in
  always_ff @(posedge clk) begin
    if ((row_pop || !row_valid) && (deliver || tail_valid)) begin
      row_bank_valid <= tail_valid ? tail_bank_valid : cross_valid;
      row_word <= tail_valid ? tail_word : cross_word;
      row_slot <= tail_valid ? tail_slot : cross_slot;
      row_score <= tail_valid ? tail_score : cross_score;
    end
  end

  // an offer to a full row, taken or not, is a superset of a fill without row_pop
  always_ff @(posedge clk) begin
    if (!tail_valid && row_valid && deliver) begin
      tail_bank_valid <= cross_valid;
      tail_word <= cross_word;
      tail_slot <= cross_slot;
      tail_score <= cross_score;
    end
  end

  // one posting per bank and cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    bank_conflict: assert property (@(posedge clk) disable iff (core_rst) (bank_select[b] & (bank_select[b] - 1'b1)) == '0);
  end

endmodule
