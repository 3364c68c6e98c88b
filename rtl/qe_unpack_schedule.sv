module qe_unpack_schedule #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic [23:0] bank,
  input  logic [7:0]  valid,
  output logic [23:0] issue_cycle,
  output logic [2:0]  last_cycle
);

  // postings that share a bank, and each posting's place in its bank
  logic [7:0] same [8];
  logic [2:0] rank [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        same[i][j] = valid[i] & valid[j] & (bank[3*i +: 3] == bank[3*j +: 3]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        rank[j] = rank[j] + {2'b00, same[i][j]};
      end
    end
  end

  if (LANES == 8) begin : g_eight
    // every lane takes its own posting, so a posting issues in the cycle of its rank
    logic [7:1] reached;

    always_comb begin
      for (int t = 1; t < 8; t++) begin
        reached[t] = 1'b0;
        for (int j = 0; j < 8; j++) begin
          reached[t] = reached[t] | (rank[j] >= 3'(t));
        end
      end
    end

    always_comb begin
      last_cycle = '0;
      for (int t = 1; t < 8; t++) begin
        if (reached[t]) begin
          last_cycle = 3'(t);
        end
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        issue_cycle[3*j +: 3] = rank[j];
      end
    end
  end else begin : g_four
    // postings j and j+4 share lane j, so the group is edge-coloured over max(2, m)
    // cycles. At most two banks hold three or more postings. Their postings beyond
    // the last two take the early cycles, the second bank avoiding the lane partners
    // of the first. What is left has at most two postings a bank and a lane, so one
    // of the sixteen orderings of the lane pairs splits it over the last two cycles.
    // The work is split over two stages to meet the clock, so the outputs follow
    // the inputs by one edge of clk.
    logic [2:0] later [8];
    logic [3:0] bank_count [8];
    logic [8:3] reached;
    logic [3:0] cycles;
    logic [7:0] big;
    logic [7:0] first_big;
    logic [7:0] in_first;
    logic [7:0] early_first_next;
    logic [2:0] first_cycle_next [8];
    logic [7:0] in_second_next;
    logic [3:0] second_count;
    logic [2:0] step_active_next;
    logic [2:0] step_cycle_next [3];

    // bank sizes and cycle count
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        later[j] = '0;
        for (int i = j + 1; i < 8; i++) begin
          later[j] = later[j] + {2'b00, same[i][j]};
        end
        bank_count[j] = '0;
        for (int i = 0; i < 8; i++) begin
          bank_count[j] = bank_count[j] + {3'b000, same[i][j]};
        end
      end
    end

    always_comb begin
      for (int t = 3; t <= 8; t++) begin
        reached[t] = 1'b0;
        for (int j = 0; j < 8; j++) begin
          reached[t] = reached[t] | (bank_count[j] >= 4'(t));
        end
      end
    end

    always_comb begin
      cycles = 4'd2;
      for (int t = 3; t <= 8; t++) begin
        if (reached[t]) begin
          cycles = 4'(t);
        end
      end
    end

    // first bank of three or more postings, and its early postings
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        big[j] = bank_count[j] >= 4'd3;
      end
    end

    always_comb begin
      first_big = '0;
      for (int j = 7; j >= 0; j--) begin
        if (big[j]) begin
          first_big = 8'(1 << j);
        end
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        in_first[j] = 1'b0;
        for (int i = 0; i < 8; i++) begin
          in_first[j] = in_first[j] | (first_big[i] & same[i][j]);
        end
        early_first_next[j] = in_first[j] & (later[j] >= 3'd2);
        first_cycle_next[j] = 3'(cycles - 4'd1 - {1'b0, later[j]});
      end
    end

    // second such bank and its early steps
    assign in_second_next = big & ~in_first;

    always_comb begin
      second_count = '0;
      for (int j = 0; j < 8; j++) begin
        second_count = second_count | ({4{in_second_next[j]}} & bank_count[j]);
      end
    end

    always_comb begin
      for (int s = 0; s < 3; s++) begin
        step_active_next[s] = 4'(s) + 4'd2 < second_count;
        step_cycle_next[s] = 3'(cycles - second_count + 4'(s));
      end
    end

    // stage register
    logic [7:0] posting_valid;
    logic [7:0] pair_same [8];
    logic [2:0] late_cycle [2];
    logic [7:0] early_first;
    logic [2:0] first_cycle [8];
    logic [7:0] in_second;
    logic [2:0] step_active;
    logic [2:0] step_cycle [3];

    always_ff @(posedge clk) begin
      posting_valid <= valid;
      pair_same <= same;
      late_cycle[0] <= 3'(cycles - 4'd2);
      late_cycle[1] <= 3'(cycles - 4'd1);
      early_first <= early_first_next;
      first_cycle <= first_cycle_next;
      in_second <= in_second_next;
      step_active <= step_active_next;
      step_cycle <= step_cycle_next;
    end

    // second bank, filled one early cycle at a time
    logic [7:0] chosen [4];
    logic [2:0] second_cycle [8];
    logic [7:0] early;
    logic [7:0] late;
    logic [15:0] order_fits;
    logic [3:0] order;
    logic [7:0] late_half;

    assign last_cycle = late_cycle[1];

    always_comb begin
      logic [7:0] candidates;
      chosen[0] = '0;
      for (int j = 0; j < 8; j++) begin
        second_cycle[j] = '0;
      end
      for (int s = 0; s < 3; s++) begin
        candidates = in_second & ~chosen[s];
        for (int j = 0; j < 8; j++) begin
          if (early_first[j ^ 4] && first_cycle[j ^ 4] == step_cycle[s]) begin
            candidates[j] = 1'b0;
          end
        end
        chosen[s + 1] = chosen[s];
        if (step_active[s]) begin
          for (int j = 7; j >= 0; j--) begin
            if (candidates[j]) begin
              chosen[s + 1] = chosen[s] | 8'(1 << j);
            end
          end
          for (int j = 0; j < 8; j++) begin
            if (chosen[s + 1][j] & ~chosen[s][j]) begin
              second_cycle[j] = step_cycle[s];
            end
          end
        end
      end
    end

    assign early = early_first | chosen[3];
    assign late = posting_valid & ~early;

    // last two cycles: the first ordering of the lane pairs that splits every bank
    always_comb begin
      for (int f = 0; f < 16; f++) begin
        order_fits[f] = 1'b1;
        for (int i = 0; i < 8; i++) begin
          for (int j = i + 1; j < 8; j++) begin
            if ((i % 4 != j % 4) && ((((f >> (i % 4)) & 1) ^ (i / 4)) == (((f >> (j % 4)) & 1) ^ (j / 4)))) begin
              order_fits[f] = order_fits[f] & ~(pair_same[i][j] & late[i] & late[j]);
            end
          end
        end
      end
    end

    always_comb begin
      order = '0;
      for (int f = 15; f >= 0; f--) begin
        if (order_fits[f]) begin
          order = 4'(f);
        end
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        late_half[j] = order[j % 4] ^ (j >= 4);
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        if (early_first[j]) begin
          issue_cycle[3*j +: 3] = first_cycle[j];
        end else if (chosen[3][j]) begin
          issue_cycle[3*j +: 3] = second_cycle[j];
        end else begin
          issue_cycle[3*j +: 3] = late_cycle[late_half[j]];
        end
      end
    end
  end

endmodule
