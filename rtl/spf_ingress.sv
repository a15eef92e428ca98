module spf_ingress
  import spf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,

  output logic        wr_en_a,
  output logic [8:0]  wr_addr_a,
  output logic [31:0] wr_data_a,
  output logic        wr_en_b,
  output logic [8:0]  wr_addr_b,
  output logic [31:0] wr_data_b,

  output logic [4:0]  waiting_slots,
  input  logic [4:0]  peer_waiting_a,
  input  logic [4:0]  peer_waiting_b,

  output logic        oldest_valid,
  output logic [3:0]  oldest_slot,
  output logic [3:0]  oldest_tag,
  output logic [6:0]  oldest_count,
  output logic        oldest_overflow,
  output logic        oldest_tag_change,
  input  logic        start,
  input  logic        free,

  output logic        tag_change_closed
);

  localparam int LEAD_LIMIT = 6;
  localparam logic [10:0] END_CODE = 11'd1;

  typedef struct packed {
    logic [3:0] tag;
    logic [6:0] count;
    logic       overflow;
    logic       tag_change;
  } slot_info_t;

  // skid buffer
  logic [63:0] beat [2];
  logic        beat_write_ptr;
  logic        beat_read_ptr;
  logic [1:0]  beat_count;
  logic        push;
  logic        pop;
  logic [1:0]  beat_count_next;
  logic [1:0]  push_ends;

  // slot state
  logic        dropping;
  logic        slot_open;
  logic [3:0]  open_tag;
  logic [6:0]  open_count;
  logic        open_overflow;
  logic [3:0]  fill_slot;
  logic [3:0]  head_slot;
  logic [4:0]  closed_count;
  logic        head_started;
  logic        aligned;
  logic [2:0]  pending_ends;
  slot_info_t  slot_info [SLOTS];
  logic        second_word;

  // word decode
  logic [63:0] head_beat;
  cluster_t    word_a;
  cluster_t    word_b;
  logic        a_marker;
  logic        a_end;
  logic        b_marker;
  logic        b_end;
  logic        slot_free;

  // first word of the cycle
  logic        a_stall;
  logic        a_close;
  logic        a_write;
  logic [5:0]  a_index;
  slot_info_t  a_closed_info;
  logic        dropping_after_a;
  logic        open_after_a;
  logic [3:0]  tag_after_a;
  logic [6:0]  count_after_a;
  logic        overflow_after_a;
  logic [3:0]  slot_after_a;

  // second word, taken in the same cycle only when it continues the open slot
  logic        b_take;
  logic        b_write;
  logic        dropping_after_b;
  logic [6:0]  count_after_b;
  logic        overflow_after_b;

  assign push = link_valid && link_ready;

  assign head_beat = beat[beat_read_ptr];
  assign word_a = second_word ? head_beat[63:32] : head_beat[31:0];
  assign word_b = head_beat[63:32];

  assign a_marker = (word_a.width == 4'd0);
  assign a_end = a_marker && (word_a.charge == END_CODE);
  assign b_marker = (word_b.width == 4'd0);
  assign b_end = b_marker && (word_b.charge == END_CODE);

  // a slot neither closed nor open is left
  assign slot_free = ({1'b0, closed_count} + {5'd0, slot_open}) < 6'(SLOTS);

  always_comb begin
    a_stall = 1'b0;
    a_close = 1'b0;
    a_write = 1'b0;
    a_index = open_count[5:0];
    a_closed_info = '{tag: open_tag, count: open_count, overflow: open_overflow, tag_change: 1'b0};
    dropping_after_a = dropping;
    open_after_a = slot_open;
    tag_after_a = open_tag;
    count_after_a = open_count;
    overflow_after_a = open_overflow;
    slot_after_a = fill_slot;

    if (dropping) begin
      dropping_after_a = !a_end;
    end else if (!a_marker) begin
      if (!slot_open || word_a.tag != open_tag) begin
        a_stall = !slot_free;
        a_close = slot_open;
        a_closed_info.tag_change = 1'b1;
        a_write = 1'b1;
        a_index = 6'd0;
        open_after_a = 1'b1;
        tag_after_a = word_a.tag;
        count_after_a = 7'd1;
        overflow_after_a = 1'b0;
        slot_after_a = slot_open ? fill_slot + 4'd1 : fill_slot;
      end else if (open_count[6]) begin
        overflow_after_a = 1'b1;
      end else begin
        a_write = 1'b1;
        count_after_a = open_count + 7'd1;
      end
    end else if (a_end) begin
      a_stall = !slot_open && !slot_free;
      a_close = 1'b1;
      open_after_a = 1'b0;
      if (slot_open) begin
        a_closed_info.tag_change = (word_a.tag != open_tag);
      end else begin
        a_closed_info = '{tag: word_a.tag, count: 7'd0, overflow: 1'b0, tag_change: 1'b0};
      end
    end
  end

  always_comb begin
    b_take = 1'b0;
    b_write = 1'b0;
    dropping_after_b = dropping_after_a;
    count_after_b = count_after_a;
    overflow_after_b = overflow_after_a;

    if (dropping_after_a) begin
      b_take = 1'b1;
      dropping_after_b = !b_end;
    end else if (b_marker) begin
      b_take = !b_end;
    end else if (open_after_a && word_b.tag == tag_after_a) begin
      b_take = 1'b1;
      if (count_after_a[6]) begin
        overflow_after_b = 1'b1;
      end else begin
        b_write = 1'b1;
        count_after_b = count_after_a + 7'd1;
      end
    end
  end

  // head beat leaves once both its words are taken
  assign pop = (beat_count != 2'd0) && !a_stall && (second_word || b_take);

  assign beat_count_next = beat_count + {1'b0, push} - {1'b0, pop};

  // lead limit
  // ready reacts a cycle late, so it falls while one more beat of two end
  // markers could take the view more than LEAD_LIMIT slices ahead
  logic [4:0] peer_waiting_min;
  logic [5:0] lead_base;
  logic [5:0] lead_bound;
  logic [1:0] lead_room_for;
  logic       lead_room;

  function automatic logic is_end(input cluster_t word);
    return (word.width == 4'd0) && (word.charge == END_CODE);
  endfunction

  assign push_ends = {1'b0, is_end(link_data[31:0])} + {1'b0, is_end(link_data[63:32])};

  assign peer_waiting_min = (peer_waiting_a < peer_waiting_b) ? peer_waiting_a : peer_waiting_b;
  assign lead_base = {1'b0, waiting_slots} + {3'd0, pending_ends} + 6'd2;

  // Until a slice has started after the reset the views' first slots may be
  // different slices, and a peer's count may hold slots that the tag check
  // will drop, so each view then holds at most one slot and the next beat.
  assign lead_bound = aligned ? {1'b0, peer_waiting_min} + 6'(LEAD_LIMIT) : 6'd3;

  // a beat taken now counts as two end markers until they are counted, so
  // that the link's data stays off the path to the ready register
  assign lead_room_for[0] = lead_base <= lead_bound;
  assign lead_room_for[1] = lead_base + 6'd2 <= lead_bound;
  assign lead_room = push ? lead_room_for[1] : lead_room_for[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write_ptr <= 1'b0;
      beat_read_ptr <= 1'b0;
      beat_count <= 2'd0;
      link_ready <= 1'b0;
    end else begin
      if (push) begin
        beat_write_ptr <= !beat_write_ptr;
      end
      if (pop) begin
        beat_read_ptr <= !beat_read_ptr;
      end
      beat_count <= beat_count_next;
      link_ready <= (beat_count_next < 2'd2) && lead_room;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      beat[beat_write_ptr] <= link_data;
    end
  end

  // slot bookkeeping
  logic word_taken;

  assign word_taken = (beat_count != 2'd0) && !a_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      slot_open <= 1'b0;
      open_tag <= 4'd0;
      open_count <= 7'd0;
      open_overflow <= 1'b0;
      fill_slot <= 4'd0;
      head_slot <= 4'd0;
      closed_count <= 5'd0;
      head_started <= 1'b0;
      aligned <= 1'b0;
      pending_ends <= 3'd0;
      second_word <= 1'b0;
      tag_change_closed <= 1'b0;
    end else begin
      tag_change_closed <= 1'b0;

      if (word_taken) begin
        second_word <= !second_word && !b_take;
        slot_open <= open_after_a;
        open_tag <= tag_after_a;
        if (second_word || !b_take) begin
          dropping <= dropping_after_a;
          open_count <= count_after_a;
          open_overflow <= overflow_after_a;
        end else begin
          dropping <= dropping_after_b;
          open_count <= count_after_b;
          open_overflow <= overflow_after_b;
        end
        if (a_close) begin
          fill_slot <= fill_slot + 4'd1;
          tag_change_closed <= a_closed_info.tag_change;
        end
      end

      if (free) begin
        head_slot <= head_slot + 4'd1;
      end
      closed_count <= closed_count + {4'd0, word_taken && a_close} - {4'd0, free};

      // the oldest slot counts for the lead limit until a start takes it
      if (start) begin
        head_started <= 1'b1;
        aligned <= 1'b1;
      end else if (free) begin
        head_started <= 1'b0;
      end

      pending_ends <= pending_ends + (push ? {1'b0, push_ends} : 3'd0)
                    - {2'd0, word_taken && a_end}
                    - {2'd0, word_taken && !second_word && b_take && b_end};
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken && a_close) begin
      slot_info[fill_slot] <= a_closed_info;
    end
  end

  // queue writes, registered ahead of the macros
  logic        b_write_now;
  logic [5:0]  b_index;

  assign b_write_now = word_taken && !second_word && b_write;
  assign b_index = count_after_a[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_a <= 1'b0;
      wr_en_b <= 1'b0;
    end else begin
      wr_en_a <= (word_taken && a_write && !a_index[0]) || (b_write_now && !b_index[0]);
      wr_en_b <= (word_taken && a_write && a_index[0]) || (b_write_now && b_index[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken && a_write && !a_index[0]) begin
      wr_addr_a <= {slot_after_a, a_index[5:1]};
      wr_data_a <= word_a;
    end else begin
      wr_addr_a <= {slot_after_a, b_index[5:1]};
      wr_data_a <= word_b;
    end
    if (word_taken && a_write && a_index[0]) begin
      wr_addr_b <= {slot_after_a, a_index[5:1]};
      wr_data_b <= word_a;
    end else begin
      wr_addr_b <= {slot_after_a, b_index[5:1]};
      wr_data_b <= word_b;
    end
  end

  // oldest closed slot
  assign waiting_slots = closed_count - {4'd0, head_started};
  assign oldest_valid = (closed_count != 5'd0);
  assign oldest_slot = head_slot;
  assign oldest_tag = slot_info[head_slot].tag;
  assign oldest_count = slot_info[head_slot].count;
  assign oldest_overflow = slot_info[head_slot].overflow;
  assign oldest_tag_change = slot_info[head_slot].tag_change;

endmodule
