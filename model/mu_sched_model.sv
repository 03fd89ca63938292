package mu_sched_model_pkg;

  localparam int STATIONS = 512;
  localparam int SOUND_ROWS = 64;
  localparam int POSITION_FULL = 144;
  localparam longint unsigned ACC_MAX = 64'hFFFF_FFFF;
  localparam int unsigned SHARE_MAX = 24'hFF_FFFF;
  localparam int unsigned BUDGET_MAX = 24'hFF_FFFF;

  // list entry as the scan builds it
  typedef struct packed {
    bit [23:0] key;
    bit [8:0] station;
    bit [5:0] sound_index;
    bit sound_set;
    bit sound_valid;
    bit [3:0] mcs;
    bit [2:0] nss_m1;
    bit [2:0] ru_class;
  } entry_t;

  typedef struct {
    bit [63:0] data;
    int offset;
  } expected_t;

  // station updates that arrive during a scan, in order
  typedef enum int {OP_QUEUE, OP_AIRTIME, OP_WORD, OP_FIELDS} op_kind_t;

  typedef struct {
    op_kind_t kind;
    bit [127:0] data;
  } station_op_t;

  // one order of a station's updates against the scan's read
  typedef struct {
    bit [127:0] word;
    longint weight;
    bit write_first;
  } outcome_t;

  // station word fields
  function automatic bit [7:0] word_weight(bit [127:0] w);
    return w[7:0];
  endfunction

  function automatic int word_debt(bit [127:0] w);
    return int'(signed'(w[31:8]));
  endfunction

  function automatic bit [8:0] word_queue(bit [127:0] w, bit dir, int ac);
    return dir ? w[68 + 9 * ac +: 9] : w[32 + 9 * ac +: 9];
  endfunction

  function automatic bit word_any_queue(bit [127:0] w, bit dir);
    return dir ? (w[103:68] != 0) : (w[67:32] != 0);
  endfunction

  function automatic bit word_enable(bit [127:0] w);
    return w[122];
  endfunction

  function automatic bit word_share_due(bit [127:0] w);
    return w[127];
  endfunction

  function automatic bit [127:0] word_set_debt(bit [127:0] w, int debt);
    w[31:8] = debt[23:0];
    return w;
  endfunction

  function automatic bit [127:0] make_word(bit [7:0] weight, int debt, bit [8:0] dl[4], bit [8:0] ul[4],
                                           bit [3:0] mcs, bit [2:0] nss_m1, bit [5:0] sound_index,
                                           bit sound_valid, bit sound_set, bit [2:0] ru_class, bit enable);
    bit [127:0] w;
    w = '0;
    w[7:0] = weight;
    w[31:8] = debt[23:0];
    for (int ac = 0; ac < 4; ac++) begin
      w[32 + 9 * ac +: 9] = dl[ac];
      w[68 + 9 * ac +: 9] = ul[ac];
    end
    w[107:104] = mcs;
    w[110:108] = nss_m1;
    w[116:111] = sound_index;
    w[117] = sound_valid;
    w[118] = sound_set;
    w[121:119] = ru_class;
    w[122] = enable;
    return w;
  endfunction

  // arithmetic rules
  function automatic bit [8:0] queue_count(bit [23:0] bytes);
    longint unsigned units;
    if (bytes == 0) return 0;
    units = (longint'(bytes) + 255) >> 8;
    return (units > 511) ? 9'd511 : units[8:0];
  endfunction

  function automatic int sat24(longint value);
    if (value > 64'sd8388607) return 8388607;
    if (value < -64'sd8388608) return -8388608;
    return int'(value);
  endfunction

  function automatic bit [23:0] debt_key(int debt);
    bit [23:0] d;
    d = debt[23:0];
    return {~d[23], d[22:0]};
  endfunction

  function automatic bit ranks_before(entry_t a, entry_t b);
    if (a.key != b.key) return a.key > b.key;
    return a.station < b.station;
  endfunction

  function automatic bit [23:0] budget_bytes(bit [15:0] duration, bit [31:0] rate_word, bit [2:0] nss_m1);
    longint unsigned product;
    product = (longint'(duration) * longint'(rate_word[15:0]) * (longint'(nss_m1) + 1)) >> 4;
    return (product > BUDGET_MAX) ? 24'(BUDGET_MAX) : product[23:0];
  endfunction

  function automatic bit [7:0] rate_index(bit [2:0] ru_class, bit [3:0] mcs, bit dir);
    return {ru_class, mcs, dir};
  endfunction

  // aligned start of an RU class at a position in RU26 units; 0 when it does not fit
  function automatic bit ofdma_place(int position, bit [2:0] ru_class, output int start, output int stop);
    int subchannel;
    int offset;
    int start_subchannel;
    int start_offset;
    int size;
    int multiple;
    subchannel = position / 9;
    offset = position % 9;
    start_subchannel = subchannel;
    start_offset = offset;
    case (ru_class)
      3'd0: begin
        size = 1;
      end
      3'd1: begin
        size = 2;
        if (offset <= 0) start_offset = 0;
        else if (offset <= 2) start_offset = 2;
        else if (offset <= 5) start_offset = 5;
        else if (offset <= 7) start_offset = 7;
        else begin
          start_subchannel = subchannel + 1;
          start_offset = 0;
        end
      end
      3'd2: begin
        size = 4;
        if (offset <= 0) start_offset = 0;
        else if (offset <= 5) start_offset = 5;
        else begin
          start_subchannel = subchannel + 1;
          start_offset = 0;
        end
      end
      3'd3: begin
        size = 9;
        start_subchannel = (offset == 0) ? subchannel : subchannel + 1;
        start_offset = 0;
      end
      default: begin
        multiple = 1 << (ru_class - 3);
        size = 9 * multiple;
        start_subchannel = (offset == 0) ? subchannel : subchannel + 1;
        start_subchannel = ((start_subchannel + multiple - 1) / multiple) * multiple;
        start_offset = 0;
      end
    endcase
    start = start_subchannel * 9 + start_offset;
    stop = start + size;
    return (start_subchannel < 16) && (stop <= POSITION_FULL);
  endfunction

  function automatic bit [63:0] user_descriptor(bit [5:0] tag, entry_t e, bit dir, bit mode, int start, bit [23:0] budget);
    bit [63:0] d;
    d = '0;
    d[62:57] = tag;
    d[56:48] = e.station;
    d[47:44] = e.mcs;
    d[43:41] = e.nss_m1;
    d[40:38] = mode ? 3'd7 : e.ru_class;
    d[37:33] = mode ? 5'd0 : 5'(start / 9);
    d[32:29] = mode ? 4'd0 : 4'(start % 9);
    d[28] = dir;
    d[27] = mode;
    d[23:0] = budget;
    return d;
  endfunction

  function automatic bit [63:0] status_descriptor(bit [5:0] tag, bit dir, bit mode, bit [1:0] reason, int users, int ru_use, int walked);
    bit [63:0] d;
    d = '0;
    d[63] = 1'b1;
    d[62:57] = tag;
    d[56] = dir;
    d[55] = mode;
    d[54:53] = reason;
    d[52:47] = 6'(users);
    d[46:39] = 8'(ru_use);
    d[38:33] = 6'(walked);
    return d;
  endfunction

  // sorted candidate lists of one scan
  class list_pair;
    entry_t entries[2][$];
    bit resolved[2];
    // pool of an unresolved list: every variant of every station, with the ambiguous flag
    entry_t pool[2][$];
    bit pool_ambiguous[2][$];

    function new();
      resolved[0] = 1;
      resolved[1] = 1;
    endfunction
  endclass

  typedef enum int {CHANGE_THRESHOLD, CHANGE_DURATION_DL, CHANGE_DURATION_UL, CHANGE_RATE, CHANGE_SET_SWAP} change_kind_t;

  class change_t;
    change_kind_t kind;
    int index;
    bit [31:0] value;
  endclass

  // configuration a round can see
  class view_t;
    list_pair lists;
    bit [7:0] threshold;
    bit [15:0] duration[2];
    bit active_set;
    int rate_override_index;
    bit [31:0] rate_override_value;
    change_t applied[$];
  endclass

  class round_prediction;
    expected_t descriptors[$];
    bit unknown;
    string unknown_reason;
  endclass

  class mu_model;
    int depth;

    // station banks
    bit [127:0] station[STATIONS];

    // share of the next scan, accumulator and remainder
    bit [23:0] share_next;
    bit [23:0] share_last;
    longint unsigned charged;
    longint unsigned remainder;

    // scores
    bit active_set;
    bit [7:0] score[2][SOUND_ROWS][SOUND_ROWS];
    bit score_known[2][SOUND_ROWS][SOUND_ROWS];
    bit [63:0] staging[2][4];
    bit staging_known[2][4];

    // configuration
    bit [31:0] rate[256];
    bit rate_known[256];
    bit [7:0] threshold;
    bit [15:0] duration[2];
    bit scan_enable;
    bit [8:0] station_number;
    bit [31:0] station_data[4];
    int unsigned scan_count;
    int unsigned round_count;

    // possible front lists, oldest first; pending configuration changes in order
    list_pair fronts[$];
    change_t pending[$];

    // concurrent updates during a scan
    bit in_scan;
    bit [127:0] scan_snapshot[STATIONS];
    bit touched[STATIONS];
    bit [127:0] variants[STATIONS][$];
    station_op_t scan_ops[STATIONS][$];
    bit weight_changed[STATIONS];

    // A weight change during a scan gives one word and one count in W for each order
    // against the scan's read. The division then waits until every such station has
    // been read back and its order found.
    bit share_known;
    outcome_t outcomes[STATIONS][$];
    bit outcome_open[STATIONS];
    int open_stations;
    longint unsigned open_dividend;
    longint open_weight;

    int unsigned saturations;

    function new(int list_depth);
      list_pair empty;
      depth = list_depth;
      foreach (station[s]) station[s] = '0;
      foreach (rate_known[i]) rate_known[i] = 0;
      foreach (score_known[k, r, c]) score_known[k][r][c] = 0;
      reset_core();
      empty = new();
      fronts.push_back(empty);
    endfunction

    // core reset: registers clear, memories keep their content
    function void reset_core();
      list_pair empty;
      share_next = 0;
      share_last = 0;
      charged = 0;
      remainder = 0;
      active_set = 0;
      foreach (staging_known[h, w]) staging_known[h][w] = 0;
      threshold = 8'h40;
      duration[0] = 0;
      duration[1] = 0;
      scan_enable = 0;
      station_number = 0;
      foreach (station_data[i]) station_data[i] = 0;
      scan_count = 0;
      round_count = 0;
      in_scan = 0;
      share_known = 1;
      open_stations = 0;
      foreach (outcome_open[s]) outcome_open[s] = 0;
      saturations = 0;
      fronts.delete();
      empty = new();
      fronts.push_back(empty);
      pending.delete();
    endfunction

    // updates from the ports
    function void note_touch(int s, op_kind_t kind, bit [127:0] data);
      station_op_t op;
      if (in_scan) begin
        touched[s] = 1;
        variants[s].push_back(station[s]);
        op.kind = kind;
        op.data = data;
        scan_ops[s].push_back(op);
      end
    endfunction

    function int saturate(longint value);
      if (value > 64'sd8388607 || value < -64'sd8388608) saturations++;
      return sat24(value);
    endfunction

    function bit [127:0] set_queue(bit [127:0] w, bit [63:0] data);
      int ac;
      ac = data[11:10];
      if (data[9]) w[68 + 9 * ac +: 9] = queue_count(data[39:16]);
      else w[32 + 9 * ac +: 9] = queue_count(data[39:16]);
      return w;
    endfunction

    function bit [127:0] charge(bit [127:0] w, bit [47:0] data);
      return word_set_debt(w, saturate(longint'(word_debt(w)) - longint'(data[35:16])));
    endfunction

    // A weight change on a station with share_due settles the share at the weight W counted.
    // Before the scan's read, or between scans, the debt takes old weight x q. After the read
    // the old weight leaves the scan's W instead.
    function bit [127:0] write_fields(bit [127:0] w, bit [127:0] data, bit read_done, bit [23:0] q, inout longint weight);
      if (data[7:0] != word_weight(w) && word_share_due(w)) begin
        if (read_done) weight -= word_weight(w);
        else w = word_set_debt(w, saturate(longint'(word_debt(w)) + longint'(word_weight(w)) * longint'(q)));
        w[127] = 1'b0;
      end
      w[7:0] = data[7:0];
      w[126:104] = data[126:104];
      return w;
    endfunction

    function bit [127:0] apply_op(bit [127:0] w, station_op_t op, bit read_done, bit [23:0] q, inout longint weight);
      case (op.kind)
        OP_QUEUE: return set_queue(w, op.data[63:0]);
        OP_AIRTIME: return charge(w, op.data[47:0]);
        OP_WORD: return op.data;
        default: return write_fields(w, op.data, read_done, q, weight);
      endcase
    endfunction

    function void queue_update(bit [63:0] data);
      int s;
      s = data[8:0];
      note_touch(s, OP_QUEUE, 128'(data));
      station[s] = set_queue(station[s], data);
    endfunction

    function void airtime_report(bit [47:0] data);
      int s;
      longint unsigned total;
      s = data[8:0];
      note_touch(s, OP_AIRTIME, 128'(data));
      station[s] = charge(station[s], data);
      total = charged + longint'(data[35:16]);
      charged = (total > ACC_MAX) ? ACC_MAX : total;
    endfunction

    function void host_write_word(int s, bit [127:0] w);
      note_touch(s, OP_WORD, w);
      station[s] = w;
    endfunction

    // Between scans share_next is the q the next scan would add. During a scan the word is
    // worked out again at scan_end for both orders.
    function void host_write_fields(int s, bit [127:0] w);
      longint weight_taken;
      if (in_scan && w[7:0] != word_weight(station[s])) weight_changed[s] = 1;
      if (!in_scan && !share_known && w[7:0] != word_weight(station[s]) && word_share_due(station[s]))
        $error("model: weight change on station %0d while the last division waits for a read-back", s);
      note_touch(s, OP_FIELDS, w);
      weight_taken = 0;
      station[s] = write_fields(station[s], w, 0, share_next, weight_taken);
    endfunction

    // per-station scan step: returns the written-back word
    function bit [127:0] scan_word(bit [127:0] w, bit [23:0] q, output bit backlogged);
      backlogged = word_enable(w) && (word_any_queue(w, 0) || word_any_queue(w, 1));
      if (word_share_due(w)) w = word_set_debt(w, saturate(longint'(word_debt(w)) + longint'(word_weight(w)) * longint'(q)));
      w[127] = backlogged;
      if (w[118] != active_set) w[117] = 0;
      return w;
    endfunction

    function entry_t word_entry(int s, bit [127:0] w);
      entry_t e;
      e.key = debt_key(word_debt(w));
      e.station = 9'(s);
      e.sound_index = w[116:111];
      e.sound_set = w[118];
      e.sound_valid = w[117];
      e.mcs = w[107:104];
      e.nss_m1 = w[110:108];
      e.ru_class = w[121:119];
      return e;
    endfunction

    function void insert_sorted(ref entry_t list[$], entry_t e, input int limit);
      int position;
      position = list.size();
      foreach (list[i]) begin
        if (ranks_before(e, list[i])) begin
          position = i;
          break;
        end
      end
      if (position < limit) begin
        list.insert(position, e);
        if (list.size() > limit) void'(list.pop_back());
      end
    endfunction

    // a whole scan at once, for windows without concurrent updates
    function list_pair scan();
      scan_begin();
      return scan_end();
    endfunction

    function void scan_begin();
      if (!share_known) $error("model: scan starts while the last division waits for a read-back");
      in_scan = 1;
      foreach (station[s]) begin
        scan_snapshot[s] = station[s];
        touched[s] = 0;
        variants[s].delete();
        scan_ops[s].delete();
        weight_changed[s] = 0;
      end
    endfunction

    // Every place of the scan's read among a station's updates. The writes are taken to land
    // before the scan's last read, because one held until the division ends settles as
    // between scans; the bench issues them early in the scan.
    function void station_orders(int s, list_pair result);
      bit [127:0] w;
      bit [127:0] written[$];
      bit backlogged;
      bit same;
      bit [7:0] weight_now;
      int first_weight_write;
      longint weight;
      outcome_t o;
      entry_t e;
      outcomes[s].delete();
      first_weight_write = scan_ops[s].size();
      weight_now = word_weight(scan_snapshot[s]);
      foreach (scan_ops[s][i]) begin
        if (scan_ops[s][i].kind == OP_WORD || scan_ops[s][i].kind == OP_FIELDS) begin
          if (scan_ops[s][i].kind == OP_FIELDS && scan_ops[s][i].data[7:0] != weight_now && first_weight_write == scan_ops[s].size())
            first_weight_write = i;
          weight_now = scan_ops[s][i].data[7:0];
        end
      end
      for (int read = 0; read <= scan_ops[s].size(); read++) begin
        weight = 0;
        w = scan_snapshot[s];
        for (int i = 0; i < read; i++) w = apply_op(w, scan_ops[s][i], 0, share_next, weight);
        w = scan_word(w, share_next, backlogged);
        if (word_debt(w) > 4194303 || word_debt(w) < -4194304)
          $error("model: weight change on station %0d during a scan too near the debt rails", s);
        if (backlogged) weight += word_weight(w);
        written.push_back(w);
        for (int i = read; i < scan_ops[s].size(); i++) w = apply_op(w, scan_ops[s][i], 1, share_next, weight);
        o.word = w;
        o.weight = weight;
        o.write_first = first_weight_write < read;
        same = 0;
        foreach (outcomes[s][k]) if (outcomes[s][k].word == o.word && outcomes[s][k].weight == o.weight) same = 1;
        if (!same) outcomes[s].push_back(o);
      end

      // list offers, resolved when every order gives one entry
      for (int d = 0; d < 2; d++) begin
        same = 1;
        foreach (written[k]) begin
          if ((word_enable(written[k]) && word_any_queue(written[k], d)) != (word_enable(written[0]) && word_any_queue(written[0], d))) same = 0;
          if (word_entry(s, written[k]) != word_entry(s, written[0])) same = 0;
        end
        foreach (written[k]) begin
          if (same && k > 0) break;
          if (word_enable(written[k]) && word_any_queue(written[k], d)) begin
            e = word_entry(s, written[k]);
            if (same) insert_sorted(result.entries[d], e, depth);
            result.pool[d].push_back(e);
            result.pool_ambiguous[d].push_back(!same);
            if (!same) result.resolved[d] = 0;
          end
        end
      end
    endfunction

    function void divide(longint unsigned dividend, longint weight_sum);
      if (weight_sum < 0) $error("model: W below 0 (%0d)", weight_sum);
      if (weight_sum <= 0) begin
        share_next = 0;
        remainder = dividend;
      end else begin
        share_next = ((dividend / weight_sum) > SHARE_MAX) ? 24'(SHARE_MAX) : 24'(dividend / weight_sum);
        remainder = dividend % weight_sum;
      end
      share_known = 1;
    endfunction

    // A station read back after a scan in which its weight changed shows which order took
    // place. When no order gives the word read, the first order is kept so that the run goes
    // on, and the message is returned.
    function string resolve_station(int s, bit [127:0] observed, output bit write_first);
      outcome_t found[$];
      string problem;
      write_first = 0;
      problem = "";
      if (!outcome_open[s]) return "";
      foreach (outcomes[s][k]) if (outcomes[s][k].word == observed) found.push_back(outcomes[s][k]);
      if (found.size() == 0) begin
        problem = $sformatf("station %0d reads %032h, which neither order against the scan gives", s, observed);
        found.push_back(outcomes[s][0]);
      end
      foreach (found[k]) if (found[k].weight != found[0].weight) problem = $sformatf("station %0d word %032h leaves its count in W open", s, observed);
      station[s] = found[0].word;
      write_first = found[0].write_first;
      outcome_open[s] = 0;
      open_weight += found[0].weight;
      open_stations--;
      if (open_stations == 0) divide(open_dividend, open_weight);
      return problem;
    endfunction

    // Each touched station may have been read before or after each of its updates, so
    // every intermediate word is a variant. The bench keeps such updates from changing
    // the backlogged state or saturating the debt, so the written-back word is the same
    // in every order; this is checked here.
    function list_pair scan_end();
      list_pair result;
      longint weight_sum;
      longint unsigned dividend;
      bit backlogged;
      bit backlogged_variant;
      bit [127:0] w;
      bit [127:0] v;
      entry_t e;
      result = new();
      weight_sum = 0;
      open_stations = 0;
      for (int s = 0; s < STATIONS; s++) begin
        if (weight_changed[s]) begin
          station_orders(s, result);
          station[s] = outcomes[s][0].word;
          if (outcomes[s].size() == 1) begin
            weight_sum += outcomes[s][0].weight;
          end else begin
            outcome_open[s] = 1;
            open_stations++;
          end
          continue;
        end
        if (!touched[s]) begin
          w = scan_word(station[s], share_next, backlogged);
          e = word_entry(s, w);
          if (word_enable(w) && word_any_queue(w, 0)) insert_sorted(result.entries[0], e, depth);
          if (word_enable(w) && word_any_queue(w, 1)) insert_sorted(result.entries[1], e, depth);
          for (int d = 0; d < 2; d++) begin
            if (word_enable(w) && word_any_queue(w, d)) begin
              result.pool[d].push_back(e);
              result.pool_ambiguous[d].push_back(0);
            end
          end
        end else begin
          variants[s].push_back(station[s]);
          w = scan_word(station[s], share_next, backlogged);
          foreach (variants[s][k]) begin
            v = scan_word(variants[s][k], share_next, backlogged_variant);
            if (backlogged_variant != backlogged)
              $error("model: concurrent update on station %0d changed its backlogged state during a scan", s);
            if (word_share_due(variants[s][k]) != word_share_due(station[s]))
              $error("model: concurrent write on station %0d changed share_due during a scan", s);
            if (word_debt(v) > 4194303 || word_debt(v) < -4194304 || word_debt(w) > 4194303 || word_debt(w) < -4194304)
              $error("model: concurrent update on station %0d too near the debt rails", s);
            e = word_entry(s, v);
            for (int d = 0; d < 2; d++) begin
              if (word_enable(v) && word_any_queue(v, d)) begin
                result.pool[d].push_back(e);
                result.pool_ambiguous[d].push_back(1);
                result.resolved[d] = 0;
              end
            end
          end
        end
        if (backlogged) weight_sum += word_weight(station[s]);
        station[s] = w;
      end
      for (int d = 0; d < 2; d++) begin
        if (!result.resolved[d]) begin
          result.entries[d].delete();
          sort_pool(result, d);
        end
      end
      in_scan = 0;

      // share for the next scan
      dividend = charged + remainder;
      if (dividend > ACC_MAX) dividend = ACC_MAX;
      charged = 0;
      share_last = share_next;
      if (open_stations == 0) begin
        divide(dividend, weight_sum);
      end else begin
        share_known = 0;
        open_dividend = dividend;
        open_weight = weight_sum;
      end
      scan_count++;
      return result;
    endfunction

    function void sort_pool(list_pair l, int d);
      entry_t pool[$];
      bit ambiguous[$];
      entry_t e;
      bit a;
      pool = l.pool[d];
      ambiguous = l.pool_ambiguous[d];
      for (int i = 1; i < pool.size(); i++) begin
        for (int j = i; j > 0 && ranks_before(pool[j], pool[j - 1]); j--) begin
          e = pool[j];
          pool[j] = pool[j - 1];
          pool[j - 1] = e;
          a = ambiguous[j];
          ambiguous[j] = ambiguous[j - 1];
          ambiguous[j - 1] = a;
        end
      end
      l.pool[d] = pool;
      l.pool_ambiguous[d] = ambiguous;
    endfunction

    // An unresolved list is checked against the stations a round showed in list order:
    // every unambiguous candidate down to the list's end must be there, an ambiguous one may be.
    function string resolve_list(list_pair l, int d, int observed[$]);
      int position;
      int last_match;
      int used[int];
      entry_t picked[$];
      position = 0;
      last_match = -1;
      foreach (l.pool[d][i]) begin
        if (position < observed.size() && l.pool[d][i].station == observed[position] && !used.exists(observed[position])) begin
          picked.push_back(l.pool[d][i]);
          used[observed[position]] = 1;
          position++;
          last_match = i;
        end else if (!l.pool_ambiguous[d][i] && position < depth) begin
          return $sformatf("station %0d missing at list position %0d", l.pool[d][i].station, position);
        end
      end
      if (position != observed.size()) return $sformatf("list position %0d shows station %0d that cannot rank there", position, observed[position]);
      foreach (l.pool[d][i]) begin
        if (l.pool_ambiguous[d][i] && !used.exists(l.pool[d][i].station) && all_variants_listed(l, d, l.pool[d][i].station, last_match, observed.size()))
          return $sformatf("station %0d ranks in every order but is missing", l.pool[d][i].station);
      end
      l.entries[d] = picked;
      l.resolved[d] = 1;
      return "";
    endfunction

    function bit all_variants_listed(list_pair l, int d, int s, int last_match, int count);
      int variants_total;
      int variants_above;
      variants_total = 0;
      variants_above = 0;
      foreach (l.pool[d][i]) begin
        if (l.pool[d][i].station == s) begin
          variants_total++;
          if (count < depth || i < last_match) variants_above++;
        end
      end
      foreach (variants[s][k]) if (!(word_enable(variants[s][k]) && word_any_queue(variants[s][k], d))) return 0;
      return variants_total > 0 && variants_total == variants_above;
    endfunction

    // front lists
    function void add_scan_lists(list_pair l);
      fronts.push_back(l);
    endfunction

    function void lists_settled();
      while (fronts.size() > 1) void'(fronts.pop_front());
    endfunction

    function list_pair front();
      return fronts[fronts.size() - 1];
    endfunction

    // configuration writes race a round until their access ends
    function void change_begin(change_kind_t kind, int index, bit [31:0] value);
      change_t c;
      c = new();
      c.kind = kind;
      c.index = index;
      c.value = value;
      pending.push_back(c);
    endfunction

    function void apply_change(change_t c);
      case (c.kind)
        CHANGE_THRESHOLD: threshold = c.value[7:0];
        CHANGE_DURATION_DL: duration[0] = c.value[15:0];
        CHANGE_DURATION_UL: duration[1] = c.value[15:0];
        CHANGE_RATE: begin
          rate[c.index] = c.value;
          rate_known[c.index] = 1;
        end
        CHANGE_SET_SWAP: active_set = ~active_set;
      endcase
    endfunction

    function void change_end(change_kind_t kind);
      foreach (pending[i]) begin
        if (pending[i].kind == kind) begin
          apply_change(pending[i]);
          pending.delete(i);
          return;
        end
      end
      $error("model: no pending change of kind %0d", kind);
    endfunction

    // an access that ended with ERROR, or was cut by a reset and found not done
    function void change_end_cancel(change_kind_t kind);
      foreach (pending[i]) begin
        if (pending[i].kind == kind) begin
          pending.delete(i);
          return;
        end
      end
    endfunction

    // every front list and every subset of pending changes, applied in order
    function void views(output view_t result[$]);
      view_t v;
      int changes;
      changes = pending.size();
      if (changes > 4) $error("model: %0d configuration changes pending", changes);
      result.delete();
      foreach (fronts[f]) begin
        for (int mask = 0; mask < (1 << changes); mask++) begin
          v = new();
          v.lists = fronts[f];
          v.threshold = threshold;
          v.duration = duration;
          v.active_set = active_set;
          v.rate_override_index = -1;
          foreach (pending[i]) begin
            if (mask[i]) begin
              v.applied.push_back(pending[i]);
              case (pending[i].kind)
                CHANGE_THRESHOLD: v.threshold = pending[i].value[7:0];
                CHANGE_DURATION_DL: v.duration[0] = pending[i].value[15:0];
                CHANGE_DURATION_UL: v.duration[1] = pending[i].value[15:0];
                CHANGE_RATE: begin
                  v.rate_override_index = pending[i].index;
                  v.rate_override_value = pending[i].value;
                end
                CHANGE_SET_SWAP: v.active_set = ~v.active_set;
              endcase
            end
          end
          result.push_back(v);
        end
      end
    endfunction

    // A round that matched a view proves that view's list and changes took effect:
    // older lists drop out and the changes it used are applied.
    function void commit_view(view_t v);
      foreach (fronts[f]) begin
        if (fronts[f] == v.lists) begin
          repeat (f) void'(fronts.pop_front());
          break;
        end
      end
      foreach (v.applied[u]) begin
        foreach (pending[i]) begin
          if (pending[i] == v.applied[u]) begin
            apply_change(pending[i]);
            pending.delete(i);
            break;
          end
        end
      end
    endfunction

    function bit [31:0] view_rate(view_t v, int index, output bit known);
      if (index == v.rate_override_index) begin
        known = 1;
        return v.rate_override_value;
      end
      known = rate_known[index];
      return rate[index];
    endfunction

    // one packing round, cycle offsets from the request handshake
    function round_prediction predict(view_t v, bit [7:0] request);
      round_prediction p;
      bit dir;
      bit mode;
      bit [5:0] tag;
      entry_t list[$];
      int walked;
      int users;
      int position;
      int streams;
      bit [63:0] mask;
      bit [1:0] reason;
      bit accept;
      bit known;
      bit [31:0] rate_word;
      int start;
      int stop;
      entry_t e;
      p = new();
      dir = request[0];
      mode = request[1];
      tag = request[7:2];
      if (!v.lists.resolved[dir]) begin
        p.unknown = 1;
        p.unknown_reason = "unresolved list";
        return p;
      end
      list = v.lists.entries[dir];
      walked = 0;
      users = 0;
      position = 0;
      streams = 0;
      mask = '0;
      reason = (list.size() == 0) ? 2'd2 : 2'd0;
      foreach (list[i]) begin
        e = list[i];
        walked = i + 1;
        if (!mode) begin
          accept = ofdma_place(position, e.ru_class, start, stop);
        end else begin
          start = 0;
          accept = e.sound_valid && (e.sound_set == v.active_set) && (streams + e.nss_m1 + 1 <= 8);
          if (accept) begin
            for (int j = 0; j < SOUND_ROWS; j++) begin
              if (mask[j]) begin
                if (!score_known[v.active_set][e.sound_index][j]) begin
                  p.unknown = 1;
                  p.unknown_reason = $sformatf("score set %0d row %0d column %0d never written", v.active_set, e.sound_index, j);
                end
                if (score[v.active_set][e.sound_index][j] >= v.threshold) accept = 0;
              end
            end
          end
        end
        if (accept) begin
          rate_word = view_rate(v, rate_index(mode ? 3'd7 : e.ru_class, e.mcs, dir), known);
          if (!known) begin
            p.unknown = 1;
            p.unknown_reason = $sformatf("rate word %0d never written", rate_index(mode ? 3'd7 : e.ru_class, e.mcs, dir));
          end
          p.descriptors.push_back('{user_descriptor(tag, e, dir, mode, start, budget_bytes(v.duration[dir], rate_word, e.nss_m1)), i + 3});
          users++;
          if (!mode) begin
            position = stop;
          end else begin
            mask[e.sound_index] = 1;
            streams += e.nss_m1 + 1;
          end
        end
      end

      // the walk covers the whole front list; a full group only sets the end reason
      if (list.size() != 0 && ((!mode && position == POSITION_FULL) || (mode && streams == 8))) reason = 2'd1;
      p.descriptors.push_back('{status_descriptor(tag, dir, mode, reason, users, mode ? streams : position, walked), walked + 3});
      return p;
    endfunction

    // score writes into the shadow set
    function void score_write(bit [8:0] address, bit [63:0] data);
      int row;
      int half;
      int word;
      bit shadow;
      row = address[8:3];
      half = address[2];
      word = address[1:0];
      shadow = ~active_set;
      staging[half][word] = data;
      staging_known[half][word] = 1;
      if (word == 3) begin
        for (int w = 0; w < 4; w++) begin
          for (int k = 0; k < 8; k++) begin
            score[shadow][row][32 * half + 8 * w + k] = staging[half][w][8 * k +: 8];
            score_known[shadow][row][32 * half + 8 * w + k] = staging_known[half][w];
          end
        end
      end
    endfunction

    // registers as the host reads them; known is 0 where the model cannot tell
    function bit [31:0] register_read(bit [11:0] address, output bit known);
      known = 1;
      case (address)
        12'h000: return {31'd0, scan_enable};
        12'h008: return {24'd0, threshold};
        12'h00C: return {16'd0, duration[0]};
        12'h010: return {16'd0, duration[1]};
        12'h014: return {23'd0, station_number};
        12'h018: return station_data[0];
        12'h01C: return station_data[1];
        12'h020: return station_data[2];
        12'h024: return station_data[3];
        12'h028: return 0;
        12'h030: return scan_count;
        12'h034: return round_count;
        default: begin
          if (address >= 12'h400 && address <= 12'h7FC) begin
            known = rate_known[(address - 12'h400) >> 2];
            return rate[(address - 12'h400) >> 2];
          end
          if (address == 12'h004 || address == 12'h038) known = 0;
          return 0;
        end
      endcase
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data);
      case (address)
        12'h000: scan_enable = data[0];
        12'h008: threshold = data[7:0];
        12'h00C: duration[0] = data[15:0];
        12'h010: duration[1] = data[15:0];
        12'h014: station_number = data[8:0];
        12'h018: station_data[0] = data;
        12'h01C: station_data[1] = data;
        12'h020: station_data[2] = data;
        12'h024: station_data[3] = data;
        12'h028: begin
          case (data[1:0])
            2'd1: {station_data[3], station_data[2], station_data[1], station_data[0]} = station[station_number];
            2'd2: host_write_word(station_number, {station_data[3], station_data[2], station_data[1], station_data[0]});
            2'd3: host_write_fields(station_number, {station_data[3], station_data[2], station_data[1], station_data[0]});
            default: ;
          endcase
        end
        default: begin
          if (address >= 12'h400 && address <= 12'h7FC) begin
            rate[(address - 12'h400) >> 2] = data;
            rate_known[(address - 12'h400) >> 2] = 1;
          end
        end
      endcase
    endfunction
  endclass

endpackage
