// Bank partition
module hcs_bank
  import hcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          srst,

  // Core requests, one bus per port (port p at [p*W +: W])
  input  logic [PORTS-1:0]              rq_valid,
  input  logic [PORTS*OP_W-1:0]         rq_op,
  input  logic [PORTS*INDEX_W-1:0]      rq_index,
  input  logic [PORTS*LANE_W-1:0]       rq_lane,
  input  logic [PORTS*WORD_W-1:0]       rq_data,
  input  logic [PORTS*BE_W-1:0]         rq_be,
  input  logic [PORTS*TAG_W-1:0]        rq_tag,
  output logic [PORTS-1:0]              rc_credit,

  // Ingress writes
  input  logic                          wi_valid,
  input  logic [INDEX_W-1:0]            wi_index,
  input  logic [SEGMENT_W-1:0]          wi_data,
  input  logic [SEG_W-1:0]              wi_next,
  input  logic                          wi_end,
  input  logic [COUNT_W-1:0]            wi_count,
  input  logic                          wi_inject,

  // Egress reads and their data
  input  logic                          er_valid,
  input  logic [INDEX_W-1:0]            er_index,
  input  logic                          er_free,
  output logic                          rd_valid,
  output logic [SEGMENT_W-1:0]          rd_data,
  output logic [SEG_W-1:0]              rd_next,
  output logic                          rd_end,
  output logic [COUNT_W-1:0]            rd_count,
  output logic                          rd_perr,
  output logic                          rd_dfree,

  // Core read responses and write acknowledges
  output logic                          rr_valid,
  output logic [PORT_W-1:0]             rr_port,
  output logic [TAG_W-1:0]              rr_tag,
  output logic [WORD_W-1:0]             rr_data,
  output logic                          rr_perr,
  output logic                          wa_valid,
  output logic [PORT_W-1:0]             wa_port,
  output logic [TAG_W-1:0]              wa_tag,
  input  logic                          rb_load_credit,
  input  logic                          rb_ack_credit,

  // Free index push to the allocator
  output logic                          al_valid,
  output logic [INDEX_W-1:0]            al_index,
  output logic [FREE_COUNT_W-1:0]       al_count,
  input  logic                          al_credit,

  // Status
  output logic                          st_dfree,

  // Scan
  input  logic                          scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out
);

  // Register the injection level
  logic inject;

  always_ff @(posedge clk) begin
    inject <= wi_inject;
  end

  // Ingress write register
  logic ingress_valid;
  logic [INDEX_W-1:0] ingress_index;
  logic [SEGMENT_W-1:0] ingress_data;
  logic [SEG_W-1:0] ingress_next;
  logic ingress_end;
  logic [COUNT_W-1:0] ingress_count;
  logic [SEGMENT_BYTES-1:0] ingress_parity;
  logic ingress_inject;
  logic [SEGMENT_BYTES-1:0] wi_parity;

  always_comb begin
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      wi_parity[i] = ~^wi_data[8*i +: 8] ^ inject;
    end
  end

  // Load every cycle, ungated
  // Behind a clock gate these 290 registers were clocked about 45 ps late, and the hold
  // padding on their input pins then cost setup through the parity tree.
  always_ff @(posedge clk) begin
    ingress_index <= wi_index;
    ingress_data <= wi_data;
    ingress_next <= wi_next;
    ingress_end <= wi_end;
    ingress_count <= wi_count;
    ingress_parity <= wi_parity;
    ingress_inject <= inject;
  end

  // Egress read register
  logic egress_valid;
  logic [INDEX_W-1:0] egress_index;
  logic egress_free;

  always_ff @(posedge clk) begin
    egress_index <= er_index;
    egress_free <= er_free;
  end

  // Register valids and credit returns
  logic load_credit_return;
  logic ack_credit_return;

  always_ff @(posedge clk) begin
    if (srst) begin
      ingress_valid <= 1'b0;
      egress_valid <= 1'b0;
      load_credit_return <= 1'b0;
      ack_credit_return <= 1'b0;
    end else begin
      ingress_valid <= wi_valid;
      egress_valid <= er_valid;
      load_credit_return <= rb_load_credit;
      ack_credit_return <= rb_ack_credit;
    end
  end

  // Request queues, one per port
  logic [PORTS-1:0] pop;
  logic [PORTS-1:0] head_read;
  logic [PORTS-1:0] head_write;
  logic [PORTS-1:0] head_link;
  logic [PORTS-1:0] head_store_write;
  logic [PORTS-1:0] head_meta_write;
  logic [LANES-1:0] head_lane [PORTS];
  logic [INDEX_W-1:0] head_index [PORTS];
  logic [PORTS-1:0] head_egress_match;
  logic [WORD_W-1:0] head_data [PORTS];
  logic [BE_W-1:0] head_be [PORTS];
  logic [BE_W-1:0] head_parity [PORTS];
  logic [TAG_W-1:0] head_tag [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    hcs_bank_queue u_queue (
      .clk             (clk),
      .srst            (srst),
      .scan_en         (scan_en),
      .push            (rq_valid[p]),
      .op              (rq_op[p*OP_W +: OP_W]),
      .index           (rq_index[p*INDEX_W +: INDEX_W]),
      .lane            (rq_lane[p*LANE_W +: LANE_W]),
      .data            (rq_data[p*WORD_W +: WORD_W]),
      .be              (rq_be[p*BE_W +: BE_W]),
      .tag             (rq_tag[p*TAG_W +: TAG_W]),
      .inject          (inject),
      .egress_valid    (er_valid),
      .egress_index    (er_index),
      .pop             (pop[p]),
      .head_read       (head_read[p]),
      .head_write      (head_write[p]),
      .head_link       (head_link[p]),
      .head_store_write(head_store_write[p]),
      .head_meta_write (head_meta_write[p]),
      .head_lane       (head_lane[p]),
      .head_index      (head_index[p]),
      .head_egress_match(head_egress_match[p]),
      .head_data       (head_data[p]),
      .head_be         (head_be[p]),
      .head_parity     (head_parity[p]),
      .head_tag        (head_tag[p])
    );
  end

  // Compare head indices in pairs and with the ingress write
  logic [PORTS-1:0] same_index [PORTS];
  logic [PORTS-1:0] ingress_match;
  logic egress_ingress_match;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        same_index[p][q] = (p != q) && (head_index[p] == head_index[q]);
      end
      ingress_match[p] = (head_index[p] == ingress_index);
    end
  end

  assign egress_ingress_match = (egress_index == ingress_index);

  // Response buffer credits
  localparam int LOAD_CREDIT_W = $clog2(LOAD_BUFFER_DEPTH + 1);
  localparam int ACK_CREDIT_W = $clog2(ACK_BUFFER_DEPTH + 1);

  logic [LOAD_CREDIT_W-1:0] load_credits;
  logic [ACK_CREDIT_W-1:0] ack_credits;
  logic [LOAD_CREDIT_W-1:0] load_credits_next;
  logic [ACK_CREDIT_W-1:0] ack_credits_next;
  logic load_available;
  logic ack_available;

  // Arbitrate core reads and core writes at the queue heads
  logic [PORTS-1:0] read_request;
  logic [PORTS-1:0] write_request;
  logic [PORTS-1:0] read_pick;
  logic [PORTS-1:0] write_pick;
  logic read_pick_valid;
  logic write_pick_valid;
  logic core_read_grant;
  logic core_write_grant;

  // Hold back a core write to the row of the egress read, which always wins
  assign read_request = head_read & {PORTS{load_available}};
  assign write_request = head_write & ~head_egress_match & {PORTS{ack_available}};

  hcs_bank_arbiter #(.REQUESTERS(PORTS)) u_read_arbiter (
    .clk       (clk),
    .srst      (srst),
    .request   (read_request),
    .advance   (core_read_grant),
    .pick      (read_pick),
    .pick_valid(read_pick_valid)
  );

  hcs_bank_arbiter #(.REQUESTERS(PORTS)) u_write_arbiter (
    .clk       (clk),
    .srst      (srst),
    .request   (write_request),
    .advance   (core_write_grant),
    .pick      (write_pick),
    .pick_valid(write_pick_valid)
  );

  // Withhold one of a core read and a core write to the same row
  // The SRAM gives no defined read of a row written on the same edge, so the two alternate on a toggle.
  logic collision;
  logic write_first;

  always_comb begin
    collision = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      collision |= read_pick[p] && ((write_pick & same_index[p]) != '0);
    end
    collision = collision && !egress_valid && !ingress_valid;
  end

  assign core_read_grant = read_pick_valid && !egress_valid && !(collision && write_first);
  assign core_write_grant = write_pick_valid && !ingress_valid && !(collision && !write_first);
  assign pop = (read_pick & {PORTS{core_read_grant}}) | (write_pick & {PORTS{core_write_grant}});

  always_ff @(posedge clk) begin
    if (srst) begin
      write_first <= 1'b0;
    end else if (collision) begin
      write_first <= !write_first;
    end
  end

  // Select the picked heads
  logic [INDEX_W-1:0] read_index;
  logic [LANES-1:0] read_lane;
  logic read_link;
  logic [TAG_W-1:0] read_tag;
  logic [PORT_W-1:0] read_port;
  logic [INDEX_W-1:0] write_index;
  logic [LANES-1:0] write_lane;
  logic write_link;
  logic write_store;
  logic write_meta;
  logic [WORD_W-1:0] write_data;
  logic [BE_W-1:0] write_be;
  logic [BE_W-1:0] write_parity;
  logic [TAG_W-1:0] write_tag;
  logic [PORT_W-1:0] write_port;

  always_comb begin
    read_index = '0;
    read_lane = '0;
    read_link = 1'b0;
    read_tag = '0;
    read_port = '0;
    write_index = '0;
    write_lane = '0;
    write_link = 1'b0;
    write_store = 1'b0;
    write_meta = 1'b0;
    write_data = '0;
    write_be = '0;
    write_parity = '0;
    write_tag = '0;
    write_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      read_index |= head_index[p] & {INDEX_W{read_pick[p]}};
      read_lane |= head_lane[p] & {LANES{read_pick[p]}};
      read_link |= head_link[p] && read_pick[p];
      read_tag |= head_tag[p] & {TAG_W{read_pick[p]}};
      read_port |= read_pick[p] ? PORT_W'(p) : '0;
      write_index |= head_index[p] & {INDEX_W{write_pick[p]}};
      write_lane |= head_lane[p] & {LANES{write_pick[p]}};
      write_link |= head_link[p] && write_pick[p];
      write_store |= head_store_write[p] && write_pick[p];
      write_meta |= head_meta_write[p] && write_pick[p];
      write_data |= head_data[p] & {WORD_W{write_pick[p]}};
      write_be |= head_be[p] & {BE_W{write_pick[p]}};
      write_parity |= head_parity[p] & {BE_W{write_pick[p]}};
      write_tag |= head_tag[p] & {TAG_W{write_pick[p]}};
      write_port |= write_pick[p] ? PORT_W'(p) : '0;
    end
  end

  // Drive the SRAM read port
  logic [LANES-1:0] lane_read_enable;
  logic meta_read_enable;
  logic [INDEX_W-1:0] read_address;

  assign read_address = egress_valid ? egress_index : read_index;
  assign meta_read_enable = egress_valid || core_read_grant;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_read_enable[l] = egress_valid || (core_read_grant && !read_link && read_lane[l]);
    end
  end

  // Drive the SRAM write port
  logic [LANES-1:0] lane_write_enable;
  logic meta_write_enable;
  logic [INDEX_W-1:0] write_address;
  logic [LANES-1:0] store_lane;
  logic [LANES*WORD_W-1:0] lane_write_mask;
  logic [LANES*WORD_W-1:0] lane_write_data;
  logic [WORD_W-1:0] meta_write_mask;
  logic [WORD_W-1:0] meta_write_data;

  assign write_address = ingress_valid ? ingress_index : write_index;
  assign store_lane = write_lane & {LANES{write_store}};
  assign lane_write_enable = {LANES{ingress_valid}} | (store_lane & {LANES{core_write_grant}});
  assign meta_write_enable = ingress_valid || (core_write_grant && write_meta);

  hcs_bank_merge u_merge (
    .ingress_select (ingress_valid),
    .ingress_data   (ingress_data),
    .ingress_next   (ingress_next),
    .ingress_end    (ingress_end),
    .ingress_count  (ingress_count),
    .ingress_parity (ingress_parity),
    .core_data      (write_data),
    .core_be        (write_be),
    .core_parity    (write_parity),
    .core_lane_write(store_lane),
    .core_link      (write_link),
    .lane_mask      (lane_write_mask),
    .lane_data      (lane_write_data),
    .meta_mask      (meta_write_mask),
    .meta_data      (meta_write_data)
  );

  // Segment SRAMs, one per lane, and the meta SRAM
  logic [LANES*WORD_W-1:0] lane_read_data;
  logic [WORD_W-1:0] meta_read_data;

  hcs_sram u_lane0 (
    .clk         (clk),
    .read_enable (lane_read_enable[0]),
    .read_addr   (read_address),
    .read_data   (lane_read_data[0*WORD_W +: WORD_W]),
    .write_enable(lane_write_enable[0]),
    .write_addr  (write_address),
    .write_mask  (lane_write_mask[0*WORD_W +: WORD_W]),
    .write_data  (lane_write_data[0*WORD_W +: WORD_W])
  );

  hcs_sram u_lane1 (
    .clk         (clk),
    .read_enable (lane_read_enable[1]),
    .read_addr   (read_address),
    .read_data   (lane_read_data[1*WORD_W +: WORD_W]),
    .write_enable(lane_write_enable[1]),
    .write_addr  (write_address),
    .write_mask  (lane_write_mask[1*WORD_W +: WORD_W]),
    .write_data  (lane_write_data[1*WORD_W +: WORD_W])
  );

  hcs_sram u_lane2 (
    .clk         (clk),
    .read_enable (lane_read_enable[2]),
    .read_addr   (read_address),
    .read_data   (lane_read_data[2*WORD_W +: WORD_W]),
    .write_enable(lane_write_enable[2]),
    .write_addr  (write_address),
    .write_mask  (lane_write_mask[2*WORD_W +: WORD_W]),
    .write_data  (lane_write_data[2*WORD_W +: WORD_W])
  );

  hcs_sram u_lane3 (
    .clk         (clk),
    .read_enable (lane_read_enable[3]),
    .read_addr   (read_address),
    .read_data   (lane_read_data[3*WORD_W +: WORD_W]),
    .write_enable(lane_write_enable[3]),
    .write_addr  (write_address),
    .write_mask  (lane_write_mask[3*WORD_W +: WORD_W]),
    .write_data  (lane_write_data[3*WORD_W +: WORD_W])
  );

  hcs_sram u_meta (
    .clk         (clk),
    .read_enable (meta_read_enable),
    .read_addr   (read_address),
    .read_data   (meta_read_data),
    .write_enable(meta_write_enable),
    .write_addr  (write_address),
    .write_mask  (meta_write_mask),
    .write_data  (meta_write_data)
  );

  // Copy an ingress write for a read of the same row
  // The SRAM gives no defined read of a row written on the same edge, so the read register takes
  // all five words from this copy instead.
  logic forward_hit;
  logic forward;
  logic forward_clk;
  logic [SEGMENT_W-1:0] forward_data;
  logic [SEG_W-1:0] forward_next;
  logic forward_end;
  logic [COUNT_W-1:0] forward_count;
  logic forward_inject;

  assign forward_hit = ingress_valid && (egress_valid ? egress_ingress_match : ((read_pick & ingress_match) != '0));

  hcs_clock_gate u_forward_gate (
    .clk    (clk),
    .enable (forward_hit),
    .scan_en(scan_en),
    .gclk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= ingress_data;
    forward_next <= ingress_next;
    forward_end <= ingress_end;
    forward_count <= ingress_count;
    forward_inject <= ingress_inject;
  end

  // SRAM stage of reads and writes
  logic core_read;
  logic egress_read;
  logic core_write;
  logic [PORT_W-1:0] core_read_port;
  logic [TAG_W-1:0] core_read_tag;
  logic [LANES-1:0] core_read_lane;
  logic core_read_link;
  logic [PORT_W-1:0] core_write_port;
  logic [TAG_W-1:0] core_write_tag;

  always_ff @(posedge clk) begin
    if (srst) begin
      core_read <= 1'b0;
      egress_read <= 1'b0;
      core_write <= 1'b0;
      rc_credit <= '0;
    end else begin
      core_read <= core_read_grant;
      egress_read <= egress_valid;
      core_write <= core_write_grant;
      rc_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    core_read_port <= read_port;
    core_read_tag <= read_tag;
    core_read_lane <= read_lane;
    core_read_link <= read_link;
    core_write_port <= write_port;
    core_write_tag <= write_tag;
    forward <= forward_hit;
  end

  // Count response buffer credits
  assign load_credits_next = load_credits - LOAD_CREDIT_W'(core_read_grant) + LOAD_CREDIT_W'(load_credit_return);
  assign ack_credits_next = ack_credits - ACK_CREDIT_W'(core_write_grant) + ACK_CREDIT_W'(ack_credit_return);

  always_ff @(posedge clk) begin
    if (srst) begin
      load_credits <= LOAD_CREDIT_W'(LOAD_BUFFER_DEPTH);
      ack_credits <= ACK_CREDIT_W'(ACK_BUFFER_DEPTH);
      load_available <= 1'b1;
      ack_available <= 1'b1;
    end else begin
      load_credits <= load_credits_next;
      ack_credits <= ack_credits_next;
      load_available <= (load_credits_next != '0);
      ack_available <= (ack_credits_next != '0);
    end
  end

  // Free bitmap
  logic egress_double_free;

  hcs_bank_freemap u_freemap (
    .clk        (clk),
    .srst       (srst),
    .read_valid (egress_valid),
    .read_index (egress_index),
    .read_free  (egress_free),
    .double_free(egress_double_free),
    .al_valid   (al_valid),
    .al_index   (al_index),
    .al_count   (al_count),
    .al_credit  (al_credit)
  );

  // Read register
  hcs_bank_read u_read (
    .clk               (clk),
    .srst              (srst),
    .scan_en           (scan_en),
    .lane_word         (lane_read_data),
    .meta_word         (meta_read_data),
    .core_read         (core_read),
    .core_port         (core_read_port),
    .core_tag          (core_read_tag),
    .core_lane         (core_read_lane),
    .core_link         (core_read_link),
    .egress_read       (egress_read),
    .egress_double_free(egress_double_free),
    .forward           (forward),
    .forward_data      (forward_data),
    .forward_next      (forward_next),
    .forward_end       (forward_end),
    .forward_count     (forward_count),
    .forward_inject    (forward_inject),
    .rr_valid          (rr_valid),
    .rr_port           (rr_port),
    .rr_tag            (rr_tag),
    .rr_data           (rr_data),
    .rr_perr           (rr_perr),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_next           (rd_next),
    .rd_end            (rd_end),
    .rd_count          (rd_count),
    .rd_perr           (rd_perr),
    .rd_dfree          (rd_dfree),
    .st_dfree          (st_dfree)
  );

  // Write acknowledges
  always_ff @(posedge clk) begin
    if (srst) begin
      wa_valid <= 1'b0;
    end else begin
      wa_valid <= core_write;
    end
  end

  always_ff @(posedge clk) begin
    wa_port <= core_write_port;
    wa_tag <= core_write_tag;
  end

  // Tie off scan outputs
  // The flow swaps in scan flops and stitches the chains after placement.
  assign scan_out = '0;

endmodule
