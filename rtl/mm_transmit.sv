module mm_transmit (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_flush,

  input  logic        preemption_active,
  input  logic [1:0]  add_frag_size,
  input  logic        hold_req,
  input  logic        send_verify,
  input  logic        send_respond,
  output logic        verify_sent,
  output logic        respond_sent,

  input  logic        express_record_valid,
  input  logic [10:0] express_record_length,
  input  logic [2:0]  express_record_class,
  output logic        express_record_take,
  input  logic        preempt_record_valid,
  input  logic [10:0] preempt_record_length,
  input  logic [2:0]  preempt_record_class,
  output logic        preempt_record_take,

  input  logic [31:0] express_word,
  input  logic [4:0]  express_fill,
  output logic        express_take,
  input  logic [31:0] preempt_word,
  input  logic        preempt_word_valid,
  input  logic [9:0]  preempt_fill,
  output logic        preempt_take,
  output logic        express_skipping,
  output logic        preempt_skipping,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic [3:0]  tx_en,
  output logic [3:0]  tx_er,
  output logic [2:0]  tx_count,

  output logic [1:0]  transmit_frames,
  output logic        config_boundary,

  output logic        express_frame_event,
  output logic        preempt_frame_event,
  output logic [2:0]  sent_class,
  output logic [10:0] sent_length,
  output logic        continuation_event,
  output logic        express_split_event,
  output logic        underrun_split_event,
  output logic        hold_split_event,
  output logic        abort_event
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DATA,
    CHECK,
    BODY,
    GAP
  } phase_t;

  typedef enum logic [1:0] {
    EXPRESS_FRAME,
    PREEMPT_FRAME,
    VERIFY_PACKET,
    RESPOND_PACKET
  } packet_t;

  localparam logic [31:0] PREAMBLE = 32'h5555_5555;
  localparam logic [7:0]  SFD = 8'hD5;
  localparam logic [7:0]  SMD_VERIFY = 8'h07;
  localparam logic [7:0]  SMD_RESPOND = 8'h19;
  // mcrc of the 60 zero bytes of a verify or respond mpacket
  localparam logic [31:0] ZERO_BODY_MCRC = 32'h0412_76F7;

  logic        step;
  phase_t      phase;
  packet_t     packet;
  logic [3:0]  steps_left;
  logic        continuation;

  logic        out_data;
  logic        out_preempt;
  logic [31:0] crc_express;
  logic [31:0] crc_preempt;
  logic [31:0] crc_base;
  logic [31:0] crc_now;

  logic [10:0] express_length;
  logic [2:0]  express_class;
  logic [10:0] express_rest;
  logic [8:0]  express_skip;

  logic        suspended;
  logic        preempt_smd;
  logic        preempt_splittable;
  logic [1:0]  preempt_mf;
  logic [10:0] preempt_length;
  logic [2:0]  preempt_class;
  logic [10:0] preempt_rest;
  logic [6:0]  mpacket_words;
  logic [1:0]  frame_count;
  logic [1:0]  preempt_count;
  logic [1:0]  fragment_count;
  logic [8:0]  preempt_skip;
  logic        frame_on_wire;

  logic        express_waiting;
  logic        due;
  logic        hold_active;
  logic        resume_ready;
  logic        start_verify;
  logic        start_respond;
  logic        start_express;
  logic        start_resume;
  logic        start_preempt;
  logic        start_any;

  logic        wire_express;
  logic [10:0] rest;
  logic        word_ready;
  logic [31:0] stream_word;
  logic [8:0]  rest_words;
  logic        whole_rest_buffered;
  logic        split_point;
  logic        last_split_point;
  logic        split_for_express;
  logic        split_for_hold;
  logic        split_for_underrun;
  logic        split;
  logic        abort;
  logic        send_data;
  logic        frame_done;
  logic        frame_ending;
  logic        frame_sent;

  logic [31:0] next_data;
  logic        next_en;
  logic        next_er;
  logic [2:0]  next_count;
  logic        next_valid;

  logic        crc_express_load;
  logic        crc_preempt_load;
  logic        express_advance;
  logic        preempt_advance;
  logic        express_rest_load;
  logic        express_skip_load;
  logic        preempt_rest_load;
  logic        mpacket_load;
  logic        preempt_skip_load;
  logic        word_clk;
  logic        crc_express_clk;
  logic        crc_preempt_clk;
  logic        express_record_clk;
  logic        express_rest_clk;
  logic        express_skip_clk;
  logic        preempt_record_clk;
  logic        preempt_rest_clk;
  logic        mpacket_clk;
  logic        preempt_skip_clk;

  // the output register moves on when it is empty or the gearbox takes it
  assign step = (!tx_valid || tx_ready) && !lane_flush;

  // running crc over the word in the output register, up to its byte count.
  // Each result bit is one flat xor of crc and data bits, because a chain of
  // byte steps is twice as deep as the cycle allows.
  assign crc_base = out_preempt ? crc_preempt : crc_express;

  for (genvar n = 1; n <= 4; n++) begin : g_crc_count
    logic [31:0] value;

    for (genvar i = 0; i < 32; i++) begin : g_bit
      localparam logic [31:0] CRC_MASK = crc_mask(n, i, 1'b0);
      localparam logic [31:0] DATA_MASK = crc_mask(n, i, 1'b1);

      assign value[i] = ^(crc_base & CRC_MASK) ^ ^(tx_data & DATA_MASK);
    end
  end

  always_comb begin
    case (tx_count[1:0])
      2'd1: crc_now = g_crc_count[1].value;
      2'd2: crc_now = g_crc_count[2].value;
      2'd3: crc_now = g_crc_count[3].value;
      default: crc_now = g_crc_count[4].value;
    endcase
  end

  // choice of the next packet, verify and respond first
  assign express_waiting = express_record_valid && (express_skip == 9'd0);
  assign due = send_verify || send_respond;
  // a hold request is ignored while preemption is not active
  assign hold_active = hold_req && preemption_active;
  assign resume_ready = suspended && !express_waiting && !hold_active && !due
                     && (whole_rest_buffered
                         || ((preempt_fill[9:4] >= 6'(preempt_mf) + 6'd1)
                             && (preempt_rest[10:6] >= 5'(preempt_mf) + 5'd2)));

  assign start_any = step && (phase == IDLE)
                  && (due || express_waiting || resume_ready
                      || (!suspended && preempt_record_valid && (preempt_skip == 9'd0) && !hold_active));
  assign start_respond = start_any && send_respond;
  assign start_verify = start_any && !send_respond && send_verify;
  assign start_express = start_any && !due && express_waiting;
  assign start_resume = start_any && !due && !express_waiting && suspended;
  assign start_preempt = start_any && !due && !express_waiting && !suspended;

  // decision for the next word of a frame
  assign wire_express = (packet == EXPRESS_FRAME);
  assign rest = wire_express ? express_rest : preempt_rest;
  assign word_ready = wire_express ? (express_fill != 5'd0) : preempt_word_valid;
  assign stream_word = wire_express ? express_word : preempt_word;
  assign rest_words = 9'((rest + 11'd3) >> 2);
  assign whole_rest_buffered = (preempt_fill >= 10'((preempt_rest + 11'd3) >> 2));

  assign split_point = !wire_express && preempt_smd && preempt_splittable
                    && (mpacket_words >= {3'(preempt_mf) + 3'd1, 4'd0})
                    && (preempt_rest[10:6] != 5'd0);
  assign last_split_point = split_point && (preempt_rest[10:6] == 5'd1) && (preempt_rest[5:2] == 4'd0);
  assign split_for_express = split_point && (express_waiting || due);
  assign split_for_hold = split_point && !split_for_express && hold_active;
  assign split_for_underrun = split_point && !split_for_express && !hold_active
                           && (!word_ready || (last_split_point && !whole_rest_buffered));
  assign split = (phase == DATA) && (split_for_express || split_for_hold || split_for_underrun);
  assign abort = (phase == DATA) && !split && !word_ready;
  assign send_data = (phase == DATA) && !split && word_ready;
  assign frame_done = (phase == CHECK) && (packet == EXPRESS_FRAME || packet == PREEMPT_FRAME);

  // a frame counts as sent once its check word is wholly in the tx fifo, which
  // is when the gearbox takes the first gap word behind it
  assign frame_sent = step && frame_ending && (phase == GAP) && (steps_left == 4'd1);

  // next word
  always_comb begin
    next_valid = 1'b1;
    next_data = PREAMBLE;
    next_en = 1'b1;
    next_er = 1'b0;
    next_count = 3'd4;
    case (phase)
      IDLE: begin
        next_valid = start_any;
      end
      HEADER: begin
        case (packet)
          VERIFY_PACKET:  next_data = {SMD_VERIFY, 24'h55_5555};
          RESPOND_PACKET: next_data = {SMD_RESPOND, 24'h55_5555};
          EXPRESS_FRAME:  next_data = {SFD, 24'h55_5555};
          default: begin
            if (continuation) begin
              next_data = {smd_code(1'b1, fragment_count), smd_code(1'b0, preempt_count), 16'h5555};
            end else if (preempt_smd) begin
              next_data = {smd_start(preempt_count), 24'h55_5555};
            end else begin
              next_data = {SFD, 24'h55_5555};
            end
          end
        endcase
      end
      DATA: begin
        if (split) begin
          next_data = ~crc_now ^ 32'h0000_FFFF;
        end else if (abort) begin
          next_data = '0;
          next_er = 1'b1;
          next_count = 3'd1;
        end else begin
          next_data = stream_word;
          next_count = (rest[10:2] == 9'd0) ? {1'b0, rest[1:0]} : 3'd4;
        end
      end
      CHECK: begin
        next_data = (packet == VERIFY_PACKET || packet == RESPOND_PACKET) ? ZERO_BODY_MCRC : ~crc_now;
      end
      BODY: begin
        next_data = '0;
      end
      default: begin
        next_data = '0;
        next_en = 1'b0;
      end
    endcase
  end

  // output register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      out_data <= 1'b0;
    end else if (lane_flush) begin
      tx_valid <= 1'b0;
      out_data <= 1'b0;
    end else if (step) begin
      tx_valid <= next_valid;
      out_data <= send_data;
    end
  end

  clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (step || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_en <= '0;
      tx_er <= '0;
      tx_count <= '0;
      out_preempt <= 1'b0;
    end else begin
      tx_data <= next_data;
      tx_en <= {4{next_en}};
      tx_er <= {4{next_er}};
      tx_count <= next_count;
      out_preempt <= !wire_express;
    end
  end

  // running crc of each stream, kept for the suspended frame
  assign crc_express_load = step && (start_express || (out_data && !out_preempt));
  assign crc_preempt_load = step && (start_preempt || (out_data && out_preempt));

  clock_gate u_crc_express_gate (
    .clk       (core_clk),
    .enable    (crc_express_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (crc_express_clk)
  );

  always_ff @(posedge crc_express_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_express <= '1;
    end else if (start_express) begin
      crc_express <= '1;
    end else begin
      crc_express <= crc_now;
    end
  end

  clock_gate u_crc_preempt_gate (
    .clk       (core_clk),
    .enable    (crc_preempt_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (crc_preempt_clk)
  );

  always_ff @(posedge crc_preempt_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_preempt <= '1;
    end else if (start_preempt) begin
      crc_preempt <= '1;
    end else begin
      crc_preempt <= crc_now;
    end
  end

  crc_express_starts : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(step && start_express) || crc_express == '1);

  crc_preempt_starts : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(step && start_preempt) || crc_preempt == '1);

  // packet sequence
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      packet <= EXPRESS_FRAME;
      steps_left <= '0;
      continuation <= 1'b0;
    end else if (lane_flush) begin
      // a flush cuts the packet on the wire with its gap, so the transmitter
      // owes a whole minimum gap, and a packet kind that raises no event
      phase <= GAP;
      packet <= EXPRESS_FRAME;
      steps_left <= 4'd2;
    end else if (step) begin
      case (phase)
        IDLE: begin
          if (start_any) begin
            phase <= HEADER;
            continuation <= start_resume;
            if (start_respond) begin
              packet <= RESPOND_PACKET;
            end else if (start_verify) begin
              packet <= VERIFY_PACKET;
            end else if (start_express) begin
              packet <= EXPRESS_FRAME;
            end else begin
              packet <= PREEMPT_FRAME;
            end
          end
        end
        HEADER: begin
          phase <= (packet == VERIFY_PACKET || packet == RESPOND_PACKET) ? BODY : DATA;
          steps_left <= 4'd14;
        end
        DATA: begin
          if (split || abort) begin
            phase <= GAP;
            steps_left <= 4'd2;
          end else if (rest[10:2] == 9'd0 || rest == 11'd4) begin
            phase <= CHECK;
          end
        end
        BODY: begin
          if (steps_left == 4'd0) begin
            phase <= CHECK;
          end
          steps_left <= steps_left - 4'd1;
        end
        CHECK: begin
          phase <= GAP;
          steps_left <= 4'd2;
        end
        default: begin
          if (steps_left == 4'd0) begin
            phase <= IDLE;
          end
          steps_left <= steps_left - 4'd1;
        end
      endcase
    end
  end

  // express frame
  assign express_advance = step && wire_express && send_data;
  assign express_rest_load = express_record_take || express_advance;
  assign express_skip_load = lane_flush || (step && wire_express && abort)
                          || (express_skip != 9'd0 && express_fill != 5'd0);

  clock_gate u_express_record_gate (
    .clk       (core_clk),
    .enable    (express_record_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (express_record_clk)
  );

  always_ff @(posedge express_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      express_length <= '0;
      express_class <= '0;
    end else begin
      express_length <= express_record_length;
      express_class <= express_record_class;
    end
  end

  clock_gate u_express_rest_gate (
    .clk       (core_clk),
    .enable    (express_rest_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (express_rest_clk)
  );

  always_ff @(posedge express_rest_clk or negedge rst_n) begin
    if (!rst_n) begin
      express_rest <= '0;
    end else if (express_record_take) begin
      express_rest <= express_record_length;
    end else begin
      express_rest <= express_rest - ((express_rest[10:2] == 9'd0) ? express_rest : 11'd4);
    end
  end

  clock_gate u_express_skip_gate (
    .clk       (core_clk),
    .enable    (express_skip_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (express_skip_clk)
  );

  always_ff @(posedge express_skip_clk or negedge rst_n) begin
    if (!rst_n) begin
      express_skip <= '0;
    end else if (lane_flush) begin
      express_skip <= '0;
    end else if (step && wire_express && abort) begin
      express_skip <= rest_words;
    end else begin
      express_skip <= express_skip - 9'd1;
    end
  end

  express_skip_flushed : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(lane_flush) || express_skip == '0);

  // preemptable frame, kept while it is suspended
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      suspended <= 1'b0;
      frame_on_wire <= 1'b0;
      frame_ending <= 1'b0;
      frame_count <= '0;
      fragment_count <= '0;
    end else if (lane_flush) begin
      suspended <= 1'b0;
      frame_on_wire <= 1'b0;
      frame_ending <= 1'b0;
      frame_count <= '0;
    end else begin
      if (step && (start_express || start_preempt || start_resume)) begin
        frame_on_wire <= 1'b1;
      end else if (step && (split || abort)) begin
        frame_on_wire <= 1'b0;
      end else if (frame_sent) begin
        frame_on_wire <= 1'b0;
      end
      if (step && frame_done) begin
        frame_ending <= 1'b1;
      end else if (frame_sent) begin
        frame_ending <= 1'b0;
      end
      if (step && start_preempt) begin
        fragment_count <= '0;
        if (preemption_active) begin
          frame_count <= frame_count + 2'd1;
        end
      end
      if (step && phase == HEADER && packet == PREEMPT_FRAME && continuation) begin
        fragment_count <= fragment_count + 2'd1;
      end
      if (step && split) begin
        suspended <= 1'b1;
      end else if (step && start_resume) begin
        suspended <= 1'b0;
      end
    end
  end

  assign preempt_advance = step && !wire_express && send_data;
  assign preempt_rest_load = preempt_record_take || preempt_advance;
  assign mpacket_load = (step && (start_preempt || start_resume)) || (preempt_advance && mpacket_words != 7'd64);
  assign preempt_skip_load = lane_flush || (step && !wire_express && abort)
                          || (preempt_skip != 9'd0 && preempt_word_valid);

  clock_gate u_preempt_record_gate (
    .clk       (core_clk),
    .enable    (preempt_record_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (preempt_record_clk)
  );

  always_ff @(posedge preempt_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_smd <= 1'b0;
      preempt_splittable <= 1'b0;
      preempt_mf <= '0;
      preempt_length <= '0;
      preempt_class <= '0;
      preempt_count <= '0;
    end else begin
      preempt_smd <= preemption_active;
      preempt_splittable <= (preempt_record_length[10:6] >= 5'(add_frag_size) + 5'd2);
      preempt_mf <= add_frag_size;
      preempt_length <= preempt_record_length;
      preempt_class <= preempt_record_class;
      preempt_count <= frame_count;
    end
  end

  clock_gate u_preempt_rest_gate (
    .clk       (core_clk),
    .enable    (preempt_rest_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (preempt_rest_clk)
  );

  always_ff @(posedge preempt_rest_clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_rest <= '0;
    end else if (preempt_record_take) begin
      preempt_rest <= preempt_record_length;
    end else begin
      preempt_rest <= preempt_rest - ((preempt_rest[10:2] == 9'd0) ? preempt_rest : 11'd4);
    end
  end

  clock_gate u_mpacket_gate (
    .clk       (core_clk),
    .enable    (mpacket_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (mpacket_clk)
  );

  always_ff @(posedge mpacket_clk or negedge rst_n) begin
    if (!rst_n) begin
      mpacket_words <= '0;
    end else if (step && (start_preempt || start_resume)) begin
      mpacket_words <= '0;
    end else begin
      mpacket_words <= mpacket_words + 7'd1;
    end
  end

  clock_gate u_preempt_skip_gate (
    .clk       (core_clk),
    .enable    (preempt_skip_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (preempt_skip_clk)
  );

  always_ff @(posedge preempt_skip_clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_skip <= '0;
    end else if (lane_flush) begin
      preempt_skip <= '0;
    end else if (step && !wire_express && abort) begin
      preempt_skip <= rest_words;
    end else begin
      preempt_skip <= preempt_skip - 9'd1;
    end
  end

  mpacket_starts : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(step && (start_preempt || start_resume)) || mpacket_words == '0);

  preempt_skip_flushed : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(lane_flush) || preempt_skip == '0);

  // stream handshakes
  assign express_record_take = step && start_express;
  assign preempt_record_take = step && start_preempt;
  assign express_take = (step && wire_express && send_data) || (express_skip != 9'd0 && express_fill != 5'd0 && !lane_flush);
  assign preempt_take = (step && !wire_express && send_data)
                     || (preempt_skip != 9'd0 && preempt_word_valid && !lane_flush);
  // the response wait is timed from the last byte of the verify mpacket
  assign verify_sent = step && (packet == VERIFY_PACKET) && (phase == GAP) && (steps_left == 4'd1);
  assign respond_sent = step && start_respond;

  // words of an aborted frame still to be dropped
  assign express_skipping = (express_skip != 9'd0);
  assign preempt_skipping = (preempt_skip != 9'd0);

  // status and events
  assign transmit_frames = 2'(frame_on_wire) + 2'(suspended);
  assign config_boundary = !suspended && !lane_flush
                        && ((phase == GAP) || (phase == IDLE && !start_any));

  assign express_frame_event = frame_sent && wire_express;
  assign preempt_frame_event = frame_sent && !wire_express;
  assign sent_class = wire_express ? express_class : preempt_class;
  assign sent_length = wire_express ? express_length : preempt_length;
  assign continuation_event = step && start_resume;
  assign express_split_event = step && split && split_for_express;
  assign hold_split_event = step && split && split_for_hold;
  assign underrun_split_event = step && split && split_for_underrun;
  assign abort_event = step && abort;

  // reflected crc-32 over the first bytes of a word, least significant bit first
  function automatic logic [31:0] crc_bytes(input int bytes, input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] result;
    result = crc;
    for (int b = 0; b < 8 * bytes; b++) begin
      result = (result >> 1) ^ ((result[0] ^ data[b]) ? 32'hEDB8_8320 : 32'd0);
    end
    return result;
  endfunction

  // inputs of result bit i after the given bytes, from the crc or from the data
  function automatic logic [31:0] crc_mask(input int bytes, input logic [4:0] i, input logic from_data);
    logic [31:0] mask;
    logic [31:0] unit;
    logic [31:0] result;
    mask = '0;
    for (int j = 0; j < 32; j++) begin
      unit = 32'd1 << j;
      result = from_data ? crc_bytes(bytes, 32'd0, unit) : crc_bytes(bytes, unit, 32'd0);
      mask[j] = result[i];
    end
    return mask;
  endfunction

  function automatic logic [7:0] smd_start(input logic [1:0] count);
    case (count)
      2'd0: return 8'hE6;
      2'd1: return 8'h4C;
      2'd2: return 8'h7F;
      default: return 8'hB3;
    endcase
  endfunction

  // smd-c for a continuation, or the fragment count, which uses the smd-s codes
  function automatic logic [7:0] smd_code(input logic fragment, input logic [1:0] count);
    if (fragment) begin
      return smd_start(count);
    end
    case (count)
      2'd0: return 8'h61;
      2'd1: return 8'h52;
      2'd2: return 8'h9E;
      default: return 8'h2A;
    endcase
  endfunction

endmodule
