module rre_apb_agent
  import rre_tb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  int phase = IDLE;
  int waits = 0;
  int reset_cycles = 0;
  int max_wait = 400;
  realtime started = 0.0;

  initial begin
    phase = IDLE;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // the agent's own random stream (rre_tb_pkg, stream_start)
  logic [63:0] stream = '0;

  function automatic logic [31:0] apb_random32();
    if (stream == 0)
      stream = stream_start(64);
    return step32(stream);
  endfunction

  function automatic void start();
    apb_command_t command;
    command = apb_commands.pop_front();
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= command.write;
    paddr <= command.addr;
    pwdata <= command.write ? command.wdata : apb_random32();
    waits = 0;
    started = $realtime;
    phase = SETUP;
    if ((command.write && command.addr == REG_TBL_DATA_HI) || (!command.write && command.addr == REG_TBL_READ_LO))
      table_access_busy = 1;
  endfunction

  function automatic void finish(logic [31:0] rdata, logic error, logic cut);
    realtime finished;
    finished = $realtime;
    apb_results.push_back('{rdata, error, cut, 32'(waits), started, finished});
    apb_served++;
    phase = IDLE;
    if (table_access_busy) begin
      table_access_busy = 0;
      table_access_end = cycle;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= 12'(apb_random32());
    pwdata <= apb_random32();
  endfunction

  // transfers in the order posted, back to back while more are waiting; the bus master shares the
  // APB reset and drops a transfer in progress
  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      if (phase != IDLE)
        finish('0, 1'b0, 1'b1);
    end else begin
      if (phase == SETUP) begin
        penable <= 1'b1;
        phase = ACCESS;
      end else if (phase == ACCESS) begin
        if (pready === 1'b1) begin
          if (pslverr === 1'b1)
            cover_apb_error++;
          finish(prdata, pslverr, 1'b0);
        end else begin
          waits++;
          cover_apb_wait++;
          if (waits > max_wait) begin
            fail($sformatf("apb: %s of %h has no pready after %0d cycles", pwrite ? "write" : "read", paddr, waits));
            finish('0, 1'b1, 1'b0);
          end
        end
      end
      if (phase == IDLE && apb_commands.size() > 0)
        start();
    end
  end

  // a transfer waiting when the APB reset ends starts in the first cycle after it
  always @(posedge apb_rst_n) begin
    if (phase == IDLE && apb_commands.size() > 0)
      start();
  end

  // prdata only in the cycle that completes a read, pready low in reset
  // pready must be 0 from the third edge that sees apb_rst_n low, and this process sees the value
  // from before each edge, so it checks from the fourth
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && pready !== 1'b0)
        fail($sformatf("apb: pready is %b at apb_clk edge %0d of an APB reset", pready, reset_cycles));
    end else begin
      reset_cycles = 0;
      if (!(psel && penable && !pwrite && pready === 1'b1) && prdata !== 32'h0)
        fail($sformatf("apb: prdata %h outside the cycle that completes a read (psel %b penable %b pwrite %b pready %b)",
                       prdata, psel, penable, pwrite, pready));
    end
  end

endmodule
