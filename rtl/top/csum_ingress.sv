// Ingress port

module csum_ingress #(
  parameter logic PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [511:0] axis_tdata,
  input  logic [63:0]  axis_tkeep,
  input  logic [127:0] axis_tuser,
  input  logic         axis_tlast,
  input  logic         axis_tvalid,
  output logic         axis_tready,

  input  logic         csum_enable,
  input  logic         crc_enable,

  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic         head_owned,
  output logic [1:0]   head_owner,
  output logic         head_reorder_ok,
  output logic [511:0] head_data,
  output logic [6:0]   head_count,
  output logic [116:0] head_desc,

  input  logic         grant,
  input  logic         retire
);

  logic         ready_q;
  logic         in_frame_q;
  logic [1:0]   count_q;
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic [1:0]   data_select_q;
  logic         accept;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clk;

  logic [511:0] entry_data [2];
  logic [63:0]  entry_keep [2];
  logic [127:0] entry_user [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_first;
  logic [1:0]   entry_csum_enable;
  logic [1:0]   entry_crc_enable;
  logic [1:0]   entry_owned;
  logic [2:0]   entry_need [2];
  logic         close_in;
  logic         open_in;

  logic [63:0]  keep;
  logic [127:0] user;
  logic [63:0]  keep_edge;
  logic         csum_en;
  logic         crc_close;
  logic         crc_open;
  logic [1:0]   words;
  logic         take_words;
  logic [7:0]   allocate_q;
  logic [8:0]   free_q;
  logic [8:0]   free_returned;
  logic [8:0]   free_after;
  logic [2:0]   room_q;
  logic [25:0]  after_grant;
  logic [25:0]  without_grant;
  logic [25:0]  next_state;

  assign accept = axis_tvalid & ready_q;
  assign axis_tready = ready_q;

  // Load the free entry in every ready cycle
  // The enable comes from registers only, because the gates' clock pins sit
  // at their branch roots and leave the port too little of the input budget
  // (run 17t). While ready_q is set the entry at the write pointer holds no
  // beat, and only an accepted beat advances the pointer and the count.
  assign entry_load[0] = ready_q & ~write_pointer_q;
  assign entry_load[1] = ready_q & write_pointer_q;

  // Decode the reorder words of the incoming beat
  // Each entry keeps its frame's owner flag and its number of reorder words,
  // one-hot, so that the dispatch's controls take them through one select.
  assign close_in = axis_tuser[2] & crc_enable;
  assign open_in  = axis_tuser[3] & crc_enable;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    csum_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [511:0] data_q;
    logic [63:0]  keep_q;
    logic [127:0] user_q;
    logic         last_q;
    logic         first_q;
    logic         csum_enable_q;
    logic         crc_enable_q;
    logic         owned_q;
    logic [2:0]   need_q;

    always_ff @(posedge entry_clk[k]) begin
      data_q        <= axis_tdata;
      keep_q        <= axis_tkeep;
      user_q        <= axis_tuser;
      last_q        <= axis_tlast;
      first_q       <= ~in_frame_q;
      csum_enable_q <= csum_enable;
      crc_enable_q  <= crc_enable;
      owned_q       <= close_in | open_in;
      need_q        <= {close_in & open_in, close_in ^ open_in, ~(close_in | open_in)};
    end

    assign entry_data[k]        = data_q;
    assign entry_keep[k]        = keep_q;
    assign entry_user[k]        = user_q;
    assign entry_last[k]        = last_q;
    assign entry_first[k]       = first_q;
    assign entry_csum_enable[k] = csum_enable_q;
    assign entry_crc_enable[k]  = crc_enable_q;
    assign entry_owned[k]       = owned_q;
    assign entry_need[k]        = need_q;
  end

  // Track frame boundaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
    end else if (accept) begin
      in_frame_q <= ~axis_tlast;
    end
  end

  // Flag a free count that reaches one, two and three reorder words
  function automatic logic [2:0] room(input logic [8:0] free);
    return {free >= 9'd3, free >= 9'd2, free >= 9'd1};
  endfunction

  // Advance the two-entry skid buffer
  // The read pointer is kept twice: a binary copy for the dispatch controls
  // and a one-hot copy for the 700 data selects, which map to AO22 cells and
  // keep the heavy load off the grant path. The grant comes late from the
  // dispatch, so the next state of these registers and of the reorder credit
  // below is prepared for both of its values, and u_grant_select picks one
  // with a single level of logic.
  assign free_after    = head_first ? free_returned - {7'd0, words} : free_returned;
  assign after_grant   = {~read_pointer_q, data_select_q[0], data_select_q[1], 1'b1,
                          count_q + {1'b0, accept} - 2'd1,
                          head_first ? allocate_q + {6'd0, words} : allocate_q,
                          free_after, room(free_after)};
  assign without_grant = {read_pointer_q, data_select_q,
                          (count_q == 2'd0) | ((count_q == 2'd1) & ~accept),
                          count_q + {1'b0, accept}, allocate_q, free_returned, room(free_returned)};

  csum_late_select #(
    .WIDTH (26)
  ) u_grant_select (
    .select     (grant),
    .when_set   (after_grant),
    .when_clear (without_grant),
    .result     (next_state)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q  <= 1'b0;
      data_select_q   <= 2'b01;
      ready_q         <= 1'b0;
      count_q         <= 2'd0;
      write_pointer_q <= 1'b0;
    end else begin
      read_pointer_q  <= next_state[25];
      data_select_q   <= next_state[24:23];
      ready_q         <= next_state[22];
      count_q         <= next_state[21:20];
      write_pointer_q <= write_pointer_q ^ accept;
    end
  end

  // Select the head beat
  assign head_valid = count_q != 2'd0;
  assign head_first = entry_first[read_pointer_q];
  assign head_last  = entry_last[read_pointer_q];
  assign user       = ({128{data_select_q[0]}} & entry_user[0]) | ({128{data_select_q[1]}} & entry_user[1]);
  assign keep       = ({64{data_select_q[0]}} & entry_keep[0]) | ({64{data_select_q[1]}} & entry_keep[1]);
  assign head_data  = ({512{data_select_q[0]}} & entry_data[0]) | ({512{data_select_q[1]}} & entry_data[1]);

  // Apply the global enables
  assign csum_en   = entry_user[read_pointer_q][1] & entry_csum_enable[read_pointer_q];
  assign crc_close = entry_user[read_pointer_q][2] & entry_crc_enable[read_pointer_q];
  assign crc_open  = entry_user[read_pointer_q][3] & entry_crc_enable[read_pointer_q];

  assign head_owned = entry_owned[read_pointer_q];
  assign head_owner = entry_user[read_pointer_q][81:80];

  // Count the kept bytes
  assign keep_edge = keep & ~{1'b0, keep[63:1]};

  always_comb begin
    head_count = 7'd0;
    for (int i = 0; i < 64; i++) begin
      if (keep_edge[i]) begin
        head_count = head_count | 7'(i + 1);
      end
    end
  end

  // Allocate reorder entries
  assign words      = 2'd1 + {1'b0, crc_close} + {1'b0, crc_open};
  assign take_words = grant & head_first;

  // The head has room when the free count reaches its words: room_q holds
  // free_q >= 3, >= 2 and >= 1, registered beside free_q.
  assign head_reorder_ok = (room_q & entry_need[read_pointer_q]) != 3'd0;

  assign free_returned = free_q + {8'd0, retire};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      allocate_q <= 8'd0;
      free_q     <= 9'd256;
      room_q     <= 3'b111;
    end else begin
      allocate_q <= next_state[19:12];
      free_q     <= next_state[11:3];
      room_q     <= next_state[2:0];
    end
  end

  // Build the engine descriptor
  assign head_desc[0]       = user[0];
  assign head_desc[1]       = csum_en;
  assign head_desc[2]       = crc_close;
  assign head_desc[3]       = crc_open;
  assign head_desc[17:4]    = user[21:8];
  assign head_desc[31:18]   = user[35:22];
  assign head_desc[45:32]   = user[49:36];
  assign head_desc[59:46]   = user[63:50];
  assign head_desc[75:60]   = user[79:64];
  assign head_desc[83:76]   = user[89:82];
  assign head_desc[107:84]  = user[119:96];
  assign head_desc[108]     = PORT;
  assign head_desc[116:109] = allocate_q;

  // Check the credit range
  a_free_range: assert property (@(posedge clk) disable iff (!core_rst_n)
    free_q <= 9'd256);

  a_room: assert property (@(posedge clk) disable iff (!core_rst_n)
    room_q == room(free_q));

  a_load_free: assert property (@(posedge clk) disable iff (!rst_n)
    !ready_q || count_q != 2'd2);

  a_grant_valid: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n)
    !grant || head_valid);

  a_grant_words: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n)
    !take_words || head_reorder_ok);

endmodule
