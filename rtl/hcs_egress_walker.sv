// Egress chain walker
module hcs_egress_walker
  import hcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Transmit queue head
  input  logic                          head_valid,
  input  logic [SEG_W-1:0]              head_seg,
  input  logic [THREAD_W-1:0]           head_thread,
  input  logic                          head_discard,
  input  logic                          head_free,
  output logic                          pop,

  // Segment reads and their data
  output logic [BANKS-1:0]              er_valid,
  output logic [INDEX_W-1:0]            er_index,
  output logic                          er_free,
  input  logic [BANKS-1:0]              rd_valid,
  input  logic [BANKS*SEG_W-1:0]        rd_next,
  input  logic [BANKS-1:0]              rd_end,
  input  logic [BANKS*COUNT_W-1:0]      rd_count,
  input  logic [BANKS-1:0]              rd_perr,
  input  logic [BANKS-1:0]              rd_dfree,

  input  logic [9:0]                    cfg_chain_limit,

  // Staging buffer
  input  logic [$clog2(STAGING_ENTRIES)-1:0] free_entry,
  input  logic                          free_some,
  input  logic                          free_several,
  output logic                          reserve,
  output logic [$clog2(STAGING_ENTRIES):0] reserve_sequence,
  output logic                          write_valid,
  output logic [$clog2(STAGING_ENTRIES)-1:0] write_entry,
  output logic                          return_load,
  output logic [COUNT_W-1:0]            write_count,
  output logic                          write_last,
  output logic                          write_err,
  output logic [THREAD_W-1:0]           write_thread,
  output logic                          link_valid,
  output logic [$clog2(STAGING_ENTRIES)-1:0] link_entry,
  output logic                          end_link_valid,
  output logic [$clog2(STAGING_ENTRIES)-1:0] end_link_entry,
  output logic [$clog2(STAGING_ENTRIES)-1:0] end_link_next,

  // Chain end and events
  output logic                          td_valid,
  output logic [THREAD_W-1:0]           td_thread,
  output logic                          ev_segment,
  output logic                          ev_perr,
  output logic                          ev_cut,
  output logic                          ev_bad_count
);

  localparam int CONTEXTS = CHAIN_CONTEXTS;
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int ENTRY_INDEX_W = $clog2(STAGING_ENTRIES);
  localparam int SEQUENCE_W = ENTRY_INDEX_W + 1;
  localparam int LIMIT_W = 10;
  localparam int FLIGHT_STAGES = 3;

  // Chain contexts
  logic [CONTEXTS-1:0] context_active;
  logic [CONTEXTS-1:0] context_pending;
  logic [CONTEXTS-1:0] context_send;
  logic [CONTEXTS-1:0] context_report;
  logic [THREAD_W-1:0] context_thread [CONTEXTS];
  logic [SEQUENCE_W-1:0] context_sequence [CONTEXTS];
  logic [CONTEXTS-1:0] context_final;
  logic [ENTRY_INDEX_W-1:0] context_entry [CONTEXTS];
  logic [SEG_W-1:0] context_next [CONTEXTS];
  logic [CONTEXTS-1:0] context_perr;
  logic [CONTEXTS-1:0] context_bad;
  logic [CONTEXTS-1:0] context_successor_valid;
  logic [ENTRY_INDEX_W-1:0] context_successor [CONTEXTS];
  logic [CONTEXTS-1:0] older [CONTEXTS];
  logic [CONTEXTS-1:0] context_can_reserve;
  logic entry_available;
  logic entries_available_two;

  // Youngest sent chain
  logic [SEQUENCE_W-1:0] issue_sequence;
  logic tail_walking;
  logic [CONTEXT_W-1:0] tail_context;
  logic tail_open;
  logic [ENTRY_INDEX_W-1:0] tail_entry;

  // Read pipeline
  logic issue_valid;
  logic [CONTEXT_W-1:0] issue_context_register;
  logic [FLIGHT_STAGES-1:0] flight_valid;
  logic [CONTEXT_W-1:0] flight_context [FLIGHT_STAGES];
  logic return_valid;
  logic [CONTEXT_W-1:0] return_context;
  logic [SEG_W-1:0] return_next;
  logic return_end;
  logic [COUNT_W-1:0] return_count;
  logic return_perr;
  logic return_dfree;

  // Return decision
  logic return_send;
  logic cut_here;
  logic chain_ends;
  logic cut;
  logic bad_count;
  logic chain_perr;
  logic chain_bad;
  logic continue_want;
  logic continue_go;
  logic continue_park;
  logic chain_end;

  // Issue choice
  logic [CONTEXTS-1:0] pending_oldest;
  logic pending_any;
  logic [CONTEXT_W-1:0] pending_context;
  logic pending_go;
  logic context_free_any;
  logic [CONTEXT_W-1:0] context_free;
  logic new_send;
  logic new_can_reserve;
  logic start_go;
  logic issue;
  logic [CONTEXT_W-1:0] issue_context;
  logic [SEG_W-1:0] issue_seg;
  logic issue_send;
  logic [SEQUENCE_W-1:0] issue_chain_sequence;
  logic tail_ends;

  // Gather the returning read
  logic [SEG_W-1:0] gather_next;
  logic gather_end;
  logic [COUNT_W-1:0] gather_count;
  logic gather_perr;
  logic gather_dfree;

  always_comb begin
    gather_next = '0;
    gather_end = 1'b0;
    gather_count = '0;
    gather_perr = 1'b0;
    gather_dfree = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      gather_next = gather_next | (rd_next[b*SEG_W +: SEG_W] & {SEG_W{rd_valid[b]}});
      gather_end = gather_end | (rd_end[b] & rd_valid[b]);
      gather_count = gather_count | (rd_count[b*COUNT_W +: COUNT_W] & {COUNT_W{rd_valid[b]}});
      gather_perr = gather_perr | (rd_perr[b] & rd_valid[b]);
      gather_dfree = gather_dfree | (rd_dfree[b] & rd_valid[b]);
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      return_valid <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT_STAGES-2:0], issue_valid};
      return_valid <= flight_valid[FLIGHT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    flight_context[0] <= issue_context_register;
    for (int s = 1; s < FLIGHT_STAGES; s++) begin
      flight_context[s] <= flight_context[s-1];
    end
    return_context <= flight_context[FLIGHT_STAGES-1];
    return_next <= gather_next;
    return_end <= gather_end;
    return_count <= gather_count;
    return_perr <= gather_perr;
    return_dfree <= gather_dfree;
  end

  // Load the segment data gather
  assign return_load = flight_valid[FLIGHT_STAGES-1];

  // Find which chains may take the last free entry
  // The flags are registered from the next context states, which keeps the age matrix off the issue choice.
  // A chain starting now is younger than every other, so only the walking flag depends on the start.
  logic [CONTEXTS-1:0] privileged;
  logic new_privileged;
  logic [CONTEXTS-1:0] active_kept;
  logic [CONTEXTS-1:0] pending_next;
  logic [CONTEXTS-1:0] older_next [CONTEXTS];
  logic [CONTEXTS-1:0] oldest_next;
  logic sent_walking_next;
  logic oldest_parked_next;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      active_kept[i] = context_active[i] && !(chain_end && return_context == CONTEXT_W'(i));
      pending_next[i] = (context_pending[i] && !(pending_go && pending_context == CONTEXT_W'(i))) || (continue_park && return_context == CONTEXT_W'(i));
      for (int j = 0; j < CONTEXTS; j++) begin
        older_next[j][i] = j != i && context_active[j] && (!context_active[i] || older[j][i]);
      end
    end
    sent_walking_next = 1'b0;
    oldest_parked_next = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      oldest_next[i] = 1'b1;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (active_kept[j] && context_send[j] && older_next[j][i]) begin
          oldest_next[i] = 1'b0;
        end
      end
      if (active_kept[i] && context_send[i]) begin
        sent_walking_next = 1'b1;
      end
      if (pending_next[i] && oldest_next[i]) begin
        oldest_parked_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      privileged <= '1;
      new_privileged <= 1'b1;
    end else begin
      privileged <= oldest_next | {CONTEXTS{!oldest_parked_next}};
      new_privileged <= !(sent_walking_next || (start_go && new_send)) || !oldest_parked_next;
    end
  end

  // Count free entries
  // An entry that the packer releases is counted from the next cycle. Taken back in the same
  // cycle, it put the packer, staging and walker issue on one path across the spine (run r011).
  assign entry_available = free_some;
  assign entries_available_two = free_several;

  // Hold the last entry back while the oldest chain is parked, so that chain takes the next released entry
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_can_reserve[i] = privileged[i] ? entry_available : entries_available_two;
    end
  end

  // Decide the returning chain's next step
  assign return_send = context_send[return_context];
  assign cut_here = context_final[return_context];
  assign chain_ends = return_end || return_dfree || cut_here;
  assign cut = cut_here && !return_end && !return_dfree;
  assign bad_count = return_count == '0 || return_count > COUNT_W'(SEGMENT_BYTES);
  assign chain_perr = context_perr[return_context] || return_perr;
  assign chain_bad = context_bad[return_context] || bad_count;
  assign continue_want = return_valid && !chain_ends;
  assign continue_go = continue_want && (!return_send || context_can_reserve[return_context]);
  assign continue_park = continue_want && return_send && !context_can_reserve[return_context];
  assign chain_end = return_valid && chain_ends;

  // Pick the oldest parked chain
  always_comb begin
    pending_any = 1'b0;
    pending_context = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pending_oldest[i] = context_pending[i];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (context_pending[j] && older[j][i]) begin
          pending_oldest[i] = 1'b0;
        end
      end
    end
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (pending_oldest[i]) begin
        pending_any = 1'b1;
        pending_context = CONTEXT_W'(i);
      end
    end
  end

  // The oldest parked chain is always privileged
  assign pending_go = !continue_go && pending_any && entry_available;

  // Pick a free context for a new chain
  always_comb begin
    context_free_any = 1'b0;
    context_free = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (!context_active[i]) begin
        context_free_any = 1'b1;
        context_free = CONTEXT_W'(i);
      end
    end
  end

  assign new_send = !head_discard && !head_free;
  assign new_can_reserve = new_privileged ? entry_available : entries_available_two;
  assign start_go = !continue_go && !pending_go && head_valid && context_free_any && (!new_send || new_can_reserve);
  assign pop = start_go;

  // Select the read to issue
  always_comb begin
    issue = continue_go || pending_go || start_go;
    if (continue_go) begin
      issue_context = return_context;
      issue_seg = return_next;
      issue_send = return_send;
      issue_chain_sequence = context_sequence[return_context];
    end else if (pending_go) begin
      issue_context = pending_context;
      issue_seg = context_next[pending_context];
      issue_send = 1'b1;
      issue_chain_sequence = context_sequence[pending_context];
    end else begin
      issue_context = context_free;
      issue_seg = head_seg;
      issue_send = new_send;
      issue_chain_sequence = issue_sequence;
    end
  end

  // Reserve a staging entry and link it behind its predecessor
  assign reserve = issue && issue_send;
  assign reserve_sequence = issue_chain_sequence;
  assign tail_ends = chain_end && tail_walking && tail_context == return_context;

  always_comb begin
    link_valid = 1'b0;
    link_entry = context_entry[issue_context];
    if (reserve) begin
      if (!start_go) begin
        link_valid = 1'b1;
      end else if (!tail_walking && tail_open) begin
        link_valid = 1'b1;
        link_entry = tail_entry;
      end
    end
  end

  // Link a finished chain to the next chain's head
  always_comb begin
    end_link_valid = 1'b0;
    end_link_entry = context_entry[return_context];
    end_link_next = context_successor[return_context];
    if (chain_end && return_send) begin
      if (context_successor_valid[return_context]) begin
        end_link_valid = 1'b1;
      end else if (tail_ends && start_go && new_send) begin
        end_link_valid = 1'b1;
        end_link_next = free_entry;
      end
    end
  end

  // Write the returning segment to staging
  assign write_valid = return_valid && return_send;
  assign write_entry = context_entry[return_context];
  assign write_count = bad_count ? COUNT_W'(SEGMENT_BYTES) : return_count;
  assign write_last = chain_ends;
  assign write_err = chain_perr || chain_bad || return_dfree || cut;
  assign write_thread = context_thread[return_context];

  // Track the youngest sent chain
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_sequence <= '0;
      tail_walking <= 1'b0;
      tail_open <= 1'b0;
    end else begin
      if (start_go && new_send) begin
        issue_sequence <= issue_sequence + 1'b1;
        tail_walking <= 1'b1;
        tail_context <= context_free;
        tail_open <= 1'b0;
      end else if (tail_ends && !context_successor_valid[return_context]) begin
        tail_walking <= 1'b0;
        tail_open <= 1'b1;
        tail_entry <= context_entry[return_context];
      end
    end
  end

  // Context states
  always_ff @(posedge clk) begin
    if (rst) begin
      context_active <= '0;
      context_pending <= '0;
      context_successor_valid <= '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (chain_end && return_context == CONTEXT_W'(i)) begin
          context_active[i] <= 1'b0;
        end
        if (continue_park && return_context == CONTEXT_W'(i)) begin
          context_pending[i] <= 1'b1;
        end
        if (pending_go && pending_context == CONTEXT_W'(i)) begin
          context_pending[i] <= 1'b0;
        end
        if (start_go && new_send && tail_walking && !tail_ends && tail_context == CONTEXT_W'(i)) begin
          context_successor_valid[i] <= 1'b1;
        end
        if (start_go && context_free == CONTEXT_W'(i)) begin
          context_active[i] <= 1'b1;
          context_successor_valid[i] <= 1'b0;
        end

        // Keep an idle context's age current, so that a start needs no update of it
        if (!context_active[i]) begin
          older[i] <= '0;
          for (int j = 0; j < CONTEXTS; j++) begin
            if (j != i) begin
              older[j][i] <= context_active[j];
            end
          end
        end
      end
    end
  end

  // Chain errors and successors
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (!context_active[i]) begin
        context_perr[i] <= 1'b0;
        context_bad[i] <= 1'b0;
      end else if (return_valid && return_context == CONTEXT_W'(i)) begin
        context_perr[i] <= chain_perr;
        context_bad[i] <= chain_bad;
      end

      // Follow the head entry offered to a new chain until the next sent chain starts
      if (tail_walking && tail_context == CONTEXT_W'(i)) begin
        context_successor[i] <= free_entry;
      end
    end
  end

  // Context fields
  // An idle context loads the queue head and the limit in every cycle, which keeps the start decision off these registers.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic chain_clk;
    logic walk_clk;
    logic park_clk;

    hcs_clock_gate u_chain_gate (
      .clk    (clk),
      .enable (!context_active[i]),
      .scan_en(scan_en),
      .gclk   (chain_clk)
    );

    hcs_clock_gate u_walk_gate (
      .clk    (clk),
      .enable (!context_active[i] || (issue && issue_context == CONTEXT_W'(i))),
      .scan_en(scan_en),
      .gclk   (walk_clk)
    );

    logic [ENTRY_INDEX_W-1:0] entry;
    logic send;
    logic report;
    logic [THREAD_W-1:0] thread;
    logic [SEQUENCE_W-1:0] sequence_number;
    logic [LIMIT_W-1:0] left;
    logic final_read;
    logic [SEG_W-1:0] next;

    always_ff @(posedge chain_clk) begin
      send <= new_send;
      report <= !head_free;
      thread <= head_thread;
      sequence_number <= issue_sequence;
    end

    // Flag the read at the chain limit when it is issued, to keep the compare out of the return path
    always_ff @(posedge walk_clk) begin
      entry <= free_entry;
      if (!context_active[i]) begin
        left <= cfg_chain_limit - 1'b1;
        final_read <= cfg_chain_limit == LIMIT_W'(1);
      end else begin
        left <= left - 1'b1;
        final_read <= left == LIMIT_W'(1);
      end
    end

    hcs_clock_gate u_park_gate (
      .clk    (clk),
      .enable (continue_park && return_context == CONTEXT_W'(i)),
      .scan_en(scan_en),
      .gclk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      next <= return_next;
    end

    assign context_entry[i] = entry;
    assign context_send[i] = send;
    assign context_report[i] = report;
    assign context_thread[i] = thread;
    assign context_sequence[i] = sequence_number;
    assign context_final[i] = final_read;
    assign context_next[i] = next;
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      er_valid <= '0;
      issue_valid <= 1'b0;
      ev_segment <= 1'b0;
      td_valid <= 1'b0;
      ev_perr <= 1'b0;
      ev_cut <= 1'b0;
      ev_bad_count <= 1'b0;
    end else begin
      er_valid <= issue ? BANKS'(1) << issue_seg[SEG_W-1 -: BANK_W] : '0;
      issue_valid <= issue;
      ev_segment <= issue && issue_send;
      td_valid <= chain_end && context_report[return_context];
      ev_perr <= chain_end && chain_perr;
      ev_cut <= chain_end && cut;
      ev_bad_count <= chain_end && chain_bad;
    end
  end

  always_ff @(posedge clk) begin
    er_index <= issue_seg[INDEX_W-1:0];
    er_free <= issue_seg[INDEX_W-1:0] >= INDEX_W'(HEADS_PER_BANK);
    issue_context_register <= issue_context;
    td_thread <= context_thread[return_context];
  end

endmodule
