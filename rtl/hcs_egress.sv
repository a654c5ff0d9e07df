// Egress walker, staging and packer
module hcs_egress
  import hcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          xq_valid,
  output logic                          xq_ready,
  input  logic [SEG_W-1:0]              xq_seg,
  input  logic [THREAD_W-1:0]           xq_thread,
  input  logic                          xq_discard,
  input  logic                          xq_free,
  output logic [BANKS-1:0]              er_valid,
  output logic [INDEX_W-1:0]            er_index,
  output logic                          er_free,
  input  logic [BANKS-1:0]              rd_valid,
  input  logic [BANKS*SEGMENT_W-1:0]    rd_data,
  input  logic [BANKS*SEG_W-1:0]        rd_next,
  input  logic [BANKS-1:0]              rd_end,
  input  logic [BANKS*COUNT_W-1:0]      rd_count,
  input  logic [BANKS-1:0]              rd_perr,
  input  logic [BANKS-1:0]              rd_dfree,
  output logic                          eg_valid,
  output logic [SEGMENT_W-1:0]          eg_data,
  output logic                          eg_last,
  output logic [COUNT_W-1:0]            eg_bytes,
  output logic [THREAD_W-1:0]           eg_thread,
  output logic                          eg_err,
  input  logic                          eg_credit,
  output logic                          td_valid,
  output logic [THREAD_W-1:0]           td_thread,
  input  logic [9:0]                    cfg_chain_limit,
  input  logic [6:0]                    cfg_egress_credits,
  input  logic                          cfg_egress_credits_write,
  output logic                          ev_egress_segment,
  output logic                          ev_egress_packet,
  output logic                          ev_egress_perr,
  output logic                          ev_egress_cut,
  output logic                          ev_egress_bad_count
);

  localparam int ENTRY_INDEX_W = $clog2(STAGING_ENTRIES);

  // Transmit queue head
  logic head_valid;
  logic [SEG_W-1:0] head_seg;
  logic [THREAD_W-1:0] head_thread;
  logic head_discard;
  logic head_free;
  logic head_pop;

  // Staging control
  logic [ENTRY_INDEX_W-1:0] free_entry;
  logic free_some;
  logic free_several;
  logic reserve;
  logic [ENTRY_INDEX_W:0] reserve_sequence;
  logic write_valid;
  logic [ENTRY_INDEX_W-1:0] write_entry;
  logic [SEGMENT_W-1:0] write_data;
  logic return_load;
  logic [SEGMENT_W-1:0] west_data;
  logic [SEGMENT_W-1:0] east_data;
  logic [COUNT_W-1:0] write_count;
  logic write_last;
  logic write_err;
  logic [THREAD_W-1:0] write_thread;
  logic link_valid;
  logic [ENTRY_INDEX_W-1:0] link_entry;
  logic end_link_valid;
  logic [ENTRY_INDEX_W-1:0] end_link_entry;
  logic [ENTRY_INDEX_W-1:0] end_link_next;

  // Staging read port
  logic read_valid;
  logic [SEGMENT_W-1:0] read_data;
  logic [COUNT_W-1:0] read_count;
  logic read_last;
  logic read_err;
  logic [THREAD_W-1:0] read_thread;
  logic read_take;

  // Transmit queue
  hcs_egress_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_valid   (xq_valid),
    .push_ready   (xq_ready),
    .push_seg     (xq_seg),
    .push_thread  (xq_thread),
    .push_discard (xq_discard),
    .push_free    (xq_free),
    .head_valid   (head_valid),
    .head_seg     (head_seg),
    .head_thread  (head_thread),
    .head_discard (head_discard),
    .head_free    (head_free),
    .pop          (head_pop)
  );

  // Chain walker
  hcs_egress_walker u_walker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_seg        (head_seg),
    .head_thread     (head_thread),
    .head_discard    (head_discard),
    .head_free       (head_free),
    .pop             (head_pop),
    .er_valid        (er_valid),
    .er_index        (er_index),
    .er_free         (er_free),
    .rd_valid        (rd_valid),
    .rd_next         (rd_next),
    .rd_end          (rd_end),
    .rd_count        (rd_count),
    .rd_perr         (rd_perr),
    .rd_dfree        (rd_dfree),
    .cfg_chain_limit (cfg_chain_limit),
    .free_entry      (free_entry),
    .free_some       (free_some),
    .free_several    (free_several),
    .reserve         (reserve),
    .reserve_sequence(reserve_sequence),
    .write_valid     (write_valid),
    .write_entry     (write_entry),
    .return_load     (return_load),
    .write_count     (write_count),
    .write_last      (write_last),
    .write_err       (write_err),
    .write_thread    (write_thread),
    .link_valid      (link_valid),
    .link_entry      (link_entry),
    .end_link_valid  (end_link_valid),
    .end_link_entry  (end_link_entry),
    .end_link_next   (end_link_next),
    .td_valid        (td_valid),
    .td_thread       (td_thread),
    .ev_segment      (ev_egress_segment),
    .ev_perr         (ev_egress_perr),
    .ev_cut          (ev_egress_cut),
    .ev_bad_count    (ev_egress_bad_count)
  );

  // Segment data gather, one register per half of the spine
  // Each half's banks are gathered beside them, so only one 256-bit bus crosses the middle.
  hcs_egress_gather #(.BANK_MASK(8'b0011_0011)) u_west_gather (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (return_load),
    .rd_valid(rd_valid),
    .rd_data (rd_data),
    .data    (west_data)
  );

  hcs_egress_gather #(.BANK_MASK(8'b1100_1100)) u_east_gather (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (return_load),
    .rd_valid(rd_valid),
    .rd_data (rd_data),
    .data    (east_data)
  );

  assign write_data = west_data | east_data;

  // Staging buffer
  hcs_egress_staging u_staging (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .free_entry      (free_entry),
    .free_some       (free_some),
    .free_several    (free_several),
    .reserve         (reserve),
    .reserve_sequence(reserve_sequence),
    .write_valid     (write_valid),
    .write_entry     (write_entry),
    .write_data      (write_data),
    .write_count     (write_count),
    .write_last      (write_last),
    .write_err       (write_err),
    .write_thread    (write_thread),
    .link_valid      (link_valid),
    .link_entry      (link_entry),
    .end_link_valid  (end_link_valid),
    .end_link_entry  (end_link_entry),
    .end_link_next   (end_link_next),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_count      (read_count),
    .read_last       (read_last),
    .read_err        (read_err),
    .read_thread     (read_thread),
    .read_take       (read_take)
  );

  // Byte packer
  hcs_egress_packer u_packer (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .read_valid               (read_valid),
    .read_data                (read_data),
    .read_count               (read_count),
    .read_last                (read_last),
    .read_err                 (read_err),
    .read_thread              (read_thread),
    .read_take                (read_take),
    .eg_valid                 (eg_valid),
    .eg_data                  (eg_data),
    .eg_last                  (eg_last),
    .eg_bytes                 (eg_bytes),
    .eg_thread                (eg_thread),
    .eg_err                   (eg_err),
    .eg_credit                (eg_credit),
    .cfg_egress_credits       (cfg_egress_credits),
    .cfg_egress_credits_write (cfg_egress_credits_write),
    .ev_packet                (ev_egress_packet)
  );

endmodule
