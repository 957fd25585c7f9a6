// Four-state reset bench

`timescale 1ps / 1ps

module marina_csum_xprop_tb;

  localparam int OUTPUTS = 13;
  localparam int CHECK_CYCLES = 400;
  localparam int LITE_FIRST = 5;
  localparam int LITE_OUTPUTS = 8;

  // Power-on forms: rst_n low from the third clk edge, or with s_axil_aresetn from the first
  localparam int POWER_ON_CORE_LATE = 1;
  localparam int POWER_ON_JOINT = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  logic tx_axis_tready;
  logic rx_axis_tready;
  logic [63:0] tx_res_data;
  logic tx_res_valid;
  logic [63:0] rx_res_data;
  logic rx_res_valid;
  logic s_axil_aclk;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic [19:0] scan_out;

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int failed;
  int rises;
  logic previous_lite;

  int power_on;
  int reset_edge;
  int both_low;
  int watch_from;
  logic previous_aclk;
  int reset_samples;
  int reset_bad [OUTPUTS];
  int first_reset_bad [OUTPUTS];
  int ready_edges;
  int ready_bad [OUTPUTS];
  logic ready_high [OUTPUTS];
  int unknown_aclk_edges;

  // Run the 941 ps core clock
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  // Hold every input at 0
  marina_csum dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_axis_tdata  (512'd0),
    .tx_axis_tkeep  (64'd0),
    .tx_axis_tuser  (128'd0),
    .tx_axis_tlast  (1'b0),
    .tx_axis_tvalid (1'b0),
    .tx_axis_tready (tx_axis_tready),
    .rx_axis_tdata  (512'd0),
    .rx_axis_tkeep  (64'd0),
    .rx_axis_tuser  (128'd0),
    .rx_axis_tlast  (1'b0),
    .rx_axis_tvalid (1'b0),
    .rx_axis_tready (rx_axis_tready),
    .tx_res_data    (tx_res_data),
    .tx_res_valid   (tx_res_valid),
    .tx_res_ready   (1'b0),
    .rx_res_data    (rx_res_data),
    .rx_res_valid   (rx_res_valid),
    .rx_res_ready   (1'b0),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  function automatic string output_name(int index);
    case (index)
      0: return "tx_axis_tready";
      1: return "rx_axis_tready";
      2: return "tx_res_valid";
      3: return "rx_res_valid";
      4: return "s_axil_aclk";
      5: return "s_axil_awready";
      6: return "s_axil_wready";
      7: return "s_axil_bvalid";
      8: return "s_axil_bresp";
      9: return "s_axil_arready";
      10: return "s_axil_rvalid";
      11: return "s_axil_rresp";
      default: return "s_axil_rdata";
    endcase
  endfunction

  function automatic logic output_unknown(int index);
    case (index)
      0: return $isunknown(tx_axis_tready);
      1: return $isunknown(rx_axis_tready);
      2: return $isunknown(tx_res_valid);
      3: return $isunknown(rx_res_valid);
      4: return $isunknown(s_axil_aclk);
      5: return $isunknown(s_axil_awready);
      6: return $isunknown(s_axil_wready);
      7: return $isunknown(s_axil_bvalid);
      8: return $isunknown(s_axil_bresp);
      9: return $isunknown(s_axil_arready);
      10: return $isunknown(s_axil_rvalid);
      11: return $isunknown(s_axil_rresp);
      default: return $isunknown(s_axil_rdata);
    endcase
  endfunction

  // Any bit that is not a known 0
  function automatic logic output_not_low(int index);
    case (index)
      5: return s_axil_awready !== 1'b0;
      6: return s_axil_wready !== 1'b0;
      7: return s_axil_bvalid !== 1'b0;
      8: return s_axil_bresp !== 2'b00;
      9: return s_axil_arready !== 1'b0;
      10: return s_axil_rvalid !== 1'b0;
      11: return s_axil_rresp !== 2'b00;
      12: return s_axil_rdata !== 32'd0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_ready(int index);
    return index == 5 || index == 6 || index == 9;
  endfunction

  // Sample the AXI4-Lite outputs from the first s_axil_aclk edge in reset
  // An s_axil_aclk edge counts only where the clock goes from a known 0 to a
  // known 1. Before the first joint reset the divider's phase is unknown here,
  // so the watch then starts at the third clk edge with both resets low.
  task automatic sample_in_reset();
    logic rise;
    reset_edge++;
    rise = previous_aclk === 1'b0 && s_axil_aclk === 1'b1;
    previous_aclk = s_axil_aclk;
    both_low = (rst_n === 1'b0 && s_axil_aresetn === 1'b0) ? both_low + 1 : 0;
    if (watch_from < 0 && s_axil_aresetn === 1'b0 && (rise || both_low >= 3)) begin
      watch_from = reset_edge;
      $display("xprop: AXI4-Lite outputs sampled from clk edge %0d, where %0s, X, Z or 1 fails", reset_edge,
               rise ? "s_axil_aclk rises with s_axil_aresetn low" : "both resets have been low for 3 edges");
      $display("xprop: s_axil_aclk unknown after %0d of the %0d clk edges before, none of them an s_axil_aclk edge",
               unknown_aclk_edges, reset_edge - 1);
    end else if (watch_from < 0 && $isunknown(s_axil_aclk)) begin
      unknown_aclk_edges++;
    end
    if (watch_from < 0 || s_axil_aresetn !== 1'b0)
      return;
    reset_samples++;
    for (int index = LITE_FIRST; index < LITE_FIRST + LITE_OUTPUTS; index++) begin
      if (output_not_low(index)) begin
        reset_bad[index]++;
        if (first_reset_bad[index] < 0) begin
          first_reset_bad[index] = reset_edge;
        end
      end
    end
  endtask

  // Note s_axil_aclk before the first clk edge
  initial begin
    #100 previous_aclk = s_axil_aclk;
  end

  initial begin
    // Pick the power-on form before the first clk edge
    power_on = POWER_ON_JOINT;
    void'($value$plusargs("power_on=%d", power_on));
    if (power_on == POWER_ON_CORE_LATE) begin
      rst_n = 1'b1;
    end else begin
      power_on = POWER_ON_JOINT;
    end

    reset_edge = 0;
    both_low = 0;
    watch_from = -1;
    unknown_aclk_edges = 0;
    reset_samples = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      reset_bad[index] = 0;
      first_reset_bad[index] = -1;
      ready_bad[index] = 0;
    end

    // Hold rst_n high for the first two clk edges in the late form
    if (power_on == POWER_ON_CORE_LATE) begin
      $display("xprop: s_axil_aresetn low and rst_n high, every register unknown");
      repeat (2) begin
        @(negedge clk);
        sample_in_reset();
      end
      rst_n = 1'b0;
      $display("xprop: rst_n low from the third clk edge");
    end else begin
      $display("xprop: both resets low, every register unknown");
    end

    // Hold both resets, rst_n for its minimum of 8 clk cycles
    repeat (8) begin
      @(negedge clk);
      sample_in_reset();
    end
    rst_n = 1'b1;
    $display("xprop: rst_n released at %0t ps", $time);

    // Keep s_axil_aresetn low for 4 s_axil_aclk cycles after that
    rises = 0;
    previous_lite = s_axil_aclk;
    for (int cycle = 0; cycle < 64 && rises < 4; cycle++) begin
      @(negedge clk);
      sample_in_reset();
      if (previous_lite === 1'b0 && s_axil_aclk === 1'b1) begin
        rises++;
      end
      previous_lite = s_axil_aclk;
    end

    // Release it anyway if the divided clock does not run, so that every
    // output is still sampled and reported
    if (rises < 4) begin
      $display("xprop: s_axil_aclk rose %0d times in 64 clk cycles after rst_n", rises);
    end
    s_axil_aresetn = 1'b1;
    $display("xprop: s_axil_aresetn released at %0t ps, AXI4-Lite outputs sampled at %0d clk edges before",
             $time, reset_samples);

    // Sample the readies at the first two s_axil_aclk edges after the release
    // Each edge sees the readies of the clk cycle before it, and counts only
    // where s_axil_aclk is seen to go from 0 to 1.
    ready_edges = 0;
    previous_lite = s_axil_aclk;
    for (int cycle = 0; cycle < 16 && ready_edges < 2; cycle++) begin
      for (int index = LITE_FIRST; index < LITE_FIRST + LITE_OUTPUTS; index++) begin
        ready_high[index] = is_ready(index) && output_not_low(index);
      end
      @(negedge clk);
      if (previous_lite === 1'b0 && s_axil_aclk === 1'b1) begin
        ready_edges++;
        for (int index = LITE_FIRST; index < LITE_FIRST + LITE_OUTPUTS; index++) begin
          if (ready_high[index]) begin
            ready_bad[index]++;
          end
        end
      end
      previous_lite = s_axil_aclk;
    end
    $display("xprop: readies sampled at %0d s_axil_aclk edges after the release", ready_edges);

    // Sample every output between clock edges
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_unknown(index)) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end

    // Report the AXI4-Lite outputs in and just after the reset
    failed = 0;
    if (ready_edges < 2) begin
      failed++;
      $display("xprop: s_axil_aclk: FAIL, %0d edges in 16 clk cycles after s_axil_aresetn rose", ready_edges);
    end
    for (int index = LITE_FIRST; index < LITE_FIRST + LITE_OUTPUTS; index++) begin
      if (reset_bad[index]) begin
        failed++;
        $display("xprop: %0s: FAIL in the power-on reset, X, Z or 1 at %0d of %0d clk edges, first at edge %0d",
                 output_name(index), reset_bad[index], reset_samples, first_reset_bad[index]);
      end else begin
        $display("xprop: %0s: PASS in the power-on reset", output_name(index));
      end
      if (ready_bad[index]) begin
        failed++;
        $display("xprop: %0s: FAIL, X, Z or 1 at %0d of the first two s_axil_aclk edges after s_axil_aresetn rose",
                 output_name(index), ready_bad[index]);
      end
    end

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        failed++;
        $display("xprop: %0s: FAIL, X or Z in %0d of %0d cycles, first in cycle %0d",
                 output_name(index), unknown[index], CHECK_CYCLES, first_unknown[index]);
      end else begin
        $display("xprop: %0s: PASS", output_name(index));
      end
    end
    if (failed) begin
      $fatal(1, "xprop: FAIL, %0d checks of %0d outputs", failed, OUTPUTS);
    end
    $display("xprop: PASS, %0d outputs over %0d cycles", OUTPUTS, CHECK_CYCLES);
    $finish;
  end

endmodule
