// Egress byte packer
module hcs_egress_packer
  import hcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Staging read port
  input  logic                   read_valid,
  input  logic [SEGMENT_W-1:0]   read_data,
  input  logic [COUNT_W-1:0]     read_count,
  input  logic                   read_last,
  input  logic                   read_err,
  input  logic [THREAD_W-1:0]    read_thread,
  output logic                   read_take,

  // Egress stream
  output logic                   eg_valid,
  output logic [SEGMENT_W-1:0]   eg_data,
  output logic                   eg_last,
  output logic [COUNT_W-1:0]     eg_bytes,
  output logic [THREAD_W-1:0]    eg_thread,
  output logic                   eg_err,
  input  logic                   eg_credit,
  input  logic [6:0]             cfg_egress_credits,
  input  logic                   cfg_egress_credits_write,
  output logic                   ev_packet
);

  localparam int FILL_W = $clog2(SEGMENT_BYTES);
  localparam int CREDIT_W = 8;
  localparam int SLOT_W = SEGMENT_W + COUNT_W + 2 + THREAD_W;

  // Segment taken from staging
  logic segment_valid;
  logic [SEGMENT_W-1:0] segment_data;
  logic [COUNT_W-1:0] segment_count;
  logic segment_last;
  logic segment_err;
  logic [THREAD_W-1:0] segment_thread;

  // Accumulator, credits and the second beat of a split segment
  logic [SEGMENT_W-1:0] accumulator;
  logic [FILL_W-1:0] fill;
  logic split;
  logic split_err;
  logic credit_return;
  logic [CREDIT_W-1:0] credits;
  logic credit_available;

  // Step results
  logic [COUNT_W:0] total;
  logic [SEGMENT_W-1:0] rotated;
  logic [SEGMENT_W-1:0] window_low;
  logic advance;
  logic step;
  logic beat;
  logic beat_last;
  logic [COUNT_W-1:0] beat_bytes;
  logic accumulator_load;
  logic accumulator_wrap;
  logic [FILL_W-1:0] fill_next;
  logic split_next;

  // Rotate the segment up to the fill position
  // The rotation uses one-hot selects in steps of 1, 4 and 16 bytes, which maps onto AND-OR cells instead of chained muxes.
  logic [3:0] select_low;
  logic [3:0] select_middle;
  logic [SEGMENT_W-1:0] rotate_low;
  logic [SEGMENT_W-1:0] rotate_middle;
  logic [SEGMENT_W-1:0] rotate_high;

  function automatic logic [SEGMENT_W-1:0] rotate_bytes(logic [SEGMENT_W-1:0] value, int bytes);
    logic [2*SEGMENT_W-1:0] doubled;
    doubled = {value, value};
    return doubled[SEGMENT_W - 8 * bytes +: SEGMENT_W];
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      select_low[k] = fill[1:0] == 2'(k);
      select_middle[k] = fill[3:2] == 2'(k);
    end
    rotate_low = '0;
    rotate_middle = '0;
    for (int k = 0; k < 4; k++) begin
      rotate_low = rotate_low | (rotate_bytes(segment_data, k) & {SEGMENT_W{select_low[k]}});
    end
    for (int k = 0; k < 4; k++) begin
      rotate_middle = rotate_middle | (rotate_bytes(rotate_low, 4 * k) & {SEGMENT_W{select_middle[k]}});
    end
    rotate_high = rotate_bytes(rotate_middle, 16);
  end

  assign rotated = fill[4] ? rotate_high : rotate_middle;

  // Keep the accumulated bytes below the fill position
  logic [SEGMENT_BYTES-1:0] below_fill;

  always_comb begin
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      below_fill[i] = FILL_W'(i) < fill;
      window_low[i*8 +: 8] = below_fill[i] ? accumulator[i*8 +: 8] : rotated[i*8 +: 8];
    end
  end

  assign total = (COUNT_W+1)'(fill) + (COUNT_W+1)'(segment_count);

  // Advance only with a credit in hand
  // Waiting for a credit even on a step without a beat keeps the byte count out of the staging take, and so out of the walker's reservation path.
  assign advance = credit_available && (split || segment_valid);
  assign step = advance && !split;

  // Decide this cycle's beat
  always_comb begin
    beat = 1'b0;
    beat_last = 1'b0;
    beat_bytes = COUNT_W'(SEGMENT_BYTES);
    accumulator_load = 1'b0;
    accumulator_wrap = 1'b0;
    fill_next = fill;
    split_next = split;
    if (split) begin
      beat = 1'b1;
      beat_last = 1'b1;
      beat_bytes = COUNT_W'(fill);
      fill_next = '0;
      split_next = 1'b0;
    end else begin
      accumulator_load = 1'b1;
      fill_next = total[FILL_W-1:0];
      if (segment_last && total <= (COUNT_W+1)'(SEGMENT_BYTES)) begin
        beat = 1'b1;
        beat_last = 1'b1;
        beat_bytes = total[COUNT_W-1:0];
        accumulator_load = 1'b0;
        fill_next = '0;
      end else if (total >= (COUNT_W+1)'(SEGMENT_BYTES)) begin
        beat = 1'b1;
        accumulator_wrap = 1'b1;
        split_next = segment_last;
      end
    end
  end

  // Segment slot
  // The slot empties at every step, a split segment included, because its second beat needs only the accumulator.
  logic [SLOT_W-1:0] slot;
  logic slot_clk;

  assign read_take = !segment_valid || step;

  hcs_clock_gate u_slot_gate (
    .clk    (clk),
    .enable (read_valid && read_take),
    .scan_en(scan_en),
    .gclk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= {read_data, read_count, read_last, read_err, read_thread};
  end

  assign {segment_data, segment_count, segment_last, segment_err, segment_thread} = slot;

  // Accumulator, loaded byte by byte
  // A byte below the fill position keeps its value unless the segment wraps into a new beat, so no merge is needed at the input.
  for (genvar i = 0; i < SEGMENT_BYTES; i++) begin : g_accumulator
    logic byte_clk;

    hcs_clock_gate u_byte_gate (
      .clk    (clk),
      .enable (step && accumulator_load && (accumulator_wrap || !below_fill[i])),
      .scan_en(scan_en),
      .gclk   (byte_clk)
    );

    logic [7:0] held;

    always_ff @(posedge byte_clk) begin
      held <= rotated[i*8 +: 8];
    end

    assign accumulator[i*8 +: 8] = held;
  end

  // Count credits for both outcomes of the beat
  // The beat depends on the byte count's sum, so it only selects between counts and
  // zero checks that the credit registers already decided.
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_spent;
  logic credit_spent;

  assign credits_kept = credits + CREDIT_W'(credit_return);
  assign credits_spent = credits_kept - CREDIT_W'(1);
  assign credit_spent = advance && beat;

  // Packer state and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
      fill <= '0;
      split <= 1'b0;
      credit_return <= 1'b0;
      credits <= CREDIT_W'(DEFAULT_EGRESS_CREDITS);
      credit_available <= 1'b1;
    end else begin
      if (read_take) begin
        segment_valid <= read_valid;
      end
      if (advance) begin
        fill <= fill_next;
        split <= split_next;
      end
      credit_return <= eg_credit;
      if (cfg_egress_credits_write) begin
        credits <= CREDIT_W'(cfg_egress_credits);
        credit_available <= cfg_egress_credits != '0;
      end else if (credit_spent) begin
        credits <= credits_spent;
        credit_available <= credits_spent != '0;
      end else begin
        credits <= credits_kept;
        credit_available <= credits_kept != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      split_err <= segment_err;
    end
  end

  // Egress output register
  logic output_clk;

  hcs_clock_gate u_output_gate (
    .clk    (clk),
    .enable (advance && beat),
    .scan_en(scan_en),
    .gclk   (output_clk)
  );

  // Bytes above the count of a last beat are undefined, so the split beat also takes the merged window
  always_ff @(posedge output_clk) begin
    eg_data <= window_low;
    eg_bytes <= beat_bytes;
    if (!split) begin
      eg_thread <= segment_thread;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
      eg_last <= 1'b0;
      eg_err <= 1'b0;
    end else begin
      eg_valid <= advance && beat;
      eg_last <= advance && beat && beat_last;
      eg_err <= advance && beat && beat_last && (split ? split_err : segment_err);
    end
  end

  assign ev_packet = eg_valid && eg_last;

endmodule
