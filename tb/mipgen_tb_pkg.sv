package mipgen_tb_pkg;

  import mipgen_model_pkg::*;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic [26:0] user;
    logic last;
  } beat_t;

  typedef beat_t beat_queue_t [$];

  typedef struct {
    bit enable;
    int last_level;
  } setting_t;

  // tile patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_GRADIENT = 1;
  localparam int PATTERN_FLAT = 2;
  localparam int PATTERN_EXTREME = 3;
  localparam int PATTERN_DIRECTED = 4;

  // xorshift generator, so that every simulator sees the same stimulus
  class random_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // levels 1 to 5 of a tile stored one after another: 256, 64, 16, 4 and 1 texels
  function automatic int level_base(int level);
    case (level)
      1: return 0;
      2: return 256;
      3: return 320;
      4: return 336;
      default: return 340;
    endcase
  endfunction

  class tile_c;
    int id;
    int target;
    int x;
    int y;
    bit [1:0] format;
    bit [31:0] texel [1024];
    longint first_cycle;
    realtime first_time;
    longint last_cycle;
    bit stall_reported;

    // framing: tlast on beat tlast_beat, or none over 128 beats and then extra_beats discarded ones
    int side = 32;
    int tlast_beat = 127;
    bit tlast_missing;
    int extra_beats;

    // prediction
    bit [31:0] level_out [341];
    logic [151:0] sum5;
    bit error;
    bit [2:0] error_bits;
    bit xt_on;
    int xt_top;
    bit [31:0] xt_out [6:11];

    function int beats_to_send();
      if (tlast_missing) begin
        return 128 + extra_beats;
      end
      return tlast_beat + 1;
    endfunction

    function bit tlast_error();
      return tlast_missing || (tlast_beat != 127);
    endfunction

    function logic [16:0] tuser();
      return {format, 6'(y), 6'(x), 3'(target)};
    endfunction

    function logic [255:0] beat_data(int beat);
      logic [255:0] data;
      for (int i = 0; i < 8; i++) begin
        data[32 * i +: 32] = texel[(beat / 4) * 32 + 8 * (beat % 4) + i];
      end
      return data;
    endfunction

    // level 1 to 5 texels and the level-5 sums, from the model
    function void predict_levels();
      logic [151:0] sums [1024];
      logic [151:0] next_sums [256];
      logic [63:0] values;
      int size;
      int level;
      for (int i = 0; i < 1024; i++) begin
        values = decode_texel(format, texel[i]);
        for (int c = 0; c < 4; c++) begin
          sums[i][38 * c +: 38] = 38'(values[16 * c +: 16]);
        end
      end
      size = side;
      level = 0;
      while (size > 1) begin
        size = size / 2;
        level++;
        for (int row = 0; row < size; row++) begin
          for (int column = 0; column < size; column++) begin
            logic [151:0] total;
            for (int c = 0; c < 4; c++) begin
              total[38 * c +: 38] = sums[(2 * row) * 2 * size + 2 * column][38 * c +: 38]
                                  + sums[(2 * row) * 2 * size + 2 * column + 1][38 * c +: 38]
                                  + sums[(2 * row + 1) * 2 * size + 2 * column][38 * c +: 38]
                                  + sums[(2 * row + 1) * 2 * size + 2 * column + 1][38 * c +: 38];
            end
            next_sums[row * size + column] = total;
            level_out[level_base(level) + row * size + column] = level_texel(format, level, total);
          end
        end
        for (int i = 0; i < size * size; i++) begin
          sums[i] = next_sums[i];
        end
      end
      sum5 = sums[0];
    endfunction
  endclass

  function automatic int channel_max(int format, int channel);
    if (format == FORMAT_RGB10A2_UNORM) begin
      return (channel == 3) ? 3 : 1023;
    end
    return 255;
  endfunction

  // input texels in the port layout; the reserved format is filled like RGBA8
  function automatic logic [31:0] pack_codes(int format, int codes [4]);
    logic [39:0] packed_codes;
    int layout;
    layout = (format == FORMAT_RESERVED) ? FORMAT_RGBA8_UNORM : format;
    for (int c = 0; c < 4; c++) begin
      packed_codes[10 * c +: 10] = 10'(codes[c]);
    end
    return pack_texel(2'(layout), packed_codes);
  endfunction

  // builds tiles and predicts their in-tile levels
  class maker_c;
    random_c random;
    bit force_opaque;
    int gradient_base [4];
    int gradient_x [4];
    int gradient_y [4];
    int srgb_pairs [$];

    function new(longint unsigned seed);
      random = new(seed);
      for (int c = 0; c < 4; c++) begin
        gradient_base[c] = random.range(0, 1023);
        gradient_x[c] = random.range(0, 127);
        gradient_y[c] = random.range(0, 127);
      end
      for (int code = 0; code < 255; code++) begin
        if ((int'(srgb_decode(8'(code))) + int'(srgb_decode(8'(code + 1)))) % 2 == 0) begin
          srgb_pairs.push_back(code);
        end
      end
    endfunction

    function int random_pattern();
      int draw;
      draw = random.range(0, 99);
      if (draw < 30) begin
        return PATTERN_RANDOM;
      end
      if (draw < 70) begin
        return PATTERN_GRADIENT;
      end
      if (draw < 90) begin
        return PATTERN_FLAT;
      end
      return PATTERN_EXTREME;
    endfunction

    function void fill(tile_c t, int pattern);
      int codes [4];
      int flat [4];
      int extreme;
      for (int c = 0; c < 4; c++) begin
        flat[c] = random.range(0, channel_max(t.format, c));
      end
      extreme = random.range(0, 3);
      for (int i = 0; i < 1024; i++) begin
        int row;
        int column;
        int gx;
        int gy;
        row = i / 32;
        column = i % 32;
        gx = t.x * 32 + column;
        gy = t.y * 32 + row;
        for (int c = 0; c < 4; c++) begin
          int top;
          top = channel_max(t.format, c);
          case (pattern)
            PATTERN_GRADIENT: begin
              codes[c] = (gradient_base[c] + (gx * gradient_x[c] + gy * gradient_y[c]) / 64) % (2 * top + 2);
              if (codes[c] > top) begin
                codes[c] = 2 * top + 1 - codes[c];
              end
            end
            PATTERN_FLAT: begin
              codes[c] = flat[c] + random.range(0, 2);
              if (codes[c] > top) begin
                codes[c] = top;
              end
            end
            PATTERN_EXTREME: begin
              case (extreme)
                0: codes[c] = 0;
                1: codes[c] = top;
                2: codes[c] = ((row + column) % 2 == 1) ? top : 0;
                default: codes[c] = (row % 2 == 1) ? top : 0;
              endcase
            end
            default: codes[c] = random.range(0, top);
          endcase
          if (force_opaque && c == 3) begin
            codes[c] = top;
          end
        end
        t.texel[i] = pack_codes(t.format, codes);
      end
    endfunction

    function tile_c make_tile(int target, int x, int y, int format, int pattern);
      tile_c t;
      t = new();
      t.target = target;
      t.x = x;
      t.y = y;
      t.format = 2'(format);
      fill(t, pattern);
      t.predict_levels();
      return t;
    endfunction

    // kind 0: RGB10A2 ties, 1: sRGB ties, 2: full scale, 3: zero, 4: one spike, 5: ramp
    function int directed_code(int kind, int format, int row, int column, int channel);
      int top;
      int pair;
      top = channel_max(format, channel);
      case (kind)
        0: begin
          if (channel == 3) begin
            return (row % 2 == 0) ? 1 : 2;
          end
          return (row % 2 == 0) ? 48 : 49;
        end
        1: begin
          if (channel == 3) begin
            return (row * 7 + column * 3) % 256;
          end
          pair = srgb_pairs[(column / 2 + channel * 5 + (row / 2) * 3) % srgb_pairs.size()];
          return (row % 2 == 0) ? pair : pair + 1;
        end
        2: return top;
        3: return 0;
        4: return (row == 5 && column == 17) ? top : 0;
        default: return (row * 32 + column + channel * 97) % (top + 1);
      endcase
    endfunction

    // sRGB codes whose linear sum over 4^level texels normalizes to one value, for the boundary sweep
    int pair_of_sum [];
    int boundary_values [$];

    function void prepare_boundaries();
      int sum;
      pair_of_sum = new[131071];
      foreach (pair_of_sum[i]) begin
        pair_of_sum[i] = -1;
      end
      for (int a = 0; a < 256; a++) begin
        for (int b = a; b < 256; b++) begin
          sum = int'(srgb_decode(8'(a))) + int'(srgb_decode(8'(b)));
          if (pair_of_sum[sum] < 0) begin
            pair_of_sum[sum] = 256 * a + b;
          end
        end
      end
      // both sides of every code boundary: the last value of code n and the first of code n + 1
      for (int n = 0; n < 255; n++) begin
        boundary_values.push_back(int'(srgb_threshold(8'(n))) - 1);
        boundary_values.push_back(int'(srgb_threshold(8'(n))));
      end
    endfunction

    // four codes whose decoded sum lies in low..high
    function bit four_codes(int low, int high, output int codes [4]);
      int base;
      int sum;
      base = 0;
      while (base < 255 && 4 * int'(srgb_decode(8'(base + 1))) <= (low + high) / 2) begin
        base++;
      end
      for (int a = base; a >= 0; a--) begin
        for (int b = base; b < 256; b++) begin
          sum = int'(srgb_decode(8'(a))) + int'(srgb_decode(8'(b)));
          if (sum > high) begin
            break;
          end
          for (int rest = (low > sum) ? low - sum : 0; rest <= high - sum && rest < 131071; rest++) begin
            if (pair_of_sum[rest] >= 0) begin
              codes[0] = a;
              codes[1] = b;
              codes[2] = pair_of_sum[rest] / 256;
              codes[3] = pair_of_sum[rest] % 256;
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    // 4^level codes that give value at that level: all but four sit on the codes either side of it
    function bit level_codes(int value, int level, output int codes [$]);
      int count;
      int high;
      int tail [4];
      int fixed;
      int base;
      count = 1 << (2 * level);
      base = 0;
      while (base < 255 && int'(srgb_decode(8'(base + 1))) <= value) begin
        base++;
      end
      high = (base < 255) ? base + 1 : 255;
      for (int low = base; low >= 0 && low > base - 6; low--) begin
        for (int above = 0; above <= count - 4; above++) begin
          fixed = above * int'(srgb_decode(8'(high))) + (count - 4 - above) * int'(srgb_decode(8'(low)));
          if (count * value + count / 2 - 1 - fixed >= 0 &&
              four_codes(count * value - count / 2 - fixed, count * value + count / 2 - 1 - fixed, tail)) begin
            codes.delete();
            for (int i = 0; i < count - 4; i++) begin
              codes.push_back((i < above) ? high : low);
            end
            foreach (tail[i]) begin
              codes.push_back(tail[i]);
            end
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // sRGB tile of sixteen 8 x 8 blocks; block b puts boundary value slot + b + 170 c on channel c,
    // repeating the smallest pattern that reaches it, so levels 1 to 3 all carry the value where they can
    int boundary_level [16][3];

    function tile_c boundary_tile(int target, int x, int y, int slot);
      tile_c t;
      int codes [4];
      int pattern [$];
      int level;
      int value;
      t = new();
      t.target = target;
      t.x = x;
      t.y = y;
      t.format = FORMAT_RGBA8_SRGB;
      for (int block = 0; block < 16; block++) begin
        for (int c = 0; c < 3; c++) begin
          value = boundary_values[(slot + block + 170 * c) % boundary_values.size()];
          level = 0;
          for (int k = 1; k <= 3 && level == 0; k++) begin
            if (level_codes(value, k, pattern)) begin
              level = k;
            end
          end
          boundary_level[block][c] = level;
          for (int i = 0; i < 64; i++) begin
            int row;
            int column;
            int side;
            row = (block / 4) * 8 + i / 8;
            column = (block % 4) * 8 + i % 8;
            side = 1 << level;
            t.texel[row * 32 + column][8 * c +: 8] = (level == 0) ? 8'd0 : 8'(pattern[((i / 8) % side) * side + (i % 8) % side]);
            t.texel[row * 32 + column][31:24] = 8'((row * 7 + column * 3) % 256);
          end
        end
      end
      t.predict_levels();
      return t;
    endfunction

    function tile_c directed_tile(int target, int x, int y, int format, int kind);
      tile_c t;
      int codes [4];
      t = new();
      t.target = target;
      t.x = x;
      t.y = y;
      t.format = 2'(format);
      for (int i = 0; i < 1024; i++) begin
        for (int c = 0; c < 4; c++) begin
          codes[c] = directed_code(kind, format, i / 32, i % 32, c);
        end
        t.texel[i] = pack_codes(format, codes);
      end
      t.predict_levels();
      return t;
    endfunction
  endclass

  function automatic logic [26:0] mip_user(int target, int level, int x, int y);
    return {10'(y), 10'(x), 4'(level), 3'(target)};
  endfunction

  // output beats of a tile under one setting, in drain order
  function automatic beat_queue_t expected_beats(tile_c t, setting_t setting);
    beat_queue_t beats;
    int top;
    if (t.error || !setting.enable) begin
      return beats;
    end
    top = (setting.last_level < 5) ? setting.last_level : 5;
    for (int level = 1; level <= top; level++) begin
      int size = 32 >> level;
      int per_beat = (size < 8) ? size : 8;
      for (int row = 0; row < size; row++) begin
        for (int first = 0; first < size; first += per_beat) begin
          beat_t beat;
          beat = '0;
          for (int i = 0; i < per_beat; i++) begin
            beat.data[32 * i +: 32] = t.level_out[level_base(level) + row * size + first + i];
            beat.keep[4 * i +: 4] = 4'hF;
          end
          beat.user = mip_user(t.target, level, t.x * size + first, t.y * size + row);
          beats.push_back(beat);
        end
      end
    end
    if (t.xt_on) begin
      for (int level = 6; level <= t.xt_top && level <= setting.last_level; level++) begin
        beat_t beat;
        beat = '0;
        beat.data[31:0] = t.xt_out[level];
        beat.keep[3:0] = 4'hF;
        beat.user = mip_user(t.target, level, t.x >> (level - 5), t.y >> (level - 5));
        beats.push_back(beat);
      end
    end
    if (beats.size() > 0) begin
      beats[beats.size() - 1].last = 1'b1;
    end
    return beats;
  endfunction

  // one admitted tile on the scoreboard; candidate 1 is the setting of a commit that may have landed
  class expect_c;
    tile_c tile;
    int window;
    int count;
    setting_t setting [2];
    beat_queue_t beats [2];
    int position [2];
    bit alive [2];
    bit started;
  endclass

  function automatic string describe_user(logic [26:0] user);
    return $sformatf("target %0d level %0d x %0d y %0d", user[2:0], user[6:3], user[16:7], user[26:17]);
  endfunction

endpackage
