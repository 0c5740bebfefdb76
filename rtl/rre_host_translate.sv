module rre_host_translate
  import rre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // configuration port
  input  logic                        cfg_enable,
  input  logic                        cfg_tbl_we,
  input  logic                        cfg_tbl_re,
  input  logic [TABLE_INDEX_BITS-1:0] cfg_tbl_index,
  input  logic [TABLE_DATA_BITS-1:0]  cfg_tbl_wdata,
  output logic                        cfg_tbl_rvalid,
  output logic [TABLE_DATA_BITS-1:0]  cfg_tbl_rdata,
  output logic                        table_busy,

  // translation slot from the decoder
  input  logic [TABLE_INDEX_BITS-1:0] lookup_index,
  input  logic                        slot_header,
  input  logic                        slot_done,
  input  logic [HDR_BITS-1:0]         slot_entry,
  input  logic [ENTRY_BITS-1:0]       slot_rob,
  input  logic [LANE_BITS-1:0]        slot_lane,
  input  logic                        slot_write,
  input  logic [19:0]                 slot_address,
  input  logic                        slot_malformed,

  // header buffer write
  output logic                        hdr_write_valid,
  output logic                        hdr_write_push,
  output logic [HDR_BITS-1:0]         hdr_write_entry,
  output logic [LANE_BITS-1:0]        hdr_write_lane,
  output logic [27:0]                 hdr_write_address,
  output logic                        hdr_write_op,
  output logic                        hdr_write_parity,
  output logic [ENTRY_BITS-1:0]       hdr_write_rob,

  // entries that end without reaching a lane
  output logic                        release_valid,
  output logic [HDR_BITS-1:0]         release_entry,
  output logic [LANE_BITS-1:0]        release_lane,

  // access error completions
  output logic                        fault_valid,
  output logic [ENTRY_BITS-1:0]       fault_entry,
  output logic [1:0]                  fault_status
);

  // configuration registers
  logic                        host_enabled;
  logic                        table_write;
  logic                        table_read;
  logic [TABLE_INDEX_BITS-1:0] table_index;
  logic [TABLE_DATA_BITS-1:0]  table_wdata;
  logic                        table_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_enabled <= 1'b0;
      table_write <= 1'b0;
      table_read <= 1'b0;
      table_read_done <= 1'b0;
      cfg_tbl_rvalid <= 1'b0;
    end else begin
      host_enabled <= cfg_enable;
      table_write <= cfg_tbl_we;
      table_read <= cfg_tbl_re && !cfg_tbl_we;
      table_read_done <= table_read;
      cfg_tbl_rvalid <= table_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_tbl_we || cfg_tbl_re) begin
      table_index <= cfg_tbl_index;
    end
    if (cfg_tbl_we) begin
      table_wdata <= cfg_tbl_wdata;
    end
  end

  assign table_busy = table_write || table_read;

  // table
  logic [TABLE_DATA_BITS-1:0] table_entry;

  rre_sram_256x64 u_table (
    .clk          (clk),
    .enable       (slot_header || table_busy),
    .write_enable (table_write),
    .addr         (table_busy ? table_index : lookup_index),
    .write_data   (table_wdata),
    .read_data    (table_entry)
  );

  always_ff @(posedge clk) begin
    if (table_read_done) begin
      cfg_tbl_rdata <= table_entry;
    end
  end

  // slot register, aligned with the table read
  logic                  check_header;
  logic                  check_done;
  logic [HDR_BITS-1:0]   check_entry;
  logic [ENTRY_BITS-1:0] check_rob;
  logic [LANE_BITS-1:0]  check_lane;
  logic                  check_write;
  logic [19:0]           check_address;
  logic                  check_address_parity;
  logic                  check_malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_header <= 1'b0;
      check_done <= 1'b0;
    end else begin
      check_header <= slot_header;
      check_done <= slot_done;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_header || slot_done) begin
      check_entry <= slot_entry;
      check_rob <= slot_rob;
      check_lane <= slot_lane;
      check_malformed <= slot_malformed;
    end
    if (slot_header) begin
      check_write <= slot_write;
      check_address <= slot_address;
      check_address_parity <= ^{slot_address, slot_write};
    end
  end

  // access check
  logic permitted;
  logic pass;
  logic write_faulted;

  assign permitted = check_write ? table_entry[TE_WRITE] : table_entry[TE_READ];
  assign pass = host_enabled && table_entry[TE_VALID] && permitted && !check_malformed;

  // a write that faulted at its header is released when its last data beat is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_faulted <= 1'b0;
    end else if (check_header && check_write) begin
      write_faulted <= !pass;
    end
  end

  // header buffer write; the entry is written whatever the check gives, only the push waits for it
  assign hdr_write_valid = check_header;
  assign hdr_write_push = check_header && pass;
  assign hdr_write_entry = check_entry;
  assign hdr_write_lane = check_lane;
  assign hdr_write_address = {table_entry[SEGMENT_BITS-1:0], check_address};
  assign hdr_write_op = check_write;
  assign hdr_write_parity = ^table_entry[SEGMENT_BITS-1:0] ^ check_address_parity;
  assign hdr_write_rob = check_rob;

  // faults and releases
  logic fault_next;
  logic release_next;

  assign fault_next = (check_header && !pass) || (check_done && !write_faulted && check_malformed);
  assign release_next = (check_header && !pass && !check_write) || (check_done && write_faulted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      fault_valid <= fault_next;
      release_valid <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (check_header || check_done) begin
      fault_entry <= check_rob;
      release_entry <= check_entry;
      release_lane <= check_lane;
    end
  end

  assign fault_status = STATUS_ACCESS;

endmodule
