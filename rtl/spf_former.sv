module spf_former
  import spf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] u_data,
  input  logic        u_valid,
  output logic        u_ready,
  input  logic [63:0] v_data,
  input  logic        v_valid,
  output logic        v_ready,
  input  logic [63:0] x_data,
  input  logic        x_valid,
  output logic        x_ready,

  output logic [63:0] sp_data,
  output logic        sp_valid,
  input  logic        sp_ready,

  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int U = 0;
  localparam int V = 1;
  localparam int X = 2;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  spf_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // the tables keep their contents over rst_n, so the register file that
  // drives their port and the clk half of the bridge take a reset that
  // asserts at a clk edge and never cuts a table write between edges
  logic config_rst_n;

  spf_reset_sync #(.CLOCKED_ASSERTION(1'b1)) u_config_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (config_rst_n)
  );

  // a reset of both domains together, as at power-up, clears the link positions
  // Both pins get samplers of their own, because config_rst_n is a reset tree over the register
  // file and its branch to the ingresses missed setup by 1.2 ns (t81).
  logic rst_n_clocked_n;
  logic presetn_clocked_n;
  logic clear_positions;

  spf_reset_sync #(.CLOCKED_ASSERTION(1'b1)) u_power_up_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_clocked_n)
  );

  spf_reset_sync #(.CLOCKED_ASSERTION(1'b1)) u_power_up_sync (
    .clk       (clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (presetn_clocked_n)
  );

  assign clear_positions = !rst_n_clocked_n && !presetn_clocked_n;

  // one more reset stage beside each unit, so that the release reaches its flops within a cycle
  logic ingress_u_rst_n;

  spf_reset_stage u_reset_ingress_u (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ingress_u_rst_n)
  );

  logic ingress_v_rst_n;

  spf_reset_stage u_reset_ingress_v (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ingress_v_rst_n)
  );

  logic ingress_x_rst_n;

  spf_reset_stage u_reset_ingress_x (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ingress_x_rst_n)
  );

  logic sequencer_rst_n;

  spf_reset_stage u_reset_sequencer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sequencer_rst_n)
  );

  logic v_loader_rst_n;

  spf_reset_stage u_reset_v_loader (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (v_loader_rst_n)
  );

  logic x_loader_rst_n;

  spf_reset_stage u_reset_x_loader (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (x_loader_rst_n)
  );

  logic pair_gen_rst_n;

  spf_reset_stage u_reset_pair_gen (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pair_gen_rst_n)
  );

  logic ranker_rst_n;

  spf_reset_stage u_reset_ranker (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ranker_rst_n)
  );

  logic arbiter_rst_n;

  spf_reset_stage u_reset_arbiter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (arbiter_rst_n)
  );

  logic egress_rst_n;

  spf_reset_stage u_reset_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (egress_rst_n)
  );

  spf_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ingress and queues
  logic [2:0]  position_known;
  logic [3:0]  ended_tag [3];
  logic [2:0]  link_stopped;
  logic        slot_missing;
  logic        load_start;
  logic [2:0]  oldest_valid;
  logic [3:0]  oldest_slot [3];
  logic [3:0]  oldest_tag [3];
  logic [6:0]  oldest_count [3];
  logic [2:0]  oldest_overflow;
  logic [2:0]  oldest_tag_change;
  logic [2:0]  slot_free;
  logic [2:0]  tag_change_closed;

  assign slot_missing = !(&oldest_valid);

  logic        queue_wr_en_a [3];
  logic [8:0]  queue_wr_addr_a [3];
  logic [31:0] queue_wr_data_a [3];
  logic        queue_wr_en_b [3];
  logic [8:0]  queue_wr_addr_b [3];
  logic [31:0] queue_wr_data_b [3];
  logic        queue_rd_en_a [3];
  logic [8:0]  queue_rd_addr_a [3];
  logic [31:0] queue_rd_data_a [3];
  logic        queue_rd_en_b [3];
  logic [8:0]  queue_rd_addr_b [3];
  logic [31:0] queue_rd_data_b [3];

  spf_ingress u_ingress_u (
    .clk               (clk),
    .rst_n             (ingress_u_rst_n),
    .clear_positions   (clear_positions),
    .link_data         (u_data),
    .link_valid        (u_valid),
    .link_ready        (u_ready),
    .wr_en_a           (queue_wr_en_a[U]),
    .wr_addr_a         (queue_wr_addr_a[U]),
    .wr_data_a         (queue_wr_data_a[U]),
    .wr_en_b           (queue_wr_en_b[U]),
    .wr_addr_b         (queue_wr_addr_b[U]),
    .wr_data_b         (queue_wr_data_b[U]),
    .position_known    (position_known[U]),
    .ended_tag         (ended_tag[U]),
    .peer_known_a      (position_known[V]),
    .peer_ended_a      (ended_tag[V]),
    .peer_known_b      (position_known[X]),
    .peer_ended_b      (ended_tag[X]),
    .stopped           (link_stopped[U]),
    .slot_missing      (slot_missing),
    .peer_stopped_a    (link_stopped[V]),
    .peer_stopped_b    (link_stopped[X]),
    .oldest_valid      (oldest_valid[U]),
    .oldest_slot       (oldest_slot[U]),
    .oldest_tag        (oldest_tag[U]),
    .oldest_count      (oldest_count[U]),
    .oldest_overflow   (oldest_overflow[U]),
    .oldest_tag_change (oldest_tag_change[U]),
    .free              (slot_free[U]),
    .tag_change_closed (tag_change_closed[U])
  );

  spf_ingress u_ingress_v (
    .clk               (clk),
    .rst_n             (ingress_v_rst_n),
    .clear_positions   (clear_positions),
    .link_data         (v_data),
    .link_valid        (v_valid),
    .link_ready        (v_ready),
    .wr_en_a           (queue_wr_en_a[V]),
    .wr_addr_a         (queue_wr_addr_a[V]),
    .wr_data_a         (queue_wr_data_a[V]),
    .wr_en_b           (queue_wr_en_b[V]),
    .wr_addr_b         (queue_wr_addr_b[V]),
    .wr_data_b         (queue_wr_data_b[V]),
    .position_known    (position_known[V]),
    .ended_tag         (ended_tag[V]),
    .peer_known_a      (position_known[U]),
    .peer_ended_a      (ended_tag[U]),
    .peer_known_b      (position_known[X]),
    .peer_ended_b      (ended_tag[X]),
    .stopped           (link_stopped[V]),
    .slot_missing      (slot_missing),
    .peer_stopped_a    (link_stopped[U]),
    .peer_stopped_b    (link_stopped[X]),
    .oldest_valid      (oldest_valid[V]),
    .oldest_slot       (oldest_slot[V]),
    .oldest_tag        (oldest_tag[V]),
    .oldest_count      (oldest_count[V]),
    .oldest_overflow   (oldest_overflow[V]),
    .oldest_tag_change (oldest_tag_change[V]),
    .free              (slot_free[V]),
    .tag_change_closed (tag_change_closed[V])
  );

  spf_ingress u_ingress_x (
    .clk               (clk),
    .rst_n             (ingress_x_rst_n),
    .clear_positions   (clear_positions),
    .link_data         (x_data),
    .link_valid        (x_valid),
    .link_ready        (x_ready),
    .wr_en_a           (queue_wr_en_a[X]),
    .wr_addr_a         (queue_wr_addr_a[X]),
    .wr_data_a         (queue_wr_data_a[X]),
    .wr_en_b           (queue_wr_en_b[X]),
    .wr_addr_b         (queue_wr_addr_b[X]),
    .wr_data_b         (queue_wr_data_b[X]),
    .position_known    (position_known[X]),
    .ended_tag         (ended_tag[X]),
    .peer_known_a      (position_known[U]),
    .peer_ended_a      (ended_tag[U]),
    .peer_known_b      (position_known[V]),
    .peer_ended_b      (ended_tag[V]),
    .stopped           (link_stopped[X]),
    .slot_missing      (slot_missing),
    .peer_stopped_a    (link_stopped[U]),
    .peer_stopped_b    (link_stopped[V]),
    .oldest_valid      (oldest_valid[X]),
    .oldest_slot       (oldest_slot[X]),
    .oldest_tag        (oldest_tag[X]),
    .oldest_count      (oldest_count[X]),
    .oldest_overflow   (oldest_overflow[X]),
    .oldest_tag_change (oldest_tag_change[X]),
    .free              (slot_free[X]),
    .tag_change_closed (tag_change_closed[X])
  );

  spf_queue u_queue_u (
    .clk       (clk),
    .wr_en_a   (queue_wr_en_a[U]),
    .wr_addr_a (queue_wr_addr_a[U]),
    .wr_data_a (queue_wr_data_a[U]),
    .wr_en_b   (queue_wr_en_b[U]),
    .wr_addr_b (queue_wr_addr_b[U]),
    .wr_data_b (queue_wr_data_b[U]),
    .rd_en_a   (queue_rd_en_a[U]),
    .rd_addr_a (queue_rd_addr_a[U]),
    .rd_data_a (queue_rd_data_a[U]),
    .rd_en_b   (queue_rd_en_b[U]),
    .rd_addr_b (queue_rd_addr_b[U]),
    .rd_data_b (queue_rd_data_b[U])
  );

  spf_queue u_queue_v (
    .clk       (clk),
    .wr_en_a   (queue_wr_en_a[V]),
    .wr_addr_a (queue_wr_addr_a[V]),
    .wr_data_a (queue_wr_data_a[V]),
    .wr_en_b   (queue_wr_en_b[V]),
    .wr_addr_b (queue_wr_addr_b[V]),
    .wr_data_b (queue_wr_data_b[V]),
    .rd_en_a   (queue_rd_en_a[V]),
    .rd_addr_a (queue_rd_addr_a[V]),
    .rd_data_a (queue_rd_data_a[V]),
    .rd_en_b   (queue_rd_en_b[V]),
    .rd_addr_b (queue_rd_addr_b[V]),
    .rd_data_b (queue_rd_data_b[V])
  );

  spf_queue u_queue_x (
    .clk       (clk),
    .wr_en_a   (queue_wr_en_a[X]),
    .wr_addr_a (queue_wr_addr_a[X]),
    .wr_data_a (queue_wr_data_a[X]),
    .wr_en_b   (queue_wr_en_b[X]),
    .wr_addr_b (queue_wr_addr_b[X]),
    .wr_data_b (queue_wr_data_b[X]),
    .rd_en_a   (queue_rd_en_a[X]),
    .rd_addr_a (queue_rd_addr_a[X]),
    .rd_data_a (queue_rd_data_a[X]),
    .rd_en_b   (queue_rd_en_b[X]),
    .rd_addr_b (queue_rd_addr_b[X]),
    .rd_data_b (queue_rd_data_b[X])
  );

  // slice sequencing
  logic        enable;
  logic        slice_room;
  logic [3:0]  load_v_slot;
  logic [6:0]  load_v_count;
  logic [3:0]  load_x_slot;
  logic [6:0]  load_x_count;
  logic        v_load_done;
  logic        x_load_done;
  logic        pair_start;
  logic [3:0]  pair_u_slot;
  logic [6:0]  pair_u_count;
  slice_info_t pair_info;
  logic        u_read_done;
  logic        arrays_free;
  logic [2:0]  dropped;
  logic        overflow_slice;
  logic        sequencer_busy;

  spf_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (sequencer_rst_n),
    .enable            (enable),
    .slice_room        (slice_room),
    .oldest_valid      (oldest_valid),
    .oldest_slot       (oldest_slot),
    .oldest_tag        (oldest_tag),
    .oldest_count      (oldest_count),
    .oldest_overflow   (oldest_overflow),
    .oldest_tag_change (oldest_tag_change),
    .free              (slot_free),
    .load_start        (load_start),
    .load_v_slot       (load_v_slot),
    .load_v_count      (load_v_count),
    .load_x_slot       (load_x_slot),
    .load_x_count      (load_x_count),
    .v_load_done       (v_load_done),
    .x_load_done       (x_load_done),
    .pair_start        (pair_start),
    .pair_u_slot       (pair_u_slot),
    .pair_u_count      (pair_u_count),
    .pair_info         (pair_info),
    .u_read_done       (u_read_done),
    .arrays_free       (arrays_free),
    .dropped           (dropped),
    .overflow_slice    (overflow_slice),
    .busy              (sequencer_busy)
  );

  // loaders
  logic       v_load_valid;
  logic [4:0] v_load_index;
  entry_t     v_load_entry0;
  entry_t     v_load_entry1;
  logic       v_loader_busy;
  logic       x_load_valid;
  logic [4:0] x_load_index;
  entry_t     x_load_entry0;
  entry_t     x_load_entry1;
  logic       x_loader_busy;

  spf_loader u_v_loader (
    .clk         (clk),
    .rst_n       (v_loader_rst_n),
    .start       (load_start),
    .slot        (load_v_slot),
    .count       (load_v_count),
    .rd_en_a     (queue_rd_en_a[V]),
    .rd_addr_a   (queue_rd_addr_a[V]),
    .rd_data_a   (queue_rd_data_a[V]),
    .rd_en_b     (queue_rd_en_b[V]),
    .rd_addr_b   (queue_rd_addr_b[V]),
    .rd_data_b   (queue_rd_data_b[V]),
    .load_valid  (v_load_valid),
    .load_index  (v_load_index),
    .load_entry0 (v_load_entry0),
    .load_entry1 (v_load_entry1),
    .done        (v_load_done),
    .busy        (v_loader_busy)
  );

  spf_loader u_x_loader (
    .clk         (clk),
    .rst_n       (x_loader_rst_n),
    .start       (load_start),
    .slot        (load_x_slot),
    .count       (load_x_count),
    .rd_en_a     (queue_rd_en_a[X]),
    .rd_addr_a   (queue_rd_addr_a[X]),
    .rd_data_a   (queue_rd_data_a[X]),
    .rd_en_b     (queue_rd_en_b[X]),
    .rd_addr_b   (queue_rd_addr_b[X]),
    .rd_data_b   (queue_rd_data_b[X]),
    .load_valid  (x_load_valid),
    .load_index  (x_load_index),
    .load_entry0 (x_load_entry0),
    .load_entry1 (x_load_entry1),
    .done        (x_load_done),
    .busy        (x_loader_busy)
  );

  // pairing
  settings_t   settings;
  logic        credit_return;
  pair_t       pairs [LANES];
  logic        slice_end;
  slice_info_t slice_end_info;
  logic        pair_cycles_valid;
  logic [15:0] pair_cycles;
  logic        pair_gen_busy;

  spf_pair_gen #(.LANES(LANES)) u_pair_gen (
    .clk               (clk),
    .rst_n             (pair_gen_rst_n),
    .start             (pair_start),
    .u_slot            (pair_u_slot),
    .u_count           (pair_u_count),
    .info              (pair_info),
    .u_rd_en_a         (queue_rd_en_a[U]),
    .u_rd_addr_a       (queue_rd_addr_a[U]),
    .u_rd_data_a       (queue_rd_data_a[U]),
    .u_rd_en_b         (queue_rd_en_b[U]),
    .u_rd_addr_b       (queue_rd_addr_b[U]),
    .u_rd_data_b       (queue_rd_data_b[U]),
    .v_load_valid      (v_load_valid),
    .v_load_index      (v_load_index),
    .v_load_entry0     (v_load_entry0),
    .v_load_entry1     (v_load_entry1),
    .settings          (settings),
    .scan_en           (scan_en),
    .credit_return     (credit_return),
    .pairs             (pairs),
    .slice_end         (slice_end),
    .slice_end_info    (slice_end_info),
    .u_read_done       (u_read_done),
    .arrays_free       (arrays_free),
    .pair_cycles_valid (pair_cycles_valid),
    .pair_cycles       (pair_cycles),
    .busy              (pair_gen_busy)
  );

  // lanes
  logic [LANES-1:0] cfg_en;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [31:0]      cfg_rdata [LANES];
  triplet_t         triplets [LANES];
  logic [LANES-1:0] lane_busy;

  // the ranker takes the slice marker from lane 0 alone
  // verilator lint_off UNUSEDSIGNAL
  logic             lane_slice_end [LANES];
  slice_info_t      lane_slice_end_info [LANES];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic lane_rst_n;

    spf_reset_stage u_reset_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n)
    );

    spf_lane u_lane (
      .clk                (clk),
      .rst_n              (lane_rst_n),
      .scan_en            (scan_en),
      .x_load_valid       (x_load_valid),
      .x_load_index       (x_load_index),
      .x_load_entry0      (x_load_entry0),
      .x_load_entry1      (x_load_entry1),
      .pair               (pairs[i]),
      .slice_end_in       (slice_end),
      .slice_end_info_in  (slice_end_info),
      .settings           (settings),
      .cfg_en             (cfg_en[i]),
      .cfg_we             (cfg_we),
      .cfg_addr           (cfg_addr),
      .cfg_wdata          (cfg_wdata),
      .cfg_rdata          (cfg_rdata[i]),
      .triplet            (triplets[i]),
      .slice_end_out      (lane_slice_end[i]),
      .slice_end_info_out (lane_slice_end_info[i]),
      .busy               (lane_busy[i])
    );
  end

  // ranking, store and arbitration
  logic        store_wr_en;
  logic [7:0]  store_wr_addr;
  logic [63:0] store_wr_data;
  logic        store_rd_en;
  logic [7:0]  store_rd_addr;
  logic [63:0] store_rd_data;
  logic        alloc_valid;
  logic [7:0]  alloc_entry;
  logic        alloc_take;
  logic        set_free;
  logic [1:0]  set_next;
  logic        set_acquire;
  logic        head_write;
  logic [1:0]  head_set;
  logic [4:0]  head_score;
  logic [7:0]  head_entry;
  logic [7:0]  head_next;
  logic        head_end;
  logic        token_room;
  logic        token_push;
  slice_info_t token_info;
  logic        token_has_set;
  logic [1:0]  token_set;
  logic [8:0]  token_stored;
  logic        slice_retired;
  logic        egress_push;
  logic [63:0] egress_data;
  logic        egress_end;
  logic        egress_pop;
  logic        ranker_busy;
  logic        arbiter_busy;
  logic        slice_sent;

  spf_ranker #(.LANES(LANES)) u_ranker (
    .clk            (clk),
    .rst_n          (ranker_rst_n),
    .slice_start    (pair_start),
    .slice_u_count  (pair_u_count),
    .triplets       (triplets),
    .slice_end      (lane_slice_end[0]),
    .slice_end_info (lane_slice_end_info[0]),
    .credit_return  (credit_return),
    .slice_room     (slice_room),
    .store_wr_en    (store_wr_en),
    .store_wr_addr  (store_wr_addr),
    .store_wr_data  (store_wr_data),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_take     (alloc_take),
    .set_free       (set_free),
    .set_next       (set_next),
    .set_acquire    (set_acquire),
    .head_write     (head_write),
    .head_set       (head_set),
    .head_score     (head_score),
    .head_entry     (head_entry),
    .head_next      (head_next),
    .head_end       (head_end),
    .token_room     (token_room),
    .token_push     (token_push),
    .token_info     (token_info),
    .token_has_set  (token_has_set),
    .token_set      (token_set),
    .token_stored   (token_stored),
    .slice_retired  (slice_retired),
    .busy           (ranker_busy)
  );

  spf_store u_store (
    .clk     (clk),
    .wr_en   (store_wr_en),
    .wr_addr (store_wr_addr),
    .wr_data (store_wr_data),
    .rd_en   (store_rd_en),
    .rd_addr (store_rd_addr),
    .rd_data (store_rd_data)
  );

  spf_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (arbiter_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_take    (alloc_take),
    .set_free      (set_free),
    .set_next      (set_next),
    .set_acquire   (set_acquire),
    .head_write    (head_write),
    .head_set      (head_set),
    .head_score    (head_score),
    .head_entry    (head_entry),
    .head_next     (head_next),
    .head_end      (head_end),
    .token_room    (token_room),
    .token_push    (token_push),
    .token_info    (token_info),
    .token_has_set (token_has_set),
    .token_set     (token_set),
    .token_stored  (token_stored),
    .slice_retired (slice_retired),
    .store_rd_en   (store_rd_en),
    .store_rd_addr (store_rd_addr),
    .store_rd_data (store_rd_data),
    .egress_push   (egress_push),
    .egress_data   (egress_data),
    .egress_end    (egress_end),
    .egress_pop    (egress_pop),
    .busy          (arbiter_busy)
  );

  spf_egress u_egress (
    .clk        (clk),
    .rst_n      (egress_rst_n),
    .push       (egress_push),
    .push_data  (egress_data),
    .push_end   (egress_end),
    .pop        (egress_pop),
    .sp_data    (sp_data),
    .sp_valid   (sp_valid),
    .sp_ready   (sp_ready),
    .slice_sent (slice_sent)
  );

  // apb slave, crossing and registers
  logic        apb_request;
  logic        bridge_ready;
  logic        bridge_busy;
  logic [31:0] response_data;
  logic        response_error;
  logic        reg_request;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_write;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        reg_error;

  spf_apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .psel           (psel),
    .penable        (penable),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (apb_request),
    .bridge_ready   (bridge_ready),
    .bridge_busy    (bridge_busy),
    .response_data  (response_data),
    .response_error (response_error)
  );

  spf_bridge u_bridge (
    .test_mode      (test_mode),
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .request        (apb_request),
    .address        (paddr),
    .write_data     (pwdata),
    .write          (pwrite),
    .ready          (bridge_ready),
    .busy           (bridge_busy),
    .response_data  (response_data),
    .response_error (response_error),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clocked_rst_n  (config_rst_n),
    .reg_request    (reg_request),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_write      (reg_write),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  localparam int BUSY_INPUTS = LANES + 6;

  logic [BUSY_INPUTS-1:0] unit_busy;

  assign unit_busy = {lane_busy, sequencer_busy, v_loader_busy, x_loader_busy, pair_gen_busy, ranker_busy, arbiter_busy};

  spf_regs #(.LANES(LANES), .BUSY_INPUTS(BUSY_INPUTS)) u_regs (
    .clk               (clk),
    .rst_n             (config_rst_n),
    .request           (reg_request),
    .address           (reg_address),
    .write_data        (reg_write_data),
    .write             (reg_write),
    .done              (reg_done),
    .read_data         (reg_read_data),
    .error             (reg_error),
    .enable            (enable),
    .settings          (settings),
    .unit_busy         (unit_busy),
    .pair_cycles_valid (pair_cycles_valid),
    .pair_cycles       (pair_cycles),
    .slice_sent        (slice_sent),
    .dropped           (dropped),
    .tag_change_closed (tag_change_closed),
    .overflow_slice    (overflow_slice),
    .cfg_en            (cfg_en),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

endmodule
