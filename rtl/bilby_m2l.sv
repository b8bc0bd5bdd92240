// BILBY-M2L top

module bilby_m2l #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         fac_in_valid,
  input  logic [8:0]   fac_in_beat,
  input  logic         fac_in_tag,
  input  logic [255:0] fac_in_data,
  output logic         fac_out_valid,
  output logic [8:0]   fac_out_beat,
  output logic         fac_out_tag,
  output logic [255:0] fac_out_data,

  input  logic         chg_valid,
  input  logic         chg_first,
  input  logic [63:0]  chg_data,
  input  logic [18:0]  chg_desc,
  output logic         chg_ready,

  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [15:0]  res_tid,
  output logic         res_last,
  input  logic         res_ready,
  output logic [1:0]   res_free,

  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [11:0]  ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata
);

  // Stop elaboration on any lane count but 16
  // The pass shapes are built on four groups of four lanes. The module is
  // deliberately undefined, because simulators that are run with warnings
  // allowed go past an elaboration-time fatal task.
  if (LANES != 16) begin : lanes_check
    m2l_lanes_must_be_16 unsupported ();
  end

  logic clk;
  logic rst_n;
  logic cfg_rst_sync_n;
  logic test_en;
  logic phase;

  assign clk = core_clk;
  assign test_en = scan_en;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  m2l_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  m2l_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_rst_sync_n)
  );

  // Even cycles read the scale and charge macros, odd cycles write them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end
    else begin
      phase <= ~phase;
    end
  end

  // Loader
  logic             bank_wr_en;
  logic             bank_wr_tag;
  logic [1:0]       bank_wr_bank;
  logic [5:0]       bank_wr_addr;
  logic [255:0]     bank_wr_data;
  logic             scale_wr_en;
  logic [7:0]       scale_wr_addr;
  logic [31:0]      scale_wr_data;
  logic [1:0]       buf_ready;
  logic [1:0]       buf_loaded;
  logic [1:0][4:0]  buf_rank_m1;
  logic [1:0][4:0]  buf_v_shift;
  logic [1:0][4:0]  buf_s_shift;
  logic [1:0][4:0]  buf_o_shift;
  logic [1:0]       buf_start;
  logic [1:0]       buf_free;
  logic [1:0]       buf_retired;
  logic [1:0][31:0] table_word;
  logic [1:0][31:0] shift_word;
  logic             evt_beat_written;
  logic             evt_beat_dropped;
  logic [5:0]       loader_err_set;
  logic             fwd_off;

  m2l_factor_loader u_factor_loader (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .scan_mode        (scan_mode),
    .fwd_off          (fwd_off),
    .phase            (phase),
    .fac_in_valid     (fac_in_valid),
    .fac_in_beat      (fac_in_beat),
    .fac_in_tag       (fac_in_tag),
    .fac_in_data      (fac_in_data),
    .fac_out_valid    (fac_out_valid),
    .fac_out_beat     (fac_out_beat),
    .fac_out_tag      (fac_out_tag),
    .fac_out_data     (fac_out_data),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_tag      (bank_wr_tag),
    .bank_wr_bank     (bank_wr_bank),
    .bank_wr_addr     (bank_wr_addr),
    .bank_wr_data     (bank_wr_data),
    .scale_wr_en      (scale_wr_en),
    .scale_wr_addr    (scale_wr_addr),
    .scale_wr_data    (scale_wr_data),
    .buf_ready        (buf_ready),
    .buf_loaded       (buf_loaded),
    .buf_rank_m1      (buf_rank_m1),
    .buf_v_shift      (buf_v_shift),
    .buf_s_shift      (buf_s_shift),
    .buf_o_shift      (buf_o_shift),
    .buf_start        (buf_start),
    .buf_free         (buf_free),
    .buf_retired      (buf_retired),
    .table_word       (table_word),
    .shift_word       (shift_word),
    .evt_beat_written (evt_beat_written),
    .evt_beat_dropped (evt_beat_dropped),
    .err_set          (loader_err_set)
  );

  // Charge queue, with the charge macro inside
  logic        desc_valid;
  logic [15:0] desc_tid;
  logic        desc_tag;
  logic        desc_last;
  logic        desc_release;
  logic [2:0]  desc_slot;
  logic        desc_pop;
  logic        chg_rd_en;
  logic [2:0]  chg_rd_slot;
  logic [3:0]  chg_rd_word;
  logic [63:0] chg_rd_data;
  logic        slot_free;
  logic [3:0]  desc_count;
  logic        err_frame;

  m2l_charge_queue u_charge_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .phase        (phase),
    .chg_valid    (chg_valid),
    .chg_first    (chg_first),
    .chg_data     (chg_data),
    .chg_desc     (chg_desc),
    .chg_ready    (chg_ready),
    .desc_valid   (desc_valid),
    .desc_tid     (desc_tid),
    .desc_tag     (desc_tag),
    .desc_last    (desc_last),
    .desc_release (desc_release),
    .desc_slot    (desc_slot),
    .desc_pop     (desc_pop),
    .chg_rd_en    (chg_rd_en),
    .chg_rd_slot  (chg_rd_slot),
    .chg_rd_word  (chg_rd_word),
    .chg_rd_data  (chg_rd_data),
    .slot_free    (slot_free),
    .desc_count   (desc_count),
    .err_frame    (err_frame)
  );

  // Sequencer
  logic             weigh_start;
  logic             weigh_tag;
  logic [2:0]       weigh_slot;
  logic             wq_ready;
  logic             weigh_busy;
  logic             charges_read;
  logic             scale_restart;
  logic             scale_tag;
  logic [4:0]       scale_rank_m1;
  logic [4:0]       scale_v_shift;
  logic [4:0]       scale_s_shift;
  logic             op_read;
  logic             op_stage_u;
  logic [2:0]       op_shape;
  logic [5:0]       op_index;
  logic [3:0]       bank_rd_en;
  logic             bank_rd_tag;
  logic [5:0]       bank_rd_addr;
  logic             mac_valid;
  logic             mac_first;
  logic             mac_last;
  logic [1:0]       mac_phase;
  logic             mac_tag;
  logic             mac_stage_u;
  logic [2:0]       mac_shape;
  logic             mac_last_pass;
  logic             mac_parity;
  logic [4:0]       fifo_count;
  logic             beat_written;
  logic             info_write;
  logic             info_parity;
  logic [15:0]      info_tid;
  logic [4:0]       info_o_shift;
  logic             pair_busy;

  m2l_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .desc_valid    (desc_valid),
    .desc_tid      (desc_tid),
    .desc_tag      (desc_tag),
    .desc_last     (desc_last),
    .desc_release  (desc_release),
    .desc_slot     (desc_slot),
    .desc_pop      (desc_pop),
    .slot_free     (slot_free),
    .buf_ready     (buf_ready),
    .buf_loaded    (buf_loaded),
    .buf_rank_m1   (buf_rank_m1),
    .buf_v_shift   (buf_v_shift),
    .buf_s_shift   (buf_s_shift),
    .buf_o_shift   (buf_o_shift),
    .buf_start     (buf_start),
    .buf_free      (buf_free),
    .buf_retired   (buf_retired),
    .weigh_start   (weigh_start),
    .weigh_tag     (weigh_tag),
    .weigh_slot    (weigh_slot),
    .wq_ready      (wq_ready),
    .weigh_busy    (weigh_busy),
    .charges_read  (charges_read),
    .scale_restart (scale_restart),
    .scale_tag     (scale_tag),
    .scale_rank_m1 (scale_rank_m1),
    .scale_v_shift (scale_v_shift),
    .scale_s_shift (scale_s_shift),
    .op_read       (op_read),
    .op_stage_u    (op_stage_u),
    .op_shape      (op_shape),
    .op_index      (op_index),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_tag   (bank_rd_tag),
    .bank_rd_addr  (bank_rd_addr),
    .mac_valid     (mac_valid),
    .mac_first     (mac_first),
    .mac_last      (mac_last),
    .mac_phase     (mac_phase),
    .mac_tag       (mac_tag),
    .mac_stage_u   (mac_stage_u),
    .mac_shape     (mac_shape),
    .mac_last_pass (mac_last_pass),
    .mac_parity    (mac_parity),
    .fifo_count    (fifo_count),
    .beat_written  (beat_written),
    .info_write    (info_write),
    .info_parity   (info_parity),
    .info_tid      (info_tid),
    .info_o_shift  (info_o_shift),
    .pair_busy     (pair_busy)
  );

  // Scale memory, read in even cycles and written in odd ones
  logic        scale_rd_en;
  logic [7:0]  scale_rd_addr;
  logic [31:0] scale_rd_data;

  m2l_sram_scale u_scale_mem (
    .clk   (clk),
    .ce    (scale_rd_en | scale_wr_en),
    .we    (scale_wr_en),
    .addr  (scale_wr_en ? scale_wr_addr : scale_rd_addr),
    .wdata (scale_wr_data),
    .rdata (scale_rd_data)
  );

  // Scale unit
  logic [15:0][15:0] operand;
  logic             v_drain_load;
  logic [2:0]       v_drain_shape;
  logic [3:0][39:0] acc_taps;
  logic [3:0][39:0] acc_taps_b;
  logic [3:0][39:0] drain_taps;
  logic [3:0][39:0] drain_taps_b;
  logic             drain_take;
  logic [39:0]      drain_head0;
  logic [39:0]      drain_head1;

  m2l_scale_unit u_scale_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .phase         (phase),
    .weigh_start   (weigh_start),
    .weigh_tag     (weigh_tag),
    .weigh_slot    (weigh_slot),
    .wq_ready      (wq_ready),
    .weigh_busy    (weigh_busy),
    .charges_read  (charges_read),
    .scale_restart (scale_restart),
    .scale_tag     (scale_tag),
    .scale_rank_m1 (scale_rank_m1),
    .scale_v_shift (scale_v_shift),
    .scale_s_shift (scale_s_shift),
    .v_drain_load  (v_drain_load),
    .v_drain_shape (v_drain_shape),
    .acc_taps      (acc_taps),
    .acc_taps_b    (acc_taps_b),
    .drain_taps    (drain_taps),
    .drain_taps_b  (drain_taps_b),
    .drain_take    (drain_take),
    .op_read       (op_read),
    .op_stage_u    (op_stage_u),
    .op_shape      (op_shape),
    .op_index      (op_index),
    .operand       (operand),
    .scale_rd_en   (scale_rd_en),
    .scale_rd_addr (scale_rd_addr),
    .scale_rd_data (scale_rd_data),
    .chg_rd_en     (chg_rd_en),
    .chg_rd_slot   (chg_rd_slot),
    .chg_rd_word   (chg_rd_word),
    .chg_rd_data   (chg_rd_data)
  );

  // Factor banks
  // A loader write takes the port over a read, which never happens in use.
  logic [1:0][3:0]        bank_ce;
  logic [1:0][3:0]        bank_we;
  logic [1:0][3:0][5:0]   bank_addr;
  logic [1:0][3:0][255:0] bank_rd_data;
  logic [1:0][255:0]      bank_wdata;

  // Hold the write data of the buffer that the centre beat is not for at zero
  // The data reach the four banks of each buffer over a long tree, and a beat
  // only ever writes into the banks of its own tag.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      bank_wdata[t] = bank_wr_data & {256{bank_wr_tag == 1'(t)}};
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 4; b++) begin
        bank_we[t][b] = bank_wr_en && bank_wr_tag == 1'(t) && bank_wr_bank == 2'(b);
        bank_ce[t][b] = bank_we[t][b] || (bank_rd_en[b] && bank_rd_tag == 1'(t));
        bank_addr[t][b] = bank_we[t][b] ? bank_wr_addr : bank_rd_addr;
      end
    end
  end

  m2l_sram_bank u_bank_t0_b0 (
    .clk   (clk),
    .ce    (bank_ce[0][0]),
    .we    (bank_we[0][0]),
    .addr  (bank_addr[0][0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rd_data[0][0])
  );

  m2l_sram_bank u_bank_t0_b1 (
    .clk   (clk),
    .ce    (bank_ce[0][1]),
    .we    (bank_we[0][1]),
    .addr  (bank_addr[0][1]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rd_data[0][1])
  );

  m2l_sram_bank u_bank_t0_b2 (
    .clk   (clk),
    .ce    (bank_ce[0][2]),
    .we    (bank_we[0][2]),
    .addr  (bank_addr[0][2]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rd_data[0][2])
  );

  m2l_sram_bank u_bank_t0_b3 (
    .clk   (clk),
    .ce    (bank_ce[0][3]),
    .we    (bank_we[0][3]),
    .addr  (bank_addr[0][3]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rd_data[0][3])
  );

  m2l_sram_bank u_bank_t1_b0 (
    .clk   (clk),
    .ce    (bank_ce[1][0]),
    .we    (bank_we[1][0]),
    .addr  (bank_addr[1][0]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rd_data[1][0])
  );

  m2l_sram_bank u_bank_t1_b1 (
    .clk   (clk),
    .ce    (bank_ce[1][1]),
    .we    (bank_we[1][1]),
    .addr  (bank_addr[1][1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rd_data[1][1])
  );

  m2l_sram_bank u_bank_t1_b2 (
    .clk   (clk),
    .ce    (bank_ce[1][2]),
    .we    (bank_we[1][2]),
    .addr  (bank_addr[1][2]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rd_data[1][2])
  );

  m2l_sram_bank u_bank_t1_b3 (
    .clk   (clk),
    .ce    (bank_ce[1][3]),
    .we    (bank_we[1][3]),
    .addr  (bank_addr[1][3]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rd_data[1][3])
  );

  // MAC array
  logic drain_u_load;
  logic drain_load_parity;
  logic drain_u_valid;
  logic drain_u_last;

  m2l_mac_array u_mac_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .mac_valid      (mac_valid),
    .mac_first      (mac_first),
    .mac_last       (mac_last),
    .mac_phase      (mac_phase),
    .mac_tag        (mac_tag),
    .mac_stage_u    (mac_stage_u),
    .mac_shape      (mac_shape),
    .mac_last_pass  (mac_last_pass),
    .mac_parity     (mac_parity),
    .operand        (operand),
    .bank_rd_data   (bank_rd_data),
    .drain_take     (drain_take),
    .drain_head0    (drain_head0),
    .drain_head1    (drain_head1),
    .acc_taps       (acc_taps),
    .acc_taps_b     (acc_taps_b),
    .drain_taps     (drain_taps),
    .drain_taps_b   (drain_taps_b),
    .v_drain_load   (v_drain_load),
    .v_drain_shape  (v_drain_shape),
    .drain_u_load      (drain_u_load),
    .drain_load_parity (drain_load_parity),
    .drain_u_valid     (drain_u_valid),
    .drain_u_last      (drain_u_last)
  );

  // Output formatter
  logic result_waiting;
  logic evt_pair_done;

  m2l_output_formatter u_output_formatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .drain_u_load      (drain_u_load),
    .drain_load_parity (drain_load_parity),
    .drain_u_valid     (drain_u_valid),
    .drain_u_last      (drain_u_last),
    .drain_head0    (drain_head0),
    .drain_head1    (drain_head1),
    .info_write     (info_write),
    .info_parity    (info_parity),
    .info_tid       (info_tid),
    .info_o_shift   (info_o_shift),
    .buf_free       (buf_free),
    .fifo_count     (fifo_count),
    .beat_written   (beat_written),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tid        (res_tid),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .res_free       (res_free),
    .result_waiting (result_waiting),
    .evt_pair_done  (evt_pair_done)
  );

  // Control port
  m2l_control_port #(
    .LANES (LANES)
  ) u_control_port (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_sync_n),
    .test_en          (test_en),
    .ctl_req          (ctl_req),
    .ctl_we           (ctl_we),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata),
    .ctl_ack          (ctl_ack),
    .ctl_rdata        (ctl_rdata),
    .table_word       (table_word),
    .shift_word       (shift_word),
    .pair_busy        (pair_busy),
    .desc_count       (desc_count),
    .result_waiting   (result_waiting),
    .err_set          ({err_frame, loader_err_set}),
    .evt_pair_done    (evt_pair_done),
    .evt_beat_written (evt_beat_written),
    .evt_beat_dropped (evt_beat_dropped),
    .fwd_off          (fwd_off)
  );

endmodule
