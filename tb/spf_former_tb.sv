module spf_former_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import spf_model_pkg::*;

  localparam real PCLK_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int MAX_ERRORS = 20;
  localparam int FULL_WINDOW_LO = 5600;
  localparam int FULL_WINDOW_HI = 5790;
  localparam int FULL_SLICE_CYCLES = 64 * ((16 + LANES - 1) / LANES);
  localparam int LEAD_LIMIT = 6;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic [63:0] u_data;
  logic u_valid;
  wire u_ready;
  logic [63:0] v_data;
  logic v_valid;
  wire v_ready;
  logic [63:0] x_data;
  logic x_valid;
  wire x_ready;
  wire [63:0] sp_data;
  wire sp_valid;
  logic sp_ready;

  logic [15:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  spf_former dut (
    .u_data(u_data),
    .u_valid(u_valid),
    .u_ready(u_ready),
    .v_data(v_data),
    .v_valid(v_valid),
    .v_ready(v_ready),
    .x_data(x_data),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .sp_data(sp_data),
    .sp_valid(sp_valid),
    .sp_ready(sp_ready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  event start_test;
  string test_name;
  string start_mode;
  int seed;
  real period_ns;
  int errors;
  longint cycle;
  former_model model;
  random_source rng;
  random_source link_random[VIEWS];
  random_source ready_random;

  // link senders
  word_queue beats[VIEWS];
  logic [31:0] half_word[VIEWS];
  bit half_full[VIEWS];
  bit link_hold[VIEWS];
  int link_gap_percent[VIEWS];
  int idle_percent;
  int transfers[VIEWS];

  // sender slice numbers of the queued words, one for each half of a beat
  word_queue beat_slices[VIEWS];
  int half_slice[VIEWS];
  int sending_slice[VIEWS];
  int next_slice[VIEWS];
  int last_sent_slice[VIEWS];
  bit last_sent_end[VIEWS];

  // link positions from the words that crossed, and the sender slice of the first slot after rst_n. rst_n alone
  // keeps them, and a reset of both domains clears them. after a random start they are untraced until a word
  // crosses, since the design may keep whatever it drew.
  localparam int POSITION_CLEARED = 0;
  localparam int POSITION_KNOWN = 1;
  localparam int POSITION_UNTRACED = 2;
  int position_state[VIEWS];
  int newest_slice[VIEWS];
  int last_ended[VIEWS];
  logic [3:0] newest_tag[VIEWS];
  logic [3:0] ended_tag[VIEWS];
  bit position_checks;
  bit position_reported;
  bit placed[VIEWS];
  int first_place[VIEWS];

  // running links against held ones, or against every other link
  bit lead_watch;
  bit limit_watch;
  bit lead_reported[VIEWS];

  // sender slices of the slices started after rst_n
  bit source_checks;
  int started_slices;
  bit source_reported;
  int first_source[VIEWS];

  // output side
  int sp_ready_percent;
  bit sp_stall;
  bit output_checks;
  int words_seen;
  int eos_count;
  longint eos_cycles[$];
  longint last_output_cycle;
  bit record_words;
  logic [63:0] case_words[$];

  // reset tracking
  bit reset_checks;
  bit ready_rise_reported;
  bit ready_kept_reported;
  bit joint_reset;
  bit rise_traced;
  bit rise_expected[VIEWS];
  int rises_checked;
  int core_resets;
  int preset_events;
  int core_edges_after_release;
  realtime preset_release_time;

  // register shadows
  logic [31:0] ctrl_shadow;
  logic [31:0] window_shadow;
  logic [31:0] weights_shadow;
  logic [31:0] table_shadow[LANES][256];

  // APB requester
  bit apb_active;
  int apb_requests;
  int apb_answers;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit request_immediate;
  logic [31:0] answer_data;
  logic answer_error;
  bit answer_aborted;
  int apb_last_length;
  realtime apb_complete_time;

  function automatic bit link_ready(int view);
    case (view)
      VIEW_U: return u_ready === 1'b1;
      VIEW_V: return v_ready === 1'b1;
      default: return x_ready === 1'b1;
    endcase
  endfunction

  function automatic bit link_valid(int view);
    case (view)
      VIEW_U: return u_valid;
      VIEW_V: return v_valid;
      default: return x_valid;
    endcase
  endfunction

  function automatic logic [63:0] link_data(int view);
    case (view)
      VIEW_U: return u_data;
      VIEW_V: return v_data;
      default: return x_data;
    endcase
  endfunction

  task automatic drive_link_signals(int view, bit valid, logic [63:0] data);
    case (view)
      VIEW_U: begin
        u_valid = valid;
        u_data = data;
      end
      VIEW_V: begin
        v_valid = valid;
        v_data = data;
      end
      default: begin
        x_valid = valid;
        x_data = data;
      end
    endcase
  endtask

  function automatic string view_name(int view);
    case (view)
      VIEW_U: return "u";
      VIEW_V: return "v";
      default: return "x";
    endcase
  endfunction

  // reporting
  function automatic string describe(logic [63:0] word);
    if (word[38:27] == 0)
      return $sformatf("end of slice tag %0d sp %0d cand %0d flags %b", word[3:0], word[57:51], word[50:42], word[63:60]);
    return $sformatf("tag %0d u %0d v %0d x %0d score %0d", word[3:0], word[21:16], word[15:10], word[9:4], word[26:22]);
  endfunction

  task automatic finish_run();
    $display("checked %0d output words, %0d APB accesses, %0d rst_n and %0d presetn pulses, ready judged at %0d releases of rst_n alone",
             words_seen, apb_answers, core_resets, preset_events, rises_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic mismatch(string message);
    errors++;
    $display("ERROR at %0t, clk cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic check_value(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      mismatch($sformatf("%s: read %h, expected %h", what, seen, expected));
  endtask

  // stimulus streams
  function automatic void queue_beat(int view, logic [63:0] beat);
    beats[view].push(beat);
    beat_slices[view].push({2{32'(sending_slice[view])}});
  endfunction

  function automatic void send_word(int view, logic [31:0] word);
    if (half_full[view]) begin
      beats[view].push({word, half_word[view]});
      beat_slices[view].push({32'(sending_slice[view]), 32'(half_slice[view])});
      half_full[view] = 0;
    end else begin
      half_word[view] = word;
      half_slice[view] = sending_slice[view];
      half_full[view] = 1;
    end
    if (!is_idle(word)) begin
      last_sent_slice[view] = sending_slice[view];
      last_sent_end[view] = is_end_marker(word);
    end
  endfunction

  // a word of a labelled slice, numbered by its label
  function automatic void send_labelled_word(int view, logic [31:0] word);
    sending_slice[view] = is_end_marker(word) ? centroid_of(word) : charge_of(word);
    next_slice[view] = sending_slice[view] + 1;
    send_word(view, word);
  endfunction

  function automatic void align_links();
    foreach (half_full[v])
      if (half_full[v])
        send_word(v, idle_word(int'(rng.next())));
  endfunction

  function automatic void send_plan(slice_plan plan);
    foreach (plan.words[v]) begin
      sending_slice[v] = next_slice[v]++;
      for (int n = 0; n < plan.words[v].size(); n++) begin
        if (idle_percent > 0 && rng.chance(idle_percent))
          send_word(v, idle_word(int'(rng.next())));
        send_word(v, plan.words[v].at(n));
      end
      if (plan.marker[v])
        send_word(v, end_marker(plan.marker_tag[v]) | {13'(rng.next()), 19'd0});
    end
  endfunction

  // the flush marker is numbered as the slice before the first one that follows it
  function automatic void send_flush_markers(int tag);
    foreach (half_full[v]) begin
      sending_slice[v] = -1;
      next_slice[v] = 0;
      send_word(v, end_marker(tag));
    end
    align_links();
  endfunction

  function automatic bit links_empty();
    foreach (beats[v])
      if (beats[v].size() != 0 || half_full[v])
        return 0;
    return 1;
  endfunction

  function automatic int beats_queued(int view);
    return beats[view].size();
  endfunction

  function automatic bit is_end_marker(logic [31:0] word);
    return word[18:15] == 0 && word[14:4] == 11'd1;
  endfunction

  function automatic bit is_idle(logic [31:0] word);
    return word[18:15] == 0 && word[14:4] != 11'd1;
  endfunction

  // sender slice that would open the first slot of a link if rst_n fell now. the drop of the interface
  // specification (Ingress) runs over the words that the sender has still to send, and beyond them every slice is
  // taken to end with an end marker.
  function automatic int link_place(int view);
    bit dropping;
    bit cluster_seen;
    int drop_tag;
    int last;
    dropping = 1;
    cluster_seen = 0;
    drop_tag = 0;
    last = 0;
    for (int k = 0; k < 2 * beats[view].size() + int'(half_full[view]); k++) begin
      logic [63:0] beat;
      logic [63:0] numbers;
      logic [31:0] word;
      int number;
      if (k < 2 * beats[view].size()) begin
        beat = beats[view].at(k / 2);
        numbers = beat_slices[view].at(k / 2);
        word = beat[32 * (k % 2) +: 32];
        number = int'(numbers[32 * (k % 2) +: 32]);
      end else begin
        word = half_word[view];
        number = half_slice[view];
      end
      if (is_idle(word))
        continue;
      if (!dropping)
        return number;
      last = number;
      if (is_end_marker(word)) begin
        dropping = 0;
      end else if (cluster_seen && int'(word[3:0]) != drop_tag) begin
        return number;
      end else begin
        cluster_seen = 1;
        drop_tag = int'(word[3:0]);
      end
    end
    if (!dropping || cluster_seen)
      return last + 1;
    return last_sent_end[view] ? last_sent_slice[view] + 2 : last_sent_slice[view] + 1;
  endfunction

  // slice generators
  function automatic int random_charge();
    return rng.chance(10) ? rng.range(0, 2047) : rng.range(40, 700);
  endfunction

  // random values are drawn one statement at a time, since simulators order arguments differently
  function automatic void add_cluster(slice_plan plan, int view, int centroid);
    int width;
    int charge;
    width = rng.range(1, 15);
    charge = random_charge();
    plan.add(view, centroid, width, charge);
  endfunction

  // 64 u clusters with exactly 16 partners each, every pair inside a road
  function automatic slice_plan full_slice(int tag);
    slice_plan plan;
    int a;
    plan = new(tag);
    a = rng.range(800, 1200);
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 16; k++) begin
        add_cluster(plan, VIEW_U, a + 1000 * g + rng.range(0, 19));
        add_cluster(plan, VIEW_V, FULL_WINDOW_LO - a - 950 * g + rng.range(0, 19));
        add_cluster(plan, VIEW_X, FULL_WINDOW_LO + 50 * g - 6 + 3 * k + rng.range(-1, 1));
      end
    end
    foreach (plan.words[v])
      plan.words[v].shuffle(rng);
    return plan;
  endfunction

  // random clusters around the same window, at most 16 partners per u
  function automatic slice_plan typical_slice(int tag, int u_count, int v_count, int x_count);
    slice_plan plan;
    int u_centroid[$];
    int v_centroid[$];
    plan = new(tag);
    for (int j = 0; j < v_count; j++)
      v_centroid.push_back(rng.range(1400, 4800));
    for (int i = 0; i < u_count; i++) begin
      int c;
      int partners;
      do begin
        c = rng.range(800, 4200);
        partners = 0;
        foreach (v_centroid[j])
          if (c + v_centroid[j] >= FULL_WINDOW_LO && c + v_centroid[j] <= FULL_WINDOW_HI)
            partners++;
      end while (partners > 16);
      u_centroid.push_back(c);
    end
    for (int k = 0; k < x_count; k++) begin
      int c;
      int i;
      int j;
      c = rng.range(FULL_WINDOW_LO - 100, FULL_WINDOW_HI + 100);
      if (u_count > 0 && v_count > 0 && rng.chance(70)) begin
        repeat (20) begin
          i = rng.range(0, u_count - 1);
          j = rng.range(0, v_count - 1);
          if (u_centroid[i] + v_centroid[j] >= FULL_WINDOW_LO && u_centroid[i] + v_centroid[j] <= FULL_WINDOW_HI) begin
            c = u_centroid[i] + v_centroid[j] + rng.range(-10, 10);
            break;
          end
        end
      end
      add_cluster(plan, VIEW_X, c);
    end
    foreach (u_centroid[i])
      add_cluster(plan, VIEW_U, u_centroid[i]);
    foreach (v_centroid[j])
      add_cluster(plan, VIEW_V, v_centroid[j]);
    return plan;
  endfunction

  function automatic slice_plan empty_slice(int tag);
    slice_plan plan;
    plan = new(tag);
    return plan;
  endfunction

  // clusters anywhere, x clusters placed near the table prediction of random pairs
  function automatic slice_plan random_slice(int tag, int u_count, int v_count, int x_count, int spread);
    slice_plan plan;
    int u_centroid[$];
    int v_centroid[$];
    int base;
    plan = new(tag);
    base = rng.range(0, 8191 - spread);
    for (int i = 0; i < u_count; i++)
      u_centroid.push_back(rng.chance(5) ? rng.range(0, 8191) : base + rng.range(0, spread));
    base = rng.range(0, 8191 - spread);
    for (int j = 0; j < v_count; j++)
      v_centroid.push_back(rng.chance(5) ? rng.range(0, 8191) : base + rng.range(0, spread));
    for (int k = 0; k < x_count; k++) begin
      int c;
      c = rng.range(0, 8191);
      if (u_count > 0 && v_count > 0 && rng.chance(80)) begin
        int i;
        int j;
        logic [31:0] entry;
        i = rng.range(0, u_count - 1);
        j = rng.range(0, v_count - 1);
        entry = model.table_entry[{4'(u_centroid[i] >> 9), 4'(v_centroid[j] >> 9)}];
        c = predicted_x(entry, u_centroid[i], v_centroid[j]) + rng.range(-int'(entry[6:1]) - 2, int'(entry[6:1]) + 2);
        if (c < 0)
          c = rng.range(0, 3);
        if (c > 8191)
          c = 8191 - rng.range(0, 3);
      end
      add_cluster(plan, VIEW_X, c);
    end
    foreach (u_centroid[i])
      add_cluster(plan, VIEW_U, u_centroid[i]);
    foreach (v_centroid[j])
      add_cluster(plan, VIEW_V, v_centroid[j]);
    return plan;
  endfunction

  function automatic slice_plan typical_random(int tag, int low, int high);
    int u_count;
    int v_count;
    int x_count;
    u_count = rng.range(low, high);
    v_count = rng.range(low, high);
    x_count = rng.range(low, high);
    return typical_slice(tag, u_count, v_count, x_count);
  endfunction

  function automatic slice_plan random_sized(int tag, int high, int spread);
    int u_count;
    int v_count;
    int x_count;
    u_count = rng.range(0, high);
    v_count = rng.range(0, high);
    x_count = rng.range(0, high);
    return random_slice(tag, u_count, v_count, x_count, spread);
  endfunction

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(13.7);
        forever begin
          #(PCLK_PERIOD / 2.0);
          pclk = ~pclk;
        end
      end
      forever begin
        @(posedge clk);
        cycle++;
      end
    join_none
  endtask

  // how far the newest slice of a link lies past the last ended slice of the held links
  function automatic int held_lead(int view);
    int lead;
    lead = 0;
    foreach (link_hold[other])
      if (link_hold[other] && other != view && newest_slice[view] - last_ended[other] > lead)
        lead = newest_slice[view] - last_ended[other];
    return lead;
  endfunction

  // the same against every other link, and the link that gives it
  function automatic int free_lead(int view, output int from);
    int lead;
    lead = 0;
    from = view;
    foreach (last_ended[other])
      if (other != view && newest_slice[view] - last_ended[other] > lead) begin
        lead = newest_slice[view] - last_ended[other];
        from = other;
      end
    return lead;
  endfunction

  function automatic string closed_slots();
    return $sformatf("closed slots u %0d, v %0d, x %0d", model.ingress[VIEW_U].closed.size(),
                     model.ingress[VIEW_V].closed.size(), model.ingress[VIEW_X].closed.size());
  endfunction

  function automatic string held_links();
    string names;
    int count;
    names = "";
    count = 0;
    foreach (link_hold[v])
      if (link_hold[v]) begin
        names = count == 0 ? view_name(v) : {names, " and ", view_name(v)};
        count++;
      end
    return {"held ", names, count > 1 ? " links" : " link"};
  endfunction

  // newest and last ended slice of a link after a beat crosses
  task automatic track_position(int view, logic [63:0] beat, logic [63:0] numbers);
    // ready in a cycle follows from the position in the cycle before
    if (lead_watch && !link_hold[view] && held_lead(view) > LEAD_LIMIT - 2 && !lead_reported[view]) begin
      mismatch($sformatf("%s link took a beat with its newest slice %0d after the last ended slice of %s, ready must be 0 above %0d",
                         view_name(view), held_lead(view), held_links(), LEAD_LIMIT - 2));
      lead_reported[view] = 1;
    end
    if (limit_watch && !lead_reported[view]) begin
      int from;
      int lead;
      lead = free_lead(view, from);
      if (lead > LEAD_LIMIT - 2) begin
        mismatch($sformatf("%s link took a beat with its newest slice %0d, %0d after the last ended slice %0d of the %s link, with %s and ENABLE %0d, ready must be 0 above %0d",
                           view_name(view), newest_slice[view], lead, last_ended[from], view_name(from),
                           closed_slots(), ctrl_shadow[0], LEAD_LIMIT - 2));
        lead_reported[view] = 1;
      end
    end
    for (int half = 0; half < 2; half++) begin
      logic [31:0] word;
      int number;
      word = beat[32 * half +: 32];
      number = int'(numbers[32 * half +: 32]);
      if (is_idle(word))
        continue;
      position_state[view] = POSITION_KNOWN;
      newest_slice[view] = number;
      last_ended[view] = is_end_marker(word) ? number : number - 1;
      newest_tag[view] = word[3:0];
      ended_tag[view] = is_end_marker(word) ? word[3:0] : word[3:0] - 4'd1;
    end
  endtask

  // with the positions cleared, the first word that is not idle in the presented beat gives the slice before it
  function automatic void learn_position(int view, logic [63:0] beat, logic [63:0] numbers);
    for (int half = 0; half < 2; half++) begin
      logic [31:0] word;
      word = beat[32 * half +: 32];
      if (is_idle(word))
        continue;
      position_state[view] = POSITION_KNOWN;
      newest_slice[view] = int'(numbers[32 * half +: 32]) - 1;
      last_ended[view] = newest_slice[view];
      newest_tag[view] = word[3:0] - 4'd1;
      ended_tag[view] = newest_tag[view];
      return;
    end
  endfunction

  // room by the lead limit when no beat crossed in the cycle before
  function automatic bit lead_room(int view);
    foreach (ended_tag[other])
      if (other != view && newest_tag[view] - ended_tag[other] > 4'(LEAD_LIMIT - 2)
          && newest_tag[view] - ended_tag[other] < 4'd8)
        return 0;
    return 1;
  endfunction

  function automatic bit positions_known();
    foreach (position_state[v])
      if (position_state[v] != POSITION_KNOWN)
        return 0;
    return 1;
  endfunction

  // a link held by the lead limit as read from the tags, whatever the sender slices
  function automatic bit tag_held(int view);
    return !lead_room(view);
  endfunction

  // places once the beats of the cycle have crossed and the senders have queued their next beats
  task automatic run_position_check();
    forever begin
      int place[VIEWS];
      @(posedge clk);
      #(0.75 * DRIVE_DELAY);
      if (!position_checks || position_reported)
        continue;
      foreach (place[v])
        place[v] = link_place(v);
      foreach (place[view])
        foreach (place[other])
          if (!position_reported && place[view] > place[other] + LEAD_LIMIT) begin
            mismatch($sformatf("%s link at place %0d, %0d ahead of the %s link at %0d (the sender slice that would open the first slot if rst_n fell now)",
                               view_name(view), place[view], place[view] - place[other], view_name(other),
                               place[other]));
            position_reported = 1;
          end
    end
  endtask

  // link sender, holding valid and data until the transfer
  task automatic run_link(int view);
    forever begin
      bit moved;
      @(posedge clk);
      moved = 0;
      if (!rst_n && !presetn)
        position_state[view] = POSITION_CLEARED;
      if (link_valid(view) && link_ready(view)) begin
        transfers[view]++;
        if (!placed[view]) begin
          first_place[view] = link_place(view);
          placed[view] = 1;
        end
        track_position(view, link_data(view), beat_slices[view].pop());
        model.push_beat(view, link_data(view));
        void'(beats[view].pop());
        moved = 1;
      end else if (position_state[view] == POSITION_CLEARED && (rst_n || presetn) && link_valid(view)
                   && beat_slices[view].size() > 0) begin
        learn_position(view, link_data(view), beat_slices[view].front());
      end
      #(DRIVE_DELAY);
      if (moved || !link_valid(view)) begin
        if (beats[view].size() > 0 && !link_hold[view] && !link_random[view].chance(link_gap_percent[view]))
          drive_link_signals(view, 1, beats[view].front());
        else
          drive_link_signals(view, 0, {link_random[view].next(), link_random[view].next()});
      end
    end
  endtask

  // sender slice of a slot, from its closing end marker and the charge of its clusters, or from the charge alone
  // where a cluster of the next slice closed it
  function automatic int slot_source(slot s);
    int source;
    source = s.label;
    if (source < 0 && s.clusters.size() > 0)
      source = charge_of(s.clusters[0]);
    if (source < 0)
      return -1;
    foreach (s.clusters[n])
      if (charge_of(s.clusters[n]) != (source & 2047))
        return -1;
    return source;
  endfunction

  // the tag check drops the views that are behind, so the first slice after rst_n is the highest first slot
  function automatic int first_common_slice();
    int first;
    first = first_place[0];
    foreach (first_place[v])
      if (first_place[v] > first)
        first = first_place[v];
    return first;
  endfunction

  // after rst_n the first slice started is the highest of the links' first slots, and the later ones follow it in
  // order
  task automatic check_slice_source();
    int expected;
    int sources[VIEWS];
    started_slices++;
    foreach (sources[v])
      sources[v] = slot_source(model.last_started[v]);
    if (started_slices == 1)
      first_source = sources;
    if (!source_checks || source_reported)
      return;
    expected = first_common_slice() + started_slices - 1;
    if (sources[VIEW_U] != expected || sources[VIEW_V] != expected || sources[VIEW_X] != expected) begin
      mismatch($sformatf("slice %0d after rst_n formed from sender slices u %0d, v %0d, x %0d, expected %0d on every view",
                         started_slices, sources[VIEW_U], sources[VIEW_V], sources[VIEW_X], expected));
      source_reported = 1;
    end
  endtask

  task automatic take_output(logic [63:0] word);
    logic [63:0] expected;
    if (model.expected.size() == 0) begin
      if (!model.start_slice()) begin
        mismatch($sformatf("unexpected sp_data %h (%s), no slice is due", word, describe(word)));
        return;
      end
      check_slice_source();
    end
    expected = model.expected.pop_front();
    words_seen++;
    last_output_cycle = cycle;
    if (record_words)
      case_words.push_back(word);
    if (word !== expected)
      mismatch($sformatf("sp_data %h (%s), expected %h (%s)", word, describe(word), expected, describe(expected)));
    if (expected[38:27] == 0) begin
      eos_count++;
      eos_cycles.push_back(cycle);
    end
  endtask

  // output monitor and sp_ready driver
  task automatic run_output();
    bit pending;
    int pending_epoch;
    logic [63:0] held;
    pending = 0;
    pending_epoch = 0;
    held = 0;
    forever begin
      @(posedge clk);
      if (output_checks) begin
        if (pending && pending_epoch == core_resets && !(sp_valid === 1'b1 && sp_data === held))
          mismatch($sformatf("sp_valid or sp_data changed before the transfer (held %h, now valid %b data %h)", held, sp_valid, sp_data));
        if (sp_valid === 1'b1 && sp_ready)
          take_output(sp_data);
        else if (sp_valid !== 1'b0 && sp_valid !== 1'b1)
          mismatch("sp_valid is unknown");
        pending = sp_valid === 1'b1 && !sp_ready;
        pending_epoch = core_resets;
        held = sp_data;
      end
      #(DRIVE_DELAY);
      sp_ready = !sp_stall && (sp_ready_percent >= 100 || ready_random.chance(sp_ready_percent));
    end
  endtask

  // ready and sp_valid low from rst_n assertion until the third clk edge after release, and ready until the fourth,
  // or the first in test mode. a sample at an edge sees what the edge before left.
  task automatic check_core_outputs_low(string when);
    if (u_ready !== 1'b0 || v_ready !== 1'b0 || x_ready !== 1'b0 || sp_valid !== 1'b0)
      mismatch($sformatf("%s: u_ready %b v_ready %b x_ready %b sp_valid %b, expected all 0", when, u_ready, v_ready, x_ready, sp_valid));
  endtask

  function automatic string position_text(int view);
    string text;
    text = $sformatf("newest tag %0d, last ended tags", newest_tag[view]);
    foreach (ended_tag[other])
      if (other != view)
        text = {text, $sformatf(" %0d on %s", ended_tag[other], view_name(other))};
    return text;
  endfunction

  // after rst_n alone the kept positions decide ready at the rising edge. where the limit holds all three links,
  // each may go on, so none is judged.
  task automatic check_ready_rise(int rise_edge);
    bit all_held;
    all_held = 1;
    foreach (rise_expected[v])
      if (rise_expected[v])
        all_held = 0;
    if (all_held)
      return;
    rises_checked++;
    foreach (rise_expected[v]) begin
      if (!ready_kept_reported && link_ready(v) != rise_expected[v]) begin
        ready_kept_reported = 1;
        mismatch($sformatf("%s_ready %b after clk edge %0d from the rst_n release with the kept positions (%s), expected %0d",
                           view_name(v), link_ready(v), rise_edge, position_text(v), rise_expected[v]));
      end
    end
  endtask

  task automatic run_reset_watch();
    fork
      forever begin
        int rise_edge;
        @(posedge clk);
        rise_edge = test_mode ? 1 : 4;
        if (!rst_n && !presetn)
          joint_reset = 1;
        if (reset_checks && (!rst_n || (!test_mode && core_edges_after_release < 3)))
          check_core_outputs_low(rst_n ? "clk edge after rst_n release" : "clk edge in rst_n");
        else if (reset_checks && !ready_rise_reported && core_edges_after_release < rise_edge
                 && (u_ready !== 1'b0 || v_ready !== 1'b0 || x_ready !== 1'b0)) begin
          ready_rise_reported = 1;
          mismatch($sformatf("u_ready %b v_ready %b x_ready %b after clk edge %0d from the rst_n release, ready may rise at edge %0d at the earliest",
                             u_ready, v_ready, x_ready, core_edges_after_release, rise_edge));
        end else if (reset_checks && rise_traced && core_edges_after_release == rise_edge) begin
          check_ready_rise(rise_edge);
        end

        // no beat crosses before the rising edge, so the positions seen one edge ahead of it are those it uses
        if (rst_n && core_edges_after_release == rise_edge - 1) begin
          rise_traced = !joint_reset && positions_known();
          foreach (rise_expected[v])
            rise_expected[v] = lead_room(v);
        end
        if (rst_n && core_edges_after_release < 1000)
          core_edges_after_release++;
      end
      forever begin
        @(negedge rst_n);
        joint_reset = 0;
        rise_traced = 0;
        #(0.1);
        if (reset_checks)
          check_core_outputs_low("rst_n assertion");
      end
      forever begin
        @(posedge pclk or negedge presetn);
        #(0.1);
        if (reset_checks && !presetn && pready !== 1'b0)
          mismatch($sformatf("PREADY %b while presetn is low", pready));
      end
    join_none
  endtask

  // resets
  function automatic void core_reset_effects();
    core_resets++;
    core_edges_after_release = 0;
    model.reset_core();
    foreach (placed[v]) begin
      placed[v] = 0;
      first_source[v] = -1;
    end
    position_reported = 0;
    started_slices = 0;
    source_reported = 0;
    ctrl_shadow = 0;
    window_shadow = WINDOW_RESET;
    weights_shadow = WEIGHTS_RESET;
    eos_count = 0;
    eos_cycles.delete();
  endfunction

  function automatic void preset_effects();
    preset_events++;
    psel = 0;
    penable = 0;
  endfunction

  function automatic real reset_length();
    return (4.0 * period_ns > 4.0 * PCLK_PERIOD) ? 4.0 * period_ns : 4.0 * PCLK_PERIOD;
  endfunction

  task automatic pulse_core_reset(real length);
    rst_n = 0;
    core_reset_effects();
    #(length);
    rst_n = 1;
    core_edges_after_release = 0;
  endtask

  task automatic pulse_preset(real length);
    presetn = 0;
    preset_effects();
    #(length);
    presetn = 1;
    preset_release_time = $realtime;
  endtask

  task automatic pulse_both(real length, real gap, bit preset_first);
    rst_n = 0;
    presetn = 0;
    core_reset_effects();
    preset_effects();
    #(length);
    if (preset_first) begin
      presetn = 1;
      preset_release_time = $realtime;
      #(gap);
      rst_n = 1;
      core_edges_after_release = 0;
    end else begin
      rst_n = 1;
      core_edges_after_release = 0;
      #(gap);
      presetn = 1;
      preset_release_time = $realtime;
    end
  endtask

  // APB requester, one process for every access

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data, input bit immediate,
                            output logic [31:0] rdata, output logic error, output bit aborted);
    wait (!apb_active);
    apb_active = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_immediate = immediate;
    apb_requests++;
    wait (apb_answers == apb_requests);
    rdata = answer_data;
    error = answer_error;
    aborted = answer_aborted;
    apb_active = 0;
  endtask

  task automatic serve_apb();
    int epoch;
    int edges;
    epoch = preset_events;
    answer_data = 0;
    answer_error = 0;
    answer_aborted = 1;
    if (!request_immediate) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    if (!presetn || epoch != preset_events)
      return;
    paddr = request_address;
    pwrite = request_write;
    pwdata = request_data;
    psel = 1;
    penable = 0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    if (epoch != preset_events)
      return;
    penable = 1;
    edges = 0;
    forever begin
      @(posedge pclk);
      edges++;
      if (epoch != preset_events)
        return;
      if (pready === 1'b1)
        break;
      if (edges > 400) begin
        mismatch($sformatf("APB access to %h never completed", request_address));
        break;
      end
    end
    answer_aborted = 0;
    answer_data = prdata;
    answer_error = pslverr;
    apb_last_length = edges;
    apb_complete_time = $realtime;
    if (!test_mode && $realtime - preset_release_time <= 3.0 * PCLK_PERIOD)
      mismatch($sformatf("PREADY at %0t, within three pclk edges of the presetn release", $realtime));
    #(DRIVE_DELAY);
    if (epoch == preset_events) begin
      psel = 0;
      penable = 0;
    end
  endtask

  task automatic run_apb();
    forever begin
      wait (apb_requests != apb_answers);
      serve_apb();
      apb_answers = apb_requests;
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value, input bit expect_error = 0);
    logic error;
    bit aborted;
    apb_access(0, address, 0, 0, value, error, aborted);
    if (aborted)
      mismatch($sformatf("read of %h aborted", address));
    else if (error !== expect_error)
      mismatch($sformatf("read of %h: PSLVERR %b, expected %b", address, error, expect_error));
    else if (error && value !== 0)
      mismatch($sformatf("read of %h ended with PSLVERR but returned %h", address, value));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] value;
    logic error;
    bit aborted;
    apb_access(1, address, data, 0, value, error, aborted);
    if (aborted)
      mismatch($sformatf("write of %h to %h aborted", data, address));
    else if (error !== expect_error)
      mismatch($sformatf("write of %h to %h: PSLVERR %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what, bit expect_error = 0);
    logic [31:0] value;
    reg_read(address, value, expect_error);
    check_value(what, value, expect_error ? 32'd0 : expected);
  endtask

  task automatic set_enable(bit enable);
    reg_write(ADDR_CTRL, {31'd0, enable});
    ctrl_shadow = {31'd0, enable};
  endtask

  // guarded writes, accepted only while idle
  task automatic write_window(logic [31:0] value, bit expect_error = 0);
    reg_write(ADDR_WINDOW, value, expect_error);
    if (!expect_error) begin
      window_shadow = value & WINDOW_MASK;
      model.set_window(value);
    end
  endtask

  task automatic write_weights(logic [31:0] value, bit expect_error = 0);
    reg_write(ADDR_WEIGHTS, value, expect_error);
    if (!expect_error) begin
      weights_shadow = value & WEIGHTS_MASK;
      model.set_weights(value);
    end
  endtask

  task automatic write_table(int copy, int entry, logic [31:0] value, bit expect_error = 0);
    reg_write(table_address(copy, entry), value, expect_error);
    if (!expect_error) begin
      if (copy < 0) begin
        for (int n = 0; n < LANES; n++)
          table_shadow[n][entry] = value;
        model.table_entry[entry] = value;
      end else begin
        table_shadow[copy][entry] = value;
      end
    end
  endtask

  function automatic logic [31:0] window_value(int low, int high);
    return {2'd0, 14'(high), 2'd0, 14'(low)};
  endfunction

  function automatic logic [31:0] weights_value(int w_res, int w_chg, int q_exp);
    return {4'd0, 12'(q_exp), 8'(w_chg), 8'(w_res)};
  endfunction

  task automatic load_geometric_tables(int half_width);
    for (int e = 0; e < 256; e++)
      write_table(-1, e, geometric_entry(e, half_width));
  endtask

  task automatic load_random_tables(int valid_percent);
    for (int e = 0; e < 256; e++) begin
      int x0;
      int slope_u;
      int slope_v;
      int half_width;
      bit valid;
      x0 = rng.range(0, 8191);
      slope_u = rng.range(-32, 31);
      slope_v = rng.range(-32, 31);
      half_width = rng.range(0, 63);
      valid = rng.chance(valid_percent);
      write_table(-1, e, table_word(x0, slope_u, slope_v, half_width, valid));
    end
  endtask

  task automatic random_settings(int window_low, int window_high, int weight_high, int q_high);
    int low;
    int high;
    int w_res;
    int w_chg;
    int q_exp;
    low = rng.range(window_low, window_high);
    high = rng.range(window_high, 16383);
    w_res = rng.range(0, weight_high);
    w_chg = rng.range(0, weight_high);
    q_exp = rng.range(0, q_high);
    write_window(window_value(low, high));
    write_weights(weights_value(w_res, w_chg, q_exp));
  endtask

  task automatic check_table_copies(string what, int first = 0, int last = 255);
    logic [31:0] value;
    for (int e = first; e <= last; e++)
      for (int n = 0; n < LANES; n++) begin
        reg_read(table_address(n, e), value);
        check_value($sformatf("%s: TABLE_%0d entry %0d", what, n, e), value, table_shadow[n][e]);
      end
  endtask

  task automatic check_settings(string what);
    reg_expect(ADDR_CTRL, ctrl_shadow, {what, ": CTRL"});
    reg_expect(ADDR_WINDOW, window_shadow, {what, ": WINDOW"});
    reg_expect(ADDR_WEIGHTS, weights_shadow, {what, ": WEIGHTS"});
  endtask

  task automatic check_reset_values(string what);
    reg_expect(ADDR_CTRL, 0, {what, ": CTRL"});
    reg_expect(ADDR_STATUS, 0, {what, ": STATUS"});
    reg_expect(ADDR_WINDOW, WINDOW_RESET, {what, ": WINDOW"});
    reg_expect(ADDR_WEIGHTS, WEIGHTS_RESET, {what, ": WEIGHTS"});
    reg_expect(ADDR_PAIR_CYCLES, 0, {what, ": PAIR_CYCLES"});
    reg_expect(ADDR_SLICES, 0, {what, ": SLICES"});
    reg_expect(ADDR_DROPS, 0, {what, ": DROPS"});
    reg_expect(ADDR_ERRORS, 0, {what, ": ERRORS"});
    reg_expect(ADDR_CLEAR, 0, {what, ": CLEAR"});
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_links_empty();
    while (!links_empty() || u_valid || v_valid || x_valid)
      @(posedge clk);
    wait_clk(40);
  endtask

  // wait for empty links, a quiet output and BUSY clear
  task automatic drain();
    logic [31:0] status;
    bit saved_stall;
    int saved_percent;
    saved_stall = sp_stall;
    saved_percent = sp_ready_percent;
    sp_stall = 0;
    sp_ready_percent = 100;
    wait_links_empty();
    forever begin
      wait_clk(100);
      if (cycle - last_output_cycle < 100)
        continue;
      reg_read(ADDR_STATUS, status);
      if (status[0] == 0 && cycle - last_output_cycle >= 100)
        break;
    end
    wait_clk(20);
    sp_stall = saved_stall;
    sp_ready_percent = saved_percent;
  endtask

  // slice and counter bookkeeping once drained with ENABLE set
  task automatic check_quiescent(string what);
    logic [31:0] value;
    if (model.expected.size() != 0)
      mismatch($sformatf("%s: %0d words of a started slice never came out, next %h (%s)", what, model.expected.size(),
                         model.expected[0], describe(model.expected[0])));
    model.expected.delete();
    if (ctrl_shadow[0] && model.settle())
      mismatch($sformatf("%s: slice with tag %0d is due but never came out", what, model.ingress[0].closed[0].tag));
    reg_expect(ADDR_STATUS, 0, {what, ": STATUS"});
    reg_expect(ADDR_SLICES, 32'(eos_count & 16'hFFFF), {what, ": SLICES"});
    reg_expect(ADDR_DROPS, model.drops_register(), {what, ": DROPS"});
    reg_expect(ADDR_ERRORS, model.errors_register(), {what, ": ERRORS"});
    reg_read(ADDR_PAIR_CYCLES, value);
    if (value[31:16] != 0 || int'(value[15:0]) < model.pair_cycles_floor)
      mismatch($sformatf("%s: PAIR_CYCLES %0d, below the %0d cycles that the pairs need", what, value, model.pair_cycles_floor));
  endtask

  task automatic clear_counters();
    reg_write(ADDR_CLEAR, 1);
    model.clear_counters();
    eos_count = 0;
    eos_cycles.delete();
  endtask

  // power-up reset, reset values, tables and flush markers
  task automatic start_up();
    #(reset_length() + 7.3);
    presetn = 1;
    preset_release_time = $realtime;
    #(3.1);
    rst_n = 1;
    core_edges_after_release = 0;
    wait_clk(4);
    output_checks = 1;
    repeat (8) @(posedge pclk);
    check_reset_values("after power-up");
    load_geometric_tables(8);
    send_flush_markers(15);
  endtask

  // both resets stay high from time 0, so that the first resets meet the state that the simulator drew
  // (+verilator+rand+reset+2). each is held for exactly the minimum length.
  task automatic start_from_random();
    logic [31:0] value;
    logic error;
    bit aborted;
    wait_clk(rng.range(3, 20));
    #(real'(rng.range(0, 95)) / 10.0);
    case (start_mode)
      "both": pulse_both(reset_length(), 0.0, 0);
      "core": begin
        pulse_core_reset(reset_length());
        wait_clk(rng.range(4, 20));
        pulse_preset(reset_length());
      end
      "apb": begin
        pulse_preset(reset_length());
        wait_clk(rng.range(4, 20));
        pulse_core_reset(reset_length());
      end
      default: begin
        mismatch($sformatf("unknown start %s", start_mode));
        finish_run();
      end
    endcase

    // the APB slave was cleared before or with the clk domain, so the first access has a defined answer
    apb_access(0, ADDR_CTRL, 0, 1, value, error, aborted);
    if (aborted || value !== 0 || (start_mode == "core" && error !== 1'b0))
      mismatch($sformatf("first read after the %s start: PSLVERR %b data %h", start_mode, error, value));
    wait_clk(4);
    output_checks = 1;
    repeat (8) @(posedge pclk);
    check_reset_values({"after the ", start_mode, " start"});
    load_geometric_tables(8);
    send_flush_markers(15);
  endtask

  // slice mixes
  function automatic slice_plan mixed_slice(int tag, int full_percent, int empty_percent);
    int pick;
    pick = rng.range(0, 99);
    if (pick < full_percent)
      return full_slice(tag);
    if (pick < full_percent + empty_percent)
      return empty_slice(tag);
    if (rng.chance(30))
      return typical_slice(tag, 8, 8, 8);
    return typical_random(tag, 20, 64);
  endfunction

  task automatic wait_eos(int count);
    while (eos_count < count)
      @(posedge clk);
  endtask

  task automatic reconfigure(logic [31:0] window, logic [31:0] weights);
    write_window(window);
    write_weights(weights);
  endtask

  // background reader, which a reset may abort
  bit reader_stop;

  task automatic background_reader();
    logic [31:0] value;
    logic error;
    bit aborted;
    while (!reader_stop) begin
      apb_access(0, rng.chance(50) ? ADDR_SLICES : ADDR_STATUS, 0, 0, value, error, aborted);
      repeat (rng.range(0, 3)) @(posedge pclk);
    end
  endtask

  task automatic test_workload();
    logic [31:0] value;
    longint slice_cycles;
    int tag;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 900));
    set_enable(1);

    // steady state of back-to-back full slices
    for (tag = 0; tag < 12; tag++)
      send_plan(full_slice(tag));
    align_links();
    wait_eos(12);
    slice_cycles = (eos_cycles[11] - eos_cycles[3] + 4) / 8;

    // full-light-full, full-empty-full and typical slices
    send_plan(full_slice(tag++));
    send_plan(typical_slice(tag++, 8, 8, 8));
    send_plan(full_slice(tag++));
    send_plan(empty_slice(tag++));
    send_plan(full_slice(tag++));
    send_plan(typical_slice(tag++, 40, 48, 40));
    send_plan(typical_slice(tag++, 56, 60, 52));
    send_plan(full_slice(tag++));
    send_plan(typical_slice(tag++, 8, 8, 8));
    send_plan(full_slice(tag++));
    send_plan(empty_slice(tag++));
    send_plan(full_slice(tag++));
    send_plan(typical_slice(tag++, 32, 40, 36));
    send_plan(full_slice(tag++));
    align_links();
    drain();
    check_quiescent("workload");

    reg_read(ADDR_PAIR_CYCLES, value);
    $display("FIGURE pair_cycles %0d", value[15:0]);
    $display("FIGURE slice_cycles %0d", slice_cycles);
    if (value[15:0] > FULL_SLICE_CYCLES)
      mismatch($sformatf("PAIR_CYCLES %0d exceeds the %0d cycles of a full slice", value[15:0], FULL_SLICE_CYCLES));
  endtask

  task automatic test_backpressure();
    int tag;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 4, 600));
    set_enable(1);
    sp_ready_percent = 35;
    idle_percent = 10;
    foreach (link_gap_percent[v])
      link_gap_percent[v] = 20;

    for (tag = 0; tag < 12; tag++)
      send_plan(mixed_slice(tag, 25, 10));
    align_links();
    wait_eos(3);

    // output stalled long enough to fill the store and stop the links
    sp_stall = 1;
    wait_clk(3000);
    sp_stall = 0;
    sp_ready_percent = 10;
    for (; tag < 24; tag++)
      send_plan(mixed_slice(tag, 25, 10));
    align_links();
    wait_eos(14);
    sp_ready_percent = 70;
    drain();
    check_quiescent("output back-pressure");
  endtask

  // labelled slices carry their sender slice number in the charge of every cluster and in the centroid field of
  // the end marker. cluster k of u pairs with cluster k of v alone.
  function automatic void labelled_words(word_queue words, int view, int number, int clusters, bit marked = 1);
    for (int k = 0; k < clusters; k++) begin
      int centroid;
      case (view)
        VIEW_U: centroid = 1000 + 300 * k;
        VIEW_V: centroid = 4600 - 290 * k;
        default: centroid = 5600 + 10 * k;
      endcase
      words.push(64'(cluster_word(centroid, 1 + k % 15, number, number)));
    end
    if (marked)
      words.push(64'(end_marker(number) | {13'(number), 19'd0}));
  endfunction

  function automatic void send_labelled(int view, int number, int clusters);
    word_queue words;
    words = new();
    labelled_words(words, view, number, clusters);
    for (int n = 0; n < words.size(); n++)
      send_labelled_word(view, 32'(words.at(n)));
  endfunction

  // next beat of a link from its stream, topped up with labelled slices
  task automatic offer_beat(int view, word_queue stream, ref int number, input int cluster_low,
                            input int cluster_high);
    while (stream.size() < 2) begin
      int clusters;
      clusters = rng.range(cluster_low, cluster_high);
      labelled_words(stream, view, number, clusters);
      number++;
    end
    send_labelled_word(view, 32'(stream.pop()));
    send_labelled_word(view, 32'(stream.pop()));
  endtask

  // the links marked ahead send labelled slices while the others are held, one beat at a time so that valid stays
  // 1, until each has taken no beat for 200 cycles
  task automatic run_ahead(string what, bit ahead[VIEWS], word_queue streams[VIEWS], ref int numbers[VIEWS],
                           input int cluster_low, input int cluster_high);
    int count[VIEWS];
    longint moved[VIEWS];
    bit running;
    int number;
    foreach (link_hold[v])
      link_hold[v] = !ahead[v];
    foreach (lead_reported[v])
      lead_reported[v] = 0;
    lead_watch = 1;
    count = transfers;
    foreach (moved[v])
      moved[v] = cycle;
    running = 1;
    for (int waited = 0; running; waited++) begin
      if (waited == 10000) begin
        mismatch($sformatf("%s: links still taking beats after 10000 cycles", what));
        break;
      end
      @(posedge clk);
      #(DRIVE_DELAY / 2.0);
      running = 0;
      foreach (ahead[v]) begin
        if (!ahead[v])
          continue;
        if (transfers[v] != count[v]) begin
          count[v] = transfers[v];
          moved[v] = cycle;
        end
        if (cycle - moved[v] < 200)
          running = 1;
        // pass the slice number through a local. Verilator hands offer_beat a copy of an element of the ref
        // array that is written back but never loaded, so the slices would be numbered from 0.
        if (beats_queued(v) == 0) begin
          number = numbers[v];
          offer_beat(v, streams[v], number, cluster_low, cluster_high);
          numbers[v] = number;
        end
      end
    end
    lead_watch = 0;

    // ready stays 1 while a link is LEAD_LIMIT - 2 slices ahead or less, so it stops 5 or 6 slices ahead
    foreach (ahead[v]) begin
      if (!ahead[v])
        continue;
      $display("%s: %s link stopped %0d slices ahead of %s", what, view_name(v), held_lead(v), held_links());
      if (held_lead(v) < LEAD_LIMIT - 1)
        mismatch($sformatf("%s: %s link stopped %0d slices ahead of %s, ready must stay 1 up to %0d",
                           what, view_name(v), held_lead(v), held_links(), LEAD_LIMIT - 2));
    end
  endtask

  task automatic run_u_ahead(string what, word_queue stream, ref int number, input int cluster_low,
                             input int cluster_high);
    bit ahead[VIEWS];
    word_queue streams[VIEWS];
    int numbers[VIEWS];
    foreach (ahead[v])
      ahead[v] = v == VIEW_U;
    streams[VIEW_U] = stream;
    numbers[VIEW_U] = number;
    run_ahead(what, ahead, streams, numbers, cluster_low, cluster_high);
    number = numbers[VIEW_U];
  endtask

  // the links marked ahead run until the lead limit stops them, and the held links then send the same slices
  task automatic lead_limit_case(string what, bit ahead[VIEWS], int clusters, ref int tag);
    word_queue streams[VIEWS];
    int numbers[VIEWS];
    int first;
    int last;
    first = tag;
    foreach (streams[v]) begin
      streams[v] = new();
      numbers[v] = tag;
    end
    run_ahead(what, ahead, streams, numbers, clusters, clusters);

    // up to the last slice that any link began
    last = first;
    foreach (numbers[v])
      if (ahead[v] && numbers[v] > last)
        last = numbers[v];
    foreach (link_hold[v])
      link_hold[v] = 0;
    foreach (streams[v]) begin
      while (streams[v].size() > 0)
        send_labelled_word(v, 32'(streams[v].pop()));
      for (int n = ahead[v] ? numbers[v] : first; n < last; n++)
        send_labelled(v, n, ahead[v] ? clusters : 2);
    end
    tag = last;
    align_links();
    drain();
    check_quiescent(what);
  endtask

  // waits for the links to empty, and takes back the beats of a link that stays stopped
  task automatic settle_links(string what, int limit);
    int waited;
    waited = 0;
    while ((!links_empty() || u_valid || v_valid || x_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited < limit)
      return;
    mismatch($sformatf("%s: links stopped for %0d cycles with %0d, %0d and %0d beats left on u, v and x", what, limit,
                       beats[VIEW_U].size(), beats[VIEW_V].size(), beats[VIEW_X].size()));
    #(DRIVE_DELAY + 0.5);
    foreach (beats[v])
      take_back(v);
  endtask

  task automatic take_back(int view);
    beats[view].clear();
    beat_slices[view].clear();
    half_full[view] = 0;
    drive_link_signals(view, 0, 0);
  endtask

  // both resets clear the positions as at power-up, which frees links that rst_n alone would leave stopped
  task automatic restart_links(logic [31:0] weights);
    pulse_both(reset_length(), 0.0, 0);
    repeat (8) @(posedge pclk);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights);
    set_enable(1);
    send_flush_markers(15);
  endtask

  // rst_n, the registers set again and 6 to 20 slices on all three links, drained
  task automatic align_views(string what, output int held);
    wait_links_empty();
    pulse_core_reset(reset_length());
    repeat (8) @(posedge pclk);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 2, 500));
    set_enable(1);
    send_flush_markers(15);
    held = rng.range(6, 20);
    for (int n = 0; n < held; n++)
      foreach (beats[v])
        send_labelled(v, n, 2);
    align_links();
    drain();
    check_quiescent({what, ", before rst_n"});
  endtask

  task automatic restart_after_reset();
    repeat (8) @(posedge pclk);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 2, 500));
    set_enable(1);
  endtask

  // every link goes on with its own sequence up to the last slice, u with the rest of its stream first
  function automatic void go_on(word_queue stream, int u_from, int u_clusters, int v_from, int last);
    link_hold[VIEW_V] = 0;
    link_hold[VIEW_X] = 0;
    while (stream.size() > 0)
      send_labelled_word(VIEW_U, 32'(stream.pop()));
    for (int n = u_from; n <= last; n++)
      send_labelled(VIEW_U, n, u_clusters);
    for (int n = v_from; n <= last; n++) begin
      send_labelled(VIEW_V, n, 2);
      send_labelled(VIEW_X, n, 2);
    end
    align_links();
  endfunction

  // drops, slice sources and every sender slice up to the last one out, once the links have settled
  task automatic judge_reset(string what, int last);
    logic [31:0] drops;
    int first_common;
    int expected;
    settle_links(what, 10000);
    drain();
    source_checks = 0;

    reg_read(ADDR_DROPS, drops);
    if (drops[7:0] > LEAD_LIMIT || drops[15:8] > LEAD_LIMIT || drops[23:16] > LEAD_LIMIT)
      mismatch($sformatf("%s: DROPS u %0d, v %0d, x %0d after rst_n, above %0d", what, drops[7:0], drops[15:8],
                         drops[23:16], LEAD_LIMIT));
    foreach (placed[v])
      if (!placed[v])
        mismatch($sformatf("%s: %s link took no beat after rst_n", what, view_name(v)));
    first_common = first_common_slice();
    expected = last - first_common + 1;
    $display("%s: first slots from sender slices u %0d, v %0d, x %0d, first slice from u %0d, v %0d, x %0d, DROPS u %0d, v %0d, x %0d, %0d of %0d slices out",
             what, first_place[VIEW_U], first_place[VIEW_V], first_place[VIEW_X], first_source[VIEW_U],
             first_source[VIEW_V], first_source[VIEW_X], drops[7:0], drops[15:8], drops[23:16], eos_count, expected);
    if (eos_count != expected)
      mismatch($sformatf("%s: %0d slices out after rst_n, of the %0d sender slices %0d to %0d from the highest first slot on",
                         what, eos_count, expected, first_common, last));
    check_quiescent({what, ", after rst_n"});
  endtask

  // u ahead of held v and x links, then rst_n, after which each link goes on with its own sequence
  task automatic lead_reset(string what, int cluster_low, int cluster_high);
    word_queue stream;
    int held;
    int number;
    int last;

    align_views(what, held);
    stream = new();
    number = held;
    run_u_ahead(what, stream, number, cluster_low, cluster_high);

    #(3.3);
    pulse_core_reset(reset_length());
    restart_after_reset();
    source_checks = 1;
    last = held + 40;
    go_on(stream, number, 2, held, last);
    judge_reset(what, last);
  endtask

  // u ahead of held v and x links, then two rst_n with no slice started between them. u offers its next beats
  // throughout, and v and x send nothing until the second rst_n has been released.
  task automatic reset_twice(string what, int clusters);
    word_queue stream;
    int held;
    int number;
    int last;
    bit setting;

    align_views(what, held);
    stream = new();
    number = held;
    run_u_ahead(what, stream, number, clusters, clusters);

    repeat (2) begin
      #(3.3);
      pulse_core_reset(reset_length());
      setting = 1;
      fork
        begin
          restart_after_reset();
          wait_clk(100);
          setting = 0;
        end
        while (setting) begin
          @(posedge clk);
          #(DRIVE_DELAY / 2.0);
          if (beats_queued(VIEW_U) == 0)
            offer_beat(VIEW_U, stream, number, clusters, clusters);
        end
      join
    end
    source_checks = 1;
    last = held + 40;
    go_on(stream, number, 2, held, last);
    judge_reset(what, last);
  endtask

  // u sends 10 slices of one cluster without end markers, so that the cluster of each next slice closes the slot,
  // and then slices with end markers. v and x hold the same slices with their end markers.
  task automatic reset_after_clusters(string what);
    word_queue stream;
    int held;
    int number;
    int last;

    align_views(what, held);
    link_hold[VIEW_V] = 1;
    link_hold[VIEW_X] = 1;
    last = held + 40;
    for (int n = held; n <= last; n++) begin
      send_labelled(VIEW_V, n, 1);
      send_labelled(VIEW_X, n, 1);
    end
    align_links();
    stream = new();
    for (int n = held; n < held + 10; n++)
      labelled_words(stream, VIEW_U, n, 1, 0);
    number = held + 10;
    run_u_ahead(what, stream, number, 1, 1);

    #(3.3);
    pulse_core_reset(reset_length());
    restart_after_reset();
    source_checks = 1;
    go_on(stream, number, 1, last + 1, last);
    judge_reset(what, last);
  endtask

  // first slice that the tag check starts after a rst_n, judged from the slots that the links delivered
  task automatic judge_first_start(string what, slot first[VIEWS], int drops_ahead[VIEWS]);
    int expected;
    int sources[VIEWS];
    if (drops_ahead[VIEW_U] > LEAD_LIMIT || drops_ahead[VIEW_V] > LEAD_LIMIT || drops_ahead[VIEW_X] > LEAD_LIMIT)
      mismatch($sformatf("%s: %0d, %0d and %0d slots of u, v and x dropped ahead of the first start, above %0d", what,
                         drops_ahead[VIEW_U], drops_ahead[VIEW_V], drops_ahead[VIEW_X], LEAD_LIMIT));
    expected = first_common_slice();
    foreach (sources[v])
      sources[v] = slot_source(first[v]);
    if (sources[VIEW_U] != expected || sources[VIEW_V] != expected || sources[VIEW_X] != expected)
      mismatch($sformatf("%s: first slice formed from sender slices u %0d, v %0d, x %0d, expected %0d on every view",
                         what, sources[VIEW_U], sources[VIEW_V], sources[VIEW_X], expected));
    $display("%s: first slots from sender slices u %0d, v %0d, x %0d, first slice from u %0d, v %0d, x %0d, %0d, %0d and %0d slots dropped ahead of it",
             what, first_place[VIEW_U], first_place[VIEW_V], first_place[VIEW_X], sources[VIEW_U], sources[VIEW_V],
             sources[VIEW_X], drops_ahead[VIEW_U], drops_ahead[VIEW_V], drops_ahead[VIEW_X]);
  endtask

  // registers set again after rst_n, and ENABLE written so that it takes effect about 150 cycles after the release
  task automatic enable_late(longint released);
    repeat (8) @(posedge pclk);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 2, 500));
    while (cycle - released < 140)
      @(posedge clk);
    set_enable(1);
  endtask

  // u 4 slices ahead at rst_n while v and x are inside a slice, with every link going on while ENABLE is 0.
  // a second rst_n then falls just after the first start.
  task automatic reset_before_enable(string what);
    word_queue rest[VIEWS];
    slot first[VIEWS];
    int drops_ahead[VIEWS];
    int held;
    int cut;
    int last;
    longint released;

    align_views(what, held);

    // v and x stop halfway through slice cut, u has sent the 4 slices after it
    cut = held + 3;
    for (int n = held; n < cut; n++) begin
      send_labelled(VIEW_V, n, 63);
      send_labelled(VIEW_X, n, 63);
    end
    for (int n = held; n < cut + 4; n++)
      send_labelled(VIEW_U, n, 1);
    foreach (rest[v]) begin
      rest[v] = new();
      if (v != VIEW_U) begin
        labelled_words(rest[v], v, cut, 63);
        repeat (32)
          send_labelled_word(v, 32'(rest[v].pop()));
      end
    end
    drain();
    check_quiescent({what, ", u ahead"});

    // first rst_n, the links running while ENABLE is 0
    #(3.3);
    pulse_core_reset(reset_length());
    released = cycle;
    source_checks = 1;
    last = cut + 24;
    foreach (rest[v])
      while (rest[v].size() > 0)
        send_labelled_word(v, 32'(rest[v].pop()));
    for (int n = cut + 1; n <= last; n++) begin
      send_labelled(VIEW_V, n, 63);
      send_labelled(VIEW_X, n, 63);
    end
    for (int n = cut + 4; n <= last; n++)
      send_labelled(VIEW_U, n, 1);
    align_links();
    enable_late(released);

    // the design starts a slice 4 cycles after the beat that closes its last slot, so the second rst_n falls 14
    // cycles after that beat. the slice never reaches the output, so it is judged from the model's tag check.
    for (int waited = 0; !model.next_start(first, drops_ahead); waited++) begin
      if (waited == 2000) begin
        mismatch($sformatf("%s: no slice can start 2000 cycles after ENABLE was set", what));
        break;
      end
      @(posedge clk);
    end
    wait_clk(14);
    if (model.next_start(first, drops_ahead))
      judge_first_start({what, ", first rst_n"}, first, drops_ahead);

    #(2.1);
    pulse_core_reset(reset_length());
    released = cycle;
    enable_late(released);
    judge_reset({what, ", second rst_n"}, last);
  endtask

  // one source for all three senders, as a readout that throttles on its fullest buffer
  int source_next;
  int source_last;
  bit source_running;

  function automatic int words_held(int view);
    return 2 * beats[view].size() + int'(half_full[view]);
  endfunction

  task automatic run_source();
    while (source_running) begin
      @(posedge clk);
      #(DRIVE_DELAY / 2.0);
      if (source_next > source_last || words_held(VIEW_U) >= 60 || words_held(VIEW_V) >= 60
          || words_held(VIEW_X) >= 60)
        continue;
      send_labelled(VIEW_U, source_next, rng.range(16, 20));
      send_labelled(VIEW_V, source_next, rng.range(10, 14));
      send_labelled(VIEW_X, source_next, rng.range(16, 20));
      align_links();
      source_next++;
    end
  endtask

  // the source hands each slice to u, v and x at once, while each holds fewer than 60 words, and every sender
  // presents a beat whenever it holds one. x presents a beat in about one cycle of seven, so v sends all it holds
  // and waits with valid at 0 while x still holds slices that v has sent. rst_n then falls, and x presents a beat
  // in every cycle.
  task automatic reset_while_source_waits(string what);
    int held;
    int v_waiting;
    int first_after;
    int rises_before;
    bit reached;
    longint enabled;

    align_views(what, held);
    source_next = held;
    source_last = held + 1000;
    source_running = 1;
    link_gap_percent[VIEW_X] = 86;
    fork
      run_source();
    join_none

    // u mid-slice, v empty for two cycles and the source waiting on x
    reached = 0;
    v_waiting = 0;
    for (int waited = 0; waited < 20000 && !reached; waited++) begin
      @(posedge clk);
      #(DRIVE_DELAY + 0.2);
      v_waiting = (words_held(VIEW_V) == 0 && !v_valid) ? v_waiting + 1 : 0;
      reached = source_next - held >= 6 && v_waiting >= 2 && words_held(VIEW_X) > 60 && u_valid;
    end
    if (!reached) begin
      mismatch($sformatf("%s: v never waited with x holding more than 60 words in 20000 cycles", what));
      source_running = 0;
      link_gap_percent[VIEW_X] = 0;
      settle_links(what, 10000);
      return;
    end
    $display("%s: at rst_n the source has handed slices %0d to %0d, u holds %0d words, v none, x %0d, newest slices u %0d, v %0d, x %0d, last ended u %0d, v %0d, x %0d",
             what, held, source_next - 1, words_held(VIEW_U), words_held(VIEW_X), newest_slice[VIEW_U],
             newest_slice[VIEW_V], newest_slice[VIEW_X], last_ended[VIEW_U], last_ended[VIEW_V], last_ended[VIEW_X]);
    if (newest_slice[VIEW_V] != source_next - 1 || last_ended[VIEW_V] != source_next - 1)
      mismatch($sformatf("%s: v waits at newest slice %0d, last ended %0d, not at the last slice handed, %0d", what,
                         newest_slice[VIEW_V], last_ended[VIEW_V], source_next - 1));

    first_after = source_next;
    source_last = source_next + 11;
    rises_before = rises_checked;
    pulse_core_reset(reset_length());
    link_gap_percent[VIEW_X] = 0;
    restart_after_reset();
    enabled = cycle;
    source_checks = 1;
    if (rises_checked == rises_before)
      mismatch($sformatf("%s: ready at the fourth clk edge after rst_n was not judged, the positions being untraced or all held", what));

    // a stopped former would hold the source for good
    while (eos_count == 0 && cycle - enabled < 5000)
      @(posedge clk);
    if (eos_count == 0) begin
      mismatch($sformatf("%s: no slice out within 5000 clk cycles of the ENABLE write, %0d, %0d and %0d beats left on u, v and x, ready %b %b %b",
                         what, beats[VIEW_U].size(), beats[VIEW_V].size(), beats[VIEW_X].size(), u_ready, v_ready,
                         x_ready));
      source_last = source_next - 1;
    end
    while (source_next <= source_last && cycle - enabled < 20000)
      @(posedge clk);
    if (source_next <= source_last) begin
      mismatch($sformatf("%s: the source handed %0d of the 12 slices after rst_n in 20000 cycles", what,
                         source_next - first_after));
      source_last = source_next - 1;
    end
    source_running = 0;
    judge_reset(what, source_next - 1);
  endtask

  // u ahead of held v and x links at two end markers a beat, then both resets. the senders start again as at
  // power-up, u's beats are taken back, and every link presents slice N + 1 alone, so that a position left from
  // before the resets would hold u 5 slices past v and x for good.
  task automatic both_resets_while_ahead(string what);
    word_queue stream;
    int held;
    int number;
    int last;
    int start_transfers[VIEWS];
    int expected_transfers[VIEWS];
    longint released;

    align_views(what, held);
    stream = new();
    number = held;
    run_u_ahead(what, stream, number, 0, 0);

    #(3.3);
    fork
      pulse_both(reset_length(), 0.0, 0);
      begin
        #(reset_length() / 2.0);
        take_back(VIEW_U);
        foreach (link_hold[v])
          link_hold[v] = 0;
        foreach (beats[v])
          send_labelled(v, held, 2);
        align_links();
        start_transfers = transfers;
        foreach (expected_transfers[v])
          expected_transfers[v] = transfers[v] + beats_queued(v);
      end
    join
    released = cycle;
    restart_after_reset();
    while ((transfers[VIEW_U] < expected_transfers[VIEW_U] || transfers[VIEW_V] < expected_transfers[VIEW_V]
            || transfers[VIEW_X] < expected_transfers[VIEW_X]) && cycle - released < 2000)
      @(posedge clk);
    foreach (expected_transfers[v])
      if (transfers[v] < expected_transfers[v])
        mismatch($sformatf("%s: %s link took %0d of its %0d beats of slice %0d in 2000 cycles after the release, though the cleared positions give it room (newest slice %0d, last ended slices %0d, %0d and %0d on u, v and x)",
                           what, view_name(v), transfers[v] - start_transfers[v], expected_transfers[v] - start_transfers[v], held,
                           newest_slice[v], last_ended[VIEW_U], last_ended[VIEW_V], last_ended[VIEW_X]));

    source_checks = 1;
    last = held + 40;
    for (int n = held + 1; n <= last; n++)
      foreach (beats[v])
        send_labelled(v, n, 2);
    align_links();
    judge_reset(what, last);
  endtask

  // after both resets with ENABLE at 0, u and x present slice 1 of 7 clusters and v slice 7, the 6 slices that
  // the clear of the positions allows. u and x fill their queues and stop on slice 18 while the lead limit holds v
  // at 22. every view then holds closed slots, so the full queues of u and x must not release v. a rst_n then
  // keeps the positions, and the slices after it are judged as after the other cases.
  task automatic full_queues_while_disabled(string what, int v_clusters);
    int last;
    int count[VIEWS];
    int from;
    int place[VIEWS];
    longint moved;
    longint released;

    wait_links_empty();
    last = 40;
    #(3.3);
    fork
      pulse_both(reset_length(), 0.0, 0);
      begin
        #(reset_length() / 2.0);
        foreach (link_hold[v])
          link_hold[v] = 0;
        for (int n = 1; n <= last; n++) begin
          send_labelled(VIEW_U, n, 7);
          send_labelled(VIEW_X, n, 7);
        end
        for (int n = 7; n <= last; n++)
          send_labelled(VIEW_V, n, v_clusters);
        align_links();
      end
    join
    foreach (lead_reported[v])
      lead_reported[v] = 0;
    limit_watch = 1;
    repeat (8) @(posedge pclk);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 2, 500));

    // until no link has taken a beat for 200 cycles
    released = cycle;
    count = transfers;
    moved = cycle;
    while (cycle - moved < 200) begin
      if (cycle - released >= 10000) begin
        mismatch($sformatf("%s: links still taking beats 10000 cycles after the release with ENABLE 0", what));
        break;
      end
      @(posedge clk);
      #(DRIVE_DELAY / 2.0);
      if (transfers != count) begin
        count = transfers;
        moved = cycle;
      end
    end
    foreach (place[v])
      place[v] = link_place(v);
    $display("%s: links stopped with the newest slices u %0d, v %0d, x %0d, last ended u %0d, v %0d, x %0d, %s, places u %0d, v %0d, x %0d",
             what, newest_slice[VIEW_U], newest_slice[VIEW_V], newest_slice[VIEW_X], last_ended[VIEW_U],
             last_ended[VIEW_V], last_ended[VIEW_X], closed_slots(), place[VIEW_U], place[VIEW_V], place[VIEW_X]);
    if (model.ingress[VIEW_U].closed.size() != QUEUE_SLOTS || model.ingress[VIEW_X].closed.size() != QUEUE_SLOTS)
      mismatch($sformatf("%s: u and x stopped with %s, expected %0d on each", what, closed_slots(), QUEUE_SLOTS));
    if (free_lead(VIEW_V, from) < LEAD_LIMIT - 1)
      mismatch($sformatf("%s: v link stopped %0d slices after the last ended slice of the %s link, ready must stay 1 up to %0d",
                         what, free_lead(VIEW_V, from), view_name(from), LEAD_LIMIT - 2));

    // rst_n keeps the positions
    #(3.3);
    pulse_core_reset(reset_length());
    restart_after_reset();
    source_checks = 1;
    judge_reset(what, last);
    limit_watch = 0;
  endtask

  task automatic test_queue();
    slice_plan plan;
    int tag;
    int mark[VIEWS];
    bit ahead[VIEWS];
    position_checks = 1;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 2, 500));
    set_enable(1);

    // overflow beyond 64 clusters
    send_plan(typical_slice(0, 70, 20, 20));
    send_plan(typical_slice(1, 20, 66, 30));
    send_plan(typical_slice(2, 30, 30, 100));
    send_plan(typical_slice(3, 65, 80, 64));
    send_plan(typical_slice(4, 64, 64, 64));

    // empty slices, whole and per view
    send_plan(empty_slice(5));
    plan = typical_slice(6, 0, 20, 20);
    send_plan(plan);
    plan = typical_slice(7, 20, 0, 20);
    send_plan(plan);
    plan = typical_slice(8, 20, 20, 0);
    send_plan(plan);
    plan = typical_slice(9, 0, 0, 10);
    send_plan(plan);
    send_plan(empty_slice(10));
    align_links();
    drain();
    check_quiescent("overflow and empty slices");

    // queue full while the former is disabled
    set_enable(0);
    tag = 11;
    for (int n = 0; n < 16; n++)
      send_plan(typical_random(tag++, 4, 12));
    align_links();
    foreach (mark[v])
      mark[v] = transfers[v] + beats_queued(v);
    for (int n = 0; n < 4; n++)
      send_plan(typical_slice(tag++, 12, 12, 12));
    align_links();
    wait_clk(3000);
    foreach (mark[v]) begin
      if (transfers[v] < mark[v])
        mismatch($sformatf("view %0d took %0d beats while disabled, fewer than the %0d of 16 slices", v, transfers[v], mark[v]));
      if (beats_queued(v) == 0)
        mismatch($sformatf("view %0d took every beat of 20 slices into a 16-slot queue", v));
    end
    set_enable(1);
    drain();
    check_quiescent("queue full");

    // lead limit, u ahead of held v and x links
    foreach (ahead[v])
      ahead[v] = v == VIEW_U;
    lead_limit_case("lead limit, one end marker a beat", ahead, 1, tag);
    lead_limit_case("lead limit, two end markers a beat", ahead, 0, tag);

    // v and x ahead together of a held u link
    foreach (ahead[v])
      ahead[v] = v != VIEW_U;
    lead_limit_case("lead limit on v and x, one end marker a beat", ahead, 1, tag);
    lead_limit_case("lead limit on v and x, two end markers a beat", ahead, 0, tag);

    // rst_n while u is ahead
    lead_reset("rst_n after two end markers a beat", 0, 0);
    lead_reset("rst_n after one cluster and one end marker a beat", 1, 1);
    lead_reset("rst_n after slices of up to 12 clusters", 0, 12);
    reset_before_enable("rst_n before ENABLE and again after the first start");
    reset_twice("two rst_n with u ahead, two end markers a beat", 0);
    reset_twice("two rst_n with u ahead, one cluster and one end marker a beat", 1);
    reset_after_clusters("rst_n after slots closed by a cluster of a new tag");
    reset_while_source_waits("rst_n while the source waits on a slow x link");
    both_resets_while_ahead("both resets with u ahead and its beats taken back");
    full_queues_while_disabled("full u and x queues with ENABLE 0, v of one cluster", 1);
    full_queues_while_disabled("full u and x queues with ENABLE 0, v of empty slices", 0);
    full_queues_while_disabled("full u and x queues with ENABLE 0, v of two clusters", 2);
    full_queues_while_disabled("full u and x queues with ENABLE 0, v of three clusters", 3);
  endtask

  // slices of one cluster and an end marker, one a beat. v stops after two beats while u and x run on to the lead
  // limit, and u's end marker of slice first + 8 carries the tag of first + 15. once v goes on, the positions read
  // from the tags hold u on x, x on v and v on u.
  task automatic wrong_tag_round(string what, int first);
    word_queue words;
    logic [31:0] marker;
    logic [31:0] drops;
    int last;
    int slices_before;
    int start_transfers[VIEWS];
    int expected_transfers[VIEWS];
    longint resumed;
    longint held_cycle;
    bit settled;
    bit stopped;

    last = first + 31;
    slices_before = eos_count;
    start_transfers = transfers;

    // every slice of the case is formed from one sender slice on all three views, in order from the first
    foreach (first_place[v])
      first_place[v] = first;
    started_slices = 0;
    source_reported = 0;
    source_checks = 1;

    for (int n = first; n <= last; n++) begin
      send_labelled(VIEW_X, n, 1);
      if (n != first + 8) begin
        send_labelled(VIEW_U, n, 1);
        continue;
      end
      words = new();
      labelled_words(words, VIEW_U, n, 1);
      marker = 32'(words.at(1));
      marker[3:0] = 4'(n + 7);
      send_labelled_word(VIEW_U, 32'(words.at(0)));
      send_labelled_word(VIEW_U, marker);
    end
    send_labelled(VIEW_V, first, 1);
    send_labelled(VIEW_V, first + 1, 1);
    wait_clk(400);
    $display("%s: %0d, %0d and %0d beats taken on u, v and x before v goes on", what,
             transfers[VIEW_U] - start_transfers[VIEW_U], transfers[VIEW_V] - start_transfers[VIEW_V],
             transfers[VIEW_X] - start_transfers[VIEW_X]);

    for (int n = first + 2; n <= last; n++)
      send_labelled(VIEW_V, n, 1);
    foreach (expected_transfers[v])
      expected_transfers[v] = transfers[v] + beats_queued(v);
    resumed = cycle;
    held_cycle = -1;
    settled = 0;
    fork
      begin
        settle_links(what, 5000);
        settled = 1;
      end
      while (!settled) begin
        @(posedge clk);
        #(0.75 * DRIVE_DELAY);
        if (held_cycle < 0 && tag_held(VIEW_U) && tag_held(VIEW_V) && tag_held(VIEW_X))
          held_cycle = cycle;
      end
    join
    if (held_cycle < 0)
      mismatch($sformatf("%s: the tags never held all three links at once", what));
    else
      $display("%s: the tags held all three links at once %0d cycles after v went on", what, held_cycle - resumed);
    stopped = 0;
    foreach (expected_transfers[v])
      if (transfers[v] < expected_transfers[v])
        stopped = 1;
    if (!stopped)
      $display("%s: every link took its last beat %0d cycles after v went on", what, cycle - resumed);
    drain();
    source_checks = 0;

    reg_read(ADDR_DROPS, drops);
    $display("%s: %0d of %0d slices out, DROPS u %0d, v %0d, x %0d", what, eos_count - slices_before,
             last - first + 1, drops[7:0], drops[15:8], drops[23:16]);
    if (eos_count - slices_before != last - first + 1)
      mismatch($sformatf("%s: %0d slices out, of the %0d sender slices %0d to %0d", what, eos_count - slices_before,
                         last - first + 1, first, last));
    check_quiescent(what);

    // stopped links stay stopped, so the rest of the run starts again from both resets
    if (stopped) begin
      $display("%s: links stopped with the newest sender slices u %0d, v %0d, x %0d, read as tags %0d, %0d and %0d",
               what, newest_slice[VIEW_U], newest_slice[VIEW_V], newest_slice[VIEW_X], newest_tag[VIEW_U],
               newest_tag[VIEW_V], newest_tag[VIEW_X]);
      restart_links(weights_value(16, 4, 600));
    end
  endtask

  // after slice first, v fills its queue with 16 lone slots of that slice and takes the first two beats of the
  // next one into its skid buffer, while u and x send nothing, so the tag check has nothing to compare. u and x then
  // go on from first + 7, so that the lead limit holds them on v's last ended slice while v is stopped by its full
  // queue. v goes on with its own later slices once it can.
  task automatic full_queue_behind(string what, int first);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int last;
    int slices_before;
    int start_transfers[VIEWS];
    int expected_transfers[VIEWS];
    int expected_drops[VIEWS];
    longint resumed;
    longint settled;
    bit stopped;

    last = first + 15;
    foreach (beats[v])
      send_labelled(v, first, 8);
    align_links();
    drain();
    check_quiescent({what, ", slice before"});
    reg_read(ADDR_DROPS, drops_before);
    slices_before = eos_count;

    // 16 closed slots and two beats in the skid buffer
    start_transfers = transfers;
    repeat (QUEUE_SLOTS)
      send_labelled(VIEW_V, first, 1);
    send_labelled(VIEW_V, first + 1, 8);
    align_links();
    wait_clk(200);
    if (transfers[VIEW_V] - start_transfers[VIEW_V] != QUEUE_SLOTS + 2)
      mismatch($sformatf("%s: v took %0d beats into a full queue, expected the %0d of its slots and 2 in the skid buffer",
                         what, transfers[VIEW_V] - start_transfers[VIEW_V], QUEUE_SLOTS));

    // every slice from first + 7 on is formed from one sender slice on all three views, in order
    foreach (first_place[v])
      first_place[v] = first + 7;
    started_slices = 0;
    source_reported = 0;
    source_checks = 1;

    for (int n = first + 7; n <= last; n++) begin
      send_labelled(VIEW_U, n, 8);
      send_labelled(VIEW_X, n, 8);
    end
    for (int n = first + 2; n <= last; n++)
      send_labelled(VIEW_V, n, 8);
    align_links();
    foreach (expected_transfers[v])
      expected_transfers[v] = transfers[v] + beats_queued(v);
    resumed = cycle;
    fork
      begin
        wait_clk(200);
        $display("%s: %0d, %0d and %0d beats taken on u, v and x in the 200 cycles after u and x go on", what,
                 transfers[VIEW_U] - start_transfers[VIEW_U],
                 transfers[VIEW_V] - start_transfers[VIEW_V] - QUEUE_SLOTS - 2, transfers[VIEW_X] - start_transfers[VIEW_X]);
      end
      begin
        settle_links(what, 5000);
        settled = cycle;
      end
    join
    stopped = 0;
    foreach (expected_transfers[v])
      if (transfers[v] < expected_transfers[v])
        stopped = 1;
    if (!stopped)
      $display("%s: every link took its last beat %0d cycles after u and x went on", what, settled - resumed);
    drain();
    source_checks = 0;

    // v's 16 slots of first and its slots first + 1 to first + 6 are behind u and x
    reg_read(ADDR_DROPS, drops_after);
    expected_drops[VIEW_U] = 0;
    expected_drops[VIEW_V] = QUEUE_SLOTS + 6;
    expected_drops[VIEW_X] = 0;
    foreach (expected_drops[v])
      if (int'(drops_after[8 * v +: 8]) - int'(drops_before[8 * v +: 8]) != expected_drops[v])
        mismatch($sformatf("%s: DROPS %s rose by %0d, expected %0d", what, view_name(v),
                           int'(drops_after[8 * v +: 8]) - int'(drops_before[8 * v +: 8]), expected_drops[v]));
    $display("%s: %0d of %0d slices out, DROPS u %0d, v %0d, x %0d", what, eos_count - slices_before, last - first - 6,
             drops_after[7:0], drops_after[15:8], drops_after[23:16]);
    if (eos_count - slices_before != last - first - 6)
      mismatch($sformatf("%s: %0d slices out, of the %0d sender slices %0d to %0d", what, eos_count - slices_before,
                         last - first - 6, first + 7, last));
    check_quiescent(what);
    if (stopped)
      restart_links(weights_value(16, 4, 600));
  endtask

  task automatic test_tags();
    slice_plan first;
    slice_plan second;
    logic [31:0] drops;
    logic [31:0] errors_seen;
    logic [31:0] value;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 4, 600));
    set_enable(1);
    idle_percent = 25;

    send_plan(typical_slice(0, 20, 20, 20));

    // tag change inside a u slot
    first = typical_slice(1, 20, 20, 20);
    first.marker[VIEW_U] = 0;
    send_plan(first);
    send_plan(typical_slice(2, 20, 20, 20));

    // lost v marker, found by the next cluster
    first = typical_slice(3, 20, 20, 20);
    first.marker[VIEW_V] = 0;
    send_plan(first);
    send_plan(typical_slice(4, 20, 20, 20));

    // lost x marker before an empty slice, so x runs one slot short
    first = typical_slice(5, 20, 20, 20);
    first.marker[VIEW_X] = 0;
    send_plan(first);
    send_plan(empty_slice(6));
    send_plan(typical_slice(7, 20, 20, 20));

    // x skips a slice
    first = typical_slice(8, 20, 20, 20);
    first.words[VIEW_X].clear();
    first.marker[VIEW_X] = 0;
    send_plan(first);
    send_plan(typical_slice(9, 20, 20, 20));

    // u skips a slice
    first = typical_slice(10, 20, 20, 20);
    first.words[VIEW_U].clear();
    first.marker[VIEW_U] = 0;
    send_plan(first);
    send_plan(typical_slice(11, 20, 20, 20));

    // v eight tags away, so every view is behind another
    first = typical_slice(12, 10, 10, 10);
    second = typical_slice(4, 10, 10, 10);
    first.take_words(VIEW_V, second);
    first.marker_tag[VIEW_V] = 4;
    send_plan(first);
    send_plan(typical_slice(13, 20, 20, 20));

    // marker with a tag other than the open slot, and wrap of the tag
    first = typical_slice(14, 20, 20, 20);
    first.marker_tag[VIEW_V] = 3;
    send_plan(first);
    send_plan(typical_slice(15, 20, 20, 20));
    send_plan(typical_slice(0, 20, 20, 20));
    send_plan(typical_slice(1, 20, 20, 20));
    align_links();
    drain();
    check_quiescent("tag checks");
    wrong_tag_round("wrong tag while v lags", 2);
    full_queue_behind("v queue full behind u and x", 34);

    // counters saturate: u slots behind v and x, each closed by a tag change
    send_plan(empty_slice(2));
    send_word(VIEW_V, end_marker(5));
    send_word(VIEW_X, end_marker(5));
    for (int n = 0; n < 300; n++) begin
      send_word(VIEW_U, cluster_word(rng.range(0, 8191), 1, 0, 4));
      send_word(VIEW_U, end_marker(9));
    end
    send_word(VIEW_U, end_marker(5));
    align_links();
    send_plan(typical_slice(6, 20, 20, 20));
    align_links();
    drain();
    check_quiescent("saturated counters");
    reg_read(ADDR_DROPS, drops);
    reg_read(ADDR_ERRORS, errors_seen);
    check_value("DROPS u after 300 drops", {24'd0, drops[7:0]}, 255);
    check_value("ERRORS tag changes after 300", {24'd0, errors_seen[7:0]}, 255);

    // CLEAR acts on bit 0 alone
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    check_quiescent("after a CLEAR write of 0 in bit 0");
    clear_counters();
    reg_expect(ADDR_PAIR_CYCLES, 0, "PAIR_CYCLES after CLEAR");
    reg_expect(ADDR_SLICES, 0, "SLICES after CLEAR");
    reg_expect(ADDR_DROPS, 0, "DROPS after CLEAR");
    reg_expect(ADDR_ERRORS, 0, "ERRORS after CLEAR");
    send_plan(full_slice(5));
    align_links();
    drain();
    check_quiescent("after CLEAR");
    reg_read(ADDR_PAIR_CYCLES, value);
    if (value == 0)
      mismatch("PAIR_CYCLES stayed 0 after a full slice");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic error;
    bit aborted;
    logic [15:0] unmapped[$];
    int entries[$];
    int tag;

    // field widths and reset values
    write_window(32'hFFFF_FFFF);
    reg_expect(ADDR_WINDOW, WINDOW_MASK, "WINDOW after all ones");
    write_weights(32'hFFFF_FFFF);
    reg_expect(ADDR_WEIGHTS, WEIGHTS_MASK, "WEIGHTS after all ones");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 0, "CTRL after writing all but bit 0");
    set_enable(1);
    reg_expect(ADDR_CTRL, 1, "CTRL after enable");
    set_enable(0);
    write_window(window_value(0, 0));
    reg_expect(ADDR_WINDOW, 0, "WINDOW after zeros");
    write_weights(0);
    reg_expect(ADDR_WEIGHTS, 0, "WEIGHTS after zeros");

    // read-only registers ignore writes, with or without PSLVERR
    for (int n = 1; n <= 7; n++) begin
      logic [15:0] address;
      address = 16'(4 * n);
      if (address == ADDR_WINDOW || address == ADDR_WEIGHTS)
        continue;
      apb_access(1, address, 32'hFFFF_FFFF, 0, value, error, aborted);
      reg_expect(address, 0, $sformatf("read-only %h after a write", address));
    end
    reg_expect(ADDR_CLEAR, 0, "CLEAR reads 0");
    check_settings("after read-only writes");

    // unmapped and misaligned addresses
    unmapped = '{16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h0FFC, 16'h1400, 16'h17FC, 16'h1FFC, 16'h3000,
                 16'h33FC, 16'h3400, 16'h4000, 16'h8000, 16'hFFFC, 16'h0001, 16'h0002, 16'h0003, 16'h0009,
                 16'h0022, 16'h1001, 16'h1002, 16'h2003, 16'h2401, 16'h2C02, 16'h1003};
    foreach (unmapped[n]) begin
      if (unmapped[n] >= ADDR_TABLE_COPY && unmapped[n] < ADDR_TABLE_COPY + 16'(LANES * 16'h400) && unmapped[n][1:0] == 0)
        continue;
      reg_expect(unmapped[n], 0, $sformatf("unmapped %h", unmapped[n]), 1);
      reg_write(unmapped[n], 32'hFFFF_FFFF, 1);
    end
    check_settings("after unmapped writes");
    check_table_copies("after unmapped writes", 0, 2);
    check_table_copies("after unmapped writes", 255, 255);
    check_table_copies("after unmapped writes", 128, 128);

    // each copy alone, and the later write wins
    entries = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 254, 253, 251, 247, 239, 223, 191, 127};
    foreach (entries[n])
      for (int copy = 0; copy < LANES; copy++)
        write_table(copy, entries[n], {8'(entries[n]), 8'(copy), 16'(rng.next())});
    foreach (entries[n]) begin
      for (int copy = 0; copy < LANES; copy++)
        reg_expect(table_address(copy, entries[n]), table_shadow[copy][entries[n]], $sformatf("TABLE_%0d entry %0d", copy, entries[n]));
      reg_expect(table_address(-1, entries[n]), table_shadow[0][entries[n]], $sformatf("TABLE_ALL entry %0d reads copy 0", entries[n]));
    end
    write_table(2, 7, 32'h1234_5670);
    write_table(-1, 7, 32'h0BAD_F00D);
    check_table_copies("TABLE_ALL after TABLE_2", 7, 7);
    write_table(-1, 9, 32'h0F0F_0F0F);
    write_table(LANES - 1, 9, 32'hF0F0_F0F0);
    check_table_copies("last copy after TABLE_ALL", 9, 9);
    load_geometric_tables(8);

    // guarded accesses refused while enabled
    set_enable(1);
    write_window(window_value(1, 2), 1);
    write_weights(weights_value(1, 2, 3), 1);
    write_table(-1, 3, 32'hFFFF_FFFF, 1);
    write_table(1, 3, 32'hFFFF_FFFF, 1);
    reg_expect(table_address(-1, 3), 0, "TABLE_ALL read while enabled", 1);
    reg_expect(table_address(3, 3), 0, "TABLE_3 read while enabled", 1);
    check_settings("after refused writes");
    set_enable(0);
    check_table_copies("after refused table writes", 3, 3);

    // refused during traffic, with the output unchanged
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);
    for (tag = 0; tag < 4; tag++)
      send_plan(full_slice(tag));
    send_plan(typical_slice(tag++, 40, 40, 40));
    align_links();
    wait_eos(1);
    write_weights(weights_value(0, 0, 0), 1);
    write_window(window_value(0, 16383), 1);
    for (int e = 16 * 2 + 8; e < 16 * 2 + 12; e++)
      write_table(-1, e, 0, 1);
    write_table(0, 16 * 3 + 8, 0, 1);
    reg_expect(table_address(-1, 16 * 3 + 8), 0, "TABLE_ALL read during traffic", 1);
    reg_expect(table_address(2, 16 * 3 + 8), 0, "TABLE_2 read during traffic", 1);
    check_settings("during traffic");
    drain();
    check_quiescent("refused writes during traffic");

    // refused while BUSY with ENABLE clear, the output stopped behind a full store
    sp_stall = 1;
    for (int n = 0; n < 4; n++)
      send_plan(full_slice(tag++));
    align_links();
    wait_clk(4000);
    set_enable(0);
    reg_expect(ADDR_STATUS, 1, "STATUS.BUSY with the output stopped");
    write_weights(weights_value(0, 0, 0), 1);
    write_table(-1, 16 * 2 + 9, 0, 1);
    reg_expect(table_address(1, 16 * 2 + 9), 0, "TABLE_1 read while busy", 1);
    sp_stall = 0;
    drain();
    if (model.expected.size() != 0)
      mismatch("words of a started slice missing after the drain");

    // new settings reach only the slices not yet started
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(0, 0, 0));
    set_enable(1);
    send_plan(full_slice(tag++));
    align_links();
    drain();
    check_quiescent("slices after a settings change");
    set_enable(0);
    check_table_copies("end of register test", 16 * 2 + 8, 16 * 3 + 9);
  endtask

  // both resets with test_mode switched inside them, since the pin is static
  task automatic pulse_both_into_mode(bit mode);
    rst_n = 0;
    presetn = 0;
    core_reset_effects();
    preset_effects();
    #(reset_length() / 2.0);
    test_mode = mode;
    #(reset_length() / 2.0);
    presetn = 1;
    preset_release_time = $realtime;
    rst_n = 1;
    core_edges_after_release = 0;
  endtask

  // slices after a reset, failing rather than hanging if one never ends
  task automatic slices_after_reset(string what);
    int wait_cycles;
    int first_word;
    first_word = words_seen;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    check_settings(what);
    set_enable(1);
    send_flush_markers(15);
    send_plan(typical_slice(0, 20, 20, 20));
    send_plan(typical_slice(1, 12, 16, 12));
    align_links();
    wait_cycles = 0;
    while (eos_count < 2 && wait_cycles < 10000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (eos_count < 2) begin
      mismatch($sformatf("%s: %0d of 2 slices ended within %0d clk cycles, %0d words out", what, eos_count,
                         wait_cycles, words_seen - first_word));
      return;
    end
    drain();
    check_quiescent(what);
    set_enable(0);
  endtask

  // test_mode 1 with scan_en 0, where the reset pins reach every flop without the synchronizers
  task automatic test_mode_resets();
    logic [31:0] value;
    logic error;
    bit aborted;
    wait_links_empty();
    pulse_both_into_mode(1);

    // no synchronizer to wait for, so the first access is served normally
    apb_access(0, ADDR_CTRL, 0, 1, value, error, aborted);
    if (aborted || error !== 1'b0 || value !== 0)
      mismatch($sformatf("first read after both resets in test mode: PSLVERR %b data %h", error, value));
    check_reset_values("in test mode");
    check_table_copies("in test mode", 0, 1);
    check_table_copies("in test mode", 255, 255);
    slices_after_reset("slices in test mode");

    // back to functional mode through the synchronizers
    wait_links_empty();
    pulse_both_into_mode(0);
    apb_access(0, ADDR_CTRL, 0, 1, value, error, aborted);
    if (aborted || value !== 0)
      mismatch($sformatf("first read after leaving test mode: PSLVERR %b data %h", error, value));
    repeat (8) @(posedge pclk);
    check_reset_values("after test mode");
    slices_after_reset("slices after test mode");
  endtask

  // dense slices, where every pair is a partner and scores tie often
  function automatic slice_plan dense_slice(int tag, int u_count, int v_count, int x_count);
    slice_plan plan;
    plan = new(tag);
    for (int i = 0; i < u_count; i++)
      add_cluster(plan, VIEW_U, 2000 + rng.range(0, 30));
    for (int j = 0; j < v_count; j++)
      add_cluster(plan, VIEW_V, 3100 + rng.range(0, 30));
    for (int k = 0; k < x_count; k++)
      add_cluster(plan, VIEW_X, 5100 + rng.range(-4, 64));
    return plan;
  endfunction

  function automatic slice_plan dense_random(int tag, int low, int high, int x_low, int x_high);
    int u_count;
    int v_count;
    int x_count;
    u_count = rng.range(low, high);
    v_count = rng.range(low, high);
    x_count = rng.range(x_low, x_high);
    return dense_slice(tag, u_count, v_count, x_count);
  endfunction

  function automatic slice_plan single_triplet(int tag, int u, int v, int x, int u_charge, int v_charge, int x_charge);
    slice_plan plan;
    plan = new(tag);
    plan.add(VIEW_U, u, 1, u_charge);
    plan.add(VIEW_V, v, 1, v_charge);
    plan.add(VIEW_X, x, 1, x_charge);
    return plan;
  endfunction

  task automatic send_extremes(ref int tag);
    slice_plan plan;
    send_plan(single_triplet(tag++, 8191, 0, 100, 2047, 2047, 2047));
    send_plan(single_triplet(tag++, 0, 8191, 8191, 0, 0, 0));
    plan = single_triplet(tag++, 8191, 8191, 6083, 2047, 2047, 1);
    plan.add(VIEW_X, 6210, 2, 1);
    send_plan(plan);
    send_plan(single_triplet(tag++, 8190, 8191, 6210, 2047, 2047, 2));
    plan = single_triplet(tag++, 1, 1024, 3000, 5, 6, 7);
    plan.add(VIEW_X, 2999, 3, 8);
    send_plan(plan);
    send_plan(single_triplet(tag++, 300, 100, 0, 1, 1, 1));
    send_plan(single_triplet(tag++, 1023, 512, 8191, 100, 100, 100));

    // equal residuals, duplicate centroids, road edge
    plan = single_triplet(tag++, 2000, 4000, 6003, 10, 10, 10);
    plan.add(VIEW_X, 5997, 1, 10);
    plan.add(VIEW_X, 6010, 1, 10);
    send_plan(plan);
    plan = single_triplet(tag++, 2000, 4000, 5997, 10, 10, 10);
    plan.add(VIEW_X, 6003, 1, 10);
    plan.add(VIEW_X, 5997, 1, 10);
    send_plan(plan);
    plan = single_triplet(tag++, 2000, 4000, 6009, 10, 10, 10);
    plan.add(VIEW_X, 5992, 1, 10);
    plan.add(VIEW_U, 2001, 1, 10);
    plan.add(VIEW_U, 2002, 1, 10);
    send_plan(plan);
  endtask

  task automatic test_scoring();
    int tag;
    tag = 0;

    // all scores equal, so partner order and newest first decide
    reconfigure(window_value(0, 16383), weights_value(0, 0, 0));
    set_enable(1);
    for (int n = 0; n < 3; n++)
      send_plan(dense_random(tag++, 5, 10, 3, 8));
    align_links();
    drain();
    check_quiescent("equal scores");
    set_enable(0);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(0, 0, 0));
    set_enable(1);
    send_plan(full_slice(tag++));
    align_links();
    drain();
    check_quiescent("256 candidates in one score");

    // residual alone and mixed weights, two to five entries per score
    set_enable(0);
    reconfigure(window_value(0, 16383), weights_value(16, 0, 0));
    set_enable(1);
    for (int n = 0; n < 6; n++)
      send_plan(dense_random(tag++, 3, 12, 2, 10));
    align_links();
    drain();
    check_quiescent("residual scores");
    set_enable(0);
    reconfigure(window_value(0, 16383), weights_value(5, 3, 300));
    set_enable(1);
    for (int n = 0; n < 6; n++)
      send_plan(dense_random(tag++, 3, 12, 2, 10));
    align_links();
    drain();
    check_quiescent("mixed scores");

    // extremes of position, charge, road and prediction
    set_enable(0);
    write_table(-1, 16 * 15 + 0, table_word(100, 0, 0, 63, 1));
    write_table(-1, 16 * 0 + 15, table_word(8191, 0, 0, 63, 1));
    write_table(-1, 16 * 15 + 15, table_word(8191, -32, -32, 63, 1));
    write_table(-1, 16 * 0 + 2, table_word(3000, -1, 0, 0, 1));
    write_table(-1, 16 * 0 + 0, table_word(10, -2, 0, 40, 1));
    write_table(-1, 16 * 1 + 1, table_word(8180, 1, 0, 40, 1));
    reconfigure(window_value(0, 16383), weights_value(255, 255, 4095));
    set_enable(1);
    send_extremes(tag);
    align_links();
    drain();
    check_quiescent("extremes, largest weights");
    set_enable(0);
    reconfigure(window_value(0, 16383), weights_value(16, 1, 0));
    set_enable(1);
    send_extremes(tag);
    align_links();
    drain();
    check_quiescent("extremes, small weights");

    // window edges
    set_enable(0);
    load_geometric_tables(8);
    reconfigure(window_value(3000, 3100), weights_value(16, 0, 0));
    set_enable(1);
    begin
      slice_plan plan;
      plan = new(tag++);
      for (int i = 0; i < 3; i++)
        plan.add(VIEW_U, 1000, 1, 50);
      plan.add(VIEW_V, 1999, 1, 50);
      plan.add(VIEW_V, 2000, 1, 50);
      plan.add(VIEW_V, 2100, 1, 50);
      plan.add(VIEW_V, 2101, 1, 50);
      plan.add(VIEW_X, 3000, 1, 50);
      plan.add(VIEW_X, 3100, 1, 50);
      send_plan(plan);
    end
    align_links();
    drain();
    check_quiescent("window edges");

    // random tables and weights
    set_enable(0);
    load_random_tables(85);
    for (int round = 0; round < 2; round++) begin
      int spread;
      spread = round == 0 ? 600 : 3000;
      random_settings(0, 9000, 64, 2000);
      set_enable(1);
      for (int n = 0; n < 5; n++)
        send_plan(random_sized(tag++, 40, spread));
      align_links();
      drain();
      check_quiescent("random tables");
      set_enable(0);
    end
    load_geometric_tables(8);
  endtask

  // vector files written by the reference model
  task automatic run_case(string name);
    logic [63:0] records[0:16383];
    logic [63:0] file_words[$];
    string path;
    int file;
    int count;
    int first_word;
    logic [31:0] pair_cycles;
    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      mismatch($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(file);
    foreach (records[n])
      records[n] = 0;
    $readmemh(path, records);
    count = int'(records[0]);
    if (count <= 0 || 2 * count + 1 > 16384) begin
      mismatch($sformatf("case %s: bad record count %0d", name, count));
      return;
    end

    // a fresh core for each case
    wait_links_empty();
    pulse_core_reset(reset_length());
    wait_clk(4);
    repeat (6) @(posedge pclk);
    first_word = words_seen;

    for (int n = 0; n < count; n++) begin
      logic [63:0] a;
      logic [63:0] b;
      a = records[1 + 2 * n];
      b = records[2 + 2 * n];
      case (a[63:56])
        8'h01: write_table(-1, int'(a[7:0]), b[31:0]);
        8'h02: begin
          case (a[15:0])
            ADDR_WINDOW: write_window(b[31:0]);
            ADDR_WEIGHTS: write_weights(b[31:0]);
            ADDR_CTRL: set_enable(b[0]);
            default: reg_write(a[15:0], b[31:0]);
          endcase
        end
        8'h10, 8'h11, 8'h12: queue_beat(int'(a[57:56]), b);
        8'h20: file_words.push_back(b);
        default: mismatch($sformatf("case %s: unknown record kind %h", name, a[63:56]));
      endcase
    end
    if (!ctrl_shadow[0])
      set_enable(1);
    drain();
    check_quiescent({"case ", name});
    if (words_seen - first_word != file_words.size())
      mismatch($sformatf("case %s: %0d words out, the case file expects %0d", name, words_seen - first_word, file_words.size()));
    foreach (file_words[n])
      if (n < case_words.size() && case_words[n] !== file_words[n])
        mismatch($sformatf("case %s word %0d: sp_data %h, the case file expects %h", name, n, case_words[n], file_words[n]));

    // u0 to u31 have no triplet, so only the slice's u cluster count keeps u32 to u63 at four writes each
    if (name == "half_full_slice") begin
      reg_read(ADDR_PAIR_CYCLES, pair_cycles);
      $display("case %s: PAIR_CYCLES %0d", name, pair_cycles[15:0]);
      if (pair_cycles[15:0] > FULL_SLICE_CYCLES)
        mismatch($sformatf("case %s: PAIR_CYCLES %0d exceeds the %0d cycles of a full slice", name, pair_cycles[15:0],
                           FULL_SLICE_CYCLES));
    end
  endtask

  task automatic test_vectors();
    string list;
    string name;
    if (!$value$plusargs("cases=%s", list)) begin
      mismatch("no +cases= list given");
      return;
    end
    name = "";
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list[n] == ",") begin
        if (name.len() > 0) begin
          case_words.delete();
          record_words = 1;
          run_case(name);
          record_words = 0;
        end
        name = "";
      end else begin
        name = {name, string'(list[n])};
      end
    end
  endtask

  // rst_n alone at several points of the traffic
  task automatic core_reset_in_traffic(string where);
    logic [31:0] value;
    logic error;
    bit aborted;
    fork
      pulse_core_reset(reset_length());
      begin
        #(1.0);
        apb_access(0, ADDR_CTRL, 0, 1, value, error, aborted);
        if (aborted || error !== 1'b1 || value !== 0)
          mismatch($sformatf("%s: read started in rst_n gave PSLVERR %b data %h", where, error, value));
      end
    join
    apb_access(0, ADDR_WINDOW, 0, 1, value, error, aborted);
    if (aborted || (error === 1'b1 && value !== 0) || (error === 1'b0 && value !== WINDOW_RESET))
      mismatch($sformatf("%s: first read after rst_n gave PSLVERR %b data %h", where, error, value));
    repeat (8) @(posedge pclk);
    check_reset_values({where, ", after rst_n"});
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);
  endtask

  task automatic test_reset_core();
    int tag;
    int start;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] copies[LANES];
    logic error;
    bit aborted;
    int length;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);
    sp_ready_percent = 60;
    foreach (link_gap_percent[v])
      link_gap_percent[v] = 10;
    tag = 0;

    // mid-slice on the links
    for (int n = 0; n < 3; n++)
      send_plan(mixed_slice(tag++, 40, 10));
    align_links();
    start = transfers[VIEW_V];
    while (transfers[VIEW_V] < start + 45)
      @(posedge clk);
    #(3.3);
    core_reset_in_traffic("mid-slice");

    // while pairing
    for (int n = 0; n < 3; n++)
      send_plan(mixed_slice(tag++, 50, 10));
    align_links();
    wait_clk(150);
    #(2.9);
    core_reset_in_traffic("while pairing");

    // output stopped with words waiting
    for (int n = 0; n < 4; n++)
      send_plan(mixed_slice(tag++, 50, 0));
    align_links();
    wait_eos(1);
    sp_stall = 1;
    wait_clk(800);
    #(4.1);
    core_reset_in_traffic("output stopped");
    sp_stall = 0;

    // somewhere later
    for (int n = 0; n < 4; n++)
      send_plan(mixed_slice(tag++, 30, 10));
    align_links();
    wait_clk(rng.range(100, 2500));
    #(1.7);
    core_reset_in_traffic("random point");
    for (int n = 0; n < 3; n++)
      send_plan(mixed_slice(tag++, 30, 10));
    align_links();
    drain();
    check_quiescent("after rst_n in traffic");

    // each cycle of a bridge transfer carrying a table write
    set_enable(0);
    write_table(-1, 99, 32'h5555_AAAB);
    length = apb_last_length;
    for (int j = 0; j <= length; j++) begin
      int entry;
      realtime assert_time;
      realtime done_time;
      entry = 100 + j;
      old_value = table_shadow[0][entry];
      new_value = {rng.next()} | 32'h1;
      fork
        begin
          apb_access(1, table_address(-1, entry), new_value, 0, value, error, aborted);
          done_time = apb_complete_time;
        end
        begin
          wait (psel === 1'b1);
          #(5.0 + 9.1 * (j % 4) - DRIVE_DELAY + PCLK_PERIOD * j);
          assert_time = $realtime;
          pulse_core_reset(reset_length());
          wait (!apb_active);
          apb_access(0, table_address(-1, entry), 0, 1, value, error, aborted);
          if (aborted || (error === 1'b1 && value !== 0) || (error === 1'b0 && value !== old_value && value !== new_value))
            mismatch($sformatf("first read after rst_n in transfer cycle %0d: PSLVERR %b data %h, old %h new %h",
                               j, error, value, old_value, new_value));
        end
      join
      repeat (6) @(posedge pclk);
      for (int n = 0; n < LANES; n++)
        reg_read(table_address(n, entry), copies[n]);
      foreach (copies[n])
        if (copies[n] !== copies[0] || (copies[n] !== old_value && copies[n] !== new_value))
          mismatch($sformatf("rst_n in transfer cycle %0d: TABLE_%0d entry %0d is %h, old %h new %h", j, n, entry,
                             copies[n], old_value, new_value));
      for (int n = 0; n < LANES; n++)
        table_shadow[n][entry] = copies[0];
      model.table_entry[entry] = copies[0];
    end
    check_reset_values("after rst_n in each transfer cycle");
    check_table_copies("after rst_n in each transfer cycle", 96, 100 + length + 2);

    // the in-progress access itself
    for (int j = 0; j <= length; j++) begin
      realtime assert_time;
      fork
        begin
          apb_access(0, ADDR_WINDOW, 0, 0, value, error, aborted);
          if (aborted || (error === 1'b1 && value !== 0))
            mismatch($sformatf("read in progress at rst_n, cycle %0d: PSLVERR %b data %h", j, error, value));
          else if (error === 1'b0 && (apb_complete_time - assert_time > 3.0 * PCLK_PERIOD || value !== window_shadow))
            mismatch($sformatf("read in progress at rst_n, cycle %0d, ended at %0t without PSLVERR, data %h", j, apb_complete_time, value));
        end
        begin
          wait (psel === 1'b1);
          #(7.0 + 9.1 * (j % 4) - DRIVE_DELAY + PCLK_PERIOD * j);
          assert_time = $realtime;
          pulse_core_reset(reset_length());
        end
      join
      repeat (8) @(posedge pclk);
    end

    // traffic again after a fresh marker on each link
    send_flush_markers(15);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);
    for (int n = 0; n < 4; n++)
      send_plan(mixed_slice(tag++, 30, 10));
    align_links();
    drain();
    check_quiescent("after rst_n in transfers");
  endtask

  task automatic test_reset_apb();
    int tag;
    int length;
    logic [31:0] value;
    logic [31:0] third_value;
    logic error;
    bit aborted;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);
    sp_ready_percent = 70;
    tag = 0;
    for (int n = 0; n < 10; n++)
      send_plan(mixed_slice(tag++, 40, 10));
    align_links();

    // presetn in each cycle of a CTRL write during traffic
    set_enable(1);
    length = apb_last_length;
    for (int j = 0; j <= length; j++) begin
      fork
        apb_access(1, ADDR_CTRL, 1, 0, value, error, aborted);
        begin
          wait (psel === 1'b1);
          #(6.0 + 9.1 * (j % 4) - DRIVE_DELAY + PCLK_PERIOD * j);
          pulse_preset(reset_length());
          apb_access(0, ADDR_CTRL, 0, 1, value, error, aborted);
          if (aborted || error !== 1'b0 || value !== 1)
            mismatch($sformatf("first read after presetn in transfer cycle %0d: PSLVERR %b data %h", j, error, value));
        end
      join
      check_settings($sformatf("presetn in CTRL write cycle %0d", j));
    end

    // presetn during reads
    for (int j = 0; j <= length; j++) begin
      fork
        apb_access(0, ADDR_WEIGHTS, 0, 0, value, error, aborted);
        begin
          wait (psel === 1'b1);
          #(11.0 + 9.1 * (j % 4) - DRIVE_DELAY + PCLK_PERIOD * j);
          pulse_preset(reset_length());
          apb_access(0, ADDR_WINDOW, 0, 1, value, error, aborted);
          if (aborted || error !== 1'b0 || value !== window_shadow)
            mismatch($sformatf("first read after presetn in read cycle %0d: PSLVERR %b data %h", j, error, value));
        end
      join
    end
    drain();
    check_quiescent("presetn during traffic");

    // presetn in each cycle of a table write, then a later write that must win
    set_enable(0);
    write_table(-1, 59, 32'h3333_CCCD);
    length = apb_last_length;
    for (int j = 0; j <= length; j++) begin
      int entry;
      entry = 60 + j;
      third_value = {rng.next()} | 32'h1;
      fork
        apb_access(1, table_address(j % 2 == 0 ? -1 : j % LANES, entry), {rng.next()}, 0, value, error, aborted);
        begin
          wait (psel === 1'b1);
          #(5.0 + 9.1 * (j % 4) - DRIVE_DELAY + PCLK_PERIOD * j);
          pulse_preset(reset_length());
          apb_access(1, table_address(-1, entry), third_value, 1, value, error, aborted);
          if (aborted || error !== 1'b0)
            mismatch($sformatf("first write after presetn in table write cycle %0d: PSLVERR %b", j, error));
        end
      join
      for (int n = 0; n < LANES; n++)
        table_shadow[n][entry] = third_value;
      model.table_entry[entry] = third_value;
      check_table_copies($sformatf("presetn in table write cycle %0d", j), entry, entry);
    end

    // presetn during a table read
    for (int j = 0; j <= length; j++) begin
      fork
        apb_access(0, table_address(j % LANES, 70), 0, 0, value, error, aborted);
        begin
          wait (psel === 1'b1);
          #(9.0 + 9.1 * (j % 4) - DRIVE_DELAY + PCLK_PERIOD * j);
          pulse_preset(reset_length());
          apb_access(0, table_address(-1, 71), 0, 1, value, error, aborted);
          if (aborted || error !== 1'b0 || value !== table_shadow[0][71])
            mismatch($sformatf("first table read after presetn in read cycle %0d: PSLVERR %b data %h", j, error, value));
        end
      join
    end
    check_settings("after presetn in table transfers");
    check_table_copies("after presetn in table transfers", 0, 255);

    // presetn at random times while traffic runs
    load_geometric_tables(8);
    set_enable(1);
    for (int n = 0; n < 6; n++)
      send_plan(mixed_slice(tag++, 40, 10));
    align_links();
    repeat (4) begin
      wait_clk(rng.range(50, 600));
      #(2.3);
      pulse_preset(reset_length());
      apb_access(0, ADDR_SLICES, 0, 1, value, error, aborted);
      if (aborted || error !== 1'b0)
        mismatch($sformatf("first read after presetn in traffic: PSLVERR %b", error));
    end
    drain();
    check_quiescent("after presetn in traffic");
  endtask

  // a beat of two idle words on a link with its position cleared crosses two clk edges after the first edge that
  // sees it. ready stays 0 at every other edge on every link, since some position is still unknown. the link is
  // held for hold_edges edges, and the watch ends last_edge edges after the first edge that sees the beat.
  task automatic idle_beat_take(string what, int view, int hold_edges, int last_edge);
    int presented;
    int crossed;
    bit reported;

    presented = -1;
    crossed = -1;
    reported = 0;
    for (int edge_count = 0; presented < 0 ? edge_count < hold_edges + 20 : edge_count <= presented + last_edge;
         edge_count++) begin
      if (edge_count == hold_edges)
        link_hold[view] = 0;
      @(posedge clk);
      if (presented < 0 && link_valid(view))
        presented = edge_count;
      if (crossed < 0 && link_valid(view) && link_ready(view))
        crossed = edge_count;
      foreach (transfers[v])
        if (!reported && link_ready(v) && !(v == view && presented >= 0 && edge_count == presented + 2)) begin
          reported = 1;
          mismatch($sformatf("%s: %s_ready 1 at clk edge %0d from the first edge that sees the idle beat on %s, expected 0 while a position is unknown, except on %s at edge 2",
                             what, view_name(v), edge_count - presented, view_name(view), view_name(view)));
        end
    end
    if (presented < 0) begin
      mismatch($sformatf("%s: the %s sender did not present its idle beat", what, view_name(view)));
      return;
    end

    // a late take is waited for, so that the error gives its edge
    for (int edge_count = presented + last_edge + 1; crossed < 0 && edge_count <= presented + 200; edge_count++) begin
      @(posedge clk);
      if (link_valid(view) && link_ready(view))
        crossed = edge_count;
    end
    if (crossed < 0) begin
      mismatch($sformatf("%s: idle beat on %s not taken within 200 clk edges of the first edge that sees it, expected at edge 2",
                         what, view_name(view)));
      #(DRIVE_DELAY + 0.5);
      take_back(view);
    end else if (crossed != presented + 2) begin
      mismatch($sformatf("%s: idle beat on %s taken at clk edge %0d from the first edge that sees it, expected at edge 2",
                         what, view_name(view), crossed - presented));
    end else begin
      $display("%s: idle beat on %s taken at clk edge 2 from the first edge that sees it", what, view_name(view));
    end
  endtask

  // after both resets one link presents a beat of two idle words alone, and then another while the other links
  // present their first slices, which wait on its position. four slices then follow on every link.
  task automatic idle_beats_after_both_resets(int view);
    string what;

    what = $sformatf("idle beats on %s after both resets", view_name(view));
    foreach (link_gap_percent[v])
      link_gap_percent[v] = 0;
    wait_links_empty();
    #(3.3);
    pulse_both(reset_length(), 0.0, 0);
    repeat (8) @(posedge pclk);
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);

    // every position unknown
    link_hold[view] = 1;
    send_word(view, idle_word(int'(rng.next())));
    send_word(view, idle_word(int'(rng.next())));
    idle_beat_take({what, ", alone"}, view, 0, 12);

    // the other positions read from their presented beats
    link_hold[view] = 1;
    send_word(view, idle_word(int'(rng.next())));
    send_word(view, idle_word(int'(rng.next())));
    send_flush_markers(15);
    for (int tag = 0; tag < 4; tag++)
      send_plan(typical_random(tag, 4, 16));
    align_links();
    idle_beat_take({what, ", other links waiting"}, view, 8, 2);

    settle_links(what, 5000);
    drain();
    if (eos_count != 4)
      mismatch($sformatf("%s: %0d of 4 slices out", what, eos_count));
    check_quiescent(what);
  endtask

  task automatic test_reset_both();
    int tag;
    logic [31:0] value;
    logic error;
    bit aborted;
    int entries[$];
    tag = 0;
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);
    sp_ready_percent = 50;
    foreach (link_gap_percent[v])
      link_gap_percent[v] = 15;

    for (int round = 0; round < 4; round++) begin
      bit preset_first;
      real gap;
      for (int n = 0; n < 5; n++)
        send_plan(mixed_slice(tag++, 40, 10));
      align_links();
      reader_stop = 0;
      fork
        background_reader();
      join_none
      wait_clk(rng.range(100, 3000));
      #(real'(rng.range(1, 90)) / 10.0);
      preset_first = rng.chance(50);
      gap = real'(rng.range(0, 1500)) / 10.0;
      pulse_both(reset_length(), gap, preset_first);
      reader_stop = 1;
      wait (!apb_active);
      apb_access(0, ADDR_CTRL, 0, 1, value, error, aborted);
      if (aborted || value !== 0)
        mismatch($sformatf("first read after both resets: PSLVERR %b data %h", error, value));
      repeat (10) @(posedge pclk);
      check_reset_values($sformatf("after both resets, round %0d", round));
      entries.delete();
      repeat (6)
        entries.push_back(rng.range(0, 255));
      foreach (entries[n])
        check_table_copies("after both resets", entries[n], entries[n]);
      reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
      set_enable(1);
    end
    for (int n = 0; n < 4; n++)
      send_plan(mixed_slice(tag++, 30, 10));
    align_links();
    drain();
    check_quiescent("after both resets");

    for (int v = 0; v < VIEWS; v++)
      idle_beats_after_both_resets(v);
  endtask

  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_APB = 1;
  localparam int SWEEP_BOTH = 2;

  task automatic pulse_kind(int kind);
    case (kind)
      SWEEP_CORE: pulse_core_reset(reset_length());
      SWEEP_APB: pulse_preset(reset_length());
      default: pulse_both(reset_length(), 0.0, 0);
    endcase
  endtask

  // one reset of a kind in each clk cycle of a table write, and for rst_n also in each clk cycle before it
  task automatic sweep_kind(int kind, ref int entry, ref int tag);
    string name;
    int length;
    int first;
    int last;
    name = kind == SWEEP_CORE ? "rst_n" : (kind == SWEEP_APB ? "presetn" : "both resets");
    write_table(-1, entry, table_shadow[0][entry]);
    length = apb_last_length;
    first = kind == SWEEP_CORE ? -int'($floor(reset_length() / period_ns)) : 0;
    last = int'($ceil(real'(length + 3) * PCLK_PERIOD / period_ns));

    for (int step = first; step <= last; step++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] first_value;
      logic [31:0] copies[LANES];
      logic write_error;
      logic first_error;
      bit write_aborted;
      bit first_aborted;
      bit written;
      realtime start_time;
      realtime assert_time;
      realtime write_done;
      real offset;
      int lead;
      string where;

      entry = (entry + 1) % 256;
      old_value = table_shadow[0][entry];
      new_value = {rng.next()} | 32'h1;
      if (new_value == old_value)
        new_value ^= 32'h2;
      write_window(window_value(rng.range(0, 8000), rng.range(8000, 16383)));
      send_plan(typical_slice(tag, 6, 6, 6));
      tag = (tag + 1) % 16;
      align_links();
      #(real'(rng.range(0, 399)) / 10.0);

      // the write starts just after a pclk edge and the reset falls step clk cycles from it
      offset = real'(step) * period_ns + 0.4;
      lead = offset < 0.0 ? int'($ceil(-offset / PCLK_PERIOD)) + 1 : 1;
      where = $sformatf("%s %0d clk cycles from the start of a table write", name, step);
      @(posedge pclk);
      start_time = $realtime + lead * PCLK_PERIOD + DRIVE_DELAY;
      assert_time = start_time + offset;
      write_done = 0;
      fork
        begin
          #(start_time - $realtime);
          apb_access(1, table_address(-1, entry), new_value, 1, value, write_error, write_aborted);
          write_done = apb_complete_time;
        end
        begin
          #(assert_time - $realtime);
          pulse_kind(kind);
          wait (!apb_active);
          apb_access(0, table_address(-1, entry), 0, 1, first_value, first_error, first_aborted);
        end
      join

      // the cut write
      written = !write_aborted && write_error === 1'b0;
      if (kind == SWEEP_CORE) begin
        if (write_aborted)
          mismatch($sformatf("%s: the write was aborted", where));
        else if (offset <= 0.0 && write_error !== 1'b1)
          mismatch($sformatf("%s: a write started in rst_n ended at %0t without PSLVERR", where, write_done));
        else if (write_error === 1'b0 && write_done > assert_time + 3.0 * PCLK_PERIOD)
          mismatch($sformatf("%s: the write ended at %0t without PSLVERR, after rst_n fell at %0t", where, write_done,
                             assert_time));
      end else if (!write_aborted && (write_error !== 1'b0 || write_done > assert_time)) begin
        mismatch($sformatf("%s: the write ended at %0t with PSLVERR %b, not cut by the reset at %0t", where, write_done,
                           write_error, assert_time));
      end

      // the access in the first free cycle after the release
      if (first_aborted)
        mismatch($sformatf("%s: the first read after the release was aborted", where));
      else if (first_error === 1'b1 && (kind == SWEEP_APB || first_value !== 0))
        mismatch($sformatf("%s: the first read after the release gave PSLVERR with data %h", where, first_value));
      else if (first_error === 1'b0 && first_value !== new_value && (written || first_value !== old_value))
        mismatch($sformatf("%s: the first read after the release gave %h, old %h new %h", where, first_value,
                           old_value, new_value));

      // every copy holds the old or the new value, and the write is never done later
      repeat (6) @(posedge pclk);
      for (int n = 0; n < LANES; n++)
        reg_read(table_address(n, entry), copies[n]);
      foreach (copies[n])
        if (copies[n] !== copies[0] || (copies[n] !== new_value && (written || copies[n] !== old_value))
            || (first_error === 1'b0 && copies[n] !== first_value))
          mismatch($sformatf("%s: TABLE_%0d entry %0d is %h, old %h new %h, first read %h", where, n, entry, copies[n],
                             old_value, new_value, first_value));
      for (int n = 0; n < LANES; n++)
        table_shadow[n][entry] = copies[0];
      model.table_entry[entry] = copies[0];
      check_settings(where);
    end

    $display("%s at %0d points, clk cycles %0d to %0d of a table write of %0d pclk cycles", name, last - first + 1,
             first, last, length + 1);

    // slices that crossed the links during the sweep
    reconfigure(window_value(FULL_WINDOW_LO, FULL_WINDOW_HI), weights_value(16, 8, 700));
    set_enable(1);
    drain();
    check_quiescent({name, " sweep"});
    set_enable(0);
  endtask

  task automatic test_reset_sweep();
    int entry;
    int tag;
    entry = 0;
    tag = 0;
    foreach (link_gap_percent[v])
      link_gap_percent[v] = 20;
    sweep_kind(SWEEP_CORE, entry, tag);
    sweep_kind(SWEEP_APB, entry, tag);
    sweep_kind(SWEEP_BOTH, entry, tag);
    check_settings("after the sweeps");
    check_table_copies("after the sweeps");
  endtask

  task automatic test_random();
    int tag;
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 4;
    tag = rng.range(0, 15);
    idle_percent = 5;
    position_checks = 1;
    for (int round = 0; round < rounds; round++) begin
      set_enable(0);
      if (rng.chance(50)) begin
        load_random_tables(rng.range(50, 100));
        random_settings(0, 8000, 255, 4095);
      end else begin
        load_geometric_tables(rng.range(0, 63));
        random_settings(FULL_WINDOW_LO - 2000, FULL_WINDOW_HI, 64, 2000);
      end
      set_enable(1);
      sp_ready_percent = rng.range(20, 100);
      foreach (link_gap_percent[v])
        link_gap_percent[v] = rng.range(0, 50);
      for (int n = 0; n < 6; n++) begin
        if (rng.chance(30))
          send_plan(mixed_slice(tag++, 30, 10));
        else
          send_plan(random_sized(tag++, 70, rng.range(100, 8000)));
      end
      align_links();
      drain();
      check_quiescent($sformatf("random round %0d", round));
    end
  endtask

  initial begin
    if (!$value$plusargs("start=%s", start_mode))
      start_mode = "";
    clk = 0;
    pclk = 0;
    rst_n = start_mode != "";
    presetn = start_mode != "";
    u_valid = 0;
    v_valid = 0;
    x_valid = 0;
    u_data = 0;
    v_data = 0;
    x_data = 0;
    sp_ready = 0;
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;

    errors = 0;
    cycle = 0;
    words_seen = 0;
    eos_count = 0;
    last_output_cycle = 0;
    output_checks = 0;
    record_words = 0;
    reader_stop = 0;
    reset_checks = 0;
    ready_rise_reported = 0;
    ready_kept_reported = 0;
    rises_checked = 0;
    joint_reset = start_mode == "";
    rise_traced = 0;
    position_checks = 0;
    position_reported = 0;
    lead_watch = 0;
    limit_watch = 0;
    source_checks = 0;
    started_slices = 0;
    core_resets = 0;
    preset_events = 0;
    core_edges_after_release = start_mode == "" ? 0 : 1000;
    preset_release_time = -1000.0;
    apb_active = 0;
    apb_requests = 0;
    apb_answers = 0;
    apb_last_length = 0;
    apb_complete_time = 0;
    sp_ready_percent = 100;
    sp_stall = 0;
    idle_percent = 0;
    ctrl_shadow = 0;
    window_shadow = WINDOW_RESET;
    weights_shadow = WEIGHTS_RESET;
    foreach (table_shadow[n, e])
      table_shadow[n][e] = 0;
    foreach (half_full[v]) begin
      half_full[v] = 0;
      half_word[v] = 0;
      link_hold[v] = 0;
      link_gap_percent[v] = 0;
      transfers[v] = 0;
      beats[v] = new();
      beat_slices[v] = new();
      half_slice[v] = 0;
      sending_slice[v] = -1;
      next_slice[v] = 0;
      last_sent_slice[v] = -2;
      last_sent_end[v] = 1;
      position_state[v] = start_mode == "" ? POSITION_CLEARED : POSITION_UNTRACED;
      rise_expected[v] = 0;
      newest_slice[v] = -1;
      last_ended[v] = -1;
      newest_tag[v] = 0;
      ended_tag[v] = 0;
      placed[v] = 0;
      first_place[v] = 0;
      first_source[v] = -1;
    end

    period_ns = 9.523;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.523;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    foreach (link_random[v])
      link_random[v] = new(seed * 7 + v + 1);
    ready_random = new(seed * 13 + 5);
    model = new();
    $display("test=%s seed=%0d clk period %0.3f ns", test_name, seed, period_ns);

    run_clocks();
    for (int v = 0; v < VIEWS; v++) begin
      automatic int view = v;
      fork
        run_link(view);
      join_none
    end
    fork
      run_position_check();
    join_none
    fork
      run_output();
    join_none
    run_reset_watch();
    fork
      run_apb();
    join_none
    fork
      begin
        #(2.0ms);
        $display("watchdog state: %0d words out, %0d slices, transfers %0d %0d %0d, beats waiting %0d %0d %0d, APB %0d of %0d",
                 words_seen, eos_count, transfers[0], transfers[1], transfers[2], beats[0].size(), beats[1].size(),
                 beats[2].size(), apb_answers, apb_requests);
        mismatch("watchdog: the run did not finish in 2 ms");
        finish_run();
      end
    join_none

    // judge nothing until the power-up reset has acted
    wait_clk(2);
    reset_checks = 1;

    if (start_mode == "")
      start_up();
    else
      start_from_random();
    -> start_test;
    if (!(test_name inside {"workload", "backpressure", "queue", "tags", "registers", "scoring", "vectors",
                            "reset_core", "reset_apb", "reset_both", "reset_sweep", "random"})) begin
      mismatch($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // each test in a process of its own, which keeps the generated code of any one process small
  initial begin
    @(start_test);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "queue") begin
      test_queue();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "tags") begin
      test_tags();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "registers") begin
      test_registers();
      test_mode_resets();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "scoring") begin
      test_scoring();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "vectors") begin
      test_vectors();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
