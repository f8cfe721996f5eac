// Ingress and channel alignment

module rmw_ingress (
  input clk,
  input rst_n,
  input scan_en,
  input ready,

  // West ports
  input wr_valid,
  input [511:0] wr_data,
  input [63:0] wr_be,
  input [12:0] wr_tile,
  input [5:0] wr_seq,
  input rr_valid,
  input [511:0] rr_data,
  input rr_poison,
  input [5:0] rr_seq,

  // Tag read in the port cycle of write beat 0
  output tag_read,
  output [12:0] tag_read_tile,

  // Job header with write beat 0 in the ingress register
  output job_create,
  output [5:0] job_seq,
  output [12:0] job_tile,

  // Journal write
  output journal_write,
  output [4:0] journal_slot,
  output [1:0] journal_beat,
  output [511:0] journal_data,
  output [63:0] journal_enables,

  // Jobs waiting for a re-sent return, and stored states
  input [31:0] awaited,
  input [127:0] states,

  // Lookups of write beat 0 in its ingress cycle
  input [3:0] live_state,
  input live_found,
  input [5:0] live_source,

  // Pass start in c1
  output pass_start,
  output pass_resent,
  output [5:0] pass_seq,
  output [3:0] pass_state,
  output pass_found,
  output [5:0] pass_source,
  output pass_delayed,
  output stream_active,
  output [1:0] stream_group,

  // Old line in c1 to c4, write data in c5 to c8
  output [511:0] old_beat,
  output old_poison,
  output [511:0] write_beat,
  output [63:0] write_enables,

  // Requested re-sent return that a lone start's pass kept out
  output resent_refused,
  output [5:0] resent_refused_seq,

  // Activity
  output beat_seen,
  output quiet,
  output protocol_error
);

  // Accept beats while ready, and read returns while a job waits for its re-sent return, with the rest of
  // a re-sent return once its job is merging. After a fabric reset ready stays low until a fill, which
  // waits for the faulted job to complete.
  localparam RETURN_NEW = 2'd0;
  localparam RETURN_RESENT = 2'd1;
  localparam RETURN_DROP = 2'd2;

  reg [1:0] rr_class;

  function automatic [2:0] older(input [2:0] age);
    older = age == 3'd7 ? 3'd7 : age + 3'd1;
  endfunction
  wire resend_wanted = |awaited;
  wire wr_accept = wr_valid && ready;
  wire rr_accept;

  reg [1:0] wr_count;
  reg [1:0] rr_count;
  reg wr_active;
  reg rr_active;

  assign rr_accept = rr_valid && (ready || resend_wanted || (rr_active && rr_class == RETURN_RESENT));

  assign tag_read = wr_accept && !wr_active;
  assign tag_read_tile = wr_tile;

  // Expect the next first return
  reg rr_started;
  reg [5:0] rr_expect;
  wire [5:0] rr_lead = rr_seq - rr_expect;

  // Count beats at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= 2'd0;
      wr_active <= 1'b0;
      rr_count <= 2'd0;
      rr_active <= 1'b0;
    end else begin
      if (wr_accept) begin
        wr_count <= wr_count + 2'd1;
        wr_active <= wr_count != 2'd3;
      end else begin
        wr_count <= 2'd0;
        wr_active <= 1'b0;
      end
      if (rr_accept) begin
        rr_count <= rr_count + 2'd1;
        rr_active <= rr_count != 2'd3;
      end else begin
        rr_count <= 2'd0;
        rr_active <= 1'b0;
      end
    end
  end

  wire wr_gap = wr_active && !wr_accept;
  wire rr_gap = rr_active && !rr_accept;

  // Register the west channels
  reg wr_in_valid;
  reg [1:0] wr_in_beat;
  reg rr_in_valid;
  reg [1:0] rr_in_beat;
  reg rr_in_new;
  reg rr_in_ready;
  reg rr_in_awaited;
  reg [3:0] rr_in_state;
  reg not_ready_beat;
  wire [511:0] wr_in_data;
  wire [63:0] wr_in_enables;
  wire [18:0] wr_in_header;
  wire [511:0] rr_in_data;
  wire [6:0] rr_in_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_in_valid <= 1'b0;
      rr_in_valid <= 1'b0;
      not_ready_beat <= 1'b0;
    end else begin
      wr_in_valid <= wr_accept;
      rr_in_valid <= rr_accept;
      not_ready_beat <= (wr_valid && !ready) || (rr_valid && !rr_accept);
    end
    wr_in_beat <= wr_count;
    rr_in_beat <= rr_count;
    // A first return at or ahead of the expected number is new, so a lone write start does not hold back the next job
    rr_in_new <= !rr_started || !rr_lead[5];
    rr_in_ready <= ready;
    rr_in_awaited <= awaited[rr_seq[4:0]];
    rr_in_state <= states[4 * rr_seq[4:0] +: 4];
  end

  rmw_gated_register #(
    .WIDTH(512 + 64 + 19)
  ) u_wr_in (
    .clk(clk),
    .scan_en(scan_en),
    .enable(wr_accept),
    .d({wr_tile, wr_seq, wr_be, wr_data}),
    .q({wr_in_header, wr_in_enables, wr_in_data})
  );

  rmw_gated_register #(
    .WIDTH(512 + 7)
  ) u_rr_in (
    .clk(clk),
    .scan_en(scan_en),
    .enable(rr_accept),
    .d({rr_poison, rr_seq, rr_data}),
    .q({rr_in_header, rr_in_data})
  );

  wire [12:0] wr_in_tile = wr_in_header[18:6];
  wire [5:0] wr_in_seq = wr_in_header[5:0];
  wire rr_in_poison = rr_in_header[6];
  wire [5:0] rr_in_seq = rr_in_header[5:0];

  // Take the job header and journal the write
  reg wr_started;
  reg [5:0] wr_expect;
  reg [4:0] wr_current;
  wire wr_first = wr_in_valid && wr_in_beat == 2'd0;
  wire wr_seq_error = wr_first && wr_started && wr_in_seq != wr_expect;

  wire rr_drop;
  wire [5:0] rr_drop_seq;
  wire rr_drop_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_started <= 1'b0;
      wr_expect <= 6'd0;
      wr_current <= 5'd0;
    end else if (wr_first) begin
      wr_started <= 1'b1;
      wr_expect <= wr_in_seq + 6'd1;
      wr_current <= wr_in_seq[4:0];
    end else if (rr_drop && wr_expect == rr_drop_seq) begin
      wr_started <= 1'b1;
      wr_expect <= rr_drop_seq + 6'd1;
    end
  end

  assign job_create = wr_first;
  assign job_seq = wr_in_seq;
  assign job_tile = wr_in_tile;

  assign journal_write = wr_in_valid;
  assign journal_slot = wr_first ? wr_in_seq[4:0] : wr_current;
  assign journal_beat = wr_in_beat;
  assign journal_data = wr_in_data;
  assign journal_enables = wr_in_enables;

  // Classify read returns
  reg [5:0] rr_current;
  wire rr_first = rr_in_valid && rr_in_beat == 2'd0;
  // A first return while ready is low is taken only as a re-sent return
  wire rr_is_new = rr_in_new && rr_in_ready;
  wire [1:0] rr_kind = rr_first ? (rr_is_new ? RETURN_NEW : (rr_in_awaited ? RETURN_RESENT : RETURN_DROP)) : rr_class;
  wire rr_seq_error = (rr_in_valid && !rr_first && rr_in_seq != rr_current) || (rr_first && rr_kind == RETURN_DROP);


  wire orphan_start;
  wire [5:0] orphan_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_started <= 1'b0;
      rr_expect <= 6'd0;
      rr_current <= 6'd0;
      rr_class <= RETURN_DROP;
    end else begin
      if (rr_first) begin
        rr_current <= rr_in_seq;
        rr_class <= rr_kind;
      end else if (rr_drop_rest) begin
        rr_class <= RETURN_DROP;
      end
      if (rr_first && rr_is_new) begin
        rr_started <= 1'b1;
        rr_expect <= rr_in_seq + 6'd1;
      end else if (orphan_start && rr_expect == orphan_seq) begin
        rr_started <= 1'b1;
        rr_expect <= orphan_seq + 6'd1;
      end
    end
  end

  // Pair the two channels
  reg [1:0] wr_waiting;
  reg [1:0] rr_waiting;
  reg [16:0] wr_queue [0:1];
  reg [5:0] rr_queue [0:1];
  reg [1:0] stream_left;
  reg [2:0] wr_age;
  reg [2:0] rr_age;
  reg [2:0] rr_age_next;
  reg stream_paired;

  wire wr_head_now = wr_first;
  wire rr_head_now = rr_first && rr_kind == RETURN_NEW;
  wire stream_busy = stream_left != 2'd0;
  wire wr_avail = wr_waiting != 2'd0 || wr_head_now;
  wire rr_avail = rr_waiting != 2'd0 || rr_head_now;
  wire [16:0] wr_header_now = {live_source, live_found, live_state, wr_in_seq};
  wire [16:0] wr_pair = wr_waiting != 2'd0 ? wr_queue[0] : wr_header_now;
  wire [5:0] wr_pair_seq = wr_pair[5:0];
  wire [5:0] rr_pair_seq = rr_waiting != 2'd0 ? rr_queue[0] : rr_in_seq;
  wire pair_match = wr_pair_seq == rr_pair_seq;
  wire [5:0] pair_lead = rr_pair_seq - wr_pair_seq;
  // The pass header is chosen from a re-sent candidate before the pairing is known, so a re-sent return
  // goes first and an alignment in its cycle waits
  wire resent_candidate = rr_first && !rr_in_new;
  wire align = wr_avail && rr_avail && pair_match && !stream_busy && !resent_candidate;
  wire resent_now = rr_first && rr_kind == RETURN_RESENT;
  wire resent_start = resent_now && !stream_busy;
  wire pair_error = wr_avail && rr_avail && !pair_match;

  // Give up on a channel start whose partner has not come within the skew limit, or that meets a later job's
  // start on the other channel. A lone write start still runs its pass with an unreadable old line, so that the
  // job leaves and retires in order; a lone return is dropped with its beats. While a re-read is outstanding a
  // lone write start waits until a later return presses it or a later write start comes, so that its pass cannot
  // keep out the re-sent return. Waiting longer would delay every later pass by up to eight cycles, more than the
  // write skew buffer holds.
  wire wr_behind = pair_error && !pair_lead[5];
  wire rr_behind = pair_error && pair_lead[5];
  wire wr_alone = wr_waiting != 2'd0 && ((wr_age >= 3'd3 && !rr_avail) || wr_behind);
  wire rr_alone = rr_waiting != 2'd0 && ((rr_age >= 3'd3 && !wr_avail) || rr_behind);
  assign orphan_start = wr_alone && !stream_busy && !resent_now && !resent_candidate && (wr_behind || wr_head_now || !resend_wanted);
  assign orphan_seq = wr_queue[0][5:0];
  assign rr_drop = rr_alone;
  assign rr_drop_seq = rr_queue[0];
  wire wr_leave = align || orphan_start;
  wire rr_leave = align || rr_drop;

  // Ask again for a re-sent return that the pass of a lone start, or of a job that one delayed, kept out.
  // A pass on time never meets a re-sent return that keeps the slot rules.
  reg stream_late;

  assign resent_refused = resent_now && stream_busy && stream_late;
  assign resent_refused_seq = rr_in_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_waiting <= 2'd0;
      rr_waiting <= 2'd0;
      stream_left <= 2'd0;
      stream_paired <= 1'b0;
      stream_late <= 1'b0;
      wr_age <= 3'd0;
      rr_age <= 3'd0;
    end else begin
      wr_waiting <= wr_waiting + 2'(wr_head_now) - 2'(wr_leave);
      rr_waiting <= rr_waiting + 2'(rr_head_now) - 2'(rr_leave);
      if (align || resent_start || orphan_start) begin
        stream_left <= 2'd3;
        stream_paired <= align;
        stream_late <= pass_delayed;
      end else if (stream_busy) begin
        stream_left <= stream_left - 2'd1;
      end
      if (wr_leave || wr_waiting == 2'd0) begin
        wr_age <= 3'd0;
      end else if (wr_age != 3'd7) begin
        wr_age <= wr_age + 3'd1;
      end
      // A return start ages from its arrival, also while second in the queue, so that it is given up before
      // the next return's beats arrive behind it
      if (rr_waiting == 2'd0) begin
        rr_age <= 3'd0;
      end else if (rr_leave) begin
        rr_age <= rr_waiting == 2'd2 ? older(rr_age_next) : 3'd0;
      end else begin
        rr_age <= older(rr_age);
      end
      rr_age_next <= rr_waiting == 2'd2 && !rr_leave ? older(rr_age_next) : 3'd0;
    end
  end

  // Queue waiting channel starts
  always_ff @(posedge clk) begin
    if (wr_leave) begin
      wr_queue[0] <= wr_queue[1];
    end
    if (rr_leave) begin
      rr_queue[0] <= rr_queue[1];
    end
    if (wr_head_now) begin
      if (wr_waiting == 2'd0 || (wr_waiting == 2'd1 && wr_leave)) begin
        wr_queue[0] <= wr_header_now;
      end else begin
        wr_queue[1] <= wr_header_now;
      end
    end
    if (rr_head_now) begin
      if (rr_waiting == 2'd0 || (rr_waiting == 2'd1 && rr_leave)) begin
        rr_queue[0] <= rr_in_seq;
      end else begin
        rr_queue[1] <= rr_in_seq;
      end
    end
  end

  wire skew_error = (wr_age == 3'd3 && wr_waiting != 2'd0 && !align) || (rr_age == 3'd3 && rr_waiting != 2'd0 && !align)
                    || (rr_age_next == 3'd3 && rr_waiting == 2'd2);

  assign pass_start = align || resent_start || orphan_start;
  assign pass_resent = resent_start;
  // A pass that starts after the later channel's beat 0 has missed the job's issue slot, so its job leaves late
  assign pass_delayed = orphan_start || (align && wr_waiting != 2'd0 && rr_waiting != 2'd0);
  // Choose the pass header without the pairing decision, which comes late in the cycle.
  // A reserved state marks the old line of a lone write start as unreadable.
  assign pass_seq = resent_candidate ? rr_in_seq : wr_pair_seq;
  assign pass_state = resent_candidate ? rr_in_state : (wr_alone ? 4'hf : wr_pair[9:6]);
  assign pass_found = !resent_candidate && wr_pair[10];
  assign pass_source = wr_pair[16:11];
  assign stream_group = stream_busy ? 2'd0 - stream_left : 2'd0;
  assign stream_active = stream_busy;

  // Take a paired pass's old-line beats from the buffer head while it holds any, else from the ingress register.
  // A re-sent return's beats always come from the ingress register, and the pass of a lone write start reads
  // none. The select uses registered terms only, since it feeds the decompressor.
  wire paired_active = align || (stream_busy && stream_paired);
  wire rr_buffer_empty;
  wire [512:0] rr_buffer_head;
  wire rr_new_beat = rr_in_valid && rr_kind == RETURN_NEW;
  wire rr_take_buffer = !rr_buffer_empty && (stream_busy ? stream_paired : !resent_candidate);
  wire rr_pop = paired_active && rr_take_buffer;

  // A dropped return's beats are the newest in the buffer (a return start is given up before the next one's
  // beats arrive), so a drop takes them back from the tail, and refuses the rest of the return still arriving.
  // A beat pushed in the drop cycle is a later return's beat 0 and stays.
  reg [2:0] rr_tail;
  assign rr_drop_rest = rr_drop && rr_class == RETURN_NEW && rr_current == rr_drop_seq;
  wire rr_drop_beat = rr_drop_rest && rr_in_valid && !rr_first;
  wire rr_push = rr_new_beat && !rr_drop_beat && !(paired_active && !rr_take_buffer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_tail <= 3'd0;
    end else if (rr_drop || (rr_first && rr_kind == RETURN_NEW)) begin
      rr_tail <= {2'd0, rr_push && rr_first};
    end else if (rr_push) begin
      rr_tail <= rr_tail + 3'd1;
    end
  end

  // The buffer holds every beat of both queued return starts. Passes of lone write starts can delay a paired
  // pass until eight beats wait for it.
  rmw_skew_buffer #(
    .WIDTH(513),
    .DEPTH(8),
    .INDEX(3)
  ) u_rr_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(rr_push),
    .push_data({rr_in_poison, rr_in_data}),
    .pop(rr_pop),
    .cut(rr_drop ? {1'b0, rr_tail} : 4'd0),
    .head(rr_buffer_head),
    .empty(rr_buffer_empty)
  );

  assign old_beat = rr_take_buffer ? rr_buffer_head[511:0] : rr_in_data;
  assign old_poison = rr_take_buffer ? rr_buffer_head[512] : rr_in_poison;

  // Hold write beats until the merge in c5+g, moving each into a head register in c4+g.
  // Each beat keeps its number, and a pass takes the head only for its own group, so a cut job leaves no
  // beats behind and takes none of the next job's. A missing beat merges with no byte enabled.
  reg [2:0] new_pass_delay;
  reg [1:0] write_left;
  wire write_fetch = new_pass_delay[2] || write_left != 2'd0;
  wire [1:0] write_group = new_pass_delay[2] ? 2'd0 : 2'd0 - write_left;
  wire wr_buffer_empty;
  wire [577:0] wr_buffer_head;
  wire write_match = !wr_buffer_empty && wr_buffer_head[577:576] == write_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_pass_delay <= 3'd0;
      write_left <= 2'd0;
    end else begin
      new_pass_delay <= {new_pass_delay[1:0], align || orphan_start};
      if (new_pass_delay[2]) begin
        write_left <= 2'd3;
      end else if (write_left != 2'd0) begin
        write_left <= write_left - 2'd1;
      end
    end
  end

  rmw_skew_buffer #(
    .WIDTH(578),
    .DEPTH(7),
    .INDEX(3)
  ) u_wr_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(wr_in_valid),
    .push_data({wr_in_beat, wr_in_enables, wr_in_data}),
    .pop(write_fetch && write_match),
    .cut(4'd0),
    .head(wr_buffer_head),
    .empty(wr_buffer_empty)
  );

  rmw_gated_register #(
    .WIDTH(576)
  ) u_write_head (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_fetch),
    .d({wr_buffer_head[575:512] & {64{write_match}}, wr_buffer_head[511:0]}),
    .q({write_enables, write_beat})
  );

  // Check the re-sent return slot
  reg [2:0] start_age;
  reg [2:0] resent_window;
  wire any_first = wr_first || (rr_first && rr_kind != RETURN_RESENT);
  wire resent_close = resent_now && start_age < 3'd3;
  wire resent_crowded = (resent_now && wr_in_valid) || (resent_window != 3'd0 && (wr_in_valid || (rr_first && resent_window > 3'd4)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_age <= 3'd7;
      resent_window <= 3'd0;
    end else begin
      if (any_first || resent_now) begin
        start_age <= 3'd0;
      end else if (start_age != 3'd7) begin
        start_age <= start_age + 3'd1;
      end
      if (resent_now) begin
        resent_window <= 3'd7;
      end else if (resent_window != 3'd0) begin
        resent_window <= resent_window - 3'd1;
      end
    end
  end

  // Report activity for journal merges
  assign beat_seen = wr_in_valid || rr_in_valid;
  assign quiet = wr_waiting == 2'd0 && rr_waiting == 2'd0 && !wr_active && !rr_active && rr_buffer_empty && !stream_busy && wr_buffer_empty;

  // Every beat of a first return taken while not ready counts
  wire rr_not_ready_beat = rr_in_valid && !rr_in_ready && rr_kind == RETURN_DROP;

  assign protocol_error = not_ready_beat || rr_not_ready_beat || wr_gap || rr_gap || wr_seq_error || rr_seq_error || pair_error || skew_error
                          || resent_close || resent_crowded || (resent_now && !resent_start);

endmodule
