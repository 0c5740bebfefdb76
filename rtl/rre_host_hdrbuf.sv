module rre_host_hdrbuf
  import rre_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // allocation at accept
  output logic                                alloc_ready,
  output logic [HDR_BITS-1:0]                 alloc_entry,
  output logic [LANES-1:0]                    credit_ready,
  input  logic                                alloc_valid,
  input  logic [LANE_BITS-1:0]                alloc_lane,

  // header write after translation
  input  logic                                write_valid,
  input  logic                                write_push,
  input  logic [HDR_BITS-1:0]                 write_entry,
  input  logic [LANE_BITS-1:0]                write_lane,
  input  logic [27:0]                         write_address,
  input  logic                                write_op,
  input  logic                                write_parity,
  input  logic [ENTRY_BITS-1:0]               write_rob,

  // releases
  input  logic [LANES-1:0]                    lane_release_valid,
  input  logic [LANES-1:0][HDR_BITS-1:0]      lane_release_entry,
  input  logic                                fault_release_valid,
  input  logic [HDR_BITS-1:0]                 fault_release_entry,
  input  logic [LANE_BITS-1:0]                fault_release_lane,

  // list heads, one read port per lane
  output logic [LANES-1:0]                    head_valid,
  output logic [LANES-1:0][HDR_BITS-1:0]      head_entry,
  output logic [LANES-1:0][27:0]              head_address,
  output logic [LANES-1:0]                    head_op,
  output logic [LANES-1:0][ENTRY_BITS-1:0]    head_rob,
  output logic [LANES-1:0]                    head_payload_error,
  output logic [LANES-1:0]                    head_control_error,
  input  logic [LANES-1:0]                    pop
);

  localparam int COUNT_BITS = $clog2(LANE_HDR_CREDITS + 1);

  // entries
  logic [HDR_ENTRIES-1:0][27:0]           entry_address;
  logic [HDR_ENTRIES-1:0]                 entry_op;
  logic [HDR_ENTRIES-1:0]                 entry_payload_parity;
  logic [HDR_ENTRIES-1:0][ENTRY_BITS-1:0] entry_rob;
  logic [HDR_ENTRIES-1:0][HDR_BITS-1:0]   entry_link;
  logic [HDR_ENTRIES-1:0]                 entry_control_parity;

  // lists
  logic [LANES-1:0][HDR_BITS-1:0]   list_head;
  logic [LANES-1:0][HDR_BITS-1:0]   list_tail;
  logic [LANES-1:0][COUNT_BITS-1:0] list_count;
  logic [LANES-1:0]                 tail_rob_parity;

  // link write into the tail of the lane that takes the new header
  logic                link_write;
  logic [HDR_BITS-1:0] link_entry;
  logic                link_parity;

  assign link_write = write_valid && list_count[write_lane] != '0;
  assign link_entry = list_tail[write_lane];
  assign link_parity = tail_rob_parity[write_lane] ^ (^write_entry);

  always_ff @(posedge clk) begin
    for (int i = 0; i < HDR_ENTRIES; i++) begin
      if (write_valid && write_entry == HDR_BITS'(i)) begin
        entry_address[i] <= write_address;
        entry_op[i] <= write_op;
        entry_payload_parity[i] <= write_parity;
        entry_rob[i] <= write_rob;
        entry_link[i] <= '0;
        entry_control_parity[i] <= ^write_rob;
      end
      if (link_write && link_entry == HDR_BITS'(i)) begin
        entry_link[i] <= write_entry;
        entry_control_parity[i] <= link_parity;
      end
    end
  end

  // read ports and parity check; each lane keeps a one-hot copy of its head for the read multiplexer
  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [HDR_ENTRIES-1:0] head_select;
    logic [27:0]            address;
    logic                   op;
    logic                   payload_parity;
    logic [ENTRY_BITS-1:0]  rob;
    logic [HDR_BITS-1:0]    link;
    logic                   control_parity;

    always_comb begin
      address = '0;
      op = 1'b0;
      payload_parity = 1'b0;
      rob = '0;
      link = '0;
      control_parity = 1'b0;
      for (int i = 0; i < HDR_ENTRIES; i++) begin
        address = address | ({28{head_select[i]}} & entry_address[i]);
        op = op | (head_select[i] & entry_op[i]);
        payload_parity = payload_parity | (head_select[i] & entry_payload_parity[i]);
        rob = rob | ({ENTRY_BITS{head_select[i]}} & entry_rob[i]);
        link = link | ({HDR_BITS{head_select[i]}} & entry_link[i]);
        control_parity = control_parity | (head_select[i] & entry_control_parity[i]);
      end
    end

    assign head_valid[l] = list_count[l] != '0;
    assign head_entry[l] = list_head[l];
    assign head_address[l] = address;
    assign head_op[l] = op;
    assign head_rob[l] = rob;
    assign head_payload_error[l] = ^{address, op, payload_parity};
    assign head_control_error[l] = ^{rob, link, control_parity};

    // list update; the head follows the link unless the list runs empty or holds only the new entry
    logic write_here;
    logic push_here;
    logic take_new;

    assign write_here = write_valid && write_lane == LANE_BITS'(l);
    assign push_here = write_push && write_lane == LANE_BITS'(l);
    assign take_new = write_here && (list_count[l] == '0 || (list_count[l] == COUNT_BITS'(1) && pop[l]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_count[l] <= '0;
      end else begin
        list_count[l] <= list_count[l] + COUNT_BITS'(push_here) - COUNT_BITS'(pop[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (take_new) begin
        list_head[l] <= write_entry;
        head_select <= HDR_ENTRIES'(1) << write_entry;
      end else if (pop[l]) begin
        list_head[l] <= link;
        head_select <= HDR_ENTRIES'(1) << link;
      end
      if (push_here) begin
        list_tail[l] <= write_entry;
        tail_rob_parity[l] <= ^write_rob;
      end
    end
  end

  // releases
  logic [HDR_ENTRIES-1:0] released;
  logic [HDR_ENTRIES-1:0] free_entries;
  logic [HDR_ENTRIES-1:0] free_after_release;
  logic [HDR_ENTRIES-1:0] free_after_alloc;

  always_comb begin
    released = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_release_valid[l]) begin
        released[lane_release_entry[l]] = 1'b1;
      end
    end
    if (fault_release_valid) begin
      released[fault_release_entry] = 1'b1;
    end
  end

  // lowest free entry, as eight groups of four; only the low three bits of a group need looking at
  function automatic logic [1:0] first_of_four(input logic [2:0] bits);
    first_of_four = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  function automatic logic [HDR_BITS-1:0] lowest(input logic [HDR_ENTRIES-1:0] entries);
    logic [6:0]      group_any;
    logic [7:0][1:0] group_first;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = first_of_four(entries[4*g +: 3]);
    end
    for (int g = 0; g < 7; g++) begin
      group_any[g] = entries[4*g +: 4] != '0;
    end
    if (group_any[3:0] != '0) begin
      group = {1'b0, first_of_four(group_any[2:0])};
    end else begin
      group = {1'b1, first_of_four(group_any[6:4])};
    end
    lowest = {group, group_first[group]};
  endfunction

  // free list; the next entry is chosen both ways and the accept picks one at the end
  assign free_after_release = free_entries | released;
  assign free_after_alloc = free_after_release & ~(HDR_ENTRIES'(1) << alloc_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '1;
      alloc_entry <= '0;
      alloc_ready <= 1'b1;
    end else if (alloc_valid) begin
      free_entries <= free_after_alloc;
      alloc_entry <= lowest(free_after_alloc);
      alloc_ready <= free_after_alloc != '0;
    end else begin
      free_entries <= free_after_release;
      alloc_entry <= lowest(free_after_release);
      alloc_ready <= free_after_release != '0;
    end
  end

  // lane credits: entries held per lane, from accept to release
  logic [LANES-1:0][COUNT_BITS-1:0] held;

  for (genvar l = 0; l < LANES; l++) begin : g_credit
    logic [1:0]            returned;
    logic [COUNT_BITS-1:0] held_after_return;

    assign returned = 2'(lane_release_valid[l])
                    + 2'(fault_release_valid && fault_release_lane == LANE_BITS'(l));
    assign held_after_return = held[l] - COUNT_BITS'(returned);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[l] <= '0;
        credit_ready[l] <= 1'b1;
      end else if (alloc_valid && alloc_lane == LANE_BITS'(l)) begin
        held[l] <= held_after_return + 1'b1;
        credit_ready[l] <= held_after_return < COUNT_BITS'(LANE_HDR_CREDITS - 1);
      end else begin
        held[l] <= held_after_return;
        credit_ready[l] <= held_after_return < COUNT_BITS'(LANE_HDR_CREDITS);
      end
    end
  end

endmodule
