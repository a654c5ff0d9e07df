// Four-state reset check
`timescale 1ps / 100fs

`define CORE_PORT(n) \
  logic cp``n``_req_valid = 1'b0; \
  wire cp``n``_req_ready; \
  logic [2:0] cp``n``_req_op = '0; \
  logic [9:0] cp``n``_req_seg = '0; \
  logic [1:0] cp``n``_req_lane = '0; \
  logic [63:0] cp``n``_req_data = '0; \
  logic [7:0] cp``n``_req_be = '0; \
  logic [7:0] cp``n``_req_tag = '0; \
  wire cp``n``_rsp_valid; \
  wire [7:0] cp``n``_rsp_tag; \
  wire [63:0] cp``n``_rsp_data; \
  wire cp``n``_rsp_perr;

module hcs_fourstate_tb;

  localparam real CLK_HALF = 470.5;
  localparam real PCLK_HALF = 5000.0;
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_PCLK_CYCLES = 12;
  localparam int CHECK_CYCLES = 256;
  localparam int SCAN_PORTS = 105;
  localparam int CONTROL_COUNT = 23;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  // Ingress and egress
  logic ig_valid = 1'b0;
  wire ig_ready;
  logic [255:0] ig_data = '0;
  logic [31:0] ig_bv = '0;
  logic [6:0] ig_thread = '0;
  logic ig_first = 1'b0;
  logic ig_last = 1'b0;
  wire eg_valid;
  wire [255:0] eg_data;
  wire eg_last;
  wire [5:0] eg_bytes;
  wire [6:0] eg_thread;
  wire eg_err;
  logic eg_credit = 1'b0;
  wire eg_reset;

  // Core ports
  `CORE_PORT(0)
  `CORE_PORT(1)
  `CORE_PORT(2)
  `CORE_PORT(3)
  `CORE_PORT(4)
  `CORE_PORT(5)
  `CORE_PORT(6)
  `CORE_PORT(7)
`undef CORE_PORT

  // APB and scan
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  hcs_top dut (.*);

  // Control outputs frame every transfer, while data, tags, byte counts and perr matter only under their valid
  wire [CONTROL_COUNT-1:0] control = {
    ig_ready, eg_valid, eg_last, eg_err, eg_reset, apb_pready, apb_pslverr,
    cp0_req_ready, cp1_req_ready, cp2_req_ready, cp3_req_ready,
    cp4_req_ready, cp5_req_ready, cp6_req_ready, cp7_req_ready,
    cp0_rsp_valid, cp1_rsp_valid, cp2_rsp_valid, cp3_rsp_valid,
    cp4_rsp_valid, cp5_rsp_valid, cp6_rsp_valid, cp7_rsp_valid
  };

  string control_name [CONTROL_COUNT];

  initial begin
    control_name[22] = "ig_ready";
    control_name[21] = "eg_valid";
    control_name[20] = "eg_last";
    control_name[19] = "eg_err";
    control_name[18] = "eg_reset";
    control_name[17] = "apb_pready";
    control_name[16] = "apb_pslverr";
    for (int p = 0; p < 8; p++) begin
      control_name[15 - p] = $sformatf("cp%0d_req_ready", p);
      control_name[7 - p] = $sformatf("cp%0d_rsp_valid", p);
    end
  end

  // Count unknown bits of a data output
  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  logic [CONTROL_COUNT-1:0] reported = '0;
  int unknown_samples = 0;
  int response_unknown;

  initial begin
    $display("fourstate: resets low for %0d clk cycles, every input held at 0, scan_en 0", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);

    // Release both resets together
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("fourstate: resets released at %.1f ns", $realtime / 1000.0);

    // Wait out both stretched resets
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    $display("fourstate: checking %0d control outputs for %0d clk cycles from %.1f ns", CONTROL_COUNT, CHECK_CYCLES,
             $realtime / 1000.0);

    // Sample every control output once a cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknown_samples++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("fourstate: %s is %b at %.1f ns, cycle %0d of the check", control_name[i], control[i],
                     $realtime / 1000.0, cycle);
          end
        end
      end
      @(negedge clk);
    end

    // Note the data outputs left unknown
    response_unknown = 0;
    response_unknown += unknown_bits(cp0_rsp_data, 64) + unknown_bits(cp1_rsp_data, 64);
    response_unknown += unknown_bits(cp2_rsp_data, 64) + unknown_bits(cp3_rsp_data, 64);
    response_unknown += unknown_bits(cp4_rsp_data, 64) + unknown_bits(cp5_rsp_data, 64);
    response_unknown += unknown_bits(cp6_rsp_data, 64) + unknown_bits(cp7_rsp_data, 64);
    $display("fourstate: unknown data bits at the end: eg_data %0d, cpN_rsp_data %0d, apb_prdata %0d",
             unknown_bits(eg_data, 256), response_unknown, unknown_bits(apb_prdata, 32));

    if (reported == '0) begin
      $display("fourstate: PASS, %0d control outputs known for %0d cycles after reset", CONTROL_COUNT, CHECK_CYCLES);
      $finish;
    end
    $display("fourstate: FAIL, %0d of %0d control outputs unknown after reset (%0d samples)", $countones(reported),
             CONTROL_COUNT, unknown_samples);
    $fatal(1, "fourstate: control outputs unknown after reset");
  end

endmodule
