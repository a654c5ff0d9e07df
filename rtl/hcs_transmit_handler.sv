// Transmit handler
module hcs_transmit_handler
  import hcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Granted transmit from a port head
  input  logic                 push,
  input  logic [PORTS-1:0]     push_port,
  input  logic [TAG_W-1:0]     push_tag,
  input  logic [SEG_W-1:0]     push_seg,
  input  logic                 push_free,
  input  logic                 push_discard,
  input  logic [THREAD_W-1:0]  push_thread,
  output logic                 room,

  // Thread table
  output logic [THREAD_W-1:0]  tt_thread,
  input  logic                 tt_ready,
  output logic                 tt_send,

  // Egress transmit queue
  output logic                 xq_valid,
  input  logic                 xq_ready,
  output logic [SEG_W-1:0]     xq_seg,
  output logic [THREAD_W-1:0]  xq_thread,
  output logic                 xq_discard,
  output logic                 xq_free,

  // Response to the port's side queue
  output logic                 done,
  output logic [PORTS-1:0]     done_port,
  output logic [TAG_W-1:0]     done_tag,
  output logic                 done_refused,

  output logic                 ev_transmit_refused
);

  typedef struct packed {
    logic [PORTS-1:0]    port;
    logic [TAG_W-1:0]    tag;
    logic [SEG_W-1:0]    seg;
    logic                free;
    logic                discard;
    logic [THREAD_W-1:0] thread;
  } transmit_t;

  transmit_t incoming;
  transmit_t head;
  transmit_t second;
  logic head_valid;
  logic second_valid;

  assign incoming.port = push_port;
  assign incoming.tag = push_tag;
  assign incoming.seg = push_seg;
  assign incoming.free = push_free;
  assign incoming.discard = push_discard;
  assign incoming.thread = push_thread;

  // Decide the head transmit
  logic refuse;

  assign tt_thread = head.thread;
  assign refuse = head_valid && !head.free && !tt_ready;
  assign xq_valid = head_valid && (head.free || tt_ready);
  assign tt_send = xq_valid && xq_ready && !head.free;
  assign done = refuse || (xq_valid && xq_ready);
  assign done_port = head.port;
  assign done_tag = head.tag;
  assign done_refused = refuse;

  assign xq_seg = head.seg;
  assign xq_thread = head.thread;
  assign xq_discard = head.discard;
  assign xq_free = head.free;

  // Two-entry queue
  logic shift;
  logic remain_one;
  logic remain_none;
  logic head_load;
  logic second_load;

  assign shift = done && second_valid;
  assign remain_one = head_valid && (second_valid == done);
  assign remain_none = !head_valid || (done && !second_valid);
  assign head_load = shift || (push && remain_none);
  assign second_load = push && remain_one;
  assign room = !second_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      ev_transmit_refused <= 1'b0;
    end else begin
      head_valid <= !remain_none || push;
      second_valid <= (second_valid && !done) || second_load;
      ev_transmit_refused <= refuse;
    end
  end

  logic head_clk;
  logic second_clk;

  hcs_clock_gate u_head_gate (.clk(clk), .enable(head_load), .scan_en(scan_en), .gclk(head_clk));
  hcs_clock_gate u_second_gate (.clk(clk), .enable(second_load), .scan_en(scan_en), .gclk(second_clk));

  always_ff @(posedge head_clk) begin
    head <= shift ? second : incoming;
  end

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

endmodule
