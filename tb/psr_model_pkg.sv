// PSR engine reference model

package psr_model_pkg;

  // panel and store
  localparam int COLUMNS = 800;
  localparam int LINES = 480;
  localparam int SEGMENTS = 1792;
  localparam int SEGMENT_BITS = 512;
  localparam int WORD_BITS = 64;
  localparam int LINE_SEGMENTS_MAX = 49;
  localparam int RESERVE = 2 * LINE_SEGMENTS_MAX;
  localparam int SEG_NONE = 'h7FF;
  localparam int RUN_MAX = 256;
  localparam int PIXEL_BITS_MAX = 31;

  typedef bit [17:0] pixel_t;
  typedef pixel_t pixel_row_t [$];
  typedef bit bit_stream_t [$];
  typedef bit [63:0] word_stream_t [$];

  typedef enum int {MERGE_OK, MERGE_FAIL, MERGE_UNDECIDED} merge_outcome_t;

  // AXI4-Lite responses
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam int REGISTER_WORDS = 13;

  // register words 0 to 12
  function automatic int register_word(bit [11:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic bit register_listed(bit [11:0] address);
    return register_word(address) < REGISTER_WORDS;
  endfunction

  function automatic bit [1:0] axi_response(bit [11:0] address);
    return register_listed(address) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  // pixel fields
  function automatic int component(pixel_t pixel, int colour);
    return int'((pixel >> (12 - 6 * colour)) & 18'h3F);
  endfunction

  function automatic pixel_t make_pixel(int red, int green, int blue);
    return pixel_t'(((red & 63) << 12) | ((green & 63) << 6) | (blue & 63));
  endfunction

  // residual mapping
  function automatic int residual_map(int value, int prediction);
    int e;
    int d;
    e = (value - prediction) & 63;
    d = (e >= 32) ? e - 64 : e;
    return (d >= 0) ? 2 * d : -2 * d - 1;
  endfunction

  function automatic int residual_unmap(int m, int prediction);
    int d;
    d = m[0] ? -((m + 1) / 2) : m / 2;
    return (prediction + d) & 63;
  endfunction

  function automatic int rice_k(int accumulator);
    if (accumulator < 8) return 0;
    if (accumulator < 16) return 1;
    if (accumulator < 32) return 2;
    if (accumulator < 64) return 3;
    return 4;
  endfunction

  function automatic int accumulate(int accumulator, int m);
    return accumulator - accumulator / 4 + m;
  endfunction

  // slice row encoder
  class slice_codec;
    bit stream [$];
    int codes;
    int max_accumulator;

    function void put(int value, int width);
      for (int i = width - 1; i >= 0; i--) stream.push_back(value[i]);
    endfunction

    function void encode(pixel_row_t row);
      int accumulator [3];
      pixel_t left;
      int j;
      int n;
      stream.delete();
      codes = 0;
      max_accumulator = 0;
      accumulator = '{0, 0, 0};
      left = '0;
      j = 0;
      n = row.size();
      while (j < n) begin
        if (row[j] == left) begin
          int run;
          run = 0;
          while (j + run < n && run < RUN_MAX && row[j + run] == left) run++;
          put('b11110, 5);
          put(run - 1, 8);
          codes++;
          for (int i = 0; i < run; i++)
            for (int c = 0; c < 3; c++) accumulator[c] = accumulate(accumulator[c], 0);
          j += run;
        end else begin
          for (int c = 0; c < 3; c++) begin
            int m;
            int k;
            int q;
            m = residual_map(component(row[j], c), component(left, c));
            k = rice_k(accumulator[c]);
            q = m >> k;
            if (q < 4) begin
              repeat (q) stream.push_back(1'b1);
              stream.push_back(1'b0);
              put(m, k);
            end else begin
              if (c == 0) put('b11111, 5);
              else put('b1111, 4);
              put(m, 6);
            end
            codes++;
            accumulator[c] = accumulate(accumulator[c], m);
            if (accumulator[c] > max_accumulator) max_accumulator = accumulator[c];
          end
          left = row[j];
          j++;
        end
      end
    endfunction

    function int bits();
      return stream.size();
    endfunction

    // Pack as stored: bit i in word i div 64 at bit 63 - (i mod 64), zero to the word end.
    function word_stream_t words();
      word_stream_t result;
      for (int i = 0; i < stream.size(); i += WORD_BITS) begin
        bit [63:0] word;
        word = '0;
        for (int b = 0; b < WORD_BITS && i + b < stream.size(); b++) word[63 - b] = stream[i + b];
        result.push_back(word);
      end
      return result;
    endfunction
  endclass

  // slice row decoder, for the model's own check
  class slice_decoder;
    bit error;
    int position;

    function pixel_row_t decode(bit_stream_t stream, int n);
      pixel_row_t row;
      int accumulator [3];
      int value [3];
      pixel_t left;
      int pos;
      int total;
      bit failed;
      total = stream.size();
      pos = 0;
      failed = 0;
      accumulator = '{0, 0, 0};
      left = '0;
      while (row.size() < n && !failed) begin
        for (int c = 0; c < 3 && !failed; c++) begin
          int ones;
          int limit;
          int m;
          int k;
          int width;
          limit = (c == 0) ? 5 : 4;
          ones = 0;
          while (ones < limit && pos < total && stream[pos]) begin
            ones++;
            pos++;
          end
          k = rice_k(accumulator[c]);
          if (c == 0 && ones == 4) begin
            // run: the zero, then n - 1 in 8 bits
            int run;
            if (pos + 9 > total) failed = 1;
            run = 0;
            for (int b = 1; b <= 8 && !failed; b++) run = (run << 1) | int'(stream[pos + b]);
            pos += 9;
            run++;
            if (row.size() + run > n) failed = 1;
            for (int i = 0; i < run && !failed; i++) begin
              row.push_back(left);
              for (int a = 0; a < 3; a++) accumulator[a] = accumulate(accumulator[a], 0);
            end
            break;
          end
          if (ones == limit) begin
            width = 6;
            m = 0;
          end else begin
            // Rice: the zero, then k bits
            if (pos >= total) failed = 1;
            pos++;
            width = k;
            m = ones;
          end
          if (pos + width > total) failed = 1;
          for (int b = 0; b < width && !failed; b++) m = (m << 1) | int'(stream[pos + b]);
          pos += width;
          value[c] = residual_unmap(m, component(left, c));
          accumulator[c] = accumulate(accumulator[c], m);
          if (c == 2) begin
            left = make_pixel(value[0], value[1], value[2]);
            row.push_back(left);
          end
        end
      end
      error = failed || pos != total;
      position = pos;
      return row;
    endfunction
  endclass

  // segment sizes
  function automatic int head_bits(int slices);
    return SEGMENT_BITS / slices;
  endfunction

  function automatic int overflow_segments(int stream_bits, int slices);
    if (stream_bits <= head_bits(slices)) return 0;
    return (stream_bits - head_bits(slices) + SEGMENT_BITS - 1) / SEGMENT_BITS;
  endfunction

  function automatic int largest_line(int slices);
    return 1 + slices * overflow_segments(PIXEL_BITS_MAX * (COLUMNS / slices), slices);
  endfunction

  function automatic pixel_row_t slice_row(pixel_t line [COLUMNS], int slices, int slice);
    pixel_row_t row;
    int width;
    width = COLUMNS / slices;
    for (int c = 0; c < width; c++) row.push_back(line[slice * width + c]);
    return row;
  endfunction

  function automatic int slice_row_bits(pixel_t line [COLUMNS], int slices, int slice);
    slice_codec codec;
    codec = new();
    codec.encode(slice_row(line, slices, slice));
    return codec.bits();
  endfunction

  function automatic int line_segments(pixel_t line [COLUMNS], int slices);
    int total;
    total = 1;
    for (int s = 0; s < slices; s++) total += overflow_segments(slice_row_bits(line, slices, s), slices);
    return total;
  endfunction

  // descriptor fields
  function automatic int dsc_x0(bit [63:0] d); return int'(d[9:0]); endfunction
  function automatic int dsc_x1(bit [63:0] d); return int'(d[25:16]); endfunction
  function automatic int dsc_y0(bit [63:0] d); return int'(d[40:32]); endfunction
  function automatic int dsc_y1(bit [63:0] d); return int'(d[56:48]); endfunction

  function automatic bit [63:0] make_descriptor(int x0, int x1, int y0, int y1);
    bit [63:0] d;
    d = '0;
    d[9:0] = x0[9:0];
    d[25:16] = x1[9:0];
    d[40:32] = y0[8:0];
    d[56:48] = y1[8:0];
    return d;
  endfunction

  function automatic bit descriptor_valid(bit [63:0] d);
    int x0;
    int x1;
    int y0;
    int y1;
    x0 = dsc_x0(d);
    x1 = dsc_x1(d);
    y0 = dsc_y0(d);
    y1 = dsc_y1(d);
    return x0 % 2 == 0 && x1 % 2 == 0 && x0 < x1 && x1 <= COLUMNS && y0 < y1 && y1 <= LINES;
  endfunction

  function automatic int descriptor_beats(bit [63:0] d);
    if (!descriptor_valid(d)) return 0;
    return (dsc_x1(d) - dsc_x0(d)) / 2 * (dsc_y1(d) - dsc_y0(d));
  endfunction

  // frame store
  class frame_store;
    int slices;
    pixel_t pixel [LINES][COLUMNS];
    bit stored [LINES];
    int size [LINES];
    int used;
    int commits;
    int failures;
    int undecided;
    bit store_err;
    int fail_first;
    int fail_last;

    function new(int slices_value);
      slices = slices_value;
      clear();
      clear_status();
    endfunction

    // Empty the store, as a core reset does.
    function void clear();
      for (int y = 0; y < LINES; y++) begin
        stored[y] = 0;
        size[y] = 0;
        for (int x = 0; x < COLUMNS; x++) pixel[y][x] = '0;
      end
      used = 0;
    endfunction

    function void clear_status();
      store_err = 0;
      fail_first = 0;
      fail_last = 0;
    endfunction

    function int free_count();
      return SEGMENTS - used;
    endfunction

    function int frame_segments();
      return used;
    endfunction

    // Decide a merge of line y whose new line takes new_size segments.
    function merge_outcome_t predict(int y, int new_size, bit scanout_running);
      int total;
      total = used + new_size;
      if (total > SEGMENTS) return MERGE_FAIL;
      if (!scanout_running || total + RESERVE <= SEGMENTS) return MERGE_OK;
      return MERGE_UNDECIDED;
    endfunction

    // Account a merge of line y by size alone.
    function merge_outcome_t merge_size(int y, int new_size, bit scanout_running);
      merge_outcome_t outcome;
      outcome = predict(y, new_size, scanout_running);
      if (outcome == MERGE_UNDECIDED) undecided++;
      if (outcome == MERGE_FAIL) begin
        if (!store_err) fail_first = y;
        fail_last = y;
        store_err = 1;
        failures++;
      end else begin
        used += new_size - size[y];
        size[y] = new_size;
        stored[y] = 1;
        commits++;
      end
      return outcome;
    endfunction

    function merge_outcome_t merge_line(int y, pixel_t line [COLUMNS], bit scanout_running);
      merge_outcome_t outcome;
      outcome = merge_size(y, line_segments(line, slices), scanout_running);
      if (outcome != MERGE_FAIL) pixel[y] = line;
      return outcome;
    endfunction

    // Merge one line of a rectangle: columns x0 to x1 - 1 come from captured.
    function merge_outcome_t merge_rectangle_line(int y, int x0, int x1, pixel_t captured [COLUMNS],
                                                  bit scanout_running);
      pixel_t line [COLUMNS];
      line = pixel[y];
      for (int x = x0; x < x1; x++) line[x] = captured[x];
      return merge_line(y, line, scanout_running);
    endfunction
  endclass

  // Line k of a top-down frame update is safe when this sum plus 98 fits.
  function automatic int top_down_demand(int old_size [LINES], int new_size [LINES], int k);
    int total;
    total = new_size[k];
    for (int i = 0; i < LINES; i++) total += (i < k) ? new_size[i] : old_size[i];
    return total;
  endfunction

  // panel timing
  class panel_timing;
    int h_total;
    int h_sync_start;
    int h_sync_end;
    int v_total;
    int v_sync_start;
    int v_sync_end;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      h_total = 1056;
      h_sync_start = 840;
      h_sync_end = 968;
      v_total = 525;
      v_sync_start = 490;
      v_sync_end = 492;
    endfunction

    function bit de(int h, int v);
      return h < COLUMNS && v < LINES;
    endfunction

    function bit hsync(int h);
      return h >= h_sync_start && h < h_sync_end;
    endfunction

    function bit vsync(int v);
      return v >= v_sync_start && v < v_sync_end;
    endfunction

    // Expected so_data: the stored pixel in the active area, black elsewhere.
    function pixel_t data(frame_store store, int h, int v);
      if (!de(h, v)) return '0;
      return store.pixel[v][h];
    endfunction
  endclass

  // self-check
  function automatic bit_stream_t bits_of(string text);
    bit_stream_t result;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "1") result.push_back(1'b1);
      else if (text[i] == "0") result.push_back(1'b0);
    end
    return result;
  endfunction

  function automatic string text_of(bit_stream_t stream);
    string text;
    text = "";
    foreach (stream[i]) text = {text, stream[i] ? "1" : "0"};
    return text;
  endfunction

  class model_check;
    int failures;
    int checks;
    bit [31:0] seed;

    function new();
      failures = 0;
      checks = 0;
      seed = 32'h1234_5678;
    endfunction

    function int next_random();
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      return int'(seed & 32'h7FFF_FFFF);
    endfunction

    function void expect_true(bit condition, string what);
      checks++;
      if (!condition) begin
        failures++;
        $display("MODEL CHECK FAILED: %s", what);
      end
    endfunction

    function void expect_stream(pixel_row_t row, string expected, string what);
      slice_codec codec;
      codec = new();
      codec.encode(row);
      expect_true(text_of(codec.stream) == text_of(bits_of(expected)),
                  $sformatf("%s: stream %s, expected %s", what, text_of(codec.stream), expected));
    endfunction

    function void expect_round_trip(pixel_row_t row, string what);
      slice_codec codec;
      slice_decoder decoder;
      pixel_row_t back;
      bit same;
      codec = new();
      decoder = new();
      codec.encode(row);
      back = decoder.decode(codec.stream, row.size());
      same = !decoder.error && back.size() == row.size();
      for (int i = 0; same && i < row.size(); i++) same = back[i] == row[i];
      expect_true(same, $sformatf("%s: decode of %0d bits does not give the row back", what, codec.bits()));
      expect_true(codec.bits() <= PIXEL_BITS_MAX * row.size(),
                  $sformatf("%s: %0d bits exceeds the bound", what, codec.bits()));
      expect_true(codec.max_accumulator <= 255, $sformatf("%s: accumulator above 255", what));
    endfunction

    function pixel_row_t row_of(int width, int kind);
      pixel_row_t row;
      for (int x = 0; x < width; x++) begin
        case (kind)
          0: row.push_back(make_pixel(next_random(), next_random(), next_random()));
          1: row.push_back(make_pixel(x / 3, 2 * x / 5, 63 - x / 7));
          2: row.push_back((x % 2) ? make_pixel(32, 0, 32) : make_pixel(0, 32, 0));
          3: row.push_back((next_random() % 5 == 0) ? make_pixel(next_random(), 0, 0) : make_pixel(7, 7, 7));
          default: row.push_back(make_pixel(21, 42, 63));
        endcase
      end
      return row;
    endfunction

    function void run(int slices);
      pixel_row_t row;
      pixel_t line [COLUMNS];
      frame_store store;
      int width;
      width = COLUMNS / slices;

      // check hand-coded streams
      row.delete();
      repeat (200) row.push_back('0);
      expect_stream(row, "11110 11000111", "black row");
      row.delete();
      row.push_back(make_pixel(1, 0, 0));
      repeat (199) row.push_back('0);
      expect_stream(row, "110 0 0 10 0 0 11110 11000101", "one red step");
      row.delete();
      row.push_back(make_pixel(32, 0, 0));
      row.push_back(make_pixel(40, 0, 0));
      expect_stream(row, "11111 111111 0 0 110 000 0 0", "escape then k=3");
      row.delete();
      row.push_back(make_pixel(0, 5, 0));
      expect_stream(row, "0 1111 001010 0", "green escape");
      row.delete();
      repeat (300) row.push_back(make_pixel(3, 3, 3));
      expect_stream(row, {"11111 000110 1111 000110 1111 000110 11110 11111111 11110 ",
                          $sformatf("%08b", 299 - 257)}, "run split at 256");

      // check round trips
      for (int kind = 0; kind < 5; kind++)
        for (int trial = 0; trial < 4; trial++)
          expect_round_trip(row_of(width, kind), $sformatf("row kind %0d trial %0d", kind, trial));

      // check word packing
      begin
        slice_codec codec;
        word_stream_t words;
        codec = new();
        row.delete();
        row.push_back(make_pixel(1, 0, 0));
        repeat (199) row.push_back('0);
        codec.encode(row);
        words = codec.words();
        expect_true(words.size() == 1 && words[0] == 64'hC47B_1400_0000_0000,
                    $sformatf("word packing of one red step: %h", words[0]));
      end

      // check the response map
      expect_true(axi_response(12'h000) == RESP_OKAY && axi_response(12'h030) == RESP_OKAY &&
                  axi_response(12'h033) == RESP_OKAY, "listed registers answer OKAY");
      expect_true(axi_response(12'h034) == RESP_SLVERR && axi_response(12'h035) == RESP_SLVERR &&
                  axi_response(12'h800) == RESP_SLVERR && axi_response(12'hFFF) == RESP_SLVERR,
                  "unmapped words answer SLVERR");

      // check segment sizes
      for (int x = 0; x < COLUMNS; x++) line[x] = make_pixel(10, 20, 30);
      expect_true(line_segments(line, slices) == 1, "flat line takes one segment");
      expect_true(largest_line(slices) == LINE_SEGMENTS_MAX, $sformatf("largest line %0d", largest_line(slices)));
      expect_true(overflow_segments(head_bits(slices), slices) == 0, "stream filling the head words");
      expect_true(overflow_segments(head_bits(slices) + 1, slices) == 1, "one bit past the head words");
      expect_true(overflow_segments(head_bits(slices) + 512, slices) == 1, "one full overflow segment");
      expect_true(overflow_segments(head_bits(slices) + 513, slices) == 2, "one bit into a second segment");

      // check the store rule on a flat frame
      store = new(slices);
      expect_true(store.free_count() == SEGMENTS, "blank frame leaves every segment free");
      for (int y = 0; y < LINES; y++) begin
        for (int x = 0; x < COLUMNS; x++) line[x] = make_pixel(y, y / 2, 5);
        expect_true(store.merge_line(y, line, 1) == MERGE_OK, $sformatf("flat line %0d", y));
      end
      expect_true(store.free_count() == SEGMENTS - LINES, $sformatf("flat frame free %0d", store.free_count()));

      // check the bounds at the edge of the store
      store.used = SEGMENTS - 30 - RESERVE;
      expect_true(store.predict(0, 30, 1) == MERGE_OK, "no-error rule at its bound");
      expect_true(store.predict(0, 31, 1) == MERGE_UNDECIDED, "one past the no-error bound");
      store.used = SEGMENTS - 30;
      expect_true(store.predict(0, 30, 1) == MERGE_UNDECIDED, "certain-failure bound not passed");
      expect_true(store.predict(0, 30, 0) == MERGE_OK, "exact fit without scanout");
      expect_true(store.predict(0, 31, 0) == MERGE_FAIL, "one past an exact fit");
      expect_true(store.predict(0, 31, 1) == MERGE_FAIL, "certain failure");

      // check the top-down rule against the sequential store
      begin
        int old_size [LINES];
        int new_size [LINES];
        int first_risk;
        int first_fail;
        for (int y = 0; y < LINES; y++) begin
          old_size[y] = (y >= 40 && y < 60) ? 30 : 1;
          new_size[y] = (y >= 30 && y < 50) ? 30 : 1;
        end
        first_risk = -1;
        for (int k = 0; k < LINES && first_risk < 0; k++)
          if (top_down_demand(old_size, new_size, k) + RESERVE > SEGMENTS) first_risk = k;
        expect_true(first_risk == -1, "small scroll fits by the top-down rule");

        // Scroll 1,680 segments up by 40 lines over a frame of the same size.
        for (int y = 0; y < LINES; y++) begin
          old_size[y] = (y >= 40 && y < 440) ? 4 : 1;
          new_size[y] = (y < 400) ? 4 : 1;
        end
        first_risk = -1;
        first_fail = -1;
        for (int k = 0; k < LINES; k++) begin
          if (first_risk < 0 && top_down_demand(old_size, new_size, k) + RESERVE > SEGMENTS) first_risk = k;
          if (first_fail < 0 && top_down_demand(old_size, new_size, k) > SEGMENTS) first_fail = k;
        end
        expect_true(first_risk == 4 && first_fail == 37,
                    $sformatf("scroll of 1,680 segments: first risk at %0d, failure at %0d", first_risk, first_fail));

        // Replay it line by line without scanout, which decides every line.
        store = new(slices);
        for (int y = 0; y < LINES; y++) void'(store.merge_size(y, old_size[y], 0));
        store.commits = 0;
        for (int y = 0; y < LINES; y++) void'(store.merge_size(y, new_size[y], 0));
        expect_true(store.store_err && store.fail_first == 37 && store.fail_last == 399 &&
                    store.failures == 363 && store.used == 1680 + 37 * 3 - 40 * 3,
                    $sformatf("scroll replay: failed lines %0d to %0d, %0d failures, %0d in use",
                              store.fail_first, store.fail_last, store.failures, store.used));
      end
    endfunction
  endclass

endpackage
