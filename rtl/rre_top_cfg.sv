module rre_top_cfg
  import rre_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   apb_req,
  input  logic [3:0]                             apb_word,
  input  logic                                   apb_write,
  input  logic [31:0]                            apb_wdata,
  output logic                                   apb_ack,
  output logic [31:0]                            apb_rdata,
  output logic [HOSTS-1:0][3:0]                  weight,
  output logic [HOSTS-1:0]                       cfg_enable,
  output logic [HOSTS-1:0]                       cfg_tbl_we,
  output logic [HOSTS-1:0]                       cfg_tbl_re,
  output logic [TABLE_INDEX_BITS-1:0]            cfg_tbl_index,
  output logic [TABLE_DATA_BITS-1:0]             cfg_tbl_wdata,
  input  logic [HOSTS-1:0]                       cfg_tbl_rvalid,
  input  logic [HOSTS-1:0][TABLE_DATA_BITS-1:0]  cfg_tbl_rdata,
  input  logic [HOSTS-1:0]                       host_fatal
);

  // word addresses
  localparam logic [3:0] WORD_HOST_ENABLE = 4'd1;
  localparam logic [3:0] WORD_HOST_FATAL = 4'd2;
  localparam logic [3:0] WORD_WEIGHT = 4'd3;
  localparam logic [3:0] WORD_TBL_INDEX = 4'd4;
  localparam logic [3:0] WORD_TBL_DATA_LO = 4'd5;
  localparam logic [3:0] WORD_TBL_DATA_HI = 4'd6;
  localparam logic [3:0] WORD_TBL_READ_LO = 4'd7;
  localparam logic [3:0] WORD_TBL_READ_HI = 4'd8;

  localparam int INDEX_BITS = TABLE_INDEX_BITS + HOST_BITS;

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    EXECUTE,
    TABLE_WRITE,
    TABLE_READ,
    ACK
  } state_t;

  state_t                       state;
  logic                         req_sync;
  logic                         ack_q;
  logic [3:0]                   word_q;
  logic                         write_q;
  logic [31:0]                  wdata_q;
  logic [31:0]                  rdata_q;
  logic [HOSTS-1:0]             host_enable_q;
  logic [HOSTS-1:0][3:0]        weight_q;
  logic [INDEX_BITS-1:0]        tbl_index_q;
  logic [31:0]                  tbl_data_lo_q;
  logic [31:0]                  tbl_data_hi_q;
  logic [31:0]                  tbl_read_hi_q;
  logic [HOSTS-1:0]             tbl_we_q;
  logic [HOSTS-1:0]             tbl_re_q;
  logic [HOSTS-1:0]             tbl_host;
  logic                         tbl_rvalid;
  logic [TABLE_DATA_BITS-1:0]   tbl_rdata;
  logic [31:0]                  read_value;

  rre_sync u_req_sync (
    .clk (clk),
    .d   (apb_req),
    .q   (req_sync)
  );

  // command capture from the apb holding registers
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      word_q <= apb_word;
      write_q <= apb_write;
      wdata_q <= apb_wdata;
    end
  end

  // table port of the selected partition
  always_comb begin
    tbl_host = '0;
    tbl_host[tbl_index_q[INDEX_BITS-1:TABLE_INDEX_BITS]] = 1'b1;
  end

  always_comb begin
    tbl_rdata = '0;
    for (int h = 0; h < HOSTS; h++) begin
      tbl_rdata |= cfg_tbl_rdata[h] & {TABLE_DATA_BITS{tbl_host[h]}};
    end
  end

  assign tbl_rvalid = |(cfg_tbl_rvalid & tbl_host);

  // register read
  always_comb begin
    case (word_q)
      WORD_HOST_ENABLE: read_value = 32'(host_enable_q);
      WORD_HOST_FATAL: read_value = 32'(host_fatal);
      WORD_WEIGHT: read_value = weight_q;
      WORD_TBL_INDEX: read_value = 32'(tbl_index_q);
      WORD_TBL_DATA_LO: read_value = tbl_data_lo_q;
      WORD_TBL_DATA_HI: read_value = tbl_data_hi_q;
      WORD_TBL_READ_HI: read_value = tbl_read_hi_q;
      default: read_value = 32'd0;
    endcase
  end

  // read data, held while ack is high
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      rdata_q <= read_value;
    end else if (state == TABLE_READ && tbl_rvalid) begin
      rdata_q <= tbl_rdata[31:0];
    end
  end

  // core side of the handshake
  // after a core reset a request is taken only once it has been seen low, so that a
  // request left high across the reset is never carried out a second time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARM;
      ack_q <= 1'b0;
      tbl_we_q <= '0;
      tbl_re_q <= '0;
      host_enable_q <= '0;
      weight_q <= {HOSTS{4'd1}};
      tbl_index_q <= '0;
      tbl_data_lo_q <= '0;
      tbl_data_hi_q <= '0;
      tbl_read_hi_q <= '0;
    end else begin
      tbl_we_q <= '0;
      tbl_re_q <= '0;
      case (state)
        ARM: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (write_q && word_q == WORD_TBL_DATA_HI) begin
            tbl_data_hi_q <= wdata_q;
            tbl_we_q <= tbl_host;
            state <= TABLE_WRITE;
          end else if (!write_q && word_q == WORD_TBL_READ_LO) begin
            tbl_re_q <= tbl_host;
            state <= TABLE_READ;
          end else begin
            ack_q <= 1'b1;
            state <= ACK;
            if (write_q) begin
              case (word_q)
                WORD_HOST_ENABLE: host_enable_q <= wdata_q[HOSTS-1:0];
                WORD_WEIGHT: weight_q <= wdata_q;
                WORD_TBL_INDEX: tbl_index_q <= wdata_q[INDEX_BITS-1:0];
                WORD_TBL_DATA_LO: tbl_data_lo_q <= wdata_q;
                default: begin
                end
              endcase
            end
          end
        end

        TABLE_WRITE: begin
          state <= ACK;
          ack_q <= 1'b1;
        end

        TABLE_READ: begin
          if (tbl_rvalid) begin
            tbl_read_hi_q <= tbl_rdata[63:32];
            state <= ACK;
            ack_q <= 1'b1;
          end
        end

        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign apb_ack = ack_q;
  assign apb_rdata = rdata_q;
  assign weight = weight_q;
  assign cfg_enable = host_enable_q;
  assign cfg_tbl_we = tbl_we_q;
  assign cfg_tbl_re = tbl_re_q;
  assign cfg_tbl_index = tbl_index_q[TABLE_INDEX_BITS-1:0];
  assign cfg_tbl_wdata = {tbl_data_hi_q, tbl_data_lo_q};

endmodule
