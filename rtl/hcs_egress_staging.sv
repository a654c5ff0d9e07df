// Egress staging buffer
module hcs_egress_staging
  import hcs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Entry reservation
  output logic [$clog2(STAGING_ENTRIES)-1:0] free_entry,
  output logic                        free_some,
  output logic                        free_several,
  input  logic                        reserve,
  input  logic [$clog2(STAGING_ENTRIES):0] reserve_sequence,

  // Segment write from the return register
  input  logic                        write_valid,
  input  logic [$clog2(STAGING_ENTRIES)-1:0] write_entry,
  input  logic [SEGMENT_W-1:0]        write_data,
  input  logic [COUNT_W-1:0]          write_count,
  input  logic                        write_last,
  input  logic                        write_err,
  input  logic [THREAD_W-1:0]         write_thread,

  // Order links
  input  logic                        link_valid,
  input  logic [$clog2(STAGING_ENTRIES)-1:0] link_entry,
  input  logic                        end_link_valid,
  input  logic [$clog2(STAGING_ENTRIES)-1:0] end_link_entry,
  input  logic [$clog2(STAGING_ENTRIES)-1:0] end_link_next,

  // Packer read port
  output logic                        read_valid,
  output logic [SEGMENT_W-1:0]        read_data,
  output logic [COUNT_W-1:0]          read_count,
  output logic                        read_last,
  output logic                        read_err,
  output logic [THREAD_W-1:0]         read_thread,
  input  logic                        read_take
);

  localparam int ENTRIES = STAGING_ENTRIES;
  localparam int ENTRY_INDEX_W = $clog2(ENTRIES);
  localparam int SEQUENCE_W = ENTRY_INDEX_W + 1;
  localparam int FIELDS_W = SEGMENT_W + COUNT_W + 2 + THREAD_W;

  logic [ENTRY_INDEX_W-1:0] free_list [ENTRIES];
  logic [ENTRY_INDEX_W-1:0] free_head;
  logic [ENTRY_INDEX_W-1:0] free_tail;
  logic [ENTRIES-1:0] free_level;
  logic free_up;
  logic free_down;
  logic free_up_late;
  logic free_down_late;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] linked;
  logic [ENTRY_INDEX_W-1:0] link [ENTRIES];
  logic [FIELDS_W-1:0] fields [ENTRIES];
  logic [ENTRY_INDEX_W-1:0] pointer;
  logic pointer_valid;
  logic [ENTRIES-1:0] pointer_select;
  logic [SEQUENCE_W-1:0] packer_sequence;
  logic [FIELDS_W-1:0] read_fields;
  logic current_linked;
  logic [ENTRY_INDEX_W-1:0] current_link;
  logic consume;
  logic next_known;
  logic [ENTRY_INDEX_W-1:0] next_pointer;

  // Reservation applied one cycle late
  logic applied_reserve;
  logic [ENTRY_INDEX_W-1:0] applied_entry;
  logic [SEQUENCE_W-1:0] applied_sequence;
  logic applied_link;
  logic [ENTRY_INDEX_W-1:0] applied_link_entry;
  logic applied_end_link;
  logic [ENTRY_INDEX_W-1:0] applied_end_entry;
  logic [ENTRY_INDEX_W-1:0] applied_end_next;
  logic direct;

  // Registered segment write
  logic stored_valid;
  logic [ENTRY_INDEX_W-1:0] stored_entry;
  logic [FIELDS_W-1:0] stored_fields;
  logic stored_clk;

  // Count free entries
  // The count is a thermometer code (bit k set while more than k entries are free) that takes each step one cycle late, so the reservation drives two flops only.
  assign free_up = consume && !reserve;
  assign free_down = reserve && !consume;
  assign free_some = free_up_late || (free_down_late ? free_level[1] : free_level[0]);
  assign free_several = free_up_late ? free_level[0] : (free_down_late ? free_level[2] : free_level[1]);

  // Take the oldest free entry
  assign free_entry = free_list[free_head];

  // Free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= '0;
      free_level <= '1;
      free_up_late <= 1'b0;
      free_down_late <= 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        free_list[e] <= ENTRY_INDEX_W'(e);
      end
    end else begin
      if (reserve) begin
        free_head <= free_head == ENTRY_INDEX_W'(ENTRIES - 1) ? '0 : free_head + 1'b1;
      end
      if (consume) begin
        free_list[free_tail] <= pointer;
        free_tail <= free_tail == ENTRY_INDEX_W'(ENTRIES - 1) ? '0 : free_tail + 1'b1;
      end
      free_up_late <= free_up;
      free_down_late <= free_down;
      if (free_up_late) begin
        free_level <= {free_level[ENTRIES-2:0], 1'b1};
      end else if (free_down_late) begin
        free_level <= {1'b0, free_level[ENTRIES-1:1]};
      end
    end
  end

  // Register the reservation and its links
  // Links and the packer position follow the walker's choice one cycle later, which keeps the choice out of the position path.
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_reserve <= 1'b0;
      applied_link <= 1'b0;
      applied_end_link <= 1'b0;
    end else begin
      applied_reserve <= reserve;
      applied_link <= link_valid;
      applied_end_link <= end_link_valid;
    end
  end

  always_ff @(posedge clk) begin
    applied_entry <= free_entry;
    applied_sequence <= reserve_sequence;
    applied_link_entry <= link_entry;
    applied_end_entry <= end_link_entry;
    applied_end_next <= end_link_next;
  end

  // Register the segment write
  // The entry clock gates take their enables from this register. Decoded from the walker's return register in the
  // same cycle, the enables arrived 240 ps after the gates' clock, which runs ahead of the flops' by the depth of each
  // gate's own tree (run r021, after the clock tree). The write reaches its entry one cycle later; it still follows
  // the entry's reservation, which is applied one cycle after the walker's choice.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= write_valid;
    end
  end

  hcs_clock_gate u_stored_gate (.clk(clk), .enable(write_valid), .scan_en(scan_en), .gclk(stored_clk));

  always_ff @(posedge stored_clk) begin
    stored_entry <= write_entry;
    stored_fields <= {write_data, write_count, write_last, write_err, write_thread};
  end

  // Start the packer on a reserved entry of its own chain while it waits
  assign direct = applied_reserve && !pointer_valid && applied_sequence == packer_sequence;

  // Read the entry at the packer position
  always_comb begin
    read_fields = '0;
    current_linked = 1'b0;
    current_link = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_fields = read_fields | (fields[e] & {FIELDS_W{pointer_select[e]}});
      current_linked = current_linked | (pointer_select[e] && linked[e]);
      current_link = current_link | (link[e] & {ENTRY_INDEX_W{pointer_select[e]}});
    end
  end

  assign {read_data, read_count, read_last, read_err, read_thread} = read_fields;
  assign consume = read_valid && read_take;

  // Follow the link, including one applied in this cycle
  always_comb begin
    next_known = 1'b1;
    next_pointer = current_link;
    if (!current_linked) begin
      if (applied_link && applied_link_entry == pointer) begin
        next_pointer = applied_entry;
      end else if (applied_end_link && applied_end_entry == pointer) begin
        next_pointer = applied_end_next;
      end else begin
        next_known = 1'b0;
      end
    end
  end

  // Track whether the entry at the packer position is filled
  // A register copy keeps the wide select out of the release path into the walker.
  logic next_filled;
  logic write_next;
  logic write_current;

  assign write_next = stored_valid && stored_entry == next_pointer;
  assign write_current = stored_valid && stored_entry == pointer;
  assign next_filled = (filled[next_pointer] && !(applied_reserve && applied_entry == next_pointer)) || write_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (consume) begin
      read_valid <= next_known && next_filled;
    end else if (direct) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_valid || (pointer_valid && write_current);
    end
  end

  // Packer position and chain sequence
  // The one-hot copy of the position selects the read port, which keeps the read off a wide decoder.
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_valid <= 1'b0;
      pointer_select <= '0;
      packer_sequence <= '0;
    end else begin
      if (consume) begin
        pointer_valid <= next_known;
        pointer <= next_pointer;
        pointer_select <= next_known ? ENTRIES'(1) << next_pointer : '0;
        if (read_last) begin
          packer_sequence <= packer_sequence + 1'b1;
        end
      end else if (direct) begin
        pointer_valid <= 1'b1;
        pointer <= applied_entry;
        pointer_select <= ENTRIES'(1) << applied_entry;
      end
    end
  end

  // Entry states
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      linked <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (stored_valid && stored_entry == ENTRY_INDEX_W'(e)) begin
          filled[e] <= 1'b1;
        end
        if ((applied_link && !direct && applied_link_entry == ENTRY_INDEX_W'(e)) || (applied_end_link && applied_end_entry == ENTRY_INDEX_W'(e))) begin
          linked[e] <= 1'b1;
        end

        // Clear a newly reserved entry
        if (applied_reserve && applied_entry == ENTRY_INDEX_W'(e)) begin
          filled[e] <= 1'b0;
          linked[e] <= 1'b0;
        end
      end
    end
  end

  // Order links
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (applied_link && applied_link_entry == ENTRY_INDEX_W'(e)) begin
        link[e] <= applied_entry;
      end else if (applied_end_link && applied_end_entry == ENTRY_INDEX_W'(e)) begin
        link[e] <= applied_end_next;
      end
    end
  end

  // Entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    hcs_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (stored_valid && stored_entry == ENTRY_INDEX_W'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [FIELDS_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= stored_fields;
    end

    assign fields[e] = entry;
  end

endmodule
