// Result reorder buffer

module csum_reorder #(
  parameter logic PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [3:0]  result_valid,
  input  logic [3:0]  result_port,
  input  logic [3:0]  result_ready,
  input  logic [7:0]  result_index [4],
  input  logic [63:0] result_data [4],
  output logic [3:0]  hold_ready,

  output logic        retire,

  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  output logic [3:0]  events
);

  localparam int OUT_DEPTH = 3;
  localparam int PENDING   = OUT_DEPTH + 1;

  logic [3:0]   push;
  logic [3:0]   pop;
  logic [1:0]   hold_count_q [4];
  logic [3:0]   hold_write_q;
  logic [1:0]   hold_select_q [4];
  logic [3:0]   hold_ready_q;
  logic [7:0]   head_index [4];
  logic [63:0]  head_data [4];

  logic [3:0]   request [2];
  logic [3:0]   bank_grant [2];
  logic [1:0]   bank_winner [2];
  logic [1:0]   round_robin_q [2];
  logic [1:0]   write;
  logic [6:0]   write_row [2];
  logic [63:0]  write_data [2];
  logic [1:0]   last_valid_q;
  logic [6:0]   last_row_q [2];
  logic [127:0] written_q [2];

  logic [7:0]   retire_pointer_q;
  logic         head_bank;
  logic [6:0]   head_row;
  logic         present;
  logic         credit_ok;
  logic         issue;
  logic [1:0]   read;
  logic [63:0]  read_data [2];
  logic         read_valid_q;
  logic [1:0]   read_bank_q;
  logic         retired_q;
  logic [63:0]  word_q;
  logic         word_valid_q;
  logic         skip;
  logic         drop;
  logic         deliver;
  logic [2:0]   pending_q;

  logic [63:0]  out_fifo [OUT_DEPTH];
  logic [1:0]   fifo_count_q;
  logic [2:0]   fifo_write_q;
  logic [2:0]   fifo_read_q;
  logic [63:0]  fifo_head;
  logic         fifo_empty;
  logic         load_out;
  logic         fifo_push;
  logic         fifo_pop;
  logic [63:0]  next_word;
  logic [63:0]  out_data_q;
  logic         out_valid_q;
  logic [3:0]   out_flags_q;
  logic         accept_q;
  logic [3:0]   events_q;

  // Classify a result word for the counters
  function automatic logic [3:0] word_events(input logic [63:0] word);
    logic checksum;
    logic digest;
    checksum = word[63:62] == 2'b00;
    digest   = word[63:62] == 2'b01;
    return {checksum & word[34],
            digest & word[53] & ~word[51],
            checksum & word[32] & word[30] & ~word[31],
            checksum};
  endfunction

  // Hold the engine results, two entries per engine
  // Two entries let hold_ready come from a register while each engine still
  // delivers a word every cycle.
  for (genvar e = 0; e < 4; e++) begin : g_hold
    logic [1:0]  entry_load;
    logic [1:0]  entry_clk;
    logic [7:0]  entry_index [2];
    logic [63:0] entry_data [2];

    assign push[e]       = result_valid[e] & result_ready[e] & (result_port[e] == PORT);
    assign entry_load[0] = push[e] & ~hold_write_q[e];
    assign entry_load[1] = push[e] & hold_write_q[e];

    for (genvar k = 0; k < 2; k++) begin : g_entry
      csum_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (entry_load[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[k])
      );

      logic [7:0]  index_q;
      logic [56:0] data_q;

      // Hold the word without bits 61:55, which are 0 in every word kind
      always_ff @(posedge entry_clk[k]) begin
        index_q <= result_index[e];
        data_q  <= {result_data[e][63:62], result_data[e][54:0]};
      end

      assign entry_index[k] = index_q;
      assign entry_data[k]  = {data_q[56:55], 7'd0, data_q[54:0]};

      // Check that the entry loads only at a rising edge of clk
      // The gated clock must be low in the low phase of clk. The ports cannot
      // show an entry clocked on the other edge, because it takes the same
      // word half a cycle early and is not read before its count rises.
      a_entry_edge: assert property (@(posedge clk)
        !entry_clk[k]);
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        hold_count_q[e]  <= 2'd0;
        hold_write_q[e]  <= 1'b0;
        hold_select_q[e] <= 2'b01;
        hold_ready_q[e]  <= 1'b0;
      end else begin
        hold_count_q[e] <= hold_count_q[e] + {1'b0, push[e]} - {1'b0, pop[e]};
        hold_write_q[e] <= hold_write_q[e] ^ push[e];
        hold_ready_q[e] <= pop[e] | (hold_count_q[e] == 2'd0) | ((hold_count_q[e] == 2'd1) & ~push[e]);
        if (pop[e]) begin
          hold_select_q[e] <= {hold_select_q[e][0], hold_select_q[e][1]};
        end
      end
    end

    // Select the older entry
    assign head_index[e] = ({8{hold_select_q[e][0]}} & entry_index[0]) | ({8{hold_select_q[e][1]}} & entry_index[1]);
    assign head_data[e]  = ({64{hold_select_q[e][0]}} & entry_data[0]) | ({64{hold_select_q[e][1]}} & entry_data[1]);
  end

  assign hold_ready = hold_ready_q;

  // Arbitrate each bank round robin
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < 4; e++) begin : g_request
      assign request[b][e] = (hold_count_q[e] != 2'd0) & (head_index[e][0] == 1'(b));
    end

    always_comb begin
      logic found;
      found          = 1'b0;
      bank_grant[b]  = 4'd0;
      bank_winner[b] = 2'd0;
      for (int offset = 0; offset < 4; offset++) begin
        if (!found && request[b][2'(round_robin_q[b] + 2'(offset))]) begin
          found          = 1'b1;
          bank_winner[b] = 2'(round_robin_q[b] + 2'(offset));
        end
      end
      if (found) begin
        bank_grant[b][bank_winner[b]] = 1'b1;
      end
    end

    // Select the winning word
    always_comb begin
      write_row[b]  = 7'd0;
      write_data[b] = 64'd0;
      for (int e = 0; e < 4; e++) begin
        write_row[b]  = write_row[b] | ({7{bank_grant[b][e]}} & head_index[e][7:1]);
        write_data[b] = write_data[b] | ({64{bank_grant[b][e]}} & head_data[e]);
      end
    end

    assign write[b] = bank_grant[b] != 4'd0;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        round_robin_q[b] <= 2'd0;
        last_valid_q[b]  <= 1'b0;
      end else begin
        if (write[b]) begin
          round_robin_q[b] <= bank_winner[b] + 2'd1;
        end
        last_valid_q[b] <= write[b];
      end
    end

    always_ff @(posedge clk) begin
      last_row_q[b] <= write_row[b];
    end

    csum_regfile_128x64 u_bank (
      .clk           (clk),
      .write         (write[b]),
      .write_address (write_row[b]),
      .write_data    (write_data[b]),
      .read          (read[b]),
      .read_address  (head_row),
      .read_data     (read_data[b])
    );

    // Mark written entries a cycle after the write
    // The retire check compares the last write directly, so the late mark
    // costs no cycle.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        written_q[b] <= 128'd0;
      end else begin
        written_q[b] <= (written_q[b] | ({127'd0, last_valid_q[b]} << last_row_q[b]))
                      & ~({127'd0, read[b]} << head_row);
      end
    end
  end

  assign pop = bank_grant[0] | bank_grant[1];

  // Retire in index order
  assign head_bank = retire_pointer_q[0];
  assign head_row  = retire_pointer_q[7:1];
  assign present   = written_q[head_bank][head_row]
                   | (last_valid_q[head_bank] & (last_row_q[head_bank] == head_row));
  assign credit_ok = (pending_q != 3'(PENDING)) | accept_q | drop;
  assign issue     = present & credit_ok;
  assign read[0]   = issue & ~head_bank;
  assign read[1]   = issue & head_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      retire_pointer_q <= 8'd0;
      read_valid_q     <= 1'b0;
      read_bank_q      <= 2'b00;
      word_valid_q     <= 1'b0;
      retired_q        <= 1'b0;
    end else begin
      retire_pointer_q <= retire_pointer_q + {7'd0, issue};
      read_valid_q     <= issue;
      read_bank_q      <= read;
      word_valid_q     <= read_valid_q;
      retired_q        <= issue;
    end
  end

  assign retire = retired_q;

  // Register the bank output before any logic
  // The register loads every cycle, since the banks hold their outputs and
  // word_valid_q marks the cycles that count.
  always_ff @(posedge clk) begin
    word_q <= ({64{read_bank_q[0]}} & read_data[0]) | ({64{read_bank_q[1]}} & read_data[1]);
  end

  // Drop skip words
  assign skip    = word_q[63:62] == 2'b11;
  assign drop    = word_valid_q & skip;
  assign deliver = word_valid_q & ~skip;

  // Count words between the read and the port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_q <= 3'd0;
    end else begin
      pending_q <= pending_q + {2'd0, issue} - {2'd0, drop} - {2'd0, accept_q};
    end
  end

  // Queue words behind the output register
  assign fifo_empty = fifo_count_q == 2'd0;
  assign load_out   = ~out_valid_q | out_ready;
  assign fifo_pop   = load_out & ~fifo_empty;
  assign fifo_push  = deliver & ~(load_out & fifo_empty);

  // Select the oldest queued word, or the new word when the queue is empty
  always_comb begin
    fifo_head = 64'd0;
    for (int k = 0; k < OUT_DEPTH; k++) begin
      fifo_head = fifo_head | ({64{fifo_read_q[k]}} & out_fifo[k]);
    end
  end

  assign next_word = ({64{fifo_empty}} & word_q) | ({64{~fifo_empty}} & fifo_head);

  // Write every delivered word at the free slot
  // The pointer only moves when the word is not passed straight to the port.
  for (genvar k = 0; k < OUT_DEPTH; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (deliver && fifo_write_q[k]) begin
        out_fifo[k] <= word_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fifo_count_q <= 2'd0;
      fifo_write_q <= 3'b001;
      fifo_read_q  <= 3'b001;
    end else begin
      fifo_count_q <= fifo_count_q + {1'b0, fifo_push} - {1'b0, fifo_pop};
      if (fifo_push) begin
        fifo_write_q <= {fifo_write_q[1:0], fifo_write_q[2]};
      end
      if (fifo_pop) begin
        fifo_read_q <= {fifo_read_q[1:0], fifo_read_q[2]};
      end
    end
  end

  // Drive the result port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load_out) begin
      out_valid_q <= ~fifo_empty | deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data_q  <= next_word;
      out_flags_q <= word_events(next_word);
    end
  end

  assign out_data  = out_data_q;
  assign out_valid = out_valid_q;

  // Count accepted words
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      accept_q <= 1'b0;
      events_q <= 4'd0;
    end else begin
      accept_q <= out_valid_q & out_ready;
      events_q <= out_flags_q & {4{out_valid_q & out_ready}};
    end
  end

  assign events = events_q;

  // Check the buffer rules
  for (genvar b = 0; b < 2; b++) begin : g_check_bank
    logic [3:0] grants;
    logic [6:0] row;
    logic [6:0] last_row;
    logic       marked;

    assign grants   = bank_grant[b];
    assign row      = write_row[b];
    assign last_row = last_row_q[b];
    assign marked   = written_q[b][write_row[b]];

    a_one_write: assert property (@(posedge clk) disable iff (!core_rst_n)
      (grants & (grants - 4'd1)) == 4'd0);

    a_write_once: assert property (@(posedge clk) disable iff (!core_rst_n)
      !write[b] || (!marked && !(last_valid_q[b] && last_row == row)));

    a_read_write: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(write[b] && read[b] && row == head_row));
  end

  for (genvar e = 0; e < 4; e++) begin : g_check_hold
    logic [1:0] count;

    assign count = hold_count_q[e];

    a_hold_room: assert property (@(posedge clk) disable iff (!core_rst_n)
      !push[e] || count != 2'd2);
  end

  a_pending_range: assert property (@(posedge clk) disable iff (!core_rst_n)
    pending_q <= 3'(PENDING));

  a_queue_room: assert property (@(posedge clk) disable iff (!core_rst_n)
    !deliver || fifo_count_q < 2'(OUT_DEPTH));

endmodule
