// Beat crossbar and spine

module csum_crossbar #(
  parameter int STORE = 4
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [1:0]   head_valid,
  input  logic [1:0]   head_first,
  input  logic [1:0]   head_last,
  input  logic [6:0]   head_count [2],
  input  logic [511:0] head_data [2],
  input  logic [116:0] head_desc [2],
  input  logic [3:0]   grant_engine [2],
  input  logic [STORE+1:0]   engine_select_q [4],
  input  logic [2*STORE-1:0] store_write_q [4],

  output logic [3:0]   in_valid,
  output logic [3:0]   in_first,
  output logic [3:0]   in_last,
  output logic [6:0]   in_count [4],
  output logic [511:0] in_data [4],
  output logic [116:0] in_desc [4]
);

  localparam int BEAT = 2 + 7 + 512 + 117;

  logic [BEAT-1:0] head_beat [2];
  logic [BEAT-1:0] spine_beat_q [2];
  logic [3:0]      cross_target_q [2];
  logic [1:0]      cross_clk;
  logic [1:0]      spine_clk;
  logic [1:0]      cross_valid;
  logic [BEAT-1:0] engine_beat [4];

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign head_beat[p] = {head_first[p], head_last[p], head_count[p], head_data[p], head_desc[p]};

    // Load the crossbar stage from every valid head
    // The data follows the head whether granted or not, so only the valid
    // and target bits wait for the grant.
    csum_clock_gate u_cross_gate (
      .clk         (clk),
      .enable      (head_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (cross_clk[p])
    );

    logic [BEAT-1:0] cross_q;
    logic [BEAT-1:0] spine_q;

    always_ff @(posedge cross_clk[p]) begin
      cross_q <= head_beat[p];
    end

    // Load the spine stage from a granted beat
    assign cross_valid[p] = cross_target_q[p] != 4'd0;

    csum_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (cross_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (spine_clk[p])
    );

    always_ff @(posedge spine_clk[p]) begin
      spine_q <= cross_q;
    end

    assign spine_beat_q[p] = spine_q;

    // Pass the engine targets
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cross_target_q[p] <= 4'd0;
      end else begin
        cross_target_q[p] <= grant_engine[p];
      end
    end
  end

  // Feed each engine
  // The dispatch decides each engine's beat and store writes at the grant and
  // registers them. They meet the beat at the spine stage here. The
  // one-hot AND-OR maps to AO cells, and an idle engine sees zeros. Each
  // engine's valid has a register of its own, so that it can sit at the
  // engine pin, away from the select's loads.
  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic [STORE+1:0]   spine_select_q;
    logic [2*STORE-1:0] spine_write_q;
    logic               valid_q;
    logic [BEAT-1:0]    entry_beat [STORE];
    logic [BEAT-1:0]    selected;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        spine_select_q <= '0;
        spine_write_q  <= '0;
        valid_q        <= 1'b0;
      end else begin
        spine_select_q <= engine_select_q[e];
        spine_write_q  <= store_write_q[e];
        valid_q        <= engine_select_q[e] != '0;
      end
    end

    // Store the beats that wait
    // The low half of the write select takes port 0's beat into an entry, the
    // high half port 1's.
    for (genvar k = 0; k < STORE; k++) begin : g_entry
      logic            entry_clk;
      logic [BEAT-1:0] entry_q;

      csum_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (spine_write_q[k] | spine_write_q[STORE + k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= spine_write_q[STORE + k] ? spine_beat_q[1] : spine_beat_q[0];
      end

      assign entry_beat[k] = entry_q;
    end

    // Select the engine's beat
    always_comb begin
      selected = ({BEAT{spine_select_q[0]}} & spine_beat_q[0])
               | ({BEAT{spine_select_q[1]}} & spine_beat_q[1]);
      for (int k = 0; k < STORE; k++) begin
        selected = selected | ({BEAT{spine_select_q[2 + k]}} & entry_beat[k]);
      end
    end

    assign engine_beat[e] = selected;

    assign in_valid[e]    = valid_q;
    assign in_first[e]    = engine_beat[e][BEAT-1];
    assign in_last[e]     = engine_beat[e][BEAT-2];
    assign in_count[e]    = engine_beat[e][BEAT-3 -: 7];
    assign in_data[e]     = engine_beat[e][BEAT-10 -: 512];
    assign in_desc[e]     = engine_beat[e][116:0];

    // Check that each engine's select follows its valid and stores no beat twice
    a_select_valid: assert property (@(posedge clk) disable iff (!core_rst_n)
      in_valid[e] == (spine_select_q != '0));

    a_store_source: assert property (@(posedge clk) disable iff (!core_rst_n)
      (spine_select_q[0] == 1'b0 || spine_write_q[STORE-1:0] == '0)
      && (spine_select_q[1] == 1'b0 || spine_write_q[2*STORE-1:STORE] == '0));
  end

endmodule
