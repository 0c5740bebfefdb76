package rre_tb_pkg;

  localparam int HOSTS = 8;
  localparam int CHANNELS = 4;
  localparam int ROB_ENTRIES = rre_pkg::ROB_ENTRIES;
  localparam int CH_REQ_CREDITS = 16;
  localparam int CH_CPL_CREDITS = 8;
  localparam int CORE_RESET_STRETCH = 64;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int REQ_LATENCY_LIMIT = 10;
  localparam int REQ_LATENCY_DESIGN = 9;
  localparam int CPL_LATENCY_LIMIT = 7;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_HOST_ENABLE = 12'h004;
  localparam logic [11:0] REG_HOST_FATAL = 12'h008;
  localparam logic [11:0] REG_WEIGHT = 12'h00C;
  localparam logic [11:0] REG_TBL_INDEX = 12'h010;
  localparam logic [11:0] REG_TBL_DATA_LO = 12'h014;
  localparam logic [11:0] REG_TBL_DATA_HI = 12'h018;
  localparam logic [11:0] REG_TBL_READ_LO = 12'h01C;
  localparam logic [11:0] REG_TBL_READ_HI = 12'h020;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ACCESS = 2'd1;
  localparam logic [1:0] STATUS_PARITY = 2'd2;
  localparam logic [1:0] STATUS_MEMORY = 2'd3;

  // pool segment whose accesses the memory partner fails
  localparam logic [7:0] FAILING_SEGMENT = 8'hEE;

  // table entries that every run programs the same way
  localparam int IDX_PRIVATE = 0;
  localparam int IDX_SHARED = 1;
  localparam int IDX_SECOND = 2;
  localparam int IDX_INVALID = 3;
  localparam int IDX_READ_ONLY = 4;
  localparam int IDX_WRITE_ONLY = 5;
  localparam int IDX_NO_ACCESS = 6;
  localparam int IDX_FAILING = 7;

  typedef logic [127:0] beat_t;
  typedef logic [3:0][127:0] line_t;

  typedef struct packed {
    logic        write;
    logic [33:0] addr;
    logic [7:0]  tag;
    logic [4:0]  last;
    beat_t       header;
    line_t       data;
  } host_packet_t;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } apb_command_t;

  typedef struct {
    logic [31:0] rdata;
    logic        error;
    logic        cut;
    logic [31:0] waits;
    realtime     started;
    realtime     finished;
  } apb_result_t;

  // run state
  string test_name = "basic";
  int seed = 1;
  real period_ns = 1.0;
  longint watchdog_cycles = 100000;
  bit finishing = 0;
  logic core_reset_n = 1'b0;
  logic apb_reset_n = 1'b0;
  event clock_tick;
  event apb_tick;
  longint cycle = 0;
  int errors = 0;
  int error_limit = 12;
  bit verbose = 0;
  bit stop_request = 0;

  // host agent controls
  host_packet_t tx_queue [HOSTS][$];
  int cpl_ready_pct [HOSTS] = '{default: 0};
  int req_gap_pct [HOSTS] = '{default: 0};
  longint req_beats_taken [HOSTS] = '{default: 0};
  longint packets_queued [HOSTS] = '{default: 0};
  longint packets_taken [HOSTS] = '{default: 0};

  // a host agent stops here in its next write, for a reset to cut the packet
  int cut_after_beats [HOSTS] = '{default: 0};
  event host_cut;

  // transfers for the APB agent, served in order
  apb_command_t apb_commands [$];
  apb_result_t apb_results [$];
  int apb_posted = 0;
  int apb_served = 0;
  // a table access in the core delays a lookup, so requests near one are not held to the exact latency
  bit table_access_busy = 0;
  longint table_access_end = 0;

  // memory partner controls
  int round_trip [CHANNELS] = '{default: 0};
  int take_interval [CHANNELS] = '{default: 0};
  int take_stall_pct [CHANNELS] = '{default: 0};
  bit take_pause [CHANNELS] = '{default: 0};
  bit hold_cpl [CHANNELS] = '{default: 0};
  bit interleave_cpl [CHANNELS] = '{default: 0};
  int cpl_gap [CHANNELS] = '{default: 0};
  bit hold_entry [HOSTS][128] = '{default: '{default: 0}};

  // memory partner state
  int req_credits [CHANNELS] = '{default: 0};
  int cpl_credits [CHANNELS] = '{default: 0};
  int partner_pending [CHANNELS] = '{default: 0};
  // the request credits as the cycle began, for readers in other processes of the same clock edge,
  // which the simulator may run before or after the partner's (request_credits_at)
  int req_credits_before [CHANNELS] = '{default: 0};
  longint req_credits_cycle [CHANNELS] = '{default: -1};
  longint channel_req_beats [CHANNELS] = '{default: 0};
  longint channel_cpl_beats [CHANNELS] = '{default: 0};

  // functional coverage
  longint cover_status [HOSTS][4];
  longint cover_op [HOSTS][CHANNELS][2];
  longint cover_req_stall [HOSTS] = '{default: 0};
  longint cover_cpl_stall [HOSTS] = '{default: 0};
  longint cover_credit_stall [CHANNELS] = '{default: 0};
  longint cover_cpl_credit_stall [CHANNELS] = '{default: 0};
  longint cover_interleave [CHANNELS] = '{default: 0};
  longint cover_apb_wait = 0;
  longint cover_apb_error = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit)
      stop_request = 1;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // xorshift generators. The test sequence draws from random_state (random32 and the functions
  // built on it), and each process of an agent that draws in the same time step as others has a
  // stream of its own (stream_start), since the language leaves the order of those processes to
  // the simulator: with one shared state the draws reached other agents in another order on each
  // design that the simulator built, and a seed gave the RTL and a netlist different traffic.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  int unsigned run_seed = 0;
  bit run_seeded = 0;

  function automatic logic [31:0] step32(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 64'h1;
    repeat (4) void'(random32());
    run_seed = seed;
    run_seeded = 1;
  endfunction

  function automatic logic [31:0] random32();
    return step32(random_state);
  endfunction

  // the start of an agent's stream; streams differ by number, and none may start before the seed
  function automatic logic [63:0] stream_start(int unsigned stream);
    logic [63:0] state;
    if (!run_seeded)
      fail($sformatf("random stream %0d drawn before the run's seed was set", stream));
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, run_seed} ^ ({32'h0, run_seed} << 29)
          ^ (64'(stream) * 64'hD1B5_4A32_D192_ED03);
    if (state == 0)
      state = 64'h1;
    repeat (4) void'(step32(state));
    return state;
  endfunction

  function automatic bit stream_chance(inout logic [63:0] state, input int percent);
    if (percent <= 0)
      return 0;
    if (percent >= 100)
      return 1;
    return (step32(state) % 100) < percent;
  endfunction

  function automatic beat_t stream_beat(inout logic [63:0] state);
    logic [31:0] w0, w1, w2, w3;
    w0 = step32(state);
    w1 = step32(state);
    w2 = step32(state);
    w3 = step32(state);
    return {w0, w1, w2, w3};
  endfunction

  function automatic int request_credits_at(int channel, longint now);
    return (req_credits_cycle[channel] == now) ? req_credits_before[channel] : req_credits[channel];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0)
      return 0;
    if (percent >= 100)
      return 1;
    return (random32() % 100) < percent;
  endfunction

  function automatic beat_t random_beat();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // line contents before any write
  function automatic beat_t fill_pattern(logic [27:0] line, int beat);
    logic [31:0] word;
    word = {line, 4'(beat)};
    return {word * 32'h9E37_79B1, ~word, word ^ 32'hA5A5_5A5A, word};
  endfunction

  function automatic bit memory_fails(logic [33:0] addr, int beat, bit write);
    if (addr[33:26] != FAILING_SEGMENT)
      return 0;
    if (write)
      return 1;
    return beat == int'(addr[9:8]);
  endfunction

  function automatic logic [1:0] memory_fail_status(logic [33:0] addr);
    return 2'(1 + addr[11:10] % 3);
  endfunction

  // at a core reset the host partners drop what they have not sent
  function automatic void flush_hosts();
    for (int h = 0; h < HOSTS; h++) begin
      tx_queue[h].delete();
      packets_queued[h] = packets_taken[h];
    end
  endfunction

  function automatic bit hosts_sent_all();
    for (int h = 0; h < HOSTS; h++)
      if (packets_queued[h] != packets_taken[h])
        return 0;
    return 1;
  endfunction

  // request and table builders; class methods, so that a simulator keeps one copy of each
  class rre_stimulus;

    static function logic [63:0] entry(logic [7:0] segment, bit read, bit write, bit valid);
      return {random32(), 21'(random32()), 11'(0)} | {53'(0), valid, write, read, segment};
    endfunction

    // one value an index for every host, so that table programming can reuse TBL_DATA_LO
    static logic [63:0] standard [8];

    static function void make_standard();
      standard[IDX_PRIVATE] = entry(8'h10, 1, 1, 1);
      standard[IDX_SHARED] = entry(8'h30, 1, 0, 1);
      standard[IDX_SECOND] = entry(8'h20, 1, 1, 1);
      standard[IDX_INVALID] = entry(8'h40, 1, 1, 0);
      standard[IDX_READ_ONLY] = entry(8'h10, 1, 0, 1);
      standard[IDX_WRITE_ONLY] = entry(8'h28, 0, 1, 1);
      standard[IDX_NO_ACCESS] = entry(8'h10, 0, 0, 1);
      standard[IDX_FAILING] = entry(FAILING_SEGMENT, 1, 1, 1);
    endfunction

    static function logic [63:0] standard_entry(int index);
      return standard[index];
    endfunction

    // hosts share pool segments but not lines, except in the shared read-only segment; reserved header
    // bits and address bits 5 to 0 carry noise
    static function host_packet_t packet(int host, bit write, int index, int line, logic [4:0] last);
      host_packet_t p;
      p.write = write;
      p.addr = {8'(index), 20'(line) | ((index == IDX_SHARED) ? 20'h0 : {1'b0, 3'(host), 16'h0}), 6'(random32())};
      p.tag = 8'(random32());
      p.last = last;
      p.header = random_beat();
      p.header[33:0] = p.addr;
      p.header[64] = write;
      p.data = {random_beat(), random_beat(), random_beat(), random_beat()};
      return p;
    endfunction

    static function void send(int host, bit write, int index, int line);
      tx_queue[host].push_back(packet(host, write, index, line, write ? 5'b10000 : 5'b00001));
      packets_queued[host]++;
    endfunction

    static function void send_framed(int host, bit write, int index, int line, logic [4:0] last);
      tx_queue[host].push_back(packet(host, write, index, line, last));
      packets_queued[host]++;
    endfunction

    // good requests, refused ones and broken framing, over entries up to IDX_NO_ACCESS
    static function void send_mixed(int host, int write_pct, int fault_pct, int lines);
      int line;
      line = random_range(0, lines - 1);
      if (random_range(0, 99) < fault_pct) begin
        case (random_range(0, 6))
          0:       send(host, 0, IDX_INVALID, line);
          1:       send(host, 1, IDX_READ_ONLY, line);
          2:       send(host, 0, IDX_WRITE_ONLY, line);
          3:       send(host, 1, IDX_NO_ACCESS, line);
          4:       send_framed(host, 0, IDX_PRIVATE, line, 5'b00000);
          5:       send_framed(host, 1, IDX_PRIVATE, line, 5'b00001);
          default: send_framed(host, 1, IDX_SECOND, line, 5'b01000);
        endcase
      end else if (chance(write_pct)) begin
        send(host, 1, chance(70) ? IDX_PRIVATE : IDX_SECOND, line);
      end else begin
        case (random_range(0, 9))
          0, 1:    send(host, 0, IDX_SHARED, line);
          2:       send(host, 0, IDX_READ_ONLY, line);
          3, 4:    send(host, 0, IDX_SECOND, line);
          default: send(host, 0, IDX_PRIVATE, line);
        endcase
      end
    endfunction

    // good requests over IDX_PRIVATE, and reads of IDX_SHARED where shared_pct allows
    static function void send_plain(int host, int write_pct, int lines, int shared_pct = 0);
      int line;
      line = random_range(0, lines - 1);
      if (chance(write_pct))
        send(host, 1, IDX_PRIVATE, line);
      else
        send(host, 0, chance(shared_pct) ? IDX_SHARED : IDX_PRIVATE, line);
    endfunction

  endclass

endpackage
