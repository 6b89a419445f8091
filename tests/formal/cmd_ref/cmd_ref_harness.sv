module cmd_ref_harness
  import rds_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cmd_tvalid,
  input  logic [63:0]                 cmd_tdata,
  input  logic                        cmd_tlast,
  input  logic                        cmd_rsp_tready,
  input  logic                        ack_valid,
  input  logic                        ack_refused,
  input  logic [3:0]                  ack_reason,
  input  logic [DEFAULT_CONTEXTS-1:0][1:0]  st_state,
  input  logic [DEFAULT_CONTEXTS-1:0][2:0]  st_flags,
  input  logic [DEFAULT_CONTEXTS-1:0][31:0] st_tiles,
  input  logic [DEFAULT_CONTEXTS-1:0]       end_req,
  input  logic [DEFAULT_CONTEXTS-1:0][2:0]  end_flags,
  input  logic [DEFAULT_CONTEXTS-1:0][31:0] end_tiles,
  input  logic [DEFAULT_CONTEXTS-1:0]       miss_req,
  input  logic [1:0]                  live_err
);

  // release 3.0's command decoder and this one, both with scan_en at 0
  logic                        cmd_tready [2];
  logic                        cmd_rsp_tvalid [2];
  logic [63:0]                 cmd_rsp_tdata [2];
  logic                        cmd_rsp_tlast [2];
  logic                        cmd_irq [2];
  logic                        ctl_valid [2];
  logic [3:0]                  ctl_op [2];
  logic [3:0]                  ctl_ctx [2];
  logic [7:0]                  ctl_reg [2];
  logic [47:0]                 ctl_value [2];
  logic [DEFAULT_CONTEXTS-1:0] end_ack [2];
  logic [DEFAULT_CONTEXTS-1:0] miss_ack [2];

  rds_cmd_ref gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cmd_tvalid     (cmd_tvalid),
    .cmd_tready     (cmd_tready[0]),
    .cmd_tdata      (cmd_tdata),
    .cmd_tlast      (cmd_tlast),
    .cmd_rsp_tvalid (cmd_rsp_tvalid[0]),
    .cmd_rsp_tready (cmd_rsp_tready),
    .cmd_rsp_tdata  (cmd_rsp_tdata[0]),
    .cmd_rsp_tlast  (cmd_rsp_tlast[0]),
    .cmd_irq        (cmd_irq[0]),
    .ctl_valid      (ctl_valid[0]),
    .ctl_op         (ctl_op[0]),
    .ctl_ctx        (ctl_ctx[0]),
    .ctl_reg        (ctl_reg[0]),
    .ctl_value      (ctl_value[0]),
    .ack_valid      (ack_valid),
    .ack_refused    (ack_refused),
    .ack_reason     (ack_reason),
    .st_state       (st_state),
    .st_flags       (st_flags),
    .st_tiles       (st_tiles),
    .end_req        (end_req),
    .end_flags      (end_flags),
    .end_tiles      (end_tiles),
    .end_ack        (end_ack[0]),
    .miss_req       (miss_req),
    .miss_ack       (miss_ack[0]),
    .live_err       (live_err)
  );

  rds_cmd_open copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cmd_tvalid     (cmd_tvalid),
    .cmd_tready     (cmd_tready[1]),
    .cmd_tdata      (cmd_tdata),
    .cmd_tlast      (cmd_tlast),
    .cmd_rsp_tvalid (cmd_rsp_tvalid[1]),
    .cmd_rsp_tready (cmd_rsp_tready),
    .cmd_rsp_tdata  (cmd_rsp_tdata[1]),
    .cmd_rsp_tlast  (cmd_rsp_tlast[1]),
    .cmd_irq        (cmd_irq[1]),
    .ctl_valid      (ctl_valid[1]),
    .ctl_op         (ctl_op[1]),
    .ctl_ctx        (ctl_ctx[1]),
    .ctl_reg        (ctl_reg[1]),
    .ctl_value      (ctl_value[1]),
    .ack_valid      (ack_valid),
    .ack_refused    (ack_refused),
    .ack_reason     (ack_reason),
    .st_state       (st_state),
    .st_flags       (st_flags),
    .st_tiles       (st_tiles),
    .end_req        (end_req),
    .end_flags      (end_flags),
    .end_tiles      (end_tiles),
    .end_ack        (end_ack[1]),
    .miss_req       (miss_req),
    .miss_ack       (miss_ack[1]),
    .live_err       (live_err)
  );

  // the ports agree
  always_comb begin
    assert (cmd_tready[0] == cmd_tready[1]);
    assert (cmd_rsp_tvalid[0] == cmd_rsp_tvalid[1]);
    assert (cmd_rsp_tdata[0] == cmd_rsp_tdata[1]);
    assert (cmd_rsp_tlast[0] == cmd_rsp_tlast[1]);
    assert (cmd_irq[0] == cmd_irq[1]);
    assert (ctl_valid[0] == ctl_valid[1]);
    assert (ctl_op[0] == ctl_op[1]);
    assert (ctl_ctx[0] == ctl_ctx[1]);
    assert (ctl_reg[0] == ctl_reg[1]);
    assert (ctl_value[0] == ctl_value[1]);
    assert (end_ack[0] == end_ack[1]);
    assert (miss_ack[0] == miss_ack[1]);
  end

  // nothing changes before the first edge
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

`include "same_state.svh"

  // command word, decoder and response queue
  always_comb begin
    `same(word_valid)
    `same(word)
    `same(cmd_tready)
    `same(decode_state)
    `same(answer_pending)
    `same(answer)
    `same(pending_op)
    `same(pending_ctx)
    `same(irq_clear)
    `same(ctl_valid)
    `same(ctl_op)
    `same(ctl_ctx)
    `same(ctl_reg)
    `same(ctl_value)
    `same(scan)
    `same(live_count)
    `same(end_ack)
    `same(miss_ack)
    for (int i = 0; i < 8; i++) begin
      `same(queue[i])
    end
    `same(queue_write)
    `same(queue_read)
    `same(queue_count)
    `same(cmd_rsp_tvalid)
    `same(cmd_rsp_tdata)
    `same(cmd_rsp_tlast)
    `same(cmd_irq)
  end

`undef same

endmodule
