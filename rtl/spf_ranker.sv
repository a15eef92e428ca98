module spf_ranker
  import spf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slice_start,
  input  logic [6:0]  slice_u_count,
  input  triplet_t    triplets [LANES],
  input  logic        slice_end,
  input  slice_info_t slice_end_info,
  output logic        credit_return,
  output logic        slice_room,

  output logic        store_wr_en,
  output logic [7:0]  store_wr_addr,
  output logic [63:0] store_wr_data,

  input  logic        alloc_valid,
  input  logic [7:0]  alloc_entry,
  output logic        alloc_take,

  input  logic        set_free,
  input  logic [1:0]  set_next,
  output logic        set_acquire,

  output logic        head_write,
  output logic [1:0]  head_set,
  output logic [4:0]  head_score,
  output logic [7:0]  head_entry,
  input  logic [7:0]  head_next,
  input  logic        head_end,

  input  logic        token_room,
  output logic        token_push,
  output slice_info_t token_info,
  output logic        token_has_set,
  output logic [1:0]  token_set,
  output logic [8:0]  token_stored,

  input  logic        slice_retired,

  output logic        busy
);

  localparam int KEPT = 4;
  localparam int SPARE = 4;
  localparam int STORED = KEPT + SPARE;
  localparam int LANE_SORTED = (LANES < STORED) ? LANES : STORED;
  localparam int SORTED = (LANES < KEPT) ? LANES : KEPT;
  localparam int PUSHED = (LANE_SORTED < SPARE) ? LANE_SORTED : SPARE;
  localparam int RANK_BITS = $clog2(LANES + 1);
  localparam int POSITION_BITS = $clog2(STORED);

  // slices of at most this many u clusters store their spares
  localparam int EXTRA_SLICE_U = 32;

  // one set per pair generator credit
  localparam int SETS = 6;

  // slice_room falls at ROOM pending slices. Up to two more may already
  // have passed the sequencer, so the end queue holds two extra.
  localparam int ROOM = 4;
  localparam int ENDS = ROOM + 2;

  typedef struct packed {
    logic       empty;
    logic [4:0] score;
    logic [5:0] v_index;
  } rank_key_t;

  typedef struct packed {
    logic [5:0]  x_index;
    logic [12:0] x;
    logic [11:0] y;
    logic [11:0] charge;
  } payload_t;

  typedef struct packed {
    rank_key_t key;
    payload_t  payload;
  } ranked_t;

  typedef struct packed {
    ranked_t [STORED-1:0] entry;
    logic [5:0]           u_index;
  } set_t;

  typedef struct packed {
    slice_info_t info;
    logic [6:0]  sets;
  } slice_end_t;

  // an empty entry has an all-ones key, so it sorts after every triplet
  localparam ranked_t NONE = '1;

  function automatic logic [RANK_BITS-1:0] count_ones(input logic [LANES-1:0] bits);
    logic [RANK_BITS-1:0] count;
    count = '0;
    for (int i = 0; i < LANES; i++)
      count = count + RANK_BITS'(bits[i]);
    return count;
  endfunction

  // input registers
  ranked_t [LANES-1:0] lane_entry;
  logic [5:0]          lane_u_index;
  logic                lane_last;
  logic                lane_slice_end;
  slice_info_t         lane_slice_info;
  logic [5:0]          u_index_in;
  logic                last_in;

  always_comb begin
    u_index_in = '0;
    last_in = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      u_index_in = u_index_in | (triplets[lane].u_index & {6{triplets[lane].valid}});
      last_in = last_in | (triplets[lane].valid & triplets[lane].last);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_entry <= {LANES{NONE}};
      lane_last <= 1'b0;
      lane_slice_end <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (triplets[lane].valid && triplets[lane].hit) begin
          lane_entry[lane] <= '{
            key: '{
              empty:   1'b0,
              score:   triplets[lane].score,
              v_index: triplets[lane].v_index
            },
            payload: '{
              x_index: triplets[lane].x_index,
              x:       triplets[lane].x,
              y:       triplets[lane].y,
              charge:  triplets[lane].charge
            }
          };
        end else begin
          lane_entry[lane] <= NONE;
        end
      end
      lane_last <= last_in;
      lane_slice_end <= slice_end;
    end
  end

  always_ff @(posedge clk) begin
    lane_u_index <= u_index_in;
    lane_slice_info <= slice_end_info;
  end

  // sort the lanes
  logic [RANK_BITS-1:0]      lane_rank [LANES];
  ranked_t [LANE_SORTED-1:0] sorted_next;
  ranked_t [LANE_SORTED-1:0] sorted_entry;
  logic [5:0]                sorted_u_index;
  logic                      sorted_last;
  logic                      sorted_slice_end;
  slice_info_t               sorted_slice_info;

  for (genvar j = 0; j < LANES; j++) begin : gen_rank
    logic [LANES-1:0] ahead;
    for (genvar k = 0; k < LANES; k++) begin : gen_compare
      if (k < j) begin : gen_lower
        assign ahead[k] = lane_entry[k].key <= lane_entry[j].key;
      end else if (k > j) begin : gen_higher
        assign ahead[k] = lane_entry[k].key < lane_entry[j].key;
      end else begin : gen_self
        assign ahead[k] = 1'b0;
      end
    end
    assign lane_rank[j] = count_ones(ahead);
  end

  always_comb begin
    for (int r = 0; r < LANE_SORTED; r++) begin
      sorted_next[r] = '0;
      for (int j = 0; j < LANES; j++)
        sorted_next[r] = sorted_next[r] | (lane_entry[j] & {$bits(ranked_t){lane_rank[j] == RANK_BITS'(r)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_entry <= {LANE_SORTED{NONE}};
      sorted_last <= 1'b0;
      sorted_slice_end <= 1'b0;
    end else begin
      sorted_entry <= sorted_next;
      sorted_last <= lane_last;
      sorted_slice_end <= lane_slice_end;
    end
  end

  always_ff @(posedge clk) begin
    sorted_u_index <= lane_u_index;
    sorted_slice_info <= lane_slice_info;
  end

  // best four merge
  // Both lists are in key order, so each comparison row is a thermometer
  // code and a slot's source is found from two neighbouring bits, with no
  // count in the loop.
  ranked_t [KEPT-1:0]               kept;
  ranked_t [KEPT-1:0]               merged;
  logic [KEPT-1:0][LANE_SORTED-1:0] behind;

  for (genvar i = 0; i < KEPT; i++) begin : gen_behind_row
    for (genvar j = 0; j < LANE_SORTED; j++) begin : gen_behind
      assign behind[i][j] = sorted_entry[j].key < kept[i].key;
    end
  end

  for (genvar k = 0; k < KEPT; k++) begin : gen_slot
    localparam int NEW_TOP = (k < SORTED) ? k : SORTED - 1;
    logic [k:0]       from_kept;
    logic [NEW_TOP:0] from_new;

    for (genvar i = 0; i <= k; i++) begin : gen_from_kept
      localparam int AHEAD = k - i;
      if (AHEAD > SORTED) begin : gen_none
        assign from_kept[i] = 1'b0;
      end else if (AHEAD == SORTED) begin : gen_all
        assign from_kept[i] = behind[i][AHEAD-1];
      end else if (AHEAD == 0) begin : gen_first
        assign from_kept[i] = !behind[i][0];
      end else begin : gen_between
        assign from_kept[i] = behind[i][AHEAD-1] & !behind[i][AHEAD];
      end
    end

    for (genvar j = 0; j <= NEW_TOP; j++) begin : gen_from_new
      localparam int AHEAD = k - j;
      if (AHEAD == 0) begin : gen_first
        assign from_new[j] = behind[0][j];
      end else begin : gen_between
        assign from_new[j] = !behind[AHEAD-1][j] & behind[AHEAD][j];
      end
    end

    always_comb begin
      merged[k] = '0;
      for (int i = 0; i <= k; i++)
        merged[k] = merged[k] | (kept[i] & {$bits(ranked_t){from_kept[i]}});
      for (int j = 0; j <= NEW_TOP; j++)
        merged[k] = merged[k] | (sorted_entry[j] & {$bits(ranked_t){from_new[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      kept <= {KEPT{NONE}};
    else if (sorted_last)
      kept <= {KEPT{NONE}};
    else
      kept <= merged;
  end

  // places pushed out of the best four
  // The same comparisons give the places after the fourth, so the pushed
  // triplets come out of the merge in key order.
  ranked_t [PUSHED-1:0] pushed_next;

  for (genvar p = 0; p < PUSHED; p++) begin : gen_pushed
    localparam int PLACE = KEPT + p;
    logic [KEPT-1:0]        from_kept;
    logic [LANE_SORTED-1:0] from_new;

    for (genvar i = 0; i < KEPT; i++) begin : gen_from_kept
      localparam int AHEAD = PLACE - i;
      if (AHEAD > LANE_SORTED) begin : gen_none
        assign from_kept[i] = 1'b0;
      end else if (AHEAD == LANE_SORTED) begin : gen_all
        assign from_kept[i] = behind[i][AHEAD-1];
      end else begin : gen_between
        assign from_kept[i] = behind[i][AHEAD-1] & !behind[i][AHEAD];
      end
    end

    for (genvar j = 0; j < LANE_SORTED; j++) begin : gen_from_new
      localparam int AHEAD = PLACE - j;
      if (AHEAD > KEPT || AHEAD < 0) begin : gen_none
        assign from_new[j] = 1'b0;
      end else if (AHEAD == KEPT) begin : gen_all
        assign from_new[j] = !behind[KEPT-1][j];
      end else if (AHEAD == 0) begin : gen_first
        assign from_new[j] = behind[0][j];
      end else begin : gen_between
        assign from_new[j] = !behind[AHEAD-1][j] & behind[AHEAD][j];
      end
    end

    always_comb begin
      pushed_next[p] = '0;
      for (int i = 0; i < KEPT; i++)
        pushed_next[p] = pushed_next[p] | (kept[i] & {$bits(ranked_t){from_kept[i]}});
      for (int j = 0; j < LANE_SORTED; j++)
        pushed_next[p] = pushed_next[p] | (sorted_entry[j] & {$bits(ranked_t){from_new[j]}});
    end
  end

  ranked_t [PUSHED-1:0] pushed;
  ranked_t [KEPT-1:0]   spill_kept;
  logic [5:0]           spill_u_index;
  logic                 spill_last;
  logic                 spill_extras;
  logic                 extras;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= {PUSHED{NONE}};
      spill_last <= 1'b0;
      spill_extras <= 1'b0;
    end else begin
      pushed <= pushed_next;
      spill_last <= sorted_last;
      spill_extras <= extras;
    end
  end

  always_ff @(posedge clk) begin
    if (sorted_last) begin
      spill_kept <= merged;
      spill_u_index <= sorted_u_index;
    end
  end

  // spare merge
  ranked_t [SPARE-1:0]          spare;
  ranked_t [SPARE-1:0]          spare_merged;
  logic [SPARE-1:0][PUSHED-1:0] spare_behind;

  for (genvar i = 0; i < SPARE; i++) begin : gen_spare_behind_row
    for (genvar j = 0; j < PUSHED; j++) begin : gen_spare_behind
      assign spare_behind[i][j] = pushed[j].key < spare[i].key;
    end
  end

  for (genvar k = 0; k < SPARE; k++) begin : gen_spare_slot
    localparam int NEW_TOP = (k < PUSHED) ? k : PUSHED - 1;
    logic [k:0]       from_spare;
    logic [NEW_TOP:0] from_pushed;

    for (genvar i = 0; i <= k; i++) begin : gen_from_spare
      localparam int AHEAD = k - i;
      if (AHEAD > PUSHED) begin : gen_none
        assign from_spare[i] = 1'b0;
      end else if (AHEAD == PUSHED) begin : gen_all
        assign from_spare[i] = spare_behind[i][AHEAD-1];
      end else if (AHEAD == 0) begin : gen_first
        assign from_spare[i] = !spare_behind[i][0];
      end else begin : gen_between
        assign from_spare[i] = spare_behind[i][AHEAD-1] & !spare_behind[i][AHEAD];
      end
    end

    for (genvar j = 0; j <= NEW_TOP; j++) begin : gen_from_pushed
      localparam int AHEAD = k - j;
      if (AHEAD == 0) begin : gen_first
        assign from_pushed[j] = spare_behind[0][j];
      end else begin : gen_between
        assign from_pushed[j] = !spare_behind[AHEAD-1][j] & spare_behind[AHEAD][j];
      end
    end

    always_comb begin
      spare_merged[k] = '0;
      for (int i = 0; i <= k; i++)
        spare_merged[k] = spare_merged[k] | (spare[i] & {$bits(ranked_t){from_spare[i]}});
      for (int j = 0; j <= NEW_TOP; j++)
        spare_merged[k] = spare_merged[k] | (pushed[j] & {$bits(ranked_t){from_pushed[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      spare <= {SPARE{NONE}};
    else if (spill_last)
      spare <= {SPARE{NONE}};
    else
      spare <= spare_merged;
  end

  // extras rule of each slice, from its start to its end marker
  // Two entries are enough, since a slice starts only after the previous
  // one has left the lanes.
  logic [1:0] extras_queue;
  logic       extras_write;
  logic       extras_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extras_queue <= '0;
      extras_write <= 1'b0;
      extras_read <= 1'b0;
    end else begin
      if (slice_start) begin
        extras_queue[extras_write] <= slice_u_count <= 7'(EXTRA_SLICE_U);
        extras_write <= !extras_write;
      end
      if (sorted_slice_end)
        extras_read <= !extras_read;
    end
  end

  assign extras = extras_queue[extras_read];

  // set queue
  // A finished set goes straight to the current set when the queue is
  // empty. Its credit is returned as it enters the current set, which keeps
  // the credit loop short enough for a u cluster every four cycles. A set
  // with spares is finished one cycle after its last merge, and a set
  // without them still leaves from the merge itself.
  set_t            set_queue [SETS];
  set_t            set_oldest;
  set_t            set_late;
  set_t            set_early;
  set_t            set_finished;
  set_t            set_other;
  set_t            set_source;
  set_t            current;
  logic            push_now;
  logic            push_late;
  logic            set_done;
  logic [SETS-1:0] set_write_sel;
  logic [SETS-1:0] set_read_sel;
  logic [2:0]      set_count;
  logic [6:0] slice_sets;
  logic       set_push;
  logic       set_pop;
  logic       current_valid;
  logic       current_free;
  logic       current_load;

  always_comb begin
    set_oldest = '0;
    for (int i = 0; i < SETS; i++)
      set_oldest = set_oldest | (set_queue[i] & {$bits(set_t){set_read_sel[i]}});
  end

  assign push_now = sorted_last && !extras;
  assign push_late = spill_last && spill_extras;
  assign set_done = push_now || push_late;

  assign set_late = '{entry: {spare_merged, spill_kept}, u_index: spill_u_index};
  assign set_early = '{entry: {{SPARE{NONE}}, merged}, u_index: sorted_u_index};
  assign set_finished = push_late ? set_late : set_early;

  // merged passes a single mux on its way to the current set
  assign set_other = (set_count != '0) ? set_oldest : set_late;
  assign set_source = (push_late || (set_count != '0)) ? set_other : set_early;
  assign set_pop = current_load && (set_count != '0);
  assign set_push = set_done && !(current_load && (set_count == '0));

  always_ff @(posedge clk) begin
    for (int i = 0; i < SETS; i++)
      if (set_push && set_write_sel[i])
        set_queue[i] <= set_finished;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_write_sel <= SETS'(1);
      set_read_sel <= SETS'(1);
      set_count <= '0;
      slice_sets <= '0;
    end else begin
      if (set_push)
        set_write_sel <= {set_write_sel[SETS-2:0], set_write_sel[SETS-1]};
      if (set_pop)
        set_read_sel <= {set_read_sel[SETS-2:0], set_read_sel[SETS-1]};
      set_count <= set_count + 3'(set_push) - 3'(set_pop);
      if (sorted_slice_end)
        slice_sets <= '0;
      else
        slice_sets <= slice_sets + 7'(sorted_last);
    end
  end

  // slice end queue
  slice_end_t      end_queue [ENDS];
  slice_end_t      end_head;
  logic [ENDS-1:0] end_write_sel;
  logic [ENDS-1:0] end_read_sel;
  logic [2:0]      end_count;
  logic            close;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENDS; i++)
      if (sorted_slice_end && end_write_sel[i])
        end_queue[i] <= '{info: sorted_slice_info, sets: slice_sets};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write_sel <= ENDS'(1);
      end_read_sel <= ENDS'(1);
      end_count <= '0;
    end else begin
      if (sorted_slice_end)
        end_write_sel <= {end_write_sel[ENDS-2:0], end_write_sel[ENDS-1]};
      if (close)
        end_read_sel <= {end_read_sel[ENDS-2:0], end_read_sel[ENDS-1]};
      end_count <= end_count + 3'(sorted_slice_end) - 3'(close);
    end
  end

  always_comb begin
    end_head = '0;
    for (int i = 0; i < ENDS; i++)
      end_head = end_head | (end_queue[i] & {$bits(slice_end_t){end_read_sel[i]}});
  end

  // current set, worst candidate first
  logic [STORED-1:0]        current_filled;
  logic [STORED-1:0]        current_end;
  logic [POSITION_BITS-1:0] current_worst;
  logic [POSITION_BITS-1:0] emitted;
  logic [POSITION_BITS-1:0] position;
  logic [6:0]               sets_taken;
  logic                     boundary;
  logic                     emit;
  logic                     write_now;
  logic                     set_held;
  logic [1:0]               held_set;
  logic [8:0]               stored;
  logic [4:0]               pick_score;
  logic [5:0]               pick_v_index;
  payload_t                 pick_payload;
  logic [5:0]               pick_u_index;
  logic                     pick_valid;

  // filled entries always form a prefix of the set, spares only behind four kept
  always_comb begin
    for (int i = 0; i < STORED; i++)
      current_filled[i] = !current.entry[i].key.empty;
  end

  assign current_end = current_filled & ~{1'b0, current_filled[STORED-1:1]};

  always_comb begin
    current_worst = '0;
    for (int i = 0; i < STORED; i++)
      current_worst = current_worst | (current_end[i] ? POSITION_BITS'(i) : '0);
  end

  assign position = current_worst - emitted;
  assign write_now = pick_valid && alloc_valid;
  assign emit = current_valid && current_filled[0] && (!pick_valid || write_now) && (set_held || set_free);
  assign current_free = !current_valid || !current_filled[0] || (emit && (position == '0));
  assign boundary = (end_count != '0) && (sets_taken == end_head.sets);
  assign current_load = current_free && ((set_count != '0) || set_done) && !boundary;
  assign set_acquire = emit && !set_held;
  assign close = boundary && !current_valid && !pick_valid && token_room;

  always_ff @(posedge clk) begin
    if (current_load)
      current <= set_source;
    if (emit) begin
      pick_score <= current.entry[position].key.score;
      pick_v_index <= current.entry[position].key.v_index;
      pick_payload <= current.entry[position].payload;
      pick_u_index <= current.u_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      emitted <= '0;
      sets_taken <= '0;
      pick_valid <= 1'b0;
      set_held <= 1'b0;
      held_set <= '0;
      stored <= '0;
      credit_return <= 1'b0;
    end else begin
      current_valid <= current_load || !current_free;
      if (current_load)
        emitted <= '0;
      else if (emit)
        emitted <= emitted + 1'b1;
      if (close)
        sets_taken <= '0;
      else
        sets_taken <= sets_taken + 7'(current_load);
      pick_valid <= emit || (pick_valid && !write_now);
      if (set_acquire) begin
        set_held <= 1'b1;
        held_set <= set_next;
      end else if (close) begin
        set_held <= 1'b0;
      end
      if (close)
        stored <= '0;
      else
        stored <= stored + 9'(write_now);
      credit_return <= current_load;
    end
  end

  // store write and list update
  assign alloc_take = write_now;
  assign head_write = write_now;
  assign head_set = held_set;
  assign head_score = pick_score;
  assign head_entry = alloc_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_wr_en <= 1'b0;
    else
      store_wr_en <= write_now;
  end

  logic [54:0] store_fields;

  always_ff @(posedge clk) begin
    store_wr_addr <= alloc_entry;
    store_fields <= {pick_u_index, pick_v_index, pick_payload.x_index, pick_payload.x, pick_payload.y, pick_payload.charge};
  end

  // The list link is registered in the head sets, beside the head array, because the lookup and
  // the trip back to the ranker did not fit one cycle. It joins the word in the same cycle as before.
  assign store_wr_data = {head_next, head_end, store_fields};

  // slice token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      token_push <= 1'b0;
    else
      token_push <= close;
  end

  always_ff @(posedge clk) begin
    token_info <= end_head.info;
    token_has_set <= set_held;
    token_set <= held_set;
    token_stored <= stored;
  end

  // slices pending from ranker input to egress
  logic [2:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      slice_room <= 1'b0;
      busy <= 1'b0;
    end else begin
      pending <= pending + 3'(lane_slice_end) - 3'(slice_retired);
      slice_room <= pending < 3'(ROOM);
      busy <= (pending != '0) || lane_last || sorted_last || !kept[0].key.empty || spill_last
              || current_valid || pick_valid || set_held;
    end
  end

endmodule
