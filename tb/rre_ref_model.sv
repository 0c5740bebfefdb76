package rre_ref_pkg;

  import rre_tb_pkg::*;

  typedef struct packed {
    logic [31:0]      seq;
    logic [7:0]       tag;
    logic             write;
    logic [2:0]       beats;
    logic [3:0][1:0]  status;
    logic [3:0]       check_data;
    line_t            data;
    logic             normal;
    logic             either;
    logic             issued;
    logic [1:0]       channel;
    logic [33:0]      chaddr;
    logic [6:0]       entry;
    logic [63:0]      accept_cycle;
    logic [3:0]       arrived;
    logic [3:0][63:0] arrival;
    logic [3:0]       all_credits;
    logic [3:0][31:0] earlier_beats;
    logic [63:0]      channel_cycle;
  } expect_t;

  typedef struct packed {
    logic [31:0] seq;
    logic        write;
    logic [33:0] chaddr;
    line_t       data;
    logic [63:0] accept_cycle;
    logic        idle;
    logic        alone;
    logic        exact;
    logic        either;
    logic        entered;
    logic [63:0] room_cycle;
  } issue_t;

  typedef struct packed {
    logic [2:0] host;
    logic [6:0] entry;
    logic [1:0] beat;
  } path_beat_t;

  typedef struct packed {
    logic [6:0] entry;
    logic [2:0] beats;
  } order_t;

  // a packet of a logged channel, with the hosts that still had a request for the channel taken at
  // least REQ_LATENCY_LIMIT cycles before its first beat
  typedef struct packed {
    logic [2:0]  host;
    logic        write;
    logic [63:0] start;
    logic [63:0] accept;
    logic [7:0]  ready;
  } grant_t;

  // Completion path of one host, cycle by cycle. A lane that loses two beats in one cycle returns
  // the second credit in the first later cycle in which it loses none, and a bank that no express
  // or reorder head beat takes goes to the lanes in turn, from the lane after the one it served last.
  class rre_cpl_timing;

    int host = -1;
    longint done;
    path_beat_t arrival [CHANNELS][longint];
    path_beat_t channel_queue [CHANNELS][$];
    int lane_credits [CHANNELS];
    bit credit_out [CHANNELS];
    int owed [CHANNELS];
    bit to_lane_valid [CHANNELS];
    path_beat_t to_lane [CHANNELS];
    bit express_valid [CHANNELS];
    path_beat_t express [CHANNELS];
    path_beat_t lane_queue [CHANNELS][$];
    int turn [HOSTS][4];
    longint written_at [128][4];
    order_t order [$];
    int head_beat;
    longint expect_host [$];
    longint expect_credit [CHANNELS][$];
    int beats_checked;
    int credits_checked;

    // Every bank's turn is at lane 0 after a core reset. Untimed completions move it, and the next
    // grant of the bank puts it where the model knows it again.
    function void reset_turns();
      host = -1;
      for (int h = 0; h < HOSTS; h++)
        for (int b = 0; b < 4; b++)
          turn[h][b] = 0;
    endfunction

    function void start(int which, longint now);
      host = which;
      done = now - 1;
      for (int c = 0; c < CHANNELS; c++) begin
        arrival[c].delete();
        channel_queue[c].delete();
        lane_credits[c] = 8;
        credit_out[c] = 0;
        owed[c] = 0;
        to_lane_valid[c] = 0;
        express_valid[c] = 0;
        lane_queue[c].delete();
        expect_credit[c].delete();
      end
      order.delete();
      head_beat = 0;
      expect_host.delete();
      beats_checked = 0;
      credits_checked = 0;
    endfunction

    function void stop(longint now);
      advance(now - 1);
      note($sformatf("host %0d: %0d completion beats and %0d completion credits at the cycles of the completion path",
                     host, beats_checked, credits_checked));
      if (expect_host.size() != 0)
        fail($sformatf("host %0d: %0d completion beats that the completion path gives never left", host,
                       expect_host.size()));
      for (int c = 0; c < CHANNELS; c++)
        if (expect_credit[c].size() != 0)
          fail($sformatf("channel %0d: %0d completion credits that the completion path gives never came", c,
                         expect_credit[c].size()));
      host = -1;
    endfunction

    function void allocate(int entry, int beats);
      order.push_back({7'(entry), 3'(beats)});
      for (int b = 0; b < 4; b++)
        written_at[entry][b] = -1;
    endfunction

    function void taken(int channel, int from_host, int entry, int beat, longint now);
      if (from_host != host) begin
        for (int b = 0; b < 4; b++)
          turn[from_host][b] = -1;
        if (host >= 0)
          fail($sformatf("bench: completion for host %0d on channel %0d while host %0d is timed", from_host, channel,
                         host));
        return;
      end
      arrival[channel][now] = {3'(from_host), 7'(entry), 2'(beat)};
    endfunction

    function void step(longint c);
      path_beat_t head;
      path_beat_t next_lane [CHANNELS];
      bit next_lane_valid [CHANNELS];
      bit bank_used [4];
      bit popped [CHANNELS];
      bit next_express_valid [CHANNELS];
      int head_row;
      int winner;
      int asking;
      int l;

      // channel completion queues and the top's lane credits
      for (int ch = 0; ch < CHANNELS; ch++) begin
        bit send;
        send = 0;
        next_lane_valid[ch] = 0;
        next_lane[ch] = '0;
        if (arrival[ch].exists(c)) begin
          channel_queue[ch].push_back(arrival[ch][c]);
          arrival[ch].delete(c);
        end
        if (channel_queue[ch].size() > 0) begin
          head = channel_queue[ch][0];
          if (lane_credits[ch] != 0) begin
            send = 1;
            void'(channel_queue[ch].pop_front());
            next_lane[ch] = head;
            next_lane_valid[ch] = 1;
            expect_credit[ch].push_back(c + 2);
          end
        end
        lane_credits[ch] = lane_credits[ch] - int'(send) + int'(credit_out[ch]);
      end

      // bank writes
      head_row = (order.size() > 0) ? int'(order[0].entry) : -1;
      for (int b = 0; b < 4; b++)
        bank_used[b] = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        popped[lane] = 0;
        if (express_valid[lane]) begin
          bank_used[express[lane].beat] = 1;
          written_at[express[lane].entry][express[lane].beat] = c;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (bank_used[b])
          continue;
        winner = -1;
        asking = 0;
        for (int lane = 0; lane < CHANNELS; lane++) begin
          if (lane_queue[lane].size() > 0 && int'(lane_queue[lane][0].beat) == b) begin
            asking++;
            if (winner < 0 && int'(lane_queue[lane][0].entry) == head_row)
              winner = lane;
          end
        end
        if (winner < 0 && asking > 1 && turn[host][b] < 0)
          fail($sformatf("bench: lanes of host %0d meet at bank %0d before the model knows its turn", host, b));
        for (int d = 0; d < CHANNELS; d++) begin
          l = ((turn[host][b] < 0 ? 0 : turn[host][b]) + d) % CHANNELS;
          if (winner < 0 && lane_queue[l].size() > 0 && int'(lane_queue[l][0].beat) == b)
            winner = l;
        end
        if (winner >= 0) begin
          head = lane_queue[winner].pop_front();
          written_at[head.entry][head.beat] = c;
          popped[winner] = 1;
          turn[host][b] = (winner + 1) % CHANNELS;
        end
      end

      // lane credits back to the top
      for (int lane = 0; lane < CHANNELS; lane++) begin
        credit_out[lane] = popped[lane] || express_valid[lane] || owed[lane] != 0;
        if (popped[lane] && express_valid[lane])
          owed[lane]++;
        else if (!popped[lane] && !express_valid[lane] && owed[lane] != 0)
          owed[lane]--;
      end

      // arrivals at the lanes
      for (int lane = 0; lane < CHANNELS; lane++) begin
        next_express_valid[lane] = 0;
        if (to_lane_valid[lane]) begin
          if (int'(to_lane[lane].entry) == head_row) begin
            next_express_valid[lane] = 1;
            express[lane] = to_lane[lane];
          end else begin
            lane_queue[lane].push_back(to_lane[lane]);
          end
        end
        express_valid[lane] = next_express_valid[lane];
        to_lane_valid[lane] = next_lane_valid[lane];
        to_lane[lane] = next_lane[lane];
      end

      // in-order issue
      if (order.size() > 0) begin
        if (written_at[order[0].entry][head_beat] >= 0 && written_at[order[0].entry][head_beat] < c) begin
          expect_host.push_back(c + 4);
          head_beat++;
          if (head_beat == int'(order[0].beats)) begin
            void'(order.pop_front());
            head_beat = 0;
          end
        end
      end
    endfunction

    function void advance(longint limit);
      while (done < limit) begin
        done++;
        step(done);
      end
    endfunction

    // every cycle: what the path gives before this cycle must have been seen
    function void tick(longint now);
      if (host < 0)
        return;
      advance(now - 1);
      if (expect_host.size() > 0 && expect_host[0] < now) begin
        fail($sformatf("host %0d: no completion beat at cycle %0d, where the completion path gives one", host,
                       expect_host[0]));
        void'(expect_host.pop_front());
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (expect_credit[c].size() > 0 && expect_credit[c][0] < now) begin
          fail($sformatf("channel %0d: no completion credit at cycle %0d, where the completion path gives one", c,
                         expect_credit[c][0]));
          void'(expect_credit[c].pop_front());
        end
      end
    endfunction

    function void host_beat(int which, int seq, int beat, longint now);
      if (which != host)
        return;
      advance(now - 1);
      beats_checked++;
      if (expect_host.size() == 0 || expect_host[0] != now) begin
        fail($sformatf("host %0d: beat %0d of request %0d left at cycle %0d, the completion path gives %s", host, beat, seq,
                       now, expect_host.size() == 0 ? "no beat yet" : $sformatf("cycle %0d", expect_host[0])));
        return;
      end
      void'(expect_host.pop_front());
    endfunction

    function void credit(int channel, longint now);
      if (host < 0)
        return;
      advance(now - 1);
      if (expect_credit[channel].size() == 0 || expect_credit[channel][0] != now) begin
        fail($sformatf("channel %0d: completion credit at cycle %0d, the completion path gives %s", channel, now,
                       expect_credit[channel].size() == 0 ? "none" : $sformatf("cycle %0d", expect_credit[channel][0])));
        return;
      end
      void'(expect_credit[channel].pop_front());
      credits_checked++;
    endfunction

  endclass

  class rre_ref_model;

    // configuration as software set it
    logic [63:0] table_data [HOSTS][256];
    bit table_known [HOSTS][256];
    logic [7:0] host_enable;
    logic [7:0] enable_uncertain;
    logic [31:0] weight;
    logic [31:0] weight_before;

    // pool memory as the hosts wrote it
    line_t image [logic [27:0]];
    bit image_unknown [logic [27:0]];

    // traffic in flight
    expect_t completions [HOSTS][$];
    issue_t issues [HOSTS][CHANNELS][$];
    int beat_index [HOSTS];
    int unsigned next_seq [HOSTS];
    int unsigned taken_since_reset [HOSTS];
    bit entry_busy [HOSTS][128];
    int unsigned entry_seq [HOSTS][128];

    // figures
    longint ready_low_cycle [HOSTS];
    int req_latency_max;
    int req_latency_samples;
    int cpl_latency_max;
    int cpl_latency_samples;
    int cpl_queued_max;
    int cpl_queued_samples;
    // completion beats of each host and channel taken from the channel, and those that left the host port
    longint channel_beats_sent [HOSTS][CHANNELS];
    longint host_beats_left [HOSTS][CHANNELS];
    longint left_cycle [HOSTS][CHANNELS][longint];
    longint last_issue_cycle [CHANNELS];
    longint host_issue_cycle [HOSTS][CHANNELS];
    // the clock edge at which the partner reported the issue, which for a write is a few cycles
    // after its first beat (host_issue_cycle)
    longint host_issue_reported [HOSTS][CHANNELS];
    // the first cycle in which the host's oldest outstanding request was the head
    longint head_since [HOSTS];
    int run_host [CHANNELS];
    int run_length [CHANNELS];
    int raw_run [CHANNELS];
    int longest_run [CHANNELS][HOSTS];
    longint line_done [HOSTS][$];
    // round trip of each completed line at its channel, from the partner taking the request's last
    // beat (the first beat's cycle, and three more for a write) to the first completion beat
    int line_round_trip [HOSTS][$];
    // when set, a TRACE line for each completed request: host, sequence, write, channel, cycles of
    // the last host beat, the first channel beat, the first completion beat at the channel and the
    // last completion beat at the host
    bit trace_on;
    longint completed [HOSTS];
    int issued [HOSTS];
    int last_latency [HOSTS];
    // host and op of the latest packets of each channel, as 2 x host + op
    int channel_order [CHANNELS][$];
    bit grant_logging [CHANNELS];
    grant_t grant_log [CHANNELS][$];
    // latency of each host's latest packet on each channel, and whether it met an idle lane and channel
    int channel_latency [HOSTS][CHANNELS];
    bit channel_latency_idle [HOSTS][CHANNELS];
    rre_cpl_timing timing;

    function new();
      req_latency_max = -1;
      cpl_latency_max = -1;
      cpl_queued_max = -1;
      req_latency_samples = 0;
      cpl_latency_samples = 0;
      cpl_queued_samples = 0;
      timing = new();
      for (int h = 0; h < HOSTS; h++) begin
        for (int i = 0; i < 256; i++)
          table_known[h][i] = 0;
        next_seq[h] = 0;
        completed[h] = 0;
        issued[h] = 0;
        last_latency[h] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        raw_run[c] = 0;
        grant_logging[c] = 0;
        for (int h = 0; h < HOSTS; h++)
          longest_run[c][h] = 0;
      end
      core_reset();
    endfunction

    // core reset: traffic is lost, tables and memory stay
    function void core_reset();
      expect_t e;
      for (int h = 0; h < HOSTS; h++) begin
        for (int i = 0; i < completions[h].size(); i++) begin
          e = completions[h][i];
          if (e.write && e.normal)
            image_unknown[e.chaddr[33:6]] = 1;
        end
        completions[h].delete();
        for (int c = 0; c < CHANNELS; c++) begin
          issues[h][c].delete();
          host_issue_cycle[h][c] = 0;
          host_issue_reported[h][c] = -1;
          channel_beats_sent[h][c] = 0;
          host_beats_left[h][c] = 0;
          left_cycle[h][c].delete();
          channel_latency[h][c] = -1;
          channel_latency_idle[h][c] = 0;
        end
        beat_index[h] = 0;
        head_since[h] = 0;
        taken_since_reset[h] = 0;
        for (int i = 0; i < 128; i++)
          entry_busy[h][i] = 0;
        ready_low_cycle[h] = cycle;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        last_issue_cycle[c] = 0;
        run_host[c] = -1;
        run_length[c] = 0;
      end
      if (timing != null)
        timing.reset_turns();
      host_enable = 8'h00;
      enable_uncertain = 8'h00;
      weight = 32'h1111_1111;
      weight_before = weight;
    endfunction

    function void table_write(int host, int index, logic [63:0] value);
      table_data[host][index] = value;
      table_known[host][index] = 1;
    endfunction

    function void set_weight(logic [31:0] value);
      weight_before = weight;
      weight = value;
    endfunction

    function int host_weight(logic [31:0] value, int host);
      int w;
      w = int'(value[4*host +: 4]);
      return (w == 0) ? 1 : w;
    endfunction

    // no earlier request of the host waits for a channel, and reorder entries are free
    // a request that the partner reports at this clock edge still counts, whichever process reports first
    function bit host_idle(int host, longint now);
      for (int c = 0; c < CHANNELS; c++)
        if (issues[host][c].size() != 0 || host_issue_reported[host][c] == now)
          return 0;
      return completions[host].size() < ROB_ENTRIES - 2;
    endfunction

    // reorder entries, header entries and the lane's header credits all had room when it was taken
    function bit host_room(int host, int channel);
      int waiting;
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++)
        waiting += issues[host][c].size();
      return completions[host].size() < ROB_ENTRIES - 2 && waiting < 30 && issues[host][channel].size() < 14;
    endfunction

    function bit channel_idle(int channel, longint now);
      for (int g = 0; g < HOSTS; g++)
        if (issues[g][channel].size() != 0)
          return 0;
      if (request_credits_at(channel, now) != CH_REQ_CREDITS)
        return 0;
      if (last_issue_cycle[channel] + 8 > now)
        return 0;
      return 1;
    endfunction

    // a packet taken whole at the host port, at the cycle of its last beat
    function void host_request(int host, host_packet_t packet, longint now);
      expect_t e;
      issue_t r;
      logic [63:0] entry;
      logic [33:0] chaddr;
      logic [27:0] line;
      bit framing;
      bit permitted;
      bit enabled;
      int index;
      int channel;
      int row;

      e = '0;
      e.seq = next_seq[host];
      next_seq[host]++;
      row = int'(taken_since_reset[host] % ROB_ENTRIES);
      taken_since_reset[host]++;
      e.tag = packet.tag;
      e.write = packet.write;
      e.accept_cycle = now;
      framing = packet.write ? (packet.last == 5'b10000) : packet.last[0];
      index = int'(packet.addr[33:26]);
      channel = int'(packet.addr[7:6]);
      e.channel = 2'(channel);
      entry = table_data[host][index];
      enabled = host_enable[host] || enable_uncertain[host];
      if (framing && enabled && !table_known[host][index])
        fail($sformatf("bench: host %0d used table entry %0d before it was programmed", host, index));
      permitted = framing && enabled && entry[10] && (packet.write ? entry[9] : entry[8]);
      cover_op[host][channel][packet.write]++;

      if (host == timing.host)
        timing.allocate(row, permitted && !packet.write ? 4 : 1);

      if (!permitted) begin
        e.beats = 1;
        e.status[0] = STATUS_ACCESS;
        e.check_data = 4'b0001;
        if (completions[host].size() == 0)
          head_since[host] = now;
        completions[host].push_back(e);
        return;
      end

      chaddr = {entry[7:0], packet.addr[25:6], 6'b0};
      line = chaddr[33:6];
      e.normal = 1;
      e.chaddr = chaddr;
      e.either = enable_uncertain[host];
      if (e.either && packet.write)
        fail($sformatf("bench: host %0d wrote while its enable was changing", host));
      r = '0;
      r.seq = e.seq;
      r.write = packet.write;
      r.chaddr = chaddr;
      r.data = packet.write ? packet.data : '0;
      r.accept_cycle = now;
      r.either = e.either;
      r.idle = channel_idle(channel, now) && host_room(host, channel);
      r.alone = host_idle(host, now);
      // Of requests for one channel taken in the same cycle, the arbiter chooses which goes first,
      // and the simulator the order in which the host agents report them, so none counts as idle.
      for (int g = 0; g < HOSTS; g++) begin
        for (int i = 0; i < issues[g][channel].size(); i++) begin
          if (issues[g][channel][i].accept_cycle == now) begin
            issue_t same;
            same = issues[g][channel][i];
            same.idle = 0;
            issues[g][channel][i] = same;
            r.idle = 0;
          end
        end
      end
      r.exact = !table_access_busy && table_access_end + 16 < now;
      r.entered = host_room(host, channel);
      r.room_cycle = now;
      issues[host][channel].push_back(r);

      if (packet.write) begin
        e.beats = 1;
        e.check_data = 4'b0001;
        if (memory_fails(chaddr, 0, 1)) begin
          e.status[0] = STATUS_MEMORY;
        end else begin
          image[line] = packet.data;
          if (image_unknown.exists(line))
            image_unknown.delete(line);
        end
      end else begin
        e.beats = 4;
        for (int b = 0; b < 4; b++) begin
          if (memory_fails(chaddr, b, 0)) begin
            e.status[b] = STATUS_MEMORY;
            e.check_data[b] = 1;
          end else begin
            // an if, not ?:, because one simulator reads the missing key first and then finds it
            if (image.exists(line))
              e.data[b] = image[line][b];
            else
              e.data[b] = fill_pattern(line, b);
            e.check_data[b] = !image_unknown.exists(line);
          end
        end
      end
      if (verbose)
        note($sformatf("host %0d request %0d tag %h %s %h to channel %0d at %h, first beat %h", host, e.seq, e.tag,
                       packet.write ? "write" : "read", packet.addr, channel, chaddr, e.data[0]));
      if (completions[host].size() == 0)
        head_since[host] = now;
      completions[host].push_back(e);
    endfunction

    // a whole packet seen on a channel, at the cycle of its first beat
    function void channel_request(int channel, int host, int entry, bit write, logic [33:0] addr, line_t data, longint now);
      issue_t r;
      expect_t e;
      int found;
      int latency;

      found = -1;
      for (int i = 0; i < issues[host][channel].size(); i++) begin
        if (issues[host][channel][i].chaddr == addr && issues[host][channel][i].write == write) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("channel %0d: %s of host %0d entry %0d at %h matches no request taken at the host port",
                       channel, write ? "write" : "read", host, entry, addr));
        return;
      end
      r = issues[host][channel][found];
      issues[host][channel].delete(found);
      if (verbose)
        note($sformatf("channel %0d takes request %0d of host %0d as entry %0d", channel, r.seq, host, entry));
      if (write && data != r.data)
        fail($sformatf("channel %0d: write data of host %0d at %h differs from the host's", channel, host, addr));
      if (entry >= ROB_ENTRIES) begin
        fail($sformatf("channel %0d: host %0d entry %0d is beyond the reorder buffer", channel, host, entry));
        return;
      end
      if (entry_busy[host][entry])
        fail($sformatf("channel %0d: host %0d entry %0d is used again by request %0d (taken at cycle %0d) while request %0d holds it",
                       channel, host, entry, r.seq, r.accept_cycle, entry_seq[host][entry]));
      entry_busy[host][entry] = 1;
      entry_seq[host][entry] = r.seq;
      for (int i = 0; i < completions[host].size(); i++) begin
        if (completions[host][i].seq == r.seq) begin
          e = completions[host][i];
          e.issued = 1;
          e.entry = 7'(entry);
          e.channel_cycle = now;
          completions[host][i] = e;
          break;
        end
      end

      issued[host]++;
      channel_order[channel].push_back(2 * host + int'(write));
      if (channel_order[channel].size() > 64)
        void'(channel_order[channel].pop_front());
      last_latency[host] = int'(now - r.accept_cycle);
      channel_latency[host][channel] = last_latency[host];
      channel_latency_idle[host][channel] = 0;
      if (grant_logging[channel])
        log_grant(channel, host, write, now, r.accept_cycle);
      // A request on an idle lane and channel is held to the limit whatever its host's other lanes
      // hold, and to the design's exact path only when its host has nothing else waiting.
      if (r.idle && last_issue_cycle[channel] < r.accept_cycle) begin
        latency = int'(now - r.accept_cycle);
        channel_latency_idle[host][channel] = 1;
        if (latency > REQ_LATENCY_LIMIT)
          fail($sformatf("request %0d of host %0d taken at cycle %0d reached idle channel %0d at cycle %0d, above the limit of %0d",
                         r.seq, host, r.accept_cycle, channel, now, REQ_LATENCY_LIMIT));
        else if (latency != REQ_LATENCY_DESIGN && r.exact && r.alone)
          fail($sformatf("request %0d of host %0d taken at cycle %0d reached idle channel %0d after %0d cycles, the design's path has %0d",
                         r.seq, host, r.accept_cycle, channel, latency, REQ_LATENCY_DESIGN));
        req_latency_samples++;
        if (latency > req_latency_max)
          req_latency_max = latency;
      end
      check_turn(channel, host);
      last_issue_cycle[channel] = now;
      host_issue_cycle[host][channel] = now;
      host_issue_reported[host][channel] = cycle;
    endfunction

    function void start_grant_log(int channel);
      grant_log[channel].delete();
      grant_logging[channel] = 1;
    endfunction

    function void stop_grant_log(int channel);
      grant_logging[channel] = 0;
    endfunction

    function void log_grant(int channel, int host, bit write, longint now, longint accept);
      grant_t g;
      g.host = 3'(host);
      g.write = write;
      g.start = now;
      g.accept = accept;
      g.ready = '0;
      for (int h = 0; h < HOSTS; h++)
        foreach (issues[h][channel][i])
          if (issues[h][channel][i].accept_cycle + REQ_LATENCY_LIMIT <= now)
            g.ready[h] = 1;
      grant_log[channel].push_back(g);
    endfunction

    // no host takes more than its weight of packets in a row while another waits
    function void check_turn(int channel, int host);
      longint previous;
      int waiting;
      int limit;

      previous = last_issue_cycle[channel];
      waiting = -1;
      for (int g = 0; g < HOSTS; g++) begin
        if (g == host || issues[g][channel].size() == 0)
          continue;
        if (issues[g][channel][0].either || !issues[g][channel][0].entered)
          continue;
        if (issues[g][channel][0].accept_cycle + 24 < previous && issues[g][channel][0].room_cycle + 24 < previous &&
            host_issue_cycle[g][channel] + 24 < previous)
          waiting = g;
      end
      if (run_host[channel] == host && waiting >= 0)
        run_length[channel]++;
      else
        run_length[channel] = 1;
      raw_run[channel] = (run_host[channel] == host) ? raw_run[channel] + 1 : 1;
      if (raw_run[channel] > longest_run[channel][host])
        longest_run[channel][host] = raw_run[channel];
      run_host[channel] = host;
      limit = host_weight(weight, host);
      if (host_weight(weight_before, host) > limit)
        limit = host_weight(weight_before, host);
      if (run_length[channel] > limit)
        fail($sformatf("channel %0d: host %0d took %0d packets in a row at weight %0d while host %0d waited",
                       channel, host, run_length[channel], limit, waiting));
    endfunction

    // an idle cycle of a channel with credits to spare must not find a packet that could go
    function void channel_gap(int channel, longint now);
      for (int g = 0; g < HOSTS; g++) begin
        if (issues[g][channel].size() == 0 || issues[g][channel][0].either || !issues[g][channel][0].entered)
          continue;
        if (issues[g][channel][0].accept_cycle + 24 <= now && issues[g][channel][0].room_cycle + 24 <= now &&
            host_issue_cycle[g][channel] + 16 <= now) begin
          fail($sformatf("channel %0d: idle at cycle %0d while request %0d of host %0d has waited since cycle %0d",
                         channel, now, issues[g][channel][0].seq, g, issues[g][channel][0].accept_cycle));
          return;
        end
      end
    endfunction

    function void clear_runs();
      for (int c = 0; c < CHANNELS; c++)
        for (int h = 0; h < HOSTS; h++)
          longest_run[c][h] = 0;
    endfunction

    // a completion beat that the memory partner puts on a channel, at the cycle the RRE takes it; the
    // entry may be used again once the channel owes nothing more for it
    function void channel_beat(int host, int channel, int entry, int beat, bit last, bit all_credits, longint now);
      expect_t e;
      longint earlier;
      if (!entry_busy[host][entry]) begin
        fail($sformatf("bench: completion for host %0d entry %0d, which is not outstanding", host, entry));
        return;
      end
      if (last)
        entry_busy[host][entry] = 0;
      timing.taken(channel, host, entry, beat, now);
      earlier = channel_beats_sent[host][channel];
      channel_beats_sent[host][channel]++;
      // The arrival is noted in the request wherever it waits, and host_beat samples it only if the
      // request was the head by then (head_since). Noting it only in the head, as the partner
      // reports it, made the samples depend on whether the simulator ran the partner's or the
      // host's process first when the head left in the same clock edge.
      for (int i = 0; i < completions[host].size(); i++) begin
        if (completions[host][i].seq == entry_seq[host][entry]) begin
          e = completions[host][i];
          e.arrived[beat] = 1;
          e.arrival[beat] = now;
          e.all_credits[beat] = all_credits;
          e.earlier_beats[beat] = 32'(earlier);
          completions[host][i] = e;
          break;
        end
      end
    endfunction

    function void note_cpl_ready(int host, bit ready, longint now);
      if (!ready)
        ready_low_cycle[host] = now;
    endfunction

    function void host_beat(int host, beat_t data, logic [7:0] tag, logic [1:0] status, bit last, longint now);
      expect_t e;
      int b;
      int latency;
      longint earlier;
      bit idle;

      cover_status[host][status]++;
      if (completions[host].size() == 0) begin
        fail($sformatf("host %0d: completion beat (tag %h, status %0d) with no request outstanding", host, tag, status));
        return;
      end
      e = completions[host][0];
      b = beat_index[host];
      timing.host_beat(host, int'(e.seq), b, now);

      // a read that met an enable change may have been refused
      if (e.either && b == 0 && status == STATUS_ACCESS) begin
        if (e.issued)
          fail($sformatf("host %0d: request %0d completed with an access error after it reached a channel", host, e.seq));
        for (int i = 0; i < issues[host][e.channel].size(); i++) begin
          if (issues[host][e.channel][i].seq == e.seq) begin
            issues[host][e.channel].delete(i);
            break;
          end
        end
        e.normal = 0;
        e.beats = 1;
        e.status = '0;
        e.status[0] = STATUS_ACCESS;
        e.check_data = 4'b0001;
        e.data = '0;
        completions[host][0] = e;
      end

      if (tag !== e.tag)
        fail($sformatf("host %0d: request %0d beat %0d has tag %h, expected %h", host, e.seq, b, tag, e.tag));
      if (status !== e.status[b])
        fail($sformatf("host %0d: request %0d (tag %h) beat %0d has status %0d, expected %0d",
                       host, e.seq, e.tag, b, status, e.status[b]));
      if (last !== (b == e.beats - 1))
        fail($sformatf("host %0d: request %0d (tag %h) beat %0d has last %0d, expected %0d beats",
                       host, e.seq, e.tag, b, last, e.beats));
      if (e.check_data[b] && data !== e.data[b])
        fail($sformatf("host %0d: request %0d (tag %h) beat %0d data %h, expected %h",
                       host, e.seq, e.tag, b, data, e.data[b]));
      if (e.normal && !e.issued)
        fail($sformatf("host %0d: request %0d (tag %h) completed before it reached its channel", host, e.seq, e.tag));

      if (e.arrived[b] && e.arrival[b] >= head_since[host] && ready_low_cycle[host] < e.arrival[b]) begin
        latency = int'(now - e.arrival[b]);
        cpl_queued_samples++;
        if (latency > cpl_queued_max)
          cpl_queued_max = latency;
        // idle path: all channel credits home, and every earlier beat of the channel for this host had left
        earlier = e.earlier_beats[b];
        idle = e.all_credits[b];
        if (idle && earlier > 0) begin
          if (host_beats_left[host][e.channel] < earlier)
            idle = 0;
          else if (left_cycle[host][e.channel][earlier] >= e.arrival[b])
            idle = 0;
        end
        if (idle) begin
          if (latency > CPL_LATENCY_LIMIT)
            fail($sformatf("host %0d: beat %0d of request %0d taken from idle channel %0d at cycle %0d left at cycle %0d, above the limit of %0d",
                           host, b, e.seq, e.channel, e.arrival[b], now, CPL_LATENCY_LIMIT));
          cpl_latency_samples++;
          if (latency > cpl_latency_max)
            cpl_latency_max = latency;
        end
      end

      if (e.normal) begin
        host_beats_left[host][e.channel]++;
        left_cycle[host][e.channel][host_beats_left[host][e.channel]] = now;
      end

      beat_index[host]++;
      if (b >= e.beats - 1) begin
        void'(completions[host].pop_front());
        head_since[host] = now + 1;
        beat_index[host] = 0;
        completed[host]++;
        line_done[host].push_back(now);
        line_round_trip[host].push_back(int'(e.arrival[0] - e.channel_cycle) - (e.write ? 3 : 0));
        if (trace_on)
          $display("TRACE %0d %0d %0d %0d %0d %0d %0d %0d", host, e.seq, e.write, e.channel, e.accept_cycle,
                    e.channel_cycle, e.arrival[0], now);
        note_room(host, now);
      end
    endfunction

    // A request taken while its host had no room (host_room) waits in the RRE for a reorder entry.
    // It counts as ready for its channel, in the arbitration checks, once earlier completions have
    // left and the host has room for it, from that cycle on.
    function void note_room(int host, longint now);
      int waiting;
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++)
        waiting += issues[host][c].size();
      if (waiting >= 30)
        return;
      for (int c = 0; c < CHANNELS; c++) begin
        if (issues[host][c].size() >= 14)
          continue;
        for (int i = 0; i < issues[host][c].size(); i++) begin
          issue_t r;
          r = issues[host][c][i];
          if (r.entered)
            continue;
          for (int k = 0; k < completions[host].size() && k < ROB_ENTRIES - 2; k++) begin
            if (completions[host][k].seq == r.seq) begin
              r.entered = 1;
              r.room_cycle = now;
              issues[host][c][i] = r;
              break;
            end
          end
        end
      end
    endfunction

    // every request takes the next reorder entry in turn
    function int next_entry(int host);
      return int'(taken_since_reset[host] % ROB_ENTRIES);
    endfunction

    function int outstanding(int host);
      return completions[host].size();
    endfunction

    function int total_outstanding();
      int n;
      n = 0;
      for (int h = 0; h < HOSTS; h++)
        n += completions[h].size();
      return n;
    endfunction

    function int unissued(int host, int channel);
      return issues[host][channel].size();
    endfunction

    function void report_outstanding();
      expect_t e;
      for (int h = 0; h < HOSTS; h++) begin
        if (completions[h].size() == 0)
          continue;
        e = completions[h][0];
        $display("  host %0d: %0d outstanding, oldest request %0d tag %h %s channel %0d issued %0d entry %0d",
                 h, completions[h].size(), e.seq, e.tag, e.write ? "write" : "read", e.channel, e.issued, e.entry);
      end
    endfunction

  endclass

  rre_ref_model model;

endpackage
