// Probe records and checks

package psr_probes_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import psr_tb_pkg::fail;
  import psr_tb_pkg::note;

  localparam int SLICES_MAX = 4;
  localparam int STORE_SEGMENTS = 1792;
  localparam int STORE_BANKS = 7;
  localparam int SEGMENT_WORDS = 8;
  localparam int NO_SEGMENT = 'h7FF;
  localparam int FETCHES_PER_SLICE = 2;

  // falling core clock edges, from the probe bound into the bench
  event core_fall;

  int slices = SLICES_MAX;
  bit watch_on = 0;

  // Take the number in brackets after key in a hierarchical name, or -1.
  function automatic int path_index(string path, string key);
    int value;
    int at;
    at = -1;
    for (int i = 0; i + key.len() < path.len() && at < 0; i++)
      if (path.substr(i, i + key.len()) == {key, "["}) at = i + key.len() + 1;
    if (at < 0) return -1;
    value = 0;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = 10 * value + (path[at] - "0");
      at++;
    end
    return value;
  endfunction

  // attachment
  int gates_found = 0;
  int gates_astray = 0;
  int gates_other = 0;
  int banks_found = 0;
  int link_tables_found = 0;
  int directories_found = 0;
  int fetches_found = 0;
  int arbiters_found = 0;
  string gate_path [SLICES_MAX] = '{"", "", "", ""};

  function automatic bit path_has(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // Slice gates are found by their instance name; every other gate is only counted.
  function automatic int gate_attach(string path);
    int slice;
    if (!path_has(path, ".u_slice.u_gate.")) begin
      gates_other++;
      return -1;
    end
    slice = path_index(path, "g_slice");
    if (slice < 0 || slice >= SLICES_MAX || gate_path[slice] != "") begin
      gates_astray++;
      return -1;
    end
    gate_path[slice] = path;
    gates_found++;
    return slice;
  endfunction

  function automatic int bank_attach(string path);
    int bank;
    bank = path_index(path, "g_bank");
    if (bank < 0 || bank >= STORE_BANKS) begin
      fail($sformatf("bank probe in %s, which names no bank", path));
      return -1;
    end
    banks_found++;
    return bank;
  endfunction

  // A probe that finds no cell or macro to sit in checks nothing, so the
  // run fails before any window is judged.
  function automatic void check_attached();
    if (gates_found != slices || gates_astray != 0)
      fail($sformatf("%0d slice clock gates found for %0d slices, %0d more outside a slice", gates_found, slices,
                     gates_astray));
    if (banks_found != STORE_BANKS)
      fail($sformatf("%0d bank SRAMs found, the store has %0d", banks_found, STORE_BANKS));
    if (link_tables_found != 1 || directories_found != 1)
      fail($sformatf("%0d link table and %0d directory SRAMs found, expected one each", link_tables_found,
                     directories_found));
    if (fetches_found != FETCHES_PER_SLICE * slices)
      fail($sformatf("%0d decoder fetches found for %0d slices", fetches_found, slices));
    if (arbiters_found != STORE_BANKS || link_arbiters_found != 1)
      fail($sformatf("%0d bank arbiters and %0d link table arbiters found, expected %0d and one", arbiters_found,
                     link_arbiters_found, STORE_BANKS));
    if (bank_ports != 3 * slices)
      fail($sformatf("bank arbiters of %0d ports found for %0d slices", bank_ports, slices));
  endfunction

  // slice clock gates
  int gate_edges [SLICES_MAX] = '{0, 0, 0, 0};
  int idle_windows = 0;
  int busy_windows = 0;
  int busy_shortest = 1000000;
  int busy_longest = 0;
  int fill_watchers = 0;

  // Every slice's gated clock must stay still while the slice has no work.
  task automatic gates_stopped(string what, int cycles = 256);
    int start [SLICES_MAX];
    @(core_fall);
    start = gate_edges;
    repeat (cycles) @(core_fall);
    idle_windows++;
    for (int s = 0; s < slices; s++)
      if (gate_edges[s] != start[s])
        fail($sformatf("%s: gated clock of slice %0d ran %0d of %0d cycles while the slice was idle", what, s,
                       gate_edges[s] - start[s], cycles));
  endtask

  task automatic after_reset(int count);
    slices = count;
    watch_on = 1;
    check_attached();
    gates_stopped("after reset");
  endtask

  task automatic after_quiesce(string what, bit scanout_on);
    if (!scanout_on) gates_stopped(what);
  endtask

  // A fill or merge of one line takes at most 5 x COLUMNS / slices cycles:
  // 1,000 at four slices and 2,000 at two.
  function automatic int line_longest();
    return 5 * psr_model_pkg::COLUMNS / slices;
  endfunction

  // A slice with work is clocked in every cycle until it is done, and it
  // passes one component a cycle. A line therefore takes one unbroken
  // stretch of at least 3 x COLUMNS / slices cycles, and no other edge falls
  // in the window.
  task automatic busy_window(string what, int cycles, int longest = 0);
    int seen [SLICES_MAX];
    int runs [SLICES_MAX];
    int length [SLICES_MAX];
    bit was [SLICES_MAX];
    int shortest;
    shortest = 3 * psr_model_pkg::COLUMNS / slices;
    if (longest == 0) longest = line_longest();
    @(core_fall);
    seen = gate_edges;
    for (int s = 0; s < SLICES_MAX; s++) begin
      runs[s] = 0;
      length[s] = 0;
      was[s] = 0;
    end
    repeat (cycles) begin
      @(core_fall);
      for (int s = 0; s < SLICES_MAX; s++) begin
        bit ran;
        ran = gate_edges[s] != seen[s];
        seen[s] = gate_edges[s];
        if (ran && !was[s]) runs[s]++;
        if (ran) length[s]++;
        was[s] = ran;
      end
    end
    busy_windows++;
    for (int s = 0; s < slices; s++) begin
      if (runs[s] != 1 || length[s] < shortest || length[s] > longest)
        fail($sformatf("%s: gated clock of slice %0d ran %0d cycles in %0d stretches, expected one of %0d to %0d",
                       what, s, length[s], runs[s], shortest, longest));
      if (length[s] < busy_shortest) busy_shortest = length[s];
      if (length[s] > busy_longest) busy_longest = length[s];
    end
  endtask

  // The window opens once the fill of the line shown then is over, 1,000
  // cycles after a line start at four slices, and takes in the fill of the
  // next line.
  task automatic watch_fill(int line, int line_cycles);
    fill_watchers++;
    fork
      begin
        repeat (line_longest()) @(core_fall);
        busy_window($sformatf("fill of line %0d", line), line_cycles);
        fill_watchers--;
      end
    join_none
  endtask

  task automatic fills_done();
    while (fill_watchers > 0) @(core_fall);
    note($sformatf("each fill ran every gated clock for one stretch of %0d to %0d cycles", busy_shortest,
                   busy_longest));
  endtask

  // Store traffic. Each word keeps the number of the write that last filled
  // it, so that a decoder read can be judged against the stream of the line
  // that owns the segment at the time.
  longint store_writes = 0;
  longint word_write [STORE_SEGMENTS][SEGMENT_WORDS] = '{default: '{default: -1}};
  bit [SEGMENT_WORDS-1:0] readable [STORE_SEGMENTS] = '{default: '0};
  bit owned [STORE_SEGMENTS] = '{default: 0};
  int link_next [STORE_SEGMENTS] = '{default: -1};
  longint bank_reads = 0;
  longint reads_judged = 0;
  longint commits_seen = 0;

  function automatic void bank_write(int bank, int address);
    if (bank < 0) return;
    word_write[STORE_BANKS * (address / SEGMENT_WORDS) + bank][address % SEGMENT_WORDS] = ++store_writes;
  endfunction

  function automatic void bank_read(int bank, int address);
    int segment;
    int word;
    if (bank < 0) return;
    segment = STORE_BANKS * (address / SEGMENT_WORDS) + bank;
    word = address % SEGMENT_WORDS;
    bank_reads++;
    if (!watch_on) return;
    reads_judged++;
    if (!owned[segment])
      fail($sformatf("bank %0d read segment %0d word %0d, which no stored line holds", bank, segment, word));
    else if (!readable[segment][word])
      fail($sformatf("bank %0d read segment %0d word %0d, past the end of the slice row's stream", bank, segment,
                     word));
  endfunction

  // A slice row's words are written in order, so a word belongs to the
  // stream when it was written after the first word of its run.
  function automatic void take_words(int segment, int first, int count);
    readable[segment][first] = 1'b1;
    for (int w = first + 1; w < first + count; w++)
      readable[segment][w] = word_write[segment][w] > word_write[segment][first];
    owned[segment] = 1;
  endfunction

  // A directory write with the stored bit set commits a line: its head
  // segment and every overflow chain become readable.
  function automatic void dir_write(int line, bit [63:0] entry);
    int head_words;
    int segment;
    int steps;
    if (!entry[55]) return;
    commits_seen++;
    head_words = SEGMENT_WORDS / slices;
    segment = int'(entry[10:0]);
    readable[segment] = '0;
    for (int s = 0; s < slices; s++) take_words(segment, head_words * s, head_words);
    for (int s = 0; s < slices; s++) begin
      segment = int'(entry[11 + 11 * s +: 11]);
      steps = 0;
      while (segment != NO_SEGMENT && steps < STORE_SEGMENTS) begin
        readable[segment] = '0;
        take_words(segment, 0, SEGMENT_WORDS);
        if (link_next[segment] < 0) begin
          fail($sformatf("line %0d committed with segment %0d of slice %0d, whose link entry was never written",
                         line, segment, s));
          break;
        end
        segment = link_next[segment];
        steps++;
      end
    end
  endfunction

  // Link table order. The link table serves its slice ports in rotation
  // from the port granted last, three ports a slice with the scanout
  // decoder second. At a line start every scanout decoder with an overflow
  // chain asks for its first entry in the same cycle, so the reads must
  // follow the rotation.
  bit order_on = 0;
  int order_pointer = -1;
  int order_word [$];
  int order_slice [$];
  int chain_next [SLICES_MAX];
  int link_slice = -1;
  int link_segment = 0;
  int order_line = 0;
  int order_checked = 0;
  int order_rotated = 0;
  int order_unknown = 0;
  longint link_reads = 0;

  function automatic void link_write(int address, bit [31:0] data, bit [31:0] mask);
    if (mask[0]) link_next[2 * address] = int'(data[10:0]);
    if (mask[16]) link_next[2 * address + 1] = int'(data[26:16]);
    order_pointer = -1;
  endfunction

  function automatic void order_start(int line, bit [63:0] entry);
    int ports;
    int requests;
    if (!order_on) return;
    order_line = line;
    order_word.delete();
    order_slice.delete();
    requests = 0;
    for (int s = 0; s < slices; s++) begin
      chain_next[s] = entry[55] ? int'(entry[11 + 11 * s +: 11]) : NO_SEGMENT;
      if (chain_next[s] != NO_SEGMENT) requests++;
    end
    if (requests < 2) return;
    if (order_pointer < 0) begin
      order_unknown++;
      return;
    end

    // list the scanout decoder ports in rotation order
    ports = 3 * slices;
    for (int step = 1; step <= ports; step++) begin
      int port;
      port = (order_pointer + step) % ports;
      if (port % 3 == 1 && chain_next[port / 3] != NO_SEGMENT) begin
        order_word.push_back(chain_next[port / 3] / 2);
        order_slice.push_back(port / 3);
      end
    end
    order_checked++;
    if (order_slice[0] != 0) order_rotated++;
    note($sformatf("line %0d: %0d slices ask for their first link entry, slice %0d served first", line, requests,
                   order_slice[0]));
  endfunction

  function automatic void link_read(int address);
    int candidates;
    link_reads++;
    if (!order_on) return;
    link_slice = -1;
    if (order_word.size() > 0) begin
      int expected;
      int slice;
      expected = order_word.pop_front();
      slice = order_slice.pop_front();
      if (address != expected)
        fail($sformatf("line %0d: link table read word %0d where the rotation serves slice %0d (word %0d) next",
                       order_line, address, slice, expected));
      else link_slice = slice;
    end else begin
      candidates = 0;
      for (int s = 0; s < slices; s++) begin
        if (chain_next[s] != NO_SEGMENT && chain_next[s] / 2 == address) begin
          candidates++;
          link_slice = s;
        end
      end
      if (candidates != 1) link_slice = -1;
    end
    if (link_slice >= 0) begin
      link_segment = chain_next[link_slice];
      order_pointer = 3 * link_slice + 1;
    end else begin
      order_pointer = -1;
    end
  endfunction

  function automatic void link_data(bit [31:0] data);
    if (!order_on || link_slice < 0) return;
    chain_next[link_slice] = int'((link_segment % 2) ? data[26:16] : data[10:0]);
    link_slice = -1;
  endfunction

  function automatic void order_begin();
    order_checked = 0;
    order_rotated = 0;
    order_unknown = 0;
    order_pointer = -1;
    order_on = 1;
  endfunction

  // A fixed order serves slice 0 first at every line start.
  function automatic void order_end();
    order_on = 0;
    note($sformatf("link table order checked at %0d line starts, %0d served a slice other than 0 first, %0d not followed",
                   order_checked, order_rotated, order_unknown));
    if (order_checked < 2 * slices || order_rotated < 2 * (slices - 1))
      fail($sformatf("link table order: %0d line starts checked, %0d of them rotated, expected %0d and %0d",
                     order_checked, order_rotated, 2 * slices, 2 * (slices - 1)));
  endfunction

  // decoder fetches
  longint fetch_takes = 0;

  // Scanout buffer writes of one fill, from its line start. A bit written
  // again must keep its value.
  localparam int SCANOUT_WORDS = 512;
  bit [31:0] scanout_written [2][SCANOUT_WORDS];
  bit [31:0] scanout_value [2][SCANOUT_WORDS];
  longint scanout_writes = 0;
  longint scanout_rewrites = 0;
  longint scanout_changed = 0;

  function automatic void scanout_write(logic rst, logic line_start, logic [1:0] enable, logic [8:0] address,
                                        logic [31:0] data, logic [31:0] mask);
    if (rst !== 1'b0 || line_start === 1'b1) begin
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < SCANOUT_WORDS; w++) scanout_written[b][w] = '0;
      return;
    end
    if (!watch_on || $isunknown(enable) || enable == 2'b00) return;
    for (int b = 0; b < 2; b++) begin
      bit [31:0] again;
      if (!enable[b]) continue;
      scanout_writes++;
      again = scanout_written[b][address] & mask;
      if (again != '0) scanout_rewrites++;
      if (((scanout_value[b][address] ^ data) & again) != '0) begin
        scanout_changed++;
        if (scanout_changed == 1)
          fail($sformatf("scanout buffer %0d word %0d: bits %08h written again in one fill with other values (%08h, then %08h)",
                         b, address, (scanout_value[b][address] ^ data) & again, scanout_value[b][address] & again,
                         data & again));
      end
      scanout_value[b][address] = (scanout_value[b][address] & ~mask) | (data & mask);
      scanout_written[b][address] |= mask;
    end
  endfunction

  // Bank arbiter order. A bank serves the first requesting port after the
  // one granted last, wrapping from the last port (11 at four slices, 5 at
  // two) to port 0, and starts from port 0 after reset; a cycle without
  // requests leaves the search where it was. The RTL keeps the ports above
  // the last grant in mask_q. No request waits more grants than there are
  // other ports, and a fixed order serves each pair of ports in one order
  // only, where the rotation serves many pairs both ways.
  localparam int BANK_PORTS = 3 * SLICES_MAX;
  localparam int ARBITER_CASES = 16;
  int bank_ports = 0;
  // The link table's arbiter rotates in the same way over its own three
  // ports a slice, and is judged as arbiter LINK_ARBITER after the banks.
  localparam int LINK_ARBITER = STORE_BANKS;
  localparam int ARBITERS = STORE_BANKS + 1;
  int arbiter_last [ARBITERS] = '{default: -1};
  int arbiter_waits [ARBITERS][BANK_PORTS] = '{default: '{default: 0}};
  bit [BANK_PORTS-1:0] arbiter_beat [ARBITERS][BANK_PORTS] = '{default: '{default: '0}};
  longint arbiter_grants [ARBITERS] = '{default: 0};
  longint arbiter_contested [ARBITERS] = '{default: 0};
  longint arbiter_wrong [ARBITERS] = '{default: 0};
  longint arbiter_starved [ARBITERS] = '{default: 0};
  int arbiter_longest = 0;
  int link_arbiters_found = 0;

  function automatic int arbiter_attach(string path, int ports);
    int bank;
    bank = path_has(path, ".u_link.") ? LINK_ARBITER : path_index(path, "g_bank");
    if (bank < 0 || bank > LINK_ARBITER || ports % 3 != 0 || ports > BANK_PORTS ||
        (bank_ports != 0 && ports != bank_ports)) begin
      fail($sformatf("arbiter probe in %s with %0d ports, which names no bank or link table of three ports a slice",
                     path, ports));
      return -1;
    end
    bank_ports = ports;
    if (bank == LINK_ARBITER) link_arbiters_found++;
    else arbiters_found++;
    return bank;
  endfunction

  function automatic string arbiter_name(int arbiter);
    if (arbiter == LINK_ARBITER) return "link table";
    return $sformatf("bank %0d", arbiter);
  endfunction

  function automatic string port_name(int arbiter, int port);
    string bank_units [3] = '{"merge decoder", "encoder", "scanout decoder"};
    string link_units [3] = '{"merge decoder", "scanout decoder", "encoder"};
    if (port < 0) return "no port";
    return $sformatf("port %0d (slice %0d %s)", port, port / 3,
                     (arbiter == LINK_ARBITER) ? link_units[port % 3] : bank_units[port % 3]);
  endfunction

  function automatic void arbiter_cycle(int bank, logic rst, logic [BANK_PORTS-1:0] hit,
                                        logic [BANK_PORTS-1:0] gnt, logic [BANK_PORTS-1:0] mask);
    int expected;
    int granted;
    if (bank < 0) return;
    if (rst !== 1'b0 || $isunknown(hit)) begin
      arbiter_last[bank] = -1;
      for (int p = 0; p < bank_ports; p++) arbiter_waits[bank][p] = 0;
      return;
    end
    if (hit == '0) return;
    arbiter_grants[bank]++;

    // find the rotation's choice and the grant
    expected = -1;
    for (int step = 1; step <= bank_ports && expected < 0; step++)
      if (hit[(arbiter_last[bank] + step) % bank_ports]) expected = (arbiter_last[bank] + step) % bank_ports;
    granted = -1;
    if (!$isunknown(gnt) && $onehot(gnt))
      for (int p = 0; p < bank_ports; p++) if (gnt[p]) granted = p;

    // judge the grant
    if (watch_on) begin
      if ($countones(hit) > 1) arbiter_contested[bank]++;
      if (granted >= 0) arbiter_beat[bank][granted] |= hit & ~gnt;
      if (granted != expected) begin
        arbiter_wrong[bank]++;
        if (arbiter_wrong[bank] == 1)
          fail($sformatf("%s granted %s where the rotation after port %0d serves %s (hit %03h, mask_q %03h)",
                         arbiter_name(bank), port_name(bank, granted), arbiter_last[bank], port_name(bank, expected),
                         hit, mask));
      end
    end

    // count the grants that each waiting port lets pass
    for (int p = 0; p < bank_ports; p++) begin
      if (hit[p] && p != granted) arbiter_waits[bank][p]++;
      else arbiter_waits[bank][p] = 0;
      if (watch_on && arbiter_waits[bank][p] > arbiter_longest) arbiter_longest = arbiter_waits[bank][p];
      if (watch_on && arbiter_waits[bank][p] == bank_ports) begin
        arbiter_starved[bank]++;
        if (arbiter_starved[bank] == 1)
          fail($sformatf("%s: %s waited %0d grants, the rotation serves it within %0d", arbiter_name(bank),
                         port_name(bank, p), bank_ports, bank_ports - 1));
      end
    end

    // Follow the grant given, so that each grant is judged from the one before it.
    arbiter_last[bank] = (granted >= 0 && hit[granted]) ? granted : expected;
  endfunction

  function automatic int arbiter_pairs(int bank);
    int pairs;
    pairs = 0;
    for (int a = 0; a < bank_ports; a++)
      for (int c = a + 1; c < bank_ports; c++) pairs += int'(arbiter_beat[bank][a][c] && arbiter_beat[bank][c][a]);
    return pairs;
  endfunction

  // A grant is contested when several ports request. Each bank with enough
  // contested grants must have served some pair of ports in both orders.
  function automatic void arbiter_end(int need);
    longint grants;
    longint contested;
    int pairs;
    int banks_reached;
    grants = 0;
    contested = 0;
    pairs = 0;
    banks_reached = 0;
    for (int b = 0; b < STORE_BANKS; b++) begin
      note($sformatf("bank %0d arbiter: %0d grants, %0d contested, %0d pairs of ports served both ways", b,
                     arbiter_grants[b], arbiter_contested[b], arbiter_pairs(b)));
      grants += arbiter_grants[b];
      contested += arbiter_contested[b];
      pairs += arbiter_pairs(b);
      if (arbiter_contested[b] >= need) banks_reached++;
      if (arbiter_contested[b] >= ARBITER_CASES && arbiter_pairs(b) == 0)
        fail($sformatf("bank %0d served every pair of ports in one order in %0d contested grants, a fixed order", b,
                       arbiter_contested[b]));
    end
    note($sformatf("link table arbiter: %0d grants, %0d contested, %0d pairs of ports served both ways",
                   arbiter_grants[LINK_ARBITER], arbiter_contested[LINK_ARBITER], arbiter_pairs(LINK_ARBITER)));
    if (arbiter_contested[LINK_ARBITER] >= ARBITER_CASES && arbiter_pairs(LINK_ARBITER) == 0)
      fail($sformatf("link table served every pair of ports in one order in %0d contested grants, a fixed order",
                     arbiter_contested[LINK_ARBITER]));
    $display("PROBE bank arbiters: %0d found, %0d grants, %0d contested judged, %0d port pairs served both ways, waits up to %0d grants",
             arbiters_found, grants, contested, pairs, arbiter_longest);
    if (banks_reached < STORE_BANKS)
      fail($sformatf("%0d of %0d bank arbiters made at least %0d contested grants, the run needs all", banks_reached,
                     STORE_BANKS, need));
  endfunction

  // Each run must give every probe something to judge. A run missing from
  // this table fails, because nothing says what it should reach.
  function automatic void report();
    string edges;
    int need_idle;
    int need_busy;
    int need_reads;
    int need_order;
    int need_arbiter;
    bit need_rewrites;
    need_rewrites = psr_tb_pkg::test_name inside {"latency", "fill"};
    case (psr_tb_pkg::test_name)
      "regs": begin need_idle = 1; need_busy = 0; need_reads = 0; need_order = 0; need_arbiter = 0; end
      "latency": begin
        need_idle = 1; need_busy = 39; need_reads = 1; need_order = 2 * slices; need_arbiter = ARBITER_CASES;
      end
      // At two slices half as many ports compete, and bank 2 meets only 7 contested grants in this run.
      "dsc": begin
        need_idle = 1; need_busy = 1; need_reads = 1; need_order = 0;
        need_arbiter = (slices == SLICES_MAX) ? ARBITER_CASES : 0;
      end
      "fill": begin need_idle = 1; need_busy = 0; need_reads = 1; need_order = 0; need_arbiter = ARBITER_CASES; end
      default: begin
        fail($sformatf("the probe test lists nothing to reach in run %s", psr_tb_pkg::test_name));
        need_idle = 0; need_busy = 0; need_reads = 0; need_order = 0; need_arbiter = 0;
      end
    endcase
    edges = "";
    for (int s = 0; s < slices; s++) edges = {edges, $sformatf(" %0d", gate_edges[s])};
    $display("PROBE gates: %0d slice gates found and %0d other gates, %0d idle and %0d busy windows judged, edges of each slice%s",
             gates_found, gates_other, idle_windows, busy_windows, edges);
    $display("PROBE banks: %0d found, %0d reads, %0d judged against %0d commits", banks_found, bank_reads,
             reads_judged, commits_seen);
    $display("PROBE link table: %0d link reads, %0d line starts checked, %0d rotated, arbiter %0d grants, %0d contested",
             link_reads, order_checked, order_rotated, arbiter_grants[LINK_ARBITER],
             arbiter_contested[LINK_ARBITER]);
    $display("PROBE fetches: %0d found, invariant checked at %0d words taken", fetches_found, fetch_takes);
    $display("PROBE scanout buffer: %0d writes, %0d of them to bits written before in the same fill, %0d changed a bit",
             scanout_writes, scanout_rewrites, scanout_changed);
    arbiter_end(need_arbiter);
    if (idle_windows < need_idle || busy_windows < need_busy)
      fail($sformatf("gate probes judged %0d idle and %0d busy windows, the run needs %0d and %0d", idle_windows,
                     busy_windows, need_idle, need_busy));
    if (reads_judged < need_reads || (need_reads > 0 && fetch_takes == 0))
      fail($sformatf("%0d bank reads judged and %0d fetched words seen, the run needs reads", reads_judged,
                     fetch_takes));
    if (need_rewrites && scanout_rewrites == 0)
      fail("no scanout buffer bit was written twice in one fill, the run needs the first components");
    if (order_checked < need_order)
      fail($sformatf("%0d line starts checked for the link table order, the run needs %0d", order_checked,
                     need_order));
  endfunction

endpackage
