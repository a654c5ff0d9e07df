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

  // Select the returning bank
  // Only one bank returns a segment in a cycle, so the selected words are ORed.
  logic [SEGMENT_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (BANK_MASK[b]) begin
        selected = selected | (rd_data[b*SEGMENT_W +: SEGMENT_W] & {SEGMENT_W{rd_valid[b]}});
      end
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
