// AXI4-Lite registers and counters

module csum_lite_regs (
  input  logic        clk,
  input  logic        clk_lite,
  input  logic        phase,
  input  logic        rst_n,
  input  logic        reset_stage_n,
  input  logic        core_rst_n,
  input  logic        lite_stop,
  input  logic        lite_reset_synced,

  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        csum_enable,
  output logic        crc_enable,

  output logic [3:0]  seed_valid,
  output logic [7:0]  seed_row,
  output logic [63:0] seed_data,
  input  logic [3:0]  seed_ready,

  input  logic [3:0]  tx_events,
  input  logic [3:0]  rx_events
);

  localparam logic [31:0] ID_VALUE = 32'h4D435355;

  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_CTX_SEL   = 10'h004;
  localparam logic [9:0] ADDR_CTX_STATE = 10'h005;
  localparam logic [9:0] ADDR_CTX_COUNT = 10'h006;
  localparam logic [9:0] ADDR_CTX_CMD   = 10'h007;
  localparam logic [9:0] ADDR_TX_FRAMES = 10'h008;
  localparam logic [9:0] ADDR_RX_FRAMES = 10'h009;
  localparam logic [9:0] ADDR_CSUM_FAIL = 10'h00A;
  localparam logic [9:0] ADDR_CRC_FAIL  = 10'h00B;
  localparam logic [9:0] ADDR_DESC_ERR  = 10'h00C;
  localparam logic [9:0] ADDR_CNT_CLEAR = 10'h00F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        lite_stage_q;
  logic        lite_active_q;
  logic        port_reset;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        port_awready_q;
  logic        port_wready_q;
  logic        port_arready_q;
  logic        port_bvalid_q;
  logic        port_rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        awready_next;
  logic        wready_next;
  logic        arready_next;
  logic [1:0]  bresp_next;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;
  logic        port_load;
  logic        port_clear;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  aw_address_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic [9:0]  ar_address_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        bvalid_next;
  logic        rvalid_next;

  logic [1:0]  ctrl_q;
  logic [9:0]  ctx_select_q;
  logic [31:0] ctx_state_q;
  logic [23:0] ctx_remaining_q;
  logic [2:0]  ctx_digest_left_q;
  logic        ctx_enable_q;
  logic        seed_request_q;
  logic        clear_request_q;
  logic [1:0]  seed_engine_q;
  logic [7:0]  seed_row_q;
  logic [63:0] seed_data_q;

  logic        core_ready_q;
  logic        pending;
  logic        seed_valid_next;
  logic        seed_valid_q;
  logic        seed_busy_q;
  logic [31:0] counter_q [5];
  logic [31:0] counter_next [5];
  logic [1:0]  counter_add [5];
  logic        counter_clear;
  logic [31:0] counter_selected;
  logic [31:0] counter_view_q;

  logic [31:0] write_mask;
  logic        write_mapped;
  logic        write_refused;
  logic [1:0]  write_response;
  logic        read_mapped;
  logic        read_core;
  logic [31:0] read_value;

  // Extend the AXI4-Lite reset by two cycles
  always_ff @(posedge clk_lite) begin
    lite_stage_q  <= s_axil_aresetn;
    lite_active_q <= lite_stage_q & s_axil_aresetn;
  end

  assign port_reset = ~s_axil_aresetn | ~lite_active_q;

  // Take the address and data channels
  assign aw_take  = s_axil_awvalid & awready_q;
  assign w_take   = s_axil_wvalid & wready_q;
  assign ar_take  = s_axil_arvalid & arready_q;
  assign write_go = aw_held_q & w_held_q;
  assign read_go  = ar_held_q & ~write_go;

  always_ff @(posedge clk_lite) begin
    if (aw_take) begin
      aw_address_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q   <= s_axil_wdata;
      w_strobe_q <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_address_q <= s_axil_araddr[11:2];
    end
  end

  assign aw_held_next = ~write_go & (aw_held_q | aw_take);
  assign w_held_next  = ~write_go & (w_held_q | w_take);
  assign ar_held_next = ~read_go & (ar_held_q | ar_take);
  assign bvalid_next  = write_go | (bvalid_q & ~s_axil_bready);
  assign rvalid_next  = read_go | (rvalid_q & ~s_axil_rready);
  assign awready_next = ~aw_held_next & ~bvalid_next;
  assign wready_next  = ~w_held_next & ~bvalid_next;
  assign arready_next = ~ar_held_next & ~rvalid_next;

  // Track the handshakes
  always_ff @(posedge clk_lite) begin
    if (port_reset) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      awready_q <= awready_next;
      wready_q  <= wready_next;
      arready_q <= arready_next;
      bvalid_q  <= bvalid_next;
      rvalid_q  <= rvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      ar_held_q <= ar_held_next;
    end
  end

  // Drive the outputs from clk registers
  // A joint reset stops clk_lite, so registers on it would keep their
  // power-on values through the reset. These load at the clk edge that raises
  // clk_lite, and clear at every edge while the divider is held, so they
  // change only where the master sees no edge one clk cycle later. The port
  // paths are multicycle paths for that reason.
  assign port_load  = phase;
  assign port_clear = lite_stop | (phase & port_reset);

  always_ff @(posedge clk) begin
    if (port_clear) begin
      port_awready_q <= 1'b0;
      port_wready_q  <= 1'b0;
      port_arready_q <= 1'b0;
      port_bvalid_q  <= 1'b0;
      port_rvalid_q  <= 1'b0;
      bresp_q        <= OKAY;
      rresp_q        <= OKAY;
      rdata_q        <= 32'd0;
    end else if (port_load) begin
      port_awready_q <= awready_next;
      port_wready_q  <= wready_next;
      port_arready_q <= arready_next;
      port_bvalid_q  <= bvalid_next;
      port_rvalid_q  <= rvalid_next;
      bresp_q        <= bresp_next;
      rresp_q        <= rresp_next;
      rdata_q        <= rdata_next;
    end
  end

  assign s_axil_awready = port_awready_q;
  assign s_axil_wready  = port_wready_q;
  assign s_axil_arready = port_arready_q;
  assign s_axil_bvalid  = port_bvalid_q;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_rvalid  = port_rvalid_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

  // Judge whether the core can take an access
  // Every core signal that the clk_lite side reads loads only while phase is 0.
  // A zero-delay simulation sees a change at the clk edge that raises clk_lite
  // at that same clk_lite edge, and silicon one clk_lite cycle later.
  always_ff @(posedge clk) begin
    if (!phase) begin
      core_ready_q <= rst_n & reset_stage_n;
    end
  end

  assign pending = seed_request_q | seed_busy_q;

  // Decode the write
  for (genvar k = 0; k < 4; k++) begin : g_mask
    assign write_mask[8*k +: 8] = {8{w_strobe_q[k]}};
  end

  always_comb begin
    write_mapped  = 1'b1;
    write_refused = 1'b0;
    case (aw_address_q)
      ADDR_CTRL, ADDR_CTX_SEL, ADDR_CTX_STATE, ADDR_CTX_COUNT: ;
      ADDR_ID, ADDR_TX_FRAMES, ADDR_RX_FRAMES, ADDR_CSUM_FAIL, ADDR_CRC_FAIL, ADDR_DESC_ERR: write_refused = 1'b1;
      ADDR_CTX_CMD:   write_refused = ~core_ready_q | pending;
      ADDR_CNT_CLEAR: write_refused = ~core_ready_q;
      default:        write_mapped  = 1'b0;
    endcase
    write_response = (write_mapped & ~write_refused) ? OKAY : SLVERR;
  end

  // Apply the write
  always_ff @(posedge clk_lite) begin
    if (port_reset) begin
      ctrl_q            <= 2'b11;
      ctx_select_q      <= 10'd0;
      ctx_state_q       <= 32'hFFFF_FFFF;
      ctx_remaining_q   <= 24'd0;
      ctx_digest_left_q <= 3'd0;
      ctx_enable_q      <= 1'b0;
      seed_request_q    <= 1'b0;
      clear_request_q   <= 1'b0;
    end else begin
      seed_request_q  <= 1'b0;
      clear_request_q <= 1'b0;
      if (write_go) begin
        case (aw_address_q)
          ADDR_CTRL: begin
            ctrl_q <= (ctrl_q & ~write_mask[1:0]) | (w_data_q[1:0] & write_mask[1:0]);
          end
          ADDR_CTX_SEL: begin
            ctx_select_q <= (ctx_select_q & ~write_mask[9:0]) | (w_data_q[9:0] & write_mask[9:0]);
          end
          ADDR_CTX_STATE: begin
            ctx_state_q <= (ctx_state_q & ~write_mask) | (w_data_q & write_mask);
          end
          ADDR_CTX_COUNT: begin
            ctx_remaining_q   <= (ctx_remaining_q & ~write_mask[23:0]) | (w_data_q[23:0] & write_mask[23:0]);
            ctx_digest_left_q <= (ctx_digest_left_q & ~write_mask[26:24]) | (w_data_q[26:24] & write_mask[26:24]);
            ctx_enable_q      <= (ctx_enable_q & ~write_mask[31]) | (w_data_q[31] & write_mask[31]);
          end
          ADDR_CTX_CMD: begin
            seed_request_q <= ~write_refused & w_strobe_q[0] & w_data_q[0];
          end
          ADDR_CNT_CLEAR: begin
            clear_request_q <= ~write_refused;
          end
          default: ;
        endcase
      end
    end
  end

  // Take a snapshot of the row to write
  always_ff @(posedge clk_lite) begin
    if (write_go && aw_address_q == ADDR_CTX_CMD && !write_refused && !port_reset) begin
      seed_engine_q <= ctx_select_q[1:0];
      seed_row_q    <= ctx_select_q[9:2];
      seed_data_q   <= {4'd0, ctx_enable_q, ctx_digest_left_q, ctx_remaining_q, ctx_state_q};
    end
  end

  // Read CTRL as 3 until the reset reaches it
  // After a joint reset clk_lite restarts only behind rst_n, so ctrl_q may
  // still hold its power-on value or the one from before the reset.
  assign csum_enable = ctrl_q[0] | ~lite_reset_synced;
  assign crc_enable  = ctrl_q[1] | ~lite_reset_synced;

  // Hand the row write to the owner engine
  // The request is qualified by the divider phase, so it is seen once.
  always_comb begin
    if (!core_rst_n || !lite_active_q) begin
      seed_valid_next = 1'b0;
    end else if (seed_request_q && phase) begin
      seed_valid_next = 1'b1;
    end else if (seed_ready[seed_engine_q]) begin
      seed_valid_next = 1'b0;
    end else begin
      seed_valid_next = seed_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    seed_valid_q <= seed_valid_next;
  end

  // Copy the handshake state for CTX_CMD
  always_ff @(posedge clk) begin
    if (!phase) begin
      seed_busy_q <= seed_valid_next;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_seed
    assign seed_valid[e] = seed_valid_q & (seed_engine_q == 2'(e));
  end

  assign seed_row  = seed_row_q;
  assign seed_data = seed_data_q;

  // Count events in the core domain
  assign counter_add[0] = {1'b0, tx_events[0]};
  assign counter_add[1] = {1'b0, rx_events[0]};
  assign counter_add[2] = {1'b0, tx_events[1]} + {1'b0, rx_events[1]};
  assign counter_add[3] = {1'b0, tx_events[2]} + {1'b0, rx_events[2]};
  assign counter_add[4] = {1'b0, tx_events[3]} + {1'b0, rx_events[3]};

  // Clear once per request
  // The clear acts in the first core cycle after the write, while phase is 0,
  // so that a read performed with the write already sees it. Events of the
  // clearing cycle are counted from zero.
  assign counter_clear = clear_request_q & ~phase;

  for (genvar c = 0; c < 5; c++) begin : g_counter
    always_comb begin
      if (!core_rst_n) begin
        counter_next[c] = 32'd0;
      end else if (counter_clear) begin
        counter_next[c] = {30'd0, counter_add[c]};
      end else begin
        counter_next[c] = counter_q[c] + {30'd0, counter_add[c]};
      end
    end

    always_ff @(posedge clk) begin
      counter_q[c] <= counter_next[c];
    end
  end

  // Copy the addressed counter for the read
  always_comb begin
    case (ar_address_q)
      ADDR_TX_FRAMES: counter_selected = counter_next[0];
      ADDR_RX_FRAMES: counter_selected = counter_next[1];
      ADDR_CSUM_FAIL: counter_selected = counter_next[2];
      ADDR_CRC_FAIL:  counter_selected = counter_next[3];
      default:        counter_selected = counter_next[4];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      counter_view_q <= counter_selected;
    end
  end

  // Select the read data
  always_comb begin
    read_mapped = 1'b1;
    read_core   = 1'b0;
    read_value  = 32'd0;
    case (ar_address_q)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {30'd0, ctrl_q};
      ADDR_CTX_SEL:   read_value = {22'd0, ctx_select_q};
      ADDR_CTX_STATE: read_value = ctx_state_q;
      ADDR_CTX_COUNT: read_value = {ctx_enable_q, 4'd0, ctx_digest_left_q, ctx_remaining_q};
      ADDR_CTX_CMD:   read_value = {31'd0, pending};
      ADDR_TX_FRAMES, ADDR_RX_FRAMES, ADDR_CSUM_FAIL, ADDR_CRC_FAIL, ADDR_DESC_ERR: begin
        read_core  = 1'b1;
        read_value = counter_view_q;
      end
      ADDR_CNT_CLEAR: ;
      default:        read_mapped = 1'b0;
    endcase
  end

  always_comb begin
    bresp_next = write_go ? write_response : bresp_q;
    rdata_next = rdata_q;
    rresp_next = rresp_q;
    if (read_go) begin
      if (!read_mapped || (read_core && !core_ready_q)) begin
        rdata_next = 32'd0;
        rresp_next = SLVERR;
      end else begin
        rdata_next = read_value;
        rresp_next = OKAY;
      end
    end
  end

  // Check the port copies
  // The outputs change only at a clk edge that raises clk_lite, or at an edge
  // of a divider clear that is not the last one. This is what lets the port
  // paths take two clk cycles.
  a_port_copy: assert property (@(posedge clk) disable iff (lite_stop)
    (!phase) |-> {port_awready_q, port_wready_q, port_arready_q, port_bvalid_q, port_rvalid_q}
               == {awready_q, wready_q, arready_q, bvalid_q, rvalid_q});

  a_port_between: assert property (@(posedge clk)
    (!phase && !lite_stop) |=> $stable({port_awready_q, port_wready_q, port_arready_q, port_bvalid_q,
                                      port_rvalid_q, bresp_q, rresp_q, rdata_q}));

  a_port_restart: assert property (@(posedge clk)
    (!lite_stop && $past(lite_stop)) |-> $stable({port_awready_q, port_wready_q, port_arready_q, port_bvalid_q,
                                                port_rvalid_q, bresp_q, rresp_q, rdata_q}));

  // Check the seed handshake
  a_seed_stable: assert property (@(posedge clk) disable iff (!core_rst_n || !lite_active_q)
    !(seed_valid_q && seed_request_q && phase));

endmodule
