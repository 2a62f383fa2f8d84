// Hardened slice: de-rate matching, prior combining, egress words and write-back of one code block at a time.
module harq_slice
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         cb_valid,
  output logic         cb_ready,
  input  logic [511:0] cb_data,
  input  logic         cb_header,
  input  logic         cb_last,

  input  logic         pf_valid,
  input  logic [509:0] pf_data,
  output logic         pf_credit,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [67:0]  wb_data,
  output logic         wb_last,
  output logic         wb_one,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic         eg_first,
  output logic         eg_last,

  output logic         st_idle,
  output logic         st_combining,
  output logic         st_block_done,
  output logic [2:0]   st_phase,
  output logic [3:0]   st_error
);

  // LOCAL RESET
  logic [1:0] reset_stage;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
  end

  assign reset_n = reset_stage[1];

  // Chains are stitched by the flow
  assign scan_out = '0;

  // DE-RATE MATCHER LINKS
  logic         derate_start;
  logic [3:0]   derate_qm;
  logic [16:0]  derate_e_len;
  logic [14:0]  derate_ncb;
  logic [14:0]  derate_k0;
  logic [14:0]  derate_filler_start;
  logic [14:0]  derate_filler_len;
  logic         derate_beat_valid;
  logic         derate_beat_ready;
  logic [511:0] derate_beat_data;
  logic         derate_done;

  logic [6:0]          bank_ce;
  logic [6:0]          bank_we;
  logic [6:0][7:0]     bank_addr;
  logic [6:0][127:0]   bank_wdata;
  logic [6:0][127:0]   bank_rdata;

  // LLR BUFFER LINKS
  logic [1:0]   buffer_owner;
  logic         buffer_clear_start;
  logic         buffer_clear_done;
  logic         sweep_start;
  logic         sweep_read;
  logic         sweep_rdata_valid;
  logic [127:0] sweep_rdata;

  // STAGING LINKS
  logic         prior_start;
  logic [11:0]  prior_groups;
  logic [4:0]   prior_ready;
  logic [1:0][GROUP_BITS-1:0] prior_head;
  logic [1:0]   prior_pop;
  logic         prior_error_close;
  logic         prior_error_full;

  // COMBINER LINKS
  logic         combine_start;
  logic         combine_prior;
  logic [127:0] combine_header;
  logic         combine_done;
  logic         combine_error_lost;

  // WRITE-BACK LINKS
  logic         writeback_write;
  logic [1:0][GROUP_BITS-1:0] writeback_groups;
  logic         writeback_write_last;
  logic         writeback_write_one;
  logic [7:0]   writeback_used;

  logic         length_error;

  slice_ctrl u_ctrl (
    .clk,
    .rst_n          (reset_n),
    .cb_valid,
    .cb_ready,
    .cb_data,
    .cb_header,
    .cb_last,
    .dm_start       (derate_start),
    .dm_qm          (derate_qm),
    .dm_e_len       (derate_e_len),
    .dm_ncb         (derate_ncb),
    .dm_k0          (derate_k0),
    .dm_filler_start(derate_filler_start),
    .dm_filler_len  (derate_filler_len),
    .dm_beat_valid  (derate_beat_valid),
    .dm_beat_ready  (derate_beat_ready),
    .dm_beat_data   (derate_beat_data),
    .dm_done        (derate_done),
    .lb_owner       (buffer_owner),
    .lb_clear_start (buffer_clear_start),
    .lb_clear_done  (buffer_clear_done),
    .prior_start,
    .prior_groups,
    .combine_start,
    .combine_prior,
    .combine_header,
    .combine_done,
    .st_idle,
    .st_combining,
    .st_block_done,
    .st_phase,
    .st_length_error(length_error)
  );

  derate_matcher u_derate (
    .clk,
    .rst_n       (reset_n),
    .scan_en,
    .start       (derate_start),
    .qm          (derate_qm),
    .e_len       (derate_e_len),
    .ncb         (derate_ncb),
    .k0          (derate_k0),
    .filler_start(derate_filler_start),
    .filler_len  (derate_filler_len),
    .beat_valid  (derate_beat_valid),
    .beat_ready  (derate_beat_ready),
    .beat_data   (derate_beat_data),
    .done        (derate_done),
    .bank_ce,
    .bank_we,
    .bank_addr,
    .bank_wdata,
    .bank_rdata
  );

  llr_buffer u_llr (
    .clk,
    .rst_n          (reset_n),
    .owner          (buffer_owner),
    .clear_start    (buffer_clear_start),
    .clear_done     (buffer_clear_done),
    .dm_ce          (bank_ce),
    .dm_we          (bank_we),
    .dm_addr        (bank_addr),
    .dm_wdata       (bank_wdata),
    .dm_rdata       (bank_rdata),
    .cmb_start      (sweep_start),
    .cmb_read       (sweep_read),
    .cmb_rdata_valid(sweep_rdata_valid),
    .cmb_rdata      (sweep_rdata)
  );

  stage_buffer u_stage (
    .clk,
    .rst_n       (reset_n),
    .scan_en,
    .pf_valid,
    .pf_data,
    .pf_credit,
    .block_start (prior_start),
    .block_groups(prior_groups),
    .ready       (prior_ready),
    .head        (prior_head),
    .pop         (prior_pop),
    .error_close (prior_error_close),
    .error_full  (prior_error_full)
  );

  combiner u_combiner (
    .clk,
    .rst_n         (reset_n),
    .scan_en,
    .start         (combine_start),
    .use_prior     (combine_prior),
    .ncb           (derate_ncb),
    .filler_start  (derate_filler_start),
    .filler_len    (derate_filler_len),
    .header        (combine_header),
    .done          (combine_done),
    .lb_start      (sweep_start),
    .lb_read       (sweep_read),
    .lb_rdata_valid(sweep_rdata_valid),
    .lb_rdata      (sweep_rdata),
    .prior_ready,
    .prior_head,
    .prior_pop,
    .wb_used       (writeback_used),
    .wb_write      (writeback_write),
    .wb_groups     (writeback_groups),
    .wb_write_last (writeback_write_last),
    .wb_write_one  (writeback_write_one),
    .eg_valid,
    .eg_ready,
    .eg_data,
    .eg_first,
    .eg_last,
    .error_lost    (combine_error_lost)
  );

  wb_buffer u_wb (
    .clk,
    .rst_n       (reset_n),
    .scan_en,
    .write       (writeback_write),
    .write_groups(writeback_groups),
    .write_last  (writeback_write_last),
    .write_one   (writeback_write_one),
    .used        (writeback_used),
    .wb_valid,
    .wb_ready,
    .wb_data,
    .wb_last,
    .wb_one
  );

  // STATUS
  assign st_error = {combine_error_lost, prior_error_full, prior_error_close, length_error};

endmodule
