module rxe_engine
  import rxe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_pb,
  input  logic         rst_core_n,
  input  logic         rst_pb_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [95:0]  desc_data,

  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [63:0]  pay_tdata,
  input  logic [7:0]   pay_tkeep,
  input  logic         pay_tlast,
  input  logic [15:0]  pay_tuser,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [287:0] res_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset copies
  logic rst_core;
  logic rst_pb_in_core;
  logic fifo_write_rst;

  rxe_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_n_a  (rst_core_n),
    .rst_sync (rst_core)
  );

  rxe_reset_sync u_rst_pb_core (
    .clk      (clk_core),
    .rst_n_a  (rst_pb_n),
    .rst_sync (rst_pb_in_core)
  );

  rxe_reset_sync u_rst_fifo_write (
    .clk      (clk_pb),
    .rst_n_a  (rst_core_n && rst_pb_n),
    .rst_sync (fifo_write_rst)
  );

  // payload FIFO
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_tdata;
  logic [7:0]  fifo_tkeep;
  logic        fifo_tlast;
  logic [15:0] fifo_tuser;

  rxe_payload_fifo u_fifo (
    .clk_pb         (clk_pb),
    .wr_rst         (fifo_write_rst),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .rst_pb_in_core (rst_pb_in_core),
    .scan_en        (scan_en),
    .pay_tvalid     (pay_tvalid),
    .pay_tready     (pay_tready),
    .pay_tdata      (pay_tdata),
    .pay_tkeep      (pay_tkeep),
    .pay_tlast      (pay_tlast),
    .pay_tuser      (pay_tuser),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (fifo_ready),
    .fifo_tdata     (fifo_tdata),
    .fifo_tkeep     (fifo_tkeep),
    .fifo_tlast     (fifo_tlast),
    .fifo_tuser     (fifo_tuser)
  );

  // descriptors
  logic        engine_idle;
  logic        prog_we;
  logic [6:0]  prog_addr;
  logic [63:0] prog_wdata;
  logic        cand_valid;
  logic        cand_ready;
  logic [23:0] cand_tag;
  logic [15:0] cand_offset;
  logic [15:0] cand_length;
  logic [6:0]  cand_entry;
  logic        cand_anchored;
  logic [7:0]  cand_status;

  rxe_desc_decoder u_decoder (
    .clk           (clk_core),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .engine_idle   (engine_idle),
    .prog_we       (prog_we),
    .prog_addr     (prog_addr),
    .prog_wdata    (prog_wdata),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_tag      (cand_tag),
    .cand_offset   (cand_offset),
    .cand_length   (cand_length),
    .cand_entry    (cand_entry),
    .cand_anchored (cand_anchored),
    .cand_status   (cand_status)
  );

  // window reader
  logic        win_valid;
  logic        win_ready;
  logic [23:0] win_tag;
  logic [15:0] win_offset;
  logic [15:0] win_length;
  logic [6:0]  win_entry;
  logic        win_anchored;
  logic [7:0]  win_status;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        verdict_valid;
  logic [7:0]  verdict_status;
  logic        run_done;
  logic        reader_idle;

  rxe_window_reader u_reader (
    .clk            (clk_core),
    .rst_core       (rst_core),
    .rst_pb_in_core (rst_pb_in_core),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_tag       (cand_tag),
    .cand_offset    (cand_offset),
    .cand_length    (cand_length),
    .cand_entry     (cand_entry),
    .cand_anchored  (cand_anchored),
    .cand_status    (cand_status),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (fifo_ready),
    .fifo_tdata     (fifo_tdata),
    .fifo_tkeep     (fifo_tkeep),
    .fifo_tlast     (fifo_tlast),
    .fifo_tuser     (fifo_tuser),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_tag        (win_tag),
    .win_offset     (win_offset),
    .win_length     (win_length),
    .win_entry      (win_entry),
    .win_anchored   (win_anchored),
    .win_status     (win_status),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .verdict_valid  (verdict_valid),
    .verdict_status (verdict_status),
    .run_done       (run_done),
    .reader_idle    (reader_idle)
  );

  // core
  logic         req_valid;
  logic         req_ready;
  logic [23:0]  req_tag;
  logic [7:0]   req_status;
  logic         req_match;
  logic [7:0]   req_ptr;

  logic         list_read;
  logic         list_read_half;
  logic [4:0]   list_read_word;
  logic         list_read_available;
  logic         list_read_closed;
  logic [5:0]   list_read_total;
  logic         list_half_reset;
  logic         list_half_reset_which;
  logic         list_half_busy [2];
  logic [63:0]  list_word;

  logic         advance;
  logic         flush;
  logic [15:0]  lane_thread [4];
  logic [7:0]   step_byte;
  logic         end_read;
  logic         lane_killed [4];
  logic         lane_is_match [4];
  logic [7:0]   lane_ptr [4];
  logic         lane_busy [4];
  logic         lane_finish [4];
  logic         lane_read_need [4];
  logic         lane_allow [4];
  logic         lane_first_emit [4];
  cand_t        lane_cand [4][LANE_WIDTH];
  logic [3:0]   lane_islot [4];
  logic         lane_backref [4];
  logic [2:0]   lane_group [4];
  logic [6:0]   lane_port_addr [4][2];
  logic         lane_port_pick [4];
  logic [1:0]   lane_port_shift [4];
  logic         lane_port_isave [4];
  entry_t       lane_table_entry [4][LANE_WIDTH];
  logic [6:0]   lane_length_addr [4][2];
  logic [5:0]   lane_length [4][2];

  logic         if_request [4];
  logic         if_constant [4];
  logic [7:0]   if_ptr [4];
  logic         ex_request [4];
  logic         vector_present [4];
  logic         vector_commit [4];
  logic [255:0] ex_vector [4];
  logic [255:0] lane_vector [4];
  logic         hold_valid;
  logic [7:0]   hold_ptr;
  logic         alloc_timeout;

  logic [6:0]   restart_table_addr;
  entry_t       restart_table_entry [4];
  logic [6:0]   restart_length_addr;
  logic [5:0]   restart_length;
  logic         chunk_valid;
  logic         chunk_slot;
  logic         chunk_ready;
  cand_t        chunk_cand [POSITIONS];
  logic [7:0]   chunk_lane_ptr [4];
  logic [3:0]   chunk_lane_islot [4];
  logic         chunk_lane_backref [4];
  logic [2:0]   chunk_lane_group [4];
  logic         chunk_lane_first [4];
  logic         chunk_emit [5];
  logic [15:0]  chunk_position;
  logic [7:0]   chunk_byte;
  logic         chunk_is_byte;
  logic         chunk_step_tag;
  logic         chunk_close;

  logic         alloc_ok [4];
  logic [5:0]   alloc_index [4];
  logic         copy_take [4];
  logic [2:0]   copy_source [4];
  logic         copy_isave [4];
  logic [3:0]   copy_islot [4];
  logic [15:0]  copy_saves [4];
  logic [15:0]  copy_position;
  logic         alloc_wait;
  logic         list_start;
  logic         list_half;
  logic         mark_lane [4];
  logic [7:0]   mark_ptr [4];

  logic         word_valid [2];
  logic         word_half [2];
  logic [63:0]  word_data [2];
  logic         word_room;
  logic         list_close;
  logic         list_close_half;
  logic [5:0]   list_close_total;
  logic [7:0]   list_close_count;
  logic         unverified;
  logic         replay_limit;
  logic         replay_tag;
  logic         list_over;

  logic         fmt_rd_valid;
  logic         fmt_rd_ready;
  logic [7:0]   fmt_rd_ptr;
  logic [255:0] fmt_rd_data;
  logic         fmt_release;
  logic [7:0]   fmt_release_ptr;

  rxe_sequencer u_sequencer (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .prog_we               (prog_we),
    .prog_addr             (prog_addr),
    .prog_wdata            (prog_wdata),
    .win_valid             (win_valid),
    .win_ready             (win_ready),
    .win_tag               (win_tag),
    .win_offset            (win_offset),
    .win_length            (win_length),
    .win_entry             (win_entry),
    .win_anchored          (win_anchored),
    .win_status            (win_status),
    .byte_valid            (byte_valid),
    .byte_ready            (byte_ready),
    .byte_data             (byte_data),
    .verdict_valid         (verdict_valid),
    .verdict_status        (verdict_status),
    .run_done              (run_done),
    .reader_idle           (reader_idle),
    .engine_idle           (engine_idle),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_tag               (req_tag),
    .req_status            (req_status),
    .req_match             (req_match),
    .req_ptr               (req_ptr),
    .list_read             (list_read),
    .list_read_half        (list_read_half),
    .list_read_word        (list_read_word),
    .list_read_available   (list_read_available),
    .list_read_closed      (list_read_closed),
    .list_read_total       (list_read_total),
    .list_half_reset       (list_half_reset),
    .list_half_reset_which (list_half_reset_which),
    .list_half_busy        (list_half_busy),
    .list_word             (list_word),
    .advance               (advance),
    .flush                 (flush),
    .lane_thread           (lane_thread),
    .step_byte             (step_byte),
    .end_read              (end_read),
    .lane_killed           (lane_killed),
    .lane_is_match         (lane_is_match),
    .lane_ptr              (lane_ptr),
    .lane_busy             (lane_busy),
    .lane_finish           (lane_finish),
    .lane_read_need        (lane_read_need),
    .lane_allow            (lane_allow),
    .lane_first_emit       (lane_first_emit),
    .lane_cand             (lane_cand),
    .lane_islot            (lane_islot),
    .lane_backref          (lane_backref),
    .lane_group            (lane_group),
    .if_request            (if_request),
    .if_constant           (if_constant),
    .if_ptr                (if_ptr),
    .ex_request            (ex_request),
    .vector_present        (vector_present),
    .vector_commit         (vector_commit),
    .hold_valid            (hold_valid),
    .hold_ptr              (hold_ptr),
    .alloc_timeout         (alloc_timeout),
    .restart_table_addr    (restart_table_addr),
    .restart_table_entry   (restart_table_entry),
    .restart_length_addr   (restart_length_addr),
    .restart_length        (restart_length),
    .chunk_valid           (chunk_valid),
    .chunk_slot            (chunk_slot),
    .chunk_ready           (chunk_ready),
    .chunk_cand            (chunk_cand),
    .chunk_lane_ptr        (chunk_lane_ptr),
    .chunk_lane_islot      (chunk_lane_islot),
    .chunk_lane_backref    (chunk_lane_backref),
    .chunk_lane_group      (chunk_lane_group),
    .chunk_lane_first      (chunk_lane_first),
    .chunk_emit            (chunk_emit),
    .chunk_position        (chunk_position),
    .chunk_byte            (chunk_byte),
    .chunk_is_byte         (chunk_is_byte),
    .chunk_step_tag        (chunk_step_tag),
    .chunk_close           (chunk_close),
    .list_close            (list_close),
    .list_close_count      (list_close_count),
    .unverified            (unverified),
    .replay_limit          (replay_limit),
    .replay_tag            (replay_tag),
    .list_over             (list_over)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rxe_step_lane u_lane (
      .clk            (clk_core),
      .rst            (rst_core),
      .scan_en        (scan_en),
      .prog_we        (prog_we),
      .prog_addr      (prog_addr),
      .prog_wdata     (prog_wdata),
      .advance        (advance),
      .thread         (lane_thread[lane]),
      .flush          (flush),
      .step_byte      (step_byte),
      .end_read       (end_read),
      .killed         (lane_killed[lane]),
      .is_match       (lane_is_match[lane]),
      .ptr            (lane_ptr[lane]),
      .busy           (lane_busy[lane]),
      .finish         (lane_finish[lane]),
      .read_need      (lane_read_need[lane]),
      .allow          (lane_allow[lane]),
      .first_emit     (lane_first_emit[lane]),
      .length_addr    (lane_length_addr[lane]),
      .length         (lane_length[lane]),
      .port_addr      (lane_port_addr[lane]),
      .port_pick      (lane_port_pick[lane]),
      .port_shift     (lane_port_shift[lane]),
      .port_isave     (lane_port_isave[lane]),
      .table_entry    (lane_table_entry[lane]),
      .cand           (lane_cand[lane]),
      .islot          (lane_islot[lane]),
      .backref_source (lane_backref[lane]),
      .backref_group  (lane_group[lane])
    );
  end

  rxe_thread_list u_list (
    .clk              (clk_core),
    .rst              (rst_core),
    .flush            (flush),
    .scan_en          (scan_en),
    .read             (list_read),
    .read_half        (list_read_half),
    .read_word        (list_read_word),
    .read_available   (list_read_available),
    .read_closed      (list_read_closed),
    .read_total       (list_read_total),
    .advance          (advance),
    .if_word          (list_word),
    .half_reset       (list_half_reset),
    .half_reset_which (list_half_reset_which),
    .half_busy        (list_half_busy),
    .word_valid       (word_valid),
    .word_half        (word_half),
    .word_data        (word_data),
    .word_room        (word_room),
    .close            (list_close),
    .close_half       (list_close_half),
    .close_total      (list_close_total)
  );

  rxe_ordered_merge u_merge (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .flush               (flush),
    .prog_we             (prog_we),
    .prog_addr           (prog_addr),
    .prog_wdata          (prog_wdata),
    .lane_port_addr      (lane_port_addr),
    .lane_port_pick      (lane_port_pick),
    .lane_port_shift     (lane_port_shift),
    .lane_port_isave     (lane_port_isave),
    .lane_table_entry    (lane_table_entry),
    .restart_table_addr  (restart_table_addr),
    .restart_table_entry (restart_table_entry),
    .lane_length_addr    (lane_length_addr),
    .lane_length         (lane_length),
    .restart_length_addr (restart_length_addr),
    .restart_length      (restart_length),
    .chunk_valid         (chunk_valid),
    .chunk_slot          (chunk_slot),
    .chunk_ready         (chunk_ready),
    .chunk_cand          (chunk_cand),
    .chunk_lane_ptr      (chunk_lane_ptr),
    .chunk_lane_islot    (chunk_lane_islot),
    .chunk_lane_backref  (chunk_lane_backref),
    .chunk_lane_group    (chunk_lane_group),
    .chunk_lane_first    (chunk_lane_first),
    .chunk_emit          (chunk_emit),
    .chunk_position      (chunk_position),
    .chunk_byte          (chunk_byte),
    .chunk_is_byte       (chunk_is_byte),
    .chunk_step_tag      (chunk_step_tag),
    .chunk_close         (chunk_close),
    .lane_vector         (lane_vector),
    .ex_vector           (ex_vector),
    .alloc_ok            (alloc_ok),
    .alloc_index         (alloc_index),
    .copy_take           (copy_take),
    .copy_source         (copy_source),
    .copy_isave          (copy_isave),
    .copy_islot          (copy_islot),
    .copy_saves          (copy_saves),
    .copy_position       (copy_position),
    .alloc_wait          (alloc_wait),
    .list_start          (list_start),
    .list_half           (list_half),
    .mark_lane           (mark_lane),
    .mark_ptr            (mark_ptr),
    .word_valid          (word_valid),
    .word_half           (word_half),
    .word_data           (word_data),
    .word_room           (word_room),
    .close               (list_close),
    .close_half          (list_close_half),
    .close_total         (list_close_total),
    .close_count         (list_close_count),
    .unverified          (unverified),
    .replay_limit        (replay_limit),
    .replay_tag          (replay_tag),
    .list_over           (list_over)
  );

  rxe_capture_unit u_capture (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .window_clear    (flush),
    .advance         (advance),
    .if_request      (if_request),
    .if_constant     (if_constant),
    .if_ptr          (if_ptr),
    .ex_request      (ex_request),
    .ex_ptr          (lane_ptr),
    .vector_present  (vector_present),
    .ex_vector       (ex_vector),
    .vector_commit   (vector_commit),
    .lane_vector     (lane_vector),
    .alloc_ok        (alloc_ok),
    .alloc_index     (alloc_index),
    .copy_take       (copy_take),
    .copy_source     (copy_source),
    .copy_isave      (copy_isave),
    .copy_islot      (copy_islot),
    .copy_saves      (copy_saves),
    .copy_position   (copy_position),
    .alloc_wait      (alloc_wait),
    .alloc_timeout   (alloc_timeout),
    .list_start      (list_start),
    .list_half       (list_half),
    .mark_lane       (mark_lane),
    .mark_ptr        (mark_ptr),
    .hold_valid      (hold_valid),
    .hold_ptr        (hold_ptr),
    .fmt_rd_valid    (fmt_rd_valid),
    .fmt_rd_ready    (fmt_rd_ready),
    .fmt_rd_ptr      (fmt_rd_ptr),
    .fmt_rd_data     (fmt_rd_data),
    .fmt_release     (fmt_release),
    .fmt_release_ptr (fmt_release_ptr)
  );

  // results
  rxe_result_formatter u_formatter (
    .clk             (clk_core),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_status      (req_status),
    .req_match       (req_match),
    .req_ptr         (req_ptr),
    .fmt_rd_valid    (fmt_rd_valid),
    .fmt_rd_ready    (fmt_rd_ready),
    .fmt_rd_ptr      (fmt_rd_ptr),
    .fmt_rd_data     (fmt_rd_data),
    .fmt_release     (fmt_release),
    .fmt_release_ptr (fmt_release_ptr),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

endmodule
