package shelf_acq_model;

  localparam int MEMORY_WORDS = 1024;
  localparam int DISPLAY_COLUMNS = 1024;
  localparam longint NO_WORD = -1;

  // RANDOM NUMBERS

  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // SAMPLE CODING
  // A lane word is an invertible scramble of 4n+k, so every word names its own index and lane
  // while its bytes still look like random samples to the search and the min/max columns. Two
  // multiply rounds are used because with one the top bytes of the four lanes of a word stay
  // close together, and the bounds of a search would then never meet some sample values.

  localparam bit [31:0] MIX_KEY = 32'h6b43a9b5;
  localparam bit [31:0] MIX_FIRST = 32'h7feb352d;
  localparam bit [31:0] MIX_SECOND = 32'h846ca68b;
  localparam bit [31:0] MIX_FIRST_INVERSE = 32'h1d69e2a5;
  localparam bit [31:0] MIX_SECOND_INVERSE = 32'h43021123;

  function automatic bit [31:0] lane_word(longint n, int lane);
    bit [31:0] x;
    x = 32'(n * 4 + lane) ^ MIX_KEY;
    x = x ^ (x >> 16);
    x = x * MIX_FIRST;
    x = x ^ (x >> 15);
    x = x * MIX_SECOND;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic void lane_decode(bit [31:0] word, output longint n, output int lane);
    bit [31:0] x;
    x = word ^ (word >> 16);
    x = x * MIX_SECOND_INVERSE;
    x = x ^ (x >> 15) ^ (x >> 30);
    x = x * MIX_FIRST_INVERSE;
    x = (x ^ (x >> 16)) ^ MIX_KEY;
    n = longint'(x >> 2);
    lane = int'(x[1:0]);
  endfunction

  function automatic bit [127:0] core_word(longint n);
    bit [127:0] word;
    bit [31:0] lane_data;
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data = lane_word(n, lane);
      for (int j = 0; j < 4; j++)
        word[8 * (4 * j + lane) +: 8] = lane_data[8 * j +: 8];
    end
    return word;
  endfunction

  // Returns the word index when all four lanes name the same word, else NO_WORD.
  function automatic longint core_decode(bit [127:0] word);
    bit [31:0] lane_data;
    longint n;
    longint first;
    int lane;
    first = NO_WORD;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++)
        lane_data[8 * j +: 8] = word[8 * (4 * j + k) +: 8];
      lane_decode(lane_data, n, lane);
      if (lane != k)
        return NO_WORD;
      if (k == 0)
        first = n;
      else if (n != first)
        return NO_WORD;
    end
    return first;
  endfunction

  function automatic bit [7:0] word_min(bit [127:0] word);
    bit [7:0] value;
    value = word[7:0];
    for (int i = 1; i < 16; i++)
      if (word[8 * i +: 8] < value)
        value = word[8 * i +: 8];
    return value;
  endfunction

  function automatic bit [7:0] word_max(bit [127:0] word);
    bit [7:0] value;
    value = word[7:0];
    for (int i = 1; i < 16; i++)
      if (word[8 * i +: 8] > value)
        value = word[8 * i +: 8];
    return value;
  endfunction

  // SEGMENT RECORDS

  typedef struct {
    int first_address;
    int trigger_address;
    int trigger_position;
    longint timestamp;
    int pre;
    int post;
    int generation;
    bit gap;
    bit valid;
  } record_t;

  function automatic bit [31:0] record_w0(record_t r);
    return {6'd0, r.valid, r.gap, 4'(r.trigger_position), 10'(r.trigger_address), 10'(r.first_address)};
  endfunction

  function automatic bit [31:0] record_w1(record_t r);
    return 32'(r.timestamp);
  endfunction

  function automatic bit [31:0] record_w2(record_t r);
    return {3'd0, 8'(r.generation), 11'(r.post), 10'(r.pre)};
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("first %0d trigger %0d pos %0d ts %0d pre %0d post %0d gen %0d gap %0d valid %0d",
                     r.first_address, r.trigger_address, r.trigger_position, r.timestamp, r.pre,
                     r.post, r.generation, r.gap, r.valid);
  endfunction

  function automatic string words_text(bit [31:0] w0, bit [31:0] w1, bit [31:0] w2);
    return $sformatf("first %0d trigger %0d pos %0d ts %0d pre %0d post %0d gen %0d gap %0d valid %0d",
                     w0[9:0], w0[19:10], w0[23:20], w1, w2[9:0], w2[20:10], w2[28:21], w0[24], w0[25]);
  endfunction

  // PATTERN SEARCH

  typedef struct {
    bit [7:0] lower[16];
    bit [7:0] upper[16];
    int length;
  } pattern_t;

  typedef struct {
    int count;
    int index;
    bit overwritten;
    bit scanned;
  } result_t;

  function automatic bit [31:0] result_word(result_t r);
    return {r.scanned, r.overwritten, 14'(r.index), 16'(r.count)};
  endfunction

  function automatic result_t search_words(bit [127:0] words[$], pattern_t pattern);
    result_t result;
    int samples;
    bit match;
    bit [7:0] value;
    result.count = 0;
    result.index = 0;
    result.overwritten = 0;
    result.scanned = 1;
    samples = 16 * words.size();
    for (int p = 0; p + pattern.length <= samples; p++) begin
      match = 1;
      for (int i = 0; i < pattern.length && match; i++) begin
        value = words[(p + i) / 16][8 * ((p + i) % 16) +: 8];
        if (value < pattern.lower[i] || value > pattern.upper[i])
          match = 0;
      end
      if (match) begin
        if (result.count == 0)
          result.index = p;
        if (result.count < 65535)
          result.count++;
      end
    end
    return result;
  endfunction

  // ACQUISITION
  // The model steps one core cycle at a time from the first word of an acquisition (cycle s),
  // with the trigger inputs that the bench drove, and gives trig_armed, trig_seg_done, the word
  // address of every cycle and the segment records. Word contents come later from the anchor.
  // The gap flag follows the cycles that the bench marked as holes, and only those among the
  // record's pre + post words count. Every opening of a segment, the first after ARM included,
  // is a reopen for a search or segment readout whose segment shares a word address with it. The
  // two segments are taken in the layouts of their own acquisitions, so after an ARM with another
  // segment count one opening can overwrite several earlier segments, or none.

  typedef struct {
    longint cycle;
    int address;
  } write_t;

  typedef struct {
    longint cycle;
    int base;                     // first word address of the opened segment
    int words;
  } opening_t;

  function automatic bit ranges_overlap(int base, int words, int other_base, int other_words);
    return base < other_base + other_words && other_base < base + words;
  endfunction

  typedef struct {
    longint cycle;
    record_t record;
  } record_event_t;

  typedef struct {
    longint taken;
    int value;
  } holdoff_write_t;

  class acquisition_model;
    int nseg_log2;
    int segments;
    int size;
    bit continuous;
    int pre;
    int post;
    longint start;
    int start_parity;

    bit acquiring;
    bit finished;
    int segment;
    longint open_cycle;
    bit triggered;
    longint trigger_cycle;
    longint last_cycle;
    longint stale_cycle;
    longint stop_cycle;
    longint holdoff_end;          // first cycle that the last accepted trigger leaves free
    longint done_pulses[$];
    holdoff_write_t holdoff_writes[$];

    record_t records[32];
    int generations[32];
    record_event_t history[32][$];
    write_t writes[$];
    longint open_cycles[32][$];
    longint close_cycles[32][$];
    opening_t openings[$];        // every opening since core reset, in its own layout
    int closed_total;
    bit hole_cycles[longint];     // cycles without a valid deskew word

    function new();
      reset();
    endfunction

    // Core reset: records and generations return to zero.
    function void reset();
      for (int i = 0; i < 32; i++) begin
        records[i] = '{default: 0};
        generations[i] = 0;
        history[i].delete();
        open_cycles[i].delete();
        close_cycles[i].delete();
      end
      openings.delete();
      writes.delete();
      done_pulses.delete();
      holdoff_writes.delete();
      hole_cycles.delete();
      acquiring = 0;
      finished = 0;
      closed_total = 0;
    endfunction

    function void note(int index, longint cycle);
      record_event_t event_entry;
      event_entry.cycle = cycle;
      event_entry.record = records[index];
      history[index].push_back(event_entry);
    endfunction

    function void arm(int log2, bit mode, int pre_words, int post_words, longint first_cycle,
                      int parity, longint arm_cycle);
      nseg_log2 = log2;
      segments = 1 << log2;
      size = MEMORY_WORDS >> log2;
      continuous = mode;
      pre = pre_words;
      post = post_words;
      start = first_cycle;
      start_parity = parity;
      for (int i = 0; i < 32; i++)
        if (records[i].valid) begin
          records[i].valid = 0;
          note(i, arm_cycle);
        end
      acquiring = 1;
      finished = 0;
      segment = 0;
      open_cycle = first_cycle;
      triggered = 0;
      trigger_cycle = -10;
      stale_cycle = -10;
      stop_cycle = -1;
      holdoff_end = -1;
      writes.delete();
      done_pulses.delete();
    endfunction

    function int parity_of(longint cycle);
      return int'((longint'(start_parity) + cycle - start) & 1);
    endfunction

    function int address_of(longint cycle);
      return segment * size + int'((longint'(parity_of(open_cycle)) + cycle - open_cycle) % size);
    endfunction

    function void stop(longint cycle);
      stop_cycle = cycle;
    endfunction

    function void mark_hole(longint cycle);
      hole_cycles[cycle] = 1;
    endfunction

    function bit record_gap(record_t r);
      for (int p = 0; p < r.pre + r.post; p++)
        if (hole_cycles.exists(word_cycle(r, p)))
          return 1;
      return 0;
    endfunction

    function bit opened_within(int index, longint first, longint last);
      foreach (open_cycles[index][j])
        if (open_cycles[index][j] >= first && open_cycles[index][j] <= last)
          return 1;
      return 0;
    endfunction

    // An opening in cycles first to last of a segment that shares a word with base to
    // base + words - 1, whatever its layout.
    function bit opened_over(int base, int words, longint first, longint last);
      foreach (openings[j])
        if (openings[j].cycle >= first && openings[j].cycle <= last &&
            ranges_overlap(base, words, openings[j].base, openings[j].words))
          return 1;
      return 0;
    endfunction

    // First such opening after the given cycle, or -1.
    function longint first_opened_over(int base, int words, longint after);
      longint found;
      found = -1;
      foreach (openings[j])
        if (openings[j].cycle > after && (found < 0 || openings[j].cycle < found) &&
            ranges_overlap(base, words, openings[j].base, openings[j].words))
          found = openings[j].cycle;
      return found;
    endfunction

    function void write_holdoff(longint taken, bit [31:0] value);
      holdoff_write_t entry;
      entry.taken = taken;
      entry.value = int'(value[15:0]);
      holdoff_writes.push_back(entry);
    endfunction

    // A trigger accepted in cycle v is held off by the last write taken in v-2 or earlier.
    function int holdoff_for(longint trigger_cycle);
      int value;
      value = 0;
      foreach (holdoff_writes[i])
        if (holdoff_writes[i].taken <= trigger_cycle - 2)
          value = holdoff_writes[i].value;
      return value;
    endfunction

    // One cycle: trigger inputs in, expected outputs out.
    function void step(longint cycle, bit trigger, bit [3:0] position, output bit armed,
                       output bit segment_done);
      write_t entry;
      segment_done = 0;
      foreach (done_pulses[i])
        if (done_pulses[i] == cycle)
          segment_done = 1;
      armed = 0;
      if (acquiring && stop_cycle >= 0 && cycle >= stop_cycle)
        acquiring = 0;
      if (!acquiring) begin
        if (cycle == stale_cycle)
          armed = 1;
        return;
      end

      if (cycle == open_cycle) begin
        generations[segment] = (generations[segment] + 1) % 256;
        records[segment].generation = generations[segment];
        records[segment].valid = 0;
        records[segment].gap = 0;
        note(segment, cycle);
        open_cycles[segment].push_back(cycle);
        openings.push_back('{cycle: cycle, base: segment * size, words: size});
      end

      entry.cycle = cycle;
      entry.address = address_of(cycle);
      writes.push_back(entry);

      if (cycle == stale_cycle)
        armed = 1;
      else
        armed = !triggered && (cycle - open_cycle) >= pre && cycle >= holdoff_end;

      if (trigger && armed && cycle != stale_cycle) begin
        triggered = 1;
        trigger_cycle = cycle;
        stale_cycle = cycle + 1;
        holdoff_end = cycle + holdoff_for(cycle);
        last_cycle = cycle + post - 1;
        records[segment].trigger_address = entry.address;
        records[segment].trigger_position = position;
        records[segment].timestamp = cycle - start;
        records[segment].first_address = segment * size + ((entry.address - segment * size - pre + size) % size);
        records[segment].pre = pre;
        records[segment].post = post;
        note(segment, cycle);
      end

      if (triggered && cycle == last_cycle) begin
        records[segment].valid = 1;
        records[segment].gap = record_gap(records[segment]);
        note(segment, cycle + 1);
        close_cycles[segment].push_back(cycle);
        closed_total++;
        done_pulses.push_back(cycle + 2);
        if (!continuous && segment == segments - 1) begin
          acquiring = 0;
          finished = 1;
        end else begin
          segment = (segment + 1) % segments;
          open_cycle = cycle + 1;
          triggered = 0;
        end
      end
    endfunction

    // Record as the table holds it in a cycle; transitions take effect at the noted cycle.
    function record_t record_at(int index, longint cycle);
      record_t r;
      longint best;
      r = '{default: 0};
      best = -1;
      foreach (history[index][i])
        if (history[index][i].cycle <= cycle && history[index][i].cycle >= best) begin
          best = history[index][i].cycle;
          r = history[index][i].record;
        end
      return r;
    endfunction

    function acquisition_model copy();
      acquisition_model m;
      m = new();
      for (int i = 0; i < 32; i++) begin
        m.records[i] = records[i];
        m.generations[i] = generations[i];
        m.history[i] = history[i];
        m.open_cycles[i] = open_cycles[i];
        m.close_cycles[i] = close_cycles[i];
      end
      m.openings = openings;
      m.closed_total = closed_total;
      m.holdoff_writes = holdoff_writes;
      m.hole_cycles = hole_cycles;
      return m;
    endfunction

    // Cycles of the record's words in time order.
    function longint word_cycle(record_t r, int position);
      return r.timestamp + start - r.pre + position;
    endfunction
  endclass

  // One closed generation of a segment, with the word indices it held while it was closed.
  class generation_c;
    record_t record;
    longint closed;
    longint reopened;
    longint words[$];
  endclass

  // MEMORY
  // Each address holds the index of the word last stored there, or NO_WORD when unknown.

  class memory_model;
    longint words[MEMORY_WORDS];
    bit [7:0] minimum[DISPLAY_COLUMNS];
    bit [7:0] maximum[DISPLAY_COLUMNS];
    bit column_known[DISPLAY_COLUMNS];

    function new();
      forget();
      for (int c = 0; c < DISPLAY_COLUMNS; c++)
        column_known[c] = 0;
    endfunction

    function void forget();
      for (int a = 0; a < MEMORY_WORDS; a++)
        words[a] = NO_WORD;
    endfunction

    function void display_pass(bit [127:0] pass_words[$]);
      for (int c = 0; c < pass_words.size() && c < DISPLAY_COLUMNS; c++) begin
        minimum[c] = word_min(pass_words[c]);
        maximum[c] = word_max(pass_words[c]);
        column_known[c] = 1;
      end
    endfunction

    function bit display_known(int word);
      for (int i = 0; i < 4; i++)
        if (!column_known[4 * word + i])
          return 0;
      return 1;
    endfunction

    function bit [127:0] display_word(int word);
      bit [127:0] beat;
      beat = '0;
      for (int i = 0; i < 4; i++) begin
        beat[8 * i +: 8] = minimum[4 * word + i];
        beat[32 + 8 * i +: 8] = maximum[4 * word + i];
      end
      return beat;
    endfunction
  endclass

  // REGISTERS

  localparam bit [7:0] ID_ADDRESS = 8'h00;
  localparam bit [7:0] PARAM_ADDRESS = 8'h01;
  localparam bit [7:0] ALIGN_CTRL = 8'h10;
  localparam bit [7:0] ALIGN_STATUS = 8'h11;
  localparam bit [7:0] ALIGN_CMD = 8'h12;
  localparam bit [7:0] ACQ_CFG = 8'h20;
  localparam bit [7:0] ACQ_PRE = 8'h21;
  localparam bit [7:0] ACQ_POST = 8'h22;
  localparam bit [7:0] ACQ_CMD = 8'h23;
  localparam bit [7:0] ACQ_STATUS = 8'h24;
  localparam bit [7:0] REC_INDEX = 8'h25;
  localparam bit [7:0] REC_W0 = 8'h26;
  localparam bit [7:0] REC_W1 = 8'h27;
  localparam bit [7:0] REC_W2 = 8'h28;
  localparam bit [7:0] ACQ_HOLDOFF = 8'h29;
  localparam bit [7:0] SEARCH_RANGE = 8'h30;
  localparam bit [7:0] SEARCH_CMD = 8'h31;
  localparam bit [7:0] SEARCH_STATUS = 8'h32;
  localparam bit [7:0] RESULT_INDEX = 8'h33;
  localparam bit [7:0] RESULT = 8'h34;
  localparam bit [7:0] PAT_LOWER = 8'h40;
  localparam bit [7:0] PAT_UPPER = 8'h44;
  localparam bit [7:0] RO_SOURCE = 8'h50;
  localparam bit [7:0] RO_START = 8'h51;
  localparam bit [7:0] RO_LENGTH = 8'h52;
  localparam bit [7:0] RO_CMD = 8'h53;
  localparam bit [7:0] RO_STATUS = 8'h54;

  localparam bit [31:0] ID_VALUE = 32'h53414351;

  // Writable bits of the read-write registers, with their reset values.
  function automatic bit [31:0] writable_mask(bit [7:0] address, int pattern_length);
    bit [31:0] mask;
    case (address)
      ALIGN_CTRL: return 32'h1;
      ACQ_CFG: return 32'h107;
      ACQ_PRE: return 32'h3ff;
      ACQ_POST: return 32'h7ff;
      REC_INDEX: return 32'h1f;
      ACQ_HOLDOFF: return 32'hffff;
      SEARCH_RANGE: return 32'h1f1f;
      RESULT_INDEX: return 32'h1f;
      RO_SOURCE: return 32'h3;
      RO_START: return 32'h3ff;
      RO_LENGTH: return 32'h7ff;
      default: ;
    endcase
    if (address >= PAT_LOWER && address < PAT_LOWER + 8) begin
      mask = '0;
      for (int b = 0; b < 4; b++)
        if (4 * int'(address[1:0]) + b < pattern_length)
          mask[8 * b +: 8] = 8'hff;
      return mask;
    end
    return '0;
  endfunction

  function automatic bit is_read_write(bit [7:0] address);
    case (address)
      ALIGN_CTRL, ACQ_CFG, ACQ_PRE, ACQ_POST, REC_INDEX, ACQ_HOLDOFF, SEARCH_RANGE, RESULT_INDEX,
      RO_SOURCE, RO_START, RO_LENGTH: return 1;
      default: return address >= PAT_LOWER && address < PAT_LOWER + 8;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(bit [7:0] address, int pattern_length);
    case (address)
      ID_ADDRESS: return ID_VALUE;
      PARAM_ADDRESS: return 32'(pattern_length);
      ALIGN_CTRL: return 32'h1;
      ACQ_POST: return 32'h1;
      default: ;
    endcase
    if (address >= PAT_UPPER && address < PAT_UPPER + 4)
      return writable_mask(address, pattern_length);
    return '0;
  endfunction

  // Addresses that name a register.
  function automatic bit is_mapped(bit [7:0] address);
    case (address)
      ID_ADDRESS, PARAM_ADDRESS, ALIGN_CTRL, ALIGN_STATUS, ALIGN_CMD, ACQ_CFG, ACQ_PRE, ACQ_POST,
      ACQ_CMD, ACQ_STATUS, REC_INDEX, REC_W0, REC_W1, REC_W2, ACQ_HOLDOFF, SEARCH_RANGE, SEARCH_CMD,
      SEARCH_STATUS, RESULT_INDEX, RESULT, RO_SOURCE, RO_START, RO_LENGTH, RO_CMD,
      RO_STATUS: return 1;
      default: return address >= PAT_LOWER && address < PAT_LOWER + 8;
    endcase
  endfunction

endpackage
