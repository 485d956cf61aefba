class frame_record;
  int first_word;
  int word_count;
  int nx_minus1;
  int nz_minus1;
  int ny_minus1;
  logic [15:0] samples [$];
endclass

class scoreboard;

  logic [23:0] expected [$];
  logic [23:0] received [$];
  realtime received_time [$];
  int checked;
  int errors;

  reference_encoder frame;
  int frame_number;
  int frame_first_word;
  logic [15:0] frame_samples [$];
  int frame_nx_minus1;
  int frame_nz_minus1;
  int frame_ny_minus1;

  // completed frames waiting for their words, for the decoder
  frame_record pending [$];
  int frames_decoded;
  longint samples_total;

  function void report(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t ns: %s", $realtime, text);
  endfunction

  function void open_frame(int nx_minus1, int nz_minus1, int ny_minus1);
    if (frame != null)
      report("scoreboard: frame opened while another is open");
    frame = new(nx_minus1, nz_minus1, ny_minus1);
    frame_first_word = expected.size();
    frame_samples = {};
    frame_nx_minus1 = nx_minus1;
    frame_nz_minus1 = nz_minus1;
    frame_ny_minus1 = ny_minus1;
  endfunction

  function bit frame_open();
    return frame != null;
  endfunction

  function void push_sample(logic [15:0] sample);
    if (frame == null) begin
      report("scoreboard: sample with no open frame");
      return;
    end
    frame.push(sample);
    frame_samples.push_back(sample);
    samples_total++;
    if (frame.done)
      close_frame();
  endfunction

  function void close_frame();
    frame_record record;
    for (int i = 0; i < frame.word_count(); i++)
      expected.push_back(frame.word(i));
    record = new();
    record.first_word = frame_first_word;
    record.word_count = frame.word_count();
    record.nx_minus1 = frame_nx_minus1;
    record.nz_minus1 = frame_nz_minus1;
    record.ny_minus1 = frame_ny_minus1;
    record.samples = frame_samples;
    pending.push_back(record);
    frame = null;
    frame_number++;
  endfunction

  // a frame ended by a reset: the words that left the chip must be the start of its stream
  function void abort_frame();
    int count;
    frame_record last;
    if (frame == null) begin
      // the model may have closed the frame before the chip had sent all of it
      if (pending.size() == 0)
        return;
      last = pending[pending.size() - 1];
      if (received.size() >= last.first_word + last.word_count)
        return;
      compare();
      if (received.size() < last.first_word)
        report($sformatf("frame ended by reset: %0d words received before its first word %0d", received.size(), last.first_word));
      while (expected.size() > received.size())
        void'(expected.pop_back());
      void'(pending.pop_back());
      return;
    end
    compare();
    count = received.size() - frame_first_word;
    if (count > frame.settled_words())
      report($sformatf("frame %0d ended by reset: %0d words received, only %0d settled in the model after %0d samples",
                       frame_number, count, frame.settled_words(), frame.samples));
    for (int i = 0; i < count; i++) begin
      if (i < frame.word_count())
        expected.push_back(frame.word(i));
      else
        expected.push_back(24'hxxxxxx);
    end
    frame = null;
    frame_number++;
    compare();
  endfunction

  function void receive(logic [23:0] word);
    received.push_back(word);
    received_time.push_back($realtime);
    if (received.size() % 256 == 0)
      compare();
  endfunction

  function logic [23:0] expected_word(int index, output bit known);
    known = 1'b1;
    if (index < expected.size())
      return expected[index];
    if (frame != null && index - frame_first_word < frame.settled_words())
      return frame.word(index - frame_first_word);
    known = 1'b0;
    return 'x;
  endfunction

  function void compare();
    bit known;
    logic [23:0] word;
    while (checked < received.size()) begin
      word = expected_word(checked, known);
      if (!known)
        break;
      if (received[checked] !== word)
        report($sformatf("output word %0d received at %0t ns is %h, expected %h", checked,
                         received_time[checked], received[checked], word));
      checked++;
    end
    decode();
  endfunction

  // every completed frame is also decoded from the received words
  function void decode();
    reference_decoder decoder;
    frame_record record;
    logic [23:0] words [$];
    while (pending.size() > 0 && checked >= pending[0].first_word + pending[0].word_count) begin
      record = pending.pop_front();
      words = {};
      for (int i = 0; i < record.word_count; i++)
        words.push_back(received[record.first_word + i]);
      decoder = new(record.nx_minus1, record.nz_minus1, record.ny_minus1);
      errors += decoder.run(words, record.samples, $sformatf("frame %0d", frames_decoded));
      frames_decoded++;
    end
  endfunction

  function bit drained();
    return frame == null && received.size() >= expected.size();
  endfunction

  function void final_check();
    compare();
    if (frame != null)
      report($sformatf("frame %0d still open with %0d samples", frame_number, frame.samples));
    if (received.size() != expected.size())
      report($sformatf("%0d words received, %0d expected", received.size(), expected.size()));
    if (checked != expected.size())
      report($sformatf("%0d words compared of %0d", checked, expected.size()));
    if (pending.size() != 0)
      report($sformatf("%0d frames not decoded", pending.size()));
  endfunction

endclass
