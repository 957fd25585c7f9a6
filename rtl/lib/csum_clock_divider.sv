// Core clock divider

module csum_clock_divider (
  input  logic clk,
  input  logic clear,
  input  logic scan_mode,
  output logic clk_lite,
  output logic phase
);

  logic divide_q;
  logic select_divided;

  // Toggle at every core edge
  always_ff @(posedge clk) begin
    if (clear) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  // Take the phase from the toggle register itself
  // A second register could start from power-on against the toggle and let
  // the first core edge raise clk_lite with phase 0. The inverter is a kit
  // cell, so the phase loads hang on its output and the toggle net that feeds
  // the clock mux carries one small load. Phase is 1 in the core cycle that
  // ends with a clk_lite rise.
  INVx2_ASAP7_75t_L u_phase_inverter (
    .A  (divide_q),
    .Y  (phase)
  );

  // Select the core clock in scan mode
  // The kit has no two-input mux cell, so an AO22 with a decoded select is used.
  assign select_divided = ~scan_mode;

  AO22x2_ASAP7_75t_L u_clock_mux (
    .A1 (clk),
    .A2 (scan_mode),
    .B1 (divide_q),
    .B2 (select_divided),
    .Y  (clk_lite)
  );

endmodule
