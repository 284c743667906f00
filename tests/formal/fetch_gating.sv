module fetch_open (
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

  logic scan_en;

  assign scan_en = 1'b0;

  pb_fetch u_fetch (.*);

endmodule

// the same fetch unit, shown the frame only in a start cycle
module fetch_gated (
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

  logic started;
  logic scan_en;

  assign started = start_express || start_preempt;
  assign scan_en = 1'b0;

  pb_fetch u_fetch (
    .frame_addr   (started ? frame_addr : 16'd0),
    .frame_length (started ? frame_length : 11'd0),
    .frame_class  (started ? frame_class : 3'd0),
    .*
  );

endmodule
