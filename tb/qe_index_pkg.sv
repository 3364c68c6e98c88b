package qe_index_pkg;

  import qe_model_pkg::*;

  // document patterns of a block
  localparam int DOCS_SPREAD = 0;
  localparam int DOCS_GROUPED = 1;
  localparam int DOCS_ONE_BANK = 2;
  localparam int DOCS_DENSE = 3;
  localparam int DOCS_WRAP = 4;

  class qe_builder;
    qe_random random;
    longint unsigned next_address;
    int leading_delta_percent = 15;

    function new(qe_random generator);
      random = generator;
      next_address = 40'h00_0100_0000;
    endfunction

    // sorted distinct values in [low, high), by selection sampling
    function void pick(int low, int high, int count, ref int values[$]);
      int needed = count;
      values.delete();
      for (int v = low; v < high && needed > 0; v++) begin
        if (random.range(0, high - v - 1) < needed) begin
          values.push_back(v);
          needed--;
        end
      end
    endfunction

    // documents of a block in [low, high), both multiples of eight
    function void pick_docs(int pattern, int low, int high, int count, ref int docs[$]);
      int chosen[$];
      docs.delete();
      case (pattern)
        DOCS_GROUPED: begin
          pick(low / 8, high / 8, (count + 7) / 8, chosen);
          foreach (chosen[g]) begin
            for (int j = 0; j < 8 && docs.size() < count; j++) begin
              docs.push_back(8 * chosen[g] + j);
            end
          end
        end
        DOCS_ONE_BANK: begin
          int bank = random.range(0, 7);
          pick(low / 8, high / 8, count, chosen);
          foreach (chosen[i]) begin
            docs.push_back(8 * chosen[i] + bank);
          end
        end
        DOCS_DENSE: begin
          int start = low + random.range(0, high - low - count);
          for (int i = 0; i < count; i++) begin
            docs.push_back(start + i);
          end
        end
        DOCS_WRAP: begin
          int start = random.range(WINDOW_DOCS - count, WINDOW_DOCS - 1);
          for (int i = 0; i < count; i++) begin
            docs.push_back((start + i) % WINDOW_DOCS);
          end
        end
        default: begin
          pick(low, high, count, docs);
        end
      endcase
    endfunction

    function qe_block make_block(int window, int docs[$], int tf_width, int tf_low, int tf_high, int width_minimum);
      qe_block block = new;
      int previous;
      int largest = 0;
      int width = 1;
      int tf_limit = (1 << tf_width) - 1;
      block.window = window;
      block.tf_width = tf_width;
      block.first = docs[0];

      // a leading delta other than zero is legal
      if (docs[0] > 0 && random.chance(leading_delta_percent)) begin
        block.first = docs[0] - random.range(1, docs[0] < 15 ? docs[0] : 15);
      end

      previous = block.first;
      foreach (docs[i]) begin
        int delta = (docs[i] - previous + WINDOW_DOCS) % WINDOW_DOCS;
        block.delta.push_back(delta);
        if (delta > largest) begin
          largest = delta;
        end
        previous = docs[i];
        block.tf_field.push_back(random.range(tf_low > tf_limit ? tf_limit : tf_low, tf_high > tf_limit ? tf_limit : tf_high));
        block.norm.push_back(random.range(0, NORMS - 1));
      end
      while ((1 << width) <= largest) begin
        width++;
      end
      block.delta_field = (width < width_minimum ? width_minimum : width) - 1;
      block.maximum = 0;
      return block;
    endfunction

    // weight and norm table of a term
    function void settle_term(qe_term term, int weight_low, int weight_high, int zero_k_percent);
      term.weight = random.range(weight_low, weight_high);
      foreach (term.norm_k[n]) begin
        if (random.chance(zero_k_percent)) begin
          term.norm_k[n] = 0;
        end else if (random.chance(20)) begin
          term.norm_k[n] = random.range(1, 65535);
        end else begin
          term.norm_k[n] = random.range(64, 1024);
        end
      end
    endfunction

    // blocks of one term in one window, the window cut into one slice a block
    function void add_term_window(qe_term term, int window, int blocks, int count_low, int count_high, int pattern);
      int slice = (WINDOW_DOCS / blocks) & ~7;
      for (int b = 0; b < blocks; b++) begin
        int docs[$];
        int limit = pattern == DOCS_ONE_BANK ? slice / 8 : slice;
        int count = random.range(count_low, count_high);
        int tf_width = random.range(1, 8);
        if (count > limit) begin
          count = limit;
        end
        if (pattern == DOCS_WRAP && b == blocks - 1) begin
          pick_docs(DOCS_WRAP, 0, WINDOW_DOCS, count < 8 ? count : 8, docs);
        end else begin
          pick_docs(pattern == DOCS_WRAP ? DOCS_SPREAD : pattern, b * slice, (b + 1) * slice, count, docs);
        end
        term.blocks.push_back(make_block(window, docs, tf_width, 0, 255, random.chance(20) ? random.range(1, 12) : 1));
      end
    endfunction

    // a random window for the random runs
    function void add_random_window(qe_query query, int window, int presence, int block_limit, int count_limit);
      bit any = 0;
      foreach (query.terms[t]) begin
        if (random.chance(presence) || (!any && t == query.terms.size() - 1)) begin
          int pattern = random.chance(60) ? DOCS_SPREAD : random.range(DOCS_GROUPED, DOCS_WRAP);
          add_term_window(query.terms[t], window, random.range(1, block_limit), 1, count_limit, pattern);
          any = 1;
        end
      end
    endfunction

    function void allocate(qe_term term, int page_offset);
      int header_beats = (term.blocks.size() + 3) / 4;
      longint unsigned start;
      int gap = random.chance(30) ? random.range(1, 2) : 0;
      term.data_offset = 32 * (1 + header_beats + gap);
      if (page_offset >= 0) begin
        start = ((next_address + 4095) & ~longint'(4095)) + page_offset;
      end else if (random.chance(40)) begin
        start = ((next_address + 8191) & ~longint'(4095)) - 32 * random.range(1, 8);
      end else begin
        start = (next_address + 31) & ~longint'(31);
      end
      term.list_address = start;
      next_address = term.list_end() + 32 * random.range(1, 4);
    endfunction

    // maxima, layout, image and model figures of a built query
    function void finish(qe_query query, int inflate_percent);
      foreach (query.terms[t]) begin
        foreach (query.terms[t].blocks[b]) begin
          qe_block block = query.terms[t].blocks[b];
          block.maximum = true_maximum(query.terms[t], block);
          if (random.chance(inflate_percent)) begin
            block.maximum = saturate(longint'(block.maximum) + random.range(1, 4000));
          end
        end
      end
      foreach (query.terms[t]) begin
        allocate(query.terms[t], -1);
      end
      settle(query);
    endfunction

    function void settle(qe_query query);
      place(query, random);
      evaluate(query);
      foreach (query.terms[t]) begin
        string problem = check_list(query.terms[t]);
        if (problem != "") begin
          bench_fail({"index builder: ", problem});
        end
      end
    endfunction

    // lists above 4 GB from here on
    function void move_high();
      next_address = (next_address | 40'h00_ffff_ffff) + 1 + 40'h10_0000_0000;
    endfunction

    // The same query cut after the given window. Each list keeps its offset in its
    // 4 KB page and its data offset, so its reads split into the same bursts.
    // Maxima can be raised on the way.
    function qe_query prefix(qe_query query, int last_window, int inflate_percent);
      qe_query cut = new({query.name, " prefix"});
      foreach (query.terms[t]) begin
        qe_term term = cut.add_term();
        term.weight = query.terms[t].weight;
        term.norm_k = query.terms[t].norm_k;
        foreach (query.terms[t].blocks[b]) begin
          if (query.terms[t].blocks[b].window <= last_window) begin
            qe_block block = query.terms[t].blocks[b].copy();
            if (random.chance(inflate_percent)) begin
              block.maximum = saturate(longint'(block.maximum) + random.range(1, 4000));
            end
            term.blocks.push_back(block);
          end
        end
        allocate(term, int'(query.terms[t].list_address & 4095));
        term.data_offset = query.terms[t].data_offset;
        next_address = term.list_end() + 32;
      end
      settle(cut);
      return cut;
    endfunction

    // The same query without the windows from first to last, laid out as prefix does
    function qe_query drop_windows(qe_query query, int first, int last);
      qe_query cut = new({query.name, " cut"});
      foreach (query.terms[t]) begin
        qe_term term = cut.add_term();
        term.weight = query.terms[t].weight;
        term.norm_k = query.terms[t].norm_k;
        foreach (query.terms[t].blocks[b]) begin
          if (query.terms[t].blocks[b].window < first || query.terms[t].blocks[b].window > last) begin
            term.blocks.push_back(query.terms[t].blocks[b].copy());
          end
        end
        allocate(term, int'(query.terms[t].list_address & 4095));
        term.data_offset = query.terms[t].data_offset;
        next_address = term.list_end() + 32;
      end
      settle(cut);
      return cut;
    endfunction
  endclass

endpackage
