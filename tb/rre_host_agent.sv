module rre_host_agent
  import rre_tb_pkg::*;
  import rre_ref_pkg::*;
#(
  parameter int HOST = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,
  output logic [7:0]   req_tag,
  output logic         req_last,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [127:0] cpl_data,
  input  logic [7:0]   cpl_tag,
  input  logic [1:0]   cpl_status,
  input  logic         cpl_last
);

  host_packet_t packet;
  bit active = 0;
  int beat = 0;
  bit waiting = 0;
  logic [138:0] waiting_beat = '0;
  int reset_cycles = 0;
  int since_reset = 0;

  // a random stream for each side below (rre_tb_pkg, stream_start)
  logic [63:0] req_stream = '0;
  logic [63:0] cpl_stream = '0;

  function automatic logic [31:0] req_random32();
    if (req_stream == 0)
      req_stream = stream_start(16 + 2 * HOST);
    return step32(req_stream);
  endfunction

  function automatic bit req_chance(int percent);
    if (req_stream == 0)
      req_stream = stream_start(16 + 2 * HOST);
    return stream_chance(req_stream, percent);
  endfunction

  function automatic beat_t req_random_beat();
    if (req_stream == 0)
      req_stream = stream_start(16 + 2 * HOST);
    return stream_beat(req_stream);
  endfunction

  function automatic bit cpl_chance(int percent);
    if (cpl_stream == 0)
      cpl_stream = stream_start(17 + 2 * HOST);
    return stream_chance(cpl_stream, percent);
  endfunction

  function automatic void present();
    req_valid <= 1'b1;
    req_data <= (beat == 0) ? packet.header : packet.data[beat - 1];
    req_tag <= (beat == 0) ? packet.tag : 8'(req_random32());
    req_last <= packet.last[beat];
  endfunction

  // Both sides in one process, the request side first, so that the reference model sees the
  // host's events of one clock edge in the same order on every design that the simulator builds;
  // the link partner shares the core reset and drops a packet in progress.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_last <= 1'b0;
      active = 0;
      beat = 0;
      cpl_ready <= 1'b0;
      waiting = 0;
    end else begin
      request_side();
      completion_side();
    end
  end

  function automatic void request_side();
    if (req_valid && req_ready) begin
      req_beats_taken[HOST]++;
      if (packet.write && cut_after_beats[HOST] == beat + 1) begin
        cut_after_beats[HOST] = 0;
        -> host_cut;
      end
      if (beat == (packet.write ? 4 : 0)) begin
        model.host_request(HOST, packet, cycle);
        packets_taken[HOST]++;
        active = 0;
        beat = 0;
      end else begin
        beat++;
      end
    end else if (req_valid) begin
      cover_req_stall[HOST]++;
    end

    if (!(req_valid && !req_ready)) begin
      if (!active && tx_queue[HOST].size() > 0) begin
        packet = tx_queue[HOST].pop_front();
        active = 1;
        beat = 0;
      end
      if (active && !req_chance(req_gap_pct[HOST])) begin
        present();
      end else begin
        req_valid <= 1'b0;
        req_data <= req_random_beat();
        req_tag <= 8'(req_random32());
        req_last <= 1'(req_random32());
      end
    end
  endfunction

  function automatic void completion_side();
    if (cpl_valid === 1'b1 && cpl_ready)
      model.host_beat(HOST, cpl_data, cpl_tag, cpl_status, cpl_last, cycle);
    if (waiting) begin
      if (cpl_valid !== 1'b1)
        fail($sformatf("host %0d: completion valid fell before the beat was taken", HOST));
      else if ({cpl_data, cpl_tag, cpl_status, cpl_last} !== waiting_beat)
        fail($sformatf("host %0d: completion beat changed while waiting for ready", HOST));
    end
    waiting = cpl_valid === 1'b1 && !cpl_ready;
    waiting_beat = {cpl_data, cpl_tag, cpl_status, cpl_last};
    if (waiting)
      cover_cpl_stall[HOST]++;
    model.note_cpl_ready(HOST, cpl_ready, cycle);
    cpl_ready <= cpl_chance(cpl_ready_pct[HOST]);
  endfunction

  // ready stays low through the core reset and its 64-cycle stretch
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      since_reset = 0;
      if (reset_cycles > 8 && req_ready !== 1'b0)
        fail($sformatf("host %0d: request ready is %b during core reset", HOST, req_ready));
    end else begin
      if (reset_cycles > 0 && since_reset < CORE_RESET_STRETCH) begin
        if (req_ready !== 1'b0)
          fail($sformatf("host %0d: request ready rose %0d cycles after rst_n", HOST, since_reset));
        since_reset++;
        if (since_reset == CORE_RESET_STRETCH)
          reset_cycles = 0;
      end else if ($isunknown({req_ready, cpl_valid})) begin
        fail($sformatf("host %0d: control output unknown after reset", HOST));
      end
    end
  end

endmodule
