// release 1.3's rtl/pb_fetch.sv (commit dd9620e), written by make release-sources
module pb_fetch (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane_flush,

  input  logic        start_express,
  input  logic        start_preempt,
  input  logic [15:0] frame_addr,
  input  logic [10:0] frame_length,
  input  logic [2:0]  frame_class,
  output logic        express_free,
  output logic        preempt_free,

  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [15:0] rd_req_addr,
  output logic        rd_req_express,

  input  logic        rsp_valid,
  input  logic        rsp_express,
  input  logic [63:0] rsp_data,
  input  logic        rsp_miss,

  output logic        express_write,
  output logic        preempt_write,
  output logic [63:0] write_data,
  output logic        write_half,
  input  logic        express_release,
  input  logic        preempt_release,
  input  logic        express_skipping,
  input  logic        preempt_skipping,

  output logic        express_record_valid,
  output logic [10:0] express_record_length,
  output logic [2:0]  express_record_class,
  input  logic        express_record_take,
  output logic        preempt_record_valid,
  output logic [10:0] preempt_record_length,
  output logic [2:0]  preempt_record_class,
  input  logic        preempt_record_take,

  output logic [2:0]  fetch_frames,
  output logic        read_miss_event
);

  // stream 1 is express, stream 0 preemptable, as in the read tag
  logic [1:0]  start;
  logic [1:0]  free;
  logic [1:0]  candidate;
  logic [15:0] candidate_addr [2];
  logic [1:0]  load;
  logic [1:0]  keep;
  logic [1:0]  miss;
  logic [1:0]  last_word;
  logic [1:0]  half_word;
  logic [1:0]  release_word;
  logic [1:0]  record_take;
  logic [1:0]  record_valid;
  logic [10:0] record_length [2];
  logic [2:0]  record_class [2];
  logic [1:0]  record_count [2];
  logic [1:0]  taken_active;
  logic [1:0]  taken_skipped;
  logic [1:0]  short_lead;
  logic [1:0]  retrying;
  logic        register_open;
  logic        preempt_paced;
  logic        newest_express;
  logic        preempt_ahead;
  logic        preempt_first;
  logic [7:0]  start_words;
  logic        start_half;

  assign start = {start_express, start_preempt};
  assign release_word = {express_release, preempt_release};
  assign record_take = {express_record_take, preempt_record_take};

  // 64-bit words of the new frame, and whether its last one is half used
  assign start_words = 8'((frame_length + 11'd7) >> 3);
  assign start_half = (frame_length[2:0] != 3'd0) && (frame_length[2:0] <= 3'd4);

  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int CREDIT_BITS = (s == 1) ? 5 : 10;
    localparam logic [CREDIT_BITS-1:0] SPACE = CREDIT_BITS'((s == 1) ? 16 : 512);

    logic [15:0] slot_addr [2];
    logic [7:0]  slot_words [2];
    logic [1:0]  slot_half;
    logic [1:0]  slot_valid;
    logic        request_active;
    logic        request_slot;
    logic [7:0]  request_index;
    logic        request_finish;
    logic        response_slot;
    logic [7:0]  response_index;
    logic [3:0]  outstanding;
    logic [3:0]  outstanding_next;
    logic [3:0]  discard;
    logic [CREDIT_BITS-1:0] credit;
    logic [CREDIT_BITS-1:0] credit_return;
    logic        response;
    logic        drop;
    logic        arrival;
    logic [1:0]  arrived;
    logic [1:0]  arrived_now;
    logic [10:0] queue_length [2];
    logic [2:0]  queue_class [2];
    logic [1:0]  queue_count;
    logic [1:0]  push_index;

    // responses of this stream
    assign response = rsp_valid && (rsp_express == 1'(s));
    assign drop = response && (discard != 4'd0 || lane_flush);
    assign miss[s] = response && !drop && rsp_miss;
    assign keep[s] = response && !drop && !rsp_miss;
    assign last_word[s] = (response_index + 8'd1 == slot_words[response_slot]);
    assign half_word[s] = last_word[s] && slot_half[response_slot];
    assign arrival = keep[s] && (response_index == 8'd0);

    // next read of this stream
    assign candidate[s] = (request_active || start[s]) && !miss[s] && !lane_flush
                       && (credit >= CREDIT_BITS'(2)) && (outstanding < 4'd8);
    assign candidate_addr[s] = start[s] ? frame_addr
                                        : slot_addr[request_slot] + 16'(request_index);
    assign request_finish = (request_index + 8'd1 == slot_words[request_slot]);

    assign free[s] = !request_active && !start[s] && (queue_count != 2'd2);

    // reads remain for a frame that the transmitter has already taken
    assign taken_active[s] = request_active && (queue_count == 2'd0);

    // fewer than 16 words held or requested
    assign short_lead[s] = (credit > SPACE - CREDIT_BITS'(16));

    // the last response was a miss, so the stream is waiting for the ingress
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        retrying[s] <= 1'b0;
      end else if (lane_flush || keep[s]) begin
        retrying[s] <= 1'b0;
      end else if (miss[s]) begin
        retrying[s] <= 1'b1;
      end
    end

    // fetch state: two frame slots, requests run ahead of responses
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= '0;
        request_active <= 1'b0;
        request_slot <= 1'b0;
        request_index <= '0;
        response_slot <= 1'b0;
        response_index <= '0;
      end else if (lane_flush) begin
        slot_valid <= '0;
        request_active <= 1'b0;
        request_slot <= 1'b0;
        request_index <= '0;
        response_slot <= 1'b0;
        response_index <= '0;
      end else begin
        // a start always finds request_slot pointing at the free slot
        for (int i = 0; i < 2; i++) begin
          if (start[s] && request_slot == 1'(i)) begin
            slot_valid[i] <= 1'b1;
          end else if (keep[s] && last_word[s] && response_slot == 1'(i)) begin
            slot_valid[i] <= 1'b0;
          end
        end

        // a miss requests again from the missed word
        if (miss[s]) begin
          request_active <= 1'b1;
          request_slot <= response_slot;
          request_index <= response_index;
        end else if (start[s]) begin
          request_active <= 1'b1;
          request_index <= load[s] ? 8'd1 : 8'd0;
        end else if (load[s] && request_finish) begin
          request_active <= slot_valid[!request_slot];
          request_slot <= !request_slot;
          request_index <= '0;
        end else if (load[s]) begin
          request_index <= request_index + 8'd1;
        end

        if (keep[s] && last_word[s]) begin
          response_slot <= !response_slot;
          response_index <= '0;
        end else if (keep[s]) begin
          response_index <= response_index + 8'd1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      for (int i = 0; i < 2; i++) begin
        if (start[s] && request_slot == 1'(i)) begin
          slot_addr[i] <= frame_addr;
          slot_words[i] <= start_words;
          slot_half[i] <= start_half;
        end
      end
    end

    // outstanding reads and the responses still to be dropped
    assign outstanding_next = outstanding + 4'(load[s]) - 4'(response);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding <= '0;
        discard <= '0;
      end else begin
        outstanding <= outstanding_next;
        if (lane_flush) begin
          discard <= outstanding_next;
        end else if (drop) begin
          discard <= discard - 4'd1;
        end else if (miss[s]) begin
          discard <= outstanding_next;
        end
      end
    end

    // credit in 32-bit words of buffer space. Every read is charged two words,
    // so a dropped response gives both back and a kept half word one.
    assign credit_return = CREDIT_BITS'((drop || miss[s]) ? 2 : 0)
                         + CREDIT_BITS'((s == 0 && keep[s] && half_word[s]) ? 1 : 0)
                         + CREDIT_BITS'(release_word[s] ? ((s == 1) ? 2 : 1) : 0);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit <= SPACE;
      end else if (lane_flush) begin
        credit <= SPACE - CREDIT_BITS'({outstanding_next, 1'b0});
      end else begin
        credit <= credit + credit_return - CREDIT_BITS'(load[s] ? 2 : 0);
      end
    end

    // frame records in start order
    assign arrived_now[0] = arrived[0] || arrival;
    assign arrived_now[1] = arrived[1] || (arrival && arrived[0]);
    assign record_valid[s] = (queue_count != 2'd0) && arrived_now[0];
    assign record_length[s] = queue_length[0];
    assign record_class[s] = queue_class[0];
    assign record_count[s] = queue_count;
    assign push_index = queue_count - 2'(record_take[s]);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count <= '0;
        arrived <= '0;
      end else if (lane_flush) begin
        queue_count <= '0;
        arrived <= '0;
      end else begin
        queue_count <= queue_count + 2'(start[s]) - 2'(record_take[s]);
        if (record_take[s]) begin
          arrived <= {1'b0, arrived_now[1]};
        end else begin
          arrived <= arrived_now;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (record_take[s]) begin
        queue_length[0] <= queue_length[1];
        queue_class[0] <= queue_class[1];
      end
      for (int i = 0; i < 2; i++) begin
        if (start[s] && push_index == 2'(i)) begin
          queue_length[i] <= frame_length;
          queue_class[i] <= frame_class;
        end
      end
    end

    frame_slot_free : assert property (@(posedge core_clk) disable iff (!rst_n)
      !start[s] || lane_flush || (!request_active && !slot_valid[request_slot]));
  end

  assign express_free = free[1];
  assign preempt_free = free[0];

  // order of the two streams' latest starts
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_express <= 1'b0;
    end else if (start_express) begin
      newest_express <= 1'b1;
    end else if (start_preempt) begin
      newest_express <= 1'b0;
    end
  end

  // request register at the partition pins, express first. A preemptable
  // read is never loaded behind one that transfers, so two never transfer in
  // consecutive cycles.
  // A preemptable stream short of 16 words goes first while its frame is on
  // the wire, or is older than the express one, and no express frame is on
  // the wire. Such a frame cannot end before its minimum fragment and would
  // otherwise be starved into an abort by an express burst. A stream that is
  // retrying after a miss never goes first, so that polling for unwritten
  // words does not hold back the other stream.
  // Reads that remain for an aborted frame only feed the transmitter's skip,
  // so they never go ahead of the other stream.
  assign taken_skipped = taken_active & {express_skipping, preempt_skipping};
  assign register_open = !rd_req_valid || rd_req_ready;
  assign preempt_paced = !(rd_req_valid && rd_req_ready && !rd_req_express);
  assign preempt_ahead = retrying[1] || taken_skipped[1]
                      || (!taken_active[1] && !taken_skipped[0]
                          && (taken_active[0] || newest_express || start_express));
  assign preempt_first = preempt_ahead && short_lead[0] && !retrying[0] && candidate[0];
  assign load[1] = register_open && candidate[1] && !preempt_first;
  assign load[0] = register_open && candidate[0] && preempt_paced && (!candidate[1] || preempt_first);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_addr <= '0;
      rd_req_express <= 1'b0;
    end else if (load != 2'b00) begin
      rd_req_valid <= 1'b1;
      rd_req_addr <= load[1] ? candidate_addr[1] : candidate_addr[0];
      rd_req_express <= load[1];
    end else if (rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end
  end

  // kept words to the stream buffers
  assign express_write = keep[1];
  assign preempt_write = keep[0];
  assign write_data = rsp_data;
  assign write_half = rsp_express ? half_word[1] : half_word[0];

  assign express_record_valid = record_valid[1];
  assign express_record_length = record_length[1];
  assign express_record_class = record_class[1];
  assign preempt_record_valid = record_valid[0];
  assign preempt_record_length = record_length[0];
  assign preempt_record_class = record_class[0];

  assign fetch_frames = 3'(record_count[1]) + 3'(record_count[0])
                      + 3'(start_express) + 3'(start_preempt);
  assign read_miss_event = miss[1] || miss[0];

endmodule
