// =============================================================================
// txe_top.v : Sparrow-TXE tensor engine top level
// =============================================================================

module txe_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,

  // Router port
  input  wire        rtr_rx_valid,
  input  wire [36:0] rtr_rx_data,
  output wire        rtr_rx_credit,
  output wire [4:0]  rtr_rx_credit_channel,
  output wire        rtr_tx_valid,
  output wire [36:0] rtr_tx_data,
  input  wire        rtr_tx_credit,
  input  wire [4:0]  rtr_tx_credit_channel,

  // Instruction port
  input  wire        ins_valid,
  input  wire [63:0] ins_data,
  output wire        ins_ready,
  output wire        ins_idle,

  // Configuration ring
  input  wire [7:0]  ring_in_data,
  input  wire [1:0]  ring_in_cmd,
  output wire [7:0]  ring_out_data,
  output wire [1:0]  ring_out_cmd,

  // Scan
  input  wire [8:0]  scan_in,
  input  wire        scan_en,
  output wire [8:0]  scan_out,
  output wire        scan_en_out
);

  // ===========================================================================
  // Core reset
  // ===========================================================================

  wire core_rst_n;
  wire rst;

  txe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  assign rst = ~core_rst_n;

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after synthesis. Chain k enters tile k here.
  wire [7:0] tile_scan_out;

  assign scan_out    = 9'd0;
  assign scan_en_out = scan_en;

  // ===========================================================================
  // Signals
  // ===========================================================================

  // Instruction head
  wire         ins_ready_q;
  wire         ins_accept;
  wire         ins_empty;
  wire         head_pop;
  wire         head_valid;
  wire         head_setdesc;
  wire         head_macs;
  wire         head_macv;
  wire         head_drain;
  wire         head_load;
  wire         head_store;
  wire [2:0]   head_da;
  wire [2:0]   head_db;
  wire [2:0]   head_dd;
  wire [8:0]   head_base;
  wire [8:0]   head_stride;
  wire [15:0]  head_length;
  wire [2:0]   head_target;

  // Descriptors
  wire         desc_write;
  wire [2:0]   read_first;
  wire [2:0]   read_b;
  wire [2:0]   read_d;
  wire [8:0]   first_base;
  wire [8:0]   first_stride;
  wire [15:0]  first_length;
  wire [8:0]   b_base;
  wire [8:0]   b_stride;
  wire [1:0]   b_queue;
  wire [2:0]   d_target;

  // Address generators
  wire         load_a;
  wire         load_b;
  wire         load_d;
  wire         advance_a;
  wire         advance_b;
  wire         advance_d;
  wire [15:0]  next_count;
  wire [8:0]   a_row;
  wire         a_last;
  wire [8:0]   b_row;
  wire [8:0]   d_row;
  wire         d_last;

  // Input queues
  wire [3:0]   rx_not_empty;
  wire [127:0] rx_head_data;
  wire         rx_pop;
  wire [1:0]   rx_pop_queue;
  wire         rx_credit_q;
  wire         drop;

  // Output queues
  wire         tx_push;
  wire         tx_push_queue;
  wire [31:0]  tx_push_data;
  wire [1:0]   tx_full;
  wire         tx_empty;
  wire         tx_valid_q;

  // Mapping from the ring
  wire         map_load;
  wire [3:0]   map_enable;
  wire [19:0]  map_channel;
  wire [9:0]   tx_channel;
  wire [5:0]   tx_credit_start;

  // Banks
  wire [1:0]   bank_read;
  wire [7:0]   bank0_read_row;
  wire [7:0]   bank1_read_row;
  wire [1:0]   bank_write;
  wire [7:0]   bank_write_row;
  wire [511:0] bank_write_data;
  wire [511:0] bank0_data;
  wire [511:0] bank1_data;

  // Row buffer token
  wire         token_take;
  wire         token_free;

  // Issue register
  wire         issue_op_valid;
  wire         issue_op_kind;
  wire [2:0]   issue_op_entry;
  wire         issue_load_a;
  wire         issue_a_bank;
  wire         issue_load_b;
  wire         issue_b_scalar;
  wire         issue_b_bank;
  wire         issue_store;
  wire         issue_drain;
  wire         issue_to_queue;
  wire         issue_out_queue;
  wire         issue_load_word;
  wire         issue_load_last;
  wire [8:0]   issue_write_row;
  wire [31:0]  issue_word;

  // Stall causes
  wire         stall_interlock;
  wire         stall_bank;
  wire         stall_credit;
  wire         stall_queue;

  // Tiles
  wire [7:0]   op_valid;
  wire [7:0]   op_kind;
  wire [23:0]  op_entry;
  wire [511:0] op_a;
  wire [511:0] op_b;
  wire [7:0]   dr_valid;
  wire [511:0] dr_data;

  // ===========================================================================
  // Port gating
  // ===========================================================================

  // The gates and the core's registers take the synchronized reset at the
  // same edge, so no transfer completes at an edge where the core resets.
  assign ins_ready     = ins_ready_q & core_rst_n;
  assign rtr_rx_credit = rx_credit_q & core_rst_n;
  assign rtr_tx_valid  = tx_valid_q & core_rst_n;

  // ===========================================================================
  // Instructions and descriptors
  // ===========================================================================

  txe_ins u_ins (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .ins_valid    (ins_valid),
    .ins_data     (ins_data),
    .ins_ready_q  (ins_ready_q),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_setdesc (head_setdesc),
    .head_macs    (head_macs),
    .head_macv    (head_macv),
    .head_drain   (head_drain),
    .head_load    (head_load),
    .head_store   (head_store),
    .head_da      (head_da),
    .head_db      (head_db),
    .head_dd      (head_dd),
    .head_base    (head_base),
    .head_stride  (head_stride),
    .head_length  (head_length),
    .head_target  (head_target),
    .ins_accept   (ins_accept),
    .empty        (ins_empty)
  );

  txe_desc u_desc (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .write        (desc_write),
    .write_index  (head_da),
    .write_base   (head_base),
    .write_stride (head_stride),
    .write_length (head_length),
    .write_target (head_target),
    .read_first   (read_first),
    .read_b       (read_b),
    .read_d       (read_d),
    .first_base   (first_base),
    .first_stride (first_stride),
    .first_length (first_length),
    .b_base       (b_base),
    .b_stride     (b_stride),
    .b_queue      (b_queue),
    .d_target     (d_target)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  txe_seq u_seq (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .head_valid      (head_valid),
    .head_setdesc    (head_setdesc),
    .head_macs       (head_macs),
    .head_macv       (head_macv),
    .head_drain      (head_drain),
    .head_load       (head_load),
    .head_store      (head_store),
    .head_da         (head_da),
    .head_db         (head_db),
    .head_dd         (head_dd),
    .ins_accept      (ins_accept),
    .ins_empty       (ins_empty),
    .head_pop        (head_pop),
    .first_length    (first_length),
    .b_queue         (b_queue),
    .d_target        (d_target),
    .first_index     (read_first),
    .b_index         (read_b),
    .d_index         (read_d),
    .desc_write      (desc_write),
    .a_row           (a_row),
    .a_last          (a_last),
    .b_row           (b_row),
    .d_row           (d_row),
    .d_last          (d_last),
    .load_a          (load_a),
    .load_b          (load_b),
    .load_d          (load_d),
    .advance_a       (advance_a),
    .advance_b       (advance_b),
    .advance_d       (advance_d),
    .next_count      (next_count),
    .rx_not_empty    (rx_not_empty),
    .rx_head_data    (rx_head_data),
    .rx_pop          (rx_pop),
    .rx_pop_queue    (rx_pop_queue),
    .bank_read       (bank_read),
    .bank0_row       (bank0_read_row),
    .bank1_row       (bank1_read_row),
    .token_free      (token_free),
    .write_commit    (bank_write),
    .token_take      (token_take),
    .issue_op_valid  (issue_op_valid),
    .issue_op_kind   (issue_op_kind),
    .issue_op_entry  (issue_op_entry),
    .issue_load_a    (issue_load_a),
    .issue_a_bank    (issue_a_bank),
    .issue_load_b    (issue_load_b),
    .issue_b_scalar  (issue_b_scalar),
    .issue_b_bank    (issue_b_bank),
    .issue_store     (issue_store),
    .issue_drain     (issue_drain),
    .issue_to_queue  (issue_to_queue),
    .issue_out_queue (issue_out_queue),
    .issue_load_word (issue_load_word),
    .issue_load_last (issue_load_last),
    .issue_write_row (issue_write_row),
    .issue_word      (issue_word),
    .tx_empty        (tx_empty),
    .stall_interlock (stall_interlock),
    .stall_bank      (stall_bank),
    .stall_credit    (stall_credit),
    .stall_queue     (stall_queue),
    .ins_idle        (ins_idle)
  );

  // ===========================================================================
  // Address generators
  // ===========================================================================

  txe_agen u_agen_a (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .load        (load_a),
    .advance     (advance_a),
    .load_base   (first_base),
    .load_stride (first_stride),
    .load_count  (next_count),
    .row         (a_row),
    .last        (a_last)
  );

  // The B rows of a MACV follow the A count, so B keeps no count
  txe_agen #(
    .COUNTED (0)
  ) u_agen_b (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .load        (load_b),
    .advance     (advance_b),
    .load_base   (b_base),
    .load_stride (b_stride),
    .load_count  (16'd0),
    .row         (b_row),
    .last        ()
  );

  txe_agen u_agen_d (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .load        (load_d),
    .advance     (advance_d),
    .load_base   (first_base),
    .load_stride (first_stride),
    .load_count  (next_count),
    .row         (d_row),
    .last        (d_last)
  );

  // ===========================================================================
  // Router port queues
  // ===========================================================================

  txe_rxq u_rxq (
    .clk                   (clk),
    .rst                   (rst),
    .test_enable           (scan_en),
    .rtr_rx_valid          (rtr_rx_valid),
    .rtr_rx_data           (rtr_rx_data),
    .map_load              (map_load),
    .map_enable            (map_enable),
    .map_channel           (map_channel),
    .pop                   (rx_pop),
    .pop_queue             (rx_pop_queue),
    .head_data             (rx_head_data),
    .not_empty             (rx_not_empty),
    .rtr_rx_credit_q       (rx_credit_q),
    .rtr_rx_credit_channel (rtr_rx_credit_channel),
    .drop                  (drop)
  );

  txe_txq u_txq (
    .clk                   (clk),
    .rst                   (rst),
    .test_enable           (scan_en),
    .push                  (tx_push),
    .push_queue            (tx_push_queue),
    .push_data             (tx_push_data),
    .map_load              (map_load),
    .tx_channel            (tx_channel),
    .tx_credit_start       (tx_credit_start),
    .rtr_tx_credit         (rtr_tx_credit),
    .rtr_tx_credit_channel (rtr_tx_credit_channel),
    .full                  (tx_full),
    .empty                 (tx_empty),
    .rtr_tx_valid_q        (tx_valid_q),
    .rtr_tx_data           (rtr_tx_data)
  );

  // ===========================================================================
  // Operand banks
  // ===========================================================================

  txe_bank u_bank0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .read        (bank_read[0]),
    .read_row    (bank0_read_row),
    .write       (bank_write[0]),
    .write_row   (bank_write_row),
    .write_data  (bank_write_data),
    .read_data   (bank0_data)
  );

  txe_bank u_bank1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .read        (bank_read[1]),
    .read_row    (bank1_read_row),
    .write       (bank_write[1]),
    .write_row   (bank_write_row),
    .write_data  (bank_write_data),
    .read_data   (bank1_data)
  );

  // ===========================================================================
  // Distribution and row buffer
  // ===========================================================================

  txe_dist u_dist (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .op_valid_in (issue_op_valid),
    .op_kind_in  (issue_op_kind),
    .op_entry_in (issue_op_entry),
    .load_a_in   (issue_load_a),
    .a_bank_in   (issue_a_bank),
    .load_b_in   (issue_load_b),
    .b_scalar_in (issue_b_scalar),
    .b_bank_in   (issue_b_bank),
    .scalar_in   (issue_word[15:0]),
    .bank0_data  (bank0_data),
    .bank1_data  (bank1_data),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_entry    (op_entry),
    .op_a        (op_a),
    .op_b        (op_b)
  );

  txe_row u_row (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .drain_in      (issue_drain),
    .to_queue_in   (issue_to_queue),
    .store_in      (issue_store),
    .store_bank_in (issue_a_bank),
    .out_queue_in  (issue_out_queue),
    .load_word_in  (issue_load_word),
    .load_last_in  (issue_load_last),
    .write_row_in  (issue_write_row),
    .word_in       (issue_word),
    .token_take    (token_take),
    .token_free    (token_free),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .bank_write    (bank_write),
    .write_row     (bank_write_row),
    .write_data    (bank_write_data),
    .tx_full       (tx_full),
    .tx_push       (tx_push),
    .tx_push_queue (tx_push_queue),
    .tx_push_data  (tx_push_data)
  );

  // ===========================================================================
  // Configuration ring
  // ===========================================================================

  txe_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_cmd     (ring_in_cmd),
    .ring_out_data   (ring_out_data),
    .ring_out_cmd    (ring_out_cmd),
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .stall_interlock (stall_interlock),
    .stall_bank      (stall_bank),
    .stall_credit    (stall_credit),
    .stall_queue     (stall_queue),
    .drop            (drop),
    .map_load        (map_load),
    .map_enable      (map_enable),
    .map_channel     (map_channel),
    .tx_channel      (tx_channel),
    .tx_credit_start (tx_credit_start)
  );

  // ===========================================================================
  // Tiles
  // ===========================================================================

  txe_tile u_tile0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0]),
    .scan_out (tile_scan_out[0]),
    .op_valid (op_valid[0]),
    .op_kind  (op_kind[0]),
    .op_entry (op_entry[2:0]),
    .op_a     (op_a[63:0]),
    .op_b     (op_b[63:0]),
    .dr_valid (dr_valid[0]),
    .dr_data  (dr_data[63:0])
  );

  txe_tile u_tile1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1]),
    .scan_out (tile_scan_out[1]),
    .op_valid (op_valid[1]),
    .op_kind  (op_kind[1]),
    .op_entry (op_entry[5:3]),
    .op_a     (op_a[127:64]),
    .op_b     (op_b[127:64]),
    .dr_valid (dr_valid[1]),
    .dr_data  (dr_data[127:64])
  );

  txe_tile u_tile2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2]),
    .scan_out (tile_scan_out[2]),
    .op_valid (op_valid[2]),
    .op_kind  (op_kind[2]),
    .op_entry (op_entry[8:6]),
    .op_a     (op_a[191:128]),
    .op_b     (op_b[191:128]),
    .dr_valid (dr_valid[2]),
    .dr_data  (dr_data[191:128])
  );

  txe_tile u_tile3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3]),
    .scan_out (tile_scan_out[3]),
    .op_valid (op_valid[3]),
    .op_kind  (op_kind[3]),
    .op_entry (op_entry[11:9]),
    .op_a     (op_a[255:192]),
    .op_b     (op_b[255:192]),
    .dr_valid (dr_valid[3]),
    .dr_data  (dr_data[255:192])
  );

  txe_tile u_tile4 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[4]),
    .scan_out (tile_scan_out[4]),
    .op_valid (op_valid[4]),
    .op_kind  (op_kind[4]),
    .op_entry (op_entry[14:12]),
    .op_a     (op_a[319:256]),
    .op_b     (op_b[319:256]),
    .dr_valid (dr_valid[4]),
    .dr_data  (dr_data[319:256])
  );

  txe_tile u_tile5 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5]),
    .scan_out (tile_scan_out[5]),
    .op_valid (op_valid[5]),
    .op_kind  (op_kind[5]),
    .op_entry (op_entry[17:15]),
    .op_a     (op_a[383:320]),
    .op_b     (op_b[383:320]),
    .dr_valid (dr_valid[5]),
    .dr_data  (dr_data[383:320])
  );

  txe_tile u_tile6 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[6]),
    .scan_out (tile_scan_out[6]),
    .op_valid (op_valid[6]),
    .op_kind  (op_kind[6]),
    .op_entry (op_entry[20:18]),
    .op_a     (op_a[447:384]),
    .op_b     (op_b[447:384]),
    .dr_valid (dr_valid[6]),
    .dr_data  (dr_data[447:384])
  );

  txe_tile u_tile7 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7]),
    .scan_out (tile_scan_out[7]),
    .op_valid (op_valid[7]),
    .op_kind  (op_kind[7]),
    .op_entry (op_entry[23:21]),
    .op_a     (op_a[511:448]),
    .op_b     (op_b[511:448]),
    .dr_valid (dr_valid[7]),
    .dr_data  (dr_data[511:448])
  );

endmodule
