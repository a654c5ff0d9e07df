// Egress read data gather
module hcs_egress_gather
  import hcs_pkg::*;
#(
  parameter logic [BANKS-1:0] BANK_MASK = '1
)
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic [BANKS-1:0]              rd_valid,
  input  logic [BANKS*SEGMENT_W-1:0]    rd_data,
  output logic [SEGMENT_W-1:0]          data
);

  localparam int COLUMNS = BANKS / 2;

  logic [SEGMENT_W-1:0] column_data [COLUMNS];
  logic [SEGMENT_W-1:0] selected;

  // Gather each bank column
  // Only one bank returns a segment in a cycle, so the selected words are ORed. A column's
  // two banks face each other across the spine, and the kept column word lets placement
  // merge them beside the column, so that one 256-bit bus leaves it instead of two.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    if (BANK_MASK[c] || BANK_MASK[c + COLUMNS]) begin : g_used
      (* keep *) logic [SEGMENT_W-1:0] word;

      assign word = (rd_data[c*SEGMENT_W +: SEGMENT_W] & {SEGMENT_W{rd_valid[c] && BANK_MASK[c]}})
                  | (rd_data[(c + COLUMNS)*SEGMENT_W +: SEGMENT_W]
                     & {SEGMENT_W{rd_valid[c + COLUMNS] && BANK_MASK[c + COLUMNS]}});
      assign column_data[c] = word;
    end else begin : g_unused
      assign column_data[c] = '0;
    end
  end

  // Merge the columns
  always_comb begin
    selected = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      selected = selected | column_data[c];
    end
  end

  // Register the gathered data
  logic data_clk;

  hcs_clock_gate u_data_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= selected;
  end

endmodule
