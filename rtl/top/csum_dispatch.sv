// Engine dispatch

module csum_dispatch #(
  parameter int STORE = 4
) (
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic [1:0] head_valid,
  input  logic [1:0] head_first,
  input  logic [1:0] head_last,
  input  logic [1:0] head_owned,
  input  logic [1:0] head_owner [2],
  input  logic [1:0] head_reorder_ok,

  input  logic [3:0] slot_free,
  input  logic [3:0] desc_free,

  output logic [1:0] grant,
  output logic [3:0] grant_engine [2],
  output logic [STORE+1:0]   engine_select_q [4],
  output logic [2*STORE-1:0] store_write_q [4]
);

  localparam int SLOTS    = 128;
  localparam int DESCS    = 16;
  localparam int WAIT_MAX = 1024;

  logic [7:0] slot_used_q [4];
  logic [4:0] desc_used_q [4];
  logic [3:0] slot_return_q;
  logic [3:0] desc_return_q;
  logic [1:0] busy_q;
  logic [3:0] busy_engine_q [2];
  logic [5:0] order_q;
  logic [5:0] order_next;
  logic [3:0] ahead [4];

  logic [1:0]       serve_q [4];
  logic [3:0]       turn_q;
  logic [STORE-1:0] entry_valid_q [4];
  logic [STORE-1:0] entry_port_q [4];
  logic [STORE-1:0] entry_last_q [4];
  logic [STORE-1:0] entry_older_q [4][STORE];

  logic [3:0] slot_open;
  logic [3:0] desc_open;
  logic [3:0] room [2];
  logic [3:0] held_by [2];
  logic [3:0] open_to [2];
  logic [1:0] start;
  logic [1:0] continuing;
  logic [3:0] want [2];
  logic [1:0] owner_ready;
  logic [3:0] pick0;
  logic [3:0] pick0_any;
  logic [3:0] pick0_without [4];
  logic [3:0] owner_wanted;
  logic [3:0] granted_plain;
  logic [3:0] pick1_any;
  logic [3:0] pick1_without [4];
  logic [3:0] pick1;
  logic [3:0] granted_tx;
  logic [3:0] granted_rx;
  logic [3:0] granted [2];
  logic [3:0] started [2];
  logic [STORE+1:0]   engine_select [4];
  logic [2*STORE-1:0] store_write [4];
  logic [1:0] slot_add [4];
  logic [1:0] desc_add [4];
  logic [8:0] slot_base [4];

  // Number the six engine pairs
  function automatic int pair_index(input int i, input int j);
    return i * (7 - i) / 2 + j - i - 1;
  endfunction

  // Choose the least-loaded engine of a set
  // ahead[i][j] is 1 when engine i has fewer slots in use than j, or as many
  // and a lower number.
  function automatic logic [3:0] least_loaded(input logic [3:0] open, input logic [3:0] order [4]);
    logic [3:0] pick;
    for (int i = 0; i < 4; i++) begin
      pick[i] = open[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          pick[i] = pick[i] & (order[i][j] | ~open[j]);
        end
      end
    end
    return pick;
  endfunction

  // Register the engine credit returns
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_return_q <= 4'd0;
      desc_return_q <= 4'd0;
    end else begin
      slot_return_q <= slot_free;
      desc_return_q <= desc_free;
    end
  end

  // Find the engines each port may send to
  // Both ports can send to one engine in the same cycle, so each credit keeps
  // room for two. A port sends to an engine whose store entries are all full
  // only while the engine takes that port's frame, since the beat then passes
  // or frees an entry of its own. One free entry is enough for both ports,
  // because the engine takes one of them at once.
  for (genvar e = 0; e < 4; e++) begin : g_open
    assign slot_open[e]  = (slot_used_q[e] < 8'(SLOTS - 1));
    assign desc_open[e]  = (desc_used_q[e] < 5'(DESCS - 1));
    assign room[0][e]    = (entry_valid_q[e] != '1) | serve_q[e][0];
    assign room[1][e]    = (entry_valid_q[e] != '1) | serve_q[e][1];
    assign held_by[0][e] = busy_q[0] & busy_engine_q[0][e];
    assign held_by[1][e] = busy_q[1] & busy_engine_q[1][e];
    assign open_to[0][e] = slot_open[e] & desc_open[e] & room[0][e] & ~held_by[1][e];
    assign open_to[1][e] = slot_open[e] & desc_open[e] & room[1][e] & ~held_by[0][e];
  end

  // Qualify the head beats
  for (genvar p = 0; p < 2; p++) begin : g_head
    assign start[p]       = head_valid[p] & head_first[p] & head_reorder_ok[p];
    assign continuing[p]  = head_valid[p] & ~head_first[p]
                          & ((busy_engine_q[p] & slot_open & room[p]) != 4'd0);
    assign want[p]        = 4'b0001 << head_owner[p];
    assign owner_ready[p] = start[p] & head_owned[p] & ((want[p] & slot_open & desc_open & room[p]) != 4'd0);
  end

  // Grant port 0
  // Keep port 0's frame off the engine that port 1's owner frame wants.
  // Otherwise both reach one idle engine in the same cycle and the owner frame
  // waits a frame, which breaks the latency bound on idle engines. Port 0
  // goes there only when no other engine is open to it. Its choice is
  // prepared without each engine, so port 1's head only selects one.
  assign pick0_any = least_loaded(open_to[0], ahead);

  for (genvar k = 0; k < 4; k++) begin : g_pick0
    assign pick0_without[k] = least_loaded(open_to[0] & ~(4'b0001 << k), ahead);
  end

  assign owner_wanted = (start[1] & head_owned[1]) ? want[1] : 4'd0;

  always_comb begin
    pick0 = (owner_wanted == 4'd0) ? pick0_any : 4'd0;
    for (int k = 0; k < 4; k++) begin
      pick0 = pick0 | ({4{owner_wanted[k]}} & ((pick0_without[k] != 4'd0) ? pick0_without[k] : pick0_any));
    end
  end

  always_comb begin
    if (continuing[0]) begin
      granted_plain = busy_engine_q[0];
    end else if (start[0] & head_owned[0]) begin
      granted_plain = owner_ready[0] ? want[0] : 4'd0;
    end else if (start[0]) begin
      granted_plain = pick0_any;
    end else begin
      granted_plain = 4'd0;
    end
  end

  assign granted_tx = (start[0] & ~head_owned[0] & ~continuing[0]) ? pick0 : granted_plain;

  // Grant port 1 after port 0
  // Port 1's least-loaded choice is prepared for every engine port 0 might
  // take, so only a one-hot select follows port 0's grant. An owner frame may
  // go to the engine that port 0 takes, through the store. Port 1 uses its
  // choice only for a frame without an owner, and then port 0 has no owner
  // frame to avoid, so port 0's grant is taken from granted_plain.
  assign pick1_any = least_loaded(open_to[1], ahead);

  for (genvar k = 0; k < 4; k++) begin : g_pick1
    assign pick1_without[k] = least_loaded(open_to[1] & ~(4'b0001 << k), ahead);
  end

  always_comb begin
    pick1 = (granted_plain == 4'd0) ? pick1_any : 4'd0;
    for (int k = 0; k < 4; k++) begin
      pick1 = pick1 | ({4{granted_plain[k]}} & pick1_without[k]);
    end
  end

  always_comb begin
    if (continuing[1]) begin
      granted_rx = busy_engine_q[1];
    end else if (start[1] & head_owned[1]) begin
      granted_rx = owner_ready[1] ? want[1] : 4'd0;
    end else if (start[1]) begin
      granted_rx = pick1;
    end else begin
      granted_rx = 4'd0;
    end
  end

  assign granted[0] = granted_tx;
  assign granted[1] = granted_rx;

  assign grant[0]        = granted[0] != 4'd0;
  assign grant[1]        = granted[1] != 4'd0;
  assign grant_engine[0] = granted[0];
  assign grant_engine[1] = granted[1];

  // Track each port's frame until its last beat
  for (genvar p = 0; p < 2; p++) begin : g_busy
    assign started[p] = granted[p] & {4{head_first[p]}};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        busy_q[p]        <= 1'b0;
        busy_engine_q[p] <= 4'd0;
      end else if (grant[p]) begin
        busy_q[p]        <= ~head_last[p];
        busy_engine_q[p] <= granted[p];
      end
    end
  end

  // Feed each engine one frame at a time
  // This is the engine side of the crossbar, decided here at the grant and
  // replayed two cycles later on the data. The decision is registered here,
  // beside the grant logic, and its wires to the engines take the next cycle.
  // An engine takes whole frames in turn from the two ports. A beat that its
  // engine does not take at once waits in one of the store entries that the
  // ports share, in order for each port, and a beat on an idle engine with no
  // entry of its port passes straight through.
  for (genvar e = 0; e < 4; e++) begin : g_feed
    logic [1:0]       arrive;
    logic [STORE-1:0] mine [2];
    logic [1:0]       waiting;
    logic [STORE-1:0] head_entry [2];
    logic [1:0]       offer;
    logic             plain_first;
    logic [1:0]       take;
    logic [1:0]       from_store;
    logic [1:0]       to_store;
    logic [STORE-1:0] popped;
    logic [STORE-1:0] kept;
    logic [STORE-1:0] free;
    logic [STORE-1:0] write_tx;
    logic [STORE-1:0] write_rx;
    logic [STORE-1:0] written;
    logic             take_last;
    logic [1:0]       serve_next;

    assign arrive[0] = granted[0][e];
    assign arrive[1] = granted[1][e];

    // Find each port's oldest entry
    for (genvar p = 0; p < 2; p++) begin : g_port
      assign mine[p]    = entry_valid_q[e] & (p == 0 ? ~entry_port_q[e] : entry_port_q[e]);
      assign waiting[p] = mine[p] != '0;

      for (genvar k = 0; k < STORE; k++) begin : g_head
        logic [STORE-1:0] older;

        for (genvar j = 0; j < STORE; j++) begin : g_age
          assign older[j] = (j != k) && entry_older_q[e][j][k];
        end

        assign head_entry[p][k] = mine[p][k] & ((mine[p] & older) == '0);
      end
    end

    assign offer = waiting | arrive;

    // Pick the port
    // Port 1 sends only an owner frame to the engine that port 0's frame
    // without an owner chose in the same cycle, and that frame goes second.
    // Otherwise an idle engine takes the two ports in turn.
    assign plain_first = arrive[0] & ~waiting[0] & head_first[0] & ~head_owned[0];

    always_comb begin
      if (serve_q[e] != 2'b00) begin
        take = serve_q[e] & offer;
      end else if (offer[0] && (!offer[1] || !turn_q[e] || plain_first)) begin
        take = 2'b01;
      end else if (offer[1]) begin
        take = 2'b10;
      end else begin
        take = 2'b00;
      end
    end

    assign from_store = take & waiting;
    assign to_store   = arrive & ~(take & ~waiting);
    assign popped     = ({STORE{from_store[0]}} & head_entry[0]) | ({STORE{from_store[1]}} & head_entry[1]);
    assign take_last  = take[0] ? (waiting[0] ? ((head_entry[0] & entry_last_q[e]) != '0) : head_last[0])
                                : (waiting[1] ? ((head_entry[1] & entry_last_q[e]) != '0) : head_last[1]);

    // Give port 0 the lowest free entry and port 1 the next
    assign kept     = entry_valid_q[e] & ~popped;
    assign free     = ~kept;
    assign write_tx = to_store[0] ? (free & (~free + 1'b1)) : '0;
    assign write_rx = to_store[1] ? ((free & ~write_tx) & (~(free & ~write_tx) + 1'b1)) : '0;
    assign written  = write_tx | write_rx;

    // Hold the port until the frame's last beat
    always_comb begin
      serve_next = serve_q[e];
      if (take != 2'b00) begin
        serve_next = take_last ? 2'b00 : take;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        serve_q[e]       <= 2'b00;
        turn_q[e]        <= 1'b0;
        entry_valid_q[e] <= '0;
      end else begin
        serve_q[e]       <= serve_next;
        entry_valid_q[e] <= kept | written;
        if (serve_q[e] == 2'b00 && take != 2'b00) begin
          turn_q[e] <= take[0];
        end
      end
    end

    // Age the entries
    // A new entry is younger than every kept one. Of two written in one cycle
    // the port 0 entry counts as older, which only matters between ports.
    always_ff @(posedge clk) begin
      for (int i = 0; i < STORE; i++) begin
        for (int j = 0; j < STORE; j++) begin
          if (written[i]) begin
            entry_older_q[e][i][j] <= write_tx[i] & write_rx[j];
          end else if (written[j]) begin
            entry_older_q[e][i][j] <= 1'b1;
          end
        end
      end
    end

    // Record each new entry's port and last flag
    always_ff @(posedge clk) begin
      for (int k = 0; k < STORE; k++) begin
        if (write_tx[k]) begin
          entry_port_q[e][k] <= 1'b0;
          entry_last_q[e][k] <= head_last[0];
        end else if (write_rx[k]) begin
          entry_port_q[e][k] <= 1'b1;
          entry_last_q[e][k] <= head_last[1];
        end
      end
    end

    // Select the engine's beat and the store writes
    // One-hot over port 0's and port 1's spine beat and the entries. Each
    // entry is written from port 0's or port 1's spine beat.
    assign engine_select[e] = {popped, take[1] & ~waiting[1], take[0] & ~waiting[0]};
    assign store_write[e]   = {write_rx, write_tx};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        engine_select_q[e] <= '0;
        store_write_q[e]   <= '0;
      end else begin
        engine_select_q[e] <= engine_select[e];
        store_write_q[e]   <= store_write[e];
      end
    end
  end

  // Count slots and descriptors in use
  for (genvar e = 0; e < 4; e++) begin : g_credit
    assign slot_add[e]  = {1'b0, granted[0][e]} + {1'b0, granted[1][e]};
    assign desc_add[e]  = {1'b0, started[0][e]} + {1'b0, started[1][e]};
    assign slot_base[e] = {1'b0, slot_used_q[e]} - {8'd0, slot_return_q[e]};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_used_q[e] <= 8'd0;
        desc_used_q[e] <= 5'd0;
      end else begin
        slot_used_q[e] <= slot_base[e][7:0] + {6'd0, slot_add[e]};
        desc_used_q[e] <= desc_used_q[e] - {4'd0, desc_return_q[e]} + {3'd0, desc_add[e]};
      end
    end
  end

  // Order the engines by next-cycle load
  // Each pair is compared on the loads after this cycle's returns, prepared
  // for every difference of this cycle's grants, so the late grants only
  // select one of five results.
  always_comb begin
    order_next = order_q;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        case ({slot_add[i], slot_add[j]})
          4'b0000, 4'b0101, 4'b1010: order_next[pair_index(i, j)] = slot_base[i] <= slot_base[j];
          4'b0001, 4'b0110:          order_next[pair_index(i, j)] = slot_base[i] <= slot_base[j] + 9'd1;
          4'b0010:                   order_next[pair_index(i, j)] = slot_base[i] <= slot_base[j] + 9'd2;
          4'b0100, 4'b1001:          order_next[pair_index(i, j)] = slot_base[i] <  slot_base[j];
          default:                   order_next[pair_index(i, j)] = slot_base[i] + 9'd2 <= slot_base[j];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_q <= 6'h3F;
    end else begin
      order_q <= order_next;
    end
  end

  // Expand the pairs into the full order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          ahead[i][j] = 1'b1;
        end else if (i < j) begin
          ahead[i][j] = order_q[pair_index(i, j)];
        end else begin
          ahead[i][j] = ~order_q[pair_index(j, i)];
        end
      end
    end
  end

  // Check the credit ranges
  for (genvar e = 0; e < 4; e++) begin : g_check
    logic [7:0] slots;
    logic [4:0] descs;

    assign slots = slot_used_q[e];
    assign descs = desc_used_q[e];

    a_slot_range: assert property (@(posedge clk) disable iff (!core_rst_n)
      slots <= 8'(SLOTS) && descs <= 5'(DESCS));

    a_slot_return: assert property (@(posedge clk) disable iff (!core_rst_n)
      !slot_return_q[e] || slots != 8'd0);

    a_desc_return: assert property (@(posedge clk) disable iff (!core_rst_n)
      !desc_return_q[e] || descs != 5'd0);

    a_store_room: assert property (@(posedge clk) disable iff (!core_rst_n)
      (g_feed[e].write_tx & g_feed[e].write_rx) == '0
      && (g_feed[e].write_tx & g_feed[e].kept) == '0 && (g_feed[e].write_rx & g_feed[e].kept) == '0
      && (g_feed[e].to_store[0] == (g_feed[e].write_tx != '0))
      && (g_feed[e].to_store[1] == (g_feed[e].write_rx != '0)));

    a_one_beat: assert property (@(posedge clk) disable iff (!core_rst_n)
      (engine_select[e] & (engine_select[e] - 1'b1)) == '0);

    a_one_head: assert property (@(posedge clk) disable iff (!core_rst_n)
      (g_feed[e].head_entry[0] & (g_feed[e].head_entry[0] - 1'b1)) == '0
      && (g_feed[e].head_entry[0] != '0) == g_feed[e].waiting[0]
      && (g_feed[e].head_entry[1] & (g_feed[e].head_entry[1] - 1'b1)) == '0
      && (g_feed[e].head_entry[1] != '0) == g_feed[e].waiting[1]);
  end

  // Check that port 1's choice saw port 0's real grant
  a_plain_grant: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(start[1] && !head_owned[1] && !continuing[1]) || granted_plain == granted_tx);

  for (genvar p = 0; p < 2; p++) begin : g_check_port
    logic [10:0] owner_wait_q;
    logic        other_holds;
    logic [3:0]  engines;

    assign engines     = granted[p];
    assign other_holds = start[p] & head_owned[p] & ~grant[p] & head_valid[1 - p]
                       & ((~room[p] & want[p]) != 4'd0);

    // Count cycles that the other port keeps a waiting owner frame out of a full store
    // Only cycles in which the other port presents a beat count, since its source
    // may pause inside a frame. The other frame is at most 256 beats, which pass
    // at the engine's read rate of 2 cycles a slot once the ring is full, behind
    // at most 128 slots and 16 frames already queued, each frame waiting up to
    // 10 cycles for its context: 2 x (256 + 128) + 16 x 10 = 928 cycles.
    always_ff @(posedge clk) begin
      if (!core_rst_n || grant[p]) begin
        owner_wait_q <= 11'd0;
      end else if (other_holds && owner_wait_q != 11'h7FF) begin
        owner_wait_q <= owner_wait_q + 11'd1;
      end
    end

    a_owner_wait: assert property (@(posedge clk) disable iff (!core_rst_n)
      owner_wait_q <= 11'(WAIT_MAX));

    a_continuing: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(head_valid[p] && !head_first[p]) || busy_q[p]);

    a_one_engine: assert property (@(posedge clk) disable iff (!core_rst_n)
      (engines & (engines - 4'd1)) == 4'd0);
  end

endmodule
