module probe_window #(
  parameter int WINDOW_GROUPS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             probe_enable,
  input  logic             load_failed,
  input  logic [3:0]       load_id,
  input  logic [4:0]       load_partition,

  input  logic             in_valid,
  input  logic [3:0][15:0] in_code,
  input  logic [3:0]       in_keep,
  input  logic [3:0]       in_error,
  input  logic             in_last,
  output logic             in_ready,
  output logic [3:0]       young,

  output logic             out_valid,
  output logic [3:0][79:0] out_row,
  output logic [3:0]       out_keep,
  output logic             out_last,
  input  logic             out_ready,

  output logic             empty,

  output logic [3:0]       xlat_ce,
  output logic [3:0][7:0]  xlat_addr,
  input  logic [3:0][31:0] xlat_rd,
  output logic [3:0]       bitmap_ce,
  output logic [3:0][6:0]  bitmap_addr,
  input  logic [3:0][63:0] bitmap_rd
);

  localparam int GROUPS = WINDOW_GROUPS;
  localparam logic [2:0] LEAVE_AGE = 3'd6;
  localparam int COUNT_BITS = $clog2(GROUPS + 1);

  // group state
  logic [GROUPS-1:0]             group_valid;
  logic [GROUPS-1:0][2:0]        group_age;
  logic [GROUPS-1:0][GROUPS-1:0] group_older;
  logic [GROUPS-1:0]             group_last;
  logic [GROUPS-1:0]             group_failed;
  logic [GROUPS-1:0][3:0]        group_load_id;
  logic [GROUPS-1:0]             group_due_next;
  logic [GROUPS-1:0]             head_next;
  logic                          head_due;
  logic [GROUPS-1:0]             group_fresh;
  logic [GROUPS-1:0]             head;
  logic [GROUPS-1:0]             tail;
  logic                          write;
  logic [COUNT_BITS-1:0]         count;
  logic                          full;
  logic [3:0]                    write_history;
  logic                          leave;

  // row state
  logic [GROUPS-1:0][3:0]        row_keep;
  logic [GROUPS-1:0][3:0]        row_error;
  logic [GROUPS-1:0][3:0][7:0]   row_xlat_word;
  logic [GROUPS-1:0][3:0][7:0]   row_source;
  logic [GROUPS-1:0][3:0]        row_match;
  logic [GROUPS-1:0][3:0][8:0]   row_index;
  logic [GROUPS-1:0][3:0][63:0]  row_bitmap;
  logic [GROUPS-1:0][3:0]        row_done;
  logic [GROUPS-1:0][3:0]        row_done_next;

  // translation stage
  logic [3:0][GROUPS-1:0][3:0]   xlat_pending;
  logic [3:0][GROUPS-1:0]        xlat_request;
  logic [3:0][GROUPS-1:0]        xlat_grant;
  logic [3:0][GROUPS-1:0][3:0]   xlat_first;
  logic [3:0][GROUPS-1:0][7:0]   xlat_lane_word;
  logic [3:0][7:0]               xlat_word;
  logic [GROUPS-1:0][3:0][7:0]   xlat_row_last;
  logic [GROUPS-1:0][3:0]        xlat_row_read;
  logic [3:0][GROUPS-1:0][3:0]   xlat_waiting;
  logic [GROUPS-1:0][3:0]        xlat_won;
  logic [GROUPS-1:0][3:0]        xlat_joined;
  logic [3:0][7:0]               xlat_last_word;
  logic [GROUPS-1:0][3:0]        xlat_issued;
  logic [GROUPS-1:0][3:0]        xlat_returned;
  logic [3:0]                    xlat_read;
  logic [3:0][1:0][8:0]          xlat_index;
  logic [3:0][1:0][3:0]          xlat_target;
  logic [3:0][1:0]               xlat_hit;
  logic [GROUPS-1:0][3:0][8:0]   row_new_index;
  logic [GROUPS-1:0][3:0][3:0]   row_target;
  logic [GROUPS-1:0][3:0]        row_hit;

  // bitmap stage
  logic [3:0][GROUPS-1:0][3:0]   bitmap_pending;
  logic [3:0][GROUPS-1:0]        bitmap_request;
  logic [3:0][GROUPS-1:0]        bitmap_grant;
  logic [3:0][GROUPS-1:0][3:0]   bitmap_first;
  logic [3:0][GROUPS-1:0][6:0]   bitmap_lane_word;
  logic [3:0][6:0]               bitmap_word;
  logic [GROUPS-1:0][3:0][6:0]   bitmap_row_last;
  logic [GROUPS-1:0][3:0]        bitmap_row_read;
  logic [3:0][GROUPS-1:0][3:0]   bitmap_waiting;
  logic [GROUPS-1:0][3:0]        bitmap_won;
  logic [GROUPS-1:0][3:0]        bitmap_joined;
  logic [GROUPS-1:0][3:0]        bitmap_fresh;
  logic [3:0][6:0]               bitmap_last_word;
  logic [GROUPS-1:0][3:0]        bitmap_issued;
  logic [GROUPS-1:0][3:0]        bitmap_returned;
  logic [3:0]                    bitmap_read;
  logic [3:0][63:0]              bitmap_data;

  // incoming group
  logic [3:0]                    new_read;

  // head group
  logic [3:0]                    head_keep;
  logic [3:0]                    head_error;
  logic [3:0]                    head_match;
  logic [3:0][8:0]               head_index;
  logic [3:0][63:0]              head_bitmap;
  logic                          head_failed;
  logic [3:0]                    head_load_id;

  // admission and departure
  assign out_valid = head_due;
  assign leave = out_valid & out_ready;
  assign in_ready = probe_enable & (~full | leave);
  assign write = in_valid & in_ready;
  assign empty = ~|group_valid;

  // At most one group is written at an edge and none leaves before age 6, so
  // the groups aged 3 or less are the writes of the last four edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_history <= '0;
    end else begin
      write_history <= {write_history[2:0], write};
    end
  end

  assign young = {3'b000, write_history[0]} + {3'b000, write_history[1]} + {3'b000, write_history[2]} + {3'b000, write_history[3]};

  // A row reads the banks only for a code of the load's partition, which may
  // differ from PARTITION after a write or a ring reset; any other code has
  // no probe-side entry in the load and answers as no match.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      new_read[lane] = in_keep[lane] & ~in_error[lane] & ~load_failed & (in_code[lane][15:11] == load_partition);
    end
  end

  // A group is due to leave once all its rows are done and it has reached its
  // age. Only the flag of the next head group is registered, so that the leave
  // decision, which gates the window write, starts from a flip-flop.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_due_next[group] = group_valid[group] & ~(leave & head[group]) & (group_age[group] >= LEAVE_AGE - 3'd1) & (&row_done_next[group]);
    end
  end

  assign head_next = leave ? {head[GROUPS-2:0], head[GROUPS-1]} : head;

  // group slots, ages and relative order
  // A free slot holds age 0, so the age does not wait for the write decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
      group_age <= '0;
      group_older <= '0;
      group_fresh <= '0;
      head_due <= 1'b0;
      count <= '0;
      full <= 1'b0;
      head <= GROUPS'(1);
      tail <= GROUPS'(1);
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        if (write && tail[group]) begin
          group_valid[group] <= 1'b1;
        end else if (leave && head[group]) begin
          group_valid[group] <= 1'b0;
        end
        if (!group_valid[group] || (leave && head[group])) begin
          group_age[group] <= '0;
        end else if (group_age[group] != LEAVE_AGE) begin
          group_age[group] <= group_age[group] + 3'd1;
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int other = 0; other < GROUPS; other++) begin
          if (other != group && write && tail[group]) begin
            group_older[group][other] <= 1'b1;
          end else if (other != group && write && tail[other]) begin
            group_older[group][other] <= 1'b0;
          end
        end
      end
      group_fresh <= {GROUPS{write}} & tail;
      head_due <= |(group_due_next & head_next);
      if (write && !leave) begin
        count <= count + 1'b1;
        full <= count == COUNT_BITS'(GROUPS - 1);
      end else if (leave && !write) begin
        count <= count - 1'b1;
        full <= 1'b0;
      end
      if (write) begin
        tail <= {tail[GROUPS-2:0], tail[GROUPS-1]};
      end
      head <= head_next;
    end
  end

  // contents written with the group
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (write && tail[group]) begin
        group_last[group] <= in_last;
        group_failed[group] <= load_failed;
        group_load_id[group] <= load_id;
        row_keep[group] <= in_keep;
        row_error[group] <= in_error;
        for (int lane = 0; lane < 4; lane++) begin
          row_xlat_word[group][lane] <= in_code[lane][10:3];
          row_source[group][lane] <= 8'b0000_0001 << in_code[lane][2:0];
        end
      end
    end
  end

  // translation arbitration
  // A read serves its winner at once. The other rows that were waiting for the
  // same word are found one cycle later, by a compare with the registered
  // word, and are left out of that cycle's pick. They take the data of the
  // read at the same edge as its winner, so the merge is exact, and the
  // compare sits ahead of the pick instead of behind the winner's word select.
  // Rows written at the last edge were not waiting for that read.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        xlat_row_last[group][lane] = '0;
        xlat_row_read[group][lane] = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          xlat_row_last[group][lane] = xlat_row_last[group][lane] | ({8{xlat_pending[bank][group][lane]}} & xlat_last_word[bank]);
          xlat_row_read[group][lane] = xlat_row_read[group][lane] | (xlat_pending[bank][group][lane] & xlat_read[bank]);
        end
        xlat_joined[group][lane] = xlat_row_read[group][lane] & ~group_fresh[group] & (row_xlat_word[group][lane] == xlat_row_last[group][lane]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      xlat_waiting[bank] = xlat_pending[bank] & ~xlat_joined;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        xlat_request[bank][group] = |xlat_waiting[bank][group];
      end
    end
  end

  // oldest group first, then its lowest waiting lane
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        xlat_grant[bank][group] = xlat_request[bank][group] & ~|(xlat_request[bank] & group_older[group]);
        for (int lane = 0; lane < 4; lane++) begin
          xlat_first[bank][group][lane] = xlat_waiting[bank][group][lane] & ~|(xlat_waiting[bank][group] & 4'((1 << lane) - 1));
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        xlat_lane_word[bank][group] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          xlat_lane_word[bank][group] = xlat_lane_word[bank][group] | ({8{xlat_first[bank][group][lane]}} & row_xlat_word[group][lane]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      xlat_word[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        xlat_word[bank] = xlat_word[bank] | ({8{xlat_grant[bank][group]}} & xlat_lane_word[bank][group]);
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        xlat_won[group][lane] = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          xlat_won[group][lane] = xlat_won[group][lane] | (xlat_grant[bank][group] & xlat_first[bank][group][lane]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      xlat_ce[bank] = |xlat_request[bank];
    end
  end

  assign xlat_addr = xlat_word;

  // translation data beside the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      xlat_read <= '0;
    end else begin
      xlat_read <= xlat_ce;
    end
  end

  always_ff @(posedge clk) begin
    xlat_last_word <= xlat_word;
  end

  // Each entry is decoded before the register into its index, its match and
  // a one-hot bitmap bank that is zero without a match, so the rows that take
  // it only select.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_xlat_data
    logic            data_clk;
    logic [1:0][8:0] index;
    logic [1:0][3:0] target;
    logic [1:0]      hit;

    clock_gate u_data_gate (
      .clk         (clk),
      .rst         (rst),
      .enable      (xlat_read[bank]),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      for (int half = 0; half < 2; half++) begin
        index[half] <= xlat_rd[bank][16 * half +: 9];
        target[half] <= {4{xlat_rd[bank][16 * half + 9]}} & (4'b0001 << xlat_rd[bank][16 * half +: 2]);
        hit[half] <= xlat_rd[bank][16 * half + 9];
      end
    end

    assign xlat_index[bank] = index;
    assign xlat_target[bank] = target;
    assign xlat_hit[bank] = hit;
  end

  // each row keeps a one-hot select of its bank and half
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        row_new_index[group][lane] = '0;
        row_target[group][lane] = '0;
        row_hit[group][lane] = 1'b0;
        for (int source = 0; source < 8; source++) begin
          row_new_index[group][lane] = row_new_index[group][lane] | ({9{row_source[group][lane][source]}} & xlat_index[source / 2][source % 2]);
          row_target[group][lane] = row_target[group][lane] | ({4{row_source[group][lane][source]}} & xlat_target[source / 2][source % 2]);
          row_hit[group][lane] = row_hit[group][lane] | (row_source[group][lane][source] & xlat_hit[source / 2][source % 2]);
        end
      end
    end
  end

  // bitmap arbitration, same structure on the build-side index
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bitmap_row_last[group][lane] = '0;
        bitmap_row_read[group][lane] = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          bitmap_row_last[group][lane] = bitmap_row_last[group][lane] | ({7{bitmap_pending[bank][group][lane]}} & bitmap_last_word[bank]);
          bitmap_row_read[group][lane] = bitmap_row_read[group][lane] | (bitmap_pending[bank][group][lane] & bitmap_read[bank]);
        end
        bitmap_joined[group][lane] = bitmap_row_read[group][lane] & ~bitmap_fresh[group][lane] & (row_index[group][lane][8:2] == bitmap_row_last[group][lane]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bitmap_waiting[bank] = bitmap_pending[bank] & ~bitmap_joined;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        bitmap_request[bank][group] = |bitmap_waiting[bank][group];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        bitmap_grant[bank][group] = bitmap_request[bank][group] & ~|(bitmap_request[bank] & group_older[group]);
        for (int lane = 0; lane < 4; lane++) begin
          bitmap_first[bank][group][lane] = bitmap_waiting[bank][group][lane] & ~|(bitmap_waiting[bank][group] & 4'((1 << lane) - 1));
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        bitmap_lane_word[bank][group] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          bitmap_lane_word[bank][group] = bitmap_lane_word[bank][group] | ({7{bitmap_first[bank][group][lane]}} & row_index[group][lane][8:2]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bitmap_word[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        bitmap_word[bank] = bitmap_word[bank] | ({7{bitmap_grant[bank][group]}} & bitmap_lane_word[bank][group]);
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bitmap_won[group][lane] = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          bitmap_won[group][lane] = bitmap_won[group][lane] | (bitmap_grant[bank][group] & bitmap_first[bank][group][lane]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bitmap_ce[bank] = |bitmap_request[bank];
    end
  end

  assign bitmap_addr = bitmap_word;

  // bitmap data beside the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_read <= '0;
    end else begin
      bitmap_read <= bitmap_ce;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_last_word <= bitmap_word;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bitmap_data
    logic        data_clk;
    logic [63:0] data;

    clock_gate u_data_gate (
      .clk         (clk),
      .rst         (rst),
      .enable      (bitmap_read[bank]),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= bitmap_rd[bank];
    end

    assign bitmap_data[bank] = data;
  end

  // row progress
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        row_done_next[group][lane] = row_done[group][lane] | (xlat_returned[group][lane] & ~row_hit[group][lane]) | bitmap_returned[group][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xlat_pending <= '0;
      xlat_issued <= '0;
      xlat_returned <= '0;
      bitmap_pending <= '0;
      bitmap_issued <= '0;
      bitmap_returned <= '0;
      bitmap_fresh <= '0;
      row_done <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write && tail[group]) begin
            for (int bank = 0; bank < 4; bank++) begin
              xlat_pending[bank][group][lane] <= new_read[lane] && in_code[lane][2:1] == 2'(bank);
              bitmap_pending[bank][group][lane] <= 1'b0;
            end
            xlat_issued[group][lane] <= 1'b0;
            xlat_returned[group][lane] <= 1'b0;
            bitmap_issued[group][lane] <= 1'b0;
            bitmap_returned[group][lane] <= 1'b0;
            bitmap_fresh[group][lane] <= 1'b0;
            row_done[group][lane] <= ~new_read[lane];
          end else begin
            for (int bank = 0; bank < 4; bank++) begin
              xlat_pending[bank][group][lane] <= xlat_waiting[bank][group][lane] & ~(xlat_grant[bank][group] & xlat_first[bank][group][lane]);
              bitmap_pending[bank][group][lane] <= (bitmap_waiting[bank][group][lane] & ~(bitmap_grant[bank][group] & bitmap_first[bank][group][lane])) | (xlat_returned[group][lane] & row_target[group][lane][bank]);
            end
            xlat_issued[group][lane] <= xlat_won[group][lane];
            xlat_returned[group][lane] <= xlat_issued[group][lane] | xlat_joined[group][lane];
            bitmap_issued[group][lane] <= bitmap_won[group][lane];
            bitmap_returned[group][lane] <= bitmap_issued[group][lane] | bitmap_joined[group][lane];
            bitmap_fresh[group][lane] <= xlat_returned[group][lane];
            row_done[group][lane] <= row_done_next[group][lane];
          end
        end
      end
    end
  end

  // index and match
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write && tail[group]) begin
          row_match[group][lane] <= 1'b0;
        end else if (xlat_returned[group][lane]) begin
          row_match[group][lane] <= row_hit[group][lane];
          row_index[group][lane] <= row_new_index[group][lane];
        end
      end
    end
  end

  // bitmaps, one clock gate for each row
  for (genvar group = 0; group < GROUPS; group++) begin : gen_bitmap_row
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      logic        row_clk;
      logic [63:0] bitmap;

      clock_gate u_row_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (bitmap_returned[group][lane]),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always_ff @(posedge row_clk) begin
        bitmap <= bitmap_data[row_index[group][lane][1:0]];
      end

      assign row_bitmap[group][lane] = bitmap;
    end
  end

  // head group select
  always_comb begin
    head_keep = '0;
    head_error = '0;
    head_match = '0;
    head_index = '0;
    head_bitmap = '0;
    head_failed = 1'b0;
    head_load_id = '0;
    out_last = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      head_keep = head_keep | ({4{head[group]}} & row_keep[group]);
      head_error = head_error | ({4{head[group]}} & row_error[group]);
      head_match = head_match | ({4{head[group]}} & row_match[group]);
      head_failed = head_failed | (head[group] & group_failed[group]);
      head_load_id = head_load_id | ({4{head[group]}} & group_load_id[group]);
      out_last = out_last | (head[group] & group_last[group]);
      for (int lane = 0; lane < 4; lane++) begin
        head_index[lane] = head_index[lane] | ({9{head[group]}} & row_index[group][lane]);
        head_bitmap[lane] = head_bitmap[lane] | ({64{head[group]}} & row_bitmap[group][lane]);
      end
    end
  end

  // result rows, with every field of an unused lane zero
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      out_row[lane][63:0] = head_bitmap[lane] & {64{head_match[lane]}};
      out_row[lane][72:64] = head_index[lane] & {9{head_match[lane]}};
      out_row[lane][73] = head_match[lane];
      out_row[lane][74] = head_error[lane];
      out_row[lane][75] = head_failed & head_keep[lane];
      out_row[lane][79:76] = head_load_id & {4{head_keep[lane]}};
    end
  end

  assign out_keep = head_keep;

endmodule
