class reference_encoder;

  localparam int END_CLASS = 17;

  int nx;
  int nz;
  int ny;
  int x;
  int z;
  int y;
  int samples;
  bit done;

  logic [15:0] value_new [128*256];
  logic [15:0] value_old [128*256];
  logic [15:0] band_previous [1024];
  logic [15:0] band_current [1024];
  int class_left;

  int counts [MAXIMUM_CONTEXTS][19];
  longint range;
  longint low;

  bit stream [$];
  int last_zero;

  function new(int nx_minus1, int nz_minus1, int ny_minus1);
    nx = nx_minus1 + 1;
    nz = nz_minus1 + 1;
    ny = ny_minus1 + 1;
    foreach (value_new[i]) begin
      value_new[i] = 0;
      value_old[i] = 0;
    end
    foreach (band_previous[i]) begin
      band_previous[i] = 0;
      band_current[i] = 0;
    end
    for (int m = 0; m < MAXIMUM_CONTEXTS; m++) begin
      for (int j = 0; j < 18; j++)
        counts[m][j] = 226 * j;
      counts[m][18] = 4078;
    end
    range = 64'hFFFFFF;
    low = 0;
  endfunction

  static function int bit_length(longint value);
    int length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  static function longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // predictor and table
  function logic [15:0] prediction();
    logic [15:0] p;
    int entry;
    longint sum_current;
    longint sum_previous;
    longint d0;
    longint d1;

    if (z == 0)
      return x == 0 ? 16'd0 : band_current[x-1];

    p = band_previous[x];
    entry = z * 256 + (p[15:8] ^ p[7:0]);
    if (value_new[entry] == 0 && value_old[entry] == 0)
      return p;

    sum_current = 0;
    sum_previous = 0;
    for (int i = 1; i <= 4; i++) begin
      if (x - i >= 0) begin
        sum_current += band_current[x-i];
        sum_previous += band_previous[x-i];
      end
    end
    d0 = magnitude(longint'(value_new[entry]) * sum_previous - longint'(p) * sum_current);
    d1 = magnitude(longint'(value_old[entry]) * sum_previous - longint'(p) * sum_current);
    return d1 < d0 ? value_old[entry] : value_new[entry];
  endfunction

  function void advance(logic [15:0] sample, int symbol);
    logic [15:0] p;
    int entry;

    if (z != 0) begin
      p = band_previous[x];
      entry = z * 256 + (p[15:8] ^ p[7:0]);
      value_old[entry] = value_new[entry];
      value_new[entry] = sample;
    end
    band_current[x] = sample;
    class_left = symbol;
    samples++;

    x++;
    if (x == nx) begin
      x = 0;
      band_previous = band_current;
      z++;
      if (z == nz) begin
        z = 0;
        y++;
      end
    end
  endfunction

  function bit last_sample_done();
    return y == ny;
  endfunction

  // frequency model
  function longint cumulative(int context_index, int symbol);
    return counts[context_index][symbol] + symbol;
  endfunction

  function void adapt(int context_index, int symbol);
    for (int j = 1; j <= 17; j++) begin
      if (j <= symbol)
        counts[context_index][j] -= counts[context_index][j] >> 4;
      else
        counts[context_index][j] += (4078 - counts[context_index][j]) >> 4;
    end
  endfunction

  function int context_of(int column);
    int half;
    if (column == 0)
      return 0;
    half = class_left >> 1;
    return half < NUM_CONTEXTS - 1 ? half : NUM_CONTEXTS - 1;
  endfunction

  // range coder
  function void append(longint number, int width);
    int position;
    if (number >> width != 0) begin
      position = stream.size() - 1;
      while (position >= 0 && stream[position] == 1'b1) begin
        stream[position] = 1'b0;
        position--;
      end
      if (position < 0)
        $error("reference encoder: carry out of the stream");
      else
        stream[position] = 1'b1;
      last_zero = stream.size() - 1;
      while (last_zero > 0 && stream[last_zero] == 1'b1)
        last_zero--;
    end
    for (int i = width - 1; i >= 0; i--) begin
      stream.push_back(number[i]);
      if (number[i] == 1'b0)
        last_zero = stream.size() - 1;
    end
  endfunction

  function void code(int symbol, int raw_bits, longint raw_value, int context_index);
    longint r;
    longint cumulative_low;
    longint frequency;
    longint scaled;
    longint total;
    longint range_next;
    int shift;

    r = range >> 12;
    cumulative_low = cumulative(context_index, symbol);
    frequency = cumulative(context_index, symbol + 1) - cumulative_low;
    scaled = (cumulative_low << raw_bits) + raw_value * frequency;
    total = (low << raw_bits) + r * scaled;
    range_next = r * frequency;
    shift = 24 - bit_length(range_next);
    append(total >> (24 - shift), raw_bits + shift);
    low = (total << shift) & 64'hFFFFFF;
    range = range_next << shift;
    adapt(context_index, symbol);
  endfunction

  function void push(logic [15:0] sample);
    logic [15:0] residual;
    longint absolute;
    int symbol;
    longint raw_value;

    if (done) begin
      $error("reference encoder: sample after the end of the frame");
      return;
    end

    residual = sample - prediction();
    absolute = magnitude(longint'($signed(residual)));
    symbol = bit_length(absolute);
    raw_value = 0;
    if (symbol > 0)
      raw_value = (longint'(residual[15]) << (symbol - 1)) | (absolute & ((64'd1 << (symbol - 1)) - 1));
    code(symbol, symbol, raw_value, context_of(x));
    advance(sample, symbol);
    if (last_sample_done())
      finish();
  endfunction

  // end symbol, flush and padding
  function void finish();
    code(END_CLASS, 0, 0, context_of(nx));
    append(low, 24);
    while (stream.size() % 24 != 0)
      stream.push_back(1'b0);
    last_zero = stream.size();
    done = 1;
  endfunction

  function int word_count();
    return stream.size() / 24;
  endfunction

  function int settled_words();
    return done ? word_count() : last_zero / 24;
  endfunction

  function logic [23:0] word(int index);
    logic [23:0] result;
    for (int i = 0; i < 24; i++)
      result[23-i] = stream[24*index + i];
    return result;
  endfunction

endclass
