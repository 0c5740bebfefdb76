`timescale 1ns / 1ps

package rre_runs_pkg;

  import rre_tb_pkg::*;
  import rre_ref_pkg::*;

  class rre_runs;

    // TBL_DATA_LO as last written, so that table programming can skip it
    static logic [31:0] table_low;
    // fewest wait cycles of a STATUS read, the APB block's own answer time
    static int status_waits;
    // last edges of rst_n
    static realtime core_reset_fell;
    static realtime core_reset_rose;

    static task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("error_limit=%d", error_limit));
      verbose = $test$plusargs("verbose");
      random_seed(seed);
      rre_stimulus::make_standard();
      table_low = 32'h0;
      status_waits = 1000;
      defaults();
      note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
      case (test_name)
        "basic":       test_basic();
        "random":      test_random();
        "errors":      test_errors();
        "core_reset":  test_core_reset();
        "apb_reset":   test_apb_reset();
        "apb_tables":  test_apb_tables();
        "short_reset": test_short_reset();
        "bursts":      test_bursts();
        "mix":         test_mix();
        "fairness":    test_fairness();
        "workload":    test_workload();
        default:       fail($sformatf("no run named %s", test_name));
      endcase
      end_run();
    endtask

    static task end_run();
      wait_quiet(30000, "end of run");
      wait_cycles(40);
      for (int h = 0; h < HOSTS; h++)
        if (tx_queue[h].size() != 0)
          fail($sformatf("host %0d: %0d requests never taken", h, tx_queue[h].size()));
      for (int c = 0; c < CHANNELS; c++) begin
        if (partner_pending[c] != 0)
          fail($sformatf("channel %0d: memory partner still busy at the end", c));
        if (req_credits[c] != CH_REQ_CREDITS)
          fail($sformatf("channel %0d: %0d request credits with the RRE when idle, expected %0d", c, req_credits[c],
                         CH_REQ_CREDITS));
        if (cpl_credits[c] != CH_CPL_CREDITS)
          fail($sformatf("channel %0d: %0d of %0d completion credits returned when idle", c, cpl_credits[c],
                         CH_CPL_CREDITS));
      end
      report_coverage();
      if (model.req_latency_samples > 0)
        $display("FIGURE req_latency_cycles %0d", model.req_latency_max);
      if (model.cpl_latency_samples > 0)
        $display("FIGURE cpl_latency_cycles %0d", model.cpl_latency_max);
      if (model.cpl_queued_samples > 0)
        $display("FIGURE cpl_latency_queued_cycles %0d", model.cpl_queued_max);
      note($sformatf("%0d request, %0d completion (idle path) and %0d completion (any path) latency samples, %0d cycles",
                     model.req_latency_samples, model.cpl_latency_samples, model.cpl_queued_samples, cycle));
      finishing = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("run %s failed with %0d errors", test_name, errors);
      end
      $finish;
    endtask

    static task report_coverage();
      longint status_total [4];
      longint reads;
      longint writes;
      longint req_stalls;
      longint cpl_stalls;
      status_total = '{default: 0};
      reads = 0;
      writes = 0;
      req_stalls = 0;
      cpl_stalls = 0;
      for (int h = 0; h < HOSTS; h++) begin
        for (int s = 0; s < 4; s++)
          status_total[s] += cover_status[h][s];
        for (int c = 0; c < CHANNELS; c++) begin
          reads += cover_op[h][c][0];
          writes += cover_op[h][c][1];
        end
        req_stalls += cover_req_stall[h];
        cpl_stalls += cover_cpl_stall[h];
      end
      note($sformatf("beats by status %0d/%0d/%0d/%0d, %0d reads, %0d writes, %0d request and %0d completion stall cycles",
                     status_total[0], status_total[1], status_total[2], status_total[3], reads, writes, req_stalls,
                     cpl_stalls));
    endtask

    static function void require(bit condition, string what);
      if (!condition)
        fail($sformatf("coverage: %s not reached", what));
    endfunction

    static function void defaults();
      for (int h = 0; h < HOSTS; h++) begin
        for (int s = 0; s < 4; s++)
          cover_status[h][s] = 0;
        for (int c = 0; c < CHANNELS; c++)
          cover_op[h][c] = '{0, 0};
        cpl_ready_pct[h] = 100;
        req_gap_pct[h] = 0;
        cut_after_beats[h] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        round_trip[c] = 12;
        take_interval[c] = 1;
        take_stall_pct[c] = 0;
        take_pause[c] = 0;
        hold_cpl[c] = 0;
        interleave_cpl[c] = 0;
      end
    endfunction

    // the next clk edge; one in this time step has already been seen
    static task tick();
      realtime now;
      now = $realtime;
      do
        @(clock_tick);
      while ($realtime == now);
    endtask

    static task apb_edge();
      realtime now;
      now = $realtime;
      do
        @(apb_tick);
      while ($realtime == now);
    endtask

    static task wait_cycles(int count);
      repeat (count) tick();
    endtask

    // resets change between clk edges
    static task between_edges();
      tick();
      #(period_ns / 4.0);
    endtask

    static function bit quiet();
      if (!hosts_sent_all() || model.total_outstanding() != 0)
        return 0;
      for (int c = 0; c < CHANNELS; c++)
        if (partner_pending[c] != 0)
          return 0;
      return 1;
    endfunction

    static task wait_quiet(int limit, string what);
      int count;
      count = 0;
      while (!quiet()) begin
        tick();
        count++;
        if (count > limit) begin
          fail($sformatf("%s: traffic still outstanding after %0d cycles", what, limit));
          model.report_outstanding();
          stop_request = 1;
          return;
        end
      end
    endtask

    static task core_reset_begin();
      core_reset_n = 1'b0;
      core_reset_fell = $realtime;
      model.core_reset();
      flush_hosts();
      table_low = 32'h0;
    endtask

    static function void core_reset_end();
      core_reset_n = 1'b1;
      core_reset_rose = $realtime;
    endfunction

    // STATUS.CORE_RESET bounds after an rst_n edge, in ns, from the three apb_clk cycles and the 2 + 64
    // clk cycles of the held core reset. Each synchronizer on the way is given one cycle more than the
    // specification counts, since an asynchronous input can miss its first edge.
    static function real status_set_ns();
      return (3 + 1) * APB_PERIOD_NS + period_ns;
    endfunction

    static function real status_clear_ns();
      return (2 + CORE_RESET_STRETCH + 1) * period_ns + (3 + 1) * APB_PERIOD_NS;
    endfunction

    // the held core reset ends no earlier than 64 cycles after the second clk edge past the rise
    static function real status_held_ns();
      return (1 + CORE_RESET_STRETCH) * period_ns;
    endfunction

    static function void check_status_time(apb_result_t result);
      bit settled;
      if (result.cut)
        return;
      settled = result.finished >= core_reset_fell + status_set_ns();
      if (core_reset_rose <= core_reset_fell) begin
        if (settled && result.rdata !== 32'h1)
          fail($sformatf("apb: STATUS read ending %0.2f ns after rst_n fell returns %h, expected 1 from %0.2f ns",
                         result.finished - core_reset_fell, result.rdata, status_set_ns()));
      end else begin
        if (settled && result.finished < core_reset_rose + status_held_ns() && result.rdata !== 32'h1)
          fail($sformatf("apb: STATUS read ending %0.2f ns after rst_n rose returns %h, expected 1 until %0.2f ns",
                         result.finished - core_reset_rose, result.rdata, status_held_ns()));
        if (result.started > core_reset_rose + status_clear_ns() && result.rdata !== 32'h0)
          fail($sformatf("apb: STATUS read starting %0.2f ns after rst_n rose returns %h, expected 0 from %0.2f ns",
                         result.started - core_reset_rose, result.rdata, status_clear_ns()));
      end
    endfunction

    // APB, through the agent's queue

    static function void apb_post(bit write, logic [11:0] addr, logic [31:0] wdata);
      apb_commands.push_back({write, addr, wdata});
      apb_posted++;
    endfunction

    static task apb_collect(output apb_result_t result);
      wait (apb_results.size() > 0);
      result = apb_results.pop_front();
    endtask

    static task apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output apb_result_t result);
      apb_post(write, addr, wdata);
      apb_collect(result);
      if (result.cut)
        fail($sformatf("apb: transfer to %h cut", addr));
      if (!write && addr == REG_STATUS && int'(result.waits) < status_waits)
        status_waits = int'(result.waits);
      if (!write && addr == REG_STATUS)
        check_status_time(result);
    endtask

    static task apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
      apb_result_t result;
      apb_transfer(1, addr, data, result);
      if (result.error !== expect_error)
        fail($sformatf("apb: write of %h to %h ends with pslverr %0d, expected %0d", data, addr, result.error,
                       expect_error));
    endtask

    static task apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
      apb_result_t result;
      apb_transfer(0, addr, 32'h0, result);
      data = result.rdata;
      if (result.error !== expect_error)
        fail($sformatf("apb: read of %h ends with pslverr %0d, expected %0d", addr, result.error, expect_error));
    endtask

    static task apb_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(addr, data);
      if (data !== expected)
        fail($sformatf("apb: %s reads %h, expected %h", what, data, expected));
    endtask

    // the core reset refuses it at once: no later than the APB block answers STATUS
    static task apb_refused(input bit write, input logic [11:0] addr);
      apb_result_t result;
      apb_transfer(write, addr, random32(), result);
      if (result.error !== 1'b1 || int'(result.waits) > status_waits)
        fail($sformatf("apb: %s of %h during core reset ends after %0d wait cycles with pslverr %0d, expected %0d and 1",
                       write ? "write" : "read", addr, result.waits, result.error, status_waits));
      if (result.rdata !== 32'h0)
        fail($sformatf("apb: refused read of %h returns %h", addr, result.rdata));
    endtask

    static task wait_core_reset(input bit level, input int limit = 60);
      logic [31:0] status;
      for (int i = 0; i < limit; i++) begin
        apb_read(REG_STATUS, status);
        if (status !== 32'h0 && status !== 32'h1)
          fail($sformatf("apb: STATUS reads %h", status));
        if (status === 32'(level))
          return;
      end
      fail($sformatf("apb: STATUS.CORE_RESET does not become %0d", level));
      stop_request = 1;
    endtask

    static task select_entry(input int host, input int index);
      apb_write(REG_TBL_INDEX, {21'h0, 3'(host), 8'(index)});
    endtask

    // the answer to a write posted earlier
    static task write_answer(input logic [11:0] addr, input bit expect_error = 0);
      apb_result_t result;
      apb_collect(result);
      if (result.cut || result.error !== expect_error)
        fail($sformatf("apb: write to %h ends with pslverr %0d (cut %0d), expected %0d", addr, result.error, result.cut,
                       expect_error));
    endtask

    // the three transfers of a table entry, posted together so that they run back to back
    static function int post_entry(int host, int index, logic [63:0] value);
      int posted;
      posted = 2;
      apb_post(1, REG_TBL_INDEX, {21'h0, 3'(host), 8'(index)});
      if (value[31:0] !== table_low) begin
        apb_post(1, REG_TBL_DATA_LO, value[31:0]);
        table_low = value[31:0];
        posted++;
      end
      apb_post(1, REG_TBL_DATA_HI, value[63:32]);
      model.table_write(host, index, value);
      return posted;
    endfunction

    static task program_entry(input int host, input int index, input logic [63:0] value);
      int posted;
      posted = post_entry(host, index, value);
      repeat (posted)
        write_answer(12'h0);
    endtask

    static task program_standard(input int index, input logic [7:0] hosts);
      int posted;
      posted = 0;
      for (int h = 0; h < HOSTS; h++)
        if (hosts[h])
          posted += post_entry(h, index, rre_stimulus::standard_entry(index));
      repeat (posted)
        write_answer(12'h0);
    endtask

    static task read_entry(input int host, input int index, output logic [63:0] value);
      apb_result_t result;
      apb_post(1, REG_TBL_INDEX, {21'h0, 3'(host), 8'(index)});
      apb_post(0, REG_TBL_READ_LO, 32'h0);
      apb_post(0, REG_TBL_READ_HI, 32'h0);
      write_answer(REG_TBL_INDEX);
      for (int i = 0; i < 2; i++) begin
        apb_collect(result);
        if (result.cut || result.error)
          fail($sformatf("apb: table read of entry %0d of host %0d ends with pslverr %0d", index, host, result.error));
        value[32 * i +: 32] = result.rdata;
      end
    endtask

    static task check_entry(input int host, input int index);
      logic [63:0] value;
      if (!model.table_known[host][index])
        return;
      read_entry(host, index, value);
      if (value !== model.table_data[host][index])
        fail($sformatf("apb: table entry %0d of host %0d reads %h, expected %h", index, host, value,
                       model.table_data[host][index]));
    endtask

    static task set_enable(input logic [7:0] mask);
      model.enable_uncertain = model.host_enable ^ mask;
      apb_write(REG_HOST_ENABLE, {24'h0, mask});
      model.host_enable = mask;
      model.enable_uncertain = 8'h00;
    endtask

    static task set_weights(input logic [31:0] value);
      apb_write(REG_WEIGHT, value);
      model.set_weight(value);
    endtask

    // both resets from power-up, released apart, and the first access right after the APB reset
    static task start_up();
      apb_result_t result;
      core_reset_n = 1'b0;
      core_reset_fell = $realtime;
      apb_reset_n = 1'b0;
      table_low = 32'h0;
      repeat (12) apb_edge();
      #3.0;
      apb_post(0, REG_STATUS, 32'h0);
      apb_reset_n = 1'b1;
      between_edges();
      core_reset_end();
      apb_collect(result);
      check_status_time(result);
      if (result.cut || result.error || (result.rdata !== 32'h0 && result.rdata !== 32'h1))
        fail($sformatf("apb: STATUS read in the first cycle after power-up returns %h with pslverr %0d", result.rdata,
                       result.error));
      wait_core_reset(0);
    endtask

    // cycles from the last beat of a host's next request to its first channel beat
    static task request_latency(input int host, input int limit, output int latency);
      int issued;
      issued = model.issued[host];
      latency = -1;
      for (int i = 0; i < limit; i++) begin
        tick();
        if (model.issued[host] > issued) begin
          latency = model.last_latency[host];
          return;
        end
      end
    endtask

    // runs

    static task test_basic();
      int line;
      watchdog_cycles = 30000;
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      program_standard(IDX_SHARED, 8'hFF);
      set_enable(8'hFF);

      // one request at a time: every host and channel, a write and its read back
      for (int h = 0; h < HOSTS; h++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          line = 4 * random_range(0, 255) + c;
          rre_stimulus::send(h, 1, IDX_PRIVATE, line);
          wait_quiet(500, "single write");
          rre_stimulus::send(h, 0, IDX_PRIVATE, line);
          wait_quiet(500, "single read");
        end
        rre_stimulus::send(h, 0, IDX_SHARED, 4 * random_range(0, 255) + h % 4);
        wait_quiet(500, "single shared read");
      end

      // streams of writes, reads of the same lines and reads of lines never written
      for (int pass = 0; pass < 2; pass++) begin
        for (int h = 0; h < HOSTS; h++) begin
          cpl_ready_pct[h] = pass ? 50 : 100;
          req_gap_pct[h] = pass ? 30 : 0;
          for (int k = 0; k < 4; k++)
            rre_stimulus::send(h, 1, IDX_PRIVATE, 2048 + 16 * pass + k);
          for (int k = 0; k < 4; k++)
            rre_stimulus::send(h, 0, IDX_PRIVATE, 2048 + 16 * pass + k);
          for (int k = 0; k < 4; k++)
            rre_stimulus::send(h, 0, IDX_PRIVATE, 4096 + 16 * pass + k);
        end
        wait_quiet(4000, "streams");
      end

      for (int h = 0; h < HOSTS; h++)
        for (int c = 0; c < CHANNELS; c++)
          require(cover_op[h][c][0] > 0 && cover_op[h][c][1] > 0,
                  $sformatf("reads and writes of host %0d on channel %0d", h, c));
    endtask

    static task test_random();
      bit heavy;
      int faulty;
      heavy = (seed % 2) == 0;
      faulty = heavy ? 2 : 5;
      watchdog_cycles = 40000;
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      program_standard(IDX_SHARED, 8'hFF);
      for (int i = IDX_SECOND; i <= IDX_NO_ACCESS; i++)
        program_standard(i, 8'(1 << faulty));
      set_enable(8'hFF);
      set_weights(random32());
      for (int h = 0; h < HOSTS; h++) begin
        cpl_ready_pct[h] = heavy ? random_range(20, 60) : random_range(50, 90);
        req_gap_pct[h] = random_range(0, 40);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        round_trip[c] = random_range(4, 96);
        take_stall_pct[c] = random_range(0, 30);
        interleave_cpl[c] = chance(60);
      end

      // weights change in the middle of the traffic
      for (int half = 0; half < 2; half++) begin
        for (int h = 0; h < HOSTS; h++) begin
          for (int k = 0; k < 16; k++) begin
            if (h == faulty)
              rre_stimulus::send_mixed(h, heavy ? 60 : 35, 25, 64);
            else
              rre_stimulus::send_plain(h, heavy ? 60 : 35, 64, 20);
          end
        end
        if (half == 0) begin
          wait_cycles(400);
          set_weights(random32());
        end
      end
      wait_quiet(20000, "random traffic");

      require(cover_status[faulty][STATUS_ACCESS] > 0, $sformatf("access errors of host %0d", faulty));
      for (int h = 0; h < HOSTS; h++) begin
        require(cover_status[h][STATUS_OK] > 0, $sformatf("good completions of host %0d", h));
        require(cover_cpl_stall[h] > 0, $sformatf("completion stalls of host %0d", h));
      end
    endtask

    // Every host lists 28 writes behind a read on lanes 1 and 2 while the partners are stopped, so
    // a lane takes each write after its line has ended and after later lines have ended too. All
    // are good but the last, or all malformed but the last.
    static task framing_backlog(input bit malformed_last);
      int lane;
      bit malformed;
      for (int c = 0; c < CHANNELS; c++)
        take_pause[c] = 1;
      for (int h = 0; h < HOSTS; h++) begin
        rre_stimulus::send(h, 0, IDX_PRIVATE, 4 * random_range(0, 255) + 1);
        rre_stimulus::send(h, 0, IDX_PRIVATE, 4 * random_range(0, 255) + 2);
        for (int k = 0; k < 28; k++) begin
          lane = 1 + k % 2;
          malformed = (k == 27) == malformed_last;
          if (malformed)
            rre_stimulus::send_framed(h, 1, IDX_PRIVATE, 4 * (256 + k) + lane, 5'b00001);
          else
            rre_stimulus::send(h, 1, IDX_PRIVATE, 4 * (256 + k) + lane);
        end
      end
      for (int i = 0; i < 2000 && !hosts_sent_all(); i++)
        tick();
      if (!hosts_sent_all())
        fail("framing backlog: requests not taken with every partner stopped");
      wait_cycles(20);
      for (int c = 0; c < CHANNELS; c++)
        take_pause[c] = 0;
      wait_quiet(4000, "framing backlog");
    endtask

    static task test_errors();
      int line;
      longint refused_before;
      watchdog_cycles = 40000;
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      for (int i = IDX_SECOND; i <= IDX_FAILING; i++)
        program_standard(i, 8'h42);
      set_enable(8'h7F);

      // every fault between good requests on hosts 1 and 6; framing faults on all; host 7 disabled
      for (int h = 0; h < HOSTS; h++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          line = 4 * random_range(0, 63) + c;
          rre_stimulus::send(h, 1, IDX_PRIVATE, line);
          if (h == 1 || (h == 6 && c < 2)) begin
            rre_stimulus::send(h, 0, IDX_INVALID, line);
            rre_stimulus::send(h, 1, IDX_INVALID, line);
            rre_stimulus::send(h, 1, IDX_READ_ONLY, line);
            rre_stimulus::send(h, 0, IDX_READ_ONLY, line);
            rre_stimulus::send(h, 0, IDX_WRITE_ONLY, line);
            rre_stimulus::send(h, 0, IDX_NO_ACCESS, line);
            rre_stimulus::send(h, 1, IDX_NO_ACCESS, line);
            // the partner fails a read on beat address[9:8], here line bits 3:2, set to the
            // channel's number, so that host 1's failing reads fail on each of the four beats
            rre_stimulus::send(h, 0, IDX_FAILING, 16 * random_range(0, 15) + 4 * c + c);
            rre_stimulus::send(h, 1, IDX_FAILING, line);
            rre_stimulus::send(h, 0, IDX_SECOND, line);
          end
          rre_stimulus::send_framed(h, 0, IDX_PRIVATE, line, 5'b00000);
          rre_stimulus::send_framed(h, 1, IDX_PRIVATE, line, 5'b00001);
          rre_stimulus::send_framed(h, 1, IDX_PRIVATE, line, 5'b01000);
          rre_stimulus::send_framed(h, 1, IDX_PRIVATE, line, 5'b00000);
          rre_stimulus::send_framed(h, 1, IDX_PRIVATE, line, 5'b10010);
          rre_stimulus::send(h, 0, IDX_PRIVATE, line);
        end
      end
      wait_quiet(8000, "faults");

      set_enable(8'hFF);
      for (int c = 0; c < CHANNELS; c++) begin
        rre_stimulus::send(7, 1, IDX_PRIVATE, 100 + c);
        rre_stimulus::send(7, 0, IDX_PRIVATE, 100 + c);
      end
      wait_quiet(2000, "host 7 enabled");
      framing_backlog(1);
      framing_backlog(0);

      // host 2 disabled and enabled again under a stream of reads
      refused_before = cover_status[2][STATUS_ACCESS];
      req_gap_pct[2] = 60;
      for (int k = 0; k < 100; k++)
        rre_stimulus::send(2, 0, IDX_PRIVATE, random_range(0, 255));
      wait_cycles(40);
      set_enable(8'hFB);
      wait_cycles(60);
      set_enable(8'hFF);
      wait_quiet(4000, "enable change");
      require(cover_status[2][STATUS_ACCESS] > refused_before, "reads of host 2 refused while disabled");
      req_gap_pct[2] = 0;

      // requests right after the table write that changes their entry
      program_entry(3, IDX_SECOND, rre_stimulus::entry(8'h53, 1, 1, 1));
      rre_stimulus::send(3, 0, IDX_SECOND, 4);
      rre_stimulus::send(3, 1, IDX_SECOND, 5);
      rre_stimulus::send(3, 0, IDX_SECOND, 5);
      wait_quiet(1000, "new entry");
      program_entry(3, IDX_SECOND, rre_stimulus::entry(8'h53, 1, 1, 0));
      rre_stimulus::send(3, 0, IDX_SECOND, 5);
      wait_quiet(1000, "entry made invalid");
      program_entry(3, IDX_SECOND, rre_stimulus::entry(8'h58, 1, 0, 1));
      rre_stimulus::send(3, 1, IDX_SECOND, 6);
      rre_stimulus::send(3, 0, IDX_SECOND, 6);
      wait_quiet(1000, "entry made read-only");

      for (int h = 0; h < HOSTS; h++)
        require(cover_status[h][STATUS_ACCESS] > 0, $sformatf("access errors of host %0d", h));
      require(cover_status[1][STATUS_MEMORY] > 0 && cover_status[6][STATUS_MEMORY] > 0, "memory errors");
    endtask

    static task test_core_reset();
      int latency;
      longint beats_before;
      watchdog_cycles = 40000;
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      set_enable(8'hFF);
      take_interval[0] = 4;
      for (int c = 0; c < CHANNELS; c++)
        round_trip[c] = 40;

      // traffic on every host, heavy on channel 0, whose partner takes a beat every four cycles
      for (int h = 0; h < HOSTS; h++) begin
        if (h == 2)
          continue;
        cpl_ready_pct[h] = 80;
        for (int k = 0; k < 30; k++)
          rre_stimulus::send(h, chance(50), IDX_PRIVATE, 4 * random_range(0, 63) + (chance(60) ? 0 : random_range(1, 3)));
      end
      rre_stimulus::send(2, 0, IDX_PRIVATE, 8);
      rre_stimulus::send(2, 0, IDX_PRIVATE, 9);
      while (packets_taken[2] != packets_queued[2])
        tick();
      wait_cycles(60);

      // the reset cuts a write of host 2 after its header and two data beats
      cut_after_beats[2] = 3;
      rre_stimulus::send(2, 1, IDX_PRIVATE, 40);
      @(host_cut);
      #(period_ns / 4.0);
      note($sformatf("core reset, %0d beats held by the channel 0 partner", partner_pending[0]));
      core_reset_begin();

      // requests that wait at the ports for the end of the reset
      rre_stimulus::send(2, 0, IDX_PRIVATE, 12);
      rre_stimulus::send(5, 1, IDX_PRIVATE, 13);

      // APB during the reset
      repeat (2) apb_edge();
      wait_core_reset(1, 6);
      apb_refused(1, REG_HOST_ENABLE);
      between_edges();
      core_reset_end();
      apb_refused(0, REG_WEIGHT);
      wait_core_reset(0);
      wait_quiet(2000, "requests at the end of the core reset");

      // registers after the core reset; the tables keep their contents
      apb_check(REG_HOST_ENABLE, 32'h0, "HOST_ENABLE after core reset");
      apb_check(REG_WEIGHT, 32'h1111_1111, "WEIGHT after core reset");
      apb_check(REG_HOST_FATAL, 32'h0, "HOST_FATAL after core reset");
      apb_check(REG_TBL_INDEX, 32'h0, "TBL_INDEX after core reset");
      apb_check(REG_TBL_DATA_LO, 32'h0, "TBL_DATA_LO after core reset");
      apb_check(REG_TBL_DATA_HI, 32'h0, "TBL_DATA_HI after core reset");
      apb_check(REG_TBL_READ_HI, 32'h0, "TBL_READ_HI after core reset");
      check_entry(2, IDX_PRIVATE);
      check_entry(7, IDX_PRIVATE);

      // host 2 completes once enabled again
      set_enable(8'hFF);
      rre_stimulus::send(2, 0, IDX_PRIVATE, 12);
      wait_quiet(1000, "read after enable");

      // the channel 0 credits start from the preload: with the partner paused, a write goes out at
      // once and exactly 16 beats follow, reads after the writes taking any credit left over
      take_pause[0] = 1;
      beats_before = channel_req_beats[0];
      for (int k = 0; k < 6; k++)
        rre_stimulus::send(0, k < 4, IDX_PRIVATE, 4 * (20 + k));
      request_latency(0, 400, latency);
      if (latency < 0 || latency > 16)
        fail($sformatf("channel 0: first write after core reset sent %0d cycles after it was taken, bound 16", latency));
      wait_cycles(120);
      if (channel_req_beats[0] - beats_before != CH_REQ_CREDITS)
        fail($sformatf("channel 0: %0d request beats after core reset into a paused partner, expected the %0d preloaded",
                       channel_req_beats[0] - beats_before, CH_REQ_CREDITS));
      take_pause[0] = 0;
      wait_quiet(2000, "writes after core reset");

      for (int h = 0; h < HOSTS; h++)
        for (int k = 0; k < 12; k++)
          rre_stimulus::send_plain(h, 40, 256);
      wait_quiet(8000, "traffic after core reset");
      require(cover_status[2][STATUS_ACCESS] > 0 && cover_status[5][STATUS_ACCESS] > 0,
              "requests refused after core reset");
    endtask

    static task test_apb_reset();
      logic [31:0] old_weight;
      logic [31:0] value;
      logic [31:0] after;
      logic [63:0] entry_old;
      logic [63:0] entry_new;
      logic [63:0] entry_after;
      logic [63:0] entry_later;
      apb_result_t result;
      apb_result_t check;
      int kind;
      watchdog_cycles = 40000;
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      program_entry(0, 9, rre_stimulus::entry(8'h77, 1, 1, 1));
      set_enable(8'hFF);
      for (int h = 0; h < HOSTS; h++) begin
        cpl_ready_pct[h] = 70;
        req_gap_pct[h] = 60;
        for (int k = 0; k < 40; k++)
          rre_stimulus::send_plain(h, 40, 256);
      end

      for (int k = 0; k < 6; k++) begin
        kind = k % 3;
        old_weight = model.weight;
        value = random32();
        entry_old = model.table_data[0][9];
        entry_new = rre_stimulus::entry(8'(random32()), 1, 1, 1);
        if (kind == 1) begin
          select_entry(0, 9);
          apb_write(REG_TBL_DATA_LO, entry_new[31:0]);
          table_low = entry_new[31:0];
        end

        // the APB reset comes at a different point of the transfer each time
        // the arbiter may run on either weight until the outcome is read back
        if (kind == 0)
          model.set_weight(value);
        case (kind)
          0:       apb_post(1, REG_WEIGHT, value);
          1:       apb_post(1, REG_TBL_DATA_HI, entry_new[63:32]);
          default: apb_post(0, REG_TBL_READ_LO, 32'h0);
        endcase
        repeat (k) apb_edge();
        #(1.0 + 0.9 * k);
        apb_reset_n = 1'b0;
        repeat (10) apb_edge();
        #3.3;

        // an access waits for the first cycle after the APB reset
        apb_post(0, REG_HOST_ENABLE, 32'h0);
        apb_reset_n = 1'b1;
        apb_collect(result);
        if (!result.cut && result.error)
          fail($sformatf("apb: transfer of kind %0d cut by the APB reset ends with pslverr", kind));
        apb_collect(check);
        if (check.cut || check.error || check.rdata !== 32'hFF)
          fail($sformatf("apb: HOST_ENABLE read in the first cycle after an APB reset returns %h with pslverr %0d",
                         check.rdata, check.error));
        apb_check(REG_STATUS, 32'h0, "STATUS after APB reset");

        // a cut write is done or not, and never done later
        if (kind == 0) begin
          apb_read(REG_WEIGHT, after);
          if (!result.cut && after !== value)
            fail($sformatf("apb: WEIGHT reads %h after a completed write of %h", after, value));
          if (after !== old_weight && after !== value)
            fail($sformatf("apb: WEIGHT reads %h after an APB reset cut the write of %h over %h", after, value,
                           old_weight));
          wait_cycles(200);
          apb_check(REG_WEIGHT, after, "WEIGHT some time after an APB reset");
          model.set_weight(after);
        end else if (kind == 1) begin
          read_entry(0, 9, entry_after);
          if (!result.cut && entry_after !== entry_new)
            fail($sformatf("apb: table entry reads %h after a completed write of %h", entry_after, entry_new));
          if (entry_after !== entry_old && entry_after !== entry_new)
            fail($sformatf("apb: table entry reads %h after an APB reset cut the write of %h over %h", entry_after,
                           entry_new, entry_old));
          wait_cycles(200);
          read_entry(0, 9, entry_later);
          if (entry_later !== entry_after)
            fail($sformatf("apb: table entry changes from %h to %h after an APB reset", entry_after, entry_later));
          model.table_write(0, 9, entry_after);
        end
      end
      wait_quiet(20000, "traffic under APB resets");
    endtask

    static task test_apb_tables();
      logic [31:0] data;
      logic [11:0] unused [8];
      logic [11:0] core_registers [8];
      logic [63:0] values [16];
      int host;
      int posted;
      watchdog_cycles = 80000;
      host = 5;
      start_up();

      // every core register refuses access while the core is in reset
      between_edges();
      core_reset_begin();
      wait_core_reset(1, 8);
      core_registers = '{REG_HOST_ENABLE, REG_HOST_FATAL, REG_WEIGHT, REG_TBL_INDEX, REG_TBL_DATA_LO, REG_TBL_DATA_HI,
                         REG_TBL_READ_LO, REG_TBL_READ_HI};
      foreach (core_registers[i]) begin
        apb_refused(0, core_registers[i]);
        apb_refused(1, core_registers[i]);
      end
      apb_check(REG_STATUS, 32'h1, "STATUS during core reset");
      between_edges();
      core_reset_end();
      wait_core_reset(0);
      apb_check(REG_HOST_ENABLE, 32'h0, "HOST_ENABLE after writes refused in reset");
      apb_check(REG_WEIGHT, 32'h1111_1111, "WEIGHT after writes refused in reset");

      // a whole table back to back, sixteen kinds of entry with their own reserved bits, and read back
      for (int j = 0; j < 16; j++)
        values[j] = rre_stimulus::entry(8'(8'h80 + j), j % 4 != 3, j % 8 < 5, j != 6);
      posted = 0;
      for (int j = 0; j < 16; j++)
        for (int i = j; i < 256; i += 16)
          posted += post_entry(host, i, {random32(), values[j][31:0]});
      repeat (posted)
        write_answer(12'h0);
      for (int i = 3; i < 256; i += 23)
        check_entry(host, i);
      check_entry(host, 255);

      // register map
      apb_write(REG_STATUS, 32'hFFFF_FFFF, 1);
      apb_write(REG_HOST_FATAL, 32'hFFFF_FFFF, 1);
      select_entry(host, 17);
      apb_read(REG_TBL_READ_LO, data);
      apb_read(REG_TBL_READ_HI, data);
      select_entry(host, 18);
      apb_write(REG_TBL_READ_LO, 32'hFFFF_FFFF, 1);
      apb_write(REG_TBL_READ_HI, 32'hFFFF_FFFF, 1);
      apb_check(REG_TBL_READ_HI, model.table_data[host][17][63:32], "TBL_READ_HI after refused writes");
      unused = '{12'h024, 12'h028, 12'h030, 12'h100, 12'h7FC, 12'hFFC, 12'h002, 12'h011};
      foreach (unused[i]) begin
        apb_read(unused[i], data, 1);
        if (data !== 32'h0)
          fail($sformatf("apb: read of unused address %h returns %h", unused[i], data));
        apb_write(unused[i], random32(), 1);
      end
      apb_write(REG_HOST_ENABLE, 32'hFFFF_FF00);
      apb_check(REG_HOST_ENABLE, 32'h0, "HOST_ENABLE unused bits");
      apb_write(REG_TBL_INDEX, 32'hFFFF_FFFF);
      apb_check(REG_TBL_INDEX, 32'h7FF, "TBL_INDEX unused bits");
      apb_write(REG_TBL_DATA_LO, 32'hA5C3_0F96);
      table_low = 32'hA5C3_0F96;
      apb_check(REG_TBL_DATA_LO, 32'hA5C3_0F96, "TBL_DATA_LO");
      apb_write(REG_TBL_DATA_HI, 32'h5A3C_F069);
      apb_check(REG_TBL_DATA_HI, 32'h5A3C_F069, "TBL_DATA_HI");
      model.table_write(7, 255, 64'h5A3C_F069_A5C3_0F96);
      check_entry(7, 255);
      apb_check(REG_HOST_FATAL, 32'h0, "HOST_FATAL");
      set_weights(32'h0F3C_A512);
      apb_check(REG_WEIGHT, 32'h0F3C_A512, "WEIGHT");

      // traffic over the table just written
      set_enable(8'(1 << host));
      cpl_ready_pct[host] = 80;
      for (int k = 0; k < 48; k++)
        rre_stimulus::send(host, chance(40), random_range(0, 255), random_range(0, 63));
      wait_quiet(8000, "traffic over the new table");
    endtask

    static task test_short_reset();
      int offsets [6];
      int host;
      int index;
      logic [63:0] value;
      logic [63:0] old_value;
      logic [63:0] new_value;
      apb_result_t result;
      watchdog_cycles = 40000;
      offsets = '{0, 6, 13, 22, 33, 47};
      start_up();
      program_entry(0, 0, rre_stimulus::entry(8'h66, 1, 1, 1));

      for (int k = 0; k < 6; k++) begin
        host = random_range(0, HOSTS - 1);
        index = random_range(16, 254);
        old_value = rre_stimulus::entry(8'(random32()), 1, 0, 1);
        program_entry(host, index, old_value);
        program_entry(host, index + 1, {random32(), old_value[31:0]});
        new_value = rre_stimulus::entry(8'(random32()), 1, 1, 1);
        select_entry(host, index);
        apb_write(REG_TBL_DATA_LO, new_value[31:0]);

        // an 8-cycle core reset lands at a different point of the table write each time
        apb_post(1, REG_TBL_DATA_HI, new_value[63:32]);
        #(offsets[k] + 0.37 * k);
        core_reset_begin();
        #(8.0 * period_ns);
        core_reset_end();
        apb_collect(result);
        if (result.cut)
          fail("apb: table write cut without an APB reset");
        wait_core_reset(1);
        wait_core_reset(0);

        read_entry(host, index, value);
        if (!result.error && value !== new_value)
          fail($sformatf("apb: table write answered without pslverr left entry %0d of host %0d at %h, expected %h",
                         index, host, value, new_value));
        if (result.error && value !== new_value && value !== old_value)
          fail($sformatf("apb: table write refused in core reset left entry %0d of host %0d at %h, expected %h or %h",
                         index, host, value, old_value, new_value));
        if (value === new_value)
          note($sformatf("reset %0d ns into a table write: pslverr %0d, entry written", offsets[k], result.error));
        else
          note($sformatf("reset %0d ns into a table write: pslverr %0d, entry kept", offsets[k], result.error));
        model.table_write(host, index, value);

        // no other entry changed
        check_entry(host, index + 1);
        check_entry(0, 0);
      end
    endtask

    // completions of held requests released on every channel in the same cycle
    static task burst(input logic [7:0] hosts, input int count, input int write_every, input bit interleave);
      int waiting;
      for (int c = 0; c < CHANNELS; c++) begin
        hold_cpl[c] = 1;
        interleave_cpl[c] = interleave;
      end
      for (int h = 0; h < HOSTS; h++) begin
        if (!hosts[h])
          continue;
        for (int k = 0; k < count; k++)
          rre_stimulus::send(h, write_every > 0 && k % write_every == write_every - 1, IDX_PRIVATE,
                             64 * random_range(0, 15) + k);
      end
      for (int i = 0; i < 4000; i++) begin
        tick();
        waiting = 0;
        for (int h = 0; h < HOSTS; h++)
          for (int c = 0; c < CHANNELS; c++)
            waiting += model.unissued(h, c);
        if (hosts_sent_all() && waiting == 0)
          break;
      end
      wait_cycles(24);
      for (int c = 0; c < CHANNELS; c++)
        hold_cpl[c] = 0;
      wait_quiet(4000, "completion burst");
    endtask

    // requests of one host until each has reached its channel
    static task issue_all(input int host);
      for (int i = 0; i < 4000; i++) begin
        tick();
        if (hosts_sent_all() && model.unissued(host, 0) + model.unissued(host, 1) + model.unissued(host, 2) +
            model.unissued(host, 3) == 0)
          break;
      end
      wait_cycles(24);
    endtask

    // The reorder head, a read on channel 0, is held while 12 writes on each of channels 2 and 3
    // complete. Their single beats all go to reorder bank 0, which lanes 2 and 3 share in turn, so
    // the last beats of both channels wait in the channels' queues for lane credits.
    static task shared_bank(input int host);
      int head;
      longint sent [CHANNELS];
      head = model.next_entry(host);
      hold_entry[host][head] = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        hold_cpl[c] = 1;
        interleave_cpl[c] = 0;
        sent[c] = channel_cpl_beats[c];
      end
      rre_stimulus::send(host, 0, IDX_PRIVATE, 4 * random_range(0, 1023));
      for (int k = 0; k < 24; k++)
        rre_stimulus::send(host, 1, IDX_PRIVATE, 4 * random_range(0, 1023) + 2 + k % 2);
      issue_all(host);
      for (int c = 0; c < CHANNELS; c++)
        hold_cpl[c] = 0;
      for (int i = 0; i < 400 && channel_cpl_beats[2] + channel_cpl_beats[3] < sent[2] + sent[3] + 24; i++)
        tick();
      wait_cycles(8);
      hold_entry[host][head] = 0;
      wait_quiet(1000, "reorder bank shared by two lanes");
    endtask

    // Reads to the given channels, the first of which is the reorder head and is held at its partner
    // until the partner of the second has sent that read's first beat.
    static task head_held_behind(input int host, input int channels [$]);
      int head;
      longint sent;
      head = model.next_entry(host);
      hold_entry[host][head] = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        hold_cpl[c] = 1;
        interleave_cpl[c] = 0;
      end
      sent = channel_cpl_beats[channels[1]];
      foreach (channels[i])
        rre_stimulus::send(host, 0, IDX_PRIVATE, 4 * random_range(0, 1023) + channels[i]);
      issue_all(host);
      for (int c = 0; c < CHANNELS; c++)
        hold_cpl[c] = 0;
      for (int i = 0; i < 400 && channel_cpl_beats[channels[1]] == sent; i++)
        tick();
      hold_entry[host][head] = 0;
      wait_quiet(1000, "reorder head held behind a later read");
    endtask

    // The head and the read after it go to channel 0 and a read to channel 1. With every bank's turn
    // at lane 1, lane 1 takes the banks first and lane 0 pops its queue while the head's beats pass
    // through its express register. Write completions on all four lanes then fill the lane queues,
    // so that the lanes run on their credits.
    static task head_among_queued(input int host);
      head_held_behind(host, {1, 0});
      head_held_behind(host, {0, 0, 1, 0});
      burst(8'(1 << host), ROB_ENTRIES, 1, 0);
    endtask

    // One line per channel to host 0, the reorder head's first. The partners release the two
    // channels after the head's in one cycle and the other two a cycle later, or all four at once.
    // A write among the reads puts its single completion beat before a read's beats.
    static task release_lines(input int head, input bit with_write, input bit together);
      int channel;
      int waiting;
      longint first_beat [CHANNELS];
      longint beats_before [CHANNELS];
      if (verbose)
        note($sformatf("lines to host 0 with the reorder head on channel %0d, write %0d, together %0d", head, with_write,
                       together));
      for (int c = 0; c < CHANNELS; c++) begin
        hold_cpl[c] = 1;
        interleave_cpl[c] = 0;
      end
      for (int k = 0; k < CHANNELS; k++) begin
        channel = (head + k) % CHANNELS;
        if (with_write && k == 2)
          rre_stimulus::send(0, 1, IDX_PRIVATE, 4 * random_range(0, 255) + channel);
        rre_stimulus::send(0, 0, IDX_PRIVATE, 4 * random_range(0, 255) + channel);
      end
      for (int i = 0; i < 400; i++) begin
        tick();
        waiting = 0;
        for (int c = 0; c < CHANNELS; c++)
          waiting += model.unissued(0, c);
        if (hosts_sent_all() && waiting == 0)
          break;
      end
      wait_cycles(8);

      for (int c = 0; c < CHANNELS; c++) begin
        first_beat[c] = 0;
        beats_before[c] = channel_cpl_beats[c];
      end
      hold_cpl[(head + 1) % CHANNELS] = 0;
      hold_cpl[(head + 2) % CHANNELS] = 0;
      if (!together)
        tick();
      hold_cpl[head] = 0;
      hold_cpl[(head + 3) % CHANNELS] = 0;
      for (int i = 0; i < 40; i++) begin
        for (int c = 0; c < CHANNELS; c++)
          if (first_beat[c] == 0 && channel_cpl_beats[c] != beats_before[c])
            first_beat[c] = cycle;
        tick();
      end
      if (first_beat[(head + 1) % CHANNELS] != first_beat[(head + 2) % CHANNELS] ||
          first_beat[head] != first_beat[(head + 1) % CHANNELS] + (together ? 0 : 1) ||
          first_beat[(head + 3) % CHANNELS] != first_beat[head])
        fail($sformatf("bench: release of channels at cycles %0d %0d %0d %0d does not follow the pattern", first_beat[0],
                       first_beat[1], first_beat[2], first_beat[3]));
      wait_quiet(400, "lines released on every channel");
    endtask

    // Every host's reorder head waits for its own completion, which the partner holds back while
    // the entries around it complete on all four channels. The held beats then come four cycles
    // apart. A beat or status taken into the wrong row shows as stale data, or as a lost beat.
    static task held_head(input int older, input int younger, input int shift);
      int head [HOSTS];
      int waiting;
      for (int c = 0; c < CHANNELS; c++)
        interleave_cpl[c] = 0;
      for (int h = 0; h < HOSTS; h++) begin
        head[h] = (model.next_entry(h) + older) % ROB_ENTRIES;
        hold_entry[h][head[h]] = 1;
        for (int k = 0; k <= older + younger; k++)
          rre_stimulus::send(h, 0, IDX_PRIVATE, 4 * random_range(0, 1023) + (k + h + shift) % CHANNELS);
      end
      if (verbose)
        note($sformatf("reorder head %0d of host 0 held", head[0]));
      for (int i = 0; i < 4000; i++) begin
        tick();
        waiting = 0;
        for (int h = 0; h < HOSTS; h++)
          for (int c = 0; c < CHANNELS; c++)
            waiting += model.unissued(h, c);
        for (int c = 0; c < CHANNELS; c++)
          waiting += partner_pending[c];
        if (hosts_sent_all() && waiting == HOSTS)
          break;
      end
      wait_cycles(24);
      for (int c = 0; c < CHANNELS; c++)
        cpl_gap[c] = 4;
      for (int h = 0; h < HOSTS; h++)
        hold_entry[h][head[h]] = 0;
      wait_quiet(4000, "held reorder head");
      for (int c = 0; c < CHANNELS; c++)
        cpl_gap[c] = 0;
    endtask

    // reads on rotating channels until every host's next request takes reorder entry target
    static task advance_heads(input int target);
      int count;
      for (int h = 0; h < HOSTS; h++) begin
        count = (target - model.next_entry(h) + ROB_ENTRIES) % ROB_ENTRIES;
        for (int k = 0; k < count; k++)
          rre_stimulus::send(h, 0, IDX_PRIVATE, 4 * random_range(0, 1023) + k % CHANNELS);
      end
      wait_quiet(4000, "reorder entries advanced");
    endtask

    static task test_bursts();
      longint stalls;
      int deep_heads [4];
      watchdog_cycles = 80000;
      deep_heads = '{21, 42, 10, 5};
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      set_enable(8'hFF);
      for (int c = 0; c < CHANNELS; c++)
        round_trip[c] = 4;

      // staggered releases, the reorder head on each channel in turn
      for (int head = 0; head < CHANNELS; head++)
        for (int kind = 0; kind < 4; kind++)
          release_lines(head, kind[1], kind[0]);

      burst(8'h01, 16, 0, 0);
      burst(8'h01, 16, 5, 0);
      burst(8'h01, ROB_ENTRIES, 0, 0);
      burst(8'h01, 48, 7, 1);
      cpl_ready_pct[0] = 50;
      burst(8'h01, 32, 0, 1);
      cpl_ready_pct[0] = 100;
      set_weights(32'hFFFF_FFFF);
      burst(8'h08, ROB_ENTRIES, 0, 0);
      set_weights(32'h4444_4444);
      burst(8'hFF, 8, 6, 1);
      set_weights(32'h1111_1111);

      // write completions released on all four channels at once all go to bank 0, so every lane
      // queue of host 0 fills to its 8 credits
      burst(8'h01, ROB_ENTRIES, 1, 0);

      // The held head is the third of eleven requests, so over 48 steps it takes every reorder
      // entry, with the entry eight rows on written while it waits.
      for (int step = 0; step < ROB_ENTRIES; step++)
        held_head(2, 8, step);

      // Full reorder buffers behind heads 21, 42, 10 and 5, so that a beat for the head with any
      // one row bit inverted arrives while it waits, on each lane in turn.
      foreach (deep_heads[i]) begin
        for (int shift = 0; shift < CHANNELS; shift++) begin
          advance_heads(deep_heads[i]);
          held_head(0, ROB_ENTRIES - 1, shift);
        end
      end

      stalls = 0;
      for (int c = 0; c < CHANNELS; c++)
        stalls += cover_cpl_credit_stall[c];
      require(stalls > 0, "completion credit stalls at the memory partner");

      // exact completion cycles, each host first with a read that puts every bank's turn at lane 1
      model.timing.start(5, cycle);
      head_held_behind(5, {1, 0});
      shared_bank(5);
      model.timing.stop(cycle);
      model.timing.start(3, cycle);
      head_among_queued(3);
      model.timing.stop(cycle);
    endtask

    static task test_mix();
      int probe_host;
      longint start [HOSTS];
      longint finish [HOSTS];
      longint beats_before;
      int issued_before;
      real interval;
      real worst;
      int waited;
      bit done;
      watchdog_cycles = 40000;
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      set_enable(8'hFF);
      for (int c = 0; c < CHANNELS; c++)
        round_trip[c] = 64;

      // full load: groups of four line writes, each followed by reads of the same four lines
      for (int h = 0; h < HOSTS; h++) begin
        start[h] = 0;
        finish[h] = 0;
        for (int k = 0; k < 128; k++) begin
          if ((k / 4) % 2 == 0)
            rre_stimulus::send(h, 1, IDX_PRIVATE, k);
          else
            rre_stimulus::send(h, 0, IDX_PRIVATE, k - 4);
        end
      end
      waited = 0;
      done = 0;
      while (!done && waited < 8000) begin
        tick();
        waited++;
        done = 1;
        for (int h = 0; h < HOSTS; h++) begin
          if (start[h] == 0 && model.completed[h] >= 32)
            start[h] = cycle;
          if (finish[h] == 0 && model.completed[h] >= 96)
            finish[h] = cycle;
          if (finish[h] == 0)
            done = 0;
        end
      end
      if (!done)
        fail("mix: the full-load phase does not finish");
      worst = 0.0;
      for (int h = 0; h < HOSTS; h++) begin
        interval = real'(finish[h] - start[h]) / 64.0;
        if (interval > worst)
          worst = interval;
      end
      note($sformatf("read and write mix: worst host %0.2f cycles per line", worst));
      if (worst > 8.0)
        fail($sformatf("mix: a host takes %0.2f cycles per line at full load, above 8", worst));
      wait_quiet(6000, "full load");

      // back-to-back reads of one host, each sent exactly once
      for (int c = 0; c < CHANNELS; c++) begin
        probe_host = (2 * c + 1) % HOSTS;
        beats_before = channel_req_beats[c];
        issued_before = model.issued[probe_host];
        for (int k = 0; k < 16; k++)
          rre_stimulus::send(probe_host, 0, IDX_PRIVATE, 4 * random_range(256, 511) + c);
        wait_quiet(2000, "back-to-back reads");
        if (channel_req_beats[c] - beats_before != 16 || model.issued[probe_host] - issued_before != 16)
          fail($sformatf("channel %0d: 16 back-to-back reads of host %0d went out as %0d beats and %0d packets", c,
                         probe_host, channel_req_beats[c] - beats_before, model.issued[probe_host] - issued_before));

        // with the partner stopped, exactly the 16 preloaded credits go out
        for (int kind = 0; kind < 2; kind++) begin
          probe_host = (2 * c + kind) % HOSTS;
          take_pause[c] = 1;
          beats_before = channel_req_beats[c];
          for (int k = 0; k < (kind ? 5 : 18); k++)
            rre_stimulus::send(probe_host, kind, IDX_PRIVATE, 4 * random_range(512, 767) + c);
          wait_cycles(120);
          if (channel_req_beats[c] - beats_before != CH_REQ_CREDITS)
            fail($sformatf("channel %0d: %0d request beats into a stopped partner, expected the %0d preloaded", c,
                           channel_req_beats[c] - beats_before, CH_REQ_CREDITS));
          take_pause[c] = 0;
          wait_quiet(2000, "credit probe");
        end
      end

      deep_lists(0, 0);
      deep_lists(1, 1);
      deep_lists(4, 0);

      // host 2 at weight 3 and host 6 at weight 1 share channel 1 with writes
      set_weights(32'h1111_1311);
      model.clear_runs();
      for (int k = 0; k < 24; k++) begin
        rre_stimulus::send(2, 1, IDX_PRIVATE, 4 * k + 1);
        rre_stimulus::send(6, 1, IDX_PRIVATE, 4 * k + 1);
      end
      wait_quiet(4000, "weighted writes");
      note($sformatf("weighted writes: longest run of host 2 on channel 1 is %0d packets", model.longest_run[1][2]));

      // every lane twice, hosts 0 and 5 on lane 3
      for (int h = 0; h < HOSTS; h++)
        back_to_back_writes(h, (h + 3 - h / 4) % CHANNELS);
      for (int offset = 5; offset <= 12; offset++)
        restage_latency(6, offset);
    endtask

    // A backlog of writes builds in one lane behind a stopped partner. Once the partner runs again
    // it returns a credit every cycle, as fast as the writes spend them, so each staged write starts
    // 4 cycles after the one before.
    static task back_to_back_writes(input int host, input int channel);
      longint resumed;
      int checked;
      int late;
      string first_late;
      grant_t earlier;
      grant_t later;
      take_pause[channel] = 1;
      model.start_grant_log(channel);
      for (int k = 0; k < 30; k++)
        rre_stimulus::send(host, 1, IDX_PRIVATE, 4 * (1280 + k) + channel);
      wait_cycles(200);
      resumed = cycle;
      take_pause[channel] = 0;
      wait_quiet(2000, "back-to-back writes");
      model.stop_grant_log(channel);

      checked = 0;
      late = 0;
      for (int i = 1; i < model.grant_log[channel].size(); i++) begin
        earlier = model.grant_log[channel][i - 1];
        later = model.grant_log[channel][i];
        if (earlier.start <= resumed || later.accept + REQ_LATENCY_LIMIT > earlier.start + 4)
          continue;
        checked++;
        if (later.start != earlier.start + 4) begin
          if (late == 0)
            first_late = $sformatf("cycle %0d, %0d cycles after the write before", later.start, later.start - earlier.start);
          late++;
        end
      end
      note($sformatf("back-to-back writes: %0d of %0d staged writes of host %0d late on channel %0d", late, checked, host,
                     channel));
      if (checked < 16)
        fail($sformatf("bench: only %0d writes of host %0d staged behind another on channel %0d", checked, host, channel));
      else if (late > 0)
        fail($sformatf("channel %0d: %0d of %0d staged writes of host %0d did not start 4 cycles after the write before, first at %s",
                       channel, late, checked, host, first_late));
    endtask

    // Writes of one host wait on lanes 0, 1 and 3 behind partners that take no beats. The partners
    // then return their credits one a cycle and the lanes restage, and offset cycles later a write
    // to lane 2, whose lane and channel are idle, is held to the request limit by the model.
    static task restage_latency(input int host, input int offset);
      int lanes [3];
      lanes = '{0, 1, 3};
      foreach (lanes[i])
        take_pause[lanes[i]] = 1;
      for (int k = 0; k < 6; k++)
        foreach (lanes[i])
          rre_stimulus::send(host, 1, IDX_PRIVATE, 4 * random_range(1536, 2047) + lanes[i]);
      for (int i = 0; i < 400 && !hosts_sent_all(); i++)
        tick();
      wait_cycles(60);
      foreach (lanes[i])
        if (model.unissued(host, lanes[i]) != 2)
          fail($sformatf("bench: host %0d has %0d writes waiting for channel %0d behind the stopped partner, expected 2",
                         host, model.unissued(host, lanes[i]), lanes[i]));

      foreach (lanes[i])
        take_pause[lanes[i]] = 0;
      wait_cycles(offset);
      model.channel_latency[host][2] = -1;
      rre_stimulus::send(host, 1, IDX_PRIVATE, 4 * random_range(1536, 2047) + 2);
      wait_quiet(1000, "write beside restaging lanes");
      note($sformatf("restaging lanes: write of host %0d queued %0d cycles after the release reached idle channel 2 after %0d cycles",
                     host, offset, model.channel_latency[host][2]));
      if (!model.channel_latency_idle[host][2])
        fail($sformatf("bench: the write of host %0d to lane 2 did not meet an idle lane and channel", host));
    endtask

    // Lane lists three deep. Every partner is stopped and other hosts spend its 16 credits, so no
    // header entry of the host is released and its headers take entries 0, 1, 2 and so on. Lane 1
    // stages entry 0 and queues 23, 26 and 27, so the link of 23 has bit 1 set, or with the other
    // order 23, 25 (a write) and 26. A table read after entry 12, the newest header then, must leave
    // the waiting headers as they were written.
    static task deep_lists(input int host, input bit other_order);
      int lanes [$];
      program_standard(IDX_SECOND, 8'(1 << host));
      for (int c = 0; c < CHANNELS; c++) begin
        take_pause[c] = 1;
        for (int k = 0; k < CH_REQ_CREDITS; k++)
          rre_stimulus::send((host + c + 1) % HOSTS, 0, IDX_PRIVATE, 4 * random_range(768, 1023) + c);
      end
      wait_cycles(150);
      lanes = '{1};
      repeat (12) lanes.push_back(0);
      repeat (10) lanes.push_back(2);
      if (other_order)
        lanes = {lanes, 1, 3, 1, 1, 3, 3};
      else
        lanes = {lanes, 1, 3, 3, 1, 1, 3};
      foreach (lanes[i]) begin
        rre_stimulus::send(host, other_order && i == 25, IDX_PRIVATE, 4 * random_range(768, 1023) + lanes[i]);
        if (i == 12) begin
          wait_cycles(40);
          check_entry(host, IDX_SECOND);
        end
      end
      wait_cycles(80);
      if (!hosts_sent_all())
        fail($sformatf("deep lists: host %0d requests not taken with every partner stopped", host));
      for (int c = 0; c < CHANNELS; c++)
        take_pause[c] = 0;
      wait_quiet(2000, "deep lane lists");
    endtask

    static task test_fairness();
      int latency;
      int others;
      bit others_done;
      watchdog_cycles = 40000;
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      set_enable(8'hFF);

      // a write among reads streaming from seven hosts, credits back one every four cycles
      take_interval[0] = 4;
      round_trip[0] = 8;
      for (int h = 1; h < HOSTS; h++)
        for (int k = 0; k < 24; k++)
          rre_stimulus::send(h, 0, IDX_PRIVATE, 4 * k);
      wait_cycles(100);
      rre_stimulus::send(0, 1, IDX_PRIVATE, 400);
      request_latency(0, 2000, latency);
      others = 0;
      for (int h = 1; h < HOSTS; h++)
        others += model.unissued(h, 0);
      note($sformatf("write among reads sent %0d cycles after it was taken, %0d reads still waiting", latency, others));
      if (latency < 0 || latency > 64)
        fail($sformatf("channel 0: write waited %0d cycles behind streaming reads, bound 64", latency));
      require(others > 0, "reads still streaming when the write went out");
      wait_quiet(4000, "reads and a write");
      take_interval[0] = 1;

      // host 5 stops taking completions; the other hosts go on
      cpl_ready_pct[5] = 0;
      for (int k = 0; k < ROB_ENTRIES + 16; k++)
        rre_stimulus::send(5, 0, IDX_PRIVATE, k);
      for (int h = 0; h < HOSTS; h++)
        if (h != 5)
          for (int k = 0; k < 24; k++)
            rre_stimulus::send_plain(h, 40, 256);
      others_done = 0;
      for (int i = 0; i < 4000 && !others_done; i++) begin
        tick();
        others_done = 1;
        for (int h = 0; h < HOSTS; h++)
          if (h != 5 && (packets_taken[h] != packets_queued[h] || model.outstanding(h) != 0))
            others_done = 0;
      end
      if (!others_done)
        fail("hosts blocked while host 5 holds its completion ready low");
      require(cover_req_stall[5] > 0, "request stall of host 5");
      apb_check(REG_HOST_FATAL, 32'h0, "HOST_FATAL with a stopped host");
      cpl_ready_pct[5] = 100;
      wait_quiet(4000, "host 5 released");

      // held winner keeps its count in the round
      // Hosts 0 and 1 take the last two credits with a read each, and host 1's write is then
      // chosen and held. Hosts 2 and 3 at weight 4 keep the round open while host 1's lane
      // stages its next read, which must wait for the next round, after host 0's write.
      set_weights(32'h1111_4421);
      take_pause[0] = 1;
      for (int k = 0; k < 5; k++)
        rre_stimulus::send(4, k < 3, IDX_PRIVATE, 4 * (300 + k));
      while (req_credits[0] != 2)
        tick();
      model.channel_order[0].delete();
      rre_stimulus::send(0, 0, IDX_PRIVATE, 4 * 310);
      rre_stimulus::send(1, 0, IDX_PRIVATE, 4 * 320);
      rre_stimulus::send(1, 1, IDX_PRIVATE, 4 * 321);
      rre_stimulus::send(1, 0, IDX_PRIVATE, 4 * 322);
      wait_cycles(30);
      rre_stimulus::send(0, 1, IDX_PRIVATE, 4 * 311);
      for (int k = 0; k < 12; k++) begin
        rre_stimulus::send(2, 0, IDX_PRIVATE, 4 * (330 + k));
        rre_stimulus::send(3, 0, IDX_PRIVATE, 4 * (350 + k));
      end
      wait_cycles(40);
      take_interval[0] = 4;
      take_pause[0] = 0;
      wait_quiet(3000, "held write in a round");
      take_interval[0] = 1;
      check_held_turn();

      // whole weights per round, with reads, writes and a mix
      for (int c = 0; c < CHANNELS; c++)
        round_trip[c] = 2;
      weight_share();
      weighted_rounds(1, 32'h01A0_7F0F, 8'hFF, 1, "weighted writes");
      weighted_rounds(3, 32'h11F1_3A1F, 8'h29, 1, "weighted mix");
    endtask

    // host 1's packets between host 0's read and write, at most its weight
    static function void check_held_turn();
      int read_at;
      int write_at;
      int count;
      string order;
      order = "";
      read_at = -1;
      write_at = -1;
      foreach (model.channel_order[0][i]) begin
        order = {order, $sformatf(" %0d%s", model.channel_order[0][i] / 2, model.channel_order[0][i] % 2 ? "w" : "r")};
        if (model.channel_order[0][i] == 0)
          read_at = i;
        if (model.channel_order[0][i] == 1)
          write_at = i;
      end
      if (verbose)
        note($sformatf("channel 0 order, host and op:%s", order));
      if (read_at < 0 || write_at < read_at) begin
        fail($sformatf("channel 0: the read and the write of host 0 are not in the order%s", order));
        return;
      end
      count = 0;
      for (int i = read_at + 1; i < write_at; i++)
        if (model.channel_order[0][i] / 2 == 1)
          count++;
      if (count > 2)
        fail($sformatf("channel 0: host 1 at weight 2 took %0d packets while the write of host 0 waited (order%s)", count,
                       order));
    endfunction

    // Every host sends 40 reads to channel 2 at once, host 3 at weight 15 and the others at 1. The
    // round rule gives host 3 its 15 packets at 4-cycle spacing, but the round's first pass and the
    // change of round cost it a few cycles, so its share is about 15 in 64 and the bound 0.21.
    static task weight_share();
      int channel;
      int first;
      int last;
      int packets;
      int heavy;
      int spaced;
      int staged;
      int previous;
      real share;
      grant_t g;
      channel = 2;
      set_weights(32'h1111_F111);
      model.start_grant_log(channel);
      for (int k = 0; k < 40; k++)
        for (int h = 0; h < HOSTS; h++)
          rre_stimulus::send(h, 0, IDX_PRIVATE, 4 * (512 + k) + channel);
      wait_quiet(4000, "reads at weight 15 and 1");
      model.stop_grant_log(channel);

      // the window in which every host has a read staged
      first = -1;
      last = -1;
      for (int i = 0; i < model.grant_log[channel].size(); i++) begin
        if (model.grant_log[channel][i].ready == 8'hFF) begin
          if (first < 0)
            first = i;
          last = i;
        end else if (first >= 0) begin
          break;
        end
      end
      packets = (first < 0) ? 0 : last - first + 1;
      if (packets < 64) begin
        fail($sformatf("bench: channel %0d carried %0d reads while every host had one staged, too few to judge", channel,
                       packets));
        return;
      end

      heavy = 0;
      spaced = 0;
      staged = 0;
      previous = -1;
      for (int i = first; i <= last; i++) begin
        g = model.grant_log[channel][i];
        if (g.host != 3)
          continue;
        heavy++;
        if (previous >= 0 && g.accept + REQ_LATENCY_LIMIT <= model.grant_log[channel][previous].start + 4) begin
          staged++;
          if (g.start == model.grant_log[channel][previous].start + 4)
            spaced++;
        end
        previous = i;
      end
      share = real'(heavy) / real'(packets);
      note($sformatf("weight share: host 3 took %0d of %0d reads on channel %0d (%0.3f), %0d of %0d of them 4 cycles after its last",
                     heavy, packets, channel, share, spaced, staged));
      if (share < 0.21)
        fail($sformatf("channel %0d: host 3 at weight 15 took %0d of %0d reads (%0.3f) while every host had one staged, the round rule gives about one in four",
                       channel, heavy, packets, share));
      if (staged < 20)
        fail($sformatf("bench: host 3 had only %0d reads staged in time for its lane's next slot", staged));
      else if (4 * spaced < 3 * staged)
        fail($sformatf("channel %0d: only %0d of %0d reads of host 3 at weight 15 started 4 cycles after its previous one, with the read staged in time",
                       channel, spaced, staged));
    endtask

    // Every host streams to one channel, the writers with writes and the others with reads. Once
    // every lane holds a backlog, no lane of the round runs dry and the round leaves no cycle to fill,
    // so between two packets of the marker, a host at weight 1, every host takes exactly its weight.
    // The first such stretch is not judged, since the host after which the rounds start may still move.
    static task weighted_rounds(input int channel, input logic [31:0] weights, input logic [7:0] writers,
                                input int marker, input string what);
      int marks [$];
      int taken [HOSTS];
      int checked;
      int differing;
      bit settled;
      bit backlogged;
      string counts;
      string expected;
      string first_difference;
      set_weights(weights);
      model.start_grant_log(channel);
      for (int h = 0; h < HOSTS; h++)
        for (int k = 0; k < 6 * model.host_weight(weights, h) + 6; k++)
          rre_stimulus::send(h, writers[h], IDX_PRIVATE, 4 * (1024 + k) + channel);

      // six packets of the marker, then a weight change in mid-stream
      for (int i = 0; i < 4000 && marks.size() < 6; i++) begin
        tick();
        marks.delete();
        foreach (model.grant_log[channel][j])
          if (int'(model.grant_log[channel][j].host) == marker)
            marks.push_back(j);
      end
      model.stop_grant_log(channel);
      set_weights(32'h2121_2121);
      wait_quiet(8000, what);

      checked = 0;
      differing = 0;
      settled = 0;
      for (int m = 0; m + 1 < marks.size(); m++) begin
        backlogged = 1;
        for (int i = marks[m]; i <= marks[m + 1]; i++)
          if (model.grant_log[channel][i].ready != 8'hFF)
            backlogged = 0;
        if (!backlogged)
          continue;
        if (!settled) begin
          settled = 1;
          continue;
        end
        taken = '{default: 0};
        for (int i = marks[m] + 1; i < marks[m + 1]; i++)
          taken[model.grant_log[channel][i].host]++;
        taken[marker] = 1;
        checked++;
        counts = "";
        expected = "";
        for (int h = 0; h < HOSTS; h++) begin
          counts = {counts, $sformatf(" %0d", taken[h])};
          expected = {expected, $sformatf(" %0d", model.host_weight(weights, h))};
        end
        if (counts != expected) begin
          if (differing == 0)
            first_difference = $sformatf("between the packets of host %0d at cycles %0d and %0d, hosts 0 to 7 took%s",
                                         marker, model.grant_log[channel][marks[m]].start,
                                         model.grant_log[channel][marks[m + 1]].start, counts);
          differing++;
        end
      end
      note($sformatf("%s: %0d rounds judged on channel %0d, %0d differ from the weights", what, checked, channel,
                     differing));
      if (checked < 2)
        fail($sformatf("bench: %s: only %0d rounds with every lane backlogged", what, checked));
      else if (differing > 0)
        fail($sformatf("channel %0d: %s at WEIGHT %h: %0d of %0d rounds differ, first %s where the weights give%s",
                       channel, what, weights, differing, checked, first_difference, expected));
    endtask

    // +round_trip=N sets the memory round trip. The sign-off judges the line interval against its
    // goal, so the run fails on it only with +line_rate_check. The other options set the traffic of
    // the line rate's cases (tests/line_rate.sh); without them every host reads lines 0 to 319 and
    // the interval is measured from its 64th line to its 256th.
    //   +workload_op=read|write|mix   reads, writes, or each request a read or a write at random
    //   +workload_start=zero|host|split1|split2|random
    //                                 each host's first line: 0; h; 0 for even hosts and 1 or 2 for
    //                                 odd ones; or drawn from 0 to 1023 (address bits 7 to 6 give
    //                                 the lane on which the host starts)
    //   +workload_window=N            measure over N lines from each host's 1024th, with 512 lines
    //                                 more after them, so that the window ends in full traffic
    //   +workload_settle=N            or from its Nth
    //   +workload_start=lanes +workload_lanes=DDDDDDDD
    //                                 host h's first line is digit h (0 to 3), the lane it starts on
    //   +workload_stagger=N           host h offers its first request a random 0 to N cycles late
    //   +workload_trace               prints a line for each completed request: TRACE, host, sequence
    //                                 number, write, channel, cycles of the last host beat, of the
    //                                 first channel beat, of the first completion beat at the channel
    //                                 and of the last completion beat at the host
    static task test_workload();
      int lines;
      int first;
      int last;
      int trip;
      int window;
      int settle;
      int start [HOSTS];
      string op;
      string arrangement;
      string lanes;
      int stagger;
      int longest_trip;
      int delay [HOSTS];
      bit late [HOSTS][$];
      bit rate_check;
      bit write;
      real interval;
      real worst;
      int worst_host;
      real fitted;
      int fitted_host;
      bit done;
      realtime window_start;
      watchdog_cycles = 40000;
      lines = 320;
      first = 64;
      last = 256;
      trip = 8 * ROB_ENTRIES;
      op = "read";
      arrangement = "zero";
      void'($value$plusargs("round_trip=%d", trip));
      void'($value$plusargs("workload_op=%s", op));
      void'($value$plusargs("workload_start=%s", arrangement));
      void'($value$plusargs("workload_lanes=%s", lanes));
      stagger = 0;
      void'($value$plusargs("workload_stagger=%d", stagger));
      model.trace_on = $test$plusargs("workload_trace");
      settle = 1024;
      void'($value$plusargs("workload_settle=%d", settle));
      if ($value$plusargs("workload_window=%d", window)) begin
        if (window < 64) begin
          fail($sformatf("bench: workload window of %0d lines, at least 64 needed", window));
          return;
        end
        first = settle;
        last = first + window;
        lines = last + 512;
        watchdog_cycles = 12 * lines + 2 * trip + 40000;
      end
      if (op != "read" && op != "write" && op != "mix") begin
        fail($sformatf("bench: no workload operation named %s", op));
        return;
      end
      rate_check = $test$plusargs("line_rate_check");
      start_up();
      program_standard(IDX_PRIVATE, 8'hFF);
      set_enable(8'hFF);
      for (int c = 0; c < CHANNELS; c++)
        round_trip[c] = trip;
      for (int h = 0; h < HOSTS; h++)
        case (arrangement)
          "zero":   start[h] = 0;
          "host":   start[h] = h;
          "split1": start[h] = (h % 2 == 0) ? 0 : 1;
          "split2": start[h] = (h % 2 == 0) ? 0 : 2;
          "random": start[h] = random_range(0, 1023);
          "lanes": begin
            if (lanes.len() != HOSTS || lanes[h] < "0" || lanes[h] > "3") begin
              fail($sformatf("bench: workload lanes '%s' are not %0d digits 0 to 3", lanes, HOSTS));
              return;
            end
            start[h] = lanes[h] - "0";
          end
          default: begin
            fail($sformatf("bench: no workload arrangement named %s", arrangement));
            return;
          end
        endcase
      note($sformatf("workload: round trip %0d cycles", trip));
      note($sformatf("workload: %s, first lines %0d %0d %0d %0d %0d %0d %0d %0d, window %0d lines", op,
                     start[0], start[1], start[2], start[3], start[4], start[5], start[6], start[7], last - first));

      for (int h = 0; h < HOSTS; h++)
        delay[h] = stagger > 0 ? random_range(0, stagger) : 0;
      if (stagger > 0)
        note($sformatf("workload: hosts start %0d %0d %0d %0d %0d %0d %0d %0d cycles late", delay[0], delay[1],
                       delay[2], delay[3], delay[4], delay[5], delay[6], delay[7]));
      for (int h = 0; h < HOSTS; h++)
        for (int k = 0; k < lines; k++) begin
          write = (op == "write") || (op == "mix" && chance(50));
          if (delay[h] == 0)
            rre_stimulus::send(h, write, IDX_PRIVATE, start[h] + k);
          else
            late[h].push_back(write);
        end
      done = 0;
      window_start = 0;
      for (int i = 0; i < 20000 + 12 * lines + 2 * trip + stagger && !done; i++) begin
        for (int h = 0; h < HOSTS; h++)
          if (delay[h] > 0 && i == delay[h])
            foreach (late[h][k])
              rre_stimulus::send(h, late[h][k], IDX_PRIVATE, start[h] + k);
        tick();
        if (window_start == 0) begin
          window_start = $realtime;
          for (int h = 0; h < HOSTS; h++)
            if (model.line_done[h].size() < first + 1)
              window_start = 0;
        end
        done = 1;
        for (int h = 0; h < HOSTS; h++)
          if (model.line_done[h].size() < last + 1)
            done = 0;
      end
      if (!done) begin
        fail("workload: lines still outstanding");
        return;
      end

      worst = 0.0;
      worst_host = 0;
      for (int h = 0; h < HOSTS; h++) begin
        interval = real'(model.line_done[h][last] - model.line_done[h][first]) / real'(last - first);
        if (interval > worst) begin
          worst = interval;
          worst_host = h;
        end
      end
      note($sformatf("workload: worst host %0d over lines %0d to %0d", worst_host, first, last));
      // The completions of a busy host keep a phase that wanders by a few lines, so the interval
      // between two lines can read a few cycles over 8 x lines although the host keeps the rate.
      // The least-squares slope of completion cycle over line number does not depend on the phase
      // at the window's ends.
      fitted = 0.0;
      for (int h = 0; h < HOSTS; h++) begin
        real sum_x;
        real sum_y;
        real sum_xx;
        real sum_xy;
        real n;
        real slope;
        sum_x = 0.0;
        sum_y = 0.0;
        sum_xx = 0.0;
        sum_xy = 0.0;
        n = real'(last - first + 1);
        for (int k = first; k <= last; k++) begin
          real x;
          real y;
          x = real'(k - first);
          y = real'(model.line_done[h][k] - model.line_done[h][first]);
          sum_x += x;
          sum_y += y;
          sum_xx += x * x;
          sum_xy += x * y;
        end
        slope = (n * sum_xy - sum_x * sum_y) / (n * sum_xx - sum_x * sum_x);
        if (slope > fitted) begin
          fitted = slope;
          fitted_host = h;
        end
      end
      note($sformatf("workload: worst fitted interval %0.5f cycles, host %0d", fitted, fitted_host));
      longest_trip = 0;
      for (int h = 0; h < HOSTS; h++)
        for (int k = first; k <= last; k++)
          if (model.line_round_trip[h][k] > longest_trip)
            longest_trip = model.line_round_trip[h][k];
      note($sformatf("workload: longest round trip in the window %0d cycles", longest_trip));
      $display("FIGURE line_interval_cycles %0.2f", worst);
      note($sformatf("workload: worst interval %0.4f cycles", worst));
      $display("FIGURE workload_start_ns %0d", longint'(window_start));
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      if (rate_check && worst > 8.0)
        fail($sformatf("workload: line rate missed, host %0d completes a line every %0.2f cycles at a round trip of %0d cycles, above 8.0",
                       worst_host, worst, trip));
      wait_quiet(8000, "workload");
      model.trace_on = 0;
      for (int h = 0; h < HOSTS; h++)
        require(cover_req_stall[h] > 0, $sformatf("request stall of host %0d", h));
    endtask

  endclass

endpackage
