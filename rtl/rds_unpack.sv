module rds_unpack
  import rds_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  // the line address above the byte offset and the byte count are not needed here
  // verilator lint_off UNUSEDSIGNAL
  input  row_desc_t    beat_desc,
  // verilator lint_on UNUSEDSIGNAL

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_first,
  output logic         pix_last,
  output row_desc_t    pix_desc
);

  typedef struct packed {
    logic [2:0] ctx;
    logic [1:0] packing;
    logic       first_col;
    logic       last_col;
    logic [6:0] row;
    logic       tile_start;
    logic       tile_end;
  } row_tag_t;

  row_tag_t beat_tag;

  assign beat_tag = '{
    ctx:        beat_desc.ctx,
    packing:    beat_desc.packing,
    first_col:  beat_desc.first_col,
    last_col:   beat_desc.last_col,
    row:        beat_desc.row,
    tile_start: beat_desc.tile_start,
    tile_end:   beat_desc.tile_end
  };

  // window slots
  logic         low_valid;
  logic         low_last;
  logic         high_valid;
  logic         high_first;
  logic         high_last;
  logic [255:0] low_data;
  logic [255:0] high_data;
  row_tag_t     high_tag;
  logic [4:0]   high_offset;

  // row in the window
  // ptr_sum holds the pointer after the next output beat, which keeps the
  // adder off the handshake path
  row_tag_t   tag;
  logic [4:0] ptr;
  logic [4:0] count;
  logic [5:0] ptr_sum;
  logic       row_done;

  // first column starts and last column ends on half a beat
  function automatic logic [4:0] beat_bytes(logic [1:0] packing, logic half);
    case (packing)
      PACK_RAW10: return half ? 5'd5 : 5'd10;
      PACK_RAW12: return half ? 5'd6 : 5'd12;
      default: return half ? 5'd8 : 5'd16;
    endcase
  endfunction

  logic [4:0] input_step;
  logic [4:0] high_step;
  logic [4:0] next_step;
  logic       next_done;
  logic       span;
  logic       crossing;

  assign input_step = beat_bytes(beat_desc.packing, beat_desc.first_col);
  assign high_step = beat_bytes(high_tag.packing, high_tag.first_col);
  assign next_step = beat_bytes(tag.packing, count == 5'd15 && tag.last_col);
  assign next_done = count == ((tag.first_col || tag.last_col) ? 5'd15 : 5'd14);
  assign crossing = ptr_sum[5];
  assign span = ptr_sum[5] && ptr_sum[4:0] != 5'd0;

  // pipeline handshake
  logic shift_valid;
  logic out_free;
  logic stage_free;
  logic produce;

  assign out_free = !pix_valid || pix_ready;
  assign stage_free = !shift_valid || out_free;
  assign produce = low_valid && (!span || high_valid) && stage_free;

  // slot moves
  logic retire_low;
  logic retire_high;
  logic accept;
  logic kept_low_valid;
  logic kept_high_valid;
  logic high_to_low;
  logic into_low;
  logic into_high;
  logic start_from_high;
  logic start_from_input;

  assign retire_low = produce && (crossing || row_done);
  assign retire_high = produce && row_done && !low_last;
  // a full window takes a beat only in the cycle that frees the low slot. the
  // term is written out to keep pix_ready two gates away from beat_ready.
  assign beat_ready = !high_valid || (low_valid && (crossing || row_done) && stage_free);
  assign accept = beat_valid && beat_ready;

  assign kept_low_valid = retire_high ? 1'b0 : (retire_low ? high_valid : low_valid);
  assign kept_high_valid = high_valid && !retire_low;
  assign high_to_low = retire_low && !retire_high && high_valid;
  assign into_low = accept && !kept_low_valid;
  assign into_high = accept && kept_low_valid;
  assign start_from_high = high_to_low && high_first;
  assign start_from_input = into_low && beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_last <= 1'b0;
      high_valid <= 1'b0;
      high_first <= 1'b0;
      high_last <= 1'b0;
      high_tag <= '0;
      high_offset <= '0;
      tag <= '0;
      ptr <= '0;
      count <= '0;
      ptr_sum <= '0;
      row_done <= 1'b0;
    end else begin
      low_valid <= kept_low_valid || into_low;
      high_valid <= kept_high_valid || into_high;

      if (into_low) begin
        low_last <= beat_last;
      end else if (high_to_low) begin
        low_last <= high_last;
      end

      if (into_high) begin
        high_first <= beat_first;
        high_last <= beat_last;
      end

      if (into_high && beat_first) begin
        high_tag <= beat_tag;
        high_offset <= beat_desc.addr[4:0];
      end

      if (start_from_input) begin
        tag <= beat_tag;
        ptr <= beat_desc.addr[4:0];
        count <= '0;
        ptr_sum <= {1'b0, beat_desc.addr[4:0]} + {1'b0, input_step};
        row_done <= 1'b0;
      end else if (start_from_high) begin
        tag <= high_tag;
        ptr <= high_offset;
        count <= '0;
        ptr_sum <= {1'b0, high_offset} + {1'b0, high_step};
        row_done <= 1'b0;
      end else if (produce) begin
        ptr <= ptr_sum[4:0];
        count <= count + 5'd1;
        ptr_sum <= {1'b0, ptr_sum[4:0]} + {1'b0, next_step};
        row_done <= next_done;
      end
    end
  end

  // window data
  logic window_write;
  logic window_clk;

  assign window_write = into_low || into_high || high_to_low;

  rds_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      low_data <= '0;
      high_data <= '0;
    end else begin
      if (into_low) begin
        low_data <= beat_data;
      end else if (high_to_low) begin
        low_data <= high_data;
      end

      if (into_high) begin
        high_data <= beat_data;
      end
    end
  end

  // coarse shift by whole 8-byte words
  // The fine shift starts at most 7 bytes into the word and a RAW12 row starts on an even byte,
  // so no legal row reads above bit 143 and the 48 bits above it are not kept.
  logic [143:0] coarse;

  always_comb begin
    case (ptr[4:3])
      2'd0: coarse = low_data[143:0];
      2'd1: coarse = low_data[207:64];
      2'd2: coarse = {high_data[15:0], low_data[255:128]};
      default: coarse = {high_data[79:0], low_data[255:192]};
    endcase
  end

  logic [143:0] shift_bytes;
  logic [2:0]   shift_fine;
  row_tag_t     shift_tag;
  logic         shift_first;
  logic         shift_last;
  logic         shift_lanes_up;
  logic         shift_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else if (stage_free) begin
      shift_valid <= produce;
    end
  end

  // produce implies stage_free
  rds_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (produce || !rst_n),
    .scan_en (scan_en),
    .gclk    (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (!rst_n) begin
      shift_bytes <= '0;
      shift_fine <= '0;
      shift_tag <= '0;
      shift_first <= 1'b0;
      shift_last <= 1'b0;
      shift_lanes_up <= 1'b0;
    end else begin
      shift_bytes <= coarse;
      shift_fine <= ptr[2:0];
      shift_tag <= tag;
      shift_first <= count == 5'd0;
      shift_last <= row_done;
      shift_lanes_up <= count == 5'd0 && tag.first_col;
    end
  end

  // fine shift and pixel decode
  logic [191:0] shift_window;
  logic [127:0] fine;
  logic [15:0]  pixel [8];
  logic [127:0] unpacked;

  assign shift_window = {48'd0, shift_bytes};
  assign fine = shift_window[{2'b00, shift_fine, 3'b000} +: 128];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (shift_tag.packing)
        PACK_RAW10: pixel[i] = {6'd0, fine[10*i +: 10]};
        PACK_RAW12: pixel[i] = {4'd0, fine[12*i +: 12]};
        default: pixel[i] = fine[16*i +: 16];
      endcase
    end
    // first beat of a first column carries pixels x0..x0+3 in lanes 4..7
    for (int i = 0; i < 4; i++) begin
      unpacked[16*i +: 16] = pixel[i];
      unpacked[16*(i+4) +: 16] = shift_lanes_up ? pixel[i] : pixel[i+4];
    end
  end

  // line address and byte count are not forwarded
  row_tag_t pix_tag;
  logic     pix_load;
  logic     pix_clock;

  assign pix_load = out_free && shift_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (out_free) begin
      pix_valid <= shift_valid;
    end
  end

  rds_clock_gate u_pix_gate (
    .clk     (clk),
    .enable  (pix_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (pix_clock)
  );

  always_ff @(posedge pix_clock) begin
    if (!rst_n) begin
      pix_data <= '0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      pix_tag <= '0;
    end else begin
      pix_data <= unpacked;
      pix_first <= shift_first;
      pix_last <= shift_last;
      pix_tag <= shift_tag;
    end
  end

  assign pix_desc = '{
    ctx:        pix_tag.ctx,
    addr:       '0,
    bytes:      '0,
    packing:    pix_tag.packing,
    first_col:  pix_tag.first_col,
    last_col:   pix_tag.last_col,
    row:        pix_tag.row,
    tile_start: pix_tag.tile_start,
    tile_end:   pix_tag.tile_end
  };

endmodule
