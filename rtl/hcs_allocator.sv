// Free segment allocator
module hcs_allocator
  import hcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Free index pushes from the banks
  input  logic [BANKS-1:0]              al_valid,
  input  logic [BANKS*INDEX_W-1:0]      al_index,
  input  logic [BANKS*FREE_COUNT_W-1:0] al_count,
  output logic [BANKS-1:0]              al_credit,

  // Offer to the ingress writer
  output logic                          seg_offer_valid,
  output logic [SEG_W-1:0]              seg_offer,
  input  logic                          seg_offer_take,
  input  logic [1:0]                    seg_held,

  // Core allocate
  output logic                          core_serve,
  output logic                          core_none,
  output logic [SEG_W-1:0]              core_segment,
  input  logic                          core_grant,

  output logic [10:0]                   free_count
);

  localparam int SLOT_W = $clog2(ALLOC_QUEUE_DEPTH);

  // Per-bank queues of pushed indices. Occupancy is a thermometer code, so the non-empty
  // flag on the pick path comes straight from a flop.
  logic [BANKS-1:0][ALLOC_QUEUE_DEPTH-1:0][INDEX_W-1:0] slot;
  logic [BANKS-1:0][SLOT_W-1:0] write_pointer;
  logic [BANKS-1:0][SLOT_W-1:0] read_pointer;
  logic [BANKS-1:0][ALLOC_QUEUE_DEPTH-1:0] occupied;
  logic [BANKS-1:0] nonempty;
  logic [BANKS-1:0][INDEX_W-1:0] head_index;
  logic [BANKS-1:0] pop_idle;
  logic [BANKS-1:0] pop_taken;
  logic core_take;

  // Thermometer occupancy after a push and a pop
  function automatic logic [ALLOC_QUEUE_DEPTH-1:0] next_occupied(input logic [ALLOC_QUEUE_DEPTH-1:0] current, input logic push, input logic pull);
    next_occupied = current;
    if (push && !pull) begin
      next_occupied = {current[ALLOC_QUEUE_DEPTH-2:0], 1'b1};
    end
    if (pull && !push) begin
      next_occupied = {1'b0, current[ALLOC_QUEUE_DEPTH-1:1]};
    end
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    assign nonempty[b] = occupied[b][0];
    assign head_index[b] = slot[b][read_pointer[b]];

    for (genvar s = 0; s < ALLOC_QUEUE_DEPTH; s++) begin : g_slot
      logic slot_clk;
      logic [INDEX_W-1:0] slot_index;

      hcs_clock_gate u_slot_gate (
        .clk    (clk),
        .enable (al_valid[b] && write_pointer[b] == SLOT_W'(s)),
        .scan_en(scan_en),
        .gclk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_index <= al_index[b*INDEX_W +: INDEX_W];
      end

      assign slot[b][s] = slot_index;
    end

    // Step the pointers and occupancy for both outcomes of the core take
    // The take comes from the port heads across the top and arrives last, so it only
    // selects between two finished next states.
    logic [SLOT_W-1:0] read_pointer_idle;
    logic [SLOT_W-1:0] read_pointer_taken;
    logic [ALLOC_QUEUE_DEPTH-1:0] occupied_idle;
    logic [ALLOC_QUEUE_DEPTH-1:0] occupied_taken;

    assign read_pointer_idle = read_pointer[b] + SLOT_W'(pop_idle[b]);
    assign read_pointer_taken = read_pointer[b] + SLOT_W'(pop_taken[b]);
    assign occupied_idle = next_occupied(occupied[b], al_valid[b], pop_idle[b]);
    assign occupied_taken = next_occupied(occupied[b], al_valid[b], pop_taken[b]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
        occupied[b] <= '0;
      end else begin
        write_pointer[b] <= write_pointer[b] + SLOT_W'(al_valid[b]);
        read_pointer[b] <= core_take ? read_pointer_taken : read_pointer_idle;
        occupied[b] <= core_take ? occupied_taken : occupied_idle;
      end
    end
  end

  // Pick a bank for ingress, then a different one for the core
  logic [BANKS-1:0] ingress_last;
  logic [BANKS-1:0] core_last;
  logic [BANKS-1:0] ingress_pick;
  logic [BANKS-1:0] core_pick_any;
  logic [BANKS-1:0] core_pick_other;
  logic [BANKS-1:0] ingress_pop;
  logic [BANKS-1:0] core_pop;
  logic ingress_need;
  logic core_need;
  logic core_offer_valid;
  logic [BANKS-1:0] core_select;

  hcs_core_arbiter #(.WIDTH(BANKS)) u_ingress_pick (
    .request(nonempty),
    .last   (ingress_last),
    .grant  (ingress_pick)
  );

  hcs_core_arbiter #(.WIDTH(BANKS)) u_core_pick_any (
    .request(nonempty),
    .last   (core_last),
    .grant  (core_pick_any)
  );

  // Pick for the core with each bank excluded in turn, then choose by the ingress pick. This
  // keeps the two arbiters side by side instead of in series.
  logic [BANKS-1:0][BANKS-1:0] core_pick_without;

  for (genvar k = 0; k < BANKS; k++) begin : g_core_pick_without
    hcs_core_arbiter #(.WIDTH(BANKS)) u_core_pick (
      .request(nonempty & ~(BANKS'(1) << k)),
      .last   (core_last),
      .grant  (core_pick_without[k])
    );
  end

  always_comb begin
    core_pick_other = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (ingress_pick[k]) begin
        core_pick_other = core_pick_other | core_pick_without[k];
      end
    end
    if (!(|ingress_pick)) begin
      core_pick_other = core_pick_any;
    end
  end

  // The core pick skips the ingress bank only when ingress really pops it, because a lone
  // non-empty queue must still serve a core allocate while the ingress offer is full.
  assign core_take = core_grant && core_offer_valid;
  assign ingress_need = !seg_offer_valid || seg_offer_take;
  assign core_need = !core_offer_valid || core_take;
  assign ingress_pop = ingress_need ? ingress_pick : '0;
  assign core_select = ingress_need ? core_pick_other : core_pick_any;
  assign core_pop = core_need ? core_select : '0;
  assign pop_idle = ingress_pop | (core_offer_valid ? '0 : core_select);
  assign pop_taken = ingress_pop | core_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_last <= BANKS'(1) << (BANKS - 1);
      core_last <= BANKS'(1) << (BANKS - 1);
      al_credit <= '0;
    end else begin
      if (|ingress_pop) begin
        ingress_last <= ingress_pop;
      end
      if (|core_pop) begin
        core_last <= core_select;
      end
      al_credit <= core_take ? pop_taken : pop_idle;
    end
  end

  // Segment of a picked bank
  function automatic logic [SEG_W-1:0] segment_of(input logic [BANKS-1:0] onehot, input logic [BANKS-1:0][INDEX_W-1:0] index);
    segment_of = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (onehot[b]) begin
        segment_of = segment_of | {BANK_W'(b), index[b]};
      end
    end
  endfunction

  // Move the core offer to ingress when every queue is empty, so ingress never stalls on a
  // segment that waits for a core allocate.
  logic [SEG_W-1:0] core_offer;
  logic core_to_ingress;

  assign core_to_ingress = ingress_need && !(|nonempty) && core_offer_valid && !core_take;

  // Ingress offer
  logic ingress_offer_clk;
  logic ingress_offer_load;

  assign ingress_offer_load = (|ingress_pop) || core_to_ingress;

  hcs_clock_gate u_ingress_offer_gate (.clk(clk), .enable(ingress_need), .scan_en(scan_en), .gclk(ingress_offer_clk));

  always_ff @(posedge ingress_offer_clk) begin
    seg_offer <= core_to_ingress ? core_offer : segment_of(ingress_pop, head_index);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_offer_valid <= 1'b0;
    end else begin
      seg_offer_valid <= ingress_offer_load || (seg_offer_valid && !seg_offer_take);
    end
  end

  // Core offer
  logic core_offer_clk;
  logic pool_empty;

  hcs_clock_gate u_core_offer_gate (.clk(clk), .enable(core_need), .scan_en(scan_en), .gclk(core_offer_clk));

  always_ff @(posedge core_offer_clk) begin
    core_offer <= segment_of(core_select, head_index);
  end

  // The pool counts as empty only when no queue, push or bank bitmap held a free index in
  // the previous cycle, so an allocate never reports none while a segment is on its way.
  logic [BANKS-1:0] bank_has_free;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_has_free
    assign bank_has_free[b] = al_count[b*FREE_COUNT_W +: FREE_COUNT_W] != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_offer_valid <= 1'b0;
      pool_empty <= 1'b0;
    end else begin
      core_offer_valid <= (|core_pop) || (core_offer_valid && !core_take && !core_to_ingress);
      pool_empty <= !(|nonempty) && !(|al_valid) && !(|bank_has_free);
    end
  end

  assign core_serve = core_offer_valid || pool_empty;
  assign core_none = !core_offer_valid;
  assign core_segment = core_offer_valid ? core_offer : '0;

  // Free count over two stages
  logic [FREE_COUNT_W+1:0] north_free;
  logic [FREE_COUNT_W+1:0] south_free;
  logic [5:0] held_free;
  logic [FREE_COUNT_W+1:0] north_sum;
  logic [FREE_COUNT_W+1:0] south_sum;
  logic [5:0] held_sum;

  always_comb begin
    north_sum = '0;
    south_sum = '0;
    held_sum = 6'(seg_offer_valid) + 6'(core_offer_valid) + 6'(seg_held);
    for (int b = 0; b < BANKS / 2; b++) begin
      north_sum = north_sum + (FREE_COUNT_W + 2)'(al_count[b*FREE_COUNT_W +: FREE_COUNT_W]);
      south_sum = south_sum + (FREE_COUNT_W + 2)'(al_count[(b + BANKS / 2)*FREE_COUNT_W +: FREE_COUNT_W]);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < ALLOC_QUEUE_DEPTH; s++) begin
        held_sum = held_sum + 6'(occupied[b][s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    north_free <= north_sum;
    south_free <= south_sum;
    held_free <= held_sum;
    free_count <= 11'(north_free) + 11'(south_free) + 11'(held_free);
  end

endmodule
