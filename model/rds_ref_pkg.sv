package rds_ref_pkg;

  import rds_pkg::*;

  localparam int TILE_WIDTH = 128;
  localparam int TILE_HEIGHT = 64;
  localparam int HALO = 4;
  localparam int ROWS_PER_TILE = TILE_HEIGHT + 2 * HALO;
  localparam int BEATS_PER_ROW = (TILE_WIDTH + 2 * HALO) / 8;
  localparam int LIVE_SEGMENT_BEATS = 16;

  typedef struct packed {
    logic [39:0] ring_base;
    logic [39:0] ring_size;
    logic [23:0] stride;
    logic [39:0] frame_addr;
    logic [15:0] width;
    logic [15:0] height;
    logic [1:0] format;
    logic [31:0] budget;
  } job_config_t;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0] user;
    logic last;
  } isp_beat_t;

  typedef struct packed {
    logic [39:0] address;
    logic [39:0] bytes;
  } row_fetch_t;

  // fabric contents

  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [31:0] h;
    h = address[31:0] ^ {address[39:32], 24'h5a17c3};
    h = h * 32'h9e3779b1;
    h = h ^ (h >> 16);
    h = h * 32'h85ebca6b;
    h = h ^ (h >> 13);
    return h[7:0];
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] beat;
    logic [39:0] aligned;
    aligned = {address[39:5], 5'd0};
    for (int i = 0; i < 32; i++)
      beat[8*i +: 8] = memory_byte(aligned + 40'(i));
    return beat;
  endfunction

  // registers

  function automatic logic [47:0] register_mask(logic [7:0] number);
    case (number)
      REG_RING_BASE, REG_RING_SIZE, REG_FRAME_ADDR: return 48'hff_ffff_ffff;
      REG_STRIDE: return 48'hff_ffff;
      REG_FRAME_SIZE, REG_BUDGET: return 48'hffff_ffff;
      REG_FORMAT: return 48'h3;
      default: return 48'h0;
    endcase
  endfunction

  function automatic job_config_t config_from_registers(logic [6:0][47:0] registers);
    job_config_t cfg;
    cfg.ring_base = registers[REG_RING_BASE][39:0];
    cfg.ring_size = registers[REG_RING_SIZE][39:0];
    cfg.stride = registers[REG_STRIDE][23:0];
    cfg.frame_addr = registers[REG_FRAME_ADDR][39:0];
    cfg.width = registers[REG_FRAME_SIZE][15:0];
    cfg.height = registers[REG_FRAME_SIZE][31:16];
    cfg.format = registers[REG_FORMAT][1:0];
    cfg.budget = registers[REG_BUDGET][31:0];
    return cfg;
  endfunction

  function automatic longint byte_position(logic [1:0] format, longint pixel);
    case (format)
      PACK_RAW10: return (pixel * 5) / 4;
      PACK_RAW12: return (pixel * 3) / 2;
      default: return pixel * 2;
    endcase
  endfunction

  // first failing rule of a START to an idle context, 0 when it starts
  function automatic logic [3:0] start_refusal(job_config_t cfg);
    longint ring_end;
    longint line_offset;
    if (cfg.format == 2'd3)
      return WHY_FORMAT;
    if (cfg.width % 8 != 0 || cfg.width < 128 || cfg.height % 2 != 0 || cfg.height < 64)
      return WHY_SIZE;
    if (cfg.ring_base[4:0] != 0 || cfg.ring_size[4:0] != 0 || cfg.stride[4:0] != 0 || cfg.frame_addr[4:0] != 0)
      return WHY_ALIGN;
    if (longint'(cfg.stride) < byte_position(cfg.format, longint'(cfg.width)))
      return WHY_STRIDE;
    ring_end = longint'(cfg.ring_base) + longint'(cfg.ring_size);
    if (cfg.ring_size == 0 || cfg.frame_addr < cfg.ring_base || longint'(cfg.frame_addr) >= ring_end)
      return WHY_RING;

    // the frame fits the ring
    line_offset = longint'(cfg.frame_addr - cfg.ring_base) % longint'(cfg.stride);
    if (ring_end > 64'h100_0000_0000 || longint'(cfg.ring_size) % longint'(cfg.stride) != 0)
      return WHY_RING;
    if (longint'(cfg.ring_size) < longint'(cfg.height) * longint'(cfg.stride))
      return WHY_RING;
    if (line_offset + byte_position(cfg.format, longint'(cfg.width)) > longint'(cfg.stride))
      return WHY_RING;
    return 4'd0;
  endfunction

  // deadline order: a is earlier than b
  function automatic bit deadline_earlier(logic [TIME_WIDTH-1:0] a, logic [TIME_WIDTH-1:0] b);
    logic [TIME_WIDTH-1:0] difference;
    difference = a - b;
    return difference[TIME_WIDTH-1];
  endfunction

  // frame geometry

  function automatic int mirror(int position, int size);
    if (position < 0)
      return -position;
    if (position > size - 1)
      return 2 * (size - 1) - position;
    return position;
  endfunction

  function automatic int tile_columns(int width);
    return (width + TILE_WIDTH - 1) / TILE_WIDTH;
  endfunction

  function automatic int tile_bands(int height);
    return (height + TILE_HEIGHT - 1) / TILE_HEIGHT;
  endfunction

  function automatic int column_x0(int width, int column);
    if ((column + 1) * TILE_WIDTH <= width)
      return column * TILE_WIDTH;
    return width - TILE_WIDTH;
  endfunction

  function automatic int band_y0(int height, int band);
    if ((band + 1) * TILE_HEIGHT <= height)
      return band * TILE_HEIGHT;
    return height - TILE_HEIGHT;
  endfunction

  function automatic int job_tiles(job_config_t cfg);
    return tile_columns(int'(cfg.width)) * tile_bands(int'(cfg.height));
  endfunction

  // ring addressing: rows of a frame follow each other modulo the ring
  function automatic logic [39:0] line_address(job_config_t cfg, int y);
    longint unsigned offset;
    offset = longint'(cfg.frame_addr - cfg.ring_base) + longint'(y) * longint'(cfg.stride);
    offset = offset % longint'(cfg.ring_size);
    return cfg.ring_base + offset[39:0];
  endfunction

  function automatic logic [15:0] pixel_value(job_config_t cfg, logic [39:0] line, int x);
    logic [39:0] group;
    logic [39:0] start;
    int index;
    case (cfg.format)
      PACK_RAW10: begin
        start = line + 40'(5 * (x / 4));
        index = x % 4;
        for (int i = 0; i < 5; i++)
          group[8*i +: 8] = memory_byte(start + 40'(i));
        return 16'((group >> (10 * index)) & 40'h3ff);
      end
      PACK_RAW12: begin
        start = line + 40'(3 * (x / 2));
        index = x % 2;
        group = '0;
        for (int i = 0; i < 3; i++)
          group[8*i +: 8] = memory_byte(start + 40'(i));
        return 16'((group >> (12 * index)) & 40'hfff);
      end
      default: begin
        start = line + 40'(2 * x);
        return {memory_byte(start + 40'd1), memory_byte(start)};
      end
    endcase
  endfunction

  function automatic isp_beat_t tile_beat(job_config_t cfg, int tile, int row, int beat);
    isp_beat_t result;
    int columns;
    int x0;
    int y0;
    int y;
    logic [39:0] line;
    columns = tile_columns(int'(cfg.width));
    x0 = column_x0(int'(cfg.width), tile % columns);
    y0 = band_y0(int'(cfg.height), tile / columns);
    y = mirror(y0 - HALO + row, int'(cfg.height));
    line = line_address(cfg, y);
    for (int lane = 0; lane < 8; lane++)
      result.data[16*lane +: 16] = pixel_value(cfg, line, mirror(x0 - HALO + 8 * beat + lane, int'(cfg.width)));
    result.user = '0;
    result.user[USER_LINE_START] = beat == 0;
    result.user[USER_TILE_START] = beat == 0 && row == 0;
    result.user[USER_LINE_END] = beat == BEATS_PER_ROW - 1;
    result.user[USER_TILE_END] = beat == BEATS_PER_ROW - 1 && row == ROWS_PER_TILE - 1;
    result.last = beat == BEATS_PER_ROW - 1;
    return result;
  endfunction

  // bytes that the fabric returns for one tile row
  function automatic row_fetch_t row_fetch(job_config_t cfg, int tile, int row);
    row_fetch_t result;
    int columns;
    int column;
    int x0;
    int y0;
    int first_pixel;
    int pixels;
    longint first_byte;
    columns = tile_columns(int'(cfg.width));
    column = tile % columns;
    x0 = column_x0(int'(cfg.width), column);
    y0 = band_y0(int'(cfg.height), tile / columns);
    if (columns == 1) begin
      first_pixel = 0;
      pixels = TILE_WIDTH;
    end else if (column == 0) begin
      first_pixel = x0;
      pixels = TILE_WIDTH + HALO;
    end else if (column == columns - 1) begin
      first_pixel = x0 - HALO;
      pixels = int'(cfg.width) - first_pixel;
    end else begin
      first_pixel = x0 + HALO;
      pixels = TILE_WIDTH;
    end
    first_byte = byte_position(cfg.format, longint'(first_pixel));
    result.address = line_address(cfg, mirror(y0 - HALO + row, int'(cfg.height))) + 40'(first_byte);
    result.bytes = 40'(byte_position(cfg.format, longint'(first_pixel + pixels)) - first_byte);
    return result;
  endfunction

  // bursts of a row: one, or two where the row crosses a 4 KB boundary
  function automatic int row_bursts(row_fetch_t fetch, output logic [39:0] first_address, output int first_beats,
                                    output logic [39:0] second_address, output int second_beats);
    logic [40:0] start;
    logic [40:0] finish;
    logic [40:0] boundary;

    // 41 bits, so that a row in the last 4 KB below 2^40 does not wrap
    start = {1'b0, fetch.address[39:5], 5'd0};
    finish = {1'b0, fetch.address} + {1'b0, fetch.bytes} + 41'd31;
    finish = {finish[40:5], 5'd0};
    boundary = {start[40:12], 12'd0} + 41'd4096;
    first_address = start[39:0];
    second_address = boundary[39:0];
    second_beats = 0;
    if (finish > boundary) begin
      first_beats = int'((boundary - start) >> 5);
      second_beats = int'((finish - boundary) >> 5);
      return 2;
    end
    first_beats = int'((finish - start) >> 5);
    return 1;
  endfunction

  // responses

  function automatic logic [63:0] response_word(logic [3:0] kind, logic [3:0] source, logic [7:0] code,
                                                logic [3:0] state, logic [31:0] tiles);
    return {kind, source, code, state, 12'd0, tiles};
  endfunction

  // expected ISP stream of one job
  class tile_job;
    int context_id;
    job_config_t cfg;
    int tiles;
    int output_tile;
    int output_row;
    int output_beat;
    int fetch_tile;
    int fetch_row;
    int fetch_part;

    function new(int context_id, job_config_t cfg);
      this.context_id = context_id;
      this.cfg = cfg;
      tiles = job_tiles(cfg);
      output_tile = 0;
      output_row = 0;
      output_beat = 0;
      fetch_tile = 0;
      fetch_row = 0;
      fetch_part = 0;
    endfunction

    function bit output_done();
      return output_tile >= tiles;
    endfunction

    function isp_beat_t expected_beat();
      return tile_beat(cfg, output_tile, output_row, output_beat);
    endfunction

    function void advance_output();
      output_beat++;
      if (output_beat == BEATS_PER_ROW) begin
        output_beat = 0;
        output_row++;
        if (output_row == ROWS_PER_TILE) begin
          output_row = 0;
          output_tile++;
        end
      end
    endfunction

    function bit fetch_done();
      return fetch_tile >= tiles;
    endfunction

    // next burst; row_last is set on the row's final burst
    function void expected_burst(output logic [39:0] address, output int beats, output bit row_last);
      logic [39:0] first_address;
      logic [39:0] second_address;
      int first_beats;
      int second_beats;
      int count;
      count = row_bursts(row_fetch(cfg, fetch_tile, fetch_row), first_address, first_beats, second_address, second_beats);
      if (fetch_part == 0) begin
        address = first_address;
        beats = first_beats;
      end else begin
        address = second_address;
        beats = second_beats;
      end
      row_last = fetch_part == count - 1;
    endfunction

    function void advance_fetch(bit row_last);
      if (!row_last) begin
        fetch_part++;
        return;
      end
      fetch_part = 0;
      fetch_row++;
      if (fetch_row == ROWS_PER_TILE) begin
        fetch_row = 0;
        fetch_tile++;
      end
    endfunction
  endclass

  // expected ISP stream of one live input
  class live_model;
    int stream;
    bit discarding;
    bit in_line;
    bit line_frame_start;
    int line_words;
    int line_beats;
    logic [63:0] even_word;
    isp_beat_t beats[$];
    longint ready_cycle[$];
    int odd_lines;

    function new(int stream);
      this.stream = stream;
      odd_lines = 0;
      restart();
    endfunction

    // after either reset the input waits for a frame start, and a partial line is lost
    function void restart();
      discarding = 1;
      in_line = 0;
      line_words = 0;
      line_beats = 0;
      beats.delete();
      ready_cycle.delete();
    endfunction

    function void push_beat(logic [127:0] data, bit line_end, longint cycle);
      isp_beat_t beat;
      beat.data = data;
      beat.user = '0;
      beat.user[USER_LINE_START] = line_beats == 0;
      beat.user[USER_LINE_END] = line_end;
      beat.user[USER_TILE_START] = line_beats == 0 && line_frame_start;
      beat.last = line_end || (line_beats % LIVE_SEGMENT_BEATS == LIVE_SEGMENT_BEATS - 1);
      line_beats++;
      beats.push_back(beat);
      ready_cycle.push_back(cycle);
    endfunction

    function void accept(logic [63:0] word, bit frame_start, bit line_end, longint cycle);
      if (discarding) begin
        if (!frame_start)
          return;
        discarding = 0;
        in_line = 0;
      end
      if (!in_line) begin
        in_line = 1;
        line_frame_start = frame_start;
        line_words = 0;
        line_beats = 0;
      end
      if (line_words % 2 == 0) begin
        even_word = word;
        line_words++;
        if (line_end) begin
          push_beat({64'd0, word}, 1'b1, cycle);
          odd_lines++;
        end
      end else begin
        line_words++;
        push_beat({word, even_word}, line_end, cycle);
      end
      if (line_end)
        in_line = 0;
    endfunction

    // index of the last beat of the next segment, -1 while it is incomplete
    function int segment_end();
      for (int i = 0; i < beats.size(); i++)
        if (beats[i].last)
          return i;
      return -1;
    endfunction
  endclass

endpackage
