package mipgen_model_pkg;

  // format codes
  localparam logic [1:0] FORMAT_RGBA8_UNORM = 2'd0;
  localparam logic [1:0] FORMAT_RGBA8_SRGB = 2'd1;
  localparam logic [1:0] FORMAT_RGB10A2_UNORM = 2'd2;
  localparam logic [1:0] FORMAT_RESERVED = 2'd3;

  localparam int CHANNEL_ALPHA = 3;

  // srgb decode, round(65535 * srgb_to_linear(c / 255))
  localparam logic [15:0] SRGB_DECODE [0:255] = '{
    16'd0, 16'd20, 16'd40, 16'd60, 16'd80, 16'd99, 16'd119, 16'd139,
    16'd159, 16'd179, 16'd199, 16'd219, 16'd241, 16'd264, 16'd288, 16'd313,
    16'd340, 16'd367, 16'd396, 16'd427, 16'd458, 16'd491, 16'd526, 16'd562,
    16'd599, 16'd637, 16'd677, 16'd718, 16'd761, 16'd805, 16'd851, 16'd898,
    16'd947, 16'd997, 16'd1048, 16'd1101, 16'd1156, 16'd1212, 16'd1270, 16'd1330,
    16'd1391, 16'd1453, 16'd1517, 16'd1583, 16'd1651, 16'd1720, 16'd1790, 16'd1863,
    16'd1937, 16'd2013, 16'd2090, 16'd2170, 16'd2250, 16'd2333, 16'd2418, 16'd2504,
    16'd2592, 16'd2681, 16'd2773, 16'd2866, 16'd2961, 16'd3058, 16'd3157, 16'd3258,
    16'd3360, 16'd3464, 16'd3570, 16'd3678, 16'd3788, 16'd3900, 16'd4014, 16'd4129,
    16'd4247, 16'd4366, 16'd4488, 16'd4611, 16'd4736, 16'd4864, 16'd4993, 16'd5124,
    16'd5257, 16'd5392, 16'd5530, 16'd5669, 16'd5810, 16'd5953, 16'd6099, 16'd6246,
    16'd6395, 16'd6547, 16'd6700, 16'd6856, 16'd7014, 16'd7174, 16'd7335, 16'd7500,
    16'd7666, 16'd7834, 16'd8004, 16'd8177, 16'd8352, 16'd8528, 16'd8708, 16'd8889,
    16'd9072, 16'd9258, 16'd9445, 16'd9635, 16'd9828, 16'd10022, 16'd10219, 16'd10417,
    16'd10619, 16'd10822, 16'd11028, 16'd11235, 16'd11446, 16'd11658, 16'd11873, 16'd12090,
    16'd12309, 16'd12530, 16'd12754, 16'd12980, 16'd13209, 16'd13440, 16'd13673, 16'd13909,
    16'd14146, 16'd14387, 16'd14629, 16'd14874, 16'd15122, 16'd15371, 16'd15623, 16'd15878,
    16'd16135, 16'd16394, 16'd16656, 16'd16920, 16'd17187, 16'd17456, 16'd17727, 16'd18001,
    16'd18277, 16'd18556, 16'd18837, 16'd19121, 16'd19407, 16'd19696, 16'd19987, 16'd20281,
    16'd20577, 16'd20876, 16'd21177, 16'd21481, 16'd21787, 16'd22096, 16'd22407, 16'd22721,
    16'd23038, 16'd23357, 16'd23678, 16'd24002, 16'd24329, 16'd24658, 16'd24990, 16'd25325,
    16'd25662, 16'd26001, 16'd26344, 16'd26688, 16'd27036, 16'd27386, 16'd27739, 16'd28094,
    16'd28452, 16'd28813, 16'd29176, 16'd29542, 16'd29911, 16'd30282, 16'd30656, 16'd31033,
    16'd31412, 16'd31794, 16'd32179, 16'd32567, 16'd32957, 16'd33350, 16'd33745, 16'd34143,
    16'd34544, 16'd34948, 16'd35355, 16'd35764, 16'd36176, 16'd36591, 16'd37008, 16'd37429,
    16'd37852, 16'd38278, 16'd38706, 16'd39138, 16'd39572, 16'd40009, 16'd40449, 16'd40891,
    16'd41337, 16'd41785, 16'd42236, 16'd42690, 16'd43147, 16'd43606, 16'd44069, 16'd44534,
    16'd45002, 16'd45473, 16'd45947, 16'd46423, 16'd46903, 16'd47385, 16'd47871, 16'd48359,
    16'd48850, 16'd49344, 16'd49841, 16'd50341, 16'd50844, 16'd51349, 16'd51858, 16'd52369,
    16'd52884, 16'd53401, 16'd53921, 16'd54445, 16'd54971, 16'd55500, 16'd56032, 16'd56567,
    16'd57105, 16'd57646, 16'd58190, 16'd58737, 16'd59287, 16'd59840, 16'd60396, 16'd60955,
    16'd61517, 16'd62082, 16'd62650, 16'd63221, 16'd63795, 16'd64372, 16'd64952, 16'd65535
  };

  function automatic logic [15:0] srgb_decode(input logic [7:0] code);
    return SRGB_DECODE[code];
  endfunction

  // least value that encodes to code index + 1 or above; index 255 is never used and gives 0
  function automatic logic [15:0] srgb_threshold(input logic [7:0] index);
    logic [16:0] pair;
    if (index == 8'd255) begin
      return 16'd0;
    end
    pair = {1'b0, SRGB_DECODE[index]} + {1'b0, SRGB_DECODE[index + 8'd1]};
    return 16'(pair >> 1) + 16'd1;
  endfunction

  // number of codes of a channel
  function automatic int code_count(input logic [1:0] format, input int channel);
    case (format)
      FORMAT_RGBA8_UNORM: return 256;
      FORMAT_RGBA8_SRGB: return 256;
      FORMAT_RGB10A2_UNORM: return (channel == CHANNEL_ALPHA) ? 4 : 1024;
      default: return 1;
    endcase
  endfunction

  // channel c of the result is the code at bits 10c+9:10c
  function automatic logic [39:0] unpack_texel(input logic [1:0] format, input logic [31:0] texel);
    logic [39:0] codes;
    codes = '0;
    case (format)
      FORMAT_RGBA8_UNORM, FORMAT_RGBA8_SRGB: begin
        for (int c = 0; c < 4; c++) begin
          codes[10 * c +: 10] = {2'b00, texel[8 * c +: 8]};
        end
      end
      FORMAT_RGB10A2_UNORM: begin
        codes[9:0] = texel[9:0];
        codes[19:10] = texel[19:10];
        codes[29:20] = texel[29:20];
        codes[39:30] = {8'd0, texel[31:30]};
      end
      FORMAT_RESERVED: codes = '0;
      default: codes = '0;
    endcase
    return codes;
  endfunction

  function automatic logic [15:0] decode_channel(input logic [1:0] format, input int channel, input logic [9:0] code);
    case (format)
      FORMAT_RGBA8_UNORM: return {code[7:0], code[7:0]};
      FORMAT_RGBA8_SRGB: begin
        if (channel == CHANNEL_ALPHA) begin
          return {code[7:0], code[7:0]};
        end
        return SRGB_DECODE[code[7:0]];
      end
      FORMAT_RGB10A2_UNORM: begin
        if (channel == CHANNEL_ALPHA) begin
          return 16'(code[1:0] * 21845);
        end
        return {code, code[9:4]};
      end
      default: return 16'd0;
    endcase
  endfunction

  // channel c of the result is at bits 16c+15:16c
  function automatic logic [63:0] decode_texel(input logic [1:0] format, input logic [31:0] texel);
    logic [39:0] codes;
    logic [63:0] values;
    codes = unpack_texel(format, texel);
    for (int c = 0; c < 4; c++) begin
      values[16 * c +: 16] = decode_channel(format, c, codes[10 * c +: 10]);
    end
    return values;
  endfunction

  // level-k sum of 4^k values, rounded half up
  function automatic logic [15:0] normalize(input logic [37:0] sum, input int level);
    logic [38:0] rounded;
    rounded = {1'b0, sum} + (39'd1 << (2 * level - 1));
    return 16'(rounded >> (2 * level));
  endfunction

  // nearest code by decoded value, ties to the lower code
  function automatic logic [9:0] encode_channel(input logic [1:0] format, input int channel, input logic [15:0] value);
    int low;
    int high;
    int middle;
    int below;
    int above;
    high = code_count(format, channel) - 1;
    low = 0;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (decode_channel(format, channel, 10'(middle)) <= value) begin
        low = middle;
      end
      else begin
        high = middle - 1;
      end
    end
    if (low == code_count(format, channel) - 1) begin
      return 10'(low);
    end
    below = int'(value) - int'(decode_channel(format, channel, 10'(low)));
    above = int'(decode_channel(format, channel, 10'(low + 1))) - int'(value);
    if (above < below) begin
      return 10'(low + 1);
    end
    return 10'(low);
  endfunction

  // bits 39:38 would be the top of a 10-bit alpha, which no format has
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] pack_texel(input logic [1:0] format, input logic [39:0] codes);
    case (format)
      FORMAT_RGBA8_UNORM, FORMAT_RGBA8_SRGB: return {codes[37:30], codes[27:20], codes[17:10], codes[7:0]};
      FORMAT_RGB10A2_UNORM: return {codes[31:30], codes[29:20], codes[19:10], codes[9:0]};
      default: return 32'd0;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // 16-bit linear values, channel c at bits 16c+15:16c
  function automatic logic [31:0] encode_texel(input logic [1:0] format, input logic [63:0] values);
    logic [39:0] codes;
    for (int c = 0; c < 4; c++) begin
      codes[10 * c +: 10] = encode_channel(format, c, values[16 * c +: 16]);
    end
    return pack_texel(format, codes);
  endfunction

  // level-k texel from the sums of its 4^k decoded base texels, channel c at bits 38c+37:38c
  function automatic logic [31:0] level_texel(input logic [1:0] format, input int level, input logic [151:0] sums);
    logic [63:0] values;
    for (int c = 0; c < 4; c++) begin
      values[16 * c +: 16] = normalize(sums[38 * c +: 38], level);
    end
    return encode_texel(format, values);
  endfunction

endpackage
