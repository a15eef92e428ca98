package spf_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int QUEUE_SLOTS = 16;
  localparam int SLOT_CLUSTERS = 64;
  localparam int KEPT_PER_U = 4;
  localparam int EXTRAS_PER_U = 4;
  localparam int EXTRA_SLICE_U = 32;
  localparam int VIEWS = 3;
  localparam int VIEW_U = 0;
  localparam int VIEW_V = 1;
  localparam int VIEW_X = 2;

  // register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_WINDOW = 16'h0008;
  localparam logic [15:0] ADDR_WEIGHTS = 16'h000C;
  localparam logic [15:0] ADDR_PAIR_CYCLES = 16'h0010;
  localparam logic [15:0] ADDR_SLICES = 16'h0014;
  localparam logic [15:0] ADDR_DROPS = 16'h0018;
  localparam logic [15:0] ADDR_ERRORS = 16'h001C;
  localparam logic [15:0] ADDR_CLEAR = 16'h0020;
  localparam logic [15:0] ADDR_TABLE_ALL = 16'h1000;
  localparam logic [15:0] ADDR_TABLE_COPY = 16'h2000;

  localparam logic [31:0] WINDOW_RESET = 32'h3FFF_0000;
  localparam logic [31:0] WEIGHTS_RESET = 32'h0000_0010;
  localparam logic [31:0] WINDOW_MASK = 32'h3FFF_3FFF;
  localparam logic [31:0] WEIGHTS_MASK = 32'h0FFF_FFFF;

  function automatic logic [15:0] table_address(int copy, int entry);
    if (copy < 0)
      return ADDR_TABLE_ALL + 16'(4 * entry);
    return ADDR_TABLE_COPY + 16'(16'h400 * copy) + 16'(4 * entry);
  endfunction

  // word formats
  function automatic logic [31:0] cluster_word(int centroid, int width, int charge, int tag);
    logic [12:0] c;
    logic [3:0] w;
    logic [10:0] q;
    logic [3:0] t;
    c = centroid[12:0];
    w = width[3:0];
    q = charge[10:0];
    t = tag[3:0];
    return {c, w, q, t};
  endfunction

  function automatic logic [31:0] end_marker(int tag);
    logic [3:0] t;
    t = tag[3:0];
    return {13'd0, 4'd0, 11'd1, t};
  endfunction

  // any charge other than 1 makes a marker word an idle word
  function automatic logic [31:0] idle_word(int filler);
    logic [31:0] w;
    w = filler;
    w[18:15] = 4'd0;
    if (w[14:4] == 11'd1)
      w[14:4] = 11'd0;
    return w;
  endfunction

  function automatic logic [31:0] table_word(int x0, int slope_u, int slope_v, int half_width, bit valid);
    logic [12:0] x;
    logic [5:0] su;
    logic [5:0] sv;
    logic [5:0] hw;
    x = x0[12:0];
    su = slope_u[5:0];
    sv = slope_v[5:0];
    hw = half_width[5:0];
    return {x, su, sv, hw, valid};
  endfunction

  // entry of the straight strip geometry, where x = u + v in quarter strips
  function automatic logic [31:0] geometric_entry(int index, int half_width);
    int origin;
    origin = 512 * ((index >> 4) + (index & 15));
    return table_word(origin, 16, 16, half_width, origin <= 6656);
  endfunction

  function automatic int predicted_x(logic [31:0] entry, int u_centroid, int v_centroid);
    int slope_u;
    int slope_v;
    slope_u = int'($signed(entry[18:13]));
    slope_v = int'($signed(entry[12:7]));
    return int'(entry[31:19]) + ((slope_u * (u_centroid & 511) + slope_v * (v_centroid & 511)) >>> 4);
  endfunction

  function automatic int centroid_of(logic [31:0] w);
    return int'(w[31:19]);
  endfunction

  function automatic int charge_of(logic [31:0] w);
    return int'(w[14:4]);
  endfunction

  function automatic int iabs(int a);
    return a < 0 ? -a : a;
  endfunction

  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // queues are kept behind methods, because Verilator 5.046 loses push_back and pop_front
  // applied to an element of an array of queues
  class word_queue;
    logic [63:0] items[$];

    function void push(logic [63:0] item);
      items.push_back(item);
    endfunction

    function logic [63:0] pop();
      return items.pop_front();
    endfunction

    function logic [63:0] front();
      return items[0];
    endfunction

    function logic [63:0] at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function void shuffle(random_source rng);
      for (int n = items.size() - 1; n > 0; n--) begin
        int k;
        logic [63:0] t;
        k = rng.range(0, n);
        t = items[n];
        items[n] = items[k];
        items[k] = t;
      end
    endfunction
  endclass

  class slice_plan;
    int tag;
    word_queue words[VIEWS];
    bit marker[VIEWS];
    int marker_tag[VIEWS];

    function new(int slice_tag);
      tag = slice_tag & 15;
      for (int v = 0; v < VIEWS; v++)
        words[v] = new();
      foreach (marker[v]) begin
        marker[v] = 1;
        marker_tag[v] = tag;
      end
    endfunction

    function void add(int view, int centroid, int width, int charge);
      words[view].push(cluster_word(centroid, width, charge, tag));
    endfunction

    function void take_words(int view, slice_plan other);
      words[view] = other.words[view];
    endfunction
  endclass

  class slot;
    logic [31:0] clusters[$];
    int tag;
    bit overflow;
    bit tag_change;
    int label;

    function new(int slot_tag);
      tag = slot_tag;
      overflow = 0;
      tag_change = 0;
      label = -1;
    endfunction
  endclass

  class view_ingress;
    bit discarding;
    bit discard_tagged;
    int discard_tag;
    slot open_slot;
    slot closed[$];

    function new();
      discarding = 1;
      discard_tagged = 0;
      discard_tag = 0;
      open_slot = null;
    endfunction

    function void drop_oldest();
      void'(closed.pop_front());
    endfunction

    function slot take_oldest();
      return closed.pop_front();
    endfunction
  endclass

  class former_model;
    int win_lo;
    int win_hi;
    int w_res;
    int w_chg;
    int q_exp;
    logic [31:0] table_entry[256];

    view_ingress ingress[VIEWS];

    int drops[VIEWS];
    int tag_changes;
    int overflow_slices;
    int pair_cycles_floor;
    logic [63:0] expected[$];
    slot last_started[VIEWS];

    function new();
      foreach (table_entry[i])
        table_entry[i] = 32'd0;
      reset_core();
    endfunction

    function void set_window(logic [31:0] value);
      win_lo = int'(value[13:0]);
      win_hi = int'(value[29:16]);
    endfunction

    function void set_weights(logic [31:0] value);
      w_res = int'(value[7:0]);
      w_chg = int'(value[15:8]);
      q_exp = int'(value[27:16]);
    endfunction

    // rst_n clears queues, registers and counters, and keeps the tables
    function void reset_core();
      foreach (ingress[v])
        ingress[v] = new();
      set_window(WINDOW_RESET);
      set_weights(WEIGHTS_RESET);
      expected.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      foreach (drops[v])
        drops[v] = 0;
      tag_changes = 0;
      overflow_slices = 0;
      pair_cycles_floor = 0;
    endfunction

    function logic [31:0] drops_register();
      return {8'd0, 8'(drops[VIEW_X]), 8'(drops[VIEW_V]), 8'(drops[VIEW_U])};
    endfunction

    function logic [31:0] errors_register();
      return {16'd0, 8'(overflow_slices), 8'(tag_changes)};
    endfunction

    // label is the centroid field of the closing end marker, or -1 for a slot closed by a cluster
    function void close_slot(int view, bit tag_change, int label);
      view_ingress g;
      g = ingress[view];
      g.open_slot.label = label;
      if (tag_change) begin
        g.open_slot.tag_change = 1;
        if (tag_changes < 255)
          tag_changes++;
      end
      g.closed.push_back(g.open_slot);
      g.open_slot = null;
    endfunction

    function void push_word(int view, logic [31:0] word);
      view_ingress g;
      int tag;
      g = ingress[view];
      tag = int'(word[3:0]);

      // after rst_n the words up to the first end marker are dropped, or up to a cluster of a new tag, which opens
      // the first slot
      if (g.discarding) begin
        if (word[18:15] == 0) begin
          if (word[14:4] == 1)
            g.discarding = 0;
          return;
        end
        if (!g.discard_tagged || g.discard_tag == tag) begin
          g.discard_tagged = 1;
          g.discard_tag = tag;
          return;
        end
        g.discarding = 0;
      end

      if (word[18:15] == 0) begin
        if (word[14:4] != 1)
          return;
        if (g.open_slot == null) begin
          g.open_slot = new(tag);
          close_slot(view, 0, centroid_of(word));
        end else begin
          close_slot(view, g.open_slot.tag != tag, centroid_of(word));
        end
        return;
      end

      if (g.open_slot != null && g.open_slot.tag != tag)
        close_slot(view, 1, -1);
      if (g.open_slot == null)
        g.open_slot = new(tag);
      if (g.open_slot.clusters.size() >= SLOT_CLUSTERS)
        g.open_slot.overflow = 1;
      else
        g.open_slot.clusters.push_back(word);
    endfunction

    function void push_beat(int view, logic [63:0] beat);
      push_word(view, beat[31:0]);
      push_word(view, beat[63:32]);
    endfunction

    function bit slots_ready();
      foreach (ingress[v])
        if (ingress[v].closed.size() == 0)
          return 0;
      return 1;
    endfunction

    // view a is behind view b when (tag b - tag a) mod 16 is 1 to 8
    function bit find_behind(int tags[VIEWS], output bit behind[VIEWS]);
      bit any_behind;
      any_behind = 0;
      foreach (behind[a]) begin
        behind[a] = 0;
        foreach (tags[b])
          if (b != a && ((tags[b] - tags[a]) & 15) >= 1 && ((tags[b] - tags[a]) & 15) <= 8)
            behind[a] = 1;
        any_behind |= behind[a];
      end
      return any_behind;
    endfunction

    // tag check, dropping views that are behind until the oldest tags agree
    function bit settle();
      int tags[VIEWS];
      bit behind[VIEWS];
      forever begin
        if (!slots_ready())
          return 0;
        foreach (tags[v])
          tags[v] = ingress[v].closed[0].tag;
        if (tags[0] == tags[1] && tags[1] == tags[2])
          return 1;
        if (!find_behind(tags, behind))
          return 0;
        foreach (behind[v]) begin
          if (behind[v]) begin
            ingress[v].drop_oldest();
            if (drops[v] < 255)
              drops[v]++;
          end
        end
      end
    endfunction

    // the first slice that the tag check will start from the slots closed so far, and the drops ahead of it
    function bit next_start(output slot first[VIEWS], output int drops_ahead[VIEWS]);
      int head[VIEWS];
      int tags[VIEWS];
      bit behind[VIEWS];
      foreach (head[v]) begin
        head[v] = 0;
        drops_ahead[v] = 0;
        first[v] = null;
      end
      forever begin
        foreach (head[v])
          if (head[v] >= ingress[v].closed.size())
            return 0;
        foreach (tags[v])
          tags[v] = ingress[v].closed[head[v]].tag;
        if (tags[0] == tags[1] && tags[1] == tags[2]) begin
          foreach (first[v])
            first[v] = ingress[v].closed[head[v]];
          return 1;
        end
        if (!find_behind(tags, behind))
          return 0;
        foreach (behind[v])
          if (behind[v]) begin
            head[v]++;
            drops_ahead[v]++;
          end
      end
    endfunction

    // starts the next slice and appends its words to expected
    function bit start_slice();
      slot u;
      slot v;
      slot x;
      if (!settle())
        return 0;
      u = ingress[VIEW_U].take_oldest();
      v = ingress[VIEW_V].take_oldest();
      x = ingress[VIEW_X].take_oldest();
      last_started[VIEW_U] = u;
      last_started[VIEW_V] = v;
      last_started[VIEW_X] = x;
      if (u.overflow || v.overflow || x.overflow)
        if (overflow_slices < 255)
          overflow_slices++;
      form_slice(u, v, x);
      return 1;
    endfunction

    function void form_slice(slot u_slot, slot v_slot, slot x_slot);
      int u_count;
      int v_count;
      int x_count;
      int stored_per_u;
      int floor_cycles;

      int cand_score[$];
      int cand_u[$];
      int cand_v[$];
      int cand_x[$];
      logic [63:0] cand_word[$];

      bit used_u[64];
      bit used_v[64];
      bit used_x[64];
      int accepted;
      logic [63:0] end_word;

      slot s[VIEWS];
      s[VIEW_U] = u_slot;
      s[VIEW_V] = v_slot;
      s[VIEW_X] = x_slot;
      u_count = s[VIEW_U].clusters.size();
      v_count = s[VIEW_V].clusters.size();
      x_count = s[VIEW_X].clusters.size();
      stored_per_u = u_count <= EXTRA_SLICE_U ? KEPT_PER_U + EXTRAS_PER_U : KEPT_PER_U;
      floor_cycles = 0;

      // pairing and ranking, u clusters in index order
      for (int i = 0; i < u_count; i++) begin
        logic [31:0] uw;
        int uc;
        int partners;
        int stored;
        int t_score[$];
        int t_v[$];
        int t_x[$];
        logic [63:0] t_word[$];

        uw = s[VIEW_U].clusters[i];
        uc = centroid_of(uw);
        partners = 0;

        for (int j = 0; j < v_count; j++) begin
          logic [31:0] vw;
          logic [31:0] entry;
          int vc;
          int sum;
          int half_width;
          int predicted;
          int best_residual;
          int best_x;
          int y;
          int q;
          int score;
          int position;
          logic [63:0] word;

          vw = s[VIEW_V].clusters[j];
          vc = centroid_of(vw);
          sum = uc + vc;
          if (sum < win_lo || sum > win_hi)
            continue;
          partners++;

          entry = table_entry[{uw[31:28], vw[31:28]}];
          if (!entry[0])
            continue;
          half_width = int'(entry[6:1]);
          predicted = predicted_x(entry, uc, vc);

          best_residual = 0;
          best_x = -1;
          for (int k = 0; k < x_count; k++) begin
            int r;
            r = iabs(centroid_of(s[VIEW_X].clusters[k]) - predicted);
            if (best_x < 0 || r < best_residual) begin
              best_residual = r;
              best_x = k;
            end
          end
          if (best_x < 0 || best_residual > half_width)
            continue;

          y = ((uc - vc) * 74) >>> 8;
          if (y > 2047)
            y = 2047;
          if (y < -2048)
            y = -2048;
          q = charge_of(uw) + charge_of(vw) + charge_of(s[VIEW_X].clusters[best_x]);
          if (q > 4095)
            q = 4095;
          score = (best_residual * w_res) / 16 + (iabs(q - q_exp) * w_chg) / 256;
          if (score > 31)
            score = 31;

          word = {s[VIEW_X].clusters[best_x][31:19], 12'(y), 12'(q == 0 ? 1 : q), 5'(score),
                  6'(i), 6'(j), 6'(best_x), 4'(s[VIEW_U].tag)};

          // stable insert, as partners arrive in index order
          position = t_score.size();
          while (position > 0 && t_score[position - 1] > score)
            position--;
          t_score.insert(position, score);
          t_v.insert(position, j);
          t_x.insert(position, best_x);
          t_word.insert(position, word);
        end

        if (partners > 0)
          floor_cycles += (partners + LANES - 1) / LANES;

        // kept four and extras, written worst first
        stored = t_score.size() < stored_per_u ? t_score.size() : stored_per_u;
        for (int n = stored - 1; n >= 0; n--) begin
          cand_score.push_back(t_score[n]);
          cand_u.push_back(i);
          cand_v.push_back(t_v[n]);
          cand_x.push_back(t_x[n]);
          cand_word.push_back(t_word[n]);
        end
      end

      // arbitration by score, newest first within a score
      foreach (used_u[n]) begin
        used_u[n] = 0;
        used_v[n] = 0;
        used_x[n] = 0;
      end
      accepted = 0;
      for (int score = 0; score < 32; score++) begin
        for (int w = cand_word.size() - 1; w >= 0; w--) begin
          if (cand_score[w] != score)
            continue;
          if (used_u[cand_u[w]] || used_v[cand_v[w]] || used_x[cand_x[w]])
            continue;
          used_u[cand_u[w]] = 1;
          used_v[cand_v[w]] = 1;
          used_x[cand_x[w]] = 1;
          expected.push_back(cand_word[w]);
          accepted++;
        end
      end

      end_word = 64'd0;
      end_word[63] = s[VIEW_U].overflow;
      end_word[62] = s[VIEW_V].overflow;
      end_word[61] = s[VIEW_X].overflow;
      end_word[60] = s[VIEW_U].tag_change || s[VIEW_V].tag_change || s[VIEW_X].tag_change;
      end_word[57:51] = 7'(accepted);
      end_word[50:42] = 9'(cand_word.size());
      end_word[3:0] = 4'(s[VIEW_U].tag);
      expected.push_back(end_word);

      if (floor_cycles > pair_cycles_floor)
        pair_cycles_floor = floor_cycles;
    endfunction
  endclass

endpackage
