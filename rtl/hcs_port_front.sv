// Core port front
module hcs_port_front
  import hcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    ports_enable,
  input  logic                    scan_en,

  // Core request
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [OP_W-1:0]         req_op,
  input  logic [SEG_W-1:0]        req_seg,
  input  logic [LANE_W-1:0]       req_lane,
  input  logic [WORD_W-1:0]       req_data,
  input  logic [BE_W-1:0]         req_be,
  input  logic [TAG_W-1:0]        req_tag,

  // Bank request bus and credits
  output logic [BANKS-1:0]        rq_valid,
  output logic [OP_W-1:0]         rq_op,
  output logic [INDEX_W-1:0]      rq_index,
  output logic [LANE_W-1:0]       rq_lane,
  output logic [WORD_W-1:0]       rq_data,
  output logic [BE_W-1:0]         rq_be,
  output logic [TAG_W-1:0]        rq_tag,
  input  logic [BANKS-1:0]        rc_credit,

  // Queue head for the central units
  output logic                    head_allocate,
  output logic                    head_transmit,
  output logic [SEG_W-1:0]        head_seg,
  output logic [9:0]              head_control,
  output logic [TAG_W-1:0]        head_tag,
  input  logic                    side_open,
  input  logic                    allocate_grant,
  input  logic                    transmit_grant,
  output logic                    error_push,

  // Events
  output logic                    ev_request,
  output logic                    ev_reserved_op,
  output logic                    ev_bad_link
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [OP_W-1:0]   op;
    logic [SEG_W-1:0]  seg;
    logic [LANE_W-1:0] lane;
    logic [WORD_W-1:0] data;
    logic [BE_W-1:0]   be;
    logic [TAG_W-1:0]  tag;
  } request_t;

  typedef struct packed {
    logic [OP_W-1:0]    op;
    logic [INDEX_W-1:0] index;
    logic [LANE_W-1:0]  lane;
    logic [WORD_W-1:0]  data;
    logic [BE_W-1:0]    be;
    logic [TAG_W-1:0]   tag;
  } bank_request_t;

  // A link that writes a count outside 1 to 32 never reaches a bank
  function automatic logic bad_link(input logic [OP_W-1:0] op, input logic count_write, input logic [COUNT_W-1:0] count);
    bad_link = op == OP_LINK && count_write && (count == '0 || count > COUNT_W'(SEGMENT_BYTES));
  endfunction

  function automatic logic for_bank(input logic [OP_W-1:0] op, input logic link_refused);
    for_bank = (op == OP_LOAD || op == OP_STORE || op == OP_LINK) && !link_refused;
  endfunction

  request_t incoming;
  request_t head;
  request_t second;
  logic head_valid;
  logic second_valid;
  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0] credit_ok;

  assign incoming.op = req_op;
  assign incoming.seg = req_seg;
  assign incoming.lane = req_lane;
  assign incoming.data = req_data;
  assign incoming.be = req_be;
  assign incoming.tag = req_tag;

  // Count each bank's credits one cycle behind the dispatch
  // The counter takes rq_valid, not the dispatch decision, which keeps the count's adder off
  // the path from the core's pins. The dispatch still in rq_valid is taken off when the credit
  // is checked.
  for (genvar b = 0; b < BANKS; b++) begin : g_credit_ok
    assign credit_ok[b] = credit[b] > CREDIT_W'(rq_valid[b]);
  end

  // Classify the queue head
  logic head_bad_link;
  logic head_for_bank;
  logic head_reserved;
  logic [BANK_W-1:0] head_bank;

  assign head_bad_link = head_valid && bad_link(head.op, head.be[1], head.data[META_COUNT_LSB +: COUNT_W]);
  assign head_for_bank = for_bank(head.op, head_bad_link);
  assign head_reserved = head_valid && head.op > OP_TRANSMIT;
  assign head_bank = head.seg[SEG_W-1 -: BANK_W];

  // Bypass decided behind the input register
  // A request accepted into an empty head goes straight to its bank when the bank had a
  // credit in the accepting cycle. The decision is taken from registered flags in the next
  // cycle, so the core's pins reach only flops and no decode sits ahead of rq_valid.
  logic accept;
  logic bypass_try;
  logic bypass_direct;
  logic [BANKS-1:0] bypass_select;
  logic [BANKS-1:0] bypass_bank;
  logic bypass;
  logic head_held;

  assign accept = req_valid && req_ready;
  assign bypass_bank = bypass_direct ? bypass_select : '0;
  assign bypass = |bypass_bank;
  assign head_valid = head_held || (bypass_try && !bypass);

  always_ff @(posedge clk) begin
    bypass_direct <= for_bank(req_op, bad_link(req_op, req_be[1], req_data[META_COUNT_LSB +: COUNT_W]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_select <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bypass_select[b] <= accept && !head_valid && req_seg[SEG_W-1 -: BANK_W] == BANK_W'(b) && credit_ok[b];
      end
    end
  end

  // Queue head dispatch and pops
  logic [BANKS-1:0] head_dispatch_bank;
  logic head_dispatch;
  logic pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_dispatch
    assign head_dispatch_bank[b] = head_valid && head_for_bank && head_bank == BANK_W'(b) && credit_ok[b];
  end

  assign head_dispatch = |head_dispatch_bank;
  assign error_push = (head_reserved || head_bad_link) && side_open;
  assign pop = head_dispatch || error_push || allocate_grant || transmit_grant;

  // Skid queue occupancy after the pop
  // The head also loads a request that bypasses it, which keeps the bypass out of the clock
  // gate's enable. Such a head is never counted as valid.
  logic shift;
  logic remain_one;
  logic remain_none;
  logic second_load;
  logic second_valid_next;

  assign shift = pop && second_valid;
  assign remain_one = head_valid && (second_valid == pop);
  assign remain_none = !head_valid || (pop && !second_valid);
  assign second_load = accept && remain_one;
  assign second_valid_next = (second_valid && !pop) || second_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_held <= 1'b0;
      bypass_try <= 1'b0;
      second_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_held <= !remain_none || (accept && head_valid);
      bypass_try <= accept && !head_valid;
      second_valid <= second_valid_next;
      req_ready <= ports_enable && !second_valid_next;
    end
  end

  // Skid entries
  logic head_clk;
  logic second_clk;

  // Clock the skid entries from registers only
  // A gate's clock runs up to 215 ps ahead of the registers, so neither the core's req_valid pin
  // (470 ps into the cycle) nor the pop (about 780 ps of logic and wire) may reach an enable: they
  // missed by up to 178.8 ps (run r022d) and 199.2 ps (run r023t). The second entry opens whenever
  // req_ready is set, which means it is empty, so a load without an accept is harmless. The head
  // opens whenever it could change and holds its value otherwise, so the pop reaches only its data
  // inputs. An entry that loads without an accept stays invalid.
  logic head_gate_enable;
  logic second_gate_enable;

  assign head_gate_enable = second_valid || req_ready;
  assign second_gate_enable = req_ready && head_valid;

  hcs_clock_gate u_head_gate (.clk(clk), .enable(head_gate_enable), .scan_en(scan_en), .gclk(head_clk));
  hcs_clock_gate u_second_gate (.clk(clk), .enable(second_gate_enable), .scan_en(scan_en), .gclk(second_clk));

  always_ff @(posedge head_clk) begin
    if (shift) begin
      head <= second;
    end else if (remain_none) begin
      head <= incoming;
    end
  end

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

  // Dispatch register driving the bank bus
  request_t out_source;
  bank_request_t out;
  logic out_load;
  logic out_clk;
  logic [BANKS-1:0] queued_valid;

  // The gate opens on req_ready rather than on the accept, which keeps req_valid off its enable.
  // Loaded without an accept and with no valid head, the register drives no rq_valid next cycle.
  assign out_source = head_valid ? head : incoming;
  assign out_load = req_ready || head_valid;

  hcs_clock_gate u_out_gate (.clk(clk), .enable(out_load), .scan_en(scan_en), .gclk(out_clk));

  always_ff @(posedge out_clk) begin
    out.op <= out_source.op;
    out.index <= out_source.seg[INDEX_W-1:0];
    out.lane <= out_source.lane;
    out.data <= out_source.data;
    out.be <= out_source.be;
    out.tag <= out_source.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= '0;
    end else begin
      queued_valid <= head_dispatch_bank;
    end
  end

  assign rq_valid = queued_valid | bypass_bank;

  assign rq_op = out.op;
  assign rq_index = out.index;
  assign rq_lane = out.lane;
  assign rq_data = out.data;
  assign rq_be = out.be;
  assign rq_tag = out.tag;

  // Bank queue credits
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        credit[b] <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(rq_valid[b]) + CREDIT_W'(rc_credit[b]);
      end
    end
  end

  // Head for allocate and transmit
  // Neither op ever bypasses, so the head's registers alone qualify it.
  assign head_allocate = (head_held || bypass_try) && head.op == OP_ALLOCATE;
  assign head_transmit = (head_held || bypass_try) && head.op == OP_TRANSMIT;
  assign head_seg = head.seg;
  assign head_control = head.data[9:0];
  assign head_tag = head.tag;

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_request <= 1'b0;
      ev_reserved_op <= 1'b0;
      ev_bad_link <= 1'b0;
    end else begin
      ev_request <= accept;
      ev_reserved_op <= error_push && head_reserved;
      ev_bad_link <= error_push && head_bad_link;
    end
  end

endmodule
