// Marina-CSUM top-level testbench

`timescale 1ns / 1ps

module marina_csum_tb;

  import marina_csum_tb_pkg::*;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [511:0] axis_tdata [2];
  logic [63:0] axis_tkeep [2];
  logic [127:0] axis_tuser [2];
  logic [1:0] axis_tlast = '0;
  logic [1:0] axis_tvalid = '0;
  logic [1:0] axis_tready;

  logic [63:0] res_data [2];
  logic [1:0] res_valid;
  logic [1:0] res_ready = '0;

  logic s_axil_aclk;
  logic s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  marina_csum dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_axis_tdata  (axis_tdata[0]),
    .tx_axis_tkeep  (axis_tkeep[0]),
    .tx_axis_tuser  (axis_tuser[0]),
    .tx_axis_tlast  (axis_tlast[0]),
    .tx_axis_tvalid (axis_tvalid[0]),
    .tx_axis_tready (axis_tready[0]),
    .rx_axis_tdata  (axis_tdata[1]),
    .rx_axis_tkeep  (axis_tkeep[1]),
    .rx_axis_tuser  (axis_tuser[1]),
    .rx_axis_tlast  (axis_tlast[1]),
    .rx_axis_tvalid (axis_tvalid[1]),
    .rx_axis_tready (axis_tready[1]),
    .tx_res_data    (res_data[0]),
    .tx_res_valid   (res_valid[0]),
    .tx_res_ready   (res_ready[0]),
    .rx_res_data    (res_data[1]),
    .rx_res_valid   (res_valid[1]),
    .rx_res_ready   (res_ready[1]),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // AXI4-Lite access
  class lite_req_c;
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    bit done;
    bit aborted;
    bit [1:0] resp;
    bit [31:0] rdata;
    longint t_post;
    longint t_start;
    longint t_accept;
    longint t_done;
    longint t_perform;
    bit addr_done;
    bit data_done;

    function new();
      write = 0;
      addr = '0;
      data = '0;
      strb = '0;
      done = 0;
      aborted = 0;
      resp = '0;
      rdata = '0;
      t_post = 0;
      t_start = 0;
      t_accept = -1;
      t_done = 0;
      t_perform = -1;
      addr_done = 0;
      data_done = 0;
    endfunction
  endclass

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941;
  longint watchdog_cycles = 400000;

  // Power-on forms, and result ready held at 0 until the power-on reset ends
  localparam int POWER_ON_LITE = 0;
  localparam int POWER_ON_CORE_LATE = 1;
  localparam int POWER_ON_JOINT = 2;
  int power_on_form = POWER_ON_JOINT;
  bit power_on_hold = 1'b1;

  // Bench state
  longint cycle = 0;
  int errors = 0;
  int next_frame_id = 0;
  event tick;

  bit rst_n_req = 1'b0;
  bit aresetn_req = 1'b0;
  int res_ready_pct [2] = '{100, 100};
  int lite_ready_pct = 100;

  frame_c send_q [2][$];
  frame_c cur [2];
  int beat [2];
  int gap_left [2];
  frame_c pend_q [2][$];
  bit collect [2];
  bit [63:0] collected [2][$];
  longint bytes_in [2];
  longint beats_in [2];
  longint frames_in [2];
  longint words_out [2];
  longint stall_cycles [2];
  longint aborted_frames = 0;
  longint core_resets = 0;
  int core_refusals = 0;

  // Traffic generator
  int traffic_mode [2];
  int traffic_left [2];
  int virus_step [2];
  frame_c virus_sent [$];
  int port_ctx [2][$];
  stream_c streams [1024];

  // Register model
  bit [1:0] ctrl_model = 2'b11;
  bit [31:0] sel_model = 0;
  bit [31:0] state_model = 32'hFFFFFFFF;
  bit [31:0] count_model = 0;

  // Reset state
  bit core_in_reset = 1'b1;
  bit lite_in_reset = 1'b1;
  longint reset_first [$];
  longint reset_last [$];
  int both_low_edges = 0;
  int both_low_cycles = 0;
  int lite_rises = 0;
  int core_low_edges = 0;
  int lite_low_rises = 0;
  bit core_reset_acted = 1'b0;
  bit lite_reset_acted = 1'b0;
  bit design_checks_on = 1'b0;
  longint lite_reset_edge = -1;

  // AXI4-Lite outputs through a joint reset or the power-on reset
  bit quiet_armed = 1'b0;
  string quiet_label = "joint reset";
  bit quiet_on = 1'b0;
  longint quiet_from = 0;
  int quiet_edges = 0;
  int quiet_bad = 0;
  int quiet_after = 0;

  // AXI4-Lite readies against their channels
  // A channel's taken_at is the edge of its handshake while it holds that
  // access, and -1 while it is empty.
  longint aw_taken_at = -1;
  longint w_taken_at = -1;
  longint ar_taken_at = -1;
  int lite_high_rises = 0;
  longint ready_edges = 0;
  int ready_bad = 0;

  // Previous falling-edge samples: what the rising edge between saw
  bit q_rst_n = 1'b0;
  bit q_aresetn = 1'b0;
  bit q_aclk = 1'b0;
  bit [1:0] q_tvalid = '0;
  bit [1:0] q_tready = '0;
  bit [1:0] q_res_valid = '0;
  bit [1:0] q_res_ready = '0;
  bit [63:0] q_res_data [2];
  bit q_awready = 1'b0;
  bit q_wready = 1'b0;
  bit q_arready = 1'b0;
  bit q_bvalid = 1'b0;
  bit q_rvalid = 1'b0;
  bit [1:0] q_bresp = '0;
  bit [1:0] q_rresp = '0;
  bit [31:0] q_rdata = '0;

  // AXI4-Lite master
  lite_req_c write_q [$];
  lite_req_c read_q [$];
  lite_req_c write_cur;
  lite_req_c read_cur;
  longint lite_responses = 0;

  // Counter events, for clears during traffic
  bit log_events = 1'b0;
  longint event_cycle [$];
  int event_port [$];
  bit [63:0] event_word [$];

  // Model counts per cycle, for counter reads during traffic
  bit live_counters = 1'b0;
  bit [31:0] history [256][5];
  longint window_reserved [2];

  // rst_n as sampled at each rising edge, and reorder indexes reserved since the last core reset
  bit reset_seen [256];
  longint reserved_words [2];

  // Vector file lines
  localparam int CASE_LINES = 32768;
  bit [799:0] case_lines [CASE_LINES];

  // Window statistics
  longint window_start = 0;
  longint window_bytes [2];
  longint window_beats [2];
  longint window_frames [2];
  longint window_words [2];
  bit window_open = 1'b0;

  // Start from a defined state, whatever the simulator fills in
  function automatic void clear_state();
    for (int port = 0; port < 2; port++) begin
      beat[port] = 0;
      gap_left[port] = 0;
      collect[port] = 0;
      bytes_in[port] = 0;
      beats_in[port] = 0;
      frames_in[port] = 0;
      words_out[port] = 0;
      stall_cycles[port] = 0;
      traffic_mode[port] = 0;
      traffic_left[port] = 0;
      virus_step[port] = 0;
      window_bytes[port] = 0;
      window_beats[port] = 0;
      window_frames[port] = 0;
      window_words[port] = 0;
      window_reserved[port] = 0;
      reserved_words[port] = 0;
      res_ready_pct[port] = 100;
      q_res_data[port] = '0;
      axis_tdata[port] = '0;
      axis_tkeep[port] = '0;
      axis_tuser[port] = '0;
    end
    for (int index = 0; index < 256; index++) begin
      history[index] = '{0, 0, 0, 0, 0};
      reset_seen[index] = 1;
    end
    for (int ctx = 0; ctx < 1024; ctx++) begin
      ctx_known[ctx] = 0;
      ctx_row[ctx] = '0;
    end
    clear_counts();
  endfunction

  // Report an error
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  // Clock from +period_ns
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Note the power-on outputs before the first clk edge, so that an s_axil_aclk rise there counts
  initial begin
    real period = 0.941;
    void'($value$plusargs("period_ns=%f", period));
    #(period / 4.0);
    q_aclk = s_axil_aclk;
    $display("[0] power-on: s_axil_aclk %0d, awready %0d wready %0d arready %0d bvalid %0d rvalid %0d bresp %0d rresp %0d rdata %08h before the first clk edge",
             s_axil_aclk, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp,
             s_axil_rresp, s_axil_rdata);
  end

  // Build a frame of random bytes
  function automatic frame_c new_frame(int port, int len);
    frame_c f = new(port, len);
    f.id = next_frame_id++;
    foreach (f.data[index])
      f.data[index] = 8'(rnd());
    return f;
  endfunction

  // Set the checksum field so that a verify frame passes
  function automatic void make_csum_good(frame_c f);
    int start = int'(f.desc[21:8]);
    int offset = int'(f.desc[35:22]);
    bit [15:0] fold;
    if (offset + 1 >= f.len || offset < start || ((offset - start) % 2) != 0)
      return;
    f.data[offset] = 0;
    f.data[offset + 1] = 0;
    fold = csum_fold(f.data, start, f.len, f.desc[79:64]);
    f.data[offset] = 8'(~fold >> 8);
    f.data[offset + 1] = 8'(~fold);
  endfunction

  // Plain checksum frame (no context)
  function automatic frame_c plain_frame(int port, int len, bit verify, int good_pct);
    frame_c f = new_frame(port, len);
    int start = rnd_range(0, (len - 1) < 80 ? len - 1 : 80);
    int offset = start;
    if (len - start >= 2)
      offset = start + 2 * rnd_range(0, ((len - start - 2) < 40 ? len - start - 2 : 40) / 2);
    f.desc = make_desc(verify, 1'b1, 1'b0, 1'b0, start, offset, 0, 0, 16'(rnd()), rnd_range(0, 1023), 0);
    if (offset + 1 < len && !verify) begin
      f.data[offset] = 0;
      f.data[offset + 1] = 0;
    end
    if (verify && chance(good_pct))
      make_csum_good(f);
    f.label = "plain";
    return f;
  endfunction

  // Frame that closes on a context with nothing left to close, so its closing word is a skip word
  function automatic frame_c idle_close_frame(int port, int ctx, int len);
    frame_c f = new_frame(port, len);
    f.desc = make_desc(port == 1, 1'b1, 1'b1, 1'b0, 14, 30, 20, 0, 16'(rnd()), ctx, 0);
    f.label = $sformatf("ctx%0d idle close", ctx);
    return f;
  endfunction

  // Frame that opens a digest running past its end, on a context drawn from the port's set
  // It reserves a checksum word and an opening word, which is a skip word.
  function automatic frame_c spread_frame(int port, int len);
    int ctx = port_ctx[port][rnd_range(0, port_ctx[port].size() - 1)];
    frame_c f = new_frame(port, len);
    f.desc = make_desc(port == 1, 1'b1, 1'b0, 1'b1, 14, 30, 0, rnd_range(0, len - 1), 16'(rnd()), ctx, len + 100);
    f.label = $sformatf("ctx%0d spread", ctx);
    return f;
  endfunction

  // Segment of a context's PDU stream behind a header
  function automatic frame_c segment(int port, int ctx, int header, int payload, bit verify,
                                     int good_pct, int pdu_len);
    stream_c s = streams[ctx];
    byte unsigned bytes [$];
    bit close;
    bit open = 0;
    int take;
    int crc_start = 0;
    int crc_len = 0;
    int start;
    int offset;
    frame_c f;

    for (int index = 0; index < header; index++)
      bytes.push_back(8'(rnd()));
    close = (s.pending.size() > 0);
    take = (payload < s.pending.size()) ? payload : s.pending.size();
    for (int index = 0; index < take; index++)
      bytes.push_back(s.pending.pop_front());
    if (payload > take) begin
      int more;
      int count = (pdu_len >= 0) ? pdu_len : rnd_range(s.pdu_min, s.pdu_max);
      s.add_pdu(count, 32'hFFFFFFFF);
      open = 1;
      crc_start = header + take;
      crc_len = count;
      more = ((payload - take) < (count + 4)) ? payload - take : count + 4;
      for (int index = 0; index < more; index++)
        bytes.push_back(s.pending.pop_front());
    end

    f = new(port, bytes.size());
    f.id = next_frame_id++;
    foreach (bytes[index])
      f.data[index] = bytes[index];

    // Checksum field inside the header, TCP-like where the header allows
    start = (header >= 54) ? 34 : ((header >= 20) ? header - 20 : 0);
    offset = (header >= 54) ? 50 : ((header >= 20) ? header - 4 : 0);
    f.desc = make_desc(verify, 1'b1, close, open, start, offset, header, crc_start, 16'(rnd()), ctx, crc_len);
    if (offset + 1 < f.len && !verify) begin
      f.data[offset] = 0;
      f.data[offset + 1] = 0;
    end
    if (verify && chance(good_pct))
      make_csum_good(f);
    f.label = $sformatf("ctx%0d", ctx);
    return f;
  endfunction

  // Append random bytes after the regions of a frame
  function automatic frame_c extend(frame_c f, int count);
    byte unsigned bytes [] = new[f.len + count](f.data);
    for (int index = f.len; index < f.len + count; index++)
      bytes[index] = 8'(rnd());
    f.data = bytes;
    f.len += count;
    if (f.desc[0])
      make_csum_good(f);
    return f;
  endfunction

  // Queue a frame on its port
  function automatic void send(frame_c f);
    send_q[f.port].push_back(f);
  endfunction

  // Beat entries in the store in front of each engine, shared by both ports
  localparam int STORE_ENTRIES = 2;

  // Traffic profiles
  localparam int MODE_MIXED = 1;
  localparam int MODE_VIRUS = 2;
  localparam int MODE_PLAIN64 = 3;
  localparam int MODE_RANDOM = 4;

  function automatic bit streams_ready(int port);
    if (port_ctx[port].size() == 0)
      return 0;
    foreach (port_ctx[port][index])
      if (!ctx_known[port_ctx[port][index]])
        return 0;
    return 1;
  endfunction

  function automatic frame_c traffic_frame(int port);
    bit verify = (port == 1);
    case (traffic_mode[port])
      // Two full beats a frame, each closing on a running digest, the ports two engines apart.
      // A frame on a context reserves two result words and a port retires one a cycle, so two beats
      // a frame keep the ports, the engines' reads and the retire all saturated. Each engine's
      // contexts are taken in turn, so that no frame waits at setup for its row's write-back.
      MODE_VIRUS: begin
        int engine = (virus_step[port] + 2 * port) % 4;
        int turn = (virus_step[port] / 4) % (port_ctx[port].size() / 4);
        int ctx = port_ctx[port][engine + 4 * turn];
        frame_c f;
        virus_step[port]++;
        if (!streams_ready(port))
          return plain_frame(port, 128, verify, 50);
        f = segment(port, ctx, 14, 128 - 14, verify, 50, -1);
        virus_sent.push_back(f);
        return f;
      end
      MODE_PLAIN64: begin
        return plain_frame(port, 64, verify, 50);
      end

      MODE_RANDOM: begin
        frame_c f;
        if (streams_ready(port) && chance(40)) begin
          int ctx = port_ctx[port][rnd_range(0, port_ctx[port].size() - 1)];
          int header = rnd_range(20, 80);
          f = segment(port, ctx, header, rnd_range(1, chance(20) ? 3000 : 600), chance(50), 50, -1);
        end else begin
          int len = chance(30) ? rnd_range(1, 80) : (chance(10) ? rnd_range(1500, 4000) : rnd_range(60, 1500));
          f = plain_frame(port, len, chance(50), 50);
          if (chance(10))
            f.desc[1] = 1'b0;
          if (chance(8)) begin
            f.desc[21:8] = 14'(rnd_range(len, len + 200));
            f.label = "csum_start_error";
          end
          if (chance(8) && streams_ready(port)) begin
            int ctx = port_ctx[port][rnd_range(0, port_ctx[port].size() - 1)];
            if (streams[ctx].pending.size() == 0) begin
              f.desc[3] = 1'b1;
              f.desc[89:80] = 10'(ctx);
              f.desc[63:50] = 14'(rnd_range(len, len + 100));
              f.desc[119:96] = 24'(rnd_range(0, 500));
              f.label = "crc_start_error";
            end
          end
        end
        if (chance(20))
          f.gap = rnd_range(1, 8);
        f.bubble_pct = chance(20) ? 20 : 0;
        return f;
      end
      default: begin
        int len;
        if (streams_ready(port) && chance(25)) begin
          int ctx = port_ctx[port][rnd_range(0, port_ctx[port].size() - 1)];
          return segment(port, ctx, 54, rnd_range(64, 1460), verify, 70, -1);
        end
        case (rnd_range(0, 9))
          0, 1: len = rnd_range(64, 127);
          2, 3, 4: len = rnd_range(128, 1023);
          default: len = rnd_range(1024, 1518);
        endcase
        return plain_frame(port, len, verify, 70);
      end
    endcase
  endfunction

  // Core reset seen at a rising edge for the first time
  function automatic void core_reset_begin();
    core_resets++;
    reserved_words = '{0, 0};
    reset_first.push_back(cycle);
    reset_last.push_back(cycle);
    for (int port = 0; port < 2; port++) begin
      aborted_frames += pend_q[port].size();
      pend_q[port].delete();
      if (cur[port] != null && beat[port] > 0) begin
        cur[port] = null;
        aborted_frames++;
      end
      collected[port].delete();

      // Drop frames on contexts, whose rows and streams the reset leaves undefined
      if (cur[port] != null && (cur[port].desc[2] || cur[port].desc[3]))
        cur[port] = null;
      for (int index = send_q[port].size() - 1; index >= 0; index--)
        if (send_q[port][index].desc[2] || send_q[port][index].desc[3])
          send_q[port].delete(index);
    end
    clear_counts();
    for (int ctx = 0; ctx < 1024; ctx++) begin
      ctx_known[ctx] = 0;
      if (streams[ctx] != null)
        streams[ctx].pending.delete();
    end
  endfunction

  // Beat accepted at the rising edge just passed
  function automatic void beat_taken(int port, bit in_reset);
    frame_c f = cur[port];
    int count;
    if (f == null) begin
      if (!in_reset)
        fail($sformatf("port %0d: beat handshake with no frame driven", port));
      return;
    end
    if (in_reset) begin
      if (beat[port] > 0)
        aborted_frames++;
      cur[port] = null;
      return;
    end
    count = (f.len - 64 * beat[port]) < 64 ? f.len - 64 * beat[port] : 64;
    if (beat[port] == 0) begin
      f.t_first = cycle;
      if (!collect[port]) begin
        bit [1:0] other = ctrl_model;

        // A CTRL write in progress may act on this frame or not; only csum_enable is changed that way
        if (write_cur != null && (write_cur.addr & 12'hFFC) == REG_CTRL)
          other = merge({30'h0, ctrl_model}, write_cur.data, write_cur.strb) & 2'b11;
        if (other != ctrl_model) begin
          bit [63:0] row = ctx_row[int'(f.desc[89:80])];
          model_frame(f, other);
          f.other_words = f.words;
          ctx_row[int'(f.desc[89:80])] = row;
        end
        model_frame(f, ctrl_model);
        pend_q[port].push_back(f);
      end
      reserved_words[port] += 1 + (f.desc[2] & ctrl_model[1]) + (f.desc[3] & ctrl_model[1]);
      if (window_open)
        window_reserved[port] += 1 + (f.desc[2] & ctrl_model[1]) + (f.desc[3] & ctrl_model[1]);
      frames_in[port]++;
      if (window_open)
        window_frames[port]++;
    end
    bytes_in[port] += count;
    beats_in[port]++;
    if (window_open) begin
      window_bytes[port] += count;
      window_beats[port]++;
    end
    if (64 * (beat[port] + 1) >= f.len) begin
      f.t_last = cycle;
      cur[port] = null;
    end else begin
      beat[port]++;
    end
  endfunction

  // Result word accepted at the rising edge just passed
  function automatic void word_taken(int port, bit [63:0] word);
    frame_c f;
    bit [63:0] expected;
    words_out[port]++;
    if (window_open)
      window_words[port]++;
    if (collect[port]) begin
      collected[port].push_back(word);
      return;
    end
    if (pend_q[port].size() == 0) begin
      fail($sformatf("port %0d: unexpected result word %016h %s", port, word, word_text(word)));
      return;
    end
    f = pend_q[port][0];
    expected = f.words[f.retired];
    if (word !== expected && f.other_words.size() == f.words.size() && word === f.other_words[f.retired]) begin
      f.words = f.other_words;
      expected = word;
    end
    if (word !== expected) begin
      fail($sformatf("port %0d frame %0d (%s, %0d bytes, desc %032h, CTRL %0d, context row before %016h) word %0d: expected %016h %s, seen %016h %s",
                     port, f.id, f.label, f.len, f.desc, f.ctrl, f.row_before, f.retired, expected,
                     word_text(expected), word, word_text(word)));
      if (f.retired == 0 && f.previous != "")
        $display("  previous frame of context %0d: %s", f.desc[89:80], f.previous);
      if (f.retired == 0 && errors < 4)
        for (int index = 0; index < f.len; index += 32) begin
          string text = "";
          for (int lane = index; lane < index + 32 && lane < f.len; lane++)
            text = {text, $sformatf("%02h", f.data[lane])};
          $display("  frame %0d bytes %0d: %s", f.id, index, text);
        end

      // Follow the design over a missing or an extra digest word so that later frames are still checked
      if (word[63:62] == 2'b01 && expected[63:62] == 2'b00) begin
        count_word(port, word);
        return;
      end
      if (word[63:62] == 2'b00 && word[33] && word[29:16] == expected[29:16]) begin
        count_word(port, word);
        f.t_retire = cycle;
        void'(pend_q[port].pop_front());
        return;
      end
    end
    count_word(port, word);
    if (log_events) begin
      event_cycle.push_back(cycle);
      event_port.push_back(port);
      event_word.push_back(word);
    end
    f.retired++;
    if (f.retired == f.words.size()) begin
      f.t_retire = cycle;
      void'(pend_q[port].pop_front());
    end
  endfunction

  // Register model for a completed write
  function automatic bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
    bit [31:0] value = old;
    for (int lane = 0; lane < 4; lane++)
      if (strb[lane])
        value[8 * lane +: 8] = data[8 * lane +: 8];
    return value;
  endfunction

  function automatic void write_model(lite_req_c r);
    if (r.resp != RESP_OKAY)
      return;
    case (r.addr & 12'hFFC)
      REG_CTRL: ctrl_model = merge({30'h0, ctrl_model}, r.data, r.strb) & 2'b11;
      REG_CTX_SEL: sel_model = merge(sel_model, r.data, r.strb) & 32'h3FF;
      REG_CTX_STATE: state_model = merge(state_model, r.data, r.strb);
      REG_CTX_COUNT: count_model = merge(count_model, r.data, r.strb) & 32'h87FFFFFF;
      REG_CTX_CMD: begin
        if (r.strb[0] && r.data[0]) begin
          ctx_row[sel_model[9:0]] = make_row(count_model[31], int'(count_model[26:24]),
                                             int'(count_model[23:0]), state_model);
          ctx_known[sel_model[9:0]] = 1;
        end
      end
      REG_CNT_CLEAR: clear_counts();
      default: ;
    endcase
  endfunction

  // Counter read during traffic: at least the words taken 4 cycles before the address, at most those before the data
  function automatic void check_live_read(lite_req_c r);
    int index;
    bit [31:0] low;
    bit [31:0] high;
    case (r.addr)
      REG_TX_FRAMES: index = 0;
      REG_RX_FRAMES: index = 1;
      REG_CSUM_FAIL: index = 2;
      REG_CRC_FAIL: index = 3;
      REG_DESC_ERR: index = 4;
      default: return;
    endcase
    if (cycle - r.t_accept > 200)
      return;
    low = history[(r.t_accept - 4) % 256][index];
    high = (index == 0) ? count_tx_frames : (index == 1) ? count_rx_frames : (index == 2) ? count_csum_fail :
           (index == 3) ? count_crc_fail : count_desc_err;
    if (r.resp != RESP_OKAY || r.rdata < low || r.rdata > high)
      fail($sformatf("counter %03h read during traffic: resp %0d value %0d, expected %0d to %0d",
                     r.addr, r.resp, r.rdata, low, high));
  endfunction

  // Ready of one channel as the s_axil_aclk edge just passed saw it
  // The third edge with s_axil_aresetn high loads the first ready of 1, so
  // the fourth is the first edge that must see it.
  function automatic void check_ready(string name, bit ready, longint taken_at, string response);
    if (ready && taken_at >= 0) begin
      if (ready_bad == 0)
        fail($sformatf("AXI4-Lite %s 1 while its channel holds the access taken at cycle %0d, expected 0 up to the %s handshake",
                       name, taken_at, response));
      ready_bad++;
    end else if (!ready && taken_at < 0 && lite_high_rises >= 4) begin
      if (ready_bad == 0)
        fail($sformatf("AXI4-Lite %s 0 with its channel empty at s_axil_aclk edge %0d after s_axil_aresetn rose, expected 1",
                       name, lite_high_rises));
      ready_bad++;
    end
  endfunction

  // AXI4-Lite handshakes at the clk_lite edge just passed
  function automatic void lite_edge();
    bit aw_fire = s_axil_awvalid && q_awready;
    bit w_fire = s_axil_wvalid && q_wready;
    bit ar_fire = s_axil_arvalid && q_arready;
    bit b_fire = s_axil_bready && q_bvalid;
    bit r_fire = s_axil_rready && q_rvalid;

    lite_rises++;
    lite_low_rises = q_aresetn ? 0 : lite_low_rises + 1;
    if (lite_low_rises >= 4)
      lite_reset_acted = 1;
    if (!q_aresetn) begin
      if (aw_fire || w_fire || ar_fire || b_fire || r_fire)
        fail("AXI4-Lite handshake while s_axil_aresetn is low");
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI4-Lite outputs not idle in reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (!lite_in_reset) begin
        lite_reset_edge = cycle;
        ctrl_model = 2'b11;
        sel_model = 0;
        state_model = 32'hFFFFFFFF;
        count_model = 0;
      end
      aw_taken_at = -1;
      w_taken_at = -1;
      ar_taken_at = -1;
      lite_high_rises = 0;
      lite_in_reset = 1;
      return;
    end
    lite_in_reset = 0;

    // Readies
    lite_high_rises++;
    if (lite_reset_acted) begin
      ready_edges++;
      check_ready("awready", q_awready, aw_taken_at, "B");
      check_ready("wready", q_wready, w_taken_at, "B");
      check_ready("arready", q_arready, ar_taken_at, "R");
    end

    // Responses
    if (b_fire) begin
      if (write_cur == null || !write_cur.addr_done || !write_cur.data_done) begin
        fail($sformatf("AXI4-Lite write response with no write outstanding (bresp %0d)", q_bresp));
      end else begin
        write_cur.resp = q_bresp;
        write_cur.t_done = cycle;
        write_cur.done = 1;
        if (lite_ready_pct == 100 && cycle - write_cur.t_accept > 32)
          fail($sformatf("AXI4-Lite write of %03h answered %0d clk cycles after its handshake", write_cur.addr,
                         cycle - write_cur.t_accept));
        write_model(write_cur);
        lite_responses++;
        write_cur = null;
      end
    end
    if (r_fire) begin
      if (read_cur == null || !read_cur.addr_done) begin
        fail($sformatf("AXI4-Lite read response with no read outstanding (rresp %0d)", q_rresp));
      end else begin
        read_cur.resp = q_rresp;
        read_cur.rdata = q_rdata;
        read_cur.t_done = cycle;
        read_cur.done = 1;
        if (lite_ready_pct == 100 && cycle - read_cur.t_accept > 32)
          fail($sformatf("AXI4-Lite read of %03h answered %0d clk cycles after its handshake", read_cur.addr,
                         cycle - read_cur.t_accept));
        if (live_counters)
          check_live_read(read_cur);
        lite_responses++;
        read_cur = null;
      end
    end

    // Requests
    if (aw_fire) begin
      if (write_cur == null)
        fail("bench: AW handshake with no write");
      else
        write_cur.addr_done = 1;
    end
    if (w_fire) begin
      if (write_cur == null)
        fail("bench: W handshake with no write");
      else
        write_cur.data_done = 1;
    end
    if (write_cur != null && write_cur.addr_done && write_cur.data_done && write_cur.t_accept < 0)
      write_cur.t_accept = cycle;
    if (ar_fire) begin
      if (read_cur == null) begin
        fail("bench: AR handshake with no read");
      end else begin
        read_cur.addr_done = 1;
        read_cur.t_accept = cycle;
      end
    end

    // Update what each channel holds
    if (b_fire) begin
      aw_taken_at = -1;
      w_taken_at = -1;
    end
    if (r_fire)
      ar_taken_at = -1;
    if (aw_fire)
      aw_taken_at = cycle;
    if (w_fire)
      w_taken_at = cycle;
    if (ar_fire)
      ar_taken_at = cycle;

    // Note the edge that performs each access
    if (write_cur != null && s_axil_bvalid && !q_bvalid)
      write_cur.t_perform = cycle;
    if (read_cur != null && s_axil_rvalid && !q_rvalid)
      read_cur.t_perform = cycle;
  endfunction

  // AXI4-Lite outputs through an armed reset
  // A power-on watch takes s_axil_aclk rises from the first clk edge on, which
  // the handshake model skips.
  function automatic void lite_quiet_watch(bit aclk_rise);
    if (!quiet_armed)
      return;

    // Start at the third clk edge with both resets low, or at an earlier s_axil_aclk edge in reset
    if (!quiet_on && quiet_after == 0 && !q_aresetn && (both_low_cycles >= 3 || aclk_rise)) begin
      quiet_on = 1;
      quiet_from = cycle;
      quiet_edges = 0;
      quiet_bad = 0;
      if (aclk_rise)
        $display("[%0d] %s: AXI4-Lite outputs watched from the first s_axil_aclk edge with s_axil_aresetn low",
                 cycle, quiet_label);
      else
        $display("[%0d] %s: AXI4-Lite outputs watched from the third clk edge with both resets low", cycle,
                 quiet_label);
    end

    // Check every output while the edge just passed saw s_axil_aresetn low
    if (quiet_on && !q_aresetn) begin
      quiet_edges++;
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_rvalid !== 1'b0 || s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00 || s_axil_rdata !== 32'h0) begin
        if (quiet_bad == 0)
          fail($sformatf("AXI4-Lite outputs in the %s, watched since cycle %0d: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d bresp %0d rresp %0d rdata %08h, all must be 0",
                         quiet_label, quiet_from, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                         s_axil_rvalid, s_axil_bresp, s_axil_rresp, s_axil_rdata));
        quiet_bad++;
      end
      return;
    end
    if (quiet_on) begin
      quiet_on = 0;
      quiet_after = 0;
      $display("[%0d] %s: AXI4-Lite outputs not 0 at %0d of %0d clk edges up to the release of s_axil_aresetn",
               cycle, quiet_label, quiet_bad, quiet_edges);
    end

    // Check the readies that the first two s_axil_aclk edges after the release sample
    if (aclk_rise && q_aresetn && quiet_edges > 0) begin
      quiet_after++;
      if (q_awready || q_wready || q_arready)
        fail($sformatf("AXI4-Lite readies at s_axil_aclk edge %0d after s_axil_aresetn rose from the %s: awready %0d wready %0d arready %0d, expected 0",
                       quiet_after, quiet_label, q_awready, q_wready, q_arready));
      if (quiet_after == 2) begin
        $display("[%0d] %s: readies checked at the first two s_axil_aclk edges after the release", cycle, quiet_label);
        quiet_armed = 0;
        quiet_after = 0;
        quiet_edges = 0;
      end
    end
  endfunction

  // AXI4-Lite drive after a clk_lite edge
  function automatic void lite_drive();
    if (!aresetn_req) begin
      if (s_axil_aresetn) begin
        if (write_cur != null) begin
          write_cur.aborted = 1;
          write_cur.done = 1;
          write_cur = null;
        end
        if (read_cur != null) begin
          read_cur.aborted = 1;
          read_cur.done = 1;
          read_cur = null;
        end
      end
      s_axil_aresetn = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end
    s_axil_aresetn = 1'b1;

    // Start accesses only after an edge that saw the reset released
    if (q_aresetn) begin
      if (write_cur == null && write_q.size() > 0) begin
        write_cur = write_q.pop_front();
        write_cur.t_start = cycle;
        write_cur.t_accept = -1;
        s_axil_awaddr = write_cur.addr;
        s_axil_wdata = write_cur.data;
        s_axil_wstrb = write_cur.strb;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (read_cur == null && read_q.size() > 0) begin
        read_cur = read_q.pop_front();
        read_cur.t_start = cycle;
        read_cur.t_accept = -1;
        s_axil_araddr = read_cur.addr;
        s_axil_arvalid = 1'b1;
      end
    end
    if (write_cur == null || write_cur.addr_done)
      s_axil_awvalid = 1'b0;
    if (write_cur == null || write_cur.data_done)
      s_axil_wvalid = 1'b0;
    if (read_cur == null || read_cur.addr_done)
      s_axil_arvalid = 1'b0;
    s_axil_bready = chance(lite_ready_pct);
    s_axil_rready = chance(lite_ready_pct);
  endfunction

  // Present the current beat of a port
  function automatic void drive_beat(int port);
    frame_c f = cur[port];
    int count = (f.len - 64 * beat[port]) < 64 ? f.len - 64 * beat[port] : 64;
    for (int lane = 0; lane < 64; lane++)
      axis_tdata[port][8 * lane +: 8] = (lane < count) ? f.data[64 * beat[port] + lane] : 8'(rnd());
    axis_tkeep[port] = (count == 64) ? '1 : ((64'h1 << count) - 64'h1);
    axis_tlast[port] = (64 * beat[port] + count >= f.len);
    axis_tuser[port] = (beat[port] == 0) ? f.desc : {rnd(), rnd(), rnd(), rnd()};
  endfunction

  function automatic void drive_port(int port);
    bit hold = q_tvalid[port] && !q_tready[port] && cur[port] != null;
    if (hold)
      return;
    if (cur[port] == null) begin
      if (traffic_left[port] > 0 && send_q[port].size() < 2) begin
        send_q[port].push_back(traffic_frame(port));
        traffic_left[port]--;
      end
      if (send_q[port].size() > 0) begin
        cur[port] = send_q[port].pop_front();
        beat[port] = 0;
        gap_left[port] = cur[port].gap;
      end
    end
    axis_tvalid[port] = 1'b0;
    if (cur[port] == null)
      return;
    if (gap_left[port] > 0) begin
      gap_left[port]--;
      return;
    end
    if (beat[port] > 0 && chance(cur[port].bubble_pct))
      return;
    drive_beat(port);
    axis_tvalid[port] = 1'b1;
    if (beat[port] == 0 && cur[port].t_present < 0)
      cur[port].t_present = cycle;
  endfunction

  // One bench step per falling clock edge
  always @(negedge clk) begin
    bit reset_edge;
    bit aclk_rise;
    bit lite_rise;

    cycle++;

    // Core reset as sampled at the rising edge just passed
    reset_edge = !q_rst_n;
    if (reset_edge && !core_in_reset)
      core_reset_begin();
    if (reset_edge && reset_last.size() > 0)
      reset_last[reset_last.size() - 1] = cycle;
    core_in_reset = reset_edge;
    reset_seen[cycle % 256] = reset_edge;
    core_low_edges = reset_edge ? core_low_edges + 1 : 0;
    if (core_low_edges >= 8)
      core_reset_acted = 1;

    // Divider keeps running unless both resets are held, and then stops at 0
    if (!q_rst_n && !q_aresetn) begin
      both_low_edges = 0;
      both_low_cycles++;
    end else begin
      both_low_edges++;
      both_low_cycles = 0;
    end
    if (both_low_edges >= 3 && s_axil_aclk == q_aclk && !scan_mode)
      fail("s_axil_aclk did not toggle although only one reset or none is asserted");
    if (both_low_cycles >= 6 && s_axil_aclk && !scan_mode)
      fail($sformatf("s_axil_aclk high with both resets held for %0d cycles", both_low_cycles));

    // Stream handshakes
    for (int port = 0; port < 2; port++) begin
      if (q_tvalid[port] && q_tready[port])
        beat_taken(port, reset_edge);
      else if (q_tvalid[port] && !reset_edge)
        stall_cycles[port]++;
      if (q_res_valid[port] && q_res_ready[port] && !reset_edge)
        word_taken(port, q_res_data[port]);
    end

    // Ports quiet in core reset
    if (reset_edge) begin
      for (int port = 0; port < 2; port++) begin
        if (axis_tready[port])
          fail($sformatf("port %0d: tready high while rst_n is low", port));
        if (res_valid[port])
          fail($sformatf("port %0d: result valid high while rst_n is low", port));
      end
    end

    // First valid of the first and of the last word of the frame at the head
    for (int port = 0; port < 2; port++)
      if (res_valid[port] && pend_q[port].size() > 0) begin
        frame_c head;
        head = pend_q[port][0];
        if (head.t_result < 0 && head.retired == 0)
          head.t_result = cycle;
        if (head.t_result_last < 0 && head.retired == head.words.size() - 1)
          head.t_result_last = cycle;
      end

    // AXI4-Lite edge
    aclk_rise = s_axil_aclk && !q_aclk;
    lite_rise = aclk_rise && cycle > 2;
    lite_quiet_watch(aclk_rise);
    if (lite_rise)
      lite_edge();

    // Enable the design's assertions once both resets have run their minimum length
    if (!design_checks_on && core_reset_acted && lite_reset_acted) begin
      design_checks_on = 1;
      $asserton;
      $display("[%0d] design assertions on, rst_n and s_axil_aresetn have acted", cycle);
    end

    // Drive inputs for the next rising edge
    rst_n = rst_n_req;
    for (int port = 0; port < 2; port++) begin
      drive_port(port);
      res_ready[port] = chance(res_ready_pct[port]) && !power_on_hold;
    end
    if (lite_rise)
      lite_drive();

    // Record what the next rising edge will see
    q_rst_n = rst_n;
    q_aresetn = s_axil_aresetn;
    q_aclk = s_axil_aclk;
    q_tvalid = axis_tvalid;
    q_tready = axis_tready;
    q_res_valid = res_valid;
    q_res_ready = res_ready;
    q_res_data[0] = res_data[0];
    q_res_data[1] = res_data[1];
    q_awready = s_axil_awready;
    q_wready = s_axil_wready;
    q_arready = s_axil_arready;
    q_bvalid = s_axil_bvalid;
    q_rvalid = s_axil_rvalid;
    q_bresp = s_axil_bresp;
    q_rresp = s_axil_rresp;
    q_rdata = s_axil_rdata;

    history[cycle % 256] = '{count_tx_frames, count_rx_frames, count_csum_fail, count_crc_fail, count_desc_err};

    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s stopped at cycle %0d", test_name, cycle);
      $finish;
    end
    -> tick;
  end

  // Program helpers

  function automatic lite_req_c post_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    lite_req_c r = new;
    r.write = 1;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    r.t_post = cycle;
    r.t_accept = -1;
    write_q.push_back(r);
    return r;
  endfunction

  function automatic lite_req_c post_read(bit [11:0] addr);
    lite_req_c r = new;
    r.addr = addr;
    r.t_post = cycle;
    r.t_accept = -1;
    read_q.push_back(r);
    return r;
  endfunction

  function automatic bit idle();
    for (int port = 0; port < 2; port++)
      if (traffic_left[port] > 0 || send_q[port].size() > 0 || cur[port] != null || pend_q[port].size() > 0)
        return 0;
    return write_q.size() == 0 && read_q.size() == 0 && write_cur == null && read_cur == null;
  endfunction

  function automatic void open_window();
    window_open = 1;
    window_start = cycle;
    for (int port = 0; port < 2; port++) begin
      window_bytes[port] = 0;
      window_beats[port] = 0;
      window_frames[port] = 0;
      window_words[port] = 0;
      window_reserved[port] = 0;
    end
  endfunction

  // Port context sets over all four engines, rows spread and never shared between ports
  function automatic void pick_contexts(int per_port);
    for (int port = 0; port < 2; port++) begin
      port_ctx[port].delete();
      for (int index = 0; index < per_port; index++)
        port_ctx[port].push_back(((((2 * (index / 4) + port) * 37 + 2) % 256) << 2) + (index % 4));
    end
  endfunction

  function automatic real rate(longint count, longint cycles);
    return (cycles > 0) ? real'(count) / real'(cycles) : 0.0;
  endfunction

  function automatic void set_traffic(int mode, int frames);
    for (int port = 0; port < 2; port++) begin
      traffic_mode[port] = mode;
      traffic_left[port] = frames;
    end
  endfunction

  function automatic void set_pdu_sizes(int low, int high, int corrupt_pct);
    for (int port = 0; port < 2; port++)
      foreach (port_ctx[port][index]) begin
        streams[port_ctx[port][index]].pdu_min = low;
        streams[port_ctx[port][index]].pdu_max = high;
        streams[port_ctx[port][index]].corrupt_pct = corrupt_pct;
      end
  endfunction

  // Classify an access made around a core reset
  function automatic void check_around_reset(lite_req_c r, longint first, longint last, bit [31:0] expected);
    bit needs_core;
    bit in_reset;
    bit outside;
    if (r.aborted || !r.done)
      return;
    case (r.addr)
      REG_TX_FRAMES, REG_RX_FRAMES, REG_CSUM_FAIL, REG_CRC_FAIL, REG_DESC_ERR: needs_core = !r.write;
      REG_CTX_CMD, REG_CNT_CLEAR: needs_core = r.write;
      default: needs_core = 0;
    endcase
    if (r.t_perform < 0 || cycle - r.t_perform > 250) begin
      fail($sformatf("bench: no performing edge noted for the %s of %03h", r.write ? "write" : "read", r.addr));
      return;
    end

    // In reset when rst_n was low at either of the two clk edges before the performing edge
    in_reset = reset_seen[(r.t_perform - 1) % 256] || reset_seen[(r.t_perform - 2) % 256];
    outside = r.t_done < first || r.t_accept > last + 4;
    if (!needs_core) begin
      if (r.resp != RESP_OKAY)
        fail($sformatf("%s of %03h around a core reset: resp %0d", r.write ? "write" : "read", r.addr, r.resp));
      else if (!r.write && r.rdata != expected)
        fail($sformatf("read of %03h around a core reset: %08h, expected %08h", r.addr, r.rdata, expected));
    end else if (in_reset && r.resp != RESP_SLVERR) begin
      fail($sformatf("%s of %03h performed at %0d with rst_n low at %0d or %0d (reset %0d to %0d): resp %0d, expected SLVERR",
                     r.write ? "write" : "read", r.addr, r.t_perform, r.t_perform - 2, r.t_perform - 1, first, last,
                     r.resp));
    end else if (!in_reset && r.resp != RESP_OKAY && (outside || r.addr != REG_CTX_CMD)) begin
      fail($sformatf("%s of %03h performed at %0d with rst_n high at %0d and %0d (reset %0d to %0d): resp %0d",
                     r.write ? "write" : "read", r.addr, r.t_perform, r.t_perform - 2, r.t_perform - 1, first, last,
                     r.resp));
    end else if (r.resp == RESP_SLVERR && !r.write && r.rdata != 0) begin
      fail($sformatf("read of %03h with SLVERR returned %08h", r.addr, r.rdata));
    end else if (r.resp != RESP_SLVERR && r.resp != RESP_OKAY) begin
      fail($sformatf("access of %03h: resp %0d", r.addr, r.resp));
    end
    if (needs_core && in_reset)
      core_refusals++;
  endfunction

  function automatic lite_req_c post_access(int kind);
    case (kind)
      0: return post_read(REG_RX_FRAMES);
      1: return post_write(REG_CNT_CLEAR, 32'h1);
      default: return post_write(REG_CTX_CMD, 32'h1);
    endcase
  endfunction

  // Run programs, kept as class methods so that each compiles once
  class runs;

    static task automatic wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    static task automatic wait_lite_rises(int count);
      int target = lite_rises + count;
      while (lite_rises < target)
        @(tick);
    endtask

    static task automatic wait_done(lite_req_c r);
      longint limit = cycle + 2000;
      while (!r.done) begin
        @(tick);
        if (cycle > limit) begin
          fail($sformatf("AXI4-Lite %s of %03h got no response", r.write ? "write" : "read", r.addr));
          return;
        end
      end
    endtask

    static task automatic lite_write(bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp = RESP_OKAY,
                              bit [3:0] strb = 4'hF);
      lite_req_c r = post_write(addr, data, strb);
      wait_done(r);
      if (r.done && !r.aborted && r.resp != expect_resp)
        fail($sformatf("AXI4-Lite write %03h = %08h: bresp %0d, expected %0d", addr, data, r.resp, expect_resp));
    endtask

    static task automatic lite_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
      lite_req_c r = post_read(addr);
      wait_done(r);
      data = r.rdata;
      resp = r.resp;
    endtask

    static task automatic lite_check(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF,
                              bit [1:0] expect_resp = RESP_OKAY);
      bit [31:0] data;
      bit [1:0] resp;
      lite_read(addr, data, resp);
      if (resp != expect_resp)
        fail($sformatf("AXI4-Lite read %03h: rresp %0d, expected %0d", addr, resp, expect_resp));
      else if ((data & mask) != (expected & mask))
        fail($sformatf("AXI4-Lite read %03h: %08h, expected %08h", addr, data & mask, expected & mask));
    endtask

    // Seed a context and its byte stream
    static task automatic seed_write(int ctx, bit enable, int digest_left, int remaining, bit [31:0] state);
      lite_write(REG_CTX_SEL, 32'(ctx));
      lite_write(REG_CTX_STATE, state);
      lite_write(REG_CTX_COUNT, {enable, 4'h0, 3'(digest_left), 24'(remaining)});
      lite_write(REG_CTX_CMD, 32'h1);
    endtask

    static task automatic seed_wait(int ctx);
      bit [31:0] data;
      bit [1:0] resp;
      int polls = 0;
      do begin
        lite_read(REG_CTX_CMD, data, resp);
        polls++;
      end while (data[0] && polls < 400);
      if (data[0])
        fail($sformatf("CTX_CMD stays busy after seeding context %0d", ctx));
    endtask

    static function automatic void seed_stream(int ctx, int port, int digest_left, int remaining, bit [31:0] state,
                                               bit verify);
      if (streams[ctx] == null || streams[ctx].port != port || streams[ctx].verify != verify)
        streams[ctx] = new(ctx, port, verify);
      streams[ctx].pending.delete();
      if (remaining > 0)
        streams[ctx].add_pdu(remaining, state);
      else if (digest_left > 0)
        streams[ctx].add_field(state, (digest_left > 4) ? 4 : digest_left);
    endfunction

    static task automatic seed_context(int ctx, int port, bit enable, int digest_left, int remaining,
                                bit [31:0] state, bit verify);
      seed_write(ctx, enable, digest_left, remaining, state);
      seed_wait(ctx);
      seed_stream(ctx, port, digest_left, remaining, state, verify);
    endtask

    static task automatic seed_port_contexts(int port);
      foreach (port_ctx[port][index])
        seed_context(port_ctx[port][index], port, 1'b1, 0, 0, 32'hFFFFFFFF, port == 1);
    endtask

    // Wait until every frame has retired, then watch for stray words
    static task automatic drain(string what, int timeout = 30000);
      longint limit = cycle + timeout;
      while (!idle() && cycle < limit)
        @(tick);
      if (!idle()) begin
        fail($sformatf("drain after %s: frames not retired (tx queued %0d pending %0d, rx queued %0d pending %0d)",
                       what, send_q[0].size(), pend_q[0].size(), send_q[1].size(), pend_q[1].size()));
        for (int port = 0; port < 2; port++)
          if (pend_q[port].size() > 0)
            fail($sformatf("port %0d: frame %0d (%s) retired %0d of %0d words", port, pend_q[port][0].id,
                           pend_q[port][0].label, pend_q[port][0].retired, pend_q[port][0].words.size()));
        return;
      end
      wait_cycles(40);
    endtask

    static task automatic check_counters(string what);
      lite_check(REG_TX_FRAMES, count_tx_frames);
      lite_check(REG_RX_FRAMES, count_rx_frames);
      lite_check(REG_CSUM_FAIL, count_csum_fail);
      lite_check(REG_CRC_FAIL, count_crc_fail);
      lite_check(REG_DESC_ERR, count_desc_err);
      $display("[%0d] %s: counters tx %0d rx %0d csum_fail %0d crc_fail %0d desc_err %0d", cycle, what,
               count_tx_frames, count_rx_frames, count_csum_fail, count_crc_fail, count_desc_err);
    endtask

    static task automatic set_ctrl(bit [1:0] value);
      lite_write(REG_CTRL, {30'h0, value});
    endtask

    // Power-on reset in the run's form, s_axil_aresetn low from the first clk edge
    // The AXI4-Lite reset alone leaves the core unreset, so rst_n follows it
    // on its own. A waiting frame is queued only once an edge has seen rst_n
    // low, since tready may be high before that.
    static task automatic power_on(int core_cycles, frame_c waiting = null);
      case (power_on_form)
        POWER_ON_LITE: begin
          wait_lite_rises(4);
          aresetn_req = 1'b1;
          wait_lite_rises(4);
          $display("[%0d] power-on: s_axil_aresetn released with rst_n high throughout, rst_n now alone", cycle);
          rst_n_req = 1'b0;
        end
        POWER_ON_CORE_LATE: begin
          @(tick);
          rst_n_req = 1'b0;
        end
        default: ;
      endcase

      // Hold rst_n, then release the resets still low
      wait_cycles(2);
      if (!core_in_reset)
        fail("bench: rst_n not seen low at power-on");
      if (waiting != null)
        send(waiting);
      wait_cycles(core_cycles - 2);
      rst_n_req = 1'b1;
      if (power_on_form != POWER_ON_LITE) begin
        wait_lite_rises(4);
        aresetn_req = 1'b1;
      end
      wait_lite_rises(4);
      power_on_hold = 0;
    endtask

    // Scan mode passes clk to s_axil_aclk, checked in the middle of each clk phase
    static task automatic check_scan_clock();
      scan_mode = 1'b1;
      repeat (4) begin
        @(posedge clk);
        #(period_ns / 4.0);
        if (s_axil_aclk !== 1'b1)
          fail("s_axil_aclk low in the high phase of clk with scan_mode set");
        @(negedge clk);
        #(period_ns / 4.0);
        if (s_axil_aclk !== 1'b0)
          fail("s_axil_aclk high in the low phase of clk with scan_mode set");
      end
      @(tick);
      scan_mode = 1'b0;

      // Skip the toggle check for the edges sampled in scan mode
      both_low_edges = 0;
      $display("[%0d] s_axil_aclk followed clk for 4 cycles with scan_mode set", cycle);
    endtask

    // Common start: the power-on reset, then the ID
    static task automatic bring_up();
      power_on(12);
      lite_check(REG_ID, ID_VALUE);
      $display("[%0d] out of reset", cycle);
    endtask

    static task automatic wait_aclk(bit value);
      while (s_axil_aclk != value)
        @(tick);
    endtask

    // Read every counter while traffic runs
    static task automatic counter_reads();
      lite_req_c reads [$];
      reads.push_back(post_read(REG_TX_FRAMES));
      reads.push_back(post_read(REG_RX_FRAMES));
      reads.push_back(post_read(REG_CSUM_FAIL));
      reads.push_back(post_read(REG_CRC_FAIL));
      reads.push_back(post_read(REG_DESC_ERR));
      foreach (reads[index])
        wait_done(reads[index]);
    endtask

    // Sustained throughput, both ports saturated
    static task automatic test_workload();
      longint cycles;
      real port_rate [2];
      bring_up();
      pick_contexts(8);
      seed_port_contexts(0);
      seed_port_contexts(1);
      set_pdu_sizes(512, 8192, 0);
      set_traffic(MODE_MIXED, 1000000);
      wait_cycles(500);
      open_window();
      live_counters = 1;
      for (int step = 0; step < 8; step++) begin
        wait_cycles(1000);
        counter_reads();
        $display("[%0d] workload: tx %0d bytes, rx %0d bytes accepted in window", cycle, window_bytes[0], window_bytes[1]);
      end
      live_counters = 0;
      window_open = 0;
      cycles = cycle - window_start;
      for (int port = 0; port < 2; port++)
        port_rate[port] = rate(window_bytes[port], cycles);
      $display("[%0d] workload: window %0d cycles, tx %.2f bytes/cycle (%0d frames), rx %.2f bytes/cycle (%0d frames)",
               cycle, cycles, port_rate[0], window_frames[0], port_rate[1], window_frames[1]);
      $display("[%0d] workload: tready low with tvalid high: tx %0d cycles, rx %0d cycles", cycle, stall_cycles[0], stall_cycles[1]);
      $display("FIGURE port_bytes_per_cycle %.2f", port_rate[0] < port_rate[1] ? port_rate[0] : port_rate[1]);
      set_traffic(MODE_MIXED, 0);
      drain("workload");
      check_counters("workload");

      // One context at 64 and at 1,500 bytes, every frame on the engine that owns it
      single_context(64, 200);
      single_context(1500, 60);
      check_counters("single context");
    endtask

    // Throughput of one context on tx, from the results of its frames after the first quarter
    static task automatic single_context(int len, int frames);
      int ctx = port_ctx[0][0];
      int header = (len < 128) ? 14 : 54;
      int from = frames / 4;
      frame_c sent [$];
      longint bytes = 0;
      longint cycles;
      real bytes_per_cycle;
      set_pdu_sizes(4000, 8192, 0);
      for (int index = 0; index < frames; index++) begin
        frame_c f = segment(0, ctx, header, len - header, 0, 0, -1);
        if (f.len != len)
          fail($sformatf("bench: single-context frame of %0d bytes, %0d wanted", f.len, len));
        sent.push_back(f);
        send(f);
      end
      drain("single-context frames");
      for (int index = from + 1; index < frames; index++)
        bytes += sent[index].len;
      cycles = sent[frames - 1].t_retire - sent[from].t_retire;
      bytes_per_cycle = rate(bytes, cycles);
      $display("[%0d] workload: context %0d alone on engine %0d, %0d frames of %0d bytes, %.2f cycles a frame, %.2f bytes/cycle against the 32 of one engine",
               cycle, ctx, ctx % 4, frames - from - 1, len, real'(cycles) / real'(frames - from - 1), bytes_per_cycle);
      $display("FIGURE single_context_%0d_bytes_per_cycle %.2f", len, bytes_per_cycle);
    endtask

    // Power virus: both ports saturated, every frame on a running digest, no result back-pressure
    static task automatic test_virus();
      longint cycles;
      longint window_end;
      longint entries = 0;
      real beats [2];
      real words [2];
      real frames;
      real bytes;
      real staging;
      real contexts;
      real reorder;
      bring_up();
      pick_contexts(8);
      for (int port = 0; port < 2; port++)
        foreach (port_ctx[port][index])
          seed_context(port_ctx[port][index], port, 1'b1, 0, rnd_range(500, 4000), rnd(), port == 1);
      set_pdu_sizes(3000, 9000, 0);
      virus_sent.delete();
      set_traffic(MODE_VIRUS, 1000000);
      wait_cycles(300);
      open_window();
      for (int step = 0; step < 3; step++) begin
        wait_cycles(1000);
        $display("[%0d] virus: %0d tx beats, %0d rx beats in window", cycle, window_beats[0], window_beats[1]);
      end
      window_open = 0;
      window_end = cycle;
      cycles = window_end - window_start;
      for (int port = 0; port < 2; port++) begin
        beats[port] = rate(window_beats[port], cycles);
        words[port] = rate(window_words[port], cycles);
      end
      frames = rate(window_frames[0] + window_frames[1], cycles);
      bytes = rate(window_bytes[0] + window_bytes[1], cycles);
      foreach (virus_sent[index])
        if (virus_sent[index].t_retire > window_start && virus_sent[index].t_retire <= window_end)
          entries += 1 + virus_sent[index].desc[2] + virus_sent[index].desc[3];
      $display("[%0d] virus: window %0d cycles, beats/cycle tx %.3f rx %.3f, frames/cycle %.3f, bytes/cycle %.2f",
               cycle, cycles, beats[0], beats[1], frames, bytes);
      $display("[%0d] virus: result words/cycle tx %.3f rx %.3f, reserved words/cycle tx %.3f rx %.3f, retired entries/cycle %.3f",
               cycle, words[0], words[1], rate(window_reserved[0], cycles), rate(window_reserved[1], cycles),
               rate(entries, cycles));

      // Count each beat as a pair write and its slot as a pair read, 2 of 16 staging macros each
      // The reader reads every slot once as a whole pair, even one that holds a short last beat.
      staging = 2.0 * 2.0 * (beats[0] + beats[1]) / 16.0;

      // Count a row read and a row write for every frame, in one of 4 context macros
      contexts = 2.0 * frames / 4.0;

      // Count a write and a read for every entry of the frames retired, over 4 reorder macros
      // Skip words are read from the bank like any other word and only dropped after the read.
      reorder = 2.0 * rate(entries, cycles) / 4.0;

      $display("FIGURE virus_staging_access_rate %.3f", staging);
      $display("FIGURE virus_context_access_rate %.3f", contexts);
      $display("FIGURE virus_reorder_access_rate %.3f", reorder);
      set_traffic(MODE_VIRUS, 0);
      drain("virus");
      check_counters("virus");
      virus_sent.delete();
    endtask

    // Result latency of 64-byte frames on idle engines, and of a 1,500-byte frame
    static task automatic test_latency();
      int worst = 0;
      int worst_first = 0;
      int alone [2][4];
      string names [4] = '{"no digest", "opening region", "closing word", "both words"};
      bring_up();
      port_ctx[0] = '{12};
      port_ctx[1] = '{13};
      for (int port = 0; port < 2; port++) begin
        for (int variant = 0; variant < 4; variant++) begin
          frame_c f;
          int ctx = port_ctx[port][0];
          int latency;
          int first_latency;
          case (variant)
            0: f = plain_frame(port, 64, port == 1, 100);
            1: begin
              seed_context(ctx, port, 1'b1, 0, 0, 32'hFFFFFFFF, port == 1);
              f = segment(port, ctx, 8, 56, port == 1, 100, 52);
            end
            2: begin
              seed_context(ctx, port, 1'b1, 0, 52, rnd(), port == 1);
              f = segment(port, ctx, 8, 56, port == 1, 100, -1);
            end
            default: begin
              seed_context(ctx, port, 1'b1, 0, 20, rnd(), port == 1);
              f = segment(port, ctx, 8, 56, port == 1, 100, 28);
            end
          endcase
          wait_cycles(30);
          send(f);
          drain("latency frame");
          latency = int'(f.t_result_last - f.t_last);
          first_latency = int'(f.t_result - f.t_last);
          $display("[%0d] latency: port %0d, %s, %0d words: last beat at %0d, first word valid %0d cycles later, last word %0d",
                   cycle, port, names[variant], f.words.size(), f.t_last, first_latency, latency);
          if (f.t_result_last < 0)
            fail("latency frame never retired");
          alone[port][variant] = latency;
          if (latency > worst)
            worst = latency;
          if (first_latency > worst_first)
            worst_first = first_latency;
        end
      end
      $display("[%0d] latency: worst to the first result word %0d cycles, to the last %0d", cycle, worst_first, worst);
      $display("FIGURE result_latency_cycles %0d", worst);

      // Port 0's frame without a context and port 1's owner frame for engine 0 in one cycle
      // Port 0 must pass over engine 0, so each frame retires as it does alone. One held behind the
      // other on engine 0 comes out at least a cycle later, which can still be inside 24.
      begin
        frame_c pair [2];
        int latency [2];
        int own [2] = '{alone[0][0], alone[1][1]};
        string kind [2] = '{"plain", "context 4 opening"};

        // Open a digest on context 4 of engine 0 from port 1
        seed_context(4, 1, 1'b1, 0, 0, 32'hFFFFFFFF, 1'b1);
        pair[0] = plain_frame(0, 64, 0, 100);
        pair[1] = segment(1, 4, 8, 56, 1'b1, 100, 52);

        // Present both frames to idle engines
        wait_cycles(30);
        send(pair[0]);
        send(pair[1]);
        drain("frames meeting at engine 0");
        if (pair[0].t_present != pair[1].t_present)
          fail($sformatf("bench: frames meeting at engine 0 presented at %0d and %0d", pair[0].t_present,
                         pair[1].t_present));

        // Hold each frame to 24 cycles and to its latency alone
        for (int port = 0; port < 2; port++) begin
          latency[port] = int'(pair[port].t_result_last - pair[port].t_last);
          $display("[%0d] latency: port %0d, %s frame beside the other port's, presented at %0d, last beat %0d cycles later, last word %0d cycles after it (alone %0d)",
                   cycle, port, kind[port], pair[port].t_present, pair[port].t_last - pair[port].t_present,
                   latency[port], own[port]);
          if (pair[port].t_last - pair[port].t_present != 1)
            fail($sformatf("port %0d: one-beat frame presented beside the other port's taken %0d cycles after presentation",
                           port, pair[port].t_last - pair[port].t_present));
          if (pair[port].t_result_last < 0)
            fail($sformatf("port %0d: frame presented beside the other port's never retired", port));
          else if (latency[port] > 24)
            fail($sformatf("port %0d: frame presented beside the other port's retired %0d cycles after its last beat, bound 24",
                           port, latency[port]));
          else if (latency[port] > own[port])
            fail($sformatf("port %0d: frame presented beside the other port's retired %0d cycles after its last beat, %0d alone on an idle engine",
                           port, latency[port], own[port]));
        end
      end

      // 1,500-byte frame on idle engines
      begin
        frame_c f = plain_frame(0, 1500, 0, 0);
        wait_cycles(30);
        send(f);
        drain("1,500-byte frame");
        $display("[%0d] latency: 1,500-byte frame, first beat %0d, last beat %0d, result %0d", cycle, f.t_first,
                 f.t_last, f.t_result_last);
        $display("FIGURE long_frame_latency_cycles %0d", f.t_result_last - f.t_last);
      end
      check_counters("latency");
    endtask

    // Minimum frames on both ports, one context until back-pressure, then every short size with spread contexts
    static task automatic test_small();
      longint start;
      longint stalls [2];
      bring_up();
      pick_contexts(4);
      seed_port_contexts(0);
      seed_port_contexts(1);

      // 64-byte frames every cycle on both ports
      start = cycle;
      open_window();
      set_traffic(MODE_PLAIN64, 600);
      drain("64-byte frames");
      window_open = 0;
      $display("[%0d] small: %0d + %0d frames of 64 bytes in %0d cycles, accepted %.3f frames/cycle on tx, %.3f on rx",
               cycle, window_frames[0], window_frames[1], cycle - start,
               rate(window_frames[0], cycle - start - 40), rate(window_frames[1], cycle - start - 40));

      // 64-byte frames of one context per port
      set_pdu_sizes(100, 400, 0);
      stalls = stall_cycles;
      start = cycle;
      for (int index = 0; index < 300; index++) begin
        send(segment(0, port_ctx[0][0], 14, 50, 0, 0, -1));
        send(segment(1, port_ctx[1][1], 14, 50, 1, 100, -1));
      end
      drain("single-context 64-byte frames");
      $display("[%0d] small: 300 single-context frames per port in %0d cycles, %.2f cycles per frame", cycle,
               cycle - start - 40, real'(cycle - start - 40) / 300.0);
      for (int port = 0; port < 2; port++) begin
        $display("[%0d] small: port %0d single context, tready low for %0d cycles", cycle, port,
                 stall_cycles[port] - stalls[port]);
        if (stall_cycles[port] == stalls[port])
          fail($sformatf("port %0d: tready never fell under single-context 64-byte frames", port));
      end

      // 64-byte frames of four contexts on one engine, which need not wait for each other's write-back
      begin
        int contexts [4];
        real per_frame;
        foreach (contexts[index]) begin
          contexts[index] = port_ctx[0][0] ^ (32 << index);
          seed_context(contexts[index], 0, 1'b1, 0, rnd_range(3000, 4000), rnd(), 0);
        end
        start = cycle;
        for (int index = 0; index < 200; index++)
          send(segment(0, contexts[index % 4], 14, 50, 0, 0, -1));
        drain("64-byte frames of four contexts on one engine");
        per_frame = real'(cycle - start - 40) / 200.0;
        $display("[%0d] small: 200 frames over four contexts of one engine, %.2f cycles per frame", cycle, per_frame);
        if (per_frame > 6.0)
          fail($sformatf("frames of four contexts on one engine took %.2f cycles each, bound 6", per_frame));
      end

      // Every short frame size at its bound, contexts spread over the engines
      spread_sweep();
      check_counters("small");
    endtask

    // Seed enabled idle rows for every context of both ports
    // Each seed writes only CTX_SEL and CTX_CMD, since CTX_STATE and CTX_COUNT
    // keep their values, and the busy poll of one seed runs beside the CTX_SEL
    // write of the next.
    static task automatic seed_port_sets();
      lite_req_c poll;
      int polled;
      longint start = cycle;
      lite_write(REG_CTX_STATE, 32'hFFFFFFFF);
      lite_write(REG_CTX_COUNT, 32'h80000000);
      for (int port = 0; port < 2; port++)
        foreach (port_ctx[port][index]) begin
          lite_req_c select = post_write(REG_CTX_SEL, 32'(port_ctx[port][index]));
          if (poll != null) begin
            wait_done(poll);
            if (poll.rdata[0])
              seed_wait(polled);
          end
          wait_done(select);
          lite_write(REG_CTX_CMD, 32'h1);
          poll = post_read(REG_CTX_CMD);
          polled = port_ctx[port][index];
        end
      wait_done(poll);
      if (poll.rdata[0])
        seed_wait(polled);
      $display("[%0d] small: %0d + %0d contexts seeded in %0d cycles", cycle, port_ctx[0].size(), port_ctx[1].size(),
               cycle - start);
    endtask

    // Both ports saturated at each short frame size, against the least rate that the limits allow
    static task automatic spread_sweep();
      int sizes [10] = '{64, 65, 74, 75, 79, 80, 97, 129, 133, 140};
      real least = 0.0;
      int least_len = 0;
      string missed = "";
      pick_contexts(256);
      seed_port_sets();
      set_ctrl(2'b11);
      res_ready_pct = '{100, 100};
      foreach (sizes[index]) begin
        real ratio;
        bit below;
        spread_rate(sizes[index], ratio, below);
        if (below)
          missed = {missed, (missed == "") ? "" : ", ", $sformatf("%0d B (%.3f)", sizes[index], ratio)};
        if (index == 0 || ratio < least) begin
          least = ratio;
          least_len = sizes[index];
        end
      end
      $display("[%0d] small: least ratio to the bound %.3f, at %0d-byte frames", cycle, least, least_len);
      $display("FIGURE spread_min_bound_ratio %.3f", least);

      // Fail once for the whole sweep, so that every size is measured first
      if (missed != "")
        fail($sformatf("spread contexts short of the bound at %s", missed));
    endtask

    // Frames of one length back to back on both ports, each on a random context of its port
    // The rate is taken at the ingress, between the last beats of the frame at
    // one eighth of the run and of the last frame. A frame's bound is the
    // longest of its line time (L + 20 bytes at 47.06 bytes a cycle), its
    // beats and its two reserved result words.
    static task automatic spread_rate(int len, output real ratio, output bit below);
      int frames = (110000 / (len + 20) > 300) ? 110000 / (len + 20) : 300;
      int first = frames / 8;
      int counted = frames - 1 - first;
      real line = real'(len + 20) / 47.06;
      int beats = (len + 63) / 64;
      real per_frame;
      string limit = "";
      frame_c sent [2][$];
      longint deadline;

      // Name every limit that sets the bound
      per_frame = (line > real'(beats)) ? line : real'(beats);
      per_frame = (per_frame > 2.0) ? per_frame : 2.0;
      if (line == per_frame)
        limit = "line rate";
      if (real'(beats) == per_frame)
        limit = {limit, (limit == "") ? "" : ", ", "one beat a cycle"};
      if (per_frame == 2.0)
        limit = {limit, (limit == "") ? "" : ", ", "one result word a cycle"};

      // Queue every frame, so each first beat follows the last beat before it
      for (int index = 0; index < frames; index++)
        for (int port = 0; port < 2; port++) begin
          frame_c f = spread_frame(port, len);
          sent[port].push_back(f);
          send(f);
        end
      $display("[%0d] small: %0d-byte frames, %0d on each port, bound %.3f cycles a frame (%s)", cycle, len, frames,
               per_frame, limit);

      // Wait for both last beats
      deadline = cycle + 8 * frames + 2000;
      while ((sent[0][frames - 1].t_last < 0 || sent[1][frames - 1].t_last < 0) && cycle < deadline)
        @(tick);

      // Compare each port with the bound
      below = 0;
      for (int port = 0; port < 2; port++) begin
        longint cycles = sent[port][frames - 1].t_last - sent[port][first].t_last;
        real bound = real'(counted) * per_frame;
        real port_ratio = (sent[port][frames - 1].t_last < 0) ? 0.0 : bound / real'(cycles);
        $display("[%0d] small: port %0d, %0d-byte frames: %0d frames in %0d cycles after frame %0d, bound %.0f, ratio %.3f",
                 cycle, port, len, counted, cycles, first, bound, port_ratio);
        if (sent[port][frames - 1].t_last < 0) begin
          fail($sformatf("port %0d: %0d-byte frames with spread contexts, last beat not taken by cycle %0d", port, len,
                         deadline));
          below = 1;
        end else if (real'(cycles) > bound) begin
          $display("[%0d] small: port %0d short of the bound, %0d frames of %0d bytes took %0d cycles against %.0f (%s)",
                   cycle, port, counted, len, cycles, bound, limit);
          below = 1;
        end
        if (port == 0 || port_ratio < ratio)
          ratio = port_ratio;
      end
      $display("FIGURE spread_%0d_bound_ratio %.3f", len, ratio);
      drain($sformatf("%0d-byte frames with spread contexts", len));
    endtask

    // Digests across segments
    static task automatic test_digest();
      int ctx_tx = 40;
      int ctx_rx = 41;
      bring_up();
      port_ctx[0] = '{40, 42, 44, 46};
      port_ctx[1] = '{41, 43, 45, 47};
      seed_port_contexts(0);
      seed_port_contexts(1);

      // NVMe/TCP PDUs of 4,124 bytes in 1,448-byte segments
      for (int index = 0; index < 9; index++) begin
        send(segment(0, ctx_tx, 54, 1448, 0, 0, 4120));
        send(segment(1, ctx_rx, 54, 1448, 1, 100, 4120));
      end
      drain("NVMe/TCP segments");
      $display("[%0d] digest: 4,124-byte PDUs in 1,448-byte segments done", cycle);

      // Corrupted digests on receive
      streams[ctx_rx].corrupt_pct = 100;
      for (int index = 0; index < 6; index++)
        send(segment(1, ctx_rx, 54, 1448, 1, 100, 1000));
      drain("corrupted digests");
      streams[ctx_rx].corrupt_pct = 0;

      // Digest field split across segments, 0 to 4 bytes in the first
      for (int split = 0; split <= 4; split++) begin
        for (int port = 0; port < 2; port++) begin
          int ctx = port_ctx[port][1];
          send(segment(port, ctx, 30, 100 + split, port, 100, 100));
          send(segment(port, ctx, 30, 4 - split + 60, port, 100, 200));
          send(segment(port, ctx, 30, 144, port, 100, 0));
        end
        drain("split field");
      end
      $display("[%0d] digest: split fields done", cycle);

      // Opening region right after a closing field, next to its previous frame and after a gap
      for (int gap = 0; gap < 2; gap++) begin
        for (int field_bytes = 0; field_bytes < 4; field_bytes++) begin
          for (int port = 0; port < 2; port++) begin
            int ctx = port_ctx[port][1];
            frame_c second;
            send(segment(port, ctx, 14, 50, port, 100, 50 - field_bytes));
            second = segment(port, ctx, 14, 4 - field_bytes + 40, port, 100, 300);
            second.gap = gap ? 80 : 0;
            send(second);
            send(segment(port, ctx, 14, 300, port, 100, 0));
          end
          drain("opening after a closing field");
        end
        $display("[%0d] digest: opening right after a closing field, %s done", cycle, gap ? "after a gap" : "back to back");
      end

      // Frame finishing two digests, from a context seeded mid-PDU
      for (int port = 0; port < 2; port++) begin
        int ctx = port_ctx[port][2];
        seed_context(ctx, port, 1'b1, 0, 300, 32'h1234ABCD, port == 1);
        send(segment(port, ctx, 40, 304 + 52, port, 100, 48));
        drain("two digests in a frame");
        seed_context(ctx, port, 1'b1, 3, 0, 32'h89ABCDEF, port == 1);
        send(segment(port, ctx, 40, 3 + 100, port, 100, 60));
        send(segment(port, ctx, 40, 200, port, 100, 0));
        drain("digest_left seed and empty region");
      end
      $display("[%0d] digest: two digests in one frame, seeded mid-PDU, empty region done", cycle);

      // Reserved digest_left values, and regions ending past 32 KB
      for (int port = 0; port < 2; port++) begin
        int ctx = port_ctx[port][2];
        seed_context(ctx, port, 1'b1, 5 + 2 * port, 0, 32'h2468ACE1, port == 1);
        send(segment(port, ctx, 40, 4 + 80, port, 100, 40));
        drain("digest_left above 4");
        seed_context(ctx, port, 1'b1, 0, 40000, rnd(), port == 1);
        send(segment(port, ctx, 40, 600, port, 100, -1));
        drain("closing region ending past 32 KB");
        seed_context(ctx, port, 1'b1, 0, 0, 32'hFFFFFFFF, port == 1);
        send(segment(port, ctx, 40, 600, port, 100, 40000));
        drain("opening region ending past 32 KB");
        seed_context(ctx, port, 1'b1, 0, 0, 32'hFFFFFFFF, port == 1);
      end
      $display("[%0d] digest: digest_left above 4 and regions past 32 KB done", cycle);

      // Closing region starting past the frame end, with the opening region in the same word
      // The frame ends in the word that holds both starts, so the aligner visits that word
      // twice and must still move on although neither region takes a byte.
      for (int index = 0; index < 8; index++) begin
        int port = index % 2;
        int ctx = port_ctx[port][(index / 2) % 2];
        int remaining = rnd_range(1, 12);
        int close_at = 64 + rnd_range(2, 8);
        int open_at = close_at + remaining + 4 + rnd_range(0, 95 - close_at - remaining - 4);
        frame_c f = new_frame(port, rnd_range(65, close_at));
        seed_context(ctx, port, 1'b1, 0, remaining, rnd(), port == 1);
        f.desc = make_desc(port, 1, 1, 1, 14, 30, close_at, open_at, 16'(rnd()), ctx, rnd_range(1, 40));
        f.label = "closing past the end";
        send(f);
        send(segment(port, ctx, 20, 100, port, 100, 60));
        drain("closing region past the frame end");
      end
      $display("[%0d] digest: closing regions past the frame end done", cycle);

      // Closing data ending in the last word, with the opening region after the frame
      for (int index = 0; index < 8; index++) begin
        int port = index % 2;
        int ctx = port_ctx[port][(index / 2) % 2];
        int length = rnd_range(70, 200);
        int last_word = 32 * ((length - 1) / 32);
        int close_at = rnd_range(10, 40);
        int remaining = rnd_range(last_word + 1, length) - close_at;
        int open_at = ((close_at + remaining + 4 > last_word + 32) ? close_at + remaining + 4 : last_word + 32)
                    + rnd_range(0, 40);
        frame_c f = new_frame(port, length);
        seed_context(ctx, port, 1'b1, 0, remaining, rnd(), port == 1);
        for (int offset = close_at; offset < close_at + remaining + 4 && offset < length; offset++)
          f.data[offset] = streams[ctx].pending.pop_front();
        f.desc = make_desc(port, 1, 1, 1, 14, 30, close_at, open_at, 16'(rnd()), ctx, rnd_range(1, 40));
        f.label = "opening past the end";
        send(f);
        send(segment(port, ctx, 20, 100, port, 100, 60));
        drain("opening region past the frame end");
      end
      $display("[%0d] digest: opening regions past the frame end done", cycle);

      // Rows that differ in one address bit, on every engine
      begin
        int rows [9] = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
        for (int engine = 0; engine < 4; engine++)
          foreach (rows[index])
            seed_context(4 * rows[index] + engine, engine % 2, 1'b1, 0, rnd_range(300, 700), rnd(), engine % 2);
        for (int round = 0; round < 3; round++)
          foreach (rows[index])
            for (int engine = 0; engine < 4; engine++)
              send(segment(engine % 2, 4 * rows[index] + engine, 20, 300, engine % 2, 100, -1));
        drain("rows differing in one address bit");
      end
      $display("[%0d] digest: rows differing in one address bit done", cycle);

      // Closing and opening fields across each word boundary of the first 512 bytes
      for (int port = 0; port < 2; port++)
        seed_context(port_ctx[port][0], port, 1'b1, 0, 0, 32'hFFFFFFFF, port == 1);
      for (int boundary = 1; boundary < 16; boundary++) begin
        for (int port = 0; port < 2; port++) begin
          int ctx = port_ctx[port][0];
          int field_at = 32 * boundary - rnd_range(1, 3);
          int header = rnd_range(1, (field_at < 60) ? field_at - 1 : 59);
          int carried = field_at - header;
          send(segment(port, ctx, 20, 40, port, 100, 40 + carried));
          send(extend(segment(port, ctx, header, carried + 4, port, 100, -1), rnd_range(0, 300)));
          send(extend(segment(port, ctx, header, carried + 4, port, 100, carried), rnd_range(0, 300)));
        end
      end
      drain("fields across word boundaries");
      $display("[%0d] digest: fields across word boundaries done", cycle);

      // Checksum start inside or after a digest field
      for (int index = 0; index < 12; index++) begin
        for (int port = 0; port < 2; port++) begin
          frame_c f = segment(port, port_ctx[port][3], 24, rnd_range(20, 300), port, 0, rnd_range(0, 120));
          f.desc[21:8] = 14'(rnd_range(0, f.len - 1));
          f.desc[35:22] = f.desc[21:8];
          send(f);
        end
      end
      drain("checksum over digest fields");

      // Sum folding to 0xFFFF is inserted as 0xFFFF
      begin
        frame_c f = new_frame(0, 120);
        bit [15:0] fold;
        f.desc = make_desc(0, 1, 0, 0, 14, 54, 0, 0, 16'h1B2C, 0, 0);
        f.data[54] = 0;
        f.data[55] = 0;
        f.data[100] = 0;
        f.data[101] = 0;
        fold = csum_fold(f.data, 14, f.len, 16'h1B2C);
        f.data[100] = 8'(~fold >> 8);
        f.data[101] = 8'(~fold);
        if (csum_fold(f.data, 14, f.len, 16'h1B2C) != 16'hFFFF)
          fail("bench: frame for the 0xFFFF rule does not fold to 0xFFFF");
        f.label = "fold 0xFFFF";
        send(f);
      end
      drain("0xFFFF rule");

      // Mixed segment sizes on all contexts
      set_pdu_sizes(40, 3000, 10);
      for (int index = 0; index < 200; index++)
        for (int port = 0; port < 2; port++)
          send(segment(port, port_ctx[port][rnd_range(0, 3)], rnd_range(20, 70), rnd_range(1, 1500), port, 60, -1));
      drain("mixed segments");

      play_cases();
      check_counters("digest");
    endtask

    // Vector files from the reference model
    static task automatic play_case(string name);
      frame_c building [2];
      frame_c files_frames [2][$];
      bit [63:0] file_words [2][$];
      int beats = 0;
      bit finished = 0;
      bit [63:0] rows [1024];
      bit known [1024];
      foreach (case_lines[index])
        case_lines[index] = '1;
      $readmemh(name, case_lines);
      if (case_lines[0][799:796] == 4'hF) begin
        fail($sformatf("case file %s is missing or empty", name));
        return;
      end
      for (int index = 0; index < CASE_LINES && !finished; index++) begin
        bit [799:0] line = case_lines[index];
        int port = line[792];
        case (line[799:796])
          4'h0: finished = 1;
          4'h1: begin
            byte unsigned bytes [$];
            int count = $countones(line[639:576]);
            if (building[port] == null) begin
              building[port] = new(port, 0);
              building[port].id = next_frame_id++;
              building[port].desc = line[767:640];
              building[port].label = name;
            end
            foreach (building[port].data[byte_index])
              bytes.push_back(building[port].data[byte_index]);
            for (int lane = 0; lane < count; lane++)
              bytes.push_back(line[64 + 8 * lane +: 8]);
            building[port].data = new[bytes.size()];
            foreach (bytes[byte_index])
              building[port].data[byte_index] = bytes[byte_index];
            building[port].len = bytes.size();
            beats++;
            if (line[788]) begin
              files_frames[port].push_back(building[port]);
              building[port] = null;
            end
          end
          4'h2: file_words[port].push_back(line[63:0]);
          4'h3: begin
            lite_write(line[43:32], line[31:0]);
            if (line[43:32] == REG_CTX_CMD) begin
              bit [31:0] data;
              bit [1:0] resp;
              do
                lite_read(REG_CTX_CMD, data, resp);
              while (data[0]);
            end
          end
          default: begin
            fail($sformatf("case file %s: record type %0h at line %0d", name, line[799:796], index));
            finished = 1;
          end
        endcase
      end

      // Compare the reference model with the file, then send the frames
      rows = ctx_row;
      known = ctx_known;
      for (int port = 0; port < 2; port++) begin
        bit [63:0] model_words [$];
        foreach (files_frames[port][index]) begin
          model_frame(files_frames[port][index], ctrl_model);
          foreach (files_frames[port][index].words[word])
            model_words.push_back(files_frames[port][index].words[word]);
        end
        if (model_words != file_words[port])
          fail($sformatf("case file %s port %0d: bench model gives %0d words, file %0d, or they differ",
                         name, port, model_words.size(), file_words[port].size()));
      end
      ctx_row = rows;
      ctx_known = known;
      $display("[%0d] case %s: %0d beats, %0d + %0d frames", cycle, name, beats,
               files_frames[0].size(), files_frames[1].size());
      foreach (files_frames[0][index])
        send(files_frames[0][index]);
      foreach (files_frames[1][index])
        send(files_frames[1][index]);
      drain(name);
      check_counters(name);
    endtask

    static task automatic play_cases();
      string names [$] = '{"tests/cases/nvme_stream.hex", "tests/cases/split_digest.hex", "tests/cases/two_digests.hex"};
      foreach (names[index])
        play_case(names[index]);
      $display("[%0d] digest: %0d case files played", cycle, names.size());
    endtask

    // Head frame on engine 2 beside one frame of another engine, after a frame of engine 1
    // Engine 1's frame leaves both bank pointers at engine 2, so in round-robin order engine 2's word is
    // written before a word of engine 1 or engine 0 that reaches its bank in the same cycle.
    static task automatic head_race(int port, int parity, int other, int other_len, output int latency);
      int base = 4 * (100 + 10 * port);
      frame_c head;
      if (reserved_words[port] % 2 != parity)
        send(plain_frame(port, 64, port, 100));
      send(idle_close_frame(port, base + 1, 64));
      drain("bank pointers set by engine 1");
      head = idle_close_frame(port, base + 2, 256);
      send(head);
      if (other >= 0)
        send(idle_close_frame(port, base + other, other_len));
      drain("head word against another engine");
      latency = int'(head.t_result - head.t_last);
    endtask

    // Result streams with random ready, and colliding results (DR-2)
    static task automatic test_backpressure();
      bring_up();
      pick_contexts(4);
      seed_port_contexts(0);
      seed_port_contexts(1);
      set_pdu_sizes(200, 3000, 10);

      res_ready_pct = '{50, 30};
      set_traffic(MODE_MIXED, 250);
      drain("ready 50% and 30%");
      res_ready_pct = '{5, 10};
      set_traffic(MODE_MIXED, 40);
      drain("ready 5% and 10%");
      $display("[%0d] backpressure: random ready done", cycle);

      // Three results meeting at port 0's reorder buffer
      res_ready_pct = '{100, 100};
      seed_port_contexts(0);
      for (int variant = 0; variant < 12; variant++) begin
        int sizes [3] = '{192, 128, 64};
        if (variant >= 4)
          foreach (sizes[index])
            sizes[index] = sizes[index] + 32 * rnd_range(-1, 1);
        for (int index = 0; index < 3; index++) begin
          frame_c f;
          if (variant % 2 == 0) begin
            f = plain_frame(0, sizes[index], 0, 0);
          end else begin
            f = segment(0, port_ctx[0][index], 16, sizes[index] - 16, 0, 0, sizes[index] - 16 - 4);
          end
          send(f);
          if (variant >= 8)
            send(plain_frame(1, sizes[index], 1, 50));
        end
        drain("colliding results");
        wait_cycles(10);
      end
      $display("[%0d] backpressure: colliding results done", cycle);

      // Head word against one other engine at its bank, on both banks of both ports
      // The head is written first whenever the words meet, so it retires as early as when it is alone.
      for (int port = 0; port < 2; port++) begin
        int lengths [3] = '{96, 128, 160};
        for (int engine = 0; engine < 3; engine++)
          seed_context(4 * (100 + 10 * port) + engine, port, 1'b1, 0, 0, 32'hFFFFFFFF, port == 1);
        for (int parity = 0; parity < 2; parity++) begin
          int alone;
          int later = 0;
          head_race(port, parity, -1, 0, alone);
          for (int other = 0; other < 2; other++)
            foreach (lengths[index]) begin
              int latency;
              head_race(port, parity, other, lengths[index], latency);
              if (latency != alone) begin
                later++;
                fail($sformatf("port %0d: head frame on engine 2 retired %0d cycles after its last beat beside a %0d-byte frame on engine %0d, %0d when alone",
                               port, latency, lengths[index], other, alone));
              end
            end
          $display("[%0d] backpressure: port %0d bank %0d, head word of engine 2 against engines 1 and 0 at %0d lengths, retired %0d cycles after its last beat as when alone, %0d later",
                   cycle, port, parity, 2 * $size(lengths), alone, later);
        end
      end

      // Three words a frame from three engines into one bank, the engines taken in turn
      for (int variant = 0; variant < 8; variant++) begin
        int sizes [3] = '{192, 128, 64};
        int remaining = 12 + 4 * (variant % 4);
        for (int index = 0; index < 3; index++)
          seed_context(port_ctx[0][(variant + index) % 4], 0, 1'b1, 0, remaining, rnd(), 0);
        for (int index = 0; index < 3; index++)
          send(segment(0, port_ctx[0][(variant + index) % 4], 16, sizes[index] - 16, 0, 0,
                       sizes[index] - 16 - remaining - 4 - 4));
        drain("colliding frames with two digests");
      end
      seed_port_contexts(0);

      // Results held until the reorder buffers are full
      res_ready_pct = '{0, 0};
      for (int index = 0; index < 360; index++)
        for (int port = 0; port < 2; port++) begin
          if (index % 4 == 3)
            send(segment(port, port_ctx[port][index % 4], 16, 48, port, 50, 44));
          else
            send(plain_frame(port, 64, port, 50));
        end
      wait_cycles(1500);
      for (int port = 0; port < 2; port++) begin
        int outstanding = 0;
        foreach (pend_q[port][index])
          outstanding += 1 + (pend_q[port][index].desc[2] & pend_q[port][index].ctrl[1]) +
                         (pend_q[port][index].desc[3] & pend_q[port][index].ctrl[1]);
        $display("[%0d] backpressure: port %0d result stream stopped, %0d frames and %0d reorder entries outstanding",
                 cycle, port, pend_q[port].size(), outstanding);
        // Frames still in the ingress registers hold no reorder entries yet, so allow four of them
        if (outstanding > 256 + 4 * 3)
          fail($sformatf("port %0d accepted frames for %0d reorder entries with 256 in its buffer", port, outstanding));
        if (send_q[port].size() == 0)
          fail($sformatf("port %0d took every frame with its result stream stopped", port));
      end
      res_ready_pct = '{100, 100};
      drain("full reorder buffers");
      $display("[%0d] backpressure: both result streams held until the ports refused frames, then every word retired in order, none lost or repeated",
               cycle);

      // Frames closing and opening digests on all four engines
      // Every 64-byte frame ends one PDU and opens the next. Three words a frame from four engines outrun
      // the two banks of a port, and each engine then finds its result stream held just after a frame starts.
      pick_contexts(16);
      for (int port = 0; port < 2; port++)
        foreach (port_ctx[port][index])
          seed_context(port_ctx[port][index], port, 1'b1, 0, 10, rnd(), port == 1);
      for (int port = 0; port < 2; port++) begin
        longint start = cycle;
        for (int index = 0; index < 160; index++)
          send(segment(port, port_ctx[port][rnd_range(0, 15)], 20, 44, port, 50, 40));
        drain("closing and opening words from every engine", 4000);
        $display("[%0d] backpressure: port %0d, 160 frames closing and opening digests in %0d cycles",
                 cycle, port, cycle - start - 40);
      end
      check_counters("backpressure");
    endtask

    // Alternative outcomes of a seed write racing a frame of its context
    static task automatic seed_race(int ctx, int offset, int long_frame, output int outcome);
      bit [63:0] old_row = make_row(1, 0, long_frame ? 3900 : 150, 32'h0BADF00D);
      bit [63:0] new_row = make_row(1, 0, long_frame ? 3000 : 90, 32'h5EED5EED);
      bit [63:0] after_seed_first;
      bit [63:0] after_seed_last;
      bit [63:0] seed_first [$];
      bit [63:0] seed_last [$];
      bit [63:0] seed_twice [$];
      bit [63:0] seed_after [$];
      frame_c frames [2];
      lite_req_c command;
      lite_req_c second;
      lite_req_c busy;
      longint limit;

      // Start from a known row, registers holding the new one
      seed_context(ctx, 0, 1'b1, 0, long_frame ? 3900 : 150, 32'h0BADF00D, 0);
      lite_write(REG_CTX_STATE, 32'h5EED5EED);
      lite_write(REG_CTX_COUNT, {1'b1, 7'h0, 24'(long_frame ? 3000 : 90)});

      // Two frames that both close on the context
      for (int index = 0; index < 2; index++) begin
        frames[index] = new_frame(0, long_frame ? 4000 : 256);
        frames[index].desc = make_desc(0, 1, 1, 0, 2, 4, 20, 0, 16'h0, ctx, 0);
        frames[index].label = $sformatf("seed race %0d", offset);
      end
      ctx_row[ctx] = new_row;
      model_frame(frames[0], ctrl_model);
      seed_first = frames[0].words;
      model_frame(frames[1], ctrl_model);
      foreach (frames[1].words[index])
        seed_first.push_back(frames[1].words[index]);
      after_seed_first = ctx_row[ctx];
      ctx_row[ctx] = old_row;
      model_frame(frames[0], ctrl_model);
      seed_last = frames[0].words;
      ctx_row[ctx] = new_row;
      model_frame(frames[1], ctrl_model);
      foreach (frames[1].words[index])
        seed_last.push_back(frames[1].words[index]);
      after_seed_last = ctx_row[ctx];
      ctx_row[ctx] = old_row;
      model_frame(frames[0], ctrl_model);
      seed_after = frames[0].words;
      model_frame(frames[1], ctrl_model);
      foreach (frames[1].words[index])
        seed_after.push_back(frames[1].words[index]);
      ctx_row[ctx] = new_row;
      model_frame(frames[0], ctrl_model);
      seed_twice = frames[0].words;
      ctx_row[ctx] = new_row;
      model_frame(frames[1], ctrl_model);
      foreach (frames[1].words[index])
        seed_twice.push_back(frames[1].words[index]);

      // Send, and write CTX_CMD at the chosen cycle
      collect[0] = 1;
      collected[0].delete();
      send(frames[0]);
      send(frames[1]);
      while (frames[0].t_present < 0)
        @(tick);
      wait_cycles(offset);
      command = post_write(REG_CTX_CMD, 32'h1);
      if (long_frame) begin
        lite_req_c after;
        wait_done(command);
        busy = post_read(REG_CTX_CMD);
        wait_done(busy);
        second = post_write(REG_CTX_CMD, 32'h1);
        wait_done(second);
        after = post_read(REG_CTX_CMD);
        wait_done(after);
        $display("[%0d] lite: CTX_CMD written at %0d, read %0d at %0d, written again at %0d with bresp %0d, read %0d at %0d",
                 cycle, command.t_accept, busy.rdata[0], busy.t_accept, second.t_accept, second.resp,
                 after.rdata[0], after.t_accept);
        if (second.resp == RESP_SLVERR && !busy.rdata[0])
          fail("CTX_CMD write refused with SLVERR after CTX_CMD read idle");
        if (second.resp != RESP_SLVERR && second.resp != RESP_OKAY)
          fail($sformatf("second CTX_CMD write: bresp %0d", second.resp));
        if (second.resp == RESP_OKAY && !after.rdata[0] && after.t_accept - second.t_done < 2)
          $display("[%0d] lite: CTX_CMD idle at once after an accepted write", cycle);
      end
      wait_done(command);
      limit = cycle + 3000;
      while ((frames[1].t_last < 0 || collected[0].size() < seed_first.size()) && cycle < limit)
        @(tick);
      wait_cycles(60);
      collect[0] = 0;

      // The seed lands between two frames of the engine, nowhere else
      if (collected[0] == seed_first) begin
        outcome = 1;
        ctx_row[ctx] = after_seed_first;
      end else if (collected[0] == seed_last) begin
        outcome = 2;
        ctx_row[ctx] = after_seed_last;
      end else if (collected[0] == seed_after) begin
        outcome = 3;
        ctx_row[ctx] = new_row;
      end else if (second != null && second.resp == RESP_OKAY && collected[0] == seed_twice) begin
        outcome = 1;
      end else begin
        outcome = 0;
        fail($sformatf("seed write %0d cycles into a frame of context %0d: %0d words match neither order",
                       offset, ctx, collected[0].size()));
        foreach (collected[0][index])
          $display("  seen %016h %s", collected[0][index], word_text(collected[0][index]));
        foreach (seed_first[index])
          $display("  seed first %016h %s", seed_first[index], word_text(seed_first[index]));
        foreach (seed_last[index])
          $display("  seed last %016h %s", seed_last[index], word_text(seed_last[index]));
      end
      foreach (collected[0][index])
        count_word(0, collected[0][index]);
      collected[0].delete();

      // A later frame reads the row that the order implies
      if (second != null && second.resp == RESP_OKAY) begin
        ctx_known[ctx] = 0;
      end else if (outcome != 0) begin
        bit [31:0] data;
        bit [1:0] resp;
        do
          lite_read(REG_CTX_CMD, data, resp);
        while (data[0]);
        frames[0] = new_frame(0, 256);
        frames[0].desc = make_desc(0, 1, 1, 0, 2, 4, 20, 0, 16'h0, ctx, 0);
        frames[0].label = $sformatf("after seed race %0d", offset);
        send(frames[0]);
        drain("frame after a seed race");
      end
    endtask

    // Frames that fail verification, every cycle on both ports
    static task automatic send_failing(int count);
      for (int index = 0; index < count; index++) begin
        for (int port = 0; port < 2; port++) begin
          frame_c f;
          int ctx = port_ctx[port][index % port_ctx[port].size()];
          if (index % 3 == 0)
            f = segment(port, ctx, 8, 56, 1, 0, 52);
          else
            f = plain_frame(port, 64, 1, 0);
          if (index % 7 == 3)
            f.desc[21:8] = 14'd64;
          send(f);
        end
      end
    endtask

    static task automatic test_lite();
      bit [31:0] data;
      bit [1:0] resp;
      bit [11:0] unmapped [7] = '{12'h008, 12'h00C, 12'h034, 12'h038, 12'h040, 12'h100, 12'hFFC};
      bit [11:0] read_only [6] = '{REG_ID, REG_TX_FRAMES, REG_RX_FRAMES, REG_CSUM_FAIL, REG_CRC_FAIL, REG_DESC_ERR};
      int outcomes [4];
      bring_up();

      // Reset values
      lite_check(REG_CTRL, 32'h3, 32'h3);
      lite_check(REG_CTX_SEL, 32'h0, 32'h3FF);
      lite_check(REG_CTX_STATE, 32'hFFFFFFFF);
      lite_check(REG_CTX_COUNT, 32'h0, 32'h87FFFFFF);
      lite_check(REG_CTX_CMD, 32'h0, 32'h1);
      check_counters("reset values");
      lite_check(12'h003, ID_VALUE);

      // Read back with byte strobes
      lite_write(REG_CTX_STATE, 32'h12345678);
      lite_check(REG_CTX_STATE, 32'h12345678);
      lite_write(REG_CTX_STATE, 32'hAABBCCDD, RESP_OKAY, 4'b0101);
      lite_check(REG_CTX_STATE, 32'h12BB56DD);
      lite_write(REG_CTX_SEL, 32'hFFFFF6A5);
      lite_check(REG_CTX_SEL, 32'h2A5);
      lite_write(REG_CTX_SEL, 32'h00000100, RESP_OKAY, 4'b0010);
      lite_check(REG_CTX_SEL, 32'h1A5);
      lite_write(REG_CTX_COUNT, 32'hFBABCDEF);
      lite_check(REG_CTX_COUNT, 32'h83ABCDEF);
      lite_write(REG_CTX_COUNT, 32'h04000000, RESP_OKAY, 4'b1000);
      lite_check(REG_CTX_COUNT, 32'h04ABCDEF);
      lite_write(REG_CTRL, 32'hFFFFFFFD);
      lite_check(REG_CTRL, 32'h1);
      lite_write(REG_CTRL, 32'h2, RESP_OKAY, 4'b0000);
      lite_check(REG_CTRL, 32'h1);
      lite_write(REG_CTRL, 32'h3);
      lite_check(REG_CNT_CLEAR, 32'h0);

      // Read and write of one register in one cycle: the write is performed first, the read a cycle later
      begin
        int together = 0;
        for (int index = 0; index < 4; index++) begin
          lite_req_c write_state;
          lite_req_c read_state;
          bit [31:0] old_value = state_model;
          bit [31:0] new_value = rnd();
          wait_lite_rises(1);
          write_state = post_write(REG_CTX_STATE, new_value);
          read_state = post_read(REG_CTX_STATE);
          wait_done(write_state);
          wait_done(read_state);
          if (read_state.t_accept == write_state.t_accept) begin
            together++;
            if (read_state.rdata != new_value)
              fail($sformatf("read of CTX_STATE with its write in one cycle returned %08h, expected the new %08h",
                             read_state.rdata, new_value));
            if (write_state.t_perform != write_state.t_accept + 2 || read_state.t_perform != write_state.t_perform + 2)
              fail($sformatf("write and read of CTX_STATE taken at %0d performed at %0d and %0d, expected %0d and %0d",
                             write_state.t_accept, write_state.t_perform, read_state.t_perform,
                             write_state.t_accept + 2, write_state.t_accept + 4));
          end
          if (read_state.t_accept < write_state.t_accept && read_state.rdata != old_value)
            fail($sformatf("read of CTX_STATE before its write returned %08h, expected %08h", read_state.rdata, old_value));
        end
        $display("[%0d] lite: %0d of 4 reads of CTX_STATE taken in the cycle of its write, each performed a cycle after the write and returning the new value",
                 cycle, together);
        if (together == 0)
          fail("bench: no read of CTX_STATE was taken in the cycle of its write");
      end

      // Unmapped addresses and read-only registers
      foreach (unmapped[index]) begin
        lite_write(unmapped[index], 32'h5A5A5A5A, RESP_SLVERR);
        lite_check(unmapped[index], 32'h0, 32'hFFFFFFFF, RESP_SLVERR);
      end
      foreach (read_only[index])
        lite_write(read_only[index], 32'hA5A5A5A5, RESP_SLVERR);
      lite_check(REG_ID, ID_VALUE);
      check_counters("after writes to read-only registers");
      $display("[%0d] lite: registers, strobes and SLVERR on unmapped addresses done", cycle);

      // CTRL enables
      pick_contexts(4);
      for (int value = 0; value < 4; value++) begin
        seed_port_contexts(0);
        seed_port_contexts(1);
        set_ctrl(2'(value));
        lite_check(REG_CTRL, 32'(value), 32'h3);
        for (int index = 0; index < 8; index++)
          for (int port = 0; port < 2; port++) begin
            send(plain_frame(port, rnd_range(40, 300), port, 50));
            send(segment(port, port_ctx[port][index % 4], 30, rnd_range(40, 400), port, 50, rnd_range(10, 200)));
          end
        drain("CTRL enables");
      end
      set_ctrl(2'b11);
      seed_port_contexts(0);
      seed_port_contexts(1);

      // CTX_CMD writes without bit 0 and strobe 0 do nothing
      lite_write(REG_CTX_SEL, 32'(port_ctx[0][2]));
      lite_write(REG_CTX_STATE, 32'h0F0F0F0F);
      lite_write(REG_CTX_COUNT, 32'h80000020);
      lite_write(REG_CTX_CMD, 32'hFFFFFFFE);
      lite_write(REG_CTX_CMD, 32'h00000001, RESP_OKAY, 4'b1110);
      lite_check(REG_CTX_CMD, 32'h0);
      for (int index = 0; index < 3; index++)
        send(segment(0, port_ctx[0][2], 30, 120, 0, 0, 60));
      drain("CTX_CMD writes that do nothing");

      // Disabled context
      seed_context(port_ctx[0][0], 0, 1'b0, 0, 0, 32'hFFFFFFFF, 0);
      seed_context(port_ctx[1][0], 1, 1'b0, 0, 0, 32'hFFFFFFFF, 1);
      for (int index = 0; index < 4; index++)
        for (int port = 0; port < 2; port++)
          send(segment(port, port_ctx[port][0], 30, 200, port, 50, 100));
      drain("disabled context");
      seed_port_contexts(0);
      seed_port_contexts(1);
      $display("[%0d] lite: CTRL enables and context enable done", cycle);

      // Counters with odd and even numbers of failing frames (DR-8)
      set_pdu_sizes(52, 52, 100);
      lite_write(REG_CNT_CLEAR, 32'h1);
      check_counters("after CNT_CLEAR");
      send_failing(37);
      drain("37 failing frames per port");
      check_counters("37 failing frames per port");
      send_failing(38);
      drain("38 failing frames per port");
      check_counters("75 failing frames per port");

      // CNT_CLEAR during failing traffic acts once
      begin
        lite_req_c clear;
        bit [31:0] seen [5];
        bit matched = 0;
        event_cycle.delete();
        event_word.delete();
        event_port.delete();
        log_events = 1;
        send_failing(150);
        wait_cycles(120);
        clear = post_write(REG_CNT_CLEAR, 32'h1);
        wait_done(clear);
        drain("clear during traffic");
        log_events = 0;
        lite_read(REG_TX_FRAMES, seen[0], resp);
        lite_read(REG_RX_FRAMES, seen[1], resp);
        lite_read(REG_CSUM_FAIL, seen[2], resp);
        lite_read(REG_CRC_FAIL, seen[3], resp);
        lite_read(REG_DESC_ERR, seen[4], resp);
        for (longint from = clear.t_accept - 4; from <= clear.t_done + 8 && !matched; from++) begin
          clear_counts();
          foreach (event_cycle[index])
            if (event_cycle[index] >= from)
              count_word(event_port[index], event_word[index]);
          if (seen[0] == count_tx_frames && seen[1] == count_rx_frames && seen[2] == count_csum_fail &&
              seen[3] == count_crc_fail && seen[4] == count_desc_err) begin
            matched = 1;
            $display("[%0d] lite: CNT_CLEAR during traffic took effect at cycle %0d (write accepted at %0d)",
                     cycle, from, clear.t_accept);
          end
        end
        if (!matched)
          fail($sformatf("counters after CNT_CLEAR during traffic (%0d %0d %0d %0d %0d) fit no single clear",
                         seen[0], seen[1], seen[2], seen[3], seen[4]));
        count_tx_frames = seen[0];
        count_rx_frames = seen[1];
        count_csum_fail = seen[2];
        count_crc_fail = seen[3];
        count_desc_err = seen[4];
      end
      check_counters("after clear during traffic");

      // Counter read against a word taken d clk cycles before the edge that performs the read
      // A word taken at least 4 cycles before the address handshake (d of 6 or more) must be
      // counted, and one taken at the performing edge itself is seen one s_axil_aclk cycle later.
      begin
        string seen = "";
        for (int distance = 0; distance <= 8; distance++) begin
          lite_req_c r;
          longint base;
          longint post_at;
          longint taken_at;
          bit [31:0] count_old;
          bit counted;
          r = null;
          res_ready_pct[0] = 0;
          send(plain_frame(0, 64, 0, 0));
          while (!res_valid[0])
            @(tick);
          count_old = count_tx_frames;
          wait_lite_rises(1);
          base = cycle;
          post_at = base + ((distance > 4) ? 2 * ((distance - 3) / 2) : 0);
          taken_at = post_at + 6 - distance;
          while (r == null || cycle < taken_at) begin
            if (cycle == post_at)
              r = post_read(REG_TX_FRAMES);
            res_ready_pct[0] = (cycle == taken_at - 2) ? 100 : 0;
            @(tick);
          end
          res_ready_pct[0] = 100;
          wait_done(r);
          counted = r.rdata == count_old + 1;
          seen = {seen, $sformatf(" %0d:%0d", distance, counted)};
          if (r.t_accept != post_at + 4 || r.t_perform != post_at + 6 || count_tx_frames != count_old + 1)
            fail($sformatf("bench: counter read posted at %0d taken at %0d and performed at %0d, word count %0d to %0d",
                           post_at, r.t_accept, r.t_perform, count_old, count_tx_frames));
          else if (r.resp != RESP_OKAY || (r.rdata != count_old && r.rdata != count_old + 1))
            fail($sformatf("TX_FRAMES read around a word: resp %0d value %0d, expected %0d or %0d", r.resp, r.rdata,
                           count_old, count_old + 1));
          else if (distance >= 6 && !counted)
            fail($sformatf("TX_FRAMES read accepted at %0d misses the word taken at %0d", r.t_accept, taken_at));
          else if (distance == 0 && counted)
            fail($sformatf("TX_FRAMES read performed at %0d counts the word taken at that same edge", r.t_perform));
        end
        $display("[%0d] lite: TX_FRAMES read against a word taken d cycles before the performing edge, d:counted%s",
                 cycle, seen);
      end

      // Seed writes racing frames of their context (DR-15), CTX_CMD busy
      outcomes = '{0, 0, 0, 0};
      for (int offset = 0; offset < 48; offset += 2) begin
        int outcome;
        seed_race(port_ctx[0][offset % 4], offset + (offset / 8) % 2, 0, outcome);
        outcomes[outcome]++;
      end
      $display("[%0d] lite: seed writes during frames: %0d before the first frame, %0d between, %0d after both", cycle,
               outcomes[1], outcomes[2], outcomes[3]);
      for (int index = 0; index < 3; index++) begin
        int outcome;
        seed_race(port_ctx[0][1], 20 + 30 * index, 1, outcome);
      end

      // Two seeds for one engine while a long frame holds a context there
      begin
        int ctx = port_ctx[0][1];
        int first = ctx ^ 32;
        int second = ctx ^ 64;
        longint frames = frames_in[0];
        seed_context(ctx, 0, 1'b1, 0, 3800, rnd(), 0);
        seed_context(first, 0, 1'b1, 0, 0, 32'hFFFFFFFF, 0);
        seed_context(second, 0, 1'b1, 0, 0, 32'hFFFFFFFF, 0);
        send(segment(0, ctx, 54, 3900, 0, 0, -1));
        while (frames_in[0] == frames)
          @(tick);
        seed_context(first, 0, 1'b1, 0, 100, rnd(), 0);
        seed_context(second, 0, 1'b1, 0, 200, rnd(), 0);
        send(segment(0, first, 20, 200, 0, 0, -1));
        send(segment(0, second, 20, 300, 0, 0, -1));
        drain("two seeds behind a long frame");
      end

      // Registers rewritten while a CTX_CMD write waits for its engine
      // The engine already holds a seed behind a long frame, so the second row write waits in the
      // slave, which must keep the context number and row that its CTX_CMD write captured.
      begin
        int ctx = port_ctx[0][1];
        int first = ctx ^ 32;
        int second = ctx ^ 64;
        longint frames = frames_in[0];
        bit [31:0] state = rnd();
        bit [31:0] data;
        bit [1:0] resp;
        seed_context(ctx, 0, 1'b1, 0, 3800, rnd(), 0);
        send(segment(0, ctx, 54, 3900, 0, 0, -1));
        while (frames_in[0] == frames)
          @(tick);
        seed_context(first, 0, 1'b1, 0, 100, rnd(), 0);
        seed_write(second, 1'b1, 0, 200, state);
        lite_write(REG_CTX_SEL, 32'(first));
        lite_write(REG_CTX_STATE, ~state);
        lite_write(REG_CTX_COUNT, {1'b1, 4'h0, 3'd2, 24'd0});
        lite_read(REG_CTX_CMD, data, resp);
        if (!data[0])
          fail("bench: the engine took the second row write before the registers were rewritten");
        seed_wait(second);
        seed_stream(second, 0, 0, 200, state, 0);
        send(segment(0, first, 20, 200, 0, 0, -1));
        send(segment(0, second, 20, 300, 0, 0, -1));
        drain("registers rewritten behind a waiting row write");
        $display("[%0d] lite: CTX_SEL, CTX_STATE and CTX_COUNT rewritten while the row write of context %0d waited (CTX_CMD %0d), frames used the captured row",
                 cycle, second, data[0]);
      end

      seed_port_contexts(0);
      send(segment(0, port_ctx[0][1], 30, 500, 0, 0, 200));
      drain("after seed races");
      check_counters("lite");
    endtask

    // Core reset alone, mid-traffic, 8 cycles (DR-6, DR-14)
    static task automatic test_reset_core();
      bring_up();
      pick_contexts(4);
      seed_port_contexts(0);
      seed_port_contexts(1);
      set_pdu_sizes(300, 3000, 0);
      res_ready_pct = '{80, 60};
      set_traffic(MODE_MIXED, 1000000);
      for (int iteration = 0; iteration < 12; iteration++) begin
        lite_req_c requests [$];
        longint first;
        longint last;
        longint limit;
        lite_req_c after;
        lite_write(REG_CTX_SEL, 32'd1000);
        wait_cycles(100 + rnd_range(0, 60));

        // Reset in mid-frame with tvalid high
        limit = cycle + 200;
        while (!(cur[0] != null && beat[0] > 0 && axis_tvalid[0]) && cycle < limit)
          @(tick);

        // Accesses back to back through the reset, starting at a shifted phase
        wait_cycles(iteration % 2);
        if (iteration < 6) begin
          for (int index = 0; index < 7; index++) begin
            requests.push_back(post_read(index % 2 ? REG_TX_FRAMES : REG_ID));
            requests.push_back(post_write(index % 3 == 0 ? REG_CNT_CLEAR :
                                          (index % 3 == 1 ? REG_CTX_STATE : REG_CTX_CMD), 32'h1));
          end
          wait_cycles(4 + iteration / 2);
        end

        // Release on a rising or falling edge of s_axil_aclk
        wait_aclk(iteration % 2);
        rst_n_req = 1'b0;
        wait_cycles(8);
        rst_n_req = 1'b1;
        first = reset_first[reset_first.size() - 1];
        @(tick);
        last = reset_last[reset_last.size() - 1];
        if (last - first != 7)
          fail($sformatf("bench: core reset lasted %0d edges", last - first + 1));

        // Access in the first cycle after the reset
        if (iteration >= 6) begin
          after = post_read(REG_TX_FRAMES);
          requests.push_back(after);
          requests.push_back(post_write(REG_CNT_CLEAR, 32'h1));
        end
        foreach (requests[index])
          wait_done(requests[index]);
        foreach (requests[index])
          check_around_reset(requests[index], first, last, requests[index].addr == REG_ID ? ID_VALUE : 32'h1);
        if (after != null) begin
          $display("[%0d] reset_core: read posted at release (last reset edge %0d), address accepted at %0d, response %0d at %0d",
                   cycle, last, after.t_accept, after.resp, after.t_done);
          if (after.t_accept > last + 6)
            fail($sformatf("read offered after a core reset accepted only at %0d", after.t_accept));
        end
        $display("[%0d] reset_core: reset %0d, edges %0d to %0d, released on s_axil_aclk %s, %0d accesses answered",
                 cycle, iteration, first, last, iteration % 2 ? "rise" : "fall", requests.size());

        // Seed the contexts again while plain frames run
        seed_port_contexts(0);
        seed_port_contexts(1);
      end
      set_traffic(MODE_MIXED, 0);
      $display("[%0d] reset_core: %0d accesses that need the core were performed with rst_n low and refused", cycle,
               core_refusals);
      if (core_refusals == 0)
        fail("no access that needs the core was performed inside a core reset");
      drain("reset_core traffic");
      lite_write(REG_CNT_CLEAR, 32'h1);
      set_traffic(MODE_MIXED, 40);
      drain("reset_core final traffic");
      check_counters("reset_core");
    endtask

    // Hold back the result words of a port for a check of their own
    static task automatic collect_begin(int port);
      collect[port] = 1;
      collected[port].delete();
    endtask

    // Wait for count words, then a while for any extra, and count them for the counters
    static task automatic collect_end(int port, int count, int timeout = 400);
      longint limit = cycle + timeout;
      while (collected[port].size() < count && cycle < limit)
        @(tick);
      wait_cycles(40);
      collect[port] = 0;
      foreach (collected[port][index])
        count_word(port, collected[port][index]);
    endtask

    // Compare the words of one frame with the model, saying why they were expected
    static function automatic void check_frame_words(frame_c f, bit [63:0] seen [$], string what);
      if (seen == f.words)
        return;
      if (seen.size() == f.words.size()) begin
        foreach (seen[index])
          if (seen[index] !== f.words[index]) begin
            fail($sformatf("%s: %0d-byte frame on port %0d gave word %0d %s, expected %s for CTRL %0d", what, f.len,
                           f.port, index, word_text(seen[index]), word_text(f.words[index]), f.ctrl));
            break;
          end
      end else
        fail($sformatf("%s: %0d-byte frame on port %0d gave %0d result words, expected %0d for CTRL %0d", what, f.len,
                       f.port, seen.size(), f.words.size(), f.ctrl));
      foreach (f.words[index])
        $display("  expected %016h %s", f.words[index], word_text(f.words[index]));
      foreach (seen[index])
        $display("  seen     %016h %s", seen[index], word_text(seen[index]));
    endfunction

    // CTRL write of 2 taken, and s_axil_aresetn low at the edge that would perform it
    // One-byte frames run on both ports throughout, so each clk cycle around that edge is seen.
    static task automatic cut_ctrl_write();
      frame_c sent [2][$];
      lite_req_c r;
      longint target;
      bit response = 0;
      res_ready_pct = '{100, 100};
      lite_check(REG_CTRL, 32'h3, 32'h3);
      for (int port = 0; port < 2; port++) begin
        collect_begin(port);
        for (int index = 0; index < 40; index++) begin
          frame_c f = new_frame(port, 1);
          f.desc = make_desc(port == 1, 1'b1, 1'b0, 1'b0, 0, 0, 0, 0, 16'(rnd()), 0, 0);
          f.label = "one byte around a cut CTRL write";
          model_frame(f, 2'b11);
          sent[port].push_back(f);
          send(f);
        end
      end
      while (frames_in[0] < 8)
        @(tick);

      // Drop s_axil_aresetn right after the edge that takes AW and W
      r = post_write(REG_CTRL, 32'h2);
      while (write_cur != r || !s_axil_awvalid)
        @(tick);
      aresetn_req = 1'b0;
      wait_lite_rises(1);
      if (!r.addr_done || !r.data_done)
        fail("bench: CTRL write not taken at the edge before s_axil_aresetn fell");
      $display("[%0d] reset_lite: CTRL write of 2 taken at %0d, s_axil_aresetn low from the next s_axil_aclk edge",
               cycle, r.t_accept);

      // Hold the reset 4 s_axil_aclk cycles and watch for a B response
      target = lite_rises + 4;
      while (lite_rises < target) begin
        @(tick);
        response |= s_axil_bvalid;
      end
      aresetn_req = 1'b1;
      target = lite_rises + 4;
      while (lite_rises < target) begin
        @(tick);
        response |= s_axil_bvalid;
      end
      $display("[%0d] reset_lite: s_axil_aclk edge %0d sampled s_axil_aresetn low, held 4 s_axil_aclk cycles", cycle,
               lite_reset_edge);
      if (response)
        fail("CTRL write whose performing edge sampled s_axil_aresetn low got a B response");
      lite_check(REG_CTRL, 32'h3, 32'h3);

      // Check that every frame used CTRL 3, before and after that edge
      for (int port = 0; port < 2; port++) begin
        int wrong = 0;
        collect_end(port, sent[port].size());
        foreach (sent[port][index]) begin
          frame_c f = sent[port][index];
          if (index >= collected[port].size()) begin
            fail($sformatf("port %0d: one-byte frame %0d of %0d around the cut CTRL write got no result word", port,
                           index, sent[port].size()));
            break;
          end
          if (collected[port][index] !== f.words[0]) begin
            wrong++;
            fail($sformatf("port %0d: one-byte frame accepted at offset %0d from the s_axil_aclk edge that sampled s_axil_aresetn low, where the CTRL write of 2 would have been performed, gave %s, expected %s for CTRL 3",
                           port, f.t_first - lite_reset_edge, word_text(collected[port][index]),
                           word_text(f.words[0])));
          end
        end
        if (collected[port].size() > sent[port].size())
          fail($sformatf("port %0d: %0d result words for %0d one-byte frames", port, collected[port].size(),
                         sent[port].size()));
        $display("[%0d] reset_lite: port %0d, %0d one-byte frames from %0d to %0d around the reset edge, %0d not as for CTRL 3",
                 cycle, port, sent[port].size(), sent[port][0].t_first - lite_reset_edge,
                 sent[port][sent[port].size() - 1].t_first - lite_reset_edge, wrong);
      end
    endtask

    // AXI4-Lite reset alone, mid-traffic, 4 s_axil_aclk cycles
    static task automatic test_reset_lite();
      bring_up();
      pick_contexts(4);
      seed_port_contexts(0);
      seed_port_contexts(1);
      set_pdu_sizes(300, 3000, 0);
      res_ready_pct = '{90, 70};
      set_traffic(MODE_MIXED, 1000000);
      for (int iteration = 0; iteration < 6; iteration++) begin
        longint beats_before;
        lite_req_c first_read;
        lite_req_c pending;
        wait_cycles(150 + rnd_range(0, 50));
        lite_write(REG_CTX_SEL, 32'd1000 + iteration);
        lite_write(REG_CTX_STATE, 32'hCAFEF00D);
        lite_write(REG_CTX_COUNT, 32'h80000010);
        if (iteration % 2)
          pending = post_write(REG_CTX_CMD, 32'h1);
        wait_cycles(iteration);
        beats_before = beats_in[0] + beats_in[1];
        aresetn_req = 1'b0;
        wait_lite_rises(1);
        wait_lite_rises(3);
        aresetn_req = 1'b1;
        first_read = post_read(REG_CTX_SEL);
        wait_done(first_read);
        if (first_read.resp != RESP_OKAY || first_read.rdata[9:0] != 0)
          fail($sformatf("first read after AXI4-Lite reset: resp %0d CTX_SEL %08h", first_read.resp, first_read.rdata));
        $display("[%0d] reset_lite: reset %0d, first read posted at release, accepted at %0d; %0d beats accepted meanwhile",
                 cycle, iteration, first_read.t_accept, beats_in[0] + beats_in[1] - beats_before);
        if (beats_in[0] + beats_in[1] == beats_before)
          fail("no beat accepted during an AXI4-Lite reset");
        lite_check(REG_CTRL, 32'h3, 32'h3);
        lite_check(REG_CTX_STATE, 32'hFFFFFFFF);
        lite_check(REG_CTX_COUNT, 32'h0, 32'h87FFFFFF);
        lite_check(REG_CTX_CMD, 32'h0, 32'h1);
        lite_check(REG_ID, ID_VALUE);
      end
      set_traffic(MODE_MIXED, 0);
      drain("reset_lite traffic");
      cut_ctrl_write();
      check_counters("reset_lite");
    endtask

    // Power-on reset with a frame waiting on tx, CTRL never written
    static task automatic power_on_frame();
      frame_c f = new_frame(0, 45);
      int accepted;
      f.desc = make_desc(1'b1, 1'b1, 1'b0, 1'b0, 40, 40, 0, 0, 16'hF553, 0, 0);
      f.label = "power-on";
      model_frame(f, 2'b11);
      collect_begin(0);
      power_on(12, f);
      collect_end(0, 1);
      lite_check(REG_ID, ID_VALUE);

      // Check that tx took it at the second clk edge with rst_n high
      accepted = int'(f.t_first);
      $display("[%0d] reset_both: power-on frame accepted at %0d, rst_n sampled %0d %0d %0d at the edges up to it",
               cycle, accepted, !reset_seen[(accepted - 2) % 256], !reset_seen[(accepted - 1) % 256],
               !reset_seen[accepted % 256]);
      if (f.t_first < 2 || !reset_seen[(accepted - 2) % 256] || reset_seen[(accepted - 1) % 256] ||
          reset_seen[accepted % 256])
        fail($sformatf("tx took the power-on frame at %0d, not in the first cycle after rst_n", accepted));
      check_frame_words(f, collected[0], "power-on frame in the first cycle after rst_n, CTRL never written");
      $display("[%0d] reset_both: power-on frame gave %0d words", cycle, collected[0].size());
    endtask

    // Joint reset with CTRL at 1, and an opening frame on tx in the first cycle after it
    static task automatic joint_reset_frame();
      int ctx = 4 * 60 + 1;
      int core_cycles = rnd_range(8, 11);
      bit [63:0] row;
      frame_c f = new_frame(0, 64);
      f.desc = make_desc(1'b0, 1'b1, 1'b0, 1'b1, 14, 30, 0, 0, 16'(rnd()), ctx, 8);
      f.label = "after joint reset";
      seed_context(ctx, 0, 1'b1, 0, 0, 32'hFFFFFFFF, 0);
      row = ctx_row[ctx];
      set_ctrl(2'b01);
      lite_check(REG_CTRL, 32'h1, 32'h3);

      // Drop both resets right after an s_axil_aclk edge
      wait_aclk(1'b0);
      quiet_armed = 1;
      quiet_label = "joint reset";
      aresetn_req = 1'b0;
      rst_n_req = 1'b0;
      wait_cycles(2);
      $display("[%0d] reset_both: joint reset from CTRL 1, rst_n low for %0d cycles", cycle, core_cycles);

      // The core reset leaves context rows alone, so the seeded row still holds
      ctx_row[ctx] = row;
      ctx_known[ctx] = 1;
      model_frame(f, 2'b11);
      collect_begin(0);
      send(f);
      wait_cycles(core_cycles - 2);
      rst_n_req = 1'b1;
      wait_lite_rises(5);
      aresetn_req = 1'b1;
      wait_lite_rises(4);
      collect_end(0, f.words.size());
      lite_check(REG_CTRL, 32'h3, 32'h3);
      $display("[%0d] reset_both: frame accepted at %0d, %0d cycles after the last edge with rst_n low, gave %0d words",
               cycle, f.t_first, f.t_first - reset_last[reset_last.size() - 1], collected[0].size());
      if (f.t_first - reset_last[reset_last.size() - 1] != 2)
        fail($sformatf("tx took the frame after the joint reset at %0d, not in the first cycle after rst_n",
                       f.t_first));
      check_frame_words(f, collected[0], "opening frame in the first cycle after a joint reset from CTRL 1");
    endtask

    // Both resets from random states, and resets released during transfers between clocks
    static task automatic test_reset_both();
      power_on_frame();
      joint_reset_frame();
      pick_contexts(4);
      for (int iteration = 0; iteration < 8; iteration++) begin
        int core_cycles = (iteration % 2) ? 8 : rnd_range(8, 14);
        seed_port_contexts(0);
        seed_port_contexts(1);
        res_ready_pct[0] = rnd_range(30, 100);
        res_ready_pct[1] = rnd_range(30, 100);
        set_traffic(MODE_RANDOM, 1000000);
        wait_cycles(rnd_range(100, 400));
        void'(post_read(REG_TX_FRAMES));
        void'(post_write(REG_CTX_STATE, rnd()));
        wait_cycles(rnd_range(0, 3));
        aresetn_req = 1'b0;
        wait_lite_rises(1);
        if (iteration == 1)
          check_scan_clock();
        wait_cycles(rnd_range(0, 3));
        rst_n_req = 1'b0;
        wait_cycles(core_cycles);
        rst_n_req = 1'b1;
        wait_lite_rises(4 + (iteration % 2));
        aresetn_req = 1'b1;
        lite_check(REG_CTX_SEL, 32'h0, 32'h3FF);
        lite_check(REG_CTRL, 32'h3, 32'h3);
        $display("[%0d] reset_both: reset %0d (rst_n %0d cycles), registers back at reset values", cycle, iteration, core_cycles);
        set_traffic(MODE_RANDOM, 0);
        drain("after both resets");
        res_ready_pct = '{100, 100};
        check_counters("after both resets");
      end

      // Core reset released in each cycle of a counter read, CNT_CLEAR and CTX_CMD
      lite_write(REG_CTX_SEL, 32'd900);
      for (int kind = 0; kind < 3; kind++) begin
        for (int release_at = -2; release_at <= 12; release_at++) begin
          lite_req_c r;
          longint first;
          longint last;
          wait_aclk(1'b1);
          if (release_at > 8) begin
            r = post_access(kind);
            wait_cycles(release_at - 8);
            rst_n_req = 1'b0;
            wait_cycles(8);
          end else begin
            rst_n_req = 1'b0;
            wait_cycles(8 - (release_at > 0 ? release_at : 0));
            if (release_at >= 0)
              r = post_access(kind);
            wait_cycles(release_at > 0 ? release_at : 0);
          end
          rst_n_req = 1'b1;
          first = reset_first[reset_first.size() - 1];
          if (release_at < 0) begin
            wait_cycles(-release_at);
            r = post_access(kind);
          end
          wait_done(r);
          @(tick);
          last = reset_last[reset_last.size() - 1];
          check_around_reset(r, first, last, 32'h0);
          if (!r.write && r.resp == RESP_OKAY && r.rdata != 0)
            fail($sformatf("counter read across a core reset returned %08h", r.rdata));
          wait_cycles(4);
        end
      end
      $display("[%0d] reset_both: core resets released across core accesses done, %0d refused in reset", cycle,
               core_refusals);

      // Accesses that need the core, performed well inside a long core reset
      begin
        lite_req_c requests [3];
        int refused = core_refusals;
        longint first;
        longint last;
        rst_n_req = 1'b0;
        wait_cycles(6);
        foreach (requests[kind])
          requests[kind] = post_access(kind);
        foreach (requests[kind])
          wait_done(requests[kind]);
        wait_cycles(2);
        rst_n_req = 1'b1;
        first = reset_first[reset_first.size() - 1];
        @(tick);
        last = reset_last[reset_last.size() - 1];
        foreach (requests[kind])
          check_around_reset(requests[kind], first, last, 32'h0);
        $display("[%0d] reset_both: counter read, CNT_CLEAR and CTX_CMD performed at %0d, %0d and %0d in a core reset of %0d cycles, answered %0d, %0d and %0d",
                 cycle, requests[0].t_perform, requests[1].t_perform, requests[2].t_perform, last - first + 1,
                 requests[0].resp, requests[1].resp, requests[2].resp);
        if (core_refusals != refused + 3)
          fail($sformatf("%0d of 3 accesses inside a long core reset were judged in reset", core_refusals - refused));
        wait_cycles(4);
      end

      // AXI4-Lite reset asserted at each cycle of a CTX_CMD write
      lite_write(REG_CTX_SEL, 32'd900);
      lite_write(REG_CTX_STATE, 32'h01234567);
      for (int delay = 0; delay < 8; delay++) begin
        lite_req_c r;
        lite_write(REG_CTX_SEL, 32'd900);
        lite_write(REG_CTX_COUNT, 32'h80000000);
        r = post_write(REG_CTX_CMD, 32'h1);
        wait_cycles(delay);
        aresetn_req = 1'b0;
        wait_lite_rises(1);
        wait_lite_rises(3);
        aresetn_req = 1'b1;
        wait_done(r);
        lite_check(REG_CTX_CMD, 32'h0, 32'h1);
      end
      ctx_known[900] = 0;
      seed_context(900, 0, 1'b1, 0, 0, 32'hFFFFFFFF, 0);
      for (int index = 0; index < 4; index++)
        send(segment(0, 900, 30, 300, 0, 0, 150));
      drain("seed after AXI4-Lite resets");
      $display("[%0d] reset_both: AXI4-Lite resets across CTX_CMD done", cycle);
      check_counters("reset_both");
    endtask

    // Present two frames in one cycle on idle engines, one on each port, and return the port that finished first
    // Frames on two engines stream at once. Frames that share an engine stream one after the other: up to
    // STORE_ENTRIES beats of the second frame wait in the engine's store, and the rest follow the first frame's
    // last beat.
    static task automatic pair_start(frame_c tx, frame_c rx, bit shared, string what, output int first);
      int beats [2] = '{(tx.len + 63) / 64, (rx.len + 63) / 64};
      longint done [2];
      int second;
      int held;
      wait_cycles(20);
      send(tx);
      send(rx);
      drain(what);
      done[0] = tx.t_last - tx.t_present;
      done[1] = rx.t_last - rx.t_present;
      first = (done[0] <= done[1]) ? 0 : 1;
      second = 1 - first;

      // Find the earliest last beat of the second frame on a shared engine
      held = beats[first] + beats[second] - STORE_ENTRIES;
      if (held < beats[second])
        held = beats[second];

      $display("[%0d] owner: %s presented at %0d and %0d, last beats %0d and %0d cycles later", cycle, what,
               tx.t_present, rx.t_present, done[0], done[1]);
      if (tx.t_present != rx.t_present)
        fail($sformatf("bench: %s presented at %0d and %0d", what, tx.t_present, rx.t_present));
      else if (!shared && (done[0] > beats[0] + 2 || done[1] > beats[1] + 2))
        fail($sformatf("%s of %0d and %0d beats on two engines took %0d and %0d cycles", what, beats[0], beats[1],
                       done[0], done[1]));
      else if (shared && (done[first] > beats[first] + 2 || done[second] < held ||
                          done[second] > beats[0] + beats[1] + 8))
        fail($sformatf("%s of %0d and %0d beats for one engine took %0d and %0d cycles, the second at least %0d",
                       what, beats[0], beats[1], done[0], done[1], held));
    endtask

    // Wait until a port has taken every beat queued on it
    static task automatic wait_sent(int port);
      while (send_q[port].size() > 0 || cur[port] != null)
        @(tick);
    endtask

    // Port 0's frame without a context region where only port 1's owner engine is open to it
    // Port 0 sends each of engines 1 to 3 a long frame and then 14 one-beat frames of a context it owns, which
    // hold 15 of its 16 descriptor entries. The long frame's result frees the first only some 30 cycles after
    // the last of them, since the engine reads it at half the rate it came in. Port 1 carries nothing else, so
    // its result word shows when engine 0 turned to its frame.
    static task automatic plain_fallback();
      int long_beats [4] = '{0, 200, 100, 40};
      int plain_beats = 8;
      int owned_beats = 8;
      frame_c alone;
      frame_c plain;
      frame_c owned;
      int own_latency;
      int earliest;
      longint closed_at;

      // Seed a context on each engine
      for (int engine = 1; engine < 4; engine++)
        seed_context(16 + engine, 0, 1'b1, 0, 0, 32'hFFFFFFFF, 1'b0);
      seed_context(20, 1, 1'b1, 0, 0, 32'hFFFFFFFF, 1'b1);

      // Time port 1's owner frame alone on engine 0
      alone = idle_close_frame(1, 20, 64 * owned_beats);
      wait_cycles(20);
      send(alone);
      drain("owner frame alone on engine 0");
      own_latency = int'(alone.t_result_last - alone.t_last);

      // Fill the descriptor entries of engines 1 to 3
      for (int engine = 1; engine < 4; engine++) begin
        send(idle_close_frame(0, 16 + engine, 64 * long_beats[engine]));
        for (int index = 0; index < 14; index++)
          send(idle_close_frame(0, 16 + engine, 64));
      end
      wait_sent(0);
      closed_at = cycle;

      // Present both frames in one cycle
      wait_cycles(4);
      plain = plain_frame(0, 64 * plain_beats, 0, 0);
      owned = idle_close_frame(1, 20, 64 * owned_beats);
      send(plain);
      send(owned);
      drain("port 0's frame without a context region on engine 0");
      $display("[%0d] owner: engines 1 to 3 closed by cycle %0d, frames presented at %0d and %0d, last beats %0d and %0d cycles later",
               cycle, closed_at, plain.t_present, owned.t_present, plain.t_last - plain.t_present,
               owned.t_last - owned.t_present);
      if (plain.t_present != owned.t_present)
        fail($sformatf("bench: frames for engine 0 presented at %0d and %0d", plain.t_present, owned.t_present));

      // Check that port 0 went first on engine 0
      // An owner frame that streams at once means that port 0's frame found another engine open, so this also
      // checks that engines 1 to 3 were closed.
      earliest = plain_beats + owned_beats - STORE_ENTRIES;
      if (plain.t_last - plain.t_present > plain_beats + 2)
        fail($sformatf("port 0's frame without a context region, with engines 1 to 3 closed, took %0d cycles for %0d beats; it waited instead of taking engine 0 first",
                       plain.t_last - plain.t_present, plain_beats));
      if (owned.t_last - owned.t_present < earliest)
        fail($sformatf("port 1's owner frame for engine 0 took %0d cycles for %0d beats, at least %0d when port 0's frame goes first on engine 0",
                       owned.t_last - owned.t_present, owned_beats, earliest));

      // Check that engine 0 read port 0's frame first
      $display("[%0d] owner: port 1's result %0d cycles after port 0's last beat, its frame alone %0d after its own",
               cycle, owned.t_result_last - plain.t_last, own_latency);
      if (owned.t_result_last < plain.t_last + own_latency)
        fail($sformatf("port 1's owner frame retired %0d cycles after the last beat of port 0's frame on engine 0, %0d alone after its own",
                       owned.t_result_last - plain.t_last, own_latency));
    endtask

    // Port 0's frame without a context region among open engines of different loads
    // Port 1 sends long frames to engines 1, 3 and 2 in turn. Each engine reads a beat in two cycles from its
    // first, so when the last ends engine 1 holds about (200 - 80 - 24) / 2 = 48 staging slots, engine 3
    // (80 - 24) / 2 = 28 and engine 2 24 / 2 = 12. Engine 0 is idle but wanted by port 1's owner frame, so
    // port 0's frame goes to engine 2. A probe frame of engine 2 on port 1 right behind the owner frame then
    // waits for port 0's last beat, and streams before it if port 0's frame went elsewhere.
    static task automatic plain_least_loaded();
      int engines [3] = '{1, 3, 2};
      int lengths [3] = '{200, 80, 24};
      int plain_beats = 48;
      int owned_beats = 8;
      int probe_beats = 12;
      frame_c plain;
      frame_c owned;
      frame_c probe;

      // Seed a context on each engine
      for (int engine = 0; engine < 4; engine++)
        seed_context(20 + engine, 1, 1'b1, 0, 0, 32'hFFFFFFFF, 1'b1);

      // Load engines 1, 3 and 2
      wait_cycles(20);
      foreach (engines[index])
        send(idle_close_frame(1, 20 + engines[index], 64 * lengths[index]));
      wait_sent(1);

      // Present both frames in one cycle, then the probe
      wait_cycles(4);
      plain = plain_frame(0, 64 * plain_beats, 0, 0);
      owned = idle_close_frame(1, 20, 64 * owned_beats);
      probe = idle_close_frame(1, 22, 64 * probe_beats);
      send(plain);
      send(owned);
      send(probe);
      drain("port 0's frame without a context region on the least-loaded engine");
      $display("[%0d] owner: least-loaded choice, frames presented at %0d and %0d, last beats %0d and %0d cycles later, engine 2's probe presented at %0d, last beat %0d cycles after port 0's",
               cycle, plain.t_present, owned.t_present, plain.t_last - plain.t_present, owned.t_last - owned.t_present,
               probe.t_present, probe.t_last - plain.t_last);
      if (plain.t_present != owned.t_present)
        fail($sformatf("bench: frames for the least-loaded choice presented at %0d and %0d", plain.t_present,
                       owned.t_present));

      // Check that both frames streamed at once
      if (plain.t_last - plain.t_present > plain_beats + 2)
        fail($sformatf("port 0's frame without a context region, with engines 1 to 3 open, took %0d cycles for %0d beats",
                       plain.t_last - plain.t_present, plain_beats));
      if (owned.t_last - owned.t_present > owned_beats + 2)
        fail($sformatf("port 1's owner frame for idle engine 0 took %0d cycles for %0d beats; port 0's frame beside it took engine 0",
                       owned.t_last - owned.t_present, owned_beats));

      // Check that port 0's frame took engine 2
      if (probe.t_last <= plain.t_last)
        fail($sformatf("engine 2's %0d-beat probe took its last beat %0d cycles before port 0's frame ended; port 0's frame missed engine 2, the least loaded of engines 1 to 3",
                       probe_beats, plain.t_last - probe.t_last));
    endtask

    // Owner engine sharing (DR-3), full rings (DR-4), reading rate on an idle engine (DR-1)
    static task automatic test_owner();
      frame_c waiting [$];
      longint stalls [2];
      int digests = 0;
      bring_up();
      port_ctx[0] = '{4, 9};
      port_ctx[1] = '{8, 14};
      seed_port_contexts(0);
      seed_port_contexts(1);
      set_pdu_sizes(4000, 6000, 0);

      // First owner conflict on engine 0 since rst_n: port 0 goes first
      begin
        int first;
        pair_start(segment(0, 4, 54, 458, 0, 0, -1), segment(1, 8, 54, 458, 1, 100, -1), 1, "first owner frames",
                   first);
        if (first != 0)
          fail("port 1 went first in the first conflict on engine 0 since rst_n");
      end

      // Port 1's head frame waits for the engine that port 0 streams into
      for (int index = 0; index < 16; index++)
        send(segment(0, 4, 54, 1446, 0, 0, -1));
      while (frames_in[0] < 4)
        @(tick);
      for (int index = 0; index < 4; index++) begin
        frame_c f = segment(1, 8, 54, 458, 1, 100, -1);
        waiting.push_back(f);
        send(f);
      end
      drain("owner sharing");
      foreach (waiting[index]) begin
        longint wait_time = waiting[index].t_last - waiting[index].t_present;
        $display("[%0d] owner: port 1 frame %0d presented at %0d, last beat at %0d (%0d cycles)",
                 cycle, index, waiting[index].t_present, waiting[index].t_last, wait_time);
        // One 1,500-byte frame at 32 bytes a cycle, the 512-byte frame itself, and 24 cycles of pipeline
        if (wait_time > 47 + 16 + 24)
          fail($sformatf("port 1 frame %0d waited %0d cycles for engine 0 (bound 87)", index, wait_time));
      end

      // Single-context streams with the ring full
      set_pdu_sizes(150, 700, 0);
      stalls = stall_cycles;
      for (int index = 0; index < 200; index++) begin
        send(segment(0, 9, 20, 80, 0, 0, -1));
        send(segment(1, 14, 20, 80, 1, 100, -1));
      end
      for (int index = 0; index < 30; index++) begin
        send(segment(0, 4, 54, 1446, 0, 0, -1));
        send(segment(1, 8, 54, 1446, 1, 100, -1));
      end
      drain("full rings");
      $display("[%0d] owner: single-context streams, tready low tx %0d rx %0d cycles, %0d + %0d PDUs", cycle,
               stall_cycles[0] - stalls[0], stall_cycles[1] - stalls[1],
               streams[9].pdus + streams[4].pdus, streams[14].pdus + streams[8].pdus);
      if (stall_cycles[0] == stalls[0] || stall_cycles[1] == stalls[1])
        fail("single-context streams never filled an engine");

      // Reading rate of a 1,500-byte frame on an idle engine
      begin
        frame_c short_frame = plain_frame(0, 64, 0, 0);
        frame_c full_frame = plain_frame(0, 1500, 0, 0);
        int short_latency;
        int full_latency;
        wait_cycles(50);
        send(short_frame);
        drain("64-byte frame");
        wait_cycles(50);
        send(full_frame);
        drain("1,500-byte frame");
        short_latency = int'(short_frame.t_result - short_frame.t_first);
        full_latency = int'(full_frame.t_result - full_frame.t_first);
        // 47 reads of 32 bytes against 2 for the 64-byte frame, after the same pipeline
        $display("[%0d] owner: first beat to result, 64 bytes %0d cycles, 1,500 bytes %0d cycles (bound %0d)",
                 cycle, short_latency, full_latency, short_latency + 45 + 2);
        if (full_latency > short_latency + 47)
          fail($sformatf("1,500-byte frame on an idle engine took %0d cycles, bound %0d", full_latency, short_latency + 47));
      end

      // Frames of the maximum length, twice the staging ring
      begin
        frame_c longest [2];
        longest[0] = plain_frame(0, 16383, 0, 0);
        longest[1] = segment(1, 8, 54, 16383 - 54, 1, 100, 20000);
        send(longest[0]);
        send(longest[1]);
        drain("16,383-byte frames");
        $display("[%0d] owner: %0d and %0d-byte frames, last beats at %0d and %0d, results at %0d and %0d", cycle,
                 longest[0].len, longest[1].len, longest[0].t_last, longest[1].t_last, longest[0].t_result,
                 longest[1].t_result);
      end

      // Both ports on one engine in one cycle
      begin
        int winners [4];
        int solo_winner [2];
        int first;
        set_pdu_sizes(4000, 6000, 0);

        // Owner frames of both ports for engine 0, presented together
        for (int index = 0; index < 4; index++)
          pair_start(segment(0, 4, 54, 458, 0, 0, -1), segment(1, 8, 54, 458, 1, 100, -1), 1, "owner frames", winners[index]);
        $display("[%0d] owner: both ports' frames for engine 0 presented together 4 times, port %0d, %0d, %0d and %0d went first",
                 cycle, winners[0], winners[1], winners[2], winners[3]);

        // The same after one and after two frames of port 0 alone
        for (int solo = 1; solo <= 2; solo++) begin
          for (int index = 0; index < solo; index++)
            send(segment(0, 4, 54, 458, 0, 0, -1));
          drain("port 0 alone on engine 0");
          pair_start(segment(0, 4, 54, 458, 0, 0, -1), segment(1, 8, 54, 458, 1, 100, -1), 1,
                     "owner frames after port 0 alone", solo_winner[solo - 1]);
        end
        $display("[%0d] owner: after one frame of port 0 alone port %0d went first, after two port %0d", cycle,
                 solo_winner[0], solo_winner[1]);

        // Frames without a context region on both ports take two engines
        pair_start(plain_frame(0, 512, 0, 0), plain_frame(1, 512, 1, 100), 0, "frames without a context", first);
        $display("[%0d] owner: frames without a context region presented together on both ports streamed at once", cycle);

        // Port 0's owner frame and port 1's frame without a context take two engines
        pair_start(segment(0, 4, 54, 458, 0, 0, -1), plain_frame(1, 512, 1, 100), 0, "port 0 owner, port 1 least-loaded",
                   first);
        $display("[%0d] owner: port 1's frame without a context region took another engine than port 0's owner frame", cycle);

        // Port 0's frame without a context passes over engine 0, which port 1's owner frame wants
        pair_start(plain_frame(0, 512, 0, 0), segment(1, 8, 54, 458, 1, 100, -1), 0, "port 0 least-loaded, port 1 owner",
                   first);
        $display("[%0d] owner: port 0's frame without a context region left engine 0 to port 1's owner frame, and both streamed at once", cycle);
      end

      // Port 0's frame without a context region beside port 1's owner frame, other engines closed or loaded
      plain_fallback();
      plain_least_loaded();
      check_counters("owner");
    endtask

    // Random traffic, descriptors, ready and enables
    static task automatic test_random();
      bring_up();
      pick_contexts(8);
      for (int phase = 0; phase < 10; phase++) begin
        bit [1:0] ctrl = (phase == 0 || chance(50)) ? 2'b11 : 2'(rnd());
        seed_port_contexts(0);
        seed_port_contexts(1);
        set_pdu_sizes(rnd_range(1, 200), rnd_range(300, 5000), rnd_range(0, 30));
        set_ctrl(ctrl);
        res_ready_pct[0] = rnd_range(20, 100);
        res_ready_pct[1] = rnd_range(20, 100);
        lite_ready_pct = rnd_range(30, 100);
        set_traffic(MODE_RANDOM, 150);
        wait_cycles(200);
        lite_check(REG_ID, ID_VALUE);
        lite_check(REG_CTRL, 32'(ctrl), 32'h3);
        live_counters = 1;
        counter_reads();
        wait_cycles(rnd_range(0, 300));
        counter_reads();
        live_counters = 0;

        // Flip csum_enable while frames stream
        if (phase % 2) begin
          set_ctrl(ctrl ^ 2'b01);
          wait_cycles(rnd_range(20, 200));
          set_ctrl(ctrl);
        end
        drain("random phase");
        $display("[%0d] random: phase %0d, CTRL %0d, ready %0d%%/%0d%%, frames tx %0d rx %0d", cycle, phase, ctrl,
                 res_ready_pct[0], res_ready_pct[1], frames_in[0], frames_in[1]);
        check_counters("random phase");
      end
    endtask

  endclass

  // Run selection
  initial begin
    bit [31:0] value;

    // Hold off the design's assertions until reset
    // Their disable iff terms come from registered copies of the resets, which
    // start at any value on a netlist, so they would judge state that no reset
    // has reached yet.
    $assertoff;
    clear_state();
    crc_init();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);

    // Check the CRC32c reference on the standard vector
    begin
      automatic bit [31:0] state = 32'hFFFFFFFF;
      automatic string text = "123456789";
      for (int index = 0; index < 9; index++)
        state = crc_byte(state, byte'(text[index]));
      if (~state != 32'hE3069283)
        fail($sformatf("bench: CRC32c reference gives %08h", ~state));
    end

    // Pick the power-on form from the run's name and seed, unless +power_on gives it
    power_on_form = int'(seed % 3);
    foreach (test_name[index])
      power_on_form = (power_on_form + int'(test_name[index])) % 3;
    void'($value$plusargs("power_on=%d", power_on_form));
    case (power_on_form)
      POWER_ON_LITE: quiet_label = "power-on reset, s_axil_aresetn alone";
      POWER_ON_CORE_LATE: quiet_label = "power-on reset, rst_n low from the third clk edge";
      default: begin
        power_on_form = POWER_ON_JOINT;
        quiet_label = "power-on reset, both resets low from the first clk edge";
      end
    endcase
    rst_n = (power_on_form != POWER_ON_JOINT);
    rst_n_req = rst_n;
    q_rst_n = rst_n;
    quiet_armed = 1;

    $display("[0] run %s, seed %0d, clk period %.3f ns, %s", test_name, seed, period_ns, quiet_label);
    case (test_name)
      "lite", "random", "small": watchdog_cycles = 60000;
      default: watchdog_cycles = 30000;
    endcase
    case (test_name)
      "workload": runs::test_workload();
      "virus": runs::test_virus();
      "latency": runs::test_latency();
      "small": runs::test_small();
      "digest": runs::test_digest();
      "backpressure": runs::test_backpressure();
      "lite": runs::test_lite();
      "reset_core": runs::test_reset_core();
      "reset_lite": runs::test_reset_lite();
      "reset_both": runs::test_reset_both();
      "owner": runs::test_owner();
      "random": runs::test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0d] AXI4-Lite readies checked at %0d s_axil_aclk edges, wrong at %0d", cycle, ready_edges, ready_bad);
    $display("[%0d] frames in tx %0d rx %0d, words out tx %0d rx %0d, %0d core resets aborted %0d frames, %0d AXI4-Lite responses",
             cycle, frames_in[0], frames_in[1], words_out[0], words_out[1], core_resets, aborted_frames, lite_responses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
