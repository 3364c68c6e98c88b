module qe_lane (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        hold,

  input  logic        in_valid,
  input  logic [8:0]  in_tf,
  input  logic [15:0] in_k,
  input  logic [15:0] in_weight,
  input  logic [11:0] in_doc,

  output logic        out_valid,
  output logic [11:0] out_doc,
  output logic [15:0] out_score,
  output logic        idle
);

  localparam int DIVIDE_STAGES = 8;

  // lane clock gate
  // The gate opens from a flop copy of core_rst, one cycle after it, so that its
  // enable sees one flop rather than the reset tree.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= core_rst;
  end

  logic                     lane_clk;
  logic                     gate_enable;
  logic                     entry_valid;
  logic [DIVIDE_STAGES-1:0] stage_valid;
  logic                     product_valid;
  logic                     busy;

  assign busy = entry_valid | (|stage_valid) | product_valid | out_valid;
  assign gate_enable = (busy & ~hold) | gate_reset | flush;
  assign idle = ~busy;

  qe_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(lane_clk)
  );

  // entry stage, divisor and its triple
  // The posting is registered before the divider because the issue select of
  // the unpacker and the divisor sums did not fit one cycle together. The entry
  // stage runs on the lane's input clock, so the lane gate opens from entry_valid
  // rather than from the unpacker's lane select.
  logic [8:0]  entry_tf;
  logic [16:0] entry_divisor;
  logic [18:0] entry_divisor_triple;
  logic [15:0] entry_weight;
  logic [11:0] entry_doc;

  always_ff @(posedge clk) begin
    if (core_rst | flush) begin
      entry_valid <= 1'b0;
    end else if (~hold) begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~hold) begin
      entry_tf <= in_tf;
      entry_divisor <= {in_tf, 8'h00} + {1'b0, in_k};
      entry_divisor_triple <= {1'b0, in_tf, 9'h000} + {2'b00, in_tf, 8'h00} + {2'b00, in_k, 1'b0} + {3'b000, in_k};
      entry_weight <= in_weight;
      entry_doc <= in_doc;
    end
  end

  // divider, one radix-4 digit a stage
  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    logic                 valid;
    logic [2*stage+1:0]   quotient;
    logic [15:0]          weight;
    logic [11:0]          doc;

    logic                 valid_in;
    logic [18:0]          four_remainder;
    logic [16:0]          divisor_in;
    logic [18:0]          divisor_triple_in;
    logic [15:0]          weight_in;
    logic [11:0]          doc_in;
    logic                 borrow_one;
    logic                 borrow_two;
    logic                 borrow_three;
    logic [1:0]           digit;

    if (stage == 0) begin : g_first
      // a K of zero makes the starting remainder equal to the divisor, so every
      // digit is three and the quotient saturates at 65535 with no special case
      assign valid_in = entry_valid;
      assign four_remainder = {entry_tf, 10'h000};
      assign divisor_in = entry_divisor;
      assign divisor_triple_in = entry_divisor_triple;
      assign weight_in = entry_weight;
      assign doc_in = entry_doc;
    end else begin : g_next
      assign valid_in = g_divide[stage-1].valid;
      assign four_remainder = {g_divide[stage-1].g_carry.remainder, 2'b00};
      assign divisor_in = g_divide[stage-1].g_carry.divisor;
      assign divisor_triple_in = g_divide[stage-1].g_carry.divisor_triple;
      assign weight_in = g_divide[stage-1].weight;
      assign doc_in = g_divide[stage-1].doc;
    end

    // radix-4 restoring step: the digit is the largest multiple of the divisor,
    // up to three, that four times the remainder holds
    always_comb begin
      if (~borrow_three) begin
        digit = 2'd3;
      end else if (~borrow_two) begin
        digit = 2'd2;
      end else if (~borrow_one) begin
        digit = 2'd1;
      end else begin
        digit = 2'd0;
      end
    end

    always_ff @(posedge lane_clk) begin
      if (core_rst | flush) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    // data loads only behind its valid bit
    always_ff @(posedge lane_clk) begin
      if (valid_in) begin
        weight <= weight_in;
        doc <= doc_in;
      end
    end

    if (stage == 0) begin : g_first_digit
      always_ff @(posedge lane_clk) begin
        if (valid_in) begin
          quotient <= digit;
        end
      end
    end else begin : g_next_digit
      always_ff @(posedge lane_clk) begin
        if (valid_in) begin
          quotient <= {g_divide[stage-1].quotient, digit};
        end
      end
    end

    // the last stage needs no remainder
    if (stage < DIVIDE_STAGES - 1) begin : g_carry
      logic [16:0] divisor;
      logic [18:0] divisor_triple;
      logic [16:0] remainder;
      logic [16:0] remainder_next;
      logic [16:0] less_one;
      logic [16:0] less_two;
      logic [16:0] less_three;
      logic [1:0]  unused_one;
      logic [1:0]  unused_two;
      logic [1:0]  unused_three;

      assign {borrow_one, unused_one, less_one} = {1'b0, four_remainder} - {3'b000, divisor_in};
      assign {borrow_two, unused_two, less_two} = {1'b0, four_remainder} - {2'b00, divisor_in, 1'b0};
      assign {borrow_three, unused_three, less_three} = {1'b0, four_remainder} - {1'b0, divisor_triple_in};

      always_comb begin
        case (digit)
          2'd3: remainder_next = less_three;
          2'd2: remainder_next = less_two;
          2'd1: remainder_next = less_one;
          default: remainder_next = four_remainder[16:0];
        endcase
      end

      always_ff @(posedge lane_clk) begin
        if (valid_in) begin
          divisor <= divisor_in;
          divisor_triple <= divisor_triple_in;
          remainder <= remainder_next;
        end
      end
    end else begin : g_last
      assign borrow_one = four_remainder < {2'b00, divisor_in};
      assign borrow_two = four_remainder < {1'b0, divisor_in, 1'b0};
      assign borrow_three = four_remainder < divisor_triple_in;
    end

    assign stage_valid[stage] = valid;
  end

  // multiplier, two partial products then their sum
  logic [15:0] quotient;
  logic [15:0] weight;
  logic [23:0] product_high;
  logic [15:0] product_low;
  logic [15:0] product_low_next;
  logic [7:0]  unused_low_bits;
  logic [11:0] product_doc;
  logic [15:0] score_next;
  logic [7:0]  unused_sum_bits;

  assign quotient = g_divide[DIVIDE_STAGES-1].quotient;
  assign weight = g_divide[DIVIDE_STAGES-1].weight;

  // the low byte of the low product cannot carry into the score
  assign {product_low_next, unused_low_bits} = weight * quotient[7:0];

  always_ff @(posedge lane_clk) begin
    if (core_rst | flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= g_divide[DIVIDE_STAGES-1].valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (g_divide[DIVIDE_STAGES-1].valid) begin
      product_high <= weight * quotient[15:8];
      product_low <= product_low_next;
      product_doc <= g_divide[DIVIDE_STAGES-1].doc;
    end
  end

  assign {score_next, unused_sum_bits} = product_high + {8'h00, product_low};

  // output
  always_ff @(posedge lane_clk) begin
    if (core_rst | flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (product_valid) begin
      out_score <= score_next;
      out_doc <= product_doc;
    end
  end

endmodule
