// Engine input register and descriptor array

module engine_ingest #(
  parameter int DESC_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [6:0]   in_count,
  input  logic [511:0] in_data,
  input  logic [116:0] in_desc,

  // staging write from the input register
  output logic         write_next,
  output logic [6:0]   write_slot_next,
  output logic [511:0] write_data,
  output logic [7:0]   written_slots,
  output logic [7:0]   accepted_slots,

  // descriptor head for frame setup
  input  logic         head_take,
  output logic         head_valid,
  output logic [3:0]   head_frame,
  output logic [116:0] head_desc,

  // frame end marks for the reader
  input  logic [3:0]   mark_frame,
  output logic         mark_complete,
  output logic [7:0]   mark_last_beat,
  output logic [6:0]   mark_last_count,

  // fields echoed in the result words
  input  logic [3:0]   echo_frame,
  output logic [116:0] echo_desc,

  // rows of every entry for the context hazard check
  output logic [DESC_DEPTH*8-1:0] entry_row,
  output logic [DESC_DEPTH-1:0]   entry_crc,
  output logic [4:0]              setup_pointer,
  output logic [4:0]              frames_received
);

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [6:0]   beat_count;
  logic [7:0]   beat_slot;
  logic [116:0] beat_desc;
  logic [3:0]   beat_frame;
  logic [7:0]   beat_index;
  logic [7:0]   slot_pointer;
  logic [3:0]   frame_pointer;
  logic [7:0]   next_index;
  logic [4:0]   desc_pointer;

  // Register the incoming beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      slot_pointer  <= '0;
      frame_pointer <= '0;
      next_index    <= '0;
    end else begin
      beat_valid <= in_valid;
      if (in_valid) begin
        slot_pointer <= slot_pointer + 8'd1;
        if (in_last) begin
          frame_pointer <= frame_pointer + 4'd1;
          next_index    <= '0;
        end else begin
          next_index <= next_index + 8'd1;
        end
      end
    end
  end

  // Take every beat's fields without an enable
  // Each field is read only with beat_valid, and beat_desc only with
  // beat_valid and beat_first. At line rate in_valid is high on nearly every
  // cycle, so a gate would save little, and as the enable of the clock gates
  // of these 664 registers it arrived after the gates' clock.
  always_ff @(posedge clk) begin
    beat_first <= in_first;
    beat_last  <= in_last;
    beat_count <= in_count;
    beat_slot  <= slot_pointer;
    beat_frame <= frame_pointer;
    beat_index <= next_index;
    write_data <= in_data;
    beat_desc  <= in_desc;
  end

  // Count slots once their staging write is issued
  logic [7:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign write_next      = beat_valid;
  assign write_slot_next = beat_slot[6:0];
  assign written_slots   = write_pointer;
  assign accepted_slots  = slot_pointer;

  // Store descriptors and frame end marks
  logic [116:0] desc_array      [DESC_DEPTH];
  logic [7:0]   last_beat_array [DESC_DEPTH];
  logic [6:0]   last_count_array[DESC_DEPTH];
  logic [DESC_DEPTH-1:0] complete;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      desc_array[beat_frame] <= beat_desc;
    end
    if (beat_valid && beat_last) begin
      last_beat_array[beat_frame]  <= beat_index;
      last_count_array[beat_frame] <= beat_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        complete[beat_frame] <= 1'b1;
      end else if (beat_first) begin
        complete[beat_frame] <= 1'b0;
      end
    end
  end

  // Hand descriptors to frame setup in order
  logic [4:0] setup_next;
  logic [4:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pointer <= '0;
      setup_next   <= '0;
    end else begin
      if (in_valid && in_first) begin
        desc_pointer <= desc_pointer + 5'd1;
      end
      if (head_take) begin
        setup_next <= setup_next + 5'd1;
      end
    end
  end

  // Take a descriptor from the input register before it reaches the array
  // The port itself is never looked at, so every input lands in a register first.
  assign pending    = desc_pointer - setup_next;
  assign head_frame = setup_next[3:0];
  assign setup_pointer   = setup_next;
  assign frames_received = desc_pointer;

  always_comb begin
    if (pending == 5'd1 && beat_valid && beat_first) begin
      head_valid = 1'b1;
      head_desc  = beat_desc;
    end else begin
      head_valid = (pending != 5'd0);
      head_desc  = desc_array[setup_next[3:0]];
    end
  end

  // Read the frame end marks and echoed fields
  assign mark_complete   = complete[mark_frame];
  assign mark_last_beat  = last_beat_array[mark_frame];
  assign mark_last_count = last_count_array[mark_frame];
  assign echo_desc       = desc_array[echo_frame];

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry
    assign entry_row[8*i +: 8] = desc_array[i][83:76];
    assign entry_crc[i]        = desc_array[i][2] || desc_array[i][3];
  end

endmodule
