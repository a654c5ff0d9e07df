// Header store testbench
module hcs_tb;
  import hcs_pkg::*;
  import hcs_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef int int_queue_t [$];
  typedef string string_queue_t [$];

  // Response checks
  localparam int KIND_CHECK = 0;
  localparam int KIND_LINK_READ = 1;
  localparam int KIND_ALLOCATE = 2;
  localparam int KIND_TRANSMIT = 3;

  // Traffic generators
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_STRESS = 2;
  localparam int TRAFFIC_RESET = 3;

  // Deparser drain
  localparam int DRAIN_PROMPT = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_HOLD = 2;
  localparam int DRAIN_SLOW = 3;

  // A port entry that presents nothing for a number of cycles
  localparam int OP_PAUSE = -1;

  // Limits
  localparam int ERROR_LIMIT = 20;
  localparam int WAIT_LIMIT = 3000;
  localparam int TRANSMIT_DELAY = 8;
  localparam int ORDER_SLACK = 4;
  localparam int EGRESS_RACE_DELAY = 7;

  // A register read completes 5 pclk edges after its setup edge and its handshake returns to zero about 2 edges
  // later, so resets up to 10 edges after the setup edge cover the whole handshake and an idle bridge behind it.
  localparam int APB_CUT_OFFSETS = 10;
  localparam int APB_REOPEN_EDGE = 10;
  localparam longint CYCLE_LIMIT = 60000;

  // Workload measurement
  localparam int WARM_UP_CYCLES = 18000;
  localparam int WINDOW_CYCLES = 4000;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic apb_presetn = 0;
  realtime period_ns = 0.941;
  realtime clock_high_ns;

  // Ingress
  logic ig_valid = 0;
  logic ig_ready;
  logic [255:0] ig_data = '0;
  logic [31:0] ig_bv = '0;
  logic [6:0] ig_thread = '0;
  logic ig_first = 0;
  logic ig_last = 0;

  // Egress
  logic eg_valid;
  logic [255:0] eg_data;
  logic eg_last;
  logic [5:0] eg_bytes;
  logic [6:0] eg_thread;
  logic eg_err;
  logic eg_credit = 0;
  logic eg_reset;

  // Core ports
  logic req_valid [8];
  logic req_ready [8];
  logic [2:0] req_op [8];
  logic [9:0] req_seg [8];
  logic [1:0] req_lane [8];
  logic [63:0] req_data [8];
  logic [7:0] req_be [8];
  logic [7:0] req_tag [8];
  logic rsp_valid [8];
  logic [7:0] rsp_tag [8];
  logic [63:0] rsp_data [8];
  logic rsp_perr [8];

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan held off
  logic scan_en = 0;
  logic [104:0] scan_in = '0;
  logic [104:0] scan_out;

  hcs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .apb_presetn(apb_presetn),
    .ig_valid(ig_valid),
    .ig_ready(ig_ready),
    .ig_data(ig_data),
    .ig_bv(ig_bv),
    .ig_thread(ig_thread),
    .ig_first(ig_first),
    .ig_last(ig_last),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_last(eg_last),
    .eg_bytes(eg_bytes),
    .eg_thread(eg_thread),
    .eg_err(eg_err),
    .eg_credit(eg_credit),
    .eg_reset(eg_reset),
    .cp0_req_valid(req_valid[0]),
    .cp0_req_ready(req_ready[0]),
    .cp0_req_op(req_op[0]),
    .cp0_req_seg(req_seg[0]),
    .cp0_req_lane(req_lane[0]),
    .cp0_req_data(req_data[0]),
    .cp0_req_be(req_be[0]),
    .cp0_req_tag(req_tag[0]),
    .cp0_rsp_valid(rsp_valid[0]),
    .cp0_rsp_tag(rsp_tag[0]),
    .cp0_rsp_data(rsp_data[0]),
    .cp0_rsp_perr(rsp_perr[0]),
    .cp1_req_valid(req_valid[1]),
    .cp1_req_ready(req_ready[1]),
    .cp1_req_op(req_op[1]),
    .cp1_req_seg(req_seg[1]),
    .cp1_req_lane(req_lane[1]),
    .cp1_req_data(req_data[1]),
    .cp1_req_be(req_be[1]),
    .cp1_req_tag(req_tag[1]),
    .cp1_rsp_valid(rsp_valid[1]),
    .cp1_rsp_tag(rsp_tag[1]),
    .cp1_rsp_data(rsp_data[1]),
    .cp1_rsp_perr(rsp_perr[1]),
    .cp2_req_valid(req_valid[2]),
    .cp2_req_ready(req_ready[2]),
    .cp2_req_op(req_op[2]),
    .cp2_req_seg(req_seg[2]),
    .cp2_req_lane(req_lane[2]),
    .cp2_req_data(req_data[2]),
    .cp2_req_be(req_be[2]),
    .cp2_req_tag(req_tag[2]),
    .cp2_rsp_valid(rsp_valid[2]),
    .cp2_rsp_tag(rsp_tag[2]),
    .cp2_rsp_data(rsp_data[2]),
    .cp2_rsp_perr(rsp_perr[2]),
    .cp3_req_valid(req_valid[3]),
    .cp3_req_ready(req_ready[3]),
    .cp3_req_op(req_op[3]),
    .cp3_req_seg(req_seg[3]),
    .cp3_req_lane(req_lane[3]),
    .cp3_req_data(req_data[3]),
    .cp3_req_be(req_be[3]),
    .cp3_req_tag(req_tag[3]),
    .cp3_rsp_valid(rsp_valid[3]),
    .cp3_rsp_tag(rsp_tag[3]),
    .cp3_rsp_data(rsp_data[3]),
    .cp3_rsp_perr(rsp_perr[3]),
    .cp4_req_valid(req_valid[4]),
    .cp4_req_ready(req_ready[4]),
    .cp4_req_op(req_op[4]),
    .cp4_req_seg(req_seg[4]),
    .cp4_req_lane(req_lane[4]),
    .cp4_req_data(req_data[4]),
    .cp4_req_be(req_be[4]),
    .cp4_req_tag(req_tag[4]),
    .cp4_rsp_valid(rsp_valid[4]),
    .cp4_rsp_tag(rsp_tag[4]),
    .cp4_rsp_data(rsp_data[4]),
    .cp4_rsp_perr(rsp_perr[4]),
    .cp5_req_valid(req_valid[5]),
    .cp5_req_ready(req_ready[5]),
    .cp5_req_op(req_op[5]),
    .cp5_req_seg(req_seg[5]),
    .cp5_req_lane(req_lane[5]),
    .cp5_req_data(req_data[5]),
    .cp5_req_be(req_be[5]),
    .cp5_req_tag(req_tag[5]),
    .cp5_rsp_valid(rsp_valid[5]),
    .cp5_rsp_tag(rsp_tag[5]),
    .cp5_rsp_data(rsp_data[5]),
    .cp5_rsp_perr(rsp_perr[5]),
    .cp6_req_valid(req_valid[6]),
    .cp6_req_ready(req_ready[6]),
    .cp6_req_op(req_op[6]),
    .cp6_req_seg(req_seg[6]),
    .cp6_req_lane(req_lane[6]),
    .cp6_req_data(req_data[6]),
    .cp6_req_be(req_be[6]),
    .cp6_req_tag(req_tag[6]),
    .cp6_rsp_valid(rsp_valid[6]),
    .cp6_rsp_tag(rsp_tag[6]),
    .cp6_rsp_data(rsp_data[6]),
    .cp6_rsp_perr(rsp_perr[6]),
    .cp7_req_valid(req_valid[7]),
    .cp7_req_ready(req_ready[7]),
    .cp7_req_op(req_op[7]),
    .cp7_req_seg(req_seg[7]),
    .cp7_req_lane(req_lane[7]),
    .cp7_req_data(req_data[7]),
    .cp7_req_be(req_be[7]),
    .cp7_req_tag(req_tag[7]),
    .cp7_rsp_valid(rsp_valid[7]),
    .cp7_rsp_tag(rsp_tag[7]),
    .cp7_rsp_data(rsp_data[7]),
    .cp7_rsp_perr(rsp_perr[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core clock from +period_ns, pclk at 10 ns on a drifting phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
    clock_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(clock_high_ns) clk = 1;
      #(period_ns - clock_high_ns) clk = 0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0 pclk = 1;
      #5.0 pclk = 0;
    end
  end

  // Bench state
  hcs_model model;
  string test_name = "workload";
  longint cycle = 0;
  longint pclk_cycle = 0;
  int error_count = 0;
  longint checked_responses = 0;
  longint checked_bytes = 0;
  int checked_err = 0;
  int largest_latency [3] = '{0, 0, 0};
  bit checks_on = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Request record
  typedef struct {
    int serial;
    int op;
    int seg;
    int lane;
    logic [63:0] data;
    logic [7:0] be;
    int kind;
    expect_t wanted;
    expect_t alternate;
    bit has_alternate;
    int bind_id;
    int tag;
    longint accepted_at;
  } request_t;

  request_t port_queue [8][$];
  request_t presented [8];
  bit presenting [8];
  int port_pause [8];
  request_t outstanding [8][256];
  bit outstanding_busy [8][256];
  int outstanding_count = 0;
  int next_tag [8];
  int next_serial = 1;
  int last_issued [8];

  // Results by serial number
  logic [63:0] result_data [int];
  bit result_perr [int];
  int result_latency [int];
  longint result_cycle [int];

  // Grouped requests and ingress beats, presented in one cycle
  bit grouping = 0;
  request_t group_request [$];
  int group_port [$];

  // Latency records
  int load_latency [8][8];
  int ack_latency [8][8];

  // Ingress driver
  typedef struct {
    logic [255:0] data;
    logic [31:0] valid;
    int thread;
    bit first;
    bit last;
  } beat_t;

  beat_t ingress_queue [$];
  beat_t ingress_current;
  bit ingress_presenting = 0;
  bit ingress_gaps = 0;

  // Deparser
  int drain_mode = DRAIN_PROMPT;
  int deparser_count = 0;
  int deparser_capacity = 16;
  int deparser_peak = 0;
  bit packet_open = 0;
  int packet_thread = 0;
  egress_packet packet_expected;
  int packet_offset = 0;
  bit packet_mismatch = 0;
  int record_thread = -1;
  longint beat_edges [$];
  int headers_received = 0;
  byte unsigned packet_bytes [$];

  // Accepted sends in the order of their responses
  int order_thread [$];
  longint order_cycle [$];

  // Reset monitor
  bit reset_low_last = 0;
  longint reset_fall = -1000;
  longint reset_rise = -1000;
  bit reset_handled = 1;
  bit eg_reset_last = 0;
  int core_resets = 0;
  bit ready_seen_after_reset [8];
  int first_accesses = 0;
  bit ingress_seen_after_reset = 0;
  int ingress_first_accesses = 0;

  // APB monitor
  bit apb_low_last = 0;
  longint apb_fall = -1000;
  longint apb_rise = -1000;
  bit apb_abort = 0;

  // Traffic
  int traffic = TRAFFIC_NONE;
  bit traffic_core = 0;
  bit traffic_ingress = 0;
  int pool [8][8][$];
  int idle_threads [$];
  int transmit_thread [$];
  longint transmit_due [$];
  int discarded_thread [$];
  longint discarded_due [$];
  int refuse_thread = 120;
  int hot_bank = -1;
  int header_segments_min = 1;
  int header_segments_max = 8;
  bit full_beats = 1;

  // Throughput window
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_core = 0;
  longint window_ingress = 0;
  longint window_egress = 0;
  longint ingress_total = 0;
  longint egress_total = 0;

  // Random numbers
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // Report a mismatch and stop after too many
  function automatic void error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("%0d errors, stopping", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stop at once when the run cannot go on
  function automatic void fatal(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void phase(string name);
    $display("[%0d] %s: %s", cycle, test_name, name);
  endfunction

  function automatic int bank_of(int seg);
    return seg >> 7;
  endfunction

  function automatic bit is_read(request_t r);
    return r.op == OP_LOAD || (r.op == OP_LINK && r.be == 0);
  endfunction

  // Work out the response a request must get, applying its effect on the model
  function automatic request_t prepare(request_t r);
    int bind_id;
    r.has_alternate = 0;
    r.bind_id = -1;
    r.wanted.data = '0;
    r.wanted.mask = '1;
    r.wanted.perr = 0;
    r.wanted.perr_known = 1;
    r.kind = KIND_CHECK;
    case (r.op)
      OP_LOAD: r.wanted = model.load(r.seg, r.lane);
      OP_STORE: model.store(r.seg, r.lane, r.be, r.data);
      OP_ALLOCATE: r.kind = KIND_ALLOCATE;
      OP_LINK: begin
        if (r.be == 0) begin
          r.kind = KIND_LINK_READ;
          r.wanted = model.link_read(r.seg, bind_id);
          r.bind_id = bind_id;
        end else begin
          r.wanted.perr = model.link_write(r.seg, r.be, r.data);
        end
      end
      OP_TRANSMIT: r.kind = KIND_TRANSMIT;
      OP_PAUSE: ;
      default: begin
        r.wanted.perr = 1;
        model.reserved_op();
      end
    endcase
    return r;
  endfunction

  // Queue a request on a port and return its serial number
  function automatic int issue(int port, int op, int seg, int lane = 0, logic [7:0] be = '0,
                               logic [63:0] data = '0);
    request_t r;
    r.serial = next_serial++;
    r.op = op;
    r.seg = seg;
    r.lane = lane;
    r.be = be;
    r.data = data;
    r.tag = 0;
    r.accepted_at = 0;
    if (op != OP_PAUSE) last_issued[port] = r.serial;
    if (grouping) begin
      group_request.push_back(r);
      group_port.push_back(port);
    end else begin
      port_queue[port].push_back(prepare(r));
    end
    return r.serial;
  endfunction

  function automatic void group_begin();
    grouping = 1;
    group_request.delete();
    group_port.delete();
  endfunction

  // Reads in a group may see the group's writes or not, so each gets both outcomes.
  // A first beat in the group counts as a write of its thread's head, applied to the model only when taken.
  function automatic void group_end(beat_t beats [$] = '{});
    request_t after;
    segment_t saved [$];
    grouping = 0;
    foreach (group_request[i]) begin
      if (is_read(group_request[i])) group_request[i] = prepare(group_request[i]);
    end
    foreach (group_request[i]) begin
      if (!is_read(group_request[i])) group_request[i] = prepare(group_request[i]);
    end
    foreach (beats[i]) begin
      int head = hcs_model::head_of(beats[i].thread);
      saved.push_back(model.segment[head]);
      if (beats[i].first) model.segment[head] = model.first_beat_image(beats[i].last, beats[i].data, beats[i].valid);
    end
    foreach (group_request[i]) begin
      if (is_read(group_request[i])) begin
        after = prepare(group_request[i]);
        if (after.wanted != group_request[i].wanted) begin
          group_request[i].alternate = after.wanted;
          group_request[i].has_alternate = 1;
        end
      end
    end
    for (int i = beats.size() - 1; i >= 0; i--) model.segment[hcs_model::head_of(beats[i].thread)] = saved[i];
    foreach (beats[i]) ingress_queue.push_back(beats[i]);
    foreach (group_request[i]) port_queue[group_port[i]].push_back(group_request[i]);
  endfunction

  function automatic bit response_matches(expect_t e, logic [63:0] data, bit perr);
    return ((data ^ e.data) & e.mask) == 0 && (!e.perr_known || perr == e.perr);
  endfunction

  function automatic string describe(request_t r);
    return $sformatf("op %0d seg %0d lane %0d be %h data %h", r.op, r.seg, r.lane, r.be, r.data);
  endfunction

  // Bank requests, other requests answered at the top, and transmits
  function automatic int latency_class(request_t r);
    if (r.op == OP_TRANSMIT) return 2;
    if (r.op == OP_ALLOCATE || r.op > OP_TRANSMIT || (r.op == OP_LINK && r.wanted.perr)) return 1;
    return 0;
  endfunction

  // Check one response
  function automatic void handle_response(int port);
    int tag = rsp_tag[port];
    request_t r;
    string message;
    int latency;
    logic [63:0] data = rsp_data[port];
    bit perr = rsp_perr[port];
    if (!outstanding_busy[port][tag]) begin
      error($sformatf("port %0d: response with tag %0d, which is not outstanding", port, tag));
      return;
    end
    r = outstanding[port][tag];
    outstanding_busy[port][tag] = 0;
    outstanding_count--;
    latency = int'(cycle - r.accepted_at);
    if (latency > largest_latency[latency_class(r)]) largest_latency[latency_class(r)] = latency;
    result_data[r.serial] = data;
    result_perr[r.serial] = perr;
    result_latency[r.serial] = latency;
    result_cycle[r.serial] = cycle;
    if (r.op == OP_LOAD) load_latency[port][bank_of(r.seg)] = latency;
    if (r.op == OP_STORE) ack_latency[port][bank_of(r.seg)] = latency;
    if (window_on && (r.op == OP_LOAD || r.op == OP_STORE)) window_core++;
    case (r.kind)
      KIND_CHECK, KIND_LINK_READ: begin
        if (r.wanted.mask != 0) checked_responses++;
        if (!response_matches(r.wanted, data, perr) && !(r.has_alternate && response_matches(r.alternate, data, perr))) begin
          error($sformatf("port %0d tag %0d (%s): response %h perr %0d, expected %h mask %h perr %0d%s",
                          port, tag, describe(r), data, perr, r.wanted.data, r.wanted.mask, r.wanted.perr,
                          r.has_alternate ? $sformatf(" or %h", r.alternate.data) : ""));
        end else if (r.wanted.mask != 0 && r.kind == KIND_LINK_READ && r.bind_id >= 0) begin
          message = model.bind_next(r.bind_id, int'(data[9:0]));
          if (message != "") error(message);
        end
      end
      KIND_ALLOCATE: begin
        message = model.allocate_response(data, perr);
        if (message != "") error($sformatf("port %0d: %s", port, message));
      end
      KIND_TRANSMIT: begin
        int thread = r.data[6:0];
        message = model.transmit_response(thread, r.seg, r.data, data, perr, cycle);
        if (message != "") error($sformatf("port %0d: %s", port, message));
        if (!perr && r.data[9:8] == 0) begin
          order_thread.push_back(thread);
          order_cycle.push_back(cycle);
        end
        if (perr && !r.data[9] && model.thread_state[thread] == THREAD_READY && traffic != TRAFFIC_NONE) begin
          transmit_thread.push_back(thread);
          transmit_due.push_back(cycle + TRANSMIT_DELAY);
        end
        if (!perr && r.data[8] && !r.data[9] && traffic != TRAFFIC_NONE) begin
          discarded_thread.push_back(thread);
          discarded_due.push_back(cycle + 200);
        end
      end
      default: ;
    endcase
  endfunction

  // Build the beats of one header from its segment byte counts
  function automatic void queue_header(int thread, int counts [$]);
    beat_t beat;
    foreach (counts[i]) begin
      beat.data = random256();
      beat.valid = counts[i] >= 32 ? '1 : ((32'd1 << counts[i]) - 1);
      beat.thread = thread;
      beat.first = i == 0;
      beat.last = i == counts.size() - 1;
      ingress_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_beat(int thread, bit first, bit last, logic [31:0] valid);
    beat_t beat;
    beat.data = random256();
    beat.valid = valid;
    beat.thread = thread;
    beat.first = first;
    beat.last = last;
    ingress_queue.push_back(beat);
  endfunction

  // Take an accepted ingress beat into the model
  function automatic void ingress_accepted();
    beat_t beat = ingress_current;
    model.last_error = "";
    model.ingress_beat(beat.thread, beat.first, beat.last, beat.data, beat.valid, cycle);
    if (model.last_error != "") error(model.last_error);
    if (window_on) window_ingress++;
    ingress_total++;
    if (beat.last && traffic != TRAFFIC_NONE && beat.thread < refuse_thread) begin
      if (model.thread_state[beat.thread] == THREAD_READY) begin
        transmit_thread.push_back(beat.thread);
        transmit_due.push_back(cycle + TRANSMIT_DELAY);
      end else begin
        idle_threads.push_back(beat.thread);
      end
    end
  endfunction

  // Headers leave in the order of their accepted transmits. Two transmits accepted a few cycles apart can be
  // answered in either order, so only a transmit answered more than ORDER_SLACK cycles earlier must go first.
  function automatic void check_header_order(int thread);
    int position = -1;
    foreach (order_thread[i]) begin
      if (order_thread[i] == thread) begin
        position = i;
        break;
      end
    end
    if (position < 0) return;
    for (int i = 0; i < position; i++) begin
      if (order_cycle[i] + ORDER_SLACK < order_cycle[position]) begin
        error($sformatf("egress header of thread %0d left before the header of thread %0d, whose transmit was accepted first",
                        thread, order_thread[i]));
        order_thread.delete(i);
        order_cycle.delete(i);
        position--;
        break;
      end
    end
    order_thread.delete(position);
    order_cycle.delete(position);
  endfunction

  // Each lane read during a race holds one of the values that the lane held meanwhile
  function automatic void check_choices(int thread);
    foreach (packet_expected.choice_offset[i]) begin
      int offset = packet_expected.choice_offset[i];
      logic [63:0] lane = '0;
      bit found = 0;
      if (offset + 8 > packet_bytes.size()) continue;
      for (int k = 0; k < 8; k++) lane[k*8 +: 8] = packet_bytes[offset + k];
      foreach (packet_expected.choice[i].values[v]) if (packet_expected.choice[i].values[v] == lane) found = 1;
      checked_bytes += 8;
      if (!found) error($sformatf("egress thread %0d bytes %0d to %0d are %h, which no write left there", thread, offset,
                                  offset + 7, lane));
    end
  endfunction

  // Receive one egress beat into the deparser and check it
  function automatic void egress_beat();
    int thread = eg_thread;
    int bytes = eg_last ? int'(eg_bytes) : 32;
    if (eg_reset === 1'b1) error("egress beat while eg_reset is high");
    if (deparser_count >= deparser_capacity) begin
      error($sformatf("egress beat with no credit: the deparser's %0d-entry buffer is full", deparser_capacity));
    end else begin
      deparser_count++;
    end
    if (deparser_count > deparser_peak) deparser_peak = deparser_count;
    if (window_on) window_egress++;
    egress_total++;
    if (thread == record_thread) beat_edges.push_back(cycle);
    if (!packet_open) begin
      packet_open = 1;
      packet_thread = thread;
      packet_offset = 0;
      packet_mismatch = 0;
      packet_expected = null;
      packet_bytes.delete();
      check_header_order(thread);
      if (model.expected[thread].size() == 0) begin
        error($sformatf("egress header for thread %0d, which has no accepted transmit", thread));
      end else begin
        packet_expected = model.expected[thread].pop_front();
      end
    end else if (thread != packet_thread) begin
      error($sformatf("egress beat of thread %0d inside the header of thread %0d", thread, packet_thread));
    end
    if (eg_last && (eg_bytes == 0 || eg_bytes > 32)) error($sformatf("egress last beat with %0d bytes", eg_bytes));
    for (int i = 0; i < bytes && i < 32; i++) packet_bytes.push_back(eg_data[i*8 +: 8]);
    if (packet_expected != null && packet_expected.checkable && !packet_mismatch) begin
      for (int i = 0; i < bytes && i < 32; i++) begin
        int index = packet_offset + i;
        if (index >= packet_expected.data.size()) begin
          error($sformatf("egress header of thread %0d is longer than %0d bytes", thread, packet_expected.data.size()));
          packet_mismatch = 1;
          break;
        end
        if (packet_expected.known[index]) checked_bytes++;
        if (packet_expected.known[index] && eg_data[i*8 +: 8] != packet_expected.data[index]) begin
          error($sformatf("egress thread %0d byte %0d is %h, expected %h", thread, index, eg_data[i*8 +: 8],
                          packet_expected.data[index]));
          packet_mismatch = 1;
          break;
        end
      end
    end
    packet_offset += bytes;
    if (eg_last) begin
      if (packet_expected != null && packet_expected.checkable && !packet_mismatch) begin
        if (packet_offset != packet_expected.data.size()) begin
          error($sformatf("egress header of thread %0d has %0d bytes, expected %0d", thread, packet_offset,
                          packet_expected.data.size()));
        end
        if (packet_expected.err_known) checked_err++;
        if (packet_expected.err_known && eg_err !== packet_expected.err) begin
          error($sformatf("egress header of thread %0d: eg_err %0d, expected %0d", thread, eg_err, packet_expected.err));
        end
        check_choices(thread);
      end
      if (packet_expected != null) model.header_sent(thread);
      headers_received++;
      packet_open = 0;
      if (traffic != TRAFFIC_NONE && thread < refuse_thread) idle_threads.push_back(thread);
    end
  endfunction

  // Drop what the core domain held, and work out the requests not yet accepted again
  function automatic void bench_core_reset();
    request_t kept [$];
    model.core_reset();
    for (int p = 0; p < 8; p++) begin
      for (int t = 0; t < 256; t++) outstanding_busy[p][t] = 0;
      kept = port_queue[p];
      port_queue[p].delete();
      if (presenting[p]) presented[p] = prepare(presented[p]);
      foreach (kept[i]) port_queue[p].push_back(prepare(kept[i]));
      ready_seen_after_reset[p] = 0;
    end
    ingress_seen_after_reset = 0;
    outstanding_count = 0;
    deparser_count = 0;
    deparser_capacity = 16;
    packet_open = 0;
    transmit_thread.delete();
    transmit_due.delete();
    discarded_thread.delete();
    discarded_due.delete();
    order_thread.delete();
    order_cycle.delete();
    if (traffic != TRAFFIC_NONE) rebuild_idle_threads();
    core_resets++;
  endfunction

  // List the threads with no beat still queued
  function automatic void rebuild_idle_threads();
    bit busy [128];
    int limit = traffic == TRAFFIC_RESET ? 64 : refuse_thread;
    foreach (busy[t]) busy[t] = 0;
    foreach (ingress_queue[i]) busy[ingress_queue[i].thread] = 1;
    if (ingress_presenting) busy[ingress_current.thread] = 1;
    idle_threads.delete();
    for (int t = 0; t < limit; t++) begin
      if (!busy[t]) idle_threads.push_back(t);
    end
  endfunction

  // Watch the core reset pin, eg_reset and the ports' ready
  function automatic void monitor_resets();
    bit in_reset;
    bit any_ready = ig_ready === 1'b1;
    for (int p = 0; p < 8; p++) any_ready |= req_ready[p] === 1'b1;
    if (rst_n === 1'b0) begin
      if (!reset_low_last) begin
        reset_fall = cycle;
        reset_handled = 0;
      end
      reset_low_last = 1;
    end else begin
      if (reset_low_last) reset_rise = cycle;
      reset_low_last = 0;
    end
    in_reset = cycle >= reset_fall + 6 && (reset_low_last || cycle <= reset_rise + 9);
    if (!checks_on && cycle >= reset_fall + 6 && reset_low_last) checks_on = 1;
    if (!checks_on) return;
    if (in_reset && any_ready) error("a port is ready during a core reset or within 9 cycles after it");
    if (in_reset && eg_reset !== 1'b1) error("eg_reset is low during a core reset");
    if (eg_reset_last && any_ready) error("a port is ready in the cycle after eg_reset was high");
    if (!reset_low_last && cycle > reset_rise + 30 && eg_reset === 1'b1) error("eg_reset high outside a core reset");
    if (!reset_low_last && cycle == reset_rise + 40) begin
      for (int p = 0; p < 8; p++) begin
        if (!ready_seen_after_reset[p]) error($sformatf("port %0d not ready 40 cycles after reset", p));
      end
    end
    eg_reset_last = eg_reset === 1'b1;
  endfunction

  // Choose the next core request of a port from the running traffic
  function automatic void generate_core(int port, inout bit transmit_taken);
    int bank;
    int seg;
    int pick;
    logic [7:0] be;
    if (!transmit_taken && transmit_thread.size() > 0 && transmit_due[0] <= cycle) begin
      int thread = transmit_thread.pop_front();
      void'(transmit_due.pop_front());
      transmit_taken = 1;
      if (traffic == TRAFFIC_STRESS && random_below(10) == 0) begin
        void'(issue(port, OP_TRANSMIT, hcs_model::head_of(thread), 0, 0, 64'h100 | thread));
      end else begin
        void'(issue(port, OP_TRANSMIT, hcs_model::head_of(thread), 0, 0, thread));
      end
      return;
    end
    bank = hot_bank >= 0 ? hot_bank : random_below(8);
    if (pool[port][bank].size() == 0) return;
    seg = pool[port][bank][random_below(pool[port][bank].size())];
    pick = random_below(100);
    if (traffic == TRAFFIC_STRESS) begin
      be = random32();
      if (be == 0) be = 8'h01;
      if (pick < 40) begin
        void'(issue(port, OP_LOAD, seg, random_below(4)));
      end else if (pick < 80) begin
        void'(issue(port, OP_STORE, seg, random_below(4), be, random64()));
      end else if (pick < 88) begin
        void'(issue(port, OP_LINK, seg));
      end else if (pick < 95) begin
        void'(issue(port, OP_LINK, seg, 0, random32() & 3, {47'd0, 6'(random_below(34)), 1'(random32()), 10'(random32())}));
      end else if (pick < 97) begin
        void'(issue(port, 5 + random_below(3), seg));
      end else if (!transmit_taken) begin
        transmit_taken = 1;
        void'(issue(port, OP_TRANSMIT, hcs_model::head_of(refuse_thread + random_below(8)), 0, 0,
                    refuse_thread + random_below(8)));
      end
    end else if (pick < 50) begin
      void'(issue(port, OP_LOAD, seg, random_below(4)));
    end else begin
      void'(issue(port, OP_STORE, seg, random_below(4), 8'hFF, random64()));
    end
  endfunction

  // Start a new header when the ingress driver runs dry
  function automatic void generate_ingress();
    int counts [$];
    int segments;
    int thread;
    int index;
    if (ingress_queue.size() > 0 || idle_threads.size() == 0) return;
    if (ingress_gaps && random_below(4) == 0) return;
    index = traffic == TRAFFIC_WORKLOAD ? 0 : random_below(idle_threads.size());
    thread = idle_threads[index];
    idle_threads.delete(index);
    segments = header_segments_min + random_below(header_segments_max - header_segments_min + 1);
    for (int i = 0; i < segments; i++) begin
      if (i == segments - 1 || !full_beats) counts.push_back(1 + random_below(32));
      else counts.push_back(32);
    end
    queue_header(thread, counts);
  endfunction

  // Present the next request of each port
  function automatic void drive_ports();
    for (int p = 0; p < 8; p++) begin
      if (port_pause[p] > 0) begin
        port_pause[p]--;
      end else if (!presenting[p] && port_queue[p].size() > 0 && port_queue[p][0].op == OP_PAUSE) begin
        port_pause[p] = port_queue[p].pop_front().lane - 1;
      end else if (!presenting[p] && port_queue[p].size() > 0) begin
        int tag = -1;
        for (int i = 0; i < 256; i++) begin
          int candidate = (next_tag[p] + i) % 256;
          if (!outstanding_busy[p][candidate]) begin
            tag = candidate;
            break;
          end
        end
        if (tag >= 0) begin
          presented[p] = port_queue[p].pop_front();
          presented[p].tag = tag;
          presenting[p] = 1;
          next_tag[p] = (tag + 1) % 256;
        end
      end
      req_valid[p] <= presenting[p];
      req_op[p] <= presented[p].op[2:0];
      req_seg[p] <= presented[p].seg[9:0];
      req_lane[p] <= presented[p].lane[1:0];
      req_data[p] <= presented[p].data;
      req_be[p] <= presented[p].be;
      req_tag[p] <= presented[p].tag[7:0];
    end
  endfunction

  function automatic void drive_ingress();
    if (!ingress_presenting && ingress_queue.size() > 0 && !(ingress_gaps && random_below(5) == 0)) begin
      ingress_current = ingress_queue.pop_front();
      ingress_presenting = 1;
    end
    ig_valid <= ingress_presenting;
    ig_data <= ingress_current.data;
    ig_bv <= ingress_current.valid;
    ig_thread <= ingress_current.thread[6:0];
    ig_first <= ingress_current.first;
    ig_last <= ingress_current.last;
  endfunction

  // One core clock edge: sample, check, then drive the next cycle
  function automatic void tick();
    bit credit = 0;
    bit transmit_taken = 0;
    monitor_resets();
    if (!checks_on) begin
      drive_ports();
      drive_ingress();
      eg_credit <= 0;
      return;
    end
    if (window_on) window_cycles++;

    // Check responses
    for (int p = 0; p < 8; p++) begin
      if (rsp_valid[p] === 1'b1) handle_response(p);
    end

    // Take accepted requests
    for (int p = 0; p < 8; p++) begin
      if (req_ready[p] === 1'b1) begin
        if (!ready_seen_after_reset[p]) begin
          ready_seen_after_reset[p] = 1;
          if (core_resets > 1 && presenting[p]) first_accesses++;
        end
        if (presenting[p]) begin
          presented[p].accepted_at = cycle;
          outstanding[p][presented[p].tag] = presented[p];
          outstanding_busy[p][presented[p].tag] = 1;
          outstanding_count++;
          presenting[p] = 0;
          model.core_requests++;
        end
      end
    end

    // Take an accepted ingress beat
    if (ig_ready === 1'b1 && !ingress_seen_after_reset) begin
      ingress_seen_after_reset = 1;
      if (core_resets > 1 && ingress_presenting) ingress_first_accesses++;
    end
    if (ingress_presenting && ig_ready === 1'b1) begin
      ingress_accepted();
      ingress_presenting = 0;
    end

    // Receive egress and return credits
    if (eg_valid === 1'b1) egress_beat();

    // Forget what a core reset lost, once this edge's transfers are counted
    if (!reset_handled && (eg_reset === 1'b1 || cycle >= reset_fall + 6)) begin
      bench_core_reset();
      reset_handled = 1;
    end

    if (eg_reset === 1'b1) begin
      deparser_count = 0;
      packet_open = 0;
    end else if (deparser_count > 0) begin
      if (drain_mode == DRAIN_PROMPT || (drain_mode == DRAIN_RANDOM && random_below(100) < 45) ||
          (drain_mode == DRAIN_SLOW && random_below(100) < 8)) begin
        deparser_count--;
        credit = 1;
      end
    end
    eg_credit <= credit;

    // Reuse a discarded thread once its walk has surely ended, so that its next first beat never waits
    if (discarded_thread.size() > 0 && discarded_due[0] <= cycle) begin
      idle_threads.push_back(discarded_thread.pop_front());
      void'(discarded_due.pop_front());
    end

    // Run the traffic generators
    if (traffic_ingress) generate_ingress();
    if (traffic_core) begin
      int start = random_below(8);
      for (int i = 0; i < 8; i++) begin
        int p = (start + i) % 8;
        if (port_queue[p].size() == 0 && !presenting[p]) begin
          if (!(traffic == TRAFFIC_STRESS && random_below(8) == 0)) generate_core(p, transmit_taken);
        end
      end
    end else if (transmit_thread.size() > 0) begin
      for (int p = 0; p < 8; p++) begin
        if (port_queue[p].size() == 0 && !presenting[p] && !transmit_taken) generate_core(p, transmit_taken);
      end
    end

    drive_ports();
    drive_ingress();
  endfunction

  always @(posedge clk) begin
    cycle++;
    tick();
    if (cycle > CYCLE_LIMIT) fatal($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
  end

  // APB reset monitor: pready stays low while the APB domain is in reset
  always @(posedge pclk) begin
    pclk_cycle++;
    if (apb_presetn === 1'b0) begin
      if (!apb_low_last) apb_fall = pclk_cycle;
      apb_low_last = 1;
    end else begin
      if (apb_low_last) apb_rise = pclk_cycle;
      apb_low_last = 0;
    end
  end

  always @(negedge pclk) begin
    if (checks_on && pclk_cycle >= apb_fall + 6 && (apb_low_last || pclk_cycle < apb_rise + 9)) begin
      if (apb_pready === 1'b1) error("apb_pready high during an APB reset");
    end
  end

  // APB master: drive on the rising edge, sample on the falling edge
  task automatic apb_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit slverr, output bit completed);
    int waited = 0;
    completed = 0;
    rdata = '0;
    slverr = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address[11:0];
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    forever begin
      @(negedge pclk);
      if (apb_abort) break;
      if (apb_pready === 1'b1) begin
        completed = 1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) fatal($sformatf("APB access to %h got no pready in 400 pclk cycles", address));
    end
    @(posedge pclk);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    bit slverr;
    bit completed;
    apb_access(0, address, '0, value, slverr, completed);
    if (slverr) error($sformatf("APB read of %h returned pslverr", address));
  endtask

  // Read a register and compare it with the model
  task automatic reg_check(int address);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    bit expect_error;
    bit slverr;
    bit completed;
    model.register_read(address, expected, mask, expect_error);
    apb_access(0, address, '0, value, slverr, completed);
    if (slverr != expect_error) error($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    if (((value ^ expected) & mask) != 0) begin
      error($sformatf("APB read of %h: %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    bit completed;
    bit expect_error;
    apb_access(1, address, value, unused, slverr, completed);
    expect_error = model.register_write(address, value);
    if (slverr != expect_error) error($sformatf("APB write of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    if (address == REG_EGRESS_CREDITS) deparser_capacity = value[6:0];
  endtask

  // FREE_COUNT counts every segment that no chain and no core holds, those in the allocator's offers and the
  // ingress prefetch included. Free-form walks give no sign of their end, so read until the count settles.
  task automatic check_free(int expected);
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_FREE_COUNT, value);
      if (value == expected) return;
    end
    error($sformatf("FREE_COUNT %0d, expected %0d", value, expected));
  endtask

  task automatic check_registers();
    for (int address = 0; address <= REG_TRANSMITS_REFUSED; address += 4) begin
      if (address == REG_FREE_COUNT) check_free(model.free_estimate());
      else reg_check(address);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_result(int serial);
    int waited = 0;
    while (!result_data.exists(serial)) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fatal($sformatf("no response for request %0d within %0d cycles", serial, WAIT_LIMIT));
    end
  endtask

  function automatic int expected_headers();
    int count = 0;
    for (int t = 0; t < 128; t++) count += model.expected[t].size();
    return count;
  endfunction

  function automatic bit quiet();
    if (outstanding_count != 0 || ingress_presenting || ingress_queue.size() != 0) return 0;
    if (transmit_thread.size() != 0 || discarded_thread.size() != 0) return 0;
    for (int p = 0; p < 8; p++) begin
      if (presenting[p] || port_queue[p].size() != 0) return 0;
    end
    if (drain_mode != DRAIN_HOLD) begin
      if (packet_open || deparser_count != 0 || expected_headers() != 0) return 0;
    end
    return 1;
  endfunction

  // Wait until every request, beat and expected header is done
  task automatic drain(int settle = 30);
    int waited = 0;
    do begin
      while (!quiet()) begin
        @(negedge clk);
        waited++;
        if (waited > 12000) begin
          fatal($sformatf("drain: %0d responses outstanding, %0d beats queued, %0d headers expected, %0d transmits due",
                          outstanding_count, ingress_queue.size() + ingress_presenting, expected_headers(),
                          transmit_thread.size()));
        end
      end
      wait_cycles(settle);
    end while (!quiet());
  endtask

  task automatic wait_ports_ready();
    int waited = 0;
    bit all_ready;
    do begin
      @(negedge clk);
      all_ready = ig_ready === 1'b1;
      for (int p = 0; p < 8; p++) all_ready &= req_ready[p] === 1'b1;
      waited++;
      if (waited > 200) fatal("ports not ready 200 cycles after reset");
    end while (!all_ready);
  endtask

  // Single requests that wait for their response
  task automatic request_wait(int port, int op, int seg, int lane, logic [7:0] be, logic [63:0] data,
                              output logic [63:0] result, output bit perr);
    int serial = issue(port, op, seg, lane, be, data);
    wait_result(serial);
    result = result_data[serial];
    perr = result_perr[serial];
  endtask

  task automatic allocate(int port, output int seg);
    logic [63:0] result;
    bit perr;
    request_wait(port, OP_ALLOCATE, 0, 0, 0, 0, result, perr);
    if (result[63]) fatal("allocate found no free segment");
    seg = result[9:0];
  endtask

  task automatic link_next(int port, int seg, output int next);
    logic [63:0] result;
    bit perr;
    request_wait(port, OP_LINK, seg, 0, 0, 0, result, perr);
    next = result[9:0];
  endtask

  function automatic logic [63:0] link_fields(int next, bit end_bit, int count);
    return {47'd0, 6'(count), end_bit, 10'(next)};
  endfunction

  task automatic link_write(int port, int seg, logic [7:0] be, int next, bit end_bit, int count);
    logic [63:0] result;
    bit perr;
    request_wait(port, OP_LINK, seg, 0, be, link_fields(next, end_bit, count), result, perr);
  endtask

  task automatic transmit(int port, int thread, int seg, logic [63:0] flags, output bit perr);
    logic [63:0] result;
    request_wait(port, OP_TRANSMIT, seg, 0, 0, flags | thread, result, perr);
  endtask

  task automatic transmit_expect(int port, int thread, int seg, logic [63:0] flags, bit refused);
    bit perr;
    transmit(port, thread, seg, flags, perr);
    if (perr != refused) error($sformatf("transmit of thread %0d (flags %h): perr %0d, expected %0d", thread, flags, perr, refused));
  endtask

  // Free a chain from seg with the free form of transmit, ending it at seg
  task automatic free_segment(int port, int seg);
    bit perr;
    link_write(port, seg, 8'h01, 0, 1, 0);
    transmit(port, 0, seg, 64'h200, perr);
  endtask

  task automatic send_header(int thread, int counts [$]);
    int waited = 0;
    queue_header(thread, counts);
    while (ingress_queue.size() != 0 || ingress_presenting) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fatal($sformatf("ingress did not take the header of thread %0d", thread));
    end
    while (cycle < model.ready_at[thread]) @(negedge clk);
  endtask

  function automatic int_queue_t full_counts(int segments, int last);
    int_queue_t counts;
    for (int i = 0; i < segments - 1; i++) counts.push_back(32);
    counts.push_back(last);
    return counts;
  endfunction

  // Round-robin arbitration bounds every wait, so a longer one means a requester was starved
  task automatic check_latency(int serials [$], int bound, string what);
    int largest = 0;
    foreach (serials[i]) begin
      wait_result(serials[i]);
      if (result_latency[serials[i]] > largest) largest = result_latency[serials[i]];
    end
    $display("[%0d] %s: %s wait at most %0d cycles", cycle, test_name, what, largest);
    if (largest > bound) error($sformatf("%s waited %0d cycles, more than %0d", what, largest, bound));
  endtask

  // Allocate on every port until none is free
  task automatic exhaust(ref int held [$]);
    int serial [8];
    bit done [8];
    int finished = 0;
    int waited = 0;
    foreach (serial[p]) begin
      serial[p] = issue(p, OP_ALLOCATE, 0);
      done[p] = 0;
    end
    while (finished < 8) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fatal("exhaust: allocates did not finish");
      for (int p = 0; p < 8; p++) begin
        if (!done[p] && result_data.exists(serial[p])) begin
          if (result_data[serial[p]][63]) begin
            done[p] = 1;
            finished++;
          end else begin
            held.push_back(int'(result_data[serial[p]][9:0]));
            serial[p] = issue(p, OP_ALLOCATE, 0);
          end
        end
      end
    end
  endtask

  // Free two held segments one at a time after an exhaustion.
  // A double free is caught only while the index sits in a bank's bitmap or allocator queue, so the offer
  // registers that an exhaustion leaves empty are filled first and later frees stay in the queues.
  task automatic fill_offers(ref int held [$]);
    for (int i = 0; i < 2; i++) begin
      free_segment(i, held.pop_back());
      wait_cycles(20);
    end
  endtask

  // Free a list of segments as chains of up to 32 with the free form of transmit
  task automatic release_all(ref int held [$]);
    int serials [$];
    bit perr;
    int start = 0;
    while (start < held.size()) begin
      int stop = start + 32 > held.size() ? held.size() : start + 32;
      for (int i = start; i < stop; i++) begin
        bit last = i == stop - 1;
        serials.push_back(issue(i % 8, OP_LINK, held[i], 0, 8'h03, link_fields(last ? 0 : held[i + 1], last, 32)));
      end
      start = stop;
    end
    foreach (serials[i]) wait_result(serials[i]);
    serials.delete();
    start = 0;
    while (start < held.size()) begin
      serials.push_back(issue((start / 32) % 8, OP_TRANSMIT, held[start], 0, 0, 64'h200));
      start += 32;
    end
    foreach (serials[i]) wait_result(serials[i]);
    held.delete();
  endtask

  // Allocate a pool of segments for each port in every bank and fill them
  task automatic build_pool(int per_port_bank);
    int bank_list [8][$];
    int serials [$];
    int rounds = 0;
    bit enough;
    phase("allocate the core pool");
    forever begin
      enough = 1;
      for (int b = 0; b < 8; b++) if (bank_list[b].size() < 8 * per_port_bank) enough = 0;
      if (enough) break;
      rounds++;
      if (rounds > 20) fatal("allocator leaves some bank short of segments");
      serials.delete();
      for (int i = 0; i < 64; i++) serials.push_back(issue(i % 8, OP_ALLOCATE, 0));
      foreach (serials[i]) begin
        wait_result(serials[i]);
        if (!result_data[serials[i]][63]) begin
          int seg = result_data[serials[i]][9:0];
          bank_list[bank_of(seg)].push_back(seg);
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      foreach (bank_list[b][i]) pool[i % 8][b].push_back(bank_list[b][i]);
    end
    phase("fill the core pool");
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 8; b++) begin
        foreach (pool[p][b][i]) begin
          for (int lane = 0; lane < 4; lane++) void'(issue(p, OP_STORE, pool[p][b][i], lane, 8'hFF, random64()));
        end
      end
    end
    drain();
  endtask

  function automatic void start_threads(int count);
    idle_threads.delete();
    for (int t = 0; t < count; t++) idle_threads.push_back(t);
    refuse_thread = count;
  endfunction

  // Segments that ingress has written and egress has not yet sent
  function automatic longint stored_backlog();
    return ingress_total - egress_total;
  endfunction

  // Sustained traffic on all three streams, with the throughput figures.
  // Egress can never make up a missed cycle while ingress runs at full rate, so each miss adds a segment to the
  // stored backlog for good, and the misses die away as the backlog grows. The window opens once that growth has
  // fallen below half a segment per window on average. Over nine seeds it was 3.9 segments per 4000 cycles after
  // 2000 cycles of traffic, 0.8 from 6000 to 16000 cycles, and below 0.5 from 18000 cycles on.
  task automatic test_workload();
    longint backlog_open;
    build_pool(2);
    phase("traffic on ingress, egress and all core ports");
    start_threads(128);
    traffic = TRAFFIC_WORKLOAD;
    drain_mode = DRAIN_PROMPT;
    traffic_core = 1;
    traffic_ingress = 1;

    // Warm up until the backlog settles
    phase($sformatf("warm up for %0d cycles", WARM_UP_CYCLES));
    for (int elapsed = 2000; elapsed <= WARM_UP_CYCLES; elapsed += 2000) begin
      wait_cycles(2000);
      $display("[%0d] %s: %0d segments stored for egress after %0d cycles of traffic", cycle, test_name,
               stored_backlog(), elapsed);
    end

    // Measure the steady state
    phase($sformatf("measure over %0d cycles", WINDOW_CYCLES));
    window_cycles = 0;
    window_core = 0;
    window_ingress = 0;
    window_egress = 0;
    backlog_open = stored_backlog();
    window_on = 1;
    wait_cycles(WINDOW_CYCLES);
    window_on = 0;
    $display("[%0d] %s: %0d core accesses, %0d ingress and %0d egress segments in %0d cycles, backlog %0d to %0d",
             cycle, test_name, window_core, window_ingress, window_egress, window_cycles, backlog_open,
             stored_backlog());
    $display("FIGURE core_acc_per_cycle %.3f", real'(window_core) / real'(window_cycles));
    $display("FIGURE ingress_seg_per_cycle %.3f", real'(window_ingress) / real'(window_cycles));
    $display("FIGURE egress_seg_per_cycle %.3f", real'(window_egress) / real'(window_cycles));
    phase("drain");
    traffic_core = 0;
    traffic_ingress = 0;
    drain();
    traffic = TRAFFIC_NONE;
    phase("registers against the model");
    check_registers();
  endtask

  // Back-to-back headers of eight segments, ingress and egress only
  task automatic test_long();
    phase("headers of eight full segments back to back");
    start_threads(128);
    traffic = TRAFFIC_WORKLOAD;
    drain_mode = DRAIN_PROMPT;
    header_segments_min = 8;
    traffic_ingress = 1;
    wait_cycles(1000);
    phase("measure over 3000 cycles");
    window_cycles = 0;
    window_ingress = 0;
    window_egress = 0;
    window_on = 1;
    wait_cycles(3000);
    window_on = 0;
    $display("FIGURE long_header_ingress_seg_per_cycle %.3f", real'(window_ingress) / real'(window_cycles));
    $display("FIGURE long_header_egress_seg_per_cycle %.3f", real'(window_egress) / real'(window_cycles));
    phase("drain");
    traffic_ingress = 0;
    drain();
    traffic = TRAFFIC_NONE;
    check_registers();
  endtask

  // Load latency of every port and bank pair, and the walk interval of a lone chain
  task automatic test_latency();
    int largest = 0;
    int smallest = 1000;
    int largest_interval = 0;
    bit perr;
    phase("store and load alone on every port and bank");
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 8; p++) begin
        int seg = b * 128 + p;
        int serial = issue(p, OP_STORE, seg, p % 4, 8'hFF, random64());
        wait_result(serial);
        serial = issue(p, OP_LOAD, seg, p % 4);
        wait_result(serial);
        wait_cycles(3);
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 8; p++) begin
        if (load_latency[p][b] > largest) largest = load_latency[p][b];
        if (load_latency[p][b] < smallest) smallest = load_latency[p][b];
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 8; p++) begin
        if (load_latency[p][b] != largest) error($sformatf("load latency from port %0d to bank %0d is %0d, others %0d", p, b, load_latency[p][b], largest));
        if (ack_latency[p][b] != largest) error($sformatf("store acknowledge from port %0d to bank %0d takes %0d, loads %0d", p, b, ack_latency[p][b], largest));
      end
    end
    $display("FIGURE load_latency_cycles %0d", largest);
    $display("FIGURE load_latency_spread_cycles %0d", largest - smallest);
    phase("walk a lone chain of eight full segments");
    record_thread = 5;
    beat_edges.delete();
    send_header(5, full_counts(8, 32));
    transmit_expect(0, 5, hcs_model::head_of(5), 0, 0);
    drain();
    if (beat_edges.size() != 8) error($sformatf("lone chain gave %0d beats, expected 8", beat_edges.size()));
    for (int i = 1; i < beat_edges.size(); i++) begin
      if (beat_edges[i] - beat_edges[i - 1] > largest_interval) largest_interval = int'(beat_edges[i] - beat_edges[i - 1]);
    end
    $display("FIGURE walk_latency_cycles %0d", largest_interval);
    record_thread = -1;
  endtask

  // Rule 1 between core reads and core writes: every ordered pair of ports meets on rows 0 and 127 of every
  // bank, so that every index bit is compared at 0 and at 1. The bank changes every cycle, so that a pair
  // delayed by one collision has left its queues before the next pair reaches that bank.
  task automatic same_row_pairs();
    int rows [16];
    for (int b = 0; b < 8; b++) begin
      rows[b] = b * 128;
      rows[b + 8] = b * 128 + 127;
    end
    phase("fill rows 0 and 127 of every bank");
    foreach (rows[i]) begin
      for (int lane = 0; lane < 4; lane++) void'(issue(i % 8, OP_STORE, rows[i], lane, 8'hFF, random64()));
      void'(issue(i % 8, OP_LINK, rows[i], 0, 8'h03, link_fields(0, 1, 32)));
    end
    drain();
    phase("same-row read and write from every pair of ports in every bank");
    for (int reader = 0; reader < 8; reader++) begin
      for (int writer = 0; writer < 8; writer++) begin
        if (reader == writer) continue;
        foreach (rows[i]) begin
          int lane = (reader + writer + i) % 4;
          group_begin();
          if ((reader + writer + i) % 5 == 0) begin
            void'(issue(reader, OP_LINK, rows[i]));
            void'(issue(writer, OP_LINK, rows[i], 0, 8'h02, link_fields(0, 0, 1 + random_below(32))));
          end else begin
            void'(issue(reader, OP_LOAD, rows[i], lane));
            void'(issue(writer, OP_STORE, rows[i], i % 2 ? lane : (lane + 1) % 4, 8'hFF, random64()));
          end
          group_end();
          wait_cycles(1);
        end
      end
    end
    drain();
    foreach (rows[i]) void'(issue(i % 8, OP_LINK, rows[i], 0, 8'h02, link_fields(0, 0, 32)));
    drain();
  endtask

  // Rule 1 between an egress read and core stores: four ports store to the four lanes of a segment while the
  // walker reads it. The walk may find each lane before or after any of the stores, and every store lands.
  // Stores to another bank come between them, so that a waiting store's row differs from the port's next one.
  task automatic egress_store_race(int thread, int seg, int first_port);
    int serial;
    int other = ((bank_of(seg) + 1) % 8) * 128 + 100;
    model.race_begin(seg);
    serial = issue((first_port + 4) % 8, OP_TRANSMIT, hcs_model::head_of(thread), 0, 0, thread);
    for (int k = 0; k < 6; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        void'(issue(first_port + lane, OP_STORE, seg, lane, 8'hFF, random64()));
        void'(issue(first_port + lane, OP_STORE, other, lane, 8'hFF, random64()));
      end
    end
    wait_result(serial);
    drain();
    model.race_end(seg);
    for (int lane = 0; lane < 4; lane++) void'(issue(lane, OP_LOAD, seg, lane));
    drain();
  endtask

  task automatic egress_store_races();
    phase("egress reads against stores to the same row in every bank");
    for (int b = 0; b < 8; b++) begin
      int near = b;
      int far = 120 + b;
      int spare = b * 128 + 127;
      for (int half = 0; half < 2; half++) begin
        send_header(near, '{32});
        egress_store_race(near, hcs_model::head_of(near), 4 * half);
        send_header(far, '{20});
        link_write(0, hcs_model::head_of(far), 8'h01, spare, 0, 0);
        link_write(0, spare, 8'h03, 0, 1, 32);
        egress_store_race(far, spare, 4 - 4 * half);
      end
    end
  endtask

  // Forwarding of an ingress write to an egress read: a chain passes through the head that a first beat is
  // writing. The walk finds the head's old header or the new one, and the new header then leaves whole.
  // The beat follows the transmit by about EGRESS_RACE_DELAY cycles, which puts the head's read and its write
  // in one bank cycle when the walk starts at once.
  task automatic egress_ingress_race(int via, int target, int delay);
    int serial;
    send_header(via, '{24});
    link_write(0, hcs_model::head_of(via), 8'h01, hcs_model::head_of(target), 0, 0);
    model.race_begin(hcs_model::head_of(target));
    serial = issue(1, OP_TRANSMIT, hcs_model::head_of(via), 0, 0, via);
    wait_cycles(delay);
    queue_beat(target, 1, 1, '1);
    wait_result(serial);
    drain();
    model.race_end(hcs_model::head_of(target));
    while (cycle < model.ready_at[target]) @(negedge clk);
    transmit_expect(2, target, hcs_model::head_of(target), 0, 0);
    drain();
  endtask

  task automatic egress_ingress_races();
    phase("egress reads of a head that ingress writes, in every bank");
    for (int b = 0; b < 8; b++) begin
      send_header(112 + b, '{32});
      transmit_expect(2, 112 + b, hcs_model::head_of(112 + b), 0, 0);
      drain();
      for (int delay = EGRESS_RACE_DELAY - 2; delay <= EGRESS_RACE_DELAY + 2; delay++) begin
        egress_ingress_race(104 + b, 112 + b, delay);
      end
    end
  endtask

  // Round-robin over ports: every port alone, then all eight asking at once, when grants must take the ports
  // in turn. Each port then gets one response every eight grants, so its responses leave the crossbar in the
  // order of the grants. Loads and stores go to one bank, allocates and transmits to the top.
  task automatic check_rotation(int op, int bank, string what);
    int serials [8][$];
    int order [$];
    longint arrival [$];
    int broken = 0;
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < 8; p++) begin
        int serial;
        if (op == OP_LOAD || op == OP_STORE) serial = issue(p, op, bank * 128 + 100 + p, k % 4, 8'hFF, random64());
        else serial = issue(p, op, hcs_model::head_of(96 + p), 0, 0, 96 + p);
        serials[p].push_back(serial);
      end
    end
    for (int p = 0; p < 8; p++) foreach (serials[p][k]) wait_result(serials[p][k]);
    if (op == OP_ALLOCATE) begin
      int held [$];
      for (int p = 0; p < 8; p++) foreach (serials[p][k]) held.push_back(int'(result_data[serials[p][k]][9:0]));
      release_all(held);
    end
    for (int p = 0; p < 8; p++) begin
      foreach (serials[p][k]) begin
        int position = 0;
        while (position < arrival.size() && arrival[position] <= result_cycle[serials[p][k]]) position++;
        arrival.insert(position, result_cycle[serials[p][k]]);
        order.insert(position, p);
      end
    end
    for (int i = 9; i < order.size() - 8; i++) begin
      if (order[i] != (order[i - 1] + 1) % 8 || arrival[i] == arrival[i - 1]) broken++;
    end
    $display("[%0d] %s: %s served in turn, %0d breaks", cycle, test_name, what, broken);
    if (broken != 0) error($sformatf("%s from eight ports were not served in turn", what));
  endtask

  task automatic arbitration();
    int seg;
    phase("allocates and transmits from each port alone");
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 2; k++) begin
        allocate(p, seg);
        free_segment(p, seg);
        transmit_expect(p, 96 + p, hcs_model::head_of(96 + p), 0, 1);
      end
    end
    drain(60);
    phase("allocates and transmits from all ports at once");
    check_rotation(OP_ALLOCATE, 0, "allocates");
    check_rotation(OP_TRANSMIT, 0, "refused transmits");
    drain();
    phase("loads and stores from all ports to one bank at once");
    for (int b = 0; b < 8; b++) begin
      check_rotation(OP_STORE, b, $sformatf("stores to bank %0d", b));
      check_rotation(OP_LOAD, b, $sformatf("loads from bank %0d", b));
    end
    drain();
  endtask

  // Chain editing, free form, ordering and same-row collisions
  task automatic test_directed();
    int chain [$];
    int next;
    int first_new;
    int second_new;
    int scratch [$];
    int serials [$];
    int seg;
    int serial;
    logic [63:0] result;
    bit perr;

    phase("follow a chain by link reads from its head");
    send_header(9, '{32, 32, 32, 20});
    chain.push_back(hcs_model::head_of(9));
    for (int i = 1; i < 4; i++) begin
      link_next(i, chain[i - 1], next);
      chain.push_back(next);
    end
    link_next(4, chain[3], next);

    phase("edit the second segment");
    void'(issue(2, OP_STORE, chain[1], 1, 8'h0F, random64()));
    void'(issue(2, OP_STORE, chain[1], 3, 8'hF0, random64()));
    for (int lane = 0; lane < 4; lane++) void'(issue(5, OP_LOAD, chain[1], lane));
    drain();

    phase("append a segment");
    allocate(0, first_new);
    void'(issue(1, OP_STORE, first_new, 0, 8'hFF, random64()));
    void'(issue(1, OP_STORE, first_new, 1, 8'hFF, random64()));
    link_write(1, first_new, 8'h03, 0, 1, 16);
    link_write(3, chain[3], 8'h01, first_new, 0, 0);
    drain();

    phase("splice a segment in and another out");
    allocate(2, second_new);
    for (int lane = 0; lane < 4; lane++) void'(issue(2, OP_STORE, second_new, lane, 8'hFF, random64()));
    link_write(2, second_new, 8'h03, chain[2], 0, 32);
    link_write(6, chain[1], 8'h01, second_new, 0, 0);
    link_write(6, second_new, 8'h01, chain[3], 0, 0);
    link_next(7, chain[1], next);
    if (next != second_new) error($sformatf("link read after splice gives %0d, expected %0d", next, second_new));

    phase("free the unlinked segment with the free form of transmit");
    free_segment(4, chain[2]);
    drain(60);
    check_free(model.free_estimate());

    phase("transmit against acknowledged stores");
    serial = issue(0, OP_STORE, chain[0], 2, 8'hFF, random64());
    wait_result(serial);
    transmit_expect(0, 9, chain[0], 0, 0);
    drain();
    check_free(model.free_estimate());

    phase("discard a header");
    send_header(10, '{32, 32, 5});
    transmit_expect(3, 10, hcs_model::head_of(10), 64'h100, 0);
    drain(60);
    check_free(model.free_estimate());
    send_header(10, '{17});
    transmit_expect(3, 10, hcs_model::head_of(10), 0, 0);
    drain();

    phase("store then load from one port to one bank");
    allocate(3, seg);
    scratch.push_back(seg);
    for (int i = 0; i < 24; i++) begin
      void'(issue(3, OP_STORE, seg, i % 4, 8'(random32() | 1), random64()));
      void'(issue(3, OP_LOAD, seg, i % 4));
    end
    for (int i = 0; i < 8; i++) begin
      void'(issue(3, OP_LINK, seg, 0, 8'h02, link_fields(0, 0, 1 + i)));
      void'(issue(3, OP_LINK, seg));
    end
    drain();

    phase("load of lane 0 with a store to lane 1 of one segment");
    for (int i = 0; i < 8; i++) begin
      allocate(0, seg);
      scratch.push_back(seg);
      for (int lane = 0; lane < 4; lane++) void'(issue(0, OP_STORE, seg, lane, 8'hFF, random64()));
      link_write(0, seg, 8'h03, scratch[0], 0, 32);
    end
    drain();
    for (int skew = 0; skew < 3; skew++) begin
      for (int i = 1; i < scratch.size(); i++) begin
        void'(issue(1 + (i % 3), OP_LOAD, scratch[i], 0));
        wait_cycles(skew);
        void'(issue(5 + (i % 3), OP_STORE, scratch[i], 1, 8'hFF, random64()));
        wait_cycles(1);
      end
      drain();
      for (int i = 1; i < scratch.size(); i++) void'(issue(i % 8, OP_LOAD, scratch[i], 1));
      drain();
    end

    phase("link read against a link write of one row");
    for (int i = 1; i < scratch.size(); i++) begin
      group_begin();
      void'(issue(4, OP_LINK, scratch[i]));
      void'(issue(5, OP_LINK, scratch[i], 0, 8'h02, link_fields(0, 0, 1 + random_below(32))));
      group_end();
      wait_cycles(1);
    end
    drain();
    for (int i = 1; i < scratch.size(); i++) begin
      group_begin();
      void'(issue(6, OP_LINK, scratch[i]));
      void'(issue(7, OP_LINK, scratch[i], 0, 8'h01, link_fields(scratch[(i % (scratch.size() - 1)) + 1], 0, 0)));
      group_end();
      wait_cycles(1);
    end
    drain();

    phase("load and store from two ports to one lane");
    for (int i = 1; i < scratch.size(); i++) begin
      group_begin();
      void'(issue(i % 8, OP_LOAD, scratch[i], 2));
      void'(issue((i + 3) % 8, OP_STORE, scratch[i], 2, i % 2 ? 8'hFF : 8'h3C, random64()));
      group_end();
      wait_cycles(1);
    end
    drain();

    phase("side responses and load responses of each port take turns");
    serials.delete();
    for (int p = 0; p < 8; p++) begin
      serials.push_back(issue(p, OP_LOAD, scratch[1 + p % (scratch.size() - 1)], p % 4));
      for (int i = 0; i < 24; i++) void'(issue(p, 5 + i % 3, scratch[1]));
    end
    check_latency(serials, 12, "loads behind reserved operations");
    drain();
    serials.delete();
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 24; i++) void'(issue(p, OP_LOAD, scratch[1 + (i + p) % (scratch.size() - 1)], i % 4));
      serials.push_back(issue(p, 6, scratch[1]));
      for (int i = 0; i < 24; i++) void'(issue(p, OP_LOAD, scratch[1 + (i + p) % (scratch.size() - 1)], i % 4));
    end
    check_latency(serials, 24, "reserved operations among loads");
    drain();

    phase("allocates and transmits from every port take turns");
    serials.delete();
    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p < 8; p++) serials.push_back(issue(p, OP_ALLOCATE, 0));
    end
    check_latency(serials, 40, "allocates from eight ports");
    foreach (serials[i]) scratch.push_back(int'(result_data[serials[i]][9:0]));
    serials.delete();
    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p < 8; p++) serials.push_back(issue(p, OP_TRANSMIT, hcs_model::head_of(100 + p), 0, 0, 100 + p));
    end
    check_latency(serials, 40, "refused transmits from eight ports");
    drain();

    arbitration();
    same_row_pairs();
    egress_store_races();
    egress_ingress_races();

    phase("free the scratch segments");
    for (int i = 0; i < scratch.size(); i++) free_segment(i % 8, scratch[i]);
    drain(60);
    check_registers();
  endtask

  // Wait until every thread in the list is ready
  task automatic wait_ready(int threads [$]);
    longint last = 0;
    while (ingress_queue.size() != 0 || ingress_presenting) @(negedge clk);
    foreach (threads[i]) if (model.ready_at[threads[i]] > last) last = model.ready_at[threads[i]];
    while (cycle < last) @(negedge clk);
  endtask

  // Parity of single bytes at every position of every bank: a bad byte at the end of the count must fail the
  // header and the load, and bad bytes past the count must fail only the load
  task automatic parity_positions();
    int threads [$];
    for (int t = 0; t < 128; t++) threads.push_back(t);
    for (int round = 0; round < 2; round++) begin
      phase($sformatf("a bad byte at the end of the count, bytes %0d to %0d", 16 * round, 16 * round + 15));
      for (int t = 0; t < 128; t++) queue_header(t, '{16 * round + t / 8 + 1});
      wait_ready(threads);
      reg_write(REG_CONTROL, 1);
      for (int t = 0; t < 128; t++) begin
        int position = 16 * round + t / 8;
        void'(issue(t % 8, OP_STORE, hcs_model::head_of(t), position / 8, 8'(1 << (position % 8)), random64()));
      end
      drain();
      reg_write(REG_CONTROL, 0);
      for (int t = 0; t < 128; t++) begin
        void'(issue(t % 8, OP_LOAD, hcs_model::head_of(t), (16 * round + t / 8) / 8));
        void'(issue(t % 8, OP_TRANSMIT, hcs_model::head_of(t), 0, 0, t));
      end
      drain();
    end
    phase("bad bytes past the count, every count from 1 to 31");
    reg_write(REG_CONTROL, 1);
    for (int t = 0; t < 128; t++) queue_header(t, '{1 + 2 * (t / 8)});
    wait_ready(threads);
    reg_write(REG_CONTROL, 0);
    for (int t = 0; t < 128; t++) begin
      int count = 1 + 2 * (t / 8);
      for (int lane = 0; lane * 8 < count; lane++) begin
        logic [7:0] be = count >= lane * 8 + 8 ? 8'hFF : 8'((1 << (count - lane * 8)) - 1);
        void'(issue(t % 8, OP_STORE, hcs_model::head_of(t), lane, be, random64()));
      end
    end
    drain();
    for (int t = 0; t < 128; t++) begin
      void'(issue(t % 8, OP_LOAD, hcs_model::head_of(t), (1 + 2 * (t / 8)) / 8 % 4));
      void'(issue(t % 8, OP_TRANSMIT, hcs_model::head_of(t), 0, 0, t));
    end
    drain();
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);
  endtask

  // The allocator moves its core offer to ingress when every queue is empty, so a header never waits for a
  // segment that sits in the core offer
  task automatic core_offer_to_ingress();
    int held [$];
    int threads [$] = '{50};
    phase("ingress takes the last free segment from the core offer");
    exhaust(held);
    free_segment(0, held.pop_back());
    drain(60);
    check_free(model.free_estimate());
    queue_header(50, full_counts(5, 32));
    wait_ready(threads);
    check_free(model.free_estimate());
    free_segment(0, held.pop_back());
    drain(60);
    check_free(model.free_estimate());
    transmit_expect(1, 50, hcs_model::head_of(50), 0, 0);
    release_all(held);
    drain(200);
    check_free(model.free_estimate());
  endtask

  // Error handling of every kind named in the interface
  task automatic test_errors();
    int seg;
    int other;
    int loop_seg;
    int found;
    int by_bank [8];
    int pushed [$];
    int held [$];
    int chain [$];
    int counts [$];
    int serial;
    logic [63:0] result;
    bit perr;

    parity_positions();
    core_offer_to_ingress();

    phase("double transmit");
    send_header(20, '{32, 10});
    transmit_expect(0, 20, hcs_model::head_of(20), 0, 0);
    transmit_expect(1, 20, hcs_model::head_of(20), 0, 1);
    drain();

    phase("early transmit while receiving");
    queue_beat(21, 1, 0, '1);
    wait_cycles(40);
    transmit_expect(2, 21, hcs_model::head_of(21), 0, 1);
    queue_beat(21, 0, 1, 32'h00FF_FFFF);
    wait_cycles(40);
    transmit_expect(2, 21, hcs_model::head_of(21), 0, 0);
    drain();

    phase("idle transmit and idle discard");
    send_header(23, '{32});
    transmit_expect(3, 22, hcs_model::head_of(22), 0, 1);
    transmit_expect(3, 22, hcs_model::head_of(22), 64'h100, 1);
    transmit_expect(4, 23, hcs_model::head_of(23), 0, 0);
    drain();
    reg_check(REG_TRANSMITS_REFUSED);
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);

    phase("head linked to itself is cut at the chain limit");
    send_header(23, '{8});
    link_write(0, hcs_model::head_of(23), 8'h01, hcs_model::head_of(23), 0, 0);
    transmit_expect(0, 23, hcs_model::head_of(23), 0, 0);
    drain();
    reg_write(REG_CHAIN_LIMIT, 5);
    send_header(23, '{12});
    link_write(1, hcs_model::head_of(23), 8'h01, hcs_model::head_of(23), 0, 0);
    transmit_expect(1, 23, hcs_model::head_of(23), 0, 0);
    drain();
    reg_write(REG_CHAIN_LIMIT, 64);
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);

    phase("free segment linked to itself");
    allocate(2, loop_seg);
    for (int lane = 0; lane < 4; lane++) void'(issue(2, OP_STORE, loop_seg, lane, 8'hFF, random64()));
    link_write(2, loop_seg, 8'h03, loop_seg, 0, 8);
    send_header(24, '{32});
    link_write(2, hcs_model::head_of(24), 8'h01, loop_seg, 0, 0);
    transmit_expect(2, 24, hcs_model::head_of(24), 0, 0);
    drain(60);
    check_free(model.free_estimate());

    phase("loop through a freed segment");
    send_header(25, '{32, 12});
    link_next(3, hcs_model::head_of(25), seg);
    transmit_expect(3, 25, hcs_model::head_of(25), 0, 0);
    drain();
    send_header(26, '{20});
    link_write(3, hcs_model::head_of(26), 8'h01, seg, 0, 0);
    transmit_expect(3, 26, hcs_model::head_of(26), 0, 0);
    drain(60);
    check_free(model.free_estimate());
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);

    phase("illegal link counts");
    allocate(4, seg);
    link_write(4, seg, 8'h03, 0, 1, 8);
    link_write(4, seg, 8'h02, 0, 0, 0);
    link_write(5, seg, 8'h02, 0, 0, 33);
    link_write(6, seg, 8'h03, hcs_model::head_of(3), 0, 40);
    link_write(7, seg, 8'h03, hcs_model::head_of(3), 0, 63);
    link_next(0, seg, other);
    held.push_back(seg);

    phase("reserved operations");
    for (int op = 5; op < 8; op++) begin
      serial = issue(op, op, seg, 1, 8'hFF, random64());
      wait_result(serial);
    end
    drain();
    reg_check(REG_RESERVED_OPS);
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);

    phase("illegal byte valids");
    queue_beat(27, 1, 0, 32'h0000_FF00);
    queue_beat(27, 0, 0, 32'h0000_0000);
    queue_beat(27, 0, 1, 32'h0000_000F);
    drain();
    wait_cycles(40);
    transmit_expect(0, 27, hcs_model::head_of(27), 0, 0);
    drain();

    phase("orphan beats");
    queue_beat(28, 0, 0, '1);
    queue_beat(28, 0, 1, '1);
    drain();
    reg_check(REG_INGRESS_SEGMENTS);
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);

    phase("parity inject on stores and ingress");
    reg_write(REG_CONTROL, 1);
    void'(issue(1, OP_STORE, seg, 0, 8'hFF, random64()));
    void'(issue(1, OP_STORE, seg, 1, 8'h01, random64()));
    void'(issue(1, OP_LOAD, seg, 0));
    void'(issue(1, OP_LOAD, seg, 1));
    send_header(29, '{32, 16});
    reg_write(REG_CONTROL, 0);
    void'(issue(2, OP_LOAD, hcs_model::head_of(29), 3));
    transmit_expect(2, 29, hcs_model::head_of(29), 0, 0);
    drain();
    void'(issue(1, OP_STORE, seg, 0, 8'hFF, random64()));
    void'(issue(1, OP_LOAD, seg, 0));
    drain();
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);

    phase("egress parity checked only within the count");
    allocate(5, other);
    reg_write(REG_CONTROL, 1);
    for (int lane = 1; lane < 4; lane++) void'(issue(5, OP_STORE, other, lane, 8'hFF, random64()));
    drain();
    reg_write(REG_CONTROL, 0);
    void'(issue(5, OP_STORE, other, 0, 8'hFF, random64()));
    link_write(5, other, 8'h03, 0, 1, 8);
    send_header(30, '{32});
    link_write(6, hcs_model::head_of(30), 8'h01, other, 0, 0);
    transmit_expect(6, 30, hcs_model::head_of(30), 0, 0);
    drain(60);
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);
    release_all(held);
    drain(60);
    check_free(model.free_estimate());

    phase("egress parity within the count in every bank");
    by_bank = '{8{0}};
    found = 0;
    while (found < 8) begin
      allocate(found % 8, seg);
      if (by_bank[bank_of(seg)] == 0) begin
        by_bank[bank_of(seg)] = seg + 1;
        found++;
      end else begin
        held.push_back(seg);
      end
    end
    for (int b = 0; b < 8; b++) begin
      int thread = 80 + b;
      seg = by_bank[b] - 1;
      reg_write(REG_CONTROL, 1);
      void'(issue(b, OP_STORE, seg, 3, 8'hFF, random64()));
      void'(issue(b, OP_STORE, seg, 1, 8'hF0, random64()));
      drain();
      reg_write(REG_CONTROL, 0);
      void'(issue(b, OP_STORE, seg, 0, 8'hFF, random64()));
      void'(issue(b, OP_STORE, seg, 1, 8'h0F, random64()));
      link_write(b, seg, 8'h03, 0, 1, 12);
      send_header(thread, '{1 + 3 * b});
      link_write(b, hcs_model::head_of(thread), 8'h01, seg, 0, 0);
      transmit_expect(b, thread, hcs_model::head_of(thread), 0, 0);
    end
    drain(60);
    phase("egress parity error inside the count in every bank");
    for (int b = 0; b < 8; b++) begin
      int thread = 88 + b;
      reg_write(REG_CONTROL, 1);
      queue_beat(thread, 1, 0, '1);
      queue_beat(thread, 0, 1, 32'h0000_0001);
      drain();
      reg_write(REG_CONTROL, 0);
      wait_cycles(40);
      void'(issue(b, OP_STORE, hcs_model::head_of(thread), 0, 8'hFF, random64()));
      void'(issue(b, OP_STORE, hcs_model::head_of(thread), 1, 8'hFF, random64()));
      void'(issue(b, OP_STORE, hcs_model::head_of(thread), 2, 8'hFF, random64()));
      void'(issue(b, OP_STORE, hcs_model::head_of(thread), 3, 8'h7F, random64()));
      drain();
      transmit_expect(b, thread, hcs_model::head_of(thread), 0, 0);
    end
    drain(60);
    reg_check(REG_ERROR_STATUS);
    reg_write(REG_ERROR_STATUS, '1);
    release_all(held);
    drain(60);

    phase("pool exhaustion with ingress and core allocates together");
    for (int t = 32; t < 48; t++) queue_header(t, full_counts(8, 32));
    exhaust(held);
    $display("[%0d] %s: cores hold %0d segments, ingress %0d beats queued", cycle, test_name, held.size(),
             ingress_queue.size());
    for (int i = 0; i < 64; i++) chain.push_back(held.pop_back());
    release_all(chain);
    drain();
    wait_cycles(40);
    for (int t = 32; t < 48; t++) begin
      seg = hcs_model::head_of(t);
      for (int i = 0; i < 7; i++) link_next(t % 8, seg, seg);
    end
    check_free(model.free_estimate());
    for (int t = 32; t < 48; t++) void'(issue(t % 8, OP_TRANSMIT, hcs_model::head_of(t), 0, 0, t));
    release_all(held);
    drain(200);
    check_free(model.free_estimate());
    reg_write(REG_ERROR_STATUS, '1);

    phase("double free of a segment waiting in the allocator queue");
    exhaust(held);
    fill_offers(held);
    seg = held.pop_back();
    free_segment(1, seg);
    wait_cycles(20);
    transmit(1, 0, seg, 64'h200, perr);
    drain(60);
    reg_check(REG_ERROR_STATUS);
    exhaust(held);
    $display("[%0d] %s: cores hold %0d segments after the double free", cycle, test_name, held.size());

    phase("double free of every index a bank has pushed");
    fill_offers(held);
    by_bank = '{8{0}};
    for (int i = held.size() - 1; i >= 0; i--) begin
      if (by_bank[bank_of(held[i])] < 4) begin
        by_bank[bank_of(held[i])]++;
        pushed.push_back(held[i]);
        held.delete(i);
      end
    end
    foreach (pushed[i]) begin
      link_write(i % 8, pushed[i], 8'h01, 0, 1, 0);
      void'(issue(i % 8, OP_TRANSMIT, pushed[i], 0, 0, 64'h200));
    end
    drain(60);
    foreach (pushed[i]) void'(issue(i % 8, OP_TRANSMIT, pushed[i], 0, 0, 64'h200));
    drain(60);
    reg_check(REG_ERROR_STATUS);
    exhaust(held);
    $display("[%0d] %s: cores hold %0d segments after the double frees", cycle, test_name, held.size());
    release_all(held);
    drain(200);
    check_free(model.free_estimate());
    reg_write(REG_ERROR_STATUS, '1);
    check_registers();
  endtask

  // Pulse or hold the core reset pin, aligned to the falling edge
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    apb_presetn = 0;
    repeat (cycles) @(negedge pclk);
    apb_presetn = 1;
  endtask

  // Cut a transfer with an APB reset pin low at one edge only, offset edges after its setup edge, and start the
  // next transfer at once. The master shares the pin, so it drops the bus when the pin falls and drives the next
  // setup phase when it rises, for edge b. Edges of the cut transfer count from its setup edge, those of the next
  // from b, and -1 stands for no completion.
  task automatic apb_cut(int offset, bit cut_write, int cut_address, logic [31:0] cut_wdata, bit next_write,
                         int next_address, logic [31:0] next_wdata, output int cut_edge,
                         output logic [31:0] cut_rdata, output bit cut_slverr, output int next_edge,
                         output logic [31:0] next_rdata, output bit next_slverr);
    int since_release = 0;
    cut_edge = -1;
    cut_rdata = '0;
    cut_slverr = 0;
    next_edge = -1;
    next_rdata = '0;
    next_slverr = 0;

    // Set up the transfer to be cut
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= cut_write;
    apb_paddr <= cut_address[11:0];
    apb_pwdata <= cut_wdata;
    @(posedge pclk);
    apb_penable <= 1;

    // Run its access phase up to the edge before the reset
    for (int edge_index = 1; edge_index < offset; edge_index++) begin
      @(negedge pclk);
      if (cut_edge < 0 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
        cut_edge = edge_index;
        cut_rdata = apb_prdata;
        cut_slverr = apb_pslverr;
      end
      @(posedge pclk);
      if (cut_edge == edge_index) begin
        apb_psel <= 0;
        apb_penable <= 0;
      end
    end

    // Pulse the pin for edge a alone
    @(negedge pclk);
    apb_presetn = 0;
    apb_psel <= 0;
    apb_penable <= 0;
    @(negedge pclk);
    apb_presetn = 1;

    // Set up the next transfer for edge b
    apb_psel <= 1;
    apb_pwrite <= next_write;
    apb_paddr <= next_address[11:0];
    apb_pwdata <= next_wdata;
    @(posedge pclk);
    apb_penable <= 1;

    // Wait for its completion
    while (next_edge < 0 && since_release < 400) begin
      @(negedge pclk);
      since_release++;
      if (apb_pready === 1'b1) begin
        next_edge = since_release;
        next_rdata = apb_prdata;
        next_slverr = apb_pslverr;
      end
    end
    @(posedge pclk);
    apb_psel <= 0;
    apb_penable <= 0;

    // Idle past the bridge's reset whatever the outcome, so that an early completion cannot spill into the next case
    while (since_release < 2 * APB_REOPEN_EDGE) begin
      @(posedge pclk);
      since_release++;
    end
  endtask

  // Check that the first transfer after a cut one waits out the bridge's reset and returns its own answer
  function automatic void check_after_cut(string what, int next_edge, logic [31:0] rdata, bit slverr,
                                          logic [31:0] expected, logic [31:0] mask, bit expect_error);
    if (next_edge < 0) begin
      error($sformatf("%s: no pready by edge b+400", what));
    end else if (next_edge < APB_REOPEN_EDGE || slverr != expect_error || ((rdata ^ expected) & mask) != 0) begin
      error($sformatf("%s: pready 1 at edge b+%0d with prdata %h pslverr %0d, expected %spslverr %0d from b+%0d",
                      what, next_edge, rdata, slverr, mask != 0 ? $sformatf("prdata %h (mask %h) ", expected, mask) : "",
                      expect_error, APB_REOPEN_EDGE));
    end
  endfunction

  // One-edge APB resets at every offset from a setup edge, each followed by a transfer from the first edge after it
  task automatic apb_cut_sweep();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] cut_rdata;
    logic [31:0] next_rdata;
    logic [31:0] limit;
    logic [31:0] credits;
    bit expect_error;
    bit slverr;
    bit completed;
    bit cut_slverr;
    bit next_slverr;
    int cut_edge [3];
    int next_edge [3];
    string what;

    for (int offset = 1; offset <= APB_CUT_OFFSETS; offset++) begin

      // Read CHAIN_LIMIT after a cut read of ID
      what = $sformatf("read of CHAIN_LIMIT after a read of ID cut %0d edges after its setup edge", offset);
      model.register_read(REG_CHAIN_LIMIT, expected, mask, expect_error);
      apb_cut(offset, 0, REG_ID, '0, 0, REG_CHAIN_LIMIT, '0, cut_edge[0], cut_rdata, cut_slverr,
              next_edge[0], next_rdata, next_slverr);
      if (cut_edge[0] >= 0 && (cut_slverr || cut_rdata != ID_VALUE)) begin
        error($sformatf("%s: the read of ID completed at edge %0d with prdata %h pslverr %0d", what,
                        cut_edge[0], cut_rdata, cut_slverr));
      end
      check_after_cut(what, next_edge[0], next_rdata, next_slverr, expected, mask, expect_error);

      // Write CHAIN_LIMIT after a cut read of ID, then read it back
      limit = 32'h100 + offset;
      what = $sformatf("write of CHAIN_LIMIT after a read of ID cut %0d edges after its setup edge", offset);
      apb_cut(offset, 0, REG_ID, '0, 1, REG_CHAIN_LIMIT, limit, cut_edge[1], cut_rdata, cut_slverr,
              next_edge[1], next_rdata, next_slverr);
      if (cut_edge[1] >= 0 && (cut_slverr || cut_rdata != ID_VALUE)) begin
        error($sformatf("%s: the read of ID completed at edge %0d with prdata %h pslverr %0d", what,
                        cut_edge[1], cut_rdata, cut_slverr));
      end
      check_after_cut(what, next_edge[1], next_rdata, next_slverr, '0, '0, 0);
      apb_access(0, REG_CHAIN_LIMIT, '0, value, slverr, completed);
      if (slverr || value != limit) begin
        error($sformatf("%s: CHAIN_LIMIT reads %h (pslverr %0d), expected %h", what, value, slverr, limit));
      end
      model.chain_limit = value[9:0];

      // Read CHAIN_LIMIT after a cut write of EGRESS_CREDITS, which takes effect whole or not at all
      credits = 16 - offset;
      what = $sformatf("read of CHAIN_LIMIT after a write of EGRESS_CREDITS cut %0d edges after its setup edge", offset);
      model.register_read(REG_CHAIN_LIMIT, expected, mask, expect_error);
      apb_cut(offset, 1, REG_EGRESS_CREDITS, credits, 0, REG_CHAIN_LIMIT, '0, cut_edge[2], cut_rdata, cut_slverr,
              next_edge[2], next_rdata, next_slverr);
      check_after_cut(what, next_edge[2], next_rdata, next_slverr, expected, mask, expect_error);
      if (cut_edge[2] >= 0 && cut_slverr) error($sformatf("%s: the write completed at edge %0d with pslverr", what, cut_edge[2]));
      apb_access(0, REG_EGRESS_CREDITS, '0, value, slverr, completed);
      if (slverr || (value != credits && (cut_edge[2] >= 0 || value != model.egress_credits))) begin
        error($sformatf("%s: EGRESS_CREDITS reads %h (pslverr %0d), expected %h%s", what, value, slverr, credits,
                        cut_edge[2] >= 0 ? "" : $sformatf(" or %h", model.egress_credits)));
      end
      model.egress_credits = value[6:0];
      deparser_capacity = value[6:0];
      reg_write(REG_EGRESS_CREDITS, 16);

      // Report the completion edges
      $display("[%0d] %s: reset %0d edges after setup, cut transfers done at %0d, %0d and %0d, next at b+%0d, b+%0d and b+%0d",
               cycle, test_name, offset, cut_edge[0], cut_edge[1], cut_edge[2], next_edge[0], next_edge[1], next_edge[2]);
    end
    reg_write(REG_CHAIN_LIMIT, 64);
  endtask

  // Core pool of the reset run: heads of threads 64 to 127, which ingress never uses
  function automatic void head_pool();
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 8; b++) begin
        pool[p][b].delete();
        pool[p][b].push_back(b * 128 + 8 + p);
      end
    end
  endfunction

  task automatic wait_egress_holding(int beats);
    int waited = 0;
    while (deparser_count < beats) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fatal($sformatf("egress holds %0d beats, waited for %0d", deparser_count, beats));
    end
  endtask

  // Each reset alone in mid-traffic, and the first access after it
  task automatic test_resets();
    logic [31:0] value;
    bit slverr;
    bit completed;
    int resets_before;

    phase("traffic on the heads of threads 64 to 127");
    head_pool();
    start_threads(64);
    traffic = TRAFFIC_RESET;
    drain_mode = DRAIN_PROMPT;
    traffic_core = 1;
    traffic_ingress = 1;
    wait_cycles(300);

    phase("core reset pulse of one clock edge");
    resets_before = core_resets;
    core_reset(1);
    wait_cycles(60);
    if (core_resets != resets_before + 1) error("one-edge reset pulse did not reset the core domain");
    wait_cycles(300);

    phase("long core reset with APB accesses during it");
    fork
      core_reset(200);
      begin
        wait_cycles(60);
        apb_access(0, REG_ID, '0, value, slverr, completed);
        if (!slverr || value != 0) error($sformatf("APB read during core reset: pslverr %0d data %h", slverr, value));
        apb_access(1, REG_CONTROL, 1, value, slverr, completed);
        if (!slverr) error("APB write during core reset completed without pslverr");
      end
    join
    wait_cycles(300);
    reg_check(REG_CONTROL);
    reg_check(REG_ID);

    phase("APB reset alone in the middle of a write");
    fork
      begin
        apb_access(1, REG_CHAIN_LIMIT, 32'h155, value, slverr, completed);
        if (completed) $display("[%0d] %s: the write completed before the APB reset", cycle, test_name);
      end
      begin
        repeat (3) @(posedge pclk);
        apb_abort = 1;
        apb_reset(4);
      end
    join
    apb_abort = 0;
    apb_access(0, REG_CHAIN_LIMIT, '0, value, slverr, completed);
    if (slverr || (value != 64 && value != 32'h155)) begin
      error($sformatf("CHAIN_LIMIT after an APB reset mid-write is %h (pslverr %0d), expected 040 or 155", value, slverr));
    end
    model.chain_limit = value[9:0];
    reg_write(REG_CHAIN_LIMIT, 64);
    if (core_resets != resets_before + 2) error("APB reset disturbed the core domain");
    wait_cycles(200);

    phase("APB reset pulse of one pclk edge");
    apb_reset(1);
    reg_check(REG_ID);
    reg_check(REG_CHAIN_LIMIT);

    phase("core reset while the deparser owes credits");
    drain_mode = DRAIN_HOLD;
    wait_egress_holding(8);
    core_reset(20);
    wait_cycles(400);
    if (deparser_count != 16) error($sformatf("after a core reset egress sent %0d beats into a full hold, expected 16", deparser_count));
    drain_mode = DRAIN_PROMPT;
    wait_cycles(300);
    $display("[%0d] %s: after %0d core resets, %0d core ports and ingress %0d times took a transfer in their first ready cycle",
             cycle, test_name, core_resets - 1, first_accesses, ingress_first_accesses);
    if (first_accesses != 8 * (core_resets - 1) || ingress_first_accesses != core_resets - 1) begin
      error("some port had no transfer waiting in its first ready cycle after a reset");
    end

    phase("drain");
    traffic_core = 0;
    traffic_ingress = 0;
    drain();
    traffic = TRAFFIC_NONE;
    check_registers();

    // Egress is idle from here, so EGRESS_CREDITS can be written
    phase("one-edge APB resets that cut a transfer, each followed at once by the next");
    apb_cut_sweep();
    check_registers();
  endtask

  // Register map, access types and the counters
  task automatic test_apb();
    logic [31:0] value;
    bit slverr;
    bit completed;
    int seg;
    int unmapped [$] = '{32'h030, 32'h034, 32'h100, 32'h7FC, 32'hFFC};

    phase("reset values");
    check_registers();

    phase("read and write");
    reg_write(REG_CONTROL, 1);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_check(REG_CONTROL);
    reg_write(REG_CHAIN_LIMIT, 32'hFFFF_F3FF);
    reg_check(REG_CHAIN_LIMIT);
    reg_write(REG_CHAIN_LIMIT, 64);
    reg_write(REG_EGRESS_CREDITS, 32'hFFFF_FF8C);
    reg_check(REG_EGRESS_CREDITS);
    reg_write(REG_EGRESS_CREDITS, 16);
    reg_check(REG_EGRESS_CREDITS);

    phase("writes to read-only registers are ignored");
    for (int address = REG_FREE_COUNT; address <= REG_TRANSMITS_REFUSED; address += 4) reg_write(address, 32'h5A5A_5A5A);
    reg_write(REG_ID, 0);
    check_registers();

    phase("unmapped addresses");
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], '1);
    end

    phase("error status bits set and cleared one at a time");
    queue_beat(40, 1, 1, 32'h0000_00F0);
    queue_beat(41, 0, 1, '1);
    void'(issue(0, 6, 0));
    void'(issue(1, OP_LINK, hcs_model::head_of(42), 0, 8'h02, link_fields(0, 0, 0)));
    void'(issue(2, OP_TRANSMIT, hcs_model::head_of(43), 0, 0, 43));
    drain();
    reg_check(REG_ERROR_STATUS);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reg_write(REG_ERROR_STATUS, 32'd1 << bit_index);
      reg_check(REG_ERROR_STATUS);
    end

    phase("egress credits from the register");
    reg_write(REG_EGRESS_CREDITS, 4);
    drain_mode = DRAIN_HOLD;
    send_header(44, full_counts(10, 32));
    transmit_expect(0, 44, hcs_model::head_of(44), 0, 0);
    wait_cycles(200);
    if (deparser_count != 4) error($sformatf("egress sent %0d beats on 4 credits", deparser_count));
    drain_mode = DRAIN_PROMPT;
    drain();
    reg_write(REG_EGRESS_CREDITS, 16);

    phase("counters against the model under traffic");
    for (int t = 50; t < 66; t++) queue_header(t, full_counts(1 + t % 8, 1 + t));
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 40; i++) void'(issue(p, i % 2 ? OP_LOAD : OP_STORE, p * 128 + 12 + (i / 2) % 4, i % 4, 8'hFF, random64()));
    end
    reg_read(REG_CORE_REQUESTS, value);
    drain();
    wait_cycles(40);
    for (int t = 50; t < 66; t++) void'(issue(t % 8, OP_TRANSMIT, hcs_model::head_of(t), 0, 0, t));
    drain();
    check_registers();

    phase("chain limit of 0 means 1024");
    reg_write(REG_CHAIN_LIMIT, 0);
    reg_check(REG_CHAIN_LIMIT);
    send_header(70, '{1});
    link_write(0, hcs_model::head_of(70), 8'h01, hcs_model::head_of(70), 0, 0);
    transmit_expect(0, 70, hcs_model::head_of(70), 0, 0);
    drain();
    reg_write(REG_CHAIN_LIMIT, 64);
    check_registers();
  endtask

  // Random mix of everything with egress and ingress gaps
  task automatic test_stress();
    build_pool(2);
    phase("random traffic with gaps");
    start_threads(120);
    traffic = TRAFFIC_STRESS;
    full_beats = 0;
    ingress_gaps = 1;
    drain_mode = DRAIN_RANDOM;
    traffic_core = 1;
    traffic_ingress = 1;
    wait_cycles(1200);
    phase("egress held to fill the staging buffer");
    drain_mode = DRAIN_HOLD;
    wait_cycles(300);
    drain_mode = DRAIN_RANDOM;
    wait_cycles(600);
    phase("every port on bank 3 with egress idle, bounding each wait");
    traffic_ingress = 0;
    while (transmit_thread.size() != 0 || expected_headers() != 0 || ingress_presenting || ingress_queue.size() != 0) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    largest_latency[0] = 0;
    hot_bank = 3;
    wait_cycles(400);
    hot_bank = -1;
    $display("[%0d] %s: bank requests waited at most %0d cycles", cycle, test_name, largest_latency[0]);
    if (largest_latency[0] > 100) error($sformatf("a bank request waited %0d cycles on one busy bank", largest_latency[0]));
    traffic_ingress = 1;
    phase("full speed without gaps");
    ingress_gaps = 0;
    drain_mode = DRAIN_PROMPT;
    wait_cycles(800);
    $display("[%0d] %s: deparser held up to %0d beats", cycle, test_name, deparser_peak);
    phase("drain");
    traffic_core = 0;
    traffic_ingress = 0;
    drain();
    traffic = TRAFFIC_NONE;
    check_registers();
  endtask

  // Case files from tests/cases
  int case_names [string];
  int case_lists [string][$];
  int bound_serial [$];
  int bound_cycles [$];
  string bound_where [$];

  function automatic string_queue_t split(string line);
    string_queue_t tokens;
    string token = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (token != "") tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(c)};
      end
    end
    if (token != "") tokens.push_back(token);
    return tokens;
  endfunction

  function automatic logic [63:0] case_number(string token);
    logic [63:0] value = '0;
    if (token == "random") return random64();
    if (token.len() > 2 && token.substr(0, 1) == "0x") void'($sscanf(token.substr(2, token.len() - 1), "%h", value));
    else void'($sscanf(token, "%d", value));
    return value;
  endfunction

  // A segment operand is a name bound earlier, head:T for thread T's head, or a number
  function automatic int case_segment(string token);
    if (case_names.exists(token)) return case_names[token];
    if (token.len() > 5 && token.substr(0, 4) == "head:") return hcs_model::head_of(int'(case_number(token.substr(5, token.len() - 1))));
    return int'(case_number(token));
  endfunction

  // Issue the request that the tokens describe and return its serial number, or 0 for another command
  function automatic int case_request(string_queue_t t);
    int port;
    if (t.size() < 3) return 0;
    if (t[0] == "pause" && !grouping) return 0;
    port = int'(case_number(t[1]));
    case (t[0])
      "load": return issue(port, OP_LOAD, case_segment(t[2]), int'(case_number(t[3])));
      "store": return issue(port, OP_STORE, case_segment(t[2]), int'(case_number(t[3])), 8'(case_number(t[4])), case_number(t[5]));
      "linkr": return issue(port, OP_LINK, case_segment(t[2]));
      "linkw": return issue(port, OP_LINK, case_segment(t[2]), 0, 8'(case_number(t[3])),
                            link_fields(case_segment(t[4]), 1'(case_number(t[5])), int'(case_number(t[6]))));
      "xmit": begin
        logic [63:0] flags = '0;
        if (t.size() > 4 && t[4] == "discard") flags = 64'h100;
        if (t.size() > 4 && t[4] == "free") flags = 64'h200;
        return issue(port, OP_TRANSMIT, case_segment(t[3]), 0, 0, flags | case_number(t[2]));
      end
      "op": return issue(port, int'(case_number(t[2])), case_segment(t[3]), 1, 8'hFF, random64());
      "pause": return issue(port, OP_PAUSE, 0, int'(case_number(t[2])));
      default: return 0;
    endcase
  endfunction

  // Add one part of a ';' line to the group: a request, a request repeated by a final *N, or a beat
  function automatic void case_group_part(string_queue_t parts, ref beat_t beats [$], input string where);
    int repeat_count = 1;
    string last;
    if (parts.size() == 0) fatal({where, ": empty part"});
    if (parts[0] == "beat") begin
      beat_t beat;
      if (parts.size() < 5) fatal({where, ": beat needs THREAD FIRST LAST VALID"});
      beat.data = random256();
      beat.thread = int'(case_number(parts[1]));
      beat.first = 1'(case_number(parts[2]));
      beat.last = 1'(case_number(parts[3]));
      beat.valid = 32'(case_number(parts[4]));
      beats.push_back(beat);
      return;
    end
    last = parts[parts.size() - 1];
    if (last.len() > 1 && last[0] == "*") begin
      repeat_count = int'(case_number(last.substr(1, last.len() - 1)));
      void'(parts.pop_back());
    end
    repeat (repeat_count) begin
      if (case_request(parts) == 0) fatal({where, ": not a request"});
    end
  endfunction

  // Check the response bounds set by within
  task automatic check_bounds();
    while (bound_serial.size() > 0) begin
      int serial = bound_serial.pop_front();
      int bound = bound_cycles.pop_front();
      string where = bound_where.pop_front();
      wait_result(serial);
      $display("[%0d] %s: %s: answered in %0d cycles, at most %0d allowed", cycle, test_name, where,
               result_latency[serial], bound);
      if (result_latency[serial] > bound) begin
        error($sformatf("%s: answered in %0d cycles, more than %0d", where, result_latency[serial], bound));
      end
    end
  endtask

  // Run one case file
  task automatic run_case(string path);
    int file;
    string line;
    string_queue_t t;
    string_queue_t parts;
    int line_number = 0;
    int errors_before = error_count;
    int serial;
    file = $fopen(path, "r");
    if (file == 0) fatal($sformatf("cannot open case file %s", path));
    case_names.delete();
    case_lists.delete();
    bound_serial.delete();
    bound_cycles.delete();
    bound_where.delete();
    phase($sformatf("case %s", path));
    core_reset(1);
    wait_cycles(8);
    wait_ports_ready();
    drain_mode = DRAIN_PROMPT;
    while ($fgets(line, file) > 0) begin
      line_number++;
      t = split(line);
      if (t.size() == 0) continue;

      // Requests joined by ';' go out in one cycle
      if (t.size() > 1 && line.len() > 0) begin
        bit grouped = 0;
        foreach (t[i]) if (t[i] == ";") grouped = 1;
        if (grouped) begin
          beat_t beats [$];
          string where = $sformatf("%s:%0d", path, line_number);
          group_begin();
          parts.delete();
          foreach (t[i]) begin
            if (t[i] == ";") begin
              case_group_part(parts, beats, where);
              parts.delete();
            end else begin
              parts.push_back(t[i]);
            end
          end
          case_group_part(parts, beats, where);
          group_end(beats);
          wait_cycles(1);
          continue;
        end
      end

      case (t[0])
        "name": phase({"  ", line.substr(5, line.len() - 2)});
        "wait": begin
          drain(t.size() > 1 ? int'(case_number(t[1])) : 30);
          check_bounds();
        end
        "within": begin
          bound_serial.push_back(last_issued[int'(case_number(t[1]))]);
          bound_cycles.push_back(int'(case_number(t[2])));
          bound_where.push_back($sformatf("%s:%0d", path, line_number));
        end
        "idle": wait_cycles(int'(case_number(t[1])));
        "reset": begin
          core_reset(t.size() > 1 ? int'(case_number(t[1])) : 1);
          wait_cycles(8);
          wait_ports_ready();
        end
        "credits": drain_mode = t[1] == "hold" ? DRAIN_HOLD : t[1] == "random" ? DRAIN_RANDOM :
                                t[1] == "slow" ? DRAIN_SLOW : DRAIN_PROMPT;
        "ingress": begin
          int_queue_t counts;
          for (int i = 2; i < t.size(); i++) counts.push_back(int'(case_number(t[i])));
          send_header(int'(case_number(t[1])), counts);
        end
        "beat": queue_beat(int'(case_number(t[1])), 1'(case_number(t[2])), 1'(case_number(t[3])), 32'(case_number(t[4])));
        "head": case_names[t[1]] = hcs_model::head_of(int'(case_number(t[2])));
        "alloc": begin
          int seg;
          allocate(t.size() > 2 ? int'(case_number(t[2])) : 0, seg);
          case_names[t[1]] = seg;
        end
        "next": begin
          int next;
          link_next(int'(case_number(t[2])), case_segment(t[3]), next);
          case_names[t[1]] = next;
        end
        "exhaust": begin
          int held [$];
          exhaust(held);
          case_lists[t[1]] = held;
        end
        "take": case_names[t[2]] = case_lists[t[1]].pop_back();
        "fill": begin
          int held [$] = case_lists[t[1]];
          fill_offers(held);
          case_lists[t[1]] = held;
        end
        "release": begin
          int held [$] = case_lists[t[1]];
          release_all(held);
          case_lists[t[1]] = held;
        end
        "write": reg_write(int'(case_number(t[1])), 32'(case_number(t[2])));
        "read": reg_check(int'(case_number(t[1])));
        "check": check_registers();
        "free": check_free(model.free_estimate());
        "race": model.race_begin(case_segment(t[1]));
        "unrace": model.race_end(case_segment(t[1]));
        "egress": begin
          if (deparser_count != int'(case_number(t[1]))) begin
            error($sformatf("%s:%0d: deparser holds %0d beats, expected %0d", path, line_number, deparser_count,
                            case_number(t[1])));
          end
        end
        default: begin
          serial = case_request(t);
          if (serial == 0) fatal($sformatf("%s:%0d: unknown command %s", path, line_number, t[0]));
          if (t[0] == "xmit" || t[0] == "op") wait_result(serial);
        end
      endcase
    end
    $fclose(file);
    drain();
    check_bounds();
    check_registers();
    $display("[%0d] %s: case %s %s", cycle, test_name, path, error_count == errors_before ? "passed" : "FAILED");
  endtask

  // Every case named in tests/cases/index, or the one named by +case
  task automatic test_cases();
    int file;
    string line;
    string_queue_t t;
    string only;
    int count = 0;
    if ($value$plusargs("case=%s", only)) begin
      run_case({"tests/cases/", only});
      return;
    end
    file = $fopen("tests/cases/index", "r");
    if (file == 0) fatal("cannot open tests/cases/index");
    while ($fgets(line, file) > 0) begin
      t = split(line);
      if (t.size() == 0) continue;
      run_case({"tests/cases/", t[0]});
      count++;
    end
    $fclose(file);
    if (count == 0) error("tests/cases/index names no case");
  endtask

  // Keep the design's assertions off until the power-on core reset has run. Random and all-ones starts leave the
  // reset synchronizers and stretchers at any value, so a disable iff on the top's reset is not trusted before then.
  // eg_reset falls two edges after the top's reset and one after the banks' reset.
  initial begin
    $assertoff;
    @(posedge rst_n);
    do @(negedge clk); while (eg_reset !== 1'b0);
    $asserton;
    phase("design assertions on");
  end

  // Reset both domains, run the test named by +test, and give the verdict
  initial begin
    int seed = 1;
    model = new();
    for (int p = 0; p < 8; p++) begin
      presenting[p] = 0;
      port_pause[p] = 0;
      next_tag[p] = 0;
      last_issued[p] = 0;
      ready_seen_after_reset[p] = 0;
      req_valid[p] = 0;
      req_op[p] = '0;
      req_seg[p] = '0;
      req_lane[p] = '0;
      req_data[p] = '0;
      req_be[p] = '0;
      req_tag[p] = '0;
      for (int t = 0; t < 256; t++) outstanding_busy[p][t] = 0;
      for (int b = 0; b < 8; b++) begin
        load_latency[p][b] = -1;
        ack_latency[p][b] = -1;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    $display("[0] %s: seed %0d, clock period %.3f ns", test_name, seed, period_ns);

    // Hold both resets, then release them
    rst_n = 0;
    apb_presetn = 0;
    repeat (20) @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    apb_presetn = 1;
    wait_ports_ready();
    phase("out of reset");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "long": test_long();
      "directed": test_directed();
      "errors": test_errors();
      "resets": test_resets();
      "apb": test_apb();
      "stress": test_stress();
      "cases": test_cases();
      default: fatal({"unknown test ", test_name});
    endcase

    drain();
    $display("[%0d] %s: largest latency %0d cycles for bank requests, %0d for others, %0d for transmits", cycle,
             test_name, largest_latency[0], largest_latency[1], largest_latency[2]);
    $display("[%0d] %s: %0d responses, %0d egress bytes and %0d eg_err flags checked in %0d headers, %0d errors",
             cycle, test_name, checked_responses, checked_bytes, checked_err, headers_received, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
