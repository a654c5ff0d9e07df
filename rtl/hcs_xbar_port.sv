// Response selection for one core port
module hcs_xbar_port
  import hcs_pkg::*;
#(
  parameter int FIRST_SOURCE = 0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [2*BANKS-1:0]                primary_request,
  input  logic [2*BANKS-1:0]                primary_request_next,
  input  logic [2*BANKS-1:0]                alternate_request,
  input  logic [2*BANKS-1:0]                primary_picked,
  input  logic [BANKS*(WORD_W+TAG_W+1)-1:0] load_payload,
  input  logic [BANKS*TAG_W-1:0]            ack_payload,
  output logic [2*BANKS-1:0]                primary_grant,
  output logic [2*BANKS-1:0]                primary_pick_ahead,
  output logic [2*BANKS-1:0]                alternate_grant,
  input  logic                              side_valid,
  output logic                              side_ready,
  input  logic [TAG_W-1:0]                  side_tag,
  input  logic [WORD_W-1:0]                 side_data,
  input  logic                              side_perr,
  output logic                              rsp_valid,
  output logic [TAG_W-1:0]                  rsp_tag,
  output logic [WORD_W-1:0]                 rsp_data,
  output logic                              rsp_perr
);

  localparam int SOURCES = 2 * BANKS;
  localparam int LOAD_W = WORD_W + TAG_W + 1;

  logic [SOURCES-1:0] mask;
  logic [SOURCES-1:0] primary_pick;
  logic [SOURCES-1:0] alternate_pick;
  logic [SOURCES-1:0] primary_next_mask;
  logic [SOURCES-1:0] alternate_next_mask;
  logic [SOURCES-1:0] grant;
  logic               offered;
  logic               alternate_allowed;
  logic               side_priority;
  logic               side_win;
  logic               primary_won;
  logic               alternate_won;

  // Pick among primary offers one cycle ahead
  // Offers and the pointer are both registers, so the pick is made from their next values
  // and registered. This keeps the round-robin search off the path to the response register.
  logic [SOURCES-1:0] mask_next;
  logic [SOURCES-1:0] primary_pick_next;
  logic [SOURCES-1:0] unused_next_mask;

  hcs_xbar_rr_pick #(.N(SOURCES)) u_primary_pick (
    .request  (primary_request_next),
    .mask     (mask_next),
    .grant    (primary_pick_next),
    .next_mask(unused_next_mask)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      primary_pick <= '0;
    end else begin
      primary_pick <= primary_pick_next;
    end
  end

  // Point just above the registered pick
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      primary_next_mask[i] = below;
      below = below | primary_pick[i];
    end
  end

  // Pick among alternates when no buffer offered this port first
  hcs_xbar_rr_pick #(.N(SOURCES)) u_alternate_pick (
    .request  (alternate_request),
    .mask     (mask),
    .grant    (alternate_pick),
    .next_mask(alternate_next_mask)
  );

  // Alternate with the side channel when both wait
  assign offered = |primary_pick;
  assign side_ready = side_priority || !offered;
  assign side_win = side_valid && side_ready;
  assign alternate_allowed = !offered && !side_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_priority <= 1'b0;
    end else begin
      side_priority <= side_valid && !side_win;
    end
  end

  // Grant one buffer
  // An alternate pick whose buffer's primary offer is picked by any port is dropped rather
  // than re-arbitrated. The picked set is registered from every port's pick a cycle ahead,
  // so other ports' picks and side responses stay off this path. A primary offer that
  // loses to its port's side response waits a cycle.
  assign primary_won = offered && !side_win;
  assign primary_grant = primary_pick & {SOURCES{!side_win}};
  assign primary_pick_ahead = primary_pick_next;
  assign alternate_grant = alternate_pick & ~primary_picked & {SOURCES{alternate_allowed}};
  assign alternate_won = |alternate_grant;
  assign grant = primary_grant | alternate_grant;

  // Register the winner
  logic [LOAD_W-1:0] load_selected;
  logic [TAG_W-1:0]  ack_selected;

  always_comb begin
    load_selected = {side_perr, side_data, side_tag} & {LOAD_W{side_win}};
    ack_selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      load_selected = load_selected | (load_payload[b*LOAD_W +: LOAD_W] & {LOAD_W{grant[b]}});
      ack_selected = ack_selected | (ack_payload[b*TAG_W +: TAG_W] & {TAG_W{grant[BANKS+b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= side_win || primary_won || alternate_won;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= load_selected[TAG_W-1:0] | ack_selected;
    rsp_data <= load_selected[TAG_W +: WORD_W];
    rsp_perr <= load_selected[LOAD_W-1];
  end

  // Move the pointer just above the picked buffer
  // An alternate pick that was dropped still moves the pointer, which keeps the grant
  // out of the enable; primary offers alone guarantee that every entry is delivered.
  logic alternate_offered;

  assign alternate_offered = |alternate_request && alternate_allowed;

  always_comb begin
    if (rst) begin
      for (int i = 0; i < SOURCES; i++) begin
        mask_next[i] = (i >= FIRST_SOURCE);
      end
    end else if (primary_won) begin
      mask_next = primary_next_mask;
    end else if (alternate_offered) begin
      mask_next = alternate_next_mask;
    end else begin
      mask_next = mask;
    end
  end

  always_ff @(posedge clk) begin
    mask <= mask_next;
  end

  // The registered pick matches a pick from the present offers
  logic [SOURCES-1:0] primary_pick_now;
  logic [SOURCES-1:0] unused_now_mask;

  hcs_xbar_rr_pick #(.N(SOURCES)) u_primary_check (
    .request  (primary_request),
    .mask     (mask),
    .grant    (primary_pick_now),
    .next_mask(unused_now_mask)
  );

  pick_ahead: assert property (@(posedge clk) disable iff (rst) primary_pick == primary_pick_now);

  // Alternates come only to a port without primary offers or side response
  alternate_only_free: assert property (@(posedge clk) disable iff (rst) !(alternate_won && (offered || side_win)));

endmodule
