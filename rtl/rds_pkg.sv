package rds_pkg;

  localparam int ADDR_WIDTH = 40;
  localparam int TIME_WIDTH = 40;
  localparam int MAX_CONTEXTS = 6;
  localparam int DEFAULT_CONTEXTS = 4;

  // command opcodes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_START = 4'd2;
  localparam logic [3:0] OP_ABORT = 4'd3;
  localparam logic [3:0] OP_STATUS = 4'd4;
  localparam logic [3:0] OP_IRQ_CLEAR = 4'd5;

  // response types
  localparam logic [3:0] RSP_JOB_END = 4'd1;
  localparam logic [3:0] RSP_REFUSED = 4'd2;
  localparam logic [3:0] RSP_DEADLINE_MISS = 4'd3;
  localparam logic [3:0] RSP_STATUS = 4'd4;
  localparam logic [3:0] RSP_LIVE_ERROR = 4'd5;

  // refusal reasons
  localparam logic [3:0] WHY_BAD_OPCODE = 4'd1;
  localparam logic [3:0] WHY_BAD_CONTEXT = 4'd2;
  localparam logic [3:0] WHY_BAD_REGISTER = 4'd3;
  localparam logic [3:0] WHY_BUSY = 4'd4;
  localparam logic [3:0] WHY_IDLE = 4'd5;
  localparam logic [3:0] WHY_FORMAT = 4'd6;
  localparam logic [3:0] WHY_SIZE = 4'd7;
  localparam logic [3:0] WHY_ALIGN = 4'd8;
  localparam logic [3:0] WHY_STRIDE = 4'd9;
  localparam logic [3:0] WHY_RING = 4'd10;

  // context registers
  localparam logic [7:0] REG_RING_BASE = 8'd0;
  localparam logic [7:0] REG_RING_SIZE = 8'd1;
  localparam logic [7:0] REG_STRIDE = 8'd2;
  localparam logic [7:0] REG_FRAME_ADDR = 8'd3;
  localparam logic [7:0] REG_FRAME_SIZE = 8'd4;
  localparam logic [7:0] REG_FORMAT = 8'd5;
  localparam logic [7:0] REG_BUDGET = 8'd6;

  // pixel packing
  localparam logic [1:0] PACK_RAW10 = 2'd0;
  localparam logic [1:0] PACK_RAW12 = 2'd1;
  localparam logic [1:0] PACK_RAW16 = 2'd2;

  // isp_tuser bits
  localparam int USER_LINE_START = 0;
  localparam int USER_LINE_END = 1;
  localparam int USER_TILE_START = 2;
  localparam int USER_TILE_END = 3;

  // isp_tid of the live streams
  localparam logic [3:0] TID_LIVE0 = 4'd8;
  localparam logic [3:0] TID_LIVE1 = 4'd9;

  // one tile row on its way from the walker to the output stage
  typedef struct packed {
    logic [2:0] ctx;
    logic [ADDR_WIDTH-1:0] addr;
    logic [8:0] bytes;
    logic [1:0] packing;
    logic first_col;
    logic last_col;
    logic [6:0] row;
    logic tile_start;
    logic tile_end;
  } row_desc_t;

  // sums and compares of the walker and the deadlines
  // The carries are written as a parallel prefix (Sklansky) of six levels, because synthesis maps
  // a plain + to a ripple chain, and 40 bits of ripple do not fit in one cycle. The carry out
  // stands above the sum, and a compare reads the carry out alone.
  localparam int SUM_WIDTH = ADDR_WIDTH + 1;

  function automatic logic [SUM_WIDTH:0] fast_sum(logic [SUM_WIDTH-1:0] a, logic [SUM_WIDTH-1:0] b,
                                                  logic carry_in);
    logic [SUM_WIDTH-1:0] generate_bits;
    logic [SUM_WIDTH-1:0] propagate_bits;
    logic [SUM_WIDTH-1:0] group_generate;
    logic [SUM_WIDTH-1:0] group_propagate;
    logic [SUM_WIDTH-1:0] sum;
    int lower;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; (1 << level) < SUM_WIDTH; level++) begin
      for (int i = 0; i < SUM_WIDTH; i++) begin
        if ((i >> level) % 2 == 1) begin
          lower = ((i >> level) << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[lower]);
          group_propagate[i] = group_propagate[i] & group_propagate[lower];
        end
      end
    end
    sum = propagate_bits ^ {group_generate[SUM_WIDTH-2:0], carry_in};
    return {group_generate[SUM_WIDTH-1], sum};
  endfunction

  function automatic logic fast_at_least(logic [SUM_WIDTH-1:0] a, logic [SUM_WIDTH-1:0] b);
    // verilator lint_off UNUSEDSIGNAL
    logic [SUM_WIDTH:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    difference = fast_sum(a, ~b, 1'b1);
    return difference[SUM_WIDTH];
  endfunction

  // tile geometry
  localparam int TILE_WIDTH = 128;
  localparam int TILE_HEIGHT = 64;
  localparam int HALO = 4;
  localparam int TILE_ROWS = TILE_HEIGHT + 2 * HALO;

  // context state in STATUS responses
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUNNING = 2'd1;
  localparam logic [1:0] STATE_ABORTING = 2'd2;

  // job flags in JOB_END and STATUS responses
  localparam int FLAG_ABORTED = 0;
  localparam int FLAG_READ_ERROR = 1;
  localparam int FLAG_MISSED = 2;

  // live error code
  localparam logic [7:0] LIVE_ODD_LINE = 8'd1;

endpackage
