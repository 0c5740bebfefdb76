`timescale 1ns / 1ps

module host_parity_tb;

  import rre_pkg::*;

  localparam logic [7:0] SEGMENT = 8'h5A;
  localparam logic [7:0] TABLE_INDEX = 8'h03;
  localparam int ROUND_TRIP = 6;

  typedef logic [3:0][BEAT_BITS-1:0] line_t;

  typedef struct {
    bit          write;
    logic [33:0] addr;
    logic [7:0]  tag;
    line_t       data;
  } request_t;

  typedef struct {
    logic [7:0] tag;
    logic [1:0] status;
    int         beats;
    line_t      data;
  } completion_t;

  typedef struct {
    bit          write;
    logic [33:0] addr;
    logic [6:0]  entry;
    longint      due;
  } access_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ports
  logic         host_req_valid;
  logic         host_req_ready;
  logic [127:0] host_req_data;
  logic [7:0]   host_req_tag;
  logic         host_req_last;
  logic         host_cpl_valid;
  logic         host_cpl_ready;
  logic [127:0] host_cpl_data;
  logic [7:0]   host_cpl_tag;
  logic [1:0]   host_cpl_status;
  logic         host_cpl_last;
  logic         cfg_tbl_we;
  logic [7:0]   cfg_tbl_index;
  logic [63:0]  cfg_tbl_wdata;
  logic         cfg_tbl_rvalid;
  logic [63:0]  cfg_tbl_rdata;
  logic         host_fatal;
  logic [5:0]   scan_out;

  logic         lane_req_pending [LANES];
  logic         lane_req_write [LANES];
  logic         lane_req_grant [LANES];
  logic         lane_req_valid [LANES];
  logic [127:0] lane_req_data [LANES];
  logic         lane_req_op [LANES];
  logic [33:0]  lane_req_addr [LANES];
  logic [6:0]   lane_req_entry [LANES];
  logic         lane_req_last [LANES];
  logic         lane_cpl_valid [LANES];
  logic [127:0] lane_cpl_data [LANES];
  logic [6:0]   lane_cpl_entry [LANES];
  logic [1:0]   lane_cpl_beat [LANES];
  logic [1:0]   lane_cpl_status [LANES];
  logic         lane_cpl_last [LANES];
  logic         lane_cpl_credit [LANES];

  rre_host dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (6'h00),
    .scan_out          (scan_out),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_data     (host_req_data),
    .host_req_tag      (host_req_tag),
    .host_req_last     (host_req_last),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_ready    (host_cpl_ready),
    .host_cpl_data     (host_cpl_data),
    .host_cpl_tag      (host_cpl_tag),
    .host_cpl_status   (host_cpl_status),
    .host_cpl_last     (host_cpl_last),
    .cfg_enable        (1'b1),
    .cfg_tbl_we        (cfg_tbl_we),
    .cfg_tbl_re        (1'b0),
    .cfg_tbl_index     (cfg_tbl_index),
    .cfg_tbl_wdata     (cfg_tbl_wdata),
    .cfg_tbl_rvalid    (cfg_tbl_rvalid),
    .cfg_tbl_rdata     (cfg_tbl_rdata),
    .host_fatal        (host_fatal),
    .lane0_req_pending (lane_req_pending[0]),
    .lane0_req_write   (lane_req_write[0]),
    .lane0_req_grant   (lane_req_grant[0]),
    .lane0_req_valid   (lane_req_valid[0]),
    .lane0_req_data    (lane_req_data[0]),
    .lane0_req_op      (lane_req_op[0]),
    .lane0_req_addr    (lane_req_addr[0]),
    .lane0_req_entry   (lane_req_entry[0]),
    .lane0_req_last    (lane_req_last[0]),
    .lane0_cpl_valid   (lane_cpl_valid[0]),
    .lane0_cpl_data    (lane_cpl_data[0]),
    .lane0_cpl_entry   (lane_cpl_entry[0]),
    .lane0_cpl_beat    (lane_cpl_beat[0]),
    .lane0_cpl_status  (lane_cpl_status[0]),
    .lane0_cpl_last    (lane_cpl_last[0]),
    .lane0_cpl_credit  (lane_cpl_credit[0]),
    .lane1_req_pending (lane_req_pending[1]),
    .lane1_req_write   (lane_req_write[1]),
    .lane1_req_grant   (lane_req_grant[1]),
    .lane1_req_valid   (lane_req_valid[1]),
    .lane1_req_data    (lane_req_data[1]),
    .lane1_req_op      (lane_req_op[1]),
    .lane1_req_addr    (lane_req_addr[1]),
    .lane1_req_entry   (lane_req_entry[1]),
    .lane1_req_last    (lane_req_last[1]),
    .lane1_cpl_valid   (lane_cpl_valid[1]),
    .lane1_cpl_data    (lane_cpl_data[1]),
    .lane1_cpl_entry   (lane_cpl_entry[1]),
    .lane1_cpl_beat    (lane_cpl_beat[1]),
    .lane1_cpl_status  (lane_cpl_status[1]),
    .lane1_cpl_last    (lane_cpl_last[1]),
    .lane1_cpl_credit  (lane_cpl_credit[1]),
    .lane2_req_pending (lane_req_pending[2]),
    .lane2_req_write   (lane_req_write[2]),
    .lane2_req_grant   (lane_req_grant[2]),
    .lane2_req_valid   (lane_req_valid[2]),
    .lane2_req_data    (lane_req_data[2]),
    .lane2_req_op      (lane_req_op[2]),
    .lane2_req_addr    (lane_req_addr[2]),
    .lane2_req_entry   (lane_req_entry[2]),
    .lane2_req_last    (lane_req_last[2]),
    .lane2_cpl_valid   (lane_cpl_valid[2]),
    .lane2_cpl_data    (lane_cpl_data[2]),
    .lane2_cpl_entry   (lane_cpl_entry[2]),
    .lane2_cpl_beat    (lane_cpl_beat[2]),
    .lane2_cpl_status  (lane_cpl_status[2]),
    .lane2_cpl_last    (lane_cpl_last[2]),
    .lane2_cpl_credit  (lane_cpl_credit[2]),
    .lane3_req_pending (lane_req_pending[3]),
    .lane3_req_write   (lane_req_write[3]),
    .lane3_req_grant   (lane_req_grant[3]),
    .lane3_req_valid   (lane_req_valid[3]),
    .lane3_req_data    (lane_req_data[3]),
    .lane3_req_op      (lane_req_op[3]),
    .lane3_req_addr    (lane_req_addr[3]),
    .lane3_req_entry   (lane_req_entry[3]),
    .lane3_req_last    (lane_req_last[3]),
    .lane3_cpl_valid   (lane_cpl_valid[3]),
    .lane3_cpl_data    (lane_cpl_data[3]),
    .lane3_cpl_entry   (lane_cpl_entry[3]),
    .lane3_cpl_beat    (lane_cpl_beat[3]),
    .lane3_cpl_status  (lane_cpl_status[3]),
    .lane3_cpl_last    (lane_cpl_last[3]),
    .lane3_cpl_credit  (lane_cpl_credit[3])
  );

  // pool memory as the lanes wrote it, and the contents of a line never written
  line_t memory [logic [27:0]];

  function automatic logic [127:0] fill(logic [27:0] line, int beat);
    logic [31:0] word;
    word = {line, 4'(beat)};
    return {word * 32'h9E37_79B1, ~word, word ^ 32'hC3C3_3C3C, word};
  endfunction

  function automatic logic [33:0] pool_address(logic [33:0] addr);
    return {SEGMENT, addr[25:6], 6'b0};
  endfunction

  function automatic logic [33:0] host_address(input int lane, input int line);
    return {TABLE_INDEX, 18'(line), 2'(lane), 6'(line * 5)};
  endfunction

  // host request side, with the lines as this host's writes leave them
  line_t image [logic [27:0]];
  request_t requests [$];
  completion_t expected [$];
  int beat = 0;
  bit offering = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      host_req_valid <= 1'b0;
      host_req_last <= 1'b0;
      beat = 0;
    end else begin
      if (host_req_valid && host_req_ready) begin
        if (beat == (requests[0].write ? 4 : 0)) begin
          void'(requests.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      host_req_valid <= requests.size() > 0 && offering;
      if (requests.size() > 0) begin
        host_req_data <= (beat == 0) ? {63'h0, requests[0].write, 30'h0, requests[0].addr} : requests[0].data[beat - 1];
        host_req_tag <= requests[0].tag;
        host_req_last <= beat == (requests[0].write ? 4 : 0);
      end
    end
  end

  // a request and the completion it should get
  task automatic send(input bit write, input int lane, input int line, input logic [1:0] status = 2'd0);
    request_t r;
    completion_t c;
    logic [27:0] line_of;
    r.write = write;
    r.addr = host_address(lane, line);
    r.tag = 8'($urandom);
    for (int b = 0; b < 4; b++)
      r.data[b] = {$urandom, $urandom, $urandom, $urandom};
    requests.push_back(r);
    line_of = pool_address(r.addr) >> 6;
    if (write && status == 2'd0)
      image[line_of] = r.data;
    c.tag = r.tag;
    c.status = status;
    c.beats = (write || status != 2'd0) ? 1 : 4;
    c.data = '0;
    if (!write && status == 2'd0) begin
      for (int b = 0; b < 4; b++) begin
        if (image.exists(line_of))
          c.data[b] = image[line_of][b];
        else
          c.data[b] = fill(line_of, b);
      end
    end
    expected.push_back(c);
  endtask

  // host completion side
  int completion_beat = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      host_cpl_ready <= 1'b0;
      completion_beat = 0;
    end else begin
      if (host_cpl_valid && host_cpl_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("completion beat with tag %h status %0d, none expected", host_cpl_tag, host_cpl_status));
        end else begin
          if (host_cpl_tag !== expected[0].tag || host_cpl_status !== expected[0].status)
            fail($sformatf("completion beat with tag %h status %0d, expected tag %h status %0d", host_cpl_tag,
                           host_cpl_status, expected[0].tag, expected[0].status));
          if (host_cpl_data !== expected[0].data[completion_beat])
            fail($sformatf("completion of tag %h beat %0d has data %h, expected %h", host_cpl_tag, completion_beat,
                           host_cpl_data, expected[0].data[completion_beat]));
          if (host_cpl_last !== (completion_beat == expected[0].beats - 1))
            fail($sformatf("completion of tag %h beat %0d has last %b", host_cpl_tag, completion_beat, host_cpl_last));
          if (completion_beat == expected[0].beats - 1) begin
            void'(expected.pop_front());
            completion_beat = 0;
          end else begin
            completion_beat++;
          end
        end
      end
      host_cpl_ready <= 1'b1;
    end
  end

  // lanes served as a simple top would
  bit allow_grant [LANES];
  bit hold_completions [LANES];
  int credits [LANES];
  int lane_packets [LANES];
  longint lane_beat_cycle [LANES][$];
  access_t accesses [LANES][$];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    int quiet = 0;
    int incoming = 0;
    access_t packet;
    line_t packet_data;
    int next_beat = 0;

    always @(posedge clk) begin
      if (!rst_n) begin
        lane_req_grant[l] <= 1'b0;
        lane_cpl_valid[l] <= 1'b0;
        quiet = 0;
        incoming = 0;
        next_beat = 0;
        credits[l] = CPL_QUEUE_DEPTH;
        accesses[l].delete();
      end else begin
        lane_req_grant[l] <= 1'b0;
        if (quiet > 0)
          quiet--;
        else if (lane_req_pending[l] === 1'b1 && allow_grant[l]) begin
          lane_req_grant[l] <= 1'b1;
          quiet = 6;
        end

        // request beats
        if (lane_req_valid[l] === 1'b1) begin
          lane_beat_cycle[l].push_back(cycle);
          if (incoming == 0) begin
            packet.write = lane_req_op[l];
            packet.addr = lane_req_addr[l];
            packet.entry = lane_req_entry[l];
          end
          packet_data[incoming] = lane_req_data[l];
          if (lane_req_last[l] !== (incoming == (packet.write ? 3 : 0)))
            fail($sformatf("lane %0d: last is %b on beat %0d", l, lane_req_last[l], incoming));
          if (lane_req_last[l] === 1'b1) begin
            lane_packets[l]++;
            packet.due = cycle + ROUND_TRIP;
            if (packet.write)
              memory[packet.addr[33:6]] = packet_data;
            accesses[l].push_back(packet);
            incoming = 0;
          end else begin
            incoming++;
          end
        end

        // completion beats
        if (lane_cpl_credit[l] === 1'b1) begin
          credits[l]++;
          if (credits[l] > CPL_QUEUE_DEPTH)
            fail($sformatf("lane %0d: completion credit returned for a beat never sent", l));
        end
        lane_cpl_valid[l] <= 1'b0;
        if (accesses[l].size() > 0 && accesses[l][0].due <= cycle && !hold_completions[l] && credits[l] > 0) begin
          credits[l]--;
          lane_cpl_valid[l] <= 1'b1;
          lane_cpl_entry[l] <= accesses[l][0].entry;
          lane_cpl_beat[l] <= 2'(next_beat);
          lane_cpl_status[l] <= 2'd0;
          lane_cpl_last[l] <= accesses[l][0].write || next_beat == 3;
          if (accesses[l][0].write)
            lane_cpl_data[l] <= '0;
          else if (memory.exists(accesses[l][0].addr[33:6]))
            lane_cpl_data[l] <= memory[accesses[l][0].addr[33:6]][next_beat];
          else
            lane_cpl_data[l] <= fill(accesses[l][0].addr[33:6], next_beat);
          if (accesses[l][0].write || next_beat == 3) begin
            void'(accesses[l].pop_front());
            next_beat = 0;
          end else begin
            next_beat++;
          end
        end
      end
    end
  end

  // steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (requests.size() == 0 && expected.size() == 0)
        return;
    end
    fail($sformatf("%s: %0d requests unsent and %0d completions missing after %0d cycles", what, requests.size(),
                   expected.size(), limit));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    requests.delete();
    expected.delete();
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic program_table();
    @(negedge clk);
    cfg_tbl_we = 1'b1;
    cfg_tbl_index = TABLE_INDEX;
    cfg_tbl_wdata = {53'h0, 1'b1, 1'b1, 1'b1, SEGMENT};
    @(negedge clk);
    cfg_tbl_we = 1'b0;
    wait_cycles(4);
  endtask

  // headers queued behind a lane's staged packet
  task automatic wait_listed(input int lane, input int count);
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (lane_req_pending[lane] === 1'b1 && dut.u_hdrbuf.list_count[lane] == count)
        return;
    end
    fail($sformatf("lane %0d: %0d headers never waited behind a staged packet", lane, count));
  endtask

  // Flip one stored parity bit of an entry. The deposit is made between clock edges, and the
  // whole vector is forced and released, because a bit of a variable cannot be forced alone.
  task automatic flip_parity(input bit control, input int entry);
    logic [HDR_ENTRIES-1:0] bits;
    @(negedge clk);
    if (control) begin
      bits = dut.u_hdrbuf.entry_control_parity ^ (HDR_ENTRIES'(1) << entry);
      force dut.u_hdrbuf.entry_control_parity = bits;
      #0.1;
      release dut.u_hdrbuf.entry_control_parity;
    end else begin
      bits = dut.u_hdrbuf.entry_payload_parity ^ (HDR_ENTRIES'(1) << entry);
      force dut.u_hdrbuf.entry_payload_parity = bits;
      #0.1;
      release dut.u_hdrbuf.entry_payload_parity;
    end
    #0.1;
    if ((control ? dut.u_hdrbuf.entry_control_parity : dut.u_hdrbuf.entry_payload_parity) !== bits)
      fail($sformatf("the %s parity bit of header entry %0d did not keep its flipped value",
                     control ? "control" : "payload", entry));
  endtask

  // a payload parity error on the lane head, for a read and for a write
  task automatic payload_error(input bit write, input int lane, input int line);
    int entry;
    int packets;
    allow_grant[lane] = 0;
    send(0, lane, line);
    send(write, lane, line + 1, 2'd2);
    send(0, lane, line + 2);
    wait_listed(lane, 2);
    entry = int'(dut.u_hdrbuf.list_head[lane]);
    flip_parity(0, entry);
    packets = lane_packets[lane];
    allow_grant[lane] = 1;
    wait_drained(400, "payload parity error");
    if (lane_packets[lane] - packets != 2)
      fail($sformatf("lane %0d: %0d packets around a payload parity error, expected 2", lane, lane_packets[lane] - packets));
    if (write && memory.exists(pool_address(host_address(lane, line + 1)) >> 6))
      fail("the write with a payload parity error reached memory");
    if (host_fatal !== 1'b0)
      fail("host_fatal set by a payload parity error");
  endtask

  // The control parity error. Lane 0 holds a read with the bad entry behind it, lane 1 a write
  // that is granted together with lane 0's read, lane 2 a read that stays ungranted, and lane 3
  // a read whose completion waits at its memory.
  longint fatal_cycle = 0;
  bit fatal_armed = 0;
  bit fatal_seen = 0;

  always @(posedge clk) begin
    if (!fatal_armed)
      fatal_seen = 0;
    if (rst_n && fatal_seen) begin
      if (host_fatal !== 1'b1)
        fail("host_fatal fell before a core reset");
      if (host_req_ready !== 1'b0)
        fail("host_req_ready is not 0 after the control parity error");
      if (host_cpl_valid !== 1'b0)
        fail("host_cpl_valid is not 0 after the control parity error");
    end
    if (rst_n && fatal_armed && !fatal_seen && host_fatal === 1'b1) begin
      fatal_seen = 1;
      fatal_cycle = cycle;
    end
  end

  task automatic control_error();
    int entry;
    int packets [LANES];
    for (int l = 0; l < LANES; l++) begin
      allow_grant[l] = (l == 3);
      hold_completions[l] = 1;
    end
    send(0, 3, 700);
    send(1, 1, 710);
    send(0, 2, 720);
    send(0, 0, 730);
    send(0, 0, 731);
    send(0, 0, 732);
    wait_listed(0, 2);
    wait_cycles(20);
    entry = int'(dut.u_hdrbuf.list_head[0]);
    fatal_armed = 1;
    flip_parity(1, entry);
    for (int l = 0; l < LANES; l++) begin
      packets[l] = lane_packets[l];
      lane_beat_cycle[l].delete();
    end

    @(negedge clk);
    allow_grant[0] = 1;
    allow_grant[1] = 1;
    for (int i = 0; i < 100 && !fatal_seen; i++)
      @(posedge clk);
    if (!fatal_seen) begin
      fail("host_fatal not set by a control parity error");
      return;
    end

    // the host offers more requests, which must not be taken
    send(0, 1, 740);
    send(1, 2, 750);
    wait_cycles(40);
    if (requests.size() != 2)
      fail($sformatf("%0d requests taken after the control parity error", 2 - requests.size()));
    if (lane_packets[0] - packets[0] != 1 || lane_packets[1] - packets[1] != 1)
      fail($sformatf("after the control parity error lanes 0 and 1 sent %0d and %0d packets, expected the 1 granted on each",
                     lane_packets[0] - packets[0], lane_packets[1] - packets[1]));
    if (lane_beat_cycle[1].size() != 4)
      fail($sformatf("the granted write on lane 1 sent %0d beats", lane_beat_cycle[1].size()));
    else if (lane_beat_cycle[1][3] < fatal_cycle)
      fail($sformatf("the write on lane 1 ended at cycle %0d, before host_fatal rose at cycle %0d", lane_beat_cycle[1][3],
                     fatal_cycle));

    // the packet pending on lane 2 is sent once granted
    if (lane_req_pending[2] !== 1'b1)
      fail("lane 2: the packet pending at the control parity error is no longer pending");
    allow_grant[2] = 1;
    wait_cycles(20);
    if (lane_packets[2] != packets[2] + 1)
      fail("lane 2: the packet pending at the control parity error was not sent when granted");

    // completions held at memory are taken and their credits returned
    for (int l = 0; l < LANES; l++)
      hold_completions[l] = 0;
    wait_cycles(60);
    for (int l = 0; l < LANES; l++) begin
      if (accesses[l].size() != 0)
        fail($sformatf("lane %0d: %0d completions not taken after the control parity error", l, accesses[l].size()));
      if (credits[l] != CPL_QUEUE_DEPTH)
        fail($sformatf("lane %0d: %0d of %0d completion credits returned after the control parity error", l, credits[l],
                       CPL_QUEUE_DEPTH));
    end
  endtask

  initial begin
    host_req_valid = 1'b0;
    host_cpl_ready = 1'b0;
    cfg_tbl_we = 1'b0;
    cfg_tbl_index = '0;
    cfg_tbl_wdata = '0;
    for (int l = 0; l < LANES; l++) begin
      allow_grant[l] = 1;
      hold_completions[l] = 0;
      lane_packets[l] = 0;
    end
    core_reset();
    program_table();
    offering = 1;

    // traffic before any error
    for (int l = 0; l < LANES; l++) begin
      send(1, l, 100 + l);
      send(0, l, 100 + l);
      send(0, l, 200 + l);
    end
    wait_drained(400, "traffic");

    payload_error(0, 0, 300);
    payload_error(1, 2, 400);
    payload_error(0, 3, 500);
    for (int l = 0; l < LANES; l++)
      send(0, l, 600 + l);
    wait_drained(400, "traffic after payload parity errors");

    control_error();

    // a core reset clears the fatal state
    fatal_armed = 0;
    core_reset();
    if (host_fatal !== 1'b0)
      fail("host_fatal still set after a core reset");
    for (int l = 0; l < LANES; l++) begin
      allow_grant[l] = 1;
      hold_completions[l] = 0;
      send(0, l, 800 + l);
      send(1, l, 810 + l);
    end
    wait_drained(400, "traffic after the core reset");

    wait_cycles(20);
    if (errors == 0) begin
      $display("HOST PARITY PASS");
    end else begin
      $display("HOST PARITY FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("HOST PARITY FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
