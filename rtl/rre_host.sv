module rre_host
  import rre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [HOST_SCAN_CHAINS-1:0]   scan_in,
  output logic [HOST_SCAN_CHAINS-1:0]   scan_out,

  // host request and completion
  input  logic                          host_req_valid,
  output logic                          host_req_ready,
  input  logic [BEAT_BITS-1:0]          host_req_data,
  input  logic [TAG_BITS-1:0]           host_req_tag,
  input  logic                          host_req_last,
  output logic                          host_cpl_valid,
  input  logic                          host_cpl_ready,
  output logic [BEAT_BITS-1:0]          host_cpl_data,
  output logic [TAG_BITS-1:0]           host_cpl_tag,
  output logic [1:0]                    host_cpl_status,
  output logic                          host_cpl_last,

  // configuration
  input  logic                          cfg_enable,
  input  logic                          cfg_tbl_we,
  input  logic                          cfg_tbl_re,
  input  logic [TABLE_INDEX_BITS-1:0]   cfg_tbl_index,
  input  logic [TABLE_DATA_BITS-1:0]    cfg_tbl_wdata,
  output logic                          cfg_tbl_rvalid,
  output logic [TABLE_DATA_BITS-1:0]    cfg_tbl_rdata,
  output logic                          host_fatal,

  // lane 0
  output logic                          lane0_req_pending,
  output logic                          lane0_req_write,
  input  logic                          lane0_req_grant,
  output logic                          lane0_req_valid,
  output logic [BEAT_BITS-1:0]          lane0_req_data,
  output logic                          lane0_req_op,
  output logic [ADDR_BITS-1:0]          lane0_req_addr,
  output logic [ENTRY_BITS-1:0]         lane0_req_entry,
  output logic                          lane0_req_last,
  input  logic                          lane0_cpl_valid,
  input  logic [BEAT_BITS-1:0]          lane0_cpl_data,
  input  logic [ENTRY_BITS-1:0]         lane0_cpl_entry,
  input  logic [1:0]                    lane0_cpl_beat,
  input  logic [1:0]                    lane0_cpl_status,
  input  logic                          lane0_cpl_last,
  output logic                          lane0_cpl_credit,
  // lane 1
  output logic                          lane1_req_pending,
  output logic                          lane1_req_write,
  input  logic                          lane1_req_grant,
  output logic                          lane1_req_valid,
  output logic [BEAT_BITS-1:0]          lane1_req_data,
  output logic                          lane1_req_op,
  output logic [ADDR_BITS-1:0]          lane1_req_addr,
  output logic [ENTRY_BITS-1:0]         lane1_req_entry,
  output logic                          lane1_req_last,
  input  logic                          lane1_cpl_valid,
  input  logic [BEAT_BITS-1:0]          lane1_cpl_data,
  input  logic [ENTRY_BITS-1:0]         lane1_cpl_entry,
  input  logic [1:0]                    lane1_cpl_beat,
  input  logic [1:0]                    lane1_cpl_status,
  input  logic                          lane1_cpl_last,
  output logic                          lane1_cpl_credit,
  // lane 2
  output logic                          lane2_req_pending,
  output logic                          lane2_req_write,
  input  logic                          lane2_req_grant,
  output logic                          lane2_req_valid,
  output logic [BEAT_BITS-1:0]          lane2_req_data,
  output logic                          lane2_req_op,
  output logic [ADDR_BITS-1:0]          lane2_req_addr,
  output logic [ENTRY_BITS-1:0]         lane2_req_entry,
  output logic                          lane2_req_last,
  input  logic                          lane2_cpl_valid,
  input  logic [BEAT_BITS-1:0]          lane2_cpl_data,
  input  logic [ENTRY_BITS-1:0]         lane2_cpl_entry,
  input  logic [1:0]                    lane2_cpl_beat,
  input  logic [1:0]                    lane2_cpl_status,
  input  logic                          lane2_cpl_last,
  output logic                          lane2_cpl_credit,
  // lane 3
  output logic                          lane3_req_pending,
  output logic                          lane3_req_write,
  input  logic                          lane3_req_grant,
  output logic                          lane3_req_valid,
  output logic [BEAT_BITS-1:0]          lane3_req_data,
  output logic                          lane3_req_op,
  output logic [ADDR_BITS-1:0]          lane3_req_addr,
  output logic [ENTRY_BITS-1:0]         lane3_req_entry,
  output logic                          lane3_req_last,
  input  logic                          lane3_cpl_valid,
  input  logic [BEAT_BITS-1:0]          lane3_cpl_data,
  input  logic [ENTRY_BITS-1:0]         lane3_cpl_entry,
  input  logic [1:0]                    lane3_cpl_beat,
  input  logic [1:0]                    lane3_cpl_status,
  input  logic                          lane3_cpl_last,
  output logic                          lane3_cpl_credit
);

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // scan chains are stitched in layout
  logic [HOST_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // lane ports as vectors
  logic [LANES-1:0]                 lane_req_pending;
  logic [LANES-1:0]                 lane_req_write;
  logic [LANES-1:0]                 lane_req_grant;
  logic [LANES-1:0]                 lane_req_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]  lane_req_data;
  logic [LANES-1:0]                 lane_req_op;
  logic [LANES-1:0][ADDR_BITS-1:0]  lane_req_addr;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_req_entry;
  logic [LANES-1:0]                 lane_req_last;
  logic [LANES-1:0]                 lane_cpl_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]  lane_cpl_data;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_cpl_entry;
  logic [LANES-1:0][1:0]            lane_cpl_beat;
  logic [LANES-1:0][1:0]            lane_cpl_status;
  logic [LANES-1:0]                 lane_cpl_last;
  logic [LANES-1:0]                 lane_cpl_credit;

  assign lane0_req_pending = lane_req_pending[0];
  assign lane0_req_write = lane_req_write[0];
  assign lane0_req_valid = lane_req_valid[0];
  assign lane0_req_data = lane_req_data[0];
  assign lane0_req_op = lane_req_op[0];
  assign lane0_req_addr = lane_req_addr[0];
  assign lane0_req_entry = lane_req_entry[0];
  assign lane0_req_last = lane_req_last[0];
  assign lane_req_grant[0] = lane0_req_grant;
  assign lane_cpl_valid[0] = lane0_cpl_valid;
  assign lane_cpl_data[0] = lane0_cpl_data;
  assign lane_cpl_entry[0] = lane0_cpl_entry;
  assign lane_cpl_beat[0] = lane0_cpl_beat;
  assign lane_cpl_status[0] = lane0_cpl_status;
  assign lane_cpl_last[0] = lane0_cpl_last;
  assign lane0_cpl_credit = lane_cpl_credit[0];

  assign lane1_req_pending = lane_req_pending[1];
  assign lane1_req_write = lane_req_write[1];
  assign lane1_req_valid = lane_req_valid[1];
  assign lane1_req_data = lane_req_data[1];
  assign lane1_req_op = lane_req_op[1];
  assign lane1_req_addr = lane_req_addr[1];
  assign lane1_req_entry = lane_req_entry[1];
  assign lane1_req_last = lane_req_last[1];
  assign lane_req_grant[1] = lane1_req_grant;
  assign lane_cpl_valid[1] = lane1_cpl_valid;
  assign lane_cpl_data[1] = lane1_cpl_data;
  assign lane_cpl_entry[1] = lane1_cpl_entry;
  assign lane_cpl_beat[1] = lane1_cpl_beat;
  assign lane_cpl_status[1] = lane1_cpl_status;
  assign lane_cpl_last[1] = lane1_cpl_last;
  assign lane1_cpl_credit = lane_cpl_credit[1];

  assign lane2_req_pending = lane_req_pending[2];
  assign lane2_req_write = lane_req_write[2];
  assign lane2_req_valid = lane_req_valid[2];
  assign lane2_req_data = lane_req_data[2];
  assign lane2_req_op = lane_req_op[2];
  assign lane2_req_addr = lane_req_addr[2];
  assign lane2_req_entry = lane_req_entry[2];
  assign lane2_req_last = lane_req_last[2];
  assign lane_req_grant[2] = lane2_req_grant;
  assign lane_cpl_valid[2] = lane2_cpl_valid;
  assign lane_cpl_data[2] = lane2_cpl_data;
  assign lane_cpl_entry[2] = lane2_cpl_entry;
  assign lane_cpl_beat[2] = lane2_cpl_beat;
  assign lane_cpl_status[2] = lane2_cpl_status;
  assign lane_cpl_last[2] = lane2_cpl_last;
  assign lane2_cpl_credit = lane_cpl_credit[2];

  assign lane3_req_pending = lane_req_pending[3];
  assign lane3_req_write = lane_req_write[3];
  assign lane3_req_valid = lane_req_valid[3];
  assign lane3_req_data = lane_req_data[3];
  assign lane3_req_op = lane_req_op[3];
  assign lane3_req_addr = lane_req_addr[3];
  assign lane3_req_entry = lane_req_entry[3];
  assign lane3_req_last = lane_req_last[3];
  assign lane_req_grant[3] = lane3_req_grant;
  assign lane_cpl_valid[3] = lane3_cpl_valid;
  assign lane_cpl_data[3] = lane3_cpl_data;
  assign lane_cpl_entry[3] = lane3_cpl_entry;
  assign lane_cpl_beat[3] = lane3_cpl_beat;
  assign lane_cpl_status[3] = lane3_cpl_status;
  assign lane_cpl_last[3] = lane3_cpl_last;
  assign lane3_cpl_credit = lane_cpl_credit[3];

  // fatal state on a control parity error; the port has its own register, apart from the wide internal fanout
  logic             fatal;
  logic [LANES-1:0] control_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fatal <= 1'b0;
      host_fatal <= 1'b0;
    end else if (control_error != '0) begin
      fatal <= 1'b1;
      host_fatal <= 1'b1;
    end
  end

  // decoder
  logic                        rob_ready;
  logic [ENTRY_BITS-1:0]       rob_entry;
  logic                        hdr_ready;
  logic [HDR_BITS-1:0]         hdr_entry;
  logic [LANES-1:0]            credit_ready;
  logic                        table_busy;
  logic                        accept;
  logic [LANE_BITS-1:0]        accept_lane;
  logic                        accept_write;
  logic [TAG_BITS-1:0]         accept_tag;
  logic [TABLE_INDEX_BITS-1:0] lookup_index;
  logic                        slot_header;
  logic                        slot_done;
  logic [HDR_BITS-1:0]         slot_entry;
  logic [ENTRY_BITS-1:0]       slot_rob;
  logic [LANE_BITS-1:0]        slot_lane;
  logic                        slot_write;
  logic [19:0]                 slot_address;
  logic                        slot_malformed;
  logic                        data_valid;
  logic [HDR_BITS-1:0]         data_line;
  logic [1:0]                  data_beat;
  logic [BEAT_BITS-1:0]        data_beat_data;
  logic                        line_busy;
  logic [HDR_BITS-1:0]         line_entry;
  logic                        line_half;
  logic                        line_done;
  logic                        line_done_drop;
  logic [HDR_ENTRIES-1:0]      line_drop;

  rre_host_decoder u_decoder (
    .clk               (clk),
    .rst_n             (reset_n),
    .fatal             (fatal),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_data     (host_req_data),
    .host_req_tag      (host_req_tag),
    .host_req_last     (host_req_last),
    .rob_ready         (rob_ready),
    .rob_entry         (rob_entry),
    .hdr_ready         (hdr_ready),
    .hdr_entry         (hdr_entry),
    .lane_credit_ready (credit_ready),
    .table_busy        (table_busy),
    .accept            (accept),
    .accept_lane       (accept_lane),
    .accept_write      (accept_write),
    .accept_tag        (accept_tag),
    .lookup_index      (lookup_index),
    .slot_header       (slot_header),
    .slot_done         (slot_done),
    .slot_entry        (slot_entry),
    .slot_rob          (slot_rob),
    .slot_lane         (slot_lane),
    .slot_write        (slot_write),
    .slot_address      (slot_address),
    .slot_malformed    (slot_malformed),
    .data_valid        (data_valid),
    .data_line         (data_line),
    .data_beat         (data_beat),
    .data_beat_data    (data_beat_data),
    .line_busy         (line_busy),
    .line_entry        (line_entry),
    .line_half         (line_half),
    .line_done         (line_done),
    .line_done_drop    (line_done_drop),
    .line_drop         (line_drop)
  );

  // translation
  logic                  hdr_write_valid;
  logic                  hdr_write_push;
  logic [HDR_BITS-1:0]   hdr_write_entry;
  logic [LANE_BITS-1:0]  hdr_write_lane;
  logic [27:0]           hdr_write_address;
  logic                  hdr_write_op;
  logic                  hdr_write_parity;
  logic [ENTRY_BITS-1:0] hdr_write_rob;
  logic                  fault_release_valid;
  logic [HDR_BITS-1:0]   fault_release_entry;
  logic [LANE_BITS-1:0]  fault_release_lane;
  logic                  fault_valid;
  logic [ENTRY_BITS-1:0] fault_entry;
  logic [1:0]            fault_status;

  rre_host_translate u_translate (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_enable        (cfg_enable),
    .cfg_tbl_we        (cfg_tbl_we),
    .cfg_tbl_re        (cfg_tbl_re),
    .cfg_tbl_index     (cfg_tbl_index),
    .cfg_tbl_wdata     (cfg_tbl_wdata),
    .cfg_tbl_rvalid    (cfg_tbl_rvalid),
    .cfg_tbl_rdata     (cfg_tbl_rdata),
    .table_busy        (table_busy),
    .lookup_index      (lookup_index),
    .slot_header       (slot_header),
    .slot_done         (slot_done),
    .slot_entry        (slot_entry),
    .slot_rob          (slot_rob),
    .slot_lane         (slot_lane),
    .slot_write        (slot_write),
    .slot_address      (slot_address),
    .slot_malformed    (slot_malformed),
    .hdr_write_valid   (hdr_write_valid),
    .hdr_write_push    (hdr_write_push),
    .hdr_write_entry   (hdr_write_entry),
    .hdr_write_lane    (hdr_write_lane),
    .hdr_write_address (hdr_write_address),
    .hdr_write_op      (hdr_write_op),
    .hdr_write_parity  (hdr_write_parity),
    .hdr_write_rob     (hdr_write_rob),
    .release_valid     (fault_release_valid),
    .release_entry     (fault_release_entry),
    .release_lane      (fault_release_lane),
    .fault_valid       (fault_valid),
    .fault_entry       (fault_entry),
    .fault_status      (fault_status)
  );

  // header buffer
  logic [LANES-1:0]                 lane_release_valid;
  logic [LANES-1:0][HDR_BITS-1:0]   lane_release_entry;
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][HDR_BITS-1:0]   head_entry;
  logic [LANES-1:0][27:0]           head_address;
  logic [LANES-1:0]                 head_op;
  logic [LANES-1:0][ENTRY_BITS-1:0] head_rob;
  logic [LANES-1:0]                 head_payload_error;
  logic [LANES-1:0]                 head_control_error;
  logic [LANES-1:0]                 pop;

  rre_host_hdrbuf u_hdrbuf (
    .clk                 (clk),
    .rst_n               (reset_n),
    .alloc_ready         (hdr_ready),
    .alloc_entry         (hdr_entry),
    .credit_ready        (credit_ready),
    .alloc_valid         (accept),
    .alloc_lane          (accept_lane),
    .write_valid         (hdr_write_valid),
    .write_push          (hdr_write_push),
    .write_entry         (hdr_write_entry),
    .write_lane          (hdr_write_lane),
    .write_address       (hdr_write_address),
    .write_op            (hdr_write_op),
    .write_parity        (hdr_write_parity),
    .write_rob           (hdr_write_rob),
    .lane_release_valid  (lane_release_valid),
    .lane_release_entry  (lane_release_entry),
    .fault_release_valid (fault_release_valid),
    .fault_release_entry (fault_release_entry),
    .fault_release_lane  (fault_release_lane),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .head_address        (head_address),
    .head_op             (head_op),
    .head_rob            (head_rob),
    .head_payload_error  (head_payload_error),
    .head_control_error  (head_control_error),
    .pop                 (pop)
  );

  // write-data buffer
  logic [LANES-1:0]               read_request;
  logic [LANES-1:0][HDR_BITS-1:0] read_line;
  logic [LANES-1:0]               read_pair;
  logic [LANES-1:0]               read_urgent;
  logic [LANES-1:0]               read_grant;
  logic [2*BEAT_BITS-1:0]         read_data;

  rre_host_wbuf u_wbuf (
    .clk          (clk),
    .rst_n        (reset_n),
    .write_valid  (data_valid),
    .write_line   (data_line),
    .write_beat   (data_beat),
    .write_data   (data_beat_data),
    .read_request (read_request),
    .read_line    (read_line),
    .read_pair    (read_pair),
    .read_urgent  (read_urgent),
    .read_grant   (read_grant),
    .read_data    (read_data)
  );

  // lanes
  logic [LANES-1:0]                 error_request;
  logic [LANES-1:0][ENTRY_BITS-1:0] error_entry;
  logic [LANES-1:0]                 error_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rre_host_lane u_lane (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .fatal              (fatal),
      .head_valid         (head_valid[l]),
      .head_entry         (head_entry[l]),
      .head_address       (head_address[l]),
      .head_op            (head_op[l]),
      .head_rob           (head_rob[l]),
      .head_payload_error (head_payload_error[l]),
      .head_control_error (head_control_error[l]),
      .pop                (pop[l]),
      .line_busy          (line_busy),
      .line_entry         (line_entry),
      .line_half          (line_half),
      .line_done          (line_done),
      .line_done_drop     (line_done_drop),
      .line_drop          (line_drop),
      .read_request       (read_request[l]),
      .read_line          (read_line[l]),
      .read_pair          (read_pair[l]),
      .read_urgent        (read_urgent[l]),
      .read_grant         (read_grant[l]),
      .read_data          (read_data),
      .error_request      (error_request[l]),
      .error_entry        (error_entry[l]),
      .error_grant        (error_grant[l]),
      .release_valid      (lane_release_valid[l]),
      .release_entry      (lane_release_entry[l]),
      .control_error      (control_error[l]),
      .req_pending        (lane_req_pending[l]),
      .req_write          (lane_req_write[l]),
      .req_grant          (lane_req_grant[l]),
      .req_valid          (lane_req_valid[l]),
      .req_data           (lane_req_data[l]),
      .req_op             (lane_req_op[l]),
      .req_addr           (lane_req_addr[l]),
      .req_entry          (lane_req_entry[l]),
      .req_last           (lane_req_last[l])
    );
  end

  // payload parity completions, one a cycle, lowest lane first
  logic                  parity_valid;
  logic [ENTRY_BITS-1:0] parity_entry;

  always_comb begin
    error_grant = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (error_request[l]) begin
        error_grant = '0;
        error_grant[l] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_valid <= 1'b0;
    end else begin
      parity_valid <= error_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (error_grant[l]) begin
        parity_entry <= error_entry[l];
      end
    end
  end

  // reorder buffer and completion output
  rre_host_rob u_rob (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .alloc_ready     (rob_ready),
    .alloc_entry     (rob_entry),
    .alloc_valid     (accept),
    .alloc_tag       (accept_tag),
    .alloc_write     (accept_write),
    .fault_valid     (fault_valid),
    .fault_entry     (fault_entry),
    .fault_status    (fault_status),
    .parity_valid    (parity_valid),
    .parity_entry    (parity_entry),
    .parity_status   (STATUS_PARITY),
    .lane_cpl_valid  (lane_cpl_valid),
    .lane_cpl_data   (lane_cpl_data),
    .lane_cpl_entry  (lane_cpl_entry),
    .lane_cpl_beat   (lane_cpl_beat),
    .lane_cpl_status (lane_cpl_status),
    .lane_cpl_last   (lane_cpl_last),
    .lane_cpl_credit (lane_cpl_credit),
    .fatal           (fatal),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_status (host_cpl_status),
    .host_cpl_last   (host_cpl_last)
  );

endmodule
