class reference_decoder;

  reference_encoder state;
  logic [23:0] words [$];
  int position;
  longint range;
  longint window;
  logic [15:0] samples [$];

  function new(int nx_minus1, int nz_minus1, int ny_minus1);
    state = new(nx_minus1, nz_minus1, ny_minus1);
  endfunction

  function longint take(int count);
    longint value = 0;
    int word_index;
    for (int i = 0; i < count; i++) begin
      word_index = position / 24;
      value = value << 1;
      if (word_index < words.size())
        value = value | words[word_index][23 - position % 24];
      position++;
    end
    return value;
  endfunction

  // returns the number of errors found
  function int run(logic [23:0] frame_words [$], logic [15:0] expected [$], string name);
    int errors = 0;
    int symbol;
    int context_index;
    int raw_bits;
    longint r;
    longint range_next;
    longint raw_value;
    int shift;
    logic [15:0] prediction;
    logic [15:0] residual;
    logic [15:0] sample;

    words = frame_words;
    position = 0;
    range = 64'hFFFFFF;
    window = take(24);

    forever begin
      r = range >> 12;
      context_index = state.last_sample_done() ? state.context_of(state.nx) : state.context_of(state.x);
      symbol = 0;
      while (symbol < 17 && r * state.cumulative(context_index, symbol + 1) <= window)
        symbol++;
      window -= r * state.cumulative(context_index, symbol);
      raw_bits = symbol == 17 ? 0 : symbol;
      window = (window << raw_bits) | take(raw_bits);
      range_next = r * (state.cumulative(context_index, symbol + 1) - state.cumulative(context_index, symbol));
      raw_value = window / range_next;
      window -= raw_value * range_next;
      shift = 24 - reference_encoder::bit_length(range_next);
      window = (window << shift) | take(shift);
      range = range_next << shift;
      state.adapt(context_index, symbol);

      if (symbol == 17)
        break;
      if (state.last_sample_done()) begin
        $display("BENCH ERROR %s: decoder finds no end symbol after %0d samples", name, state.samples);
        return errors + 1;
      end

      prediction = state.prediction();
      residual = 0;
      if (symbol > 0) begin
        residual = (16'd1 << (symbol - 1)) | 16'(raw_value & ((64'd1 << (symbol - 1)) - 1));
        if (raw_value[symbol-1])
          residual = -residual;
      end
      sample = prediction + residual;
      if (state.samples < expected.size() && sample !== expected[state.samples]) begin
        if (errors < 5)
          $display("BENCH ERROR %s: decoded sample %0d is %h, sent %h", name, state.samples, sample, expected[state.samples]);
        errors++;
      end
      samples.push_back(sample);
      state.advance(sample, symbol);
    end

    if (state.samples != expected.size()) begin
      $display("BENCH ERROR %s: decoded %0d samples, sent %0d", name, state.samples, expected.size());
      errors++;
    end
    if ((position + 23) / 24 != words.size()) begin
      $display("BENCH ERROR %s: frame has %0d words, decoder used %0d bits", name, words.size(), position);
      errors++;
    end
    return errors;
  endfunction

endclass
