module spf_ingress
  import spf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_positions,

  input  logic [63:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,

  output logic        wr_en_a,
  output logic [8:0]  wr_addr_a,
  output logic [31:0] wr_data_a,
  output logic        wr_en_b,
  output logic [8:0]  wr_addr_b,
  output logic [31:0] wr_data_b,

  output logic        position_known,
  output logic [3:0]  ended_tag,
  input  logic        peer_known_a,
  input  logic [3:0]  peer_ended_a,
  input  logic        peer_known_b,
  input  logic [3:0]  peer_ended_b,
  output logic        stopped,
  input  logic        peer_stopped_a,
  input  logic        peer_stopped_b,
  input  logic        slot_missing,

  output logic        oldest_valid,
  output logic [3:0]  oldest_slot,
  output logic [3:0]  oldest_tag,
  output logic [6:0]  oldest_count,
  output logic        oldest_overflow,
  output logic        oldest_tag_change,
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

  // slot state
  logic        dropping;
  logic        drop_tag_valid;
  logic [3:0]  drop_tag;
  logic        slot_open;
  logic [3:0]  open_tag;
  logic [6:0]  open_count;
  logic        open_overflow;
  logic [3:0]  fill_slot;
  logic [3:0]  head_slot;
  logic [4:0]  closed_count;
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
  logic        a_dropped;
  logic        a_stall;
  logic        a_close;
  logic        a_write;
  logic [5:0]  a_index;
  slot_info_t  a_closed_info;
  logic        dropping_after_a;
  logic        drop_tag_valid_after_a;
  logic [3:0]  drop_tag_after_a;
  logic        open_after_a;
  logic [3:0]  tag_after_a;
  logic [6:0]  count_after_a;
  logic        overflow_after_a;
  logic [3:0]  slot_after_a;

  // second word, taken in the same cycle only when it continues the open slot
  logic        b_take;
  logic        b_write;
  logic        dropping_after_b;
  logic        drop_tag_valid_after_b;
  logic [3:0]  drop_tag_after_b;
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

  // the slice cut by a reset ends at an end marker or at a cluster of another tag
  assign a_dropped = dropping && (a_marker || !drop_tag_valid || word_a.tag == drop_tag);

  always_comb begin
    a_stall = 1'b0;
    a_close = 1'b0;
    a_write = 1'b0;
    a_index = open_count[5:0];
    a_closed_info = '{tag: open_tag, count: open_count, overflow: open_overflow, tag_change: 1'b0};
    dropping_after_a = dropping;
    drop_tag_valid_after_a = drop_tag_valid;
    drop_tag_after_a = drop_tag;
    open_after_a = slot_open;
    tag_after_a = open_tag;
    count_after_a = open_count;
    overflow_after_a = open_overflow;
    slot_after_a = fill_slot;

    if (a_dropped) begin
      dropping_after_a = !a_end;
      if (!a_marker) begin
        drop_tag_valid_after_a = 1'b1;
        drop_tag_after_a = word_a.tag;
      end
    end else if (!a_marker) begin
      dropping_after_a = 1'b0;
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
    drop_tag_valid_after_b = drop_tag_valid_after_a;
    drop_tag_after_b = drop_tag_after_a;
    count_after_b = count_after_a;
    overflow_after_b = overflow_after_a;

    // a cluster that ends the drop waits for the next cycle, where it opens a slot
    if (dropping_after_a) begin
      if (b_marker || !drop_tag_valid_after_a || word_b.tag == drop_tag_after_a) begin
        b_take = 1'b1;
        dropping_after_b = !b_end;
        if (!b_marker) begin
          drop_tag_valid_after_b = 1'b1;
          drop_tag_after_b = word_b.tag;
        end
      end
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

  // link position, from the tags of the words that cross
  // rst_n moves no sender, so it keeps the position. Only a reset of both
  // domains clears it, and until the next word crosses the position then
  // comes from the beat that the sender holds, with every link waiting until
  // all three are known.
  logic [3:0]  newest_tag;
  logic        idle_seen;
  logic [3:0]  ahead_a;
  logic [3:0]  ahead_b;
  logic [1:0]  lead_room_for;
  logic        lead_held;
  logic        queue_stopped;
  logic        lead_room;
  logic        idle_room;

  function automatic logic is_idle(input cluster_t word);
    return (word.width == 4'd0) && (word.charge != END_CODE);
  endfunction

  cluster_t link_word_a;
  cluster_t link_word_b;
  logic     link_idle_a;
  logic     link_idle_b;

  assign link_word_a = link_data[31:0];
  assign link_word_b = link_data[63:32];
  assign link_idle_a = is_idle(link_word_a);
  assign link_idle_b = is_idle(link_word_b);

  always_ff @(posedge clk) begin
    if (clear_positions) begin
      position_known <= 1'b0;
      newest_tag <= 4'd0;
      ended_tag <= 4'd0;
    end else begin
      if (push) begin
        if (!link_idle_b) begin
          position_known <= 1'b1;
          newest_tag <= link_word_b.tag;
          ended_tag <= link_word_b.tag - {3'd0, link_word_b.width != 4'd0};
        end else if (!link_idle_a) begin
          position_known <= 1'b1;
          newest_tag <= link_word_a.tag;
          ended_tag <= link_word_a.tag - {3'd0, link_word_a.width != 4'd0};
        end
      end else if (link_valid && !position_known) begin
        if (!link_idle_a) begin
          position_known <= 1'b1;
          newest_tag <= link_word_a.tag - 4'd1;
          ended_tag <= link_word_a.tag - 4'd1;
        end else if (!link_idle_b) begin
          position_known <= 1'b1;
          newest_tag <= link_word_b.tag - 4'd1;
          ended_tag <= link_word_b.tag - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_seen <= 1'b0;
    else
      idle_seen <= !push && link_valid && !position_known && link_idle_a && link_idle_b;
  end

  // lead limit
  // Ready reacts a cycle late, and a beat can carry words of two slices, so
  // ready falls while two more beats could take the newest slice more than
  // LEAD_LIMIT past a peer's last ended one. A lead of 8 or more reads as behind.
  assign ahead_a = newest_tag - peer_ended_a;
  assign ahead_b = newest_tag - peer_ended_b;

  assign lead_room_for[0] = (ahead_a[3] || ahead_a <= 4'(LEAD_LIMIT - 2))
                         && (ahead_b[3] || ahead_b <= 4'(LEAD_LIMIT - 2));
  assign lead_room_for[1] = (ahead_a[3] || ahead_a <= 4'(LEAD_LIMIT - 4))
                         && (ahead_b[3] || ahead_b <= 4'(LEAD_LIMIT - 4));
  assign lead_held = position_known && peer_known_a && peer_known_b && !lead_room_for[0];

  // With tags that follow one another, the link with the lowest newest slice
  // always has room, and a full queue waits only for the tag check, so three
  // links stopped at once means a wrong tag, and the held ones go on. A full
  // queue counts only while some view has no closed slot, since the tag check
  // frees one otherwise, or ENABLE is 0 and nothing should move.
  assign queue_stopped = (beat_count != 2'd0) && a_stall && slot_missing;
  assign stopped = lead_held || queue_stopped;
  assign lead_room = position_known && peer_known_a && peer_known_b
                  && ((push ? lead_room_for[1] : lead_room_for[0]) || (lead_held && peer_stopped_a && peer_stopped_b));

  // a held beat of two idle words moves no position
  assign idle_room = !position_known && idle_seen && !push;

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
      link_ready <= (beat_count_next < 2'd2) && (lead_room || idle_room);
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
      drop_tag_valid <= 1'b0;
      drop_tag <= 4'd0;
      slot_open <= 1'b0;
      open_tag <= 4'd0;
      open_count <= 7'd0;
      open_overflow <= 1'b0;
      fill_slot <= 4'd0;
      head_slot <= 4'd0;
      closed_count <= 5'd0;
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
          drop_tag_valid <= drop_tag_valid_after_a;
          drop_tag <= drop_tag_after_a;
          open_count <= count_after_a;
          open_overflow <= overflow_after_a;
        end else begin
          dropping <= dropping_after_b;
          drop_tag_valid <= drop_tag_valid_after_b;
          drop_tag <= drop_tag_after_b;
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
  assign oldest_valid = (closed_count != 5'd0);
  assign oldest_slot = head_slot;
  assign oldest_tag = slot_info[head_slot].tag;
  assign oldest_count = slot_info[head_slot].count;
  assign oldest_overflow = slot_info[head_slot].overflow;
  assign oldest_tag_change = slot_info[head_slot].tag_change;

endmodule
