// Packet header context store
module hcs_top
  import hcs_pkg::*;
#(
  localparam int SCAN_PORTS = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS + APB_SCAN_CHAINS
) (
  // Clocks and resets
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pclk,
  input  logic                        apb_presetn,

  // Ingress from the parser
  input  logic                        ig_valid,
  output logic                        ig_ready,
  input  logic [SEGMENT_W-1:0]        ig_data,
  input  logic [SEGMENT_BYTES-1:0]    ig_bv,
  input  logic [THREAD_W-1:0]         ig_thread,
  input  logic                        ig_first,
  input  logic                        ig_last,

  // Egress to the deparser
  output logic                        eg_valid,
  output logic [SEGMENT_W-1:0]        eg_data,
  output logic                        eg_last,
  output logic [COUNT_W-1:0]          eg_bytes,
  output logic [THREAD_W-1:0]         eg_thread,
  output logic                        eg_err,
  input  logic                        eg_credit,
  output logic                        eg_reset,

  // Core port 0
  input  logic                        cp0_req_valid,
  output logic                        cp0_req_ready,
  input  logic [OP_W-1:0]             cp0_req_op,
  input  logic [SEG_W-1:0]            cp0_req_seg,
  input  logic [LANE_W-1:0]           cp0_req_lane,
  input  logic [WORD_W-1:0]           cp0_req_data,
  input  logic [BE_W-1:0]             cp0_req_be,
  input  logic [TAG_W-1:0]            cp0_req_tag,
  output logic                        cp0_rsp_valid,
  output logic [TAG_W-1:0]            cp0_rsp_tag,
  output logic [WORD_W-1:0]           cp0_rsp_data,
  output logic                        cp0_rsp_perr,

  // Core port 1
  input  logic                        cp1_req_valid,
  output logic                        cp1_req_ready,
  input  logic [OP_W-1:0]             cp1_req_op,
  input  logic [SEG_W-1:0]            cp1_req_seg,
  input  logic [LANE_W-1:0]           cp1_req_lane,
  input  logic [WORD_W-1:0]           cp1_req_data,
  input  logic [BE_W-1:0]             cp1_req_be,
  input  logic [TAG_W-1:0]            cp1_req_tag,
  output logic                        cp1_rsp_valid,
  output logic [TAG_W-1:0]            cp1_rsp_tag,
  output logic [WORD_W-1:0]           cp1_rsp_data,
  output logic                        cp1_rsp_perr,

  // Core port 2
  input  logic                        cp2_req_valid,
  output logic                        cp2_req_ready,
  input  logic [OP_W-1:0]             cp2_req_op,
  input  logic [SEG_W-1:0]            cp2_req_seg,
  input  logic [LANE_W-1:0]           cp2_req_lane,
  input  logic [WORD_W-1:0]           cp2_req_data,
  input  logic [BE_W-1:0]             cp2_req_be,
  input  logic [TAG_W-1:0]            cp2_req_tag,
  output logic                        cp2_rsp_valid,
  output logic [TAG_W-1:0]            cp2_rsp_tag,
  output logic [WORD_W-1:0]           cp2_rsp_data,
  output logic                        cp2_rsp_perr,

  // Core port 3
  input  logic                        cp3_req_valid,
  output logic                        cp3_req_ready,
  input  logic [OP_W-1:0]             cp3_req_op,
  input  logic [SEG_W-1:0]            cp3_req_seg,
  input  logic [LANE_W-1:0]           cp3_req_lane,
  input  logic [WORD_W-1:0]           cp3_req_data,
  input  logic [BE_W-1:0]             cp3_req_be,
  input  logic [TAG_W-1:0]            cp3_req_tag,
  output logic                        cp3_rsp_valid,
  output logic [TAG_W-1:0]            cp3_rsp_tag,
  output logic [WORD_W-1:0]           cp3_rsp_data,
  output logic                        cp3_rsp_perr,

  // Core port 4
  input  logic                        cp4_req_valid,
  output logic                        cp4_req_ready,
  input  logic [OP_W-1:0]             cp4_req_op,
  input  logic [SEG_W-1:0]            cp4_req_seg,
  input  logic [LANE_W-1:0]           cp4_req_lane,
  input  logic [WORD_W-1:0]           cp4_req_data,
  input  logic [BE_W-1:0]             cp4_req_be,
  input  logic [TAG_W-1:0]            cp4_req_tag,
  output logic                        cp4_rsp_valid,
  output logic [TAG_W-1:0]            cp4_rsp_tag,
  output logic [WORD_W-1:0]           cp4_rsp_data,
  output logic                        cp4_rsp_perr,

  // Core port 5
  input  logic                        cp5_req_valid,
  output logic                        cp5_req_ready,
  input  logic [OP_W-1:0]             cp5_req_op,
  input  logic [SEG_W-1:0]            cp5_req_seg,
  input  logic [LANE_W-1:0]           cp5_req_lane,
  input  logic [WORD_W-1:0]           cp5_req_data,
  input  logic [BE_W-1:0]             cp5_req_be,
  input  logic [TAG_W-1:0]            cp5_req_tag,
  output logic                        cp5_rsp_valid,
  output logic [TAG_W-1:0]            cp5_rsp_tag,
  output logic [WORD_W-1:0]           cp5_rsp_data,
  output logic                        cp5_rsp_perr,

  // Core port 6
  input  logic                        cp6_req_valid,
  output logic                        cp6_req_ready,
  input  logic [OP_W-1:0]             cp6_req_op,
  input  logic [SEG_W-1:0]            cp6_req_seg,
  input  logic [LANE_W-1:0]           cp6_req_lane,
  input  logic [WORD_W-1:0]           cp6_req_data,
  input  logic [BE_W-1:0]             cp6_req_be,
  input  logic [TAG_W-1:0]            cp6_req_tag,
  output logic                        cp6_rsp_valid,
  output logic [TAG_W-1:0]            cp6_rsp_tag,
  output logic [WORD_W-1:0]           cp6_rsp_data,
  output logic                        cp6_rsp_perr,

  // Core port 7
  input  logic                        cp7_req_valid,
  output logic                        cp7_req_ready,
  input  logic [OP_W-1:0]             cp7_req_op,
  input  logic [SEG_W-1:0]            cp7_req_seg,
  input  logic [LANE_W-1:0]           cp7_req_lane,
  input  logic [WORD_W-1:0]           cp7_req_data,
  input  logic [BE_W-1:0]             cp7_req_be,
  input  logic [TAG_W-1:0]            cp7_req_tag,
  output logic                        cp7_rsp_valid,
  output logic [TAG_W-1:0]            cp7_rsp_tag,
  output logic [WORD_W-1:0]           cp7_rsp_data,
  output logic                        cp7_rsp_perr,

  // Control registers
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // Scan
  input  logic                        scan_en,
  input  logic [SCAN_PORTS-1:0]       scan_in,
  output logic [SCAN_PORTS-1:0]       scan_out
);

  // Reset domains
  logic core_rst;
  logic core_rst_next;
  logic apb_rst;
  logic apb_rst_next;
  logic bank_srst;
  logic ports_open;
  logic ports_enable;

  hcs_reset_stretch u_core_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (core_rst),
    .rst_next(core_rst_next)
  );

  hcs_reset_stretch u_apb_reset (
    .clk     (pclk),
    .rst_n   (apb_presetn),
    .rst     (apb_rst),
    .rst_next(apb_rst_next)
  );

  // Bank reset follows the top's by one cycle, and the ports open one cycle after both.
  always_ff @(posedge clk) begin
    bank_srst <= core_rst;
    ports_open <= !core_rst && !bank_srst;
    eg_reset <= core_rst || bank_srst;
  end

  // Close the ports one edge before the top's reset rises, so no transfer is taken at an edge that resets the logic behind it.
  assign ports_enable = ports_open && !core_rst_next;


  // Core ports as flat vectors
  logic [PORTS-1:0] cp_req_valid;
  logic [PORTS-1:0] cp_req_ready;
  logic [PORTS*OP_W-1:0] cp_req_op;
  logic [PORTS*SEG_W-1:0] cp_req_seg;
  logic [PORTS*LANE_W-1:0] cp_req_lane;
  logic [PORTS*WORD_W-1:0] cp_req_data;
  logic [PORTS*BE_W-1:0] cp_req_be;
  logic [PORTS*TAG_W-1:0] cp_req_tag;
  logic [PORTS-1:0] cp_rsp_valid;
  logic [PORTS*TAG_W-1:0] cp_rsp_tag;
  logic [PORTS*WORD_W-1:0] cp_rsp_data;
  logic [PORTS-1:0] cp_rsp_perr;

  assign cp_req_valid[0] = cp0_req_valid;
  assign cp_req_valid[1] = cp1_req_valid;
  assign cp_req_valid[2] = cp2_req_valid;
  assign cp_req_valid[3] = cp3_req_valid;
  assign cp_req_valid[4] = cp4_req_valid;
  assign cp_req_valid[5] = cp5_req_valid;
  assign cp_req_valid[6] = cp6_req_valid;
  assign cp_req_valid[7] = cp7_req_valid;

  assign cp_req_op[0*OP_W +: OP_W] = cp0_req_op;
  assign cp_req_op[1*OP_W +: OP_W] = cp1_req_op;
  assign cp_req_op[2*OP_W +: OP_W] = cp2_req_op;
  assign cp_req_op[3*OP_W +: OP_W] = cp3_req_op;
  assign cp_req_op[4*OP_W +: OP_W] = cp4_req_op;
  assign cp_req_op[5*OP_W +: OP_W] = cp5_req_op;
  assign cp_req_op[6*OP_W +: OP_W] = cp6_req_op;
  assign cp_req_op[7*OP_W +: OP_W] = cp7_req_op;

  assign cp_req_seg[0*SEG_W +: SEG_W] = cp0_req_seg;
  assign cp_req_seg[1*SEG_W +: SEG_W] = cp1_req_seg;
  assign cp_req_seg[2*SEG_W +: SEG_W] = cp2_req_seg;
  assign cp_req_seg[3*SEG_W +: SEG_W] = cp3_req_seg;
  assign cp_req_seg[4*SEG_W +: SEG_W] = cp4_req_seg;
  assign cp_req_seg[5*SEG_W +: SEG_W] = cp5_req_seg;
  assign cp_req_seg[6*SEG_W +: SEG_W] = cp6_req_seg;
  assign cp_req_seg[7*SEG_W +: SEG_W] = cp7_req_seg;

  assign cp_req_lane[0*LANE_W +: LANE_W] = cp0_req_lane;
  assign cp_req_lane[1*LANE_W +: LANE_W] = cp1_req_lane;
  assign cp_req_lane[2*LANE_W +: LANE_W] = cp2_req_lane;
  assign cp_req_lane[3*LANE_W +: LANE_W] = cp3_req_lane;
  assign cp_req_lane[4*LANE_W +: LANE_W] = cp4_req_lane;
  assign cp_req_lane[5*LANE_W +: LANE_W] = cp5_req_lane;
  assign cp_req_lane[6*LANE_W +: LANE_W] = cp6_req_lane;
  assign cp_req_lane[7*LANE_W +: LANE_W] = cp7_req_lane;

  assign cp_req_data[0*WORD_W +: WORD_W] = cp0_req_data;
  assign cp_req_data[1*WORD_W +: WORD_W] = cp1_req_data;
  assign cp_req_data[2*WORD_W +: WORD_W] = cp2_req_data;
  assign cp_req_data[3*WORD_W +: WORD_W] = cp3_req_data;
  assign cp_req_data[4*WORD_W +: WORD_W] = cp4_req_data;
  assign cp_req_data[5*WORD_W +: WORD_W] = cp5_req_data;
  assign cp_req_data[6*WORD_W +: WORD_W] = cp6_req_data;
  assign cp_req_data[7*WORD_W +: WORD_W] = cp7_req_data;

  assign cp_req_be[0*BE_W +: BE_W] = cp0_req_be;
  assign cp_req_be[1*BE_W +: BE_W] = cp1_req_be;
  assign cp_req_be[2*BE_W +: BE_W] = cp2_req_be;
  assign cp_req_be[3*BE_W +: BE_W] = cp3_req_be;
  assign cp_req_be[4*BE_W +: BE_W] = cp4_req_be;
  assign cp_req_be[5*BE_W +: BE_W] = cp5_req_be;
  assign cp_req_be[6*BE_W +: BE_W] = cp6_req_be;
  assign cp_req_be[7*BE_W +: BE_W] = cp7_req_be;

  assign cp_req_tag[0*TAG_W +: TAG_W] = cp0_req_tag;
  assign cp_req_tag[1*TAG_W +: TAG_W] = cp1_req_tag;
  assign cp_req_tag[2*TAG_W +: TAG_W] = cp2_req_tag;
  assign cp_req_tag[3*TAG_W +: TAG_W] = cp3_req_tag;
  assign cp_req_tag[4*TAG_W +: TAG_W] = cp4_req_tag;
  assign cp_req_tag[5*TAG_W +: TAG_W] = cp5_req_tag;
  assign cp_req_tag[6*TAG_W +: TAG_W] = cp6_req_tag;
  assign cp_req_tag[7*TAG_W +: TAG_W] = cp7_req_tag;

  assign cp0_req_ready = cp_req_ready[0];
  assign cp1_req_ready = cp_req_ready[1];
  assign cp2_req_ready = cp_req_ready[2];
  assign cp3_req_ready = cp_req_ready[3];
  assign cp4_req_ready = cp_req_ready[4];
  assign cp5_req_ready = cp_req_ready[5];
  assign cp6_req_ready = cp_req_ready[6];
  assign cp7_req_ready = cp_req_ready[7];

  assign cp0_rsp_valid = cp_rsp_valid[0];
  assign cp1_rsp_valid = cp_rsp_valid[1];
  assign cp2_rsp_valid = cp_rsp_valid[2];
  assign cp3_rsp_valid = cp_rsp_valid[3];
  assign cp4_rsp_valid = cp_rsp_valid[4];
  assign cp5_rsp_valid = cp_rsp_valid[5];
  assign cp6_rsp_valid = cp_rsp_valid[6];
  assign cp7_rsp_valid = cp_rsp_valid[7];

  assign cp0_rsp_tag = cp_rsp_tag[0*TAG_W +: TAG_W];
  assign cp1_rsp_tag = cp_rsp_tag[1*TAG_W +: TAG_W];
  assign cp2_rsp_tag = cp_rsp_tag[2*TAG_W +: TAG_W];
  assign cp3_rsp_tag = cp_rsp_tag[3*TAG_W +: TAG_W];
  assign cp4_rsp_tag = cp_rsp_tag[4*TAG_W +: TAG_W];
  assign cp5_rsp_tag = cp_rsp_tag[5*TAG_W +: TAG_W];
  assign cp6_rsp_tag = cp_rsp_tag[6*TAG_W +: TAG_W];
  assign cp7_rsp_tag = cp_rsp_tag[7*TAG_W +: TAG_W];

  assign cp0_rsp_data = cp_rsp_data[0*WORD_W +: WORD_W];
  assign cp1_rsp_data = cp_rsp_data[1*WORD_W +: WORD_W];
  assign cp2_rsp_data = cp_rsp_data[2*WORD_W +: WORD_W];
  assign cp3_rsp_data = cp_rsp_data[3*WORD_W +: WORD_W];
  assign cp4_rsp_data = cp_rsp_data[4*WORD_W +: WORD_W];
  assign cp5_rsp_data = cp_rsp_data[5*WORD_W +: WORD_W];
  assign cp6_rsp_data = cp_rsp_data[6*WORD_W +: WORD_W];
  assign cp7_rsp_data = cp_rsp_data[7*WORD_W +: WORD_W];

  assign cp0_rsp_perr = cp_rsp_perr[0];
  assign cp1_rsp_perr = cp_rsp_perr[1];
  assign cp2_rsp_perr = cp_rsp_perr[2];
  assign cp3_rsp_perr = cp_rsp_perr[3];
  assign cp4_rsp_perr = cp_rsp_perr[4];
  assign cp5_rsp_perr = cp_rsp_perr[5];
  assign cp6_rsp_perr = cp_rsp_perr[6];
  assign cp7_rsp_perr = cp_rsp_perr[7];

  // Bank request buses, bank b port p at [b*PORTS + p]
  logic [BANKS*PORTS-1:0] rq_valid;
  logic [PORTS*OP_W-1:0] rq_op;
  logic [PORTS*INDEX_W-1:0] rq_index;
  logic [PORTS*LANE_W-1:0] rq_lane;
  logic [PORTS*WORD_W-1:0] rq_data;
  logic [PORTS*BE_W-1:0] rq_be;
  logic [PORTS*TAG_W-1:0] rq_tag;
  logic [BANKS*PORTS-1:0] rc_credit;

  // Ingress writes
  logic [BANKS-1:0] wi_valid;
  logic [INDEX_W-1:0] wi_index;
  logic [SEGMENT_W-1:0] wi_data;
  logic [SEG_W-1:0] wi_next;
  logic wi_end;
  logic [COUNT_W-1:0] wi_count;

  // Egress reads
  logic [BANKS-1:0] er_valid;
  logic [INDEX_W-1:0] er_index;
  logic er_free;
  logic [BANKS-1:0] rd_valid;
  logic [BANKS*SEGMENT_W-1:0] rd_data;
  logic [BANKS*SEG_W-1:0] rd_next;
  logic [BANKS-1:0] rd_end;
  logic [BANKS*COUNT_W-1:0] rd_count;
  logic [BANKS-1:0] rd_perr;
  logic [BANKS-1:0] rd_dfree;

  // Responses and their credits
  logic [BANKS-1:0] rr_valid;
  logic [BANKS*PORT_W-1:0] rr_port;
  logic [BANKS*TAG_W-1:0] rr_tag;
  logic [BANKS*WORD_W-1:0] rr_data;
  logic [BANKS-1:0] rr_perr;
  logic [BANKS-1:0] wa_valid;
  logic [BANKS*PORT_W-1:0] wa_port;
  logic [BANKS*TAG_W-1:0] wa_tag;
  logic [BANKS-1:0] rb_load_credit;
  logic [BANKS-1:0] rb_ack_credit;

  // Free index pushes
  logic [BANKS-1:0] al_valid;
  logic [BANKS*INDEX_W-1:0] al_index;
  logic [BANKS*FREE_COUNT_W-1:0] al_count;
  logic [BANKS-1:0] al_credit;
  logic [BANKS-1:0] st_dfree;

  // Between the top's units
  logic seg_offer_valid;
  logic [SEG_W-1:0] seg_offer;
  logic seg_offer_take;
  logic [1:0] seg_held;
  logic [10:0] free_count;
  logic [THREADS-1:0] tt_select;
  logic tt_ready;
  logic tt_send;
  logic td_valid;
  logic [THREAD_W-1:0] td_thread;
  logic xq_valid;
  logic xq_ready;
  logic [SEG_W-1:0] xq_seg;
  logic [THREAD_W-1:0] xq_thread;
  logic xq_discard;
  logic xq_free;
  logic [PORTS-1:0] sr_valid;
  logic [PORTS-1:0] sr_ready;
  logic [PORTS*TAG_W-1:0] sr_tag;
  logic [PORTS*WORD_W-1:0] sr_data;
  logic [PORTS-1:0] sr_perr;

  // Register access and configuration
  logic ra_valid;
  logic ra_write;
  logic [11:0] ra_addr;
  logic [31:0] ra_wdata;
  logic [31:0] ra_rdata;
  logic ra_err;
  logic cfg_inject;
  logic [9:0] cfg_chain_limit;
  logic [6:0] cfg_egress_credits;
  logic cfg_egress_credits_write;

  // Events for the status registers
  logic [PORTS-1:0] ev_core_request;
  logic [PORTS-1:0] ev_reserved_op;
  logic [PORTS-1:0] ev_bad_link;
  logic ev_transmit_refused;
  logic ev_ingress_bv_error;
  logic ev_ingress_orphan;
  logic ev_ingress_segment;
  logic ev_egress_segment;
  logic ev_egress_packet;
  logic ev_egress_perr;
  logic ev_egress_cut;
  logic ev_egress_bad_count;

  // Core ports: fronts, allocator and transmit handler
  hcs_core_ports u_core_ports (
    .clk                       (clk),
    .rst                       (core_rst),
    .ports_enable              (ports_enable),
    .scan_en                   (scan_en),
    .cp_req_valid              (cp_req_valid),
    .cp_req_ready              (cp_req_ready),
    .cp_req_op                 (cp_req_op),
    .cp_req_seg                (cp_req_seg),
    .cp_req_lane               (cp_req_lane),
    .cp_req_data               (cp_req_data),
    .cp_req_be                 (cp_req_be),
    .cp_req_tag                (cp_req_tag),
    .rq_valid                  (rq_valid),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit),
    .al_valid                  (al_valid),
    .al_index                  (al_index),
    .al_count                  (al_count),
    .al_credit                 (al_credit),
    .seg_offer_valid           (seg_offer_valid),
    .seg_offer                 (seg_offer),
    .seg_offer_take            (seg_offer_take),
    .seg_held                  (seg_held),
    .free_count                (free_count),
    .tt_select                 (tt_select),
    .tt_ready                  (tt_ready),
    .tt_send                   (tt_send),
    .xq_valid                  (xq_valid),
    .xq_ready                  (xq_ready),
    .xq_seg                    (xq_seg),
    .xq_thread                 (xq_thread),
    .xq_discard                (xq_discard),
    .xq_free                   (xq_free),
    .sr_valid                  (sr_valid),
    .sr_ready                  (sr_ready),
    .sr_tag                    (sr_tag),
    .sr_data                   (sr_data),
    .sr_perr                   (sr_perr),
    .ev_core_request           (ev_core_request),
    .ev_reserved_op            (ev_reserved_op),
    .ev_bad_link               (ev_bad_link),
    .ev_transmit_refused       (ev_transmit_refused)
  );

  // Response crossbar
  hcs_resp_xbar u_resp_xbar (
    .clk                       (clk),
    .rst                       (core_rst),
    .scan_en                   (scan_en),
    .rr_valid                  (rr_valid),
    .rr_port                   (rr_port),
    .rr_tag                    (rr_tag),
    .rr_data                   (rr_data),
    .rr_perr                   (rr_perr),
    .wa_valid                  (wa_valid),
    .wa_port                   (wa_port),
    .wa_tag                    (wa_tag),
    .rb_load_credit            (rb_load_credit),
    .rb_ack_credit             (rb_ack_credit),
    .sr_valid                  (sr_valid),
    .sr_ready                  (sr_ready),
    .sr_tag                    (sr_tag),
    .sr_data                   (sr_data),
    .sr_perr                   (sr_perr),
    .cp_rsp_valid              (cp_rsp_valid),
    .cp_rsp_tag                (cp_rsp_tag),
    .cp_rsp_data               (cp_rsp_data),
    .cp_rsp_perr               (cp_rsp_perr)
  );

  // Ingress writer and thread states
  hcs_ingress u_ingress (
    .clk                       (clk),
    .rst                       (core_rst),
    .ports_enable              (ports_enable),
    .scan_en                   (scan_en),
    .ig_valid                  (ig_valid),
    .ig_ready                  (ig_ready),
    .ig_data                   (ig_data),
    .ig_bv                     (ig_bv),
    .ig_thread                 (ig_thread),
    .ig_first                  (ig_first),
    .ig_last                   (ig_last),
    .wi_valid                  (wi_valid),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .seg_offer_valid           (seg_offer_valid),
    .seg_offer                 (seg_offer),
    .seg_offer_take            (seg_offer_take),
    .seg_held                  (seg_held),
    .tt_select                 (tt_select),
    .tt_ready                  (tt_ready),
    .tt_send                   (tt_send),
    .td_valid                  (td_valid),
    .td_thread                 (td_thread),
    .ev_ingress_bv_error       (ev_ingress_bv_error),
    .ev_ingress_orphan         (ev_ingress_orphan),
    .ev_ingress_segment        (ev_ingress_segment)
  );

  // Egress walker, staging and packer
  hcs_egress u_egress (
    .clk                       (clk),
    .rst                       (core_rst),
    .scan_en                   (scan_en),
    .xq_valid                  (xq_valid),
    .xq_ready                  (xq_ready),
    .xq_seg                    (xq_seg),
    .xq_thread                 (xq_thread),
    .xq_discard                (xq_discard),
    .xq_free                   (xq_free),
    .er_valid                  (er_valid),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid),
    .rd_data                   (rd_data),
    .rd_next                   (rd_next),
    .rd_end                    (rd_end),
    .rd_count                  (rd_count),
    .rd_perr                   (rd_perr),
    .rd_dfree                  (rd_dfree),
    .eg_valid                  (eg_valid),
    .eg_data                   (eg_data),
    .eg_last                   (eg_last),
    .eg_bytes                  (eg_bytes),
    .eg_thread                 (eg_thread),
    .eg_err                    (eg_err),
    .eg_credit                 (eg_credit),
    .td_valid                  (td_valid),
    .td_thread                 (td_thread),
    .cfg_chain_limit           (cfg_chain_limit),
    .cfg_egress_credits        (cfg_egress_credits),
    .cfg_egress_credits_write  (cfg_egress_credits_write),
    .ev_egress_segment         (ev_egress_segment),
    .ev_egress_packet          (ev_egress_packet),
    .ev_egress_perr            (ev_egress_perr),
    .ev_egress_cut             (ev_egress_cut),
    .ev_egress_bad_count       (ev_egress_bad_count)
  );

  // APB bridge and control registers
  hcs_apb_bridge u_apb_bridge (
    .pclk                      (pclk),
    .apb_rst                   (apb_rst),
    .apb_rst_next              (apb_rst_next),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .clk                       (clk),
    .core_rst                  (core_rst),
    .ra_valid                  (ra_valid),
    .ra_write                  (ra_write),
    .ra_addr                   (ra_addr),
    .ra_wdata                  (ra_wdata),
    .ra_rdata                  (ra_rdata),
    .ra_err                    (ra_err)
  );

  hcs_regs u_regs (
    .clk                       (clk),
    .rst                       (core_rst),
    .scan_en                   (scan_en),
    .ra_valid                  (ra_valid),
    .ra_write                  (ra_write),
    .ra_addr                   (ra_addr),
    .ra_wdata                  (ra_wdata),
    .ra_rdata                  (ra_rdata),
    .ra_err                    (ra_err),
    .cfg_inject                (cfg_inject),
    .cfg_chain_limit           (cfg_chain_limit),
    .cfg_egress_credits        (cfg_egress_credits),
    .cfg_egress_credits_write  (cfg_egress_credits_write),
    .free_count                (free_count),
    .ev_core_request           (ev_core_request),
    .ev_reserved_op            (ev_reserved_op),
    .ev_bad_link               (ev_bad_link),
    .ev_transmit_refused       (ev_transmit_refused),
    .ev_ingress_bv_error       (ev_ingress_bv_error),
    .ev_ingress_orphan         (ev_ingress_orphan),
    .ev_ingress_segment        (ev_ingress_segment),
    .ev_egress_segment         (ev_egress_segment),
    .ev_egress_packet          (ev_egress_packet),
    .ev_egress_perr            (ev_egress_perr),
    .ev_egress_cut             (ev_egress_cut),
    .ev_egress_bad_count       (ev_egress_bad_count),
    .ev_double_free            (st_dfree)
  );

  // Scan outputs of the top's own chains, stitched after placement
  assign scan_out[SCAN_PORTS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // Bank partitions: u_bank0 to u_bank3 north row, u_bank4 to u_bank7 south row
  hcs_bank u_bank0 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[0*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[0*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[0]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[0]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[0]),
    .rd_data                   (rd_data[0*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[0*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[0]),
    .rd_count                  (rd_count[0*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[0]),
    .rd_dfree                  (rd_dfree[0]),
    .rr_valid                  (rr_valid[0]),
    .rr_port                   (rr_port[0*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[0*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[0*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[0]),
    .wa_valid                  (wa_valid[0]),
    .wa_port                   (wa_port[0*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[0*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[0]),
    .rb_ack_credit             (rb_ack_credit[0]),
    .al_valid                  (al_valid[0]),
    .al_index                  (al_index[0*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[0*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[0]),
    .st_dfree                  (st_dfree[0]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  hcs_bank u_bank1 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[1*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[1*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[1]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[1]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[1]),
    .rd_data                   (rd_data[1*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[1*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[1]),
    .rd_count                  (rd_count[1*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[1]),
    .rd_dfree                  (rd_dfree[1]),
    .rr_valid                  (rr_valid[1]),
    .rr_port                   (rr_port[1*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[1*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[1*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[1]),
    .wa_valid                  (wa_valid[1]),
    .wa_port                   (wa_port[1*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[1*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[1]),
    .rb_ack_credit             (rb_ack_credit[1]),
    .al_valid                  (al_valid[1]),
    .al_index                  (al_index[1*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[1*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[1]),
    .st_dfree                  (st_dfree[1]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  hcs_bank u_bank2 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[2*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[2*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[2]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[2]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[2]),
    .rd_data                   (rd_data[2*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[2*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[2]),
    .rd_count                  (rd_count[2*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[2]),
    .rd_dfree                  (rd_dfree[2]),
    .rr_valid                  (rr_valid[2]),
    .rr_port                   (rr_port[2*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[2*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[2*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[2]),
    .wa_valid                  (wa_valid[2]),
    .wa_port                   (wa_port[2*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[2*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[2]),
    .rb_ack_credit             (rb_ack_credit[2]),
    .al_valid                  (al_valid[2]),
    .al_index                  (al_index[2*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[2*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[2]),
    .st_dfree                  (st_dfree[2]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  hcs_bank u_bank3 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[3*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[3*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[3]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[3]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[3]),
    .rd_data                   (rd_data[3*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[3*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[3]),
    .rd_count                  (rd_count[3*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[3]),
    .rd_dfree                  (rd_dfree[3]),
    .rr_valid                  (rr_valid[3]),
    .rr_port                   (rr_port[3*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[3*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[3*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[3]),
    .wa_valid                  (wa_valid[3]),
    .wa_port                   (wa_port[3*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[3*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[3]),
    .rb_ack_credit             (rb_ack_credit[3]),
    .al_valid                  (al_valid[3]),
    .al_index                  (al_index[3*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[3*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[3]),
    .st_dfree                  (st_dfree[3]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  hcs_bank u_bank4 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[4*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[4*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[4]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[4]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[4]),
    .rd_data                   (rd_data[4*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[4*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[4]),
    .rd_count                  (rd_count[4*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[4]),
    .rd_dfree                  (rd_dfree[4]),
    .rr_valid                  (rr_valid[4]),
    .rr_port                   (rr_port[4*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[4*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[4*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[4]),
    .wa_valid                  (wa_valid[4]),
    .wa_port                   (wa_port[4*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[4*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[4]),
    .rb_ack_credit             (rb_ack_credit[4]),
    .al_valid                  (al_valid[4]),
    .al_index                  (al_index[4*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[4*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[4]),
    .st_dfree                  (st_dfree[4]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  hcs_bank u_bank5 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[5*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[5*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[5]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[5]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[5]),
    .rd_data                   (rd_data[5*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[5*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[5]),
    .rd_count                  (rd_count[5*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[5]),
    .rd_dfree                  (rd_dfree[5]),
    .rr_valid                  (rr_valid[5]),
    .rr_port                   (rr_port[5*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[5*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[5*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[5]),
    .wa_valid                  (wa_valid[5]),
    .wa_port                   (wa_port[5*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[5*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[5]),
    .rb_ack_credit             (rb_ack_credit[5]),
    .al_valid                  (al_valid[5]),
    .al_index                  (al_index[5*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[5*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[5]),
    .st_dfree                  (st_dfree[5]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  hcs_bank u_bank6 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[6*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[6*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[6]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[6]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[6]),
    .rd_data                   (rd_data[6*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[6*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[6]),
    .rd_count                  (rd_count[6*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[6]),
    .rd_dfree                  (rd_dfree[6]),
    .rr_valid                  (rr_valid[6]),
    .rr_port                   (rr_port[6*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[6*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[6*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[6]),
    .wa_valid                  (wa_valid[6]),
    .wa_port                   (wa_port[6*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[6*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[6]),
    .rb_ack_credit             (rb_ack_credit[6]),
    .al_valid                  (al_valid[6]),
    .al_index                  (al_index[6*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[6*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[6]),
    .st_dfree                  (st_dfree[6]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  hcs_bank u_bank7 (
    .clk                       (clk),
    .srst                      (bank_srst),
    .rq_valid                  (rq_valid[7*PORTS +: PORTS]),
    .rq_op                     (rq_op),
    .rq_index                  (rq_index),
    .rq_lane                   (rq_lane),
    .rq_data                   (rq_data),
    .rq_be                     (rq_be),
    .rq_tag                    (rq_tag),
    .rc_credit                 (rc_credit[7*PORTS +: PORTS]),
    .wi_valid                  (wi_valid[7]),
    .wi_index                  (wi_index),
    .wi_data                   (wi_data),
    .wi_next                   (wi_next),
    .wi_end                    (wi_end),
    .wi_count                  (wi_count),
    .wi_inject                 (cfg_inject),
    .er_valid                  (er_valid[7]),
    .er_index                  (er_index),
    .er_free                   (er_free),
    .rd_valid                  (rd_valid[7]),
    .rd_data                   (rd_data[7*SEGMENT_W +: SEGMENT_W]),
    .rd_next                   (rd_next[7*SEG_W +: SEG_W]),
    .rd_end                    (rd_end[7]),
    .rd_count                  (rd_count[7*COUNT_W +: COUNT_W]),
    .rd_perr                   (rd_perr[7]),
    .rd_dfree                  (rd_dfree[7]),
    .rr_valid                  (rr_valid[7]),
    .rr_port                   (rr_port[7*PORT_W +: PORT_W]),
    .rr_tag                    (rr_tag[7*TAG_W +: TAG_W]),
    .rr_data                   (rr_data[7*WORD_W +: WORD_W]),
    .rr_perr                   (rr_perr[7]),
    .wa_valid                  (wa_valid[7]),
    .wa_port                   (wa_port[7*PORT_W +: PORT_W]),
    .wa_tag                    (wa_tag[7*TAG_W +: TAG_W]),
    .rb_load_credit            (rb_load_credit[7]),
    .rb_ack_credit             (rb_ack_credit[7]),
    .al_valid                  (al_valid[7]),
    .al_index                  (al_index[7*INDEX_W +: INDEX_W]),
    .al_count                  (al_count[7*FREE_COUNT_W +: FREE_COUNT_W]),
    .al_credit                 (al_credit[7]),
    .st_dfree                  (st_dfree[7]),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out                  (scan_out[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );
endmodule
