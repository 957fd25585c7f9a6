// Marina-CSUM top level

module marina_csum (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] tx_axis_tdata,
  input  logic [63:0]  tx_axis_tkeep,
  input  logic [127:0] tx_axis_tuser,
  input  logic         tx_axis_tlast,
  input  logic         tx_axis_tvalid,
  output logic         tx_axis_tready,

  input  logic [511:0] rx_axis_tdata,
  input  logic [63:0]  rx_axis_tkeep,
  input  logic [127:0] rx_axis_tuser,
  input  logic         rx_axis_tlast,
  input  logic         rx_axis_tvalid,
  output logic         rx_axis_tready,

  output logic [63:0]  tx_res_data,
  output logic         tx_res_valid,
  input  logic         tx_res_ready,

  output logic [63:0]  rx_res_data,
  output logic         rx_res_valid,
  input  logic         rx_res_ready,

  output logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int ENGINES = 4;
  localparam int STORE   = 2;

  // Reset copies
  localparam int RESET_ENGINE   = 0;
  localparam int RESET_DATAPATH = 4;
  localparam int RESET_TX       = 5;
  localparam int RESET_RX       = 6;
  localparam int RESET_LITE     = 7;

  logic         reset_stage_q;
  logic [7:0]   reset_copy_q;
  logic         lite_reset_synced;

  logic         clk_lite;
  logic         phase;
  logic         divider_clear;
  logic         csum_enable;
  logic         crc_enable;

  logic [1:0]   head_valid;
  logic [1:0]   head_first;
  logic [1:0]   head_last;
  logic [1:0]   head_owned;
  logic [1:0]   head_owner [2];
  logic [1:0]   head_reorder_ok;
  logic [511:0] head_data [2];
  logic [6:0]   head_count [2];
  logic [116:0] head_desc [2];
  logic [1:0]   grant;
  logic [3:0]   grant_engine [2];
  logic [STORE+1:0]   engine_select [4];
  logic [2*STORE-1:0] store_write [4];
  logic         tx_retire;
  logic         rx_retire;

  logic [3:0]   in_valid;
  logic [3:0]   in_first;
  logic [3:0]   in_last;
  logic [6:0]   in_count [ENGINES];
  logic [511:0] in_data [ENGINES];
  logic [116:0] in_desc [ENGINES];
  logic [3:0]   slot_free;
  logic [3:0]   desc_free;
  logic [3:0]   res_valid;
  logic [63:0]  res_data [ENGINES];
  logic [3:0]   res_port;
  logic [7:0]   res_index [ENGINES];
  logic [3:0]   res_ready;
  logic [3:0]   tx_hold_ready;
  logic [3:0]   rx_hold_ready;
  logic [3:0]   seed_valid;
  logic [7:0]   seed_row;
  logic [63:0]  seed_data;
  logic [3:0]   seed_ready;
  logic [3:0]   tx_events;
  logic [3:0]   rx_events;

  // Register the core reset
  // The handshake registers at the ports take rst_n directly. Every other
  // core register takes a copy two cycles later, one per destination so
  // that each copy sits beside its loads.
  always_ff @(posedge clk) begin
    reset_stage_q <= rst_n;
  end

  // Keep each copy a register of its own
  // Synthesis merged the copies of one 8-bit register into a single flop,
  // whose wire to the east column missed setup by 445 ps after placement.
  for (genvar copy = 0; copy < 8; copy++) begin : g_reset_copy
    (* keep *) always_ff @(posedge clk) begin
      reset_copy_q[copy] <= reset_stage_q;
    end
  end

  // Synchronize the AXI4-Lite reset for the divider
  // It is taken on clk because clk_lite has no defined phase until the divider
  // has been cleared once. The port follows s_axil_aclk, which lags clk by the
  // divider and its tree, so it is treated as asynchronous to clk here.
  csum_sync u_lite_reset_sync (
    .clk      (clk),
    .data_in  (s_axil_aresetn),
    .data_out (lite_reset_synced)
  );

  // Divide the core clock
  assign divider_clear = ~reset_stage_q & ~lite_reset_synced;

  csum_clock_divider u_clock_divider (
    .clk       (clk),
    .clear     (divider_clear),
    .scan_mode (scan_mode),
    .clk_lite  (clk_lite),
    .phase     (phase)
  );

  assign s_axil_aclk = clk_lite;

  // Ingress ports
  csum_ingress #(.PORT(1'b0)) u_tx_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (reset_copy_q[RESET_DATAPATH]),
    .scan_en         (scan_en),
    .axis_tdata      (tx_axis_tdata),
    .axis_tkeep      (tx_axis_tkeep),
    .axis_tuser      (tx_axis_tuser),
    .axis_tlast      (tx_axis_tlast),
    .axis_tvalid     (tx_axis_tvalid),
    .axis_tready     (tx_axis_tready),
    .csum_enable     (csum_enable),
    .crc_enable      (crc_enable),
    .head_valid      (head_valid[0]),
    .head_first      (head_first[0]),
    .head_last       (head_last[0]),
    .head_owned      (head_owned[0]),
    .head_owner      (head_owner[0]),
    .head_reorder_ok (head_reorder_ok[0]),
    .head_data       (head_data[0]),
    .head_count      (head_count[0]),
    .head_desc       (head_desc[0]),
    .grant           (grant[0]),
    .retire          (tx_retire)
  );

  csum_ingress #(.PORT(1'b1)) u_rx_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (reset_copy_q[RESET_DATAPATH]),
    .scan_en         (scan_en),
    .axis_tdata      (rx_axis_tdata),
    .axis_tkeep      (rx_axis_tkeep),
    .axis_tuser      (rx_axis_tuser),
    .axis_tlast      (rx_axis_tlast),
    .axis_tvalid     (rx_axis_tvalid),
    .axis_tready     (rx_axis_tready),
    .csum_enable     (csum_enable),
    .crc_enable      (crc_enable),
    .head_valid      (head_valid[1]),
    .head_first      (head_first[1]),
    .head_last       (head_last[1]),
    .head_owned      (head_owned[1]),
    .head_owner      (head_owner[1]),
    .head_reorder_ok (head_reorder_ok[1]),
    .head_data       (head_data[1]),
    .head_count      (head_count[1]),
    .head_desc       (head_desc[1]),
    .grant           (grant[1]),
    .retire          (rx_retire)
  );

  // Dispatch and crossbar
  csum_dispatch #(
    .STORE (STORE)
  ) u_dispatch (
    .clk             (clk),
    .core_rst_n      (reset_copy_q[RESET_DATAPATH]),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_owned      (head_owned),
    .head_owner      (head_owner),
    .head_reorder_ok (head_reorder_ok),
    .slot_free       (slot_free),
    .desc_free       (desc_free),
    .grant           (grant),
    .grant_engine    (grant_engine),
    .engine_select_q (engine_select),
    .store_write_q   (store_write)
  );

  csum_crossbar #(
    .STORE (STORE)
  ) u_crossbar (
    .clk             (clk),
    .core_rst_n      (reset_copy_q[RESET_DATAPATH]),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_count      (head_count),
    .head_data       (head_data),
    .head_desc       (head_desc),
    .grant_engine    (grant_engine),
    .engine_select_q (engine_select),
    .store_write_q   (store_write),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_count        (in_count),
    .in_data         (in_data),
    .in_desc         (in_desc)
  );

  // Engines
  assign res_ready = tx_hold_ready & rx_hold_ready;

  csum_engine u_engine_0 (
    .clk        (clk),
    .rst_n      (reset_copy_q[RESET_ENGINE + 0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .in_valid   (in_valid[0]),
    .in_first   (in_first[0]),
    .in_last    (in_last[0]),
    .in_count   (in_count[0]),
    .in_data    (in_data[0]),
    .in_desc    (in_desc[0]),
    .slot_free  (slot_free[0]),
    .desc_free  (desc_free[0]),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[0]),
    .res_port   (res_port[0]),
    .res_index  (res_index[0]),
    .res_ready  (res_ready[0]),
    .seed_valid (seed_valid[0]),
    .seed_row   (seed_row),
    .seed_data  (seed_data),
    .seed_ready (seed_ready[0])
  );

  csum_engine u_engine_1 (
    .clk        (clk),
    .rst_n      (reset_copy_q[RESET_ENGINE + 1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .in_valid   (in_valid[1]),
    .in_first   (in_first[1]),
    .in_last    (in_last[1]),
    .in_count   (in_count[1]),
    .in_data    (in_data[1]),
    .in_desc    (in_desc[1]),
    .slot_free  (slot_free[1]),
    .desc_free  (desc_free[1]),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .res_port   (res_port[1]),
    .res_index  (res_index[1]),
    .res_ready  (res_ready[1]),
    .seed_valid (seed_valid[1]),
    .seed_row   (seed_row),
    .seed_data  (seed_data),
    .seed_ready (seed_ready[1])
  );

  csum_engine u_engine_2 (
    .clk        (clk),
    .rst_n      (reset_copy_q[RESET_ENGINE + 2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .in_valid   (in_valid[2]),
    .in_first   (in_first[2]),
    .in_last    (in_last[2]),
    .in_count   (in_count[2]),
    .in_data    (in_data[2]),
    .in_desc    (in_desc[2]),
    .slot_free  (slot_free[2]),
    .desc_free  (desc_free[2]),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[2]),
    .res_port   (res_port[2]),
    .res_index  (res_index[2]),
    .res_ready  (res_ready[2]),
    .seed_valid (seed_valid[2]),
    .seed_row   (seed_row),
    .seed_data  (seed_data),
    .seed_ready (seed_ready[2])
  );

  csum_engine u_engine_3 (
    .clk        (clk),
    .rst_n      (reset_copy_q[RESET_ENGINE + 3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .in_valid   (in_valid[3]),
    .in_first   (in_first[3]),
    .in_last    (in_last[3]),
    .in_count   (in_count[3]),
    .in_data    (in_data[3]),
    .in_desc    (in_desc[3]),
    .slot_free  (slot_free[3]),
    .desc_free  (desc_free[3]),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[3]),
    .res_port   (res_port[3]),
    .res_index  (res_index[3]),
    .res_ready  (res_ready[3]),
    .seed_valid (seed_valid[3]),
    .seed_row   (seed_row),
    .seed_data  (seed_data),
    .seed_ready (seed_ready[3])
  );

  // Reorder buffers
  csum_reorder #(.PORT(1'b0)) u_tx_reorder (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (reset_copy_q[RESET_TX]),
    .scan_en      (scan_en),
    .result_valid (res_valid),
    .result_port  (res_port),
    .result_ready (res_ready),
    .result_index (res_index),
    .result_data  (res_data),
    .hold_ready   (tx_hold_ready),
    .retire       (tx_retire),
    .out_data     (tx_res_data),
    .out_valid    (tx_res_valid),
    .out_ready    (tx_res_ready),
    .events       (tx_events)
  );

  csum_reorder #(.PORT(1'b1)) u_rx_reorder (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (reset_copy_q[RESET_RX]),
    .scan_en      (scan_en),
    .result_valid (res_valid),
    .result_port  (res_port),
    .result_ready (res_ready),
    .result_index (res_index),
    .result_data  (res_data),
    .hold_ready   (rx_hold_ready),
    .retire       (rx_retire),
    .out_data     (rx_res_data),
    .out_valid    (rx_res_valid),
    .out_ready    (rx_res_ready),
    .events       (rx_events)
  );

  // AXI4-Lite slave
  csum_lite_regs u_lite_regs (
    .clk               (clk),
    .clk_lite          (clk_lite),
    .phase             (phase),
    .rst_n             (rst_n),
    .reset_stage_n     (reset_stage_q),
    .core_rst_n        (reset_copy_q[RESET_LITE]),
    .lite_stop         (divider_clear),
    .lite_reset_synced (lite_reset_synced),
    .s_axil_aresetn    (s_axil_aresetn),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .csum_enable       (csum_enable),
    .crc_enable        (crc_enable),
    .seed_valid        (seed_valid),
    .seed_row          (seed_row),
    .seed_data         (seed_data),
    .seed_ready        (seed_ready),
    .tx_events         (tx_events),
    .rx_events         (rx_events)
  );

  // Tie the top scan chains until stitching
  assign scan_out[3:0] = 4'd0;

endmodule
