module rre_mem_model
  import rre_tb_pkg::*;
  import rre_ref_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [127:0] req_data,
  input  logic         req_op,
  input  logic [33:0]  req_addr,
  input  logic [2:0]   req_host,
  input  logic [6:0]   req_entry,
  input  logic         req_last,
  output logic         req_credit,
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  output logic [2:0]   cpl_host,
  output logic [6:0]   cpl_entry,
  output logic [1:0]   cpl_beat,
  output logic [1:0]   cpl_status,
  output logic         cpl_last,
  input  logic         cpl_credit
);

  typedef struct packed {
    logic        write;
    logic [33:0] addr;
    logic [2:0]  host;
    logic [6:0]  entry;
    line_t       data;
  } packet_t;

  typedef struct packed {
    logic [2:0]      host;
    logic [6:0]      entry;
    logic [2:0]      beats;
    logic [2:0]      next_beat;
    line_t           data;
    logic [3:0][1:0] status;
    logic [63:0]     due;
  } response_t;

  line_t memory [logic [27:0]];
  bit beat_ends_packet [$];
  packet_t packets [$];
  response_t responses [$];

  packet_t incoming = '0;
  int incoming_beats = 0;
  longint incoming_cycle = 0;
  int credits = CH_REQ_CREDITS;
  int fewest_credits [8] = '{default: 0};
  int cpl_available = CH_CPL_CREDITS;
  int take_wait = 0;
  int gap_wait = 0;

  function automatic void execute(packet_t packet);
    response_t r;
    logic [27:0] line;
    line = packet.addr[33:6];
    r = '0;
    r.host = packet.host;
    r.entry = packet.entry;
    r.due = cycle + round_trip[CHANNEL] - 1;
    if (verbose)
      note($sformatf("channel %0d executes a %s of host %0d entry %0d at %h", CHANNEL, packet.write ? "write" : "read",
                     packet.host, packet.entry, packet.addr));
    if (packet.write) begin
      r.beats = 1;
      if (memory_fails(packet.addr, 0, 1))
        r.status[0] = memory_fail_status(packet.addr);
      else
        memory[line] = packet.data;
    end else begin
      r.beats = 4;
      for (int b = 0; b < 4; b++) begin
        if (memory_fails(packet.addr, b, 0))
          r.status[b] = memory_fail_status(packet.addr);
        else
          if (memory.exists(line))
            r.data[b] = memory[line][b];
          else
            r.data[b] = fill_pattern(line, b);
      end
    end
    responses.push_back(r);
  endfunction

  // request link: credits and packet shape
  function automatic void receive();
    bit plenty;
    if (incoming_beats > 0 && !req_valid) begin
      fail($sformatf("channel %0d: write packet of host %0d broken after %0d beats", CHANNEL, incoming.host, incoming_beats));
      incoming_beats = 0;
    end
    // the arbiter decides some cycles ahead of the port, so credits must have been plenty for a while
    plenty = credits >= 12;
    for (int i = 7; i > 0; i--) begin
      fewest_credits[i] = fewest_credits[i - 1];
      plenty &= fewest_credits[i] >= 12;
    end
    fewest_credits[0] = credits;
    if ($isunknown(req_valid)) begin
      fail($sformatf("channel %0d: request valid is unknown", CHANNEL));
      return;
    end
    if (!req_valid) begin
      if (plenty)
        model.channel_gap(CHANNEL, cycle);
      return;
    end

    channel_req_beats[CHANNEL]++;
    if (credits == 0)
      fail($sformatf("channel %0d: request beat sent without a credit", CHANNEL));
    else
      credits--;
    if (req_addr[5:0] != 6'd0 || req_addr[7:6] != 2'(CHANNEL))
      fail($sformatf("channel %0d: request address %h is not a line of this channel", CHANNEL, req_addr));

    if (incoming_beats == 0) begin
      incoming = '0;
      incoming.write = req_op;
      incoming.addr = req_addr;
      incoming.host = req_host;
      incoming.entry = req_entry;
      incoming_cycle = cycle;
      if (!req_op && req_data != '0)
        fail($sformatf("channel %0d: read of host %0d carries data %h", CHANNEL, req_host, req_data));
    end else if (req_op !== incoming.write || req_addr !== incoming.addr || req_host !== incoming.host ||
                 req_entry !== incoming.entry) begin
      fail($sformatf("channel %0d: fields change inside a packet of host %0d (beat %0d)", CHANNEL, incoming.host, incoming_beats));
    end
    incoming.data[incoming_beats] = req_data;
    if (req_last !== (incoming_beats == (incoming.write ? 3 : 0)))
      fail($sformatf("channel %0d: last is %0d on beat %0d of a %s", CHANNEL, req_last, incoming_beats,
                     incoming.write ? "write" : "read"));

    if (incoming_beats == (incoming.write ? 3 : 0)) begin
      beat_ends_packet.push_back(1);
      packets.push_back(incoming);
      model.channel_request(CHANNEL, int'(incoming.host), int'(incoming.entry), incoming.write, incoming.addr,
                            incoming.data, incoming_cycle);
      incoming_beats = 0;
    end else begin
      beat_ends_packet.push_back(0);
      incoming_beats++;
    end
  endfunction

  // the model's own random stream (rre_tb_pkg, stream_start)
  logic [63:0] stream = '0;

  function automatic bit model_chance(int percent);
    if (stream == 0)
      stream = stream_start(48 + CHANNEL);
    return stream_chance(stream, percent);
  endfunction

  function automatic beat_t model_random_beat();
    if (stream == 0)
      stream = stream_start(48 + CHANNEL);
    return stream_beat(stream);
  endfunction

  // beats are taken from the 16-beat buffer at the programmed rate, each returning a credit
  function automatic void take();
    bit ends;
    req_credit <= 1'b0;
    if (take_wait > 0) begin
      take_wait--;
      return;
    end
    if (beat_ends_packet.size() == 0 || take_pause[CHANNEL] || model_chance(take_stall_pct[CHANNEL]))
      return;
    ends = beat_ends_packet.pop_front();
    req_credit <= 1'b1;
    take_wait = take_interval[CHANNEL] - 1;
    if (ends)
      execute(packets.pop_front());
  endfunction

  function automatic void respond();
    response_t r;
    int pick;
    int due_count;

    cpl_valid <= 1'b0;
    cpl_data <= model_random_beat();
    due_count = 0;
    foreach (responses[i])
      if (responses[i].due <= cycle && !hold_entry[responses[i].host][responses[i].entry] && due_count < 4)
        due_count++;
    if (gap_wait > 0) begin
      gap_wait--;
      return;
    end
    if (due_count == 0 || hold_cpl[CHANNEL])
      return;
    if (cpl_available == 0) begin
      cover_cpl_credit_stall[CHANNEL]++;
      return;
    end

    pick = -1;
    foreach (responses[i]) begin
      if (responses[i].due <= cycle && !hold_entry[responses[i].host][responses[i].entry]) begin
        if (pick < 0)
          pick = i;
        else if (interleave_cpl[CHANNEL] && model_chance(40)) begin
          pick = i;
          cover_interleave[CHANNEL]++;
        end
        if (!interleave_cpl[CHANNEL] || i >= 3)
          break;
      end
    end

    r = responses[pick];
    cpl_valid <= 1'b1;
    cpl_data <= r.data[r.next_beat];
    cpl_host <= r.host;
    cpl_entry <= r.entry;
    cpl_beat <= r.next_beat[1:0];
    cpl_status <= r.status[r.next_beat];
    cpl_last <= (r.next_beat == r.beats - 1);
    channel_cpl_beats[CHANNEL]++;
    model.channel_beat(int'(r.host), CHANNEL, int'(r.entry), int'(r.next_beat), r.next_beat == r.beats - 1,
                       cpl_available == CH_CPL_CREDITS, cycle + 1);
    cpl_available--;
    gap_wait = cpl_gap[CHANNEL];
    r.next_beat++;
    if (r.next_beat == r.beats)
      responses.delete(pick);
    else
      responses[pick] = r;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    req_credits_before[CHANNEL] = req_credits[CHANNEL];
    req_credits_cycle[CHANNEL] = cycle;
    if (!rst_n) begin
      req_credit <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_data <= '0;
      cpl_host <= '0;
      cpl_entry <= '0;
      cpl_beat <= '0;
      cpl_status <= '0;
      cpl_last <= 1'b0;
      beat_ends_packet.delete();
      packets.delete();
      responses.delete();
      incoming_beats = 0;
      credits = CH_REQ_CREDITS;
      fewest_credits = '{default: 0};
      cpl_available = CH_CPL_CREDITS;
      take_wait = 0;
      gap_wait = 0;
    end else begin
      receive();
      if (req_credit)
        credits++;
      if ($isunknown(cpl_credit))
        fail($sformatf("channel %0d: completion credit is unknown", CHANNEL));
      if (cpl_credit === 1'b1) begin
        model.timing.credit(CHANNEL, cycle);
        cpl_available++;
        if (cpl_available > CH_CPL_CREDITS)
          fail($sformatf("channel %0d: completion credit returned for a beat never sent", CHANNEL));
      end
      if (credits == 0)
        cover_credit_stall[CHANNEL]++;
      take();
      respond();
    end
    req_credits[CHANNEL] = credits;
    cpl_credits[CHANNEL] = cpl_available;
    partner_pending[CHANNEL] = beat_ends_packet.size() + responses.size() + incoming_beats;
  end

endmodule
