package qe_model_pkg;

  // lane count of the model, 4 unless set with +define+QE_LANES=N
`ifdef QE_LANES
  localparam int LANES = `QE_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam int TERMS = 8;
  localparam int NORMS = 16;
  localparam int TOPK = 16;
  localparam int WINDOW_DOCS = 4096;
  localparam int SCAN_CYCLES = 128;
  localparam int HEADER_ENTRIES = 128;
  localparam int SCORE_MAX = 65535;

  // result status and end codes
  localparam int STATUS_RESULT = 0;
  localparam int STATUS_EMPTY = 1;
  localparam int STATUS_ABORT = 2;
  localparam int STATUS_AXI_ERROR = 3;

  // register map
  localparam int REG_CONTROL = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_TERMS = 'h02;
  localparam int REG_WINDOWS_SCORED = 'h04;
  localparam int REG_WINDOWS_SKIPPED = 'h05;
  localparam int REG_POSTINGS = 'h06;

  function automatic int reg_list_low(int term);
    return 'h20 + 4 * term;
  endfunction

  function automatic int reg_list_high(int term);
    return 'h21 + 4 * term;
  endfunction

  function automatic int reg_weight(int term);
    return 'h22 + 4 * term;
  endfunction

  function automatic int reg_norm(int term, int code);
    return 'h80 + 16 * term + code;
  endfunction

  // bits that a query register keeps, zero for every other address
  function automatic logic [31:0] query_register_mask(int address);
    if (address == REG_TERMS) begin
      return 32'h7;
    end
    if (address >= 'h80 && address <= 'hff) begin
      return 32'hffff;
    end
    if (address >= 'h20 && address <= 'h3f) begin
      case (address % 4)
        0: return 32'hffff_ffff;
        1: return 32'hff;
        2: return 32'hffff;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  // failures of any bench part, the first 30 printed
  int failures = 0;

  function automatic void bench_fail(string message);
    if (failures < 30) begin
      $display("BENCH FAIL %s", message);
    end
    failures++;
  endfunction

  // beat kinds of an index
  localparam int BEAT_OUTSIDE = 0;
  localparam int BEAT_LIST_HEADER = 1;
  localparam int BEAT_BLOCK_HEADER = 2;
  localparam int BEAT_DATA = 3;

  // xorshift64* generator, so that a run does not depend on the simulator's seed
  class qe_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned word();
      longint unsigned value = next();
      return value[63:32];
    endfunction

    // inclusive range
    function int range(int low, int high);
      longint unsigned span = longint'(high) - longint'(low) + 1;
      longint unsigned value = next() >> 11;
      return low + int'(value % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = word();
      end
      return value;
    endfunction
  endclass

  class qe_block;
    int window;
    int first;
    int delta_field;
    int tf_width;
    int maximum;
    int delta[$];
    int tf_field[$];
    int norm[$];

    // layout, filled when the index is placed
    longint unsigned data_address;

    function int count();
      return delta.size();
    endfunction

    function qe_block copy();
      qe_block other = new;
      other.window = window;
      other.first = first;
      other.delta_field = delta_field;
      other.tf_width = tf_width;
      other.maximum = maximum;
      other.delta = delta;
      other.tf_field = tf_field;
      other.norm = norm;
      return other;
    endfunction

    // header values 12 to 15 are read as 11
    function int delta_width();
      return (delta_field > 11 ? 11 : delta_field) + 1;
    endfunction

    function int group_bits();
      return 8 * (delta_width() + tf_width + 4);
    endfunction

    function int beats();
      int groups = (count() + 7) / 8;
      return (groups * group_bits() + 255) / 256;
    endfunction

    function logic [63:0] header();
      logic [63:0] value = '0;
      value[19:0] = window[19:0];
      value[26:20] = 7'(count() - 1);
      value[38:27] = first[11:0];
      value[42:39] = delta_field[3:0];
      value[45:43] = 3'(tf_width - 1);
      value[61:46] = maximum[15:0];
      return value;
    endfunction
  endclass

  class qe_term;
    longint unsigned list_address;
    int data_offset;
    int weight;
    int norm_k[NORMS];
    qe_block blocks[$];

    function longint unsigned data_beats();
      longint unsigned total = 0;
      foreach (blocks[b]) begin
        total += blocks[b].beats();
      end
      return total;
    endfunction

    // first byte past the list
    function longint unsigned list_end();
      return list_address + data_offset + 32 * data_beats();
    endfunction
  endclass

  // one decided window of a query, as the model sees it
  class qe_window;
    int number;
    int bound;
    int threshold;
    bit survived;
    bit saturated;
    int survivor;
    longint cycles;
    int scan_bound;
    int blocks[TERMS];
  endclass

  class qe_query;
    string name;
    int term_count;
    qe_term terms[$];

    // model results
    longint unsigned result_beats[$];
    int end_code;
    qe_window windows[$];
    int windows_scored;
    int windows_skipped;
    longint postings;
    longint stated_cycles;
    int bank_reads[8];
    int bank_writes[8];
    longint fifo_beats;
    int header_reads[2];
    int header_writes[2];
    int expected_reads[longint unsigned];
    int threshold_after[$];

    function new(string query_name);
      name = query_name;
      term_count = 0;
    endfunction

    function qe_term add_term();
      qe_term term = new;
      term.weight = 0;
      term.data_offset = 32;
      foreach (term.norm_k[n]) begin
        term.norm_k[n] = 0;
      end
      terms.push_back(term);
      term_count = terms.size();
      return term;
    endfunction

    function int beat_kind(longint unsigned address);
      foreach (terms[t]) begin
        if (address >= terms[t].list_address && address < terms[t].list_end()) begin
          if (address == terms[t].list_address) begin
            return BEAT_LIST_HEADER;
          end
          if (address < terms[t].list_address + terms[t].data_offset) begin
            return BEAT_BLOCK_HEADER;
          end
          return BEAT_DATA;
        end
      end
      return BEAT_OUTSIDE;
    endfunction

    // stated cycles of the windows decided after the given survivor
    function longint cycles_after_survivor(int survivor);
      longint total = 0;
      bit counting = 0;
      foreach (windows[w]) begin
        if (counting) begin
          total += windows[w].cycles;
        end
        if (windows[w].survived && windows[w].survivor == survivor) begin
          counting = 1;
        end
      end
      return total;
    endfunction

    function int survivor_window(int survivor);
      foreach (windows[w]) begin
        if (windows[w].survived && windows[w].survivor == survivor) begin
          return windows[w].number;
        end
      end
      return -1;
    endfunction
  endclass

  // lane arithmetic
  function automatic int contribution(int tf, int k, int weight);
    longint unsigned quotient;
    longint unsigned product;
    if (k == 0) begin
      quotient = 65535;
    end else begin
      quotient = (longint'(tf) << 24) / (longint'(tf) * 256 + longint'(k));
    end
    product = longint'(weight) * quotient;
    return int'(product >> 16);
  endfunction

  function automatic int posting_contribution(qe_term term, qe_block block, int posting);
    return contribution(block.tf_field[posting] + 1, term.norm_k[block.norm[posting]], term.weight);
  endfunction

  function automatic int true_maximum(qe_term term, qe_block block);
    int best = 0;
    for (int p = 0; p < block.count(); p++) begin
      int value = posting_contribution(term, block, p);
      if (value > best) begin
        best = value;
      end
    end
    return best;
  endfunction

  function automatic int saturate(longint value);
    return value > SCORE_MAX ? SCORE_MAX : int'(value);
  endfunction

  function automatic longint unsigned result_beat(longint unsigned doc, int score, int rank, bit last, int status);
    logic [63:0] value = '0;
    value[31:0] = doc[31:0];
    value[47:32] = score[15:0];
    value[51:48] = rank[3:0];
    value[52] = last;
    value[55:53] = status[2:0];
    return value;
  endfunction

  function automatic int group_cycles(int docs[$]);
    int per_bank[8];
    int most = 0;
    foreach (per_bank[b]) begin
      per_bank[b] = 0;
    end
    foreach (docs[i]) begin
      per_bank[docs[i] % 8]++;
    end
    foreach (per_bank[b]) begin
      if (per_bank[b] > most) begin
        most = per_bank[b];
      end
    end
    return most > 8 / LANES ? most : 8 / LANES;
  endfunction

  // top-k list, strict entry, equal scores in arrival order
  class qe_topk;
    longint unsigned docs[$];
    int scores[$];

    function int threshold();
      return scores.size() == TOPK ? scores[TOPK-1] : 0;
    endfunction

    function void offer(longint unsigned doc, int score);
      int position;
      if (score <= threshold()) begin
        return;
      end
      position = scores.size();
      while (position > 0 && scores[position-1] < score) begin
        position--;
      end
      scores.insert(position, score);
      docs.insert(position, doc);
      if (scores.size() > TOPK) begin
        void'(scores.pop_back());
        void'(docs.pop_back());
      end
    endfunction
  endclass

  // Walk the windows of a query in ascending order and fill every figure that the
  // bench compares: result beats, counters, stated cycles, macro enables and reads.
  function automatic void evaluate(qe_query query);
    bit seen[int];
    int window_list[$];
    int next_block[TERMS];
    int survivors = 0;
    // a term saturates above its share of 2 floor(64/T) entries less one header beat
    int limit = 2 * (HEADER_ENTRIES / 2 / query.term_count) - 4;
    qe_topk list = new;

    query.result_beats.delete();
    query.windows.delete();
    query.threshold_after.delete();
    query.expected_reads.delete();
    query.windows_scored = 0;
    query.windows_skipped = 0;
    query.postings = 0;
    query.stated_cycles = 0;
    query.fifo_beats = 0;
    foreach (query.bank_reads[b]) begin
      query.bank_reads[b] = 0;
      query.bank_writes[b] = 0;
    end
    foreach (query.header_reads[m]) begin
      query.header_reads[m] = 0;
      query.header_writes[m] = 0;
    end
    query.threshold_after.push_back(0);

    // beats every query reads
    foreach (query.terms[t]) begin
      qe_term term = query.terms[t];
      int header_beats = (term.blocks.size() + 3) / 4;
      query.expected_reads[term.list_address >> 5] = 1;
      for (int i = 0; i < header_beats; i++) begin
        query.expected_reads[(term.list_address >> 5) + 1 + i] = 1;
      end
      query.header_writes[0] += (term.blocks.size() + 1) / 2;
      query.header_writes[1] += term.blocks.size() / 2;
      query.header_reads[0] += (term.blocks.size() + 1) / 2;
      query.header_reads[1] += term.blocks.size() / 2;
      next_block[t] = 0;
      foreach (term.blocks[b]) begin
        seen[term.blocks[b].window] = 1;
      end
    end
    foreach (seen[number]) begin
      window_list.push_back(number);
    end

    foreach (window_list[w]) begin
      qe_window window = new;
      longint bound = 0;
      window.number = window_list[w];
      window.saturated = 0;
      window.survivor = -1;
      window.cycles = 0;
      window.scan_bound = 0;

      // bound from the stored maxima
      for (int t = 0; t < TERMS; t++) begin
        window.blocks[t] = 0;
      end
      foreach (query.terms[t]) begin
        qe_term term = query.terms[t];
        int largest = 0;
        for (int b = next_block[t]; b < term.blocks.size() && term.blocks[b].window == window.number; b++) begin
          window.blocks[t]++;
          if (term.blocks[b].maximum > largest) begin
            largest = term.blocks[b].maximum;
          end
        end
        bound += largest;
        if (window.blocks[t] > limit) begin
          window.saturated = 1;
        end
      end
      window.bound = window.saturated ? SCORE_MAX : saturate(bound);
      window.threshold = survivors == 0 ? 0 : query.threshold_after[survivors-1];
      window.survived = window.bound > window.threshold;

      if (!window.survived) begin
        foreach (query.terms[t]) begin
          int pairs = (window.blocks[t] + 1) / 2;
          window.cycles += pairs > 1 ? pairs : 1;
        end
        query.windows_skipped++;
      end else begin
        int score[WINDOW_DOCS];
        bit touched[WINDOW_DOCS];
        foreach (score[d]) begin
          score[d] = 0;
          touched[d] = 0;
        end
        window.survivor = survivors;
        survivors++;
        query.windows_scored++;

        // scatter every posting
        foreach (query.terms[t]) begin
          qe_term term = query.terms[t];
          for (int b = next_block[t]; b < term.blocks.size() && term.blocks[b].window == window.number; b++) begin
            qe_block block = term.blocks[b];
            int docs[$];
            int doc = block.first;
            for (int p = 0; p < block.count(); p++) begin
              doc = (doc + block.delta[p]) % WINDOW_DOCS;
              score[doc] = saturate(longint'(score[doc]) + posting_contribution(term, block, p));
              touched[doc] = 1;
              query.bank_writes[doc % 8]++;
              query.bank_reads[doc % 8]++;
              docs.push_back(doc);
              if (docs.size() == 8 || p == block.count() - 1) begin
                window.cycles += group_cycles(docs);
                docs.delete();
              end
            end
            query.postings += block.count();
            query.fifo_beats += block.beats();
            for (int i = 0; i < block.beats(); i++) begin
              query.expected_reads[(block.data_address >> 5) + i] = 1;
            end
          end
        end
        window.cycles += SCAN_CYCLES;

        // warm-up bound, candidates counted against the threshold at scan start
        window.scan_bound = SCAN_CYCLES;
        for (int word = 0; word < WINDOW_DOCS / 32; word++) begin
          int candidates = 0;
          for (int d = 32 * word; d < 32 * word + 32; d++) begin
            if (touched[d] && score[d] > list.threshold()) begin
              candidates++;
            end
          end
          window.scan_bound += candidates > 1 ? candidates - 1 : 0;
        end

        // scan in docID order
        foreach (score[d]) begin
          if (touched[d]) begin
            list.offer(longint'(window.number) * WINDOW_DOCS + d, score[d]);
          end
        end
        query.threshold_after.push_back(list.threshold());
      end

      // every block of the window is passed, read or not
      foreach (query.terms[t]) begin
        next_block[t] += window.blocks[t];
      end
      query.stated_cycles += window.cycles;
      query.windows.push_back(window);
    end

    if (list.scores.size() == 0) begin
      query.result_beats.push_back(result_beat(0, 0, 0, 1, STATUS_EMPTY));
      query.end_code = STATUS_EMPTY;
    end else begin
      foreach (list.scores[r]) begin
        query.result_beats.push_back(result_beat(list.docs[r], list.scores[r], r, r == list.scores.size() - 1, STATUS_RESULT));
      end
      query.end_code = STATUS_RESULT;
    end
  endfunction

  // index image, 32-byte beats by beat address
  logic [255:0] memory_image [longint unsigned];

  function automatic void put_bits(ref logic [255:0] beats[$], input int position, input int width, input int value);
    for (int i = 0; i < width; i++) begin
      beats[(position + i) / 256][(position + i) % 256] = value[i];
    end
  endfunction

  function automatic int get_bits(longint unsigned beat_address, int position, int width);
    int value = 0;
    for (int i = 0; i < width; i++) begin
      logic [255:0] beat = memory_image[beat_address + longint'((position + i) / 256)];
      value[i] = beat[(position + i) % 256];
    end
    return value;
  endfunction

  // Lay the lists of a query out from their list addresses and write them into the
  // image. Bytes that the format leaves open (list header above bit 63, unused header
  // slots, the tail of a block's last beat) are filled from the generator.
  function automatic void place(qe_query query, qe_random random);
    foreach (query.terms[t]) begin
      qe_term term = query.terms[t];
      longint unsigned base = term.list_address >> 5;
      int header_beats = (term.blocks.size() + 3) / 4;
      longint unsigned data_beat = base + term.data_offset / 32;
      logic [255:0] beat;

      beat = random.beat();
      beat[31:0] = term.blocks.size();
      beat[63:32] = term.data_offset;
      memory_image[base] = beat;

      for (int i = 0; i < header_beats; i++) begin
        beat = random.beat();
        for (int slot = 0; slot < 4; slot++) begin
          if (4 * i + slot < term.blocks.size()) begin
            beat[64*slot +: 64] = term.blocks[4*i+slot].header();
          end
        end
        memory_image[base + 1 + i] = beat;
      end
      for (longint unsigned a = base + 1 + header_beats; a < data_beat; a++) begin
        memory_image[a] = random.beat();
      end

      foreach (term.blocks[b]) begin
        qe_block block = term.blocks[b];
        logic [255:0] beats[$];
        int width = block.delta_width();
        int groups = (block.count() + 7) / 8;
        int bits = groups * block.group_bits();
        block.data_address = data_beat << 5;
        for (int i = 0; i < block.beats(); i++) begin
          beats.push_back(random.beat());
        end
        for (int p = 0; p < groups * 8; p++) begin
          int base_bit = (p / 8) * block.group_bits();
          int j = p % 8;
          bit valid = p < block.count();
          put_bits(beats, base_bit + j * width, width, valid ? block.delta[p] : 0);
          put_bits(beats, base_bit + 8 * width + j * block.tf_width, block.tf_width, valid ? block.tf_field[p] : 0);
          put_bits(beats, base_bit + 8 * (width + block.tf_width) + 4 * j, 4, valid ? block.norm[p] : 0);
        end
        if (bits < 256 * block.beats() && random.chance(50)) begin
          for (int i = bits; i < 256 * block.beats(); i++) begin
            beats[i / 256][i % 256] = 1'b0;
          end
        end
        foreach (beats[i]) begin
          memory_image[data_beat + i] = beats[i];
        end
        data_beat += block.beats();
      end
    end
  endfunction

  function automatic void release_image(qe_query query);
    foreach (query.terms[t]) begin
      longint unsigned last = (query.terms[t].list_end() >> 5);
      for (longint unsigned a = query.terms[t].list_address >> 5; a < last; a++) begin
        memory_image.delete(a);
      end
    end
  endfunction

  // Read a list back from the image as the format describes it and compare it with
  // the term it was built from. Returns an empty string when they agree.
  function automatic string check_list(qe_term term);
    longint unsigned base = term.list_address >> 5;
    logic [255:0] beat = memory_image[base];
    int count = beat[31:0];
    int offset = beat[63:32];
    longint unsigned data_beat;
    if (count != term.blocks.size() || offset != term.data_offset) begin
      return $sformatf("list header at %h reads %0d blocks at offset %0d", term.list_address, count, offset);
    end
    data_beat = base + offset / 32;
    for (int b = 0; b < count; b++) begin
      qe_block block = term.blocks[b];
      logic [255:0] header_beat = memory_image[base + 1 + b / 4];
      logic [63:0] header = header_beat[64*(b%4) +: 64];
      int width = (header[42:39] > 11 ? 11 : header[42:39]) + 1;
      int tf_width = header[45:43] + 1;
      int group_bits = 8 * (width + tf_width + 4);
      int postings = header[26:20] + 1;
      int doc = header[38:27];
      int expected = block.first;
      if (header[19:0] != block.window || postings != block.count() || header[61:46] != block.maximum) begin
        return $sformatf("header %0d of list %h differs", b, term.list_address);
      end
      for (int p = 0; p < postings; p++) begin
        int group_base = (p / 8) * group_bits;
        int delta = get_bits(data_beat, group_base + (p % 8) * width, width);
        int tf = get_bits(data_beat, group_base + 8 * width + (p % 8) * tf_width, tf_width);
        int norm = get_bits(data_beat, group_base + 8 * (width + tf_width) + 4 * (p % 8), 4);
        doc = (doc + delta) % WINDOW_DOCS;
        expected = (expected + block.delta[p]) % WINDOW_DOCS;
        if (doc != expected || tf != block.tf_field[p] || norm != block.norm[p]) begin
          return $sformatf("posting %0d of block %0d of list %h differs", p, b, term.list_address);
        end
      end
      data_beat += ((postings + 7) / 8 * group_bits + 255) / 256;
    end
    return "";
  endfunction

endpackage
