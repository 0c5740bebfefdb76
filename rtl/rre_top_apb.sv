module rre_top_apb (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        core_req,
  input  logic        core_ack,
  output logic [3:0]  core_word,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  // word addresses
  localparam logic [3:0] WORD_STATUS = 4'd0;
  localparam logic [3:0] WORD_HOST_FATAL = 4'd2;
  localparam logic [3:0] WORD_TBL_READ_LO = 4'd7;
  localparam logic [3:0] WORD_TBL_READ_HI = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [3:0]  word_q;
  logic        write_q;
  logic [31:0] wdata_q;

  // address decode
  logic [3:0] word;
  logic       mapped;
  logic       read_only;
  logic       is_status;
  logic       start;
  logic       refused;

  assign word = apb_paddr[5:2];
  assign mapped = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0) && (word <= WORD_TBL_READ_HI);
  assign is_status = (word == WORD_STATUS);
  assign read_only = is_status || (word == WORD_HOST_FATAL) || (word == WORD_TBL_READ_LO) || (word == WORD_TBL_READ_HI);
  // a transfer is taken in its access phase too, so that one whose setup phase fell in the
  // last cycles of an apb reset is still answered
  assign start = (state == IDLE) && apb_psel;
  assign refused = !mapped || (apb_pwrite && read_only) || (!is_status && core_in_reset);

  rre_sync u_ack_sync (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // request holding registers, not reset so that they stay stable when an apb reset cuts a
  // handshake that the core may still take
  always_ff @(posedge apb_clk) begin
    if (start && apb_reset_n) begin
      word_q <= word;
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  // bus interface and four-phase handshake
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (refused) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              state <= RESPOND;
            end else if (is_status) begin
              pready_q <= 1'b1;
              prdata_q <= {31'd0, core_in_reset};
              state <= RESPOND;
            end else begin
              state <= WAIT_FREE;
            end
          end
        end

        WAIT_FREE: begin
          if (core_in_reset) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= RESPOND;
          end else if (!ack_sync) begin
            req_q <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync) begin
            req_q <= 1'b0;
            pready_q <= 1'b1;
            prdata_q <= write_q ? 32'd0 : core_rdata;
            state <= RESPOND;
          end else if (core_in_reset) begin
            req_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= RESPOND;
          end
        end

        default: begin
          if (apb_penable) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign core_req = req_q;
  assign core_word = word_q;
  assign core_write = write_q;
  assign core_wdata = wdata_q;

endmodule
