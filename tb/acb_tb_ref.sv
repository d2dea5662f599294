// Reference arithmetic and address generation for the testbench

package acb_tb_ref;

  // Buses are sized for the largest lane count of the specification; the
  // design's own count is read from its ID register at run time.
  localparam int LANES = 40;
  localparam int DATA_BITS = 32 * LANES;
  localparam int BEAT_BITS = DATA_BITS + 8;
  localparam int RESULT_BITS = DATA_BITS + 16;
  localparam int WIDTH = 32 * LANES;
  localparam int ROWS = 128;

  // CSR offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h010;
  localparam logic [11:0] REG_START_ERR   = 12'h014;
  localparam logic [11:0] REG_BEAT_ERR    = 12'h018;
  localparam logic [11:0] REG_LAYER_CFG   = 12'h020;
  localparam logic [11:0] REG_LAYER_BEATS = 12'h024;
  localparam logic [11:0] REG_LOOP_COUNT  = 12'h028;
  localparam logic [11:0] REG_LOOP_STRIDE = 12'h02C;
  localparam logic [11:0] REG_BASE        = 12'h030;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Writable bits of the descriptor registers
  function automatic logic [31:0] register_mask(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_IRQ_ENABLE:  return 32'h0000_0007;
      REG_LAYER_CFG:   return 32'h0000_1F13;
      REG_LAYER_BEATS: return 32'h00FF_FFFF;
      REG_LOOP_COUNT:  return 32'h007F_7F7F;
      REG_LOOP_STRIDE: return 32'h007F_7F7F;
      REG_BASE:        return 32'h7F7F_7F7F;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_ENABLE, REG_DROP_COUNT, REG_START_ERR,
      REG_BEAT_ERR, REG_LAYER_CFG, REG_LAYER_BEATS, REG_LOOP_COUNT, REG_LOOP_STRIDE,
      REG_BASE: return 1'b1;
      default:  return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Fold field 3 is reserved and behaves as 2
  function automatic int fold_size(logic [1:0] fold);
    case (fold)
      2'd0:    return 1;
      2'd1:    return 2;
      default: return 4;
    endcase
  endfunction

  // Arithmetic right shift with round half to even, then saturation to INT8
  function automatic logic [31:0] drain_int8(logic [31:0] value, int shift);
    longint signed wide;
    longint signed quotient;
    longint signed remainder;
    longint signed half;
    wide = longint'(signed'(value));
    if (shift == 0) begin
      quotient = wide;
    end else begin
      quotient = wide >>> shift;
      remainder = wide - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return 32'(quotient);
  endfunction

  // One group's loop context
  class row_context;
    int count[3];
    int stride[3];
    int base;
    int index[3];
    int row;
    int start1;
    int start2;

    function new(int count0, int count1, int count2, int stride0, int stride1, int stride2, int base_row);
      count = '{count0, count1, count2};
      stride = '{stride0, stride1, stride2};
      base = base_row;
      restart();
    endfunction

    function void restart();
      index = '{0, 0, 0};
      row = base;
      start1 = base;
      start2 = base;
    endfunction

    function int take();
      int current;
      current = row;
      index[0]++;
      if (index[0] < count[0]) begin
        row = (row + stride[0]) % ROWS;
      end else begin
        index[0] = 0;
        index[1]++;
        if (index[1] < count[1]) begin
          start1 = (start1 + stride[1]) % ROWS;
          row = start1;
        end else begin
          index[1] = 0;
          index[2]++;
          if (index[2] == count[2])
            index[2] = 0;
          start2 = (index[2] == 0) ? base : (start2 + stride[2]) % ROWS;
          start1 = start2;
          row = start2;
        end
      end
      return current;
    endfunction
  endclass

  // Expected drain result
  typedef struct {
    logic [WIDTH-1:0] data;
    bit [LANES-1:0] known;
    logic [6:0] row;
    logic [1:0] group;
    longint s0;
    longint arrive;
    int layer;
    int terms;
  } result_t;

  // Accepted layer, until its layer_done
  class layer_record;
    int id;
    int fold;
    bit mode;
    int shift;
    int beats_total;
    int beats_seen;
    row_context contexts[4];
    bit last_seen;
    longint write_event;
    longint results_needed;
    longint complete_cycle;
    longint start_cycle;
    longint last_s0;

    function new(int layer_id, logic [31:0] cfg, logic [31:0] beats_m1, logic [31:0] count,
                 logic [31:0] stride, logic [31:0] base, longint start);
      id = layer_id;
      fold = fold_size(cfg[1:0]);
      mode = cfg[4];
      shift = int'(cfg[12:8]);
      beats_total = int'(beats_m1[23:0]) + 1;
      beats_seen = 0;
      for (int g = 0; g < 4; g++)
        contexts[g] = new(int'(count[6:0]) + 1, int'(count[14:8]) + 1, int'(count[22:16]) + 1,
                          int'(stride[6:0]), int'(stride[14:8]), int'(stride[22:16]),
                          int'(base[8*g +: 7]));
      last_seen = 0;
      write_event = -1;
      results_needed = 0;
      complete_cycle = -1;
      start_cycle = start;
      last_s0 = -1;
    endfunction
  endclass

  // Traffic for one layer: descriptor words and the beats the array presents
  class job;
    logic [31:0] cfg;
    logic [31:0] beats_m1;
    logic [31:0] count;
    logic [31:0] stride;
    logic [31:0] base;
    int total;
    logic [WIDTH-1:0] data[$];
    bit first[$];
    bit last[$];
    logic [1:0] group[$];
    int idle[$];
    int start_gap;
    int ready_low[$];
    bit armed;
    bit started;
    longint start_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;

    function new(int fold, int mode, int shift, int count0 = 1, int count1 = 1, int count2 = 1,
                 int stride0 = 0, int stride1 = 0, int stride2 = 0,
                 int base0 = 0, int base1 = 0, int base2 = 0, int base3 = 0);
      cfg = 32'(fold & 3) | (32'(mode & 1) << 4) | (32'(shift & 31) << 8);
      count = 32'((count0 - 1) & 127) | (32'((count1 - 1) & 127) << 8) | (32'((count2 - 1) & 127) << 16);
      stride = 32'(stride0 & 127) | (32'(stride1 & 127) << 8) | (32'(stride2 & 127) << 16);
      base = 32'(base0 & 127) | (32'(base1 & 127) << 8) | (32'(base2 & 127) << 16) | (32'(base3 & 127) << 24);
      beats_m1 = 0;
      total = 0;
      start_gap = -1;
      armed = 0;
      started = 0;
      start_cycle = -1;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    endfunction

    function int rows_per_pass();
      return (int'(count[6:0]) + 1) * (int'(count[14:8]) + 1) * (int'(count[22:16]) + 1);
    endfunction

    function void add_beat(logic [1:0] beat_group, bit beat_first, bit beat_last,
                           logic [WIDTH-1:0] beat_data, int idle_before = 0);
      group.push_back(beat_group);
      first.push_back(beat_first);
      last.push_back(beat_last);
      data.push_back(beat_data);
      idle.push_back(idle_before);
      total++;
      beats_m1 = 32'(total - 1);
    endfunction
  endclass

  // Beat contents and pass structure
  class traffic;

    static function logic [31:0] random_word(int kind);
      int pick;
      case (kind)
        1: return 32'($urandom_range(0, 8191)) - 32'd4096;
        2: return 32'($urandom_range(0, 2097151)) - 32'd1048576;
        3: begin
          pick = $urandom_range(0, 9);
          case (pick)
            0: return 32'h7FFF_FFFF - 32'($urandom_range(0, 3));
            1: return 32'h8000_0000 + 32'($urandom_range(0, 3));
            2: return 32'h4000_0000 + 32'($urandom_range(0, 2)) - 32'd1;
            3: return 32'hC000_0000 + 32'($urandom_range(0, 2)) - 32'd1;
            4: return 32'($urandom_range(0, 600)) - 32'd300;
            default: return $urandom();
          endcase
        end
        default: return $urandom();
      endcase
    endfunction

    static function logic [WIDTH-1:0] random_beat(int kind);
      logic [WIDTH-1:0] data;
      for (int lane = 0; lane < LANES; lane++)
        data[32 * lane +: 32] = random_word(kind);
      return data;
    endfunction

    // Passes over each group's rows, interleaved in order (0), round robin (1) or at random (2)
    static function void fill_passes(job work, int passes0, int passes1, int passes2, int passes3,
                                     int interleave, int kind, int idle_percent);
      int passes[4];
      int taken[4];
      int per_pass;
      int left;
      int group;
      int pass;
      int turn;
      passes = '{passes0, passes1, passes2, passes3};
      taken = '{0, 0, 0, 0};
      per_pass = work.rows_per_pass();
      left = 0;
      for (int g = 0; g < 4; g++)
        left += passes[g] * per_pass;
      turn = 0;
      while (left > 0) begin
        group = -1;
        if (interleave == 2) begin
          while (group < 0) begin
            group = $urandom_range(0, 3);
            if (taken[group] >= passes[group] * per_pass)
              group = -1;
          end
        end else begin
          for (int k = 0; k < 4 && group < 0; k++) begin
            if (taken[(turn + k) % 4] < passes[(turn + k) % 4] * per_pass)
              group = (turn + k) % 4;
          end
          if (interleave == 1)
            turn = (group + 1) % 4;
        end
        pass = taken[group] / per_pass;
        work.add_beat(2'(group), pass == 0, pass == passes[group] - 1, random_beat(kind),
                      ($urandom_range(0, 99) < idle_percent) ? $urandom_range(1, 3) : 0);
        taken[group]++;
        left--;
      end
    endfunction

    // Same-row stream with a result every `segment` beats
    static function void fill_stream(job work, int beats, int segment, int kind);
      for (int k = 0; k < beats; k++)
        work.add_beat(2'd0, (k % segment) == 0, (k % segment) == segment - 1 || k == beats - 1, random_beat(kind));
    endfunction

    // Lane values on rounding ties of both signs and at both saturation limits
    static function logic [WIDTH-1:0] edge_beat(int shift);
      logic [WIDTH-1:0] data;
      longint unit;
      longint half;
      longint value;
      int lane;
      data = random_beat(3);
      if (shift == 0) begin
        data[32 * 0 +: 32] = 32'd127;
        data[32 * 1 +: 32] = 32'd128;
        data[32 * 2 +: 32] = -32'd128;
        data[32 * 3 +: 32] = -32'd129;
        data[32 * 4 +: 32] = 32'h7FFF_FFFF;
        data[32 * 5 +: 32] = 32'h8000_0000;
        data[32 * 6 +: 32] = 32'd0;
        data[32 * 7 +: 32] = -32'd1;
        return data;
      end
      unit = longint'(1) <<< shift;
      half = unit >>> 1;
      lane = 0;
      for (longint k = -4; k < 4; k++) begin
        value = k * unit + half;
        if (value >= -(longint'(1) <<< 31) && value < (longint'(1) <<< 31)) begin
          data[32 * lane +: 32] = 32'(value);
          data[32 * (lane + 8) +: 32] = 32'(value + ((k % 2 == 0) ? 1 : -1));
          lane++;
        end
      end
      for (longint k = 126; k < 130; k++) begin
        value = k * unit + half;
        if (value < (longint'(1) <<< 31))
          data[32 * (16 + k - 126) +: 32] = 32'(value);
        value = -k * unit - half;
        if (value >= -(longint'(1) <<< 31))
          data[32 * (20 + k - 126) +: 32] = 32'(value);
      end
      data[32 * 24 +: 32] = 32'h7FFF_FFFF;
      data[32 * 25 +: 32] = 32'h8000_0000;
      return data;
    endfunction

    // One bit of [30:7] set in every lane (or clear, below the sign), at a
    // position that moves with `offset`
    static function logic [WIDTH-1:0] saturation_beat(int offset, bit negative);
      logic [WIDTH-1:0] data;
      logic [31:0] word;
      for (int lane = 0; lane < LANES; lane++) begin
        word = 32'h1 << (7 + (lane + offset) % 24);
        if (negative)
          word = ~word;
        word[6:0] = 7'($urandom_range(0, 127));
        data[32 * lane +: 32] = word;
      end
      return data;
    endfunction

    static function job reset_job(int base, int passes);
      job work;
      work = new($urandom_range(0, 2), $urandom_range(0, 1), $urandom_range(0, 12), 8, 2, 1, 1, 8, 0, base);
      fill_passes(work, passes, passes, 0, 0, 2, 0, 0);
      return work;
    endfunction

  endclass

endpackage
